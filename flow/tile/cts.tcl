source [file join [file dirname [info script]] .. settings.tcl]
set out [expr {[info exists ::env(TILE_STAGE_DIR)] ? $::env(TILE_STAGE_DIR) : "$build/tile"}]
set views [expr {[info exists ::env(TILE_PORT_VIEWS)] ? $::env(TILE_PORT_VIEWS) : "$build/port"}]

# The kit holds a second, later SIMPLE RVT library at FF only. The
# platform's own releases are read at both corners, as it lists them.
read_technology
read_lef $views/llr_port.lef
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
read_db $out/place.odb
read_sdc $::env(TILE_SDC)
set_dont_use $dont_use
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# macros on the routing tracks
# The floorplan puts partitions on multiples of 0.144 um in x (M3 and M5
# tracks) and 0.192 um in y (M4 and M6), and SRAMs on multiples of 0.048 um
# in y (M4). Off these the router finds no way into their pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {($master eq "llr_port" && ($x % [dbu 0.144] || $y % [dbu 0.192])) || ($master eq "fakeram_256x64" && $y % [dbu 0.048])} {
    error "[$inst getName] at [um $x], [um $y] um is off its routing tracks"
  }
}

# North pins keep clear of the supply wires on their own layer that reach
# the die edge, and of each other, a track at a time. A strap that ends at
# the last rail below stands off from the pins as it does inside the
# partition, whose pin depth they take. The clock pin goes onto its M4 track.
proc strap_spans {layer_name top} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box yMax] > $top - [dbu 0.2]} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $spans
}
proc pin_fits {low high spans centers pitch clearance} {
  foreach span $spans {
    lassign $span strap_low strap_high
    if {$high + $clearance > $strap_low && $low - $clearance < $strap_high} {
      return 0
    }
  }
  set center [expr {($low + $high) / 2}]
  foreach other $centers {
    if {abs($other - $center) < 2 * $pitch} {
      return 0
    }
  }
  return 1
}
set die_top [[$block getDieArea] yMax]
set clearance [dbu 0.096]
foreach layer_name {M3 M5} {
  set pitch [[[[ord::get_db] getTech] findLayer $layer_name] getPitch]
  set spans [strap_spans $layer_name $die_top]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == $die_top && [[$box getTechLayer] getName] eq $layer_name} {
          lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set centers [dict create]
  foreach pin $pins {
    lassign $pin name low - high
    dict set centers $name [expr {($low + $high) / 2}]
  }
  foreach pin $pins {
    lassign $pin name low bottom high top
    set others [dict values [dict remove $centers $name]]
    if {[pin_fits $low $high $spans {} $pitch $clearance]} {
      continue
    }
    for {set k 1} {$k < 40} {incr k} {
      set shift [expr {($k % 2 ? 1 : -1) * (($k + 1) / 2) * $pitch}]
      if {[pin_fits [expr {$low + $shift}] [expr {$high + $shift}] $spans $others $pitch $clearance]} {
        break
      }
    }
    if {$k == 40} {
      error "no free track near the north pin $name"
    }
    place_pin -pin_name $name -layer $layer_name -location [list [um [expr {($low + $high) / 2 + $shift}]] [um [expr {($bottom + $top) / 2}]]] \
      -pin_size [list [um [expr {$high - $low}]] [um [expr {$top - $bottom}]]]
    dict set centers $name [expr {($low + $high) / 2 + $shift}]
    puts "pin $name moved [um $shift] um off a supply wire"
  }
}
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_y [expr {round((([um [$clock_box yMin]] + [um [$clock_box yMax]]) / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M4 -location [list [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] $clock_y] \
  -pin_size [list [um [$clock_box dx]] [um [$clock_box dy]]]


# port buffers
# Each switching port gets a buffer of its own, so that the chip sees one
# known driver and load behind every pin. The spreading below places them.
buffer_ports
# The repairs below may take a port buffer out again (run tile 11 lost the
# one on cfg_rst_n, which then met its synchronizer directly), so each one
# is kept from removal and resizing.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
  }
}
if {[llength $port_buffers] == 0} { error "no port buffer found after buffer_ports" }
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] port buffers kept"

# spreading
# The tile's own logic fills about a tenth of the free core, and at the
# placement's density of 0.6 the crossbar gathers in the middle of the band,
# where global routing overflows. Placing again at 0.2 from the present
# places spreads it over the band. Setup is repaired again against ideal clocks.
global_placement -incremental -timing_driven -density 0.2
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

set clock_net [$block findNet core_clk]

# regional gates
# A gate that drives a partition's clock pin is that partition's; the one
# that drives none is the store's.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llr_port"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
set port_gates {}
set store_gate ""
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set owner ""
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$load getInst] getMaster] eq [[lindex $partitions 0] getMaster]} {
      set owner [$load getInst]
    }
  }
  if {$owner eq ""} {
    set store_gate $inst
  } else {
    dict set port_gates [$owner getName] $inst
  }
}
set gates {}
foreach partition $partitions {
  lappend gates [dict get $port_gates [$partition getName]]
}
if {[llength $gates] != 4 || $store_gate eq ""} {
  error "expected four port gates and a store gate on core_clk"
}
foreach gate [concat $gates [list $store_gate]] {
  puts "gate [$gate getName] at [um [lindex [$gate getLocation] 0]] [um [lindex [$gate getLocation] 1]]"
}

