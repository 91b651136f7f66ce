# the partition's functional constraints with a clock path slew limit that
# no tree meets
source constraints/bxtr_link_func.sdc
set_max_transition -clock_path 0.05 [get_clocks {clk_port rx_wclk}]
