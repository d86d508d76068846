// Tiler: scales u and v by the channel scale and finds tile, offset and phase.
// The 24 x 18 products are split at scale bit 9 and summed in the second stage, which also adds the grid offset.
// The third stage tests for off-grid positions, divides the cell index by 24 and builds the bucket entry.
module grd_tiler #(
  parameter int PHASES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [17:0] scale,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [2:0]  in_epoch,
  input  logic [23:0] in_u,
  input  logic [23:0] in_v,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic [2:0]  out_epoch,
  output logic        out_drop,
  output logic [13:0] out_tile,
  output logic [49:0] out_entry
);

  // Stage clocks
  logic multiply_clk;
  logic sum_clk;
  logic tile_clk;
  logic multiply_valid;
  logic sum_valid;

  grd_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gated_clk   (multiply_clk)
  );

  grd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  grd_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_mode),
    .gated_clk   (tile_clk)
  );

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      multiply_valid <= in_valid;
      sum_valid <= multiply_valid;
      out_valid <= sum_valid;
    end
  end

  // Stage 1: partial products
  logic signed [33:0] u_low_product;
  logic signed [33:0] u_high_product;
  logic signed [33:0] v_low_product;
  logic signed [33:0] v_high_product;
  logic [1:0]  multiply_kind;
  logic [2:0]  multiply_epoch;
  logic [31:0] multiply_sample;

  always_ff @(posedge multiply_clk) begin
    u_low_product <= $signed(in_u) * $signed({1'b0, scale[8:0]});
    u_high_product <= $signed(in_u) * $signed({1'b0, scale[17:9]});
    v_low_product <= $signed(in_v) * $signed({1'b0, scale[8:0]});
    v_high_product <= $signed(in_v) * $signed({1'b0, scale[17:9]});
    multiply_kind <= in_kind;
    multiply_epoch <= in_epoch;
    multiply_sample <= in_sample;
  end

  // Stage 2: sum and grid offset
  // gu = ((u * S) >>> 16) + 1536 * 256, done as one sum with the offset moved up by 16 bits
  localparam logic signed [43:0] GRID_OFFSET = 44'sd393216 <<< 16;

  logic signed [43:0] u_sum;
  logic signed [43:0] v_sum;
  logic [27:0] u_grid;
  logic [27:0] v_grid;
  assign u_sum = 44'(u_low_product) + (44'(u_high_product) <<< 9) + GRID_OFFSET;
  assign v_sum = 44'(v_low_product) + (44'(v_high_product) <<< 9) + GRID_OFFSET;
  assign u_grid = u_sum[43:16];
  assign v_grid = v_sum[43:16];

  logic [11:0] u_cell;
  logic [11:0] v_cell;
  logic [7:0]  u_fraction;
  logic [7:0]  v_fraction;
  logic [7:0]  u_above;
  logic [7:0]  v_above;
  logic [1:0]  sum_kind;
  logic [2:0]  sum_epoch;
  logic [31:0] sum_sample;

  always_ff @(posedge sum_clk) begin
    u_cell <= u_grid[19:8];
    v_cell <= v_grid[19:8];
    u_fraction <= u_grid[7:0];
    v_fraction <= v_grid[7:0];
    u_above <= u_grid[27:20];
    v_above <= v_grid[27:20];
    sum_kind <= multiply_kind;
    sum_epoch <= multiply_epoch;
    sum_sample <= multiply_sample;
  end

  // Stage 3: off-grid test, tile, offset and phase
  // 0 <= g < 3072 * 256 = 3 << 18
  logic u_inside;
  logic v_inside;

  assign u_inside = (u_above == 8'd0) && !(u_cell[11] && u_cell[10]);
  assign v_inside = (v_above == 8'd0) && !(v_cell[11] && v_cell[10]);

  // x / 24 = (x >> 3) / 3, and (y * 171) >> 9 equals y / 3 for every y below 384
  logic [16:0] u_third;
  logic [16:0] v_third;
  logic [6:0]  u_tile;
  logic [6:0]  v_tile;
  logic [4:0]  u_remainder;
  logic [4:0]  v_remainder;
  logic [4:0]  u_offset;
  logic [4:0]  v_offset;
  logic [12:0] u_scaled_phase;
  logic [12:0] v_scaled_phase;
  logic [3:0]  u_phase;
  logic [3:0]  v_phase;

  assign u_third = u_cell[11:3] * 17'd171;
  assign v_third = v_cell[11:3] * 17'd171;
  assign u_tile = u_third[15:9];
  assign v_tile = v_third[15:9];

  // Only the low 5 bits of x - 24 * t are needed, since the remainder is below 24
  assign u_remainder = u_cell[4:0] - 5'({u_tile, 4'd0} + {u_tile, 3'd0});
  assign v_remainder = v_cell[4:0] - 5'({v_tile, 4'd0} + {v_tile, 3'd0});
  assign u_offset = u_remainder + 5'd1;
  assign v_offset = v_remainder + 5'd1;

  assign u_scaled_phase = 13'(u_fraction) * 13'(PHASES);
  assign v_scaled_phase = 13'(v_fraction) * 13'(PHASES);
  assign u_phase = u_scaled_phase[11:8];
  assign v_phase = v_scaled_phase[11:8];

  always_ff @(posedge tile_clk) begin
    out_kind <= sum_kind;
    out_epoch <= sum_epoch;
    out_drop <= !(u_inside && v_inside);
    out_tile <= {v_tile, u_tile};
    out_entry <= {v_phase, u_phase, v_offset, u_offset, sum_sample};
  end

endmodule
