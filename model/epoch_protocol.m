-- GRD front end: epochs, credits, bucket overflow, flush merge

const
  FAULT: 0;

  SLICES: 2;
  TILES: 2;
  RECORDS: 5;
  VISIBILITIES: 4;
  POOL: 3;
  SLOTS: 2;
  STAGES: 2;
  BUFFERS: 2;
  STORE_CHUNKS: 3;
  EPOCH_CHUNKS: 2;
  EPOCH_BUCKETS: 1;
  CLOSED_MAX: 3;
  RECORD_LIMIT: 2;
  MARKER_LIMIT: 1;
  EPOCHS: 14;

type
  SliceId: 0..SLICES-1;
  TileId: 0..TILES-1;
  VisId: 0..VISIBILITIES-1;
  Epoch: 0..EPOCHS-1;
  Count: 0..15;

  Kind: enum {VIS, MARKER, CLOSE};
  Beat: record
    kind: Kind;
    epoch: Epoch;
    id: VisId;
  end;

  Stage: enum {UNSENT, QUEUED, SENT, ADMITTED, WRITTEN, GRIDDED};
  Visibility: record
    stage: Stage;
    slice: SliceId;
    tile: TileId;
    epoch: Epoch;
    limit: Epoch;
  end;

  WestEntry: record
    kind: Kind;
    id: VisId;
  end;

  Report: record
    overflow: boolean;
    epoch: Epoch;
  end;

  BufferState: enum {FREE, FILLING, READY};
  Buffer: record
    state: BufferState;
    epoch: Epoch;
    tile: TileId;
  end;

  Slice: record
    link: array [0..SLOTS-1] of Beat;
    link_count: 0..SLOTS;
    pipe: array [0..STAGES-1] of Beat;
    pipe_count: 0..STAGES;
    open: Epoch;
    closed: array [0..CLOSED_MAX-1] of Epoch;
    confirmed: array [0..CLOSED_MAX-1] of boolean;
    closed_count: 0..CLOSED_MAX;
    buffer: array [0..BUFFERS-1] of Buffer;
    report: array [0..VISIBILITIES-1] of Report;
    report_count: 0..VISIBILITIES;
    done_pending: Count;
  end;

var
  -- sender
  credits: 0..POOL;
  records_sent: 0..RECORDS+1;
  visibilities_sent: 0..VISIBILITIES;

  -- distributor
  west: array [0..POOL-1] of WestEntry;
  west_count: 0..POOL;
  open_epoch: Epoch;
  unfinished: Count;
  slots: array [SliceId] of 0..SLOTS;
  outstanding: 0..VISIBILITIES;
  markers_out: 0..RECORDS+1;
  marker_returns: array [SliceId] of 0..RECORDS+1;
  close_pending: boolean;
  close_epoch: Epoch;
  done_to_distributor: Count;

  slice: array [SliceId] of Slice;
  vis: array [VisId] of Visibility;

  -- merger
  merge_epoch: Epoch;
  last_tile: TileId;
  last_slice: SliceId;

  -- observation only
  overflowed: array [Epoch] of boolean;

-- slice contents

function Written(s: SliceId): Count;
var n: Count;
begin
  n := 0;
  for i: VisId do
    if vis[i].stage = WRITTEN & vis[i].slice = s then n := n + 1; endif;
  endfor;
  return n;
end;

function Admitted(s: SliceId): Count;
var n: Count;
begin
  n := 0;
  for i: VisId do
    if vis[i].stage = ADMITTED & vis[i].slice = s then n := n + 1; endif;
  endfor;
  return n;
end;

function Entries(s: SliceId; e: Epoch; t: TileId): Count;
var n: Count;
begin
  n := 0;
  for i: VisId do
    if vis[i].stage = WRITTEN & vis[i].slice = s & vis[i].epoch = e & vis[i].tile = t then n := n + 1; endif;
  endfor;
  return n;
end;

function EpochChunks(s: SliceId; e: Epoch): Count;
var n: Count;
begin
  n := 0;
  for i: VisId do
    if vis[i].stage = WRITTEN & vis[i].slice = s & vis[i].epoch = e then n := n + 1; endif;
  endfor;
  return n;
