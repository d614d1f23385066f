set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set die [$block getDieArea]
set row_dbu [dbu $row_height]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "net $name already exists"
  }
  return [odb::dbNet_create $block $name]
}

# A partition pin that the netlist already joins to its chain port, directly or
# through the buffers that placement repair adds, stays as it is.
proc join_pin {iterm bterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    $iterm connect [$bterm getNet]
    return
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  for {set hop 0} {$hop <= 64} {incr hop} {
    if {$net eq [$bterm getNet]} {
      return
    }
    set next ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$other eq $iterm || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      # toward an output port through a buffer's input, toward an input port from a buffer's output
      if {[$bterm getIoType] eq "OUTPUT" && [$other isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[$bterm getIoType] eq "INPUT" && [$other isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  set cells [lmap other [$net getITerms] {list [[$other getInst] getName] [[[$other getInst] getMaster] getName] [[$other getMTerm] getName]}]
  error "$pin does not reach [$bterm getName] through buffers alone; the trace stops at net [$net getName] on $cells"
}

# The RTL holds a chain output low with a tie cell of its own, which the chain replaces.
proc untie_port {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      error "[$bterm getName] is driven by [$inst getName], not by a tie cell"
    }
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
      error "the tie cell [$inst getName] of [$bterm getName] drives more than the port"
    }
    odb::dbInst_destroy $inst
  }
}

proc place_near {inst x y} {
  global row_dbu site_width
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  set site [dbu $site_width]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_dbu, $y - $row_dbu / 2))}]
  $inst setLocation [expr {$x / $site * $site}] [expr {$y / $row_dbu * $row_dbu}]
  $inst setPlacementStatus PLACED
}

# flops of each clock, keyed by name up to synthesis' cell suffix
set flops [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
    dict set by_name [regsub {\$.*} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

# Each synchronizer's second stage follows its first, so no chain ends on a first
# stage and the first stage feeds nothing but its second stage in either mode.
set follower [dict create]
foreach {key inst} $by_name {
  if {[is_sync_first_stage [$inst getName]]} {
    set second [regsub {\.stage1(\[\d+\])?$} $key {.stage2\1}]
    if {![dict exists $by_name $second]} {
      error "synchronizer stage [$inst getName] has no second stage $second"
    }
    dict set follower $inst [dict get $by_name $second]
  }
}
set followers [dict values $follower]
puts "scan stitch: [dict size $follower] synchronizer first stages, each followed by its second stage"

# chains of each clock, serpentine by placed row
set chains {}
foreach clock [lsort [dict keys $flops]] {
  set ordered {}
  foreach inst [dict get $flops $clock] {
    if {$inst in $followers} {
      continue
    }
    lassign [center $inst] x y
    set row [expr {$y / $row_dbu}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
    set inst [lindex $item 2]
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }

  set count [llength $order]
  set chain_count [expr {($count + $max_chain_flops - 1) / $max_chain_flops}]
  set start 0
  for {set chain 1} {$chain <= $chain_count} {incr chain} {
    set end [expr {$chain * $count / $chain_count}]
    if {$end < $count && [is_sync_first_stage [[lindex $order [expr {$end - 1}]] getName]]} {
      incr end
    }
    lappend chains [list $clock [lrange $order $start [expr {$end - 1}]]]
    set start $end
  }
}

# At the tile each partition chain gets a pair of tile ports ahead of the tile's own chains.
set partition_chains {}
set partition_lengths [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm scan_en] eq "NULL"} {
    continue
  }
  if {![dict size $partition_lengths]} {
    set list_file [open $build/port/scan_chains.tsv]
    gets $list_file
    while {[gets $list_file line] >= 0} {
      lassign [split $line \t] scan_in scan_out clock length
      dict set partition_lengths $scan_in [list $scan_out $clock $length]
    }
    close $list_file
  }
  foreach scan_in [lsort -dictionary [dict keys $partition_lengths]] {
    lassign [dict get $partition_lengths $scan_in] scan_out clock length
    if {[$master findMTerm $scan_in] eq "NULL"} {
      error "partition [$inst getName] has no pin $scan_in"
    }
    set root [clock_root [[$inst findITerm $clock] getNet]]
    lappend partition_chains [list $inst $scan_in $scan_out $root $length]
  }
}

# chain ports on the edge of scan_en, in the partition's lower half or the tile's band
set enable_port [$block findBTerm scan_en]
set enable_box [$enable_port getBBox]
if {[$enable_box xMin] == [$die xMin]} {
  set pin_x [expr {[$die xMin] + [dbu 0.1]}]
} elseif {[$enable_box xMax] == [$die xMax]} {
  set pin_x [expr {[$die xMax] - [dbu 0.1]}]
} else {
  error "scan_en is not on the west or east edge"
}
set band_low [expr {[$die yMin] + [dbu 2.0]}]
set band_high [expr {([$die yMin] + [$die yMax]) / 2}]
set partition_bottom {}
set sram_top {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm scan_en] ne "NULL"} {
    lappend partition_bottom [[$inst getBBox] yMin]
  } elseif {[$master isBlock]} {
    lappend sram_top [[$inst getBBox] yMax]
  }
}
if {[llength $partition_bottom]} {
  set band_low [expr {[tcl::mathfunc::max {*}$sram_top] + [dbu 2.0]}]
  set band_high [expr {[tcl::mathfunc::min {*}$partition_bottom] - [dbu 2.0]}]
}

