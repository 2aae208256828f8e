-- Slot state, wakeup pick, join queue and fill sequencer of the scatter buffer, one rule per core_clk cycle.

const
  TOKENS : 3;                   -- token 0 in the header, the others share one waiter word
  JOIN_DEPTH : 3;
  WAKE_CREDITS : 8;             -- pick register, read stage and output queue together
  FREE_CYCLES : 4;              -- cycles with alloc_ready high after fill_last
  DRAIN_CYCLES : 40;

  -- Each of these is set false in one fault run to show the failure that it prevents.
  MASK_PICKED : true;           -- the slot in the pick register is not picked again
  WOKEN_FROM_PICK : true;       -- the woken count takes the waiter count sampled at the pick
  FORWARD_TO_WAKE : true;       -- the wake merge takes tokens still in the join queue
  FORWARD_TO_JOIN : true;       -- a join merge takes older tokens still in the join queue
  COUNT_READY_ONLY : true;      -- the free counter skips cycles with alloc_ready low
  ERROR_WAKE_ANY_TIME : true;   -- a draining slot is picked without a landed critical sector
  WAKE_LIMIT : true;            -- no pick while WAKE_CREDITS wakeups are in flight

  -- Two slots of three tokens never hold more than six wakeups in flight. The run at the wake
  -- limit sets this false and gives each slot five tokens instead, which reaches eight with a
  -- ninth candidate waiting. To finish in time it allows one request in the block at a time,
  -- no release and one line a slot.
  ALL_REQUESTS : true;

type
  slot_t : scalarset(2);
  sector_t : 0..1;
  position_t : 0..TOKENS - 1;
  count_t : 0..TOKENS;
  line_t : 0..0;                -- the slot's current line, as data and as token value

  op_t : enum { OP_ALLOCATE, OP_JOIN, OP_RELEASE };
  request_t : record
    op : op_t;
    slot : slot_t;
  end;

  -- TAG STAGE
  tag_state_t : enum { TAG_FREE, TAG_LIVE, TAG_RELEASED };
  tag_slot_t : record
    state : tag_state_t;
    line : line_t;
    tokens : count_t;
    fill_age : 0..2;            -- cycles since fill_last, undefined before it
  end;

  -- BLOCK
  slot_state_t : enum { SLOT_FREE, SLOT_LIVE, SLOT_DRAINING };
  fill_state_t : enum { FILL_WAIT, FILL_BUSY, FILL_SENT };
  block_slot_t : record
    state : slot_state_t;
    line : line_t;
    landed : array[sector_t] of boolean;
    waiters : count_t;
    woken : count_t;
    fill : fill_state_t;
    ready_cycles : 0..FREE_CYCLES;
    fenced : boolean;
  end;

  word_t : array[1..TOKENS - 1] of line_t;
  join_state_t : enum { JOIN_READ, JOIN_MERGE, JOIN_WRITE };
  join_t : record
    slot : slot_t;
    position : 1..TOKENS - 1;
    token : line_t;
    state : join_state_t;
    word : word_t;              -- read data in JOIN_MERGE, merged word in JOIN_WRITE
  end;

  wake_t : record
    slot : slot_t;
    first : position_t;
    last : position_t;
    failed : boolean;           -- wake_error
    header : line_t;
    word : word_t;
    data : line_t;
  end;

  token_state_t : enum { TOKEN_SENT, TOKEN_HELD, TOKEN_WOKEN };

var
  -- tag stage
  tag : array[slot_t] of tag_slot_t;
  presented : request_t;
  token : array[slot_t] of array[position_t] of token_state_t;

  -- allocate port and slot state
  alloc_ready : boolean;
  alloc_register : request_t;
  free_report : slot_t;
  slot : array[slot_t] of block_slot_t;

  -- tables
  header : array[slot_t] of line_t;
  waiter : array[slot_t] of word_t;
  bank : array[slot_t] of array[sector_t] of line_t;
  join_count : 0..JOIN_DEPTH;
  join_queue : array[0..JOIN_DEPTH - 1] of join_t;

  -- wakeup pipeline
  pick_register : wake_t;
  read_register : wake_t;
  wake_count : 0..WAKE_CREDITS;
  wake_queue : array[0..WAKE_CREDITS - 1] of wake_t;

  -- fill sequencer
  fill_slot : slot_t;
  fill_next : sector_t;

  -- round-robin pointers
  pick_first : slot_t;
  fill_first : slot_t;

  -- slots allocated once, in the run at the wake limit
  retired : array[slot_t] of boolean;