# trunk plan
# The trunk runs one row band under the gates, from the west pin to the
# middle of the tile, and splits there as an H to the four port gates.
# The store gate and the ungated branch hang on the same split.
set gate_x {}
foreach gate $gates {
  lappend gate_x [um [lindex [$gate getLocation] 0]]
}
set gate_y [um [lindex [[lindex $gates 0] getLocation] 1]]
set trunk_y [expr {$gate_y - 3 * $row_height}]
set split_x [expr {([lindex $gate_x 0] + [lindex $gate_x 1] + [lindex $gate_x 2] + [lindex $gate_x 3]) / 4.0}]
set left_x [expr {([lindex $gate_x 0] + [lindex $gate_x 1]) / 2.0}]
set right_x [expr {([lindex $gate_x 2] + [lindex $gate_x 3]) / 2.0}]
set arm [expr {([lindex $gate_x 1] - [lindex $gate_x 0]) / 2.0}]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
puts [format "trunk: pin y %.2f, trunk y %.2f, split x %.2f, arms at %.2f and %.2f" $pin_y $trunk_y $split_x $left_x $right_x]

set trunk_cell BUFx12f_ASAP7_75t_SL
set split_cell BUFx16f_ASAP7_75t_SL
set segments 4
set trunk_cells {}
for {set k 0} {$k <= $segments} {incr k} {
  set x [expr {$k == 0 ? 1.0 : $split_x * $k / $segments}]
  set y [expr {$k == 0 ? $pin_y - 2 * $row_height : $trunk_y}]
  lappend trunk_cells [list trunk_$k [expr {$k == $segments ? $split_cell : $trunk_cell}] $x $y]
}
lappend trunk_cells [list trunk_left $trunk_cell $left_x $trunk_y]
lappend trunk_cells [list trunk_right $trunk_cell $right_x $trunk_y]
lappend trunk_cells [list trunk_store $trunk_cell [expr {$split_x - 2.0}] [expr {$trunk_y - $row_height}]]
# The store gate drives one tree buffer where the port gates drive a
# partition pin of about 12 fF, so it switches some 20 ps sooner. Two small
# stages ahead of it make up for that, sized once the tree is built.
lappend trunk_cells [list trunk_store_1 BUFx4f_ASAP7_75t_SL [expr {$split_x - 2.0}] [expr {$trunk_y - $arm + 2 * $row_height}]]
lappend trunk_cells [list trunk_store_2 BUFx4f_ASAP7_75t_SL [expr {$split_x - 2.0}] [expr {$trunk_y - $arm + $row_height}]]
lappend trunk_cells [list trunk_ungated $trunk_cell [expr {$split_x + 2.0}] [expr {$trunk_y - $row_height}]]
foreach cell $trunk_cells {
  lassign $cell name master x y
  place_inst -name $name -cell $master -location [list [snap $x $site_width] [snap $y $row_height]] -status PLACED
}

# The store gate moves one arm's length below the split, so that its
# branch carries as much trunk wire as those of the port gates.
place_inst -name [$store_gate getName] -location [list [snap $split_x $site_width] [snap [expr {$trunk_y - $arm}] $row_height]] -status PLACED

