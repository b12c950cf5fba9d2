// ============================================================================
// sbuf_fill_check.sv
// Fill counts against bitmaps, bound into the slice for RTL runs only
// ============================================================================
//
// Each bank's fill count in the matcher must equal the number of set bits of
// its bitmap in the tile whenever no grant, read or correction of that bank
// is in flight (Figurine-SBUF Plan, section 3.5). The counts stand in the
// slice and the bitmaps inside the tiles, so this checker reaches into both
// by hierarchical name. Only the RTL has those names: the checker is compiled
// by check-fill (checks/sims.mk) alone, and the sign-off's bench, gate-level
// and mutant runs never read this file.
//
// A bank is compared in a cycle when, in that cycle and the HISTORY cycles
// before it, the matcher granted it no write, no read made it busy, no
// command to it stood at M and no correction reached it. A command at M in
// cycle c changes its bitmap at the end of cycle c + 2, and its correction
// lands at the end of cycle c + 5. Comparisons start SETTLE cycles after the
// core reset rises, since the tile registers its reset once more.
//
// +fill_fault_bank=B +fill_fault_cycle=N adds one to bank B's fill count
// register in core cycle N: the bad input that the check must report.

module sbuf_fill_check #(
  parameter int BANKS   = 16,
  parameter int HISTORY = 5,
  parameter int SETTLE  = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  core_rst_n,
  input logic [BANKS-1:0]      bank_grant,
  input logic [BANKS-1:0]      busy,
  input logic [BANKS-1:0]      write_banks,
  input logic [BANKS-1:0]      read_banks,
  input logic [BANKS-1:0]      read_fix,
  input logic [BANKS-1:0]      write_fix,
  input logic [9*BANKS-1:0]    fill_count,
  input logic [BANKS-1:0][8:0] bitmap_count
);

  logic [BANKS-1:0]              touched;
  logic [HISTORY-1:0][BANKS-1:0] history;
  logic [BANKS-1:0]              quiet;
  int                            settled;
  int                            cycle;
  longint                        compared [BANKS];
  longint                        compared_nonzero;
  longint                        mismatches;
  int                            fault_bank;
  int                            fault_cycle;

  assign touched = bank_grant | busy | write_banks | read_banks | read_fix | write_fix;

  always_comb begin
    quiet = ~touched;
    for (int s = 0; s < HISTORY; s++) begin
      quiet = quiet & ~history[s];
    end
  end

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      compared[b] = 0;
    end
    compared_nonzero = 0;
    mismatches       = 0;
    cycle            = 0;
    settled          = 0;
    fault_bank       = -1;
    fault_cycle      = -1;
    void'($value$plusargs("fill_fault_bank=%d", fault_bank));
    void'($value$plusargs("fill_fault_cycle=%d", fault_cycle));
  end

  always_ff @(posedge clk) begin
    cycle   <= cycle + 1;
    history <= {history[HISTORY-2:0], touched};
    if (!(rst_n && core_rst_n)) begin
      settled <= 0;
    end else if (settled < SETTLE) begin
      settled <= settled + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && core_rst_n && settled >= SETTLE) begin
      for (int b = 0; b < BANKS; b++) begin
        if (quiet[b]) begin
          compared[b] <= compared[b] + 1;
          if (fill_count[9*b +: 9] != 9'd0) begin
            compared_nonzero <= compared_nonzero + 1;
          end
          if (fill_count[9*b +: 9] != bitmap_count[b]) begin
            mismatches <= mismatches + 1;
            $error("fill count of bank %0d is %0d, its bitmap holds %0d (core cycle %0d)",
                   b, fill_count[9*b +: 9], bitmap_count[b], cycle);
          end
        end
      end
    end
  end

  // The bad input: the count register of one bank is raised by one for a
  // cycle and then left to the matcher, which carries the error on.
  for (genvar b = 0; b < BANKS; b++) begin : g_fault
    initial begin
      if (fault_bank == b && fault_cycle >= 0) begin
        wait (cycle == fault_cycle);
        @(negedge clk);
        force u_matcher.g_bank[b].count = u_matcher.g_bank[b].count + 9'd1;
        @(negedge clk);
        release u_matcher.g_bank[b].count;
        $display("fill check: bank %0d count raised by one in core cycle %0d", b, fault_cycle);
      end
    end
  end

  final begin
    longint total;
    int     unchecked;
    total     = 0;
    unchecked = 0;
    for (int b = 0; b < BANKS; b++) begin
      total = total + compared[b];
      if (compared[b] == 0) begin
        unchecked = unchecked + 1;
      end
    end
    $display("FILL CHECK comparisons %0d nonzero %0d mismatches %0d banks_unchecked %0d",
             total, compared_nonzero, mismatches, unchecked);
  end

endmodule

// Bank b of tile t is bank 4 * t + b of the slice, tiles in the order sw,
// se, nw, ne.
bind sbuf_slice sbuf_fill_check u_fill_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .core_rst_n   (core_rst_n),
  .bank_grant   (u_matcher.bank_grant),
  .busy         (busy),
  .write_banks  (write_banks),
  .read_banks   (read_banks),
  .read_fix     (read_fix),
  .write_fix    (write_fix),
  .fill_count   (fill_count),
  .bitmap_count ({9'($countones(u_tile_ne.g_bank[3].u_bank.bitmap)),
                  9'($countones(u_tile_ne.g_bank[2].u_bank.bitmap)),
                  9'($countones(u_tile_ne.g_bank[1].u_bank.bitmap)),
                  9'($countones(u_tile_ne.g_bank[0].u_bank.bitmap)),
                  9'($countones(u_tile_nw.g_bank[3].u_bank.bitmap)),
                  9'($countones(u_tile_nw.g_bank[2].u_bank.bitmap)),
                  9'($countones(u_tile_nw.g_bank[1].u_bank.bitmap)),
                  9'($countones(u_tile_nw.g_bank[0].u_bank.bitmap)),
                  9'($countones(u_tile_se.g_bank[3].u_bank.bitmap)),
                  9'($countones(u_tile_se.g_bank[2].u_bank.bitmap)),
                  9'($countones(u_tile_se.g_bank[1].u_bank.bitmap)),
                  9'($countones(u_tile_se.g_bank[0].u_bank.bitmap)),
                  9'($countones(u_tile_sw.g_bank[3].u_bank.bitmap)),
                  9'($countones(u_tile_sw.g_bank[2].u_bank.bitmap)),
                  9'($countones(u_tile_sw.g_bank[1].u_bank.bitmap)),
                  9'($countones(u_tile_sw.g_bank[0].u_bank.bitmap))})
);
