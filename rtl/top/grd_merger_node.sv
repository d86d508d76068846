// Merger node: one column's two slices joined onto the patch chain
module grd_merger_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [255:0] north_data,
  input  logic [255:0] south_data,
  input  logic         column_valid,
  input  logic         column_first,
  input  logic         column_last,
  input  logic [255:0] chain_data,
  input  logic         chain_valid,
  input  logic         chain_first,
  input  logic         chain_last,
  output logic [255:0] node_data,
  output logic         node_valid,
  output logic         node_first,
  output logic         node_last
);

  logic next_valid;
  logic data_clk;

  assign next_valid = column_valid || chain_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      node_first <= 1'b0;
      node_last <= 1'b0;
    end else begin
      node_valid <= next_valid;
      node_first <= column_first || chain_first;
      node_last <= column_last || chain_last;
    end
  end

  // The data register holds the last beat when idle, so the chain input is
  // masked by its valid. Slices drive zero unless flushing.
  grd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    node_data <= north_data | south_data | (chain_data & {256{chain_valid}});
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

  // Bursts of two columns never meet in a node
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      no_collision : assert (!(column_valid && chain_valid));
    end
  end

endmodule
