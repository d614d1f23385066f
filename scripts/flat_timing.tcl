source [file join [file dirname [info script]] flat_session.tcl]
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set port_netlist $::env(FLAT_PORT_NETLIST)
set port_spef $::env(FLAT_PORT_SPEF)
set constraints [expr {[info exists ::env(REPORT_CONSTRAINTS)] ? $::env(REPORT_CONSTRAINTS) : "$root/constraints"}]
set sdc $constraints/llr_tile.$mode.sdc
set flat_sdc $constraints/llr_tile.flat.sdc
set least [expr {[info exists ::env(FLAT_MIN_SLACK)] ? $::env(FLAT_MIN_SLACK) : 0.0}]

require_files [list $tile_netlist $tile_spef $port_netlist $port_spef $sdc $flat_sdc]
read_technology
read_timing_libraries $corner
set partitions [link_flat_tile $tile_netlist $port_netlist]

# The constraints place port budgets by the registers' mean clock arrival,
# which needs wires, and their output loads are timed wrongly until the
# parasitics are read again, so these go in before and after.
read_flat_parasitics $tile_spef $port_spef $partitions
set ::clock_tree_built 1
read_sdc $sdc
if {$mode eq "func"} {
  read_sdc $flat_sdc
}
set_propagated_clock [all_clocks]
read_flat_parasitics $tile_spef $port_spef $partitions
lassign [unannotated_loads] unannotated loaded partial

proc slack_of {kind} {
  global corner
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  with_output_to_variable text {report_worst_slack -$delay -digits 2}
  if {![regexp "worst slack $delay (\[-+\]?\[0-9.\]+)" $text -> slack]} {
    puts "FAIL: no worst $kind slack read at $corner: [string trim $text]"
    exit 1
  }
  return $slack
}

proc worst_path {kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  with_output_to_variable text {report_checks -path_delay $delay -sort_by_slack -format short}
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
    return "no path"
  }
  return "$start to $end"
}

set setup [slack_of setup]
set hold [slack_of hold]
with_output_to_variable text {report_tns -digits 2}
if {![regexp {tns max ([-+]?[0-9.]+)} $text -> tns]} {
  puts "FAIL: no total negative slack read at $corner: [string trim $text]"
  exit 1
}

set failures 0
puts [format "flat timing of llr_tile with %s, mode %s at %s, least slack %.1f ps" [join $partitions ", "] $mode $corner $least]
puts "  parasitics: $unannotated drivers without wires, [llength $loaded] of them with loads, $partial partly joined"
if {[llength $loaded]} {
  incr failures
  puts "  parasitics MISS: [lrange $loaded 0 4]"
}
foreach {kind slack} [list setup $setup hold $hold] {
  set verdict [expr {$slack >= $least ? "ok" : "MISS"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  set total [expr {$kind eq "setup" ? [format "tns %9.2f ps" $tns] : ""}]
  puts [format "  %-5s wns %9.2f ps  %-16s %-4s  %s" $kind $slack $total $verdict [worst_path $kind]]
}

if {$failures} {
  puts "FAIL: $failures flat timing figures miss in $mode at $corner"
  exit 1
}
puts "PASS: flat timing in $mode at $corner"
exit 0