end;

function EpochBuckets(s: SliceId; e: Epoch): Count;
var n: Count;
begin
  n := 0;
  for t: TileId do
    if Entries(s, e, t) > 0 then n := n + 1; endif;
  endfor;
  return n;
end;

function FreeChunks(s: SliceId): Count;
begin
  return STORE_CHUNKS - Written(s);
end;

function IsClosed(s: SliceId; e: Epoch): boolean;
begin
  return exists k: 0..CLOSED_MAX-1 do k < slice[s].closed_count & slice[s].closed[k] = e endexists;
end;

function Filling(s: SliceId): boolean;
begin
  return exists b: 0..BUFFERS-1 do slice[s].buffer[b].state = FILLING endexists;
end;

function FreeBuffer(s: SliceId): boolean;
begin
  return exists b: 0..BUFFERS-1 do slice[s].buffer[b].state = FREE endexists;
end;

-- oldest closed bucket that the gridder has not started
function HasNextBucket(s: SliceId): boolean;
begin
  return exists i: VisId do vis[i].stage = WRITTEN & vis[i].slice = s & IsClosed(s, vis[i].epoch) endexists;
end;

function NextBucketEpoch(s: SliceId): Epoch;
var e: Epoch;
begin
  e := EPOCHS - 1;
  for i: VisId do
    if vis[i].stage = WRITTEN & vis[i].slice = s & IsClosed(s, vis[i].epoch) & vis[i].epoch < e then
      e := vis[i].epoch;
    endif;
  endfor;
  return e;
end;

function NextBucketTile(s: SliceId; e: Epoch): TileId;
var t: TileId;
begin
  t := TILES - 1;
  for i: VisId do
    if vis[i].stage = WRITTEN & vis[i].slice = s & vis[i].epoch = e & vis[i].tile < t then
      t := vis[i].tile;
    endif;
  endfor;
  return t;
end;

-- merger view of a slice

function PatchPending(s: SliceId; t: TileId): boolean;
begin
  return Entries(s, merge_epoch, t) > 0
       | exists b: 0..BUFFERS-1 do
           slice[s].buffer[b].state != FREE & slice[s].buffer[b].epoch = merge_epoch & slice[s].buffer[b].tile = t
         endexists;
end;

function PatchReady(s: SliceId; t: TileId): boolean;
begin
  return exists b: 0..BUFFERS-1 do
           slice[s].buffer[b].state = READY & slice[s].buffer[b].epoch = merge_epoch & slice[s].buffer[b].tile = t
         endexists;
end;

function EpochPending(): boolean;
begin
  return exists s: SliceId do exists t: TileId do PatchPending(s, t) endexists endexists;
end;

-- The merger reads no slice status while an epoch_done is on its way to any slice (status hold-off).
function MergeClosed(): boolean;
begin
  return forall s: SliceId do
           slice[s].done_pending = 0 & slice[s].closed_count > 0 & (slice[s].confirmed[0] | FAULT = 4)
         endforall;
end;

-- first patch in tile order, ties by slice
function HeadTile(): TileId;
begin
  for t: TileId do
    for s: SliceId do
      if PatchPending(s, t) then return t; endif;
    endfor;
  endfor;
  return 0;
end;

function HeadSlice(): SliceId;
begin
  for t: TileId do
    for s: SliceId do
      if PatchPending(s, t) then return s; endif;
    endfor;
  endfor;
  return 0;
end;

function Quiet(): boolean;
begin
  return west_count = 0 & !close_pending & done_to_distributor = 0
       & forall s: SliceId do
           slice[s].link_count = 0 & slice[s].pipe_count = 0
           & slice[s].report_count = 0 & slice[s].done_pending = 0
         endforall;
end;

