// Merger control at the east end of the spine.
// Once every slice has closed the merger's epoch, we take the lowest pending
// tile (ties by slice index) from the status stages, wait until it is ready
// and grant it early by its column's latency, so that bursts meet back to
// back at the east register.
// When no slice has a patch pending the epoch is finished: an epoch without
// any patch first gets its empty beat, then epoch_done goes to every slice.
module grd_merger_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  // Best candidate of the west columns (0, 1) and of the east columns (2, 3)
  input  logic [1:0]   half_valid,
  input  logic [27:0]  half_tile,
  input  logic [5:0]   half_index,
  input  logic [1:0]   half_ready,
  input  logic [1:0]   half_last,
  input  logic [1:0]   half_closed,
  input  logic [3:0]   half_count,

  output logic [7:0]   grant,
  output logic         epoch_done,

  output logic [3:0]   column_valid,
  output logic [3:0]   column_first,
  output logic [3:0]   column_last,
  output logic         empty_beat,
  output logic [13:0]  next_tile,
  output logic         next_epoch_end,
  output logic         busy
);

  // Grant at the slice pins to beat 0 at its patch_out pins: the slice's
  // boundary register, then three cycles in the gridder's flush
  localparam int SLICE_GRANT_LATENCY = 4;

  // Grant or epoch_done at the slice pins to the updated status at its pins
  localparam int SLICE_STATUS_DELAY = 4;

  // Registers from here to the slice pins (grant register, column stage) and
  // back (column status stage, half status stage), as built in grd_top
  localparam int GRANT_STAGES = 2;
  localparam int STATUS_STAGES = 2;

  // Cycles from a decision until the status it affects is seen again, one
  // more for the selection register
  localparam int HOLD_OFF = GRANT_STAGES + SLICE_STATUS_DELAY + STATUS_STAGES + 1;

  localparam int PATCH_BEATS = 256;
  localparam int EMPTY_LATENCY = 2;
  localparam int LAUNCH_DELAY = GRANT_STAGES + SLICE_GRANT_LATENCY - 2;

  // Decision to first beat at the east register: grant path, slice, nodes of
  // the column and those east of it, east register
  function automatic integer column_latency(input integer column);
    column_latency = GRANT_STAGES + SLICE_GRANT_LATENCY + (4 - column) + 1;
  endfunction

  typedef struct packed {
    logic        valid;
    logic [13:0] tile;
    logic [2:0]  index;
    logic        ready;
    logic        last;
  } candidate_t;

  function automatic candidate_t lower(input candidate_t a, input candidate_t b);
    if (b.valid && (!a.valid || {b.tile, b.index} < {a.tile, a.index})) begin
      lower = b;
    end else begin
      lower = a;
    end
  endfunction

  // Selection register
  candidate_t finalist_q [2];
  logic       all_closed;
  logic       single_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finalist_q[0] <= '0;
      finalist_q[1] <= '0;
      all_closed <= 1'b0;
      single_pending <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        finalist_q[h] <= {half_valid[h], half_tile[14*h +: 14], half_index[3*h +: 3], half_ready[h], half_last[h]};
      end
      all_closed <= &half_closed;
      single_pending <= 3'(half_count[1:0]) + 3'(half_count[3:2]) == 3'd1;
    end
  end

  // Decision
  candidate_t winner;
  logic [9:0] east_remaining;
  logic [3:0] holdoff;
  logic       granted_in_epoch;
  logic [3:0] column_fits;
  logic       decide;
  logic       grant_now;
  logic       empty_now;
  logic       done_now;
  logic [9:0] burst_remaining;

  assign winner = lower(finalist_q[0], finalist_q[1]);

  for (genvar c = 0; c < 4; c++) begin : gen_fits
    assign column_fits[c] = east_remaining <= 10'(column_latency(c));
  end

  always_comb begin
    burst_remaining = '0;
    for (int c = 0; c < 4; c++) begin
      if (winner.index[1:0] == 2'(c)) begin
        burst_remaining = 10'(column_latency(c) + PATCH_BEATS - 1);
      end
    end
  end

  assign decide = holdoff == 0 && all_closed;
  assign grant_now = decide && winner.valid && winner.ready && column_fits[winner.index[1:0]];
  assign empty_now = decide && !winner.valid && !granted_in_epoch
                     && east_remaining <= 10'(EMPTY_LATENCY);
  assign done_now = decide && !winner.valid && (granted_in_epoch || empty_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      epoch_done <= 1'b0;
      empty_beat <= 1'b0;
      holdoff <= 4'(HOLD_OFF - 1);
      granted_in_epoch <= 1'b0;
      east_remaining <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        grant[i] <= grant_now && winner.index == 3'(i);
      end
      epoch_done <= done_now;
      empty_beat <= empty_now;
      if (grant_now || done_now) begin
        holdoff <= 4'(HOLD_OFF - 1);
      end else if (holdoff != 0) begin
        holdoff <= holdoff - 4'd1;
      end
      granted_in_epoch <= !done_now && (granted_in_epoch || grant_now);
      if (grant_now) begin
        east_remaining <= burst_remaining;
      end else if (empty_now) begin
        east_remaining <= 10'(EMPTY_LATENCY);
      end else if (east_remaining != 0) begin
        east_remaining <= east_remaining - 10'd1;
      end
    end
  end

  // Bursts still on their way to the east port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= east_remaining != 0 || grant_now || empty_now;
    end
  end

  // Tile and epoch end of the last granted patch, taken by the east port at
  // the first beat
  always_ff @(posedge clk) begin
    if (grant_now) begin
      next_tile <= winner.tile;
      next_epoch_end <= winner.last && single_pending;
    end
  end

  // Launch: the grant delayed to one cycle before its first beat reaches the
  // column's node
  logic [3:0] launch [LAUNCH_DELAY + 1];

  for (genvar c = 0; c < 4; c++) begin : gen_launch_tap
    assign launch[0][c] = grant[c] || grant[c+4];
  end

  for (genvar k = 1; k <= LAUNCH_DELAY; k++) begin : gen_launch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        launch[k] <= '0;
      end else begin
        launch[k] <= launch[k-1];
      end
    end
  end

  // Beat window of each column
  for (genvar c = 0; c < 4; c++) begin : gen_column
    logic [7:0] beats_left;
    logic       start;

    assign start = launch[LAUNCH_DELAY][c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beats_left <= '0;
        column_valid[c] <= 1'b0;
        column_first[c] <= 1'b0;
        column_last[c] <= 1'b0;
      end else begin
        if (start) begin
          beats_left <= 8'(PATCH_BEATS - 1);
        end else if (beats_left != 0) begin
          beats_left <= beats_left - 8'd1;
        end
        column_valid[c] <= start || beats_left != 0;
        column_first[c] <= start;
        column_last[c] <= !start && beats_left == 8'd1;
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

  // Checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      grant_ready_only : assert (!grant_now || (winner.ready && winner.valid && all_closed));
      one_grant : assert ($onehot0(grant));
    end
  end

endmodule
