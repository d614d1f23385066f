source [file join [file dirname [info script]] .. flow settings.tcl]
set out [expr {[info exists ::env(PORT_STAGE_DIR)] ? $::env(PORT_STAGE_DIR) : "$build/port"}]

read_technology
read_db $out/final.odb

set cell_layouts {}
foreach vt {R L SL} {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $cell_layouts $out/final.gds
