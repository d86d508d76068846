// Gridder: accumulates sorted buckets into two patch buffers and flushes them on grant
//
// Each visibility from the sorter stream runs 8 rows of 4 cycles through the tap pipeline
// and adds two cells per cycle into the four banks of its bucket's buffer, while the other
// buffer waits for its grant or flushes. The banks pair up by v parity and a
// read-modify-write takes four cycles, so each cycle one pair reads while the other writes.
// With grant high in cycle g, patch_out carries beat 0 in cycle g+3 and beat b in g+3+b.
module grd_gridder #(
  parameter int PHASES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         sv_valid,
  input  logic         sv_empty,
  input  logic [63:0]  sv_entry,
  input  logic         sv_first,
  input  logic         sv_last,
  input  logic [13:0]  sv_tile,
  input  logic         sv_epoch_last,
  output logic         sv_ready,

  output logic [3:0]   u_row,
  output logic [3:0]   v_row,
  input  logic [127:0] u_coeffs,
  input  logic [127:0] v_coeffs,

  input  logic         grant,
  input  logic         epoch_done,
  output logic         st_closed,
  output logic         st_pending,
  output logic [13:0]  st_tile,
  output logic         st_ready,
  output logic         st_last,
  output logic [255:0] patch_out,

  output logic         vis_done
);

  logic         entry_free;
  logic         accept;
  logic         accept_buffer;
  logic         bucket_done;
  logic         bucket_done_buffer;
  logic         flush_start;
  logic         flush_start_buffer;
  logic [3:0]   flush_last_pair;

  logic         v_load;
  logic         u_load;
  logic         sample_load;
  logic [31:0]  sample;
  logic         kv_load;
  logic [2:0]   kv_row;
  logic         operand_load;
  logic         operand_imag;
  logic         row_multiply;
  logic         row_stage;
  logic         row_load;
  logic         ku_load;
  logic [1:0]   ku_pair;
  logic         ku_swap;
  logic         tap_multiply;
  logic         tap_load;
  logic [33:0]  contribution_even;
  logic [33:0]  contribution_odd;

  logic         read_valid;
  logic         read_parity;
  logic         read_buffer;
  logic [7:0]   read_address_even;
  logic [7:0]   read_address_odd;

  logic         flush_enable;
  logic         flush_buffer;
  logic [7:0]   flush_address;
  logic         flush_done;
  logic [255:0] bank_data;
  logic [3:0]   bank_written;

  // Buffers and status
  grd_gridder_buffers u_buffers (
    .clk                (clk),
    .rst_n              (rst_n),
    .sv_valid           (sv_valid),
    .sv_empty           (sv_empty),
    .sv_first           (sv_first),
    .sv_ov              (sv_entry[41:37]),
    .sv_tile            (sv_tile),
    .sv_epoch_last      (sv_epoch_last),
    .sv_ready           (sv_ready),
    .entry_free         (entry_free),
    .accept             (accept),
    .accept_buffer      (accept_buffer),
    .bucket_done        (bucket_done),
    .bucket_done_buffer (bucket_done_buffer),
    .grant              (grant),
    .epoch_done         (epoch_done),
    .flush_start        (flush_start),
    .flush_start_buffer (flush_start_buffer),
    .flush_last_pair    (flush_last_pair),
    .flush_done         (flush_done),
    .flush_done_buffer  (flush_buffer),
    .st_closed          (st_closed),
    .st_pending         (st_pending),
    .st_tile            (st_tile),
    .st_ready           (st_ready),
    .st_last            (st_last)
  );

  // Visibility schedule
  grd_gridder_schedule u_schedule (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .accept             (accept),
    .accept_buffer      (accept_buffer),
    .accept_bucket_last (sv_last),
    .accept_entry       (sv_entry[49:0]),
    .entry_free         (entry_free),
    .u_row              (u_row),
    .v_row              (v_row),
    .v_load             (v_load),
    .u_load             (u_load),
    .sample_load        (sample_load),
    .sample             (sample),
    .kv_load            (kv_load),
    .kv_row             (kv_row),
    .operand_load       (operand_load),
    .operand_imag       (operand_imag),
    .row_multiply       (row_multiply),
    .row_stage          (row_stage),
    .row_load           (row_load),
    .ku_load            (ku_load),
    .ku_pair            (ku_pair),
    .ku_swap            (ku_swap),
    .tap_multiply       (tap_multiply),
    .tap_load           (tap_load),
    .read_valid         (read_valid),
    .read_parity        (read_parity),
    .read_buffer        (read_buffer),
    .read_address_even  (read_address_even),
    .read_address_odd   (read_address_odd),
    .bucket_done        (bucket_done),
    .bucket_done_buffer (bucket_done_buffer),
    .vis_done           (vis_done)
  );

  // Tap contributions
  grd_tap_pipeline u_taps (
    .clk               (clk),
    .test_mode         (test_mode),
    .u_coeffs          (u_coeffs),
    .v_coeffs          (v_coeffs),
    .v_load            (v_load),
    .u_load            (u_load),
    .sample_load       (sample_load),
    .sample            (sample),
    .kv_load           (kv_load),
    .kv_row            (kv_row),
    .operand_load      (operand_load),
    .operand_imag      (operand_imag),
    .row_multiply      (row_multiply),
    .row_stage         (row_stage),
    .row_load          (row_load),
    .ku_load           (ku_load),
    .ku_pair           (ku_pair),
    .ku_swap           (ku_swap),
    .tap_multiply      (tap_multiply),
    .tap_load          (tap_load),
    .contribution_even (contribution_even),
    .contribution_odd  (contribution_odd)
  );

  // Banks: k = {v[0], u[0]}
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic        read_enable;
    logic [7:0]  read_address;
    logic [33:0] contribution;
    logic [63:0] flush_data;
    logic        flush_written;

    assign read_enable = read_valid && (read_parity == 1'(k / 2));
    assign read_address = (k % 2 == 1) ? read_address_odd : read_address_even;
    assign contribution = (k % 2 == 1) ? contribution_odd : contribution_even;

    grd_rmw u_rmw (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .read_enable   (read_enable),
      .read_buffer   (read_buffer),
      .read_address  (read_address),
      .contribution  (contribution),
      .flush_enable  (flush_enable),
      .flush_buffer  (flush_buffer),
      .flush_address (flush_address),
      .clear_enable  (flush_done),
      .clear_buffer  (flush_buffer),
      .flush_data    (flush_data),
      .flush_written (flush_written)
    );

    assign bank_data[64*k +: 64] = flush_data;
    assign bank_written[k] = flush_written;
  end

  // Flush and the slice output register
  grd_flush u_flush (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (flush_start),
    .start_buffer  (flush_start_buffer),
    .last_pair     (flush_last_pair),
    .flush_enable  (flush_enable),
    .flush_buffer  (flush_buffer),
    .flush_address (flush_address),
    .flush_done    (flush_done),
    .bank_data     (bank_data),
    .bank_written  (bank_written),
    .patch_out     (patch_out)
  );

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

  // Stream entries carry phases below PHASES and zero spare bits
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      entry_format : assert (!(sv_valid && sv_ready && !sv_empty &&
        ({1'b0, sv_entry[45:42]} >= 5'(PHASES) || {1'b0, sv_entry[49:46]} >= 5'(PHASES) || sv_entry[63:50] != 14'd0)));
    end
  end

endmodule
