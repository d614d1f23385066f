set level $::env(FLOORPLAN_LEVEL)
set def_file $::env(FLOORPLAN_DEF)
set root [file normalize [file join [file dirname [info script]] ..]]

# floorplan targets
set aspect 2.0
set starting_utilization 0.58
set utilization_growth 0.08
set corner_keepout 2.0
set channel_limit 12.0
set top_signal_layer(port) 6
set top_signal_layer(tile) 7
set top_supply_layer(port) 6
set top_supply_layer(tile) 9

source $root/flow/settings.tcl
read_technology
if {$level eq "tile"} {
  read_lef $build/port/llr_port.lef
}
read_def $def_file

set block [ord::get_db_block]
set failures 0
set checks 0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    incr failures
    puts "FAIL  $name: $detail"
  }
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

set die [$block getDieArea]
set die_xmin [um [$die xMin]]
set die_ymin [um [$die yMin]]
set die_xmax [um [$die xMax]]
set die_ymax [um [$die yMax]]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# edge and position of every pin
proc pin_place {bterm} {
  global die_xmin die_ymin die_xmax die_ymax
  set box [$bterm getBBox]
  set xmin [um [$box xMin]]
  set ymin [um [$box yMin]]
  set xmax [um [$box xMax]]
  set ymax [um [$box yMax]]
  set x [expr {($xmin + $xmax) / 2}]
  set y [expr {($ymin + $ymax) / 2}]
  set edge none
  if {$ymax >= $die_ymax - 0.001} {
    set edge north
  } elseif {$ymin <= $die_ymin + 0.001} {
    set edge south
  } elseif {$xmin <= $die_xmin + 0.001} {
    set edge west
  } elseif {$xmax >= $die_xmax - 0.001} {
    set edge east
  }
  return [list $edge $x $y]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return $layers
}

set misplaced {}
set in_keepout {}
set too_high {}
set unplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || ![llength [$bterm getBPins]]} {
    lappend unplaced $name
    continue
  }
  lassign [pin_place $bterm] edge x y
  set pin($name) [list $edge $x $y]

  foreach layer [pin_layers $bterm] {
    if {[layer_number $layer] > $top_signal_layer($level)} {
      lappend too_high "$name on $layer"
    }
  }

  if {$edge in {north south}} {
    set keepout_ok [expr {$x >= $die_xmin + $corner_keepout && $x <= $die_xmax - $corner_keepout}]
  } else {
    set keepout_ok [expr {$y >= $die_ymin + $corner_keepout && $y <= $die_ymax - $corner_keepout}]
  }
  if {!$keepout_ok} {
    lappend in_keepout $name
  }

  # expected edge
  set lower_half [expr {$y <= ($die_ymin + $die_ymax) / 2}]
  if {$level eq "port"} {
    switch -glob -- $name {
      xbar_* { set ok [expr {$edge eq "north"}] }
      pcs_clk - core_clk - pcs_rx_* - pcs_tx_* - store_* { set ok [expr {$edge eq "south"}] }
      default { set ok [expr {$edge in {east west} && $lower_half}] }
    }
  } else {
    switch -glob -- $name {
      xbar* { set ok [expr {$edge eq "north"}] }
      pcs* { set ok [expr {$edge eq "south"}] }
      default { set ok [expr {$edge eq "west"}] }
    }
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}

check pins_placed [expr {![llength $unplaced]}] \
  "[expr {$pin_count - [llength $unplaced]}] of $pin_count signal pins placed[expr {[llength $unplaced] ? ", missing: [lrange $unplaced 0 9]" : ""}]"
check pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins on a wrong edge or height[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
check pin_keepout [expr {![llength $in_keepout]}] \
  "[llength $in_keepout] pins within $corner_keepout um of a corner[expr {[llength $in_keepout] ? ": [lrange $in_keepout 0 9]" : ""}]"
check pin_layers [expr {![llength $too_high]}] \
  "[llength $too_high] pins above M$top_signal_layer($level)[expr {[llength $too_high] ? ": [lrange $too_high 0 9]" : ""}]"

# clock pins
if {$level eq "port"} {
  set middle [expr {($die_xmin + $die_xmax) / 2}]
  lassign $pin(core_clk) edge core_x
  check core_clk_middle [expr {abs($core_x - $middle) <= 0.05 * $core_width}] \
    [format "core_clk at x %.2f um, middle of the south edge at %.2f um" $core_x $middle]
  lassign $pin(pcs_clk) edge pcs_x
  check pcs_clk_beside [expr {abs($pcs_x - $core_x) <= $corner_keepout}] \
    [format "pcs_clk %.2f um from core_clk" [expr {abs($pcs_x - $core_x)}]]
} else {
  set middle [expr {($die_ymin + $die_ymax) / 2}]
  lassign $pin(core_clk) edge core_x core_y
  check core_clk_middle [expr {$edge eq "west" && abs($core_y - $middle) <= 0.05 * ($die_ymax - $die_ymin)}] \
    [format "core_clk on the %s edge at y %.2f um, middle at %.2f um" $edge $core_y $middle]
}

# outline
if {$level eq "port"} {
  set ratio [expr {$core_height / $core_width}]
  check aspect [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] \
    [format "core %.3f x %.3f um, height over width %.3f" $core_width $core_height $ratio]
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
if {$level eq "port"} {
  set setting_ok [expr {[regexp {set utilization ([0-9.]+)} [read [open $root/flow/port/floorplan.tcl]] -> setting] && $setting == $starting_utilization}]
  check utilization_setting $setting_ok "the floorplan starts at [expr {[info exists setting] ? $setting : {no setting}}], target $starting_utilization"

  # The start is the synthesized cell area over the core, with each flop
  # taken at the size of the scan flop that replaces it at the floorplan. The
  # outline is rounded up to whole sites, so the start may fall short of the
  # target.
  if {![info exists ::env(FLOORPLAN_NETLIST)]} {
    puts "open  starting_utilization: no synthesized netlist given (FLOORPLAN_NETLIST)"
  } else {
    set netlist [open $::env(FLOORPLAN_NETLIST)]
    set masters [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} [read $netlist]]
    close $netlist
    set synthesized_area 0.0
    set missing {}
    set cells 0
    foreach {- name} $masters {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        continue
      }
      incr cells
      set twin [scan_twin $name]
      set master [[ord::get_db] findMaster [expr {$twin ne "" ? $twin : $name}]]
      if {$master eq "NULL"} {
        lappend missing $name
        continue
      }
      set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set start [expr {$synthesized_area / ($core_width * $core_height)}]
    check starting_utilization [expr {![llength $missing] && $cells && abs($start - $starting_utilization) <= 0.01}] \
      [format "%d synthesized cells, %.1f um2 with flops at scan size, fill %.1f%% of the core, target %.0f%%%s" $cells \
        $synthesized_area [expr {100 * $start}] [expr {100 * $starting_utilization}] \
        [expr {[llength $missing] ? ", masters not found: [lsort -unique $missing]" : ""}]]
  }
  check utilization [expr {$utilization >= $starting_utilization - 0.01 && $utilization <= $starting_utilization + $utilization_growth}] \
    [format "placed cells fill %.1f%% of the core, allowed %.0f%% to %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * ($starting_utilization - 0.01)}] [expr {100 * ($starting_utilization + $utilization_growth)}]]
} else {
  puts [format "note  utilization: placed cells fill %.1f%% of the core outside the macros" [expr {100 * $utilization}]]
}

# routing layers of the flow and of the supply grid
set setting [set ${level}_signal_layers]
set setting_top [layer_number [lindex [split $setting -] end]]
check routing_layers [expr {$setting_top == $top_signal_layer($level)}] "the flow routes signals on $setting, target up to M$top_signal_layer($level)"
set clock_top [layer_number [lindex [split [set ${level}_clock_layers] -] end]]
check clock_layers [expr {$clock_top <= $top_signal_layer($level)}] "the flow routes clocks on [set ${level}_clock_layers]"
set supply_high {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      if {[layer_number [$layer getName]] > $top_supply_layer($level)} {
        lappend supply_high "[$net getName] on [$layer getName]"
      }
    }
  }
}
set supply_high [lsort -unique $supply_high]
check supply_layers [expr {![llength $supply_high]}] \
  "[llength $supply_high] supply nets above M$top_supply_layer($level)[expr {[llength $supply_high] ? ": $supply_high" : ""}]"

