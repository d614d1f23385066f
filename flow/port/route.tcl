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
read_db $out/cts.odb

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $port_signal_layers -clock $port_clock_layers

proc report_stage {} {
  foreach corner {ss ff} {
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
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
# Without -allow_congestion an overflow stops the run here, ahead of
# detailed routing.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage

# repair on global routes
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

# antennas
# The kit's technology LEF carries no antenna rules, so this is a check
# that is expected to stay at zero rather than a repair.
set antenna_nets [check_antennas -report_file $out/antenna_groute.rpt]
puts "antenna: $antenna_nets nets after global route"

# detailed route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
check_antennas -report_file $out/antenna_route.rpt

# repair on extracted wires, where the router offers it
if {[info exists ::env(POST_ROUTE_TCL)] && $::env(POST_ROUTE_TCL) ne ""} {
  source $::env(POST_ROUTE_TCL)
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

# Static drop at the same 10% activity as at placement, fed where the
# tile's M7 straps cross the M6 pins.
set_power_activity -global -activity 0.1
write_strap_sources VDD M6 5.4 0.63 $out/vdd.sources
analyze_power_grid -net VDD -corner ss -vsrc $out/vdd.sources
write_strap_sources VSS M6 5.4 0.0 $out/vss.sources
analyze_power_grid -net VSS -corner ss -vsrc $out/vss.sources

write_db $out/route.odb
