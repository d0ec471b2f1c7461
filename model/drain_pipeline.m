-- SIZES AND FAULT SWITCHES
const
  RANGES: 2;
  SLOTS: 3;                     -- line slots per range, four exceed the run time
  LINE: 2;                      -- entries of a line
  CREDITS: 2;
  TOKENS: 1;                    -- tokens in the lane, bounded by the top's descriptor queue
  DEPTH: RANGES * SLOTS + TOKENS;
  TAGS: 8;                      -- line tags, counted from the oldest line not yet sent
  WITHHOLD: 1;                  -- most cycles the merge unit keeps a credit
  STALL_LIMIT: 4;
  FAULTY_R2: 0;                 -- 1 sends the token once no line of its range is waiting

type
  Range: 0..RANGES-1;
  Slot: 0..SLOTS-1;
  Entries: 0..LINE;
  Position: 0..LINE-1;
  Tag: 0..TAGS-1;
  Credit: 0..CREDITS;

  Op: enum { NOP, KEY, FLUSH, FLUSH_ALL };
  SlotState: enum { FREE, FILL, CLOSED, READ };

  WriteStage: record
    key: boolean;
    rng: Range;
    slot: Slot;
    pos: Position;
    tag: Tag;
    close: array [Range] of boolean;
    close_slot: array [Range] of Slot;
    close_count: array [Range] of Entries;
    token: boolean;
    token_rng: Range;
    token_before: Tag;
  end;

  Item: record
    token: boolean;
    rng: Range;
    slot: Slot;                 -- lines only
    before: Tag;                -- tokens only: tag of the first line after the flush
  end;

var
  -- FILL STATE
  current: array [Range] of Slot;
  occupancy: array [Range] of Entries;
  next_tag: array [Range] of Tag;

  -- BANKS
  slot_state: array [Range] of array [Slot] of SlotState;
  slot_tag: array [Range] of array [Slot] of Tag;
  slot_count: array [Range] of array [Slot] of Entries;
  bank: array [Range] of array [Slot] of array [Position] of Tag;

  -- HELD INPUT
  held: boolean;
  held_op: Op;
  held_rng: Range;

  -- WRITE STAGE
  wr: WriteStage;

  -- CLOSED QUEUE
  queue_count: 0..DEPTH;
  queue: array [0..DEPTH-1] of Item;
  pending: array [Range] of boolean;            -- faulty variant only
  pending_before: array [Range] of Tag;

  -- READ STAGE AND LINE REGISTER
  rd_valid: boolean;
  rd: Item;
  ln_valid: boolean;
  ln: Item;

  -- CREDITS
  credits: Credit;
  at_merge: Credit;
  withheld: 0..WITHHOLD;
  stalled: 0..STALL_LIMIT;

-- HELPERS

function Older(t: Tag): Tag;
begin
  return (t + TAGS - 1) % TAGS;
end;

-- Tags count from the oldest unsent line of each range, so that states differing only in
-- the absolute line number are one state. Every tag of the range moves down by one.
procedure ShiftTags(r: Range);
begin
  next_tag[r] := Older(next_tag[r]);
  for s: Slot do
    if !isundefined(slot_tag[r][s]) then
      slot_tag[r][s] := Older(slot_tag[r][s]);
    end;
    for p: Position do
      if !isundefined(bank[r][s][p]) then
        bank[r][s][p] := Older(bank[r][s][p]);
      end;
    end;
  end;
  if wr.key & wr.rng = r then
    wr.tag := Older(wr.tag);
  end;
  if wr.token & wr.token_rng = r then
    wr.token_before := Older(wr.token_before);
  end;
  for i: 0..DEPTH-1 do
    if i < queue_count then
      if queue[i].token & queue[i].rng = r then
        queue[i].before := Older(queue[i].before);
      end;
    end;
  end;
  if pending[r] then
    pending_before[r] := Older(pending_before[r]);
  end;
  if rd_valid & rd.token & rd.rng = r then
    rd.before := Older(rd.before);
  end;
  if ln_valid & ln.token & ln.rng = r then
    ln.before := Older(ln.before);
  end;
end;

procedure QueuePush(item: Item);
begin
  assert queue_count < DEPTH "closed queue overflow";
  queue[queue_count] := item;
  queue_count := queue_count + 1;
end;

procedure QueuePop();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < DEPTH then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[DEPTH-1];
  queue_count := queue_count - 1;
end;

function LineWaiting(r: Range): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < queue_count then
      if !queue[i].token & queue[i].rng = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function TokensInLane(): 0..DEPTH+3;
