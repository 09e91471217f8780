// Control half of one decode pipeline, from the syndrome read to the write-back and the corrections.
module fec_decoder_unit
  import fec_gf_pkg::*;
#(
  parameter int DECODERS = 2,
  parameter int DECODER_INDEX = 0,
  parameter int STORE_DEPTH = (DECODERS == 2) ? 24 : 32
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            step_issue,
  input  logic            step_first,
  input  logic            step_decodable,
  input  logic            step_stream_first,
  input  logic [2:0]      step_slot,
  input  logic [4:0]      step_row,
  input  logic [1:0]      step_relative,
  input  logic            step_last,
  input  logic [7:0]      slot_readable,
  input  logic [7:0]      slot_draining,
  input  logic [7:0]      purge_mask,

  output logic            read_valid,           // stage 0
  output logic            read_macro,
  output logic [6:0]      read_address,
  input  logic [31:0]     read_word,            // the cycle after read_valid

  output logic            write_valid,          // stage 9
  output logic            write_macro,
  output logic [6:0]      write_address,
  output logic [31:0]     write_word,

  output logic [1:0]      correction_valid,     // stage 9, lane a in [0]
  output logic [1:0][2:0] correction_bank,
  output logic [1:0][6:0] correction_address,
  output logic [1:0][63:0] correction_mask,

  output logic            flag_valid,           // stage 9, last visit
  output logic [2:0]      flag_slot,
  output logic [4:0]      flag_row,
  output logic            flag_uncorrected,

  output logic [1:0]      applied_count,
  output logic [1:0]      dropped_count,
  output logic            uncorrected,
  output logic [7:0]      store_occupancy
);

  localparam int KEY_WIDTH = DECODERS == 2 ? 7 : 8;

  // With two decoders each store only holds codewords of its own row parity, so the key drops row[0].
  function automatic logic [KEY_WIDTH-1:0] key_of(input logic [2:0] slot, input logic [4:0] row);
    logic [7:0] full_key;
    full_key = {slot, row};
    return full_key[7 -: KEY_WIDTH];
  endfunction

  function automatic logic macro_of(input logic [4:0] row);
    return DECODERS == 1 ? row[0] : 1'(DECODER_INDEX);
  endfunction

  // CLOCK GATES

  logic pipeline_clk;
  logic read_clk;
  logic read_pending;

  fec_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (step_issue | reset),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  fec_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending | reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // STEP PIPELINE

  typedef struct packed {
    logic       decodable;
    logic       stream_first;
    logic       last;
    logic [1:0] relative;
    logic [2:0] slot;
    logic [4:0] row;
  } step_t;

  step_t          step_s0;
  step_t [9:1]    step_stage;
  logic  [9:1]    stage_valid;

  assign step_s0 = {step_decodable, step_stream_first, step_last, step_relative, step_slot, step_row};

  always_ff @(posedge pipeline_clk)
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[8:1], step_issue};

  always_ff @(posedge pipeline_clk)
    step_stage <= {step_stage[8:1], step_s0};

  // Every user of the purge is clocked by the pipeline clock, which ticks only on an issued
  // step and in reset, so the mask needs no step issue term. Leaving it out keeps the late
  // issue away from the store's occupancy count.
  logic [7:0] purge;
  assign purge = step_first ? purge_mask : 8'h00;

  // STAGE 0: SYNDROME READ

  assign read_valid = step_issue && step_decodable;
  assign read_macro = macro_of(step_row);
  assign read_address = {step_slot, step_row[4:1]};

  // The pipeline can stall between the read and stage 1, so the word is kept the cycle after the read.
  always_ff @(posedge clk)
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_valid;

  // UPDATE STORE

  logic [31:0]               lookup_entry;
  logic                      consume_valid;
  logic [31:0]               consume_bypass;
  logic                      consume_purged;
  logic [1:0]                merge_valid;
  logic [1:0][KEY_WIDTH-1:0] merge_key;
  logic [1:0][31:0]          merge_delta;
  logic [1:0][KEY_WIDTH-1:0] upcoming_key;
  logic [2:0]                pending_count;
  logic [2:0]                pending_purged;
  logic [1:0]                reserve;
  logic [1:0]                reserve_count;
  logic                      free_one;
  logic                      free_two;

  assign consume_valid = stage_valid[1] && step_stage[1].decodable;
  assign reserve_count = 2'(reserve[0]) + 2'(reserve[1]);

  fec_update_store #(
    .DEPTH     (STORE_DEPTH),
    .KEY_WIDTH (KEY_WIDTH)
  ) u_update_store (
    .clk            (pipeline_clk),
    .reset          (reset),
    .lookup_key     (key_of(step_slot, step_row)),
    .lookup_entry   (lookup_entry),
    .consume_valid  (consume_valid),
    .consume_key    (key_of(step_stage[1].slot, step_stage[1].row)),
    .consume_bypass (consume_bypass),
    .consume_purged (consume_purged),
    .merge_valid    (merge_valid),
    .merge_key      (merge_key),
    .merge_delta    (merge_delta),
    .upcoming_key   (upcoming_key),
    .purge_mask     (purge),
    .pending_count  (pending_count),
    .pending_purged (pending_purged),
    .reserve_count  (reserve_count),
    .occupancy      (store_occupancy),
    .free_one       (free_one),
    .free_two       (free_two)
  );

  // STAGES 1 AND 2: SYNDROME SLICES

  logic [31:0] in_syndrome;
  logic [31:0] consumed_entry;
  logic [31:0] syndrome_s2;

  for (genvar j = 0; j < 4; j++) begin : syndrome_slice
    logic [7:0] held_word;
    logic [7:0] entry;
    logic [7:0] macro_word;
    logic [7:0] syndrome;

    always_ff @(posedge read_clk)
      held_word <= read_word[8 * j +: 8];

    always_ff @(posedge pipeline_clk)
      entry <= lookup_entry[8 * j +: 8];

    assign consumed_entry[8 * j +: 8] = consume_purged ? 8'h00 : entry ^ consume_bypass[8 * j +: 8];
    assign macro_word = read_pending ? read_word[8 * j +: 8] : held_word;
    assign in_syndrome[8 * j +: 8] = macro_word ^ consumed_entry[8 * j +: 8];

    always_ff @(posedge pipeline_clk)
      syndrome <= in_syndrome[8 * j +: 8];

    assign syndrome_s2[8 * j +: 8] = syndrome;
  end

  // STAGES 2 TO 9: SYNDROME AS READ

  logic [9:3][31:0] syndrome_line;
  logic [9:2]       consumed_line;     // a non-zero store entry was consumed

  always_ff @(posedge pipeline_clk) begin
    syndrome_line <= {syndrome_line[8:3], syndrome_s2};
    consumed_line <= {consumed_line[8:2], consumed_entry != '0};
  end

  // STAGES 1 TO 8: DECODE

  logic            math_zero;
  logic            math_fail;
  logic [1:0]      math_count;
  logic [1:0][5:0] math_position;
  logic [1:0][7:0] math_value;

  // The math runs on the pipeline clock, which only ticks on steps and in reset, so its enable is
  // tied high to spare an enable mux on every one of its registers.
  fec_decode_math u_decode_math (
    .clk            (pipeline_clk),
    .advance        (1'b1),
    .in_syndrome    (in_syndrome),
    .out_zero       (math_zero),
    .out_fail       (math_fail),
    .out_count      (math_count),
    .out_position_a (math_position[0]),
    .out_value_a    (math_value[0]),
    .out_position_b (math_position[1]),
    .out_value_b    (math_value[1])
  );

  // STAGES 7 AND 8: DECISIONS

  logic [1:0]           applied;
  logic [1:0]           store_drop;
  logic [1:0]           applied_s9;
  logic [1:0]           reserve_s9;
  logic [1:0]           store_drop_s9;
  logic [1:0][5:0]      position_s9;
  logic [1:0][2:0]      symbol_slot_s9;
  logic [1:0][4:0]      symbol_row_s9;
  logic [7:0][1:0]      history_valid;
  logic [7:0][1:0][2:0] history_slot;
  logic [7:0][1:0][4:0] history_row;
  logic [7:0][1:0][4:0] history_symbol;

  fec_decision #(
    .DECODERS (DECODERS)
  ) u_decision (
    .clk            (pipeline_clk),
    .reset          (reset),
    .slot_s7        (step_stage[7].slot),
    .row_s7         (step_stage[7].row),
    .relative_s7    (step_stage[7].relative),
    .active_s8      (stage_valid[8] && step_stage[8].decodable),
    .slot_s8        (step_stage[8].slot),
    .row_s8         (step_stage[8].row),
    .zero           (math_zero),
    .fail           (math_fail),
    .count          (math_count),
    .position       (math_position),
    .applied_s9     (applied_s9),
    .symbol_slot_s9 (symbol_slot_s9),
    .symbol_row_s9  (symbol_row_s9),
    .position_s9    (position_s9),
    .history_valid  (history_valid),
    .history_slot   (history_slot),
    .history_row    (history_row),
    .history_symbol (history_symbol),
    .slot_readable  (slot_readable),
    .slot_draining  (slot_draining),
    .free_one       (free_one),
    .free_two       (free_two),
    .applied        (applied),
    .reserve        (reserve),
    .store_drop     (store_drop)
  );

  // STAGE 8: OWN TERMS

  logic [1:0][31:0] own_term;

  for (genvar u = 0; u < 2; u++) begin : own
    assign own_term[u] = gf_syndrome_term(math_value[u], 6'(6'd63 - math_position[u]));
  end

  // STAGE 9 REGISTERS

  logic [1:0][7:0]  value_s9;
  logic [1:0][31:0] own_term_s9;
  logic             fail_s9;

  always_ff @(posedge pipeline_clk)
    if (reset) begin
      applied_s9 <= '0;
      reserve_s9 <= '0;
      store_drop_s9 <= '0;
    end
    else begin
      applied_s9 <= applied;
      reserve_s9 <= reserve;
      store_drop_s9 <= store_drop;
    end

  always_ff @(posedge pipeline_clk) begin
    position_s9 <= math_position;
    value_s9 <= math_value;
    own_term_s9 <= own_term;
    fail_s9 <= math_fail;
  end

  step_t step_s9;
  logic  issue_s9;
  logic  active_s9;

  assign step_s9 = step_stage[9];
  assign issue_s9 = step_issue && stage_valid[9];
  assign active_s9 = issue_s9 && step_s9.decodable;

  // STAGE 9: PARTNERS

  // Moving a symbol between its two codewords shifts the locator exponent by 32, so the partner term
  // is the own term times a constant per syndrome.
  localparam logic [31:0] TOWARD_DIAGONAL = {
    gf_alpha_power(8'd96), gf_alpha_power(8'd64), gf_alpha_power(8'd32), 8'h01
  };
  localparam logic [31:0] TOWARD_ROW = {
    gf_alpha_power(8'd159), gf_alpha_power(8'd191), gf_alpha_power(8'd223), 8'h01
  };

  logic [1:0][2:0]           partner_slot_s9;
  logic [1:0][4:0]           partner_row_s9;
  logic [1:0][2:0]           bank_s9;
  logic [1:0][KEY_WIDTH-1:0] partner_key_s9;
  logic [1:0][31:0]          partner_delta_s9;

  for (genvar u = 0; u < 2; u++) begin : partner
    fec_partner u_partner (
      .slot         (step_s9.slot),
      .row          (step_s9.row),
      .position     (position_s9[u]),
      .symbol_slot  (symbol_slot_s9[u]),
      .symbol_row   (symbol_row_s9[u]),
      .partner_slot (partner_slot_s9[u]),
      .partner_row  (partner_row_s9[u]),
      .bank         (bank_s9[u])
    );

    assign partner_key_s9[u] = key_of(partner_slot_s9[u], partner_row_s9[u]);

    for (genvar j = 0; j < 4; j++) begin : syndrome
      assign partner_delta_s9[u][8 * j +: 8] =
        position_s9[u][5] ? gf_mul(own_term_s9[u][8 * j +: 8], TOWARD_DIAGONAL[8 * j +: 8])
                          : gf_mul(own_term_s9[u][8 * j +: 8], TOWARD_ROW[8 * j +: 8]);
    end
  end

  // AGE LINE

  fec_age_line #(
    .KEY_WIDTH (KEY_WIDTH)
  ) u_age_line (
    .clk            (pipeline_clk),
    .reset          (reset),
    .purge_mask     (purge),
    .update_valid   (reserve_s9),
    .update_key     (partner_key_s9),
    .update_delta   (partner_delta_s9),
    .applied_valid  (applied_s9),
    .applied_slot   (symbol_slot_s9),
    .applied_row    (symbol_row_s9),
    .applied_symbol ({position_s9[1][4:0], position_s9[0][4:0]}),
    .merge_valid    (merge_valid),
    .merge_key      (merge_key),
    .merge_delta    (merge_delta),
    .upcoming_key   (upcoming_key),
    .pending_count  (pending_count),
    .pending_purged (pending_purged),
    .history_valid  (history_valid),
    .history_slot   (history_slot),
    .history_row    (history_row),
    .history_symbol (history_symbol)
  );

  // STAGE 9: WRITE-BACK

  assign write_valid = active_s9 && (consumed_line[9] || applied_s9 != 2'b00);
  assign write_macro = macro_of(step_s9.row);
  assign write_address = {step_s9.slot, step_s9.row[4:1]};
  assign write_word = syndrome_line[9]
                      ^ (applied_s9[0] ? own_term_s9[0] : '0)
                      ^ (applied_s9[1] ? own_term_s9[1] : '0);

  // STAGE 9: DATA CORRECTIONS

  logic [1:0][63:0] symbol_mask;
  logic             same_word;

  for (genvar u = 0; u < 2; u++) begin : correction
    assign symbol_mask[u] = {56'h0, value_s9[u]} << (8 * (7 - position_s9[u][2:0]));
    assign correction_bank[u] = bank_s9[u];
    assign correction_address[u] = {symbol_slot_s9[u], symbol_row_s9[u][4:1]};
  end

  // Two corrections in one group share a bank word and leave as one read-modify-write on lane a.
  assign same_word = applied_s9 == 2'b11 && position_s9[0][5:3] == position_s9[1][5:3];

  assign correction_valid[0] = issue_s9 && applied_s9[0];
  assign correction_valid[1] = issue_s9 && applied_s9[1] && !same_word;
  assign correction_mask[0] = symbol_mask[0] | (same_word ? symbol_mask[1] : '0);
  assign correction_mask[1] = symbol_mask[1];

  // STAGE 9: ROW FLAG AND EVENTS

  logic row_store_drop;
  assign row_store_drop = (store_drop_s9[0] && position_s9[0][5]) || (store_drop_s9[1] && position_s9[1][5]);

  assign flag_valid = issue_s9 && step_s9.last && (step_s9.decodable || step_s9.stream_first);
  assign flag_slot = step_s9.slot;
  assign flag_row = step_s9.row;
  assign flag_uncorrected = step_s9.stream_first || (step_s9.decodable && (fail_s9 || row_store_drop));

  assign uncorrected = flag_valid && flag_uncorrected;
  assign applied_count = issue_s9 ? 2'(applied_s9[0]) + 2'(applied_s9[1]) : 2'd0;
  assign dropped_count = issue_s9 ? 2'(store_drop_s9[0]) + 2'(store_drop_s9[1]) : 2'd0;

endmodule
