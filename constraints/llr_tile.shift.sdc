set shift_period 10000.0
set port_delay 3000.0
set pcs_ports {0 1 2 3}

# test clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
foreach n $pcs_ports {
    create_clock -name pcs_clk$n -period $shift_period [get_ports pcs_clk$n]
}
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Shift holds scan_en high, which also opens every regional clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# core_clk ports
set core_inputs [get_ports {xbar*_tx_data* xbar*_tx_valid xbar*_tx_sop xbar*_tx_eop xbar*_tx_bytes* xbar*_tx_vl* xbar*_rx_ready xbar*_rx_free_*}]
set core_outputs [get_ports {xbar*_tx_ready xbar*_tx_credit* xbar*_rx_data* xbar*_rx_valid xbar*_rx_sop xbar*_rx_eop xbar*_rx_bytes* xbar*_rx_vl* xbar*_rx_error}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# pcs_clkN ports
foreach n $pcs_ports {
    set pcs_inputs [get_ports "pcs${n}_rx_* pcs${n}_tx_ready"]
    set pcs_outputs [get_ports "pcs${n}_tx_data* pcs${n}_tx_valid pcs${n}_tx_sop pcs${n}_tx_eop"]
    set pcs_outside [at_mean_arrival pcs_clk$n]
    set_input_delay {*}$pcs_outside -max $port_delay $pcs_inputs
    set_input_delay {*}$pcs_outside -min 0.0 $pcs_inputs
    set_output_delay {*}$pcs_outside -max $port_delay $pcs_outputs
    set_output_delay {*}$pcs_outside -min 0.0 $pcs_outputs
}

# cfg_clk ports
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max $port_delay $reg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $reg_inputs
set_output_delay {*}$cfg_outside -max $port_delay $reg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reg_outputs

# scan chains
set scan_inputs [get_ports -quiet scan_in*]
set scan_outputs [get_ports -quiet scan_out*]
if {[llength $scan_inputs]} {
    set_input_delay {*}$core_outside -max $port_delay $scan_inputs
    set_input_delay {*}$core_outside -min 0.0 $scan_inputs
}
if {[llength $scan_outputs]} {
    set_output_delay {*}$core_outside -max $port_delay $scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $scan_outputs
}

# reset pins
set reset_inputs [get_ports {core_rst_n cfg_rst_n pcs*_rst_n}]
# The raw resets are asynchronous and only reach the first stage of their reset synchronizers. Bound the wire from the pin to one test period.
set_max_delay $shift_period -ignore_clock_latency -from $reset_inputs

# cfg_clk and core_clk crossing
# The test controller drives each clock pin on its own, so the register handshake stays an asynchronous crossing. Bound it to one test period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The done level and read data back to the register port, bounded to one test period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Asynchronous clocks, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# pcs_clkN into core_clk
foreach n $pcs_ports {
    # The link_up synchronizers stay an asynchronous crossing in shift. Bound them to one test period.
    set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pcs_clk$n] -to [get_clocks core_clk]
    # Asynchronous clocks, so no hold relation exists.
    set_false_path -hold -from [get_clocks pcs_clk$n] -to [get_clocks core_clk]
}