var
  count: 0..DEPTH+3;
begin
  count := 0;
  for i: 0..DEPTH-1 do
    if i < queue_count then
      if queue[i].token then
        count := count + 1;
      end;
    end;
  end;
  for r: Range do
    if pending[r] then
      count := count + 1;
    end;
  end;
  if wr.token then
    count := count + 1;
  end;
  if rd_valid & rd.token then
    count := count + 1;
  end;
  if ln_valid & ln.token then
    count := count + 1;
  end;
  return count;
end;

function WriteStageBusy(): boolean;
begin
  return wr.key | wr.token | exists r: Range do wr.close[r] endexists;
end;

procedure ClearWriteStage();
begin
  wr.key := false;
  undefine wr.rng;
  undefine wr.slot;
  undefine wr.pos;
  undefine wr.tag;
  for r: Range do
    wr.close[r] := false;
    undefine wr.close_slot[r];
    undefine wr.close_count[r];
  end;
  wr.token := false;
  undefine wr.token_rng;
  undefine wr.token_before;
end;

-- Close the partial line of a range into the write stage and move its fill state on.
procedure CloseInto(r: Range);
begin
  wr.close[r] := true;
  wr.close_slot[r] := current[r];
  wr.close_count[r] := occupancy[r];
  current[r] := (current[r] + 1) % SLOTS;
  occupancy[r] := 0;
  next_tag[r] := (next_tag[r] + 1) % TAGS;
end;

startstate "reset"
begin
  for r: Range do
    current[r] := 0;
    occupancy[r] := 0;
    next_tag[r] := 0;
    for s: Slot do
      slot_state[r][s] := FREE;
      undefine slot_tag[r][s];
      undefine slot_count[r][s];
      undefine bank[r][s];
    end;
    pending[r] := false;
    undefine pending_before[r];
  end;
  held := false;
  undefine held_op;
  undefine held_rng;
  ClearWriteStage();
  queue_count := 0;
  undefine queue;
  rd_valid := false;
  undefine rd;
  ln_valid := false;
  undefine ln;
  credits := CREDITS;
  at_merge := 0;
  withheld := 0;
  stalled := 0;
end;

-- ONE CLOCK EDGE

