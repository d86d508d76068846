// Visibility schedule: 8 rows of 4 cycles, two cells per cycle
//
// An accepted entry waits in the entry register until the slot counter is free, then runs
// 32 slots, four cycles ahead of the read issue so that the tap pipeline can form the row
// products in time. Every visibility starts on an even v row and scans downward when ov is
// odd. It therefore ends on an odd row, and the reads and writes of the read-modify-write
// stay on opposite bank pairs in every cycle, across visibilities too.
module grd_gridder_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        accept,
  input  logic        accept_buffer,
  input  logic        accept_bucket_last,
  input  logic [49:0] accept_entry,
  output logic        entry_free,

  output logic [3:0]  u_row,
  output logic [3:0]  v_row,

  output logic        v_load,
  output logic        u_load,
  output logic        sample_load,
  output logic [31:0] sample,
  output logic        kv_load,
  output logic [2:0]  kv_row,
  output logic        operand_load,
  output logic        operand_imag,
  output logic        row_multiply,
  output logic        row_stage,
  output logic        row_load,
  output logic        ku_load,
  output logic [1:0]  ku_pair,
  output logic        ku_swap,
  output logic        tap_multiply,
  output logic        tap_load,

  output logic        read_valid,
  output logic        read_parity,
  output logic        read_buffer,
  output logic [7:0]  read_address_even,
  output logic [7:0]  read_address_odd,

  output logic        bucket_done,
  output logic        bucket_done_buffer,
  output logic        vis_done
);

  localparam logic [4:0] LAST_SLOT = 5'd31;

  logic        entry_clk;
  logic        work_clk;
  logic        address_clk;

  logic        entry_full;
  logic        entry_started;
  logic [31:0] entry_sample;
  logic [4:0]  entry_ou;
  logic [4:0]  entry_ov;
  logic        entry_buffer;
  logic        entry_bucket_last;

  logic        start;
  logic        lead_free;
  logic        lead_valid;
  logic [4:0]  lead_slot;
  logic        lead_down;
  logic        fetch_valid;
  logic [4:0]  fetch_slot;
  logic        prepare_valid;
  logic [4:0]  prepare_slot;
  logic        prepare_first;
  logic        address_valid;
  logic [4:0]  address_slot;

  logic [4:0]  work_ou;
  logic [4:0]  work_ov;
  logic        work_buffer;
  logic        work_bucket_last;

  logic [2:0]  row_index;
  logic [4:0]  cell_v;
  logic [3:0]  cell_u_even;
  logic [3:0]  cell_u_odd;

  logic        read_vis_end;
  logic        read_bucket_last;
  logic        tap_valid;
  logic [3:0]  end_valid;
  logic [3:0]  end_bucket_last;
  logic [3:0]  end_buffer;

  // Clock gates
  grd_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  grd_clock_gate u_gate_work (
    .clk         (clk),
    .enable      (prepare_first),
    .test_enable (test_mode),
    .gated_clk   (work_clk)
  );

  grd_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  // Entry register and kernel row fetch
  always_ff @(posedge entry_clk) begin
    entry_sample <= accept_entry[31:0];
    entry_ou <= accept_entry[36:32];
    entry_ov <= accept_entry[41:37];
    u_row <= accept_entry[45:42];
    v_row <= accept_entry[49:46];
    entry_buffer <= accept_buffer;
    entry_bucket_last <= accept_bucket_last;
  end

  // The entry is in use until its work registers load, three cycles after the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= 1'b0;
      entry_started <= 1'b0;
    end else begin
      if (accept) begin
        entry_full <= 1'b1;
      end else if (prepare_first) begin
        entry_full <= 1'b0;
      end
      if (start) begin
        entry_started <= 1'b1;
      end else if (prepare_first) begin
        entry_started <= 1'b0;
      end
    end
  end

  assign entry_free = !entry_full;
  assign lead_free = !lead_valid || (lead_slot == LAST_SLOT);
  assign start = entry_full && !entry_started && lead_free;

  // Slot counter, four cycles ahead of the read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
      lead_slot <= '0;
      lead_down <= 1'b0;
    end else if (start) begin
      lead_valid <= 1'b1;
      lead_slot <= '0;
      lead_down <= entry_ov[0];
    end else if (lead_valid) begin
      lead_valid <= (lead_slot != LAST_SLOT);
      lead_slot <= lead_slot + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_slot <= '0;
      prepare_valid <= 1'b0;
      prepare_slot <= '0;
      address_valid <= 1'b0;
      address_slot <= '0;
    end else begin
      fetch_valid <= lead_valid;
      fetch_slot <= lead_slot;
      prepare_valid <= fetch_valid;
      prepare_slot <= fetch_slot;
      address_valid <= prepare_valid;
      address_slot <= prepare_slot;
    end
  end

  assign prepare_first = prepare_valid && (prepare_slot == 5'd0);

  // Tap pipeline controls
  assign v_load = start;
  assign sample_load = start;
  assign sample = entry_sample;
  assign kv_load = lead_valid && (lead_slot[1:0] == 2'd0);
  assign kv_row = lead_slot[4:2] ^ {3{lead_down}};
  assign operand_load = lead_valid && (lead_slot[1] == 1'b0);
  assign operand_imag = lead_slot[0];
  assign row_multiply = fetch_valid && (fetch_slot[1] == 1'b0);
  assign row_stage = prepare_valid && (prepare_slot[1:0] == 2'd0);
  assign u_load = prepare_first;
  assign row_load = address_valid && (address_slot[1:0] == 2'd0);
  assign ku_load = address_valid;
  assign ku_pair = address_slot[1:0];
  assign ku_swap = work_ou[0];
  assign tap_multiply = read_valid;
  assign tap_load = tap_valid;

  // Work registers of the running visibility
  always_ff @(posedge work_clk) begin
    work_ou <= entry_ou;
    work_ov <= entry_ov;
    work_buffer <= entry_buffer;
    work_bucket_last <= entry_bucket_last;
  end

  // Even cell to bank {v[0], 0}, odd cell to bank {v[0], 1}
  assign row_index = address_slot[4:2] ^ {3{work_ov[0]}};
  assign cell_v = work_ov + {2'b00, row_index};
  assign cell_u_even = work_ou[4:1] + {2'b00, address_slot[1:0]} + {3'b000, work_ou[0]};
  assign cell_u_odd = work_ou[4:1] + {2'b00, address_slot[1:0]};

  always_ff @(posedge address_clk) begin
    read_address_even <= {cell_v[4:1], cell_u_even};
    read_address_odd <= {cell_v[4:1], cell_u_odd};
    read_parity <= cell_v[0];
    read_buffer <= work_buffer;
    read_vis_end <= (address_slot == LAST_SLOT);
    read_bucket_last <= work_bucket_last;
  end

  // Issue valid and the end of each visibility, carried to its last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      tap_valid <= 1'b0;
      end_valid <= '0;
      end_bucket_last <= '0;
      end_buffer <= '0;
    end else begin
      read_valid <= address_valid;
      tap_valid <= read_valid;
      end_valid <= {end_valid[2:0], read_valid && read_vis_end};
      end_bucket_last <= {end_bucket_last[2:0], read_bucket_last};
      end_buffer <= {end_buffer[2:0], read_buffer};
    end
  end

  // The bucket is complete once the write of its last slot is done
  assign bucket_done = end_valid[3] && end_bucket_last[3];
  assign bucket_done_buffer = end_buffer[3];
  assign vis_done = end_valid[3];

endmodule
