// Separable kernel tables (u and v) with their staging row
module grd_kernel #(
  parameter int PHASES = 8
) (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         stage_write,
  input  logic [1:0]   stage_word,
  input  logic [31:0]  stage_data,
  input  logic         commit,
  input  logic         commit_table,
  input  logic [3:0]   commit_row,

  input  logic [1:0]   read_table,
  input  logic [3:0]   read_row,
  input  logic [1:0]   read_word,
  output logic [31:0]  read_data,

  input  logic [3:0]   u_row,
  input  logic [3:0]   v_row,
  output logic [127:0] u_coeffs,
  output logic [127:0] v_coeffs
);

  logic [127:0] staging_row;
  logic [127:0] u_rows [PHASES];
  logic [127:0] v_rows [PHASES];
  logic [127:0] u_read_row;
  logic [127:0] v_read_row;

  // Staging row, one gated word at a time
  for (genvar w = 0; w < 4; w++) begin : g_stage
    logic       word_enable;
    logic       word_clk;
    logic [31:0] word;

    assign word_enable = stage_write && (stage_word == 2'(w));

    grd_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= stage_data;
    end

    assign staging_row[32*w +: 32] = word;
  end

  // Table rows, each copied whole from the staging row on commit
  for (genvar p = 0; p < PHASES; p++) begin : g_row
    logic         u_enable;
    logic         v_enable;
    logic         u_clk;
    logic         v_clk;
    logic [127:0] u_row_data;
    logic [127:0] v_row_data;

    assign u_enable = commit && !commit_table && (commit_row == 4'(p));
    assign v_enable = commit && commit_table && (commit_row == 4'(p));

    grd_clock_gate u_gate_u (
      .clk         (clk),
      .enable      (u_enable),
      .test_enable (test_mode),
      .gated_clk   (u_clk)
    );

    grd_clock_gate u_gate_v (
      .clk         (clk),
      .enable      (v_enable),
      .test_enable (test_mode),
      .gated_clk   (v_clk)
    );

    always_ff @(posedge u_clk) begin
      u_row_data <= staging_row;
    end

    always_ff @(posedge v_clk) begin
      v_row_data <= staging_row;
    end

    assign u_rows[p] = u_row_data;
    assign v_rows[p] = v_row_data;
  end

  // Row selection, zero for a row past the last phase
  always_comb begin
    u_coeffs = '0;
    v_coeffs = '0;
    u_read_row = '0;
    v_read_row = '0;
    for (int p = 0; p < PHASES; p++) begin
      if (u_row == 4'(p)) begin
        u_coeffs = u_rows[p];
      end
      if (v_row == 4'(p)) begin
        v_coeffs = v_rows[p];
      end
      if (read_row == 4'(p)) begin
        u_read_row = u_rows[p];
        v_read_row = v_rows[p];
      end
    end
  end

  // Register readback
  always_comb begin
    case (read_table)
      2'd0:    read_data = u_read_row[32*read_word +: 32];
      2'd1:    read_data = v_read_row[32*read_word +: 32];
      2'd2:    read_data = staging_row[32*read_word +: 32];
      default: read_data = '0;
    endcase
  end

endmodule