procedure Send(s: SliceId; kind: Kind; e: Epoch; id: VisId);
begin
  assert slots[s] > 0 "beat sent without a slot";
  assert slice[s].link_count < SLOTS "slice input overrun";
  slots[s] := slots[s] - 1;
  slice[s].link[slice[s].link_count].kind := kind;
  slice[s].link[slice[s].link_count].epoch := e;
  if kind = VIS then
    slice[s].link[slice[s].link_count].id := id;
  else
    undefine slice[s].link[slice[s].link_count].id;
  endif;
  slice[s].link_count := slice[s].link_count + 1;
end;

procedure PopWest();
begin
  for k: 0..POOL-2 do if k + 1 < west_count then west[k] := west[k+1]; endif; endfor;
  undefine west[west_count-1];
  west_count := west_count - 1;
end;

procedure CloseOpen(s: SliceId; confirmed: boolean);
begin
  if slice[s].closed_count = CLOSED_MAX then
    error "slice holds more than its closed epochs";
  endif;
  cover slice[s].closed_count = CLOSED_MAX - 1 "slice closes its last free epoch";
  slice[s].closed[slice[s].closed_count] := slice[s].open;
  slice[s].confirmed[slice[s].closed_count] := confirmed;
  slice[s].closed_count := slice[s].closed_count + 1;
  slice[s].open := slice[s].open + 1;
end;

-- one entry into the buffer, which frees its chunk
procedure GridEntry(s: SliceId; b: 0..BUFFERS-1);
var n: 0..1;
begin
  n := 0;
  for i: VisId do
    if n = 0 & vis[i].stage = WRITTEN & vis[i].slice = s
       & vis[i].epoch = slice[s].buffer[b].epoch & vis[i].tile = slice[s].buffer[b].tile then
      vis[i].stage := GRIDDED;
      n := 1;
    endif;
  endfor;
  assert n = 1 "gridder found an empty bucket";
  if Entries(s, slice[s].buffer[b].epoch, slice[s].buffer[b].tile) = 0 then
    slice[s].buffer[b].state := READY;
  endif;
end;

startstate
begin
  credits := POOL;
  records_sent := 0;
  visibilities_sent := 0;

  undefine west;
  west_count := 0;
  open_epoch := 0;
  unfinished := 0;
  outstanding := 0;
  markers_out := 0;
  close_pending := false;
  undefine close_epoch;
  done_to_distributor := 0;
  for s: SliceId do
    slots[s] := SLOTS;
    marker_returns[s] := 0;
  endfor;

  for s: SliceId do
    undefine slice[s];
    slice[s].link_count := 0;
    slice[s].pipe_count := 0;
    slice[s].open := 0;
    slice[s].closed_count := 0;
    slice[s].report_count := 0;
    slice[s].done_pending := 0;
    for b: 0..BUFFERS-1 do
      slice[s].buffer[b].state := FREE;
    endfor;
  endfor;

  for i: VisId do
    undefine vis[i];
    vis[i].stage := UNSENT;
  endfor;

  merge_epoch := 0;
  undefine last_tile;
  undefine last_slice;
  for e: Epoch do overflowed[e] := false; endfor;
end;

-- sender

ruleset s: SliceId; t: TileId do
  rule "send visibility"
    credits > 0 & records_sent < RECORDS & visibilities_sent < VISIBILITIES
  ==>
  var i: VisId;
  begin
    i := visibilities_sent;
    vis[i].stage := QUEUED;
    vis[i].slice := s;
    vis[i].tile := t;
    west[west_count].kind := VIS;
    west[west_count].id := i;
    west_count := west_count + 1;
    visibilities_sent := visibilities_sent + 1;
    records_sent := records_sent + 1;
    credits := credits - 1;
  end;
endruleset;

-- The last record is always a marker, so every visibility ends up in a closed epoch.
rule "send marker"
  credits > 0 & records_sent <= RECORDS
==>
begin
  west[west_count].kind := MARKER;
  undefine west[west_count].id;
  west_count := west_count + 1;
  records_sent := records_sent + 1;
  credits := credits - 1;
end;

-- distributor

rule "distributor sends close"
  close_pending & forall s: SliceId do slots[s] > 0 endforall
==>
begin
  for s: SliceId do
    Send(s, CLOSE, close_epoch, 0);
  endfor;
  close_pending := false;
  undefine close_epoch;
