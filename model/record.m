-- ============================================================================
-- record.m
-- Record protocol of one series under legal traffic
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Settings
-- ----------------------------------------------------------------------------

const
  VERSIONS      : 3;
  EVENTS        : 4;
  SIDES         : 1;
  SIZE_MAX      : 2;
  QTY_MAX       : 1;
  CANCELS       : true;
  FIRST_VERSION : 1;

  -- Registered versions that the exchange may leave unanswered at once
  UNANSWERED    : 2;

  -- Count an answer only once it has reached the slice
  ANSWER_SEEN   : true;

  -- E valid at 1 before the first event, as after a SEQ_EXPECT write
  SEQ_LOADED    : true;

  -- Event kinds that may reach the slice ahead of their registration
  ACKS_AHEAD    : true;
  FILLS_AHEAD   : true;
  REJECTS_AHEAD : true;

  -- Versions below a reject claim that its mask covers
  MASK_WIDTH    : 64;

  -- A deficit cannot exceed the sum of the quantities in the history, so
  -- the saturation at 65,535 is kept but never reached.
  AMOUNT_MAX  : SIZE_MAX + EVENTS * QTY_MAX;
  DEFICIT_MAX : 65535;

type
  version_t : 0..255;
  index_t   : 1..VERSIONS;
  count_t   : 0..VERSIONS;
  seq_t     : 1..EVENTS;
  made_t    : 0..EVENTS;
  next_t    : 1..EVENTS + 1;
  side_t    : 0..SIDES - 1;
  size_t    : 0..SIZE_MAX;
  qty_t     : 1..QTY_MAX;
  amount_t  : 0..AMOUNT_MAX;
  kind_t    : enum { ACK, REJECT, FILL, CANCEL };
  class_t   : enum { FRESH, LATE, REPEAT };
  answer_t  : enum { OPEN, ACKED, REJECTED };

  slot_t : record
    valid   : boolean;
    version : version_t;
    size    : array [side_t] of amount_t;
  end;

  record_t : record
    last        : seq_t;
    seq_valid   : boolean;
    live        : slot_t;
    pend        : slot_t;
    repl        : slot_t;
    live_claim  : boolean;
    repl_claim  : boolean;
    pend_reject : boolean;
    remembered  : array [index_t] of boolean;
  end;

  leg_t : record
    size   : array [side_t] of size_t;
    answer : answer_t;
  end;

  event_t : record
    kind      : kind_t;
    leg       : index_t;
    side      : side_t;
    qty       : qty_t;
    delivered : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  rec            : record_t;
  legs           : array [index_t] of leg_t;
  registered     : count_t;
  legs_delivered : count_t;
  events         : array [seq_t] of event_t;
  made           : made_t;
  expected       : next_t;
  expected_valid : boolean;
  missing        : array [seq_t] of boolean;
  applied        : array [index_t] of array [side_t] of amount_t;

-- ----------------------------------------------------------------------------
-- Arithmetic
-- ----------------------------------------------------------------------------

function version_of(i : index_t) : version_t;
begin
  return (FIRST_VERSION + i - 1) % 256;
end;

function index_of(v : version_t) : index_t;
begin
  return (v + 256 - FIRST_VERSION) % 256 + 1;
end;

function distance(a : version_t; b : version_t) : version_t;
begin
  return (a + 256 - b) % 256;
end;

function newer(a : version_t; b : version_t) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= 127;
end;

-- The mask of a reject claim p covers the versions 1 to MASK_WIDTH below p.
function in_mask(p : version_t; v : version_t) : boolean;
begin
  return distance(p, v) >= 1 & distance(p, v) <= MASK_WIDTH;
end;

function less(size : amount_t; qty : amount_t) : amount_t;
begin
  if qty > size then
    return 0;
  end;
  return size - qty;
end;

function plus(deficit : amount_t; qty : amount_t) : amount_t;
begin
  if deficit + qty > DEFICIT_MAX then
    return DEFICIT_MAX;
  end;
  return deficit + qty;
end;

-- ----------------------------------------------------------------------------
-- Slot tests
-- ----------------------------------------------------------------------------

