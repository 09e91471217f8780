`timescale 1ns/1ps

module power_top;

  fec_decoder_tb bench ();

  localparam int BLOCK_PERIOD = 74;

  // RUN SETTINGS
  string test_name;
  string stop_at;
  string saif_file;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("power_stop=%s", stop_at)) begin
      stop_at = "end";
    end
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
  end

  // WINDOW
  // The workload window runs from the first tx beat to the cycle after the last rx beat, so input and
  // output both stream throughout. The idle window opens once rx_valid and tx_valid have both been low
  // for a block period, and closes when rx_valid returns.
  bit traffic_seen;
  bit window_open;
  bit window_closed;
  longint rx_quiet;
  longint tx_quiet;

  task automatic mark(string edge_name);
    $display("POWER WINDOW %s cycle %0d", edge_name, bench.cycle);
    if (stop_at == edge_name) begin
      $finish(0);
    end
  endtask

  always @(posedge bench.clk) begin
    rx_quiet = bench.rx_valid ? 0 : rx_quiet + 1;
    tx_quiet = bench.tx_valid ? 0 : tx_quiet + 1;
    traffic_seen |= bench.rx_valid;

    if (!window_open) begin
      case (test_name)
        "workload": window_open = bench.measuring && bench.tx_valid;
        "idle": window_open = traffic_seen && rx_quiet > BLOCK_PERIOD && tx_quiet > BLOCK_PERIOD;
        default: ;
      endcase
      if (window_open) begin
        mark("start");
      end
    end else if (!window_closed) begin
      case (test_name)
        "workload": window_closed = bench.rx_sent == bench.rx_beats.size() && !bench.rx_valid;
        "idle": window_closed = bench.rx_valid;
        default: ;
      endcase
      if (window_closed) begin
        mark("end");
      end
    end
  end

endmodule
