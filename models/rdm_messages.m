-- Code-block messages between the top, two slices and the peers

-- The top, its slices and the two peers (HARQ store and decoder) exchange
-- messages. A message that a state does not expect is an error. Each level
-- signal between the block and a peer (hld_flush, hld_flush_done, dec_sync)
-- is sampled by its receiver in every cycle, so the model lets a level change
-- only after the receiver has seen its current value. Peers react after any
-- delay.

const
  SLICES     : 2;
  BLOCKS     : 4;
  BEATS      : 2;
  POOL       : 2;
  HWB_DEPTH  : 2;
  MAX_RESETS : 3;
  CREDIT_MAX : 2 * POOL;

  -- Set for the flush handshake as first written: the store raises
  -- hld_flush_done once and may lower it after one cycle. Clear: the store
  -- holds it until it sees hld_flush low.
  FLUSH_AS_FIRST_WRITTEN : false;

  -- Set for the credit resynchronisation as first written: the decoder
  -- advertises its pool once, and an advertisement while dec_sync is low adds
  -- to the count. Clear: the decoder holds the advertisement until it sees
  -- dec_sync low, and the block ignores it while dec_sync is low.
  SYNC_AS_FIRST_WRITTEN : false;

  -- Set to let the store lower hld_flush_done, and the decoder withdraw its
  -- advertisement, at any time after they see the level low. Clear: they do
  -- so before the block can leave another reset.
  LATE_RELEASE : false;

  -- Set to give code blocks b and b + 2 one soft buffer. Clear: every code
  -- block has a soft buffer of its own.
  SHARED_BUFFERS : false;

  -- Set to make the block take hld_flush_done, and the advertisement, only
  -- after it has seen each of them absent since the reset began.
  ABSENT_FIRST : false;

type
  slice_t  : 0..SLICES-1;
  block_t  : 0..BLOCKS-1;
  blocks_t : 0..BLOCKS;
  source_t : 0..BLOCKS;
  beat_t   : 0..BEATS-1;
  beats_t  : 0..BEATS;
  pool_t   : 0..POOL;
  credit_t : 0..CREDIT_MAX;
  fifo_t   : 0..HWB_DEPTH;
  slot_t   : 0..HWB_DEPTH-1;
  state_t  : enum { IDLE, LOAD, ACCUMULATE, READY, DRAIN };

  -- A quad records where its soft bits came from (BLOCKS for a clear)
  quad_t : record
    source    : source_t;
    beat      : beat_t;
    combined  : boolean;
  end;

  beat_msg_t : record
    block : block_t;
    beat  : beat_t;
  end;

  slice_rec_t : record
    state    : state_t;
    block    : block_t;
    new_data : boolean;
    loaded   : beats_t;
    load_end : boolean;
    buffer   : array [beat_t] of quad_t;
    head     : boolean;
    head_block : block_t;
    head_new : boolean;
    data     : boolean;
    data_block : block_t;
  end;

  request_t : record
    valid : boolean;
    block : block_t;
    sent  : beats_t;
  end;

var
  eco2        : boolean;
  in_reset    : boolean;
  resets      : 0..MAX_RESETS;

  -- Descriptor source and header queue
  next_desc   : blocks_t;
  queued      : boolean;
  queued_block : block_t;
  queued_new  : boolean;

  -- Dispatcher and combine chain
  next_slice  : slice_t;
  slice_free  : array [slice_t] of boolean;
  given       : array [slice_t] of block_t;
  owes_data   : array [slice_t] of boolean;
  next_data   : slice_t;
  slices      : array [slice_t] of slice_rec_t;

  -- HARQ load request port and router
  req_valid   : boolean;
  req_tag     : slice_t;
  req_block   : block_t;
  open_tag    : array [slice_t] of boolean;
  tag_count   : array [slice_t] of beats_t;
  hld_flush   : boolean;
  done_seen   : boolean;
  done_absent : boolean;
  offer_absent : boolean;

  -- Drain scheduler, output pipeline and writeback FIFO
  next_drain  : slice_t;
  granted     : beats_t;
  credit      : credit_t;
  dec_sync    : boolean;
  reserved    : fifo_t;
  pipe        : array [slot_t] of beat_msg_t;
  pipe_len    : fifo_t;
  hwb_fifo    : array [slot_t] of beat_msg_t;
  hwb_len     : fifo_t;

  -- HARQ store
  store_view     : boolean;
  store_dropped  : boolean;
  store_answered : boolean;
  flush_done     : boolean;
  requests       : array [slice_t] of request_t;
  wb_block       : blocks_t;
  wb_beat        : beat_t;
  wb_owed        : array [block_t] of boolean;

  -- Decoder
  dec_view     : boolean;
  dec_held     : pool_t;
  dec_old      : pool_t;
  dec_freed    : pool_t;
  dec_told     : boolean;
  dec_offer    : pool_t;
  dec_block    : blocks_t;
  dec_beat     : beat_t;

