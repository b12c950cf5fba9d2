// ============================================================================
// sbuf_pointer_return.sv
// Write tags joined to allocated addresses
// ============================================================================

module sbuf_pointer_return (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  write_valid,
  input  logic [15:0] write_bank,
  input  logic [63:0] write_tag,

  input  logic [3:0]  north_alloc_valid,
  input  logic [31:0] north_alloc_addr,
  input  logic [3:0]  south_alloc_valid,
  input  logic [31:0] south_alloc_addr,

  output logic [3:0]  pr_valid,
  output logic [47:0] pr_ptr,
  output logic [63:0] pr_tag,

  output logic [15:0] write_fix,
  output logic [3:0]  writedrop
);

  localparam int LANES = 4;
  localparam int CARRY = 5;

  // --------------------------------------------------------------------------
  // Carry to the return stage
  // --------------------------------------------------------------------------

  logic [CARRY-1:0][LANES-1:0]       carry_valid;
  logic [CARRY-1:0][LANES-1:0][3:0]  carry_bank;
  logic [CARRY-1:0][LANES-1:0][15:0] carry_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[CARRY-2:0], write_valid};
    end
  end

  always_ff @(posedge clk) begin
    carry_bank <= {carry_bank[CARRY-2:0], write_bank};
    carry_tag  <= {carry_tag[CARRY-2:0], write_tag};
  end

  // --------------------------------------------------------------------------
  // Allocated addresses
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      alloc_valid;
  logic [LANES-1:0][7:0] alloc_addr;
  logic [LANES-1:0]      stored;

  always_comb begin
    write_fix = '0;
    for (int l = 0; l < LANES; l++) begin
      alloc_valid[l] = north_alloc_valid[l] | south_alloc_valid[l];
      alloc_addr[l]  = ({8{north_alloc_valid[l]}} & north_alloc_addr[8*l +: 8])
                     | ({8{south_alloc_valid[l]}} & south_alloc_addr[8*l +: 8]);
      stored[l]      = carry_valid[CARRY-1][l] & alloc_valid[l];
      writedrop[l]   = carry_valid[CARRY-1][l] & ~alloc_valid[l];
      write_fix      = write_fix | ({16{writedrop[l]}} & (16'd1 << carry_bank[CARRY-1][l]));
    end
  end

  // --------------------------------------------------------------------------
  // E register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pr_valid <= '0;
    end else begin
      pr_valid <= stored;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      pr_ptr[12*l +: 12] <= {carry_bank[CARRY-1][l], alloc_addr[l]};
    end
    pr_tag <= carry_tag[CARRY-1];
  end

endmodule
