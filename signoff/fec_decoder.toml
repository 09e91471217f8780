include = "signoff/fec_decoder.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/fec_decoder/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/fec_decoder/$variant/6_final.odb"
gds = "build/flow/results/asap7/fec_decoder/$variant/6_final.gds"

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
