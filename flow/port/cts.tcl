source [file join [file dirname [info script]] .. settings.tcl]
set out [expr {[info exists ::env(PORT_STAGE_DIR)] ? $::env(PORT_STAGE_DIR) : "$build/port"}]

# The kit holds a second, later SIMPLE RVT library at FF only. The
# platform's own releases are read at both corners, as it lists them.
read_technology
define_corners ss ff
set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner {ss ff} {
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $library_releases {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_$release
    }
  }
  read_liberty -corner $corner $sram_lib
}
read_db $out/place.odb
read_sdc $::env(PORT_SDC)
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $port_signal_layers -clock $port_clock_layers

# The platform takes clock wires at 51 ohm/um, well above the M5 and M6
# that carry the upper levels of the tree, which inflates insertion.
set_wire_rc -clock -layer M5

# port buffers
# Each switching port gets a buffer of its own, so that the tile sees one
# known driver and load behind every pin.
buffer_ports
# The repairs below may take a port buffer out again (run port 9 lost the
# one on cfg_store_rows[5]), so each one is kept from removal and resizing.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
  }
}
if {[llength $port_buffers] == 0} { error "no port buffer found after buffer_ports" }
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] port buffers kept"
detailed_placement

estimate_parasitics -placement
report_clock_min_period

# clock tree
# SLVT buffers keep insertion inside the partition's share of the tile
# budget. CTS_ARGS carries the skew and slew bounds in the form that the
# tree builder in use takes them.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -apply_ndr half {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree has a latency.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_tns
report_wns
report_worst_slack -min

# setup and hold repair
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_placement

write_db $out/cts.odb
