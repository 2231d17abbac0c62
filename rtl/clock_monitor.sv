module clock_monitor #(
  parameter int STOP_CYCLES = 16,
  parameter int RUN_CYCLES  = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic toggle,
  output logic edge_seen,
  output logic held,
  output logic hold,
  output logic stop_event
);

  localparam int SILENCE_BITS = $clog2(STOP_CYCLES + 1);
  localparam int RUN_BITS = $clog2(RUN_CYCLES + 1);

  logic                    toggle_sync;
  logic                    port_running;
  logic                    seen_since_reset;
  logic                    toggle_last;
  logic [SILENCE_BITS-1:0] silence;
  logic [RUN_BITS-1:0]     running;
  logic                    stopped;
  logic                    run_done;
  logic                    running_load;
  logic                    running_clk;

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  // a port reset also silences the toggle; the hold it causes is not counted as a stop
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_port_reset_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (1'b1),
    .q     (port_running)
  );

  assign edge_seen = toggle_sync ^ toggle_last;
  assign stopped = (silence == SILENCE_BITS'(STOP_CYCLES));
  assign run_done = (running == RUN_BITS'(RUN_CYCLES));

  // cycles of toggling since the stop
  assign running_load = stopped | ~run_done;

  clock_gate u_running_gate (
    .clk         (clk),
    .enable      (running_load),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      running <= stopped ? '0 : running + 1'b1;
    end
  end

  // starts held, to release the domain only after its clock has been seen running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last <= 1'b0;
      silence <= SILENCE_BITS'(STOP_CYCLES);
      held <= 1'b1;
      seen_since_reset <= 1'b0;
      stop_event <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;

      // cycles since the last toggle
      // A port reset holds the domain at once and counts as silence, so the hold that follows it
      // joins the reset. Left to the toggle alone, a short reset could reach the threshold only
      // after the domain had left reset, and reset it a second time.
      if (!port_running) begin
        silence <= SILENCE_BITS'(STOP_CYCLES);
      end else if (edge_seen) begin
        silence <= '0;
      end else if (!stopped) begin
        silence <= silence + 1'b1;
      end

      // hold
      if (stopped || !port_running) begin
        held <= 1'b1;
      end else if (run_done) begin
        held <= 1'b0;
      end

      if (!port_running) begin
        seen_since_reset <= 1'b0;
      end else if (edge_seen) begin
        seen_since_reset <= 1'b1;
      end

      stop_event <= stopped & ~held & seen_since_reset;
    end
  end

  assign hold = held & ~scan_mode;

endmodule
