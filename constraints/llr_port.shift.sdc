set shift_period 10000.0
set port_delay 3000.0

# test clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name pcs_clk -period $shift_period [get_ports pcs_clk]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Shift holds scan_en high. The synthesized netlist has no such pin, since scan comes with the floorplan.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
    set_case_analysis 1 $scan_enable
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drive and load
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# core_clk ports
set core_inputs [get_ports {xbar_tx_data* xbar_tx_valid xbar_tx_sop xbar_tx_eop xbar_tx_bytes* xbar_tx_vl* xbar_rx_ready store_bank* store_rdata* store_rvalid core_rst_n free_total* cfg_* csr_req csr_write csr_addr* port_run}]
set core_outputs [get_ports {xbar_tx_ready xbar_tx_credit* xbar_rx_data* xbar_rx_valid xbar_rx_sop xbar_rx_eop xbar_rx_bytes* xbar_rx_vl* xbar_rx_error store_req store_we store_row* store_wdata* csr_ack csr_rdata* port_idle fifo_busy}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# pcs_clk ports
set pcs_inputs [get_ports {pcs_rx_* pcs_tx_ready pcs_rst_n}]
set pcs_outputs [get_ports {pcs_tx_data* pcs_tx_valid pcs_tx_sop pcs_tx_eop}]
set pcs_outside [at_mean_arrival pcs_clk]
set_input_delay {*}$pcs_outside -max $port_delay $pcs_inputs
set_input_delay {*}$pcs_outside -min 0.0 $pcs_inputs
set_output_delay {*}$pcs_outside -max $port_delay $pcs_outputs
set_output_delay {*}$pcs_outside -min 0.0 $pcs_outputs

# scan chains
# Each chain stays in one clock, and both clock pins are driven from the test controller, so each chain port is timed against both.
set scan_inputs [get_ports -quiet scan_in*]
set scan_outputs [get_ports -quiet scan_out*]
foreach outside [list $core_outside $pcs_outside] {
    if {[llength $scan_inputs]} {
        set_input_delay {*}$outside -max $port_delay -add_delay $scan_inputs
        set_input_delay {*}$outside -min 0.0 -add_delay $scan_inputs
    }
    if {[llength $scan_outputs]} {
        set_output_delay {*}$outside -max $port_delay -add_delay $scan_outputs
        set_output_delay {*}$outside -min 0.0 -add_delay $scan_outputs
    }
}

# core_clk and pcs_clk crossings
# The test controller drives both clock pins on its own, so the FIFO pointers stay an asynchronous crossing. Bound them to one test period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcs_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcs_clk]
# Same FIFOs in the other direction.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pcs_clk] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks pcs_clk] -to [get_clocks core_clk]
