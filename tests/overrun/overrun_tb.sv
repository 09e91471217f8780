`timescale 1ns/1ps

module overrun_tb;

  localparam logic [11:0] INFO_ADDRESS = 12'h000;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_MASK_ADDRESS = 12'h00C;
  localparam logic [11:0] BLOCKS_IN_ADDRESS = 12'h010;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  localparam int BEATS_IN = 64;
  localparam int BEATS_OUT = 56;
  localparam int PAYLOAD_SYMBOLS = BEATS_OUT * 16;
  localparam int BLOCK_PERIOD = 74;                // cycles of one block at 7 of 8, rounded up
  localparam int CLK_PERIOD_PS = 889;
  localparam real HCLK_PERIOD_NS = 2.5;

  // PORTS
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [127:0] rx_data;
  logic rx_valid;
  logic rx_sob;
  logic [127:0] tx_data;
  logic tx_valid;
  logic tx_sob;
  logic tx_err;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;
  logic [15:0] scan_out;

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
    .ahb_hsize     (3'd2),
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

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #((CLK_PERIOD_PS - CLK_PERIOD_PS / 2) * 1.0e-3);
      clk = 1'b1;
      #((CLK_PERIOD_PS / 2) * 1.0e-3);
      clk = 1'b0;
    end
  end

  // The fabric clock starts out of phase with the core clock, as the two are asynchronous.
  initial begin
    hclk = 1'b0;
    #0.317;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
    end
  end

  // FAILURES
  int failure_count = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    failure_count++;
    if (failure_count <= 12) begin
      $display("OVERRUN FAIL %s", message);
    end
  endfunction

  task automatic finish_run();
    if (failure_count == 0) begin
      $display("OVERRUN PASS");
    end else begin
      $display("OVERRUN FAIL %0d failures", failure_count);
    end
    $finish(0);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
  end

  // CASE FILES
  int decoders;
  string cases_directory;
  string trace_path;
  logic [131:0] file_lines[$];
  logic [131:0] rx_beats[$];
  logic [127:0] payload[$];
  int idle_beat;
  int idle_cycles;
  int sent_blocks;

  function automatic string case_file(string name);
    string suffix;

    suffix = (decoders == 1) ? "_d1" : "";
    return {cases_directory, "/overrun/", name, suffix, ".hex"};
  endfunction

  function automatic bit read_hex_file(string path);
    int descriptor;
    logic [131:0] value;

    file_lines.delete();
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    while (!$feof(descriptor) && $fscanf(descriptor, "%h\n", value) == 1) begin
      file_lines.push_back(value);
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit load_case();
    if (!read_hex_file(case_file("rx"))) begin
      return 1'b0;
    end
    rx_beats = file_lines;
    sent_blocks = rx_beats.size() / BEATS_IN;
    if (rx_beats.size() != sent_blocks * BEATS_IN) begin
      fail($sformatf("%s holds %0d beats, not whole blocks", case_file("rx"), rx_beats.size()));
      return 1'b0;
    end
    foreach (rx_beats[i]) begin
      if (rx_beats[i][128] != (i % BEATS_IN == 0)) begin
        fail($sformatf("rx beat %0d has rx_sob %0d", i, rx_beats[i][128]));
        return 1'b0;
      end
    end

    if (!read_hex_file(case_file("idle"))) begin
      return 1'b0;
    end
    if (file_lines.size() != 2 || file_lines[0] > rx_beats.size()) begin
      fail($sformatf("%s is not a beat index and a cycle count", case_file("idle")));
      return 1'b0;
    end
    idle_beat = int'(file_lines[0]);
    idle_cycles = int'(file_lines[1]);

    if (!read_hex_file(case_file("payload"))) begin
      return 1'b0;
    end
    if (file_lines.size() != sent_blocks * BEATS_OUT) begin
      fail($sformatf("%s holds %0d beats for %0d blocks", case_file("payload"), file_lines.size(), sent_blocks));
      return 1'b0;
    end
    payload.delete();
    foreach (file_lines[i]) begin
      payload.push_back(file_lines[i][127:0]);
    end
    return 1'b1;
  endfunction

  // TX MONITOR
  bit tx_recording = 1'b0;
  logic [129:0] tx_record[$];
  longint tx_last_cycle = 0;

  always @(posedge clk) begin
    if (tx_valid && tx_recording) begin
      tx_record.push_back({tx_err, tx_sob, tx_data});
      tx_last_cycle = cycle;
    end else if (tx_valid) begin
      fail($sformatf("tx beat outside the traffic: sob %0d err %0d data %032h", tx_sob, tx_err, tx_data));
    end else if (tx_sob || tx_err || tx_data != 128'd0) begin
      fail($sformatf("tx not zero while tx_valid is low: sob %0d err %0d data %032h", tx_sob, tx_err, tx_data));
    end
  end

  // RX DRIVER
  int beats_since_idle = 0;
  logic [31:0] noise_state = 32'h1234_5678;

  // Beats are driven on the falling edge, so clock-gated input registers never race the bench.
  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      noise_state = noise_state * 32'd1664525 + 32'd1013904223;
      rx_valid = 1'b0;
      rx_sob = noise_state[31];
      rx_data = {noise_state, ~noise_state, noise_state ^ 32'h5A5A_A5A5, noise_state + 32'd1};
    end
    beats_since_idle = 0;
  endtask

  task automatic send_beats(int first, int last);
    for (int i = first; i < last; i++) begin
      if (beats_since_idle >= 7) begin
        drive_idle(1);
      end
      @(negedge clk);
      rx_valid = 1'b1;
      rx_sob = rx_beats[i][128];
      rx_data = rx_beats[i][127:0];
      beats_since_idle++;
    end
    drive_idle(1);
  endtask

  // AHB MASTER
  task automatic ahb_transfer(logic [11:0] address, logic write, logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'h3C3C_C3C3;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 400);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("AHB transfer at %03h never completes", address));
      error = 1'b1;
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic error;

    ahb_transfer(address, 1'b0, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic error;

    ahb_transfer(address, 1'b1, data, ignored, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h got ERROR", data, address));
    end
  endtask

  // Of the blocks accepted, those that leave once the input stops; the others stay in the sweep window.
  function automatic int drained_blocks(int accepted);
    int last_sweep;

    if (decoders == 2) begin
      return (accepted > 4) ? accepted - 4 : 0;
    end
    last_sweep = (accepted - 1) & ~1;
    return (last_sweep > 3) ? last_sweep - 3 : 0;
  endfunction

  function automatic int matching_symbols(int output_block, int input_block);
    logic [127:0] sent;
    logic [127:0] received;
    int count;

    count = 0;
    for (int t = 0; t < BEATS_OUT; t++) begin
      received = tx_record[BEATS_OUT * output_block + t][127:0];
      sent = payload[BEATS_OUT * input_block + t];
      for (int s = 0; s < 16; s++) begin
        count += int'(received[8 * s +: 8] == sent[8 * s +: 8]);
      end
    end
    return count;
  endfunction

  // TEST
  string counter_names[6] = '{"BLOCKS_IN", "BLOCKS_DROPPED", "BLOCKS_OUT", "CORRECTIONS", "DROPPED", "UNCORRECTED"};
  logic [31:0] counters[6];

  // Every output block is matched to the input block whose payload it mostly carries, searching on from
  // the block after the previous match. Which blocks the design drops depends on its timing, so the drops
  // are taken from the blocks that never left and written to the trace for the model's replay.
  task automatic test_overrun();
    int output_blocks;
    int output_of[];
    int next_input;
    int best;
    int best_count;
    int count;
    int wrong;
    int wrong_beats;
    int wrong_blocks;
    int unmatched;
    int sob_errors;
    int blocks_in;
    int window;
    int held[$];
    int drops[$];
    int restart;
    int restart_errors;
    bit window_held;
    bit is_dropped[];
    logic [31:0] info;
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] expected;
    logic irq_seen;
    longint limit;
    int trace;

    read_register(INFO_ADDRESS, info);
    if (info[31:16] != 16'h5253 || info[7:0] != 8'(decoders)) begin
      fail($sformatf("INFO %08h is not that of %0d decoders", info, decoders));
    end
    if (!load_case()) begin
      return;
    end

    // traffic
    write_register(IRQ_MASK_ADDRESS, 32'h0000_0008);
    tx_recording = 1'b1;
    send_beats(0, idle_beat);
    drive_idle(idle_cycles);
    send_beats(idle_beat, rx_beats.size());
    limit = cycle + 60 * BLOCK_PERIOD;
    while (cycle - tx_last_cycle < 8 * BLOCK_PERIOD && cycle < limit) begin
      @(negedge clk);
    end
    tx_recording = 1'b0;
    if (cycle >= limit) begin
      fail("tx still running 60 block periods after the last rx beat");
    end

    // counters and status
    for (int i = 0; i < 6; i++) begin
      read_register(BLOCKS_IN_ADDRESS + 12'(4 * i), counters[i]);
    end
    read_register(IRQ_STATUS_ADDRESS, status);
    read_register(IRQ_MASK_ADDRESS, mask);
    irq_seen = irq;

    // output blocks
    output_blocks = tx_record.size() / BEATS_OUT;
    if (tx_record.size() % BEATS_OUT != 0) begin
      fail($sformatf("tx ends %0d beats into a block", tx_record.size() % BEATS_OUT));
    end
    sob_errors = 0;
    foreach (tx_record[i]) begin
      sob_errors += int'(tx_record[i][128] != (i % BEATS_OUT == 0));
    end

    // matches
    output_of = new[sent_blocks];
    foreach (output_of[j]) begin
      output_of[j] = -1;
    end
    next_input = 0;
    wrong_beats = 0;
    wrong_blocks = 0;
    unmatched = 0;
    for (int k = 0; k < output_blocks; k++) begin
      best = -1;
      best_count = 0;
      for (int j = next_input; j < sent_blocks; j++) begin
        count = matching_symbols(k, j);
        if (count > best_count) begin
          best = j;
          best_count = count;
        end
      end
      if (best_count <= PAYLOAD_SYMBOLS / 2) begin
        unmatched++;
        $display("tx block %0d matches no input block from %0d on (best %0d, %0d of %0d symbols)", k,
                 next_input, best, best_count, PAYLOAD_SYMBOLS);
        continue;
      end

      output_of[best] = k;
      next_input = best + 1;
      wrong = 0;
      count = 0;
      for (int t = 0; t < BEATS_OUT; t++) begin
        if (tx_record[BEATS_OUT * k + t][129]) begin
          count++;
        end else if (tx_record[BEATS_OUT * k + t][127:0] != payload[BEATS_OUT * best + t]) begin
          wrong++;
        end
      end
      wrong_beats += wrong;
      wrong_blocks += int'(wrong != 0);
      if (wrong != 0 || count != 0 || best_count != PAYLOAD_SYMBOLS) begin
        $display("tx block %0d is input block %0d, %0d of %0d symbols, %0d beats with tx_err, %0d %s", k, best,
                 best_count, PAYLOAD_SYMBOLS, count, wrong, "beats wrong with tx_err low");
      end
    end

    // held and dropped blocks
    foreach (output_of[j]) begin
      if (output_of[j] < 0) begin
        held.push_back(j);
      end
    end
    blocks_in = int'(counters[0]);
    window = (blocks_in >= 0 && blocks_in <= sent_blocks) ? blocks_in - drained_blocks(blocks_in) : 0;
    window_held = held.size() >= window;
    for (int i = 0; i < window && window_held; i++) begin
      window_held = held[held.size() - window + i] == sent_blocks - window + i;
    end
    for (int i = 0; i < held.size() - window; i++) begin
      drops.push_back(held[i]);
    end
    $display("%0d blocks sent, %0d tx blocks, %0d never left: %p", sent_blocks, output_blocks, held.size(), held);

    // A dropped block makes the next block the first of a new stream, unless that one is dropped too.
    restart_errors = 0;
    is_dropped = new[sent_blocks];
    foreach (drops[i]) begin
      is_dropped[drops[i]] = 1'b1;
    end
    foreach (drops[i]) begin
      restart = drops[i] + 1;
      if (restart < sent_blocks && !is_dropped[restart] && output_of[restart] >= 0) begin
        for (int t = 0; t < BEATS_OUT; t++) begin
          if (!tx_record[BEATS_OUT * output_of[restart] + t][129]) begin
            restart_errors++;
            $display("input block %0d after the drop of block %0d leaves with tx_err low on beat %0d", restart,
                     drops[i], t);
            break;
          end
        end
      end
    end

    // trace
    trace = 0;
    if (trace_path != "") begin
      trace = $fopen(trace_path, "w");
    end
    if (trace_path == "") begin
      $display("%0d drops: %p", drops.size(), drops);
    end else if (trace == 0) begin
      fail($sformatf("cannot write %s", trace_path));
    end else begin
      $fdisplay(trace, "case overrun");
      $fdisplay(trace, "decoders %0d", decoders);
      $fdisplay(trace, "rx %s", case_file("rx"));
      $fdisplay(trace, "blocks %0d", sent_blocks);
      foreach (tx_record[i]) begin
        $fdisplay(trace, "tx %0d %0d %032h", tx_record[i][128], tx_record[i][129], tx_record[i][127:0]);
      end
      foreach (drops[i]) begin
        $fdisplay(trace, "drop %0d", drops[i]);
      end
      for (int i = 0; i < 6; i++) begin
        $fdisplay(trace, "counter %s %08h", counter_names[i], counters[i]);
      end
      $fdisplay(trace, "irq_status %08h", status);
      $fdisplay(trace, "end");
      $fclose(trace);
      $display("trace in %s, %0d drops: %p", trace_path, drops.size(), drops);
    end

    // checks
    if (unmatched != 0) begin
      fail($sformatf("%0d tx blocks match no input block", unmatched));
    end
    if (wrong_beats != 0) begin
      fail($sformatf("%0d tx beats in %0d blocks with tx_err low and data other than the payload", wrong_beats,
                     wrong_blocks));
    end
    if (sob_errors != 0) begin
      fail($sformatf("tx_sob wrong on %0d tx beats", sob_errors));
    end
    if (restart_errors != 0) begin
      fail($sformatf("%0d blocks after a drop leave with tx_err low", restart_errors));
    end
    if (counters[0] + counters[1] != sent_blocks) begin
      fail($sformatf("BLOCKS_IN %0d and BLOCKS_DROPPED %0d for %0d blocks sent", counters[0], counters[1],
                     sent_blocks));
    end
    if (counters[2] != output_blocks) begin
      fail($sformatf("BLOCKS_OUT %0d for %0d tx blocks", counters[2], output_blocks));
    end
    if (held.size() != counters[1] + window) begin
      fail($sformatf("%0d blocks never left, BLOCKS_DROPPED %0d and %0d in the window", held.size(), counters[1],
                     window));
    end
    if (!window_held) begin
      fail($sformatf("the last %0d blocks sent are not all held in the window", window));
    end
    if (status[3] != 1'b1) begin
      fail($sformatf("IRQ_STATUS %08h without the slot overrun bit, so the case did not overrun", status));
    end
    expected = {28'd0, 1'b1, 1'b0, counters[4] != 0, counters[5] != 0};
    if (status[2:0] != expected[2:0] || status[31:4] != 28'd0) begin
      fail($sformatf("IRQ_STATUS expected %08h got %08h", expected, status));
    end
    if (irq_seen != |(status & mask)) begin
      fail($sformatf("irq %0d with IRQ_STATUS %08h and IRQ_MASK %08h", irq_seen, status, mask));
    end
    $display("SUMMARY %0d decoders, %0d blocks sent, %0d tx blocks, %0d drops, counters %0d %0d %0d %0d %0d %0d, %s%08h",
             decoders, sent_blocks, output_blocks, drops.size(), counters[0], counters[1], counters[2], counters[3],
             counters[4], counters[5], "IRQ_STATUS ", status);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_data = 128'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;

    if (!$value$plusargs("decoders=%d", decoders)) begin
      decoders = 1;
    end
    if (!$value$plusargs("cases=%s", cases_directory)) begin
      cases_directory = "tests/cases";
    end
    if (!$value$plusargs("trace=%s", trace_path)) begin
      trace_path = "";
    end

    // power-on reset
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    test_overrun();
    finish_run();
  end

endmodule
