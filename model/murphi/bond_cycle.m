const
  LANES: 2;
  WORDS: 3;             -- data blocks a stripe, 32 in the design
  TRAIN_BLOCKS: 1;      -- 64 in the design
  PAUSE_PERIOD: 5;      -- 33 in the design
  MARKER_PERIOD: 7;     -- 4,096 in the design
  FRAMES: 2;            -- unfinished frames one lane holds in the model
  QUEUE_DEPTH: 2;       -- prefetch queue after the read-data register
  READ_AHEAD: 3;        -- words read and not yet taken by DATA
  FLAG_FROM_WORDS: false;
  GRANT_BOUND: 5;       -- cycles from a complete stripe in every lane to HEADER

type
  lane_t: 0..LANES-1;
  index_t: 0..FRAMES*WORDS;
  count_t: 0..WORDS;
  command_t: enum { PAUSE, IDLE, TRAIN, AM, HEADER, DATA, TRAILER, AM_FIRST };
  link_t: enum { DOWN, TRAINING, RUNNING };

  entry_t: record
    valid: boolean;
    index: index_t;               -- word from the oldest frame's start
  end;

  lane_state_t: record
    -- write side as seen through the synchronisers
    frame_words: array [0..FRAMES-1] of count_t;
    frames: 0..FRAMES;
    readable: index_t;
    described: 0..FRAMES;

    -- bonding status
    granted: 0..FRAMES;           -- frames whose HEADER has reached the lane
    flag: boolean;                -- bond_stripe_ready
    command: command_t;           -- bond_cmd input register

    -- read pipeline
    fetched: index_t;
    macro: entry_t;
    read_data: entry_t;
    queue: array [0..QUEUE_DEPTH] of entry_t;
    queued: 0..QUEUE_DEPTH;
    in_stripe: boolean;
    sent_words: count_t;
  end;

var
  lane: array [lane_t] of lane_state_t;

  -- CONTROLLER
  seen_ready: array [lane_t] of boolean;
  seen_up: boolean;
  command: command_t;
  link: link_t;
  slot: 0..PAUSE_PERIOD-1;
  train_left: 0..TRAIN_BLOCKS;
  markers: boolean;
  since_marker: 1..MARKER_PERIOD;
  stripe_left: 0..WORDS+1;

  waited: 0..GRANT_BOUND;

-- LANE FUNCTIONS

function words_before(i: lane_t; frame: 0..FRAMES): index_t;
var
  total: index_t;
begin
  total := 0;
  for f := 0 to FRAMES-1 do
    if f < frame then
      total := total + lane[i].frame_words[f];
    end;
  end;
  return total;
end;

-- Frames whose descriptor and every word are readable.
function complete(i: lane_t): 0..FRAMES;
var
  done: 0..FRAMES;
begin
  done := 0;
  for f := 1 to FRAMES do
    if f <= lane[i].described & words_before(i, f) <= lane[i].readable then
      done := f;
    end;
  end;
  return done;
end;

-- Words written but not yet readable.
function hidden(i: lane_t): index_t;
begin
  return words_before(i, lane[i].frames) - lane[i].readable;
end;

-- The flag counts complete stripes not yet granted. FLAG_FROM_WORDS instead
-- raises it on a visible descriptor and a stripe's worth of readable words
-- not yet sent, for full frames only.
function stripes_ready(i: lane_t): boolean;
begin
  if FLAG_FROM_WORDS then
    if lane[i].in_stripe then
      return lane[i].readable - lane[i].sent_words >= WORDS & lane[i].described >= 2;
    end;
    return lane[i].readable >= WORDS & lane[i].described >= 1;
  end;
  return complete(i) > lane[i].granted;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.index;
end;

procedure shift_entry(var entry: entry_t; words: count_t);
begin
  if entry.valid then
    assert entry.index >= words "word of a finished stripe still queued";
    entry.index := entry.index - words;
  end;
end;

-- LANE EDGE

-- One clk_phy edge of lane i. arriving is the controller's command flop,
-- which the lane's input register takes at this edge.
procedure lane_edge(i: lane_t; arriving: command_t);
var
  pop: boolean;
  head: entry_t;
  to_queue: boolean;
  to_register: boolean;
  issue: boolean;
  held: 0..READ_AHEAD+QUEUE_DEPTH+2;
  retired: count_t;
  old_flag: boolean;
