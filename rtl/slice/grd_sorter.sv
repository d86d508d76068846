// Bucket sorter: appends tiler entries to the open epoch's buckets in four banks, and streams closed epochs out.
// The banks hold 64 chunks of 16 entries. The open epoch keeps up to 16 buckets in a directory sorted by tile, each a
// chain of chunks, and every directory change is made in the first stage so that the next beat already sees it. A
// marker or close command for the open epoch, or a visibility that needs a 17th bucket or a 33rd chunk, copies the
// chunk heads to one of three closed directories, which the reader drains in order. An epoch closed by an overflow
// stays out of the stream until the marker or close command tagged with it arrives. Sorting writes have priority on
// the banks; the reader uses the banks that are free.
module grd_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [2:0]  in_epoch,
  input  logic        in_drop,
  input  logic [13:0] in_tile,
  input  logic [49:0] in_entry,
  output logic [6:0]  free_chunks,
  output logic        retire,
  output logic        dropped,
  output logic        overflow_valid,
  output logic [2:0]  overflow_epoch,
  output logic        sv_valid,
  output logic        sv_empty,
  output logic [63:0] sv_entry,
  output logic        sv_first,
  output logic        sv_last,
  output logic [13:0] sv_tile,
  output logic        sv_epoch_last,
  input  logic        sv_ready
);

  localparam logic [1:0] KIND_VISIBILITY = 2'd0;

  // Open directory
  logic [15:0][13:0] slot_tile;
  logic [15:0][5:0]  slot_head;
  logic [15:0][5:0]  slot_tail;
  logic [15:0][3:0]  slot_fill;
  logic [15:0]       slot_valid;
  logic [5:0]        epoch_chunks;
  logic [2:0]        open_epoch;
  logic [1:0]        unconfirmed;
  logic [2:0]        oldest_unconfirmed;
  logic              spare_valid;
  logic [5:0]        spare_chunk;

  // Beat
  // A marker or close command confirms the oldest epoch that we closed by an overflow, and closes the open epoch
  // only when there is none. The distributor sends one per epoch in order, so no other tag can arrive.
  logic visibility;
  logic place;
  logic tag;
  logic confirm;
  logic close_command;

  assign oldest_unconfirmed = open_epoch - 3'(unconfirmed);
  assign visibility = in_valid && (in_kind == KIND_VISIBILITY);
  assign place = visibility && !in_drop;
  assign tag = in_valid && (in_kind != KIND_VISIBILITY);
  assign confirm = tag && (in_epoch == oldest_unconfirmed);
  assign close_command = confirm && (unconfirmed == 2'd0);

  // Tile lookup
  logic [15:0] match;
  logic [15:0] below;
  logic [15:0] slot_full;
  logic        hit;
  logic        hit_full;
  logic [5:0]  hit_tail;
  logic [3:0]  hit_fill;

  always_comb begin
    hit_tail = 6'd0;
    hit_fill = 4'd0;
    for (int i = 0; i < 16; i++) begin
      match[i] = slot_valid[i] && (slot_tile[i] == in_tile);
      below[i] = slot_valid[i] && (slot_tile[i] < in_tile);
      slot_full[i] = &slot_fill[i];
      hit_tail = hit_tail | (match[i] ? slot_tail[i] : 6'd0);
      hit_fill = hit_fill | (match[i] ? slot_fill[i] : 4'd0);
    end
  end

  assign hit = |match;
  assign hit_full = |(match & slot_full);

  // Decision
  logic need_chunk;
  logic overflow;
  logic take;
  logic open_bucket;
  logic bump;
  logic extend;
  logic close_epoch;
  logic [5:0] write_chunk;
  logic [3:0] write_offset;

  assign need_chunk = !hit || hit_full;
  assign overflow = place && ((!hit && slot_valid[15]) || (need_chunk && epoch_chunks[5]));
  assign take = place && need_chunk;
  assign open_bucket = place && !hit && !overflow;
  assign bump = place && hit && !overflow;
  assign extend = bump && hit_full;
  assign close_epoch = close_command || overflow;
  assign write_chunk = need_chunk ? spare_chunk : hit_tail;
  assign write_offset = need_chunk ? 4'd0 : hit_fill + 4'd1;

  // Directory slots, kept sorted by inserting a new tile at its place and moving the higher ones up.
  // The data of a slot is chosen from its own compare results alone, and the late decisions only reach its clock
  // gate, which keeps the fan-out of the decision off the slot registers.
  for (genvar i = 0; i < 16; i++) begin : g_slot
    localparam int PREVIOUS = (i == 0) ? 0 : i - 1;

    logic        previous_below;
    logic        previous_valid;
    logic        load_new;
    logic        load_shift;
    logic        load_bump;
    logic        select_bump;
    logic        select_new;
    logic        slot_clk;
    logic [13:0] tile;
    logic [5:0]  head;
    logic [5:0]  tail;
    logic [3:0]  fill;

    assign previous_below = (i == 0) ? 1'b1 : below[PREVIOUS];
    assign previous_valid = (i == 0) ? 1'b0 : slot_valid[PREVIOUS];
    assign load_new = (open_bucket && !below[i] && previous_below) || ((i == 0) && overflow);
    assign load_shift = open_bucket && previous_valid && !previous_below;
    assign load_bump = bump && match[i];

    // Slot 0 never takes a moved slot, but takes the new bucket on an overflow, which on a match can only be the
    // chunk limit
    assign select_bump = (i == 0) ? (match[i] && !(slot_full[i] && epoch_chunks[5])) : match[i];
    assign select_new = (i == 0) ? 1'b1 : (!below[i] && previous_below);

    grd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load_new || load_shift || load_bump),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (select_bump) begin
        if (slot_full[i]) begin
          tail <= spare_chunk;
        end
        fill <= fill + 4'd1;
      end else if (select_new) begin
        tile <= in_tile;
        head <= spare_chunk;
        tail <= spare_chunk;
        fill <= 4'd0;
      end else begin
        tile <= slot_tile[PREVIOUS];
        head <= slot_head[PREVIOUS];
        tail <= slot_tail[PREVIOUS];
        fill <= slot_fill[PREVIOUS];
      end
    end

    assign slot_tile[i] = tile;
    assign slot_head[i] = head;
    assign slot_tail[i] = tail;
    assign slot_fill[i] = fill;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 16'd0;
      epoch_chunks <= 6'd0;
      open_epoch <= 3'd0;
    end else begin
      if (overflow) begin
        slot_valid <= 16'd1;
        epoch_chunks <= 6'd1;
      end else if (close_command) begin
        slot_valid <= 16'd0;
        epoch_chunks <= 6'd0;
      end else begin
        if (open_bucket) begin
          slot_valid <= {slot_valid[14:0], 1'b1};
        end
        if (take) begin
          epoch_chunks <= epoch_chunks + 6'd1;
        end
      end
      if (close_epoch) begin
        open_epoch <= open_epoch + 3'd1;
      end
    end
  end

  // Epochs closed by an overflow and still waiting for their tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unconfirmed <= 2'd0;
    end else if (overflow) begin
      unconfirmed <= unconfirmed + 2'd1;
    end else if (confirm && !close_command) begin
      unconfirmed <= unconfirmed - 2'd1;
    end
  end

  // Free list
  logic       release_valid;
  logic [5:0] release_chunk;

  grd_sorter_free u_free (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (take),
    .release_valid (release_valid),
    .release_chunk (release_chunk),
    .spare_valid   (spare_valid),
    .spare_chunk   (spare_chunk),
    .free_chunks   (free_chunks)
  );

  // Closed directories
  logic [2:0][95:0] closed_heads;
  logic [2:0][15:0] closed_buckets;
  logic [1:0]       closed_write_pointer;
  logic [1:0]       closed_read_pointer;
  logic [1:0]       closed_count;
  logic             closed_pop;

  for (genvar k = 0; k < 3; k++) begin : g_closed
    logic        closed_clk;
    logic [95:0] heads;
    logic [15:0] buckets;

    grd_clock_gate u_closed_gate (
      .clk         (clk),
      .enable      (close_epoch && (closed_write_pointer == 2'(k))),
      .test_enable (test_mode),
      .gated_clk   (closed_clk)
    );

    always_ff @(posedge closed_clk) begin
      heads <= slot_head;
      buckets <= slot_valid;
    end

    assign closed_heads[k] = heads;
    assign closed_buckets[k] = buckets;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_write_pointer <= 2'd0;
      closed_read_pointer <= 2'd0;
      closed_count <= 2'd0;
    end else begin
      if (close_epoch) begin
        closed_write_pointer <= (closed_write_pointer == 2'd2) ? 2'd0 : closed_write_pointer + 2'd1;
      end
      if (closed_pop) begin
        closed_read_pointer <= (closed_read_pointer == 2'd2) ? 2'd0 : closed_read_pointer + 2'd1;
      end
      closed_count <= closed_count + 2'(close_epoch) - 2'(closed_pop);
    end
  end

  // Stage 2 registers
  logic        s1_write;
  logic        s1_extend;
  logic        s1_retire;
  logic        s1_drop;
  logic        s1_overflow;
  logic [5:0]  s1_chunk;
  logic [3:0]  s1_offset;
  logic [5:0]  s1_old_tail;
  logic [2:0]  s1_epoch;
  logic [63:0] s1_data;
  logic        s1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_write <= 1'b0;
      s1_extend <= 1'b0;
      s1_retire <= 1'b0;
      s1_drop <= 1'b0;
      s1_overflow <= 1'b0;
    end else begin
      s1_write <= place;
      s1_extend <= extend;
      s1_retire <= visibility;
      s1_drop <= visibility && in_drop;
      s1_overflow <= overflow;
    end
  end

  grd_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (place),
    .test_enable (test_mode),
    .gated_clk   (s1_clk)
  );

  // The tile rides in the spare entry bits, so the reader needs no tile table
  always_ff @(posedge s1_clk) begin
    s1_chunk <= write_chunk;
    s1_offset <= write_offset;
    s1_old_tail <= hit_tail;
    s1_epoch <= open_epoch;
    s1_data <= {in_tile, in_entry};
  end

  // Chunk links: a tail chunk holds its fill, any other the next chunk of its bucket
  logic [63:0][6:0] link;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (s1_extend && (s1_old_tail == 6'(c))) begin
        link[c] <= {1'b0, s1_chunk};
      end else if (s1_write && (s1_chunk == 6'(c))) begin
        link[c] <= {3'b100, s1_offset};
      end
    end
  end

  // Bank access: writes first, a read takes a bank that is not written
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic        read_request;
  logic        read_grant;
  logic [1:0]  read_bank;
  logic [7:0]  read_address;
  logic [5:0]  link_chunk;
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [3:0][7:0]  bank_address;
  logic [63:0] bank_data;
  logic [3:0][63:0] bank_read;
  logic        bank_data_clk;

  assign write_bank = s1_offset[1:0];
  assign write_address = {s1_chunk, s1_offset[3:2]};
  assign read_grant = read_request && !(s1_write && (write_bank == read_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
      retire <= 1'b0;
      dropped <= 1'b0;
      overflow_valid <= 1'b0;
      overflow_epoch <= 3'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= (s1_write && (write_bank == 2'(b))) || (read_grant && (read_bank == 2'(b)));
        bank_write[b] <= s1_write && (write_bank == 2'(b));
      end
      retire <= s1_retire;
      dropped <= s1_drop;
      overflow_valid <= s1_overflow;
      if (s1_overflow) begin
        overflow_epoch <= s1_epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_address[b] <= (s1_write && (write_bank == 2'(b))) ? write_address : read_address;
    end
  end

  grd_clock_gate u_bank_data_gate (
    .clk         (clk),
    .enable      (s1_write),
    .test_enable (test_mode),
    .gated_clk   (bank_data_clk)
  );

  always_ff @(posedge bank_data_clk) begin
    bank_data <= s1_data;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    grd_sram u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_data),
      .read_data  (bank_read[b])
    );
  end

  // Reader
  grd_sorter_reader u_reader (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .closed_pending (closed_count != unconfirmed),
    .closed_heads   (closed_heads[closed_read_pointer]),
    .closed_buckets (closed_buckets[closed_read_pointer]),
    .closed_pop     (closed_pop),
    .link_chunk     (link_chunk),
    .link_data      (link[link_chunk]),
    .read_request   (read_request),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .release_valid  (release_valid),
    .release_chunk  (release_chunk),
    .bank_data      (bank_read),
    .sv_valid       (sv_valid),
    .sv_empty       (sv_empty),
    .sv_entry       (sv_entry),
    .sv_first       (sv_first),
    .sv_last        (sv_last),
    .sv_tile        (sv_tile),
    .sv_epoch_last  (sv_epoch_last),
    .sv_ready       (sv_ready)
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      // Admission leaves a chunk for every visibility inside the slice
      assert (!take || spare_valid);

      // The slice holds the open epoch and three closed ones
      assert (!(close_epoch && !closed_pop && (closed_count == 2'd3)));

      // A placed visibility retires in the cycle its entry is at the bank pins
      assert ((retire && !dropped) == (|bank_write));

      // Tags arrive in epoch order, one per epoch
      assert (!tag || confirm);
    end
  end

endmodule
