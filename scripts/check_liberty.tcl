source [file join [file dirname [info script]] flat_session.tcl]
if {[info exists ::env(VIEW_THREADS)]} {
  set_thread_count $::env(VIEW_THREADS)
}
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set work $::env(VIEW_WORK)
set view_lib $::env(VIEW_LIB)
set design llr_$level
set constraints [expr {[info exists ::env(REPORT_CONSTRAINTS)] ? $::env(REPORT_CONSTRAINTS) : "$root/constraints"}]
set functional_sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$constraints/$design.func.sdc"}]
set compare_sdc $work/compare_$corner.sdc
set layout_figures $work/layout_$corner.figures
set view_figures $work/view_$corner.figures

# Both sides time every port at zero slew, the first point of each table axis,
# so only the output arcs are interpolated (between the pin's own load and
# 5.76 fF), and the layout adds the port wire's RC at 5 fF: under 1 ps
# together. The share of the delay inside the block allows for the view's
# writer and the timer summing the same path in another order, and at a tenth
# of the 5% derate it still catches a path whose derate the view lost.
set tolerance_ps 1.0
set tolerance_share 0.005

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# cell libraries, and the partition's view in the tile
proc read_level_libraries {} {
  global level corner
  read_corner_libraries $corner
  if {$level eq "tile"} {
    require_files [list $::env(VIEW_PORT_LIB)]
    read_liberty $::env(VIEW_PORT_LIB)
  }
}

# wrapper: the view's cell alone, each pin on a top port of its name
proc write_wrapper {cell file} {
  set bits {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend bits $base $index
      set name $base
    }
    dict set directions $name [get_property $pin direction]
  }
  set ports {}
  set declarations {}
  dict for {name direction} $directions {
    if {$direction ni {input output inout}} {
      fail "pin $name of [get_name $cell] has direction $direction"
    }
    if {[dict exists $bits $name]} {
      set indices [lsort -integer -unique [dict get $bits $name]]
      set low [lindex $indices 0]
      set high [lindex $indices end]
      if {[llength $indices] != $high - $low + 1} {
        fail "bus $name of [get_name $cell] has gaps"
      }
      lappend declarations "  $direction \[$high:$low\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend ports $name
  }
  set out [open $file w]
  puts $out "module [get_name $cell]_view ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  [get_name $cell] u_view ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out
}

proc link_view {} {
  global view_lib design work corner
  require_files [list $view_lib]
  read_liberty $view_lib
  set cell [get_lib_cells -quiet */$design]
  if {[llength $cell] != 1} {
    fail "no single cell $design after reading $view_lib"
  }
  write_wrapper $cell $work/${design}_view_$corner.v
  read_verilog $work/${design}_view_$corner.v
  link_design ${design}_view
}

# Port-level constraints from the functional ones as the timer holds them.
# The derates stay, because the view carries them in its checks and leaves
# its delay arcs and clock tree paths for the user to derate. Exceptions that
# name more than clocks and ports are left out, and so are bounds that ignore
# clock latency, which a Liberty check arc cannot express: the ports behind
# them are compared as ordinary synchronous inputs on both sides. Any other
# line that names more, or that is not understood, stops the check.
proc write_compare_constraints {written file} {
  set source [open $written]
  set text [read $source]
  close $source
  set kept {}
  set dropped {}
  foreach line [split [string map [list "\\\n" ""] $text] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
      continue
    }
    regexp {^\S+} $line command
    set objects [regexp -all -inline {\[get_\w+} $line]
    set port_level [expr {[llength [lsearch -all -inline -not -regexp $objects {get_(ports|clocks)$}]] == 0}]
    switch -- $command {
      create_clock - set_clock_uncertainty - set_propagated_clock - set_load -
      set_case_analysis - set_input_delay - set_output_delay {
        if {!$port_level} {
          fail "constraint names more than clocks and ports: $line"
        }
        lappend kept $line
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        if {$port_level && ![string match "*-ignore_clock_latency*" $line]} {
          lappend kept $line
        } else {
          lappend dropped $line
        }
      }
      set_timing_derate {
        if {[llength [lsearch -all -inline -not -exact $objects {[get_lib_cells}]]} {
          fail "derate on more than library cells: $line"
        }
        lappend kept $line
      }
      default {
        fail "constraint line not understood: $line"
      }
    }
  }
  if {[llength [lsearch -all -regexp $kept {^create_clock }]] == 0} {
    fail "no clock in $written"
  }
  set out [open $file w]
  puts $out [join $kept \n]
  close $out
  return [list [llength $kept] $dropped]
}

# worst setup and hold slack of each input per capturing clock and of each
# output per launching clock, with the delay inside the block behind it
# (data path and capture latency of an input, whole arrival of an output)
proc port_figures {} {
  set figures {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach check {setup hold} delay {max min} {
      foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set inside [expr {[get_property $end arrival] - $start + [$end target_clk_delay] * 1e12}]
        set key [list $name input $check [get_name [get_property $end endpoint_clock]]]
        if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 0]} {
          dict set figures $key [list $slack $inside]
        }
      }
    }
  }
  foreach clock [all_clocks] {
    foreach check {setup hold} delay {max min} {
      foreach end [find_timing_paths -from $clock -to [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set key [list [get_full_name [get_property $end endpoint]] output $check [get_name $clock]]
        if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 0]} {
          dict set figures $key [list $slack [get_property $end arrival]]
        }
      }
    }
  }
  return $figures
}