function matches(s : slot_t; v : version_t) : boolean;
begin
  return s.valid & s.version = v;
end;

function newer_than_slot(v : version_t; s : slot_t) : boolean;
begin
  return !s.valid | newer(v, s.version);
end;

function newer_than_every(v : version_t) : boolean;
begin
  return newer_than_slot(v, rec.live)
       & newer_than_slot(v, rec.pend)
       & newer_than_slot(v, rec.repl);
end;

-- A reject claim in PEND does not count against an ack, fill or cancel.
function newer_than_held(v : version_t) : boolean;
begin
  return newer_than_slot(v, rec.live)
       & (rec.pend_reject | newer_than_slot(v, rec.pend))
       & newer_than_slot(v, rec.repl);
end;

function repl_newer_than_live() : boolean;
begin
  return !rec.live.valid | newer(rec.repl.version, rec.live.version);
end;

-- REPL is free when empty or older than both v and LIVE. A REPL newer than
-- LIVE, or any REPL beside an empty LIVE, still waits for its ack.
function repl_free(v : version_t) : boolean;
begin
  return !rec.repl.valid
       | (newer(v, rec.repl.version)
          & rec.live.valid & newer(rec.live.version, rec.repl.version));
end;

-- ----------------------------------------------------------------------------
-- Slot moves
-- ----------------------------------------------------------------------------

