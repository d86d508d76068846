// GRD front end: eight slices with the distributor, merger and register block.
// Records enter at the west port and travel east along the spine to the
// slice of their channel. Patches come back through one merger node per
// column and leave at the east port in tile order. Slice k is placed in
// column k % 4 and row k / 4, with its pin edge on the spine.
module grd_top (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         rec_valid,
  input  logic [95:0]  rec_data,
  output logic         rec_credit,

  output logic         patch_valid,
  output logic [255:0] patch_data,
  output logic [13:0]  patch_tile,
  output logic         patch_last,
  output logic         patch_epoch_end,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets
  logic       core_reset_sync_n;
  logic       reg_reset_sync_n;
  logic       core_ready;
  logic       reset_spine_n;
  logic       reset_west_n;
  logic       reset_middle_n;
  logic       reset_east_n;
  logic [3:0] reset_column_n;

  grd_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_reset_sync_n)
  );

  grd_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_sync_n (reg_reset_sync_n)
  );

  // Core reset as seen by the register port. The reset synchronizer catches
  // a core reset of any length on reg_clk, and the two flops behind it make
  // its assertion synchronous as well, since the port's state machine decides
  // on it in several flops at one edge.
  logic core_reset_reg_n;

  grd_reset_sync u_core_reset_reg_sync (
    .clk        (reg_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_reset_reg_n)
  );

  grd_sync u_core_ready_sync (
    .clk (reg_clk),
    .d   (core_reset_reg_n),
    .q   (core_ready)
  );

  // The port output flops take the core reset from synchronizers of their
  // own, so that no credit or patch beat leaves after the first edge of a
  // core reset. They release two cycles before the logic that feeds them.
  logic west_port_reset_n;
  logic east_port_reset_n;

  grd_reset_sync u_west_port_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (west_port_reset_n)
  );

  grd_reset_sync u_east_port_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (east_port_reset_n)
  );

  // Reset pipeline to the slices and the top's own regions. Every copy has
  // the same depth, so the top and the slice pins leave reset in one cycle.
  always_ff @(posedge core_clk) begin
    reset_spine_n <= core_reset_sync_n;
  end

  always_ff @(posedge core_clk) begin
    reset_west_n <= reset_spine_n;
    reset_middle_n <= reset_spine_n;
    reset_east_n <= reset_spine_n;
  end

  for (genvar c = 0; c < 4; c++) begin : gen_column_reset
    always_ff @(posedge core_clk) begin
      reset_column_n[c] <= reset_spine_n;
    end
  end

  // Slice boundary
  logic [7:0]   in_valid;
  logic [84:0]  column_beat [4];
  logic [7:0]   slot_return;
  logic [7:0]   retire;
  logic [7:0]   overflow_valid;
  logic [2:0]   overflow_epoch [8];
  logic [7:0]   st_closed;
  logic [7:0]   st_pending;
  logic [13:0]  st_tile [8];
  logic [7:0]   st_ready;
  logic [7:0]   st_last;
  logic [7:0]   slice_grant;
  logic [3:0]   slice_epoch_done;
  logic [255:0] patch_out [8];
  logic [3:0]   column_rb_valid;
  logic [44:0]  column_rb [4];
  logic [7:0]   rb_ack;
  logic [31:0]  rb_rdata [8];
  logic [1:0]   slice_scan_out [8];

  for (genvar k = 0; k < 8; k++) begin : gen_slice
    localparam int COLUMN = k % 4;

    grd_slice u_slice (
      .core_clk       (core_clk),
      .rst_n          (reset_column_n[COLUMN]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2*k +: 2]),
      .scan_out       (slice_scan_out[k]),
      .slice_index    (3'(k)),
      .in_valid       (in_valid[k]),
      .in_kind        (column_beat[COLUMN][84:83]),
      .in_epoch       (column_beat[COLUMN][82:80]),
      .in_u           (column_beat[COLUMN][23:0]),
      .in_v           (column_beat[COLUMN][47:24]),
      .in_sample      (column_beat[COLUMN][79:48]),
      .slot_return    (slot_return[k]),
      .retire         (retire[k]),
      .overflow_valid (overflow_valid[k]),
      .overflow_epoch (overflow_epoch[k]),
      .st_closed      (st_closed[k]),
      .st_pending     (st_pending[k]),
      .st_tile        (st_tile[k]),
      .st_ready       (st_ready[k]),
      .st_last        (st_last[k]),
      .grant          (slice_grant[k]),
      .epoch_done     (slice_epoch_done[COLUMN]),
      .patch_out      (patch_out[k]),
      .rb_valid       (column_rb_valid[COLUMN]),
      .rb_we          (column_rb[COLUMN][44]),
      .rb_addr        (column_rb[COLUMN][43:32]),
      .rb_wdata       (column_rb[COLUMN][31:0]),
      .rb_ack         (rb_ack[k]),
      .rb_rdata       (rb_rdata[k])
    );

    assign scan_out[2*k +: 2] = slice_scan_out[k];
  end

  // The flow stitches the top's own chains
  assign scan_out[19:16] = '0;

  // West port
  logic        west_valid;
  logic [83:0] west_data;
  logic        visibility_accepted;
  logic        marker_accepted;

  grd_west_port u_west_port (
    .clk                 (core_clk),
    .rst_n               (reset_west_n),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data[83:0]),
    .west_valid          (west_valid),
    .west_data           (west_data),
    .visibility_accepted (visibility_accepted),
    .marker_accepted     (marker_accepted)
  );

  // Distributor
  logic        run;
  logic [7:0]  beat_valid;
  logic [1:0]  beat_kind;
  logic [2:0]  beat_epoch;
  logic [79:0] beat_payload;
  logic [7:0]  return_slot;
  logic [7:0]  return_retire;
  logic [7:0]  return_overflow;
  logic [23:0] return_overflow_epoch;
  logic        epoch_finished;
  logic        idle;
  logic [2:0]  open_epoch;
  logic [1:0]  unfinished;
  logic        close_sent;

  grd_distributor u_distributor (
    .clk            (core_clk),
    .rst_n          (reset_west_n),
    .credit_rst_n   (west_port_reset_n),
    .test_mode      (test_mode),
    .run            (run),
    .west_valid     (west_valid),
    .west_data      (west_data),
    .rec_credit     (rec_credit),
    .slot_return    (return_slot),
    .retire         (return_retire),
    .overflow_valid (return_overflow),
    .overflow_epoch (return_overflow_epoch),
    .epoch_finished (epoch_finished),
    .beat_valid     (beat_valid),
    .beat_kind      (beat_kind),
    .beat_epoch     (beat_epoch),
    .beat_payload   (beat_payload),
    .idle           (idle),
    .open_epoch     (open_epoch),
    .unfinished     (unfinished),
    .close_sent     (close_sent)
  );

  // Record spine
  //
  // The beat passes each point of the spine once: the west stage feeds the
  // two west columns and the middle stage, which feeds the two east columns.
  // The west columns take one stage more of their own, so every slice sees
  // a beat three cycles after the distributor.
  logic [7:0]  spine_valid;
  logic [84:0] spine_beat;
  logic [3:0]  middle_valid;
  logic [84:0] middle_beat;
  logic [1:0]  column_valid [4];
  logic [84:0] column_input [4];

  grd_spine_stage #(
    .CONTROL_WIDTH (8),
    .DATA_WIDTH    (85),
    .GATED         (1'b1)
  ) u_record_west (
    .clk         (core_clk),
    .rst_n       (reset_west_n),
    .test_mode   (test_mode),
    .control_in  (beat_valid),
    .data_in     ({beat_kind, beat_epoch, beat_payload}),
    .control_out (spine_valid),
    .data_out    (spine_beat)
  );

  for (genvar c = 0; c < 2; c++) begin : gen_record_near
    grd_spine_stage #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (85),
      .GATED         (1'b1)
    ) u_record_near (
      .clk         (core_clk),
      .rst_n       (reset_column_n[c]),
      .test_mode   (test_mode),
      .control_in  ({spine_valid[c+4], spine_valid[c]}),
      .data_in     (spine_beat),
      .control_out (column_valid[c]),
      .data_out    (column_input[c])
    );
  end

  grd_spine_stage #(
    .CONTROL_WIDTH (4),
    .DATA_WIDTH    (85),
    .GATED         (1'b1)
  ) u_record_middle (
    .clk         (core_clk),
    .rst_n       (reset_middle_n),
    .test_mode   (test_mode),
    .control_in  ({spine_valid[7:6], spine_valid[3:2]}),
    .data_in     (spine_beat),
    .control_out (middle_valid),
    .data_out    (middle_beat)
  );

  assign column_valid[2] = {middle_valid[2], middle_valid[0]};
  assign column_valid[3] = {middle_valid[3], middle_valid[1]};
  assign column_input[2] = middle_beat;
  assign column_input[3] = middle_beat;

  for (genvar c = 0; c < 4; c++) begin : gen_record_column
    grd_spine_stage #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (85),
      .GATED         (1'b1)
    ) u_record_column (
      .clk         (core_clk),
      .rst_n       (reset_column_n[c]),
      .test_mode   (test_mode),
      .control_in  (column_valid[c]),
      .data_in     (column_input[c]),
      .control_out ({in_valid[c+4], in_valid[c]}),
      .data_out    (column_beat[c])
    );
  end

  // Credit and overflow return: one stage per column, middle, west end
  logic [7:0]  column_slot;
  logic [7:0]  column_retire;
  logic [7:0]  column_overflow;
  logic [23:0] column_overflow_epoch;
  logic [23:0] middle_return;
  logic [23:0] middle_overflow_epoch;

  for (genvar c = 0; c < 4; c++) begin : gen_return_column
    grd_spine_stage #(
      .CONTROL_WIDTH (6),
      .DATA_WIDTH    (6),
      .GATED         (1'b0)
    ) u_return_column (
      .clk         (core_clk),
      .rst_n       (reset_column_n[c]),
      .test_mode   (test_mode),
      .control_in  ({overflow_valid[c+4], retire[c+4], slot_return[c+4],
                     overflow_valid[c], retire[c], slot_return[c]}),
      .data_in     ({overflow_epoch[c+4], overflow_epoch[c]}),
      .control_out ({column_overflow[c+4], column_retire[c+4], column_slot[c+4],
                     column_overflow[c], column_retire[c], column_slot[c]}),
      .data_out    ({column_overflow_epoch[3*(c+4) +: 3], column_overflow_epoch[3*c +: 3]})
    );
  end

  grd_spine_stage #(
    .CONTROL_WIDTH (24),
    .DATA_WIDTH    (24),
    .GATED         (1'b0)
  ) u_return_middle (
    .clk         (core_clk),
    .rst_n       (reset_middle_n),
    .test_mode   (test_mode),
    .control_in  ({column_overflow, column_retire, column_slot}),
    .data_in     (column_overflow_epoch),
    .control_out (middle_return),
    .data_out    (middle_overflow_epoch)
  );

  grd_spine_stage #(
    .CONTROL_WIDTH (24),
    .DATA_WIDTH    (24),
    .GATED         (1'b0)
  ) u_return_west (
    .clk         (core_clk),
    .rst_n       (reset_west_n),
    .test_mode   (test_mode),
    .control_in  (middle_return),
    .data_in     (middle_overflow_epoch),
    .control_out ({return_overflow, return_retire, return_slot}),
    .data_out    (return_overflow_epoch)
  );

  // Slice status to the merger
  //
  // Each column stage keeps the better candidate of its two slices, and each
  // half stage the better of two columns, so that only two candidates reach
  // the merger control at the east end.
  logic        column_candidate [4];
  logic [13:0] column_tile [4];
  logic [2:0]  column_index [4];
  logic        column_ready [4];
  logic        column_last [4];
  logic        column_closed [4];
  logic [1:0]  column_count [4];

  for (genvar c = 0; c < 4; c++) begin : gen_status_column
    logic [1:0] candidate;

    assign candidate = {st_closed[c+4] & st_pending[c+4], st_closed[c] & st_pending[c]};

    grd_status_stage u_status_column (
      .clk        (core_clk),
      .rst_n      (reset_column_n[c]),
      .valid_in   (candidate),
      .tile_in    ({st_tile[c+4], st_tile[c]}),
      .index_in   ({3'(c + 4), 3'(c)}),
      .ready_in   ({st_ready[c+4], st_ready[c]}),
      .last_in    ({st_last[c+4], st_last[c]}),
      .closed_in  ({st_closed[c+4], st_closed[c]}),
      .count_in   ({1'b0, candidate[1], 1'b0, candidate[0]}),
      .valid_out  (column_candidate[c]),
      .tile_out   (column_tile[c]),
      .index_out  (column_index[c]),
      .ready_out  (column_ready[c]),
      .last_out   (column_last[c]),
      .closed_out (column_closed[c]),
      .count_out  (column_count[c])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : gen_status_half
    logic        valid;
    logic [13:0] tile;
    logic [2:0]  index;
    logic        ready;
    logic        last;
    logic        closed;
    logic [1:0]  count;

    localparam int FIRST = 2 * half;
    localparam int SECOND = 2 * half + 1;

    grd_status_stage u_status_half (
      .clk        (core_clk),
      .rst_n      (half == 0 ? reset_middle_n : reset_east_n),
      .valid_in   ({column_candidate[SECOND], column_candidate[FIRST]}),
      .tile_in    ({column_tile[SECOND], column_tile[FIRST]}),
      .index_in   ({column_index[SECOND], column_index[FIRST]}),
      .ready_in   ({column_ready[SECOND], column_ready[FIRST]}),
      .last_in    ({column_last[SECOND], column_last[FIRST]}),
      .closed_in  ({column_closed[SECOND], column_closed[FIRST]}),
      .count_in   ({column_count[SECOND], column_count[FIRST]}),
      .valid_out  (valid),
      .tile_out   (tile),
      .index_out  (index),
      .ready_out  (ready),
      .last_out   (last),
      .closed_out (closed),
      .count_out  (count)
    );
  end

  // Merger control
  logic [7:0]  merger_grant;
  logic        merger_epoch_done;
  logic [3:0]  merge_valid;
  logic [3:0]  merge_first;
  logic [3:0]  merge_last;
  logic        empty_beat;
  logic [13:0] next_tile;
  logic        next_epoch_end;
  logic        merger_busy;

  grd_merger_ctrl u_merger_ctrl (
    .clk            (core_clk),
    .rst_n          (reset_east_n),
    .half_valid     ({gen_status_half[1].valid, gen_status_half[0].valid}),
    .half_tile      ({gen_status_half[1].tile, gen_status_half[0].tile}),
    .half_index     ({gen_status_half[1].index, gen_status_half[0].index}),
    .half_ready     ({gen_status_half[1].ready, gen_status_half[0].ready}),
    .half_last      ({gen_status_half[1].last, gen_status_half[0].last}),
    .half_closed    ({gen_status_half[1].closed, gen_status_half[0].closed}),
    .half_count     ({gen_status_half[1].count, gen_status_half[0].count}),
    .grant          (merger_grant),
    .epoch_done     (merger_epoch_done),
    .column_valid   (merge_valid),
    .column_first   (merge_first),
    .column_last    (merge_last),
    .empty_beat     (empty_beat),
    .next_tile      (next_tile),
    .next_epoch_end (next_epoch_end),
    .busy           (merger_busy)
  );

  // Grant and epoch_done to the slices: one stage per column
  for (genvar c = 0; c < 4; c++) begin : gen_grant_column
    grd_spine_stage #(
      .CONTROL_WIDTH (3),
      .DATA_WIDTH    (0),
      .GATED         (1'b0)
    ) u_grant_column (
      .clk         (core_clk),
      .rst_n       (reset_column_n[c]),
      .test_mode   (test_mode),
      .control_in  ({merger_epoch_done, merger_grant[c+4], merger_grant[c]}),
      .data_in     (1'b0),
      .control_out ({slice_epoch_done[c], slice_grant[c+4], slice_grant[c]}),
      .data_out    ()
    );
  end

  // Finished epochs back to the distributor: middle, west end
  logic epoch_finished_middle;

  grd_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (0),
    .GATED         (1'b0)
  ) u_finished_middle (
    .clk         (core_clk),
    .rst_n       (reset_middle_n),
    .test_mode   (test_mode),
    .control_in  (merger_epoch_done),
    .data_in     (1'b0),
    .control_out (epoch_finished_middle),
    .data_out    ()
  );

  grd_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (0),
    .GATED         (1'b0)
  ) u_finished_west (
    .clk         (core_clk),
    .rst_n       (reset_west_n),
    .test_mode   (test_mode),
    .control_in  (epoch_finished_middle),
    .data_in     (1'b0),
    .control_out (epoch_finished),
    .data_out    ()
  );

  // Merger nodes along the spine, west to east
  logic [255:0] node_data [4];
  logic [3:0]   node_valid;
  logic [3:0]   node_first;
  logic [3:0]   node_last;

  for (genvar c = 0; c < 4; c++) begin : gen_node
    logic [255:0] chain_data;
    logic         chain_valid;
    logic         chain_first;
    logic         chain_last;

    if (c == 0) begin : gen_head
      assign chain_data = '0;
      assign chain_valid = 1'b0;
      assign chain_first = 1'b0;
      assign chain_last = 1'b0;
    end else begin : gen_link
      assign chain_data = node_data[c-1];
      assign chain_valid = node_valid[c-1];
      assign chain_first = node_first[c-1];
      assign chain_last = node_last[c-1];
    end

    grd_merger_node u_node (
      .clk          (core_clk),
      .rst_n        (reset_column_n[c]),
      .test_mode    (test_mode),
      .north_data   (patch_out[c]),
      .south_data   (patch_out[c+4]),
      .column_valid (merge_valid[c]),
      .column_first (merge_first[c]),
      .column_last  (merge_last[c]),
      .chain_data   (chain_data),
      .chain_valid  (chain_valid),
      .chain_first  (chain_first),
      .chain_last   (chain_last),
      .node_data    (node_data[c]),
      .node_valid   (node_valid[c]),
      .node_first   (node_first[c]),
      .node_last    (node_last[c])
    );
  end

  // East port
  logic patch_sent;

  grd_east_port u_east_port (
    .clk             (core_clk),
    .rst_n           (east_port_reset_n),
    .test_mode       (test_mode),
    .node_data       (node_data[3]),
    .node_valid      (node_valid[3]),
    .node_first      (node_first[3]),
    .node_last       (node_last[3]),
    .empty_beat      (empty_beat),
    .next_tile       (next_tile),
    .next_epoch_end  (next_epoch_end),
    .patch_valid     (patch_valid),
    .patch_data      (patch_data),
    .patch_tile      (patch_tile),
    .patch_last      (patch_last),
    .patch_epoch_end (patch_epoch_end),
    .patch_sent      (patch_sent)
  );

  // Register block
  logic        port_request;
  logic        port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        rb_valid;
  logic        rb_we;
  logic [11:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [31:0] rb_response;
  logic [31:0] top_read_data;
  logic [3:0]  column_ack;
  logic [31:0] column_rdata [4];

  grd_reg_port u_reg_port (
    .clk          (reg_clk),
    .rst_n        (reg_reset_sync_n),
    .test_mode    (test_mode),
    .core_ready   (core_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (port_request),
    .access_we    (port_we),
    .access_addr  (port_addr),
    .access_wdata (port_wdata),
    .acknowledge  (core_acknowledge),
    .read_data    (core_read_data)
  );

  grd_reg_core u_reg_core (
    .clk          (core_clk),
    .rst_n        (reset_middle_n),
    .test_mode    (test_mode),
    .request      (port_request),
    .access_we    (port_we),
    .access_addr  (port_addr),
    .access_wdata (port_wdata),
    .acknowledge  (core_acknowledge),
    .read_data    (core_read_data),
    .rb_valid     (rb_valid),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_response  (rb_response),
    .rb_answered  (|column_ack)
  );

  grd_top_regs u_top_regs (
    .clk                 (core_clk),
    .rst_n               (reset_middle_n),
    .test_mode           (test_mode),
    .rb_valid            (rb_valid),
    .rb_we               (rb_we),
    .rb_addr             (rb_addr),
    .rb_wdata            (rb_wdata),
    .read_data           (top_read_data),
    .run                 (run),
    .idle                (idle),
    .merger_busy         (merger_busy),
    .open_epoch          (open_epoch),
    .unfinished          (unfinished),
    .visibility_accepted (visibility_accepted),
    .marker_accepted     (marker_accepted),
    .epoch_finished      (merger_epoch_done),
    .close_sent          (close_sent),
    .patch_sent          (patch_sent)
  );

  // Register bus to the slices: one stage per column
  for (genvar c = 0; c < 4; c++) begin : gen_bus_column
    grd_spine_stage #(
      .CONTROL_WIDTH (1),
      .DATA_WIDTH    (45),
      .GATED         (1'b1)
    ) u_bus_column (
      .clk         (core_clk),
      .rst_n       (reset_column_n[c]),
      .test_mode   (test_mode),
      .control_in  (rb_valid),
      .data_in     ({rb_we, rb_addr, rb_wdata}),
      .control_out (column_rb_valid[c]),
      .data_out    (column_rb[c])
    );
  end

  // Answers: one stage per column
  //
  // Only the addressed slice answers and every slice drives zero otherwise,
  // so each column ORs its two slices' answers ahead of its stage and sends
  // 33 bits to the register block in place of 66.
  for (genvar c = 0; c < 4; c++) begin : gen_answer_column
    grd_spine_stage #(
      .CONTROL_WIDTH (1),
      .DATA_WIDTH    (32),
      .GATED         (1'b0)
    ) u_answer_column (
      .clk         (core_clk),
      .rst_n       (reset_column_n[c]),
      .test_mode   (test_mode),
      .control_in  (rb_ack[c] | rb_ack[c+4]),
      .data_in     (rb_rdata[c] | rb_rdata[c+4]),
      .control_out (column_ack[c]),
      .data_out    (column_rdata[c])
    );
  end

  assign rb_response = top_read_data | column_rdata[0] | column_rdata[1] | column_rdata[2] | column_rdata[3];

  // Latency checks, on history flops that serve them alone. Record path:
  // west register 1, distributor 2 (checked there), spine 3.
  logic [7:0] beat_history [3];
  logic [3:0] merge_history [5];

  always_ff @(posedge core_clk) begin
    if (!reset_west_n) begin
      beat_history[0] <= '0;
      beat_history[1] <= '0;
      beat_history[2] <= '0;
    end else begin
      beat_history[0] <= beat_valid;
      beat_history[1] <= beat_history[0];
      beat_history[2] <= beat_history[1];
    end
  end

  // A random start state can show the resets already released, or low for
  // a few cycles while the reset pipeline flushes its random contents, so
  // each check arms only on a reset that has lasted longer than that.
  localparam logic [3:0] ARMING_CYCLES = 4'd8;
  logic [3:0] west_reset_cycles = '0;
  logic [3:0] east_reset_cycles = '0;
  logic west_checks_armed = 1'b0;
  logic east_checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reset_west_n) begin
      west_reset_cycles <= '0;
    end else if (west_reset_cycles != ARMING_CYCLES) begin
      west_reset_cycles <= west_reset_cycles + 4'd1;
    end
    if (reset_east_n) begin
      east_reset_cycles <= '0;
    end else if (east_reset_cycles != ARMING_CYCLES) begin
      east_reset_cycles <= east_reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (west_reset_cycles == ARMING_CYCLES) begin
      west_checks_armed <= 1'b1;
    end
    if (east_reset_cycles == ARMING_CYCLES) begin
      east_checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (west_checks_armed && reset_west_n) begin
      spine_latency : assert (in_valid == beat_history[2]);
    end
  end

  // Flush path: a beat at a column's node inputs is at the east register
  // after the nodes of that column and every column east of it
  always_ff @(posedge core_clk) begin
    if (!reset_east_n) begin
      for (int i = 0; i < 5; i++) begin
        merge_history[i] <= '0;
      end
    end else begin
      merge_history[0] <= merge_valid;
      for (int i = 1; i < 5; i++) begin
        merge_history[i] <= merge_history[i-1];
      end
    end
  end

  // The east port enters reset two cycles before this history is cleared
  always_ff @(posedge core_clk) begin
    if (east_checks_armed && reset_east_n && east_port_reset_n) begin
      flush_latency : assert (patch_valid || !(merge_history[4][0] || merge_history[3][1]
                                               || merge_history[2][2] || merge_history[1][3]));
    end
  end

endmodule
