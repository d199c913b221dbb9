-- Slice read-modify-write pipeline

-- Every stored value is kept as its lag behind the sequential reference, per
-- lane: the number of contributions to that lane that it does not yet hold.
-- A correct pipeline writes back a lag equal to the contributions still in
-- flight behind the writer, and leaves a lag of 0 once a quad is quiet.

const
  QUADS      : 2;
  DEPTH      : 6;
  RMW_LIMIT  : 7;
  SUM_STAGE  : 3;
  DRAIN_WAIT : 7;
  LAG_MAX    : 7;

  -- Set for the bank rule as first written: leave a cycle empty whenever
  -- the next quad's group equals the group written in that cycle. Clear: only
  -- when the chunk also reads the SRAM.
  WIDE_BANK_RULE : false;

  -- Set to fail on an empty cycle that the bank port does not need.
  CHECK_NEEDLESS_BUBBLE : false;

type
  quad_t   : 0..QUADS-1;
  group_t  : 0..3;
  lane_t   : 0..1;
  lag_t    : 0..LAG_MAX;
  age_t    : 1..DEPTH;
  fwd_t    : 0..DEPTH;
  wait_t   : 0..DRAIN_WAIT-1;
  mask_t   : enum { MASK_FULL, MASK_LOW };
  layout_t : enum { ONE_QUAD, TWO_QUADS, FILLER_JUMP };
  word_t   : array [lane_t] of lag_t;

  stage_t : record
    valid      : boolean;
    quad       : quad_t;
    mask       : mask_t;
    fwd        : fwd_t;
    data       : word_t;
    since_read : 0..DEPTH;
  end;

  sum_t : record
    quad : quad_t;
    data : word_t;
  end;

var
  layout  : layout_t;
  pipe    : array [age_t] of stage_t;
  history : array [age_t] of sum_t;
  mem     : array [quad_t] of word_t;
  idle    : wait_t;

-- Buffer layouts and chunk masks
-- A chunk covers the whole quad or its low half only. The high half alone is
-- the mirror image and is left out.
-- ONE_QUAD is a buffer of at most 32 positions. TWO_QUADS holds quads 0 and 1,
-- in groups 0 and 1. FILLER_JUMP holds quads 0 and 4, both in group 0, as when
-- a filler range or the wrap skips three quads.

function usable(q : quad_t) : boolean;
begin
  return layout != ONE_QUAD | q = 0;
end;

function group(q : quad_t) : group_t;
begin
  if layout = TWO_QUADS then
    return q;
  end;
  return 0;
end;

function in_mask(m : mask_t; l : lane_t) : boolean;
begin
  return m = MASK_FULL | l = 0;
end;

-- Add one contribution: the sum holds one more than its operand
function add(w : word_t; m : mask_t) : word_t;
var r : word_t;
begin
  r := w;
  for l : lane_t do
    if in_mask(m, l) then
      if w[l] = 0 then
        error "sum holds a contribution that was never issued";
      end;
      r[l] := w[l] - 1;
    end;
  end;
  return r;
end;

-- Age a stored value by one new contribution
-- A lag of LAG_MAX stands for any older value. No correct write-back can use
-- it, because at most DEPTH - 1 contributions are in flight behind a writer.
procedure bump(var w : word_t; m : mask_t);
begin
  for l : lane_t do
    if in_mask(m, l) & w[l] < LAG_MAX then
      w[l] := w[l] + 1;
    end;
  end;
end;

-- Youngest chunk in flight on a quad, 0 if none
function youngest(q : quad_t) : fwd_t;
var hit : fwd_t;
begin
  hit := 0;
  for a := DEPTH to 1 by -1 do
    if pipe[a].valid & pipe[a].quad = q then
      hit := a;
    end;
  end;
  return hit;
end;

function writes_group(g : group_t) : boolean;
begin
  return pipe[DEPTH].valid & group(pipe[DEPTH].quad) = g;
end;

-- Bank-group rule at issue
function must_wait(q : quad_t) : boolean;
begin
  if WIDE_BANK_RULE then
    return writes_group(group(q));
  end;
  return youngest(q) = 0 & writes_group(group(q));
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.quad;
  undefine s.mask;
  undefine s.fwd;
  undefine s.data;
  undefine s.since_read;
end;

-- One clock cycle
procedure cycle(issue : boolean; q : quad_t; m : mask_t);
var
  hit      : fwd_t;
  read     : word_t;
  current  : word_t;
  sum      : sum_t;
  expected : word_t;
  wq       : quad_t;
  busy     : boolean;