-- FUNCTIONS
function line_complete(s : slot_t) : boolean;
begin
  return slot[s].landed[0] & slot[s].landed[1];
end;

function wake_pending(s : slot_t) : boolean;
begin
  if !isundefined(pick_register.slot) then
    if pick_register.slot = s then return true; end;
  end;
  if !isundefined(read_register.slot) then
    if read_register.slot = s then return true; end;
  end;
  for i : 0..WAKE_CREDITS - 1 do
    if i < wake_count then
      if wake_queue[i].slot = s then return true; end;
    end;
  end;
  return false;
end;

function wakes_in_flight() : 0..WAKE_CREDITS + 2;
var n : 0..WAKE_CREDITS + 2;
begin
  n := wake_count;
  if !isundefined(pick_register.slot) then n := n + 1; end;
  if !isundefined(read_register.slot) then n := n + 1; end;
  return n;
end;

function pick_candidate(s : slot_t) : boolean;
begin
  if slot[s].state = SLOT_FREE then return false; end;
  if slot[s].woken >= slot[s].waiters then return false; end;
  if !slot[s].landed[0] & (slot[s].state = SLOT_LIVE | !ERROR_WAKE_ANY_TIME) then return false; end;
  if MASK_PICKED & !isundefined(pick_register.slot) then
    if pick_register.slot = s then return false; end;
  end;
  return true;
end;

function fill_candidate(s : slot_t) : boolean;
begin
  return slot[s].state = SLOT_LIVE & slot[s].fill = FILL_WAIT & line_complete(s);
end;

function request_pending(s : slot_t) : boolean;
begin
  if !isundefined(alloc_register.op) then
    if alloc_register.slot = s then return true; end;
  end;
  for i : 0..JOIN_DEPTH - 1 do
    if i < join_count then
      if join_queue[i].slot = s then return true; end;
    end;
  end;
  return false;
end;

function may_free(s : slot_t) : boolean;
begin
  if slot[s].state = SLOT_FREE then return false; end;
  if slot[s].woken != slot[s].waiters | wake_pending(s) | request_pending(s) then return false; end;
  if slot[s].state = SLOT_DRAINING then return slot[s].fenced; end;
  return slot[s].fill = FILL_SENT & slot[s].ready_cycles = FREE_CYCLES;
end;

-- Token of one position from the join queue as it stands in this cycle, if it is there.
function queued_token(s : slot_t; p : position_t; upto : 0..JOIN_DEPTH) : 0..2;
var found : 0..2;
begin
  found := 2;
  for i : 0..JOIN_DEPTH - 1 do
    if i < upto then
      if join_queue[i].slot = s & join_queue[i].position = p then
        found := join_queue[i].token;
      end;
    end;
  end;
  return found;
end;

procedure copy_word(var target : word_t; source : word_t);
begin
  for p : 1..TOKENS - 1 do
    if isundefined(source[p]) then
      undefine target[p];
    else
      target[p] := source[p];
    end;
  end;
end;

procedure release_slot(s : slot_t);
begin
  for p : position_t do
    assert isundefined(token[s][p]) | token[s][p] = TOKEN_WOKEN
      "slot freed with a token that was not woken";
  end;
  undefine slot[s];
  slot[s].state := SLOT_FREE;
  undefine header[s];
  undefine waiter[s];
  undefine bank[s];
  undefine token[s];
  free_report := s;
end;

-- START
startstate "reset"
begin
  undefine tag;
  for s : slot_t do
    tag[s].state := TAG_FREE;
    tag[s].line := 0;
    undefine slot[s];
    slot[s].state := SLOT_FREE;
  end;
  undefine presented;
  undefine token;
  alloc_ready := true;
  undefine alloc_register;
  undefine free_report;
  undefine header;
  undefine waiter;
  undefine bank;
  join_count := 0;
  undefine join_queue;
  undefine pick_register;
  undefine read_register;
  wake_count := 0;
  undefine wake_queue;
  undefine fill_slot;
  undefine fill_next;
  for s : slot_t do
    pick_first := s;
    fill_first := s;
    retired[s] := false;
  end;
end;