-- Helpers

procedure clear_slice(s : slice_t);
begin
  slices[s].state := IDLE;
  undefine slices[s].block;
  undefine slices[s].new_data;
  slices[s].loaded := 0;
  slices[s].load_end := false;
  undefine slices[s].buffer;
  slices[s].head := false;
  undefine slices[s].head_block;
  undefine slices[s].head_new;
  slices[s].data := false;
  undefine slices[s].data_block;
end;

-- Core reset: clear everything on clk, keep the peers
procedure core_reset();
begin
  in_reset := true;
  queued := false;
  undefine queued_block;
  undefine queued_new;
  next_slice := 0;
  next_data := 0;
  for s : slice_t do
    slice_free[s] := true;
    undefine given[s];
    owes_data[s] := false;
    clear_slice(s);
    open_tag[s] := false;
    tag_count[s] := 0;
  end;
  req_valid := false;
  undefine req_tag;
  undefine req_block;
  hld_flush := true;
  done_absent := ABSENT_FIRST & !flush_done;
  offer_absent := ABSENT_FIRST & !dec_told;
  next_drain := 0;
  granted := 0;
  credit := 0;
  dec_sync := true;
  reserved := 0;
  undefine pipe;
  pipe_len := 0;
  undefine hwb_fifo;
  hwb_len := 0;

  -- Expect the first code block accepted after the reset at both outputs
  dec_block := next_desc;
  dec_beat := 0;
  wb_block := next_desc;
  wb_beat := 0;
  for b : block_t do
    wb_owed[b] := false;
  end;
end;

function block_idle() : boolean;
begin
  return !in_reset & !queued & !req_valid & !hld_flush & !dec_sync &
         pipe_len = 0 & hwb_len = 0 &
         forall s : slice_t do
           slices[s].state = IDLE & slice_free[s] & !slices[s].head &
           !slices[s].data & slices[s].loaded = 0 & !open_tag[s] &
           !requests[s].valid
         end;
end;

-- Start after power-on reset
ruleset revision : boolean do
  startstate
  begin
    eco2 := revision;
    resets := 1;
    next_desc := 0;
    store_view := false;
    store_dropped := false;
    store_answered := false;
    flush_done := false;
    done_seen := true;
    for s : slice_t do
      requests[s].valid := false;
      undefine requests[s].block;
      undefine requests[s].sent;
    end;
    dec_view := false;
    dec_held := 0;
    dec_old := 0;
    dec_freed := 0;
    dec_told := false;
    undefine dec_offer;
    core_reset();
  end;
end;

-- Core reset and release

rule "core reset"
  !in_reset & resets < MAX_RESETS &
  (hld_flush | !store_view) & (dec_sync | !dec_view)
==>
begin
  resets := resets + 1;
  core_reset();
end;

rule "reset release"
  in_reset
==>
begin
  in_reset := false;
end;

-- Descriptors

ruleset new_data : boolean do
  rule "accept descriptor"
    !in_reset & !queued & next_desc < BLOCKS
  ==>
  begin
    queued := true;
    queued_block := next_desc;
    queued_new := new_data;
    wb_owed[next_desc] := SHARED_BUFFERS;
    next_desc := next_desc + 1;
  end;
end;

-- Dispatch in round-robin order; a retransmission also requests its soft bits
rule "dispatch"
  !in_reset & queued & slice_free[next_slice] &
  (queued_new | (!hld_flush & !req_valid))
