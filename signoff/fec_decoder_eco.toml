include = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.common.toml"]
name = "fec_decoder_eco"
design = "eco/design.json"
patience = 4

# The saturating counters of release 1.1, made on release 1.0.1's final database.
# files.synth is release 1.0.1's synthesis with the fan-in cones of the 224 count registers
# taken from the patched RTL's synthesis (scripts/eco_cones.py, make eco-synth).
[files]
synth = "build/flow/results/asap7/fec_decoder/eco_synth/1_2_yosys_cones.v"
odb = "build/flow/results/asap7/fec_decoder/eco/6_final.odb"
gds = "build/flow/results/asap7/fec_decoder/eco/6_final.gds"

# The start is release 1.0.1's final database. The new cells take free sites, so the fill
# around them changes; every other start cell keeps its place.
[frozen]
start = "build/flow/results/asap7/fec_decoder/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The change's own count (flow/counter_eco.tcl): per counter 31 OR2 gates on the D pins of
# bits 0 to 30 and 12 gates of force logic (14 with a two-bit increment), 305 in all; the
# AND2 in front of each bit 31 made again in its place as an AO21, 7 in all; no start cell
# moved or removed; and the 772 nets whose pins change (the 217 next-state nets split in
# two, the nets of the seven AO21s, the count and increment QN nets and the clear enables
# that gain a load, and the nets of the new gates), with up to 8 routed neighbours that the
# detailed router may move to make room for them (it moved 1 in a trial of this change).
[[goal]]
figure = "cells_added"
max = 305

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 7

[[goal]]
figure = "nets_rerouted"
max = 780