# trunk nets
proc connect_pin {inst_name pin_name net} {
  [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] connect $net
}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set ungated_loads {}
foreach iterm [$clock_net getITerms] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated_loads $iterm
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
connect_pin trunk_0 A $clock_net
set trunk_nets {}
for {set k 0} {$k < $segments} {incr k} {
  set net [new_net clock_trunk_$k]
  lappend trunk_nets $net
  connect_pin trunk_$k Y $net
  connect_pin trunk_[expr {$k + 1}] A $net
}
set split_net [new_net clock_split]
lappend trunk_nets $split_net
connect_pin trunk_$segments Y $split_net
foreach name {trunk_left trunk_right trunk_store trunk_ungated} {
  connect_pin $name A $split_net
}
foreach name {left right} pair {{0 1} {2 3}} {
  set net [new_net clock_arm_$name]
  lappend trunk_nets $net
  connect_pin trunk_$name Y $net
  foreach k $pair {
    [[lindex $gates $k] findITerm CLK] connect $net
  }
}
set net [new_net clock_arm_store]
lappend trunk_nets $net
connect_pin trunk_store Y $net
connect_pin trunk_store_1 A $net
set net [new_net clock_store_delay]
lappend trunk_nets $net
connect_pin trunk_store_1 Y $net
connect_pin trunk_store_2 A $net
set net [new_net clock_store_gate]
lappend trunk_nets $net
connect_pin trunk_store_2 Y $net
[$store_gate findITerm CLK] connect $net
set ungated_net [new_net clock_ungated]
connect_pin trunk_ungated Y $ungated_net
foreach iterm $ungated_loads {
  $iterm connect $ungated_net
}
lappend trunk_nets $clock_net

# Legalize the trunk and the store gate among the placed cells, then hold them.
detailed_placement
foreach cell $trunk_cells {
  [$block findInst [lindex $cell 0]] setPlacementStatus FIRM
}
foreach gate [concat $gates [list $store_gate]] {
  $gate setPlacementStatus FIRM
}

# trunk rule
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the store registers, so they are taken off the store net here and
# hung on its register tree below.
set store_net [[$store_gate findITerm GCLK] getNet]
set macro_pins {}
foreach iterm [$store_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "store gate: [llength $macro_pins] macro clock pins taken off [$store_net getName]"

# trees below the gates, the ungated branch and the other clocks
# TILE_CTS_ARGS carries the skew and slew bounds in the form that the tree
# builder in use takes them.
set tree_nets [list [$store_net getName] [$ungated_net getName] cfg_clk pcs_clk0 pcs_clk1 pcs_clk2 pcs_clk3]
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_args [expr {[info exists ::env(TILE_CTS_ARGS)] ? $::env(TILE_CTS_ARGS) : ""}]
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -apply_ndr none {*}$tree_args

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree has a latency.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin {corner ""}} {
  if {$corner eq ""} {
    return [get_property [get_pins $pin] arrival_max_rise]
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\([a-z_0-9]+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no rising arrival at $pin"
  }
  return $late
}

# register clock pins under a net, through the tree's buffers
proc tree_below {root} {
  set nets {}
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $nets $sinks]
}

lassign [tree_below $store_net] store_tree store_registers
# store gate stages
# The two small stages ahead of the store gate are sized so that its output
# meets the mean of the port gates at both corners.
proc gate_mismatch {} {
  global gates store_gate
  set worst 0.0
  foreach corner {ss ff} {
    set sum 0.0
    foreach gate $gates {
      set sum [expr {$sum + [late_arrival [$gate getName]/GCLK $corner]}]
    }
    set mismatch [expr {[late_arrival [$store_gate getName]/GCLK $corner] - $sum / [llength $gates]}]
    if {abs($mismatch) > abs($worst)} {
      set worst $mismatch
    }
  }
  return $worst
}
proc size_store_stages {} {
  set best ""
  foreach first {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
    foreach second {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
      replace_cell trunk_store_1 $first
      replace_cell trunk_store_2 $second
      estimate_parasitics -placement
      set mismatch [gate_mismatch]
      if {$best eq "" || abs($mismatch) < abs([lindex $best 2])} {
        set best [list $first $second $mismatch]
      }
    }
  }
  lassign $best first second mismatch
  replace_cell trunk_store_1 $first
  replace_cell trunk_store_2 $second
  estimate_parasitics -placement
  puts [format "store gate stages %s and %s, %.1f ps from the port gates" $first $second $mismatch]
}
size_store_stages

