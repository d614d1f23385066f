source [file join [file dirname [info script]] .. settings.tcl]
set out [expr {[info exists ::env(TILE_STAGE_DIR)] ? $::env(TILE_STAGE_DIR) : "$build/tile"}]
set views [expr {[info exists ::env(TILE_PORT_VIEWS)] ? $::env(TILE_PORT_VIEWS) : "$build/port"}]

# Timing ECO on the routed tile: the last setup misses at the slow corner are
# mended by moving buffers on their paths to a faster threshold flavour of
# the same footprint, which changes no wire. This extraction read the long
# crossbar free-count inputs 7.5 ps better than sign-off's (run tile 7:
# +5.5 ps against -2.0 ps from xbar3_rx_free_count[1] to u_free3), so
# endpoints are brought to 10 ps. An endpoint whose hold slack at the fast
# corner is under 15 ps is left as it is, since the swaps take from it, and
# every endpoint that changed keeps at least 5 ps of hold.
set setup_margin 10.0
set hold_guard 15.0
set hold_floor 5.0
set max_swaps 200

read_technology
define_corners ss ff
set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach corner {ss ff} {
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $library_releases {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_$release
    }
  }
  read_liberty -corner $corner $sram_lib
  read_liberty -corner $corner $views/llr_port_$corner.lib
}
read_lef $views/llr_port.lef
read_db $out/route.odb

# ASAP7 has one set of extraction rules, so both corners read the same file.
# The port budgets count from the registers' mean arrival on these wires, and
# the output loads that the constraints set need the wires read again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $out/eco.spef
}

