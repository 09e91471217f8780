// Testbench of the reset synchronizer and the bit synchronizer.
module tb_reset_sync;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;
  logic test_mode;
  logic reset;
  logic data_in;
  logic data_out;

  fec_reset_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  fec_sync_bit u_sync (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  initial begin
    int edges;

    rst_n = 1'b0;
    test_mode = 1'b0;
    data_in = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check(reset == 1'b1, "reset held while rst_n is low");

    // Release between edges, reset must still be high on the first three edges.
    #2 rst_n = 1'b1;
    edges = 0;
    while (reset) begin
      @(posedge clk);
      edges++;
      #1;
    end
    check(edges == 3, $sformatf("reset released on edge %0d after rst_n", edges));

    // Assertion reaches the output at once, with no clock edge.
    #2 rst_n = 1'b0;
    #1;
    check(reset == 1'b1, "reset as soon as rst_n falls");
    @(posedge clk);
    #1;
    check(reset == 1'b1, "reset on the first edge after rst_n falls");

    // Test mode takes rst_n straight through.
    test_mode = 1'b1;
    rst_n = 1'b1;
    #1;
    check(reset == 1'b0, "test mode follows rst_n high");
    rst_n = 1'b0;
    #1;
    check(reset == 1'b1, "test mode follows rst_n low");
    test_mode = 1'b0;

    // Two edges through the bit synchronizer.
    @(negedge clk);
    data_in = 1'b1;
    @(posedge clk);
    #1;
    check(data_out == 1'b0, "bit synchronizer after one edge");
    @(posedge clk);
    #1;
    check(data_out == 1'b1, "bit synchronizer after two edges");

    $display("tb_reset_sync: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_reset_sync failed");
    $finish;
  end

endmodule
