`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 12;
  localparam int CLOCKS = 5;
  localparam int SLACK_CYCLES = 32;
  localparam string CLOCK_NAME[CLOCKS] = '{"clk_core", "clk_fabric", "clk_utopia_rx", "clk_utopia_tx",
                                           "clk_netref"};

  `include "chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int MAX_CYCLES = longest_chain() + PATTERN_BITS + SLACK_CYCLES;

  // shift clocks
  // Every clock runs at 40 ns, each at its own phase, and starts high so that the first event of
  // each is a falling edge.

  logic [CLOCKS-1:0] clocks = '1;

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : clock_source
    initial begin
      #(1.0 + 7.3 * clock);
      forever #20.0 clocks[clock] = ~clocks[clock];
    end
  end

  // design in shift

  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  zenith_sar dut (
    .clk_core        (clocks[0]),
    .clk_fabric      (clocks[1]),
    .clk_utopia_rx   (clocks[2]),
    .clk_utopia_tx   (clocks[3]),
    .clk_netref      (clocks[4]),
    .rst_core_n      (1'b1),
    .rst_fabric_n    (1'b1),
    .rst_utopia_rx_n (1'b1),
    .rst_utopia_tx_n (1'b1),
    .rst_netref_n    (1'b1),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .utopia_rx_data  (16'h0000),
    .utopia_rx_prty  (1'b0),
    .utopia_rx_soc   (1'b0),
    .utopia_rx_clav  (1'b0),
    .utopia_tx_clav  (1'b0),
    .voice_rx_ready  (1'b0),
    .voice_tx_valid  (1'b0),
    .voice_tx_data   (32'h0000_0000),
    .voice_tx_last   (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'h000),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'h0000_0000),
    .ahb_hready      (1'b1)
  );

  // shift and capture
  // scan_in changes and scan_out is read at the falling edge of the chain's clock. After rising
  // edge n, scan_out holds the bit that went in ahead of edge n - length + 1.

  bit observed[CHAINS][MAX_CYCLES];
  bit [CHAINS-1:0] done;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    localparam int CYCLES = CHAIN_LENGTH[chain] + PATTERN_BITS + SLACK_CYCLES;
    int   edges = 0;
    logic data = 1'b0;

    assign scan_in[chain] = data;

    always @(negedge clocks[CHAIN_CLOCK[chain]]) begin
      if (edges < CYCLES) begin
        observed[chain][edges] = scan_out[chain];
        data <= edges < PATTERN_BITS ? PATTERN[chain][edges] : 1'b0;
        edges++;
      end else begin
        done[chain] = 1'b1;
      end
    end
  end

  // compare

  function automatic int mismatches(int chain, int latency);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (observed[chain][latency + bit_index] != PATTERN[chain][bit_index]) count++;
    end
    return count;
  endfunction

  int failed;

  initial begin
    wait (&done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int    length = CHAIN_LENGTH[chain];
      automatic int    errors = mismatches(chain, length);
      automatic int    found = -1;
      automatic string result = "pass";

      if (errors != 0) begin
        for (int latency = 0; latency <= length + SLACK_CYCLES && found < 0; latency++) begin
          if (mismatches(chain, latency) == 0) found = latency;
        end
        if (found >= 0) begin
          result = $sformatf("fail, returned after %0d cycles", found);
        end else begin
          result = $sformatf("fail, %0d of %0d bits wrong", errors, PATTERN_BITS);
        end
      end else if (CHAIN_FAULT[chain] != "") begin
        result = "fail";
      end
      if (CHAIN_FAULT[chain] != "") result = {result, " (", CHAIN_FAULT[chain], ")"};
      if (result != "pass") failed++;
      $display("chain %2d  %-13s  length %4d  %s", chain, CLOCK_NAME[CHAIN_CLOCK[chain]], length, result);
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  initial begin
    #(40.0 * (MAX_CYCLES + 4));
    $display("SCAN FAIL time-out, shift not finished");
    $finish;
  end

endmodule
