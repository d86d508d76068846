// Tiler: scales u and v by the channel scale and finds tile, offset and phase.
// No stage propagates a carry through the whole product. The first stage reduces the 18 rows of each 24 x 18 product,
// with the grid offset as a nineteenth row, to a carry-save pair, and the second adds the pair with a parallel-prefix
// adder. The third stage tests for off-grid positions, divides the cell index by 24 and builds the bucket entry.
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

  localparam int WIDTH = 44;
  localparam int ROWS = 19;
  localparam int LEVELS = 6;

  // Three-input carry-save step, {carry, sum}
  function automatic logic [2*WIDTH-1:0] compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    logic [WIDTH-2:0] carry;
    carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    compress = {carry, 1'b0, a ^ b ^ c};
  endfunction

  // Rows left after a number of carry-save levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    rows_after = count;
  endfunction

  // Kogge-Stone sum, modulo 2^WIDTH
  function automatic logic [WIDTH-1:0] prefix_add(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < WIDTH; span = 2 * span) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    prefix_add = a ^ b ^ {generate_bits[WIDTH-2:0], 1'b0};
  endfunction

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
  // gu = ((u * S) >>> 16) + 1536 * 256 is one sum with the offset moved up by 16 bits. Row k of the product is
  // S[k] * u << k with its sign bit u[23] & S[k] inverted, so that every row is unsigned, and the offset row takes
  // away 2^(23+k) for each row to make up for it. The tree has six levels of carry-save steps.
  localparam logic [WIDTH-1:0] SIGN_WEIGHTS = ((WIDTH'(1) << 18) - WIDTH'(1)) << 23;
  localparam logic [WIDTH-1:0] GRID_OFFSET = (WIDTH'(393216) << 16) - SIGN_WEIGHTS;

  logic [1:0][WIDTH-1:0] product_sum;
  logic [1:0][WIDTH-1:0] product_carry;

  for (genvar a = 0; a < 2; a++) begin : g_product
    logic [23:0]      coordinate;
    logic [WIDTH-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;

    assign coordinate = (a == 0) ? in_u : in_v;

    for (genvar k = 0; k < 18; k++) begin : g_row
      assign tree[0][k] = WIDTH'({!(coordinate[23] && scale[k]), coordinate[22:0] & {23{scale[k]}}}) << k;
    end

    assign tree[0][18] = GRID_OFFSET;

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int IN = rows_after(l);
      localparam int OUT = rows_after(l + 1);

      for (genvar j = 0; j < IN / 3; j++) begin : g_step
        assign {tree[l+1][2*j+1], tree[l+1][2*j]} = compress(tree[l][3*j], tree[l][3*j+1], tree[l][3*j+2]);
      end

      for (genvar j = 3 * (IN / 3); j < IN; j++) begin : g_pass
        assign tree[l+1][j - IN / 3] = tree[l][j];
      end

      for (genvar j = OUT; j < ROWS; j++) begin : g_unused
        assign tree[l+1][j] = '0;
      end
    end

    always_ff @(posedge multiply_clk) begin
      product_sum[a] <= tree[LEVELS][0];
      product_carry[a] <= tree[LEVELS][1];
    end
  end

  logic [1:0]  multiply_kind;
  logic [2:0]  multiply_epoch;
  logic [31:0] multiply_sample;

  always_ff @(posedge multiply_clk) begin
    multiply_kind <= in_kind;
    multiply_epoch <= in_epoch;
    multiply_sample <= in_sample;
  end

  // Stage 2: carry propagation
  logic [1:0][WIDTH-1:0] total;
  logic [1:0][27:0]      grid;

  for (genvar a = 0; a < 2; a++) begin : g_sum
    assign total[a] = prefix_add(product_sum[a], product_carry[a]);
    assign grid[a] = total[a][WIDTH-1:16];
  end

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
    u_cell <= grid[0][19:8];
    v_cell <= grid[1][19:8];
    u_fraction <= grid[0][7:0];
    v_fraction <= grid[1][7:0];
    u_above <= grid[0][27:20];
    v_above <= grid[1][27:20];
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
  logic [6:0]  u_tile;
  logic [6:0]  v_tile;
  logic [4:0]  u_remainder;
  logic [4:0]  v_remainder;
  logic [4:0]  u_offset;
  logic [4:0]  v_offset;
  logic [3:0]  u_phase;
  logic [3:0]  v_phase;

  assign u_tile = 7'((u_cell[11:3] * 17'd171) >> 9);
  assign v_tile = 7'((v_cell[11:3] * 17'd171) >> 9);

  // Only the low 5 bits of x - 24 * t are needed, since the remainder is below 24
  assign u_remainder = u_cell[4:0] - 5'({u_tile, 4'd0} + {u_tile, 3'd0});
  assign v_remainder = v_cell[4:0] - 5'({v_tile, 4'd0} + {v_tile, 3'd0});
  assign u_offset = u_remainder + 5'd1;
  assign v_offset = v_remainder + 5'd1;

  assign u_phase = 4'((13'(u_fraction) * 13'(PHASES)) >> 8);
  assign v_phase = 4'((13'(v_fraction) * 13'(PHASES)) >> 8);

  always_ff @(posedge tile_clk) begin
    out_kind <= sum_kind;
    out_epoch <= sum_epoch;
    out_drop <= !(u_inside && v_inside);
    out_tile <= {v_tile, u_tile};
    out_entry <= {v_phase, u_phase, v_offset, u_offset, sum_sample};
  end

endmodule
