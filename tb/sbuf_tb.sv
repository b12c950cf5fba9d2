// ============================================================================
// sbuf_tb.sv
// Self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module sbuf_tb;

  // ==========================================================================
  // Constants and helpers
  // ==========================================================================

  localparam int LANES        = 4;
  localparam int BANKS        = 16;
  localparam int CREDITS      = 6;
  localparam int CREDIT_START = 32;
  localparam int READ_START   = 8;
  localparam int REPLY_LIMIT  = 64;

  localparam logic [31:0] ID_VALUE      = 32'h5BF00001;
  localparam logic [7:0]  STRAY_ADDRESS = 8'hFF;

  localparam int FLAG_RESET   = 1;
  localparam int FLAG_UNKNOWN = 2;
  localparam int FLAG_MEASURE = 4;

  localparam logic [1:0] KIND_READ        = 2'd0;
  localparam logic [1:0] KIND_WRITE       = 2'd1;
  localparam logic [1:0] KIND_WRITE_REPLY = 2'd3;

  // Cell data
  function automatic logic [255:0] cell_data(input logic [1:0] lane, input logic [15:0] tag);
    logic [63:0]  state;
    logic [255:0] data;
    state = 64'h9E3779B97F4A7C15 ^ ({46'd0, lane, tag} * 64'hBF58476D1CE4E5B9);
    for (int word = 0; word < 4; word++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      data[64*word +: 64] = state;
    end
    return data;
  endfunction

  // Register map
  function automatic bit mapped(input logic [7:0] address);
    return address <= 8'h02 || (address >= 8'h10 && address <= 8'h2E);
  endfunction

  function automatic bit writable(input logic [7:0] address);
    return address == 8'h01 || (address >= 8'h20 && address <= 8'h2E);
  endfunction

  // Ring header
  function automatic logic [31:0] header(input logic [1:0] kind, input logic [4:0] hops,
                                         input logic error, input logic [15:0] reserved,
                                         input logic [7:0] address);
    return {kind, hops, error, reserved, address};
  endfunction

  // ==========================================================================
  // Settings, clocks and errors
  // ==========================================================================

  string test           = "workload";
  int    seed           = 1;
  bit    trace          = 1'b0;
  real   period_ns      = 1.111;
  real   ring_period_ns = 4.0;
  real   ring_offset_ns = 0.377;
  real   watchdog_ns    = 80000.0;
  int    period_ps      = 1111;

  int errors     = 0;
  int clk_cycles = 0;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic real random_fraction();
    return $urandom_range(0, 1000) / 1000.0;
  endfunction

  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // The banks' reset comes through plain registers that hold their
  // power-up values for up to four cycles, so the design's assertions are
  // armed only after eight cycles of the bench's reset.
  initial begin
    $assertoff;
    repeat (8) @(posedge clk);
    $asserton;
  end

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic [LANES-1:0] ig_valid = '0;
  logic [255:0]     ig_data [LANES];
  logic [15:0]      ig_tag  [LANES];
  wire  [LANES-1:0] ig_credit;
  wire  [LANES-1:0] eg_valid;
  wire  [255:0]     eg_data [LANES];
  logic [LANES-1:0] rd_valid = '0;
  logic [11:0]      rd_ptr  [LANES];
  wire  [LANES-1:0] pr_valid;
  wire  [11:0]      pr_ptr  [LANES];
  wire  [15:0]      pr_tag  [LANES];

  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data  = '0;
  wire         ring_out_valid;
  wire  [31:0] ring_out_data;
  wire  [50:0] scan_out;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      ig_data[lane] = '0;
      ig_tag[lane]  = '0;
      rd_ptr[lane]  = '0;
    end
  end

  sbuf_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (51'd0),
    .scan_out       (scan_out),
    .ig0_valid      (ig_valid[0]),
    .ig0_data       (ig_data[0]),
    .ig0_tag        (ig_tag[0]),
    .ig0_credit     (ig_credit[0]),
    .ig1_valid      (ig_valid[1]),
    .ig1_data       (ig_data[1]),
    .ig1_tag        (ig_tag[1]),
    .ig1_credit     (ig_credit[1]),
    .ig2_valid      (ig_valid[2]),
    .ig2_data       (ig_data[2]),
    .ig2_tag        (ig_tag[2]),
    .ig2_credit     (ig_credit[2]),
    .ig3_valid      (ig_valid[3]),
    .ig3_data       (ig_data[3]),
    .ig3_tag        (ig_tag[3]),
    .ig3_credit     (ig_credit[3]),
    .eg0_valid      (eg_valid[0]),
    .eg0_data       (eg_data[0]),
    .eg1_valid      (eg_valid[1]),
    .eg1_data       (eg_data[1]),
    .eg2_valid      (eg_valid[2]),
    .eg2_data       (eg_data[2]),
    .eg3_valid      (eg_valid[3]),
    .eg3_data       (eg_data[3]),
    .rd0_valid      (rd_valid[0]),
    .rd0_ptr        (rd_ptr[0]),
    .rd1_valid      (rd_valid[1]),
    .rd1_ptr        (rd_ptr[1]),
    .rd2_valid      (rd_valid[2]),
    .rd2_ptr        (rd_ptr[2]),
    .rd3_valid      (rd_valid[3]),
    .rd3_ptr        (rd_ptr[3]),
    .pr0_valid      (pr_valid[0]),
    .pr0_ptr        (pr_ptr[0]),
    .pr0_tag        (pr_tag[0]),
    .pr1_valid      (pr_valid[1]),
    .pr1_ptr        (pr_ptr[1]),
    .pr1_tag        (pr_tag[1]),
    .pr2_valid      (pr_valid[2]),
    .pr2_ptr        (pr_ptr[2]),
    .pr2_tag        (pr_tag[2]),
    .pr3_valid      (pr_valid[3]),
    .pr3_ptr        (pr_ptr[3]),
    .pr3_tag        (pr_tag[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Core reset pin
  // ==========================================================================

  logic    pin_plan         = 1'b0;
  logic    ring_follows     = 1'b0;
  realtime fall_planned_at  = 0.0;
  int      release_cycle    = 0;
  realtime core_falls [$];
  realtime core_rises [$];

  initial core_falls.push_back(0.0);

  task automatic drive_core_reset(input logic value, input real delay);
    fork
      begin
        automatic logic level = value;
        automatic real  wait_ns = delay;
        #(wait_ns);
        rst_n = level;
        if (ring_follows)
          ring_rst_n = level;
        if (level) begin
          core_rises.push_back($realtime);
          ring_follows = 1'b0;
        end else begin
          core_falls.push_back($realtime);
        end
      end
    join_none
  endtask

  // The pin moves at a random point in the second half of the cycle, after
  // the negedge at which the line is applied. A release is held back to 40 ns
  // after the fall, the minimum length, when the case file asks for less.
  task automatic follow_reset_flag(input bit low, input int line);
    real delay;
    delay = period_ns * (0.05 + 0.4 * random_fraction());
    if (low && pin_plan) begin
      pin_plan = 1'b0;
      fall_planned_at = $realtime + delay;
      clear_scoreboards();
      drive_core_reset(1'b0, delay);
    end else if (!low && !pin_plan) begin
      pin_plan = 1'b1;
      release_cycle = line;
      if ($realtime + delay < fall_planned_at + 40.001)
        delay = fall_planned_at + 40.001 - $realtime;
      if (delay > period_ns / 2.0 - 0.002)
        fail($sformatf("cycle %0d: case file releases the core reset before 40 ns", line));
      drive_core_reset(1'b1, delay);
    end
  endtask

  // ==========================================================================
  // Neighbor and queue manager scoreboards
  // ==========================================================================

  typedef struct packed {
    int          cycle;
    logic [3:0]  bank;
    logic [11:0] ptr;
    logic        certain;
    logic [17:0] stored;
  } pending_t;

  int       usable [LANES];
  logic     live   [4096];
  logic     taint  [4096];
  logic [17:0] owner [4096];
  pending_t pending [LANES][$];

  int latency_min  [BANKS];
  int latency_max  [BANKS];
  bit latency_seen [BANKS];

  int measure_cycles = 0;
  int measure_writes = 0;
  int measure_reads  = 0;

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      latency_min[bank]  = 1 << 30;
      latency_max[bank]  = 0;
      latency_seen[bank] = 1'b0;
    end
    clear_scoreboards();
  end

  function automatic void clear_scoreboards();
    for (int lane = 0; lane < LANES; lane++) begin
      usable[lane] = 0;
      pending[lane].delete();
    end
    for (int ptr = 0; ptr < 4096; ptr++) begin
      live[ptr]  = 1'b0;
      taint[ptr] = 1'b0;
      owner[ptr] = '0;
    end
  endfunction

  // Pointers returned and cells sent on egress, independent of the model
  task automatic observe_returns(input int line);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [11:0] ptr;
      if (pr_valid[lane] !== 1'b1)
        continue;
      ptr = pr_ptr[lane];
      if (live[ptr] && !taint[ptr])
        fail($sformatf("cycle %0d: pointer %03h returned on lane %0d while its cell is still stored",
                       line, ptr, lane));
      live[ptr]  = 1'b1;
      owner[ptr] = {2'(lane), pr_tag[lane]};
    end
  endtask

  task automatic observe_egress(input int line);
    for (int lane = 0; lane < LANES; lane++) begin
      pending_t entry;
      if (eg_valid[lane] === 1'b1) begin
        while (pending[lane].size() > 0 && !pending[lane][0].certain
               && eg_data[lane] !== cell_data(owner[pending[lane][0].ptr][17:16], owner[pending[lane][0].ptr][15:0]))
          void'(pending[lane].pop_front());
        if (pending[lane].size() == 0) begin
          fail($sformatf("cycle %0d: egress lane %0d sends a cell that no read asked for", line, lane));
        end else begin
          logic [17:0] stored;
          entry = pending[lane].pop_front();
          stored = entry.certain ? entry.stored : owner[entry.ptr];
          if (eg_data[lane] !== cell_data(stored[17:16], stored[15:0])) begin
            fail($sformatf("cycle %0d: egress lane %0d data is not that of pointer %03h", line, lane, entry.ptr));
          end else if (entry.certain) begin
            int latency;
            latency = line - entry.cycle;
            latency_seen[entry.bank] = 1'b1;
            if (latency < latency_min[entry.bank])
              latency_min[entry.bank] = latency;
            if (latency > latency_max[entry.bank])
              latency_max[entry.bank] = latency;
          end
        end
      end
      while (pending[lane].size() > 0 && line - pending[lane][0].cycle > 12) begin
        entry = pending[lane].pop_front();
        if (entry.certain)
          fail($sformatf("cycle %0d: read of stored pointer %03h on lane %0d in cycle %0d gave no egress",
                         line, entry.ptr, lane, entry.cycle));
      end
    end
  endtask

  task automatic note_reads(input int line);
    logic [BANKS-1:0] named;
    named = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_t    entry;
      logic [11:0] ptr;
      if (!rd_valid[lane])
        continue;
      ptr = rd_ptr[lane];
      if (named[ptr[11:8]])
        continue;
      named[ptr[11:8]] = 1'b1;
      entry.cycle = line;
      entry.bank  = ptr[11:8];
      entry.ptr   = ptr;
      entry.stored = owner[ptr];
      entry.certain = live[ptr] && !taint[ptr];
      if (!entry.certain)
        taint[ptr] = 1'b1;
      live[ptr] = 1'b0;
      pending[lane].push_back(entry);
    end
  endtask

  // ==========================================================================
  // Case file player
  // ==========================================================================

  int          line_cycle = 0;
  int          flags      = 0;
  logic [31:0] token [17];
  bit          paused     = 1'b0;

  task automatic idle_inputs();
    for (int lane = 0; lane < LANES; lane++) begin
      ig_valid[lane] = 1'b0;
      ig_tag[lane]   = 16'($urandom);
      ig_data[lane]  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      rd_valid[lane] = 1'b0;
      rd_ptr[lane]   = 12'($urandom);
    end
  endtask

  task automatic check_quiet(input string where);
    if (ig_credit !== '0 || eg_valid !== '0 || pr_valid !== '0)
      fail($sformatf("%s: core port active (credit %b, egress %b, pointer %b) where the model is quiet",
                     where, ig_credit, eg_valid, pr_valid));
  endtask

  always @(negedge clk)
    if (paused)
      check_quiet("register access");

  task automatic check_outputs(input int line);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] expect_egress;
      logic [31:0] expect_return;
      if (ig_credit[lane] !== token[8][lane])
        fail($sformatf("cycle %0d: ig%0d_credit is %b, model gives %b", line, lane, ig_credit[lane], token[8][lane]));
      expect_egress = token[9 + lane];
      if (eg_valid[lane] !== expect_egress[18])
        fail($sformatf("cycle %0d: eg%0d_valid is %b, model gives %b (lane %0d tag %04h)",
                       line, lane, eg_valid[lane], expect_egress[18], expect_egress[17:16], expect_egress[15:0]));
      else if (expect_egress[18] && eg_data[lane] !== cell_data(expect_egress[17:16], expect_egress[15:0]))
        fail($sformatf("cycle %0d: eg%0d_data is not the cell of lane %0d tag %04h",
                       line, lane, expect_egress[17:16], expect_egress[15:0]));
      expect_return = token[13 + lane];
      if (pr_valid[lane] !== expect_return[28])
        fail($sformatf("cycle %0d: pr%0d_valid is %b, model gives %b (pointer %03h tag %04h)",
                       line, lane, pr_valid[lane], expect_return[28], expect_return[27:16], expect_return[15:0]));
      else if (expect_return[28] && (pr_ptr[lane] !== expect_return[27:16] || pr_tag[lane] !== expect_return[15:0]))
        fail($sformatf("cycle %0d: pr%0d gives pointer %03h tag %04h, model gives pointer %03h tag %04h",
                       line, lane, pr_ptr[lane], pr_tag[lane], expect_return[27:16], expect_return[15:0]));
    end
  endtask

  task automatic drive_inputs(input int line, input bit operating);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] arrival;
      logic [31:0] read;
      arrival = token[lane];
      ig_valid[lane] = arrival[16];
      ig_tag[lane]   = arrival[16] ? arrival[15:0] : 16'($urandom);
      ig_data[lane]  = arrival[16] ? cell_data(2'(lane), arrival[15:0])
                                   : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (arrival[16] && !arrival[17]) begin
        if (usable[lane] == 0)
          fail($sformatf("cycle %0d: case file sends on lane %0d without a credit", line, lane));
        else
          usable[lane]--;
      end
      read = token[4 + lane];
      rd_valid[lane] = read[12];
      rd_ptr[lane]   = read[12] ? read[11:0] : 12'($urandom);
    end
    if (operating)
      note_reads(line);
  endtask

  task automatic count_credits(input int line, input bit unknown);
    for (int lane = 0; lane < LANES; lane++) begin
      if (unknown || ig_credit[lane] !== 1'b1)
        continue;
      if (!pin_plan || line < release_cycle + CREDIT_START - 1)
        fail($sformatf("cycle %0d: credit on lane %0d before cycle %0d after the core reset",
                       line, lane, CREDIT_START));
      usable[lane]++;
      if (usable[lane] > CREDITS)
        fail($sformatf("cycle %0d: lane %0d returned more than %0d credits", line, lane, CREDITS));
    end
  endtask

  // The line in which rst_n rises is cycle 1 of the port contract, because
  // the pin is sampled high at the edge that ends it.

  // Inputs are driven and outputs sampled at the falling edge, half a cycle
  // from either rising edge, so gated clocks in the slice race nothing.
  task automatic play_cycle();
    bit unknown;
    bit operating;
    @(negedge clk);
    unknown = (flags & FLAG_UNKNOWN) != 0;
    follow_reset_flag((flags & FLAG_RESET) != 0, line_cycle);
    operating = pin_plan && line_cycle >= release_cycle + READ_START - 1;
    if (!unknown) begin
      check_outputs(line_cycle);
      observe_returns(line_cycle);
      observe_egress(line_cycle);
    end
    if ((flags & FLAG_MEASURE) != 0) begin
      measure_cycles++;
      measure_writes += $countones(pr_valid);
      measure_reads  += $countones(eg_valid);
    end
    drive_inputs(line_cycle, operating);
    count_credits(line_cycle, unknown);
    line_cycle++;
  endtask

  task automatic pause_core();
    @(negedge clk);
    idle_inputs();
    check_quiet($sformatf("cycle %0d", line_cycle));
    paused = 1'b1;
  endtask

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  localparam logic [2:0] ROLE_IDLE    = 3'd0;
  localparam logic [2:0] ROLE_HEADER  = 3'd1;
  localparam logic [2:0] ROLE_DATA    = 3'd2;
  localparam logic [2:0] ROLE_FORWARD = 3'd3;
  localparam logic [2:0] ROLE_IGNORED = 3'd4;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic [2:0]  role;
    logic [31:0] forwarded;
  } beat_t;

  beat_t       tx_queue [$];
  logic [31:0] forward_expect [int];
  int          rcycle              = 0;
  int          ring_ready_cycle    = 1 << 30;
  int          ring_tolerate_until = 0;
  int          core_ready_cycle    = 0;
  bit          ring_seen_high      = 1'b0;
  bit          core_seen_high      = 1'b0;
  bit          ring_pin_seen       = 1'b1;
  bit          ring_busy           = 1'b0;
  realtime     core_ready_edges [$];

  logic        req_active   = 1'b0;
  logic        req_sent     = 1'b0;
  logic [1:0]  req_kind     = '0;
  logic [7:0]  req_address  = '0;
  logic        req_check    = 1'b0;
  logic [31:0] req_expect   = '0;
  int          req_data_rc  = 0;
  realtime     req_time     = 0.0;

  logic        reply_pending     = 1'b0;
  logic        reply_check       = 1'b0;
  logic [31:0] reply_expect      = '0;
  logic        reply_done        = 1'b0;
  logic        reply_lost        = 1'b0;
  logic        reply_error       = 1'b0;
  logic [31:0] reply_data        = '0;
  logic        stray_open        = 1'b0;
  logic        stray_data_due    = 1'b0;
  int          ring_requests     = 0;
  int          ring_forwards     = 0;

  // Cycle k after a reset is the cycle that ends at the k-th ring edge after
  // the one that first samples the pin high.
  always @(posedge ring_clk) begin
    rcycle = rcycle + 1;
    if (!ring_rst_n) begin
      ring_seen_high   = 1'b0;
      ring_ready_cycle = 1 << 30;
    end else if (!ring_seen_high) begin
      ring_seen_high   = 1'b1;
      ring_ready_cycle = rcycle + 5;
    end
    if (!rst_n) begin
      core_seen_high = 1'b0;
    end else if (!core_seen_high) begin
      core_seen_high   = 1'b1;
      core_ready_cycle = rcycle;
      core_ready_edges.push_back($realtime);
    end
  end

  // Error flag: 2 when required, 1 when either is allowed, 0 when forbidden.
  // A reply that leaves within three ring cycles of the fall of rst_n may
  // still be a normal one, and a request whose header arrives before ring
  // cycle 3 after the release is refused.
  function automatic int error_rule(input realtime request_time, input realtime reply_time);
    bit must;
    bit may;
    must = 1'b0;
    may  = 1'b0;
    for (int index = 0; index < core_falls.size(); index++) begin
      realtime fall;
      realtime rise;
      realtime served;
      fall   = core_falls[index];
      rise   = index < core_rises.size() ? core_rises[index] : 1.0e12;
      served = index < core_ready_edges.size() ? core_ready_edges[index] + 3.0 * ring_period_ns : 1.0e12;
      if (fall < reply_time - 3.0 * ring_period_ns && rise > request_time)
        must = 1'b1;
      if (fall < request_time && request_time < served - 0.001)
        must = 1'b1;
      if (fall < reply_time && served > request_time + 0.001)
        may = 1'b1;
    end
    return must ? 2 : (may ? 1 : 0);
  endfunction

  // Refused at once: the node has seen the core reset before the header came
  function automatic bit refused_on_arrival(input realtime request_time);
    for (int index = 0; index < core_falls.size(); index++) begin
      realtime served;
      served = index < core_ready_edges.size() ? core_ready_edges[index] + 3.0 * ring_period_ns : 1.0e12;
      if (core_falls[index] < request_time - 3.0 * ring_period_ns && request_time + 2.0 * ring_period_ns < served)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic lose_request();
    tx_queue.delete();
    forward_expect.delete();
    if (req_active || reply_pending) begin
      reply_lost = 1'b1;
      reply_done = 1'b1;
    end
    req_active    = 1'b0;
    reply_pending = 1'b0;
  endtask

  task automatic judge_reply(input int rc);
    logic [31:0] head;
    bit          address_error;
    int          rule;
    int          delay;
    head = ring_out_data;
    delay = rc - req_data_rc;
    address_error = !mapped(req_address) || (req_kind == KIND_WRITE && !writable(req_address));
    rule = error_rule(req_time, $realtime - ring_period_ns / 2.0);
    if (head[31:30] !== {1'b1, req_kind[0]} || head[29:25] !== 5'd0 || head[23:8] !== 16'd0
        || head[7:0] !== req_address)
      fail($sformatf("ring cycle %0d: reply header %08h does not answer kind %0d address %02h",
                     rc, head, req_kind, req_address));
    if ((address_error || rule == 2) && head[24] !== 1'b1)
      fail($sformatf("ring cycle %0d: reply to %02h without the error flag", rc, req_address));
    if (!address_error && rule == 0 && head[24] !== 1'b0)
      fail($sformatf("ring cycle %0d: reply to %02h with the error flag", rc, req_address));
    if (rule == 0 && delay != 7 && delay != 8)
      fail($sformatf("ring cycle %0d: reply header %0d cycles after the data beat, expected 7 or 8", rc, delay));
    else if (rule != 0 && refused_on_arrival(req_time) && delay != 3)
      fail($sformatf("ring cycle %0d: refusal %0d cycles after the data beat, expected 3", rc, delay));
    else if (delay > REPLY_LIMIT)
      fail($sformatf("ring cycle %0d: reply %0d cycles after the data beat", rc, delay));
    reply_error   = head[24];
    reply_pending = 1'b1;
    reply_check   = head[24] || req_kind == KIND_WRITE || req_check;
    reply_expect  = (head[24] || req_kind == KIND_WRITE) ? 32'd0 : req_expect;
    req_active    = 1'b0;
  endtask

  task automatic monitor_ring(input int rc);
    // Ring reset taking effect
    if (rc < ring_tolerate_until) begin
      if (forward_expect.exists(rc))
        forward_expect.delete(rc);
      return;
    end
    // Passing messages
    if (forward_expect.exists(rc)) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== forward_expect[rc])
        fail($sformatf("ring cycle %0d: forwarded beat is %b %08h, expected %08h",
                       rc, ring_out_valid, ring_out_data, forward_expect[rc]));
      forward_expect.delete(rc);
      return;
    end
    // Data beats of replies
    if (stray_data_due) begin
      stray_data_due = 1'b0;
      if (ring_out_valid !== 1'b1 || ring_out_data !== 32'd0)
        fail($sformatf("ring cycle %0d: reply to the stray write has data beat %b %08h", rc, ring_out_valid, ring_out_data));
      return;
    end
    if (reply_pending) begin
      reply_pending = 1'b0;
      if (ring_out_valid !== 1'b1)
        fail($sformatf("ring cycle %0d: reply has no data beat", rc));
      else if (reply_check && ring_out_data !== reply_expect)
        fail($sformatf("ring cycle %0d: reply data %08h, expected %08h", rc, ring_out_data, reply_expect));
      reply_data = ring_out_data;
      reply_done = 1'b1;
      return;
    end
    // Reply headers
    if (ring_out_valid === 1'b1) begin
      if (stray_open && ring_out_data === header(KIND_WRITE_REPLY, 5'd0, 1'b1, 16'd0, STRAY_ADDRESS)) begin
        stray_open = 1'b0;
        stray_data_due = 1'b1;
      end else if (!req_active || !req_sent)
        fail($sformatf("ring cycle %0d: unexpected beat %08h on ring_out", rc, ring_out_data));
      else
        judge_reply(rc);
      return;
    end
    // Idle output and reply deadline
    if (ring_out_valid !== 1'b0)
      fail($sformatf("ring cycle %0d: ring_out_valid is %b", rc, ring_out_valid));
    if (req_active && req_sent && rc > req_data_rc + REPLY_LIMIT) begin
      fail($sformatf("ring cycle %0d: no reply to the request for %02h", rc, req_address));
      req_active = 1'b0;
      reply_lost = 1'b1;
      reply_done = 1'b1;
    end
  endtask

  always @(negedge ring_clk) begin
    int    rc;
    beat_t beat;
    rc = rcycle + 1;

    // Ring reset
    if (!ring_rst_n && ring_pin_seen) begin
      ring_pin_seen = 1'b0;
      ring_tolerate_until = rc + 4;
      lose_request();
    end else if (ring_rst_n) begin
      ring_pin_seen = 1'b1;
    end

    monitor_ring(rc);

    // Next beat
    beat = '0;
    if (tx_queue.size() > 0)
      beat = tx_queue.pop_front();
    ring_in_valid = beat.valid;
    ring_in_data  = beat.valid ? beat.data : $urandom;
    case (beat.role)
      ROLE_HEADER: req_time = $realtime + ring_period_ns / 2.0;
      ROLE_DATA: begin
        req_sent    = 1'b1;
        req_data_rc = rc;
      end
      ROLE_FORWARD: forward_expect[rc + 2] = beat.forwarded;
      default: ;
    endcase
  end

  function automatic beat_t make_beat(input logic [31:0] data, input logic [2:0] role, input logic [31:0] forwarded);
    beat_t beat;
    beat.valid     = role != ROLE_IDLE;
    beat.data      = data;
    beat.role      = role;
    beat.forwarded = forwarded;
    return beat;
  endfunction

  task automatic claim_ring();
    wait (!ring_busy);
    ring_busy = 1'b1;
  endtask

  task automatic start_request(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                               input bit check, input logic [31:0] expected, input bit lead_idle);
    logic [31:0] head;
    head = header(kind, 5'd0, 1'b0, 16'($urandom), address);
    req_kind    = kind;
    req_address = address;
    req_check   = check;
    req_expect  = expected;
    req_sent    = 1'b0;
    req_active  = 1'b1;
    reply_done  = 1'b0;
    reply_lost  = 1'b0;
    ring_requests++;
    if (lead_idle)
      tx_queue.push_back(make_beat('0, ROLE_IDLE, '0));
    tx_queue.push_back(make_beat(head, ROLE_HEADER, '0));
    tx_queue.push_back(make_beat(data, ROLE_DATA, '0));
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             input bit check, input logic [31:0] expected,
                             output bit error, output logic [31:0] read_data, output bit lost);
    claim_ring();
    wait (rcycle + 1 >= ring_ready_cycle);
    start_request(kind, address, data, check, expected, 1'b1);
    wait (reply_done);
    error     = reply_error;
    read_data = reply_data;
    lost      = reply_lost;
    ring_busy = 1'b0;
  endtask

  // Message for a slice further on, and for a request its reply coming back
  task automatic ring_pass(input logic [1:0] kind, input logic [4:0] hops, input logic [7:0] address,
                           input logic [31:0] data);
    logic [15:0] reserved;
    logic [31:0] head;
    claim_ring();
    wait (rcycle + 1 >= ring_ready_cycle);
    reserved = 16'($urandom);
    tx_queue.push_back(make_beat('0, ROLE_IDLE, '0));
    if (kind[1]) begin
      head = header(kind, hops, 1'($urandom), reserved, address);
      tx_queue.push_back(make_beat(head, ROLE_FORWARD, head));
      tx_queue.push_back(make_beat(data, ROLE_FORWARD, data));
    end else begin
      head = header(kind, hops, 1'b0, reserved, address);
      tx_queue.push_back(make_beat(head, ROLE_FORWARD, header(kind, hops - 5'd1, 1'b0, reserved, address)));
      tx_queue.push_back(make_beat(data, ROLE_FORWARD, data));
      repeat ($urandom_range(1, 3))
        tx_queue.push_back(make_beat('0, ROLE_IDLE, '0));
      head = header({1'b1, kind[0]}, 5'($urandom), 1'($urandom), 16'($urandom), address);
      tx_queue.push_back(make_beat(head, ROLE_FORWARD, head));
      data = $urandom;
      tx_queue.push_back(make_beat(data, ROLE_FORWARD, data));
    end
    ring_forwards++;
    wait (tx_queue.size() == 0 && forward_expect.num() == 0);
    ring_busy = 1'b0;
  endtask

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    bit          error;
    bit          lost;
    logic [31:0] data;
    ring_access(KIND_READ, address, '0, 1'b1, expected, error, data, lost);
    if (lost || error)
      fail($sformatf("register %02h: read %s", address, lost ? "lost" : "gave an error"));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input bit error_expected);
    bit          error;
    bit          lost;
    logic [31:0] data;
    ring_access(KIND_WRITE, address, value, 1'b0, '0, error, data, lost);
    if (lost)
      fail($sformatf("register %02h: write lost", address));
    else if (error !== error_expected)
      fail($sformatf("register %02h: write error flag %b, expected %b", address, error, error_expected));
  endtask

  task automatic expect_either(input logic [7:0] address, input logic [31:0] first, input logic [31:0] second);
    bit          error;
    bit          lost;
    logic [31:0] data;
    ring_access(KIND_READ, address, '0, 1'b0, '0, error, data, lost);
    if (lost || error)
      fail($sformatf("register %02h: read %s", address, lost ? "lost" : "gave an error"));
    else if (data !== first && data !== second)
      fail($sformatf("register %02h: read %08h, expected %08h or %08h", address, data, first, second));
  endtask

  task automatic exercise(input logic [7:0] address, input logic [31:0] value, input bit is_writable);
    logic [31:0] other;
    other = $urandom;
    expect_read(address, value);
    if (is_writable) begin
      expect_write(address, other, 1'b0);
      expect_read(address, other);
      expect_write(address, value, 1'b0);
      expect_read(address, value);
    end else begin
      expect_write(address, other, 1'b1);
      expect_read(address, value);
    end
  endtask

  task automatic unmapped_access(input logic [7:0] address);
    bit          error;
    bit          lost;
    logic [31:0] data;
    ring_access(KIND_READ, address, '0, 1'b1, '0, error, data, lost);
    if (lost || !error)
      fail($sformatf("unmapped register %02h: read %s", address, lost ? "lost" : "without the error flag"));
    expect_write(address, $urandom, 1'b1);
  endtask

  // ==========================================================================
  // Commands that run beside the core traffic
  // ==========================================================================

  task automatic launch_request(input logic [1:0] kind, input logic [4:0] hops, input logic [7:0] address,
                                input logic [31:0] data);
    fork
      begin
        automatic logic [1:0]  request_kind = kind;
        automatic logic [4:0]  request_hops = hops;
        automatic logic [7:0]  request_address = address;
        automatic logic [31:0] request_data = data;
        automatic bit          error;
        automatic bit          lost;
        automatic logic [31:0] read_data;
        if (request_hops != 0)
          ring_pass(request_kind, request_hops, request_address, request_data);
        else
          ring_access(request_kind, request_address, request_data, request_address == 8'h00, ID_VALUE,
                      error, read_data, lost);
      end
    join_none
  endtask

  // Header at ring cycle 3 after the core reset ends
  task automatic launch_after_core_reset(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data);
    fork
      begin
        automatic logic [1:0]  request_kind = kind;
        automatic logic [7:0]  request_address = address;
        automatic logic [31:0] request_data = data;
        automatic int          start;
        wait (!core_seen_high);
        wait (core_seen_high);
        start = core_ready_cycle;
        claim_ring();
        wait (rcycle >= start + 2);
        start_request(request_kind, request_address, request_data, request_address == 8'h00, ID_VALUE, 1'b0);
        wait (reply_done);
        if (reply_lost || reply_error)
          fail($sformatf("request at ring cycle 3 after the core reset %s", reply_lost ? "lost" : "gave an error"));
        ring_busy = 1'b0;
      end
    join_none
  endtask

  task automatic ring_reset_pulse(input int length_ps);
    fork
      begin
        automatic real lead = ring_period_ns * random_fraction();
        automatic real length = length_ps / 1000.0;
        #(lead);
        ring_rst_n = 1'b0;
        #(length);
        ring_rst_n = 1'b1;
      end
    join_none
  endtask

  // First message after the ring reset, an idle beat in cycle 4 and the
  // header in cycle 5. A stray write of an unmapped word may come first, its
  // header in cycle stray and its data beat shaped like a read of STATUS. The
  // node may answer the stray once, but must never take its data beat for a
  // header, or the next message would be answered for the wrong address.
  task automatic launch_after_ring_reset(input int stray);
    fork
      begin
        automatic int stray_cycle = stray;
        automatic int start;
        wait (!ring_seen_high);
        wait (ring_seen_high);
        start = ring_ready_cycle - 5;
        claim_ring();
        if (stray_cycle != 0) begin
          wait (rcycle >= start + stray_cycle - 1);
          stray_open = 1'b1;
          tx_queue.push_back(make_beat(header(KIND_WRITE, 5'd0, 1'b0, 16'd0, STRAY_ADDRESS), ROLE_IGNORED, '0));
          tx_queue.push_back(make_beat(header(KIND_READ, 5'd0, 1'b0, 16'd0, 8'h02), ROLE_IGNORED, '0));
          repeat (12)
            tx_queue.push_back(make_beat('0, ROLE_IDLE, '0));
        end else begin
          wait (rcycle >= start + 4);
        end
        start_request(KIND_READ, 8'h00, '0, 1'b1, ID_VALUE, 1'b0);
        wait (reply_done);
        stray_open = 1'b0;
        if (reply_lost || reply_error)
          fail($sformatf("first request after the ring reset %s", reply_lost ? "lost" : "gave an error"));
        ring_busy = 1'b0;
      end
    join_none
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic check_cell_vectors();
    int           file;
    int           lane;
    logic [15:0]  tag;
    logic [255:0] data;
    string        text;
    int           checked;
    checked = 0;
    file = $fopen("tests/cases/cell_data.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/cell_data.txt");
      return;
    end
    while ($fgets(text, file) != 0) begin
      if (text.getc(0) == "#")
        continue;
      if ($sscanf(text, "%d %h %h", lane, tag, data) != 3)
        continue;
      checked++;
      if (cell_data(2'(lane), tag) !== data)
        fail($sformatf("cell data of lane %0d tag %04h differs from the model", lane, tag));
    end
    $fclose(file);
    if (checked == 0)
      fail("no cell data vectors");
  endtask

  task automatic play_file();
    int    file;
    string text;
    string word;
    int    count;
    int    kind;
    int    hops;
    int    value;
    logic [31:0] address;
    logic [31:0] first;
    logic [31:0] second;
    bit    done;

    file = $fopen({"tests/cases/", test, ".txt"}, "r");
    if (file == 0) begin
      fail({"cannot open tests/cases/", test, ".txt"});
      return;
    end
    done = 1'b0;
    while (!done && $fgets(text, file) != 0) begin
      byte lead;
      lead = text.getc(0);
      if (lead >= "0" && lead <= "7") begin
        if ($sscanf(text, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", flags,
                    token[0], token[1], token[2], token[3], token[4], token[5], token[6], token[7],
                    token[8], token[9], token[10], token[11], token[12], token[13], token[14], token[15],
                    token[16]) != 18)
          fail({"bad case line: ", text});
        play_cycle();
        continue;
      end
      if (trace && lead != "#")
        $display("%0.3f ns, cycle %0d: %s", $realtime, line_cycle, text.substr(0, text.len() - 2));
      case (lead)
        "#": ;
        "n": begin
          void'($sscanf(text, "n %d %d", count, flags));
          for (int index = 0; index < 17; index++)
            token[index] = '0;
          repeat (count)
            play_cycle();
        end
        "r": begin
          void'($sscanf(text, "r %h %h", address, first));
          pause_core();
          expect_read(address[7:0], first);
          paused = 1'b0;
        end
        "v": begin
          void'($sscanf(text, "v %h %h %h", address, first, second));
          pause_core();
          expect_either(address[7:0], first, second);
          paused = 1'b0;
        end
        "w": begin
          void'($sscanf(text, "w %h %h", address, first));
          pause_core();
          expect_write(address[7:0], first, 1'b0);
          paused = 1'b0;
        end
        "t": begin
          void'($sscanf(text, "t %h %h %d", address, first, value));
          pause_core();
          exercise(address[7:0], first, value != 0);
          paused = 1'b0;
        end
        "u": begin
          void'($sscanf(text, "u %h", address));
          pause_core();
          unmapped_access(address[7:0]);
          paused = 1'b0;
        end
        "f": begin
          void'($sscanf(text, "f %d", count));
          pause_core();
          repeat (count) begin
            kind = $urandom_range(0, 3);
            hops = kind >= 2 ? $urandom_range(0, 31) : $urandom_range(1, 31);
            ring_pass(2'(kind), 5'(hops), 8'($urandom), $urandom);
          end
          paused = 1'b0;
        end
        "a": begin
          void'($sscanf(text, "a %d %h %h %h", kind, hops, address, first));
          launch_request(2'(kind), 5'(hops), address[7:0], first);
        end
        "b": begin
          void'($sscanf(text, "b %d %h %h", kind, address, first));
          launch_after_core_reset(2'(kind), address[7:0], first);
        end
        "x": begin
          void'($sscanf(text, "x %d", value));
          ring_reset_pulse(value);
        end
        "y": ring_follows = 1'b1;
        "z": begin
          void'($sscanf(text, "z %d", value));
          launch_after_ring_reset(value);
        end
        "e": done = 1'b1;
        default: fail({"unknown case line: ", text});
      endcase
    end
    $fclose(file);
    if (!done)
      fail("case file ends without its end line");
  endtask

  task automatic report();
    int lowest;
    int highest;
    bit all_banks;
    $display("FIGURE cycles %0d", clk_cycles);
    $display("run %s: %0d file cycles, %0d clock cycles, %0d register requests, %0d passing requests",
             test, line_cycle, clk_cycles, ring_requests, ring_forwards);
    if (test != "workload")
      return;
    lowest = 1 << 30;
    highest = 0;
    all_banks = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!latency_seen[bank]) begin
        all_banks = 1'b0;
        continue;
      end
      if (latency_min[bank] < lowest)
        lowest = latency_min[bank];
      if (latency_max[bank] > highest)
        highest = latency_max[bank];
      $display("bank %2d read latency %0d to %0d cycles", bank, latency_min[bank], latency_max[bank]);
    end
    if (!all_banks)
      fail("the workload did not read every bank");
    if (measure_cycles == 0)
      fail("the workload has no throughput window");
    else begin
      $display("FIGURE write_cells_per_cycle %0.3f", real'(measure_writes) / measure_cycles);
      $display("FIGURE read_cells_per_cycle %0.3f", real'(measure_reads) / measure_cycles);
    end
    $display("FIGURE read_latency_min_cycles %0d", lowest);
    $display("FIGURE read_latency_max_cycles %0d", highest);
  endtask

  initial begin : run
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    ring_offset_ns = 0.377 + 0.211 * (seed % 9);

    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps / 2) / 1000.0) clk = 1'b0;
      end
      begin
        #(ring_offset_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #45.0 ring_rst_n = 1'b1;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired in cycle %0d (ring busy %b, request open %b, ring cycle %0d, ready from %0d)",
                       line_cycle, ring_busy, req_active, rcycle, ring_ready_cycle));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    idle_inputs();
    check_cell_vectors();
    play_file();

    // Let the last ring traffic finish
    for (int index = 0; index < 100 && (ring_busy || tx_queue.size() != 0 || forward_expect.num() != 0); index++)
      @(posedge ring_clk);
    if (ring_busy || tx_queue.size() != 0 || forward_expect.num() != 0)
      fail("ring traffic still open at the end of the case file");
    repeat (16) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      foreach (pending[lane][index])
        if (pending[lane][index].certain)
          fail($sformatf("read of pointer %03h on lane %0d has no egress at the end",
                         pending[lane][index].ptr, lane));

    report();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
