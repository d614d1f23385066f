# abstract of the routed block: laypnr's -edge_detail keeps the true shapes
# within the band of the outline and closes the rest of each busy layer
write_abstract_lef -bloat_factor 0 -edge_detail $::abstract_band $::abstract_lef
