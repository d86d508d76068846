-- GRD gridder: read-modify-write loop, banks, written bits and flush, cycle by cycle

const
  FAULT: 0;

  VISIBILITIES: 4;
  ROWS: 2;                -- v taps
  ROW_CYCLES: 4;          -- two u taps a cycle, so 8 u taps
  OFFSETS: 2;             -- ou and ov range over 0..OFFSETS-1
  WIDTH: 9;               -- patch cells in u that a visibility can reach
  HEIGHT: 3;
  PAIRS: 5;               -- (WIDTH + 1) / 2
  ADDRESSES: 10;          -- PAIRS * (HEIGHT + 1) / 2
  BANKS: 4;
  BUFFERS: 2;
  DEPTH: 4;               -- read issue to SRAM write, in edges
  MODULUS: 4;

type
  VisId: 0..VISIBILITIES-1;
  BufferId: 0..BUFFERS-1;
  BankId: 0..BANKS-1;
  Address: 0..ADDRESSES-1;
  Offset: 0..OFFSETS-1;
  Row: 0..ROWS-1;
  Cycle: 0..ROW_CYCLES-1;
  Value: 0..MODULUS-1;
  Parity: 0..1;
  Stage: 1..DEPTH;
  Lane: 0..1;

  Tap: record
    valid: boolean;
    buffer: BufferId;
    bank: BankId;
    address: Address;
    data: Value;
    contribution: Value;
  end;

  Entry: record
    ou: Offset;
    ov: Offset;
  end;

  BufferState: enum {FREE, FILLING, DRAINING, READY, FLUSHING};
  Buffer: record
    state: BufferState;
    sram: array [BankId] of array [Address] of Value;
    written: array [BankId] of array [Address] of boolean;
    entries: array [VisId] of Entry;
    first: VisId;
    count: 0..VISIBILITIES;
    beat: Address;
  end;

var
  buffer: array [BufferId] of Buffer;
  pipe: array [Stage] of array [Lane] of Tap;
  fresh: array [Lane] of Tap;

  -- visibility being gridded
  active: boolean;
  target: BufferId;
  current: VisId;
  ou: Offset;
  ov: Offset;
  upward: boolean;
  row: Row;
  cycle: Cycle;
  closing: boolean;
  last_parity: Parity;

  taken: 0..VISIBILITIES;
  flushed: 0..VISIBILITIES;

function Bank(u: 0..WIDTH; v: 0..HEIGHT): BankId;
begin
  return (v % 2) * 2 + (u % 2);
end;

function Place(u: 0..WIDTH; v: 0..HEIGHT): Address;
begin
  return (v / 2) * PAIRS + u / 2;
end;

-- Contribution of tap (i, j) of visibility n. Each tap adds a different value, so a misplaced tap shows in the sums.
function Contribution(n: VisId; i: 0..7; j: Row): Value;
begin
  return (n + 1 + i + 2 * j) % MODULUS;
end;

function Expected(b: BufferId; k: BankId; a: Address): Value;
var sum: Value;
    n: VisId;
begin
  sum := 0;
  for m: 0..VISIBILITIES-1 do
    if m < buffer[b].count then
      n := buffer[b].first + m;
      for j: Row do
        for i: 0..7 do
          if Bank(buffer[b].entries[n].ou + i, buffer[b].entries[n].ov + j) = k
             & Place(buffer[b].entries[n].ou + i, buffer[b].entries[n].ov + j) = a then
            sum := (sum + Contribution(n, i, j)) % MODULUS;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
  return sum;
end;

function InFlight(b: BufferId): boolean;
begin
  return exists s: Stage do exists l: Lane do pipe[s][l].valid & pipe[s][l].buffer = b endexists endexists;
end;

function Filling(): boolean;
begin
  return exists b: BufferId do buffer[b].state = FILLING endexists;
end;

function FreeBuffer(): boolean;
begin
  return exists b: BufferId do buffer[b].state = FREE endexists;
end;

function Flushing(): boolean;
begin
  return exists b: BufferId do buffer[b].state = FLUSHING endexists;
end;

-- checks on a read issued at this edge
procedure CheckRead(b: BufferId; k: BankId; a: Address);
begin
  for s: Stage do
    for l: Lane do
      if pipe[s][l].valid & pipe[s][l].buffer = b & pipe[s][l].bank = k then
        if s = DEPTH then
          error "bank read and written in one cycle";
        endif;
        if pipe[s][l].address = a then
          error "read meets a write in flight to the same address";
        endif;
      endif;
    endfor;
  endfor;
end;

procedure Issue(l: Lane; b: BufferId; u: 0..WIDTH; v: 0..HEIGHT; c: Value);
var k: BankId;
    a: Address;
begin
  k := Bank(u, v);
  a := Place(u, v);
  CheckRead(b, k, a);
  fresh[l].valid := true;
  fresh[l].buffer := b;
  fresh[l].bank := k;
  fresh[l].address := a;
  fresh[l].contribution := c;
  -- The written bit selects zero on the first touch. The SRAM holds garbage there, which the model
  -- keeps undefined, so any use of it is an error.
  if buffer[b].written[k][a] | FAULT = 2 then
    fresh[l].data := buffer[b].sram[k][a];
  else
    fresh[l].data := 0;
  endif;
end;