# earliest and latest clock arrival at the registers, per clock and edge
# The view holds these as clock tree paths, which the timer reports without
# derates, so the layout's are taken without derates too.
proc latency_figures {options} {
  with_output_to_variable text {report_clock_latency {*}$options -digits 4}
  set figures {}
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set ports [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
      if {[llength $ports] != 1} {
        fail "clock $clock has [llength $ports] sources"
      }
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
    } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> early late]} {
      if {$clock eq "" || $edge eq ""} {
        fail "clock latency report not understood: $line"
      }
      dict set figures [list [lindex $ports 0] latency early_$edge $clock] [list $early $early]
      dict set figures [list [lindex $ports 0] latency late_$edge $clock] [list $late $late]
      set edge ""
    }
  }
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      if {![llength [dict filter $figures key [list * latency early_$edge [get_name $clock]]]]} {
        fail "no $edge latency of clock [get_name $clock] in the report"
      }
    }
  }
  return $figures
}

proc write_figures {figures file} {
  set out [open $file w]
  dict for {key value} $figures {
    puts $out [join [concat $key [lmap number $value {format %.4f $number}]] \t]
  }
  close $out
}

# signal ports with their directions; a DEF also gives the supply ports
proc write_ports {file} {
  set ports {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {power ground}} {
      lappend ports [list [get_full_name $port] $direction]
    }
  }
  set text [join [lsort $ports] \n]
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  return $text
}

proc read_figures {file} {
  set figures {}
  set source [open $file]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
      fail "$file line $number not understood: $line"
    }
    dict set figures [lrange $fields 0 3] [lrange $fields 4 5]
  }
  close $source
  if {$number == 0} {
    fail "no figures in $file"
  }
  return $figures
}

# Each step clears what it and the later steps write, so that no step reads
# a file left by an earlier run.
file mkdir $work
set outputs [list $compare_sdc $layout_figures $work/layout_ports_$corner $view_figures $work/view_ports_$corner]
set first [lsearch -exact {constraints layout view} $step]
if {$first < 0} {
  fail "VIEW_STEP must be constraints, layout or view, not $step"
}
file delete {*}[lrange $outputs [lindex {0 1 3} $first] end]

switch -- $step {
  constraints {
    require_files [list $functional_sdc]
    read_level_libraries
    link_view

    # as the view was written: the functional constraints without set_driving_cell
    set source [open $functional_sdc]
    set functional [open $work/functional_$corner.sdc w]
    foreach line [split [read $source] \n] {
      if {![string match "*set_driving_cell*" $line]} {
        puts $functional $line
      }
    }
    close $source
    close $functional

    # With no registers in the wrapper, every budget counts from the clock port.
    read_sdc_strict $work/functional_$corner.sdc
    write_sdc $work/functional_written_$corner.sdc
    lassign [write_compare_constraints $work/functional_written_$corner.sdc $compare_sdc] kept dropped
    puts "comparison constraints: $kept lines in $compare_sdc"
    foreach line $dropped {
      puts "  left out, not port-level or without a Liberty form: $line"
    }
    exit 0
  }
  layout {
    require_files [list $::env(LAYOUT_SPEF) $compare_sdc]
    read_level_libraries
    if {[info exists ::env(LAYOUT_DEF)]} {
      require_files [list $::env(LAYOUT_DEF)]
      read_technology
      if {$level eq "tile"} {
        require_files [list $::env(VIEW_PORT_LEF)]
        read_lef $::env(VIEW_PORT_LEF)
      }
      read_def $::env(LAYOUT_DEF)
    } else {
      require_files [list $::env(LAYOUT_NETLIST)]
      read_verilog $::env(LAYOUT_NETLIST)
      link_design $design
    }
    read_spef $::env(LAYOUT_SPEF)
    read_sdc_strict $compare_sdc
    set_propagated_clock [all_clocks]
    lassign [unannotated_loads] unannotated loaded partial
    if {[llength $loaded]} {
      fail "drivers without parasitics that have loads: [lrange $loaded 0 4]"
    }
    set figures [port_figures]
    unset_timing_derate
    set figures [dict merge $figures [latency_figures -include_internal_latency]]
    write_figures $figures $layout_figures
    write_ports $work/layout_ports_$corner
    puts "layout figures: [dict size $figures] in $layout_figures"
    exit 0
  }
  view {
    require_files [list $compare_sdc $layout_figures $work/layout_ports_$corner]
    read_level_libraries
    link_view
    read_sdc_strict $compare_sdc
    set_propagated_clock [all_clocks]
    set figures [dict merge [port_figures] [latency_figures -include_internal_latency]]
    write_figures $figures $view_figures
    set source [open $work/layout_ports_$corner]
    set layout_ports [read $source]
    close $source
    if {$layout_ports ne [write_ports $work/view_ports_$corner]} {
      fail "the ports of the view differ from those of the layout: see $work/layout_ports_$corner and $work/view_ports_$corner"
    }
  }
}