==>
var s : slice_t;
begin
  s := next_slice;
  if slices[s].head then
    error "header sent to a slice that holds one";
  end;
  slice_free[s] := false;
  given[s] := queued_block;
  owes_data[s] := true;
  slices[s].head := true;
  slices[s].head_block := queued_block;
  slices[s].head_new := queued_new;
  if !queued_new then
    req_valid := true;
    req_tag := s;
    req_block := queued_block;
  end;
  next_slice := (s + 1) % SLICES;
  queued := false;
  undefine queued_block;
  undefine queued_new;
end;

-- Combine data leaves the front in header order
rule "send combine data"
  !in_reset & owes_data[next_data]
==>
var s : slice_t;
begin
  s := next_data;
  if slices[s].data then
    error "combine data sent to a slice that holds some";
  end;
  slices[s].data := true;
  slices[s].data_block := given[s];
  owes_data[s] := false;
  next_data := (s + 1) % SLICES;
end;

-- Slice

ruleset s : slice_t do

  rule "slice takes header"
    !in_reset & slices[s].head & slices[s].state = IDLE
  ==>
  begin
    slices[s].block := slices[s].head_block;
    slices[s].new_data := slices[s].head_new;
    slices[s].head := false;
    undefine slices[s].head_block;
    undefine slices[s].head_new;
    if slices[s].new_data then
      if slices[s].loaded != 0 then
        error "load beats reached a slice that clears";
      end;
      for q : beat_t do
        slices[s].buffer[q].source := BLOCKS;
        slices[s].buffer[q].beat := q;
        slices[s].buffer[q].combined := false;
      end;
      slices[s].state := ACCUMULATE;
    elsif slices[s].load_end then
      slices[s].state := ACCUMULATE;
    else
      slices[s].state := LOAD;
    end;
  end;

  rule "slice accumulates"
    !in_reset & slices[s].state = ACCUMULATE & slices[s].data
  ==>
  begin
    if slices[s].data_block != slices[s].block then
      error "combine data of another code block";
    end;
    for q : beat_t do
      if isundefined(slices[s].buffer[q].source) then
        error "accumulate before the quad was loaded";
      end;
      slices[s].buffer[q].combined := true;
    end;
    slices[s].data := false;
    undefine slices[s].data_block;
    slices[s].state := READY;
  end;

end;

-- Load beat through the top's router into a slice
procedure load_beat(t : slice_t; b : block_t; n : beat_t; last : boolean);
var q : beats_t;
begin
  if hld_flush then
    return;
  end;
  if !open_tag[t] then
    error "load beat with no open request";
  end;
  tag_count[t] := tag_count[t] + 1;
  if last != (tag_count[t] = BEATS) then
    error "hld_last off the requested count";
  end;
  if last then
    open_tag[t] := false;
    tag_count[t] := 0;
  end;
  if slices[t].state != IDLE & slices[t].state != LOAD then
    error "load beat while accumulate or drain owns the buffer";
  end;
  if slices[t].loaded = BEATS then
    error "load beat beyond the buffer";
  end;
  q := slices[t].loaded;
  slices[t].buffer[q].source := b;
  slices[t].buffer[q].beat := n;
  slices[t].buffer[q].combined := false;
  slices[t].loaded := q + 1;
  if last then
    slices[t].load_end := true;
    if slices[t].state = LOAD then
      slices[t].state := ACCUMULATE;
    end;
  end;
end;

-- Drain scheduler grants one beat

function credit_allows() : boolean;
begin
  if eco2 & granted = 0 then
    return credit >= BEATS;
  end;
  if eco2 then
    return true;
  end;
  return credit >= 1;
end;

rule "grant drain beat"
  !in_reset & !dec_sync &
  (slices[next_drain].state = READY | slices[next_drain].state = DRAIN) &
  reserved < HWB_DEPTH & credit_allows()
==>
var
  s : slice_t;
  q : beat_t;
  want : source_t;
