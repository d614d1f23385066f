source [file join [file dirname [info script]] .. settings.tcl]
set out [expr {[info exists ::env(TILE_STAGE_DIR)] ? $::env(TILE_STAGE_DIR) : "$build/tile"}]
set views [expr {[info exists ::env(TILE_PORT_VIEWS)] ? $::env(TILE_PORT_VIEWS) : "$build/port"}]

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
  read_liberty -corner $corner $views/llr_port_$corner.lib
}

read_lef $views/llr_port.lef
read_def $out/cts.def

# supply connections, which a DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Clock nets that reach no register or macro pin are the trunk and the upper
# levels of the trees, and keep to M6 and M7.
set_routing_layers -signal $tile_signal_layers -clock M6-M7

proc report_stage {} {
  foreach corner {ss ff} {
    report_clock_latency -corner $corner -include_internal_latency
    report_clock_skew -corner $corner -include_internal_latency
    puts "$corner setup"
    report_checks -path_delay max -corner $corner -format slack_only
    puts "$corner hold"
    report_checks -path_delay min -corner $corner -format slack_only
  }
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}

# global route
# The run goes on to detailed routing only with no overflow. An overfull
# route is kept, with its usage map, to find the cause. At 75% of the tracks
# the last overflow of the spread placement lay in single gcells, on M2
# under the via stacks of the M5 straps and on M6 over the macros, where M6
# is the only horizontal layer left between the macro grid's straps; those
# two layers get 85% and 90%. With scan at 80% the rest, four single gcells
# at the middle of the band and in one bank group's pin channel were one
# track over, so the rest get 85%. The last, one M4 gcell at the foot of the
# band beside that pin channel, was one track over at 85%, so M4 gets 90%.
set_global_routing_layer_adjustment $tile_signal_layers 0.15
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M6 0.1

# A report left by an earlier run would be counted, so it goes first.
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
set overflow_gcells 0
set single_track 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  set text [read $report]
  close $report
  set overflow_gcells [regexp -all {bbox = } $text]
  set single_track [regexp -all {congestion:1\n} $text]
}
puts "global route: $overflow_gcells overflowing gcell regions, $single_track of them one track over"

# usage map: wire segments over 75% of the tracks, in bins of about ten rows
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set bin [dbu 2.7]
set die [$block getDieArea]
set columns [expr {([$die dx] + $bin - 1) / $bin}]
set rows [expr {([$die dy] + $bin - 1) / $bin}]
set bin_tracks(h) 0.0
set bin_tracks(v) 0.0
set layer_kind {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  set kind [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
  dict set layer_kind [$layer getName] $kind
  set count [llength [expr {$kind eq "h" ? [$grid getGridY] : [$grid getGridX]}]]
  set span [expr {$kind eq "h" ? [$die dy] : [$die dx]}]
  set bin_tracks($kind) [expr {$bin_tracks($kind) + 0.75 * $count * $bin / double($span)}]
}
array set usage {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $layer_kind $layer]} {
      continue
    }
    set box [$guide getBox]
    set kind [dict get $layer_kind $layer]
    if {$kind eq "h"} {
      lassign [list [$box xMin] [$box xMax] [expr {[$box yMin] / $bin}]] low high across
    } else {
      lassign [list [$box yMin] [$box yMax] [expr {[$box xMin] / $bin}]] low high across
    }
    if {$high - $low <= [expr {$kind eq "h" ? [$box dy] : [$box dx]}]} {
      continue
    }
    for {set k [expr {$low / $bin}]} {$k <= ($high - 1) / $bin} {incr k} {
      set share [expr {double(min($high, ($k + 1) * $bin) - max($low, $k * $bin)) / $bin}]
      set key [expr {$kind eq "h" ? "h,$k,$across" : "v,$across,$k"}]
      set usage($key) [expr {([info exists usage($key)] ? $usage($key) : 0.0) + $share}]
    }
  }
}
set map [open $out/congestion.map w]
puts $map "size $columns $rows"
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set h [expr {[info exists usage(h,$i,$j)] ? $usage(h,$i,$j) / $bin_tracks(h) : 0.0}]
    set v [expr {[info exists usage(v,$i,$j)] ? $usage(v,$i,$j) / $bin_tracks(v) : 0.0}]
    if {$h > 0 || $v > 0} {
      puts $map [format "bin %d %d %.3f %.3f" $i $j $h $v]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $map [format "block %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $bin}] [expr {double([$box yMin]) / $bin}] [expr {double([$box xMax]) / $bin}] [expr {double([$box yMax]) / $bin}]]
  }
}
close $map

estimate_parasitics -global_routing
report_stage
# Two single gcells over the left SRAM of the third bank group stay one M6
# track over whatever the adjustment, where logic beside the bank group
# reaches its pin channel; placement changes elsewhere move three more
# there or nearby (five with the strip strap of the grid). Up to six such
# gcells, each at most one track over, go on to detailed routing, whose own
# check decides, and any other overflow stops the run.
if {$overflow_gcells > 6 || $single_track < $overflow_gcells} {
  write_db $out/groute.odb
  error "global route overflows in $overflow_gcells gcell regions, see $out/congestion.rpt"
}

# repair on global routes
# The budgets were taken from the tree without wires. With the routed clock
# wires the registers' mean arrival lies elsewhere, so the constraints are
# read again before the repair.
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin 20
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
write_db $out/groute.odb

# detailed route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $out/antenna_route.rpt

# repair on extracted wires, where the router offers it
if {[info exists ::env(TILE_POST_ROUTE_TCL)] && $::env(TILE_POST_ROUTE_TCL) ne ""} {
  source $::env(TILE_POST_ROUTE_TCL)
}

set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/route.spef
read_spef $out/route.spef
report_stage
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_placement

write_db $out/route.odb
