// GRD slice partition: one fine channel's tiler, bucket sorter, gridder, kernel tables and registers.
// Every input is registered at the boundary and every output leaves from a flop, so the partition can be timed
// on its own. The scan ports are stitched by the flow.
module grd_slice #(
  parameter int KERNEL_PHASES = grd_params_pkg::KERNEL_PHASES
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,
  input  logic [2:0]   slice_index,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [2:0]   in_epoch,
  input  logic [23:0]  in_u,
  input  logic [23:0]  in_v,
  input  logic [31:0]  in_sample,
  output logic         slot_return,
  output logic         retire,
  output logic         overflow_valid,
  output logic [2:0]   overflow_epoch,
  output logic         st_closed,
  output logic         st_pending,
  output logic [13:0]  st_tile,
  output logic         st_ready,
  output logic         st_last,
  input  logic         grant,
  input  logic         epoch_done,
  output logic [255:0] patch_out,
  input  logic         rb_valid,
  input  logic         rb_we,
  input  logic [11:0]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  assign scan_out = 2'b00;

  // Boundary input registers, the reset among them
  logic        reset_n;
  logic [2:0]  index;
  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic [2:0]  beat_epoch;
  logic [23:0] beat_u;
  logic [23:0] beat_v;
  logic [31:0] beat_sample;
  logic        grant_q;
  logic        epoch_done_q;
  logic        bus_valid;
  logic        bus_we;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        beat_clk;
  logic        bus_clk;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    index <= slice_index;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      grant_q <= 1'b0;
      epoch_done_q <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      grant_q <= grant;
      epoch_done_q <= epoch_done;
      bus_valid <= rb_valid;
    end
  end

  grd_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= in_kind;
    beat_epoch <= in_epoch;
    beat_u <= in_u;
    beat_v <= in_v;
    beat_sample <= in_sample;
  end

  grd_clock_gate u_bus_gate (
    .clk         (core_clk),
    .enable      (rb_valid),
    .test_enable (test_mode),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_we <= rb_we;
    bus_addr <= rb_addr;
    bus_wdata <= rb_wdata;
  end

  // Input FIFO and admission
  logic        tiler_valid;
  logic [1:0]  tiler_kind;
  logic [2:0]  tiler_epoch;
  logic [23:0] tiler_u;
  logic [23:0] tiler_v;
  logic [31:0] tiler_sample;
  logic [6:0]  free_chunks;

  grd_slice_input u_input (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .in_valid    (beat_valid),
    .in_kind     (beat_kind),
    .in_epoch    (beat_epoch),
    .in_u        (beat_u),
    .in_v        (beat_v),
    .in_sample   (beat_sample),
    .free_chunks (free_chunks),
    .retire      (retire),
    .out_valid   (tiler_valid),
    .out_kind    (tiler_kind),
    .out_epoch   (tiler_epoch),
    .out_u       (tiler_u),
    .out_v       (tiler_v),
    .out_sample  (tiler_sample),
    .slot_return (slot_return)
  );

  // Tiler
  logic [17:0] scale;
  logic        sort_valid;
  logic [1:0]  sort_kind;
  logic [2:0]  sort_epoch;
  logic        sort_drop;
  logic [13:0] sort_tile;
  logic [49:0] sort_entry;

  grd_tiler #(
    .PHASES (KERNEL_PHASES)
  ) u_tiler (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .scale     (scale),
    .in_valid  (tiler_valid),
    .in_kind   (tiler_kind),
    .in_epoch  (tiler_epoch),
    .in_u      (tiler_u),
    .in_v      (tiler_v),
    .in_sample (tiler_sample),
    .out_valid (sort_valid),
    .out_kind  (sort_kind),
    .out_epoch (sort_epoch),
    .out_drop  (sort_drop),
    .out_tile  (sort_tile),
    .out_entry (sort_entry)
  );

  // Bucket sorter
  logic        dropped;
  logic        sv_valid;
  logic        sv_ready;
  logic        sv_empty;
  logic [63:0] sv_entry;
  logic        sv_first;
  logic        sv_last;
  logic [13:0] sv_tile;
  logic        sv_epoch_last;

  grd_sorter u_sorter (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .in_valid       (sort_valid),
    .in_kind        (sort_kind),
    .in_epoch       (sort_epoch),
    .in_drop        (sort_drop),
    .in_tile        (sort_tile),
    .in_entry       (sort_entry),
    .free_chunks    (free_chunks),
    .retire         (retire),
    .dropped        (dropped),
    .overflow_valid (overflow_valid),
    .overflow_epoch (overflow_epoch),
    .sv_valid       (sv_valid),
    .sv_empty       (sv_empty),
    .sv_entry       (sv_entry),
    .sv_first       (sv_first),
    .sv_last        (sv_last),
    .sv_tile        (sv_tile),
    .sv_epoch_last  (sv_epoch_last),
    .sv_ready       (sv_ready)
  );

  // Gridder and kernel tables
  logic [3:0]   u_row;
  logic [3:0]   v_row;
  logic [127:0] u_coeffs;
  logic [127:0] v_coeffs;
  logic         vis_done;
  logic         stage_write;
  logic [1:0]   stage_word;
  logic [31:0]  stage_data;
  logic         commit;
  logic         commit_table;
  logic [3:0]   commit_row;
  logic [1:0]   read_table;
  logic [3:0]   read_row;
  logic [1:0]   read_word;
  logic [31:0]  read_data;

  grd_gridder #(
    .PHASES (KERNEL_PHASES)
  ) u_gridder (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .sv_valid      (sv_valid),
    .sv_empty      (sv_empty),
    .sv_entry      (sv_entry),
    .sv_first      (sv_first),
    .sv_last       (sv_last),
    .sv_tile       (sv_tile),
    .sv_epoch_last (sv_epoch_last),
    .sv_ready      (sv_ready),
    .u_row         (u_row),
    .v_row         (v_row),
    .u_coeffs      (u_coeffs),
    .v_coeffs      (v_coeffs),
    .grant         (grant_q),
    .epoch_done    (epoch_done_q),
    .st_closed     (st_closed),
    .st_pending    (st_pending),
    .st_tile       (st_tile),
    .st_ready      (st_ready),
    .st_last       (st_last),
    .patch_out     (patch_out),
    .vis_done      (vis_done)
  );

  grd_kernel #(
    .PHASES (KERNEL_PHASES)
  ) u_kernel (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .stage_write  (stage_write),
    .stage_word   (stage_word),
    .stage_data   (stage_data),
    .commit       (commit),
    .commit_table (commit_table),
    .commit_row   (commit_row),
    .read_table   (read_table),
    .read_row     (read_row),
    .read_word    (read_word),
    .read_data    (read_data),
    .u_row        (u_row),
    .v_row        (v_row),
    .u_coeffs     (u_coeffs),
    .v_coeffs     (v_coeffs)
  );

  // Register window
  grd_slice_regs u_regs (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .slice_index  (index),
    .rb_valid     (bus_valid),
    .rb_we        (bus_we),
    .rb_addr      (bus_addr),
    .rb_wdata     (bus_wdata),
    .rb_ack       (rb_ack),
    .rb_rdata     (rb_rdata),
    .scale        (scale),
    .dropped      (dropped),
    .gridded      (vis_done),
    .stage_write  (stage_write),
    .stage_word   (stage_word),
    .stage_data   (stage_data),
    .commit       (commit),
    .commit_table (commit_table),
    .commit_row   (commit_row),
    .read_table   (read_table),
    .read_row     (read_row),
    .read_word    (read_word),
    .read_data    (read_data)
  );

endmodule
