source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)

# Parasitics of a routed level for flat timing, one corner a session.
# ASAP7 has a single set of extraction rules, so every corner's file holds
# the same values, and a kit with corner rules only needs the rules here.
read_technology
foreach lef [expr {[info exists ::env(SPEF_LEFS)] ? $::env(SPEF_LEFS) : ""}] {
  read_lef $lef
}
read_corner_libraries $corner
read_db $::env(SPEF_SOURCE)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
