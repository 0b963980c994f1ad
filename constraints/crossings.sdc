# Crossings between clk and hclk, and the asynchronous core reset

# Every crossing between the two clocks goes through the handshake in cdc: a
# two-flop synchroniser on each request and acknowledge, and data held stable
# behind them. We bound each such path to one core period, so that no bit
# arrives later than the synchronised request that qualifies it, and drop its
# hold check, which has no meaning between unrelated edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between unrelated clocks is not defined; the setup bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same bound from the core to the AHB side, for the acknowledge, the
# halt events and the state copies that follow them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold between unrelated clocks is not defined; the setup bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n is asserted asynchronously and reaches only the set and clear pins of
# the reset synchroniser, so we bound its wire to one core period instead of
# timing it against clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchroniser takes the release on its own edge; hold has no reference.
set_false_path -hold -from [get_ports rst_n]
