-- Counter bank pipeline

const
  COUNTERS: 2;
  TAGS: 3;
  PENDING: 1;
  COUNT_MOD: 2;
  MAX_BYTES: 1;
  SOFTWARE_WAIT_MAX: 16;
  SOFTWARE_ACCESS: 1;

type
  counter_t: 0..COUNTERS-1;
  counter_choice_t: 0..COUNTERS;
  tag_t: 0..TAGS-1;
  tag_choice_t: 0..TAGS;
  pending_t: 0..PENDING-1;
  flight_t: 0..TAGS;
  completed_t: 0..COUNT_MOD-1;
  bytes_t: 0..MAX_BYTES;
  wide_t: -2..3*TAGS;
  wait_t: 0..SOFTWARE_WAIT_MAX;

  tag_state_t: enum { TAG_FREE, TAG_HOST, TAG_READ };
  slot_t: enum { SLOT_NONE, SLOT_B, SLOT_SOFTWARE };

  word_t: record
    inflight: flight_t;
    completed: completed_t;
  end;

  port_t: record
    kind: slot_t;
    tag: tag_t;
    ok: boolean;
    clear_count: boolean;
    counter: counter_t;
  end;

  lookup_t: record
    kind: slot_t;
    counter: counter_t;
    bytes: bytes_t;
    clear_count: boolean;
  end;

  pending_entry_t: record
    valid: boolean;
    counter: counter_t;
    count: flight_t;
  end;

  update_t: record
    valid: boolean;
    counter: counter_t;
    issue: boolean;
    merged: flight_t;
    decrement: boolean;
    bytes: bytes_t;
    clear_count: boolean;
    answer: boolean;
    from_result: boolean;
    from_written: boolean;
    expect: word_t;
  end;

  read_t: record
    stale: boolean;
    word: word_t;
  end;

  result_t: record
    valid: boolean;
    counter: counter_t;
    word: word_t;
  end;

var
  -- reset clear
  clearing: boolean;
  clear_index: counter_t;

  -- counter macro and in-flight-nonzero flops
  memory: array[counter_t] of word_t;
  nonzero: array[counter_t] of boolean;

  -- tag table
  tag_state: array[tag_t] of tag_state_t;
  tag_counter: array[tag_t] of counter_t;
  tag_bytes: array[tag_t] of bytes_t;

  -- issue register
  issue_reg: record
    valid: boolean;
    counter: counter_t;
  end;

  -- software request held for the B slot
  software: record
    valid: boolean;
    clear_count: boolean;
    counter: counter_t;
  end;
  software_busy: boolean;
  software_wait: wait_t;
  bready: boolean;

  -- B port register
  port: port_t;

  -- tag table read data
  lookup: lookup_t;

  pending: array[pending_t] of pending_entry_t;

  -- update in the read-modify-write stage
  update: update_t;
  read_data: read_t;
  result: result_t;

  -- the write that has not yet reached the macro
  written: word_t;

  -- ghost state
  ghost_count: array[counter_t] of word_t;
  ghost_out: array[counter_t] of flight_t;

function fence_busy(c: counter_t): boolean;
begin
  return nonzero[c] | (issue_reg.valid & issue_reg.counter = c);
end;

