// ============================================================================
// sbuf_egress.sv
// North and south read data combined at the egress ports
// ============================================================================

module sbuf_egress (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    north_valid,
  input  logic [1023:0] north_data,
  input  logic [3:0]    south_valid,
  input  logic [1023:0] south_data,

  output logic [3:0]    eg_valid,
  output logic [1023:0] eg_data
);

  localparam int LANES = 4;

  logic [LANES-1:0][255:0] combined;

  // AND-OR under valid bits
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      combined[l] = ({256{north_valid[l]}} & north_data[256*l +: 256])
                  | ({256{south_valid[l]}} & south_data[256*l +: 256]);
    end
  end

  // E register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= '0;
    end else begin
      eg_valid <= north_valid | south_valid;
    end
  end

  always_ff @(posedge clk) begin
    eg_data <= combined;
  end

endmodule
