source [file join [file dirname [info script]] .. settings.tcl]
set out $build/tile

read_technology
read_lef $build/port/llr_port.lef
read_corner_libraries ss
read_liberty $build/port/llr_port_ss.lib
read_verilog $::env(TILE_NETLIST)
link_design llr_tile
read_sdc $::env(TILE_SDC)
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set partition_master [$db findMaster llr_port]
set sram_master [$db findMaster fakeram_256x64]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# outline
set channel 12.0
set edge_strip 4.0
set band 55.0
set sram_channel 8.0
set sram_gap 2.0
set pcs_channel 30.0
set cluster_width [expr {2 * $sram_width + $sram_channel}]
set sram_row [expr {ceil(($sram_height + $sram_gap) / 2.16 - 1e-6) * 2.16}]
set cluster_height [expr {$sram_row + $sram_height}]

# Partitions stand on a 2.16 um grid in x, the pitch of their M5 straps and a
# whole number of sites and vertical tracks, so that the tile's M5 straps fall
# on the partition's own strap positions, which its pins keep clear of. In y
# they stand on 8.64 um, a whole number of rows and horizontal tracks.
set grid_x 2.16
set grid_y 8.64
set column_pitch [expr {floor(($partition_width + $channel) / $grid_x + 1e-6) * $grid_x}]
set channel [expr {$column_pitch - $partition_width}]
if {$cluster_width + $pcs_channel > $column_pitch} {
  error "bank group cluster and PCS channel ([expr {$cluster_width + $pcs_channel}] um) exceed the column pitch ($column_pitch um)"
}
set side_margin [expr {ceil(($channel / 2 + $edge_strip) / $grid_x - 1e-6) * $grid_x}]
set width [expr {2 * $side_margin + 4 * $partition_width + 3 * $channel}]
set cluster_y [expr {ceil($edge_strip / 2.16 - 1e-6) * 2.16}]
set band_bottom [expr {$cluster_y + $cluster_height}]
set partition_y [expr {ceil(($band_bottom + $band) / $grid_y - 1e-6) * $grid_y}]
set height [expr {$partition_y + $partition_height + $edge_strip}]
set sites [expr {int(ceil($width / $site_width - 1e-6))}]
set rows [expr {int(ceil($height / $row_height - 1e-6))}]
if {$rows % 2} {
  incr rows
}
initialize_floorplan -site $site -sites $sites -rows $rows -core_space 0
source $platform/openRoad/make_tracks.tcl
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

puts [format "tile: %.3f x %.3f um, partitions at y %.2f, band %.2f to %.2f um, column pitch %.2f um" \
  $width $height $partition_y $band_bottom $partition_y $column_pitch]

# partitions in a row along the north edge
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set column_x {}
foreach inst $partitions {
  set x [expr {$side_margin + [llength $column_x] * $column_pitch}]
  lappend column_x $x
  place_inst -name [$inst getName] -location [list $x $partition_y] -orient R0 -status FIXED
}

# Bank groups are found by the address net that their four macros share,
# and group N goes under partition N in the order of the group names.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    set address [[[$inst findITerm addr_in[0]] getNet] getName]
    dict lappend groups $address $inst
  }
}
set clusters {}
dict for {address members} $groups {
  lappend clusters [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
}
set clusters [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $clusters]
if {[llength $clusters] != 4 || [llength $partitions] != 4} {
  error "expected 4 partitions and 4 bank groups, found [llength $partitions] and [llength $clusters]"
}

# Left column mirrored so that both columns face the pin channel.
foreach cluster $clusters x $column_x {
  set right_x [snap [expr {$x + $sram_width + $sram_channel}] $site_width]
  set upper_y [expr {$cluster_y + $sram_row}]
  foreach inst $cluster location [list [list $x $cluster_y MY] [list $x $upper_y MY] [list $right_x $cluster_y R0] [list $right_x $upper_y R0]] {
    lassign $location macro_x macro_y orient
    place_inst -name [$inst getName] -location [list $macro_x $macro_y] -orient $orient -status FIXED
  }
}

# regional clock gates under the partitions' clock pins
foreach inst $partitions x $column_x {
  set clock_net [[$inst findITerm core_clk] getNet]
  set pin_box [lindex [[lindex [[$partition_master findMTerm core_clk] getMPins] 0] getGeometry] 0]
  set pin_x [expr {$x + [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
  foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [$iterm isOutputSignal]} {
      set gate_y [expr {$partition_y - 4 * $row_height}]
      set gate_orient [expr {[expr {round($gate_y / $row_height)} % 2] ? "MX" : "R0"}]
      place_inst -name [$gate getName] -location [list [snap [expr {$pin_x - 0.5}] $site_width] $gate_y] -orient $gate_orient -status FIRM
    }
  }
}

# tile pins
proc place_over {port_name instance pin_name} {
  global height
  set inst [[ord::get_db_block] findInst $instance]
  set mterm [[$inst getMaster] findMTerm $pin_name]
  set mpin [lindex [$mterm getMPins] 0]
  set box [lindex [$mpin getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  lassign [$inst getLocation] inst_x inst_y
  set x [um [expr {$inst_x + ([$box xMin] + [$box xMax]) / 2}]]
  set depth [um [$box dy]]
  place_pin -pin_name $port_name -layer $layer -location [list $x [expr {$height - $depth / 2}]] -pin_size [list [um [$box dx]] $depth]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

place_pin -pin_name core_clk -layer M4 -location [list 0.1 [snap [expr {$height / 2}] 0.048]] -pin_size {0.2 0.024}

foreach inst $partitions x $column_x {
  regexp {(\d+)$} [$inst getName] -> n
  foreach name [port_names xbar${n}_*] {
    set pin_name [string map [list xbar${n}_ xbar_] $name]
    if {[[$inst getMaster] findMTerm $pin_name] ne "NULL"} {
      place_over $name [$inst getName] $pin_name
    }
  }
  set_io_pin_constraint -pin_names [port_names xbar${n}_rx_free_*] -region top:$x-[expr {$x + $partition_width}]
  set pcs_left [expr {$x + $cluster_width}]
  set_io_pin_constraint -pin_names [port_names "pcs${n}_* pcs_clk$n"] -region bottom:$pcs_left-[expr {$pcs_left + $pcs_channel}]
}
set_io_pin_constraint -pin_names [port_names {reg_* cfg_clk cfg_rst_n core_rst_n scan_*}] -region left:$band_bottom-$partition_y

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.0 -halo_width_y 1.0

source $root/flow/scan_swap.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
