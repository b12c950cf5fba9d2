// ============================================================================
// sbuf_read_cmd.sv
// Read pointers, read-busy mask and collisions
// ============================================================================

module sbuf_read_cmd (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  rd_valid,
  input  logic [47:0] rd_ptr,

  output logic [15:0] busy,
  output logic [3:0]  collision,

  output logic [3:0]  read_valid,
  output logic [15:0] read_bank,
  output logic [31:0] read_addr,

  input  logic [3:0]  served,
  output logic [15:0] read_fix,
  output logic [3:0]  freeread
);

  localparam int LANES = 4;
  localparam int CARRY = 5;

  // --------------------------------------------------------------------------
  // Decode at the ports
  // --------------------------------------------------------------------------

  logic [LANES-1:0][3:0]  port_bank;
  logic [LANES-1:0][7:0]  port_addr;
  logic [LANES-1:0]       port_lost;
  logic [LANES-1:0]       port_winner;
  logic [15:0]            busy_next;

  always_comb begin
    busy_next = '0;
    for (int l = 0; l < LANES; l++) begin
      port_bank[l] = rd_ptr[12*l+8 +: 4];
      port_addr[l] = rd_ptr[12*l   +: 8];
      busy_next    = busy_next | ({16{rd_valid[l]}} & (16'd1 << port_bank[l]));
    end
  end

  // Lowest lane wins
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      port_lost[l] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (k < l) begin
          port_lost[l] = port_lost[l] | (rd_valid[k] & (port_bank[k] == port_bank[l]));
        end
      end
      port_lost[l]   = port_lost[l] & rd_valid[l];
      port_winner[l] = rd_valid[l] & ~port_lost[l];
    end
  end

  // --------------------------------------------------------------------------
  // P register
  // --------------------------------------------------------------------------

  logic [LANES-1:0]      p_valid;
  logic [LANES-1:0][3:0] p_bank;
  logic [LANES-1:0][7:0] p_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid   <= '0;
      collision <= '0;
      busy      <= '0;
    end else begin
      p_valid   <= port_winner;
      collision <= port_lost;
      busy      <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    p_bank <= port_bank;
    p_addr <= port_addr;
  end

  // --------------------------------------------------------------------------
  // M register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= p_bank;
    read_addr <= p_addr;
  end

  // --------------------------------------------------------------------------
  // Carry to the return stage
  // --------------------------------------------------------------------------

  // Five stages bring each read from M level with the return station's
  // served bits (S, T, B, O and R).
  logic [CARRY-1:0][LANES-1:0]      carry_valid;
  logic [CARRY-1:0][LANES-1:0][3:0] carry_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= '0;
    end else begin
      carry_valid <= {carry_valid[CARRY-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    carry_bank <= {carry_bank[CARRY-2:0], read_bank};
  end

  // --------------------------------------------------------------------------
  // Reads not served
  // --------------------------------------------------------------------------

  always_comb begin
    read_fix = '0;
    for (int l = 0; l < LANES; l++) begin
      freeread[l] = carry_valid[CARRY-1][l] & ~served[l];
      read_fix    = read_fix | ({16{freeread[l]}} & (16'd1 << carry_bank[CARRY-1][l]));
    end
  end

endmodule
