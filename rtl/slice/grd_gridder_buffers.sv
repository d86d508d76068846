// Patch buffer sequencing and the status published to the merger
//
// Buckets take the two buffers in turn. A buffer is allocated by a bucket's first entry,
// ready after the last write of its last visibility, flushed on grant and free after the
// flush has read the last row pair that its visibilities touch. The status describes the
// oldest patch of the merger's epoch not yet granted, from a buffer if one holds it, else
// from the stream head. Once the epoch's last patch is granted, or its empty-epoch token is
// at the head, we report it closed with nothing pending until epoch_done.
module grd_gridder_buffers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sv_valid,
  input  logic        sv_empty,
  input  logic        sv_first,
  input  logic [4:0]  sv_ov,
  input  logic [13:0] sv_tile,
  input  logic        sv_epoch_last,
  output logic        sv_ready,

  input  logic        entry_free,
  output logic        accept,
  output logic        accept_buffer,

  input  logic        bucket_done,
  input  logic        bucket_done_buffer,

  input  logic        grant,
  input  logic        epoch_done,
  output logic        flush_start,
  output logic        flush_start_buffer,
  output logic [3:0]  flush_last_pair,
  input  logic        flush_done,
  input  logic        flush_done_buffer,

  output logic        st_closed,
  output logic        st_pending,
  output logic [13:0] st_tile,
  output logic        st_ready,
  output logic        st_last
);

  // The merger reads our status again no sooner than this many cycles after a grant or
  // epoch_done. Our status flops follow either event two cycles after it arrives here.
  localparam int STATUS_HOLD_OFF = 8;

  typedef enum logic [1:0] {
    FREE,
    GRIDDING,
    READY,
    FLUSHING
  } buffer_state_t;

  buffer_state_t buffer_state [2];
  logic [13:0]   buffer_tile [2];
  logic          buffer_last [2];
  logic [3:0]    buffer_last_pair [2];

  logic          fill_pointer;
  logic          grant_pointer;
  logic          epoch_drained;

  logic          fill_free;
  logic          vis_ready;
  logic          head_first;
  logic          head_token;
  logic          pending;
  logic          token_consume;
  logic [4:0]    entry_last_row;

  // Stream handshake. An empty-epoch token stays at the head until its epoch is done.
  assign fill_free = (buffer_state[fill_pointer] == FREE);
  assign vis_ready = entry_free && (!sv_first || fill_free);
  assign head_first = sv_valid && !sv_empty && sv_first;
  assign head_token = sv_valid && sv_empty;
  assign pending = (buffer_state[grant_pointer] == GRIDDING) || (buffer_state[grant_pointer] == READY);
  assign token_consume = epoch_done && !epoch_drained && !pending && head_token;

  assign sv_ready = sv_empty ? token_consume : vis_ready;
  assign accept = sv_valid && !sv_empty && vis_ready;
  assign accept_buffer = sv_first ? fill_pointer : !fill_pointer;

  assign flush_start = grant && (buffer_state[grant_pointer] == READY);
  assign flush_start_buffer = grant_pointer;
  assign flush_last_pair = buffer_last_pair[grant_pointer];

  // Buffer states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state[0] <= FREE;
      buffer_state[1] <= FREE;
      fill_pointer <= 1'b0;
      grant_pointer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (buffer_state[b])
          FREE: begin
            if (accept && sv_first && fill_pointer == 1'(b)) begin
              buffer_state[b] <= GRIDDING;
            end
          end
          GRIDDING: begin
            if (bucket_done && bucket_done_buffer == 1'(b)) begin
              buffer_state[b] <= READY;
            end
          end
          READY: begin
            if (flush_start && grant_pointer == 1'(b)) begin
              buffer_state[b] <= FLUSHING;
            end
          end
          default: begin
            if (flush_done && flush_done_buffer == 1'(b)) begin
              buffer_state[b] <= FREE;
            end
          end
        endcase
      end
      if (accept && sv_first) begin
        fill_pointer <= !fill_pointer;
      end
      if (flush_start) begin
        grant_pointer <= !grant_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (accept && sv_first && fill_pointer == 1'(b)) begin
        buffer_tile[b] <= sv_tile;
        buffer_last[b] <= sv_epoch_last;
      end
    end
  end

  // Highest row pair written, from each visibility's first tap row (ov is 1 to 24, so its
  // last row fits in five bits)
  assign entry_last_row = sv_ov + 5'd7;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (accept && accept_buffer == 1'(b)) begin
        if (sv_first || entry_last_row[4:1] > buffer_last_pair[b]) begin
          buffer_last_pair[b] <= entry_last_row[4:1];
        end
      end
    end
  end

  // Merger's epoch drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_drained <= 1'b0;
    end else if (epoch_done) begin
      epoch_drained <= 1'b0;
    end else if (flush_start && buffer_last[grant_pointer]) begin
      epoch_drained <= 1'b1;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_closed <= 1'b0;
      st_pending <= 1'b0;
      st_tile <= '0;
      st_ready <= 1'b0;
      st_last <= 1'b0;
    end else if (epoch_drained) begin
      st_closed <= 1'b1;
      st_pending <= 1'b0;
      st_tile <= '0;
      st_ready <= 1'b0;
      st_last <= 1'b0;
    end else if (pending) begin
      st_closed <= 1'b1;
      st_pending <= 1'b1;
      st_tile <= buffer_tile[grant_pointer];
      st_ready <= (buffer_state[grant_pointer] == READY);
      st_last <= buffer_last[grant_pointer];
    end else if (head_first) begin
      st_closed <= 1'b1;
      st_pending <= 1'b1;
      st_tile <= sv_tile;
      st_ready <= 1'b0;
      st_last <= sv_epoch_last;
    end else begin
      st_closed <= head_token;
      st_pending <= 1'b0;
      st_tile <= '0;
      st_ready <= 1'b0;
      st_last <= 1'b0;
    end
  end

  // Merger protocol, with a history of grant and epoch_done that serves the checks alone
  logic [STATUS_HOLD_OFF-1:1] event_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_history <= '0;
    end else begin
      event_history <= {event_history[STATUS_HOLD_OFF-2:1], grant || epoch_done};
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      grant_only_when_ready : assert (!(grant && buffer_state[grant_pointer] != READY));
      events_spaced : assert (!((grant || epoch_done) && (|event_history)));
    end
  end

endmodule