function free_pending(): wide_t;
var n: wide_t;
begin
  n := 0;
  for p: pending_t do
    if !pending[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_tag(): tag_choice_t;
begin
  for t: tag_t do
    if tag_state[t] = TAG_FREE then
      return t;
    end;
  end;
  return TAGS;
end;

-- Issue on a counter may go ahead only if its increment can always be placed next cycle:
-- its own pending register, or a free one that the issue register cannot take first
function has_pending(c: counter_t): boolean;
begin
  for p: pending_t do
    if pending[p].valid & pending[p].counter = c then
      return true;
    end;
  end;
  return false;
end;

function issue_allowed(c: counter_t): boolean;
var allocates: boolean;
begin
  allocates := issue_reg.valid & !has_pending(issue_reg.counter) & issue_reg.counter != c;
  return !clearing
       & free_tag() < TAGS
       & (has_pending(c) | free_pending() >= 2 | (free_pending() = 1 & !allocates));
end;

-- Apply the update stage's merged increments, decrement, clear and bytes
function updated_flight(inflight: wide_t): wide_t;
var flight: wide_t;
begin
  flight := inflight + update.merged;
  if update.issue then
    flight := flight + 1;
  end;
  if update.decrement then
    flight := flight - 1;
  end;
  return flight;
end;

function updated_completed(completed: completed_t): completed_t;
begin
  if update.clear_count then
    return update.bytes % COUNT_MOD;
  end;
  return (completed + update.bytes) % COUNT_MOD;
end;

-- Compare the value the next read would see, with every queued increment, to the ghost
function matches_ghost(c: counter_t): boolean;
var
  base: word_t;
  w: word_t;
  flight: wide_t;
begin
  if result.valid & result.counter = c then
    base := result.word;
  else
    base := memory[c];
  end;
  flight := base.inflight;
  w.completed := base.completed;
  if update.valid & update.counter = c then
    flight := updated_flight(flight);
    w.completed := updated_completed(w.completed);
  end;
  for p: pending_t do
    if pending[p].valid & pending[p].counter = c then
      flight := flight + pending[p].count;
    end;
  end;
  if issue_reg.valid & issue_reg.counter = c then
    flight := flight + 1;
  end;
  assert flight >= 0 & flight <= TAGS "in-flight count out of range";
  w.inflight := flight;
  return w = ghost_count[c];
end;

startstate
begin
  clearing := true;
  clear_index := 0;
  undefine memory;
  for c: counter_t do
    nonzero[c] := false;
    ghost_count[c].inflight := 0;
    ghost_count[c].completed := 0;
    ghost_out[c] := 0;
  end;
  undefine tag_counter;
  undefine tag_bytes;
  for t: tag_t do
    tag_state[t] := TAG_FREE;
  end;
  undefine issue_reg;
  issue_reg.valid := false;
  undefine software;
  software.valid := false;
  software_busy := false;
  software_wait := 0;
  bready := true;
  undefine port;
  port.kind := SLOT_NONE;
  undefine lookup;
  lookup.kind := SLOT_NONE;
  undefine pending;
  for p: pending_t do
    pending[p].valid := false;
  end;
  undefine update;
  update.valid := false;
  undefine read_data;
  undefine result;
  result.valid := false;
  undefine written;
end;

-- One clock cycle with every choice of issue, B response and software access
ruleset issue_sel: counter_choice_t; issue_size: 1..MAX_BYTES;
        b_sel: tag_choice_t; b_ok: boolean;
        software_sel: 0..2; software_counter: counter_t do
rule "cycle"
  (issue_sel < COUNTERS | issue_size = 1)
  & (b_sel < TAGS | b_ok)
  & (software_sel > 0 | software_counter = 0)
  & (issue_sel = COUNTERS | issue_allowed(issue_sel))
  & (b_sel = TAGS | (bready & tag_state[b_sel] = TAG_HOST))
  & (software_sel = 0 | (SOFTWARE_ACCESS = 1 & !clearing & !software.valid & !software_busy))
==>
var
  old: word_t;
  fresh: word_t;
  flight: wide_t;
  zero_valid: boolean;
  zero_counter: counter_t;
  answered: boolean;
  owner_valid: boolean;
  owner: counter_t;
  placed: boolean;
  next_update: update_t;
  next_read: read_t;
  next_result: result_t;
  next_pending: array[pending_t] of pending_entry_t;
  next_lookup: lookup_t;
  next_port: port_t;
  freed_valid: boolean;
  freed_tag: tag_t;
  new_tag: tag_choice_t;
  b_counter: counter_t;
begin
  -- read-modify-write stage
  undefine next_result;
  next_result.valid := false;
  zero_valid := false;
  answered := false;
  if update.valid then
    if update.from_result then
      old := result.word;
    elsif update.from_written then
      old := written;
    else
      if read_data.stale then
        error "macro read data used while the same word was being written";
      end;
      old := read_data.word;
    end;
    flight := updated_flight(old.inflight);
    if flight < 0 then
      error "completion for a counter with nothing in flight";
    end;
    fresh.inflight := flight;
    fresh.completed := updated_completed(old.completed);
    next_result.valid := true;
    next_result.counter := update.counter;
    next_result.word := fresh;
    if update.answer then
      assert fresh = update.expect "software access returns the counter at its slot";
      answered := true;
    end;
    if fresh.inflight = 0 then
      zero_valid := true;
      zero_counter := update.counter;
    end;
    for p: pending_t do
      assert !(pending[p].valid & pending[p].counter = update.counter)
        "pending register holds the counter being written back";
    end;
  end;

  -- slot owner: B or software, then issue, then the first pending register
  owner_valid := false;
  if lookup.kind != SLOT_NONE then
    owner_valid := true;
    owner := lookup.counter;
  elsif issue_reg.valid then
    owner_valid := true;
    owner := issue_reg.counter;
  else
    for p: pending_t do
      if !owner_valid & pending[p].valid then
        owner_valid := true;
        owner := pending[p].counter;
      end;
    end;
  end;

  -- merge every source that names the owner
  next_pending := pending;
  undefine next_update;
  next_update.valid := false;
  undefine next_read;
  if owner_valid then
    next_update.valid := true;
    next_update.counter := owner;
    next_update.issue := issue_reg.valid & issue_reg.counter = owner;
    next_update.merged := 0;
    for p: pending_t do
      if pending[p].valid & pending[p].counter = owner then
        next_update.merged := pending[p].count;
        undefine next_pending[p];
        next_pending[p].valid := false;
      end;
    end;
    next_update.decrement := lookup.kind = SLOT_B;
    if lookup.kind = SLOT_B then
      next_update.bytes := lookup.bytes;
    else
      next_update.bytes := 0;
    end;
    next_update.clear_count := lookup.kind = SLOT_SOFTWARE & lookup.clear_count;
    next_update.answer := lookup.kind = SLOT_SOFTWARE;
    next_update.from_result := update.valid & update.counter = owner;
    next_update.from_written := result.valid & result.counter = owner;
    next_read.stale := result.valid & result.counter = owner;
    next_read.word := memory[owner];

    -- ghost counter in slot order
    if lookup.kind = SLOT_B then
      ghost_count[owner].inflight := ghost_count[owner].inflight - 1;
      ghost_count[owner].completed := (ghost_count[owner].completed + lookup.bytes) % COUNT_MOD;
    end;
    if next_update.clear_count then
      ghost_count[owner].completed := 0;
    end;
    if next_update.answer then
      next_update.expect := ghost_count[owner];
    end;
  end;

  -- issue increment that lost the slot
  if issue_reg.valid & !(owner_valid & issue_reg.counter = owner) then
    placed := false;
    for p: pending_t do
      if !placed & pending[p].valid & pending[p].counter = issue_reg.counter then
        next_pending[p].count := pending[p].count + 1;
        placed := true;
      end;
    end;
    for p: pending_t do
      if !placed & !pending[p].valid then
        next_pending[p].valid := true;
        next_pending[p].counter := issue_reg.counter;
        next_pending[p].count := 1;
        placed := true;
      end;
    end;
    if !placed then
      error "issue increment lost with every pending register busy";
    end;
  end;

  -- tag table read
  undefine next_lookup;
  next_lookup.kind := SLOT_NONE;
  freed_valid := false;
  if port.kind = SLOT_B then
    assert tag_state[port.tag] = TAG_READ "B for a tag that is not outstanding";
    next_lookup.kind := SLOT_B;
    next_lookup.counter := tag_counter[port.tag];
    if port.ok then
      next_lookup.bytes := tag_bytes[port.tag];
    else
      next_lookup.bytes := 0;
    end;
    freed_valid := true;
    freed_tag := port.tag;
  elsif port.kind = SLOT_SOFTWARE then
    next_lookup.kind := SLOT_SOFTWARE;
    next_lookup.counter := port.counter;
    next_lookup.clear_count := port.clear_count;
  end;

  -- B port, or the software access in its bubble
  undefine next_port;
  next_port.kind := SLOT_NONE;
  if b_sel < TAGS then
    b_counter := tag_counter[b_sel];
    next_port.kind := SLOT_B;
    next_port.tag := b_sel;
    next_port.ok := b_ok;
    ghost_out[b_counter] := ghost_out[b_counter] - 1;
  elsif !bready & software.valid then
    next_port.kind := SLOT_SOFTWARE;
    next_port.clear_count := software.clear_count;
    next_port.counter := software.counter;
    software.valid := false;
    software_busy := true;
  end;
  bready := !(software.valid & bready);

  -- issue with the lowest free tag
  new_tag := free_tag();
  if issue_sel < COUNTERS then
    tag_state[new_tag] := TAG_HOST;
    tag_counter[new_tag] := issue_sel;
    tag_bytes[new_tag] := issue_size;
    ghost_count[issue_sel].inflight := ghost_count[issue_sel].inflight + 1;
    ghost_out[issue_sel] := ghost_out[issue_sel] + 1;
  end;

  -- in-flight-nonzero flops, set wins
  for c: counter_t do
    if issue_reg.valid & issue_reg.counter = c then
      nonzero[c] := true;
    elsif zero_valid & zero_counter = c then
      nonzero[c] := false;
    end;
  end;

  -- software request and answer
  if software_busy | software.valid then
    software_wait := software_wait + 1;
  end;
  if answered then
    software_busy := false;
    software_wait := 0;
  end;
  if software_sel > 0 then
    software.valid := true;
    software.clear_count := software_sel = 2;
    software.counter := software_counter;
    software_wait := 0;
  end;

  -- macro write and reset clear
  if result.valid then
    memory[result.counter] := result.word;
  end;
  if clearing then
    memory[clear_index].inflight := 0;
    memory[clear_index].completed := 0;
    if clear_index = COUNTERS - 1 then
      clearing := false;
    else
      clear_index := clear_index + 1;
    end;
  end;

  -- free the tag after its read
  if freed_valid then
    tag_state[freed_tag] := TAG_FREE;
    undefine tag_counter[freed_tag];
    undefine tag_bytes[freed_tag];
  end;
  if b_sel < TAGS then
    tag_state[b_sel] := TAG_READ;
  end;

  -- advance the stages, keeping only the copies the next update reads
  if next_update.valid & next_update.from_written then
    written := result.word;
  else
    undefine written;
  end;
  if next_update.valid & (next_update.from_result | next_update.from_written) then
    undefine next_read.word;
  end;
  result := next_result;
  update := next_update;
  read_data := next_read;
  pending := next_pending;
  lookup := next_lookup;
  port := next_port;
  undefine issue_reg;
  issue_reg.valid := false;
  if issue_sel < COUNTERS then
    issue_reg.valid := true;
    issue_reg.counter := issue_sel;
  end;
end;
end;

invariant "fence flag covers every outstanding write"
  forall c: counter_t do
    fence_busy(c) | ghost_out[c] = 0
  end;

-- Every pipeline stage advances each cycle, so this bounds the release at four cycles
invariant "fence flag clears when the last B leaves the update stage"
  forall c: counter_t do
    !fence_busy(c)
    | ghost_out[c] > 0
    | (port.kind = SLOT_B & tag_counter[port.tag] = c)
    | (lookup.kind = SLOT_B & lookup.counter = c)
    | (update.valid & update.decrement & update.counter = c)
  end;

invariant "counter equals the ghost count"
  clearing |
  forall c: counter_t do
    matches_ghost(c)
  end;

invariant "software access answered within sixteen cycles"
  software_wait < SOFTWARE_WAIT_MAX;

invariant "only the B port register holds a tag in read"
  forall t: tag_t do
    (tag_state[t] = TAG_READ) = (port.kind = SLOT_B & port.tag = t)
  end;

liveness "every write can complete and every fence release"
  !software.valid & !software_busy &
  forall c: counter_t do
    !fence_busy(c) & ghost_out[c] = 0
  end;
