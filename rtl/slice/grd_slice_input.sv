// Slice input: four-beat FIFO in front of the tiler, with the free-chunk admission rule.
// The head beat goes to the tiler when it is a marker or close command, or when the free chunks outnumber the
// visibilities already admitted and not yet retired, so that each of those is sure of a chunk. The FIFO is
// flow-through when empty. A slot returns to the distributor whenever a beat leaves.
module grd_slice_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [2:0]  in_epoch,
  input  logic [23:0] in_u,
  input  logic [23:0] in_v,
  input  logic [31:0] in_sample,
  input  logic [6:0]  free_chunks,
  input  logic        retire,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [2:0]  out_epoch,
  output logic [23:0] out_u,
  output logic [23:0] out_v,
  output logic [31:0] out_sample,
  output logic        slot_return
);

  localparam logic [1:0] KIND_VISIBILITY = 2'd0;
  localparam int DEPTH = 4;
  localparam int WIDTH = 85;

  logic [WIDTH-1:0] incoming;
  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [WIDTH-1:0] head;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [6:0] admitted;
  logic head_valid;
  logic head_visibility;
  logic admit;
  logic bypass;
  logic push;
  logic pop;

  assign incoming = {in_kind, in_epoch, in_u, in_v, in_sample};

  // Head of line
  assign head = (count == 3'd0) ? incoming : slots[read_pointer];
  assign head_valid = in_valid || (count != 3'd0);
  assign head_visibility = (head[84:83] == KIND_VISIBILITY);

  // Admission
  assign admit = head_valid && (!head_visibility || (free_chunks > admitted));
  assign bypass = admit && (count == 3'd0);
  assign pop = admit && (count != 3'd0);
  assign push = in_valid && !bypass;

  // Slot storage, one clock gate per slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    grd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= incoming;
    end

    assign slots[i] = stored;
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      admitted <= 7'd0;
      slot_return <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      admitted <= admitted + 7'(admit && head_visibility) - 7'(retire);
      slot_return <= admit;
    end
  end

  // To the tiler
  assign out_valid = admit;
  assign out_kind = head[84:83];
  assign out_epoch = head[82:80];
  assign out_u = head[79:56];
  assign out_v = head[55:32];
  assign out_sample = head[31:0];

  // Pins to bucket write is 7 cycles without contention: the slice input register (the pin cycle), 3 tiler stages,
  // 2 sorter stages and the bank write. A beat that was at the pins in cycle 0 is here in cycle 1, passes the empty
  // FIFO and is written in cycle 6, when the sorter also pulses retire; the bank takes it on the seventh edge.
  // The history flops serve this check alone.
  logic [4:0] bypass_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_history <= '0;
    end else begin
      bypass_history <= {bypass_history[3:0], in_valid && (in_kind == KIND_VISIBILITY) && bypass};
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
      // The distributor keeps at most four beats in flight to a slice
      assert (!(push && !pop && (count == 3'(DEPTH))));

      assert (!bypass_history[4] || retire);
    end
  end

endmodule
