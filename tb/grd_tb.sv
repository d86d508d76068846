// Self-checking top-level testbench of grd_top
`timescale 1ns/1ps

module grd_tb;
  import grd_tb_pkg::*;

  // Clocks
  real core_period = 0.941;
  real reg_period = 8.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Device under test. Both resets start released, so that a run can apply either alone from the start state.
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic rec_valid = 1'b0;
  logic [95:0] rec_data = '0;
  logic rec_credit;
  logic patch_valid;
  logic [255:0] patch_data;
  logic [13:0] patch_tile;
  logic patch_last;
  logic patch_epoch_end;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  // Scan inputs toggle at random in every run. With scan_en at 0 no register
  // may take them, which the functional mode's false path from scan_in assumes.
  logic [19:0] scan_in_noise = '0;

  always @(posedge core_clk) scan_in_noise <= 20'($urandom);

  grd_top dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_credit      (rec_credit),
    .patch_valid     (patch_valid),
    .patch_data      (patch_data),
    .patch_tile      (patch_tile),
    .patch_last      (patch_last),
    .patch_epoch_end (patch_epoch_end),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in_noise),
    .scan_out        (scan_out)
  );

  // Errors and verdict
  string test_name = "workload";
  int error_count = 0;

  function automatic void error(string message);
    error_count++;
    $display("ERROR %0.3f ns (%s): %s", $realtime, test_name, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Watchdog
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Monitor arming

  // From a random start, the outputs mean nothing until the first reset of their domain has run for its minimum
  // length, so each monitor judges only from the edge after that. The flags are set by nonblocking assignment so
  // that every monitor on the same edge sees the old value.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  int core_low_edges = 0;
  int reg_low_edges = 0;
  bit core_armed = 0;
  bit reg_armed = 0;

  always @(posedge core_clk) begin : core_arming
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges >= CORE_RESET_CYCLES) core_armed <= 1'b1;
  end

  always @(posedge reg_clk) begin : reg_arming
    reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
    if (reg_low_edges >= REG_RESET_CYCLES) reg_armed <= 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // Register shadow
  int phases = 8;
  bit run_allowed = 0;
  logic [17:0] scale_shadow [8];
  logic [31:0] stage_shadow [8][4];
  logic [127:0] ku_shadow [8][16];
  logic [127:0] kv_shadow [8][16];

  typedef struct packed {
    longint requested;
    longint acked;
    logic [2:0] index;
    logic table_v;
    logic [3:0] row;
    logic [127:0] coefficients;
  } version_t;

  version_t versions[$];

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, longint requested, longint acked);
    int index;
    int offset;
    version_t version;
    if (address < 12'h100 || address >= 12'h900) return;
    index = int'(address >> 8) - 1;
    offset = int'(address[7:0]);
    if (offset == OFFSET_SCALE) scale_shadow[index] = data[17:0];
    if (offset >= OFFSET_STAGE && offset < OFFSET_STAGE + 4) stage_shadow[index][offset - OFFSET_STAGE] = data;
    if (offset == OFFSET_COMMIT && int'(data[3:0]) < phases) begin
      version.requested = requested;
      version.acked = acked;
      version.index = 3'(index);
      version.table_v = data[4];
      version.row = data[3:0];
      version.coefficients = {stage_shadow[index][3], stage_shadow[index][2], stage_shadow[index][1], stage_shadow[index][0]};
      if (data[4]) kv_shadow[index][data[3:0]] = version.coefficients;
      else ku_shadow[index][data[3:0]] = version.coefficients;
      versions.push_back(version);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Register master: four-phase on reg_clk
  int reg_ticket = 0;
  int reg_serving = 0;
  int reg_timeout = 2000;
  realtime reg_idle_time = -1.0;

  // Transfers from several processes are served in the order they ask
  task automatic reg_lock();
    int ticket;
    ticket = reg_ticket;
    reg_ticket++;
    while (ticket != reg_serving) @(posedge reg_clk);
  endtask

  function automatic void reg_unlock();
    reg_serving++;
  endfunction

  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acked);
    int waited;
    reg_lock();
    if ($realtime != reg_idle_time) @(posedge reg_clk);
    while (reg_ack) @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!(reg_ack && reg_req) && waited < reg_timeout);
    acked = reg_ack;
    read_data = reg_rdata;
    if (!acked) error($sformatf("no acknowledge for %s of 0x%03h within %0d reg_clk cycles", write ? "write" : "read",
                                address, reg_timeout));
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 200);
    if (reg_ack) error($sformatf("reg_ack stays high after the request of 0x%03h fell", address));
    reg_idle_time = $realtime;
    reg_unlock();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    longint requested;
    requested = now_ps();
    if (address == ADDR_CONTROL && data[0]) run_allowed = 1;
    reg_transfer(1'b1, address, data, unused, acked);
    if (address == ADDR_CONTROL && !data[0]) run_allowed = 0;
    shadow_write(address, data, requested, now_ps());
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit acked;
    reg_transfer(1'b0, address, '0, data, acked);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) error($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scoreboard
  localparam int POOL = 640;
  int pool_real [POOL][1024];
  int pool_imag [POOL][1024];
  int pool_count [POOL];
  logic [95:0] pool_record [POOL];
  longint pool_time [POOL];
  int free_slots[$];

  int slot_of[longint];
  bit segment_closed[int];
  bit segment_overflows[int];
  int segment_vis[int];
  int segment_buckets[int];
  int send_segment = 0;
  int east_segment = 0;
  int open_entries[int];
  int open_tiles [8];
  int open_chunks [8];

  int visibilities_sent = 0;
  int markers_sent = 0;
  int dropped_expected [8];
  int gridded_expected [8];
  int epochs_seen = 0;
  int patches_seen = 0;
  bit kernel_flexible = 0;
  int kernel_changed_uses = 0;

  function automatic longint slot_key(int segment, int tile, int index);
    return longint'(segment) << 20 | longint'(tile) << 3 | longint'(index);
  endfunction

  function automatic int allocate_slot();
    int slot;
    if (free_slots.size() == 0) begin
      error("scoreboard pool exhausted");
      return 0;
    end
    slot = free_slots.pop_front();
    for (int cell_index = 0; cell_index < 1024; cell_index++) begin
      pool_real[slot][cell_index] = 0;
      pool_imag[slot][cell_index] = 0;
    end
    pool_count[slot] = 0;
    return slot;
  endfunction

  function automatic void accumulate(int slot, logic [95:0] word, logic [127:0] row_u, logic [127:0] row_v,
                                     int ou, int ov, bit subtract);
    int sample_real;
    int sample_imag;
    longint partial_real;
    longint partial_imag;
    int cell_index;
    sample_real = int'($signed(word[63:48]));
    sample_imag = int'($signed(word[79:64]));
    for (int j = 0; j < 8; j++) begin
      partial_real = (longint'(sample_real) * longint'(coefficient(row_v, j))) >>> 15;
      partial_imag = (longint'(sample_imag) * longint'(coefficient(row_v, j))) >>> 15;
      for (int i = 0; i < 8; i++) begin
        cell_index = (ov + j) * 32 + ou + i;
        if (subtract) begin
          pool_real[slot][cell_index] -= int'((partial_real * longint'(coefficient(row_u, i))) >>> 15);
          pool_imag[slot][cell_index] -= int'((partial_imag * longint'(coefficient(row_u, i))) >>> 15);
        end else begin
          pool_real[slot][cell_index] += int'((partial_real * longint'(coefficient(row_u, i))) >>> 15);
          pool_imag[slot][cell_index] += int'((partial_imag * longint'(coefficient(row_u, i))) >>> 15);
        end
      end
    end
  endfunction

  // Every sent record, in stream order
  function automatic void scoreboard_send(logic [95:0] word);
    int index;
    int tile;
    int ou;
    int ov;
    int pu;
    int pv;
    int slot;
    int open_key;
    longint key;
    if (word[83]) begin
      markers_sent++;
      segment_closed[send_segment] = 1;
      send_segment++;
      open_entries.delete();
      for (int k = 0; k < 8; k++) begin
        open_tiles[k] = 0;
        open_chunks[k] = 0;
      end
      return;
    end
    visibilities_sent++;
    index = int'(word[82:80]);
    if (!locate(word, scale_shadow[index], phases, tile, ou, ov, pu, pv)) begin
      dropped_expected[index]++;
      return;
    end
    gridded_expected[index]++;
    segment_vis[send_segment * 8 + index] = segment_vis.exists(send_segment * 8 + index)
                                            ? segment_vis[send_segment * 8 + index] + 1 : 1;

    // buckets and chunks of the open segment
    open_key = index << 14 | tile;
    if (!open_entries.exists(open_key)) begin
      open_entries[open_key] = 0;
      open_tiles[index]++;
      open_chunks[index]++;
    end else if (open_entries[open_key] % 16 == 0) begin
      open_chunks[index]++;
    end
    open_entries[open_key]++;
    if (open_tiles[index] > 16 || open_chunks[index] > 32) segment_overflows[send_segment] = 1;

    key = slot_key(send_segment, tile, index);
    if (!slot_of.exists(key)) begin
      segment_buckets[send_segment] = segment_buckets.exists(send_segment) ? segment_buckets[send_segment] + 1 : 1;
      slot = allocate_slot();
      slot_of[key] = slot;
      pool_record[slot] = word;
      pool_time[slot] = now_ps();
    end
    slot = slot_of[key];
    pool_count[slot]++;
    accumulate(slot, word, ku_shadow[index][pu], kv_shadow[index][pv], ou, ov, 0);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // West driver: one record per cycle at most, only with a credit
  logic [95:0] west_queue[$];
  int credits = 0;
  int west_gap = 0;
  int west_wait = 0;
  bit west_enable = 1;

  // Cycles of each record sent and each credit pulse, kept while a test asks for them
  bit west_logging = 0;
  longint send_log[$];
  longint credit_log[$];

  always @(posedge core_clk) begin : west_driver
    if (core_armed && rec_credit && core_rst_n && !core_low_sampled) begin
      credits++;
      if (west_logging) credit_log.push_back(core_cycle);
      if (credits > 16) error($sformatf("credit returned with 16 already held (%0d)", credits));
      if (!run_allowed) error("credit pulse while CONTROL.run is clear");
    end
    rec_valid <= 1'b0;
    if (west_wait > 0) begin
      west_wait--;
    end else if (core_rst_n && west_enable && west_queue.size() != 0 && credits > 0) begin
      rec_valid <= 1'b1;
      rec_data <= west_queue[0];
      credits--;
      if (west_logging) send_log.push_back(core_cycle);
      scoreboard_send(west_queue.pop_front());
      west_wait = west_gap;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // East monitor
  bit in_patch = 0;
  int beat_index = 0;
  int patch_tile_now = 0;
  int patch_real [1024];
  int patch_imag [1024];
  int last_tile_in_epoch = -1;
  int patches_in_epoch = 0;
  longint expected_keys[$];
  bit expected_built = 0;
  int epochs_in_segment = 0;
  int observed_slot[int];
  longint epoch_end_cycle[$];
  longint east_busy_cycles = 0;
  longint epoch_end_busy[$];
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  bit golden_mode = 0;
  int golden_base = 0;
  int golden_beats = 0;
  int golden_seen = 0;
  logic [287:0] golden [0:16383];
  bit core_low_sampled = 0;
  bit quiet_reported = 0;
  longint core_reset_cycle = 0;
  bit core_quiet_check = 0;

  // Keys of one segment, in tile and slice order
  function automatic void segment_keys(int segment, ref longint keys[$]);
    longint key;
    keys.delete();
    if (slot_of.first(key)) begin
      do begin
        if ((key >> 20) == longint'(segment)) keys.push_back(key);
      end while (slot_of.next(key));
    end
  endfunction

  function automatic void release_segment_slots(int segment);
    longint keys[$];
    segment_keys(segment, keys);
    foreach (keys[n]) begin
      free_slots.push_back(slot_of[keys[n]]);
      slot_of.delete(keys[n]);
    end
  endfunction

  function automatic void release_observed();
    foreach (observed_slot[tile]) free_slots.push_back(observed_slot[tile]);
    observed_slot.delete();
  endfunction

  function automatic void build_expected();
    segment_keys(east_segment, expected_keys);
    expected_built = 1;
  endfunction

  function automatic int compare_patch(int slot, string what);
    int mismatches;
    int first_cell;
    mismatches = 0;
    first_cell = -1;
    for (int cell_index = 0; cell_index < 1024; cell_index++) begin
      if (patch_real[cell_index] != pool_real[slot][cell_index] || patch_imag[cell_index] != pool_imag[slot][cell_index]) begin
        if (first_cell < 0) first_cell = cell_index;
        mismatches++;
      end
    end
    if (mismatches != 0 && what != "")
      error($sformatf("%s: %0d cells differ; first at patch cell u=%0d v=%0d: got (%0d, %0d), expected (%0d, %0d)",
                      what, mismatches, first_cell % 32, first_cell / 32, patch_real[first_cell],
                      patch_imag[first_cell], pool_real[slot][first_cell], pool_imag[slot][first_cell]));
    return mismatches;
  endfunction

  // One-visibility patch: some whole row version live while it waited
  function automatic void check_kernel_patch(int slot, string what);
    int index;
    int tile;
    int ou;
    int ov;
    int pu;
    int pv;
    logic [127:0] rows_u[$];
    logic [127:0] rows_v[$];
    logic [127:0] current_u;
    logic [127:0] current_v;
    int matched;
    longint sent;
    longint finished;
    version_t version;
    version_t following;
    index = int'(pool_record[slot][82:80]);
    void'(locate(pool_record[slot], scale_shadow[index], phases, tile, ou, ov, pu, pv));
    sent = pool_time[slot];
    finished = now_ps();
    current_u = 'x;
    current_v = 'x;
    for (int k = 0; k < versions.size(); k++) begin
      version = versions[k];
      if (version.index != 3'(index)) continue;
      if (version.row != 4'(version.table_v ? pv : pu)) continue;
      following.requested = -1;
      for (int n = k + 1; n < versions.size(); n++) begin
        if (versions[n].index == version.index && versions[n].table_v == version.table_v && versions[n].row == version.row) begin
          following = versions[n];
          break;
        end
      end
      if (version.requested <= finished && (following.requested < 0 || following.acked >= sent)) begin
        if (version.table_v) rows_v.push_back(version.coefficients);
        else rows_u.push_back(version.coefficients);
      end
      if (version.acked <= sent) begin
        if (version.table_v) current_v = version.coefficients;
        else current_u = version.coefficients;
      end
    end
    matched = 0;
    foreach (rows_u[a]) begin
      foreach (rows_v[b]) begin
        if (matched == 0) begin
          for (int cell_index = 0; cell_index < 1024; cell_index++) begin
            pool_real[slot][cell_index] = 0;
            pool_imag[slot][cell_index] = 0;
          end
          accumulate(slot, pool_record[slot], rows_u[a], rows_v[b], ou, ov, 0);
          if (compare_patch(slot, "") == 0) begin
            matched = 1;
            if (rows_u[a] !== current_u || rows_v[b] !== current_v) kernel_changed_uses++;
          end
        end
      end
    end
    if (matched == 0)
      error($sformatf("%s: no whole old or new kernel row explains the patch (%0d u and %0d v candidates)", what,
                      rows_u.size(), rows_v.size()));
  endfunction

  function automatic void compare_segment_sums();
    int expected_slot[int];
    longint keys[$];
    longint key;
    int tile;
    int slot;
    bit equal;
    int differing;
    equal = 1;
    differing = -1;
    segment_keys(east_segment, keys);
    foreach (keys[n]) begin
      key = keys[n];
      tile = int'(key >> 3) & 16'h3FFF;
      if (!expected_slot.exists(tile)) expected_slot[tile] = allocate_slot();
      slot = expected_slot[tile];
      for (int cell_index = 0; cell_index < 1024; cell_index++) begin
        pool_real[slot][cell_index] += pool_real[slot_of[key]][cell_index];
        pool_imag[slot][cell_index] += pool_imag[slot_of[key]][cell_index];
      end
    end
    foreach (expected_slot[t]) begin
      if (!observed_slot.exists(t)) begin
        equal = 0;
        differing = t;
      end else begin
        for (int cell_index = 0; cell_index < 1024; cell_index++) begin
          if (pool_real[expected_slot[t]][cell_index] != pool_real[observed_slot[t]][cell_index]
              || pool_imag[expected_slot[t]][cell_index] != pool_imag[observed_slot[t]][cell_index]) begin
            equal = 0;
            differing = t;
          end
        end
      end
    end
    foreach (observed_slot[t]) begin
      if (!expected_slot.exists(t)) begin
        equal = 0;
        differing = t;
      end
    end
    foreach (expected_slot[t]) free_slots.push_back(expected_slot[t]);
    if (equal) begin
      release_segment_slots(east_segment);
      release_observed();
      east_segment++;
      epochs_in_segment = 0;
    end else if (epochs_in_segment >= 6) begin
      error($sformatf("segment %0d (records between markers %0d and %0d): per-tile sums still differ after %0d epochs (tile %0d)",
                      east_segment, east_segment, east_segment + 1, epochs_in_segment, differing));
    end
  endfunction

  function automatic void patch_done();
    int slot;
    int tile;
    int index;
    string what;
    patches_seen++;
    patches_in_epoch++;
    if (patch_tile_now < last_tile_in_epoch)
      error($sformatf("tile %0d after tile %0d in one epoch", patch_tile_now, last_tile_in_epoch));
    last_tile_in_epoch = patch_tile_now;
    if (east_segment >= send_segment && !segment_overflows.exists(east_segment)) begin
      error($sformatf("patch of tile %0d with no marker sent and no overflow possible (segment %0d)", patch_tile_now,
                      east_segment));
      return;
    end
    if (segment_overflows.exists(east_segment)) begin
      if (!observed_slot.exists(patch_tile_now)) observed_slot[patch_tile_now] = allocate_slot();
      slot = observed_slot[patch_tile_now];
      for (int cell_index = 0; cell_index < 1024; cell_index++) begin
        pool_real[slot][cell_index] += patch_real[cell_index];
        pool_imag[slot][cell_index] += patch_imag[cell_index];
      end
      return;
    end
    if (!expected_built) build_expected();
    if (patches_in_epoch > expected_keys.size()) begin
      error($sformatf("segment %0d: patch %0d of tile %0d beyond the %0d expected", east_segment, patches_in_epoch,
                      patch_tile_now, expected_keys.size()));
      return;
    end
    tile = int'(expected_keys[patches_in_epoch - 1] >> 3) & 16'h3FFF;
    index = int'(expected_keys[patches_in_epoch - 1]) & 7;
    slot = slot_of[expected_keys[patches_in_epoch - 1]];
    what = $sformatf("segment %0d patch %0d (tile %0d, slice %0d, %0d visibilities)", east_segment, patches_in_epoch,
                     tile, index, pool_count[slot]);
    if (tile != patch_tile_now) begin
      error($sformatf("%s: east port sent tile %0d instead", what, patch_tile_now));
      return;
    end
    if (kernel_flexible && pool_count[slot] == 1) check_kernel_patch(slot, what);
    else void'(compare_patch(slot, what));
  endfunction

  function automatic void epoch_done();
    epochs_seen++;
    epoch_end_cycle.push_back(core_cycle);
    epoch_end_busy.push_back(east_busy_cycles);
    if (segment_overflows.exists(east_segment)) begin
      epochs_in_segment++;
      if (segment_closed.exists(east_segment)) compare_segment_sums();
    end else if (east_segment >= send_segment) begin
      error($sformatf("epoch end with no marker sent and no overflow possible (segment %0d)", east_segment));
    end else begin
      if (!expected_built) build_expected();
      if (patches_in_epoch != expected_keys.size())
        error($sformatf("segment %0d ended after %0d patches, expected %0d", east_segment, patches_in_epoch,
                        expected_keys.size()));
      release_segment_slots(east_segment);
      east_segment++;
    end
    expected_built = 0;
    last_tile_in_epoch = -1;
    patches_in_epoch = 0;
  endfunction

  function automatic void golden_beat();
    logic [287:0] expected;
    logic [287:0] actual;
    if (golden_seen >= golden_beats) begin
      error($sformatf("golden: beat %0d beyond the %0d of the case", golden_seen, golden_beats));
      return;
    end
    expected = golden[golden_base + golden_seen];
    actual = {16'd0, patch_epoch_end, patch_last, patch_tile, patch_data};
    if (actual !== expected)
      error($sformatf("golden: beat %0d differs: tile %0d last %0b end %0b, expected tile %0d last %0b end %0b%s",
                      golden_seen, patch_tile, patch_last, patch_epoch_end, expected[269:256], expected[270],
                      expected[271], actual[255:0] !== expected[255:0] ? ", data differs" : ""));
    golden_seen++;
  endfunction

  always @(posedge core_clk) begin : east_monitor
    int u;
    int v;
    int cell_index;
    if (core_armed && core_low_sampled && (patch_valid || rec_credit) && !quiet_reported) begin
      error($sformatf("%s %0d cycle(s) after the first core_clk edge that saw core_rst_n low",
                      patch_valid ? "patch beat" : "credit pulse", int'(core_cycle - core_reset_cycle)));
      quiet_reported = 1;
    end
    core_low_sampled = !core_rst_n;
    if (!core_rst_n || !core_armed) begin
      in_patch = 0;
    end else if (patch_valid) begin
      east_busy_cycles++;
      if (golden_mode) golden_beat();
      last_beat_cycle = core_cycle;
      if (!in_patch && patch_epoch_end && !patch_last) begin
        if (patch_tile != 0 || patch_data != '0)
          error($sformatf("empty-epoch beat with tile %0d and data not zero", patch_tile));
        if (patches_in_epoch != 0) error("empty-epoch beat inside an epoch that has patches");
        epoch_done();
      end else begin
        if (!in_patch) begin
          in_patch = 1;
          beat_index = 0;
          patch_tile_now = int'(patch_tile);
          if (first_beat_cycle < 0) first_beat_cycle = core_cycle;
        end else if (int'(patch_tile) != patch_tile_now) begin
          error($sformatf("patch_tile changed from %0d to %0d at beat %0d", patch_tile_now, patch_tile, beat_index));
        end
        for (int bank = 0; bank < 4; bank++) begin
          u = 2 * (beat_index % 16) + (bank & 1);
          v = 2 * (beat_index / 16) + (bank >> 1);
          cell_index = v * 32 + u;
          patch_real[cell_index] = int'(patch_data[64 * bank +: 32]);
          patch_imag[cell_index] = int'(patch_data[64 * bank + 32 +: 32]);
        end
        if (patch_last != (beat_index == 255)) error($sformatf("patch_last=%0b on beat %0d", patch_last, beat_index));
        if (patch_epoch_end && beat_index != 255) error($sformatf("patch_epoch_end on beat %0d", beat_index));
        if (beat_index == 255) begin
          in_patch = 0;
          patch_done();
          if (patch_epoch_end) epoch_done();
        end
        beat_index++;
      end
    end else if (in_patch) begin
      error($sformatf("patch_valid fell at beat %0d of tile %0d", beat_index, patch_tile_now));
      in_patch = 0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Register port monitor
  //
  // The port sees a core reset through three reg_clk flops, so reg_ack may still rise at the first three reg_clk
  // edges after core_rst_n falls, and never later while it stays low. A rise shows here one edge late, so it is
  // judged by the count kept at the edge before.
  localparam int CORE_RESET_ACK_EDGES = 3;
  bit reg_low_sampled = 0;
  bit ack_sampled = 0;
  bit req_sampled = 0;
  int core_low_reg_edges = 0;
  int acks_after_core_reset [CORE_RESET_ACK_EDGES + 1];

  always @(posedge reg_clk) begin : reg_monitor
    if (reg_armed) begin
      if (reg_low_sampled && reg_ack) error("reg_ack high while reg_rst_n is asserted");
      if (reg_ack && !ack_sampled) begin
        if (!req_sampled) error("reg_ack rose with no request");
        if (core_low_reg_edges > CORE_RESET_ACK_EDGES)
          error($sformatf("reg_ack rose while core_rst_n is asserted, at reg_clk edge %0d after its fall",
                          core_low_reg_edges));
        else if (core_low_reg_edges > 0)
          acks_after_core_reset[core_low_reg_edges]++;
      end
      if (!reg_ack && ack_sampled && req_sampled && reg_rst_n && !reg_low_sampled)
        error("reg_ack fell while reg_req was still high");
    end
    reg_low_sampled = !reg_rst_n;
    ack_sampled = reg_ack;
    req_sampled = reg_req;
    core_low_reg_edges = core_rst_n ? 0 : core_low_reg_edges + 1;
  end

  // ---------------------------------------------------------------------------------------------
  // Resets

  // Forget everything in flight, as a core reset does
  function automatic void abandon();
    west_queue.delete();
    credits = 0;
    run_allowed = 0;
    west_wait = 0;
    slot_of.delete();
    observed_slot.delete();
    free_slots.delete();
    for (int slot = 0; slot < POOL; slot++) free_slots.push_back(slot);
    segment_closed.delete();
    segment_overflows.delete();
    segment_vis.delete();
    segment_buckets.delete();
    open_entries.delete();
    for (int k = 0; k < 8; k++) begin
      open_tiles[k] = 0;
      open_chunks[k] = 0;
      dropped_expected[k] = 0;
      gridded_expected[k] = 0;
    end
    send_segment = 0;
    east_segment = 0;
    epochs_in_segment = 0;
    expected_built = 0;
    visibilities_sent = 0;
    markers_sent = 0;
    epochs_seen = 0;
    patches_seen = 0;
    in_patch = 0;
    last_tile_in_epoch = -1;
    patches_in_epoch = 0;
    epoch_end_cycle.delete();
    epoch_end_busy.delete();
    first_beat_cycle = -1;
    last_beat_cycle = -1;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    rec_valid = 1'b0;
    abandon();
    core_reset_cycle = core_cycle;
    quiet_reported = 0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
  endtask

  // Core reset, asserted and released between edges
  task automatic core_reset(input int cycles, input real phase);
    @(posedge core_clk);
    #(phase * core_period);
    assert_core_reset();
    repeat (cycles) @(posedge core_clk);
    #(0.3 * core_period);
    release_core_reset();
  endtask

  task automatic reg_reset(input int cycles, input real phase);
    @(posedge reg_clk);
    #(phase * reg_period);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(0.2 * reg_period);
    reg_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus helpers
  int unsigned stimulus_state = 32'd12345;

  function automatic int random_sample();
    int value;
    value = int'($signed(16'(random_next(stimulus_state) >> 9)));
    if (value > -1024 && value < 1024) value = value < 0 ? value - 4096 : value + 4096;
    return value;
  endfunction

  // Visibility at a grid position
  function automatic void push_position(int index, longint position_u, longint position_v, int real_part, int imag_part);
    west_queue.push_back(make_record(coordinate(position_u, scale_shadow[index]), coordinate(position_v, scale_shadow[index]),
                                     real_part, imag_part, index));
  endfunction

  // Light kernel: two phases loaded, so traffic keeps to them
  bit light_kernel = 0;
  int light_phase [2];

  function automatic int fraction_in(int phase);
    int low;
    int high;
    low = (phase * 256 + phases - 1) / phases;
    high = ((phase + 1) * 256 + phases - 1) / phases - 1;
    return low + random_below(stimulus_state, high - low);
  endfunction

  // Same cell, fraction at the middle of the nearer loaded phase
  function automatic longint light_position(longint position);
    int phase;
    int low;
    int high;
    phase = light_phase[(position & 255) >= 128 ? 1 : 0];
    low = (phase * 256 + phases - 1) / phases;
    high = ((phase + 1) * 256 + phases - 1) / phases - 1;
    return (position & ~longint'(255)) | longint'((low + high) / 2);
  endfunction

  function automatic int random_fraction();
    if (light_kernel) return fraction_in(light_phase[random_below(stimulus_state, 2)]);
    return random_below(stimulus_state, 256);
  endfunction

  // Random visibility inside a tile
  function automatic void push_tile(int index, int tile_u, int tile_v);
    longint position_u;
    longint position_v;
    position_u = longint'(tile_u * 24 + 4 + random_below(stimulus_state, 16)) * 256 + random_fraction();
    position_v = longint'(tile_v * 24 + 4 + random_below(stimulus_state, 16)) * 256 + random_fraction();
    push_position(index, position_u, position_v, random_sample(), random_sample());
  endfunction

  // Visibility in a corner cell of a tile: 0 (u low, v low) to 3 (u high, v high)
  function automatic void push_corner(int index, int tile_u, int tile_v, int corner);
    longint position_u;
    longint position_v;
    position_u = longint'(tile_u * 24 + 23 * (corner & 1)) * 256 + random_fraction();
    position_v = longint'(tile_v * 24 + 23 * (corner >> 1)) * 256 + random_fraction();
    push_position(index, position_u, position_v, random_sample(), random_sample());
  endfunction

  function automatic void push_marker();
    west_queue.push_back(make_marker());
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_credits(input int count, input int limit);
    int waited;
    waited = 0;
    while (credits != count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (credits != count) error($sformatf("%0d credits held after %0d cycles, expected %0d", credits, limit, count));
  endtask

  // Every queued record sent and retired
  task automatic wait_retired(input int limit);
    int waited;
    waited = 0;
    while ((west_queue.size() != 0 || credits != 16) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      error($sformatf("records not retired after %0d cycles: %0d queued, %0d credits held", limit, west_queue.size(), credits));
  endtask

  // Drain to idle
  task automatic drain(input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    while ((west_queue.size() != 0 || credits != 16 || east_segment != send_segment || in_patch) && waited < limit) begin
      @(posedge core_clk);
      waited++;

      // once the block says it is idle, nothing more will come out
      if (west_queue.size() == 0 && credits == 16 && waited % 1000 == 0) begin
        reg_read(ADDR_STATUS, status);
        wait_cycles(20);
        if (status[0] && (east_segment != send_segment || in_patch)) begin
          error($sformatf("block idle with segment %0d of %0d not out: its patches never matched the records", east_segment,
                          send_segment));
          break;
        end
      end
    end
    if (waited >= limit)
      error($sformatf("not drained after %0d cycles: %0d records queued, %0d credits held, segment %0d of %0d out",
                      limit, west_queue.size(), credits, east_segment, send_segment));
    wait_cycles(100);
    if (credits != 16) error($sformatf("%0d credits held at idle, expected 16", credits));
  endtask

  // Counters and status at idle, with the counters of every slice that took visibilities
  task automatic check_counters(input int overflows_expected, input bit with_slices = 1);
    logic [31:0] data;
    expect_read(ADDR_RECORDS, visibilities_sent, "RECORDS");
    expect_read(ADDR_MARKERS, markers_sent, "MARKERS");
    expect_read(ADDR_EPOCHS, epochs_seen, "EPOCHS");
    expect_read(ADDR_PATCHES, patches_seen, "PATCHES");
    expect_read(ADDR_OVERFLOWS, epochs_seen - markers_sent, "OVERFLOWS (epochs seen less markers)");
    if (overflows_expected >= 0 && epochs_seen - markers_sent != overflows_expected)
      error($sformatf("%0d epochs ended by overflow, expected %0d", epochs_seen - markers_sent, overflows_expected));
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1 || data[5:4] !== 2'd0 || data[3:1] !== 3'(epochs_seen))
      error($sformatf("STATUS at idle is 0x%08h: expected idle, no unfinished epoch, open epoch %0d", data,
                      epochs_seen % 8));
    for (int k = 0; k < (with_slices ? 8 : 0); k++) begin
      if (dropped_expected[k] == 0 && gridded_expected[k] == 0) continue;
      expect_read(slice_address(k, OFFSET_DROPPED), dropped_expected[k], $sformatf("slice %0d DROPPED", k));
      expect_read(slice_address(k, OFFSET_GRIDDED), gridded_expected[k], $sformatf("slice %0d GRIDDED", k));
    end
  endtask

  // Kernel rows: u row p and v row P-1-p from one staging row
  task automatic load_kernel(input int index);
    logic [127:0] row;
    for (int p = 0; p < phases; p++) begin
      row = kernel_row(p, phases);
      for (int w = 0; w < 4; w++) reg_write(slice_address(index, OFFSET_STAGE + 8'(w)), row[32 * w +: 32]);
      reg_write(slice_address(index, OFFSET_COMMIT), 32'(p));
      reg_write(slice_address(index, OFFSET_COMMIT), 32'h10 | 32'(phases - 1 - p));
    end
  endtask

  // One staging row into u and v rows of two phases
  task automatic load_rows(input int index, input int first, input int second);
    logic [127:0] row;
    row = kernel_row(first, phases);
    for (int w = 0; w < 4; w++) reg_write(slice_address(index, OFFSET_STAGE + 8'(w)), row[32 * w +: 32]);
    reg_write(slice_address(index, OFFSET_COMMIT), 32'(first));
    reg_write(slice_address(index, OFFSET_COMMIT), 32'(second));
    reg_write(slice_address(index, OFFSET_COMMIT), 32'h10 | 32'(first));
    reg_write(slice_address(index, OFFSET_COMMIT), 32'h10 | 32'(second));
  endtask

  task automatic load_light_kernel(input int index);
    load_rows(index, light_phase[0], light_phase[1]);
  endtask

  // First resets from the start state: both from time 0 with some margin, both from time 0 at their minimum
  // lengths, or each alone at its minimum length. Alone, the register reset goes first, because an unreset
  // register side can hand a freshly reset core a random access.
  localparam int POWER_UP_MARGIN = 0;
  localparam int POWER_UP_MINIMUM = 1;
  localparam int POWER_UP_ALONE = 2;

  task automatic power_up(input int style);
    if (style == POWER_UP_ALONE) begin
      reg_reset(REG_RESET_CYCLES, 0.3);
      core_reset(CORE_RESET_CYCLES, 0.4);
    end else begin
      assert_core_reset();
      reg_rst_n = 1'b0;
      fork
        begin
          wait_cycles(style == POWER_UP_MINIMUM ? CORE_RESET_CYCLES : 24);
          #(0.37 * core_period);
          release_core_reset();
        end
        begin
          repeat (style == POWER_UP_MINIMUM ? REG_RESET_CYCLES : REG_RESET_CYCLES + 1) @(posedge reg_clk);
          #(0.2 * reg_period);
          reg_rst_n = 1'b1;
        end
      join
    end
  endtask

  // Bring-up: resets, scales, kernel (0 none, 1 light, 2 every row) in the masked slices, run
  task automatic bring_up(input int kernel, input logic [7:0] mask = 8'hFF, input logic [7:0] scaled = mask,
                          input int style = POWER_UP_MARGIN);
    logic [31:0] data;
    power_up(style);
    expect_read(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_PARAMS, data);
    phases = int'(data[4:0]);
    note($sformatf("PARAMS gives %0d kernel phases", phases));
    if (phases < 4 || phases > 16) error($sformatf("PARAMS gives %0d kernel phases", phases));
    light_phase[0] = 1;
    light_phase[1] = phases - 2;
    light_kernel = kernel == 1;
    if (kernel != 0) begin
      for (int k = 0; k < 8; k++) begin
        if (scaled[k]) reg_write(slice_address(k, OFFSET_SCALE), 32'(bench_scale(k)));
        if (!mask[k]) continue;
        if (kernel == 1) load_light_kernel(k);
        else load_kernel(k);
      end
    end
    reg_write(ADDR_CONTROL, 32'd1);
    wait_credits(16, 200);
  endtask

  // Figures
  real figure_vis_cycles = -1.0;
  real figure_patch_cycles = -1.0;
  longint figure_east_busy = -1;
  longint figure_east_idle = -1;
  real figure_bucket_size = -1.0;

  // ---------------------------------------------------------------------------------------------
  // Runs
  // Baseline-major tracks, one marker per block of time steps
  task automatic push_tracks(input int epochs, input int baselines, input int steps, input int speed,
                             input int unsigned seed);
    int unsigned state;
    int unsigned sample;
    logic [95:0] word;
    longint u0 [4];
    longint v0 [4];
    int du [4];
    int dv [4];
    state = seed;
    for (int b = 0; b < baselines; b++) begin
      u0[b] = longint'(random_below(state, 2401) - 1200) * 256;
      v0[b] = longint'(random_below(state, 2401) - 1200) * 256;
      du[b] = random_below(state, 2 * speed + 1) - speed;
      dv[b] = random_below(state, 2 * speed + 1) - speed;
    end
    for (int e = 0; e < epochs; e++) begin
      for (int b = 0; b < baselines; b++) begin
        for (int step = e * steps; step < (e + 1) * steps; step++) begin
          for (int c = 0; c < 8; c++) begin
            sample = random_next(state);
            word = make_record(u0[b] + longint'(du[b] * step), v0[b] + longint'(dv[b] * step),
                               int'($signed(sample[15:0])), int'($signed(sample[31:16])), c);
            if (light_kernel) begin
              word[23:0] = 24'(coordinate(light_position(grid_position(word[23:0], scale_shadow[c])), scale_shadow[c]));
              word[47:24] = 24'(coordinate(light_position(grid_position(word[47:24], scale_shadow[c])), scale_shadow[c]));
            end
            west_queue.push_back(word);
          end
        end
      end
      push_marker();
    end
  endtask

  // Random traffic in slices 0, 3, 5 and 6
  localparam logic [7:0] RANDOM_SLICES = 8'b0110_1001;

  function automatic void push_random(input int count);
    int index;
    for (int n = 0; n < count; n++) begin
      do index = random_below(stimulus_state, 8); while (!RANDOM_SLICES[index]);
      push_tile(index, 50, 60);
    end
  endfunction

  task automatic wait_patches(input int count, input int limit);
    int waited;
    waited = 0;
    while (patches_seen < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (patches_seen < count) error($sformatf("only %0d patches after %0d cycles", patches_seen, limit));
  endtask

  // Workload layout: the bucket sizes of each slice in one epoch, and the window of the workload figures, between the
  // ends of two epochs on the east port
  int layout_sizes [8][$];
  int workload_window_first = -1;
  int workload_window_last = -1;

  // Sizes of a slice's buckets from a list such as "300,8,8,8,8"
  function automatic void parse_sizes(string text, int index);
    int value;
    byte character;
    layout_sizes[index].delete();
    value = -1;
    for (int n = 0; n <= text.len(); n++) begin
      character = n < text.len() ? text.getc(n) : 8'd0;
      if (character >= "0" && character <= "9") begin
        value = (value < 0 ? 0 : 10 * value) + int'(character - "0");
      end else if (value >= 0) begin
        layout_sizes[index].push_back(value);
        value = -1;
      end
    end
  endfunction

  // Random visibility anywhere in a tile. The light kernel keeps the fraction off both ends of the cell, so the
  // rounding of the record coordinate never moves it into the next tile.
  function automatic void push_in_tile(int index, int tile_u, int tile_v);
    longint position_u;
    longint position_v;
    position_u = longint'(tile_u * 24 + random_below(stimulus_state, 24)) * 256 + random_fraction();
    position_v = longint'(tile_v * 24 + random_below(stimulus_state, 24)) * 256 + random_fraction();
    push_position(index, position_u, position_v, random_sample(), random_sample());
  endfunction

  // One epoch of the layout, the channels in turn, then its marker. Slice k's buckets take consecutive tiles in list
  // order from the same first tile as every slice ("same") or from a random one ("random"), or in its list turned by
  // k places ("rotated").
  function automatic void push_layout_epoch(string tiles);
    int tile_of [8][$];
    int buckets;
    int first;
    int steps;
    steps = 0;
    for (int k = 0; k < 8; k++) begin
      buckets = layout_sizes[k].size();
      first = tiles == "random" ? 10 + random_below(stimulus_state, 100) : 20;
      for (int p = 0; p < buckets; p++)
        repeat (layout_sizes[k][tiles == "rotated" ? (p + k) % buckets : p]) tile_of[k].push_back(first + p);
      if (tile_of[k].size() > steps) steps = tile_of[k].size();
    end
    for (int step = 0; step < steps; step++)
      for (int k = 0; k < 8; k++)
        if (step < tile_of[k].size()) push_in_tile(k, tile_of[k][step], 50);
    push_marker();
  endfunction

  // workload: sustained traffic in steady state, cycles per visibility per slice from the spacing of epoch ends.
  // Sign-off runs four epochs of one bucket of 300 and four of 8 per slice, on the same tiles in every slice. Other
  // layouts for measurements: +buckets=LIST for every slice, +slice0_buckets=LIST, +tiles=same|rotated|random,
  // +epochs=N, +seed=N, or +tracks: two baselines of +steps=N time steps an epoch, moving up to +speed=N 1/256 cells
  // a step on each axis, at scales 1.00 to 1.07 or, with +bench_scales, at those of bring-up.
  task automatic test_workload();
    string text;
    string tiles;
    int epochs;
    int steps;
    int speed;
    int seed;
    int visibilities;
    int busiest;
    int count;
    int total;
    int buckets;
    longint spacing;
    longint shortest;
    longint longest;
    longint required;
    epochs = 4;
    tiles = "same";
    text = "300,8,8,8,8";
    steps = 72;
    speed = 43;
    seed = 1;
    void'($value$plusargs("epochs=%d", epochs));
    void'($value$plusargs("tiles=%s", tiles));
    void'($value$plusargs("buckets=%s", text));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("speed=%d", speed));
    if ($value$plusargs("seed=%d", seed)) stimulus_state = seed;
    for (int k = 0; k < 8; k++) parse_sizes(text, k);
    if ($value$plusargs("slice0_buckets=%s", text)) parse_sizes(text, 0);
    if (epochs < 3 || (tiles != "same" && tiles != "rotated" && tiles != "random")) begin
      error($sformatf("no workload of %0d epochs on %s tiles", epochs, tiles));
      return;
    end

    bring_up(1);
    if ($test$plusargs("tracks")) begin
      if (!$test$plusargs("bench_scales"))
        for (int k = 0; k < 8; k++) reg_write(slice_address(k, OFFSET_SCALE), 32'(65536 + 655 * k));
      push_tracks(epochs, 2, steps, speed, seed);
    end else begin
      repeat (epochs) push_layout_epoch(tiles);
    end
    drain(30000 * epochs);
    check_counters(0);
    if (epoch_end_cycle.size() != epochs) begin
      error($sformatf("%0d epochs, expected %0d", epoch_end_cycle.size(), epochs));
      return;
    end
    for (int e = 1; e < epochs; e++)
      note($sformatf("epoch %0d ended %0d cycles after epoch %0d", e, epoch_end_cycle[e] - epoch_end_cycle[e - 1], e - 1));

    // Window from the end of epoch 1: epoch 0 starts from empty buffers, and when epoch 1 starts follows from that
    workload_window_first = 1;
    workload_window_last = epochs - 1;
    shortest = -1;
    longest = 0;
    visibilities = 0;
    for (int e = workload_window_first + 1; e <= workload_window_last; e++) begin
      spacing = epoch_end_cycle[e] - epoch_end_cycle[e - 1];
      if (shortest < 0 || spacing < shortest) shortest = spacing;
      if (spacing > longest) longest = spacing;
    end
    for (int k = 0; k < 8; k++) begin
      count = 0;
      for (int s = workload_window_first + 1; s <= workload_window_last; s++)
        count += segment_vis.exists(s * 8 + k) ? segment_vis[s * 8 + k] : 0;
      if (count > visibilities) visibilities = count;
    end
    if (visibilities == 0) begin
      error("no visibility in the measured epochs");
      return;
    end
    figure_vis_cycles = real'(epoch_end_cycle[workload_window_last] - epoch_end_cycle[workload_window_first])
                        / real'(visibilities);
    note($sformatf("measured epochs %0d to %0d: %0d to %0d cycles apart, %0d visibilities in the busiest slice",
                   workload_window_first + 1, workload_window_last, shortest, longest, visibilities));

    // Requirement: 32 cycles a visibility of the epoch's busiest slice or 256 a patch, whichever is longer
    required = 0;
    for (int s = workload_window_first + 1; s <= workload_window_last; s++) begin
      busiest = 0;
      for (int k = 0; k < 8; k++)
        if (segment_vis.exists(s * 8 + k) && segment_vis[s * 8 + k] > busiest) busiest = segment_vis[s * 8 + k];
      count = segment_buckets.exists(s) ? segment_buckets[s] : 0;
      required += longint'(32 * busiest > 256 * count ? 32 * busiest : 256 * count);
    end
    note($sformatf("requirement for these epochs: %0.2f cycles per visibility", real'(required) / real'(visibilities)));

    // East port use and bucket size over the same epochs
    figure_east_busy = epoch_end_busy[workload_window_last] - epoch_end_busy[workload_window_first];
    figure_east_idle = epoch_end_cycle[workload_window_last] - epoch_end_cycle[workload_window_first] - figure_east_busy;
    total = 0;
    buckets = 0;
    for (int s = workload_window_first + 1; s <= workload_window_last; s++) begin
      for (int k = 0; k < 8; k++) total += segment_vis.exists(s * 8 + k) ? segment_vis[s * 8 + k] : 0;
      buckets += segment_buckets.exists(s) ? segment_buckets[s] : 0;
    end
    figure_bucket_size = real'(total) / real'(buckets);
    note($sformatf("measured epochs: %0d visibilities in %0d buckets over 8 slices", total, buckets));
  endtask

  // small_buckets: buckets of three visibilities, so the east port limits
  task automatic test_small_buckets();
    int tile_u;
    int tile_v;
    bring_up(1);

    // Two of each bucket's visibilities sit in tile corners, so that every buffer's taps reach the first and last
    // patch rows and columns. The first bucket goes to buffer A and the second to buffer B.
    for (int index = 0; index < 8; index++) begin
      for (int bucket = 0; bucket < 2; bucket++) begin
        tile_u = 40 + 2 * bucket + (index & 1);
        tile_v = 60 + (index >> 2);
        push_corner(index, tile_u, tile_v, (2 * index + bucket + 1) % 4);
        push_corner(index, tile_u, tile_v, (2 * index + bucket + 2) % 4);
        push_tile(index, tile_u, tile_v);
      end
    end
    push_marker();
    drain(40000);
    check_counters(0);
    if (patches_seen != 16) error($sformatf("%0d patches, expected 16", patches_seen));
    figure_patch_cycles = real'(last_beat_cycle - first_beat_cycle + 1) / real'(patches_seen);
  endtask

  // markers: runs of markers and of off-grid visibilities; every credit comes back
  task automatic test_markers();
    longint low;
    longint high;
    bring_up(1, RANDOM_SLICES, 8'hFF);
    reg_write(slice_address(3, OFFSET_SCALE), 32'd65536);
    load_rows(3, 0, phases - 1);

    // 20 markers in a row
    repeat (20) push_marker();
    drain(20000);
    if (epochs_seen != 20) error($sformatf("%0d epochs after 20 markers", epochs_seen));

    // 20 visibilities off the grid in a row, on every side
    for (int k = 0; k < 20; k++) begin
      low = -longint'(20 + k) * 256;
      high = longint'(3090 + k) * 256;
      case (k % 4)
        0: push_position(k % 8, low, 1000 * 256, random_sample(), random_sample());
        1: push_position(k % 8, high, 1000 * 256, random_sample(), random_sample());
        2: push_position(k % 8, 1000 * 256, low, random_sample(), random_sample());
        default: push_position(k % 8, 1000 * 256, high, random_sample(), random_sample());
      endcase
    end
    drain(10000);
    if (visibilities_sent != 20 || patches_seen != 0) error("off-grid visibilities gave patches");

    // grid edges at scale 1.0
    west_queue.push_back(make_record(-GRID_OFFSET, -GRID_OFFSET, 12000, -9000, 3));
    west_queue.push_back(make_record(-GRID_OFFSET - 1, 0, 12000, -9000, 3));
    west_queue.push_back(make_record(0, -GRID_OFFSET - 1, 12000, -9000, 3));
    west_queue.push_back(make_record(GRID_OFFSET - 1, GRID_OFFSET - 1, -32768, 32767, 3));
    west_queue.push_back(make_record(GRID_OFFSET, 0, 12000, -9000, 3));
    west_queue.push_back(make_record(0, GRID_OFFSET, 12000, -9000, 3));
    push_marker();

    // markers between traffic
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 8; k++) if (RANDOM_SLICES[k]) push_tile(k, 30 + r, 40);
      repeat (17) push_marker();
    end
    drain(40000);
    check_counters(0);
  endtask

  // Sixteen tiles opened from the highest down, so that every new tile moves the open ones up a slot, then more
  // rounds over the highest few tiles, in turn down and up. Within a round, each visibility goes to another bucket
  // than the one before.
  function automatic void push_rounds(int index, int tile_u, int tile_v, int extended, int entries);
    for (int t = 15; t >= 0; t--) push_tile(index, tile_u + t, tile_v);
    for (int r = 1; r < entries; r++) begin
      for (int n = 0; n < extended; n++) push_tile(index, tile_u + (r % 2 == 0 ? 15 - n : 16 - extended + n), tile_v);
    end
  endfunction

  // overflow: the 17th bucket in two slices at once with a marker right behind, then the 33rd chunk alone
  task automatic test_overflow();
    bring_up(1, 8'b0100_0100);

    for (int k = 0; k < 16; k++) begin
      push_tile(2, 70 + k, 70);
      push_tile(6, 70 + k, 71);
    end
    push_tile(2, 70, 72);
    push_tile(6, 70, 73);
    push_marker();

    // the epoch after holds none of it
    push_tile(2, 70, 72);
    push_tile(6, 70, 72);
    push_marker();

    // slices 3 to 5 are loaded while those patches go out
    for (int k = 3; k < 6; k++) begin
      reg_write(slice_address(k, OFFSET_SCALE), 32'(bench_scale(k)));
      load_light_kernel(k);
    end

    // Sixteen tiles in slice 5 and 32 chunks in slice 4 beside 33 chunks in slice 3, all on the same tiles so that
    // they grid at once. Slice 4 then takes three more chunks before its closed epoch returns any.
    push_rounds(5, 60, 60, 8, 18);
    for (int n = 0; n < 272; n++) push_tile(4, 60 + n % 16, 60);
    for (int t = 0; t < 15; t++) begin
      for (int r = 0; r < 17; r++) push_tile(3, 60 + t, 60);
    end
    for (int r = 0; r < 33; r++) push_tile(3, 60, 61);
    push_marker();
    push_tile(4, 60, 62);
    push_tile(4, 60, 62);
    push_tile(4, 61, 62);
    push_marker();

    drain(60000);
    check_counters(2);
  endtask

  // hold: chunk stores run short, one new tile admitted per returned chunk, and a run of markers behind a large bucket
  task automatic test_hold();
    logic [31:0] status;
    int most_unfinished;
    bit traffic_done;
    int prompt;
    int held;
    int closest;
    bit waiting;
    longint latency;
    bring_up(1, 8'b0000_0101);
    most_unfinished = 0;
    traffic_done = 0;

    // 32 chunks, then 24 chunks in slice 2, each closed at once, with sixteen tiles in slice 0 beside them
    push_rounds(0, 20, 20, 8, 18);
    for (int n = 0; n < 272; n++) push_tile(2, 20 + n / 17, 20);
    push_marker();
    for (int n = 0; n < 144; n++) push_tile(2, 20 + (n < 136 ? n / 17 : n - 128), 21);
    push_marker();
    wait_retired(3000);

    // Sixteen new tiles while the closed epochs still hold most chunks. Once the free chunks run out, every returned
    // chunk finds the slice empty and two new tiles waiting, and only one of them may get in.
    send_log.delete();
    credit_log.delete();
    west_logging = 1;
    for (int t = 0; t < 16; t++) push_tile(2, 20 + t, 22);
    wait_retired(8000);
    west_logging = 0;

    // A visibility that finds a chunk retires well within 100 cycles. Chunks come back as the gridder reads the
    // 17-entry buckets, one every 32 cycles at most, while two tiles let in on one chunk would retire a cycle apart.
    prompt = 0;
    held = 0;
    closest = 1 << 30;
    waiting = 0;
    for (int n = 0; n < credit_log.size() && n < send_log.size(); n++) begin
      latency = credit_log[n] - send_log[n];
      if (latency < 100) begin
        prompt++;
        waiting = 0;
      end else begin
        if (waiting && int'(credit_log[n] - credit_log[n - 1]) < closest) closest = int'(credit_log[n] - credit_log[n - 1]);
        held++;
        waiting = 1;
      end
    end
    note($sformatf("hold: %0d of 16 new tiles got in at once, %0d waited for a returned chunk, retiring at least %0d cycles apart",
                   prompt, held, closest));
    if (held < 2) error("the free chunks never ran out, so no returned chunk met two new tiles");
    if (held >= 2 && closest < 16)
      error($sformatf("two waiting new tiles retired %0d cycles apart: both got in on one returned chunk", closest));

    // large bucket in slice 0, then 24 markers
    for (int n = 0; n < 128; n++) push_tile(0, 30, 30);
    push_marker();
    repeat (24) push_marker();
    push_tile(0, 25, 25);
    push_tile(2, 25, 25);
    push_marker();

    fork
      begin
        while (!traffic_done) begin
          reg_read(ADDR_STATUS, status);
          if (int'(status[5:4]) > most_unfinished) most_unfinished = int'(status[5:4]);
          if (status[5:4] > 2'd2) error($sformatf("STATUS shows %0d unfinished epochs with no overflow", status[5:4]));
          wait_cycles(400);
        end
      end
      begin
        drain(60000);
        traffic_done = 1;
      end
    join
    note($sformatf("at most %0d unfinished epochs seen in STATUS", most_unfinished));
    check_counters(0);
  endtask

  // Rows of both tables read back, one error for each table that differs from its commits
  task automatic check_tables(input int index);
    logic [31:0] data;
    string rows;
    string first;
    for (int table_v = 0; table_v < 2; table_v++) begin
      rows = "";
      first = "";
      for (int p = 0; p < phases; p++) begin
        bit differs;
        differs = 0;
        for (int w = 0; w < 4; w++) begin
          logic [31:0] expected;
          expected = table_v ? kv_shadow[index][p][32 * w +: 32] : ku_shadow[index][p][32 * w +: 32];
          reg_read(slice_address(index, (table_v ? OFFSET_KV : OFFSET_KU) + 8'(4 * p + w)), data);
          if (data !== expected && first == "")
            first = $sformatf("row %0d word %0d reads 0x%08h, expected 0x%08h", p, w, data, expected);
          if (data !== expected) differs = 1;
        end
        if (differs) rows = {rows, $sformatf(" %0d", p)};
      end
      if (rows != "")
        error($sformatf("slice %0d %s rows%s differ from their commits; %s", index, table_v ? "KV" : "KU", rows, first));
    end
  endtask

  // kernel: every row of both tables in one slice, then rows rewritten during traffic of one-visibility patches
  task automatic test_kernel();
    bit traffic_done;
    int row_u;
    int row_v;
    logic [127:0] row;
    logic [95:0] word;
    logic [31:0] phases_u;
    logic [31:0] phases_v;
    int tile;
    int ou;
    int ov;
    int pu;
    int pv;
    bring_up(1, 8'b0000_0011, 8'b0001_0011);

    // Random rows in both tables of slice 4, read back, then one visibility for each u phase, on a v phase of its
    // own and in a tile of its own, so that every row grids a patch of its own
    for (int p = 0; p < phases; p++) begin
      for (int table_v = 0; table_v < 2; table_v++) begin
        for (int w = 0; w < 4; w++) reg_write(slice_address(4, OFFSET_STAGE + 8'(w)), random_next(stimulus_state));
        reg_write(slice_address(4, OFFSET_COMMIT), 32'(table_v << 4 | p));
      end
    end
    check_tables(4);
    phases_u = 0;
    phases_v = 0;
    for (int n = 0; n < phases; n++) begin
      word = make_record(coordinate(longint'((40 + n) * 24 + 4 + random_below(stimulus_state, 16)) * 256 + fraction_in(n),
                                    scale_shadow[4]),
                         coordinate(longint'(55 * 24 + 4 + random_below(stimulus_state, 16)) * 256
                                    + fraction_in(phases - 1 - n), scale_shadow[4]),
                         random_sample(), random_sample(), 4);
      if (locate(word, scale_shadow[4], phases, tile, ou, ov, pu, pv)) begin
        phases_u[pu] = 1'b1;
        phases_v[pv] = 1'b1;
      end
      west_queue.push_back(word);
    end
    if (phases_u != 32'((64'd1 << phases) - 1) || phases_v != 32'((64'd1 << phases) - 1))
      error($sformatf("the visibilities for slice 4 reach u phases 0x%04h and v phases 0x%04h of %0d", phases_u,
                      phases_v, phases));
    push_marker();
    drain(20000);
    check_counters(0);

    // rows rewritten while one-visibility patches wait, in slices 0 and 1
    kernel_flexible = 1;
    traffic_done = 0;
    row_u = light_phase[0];
    row_v = light_phase[1];
    for (int n = 0; n < 8; n++) begin
      for (int index = 0; index < 2; index++) begin
        push_position(index, longint'((40 + n) * 24 + 4 + random_below(stimulus_state, 16)) * 256 + fraction_in(row_u),
                      longint'(50 * 24 + 4 + random_below(stimulus_state, 16)) * 256 + fraction_in(row_v),
                      random_sample(), random_sample());
      end
    end
    push_marker();
    fork
      begin
        while (!traffic_done) begin
          for (int index = 0; index < 2; index++) begin
            row = ku_shadow[index][row_u] ^ {8{16'h2A5A}};
            for (int w = 0; w < 4; w++) reg_write(slice_address(index, OFFSET_STAGE + 8'(w)), row[32 * w +: 32]);
            reg_write(slice_address(index, OFFSET_COMMIT), 32'(row_u));
            row = kv_shadow[index][row_v] ^ {8{16'h1C3C}};
            for (int w = 0; w < 4; w++) reg_write(slice_address(index, OFFSET_STAGE + 8'(w)), row[32 * w +: 32]);
            reg_write(slice_address(index, OFFSET_COMMIT), 32'h10 | 32'(row_v));
          end
        end
      end
      begin
        drain(60000);
        traffic_done = 1;
      end
    join
    note($sformatf("%0d visibilities used a row committed after they were sent", kernel_changed_uses));
    if (kernel_changed_uses == 0) error("no visibility met a commit, so the run shows nothing");

    // read back the rewritten rows and the staging rows
    for (int index = 0; index < 2; index++) begin
      for (int w = 0; w < 4; w++) begin
        expect_read(slice_address(index, OFFSET_KU + 8'(4 * row_u + w)), ku_shadow[index][row_u][32 * w +: 32],
                    $sformatf("slice %0d KU row %0d word %0d", index, row_u, w));
        expect_read(slice_address(index, OFFSET_KV + 8'(4 * row_v + w)), kv_shadow[index][row_v][32 * w +: 32],
                    $sformatf("slice %0d KV row %0d word %0d", index, row_v, w));
      end
      for (int w = 0; w < 4; w++)
        expect_read(slice_address(index, OFFSET_STAGE + 8'(w)), stage_shadow[index][w], $sformatf("slice %0d STAGE%0d", index, w));
    end
    check_counters(0);
  endtask

  // regs: every register, unmapped addresses, counters read while they count
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] previous;
    logic [11:0] address;
    logic [7:0] offset;
    int sent_before;
    bit counting;
    bring_up(1, 8'b0010_0000);

    // top window
    expect_read(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_CONTROL, 32'd1, "CONTROL");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_read(ADDR_CONTROL, 32'd0, "CONTROL cleared");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_read(ADDR_CONTROL, 32'd1, "CONTROL with every bit written");
    expect_read(ADDR_STATUS, 32'd1, "STATUS after reset");
    expect_read(ADDR_PARAMS, 32'(phases), "PARAMS");
    reg_write(ADDR_PARAMS, 32'h1F);
    expect_read(ADDR_PARAMS, 32'(phases), "PARAMS after a write");
    for (int a = 4; a <= 8; a++) begin
      reg_write(12'(a), 32'h1234_5678);
      expect_read(12'(a), 32'd0, $sformatf("counter 0x%03h after a write", a));
    end
    for (int n = 0; n < 3; n++) begin
      address = (n == 0) ? 12'h009 : (n == 1) ? 12'h041 : 12'h0FF;
      reg_write(address, 32'hFFFF_FFFE);
      expect_read(address, 32'd0, $sformatf("unmapped top address 0x%03h", address));
    end
    expect_read(ADDR_CONTROL, 32'd1, "CONTROL after writes to unmapped top addresses");

    note("top window done");

    // slice windows: every register in slice 0, a sample in the others
    for (int k = 0; k < 8; k++) begin
      bit every;
      every = (k == 0);
      if (every) begin
        reg_write(slice_address(k, OFFSET_SCALE), 32'hFFFF_FFFF);
        expect_read(slice_address(k, OFFSET_SCALE), 32'h0003_FFFF, $sformatf("slice %0d SCALE all ones", k));
      end
      reg_write(slice_address(k, OFFSET_SCALE), 32'(bench_scale(k)) | 32'hFFFC_0000);
      expect_read(slice_address(k, OFFSET_SCALE), 32'(bench_scale(k)), $sformatf("slice %0d SCALE", k));
      if (every) begin
        reg_write(slice_address(k, OFFSET_DROPPED), 32'h55);
        reg_write(slice_address(k, OFFSET_GRIDDED), 32'h55);
        expect_read(slice_address(k, OFFSET_GRIDDED), 32'd0, $sformatf("slice %0d GRIDDED", k));
      end
      expect_read(slice_address(k, OFFSET_DROPPED), 32'd0, $sformatf("slice %0d DROPPED", k));
      for (int w = (every ? 0 : k % 4); w < (every ? 4 : k % 4 + 1); w++) begin
        data = 32'hC3A5_0000 | 32'(k << 8) | 32'(w);
        reg_write(slice_address(k, OFFSET_STAGE + 8'(w)), data);
        expect_read(slice_address(k, OFFSET_STAGE + 8'(w)), data, $sformatf("slice %0d STAGE%0d", k, w));
      end
      if (every) begin
        expect_read(slice_address(k, OFFSET_COMMIT), 32'd0, $sformatf("slice %0d COMMIT", k));

        // commits beyond the phases change nothing and those rows read zero
        if (phases < 16) begin
          reg_write(slice_address(k, OFFSET_COMMIT), 32'(phases));
          reg_write(slice_address(k, OFFSET_COMMIT), 32'h1F);
          expect_read(slice_address(k, OFFSET_KU + 8'(4 * phases + k % 4)), 32'd0, "KU beyond the phases");
          expect_read(slice_address(k, OFFSET_KV + 8'(4 * 15 + 3)), 32'd0, "KV beyond the phases");
        end

        // a commit copies the staging row whole, into either table
        reg_write(slice_address(k, OFFSET_COMMIT), 32'(phases - 1 - k % phases));
        reg_write(slice_address(k, OFFSET_COMMIT), 32'h10 | 32'(k % phases));
        for (int w = 0; w < 4; w++) begin
          expect_read(slice_address(k, OFFSET_KU + 8'(4 * (phases - 1 - k % phases) + w)), stage_shadow[k][w],
                      $sformatf("slice %0d KU row %0d after a commit", k, phases - 1 - k % phases));
          expect_read(slice_address(k, OFFSET_KV + 8'(4 * (k % phases) + w)), stage_shadow[k][w],
                      $sformatf("slice %0d KV row %0d after a commit", k, k % phases));
        end
      end else begin
        // both tables, and a pair of words that differ only in the low word bit
        data = 32'h3C5A_0000 | 32'(k << 8) | 32'(k % 4 ^ 1);
        reg_write(slice_address(k, OFFSET_STAGE + 8'(k % 4 ^ 1)), data);
        reg_write(slice_address(k, OFFSET_COMMIT), 32'(k % phases));
        reg_write(slice_address(k, OFFSET_COMMIT), 32'h10 | 32'(k % phases));
        for (int w = k % 4 & 2; w < (k % 4 & 2) + 2; w++) begin
          expect_read(slice_address(k, OFFSET_KU + 8'(4 * (k % phases) + w)), stage_shadow[k][w],
                      $sformatf("slice %0d KU row %0d word %0d after a commit", k, k % phases, w));
          expect_read(slice_address(k, OFFSET_KV + 8'(4 * (k % phases) + w)), stage_shadow[k][w],
                      $sformatf("slice %0d KV row %0d word %0d after a commit", k, k % phases, w));
        end
      end
      for (int n = (every ? 0 : k % 4); n < (every ? 4 : k % 4 + 1); n++) begin
        offset = (n == 0) ? 8'h03 : (n == 1) ? 8'h09 + 8'(k) : (n == 2) ? 8'h3F - 8'(k) : 8'hC0 + 8'(4 * k);
        reg_write(slice_address(k, offset), 32'hFFFF_FFFF);
        expect_read(slice_address(k, offset), 32'd0, $sformatf("slice %0d unused offset 0x%02h", k, offset));
      end
    end

    // addresses past the slices
    for (int n = 0; n < 5; n++) begin
      address = (n == 0) ? 12'h900 : (n == 1) ? 12'h904 : (n == 2) ? 12'hA00 : (n == 3) ? 12'hB01 : 12'hFFF;
      reg_write(address, 32'h0001_2345);
      expect_read(address, 32'd0, $sformatf("address 0x%03h", address));
    end
    expect_read(slice_address(0, OFFSET_SCALE), 32'(bench_scale(0)), "slice 0 SCALE after writes past the map");
    expect_read(slice_address(1, OFFSET_STAGE + 8'd1), stage_shadow[1][1], "slice 1 STAGE1 after writes past the map");

    note("slice windows done");

    // counters read while they count
    west_gap = 16;
    for (int n = 0; n < 64; n++) push_tile(5, 33, 44);
    push_marker();
    previous = 0;
    counting = 0;
    for (int n = 0; n < 6; n++) begin
      sent_before = visibilities_sent;
      reg_read(ADDR_RECORDS, data);
      if (int'(data) < sent_before || int'(data) > visibilities_sent)
        error($sformatf("RECORDS read %0d while %0d to %0d had been sent", data, sent_before, visibilities_sent));
      if (data < previous) error("RECORDS went down");
      if (data > 0 && data < 64) counting = 1;
      previous = data;
      wait_cycles(100);
    end
    if (!counting) error("no RECORDS read landed while it counted");
    west_gap = 0;
    previous = 0;
    counting = 0;
    for (int n = 0; n < 40 && previous < 64; n++) begin
      reg_read(slice_address(5, OFFSET_GRIDDED), data);
      if (data < previous || data > 64) error($sformatf("GRIDDED read %0d after %0d", data, previous));
      if (data > 0 && data < 64) counting = 1;
      previous = data;
      wait_cycles(200);
    end
    if (!counting) error("no GRIDDED read landed while it counted");
    drain(20000);
    check_counters(0);
  endtask

  // reset_core: core reset alone in mid-traffic, then long ones across a write
  task automatic test_reset_core();
    logic [11:0] address;
    logic [31:0] value;
    bring_up(1, RANDOM_SLICES, RANDOM_SLICES, POWER_UP_ALONE);
    west_gap = 12;
    for (int s = 0; s < 3; s++) begin
      push_random(60);
      push_marker();
    end
    wait_patches(2, 20000);
    if (west_queue.size() == 0) error("traffic ended before the reset");
    west_gap = 0;

    // reset with a register read presented during it
    fork
      core_reset(40, 0.43);
      begin
        wait_cycles(8);
        expect_read(slice_address(3, OFFSET_SCALE), 32'(bench_scale(3)), "SCALE read presented during a core reset");
      end
    join
    wait_cycles(200);
    if (patches_seen != 0 || credits != 0) error("patch or credit after the core reset");

    // an access in the first reg_clk cycle after the reset ends
    @(posedge core_clk);
    #(0.6 * core_period);
    assert_core_reset();
    wait_cycles(20);
    @(posedge reg_clk);
    #(0.05);
    release_core_reset();
    reg_idle_time = -1.0;
    expect_read(ADDR_CONTROL, 32'd0, "CONTROL read in the first cycle after a core reset");
    reg_write(slice_address(6, OFFSET_STAGE + 8'd3), 32'h6B6B_0003);
    expect_read(slice_address(6, OFFSET_STAGE + 8'd3), 32'h6B6B_0003, "STAGE3 written right after a core reset");
    expect_read(ADDR_RECORDS, 32'd0, "RECORDS after a core reset");
    expect_read(ADDR_STATUS, 32'd0, "STATUS after a core reset, with 16 credits owed");

    // scales and kernel kept, and no credit until run is set
    for (int k = 0; k < 8; k++) begin
      if (!RANDOM_SLICES[k]) continue;
      expect_read(slice_address(k, OFFSET_SCALE), 32'(bench_scale(k)), $sformatf("slice %0d SCALE kept", k));
      for (int w = 0; w < 4; w += 3) begin
        expect_read(slice_address(k, OFFSET_KU + 8'(4 * light_phase[k % 2] + w)), ku_shadow[k][light_phase[k % 2]][32 * w +: 32],
                    $sformatf("slice %0d KU row %0d kept", k, light_phase[k % 2]));
        expect_read(slice_address(k, OFFSET_KV + 8'(4 * light_phase[1 - k % 2] + w)), kv_shadow[k][light_phase[1 - k % 2]][32 * w +: 32],
                    $sformatf("slice %0d KV row %0d kept", k, light_phase[1 - k % 2]));
      end
    end
    if (credits != 0) error("credits granted with CONTROL.run clear");

    // Long core resets, each falling 0.3 ns before another reg_clk edge of a write. Where the core acknowledged
    // just before the fall, the acknowledge is still on its way through the port's synchronizer when the reset
    // reaches the state machine, and only the port's own view of the core reset holds reg_ack down.
    for (int k = 0; k < 12; k++) begin
      address = slice_address(k % 8, OFFSET_STAGE + 8'(k % 4));
      value = 32'h9600_0000 | 32'(k);
      fork
        reg_write(address, value);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge reg_clk);
          #(reg_period - 0.3);
          assert_core_reset();
          repeat (40) @(posedge core_clk);
          #(0.5 * core_period);
          release_core_reset();
        end
      join
      expect_read(address, value, $sformatf("STAGE written across a core reset before reg_clk edge %0d", k + 1));
    end
    note($sformatf("acknowledges rising 1, 2 and 3 reg_clk edges after core_rst_n fell: %0d, %0d, %0d",
                   acks_after_core_reset[1], acks_after_core_reset[2], acks_after_core_reset[3]));
    if (acks_after_core_reset[1] + acks_after_core_reset[2] + acks_after_core_reset[3] == 0)
      error("no core reset met an acknowledge on its way, so the resets across a write show nothing");
    reg_write(ADDR_CONTROL, 32'd1);
    wait_credits(16, 200);

    // traffic resumes with the kept kernel and scales
    for (int s = 0; s < 2; s++) begin
      push_random(40);
      push_marker();
    end
    drain(40000);
    check_counters(0);
  endtask

  // reset_reg: register reset alone, with a request presented
  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] old;
    int waited;
    bring_up(1, RANDOM_SLICES);
    for (int s = 0; s < 3; s++) begin
      push_random(50);
      push_marker();
    end
    wait_cycles(300);
    if (east_segment == send_segment) error("traffic ended before the register reset");

    // a write of CONTROL.run presented during the reset must wait for its end
    reg_write(ADDR_CONTROL, 32'd0);
    reg_lock();
    @(posedge reg_clk);
    #(0.3 * reg_period);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b1;
    reg_addr <= ADDR_CONTROL;
    reg_wdata <= 32'd1;
    repeat (10) @(posedge reg_clk);
    #(0.2 * reg_period);
    run_allowed = 1;
    reg_rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack) error("request held through a register reset was not acknowledged after it");
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
    reg_idle_time = $realtime;
    reg_unlock();
    expect_read(ADDR_CONTROL, 32'd1, "CONTROL written after the register reset");

    // an access in the first cycle after the reset
    reg_reset(8, 0.4);
    reg_idle_time = -1.0;
    expect_read(ADDR_ID, ID_VALUE, "ID read in the first cycle after a register reset");
    reg_reset(8, 0.7);
    reg_idle_time = -1.0;
    reg_write(slice_address(6, OFFSET_STAGE + 8'd1), 32'h0BAD_CAFE);
    expect_read(slice_address(6, OFFSET_STAGE + 8'd1), 32'h0BAD_CAFE, "STAGE1 written in the first cycle after a register reset");

    // A reset in mid-transfer with the request dropped: the write may or may not be done. The staging row has no
    // reset and slice 7 took no kernel, so its word gets a known value first.
    reg_write(slice_address(7, OFFSET_STAGE + 8'd2), 32'h7700_00FF);
    for (int d = 0; d < 7; d++) begin
      old = stage_shadow[7][2];
      reg_lock();
      @(posedge reg_clk);
      reg_req <= 1'b1;
      reg_we <= 1'b1;
      reg_addr <= slice_address(7, OFFSET_STAGE + 8'd2);
      reg_wdata <= 32'h7700_0000 | 32'(d);
      repeat (d) @(posedge reg_clk);
      #(0.45 * reg_period);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (8) @(posedge reg_clk);
      #(0.1 * reg_period);
      reg_rst_n = 1'b1;
      reg_idle_time = -1.0;
      reg_unlock();
      reg_read(slice_address(7, OFFSET_STAGE + 8'd2), data);
      if (data !== old && data !== (32'h7700_0000 | 32'(d)))
        error($sformatf("STAGE2 is 0x%08h after a reset during its write: neither 0x%08h nor the new value", data, old));
      stage_shadow[7][2] = data;
    end
    expect_read(ADDR_ID, ID_VALUE, "ID after register resets");
    drain(40000);
    check_counters(0);
  endtask

  // Core cycles from a request's rise to its acknowledge's fall, with margin
  localparam int TRANSFER_CYCLES = 96;

  // reset_min: both resets at their minimum lengths, alone and together, across a register transfer
  task automatic test_reset_min();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    real phase;
    int offset;
    bring_up(1, RANDOM_SLICES, RANDOM_SLICES, POWER_UP_MINIMUM);

    // Core reset alone, 16 cycles, landing in each core cycle of a register transfer, from the request's rise to the
    // acknowledge's fall (84 to 94 cycles). Writes and reads take turns, and each read returns the word that the
    // write before it left, across a reset of its own.
    for (int k = 0; k < TRANSFER_CYCLES; k++) begin
      if (k % 2 == 0) begin
        address = slice_address(k / 2 % 8, OFFSET_STAGE + 8'(k / 2 % 4));
        value = 32'hA500_0000 | 32'(k);
      end
      phase = 0.1 + 0.8 * real'(random_below(stimulus_state, 1000)) / 1000.0;
      if (k % 8 == 0) push_random(6);
      fork
        if (k % 2 == 0) reg_write(address, value);
        else reg_read(address, data);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge core_clk);
          #(phase * core_period);
          assert_core_reset();
          repeat (16) @(posedge core_clk);
          #(0.5 * core_period);
          release_core_reset();
        end
      join
      if (k % 2 == 1 && data !== value)
        error($sformatf("STAGE read across a core reset at cycle %0d gave 0x%08h, written across one at cycle %0d as 0x%08h",
                        k, data, k - 1, value));
      if (k % 8 == 7) begin
        reg_write(ADDR_CONTROL, 32'd1);
        wait_credits(16, 300);
      end
      if (k == TRANSFER_CYCLES - 1) begin
        push_random(12);
        push_marker();
        drain(20000);
        check_counters(0, 0);
      end
    end

    note("core resets done");

    // Register reset alone, 8 cycles, landing in each reg_clk cycle of a register write; traffic runs on. The reset
    // acts on reg_clk flops only, and a step of 8 core cycles (7.5 ns) is shorter than a reg_clk cycle.
    for (int s = 0; s < 3; s++) begin
      push_random(40);
      push_marker();
    end
    for (int k = 0; k < TRANSFER_CYCLES; k += 8) begin
      address = slice_address((k + 3) % 8, OFFSET_STAGE + 8'(k % 4));
      value = 32'h5A00_0000 | 32'(k);
      phase = 0.1 + 0.8 * real'(random_below(stimulus_state, 1000)) / 1000.0;
      fork
        reg_write(address, value);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge core_clk);
          #(phase * core_period);
          reg_rst_n = 1'b0;
          repeat (8) @(posedge reg_clk);
          #(0.5 * reg_period);
          reg_rst_n = 1'b1;
          reg_idle_time = -1.0;
        end
      join
      expect_read(address, value, $sformatf("STAGE written across a register reset at cycle %0d", k));
    end
    drain(40000);
    check_counters(0, 0);

    note("register resets done");

    // both together, from random traffic and a transfer in flight, in each of its reg_clk cycles
    for (int k = 0; k < TRANSFER_CYCLES; k += 8) begin
      address = slice_address(k / 8 % 8, OFFSET_STAGE + 8'(k / 8 % 4));
      value = 32'h3C00_0000 | 32'(k);
      phase = 0.1 + 0.8 * real'(random_below(stimulus_state, 1000)) / 1000.0;
      offset = random_below(stimulus_state, 3000);
      push_random(12);
      wait_cycles(random_below(stimulus_state, 40));
      fork
        reg_write(address, value);
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(posedge core_clk);
          #(phase * core_period);
          assert_core_reset();
          #(real'(offset) / 1000.0);
          reg_rst_n = 1'b0;
          fork
            begin
              repeat (16) @(posedge core_clk);
              #(0.5 * core_period);
              release_core_reset();
            end
            begin
              repeat (8) @(posedge reg_clk);
              #(0.5 * reg_period);
              reg_rst_n = 1'b1;
              reg_idle_time = -1.0;
            end
          join
        end
      join
      expect_read(address, value, $sformatf("STAGE written across both resets at cycle %0d", k));
      reg_write(ADDR_CONTROL, 32'd1);
      wait_credits(16, 300);
    end
    push_random(30);
    push_marker();
    drain(30000);
    check_counters(0);
  endtask

  // golden: the reference model's case, every east beat compared
  task automatic test_golden();
    int case_phases;
    int writes;
    int records;
    bring_up(0);
    $readmemh($sformatf("tests/cases/golden_p%0d.hex", phases), golden);
    case_phases = int'(golden[0]);
    writes = int'(golden[1]);
    records = int'(golden[2]);
    golden_beats = int'(golden[3]);
    golden_base = 4 + writes + records;
    if (phases != case_phases) begin
      error($sformatf("the golden case is for %0d phases, the block has %0d", case_phases, phases));
      return;
    end
    for (int w = 0; w < writes; w++) reg_write(golden[4 + w][43:32], golden[4 + w][31:0]);
    golden_mode = 1;
    for (int r = 0; r < records; r++) west_queue.push_back(golden[4 + writes + r][95:0]);
    drain(60000);
    if (golden_seen != golden_beats) error($sformatf("golden: %0d beats seen of %0d", golden_seen, golden_beats));
    check_counters(0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    abandon();
    case (test_name)
      "workload": begin watchdog_ns = 150000.0; test_workload(); end
      "small_buckets": begin watchdog_ns = 40000.0; test_small_buckets(); end
      "markers": begin watchdog_ns = 30000.0; test_markers(); end
      "overflow": begin watchdog_ns = 60000.0; test_overflow(); end
      "hold": begin watchdog_ns = 60000.0; test_hold(); end
      "kernel": begin watchdog_ns = 60000.0; test_kernel(); end
      "regs": begin watchdog_ns = 50000.0; test_regs(); end
      "reset_core": begin watchdog_ns = 30000.0; test_reset_core(); end
      "reset_reg": begin watchdog_ns = 25000.0; test_reset_reg(); end
      "reset_min": begin watchdog_ns = 60000.0; test_reset_min(); end
      "golden": begin watchdog_ns = 60000.0; test_golden(); end
      default: error($sformatf("unknown test %s", test_name));
    endcase
    if (figure_vis_cycles >= 0.0) $display("FIGURE vis_cycles %0.2f", figure_vis_cycles);
    if (figure_patch_cycles >= 0.0) $display("FIGURE patch_cycles %0.2f", figure_patch_cycles);
    if (figure_east_busy >= 0) $display("FIGURE east_busy_cycles %0d", figure_east_busy);
    if (figure_east_idle >= 0) $display("FIGURE east_idle_cycles %0d", figure_east_idle);
    if (figure_bucket_size >= 0.0) $display("FIGURE bucket_visibilities %0.2f", figure_bucket_size);
    note($sformatf("%0d core cycles", int'(core_cycle)));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
