// ============================================================================
// sbuf_station.sv
// One register stage of valid bits and gated data
// ============================================================================

module sbuf_station #(
  parameter int VALID_WIDTH = 8,
  parameter int DATA_WIDTH  = 1056
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [VALID_WIDTH-1:0] valid_in,
  input  logic [DATA_WIDTH-1:0]  data_in,

  output logic [VALID_WIDTH-1:0] valid_out,
  output logic [DATA_WIDTH-1:0]  data_out
);

  logic data_clk;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // Gated data
  sbuf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|valid_in),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
