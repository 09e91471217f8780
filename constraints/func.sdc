set clk_period 889
set hclk_period 2500
source constraints/clocks.sdc

# MODE
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/interface.sdc

# CORE RESET
# rst_n is asserted asynchronously and only reaches the clear and set pins of the reset
# synchronizer, so it has no input delay. Its wire to those flops is bounded to one
# core period, and its hold check is dropped because release has no fixed phase to clk.
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
