-- SIZES AND FAULT SWITCHES
const
  LANES: 2;
  RANGES: 2;
  CREDITS: 2;                   -- merge entries per lane
  BLOCKS: 3;
  BEATS: 2;                     -- most beats of a split block
  LINE: 2;                      -- entries of a line
  SLICE_DEPTH: 2;
  LANE_DEPTH: 4;                -- closed lines and tokens waiting in a lane
  DESC_DEPTH: 2;
  FAULTY_R1: 0;                 -- 1 pops the tokens when the descriptor enters its output register

type
  Lane: 0..LANES-1;
  Range: 0..RANGES-1;
  Block: 0..BLOCKS-1;
  BlockCount: 0..BLOCKS;
  BeatCount: 0..BEATS;
  Entries: 0..LINE;
  Position: 0..LINE-1;
  Credit: 0..CREDITS;

  Op: enum { KEYS, FLUSH_RANGE, FLUSH_ALL };
  Command: record
    op: Op;
    rng: Range;
    blk: Block;
  end;

  Item: record                  -- a line or a token on the line link
    token: boolean;
    rng: Range;
    count: Entries;
    blk: array [Position] of Block;
  end;

  Descriptor: record
    blk: Block;
    rng: Range;
  end;

  SliceFifo: record
    count: 0..SLICE_DEPTH;
    slot: array [0..SLICE_DEPTH-1] of Command;
  end;

  ItemQueue: record
    count: 0..LANE_DEPTH;
    slot: array [0..LANE_DEPTH-1] of Item;
  end;

  MergeFifo: record
    count: Credit;
    slot: array [0..CREDITS-1] of Item;
  end;

  DescQueue: record
    count: 0..DESC_DEPTH;
    slot: array [0..DESC_DEPTH-1] of Descriptor;
  end;

var
  -- SLICER
  next_block: BlockCount;
  in_split: boolean;
  beats_sent: BeatCount;
  flush_all_sent: boolean;

  -- LANES
  slice: array [Lane] of SliceFifo;
  filling: array [Lane] of array [Range] of Item;
  waiting: array [Lane] of ItemQueue;
  credits: array [Lane] of Credit;

  credit_return: array [Lane] of Credit;

  -- MERGE UNIT
  fifo: array [Lane] of MergeFifo;
  round_robin: Lane;
  line_valid: boolean;
  line_out: Item;
  line_lane: Lane;
  desc_queue: DescQueue;
  desc_valid: boolean;
  desc_out: Descriptor;

  -- SCOREBOARD
  bypassed: array [Block] of boolean;
  bypass_range: array [Block] of Range;
  desc_done: array [Block] of boolean;
  sent: array [Block] of array [Lane] of array [Range] of BeatCount;
  delivered: array [Block] of array [Lane] of array [Range] of BeatCount;

-- QUEUE HELPERS

procedure SlicePush(l: Lane; op: Op; r: Range; b: Block);
begin
  assert slice[l].count < SLICE_DEPTH "slice command without a credit";
  slice[l].slot[slice[l].count].op := op;
  slice[l].slot[slice[l].count].rng := r;
  slice[l].slot[slice[l].count].blk := b;
  slice[l].count := slice[l].count + 1;
end;

procedure SlicePop(l: Lane);
begin
  for i: 0..SLICE_DEPTH-1 do
    if i + 1 < SLICE_DEPTH then
      slice[l].slot[i] := slice[l].slot[i+1];
    end;
  end;
  undefine slice[l].slot[SLICE_DEPTH-1];
  slice[l].count := slice[l].count - 1;
end;

procedure WaitPush(l: Lane; item: Item);
begin
  assert waiting[l].count < LANE_DEPTH "lane queue overflow";
  waiting[l].slot[waiting[l].count] := item;
  waiting[l].count := waiting[l].count + 1;
end;

procedure WaitPop(l: Lane);
begin
  for i: 0..LANE_DEPTH-2 do
    waiting[l].slot[i] := waiting[l].slot[i+1];
  end;
  undefine waiting[l].slot[LANE_DEPTH-1];
  waiting[l].count := waiting[l].count - 1;
end;

procedure ItemPush(var q: MergeFifo; item: Item);
begin
  q.slot[q.count] := item;
  q.count := q.count + 1;
end;

procedure ItemPop(var q: MergeFifo);
begin
  for i: 0..CREDITS-2 do
    q.slot[i] := q.slot[i+1];
  end;
  undefine q.slot[CREDITS-1];
  q.count := q.count - 1;
end;

