set clk_period 10000
set hclk_period 10000
source constraints/clocks.sdc

# MODE
# Shift mode holds every scan flop on its scan input and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# CLOCK PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]

# TESTER PORTS
# Chains 0 to 14 run on clk and chain 15 on hclk. Drivers and loads come ahead of
# the port delays, which time the clock tree with them.
set core_inputs [get_ports {rx_* rst_n scan_en test_mode}]
set core_outputs [get_ports tx_*]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_load 8 $core_outputs

set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[15]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fabric_inputs
set_load 8 $fabric_outputs

# PORT DELAYS
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 2500 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 2500 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

set fabric_arrival [at_mean_arrival hclk]
set_input_delay {*}$fabric_arrival -max 2500 $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max 2500 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# RESET SYNCHRONIZER
# With test_mode at 1 the core reset is the inverse of rst_n through the bypass in
# fec_reset_sync, whatever the synchronizer's flops hold (proved by
# tests/reset_bypass/run.sh). The release of its three stages, which rst_n clears or sets
# asynchronously, therefore decides nothing in shift mode, and their removal check is dropped, as
# it is in func mode, where release has no fixed phase to clk. Recovery stays timed.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.first_stage*/RESETN u_reset_sync.second_stage*/RESETN u_reset_sync.reset_held*/SETN}]