-- ONE CORE_CLK CYCLE
-- Inputs: the tag stage's next request (op 3 is none), a landing sector (sector 2 is none),
-- wake_ready and the fence of a draining slot.
procedure clock(next_op : 0..3; next_slot : slot_t; land_slot : slot_t; land_sector : 0..2;
                wake_ready : boolean; fence_done : boolean);
var s : slot_t;
var r : request_t;
var w : wake_t;
var j : join_t;
var new_pick : wake_t;
var freeing : slot_t;
var port_busy : boolean;
var releasing : boolean;
var write_head : boolean;
var read_index : 0..JOIN_DEPTH;
var forwarded : 0..2;
var fill_last_slot : slot_t;
var was_ready : boolean;
begin
  was_ready := alloc_ready;
  undefine fill_last_slot;

  -- PICK AND FREE DECISION, from the state at the start of the cycle
  undefine new_pick;
  if wakes_in_flight() < WAKE_CREDITS | !WAKE_LIMIT then
    if pick_candidate(pick_first) then
      new_pick.slot := pick_first;
    else
      for s2 : slot_t do
        if pick_candidate(s2) then
          new_pick.slot := s2;
        end;
      end;
    end;
    if !isundefined(new_pick.slot) then
      s := new_pick.slot;
      for s2 : slot_t do
        if s2 != s then
          pick_first := s2;
        end;
      end;
      new_pick.first := slot[s].woken;
      new_pick.last := slot[s].waiters - 1;
      new_pick.failed := slot[s].state = SLOT_DRAINING;
    end;
  end;
  undefine freeing;
  for s2 : slot_t do
    if may_free(s2) then
      freeing := s2;
    end;
  end;

  -- WAKEUP PORT
  if wake_count > 0 & wake_ready then
    w := wake_queue[0];
    for p : position_t do
      if p >= w.first & p <= w.last then
        assert !isundefined(token[w.slot][p]) "wakeup carries a token that was never sent";
        assert token[w.slot][p] != TOKEN_WOKEN "token woken twice";
        assert token[w.slot][p] = TOKEN_HELD "token woken before its join was applied";
        if p = 0 then
          assert !isundefined(w.header) "token 0 read before it was written";
          assert w.header = tag[w.slot].line "token 0 of another line";
        else
          assert !isundefined(w.word[p]) "token read before it was written, so it is lost";
          assert w.word[p] = tag[w.slot].line "token of another line";
        end;
        token[w.slot][p] := TOKEN_WOKEN;
      end;
    end;
    if !w.failed then
      assert w.data = tag[w.slot].line "wakeup carries data of another line";
    end;
    for i : 0..WAKE_CREDITS - 2 do
      if i + 1 < wake_count then
        wake_queue[i] := wake_queue[i + 1];
      end;
    end;
    wake_count := wake_count - 1;
    undefine wake_queue[wake_count];
  end;

  -- WAKE MERGE, second cycle after the pick
  if !isundefined(read_register.slot) then
    w := read_register;
    for p : 1..TOKENS - 1 do
      if p >= w.first & p <= w.last & FORWARD_TO_WAKE then
        forwarded := queued_token(w.slot, p, join_count);
        if forwarded < 2 then
          w.word[p] := forwarded;
        end;
      end;
    end;
    assert wake_count < WAKE_CREDITS "output queue overflow";
    wake_queue[wake_count] := w;
    wake_count := wake_count + 1;
    undefine read_register;
  end;

  -- TABLE READ AND WOKEN COUNT, cycle after the pick
  port_busy := false;
  if !isundefined(pick_register.slot) then
    w := pick_register;
    s := w.slot;
    if isundefined(header[s]) then undefine w.header; else w.header := header[s]; end;
    copy_word(w.word, waiter[s]);
    -- positions outside the range are not carried
    for p : 1..TOKENS - 1 do
      if p < w.first | p > w.last then undefine w.word[p]; end;
    end;
    if w.first > 0 then undefine w.header; end;
    if !w.failed then
      w.data := bank[s][0];
    end;
    read_register := w;
    port_busy := true;
    if WOKEN_FROM_PICK then
      slot[s].woken := w.last + 1;
    else
      slot[s].woken := slot[s].waiters;
    end;
  end;
  pick_register := new_pick;

  -- JOIN QUEUE
  -- one waiter macro access: the head's write, else the oldest read
  write_head := false;
  read_index := JOIN_DEPTH;
  if !port_busy & join_count > 0 then
    if join_queue[0].state = JOIN_WRITE then
      write_head := true;
    else
      for i : 0..JOIN_DEPTH - 1 do
        if read_index = JOIN_DEPTH & i < join_count then
          if join_queue[i].state = JOIN_READ then
            read_index := i;
          end;
        end;
      end;
    end;
  end;
  -- merge the read data of the previous cycle with the tokens of older entries
  for i : 0..JOIN_DEPTH - 1 do
    if i < join_count then
      if join_queue[i].state = JOIN_MERGE then
        j := join_queue[i];
        for p : 1..TOKENS - 1 do
          if p < j.position & FORWARD_TO_JOIN then
            forwarded := queued_token(j.slot, p, i);
            if forwarded < 2 then
              j.word[p] := forwarded;
            end;
          end;
        end;
        j.word[j.position] := j.token;
        j.state := JOIN_WRITE;
        join_queue[i] := j;
      end;
    end;
  end;
  if read_index < JOIN_DEPTH then
    copy_word(join_queue[read_index].word, waiter[join_queue[read_index].slot]);
    join_queue[read_index].state := JOIN_MERGE;
  end;
  if write_head then
    copy_word(waiter[join_queue[0].slot], join_queue[0].word);
    for i : 0..JOIN_DEPTH - 2 do
      if i + 1 < join_count then
        join_queue[i] := join_queue[i + 1];
      end;
    end;
    join_count := join_count - 1;
    undefine join_queue[join_count];
  end;

  -- FILL SEQUENCER, one beat a cycle
  if isundefined(fill_slot) then
    if fill_candidate(fill_first) then
      fill_slot := fill_first;
    else
      for s2 : slot_t do
        if fill_candidate(s2) then
          fill_slot := s2;
        end;
      end;
    end;
    if !isundefined(fill_slot) then
      for s2 : slot_t do
        if s2 != fill_slot then
          fill_first := s2;
        end;
      end;
      fill_next := 0;
      slot[fill_slot].fill := FILL_BUSY;
    end;
  end;
  if !isundefined(fill_slot) then
    s := fill_slot;
    assert !isundefined(bank[s][fill_next]) "fill reads a sector that has not landed";
    assert bank[s][fill_next] = tag[s].line "fill carries data of another line";
    if fill_next = 1 then
      slot[s].fill := FILL_SENT;
      slot[s].ready_cycles := 0;
      fill_last_slot := s;
      undefine fill_slot;
      undefine fill_next;
    else
      fill_next := 1;
    end;
  end;

  -- ALLOCATE REGISTER, applied at the end of the cycle after the transfer
  releasing := false;
  if !isundefined(alloc_register.op) then
    r := alloc_register;
    s := r.slot;
    switch r.op
    case OP_ALLOCATE:
      assert slot[s].state = SLOT_FREE "allocate to a busy slot";
      undefine slot[s];
      slot[s].state := SLOT_LIVE;
      slot[s].line := tag[s].line;
      slot[s].landed[0] := false;
      slot[s].landed[1] := false;
      slot[s].waiters := 1;
      slot[s].woken := 0;
      slot[s].fill := FILL_WAIT;
      header[s] := tag[s].line;
      token[s][0] := TOKEN_HELD;
    case OP_JOIN:
      assert slot[s].state = SLOT_LIVE "join reached a slot that is not live, so its token is lost";
      assert slot[s].waiters < TOKENS "ninth join";
      assert join_count < JOIN_DEPTH "join queue overflow";
      undefine j;
      j.slot := s;
      j.position := slot[s].waiters;
      j.token := tag[s].line;
      -- the first token of a word is a plain write
      if j.position = 1 then
        j.state := JOIN_WRITE;
        j.word[1] := j.token;
      else
        j.state := JOIN_READ;
      end;
      join_queue[join_count] := j;
      join_count := join_count + 1;
      token[s][j.position] := TOKEN_HELD;
      slot[s].waiters := slot[s].waiters + 1;
    case OP_RELEASE:
      assert slot[s].state = SLOT_LIVE "release of a slot that is not live";
      if !line_complete(s) then
        slot[s].state := SLOT_DRAINING;
        slot[s].fenced := false;
        undefine slot[s].fill;
        releasing := true;
      end;
    end;
    undefine alloc_register;
  end;

  -- SECTOR LANDING; a release applied in the same cycle wins
  if land_sector < 2 & !(releasing & r.slot = land_slot) then
    slot[land_slot].landed[land_sector] := true;
    bank[land_slot][land_sector] := slot[land_slot].line;
  end;

  -- FREE COUNTERS AND FREE REPORT
  -- the report of this cycle reaches the tag stage at its end
  if !isundefined(free_report) then
    tag[free_report].state := TAG_FREE;
    undefine tag[free_report].tokens;
    undefine tag[free_report].fill_age;
    undefine free_report;
  end;
  for s2 : slot_t do
    if slot[s2].state = SLOT_LIVE then
      if slot[s2].fill = FILL_SENT & (isundefined(fill_last_slot) | fill_last_slot != s2) then
        if (was_ready | !COUNT_READY_ONLY) & slot[s2].ready_cycles < FREE_CYCLES then
          slot[s2].ready_cycles := slot[s2].ready_cycles + 1;
        end;
      end;
    end;
    if slot[s2].state = SLOT_DRAINING & fence_done then
      slot[s2].fenced := true;
    end;
  end;
  if !isundefined(freeing) then
    release_slot(freeing);
  end;

  -- ALLOCATE PORT TRANSFER
  if !isundefined(presented.op) & was_ready then
    alloc_register := presented;
    undefine presented;
  end;
  alloc_ready := JOIN_DEPTH - join_count >= 2;

  -- TAG STAGE
  for s2 : slot_t do
    if !isundefined(tag[s2].fill_age) then
      if tag[s2].fill_age < 2 then
        tag[s2].fill_age := tag[s2].fill_age + 1;
      end;
    end;
  end;
  if !isundefined(fill_last_slot) then
    if tag[fill_last_slot].state != TAG_FREE then
      tag[fill_last_slot].fill_age := 0;
    end;
  end;
  if next_op < 3 & isundefined(presented.op) then
    presented.slot := next_slot;
    switch next_op
    case 0:
      presented.op := OP_ALLOCATE;
      retired[next_slot] := !ALL_REQUESTS;
      tag[next_slot].state := TAG_LIVE;
      tag[next_slot].tokens := 1;
      undefine tag[next_slot].fill_age;
      token[next_slot][0] := TOKEN_SENT;
    case 1:
      presented.op := OP_JOIN;
      token[next_slot][tag[next_slot].tokens] := TOKEN_SENT;
      tag[next_slot].tokens := tag[next_slot].tokens + 1;
    case 2:
      presented.op := OP_RELEASE;
      tag[next_slot].state := TAG_RELEASED;
      undefine tag[next_slot].tokens;
    end;
  end;
