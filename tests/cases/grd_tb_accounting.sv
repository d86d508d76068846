// Cycle accounting of the workload run: grd_tb with read-only probes into the slices and the merger
`timescale 1ns/1ps

module grd_tb_accounting;

  grd_tb bench ();

  localparam int GRID = 0;
  localparam int BUFFER = 1;
  localparam int INPUT = 2;
  localparam int SWITCH = 3;
  localparam int WAITED_NONE = 8;

  // Encodings of the buffer and reader state machines
  localparam logic [1:0] BUFFER_READY = 2'd2;
  localparam logic [1:0] READER_IDLE = 2'd0;

  byte unsigned state_log [8][$];
  bit granted_log [8][$];
  byte unsigned waited_log [$];
  bit east_idle_log [$];
  longint first_cycle = -1;
  longint grid_total [8];

  // Slice state, one entry per core cycle once the bench judges the ports
  for (genvar k = 0; k < 8; k++) begin : g_slice
    wire lead_valid = bench.dut.gen_slice[k].u_slice.u_gridder.u_schedule.lead_valid;
    wire entry_full = bench.dut.gen_slice[k].u_slice.u_gridder.u_schedule.entry_full;
    wire head_first = bench.dut.gen_slice[k].u_slice.u_gridder.u_buffers.head_first;
    wire head_token = bench.dut.gen_slice[k].u_slice.u_gridder.u_buffers.head_token;
    wire fill_free = bench.dut.gen_slice[k].u_slice.u_gridder.u_buffers.fill_free;
    wire fill_ready = bench.dut.gen_slice[k].u_slice.u_gridder.u_buffers.buffer_state[
                        bench.dut.gen_slice[k].u_slice.u_gridder.u_buffers.fill_pointer] == BUFFER_READY;
    wire stream_valid = bench.dut.gen_slice[k].u_slice.u_gridder.sv_valid;
    wire reader_idle = bench.dut.gen_slice[k].u_slice.u_sorter.u_reader.state == READER_IDLE;
    wire closed_pending = bench.dut.gen_slice[k].u_slice.u_sorter.u_reader.closed_pending;

    always @(posedge bench.core_clk) begin
      byte unsigned state;
      if (bench.core_armed && bench.core_rst_n) begin
        if (lead_valid) state = GRID;
        else if (entry_full) state = SWITCH;
        else if (head_first && !fill_free) state = BUFFER;
        else if (head_token || (!stream_valid && reader_idle && !closed_pending)) state = INPUT;
        else state = SWITCH;
        if (lead_valid) grid_total[k]++;
        state_log[k].push_back(state);
        granted_log[k].push_back(state == BUFFER && fill_ready);
      end
    end
  end

  // East port, and the slice whose patch the merger waits for while it is idle
  always @(posedge bench.core_clk) begin
    if (bench.core_armed && bench.core_rst_n) begin
      if (first_cycle < 0) first_cycle = bench.core_cycle;
      east_idle_log.push_back(!bench.patch_valid);
      if (bench.dut.u_merger_ctrl.all_closed && bench.dut.u_merger_ctrl.winner.valid)
        waited_log.push_back(byte'(bench.dut.u_merger_ctrl.winner.index));
      else
        waited_log.push_back(byte'(WAITED_NONE));
    end
  end

  function automatic bit account();
    string names [4] = '{"vis_grid_cycles", "vis_buffer_wait_cycles", "vis_input_wait_cycles", "vis_switch_cycles"};
    longint window_start;
    longint window_end;
    int visibilities;
    int count [4];
    int granted;
    int finished;
    int idle;
    int idle_for [9];
    real mean [4];
    bit failed;
    failed = 0;
    if (bench.test_name != "workload" || bench.workload_window_first < 0 || first_cycle < 0) begin
      $display("ERROR accounting: the run has no workload window");
      return 0;
    end

    // the window of vis_cycles
    window_start = bench.epoch_end_cycle[bench.workload_window_first] - first_cycle;
    window_end = bench.epoch_end_cycle[bench.workload_window_last] - first_cycle;
    visibilities = 0;
    for (int k = 0; k < 8; k++) begin
      int total;
      total = 0;
      for (int s = bench.workload_window_first + 1; s <= bench.workload_window_last; s++)
        total += bench.segment_vis.exists(s * 8 + k) ? bench.segment_vis[s * 8 + k] : 0;
      if (total > visibilities) visibilities = total;
    end
    $display("accounting: %0d cycles, %0d visibilities a slice", window_end - window_start, visibilities);

    // slices
    for (int n = 0; n < 4; n++) mean[n] = 0.0;
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < 4; n++) count[n] = 0;
      granted = 0;
      finished = 0;
      for (longint c = window_start; c < window_end; c++) begin
        count[state_log[k][c]]++;
        if (granted_log[k][c]) granted++;
        finished = state_log[k][c] == GRID ? 0 : finished + 1;
      end
      for (int n = 0; n < 4; n++) mean[n] += real'(count[n]) / real'(visibilities) / 8.0;
      $display("slice %0d: %0d gridding, %0d waiting for a buffer (%0d of them before its grant), %0d for input, %s", k,
               count[GRID], count[BUFFER], granted, count[INPUT],
               $sformatf("%0d switching, %0d idle after its last visibility", count[SWITCH], finished));

      // each visibility holds the slot counter for 32 cycles
      if (grid_total[k] != 32 * longint'(bench.gridded_expected[k])) begin
        $display("ERROR accounting: slice %0d gridded for %0d cycles, but its %0d visibilities take %0d", k, grid_total[k],
                 bench.gridded_expected[k], 32 * bench.gridded_expected[k]);
        failed = 1;
      end
    end

    // east port
    idle = 0;
    for (int k = 0; k < 9; k++) idle_for[k] = 0;
    for (longint c = window_start; c < window_end; c++) begin
      if (east_idle_log[c]) begin
        idle++;
        idle_for[waited_log[c]]++;
      end
    end
    for (int k = 0; k < 8; k++) if (idle_for[k] != 0) $display("east port idle for slice %0d's patch: %0d", k, idle_for[k]);
    if (idle_for[WAITED_NONE] != 0) $display("east port idle with no patch chosen: %0d", idle_for[WAITED_NONE]);
    if (idle != bench.figure_east_idle) begin
      $display("ERROR accounting: %0d idle east port cycles here, %0d in the bench", idle, bench.figure_east_idle);
      failed = 1;
    end

    for (int n = 0; n < 4; n++) $display("FIGURE %s %0.2f", names[n], mean[n]);
    return !failed;
  endfunction

  final begin
    if (account()) $display("accounting closes");
    else $display("BENCH FAIL accounting");
  end

endmodule