begin
  s := next_drain;
  q := granted;
  if credit = 0 then
    error "drain ran out of credit after its start";
  end;

  -- Read the quad and check its owner and contents
  if slices[s].new_data then
    want := BLOCKS;
  else
    want := slices[s].block;
  end;
  if slices[s].buffer[q].source != want |
     slices[s].buffer[q].beat != q |
     !slices[s].buffer[q].combined then
    error "drained quad holds the wrong soft bits";
  end;
  slices[s].state := DRAIN;

  pipe[pipe_len].block := slices[s].block;
  pipe[pipe_len].beat := q;
  pipe_len := pipe_len + 1;
  credit := credit - 1;
  reserved := reserved + 1;
  granted := granted + 1;

  -- Last grant: the slice is idle and the next drain may follow
  if granted = BEATS then
    clear_slice(s);
    slice_free[s] := true;
    undefine given[s];
    next_drain := (s + 1) % SLICES;
    granted := 0;
  end;
end;

-- Output pipeline to dec_ and into the hwb_ FIFO
rule "beat reaches the ports"
  !in_reset & pipe_len > 0
==>
var m : beat_msg_t;
begin
  m := pipe[0];
  for i := 0 to HWB_DEPTH - 2 do
    pipe[i] := pipe[i + 1];
  end;
  undefine pipe[HWB_DEPTH - 1];
  pipe_len := pipe_len - 1;

  -- Decoder takes every beat
  if dec_held = POOL then
    error "decoder beat beyond its pool";
  end;
  if m.block != dec_block | m.beat != dec_beat then
    error "decoder stream lost, repeated or reordered a beat";
  end;
  if m.beat = BEATS - 1 then
    dec_block := dec_block + 1;
    dec_beat := 0;
  else
    dec_beat := dec_beat + 1;
  end;
  dec_held := dec_held + 1;

  if hwb_len = HWB_DEPTH then
    error "writeback FIFO overflow";
  end;
  hwb_fifo[hwb_len] := m;
  hwb_len := hwb_len + 1;
end;

-- HARQ store

rule "store takes writeback beat"
  !in_reset & hwb_len > 0
==>
var m : beat_msg_t;
begin
  m := hwb_fifo[0];
  for i := 0 to HWB_DEPTH - 2 do
    hwb_fifo[i] := hwb_fifo[i + 1];
  end;
  undefine hwb_fifo[HWB_DEPTH - 1];
  hwb_len := hwb_len - 1;
  reserved := reserved - 1;
  if m.block != wb_block | m.beat != wb_beat then
    error "writeback lost, repeated or reordered a beat";
  end;
  if m.beat = BEATS - 1 then
    wb_owed[m.block] := false;
    wb_block := wb_block + 1;
    wb_beat := 0;
  else
    wb_beat := wb_beat + 1;
  end;
end;

rule "store takes request"
  !in_reset & req_valid
==>
begin
  if requests[req_tag].valid then
    error "second request with one tag";
  end;
  for b : block_t do
    if b < req_block & b % 2 = req_block % 2 & wb_owed[b] then
      error "load of a soft buffer that an earlier code block has yet to write back";
    end;
  end;
  requests[req_tag].valid := true;
  requests[req_tag].block := req_block;
  requests[req_tag].sent := 0;
  open_tag[req_tag] := true;
  tag_count[req_tag] := 0;
  req_valid := false;
  undefine req_tag;
  undefine req_block;
end;

ruleset t : slice_t do
  rule "store sends load beat"
    !in_reset & requests[t].valid
  ==>
  var
    b : block_t;
    n : beat_t;
    last : boolean;
  begin
    b := requests[t].block;
    n := requests[t].sent;
    last := n = BEATS - 1;
    if last then
      requests[t].valid := false;
      undefine requests[t].block;
      undefine requests[t].sent;
    else
      requests[t].sent := n + 1;
    end;
    load_beat(t, b, n, last);
  end;
end;

rule "store samples hld_flush"
  store_view != hld_flush
==>
begin
  store_view := hld_flush;
  if store_view then
    store_dropped := false;
    store_answered := false;
  elsif !FLUSH_AS_FIRST_WRITTEN & !LATE_RELEASE & flush_done then
    flush_done := false;
    done_seen := false;
  end;
