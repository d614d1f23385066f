# Read after the tile's functional constraints when the partitions are timed
# flat, since only then are their own crossings visible from the tile.
set core_period 941.0

# core_clk into pcs_clkN inside each partition
foreach n {0 1 2 3} {
    # The transmit FIFO words cross into pcs_clkN a full pointer synchronization before they are read. Bound them to one core period, as the partition does.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pcs_clk$n]
    # Asynchronous clocks, so no hold relation exists.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pcs_clk$n]
}
