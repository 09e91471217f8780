// Four-entry queue of syndrome loads for one macro.
module fec_load_queue #(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [6:0]             push_address,
  input  logic [31:0]            push_word,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [6:0]             head_address,
  output logic [31:0]            head_word,
  output logic [$clog2(DEPTH):0] count,
  output logic                   ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // POINTERS
  logic                     control_clk;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  fec_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (push | pop | reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // ready (count below DEPTH - 1) is registered from the next count, so that the
  // sweep control reads a flop rather than the count's compare.
  logic [POINTER_WIDTH:0] count_next;

  assign count_next = count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b1;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count_next;
      ready <= (count_next < (POINTER_WIDTH + 1)'(DEPTH - 1));
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][6:0]  entry_address;
  logic [DEPTH-1:0][31:0] entry_word;

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic        entry_clk;
    logic [6:0]  address;
    logic [31:0] word;

    fec_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push & (write_pointer == POINTER_WIDTH'(e))) | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= push_address;
      word <= push_word;
    end

    assign entry_address[e] = address;
    assign entry_word[e] = word;
  end

  assign head_valid = (count != '0);
  assign head_address = entry_address[read_pointer];
  assign head_word = entry_word[read_pointer];

endmodule
