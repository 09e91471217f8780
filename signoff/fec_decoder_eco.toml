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