end;

rule "distributor sends visibility"
  west_count > 0 & !close_pending & west[0].kind = VIS
  & unfinished <= RECORD_LIMIT & slots[vis[west[0].id].slice] > 0
==>
var i: VisId;
begin
  i := west[0].id;
  Send(vis[i].slice, VIS, open_epoch, i);
  vis[i].stage := SENT;
  outstanding := outstanding + 1;
  PopWest();
end;

rule "distributor sends marker"
  west_count > 0 & !close_pending & west[0].kind = MARKER
  & unfinished <= MARKER_LIMIT & (outstanding = 0 | FAULT = 3)
  & forall s: SliceId do slots[s] > 0 endforall
==>
begin
  for s: SliceId do
    Send(s, MARKER, open_epoch, 0);
  endfor;
  for i: VisId do
    switch vis[i].stage
    case SENT, ADMITTED:
      if isundefined(vis[i].limit) then
        vis[i].limit := open_epoch;
      endif;
    case WRITTEN, GRIDDED:
      if vis[i].epoch > open_epoch then
        error "visibility lands after the epoch of a later marker";
      endif;
    endswitch;
  endfor;
  markers_out := markers_out + 1;
  open_epoch := open_epoch + 1;
  unfinished := unfinished + 1;
  PopWest();
end;

-- The cover rules below show that the limits are reached. They change nothing.
rule "record held by the unfinished-epoch limit"
  west_count > 0 & !close_pending & west[0].kind = VIS & unfinished > RECORD_LIMIT
==>
begin
  cover true "record held by the unfinished-epoch limit";
end;

rule "marker held by the unfinished-epoch limit"
  west_count > 0 & !close_pending & west[0].kind = MARKER & unfinished > MARKER_LIMIT
==>
begin
  cover true "marker held by the unfinished-epoch limit";
end;

rule "marker held by retirement"
  west_count > 0 & !close_pending & west[0].kind = MARKER & unfinished <= MARKER_LIMIT & outstanding > 0
==>
begin
  cover true "marker held for earlier visibilities";
end;

ruleset s: SliceId do
  rule "distributor takes report"
    slice[s].report_count > 0
  ==>
  var r: Report;
  begin
    r := slice[s].report[0];
    for k: 0..VISIBILITIES-2 do if k + 1 < slice[s].report_count then slice[s].report[k] := slice[s].report[k+1]; endif; endfor;
    undefine slice[s].report[slice[s].report_count-1];
    slice[s].report_count := slice[s].report_count - 1;

    assert outstanding > 0 "retire without a visibility in flight";
    outstanding := outstanding - 1;
    credits := credits + 1;

    if r.overflow then
      if r.epoch > open_epoch then
        error "overflow report for an epoch the distributor has not opened";
      endif;
      if r.epoch = open_epoch | FAULT = 1 then
        if close_pending then
          error "second overflow before the close command left";
        endif;
        if !overflowed[open_epoch] then
          error "distributor closes an epoch that no slice overflowed";
        endif;
        close_pending := true;
        close_epoch := open_epoch;
        open_epoch := open_epoch + 1;
        unfinished := unfinished + 1;
      else
        cover true "late overflow report dropped";
      endif;
    endif;
  end;

endruleset;

rule "marker retires"
  forall s: SliceId do marker_returns[s] > 0 endforall
==>
begin
  for s: SliceId do
    marker_returns[s] := marker_returns[s] - 1;
  endfor;
  markers_out := markers_out - 1;
  credits := credits + 1;
end;

-- Every slice retires the epoch before the distributor counts it finished. Otherwise the distributor can
-- send a marker and records that need the epoch room which the slice still holds.
rule "distributor takes epoch_done"
  done_to_distributor > 0
  & forall s: SliceId do slice[s].done_pending < done_to_distributor | FAULT = 5 endforall
==>
begin
  assert unfinished > 0 "epoch_done without an unfinished epoch";
  done_to_distributor := done_to_distributor - 1;
  unfinished := unfinished - 1;
end;

