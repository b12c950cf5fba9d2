// ============================================================================
// sbuf_matcher.sv
// One-cycle bank choice, fill counts and lane occupancy
// ============================================================================

module sbuf_matcher (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  busy,
  input  logic [15:0]  read_fix,
  input  logic [15:0]  write_fix,
  input  logic [3:0]   held_one,
  input  logic [3:0]   held_two,

  output logic [3:0]   occupied,
  output logic [3:0]   grant_valid,
  output logic [15:0]  grant_bank,

  output logic [143:0] fill_count,
  output logic [15:0]  full
);

  localparam int BANKS     = 16;
  localparam int LANES     = 4;
  localparam int LEVELS    = 4;
  localparam int POSITIONS = BANKS * LEVELS;
  localparam int GROUPS    = POSITIONS / 4;

  // A tally counts set bits up to four as a thermometer code, bit k meaning
  // more than k, so comparing two tallies needs no adder.
  typedef logic [3:0] tally_t;

  function automatic tally_t tally_sum(input tally_t a, input tally_t b);
    logic [4:0] x;
    logic [4:0] y;
    tally_t     sum;
    x = {a, 1'b1};
    y = {b, 1'b1};
    for (int k = 1; k <= 4; k++) begin
      sum[k-1] = 1'b0;
      for (int i = 0; i <= k; i++) begin
        sum[k-1] = sum[k-1] | (x[i] & y[k-i]);
      end
    end
    return sum;
  endfunction

  function automatic tally_t tally_bit(input logic x);
    return {3'b000, x};
  endfunction

  function automatic logic tally_equals(input tally_t t, input int k);
    logic [4:0] x;
    x = {t, 1'b1};
    return x[k] & ~x[k+1];
  endfunction

  // --------------------------------------------------------------------------
  // Eligible banks in level order
  // --------------------------------------------------------------------------

  // Bank b stands at position 16*v + b when its coarse level is v.
  logic [BANKS*LEVELS-1:0] level;
  logic [POSITIONS-1:0]    order;

  for (genvar v = 0; v < LEVELS; v++) begin : g_order_level
    for (genvar b = 0; b < BANKS; b++) begin : g_order_bank
      assign order[BANKS*v+b] = level[LEVELS*b+v] & ~busy[b] & ~full[b];
    end
  end

  // --------------------------------------------------------------------------
  // Saturating prefix count
  // --------------------------------------------------------------------------

  tally_t [POSITIONS-1:0] inside_group;
  tally_t [GROUPS-1:0]    group_total;
  tally_t [GROUPS-1:0]    group_ahead;
  tally_t [POSITIONS-1:0] ahead;
  tally_t                 eligible_total;

  // Within groups of four
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    tally_t low_pair;
    tally_t high_pair;

    assign low_pair            = tally_sum(tally_bit(order[4*g]), tally_bit(order[4*g+1]));
    assign high_pair           = tally_sum(tally_bit(order[4*g+2]), tally_bit(order[4*g+3]));
    assign inside_group[4*g]   = '0;
    assign inside_group[4*g+1] = tally_bit(order[4*g]);
    assign inside_group[4*g+2] = low_pair;
    assign inside_group[4*g+3] = tally_sum(low_pair, tally_bit(order[4*g+2]));
    assign group_total[g]      = tally_sum(low_pair, high_pair);
  end

  // Across groups, four doubling steps
  for (genvar s = 0; s <= 4; s++) begin : g_scan
    localparam int DISTANCE = (2 ** s) / 2;

    tally_t [GROUPS-1:0] through;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (s == 0) begin : g_first
        assign through[g] = group_total[g];
      end else if (g >= DISTANCE) begin : g_add
        assign through[g] = tally_sum(g_scan[s-1].through[g], g_scan[s-1].through[g-DISTANCE]);
      end else begin : g_keep
        assign through[g] = g_scan[s-1].through[g];
      end
    end
  end

  assign group_ahead[0] = '0;
  assign eligible_total = g_scan[4].through[GROUPS-1];

  for (genvar g = 1; g < GROUPS; g++) begin : g_group_ahead
    assign group_ahead[g] = g_scan[4].through[g-1];
  end

  for (genvar i = 0; i < POSITIONS; i++) begin : g_ahead
    assign ahead[i] = tally_sum(group_ahead[i/4], inside_group[i]);
  end

  // --------------------------------------------------------------------------
  // Occupied lanes
  // --------------------------------------------------------------------------

  tally_t                occupied_total;
  logic [LANES-1:0][3:0] lane_rank;

  assign occupied_total = tally_sum(tally_sum(tally_bit(occupied[0]), tally_bit(occupied[1])),
                                    tally_sum(tally_bit(occupied[2]), tally_bit(occupied[3])));

  // Lanes below each lane that hold a cell
  tally_t [LANES-1:0] below;

  assign below[0] = '0;
  assign below[1] = tally_bit(occupied[0]);
  assign below[2] = tally_sum(tally_bit(occupied[0]), tally_bit(occupied[1]));
  assign below[3] = tally_sum(tally_sum(tally_bit(occupied[0]), tally_bit(occupied[1])), tally_bit(occupied[2]));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_rank
    assign lane_rank[l] = {below[l][2:0], 1'b1} & ~below[l];
  end

  // --------------------------------------------------------------------------
  // Bank grants
  // --------------------------------------------------------------------------

  // A position is taken when fewer eligible banks stand ahead of it than lanes
  // are occupied. Its bank's count follows this signal and not the lane
  // grants, which keeps the encoders off the count path.
  logic [POSITIONS-1:0] taken;
  logic [BANKS-1:0]     bank_grant;

  for (genvar i = 0; i < POSITIONS; i++) begin : g_taken
    assign taken[i] = order[i] & |(~ahead[i] & occupied_total);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_grant
    assign bank_grant[b] = taken[b] | taken[BANKS+b] | taken[2*BANKS+b] | taken[3*BANKS+b];
  end

  // --------------------------------------------------------------------------
  // Lane grants
  // --------------------------------------------------------------------------

  logic [3:0][3:0]       pick_bank;
  logic [LANES-1:0]      lane_grant;
  logic [LANES-1:0][3:0] lane_bank;

  // Bank standing k-th in the order
  for (genvar k = 0; k < 4; k++) begin : g_pick
    logic [POSITIONS-1:0] hit;

    for (genvar i = 0; i < POSITIONS; i++) begin : g_position
      assign hit[i] = order[i] & tally_equals(ahead[i], k);
    end

    // Each mask holds the positions whose bank number has that bit set.
    assign pick_bank[k] = {|(hit & 64'hFF00_FF00_FF00_FF00),
                           |(hit & 64'hF0F0_F0F0_F0F0_F0F0),
                           |(hit & 64'hCCCC_CCCC_CCCC_CCCC),
                           |(hit & 64'hAAAA_AAAA_AAAA_AAAA)};
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_grant[l] = occupied[l] & |(lane_rank[l] & eligible_total);
    assign lane_bank[l]  = ({4{lane_rank[l][0]}} & pick_bank[0])
                         | ({4{lane_rank[l][1]}} & pick_bank[1])
                         | ({4{lane_rank[l][2]}} & pick_bank[2])
                         | ({4{lane_rank[l][3]}} & pick_bank[3]);
  end

  // --------------------------------------------------------------------------
  // Count update
  // --------------------------------------------------------------------------

  // Both outcomes of every bank are formed from its registered count and the
  // corrections, and the late grant only selects between them. A grant never
  // meets busy, and the two corrections never meet.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [8:0]        count;
    logic [LEVELS-1:0] bank_level;
    logic              bank_full;
    logic [8:0]        count_base;
    logic [8:0]        count_plus;
    logic [LEVELS-1:0] level_base;
    logic [LEVELS-1:0] level_plus;
    logic [1:0]        correction;
    logic [2:0]        change;

    assign correction = {read_fix[b], write_fix[b]};
    assign change     = {read_fix[b], write_fix[b], busy[b]};

    always_comb begin
      case (change)
        3'b001:  count_base = count - 9'd1;
        3'b010:  count_base = count - 9'd1;
        3'b011:  count_base = count - 9'd2;
        3'b100:  count_base = count + 9'd1;
        default: count_base = count;
      endcase
      case (correction)
        2'b10:   count_plus = count + 9'd2;
        2'b01:   count_plus = count;
        default: count_plus = count + 9'd1;
      endcase
    end

    assign level_base = 4'b0001 << count_base[7:6];
    assign level_plus = 4'b0001 << count_plus[7:6];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count      <= '0;
        bank_level <= 4'b0001;
        bank_full  <= 1'b0;
      end else if (bank_grant[b]) begin
        count      <= count_plus;
        bank_level <= level_plus;
        bank_full  <= count_plus[8];
      end else begin
        count      <= count_base;
        bank_level <= level_base;
        bank_full  <= count_base[8];
      end
    end

    assign fill_count[9*b +: 9] = count;
    assign level[LEVELS*b +: 4] = bank_level;
    assign full[b]              = bank_full;
  end

  // --------------------------------------------------------------------------
  // Grant register and occupancy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      occupied    <= '0;
    end else begin
      grant_valid <= lane_grant;
      occupied    <= held_two | (held_one & ~lane_grant);
    end
  end

  always_ff @(posedge clk) begin
    grant_bank <= lane_bank;
  end

endmodule
