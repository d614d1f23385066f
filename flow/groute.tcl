source [file join [file dirname [info script]] settings.tcl]
set out $build/tile

read_technology
read_lef $build/port/llr_port.lef
read_corner_libraries ss
read_liberty $build/port/llr_port_ss.lib
read_db $out/place.odb
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl

# 75% of the tracks, as the crossbar wiring estimate assumes
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set_global_routing_layer_adjustment $tile_signal_layers 0.25
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_tns
report_wns

write_db $out/groute.odb
write_guides $out/groute.guide

# Crossbar wiring at each column boundary, on two vertical cuts below the
# partitions: the middle of the channel between neighbouring partitions and
# the middle of the first macro column to its east, where only M6 passes.
# Each cut gets the guides that cross it (demand), its free horizontal
# tracks at 75% (capacity), and the router's overflow on its gcells below
# and beside the partitions.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llr_port"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
set ceiling [[[lindex $partitions 0] getBBox] yMin]
set sram_width [[[ord::get_db] findMaster fakeram_256x64] getWidth]
set cuts {}
set index 0
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  set boundary "$index/[incr index]"
  lappend cuts [list $boundary channel [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]]
  lappend cuts [list $boundary macros [expr {[[$right getBBox] xMin] + $sram_width / 2}]]
}

set horizontal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend horizontal_layers [$layer getName]
  }
}

proc blocked_spans {layer_name x} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box xMin] <= $x && [$box xMax] >= $x} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box xMin] > $x || [$box xMax] < $x} {
      continue
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
        lappend spans [list [$box yMin] [$box yMax]]
        break
      }
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Guides along a layer's direction that are longer than one gcell are wire
# segments; the single gcells around them are via stacks and pin access.
set layer_direction {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    dict set layer_direction [$layer getName] [$layer getDirection]
  }
}
set gcell 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set size [[$guide getBox] dx]
    if {!$gcell || $size < $gcell} {
      set gcell $size
    }
  }
  if {$gcell} {
    break
  }
}
set segments {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $layer_direction $layer]} {
      continue
    }
    set box [$guide getBox]
    if {[dict get $layer_direction $layer] eq "HORIZONTAL"} {
      if {[$box dx] > $gcell} {
        lappend segments [list $layer h [$box xMin] [$box xMax] [$box yMin]]
      }
    } elseif {[$box dy] > $gcell} {
      lappend segments [list $layer v [$box yMin] [$box yMax] [$box xMin]]
    }
  }
}

array set demand {}
foreach segment $segments {
  lassign $segment layer direction low high across
  if {$direction ne "h" || $across >= $ceiling} {
    continue
  }
  foreach cut $cuts {
    set x [lindex $cut 2]
    if {$low < $x && $high > $x} {
      incr demand($x,$layer)
    }
  }
}

array set overflow {}
set report [open $out/congestion.rpt]
set amount 0
foreach line [split [read $report] \n] {
  if {[regexp {congestion:(\d+)} $line -> value]} {
    set amount $value
  } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    foreach cut $cuts {
      set x [um [lindex $cut 2]]
      if {$x0 <= $x && $x1 >= $x} {
        set part [expr {$y0 < [um $ceiling] ? "below" : "beside"}]
        incr overflow([lindex $cut 2],$part) $amount
      }
    }
  }
}
close $report

set table [open $out/boundaries.rpt w]
puts $table [format "%-8s %-8s %8s %-6s %8s %8s %8s %8s" boundary cut x_um layer demand capacity overflow beside]
foreach cut $cuts {
  lassign $cut boundary kind x
  set total_demand 0
  set total_capacity 0
  foreach layer $horizontal_layers {
    set spans [blocked_spans $layer $x]
    set free 0
    foreach y [[$block findTrackGrid [$tech findLayer $layer]] getGridY] {
      if {$y >= $ceiling} {
        break
      }
      set open 1
      foreach span $spans {
        if {[lindex $span 0] > $y} {
          break
        }
        if {$y <= [lindex $span 1]} {
          set open 0
          break
        }
      }
      incr free $open
    }
    set capacity [expr {int(0.75 * $free)}]
    set count [expr {[info exists demand($x,$layer)] ? $demand($x,$layer) : 0}]
    incr total_demand $count
    incr total_capacity $capacity
    puts $table [format "%-8s %-8s %8.1f %-6s %8d %8d" $boundary $kind [um $x] $layer $count $capacity]
  }
  set below [expr {[info exists overflow($x,below)] ? $overflow($x,below) : 0}]
  set beside [expr {[info exists overflow($x,beside)] ? $overflow($x,beside) : 0}]
  puts $table [format "%-8s %-8s %8.1f %-6s %8d %8d %8d %8d" $boundary $kind [um $x] all $total_demand $total_capacity $below $beside]
}
close $table
set table [open $out/boundaries.rpt]
puts [read $table]
close $table

# congestion map: wire segments over 75% of the tracks, in bins of about ten rows
set bin [dbu 2.7]
set die [$block getDieArea]
set columns [expr {([$die dx] + $bin - 1) / $bin}]
set rows [expr {([$die dy] + $bin - 1) / $bin}]
array set tracks_per_bin {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  set direction [$layer getDirection]
  set count [llength [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]]
  set span [expr {$direction eq "HORIZONTAL" ? [$die dy] : [$die dx]}]
  set tracks_per_bin([$layer getName]) [expr {0.75 * $count * $bin / double($span)}]
}
array set usage {}
foreach segment $segments {
  lassign $segment layer direction low high across
  for {set k [expr {$low / $bin}]} {$k <= ($high - 1) / $bin} {incr k} {
    set share [expr {double(min($high, ($k + 1) * $bin) - max($low, $k * $bin)) / $bin}]
    set key [expr {$direction eq "h" ? "h,$k,[expr {$across / $bin}]" : "v,[expr {$across / $bin}],$k"}]
    set usage($key) [expr {([info exists usage($key)] ? $usage($key) : 0.0) + $share}]
  }
}
set bin_tracks(h) 0.0
set bin_tracks(v) 0.0
foreach layer [array names tracks_per_bin] {
  set key [expr {[dict get $layer_direction $layer] eq "HORIZONTAL" ? "h" : "v"}]
  set bin_tracks($key) [expr {$bin_tracks($key) + $tracks_per_bin($layer)}]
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
foreach cut $cuts {
  puts $map [format "cut %.3f" [expr {double([lindex $cut 2]) / $bin}]]
}
close $map
