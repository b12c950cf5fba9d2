// ============================================================================
// sbuf_regs.sv
// Identifier, status, fill and event counter registers
// ============================================================================

module sbuf_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic [143:0] fill_count,
  input  logic [15:0]  full,
  input  logic [3:0]   occupancy,
  input  logic [3:0]   ev_written,
  input  logic [3:0]   ev_read,
  input  logic [3:0]   ev_nocredit,
  input  logic [3:0]   ev_collision,
  input  logic [3:0]   ev_freeread,
  input  logic [3:0]   ev_writedrop
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [3:0]  PAGE_FILL    = 4'h1;
  localparam logic [3:0]  PAGE_COUNTER = 4'h2;
  localparam logic [31:0] ID_VALUE     = 32'h5BF0_0001;

  // Counter index is the offset from 0x20
  localparam int COUNTERS       = 15;
  localparam int WRITTEN_BASE   = 0;
  localparam int READ_BASE      = 4;
  localparam int NOCREDIT_BASE  = 8;
  localparam int COLLISION_SLOT = 12;
  localparam int FREEREAD_SLOT  = 13;
  localparam int WRITEDROP_SLOT = 14;

  logic [3:0]                written_event;
  logic [3:0]                read_event;
  logic [3:0]                nocredit_event;
  logic [3:0]                collision_event;
  logic [3:0]                freeread_event;
  logic [3:0]                writedrop_event;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_load;
  logic [31:0]               scratch;
  logic [3:0]                page;
  logic [3:0]                offset;
  logic                      counter_hit;
  logic                      hit;
  logic                      writable;
  logic                      error;
  logic [31:0]               read_value;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Event inputs registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_event   <= 4'd0;
      read_event      <= 4'd0;
      nocredit_event  <= 4'd0;
      collision_event <= 4'd0;
      freeread_event  <= 4'd0;
      writedrop_event <= 4'd0;
    end else begin
      written_event   <= ev_written;
      read_event      <= ev_read;
      nocredit_event  <= ev_nocredit;
      collision_event <= ev_collision;
      freeread_event  <= ev_freeread;
      writedrop_event <= ev_writedrop;
    end
  end

  // Increment per counter
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      increment[WRITTEN_BASE + l]  = {2'd0, written_event[l]};
      increment[READ_BASE + l]     = {2'd0, read_event[l]};
      increment[NOCREDIT_BASE + l] = {2'd0, nocredit_event[l]};
    end
    increment[COLLISION_SLOT] = 3'(collision_event[0]) + 3'(collision_event[1])
                              + 3'(collision_event[2]) + 3'(collision_event[3]);
    increment[FREEREAD_SLOT]  = 3'(freeread_event[0]) + 3'(freeread_event[1])
                              + 3'(freeread_event[2]) + 3'(freeread_event[3]);
    increment[WRITEDROP_SLOT] = 3'(writedrop_event[0]) + 3'(writedrop_event[1])
                              + 3'(writedrop_event[2]) + 3'(writedrop_event[3]);
  end

  // A register write wins over the count of its cycle
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_load[i] = reg_req & reg_write & (page == PAGE_COUNTER) & (offset == 4'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (counter_load[i]) begin
        counter[i] <= reg_wdata;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

  // ==========================================================================
  // Scratch register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (reg_req && reg_write && reg_addr == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  // ==========================================================================
  // Address decode and read
  // ==========================================================================

  assign page        = reg_addr[7:4];
  assign offset      = reg_addr[3:0];
  assign counter_hit = (page == PAGE_COUNTER) & (offset != 4'hF);

  always_comb begin
    hit        = 1'b1;
    writable   = 1'b0;
    read_value = 32'd0;
    if (reg_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (reg_addr == ADDR_SCRATCH) begin
      writable   = 1'b1;
      read_value = scratch;
    end else if (reg_addr == ADDR_STATUS) begin
      read_value = {12'd0, occupancy, full};
    end else if (page == PAGE_FILL) begin
      read_value = {23'd0, fill_count[9 * offset +: 9]};
    end else if (counter_hit) begin
      writable   = 1'b1;
      read_value = counter[offset];
    end else begin
      hit        = 1'b0;
    end
  end

  assign error = ~hit | (reg_write & ~writable);

  // ==========================================================================
  // Reply register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  // Writes and refused reads return zero
  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_error <= error;
      reg_rdata <= (reg_write | error) ? 32'd0 : read_value;
    end
  end

endmodule
