// Testbench of fec_sweep_control against a step schedule kept by block number.
module tb_sweep_control;

  parameter int DECODERS = 2;

  localparam int STEPS = (DECODERS == 2) ? 64 : 128;
  localparam int STRIDE = (DECODERS == 2) ? 1 : 2;

  // SETTINGS

  int seed = 1;
  int blocks = 200;
  int gap_minimum = 74;
  int gap_maximum = 90;
  int idle_percent = 5;
  int stall_percent = 10;
  int first_percent = 8;
  int send_minimum = 56;
  int send_maximum = 70;
  int unsent_from = -1;
  int expect_dropped_from = -1;

  // DUT

  logic                          clk = 1'b0;
  logic                          reset = 1'b1;
  logic                          block_done = 1'b0;
  logic                          block_first = 1'b0;
  logic [2:0]                    block_slot = '0;
  logic                          block_sent = 1'b0;
  logic [DECODERS-1:0]           correction_ready = '1;
  logic                          load_ready = 1'b1;
  logic                          step_issue;
  logic                          step_first;
  logic [DECODERS-1:0]           step_decodable;
  logic [DECODERS-1:0]           step_stream_first;
  logic [DECODERS-1:0][2:0]      step_slot;
  logic [DECODERS-1:0][4:0]      step_row;
  logic [DECODERS-1:0][1:0]      step_relative;
  logic [DECODERS-1:0]           step_last;
  logic [7:0]                    slot_held;
  logic [7:0]                    slot_readable;
  logic [7:0]                    slot_draining;
  logic [7:0]                    purge_mask;
  logic                          drain_valid;
  logic [2:0]                    drain_slot;
  logic                          drain_first;
  logic                          stall;

  fec_sweep_control #(
    .DECODERS (DECODERS)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .block_done        (block_done),
    .block_first       (block_first),
    .block_slot        (block_slot),
    .block_sent        (block_sent),
    .correction_ready  (correction_ready),
    .load_ready        (load_ready),
    .step_issue        (step_issue),
    .step_first        (step_first),
    .step_decodable    (step_decodable),
    .step_stream_first (step_stream_first),
    .step_slot         (step_slot),
    .step_row          (step_row),
    .step_relative     (step_relative),
    .step_last         (step_last),
    .slot_held         (slot_held),
    .slot_readable     (slot_readable),
    .slot_draining     (slot_draining),
    .purge_mask        (purge_mask),
    .drain_valid       (drain_valid),
    .drain_slot        (drain_slot),
    .drain_first       (drain_first),
    .stall             (stall)
  );

  always #1 clk = ~clk;

  // REFERENCE STATE

  int  passed = 0;
  int  failed = 0;
  bit  first_of [int];
  int  arrived = 0;
  int  sent = 0;
  int  sweep = 0;
  int  step = 0;
  longint steps_issued = 0;
  longint stall_cycles = 0;
  int  drain_expected [$];
  int  drain_due_cycle [$];
  int  send_queue [$];
  int  send_timer = 0;
  int  dropped = 0;
  int  first_dropped = -1;
  logic [7:0] readable_held = '0;
  logic [7:0] draining_held = '0;
  longint cycle = 0;

  function automatic int slot_of(int block);
    return ((block % 8) + 8) % 8;
  endfunction

  function automatic bit has_sweep(int block);
    return DECODERS == 2 || block % 2 == 0;
  endfunction

  function automatic longint last_visit(int block, int row);
    longint last = -1;
    for (int n = block; n < block + 4; n++)
      if (has_sweep(n)) begin
        if (DECODERS == 2)
          last = 64 * n + 16 * (block - n + 3) + row / 2;
        else
          last = 64 * n + 32 * (block - n + 3) + row;
      end
    return last;
  endfunction

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d sweep %0d step %0d: %s", cycle, sweep, step, message);
    end
  endtask

  // CHECKS, sampled before the edge

  always @(posedge clk) if (!reset) begin
    bit ready;
    bit due;
    bit first_issue;
    logic [7:0] held;
    ready = load_ready && (&correction_ready);
    due = step != 0 || arrived > sweep;
    first_issue = due && ready && step == 0;

    check(step_issue == (due && ready), $sformatf("step_issue %0b, due %0b ready %0b", step_issue, due, ready));
    check(stall == (due && !ready), "stall");
    if (stall)
      stall_cycles++;

    // step packet
    if (step_issue) begin
      check(step_first == (step == 0), "step_first");
      for (int d = 0; d < DECODERS; d++) begin
        int block;
        int row;
        int relative;
        if (DECODERS == 2) begin
          relative = step / 16;
          row = 2 * (step % 16) + d;
        end else begin
          relative = step / 32;
          row = step % 32;
        end
        block = sweep - 3 + relative;
        check(step_slot[d] == 3'(slot_of(block)), $sformatf("decoder %0d slot %0d, block %0d", d, step_slot[d], block));
        check(step_row[d] == 5'(row), $sformatf("decoder %0d row %0d, expected %0d", d, step_row[d], row));
        check(step_relative[d] == 2'(relative), "relative");
        check(step_decodable[d] == (block >= 0 && !first_of[block]),
              $sformatf("decoder %0d decodable %0b, block %0d", d, step_decodable[d], block));
        check(step_stream_first[d] == (block >= 0 && first_of[block]),
              $sformatf("decoder %0d stream first %0b, block %0d", d, step_stream_first[d], block));
        check(step_last[d] == (last_visit(block, row) == 64 * longint'(sweep) + step),
              $sformatf("decoder %0d last %0b, block %0d row %0d", d, step_last[d], block, row));
      end
    end

    // window status and purge at the first step
    if (first_issue) begin
      logic [7:0] readable;
      logic [7:0] draining;
      logic [7:0] purge;
      readable = '0;
      draining = '0;
      purge = '0;
      for (int b = sent; b < arrived; b++)
        if (!first_of[b])
          readable[slot_of(b)] = 1'b1;
      readable[slot_of(sweep + 1)] = 1'b1;
      draining[slot_of(sweep - 4)] = 1'b1;
      if (DECODERS == 1) begin
        readable[slot_of(sweep + 2)] = 1'b1;
        draining[slot_of(sweep - 5)] = 1'b1;
      end
      for (int b = sweep - STRIDE + 1; b <= sweep; b++)
        if (b >= 0 && first_of[b])
          purge[slot_of(b)] = 1'b1;
      check(slot_readable == readable, $sformatf("slot_readable %08b, expected %08b", slot_readable, readable));
      check(slot_draining == draining, $sformatf("slot_draining %08b, expected %08b", slot_draining, draining));
      check(purge_mask == purge, $sformatf("purge_mask %08b, expected %08b", purge_mask, purge));
      readable_held = slot_readable;
      draining_held = slot_draining;
      for (int b = sweep - 4 - STRIDE + 1; b <= sweep - 4; b++)
        if (b >= 0) begin
          drain_expected.push_back(b);
          drain_due_cycle.push_back(int'(cycle) + 1 + (b - (sweep - 4 - STRIDE + 1)));
        end
    end else begin
      check(slot_readable == readable_held && slot_draining == draining_held, "window status changed between sweeps");
    end

    // drain commands
    if (drain_valid) begin
      if (drain_expected.size() == 0) begin
        check(0, "unexpected drain");
      end else begin
        int block;
        int due_cycle;
        block = drain_expected.pop_front();
        due_cycle = drain_due_cycle.pop_front();
        check(drain_slot == 3'(slot_of(block)) && drain_first == first_of[block],
              $sformatf("drain slot %0d first %0b, expected block %0d", drain_slot, drain_first, block));
        check(cycle == due_cycle, $sformatf("drain of block %0d in cycle %0d, expected %0d", block, cycle, due_cycle));
        send_queue.push_back(block);
      end
    end else if (drain_due_cycle.size() != 0) begin
      check(drain_due_cycle[0] > cycle, "drain missing");
    end

    // held slots
    held = '0;
    for (int b = sent; b < arrived; b++)
      held[slot_of(b)] = 1'b1;
    check(slot_held == held, $sformatf("slot_held %08b, expected %08b", slot_held, held));

    // reference update
    if (block_sent)
      sent++;
    if (block_done) begin
      first_of[arrived] = block_first;
      arrived++;
    end
    cycle++;
    if (step_issue) begin
      steps_issued++;
      if (step == STEPS - 1) begin
        step = 0;
        sweep += STRIDE;
      end else begin
        step++;
      end
    end
  end

  // STIMULUS
  // The rx unit takes a block or drops it by slot_held in the cycle of its first beat. At 7 beats
  // in 8 cycles that is 76 cycles before its block_done.

  localparam int DECISION_LEAD = 76;

  initial begin
    int done_cycle [$];
    int taken_slot [$];
    bit taken_first [$];
    int due;
    int started;
    int finished;
    int accepted;
    bit stream_start;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("gap_minimum=%d", gap_minimum));
    void'($value$plusargs("gap_maximum=%d", gap_maximum));
    void'($value$plusargs("idle_percent=%d", idle_percent));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("first_percent=%d", first_percent));
    void'($value$plusargs("unsent_from=%d", unsent_from));
    void'($value$plusargs("expect_dropped_from=%d", expect_dropped_from));
    void'($urandom(seed));

    // block_done cycles, counted from the end of reset
    due = -1;
    for (int b = 0; b < blocks; b++) begin
      int gap;
      gap = $urandom_range(gap_maximum, gap_minimum);
      if ($urandom_range(99) < idle_percent)
        gap += $urandom_range(600, 100);
      due += gap;
      done_cycle.push_back(due);
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;

    stream_start = 1;
    started = 0;
    finished = 0;
    accepted = 0;
    for (int k = 0; finished < blocks; k++) begin
      block_done = 1'b0;
      block_first = 1'b0;

      // first beat
      while (started < blocks && done_cycle[started] - DECISION_LEAD <= k) begin
        if (slot_held[slot_of(accepted)]) begin
          dropped++;
          if (first_dropped < 0)
            first_dropped = started;
          stream_start = 1;
          taken_slot.push_back(-1);
          taken_first.push_back(0);
        end else begin
          taken_slot.push_back(slot_of(accepted));
          accepted++;
          taken_first.push_back(stream_start || ($urandom_range(99) < first_percent));
          stream_start = 0;
        end
        started++;
      end

      // block_done
      if (k == done_cycle[finished]) begin
        if (taken_slot[finished] >= 0) begin
          block_done = 1'b1;
          block_first = taken_first[finished];
          block_slot = 3'(taken_slot[finished]);
        end
        finished++;
      end
      @(negedge clk);
    end
    block_done = 1'b0;
    block_first = 1'b0;
    repeat (400) @(negedge clk);

    if (expect_dropped_from >= 0) begin
      check(first_dropped == expect_dropped_from,
            $sformatf("first block dropped %0d, expected %0d", first_dropped, expect_dropped_from));
      check(dropped == blocks - expect_dropped_from, $sformatf("%0d blocks dropped of %0d", dropped, blocks));
    end else begin
      check(dropped == 0, $sformatf("%0d blocks dropped in a run that sends them all", dropped));
    end
    check(drain_expected.size() == 0, "drains left over");
    $display("steps %0d, stall cycles %0d, sweeps %0d, blocks sent %0d, blocks dropped %0d",
             steps_issued, stall_cycles, sweep, sent, dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sweep control checks failed");
    $finish;
  end

  // READINESS: bursts of low correction_ready and load_ready
  always @(negedge clk) begin
    if ($urandom_range(99) < stall_percent) begin
      correction_ready <= DECODERS'($urandom);
      load_ready <= ($urandom_range(3) != 0);
    end else begin
      correction_ready <= '1;
      load_ready <= 1'b1;
    end
  end

  // PACKER MODEL: one block at a time, block_sent a while after its drain
  always @(negedge clk) begin
    block_sent <= 1'b0;
    if (send_queue.size() != 0) begin
      if (send_timer == 0)
        send_timer = $urandom_range(send_maximum, send_minimum);
      send_timer--;
      if (send_timer == 0) begin
        if (unsent_from < 0 || send_queue[0] < unsent_from) begin
          void'(send_queue.pop_front());
          block_sent <= 1'b1;
        end else begin
          send_timer = 1;
        end
      end
    end
  end

endmodule
