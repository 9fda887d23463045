# Clock domain crossings and asynchronous resets

# rst_n and ring_rst_n are asserted asynchronously and feed only their own
# two-flop synchronizers (u_sync_rst, u_sync_ring_rst), so each is bounded to
# one core clock period with no hold check instead of a port budget.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The configuration and status handshakes cross between clk and ring_clk only
# through two-flop request and acknowledge synchronizers, with data that is
# held while the request is high. Each direction is bounded to one core clock
# period so the held data settles before the synchronized request is seen.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]

# The two clocks have no phase relation, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
