# clk_tx reaches its registers 2.5 ns after clk_core and clk_cfg reach theirs
set_clock_latency -source 2.5 [get_clocks clk_tx]
