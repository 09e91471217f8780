source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
# Set ahead of the port delays, which time the clock tree with them.
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx_* rst_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $bus_inputs
set_load 4 [get_ports tx_*]
set_load 8 $bus_outputs
set_load 8 [get_ports scan_out[*]]

# CODED INPUT
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 355 [get_ports rx_*]
set_input_delay {*}$core_arrival -min 0 [get_ports rx_*]

# DECODED OUTPUT
set_output_delay {*}$core_arrival -max 400 [get_ports tx_*]
set_output_delay {*}$core_arrival -min 0 [get_ports tx_*]

# REGISTER BUS AND INTERRUPT
set fabric_arrival [at_mean_arrival hclk]
set_input_delay {*}$fabric_arrival -max 1250 $bus_inputs
set_input_delay {*}$fabric_arrival -min 0 $bus_inputs
set_output_delay {*}$fabric_arrival -max 1250 $bus_outputs
set_output_delay {*}$fabric_arrival -min 0 $bus_outputs

# TEST PORTS
# Timed at the functional clocks, which is stricter than the 10 ns of shift. The chains
# get 300 ps outside the block at each end. Chains 0 to 14 run on clk and chain 15 on hclk.
set_input_delay {*}$core_arrival 0 [get_ports {scan_en test_mode}]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs [get_ports scan_in[$chain]]
    lappend scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_arrival -max 300 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max 300 $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs
set_input_delay {*}$fabric_arrival -max 300 [get_ports scan_in[15]]
set_input_delay {*}$fabric_arrival -min 0 [get_ports scan_in[15]]
set_output_delay {*}$fabric_arrival -max 300 [get_ports scan_out[15]]
set_output_delay {*}$fabric_arrival -min 0 [get_ports scan_out[15]]
