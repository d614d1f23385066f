set_thread_count 4

set root [file normalize [file join [file dirname [info script]] ..]]
set build $root/build
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $platform/lef/fakeram_256x64.lef
set sram_lib $lib_dir/fakeram_256x64.lib

set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# corners: ss 0.63 V 100 C, ff 0.77 V 0 C, tt 0.70 V 25 C
set corner_tag(ss) SS
set corner_tag(ff) FF
set corner_tag(tt) TT

proc read_corner_libraries {corner} {
  global lib_dir corner_tag sram_lib
  set tag $corner_tag($corner)
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
        read_liberty $file
      }
    }
  }
  read_liberty $sram_lib
}

proc read_technology {} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
}

# each level's scan chains with their clocks, which the stitch checks
set ::scan_chain_list $root/constraints/llr_tile.scan_chains.tsv
set ::port_scan_chain_list $root/constraints/llr_port.scan_chains.tsv

# routing layers
set port_signal_layers M2-M6
set port_clock_layers M4-M6
set tile_signal_layers M2-M7
set tile_clock_layers M4-M7

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# utilization of the core by standard cells and half-perimeter wire length
proc report_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set block_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set hpwl 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set hpwl [expr {$hpwl + [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]}]
    }
  }
  puts [format "placed: core %.1f um2, %d cells of %.1f um2 (%.1f%% SLVT), blocks %.1f um2, cell utilization %.1f%% of the free core, hpwl %.0f um" \
    $core_area $cells $cell_area [expr {100.0 * $slvt / $cells}] $block_area [expr {100.0 * $cell_area / ($core_area - $block_area)}] $hpwl]
}

# supply feed points: every pitch along each strap of a layer
proc write_strap_sources {net_name layer_name pitch volts file} {
  set points [open $file w]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set horizontal [expr {[$box dx] > [$box dy]}]
      set low [expr {$horizontal ? [$box xMin] : [$box yMin]}]
      set high [expr {$horizontal ? [$box xMax] : [$box yMax]}]
      set middle [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      for {set at [expr {$low + [dbu $pitch] / 2}]} {$at < $high} {incr at [dbu $pitch]} {
        set x [expr {$horizontal ? $at : $middle}]
        set y [expr {$horizontal ? $middle : $at}]
        puts $points [format "%.3f, %.3f, %.3f, %.3f" [um $x] [um $y] [um [expr {min([$box dx], [$box dy])}]] $volts]
      }
    }
  }
  close $points
}

# supply feed points: bumps on a square grid, each on the nearest vertical strap of a layer
proc write_bump_sources {net_name layer_name pitch offset volts file} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box dy] > [$box dx]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box dx] [$box yMin] [$box yMax]]
      }
    }
  }
  set die [$block getDieArea]
  set points [open $file w]
  for {set y [expr {[$die yMin] + [dbu $offset]}]} {$y < [$die yMax]} {incr y [dbu $pitch]} {
    for {set x [expr {[$die xMin] + [dbu $offset]}]} {$x < [$die xMax]} {incr x [dbu $pitch]} {
      set best {}
      foreach strap $straps {
        lassign $strap center width low high
        if {$y >= $low && $y <= $high && ($best eq "" || abs($center - $x) < abs([lindex $best 0] - $x))} {
          set best $strap
        }
      }
      if {$best ne ""} {
        puts $points [format "%.3f, %.3f, %.3f, %.3f" [um [lindex $best 0]] [um $y] [um [lindex $best 1]] $volts]
      }
    }
  }
  close $points
}

# scan
set max_chain_flops 1500
set scan_buffer BUFx4_ASAP7_75t_R
set scan_en_fanout 16

# Every plain flop is a DFFHQN, whose scan twin SDFH of the same drive has the same QN output.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# first stage of an llr_sync, including the one inside llr_reset_sync; the database escapes brackets
proc is_sync_first_stage {name} {
  return [regexp {\.stage1(\[\d+\])?(\$|$)} [string map {\\ ""} $name]]
}

# The port that clocks a net, traced back through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  return none
}

# Constraints must name only what exists, and must leave no endpoint untimed.
# Both kinds of gap are only warnings in the timer, so the flow stops on them.
proc read_sdc_strict {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed || [regexp {WARNING|ERROR} $text]} {
    error "constraints $file: [expr {$failed ? $message : {see the warnings above}}]"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "constraint gaps found by check_setup"
  }
}
