include = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.common.toml"]
name = "fec_decoder_eco"
design = "eco/design.json"
patience = 4

# The saturating counters of release 1.1, made on release 1.0.1's final database.
[files]
synth = "build/flow/results/asap7/fec_decoder/eco_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/fec_decoder/eco/6_final.odb"
gds = "build/flow/results/asap7/fec_decoder/eco/6_final.gds"

# The start is release 1.0.1's final database. The new cells take free sites, so the fill
# around them changes; every other start cell keeps its place.
[frozen]
start = "build/flow/results/asap7/fec_decoder/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The change's own count: per counter 32 OR2 gates on the D pins and 12 gates of force
# logic (14 with a two-bit increment), no start cell moved, resized or removed, and the
# 772 nets whose pins change (224 next-state nets split in two, the count and increment
# QN nets and the clear enables that gain a load, and the nets of the new gates).
[[goal]]
figure = "cells_added"
max = 312

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 772
