const
  LANES: 2;
  DATA_BLOCKS: 2;       -- 32 in the design
  TRAIN_BLOCKS: 2;      -- 64 in the design
  PAUSE_PERIOD: 4;      -- 33 in the design
  MARKER_PERIOD: 5;     -- 4,096 in the design
  STATUS_LAG: 3;        -- commands issued before a status message must arrive
  LANE_STRIPES: 2;      -- stripes one lane buffer holds in the model
  IDS: 2;               -- stripe numbers modulo this

type
  lane_t: 0..LANES-1;
  id_t: 0..IDS-1;
  command_t: enum { PAUSE, IDLE, TRAIN, AM, HEADER, DATA, TRAILER, AM_FIRST };
  link_t: enum { DOWN, TRAINING, RUNNING };
  receiver_t: enum { UNLOCKED, TRAINED, MARKED, LOCKED };
  status_t: enum { STRIPE_STATUS, PHY_STATUS };

  -- Status is a level, so a message carries the lane's present value and
  -- a newer change joins one not yet delivered. Only the stripe status has
  -- a bounded delay, because the phy status orders nothing.
  message_t: record
    pending: boolean;
    age: 0..STATUS_LAG;           -- commands since the oldest change
  end;

  lane_state_t: record
    stored: 0..LANE_STRIPES;      -- written, not finished
    complete: 0..LANE_STRIPES;    -- readable on the read side, not sent
    oldest: id_t;                 -- oldest unfinished stripe
    in_stripe: boolean;
    data_sent: 0..DATA_BLOCKS;
    phy_ready: boolean;
    status: array [status_t] of message_t;
  end;

  block_t: record
    kind: command_t;
    id: id_t;
    index: 0..DATA_BLOCKS;
  end;

var
  -- CONTROLLER
  link: link_t;
  slot: 0..PAUSE_PERIOD-1;
  train_left: 0..TRAIN_BLOCKS;
  markers: boolean;
  since_marker: 1..MARKER_PERIOD;
  stripe_left: 0..DATA_BLOCKS+1;
  seen_stripe: array [lane_t] of boolean;
  seen_phy: array [lane_t] of boolean;

  -- ENVIRONMENT
  link_enable: boolean;
  settings_valid: boolean;

  -- LANES
  lane: array [lane_t] of lane_state_t;

  -- FAR END
  receiver: receiver_t;
  train_seen: 0..TRAIN_BLOCKS;
  marker_distance: 1..MARKER_PERIOD;

-- FUNCTIONS

function link_up(): boolean;
begin
  if !link_enable then
    return false;
  end;
  for i: lane_t do
    if !seen_phy[i] then
      return false;
    end;
  end;
  return true;
end;

function all_stripes_ready(): boolean;
begin
  for i: lane_t do
    if !seen_stripe[i] then
      return false;
    end;
  end;
  return true;
end;

function status_overdue(): boolean;
begin
  for i: lane_t do
    for k: status_t do
      if lane[i].status[k].pending & k = STRIPE_STATUS & lane[i].status[k].age = STATUS_LAG then
        return true;
      end;
    end;
  end;
  return false;
end;

function status_value(i: lane_t; kind: status_t): boolean;
begin
  if kind = STRIPE_STATUS then
    return lane[i].complete > 0;
  end;
  return lane[i].phy_ready;
end;

function seen_value(i: lane_t; kind: status_t): boolean;
begin
  if kind = STRIPE_STATUS then
    return seen_stripe[i];
  end;
  return seen_phy[i];
end;

-- A change that returns to the value the controller holds cancels itself.
procedure send_status(i: lane_t; kind: status_t);
begin
  if status_value(i, kind) = seen_value(i, kind) then
    lane[i].status[kind].pending := false;
    undefine lane[i].status[kind].age;
  elsif !lane[i].status[kind].pending then
    lane[i].status[kind].pending := true;
    if kind = STRIPE_STATUS then
      lane[i].status[kind].age := 0;
    end;
  end;
end;

-- Each lane's block in a slot must match lane 0's block.
procedure compare_block(var first: block_t; kind: command_t; id: id_t; index: 0..DATA_BLOCKS);
begin
  if isundefined(first.kind) then
    first.kind := kind;
    first.id := id;
    first.index := index;
  else
    assert first.kind = kind "lanes send different blocks";
    assert first.id = id "lanes send different stripes";
    assert first.index = index "lanes send different words";
  end;