set target 0.0
foreach pin $store_registers {
  set target [expr {$target + [late_arrival $pin]}]
}
set target [expr {$target / [llength $store_registers]}]
puts [format "store tree: %d nets, %d register clock pins, mean late arrival %.1f ps" [llength $store_tree] [llength $store_registers] $target]

# Each bank group's four macros hang on a buffer of their own in the
# group's pin channel, fed from the root of the store tree or from a buffer
# beside the store gate, directly or through a second buffer half way. The
# way and the sizes that bring the macros nearest to the mean arrival at the
# store registers are kept. The store tree's own nets near the outer groups
# are leaves, which come too late.
set macro_groups [dict create]
foreach iterm $macro_pins {
  set macro_x [lindex [[$iterm getInst] getLocation] 0]
  foreach partition $partitions {
    if {$macro_x >= [[$partition getBBox] xMin] && $macro_x < [[$partition getBBox] xMax]} {
      dict lappend macro_groups [$partition getName] $iterm
    }
  }
}
if {[dict size $macro_groups] != 4} {
  error "expected the macros in four bank groups under the partitions, found [dict size $macro_groups]"
}
lassign [$store_gate getLocation] gate_x gate_y
place_inst -name store_macro_root -cell BUFx16f_ASAP7_75t_SL -location [list [um $gate_x] [expr {[um $gate_y] - 2 * $row_height}]] -status PLACED
set macro_root_net [new_net clock_store_macro_root]
[[$block findInst store_macro_root] findITerm A] connect $store_net
[[$block findInst store_macro_root] findITerm Y] connect $macro_root_net
set sources [list [lindex $store_tree 1] $macro_root_net]

proc macro_error {pins} {
  global target
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [late_arrival "[[$iterm getInst] getName]/clk"]}]
  }
  return [expr {$sum / [llength $pins] - $target}]
}

set group_index 0
set macro_root_used 0
dict for {partition pins} $macro_groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [um [expr {$sum_x / [llength $pins]}]]
  set center_y [um [expr {$sum_y / [llength $pins]}]]
  set near store_macro_clock_$group_index
  set far store_macro_feed_$group_index
  place_inst -name $near -cell BUFx12f_ASAP7_75t_SL -location [list [snap $center_x $site_width] [snap $center_y $row_height]] -status PLACED
  place_inst -name $far -cell BUFx12f_ASAP7_75t_SL -location [list [snap [expr {($center_x + [um $gate_x]) / 2}] $site_width] [snap [expr {($center_y + [um $gate_y]) / 2}] $row_height]] -status PLACED
  set group_net [new_net clock_store_macros_$group_index]
  set feed_net [new_net clock_store_feed_$group_index]
  [[$block findInst $near] findITerm Y] connect $group_net
  foreach iterm $pins {
    $iterm connect $group_net
  }
  [[$block findInst $far] findITerm Y] connect $feed_net
  set best ""
  foreach source $sources {
    foreach way {direct feed} {
      [[$block findInst $near] findITerm A] disconnect
      [[$block findInst $far] findITerm A] disconnect
      if {$way eq "direct"} {
        [[$block findInst $near] findITerm A] connect $source
        set far_cells {none}
      } else {
        [[$block findInst $far] findITerm A] connect $source
        [[$block findInst $near] findITerm A] connect $feed_net
        set far_cells {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
      }
      foreach far_cell $far_cells {
        foreach near_cell {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
          if {$far_cell ne "none"} {
            replace_cell $far $far_cell
          }
          replace_cell $near $near_cell
          estimate_parasitics -placement
          set error [macro_error $pins]
          if {$best eq "" || abs($error) < abs([lindex $best 4])} {
            set best [list $source $way $far_cell $near_cell $error]
          }
        }
      }
    }
  }
  lassign $best source way far_cell near_cell error
  [[$block findInst $near] findITerm A] disconnect
  [[$block findInst $far] findITerm A] disconnect
  if {$way eq "direct"} {
    [[$block findInst $near] findITerm A] connect $source
    odb::dbInst_destroy [$block findInst $far]
    odb::dbNet_destroy $feed_net
  } else {
    [[$block findInst $far] findITerm A] connect $source
    [[$block findInst $near] findITerm A] connect $feed_net
    replace_cell $far $far_cell
  }
  replace_cell $near $near_cell
  if {$source eq $macro_root_net} {
    set macro_root_used 1
  }
  puts [format "bank group %d: macro clock from %s, %s, %s and %s, %.1f ps from the register mean" $group_index [$source getName] $way $far_cell $near_cell $error]
  incr group_index
}
if {!$macro_root_used} {
  odb::dbInst_destroy [$block findInst store_macro_root]
  odb::dbNet_destroy $macro_root_net
}
detailed_placement
estimate_parasitics -placement

