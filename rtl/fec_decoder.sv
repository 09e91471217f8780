// Braided RS(64,60) decoder for one 100G lane.
module fec_decoder #(
  parameter int DECODERS = 1
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sob,

  output logic [127:0] tx_data,
  output logic         tx_valid,
  output logic         tx_sob,
  output logic         tx_err,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int STORE_DEPTH = (DECODERS == 2) ? 24 : 32;

  // The chains are stitched in the layout, so the ports are tied here.
  assign scan_out = '0;

  // CORE RESET

  logic reset;

  fec_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // INPUT SYNDROME UNIT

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
  logic [7:0]   slot_held;

  fec_rx_unit u_rx_unit (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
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

  // DECODER SIGNALS

  logic [DECODERS-1:0][1:0]       correction_valid;
  logic [DECODERS-1:0][1:0][2:0]  correction_bank;
  logic [DECODERS-1:0][1:0][6:0]  correction_address;
  logic [DECODERS-1:0][1:0][63:0] correction_mask;
  logic [DECODERS-1:0]            correction_ready;

  logic [DECODERS-1:0]            syndrome_read_valid;
  logic [DECODERS-1:0]            syndrome_read_macro;
  logic [DECODERS-1:0][6:0]       syndrome_read_address;
  logic [DECODERS-1:0][31:0]      syndrome_read_word;
  logic [DECODERS-1:0]            syndrome_write_valid;
  logic [DECODERS-1:0]            syndrome_write_macro;
  logic [DECODERS-1:0][6:0]       syndrome_write_address;
  logic [DECODERS-1:0][31:0]      syndrome_write_word;

  logic [DECODERS-1:0]            flag_valid;
  logic [DECODERS-1:0][2:0]       flag_slot;
  logic [DECODERS-1:0][4:0]       flag_row;
  logic [DECODERS-1:0]            flag_uncorrected;

  logic [DECODERS-1:0][1:0]       applied_count;
  logic [DECODERS-1:0][1:0]       dropped_count;
  logic [DECODERS-1:0]            uncorrected;
  logic [DECODERS-1:0][7:0]       store_occupancy;

  // BANK ARRAY

  logic         read_valid;
  logic         read_parity;
  logic [6:0]   read_address;
  logic         read_grant;
  logic [255:0] read_data;
  logic         read_data_valid;
  logic [7:0]   pending_slots;

  fec_bank_array #(
    .DECODERS (DECODERS)
  ) u_bank_array (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .write_valid        (write_valid),
    .write_bank_mask    (write_bank_mask),
    .write_address      (write_address),
    .write_data         (write_data),
    .correction_valid   (correction_valid),
    .correction_bank    (correction_bank),
    .correction_address (correction_address),
    .correction_mask    (correction_mask),
    .correction_ready   (correction_ready),
    .read_valid         (read_valid),
    .read_parity        (read_parity),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .read_data          (read_data),
    .read_data_valid    (read_data_valid),
    .pending_slots      (pending_slots)
  );

  // SYNDROME STORE

  logic       load_ready;
  logic [7:0] load_occupancy;

  fec_syndrome_store #(
    .DECODERS (DECODERS)
  ) u_syndrome_store (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_macro     (load_macro),
    .load_address   (load_address),
    .load_word      (load_word),
    .read_valid     (syndrome_read_valid),
    .read_macro     (syndrome_read_macro),
    .read_address   (syndrome_read_address),
    .read_word      (syndrome_read_word),
    .write_valid    (syndrome_write_valid),
    .write_macro    (syndrome_write_macro),
    .write_address  (syndrome_write_address),
    .write_word     (syndrome_write_word),
    .load_ready     (load_ready),
    .load_occupancy (load_occupancy)
  );

  // SWEEP CONTROL

  logic                     step_issue;
  logic                     step_first;
  logic [DECODERS-1:0]      step_decodable;
  logic [DECODERS-1:0]      step_stream_first;
  logic [DECODERS-1:0][2:0] step_slot;
  logic [DECODERS-1:0][4:0] step_row;
  logic [DECODERS-1:0][1:0] step_relative;
  logic [DECODERS-1:0]      step_last;
  logic [7:0]               slot_readable;
  logic [7:0]               slot_draining;
  logic [7:0]               purge_mask;
  logic                     drain_valid;
  logic [2:0]               drain_slot;
  logic                     drain_first;
  logic                     stall;
  logic                     block_sent;

  fec_sweep_control #(
    .DECODERS (DECODERS)
  ) u_sweep_control (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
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

  // DECODE PIPELINES

  for (genvar d = 0; d < DECODERS; d++) begin : decoder_slot
    fec_decoder_unit #(
      .DECODERS      (DECODERS),
      .DECODER_INDEX (d),
      .STORE_DEPTH   (STORE_DEPTH)
    ) u_decoder_unit (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .step_issue         (step_issue),
      .step_first         (step_first),
      .step_decodable     (step_decodable[d]),
      .step_stream_first  (step_stream_first[d]),
      .step_slot          (step_slot[d]),
      .step_row           (step_row[d]),
      .step_relative      (step_relative[d]),
      .step_last          (step_last[d]),
      .slot_readable      (slot_readable),
      .slot_draining      (slot_draining),
      .purge_mask         (purge_mask),
      .read_valid         (syndrome_read_valid[d]),
      .read_macro         (syndrome_read_macro[d]),
      .read_address       (syndrome_read_address[d]),
      .read_word          (syndrome_read_word[d]),
      .write_valid        (syndrome_write_valid[d]),
      .write_macro        (syndrome_write_macro[d]),
      .write_address      (syndrome_write_address[d]),
      .write_word         (syndrome_write_word[d]),
      .correction_valid   (correction_valid[d]),
      .correction_bank    (correction_bank[d]),
      .correction_address (correction_address[d]),
      .correction_mask    (correction_mask[d]),
      .flag_valid         (flag_valid[d]),
      .flag_slot          (flag_slot[d]),
      .flag_row           (flag_row[d]),
      .flag_uncorrected   (flag_uncorrected[d]),
      .applied_count      (applied_count[d]),
      .dropped_count      (dropped_count[d]),
      .uncorrected        (uncorrected[d]),
      .store_occupancy    (store_occupancy[d])
    );
  end

  // OUTPUT PACKER

  fec_packer #(
    .DECODERS (DECODERS)
  ) u_packer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .drain_valid      (drain_valid),
    .drain_slot       (drain_slot),
    .drain_first      (drain_first),
    .pending_slots    (pending_slots),
    .read_valid       (read_valid),
    .read_parity      (read_parity),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .read_data        (read_data),
    .read_data_valid  (read_data_valid),
    .flag_valid       (flag_valid),
    .flag_slot        (flag_slot),
    .flag_row         (flag_row),
    .flag_uncorrected (flag_uncorrected),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_sob           (tx_sob),
    .tx_err           (tx_err),
    .block_sent       (block_sent)
  );

  // REGISTERS AND COUNTERS

  logic        fabric_enable;
  logic        clear_request;
  logic        clear_acknowledge;
  logic        counter_read_request;
  logic [2:0]  counter_read_address;
  logic        counter_read_acknowledge;
  logic [31:0] counter_read_data;
  logic        core_offline;
  logic [3:0]  event_flag;
  logic [3:0]  event_acknowledge;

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
    .read_request      (counter_read_request),
    .read_address      (counter_read_address),
    .read_acknowledge  (counter_read_acknowledge),
    .read_data         (counter_read_data),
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
    .block_overrun     (block_overrun),
    .block_sent        (block_sent),
    .applied_count     (applied_count),
    .dropped_count     (dropped_count),
    .uncorrected       (uncorrected),
    .stall             (stall),
    .store_occupancy   (store_occupancy),
    .load_occupancy    (load_occupancy),
    .fabric_enable     (fabric_enable),
    .lane_enable       (lane_enable),
    .clear_request     (clear_request),
    .clear_acknowledge (clear_acknowledge),
    .read_request      (counter_read_request),
    .read_address      (counter_read_address),
    .read_acknowledge  (counter_read_acknowledge),
    .read_data         (counter_read_data),
    .core_offline      (core_offline),
    .event_flag        (event_flag),
    .event_acknowledge (event_acknowledge)
  );

endmodule
