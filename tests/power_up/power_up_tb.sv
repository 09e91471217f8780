`timescale 1ns/1ps

module power_up_tb;

  localparam int CLK_HIGH_PS    = 444;
  localparam int CLK_LOW_PS     = 445;
  localparam int HCLK_PERIOD_PS = 2500;

  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_MASK   = 12'h00C;
  localparam logic [1:0]  TRANS_IDLE   = 2'b00;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;

  // rst_n starts high so that the simulator sees the assertion at 1 ns as an edge.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          irq;
  wire  [127:0] tx_data;
  wire          tx_valid;
  wire          tx_sob;
  wire          tx_err;
  wire  [15:0]  scan_out;

  fec_decoder dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .rx_data       (128'd0),
    .rx_valid      (1'b0),
    .rx_sob        (1'b0),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // FAILURES

  int failure_count = 0;

  function automatic void fail(string message);
    failure_count++;
    if (failure_count <= 8)
      $display("POWER-UP FAIL %s", message);
  endfunction

  // CLOCKS

  int offset_ps;
  bit clk_start = 1'b0;

  always begin
    #(HCLK_PERIOD_PS / 2 * 1ps);
    hclk = ~hclk;
  end

  // clk starts on a rising edge offset_ps before a rising edge of hclk.
  initial begin
    wait (clk_start);
    @(posedge hclk);
    #((HCLK_PERIOD_PS - offset_ps) * 1ps);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_PS * 1ps);
      clk = 1'b0;
      #(CLK_LOW_PS * 1ps);
    end
  end

  // IRQ MONITOR

  bit watching = 1'b0;
  int irq_high = 0;

  always @(hclk)
    if (watching && irq !== 1'b0) begin
      if (irq_high < 3)
        $display("%t: irq %b", $realtime, irq);
      irq_high++;
    end

  // AHB

  // One transfer: the address phase on the falling edge, then the data phase until hreadyout.
  task automatic ahb_transfer(logic [11:0] address, logic write, logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 400);
    if (waits >= 400)
      fail($sformatf("AHB transfer at %03h never accepted", address));

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'd0;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 400);
    if (waits >= 400)
      fail($sformatf("AHB transfer at %03h never completes", address));
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // POWER-UP

  int          seed;
  logic [31:0] status;
  logic        error;

  initial begin
    if (!$value$plusargs("offset_ps=%d", offset_ps))
      offset_ps = 100;
    if (!$value$plusargs("verilator+seed+%d", seed))
      seed = 0;

    #1 rst_n = 1'b0;

    // FABRIC RESET
    repeat (8) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;

    ahb_transfer(IRQ_MASK, 1'b1, 32'hF, status, error);
    if (error !== 1'b0)
      fail("write of IRQ_MASK got ERROR");
    watching = 1'b1;

    // CORE RESET
    clk_start = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    // IDLE
    repeat (200) @(posedge clk);
    ahb_transfer(IRQ_STATUS, 1'b0, 32'd0, status, error);
    if (error !== 1'b0)
      fail("read of IRQ_STATUS got ERROR");
    else if (status !== 32'd0)
      fail($sformatf("IRQ_STATUS reads %08h", status));
    if (irq_high != 0)
      fail($sformatf("irq high at %0d hclk edges", irq_high));

    if (failure_count == 0)
      $display("POWER-UP PASS seed %0d offset %0d ps", seed, offset_ps);
    else
      $display("POWER-UP FAIL seed %0d offset %0d ps", seed, offset_ps);
    $finish;
  end

endmodule