end;

ruleset next_op : 0..3; next_slot : slot_t; land_slot : slot_t; land_sector : 0..2;
        wake_ready : boolean; fence_done : boolean do
  rule "cycle"
    -- one transition for each distinct input
    (land_sector = 2 -> land_slot = next_slot)
    & (next_op = 3 -> next_slot = land_slot)
    & (wake_count = 0 -> !wake_ready)
    & (!exists s : slot_t do slot[s].state = SLOT_DRAINING & !slot[s].fenced endexists -> !fence_done)
    -- legal inputs
    & (land_sector < 2 -> slot[land_slot].state = SLOT_LIVE)
    & (land_sector < 2 -> !slot[land_slot].landed[land_sector])
    & (next_op < 3 -> isundefined(presented.op) | alloc_ready)
    & (next_op < 3 -> ALL_REQUESTS | (isundefined(alloc_register.op) & join_count = 0))
    & (next_op = 0 -> !retired[next_slot])
    & (next_op = 0 -> tag[next_slot].state = TAG_FREE
                      | (!isundefined(free_report) & free_report = next_slot))
    & (next_op = 1 -> tag[next_slot].state = TAG_LIVE & tag[next_slot].tokens < TOKENS
                      & (isundefined(tag[next_slot].fill_age) | tag[next_slot].fill_age = 0))
    & (next_op = 2 -> ALL_REQUESTS & tag[next_slot].state = TAG_LIVE
                      & isundefined(tag[next_slot].fill_age))
  ==>
  begin
    clock(next_op, next_slot, land_slot, land_sector, wake_ready, fence_done);
  end;
