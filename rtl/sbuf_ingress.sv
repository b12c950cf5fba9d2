// ============================================================================
// sbuf_ingress.sv
// Ingress port, credits and cell buffer of one lane
// ============================================================================

module sbuf_ingress #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         ig_valid,
  input  logic [255:0] ig_data,
  input  logic [15:0]  ig_tag,
  output logic         ig_credit,

  input  logic         occupied,
  input  logic         granted,
  output logic         held_one,
  output logic         held_two,
  output logic         nocredit,

  output logic [255:0] cell_data,
  output logic [15:0]  cell_tag
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int CELL_WIDTH  = 272;

  // The internal reset ends four edges after rst_n is sampled high, so the
  // start count reads 26 in cycle 31 and the credit pin is high from cycle 32.
  localparam int FIRST_CREDIT = 26;
  localparam int START_END    = FIRST_CREDIT + DEPTH;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         port_valid;
  logic [255:0] port_data;
  logic [15:0]  port_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ig_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ig_data;
    port_tag  <= ig_tag;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [5:0]             start_count;
  logic                   initial_credit;
  logic                   credit_next;
  logic [COUNT_WIDTH-1:0] outstanding;
  logic                   accept;

  assign initial_credit = (start_count >= 6'(FIRST_CREDIT)) & (start_count != 6'(START_END));
  assign credit_next    = granted | initial_credit;
  assign accept         = port_valid & (outstanding != '0);
  assign nocredit       = port_valid & (outstanding == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
      ig_credit   <= 1'b0;
      outstanding <= '0;
    end else begin
      if (start_count != 6'(START_END)) begin
        start_count <= start_count + 6'd1;
      end
      ig_credit   <= credit_next;
      outstanding <= outstanding + COUNT_WIDTH'(credit_next) - COUNT_WIDTH'(accept);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer pointers
  // --------------------------------------------------------------------------

  // The head entry stays until the cycle after its grant, when the grant
  // register reaches this buffer, so the entry after the head is taken while
  // the grant register is set.
  logic [DEPTH-1:0]       write_select;
  logic [DEPTH-1:0]       head_select;
  logic [DEPTH-1:0]       next_select;
  logic [DEPTH-1:0]       take_select;
  logic [COUNT_WIDTH-1:0] entries;
  logic [COUNT_WIDTH-1:0] entries_next;

  assign next_select  = {head_select[DEPTH-2:0], head_select[DEPTH-1]};
  assign take_select  = granted ? next_select : head_select;
  // The held flags still count a cell the matcher grants in this cycle. The
  // matcher takes its own grant off when it registers occupancy.
  assign entries_next = entries + COUNT_WIDTH'(accept) - COUNT_WIDTH'(granted);
  assign held_one     = entries_next != '0;
  assign held_two     = entries_next > COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      head_select  <= DEPTH'(1);
      entries      <= '0;
    end else begin
      if (accept) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (granted) begin
        head_select <= next_select;
      end
      entries <= entries_next;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][CELL_WIDTH-1:0] stored;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [CELL_WIDTH-1:0] entry;

    sbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {port_tag, port_data};
    end

    assign stored[i] = entry;
  end

  // --------------------------------------------------------------------------
  // M data register
  // --------------------------------------------------------------------------

  logic [CELL_WIDTH-1:0] taken;
  logic                  cell_clk;

  always_comb begin
    taken = '0;
    for (int i = 0; i < DEPTH; i++) begin
      taken = taken | ({CELL_WIDTH{take_select[i]}} & stored[i]);
    end
  end

  sbuf_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (occupied),
    .test_enable (test_enable),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_tag  <= taken[CELL_WIDTH-1:256];
    cell_data <= taken[255:0];
  end

endmodule