end;

-- FAR END

-- A marker that does not come when due means that the link went down, so
-- the far end must see training again before the next stripe.
procedure receive(kind: command_t);
begin
  if kind = PAUSE then
    return;
  end;

  if receiver = MARKED | receiver = LOCKED then
    if kind = AM then
      assert marker_distance = MARKER_PERIOD "marker out of place";
    elsif marker_distance = MARKER_PERIOD then
      assert kind = IDLE | kind = TRAIN "marker missing while running";
      receiver := UNLOCKED;
      train_seen := 0;
      undefine marker_distance;
    end;
  end;

  switch kind
  case TRAIN:
    if receiver = TRAINED then
      error "training too long";
    end;
    if receiver != UNLOCKED then
      train_seen := 0;
      undefine marker_distance;
    end;
    receiver := UNLOCKED;
    train_seen := train_seen + 1;
    if train_seen = TRAIN_BLOCKS then
      receiver := TRAINED;
    end;
  case AM_FIRST:
    assert receiver = TRAINED "first marker without full training";
    receiver := MARKED;
    train_seen := 0;
    marker_distance := 1;
  case AM:
    assert receiver = MARKED | receiver = LOCKED "marker before training";
    marker_distance := 1;
  case IDLE:
    if receiver = MARKED then
      receiver := LOCKED;
    elsif receiver = TRAINED | receiver = UNLOCKED then
      receiver := UNLOCKED;
      train_seen := 0;
    end;
  case HEADER, DATA, TRAILER:
    assert receiver = LOCKED "stripe before the far end is locked";
  end;

  if kind != AM & kind != AM_FIRST then
    if receiver = MARKED | receiver = LOCKED then
      marker_distance := marker_distance + 1;
    end;
  end;
end;

-- LANES

-- A lane's reply to a command. Commands that its state does not expect
-- are errors.
procedure take_command(i: lane_t; command: command_t; var first: block_t);
begin
  switch command
  case PAUSE, AM:
    compare_block(first, command, 0, 0);
  case IDLE, TRAIN, AM_FIRST:
    if lane[i].in_stripe then
      error "unexpected IDLE, TRAIN or AM_FIRST inside a stripe";
    end;
    compare_block(first, command, 0, 0);
  case HEADER:
    if lane[i].in_stripe then
      error "unexpected HEADER inside a stripe";
    end;
    if lane[i].complete = 0 then
      error "unexpected HEADER without a complete stripe";
    end;
    compare_block(first, HEADER, lane[i].oldest, 0);
    lane[i].in_stripe := true;
    lane[i].data_sent := 0;
    lane[i].complete := lane[i].complete - 1;
    send_status(i, STRIPE_STATUS);
  case DATA:
    if !lane[i].in_stripe then
      error "unexpected DATA outside a stripe";
    end;
    if lane[i].data_sent = DATA_BLOCKS then
      error "unexpected DATA after the last word";
    end;
    compare_block(first, DATA, lane[i].oldest, lane[i].data_sent);
    lane[i].data_sent := lane[i].data_sent + 1;
  case TRAILER:
    if !lane[i].in_stripe then
      error "unexpected TRAILER outside a stripe";
    end;
    if lane[i].data_sent != DATA_BLOCKS then
      error "unexpected TRAILER before the last word";
    end;
    compare_block(first, TRAILER, lane[i].oldest, DATA_BLOCKS);
    lane[i].in_stripe := false;
    undefine lane[i].data_sent;
    lane[i].stored := lane[i].stored - 1;
    lane[i].oldest := (lane[i].oldest + 1) % IDS;
  end;
end;

-- CONTROLLER

-- Time moves on only while no status message is overdue.
rule "controller issues a command"
  !status_overdue()
==>
var
  command: command_t;
  first: block_t;
