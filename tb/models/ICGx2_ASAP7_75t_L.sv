// ============================================================================
// ICGx2_ASAP7_75t_L.sv
// Behavioral model of the kit's integrated clock gate, for check-fill
// ============================================================================
//
// The enable and the test enable are latched while the clock is low, and the
// gated clock is the clock ANDed with the latched enable.

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
