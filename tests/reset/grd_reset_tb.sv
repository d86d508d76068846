// Four-state reset bench of grd_top: every control output known after reset
`timescale 1ps/100fs

module grd_reset_tb;

  // Clocks
  localparam real CORE_PERIOD = 941.0;
  localparam real REG_PERIOD = 8000.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // reg_clk starts off the core_clk grid, as an asynchronous clock would
  initial begin
    #1300.0;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Ports
  //
  // Resets start unknown and are asserted a little later, so the
  // asynchronous clears see a real edge. Data inputs stay unknown while
  // their valid is low.
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         rec_valid = 1'b0;
  logic [95:0]  rec_data = 'x;
  logic         rec_credit;
  logic         patch_valid;
  logic [255:0] patch_data;
  logic [13:0]  patch_tile;
  logic         patch_last;
  logic         patch_epoch_end;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'bx;
  logic [11:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = 'x;
  logic [19:0]  scan_out;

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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Reset lengths in running clock cycles, and the idle window after release
  int core_reset_cycles = 16;
  int reg_reset_cycles = 8;
  int core_idle_cycles = 2000;
  int reg_idle_cycles = 240;

  logic core_released = 1'b0;
  logic reg_released = 1'b0;
  logic core_done = 1'b0;
  logic reg_done = 1'b0;

  initial begin
    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    void'($value$plusargs("core_idle_cycles=%d", core_idle_cycles));
    void'($value$plusargs("reg_idle_cycles=%d", reg_idle_cycles));
  end

  initial begin
    #200.0;
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge core_clk);
    #150.0;
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("RESET core_rst_n asserted at 200 ps, released at %0t after %0d core_clk cycles",
             $realtime, core_reset_cycles);
  end

  initial begin
    #200.0;
    reg_rst_n = 1'b0;
    repeat (reg_reset_cycles) @(posedge reg_clk);
    #1000.0;
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("RESET reg_rst_n asserted at 200 ps, released at %0t after %0d reg_clk cycles",
             $realtime, reg_reset_cycles);
  end

  // Checks
  //
  // Each output is sampled at every falling edge of its clock. It must be
  // known from the first falling edge after its reset ends; before that we
  // only note when it became known.
  localparam int CORE_OUTPUTS = 5;
  string   core_names [CORE_OUTPUTS] = '{"rec_credit", "patch_valid", "patch_last", "patch_epoch_end", "scan_out"};
  int      core_unknown [CORE_OUTPUTS];
  realtime core_first [CORE_OUTPUTS];
  realtime core_known_from [CORE_OUTPUTS] = '{-1.0, -1.0, -1.0, -1.0, -1.0};
  int      reg_unknown = 0;
  realtime reg_first = 0.0;
  realtime reg_known_from = -1.0;
  int      data_unknown = 0;
  int      core_samples = 0;
  int      reg_samples = 0;

  function automatic logic known(logic [19:0] value);
    return !$isunknown(value);
  endfunction

  always @(negedge core_clk) begin
    logic [19:0] values [CORE_OUTPUTS];
    values[0] = 20'(rec_credit);
    values[1] = 20'(patch_valid);
    values[2] = 20'(patch_last);
    values[3] = 20'(patch_epoch_end);
    values[4] = scan_out;
    for (int i = 0; i < CORE_OUTPUTS && !core_done; i++) begin
      if (!known(values[i])) begin
        core_known_from[i] = -1.0;
        if (core_released) begin
          if (core_unknown[i] == 0) begin
            core_first[i] = $realtime;
          end
          core_unknown[i]++;
        end
      end else if (core_known_from[i] < 0.0) begin
        core_known_from[i] = $realtime;
      end
    end
    if (core_released && !core_done) begin
      if ($isunknown(patch_data) || $isunknown(patch_tile)) begin
        data_unknown++;
      end
      core_samples++;
      if (core_samples == core_idle_cycles) begin
        core_done = 1'b1;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_done) begin
      if (!$isunknown(reg_ack)) begin
        if (reg_known_from < 0.0) begin
          reg_known_from = $realtime;
        end
      end else begin
        reg_known_from = -1.0;
        if (reg_released) begin
          if (reg_unknown == 0) begin
            reg_first = $realtime;
          end
          reg_unknown++;
        end
      end
      if (reg_released) begin
        reg_samples++;
        if (reg_samples == reg_idle_cycles) begin
          reg_done = 1'b1;
        end
      end
    end
  end

  // Report
  initial begin
    int failures;
    failures = 0;
    wait (core_done && reg_done);
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (core_unknown[i] == 0) begin
        $display("PASS %-16s known from %0t, and in all %0d core_clk samples after release",
                 core_names[i], core_known_from[i], core_samples);
      end else begin
        $display("FAIL %-16s unknown in %0d of %0d core_clk samples, first at %0t",
                 core_names[i], core_unknown[i], core_samples, core_first[i]);
        failures++;
      end
    end
    if (reg_unknown == 0) begin
      $display("PASS %-16s known from %0t, and in all %0d reg_clk samples after release",
               "reg_ack", reg_known_from, reg_samples);
    end else begin
      $display("FAIL %-16s unknown in %0d of %0d reg_clk samples, first at %0t",
               "reg_ack", reg_unknown, reg_samples, reg_first);
      failures++;
    end
    $display("NOTE patch_data or patch_tile unknown in %0d of %0d core_clk samples (data, not judged)",
             data_unknown, core_samples);
    $display("NOTE idle values: rec_credit %b patch_valid %b patch_last %b patch_epoch_end %b reg_ack %b scan_out %h",
             rec_credit, patch_valid, patch_last, patch_epoch_end, reg_ack, scan_out);
    if (failures == 0) begin
      $display("RESET SIM: PASS");
    end else begin
      $display("RESET SIM: FAIL (%0d outputs unknown after reset)", failures);
    end
    $finish;
  end

endmodule
