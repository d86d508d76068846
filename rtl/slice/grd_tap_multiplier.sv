// Two-stage signed multiply by a Q1.15 coefficient, floor-scaled by 2^15
//
// The first stage forms one row per coefficient bit and reduces the 17 rows to a sum and a
// carry vector in six levels of carry-save adders. The second stage adds the two vectors.
// Each row is kept unsigned by inverting its sign bit, and one constant row corrects for
// that. The row of the coefficient sign bit is subtracted as ~operand plus one.
module grd_tap_multiplier #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] operand,
  input  logic signed [15:0]      coeff,
  output logic signed [16:0]      product
);

  localparam int FULL = WIDTH + 16;

  logic [FULL-1:0] rows [17];
  logic [FULL-1:0] level1 [12];
  logic [FULL-1:0] level2 [8];
  logic [FULL-1:0] level3 [6];
  logic [FULL-1:0] level4 [4];
  logic [FULL-1:0] level5 [3];
  logic [FULL-1:0] level6 [2];
  logic [FULL-1:0] sum_row;
  logic [FULL-1:0] carry_row;
  logic [FULL-1:0] full_product;

  function automatic logic [2*FULL-1:0] compress(
    input logic [FULL-1:0] a,
    input logic [FULL-1:0] b,
    input logic [FULL-1:0] c
  );
    logic [FULL-1:0] sum;
    logic [FULL-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Partial product rows
  for (genvar k = 0; k < 16; k++) begin : g_row
    logic [WIDTH-1:0] selected;

    if (k == 15) begin : g_sign
      assign selected = coeff[k] ? ~operand : '0;
    end else begin : g_magnitude
      assign selected = coeff[k] ? operand : '0;
    end

    assign rows[k] = FULL'({~selected[WIDTH-1], selected[WIDTH-2:0]}) << k;
  end

  // Sign-bit correction, and the +1 of the subtracted row
  assign rows[16] = (FULL'(1) << (WIDTH + 15)) + (FULL'(1) << (WIDTH - 1)) + (FULL'(coeff[15]) << 15);

  // Carry-save tree, 17 rows to 2
  for (genvar g = 0; g < 5; g++) begin : g_level1
    assign {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end
  assign level1[10] = rows[15];
  assign level1[11] = rows[16];

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

  always_ff @(posedge clk) begin
    sum_row <= level6[0];
    carry_row <= level6[1];
  end

  // Final add; the caller registers the result
  assign full_product = sum_row + carry_row;
  assign product = 17'(full_product >> 15);

endmodule