procedure DescPop();
begin
  for i: 0..DESC_DEPTH-2 do
    desc_queue.slot[i] := desc_queue.slot[i+1];
  end;
  undefine desc_queue.slot[DESC_DEPTH-1];
  desc_queue.count := desc_queue.count - 1;
end;

-- LANE ACTIONS

procedure CloseLine(l: Lane; r: Range);
begin
  if filling[l][r].count > 0 then
    WaitPush(l, filling[l][r]);
    filling[l][r].count := 0;
    undefine filling[l][r].blk;
  end;
end;

procedure FreeMergeEntry(l: Lane);
begin
  ItemPop(fifo[l]);
  credit_return[l] := credit_return[l] + 1;
end;

procedure PopTokens();
begin
  for l: Lane do
    if fifo[l].count = 0 | !fifo[l].slot[0].token then
      error "tokens popped without a token at a FIFO head";
    end;
    FreeMergeEntry(l);
  end;
end;

function Room(op: Op): 0..RANGES+1;
begin
  switch op
  case KEYS:
    return 1;
  case FLUSH_RANGE:
    return 2;
  else
    return RANGES;
  end;
end;

function AllSlicesFree(): boolean;
begin
  for l: Lane do
    if slice[l].count = SLICE_DEPTH then
      return false;
    end;
  end;
  return true;
end;

function AllTokensAtHead(): boolean;
begin
  for l: Lane do
    if fifo[l].count = 0 | !fifo[l].slot[0].token then
      return false;
    end;
  end;
  return true;
end;

function Quiet(): boolean;
begin
  if next_block < BLOCKS | in_split | !flush_all_sent | line_valid | desc_valid | desc_queue.count > 0 then
    return false;
  end;
  for l: Lane do
    if slice[l].count > 0 | waiting[l].count > 0 | fifo[l].count > 0 | credit_return[l] > 0 then
      return false;
    end;
    for r: Range do
      if filling[l][r].count > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  next_block := 0;
  in_split := false;
  beats_sent := 0;
  flush_all_sent := false;
  for l: Lane do
    slice[l].count := 0;
    undefine slice[l].slot;
    for r: Range do
      filling[l][r].token := false;
      filling[l][r].rng := r;
      filling[l][r].count := 0;
      undefine filling[l][r].blk;
    end;
    waiting[l].count := 0;
    undefine waiting[l].slot;
    credits[l] := CREDITS;
    credit_return[l] := 0;
    fifo[l].count := 0;
    undefine fifo[l].slot;
  end;
  round_robin := 0;
  line_valid := false;
  undefine line_out;
  undefine line_lane;
  desc_queue.count := 0;
  undefine desc_queue.slot;
  desc_valid := false;
  undefine desc_out;
  for b: Block do
    bypassed[b] := false;
    undefine bypass_range[b];
    desc_done[b] := false;
    for l: Lane do
      for r: Range do
        sent[b][l][r] := 0;
        delivered[b][l][r] := 0;
      end;
    end;
  end;
end;

-- SLICER

ruleset r0: Range; r1: Range; last: boolean do
  rule "slicer sends a beat of a split block"
    next_block < BLOCKS & (in_split | beats_sent = 0) & AllSlicesFree()
  ==>
  begin
    in_split := true;
    SlicePush(0, KEYS, r0, next_block);
    SlicePush(1, KEYS, r1, next_block);
    sent[next_block][0][r0] := sent[next_block][0][r0] + 1;
    sent[next_block][1][r1] := sent[next_block][1][r1] + 1;
    beats_sent := beats_sent + 1;
    if last | beats_sent = BEATS then
      in_split := false;
      beats_sent := 0;
      next_block := next_block + 1;
    end;
  end;
end;

ruleset r: Range do
  rule "slicer ends a bypassed block"
    next_block < BLOCKS & !in_split & AllSlicesFree() & desc_queue.count < DESC_DEPTH
  ==>
  begin
    for l: Lane do
      SlicePush(l, FLUSH_RANGE, r, next_block);
    end;
    desc_queue.slot[desc_queue.count].blk := next_block;
    desc_queue.slot[desc_queue.count].rng := r;
    desc_queue.count := desc_queue.count + 1;
    bypassed[next_block] := true;
    bypass_range[next_block] := r;
    next_block := next_block + 1;
  end;
end;

rule "slicer sends the final flush"
  next_block = BLOCKS & !in_split & !flush_all_sent & AllSlicesFree()
==>
begin
  for l: Lane do
    SlicePush(l, FLUSH_ALL, 0, BLOCKS-1);
  end;
  flush_all_sent := true;
