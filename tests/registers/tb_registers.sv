`timescale 1ps / 1ps

module tb_registers;

  parameter int DECODERS = 2;

  localparam int CLK_LOW     = 445;
  localparam int CLK_HIGH    = 444;
  localparam int HCLK_HALF   = 1250;
  localparam int STORE_DEPTH = 16;
  localparam int TIMEOUT     = 100;

  localparam logic [11:0] INFO        = 12'h000;
  localparam logic [11:0] CONTROL     = 12'h004;
  localparam logic [11:0] IRQ_STATUS  = 12'h008;
  localparam logic [11:0] IRQ_MASK    = 12'h00C;
  localparam logic [11:0] BLOCKS_IN   = 12'h010;
  localparam logic [11:0] CORRECTIONS = 12'h01C;
  localparam logic [11:0] STALLS      = 12'h028;
  localparam logic [11:0] PEAKS       = 12'h02C;

  localparam int STALL_INDEX = 6;

  localparam logic [31:0] INFO_VALUE = {16'h5253, 8'(STORE_DEPTH), 4'd0, 4'(DECODERS)};

  // CLOCKS

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  int   clk_phase = 0;

  initial begin
    void'($value$plusargs("clk_phase=%d", clk_phase));
    #(clk_phase);
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial
    forever
      #HCLK_HALF hclk = ~hclk;

  // RANDOM NUMBERS

  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // DESIGN

  logic                     hresetn = 1'b0;
  logic                     reset   = 1'b1;
  logic                     scan_en = 1'b0;

  logic                     ahb_hsel   = 1'b0;
  logic [11:0]              ahb_haddr  = '0;
  logic [1:0]               ahb_htrans = 2'b00;
  logic                     ahb_hwrite = 1'b0;
  logic [2:0]               ahb_hsize  = 3'd2;
  logic [31:0]              ahb_hwdata = '0;
  logic                     ahb_hready;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic                     irq;
  logic                     external_stall = 1'b0;

  logic                     block_done      = 1'b0;
  logic                     block_dropped   = 1'b0;
  logic                     block_sent      = 1'b0;
  logic [DECODERS-1:0][1:0] applied_count   = '0;
  logic [DECODERS-1:0][1:0] dropped_count   = '0;
  logic [DECODERS-1:0]      uncorrected     = '0;
  logic                     stall           = 1'b0;
  logic                     block_overrun   = 1'b0;
  logic [DECODERS-1:0][7:0] store_occupancy = '0;
  logic [7:0]               load_occupancy  = '0;

  logic                     lane_enable;
  logic                     fabric_enable;
  logic                     clear_request;
  logic                     clear_acknowledge;
  logic                     read_request;
  logic [2:0]               read_address;
  logic                     read_acknowledge;
  logic [31:0]              read_data;
  logic                     core_offline;
  logic [3:0]               event_flag;
  logic [3:0]               event_acknowledge;

  assign ahb_hready = ahb_hreadyout && !external_stall;

  fec_registers #(
    .DECODERS    (DECODERS),
    .STORE_DEPTH (STORE_DEPTH)
  ) u_registers (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .fabric_enable     (fabric_enable),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data),
    .core_offline      (core_offline),
    .event_flag        (event_flag),
    .event_acknowledge (event_acknowledge)
  );

  fec_counters #(
    .DECODERS (DECODERS)
  ) u_counters (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .block_done        (block_done),
    .block_dropped     (block_dropped),
    .block_sent        (block_sent),
    .applied_count     (applied_count),
    .dropped_count     (dropped_count),
    .uncorrected       (uncorrected),
    .stall             (stall),
    .block_overrun     (block_overrun),
    .store_occupancy   (store_occupancy),
    .load_occupancy    (load_occupancy),
    .fabric_enable     (fabric_enable),
    .lane_enable       (lane_enable),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_acknowledge  (read_acknowledge),
    .read_data         (read_data),
    .core_offline      (core_offline),
    .event_flag        (event_flag),
    .event_acknowledge (event_acknowledge)
  );

  // RESULTS

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // CORE TRAFFIC

  logic       traffic      = 1'b0;   // counting events
  logic       event_traffic = 1'b0;  // events that set status bits
  logic       stall_always = 1'b0;
  logic [3:0] event_pulse  = '0;     // one-cycle status events requested by a test

  always @(negedge clk) begin
    block_done    = traffic && random_next() % 8 == 0;
    block_sent    = traffic && random_next() % 8 == 0;
    stall         = stall_always || (traffic && random_next() % 4 == 0);
    block_dropped = (event_traffic && random_next() % 32 == 0) || event_pulse[2];
    block_overrun = (event_traffic && random_next() % 64 == 0) || event_pulse[3];

    for (int d = 0; d < DECODERS; d++) begin
      applied_count[d]   = traffic ? 2'(random_next() % 3) : 2'd0;
      uncorrected[d]     = (event_traffic && random_next() % 16 == 0) || (event_pulse[0] && d == 0);
      dropped_count[d]   = event_traffic && random_next() % 16 == 0 ? 2'(1 + random_next() % 2) : 2'd0;
      store_occupancy[d] = traffic ? 8'(random_next() % (13 + 4 * d)) : 8'd0;
      if (event_pulse[1] && d == 0)
        dropped_count[d] = 2'd1;
    end

    load_occupancy = traffic ? 8'(random_next() % 5) : 8'd0;
    event_pulse    = '0;
  end

  // REFERENCE COUNTERS

  // The reference takes the clear and capture strobes from the design and
  // predicts every counter value cycle by cycle from the applied traffic.
  // A counter stops at all ones.
  logic [31:0] model [8];
  logic [31:0] model_snapshot [8];
  logic [2:0]  model_increment [7];
  logic [7:0]  model_store_level;
  logic [7:0]  model_load_level;
  logic [7:0]  model_store_peak;
  logic [7:0]  model_load_peak;
  int          clear_count = 0;
  int          clear_collisions = 0;
  int          core_captures = 0;
  int          captures_this_request = 0;
  time         last_core_capture = 0;

  always @(posedge clk) begin
    if (u_counters.capture) begin
      for (int k = 0; k < 7; k++)
        model_snapshot[k] = model[k];
      model_snapshot[7] = {16'd0, model_load_peak, model_store_peak};
      core_captures++;
      captures_this_request++;
      last_core_capture = $time;
      check(captures_this_request == 1, "one core capture per read request");
    end

    if (reset) begin
      for (int k = 0; k < 7; k++)
        model[k] = '0;
      model_store_peak = '0;
      model_load_peak  = '0;
    end else if (u_counters.counter_clear) begin
      clear_count++;
      if (model_increment[STALL_INDEX] != 0)
        clear_collisions++;
      for (int k = 0; k < 7; k++)
        model[k] = '0;
      model_store_peak = '0;
      model_load_peak  = '0;
    end else begin
      for (int k = 0; k < 7; k++)
        if (32'(model_increment[k]) > 32'hFFFF_FFFF - model[k])
          model[k] = 32'hFFFF_FFFF;
        else
          model[k] = model[k] + 32'(model_increment[k]);
      if (model_store_level > model_store_peak)
        model_store_peak = model_store_level;
      if (model_load_level > model_load_peak)
        model_load_peak = model_load_level;
    end

    for (int k = 0; k < 7; k++)
      model_increment[k] = '0;
    model_store_level = '0;
    model_load_level  = '0;

    if (!reset) begin
      model_increment[0] = 3'(block_done);
      model_increment[1] = 3'(block_dropped) + 3'(block_overrun);
      model_increment[2] = 3'(block_sent);
      model_increment[6] = 3'(stall);
      for (int d = 0; d < DECODERS; d++) begin
        model_increment[3] = model_increment[3] + 3'(applied_count[d]);
        model_increment[4] = model_increment[4] + 3'(dropped_count[d]);
        model_increment[5] = model_increment[5] + 3'(uncorrected[d]);
        if (store_occupancy[d] > model_store_level)
          model_store_level = store_occupancy[d];
      end
      model_load_level = load_occupancy;
    end
  end

  // CROSSING MONITORS

  logic       last_read_request = 1'b0;
  logic [3:0] collision_bits    = '0;
  int         status_collisions = 0;

  // A new request is seen at the falling edge, before the core can capture it.
  always @(negedge hclk) begin
    if (read_request && !last_read_request)
      captures_this_request = 0;
    last_read_request = read_request;
  end

  always @(posedge hclk) begin
    if (hresetn && u_registers.capture && !u_registers.core_offline_synced) begin
      check(captures_this_request == 1, "fabric samples the data of its own capture");
      check($time - last_core_capture >= 64'(CLK_LOW + CLK_HIGH), "core data settled before the fabric samples it");
    end

    collision_bits = u_registers.event_set & (u_registers.write_status ? ahb_hwdata[3:0] : 4'd0);
    if (!hresetn)
      collision_bits = '0;
  end

  always @(negedge hclk)
    if (collision_bits != 0) begin
      status_collisions++;
      check((u_registers.status & collision_bits) == collision_bits, "event wins over a W1C write in the same cycle");
    end

  // AHB MASTER

  localparam int LIST_SIZE = 32;

  logic        list_write    [LIST_SIZE];
  logic [11:0] list_address  [LIST_SIZE];
  logic [2:0]  list_size     [LIST_SIZE];
  logic [31:0] list_data     [LIST_SIZE];
  logic [31:0] result_data   [LIST_SIZE];
  logic        result_error  [LIST_SIZE];
  logic        result_done   [LIST_SIZE];
  logic [31:0] result_expect [LIST_SIZE];
  int          result_waits  [LIST_SIZE];
  int          list_count = 0;
  logic        release_fabric_reset = 1'b0;
  logic        bus_hung = 1'b0;

  function automatic bit core_address(input logic [11:0] address);
    return address >= BLOCKS_IN && address <= PEAKS && address[1:0] == 2'd0;
  endfunction

  task automatic add_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size = 3'd2);
    list_write[list_count]   = write;
    list_address[list_count] = address;
    list_data[list_count]    = data;
    list_size[list_count]    = size;
    list_count++;
  endtask

  // Runs the listed transfers back to back, driving and sampling at the
  // falling edge of hclk, and checks the shape of every response.
  task automatic run_list();
    int   next;
    int   address_slot;
    int   data_slot;
    int   waits;
    int   error_cycles;
    logic ready;
    logic ready_before;

    next         = 0;
    address_slot = -1;
    data_slot    = -1;
    waits        = 0;
    error_cycles = 0;
    ready_before = 1'b1;
    bus_hung     = 1'b0;

    for (int i = 0; i < list_count; i++)
      result_done[i] = 1'b0;

    @(negedge hclk);

    forever begin
      if (ready_before) begin
        data_slot    = address_slot;
        waits        = 0;
        error_cycles = 0;
        address_slot = next < list_count ? next : -1;
        if (next < list_count)
          next++;
      end

      if (address_slot < 0 && data_slot < 0)
        break;

      if (release_fabric_reset) begin
        hresetn              = 1'b1;
        release_fabric_reset = 1'b0;
      end

      if (address_slot >= 0) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = list_address[address_slot];
        ahb_hwrite = list_write[address_slot];
        ahb_hsize  = list_size[address_slot];
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr  = 12'(random_next());
        ahb_hwrite = 1'(random_next());
      end

      if (data_slot >= 0 && list_write[data_slot])
        ahb_hwdata = list_data[data_slot];
      else
        ahb_hwdata = random_next();

      if (!hresetn)
        break;

      ready = ahb_hready;

      if (data_slot < 0) begin
        check(ahb_hreadyout && !ahb_hresp, "OKAY and ready outside a data phase");
      end else if (!ready) begin
        waits++;
        if (ahb_hresp)
          error_cycles++;
        else
          check(error_cycles == 0, "no wait state after the first ERROR cycle");
        if (waits > TIMEOUT) begin
          bus_hung = 1'b1;
          check(1'b0, $sformatf("transfer to 0x%03h completes", list_address[data_slot]));
          break;
        end
      end else begin
        result_done[data_slot]  = 1'b1;
        result_data[data_slot]  = ahb_hrdata;
        result_error[data_slot] = ahb_hresp;
        result_waits[data_slot] = waits;
        if (ahb_hresp)
          check(error_cycles == 1, "ERROR takes one low and one high hreadyout cycle");
        else
          check(error_cycles == 0, "OKAY follows no ERROR cycle");
        if (core_address(list_address[data_slot]) && !list_write[data_slot])
          result_expect[data_slot] = model_snapshot[list_address[data_slot][4:2] ^ 3'd4];
      end

      ready_before = ready;
      @(negedge hclk);
    end

    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    list_count = 0;
    add_transfer(1'b1, address, data, size);
    run_list();
    check(result_done[0] && result_error[0] == expect_error,
          $sformatf("write 0x%03h size %0d gives %s", address, size, expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    list_count = 0;
    add_transfer(1'b0, address, '0, size);
    run_list();
    data = result_data[0];
    check(result_done[0] && result_error[0] == expect_error,
          $sformatf("read 0x%03h size %0d gives %s", address, size, expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(12'(address), data);
    check(data == value, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, data, value));
  endtask

  // Reads a core register and compares it with the reference snapshot.
  task automatic expect_core(input logic [11:0] address);
    logic [31:0] data;
    read_register(12'(address), data);
    check(data == result_expect[0],
          $sformatf("core 0x%03h reads 0x%08h, reference 0x%08h", address, data, result_expect[0]));
  endtask

  task automatic expect_all_core();
    for (int address = 'h10; address <= 'h2C; address += 4)
      expect_core(12'(address));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Waits until no handshake is in flight in either direction.
  task automatic settle();
    hclk_cycles(30);
  endtask

  // SATURATION TASKS

  // Deposits a value into a counter and into the reference. Called at a
  // falling edge of clk, half a cycle from any edge of the counter's gated
  // clock. The gate opens only on an increment, a clear or a reset, so the
  // value stays until the next rising edge that one of them opens, and that
  // edge starts from it.
  task automatic deposit_count(input int index, input logic [31:0] value);
    case (index)
      0: u_counters.counter[0].count = value;
      1: u_counters.counter[1].count = value;
      2: u_counters.counter[2].count = value;
      3: u_counters.counter[3].count = value;
      4: u_counters.counter[4].count = value;
      5: u_counters.counter[5].count = value;
      6: u_counters.counter[6].count = value;
      default: check(1'b0, $sformatf("no counter %0d", index));
    endcase
    model[index] = value;
  endtask

  // Deposits an increment for the next rising edge of clk into the design
  // and into the reference. Called at a falling edge of clk with no traffic,
  // so the rising edge applies the amount once and reloads a zero increment
  // from the ports.
  // BLOCKS_IN, BLOCKS_OUT and STALLS take at most 1 a cycle and BLOCKS_DROPPED at
  // most 2 from their ports, so every counter gets its increments this way.
  task automatic deposit_increment(input int index, input logic [2:0] amount);
    u_counters.increment[index] = amount;
    model_increment[index]      = amount;
  endtask

  // Reads a counter and compares it with the value given and the reference.
  task automatic expect_counter(input int index, input logic [31:0] value);
    logic [31:0] data;
    read_register(BLOCKS_IN + 12'(4 * index), data);
    check(data == value && data == result_expect[0],
          $sformatf("counter %0d reads 0x%08h, expected 0x%08h, reference 0x%08h",
                    index, data, value, result_expect[0]));
  endtask

  // One increment from a deposited value, read back.
  task automatic saturation_case(input int index, input logic [31:0] start, input logic [2:0] amount,
                                 input logic [31:0] value);
    @(negedge clk);
    deposit_count(index, start);
    deposit_increment(index, amount);
    clk_cycles(2);
    expect_counter(index, value);
  endtask

  // TESTS

  logic [31:0] data;
  logic [3:0]  status_before;
  int          clears_before;
  int          outcome_okay;
  int          outcome_error;
  int          reset_delay;
  int          reset_width;
  int          seen_count;
  logic [17:0] control_outputs;
  int          status_seen;
  int          saturated_collisions;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h9E37_79B9;

    // POWER-UP RESET
    hclk_cycles(4);
    @(negedge clk);
    reset = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    settle();

    control_outputs = {ahb_hreadyout, ahb_hresp, irq, lane_enable, fabric_enable, clear_request, clear_acknowledge,
                       read_request, read_acknowledge, core_offline, event_flag, event_acknowledge};
    check(!$isunknown(control_outputs), $sformatf("control outputs known after reset: %b", control_outputs));

    // REGISTER DEFAULTS
    expect_register(INFO, INFO_VALUE);
    expect_register(CONTROL, 32'd1);
    expect_register(IRQ_STATUS, 32'd0);
    expect_register(IRQ_MASK, 32'd0);
    expect_all_core();
    check(lane_enable, "lane enabled after reset");

    // FABRIC REGISTERS
    write_register(IRQ_MASK, 32'hFFFF_FFFF);
    expect_register(IRQ_MASK, 32'h0000_000F);
    write_register(IRQ_MASK, 32'h0000_0005);
    expect_register(IRQ_MASK, 32'h0000_0005);
    write_register(CONTROL, 32'd0);
    expect_register(CONTROL, 32'd0);
    clk_cycles(5);
    check(!lane_enable, "lane_enable follows CONTROL.enable low");
    write_register(CONTROL, 32'd1);
    expect_register(CONTROL, 32'd1);
    clk_cycles(5);
    check(lane_enable, "lane_enable follows CONTROL.enable high");

    // READ-ONLY REGISTERS
    write_register(INFO, 32'h0);
    expect_register(INFO, INFO_VALUE);
    write_register(IRQ_STATUS, 32'h0);
    for (int address = 'h10; address <= 'h2C; address += 4)
      write_register(12'(address), 32'hFFFF_FFFF);
    expect_all_core();

    // ERROR RESPONSES
    clears_before = clear_count;
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        write_register(IRQ_MASK, 32'h0000_000A, 1'b1, 3'(size));
        read_register(IRQ_MASK, data, 1'b1, 3'(size));
        write_register(CONTROL, 32'h0000_0002, 1'b1, 3'(size));
        read_register(STALLS, data, 1'b1, 3'(size));
      end
    write_register(12'h030, 32'h0000_000A, 1'b1);
    read_register(12'h030, data, 1'b1);
    read_register(12'h03C, data, 1'b1);
    read_register(12'h040, data, 1'b1);
    write_register(12'h10C, 32'h0000_000A, 1'b1);
    read_register(12'hFFC, data, 1'b1);
    write_register(12'h00E, 32'h0000_000A, 1'b1);
    read_register(12'h011, data, 1'b1);
    expect_register(IRQ_MASK, 32'h0000_0005);
    expect_register(CONTROL, 32'd1);
    settle();
    check(clear_count == clears_before, "refused writes change nothing");

    // COUNTERS UNDER TRAFFIC
    traffic       = 1'b1;
    event_traffic = 1'b1;
    clk_cycles(2000);
    for (int pass = 0; pass < 3; pass++)
      expect_all_core();
    traffic       = 1'b0;
    event_traffic = 1'b0;
    settle();
    expect_all_core();

    // BACK-TO-BACK TRANSFERS
    traffic    = 1'b1;
    list_count = 0;
    add_transfer(1'b1, IRQ_MASK, 32'h0000_000A);
    add_transfer(1'b0, IRQ_MASK, '0);
    add_transfer(1'b0, BLOCKS_IN, '0);
    add_transfer(1'b1, IRQ_MASK, 32'h0000_0003);
    add_transfer(1'b0, IRQ_MASK, '0);
    add_transfer(1'b0, STALLS, '0);
    add_transfer(1'b0, PEAKS, '0);
    add_transfer(1'b0, INFO, '0, 3'd1);
    add_transfer(1'b0, CONTROL, '0);
    add_transfer(1'b1, IRQ_STATUS, 32'h0000_000F);
    add_transfer(1'b0, IRQ_STATUS, '0);
    run_list();
    for (int i = 0; i < 11; i++)
      check(result_done[i] && result_error[i] == (i == 7), $sformatf("pipelined transfer %0d response", i));
    check(result_data[1] == 32'h0000_000A, "read after write sees the new mask");
    check(result_data[2] == result_expect[2], "pipelined core read BLOCKS_IN");
    check(result_data[4] == 32'h0000_0003, "second read after write sees the new mask");
    check(result_data[5] == result_expect[5], "pipelined core read STALLS");
    check(result_data[6] == result_expect[6], "pipelined core read PEAKS");
    check(result_data[8] == 32'd1, "pipelined read CONTROL");
    check(result_data[10] == 32'd0, "read after W1C sees the cleared status");
    check(result_waits[2] > 0 && result_waits[0] == 0 && result_waits[1] == 0, "wait states only on core reads");
    traffic = 1'b0;
    settle();

    // STATUS AND IRQ
    write_register(IRQ_MASK, 32'd0);
    write_register(IRQ_STATUS, 32'h0000_000F);
    expect_register(IRQ_STATUS, 32'd0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      @(negedge clk);
      event_pulse[bit_index] = 1'b1;
      hclk_cycles(10);
      expect_register(IRQ_STATUS, 32'(1 << bit_index));
      check(!irq, "irq low while the bit is masked");
      write_register(IRQ_MASK, 32'(1 << bit_index));
      hclk_cycles(2);
      check(irq, $sformatf("irq high for status bit %0d", bit_index));
      write_register(IRQ_MASK, 32'(~(1 << bit_index)));
      hclk_cycles(2);
      check(!irq, "irq low when the mask no longer covers the bit");
      write_register(IRQ_MASK, 32'h0000_000F);
      write_register(IRQ_STATUS, 32'(~(1 << bit_index)));
      expect_register(IRQ_STATUS, 32'(1 << bit_index));
      write_register(IRQ_STATUS, 32'(1 << bit_index));
      expect_register(IRQ_STATUS, 32'd0);
      hclk_cycles(2);
      check(!irq, "irq low after W1C");
      write_register(IRQ_MASK, 32'd0);
    end

    // STATUS KEEPS REPEATED EVENTS
    for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
      @(negedge clk);
      event_pulse[1] = 1'b1;
      hclk_cycles(10);
      expect_register(IRQ_STATUS, 32'h0000_0002);
      write_register(IRQ_STATUS, 32'h0000_0002);
    end
    expect_register(IRQ_STATUS, 32'd0);

    // W1C AGAINST A NEW EVENT
    for (int attempt = 0; attempt < 24; attempt++) begin
      list_count = 0;
      for (int i = 0; i < 12; i++)
        add_transfer(1'b1, IRQ_STATUS, 32'h0000_000F);
      fork
        run_list();
        begin
          clk_cycles(attempt % 7);
          event_pulse = 4'(1 << (attempt % 4));
        end
      join
      settle();
      write_register(IRQ_STATUS, 32'h0000_000F);
    end
    check(status_collisions > 0, $sformatf("W1C met a new event %0d times", status_collisions));

    // A FALLING FLAG IS NO EVENT
    // Every second transfer clears the status, so one event shows in one read at most.
    status_seen = 0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      list_count = 0;
      for (int i = 0; i < 12; i++) begin
        add_transfer(1'b1, IRQ_STATUS, 32'h0000_000F);
        add_transfer(1'b0, IRQ_STATUS, '0);
      end
      fork
        run_list();
        begin
          clk_cycles(attempt % 5);
          event_pulse = 4'(1 << (attempt % 4));
        end
      join
      seen_count = 0;
      for (int i = 1; i < list_count; i += 2)
        if (result_data[i] != 0)
          seen_count++;
      check(seen_count <= 1, "one event sets the status once");
      status_seen += seen_count;
      settle();
      write_register(IRQ_STATUS, 32'h0000_000F);
    end
    check(status_seen > 0, "events seen between W1C writes");

    // COUNTER CLEAR AGAINST INCREMENT
    traffic      = 1'b1;
    stall_always = 1'b1;
    clk_cycles(200);
    clears_before = clear_count;
    write_register(CONTROL, 32'h0000_0003);
    expect_register(CONTROL, 32'd1);
    settle();
    check(clear_count == clears_before + 1, "one clear per CONTROL write");
    check(clear_collisions > 0, "the clear met an increment");
    expect_all_core();
    traffic      = 1'b0;
    stall_always = 1'b0;
    settle();
    expect_all_core();
    list_count = 0;
    add_transfer(1'b1, CONTROL, 32'h0000_0003);
    for (int address = 'h10; address <= 'h2C; address += 4)
      add_transfer(1'b0, 12'(address), '0);
    run_list();
    for (int i = 1; i < list_count; i++)
      check(result_done[i] && !result_error[i] && result_data[i] == 32'd0,
            $sformatf("core read right after a clear reads zero (%0d)", i));
    check(model[STALL_INDEX] == 0, "the reference saw the clear");

    // CORE IN RESET
    write_register(IRQ_MASK, 32'd0);
    write_register(IRQ_STATUS, 32'h0000_000F);
    @(negedge clk);
    event_pulse = 4'b0101;
    settle();
    write_register(IRQ_MASK, 32'h0000_0009);
    write_register(CONTROL, 32'd0);
    traffic = 1'b1;
    clk_cycles(100);
    traffic = 1'b0;
    @(negedge clk);
    reset = 1'b1;
    hclk_cycles(6);
    for (int address = 'h10; address <= 'h2C; address += 4) begin
      read_register(12'(address), data, 1'b1);
      write_register(12'(address), 32'd0, 1'b1);
    end
    expect_register(IRQ_MASK, 32'h0000_0009);
    expect_register(IRQ_STATUS, 32'h0000_0005);
    expect_register(CONTROL, 32'd0);
    write_register(IRQ_MASK, 32'h0000_0006);
    expect_register(IRQ_MASK, 32'h0000_0006);
    check(!lane_enable, "core reset leaves lane_enable as the fabric set it");
    @(negedge clk);
    reset = 1'b0;
    settle();
    expect_register(IRQ_STATUS, 32'h0000_0005);
    check(!lane_enable, "lane_enable unchanged after a core reset");
    for (int address = 'h10; address <= 'h2C; address += 4)
      expect_register(12'(address), 32'd0);
    write_register(CONTROL, 32'd1);
    write_register(IRQ_MASK, 32'd0);
    write_register(IRQ_STATUS, 32'h0000_000F);

    // CORE RESET DURING A PENDING READ
    traffic = 1'b1;
    fork
      read_register(STALLS, data, 1'b1);
      begin
        @(posedge read_request);
        @(negedge clk);
        reset = 1'b1;
        clk_cycles(20);
        reset = 1'b0;
      end
    join
    check(result_error[0], "read pending at a core reset ends with ERROR");
    settle();
    expect_all_core();

    outcome_okay  = 0;
    outcome_error = 0;
    for (int attempt = 0; attempt < 96; attempt++) begin
      reset_delay = 150 + 157 * attempt;
      reset_width = 1 + attempt % 4;
      list_count  = 0;
      add_transfer(1'b0, BLOCKS_IN + 12'(4 * (attempt % 8)), '0);
      fork
        run_list();
        begin
          #(reset_delay);
          @(negedge clk);
          reset = 1'b1;
          clk_cycles(reset_width);
          reset = 1'b0;
        end
      join
      if (bus_hung)
        break;
      if (result_error[0])
        outcome_error++;
      else begin
        outcome_okay++;
        check(result_data[0] == result_expect[0],
              $sformatf("read across a %0d-cycle core reset returns its snapshot", reset_width));
      end
      settle();
      expect_core(BLOCKS_IN + 12'(4 * ((attempt + 3) % 8)));
    end
    check(!bus_hung, "the bus never hangs across core resets");
    check(outcome_okay > 0 && outcome_error > 0,
          $sformatf("core reset sweep saw %0d OKAY and %0d ERROR", outcome_okay, outcome_error));
    traffic = 1'b0;
    settle();
    expect_all_core();

    // FABRIC RESET ALONE
    traffic = 1'b1;
    write_register(CONTROL, 32'd0);
    write_register(IRQ_MASK, 32'h0000_000F);
    @(negedge clk);
    event_pulse = 4'b1010;
    settle();
    check(irq, "irq set before the fabric reset");
    clears_before = clear_count;
    list_count = 0;
    add_transfer(1'b0, CORRECTIONS, '0);
    fork
      run_list();
      begin
        @(posedge read_request);
        #(100);
        hresetn = 1'b0;
        hclk_cycles(3);
        #(100);
        hresetn = 1'b1;
      end
    join
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    hclk_cycles(2);
    expect_register(CONTROL, 32'd1);
    expect_register(IRQ_MASK, 32'd0);
    expect_register(IRQ_STATUS, 32'd0);
    check(!irq, "irq low after a fabric reset");
    clk_cycles(5);
    check(lane_enable, "fabric reset enables the lane");
    expect_all_core();
    traffic = 1'b0;
    settle();
    expect_all_core();
    check(clear_count == clears_before, "fabric reset does not clear the counters");
    check(model[STALL_INDEX] != 0, "counters kept their values through the fabric reset");

    // FIRST CYCLE AFTER THE FABRIC RESET
    write_register(IRQ_MASK, 32'h0000_0003);
    @(negedge hclk);
    hresetn    = 1'b0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = IRQ_MASK;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    hresetn    = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0000_000F;
    @(negedge hclk);
    check(u_registers.mask == 4'd0, "address phase sampled in reset is ignored");
    hresetn = 1'b0;
    hclk_cycles(2);
    list_count = 0;
    add_transfer(1'b1, IRQ_MASK, 32'h0000_0006);
    release_fabric_reset = 1'b1;
    run_list();
    check(result_done[0] && !result_error[0], "write in the first cycle after hresetn rises completes");
    expect_register(IRQ_MASK, 32'h0000_0006);

    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(2);
    list_count = 0;
    add_transfer(1'b0, INFO, '0);
    add_transfer(1'b0, STALLS, '0);
    release_fabric_reset = 1'b1;
    run_list();
    check(result_done[0] && !result_error[0] && result_data[0] == INFO_VALUE,
          "read in the first cycle after hresetn rises");
    check(result_done[1] && !result_error[1] && result_data[1] == result_expect[1],
          "core read right after hresetn rises");

    // OTHER SLAVES AND IDLE TRANSFERS
    clears_before = clear_count;
    list_count = 0;
    add_transfer(1'b1, CONTROL, 32'h0000_0003);
    fork
      run_list();
      begin
        external_stall = 1'b1;
        hclk_cycles(3);
        @(posedge hclk);
        #(100);
        external_stall = 1'b0;
      end
    join
    check(result_done[0] && !result_error[0] && result_waits[0] == 0, "write held by another slave completes");
    settle();
    check(clear_count == clears_before + 1, "a held address phase is taken once");

    write_register(IRQ_MASK, 32'h0000_0006);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr  = IRQ_MASK;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0009;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b01;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "BUSY transfer gets OKAY");
    ahb_htrans = 2'b00;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    expect_register(IRQ_MASK, 32'h0000_0006);

    // SATURATION
    // Increments of 1 to 3 that reach or cross all ones end there, and
    // smaller sums are kept.
    for (int k = 0; k < 7; k++) begin
      saturation_case(k, 32'hFFFF_FFFE, 3'd0, 32'hFFFF_FFFE);
      saturation_case(k, 32'hFFFF_FFFD, 3'd1, 32'hFFFF_FFFE);
      saturation_case(k, 32'hFFFF_FFFC, 3'd2, 32'hFFFF_FFFE);
      saturation_case(k, 32'hFFFF_FFFE, 3'd1, 32'hFFFF_FFFF);
      saturation_case(k, 32'hFFFF_FFFF, 3'd1, 32'hFFFF_FFFF);
      saturation_case(k, 32'hFFFF_FFFD, 3'd2, 32'hFFFF_FFFF);
      saturation_case(k, 32'hFFFF_FFFE, 3'd2, 32'hFFFF_FFFF);
      saturation_case(k, 32'hFFFF_FFFC, 3'd3, 32'hFFFF_FFFF);
      saturation_case(k, 32'hFFFF_FFFD, 3'd3, 32'hFFFF_FFFF);
      saturation_case(k, 32'hFFFF_FFFE, 3'd3, 32'hFFFF_FFFF);
      saturation_case(k, 32'hFFFF_FFFF, 3'd3, 32'hFFFF_FFFF);
      saturation_case(k, 32'hFFFF_FFFB, 3'd3, 32'hFFFF_FFFE);
      saturation_case(k, 32'h7FFF_FFFF, 3'd3, 32'h8000_0002);
    end

    // Traffic from the ports runs every counter into all ones.
    @(negedge clk);
    for (int k = 0; k < 7; k++)
      deposit_count(k, 32'hFFFF_FFF8);
    traffic       = 1'b1;
    event_traffic = 1'b1;
    clk_cycles(1000);
    traffic       = 1'b0;
    event_traffic = 1'b0;
    settle();
    for (int k = 0; k < 7; k++)
      expect_counter(k, 32'hFFFF_FFFF);

    // A clear at all ones.
    @(negedge clk);
    for (int k = 0; k < 7; k++)
      deposit_count(k, 32'hFFFF_FFFF);
    for (int k = 0; k < 7; k++)
      expect_counter(k, 32'hFFFF_FFFF);
    clears_before = clear_count;
    write_register(CONTROL, 32'h0000_0003);
    settle();
    check(clear_count == clears_before + 1, "one clear at all ones");
    for (int k = 0; k < 7; k++)
      expect_counter(k, 32'd0);

    // A clear wins over an increment at all ones.
    saturated_collisions = 0;
    for (int amount = 1; amount <= 3; amount++) begin
      fork
        write_register(CONTROL, 32'h0000_0003);
        begin
          @(negedge clk);
          while (!u_counters.counter_clear)
            @(negedge clk);
          for (int k = 0; k < 7; k++) begin
            deposit_count(k, 32'hFFFF_FFFF);
            deposit_increment(k, 3'(amount));
          end
          saturated_collisions++;
        end
      join
      settle();
      for (int k = 0; k < 7; k++)
        expect_counter(k, 32'd0);
    end
    check(saturated_collisions == 3, "three clears met an increment at all ones");

    // SUMMARY
    settle();
    $display("%0d passed, %0d failed", passed, failed);
    $display("core captures %0d, clears %0d, clear collisions %0d, status collisions %0d",
             core_captures, clear_count, clear_collisions, status_collisions);
    $display("reads across core resets: %0d OKAY, %0d ERROR", outcome_okay, outcome_error);
    if (failed != 0)
      $fatal(1, "registers test failed");
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "registers test timed out");
  end

endmodule
