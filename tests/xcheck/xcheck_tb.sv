// Four-state check that the resets leave no unknown on the control outputs.
`timescale 1ns/1ps
module xcheck_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [127:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_sob = 1'b0;
  wire  [127:0] tx_data;
  wire          tx_valid, tx_sob, tx_err;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout, ahb_hresp, irq;
  wire  [15:0]  scan_out;

  fec_decoder dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sob        (rx_sob),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_sob        (tx_sob),
    .tx_err        (tx_err),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Functional periods, rounded: clk 1 ns, hclk 2.5 ns.
  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // OUTPUT MONITORS
  // Each phase counts the cycles in which an output was unknown, and the cycles in which
  // tx_data was unknown or non-zero while tx_valid was low.
  // Icarus 13 gets $isunknown of a concatenation wrong, so unknowns are found by reduction.
  function automatic bit unknown(logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  bit   watching = 1'b0;
  int   core_unknown = 0;
  int   fabric_unknown = 0;
  int   data_unknown = 0;
  int   data_nonzero = 0;
  int   tx_beats = 0;

  always @(negedge clk)
    if (watching) begin
      if (tx_valid === 1'b1)
        tx_beats++;
      if (unknown({tx_valid, tx_sob, tx_err})) begin
        if (core_unknown < 3) $display("%t: tx_valid %b tx_sob %b tx_err %b", $realtime, tx_valid, tx_sob, tx_err);
        core_unknown++;
      end
      if (tx_valid === 1'b0 && unknown(tx_data)) begin
        if (data_unknown < 3) $display("%t: tx_data %h with tx_valid low", $realtime, tx_data);
        data_unknown++;
      end else if (tx_valid === 1'b0 && tx_data !== '0) begin
        data_nonzero++;
      end
    end

  always @(negedge hclk)
    if (watching && unknown({ahb_hreadyout, ahb_hresp, irq})) begin
      if (fabric_unknown < 3) $display("%t: ahb_hreadyout %b ahb_hresp %b irq %b", $realtime, ahb_hreadyout, ahb_hresp, irq);
      fabric_unknown++;
    end

  int passed = 0;
  int failed = 0;

  task automatic check(string what, int errors);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s: %0d cycles", what, errors);
    end
  endtask

  task automatic close_phase(string phase);
    check({phase, ": tx_valid, tx_sob, tx_err known"}, core_unknown);
    check({phase, ": ahb_hreadyout, ahb_hresp, irq known"}, fabric_unknown);
    check({phase, ": tx_data known while tx_valid is low"}, data_unknown);
    check({phase, ": tx_data zero while tx_valid is low"}, data_nonzero);
    core_unknown = 0;
    fabric_unknown = 0;
    data_unknown = 0;
    data_nonzero = 0;
  endtask

`ifdef NETLIST
  // CELL MODELS
  // Cells of the netlist's kinds beside the design, on a clock of their own: a plain flop,
  // a scan flop whose enable is unknown between equal inputs, and a flop behind a clock
  // gate whose enable turns unknown while its input differs from its state.
  logic probe_clk = 1'b0;
  logic probe_data = 1'b1;
  logic probe_select = 1'bx;
  logic probe_enable = 1'b1;
  wire  plain_qn, scan_qn, gated_clk, gated_qn;

  DFFHQNx1_ASAP7_75t_L u_plain_probe (.CLK(probe_clk), .D(1'b1), .QN(plain_qn));
  SDFHx1_ASAP7_75t_L u_scan_probe (.CLK(probe_clk), .D(1'b1), .SI(1'b1), .SE(probe_select), .QN(scan_qn));
  ICGx1_ASAP7_75t_R u_gate_probe (.CLK(probe_clk), .ENA(probe_enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_L u_gated_probe (.CLK(gated_clk), .D(probe_data), .QN(gated_qn));

  initial begin
    #0.1;
    check("cell models: flops start unknown", plain_qn !== 1'bx || scan_qn !== 1'bx || gated_qn !== 1'bx);
    check("netlist: tx_valid, tx_sob, tx_err unknown before the first clock edge", !unknown({tx_valid, tx_sob, tx_err}));
    #0.1 probe_clk = 1'b1;
    #0.1;
    check("cell models: flop takes its input", plain_qn !== 1'b0 || gated_qn !== 1'b0);
    check("cell models: scan flop with unknown enable and equal inputs known", scan_qn !== 1'b0);
    probe_clk = 1'b0;
    probe_data = 1'b0;
    probe_enable = 1'bx;
    #0.1 probe_clk = 1'b1;
    #0.1;
    check("cell models: unknown clock edge makes a differing flop unknown", gated_qn !== 1'bx);
  end
`endif

  logic [131:0] beats [0:767];
  logic [31:0]  blocks_in;
  int           waits;

  initial begin
    $readmemh(`BLOCK_FILE, beats);

    // RESET
    // Both resets are held for 20 core cycles with the lane idle, then released.
    repeat (20) @(posedge clk);
    @(negedge hclk) hresetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;

    // The core leaves reset on the third edge after rst_n rises; watch from the fifth.
    repeat (5) @(negedge clk);
    watching = 1'b1;
    repeat (300) @(negedge clk);
    close_phase("idle after reset");

    // TRAFFIC
    // All twelve blocks of the case at the input rate, one idle cycle in eight, so that
    // blocks leave as well; a single block never does.
    for (int beat = 0; beat < 768; beat++) begin
      if (beat % 7 == 0) begin
        @(negedge clk);
        rx_valid = 1'b0;
        rx_sob = 1'b0;
        rx_data = '0;
      end
      @(negedge clk);
      rx_valid = 1'b1;
      rx_sob = beats[beat][128];
      rx_data = beats[beat][127:0];
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_data = '0;
    repeat (300) @(negedge clk);

    // REGISTER READ
    // BLOCKS_IN, which crosses from the core: every wait state must be known too.
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 12'h010;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      @(negedge hclk);
      waits++;
    end
    blocks_in = ahb_hrdata;
    check("BLOCKS_IN read completes", ahb_hreadyout !== 1'b1);
    check("BLOCKS_IN read data known", unknown(blocks_in) || unknown(ahb_hresp));
    $display("BLOCKS_IN = %h after %0d wait states", blocks_in, waits);
    repeat (100) @(negedge clk);
    check("traffic: blocks leave", tx_beats == 0);
    $display("%0d beats out", tx_beats);
    close_phase("traffic");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
