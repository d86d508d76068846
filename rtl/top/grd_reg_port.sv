// Register port, reg_clk side.
// A four-phase handshake with the master on one side and with the core side
// on the other: the access is held in flops, the request crosses by a
// synchronizer, and reg_ack rises only after the core acknowledged and while
// core_ready shows no core reset. reg_ack then stays up until reg_req falls.
module grd_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SEND,
    WAIT,
    TAKE,
    HOLD
  } state_t;

  state_t state;
  logic   request_in;
  logic   acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  grd_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Clock gate enables come from the state alone, never from a synchronizer
  // output, so each gated load follows a state the machine has entered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          // a new access waits until the core has dropped the last acknowledge
          if (request_in && !acknowledge_sync) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= SEND;
        end
        SEND: begin
          state <= WAIT;
          request <= 1'b1;
        end
        WAIT: begin
          if (acknowledge_sync && core_ready) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          // a core reset that began meanwhile makes the core repeat the access
          if (core_ready) begin
            state <= HOLD;
            request <= 1'b0;
            reg_ack <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        default: begin
          if (!request_in) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Access held for the core side, loaded one cycle before the request rises
  logic access_clk;

  grd_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (state == LOAD),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= reg_we;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  // Read data, taken while the core holds its acknowledge and cleared when
  // reg_ack falls and in reset
  logic read_clk;
  logic clear_read;

  assign clear_read = !rst_n || (state == HOLD && !request_in);

  grd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == TAKE || clear_read),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data & {32{!clear_read}};
  end

  // A random start state can show rst_n already released, or low for a few
  // cycles while the synchronizer flushes its random contents, so the checks arm only
  // on a reset that has lasted longer than that.
  localparam logic [3:0] ARMING_CYCLES = 4'd4;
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

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      ack_only_when_requested : assert (!(state == TAKE && core_ready) || request_in);
    end
  end

endmodule