size_store_stages

# ungated branch
# The partitions' registers lie behind their own trees, whose latency at SS
# the timing view gives by the slew at the clock pin. Stages go in ahead of
# the ungated branch until its registers meet the partitions' mean.
proc tree_latency {lib_file pin_name slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_at [string first "pin(\"$pin_name\")" $text]
  set arc_at [string first "timing_type : max_clock_tree_path" $text $pin_at]
  if {$pin_at < 0 || $arc_at < 0} {
    error "$lib_file gives no clock tree latency at $pin_name"
  }
  regexp -start $arc_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $slew} {incr k} {}
  set x0 [lindex $index [expr {$k - 1}]]
  set x1 [lindex $index $k]
  set y0 [lindex $values [expr {$k - 1}]]
  set y1 [lindex $values $k]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
set port_mean 0.0
foreach partition $partitions {
  set pin "[$partition getName]/core_clk"
  set port_mean [expr {$port_mean + [late_arrival $pin ss] + [tree_latency $views/llr_port_ss.lib core_clk [get_property [get_pins $pin] slew_max_rise]]}]
}
set port_mean [expr {$port_mean / [llength $partitions]}]
proc branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set ungated_registers [lindex [tree_below $ungated_net] 1]
lassign [[$block findInst trunk_ungated] getLocation] ungated_x ungated_y
set stages 0
while {[set shortfall [expr {$port_mean - [branch_mean $ungated_registers]}]] > 10.0 && $stages < 6} {
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins trunk_ungated/A] \
    -location [list [um $ungated_x] [expr {[um $ungated_y] - ($stages + 1) * $row_height}]] \
    -buffer_name trunk_ungated_delay_$stages -net_name clock_ungated_delay_$stages
  estimate_parasitics -placement
  incr stages
}
puts [format "ungated branch: %d stages ahead, registers %.1f ps from the partitions' mean of %.1f ps at SS" $stages [expr {-$shortfall}] $port_mean]
detailed_placement
estimate_parasitics -placement

