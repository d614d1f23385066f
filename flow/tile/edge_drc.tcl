source [file join [file dirname [info script]] .. settings.tcl]
set report_file $::env(EDGE_DRC_REPORT)
set window_dir [file rootname $report_file]_windows
set partition_master llr_port
set reparse [expr {[info exists ::env(EDGE_DRC_REPARSE)] && $::env(EDGE_DRC_REPARSE)}]

if {[info exists ::env(EDGE_DRC_DEF)]} {
  read_technology
  read_lef $::env(EDGE_DRC_LEF)
  read_def $::env(EDGE_DRC_DEF)
} else {
  read_db $::env(EDGE_DRC_DB)
}
set block [ord::get_db_block]
set die [$block getDieArea]

set partitions {}
set bands {}
set half [dbu 3.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  lappend partitions [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  lappend bands [list h [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y0 + $half}]]
  lappend bands [list h [expr {$x0 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
  lappend bands [list v [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x0 + $half}] [expr {$y1 + $half}]]
  lappend bands [list v [expr {$x1 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
}
if {[llength $partitions] == 0} {
  puts "FAIL: no instance of $partition_master in the layout"
  exit 1
}

# Each call of the checker first builds its view of the whole tile, which
# takes minutes, so the bands of edges that line up or face each other across
# a channel are checked as one window.
set reach [dbu 15.0]
proc near {low1 high1 low2 high2 reach} {
  expr {$low1 <= $high2 + $reach && $low2 <= $high1 + $reach}
}
set merged 1
while {$merged} {
  set merged 0
  for {set i 0} {$i < [llength $bands] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $bands] && !$merged} {incr j} {
      lassign [lindex $bands $i] kind1 ax0 ay0 ax1 ay1
      lassign [lindex $bands $j] kind2 bx0 by0 bx1 by1
      if {$kind1 ne $kind2} {
        continue
      }
      if {$kind1 eq "h"} {
        set joined [expr {$ay0 == $by0 && [near $ax0 $ax1 $bx0 $bx1 $reach]}]
      } else {
        set joined [expr {[near $ay0 $ay1 $by0 $by1 0] && [near $ax0 $ax1 $bx0 $bx1 $reach]}]
      }
      if {$joined} {
        set union [list $kind1 [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
        set bands [lreplace [lreplace $bands $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}

# pieces along each band, inside the die
set piece_length [dbu [expr {[info exists ::env(EDGE_DRC_PIECE)] ? $::env(EDGE_DRC_PIECE) : 200.0}]]
set windows {}
foreach band $bands {
  lassign $band kind x0 y0 x1 y1
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  set length [expr {$kind eq "h" ? $x1 - $x0 : $y1 - $y0}]
  set count [expr {($length + $piece_length - 1) / $piece_length}]
  for {set k 0} {$k < $count} {incr k} {
    set low [expr {$k * $length / $count}]
    set high [expr {($k + 1) * $length / $count}]
    if {$kind eq "h"} {
      lappend windows [list [expr {$x0 + $low}] $y0 [expr {$x0 + $high}] $y1]
    } else {
      lappend windows [list $x0 [expr {$y0 + $low}] $x1 [expr {$y0 + $high}]]
    }
  }
}

# The checker works in tiles of 7 by 7 gcells, and what it marks at a line
# end depends on that tiling: the marker between net5098 and u_port1 of run
# tile 12 shows with gcells of 2.428 um, as sign-off's first series of strips
# uses, and not with the 0.57 um grid of the routed DEF.
set gcells [expr {[info exists ::env(EDGE_DRC_GCELLS)] ? $::env(EDGE_DRC_GCELLS) : 2.428}]

# check
file mkdir $window_dir
set unchecked {}
set reports {}
foreach gcell $gcells {
  set step [dbu $gcell]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  }
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
  set index 0
  foreach window $windows {
    incr index
    set file $window_dir/gcell_${gcell}_window_$index.rpt
    set name [format "gcell %s window %d (%.3f %.3f %.3f %.3f)" $gcell $index {*}[lmap value $window {um $value}]]
    if {!$reparse} {
      file delete -force $file
      set start [clock seconds]
      if {[catch {drt::check_drc -output_file $file -box $window} message]} {
        lappend unchecked "$name: $message"
        continue
      }
      puts "edge drc: $name checked in [expr {[clock seconds] - $start}] s"
    }
    if {![file exists $file]} {
      lappend unchecked "$name: no report written"
      continue
    }
    lappend reports [list $name $file]
  }
}

# read the reports
set markers [dict create]
set unparsed {}
set window_lines {}
foreach entry $reports {
  lassign $entry name file
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set type ""
  set srcs ""
  set found 0
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> next]} {
      if {$type ne ""} {
        lappend unparsed "$file:$number: marker $type without a box"
      }
      set type [string trim $next]
      set srcs ""
    } elseif {$type ne "" && [regexp {^\s+srcs: (.*)$} $line -> next]} {
      set srcs [string trim $next]
    } elseif {$type ne "" && [regexp {^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      set key [list $type $layer $x0 $y0 $x1 $y1 $srcs]
      dict set markers $key 1
      incr found
      set type ""
    } else {
      lappend unparsed "$file:$number: $line"
    }
  }
  if {$type ne ""} {
    lappend unparsed "$file: marker $type without a box at the end"
  }
  lappend window_lines "  $name: $found markers"
}

# count
set against {}
set others {}
dict for {key value} $markers {
  lassign $key type layer x0 y0 x1 y1 srcs
  set partition 0
  foreach source $srcs {
    if {[regexp {^inst:(.+)$} $source -> inst] && $inst in $partitions} {
      set partition 1
    }
  }
  set text [format "%s %s (%s, %s) - (%s, %s) %s" $type $layer $x0 $y0 $x1 $y1 $srcs]
  if {$partition} {
    lappend against $text
  } else {
    lappend others $text
  }
}

set report [open $report_file w]
set out [list $report stdout]
proc say {channels text} {
  foreach channel $channels {
    puts $channel $text
  }
}
say $out "edge drc: [llength $partitions] partitions ([join [lsort $partitions]]), [llength $windows] windows of 6 um across their edges, gcells [join $gcells {, }] um"
foreach line $window_lines {
  say $out $line
}
say $out "markers against a partition: [llength $against]"
foreach text [lsort $against] {
  say $out "  $text"
}
say $out "other markers: [llength $others]"
foreach text [lsort $others] {
  say $out "  $text"
}
foreach text $unchecked {
  say $out "not checked: $text"
}
foreach text $unparsed {
  say $out "not read: $text"
}
set failures {}
if {[llength $against]} {
  lappend failures "[llength $against] markers against a partition"
}
if {[llength $unchecked]} {
  lappend failures "[llength $unchecked] windows not checked"
}
if {[llength $unparsed]} {
  lappend failures "[llength $unparsed] report lines not read"
}
if {[llength $failures]} {
  say $out "FAIL: [join $failures {, }]"
  close $report
  exit 1
}
say $out "PASS: no marker against a partition in [llength $reports] windows, [llength $others] other markers"
close $report