end;

-- LANES

ruleset l: Lane do
  rule "lane takes a slice command"
    slice[l].count > 0 & waiting[l].count + Room(slice[l].slot[0].op) <= LANE_DEPTH
  ==>
  var
    command: Command;
    token: Item;
  begin
    command := slice[l].slot[0];
    SlicePop(l);
    switch command.op
    case KEYS:
      filling[l][command.rng].blk[filling[l][command.rng].count] := command.blk;
      filling[l][command.rng].count := filling[l][command.rng].count + 1;
      if filling[l][command.rng].count = LINE then
        CloseLine(l, command.rng);
      end;
    case FLUSH_RANGE:
      CloseLine(l, command.rng);
      token.token := true;
      token.rng := command.rng;
      token.count := 0;
      undefine token.blk;
      WaitPush(l, token);
    case FLUSH_ALL:
      for r: Range do
        CloseLine(l, r);
      end;
    end;
  end;

  rule "lane sends an item with a credit"
    waiting[l].count > 0 & credits[l] > 0
  ==>
  begin
    if fifo[l].count = CREDITS then
      error "item arrived at a full merge FIFO";
    end;
    ItemPush(fifo[l], waiting[l].slot[0]);
    WaitPop(l);
    credits[l] := credits[l] - 1;
  end;

  rule "lane receives a credit"
    credit_return[l] > 0
  ==>
  begin
    if credits[l] = CREDITS then
      error "credit returned to a lane that holds every credit";
    end;
    credit_return[l] := credit_return[l] - 1;
    credits[l] := credits[l] + 1;
  end;
end;

rule "merge loads the line output register"
  !line_valid & exists l: Lane do fifo[l].count > 0 & !fifo[l].slot[0].token endexists
==>
var
  pick: Lane;
  found: boolean;
begin
  found := false;
  for step: Lane do
    pick := (round_robin + step) % LANES;
    if !found & fifo[pick].count > 0 & !fifo[pick].slot[0].token then
      found := true;
      line_valid := true;
      line_out := fifo[pick].slot[0];
      line_lane := pick;
      FreeMergeEntry(pick);
      round_robin := (pick + 1) % LANES;
    end;
  end;
end;

rule "line port transfer"
  line_valid
==>
var
  b: Block;
begin
  for p: Position do
    if p < line_out.count then
      b := line_out.blk[p];
      for d: Block do
        if d < b & bypassed[d] & bypass_range[d] = line_out.rng & !desc_done[d] then
          error "line of a later block left before the descriptor of its range";
        end;
      end;
      if delivered[b][line_lane][line_out.rng] = sent[b][line_lane][line_out.rng] then
        error "entry delivered twice";
      end;
      delivered[b][line_lane][line_out.rng] := delivered[b][line_lane][line_out.rng] + 1;
    end;
  end;
  line_valid := false;
  undefine line_out;
  undefine line_lane;
end;

rule "merge offers a descriptor"
  !desc_valid & desc_queue.count > 0 & !line_valid & AllTokensAtHead()
==>
begin
  desc_out := desc_queue.slot[0];
  DescPop();
  for l: Lane do
    if fifo[l].slot[0].rng != desc_out.rng then
      error "token of another range at a FIFO head";
    end;
  end;
  for b: Block do
    for l: Lane do
      if b < desc_out.blk & delivered[b][l][desc_out.rng] != sent[b][l][desc_out.rng] then
        error "descriptor offered before an earlier line of its range left";
      end;
    end;
  end;
  desc_valid := true;
  if FAULTY_R1 = 1 then
    PopTokens();
  end;
end;

rule "bypass port transfer"
  desc_valid
==>
begin
  for d: Block do
    if d < desc_out.blk & bypassed[d] & !desc_done[d] then
      error "descriptors out of block order";
    end;
  end;
  desc_done[desc_out.blk] := true;
  if FAULTY_R1 = 0 then
    PopTokens();
  end;
  desc_valid := false;
  undefine desc_out;
end;

rule "stream finished"
  Quiet()
==>
begin
end;

-- PROPERTIES

invariant "credits stay within zero to two"
  forall l: Lane do
    credits[l] + fifo[l].count + credit_return[l] = CREDITS
  endforall;

invariant "every entry and descriptor leaves"
  Quiet() ->
    forall b: Block do
      (bypassed[b] -> desc_done[b]) &
      forall l: Lane do forall r: Range do delivered[b][l][r] = sent[b][l][r] endforall endforall
    endforall;
