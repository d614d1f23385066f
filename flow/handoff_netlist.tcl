source [file join [file dirname [info script]] settings.tcl]

read_technology
foreach lef [expr {[info exists ::env(NETLIST_LEFS)] ? $::env(NETLIST_LEFS) : ""}] {
  read_lef $lef
}
read_corner_libraries ss
foreach lib [expr {[info exists ::env(NETLIST_LIBS)] ? $::env(NETLIST_LIBS) : ""}] {
  read_liberty $lib
}
read_db $::env(NETLIST_LAYOUT)

# fillers and taps, which carry no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
if {[llength $physical] == 0} {
  error "no filler or tap cell found in $::env(NETLIST_LAYOUT)"
}
puts "netlist: left out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST_OUT).v
write_verilog $::env(NETLIST_OUT).phys.v
