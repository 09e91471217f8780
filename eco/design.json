{
  "top": "fec_decoder",
  "files": [
    "build/eco/source/rtl/fec_gf_pkg.sv",
    "build/eco/source/rtl/fec_age_line.sv",
    "build/eco/source/rtl/fec_bank_array.sv",
    "build/eco/source/rtl/fec_bank_ram.sv",
    "build/eco/source/rtl/fec_clock_gate.sv",
    "build/eco/source/rtl/fec_correction_queue.sv",
    "build/eco/source/rtl/fec_counters.sv",
    "build/eco/source/rtl/fec_decision.sv",
    "build/eco/source/rtl/fec_decode_math.sv",
    "build/eco/source/rtl/fec_decoder.sv",
    "build/eco/source/rtl/fec_decoder_unit.sv",
    "build/eco/source/rtl/fec_forney.sv",
    "build/eco/source/rtl/fec_key_equation.sv",
    "build/eco/source/rtl/fec_load_queue.sv",
    "build/eco/source/rtl/fec_packer.sv",
    "build/eco/source/rtl/fec_partner.sv",
    "build/eco/source/rtl/fec_registers.sv",
    "build/eco/source/rtl/fec_reset_sync.sv",
    "build/eco/source/rtl/fec_rx_unit.sv",
    "build/eco/source/rtl/fec_sweep_control.sv",
    "build/eco/source/rtl/fec_sync_bit.sv",
    "build/eco/source/rtl/fec_syndrome_ram.sv",
    "build/eco/source/rtl/fec_syndrome_store.sv",
    "build/eco/source/rtl/fec_update_store.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "fec_decoder_tb",
    "files": ["tb/fec_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=burst",
      "+test=framing",
      "+test=stalls",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=idle",
      "+test=registers",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec.py",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Papotti, An Error-Correcting Line Code for a HEP Rad-Hard Multi-GigaBit Optical Link", "Bit-Shuffle Coding with an Omega Network, IEEE Access, 2019"]}
}
