// East patch port register
module grd_east_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [255:0] node_data,
  input  logic         node_valid,
  input  logic         node_first,
  input  logic         node_last,
  input  logic         empty_beat,
  input  logic [13:0]  next_tile,
  input  logic         next_epoch_end,
  output logic         patch_valid,
  output logic [255:0] patch_data,
  output logic [13:0]  patch_tile,
  output logic         patch_last,
  output logic         patch_epoch_end,
  output logic         patch_sent
);

  logic epoch_end_flag;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_valid <= 1'b0;
      patch_last <= 1'b0;
      patch_epoch_end <= 1'b0;
      patch_tile <= '0;
      epoch_end_flag <= 1'b0;
    end else begin
      patch_valid <= node_valid || empty_beat;
      patch_last <= node_valid && node_last;
      patch_epoch_end <= (node_valid && node_last && epoch_end_flag) || empty_beat;
      if (empty_beat) begin
        patch_tile <= '0;
      end else if (node_first) begin
        patch_tile <= next_tile;
      end
      if (node_first) begin
        epoch_end_flag <= next_epoch_end;
      end
    end
  end

  // Data is zero outside a beat. The register also loads during reset so that
  // it starts at zero.
  grd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (node_valid || patch_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    patch_data <= node_data & {256{node_valid}};
  end

  assign patch_sent = patch_valid && patch_last;

  // A random start state can show rst_n already released, or low for a few
  // cycles while the reset pipeline flushes its random contents, so the checks arm only
  // on a reset that has lasted longer than that.
  localparam logic [3:0] ARMING_CYCLES = 4'd8;
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != ARMING_CYCLES) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == ARMING_CYCLES) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      empty_beat_alone : assert (!(empty_beat && node_valid));
    end
  end

endmodule
