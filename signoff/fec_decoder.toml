include = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.common.toml"]
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/fec_decoder/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/fec_decoder/$variant/6_final.odb"
gds = "build/flow/results/asap7/fec_decoder/$variant/6_final.gds"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/fec_decoder.lef"
built = "build/flow/results/asap7/fec_decoder/$variant/views/fec_decoder.lef"

[[rebuilt]]
committed = "views/fec_decoder_SS.lib"
built = "build/flow/results/asap7/fec_decoder/$variant/views/fec_decoder_SS.lib"

[[rebuilt]]
committed = "views/fec_decoder_FF.lib"
built = "build/flow/results/asap7/fec_decoder/$variant/views/fec_decoder_FF.lib"

[[rebuilt]]
committed = "views/fec_decoder_SS_min.lib"
built = "build/flow/results/asap7/fec_decoder/$variant/views/fec_decoder_SS_min.lib"

[[rebuilt]]
committed = "views/fec_decoder_FF_min.lib"
built = "build/flow/results/asap7/fec_decoder/$variant/views/fec_decoder_FF_min.lib"

# TIMING MARGIN OF RELEASE 1.2
# 15 ps of setup slack at SS in both modes, with OCV and uncertainty in, bought without
# more than 2% of power over release 1.1's 58.03 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "power_mw"
max = 59.2
