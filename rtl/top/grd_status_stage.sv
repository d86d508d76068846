// Status pipeline stage: keeps the better of two merge candidates.
// A candidate is a slice with a patch left in the merger's epoch. The lower
// tile wins, and on equal tiles the lower slice index, so the winner does not
// depend on the order in which the stages pair the slices. Closed flags are
// combined by AND, and the count of candidates saturates at 2.
module grd_status_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  valid_in,
  input  logic [27:0] tile_in,
  input  logic [5:0]  index_in,
  input  logic [1:0]  ready_in,
  input  logic [1:0]  last_in,
  input  logic [1:0]  closed_in,
  input  logic [3:0]  count_in,

  output logic        valid_out,
  output logic [13:0] tile_out,
  output logic [2:0]  index_out,
  output logic        ready_out,
  output logic        last_out,
  output logic        closed_out,
  output logic [1:0]  count_out
);

  logic       take_second;
  logic [2:0] count_sum;

  assign take_second = valid_in[1] && (!valid_in[0] || {tile_in[27:14], index_in[5:3]} < {tile_in[13:0], index_in[2:0]});
  assign count_sum = count_in[1:0] + count_in[3:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      closed_out <= 1'b0;
      count_out <= '0;
    end else begin
      valid_out <= |valid_in;
      closed_out <= &closed_in;
      count_out <= count_sum > 3'd2 ? 2'd2 : count_sum[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take_second) begin
      tile_out <= tile_in[27:14];
      index_out <= index_in[5:3];
      ready_out <= ready_in[1];
      last_out <= last_in[1];
    end else begin
      tile_out <= tile_in[13:0];
      index_out <= index_in[2:0];
      ready_out <= ready_in[0];
      last_out <= last_in[0];
    end
  end

endmodule
