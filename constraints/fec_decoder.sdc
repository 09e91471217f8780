set clk_period 889
set hclk_period 2500
source constraints/clocks.sdc

# scan_en and test_mode are left free, so that repair sees the paths of both modes.

source constraints/interface.sdc

# SHIFT MODE LOADS
# The tester loads tx_* with 8 fF in shift mode and the system with 4 fF in func
# mode, so setup and slew see the heavier load and hold the lighter one.
set_load -max 8 [get_ports tx_*]

# CORE RESET
# In shift mode the reset bypass takes rst_n to the synchronous reset of every
# register, so its hold is timed from the mean clock arrival as sign-off's shift mode
# times it. Only the synchronizer's clear and set pins are left out, as in both modes. Setup
# keeps the func mode's bound of one core period.
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.first_stage*/RESETN u_reset_sync.second_stage*/RESETN u_reset_sync.reset_held*/SETN}]

# SCAN ENABLE TO HCLK
# The flow times scan_en against clk, so its paths to the hclk flops would fall under the
# crossing bound of one core period and leave the enable's buffer tree about 500 ps.
# scan_en changes only in shift, where both clocks run at 10 ns and the enable has 2.5 ns
# of input delay, so those paths get shift mode's budget instead.
set_max_delay -ignore_clock_latency 7425 -from [get_ports scan_en] -to [get_clocks hclk]