set m4 [$tech findLayer M4]
set tracks [lsort -integer -unique [[$block findTrackGrid $m4] getGridY]]
set taken [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\d+$} [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m4 && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]) && [$box xMin] <= $pin_x + [dbu 0.2] && [$box xMax] >= $pin_x - [dbu 0.2]} {
        dict set taken [expr {([$box yMin] + [$box yMax]) / 2}] 1
      }
    }
  }
}
set free {}
foreach y $tracks {
  if {$y >= $band_low && $y <= $band_high} {
    lappend free $y
  }
}
set pitch [expr {[lindex $free 1] - [lindex $free 0]}]
foreach y [dict keys $taken] {
  set free [lsearch -all -inline -not -integer -exact $free $y]
  set free [lsearch -all -inline -not -integer -exact $free [expr {$y - $pitch}]]
  set free [lsearch -all -inline -not -integer -exact $free [expr {$y + $pitch}]]
}

proc place_scan_pin {name y} {
  global free pitch pin_x
  set best {}
  foreach track $free {
    if {$best eq "" || abs($track - $y) < abs($best - $y)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "no free track left for $name"
  }
  foreach used [list [expr {$best - $pitch}] $best [expr {$best + $pitch}]] {
    set free [lsearch -all -inline -not -integer -exact $free $used]
  }
  place_pin -pin_name $name -layer M4 -location [list [um $pin_x] [um $best]] -pin_size {0.2 0.024}
}

# stitching
set list_file [open $out/scan_chains.tsv w]
puts $list_file "scan_in\tscan_out\tclock\tflops\tfirst\tlast"
set index 0
foreach chain $partition_chains {
  lassign $chain inst scan_in scan_out root length
  set tile_in [$block findBTerm scan_in$index]
  set tile_out [$block findBTerm scan_out$index]
  join_pin [$inst findITerm $scan_in] $tile_in
  join_pin [$inst findITerm $scan_out] $tile_out
  lassign [[$inst findITerm $scan_in] getAvgXY] found x in_y
  lassign [[$inst findITerm $scan_out] getAvgXY] found x out_y
  place_scan_pin scan_in$index $in_y
  place_scan_pin scan_out$index $out_y
  puts $list_file [join [list scan_in$index scan_out$index $root $length [$inst getName]/$scan_in [$inst getName]/$scan_out] \t]
  puts "scan stitch: scan_in$index to scan_out$index through [$inst getName] $scan_in, $root, $length flops"
  incr index
}

foreach chain $chains {
  lassign $chain clock members
  set tile_in [$block findBTerm scan_in$index]
  set tile_out [$block findBTerm scan_out$index]
  if {$tile_in eq "NULL" || $tile_out eq "NULL"} {
    error "chain $index has no scan_in$index or scan_out$index port"
  }
  set previous [$tile_in getNet]
  set link 0
  foreach inst $members {
    set serial_in [$inst findITerm SI]
    if {[$serial_in getNet] ne "NULL"} {
      error "[$inst getName]/SI is already connected"
    }
    $serial_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [new_net scan_chain${index}_$link]
      $output connect $previous
    }
    incr link
  }

  # The last flop reaches its port through a buffer, so that its functional net keeps its own name.
  set last [lindex $members end]
  untie_port $tile_out
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out${index}_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [$tile_out getNet]
  place_near $buffer {*}[center $last]

  place_scan_pin scan_in$index [lindex [center [lindex $members 0]] 1]
  place_scan_pin scan_out$index [lindex [center $last] 1]
  puts $list_file [join [list scan_in$index scan_out$index $clock [llength $members] [string map {\\ ""} [[lindex $members 0] getName]] [string map {\\ ""} [$last getName]]] \t]
  puts "scan stitch: scan_in$index to scan_out$index, $clock, [llength $members] flops"
  incr index
}
close $list_file

# The tile's constraints time each chain's ports by the clock in the chain
# list, so the chains built here must be the listed ones.
if {[info exists stitch_chain_list]} {
  proc chain_clocks {file} {
    set chains {}
    set source [open $file]
    while {[gets $source line] >= 0} {
      if {[string match "#*" $line] || [string match "scan_in\t*" $line] || $line eq ""} {
        continue
      }
      lappend chains [lrange [split $line \t] 0 2]
    }
    close $source
    return $chains
  }
  set built [chain_clocks $out/scan_chains.tsv]
  set listed [chain_clocks $stitch_chain_list]
  if {[llength $built] != [llength $listed]} {
    error "scan stitch: [llength $built] chains built, [llength $listed] in $stitch_chain_list"
  }
  foreach chain $built expected $listed {
    if {$chain ne $expected} {
      error "scan stitch: built [join $chain { }], the chain list gives [join $expected { }]"
    }
  }
  puts "scan stitch: [llength $built] chains match $stitch_chain_list"
}
if {[$block findBTerm scan_in$index] ne "NULL"} {
  error "scan_in$index has no chain"
}

# scan_en buffer tree, grouping the nearest loads of each level under one buffer
set enable_net [$enable_port getNet]
$enable_net setDoNotTouch 0
set level 0
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [center [$iterm getInst]] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $scan_en_fanout} {
    puts "scan stitch: scan_en drives $count loads at the root"
    break
  }

  set groups [expr {($count + $scan_en_fanout - 1) / $scan_en_fanout}]
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set bands [expr {max(1, round(sqrt(double($groups) * $height / $width)))}]
  set loads [lsort -integer -index 1 $loads]
  set buffers 0
  for {set band 0} {$band < $bands} {incr band} {
    set members [lsort -integer -index 0 [lrange $loads [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]]
    for {set first 0} {$first < [llength $members]} {incr first $scan_en_fanout} {
      set group [lrange $members $first [expr {$first + $scan_en_fanout - 1}]]
      set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_en_buffer${level}_$buffers]
      set net [new_net scan_en_tree${level}_$buffers]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $enable_net
      place_near $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      incr buffers
    }
  }
  puts "scan stitch: scan_en tree level $level, $buffers buffers for $count loads"
  incr level
}
