// ============================================================================
// sbuf_ring_node.sv
// Ring forwarding and register handshake to the core
// ============================================================================

module sbuf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_core_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    FRAME_SKIP    = 2'd0,
    FRAME_HEADER  = 2'd1,
    FRAME_FORWARD = 2'd2,
    FRAME_TAKE    = 2'd3
  } frame_t;

  // Ring domain
  logic        in_valid;
  logic [31:0] in_data;
  frame_t      frame;
  frame_t      frame_next;
  logic        header_beat;
  logic        header_here;
  logic        take_header;
  logic        take_data;
  logic        forward_header;
  logic        forward_data;
  logic        forward_beat;
  logic [31:0] forward_value;
  logic        ring_side_ok;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_toggle;
  logic        pending;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_arrived;
  logic        answer;
  logic        refused;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        reply_due;
  logic        reply_fault;
  logic        reply_start;
  logic [31:0] reply_header;
  logic        reply_data_next;
  logic        reply_guard;
  logic        reply_window;
  logic        out_valid;
  logic [31:0] out_data;

  // Core domain
  logic        core_side_ok;
  logic        request_sync;
  logic        request_seen;
  logic        request_arrived;
  logic        ack_toggle;
  logic        core_reply_error;
  logic [31:0] core_reply_data;

  // ==========================================================================
  // Ring input register
  // ==========================================================================

  // The valid bit is left out of reset on purpose. The first beat seen after
  // a ring reset is then a real one, so the tail of a message cut by the
  // reset can never pass for a header.
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data  <= ring_in_data;
  end

  // ==========================================================================
  // Message framing
  // ==========================================================================

  // Beat decode
  assign header_beat    = in_valid & (frame == FRAME_HEADER);
  assign header_here    = ~in_data[31] & (in_data[29:25] == 5'd0);
  assign reply_window   = reply_data_next | reply_guard;
  assign take_header    = header_beat & header_here & ~pending & ~reply_window;
  assign forward_header = header_beat & ~header_here & ~reply_window;
  assign forward_data   = in_valid & (frame == FRAME_FORWARD);
  assign take_data      = in_valid & (frame == FRAME_TAKE);
  assign forward_beat   = forward_header | forward_data;

  // Frame state
  always_comb begin
    if (!in_valid) begin
      frame_next = FRAME_HEADER;
    end else if (take_header) begin
      frame_next = FRAME_TAKE;
    end else if (forward_header) begin
      frame_next = FRAME_FORWARD;
    end else begin
      frame_next = FRAME_SKIP;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame <= FRAME_SKIP;
    end else begin
      frame <= frame_next;
    end
  end

  // Request hop count lowered
  always_comb begin
    forward_value = in_data;
    if (header_beat && !in_data[31]) begin
      forward_value[29:25] = in_data[29:25] - 5'd1;
    end
  end

  // ==========================================================================
  // Held request
  // ==========================================================================

  assign ring_side_ok = ring_rst_n & core_rst_ring_n;

  // Qualified request data
  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      request_write <= in_data[30];
      request_addr  <= in_data[7:0];
    end
    if (take_data) begin
      request_wdata <= in_data;
    end
  end

  // Request toggle
  always_ff @(posedge ring_clk) begin
    if (!ring_side_ok) begin
      request_toggle <= 1'b0;
    end else if (take_data) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Pending flag, ring reset only
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (take_data) begin
      pending <= 1'b1;
    end else if (reply_start) begin
      pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Reply from the core
  // ==========================================================================

  sbuf_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // The edge detector follows the synchronizer through every reset, so a
  // toggle that a reset moves is absorbed rather than taken for an answer.
  always_ff @(posedge ring_clk) begin
    ack_seen <= ack_sync;
  end

  assign ack_arrived = (ack_sync ^ ack_seen) & pending & ring_side_ok;

  // Answer from the core
  always_ff @(posedge ring_clk) begin
    if (!ring_side_ok) begin
      answer <= 1'b0;
    end else if (ack_arrived) begin
      answer <= 1'b1;
    end else if (reply_start) begin
      answer <= 1'b0;
    end
  end

  // Qualified capture of the core reply
  always_ff @(posedge ring_clk) begin
    if (ack_arrived) begin
      reply_error <= core_reply_error;
      reply_data  <= core_reply_data;
    end else if (reply_start && reply_fault) begin
      reply_data  <= 32'd0;
    end
  end

  // ==========================================================================
  // Reply start
  // ==========================================================================

  // A request that meets the core reset is refused, and the flag outlives the
  // reset. A data beat taken in the last cycle of the reset leaves the toggle
  // at rest, so no answer would ever come for it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
    end else if (reply_start) begin
      refused <= 1'b0;
    end else if ((pending || take_data) && !core_rst_ring_n) begin
      refused <= 1'b1;
    end
  end

  // The core reset is answered at once with the error flag, ahead of an
  // answer that came back in the same cycle.
  assign reply_due   = pending & (answer | refused | ~core_rst_ring_n);
  assign reply_fault = refused | ~core_rst_ring_n | reply_error;

  // The reply waits for an idle output slot and a beat that is not forwarded.
  // Headers that arrive for its data and guard slots are dropped whole.
  assign reply_start = reply_due & ~out_valid & ~forward_beat;

  assign reply_header = {1'b1, request_write, 5'd0, reply_fault, 16'd0, request_addr};

  // ==========================================================================
  // Ring output register
  // ==========================================================================

  // Valid and reply phase
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid       <= 1'b0;
      reply_data_next <= 1'b0;
      reply_guard     <= 1'b0;
    end else begin
      out_valid       <= reply_start | reply_data_next | forward_beat;
      reply_data_next <= reply_start;
      reply_guard     <= reply_data_next;
    end
  end

  // Beat select
  always_ff @(posedge ring_clk) begin
    if (reply_start) begin
      out_data <= reply_header;
    end else if (reply_data_next) begin
      out_data <= reply_data;
    end else begin
      out_data <= forward_value;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data  = out_data;

  // ==========================================================================
  // Core half of the handshake
  // ==========================================================================

  assign core_side_ok = core_rst_n & ring_rst_core_n;

  sbuf_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // Masked while either reset copy is low, so a toggle moved by the ring
  // reset never becomes a register access.
  assign request_arrived = (request_sync ^ request_seen) & core_side_ok;

  always_ff @(posedge clk) begin
    if (!core_side_ok) begin
      reg_req <= 1'b0;
    end else begin
      reg_req <= request_arrived;
    end
  end

  // Qualified capture of the held request
  always_ff @(posedge clk) begin
    if (request_arrived) begin
      reg_write <= request_write;
      reg_addr  <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  // Reply held while the toggle crosses
  always_ff @(posedge clk) begin
    if (reg_ack) begin
      core_reply_error <= reg_error;
      core_reply_data  <= reg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_side_ok) begin
      ack_toggle <= 1'b0;
    end else if (reg_ack) begin
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
