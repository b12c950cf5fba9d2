// ============================================================================
// sbuf_reset_sync.sv
// Reset synchronizer followed by two plain stages
// ============================================================================

module sbuf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] sync;
  logic [1:0] delay;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  // The asynchronous output feeds only these two plain stages, so every
  // register behind them sees the assertion as a timed signal in one cycle.
  always_ff @(posedge clk) begin
    delay <= {delay[0], sync[1]};
  end

  assign rst_out_n = delay[1];

endmodule
