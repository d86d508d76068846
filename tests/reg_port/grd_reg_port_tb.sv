// Register port across a core reset that falls at a reg_clk edge
`timescale 1ps/10fs

// The reg_clk side of the register block as grd_top wires it. With
// BYPASS_READY_SYNC defined, core_ready comes straight from the reset
// synchronizer, whose output falls with the pin (the bad case).
module grd_reg_port_unit (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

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

  logic reg_reset_sync_n;
  logic core_reset_reg_n;
  logic core_ready;

  grd_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_sync_n (reg_reset_sync_n)
  );

  grd_reset_sync u_core_reset_reg_sync (
    .clk        (reg_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_reset_reg_n)
  );

`ifdef BYPASS_READY_SYNC
  assign core_ready = core_reset_reg_n;
`else
  grd_sync u_core_ready_sync (
    .clk (reg_clk),
    .d   (core_reset_reg_n),
    .q   (core_ready)
  );
`endif

  grd_reg_port u_reg_port (
    .clk          (reg_clk),
    .rst_n        (reg_reset_sync_n),
    .test_mode    (test_mode),
    .core_ready   (core_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  // Every reg_clk flop, most significant field first. The field table
  // below must list the same fields in the same order.
`ifdef BYPASS_READY_SYNC
  `define READY_SYNC_FLOPS
  localparam int FIELDS = 14;
`else
  `define READY_SYNC_FLOPS u_core_ready_sync.u_stage1.QN, u_core_ready_sync.u_stage2.QN,
  localparam int FIELDS = 16;
`endif

  `define UNIT_FLOPS \
    u_reg_reset_sync.u_stage1.QN, u_reg_reset_sync.u_stage2.QN, \
    u_core_reset_reg_sync.u_stage1.QN, u_core_reset_reg_sync.u_stage2.QN, \
    `READY_SYNC_FLOPS \
    u_reg_port.request_in, \
    u_reg_port.u_acknowledge_sync.u_stage1.QN, u_reg_port.u_acknowledge_sync.u_stage2.QN, \
    u_reg_port.state, u_reg_port.request, u_reg_port.reg_ack, u_reg_port.reg_rdata, \
    u_reg_port.access_we, u_reg_port.access_addr, u_reg_port.access_wdata

  localparam int FLOP_COUNT = $bits({`UNIT_FLOPS});

  logic [FLOP_COUNT-1:0] flops;

  assign flops = {`UNIT_FLOPS};

  task automatic load_flops(input logic [FLOP_COUNT-1:0] value);
    {`UNIT_FLOPS} = value;
  endtask

  string field_names [FIELDS];
  int    field_widths [FIELDS];

  initial begin
    int next;
    next = 0;
    field_names[next] = "u_reg_reset_sync.u_stage1"; field_widths[next++] = 1;
    field_names[next] = "u_reg_reset_sync.u_stage2"; field_widths[next++] = 1;
    field_names[next] = "u_core_reset_reg_sync.u_stage1"; field_widths[next++] = 1;
    field_names[next] = "u_core_reset_reg_sync.u_stage2"; field_widths[next++] = 1;
`ifndef BYPASS_READY_SYNC
    field_names[next] = "u_core_ready_sync.u_stage1"; field_widths[next++] = 1;
    field_names[next] = "u_core_ready_sync.u_stage2"; field_widths[next++] = 1;
`endif
    field_names[next] = "request_in"; field_widths[next++] = 1;
    field_names[next] = "u_acknowledge_sync.u_stage1"; field_widths[next++] = 1;
    field_names[next] = "u_acknowledge_sync.u_stage2"; field_widths[next++] = 1;
    field_names[next] = "state"; field_widths[next++] = 3;
    field_names[next] = "request"; field_widths[next++] = 1;
    field_names[next] = "reg_ack"; field_widths[next++] = 1;
    field_names[next] = "reg_rdata"; field_widths[next++] = 32;
    field_names[next] = "access_we"; field_widths[next++] = 1;
    field_names[next] = "access_addr"; field_widths[next++] = 12;
    field_names[next] = "access_wdata"; field_widths[next++] = 32;
  end

  function automatic string flop_name(input int position);
    int low;
    low = 0;
    for (int i = FIELDS - 1; i >= 0; i--) begin
      if (position < low + field_widths[i]) begin
        if (field_widths[i] == 1) begin
          return field_names[i];
        end
        return $sformatf("%s[%0d]", field_names[i], position - low);
      end
      low += field_widths[i];
    end
    return "?";
  endfunction

  function automatic int field_bits();
    int total;
    total = 0;
    for (int i = 0; i < FIELDS; i++) begin
      total += field_widths[i];
    end
    return total;
  endfunction

