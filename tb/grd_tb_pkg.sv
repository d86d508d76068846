// Contract arithmetic and stimulus helpers for the GRD top-level bench
package grd_tb_pkg;

  localparam longint GRID_OFFSET = 1536 * 256;
  localparam longint GRID_LIMIT = 3072 * 256;
  localparam int ID_VALUE = 32'h47524401;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_PARAMS = 12'h003;
  localparam logic [11:0] ADDR_RECORDS = 12'h004;
  localparam logic [11:0] ADDR_MARKERS = 12'h005;
  localparam logic [11:0] ADDR_EPOCHS = 12'h006;
  localparam logic [11:0] ADDR_OVERFLOWS = 12'h007;
  localparam logic [11:0] ADDR_PATCHES = 12'h008;
  localparam logic [7:0] OFFSET_SCALE = 8'h00;
  localparam logic [7:0] OFFSET_DROPPED = 8'h01;
  localparam logic [7:0] OFFSET_GRIDDED = 8'h02;
  localparam logic [7:0] OFFSET_STAGE = 8'h04;
  localparam logic [7:0] OFFSET_COMMIT = 8'h08;
  localparam logic [7:0] OFFSET_KU = 8'h40;
  localparam logic [7:0] OFFSET_KV = 8'h80;

  function automatic logic [11:0] slice_address(int index, logic [7:0] offset);
    return 12'(12'h100 * (index + 1) + offset);
  endfunction

  // Pseudo-random numbers, the same sequence as the reference model
  function automatic int unsigned random_next(ref int unsigned state);
    state = state * 32'd1664525 + 32'd1013904223;
    return state;
  endfunction

  function automatic int random_below(ref int unsigned state, input int limit);
    int unsigned value;
    value = random_next(state);
    return int'((value >> 8) % limit);
  endfunction

  // Records
  function automatic logic [95:0] make_record(longint u, longint v, int real_part, int imag_part, int channel);
    logic [95:0] word;
    word = '0;
    word[23:0] = 24'(u);
    word[47:24] = 24'(v);
    word[63:48] = 16'(real_part);
    word[79:64] = 16'(imag_part);
    word[82:80] = 3'(channel);
    return word;
  endfunction

  function automatic logic [95:0] make_marker();
    logic [95:0] word;
    word = '0;
    word[83] = 1'b1;
    return word;
  endfunction

  // Channel scale of the bench's slices: fine channels around 1.0
  function automatic logic [17:0] bench_scale(int index);
    return 18'(65280 + 64 * index);
  endfunction

  // Record coordinate that the tiler maps to a grid position, or to just above it
  function automatic longint coordinate(longint position, logic [17:0] scale);
    longint numerator;
    longint quotient;
    numerator = -(position - GRID_OFFSET) * 65536;
    quotient = numerator / longint'(scale);
    if (numerator % longint'(scale) != 0 && numerator < 0) quotient = quotient - 1;
    return -quotient;
  endfunction

  function automatic longint grid_position(logic [23:0] coordinate_bits, logic [17:0] scale);
    longint product;
    product = longint'($signed(coordinate_bits)) * longint'({1'b0, scale});
    return (product >>> 16) + GRID_OFFSET;
  endfunction

  // Tiler: tile, first-tap offsets and phases; 0 when off the grid
  function automatic bit locate(logic [95:0] word, logic [17:0] scale, int phases,
                                output int tile, output int ou, output int ov, output int pu, output int pv);
    longint gu;
    longint gv;
    int cell_u;
    int cell_v;
    gu = grid_position(word[23:0], scale);
    gv = grid_position(word[47:24], scale);
    tile = 0;
    ou = 0;
    ov = 0;
    pu = 0;
    pv = 0;
    if (gu < 0 || gu >= GRID_LIMIT || gv < 0 || gv >= GRID_LIMIT) return 0;
    cell_u = int'(gu >> 8);
    cell_v = int'(gv >> 8);
    pu = int'(((gu & 255) * phases) >> 8);
    pv = int'(((gv & 255) * phases) >> 8);
    ou = cell_u % 24 + 1;
    ov = cell_v % 24 + 1;
    tile = (cell_v / 24) * 128 + cell_u / 24;
    return 1;
  endfunction

  // Bench kernel row: smooth, with negative tails, one extreme coefficient
  function automatic logic [127:0] kernel_row(int phase, int phases);
    logic [127:0] row;
    int distance;
    int value;
    for (int tap = 0; tap < 8; tap++) begin
      distance = (tap - 3) * phases - phase;
      value = 32767 - (distance * distance * 32767) / (9 * phases * phases);
      if (value < -32768) value = -32768;
      if (phase == phases - 1 && tap == 0) value = -32768;
      row[16 * tap +: 16] = 16'(value);
    end
    return row;
  endfunction

  function automatic int coefficient(logic [127:0] row, int tap);
    return int'($signed(row[16 * tap +: 16]));
  endfunction

endpackage
