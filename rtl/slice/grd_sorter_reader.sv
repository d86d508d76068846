// Bucket reader: streams the closed epochs to the gridder through a two-entry read-ahead buffer.
// It walks each bucket of the oldest closed epoch in directory order, which is tile order, and follows the chunk
// links from a copy of the current chunk's link taken in the cycle after the walk reaches that chunk. A read is
// issued only when the buffer has room for it and the sorter does not write that bank, and each chunk goes back to
// the free list once its last entry has been read.
module grd_sorter_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         closed_pending,
  input  logic [95:0]  closed_heads,
  input  logic [15:0]  closed_buckets,
  output logic         closed_pop,
  output logic [5:0]   link_chunk,
  input  logic [6:0]   link_data,
  output logic         read_request,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  output logic         release_valid,
  output logic [5:0]   release_chunk,
  input  logic [255:0] bank_data,
  output logic         sv_valid,
  output logic         sv_empty,
  output logic [63:0]  sv_entry,
  output logic         sv_first,
  output logic         sv_last,
  output logic [13:0]  sv_tile,
  output logic         sv_epoch_last,
  input  logic         sv_ready
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN
  } state_t;

  state_t state;
  logic [3:0] bucket;
  logic [5:0] chunk;
  logic [3:0] offset;
  logic       first;

  // Read tags: issued (bank pins) and returning (bank output)
  logic       sent_valid;
  logic       sent_empty;
  logic       sent_first;
  logic       sent_last;
  logic       sent_epoch_last;
  logic [1:0] sent_bank;
  logic       back_valid;
  logic       back_empty;
  logic       back_first;
  logic       back_last;
  logic       back_epoch_last;
  logic [1:0] back_bank;

  // Read-ahead buffer
  logic [1:0][67:0] buffer;
  logic [1:0]  buffer_count;
  logic        buffer_write_pointer;
  logic        buffer_read_pointer;
  logic        buffer_take;
  logic        room;

  assign buffer_take = sv_valid && sv_ready;
  assign room = (3'(buffer_count) + 3'(sent_valid) + 3'(back_valid)) < 3'd2;

  // Current chunk and bucket
  logic       link_valid;
  logic [6:0] link;
  logic       chunk_last;
  logic [3:0] chunk_fill;
  logic [5:0] chunk_next;
  logic       entry_last;
  logic       next_bucket_present;
  logic       more_buckets;
  logic       empty_epoch;
  logic       token;

  assign link_chunk = chunk;
  assign chunk_last = link[6];
  assign chunk_fill = link[3:0];
  assign chunk_next = link[5:0];
  assign entry_last = chunk_last && (offset == chunk_fill);
  assign next_bucket_present = (bucket != 4'd15) && closed_buckets[bucket + 4'd1];
  assign empty_epoch = !closed_buckets[0];
  assign token = (state == START) && empty_epoch && room;

  assign read_request = (state == RUN) && link_valid && room;
  assign read_bank = offset[1:0];
  assign read_address = {chunk, offset[3:2]};

  assign release_valid = read_grant && (entry_last || (offset == 4'd15));
  assign release_chunk = chunk;
  assign closed_pop = token || (read_grant && entry_last && !more_buckets);

  // Link of the current chunk
  always_ff @(posedge clk) begin
    if (!link_valid) begin
      link <= link_data;
    end
  end

  // Walk
  // The last bank and link writes of an epoch land within two cycles of its close. IDLE, START and the link copy
  // take three cycles before the first read, so the reader never overtakes them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bucket <= 4'd0;
      chunk <= 6'd0;
      offset <= 4'd0;
      first <= 1'b0;
      link_valid <= 1'b0;
      more_buckets <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          bucket <= 4'd0;
          if (closed_pending) begin
            state <= START;
          end
        end
        START: begin
          if (empty_epoch) begin
            if (room) begin
              state <= IDLE;
            end
          end else begin
            chunk <= closed_heads[6*bucket +: 6];
            offset <= 4'd0;
            first <= 1'b1;
            link_valid <= 1'b0;
            more_buckets <= next_bucket_present;
            state <= RUN;
          end
        end
        default: begin
          if (!link_valid) begin
            link_valid <= 1'b1;
          end else if (read_grant) begin
            first <= 1'b0;
            if (entry_last) begin
              bucket <= bucket + 4'd1;
              if (more_buckets) begin
                state <= START;
              end else begin
                state <= IDLE;
              end
            end else if (offset == 4'd15) begin
              chunk <= chunk_next;
              offset <= 4'd0;
              link_valid <= 1'b0;
            end else begin
              offset <= offset + 4'd1;
            end
          end
        end
      endcase
    end
  end

  // Tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      sent_valid <= read_grant || token;
      back_valid <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_empty <= token;
    sent_first <= first;
    sent_last <= entry_last;
    sent_epoch_last <= token || !more_buckets;
    sent_bank <= offset[1:0];
    back_empty <= sent_empty;
    back_first <= sent_first;
    back_last <= sent_last;
    back_epoch_last <= sent_epoch_last;
    back_bank <= sent_bank;
  end

  // Buffer entries take the bank output straight from the macro pins
  logic [63:0] returned;

  assign returned = back_empty ? 64'd0 : bank_data[64*back_bank +: 64];

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic        buffer_clk;
    logic [67:0] stored;

    grd_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (back_valid && (buffer_write_pointer == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      stored <= {back_empty, back_first, back_last, back_epoch_last, returned};
    end

    assign buffer[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
    end else begin
      if (back_valid) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (buffer_take) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
      buffer_count <= buffer_count + 2'(back_valid) - 2'(buffer_take);
    end
  end

  // Stream
  logic [67:0] head;

  assign head = buffer[buffer_read_pointer];
  assign sv_valid = (buffer_count != 2'd0);
  assign sv_empty = head[67];
  assign sv_first = head[66];
  assign sv_last = head[65];
  assign sv_epoch_last = head[64];
  assign sv_tile = head[63:50];
  assign sv_entry = {14'd0, head[49:0]};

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
      assert (!read_grant || read_request);
      assert (!(back_valid && (buffer_count == 2'd2)));
    end
  end

endmodule
