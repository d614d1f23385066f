source [file join [file dirname [info script]] .. settings.tcl]
set out $build/tile

read_technology
read_lef $build/port/llr_port.lef
read_corner_libraries ss
read_liberty $build/port/llr_port_ss.lib
read_db $out/pdn.odb
read_sdc_strict $::env(TILE_SDC)
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers

# pins left to the placer
# South pins keep 0.2 um off the M5 straps that reach the die edge, because the
# straps' rail vias end there and the router cannot clear their line ends.
set block [ord::get_db_block]
set exclusions {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] <= 0} {
        lappend exclusions -exclude bottom:[expr {[um [$box xMin]] - 0.2}]-[expr {[um [$box xMax]] + 0.2}]
      }
    }
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 2 {*}$exclusions

# The top row's VSS rail lies on the die's north edge, and over the
# partitions its via stacks up to the M5 straps leave gaps of 54 to 76 um,
# against the straps' 10.8 um pitch. With 746 hold buffers placed in that
# row its drop reached 2.94%, against 2.2%: no cell goes there.
# The row's end and tap cells stay; the blockage fills the gaps between them.
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [expr {[$die yMax] - $row_height}]
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] < [$die yMax] && [$box yMax] > $row_bottom} {
    if {![$inst isFixed]} { error "[$inst getName] lies in the top row before placement" }
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}
set x [$die xMin]
set gaps 0
foreach span [lsort -integer -index 0 $fixed] {
  lassign $span low high
  if {$low > $x} {
    odb::dbBlockage_create $block $x $row_bottom $low [$die yMax]
    incr gaps
  }
  set x [expr {max($x, $high)}]
}
if {$x < [$die xMax]} {
  odb::dbBlockage_create $block $x $row_bottom [$die xMax] [$die yMax]
  incr gaps
}
puts "place: top row blocked in $gaps spans between [llength $fixed] fixed cells"

# placement
global_placement -timing_driven -density 0.6

# Scan inputs and outputs are unconnected until the chains are stitched.
set stitch_chain_list $::scan_chain_list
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

# The kit gives M8 and M9 no resistance, so the extraction rules' values are set.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# each SRAM at 4 mW, each partition at its own estimate
set partition_power [string trim [read [open $build/port/llr_port_tt.power]]]
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
    llr_port { set_pdnsim_inst_power -inst [$inst getName] -power $partition_power }
  }
}

# Before the trees exist, each clock net is one wire loaded with every
# clock input it reaches (a partition's view carries all its flops), and its
# driver would draw milliwatts from a single row. Clock drivers are taken at
# 20 uW, about what a gate spends on one clock buffer's input at this frequency.
foreach net [[ord::get_db_block] getNets] {
  set driver ""
  set clock 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$mterm getSigType] eq "CLOCK" || ([[$mterm getMaster] isBlock] && [lsearch {core_clk pcs_clk clk} [$mterm getName]] >= 0)} {
      set clock 1
    }
  }
  if {$clock && $driver ne ""} {
    set_pdnsim_inst_power -inst [$driver getName] -power 2e-5
  }
}

# static drop, fed from bumps 50 um apart for each rail
write_bump_sources VDD M9 50.0 12.5 0.63 $out/vdd.sources
analyze_power_grid -net VDD -vsrc $out/vdd.sources
write_bump_sources VSS M9 50.0 37.5 0.0 $out/vss.sources
analyze_power_grid -net VSS -vsrc $out/vss.sources

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