begin
  -- Compare the quad with the last six issues
  hit := 0;
  if issue then
    hit := youngest(q);
  end;

  -- Read the SRAM before this cycle's write edge
  undefine read;
  if issue & hit = 0 then
    if writes_group(group(q)) then
      error "bank read and write in one cycle";
    end;
    read := mem[q];
  end;

  -- Sum stage: forward select and add
  undefine sum;
  if pipe[SUM_STAGE].valid then
    if pipe[SUM_STAGE].fwd = 0 then
      current := pipe[SUM_STAGE].data;
    else
      if isundefined(history[pipe[SUM_STAGE].fwd].quad) then
        error "forwarded sum missing from the history";
      end;
      if history[pipe[SUM_STAGE].fwd].quad != pipe[SUM_STAGE].quad then
        error "forwarded sum belongs to another quad";
      end;
      current := history[pipe[SUM_STAGE].fwd].data;
    end;
    sum.quad := pipe[SUM_STAGE].quad;
    sum.data := add(current, pipe[SUM_STAGE].mask);
  end;

  -- Write-back, compared with the sequential reference
  if pipe[DEPTH].valid then
    wq := pipe[DEPTH].quad;
    for l : lane_t do
      expected[l] := 0;
    end;
    for a := 1 to DEPTH - 1 do
      if pipe[a].valid & pipe[a].quad = wq then
        bump(expected, pipe[a].mask);
      end;
    end;
    if history[SUM_STAGE].quad != wq | history[SUM_STAGE].data != expected then
      error "write-back differs from the sequential reference";
    end;
    if !isundefined(pipe[DEPTH].since_read) & pipe[DEPTH].since_read + 1 > RMW_LIMIT then
      error "SRAM read to write-back beyond the limit";
    end;
    mem[wq] := history[SUM_STAGE].data;
  end;

  -- Shift the pipeline and the history
  for a := DEPTH to 2 by -1 do
    pipe[a] := pipe[a - 1];
    history[a] := history[a - 1];
    if pipe[a].valid & !isundefined(pipe[a].since_read) then
      pipe[a].since_read := pipe[a].since_read + 1;
    end;
  end;
  history[1] := sum;
  for a := SUM_STAGE + 1 to DEPTH do
    undefine pipe[a].data;
    undefine pipe[a].fwd;
  end;

  -- Enter the new chunk and age every stored value of its quad
  if issue then
    pipe[1].valid := true;
    pipe[1].quad := q;
    pipe[1].mask := m;
    pipe[1].fwd := hit;
    if hit = 0 then
      pipe[1].data := read;
      pipe[1].since_read := 0;
    else
      undefine pipe[1].data;
      undefine pipe[1].since_read;
    end;
    bump(mem[q], m);
    for a : age_t do
      if pipe[a].valid & pipe[a].quad = q & !isundefined(pipe[a].data[0]) then
        bump(pipe[a].data, m);
      end;
      if !isundefined(history[a].quad) then
        if history[a].quad = q then
          bump(history[a].data, m);
        end;
      end;
    end;
    idle := 0;
  else
    clear_stage(pipe[1]);
    if idle < DRAIN_WAIT - 1 then
      idle := idle + 1;
    end;
  end;

  -- Compare every quad with nothing in flight
  for r : quad_t do
    busy := false;
    for a : age_t do
      if pipe[a].valid & pipe[a].quad = r then
        busy := true;
      end;
    end;
    if !busy & (mem[r][0] != 0 | mem[r][1] != 0) then
      error "buffer differs from the sequential reference";
    end;
  end;
end;

ruleset l : layout_t do
  startstate
  begin
    layout := l;
    for a : age_t do
      clear_stage(pipe[a]);
      undefine history[a];
    end;
    for q : quad_t do
      for k : lane_t do
        mem[q][k] := 0;
      end;
    end;
    idle := DRAIN_WAIT - 1;
  end;
end;

-- Issue one chunk
ruleset q : quad_t; m : mask_t do
  rule "issue"
    usable(q) & !must_wait(q)
  ==>
    cycle(true, q, m);
  end;
end;

-- Leave the cycle empty
rule "empty cycle"
  true
==>
var waiting : boolean;
begin
  if CHECK_NEEDLESS_BUBBLE then
    waiting := false;
    for q : quad_t do
      if usable(q) & must_wait(q) & youngest(q) != 0 then
        waiting := true;
      end;
    end;
    if waiting then
      error "empty cycle with no read to protect";
    end;
  end;
  cycle(false, 0, MASK_FULL);
end;

-- Drain start
-- The first drain read comes DRAIN_WAIT cycles after the last issue, so it
-- sees the buffer as it stands after DRAIN_WAIT - 1 cycles without an issue.
invariant "drain finds the buffer written back"
  idle = DRAIN_WAIT - 1 ->
    (forall a : age_t do !pipe[a].valid end &
     forall r : quad_t do mem[r][0] = 0 & mem[r][1] = 0 end);
