source [file join [file dirname [info script]] .. settings.tcl]
set out $build/port

read_technology
read_corner_libraries ss
read_verilog $::env(PORT_NETLIST)
link_design llr_port
read_sdc $::env(PORT_SDC)
set_dont_use $dont_use

# synthesized cell area, with each flop taken at the size of the scan twin
# that replaces it below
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

# The outline is frozen at 83.16 by 166.32 um (1,540 sites by 616 rows, 1:2),
# sized at RTL freeze for 58% starting utilization. The flow stops where the
# netlist no longer fits it at 62%, or where the south edge can no longer
# carry every PCS and store pin on M3 and M5 at two tracks.
set sites 1540
set rows 616
set width [expr {$sites * $site_width}]
if {$cell_area / ($width * $rows * $row_height) > 0.62} {
  error [format "floorplan: cell area %.1f um2 exceeds 62%% of the frozen outline" $cell_area]
}
set south_pins [llength [get_ports -quiet {pcs_* store_* core_clk}]]
set slots_per_um [expr {1.0 / (2 * 0.036) + 1.0 / (2 * 0.048)}]
set corner_keepout 2.0
set south_width [expr {$south_pins / $slots_per_um + 2 * $corner_keepout}]
if {$south_width > $width} {
  error [format "floorplan: %d south pins need %.1f um, more than the outline's %.2f um" $south_pins $south_width $width]
}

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