end;

function drained() : boolean;
begin
  return isundefined(presented.op)
         & forall s : slot_t do slot[s].state = SLOT_FREE & tag[s].state = TAG_FREE endforall;
end;

-- From every state the block must drain once the tag stage stops sending, wake_ready stays
-- high, every missing sector lands and every fence completes. The drained state is
-- reachable through the rule above, so this rule adds no state that the block cannot reach.
-- The loop stops early because an idle cycle leaves a drained block as it is.
rule "drain"
  true
==>
var land_slot : slot_t;
var land_sector : 0..2;
var fence_done : boolean;
var cycle : 0..DRAIN_CYCLES;
begin
  cycle := 0;
  while cycle < DRAIN_CYCLES & !drained() do
    land_sector := 2;
    undefine land_slot;
    fence_done := false;
    for s : slot_t do
      if slot[s].state = SLOT_LIVE then
        for k : sector_t do
          if land_sector = 2 & !slot[s].landed[k] then
            land_slot := s;
            land_sector := k;
          end;
        end;
      end;
      if slot[s].state = SLOT_DRAINING then
        fence_done := true;
      end;
    end;
    if land_sector = 2 then
      for s : slot_t do
        land_slot := s;
      end;
    end;
    clock(3, land_slot, land_slot, land_sector, wake_count > 0, fence_done);
    cycle := cycle + 1;
  end;
  for s : slot_t do
    assert slot[s].state = SLOT_FREE & tag[s].state = TAG_FREE "block does not drain";
  end;
  assert isundefined(presented.op) "request never transferred";
