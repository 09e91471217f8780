// Syndrome macros of both row parities with their load queues.
module fec_syndrome_store #(
  parameter int DECODERS = 2
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           load_valid,
  input  logic                           load_macro,
  input  logic [6:0]                     load_address,
  input  logic [31:0]                    load_word,
  input  logic [DECODERS-1:0]            read_valid,
  input  logic [DECODERS-1:0]            read_macro,
  input  logic [DECODERS-1:0][6:0]       read_address,
  output logic [DECODERS-1:0][31:0]      read_word,
  input  logic [DECODERS-1:0]            write_valid,
  input  logic [DECODERS-1:0]            write_macro,
  input  logic [DECODERS-1:0][6:0]       write_address,
  input  logic [DECODERS-1:0][31:0]      write_word,
  output logic                           load_ready,
  output logic [7:0]                     load_occupancy
);

  // ACCESS ROUTING
  logic [1:0]       macro_read;
  logic [1:0][6:0]  macro_read_address;
  logic [1:0]       macro_write_back;
  logic [1:0][6:0]  macro_write_back_address;
  logic [1:0][31:0] macro_write_back_word;
  logic [1:0][31:0] macro_read_word;

  if (DECODERS == 1) begin : shared_decoder
    logic read_select;

    for (genvar m = 0; m < 2; m++) begin : route
      assign macro_read[m] = read_valid[0] & (read_macro[0] == 1'(m));
      assign macro_read_address[m] = read_address[0];
      assign macro_write_back[m] = write_valid[0] & (write_macro[0] == 1'(m));
      assign macro_write_back_address[m] = write_address[0];
      assign macro_write_back_word[m] = write_word[0];
    end

    always_ff @(posedge clk)
      read_select <= read_macro[0];

    assign read_word[0] = macro_read_word[read_select];
  end else begin : own_decoder
    assign macro_read = read_valid;
    assign macro_read_address = read_address;
    assign macro_write_back = write_valid;
    assign macro_write_back_address = write_address;
    assign macro_write_back_word = write_word;
    assign read_word = macro_read_word;
  end

  // MACROS
  logic [1:0][2:0] queue_count;
  logic [1:0]      queue_ready;

  for (genvar m = 0; m < 2; m++) begin : macro
    logic        push;
    logic        pop;
    logic        head_valid;
    logic [6:0]  head_address;
    logic [31:0] head_word;

    // Own write-backs take the write port, and loads wait for a free cycle.
    assign push = load_valid & (load_macro == 1'(m));
    assign pop = head_valid & ~macro_write_back[m];

    fec_load_queue #(
      .DEPTH (4)
    ) u_queue (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .push         (push),
      .push_address (load_address),
      .push_word    (load_word),
      .pop          (pop),
      .head_valid   (head_valid),
      .head_address (head_address),
      .head_word    (head_word),
      .count        (queue_count[m]),
      .ready        (queue_ready[m])
    );

    fec_syndrome_ram u_ram (
      .clk           (clk),
      .read_enable   (macro_read[m]),
      .read_address  (macro_read_address[m]),
      .read_word     (macro_read_word[m]),
      .write_enable  (macro_write_back[m] | head_valid),
      .write_address (macro_write_back[m] ? macro_write_back_address[m] : head_address),
      .write_word    (macro_write_back[m] ? macro_write_back_word[m] : head_word)
    );
  end

  // QUEUE STATUS
  logic [2:0] deeper_count;

  assign load_ready = queue_ready[0] & queue_ready[1];
  assign deeper_count = (queue_count[0] > queue_count[1]) ? queue_count[0] : queue_count[1];
  assign load_occupancy = {5'b0, deeper_count};

endmodule
