source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(REPORT_CORNER)
set views $::env(TILE_PORT_VIEWS)
set least [expr {[info exists ::env(ENABLE_MIN_SLACK)] ? $::env(ENABLE_MIN_SLACK) : 0.0}]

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

# Each enable is checked by the gate's own setup and hold arcs on ENA. The
# worst path of each kind must start at a register and meet its check.
set failures 0
puts [format "clock gating checks at %s, least slack %.1f ps" $corner $least]
foreach gate $gates {
  foreach {kind delay} {setup max hold min} {
    with_output_to_variable text {report_checks -to $gate/ENA -path_delay $delay -digits 2}
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {clock gating} $text]
        || ![regexp {\n\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      puts "FAIL: no clock gating $kind check read at $gate/ENA"
      exit 1
    }
    if {![regexp {Startpoint: \S+\s*\((rising|falling) edge-triggered flip-flop} $text]} {
      puts "FAIL: the $kind path to $gate/ENA starts at $start, which is no register"
      incr failures
      continue
    }
    set verdict [expr {$slack >= $least ? "ok" : "MISS"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    puts [format "  %-16s %-5s %8.2f ps  from %s  %s" $gate $kind $slack $start $verdict]
  }
}

if {$failures} {
  puts "FAIL: $failures clock gating figures miss at $corner"
  exit 1
}
puts "PASS: clock gating checks at $corner"
exit 0