-- slice input and free-chunk hold

ruleset s: SliceId do
  rule "slice admits beat"
    slice[s].link_count > 0 & slice[s].pipe_count < STAGES
    & (slice[s].link[0].kind != VIS
       | FreeChunks(s) > Admitted(s)
       | (FAULT = 2 & FreeChunks(s) >= Admitted(s)))
  ==>
  var beat: Beat;
  begin
    beat := slice[s].link[0];
    for k: 0..SLOTS-2 do if k + 1 < slice[s].link_count then slice[s].link[k] := slice[s].link[k+1]; endif; endfor;
    undefine slice[s].link[slice[s].link_count-1];
    slice[s].link_count := slice[s].link_count - 1;

    slice[s].pipe[slice[s].pipe_count] := beat;
    slice[s].pipe_count := slice[s].pipe_count + 1;
    if beat.kind = VIS then
      vis[beat.id].stage := ADMITTED;
    endif;

    slots[s] := slots[s] + 1;
    if beat.kind = MARKER then
      marker_returns[s] := marker_returns[s] + 1;
    endif;
  end;

  rule "free-chunk hold"
    slice[s].link_count > 0 & slice[s].link[0].kind = VIS & slice[s].pipe_count < STAGES
    & FreeChunks(s) <= Admitted(s)
  ==>
  begin
    cover true "free-chunk hold";
  end;

  rule "slots exhausted"
    slots[s] = 0 & west_count > 0 & west[0].kind = VIS & vis[west[0].id].slice = s
  ==>
  begin
    cover true "visibility waits for a slot";
  end;

  -- bucket write, drop of stale markers, overflow
  rule "sorter takes beat"
    slice[s].pipe_count > 0
  ==>
  var beat: Beat;
      i: VisId;
      e: Epoch;
      over: boolean;
      n: 0..1;
  begin
    beat := slice[s].pipe[0];
    for k: 0..STAGES-2 do if k + 1 < slice[s].pipe_count then slice[s].pipe[k] := slice[s].pipe[k+1]; endif; endfor;
    undefine slice[s].pipe[slice[s].pipe_count-1];
    slice[s].pipe_count := slice[s].pipe_count - 1;

    if beat.epoch > slice[s].open then
      error "beat tagged with an epoch the slice has not opened";
    endif;

    if beat.kind = VIS then
      i := beat.id;
      e := slice[s].open;

      -- Caps apply only to records tagged with the open epoch. A record tagged older reaches a slice only
      -- after its own overflow, and at full size those few records cannot fill a new epoch.
      over := beat.epoch = e
              & (EpochChunks(s, e) = EPOCH_CHUNKS
                 | (Entries(s, e, vis[i].tile) = 0 & EpochBuckets(s, e) = EPOCH_BUCKETS));
      if over then
        cover overflowed[e] "two slices overflow one epoch";
        overflowed[e] := true;
        CloseOpen(s, false);
        e := slice[s].open;
      endif;

      if FreeChunks(s) = 0 then
        error "bucket write without a free chunk";
      endif;
      if !isundefined(vis[i].limit) then
        if e > vis[i].limit then
          error "visibility lands after the epoch of a later marker";
        endif;
      endif;
      vis[i].epoch := e;
      vis[i].stage := WRITTEN;

      slice[s].report[slice[s].report_count].overflow := over;
      if over then
        slice[s].report[slice[s].report_count].epoch := e - 1;
      else
        undefine slice[s].report[slice[s].report_count].epoch;
      endif;
      slice[s].report_count := slice[s].report_count + 1;
    else
      -- A slice that closed the epoch by its own overflow shows it to the merger only now, so that the
      -- merger never finishes an epoch that the distributor has not counted.
      if beat.epoch = slice[s].open then
        CloseOpen(s, true);
      else
        n := 0;
        for k: 0..CLOSED_MAX-1 do
          if k < slice[s].closed_count then
            if slice[s].closed[k] = beat.epoch then
              if slice[s].confirmed[k] then
                error "second marker or close command for one epoch";
              endif;
              slice[s].confirmed[k] := true;
              n := 1;
            endif;
          endif;
        endfor;
        if n = 0 & FAULT != 4 then
          error "marker or close command for an epoch the slice no longer holds";
        endif;
        cover beat.kind = CLOSE "close command for an epoch the slice closed itself";
      endif;
    endif;
  end;

  -- gridder
  rule "gridder starts bucket"
    !Filling(s) & FreeBuffer(s) & HasNextBucket(s)
  ==>
  var e: Epoch;
      t: TileId;
      b: 0..BUFFERS-1;
  begin
    e := NextBucketEpoch(s);
    t := NextBucketTile(s, e);
    b := 0;
    while slice[s].buffer[b].state != FREE do b := b + 1; endwhile;
    slice[s].buffer[b].state := FILLING;
    slice[s].buffer[b].epoch := e;
    slice[s].buffer[b].tile := t;
    GridEntry(s, b);
  end;

  rule "gridder grids entry"
    Filling(s)
  ==>
  var b: 0..BUFFERS-1;
  begin
    b := 0;
    while slice[s].buffer[b].state != FILLING do b := b + 1; endwhile;
    GridEntry(s, b);
  end;

  rule "slice takes epoch_done"
    slice[s].done_pending > 0
  ==>
  begin
    assert slice[s].closed_count > 0 "epoch_done without a closed epoch";
    for k: 0..CLOSED_MAX-2 do
      if k + 1 < slice[s].closed_count then
        slice[s].closed[k] := slice[s].closed[k+1];
        slice[s].confirmed[k] := slice[s].confirmed[k+1];
      endif;
    endfor;
    undefine slice[s].closed[slice[s].closed_count-1];
    undefine slice[s].confirmed[slice[s].closed_count-1];
    slice[s].closed_count := slice[s].closed_count - 1;
    slice[s].done_pending := slice[s].done_pending - 1;
  end;
