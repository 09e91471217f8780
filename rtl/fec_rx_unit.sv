// Input syndrome unit: rx port registers, framing, bank writes and syndrome loads.
module fec_rx_unit
  import fec_gf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sob,
  input  logic         lane_enable,
  input  logic [7:0]   slot_held,
  output logic         write_valid,
  output logic [7:0]   write_bank_mask,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  output logic         load_valid,
  output logic         load_macro,
  output logic [6:0]   load_address,
  output logic [31:0]  load_word,
  output logic         block_done,
  output logic         block_dropped,
  output logic         block_overrun,
  output logic         block_first,
  output logic [2:0]   block_slot
);

  // Every syndrome byte j of a word is multiplied by alpha^(j * step).
  function automatic logic [31:0] scale_word(input logic [31:0] word, input int step);
    logic [31:0] result;
    for (int j = 0; j < 4; j++)
      result[8 * j +: 8] = gf_mul(word[8 * j +: 8], gf_alpha_power(8'(j * step)));
    return result;
  endfunction

  // CLOCK GATES
  logic port_clk;
  logic control_clk;
  logic hold_clk;
  logic rotate_clk;
  logic control_busy;

  logic         port_valid;
  logic         port_sob;
  logic [127:0] port_data;

  logic         valid_a;
  logic         half_a;
  logic         dropped_a;
  logic         overrun_a;
  logic         row_valid_b;
  logic         dropped_b;
  logic         overrun_b;

  logic in_block;
  logic hunting;

  assign control_busy = rx_valid | port_valid | valid_a | dropped_a | overrun_a | row_valid_b | dropped_b
                      | overrun_b | load_valid | block_dropped | block_overrun
                      | (~lane_enable & (in_block | ~hunting));

  fec_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (rx_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  fec_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_busy | reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  fec_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    ((valid_a & ~half_a) | reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  fec_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (row_valid_b | reset),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  // PORT REGISTERS
  for (genvar k = 0; k < 16; k++) begin : rx_slice
    logic [7:0] symbol;

    always_ff @(posedge port_clk)
      symbol <= rx_data[127 - 8 * k -: 8];

    assign port_data[127 - 8 * k -: 8] = symbol;
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_sob <= 1'b0;
    end else begin
      port_valid <= rx_valid;
      port_sob <= rx_sob;
    end
  end

  // FRAMING
  logic       first_block;
  logic [5:0] beat_count;
  logic [2:0] fill_slot;
  logic [2:0] fill_slot_next;
  logic       slot_busy;     // the fill slot still holds a block that has not been sent
  logic       beat_seen;
  logic       start_seen;
  logic       overrun_drop;
  logic       block_start;
  logic       beat_accept;
  logic       framing_error;
  logic       drop;
  logic [5:0] beat_index;
  logic       beat_last;
  logic [4:0] beat_row;
  logic       beat_half;

  assign beat_seen = port_valid & lane_enable;
  assign start_seen = beat_seen & port_sob;
  assign overrun_drop = start_seen & slot_busy;
  assign block_start = start_seen & ~slot_busy;
  assign beat_accept = block_start | (beat_seen & in_block & ~port_sob);
  assign framing_error = beat_seen & (port_sob ? in_block : ~in_block & ~hunting);
  assign drop = framing_error | (~lane_enable & in_block);

  assign beat_index = block_start ? 6'd0 : beat_count;
  assign beat_last = beat_accept & (beat_index == 6'd63);
  assign beat_row = beat_index[5:1];
  assign beat_half = beat_index[0];
  assign fill_slot_next = beat_last ? fill_slot + 3'd1 : fill_slot;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      in_block <= 1'b0;
      hunting <= 1'b1;
      first_block <= 1'b1;
      beat_count <= '0;
      fill_slot <= '0;
      slot_busy <= 1'b0;
    end else begin
      if (beat_accept)
        beat_count <= beat_index + 6'd1;

      if (block_start)
        first_block <= hunting | in_block;

      fill_slot <= fill_slot_next;
      slot_busy <= slot_held[fill_slot_next];

      if (!lane_enable || overrun_drop)
        in_block <= 1'b0;
      else if (beat_accept)
        in_block <= ~beat_last;

      // A stray beat without rx_sob after a complete block starts the hunt for the next one.
      // So does a block dropped for its busy slot, and the next block then starts a stream.
      if (!lane_enable || (framing_error && !port_sob) || overrun_drop)
        hunting <= 1'b1;
      else if (block_start)
        hunting <= 1'b0;
    end
  end

  // BANK WRITE PORT
  assign write_valid = beat_accept;
  assign write_bank_mask = 8'b0000_0011 << {fill_slot[0] ^ beat_row[0], beat_half, 1'b0};
  assign write_address = {fill_slot, beat_row[4:1]};
  assign write_data = port_data;

  // GROUP SUMS
  // Group l of a beat sums its eight symbols with weights alpha^(j(15 - 8l - s)),
  // the common part of both the row and the diagonal terms.
  function automatic logic [7:0] group_syndrome(input logic [63:0] symbols, input int l, input int j);
    logic [7:0] sum;
    sum = '0;
    for (int s = 0; s < 8; s++)
      sum ^= gf_mul(symbols[63 - 8 * s -: 8], gf_alpha_power(8'(j * (15 - 8 * l - s))));
    return sum;
  endfunction

  logic [1:0][31:0] group_sum;

  for (genvar l = 0; l < 2; l++) begin : group
    for (genvar j = 0; j < 4; j++) begin : syndrome
      assign group_sum[l][8 * j +: 8] = group_syndrome(port_data[127 - 64 * l -: 64], l, j);
    end
  end

  // STAGE A
  logic [1:0][31:0] group_sum_a;
  logic [4:0]       row_a;
  logic [2:0]       slot_a;
  logic             first_a;
  logic             last_a;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      valid_a <= 1'b0;
      dropped_a <= 1'b0;
      overrun_a <= 1'b0;
    end else begin
      valid_a <= beat_accept;
      dropped_a <= drop;
      overrun_a <= overrun_drop;
    end
  end

  always_ff @(posedge control_clk) begin
    group_sum_a <= group_sum;
    half_a <= beat_half;
    row_a <= beat_row;
    slot_a <= fill_slot;
    first_a <= block_start ? (hunting | in_block) : first_block;
    last_a <= beat_last;
  end

  // STAGE B
  logic [31:0]      beat_sum;
  logic [31:0]      row_hold;
  logic [1:0][31:0] diagonal_hold;
  logic [31:0]      row_part_b;
  logic [1:0][31:0] diagonal_b;
  logic [4:0]       row_b;
  logic [2:0]       slot_b;
  logic             first_b;
  logic             last_b;

  assign beat_sum = group_sum_a[0] ^ group_sum_a[1];

  // First half: symbols sit 16 places higher in the row and 48 in the diagonal part.
  always_ff @(posedge hold_clk) begin
    row_hold <= scale_word(beat_sum, 16);
    diagonal_hold[0] <= scale_word(group_sum_a[0], 48);
    diagonal_hold[1] <= scale_word(group_sum_a[1], 48);
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      row_valid_b <= 1'b0;
      dropped_b <= 1'b0;
      overrun_b <= 1'b0;
    end else begin
      row_valid_b <= valid_a & half_a;
      dropped_b <= dropped_a;
      overrun_b <= overrun_a;
    end
  end

  always_ff @(posedge control_clk) begin
    row_part_b <= row_hold ^ beat_sum;
    diagonal_b[0] <= scale_word(group_sum_a[0], 32);
    diagonal_b[1] <= scale_word(group_sum_a[1], 32);
    row_b <= row_a;
    slot_b <= slot_a;
    first_b <= first_a;
    last_b <= last_a;
  end

  // DIAGONAL ACCUMULATORS
  // The 2 x 32 accumulators rotate one class per completed row, so the class of the
  // current row (codewords i = row mod 8) is always at position 0 and only that
  // position has update logic. Rows 0 to 7 of a block write each accumulator first and
  // overwrite it, which also clears what a dropped block left behind.
  logic [7:0][1:0][3:0][31:0] accumulator;
  logic [3:0][31:0]           group_term;
  logic [1:0][3:0][31:0]      head_next;
  logic [1:0]                 quarter;
  logic                       block_parity;
  logic                       overwrite;

  assign group_term = {diagonal_b[1], diagonal_b[0], diagonal_hold[1], diagonal_hold[0]};
  assign quarter = row_b[4:3];
  assign block_parity = slot_b[0];
  assign overwrite = (quarter == 2'd0);

  for (genvar set = 0; set < 2; set++) begin : accumulator_set
    for (genvar u = 0; u < 4; u++) begin : quarter_update
      logic [31:0] term;

      assign term = group_term[2'(quarter - 2'(u))];

      always_comb begin
        if (block_parity != 1'(set))
          head_next[set][u] = accumulator[0][set][u];
        else if (overwrite)
          head_next[set][u] = term;
        else
          head_next[set][u] = accumulator[0][set][u] ^ term;
      end
    end
  end

  always_ff @(posedge rotate_clk)
    accumulator <= {head_next, accumulator[7:1]};

  // SYNDROME LOAD
  logic [3:0][31:0] previous_set;

  assign previous_set = block_parity ? accumulator[0][0] : accumulator[0][1];

  always_ff @(posedge control_clk) begin
    if (reset) begin
      load_valid <= 1'b0;
      block_done <= 1'b0;
      block_dropped <= 1'b0;
      block_overrun <= 1'b0;
    end else begin
      load_valid <= row_valid_b;
      block_done <= row_valid_b & last_b;
      block_dropped <= dropped_b;
      block_overrun <= overrun_b;
    end
  end

  always_ff @(posedge control_clk) begin
    load_macro <= row_b[0];
    load_address <= {slot_b, row_b[4:1]};
    load_word <= row_part_b ^ previous_set[quarter];
    block_first <= first_b;
    block_slot <= slot_b;
  end

endmodule
