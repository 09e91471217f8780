include = ["signoff/fec_decoder.limits.toml", "signoff/fec_decoder.common.toml"]
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/fec_decoder/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/fec_decoder/$variant/6_final.odb"
gds = "build/flow/results/asap7/fec_decoder/$variant/6_final.gds"
