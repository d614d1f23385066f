source [file join [file dirname [info script]] .. flow settings.tcl]

# one corner a session, with the platform's own library releases
proc read_timing_libraries {corner} {
  global lib_dir corner_tag sram_lib
  set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $library_releases {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_$release
    }
  }
  read_liberty $sram_lib
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      puts "FAIL: cannot read $file"
      exit 1
    }
  }
}

# The partition's own netlist takes the place of its abstract, so no
# partition view is read, and the hierarchy is kept for read_spef -path.
# The link gives each copy after the first a module of its own, named
# after the instance (llr_port_u_port1).
proc link_flat_tile {tile_netlist port_netlist} {
  read_verilog $tile_netlist
  read_verilog $port_netlist
  link_design -hier llr_tile
  set partitions {}
  foreach n {0 1 2 3} {
    set cell [get_cells -quiet u_port$n]
    if {[llength $cell] == 1 && [string match llr_port* [get_property $cell ref_name]]} {
      lappend partitions u_port$n
    }
  }
  if {[llength $partitions] != 4} {
    puts "FAIL: expected four llr_port instances, found [llength $partitions]: $partitions"
    exit 1
  }
  return [lsort $partitions]
}

proc read_flat_parasitics {tile_spef port_spef partitions} {
  read_spef $tile_spef
  foreach partition $partitions {
    read_spef -path $partition $port_spef
  }
}

# Drivers without parasitics, those of them whose net reaches a load or a
# port or that cannot be found, and drivers with some loads not joined by
# resistors. Adder carry outputs that drive nothing have no wires and do
# not count as a miss.
proc unannotated_loads {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL: parasitic annotation not reported"
    exit 1
  }
  set loaded {}
  set listing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
      set listing [expr {$partly eq ""}]
      continue
    }
    if {!$listing || $name eq ""} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]])} {
      lappend loaded $name
    }
  }
  return [list $count $loaded $partial]
}