ruleset new_op: Op; new_rng: Range; credit_in: boolean do
  rule "clock edge"
    (held -> (new_op = NOP & new_rng = 0)) &
    ((new_op = NOP | new_op = FLUSH_ALL) -> new_rng = 0) &
    ((new_op = FLUSH & !held) -> TokensInLane() < TOKENS) &
    (credit_in -> at_merge > 0) &
    ((at_merge > 0 & withheld = WITHHOLD) -> credit_in)
  ==>
  var
    op: Op;
    r: Range;
    accept: boolean;
    issue: boolean;
    head: Item;
    token_range: Range;
    send_pending: boolean;
    sent_line: boolean;
    sent_range: Range;
    work: boolean;
    moving: boolean;
    progress: boolean;
    old: WriteStage;
  begin
    -- Decisions use the state before the edge
    if held then
      op := held_op;
      r := held_rng;
    else
      op := new_op;
      r := new_rng;
    end;

    work := held | op != NOP | WriteStageBusy() | queue_count > 0 | rd_valid | ln_valid |
            exists q: Range do pending[q] endexists;
    moving := WriteStageBusy() | rd_valid | ln_valid;

    accept := true;
    switch op
    case NOP:
      accept := false;
    case KEY:
      if occupancy[r] = 0 & slot_state[r][current[r]] != FREE then
        accept := false;
      end;
    case FLUSH:
      if FAULTY_R2 = 1 & (pending[r] | (wr.token & wr.token_rng = r)) then
        accept := false;
      end;
    case FLUSH_ALL:
    end;

    issue := false;
    send_pending := false;
    if credits > 0 then
      if FAULTY_R2 = 1 then
        for q: Range do
          if !send_pending & pending[q] & !LineWaiting(q) then
            send_pending := true;
            token_range := q;
          end;
        end;
      end;
      issue := send_pending | queue_count > 0;
    end;

    -- Line register: the item leaves on the line link
    if ln_valid then
      at_merge := at_merge + 1;
      ln_valid := false;
      undefine ln;
    end;

    -- Read stage to line register, slot freed one cycle after its read edge
    sent_line := false;
    if rd_valid then
      if rd.token then
        if rd.before != 0 then
          error "token passed a line of its range or was passed by one";
        end;
      else
        if slot_state[rd.rng][rd.slot] != READ then
          error "line register loaded from a slot that was not read";
        end;
        if slot_tag[rd.rng][rd.slot] != 0 then
          error "lines of a range left out of fill order";
        end;
        for p: Position do
          if p < slot_count[rd.rng][rd.slot] then
            if isundefined(bank[rd.rng][rd.slot][p]) then
              error "entry of a line missing";
            elsif bank[rd.rng][rd.slot][p] != slot_tag[rd.rng][rd.slot] then
              error "entry of another line read";
            end;
          elsif !isundefined(bank[rd.rng][rd.slot][p]) then
            error "entry beyond the line count";
          end;
        end;
        slot_state[rd.rng][rd.slot] := FREE;
        undefine slot_tag[rd.rng][rd.slot];
        undefine slot_count[rd.rng][rd.slot];
        undefine bank[rd.rng][rd.slot];
        sent_line := true;
        sent_range := rd.rng;
      end;
      ln_valid := true;
      ln := rd;
      rd_valid := false;
      undefine rd;
    end;

    -- Write stage: bank write, then closed lines and token into the queue
    old := wr;
    ClearWriteStage();

    -- Bank read at the queue head, taken before this edge's pushes
    if issue then
      if send_pending then
        head.token := true;
        head.rng := token_range;
        undefine head.slot;
        head.before := pending_before[token_range];
        pending[token_range] := false;
        undefine pending_before[token_range];
      else
        head := queue[0];
        QueuePop();
      end;
      if !head.token then
        if slot_state[head.rng][head.slot] != CLOSED then
          error "bank read of a slot that is not closed";
        end;
        if old.key & old.rng = head.rng & old.slot = head.slot then
          error "slot read and written in one cycle";
        end;
        slot_state[head.rng][head.slot] := READ;
      end;
      rd_valid := true;
      rd := head;
      credits := credits - 1;
    end;

    if old.key then
      if slot_state[old.rng][old.slot] != FILL then
        error "slot written while closed and unread";
      end;
      if !isundefined(bank[old.rng][old.slot][old.pos]) then
        error "line position written twice";
      end;
      bank[old.rng][old.slot][old.pos] := old.tag;
    end;
    for q: Range do
      if old.close[q] then
        slot_state[q][old.close_slot[q]] := CLOSED;
        slot_count[q][old.close_slot[q]] := old.close_count[q];
        head.token := false;
        head.rng := q;
        head.slot := old.close_slot[q];
        undefine head.before;
        QueuePush(head);
      end;
    end;
    if old.token then
      if FAULTY_R2 = 1 then
        pending[old.token_rng] := true;
        pending_before[old.token_rng] := old.token_before;
      else
        head.token := true;
        head.rng := old.token_rng;
        undefine head.slot;
        head.before := old.token_before;
        QueuePush(head);
      end;
    end;

    -- Allocation: fill state now, bank write at the next edge
    if accept then
      switch op
      case KEY:
        if occupancy[r] = 0 then
          slot_state[r][current[r]] := FILL;
          slot_tag[r][current[r]] := next_tag[r];
        end;
        wr.key := true;
        wr.rng := r;
        wr.slot := current[r];
        wr.pos := occupancy[r];
        wr.tag := next_tag[r];
        occupancy[r] := occupancy[r] + 1;
        if occupancy[r] = LINE then
          CloseInto(r);
        end;
      case FLUSH:
        if occupancy[r] > 0 then
          CloseInto(r);
        end;
        wr.token := true;
        wr.token_rng := r;
        wr.token_before := next_tag[r];
      case FLUSH_ALL:
        for q: Range do
          if occupancy[q] > 0 then
            CloseInto(q);
          end;
        end;
      end;
      held := false;
      undefine held_op;
      undefine held_rng;
    elsif op != NOP then
      held := true;
      held_op := op;
      held_rng := r;
    end;

    -- Credits from the merge unit
    if credit_in then
      at_merge := at_merge - 1;
      credits := credits + 1;
      withheld := 0;
    elsif at_merge > 0 then
      withheld := withheld + 1;
    else
      withheld := 0;
    end;
    if credits + at_merge + (rd_valid ? 1 : 0) + (ln_valid ? 1 : 0) != CREDITS then
      error "credits lost or made";
    end;

    progress := accept | issue | moving;
    if work & !progress then
      stalled := stalled + 1;
    else
      stalled := 0;
    end;

    if sent_line then
      ShiftTags(sent_range);
    end;
  end;
end;

-- PROPERTIES

invariant "pending work always progresses"
  stalled < STALL_LIMIT;
