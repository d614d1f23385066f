source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(REPORT_CORNER)
set views $::env(TILE_PORT_VIEWS)
lassign [expr {[info exists ::env(TRUNK_WINDOW)] ? $::env(TRUNK_WINDOW) : "200 260"}] low high
set spread_limit [expr {[info exists ::env(TRUNK_SPREAD)] ? $::env(TRUNK_SPREAD) : 20}]

# The window is judged at the sign-off setup corner, as the insertion limit
# is, and the spread at every corner. Other corners report their delays.
set window_corner [expr {[info exists ::env(TRUNK_WINDOW_CORNER)] ? $::env(TRUNK_WINDOW_CORNER) : "ss"}]
set judge_window [expr {$corner eq $window_corner}]

# one corner a session, with the platform's own library releases
read_technology
read_lef $views/llr_port.lef
set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $library_releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_$release
  }
}
read_liberty $sram_lib
read_liberty $views/llr_port_$corner.lib
read_def $::env(REPORT_DEF)

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set spef [file rootname $::env(REPORT_DEF)]_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The regional gates are the ICG cells on core_clk, and the trunk delay of
# each is the late rising arrival at its output, derates included.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
set gates [lsort $gates]
if {[llength $gates] != 5} {
  puts "FAIL: expected five regional gates, found [llength $gates]"
  exit 1
}

set failures 0
set delays {}
if {$judge_window} {
  puts [format "trunk delay at %s, window %.1f to %.1f ps, spread at most %.1f ps" $corner $low $high $spread_limit]
} else {
  puts [format "trunk delay at %s, window judged at %s and reported here, spread at most %.1f ps" $corner $window_corner $spread_limit]
}
foreach gate $gates {
  with_output_to_variable text {report_arrival -digits 2 $gate/GCLK}
  if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    puts "FAIL: no rising core_clk arrival at $gate/GCLK"
    exit 1
  }
  if {!$judge_window} {
    set verdict "reported"
  } elseif {$late >= $low && $late <= $high} {
    set verdict "ok"
  } else {
    set verdict "MISS"
  }
  if {$verdict eq "MISS"} {
    incr failures
  }
  lappend delays $late
  puts [format "  %-16s early %7.2f  late %7.2f ps  %s" $gate $early $late $verdict]
}
set delays [lsort -real $delays]
set spread [expr {[lindex $delays end] - [lindex $delays 0]}]
set verdict [expr {$spread <= $spread_limit ? "ok" : "MISS"}]
if {$verdict ne "ok"} {
  incr failures
}
puts [format "  spread %.2f ps  %s" $spread $verdict]

if {$failures} {
  puts "FAIL: $failures trunk figures miss at $corner"
  exit 1
}
if {$judge_window} {
  puts "PASS: trunk window and spread at $corner"
} else {
  puts "PASS: trunk spread at $corner, delays reported"
}
exit 0
