source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. abstract_edge.tcl]
set stage [expr {[info exists ::env(TILE_STAGE_DIR)] ? $::env(TILE_STAGE_DIR) : "$build/tile"}]
set views [expr {[info exists ::env(TILE_PORT_VIEWS)] ? $::env(TILE_PORT_VIEWS) : "$build/port"}]
set out $::env(TILE_VIEW_DIR)
set corner $::env(CORNER)
file mkdir $out

# one corner a session, so that the view holds only this corner's delays
read_technology
read_lef $views/llr_port.lef
read_corner_libraries $corner
read_liberty $views/llr_port_$corner.lib
read_db $stage/final.odb

# The view must not carry the driving cell of the clock ports into its arcs,
# so the constraints are read without set_driving_cell.
set ::clock_tree_built 1
set source [open $::env(TILE_SDC)]
set sdc [open $out/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $out/abstract_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TILE_VIEW_SPEF)

write_timing_model -library_name llr_tile_$corner $out/llr_tile_$corner.lib

# The chip's wires meet the tile's pins at the outline, so the abstract keeps
# the true shapes within 1 um of it and closes M1 to M7 inside. The supply
# pins are the M8 and M9 straps, where the chip's grid lands; the rail ends
# that the writer adds to them on lower layers become obstructions.
if {$corner eq "ss"} {
  set ::abstract_lef $out/llr_tile.lef
  set ::abstract_band 1.0
  source $::env(ABSTRACT_LEF_TCL)
  set die [[ord::get_db_block] getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set inner [format "%.3f %.3f %.3f %.3f" 1.0 1.0 [expr {$width - 1.0}] [expr {$height - 1.0}]]
  set closing "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append closing "    LAYER $layer ;\n     RECT  $inner ;\n"
  }

  set file [open $out/llr_tile.lef]
  set abstract [read $file]
  close $file
  if {[regsub {  OBS\n} $abstract $closing abstract] != 1} {
    error "no obstructions found in $out/llr_tile.lef"
  }
  set abstract [join_pin_stubs $abstract $width $height [band_cuts 1.0 {V2 V3 V4 V5 V6}] {M1 M2 M3 M4 M5 M6 M7}]

  set lines {}
  set moved {}
  set pin ""
  set layer ""
  foreach line [split $abstract \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin in {VDD VSS} && $layer ni {M8 M9}} {
          lappend moved "    LAYER $layer ;" "     RECT  [lrange $words 1 4] ;"
          continue
        }
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
    if {[lindex $words 0] eq "LAYER" && $pin in {VDD VSS} && $layer ni {M8 M9}} { continue }
    lappend lines $line
  }
  set obs_line [lsearch -exact $lines "  OBS"]
  set lines [linsert $lines [expr {$obs_line + 1}] {*}$moved]
  puts "abstract: [expr {[llength $moved] / 2}] supply shapes below M8 moved to the obstructions"
  set file [open $out/llr_tile.lef w]
  puts -nonewline $file [join $lines \n]
  close $file
}