begin
  old_flag := stripes_ready(i);

  -- stripe count at the input register
  if arriving = HEADER then
    if complete(i) <= lane[i].granted then
      error "HEADER reaches a lane without a complete stripe";
    end;
  end;

  -- block of the registered command
  pop := false;
  retired := 0;
  switch lane[i].command
  case HEADER:
    assert !lane[i].in_stripe "HEADER inside a stripe";
    lane[i].in_stripe := true;
    lane[i].sent_words := 0;
  case DATA:
    assert lane[i].in_stripe "DATA outside a stripe";
    assert lane[i].sent_words < WORDS "DATA after the last word";
    if lane[i].sent_words < lane[i].frame_words[0] then
      pop := true;
      if QUEUE_DEPTH = 0 then
        head := lane[i].read_data;
      else
        head := lane[i].queue[0];
      end;
      if !head.valid then
        error "DATA finds no read word";
      end;
      if head.index != lane[i].sent_words then
        error "DATA sends the wrong word";
      end;
    end;
    lane[i].sent_words := lane[i].sent_words + 1;
  case TRAILER:
    assert lane[i].in_stripe "TRAILER outside a stripe";
    assert lane[i].sent_words = WORDS "TRAILER before the last word";
    retired := lane[i].frame_words[0];
  case IDLE, TRAIN, AM_FIRST:
    assert !lane[i].in_stripe "stripe broken off";
  else
  end;

  -- read pipeline
  if QUEUE_DEPTH = 0 then
    to_queue := false;
    to_register := lane[i].macro.valid & (!lane[i].read_data.valid | pop);
  else
    to_queue := lane[i].read_data.valid & lane[i].queued - (pop ? 1 : 0) < QUEUE_DEPTH;
    to_register := lane[i].macro.valid & (!lane[i].read_data.valid | to_queue);
  end;
  held := lane[i].queued + (lane[i].read_data.valid ? 1 : 0) + (lane[i].macro.valid ? 1 : 0) - (pop ? 1 : 0);
  issue := (!lane[i].macro.valid | to_register) & lane[i].fetched < lane[i].readable & held < READ_AHEAD;

  if pop & QUEUE_DEPTH > 0 then
    for k := 0 to QUEUE_DEPTH do
      if k < QUEUE_DEPTH then
        lane[i].queue[k] := lane[i].queue[k+1];
      end;
    end;
    clear_entry(lane[i].queue[QUEUE_DEPTH]);
    lane[i].queued := lane[i].queued - 1;
  end;
  if to_queue then
    lane[i].queue[lane[i].queued] := lane[i].read_data;
    lane[i].queued := lane[i].queued + 1;
  end;
  if to_register then
    lane[i].read_data := lane[i].macro;
  elsif to_queue | (pop & QUEUE_DEPTH = 0) then
    clear_entry(lane[i].read_data);
  end;
  if issue then
    lane[i].macro.valid := true;
    lane[i].macro.index := lane[i].fetched;
    lane[i].fetched := lane[i].fetched + 1;
  elsif to_register then
    clear_entry(lane[i].macro);
  end;

  -- stripe finished
  if retired > 0 | lane[i].command = TRAILER then
    for k := 0 to FRAMES-2 do
      if k+1 < lane[i].frames then
        lane[i].frame_words[k] := lane[i].frame_words[k+1];
      else
        undefine lane[i].frame_words[k];
      end;
    end;
    undefine lane[i].frame_words[FRAMES-1];
    lane[i].frames := lane[i].frames - 1;
    lane[i].described := lane[i].described - 1;
    lane[i].readable := lane[i].readable - retired;
    lane[i].fetched := lane[i].fetched - retired;
    lane[i].granted := lane[i].granted - 1;
    shift_entry(lane[i].macro, retired);
    shift_entry(lane[i].read_data, retired);
    for k := 0 to QUEUE_DEPTH do
      shift_entry(lane[i].queue[k], retired);
    end;
    lane[i].in_stripe := false;
    undefine lane[i].sent_words;
  end;

  if arriving = HEADER then
    lane[i].granted := lane[i].granted + 1;
  end;
  lane[i].command := arriving;
  lane[i].flag := old_flag;
end;

-- CONTROLLER

function link_up(): boolean;
begin
  return seen_up;
end;

function all_ready(): boolean;
begin
  for i: lane_t do
    if !seen_ready[i] then
      return false;
    end;
  end;
  return true;
end;

-- Decision of one cycle from the registered inputs.
procedure controller_edge();
var
  next: command_t;
