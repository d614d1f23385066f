source [file join [file dirname [info script]] .. settings.tcl]
set out $build/port

read_technology
read_corner_libraries ss
read_db $out/pdn.odb
read_sdc_strict $::env(PORT_SDC)
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $port_signal_layers -clock $port_clock_layers

set block [ord::get_db_block]
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set middle [snap [expr {$width / 2}] 0.048]
set lower_half [expr {$height / 2}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Clock pins go in the gap between M5 supply straps nearest the middle of
# the south edge, core_clk at its centre and pcs_clk ten tracks east.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]
set best_gap {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  set gap [list [lindex $left 1] [lindex $right 0]]
  set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
  if {[lindex $gap 1] - [lindex $gap 0] > 1.0 && ($best_gap eq "" || abs($centre - $middle) < abs([expr {([lindex $best_gap 0] + [lindex $best_gap 1]) / 2}] - $middle))} {
    set best_gap $gap
  }
}
set clock_x [expr {[snap [expr {([lindex $best_gap 0] + [lindex $best_gap 1]) / 2 - 0.24 - 0.012}] 0.048] + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.1] -pin_size {0.024 0.2}
place_pin -pin_name pcs_clk -layer M5 -location [list [expr {$clock_x + 0.48}] 0.1] -pin_size {0.024 0.2}

# south edge: store pins under the bank-group half, PCS pins under the channel half
set_io_pin_constraint -pin_names [port_names store_*] -region bottom:2-[expr {$middle - 1}]
set_io_pin_constraint -pin_names [port_names {pcs_rx_* pcs_tx_*}] -region bottom:[expr {$middle + 2}]-[expr {$width - 2}]

# north edge
set_io_pin_constraint -pin_names [port_names xbar_*] -region top:*

# Lower halves of the side edges. The register bus and the gate handshake
# run to the register block at the west end of the tile in one cycle, so
# they take the west edge; the static configuration and the block-free
# totals take the east edge.
set_io_pin_constraint -pin_names [port_names {csr_* port_run port_idle fifo_busy core_rst_n pcs_rst_n scan_*}] -region left:2-$lower_half
set_io_pin_constraint -pin_names [port_names {cfg_* free_total*}] -region right:2-$lower_half

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 2

# placement
global_placement -timing_driven -routability_driven -density 0.68

# Scan inputs and outputs are unconnected until the chains are stitched.
set stitch_chain_list $::port_scan_chain_list
source $root/flow/scan_stitch.tcl
check_constraints
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# setup repair against ideal clocks
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

report_placement

# Activity propagated through the CRC trees reaches several transitions a
# cycle, far above any workload, so every net is taken at 10% until the
# workload's activity is read.
set_power_activity -global -activity 0.1

# static drop, fed where the tile's M7 straps cross the M6 pins
write_strap_sources VDD M6 5.4 0.63 $out/vdd.sources
analyze_power_grid -net VDD -vsrc $out/vdd.sources
write_strap_sources VSS M6 5.4 0.0 $out/vss.sources
analyze_power_grid -net VSS -vsrc $out/vss.sources

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
