`timescale 1ns/1ps
// =====================================================================
// lihir_adm_tb.sv  Self-checking top-level testbench of Lihir-ADM
// =====================================================================

module lihir_adm_tb;

  typedef class bench_ops;
  bench_ops ops = new;


  import lihir_adm_model_pkg::*;

  // ===================================================================
  // Ports
  // ===================================================================
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         pin_rst_core_n = 1'b1;
  logic         pin_rst_reg_n  = 1'b1;

  logic         req_valid [CLIENTS];
  logic [9:0]   req_ptr   [CLIENTS];
  logic [5:0]   req_index [CLIENTS];
  logic [7:0]   req_tag   [CLIENTS];
  logic         pin_req_valid [CLIENTS] = '{default: 1'b0};
  logic [9:0]   pin_req_ptr   [CLIENTS] = '{default: 10'd0};
  logic [5:0]   pin_req_index [CLIENTS] = '{default: 6'd0};
  logic [7:0]   pin_req_tag   [CLIENTS] = '{default: 8'd0};
  wire          rsp_valid [CLIENTS];
  wire  [511:0] rsp_data  [CLIENTS];
  wire  [247:0] rsp_instr [CLIENTS];
  wire  [7:0]   rsp_tag   [CLIENTS];
  wire  [9:0]   rsp_err   [CLIENTS];
  wire  [3:0]   slot      [CLIENTS];
  wire          ready     [CLIENTS];

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         pin_reg_req   = 1'b0;
  logic         pin_reg_we    = 1'b0;
  logic [15:0]  pin_reg_addr  = 16'd0;
  logic [31:0]  pin_reg_wdata = 32'd0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  wire  [63:0]  scan_out;

  lihir_adm dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (pin_rst_core_n),
    .rst_reg_n     (pin_rst_reg_n),
    .c0_req_valid  (pin_req_valid[0]),
    .c0_req_ptr    (pin_req_ptr[0]),
    .c0_req_index  (pin_req_index[0]),
    .c0_req_tag    (pin_req_tag[0]),
    .c0_rsp_valid  (rsp_valid[0]),
    .c0_rsp_data   (rsp_data[0]),
    .c0_rsp_instr  (rsp_instr[0]),
    .c0_rsp_tag    (rsp_tag[0]),
    .c0_rsp_err    (rsp_err[0]),
    .c0_slot       (slot[0]),
    .c0_ready      (ready[0]),
    .c1_req_valid  (pin_req_valid[1]),
    .c1_req_ptr    (pin_req_ptr[1]),
    .c1_req_index  (pin_req_index[1]),
    .c1_req_tag    (pin_req_tag[1]),
    .c1_rsp_valid  (rsp_valid[1]),
    .c1_rsp_data   (rsp_data[1]),
    .c1_rsp_instr  (rsp_instr[1]),
    .c1_rsp_tag    (rsp_tag[1]),
    .c1_rsp_err    (rsp_err[1]),
    .c1_slot       (slot[1]),
    .c1_ready      (ready[1]),
    .c2_req_valid  (pin_req_valid[2]),
    .c2_req_ptr    (pin_req_ptr[2]),
    .c2_req_index  (pin_req_index[2]),
    .c2_req_tag    (pin_req_tag[2]),
    .c2_rsp_valid  (rsp_valid[2]),
    .c2_rsp_data   (rsp_data[2]),
    .c2_rsp_instr  (rsp_instr[2]),
    .c2_rsp_tag    (rsp_tag[2]),
    .c2_rsp_err    (rsp_err[2]),
    .c2_slot       (slot[2]),
    .c2_ready      (ready[2]),
    .c3_req_valid  (pin_req_valid[3]),
    .c3_req_ptr    (pin_req_ptr[3]),
    .c3_req_index  (pin_req_index[3]),
    .c3_req_tag    (pin_req_tag[3]),
    .c3_rsp_valid  (rsp_valid[3]),
    .c3_rsp_data   (rsp_data[3]),
    .c3_rsp_instr  (rsp_instr[3]),
    .c3_rsp_tag    (rsp_tag[3]),
    .c3_rsp_err    (rsp_err[3]),
    .c3_slot       (slot[3]),
    .c3_ready      (ready[3]),
    .reg_req       (pin_reg_req),
    .reg_we        (pin_reg_we),
    .reg_addr      (pin_reg_addr),
    .reg_wdata     (pin_reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_in       (64'd0),
    .scan_out      (scan_out)
  );

  // ===================================================================
  // Pin drive
  // ===================================================================
  // A write made inside a class task does not wake the DUT's combinational
  // logic in Verilator 5, so a flop behind such logic samples a stale input.
  // The bench sets its drive variables and raises drive_pins, and this
  // module process copies them to the pins in the same time step.
  event drive_pins;

  always @(drive_pins) begin
    pin_rst_core_n = rst_core_n;
    pin_rst_reg_n  = rst_reg_n;
    pin_reg_req    = reg_req;
    pin_reg_we     = reg_we;
    pin_reg_addr   = reg_addr;
    pin_reg_wdata  = reg_wdata;
    for (int c = 0; c < CLIENTS; c++) begin
      pin_req_valid[c] = req_valid[c];
      pin_req_ptr[c]   = req_ptr[c];
      pin_req_index[c] = req_index[c];
      pin_req_tag[c]   = req_tag[c];
    end
  end

  // ===================================================================
  // Run settings
  // ===================================================================
  string   test_name;
  int      seed;
  real     core_period;
  real     core_high;
  real     core_low;
  real     core_phase;
  real     reg_period;
  real     reg_phase;
  real     watchdog_ns;
  realtime core_rise_at = -1.0;
  realtime reg_rise_at  = -1.0;


  // ===================================================================
  // Clocks
  // ===================================================================
  initial begin : core_clock
    ops.read_settings();
    clk_core = 1'b0;
    #(core_phase);
    forever begin
      core_rise_at = $realtime;
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin : reg_clock
    ops.read_settings();
    clk_reg = 1'b0;
    #(reg_phase);
    forever begin
      reg_rise_at = $realtime;
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // ===================================================================
  // Bench state
  // ===================================================================
  cluster_model model;
  int           cycle;
  bit           finished;

  // ready tracking
  localparam int READY_RUN     = 0;
  localparam int READY_FALLING = 1;
  localparam int READY_LOW     = 2;
  localparam int READY_RISING  = 3;

  int           ready_mode;
  int           core_fall_cycle;
  int           core_rise_cycle;
  int           ready_low_cycle;
  int           ready_rise_cycle;
  realtime      core_fall_time;
  realtime      core_rise_time;
  realtime      ready_rise_time;
  bit           core_rst_active;
  bit           ready_prev;
  bit [3:0]     slot_prev;
  int           ready_rises;
  int           slot0_requests;

  // expected responses, oldest first
  rsp_expect    pipe [CLIENTS][$];
  bit [511:0]   hold_data  [CLIENTS];
  bit [247:0]   hold_instr [CLIENTS];
  bit [7:0]     hold_tag   [CLIENTS];
  bit [9:0]     hold_err   [CLIENTS];

  // latency measurement
  int           sent_tag [CLIENTS][$];
  int           sent_e0  [CLIENTS][$];
  int           latency_min;
  int           latency_max;
  longint       responses;
  int           window_first;
  int           window_last;
  longint       window_responses;

  // traffic generator
  localparam int TRAFFIC_IDLE   = 0;
  localparam int TRAFFIC_OWNED  = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_SWAP   = 3;
  localparam int TRAFFIC_DROP   = 4;

  int           traffic;
  int           load_pct [CLIENTS];
  int           own_pct;
  bit [7:0]     aim_table     [SLOTS];
  bit [7:0]     aim_table_new [SLOTS];
  int           fixed_index [CLIENTS];
  int           fixed_row   [BANKS];
  bit           sweep_rows;
  int           sweep_next  [BANKS];
  bit           first_slot_full;
  bit [7:0]     tag_next [CLIENTS];
  bit           row_ok [BANKS][ROWS];
  int           known_rows [BANKS][$];
  int           known_index[$];

  // register port
  reg_access    host_access;
  bit           host_hold_high;
  bit           host_reset_cut;
  realtime      reg_fall_time;
  realtime      reg_rise_time;
  bit [31:0]    rdata_last;
  bit           ack_prev;
  int           reg_cycle;
  int           aborts_seen;
  int           inflight_seen;
  int           held_seen;
  int           reg_timeout;
  int           host_quiet;
  bit           host_late_update;
  bit           host_slow;
  bit           host_first_reg;
  bit           host_first_core;
  int           first_reg_raised;
  int           first_reg_acked;
  int           first_core_raised;
  int           first_core_acked;
  int           first_core_held;
  int           reg_releases;
  int           core_releases;




  // ===================================================================
  // Core clock: counter, checks and client drive
  // ===================================================================
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    if (model != null && !finished) ops.core_step();
  end














  // ===================================================================
  // Output edges
  // ===================================================================
  // Every output is held for a whole cycle of its clock, so in zero-delay
  // simulation it changes only in the time step of a rising edge. The clock
  // processes note the edge time before the edge. The cycle checks sample
  // at the falling edge, before that edge's updates, so only this check
  // sees a register that loads on the falling edge.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_core_edges
    always @(rsp_valid[c], rsp_data[c], rsp_instr[c], rsp_tag[c], rsp_err[c], slot[c], ready[c]) begin
      if (core_rise_at >= 0.0 && $realtime != core_rise_at && !finished) begin
        ops.fail($sformatf("client %0d outputs changed %0.3f ns after the rising clk_core edge", c, $realtime - core_rise_at));
      end
    end
  end

  always @(reg_ack, reg_rdata) begin
    if (reg_rise_at >= 0.0 && $realtime != reg_rise_at && !finished) begin
      ops.fail($sformatf("reg_ack or reg_rdata changed %0.3f ns after the rising clk_reg edge", $realtime - reg_rise_at));
    end
  end

  // ===================================================================
  // Register port monitor
  // ===================================================================
  always @(negedge clk_reg) begin
    if (model != null && !finished) ops.reg_monitor();
  end

  // reg_req as the port sampled it at the last rising edge
  bit req_sampled;
  always @(posedge clk_reg) begin
    req_sampled <= reg_req === 1'b1;
  end

  // clk_reg edges seen with each reset pin high since it last rose
  int reg_edges_up;
  int core_edges_up;
  always @(posedge clk_reg) begin
    reg_edges_up  <= rst_reg_n === 1'b1 ? reg_edges_up + 1 : 0;
    core_edges_up <= rst_core_n === 1'b1 ? core_edges_up + 1 : 0;
  end








  // ===================================================================
  // Register sequences
  // ===================================================================
  localparam bit [15:0] REG_STATUS   = 16'h0000;
  localparam bit [15:0] SLOT_SHADOW  = 16'h0100;
  localparam bit [15:0] SLOT_ACTIVE  = 16'h0110;
  localparam bit [15:0] SLOT_COMMIT  = 16'h0120;
  localparam bit [15:0] DROP_COUNT   = 16'h0124;
  localparam bit [15:0] INSTR_PART   = 16'h0200;
  localparam bit [15:0] INSTR_WRITE  = 16'h0208;
  localparam bit [15:0] INSTR_STATUS = 16'h0209;
  localparam bit [15:0] INSTR_INJECT = 16'h020A;

  localparam int STAGE_COMMIT    = 8'h10;
  localparam int STAGE_STATUS    = 8'h11;
  localparam int STAGE_REFUSED   = 8'h12;
  localparam int SCRUB_CTRL      = 8'h18;
  localparam int SCRUB_STATUS    = 8'h19;
  localparam int SCRUB_LAST      = 8'h1A;
  localparam int SCRUB_CORRECTED = 8'h1B;
  localparam int SCRUB_UNCORR    = 8'h1C;
  localparam int INJECT_DATA_LO  = 8'h20;
  localparam int INJECT_DATA_HI  = 8'h21;
  localparam int INJECT_CTRL     = 8'h22;























  // ===================================================================
  // Watchdog
  // ===================================================================
  initial begin : watchdog
    ops.read_settings();
    case (test_name)
      "workload": watchdog_ns = 60_000.0;
      "scrub":    watchdog_ns = 120_000.0;
      "ecc":      watchdog_ns = 150_000.0;
      "drops":    watchdog_ns = 120_000.0;
      default:    watchdog_ns = 80_000.0;
    endcase
    #(watchdog_ns);
    if (!finished) begin
      finished = 1'b1;
      $display("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns);
      $display("BENCH FAIL");
      $finish;
    end
  end


  // ===================================================================
  // Test: scrubbing at 90% load
  // ===================================================================
  int scrub_count [BANKS];
  int scrub_busy  [BANKS];
  int scrub_next  [BANKS];
  int scrub_poll  [BANKS];
  int scrub_first_busy [BANKS];
  int scrub_last_busy  [BANKS];
  int scrub_last_idle  [BANKS];
  int scrub_counted_from [BANKS];
  int scrub_longest;
  int scrub_sweeps;

  // rows whose responses must return one known row, keyed by 256 * bank + row
  row_t watch_data [int];
  int   watch_hits [int];
  int   watch_from;

  // instruction word that every response of one index must return
  instr_t watch_word;
  int     watch_index;
  int     watch_word_from;
  int     watch_word_hits [CLIENTS];





















  // ===================================================================
  // Main
  // ===================================================================
  initial begin : main
    ops.read_settings();
    ops.init_bench();

    // Both resets fall before the first clock edge, so that the
    // asynchronous assertion acts whatever state the flops start in.
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    -> drive_pins;
    void'($urandom(seed));
    $display("test %s seed %0d clk_core %0.3f ns clk_reg phase %0.3f ns", test_name, seed, core_period, reg_phase);
    ops.start_up();
    case (test_name)
      "workload":    ops.test_workload();
      "scrub":       ops.test_scrub();
      "ecc":         ops.test_ecc();
      "drops":       ops.test_drops();
      "slot":        ops.test_slot();
      "staging":     ops.test_staging();
      "instr":       ops.test_instr();
      "core_reset":  begin
        ops.test_core_reset();
        ops.test_instr_reset();
      end
      "reg_reset":   ops.test_reg_reset();
      "both_resets": ops.test_both_resets();
      "random":      ops.test_random();
      default:       ops.fail($sformatf("unknown test %s", test_name));
    endcase
    ops.finish_run();
  end


  // Bench operations
  // Held in a class so that the simulator compiles each once instead of
  // inlining it at every call.
  class bench_ops;

  function automatic void read_settings();
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.909;
    core_period = period;
    core_high   = $floor(period * 500.0) / 1000.0;
    core_low    = period - core_high;
    core_phase  = 0.2371;
    reg_period  = 4.0;
    // The register clock starts at a phase that depends on the seed, so
    // runs with different seeds meet the crossing at different offsets.
    reg_phase   = 1.3183 + 3.9 * ((seed * 0.6180339887) - $floor(seed * 0.6180339887));
  endfunction

  // ===================================================================
  // Failure and finish
  // ===================================================================
  function automatic void fail(string msg);
    model_fail(msg);
  endfunction

  task automatic finish_run();
    traffic = TRAFFIC_IDLE;
    repeat (12) @(negedge clk_core);
    model.tick(cycle + 100);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0 && !finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end else begin
      finished = 1'b1;
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void stop_on_errors();
    if (error_count >= error_limit && !finished) begin
      finished = 1'b1;
      $display("%0d errors, run stopped", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int owned_bank(bit [7:0] entry, int c);
    int banks_owned[$];
    for (int b = 0; b < BANKS; b++) begin
      if (owner_of(entry, b) == c) banks_owned.push_back(b);
    end
    if (banks_owned.size() == 0) return -1;
    return banks_owned[$urandom_range(banks_owned.size() - 1)];
  endfunction

  function automatic int other_bank(bit [7:0] entry, int c);
    int banks_other[$];
    for (int b = 0; b < BANKS; b++) begin
      if (owner_of(entry, b) != c) banks_other.push_back(b);
    end
    if (banks_other.size() == 0) return -1;
    return banks_other[$urandom_range(banks_other.size() - 1)];
  endfunction

  function automatic int pick_row(int b, bit need_known);
    int r;
    if (fixed_row[b] >= 0) return fixed_row[b];
    if (!need_known) return $urandom_range(ROWS - 1);
    if (known_rows[b].size() == 0) return -1;
    if (sweep_rows) begin
      r = sweep_next[b];
      sweep_next[b] = (sweep_next[b] + 1) % known_rows[b].size();
      return known_rows[b][r];
    end
    return known_rows[b][$urandom_range(known_rows[b].size() - 1)];
  endfunction

  function automatic void pick_request(int c, bit [3:0] s, bit force_valid,
                                       output bit valid, output bit [9:0] ptr, output bit [5:0] index);
    int  b;
    int  r;
    bit  owned;
    valid = 1'b0;
    ptr   = 10'($urandom);
    index = 6'($urandom);
    if (traffic == TRAFFIC_IDLE) return;
    if (!force_valid && $urandom_range(99) >= load_pct[c]) return;
    owned = 1'b1;
    case (traffic)
      TRAFFIC_OWNED: b = owned_bank(aim_table[s], c);
      TRAFFIC_RANDOM: begin
        if ($urandom_range(99) < own_pct) begin
          b = owned_bank(aim_table[s], c);
        end else begin
          b = other_bank(aim_table[s], c);
          owned = 1'b0;
        end
      end
      TRAFFIC_SWAP: b = $urandom_range(1) ? owned_bank(aim_table[s], c) : owned_bank(aim_table_new[s], c);
      TRAFFIC_DROP: begin
        b = other_bank(aim_table[s], c);
        owned = 1'b0;
      end
      default: b = -1;
    endcase
    if (b < 0) return;
    r = pick_row(b, owned);
    if (r < 0) return;
    valid = 1'b1;
    ptr = {2'(b), 8'(r)};
    if (fixed_index[c] >= 0) index = 6'(fixed_index[c]);
    else if (known_index.size() > 0) index = 6'(known_index[$urandom_range(known_index.size() - 1)]);
  endfunction

  function automatic void check_ready_slot(int n, output bit r0);
    bit [3:0] s0;
    r0 = ready[0];
    s0 = slot[0];
    if (ready_mode != READY_FALLING && !(ready_mode == READY_LOW && n < core_fall_cycle + 3)) begin
      for (int c = 1; c < CLIENTS; c++) begin
        if (ready[c] !== ready[0]) fail($sformatf("c%0d_ready %b differs from c0_ready %b", c, ready[c], ready[0]));
        if (slot[c] !== slot[0]) fail($sformatf("c%0d_slot %0d differs from c0_slot %0d", c, slot[c], slot[0]));
      end
    end
    case (ready_mode)
      READY_RUN: begin
        if (r0 !== 1'b1) fail("cN_ready low outside core reset");
      end
      READY_FALLING: begin
        if (r0 === 1'b0) begin
          ready_mode = READY_LOW;
          // A random start can read 0 before the reset has reached the flop,
          // so a fall seen that early counts from when the reset can arrive
          ready_low_cycle = n < core_fall_cycle + 3 ? core_fall_cycle + 3 : n;
        end else if (n >= core_fall_cycle + 3) begin
          fail("cN_ready still high three cycles after rst_core_n fell");
        end
      end
      READY_LOW: begin
        // From a random start the flop can read 0 before the reset has reached it
        if (r0 !== 1'b0 && n >= core_fall_cycle + 3) fail("cN_ready high during core reset");
      end
      READY_RISING: begin
        if (r0 === 1'b1) begin
          ready_mode = READY_RUN;
          ready_rise_cycle = n;
          ready_rise_time = $realtime;
          ready_rises++;
          for (int c = 0; c < CLIENTS; c++) begin
            hold_data[c]  = '0;
            hold_instr[c] = '0;
            hold_tag[c]   = '0;
            hold_err[c]   = '0;
          end
        end else if (r0 !== 1'b0) begin
          fail("cN_ready unknown after core reset");
        end else if (n > core_rise_cycle + 12) begin
          fail("cN_ready not high 12 cycles after rst_core_n rose");
          ready_mode = READY_RUN;
        end
      end
      default: ;
    endcase
    // Before the reset has reached the flops (three edges) a random start is not judged
    if (ready_mode != READY_FALLING && !(ready_mode == READY_LOW && n < core_fall_cycle + 3)) begin
      if (r0 !== 1'b1) begin
        if (s0 !== 4'd0) fail($sformatf("cN_slot %0d while cN_ready is low", s0));
      end else if (ready_rise_cycle == n) begin
        if (s0 !== 4'd0) fail($sformatf("cN_slot %0d on the cycle cN_ready rose", s0));
      end else if (s0 !== slot_prev + 4'd1) begin
        fail($sformatf("cN_slot %0d after %0d", s0, slot_prev));
      end
    end
    slot_prev = s0;
  endfunction

  function automatic void check_responses(int n);
    bit check_quiet;
    bit check_live;
    check_live  = ready_mode == READY_RUN;
    check_quiet = (ready_mode == READY_LOW && n >= ready_low_cycle + 3) || ready_mode == READY_RISING;
    for (int c = 0; c < CLIENTS; c++) begin
      rsp_expect e;
      bit        valid;
      bit        accepted;
      e = null;
      while (pipe[c].size() > 0 && pipe[c][0].e0 < n - 6) begin
        fail($sformatf("client %0d: expectation for edge %0d left unchecked", c, pipe[c][0].e0));
        void'(pipe[c].pop_front());
      end
      if (pipe[c].size() > 0 && pipe[c][0].e0 == n - 6) e = pipe[c].pop_front();
      valid = rsp_valid[c];

      // latency of every valid response, from its own tag
      if (check_live && rsp_valid[c] === 1'b1) begin
        int found;
        found = -1;
        while (sent_e0[c].size() > 0 && sent_e0[c][0] < n - 40) begin
          void'(sent_e0[c].pop_front());
          void'(sent_tag[c].pop_front());
        end
        foreach (sent_tag[c][i]) begin
          if (sent_tag[c][i] == int'(rsp_tag[c])) begin
            found = i;
            break;
          end
        end
        if (found >= 0) begin
          int latency;
          latency = n + 1 - sent_e0[c][found];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          for (int i = 0; i <= found; i++) begin
            void'(sent_e0[c].pop_front());
            void'(sent_tag[c].pop_front());
          end
        end
        responses++;
        if (n >= window_first && n <= window_last) window_responses++;
      end

      if (check_live) begin
        if (rsp_valid[c] !== 1'b0 && rsp_valid[c] !== 1'b1) fail($sformatf("c%0d_rsp_valid unknown", c));
        if (e == null) accepted = 1'b0;
        else if (e.kind == RSP_AMBIG) accepted = model.resolve(e, valid);
        else accepted = e.kind == RSP_ACCEPT;
        if (accepted && !valid) begin
          fail($sformatf("client %0d: no response for tag %0d sampled at edge %0d", c, e.tag, e.e0));
        end else if (!accepted && valid) begin
          fail($sformatf("client %0d: response (tag %0d) with no accepted request seven edges before",
                         c, rsp_tag[c]));
        end else if (accepted) begin
          model.check_response(e, rsp_data[c], rsp_instr[c], rsp_tag[c], rsp_err[c]);
          if (watch_data.exists(256 * e.bank + e.row) && e.e0 >= watch_from) begin
            watch_hits[256 * e.bank + e.row]++;
            if (rsp_data[c] != watch_data[256 * e.bank + e.row] || rsp_err[c][8:0] != '0) begin
              fail($sformatf("client %0d tag %0d: bank %0d row %0d does not hold its staging row",
                             c, e.tag, e.bank, e.row));
            end
          end
          if (e.index == watch_index && e.e0 >= watch_word_from) begin
            watch_word_hits[c]++;
            if (rsp_instr[c] !== watch_word || rsp_err[c][9] !== 1'b0) begin
              fail($sformatf("client %0d tag %0d edge %0d: index %0d returned %h err[9] %b, expected %h err[9] 0",
                             c, e.tag, e.e0, e.index, rsp_instr[c], rsp_err[c][9], watch_word));
            end
          end
        end else begin
          if (rsp_data[c] !== hold_data[c] || rsp_instr[c] !== hold_instr[c] ||
              rsp_tag[c] !== hold_tag[c] || rsp_err[c] !== hold_err[c]) begin
            fail($sformatf("client %0d: response fields changed while c%0d_rsp_valid is 0", c, c));
          end
        end
      end else if (check_quiet) begin
        if (rsp_valid[c] !== 1'b0) fail($sformatf("c%0d_rsp_valid high during core reset", c));
        if (rsp_data[c] !== '0 || rsp_instr[c] !== '0 || rsp_tag[c] !== '0 || rsp_err[c] !== '0) begin
          fail($sformatf("client %0d: response fields not zero during core reset", c));
        end
      end
      if (rsp_valid[c] === 1'b1) begin
        hold_data[c]  = rsp_data[c];
        hold_instr[c] = rsp_instr[c];
        hold_tag[c]   = rsp_tag[c];
        hold_err[c]   = rsp_err[c];
      end
    end
  endfunction

  function automatic void drive_requests(int n, bit r0);
    rsp_expect reqs[CLIENTS];
    bit        sampled;
    bit        force_valid;
    sampled = ready_mode == READY_RUN && r0;
    force_valid = first_slot_full && sampled && ready_rise_cycle == n;
    if (sampled && slot[0] == 4'd0) model.pass_begin(n + 1);
    for (int c = 0; c < CLIENTS; c++) begin
      bit       valid;
      bit [9:0] ptr;
      bit [5:0] index;
      reqs[c] = null;
      pick_request(c, slot[0], force_valid, valid, ptr, index);
      req_valid[c] = valid;
      req_ptr[c]   = ptr;
      req_index[c] = index;
      req_tag[c]   = valid ? tag_next[c] : 8'($urandom);
      if (valid) begin
        if (sampled) begin
          reqs[c] = model.request(c, n + 1, int'(slot[0]), ptr, index, tag_next[c]);
          pipe[c].push_back(reqs[c]);
          sent_tag[c].push_back(int'(tag_next[c]));
          sent_e0[c].push_back(n + 1);
          if (force_valid) slot0_requests++;
        end
        tag_next[c]++;
      end
    end
    -> drive_pins;
    model.end_slot(n + 1, reqs);
  endfunction

  function automatic void core_step();
    int n;
    bit r0;
    n = cycle;
    check_ready_slot(n, r0);
    check_responses(n);
    model.tick(n);
    drive_requests(n, r0);
    stop_on_errors();
  endfunction

  // ===================================================================
  // Resets
  // ===================================================================
  // A reset pin that changes in the same time step as a clock edge is
  // seen before or after the edge depending on process order, so it is
  // moved one picosecond off the edges of both clocks.
  function automatic bit on_clock_edge(realtime now, real phase, real high, real low);
    longint now_ps;
    longint phase_ps;
    longint period_ps;
    longint high_ps;
    longint offset;
    now_ps    = longint'(now * 1000.0);
    phase_ps  = longint'(phase * 1000.0);
    high_ps   = longint'(high * 1000.0);
    period_ps = high_ps + longint'(low * 1000.0);
    if (now_ps < phase_ps) return now_ps == phase_ps;
    offset = (now_ps - phase_ps) % period_ps;
    return offset == 0 || offset == high_ps;
  endfunction

  task automatic off_clock_edges();
    while (on_clock_edge($realtime, core_phase, core_high, core_low) ||
           on_clock_edge($realtime, reg_phase, reg_period / 2.0, reg_period / 2.0)) #1ps;
  endtask

  task automatic core_reset_on();
    off_clock_edges();
    rst_core_n = 1'b0;
    -> drive_pins;
    core_rst_active = 1'b1;
    core_fall_time = $realtime;
    core_fall_cycle = cycle;
    if (ready_mode != READY_LOW) ready_mode = READY_FALLING;
    for (int c = 0; c < CLIENTS; c++) begin
      pipe[c].delete();
      sent_tag[c].delete();
      sent_e0[c].delete();
    end
    model.core_reset(cycle, host_access);
  endtask

  task automatic core_reset_off();
    off_clock_edges();
    rst_core_n = 1'b1;
    -> drive_pins;
    core_rst_active = 1'b0;
    core_rise_time = $realtime;
    core_rise_cycle = cycle;
    core_releases++;
    if (ready_mode == READY_FALLING) fail("cN_ready did not fall during core reset");
    ready_mode = READY_RISING;
  endtask

  task automatic reg_reset_on();
    off_clock_edges();
    rst_reg_n = 1'b0;
    -> drive_pins;
    reg_fall_time = $realtime;
    model.reg_reset(host_access);
  endtask

  task automatic reg_reset_off();
    off_clock_edges();
    rst_reg_n = 1'b1;
    -> drive_pins;
    reg_rise_time = $realtime;
    reg_releases++;
  endtask

  // Returns in the time step in which the pin rises, so that an access
  // can still be raised in the first clk_reg cycle after it
  task automatic wait_reg_release(int releases);
    wait (reg_releases != releases);
  endtask

  task automatic wait_core_release(int releases);
    wait (core_releases != releases);
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    while (!(ready_mode == READY_RUN && !core_rst_active)) begin
      @(negedge clk_core);
      n++;
      if (n > 400) begin
        fail("core did not leave reset");
        return;
      end
    end
  endtask

  function automatic void reg_monitor();
    reg_cycle++;
    if ($test$plusargs("trace_reg")) begin
      $display("%0.3f reg rst %b req %b we %b addr %h ack %b rdata %h core_ready %b", $realtime,
               rst_reg_n, reg_req, reg_we, reg_addr, reg_ack, reg_rdata, ready[0]);
    end
    if (!rst_reg_n) begin
      if ($realtime - reg_fall_time > 3.0 * reg_period) begin
        if (reg_ack !== 1'b0) fail("reg_ack high during register reset");
        if (reg_rdata !== '0) fail("reg_rdata not cleared by register reset");
      end
      rdata_last = reg_rdata;
    end else if (reg_rise_time < 0.0) begin
      // before the first register reset the port is not judged
      rdata_last = reg_rdata;
    end else begin
      if (reg_ack === 1'b1 && !ack_prev && !req_sampled) fail("reg_ack rose with reg_req low");
      if (reg_ack === 1'b0 && ack_prev && req_sampled) fail("reg_ack fell with reg_req high");
      if (!(reg_ack === 1'b1 && !ack_prev) && reg_rdata !== rdata_last) begin
        fail($sformatf("reg_rdata changed from %h to %h without an acknowledge", rdata_last, reg_rdata));
      end
      rdata_last = reg_rdata;
    end
    ack_prev = reg_ack === 1'b1;
  endfunction

  // ===================================================================
  // Register port host
  // ===================================================================
  function automatic bit core_down();
    return core_rst_active || ready_mode != READY_RUN;
  endfunction

  function automatic int core_state_for(realtime t_req, realtime t_ack);
    realtime margin;
    margin = 3.0 * reg_period;
    if (core_rst_active && core_fall_time <= t_req - margin) return CORE_IN;
    if (!core_rst_active && ready_mode == READY_RUN && core_rise_time > core_fall_time &&
        ready_rise_time >= core_rise_time && ready_rise_time <= t_req - margin) return CORE_OUT;
    return CORE_EITHER;
  endfunction

  task automatic reg_access_task(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                                 input bit raw, output bit [31:0] rdata, output bit acked);
    reg_access acc;
    bit [31:0] pre;
    bit        pre_ok;
    realtime   t_req;
    realtime   t_ack;
    bit        early;
    bit        aborted_kept;
    int        waited;
    bit        reset_seen;
    bit        down_at_req;
    bit        down_at_ack;
    string     raised;
    bit        judged;
    acked = 1'b0;
    rdata = '0;

    // The host keeps reg_req low while rst_reg_n is low, and raises it at
    // the earliest in the first clk_reg cycle after the pin rises, that is
    // at the falling edge after the first rising edge that sees it high.
    @(negedge clk_reg);
    while (!rst_reg_n || reg_ack === 1'b1 || reg_edges_up <= host_quiet ||
           (host_first_core && core_edges_up == 0)) @(negedge clk_reg);
    acc = new(we, addr, wdata, cycle);
    pre_ok = model.peek(addr, pre);

    // request timing against the resets
    raised = "";
    if (reg_edges_up == 1) raised = " raised in the first clk_reg cycle after rst_reg_n rose";
    else if (reg_edges_up <= 8) raised = $sformatf(" raised %0d clk_reg cycles after rst_reg_n rose", reg_edges_up);
    if (core_edges_up == 1) raised = {raised, raised == "" ? " raised" : " and", " in the first clk_reg cycle after rst_core_n rose"};
    if (host_first_reg) begin
      if (reg_edges_up != 1) fail($sformatf("bench: access to 0x%04h meant for the first clk_reg cycle after rst_reg_n rose raised %0d cycles after it", addr, reg_edges_up));
      first_reg_raised++;
    end
    if (host_first_core) begin
      if (core_edges_up != 1) fail($sformatf("bench: access to 0x%04h meant for the first clk_reg cycle after rst_core_n rose raised %0d cycles after it", addr, core_edges_up));
      first_core_raised++;
    end

    // A write can take effect in the core before its acknowledge, so the
    // model is told at the request, with the latest acknowledge the timeout
    // allows. The register reset run keeps the late update, because there a
    // write cut before the core took it must not count. So do the accesses
    // raised in the first cycle after a reset, so that one never taken leaves
    // the model as it was.
    early = we && test_name != "reg_reset" && !host_late_update;
    if (early) model.apply_write(addr, wdata, cycle, cycle + 5 * (reg_timeout + 4));
    else if (we) model.announce_write(addr, wdata, cycle);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    -> drive_pins;
    host_access = acc;
    t_req = $realtime;
    down_at_req = core_down();
    if (host_first_core && down_at_req) first_core_held++;
    reset_seen = down_at_req;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        if (!host_hold_high) reg_req = 1'b0;
        -> drive_pins;
        host_access = null;
        host_reset_cut = 1'b1;
        return;
      end
      if (core_down()) reset_seen = 1'b1;
      if (reg_ack === 1'b1) break;
      waited++;
      if (core_down() && acc.is_core_domain()) waited = 0;
      if (waited > reg_timeout || (!acc.is_core_domain() && waited > 10)) begin
        fail($sformatf("%s of 0x%04h%s not acknowledged: no reg_ack within %0d clk_reg cycles",
                       we ? "write" : "read", addr, raised, waited));
        reg_req = 1'b0;
        -> drive_pins;
        host_access = null;
        return;
      end
    end
    if (host_first_reg) first_reg_acked++;
    if (host_first_core) first_core_acked++;
    acc.ack_cycle = cycle;
    t_ack = $realtime;
    down_at_ack = core_down();
    rdata = reg_rdata;
    acked = 1'b1;
    host_access = null;
    if (host_slow) repeat ($urandom_range(3)) @(negedge clk_reg);

    // An access that no core reset has met by its acknowledge is finished.
    // It is judged here, because a core reset that begins while reg_ack
    // falls would clear the model before a later check.
    judged = !raw && !(acc.is_core_domain() && (reset_seen || core_fall_time > t_req));
    if (judged) begin
      if (we && !early) begin
        model.apply_write(addr, wdata, acc.req_cycle, acc.ack_cycle);
        model.settle_write(addr);
      end
      else if (!we) model.check_read(addr, rdata, acc.req_cycle, acc.ack_cycle, core_state_for(t_req, t_ack));
    end

    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    -> drive_pins;
    waited = 0;
    while (reg_ack === 1'b1 && rst_reg_n && waited < 20) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack === 1'b1 && rst_reg_n) fail("reg_ack stays high after reg_req fell");
    if (raw || judged) return;

    // outcome of an access that met a core reset
    // A core reset that began after the acknowledge met a finished access
    if (acc.is_core_domain() && (reset_seen || core_fall_time > t_req) &&
        !(core_fall_time >= t_ack && !reset_seen && !down_at_req)) begin
      if (down_at_ack) begin
        if (down_at_req && core_fall_time < t_req - 3.0 * reg_period) begin
          fail($sformatf("access to 0x%04h started during core reset was acknowledged before the core left it", addr));
          return;
        end
        inflight_seen++;
        // A register reset after the acknowledge has cleared the aborted bit again
        aborted_kept = !(reg_fall_time > t_ack);
        if (we) begin
          if (aborted_kept) model.aborted_unknown = 1'b1;
        end else if (rdata == '0 && pre_ok && pre != '0) begin
          aborts_seen++;
          if (aborted_kept) begin
            model.aborted = 1'b1;
            model.aborted_unknown = 1'b0;
          end
        end else begin
          if (pre_ok && rdata != pre && rdata != '0) begin
            fail($sformatf("read of 0x%04h cut by core reset returned %h, expected 0 or %h", addr, rdata, pre));
          end
          if (rdata == '0 && aborted_kept) model.aborted_unknown = 1'b1;
        end
        return;
      end
      if (core_fall_time > t_req + 4.0 * reg_period && core_fall_time < t_ack) begin
        fail($sformatf("access to 0x%04h in flight at core reset was acknowledged after the reset", addr));
        return;
      end
      held_seen++;
      if (acc.req_cycle < ready_rise_cycle) acc.req_cycle = ready_rise_cycle;
      early = 1'b0;
    end
    if (we && !early) begin
      model.apply_write(addr, wdata, acc.req_cycle, acc.ack_cycle);
      model.settle_write(addr);
    end
    else if (!we) model.check_read(addr, rdata, acc.req_cycle, acc.ack_cycle, core_state_for(t_req, $realtime));
  endtask

  task automatic wr(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    bit        acked;
    reg_access_task(1'b1, addr, value, 1'b0, unused, acked);
  endtask

  task automatic rd(input bit [15:0] addr, output bit [31:0] value);
    bit acked;
    reg_access_task(1'b0, addr, 32'd0, 1'b0, value, acked);
  endtask

  task automatic rd_raw(input bit [15:0] addr, output bit [31:0] value);
    bit acked;
    reg_access_task(1'b0, addr, 32'd0, 1'b1, value, acked);
  endtask

  function automatic bit [15:0] bank_reg(int b, int a);
    return 16'(32'h1000 + 32'h100 * b + a);
  endfunction

  function automatic row_t random_row();
    row_t value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic instr_t random_instr();
    instr_t value;
    for (int i = 0; i < 7; i++) value[32*i +: 32] = $urandom;
    value[247:224] = 24'($urandom);
    return value;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_reg_cycles(int n);
    repeat (n) @(negedge clk_reg);
  endtask

  task automatic stage_fill(int b, row_t data);
    for (int i = 0; i < 16; i++) wr(bank_reg(b, i), data[32*i +: 32]);
  endtask

  task automatic stage_commit(int b, int first, int count);
    wr(bank_reg(b, STAGE_COMMIT), {15'd0, 9'(count), 8'(first)});
  endtask

  // Word 0 needs a free entry that the model knows of
  task automatic make_room(int b);
    if (!model.banks[b].fill_open && model.banks[b].free_min() == 0) wait_drained(b);
  endtask

  task automatic stage_row(int b, row_t data, int first, int count);
    make_room(b);
    stage_fill(b, data);
    stage_commit(b, first, count);
  endtask

  task automatic arm_inject(int b, cw_mask_t mask, bit [7:0] select);
    wr(bank_reg(b, INJECT_DATA_LO), mask[31:0]);
    wr(bank_reg(b, INJECT_DATA_HI), mask[63:32]);
    wr(bank_reg(b, INJECT_CTRL), {1'b1, 15'd0, select, mask[71:64]});
  endtask

  task automatic add_known(int b, int first, int count);
    for (int i = 0; i < count; i++) begin
      int r;
      r = (first + i) % ROWS;
      if (!row_ok[b][r]) begin
        row_ok[b][r] = 1'b1;
        known_rows[b].push_back(r);
      end
    end
  endtask

  task automatic wait_drained(int b);
    bit [31:0] value;
    int        tries;
    tries = 0;
    forever begin
      rd(bank_reg(b, STAGE_STATUS), value);
      if (int'(value[3:0]) == STAGING_DEPTH - int'(value[9]) && !value[11]) break;
      tries++;
      if (tries > 400) begin
        fail($sformatf("bank %0d staging did not drain", b));
        return;
      end
    end
  endtask

  task automatic wait_all_drained();
    for (int b = 0; b < BANKS; b++) wait_drained(b);
  endtask

  task automatic wait_instr_idle();
    bit [31:0] value;
    int        tries;
    tries = 0;
    forever begin
      rd(INSTR_STATUS, value);
      if (value[3:0] == 4'd0) break;
      tries++;
      if (tries > 400) begin
        fail("instruction copies stay pending");
        return;
      end
    end
  endtask

  task automatic instr_fill(instr_t word);
    for (int p = 0; p < 7; p++) wr(INSTR_PART + 16'(p), word[32*p +: 32]);
    wr(INSTR_PART + 16'd7, {8'd0, word[247:224]});
  endtask

  task automatic instr_store(int index, instr_t word);
    wait_instr_idle();
    instr_fill(word);
    wr(INSTR_WRITE, 32'(index));
  endtask

  // Fill every row of every bank, then a few random ranges
  task automatic load_banks(int ranges);
    for (int b = 0; b < BANKS; b++) stage_row(b, random_row(), 0, 256);
    for (int i = 0; i < ranges; i++) begin
      for (int b = 0; b < BANKS; b++) stage_row(b, random_row(), $urandom_range(255), $urandom_range(1, 90));
    end
    wait_all_drained();
    for (int b = 0; b < BANKS; b++) add_known(b, 0, 256);
  endtask

  task automatic load_instr(int count);
    for (int i = 0; i < count; i++) begin
      int index;
      index = (i * 23 + 5) % INDEXES;
      instr_store(index, random_instr());
      known_index.push_back(index);
    end
    wait_instr_idle();
  endtask

  task automatic set_load(int pct);
    for (int c = 0; c < CLIENTS; c++) load_pct[c] = pct;
  endtask

  task automatic default_aim();
    for (int s = 0; s < SLOTS; s++) begin
      aim_table[s] = default_entry(s);
      aim_table_new[s] = default_entry(s);
    end
  endtask

  // ===================================================================
  // Start-up
  // ===================================================================
  task automatic init_bench();
    finished = 1'b0;
    // cycle starts at 0 from its declaration
    error_count = 0;
    error_limit = 25;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    -> drive_pins;
    for (int c = 0; c < CLIENTS; c++) begin
      req_valid[c] = 1'b0;
      req_ptr[c] = '0;
      req_index[c] = '0;
      req_tag[c] = '0;
      hold_data[c] = '0;
      hold_instr[c] = '0;
      hold_tag[c] = '0;
      hold_err[c] = '0;
      load_pct[c] = 0;
      fixed_index[c] = -1;
      tag_next[c] = 8'(c * 64);
    end
    for (int b = 0; b < BANKS; b++) begin
      fixed_row[b] = -1;
      sweep_next[b] = 0;
      for (int r = 0; r < ROWS; r++) row_ok[b][r] = 1'b0;
    end
    traffic = TRAFFIC_IDLE;
    own_pct = 100;
    sweep_rows = 1'b0;
    first_slot_full = 1'b0;
    default_aim();
    ready_mode = READY_FALLING;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    ready_low_cycle = 0;
    ready_rise_cycle = -1;
    core_fall_time = 0.0;
    core_rise_time = -1.0;
    ready_rise_time = -1.0;
    core_rst_active = 1'b1;
    ready_prev = 1'b0;
    slot_prev = '0;
    ready_rises = 0;
    slot0_requests = 0;
    latency_min = 1000;
    latency_max = 0;
    responses = 0;
    window_first = NEVER;
    window_last = NEVER;
    window_responses = 0;
    host_access = null;
    host_hold_high = 1'b0;
    host_reset_cut = 1'b0;
    reg_fall_time = 0.0;
    reg_rise_time = -1.0;
    rdata_last = '0;
    ack_prev = 1'b0;
    reg_cycle = 0;
    aborts_seen = 0;
    inflight_seen = 0;
    held_seen = 0;
    host_quiet = 0;
    host_late_update = 1'b0;
    host_slow = 1'b0;
    host_first_reg = 1'b0;
    host_first_core = 1'b0;
    first_reg_raised = 0;
    first_reg_acked = 0;
    first_core_raised = 0;
    first_core_acked = 0;
    first_core_held = 0;
    reg_releases = 0;
    watch_from = NEVER;
    watch_index = -1;
    watch_word_from = NEVER;
    core_releases = 0;
    if (!$value$plusargs("reg_timeout=%d", reg_timeout)) reg_timeout = 40;
    model = new();
  endtask

  // Both resets are low from time zero and held for 20 register cycles
  task automatic start_up();
    wait_reg_cycles(20);
    reg_reset_off();
    wait_reg_cycles($urandom_range(2));
    #($urandom_range(999) / 1000.0);
    core_reset_off();
    wait_ready();
    wait_cycles(4);
  endtask

  // ===================================================================
  // Test: sustained full load
  // ===================================================================
  task automatic test_workload();
    bit [31:0] value;
    real       bits_per_cycle;
    int        window;
    load_banks(3);
    load_instr(8);
    traffic = TRAFFIC_OWNED;
    set_load(100);
    wait_cycles(16);
    window = 3000;
    window_first = cycle + 7;
    window_last = window_first + window - 1;
    $display("FIGURE load_start_ns %0d", int'($realtime));

    // register traffic alongside the load
    while (cycle < window_last + 8) begin
      rd(SLOT_ACTIVE + 16'($urandom_range(15)), value);
      rd(bank_reg($urandom_range(3), STAGE_STATUS), value);
    end
    $display("FIGURE load_end_ns %0d", int'($realtime));
    traffic = TRAFFIC_IDLE;
    wait_cycles(12);
    for (int c = 0; c < CLIENTS; c++) rd(DROP_COUNT + 16'(c), value);

    bits_per_cycle = 760.0 * real'(window_responses) / real'(window);
    $display("FIGURE response_bits_per_cycle %0d", int'($floor(bits_per_cycle)));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("responses %0d, latency %0d to %0d cycles", responses, latency_min, latency_max);
    if (bits_per_cycle < 3040.0) fail($sformatf("response_bits_per_cycle %0.1f below 3040", bits_per_cycle));
    if (latency_max > 7 || latency_min != latency_max) begin
      fail($sformatf("latency %0d to %0d cycles, target 7 for every response", latency_min, latency_max));
    end
  endtask

  // One SCRUB_STATUS poll; reads SCRUB_LAST when a sweep has ended
  task automatic scrub_poll_bank(int b);
    bit [31:0] value;
    bit [31:0] last;
    int        now;
    rd(bank_reg(b, SCRUB_STATUS), value);
    now = cycle;
    if (int'(value[31:16]) != scrub_count[b]) begin
      rd(bank_reg(b, SCRUB_LAST), last);
      if (int'(value[31:16]) == scrub_count[b] + 1 && scrub_first_busy[b] >= 0) begin
        if (int'(last[15:0]) + 2 * SLOT_MARGIN < scrub_last_busy[b] - scrub_first_busy[b]) begin
          fail($sformatf("bank %0d SCRUB_LAST %0d, sweep seen running for %0d cycles",
                         b, last[15:0], scrub_last_busy[b] - scrub_first_busy[b]));
        end
        if (scrub_last_idle[b] >= 0 && scrub_last_idle[b] < scrub_first_busy[b] &&
            int'(last[15:0]) > now - scrub_last_idle[b] + 2 * SLOT_MARGIN) begin
          fail($sformatf("bank %0d SCRUB_LAST %0d, sweep ran at most %0d cycles",
                         b, last[15:0], now - scrub_last_idle[b]));
        end
      end
      if (int'(value[31:16]) > scrub_counted_from[b]) begin
        scrub_sweeps++;
        if (int'(last[15:0]) > scrub_longest) scrub_longest = int'(last[15:0]);
      end
      scrub_count[b] = int'(value[31:16]);
      scrub_first_busy[b] = -1;
    end
    if (value[0]) begin
      if (scrub_first_busy[b] < 0) scrub_first_busy[b] = now;
      scrub_last_busy[b] = now;
    end else begin
      scrub_last_idle[b] = now;
    end
    scrub_busy[b] = int'(value[0]);
    scrub_next[b] = int'(value[15:8]);
    scrub_poll[b] = now;
  endtask

  task automatic scrub_poll_all();
    for (int b = 0; b < BANKS; b++) scrub_poll_bank(b);
  endtask

  task automatic inject_rows(int b, cw_mask_t mask, bit [7:0] select, int first, int count);
    arm_inject(b, mask, select);
    stage_row(b, random_row(), first, count);
  endtask

  task automatic test_scrub();
    bit [31:0] value;
    int        target [BANKS];
    int        single [BANKS];
    int        double [BANKS];
    int        start_count [BANKS];
    bit        done [BANKS];
    bit        all_done;
    int        rounds;
    row_t      clear_data [BANKS];

    for (int b = 0; b < BANKS; b++) begin
      scrub_count[b] = 0;
      scrub_first_busy[b] = -1;
      scrub_last_busy[b] = -1;
      scrub_last_idle[b] = -1;
      scrub_counted_from[b] = NEVER;
    end
    scrub_longest = 0;
    scrub_sweeps = 0;

    // reset values, then every row written
    for (int b = 0; b < BANKS; b++) rd(bank_reg(b, SCRUB_CTRL), value);
    for (int b = 0; b < BANKS; b++) stage_row(b, random_row(), 0, 256);
    wait_all_drained();
    for (int b = 0; b < BANKS; b++) add_known(b, 0, 256);
    load_instr(2);
    for (int b = 0; b < BANKS; b++) begin
      wr(bank_reg(b, SCRUB_CORRECTED), $urandom);
      wr(bank_reg(b, SCRUB_UNCORR), $urandom);
      model.banks[b].counts_known = 1'b1;
    end

    // 90% load from here on
    traffic = TRAFFIC_OWNED;
    set_load(90);
    scrub_poll_all();
    for (int b = 0; b < BANKS; b++) scrub_counted_from[b] = scrub_count[b] + scrub_busy[b];

    // single errors in data and check bits, one double error in two banks
    for (int b = 0; b < BANKS; b++) begin
      model.banks[b].corrected_high = 1000;
      model.banks[b].uncorr_high = 1000;
      inject_rows(b, 72'(1) << (5 + 9 * b), 8'h5A ^ 8'(b), 16 + 8 * b, 20);
      inject_rows(b, 72'(1) << (64 + 2 * b), 8'hC3, 100 + 4 * b, 12);
      if (b % 2 == 0) inject_rows(b, (72'(1) << 7) | (72'(1) << 50), 8'h10, 200 + b, 1);
    end
    // Rows scrubbed while later ranges drain are already clean in the model,
    // so the expected counts come from the ranges written.
    wait_all_drained();
    for (int b = 0; b < BANKS; b++) begin
      single[b] = 20 + 12;
      double[b] = (b % 2 == 0) ? 1 : 0;
    end

    // a full sweep that starts after every error row is written
    scrub_poll_all();
    for (int b = 0; b < BANKS; b++) begin
      start_count[b] = scrub_count[b];
      target[b] = scrub_count[b] + 1 + scrub_busy[b];
      done[b] = 1'b0;
    end
    rounds = 0;
    do begin
      all_done = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (!done[b]) begin
          scrub_poll_bank(b);
          if (scrub_count[b] >= target[b]) begin
            model.banks[b].corrected_low  = single[b];
            model.banks[b].corrected_high = single[b];
            model.banks[b].uncorr_low     = double[b];
            model.banks[b].uncorr_high    = double[b] * (scrub_count[b] - start_count[b] + 2);
            rd(bank_reg(b, SCRUB_CORRECTED), value);
            rd(bank_reg(b, SCRUB_UNCORR), value);
            for (int r = 0; r < ROWS; r++) model.banks[b].force_clean(r, cycle + 1);
            done[b] = 1'b1;
          end else begin
            all_done = 1'b0;
          end
        end
      end
      rounds++;
    end while (!all_done && rounds < 400);
    if (!all_done) fail("scrub sweep after the error rows did not complete");

    // more single errors ahead of the scrubber, then a table clear in mid-sweep
    for (int b = 0; b < BANKS; b++) begin
      inject_rows(b, 72'(1) << (30 + b), 8'hFF, 130, 60);
      model.banks[b].corrected_high = 1000;
      model.banks[b].uncorr_high = 1000;
      model.banks[b].uncorr_low = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      clear_data[b] = random_row();
      make_room(b);
      stage_fill(b, clear_data[b]);
      done[b] = 1'b0;
    end
    rounds = 0;
    do begin
      all_done = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (!done[b]) begin
          scrub_poll_bank(b);
          if (scrub_busy[b] != 0 && scrub_next[b] >= 100 && scrub_next[b] <= 170) begin
            stage_commit(b, 0, 256);
            inject_rows(b, 72'(1) << (66 + b), 8'h81, 216, 36);
            done[b] = 1'b1;
          end else begin
            all_done = 1'b0;
          end
        end
      end
      rounds++;
    end while (!all_done && rounds < 400);
    if (!all_done) fail("no mid-sweep point found for the table clear");

    // another table clear late in a sweep, starting just ahead of the scrubber
    for (int b = 0; b < BANKS; b++) begin
      clear_data[b] = random_row();
      make_room(b);
      stage_fill(b, clear_data[b]);
      done[b] = 1'b0;
    end
    rounds = 0;
    do begin
      all_done = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (!done[b]) begin
          scrub_poll_bank(b);
          if (scrub_busy[b] != 0 && scrub_next[b] >= 215 && scrub_next[b] <= 245) begin
            stage_commit(b, (scrub_next[b] + 3) % ROWS, 256);
            done[b] = 1'b1;
          end else begin
            all_done = 1'b0;
          end
        end
      end
      rounds++;
    end while (!all_done && rounds < 600);
    if (!all_done) fail("no late-sweep point found for the table clear");
    wait_all_drained();

    // one more full sweep, then every row must read the last clear, clean
    scrub_poll_all();
    for (int b = 0; b < BANKS; b++) begin
      target[b] = scrub_count[b] + 1 + scrub_busy[b];
      done[b] = 1'b0;
    end
    rounds = 0;
    do begin
      all_done = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (!done[b]) begin
          scrub_poll_bank(b);
          if (scrub_count[b] >= target[b]) done[b] = 1'b1;
          else all_done = 1'b0;
        end
      end
      rounds++;
    end while (!all_done && rounds < 400);
    if (!all_done) fail("final scrub sweep did not complete");
    for (int b = 0; b < BANKS; b++) begin
      if (model.banks[b].count_rows(1'b0) != 0 || model.banks[b].count_rows(1'b1) != 0) begin
        fail($sformatf("bank %0d: error rows left after the last table clear", b));
      end
    end
    sweep_rows = 1'b1;
    set_load(100);
    wait_cycles(300);
    sweep_rows = 1'b0;
    scrub_meets_staging();

    $display("FIGURE scrub_sweep_cycles %0d", scrub_longest);
    $display("%0d sweeps measured at 90%% load", scrub_sweeps);
    if (scrub_sweeps < 8) fail($sformatf("only %0d sweeps measured at 90%% load", scrub_sweeps));
    if (scrub_longest > 4000) fail($sformatf("scrub_sweep_cycles %0d above 4000", scrub_longest));
  endtask

  // A staging write between the scrub read of a row and its write-back
  // cancels the write-back. The window opens only at the end of a sweep,
  // where the drain takes the idle cycles while the last two reads are
  // decoded, so the bank carries no client load there. Banks 0 and 3 write
  // rows 254 and 255 while each is in its decode cycle, and bank 1 writes
  // row 255 in the cycle after its read. Bank 2 writes row 247 in that
  // window instead, so its write-back of row 254 goes ahead and row 255,
  // whose result it drops, must be read again rather than skipped. Bank 0
  // also holds twelve rows with a double error, read by exactly one sweep.
  task automatic scrub_meets_staging();
    bit [31:0] value;
    int        sweeps_before;
    int        tries;
    row_t      data [BANKS];
    int        inject_first [BANKS];
    int        inject_count [BANKS];
    int        first [BANKS];
    int        count [BANKS];
    int        corrected [BANKS];

    inject_first = '{254, 255, 254, 254};
    inject_count = '{2, 1, 2, 2};
    first        = '{254, 255, 247, 254};
    count        = '{2, 1, 1, 2};
    corrected    = '{0, 0, 2, 0};
    set_load(0);
    wait_cycles(20);

    // counters cleared with all rows clean, scrubbing stopped
    for (int b = 0; b < BANKS; b++) begin
      rd(bank_reg(b, SCRUB_CORRECTED), value);
      if (value[15:0] == 16'd0) fail($sformatf("bench: bank %0d SCRUB_CORRECTED is 0 before its clear", b));
      wr(bank_reg(b, SCRUB_CORRECTED), $urandom);
      wr(bank_reg(b, SCRUB_UNCORR), $urandom);
      scrub_stop(b, 256);
    end

    // error rows written, then the staging rows filled
    for (int b = 0; b < BANKS; b++) begin
      inject_rows(b, 72'(1) << (12 + 17 * b), 8'h24 << b, inject_first[b], inject_count[b]);
    end
    inject_rows(0, (72'(1) << 3) | (72'(1) << 70), 8'h42, 200, 12);
    for (int b = 0; b < BANKS; b++) begin
      wait_drained(b);
      data[b] = random_row();
      make_room(b);
      stage_fill(b, data[b]);
    end

    // One sweep starts at the enable, because its interval has passed, and
    // the commit must land well before the sweep reaches row 247.
    for (int b = 0; b < BANKS; b++) begin
      rd(bank_reg(b, SCRUB_STATUS), value);
      sweeps_before = int'(value[31:16]);
      wr(bank_reg(b, SCRUB_CTRL), {16'd24, 16'd1});
      stage_commit(b, first[b], count[b]);

      // The drain loads its write buffer only in a cycle without a scrub
      // result, which a sweep at zero load never leaves, so a few client
      // reads follow the commit.
      fixed_row[b] = 10;
      set_load(30);
      wait_cycles(40);
      set_load(0);
      fixed_row[b] = -1;
      rd(bank_reg(b, SCRUB_STATUS), value);
      if (int'(value[31:16]) != sweeps_before || !value[0] || value[15:8] >= 8'd230) begin
        fail($sformatf("bench: bank %0d commit landed late in the sweep (SCRUB_STATUS %h)", b, value));
      end
      rd(bank_reg(b, SCRUB_CTRL), value);
      tries = 0;
      do begin
        rd(bank_reg(b, SCRUB_STATUS), value);
        tries++;
      end while (int'(value[31:16]) == sweeps_before && tries < 50);

      // the next sweep, started at once, is stopped before row 200
      scrub_stop(b, 200);
      wr(bank_reg(b, SCRUB_CTRL), {16'(SCRUB_INTERVAL), 16'd1});
      wait_drained(b);
    end

    // the rows read back as staged, and only bank 2 counted write-backs
    watch_from = cycle + 1;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < count[b]; i++) begin
        watch_data[256 * b + first[b] + i] = data[b];
        watch_hits[256 * b + first[b] + i] = 0;
      end
    end
    set_load(30);
    for (int step = 0; step < 2; step++) begin
      for (int b = 0; b < BANKS; b++) fixed_row[b] = first[b] + (step < count[b] ? step : 0);
      wait_cycles(120);
    end
    set_load(0);
    for (int b = 0; b < BANKS; b++) fixed_row[b] = -1;
    wait_cycles(12);
    foreach (watch_hits[key]) begin
      if (watch_hits[key] == 0) fail($sformatf("bank %0d row %0d not read back after the staging write", key / 256, key % 256));
    end
    watch_data.delete();
    for (int b = 0; b < BANKS; b++) begin
      model.banks[b].corrected_low  = corrected[b];
      model.banks[b].corrected_high = corrected[b];
      model.banks[b].uncorr_low     = b == 0 ? 12 : 0;
      model.banks[b].uncorr_high    = b == 0 ? 12 : 0;
      rd(bank_reg(b, SCRUB_CORRECTED), value);
      rd(bank_reg(b, SCRUB_UNCORR), value);
    end
    $display("staging writes met scrub write-backs: %0d rows read back", watch_hits.size());
  endtask

  // Scrub enable 0, then wait until the sweep stops before the given row
  task automatic scrub_stop(int b, int row_limit);
    bit [31:0] value;
    int        tries;
    wr(bank_reg(b, SCRUB_CTRL), {16'(SCRUB_INTERVAL), 16'd0});
    tries = 0;
    do begin
      rd(bank_reg(b, SCRUB_STATUS), value);
      tries++;
    end while (value[0] && tries < 50);
    if (value[0]) fail($sformatf("bank %0d sweep did not stop with scrub enable 0", b));
    if (int'(value[15:8]) > row_limit) begin
      fail($sformatf("bench: bank %0d sweep stopped at row %0d, after row %0d", b, value[15:8], row_limit));
    end
  endtask

  // ===================================================================
  // Test: SEC-DED codes through the injection mask
  // ===================================================================
  task automatic test_ecc();
    bit [31:0] value;
    int        first [BANKS];
    for (int b = 0; b < BANKS; b++) wr(bank_reg(b, SCRUB_CTRL), {16'(SCRUB_INTERVAL), 16'd0});
    for (int b = 0; b < BANKS; b++) begin
      int tries;
      tries = 0;
      do begin
        rd(bank_reg(b, SCRUB_STATUS), value);
        tries++;
      end while (value[0] && tries < 100);
    end
    for (int b = 0; b < BANKS; b++) stage_row(b, random_row(), 0, 256);
    wait_all_drained();
    for (int b = 0; b < BANKS; b++) add_known(b, 0, 256);
    load_instr(2);
    traffic = TRAFFIC_OWNED;
    set_load(60);

    // injection registers read back; a refused commit leaves the mask armed
    arm_inject(0, 72'h5A_DEAD_BEEF_0123_4567, 8'h3C);
    rd(bank_reg(0, INJECT_DATA_LO), value);
    rd(bank_reg(0, INJECT_DATA_HI), value);
    rd(bank_reg(0, INJECT_CTRL), value);
    stage_commit(0, 0, 1);
    rd(bank_reg(0, INJECT_CTRL), value);
    wr(bank_reg(0, INJECT_CTRL), 32'h7fff_0000);
    rd(bank_reg(0, INJECT_CTRL), value);

    // one single error at every codeword bit, in all eight codewords
    for (int b = 0; b < BANKS; b++) first[b] = 4;
    for (int p = 0; p < 72; p++) begin
      int b;
      b = p % BANKS;
      inject_rows(b, 72'(1) << p, 8'hFF, first[b], 2);
      first[b] += 3;
    end
    rd(bank_reg(3, INJECT_CTRL), value);

    // double errors: data and data, data and check, check and check
    for (int i = 0; i < 12; i++) begin
      int       b;
      int       bit_a;
      int       bit_b;
      cw_mask_t mask;
      b = i % BANKS;
      case (i % 3)
        0: begin
          bit_a = $urandom_range(63);
          bit_b = (bit_a + 1 + $urandom_range(62)) % 64;
        end
        1: begin
          bit_a = $urandom_range(63);
          bit_b = 64 + $urandom_range(7);
        end
        default: begin
          bit_a = 64 + $urandom_range(7);
          bit_b = 64 + (bit_a - 64 + 1 + $urandom_range(6)) % 8;
        end
      endcase
      mask = (72'(1) << bit_a) | (72'(1) << bit_b);
      inject_rows(b, mask, 8'($urandom_range(1, 255)), 120 + 4 * (i / BANKS), 3);
    end

    // check-bit errors in a range, one row of it written clean again
    inject_rows(1, 72'(1) << 70, 8'h0F, 150, 4);
    stage_row(1, random_row(), 151, 1);
    wait_all_drained();

    // every row of every bank read at full load
    sweep_rows = 1'b1;
    set_load(100);
    wait_cycles(300);
    sweep_rows = 1'b0;
    set_load(60);
    wait_cycles(200);
  endtask

  // ===================================================================
  // Test: drops and drop counters
  // ===================================================================
  task automatic read_drops();
    bit [31:0] value;
    for (int c = 0; c < CLIENTS; c++) rd(DROP_COUNT + 16'(c), value);
  endtask

  task automatic test_drops();
    bit [31:0] value;
    load_banks(0);
    load_instr(2);

    // mixed traffic, counters read while it runs and after it stops
    traffic = TRAFFIC_RANDOM;
    own_pct = 40;
    set_load(100);
    repeat (4) read_drops();
    traffic = TRAFFIC_IDLE;
    wait_cycles(16);
    read_drops();

    // clear on write of any value
    for (int c = 0; c < CLIENTS; c++) wr(DROP_COUNT + 16'(c), $urandom);
    read_drops();

    // every request dropped, unequal loads
    traffic = TRAFFIC_DROP;
    load_pct[0] = 100;
    load_pct[1] = 50;
    load_pct[2] = 25;
    load_pct[3] = 0;
    wait_cycles(400);
    wr(DROP_COUNT + 16'd1, 32'd0);
    wait_cycles(200);
    traffic = TRAFFIC_IDLE;
    wait_cycles(16);
    read_drops();

    // requests while cN_ready is low are not counted
    traffic = TRAFFIC_DROP;
    set_load(100);
    wait_cycles(50);
    core_reset_on();
    wait_reg_cycles(18);
    core_reset_off();
    wait_ready();
    wait_cycles(30);
    traffic = TRAFFIC_IDLE;
    wait_cycles(16);
    read_drops();
    load_instr(1);

    // saturation at 0xFFFF
    traffic = TRAFFIC_DROP;
    set_load(100);
    wait_cycles(65_560);
    read_drops();
    traffic = TRAFFIC_IDLE;
    wait_cycles(16);
    read_drops();
    for (int c = 0; c < CLIENTS; c++) wr(DROP_COUNT + 16'(c), 32'hffff_ffff);
    read_drops();

    // owned traffic gives no drops
    traffic = TRAFFIC_OWNED;
    wait_cycles(300);
    traffic = TRAFFIC_IDLE;
    wait_cycles(16);
    read_drops();
  endtask

  // ===================================================================
  // Test: slot table commit under full load
  // ===================================================================
  task automatic wait_swap();
    int n;
    n = 0;
    while (model.swap_open && n < 400) begin
      wait_cycles(4);
      n++;
    end
    if (model.swap_open) fail("slot table swap not seen");
  endtask

  task automatic test_slot();
    bit [31:0] value;
    bit [7:0]  table_next [SLOTS];
    load_banks(0);
    load_instr(2);
    traffic = TRAFFIC_SWAP;
    set_load(100);
    wait_cycles(50);

    // a host that keeps reg_req high for up to three cycles after reg_ack
    host_slow = 1'b1;

    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SLOTS; s++) begin
        case (round)
          0: table_next[s] = default_entry(s + 1);
          1: table_next[s] = 8'($urandom);
          2: table_next[s] = {2'($urandom), 2'($urandom), 2'($urandom), 2'($urandom)};
          default: table_next[s] = default_entry(s);
        endcase
        aim_table_new[s] = table_next[s];
      end
      for (int s = 0; s < SLOTS; s++) wr(SLOT_SHADOW + 16'(s), {24'($urandom), table_next[s]});
      for (int s = 0; s < SLOTS; s += 5) rd(SLOT_SHADOW + 16'(s), value);

      // requests go out under the old and the new table across the swap
      wait_cycles($urandom_range(15));
      wr(SLOT_COMMIT, $urandom);
      rd(SLOT_COMMIT, value);
      wait_swap();
      rd(SLOT_COMMIT, value);
      for (int s = 0; s < SLOTS; s++) rd(SLOT_ACTIVE + 16'(s), value);
      for (int s = 0; s < SLOTS; s++) aim_table[s] = table_next[s];
      wr(SLOT_ACTIVE + 16'($urandom_range(15)), $urandom);
      rd(SLOT_ACTIVE + 16'(round), value);
      traffic = TRAFFIC_IDLE;
      wait_cycles(16);
      read_drops();
      traffic = TRAFFIC_SWAP;
      wait_cycles(100);
    end
    traffic = TRAFFIC_OWNED;
    wait_cycles(100);
  endtask

  // ===================================================================
  // Test: staging buffer
  // ===================================================================
  task automatic stage_status(int b);
    bit [31:0] value;
    rd(bank_reg(b, STAGE_STATUS), value);
  endtask

  task automatic test_staging();
    bit [31:0] value;
    row_t      data;
    int        saved [$];
    load_banks(0);
    load_instr(2);
    traffic = TRAFFIC_OWNED;
    set_load(50);
    for (int b = 0; b < BANKS; b++) stage_status(b);

    // Fill faults and refusals in every bank. STAGE_REFUSED is read twice
    // between refusals, so a clear that fires on a read shows.
    for (int b = 0; b < BANKS; b++) begin
      // out-of-order word, then its commit refused
      data = random_row();
      for (int i = 0; i < 3; i++) wr(bank_reg(b, i), data[32*i +: 32]);
      stage_status(b);
      wr(bank_reg(b, 4), data[128 +: 32]);
      stage_status(b);
      stage_commit(b, 60, 1);
      stage_status(b);
      rd(bank_reg(b, STAGE_REFUSED), value);

      // a word with no entry open
      wr(bank_reg(b, 5), $urandom);
      stage_status(b);
      stage_commit(b, 61, 1);

      // row counts 0 and 257 refused
      stage_fill(b, random_row());
      stage_status(b);
      stage_commit(b, 62, 0);
      stage_fill(b, random_row());
      stage_commit(b, 62, 257);
      rd(bank_reg(b, STAGE_REFUSED), value);
      stage_status(b);

      // an open entry reused by word 0, then a commit taken
      data = random_row();
      for (int i = 0; i < 6; i++) wr(bank_reg(b, i), $urandom);
      stage_status(b);
      stage_row(b, data, 40, 3);
      stage_status(b);
      wait_drained(b);
      wr(bank_reg(b, STAGE_REFUSED), $urandom);
      rd(bank_reg(b, STAGE_REFUSED), value);
    end

    // full load: reads of queued rows return the old rows, three entries fill
    saved = known_rows[1];
    known_rows[1].delete();
    for (int r = 8; r < 27; r++) known_rows[1].push_back(r);
    set_load(100);
    wait_cycles(20);
    stage_row(1, random_row(), 10, 10);
    stage_status(1);
    stage_row(1, random_row(), 15, 10);
    stage_row(1, random_row(), 12, 1);
    stage_status(1);

    // overflow in mid-fill: word 0 finds no entry, an entry frees during the fill
    data = random_row();
    wr(bank_reg(1, 0), data[31:0]);
    stage_status(1);
    set_load(70);
    for (int i = 1; i < 16; i++) wr(bank_reg(1, i), data[32*i +: 32]);
    stage_status(1);
    stage_commit(1, 8, 4);
    stage_status(1);
    rd(bank_reg(1, STAGE_REFUSED), value);
    wait_drained(1);
    wait_cycles(100);

    // a range across the top row, drained in row order
    stage_row(1, random_row(), 250, 20);
    known_rows[1].delete();
    for (int r = 245; r < 256; r++) known_rows[1].push_back(r);
    for (int r = 0; r < 16; r++) known_rows[1].push_back(r);
    set_load(40);
    wait_drained(1);
    wait_cycles(100);
    known_rows[1] = saved;

    // every bank: commits queued back to back
    for (int b = 0; b < BANKS; b++) begin
      stage_row(b, random_row(), $urandom_range(255), $urandom_range(1, 256));
      stage_row(b, random_row(), $urandom_range(255), $urandom_range(1, 40));
    end
    for (int b = 0; b < BANKS; b++) stage_status(b);
    set_load(60);
    wait_all_drained();
    wait_cycles(200);
  endtask

  // ===================================================================
  // Test: instruction writes
  // ===================================================================
  task automatic test_instr();
    bit [31:0] value;
    instr_t    word;
    int        index_busy;
    int        index_inject;
    load_banks(0);
    load_instr(4);
    index_busy = known_index[0];
    index_inject = known_index[1];

    // client 0 reads one index every cycle, the others now and then
    traffic = TRAFFIC_OWNED;
    load_pct[0] = 100;
    for (int c = 1; c < CLIENTS; c++) load_pct[c] = 40;
    for (int c = 0; c < CLIENTS; c++) fixed_index[c] = index_busy;
    wait_cycles(40);

    // the write: copies 1 to 3 take it, copy 0 stays pending
    word = random_instr();
    instr_fill(word);
    rd(INSTR_STATUS, value);
    wr(INSTR_WRITE, 32'(index_busy));
    wait_cycles(60);
    rd(INSTR_STATUS, value);

    // parts refused while a copy is pending, the fill broken
    instr_fill(random_instr());
    rd(INSTR_STATUS, value);
    wr(INSTR_WRITE, 32'(index_inject));
    rd(INSTR_STATUS, value);
    wr(INSTR_STATUS, $urandom);
    rd(INSTR_STATUS, value);

    // one free cycle for client 0 lets its copy take the word
    load_pct[0] = 0;
    wait_cycles(3);
    load_pct[0] = 100;
    wait_instr_idle();
    rd(INSTR_STATUS, value);
    wr(INSTR_WRITE, 32'(index_inject));
    rd(INSTR_STATUS, value);
    wr(INSTR_STATUS, 32'd0);

    // incomplete fill, part out of order, part with no fill
    for (int p = 0; p < 6; p++) wr(INSTR_PART + 16'(p), $urandom);
    rd(INSTR_STATUS, value);
    wr(INSTR_WRITE, 32'(index_inject));
    wr(INSTR_PART, $urandom);
    wr(INSTR_PART + 16'd2, $urandom);
    rd(INSTR_STATUS, value);
    wr(INSTR_WRITE, 32'(index_inject));
    rd(INSTR_STATUS, value);
    wr(INSTR_STATUS, 32'd0);

    // parity error injected into one write
    for (int c = 0; c < CLIENTS; c++) fixed_index[c] = -1;
    known_index.delete();
    known_index.push_back(index_busy);
    known_index.push_back(index_inject);
    set_load(70);
    wr(INSTR_INJECT, 32'hffff_ff05);
    rd(INSTR_INJECT, value);
    instr_store(index_inject, random_instr());
    rd(INSTR_INJECT, value);
    rd(INSTR_STATUS, value);
    wait_instr_idle();
    wait_cycles(200);
    wr(INSTR_PART + 16'd3, $urandom);
    rd(INSTR_STATUS, value);
    wr(INSTR_INJECT, 32'h80);
    instr_store(index_busy, random_instr());
    wait_instr_idle();
    wait_cycles(200);
    instr_store(index_inject, random_instr());
    wait_instr_idle();
    rd(INSTR_INJECT, value);
    wait_cycles(200);
  endtask

  // ===================================================================
  // Core and register reset helpers
  // ===================================================================
  // Starts the reset a number of register cycles after reg_req rises
  task automatic reset_after_request(int offset, bit core, bit regs, int stagger, bit core_first);
    int n;
    n = 0;
    while (reg_req !== 1'b1 && n < 200) begin
      @(negedge clk_reg);
      n++;
    end
    repeat (offset) @(negedge clk_reg);
    #($urandom_range(3999) / 1000.0);
    if (core && regs) begin
      if (core_first) core_reset_on();
      else reg_reset_on();
      #(stagger * reg_period);
      if (core_first) reg_reset_on();
      else core_reset_on();
      #((16 - stagger) * reg_period);
      if (core_first) core_reset_off();
      else reg_reset_off();
      #(stagger * reg_period);
      if (core_first) reg_reset_off();
      else core_reset_off();
    end else if (core) begin
      core_reset_on();
      #((16 + $urandom_range(3)) * reg_period);
      core_reset_off();
    end else begin
      reg_reset_on();
      #((16 + $urandom_range(3)) * reg_period);
      reg_reset_off();
    end
  endtask

  // One access of a kind chosen by number, cut or held by a reset
  task automatic reset_victim(int kind, int b, int s);
    bit [31:0] value;
    case (kind % 5)
      0: wr(SLOT_SHADOW + 16'(s), {24'd0, 8'($urandom)});
      1: rd(SLOT_SHADOW + 16'(s), value);
      2: stage_commit(b, $urandom_range(255), $urandom_range(1, 256));
      3: rd(bank_reg(b, SCRUB_CTRL), value);
      default: wr(bank_reg(b, INJECT_DATA_LO), $urandom);
    endcase
  endtask

  task automatic after_reset_checks(int b, int s);
    bit [31:0] value;
    rd(REG_STATUS, value);
    rd(SLOT_SHADOW + 16'(s), value);
    rd(bank_reg(b, STAGE_REFUSED), value);
    rd(bank_reg(b, STAGE_STATUS), value);
    rd(bank_reg(b, INJECT_DATA_LO), value);
    wr(REG_STATUS, 32'h2);
    rd(REG_STATUS, value);
  endtask

  // A write raised in the first clk_reg cycle after a reset pin rises
  // (later by host_quiet cycles), then read back. It must be entered no
  // later than the time step in which the pin rises.
  task automatic first_cycle_write(bit after_reg, bit after_core, bit [15:0] addr);
    bit [31:0] value;
    host_first_reg   = after_reg && host_quiet == 0;
    host_first_core  = after_core;
    host_late_update = 1'b1;
    wr(addr, {24'd0, 8'($urandom)});
    host_first_reg   = 1'b0;
    host_first_core  = 1'b0;
    host_late_update = 1'b0;
    rd(addr, value);
  endtask

  function automatic void first_cycle_summary(bit need_reg, bit need_core);
    $display("first clk_reg cycle after rst_reg_n: %0d writes raised, %0d acknowledged", first_reg_raised, first_reg_acked);
    $display("first clk_reg cycle after rst_core_n: %0d writes raised, %0d with cN_ready low, %0d acknowledged",
             first_core_raised, first_core_held, first_core_acked);
    if (need_reg && first_reg_raised == 0) fail("no write was raised in the first clk_reg cycle after rst_reg_n rose");
    if (need_core && first_core_held == 0) fail("no write was raised in the first clk_reg cycle after rst_core_n rose while cN_ready was low");
  endfunction

  // ===================================================================
  // Test: core reset alone
  // ===================================================================
  task automatic test_core_reset();
    bit [31:0] value;
    load_banks(1);
    load_instr(4);
    traffic = TRAFFIC_RANDOM;
    own_pct = 80;
    set_load(90);
    first_slot_full = 1'b1;
    for (int it = 0; it < 15; it++) begin
      int b;
      int s;
      int rises;
      int releases;
      b = it % BANKS;
      s = it % SLOTS;
      rises = ready_rises;
      if (it % 5 == 2) stage_fill(b, random_row());
      wr(SLOT_SHADOW + 16'(s), {24'd0, 8'($urandom)});
      releases = core_releases;
      fork
        begin
          reset_victim(it, b, s);
          // held by the port until the core is out, unless the victim
          // still holds the port when the pin rises
          if (core_releases == releases) begin
            wait_core_release(releases);
            first_cycle_write(1'b0, 1'b1, SLOT_SHADOW + 16'((s + 8) % SLOTS));
          end
        end
        reset_after_request(it % 14, 1'b1, 1'b0, 0, 1'b1);
      join
      // the active table and the registers that core reset clears
      rd(SLOT_ACTIVE + 16'(s), value);
      wait_ready();
      if (ready_rises != rises + 1) fail("cN_ready did not rise once after core reset");
      after_reset_checks(b, s);
      for (int c = 0; c < CLIENTS; c++) rd(DROP_COUNT + 16'(c), value);
      wait_cycles($urandom_range(40));
    end
    $display("%0d accesses cut by core reset, %0d aborted reads, %0d held, %0d slot-0 requests",
             inflight_seen, aborts_seen, held_seen, slot0_requests);
    if (aborts_seen == 0) fail("no read was seen aborted by core reset");
    if (held_seen == 0) fail("no access was seen held during core reset");
    if (slot0_requests < 4 * 15) fail("requests in the first slot after reset not sent");
    first_cycle_summary(1'b0, 1'b1);
  endtask

  // ===================================================================
  // Test: register reset alone
  // ===================================================================
  task automatic test_reg_reset();
    bit [31:0] value;
    bit [31:0] previous;
    int        n;
    load_banks(0);
    load_instr(2);
    traffic = TRAFFIC_RANDOM;
    own_pct = 80;
    set_load(80);
    for (int it = 0; it < 14; it++) begin
      int b;
      int s;
      bit [7:0] entry;
      bit [15:0] spare;
      b = it % BANKS;
      s = it % SLOTS;
      spare = SLOT_SHADOW + 16'((s + 8) % SLOTS);
      host_reset_cut = 1'b0;
      // Every fourth write after the reset is raised a few cycles later, to
      // meet the port as it leaves its own reset.
      host_quiet = it % 4 == 3 ? 1 + it % 5 : 0;
      case (it % 3)
        0: begin
          rd(SLOT_SHADOW + 16'(s), previous);
          entry = ~previous[7:0];
          fork
            wr(SLOT_SHADOW + 16'(s), {24'd0, entry});
            reset_after_request(it, 1'b0, 1'b1, 0, 1'b0);
          join
          first_cycle_write(1'b1, 1'b0, spare);
          rd_raw(SLOT_SHADOW + 16'(s), value);
          if (value[7:0] != entry && value[7:0] != previous[7:0]) begin
            fail($sformatf("SLOT_SHADOW %0d holds %h after a write cut by register reset", s, value));
          end
          model.take_maybe(value[7:0] == entry, cycle);
          rd(SLOT_SHADOW + 16'(s), value);
        end
        1: begin
          stage_fill(b, random_row());
          fork
            stage_commit(b, $urandom_range(255), $urandom_range(1, 40));
            reset_after_request(it, 1'b0, 1'b1, 0, 1'b0);
          join
          first_cycle_write(1'b1, 1'b0, spare);
          rd_raw(bank_reg(b, STAGE_STATUS), value);
          model.take_maybe(!value[9], cycle);
          stage_status(b);
          rd(bank_reg(b, STAGE_REFUSED), value);
          wait_drained(b);
        end
        default: begin
          fork
            rd(bank_reg(b, SCRUB_CTRL), value);
            reset_after_request(it, 1'b0, 1'b1, 0, 1'b0);
          join
          first_cycle_write(1'b1, 1'b0, spare);
          model.take_maybe(1'b0, cycle);
          rd(bank_reg(b, SCRUB_CTRL), value);
        end
      endcase
      host_quiet = 0;
      rd(REG_STATUS, value);
    end

    // A write held high into register reset and lowered only in its last
    // clk_reg cycle, then a new write raised in the first cycle after it.
    // The cut write may or may not have been done.
    rd(SLOT_SHADOW + 16'd7, previous);
    host_hold_high = 1'b1;
    fork
      wr(SLOT_SHADOW + 16'd7, {24'd0, ~previous[7:0]});
      begin
        wait (reg_req === 1'b1);
        wait_reg_cycles(2);
        reg_reset_on();
        wait_reg_cycles(17);
        reg_req = 1'b0;
        -> drive_pins;
        #($urandom_range(100, 1900) / 1000.0);
        reg_reset_off();
      end
    join
    host_hold_high = 1'b0;
    first_cycle_write(1'b1, 1'b0, SLOT_SHADOW + 16'd6);
    rd_raw(SLOT_SHADOW + 16'd7, value);
    if (value[7:0] != ~previous[7:0] && value[7:0] != previous[7:0]) begin
      fail($sformatf("SLOT_SHADOW 7 holds %h after a write cut by register reset", value));
    end
    model.take_maybe(value[7:0] == ~previous[7:0], cycle);
    rd(SLOT_SHADOW + 16'd7, value);

    // a commit raised before the reset and held high through it is taken at most once
    stage_fill(2, random_row());
    host_hold_high = 1'b1;
    fork
      stage_commit(2, 77, 5);
      reset_after_request(4, 1'b0, 1'b1, 0, 1'b0);
    join
    n = 0;
    repeat (40) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) n++;
    end
    if (n != 0) fail("request held high through register reset was acknowledged");
    reg_req = 1'b0;
    -> drive_pins;
    host_hold_high = 1'b0;
    wait_reg_cycles(2);
    rd_raw(bank_reg(2, STAGE_STATUS), value);
    model.take_maybe(!value[9], cycle);
    stage_status(2);
    rd(bank_reg(2, STAGE_REFUSED), value);
    wait_drained(2);
    wait_cycles(100);
    first_cycle_summary(1'b1, 1'b0);
  endtask

  // ===================================================================
  // Test: both resets at minimum length
  // ===================================================================
  task automatic test_both_resets();
    bit [31:0] value;
    load_banks(0);
    load_instr(2);
    traffic = TRAFFIC_RANDOM;
    own_pct = 80;
    set_load(85);
    first_slot_full = 1'b1;
    wait_cycles($urandom_range(500));
    for (int it = 0; it < 36; it++) begin
      int b;
      int s;
      int order;
      int offset;
      int reg_seen;
      int core_seen;
      bit after_core;
      b = it % BANKS;
      s = (it * 7) % SLOTS;
      order = it % 3;
      offset = it / 3;
      if (it % 5 == 2) stage_fill(b, random_row());

      // The first write after the resets is raised in the first clk_reg
      // cycle after rst_reg_n rises, which for order 0 is also the first
      // after rst_core_n. When rst_core_n rises last, every other such
      // iteration waits for it instead, and the port holds the write until
      // the core is out.
      reg_seen = reg_releases;
      core_seen = core_releases;
      after_core = order == 2 && offset % 2 == 1;
      fork
        begin
          reset_victim(it, b, s);
          if (after_core) begin
            wait_core_release(core_seen);
            first_cycle_write(1'b0, 1'b1, SLOT_SHADOW + 16'((s + 8) % SLOTS));
          end else begin
            wait_reg_release(reg_seen);
            first_cycle_write(1'b1, order == 0, SLOT_SHADOW + 16'((s + 8) % SLOTS));
          end
        end
        reset_after_request(offset, 1'b1, 1'b1, order == 0 ? 0 : $urandom_range(1, 6), order != 2);
      join
      model.maybe_taken = null;
      // status and the entry of the cut access after both resets
      rd(REG_STATUS, value);
      rd(SLOT_SHADOW + 16'(s), value);
      wait_ready();
      after_reset_checks(b, s);
      wait_cycles($urandom_range(30));
    end
    $display("%0d accesses cut by core reset, %0d held, %0d slot-0 requests", inflight_seen, held_seen, slot0_requests);
    if (slot0_requests < 4 * 36) fail("requests in the first slot after reset not sent");
    first_cycle_summary(1'b1, 1'b1);
  endtask

  // ===================================================================
  // Test: core reset with an instruction write pending
  // ===================================================================
  // Core reset of minimum length. Every client reads the watched index
  // from its first cycle out of reset.
  task automatic instr_reset_pulse(instr_t new_word);
    core_reset_on();
    #(16 * reg_period);
    watch_word = new_word;
    watch_word_from = cycle;
    for (int c = 0; c < CLIENTS; c++) begin
      load_pct[c] = 100;
      watch_word_hits[c] = 0;
    end
    core_reset_off();
  endtask

  // A negative offset reads INSTR_STATUS 200 cycles after the write and
  // resets after it. Otherwise the reset falls that many clk_reg cycles
  // after the host sees the INSTR_WRITE acknowledge.
  task automatic instr_reset_case(bit [3:0] busy, int offset);
    bit [31:0] value;
    instr_t    old_word;
    instr_t    new_word;
    int        index;
    int        rises;
    index = 5;

    // old word in every copy
    set_load(0);
    old_word = random_instr();
    instr_store(index, old_word);
    wait_instr_idle();

    // busy clients read the index in every cycle, the others are idle
    watch_word = old_word;
    watch_index = index;
    watch_word_from = cycle + 1;
    for (int c = 0; c < CLIENTS; c++) begin
      fixed_index[c] = index;
      load_pct[c] = busy[c] ? 100 : 0;
    end
    wait_cycles(20);

    // new word, pending in the busy copies
    new_word = random_instr();
    instr_fill(new_word);
    rises = ready_rises;
    if (offset < 0) begin
      wr(INSTR_WRITE, 32'(index));
      wait_cycles(200);
      rd(INSTR_STATUS, value);
      if (value != 32'(busy)) begin
        fail($sformatf("INSTR_STATUS %h 200 cycles after the write with clients %b busy, expected %h",
                       value, busy, 32'(busy)));
      end
      instr_reset_pulse(new_word);
    end else begin
      fork
        wr(INSTR_WRITE, 32'(index));
        begin
          wait (reg_ack === 1'b1);
          repeat (offset + 1) @(negedge clk_reg);
          #($urandom_range(3999) / 1000.0);
          instr_reset_pulse(new_word);
        end
      join
    end

    // nothing pending, new word from every client
    wait_ready();
    if (ready_rises != rises + 1) fail("cN_ready did not rise once after core reset");
    rd(INSTR_STATUS, value);
    if (value != 32'd0) fail($sformatf("INSTR_STATUS %h after core reset, expected 0", value));
    wait_cycles(40);
    set_load(0);
    wait_cycles(12);
    for (int c = 0; c < CLIENTS; c++) begin
      if (watch_word_hits[c] == 0) fail($sformatf("client %0d: no response for index %0d after core reset", c, index));
    end
    $display("busy clients %b, reset offset %0d: %0d %0d %0d %0d reads of index %0d after the reset",
             busy, offset, watch_word_hits[0], watch_word_hits[1], watch_word_hits[2], watch_word_hits[3], index);
  endtask

  task automatic test_instr_reset();
    bit [3:0] busy [8];
    int       offset [8];
    busy   = '{4'b0101, 4'b0101, 4'b0101, 4'b1010, 4'b1111, 4'b0001, 4'b1000, 4'b1111};
    offset = '{-1,      0,       2,       -1,      -1,      1,       5,       0};
    load_banks(0);
    traffic = TRAFFIC_OWNED;
    for (int i = 0; i < 8; i++) instr_reset_case(busy[i], offset[i]);
  endtask

  // ===================================================================
  // Test: random traffic and register accesses
  // ===================================================================
  function automatic bit [15:0] random_address();
    case ($urandom_range(9))
      0: return REG_STATUS;
      1: return SLOT_SHADOW + 16'($urandom_range(31));
      2: return SLOT_COMMIT + 16'($urandom_range(7));
      3: return INSTR_PART + 16'($urandom_range(11));
      4, 5, 6: return bank_reg($urandom_range(3), $urandom_range(8'h24));
      7: return bank_reg($urandom_range(3), $urandom_range(255));
      8: return 16'($urandom_range(16'h1FFF));
      default: return 16'($urandom);
    endcase
  endfunction

  task automatic test_random();
    bit [31:0] value;
    bit [7:0]  table_next [SLOTS];
    load_banks(2);
    load_instr(4);
    traffic = TRAFFIC_RANDOM;
    own_pct = 85;
    set_load(80);
    for (int op = 0; op < 150; op++) begin
      int pick;
      int b;
      pick = $urandom_range(99);
      b = $urandom_range(3);
      if (pick < 10) begin
        for (int c = 0; c < CLIENTS; c++) load_pct[c] = $urandom_range(90);
        own_pct = $urandom_range(50, 100);
        traffic = $urandom_range(3) == 0 ? TRAFFIC_OWNED : TRAFFIC_RANDOM;
      end else if (pick < 35) begin
        bit [15:0] addr;
        addr = random_address();
        rd(addr, value);
      end else if (pick < 42) begin
        if (!model.swap_open) begin
          for (int s = 0; s < SLOTS; s++) table_next[s] = $urandom_range(1) ? default_entry(s + $urandom_range(3)) : 8'($urandom);
          for (int s = 0; s < SLOTS; s++) aim_table_new[s] = table_next[s];
          for (int s = 0; s < SLOTS; s++) wr(SLOT_SHADOW + 16'(s), {24'd0, table_next[s]});
          traffic = TRAFFIC_SWAP;
          wr(SLOT_COMMIT, 32'd1);
          wait_swap();
          for (int s = 0; s < SLOTS; s++) aim_table[s] = table_next[s];
          traffic = TRAFFIC_RANDOM;
        end
      end else if (pick < 50) begin
        wr(DROP_COUNT + 16'($urandom_range(3)), $urandom);
      end else if (pick < 65) begin
        wait_drained(b);
        if ($urandom_range(3) == 0) begin
          cw_mask_t mask;
          mask = 72'(1) << $urandom_range(71);
          if ($urandom_range(2) == 0) mask |= 72'(1) << $urandom_range(71);
          arm_inject(b, mask, 8'($urandom));
        end
        stage_row(b, random_row(), $urandom_range(255), $urandom_range(1, 64));
      end else if (pick < 75) begin
        int index;
        index = known_index[$urandom_range(known_index.size() - 1)];
        if ($urandom_range(3) == 0) wr(INSTR_INJECT, $urandom);
        instr_store(index, random_instr());
      end else if (pick < 80) begin
        wr(bank_reg(b, SCRUB_CTRL), {16'($urandom_range(200, 4000)), 15'($urandom), 1'($urandom_range(4) != 0)});
      end else if (pick < 85) begin
        if ($urandom_range(1)) wr(REG_STATUS, $urandom);
        else rd(REG_STATUS, value);
      end else if (pick < 92) begin
        wr(bank_reg(b, INJECT_DATA_LO + $urandom_range(2)), $urandom & 32'h7fff_ffff);
        rd(bank_reg(b, INJECT_DATA_LO + $urandom_range(2)), value);
      end else if (pick < 96) begin
        wr(16'($urandom_range(16'h1FFF)) | 16'h0400, $urandom);
      end else begin
        wait_cycles($urandom_range(200));
      end
    end
    for (int b = 0; b < BANKS; b++) wr(bank_reg(b, SCRUB_CTRL), {16'(SCRUB_INTERVAL), 16'd1});
    traffic = TRAFFIC_RANDOM;
    wait_all_drained();
    wait_cycles(200);
  endtask

  endclass

endmodule
