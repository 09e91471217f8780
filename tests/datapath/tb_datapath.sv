// Testbench of the input unit feeding the bank array and the syndrome store.
module tb_datapath;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         reset;
  logic [127:0] rx_data;
  logic         rx_valid;
  logic         rx_sob;
  logic         lane_enable;
  logic         write_valid;
  logic [7:0]   write_bank_mask;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic         load_valid;
  logic         load_macro;
  logic [6:0]   load_address;
  logic [31:0]  load_word;
  logic         block_done;
  logic         block_dropped;
  logic         block_overrun;
  logic         block_first;
  logic [2:0]   block_slot;
  logic         read_valid;
  logic         read_parity;
  logic [6:0]   read_address;
  logic         read_grant;
  logic [255:0] read_data;
  logic         read_data_valid;
  logic [7:0]   pending_slots;
  logic [1:0]   correction_ready;
  logic         load_ready;
  logic [7:0]   load_occupancy;
  logic [7:0]   load_peak = '0;

  always @(posedge clk)
    if (load_occupancy > load_peak)
      load_peak <= load_occupancy;
  logic [1:0][31:0] syndrome_read_word;
  logic [1:0]       syndrome_read_valid;
  logic [1:0][6:0]  syndrome_read_address;

  fec_rx_unit u_rx_unit (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_sob          (rx_sob),
    .lane_enable     (lane_enable),
    .slot_held       ('0),
    .write_valid     (write_valid),
    .write_bank_mask (write_bank_mask),
    .write_address   (write_address),
    .write_data      (write_data),
    .load_valid      (load_valid),
    .load_macro      (load_macro),
    .load_address    (load_address),
    .load_word       (load_word),
    .block_done      (block_done),
    .block_dropped   (block_dropped),
    .block_overrun   (block_overrun),
    .block_first     (block_first),
    .block_slot      (block_slot)
  );

  fec_bank_array #(
    .DECODERS (2)
  ) u_bank_array (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .write_valid        (write_valid),
    .write_bank_mask    (write_bank_mask),
    .write_address      (write_address),
    .write_data         (write_data),
    .correction_valid   ('0),
    .correction_bank    ('0),
    .correction_address ('0),
    .correction_mask    ('0),
    .correction_ready   (correction_ready),
    .read_valid         (read_valid),
    .read_parity        (read_parity),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .read_data          (read_data),
    .read_data_valid    (read_data_valid),
    .pending_slots      (pending_slots)
  );

  fec_syndrome_store #(
    .DECODERS (2)
  ) u_syndrome_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .load_valid    (load_valid),
    .load_macro    (load_macro),
    .load_address  (load_address),
    .load_word     (load_word),
    .read_valid    (syndrome_read_valid),
    .read_macro    (2'b10),
    .read_address  (syndrome_read_address),
    .read_word     (syndrome_read_word),
    .write_valid   ('0),
    .write_macro   ('0),
    .write_address ('0),
    .write_word    ('0),
    .load_ready    (load_ready),
    .load_occupancy (load_occupancy)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // EXPECTED CONTENTS
  logic [131:0] cycles [4096];
  logic [143:0] writes [4096];
  logic [47:0]  loads  [2048];
  int cycle_count;
  int write_count;
  int load_count;
  int done_count;
  int dropped_expected;

  logic [63:0] bank_expected [8][128];
  bit          bank_known [8][128];
  logic [31:0] syndrome_expected [2][128];
  bit          syndrome_known [2][128];

  task automatic build_expected();
    for (int w = 0; w < write_count; w++) begin
      logic [7:0] mask;
      int a;
      mask = writes[w][143:136];
      a = int'(writes[w][134:128]);
      for (int b = 0; b < 8; b++) begin
        if (mask[b]) begin
          bank_expected[b][a] = (b % 2 == 0) ? writes[w][127:64] : writes[w][63:0];
          bank_known[b][a] = 1'b1;
        end
      end
    end
    for (int l = 0; l < load_count; l++) begin
      int m;
      int a;
      m = int'(loads[l][40]);
      a = int'(loads[l][38:32]);
      syndrome_expected[m][a] = loads[l][31:0];
      syndrome_known[m][a] = loads[l][44];
    end
  endtask

  logic [255:0] expected_reads [$];
  logic [1:0]   syndrome_pending;
  logic [1:0][31:0] syndrome_wanted;

  always @(negedge clk) begin
    if (read_data_valid) begin
      logic [255:0] expected;
      expected = expected_reads.pop_front();
      check(read_data == expected, $sformatf("bank row read %h", read_data));
    end
    for (int m = 0; m < 2; m++)
      if (syndrome_pending[m])
        check(syndrome_read_word[m] == syndrome_wanted[m], $sformatf("syndrome entry of macro %0d", m));
    syndrome_pending = '0;
  end

  initial begin
    string directory;
    int handle;

    if (!$value$plusargs("vectors=%s", directory))
      directory = "vectors";
    handle = $fopen({directory, "/rx_counts.txt"}, "r");
    if (handle == 0)
      $fatal(1, "no vectors in %s", directory);
    void'($fscanf(handle, "%d %d %d %d %d", cycle_count, write_count, load_count, done_count, dropped_expected));
    $fclose(handle);
    $readmemh({directory, "/rx_cycles.hex"}, cycles);
    $readmemh({directory, "/rx_writes.hex"}, writes);
    $readmemh({directory, "/rx_loads.hex"}, loads);
    build_expected();

    reset = 1'b1;
    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_data = '0;
    lane_enable = 1'b1;
    read_valid = 1'b0;
    read_parity = 1'b0;
    read_address = '0;
    syndrome_read_valid = '0;
    syndrome_read_address = '0;
    syndrome_pending = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int c = 0; c < cycle_count; c++) begin
      @(negedge clk);
      lane_enable = cycles[c][130];
      rx_valid = cycles[c][129];
      rx_sob = cycles[c][128];
      rx_data = cycles[c][127:0];
    end
    @(negedge clk);
    rx_valid = 1'b0;
    repeat (10) @(negedge clk);

    // Every bank row written by the input, read back through the packer port.
    for (int a = 0; a < 128; a++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit known;
        known = 1'b1;
        for (int g = 0; g < 4; g++)
          known &= bank_known[4 * parity + g][a];
        if (known) begin
          logic [255:0] row;
          for (int g = 0; g < 4; g++)
            row[255 - 64 * g -: 64] = bank_expected[4 * parity + g][a];
          @(negedge clk);
          read_valid = 1'b1;
          read_parity = 1'(parity);
          read_address = 7'(a);
          expected_reads.push_back(row);
          @(negedge clk);
          read_valid = 1'b0;
        end
      end
    end
    repeat (5) @(negedge clk);
    check(expected_reads.size() == 0, "every bank read returned");

    // Every syndrome entry whose last load had a known diagonal part.
    for (int a = 0; a < 128; a++) begin
      @(negedge clk);
      for (int m = 0; m < 2; m++) begin
        syndrome_read_valid[m] = syndrome_known[m][a];
        syndrome_read_address[m] = 7'(a);
      end
      @(posedge clk);
      for (int m = 0; m < 2; m++) begin
        syndrome_pending[m] = syndrome_known[m][a];
        syndrome_wanted[m] = syndrome_expected[m][a];
      end
    end
    @(negedge clk);
    syndrome_read_valid = '0;
    repeat (3) @(negedge clk);
    check(load_peak <= 8'd1, $sformatf("load queue peak %0d without write-backs", load_peak));

    $display("tb_datapath: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_datapath failed");
    $finish;
  end

endmodule
