# A block's wire that lands on a pin is written as an obstruction on the
# pin's layer. To the level above it is then a foreign shape on the pin's own
# metal, and each pin's end-of-line keep-out meets it. Each such stub that
# lies within the edge band, overlaps exactly one pin and touches no other
# obstruction on its layer is moved into that pin's port; a stub that runs
# on into the block stays an obstruction.
# The abstract writer leaves out the cut layers, so the block's own cuts in
# the edge band are added as obstructions on the cut layers that the level
# above routes with. Its vias then keep their spacing to the block's cuts in
# the band. A pin is opened to vias except near a cut that joins it to the
# layer below or above, or that stands within 0.034 um of it (the cut
# spacing of V3 to V6, and more than that of V2): there the pin's part within
# 0.034 um of that cut is also closed on the cut's other metal layer, so that
# no via from above lands on the pin beside the cut, whether or not the
# router keeps its spacing to a cut obstruction at a pin. The metal layers
# beside a pin carry no other cover, as the band already holds the block's
# true metal there, and the end-of-line keep-out of a wire just outside the
# outline would meet a cover's corner where the block has no metal.
proc rects_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc rects_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc join_pin_stubs {abstract width height cuts layers} {
  set band 1.0
  set lines [split $abstract \n]
  set pin ""
  set section ""
  set layer ""
  set pin_rects {}
  set obs {}
  set port_end {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set words [regexp -all -inline {\S+} [lindex $lines $i]]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set section pin }
      PORT { set section port }
      OBS { set section obs }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set rect [lrange $words 1 4]
        if {$section eq "port" && $pin ni {VDD VSS}} {
          lappend pin_rects [list $pin $layer $rect]
        } elseif {$section eq "obs"} {
          lappend obs [list $i $layer $rect]
        }
      }
      END {
        if {$section eq "port"} {
          dict set port_end $pin $i
          set section pin
        } elseif {$section eq "obs"} {
          set section ""
        }
      }
    }
  }
  if {[llength $pin_rects] == 0 || [llength $obs] == 0} {
    error "abstract: no pin or obstruction rectangles read"
  }
  set pins_on {}
  foreach entry $pin_rects {
    dict lappend pins_on [lindex $entry 1] $entry
  }
  set obs_on {}
  foreach shape $obs {
    dict lappend obs_on [lindex $shape 1] $shape
  }
  set moved {}
  set kept 0
  dict for {layer shapes} $obs_on {
    if {![dict exists $pins_on $layer]} { continue }
    foreach shape $shapes {
      lassign $shape line layer rect
      lassign $rect x0 y0 x1 y1
      if {!($x1 <= $band || $x0 >= $width - $band || $y1 <= $band || $y0 >= $height - $band)} { continue }
      set owners {}
      foreach entry [dict get $pins_on $layer] {
        if {[rects_overlap $rect [lindex $entry 2]]} {
          lappend owners [lindex $entry 0]
        }
      }
      set owners [lsort -unique $owners]
      if {[llength $owners] == 0} { continue }
      if {[llength $owners] > 1} {
        error "abstract: obstruction $layer $rect overlaps pins $owners"
      }
      set alone 1
      foreach other $shapes {
        if {[lindex $other 0] != $line && [rects_touch $rect [lindex $other 2]]} {
          set alone 0
          break
        }
      }
      if {$alone} {
        dict lappend moved [lindex $owners 0] [list $line $layer $rect]
      } else {
        incr kept
      }
    }
  }
  if {[dict size $moved] == 0} {
    error "abstract: no pin stub found among the obstructions"
  }
  set drop {}
  set insert {}
  dict for {name stubs} $moved {
    set text {}
    foreach stub $stubs {
      lassign $stub line layer rect
      dict set drop $line 1
      lappend text "      LAYER $layer ;" "        RECT  $rect ;"
    }
    dict set insert [dict get $port_end $name] $text
  }
  set spacing 0.034
  set cuts_on {}
  foreach cut $cuts {
    lassign $cut layer rect
    lassign $rect x0 y0 x1 y1
    for {set i [expr {int(floor($x0))}]} {$i <= int(floor($x1))} {incr i} {
      for {set j [expr {int(floor($y0))}]} {$j <= int(floor($y1))} {incr j} {
        dict lappend cuts_on $layer,$i,$j $rect
      }
    }
  }
  set covers {}
  set pin_shapes $pin_rects
  dict for {name stubs} $moved {
    foreach stub $stubs { lappend pin_shapes [list $name [lindex $stub 1] [lindex $stub 2]] }
  }
  foreach entry $pin_shapes {
    lassign $entry name layer rect
    set index [lsearch -exact $layers $layer]
    if {$index < 0} { error "abstract: pin $name on layer $layer, outside [lindex $layers 0] to [lindex $layers end]" }
    lassign $rect px0 py0 px1 py1
    foreach next [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$next < 0 || $next >= [llength $layers]} { continue }
      set cut_layer V[expr {min($index, $next) + 1}]
      set near {}
      for {set i [expr {int(floor($px0 - $spacing))}]} {$i <= int(floor($px1 + $spacing))} {incr i} {
        for {set j [expr {int(floor($py0 - $spacing))}]} {$j <= int(floor($py1 + $spacing))} {incr j} {
          if {[dict exists $cuts_on $cut_layer,$i,$j]} { lappend near {*}[dict get $cuts_on $cut_layer,$i,$j] }
        }
      }
      foreach cut [lsort -unique $near] {
        lassign $cut cx0 cy0 cx1 cy1
        set x0 [expr {max($px0, $cx0 - $spacing)}]
        set y0 [expr {max($py0, $cy0 - $spacing)}]
        set x1 [expr {min($px1, $cx1 + $spacing)}]
        set y1 [expr {min($py1, $cy1 + $spacing)}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend covers "    LAYER [lindex $layers $next] ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set cut_lines {}
  foreach cut [lsort -unique $cuts] {
    lassign $cut layer rect
    lappend cut_lines "    LAYER $layer ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
  set obs_line [lsearch -exact $lines "  OBS"]
  if {$obs_line < 0} { error "abstract: no OBS section" }
  set out {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[dict exists $insert $i]} { lappend out {*}[dict get $insert $i] }
    if {![dict exists $drop $i]} { lappend out [lindex $lines $i] }
    if {$i == $obs_line} { lappend out {*}$covers {*}$cut_lines }
  }
  puts "abstract: [dict size $drop] pin stubs moved into [dict size $moved] pins, $kept left as obstructions,\
    [expr {[llength $covers] / 2}] pin covers beside cuts, [expr {[llength $cut_lines] / 2}] cuts in the edge band"
  return [join $out \n]
}

# cuts of the block's wires and supply grid that reach into the band, in um
proc band_cuts {band cut_layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edge [dbu $band]
  set reach [expr {$edge + [dbu 2.0]}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set cuts {}
  foreach net [$block getNets] {
    set vias {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend vias [list $via {*}[$shape getViaXY]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lappend vias [list $via {*}[$box getViaXY]]
        }
      }
    }
    foreach entry $vias {
      lassign $entry via x y
      if {$x > [$die xMin] + $reach && $y > [$die yMin] + $reach && $x < [$die xMax] - $reach && $y < [$die yMax] - $reach} {
        continue
      }
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $cut_layers} { continue }
        set x0 [expr {$x + [$box xMin]}]
        set y0 [expr {$y + [$box yMin]}]
        set x1 [expr {$x + [$box xMax]}]
        set y1 [expr {$y + [$box yMax]}]
        if {$x0 < [$die xMin] + $edge || $y0 < [$die yMin] + $edge || $x1 > [$die xMax] - $edge || $y1 > [$die yMax] - $edge} {
          lappend cuts [list $layer [list [um $x0] [um $y0] [um $x1] [um $y1]]]
        }
      }
    }
  }
  if {[llength $cuts] == 0} {
    error "abstract: no cut found within $band um of the outline"
  }
  return $cuts
}
