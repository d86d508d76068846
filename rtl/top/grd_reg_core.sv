// Register port, core side: the register bus master.
// When the synchronized request rises we issue the held access once on the
// register bus, take the answer at its fixed return time and raise the
// acknowledge, which stays up until the request falls. After a core reset a
// request that is still up is performed again.
module grd_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        request,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic        rb_valid,
  output logic        rb_we,
  output logic [11:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic [31:0] rb_response,
  input  logic        rb_answered
);

  // rb_valid out of this register to the answer at rb_response: column stage,
  // two cycles in the slice, return stage
  localparam int RESPONSE_DELAY = 4;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    HOLD
  } state_t;

  state_t     state;
  logic       request_sync;
  logic [2:0] wait_count;
  logic       answer;

  grd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign answer = state == WAIT && wait_count == 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      rb_valid <= 1'b0;
      wait_count <= '0;
      acknowledge <= 1'b0;
    end else begin
      rb_valid <= state == ISSUE;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          state <= WAIT;
          wait_count <= 3'(RESPONSE_DELAY);
        end
        WAIT: begin
          if (answer) begin
            state <= HOLD;
            acknowledge <= 1'b1;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The access crosses as held data and is taken in the cycle after the
  // synchronized request was seen
  logic access_clk;

  grd_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (state == ISSUE),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    rb_we <= access_we;
    rb_addr <= access_addr;
    rb_wdata <= access_wdata;
  end

  // Read data held for the reg_clk side while acknowledge is up
  logic read_clk;

  grd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= rb_response;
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

  // Slices answer only at the fixed return time
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      answer_in_time : assert (!rb_answered || answer);
    end
  end

endmodule
