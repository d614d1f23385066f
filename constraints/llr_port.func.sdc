set core_period 941.0
set pcs_period 1204.7

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28.2 [get_clocks core_clk]

# pcs_clk
create_clock -name pcs_clk -period $pcs_period [get_ports pcs_clk]
set_clock_uncertainty -setup 36.1 [get_clocks pcs_clk]

set_clock_uncertainty -hold 8.0 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drive and load
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Budgets are the tile's, plus the top's wire between tile pin and partition pin.
# crossbar interface: 612 outside, 60 for the tile's port buffer, about 20 um of wire and the offset between branch means
set xbar_budget 672.0
# PCS interfaces: 540 outside, 70 for the 150 um channel, and on outputs another 70 for pcs_clk reaching the partition pin late
set pcs_in_budget 610.0
set pcs_out_budget 680.0
# store, register slices, configuration and control: the top drives these inputs straight from its
# registers (clock to output, up to 100 um of buffered wire, 30 between branch means), and its
# crossbar muxes, register block and enable logic take half the period after the outputs
set inner_in_budget 300.0
set inner_out_budget 470.0
# synchronized PCS reset: half the PCS period
set pcs_reset_budget 600.0

# crossbar interface
set xbar_inputs [get_ports {xbar_tx_data* xbar_tx_valid xbar_tx_sop xbar_tx_eop xbar_tx_bytes* xbar_tx_vl* xbar_rx_ready}]
set xbar_outputs [get_ports {xbar_tx_ready xbar_tx_credit* xbar_rx_data* xbar_rx_valid xbar_rx_sop xbar_rx_eop xbar_rx_bytes* xbar_rx_vl* xbar_rx_error}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $xbar_budget $xbar_inputs
set_input_delay {*}$core_outside -min 0.0 $xbar_inputs
set_output_delay {*}$core_outside -max $xbar_budget $xbar_outputs
set_output_delay {*}$core_outside -min 0.0 $xbar_outputs

# store interface
set store_inputs [get_ports {store_bank* store_rdata* store_rvalid}]
set store_outputs [get_ports {store_req store_we store_row* store_wdata*}]
set_input_delay {*}$core_outside -max $inner_in_budget $store_inputs
set_input_delay {*}$core_outside -min 0.0 $store_inputs
set_output_delay {*}$core_outside -max $inner_out_budget $store_outputs
set_output_delay {*}$core_outside -min 0.0 $store_outputs

# register slice, configuration and port control
set control_inputs [get_ports {core_rst_n free_total* cfg_* csr_req csr_write csr_addr* port_run}]
set control_outputs [get_ports {csr_ack csr_rdata* port_idle fifo_busy}]
set_input_delay {*}$core_outside -max $inner_in_budget $control_inputs
set_input_delay {*}$core_outside -min 0.0 $control_inputs
set_output_delay {*}$core_outside -max $inner_out_budget $control_outputs
set_output_delay {*}$core_outside -min 0.0 $control_outputs

# PCS interface, against the pcs_clk pin
set pcs_inputs [get_ports {pcs_rx_* pcs_tx_ready}]
set pcs_outputs [get_ports {pcs_tx_data* pcs_tx_valid pcs_tx_sop pcs_tx_eop}]
set_input_delay -clock pcs_clk -max $pcs_in_budget $pcs_inputs
set_input_delay -clock pcs_clk -min 0.0 $pcs_inputs
set_output_delay -clock pcs_clk -max $pcs_out_budget $pcs_outputs
set_output_delay -clock pcs_clk -min 0.0 $pcs_outputs
set_input_delay -clock pcs_clk -max $pcs_reset_budget [get_ports pcs_rst_n]
set_input_delay -clock pcs_clk -min 0.0 [get_ports pcs_rst_n]

# scan
# The test controller holds scan_en low in functional operation and raises it
# only with every clock at the shift period, which the shift constraints time.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
    set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $scan_enable
    set_input_delay {*}$core_outside -min 0.0 $scan_enable
}

# Each chain stays in one clock domain, and its ports are timed against that
# clock, which the chain list gives and the stitch checks. The tile's own
# chain ports stand on its west edge, up to 300 um from a partition's, so
# each budget is the tile's 30% plus 350 ps for that buffered wire and the
# offset between branch means.
set scan_tile_wire 350.0
set chain_clock [dict create]
set chain_list [open constraints/llr_port.scan_chains.tsv]
while {[gets $chain_list line] >= 0} {
    if {[string match "#*" $line] || [string match "scan_in\t*" $line]} {
        continue
    }
    lassign [split $line \t] chain_in chain_out clock
    dict set chain_clock $chain_in $clock
    dict set chain_clock $chain_out $clock
}
close $chain_list

foreach port [get_ports -quiet {scan_in* scan_out*}] {
    set name [get_name $port]
    if {![dict exists $chain_clock $name]} {
        error "$name is not in the scan chain list"
    }
    set clock [dict get $chain_clock $name]
    set period [get_property [get_clocks $clock] period]
    set outside [at_mean_arrival $clock]
    set scan_budget [expr {0.3 * $period + $scan_tile_wire}]
    if {[string match scan_in* $name]} {
        set_input_delay {*}$outside -max $scan_budget $port
        set_input_delay {*}$outside -min 0.0 $port
    } else {
        set_output_delay {*}$outside -max $scan_budget $port
        set_output_delay {*}$outside -min 0.0 $port
    }
}

# core_clk and pcs_clk crossings
# Both FIFOs pass Gray pointers and reset hand-over levels through synchronizers, and their words are held until the pointer arrives. Bound each path to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcs_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcs_clk]
# Same FIFOs in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pcs_clk] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks pcs_clk] -to [get_clocks core_clk]
