# clock crossings
# clk and ring_clk are asynchronous, and every crossing ends in a synchronizer or in data held by a handshake
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring domain into the main domain
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check into the ring domain, whose first stages sample at any phase
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check into the main domain, for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n goes only to the first stage of its reset synchronizer, so its path is bounded and not timed to a clock edge
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer resolves any phase of rst_n
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n goes only to the first stage of the ring domain's reset synchronizer
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# the ring synchronizer resolves any phase of ring_rst_n
set_false_path -hold -from [get_ports ring_rst_n]
