// Pipeline register on the spine: control bits under reset, data bits without
module grd_spine_stage #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1,
  parameter bit GATED = 1'b0
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_mode,
  input  logic [CONTROL_WIDTH-1:0]                     control_in,
  input  logic [(DATA_WIDTH > 0 ? DATA_WIDTH : 1)-1:0] data_in,
  output logic [CONTROL_WIDTH-1:0]                     control_out,
  output logic [(DATA_WIDTH > 0 ? DATA_WIDTH : 1)-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  // A stage of control bits alone keeps a one-bit data port, tied off
  if (DATA_WIDTH == 0) begin : gen_no_data
    assign data_out = '0;
  end else if (GATED) begin : gen_gated
    // The data loads only with a control bit set, so it holds a stale value
    // in other cycles and is read only together with its control.
    logic data_clk;

    grd_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (|control_in),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_out <= data_in;
    end
  end else begin : gen_plain
    always_ff @(posedge clk) begin
      data_out <= data_in;
    end
  end

endmodule
