source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] abstract_edge.tcl]
set out $build/port
set corner $::env(CORNER)

read_technology
read_corner_libraries $corner
read_db [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "$out/place.odb"}]

# A routed partition is modelled with its own clock tree and extracted
# wires, so that the tile balances against the real pin-to-register latency.
set routed [expr {[[[ord::get_db_block] findNet core_clk] getWire] ne "NULL"}]
set ::clock_tree_built $routed

# The view must not carry the driving cell of the clock port into its arcs,
# so the constraints are read without set_driving_cell.
set source [open $::env(PORT_SDC)]
set sdc [open $out/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $out/abstract_$corner.sdc

source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/abstract_$corner.spef
  read_spef $out/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name llr_port_$corner $out/llr_port_$corner.lib

# The mean arrival at the registers from each clock pin, for the tile's
# own registers on the partition's clocks.
set means [open $out/llr_port_$corner.clock_means w]
foreach clock {core_clk pcs_clk} {
  puts $means "$clock [mean_clock_arrival $clock]"
}
close $means

# Activity propagated through the CRC trees reaches several transitions a
# cycle, far above any workload, so every net is taken at 10% until the
# workload's activity is read.
set_power_activity -global -activity 0.1

# Vectorless power, for the tile's drop analysis.
set power [open $out/llr_port_$corner.power w]
puts $power [lindex [sta::design_power [sta::cmd_corner]] 3]
close $power

# The abstract keeps the true shapes within 1 um of the outline, where the
# tile's wires meet the pins and the rails reach 9 to 23 nm past the edge.
# Inside that margin every routing layer is closed, so that no tile wire
# passes through the gaps between the partition's own wires.
if {$corner eq "ss"} {
  set ::abstract_lef $out/llr_port.lef
  set ::abstract_band 1.0
  source $::env(ABSTRACT_LEF_TCL)
  set die [[ord::get_db_block] getDieArea]
  set inner [format "%.3f %.3f %.3f %.3f" 1.0 1.0 [expr {[um [$die xMax]] - 1.0}] [expr {[um [$die yMax]] - 1.0}]]
  set closing "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6} {
    append closing "    LAYER $layer ;\n     RECT  $inner ;\n"
  }
  set file [open $out/llr_port.lef]
  set abstract [read $file]
  close $file
  if {[regsub {  OBS\n} $abstract $closing abstract] != 1} {
    error "no obstructions found in $out/llr_port.lef"
  }
  set abstract [join_pin_stubs $abstract [um [$die xMax]] [um [$die yMax]] [band_cuts 1.0 {V2 V3 V4 V5}] {M1 M2 M3 M4 M5 M6}]
  set file [open $out/llr_port.lef w]
  puts -nonewline $file $abstract
  close $file
}