begin
  if slot = PAUSE_PERIOD-1 then
    next := PAUSE;
  elsif markers & since_marker = MARKER_PERIOD then
    next := AM;
  elsif link = DOWN then
    next := IDLE;
    if link_up() then
      link := TRAINING;
      train_left := TRAIN_BLOCKS;
    end;
  elsif link = TRAINING & !link_up() then
    next := IDLE;
    link := DOWN;
    markers := false;
  elsif link = TRAINING & train_left > 0 then
    next := TRAIN;
    train_left := train_left - 1;
  elsif link = TRAINING & !markers then
    next := AM_FIRST;
    markers := true;
  elsif link = TRAINING then
    next := IDLE;
    link := RUNNING;
  elsif stripe_left > 0 then
    if stripe_left = 1 then
      next := TRAILER;
    else
      next := DATA;
    end;
    stripe_left := stripe_left - 1;
  elsif !link_up() then
    next := IDLE;
    link := DOWN;
    markers := false;
  elsif all_ready() then
    next := HEADER;
    stripe_left := WORDS + 1;
  else
    next := IDLE;
  end;

  if next = AM | next = AM_FIRST then
    since_marker := 1;
  elsif next != PAUSE & markers then
    since_marker := since_marker + 1;
  end;
  if !markers then
    undefine since_marker;
  end;
  if link != TRAINING then
    undefine train_left;
  end;
  if slot = PAUSE_PERIOD-1 then
    slot := 0;
  else
    slot := slot + 1;
  end;
  command := next;
end;

-- CLOCK

-- The packer writes every lane in the same clk_core cycle, so the lanes'
-- synchronised write pointers differ by at most one word.
function skew_ok(word0: boolean; word1: boolean): boolean;
var
  behind0: index_t;
  behind1: index_t;
begin
  behind0 := hidden(0) - (word0 ? 1 : 0);
  behind1 := hidden(1) - (word1 ? 1 : 0);
  return behind0 <= behind1 + 1 & behind1 <= behind0 + 1;
end;

-- Inputs of one cycle: a word becomes readable in each lane, the oldest
-- hidden descriptor becomes readable in every lane, the packer closes a frame (lane 0's word count, and lane 1 one word
-- short or not), and the link's status (LINK_ENABLE with every phy_ready).
ruleset word0: boolean; word1: boolean; described: boolean;
        close: 0..WORDS; short: boolean; up: boolean do
  rule "clk_phy edge"
    (word0 -> lane[0].readable < words_before(0, lane[0].frames)) &
    (word1 -> lane[1].readable < words_before(1, lane[1].frames)) &
    (described -> lane[0].described < lane[0].frames) &
    (close > 0 -> forall i: lane_t do lane[i].frames < FRAMES endforall) &
    (close = 0 | close = 1 | close = WORDS) &
    (close = 0 -> !short) &
    skew_ok(word0, word1)
  ==>
  var
    arriving: command_t;
    can_grant: boolean;
  begin
    -- grant bound
    can_grant := link = RUNNING & stripe_left = 0 & seen_up & up;
    for i: lane_t do
      if complete(i) <= lane[i].granted then
        can_grant := false;
      end;
    end;

    -- controller input registers and command flop
    arriving := command;
    controller_edge();
    for i: lane_t do
      lane_edge(i, arriving);
    end;
    for i: lane_t do
      seen_ready[i] := lane[i].flag;
    end;
    seen_up := up;

    if can_grant then
      if isundefined(waited) then
        waited := 1;
      else
        assert waited < GRANT_BOUND "complete stripe waits too long";
        waited := waited + 1;
      end;
    else
      undefine waited;
    end;

    -- write side
    if word0 then
      lane[0].readable := lane[0].readable + 1;
    end;
    if word1 then
      lane[1].readable := lane[1].readable + 1;
    end;
    if described then
      for i: lane_t do
        lane[i].described := lane[i].described + 1;
      end;
    end;
    if close > 0 then
      lane[0].frame_words[lane[0].frames] := close;
      lane[0].frames := lane[0].frames + 1;
      lane[1].frame_words[lane[1].frames] := close - (short ? 1 : 0);
      lane[1].frames := lane[1].frames + 1;
    end;
  end;
end;

-- RESET

startstate "data-path reset"
begin
  for i: lane_t do
    undefine lane[i].frame_words;
    lane[i].frames := 0;
    lane[i].readable := 0;
    lane[i].described := 0;
    lane[i].granted := 0;
    lane[i].flag := false;
    lane[i].command := PAUSE;
    lane[i].fetched := 0;
    clear_entry(lane[i].macro);
    clear_entry(lane[i].read_data);
    for k := 0 to QUEUE_DEPTH do
      clear_entry(lane[i].queue[k]);
    end;
    lane[i].queued := 0;
    lane[i].in_stripe := false;
    undefine lane[i].sent_words;
    seen_ready[i] := false;
  end;
  seen_up := false;
  command := PAUSE;
  link := DOWN;
  slot := 0;
  undefine train_left;
  markers := false;
  undefine since_marker;
  stripe_left := 0;
  undefine waited;
end;

-- PROPERTIES

invariant "lanes grant together"
  forall i: lane_t do
    lane[i].granted = lane[0].granted & lane[i].in_stripe = lane[0].in_stripe
  endforall;

invariant "no read past the readable words"
  forall i: lane_t do
    lane[i].fetched <= lane[i].readable
  endforall;

