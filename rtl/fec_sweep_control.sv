// Block window, sweep schedule and step issue for the decode pipelines.
module fec_sweep_control #(
  parameter int DECODERS = 2
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          block_done,
  input  logic                          block_first,
  input  logic [2:0]                    block_slot,
  input  logic                          block_sent,
  input  logic [DECODERS-1:0]           correction_ready,
  input  logic                          load_ready,

  output logic                          step_issue,
  output logic                          step_first,
  output logic [DECODERS-1:0]           step_decodable,
  output logic [DECODERS-1:0]           step_stream_first,
  output logic [DECODERS-1:0][2:0]      step_slot,
  output logic [DECODERS-1:0][4:0]      step_row,
  output logic [DECODERS-1:0][1:0]      step_relative,
  output logic [DECODERS-1:0]           step_last,

  output logic [7:0]                    slot_held,
  output logic [7:0]                    slot_readable,
  output logic [7:0]                    slot_draining,
  output logic [7:0]                    purge_mask,

  output logic                          drain_valid,
  output logic [2:0]                    drain_slot,
  output logic                          drain_first,

  output logic                          stall
);

  localparam logic [6:0] LAST_STEP = (DECODERS == 2) ? 7'd63 : 7'd127;
  localparam logic [2:0] SWEEP_STRIDE = (DECODERS == 2) ? 3'd1 : 3'd2;
  localparam logic signed [3:0] BACKLOG_STRIDE = (DECODERS == 2) ? 4'sd1 : 4'sd2;

  // CLOCK GATE

  logic control_clk;
  logic gate_enable;
  logic step_due;
  logic drain_second_valid;

  assign gate_enable = reset | block_done | block_sent | step_due | drain_valid | drain_second_valid;

  fec_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // STEP ISSUE

  logic ready;
  logic first_issue;
  logic last_issue;
  logic [6:0] step;

  assign ready = load_ready & (&correction_ready);
  assign step_issue = step_due & ready;
  assign stall = step_due & ~ready;
  assign first_issue = step_issue & step_first;
  assign last_issue = step_issue & (step == LAST_STEP);

  // SLOT STATE

  logic [7:0] slot_valid;
  logic [7:0] slot_first;
  logic [2:0] sent_slot;
  logic [7:0] slot_valid_next;
  logic [7:0] slot_first_next;
  logic [7:0] slot_kept;

  always_comb begin
    slot_kept = slot_valid;
    if (block_sent)
      slot_kept[sent_slot] = 1'b0;

    slot_valid_next = slot_kept;
    slot_first_next = slot_first;
    if (block_done) begin
      slot_valid_next[block_slot] = 1'b1;
      slot_first_next[block_slot] = block_first;
    end
  end

  assign slot_held = slot_valid;

  // SWEEP POINTER

  logic signed [3:0] backlog;  // arrived blocks not yet taken by a sweep start
  logic signed [3:0] backlog_next;
  logic [2:0]        sweep_slot;
  logic [2:0]        sweep_slot_next;
  logic [6:0]        step_next;

  always_comb begin
    backlog_next = backlog;
    if (block_done)
      backlog_next = backlog_next + 4'sd1;
    if (first_issue)
      backlog_next = backlog_next - BACKLOG_STRIDE;

    step_next = step;
    sweep_slot_next = sweep_slot;
    if (last_issue) begin
      step_next = '0;
      sweep_slot_next = sweep_slot + SWEEP_STRIDE;
    end else if (step_issue) begin
      step_next = step + 7'd1;
    end
  end

  // STEP PACKET
  // The packet is registered for the step that issues next, so the decoders take it straight from flops.

  logic [1:0] relative_next;
  logic [2:0] slot_next;
  logic       last_next;

  always_comb begin
    if (DECODERS == 2) begin
      relative_next = step_next[5:4];
      last_next = relative_next == 2'd0;
    end else begin
      relative_next = step_next[6:5];
      last_next = ~step_next[6];
    end
    slot_next = sweep_slot_next + 3'd5 + 3'(relative_next);
  end

  always_ff @(posedge control_clk)
    if (reset)
      step_first <= 1'b1;
    else
      step_first <= step_next == '0;

  for (genvar d = 0; d < DECODERS; d++) begin : packet
    logic [4:0] row_next;

    assign row_next = (DECODERS == 2) ? {step_next[3:0], 1'(d)} : step_next[4:0];

    always_ff @(posedge control_clk)
      if (reset) begin
        step_decodable[d] <= 1'b0;
        step_stream_first[d] <= 1'b0;
        step_slot[d] <= '0;
        step_row[d] <= '0;
        step_relative[d] <= '0;
        step_last[d] <= 1'b0;
      end else begin
        step_decodable[d] <= slot_valid_next[slot_next] & ~slot_first_next[slot_next];
        step_stream_first[d] <= slot_valid_next[slot_next] & slot_first_next[slot_next];
        step_slot[d] <= slot_next;
        step_row[d] <= row_next;
        step_relative[d] <= relative_next;
        step_last[d] <= last_next;
      end
  end

  // WINDOW STATUS
  // Offsets count from block n of the next sweep: 1 (and 2 with one decoder) fill, 4 (and 3) drain.

  logic [7:0] readable_ahead;
  logic [7:0] draining_ahead;
  logic [7:0] readable_held;
  logic [7:0] draining_held;
  logic [7:0] readable_ahead_next;
  logic [7:0] draining_ahead_next;
  logic [7:0] purge_mask_next;

  always_comb
    for (int x = 0; x < 8; x++) begin
      logic [2:0] offset;
      logic       filling;
      offset = 3'(x) - sweep_slot_next;
      filling = (offset == 3'd1) || (DECODERS == 1 && offset == 3'd2);
      readable_ahead_next[x] = filling || (slot_valid_next[x] && !slot_first_next[x]);
      draining_ahead_next[x] = (offset == 3'd4) || (DECODERS == 1 && offset == 3'd3);
      purge_mask_next[x] = step_next == '0 && slot_valid_next[x] && slot_first_next[x]
                           && (offset == 3'd0 || (DECODERS == 1 && offset == 3'd7));
    end

  always_ff @(posedge control_clk)
    if (reset) begin
      readable_ahead <= '0;
      draining_ahead <= '0;
      readable_held <= '0;
      draining_held <= '0;
      purge_mask <= '0;
    end else begin
      readable_ahead <= readable_ahead_next;
      draining_ahead <= draining_ahead_next;
      purge_mask <= purge_mask_next;
      if (first_issue) begin
        readable_held <= readable_ahead;
        draining_held <= draining_ahead;
      end
    end

  // The decisions made in the cycle of a first step already belong to the new sweep.
  assign slot_readable = first_issue ? readable_ahead : readable_held;
  assign slot_draining = first_issue ? draining_ahead : draining_held;

  // DRAIN COMMANDS

  logic [2:0] drain_second_slot;
  logic       drain_second_first;
  logic [2:0] oldest_drain_slot;
  logic [2:0] newest_drain_slot;

  assign newest_drain_slot = sweep_slot + 3'd4;
  assign oldest_drain_slot = sweep_slot + 3'd3;

  always_ff @(posedge control_clk)
    if (reset) begin
      drain_valid <= 1'b0;
      drain_slot <= '0;
      drain_first <= 1'b0;
      drain_second_valid <= 1'b0;
      drain_second_slot <= '0;
      drain_second_first <= 1'b0;
    end else if (first_issue && DECODERS == 1) begin
      drain_valid <= slot_valid[oldest_drain_slot];
      drain_slot <= oldest_drain_slot;
      drain_first <= slot_first[oldest_drain_slot];
      drain_second_valid <= slot_valid[newest_drain_slot];
      drain_second_slot <= newest_drain_slot;
      drain_second_first <= slot_first[newest_drain_slot];
    end else if (first_issue) begin
      drain_valid <= slot_valid[newest_drain_slot];
      drain_slot <= newest_drain_slot;
      drain_first <= slot_first[newest_drain_slot];
    end else begin
      drain_valid <= drain_second_valid;
      drain_slot <= drain_second_slot;
      drain_first <= drain_second_first;
      drain_second_valid <= 1'b0;
    end

  // STATE REGISTERS

  always_ff @(posedge control_clk)
    if (reset) begin
      slot_valid <= '0;
      slot_first <= '0;
      sent_slot <= '0;
      backlog <= '0;
      sweep_slot <= '0;
      step <= '0;
      step_due <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_first <= slot_first_next;
      if (block_sent)
        sent_slot <= sent_slot + 3'd1;
      backlog <= backlog_next;
      sweep_slot <= sweep_slot_next;
      step <= step_next;
      step_due <= step_next != '0 || backlog_next > 4'sd0;
    end

endmodule
