-- Completion and fence messages

const
  COUNTERS: 2;
  TAGS: 2;
  QUEUE: 2;
  COUNT_MOD: 3;

type
  counter_t: scalarset(COUNTERS);
  tag_t: scalarset(TAGS);
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  flight_t: 0..2*TAGS;
  completed_t: 0..COUNT_MOD-1;
  bursts_t: 1..2;

  tag_state_t: enum { TAG_FREE, TAG_OUT, TAG_RESPONDED };

  request_t: record
    get: boolean;
    fence: boolean;
    counter: counter_t;
    bursts: bursts_t;
  end;

  update_t: record
    counter: counter_t;
    ok: boolean;
  end;

  word_t: record
    inflight: flight_t;
    completed: completed_t;
  end;

var
  -- request queue in front of the issue stage
  requests: array[queue_index_t] of request_t;
  request_count: queue_count_t;
  issued_bursts: 0..1;

  -- tag table and the host's view of AW
  tag_state: array[tag_t] of tag_state_t;
  tag_counter: array[tag_t] of counter_t;
  host_open: array[tag_t] of boolean;

  -- B port register
  response_valid: boolean;
  response: record
    tag: tag_t;
    ok: boolean;
  end;

  -- counter update from the tag read
  update_valid: boolean;
  update: update_t;

  -- counter unit
  counters: array[counter_t] of word_t;
  pending: array[counter_t] of flight_t;
  nonzero: array[counter_t] of boolean;

  -- software access and its latch
  latch_valid: boolean;
  latch: word_t;
  latch_expect: word_t;

  -- ghost state
  ghost_out: array[counter_t] of flight_t;
  ghost_acked: array[counter_t] of completed_t;

-- Bursts and bytes on their way from the B port to the counter unit
function transit_count(c: counter_t): flight_t;
var n: flight_t;
begin
  n := 0;
  if response_valid then
    if tag_counter[response.tag] = c then
      n := n + 1;
    end;
  end;
  if update_valid then
    if update.counter = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function transit_bytes(c: counter_t): completed_t;
var n: completed_t;
begin
  n := 0;
  if response_valid then
    if tag_counter[response.tag] = c & response.ok then
      n := (n + 1) % COUNT_MOD;
    end;
  end;
  if update_valid then
    if update.counter = c & update.ok then
      n := (n + 1) % COUNT_MOD;
    end;
  end;
  return n;
end;

-- Apply the pending issue increments of one counter
procedure merge_pending(c: counter_t);
begin
  counters[c].inflight := counters[c].inflight + pending[c];
  pending[c] := 0;
end;

procedure pop_request();
begin
  for i: queue_index_t do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
  issued_bursts := 0;
end;

startstate
begin
  undefine requests;
  request_count := 0;
  issued_bursts := 0;
  for t: tag_t do
    tag_state[t] := TAG_FREE;
    host_open[t] := false;
  end;
  undefine tag_counter;
  response_valid := false;
  undefine response;
  update_valid := false;
  undefine update;
  for c: counter_t do
    counters[c].inflight := 0;
    counters[c].completed := 0;
    pending[c] := 0;
    nonzero[c] := false;
    ghost_out[c] := 0;
    ghost_acked[c] := 0;
  end;
  latch_valid := false;
  undefine latch;
  undefine latch_expect;
end;

-- Transport sends a put of one or two bursts, or a fenced get
ruleset get: boolean; fence: boolean; c: counter_t; bursts: bursts_t do
rule "request"
  request_count < QUEUE & (!get | (fence & bursts = 1))
==>
begin
  requests[request_count].get := get;
  requests[request_count].fence := fence;
  requests[request_count].counter := c;
  requests[request_count].bursts := bursts;
  request_count := request_count + 1;
end;
end;

-- Issue a get; it holds only for its fence
rule "issue get"
  request_count > 0 & requests[0].get
  & !(requests[0].fence & nonzero[requests[0].counter])
==>
begin
  if requests[0].fence then
    assert ghost_out[requests[0].counter] = 0 "fenced get passed a write in flight";
  end;
  pop_request();
end;

-- Issue one burst of a put with any free tag
ruleset t: tag_t do
rule "issue burst"
  request_count > 0 & !requests[0].get & tag_state[t] = TAG_FREE
  & !(requests[0].fence & issued_bursts = 0 & nonzero[requests[0].counter])
