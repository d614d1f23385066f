source [file join [file dirname [info script]] settings.tcl]
set out $build/port
set corner $::env(CORNER)

read_technology
read_corner_libraries $corner
read_db $out/place.odb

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
estimate_parasitics -placement
write_timing_model -library_name llr_port_$corner $out/llr_port_$corner.lib

# Activity propagated through the CRC trees reaches several transitions a
# cycle, far above any workload, so every net is taken at 10% until the
# workload's activity is read.
set_power_activity -global -activity 0.1

# Vectorless power before the clock tree, for the tile's drop analysis.
set power [open $out/llr_port_$corner.power w]
puts $power [lindex [sta::design_power [sta::cmd_corner]] 3]
close $power

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/llr_port.lef
}