proc worst {delay corner} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
    lappend slacks [get_property $end slack]
  }
  if {![llength $slacks]} {
    error "no $delay path at $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc faster {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match "BUF*$from" $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}

puts [format "eco: before, setup %.2f ps at ss, hold %.2f ps at ff" [worst max ss] [worst min ff]]
set db [ord::get_db]
set block [ord::get_db_block]

# free-return capture clocks
# Each group's repeater chain was set at the clock tree stage on estimated
# wires. On the routed wires a long chain can come out early against the
# register that the constraints take as the mean arrival, and its input
# paths then miss setup with no data buffer left to swap. The chain's
# repeaters then move, one at a time from the first, to a slower flavour of
# the same footprint, which changes no wire, until the group lies within
# 2 ps of the reference at the slow corner. A swap that leaves hold into the
# group under the guard at the slow or the fast corner is taken back, since
# the later capture clock takes its margin from the crossbar inputs' hold,
# and the flat timing of both levels read that hold 9 ps lower than this
# session in a trial.
proc slower {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match "BUF*$from" $master_name]} {
      return [string range $master_name 0 end-[string length $from]]$to
    }
  }
  return ""
}
proc mid_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\([a-z_0-9]+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "eco: no rising arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}
proc group_error {pins reference corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [mid_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins] - [mid_arrival $reference $corner]}]
}
proc group_hold {data_pins} {
  set slacks {}
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -corner $corner -to [concat {*}$data_pins] -group_path_count 1] {
      lappend slacks [get_property $end slack]
    }
  }
  if {![llength $slacks]} {
    error "eco: no hold path into a capture group"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
set capture_reference [get_full_name [lindex [at_mean_arrival core_clk] end]]
for {set port 0} {$port < 4} {incr port} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match "u_free$port.return_*" [$inst getName]]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  if {![llength $pins]} {
    error "eco: no capture register of port $port"
  }
  set repeaters {}
  for {set index 0} {[$block findInst free_capture_${port}_repeater_$index] ne "NULL"} {incr index} {
    lappend repeaters [$block findInst free_capture_${port}_repeater_$index]
  }
  if {![llength $repeaters]} {
    error "eco: no clock repeater of capture group $port"
  }
  set data_pins {}
  foreach pin $pins {
    lappend data_pins [get_pins -quiet [string range $pin 0 end-4]/D]
  }
  set error [group_error $pins $capture_reference ss]
  set moved 0
  while {$error < -2.0} {
    set swapped ""
    foreach repeater $repeaters {
      set old_master [[$repeater getMaster] getName]
      set target [slower $old_master]
      if {$target ne ""} {
        $repeater swapMaster [$db findMaster $target]
        set swapped $repeater
        break
      }
    }
    if {$swapped eq ""} {
      break
    }
    if {[group_hold $data_pins] < $hold_guard} {
      $swapped swapMaster [$db findMaster $old_master]
      break
    }
    incr moved
    set error [group_error $pins $capture_reference ss]
  }
  puts [format "eco: capture group %d, %d repeater swaps, %+.1f ps at ss and %+.1f ps at ff from %s, hold %.2f ps" $port $moved \
    $error [group_error $pins $capture_reference ff] $capture_reference [group_hold $data_pins]]
}
set swaps {}
set endpoints {}
set left {}
proc hold_slack {endpoint} {
  set slacks {}
  # an endpoint is a register pin or an output port
  set object [get_pins -quiet $endpoint]
  if {![llength $object]} { set object [get_ports -quiet $endpoint] }
  if {![llength $object]} { error "eco: endpoint $endpoint is neither a pin nor a port" }
  foreach end [find_timing_paths -path_delay min -corner ff -to $object] {
    lappend slacks [get_property $end slack]
  }
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}]
}
while {[llength $swaps] < $max_swaps} {
  set end ""
  foreach candidate [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $candidate endpoint]]
    if {[dict exists $left $endpoint]} {
      continue
    }
    set hold [hold_slack $endpoint]
    if {$hold < $hold_guard} {
      dict set left $endpoint [list [get_property $candidate slack] $hold]
      continue
    }
    set end $candidate
    break
  }
  if {$end eq ""} {
    break
  }
  set swapped ""
  # the buffer on the data path with the most to gain comes first: the slowest flavour
  foreach point [get_property $end points] {
    set cells [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $cells]} {
      continue
    }
    set name [get_full_name $cells]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $swaps} {
      continue
    }
    set target [faster [[$inst getMaster] getName]]
    if {$target ne "" && [string match *_L $target]} {
      set swapped $inst
      break
    }
    if {$target ne "" && $swapped eq ""} {
      set swapped $inst
    }
  }
  # a path with no buffer left to swap is listed and left to sign-off
  if {$swapped eq ""} {
    dict set left $endpoint [list [get_property $end slack] [hold_slack $endpoint]]
    continue
  }
  lappend endpoints $endpoint
  set old [[$swapped getMaster] getName]
  set new [faster $old]
  $swapped swapMaster [$db findMaster $new]
  lappend swaps [$swapped getName]
  puts "eco: [$swapped getName] $old to $new, on the path to $endpoint"
}
if {[llength $swaps] >= $max_swaps} {
  error "$max_swaps swaps did not bring setup to $setup_margin ps"
}
dict for {endpoint figures} $left {
  lassign $figures setup hold
  puts [format "eco: left %s, setup %.2f ps at ss, hold %.2f ps at ff" $endpoint $setup $hold]
}

# hold at the fast corner on every endpoint whose path changed
set low {}
foreach endpoint [lsort -unique $endpoints] {
  # an endpoint is a register pin or an output port
  set object [get_pins -quiet $endpoint]
  if {![llength $object]} { set object [get_ports -quiet $endpoint] }
  if {![llength $object]} { error "eco: endpoint $endpoint is neither a pin nor a port" }
  foreach end [find_timing_paths -path_delay min -corner ff -to $object] {
    if {[get_property $end slack] < $hold_floor} {
      lappend low "$endpoint [format %.2f [get_property $end slack]] ps"
    }
  }
}
if {[llength $low]} {
  error "hold at ff under $hold_floor ps after the swaps: $low"
}

set setup [worst max ss]
set hold [worst min ff]
puts [format "eco: after %d swaps on %d endpoints, setup %.2f ps at ss, hold %.2f ps at ff" [llength $swaps] [llength [lsort -unique $endpoints]] $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "the ECO leaves setup $setup ps at ss and hold $hold ps at ff"
}

write_db $out/eco.odb
