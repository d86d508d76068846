// Read-modify-write of one bank in both patch buffers
//
// Each bank index has one SRAM in buffer A and one in buffer B, with a written bit per
// address for each. A gridding read reaches the sum stage two edges later, where the tap
// contribution is added to the data, or to zero on a cell's first touch, and the sum is
// written back four edges after the read. The other buffer can be read for a flush
// meanwhile. The schedule never reads an address whose write is still in flight, so there
// is no bypass.
module grd_rmw (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [7:0]  read_address,
  input  logic [33:0] contribution,

  input  logic        flush_enable,
  input  logic        flush_buffer,
  input  logic [7:0]  flush_address,
  input  logic        clear_enable,
  input  logic        clear_buffer,
  output logic [63:0] flush_data,
  output logic        flush_written
);

  logic         data_clk;
  logic         sum_clk;
  logic         write_clk;

  logic         a_read;
  logic         a_flush;
  logic         a_write;
  logic         a_enable;
  logic [7:0]   a_read_address;
  logic [7:0]   a_address;
  logic [63:0]  a_read_data;
  logic         b_read;
  logic         b_flush;
  logic         b_write;
  logic         b_enable;
  logic [7:0]   b_read_address;
  logic [7:0]   b_address;
  logic [63:0]  b_read_data;

  logic         a_keep;
  logic         b_keep;
  logic [15:0]  set_column;
  logic [255:0] a_written;
  logic [255:0] b_written;
  logic         a_written_bit;
  logic         b_written_bit;

  logic         issue_valid;
  logic         issue_buffer;
  logic [7:0]   issue_address;
  logic         issue_first;
  logic         data_valid;
  logic         data_buffer;
  logic [7:0]   data_address;
  logic         data_first;
  logic [63:0]  data_value;
  logic         sum_valid;
  logic         sum_buffer;
  logic [7:0]   sum_address;
  logic [63:0]  sum_value;
  logic         write_valid;
  logic         write_buffer;
  logic [7:0]   write_address;
  logic [63:0]  write_value;

  logic [31:0]  old_real;
  logic [31:0]  old_imag;
  logic         flush_issued_buffer;

  // SRAM ports, write first
  assign a_read = read_enable && !read_buffer;
  assign a_flush = flush_enable && !flush_buffer;
  assign a_write = write_valid && !write_buffer;
  assign a_enable = a_read || a_flush || a_write;
  assign a_read_address = a_flush ? flush_address : read_address;
  assign a_address = a_write ? write_address : a_read_address;

  assign b_read = read_enable && read_buffer;
  assign b_flush = flush_enable && flush_buffer;
  assign b_write = write_valid && write_buffer;
  assign b_enable = b_read || b_flush || b_write;
  assign b_read_address = b_flush ? flush_address : read_address;
  assign b_address = b_write ? write_address : b_read_address;

  grd_sram u_sram_a (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (write_value),
    .read_data  (a_read_data)
  );

  grd_sram u_sram_b (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (write_value),
    .read_data  (b_read_data)
  );

  // Written bits, set on the first read of a cell and cleared after a flush. Each group of
  // 16 addresses is clocked only when one of its bits is set or the buffer is cleared.
  assign a_keep = rst_n && !(clear_enable && !clear_buffer);
  assign b_keep = rst_n && !(clear_enable && clear_buffer);
  assign set_column = 16'd1 << read_address[3:0];

  for (genvar g = 0; g < 16; g++) begin : g_written
    logic        a_group_enable;
    logic        b_group_enable;
    logic        a_group_clk;
    logic        b_group_clk;
    logic [15:0] a_group;
    logic [15:0] b_group;

    assign a_group_enable = !a_keep || (a_read && read_address[7:4] == 4'(g));
    assign b_group_enable = !b_keep || (b_read && read_address[7:4] == 4'(g));

    grd_clock_gate u_gate_a (
      .clk         (clk),
      .enable      (a_group_enable),
      .test_enable (test_mode),
      .gated_clk   (a_group_clk)
    );

    grd_clock_gate u_gate_b (
      .clk         (clk),
      .enable      (b_group_enable),
      .test_enable (test_mode),
      .gated_clk   (b_group_clk)
    );

    always_ff @(posedge a_group_clk) begin
      a_group <= {16{a_keep}} & (a_group | set_column);
    end

    always_ff @(posedge b_group_clk) begin
      b_group <= {16{b_keep}} & (b_group | set_column);
    end

    assign a_written[16*g +: 16] = a_group;
    assign b_written[16*g +: 16] = b_group;
  end

  assign a_written_bit = a_written[a_read_address];
  assign b_written_bit = b_written[b_read_address];

  // Clock gates
  grd_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  grd_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  grd_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issue_valid <= read_enable;
      data_valid <= issue_valid;
      sum_valid <= data_valid;
      write_valid <= sum_valid;
    end
  end

  // Written-bit lookup beside the SRAM read
  always_ff @(posedge clk) begin
    issue_buffer <= read_buffer;
    issue_address <= read_address;
    issue_first <= read_buffer ? !b_written_bit : !a_written_bit;
  end

  // Read register
  always_ff @(posedge data_clk) begin
    data_buffer <= issue_buffer;
    data_address <= issue_address;
    data_first <= issue_first;
    data_value <= issue_buffer ? b_read_data : a_read_data;
  end

  // Sum register
  assign old_real = data_first ? 32'd0 : data_value[31:0];
  assign old_imag = data_first ? 32'd0 : data_value[63:32];

  always_ff @(posedge sum_clk) begin
    sum_buffer <= data_buffer;
    sum_address <= data_address;
    sum_value[31:0] <= old_real + {{15{contribution[16]}}, contribution[16:0]};
    sum_value[63:32] <= old_imag + {{15{contribution[33]}}, contribution[33:17]};
  end

  // Write register
  always_ff @(posedge write_clk) begin
    write_buffer <= sum_buffer;
    write_address <= sum_address;
    write_value <= sum_value;
  end

  // Flush read data, for the output register
  always_ff @(posedge clk) begin
    flush_issued_buffer <= flush_buffer;
    flush_written <= flush_buffer ? b_written_bit : a_written_bit;
  end

  assign flush_data = flush_issued_buffer ? b_read_data : a_read_data;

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

  // No-hazard schedule checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      no_read_during_write : assert (!(a_write && (a_read || a_flush)) && !(b_write && (b_read || b_flush)));

      no_read_of_pending_write : assert (
        !(read_enable && issue_valid && issue_buffer == read_buffer && issue_address == read_address) &&
        !(read_enable && data_valid && data_buffer == read_buffer && data_address == read_address) &&
        !(read_enable && sum_valid && sum_buffer == read_buffer && sum_address == read_address) &&
        !(read_enable && write_valid && write_buffer == read_buffer && write_address == read_address));

      no_flush_of_gridded_buffer : assert (
        !(flush_enable && read_enable && flush_buffer == read_buffer) &&
        !(flush_enable && write_valid && flush_buffer == write_buffer));
    end
  end

endmodule
