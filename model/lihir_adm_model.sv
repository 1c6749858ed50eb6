`timescale 1ns/1ps
// =====================================================================
// lihir_adm_model.sv  Reference model of the Lihir-ADM cluster
// =====================================================================

package lihir_adm_model_pkg;

  // ===================================================================
  // Sizes and codes
  // ===================================================================
  localparam int CLIENTS        = 4;
  localparam int BANKS          = 4;
  localparam int ROWS           = 256;
  localparam int SLOTS          = 16;
  localparam int INDEXES        = 64;
  localparam int STAGING_DEPTH  = 3;
  localparam int SCRUB_INTERVAL = 4000;
  localparam int NEVER          = 32'h3fff_ffff;

  // Expected outcome of a sampled request
  localparam int RSP_NONE   = 0;
  localparam int RSP_ACCEPT = 1;
  localparam int RSP_DROP   = 2;
  localparam int RSP_AMBIG  = 3;

  // Core reset state of REG_STATUS[0] as seen by a read
  localparam int CORE_OUT    = 0;
  localparam int CORE_IN     = 1;
  localparam int CORE_EITHER = 2;

  // Pipeline margins in clk_core cycles. The bank reads its SRAM three
  // cycles after the request edge and an instruction copy four, so a
  // write taken at cycle T can only use request slots from T-4 on.
  localparam int SLOT_MARGIN  = 4;
  localparam int CROSS_MARGIN = 8;

  // clk_core edges from the fall of rst_core_n until every core flop
  // holds its reset value
  localparam int RESET_EDGES  = 6;

  typedef bit [511:0] row_t;
  typedef bit [575:0] row_mask_t;
  typedef bit [71:0]  cw_mask_t;
  typedef bit [247:0] instr_t;

  // ===================================================================
  // Error log
  // ===================================================================
  int error_count = 0;
  int error_limit = 25;

  function automatic void model_fail(string msg);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0.3f ns: %s", $realtime, msg);
    end
  endfunction

  // ===================================================================
  // Helpers
  // ===================================================================
  function automatic bit [7:0] default_entry(int s);
    bit [7:0] entry;
    for (int b = 0; b < BANKS; b++) begin
      entry[2*b +: 2] = 2'((b + s) % CLIENTS);
    end
    return entry;
  endfunction

  function automatic int owner_of(bit [7:0] entry, int bank);
    return int'(entry[2*bank +: 2]);
  endfunction

  function automatic void row_predict(row_t data, row_mask_t mask, output row_t out, output bit [8:0] err);
    out = data;
    err = '0;
    for (int k = 0; k < 8; k++) begin
      cw_mask_t m;
      int n;
      m = mask[72*k +: 72];
      n = $countones(m);
      if (n == 1) begin
        err[8] = 1'b1;
      end else if (n == 2) begin
        err[k] = 1'b1;
        out[64*k +: 64] = data[64*k +: 64] ^ m[63:0];
      end
    end
  endfunction

  function automatic bit mask_correctable(row_mask_t mask);
    bit single;
    single = 1'b0;
    for (int k = 0; k < 8; k++) begin
      int n;
      n = $countones(mask[72*k +: 72]);
      if (n >= 2) return 1'b0;
      if (n == 1) single = 1'b1;
    end
    return single;
  endfunction

  function automatic bit mask_uncorrectable(row_mask_t mask);
    for (int k = 0; k < 8; k++) begin
      if ($countones(mask[72*k +: 72]) >= 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int sat16(longint value);
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return int'(value);
  endfunction

  // ===================================================================
  // Register access record
  // ===================================================================
  class reg_access;
    bit        we;
    bit [15:0] addr;
    bit [31:0] wdata;
    int        req_cycle;
    int        ack_cycle;

    function new(bit we_in, bit [15:0] addr_in, bit [31:0] wdata_in, int req_in);
      we        = we_in;
      addr      = addr_in;
      wdata     = wdata_in;
      req_cycle = req_in;
      ack_cycle = NEVER;
    endfunction

    function bit is_core_domain();
      return addr != 16'h0000;
    endfunction
  endclass

  // ===================================================================
  // Bank row contents
  // ===================================================================
  // Every row keeps the list of contents it may hold, oldest first. A
  // read may return any entry from the last one observed or forced up
  // to the newest one whose write could have happened before the read.
  class row_version;
    row_t      data;
    row_mask_t mask;
    bit        unknown;
    bit        scrubbed;
    int        epoch;
    longint    seq;
    int        base;
    int        idle_need;
    int        forced_at;

    function new();
      data      = '0;
      mask      = '0;
      unknown   = 1'b0;
      scrubbed  = 1'b0;
      epoch     = 0;
      seq       = -1;
      base      = 0;
      idle_need = 0;
      forced_at = NEVER;
    endfunction
  endclass

  class row_state;
    row_version versions[$];
    int         low;

    function new();
      row_version v;
      v = new();
      v.unknown = 1'b1;
      versions.push_back(v);
      low = 0;
    endfunction

    function void prune();
      while (low > 0) begin
        void'(versions.pop_front());
        low--;
      end
    endfunction

    function row_version newest();
      return versions[versions.size() - 1];
    endfunction
  endclass

  class stage_entry;
    int         first;
    int         count;
    row_t       data;
    row_mask_t  mask;
    longint     seq0;
    int         base;
    int         done_rows;
    row_version versions[$];

    function new();
      first     = 0;
      count     = 0;
      data      = '0;
      mask      = '0;
      seq0      = 0;
      base      = 0;
      done_rows = 0;
    endfunction
  endclass

  // ===================================================================
  // Bank model
  // ===================================================================
  class bank_model;
    int         id;
    row_state   rows[ROWS];
    int         idle_sum[$];

    // staging
    bit         fill_open;
    int         fill_next;
    bit         fill_broken;
    bit [31:0]  fill_word[16];
    stage_entry queue[$];
    int         drained_at[$];
    bit         last_taken;
    int         refused;
    longint     next_seq;
    int         epoch;

    // scrubber
    bit         scrub_enable;
    int         scrub_interval;
    bit         scrub_may_run;
    bit         counts_known;
    int         corrected_low;
    int         corrected_high;
    int         uncorr_low;
    int         uncorr_high;
    int         sweeps_last;
    bit         sweeps_seen;

    // error injection
    bit [31:0]  inject_lo;
    bit [31:0]  inject_hi;
    bit [31:0]  inject_ctrl;

    function new(int bank_id);
      id = bank_id;
      foreach (rows[r]) rows[r] = new();
      epoch    = 0;
      next_seq = 0;
      core_reset(0);
    endfunction

    // ---------------------------------------------------------------
    // Reset
    // ---------------------------------------------------------------
    function void core_reset(int cycle);
      epoch++;
      fill_open      = 1'b0;
      fill_next      = 0;
      fill_broken    = 1'b0;
      foreach (fill_word[i]) fill_word[i] = '0;
      queue.delete();
      drained_at.delete();
      last_taken     = 1'b0;
      refused        = 0;
      scrub_enable   = 1'b1;
      scrub_interval = SCRUB_INTERVAL;
      scrub_may_run  = 1'b1;
      counts_known   = 1'b0;
      corrected_low  = 0;
      corrected_high = 0;
      uncorr_low     = 0;
      uncorr_high    = 0;
      sweeps_seen    = 1'b0;
      sweeps_last    = 0;
      inject_lo      = '0;
      inject_hi      = '0;
      inject_ctrl    = '0;
      add_scrub_versions(cycle);
    endfunction

    // ---------------------------------------------------------------
    // Idle cycle history
    // ---------------------------------------------------------------
    function void push_idle(int cycle, bit idle);
      int prev;
      while (idle_sum.size() < cycle) begin
        prev = (idle_sum.size() == 0) ? 0 : idle_sum[idle_sum.size() - 1];
        idle_sum.push_back(prev + 1);
      end
      prev = (idle_sum.size() == 0) ? 0 : idle_sum[idle_sum.size() - 1];
      idle_sum.push_back(prev + int'(idle));
    endfunction

    function int idle_between(int first_cycle, int last_cycle);
      int lo_sum;
      if (first_cycle < 0) first_cycle = 0;
      if (last_cycle >= idle_sum.size()) last_cycle = idle_sum.size() - 1;
      if (last_cycle < first_cycle) return 0;
      lo_sum = (first_cycle > 0) ? idle_sum[first_cycle - 1] : 0;
      return idle_sum[last_cycle] - lo_sum;
    endfunction

    function bit possible(row_version v, int t);
      if (v.unknown) return 1'b1;
      return idle_between(v.base - SLOT_MARGIN, t - 1) >= v.idle_need;
    endfunction

    // ---------------------------------------------------------------
    // Scrub write-back candidates
    // ---------------------------------------------------------------
    function row_version clean_copy(row_version v, int base, int need);
      row_version c;
      c = new();
      c.data      = v.data;
      c.mask      = '0;
      c.scrubbed  = 1'b1;
      c.epoch     = epoch;
      c.seq       = -1;
      c.base      = base;
      c.idle_need = need;
      return c;
    endfunction

    function void add_scrub_versions(int cycle);
      row_version v;
      if (!scrub_may_run) return;
      foreach (rows[r]) begin
        v = rows[r].newest();
        if (!v.unknown && !v.scrubbed && mask_correctable(v.mask)) begin
          rows[r].versions.push_back(clean_copy(v, cycle, 2));
        end
      end
    endfunction

    // ---------------------------------------------------------------
    // Staging
    // ---------------------------------------------------------------
    function int free_min();
      return STAGING_DEPTH - int'(fill_open) - queue.size();
    endfunction

    // Entries that may have drained by cycle t (each row needs one idle cycle)
    function int drained_max(int t);
      int need;
      int have;
      int k;
      if (queue.size() == 0) return 0;
      have = idle_between(queue[0].base - SLOT_MARGIN, t);
      need = 0;
      k = 0;
      foreach (queue[i]) begin
        need += queue[i].count - queue[i].done_rows;
        if (have >= need) k = i + 1;
        else break;
      end
      return k;
    endfunction

    // All drain rows with a sequence number below seq are written by cycle t
    function void learn_drained(longint seq, int t);
      while (queue.size() > 0) begin
        stage_entry e;
        e = queue[0];
        while (e.done_rows < e.count && e.seq0 + e.done_rows < seq) begin
          if (e.versions[e.done_rows].forced_at > t) e.versions[e.done_rows].forced_at = t;
          e.done_rows++;
        end
        if (e.done_rows == e.count) begin
          drained_at.push_back(t);
          if (drained_at.size() > STAGING_DEPTH) void'(drained_at.pop_front());
          void'(queue.pop_front());
        end else begin
          break;
        end
      end
    endfunction

    function void learn_entries_drained(int count, int t);
      for (int i = 0; i < count && queue.size() > 0; i++) begin
        stage_entry e;
        e = queue[0];
        learn_drained(e.seq0 + e.count, t);
      end
    endfunction

    function void write_word(int index, bit [31:0] value, int req_cycle, int ack_cycle);
      if (index == 0) begin
        if (fill_open) begin
          fill_next   = 1;
          fill_broken = 1'b0;
          fill_word[0] = value;
        end else if (free_min() > 0) begin
          fill_open   = 1'b1;
          fill_next   = 1;
          fill_broken = 1'b0;
          fill_word[0] = value;
        end else if (free_min() + drained_max(ack_cycle) == 0) begin
          fill_broken = 1'b1;
          fill_next   = 0;
        end else begin
          model_fail($sformatf("bench: bank %0d word 0 written while the free-entry count is not known", id));
          fill_broken = 1'b1;
        end
      end else if (fill_open && !fill_broken && index == fill_next) begin
        fill_word[index] = value;
        fill_next++;
      end else begin
        fill_broken = 1'b1;
      end
    endfunction

    function void commit(bit [31:0] value, int req_cycle, int ack_cycle);
      int first;
      int count;
      first = int'(value[7:0]);
      count = int'(value[16:8]);
      if (fill_open && fill_next == 16 && !fill_broken && count >= 1 && count <= 256) begin
        stage_entry e;
        e = new();
        e.first = first;
        e.count = count;
        for (int i = 0; i < 16; i++) e.data[32*i +: 32] = fill_word[i];
        if (inject_ctrl[31]) begin
          cw_mask_t m;
          m = {inject_ctrl[7:0], inject_hi, inject_lo};
          for (int k = 0; k < 8; k++) begin
            if (inject_ctrl[8 + k]) e.mask[72*k +: 72] = m;
          end
          inject_ctrl[31] = 1'b0;
        end
        e.seq0 = next_seq;
        e.base = req_cycle;
        next_seq += count;
        for (int i = 0; i < count; i++) begin
          row_version v;
          int r;
          r = (first + i) % ROWS;
          v = new();
          v.data      = e.data;
          v.mask      = e.mask;
          v.epoch     = epoch;
          v.seq       = e.seq0 + i;
          v.base      = req_cycle;
          v.idle_need = i + 1;
          rows[r].versions.push_back(v);
          e.versions.push_back(v);
          if (scrub_may_run && mask_correctable(v.mask)) begin
            rows[r].versions.push_back(clean_copy(v, req_cycle, i + 3));
          end
        end
        queue.push_back(e);
        last_taken  = 1'b1;
      end else begin
        last_taken = 1'b0;
        refused    = sat16(refused + 1);
      end
      fill_open   = 1'b0;
      fill_next   = 0;
      fill_broken = 1'b0;
    endfunction

    // ---------------------------------------------------------------
    // Client read
    // ---------------------------------------------------------------
    function void check_read(string who, int row, int t, row_t data, bit [8:0] err);
      row_state rs;
      int       start;
      int       found;
      bit       unknown_ok;
      row_t     pd;
      bit [8:0] pe;
      rs = rows[row];
      start = rs.low;
      for (int i = rs.versions.size() - 1; i > start; i--) begin
        if (rs.versions[i].forced_at <= t) begin
          start = i;
          break;
        end
      end
      found = -1;
      unknown_ok = 1'b0;
      for (int i = start; i < rs.versions.size(); i++) begin
        row_version v;
        v = rs.versions[i];
        if (i > start && !possible(v, t)) continue;
        if (v.unknown) begin
          unknown_ok = 1'b1;
          continue;
        end
        row_predict(v.data, v.mask, pd, pe);
        if (pd == data && pe == err) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        row_version v;
        v = rs.versions[found];
        rs.low = found;
        rs.prune();
        if (v.seq >= 0 && v.epoch == epoch) learn_drained(v.seq + 1, t + 1);
      end else if (!unknown_ok) begin
        row_version v;
        v = rs.versions[start];
        row_predict(v.data, v.mask, pd, pe);
        for (int k = 0; k < 8; k++) begin
          if (pd[64*k +: 64] != data[64*k +: 64]) begin
            model_fail($sformatf("%s bank %0d row %0d word %0d: data %h, expected %h",
                                 who, id, row, k, data[64*k +: 64], pd[64*k +: 64]));
          end
        end
        if (pe != err) begin
          model_fail($sformatf("%s bank %0d row %0d: err[8:0] %b, expected %b (%0d candidates)",
                               who, id, row, err, pe, rs.versions.size() - start));
        end
        if (pd == data && pe == err) begin
          model_fail($sformatf("%s bank %0d row %0d: response matches a write that cannot be done yet",
                               who, id, row));
        end
      end
    endfunction

    // Force the scrubbed copy of a row for reads from cycle t on
    function void force_clean(int row, int t);
      row_version v;
      v = rows[row].newest();
      if (v.scrubbed && v.forced_at > t) v.forced_at = t;
    endfunction

    function bit row_known(int row);
      row_state rs;
      rs = rows[row];
      for (int i = rs.versions.size() - 1; i >= rs.low; i--) begin
        if (rs.versions[i].forced_at != NEVER || i == rs.low) return !rs.versions[i].unknown;
      end
      return 1'b0;
    endfunction

    // Rows whose last written contents hold an uncorrectable or a correctable
    // codeword. A scrubbed copy behind them is only possible, so it is passed over.
    function int count_rows(bit uncorrectable);
      int n;
      n = 0;
      foreach (rows[r]) begin
        row_version v;
        v = null;
        for (int i = rows[r].versions.size() - 1; i >= 0; i--) begin
          if (!rows[r].versions[i].scrubbed) begin
            v = rows[r].versions[i];
            break;
          end
        end
        if (v != null && !v.unknown) begin
          if (uncorrectable && mask_uncorrectable(v.mask)) n++;
          if (!uncorrectable && mask_correctable(v.mask)) n++;
        end
      end
      return n;
    endfunction

    // ---------------------------------------------------------------
    // Commit cut by a register reset
    // ---------------------------------------------------------------
    // The rows that such a commit would write are possible from its request
    // on, before the bench learns whether the core took it.
    row_version maybe_versions[$];
    int         maybe_rows[$];

    function void commit_maybe(bit [31:0] value, int req_cycle);
      int        first;
      int        count;
      row_t      data;
      row_mask_t mask;
      first = int'(value[7:0]);
      count = int'(value[16:8]);
      maybe_versions.delete();
      maybe_rows.delete();
      if (!(fill_open && fill_next == 16 && !fill_broken && count >= 1 && count <= 256)) return;
      for (int i = 0; i < 16; i++) data[32*i +: 32] = fill_word[i];
      mask = '0;
      if (inject_ctrl[31]) begin
        for (int k = 0; k < 8; k++) begin
          if (inject_ctrl[8 + k]) mask[72*k +: 72] = {inject_ctrl[7:0], inject_hi, inject_lo};
        end
      end
      for (int i = 0; i < count; i++) begin
        row_version v;
        int r;
        r = (first + i) % ROWS;
        v = new();
        v.data      = data;
        v.mask      = mask;
        v.epoch     = epoch;
        v.base      = req_cycle;
        v.idle_need = i + 1;
        rows[r].versions.push_back(v);
        maybe_versions.push_back(v);
        maybe_rows.push_back(r);
        if (scrub_may_run && mask_correctable(mask)) begin
          v = clean_copy(v, req_cycle, i + 3);
          rows[r].versions.push_back(v);
          maybe_versions.push_back(v);
          maybe_rows.push_back(r);
        end
      end
    endfunction

    // A commit that the core did not take must have written nothing
    function void drop_maybe(bit taken);
      if (!taken) begin
        foreach (maybe_versions[j]) begin
          row_state rs;
          rs = rows[maybe_rows[j]];
          for (int i = rs.versions.size() - 1; i >= 0; i--) begin
            if (rs.versions[i] == maybe_versions[j]) begin
              if (i <= rs.low) begin
                model_fail($sformatf("bank %0d row %0d: a commit cut by register reset and not taken was written",
                                     id, maybe_rows[j]));
              end else begin
                rs.versions.delete(i);
              end
              break;
            end
          end
        end
      end
      maybe_versions.delete();
      maybe_rows.delete();
    endfunction

    // ---------------------------------------------------------------
    // Registers
    // ---------------------------------------------------------------
    function void reg_write(bit [7:0] a, bit [31:0] value, int req_cycle, int ack_cycle);
      if (a < 8'h10) begin
        write_word(int'(a), value, req_cycle, ack_cycle);
      end else begin
        case (a)
          8'h10: commit(value, req_cycle, ack_cycle);
          8'h12: refused = 0;
          8'h18: begin
            scrub_enable   = value[0];
            scrub_interval = int'(value[31:16]);
            if (value[0] && !scrub_may_run) begin
              scrub_may_run = 1'b1;
              add_scrub_versions(req_cycle);
            end
          end
          8'h1B: begin
            corrected_low  = 0;
            corrected_high = 0;
          end
          8'h1C: begin
            uncorr_low  = 0;
            uncorr_high = 0;
          end
          8'h20: inject_lo = value;
          8'h21: inject_hi = value;
          8'h22: inject_ctrl = value & 32'h8000_FFFF;
          default: ;
        endcase
      end
    endfunction

    function void reg_read(bit [7:0] a, bit [31:0] value, int req_cycle, int ack_cycle);
      bit [31:0] expected;
      bit        exact;
      exact    = 1'b1;
      expected = '0;
      case (a)
        8'h11: begin
          int lo_free;
          int hi_free;
          int got;
          exact   = 1'b0;
          lo_free = free_min();
          hi_free = lo_free + drained_max(ack_cycle);
          got     = int'(value[3:0]);
          // Entries learnt drained from responses after this read was
          // sampled may still have been busy when it was.
          foreach (drained_at[i]) begin
            if (drained_at[i] > req_cycle - SLOT_MARGIN) lo_free--;
          end
          if (got < lo_free || got > hi_free) begin
            model_fail($sformatf("bank %0d STAGE_STATUS free entries %0d, expected %0d to %0d",
                                 id, got, lo_free, hi_free));
          end else if (got > free_min()) begin
            learn_entries_drained(got - free_min(), ack_cycle + 1);
          end
          expected = {20'd0, (got + int'(fill_open) < STAGING_DEPTH), fill_broken, fill_open, last_taken,
                      4'd0, 4'(got)};
          if (value != expected) begin
            model_fail($sformatf("bank %0d STAGE_STATUS %h, expected %h", id, value, expected));
          end
        end
        8'h12: expected = 32'(refused);
        8'h18: expected = {16'(scrub_interval), 15'd0, scrub_enable};
        8'h19: begin
          exact = 1'b0;
          if (value[7:1] != 0) model_fail($sformatf("bank %0d SCRUB_STATUS reserved bits %h", id, value));
          if (sweeps_seen && int'(value[31:16] - 16'(sweeps_last)) > 100) begin
            model_fail($sformatf("bank %0d SCRUB_STATUS sweep count went from %0d to %0d",
                                 id, sweeps_last, value[31:16]));
          end
          if (!scrub_may_run && value[0]) begin
            model_fail($sformatf("bank %0d SCRUB_STATUS shows a sweep with scrubbing stopped", id));
          end
          if (!scrub_enable && !value[0]) scrub_may_run = 1'b0;
          sweeps_seen = 1'b1;
          sweeps_last = int'(value[31:16]);
        end
        8'h1A: begin
          exact = 1'b0;
          if (value[31:16] != 0) model_fail($sformatf("bank %0d SCRUB_LAST reserved bits %h", id, value));
        end
        8'h1B: begin
          exact = 1'b0;
          if (value[31:16] != 0) model_fail($sformatf("bank %0d SCRUB_CORRECTED reserved bits %h", id, value));
          if (counts_known && (int'(value) < corrected_low || int'(value) > corrected_high)) begin
            model_fail($sformatf("bank %0d SCRUB_CORRECTED %0d, expected %0d to %0d",
                                 id, value, corrected_low, corrected_high));
          end
        end
        8'h1C: begin
          exact = 1'b0;
          if (value[31:16] != 0) model_fail($sformatf("bank %0d SCRUB_UNCORR reserved bits %h", id, value));
          if (counts_known && (int'(value) < uncorr_low || int'(value) > uncorr_high)) begin
            model_fail($sformatf("bank %0d SCRUB_UNCORR %0d, expected %0d to %0d",
                                 id, value, uncorr_low, uncorr_high));
          end
        end
        8'h20: expected = inject_lo;
        8'h21: expected = inject_hi;
        8'h22: expected = inject_ctrl;
        default: expected = '0;
      endcase
      if (exact && value != expected) begin
        model_fail($sformatf("bank %0d register 0x%02h read %h, expected %h", id, a, value, expected));
      end
    endfunction
  endclass

  // ===================================================================
  // Instruction copies
  // ===================================================================
  class instr_version;
    instr_t   word;
    bit [7:0] parity_mask;
    bit       unknown;
    int       base;
    int       forced_at;

    function new();
      word        = '0;
      parity_mask = '0;
      unknown     = 1'b0;
      base        = 0;
      forced_at   = NEVER;
    endfunction
  endclass

  class copy_model;
    int           id;
    instr_version versions[INDEXES][$];
    int           low[INDEXES];
    int           free_sum[$];
    int           sure_free_sum[$];

    // pending write
    bit           pending;
    int           pending_index;
    instr_version pending_version;
    int           pending_req;
    int           pending_ack;
    int           done_by;

    function new(int copy_id);
      id = copy_id;
      for (int i = 0; i < INDEXES; i++) begin
        instr_version v;
        v = new();
        v.unknown = 1'b1;
        versions[i].push_back(v);
        low[i] = 0;
      end
      pending = 1'b0;
      pending_index = 0;
      pending_req = 0;
      pending_ack = NEVER;
      done_by = NEVER;
    endfunction

    function void push_free(int cycle, bit may_be_free, bit surely_free);
      int prev;
      int sure_prev;
      while (free_sum.size() < cycle) begin
        prev = (free_sum.size() == 0) ? 0 : free_sum[free_sum.size() - 1];
        sure_prev = (sure_free_sum.size() == 0) ? 0 : sure_free_sum[sure_free_sum.size() - 1];
        free_sum.push_back(prev + 1);
        sure_free_sum.push_back(sure_prev + 1);
      end
      prev = (free_sum.size() == 0) ? 0 : free_sum[free_sum.size() - 1];
      sure_prev = (sure_free_sum.size() == 0) ? 0 : sure_free_sum[sure_free_sum.size() - 1];
      free_sum.push_back(prev + int'(may_be_free));
      sure_free_sum.push_back(sure_prev + int'(surely_free));
      // The copy takes the word no later than its first free cycle once the
      // write is surely in the core.
      if (pending && pending_version.forced_at == NEVER && pending_ack != NEVER &&
          cycle >= pending_ack + CROSS_MARGIN && surely_free) begin
        pending_version.forced_at = cycle + 1;
        if (done_by > cycle) done_by = cycle;
      end
    endfunction

    function int free_between(int first_cycle, int last_cycle, bit surely);
      int lo_sum;
      if (first_cycle < 0) first_cycle = 0;
      if (last_cycle >= free_sum.size()) last_cycle = free_sum.size() - 1;
      if (last_cycle < first_cycle) return 0;
      if (surely) begin
        lo_sum = (first_cycle > 0) ? sure_free_sum[first_cycle - 1] : 0;
        return sure_free_sum[last_cycle] - lo_sum;
      end
      lo_sum = (first_cycle > 0) ? free_sum[first_cycle - 1] : 0;
      return free_sum[last_cycle] - lo_sum;
    endfunction

    function bit possible(instr_version v, int t);
      if (v.unknown) return 1'b1;
      return free_between(v.base - SLOT_MARGIN, t - 1, 1'b0) > 0;
    endfunction

    // Pending state as seen by an access sampled between two cycles: 0 done, 1 pending, 2 either
    function int pending_state(int first_cycle, int last_cycle);
      if (!pending) return 0;
      if (done_by != NEVER && done_by + CROSS_MARGIN <= first_cycle) begin
        pending = 1'b0;
        return 0;
      end
      if (free_between(pending_req - SLOT_MARGIN, last_cycle + SLOT_MARGIN, 1'b0) == 0) return 1;
      return 2;
    endfunction

    function void start_write(int index, instr_t word, bit [7:0] parity_mask, int req_cycle, int ack_cycle);
      instr_version v;
      v = new();
      v.word        = word;
      v.parity_mask = parity_mask;
      v.base        = req_cycle;
      versions[index].push_back(v);
      pending         = 1'b1;
      pending_index   = index;
      pending_version = v;
      pending_req     = req_cycle;
      pending_ack     = ack_cycle;
      done_by         = NEVER;
    endfunction

    // A status read showed the copy done by cycle t
    function void learn_done(int t);
      if (!pending) return;
      if (done_by > t) done_by = t;
      if (pending_version.forced_at > t + 1) pending_version.forced_at = t + 1;
    endfunction

    // A pending write is completed in the copy before its flag clears.
    // Only a write taken before sure_before is known to be in the core,
    // so a write cut by the reset stays possible and nothing more.
    function void core_reset(int cycle, int sure_before);
      if (pending && pending_req < sure_before && pending_version.forced_at > cycle + RESET_EDGES) begin
        pending_version.forced_at = cycle + RESET_EDGES;
      end
      pending = 1'b0;
      pending_ack = NEVER;
      done_by = NEVER;
    endfunction

    function void check_read(string who, int index, int t, instr_t word, bit parity_err);
      int start;
      int found;
      bit unknown_ok;
      start = low[index];
      for (int i = versions[index].size() - 1; i > start; i--) begin
        if (versions[index][i].forced_at <= t) begin
          start = i;
          break;
        end
      end
      found = -1;
      unknown_ok = 1'b0;
      for (int i = start; i < versions[index].size(); i++) begin
        instr_version v;
        v = versions[index][i];
        if (i > start && !possible(v, t)) continue;
        if (v.unknown) begin
          unknown_ok = 1'b1;
          continue;
        end
        if (v.word == word && (v.parity_mask != 0) == parity_err) begin
          found = i;
          break;
        end
      end
      if (found >= 0) begin
        low[index] = found;
        while (low[index] > 0) begin
          void'(versions[index].pop_front());
          low[index]--;
        end
        if (pending && versions[index][0] == pending_version && done_by > t) done_by = t;
      end else if (!unknown_ok) begin
        instr_version v;
        v = versions[index][start];
        model_fail($sformatf("%s copy %0d index %0d: instr %h err[9] %0d, expected %h err[9] %0d",
                             who, id, index, word, parity_err, v.word, v.parity_mask != 0));
      end
    endfunction

    function bit index_known(int index);
      for (int i = versions[index].size() - 1; i >= low[index]; i--) begin
        if (versions[index][i].forced_at != NEVER || i == low[index]) return !versions[index][i].unknown;
      end
      return 1'b0;
    endfunction
  endclass

  // ===================================================================
  // Expected response of one sampled request
  // ===================================================================
  class rsp_expect;
    int       kind;
    int       client;
    int       bank;
    int       row;
    int       index;
    bit [7:0] tag;
    int       e0;
    int       pass;
    bit       accept_old;
    bit       accept_new;

    function new();
      kind       = RSP_NONE;
      client     = 0;
      bank       = 0;
      row        = 0;
      index      = 0;
      tag        = '0;
      e0         = 0;
      pass       = 0;
      accept_old = 1'b0;
      accept_new = 1'b0;
    endfunction
  endclass

  class deferred_read;
    int        client;
    bit [31:0] value;
    int        req_cycle;
    int        ack_cycle;
    int        due;
  endclass

  // ===================================================================
  // Cluster model
  // ===================================================================
  class cluster_model;
    bank_model    banks[BANKS];
    copy_model    copies[CLIENTS];

    // slot tables and swap
    bit [7:0]     shadow[SLOTS];
    bit [7:0]     active[SLOTS];
    bit [7:0]     swap_new[SLOTS];
    bit           swap_open;
    int           swap_min;
    int           swap_max;
    int           swap_hi_cycle;
    int           swap_unresolved;
    int           swap_done_cycle;
    int           pass_start[$];

    // drop counters
    int           drop_sum[CLIENTS][$];
    int           clear_lo[CLIENTS];
    int           clear_hi[CLIENTS];
    deferred_read deferred[$];

    // instruction write buffer
    bit [31:0]    part[8];
    bit           fill_started;
    int           fill_next;
    bit           fill_broken;
    bit           part_refused;
    bit           write_refused;
    bit [7:0]     instr_inject;

    // register block
    bit           aborted;
    bit           aborted_unknown;
    reg_access    maybe_taken;
    int           epoch;

    function new();
      foreach (banks[b]) banks[b] = new(b);
      foreach (copies[c]) copies[c] = new(c);
      epoch = 0;
      aborted = 1'b0;
      aborted_unknown = 1'b0;
      maybe_taken = null;
      swap_done_cycle = -NEVER;
      core_reset_state(0, NEVER);
    endfunction

    // ---------------------------------------------------------------
    // Reset
    // ---------------------------------------------------------------
    function void core_reset_state(int cycle, int sure_before);
      for (int s = 0; s < SLOTS; s++) begin
        shadow[s] = default_entry(s);
        active[s] = default_entry(s);
      end
      swap_open       = 1'b0;
      swap_unresolved = 0;
      swap_done_cycle = -NEVER;
      for (int c = 0; c < CLIENTS; c++) begin
        clear_lo[c] = cycle;
        clear_hi[c] = cycle;
      end
      foreach (part[p]) part[p] = '0;
      fill_started  = 1'b0;
      fill_next     = 0;
      fill_broken   = 1'b0;
      part_refused  = 1'b0;
      write_refused = 1'b0;
      instr_inject  = '0;
      foreach (copies[c]) copies[c].core_reset(cycle, sure_before);
      foreach (banks[b]) banks[b].core_reset(cycle);
    endfunction

    // An access in flight may have been taken just before the reset: its
    // SRAM writes stay possible, everything else is cleared.
    function void core_reset(int cycle, reg_access inflight);
      int sure_before;
      epoch++;
      if (inflight == null) inflight = maybe_taken;
      sure_before = NEVER;
      if (inflight != null && inflight.we && inflight.is_core_domain()) begin
        apply_write(inflight.addr, inflight.wdata, inflight.req_cycle, cycle);
        if (inflight.addr == 16'h0208) sure_before = inflight.req_cycle;
      end
      maybe_taken = null;
      core_reset_state(cycle, sure_before);
    endfunction

    // The core may or may not have taken the access cut by a register
    // reset; the bench reads the state back and calls take_maybe.
    function void reg_reset(reg_access inflight);
      aborted = 1'b0;
      aborted_unknown = 1'b0;
      if (inflight != null && inflight.is_core_domain()) maybe_taken = inflight;
    endfunction

    function void take_maybe(bit taken, int cycle);
      if (maybe_taken != null && taken && maybe_taken.we) begin
        apply_write(maybe_taken.addr, maybe_taken.wdata, maybe_taken.req_cycle, cycle);
      end
      foreach (banks[b]) banks[b].drop_maybe(taken);
      maybe_taken = null;
    endfunction

    // A write whose effect the bench learns late: the rows of a staging
    // commit are possible from the request on.
    function void announce_write(bit [15:0] addr, bit [31:0] value, int req_cycle);
      if (addr[15:10] == 6'b000100 && addr[7:0] == 8'h10) begin
        banks[addr[9:8]].commit_maybe(value, req_cycle);
      end
    endfunction

    function void settle_write(bit [15:0] addr);
      if (addr[15:10] == 6'b000100 && addr[7:0] == 8'h10) begin
        banks[addr[9:8]].maybe_versions.delete();
        banks[addr[9:8]].maybe_rows.delete();
      end
    endfunction

    // Value of a register that does not move with traffic
    function bit peek(bit [15:0] addr, output bit [31:0] value);
      value = '0;
      if (addr >= 16'h0100 && addr <= 16'h010F) value = {24'd0, shadow[addr[3:0]]};
      else if (addr >= 16'h0110 && addr <= 16'h011F && !swap_open) value = {24'd0, active[addr[3:0]]};
      else if (addr == 16'h020A) value = {24'd0, instr_inject};
      else if (addr[15:10] == 6'b000100 && addr[7:0] == 8'h18) begin
        value = {16'(banks[addr[9:8]].scrub_interval), 15'd0, banks[addr[9:8]].scrub_enable};
      end else if (addr[15:10] == 6'b000100 && addr[7:0] == 8'h12) begin
        value = 32'(banks[addr[9:8]].refused);
      end else if (addr[15:10] == 6'b000100 && addr[7:0] >= 8'h20 && addr[7:0] <= 8'h22) begin
        value = addr[1:0] == 2'd0 ? banks[addr[9:8]].inject_lo :
                addr[1:0] == 2'd1 ? banks[addr[9:8]].inject_hi : banks[addr[9:8]].inject_ctrl;
      end else return 1'b0;
      return 1'b1;
    endfunction

    // ---------------------------------------------------------------
    // Passes of the slot table
    // ---------------------------------------------------------------
    function void pass_begin(int e0);
      pass_start.push_back(e0);
      if (swap_open && swap_max == NEVER && swap_hi_cycle != NEVER && e0 > swap_hi_cycle) begin
        swap_max = pass_start.size() - 1;
        if (swap_min > swap_max) model_fail("slot table swap later than one pass after SLOT_COMMIT was acknowledged");
      end
    endfunction

    function int current_pass();
      return pass_start.size() - 1;
    endfunction

    function int pass_at(int cycle);
      for (int p = pass_start.size() - 1; p >= 0; p--) begin
        if (pass_start[p] <= cycle) return p;
      end
      return -1;
    endfunction

    // 0 old table, 1 new table, 2 not known yet
    function int table_of_pass(int pass);
      if (!swap_open) return 0;
      if (pass < swap_min) return 0;
      if (swap_max != NEVER && pass >= swap_max) return 1;
      return 2;
    endfunction

    function void finish_swap();
      if (swap_open && swap_max != NEVER && current_pass() >= swap_max && swap_unresolved == 0) begin
        for (int s = 0; s < SLOTS; s++) active[s] = swap_new[s];
        swap_open = 1'b0;
        swap_done_cycle = pass_start[swap_max];
      end
    endfunction

    // ---------------------------------------------------------------
    // Requests and responses
    // ---------------------------------------------------------------
    function rsp_expect request(int c, int e0, int slot, bit [9:0] ptr, bit [5:0] index, bit [7:0] tag);
      rsp_expect e;
      int which;
      e = new();
      e.client     = c;
      e.bank       = int'(ptr[9:8]);
      e.row        = int'(ptr[7:0]);
      e.index      = int'(index);
      e.tag        = tag;
      e.e0         = e0;
      e.pass       = current_pass();
      e.accept_old = owner_of(active[slot], e.bank) == c;
      e.accept_new = swap_open ? (owner_of(swap_new[slot], e.bank) == c) : e.accept_old;
      which = table_of_pass(e.pass);
      if (which == 0) e.kind = e.accept_old ? RSP_ACCEPT : RSP_DROP;
      else if (which == 1) e.kind = e.accept_new ? RSP_ACCEPT : RSP_DROP;
      else if (e.accept_old == e.accept_new) e.kind = e.accept_old ? RSP_ACCEPT : RSP_DROP;
      else begin
        e.kind = RSP_AMBIG;
        swap_unresolved++;
      end
      return e;
    endfunction

    // Bookkeeping for the requests sampled at edge e0 (null where none)
    function void end_slot(int e0, rsp_expect reqs[CLIENTS]);
      for (int b = 0; b < BANKS; b++) begin
        bit idle;
        idle = 1'b1;
        for (int c = 0; c < CLIENTS; c++) begin
          if (reqs[c] != null && reqs[c].kind == RSP_ACCEPT && reqs[c].bank == b) idle = 1'b0;
        end
        banks[b].push_idle(e0, idle);
      end
      for (int c = 0; c < CLIENTS; c++) begin
        bit may_be_free;
        bit surely_free;
        int prev;
        may_be_free = (reqs[c] == null) || (reqs[c].kind != RSP_ACCEPT);
        surely_free = (reqs[c] == null) || (reqs[c].kind == RSP_DROP);
        copies[c].push_free(e0, may_be_free, surely_free);
        while (drop_sum[c].size() < e0) begin
          prev = (drop_sum[c].size() == 0) ? 0 : drop_sum[c][drop_sum[c].size() - 1];
          drop_sum[c].push_back(prev);
        end
        prev = (drop_sum[c].size() == 0) ? 0 : drop_sum[c][drop_sum[c].size() - 1];
        drop_sum[c].push_back(prev + int'(reqs[c] != null && reqs[c].kind == RSP_DROP));
      end
    endfunction

    function void add_drop(int c, int e0);
      for (int t = e0; t < drop_sum[c].size(); t++) drop_sum[c][t]++;
    endfunction

    // Resolve a request checked against a table not known yet
    function bit resolve(rsp_expect e, bit valid);
      int which;
      which = table_of_pass(e.pass);
      if (which == 2) begin
        if (valid == e.accept_new) begin
          if (e.pass < swap_max) swap_max = e.pass;
        end else begin
          if (e.pass + 1 > swap_min) swap_min = e.pass + 1;
        end
        if (swap_max != NEVER && swap_min > swap_max) begin
          model_fail($sformatf("client %0d pass %0d: responses show no single point of table swap", e.client, e.pass));
        end
        which = valid == e.accept_new ? 1 : 0;
      end
      swap_unresolved--;
      if (which == 1 && valid != e.accept_new) begin
        model_fail($sformatf("client %0d tag %0d: valid %0d, new slot table gives %0d", e.client, e.tag, valid, e.accept_new));
      end
      if (which == 0 && valid != e.accept_old) begin
        model_fail($sformatf("client %0d tag %0d: valid %0d, old slot table gives %0d", e.client, e.tag, valid, e.accept_old));
      end
      if (!(which == 1 ? e.accept_new : e.accept_old)) add_drop(e.client, e.e0);
      return which == 1 ? e.accept_new : e.accept_old;
    endfunction

    function void check_response(rsp_expect e, row_t data, instr_t instr, bit [7:0] tag, bit [9:0] err);
      string who;
      who = $sformatf("client %0d tag %0d", e.client, e.tag);
      if (tag != e.tag) model_fail($sformatf("%s: response tag %0d", who, tag));
      banks[e.bank].check_read(who, e.row, e.e0, data, err[8:0]);
      copies[e.client].check_read(who, e.index, e.e0, instr, err[9]);
    endfunction

    // ---------------------------------------------------------------
    // Drop counters
    // ---------------------------------------------------------------
    function int drops_at(int c, int t);
      if (t < 0) return 0;
      if (t >= drop_sum[c].size()) t = drop_sum[c].size() - 1;
      if (t < 0) return 0;
      return drop_sum[c][t];
    endfunction

    function void check_drop_read(deferred_read d);
      int c;
      int lo;
      int hi;
      c = d.client;
      lo = sat16(drops_at(c, d.req_cycle - 3) - drops_at(c, clear_hi[c] + 3));
      hi = sat16(drops_at(c, d.ack_cycle + 3) - drops_at(c, clear_lo[c] - 3));
      if (d.value[31:16] != 0 || int'(d.value) < lo || int'(d.value) > hi) begin
        model_fail($sformatf("DROP_COUNT %0d read %0d, expected %0d to %0d", c, d.value, lo, hi));
      end
    endfunction

    function void tick(int cycle);
      while (deferred.size() > 0 && deferred[0].due <= cycle) begin
        check_drop_read(deferred[0]);
        void'(deferred.pop_front());
      end
      finish_swap();
    endfunction

    // ---------------------------------------------------------------
    // Instruction write buffer
    // ---------------------------------------------------------------
    // 0 no copy pending, 1 some copy pending, 2 not known
    function int copies_pending(int first_cycle, int last_cycle);
      int result;
      result = 0;
      foreach (copies[c]) begin
        int s;
        s = copies[c].pending_state(first_cycle, last_cycle);
        if (s == 1) return 1;
        if (s == 2) result = 2;
      end
      return result;
    endfunction

    function void write_part(int p, bit [31:0] value, int req_cycle, int ack_cycle);
      int busy;
      busy = copies_pending(req_cycle, ack_cycle);
      if (busy == 2) begin
        model_fail("bench: INSTR_PART written while the copies' pending state is not known");
      end
      if (busy != 0) begin
        part_refused = 1'b1;
        fill_broken  = 1'b1;
      end else if (p == 0) begin
        part[0]      = value;
        fill_started = 1'b1;
        fill_next    = 1;
        fill_broken  = 1'b0;
      end else if (fill_started && !fill_broken && p == fill_next) begin
        part[p] = value;
        fill_next++;
      end else begin
        fill_broken = 1'b1;
      end
    endfunction

    function void write_instr(bit [31:0] value, int req_cycle, int ack_cycle);
      int busy;
      busy = copies_pending(req_cycle, ack_cycle);
      if (busy == 2) begin
        model_fail("bench: INSTR_WRITE written while the copies' pending state is not known");
      end
      if (busy != 0 || fill_broken || !fill_started || fill_next != 8) begin
        write_refused = 1'b1;
      end else begin
        instr_t word;
        for (int p = 0; p < 7; p++) word[32*p +: 32] = part[p];
        word[247:224] = part[7][23:0];
        foreach (copies[c]) copies[c].start_write(int'(value[5:0]), word, instr_inject, req_cycle, ack_cycle);
        instr_inject = '0;
        fill_started = 1'b0;
        fill_next    = 0;
        fill_broken  = 1'b0;
      end
    endfunction

    // ---------------------------------------------------------------
    // Register writes
    // ---------------------------------------------------------------
    function void apply_write(bit [15:0] addr, bit [31:0] value, int req_cycle, int ack_cycle);
      if (addr == 16'h0000) begin
        if (value[1]) aborted = 1'b0;
      end else if (addr >= 16'h0100 && addr <= 16'h010F) begin
        shadow[addr[3:0]] = value[7:0];
      end else if (addr == 16'h0120) begin
        if (swap_open) begin
          model_fail("bench: SLOT_COMMIT written while a swap is not resolved");
        end else if (swap_done_cycle < req_cycle - CROSS_MARGIN || swap_done_cycle == -NEVER) begin
          for (int s = 0; s < SLOTS; s++) swap_new[s] = shadow[s];
          swap_open       = 1'b1;
          swap_min        = pass_at(req_cycle) + 1;
          swap_max        = NEVER;
          swap_hi_cycle   = ack_cycle + 2;
          swap_unresolved = 0;
        end
      end else if (addr >= 16'h0124 && addr <= 16'h0127) begin
        clear_lo[addr[1:0]] = req_cycle;
        clear_hi[addr[1:0]] = ack_cycle;
      end else if (addr >= 16'h0200 && addr <= 16'h0207) begin
        write_part(int'(addr[2:0]), value, req_cycle, ack_cycle);
      end else if (addr == 16'h0208) begin
        write_instr(value, req_cycle, ack_cycle);
      end else if (addr == 16'h0209) begin
        part_refused  = 1'b0;
        write_refused = 1'b0;
      end else if (addr == 16'h020A) begin
        instr_inject = value[7:0];
      end else if (addr[15:10] == 6'b000100) begin
        banks[addr[9:8]].reg_write(addr[7:0], value, req_cycle, ack_cycle);
      end
    endfunction

    // ---------------------------------------------------------------
    // Register reads
    // ---------------------------------------------------------------
    function void check_read(bit [15:0] addr, bit [31:0] value, int req_cycle, int ack_cycle, int core_state);
      bit [31:0] expected;
      bit        exact;
      exact    = 1'b1;
      expected = '0;
      if (addr == 16'h0000) begin
        if (aborted_unknown) begin
          aborted = value[1];
          aborted_unknown = 1'b0;
        end
        expected = {30'd0, aborted, 1'b0};
        if (core_state == CORE_IN) expected[0] = 1'b1;
        if (core_state == CORE_EITHER) expected[0] = value[0];
      end else if (addr >= 16'h0100 && addr <= 16'h010F) begin
        expected = {24'd0, shadow[addr[3:0]]};
      end else if (addr >= 16'h0110 && addr <= 16'h011F) begin
        expected = {24'd0, active[addr[3:0]]};
        if (swap_open || swap_done_cycle >= req_cycle - 2) begin
          exact = 1'b0;
          if (value != {24'd0, active[addr[3:0]]} && value != {24'd0, swap_new[addr[3:0]]}) begin
            model_fail($sformatf("SLOT_ACTIVE %0d read %h during a swap, expected %h or %h",
                                 addr[3:0], value, active[addr[3:0]], swap_new[addr[3:0]]));
          end
        end
      end else if (addr == 16'h0120) begin
        if (swap_open || swap_done_cycle >= req_cycle - 2) expected[0] = value[0];
      end else if (addr >= 16'h0124 && addr <= 16'h0127) begin
        deferred_read d;
        exact = 1'b0;
        d = new();
        d.client    = int'(addr[1:0]);
        d.value     = value;
        d.req_cycle = req_cycle;
        d.ack_cycle = ack_cycle;
        d.due       = ack_cycle + 12;
        deferred.push_back(d);
      end else if (addr == 16'h0209) begin
        expected = {22'd0, write_refused, part_refused, 2'd0, fill_broken,
                    (fill_started && !fill_broken && fill_next == 8), 4'd0};
        foreach (copies[c]) begin
          int s;
          s = copies[c].pending_state(req_cycle, ack_cycle);
          if (s == 1) expected[c] = 1'b1;
          if (s == 2) begin
            expected[c] = value[c];
            if (!value[c]) copies[c].learn_done(ack_cycle);
          end
        end
      end else if (addr == 16'h020A) begin
        expected = {24'd0, instr_inject};
      end else if (addr[15:10] == 6'b000100) begin
        exact = 1'b0;
        banks[addr[9:8]].reg_read(addr[7:0], value, req_cycle, ack_cycle);
      end
      if (exact && value != expected) begin
        model_fail($sformatf("register 0x%04h read %h, expected %h", addr, value, expected));
      end
    endfunction
  endclass

endpackage