==>
var c: counter_t;
begin
  c := requests[0].counter;
  if requests[0].fence & issued_bursts = 0 then
    assert ghost_out[c] = 0 "fenced put passed a write in flight";
  end;
  if host_open[t] then
    error "AW with a tag that the host still holds";
  end;
  tag_state[t] := TAG_OUT;
  tag_counter[t] := c;
  host_open[t] := true;
  nonzero[c] := true;
  pending[c] := pending[c] + 1;
  ghost_out[c] := ghost_out[c] + 1;
  if issued_bursts + 1 = requests[0].bursts then
    pop_request();
  else
    issued_bursts := issued_bursts + 1;
  end;
end;
end;

-- Host answers any open write, OKAY or error
ruleset t: tag_t; ok: boolean do
rule "B"
  host_open[t] & !response_valid
==>
var c: counter_t;
begin
  if tag_state[t] != TAG_OUT then
    error "B for a tag that is not outstanding";
  end;
  host_open[t] := false;
  tag_state[t] := TAG_RESPONDED;
  response_valid := true;
  response.tag := t;
  response.ok := ok;
  c := tag_counter[t];
  ghost_out[c] := ghost_out[c] - 1;
  if ok then
    ghost_acked[c] := (ghost_acked[c] + 1) % COUNT_MOD;
  end;
end;
end;

-- Read the tag entry, free the tag, send the counter update
rule "tag read"
  response_valid & !update_valid
==>
var t: tag_t;
begin
  t := response.tag;
  if tag_state[t] != TAG_RESPONDED then
    error "tag read for a tag without a response";
  end;
  update_valid := true;
  update.counter := tag_counter[t];
  update.ok := response.ok;
  tag_state[t] := TAG_FREE;
  undefine tag_counter[t];
  response_valid := false;
  undefine response;
end;

-- Completion update, joined by the counter's pending increments
rule "completion update"
  update_valid
==>
var c: counter_t;
begin
  c := update.counter;
  merge_pending(c);
  if counters[c].inflight = 0 then
    error "completion for a counter with nothing in flight";
  end;
  counters[c].inflight := counters[c].inflight - 1;
  if update.ok then
    counters[c].completed := (counters[c].completed + 1) % COUNT_MOD;
  end;
  if counters[c].inflight = 0 & pending[c] = 0 then
    nonzero[c] := false;
  end;
  update_valid := false;
  undefine update;
end;

-- Pending increment applied in a free slot
ruleset c: counter_t do
rule "free slot"
  pending[c] > 0
==>
begin
  merge_pending(c);
end;
end;

-- Software read or clear in the counter unit's slot; a low-word read latches the whole counter
ruleset c: counter_t; clear_count: boolean do
rule "software access"
  !latch_valid | clear_count
==>
var
  answer: word_t;
  expect: word_t;
begin
  merge_pending(c);
  if clear_count then
    counters[c].completed := 0;
    ghost_acked[c] := transit_bytes(c);
  end;
  answer := counters[c];
  expect.inflight := ghost_out[c] + transit_count(c);
  expect.completed := (ghost_acked[c] + COUNT_MOD - transit_bytes(c)) % COUNT_MOD;
  assert answer = expect "counter access misses an update accepted before it";
  if !clear_count then
    latch_valid := true;
    latch := answer;
    latch_expect := expect;
  end;
end;
end;

-- High-word read returns the latch, whatever has landed since
rule "software high read"
  latch_valid
==>
var high: word_t;
begin
  high := latch;
  assert high = latch_expect "high word does not match the low-word read";
  latch_valid := false;
  undefine latch;
  undefine latch_expect;
end;

invariant "tag owned by exactly one place"
  forall t: tag_t do
    (tag_state[t] = TAG_OUT) = host_open[t]
  end;

invariant "bytes counted exactly once"
  forall c: counter_t do
    (counters[c].completed + transit_bytes(c)) % COUNT_MOD = ghost_acked[c]
  end;

invariant "in-flight count equals bursts issued and not counted"
  forall c: counter_t do
    counters[c].inflight + pending[c] = ghost_out[c] + transit_count(c)
  end;

invariant "fence flag covers every write in flight"
  forall c: counter_t do
    nonzero[c] | ghost_out[c] = 0
  end;

liveness "every request issues and every fence releases"
  request_count = 0 & !latch_valid &
  forall c: counter_t do
    !nonzero[c]
  end;
