// Top register window (word addresses 0x000 to 0x0FF)
module grd_top_regs #(
  parameter int KERNEL_PHASES = grd_params_pkg::KERNEL_PHASES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        rb_valid,
  input  logic        rb_we,
  input  logic [11:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] read_data,

  output logic        run,
  input  logic        idle,
  input  logic        merger_busy,
  input  logic [2:0]  open_epoch,
  input  logic [1:0]  unfinished,

  input  logic        visibility_accepted,
  input  logic        marker_accepted,
  input  logic        epoch_finished,
  input  logic        close_sent,
  input  logic        patch_sent
);

  localparam logic [31:0] ID_VALUE = 32'h4752_4401;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PARAMS = 8'h03;
  localparam logic [7:0] ADDR_RECORDS = 8'h04;
  localparam logic [7:0] ADDR_MARKERS = 8'h05;
  localparam logic [7:0] ADDR_EPOCHS = 8'h06;
  localparam logic [7:0] ADDR_OVERFLOWS = 8'h07;
  localparam logic [7:0] ADDR_PATCHES = 8'h08;

  logic in_window;
  logic [7:0] offset;

  assign in_window = rb_addr[11:8] == 4'h0;
  assign offset = rb_addr[7:0];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (rb_valid && rb_we && in_window && offset == ADDR_CONTROL) begin
      run <= rb_wdata[0];
    end
  end

  // Event counters; events are registered first because they come from both
  // ends of the spine
  logic [4:0]  event_q;
  logic [31:0] count [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {patch_sent, close_sent, epoch_finished, marker_accepted, visibility_accepted};
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (event_q[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // Read data, loaded on every access and held until the next one
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    if (in_window && !rb_we) begin
      case (offset)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONTROL: read_value = {31'd0, run};
        ADDR_STATUS: read_value = {26'd0, unfinished, open_epoch, idle && unfinished == 0 && !merger_busy};
        ADDR_PARAMS: read_value = 32'(KERNEL_PHASES);
        ADDR_RECORDS: read_value = count[0];
        ADDR_MARKERS: read_value = count[1];
        ADDR_EPOCHS: read_value = count[2];
        ADDR_OVERFLOWS: read_value = count[3];
        ADDR_PATCHES: read_value = count[4];
        default: read_value = '0;
      endcase
    end
  end

  grd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rb_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= rst_n ? read_value : '0;
  end

endmodule
