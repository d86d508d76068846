// Patch flush: 256 beats of four accumulators from one buffer
//
// A grant starts the address counter in the next cycle, the SRAMs return the data one
// cycle later and the output register holds it one cycle after that, so beat 0 leaves
// three cycles after the grant. A cell that was never written goes out as zero, and
// patch_out is zero whenever no beat is in it. The reads stop after the last row pair that
// the patch wrote, so the rest of the patch goes out as zero while the buffer takes the
// next bucket.
module grd_flush (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         start,
  input  logic         start_buffer,
  input  logic [3:0]   last_pair,

  output logic         flush_enable,
  output logic         flush_buffer,
  output logic [7:0]   flush_address,
  output logic         flush_done,

  input  logic [255:0] bank_data,
  input  logic [3:0]   bank_written,
  output logic [255:0] patch_out
);

  logic [7:0] last_address;
  logic out_enable;
  logic out_clk;
  logic beat_read;
  logic beat_out;

  // Address counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_enable <= 1'b0;
      flush_buffer <= 1'b0;
      flush_address <= '0;
    end else if (start) begin
      flush_enable <= 1'b1;
      flush_buffer <= start_buffer;
      flush_address <= '0;
    end else if (flush_enable) begin
      flush_enable <= (flush_address != last_address);
      flush_address <= flush_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_address <= {last_pair, 4'hF};
    end
  end

  assign flush_done = flush_enable && (flush_address == last_address);

  // Beat in the SRAM outputs, then in the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_read <= 1'b0;
      beat_out <= 1'b0;
    end else begin
      beat_read <= flush_enable;
      beat_out <= beat_read;
    end
  end

  // The register also clocks once after the last beat and during reset, to return to zero
  assign out_enable = beat_read || beat_out || !rst_n;

  grd_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_bank
    always_ff @(posedge out_clk) begin
      if (rst_n && beat_read && bank_written[k]) begin
        patch_out[64*k +: 64] <= bank_data[64*k +: 64];
      end else begin
        patch_out[64*k +: 64] <= '0;
      end
    end
  end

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

  // A grant may meet the last read of the previous flush, for back-to-back patches
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      no_grant_during_flush : assert (!(start && flush_enable && !flush_done));
    end
  end

endmodule
