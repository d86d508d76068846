// Slice register window: channel scale, counters and kernel table access
module grd_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  slice_index,
  input  logic        rb_valid,
  input  logic        rb_we,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,
  output logic [17:0] scale,
  input  logic        dropped,
  input  logic        gridded,
  output logic        stage_write,
  output logic [1:0]  stage_word,
  output logic [31:0] stage_data,
  output logic        commit,
  output logic        commit_table,
  output logic [3:0]  commit_row,
  output logic [1:0]  read_table,
  output logic [3:0]  read_row,
  output logic [1:0]  read_word,
  input  logic [31:0] read_data
);

  // Window decode
  logic [7:0] offset;
  logic       hit;
  logic       write;
  logic       read;
  logic       scale_hit;
  logic       dropped_hit;
  logic       gridded_hit;
  logic       stage_hit;
  logic       commit_hit;
  logic       u_table_hit;
  logic       v_table_hit;

  assign offset = rb_addr[7:0];
  assign hit = rb_valid && (rb_addr[11:8] == ({1'b0, slice_index} + 4'd1));
  assign write = hit && rb_we;
  assign read = hit && !rb_we;
  assign scale_hit = (offset == 8'h00);
  assign dropped_hit = (offset == 8'h01);
  assign gridded_hit = (offset == 8'h02);
  assign stage_hit = (offset[7:2] == 6'b000001);
  assign commit_hit = (offset == 8'h08);
  assign u_table_hit = (offset[7:6] == 2'b01);
  assign v_table_hit = (offset[7:6] == 2'b10);

  // Kernel staging, commit and readback
  assign stage_write = write && stage_hit;
  assign stage_word = offset[1:0];
  assign stage_data = rb_wdata;
  assign commit = write && commit_hit;
  assign commit_table = rb_wdata[4];
  assign commit_row = rb_wdata[3:0];
  assign read_table = stage_hit ? 2'd2 : {1'b0, v_table_hit};
  assign read_row = offset[5:2];
  assign read_word = offset[1:0];

  // Channel scale
  logic scale_clk;

  grd_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (write && scale_hit),
    .test_enable (test_mode),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale <= rb_wdata[17:0];
  end

  // Counters
  logic [31:0] dropped_count;
  logic [31:0] gridded_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= 32'd0;
      gridded_count <= 32'd0;
    end else begin
      dropped_count <= dropped_count + 32'(dropped);
      gridded_count <= gridded_count + 32'(gridded);
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (scale_hit) begin
      read_value = {14'd0, scale};
    end
    if (dropped_hit) begin
      read_value = dropped_count;
    end
    if (gridded_hit) begin
      read_value = gridded_count;
    end
    if (stage_hit || u_table_hit || v_table_hit) begin
      read_value = read_data;
    end
  end

  // Reply two cycles after the access reaches the slice pins, the boundary register being the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= 32'd0;
    end else begin
      rb_ack <= hit;
      rb_rdata <= read ? read_value : 32'd0;
    end
  end

endmodule
