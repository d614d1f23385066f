source [file join [file dirname [info script]] flat_session.tcl]
set corner $::env(REPORT_CORNER)
set level $::env(CLOCK_LEVEL)
set port_netlist $::env(FLAT_PORT_NETLIST)
set port_spef $::env(FLAT_PORT_SPEF)

proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set core_insertion_limit [limit CLOCK_CORE_INSERTION 595.0]
set tile_skew_limit [limit CLOCK_TILE_SKEW 100.0]
set port_skew_limit [limit CLOCK_PORT_SKEW 80.0]
set pcs_insertion_limit [limit CLOCK_PCS_INSERTION 350.0]
set pcs_skew_limit [limit CLOCK_PCS_SKEW 80.0]

set inputs [list $port_netlist $port_spef]
if {$level eq "tile"} {
  set tile_netlist $::env(FLAT_TILE_NETLIST)
  set tile_spef $::env(FLAT_TILE_SPEF)
  lappend inputs $tile_netlist $tile_spef
}
set constraints [expr {[info exists ::env(REPORT_CONSTRAINTS)] ? $::env(REPORT_CONSTRAINTS) : "$root/constraints"}]
set sdc $constraints/llr_$level.func.sdc
lappend inputs $sdc

require_files $inputs
read_technology
read_timing_libraries $corner
if {$level eq "tile"} {
  set partitions [link_flat_tile $tile_netlist $port_netlist]
} else {
  read_verilog $port_netlist
  link_design llr_port
  set partitions {}
}

proc read_parasitics {} {
  global level tile_spef port_spef partitions
  if {$level eq "tile"} {
    read_flat_parasitics $tile_spef $port_spef $partitions
  } else {
    read_spef $port_spef
  }
}

# Parasitics go in before and after the constraints, whose port budgets
# take the registers' mean clock arrival and whose output loads are timed
# wrongly until the wires are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics
lassign [unannotated_loads] unannotated loaded partial

# Sinks are register and SRAM clock pins. Clock gates pass the clock on and
# are no sinks. Each arrival is the late rising one, derates included.
proc sinks_of {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      puts "FAIL: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend found [list [get_full_name $pin] $late]
  }
  return $found
}

set judged [expr {$corner eq "ss"}]
set failures 0
proc figure {name value limit} {
  global judged failures
  if {!$judged} {
    set verdict "figure"
  } elseif {$value <= $limit} {
    set verdict "ok"
  } else {
    set verdict "MISS"
    incr failures
  }
  puts [format "  %-34s %8.1f ps  limit %6.1f  %s" $name $value $limit $verdict]
}

proc spread {found} {
  set sorted [lsort -real -index 1 $found]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc group {label found insertion_limit skew_limit} {
  if {![llength $found]} {
    puts "FAIL: no clock sinks found for $label"
    exit 1
  }
  lassign [spread $found] earliest latest
  puts [format "%s: %d sinks, %.1f to %.1f ps (earliest %s, latest %s)" $label [llength $found] \
    [lindex $earliest 1] [lindex $latest 1] [lindex $earliest 0] [lindex $latest 0]]
  if {$insertion_limit ne ""} {
    figure "insertion" [lindex $latest 1] $insertion_limit
  }
  figure "skew" [expr {[lindex $latest 1] - [lindex $earliest 1]}] $skew_limit
}

set macros [llength [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]]
puts [format "clock report of llr_%s at %s%s, %d SRAMs, %d drivers without wires, %d of them with loads, %d partly joined" \
  $level $corner [expr {$judged ? "" : ", figures only"}] $macros $unannotated [llength $loaded] $partial]
if {[llength $loaded]} {
  incr failures
  puts "  parasitics MISS: [lrange $loaded 0 4]"
}

if {$level eq "tile"} {
  set core [arrivals [sinks_of core_clk]]
  set macro_sinks [llength [lsearch -all -glob [lmap item $core {lindex $item 0}] */clk]]
  if {$macro_sinks != 16} {
    incr failures
    puts "  SRAM clock pins MISS: $macro_sinks of 16 clocked by core_clk"
  }
  group "core_clk, tile pin to every sink" $core $core_insertion_limit $tile_skew_limit
  foreach partition $partitions {
    set inside [lsearch -all -inline -glob -index 0 $core $partition/*]
    group "core_clk inside $partition" $inside "" $port_skew_limit
  }
  foreach n {0 1 2 3} {
    group "pcs_clk$n, tile pin to every sink" [arrivals [sinks_of pcs_clk$n]] $pcs_insertion_limit $pcs_skew_limit
  }
} else {
  group "core_clk, partition pin to every sink" [arrivals [sinks_of core_clk]] $core_insertion_limit $port_skew_limit
  group "pcs_clk, partition pin to every sink" [arrivals [sinks_of pcs_clk]] $pcs_insertion_limit $pcs_skew_limit
}

if {$failures} {
  puts "FAIL: $failures clock figures miss at $corner"
  exit 1
}
puts "PASS: clock figures of llr_$level at $corner"
exit 0
