source [file join [file dirname [info script]] .. settings.tcl]
set out $build/port

read_technology
read_corner_libraries ss
read_verilog $::env(PORT_NETLIST)
link_design llr_port
read_sdc $::env(PORT_SDC)
set_dont_use $dont_use

# Core size from the synthesized cell area, with each flop taken at the size of the
# scan twin that replaces it below, so that placement starts at the planned utilization.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization 0.58
set width [expr {sqrt($cell_area / $utilization / 2.0)}]

# The south edge carries every PCS and store pin on M3 and M5 at two
# tracks, so it sets the least width the outline may take.
set south_pins [llength [get_ports -quiet {pcs_* store_* core_clk}]]
set slots_per_um [expr {1.0 / (2 * 0.036) + 1.0 / (2 * 0.048)}]
set corner_keepout 2.0
set south_width [expr {$south_pins / $slots_per_um + 2 * $corner_keepout}]
if {$south_width > $width} {
  set width $south_width
}

# A multiple of five sites gives a whole number of rows at exactly 1:2.
# The outline was frozen at the RTL freeze, at 1540 sites (83.16 um) by
# 616 rows (166.32 um), and the tile is planned around it. A design that
# would need more sites at this utilization starts denser in it, up to 59%.
set sites [expr {int(ceil($width / $site_width / 5.0)) * 5}]
set frozen_sites 1540
set frozen_area [expr {$frozen_sites * $site_width * $frozen_sites * 2 / 5 * $row_height}]
if {$sites > $frozen_sites && $cell_area / $frozen_area > $utilization + 0.01} {
  error [format "floorplan: cell area %.1f um2 needs %d sites, the frozen outline would start at %.1f%%" \
    $cell_area $sites [expr {100.0 * $cell_area / $frozen_area}]]
}
set sites $frozen_sites
set rows [expr {$sites * 2 / 5}]
initialize_floorplan -site $site -sites $sites -rows $rows -core_space 0
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "floorplan: cell area %.1f um2, south pins %d need %.1f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $south_pins $south_width $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source $root/flow/scan_swap.tcl

write_db $out/floorplan.odb
