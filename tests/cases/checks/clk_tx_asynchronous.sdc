# clk_tx declared asynchronous to clk_core and clk_cfg, which leaves the reference crossing untimed
set_clock_groups -asynchronous -group [get_clocks clk_tx] -group [get_clocks {clk_core clk_cfg}]
