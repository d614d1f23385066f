set core_period 941.0
set pcs_period 1204.7
set cfg_period 10000.0
set pcs_ports {0 1 2 3}

# core_clk
# The five regional gates are ICG cells, so each enable register is checked against its gate's clock
# by the cell's own setup and hold arcs on ENA, at every corner.
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28.2 [get_clocks core_clk]

# pcs_clk0 to pcs_clk3
foreach n $pcs_ports {
    create_clock -name pcs_clk$n -period $pcs_period [get_ports pcs_clk$n]
    set_clock_uncertainty -setup 36.1 [get_clocks pcs_clk$n]
}

# cfg_clk
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks cfg_clk]

set_clock_uncertainty -hold 8.0 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its arcs get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# port drive and load
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# crossbar interface
set xbar_inputs [get_ports {xbar*_tx_data* xbar*_tx_valid xbar*_tx_sop xbar*_tx_eop xbar*_tx_bytes* xbar*_tx_vl* xbar*_rx_ready xbar*_rx_free_*}]
set xbar_outputs [get_ports {xbar*_tx_ready xbar*_tx_credit* xbar*_rx_data* xbar*_rx_valid xbar*_rx_sop xbar*_rx_eop xbar*_rx_bytes* xbar*_rx_vl* xbar*_rx_error}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 612.0 $xbar_inputs
set_input_delay {*}$core_outside -min 0.0 $xbar_inputs
set_output_delay {*}$core_outside -max 612.0 $xbar_outputs
set_output_delay {*}$core_outside -min 0.0 $xbar_outputs

# PCS interfaces, against each pcs_clk pin
foreach n $pcs_ports {
    set pcs_inputs [get_ports "pcs${n}_rx_* pcs${n}_tx_ready"]
    set pcs_outputs [get_ports "pcs${n}_tx_data* pcs${n}_tx_valid pcs${n}_tx_sop pcs${n}_tx_eop"]
    set_input_delay -clock pcs_clk$n -max 540.0 $pcs_inputs
    set_input_delay -clock pcs_clk$n -min 0.0 $pcs_inputs
    set_output_delay -clock pcs_clk$n -max 540.0 $pcs_outputs
    set_output_delay -clock pcs_clk$n -min 0.0 $pcs_outputs
}

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 5000.0 $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max 5000.0 $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reg_outputs

# scan
# The test controller holds scan_en low in functional operation and raises it
# only with every clock at the shift period, which the shift constraints time.
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# Each chain stays in one clock domain, and its ports are timed against that
# clock, which the chain list gives and the stitch checks. Synthesis, where
# the tile's own chains do not exist yet, times every scan port against
# core_clk.
set chain_clock [dict create]
set chain_listed [expr {![info exists ::scan_chains_unstitched]}]
if {$chain_listed} {
    set chain_list [open constraints/llr_tile.scan_chains.tsv]
    while {[gets $chain_list line] >= 0} {
        if {[string match "#*" $line] || [string match "scan_in\t*" $line]} {
            continue
        }
        lassign [split $line \t] chain_in chain_out clock
        dict set chain_clock $chain_in $clock
        dict set chain_clock $chain_out $clock
    }
    close $chain_list
}

foreach port [get_ports -quiet {scan_in* scan_out*}] {
    set name [get_name $port]
    if {[dict exists $chain_clock $name]} {
        set clock [dict get $chain_clock $name]
    } elseif {$chain_listed} {
        error "$name is not in the scan chain list"
    } else {
        set clock core_clk
    }
    set period [get_property [get_clocks $clock] period]
    set outside [at_mean_arrival $clock]
    if {[string match scan_in* $name]} {
        set_input_delay {*}$outside -max [expr {0.3 * $period}] $port
        set_input_delay {*}$outside -min 0.0 $port
    } else {
        set_output_delay {*}$outside -max [expr {0.3 * $period}] $port
        set_output_delay {*}$outside -min 0.0 $port
    }
}

# reset pins
# Each raw reset is referred to the clock of its own synchronizer only so that
# its paths are timed. The bound below replaces the setup check.
set reset_inputs [get_ports {core_rst_n cfg_rst_n pcs*_rst_n}]
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
foreach n $pcs_ports {
    set_input_delay -clock pcs_clk$n 0.0 [get_ports pcs${n}_rst_n]
}
# The raw resets are asynchronous and only reach the first stage of their reset synchronizers. Bound the wire from the pin to one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Asynchronous to every clock, so no hold relation exists.
set_false_path -hold -from $reset_inputs

# cfg_clk and core_clk crossing
# The register request level crosses through a synchronizer, with address and write data held stable until the answer. Bound the path to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The done level crosses back through a synchronizer, with read data and error held stable. Bound the path to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# pcs_clkN into core_clk
foreach n $pcs_ports {
    # The link_up level of each port is synchronized on the ungated core branch. Bound the path to one core period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pcs_clk$n] -to [get_clocks core_clk]
    # Asynchronous clocks, so no hold relation exists.
    set_false_path -hold -from [get_clocks pcs_clk$n] -to [get_clocks core_clk]
}
