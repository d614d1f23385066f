source [file join [file dirname [info script]] .. settings.tcl]
set out [expr {[info exists ::env(PORT_STAGE_DIR)] ? $::env(PORT_STAGE_DIR) : "$build/port"}]

read_technology
read_db $out/route.odb

# Plain fillers only, in every threshold flavour so that each gap takes
# the implant of its neighbours. Decap cells placed after routing can
# break spacing to the wires that already pass over them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
