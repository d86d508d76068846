// West record port register
module grd_west_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [83:0] rec_data,
  output logic        west_valid,
  output logic [83:0] west_data,
  output logic        visibility_accepted,
  output logic        marker_accepted
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= rec_data;
  end

  // events for the record counters
  assign visibility_accepted = west_valid & !west_data[83];
  assign marker_accepted = west_valid & west_data[83];

endmodule
