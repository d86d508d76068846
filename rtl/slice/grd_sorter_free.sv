// Chunk free list: a bitmap, with up to three chunks taken out ahead into a short spare queue.
// The bitmap refills the queue from registered state only, so the sorter's late take decision reaches just the
// queue and never the 64-bit map. One refill a cycle keeps up with one take a cycle. A released chunk waits a
// cycle in a register before it reaches the map and the count, to keep the reader's decision off the 64-bit update.
module grd_sorter_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic       release_valid,
  input  logic [5:0] release_chunk,
  output logic       spare_valid,
  output logic [5:0] spare_chunk,
  output logic [6:0] free_chunks
);

  logic [63:0]     free_map;
  logic [7:0]      group_any;
  logic [7:0][2:0] group_lowest;
  logic [2:0]      lowest_group;
  logic [5:0]      lowest;
  logic [63:0]     lowest_mask;
  logic [63:0]     release_mask;
  logic            returned_valid;
  logic [5:0]      returned_chunk;
  logic            refill;
  logic [2:0][5:0] spare;
  logic [1:0]      spare_count;
  logic [1:0]      append_position;

  // Lowest free chunk, in two levels of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_map[8*g +: 8];
      group_lowest[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (free_map[8*g + b]) begin
          group_lowest[g] = 3'(b);
        end
      end
    end
    lowest_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        lowest_group = 3'(g);
      end
    end
  end

  assign lowest = {lowest_group, group_lowest[lowest_group]};
  assign lowest_mask = 64'd1 << lowest;
  assign release_mask = returned_valid ? (64'd1 << returned_chunk) : 64'd0;
  assign refill = (spare_count != 2'd3) && (|group_any);
  assign append_position = spare_count - 2'(take);

  // Released chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_chunk <= release_chunk;
  end

  // Map and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_count <= 2'd0;
      free_chunks <= 7'd64;
    end else begin
      free_map <= (free_map & ~(refill ? lowest_mask : 64'd0)) | release_mask;
      spare_count <= spare_count - 2'(take) + 2'(refill);
      free_chunks <= free_chunks - 7'(take) + 7'(returned_valid);
    end
  end

  // Spare queue, head first
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (refill && (append_position == 2'(k))) begin
        spare[k] <= lowest;
      end else if (take && (k < 2)) begin
        spare[k] <= spare[(k < 2) ? k + 1 : k];
      end
    end
  end

  assign spare_valid = (spare_count != 2'd0);
  assign spare_chunk = spare[0];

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
      assert (!returned_valid || !free_map[returned_chunk]);
    end
  end

endmodule