procedure empty(var s : slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure claim_slot(var s : slot_t; v : version_t);
begin
  s.valid   := true;
  s.version := v;
  for side : side_t do
    s.size[side] := 0;
  end;
end;

procedure leg_slot(var s : slot_t; i : index_t);
begin
  s.valid   := true;
  s.version := version_of(i);
  for side : side_t do
    s.size[side] := legs[i].size[side];
  end;
end;

-- A claimed slot takes the registered sizes less its deficit.
procedure settle(var s : slot_t; i : index_t);
begin
  for side : side_t do
    s.size[side] := less(legs[i].size[side], s.size[side]);
  end;
end;

-- REPL takes the newer of two slots, with its claim bit.
procedure repl_takes_newer(a : slot_t; a_claim : boolean; b : slot_t; b_claim : boolean);
begin
  if a.valid & (!b.valid | newer(a.version, b.version)) then
    rec.repl       := a;
    rec.repl_claim := a_claim;
  else
    rec.repl       := b;
    rec.repl_claim := b_claim;
  end;
end;

procedure forget_all();
begin
  for i : index_t do
    rec.remembered[i] := false;
  end;
end;

-- The remembered rejects leave with the reject claim.
procedure drop_pend();
begin
  empty(rec.pend);
  rec.pend_reject := false;
  forget_all();
end;

-- ----------------------------------------------------------------------------
-- Claims
-- ----------------------------------------------------------------------------

procedure claim(v : version_t);
begin
  if rec.pend.valid & !rec.pend_reject then
    rec.repl       := rec.pend;
    rec.repl_claim := false;
  else
    repl_takes_newer(rec.live, rec.live_claim, rec.repl, rec.repl_claim);
  end;
  claim_slot(rec.live, v);
  rec.live_claim := true;
  if !(rec.pend_reject & newer(rec.pend.version, v)) then
    drop_pend();
  end;
end;

procedure claim_repl(v : version_t);
begin
  claim_slot(rec.repl, v);
  rec.repl_claim := true;
end;

-- A new claim remembers the old one and its mask, moved up by v - p. A
-- version that falls out of the mask is lost (result LOST, not checked).
procedure reject_claim(v : version_t);
begin
  if rec.pend_reject then
    rec.remembered[index_of(rec.pend.version)] := true;
    for i : index_t do
      if rec.remembered[i] & !in_mask(v, version_of(i)) then
        rec.remembered[i] := false;
      end;
    end;
  else
    if rec.pend.valid then
      rec.repl       := rec.pend;
      rec.repl_claim := false;
    end;
    forget_all();
  end;

  undefine rec.pend;
  rec.pend.valid   := true;
  rec.pend.version := v;
  rec.pend_reject  := true;
end;

-- ----------------------------------------------------------------------------
-- Ack
-- ----------------------------------------------------------------------------

procedure ack(v : version_t);
var
  old_live       : slot_t;
  old_live_claim : boolean;
begin
  old_live       := rec.live;
  old_live_claim := rec.live_claim;

  if matches(rec.pend, v) & !rec.pend_reject then
    rec.live       := rec.pend;
    rec.live_claim := false;
    repl_takes_newer(old_live, old_live_claim, rec.repl, rec.repl_claim);
    drop_pend();

  elsif matches(rec.repl, v) & repl_newer_than_live() & !rec.repl_claim then
    rec.live       := rec.repl;
    rec.live_claim := false;
    rec.repl       := old_live;
    rec.repl_claim := old_live_claim;

  elsif matches(rec.live, v) | matches(rec.repl, v) then
    -- STALE

  -- An ack of a reject claim's version is a claim that empties PEND.
  elsif newer_than_held(v) then
    claim(v);

  end;
end;

-- ----------------------------------------------------------------------------
-- Fill and cancel
-- ----------------------------------------------------------------------------

procedure reduce(v : version_t; side : side_t; qty : qty_t);
begin
  if matches(rec.live, v) & rec.live_claim then
    rec.live.size[side] := plus(rec.live.size[side], qty);

  elsif matches(rec.repl, v) & rec.repl_claim then
    rec.repl.size[side] := plus(rec.repl.size[side], qty);

  elsif matches(rec.live, v) then
    rec.live.size[side] := less(rec.live.size[side], qty);

  elsif matches(rec.pend, v) & !rec.pend_reject then
    rec.pend.size[side] := less(rec.pend.size[side], qty);

  elsif matches(rec.repl, v) then
    rec.repl.size[side] := less(rec.repl.size[side], qty);

  elsif newer_than_held(v) then
    claim(v);
    rec.live.size[side] := qty;

  elsif repl_free(v) then
    claim_repl(v);
    rec.repl.size[side] := qty;

  end;
end;

-- ----------------------------------------------------------------------------
-- Reject
-- ----------------------------------------------------------------------------

procedure reject(v : version_t);
begin
  if matches(rec.pend, v) & !rec.pend_reject then
    drop_pend();

  elsif matches(rec.repl, v) & repl_newer_than_live() & !rec.repl_claim then
    empty(rec.repl);
    rec.repl_claim := false;

  elsif matches(rec.live, v) | matches(rec.pend, v) | matches(rec.repl, v) then
    -- STALE

  elsif newer_than_every(v) then
    reject_claim(v);

  -- A registered LIVE shows that every older registration has passed.
  elsif rec.live.valid & !rec.live_claim & newer(rec.live.version, v) then
    -- STALE

  elsif rec.pend_reject & in_mask(rec.pend.version, v) then
    rec.remembered[index_of(v)] := true;

  -- LOST beyond the mask, else STALE
  end;
end;

-- ----------------------------------------------------------------------------
-- Registration
-- ----------------------------------------------------------------------------

procedure register(i : index_t);
var
  v : version_t;
begin
  v := version_of(i);

  if matches(rec.live, v) & rec.live_claim then
    settle(rec.live, i);
    rec.live_claim := false;

  elsif matches(rec.repl, v) & rec.repl_claim then
    settle(rec.repl, i);
    rec.repl_claim := false;

  elsif matches(rec.pend, v) & rec.pend_reject then
    drop_pend();

  elsif matches(rec.live, v) | matches(rec.pend, v) | matches(rec.repl, v) then
    -- repeated registration

  elsif newer_than_every(v) then
    if rec.pend.valid & !rec.pend_reject then
      rec.repl       := rec.pend;
      rec.repl_claim := false;
    end;
    drop_pend();
    leg_slot(rec.pend, i);

  elsif rec.pend_reject & rec.remembered[i] then
    rec.remembered[i] := false;

  elsif repl_free(v) then
    leg_slot(rec.repl, i);
    rec.repl_claim := false;

  end;
end;

-- ----------------------------------------------------------------------------
-- Sequence check and duplicate test
-- ----------------------------------------------------------------------------

-- The numbers below E that are still missing stand for the held ranges.
-- EVENTS numbers form at most EVENTS / 2 ranges, well inside the 16 entries.
procedure classify(seq : seq_t; var class : class_t);
begin
  if !expected_valid then
    class          := FRESH;
    expected       := seq + 1;
    expected_valid := true;
  elsif seq >= expected then
    class := FRESH;
    for s : seq_t do
      if s >= expected & s < seq then
        missing[s] := true;
      end;
    end;
    expected := seq + 1;
  elsif missing[seq] then
    class        := LATE;
    missing[seq] := false;
  else
    class := REPEAT;
  end;
end;

procedure take_event(seq : seq_t);
var
  class       : class_t;
  e           : event_t;
  v           : version_t;
  last_before : made_t;
begin
  last_before := 0;
  if rec.seq_valid then
    last_before := rec.last;
  end;
  classify(seq, class);
  if class = REPEAT & rec.seq_valid & seq <= rec.last then
    return;
  end;

  e := events[seq];
  v := version_of(e.leg);
  switch e.kind
    case ACK:
      ack(v);
    case REJECT:
      reject(v);
    case FILL, CANCEL:
      reduce(v, e.side, e.qty);
      applied[e.leg][e.side] := applied[e.leg][e.side] + e.qty;
  end;

  if !rec.seq_valid then
    rec.last := seq;
  elsif seq > rec.last then
    rec.last := seq;
  end;
  assert last_before = 0 | rec.last >= last_before "last applied number fell";
  rec.seq_valid := true;
end;

-- ----------------------------------------------------------------------------
-- Expected outcome
-- ----------------------------------------------------------------------------

function total(i : index_t; side : side_t) : amount_t;
var
  sum : amount_t;
begin
  sum := 0;
  for s : seq_t do
    if s <= made then
      if (events[s].kind = FILL | events[s].kind = CANCEL)
         & events[s].leg = i & events[s].side = side then
        sum := sum + events[s].qty;
      end;
    end;
  end;
  return sum;
end;

function all_delivered() : boolean;
begin
  return legs_delivered = registered
       & forall s : seq_t do s > made | events[s].delivered endforall;
end;

function newest_acked() : count_t;
var
  newest : count_t;
begin
  newest := 0;
  for i : index_t do
    if i <= registered then
      if legs[i].answer = ACKED then
        newest := i;
      end;
    end;
  end;
  return newest;
end;

-- A registered slot must show every applied fill and cancel of its version,
-- a claimed slot must hold them as its deficit.
function slot_sizes_right(s : slot_t; claimed : boolean) : boolean;
var
  i : index_t;
begin
  if !s.valid then
    return true;
  end;
  i := index_of(s.version);
  if claimed then
    return forall side : side_t do
             s.size[side] = applied[i][side]
           endforall;
  end;
  return forall side : side_t do
           s.size[side] = less(legs[i].size[side], applied[i][side])
         endforall;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "record empty"
begin
  assert EVENTS <= 32 "more numbers than the 16 held ranges can track";

  undefine rec;
  rec.seq_valid   := false;
  empty(rec.live);
  empty(rec.pend);
  empty(rec.repl);
  rec.live_claim  := false;
  rec.repl_claim  := false;
  rec.pend_reject := false;
  for i : index_t do
    rec.remembered[i] := false;
  end;

  undefine legs;
  registered     := 0;
  legs_delivered := 0;
  undefine events;
  made           := 0;

  undefine expected;
  expected_valid := false;
  if SEQ_LOADED then
    expected       := 1;
    expected_valid := true;
  end;
  for s : seq_t do
    missing[s] := false;
  end;
  for i : index_t do
    for side : side_t do
      applied[i][side] := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Quoting engine and exchange
-- ----------------------------------------------------------------------------

-- An answer counts once its event has reached the slice. With ANSWER_SEEN
-- clear it counts from the moment the exchange sends it.
function unanswered() : count_t;
var
  count : count_t;
begin
  count := 0;
  for i : index_t do
    if i <= registered then
      if legs[i].answer = OPEN then
        count := count + 1;
      end;
    end;
  end;
  if ANSWER_SEEN then
    for s : seq_t do
      if s <= made then
        if (events[s].kind = ACK | events[s].kind = REJECT) & !events[s].delivered then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

ruleset bid : size_t; ask : size_t do
  rule "engine registers"
    registered < VERSIONS & (SIDES = 2 | ask = 0)
    & unanswered() < UNANSWERED
  ==>
  begin
    registered := registered + 1;
    for side : side_t do
      legs[registered].size[side] := (side = 0 ? bid : ask);
    end;
    legs[registered].answer := OPEN;
  end;
endruleset;

ruleset leg : index_t; kind : kind_t do
  rule "exchange answers"
    (kind = ACK | kind = REJECT)
    & leg <= registered & made < EVENTS
    & legs[leg].answer = OPEN
  ==>
  begin
    made := made + 1;
    events[made].kind      := kind;
    events[made].leg       := leg;
    events[made].delivered := false;
    if kind = ACK then
      legs[leg].answer := ACKED;
    else
      legs[leg].answer := REJECTED;
    end;
  end;
endruleset;

ruleset leg : index_t; kind : kind_t; side : side_t; qty : qty_t do
  rule "exchange fills or cancels"
    (kind = FILL | CANCELS & kind = CANCEL)
    & leg <= registered & made < EVENTS
    & legs[leg].answer = ACKED
  ==>
  begin
    made := made + 1;
    events[made].kind      := kind;
    events[made].leg       := leg;
    events[made].side      := side;
    events[made].qty       := qty;
    events[made].delivered := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Delivery to the slice
-- ----------------------------------------------------------------------------

function may_overtake(kind : kind_t) : boolean;
begin
  switch kind
    case ACK:
      return ACKS_AHEAD;
    case REJECT:
      return REJECTS_AHEAD;
  else
    return FILLS_AHEAD;
  end;
end;

rule "registration reaches slice"
  legs_delivered < registered
==>
begin
  legs_delivered := legs_delivered + 1;
  register(legs_delivered);
end;

ruleset seq : seq_t do
  rule "event reaches slice"
    seq <= made & !events[seq].delivered
    & (events[seq].leg <= legs_delivered | may_overtake(events[seq].kind))
  ==>
  begin
    events[seq].delivered := true;
    take_event(seq);
  end;

  rule "event copy reaches slice"
    seq <= made & events[seq].delivered
  ==>
  begin
    take_event(seq);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "slots hold distinct versions"
  !(rec.live.valid & rec.pend.valid & rec.live.version = rec.pend.version)
  & !(rec.live.valid & rec.repl.valid & rec.live.version = rec.repl.version)
  & !(rec.pend.valid & rec.repl.valid & rec.pend.version = rec.repl.version);

invariant "PEND newer than LIVE"
  rec.live.valid & rec.pend.valid -> newer(rec.pend.version, rec.live.version);

invariant "claim bits only on valid slots"
  (rec.live_claim -> rec.live.valid)
  & (rec.repl_claim -> rec.repl.valid)
  & (rec.pend_reject -> rec.pend.valid);

invariant "remembered versions are rejects in the mask"
  forall i : index_t do
    rec.remembered[i] ->
      rec.pend_reject & in_mask(rec.pend.version, version_of(i))
      & i <= registered & legs[i].answer = REJECTED
  endforall;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

invariant "held versions carry their applied fills"
  slot_sizes_right(rec.live, rec.live_claim)
  & slot_sizes_right(rec.repl, rec.repl_claim)
  & (rec.pend_reject | slot_sizes_right(rec.pend, false));

invariant "LIVE is the newest acked version once all is delivered"
  all_delivered() ->
    (newest_acked() = 0 & !rec.live.valid)
    | (newest_acked() > 0
       & rec.live.valid
       & rec.live.version = version_of(newest_acked())
       & !rec.live_claim
       & forall side : side_t do
           rec.live.size[side]
             = less(legs[newest_acked()].size[side], total(newest_acked(), side))
         endforall);

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "delivery can finish"
  all_delivered();