`undef UNIT_FLOPS
`undef READY_SYNC_FLOPS

endmodule

// One copy of the bench: the unit, the core side as grd_top builds it, a
// register model on the bus and a master. All copies run the same sequence.
module grd_reg_port_copy (
  input logic core_clk,
  input logic reg_clk,
  input logic core_rst_n,
  input logic reg_rst_n,
  input logic read_in_flight
);

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h001;
  localparam logic [31:0] ID_VALUE = 32'h4752_4401;
  localparam logic [31:0] RESET_VALUE = 32'h0000_0000;
  localparam logic [31:0] FIRST_VALUE = 32'h5EED_0001;
  localparam logic [31:0] SECOND_VALUE = 32'h5EED_0002;
  localparam logic [31:0] THIRD_VALUE = 32'h5EED_0003;
  localparam int TRANSFERS = 4;
  localparam int BOUND = 200;
  localparam realtime OUTPUT_DELAY = 2000.0;

  // Set by the bench before the run
  bit disturbed = 1'b0;
  int first_reset_edge = -1;

  // Unit
  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  grd_reg_port_unit unit (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  // Core reset pipeline, as in grd_top
  logic core_reset_sync_n;
  logic reset_spine_n;
  logic reset_middle_n;
  logic reset_column_n;

  grd_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    reset_spine_n <= core_reset_sync_n;
  end

  always_ff @(posedge core_clk) begin
    reset_middle_n <= reset_spine_n;
    reset_column_n <= reset_spine_n;
  end

  // Core side
  logic        rb_valid;
  logic        rb_we;
  logic [11:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [31:0] rb_response;
  logic        rb_answered;

  grd_reg_core u_reg_core (
    .clk          (core_clk),
    .rst_n        (reset_middle_n),
    .test_mode    (1'b0),
    .request      (request),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .rb_valid     (rb_valid),
    .rb_we        (rb_we),
    .rb_addr      (rb_addr),
    .rb_wdata     (rb_wdata),
    .rb_response  (rb_response),
    .rb_answered  (rb_answered)
  );

  // Register model
  //
  // CONTROL with its reset and a constant ID. A write takes effect as the
  // access leaves the core side, and the answer comes back four cycles after
  // rb_valid, the return time of column stage, slice and return stage.
  logic [31:0]      control;
  logic [31:0]      read_value_now;
  logic [3:0]       answer_valid;
  logic [3:0][31:0] answer_data;

  always_ff @(posedge core_clk) begin
    if (!reset_middle_n) begin
      control <= RESET_VALUE;
    end else if (rb_valid && rb_we && rb_addr == CONTROL_ADDR) begin
      control <= rb_wdata;
    end
  end

  always_comb begin
    read_value_now = '0;
    if (rb_valid && !rb_we) begin
      if (rb_addr == CONTROL_ADDR) begin
        read_value_now = control;
      end else if (rb_addr == ID_ADDR) begin
        read_value_now = ID_VALUE;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_column_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= {answer_valid[2:0], rb_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    answer_data <= {answer_data[2:0], read_value_now};
  end

  assign rb_answered = answer_valid[3];
  assign rb_response = answer_valid[3] ? answer_data[3] : 32'd0;

  // Failures, first one kept
  string failure = "";
  int    failures = 0;

  function automatic void fail(input string message);
    if (failures == 0) begin
      failure = message;
    end
    failures++;
  endfunction

  // Transfers
  //
  // T0 writes CONTROL before the disturbance, and T1 is the transfer that the
  // core reset meets. T2 reads CONTROL after a write in flight, or ID after a
  // read, so that a repeat of T1 during T2 cannot pass for T2. T3 writes.
  logic        transfer_we [TRANSFERS];
  logic [11:0] transfer_addr [TRANSFERS];
  logic [31:0] transfer_wdata [TRANSFERS];

  function automatic void plan_transfers();
    transfer_we = '{1'b1, !read_in_flight, 1'b0, 1'b1};
    transfer_addr = '{CONTROL_ADDR, CONTROL_ADDR, read_in_flight ? ID_ADDR : CONTROL_ADDR, CONTROL_ADDR};
    transfer_wdata = '{FIRST_VALUE, SECOND_VALUE, 'x, THIRD_VALUE};
  endfunction

  // Bus accesses of each transfer by core reset epoch: 0 before the
  // disturbing reset, 1 after it
  int transfer_index = -1;
  bit acknowledged [TRANSFERS];
  int epoch = 0;
  bit in_service = 1'b0;
  int performed [TRANSFERS][2];

  function automatic string bus_access();
    if (rb_we === 1'b1) begin
      return $sformatf("write %h to %h", rb_wdata, rb_addr);
    end
    return $sformatf("read of %h", rb_addr);
  endfunction

  always @(posedge core_clk) begin
    int e;
    int i;
    if (reset_middle_n === 1'b1) begin
      in_service = 1'b1;
      e = epoch > 1 ? 1 : epoch;
      i = transfer_index;
      if (rb_valid === 1'b1) begin
        if (i < 0) begin
          fail($sformatf("bus access (%s) before the first transfer", bus_access()));
        end else if (acknowledged[i]) begin
          fail($sformatf("bus access (%s) after T%0d was acknowledged", bus_access(), i));
        end else if (rb_we !== transfer_we[i] || rb_addr !== transfer_addr[i] ||
                     (rb_we && rb_wdata !== transfer_wdata[i])) begin
          fail($sformatf("bus access (%s) during T%0d is not T%0d", bus_access(), i, i));
        end else begin
          performed[i][e]++;
        end
      end else if (rb_valid !== 1'b0) begin
        fail("rb_valid unknown");
      end
    end else if (in_service) begin
      in_service = 1'b0;
      epoch++;
      if (epoch > 1) begin
        fail("more than one core reset seen by the register model");
      end
    end
  end

  // Master
  int          edge_count = 0;
  int          raise_edge [TRANSFERS];
  int          release_edge [TRANSFERS];
  bit          completed [TRANSFERS];
  logic [31:0] read_value [TRANSFERS];
  realtime     raise_time [TRANSFERS];
  bit          finished = 1'b0;
  bit          passed = 1'b0;
  string       outcome = "";
  string       hang = "";

  always @(posedge reg_clk) begin
    edge_count++;
  end

  function automatic string describe();
    string port_state;
    port_state = unit.u_reg_port.state.name();
    if (port_state == "") begin
      port_state = $sformatf("%b", unit.u_reg_port.state);
    end
    return $sformatf("port %s request %b reg_ack %b acknowledge_sync %b core_ready %b, core %s acknowledge %b",
                     port_state, request, reg_ack, unit.u_reg_port.acknowledge_sync, unit.core_ready,
                     u_reg_core.state.name(), acknowledge);
  endfunction

  // Called a little after a reg_clk edge; returns at the same point after a
  // later edge, so the next transfer can start at once
  task automatic transfer(input int index);
    int cycles;
    raise_edge[index] = edge_count;
    raise_time[index] = $realtime;
    transfer_index = index;
    reg_req = 1'b1;
    reg_we = transfer_we[index];
    reg_addr = transfer_addr[index];
    reg_wdata = transfer_wdata[index];
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < BOUND) begin
      @(posedge reg_clk);
      #(OUTPUT_DELAY);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      hang = $sformatf("T%0d hung without reg_ack: %s", index, describe());
      return;
    end
    read_value[index] = reg_rdata;
    acknowledged[index] = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack !== 1'b0 && cycles < BOUND) begin
      @(posedge reg_clk);
      #(OUTPUT_DELAY);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      hang = $sformatf("T%0d hung with reg_ack high: %s", index, describe());
      return;
    end
    release_edge[index] = edge_count;
    completed[index] = 1'b1;
  endtask

  // Idle reg_clk cycles before T2 and T3. With none, T2 can meet the core
  // reset itself; with a few, the core has settled before it comes.
  int gap = 0;

  initial begin
    void'($value$plusargs("gap=%d", gap));
    wait (reg_rst_n === 1'b1 && core_rst_n === 1'b1);
    plan_transfers();
    repeat (24) @(posedge reg_clk);
    #(OUTPUT_DELAY);
    transfer(0);
    if (completed[0]) begin
      repeat (3) @(posedge reg_clk);
      #(OUTPUT_DELAY);
      transfer(1);
    end
    for (int i = 2; i < TRANSFERS; i++) begin
      if (completed[i - 1]) begin
        repeat (gap) @(posedge reg_clk);
        #(OUTPUT_DELAY);
        transfer(i);
      end
    end
    judge();
    finished = 1'b1;
  end

  // Edge by edge trace of the port, with +trace
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge reg_clk) begin
    #(OUTPUT_DELAY / 4.0);
    if (trace && transfer_index >= 1) begin
      $display("TRACE %m edge %0d (T1 %0d) core_rst_n %b reg_req %b %s", edge_count,
               edge_count - raise_edge[1] - 1, core_rst_n, reg_req, describe());
    end
  end

  // Handshake checks, a little after each reg_clk edge
  logic ack_before = 1'b0;
  int   latest_reset_rise = 0;

  always @(posedge reg_clk) begin
    logic request_at_edge;
    logic reset_at_edge;
    int   reset_edge;
    request_at_edge = reg_req;
    reset_at_edge = core_rst_n;
    #(OUTPUT_DELAY / 2.0);
    if (transfer_index >= 0) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end else begin
        if (reg_ack && !ack_before) begin
          if (request_at_edge !== 1'b1) begin
            fail("reg_ack rose without a request");
          end
          reset_edge = edge_count - first_reset_edge + 1;
          if (first_reset_edge >= 0 && reset_edge >= 1 && (reset_at_edge === 1'b0 || reset_edge == 1)) begin
            if (reset_edge > latest_reset_rise) begin
              latest_reset_rise = reset_edge;
            end
            if (reset_edge >= 4) begin
              fail($sformatf("reg_ack rose at reg_clk edge %0d of the core reset", reset_edge));
            end
          end
        end
        if (!reg_ack && ack_before && request_at_edge === 1'b1) begin
          fail("reg_ack fell while reg_req was high");
        end
      end
    end
    ack_before = reg_ack;
  end

  // Outcome against the interface table
  task automatic judge();
    int          after;
    int          other;
    int          before_count;
    int          after_count;
    logic [31:0] expected;
    string       kind;

    after = disturbed ? 1 : 0;
    other = 1 - after;

    if (hang != "") begin
      fail(hang);
    end
    if (disturbed && epoch != 1) begin
      fail("the core reset did not reach the register model");
    end

    if (completed[0] && (performed[0][0] != 1 || performed[0][1] != 0)) begin
      fail($sformatf("T0 performed %0d times before and %0d after the reset", performed[0][0], performed[0][1]));
    end

    // The transfer in flight
    before_count = performed[1][0];
    after_count = performed[1][1];
    kind = "";
    if (completed[1] && !read_in_flight) begin
      if (!disturbed) begin
        if (before_count == 1 && after_count == 0) begin
          kind = "write performed once";
        end
      end else if (before_count == 0 && after_count == 1) begin
        kind = "write performed once, after the reset";
      end else if (before_count == 1 && after_count == 1) begin
        kind = "write performed before the reset and once more after it";
      end else if (before_count == 1 && after_count == 0) begin
        kind = "write performed before the reset, acknowledged without repetition";
      end
      if (kind == "") begin
        fail($sformatf("T1 write performed %0d times before and %0d after the reset", before_count, after_count));
      end
      expected = SECOND_VALUE;
      if (disturbed && after_count == 0) begin
        expected = RESET_VALUE;
      end
    end else if (completed[1]) begin
      if (!disturbed) begin
        if (before_count == 1 && after_count == 0 && read_value[1] === FIRST_VALUE) begin
          kind = "read performed once";
        end
      end else if (after_count == 1 && before_count <= 1 && read_value[1] === RESET_VALUE) begin
        if (before_count == 0) begin
          kind = "read performed after the reset, value after it";
        end else begin
          kind = "read performed before the reset and again after it, value after it";
        end
      end else if (before_count == 1 && after_count == 0 && read_value[1] === FIRST_VALUE) begin
        kind = "read performed before the reset, value before it, without repetition";
      end
      if (kind == "") begin
        fail($sformatf("T1 read performed %0d times before and %0d after the reset, returned %h",
                       before_count, after_count, read_value[1]));
      end
      expected = ID_VALUE;
    end
    outcome = kind;

    // The two transfers after it
    if (completed[2]) begin
      if (performed[2][after] != 1 || performed[2][other] != 0) begin
        fail($sformatf("T2 read performed %0d times", performed[2][0] + performed[2][1]));
      end else if (read_value[2] !== expected) begin
        fail($sformatf("T2 read returned %h, not %h", read_value[2], expected));
      end
    end
    if (completed[3]) begin
      if (performed[3][after] != 1 || performed[3][other] != 0) begin
        fail($sformatf("T3 write performed %0d times", performed[3][0] + performed[3][1]));
      end else if (control !== THIRD_VALUE) begin
        fail($sformatf("CONTROL holds %h after T3", control));
      end
    end

    passed = failures == 0 && completed[TRANSFERS - 1];
    if (!passed && failures == 0) begin
      fail("sequence did not finish");
    end

    // A hang names the failure, whatever came before it
    if (hang != "") begin
      failure = hang;
    end
  endtask

endmodule

module grd_reg_port_tb;

  // Clocks
  //
  // reg_clk edges sit a quarter picosecond off the half-picosecond grid of
  // the core_clk edges, so no core_clk edge can fall inside the window
  // around the reg_clk edge in which core_rst_n is placed. A period or offset
  // given by plusarg should keep that; a run where it does not fails.
  localparam realtime CORE_PERIOD = 941.0;
  localparam realtime WINDOW = 0.1;

  realtime reg_period = 8000.0;
  realtime reg_offset = 1300.25;
  logic    core_clk = 1'b0;
  logic    reg_clk = 1'b0;
  realtime last_core_edge = -1.0;

  initial begin
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("reg_period=%f", reg_period));
    void'($value$plusargs("reg_offset=%f", reg_offset));
    #(reg_offset);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  // Copies
  //
  // early sees core_rst_n fall just before the chosen edge and late just
  // after it. trial follows late, takes the mixed flop values just after the
  // edge and runs on alone; the other two stop there.
  logic reg_rst_n;
  logic early_core_rst_n;
  logic late_core_rst_n;
  logic early_running = 1'b1;
  logic late_running = 1'b1;
  logic read_in_flight = 1'b0;

  wire early_core_clk = core_clk & early_running;
  wire early_reg_clk = reg_clk & early_running;
  wire late_core_clk = core_clk & late_running;
  wire late_reg_clk = reg_clk & late_running;

  grd_reg_port_copy early (
    .core_clk       (early_core_clk),
    .reg_clk        (early_reg_clk),
    .core_rst_n     (early_core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .read_in_flight (read_in_flight)
  );

  grd_reg_port_copy late (
    .core_clk       (late_core_clk),
    .reg_clk        (late_reg_clk),
    .core_rst_n     (late_core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .read_in_flight (read_in_flight)
  );

  grd_reg_port_copy trial (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (late_core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .read_in_flight (read_in_flight)
  );

  // Icarus takes no hierarchical parameter in a constant expression, so the
  // flop vectors here have a fixed width and the unit's length is read at run
  // time.
  localparam int MAX_FLOPS = 128;

  int flop_count;

  // Run choice
  string access = "write";
  int    target_edge = -1;
  int    combination = 0;
  int    core_reset_cycles = 16;

  initial begin
    $timeformat(-12, 2, " ps", 0);
    void'($value$plusargs("access=%s", access));
    void'($value$plusargs("edge=%d", target_edge));
    void'($value$plusargs("combination=%d", combination));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    if (access != "write" && access != "read") begin
      $display("RESULT | %s | - | - | - | - | - | FAIL | unknown access kind | 0", access);
      $finish;
    end
    read_in_flight = access == "read";
    trial.disturbed = target_edge >= 0;
    flop_count = trial.unit.FLOP_COUNT;
    #1.0;
    if (trial.unit.field_bits() != flop_count || flop_count > MAX_FLOPS) begin
      $display("RESULT | %s | - | - | - | - | - | FAIL | flop table has %0d bits, flop list %0d | 0",
               access, trial.unit.field_bits(), flop_count);
      $finish;
    end
  end

  // Start-up resets, from unknown
  initial begin
    #200.0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #1000.0;
    reg_rst_n = 1'b1;
  end

  initial begin
    #200.0;
    early_core_rst_n = 1'b0;
    late_core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #150.0;
    early_core_rst_n = 1'b1;
    late_core_rst_n = 1'b1;
  end

  // Core reset at the chosen edge of T1
  string label = "";
  string differing = "none";
  string early_taken = "none";
  int    choices = 1;

  function automatic string state_label();
    return $sformatf("%s request_in %b acknowledge_sync %b core_ready %b",
                     trial.unit.u_reg_port.state.name(), trial.unit.u_reg_port.request_in,
                     trial.unit.u_reg_port.acknowledge_sync, trial.unit.core_ready);
  endfunction

  initial begin
    realtime edge_time;
    logic [MAX_FLOPS-1:0] early_flops;
    logic [MAX_FLOPS-1:0] late_flops;
    logic [MAX_FLOPS-1:0] mixed;
    int count;
    int taken;

    if (target_edge < 0) begin
      early_running = 1'b0;
      late_running = 1'b0;
    end else begin
      wait (trial.transfer_index == 1);
      edge_time = trial.raise_time[1] - trial.OUTPUT_DELAY + reg_period * (target_edge + 1);
      #(edge_time - 2.0 * WINDOW - $realtime);
      label = state_label();
      #(WINDOW);
      early_core_rst_n = 1'b0;
      #(2.0 * WINDOW);
      late_core_rst_n = 1'b0;
      #(WINDOW);

      if (last_core_edge >= edge_time - WINDOW) begin
        report_result(1'b0, $sformatf("core_clk edge at %t inside the capture window", last_core_edge));
      end
      if (trial.unit.flops !== late.unit.flops) begin
        report_result(1'b0, "trial copy differs from the late copy before the load");
      end

      early_flops = early.unit.flops;
      late_flops = late.unit.flops;
      count = 0;
      differing = "";
      for (int i = 0; i < flop_count; i++) begin
        if (early_flops[i] !== late_flops[i]) begin
          if (count > 0) begin
            differing = {differing, " "};
          end
          differing = {differing, trial.unit.flop_name(i)};
          count++;
        end
      end
      if (count == 0) begin
        differing = "none";
      end
      if (count > 16) begin
        report_result(1'b0, $sformatf("%0d flops sampled the reset, more than the bench enumerates", count));
      end
      choices = 1 << count;
      if (combination < 0 || combination >= choices) begin
        report_result(1'b0, $sformatf("combination %0d out of range", combination));
      end

      // Bit j of the combination picks the early value of the j-th differing flop
      mixed = late_flops;
      taken = 0;
      early_taken = "";
      count = 0;
      for (int i = 0; i < flop_count; i++) begin
        if (early_flops[i] !== late_flops[i]) begin
          if (combination & (1 << count)) begin
            mixed[i] = early_flops[i];
            if (taken > 0) begin
              early_taken = {early_taken, " "};
            end
            early_taken = {early_taken, trial.unit.flop_name(i)};
            taken++;
          end
          count++;
        end
      end
      if (taken == 0) begin
        early_taken = "none";
      end
      trial.unit.load_flops(mixed);
      trial.first_reset_edge = taken > 0 ? trial.edge_count : trial.edge_count + 1;
      early_running = 1'b0;
      late_running = 1'b0;

      repeat (core_reset_cycles) @(posedge core_clk);
      #150.0;
      late_core_rst_n = 1'b1;
    end
  end

  // Result
  task automatic report_result(input bit passed, input string outcome);
    string verdict;
    verdict = "FAIL";
    if (passed) begin
      verdict = "PASS";
    end
    if (target_edge < 0) begin
      $display("SURVEY | %s | %0d | %s | %s", access, trial.release_edge[1] - trial.raise_edge[1], verdict, outcome);
    end else begin
      $display("RESULT | %s | %0d | %s | %s | %0d/%0d | %s | %s | %s | %0d", access, target_edge, label,
               differing, combination, choices, early_taken, verdict, outcome, trial.latest_reset_rise);
    end
    $finish;
  endtask

  initial begin
    string outcome;
    wait (trial.finished);
    if (trial.passed) begin
      outcome = trial.outcome;
    end else begin
      outcome = trial.failure;
    end
    report_result(trial.passed, outcome);
  end

  initial begin
    #1.0;
    #(reg_period * 1200.0);
    report_result(1'b0, "bench watchdog expired");
  end

endmodule
