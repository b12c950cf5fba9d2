// ============================================================================
// sbuf_bank.sv
// One bank: bitmap, find-first allocation, two SRAMs
// ============================================================================

module sbuf_bank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic [3:0]    write_select,
  input  logic [1023:0] lane_data,
  input  logic [3:0]    read_select,
  input  logic [31:0]   lane_address,
  output logic [255:0]  read_word,
  output logic [3:0]    read_lane,
  output logic [3:0]    alloc_lane,
  output logic [7:0]    alloc_address
);

  logic         write_valid;
  logic         read_valid;
  logic [255:0] write_data;
  logic [7:0]   read_address;

  logic [255:0] bitmap;
  logic [7:0]   free_address;
  logic         any_free;
  logic [255:0] bitmap_next;
  logic [7:0]   free_address_next;
  logic         any_free_next;

  logic [255:0] allocate_onehot;
  logic [255:0] release_onehot;
  logic [255:0] taken;
  logic [15:0]  group_free;
  logic [3:0]   group_first [16];
  logic [3:0]   search_group;
  logic [7:0]   search_address;
  logic         search_any;

  logic         write_stored;
  logic         read_served;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic         bitmap_enable;
  logic         bitmap_clk;

  // --------------------------------------------------------------------------
  // Lane select
  // --------------------------------------------------------------------------

  assign write_valid = |write_select;
  assign read_valid  = |read_select;

  always_comb begin
    write_data   = '0;
    read_address = '0;
    for (int l = 0; l < 4; l++) begin
      write_data   = write_data   | (lane_data[256*l +: 256] & {256{write_select[l]}});
      read_address = read_address | (lane_address[8*l +: 8] & {8{read_select[l]}});
    end
  end

  // --------------------------------------------------------------------------
  // Find-first free address
  // --------------------------------------------------------------------------

  // Bit 15 needs no input, because the index is 15 whenever bits 14:0 are
  // clear. Whether any bit is set at all is found separately.
  function automatic logic [3:0] first_set(input logic [14:0] bits);
    logic [3:0] index;
    logic [6:0] half;
    logic [2:0] quarter;
    logic       pair_low;
    index[3] = ~|bits[7:0];
    half     = index[3] ? bits[14:8] : bits[6:0];
    index[2] = ~|half[3:0];
    quarter  = index[2] ? half[6:4] : half[2:0];
    index[1] = ~|quarter[1:0];
    pair_low = index[1] ? quarter[2] : quarter[0];
    index[0] = ~pair_low;
    return index;
  endfunction

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      allocate_onehot[i] = (free_address == 8'(i));
      release_onehot[i]  = (read_address == 8'(i));
    end
  end

  // The search runs on the bitmap with the address now being allocated
  // already marked, so its path starts at registers. A read can only lower
  // the free address to its own, which needs no search.
  assign taken = bitmap | allocate_onehot;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_free[g]  = ~&taken[16*g +: 16];
    assign group_first[g] = first_set(~taken[16*g +: 15]);
  end

  assign search_group   = first_set(group_free[14:0]);
  assign search_address = {search_group, group_first[search_group]};
  assign search_any     = |group_free;

  // --------------------------------------------------------------------------
  // Bitmap next state
  // --------------------------------------------------------------------------

  always_comb begin
    bitmap_next       = bitmap;
    free_address_next = free_address;
    any_free_next     = any_free;
    if (write_valid) begin
      bitmap_next       = taken;
      free_address_next = search_address;
      any_free_next     = search_any;
    end
    if (read_valid) begin
      bitmap_next   = bitmap & ~release_onehot;
      any_free_next = 1'b1;
      // A full bank holds 255, the search result when nothing is free, so
      // the compare alone also covers a read of a full bank.
      if (read_address < free_address) begin
        free_address_next = read_address;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bitmap registers
  // --------------------------------------------------------------------------

  // The gate also runs while rst_n is low, so the gated bitmap clears on the
  // synchronous reset without an ungated path.
  assign bitmap_enable = write_valid | read_valid | ~rst_n;

  sbuf_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_enable),
    .test_enable (test_enable),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (!rst_n) begin
      bitmap       <= '0;
      free_address <= '0;
      any_free     <= 1'b1;
    end else begin
      bitmap       <= bitmap_next;
      free_address <= free_address_next;
      any_free     <= any_free_next;
    end
  end

  always_ff @(posedge bitmap_clk) begin
    alloc_address <= free_address;
  end

  // --------------------------------------------------------------------------
  // SRAM access
  // --------------------------------------------------------------------------

  assign write_stored = write_valid & any_free;
  assign read_served  = read_valid & bitmap[read_address];
  assign sram_enable  = write_stored | read_served;
  assign sram_address = write_valid ? free_address : read_address;

  sbuf_sram u_sram_lo (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (write_stored),
    .address      (sram_address),
    .write_data   (write_data[127:0]),
    .read_data    (read_word[127:0])
  );

  sbuf_sram u_sram_hi (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (write_stored),
    .address      (sram_address),
    .write_data   (write_data[255:128]),
    .read_data    (read_word[255:128])
  );

  // --------------------------------------------------------------------------
  // Read pre-select and allocation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lane  <= '0;
      alloc_lane <= '0;
    end else begin
      read_lane  <= read_select & {4{read_served}};
      alloc_lane <= write_select & {4{any_free}};
    end
  end

  // --------------------------------------------------------------------------
  // Command checks
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && write_valid))
        else $error("sbuf_bank: read and write in one cycle");
      assert ((read_select & (read_select - 4'd1)) == 4'd0)
        else $error("sbuf_bank: read from two lanes");
      assert ((write_select & (write_select - 4'd1)) == 4'd0)
        else $error("sbuf_bank: write from two lanes");
    end
  end

endmodule