procedure Advance();
begin
  -- SRAM write at the fourth edge after the read
  for l: Lane do
    if pipe[DEPTH][l].valid then
      buffer[pipe[DEPTH][l].buffer].sram[pipe[DEPTH][l].bank][pipe[DEPTH][l].address] := pipe[DEPTH][l].data;
      buffer[pipe[DEPTH][l].buffer].written[pipe[DEPTH][l].bank][pipe[DEPTH][l].address] := true;
    endif;
  endfor;

  -- read register, sum register, write register
  for s: 1..DEPTH-1 do
    pipe[DEPTH - s + 1] := pipe[DEPTH - s];
    if DEPTH - s + 1 = 3 then
      for l: Lane do
        if pipe[3][l].valid then
          pipe[3][l].data := (pipe[3][l].data + pipe[3][l].contribution) % MODULUS;
        endif;
      endfor;
    endif;
  endfor;
  for l: Lane do
    pipe[1][l] := fresh[l];
    undefine fresh[l];
    fresh[l].valid := false;
  endfor;
end;

procedure Flush();
var b: BufferId;
    a: Address;
    out: Value;
begin
  for f: BufferId do
    if buffer[f].state = FLUSHING then b := f; endif;
  endfor;
  a := buffer[b].beat;
  for k: BankId do
    CheckRead(b, k, a);
    if buffer[b].written[k][a] then
      out := buffer[b].sram[k][a];
    else
      out := 0;
    endif;
    if out != Expected(b, k, a) then
      error "flushed sum differs from the sum of contributions";
    endif;
  endfor;

  -- The last beat also clears the written bits. The SRAM keeps old sums, which count as garbage.
  if a = ADDRESSES - 1 then
    flushed := flushed + buffer[b].count;
    undefine buffer[b];
    buffer[b].state := FREE;
    for k: BankId do
      for x: Address do
        buffer[b].written[k][x] := false;
      endfor;
    endfor;
    buffer[b].count := 0;
  else
    buffer[b].beat := a + 1;
  endif;
end;

-- taps of the current row and cycle
procedure Grid();
var j: Row;
    i: 0..7;
begin
  if upward then j := row; else j := ROWS - 1 - row; endif;
  i := 2 * cycle;
  Issue(0, target, ou + i, ov + j, Contribution(current, i, j));
  Issue(1, target, ou + i + 1, ov + j, Contribution(current, i + 1, j));
  if cycle = ROW_CYCLES - 1 then
    last_parity := (ov + j) % 2;
    if row = ROWS - 1 then
      active := false;
      undefine ou;
      undefine ov;
      undefine upward;
      undefine current;
      if closing then
        buffer[target].state := DRAINING;
        undefine target;
      endif;
      undefine row;
      undefine cycle;
    else
      row := row + 1;
      cycle := 0;
    endif;
  else
    cycle := cycle + 1;
  endif;
end;

procedure Start(u: Offset; v: Offset; last: boolean);
var b: BufferId;
    start: Parity;
begin
  if !Filling() then
    for f: BufferId do
      if buffer[f].state = FREE then b := f; endif;
    endfor;
    buffer[b].state := FILLING;
    buffer[b].first := taken;
    buffer[b].count := 0;
    target := b;
  endif;
  current := taken;
  buffer[target].entries[taken].ou := u;
  buffer[target].entries[taken].ov := v;
  buffer[target].count := buffer[target].count + 1;
  taken := taken + 1;
  closing := last;

  ou := u;
  ov := v;
  row := 0;
  cycle := 0;
  active := true;

  -- Start on the row parity opposite to the last row of the previous visibility. ROWS is even, so the
  -- first row of an upward scan has the parity of ov and that of a downward scan the other one.
  start := 1 - last_parity;
  if FAULT = 1 then
    upward := true;
  else
    upward := v % 2 = start;
  endif;
  cover !upward "downward scan";
end;

-- A buffer is ready once its last write has reached the SRAM.
procedure Settle();
begin
  for b: BufferId do
    if buffer[b].state = DRAINING & (!InFlight(b) | FAULT = 3) then
      buffer[b].state := READY;
    endif;
  endfor;
end;

startstate
begin
  for b: BufferId do
    undefine buffer[b];
    buffer[b].state := FREE;
    buffer[b].count := 0;
    for k: BankId do
      for a: Address do
        buffer[b].written[k][a] := false;
      endfor;
    endfor;
  endfor;
  for s: Stage do
    for l: Lane do
      undefine pipe[s][l];
      pipe[s][l].valid := false;
    endfor;
  endfor;
  for l: Lane do
    undefine fresh[l];
    fresh[l].valid := false;
  endfor;
  active := false;
  undefine target;
  undefine current;
  undefine ou;
  undefine ov;
  undefine upward;
  undefine row;
  undefine cycle;
  closing := false;
  last_parity := 0;
  taken := 0;
  flushed := 0;
end;

-- One rule is one clock edge. The environment chooses whether a bucket entry is offered and whether
-- a waiting buffer is granted.
ruleset take: boolean; u: Offset; v: Offset; last: boolean; grant: boolean do
  rule "edge"
    (take -> (!active & taken < VISIBILITIES & (Filling() | FreeBuffer())))
    & (!take -> (u = 0 & v = 0 & !last))
    & (take & taken = VISIBILITIES - 1 -> last)
    & (grant -> (!Flushing() & exists b: BufferId do buffer[b].state = READY endexists))
  ==>
  var b: BufferId;
  begin
    if take then
      Start(u, v, last);
    endif;
    if active then
      Grid();
    endif;
    if Flushing() then
      Flush();
    endif;

    -- reads are checked against the taps in flight before they move on
    Advance();
    Settle();

    if grant then
      for f: BufferId do
        if buffer[f].state = READY then b := f; endif;
      endfor;
      buffer[b].state := FLUSHING;
      buffer[b].beat := 0;
    endif;

    cover !active & !FreeBuffer() & !Filling() & taken < VISIBILITIES "gridder waits for a buffer";
  end;
endruleset;

liveness "every bucket flushed"
  flushed = VISIBILITIES;