end;

-- CASES THAT MUST BE REACHED
function alone_candidate(s : slot_t) : boolean;
begin
  if !pick_candidate(s) | wakes_in_flight() >= WAKE_CREDITS then return false; end;
  for s2 : slot_t do
    if s2 != s & pick_candidate(s2) then return false; end;
  end;
  return true;
end;

function register_holds(op : op_t; s : slot_t) : boolean;
begin
  return !isundefined(alloc_register.op) & alloc_register.op = op & alloc_register.slot = s;
end;

ruleset s : slot_t do
  cover "join applied in the cycle of a pick"
    register_holds(OP_JOIN, s) & alone_candidate(s);
  cover "join applied in the cycle after a pick"
    register_holds(OP_JOIN, s) & !isundefined(pick_register.slot) & pick_register.slot = s;
  cover "join applied in the cycle before a re-wake pick"
    register_holds(OP_JOIN, s) & slot[s].state = SLOT_LIVE & slot[s].landed[0]
    & slot[s].woken = slot[s].waiters & !wake_pending(s);
  cover "join presented in the cycle of fill_last"
    !isundefined(fill_slot) & fill_slot = s & fill_next = 1
    & !isundefined(presented.op) & presented.op = OP_JOIN & presented.slot = s;
end;

cover "re-wake picked"
  !isundefined(pick_register.slot) & !pick_register.failed & pick_register.first > 0;
cover "wake merge takes a token from the join queue"
  !isundefined(read_register.slot)
  & exists p : 1..TOKENS - 1 do
      p >= read_register.first & p <= read_register.last
      & queued_token(read_register.slot, p, join_count) < 2
    endexists;

-- CASES OF RELEASES AND OVERLAPPING REQUESTS
ruleset s : slot_t do
  cover "release applied in the cycle of a pick"
    register_holds(OP_RELEASE, s) & alone_candidate(s);
  cover "release applied in the cycle after a pick"
    register_holds(OP_RELEASE, s) & !isundefined(pick_register.slot) & pick_register.slot = s;
  cover "join after fill_last held by alloc_ready low past the window"
    !isundefined(presented.op) & presented.op = OP_JOIN & presented.slot = s & !alloc_ready
    & !isundefined(tag[s].fill_age) & tag[s].fill_age = 2;
end;
cover "error wakeup picked"
  !isundefined(pick_register.slot) & pick_register.failed;
cover "join merge takes a token from an older entry"
  exists i : 1..JOIN_DEPTH - 1 do
    i < join_count & join_queue[i].state = JOIN_MERGE
    & queued_token(join_queue[i].slot, 1, i) < 2
  endexists;

-- CASES AT THE WAKE LIMIT
cover "eight wakeups in flight"
  wakes_in_flight() = WAKE_CREDITS;
cover "output queue holds eight"
  wake_count = WAKE_CREDITS;
cover "pick held at the wake limit"
  wakes_in_flight() = WAKE_CREDITS & exists s : slot_t do pick_candidate(s) endexists;
