// ============================================================================
// sbuf_slice.sv
// Shared cell buffer slice, top level
// ============================================================================

module sbuf_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Inputs of the top's own chains are connected when the flow stitches them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [50:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [50:0]  scan_out,

  input  logic         ig0_valid,
  input  logic [255:0] ig0_data,
  input  logic [15:0]  ig0_tag,
  output logic         ig0_credit,
  output logic         eg0_valid,
  output logic [255:0] eg0_data,

  input  logic         ig1_valid,
  input  logic [255:0] ig1_data,
  input  logic [15:0]  ig1_tag,
  output logic         ig1_credit,
  output logic         eg1_valid,
  output logic [255:0] eg1_data,

  input  logic         ig2_valid,
  input  logic [255:0] ig2_data,
  input  logic [15:0]  ig2_tag,
  output logic         ig2_credit,
  output logic         eg2_valid,
  output logic [255:0] eg2_data,

  input  logic         ig3_valid,
  input  logic [255:0] ig3_data,
  input  logic [15:0]  ig3_tag,
  output logic         ig3_credit,
  output logic         eg3_valid,
  output logic [255:0] eg3_data,

  input  logic         rd0_valid,
  input  logic [11:0]  rd0_ptr,
  input  logic         rd1_valid,
  input  logic [11:0]  rd1_ptr,
  input  logic         rd2_valid,
  input  logic [11:0]  rd2_ptr,
  input  logic         rd3_valid,
  input  logic [11:0]  rd3_ptr,

  output logic         pr0_valid,
  output logic [11:0]  pr0_ptr,
  output logic [15:0]  pr0_tag,
  output logic         pr1_valid,
  output logic [11:0]  pr1_ptr,
  output logic [15:0]  pr1_tag,
  output logic         pr2_valid,
  output logic [11:0]  pr2_ptr,
  output logic [15:0]  pr2_tag,
  output logic         pr3_valid,
  output logic [11:0]  pr3_ptr,
  output logic [15:0]  pr3_tag,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data
);

  localparam int LANES          = 4;
  localparam int TILES          = 4;
  localparam int BANKS          = 16;
  localparam int COMMAND_VALIDS = 16;
  localparam int COMMAND_BITS   = 1072;
  localparam int RETURN_VALIDS  = 8;
  localparam int RETURN_BITS    = 1056;

  // --------------------------------------------------------------------------
  // Resets and test enable
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic core_rst_ring_n;
  logic ring_rst_ring_n;
  logic ring_rst_core_n;
  logic test_enable;

  sbuf_reset_sync u_reset_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  sbuf_reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_ring_n)
  );

  sbuf_reset_sync u_reset_core_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_ring_n)
  );

  sbuf_reset_sync u_reset_ring_core (
    .clk       (clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_core_n)
  );

  assign test_enable = scan_en | test_mode;

  // --------------------------------------------------------------------------
  // Lane ports
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        ig_valid;
  logic [LANES-1:0][255:0] ig_data;
  logic [LANES-1:0][15:0]  ig_tag;
  logic [LANES-1:0]        ig_credit;
  logic [LANES-1:0]        rd_valid;
  logic [LANES-1:0][11:0]  rd_ptr;
  logic [LANES-1:0]        eg_valid;
  logic [LANES-1:0][255:0] eg_data;
  logic [LANES-1:0]        pr_valid;
  logic [LANES-1:0][11:0]  pr_ptr;
  logic [LANES-1:0][15:0]  pr_tag;

  assign ig_valid = {ig3_valid, ig2_valid, ig1_valid, ig0_valid};
  assign ig_data  = {ig3_data, ig2_data, ig1_data, ig0_data};
  assign ig_tag   = {ig3_tag, ig2_tag, ig1_tag, ig0_tag};
  assign rd_valid = {rd3_valid, rd2_valid, rd1_valid, rd0_valid};
  assign rd_ptr   = {rd3_ptr, rd2_ptr, rd1_ptr, rd0_ptr};

  assign {ig3_credit, ig2_credit, ig1_credit, ig0_credit} = ig_credit;
  assign {eg3_valid, eg2_valid, eg1_valid, eg0_valid}     = eg_valid;
  assign {eg3_data, eg2_data, eg1_data, eg0_data}         = eg_data;
  assign {pr3_valid, pr2_valid, pr1_valid, pr0_valid}     = pr_valid;
  assign {pr3_ptr, pr2_ptr, pr1_ptr, pr0_ptr}             = pr_ptr;
  assign {pr3_tag, pr2_tag, pr1_tag, pr0_tag}             = pr_tag;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        held_one;
  logic [LANES-1:0]        held_two;
  logic [LANES-1:0]        nocredit;
  logic [LANES-1:0]        occupied;
  logic [LANES-1:0]        grant_valid;
  logic [LANES-1:0][3:0]   grant_bank;
  logic [LANES-1:0][255:0] cell_data;
  logic [LANES-1:0][15:0]  cell_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sbuf_ingress u_ingress (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_enable (test_enable),
      .ig_valid    (ig_valid[l]),
      .ig_data     (ig_data[l]),
      .ig_tag      (ig_tag[l]),
      .ig_credit   (ig_credit[l]),
      .occupied    (occupied[l]),
      .granted     (grant_valid[l]),
      .held_one    (held_one[l]),
      .held_two    (held_two[l]),
      .nocredit    (nocredit[l]),
      .cell_data   (cell_data[l]),
      .cell_tag    (cell_tag[l])
    );
  end

  // --------------------------------------------------------------------------
  // Read command and matcher
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]      busy;
  logic [LANES-1:0]      collision;
  logic [LANES-1:0]      read_valid;
  logic [LANES-1:0][3:0] read_bank;
  logic [LANES-1:0][7:0] read_addr;
  logic [LANES-1:0]      served;
  logic [BANKS-1:0]      read_fix;
  logic [BANKS-1:0]      write_fix;
  logic [LANES-1:0]      freeread;
  logic [LANES-1:0]      writedrop;
  logic [143:0]          fill_count;
  logic [BANKS-1:0]      full;

  sbuf_read_cmd u_read_cmd (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rd_valid   (rd_valid),
    .rd_ptr     (rd_ptr),
    .busy       (busy),
    .collision  (collision),
    .read_valid (read_valid),
    .read_bank  (read_bank),
    .read_addr  (read_addr),
    .served     (served),
    .read_fix   (read_fix),
    .freeread   (freeread)
  );

  sbuf_matcher u_matcher (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .busy        (busy),
    .read_fix    (read_fix),
    .write_fix   (write_fix),
    .held_one    (held_one),
    .held_two    (held_two),
    .occupied    (occupied),
    .grant_valid (grant_valid),
    .grant_bank  (grant_bank),
    .fill_count  (fill_count),
    .full        (full)
  );

  // --------------------------------------------------------------------------
  // Commands to the stations
  // --------------------------------------------------------------------------

  logic [LANES-1:0][BANKS-1:0] write_onehot;
  logic [LANES-1:0][BANKS-1:0] read_onehot;
  logic [TILES-1:0][LANES-1:0] tile_write;
  logic [TILES-1:0][LANES-1:0] tile_read;
  logic [LANES-1:0][1:0]       write_bank_low;
  logic [LANES-1:0][1:0]       read_bank_low;
  logic [COMMAND_BITS-1:0]     command;

  for (genvar l = 0; l < LANES; l++) begin : g_command
    assign write_onehot[l]   = {BANKS{grant_valid[l]}} & (16'd1 << grant_bank[l]);
    assign read_onehot[l]    = {BANKS{read_valid[l]}} & (16'd1 << read_bank[l]);
    assign write_bank_low[l] = grant_bank[l][1:0];
    assign read_bank_low[l]  = read_bank[l][1:0];

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign tile_write[t][l] = |write_onehot[l][4*t +: 4];
      assign tile_read[t][l]  = |read_onehot[l][4*t +: 4];
    end
  end

  assign command = {read_addr, read_bank_low, write_bank_low, cell_data};

  // --------------------------------------------------------------------------
  // Spine and balance stations
  // --------------------------------------------------------------------------

  // The south tiles take the balance station at the same stage as the north
  // tiles' spine station, so every bank sees one latency.
  logic [COMMAND_VALIDS-1:0] north_command_valid;
  logic [COMMAND_VALIDS-1:0] south_command_valid;
  logic [COMMAND_BITS-1:0]   north_command;
  logic [COMMAND_BITS-1:0]   south_command;

  sbuf_station #(
    .VALID_WIDTH (COMMAND_VALIDS),
    .DATA_WIDTH  (COMMAND_BITS)
  ) u_spine_command (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .valid_in    ({tile_read[3], tile_read[2], tile_write[3], tile_write[2]}),
    .data_in     (command),
    .valid_out   (north_command_valid),
    .data_out    (north_command)
  );

  sbuf_station #(
    .VALID_WIDTH (COMMAND_VALIDS),
    .DATA_WIDTH  (COMMAND_BITS)
  ) u_balance_command (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .valid_in    ({tile_read[1], tile_read[0], tile_write[1], tile_write[0]}),
    .data_in     (command),
    .valid_out   (south_command_valid),
    .data_out    (south_command)
  );

  // --------------------------------------------------------------------------
  // Bank tiles
  // --------------------------------------------------------------------------

  // Tile 0 is SW, 1 SE, 2 NW and 3 NE.
  logic [TILES-1:0][3:0]              tile_wr_valid;
  logic [TILES-1:0][3:0]              tile_rd_valid;
  logic [TILES-1:0][COMMAND_BITS-1:0] tile_command;
  logic [TILES-1:0][3:0]              tile_rdata_valid;
  logic [TILES-1:0][1023:0]           tile_rdata_data;
  logic [TILES-1:0][3:0]              tile_alloc_valid;
  logic [TILES-1:0][31:0]             tile_alloc_addr;

  assign tile_wr_valid[0] = south_command_valid[3:0];
  assign tile_wr_valid[1] = south_command_valid[7:4];
  assign tile_wr_valid[2] = north_command_valid[3:0];
  assign tile_wr_valid[3] = north_command_valid[7:4];
  assign tile_rd_valid[0] = south_command_valid[11:8];
  assign tile_rd_valid[1] = south_command_valid[15:12];
  assign tile_rd_valid[2] = north_command_valid[11:8];
  assign tile_rd_valid[3] = north_command_valid[15:12];
  assign tile_command[0]  = south_command;
  assign tile_command[1]  = south_command;
  assign tile_command[2]  = north_command;
  assign tile_command[3]  = north_command;

  sbuf_tile u_tile_sw (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (tile_wr_valid[0]),
    .wr_bank     (tile_command[0][1031:1024]),
    .wr_data     (tile_command[0][1023:0]),
    .rd_valid    (tile_rd_valid[0]),
    .rd_bank     (tile_command[0][1039:1032]),
    .rd_addr     (tile_command[0][1071:1040]),
    .rdata_valid (tile_rdata_valid[0]),
    .rdata_data  (tile_rdata_data[0]),
    .alloc_valid (tile_alloc_valid[0]),
    .alloc_addr  (tile_alloc_addr[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[32:27]),
    .scan_out    (scan_out[32:27])
  );

  sbuf_tile u_tile_se (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (tile_wr_valid[1]),
    .wr_bank     (tile_command[1][1031:1024]),
    .wr_data     (tile_command[1][1023:0]),
    .rd_valid    (tile_rd_valid[1]),
    .rd_bank     (tile_command[1][1039:1032]),
    .rd_addr     (tile_command[1][1071:1040]),
    .rdata_valid (tile_rdata_valid[1]),
    .rdata_data  (tile_rdata_data[1]),
    .alloc_valid (tile_alloc_valid[1]),
    .alloc_addr  (tile_alloc_addr[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[38:33]),
    .scan_out    (scan_out[38:33])
  );

  sbuf_tile u_tile_nw (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (tile_wr_valid[2]),
    .wr_bank     (tile_command[2][1031:1024]),
    .wr_data     (tile_command[2][1023:0]),
    .rd_valid    (tile_rd_valid[2]),
    .rd_bank     (tile_command[2][1039:1032]),
    .rd_addr     (tile_command[2][1071:1040]),
    .rdata_valid (tile_rdata_valid[2]),
    .rdata_data  (tile_rdata_data[2]),
    .alloc_valid (tile_alloc_valid[2]),
    .alloc_addr  (tile_alloc_addr[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[44:39]),
    .scan_out    (scan_out[44:39])
  );

  sbuf_tile u_tile_ne (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (tile_wr_valid[3]),
    .wr_bank     (tile_command[3][1031:1024]),
    .wr_data     (tile_command[3][1023:0]),
    .rd_valid    (tile_rd_valid[3]),
    .rd_bank     (tile_command[3][1039:1032]),
    .rd_addr     (tile_command[3][1071:1040]),
    .rdata_valid (tile_rdata_valid[3]),
    .rdata_data  (tile_rdata_data[3]),
    .alloc_valid (tile_alloc_valid[3]),
    .alloc_addr  (tile_alloc_addr[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[50:45]),
    .scan_out    (scan_out[50:45])
  );

  // The top's own chains are stitched by the flow after synthesis.
  assign scan_out[26:0] = '0;

  // --------------------------------------------------------------------------
  // Pair combine and return stations
  // --------------------------------------------------------------------------

  logic [RETURN_VALIDS-1:0] north_return_in_valid;
  logic [RETURN_VALIDS-1:0] south_return_in_valid;
  logic [RETURN_BITS-1:0]   north_return_in;
  logic [RETURN_BITS-1:0]   south_return_in;
  logic [RETURN_VALIDS-1:0] north_return_valid;
  logic [RETURN_VALIDS-1:0] south_return_valid;
  logic [RETURN_BITS-1:0]   north_return;
  logic [RETURN_BITS-1:0]   south_return;

  // AND-OR under valid bits
  for (genvar l = 0; l < LANES; l++) begin : g_pair
    assign north_return_in_valid[l]       = tile_rdata_valid[2][l] | tile_rdata_valid[3][l];
    assign south_return_in_valid[l]       = tile_rdata_valid[0][l] | tile_rdata_valid[1][l];
    assign north_return_in_valid[4+l]     = tile_alloc_valid[2][l] | tile_alloc_valid[3][l];
    assign south_return_in_valid[4+l]     = tile_alloc_valid[0][l] | tile_alloc_valid[1][l];

    assign north_return_in[256*l +: 256]  = ({256{tile_rdata_valid[2][l]}} & tile_rdata_data[2][256*l +: 256])
                                          | ({256{tile_rdata_valid[3][l]}} & tile_rdata_data[3][256*l +: 256]);
    assign south_return_in[256*l +: 256]  = ({256{tile_rdata_valid[0][l]}} & tile_rdata_data[0][256*l +: 256])
                                          | ({256{tile_rdata_valid[1][l]}} & tile_rdata_data[1][256*l +: 256]);
    assign north_return_in[1024+8*l +: 8] = ({8{tile_alloc_valid[2][l]}} & tile_alloc_addr[2][8*l +: 8])
                                          | ({8{tile_alloc_valid[3][l]}} & tile_alloc_addr[3][8*l +: 8]);
    assign south_return_in[1024+8*l +: 8] = ({8{tile_alloc_valid[0][l]}} & tile_alloc_addr[0][8*l +: 8])
                                          | ({8{tile_alloc_valid[1][l]}} & tile_alloc_addr[1][8*l +: 8]);
  end

  sbuf_station #(
    .VALID_WIDTH (RETURN_VALIDS),
    .DATA_WIDTH  (RETURN_BITS)
  ) u_spine_return (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .valid_in    (north_return_in_valid),
    .data_in     (north_return_in),
    .valid_out   (north_return_valid),
    .data_out    (north_return)
  );

  sbuf_station #(
    .VALID_WIDTH (RETURN_VALIDS),
    .DATA_WIDTH  (RETURN_BITS)
  ) u_balance_return (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .valid_in    (south_return_in_valid),
    .data_in     (south_return_in),
    .valid_out   (south_return_valid),
    .data_out    (south_return)
  );

  assign served = north_return_valid[3:0] | south_return_valid[3:0];

  // --------------------------------------------------------------------------
  // Egress and pointer return
  // --------------------------------------------------------------------------

  sbuf_egress u_egress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .north_valid (north_return_valid[3:0]),
    .north_data  (north_return[1023:0]),
    .south_valid (south_return_valid[3:0]),
    .south_data  (south_return[1023:0]),
    .eg_valid    (eg_valid),
    .eg_data     (eg_data)
  );

  sbuf_pointer_return u_pointer_return (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .write_valid       (grant_valid),
    .write_bank        (grant_bank),
    .write_tag         (cell_tag),
    .north_alloc_valid (north_return_valid[7:4]),
    .north_alloc_addr  (north_return[1055:1024]),
    .south_alloc_valid (south_return_valid[7:4]),
    .south_alloc_addr  (south_return[1055:1024]),
    .pr_valid          (pr_valid),
    .pr_ptr            (pr_ptr),
    .pr_tag            (pr_tag),
    .write_fix         (write_fix),
    .writedrop         (writedrop)
  );

  // --------------------------------------------------------------------------
  // Ring node and registers
  // --------------------------------------------------------------------------

  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  sbuf_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_ring_n),
    .core_rst_ring_n (core_rst_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_core_n (ring_rst_core_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  sbuf_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .fill_count   (fill_count),
    .full         (full),
    .occupancy    (occupied),
    .ev_written   (pr_valid),
    .ev_read      (eg_valid),
    .ev_nocredit  (nocredit),
    .ev_collision (collision),
    .ev_freeread  (freeread),
    .ev_writedrop (writedrop)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]              write_banks;
  logic [BANKS-1:0]              read_banks;

  always_comb begin
    write_banks = '0;
    read_banks  = '0;
    for (int l = 0; l < LANES; l++) begin
      write_banks = write_banks | write_onehot[l];
      read_banks  = read_banks | read_onehot[l];
    end
  end

  // Commands leaving M
  // The port reset takes part because the synchronized one holds its
  // power-up value until the first clock edge of the reset.
  always_ff @(posedge clk) begin
    if (core_rst_n && rst_n) begin
      assert ((write_banks & read_banks) == '0)
        else $error("bank read and written in one cycle");
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < LANES; k++) begin
          if (k > l) begin
            assert ((write_onehot[l] & write_onehot[k]) == '0)
              else $error("two writes to one bank in one cycle");
            assert ((read_onehot[l] & read_onehot[k]) == '0)
              else $error("two reads of one bank in one cycle");
          end
        end
      end
    end
  end

endmodule