end;

rule "store drops its requests"
  store_view & !store_dropped
==>
begin
  for t : slice_t do
    requests[t].valid := false;
    undefine requests[t].block;
    undefine requests[t].sent;
  end;
  store_dropped := true;
end;

rule "store raises hld_flush_done"
  store_view & store_dropped & !store_answered & !flush_done & done_seen
==>
begin
  flush_done := true;
  store_answered := true;
  done_seen := false;
end;

rule "store lowers hld_flush_done"
  flush_done & done_seen & (FLUSH_AS_FIRST_WRITTEN | (LATE_RELEASE & !store_view))
==>
begin
  flush_done := false;
  done_seen := false;
end;

-- Block samples hld_flush_done, and acts on it only outside reset
rule "block samples hld_flush_done"
  !done_seen | (!in_reset & hld_flush & flush_done & (!ABSENT_FIRST | done_absent))
==>
begin
  done_seen := true;
  if ABSENT_FIRST & !flush_done then
    done_absent := true;
  end;
  if !in_reset & hld_flush & flush_done & (!ABSENT_FIRST | done_absent) then
    hld_flush := false;
  end;
end;

-- Decoder

rule "decoder samples dec_sync"
  dec_view != dec_sync
==>
begin
  dec_view := dec_sync;
  if dec_view then
    dec_old := dec_held;
    dec_freed := 0;
    if SYNC_AS_FIRST_WRITTEN then
      dec_told := false;
    end;
  elsif !SYNC_AS_FIRST_WRITTEN & !LATE_RELEASE & dec_told then
    dec_told := false;
    undefine dec_offer;
    offer_absent := ABSENT_FIRST;
  end;
end;

rule "decoder frees a beat"
  dec_held > 0
==>
begin
  dec_held := dec_held - 1;
  if dec_old > 0 then
    dec_old := dec_old - 1;
  else
    dec_freed := dec_freed + 1;
  end;
end;

ruleset n : 1..POOL do
  rule "decoder returns credit"
    !dec_view & dec_freed >= n
  ==>
  begin
    dec_freed := dec_freed - n;
    if !in_reset & !dec_sync then
      if credit + n > CREDIT_MAX then
        error "credit count overflow";
      end;
      credit := credit + n;
    end;
  end;
end;

-- Advertisement as first written: one cycle, taken as it comes
rule "decoder advertises its pool once"
  SYNC_AS_FIRST_WRITTEN & dec_view & dec_old = 0 & !dec_told
==>
begin
  dec_told := true;
  if !in_reset then
    if dec_sync then
      credit := POOL - dec_held;
      dec_sync := false;
    else
      if credit + POOL - dec_held > CREDIT_MAX then
        error "credit count overflow";
      end;
      credit := credit + POOL - dec_held;
    end;
  end;
end;

-- Advertisement held until the decoder sees dec_sync low
rule "decoder raises its advertisement"
  !SYNC_AS_FIRST_WRITTEN & dec_view & dec_old = 0 & !dec_told
==>
begin
  dec_told := true;
  dec_offer := POOL - dec_held;
end;

rule "decoder withdraws its advertisement"
  LATE_RELEASE & dec_told & !dec_view
==>
begin
  dec_told := false;
  undefine dec_offer;
  offer_absent := ABSENT_FIRST;
end;

rule "block takes the advertisement"
  !SYNC_AS_FIRST_WRITTEN & dec_told & !in_reset & dec_sync & dec_view &
  (!ABSENT_FIRST | offer_absent)
==>
begin
  credit := dec_offer;
  dec_sync := false;
end;

-- Keep the final state of a run alive, so that only a real deadlock is stuck
rule "run complete"
  next_desc = BLOCKS & block_idle()
==>
begin
end;

-- Credit is conserved while the block and the decoder are in step
invariant "decoder credit conserved"
  (!in_reset & !dec_sync) ->
    credit + pipe_len + dec_held + dec_freed = POOL;

invariant "writeback space conserved"
  reserved = pipe_len + hwb_len;

-- Every code block drains once the last reset has passed
liveness "every code block drains"
  resets < MAX_RESETS | block_idle();
