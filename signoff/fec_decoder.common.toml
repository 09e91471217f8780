# The block is fed through an area array of bumps, nine for each rail about 43 um apart,
# each on an M9 strap of its rail.
[power]
sources.VDD = [["M9", 29.88, 15.0], ["M9", 73.08, 15.0], ["M9", 116.28, 15.0],
               ["M9", 29.88, 61.0], ["M9", 73.08, 61.0], ["M9", 116.28, 61.0],
               ["M9", 29.88, 107.0], ["M9", 73.08, 107.0], ["M9", 116.28, 107.0]]
sources.VSS = [["M9", 48.28, 15.0], ["M9", 91.48, 15.0], ["M9", 134.68, 15.0],
               ["M9", 48.28, 61.0], ["M9", 91.48, 61.0], ["M9", 134.68, 61.0],
               ["M9", 48.28, 107.0], ["M9", 91.48, 107.0], ["M9", 134.68, 107.0]]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout, so the RTL ties scan_out low"

# Unused bus inputs: the widest register field is four bits, and a sequential transfer is
# served as a non-sequential one.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "register fields use ahb_hwdata[3:0] only, and htrans[1] alone tells an active transfer"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage", "u_reset_sync.reset_held"]
modes = ["func"]
reason = "rst_n is asserted asynchronously at all three stages of the reset synchronizer and released through them"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.clear_acknowledge", "u_counters.core_offline", "u_counters.event_flag",
        "u_counters.read_acknowledge", "u_registers.clear_request", "u_registers.event_acknowledge",
        "u_registers.fabric_enable", "u_registers.read_request"]
reason = "level and toggle handshakes between clk and hclk, each through a two-flop fec_sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_counters.read_data"]
to = ["u_registers.core_data"]
reason = "read data is held in clk from the acknowledge toggle to the next request, and core_data loads only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_address"]
to = ["u_counters.read_data"]
reason = "the read address is held in hclk while a request is open, and read_data loads only after the synchronized request"