# macros
if {$level eq "tile"} {
  set rams {}
  set ports {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch [$master getName] {
      fakeram_256x64 { lappend rams $inst }
      llr_port { lappend ports $inst }
    }
  }
  check macro_count [expr {[llength $rams] == 16 && [llength $ports] == 4}] \
    "[llength $rams] SRAMs and [llength $ports] partitions placed"

  # Each bank group is two columns facing one pin channel: the west column mirrored (MY), the east one R0.
  set wrong {}
  foreach ram $rams {
    set orient [$ram getOrient]
    set box [$ram getBBox]
    if {$orient eq "MY"} {
      set faced 0
      foreach other $rams {
        set other_box [$other getBBox]
        set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        if {[$other getOrient] eq "R0" && $gap > 0 && $gap <= $channel_limit \
              && abs([um [expr {[$other_box yMin] - [$box yMin]}]]) < 1.0} {
          set faced 1
        }
      }
      if {!$faced} {
        lappend wrong "[$ram getName] (MY, no R0 macro across its pin channel)"
      }
    } elseif {$orient ne "R0"} {
      lappend wrong "[$ram getName] ($orient)"
    }
    if {[$ram getPlacementStatus] ne "FIRM" && [$ram getPlacementStatus] ne "LOCKED"} {
      lappend wrong "[$ram getName] not fixed"
    }
  }
  check sram_orientation [expr {![llength $wrong]}] \
    "[llength $wrong] SRAMs misoriented or loose[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"

  set wrong {}
  set columns {}
  foreach port $ports {
    set box [$port getBBox]
    if {[$port getOrient] ne "R0"} {
      lappend wrong "[$port getName] ([$port getOrient])"
    }
    set ratio [expr {double([$box getDY]) / [$box getDX]}]
    if {abs($ratio - $aspect) > 0.01 * $aspect} {
      lappend wrong [format "%s height over width %.3f" [$port getName] $ratio]
    }
    lappend columns [list [um [$box xMin]] [um [$box xMax]]]
  }
  check partitions [expr {![llength $wrong]}] \
    "[llength $wrong] partitions misoriented or off 1:2[expr {[llength $wrong] ? ": $wrong" : ""}]"

  set columns [lsort -real -index 0 $columns]
  set widest 0.0
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set gap [expr {[lindex $columns $i 0] - [lindex $columns [expr {$i - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
  }
  check channels [expr {$widest <= $channel_limit}] [format "widest channel between partitions %.2f um, limit %.1f" $widest $channel_limit]
}

# scan chains
set max_chain 1500
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs $bterm
  }
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock of a flop, traced back through clock gates to the net that feeds them.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL"} break
    set net [[$gate findITerm CLK] getNet]
  }
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# From a net, the next scan input pin or scan output port, through buffers and inverters.
# A tile chain crosses the tile to its partition on a long wire, which repair splits into many buffers.
proc next_link {net} {
  if {$net eq "NULL"} {
    return [list none {}]
  }
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_flop $inst]} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in(\d+)$} $pin -> chain]} {
          return [list partition [list $inst $chain]]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend following [output_net $inst]
        }
      }
    }
    set frontier [lsearch -all -inline -not $following NULL]
  }
  return [list none {}]
}

if {![llength $scan_inputs]} {
  puts "open  chains: no scan ports yet, so chains, their lengths and domains are not checked"
} else {
  set chained 0
  set faults {}
  foreach bterm $scan_inputs {
    set name [$bterm getName]
    set flops {}
    set domains {}
    lassign [next_link [$bterm getNet]] kind item
    set partitions {}
    while {$kind in {flop partition} && [llength $flops] <= 100000} {
      if {$kind eq "partition"} {
        # A partition's chain is checked at its own level, so the walk goes on from its scan output.
        lassign $item inst chain
        lappend partitions "[$inst getName] chain $chain"
        lassign [next_link [[$inst findITerm scan_out$chain] getNet]] kind item
        continue
      }
      lappend flops $item
      lappend domains [clock_root $item]
      lassign [next_link [output_net $item]] kind item
    }
    incr chained [llength $flops]
    set domains [lsort -unique $domains]
    if {$kind ne "port"} {
      lappend faults "$name reaches no scan output"
    }
    if {[llength $flops] > $max_chain} {
      lappend faults "$name holds [llength $flops] flops"
    }
    if {[llength $domains] > 1} {
      lappend faults "$name spans clocks $domains"
    }
    if {[llength $flops] && [regexp {\.stage1(\[\d+\])?(\$|$)} [string map {\\ ""} [[lindex $flops end] getName]]]} {
      lappend faults "$name ends on synchronizer stage [[lindex $flops end] getName]"
    }
    if {[llength $partitions] && [llength $flops]} {
      lappend faults "$name mixes partition and tile flops"
    }
    if {[llength $partitions]} {
      puts "      chain $name: through $partitions, ends at $item"
    } else {
      puts "      chain $name: [llength $flops] flops on $domains, ends at $item"
    }
  }
  set flop_count 0
  set plain {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      incr flop_count
      if {![string match SDF* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
      }
    }
  }
  check chains [expr {![llength $faults]}] "[llength $scan_inputs] chains[expr {[llength $faults] ? ": [lrange $faults 0 5]" : ""}]"
  check full_scan [expr {![llength $plain] && $chained == $flop_count}] \
    "$chained of $flop_count flops on chains, [llength $plain] not scan flops[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
}

puts "floorplan check of $level ($def_file): [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
  exit 1
}