endruleset;

-- merger

rule "merger grants patch"
  MergeClosed() & EpochPending() & PatchReady(HeadSlice(), HeadTile())
==>
var s: SliceId;
    t: TileId;
begin
  s := HeadSlice();
  t := HeadTile();
  if !isundefined(last_tile) then
    if t < last_tile | (t = last_tile & s <= last_slice) then
      error "patches out of tile order";
    endif;
  endif;
  last_tile := t;
  last_slice := s;
  for b: 0..BUFFERS-1 do
    if slice[s].buffer[b].state = READY & slice[s].buffer[b].epoch = merge_epoch & slice[s].buffer[b].tile = t then
      undefine slice[s].buffer[b];
      slice[s].buffer[b].state := FREE;
    endif;
  endfor;
end;

rule "merger ends epoch"
  MergeClosed() & !EpochPending()
==>
begin
  cover isundefined(last_tile) "epoch without a patch";
  if merge_epoch >= open_epoch then
    error "epoch end for an epoch the distributor has not closed";
  endif;
  for s: SliceId do
    if slice[s].closed[0] != merge_epoch then
      error "slice and merger disagree on the epoch";
    endif;
    slice[s].done_pending := slice[s].done_pending + 1;
  endfor;
  done_to_distributor := done_to_distributor + 1;
  merge_epoch := merge_epoch + 1;
  undefine last_tile;
  undefine last_slice;
end;

rule "finished"
  records_sent = RECORDS + 1 & Quiet() & credits = POOL & merge_epoch = open_epoch
==>
begin
end;

invariant "credits conserved"
  credits + west_count + outstanding + markers_out = POOL;

invariant "every visibility gridded once at the end"
  (records_sent = RECORDS + 1 & Quiet() & merge_epoch = open_epoch)
  -> forall i: VisId do vis[i].stage = UNSENT | vis[i].stage = GRIDDED endforall;

invariant "unfinished epochs match the merger"
  unfinished + merge_epoch = open_epoch + done_to_distributor;

invariant "slice and merger agree on the oldest epoch"
  forall s: SliceId do
    (slice[s].closed_count > 0 & slice[s].done_pending = 0) -> slice[s].closed[0] = merge_epoch
  endforall;
