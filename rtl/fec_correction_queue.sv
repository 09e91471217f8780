// Queue of data corrections of one decoder, two pushes and one pop a cycle.
module fec_correction_queue #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       push_valid,
  input  logic [1:0][2:0]  push_bank,
  input  logic [1:0][6:0]  push_address,
  input  logic [1:0][63:0] push_mask,
  input  logic             pop,
  output logic             head_valid,
  output logic [2:0]       head_bank,
  output logic [6:0]       head_address,
  output logic [2:0]       head_first_byte,
  output logic [7:0]       head_first_value,
  output logic [2:0]       head_second_byte,
  output logic [7:0]       head_second_value,
  output logic             ready,
  output logic [7:0]       slots
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // MASK COMPRESSION
  // A mask carries at most two corrected symbols, so an entry keeps the lowest and the
  // highest non-zero byte. With one symbol both name the same byte.
  logic [1:0][2:0] first_byte;
  logic [1:0][7:0] first_value;
  logic [1:0][2:0] second_byte;
  logic [1:0][7:0] second_value;

  for (genvar x = 0; x < 2; x++) begin : lane_compress
    logic [7:0] nonzero;
    logic [2:0] low;
    logic [2:0] high;

    for (genvar y = 0; y < 8; y++) begin : symbol
      assign nonzero[y] = |push_mask[x][63 - 8 * y -: 8];
    end

    always_comb begin
      low = '0;
      high = '0;
      for (int y = 7; y >= 0; y--)
        if (nonzero[y])
          low = 3'(y);
      for (int y = 0; y < 8; y++)
        if (nonzero[y])
          high = 3'(y);
    end

    assign first_byte[x] = low;
    assign second_byte[x] = high;
    assign first_value[x] = push_mask[x][63 - 8 * low -: 8];
    assign second_value[x] = push_mask[x][63 - 8 * high -: 8];
  end

  // POINTERS
  logic                     control_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_pushed;
  logic [POINTER_WIDTH:0]   count_popped;
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         write_first;
  logic [DEPTH-1:0]         write_second;

  assign second_pointer = write_pointer + POINTER_WIDTH'(push_valid[0]);

  fec_clock_gate u_control_gate (
    .clk       (clk),
    .enable    ((|push_valid) | (count != '0) | reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_first[e] = push_valid[0] & (write_pointer == POINTER_WIDTH'(e));
      write_second[e] = push_valid[1] & (second_pointer == POINTER_WIDTH'(e));
    end
  end

  // The pop is decided late in the cycle, so both counts are formed ahead of it.
  // ready is registered from the next count (count <= DEPTH - 2), so that it leaves a
  // flop rather than the count's compare; the gate holds it with the count.
  assign count_pushed = count + (POINTER_WIDTH + 1)'(push_valid[0]) + (POINTER_WIDTH + 1)'(push_valid[1]);
  assign count_popped = count_pushed - (POINTER_WIDTH + 1)'(1);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b1;
      entry_valid <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push_valid[0]) + POINTER_WIDTH'(push_valid[1]);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= pop ? count_popped : count_pushed;
      ready <= pop ? (count_popped <= (POINTER_WIDTH + 1)'(DEPTH - 2))
                   : (count_pushed <= (POINTER_WIDTH + 1)'(DEPTH - 2));
      for (int e = 0; e < DEPTH; e++)
        if (write_first[e] || write_second[e])
          entry_valid[e] <= 1'b1;
        else if (pop && read_pointer == POINTER_WIDTH'(e))
          entry_valid[e] <= 1'b0;
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][2:0] entry_bank;
  logic [DEPTH-1:0][6:0] entry_address;
  logic [DEPTH-1:0][2:0] entry_first_byte;
  logic [DEPTH-1:0][7:0] entry_first_value;
  logic [DEPTH-1:0][2:0] entry_second_byte;
  logic [DEPTH-1:0][7:0] entry_second_value;

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic       entry_clk;
    logic       lane;
    logic [2:0] bank;
    logic [6:0] address;
    logic [2:0] low_byte;
    logic [7:0] low_value;
    logic [2:0] high_byte;
    logic [7:0] high_value;

    assign lane = write_second[e];

    fec_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_first[e] | write_second[e] | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank <= push_bank[lane];
      address <= push_address[lane];
      low_byte <= first_byte[lane];
      low_value <= first_value[lane];
      high_byte <= second_byte[lane];
      high_value <= second_value[lane];
    end

    assign entry_bank[e] = bank;
    assign entry_address[e] = address;
    assign entry_first_byte[e] = low_byte;
    assign entry_first_value[e] = low_value;
    assign entry_second_byte[e] = high_byte;
    assign entry_second_value[e] = high_value;
  end

  // HEAD AND STATUS
  assign head_valid = (count != '0);
  assign head_bank = entry_bank[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_first_byte = entry_first_byte[read_pointer];
  assign head_first_value = entry_first_value[read_pointer];
  assign head_second_byte = entry_second_byte[read_pointer];
  assign head_second_value = entry_second_value[read_pointer];

  logic [DEPTH-1:0][7:0] entry_slot;

  for (genvar e = 0; e < DEPTH; e++) begin : entry_status
    assign entry_slot[e] = entry_valid[e] ? (8'b1 << entry_address[e][6:4]) : 8'h00;
  end

  always_comb begin
    slots = '0;
    for (int e = 0; e < DEPTH; e++)
      slots |= entry_slot[e];
  end

endmodule