# registers hung at a chosen latency
# The port budgets count from the mean arrival at the tile's own registers,
# and flat timing counts from that of every register, the partitions' too.
# Where a few registers take a port's budget, they hang on a buffer of their
# own, fed from the source net and through the cells that bring their mean
# nearest the given target at both corners.
proc mid_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp {\([a-z_0-9]+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}
proc group_errors {pins targets} {
  set errors [dict create]
  dict for {corner target} $targets {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [mid_arrival $pin $corner]}]
    }
    dict set errors $corner [expr {$sum / [llength $pins] - $target}]
  }
  return $errors
}
proc worst_error {errors} {
  set worst 0.0
  foreach error [dict values $errors] {
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return $worst
}
proc pick_source {far pins sources targets} {
  global block
  set best ""
  foreach source $sources {
    [[$block findInst $far] findITerm A] disconnect
    [[$block findInst $far] findITerm A] connect $source
    estimate_parasitics -placement
    set error [worst_error [group_errors $pins $targets]]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $source $error]
    }
  }
  [[$block findInst $far] findITerm A] disconnect
  [[$block findInst $far] findITerm A] connect [lindex $best 0]
  estimate_parasitics -placement
  return [lindex $best 0]
}
proc hang_registers {name registers points sources targets} {
  global block site_width row_height
  set pins {}
  foreach register $registers {
    [$register findITerm CLK] disconnect
    lappend pins "[$register getName]/CLK"
  }

  # A repeater stands at each point of the way and at most 50 um apart
  # between them, so that no long wire sets the delay, which unlike the
  # cells' delay is the same at every corner. The last one drives the group.
  set stops [list [lindex $points 0]]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set pieces [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 50.0)))}]
    for {set k 1} {$k <= $pieces} {incr k} {
      lappend stops [list [expr {$x0 + ($x1 - $x0) * $k / $pieces}] [expr {$y0 + ($y1 - $y0) * $k / $pieces}]]
    }
  }
  set repeaters {}
  set index 0
  foreach stop $stops {
    lassign $stop x y
    set repeater ${name}_repeater_$index
    place_inst -name $repeater -cell BUFx12f_ASAP7_75t_SL -location [list [snap $x $site_width] [snap $y $row_height]] -status PLACED
    if {$index > 0} {
      set net [new_net clock_${name}_$index]
      [[$block findInst [lindex $repeaters end]] findITerm Y] connect $net
      [[$block findInst $repeater] findITerm A] connect $net
    }
    lappend repeaters $repeater
    incr index
  }
  set far [lindex $repeaters 0]
  set near [lindex $repeaters end]
  set group_net [new_net clock_$name]
  [[$block findInst $near] findITerm Y] connect $group_net
  foreach register $registers {
    [$register findITerm CLK] connect $group_net
  }
  set far_cells {}
  set near_cells {}
  foreach vt {SL L R} {
    lappend far_cells BUFx6f_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt
    lappend near_cells BUFx4f_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt
  }

  # the source, with middle sizes
  set source [pick_source $far $pins $sources $targets]

  # Where even the latest source leaves the group early at every corner,
  # delay stages go in ahead of the last repeater.
  lassign [lindex $stops end] x y
  set stages 0
  while {$stages < 8} {
    set errors [group_errors $pins $targets]
    if {[tcl::mathfunc::max {*}[dict values $errors]] > -10.0} { break }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $near/A] \
      -location [list [snap $x $site_width] [snap [expr {$y - ($stages + 1) * $row_height}] $row_height]] \
      -buffer_name ${name}_delay_$stages -net_name clock_${name}_delay_$stages
    estimate_parasitics -placement
    incr stages
  }

  # the repeaters' cell and the last one's, then the source again with them
  set best ""
  foreach far_cell $far_cells {
    foreach near_cell $near_cells {
      foreach repeater [lrange $repeaters 0 end-1] {
        replace_cell $repeater $far_cell
      }
      replace_cell $near $near_cell
      estimate_parasitics -placement
      set error [worst_error [group_errors $pins $targets]]
      if {$best eq "" || abs($error) < abs([lindex $best 2])} {
        set best [list $far_cell $near_cell $error]
      }
    }
  }
  lassign $best far_cell near_cell
  foreach repeater [lrange $repeaters 0 end-1] {
    replace_cell $repeater $far_cell
  }
  replace_cell $near $near_cell
  set source [pick_source $far $pins $sources $targets]
  set text {}
  dict for {corner error} [group_errors $pins $targets] {
    lappend text [format "%s %+.1f ps from %.1f" $corner $error [dict get $targets $corner]]
  }
  puts [format "%s: %d registers from %s through %d of %s, %d stages and %s: %s" $name [llength $registers] [$source getName] \
    [expr {[llength $repeaters] - 1}] $far_cell $stages $near_cell [join $text ", "]]
}

proc insts_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  return $found
}

