# rst_n and rst_ring_n are asynchronous to both clocks and land on two-flop reset synchronizers.
# their paths into registers are bounded by one core period, so that assertion reaches the first stage
# within a cycle, and have no hold check. paths to the ports, which exist only through the test bypass,
# keep their port budgets. the test modes and the flow leave this out, since the bypass makes both resets
# ordinary inputs there, timed like the others against the clock and with their hold checks, which the flow
# then repairs.
set raw_resets [get_ports {rst_n rst_ring_n}]
set_max_delay 941 -ignore_clock_latency -from $raw_resets -to [all_registers -data_pins]
set_false_path -hold -from $raw_resets -to [all_registers -data_pins]