begin
  if slot = PAUSE_PERIOD-1 then
    command := PAUSE;
  elsif markers & since_marker = MARKER_PERIOD then
    command := AM;
  elsif link = DOWN then
    command := IDLE;
    if link_up() & settings_valid then
      link := TRAINING;
      train_left := TRAIN_BLOCKS;
    end;
  elsif link = TRAINING & !link_up() then
    command := IDLE;
    link := DOWN;
    markers := false;
  elsif link = TRAINING & train_left > 0 then
    command := TRAIN;
    train_left := train_left - 1;
  elsif link = TRAINING & !markers then
    command := AM_FIRST;
    markers := true;
  elsif link = TRAINING then
    command := IDLE;
    link := RUNNING;
  elsif stripe_left > 0 then
    if stripe_left = 1 then
      command := TRAILER;
    else
      command := DATA;
    end;
    stripe_left := stripe_left - 1;
  elsif !link_up() then
    command := IDLE;
    link := DOWN;
    markers := false;
  elsif all_stripes_ready() then
    command := HEADER;
    stripe_left := DATA_BLOCKS + 1;
  else
    command := IDLE;
  end;

  if command = AM | command = AM_FIRST then
    since_marker := 1;
  elsif command != PAUSE & markers then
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

  receive(command);

  for i: lane_t do
    for k: status_t do
      if lane[i].status[k].pending & k = STRIPE_STATUS then
        lane[i].status[k].age := lane[i].status[k].age + 1;
      end;
    end;
  end;

  undefine first;
  for i: lane_t do
    take_command(i, command, first);
  end;
end;

ruleset i: lane_t; k: status_t do
  rule "controller takes a status message"
    lane[i].status[k].pending
  ==>
  begin
    if k = STRIPE_STATUS then
      seen_stripe[i] := lane[i].complete > 0;
    else
      seen_phy[i] := lane[i].phy_ready;
    end;
    lane[i].status[k].pending := false;
    undefine lane[i].status[k].age;
  end;
end;

-- LANE EVENTS

ruleset i: lane_t do
  rule "stripe becomes complete in a lane"
    lane[i].complete + (lane[i].in_stripe ? 1 : 0) < lane[i].stored
  ==>
  begin
    lane[i].complete := lane[i].complete + 1;
    send_status(i, STRIPE_STATUS);
  end;

  rule "phy_ready changes"
    true
  ==>
  begin
    lane[i].phy_ready := !lane[i].phy_ready;
    send_status(i, PHY_STATUS);
  end;
end;

-- ENVIRONMENT

rule "packer writes a frame to every lane"
  forall i: lane_t do lane[i].stored < LANE_STRIPES endforall
==>
begin
  for i: lane_t do
    lane[i].stored := lane[i].stored + 1;
  end;
end;

rule "LINK_ENABLE changes"
  true
==>
begin
  link_enable := !link_enable;
end;

rule "settings arrive"
  !settings_valid
==>
begin
  settings_valid := true;
end;

-- RESET

startstate "data-path reset"
begin
  link := DOWN;
  slot := 0;
  undefine train_left;
  markers := false;
  undefine since_marker;
  stripe_left := 0;
  for i: lane_t do
    seen_stripe[i] := false;
    seen_phy[i] := false;
    lane[i].stored := 0;
    lane[i].complete := 0;
    lane[i].oldest := 0;
    lane[i].in_stripe := false;
    undefine lane[i].data_sent;
    lane[i].phy_ready := false;
    for k: status_t do
      lane[i].status[k].pending := false;
      undefine lane[i].status[k].age;
    end;
  end;

  link_enable := true;
  settings_valid := false;
  receiver := UNLOCKED;
  train_seen := 0;
  undefine marker_distance;
end;

-- PROPERTIES

-- Between commands every lane holds the same stripes at the same point.
invariant "lanes in lockstep"
  forall i: lane_t do
    lane[i].stored = lane[0].stored &
    lane[i].oldest = lane[0].oldest &
    lane[i].in_stripe = lane[0].in_stripe &
    (lane[i].in_stripe -> lane[i].data_sent = lane[0].data_sent)
  endforall;

invariant "stripe only while running"
  stripe_left > 0 -> link = RUNNING;

invariant "view follows the lane once delivered"
  forall i: lane_t do
    forall k: status_t do
      !lane[i].status[k].pending -> seen_value(i, k) = status_value(i, k)
    endforall
  endforall;

liveness "every stored stripe can be sent"
  forall i: lane_t do lane[i].stored = 0 endforall;

liveness "link can reach running"
  link = RUNNING;