# Tree buffers left with no load by the moves above are taken out.
proc remove_unloaded_buffers {} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} { continue }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# crossbar capture registers
# The free returns are captured in the tile, so their registers stand at the
# top of the channel beside their pins and are clocked with the register
# that the constraints take as the mean arrival, where their budget starts. On the ungated tree
# they came 25 ps early at SS and 35 ps late at FF, and cost hold buffers on
# paths that then held the least setup slack of the tile. The first
# repeater stands beside the ungated branch's root, so that the wire up the
# channel loads the repeaters and not the branch.
set core_reference [get_full_name [lindex [at_mean_arrival core_clk] end]]
set core_targets [dict create]
foreach corner {ss ff} {
  dict set core_targets $corner [mid_arrival $core_reference $corner]
  puts [format "crossbar budget reference %s at %s: %.1f ps, mean %.1f ps" $core_reference $corner \
    [dict get $core_targets $corner] [mean_clock_arrival core_clk $corner]]
}
set ungated_sources [list $ungated_net]
set stage [[[$block findInst trunk_ungated] findITerm A] getNet]
while {1} {
  lappend ungated_sources $stage
  if {$stage eq $split_net} { break }
  set driver [$stage getFirstOutput]
  set stage [[[$driver getInst] findITerm A] getNet]
}
for {set port 0} {$port < 4} {incr port} {
  set registers [insts_matching "u_free$port.return_*"]
  set pin_x 0.0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[string match "xbar${port}_rx_free_*" [$bterm getName]]} {
      set box [$bterm getBBox]
      set pin_x [expr {$pin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr pin_count
    }
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set partition_box [[lindex $partitions $port] getBBox]
  set x [expr {max($pin_x, [um [$partition_box xMax]] + 1.0)}]
  set y [expr {[um [$partition_box yMax]] - 6 * $row_height}]
  foreach register $registers {
    $register setLocation [dbu [snap $x $site_width]] [dbu [snap $y $row_height]]
    $register setPlacementStatus PLACED
  }
  set band_y [expr {[um [$partition_box yMin]] - 2 * $row_height}]
  hang_registers free_capture_$port $registers \
    [list [list [expr {[um $ungated_x] + 1.0}] [expr {[um $ungated_y] - ($port + 1) * $row_height}]] \
      [list $x $band_y] [list $x [expr {$y - $row_height}]]] $ungated_sources $core_targets
}

# PCS reset synchronizers
# The tile's only registers on each pcs_clk are its reset synchronizer, so
# at the tile they alone set the mean arrival for the scan port that feeds
# them, while flat timing takes the partition's registers. They are clocked
# at the partition's mean: its pin arrival and the mean arrival from the pin
# that the partition's own session wrote beside its timing view.
set partition_means [dict create]
foreach corner {ss ff} {
  set file [open $views/llr_port_$corner.clock_means]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line clock mean
    dict set partition_means $corner $clock $mean
  }
  close $file
  if {![dict exists $partition_means $corner pcs_clk]} {
    error "$views/llr_port_$corner.clock_means gives no pcs_clk mean"
  }
}
for {set port 0} {$port < 4} {incr port} {
  set partition [lindex $partitions $port]
  set clock_pin "[$partition getName]/pcs_clk"
  set pcs_targets [dict create]
  foreach corner {ss ff} {
    dict set pcs_targets $corner [expr {[mid_arrival $clock_pin $corner] + [dict get $partition_means $corner pcs_clk]}]
  }
  set registers [insts_matching "u_pcs${port}_reset_sync.*"]
  set sources {}
  set net [[$partition findITerm pcs_clk] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    lappend sources $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [[lindex $registers 0] getLocation] x y
  lassign [[$partition findITerm pcs_clk] getAvgXY] - feed_x feed_y
  hang_registers pcs_sync_$port $registers \
    [list [list [um $feed_x] [expr {[um $feed_y] - 2 * $row_height}]] [list [um $x] [expr {[um $y] - $row_height}]]] \
    $sources $pcs_targets
}
puts "hung registers: [remove_unloaded_buffers] tree buffers left with no load removed"
detailed_placement
estimate_parasitics -placement

# clock arrivals by branch, late, at each corner
proc report_clock_branches {} {
  global gates store_gate store_registers macro_pins partitions ungated_net
  set branches [dict create]
  foreach partition $partitions {
    dict lappend branches partitions "[$partition getName]/core_clk"
  }
  dict set branches store $store_registers
  foreach iterm $macro_pins {
    dict lappend branches macros "[[$iterm getInst] getName]/clk"
  }
  set ungated [lindex [tree_below $ungated_net] 1]
  dict set branches ungated $ungated
  foreach corner {ss ff} {
    foreach gate [concat $gates [list $store_gate]] {
      set clock_in [late_arrival [$gate getName]/CLK $corner]
      set clock_out [late_arrival [$gate getName]/GCLK $corner]
      puts [format "gate output %s %s: %.1f ps (clock pin %.1f ps)" $corner [$gate getName] $clock_out $clock_in]
    }
    dict for {branch pins} $branches {
      set low 1e9
      set high -1e9
      set sum 0.0
      foreach pin $pins {
        set value [late_arrival $pin $corner]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
        set sum [expr {$sum + $value}]
      }
      puts [format "branch %s %s: %d pins, late arrival %.1f to %.1f, mean %.1f ps" $corner $branch [llength $pins] $low $high [expr {$sum / [llength $pins]}]]
    }
  }
}
report_clock_branches
report_clock_skew -include_internal_latency
report_tns
report_wns
report_worst_slack -min

# setup and hold repair
# The ungated branch and the macros moved the registers' mean arrival after
# the constraints were read, so the port budgets are taken again from the
# finished tree before the repair.
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_branches
report_clock_skew -include_internal_latency
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_placement

global_connect
write_db $out/cts.odb
write_def $out/cts.def
