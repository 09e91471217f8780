// Core counters and peaks with the core ends of the register crossings.
module fec_counters #(
  parameter int DECODERS = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     block_done,
  input  logic                     block_dropped,
  input  logic                     block_overrun,
  input  logic                     block_sent,
  input  logic [DECODERS-1:0][1:0] applied_count,
  input  logic [DECODERS-1:0][1:0] dropped_count,
  input  logic [DECODERS-1:0]      uncorrected,
  input  logic                     stall,
  input  logic [DECODERS-1:0][7:0] store_occupancy,
  input  logic [7:0]               load_occupancy,

  input  logic                     fabric_enable,       // hclk domain
  output logic                     lane_enable,
  input  logic                     clear_request,       // hclk domain
  output logic                     clear_acknowledge,
  input  logic                     read_request,        // hclk domain
  input  logic [2:0]               read_address,        // hclk domain, held with read_request
  output logic                     read_acknowledge,
  output logic [31:0]              read_data,
  output logic                     core_offline,
  output logic [3:0]               event_flag,
  input  logic [3:0]               event_acknowledge    // hclk domain
);

  localparam int BLOCKS_IN      = 0;
  localparam int BLOCKS_DROPPED = 1;
  localparam int BLOCKS_OUT     = 2;
  localparam int CORRECTIONS    = 3;
  localparam int DROPPED        = 4;
  localparam int UNCORRECTED    = 5;
  localparam int STALLS         = 6;
  localparam int COUNTERS       = 7;

  // INPUT STAGE

  logic [COUNTERS-1:0][2:0] increment_next;
  logic [COUNTERS-1:0][2:0] increment;
  logic [7:0]               store_level_next;
  logic [7:0]               store_level;
  logic [7:0]               load_level;
  logic                     framing_seen;
  logic                     overrun_seen;

  always_comb begin
    increment_next                 = '0;
    increment_next[BLOCKS_IN]      = 3'(block_done);
    increment_next[BLOCKS_DROPPED] = 3'(block_dropped) + 3'(block_overrun);
    increment_next[BLOCKS_OUT]     = 3'(block_sent);
    increment_next[STALLS]         = 3'(stall);
    store_level_next               = '0;

    for (int d = 0; d < DECODERS; d++) begin
      increment_next[CORRECTIONS] += 3'(applied_count[d]);
      increment_next[DROPPED]     += 3'(dropped_count[d]);
      increment_next[UNCORRECTED] += 3'(uncorrected[d]);

      if (store_occupancy[d] > store_level_next)
        store_level_next = store_occupancy[d];
    end
  end

  always_ff @(posedge clk)
    if (reset) begin
      increment    <= '0;
      store_level  <= '0;
      load_level   <= '0;
      framing_seen <= 1'b0;
      overrun_seen <= 1'b0;
    end else begin
      increment    <= increment_next;
      store_level  <= store_level_next;
      load_level   <= load_occupancy;
      framing_seen <= block_dropped;
      overrun_seen <= block_overrun;
    end

  // LANE ENABLE

  // The synchronized enable is registered once more next to its loads: the
  // synchronizer's second stage sits in the register strip, far from the input.
  logic lane_enable_synced;

  fec_sync_bit u_enable_sync (
    .clk      (clk),
    .data_in  (fabric_enable),
    .data_out (lane_enable_synced)
  );

  always_ff @(posedge clk)
    lane_enable <= lane_enable_synced;

  // COUNTER CLEAR

  logic clear_request_synced;
  logic counter_clear;

  fec_sync_bit u_clear_sync (
    .clk      (clk),
    .data_in  (clear_request),
    .data_out (clear_request_synced)
  );

  // The acknowledge follows the request through a core reset as well, so a
  // clear that meets the reset is absorbed and not repeated after it.
  always_ff @(posedge clk)
    clear_acknowledge <= clear_request_synced;

  always_ff @(posedge clk)
    if (reset)
      counter_clear <= 1'b0;
    else
      counter_clear <= clear_request_synced && !clear_acknowledge;

  // COUNTERS

  logic [31:0] core_value [8];

  for (genvar k = 0; k < COUNTERS; k++) begin : counter
    logic        count_clock;
    logic [31:0] count;
    logic [32:0] count_sum;

    fec_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (reset || counter_clear || increment[k] != '0),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    // stops at all ones
    assign count_sum = {1'b0, count} + 33'(increment[k]);

    always_ff @(posedge count_clock)
      if (reset || counter_clear)
        count <= '0;
      else if (count_sum[32])
        count <= '1;
      else
        count <= count_sum[31:0];

    assign core_value[k] = count;
  end

  // PEAKS

  logic       peak_clock;
  logic       store_rise;
  logic       load_rise;
  logic [7:0] store_peak;
  logic [7:0] load_peak;

  assign store_rise = store_level > store_peak;
  assign load_rise  = load_level > load_peak;

  fec_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (reset || counter_clear || store_rise || load_rise),
    .scan_en   (scan_en),
    .gated_clk (peak_clock)
  );

  always_ff @(posedge peak_clock)
    if (reset || counter_clear) begin
      store_peak <= '0;
      load_peak  <= '0;
    end else begin
      if (store_rise)
        store_peak <= store_level;
      if (load_rise)
        load_peak <= load_level;
    end

  assign core_value[7] = {16'd0, load_peak, store_peak};

  // READ HANDSHAKE

  logic read_request_synced;
  logic capture;
  logic snapshot_clock;

  fec_sync_bit u_read_sync (
    .clk      (clk),
    .data_in  (read_request),
    .data_out (read_request_synced)
  );

  assign capture = read_request_synced && !read_acknowledge && !core_offline && !reset;

  // After a reset the core stays offline until the fabric side has dropped
  // its request. A read caught by a short reset is then answered with ERROR
  // instead of being captured a second time while the fabric side samples.
  always_ff @(posedge clk)
    if (reset) begin
      read_acknowledge <= 1'b0;
      core_offline     <= 1'b1;
    end else begin
      if (capture)
        read_acknowledge <= 1'b1;
      else if (!read_request_synced)
        read_acknowledge <= 1'b0;

      if (!read_request_synced)
        core_offline <= 1'b0;
    end

  fec_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock)
    read_data <= core_value[read_address];

  // EVENT FLAGS

  logic [3:0] event_acknowledge_synced;
  logic [3:0] event_now;
  logic [3:0] event_waiting;
  logic [3:0] event_raise;
  logic [3:0] event_pending;

  for (genvar i = 0; i < 4; i++) begin : event_sync
    fec_sync_bit u_sync (
      .clk      (clk),
      .data_in  (event_acknowledge[i]),
      .data_out (event_acknowledge_synced[i])
    );
  end

  // status bit order
  assign event_now[0] = increment[UNCORRECTED] != '0;
  assign event_now[1] = increment[DROPPED] != '0;
  assign event_now[2] = framing_seen;
  assign event_now[3] = overrun_seen;

  // Each flag is a four-phase request, so a reset on either side leaves it
  // low or lets it fall, and a falling flag is never taken as an event.
  assign event_waiting = event_pending | event_now;
  assign event_raise   = event_waiting & ~event_flag & ~event_acknowledge_synced;

  always_ff @(posedge clk)
    if (reset) begin
      event_pending <= '0;
      event_flag    <= '0;
    end else begin
      event_pending <= event_waiting & ~event_raise;
      event_flag    <= event_raise | (event_flag & ~event_acknowledge_synced);
    end

endmodule
