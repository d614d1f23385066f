lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# slow corner, RVT, SRAM last
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

# The partition's slow timing view, where one is named, times the tile's paths to its pins.
if {$top eq "llr_tile" && [info exists ::env(PARTITION_VIEW)] && $::env(PARTITION_VIEW) ne ""} {
    read_liberty $::env(PARTITION_VIEW)
}

# Flops must have a scan twin and no asynchronous pins, so DFFHQx4, the set/reset flop, the
# negative-edge flops and the latches are barred. Scan flops come in with the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASR* DFFL* DHL* DLL* SDF*}

# Each constant output, the scan outputs that the chains later drive, gets a tie
# cell of its own, which the stitch removes.
set_tie_cells -per_port

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_gates -where_needed

# The partition is hardened on its own, so the tile keeps it as an instance, a black box
# unless its view was read above.
if {$top eq "llr_tile"} {
    read_rtl -top $top -blackbox llr_port $sources
} else {
    read_rtl -top $top $sources
}
link_design $top

# The tile's own scan chains are stitched in placement, so its constraints
# time every scan port against core_clk here.
set ::scan_chains_unstitched 1
read_sdc -read_dir /opt/signoff $sdc

# Budgets on core_clk and cfg_clk count from the registers' mean clock arrival, so those clocks are
# taken at zero latency here. pcs_clk ports count from the pin and keep the estimated tree.
set_clock_latency 0 [get_clocks -quiet {core_clk cfg_clk}]

synthesize -stages $out_dir/stages
report_results
report_cell_usage
write_netlist $out_dir/$top.v
