// Tap contributions for the two cells of each gridding cycle
//
// We keep the visibility's u and v kernel rows in coefficient registers. Once per row one
// multiplier scales the real and then the imaginary sample by the row's v coefficient (tr,
// ti), and every cycle four multipliers scale tr and ti by the u coefficients of the even
// and the odd cell. Each multiply takes two stages, so a contribution is ready two cycles
// after its read was issued, in time for the sum stage of the read-modify-write.
module grd_tap_pipeline (
  input  logic         clk,
  input  logic         test_mode,

  input  logic [127:0] u_coeffs,
  input  logic [127:0] v_coeffs,
  input  logic         v_load,
  input  logic         u_load,

  input  logic         sample_load,
  input  logic [31:0]  sample,

  input  logic         kv_load,
  input  logic [2:0]   kv_row,
  input  logic         operand_load,
  input  logic         operand_imag,
  input  logic         row_multiply,
  input  logic         row_stage,
  input  logic         row_load,

  input  logic         ku_load,
  input  logic [1:0]   ku_pair,
  input  logic         ku_swap,
  input  logic         tap_multiply,
  input  logic         tap_load,

  output logic [33:0]  contribution_even,
  output logic [33:0]  contribution_odd
);

  logic        v_clk;
  logic        u_clk;
  logic        sample_clk;
  logic        kv_clk;
  logic        operand_clk;
  logic        row_multiply_clk;
  logic        row_stage_clk;
  logic        row_clk;
  logic        ku_clk;
  logic        tap_multiply_clk;
  logic        tap_clk;

  logic [127:0] v_coeff_row;
  logic [127:0] u_coeff_row;
  logic [31:0]  sample_value;
  logic [15:0]  kv;
  logic [15:0]  row_operand;
  logic [16:0]  row_product;
  logic [16:0]  row_real_staged;
  logic [16:0]  row_real;
  logic [16:0]  row_imag;
  logic [15:0]  ku_low;
  logic [15:0]  ku_high;
  logic [15:0]  ku_even;
  logic [15:0]  ku_odd;
  logic [16:0]  even_real_product;
  logic [16:0]  even_imag_product;
  logic [16:0]  odd_real_product;
  logic [16:0]  odd_imag_product;

  // Clock gates
  grd_clock_gate u_gate_v (
    .clk         (clk),
    .enable      (v_load),
    .test_enable (test_mode),
    .gated_clk   (v_clk)
  );

  grd_clock_gate u_gate_u (
    .clk         (clk),
    .enable      (u_load),
    .test_enable (test_mode),
    .gated_clk   (u_clk)
  );

  grd_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  grd_clock_gate u_gate_kv (
    .clk         (clk),
    .enable      (kv_load),
    .test_enable (test_mode),
    .gated_clk   (kv_clk)
  );

  grd_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  grd_clock_gate u_gate_row_multiply (
    .clk         (clk),
    .enable      (row_multiply),
    .test_enable (test_mode),
    .gated_clk   (row_multiply_clk)
  );

  grd_clock_gate u_gate_row_stage (
    .clk         (clk),
    .enable      (row_stage),
    .test_enable (test_mode),
    .gated_clk   (row_stage_clk)
  );

  grd_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  grd_clock_gate u_gate_ku (
    .clk         (clk),
    .enable      (ku_load),
    .test_enable (test_mode),
    .gated_clk   (ku_clk)
  );

  grd_clock_gate u_gate_tap_multiply (
    .clk         (clk),
    .enable      (tap_multiply),
    .test_enable (test_mode),
    .gated_clk   (tap_multiply_clk)
  );

  grd_clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (test_mode),
    .gated_clk   (tap_clk)
  );

  // Coefficient and sample registers
  always_ff @(posedge v_clk) begin
    v_coeff_row <= v_coeffs;
  end

  always_ff @(posedge u_clk) begin
    u_coeff_row <= u_coeffs;
  end

  always_ff @(posedge sample_clk) begin
    sample_value <= sample;
  end

  always_ff @(posedge kv_clk) begin
    kv <= v_coeff_row[16*kv_row +: 16];
  end

  // Row products: tr, then ti one cycle later
  always_ff @(posedge operand_clk) begin
    row_operand <= operand_imag ? sample_value[31:16] : sample_value[15:0];
  end

  grd_tap_multiplier #(
    .WIDTH (16)
  ) u_row_multiplier (
    .clk     (row_multiply_clk),
    .operand (row_operand),
    .coeff   (kv),
    .product (row_product)
  );

  always_ff @(posedge row_stage_clk) begin
    row_real_staged <= row_product;
  end

  always_ff @(posedge row_clk) begin
    row_real <= row_real_staged;
    row_imag <= row_product;
  end

  // u coefficients of the cycle. An odd ou puts tap 2m+1 in the even cell.
  assign ku_low = u_coeff_row[32*ku_pair +: 16];
  assign ku_high = u_coeff_row[32*ku_pair + 16 +: 16];

  always_ff @(posedge ku_clk) begin
    ku_even <= ku_swap ? ku_high : ku_low;
    ku_odd <= ku_swap ? ku_low : ku_high;
  end

  // Cell products cr and ci
  grd_tap_multiplier #(
    .WIDTH (17)
  ) u_even_real (
    .clk     (tap_multiply_clk),
    .operand (row_real),
    .coeff   (ku_even),
    .product (even_real_product)
  );

  grd_tap_multiplier #(
    .WIDTH (17)
  ) u_even_imag (
    .clk     (tap_multiply_clk),
    .operand (row_imag),
    .coeff   (ku_even),
    .product (even_imag_product)
  );

  grd_tap_multiplier #(
    .WIDTH (17)
  ) u_odd_real (
    .clk     (tap_multiply_clk),
    .operand (row_real),
    .coeff   (ku_odd),
    .product (odd_real_product)
  );

  grd_tap_multiplier #(
    .WIDTH (17)
  ) u_odd_imag (
    .clk     (tap_multiply_clk),
    .operand (row_imag),
    .coeff   (ku_odd),
    .product (odd_imag_product)
  );

  // Contribution registers, read by the sum stage
  always_ff @(posedge tap_clk) begin
    contribution_even <= {even_imag_product, even_real_product};
    contribution_odd <= {odd_imag_product, odd_real_product};
  end

endmodule
