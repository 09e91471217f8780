// Testbench of the input syndrome unit against vectors from make_rx_vectors.py.
module tb_rx_unit;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         reset;
  logic [127:0] rx_data;
  logic         rx_valid;
  logic         rx_sob;
  logic         lane_enable;
  logic [7:0]   slot_held;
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

  fec_rx_unit dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_sob          (rx_sob),
    .lane_enable     (lane_enable),
    .slot_held       (slot_held),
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

  // VECTORS
  logic [131:0] cycles [4096];
  logic [143:0] writes [4096];
  logic [47:0]  loads  [2048];
  logic [7:0]   done   [256];
  int cycle_count;
  int write_count;
  int load_count;
  int done_count;
  int dropped_expected;

  int passed = 0;
  int failed = 0;
  int write_seen = 0;
  int load_seen = 0;
  int done_seen = 0;
  int dropped_seen = 0;
  int overrun_seen = 0;
  bit directed = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // OUTPUT MONITOR
  always @(negedge clk) begin
    if (!reset && !directed && write_valid) begin
      if (write_seen < write_count)
        check({write_bank_mask, 1'b0, write_address, write_data} == writes[write_seen],
              $sformatf("write %0d: mask %02x address %02x", write_seen, write_bank_mask, write_address));
      else
        check(1'b0, "write beyond the expected list");
      write_seen++;
    end

    if (!reset && !directed && load_valid) begin
      if (load_seen < load_count) begin
        check({3'b0, load_macro, 1'b0, load_address} == loads[load_seen][43:32],
              $sformatf("load %0d: macro %0d address %02x", load_seen, load_macro, load_address));
        if (loads[load_seen][44])
          check(load_word == loads[load_seen][31:0],
                $sformatf("load %0d word %08x, expected %08x", load_seen, load_word, loads[load_seen][31:0]));
      end else begin
        check(1'b0, "load beyond the expected list");
      end
      load_seen++;
    end

    if (!reset && !directed && block_done) begin
      if (done_seen < done_count)
        check({3'b0, block_first, 1'b0, block_slot} == done[done_seen],
              $sformatf("block %0d: first %0d slot %0d", done_seen, block_first, block_slot));
      else
        check(1'b0, "block_done beyond the expected list");
      done_seen++;
    end

    if (!reset && !directed && block_dropped)
      dropped_seen++;

    if (!reset && !directed && block_overrun)
      overrun_seen++;
  end

  // DIRECTED MONITOR
  longint cycle = 0;
  int     fill_slot;
  int     beats_written;
  int     rows_loaded;
  int     blocks_done;
  int     drops;
  int     overruns;
  longint dropped_cycle;
  longint overrun_cycle;
  bit     done_first;
  logic [2:0] done_slot;

  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    if (directed) begin
      if (write_valid) begin
        beats_written++;
        check(write_address[6:4] == 3'(fill_slot),
              $sformatf("write to slot %0d, expected %0d", write_address[6:4], fill_slot));
      end
      if (load_valid) begin
        rows_loaded++;
        check(load_address[6:4] == 3'(fill_slot),
              $sformatf("load to slot %0d, expected %0d", load_address[6:4], fill_slot));
      end
      if (block_done) begin
        blocks_done++;
        done_first = block_first;
        done_slot = block_slot;
      end
      if (block_dropped) begin
        drops++;
        dropped_cycle = cycle;
      end
      if (block_overrun) begin
        overruns++;
        overrun_cycle = cycle;
      end
    end
  end

  task automatic clear_counts();
    beats_written = 0;
    rows_loaded = 0;
    blocks_done = 0;
    drops = 0;
    overruns = 0;
    dropped_cycle = -1;
    overrun_cycle = -1;
  endtask

  // One beat on the pins from the next falling edge.
  task automatic beat(input bit sob);
    @(negedge clk);
    rx_valid = 1'b1;
    rx_sob = sob;
    rx_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
      rx_valid = 1'b0;
      rx_sob = 1'b0;
    end
  endtask

  task automatic check_dropped(input string what, input longint sob_cycle);
    check(beats_written == 0 && rows_loaded == 0,
          $sformatf("%s: %0d writes, %0d loads", what, beats_written, rows_loaded));
    check(blocks_done == 0, $sformatf("%s: block_done", what));
    check(overruns == 1, $sformatf("%s: %0d block_overrun pulses", what, overruns));
    check(overrun_cycle == sob_cycle + 4,
          $sformatf("%s: block_overrun in cycle %0d, first beat in %0d", what, overrun_cycle, sob_cycle));
    check(drops == 0, $sformatf("%s: %0d block_dropped pulses", what, drops));
  endtask

  task automatic check_taken(input string what);
    check(beats_written == 64 && rows_loaded == 32,
          $sformatf("%s: %0d writes, %0d loads", what, beats_written, rows_loaded));
    check(blocks_done == 1, $sformatf("%s: %0d block_done pulses", what, blocks_done));
    check(done_first == 1'b1 && done_slot == 3'(fill_slot),
          $sformatf("%s: first %0b slot %0d, expected first in slot %0d", what, done_first, done_slot, fill_slot));
    check(overruns == 0 && drops == 0, $sformatf("%s: %0d overruns, %0d drops", what, overruns, drops));
  endtask

  // STIMULUS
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
    $readmemh({directory, "/rx_done.hex"}, done);

    reset = 1'b1;
    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_data = '0;
    lane_enable = 1'b1;
    slot_held = '0;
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

    check(write_seen == write_count, $sformatf("%0d writes of %0d", write_seen, write_count));
    check(load_seen == load_count, $sformatf("%0d loads of %0d", load_seen, load_count));
    check(done_seen == done_count, $sformatf("%0d blocks of %0d", done_seen, done_count));
    check(dropped_seen == dropped_expected, $sformatf("%0d drops of %0d", dropped_seen, dropped_expected));
    check(overrun_seen == 0, $sformatf("%0d overruns with no slot held", overrun_seen));

    // HELD SLOTS
    directed = 1'b1;
    fill_slot = done_count % 8;

    // A block into a held slot is not taken, and the slot is not passed over.
    begin
      longint sob_cycle;
      clear_counts();
      slot_held = 8'(1) << fill_slot;
      beat(1'b1);
      sob_cycle = cycle;
      repeat (63)
        beat(1'b0);
      idle(8);
      check_dropped("block into a held slot", sob_cycle);
    end

    // slot_held counts in the cycle of the first beat, so a slot freed a cycle later still drops the block.
    begin
      longint sob_cycle;
      clear_counts();
      beat(1'b1);
      sob_cycle = cycle;
      beat(1'b0);
      slot_held = '0;
      repeat (62)
        beat(1'b0);
      idle(8);
      check_dropped("slot freed after the first beat", sob_cycle);
    end

    // A slot freed in the cycle of the first beat takes the block, which starts a stream.
    // The other slots stay held, so a fill slot that had moved on would drop it.
    clear_counts();
    slot_held = '1;
    beat(1'b1);
    slot_held[fill_slot] = 1'b0;
    repeat (63)
      beat(1'b0);
    idle(8);
    check_taken("block after the drops");
    fill_slot = (fill_slot + 1) % 8;

    // rx_sob inside a block with its slot held drops the partial block and the new one.
    begin
      longint sob_cycle;
      clear_counts();
      slot_held = '0;
      beat(1'b1);
      repeat (19)
        beat(1'b0);
      slot_held = 8'(1) << fill_slot;
      beat(1'b1);
      sob_cycle = cycle;
      repeat (10)
        beat(1'b0);
      idle(8);
      check(beats_written == 20 && rows_loaded == 10,
            $sformatf("rx_sob into a held slot: %0d writes, %0d loads", beats_written, rows_loaded));
      check(blocks_done == 0, "rx_sob into a held slot: block_done");
      check(drops == 1 && overruns == 1,
            $sformatf("rx_sob into a held slot: %0d drops, %0d overruns", drops, overruns));
      check(dropped_cycle == sob_cycle + 4 && overrun_cycle == sob_cycle + 4,
            $sformatf("rx_sob into a held slot: drop in cycle %0d, overrun in %0d, rx_sob in %0d",
                      dropped_cycle, overrun_cycle, sob_cycle));
    end

    clear_counts();
    slot_held = '0;
    beat(1'b1);
    repeat (63)
      beat(1'b0);
    idle(8);
    check_taken("block after the partial one");
    fill_slot = (fill_slot + 1) % 8;

    // Back to back, the block after a complete one is checked against the next slot.
    begin
      longint sob_cycle;
      clear_counts();
      slot_held = 8'(1) << ((fill_slot + 1) % 8);
      beat(1'b1);
      repeat (63)
        beat(1'b0);
      beat(1'b1);
      sob_cycle = cycle;
      repeat (63)
        beat(1'b0);
      idle(8);
      check(beats_written == 64 && rows_loaded == 32,
            $sformatf("back to back: %0d writes, %0d loads", beats_written, rows_loaded));
      check(blocks_done == 1 && done_first == 1'b0 && done_slot == 3'(fill_slot),
            $sformatf("back to back: %0d blocks, first %0b slot %0d", blocks_done, done_first, done_slot));
      check(overruns == 1 && overrun_cycle == sob_cycle + 4,
            $sformatf("back to back: %0d overruns, in cycle %0d, rx_sob in %0d", overruns, overrun_cycle, sob_cycle));
      check(drops == 0, $sformatf("back to back: %0d drops", drops));
    end

    $display("tb_rx_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_rx_unit failed");
    $finish;
  end

endmodule
