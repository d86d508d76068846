// Record distributor at the west end of the spine.
// Records wait in a 16-entry flop FIFO and leave in order, each visibility to
// the slice of its channel and each marker to all eight slices, while the
// slice has one of its four internal credits and the merger is at most two
// (records) or one (markers) epochs behind. An overflow report for the open
// epoch sends a close command to every slice ahead of any later record.
// Credits for the sender are counted here and returned one per cycle.
module grd_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit_rst_n,
  input  logic        test_mode,
  input  logic        run,

  input  logic        west_valid,
  input  logic [83:0] west_data,
  output logic        rec_credit,

  input  logic [7:0]  slot_return,
  input  logic [7:0]  retire,
  input  logic [7:0]  overflow_valid,
  input  logic [23:0] overflow_epoch,
  input  logic        epoch_finished,

  output logic [7:0]  beat_valid,
  output logic [1:0]  beat_kind,
  output logic [2:0]  beat_epoch,
  output logic [79:0] beat_payload,

  output logic        idle,
  output logic [2:0]  open_epoch,
  output logic [1:0]  unfinished,
  output logic        close_sent
);

  localparam logic [1:0] KIND_VISIBILITY = 2'd0;
  localparam logic [1:0] KIND_MARKER = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  // Record FIFO
  logic [83:0] entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fifo_count;
  logic        pop;

  for (genvar i = 0; i < 16; i++) begin : gen_entry
    logic        entry_clk;
    logic [83:0] stored;

    grd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (west_valid && write_pointer == 4'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= west_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(west_valid);
      read_pointer <= read_pointer + 4'(pop);
      fifo_count <= fifo_count + 5'(west_valid) - 5'(pop);
    end
  end

  // Head of the FIFO
  logic [83:0] head;
  logic        head_valid;
  logic        head_marker;
  logic [2:0]  head_channel;

  assign head = entry[read_pointer];
  assign head_valid = fifo_count != 0;
  assign head_marker = head[83];
  assign head_channel = head[82:80];

  // Slice credits and send decision
  logic [2:0] slice_credit [8];
  logic [7:0] credit_available;
  logic       all_credits;
  logic       close_pending;
  logic [4:0] visibilities_out;
  logic       send_visibility;
  logic       send_marker;
  logic       send_close;
  logic       advance;
  logic [7:0] send_to;

  for (genvar i = 0; i < 8; i++) begin : gen_available
    assign credit_available[i] = slice_credit[i] != 0;
  end

  assign all_credits = &credit_available;

  assign send_close = close_pending && all_credits;
  assign send_visibility = !close_pending && head_valid && !head_marker && unfinished <= 2
                           && credit_available[head_channel];
  assign send_marker = !close_pending && head_valid && head_marker && unfinished <= 1
                       && visibilities_out == 0 && all_credits;
  assign advance = send_close || send_marker;
  assign pop = send_visibility || send_marker;

  for (genvar i = 0; i < 8; i++) begin : gen_send_to
    assign send_to[i] = advance || (send_visibility && head_channel == 3'(i));
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= send_to;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= send_close ? KIND_CLOSE : (send_marker ? KIND_MARKER : KIND_VISIBILITY);
    beat_epoch <= open_epoch;
    beat_payload <= head[79:0];
  end

  // Overflow reports: only a report for the open epoch closes it
  logic [7:0] report_hit;

  for (genvar i = 0; i < 8; i++) begin : gen_report
    assign report_hit[i] = overflow_valid[i] && overflow_epoch[3*i +: 3] == open_epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      open_epoch <= '0;
      unfinished <= '0;
      close_sent <= 1'b0;
    end else begin
      close_pending <= !send_close && (close_pending || (|report_hit && !send_marker));
      open_epoch <= open_epoch + 3'(advance);
      unfinished <= unfinished + 2'(advance) - 2'(epoch_finished);
      close_sent <= send_close;
    end
  end

  // Per-slice credits, with a flag per beat in flight marking marker copies
  logic [3:0] marker_flags [8];
  logic [2:0] markers_returned [8];
  logic [7:0] marker_copy_back;
  logic [7:0] marker_waiting;
  logic       marker_done;

  for (genvar i = 0; i < 8; i++) begin : gen_slice
    logic [2:0] in_flight;
    logic [2:0] kept;
    logic [3:0] shifted;

    assign in_flight = 3'd4 - slice_credit[i];
    assign kept = in_flight - 3'(slot_return[i]);
    assign shifted = slot_return[i] ? {1'b0, marker_flags[i][3:1]} : marker_flags[i];
    assign marker_copy_back[i] = slot_return[i] && marker_flags[i][0];
    assign marker_waiting[i] = markers_returned[i] != 0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_credit[i] <= 3'd4;
        marker_flags[i] <= '0;
        markers_returned[i] <= '0;
      end else begin
        slice_credit[i] <= slice_credit[i] - 3'(send_to[i]) + 3'(slot_return[i]);
        for (int j = 0; j < 4; j++) begin
          if (send_to[i] && kept == 3'(j)) begin
            marker_flags[i][j] <= send_marker;
          end else begin
            marker_flags[i][j] <= shifted[j];
          end
        end
        markers_returned[i] <= markers_returned[i] + 3'(marker_copy_back[i]) - 3'(marker_done);
      end
    end
  end

  // A marker's credit is owed once every slice has returned its copy
  assign marker_done = &marker_waiting;

  // Credits owed to the sender
  logic [3:0] retire_count;
  logic [4:0] owed;
  logic [4:0] markers_out;
  logic       credit_pulse;

  always_comb begin
    retire_count = '0;
    for (int i = 0; i < 8; i++) begin
      retire_count = retire_count + 4'(retire[i]);
    end
  end

  assign credit_pulse = run && owed != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 5'd16;
      visibilities_out <= '0;
      markers_out <= '0;
    end else begin
      owed <= owed + 5'(retire_count) + 5'(marker_done) - 5'(credit_pulse);
      visibilities_out <= visibilities_out + 5'(send_visibility) - 5'(retire_count);
      markers_out <= markers_out + 5'(send_marker) - 5'(marker_done);
    end
  end

  // Credit port flop, cleared by the port's own reset synchronizer at the
  // first edge of a core reset
  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      rec_credit <= 1'b0;
    end else begin
      rec_credit <= credit_pulse;
    end
  end

  // Idle: nothing in the block and every credit back with the sender
  logic [7:0] credit_full;

  for (genvar i = 0; i < 8; i++) begin : gen_full
    assign credit_full[i] = slice_credit[i] == 3'd4;
  end

  assign idle = !west_valid && fifo_count == 0 && visibilities_out == 0 && markers_out == 0
                && owed == 0 && !close_pending && &credit_full;

  // Checks
  logic [6:0] credits_in_block;

  assign credits_in_block = 7'(west_valid) + 7'(fifo_count) + 7'(visibilities_out) + 7'(markers_out) + 7'(owed);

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
      credits_bounded : assert (credits_in_block <= 7'd16);
      fifo_no_overrun : assert (!(west_valid && fifo_count == 16));
      unfinished_bounded : assert (!(advance && unfinished == 3));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : gen_check
    always_ff @(posedge clk) begin
      if (checks_armed && rst_n) begin
        assert (slice_credit[i] <= 3'd4 && !(slice_credit[i] == 0 && send_to[i]));
        assert (!(slot_return[i] && slice_credit[i] == 3'd4));
      end
    end
  end

  // A visibility into an empty FIFO leaves in the next cycle when nothing
  // holds it. The history flops serve this check alone.
  logic entered_empty;
  logic expect_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered_empty <= 1'b0;
      expect_beat <= 1'b0;
    end else begin
      entered_empty <= west_valid && !west_data[83] && fifo_count == 0;
      expect_beat <= entered_empty && !close_pending && unfinished <= 2 && credit_available[head_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && expect_beat) begin
      record_latency : assert (beat_valid != 0 && beat_kind == KIND_VISIBILITY);
    end
  end

endmodule