# comparison
set layout [read_figures $layout_figures]
set view [read_figures $view_figures]
set compared 0
set misses {}
set worst {}
set worst_excess -1e30
set largest {}
set largest_difference -1.0
foreach key [lsort -unique [concat [dict keys $layout] [dict keys $view]]] {
  lassign $key port kind check clock
  if {![dict exists $layout $key]} {
    lappend misses [list 1e30 [format "  %-24s %-7s %-10s %-9s view only, %.2f" {*}$key [lindex [dict get $view $key] 0]]]
    continue
  }
  if {![dict exists $view $key]} {
    lappend misses [list 1e30 [format "  %-24s %-7s %-10s %-9s layout only, %.2f" {*}$key [lindex [dict get $layout $key] 0]]]
    continue
  }
  incr compared
  lassign [dict get $layout $key] layout_value inside
  set view_value [lindex [dict get $view $key] 0]
  set difference [expr {$view_value - $layout_value}]
  set allowed [expr {$tolerance_ps + $tolerance_share * abs($inside)}]
  set excess [expr {abs($difference) - $allowed}]
  if {abs($difference) > $largest_difference} {
    set largest_difference [expr {abs($difference)}]
    set largest [list $key $layout_value $view_value $difference $allowed]
  }
  if {$excess > $worst_excess} {
    set worst_excess $excess
    set worst [list $key $layout_value $view_value $difference $allowed]
  }
  if {$excess > 0} {
    lappend misses [list $excess [format "  %-24s %-7s %-10s %-9s layout %8.2f  view %8.2f  difference %7.2f  allowed %5.2f" \
      {*}$key $layout_value $view_value $difference $allowed]]
  }
}

set counts {}
foreach key [dict keys $layout] {
  dict incr counts "[lindex $key 1] [lindex $key 2]"
}
set ports_seen [lsort -unique [lmap key [concat [dict keys $layout] [dict keys $view]] {lindex $key 0}]]
set without {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $ports_seen} {
    lappend without [get_full_name $port]
  }
}

puts [format "liberty view %s against the %s layout at %s, tolerance %.1f ps + %.1f%% of the delay inside, in ps" \
  [file tail $view_lib] $level $corner $tolerance_ps [expr {100 * $tolerance_share}]]
puts "  ports: [llength [get_ports *]], with figures [llength $ports_seen], without on either side: [join $without {, }]"
puts "  figures compared: $compared of [dict size $layout] in the layout ([join [lmap {name count} $counts {string cat $name " " $count}] {, }])"
if {[llength $worst]} {
  lassign $worst key layout_value view_value difference allowed
  puts [format "  nearest its tolerance: %s %s %s %s, layout %.2f, view %.2f, difference %.2f, allowed %.2f" \
    {*}$key $layout_value $view_value $difference $allowed]
  lassign $largest key layout_value view_value difference allowed
  puts [format "  largest difference: %s %s %s %s, layout %.2f, view %.2f, difference %.2f, allowed %.2f" \
    {*}$key $layout_value $view_value $difference $allowed]
}
foreach miss [lrange [lsort -real -decreasing -index 0 $misses] 0 29] {
  puts [lindex $miss 1]
}
if {[llength $misses] > 30} {
  puts "  ... [expr {[llength $misses] - 30}] more"
}
if {[llength $misses]} {
  puts "FAIL: [llength $misses] figures of the view miss the layout at $corner"
  exit 1
}
puts "PASS: every figure of the view matches the layout at $corner"
exit 0
