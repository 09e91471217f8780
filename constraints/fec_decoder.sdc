set clk_period 889
set hclk_period 2500
source constraints/clocks.sdc

# scan_en and test_mode are left free, so that repair also sees the shift paths.

source constraints/interface.sdc

# The flow times scan_en against clk, so its paths to the hclk flops fall under the
# crossing bound and leave the enable's buffer tree about 500 ps. scan_en changes only in
# shift, where both clocks run at 10 ns and the sign-off's shift mode times it, so those
# paths get no setup check in the flow.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks hclk]
