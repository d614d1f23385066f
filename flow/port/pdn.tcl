source [file join [file dirname [info script]] .. settings.tcl]
set out $build/port

read_technology
read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps are the supply pins that the tile lands on
define_pdn_grid -name port -voltage_domains CORE -pins M6
add_pdn_stripe -grid port -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid port -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid port -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid port -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid port -layers {M1 M2}
add_pdn_connect -grid port -layers {M2 M5}
add_pdn_connect -grid port -layers {M5 M6}
pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
