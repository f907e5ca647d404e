-- Sketch row against the PHY's fixed read latency, one half-cycle slot per step

const
  ADDRESSES: 2;
  TAGS: 4;
  COUNT_MAX: 2;
  LENGTH: 1;

  -- Read command to write command, in slots. Twelve half cycles of PHY
  -- latency plus the hops in the block are scaled to three, so the window
  -- holds the three updates before the returning op.
  LATENCY: 3;

  -- Each variant below must fail
  ORIGINAL_HOLD: false;
  STARTUP_AS_SCRUB: false;
  TAG_CHECK_READ_ONLY: false;

type
  address: 0..ADDRESSES-1;
  tag: 0..TAGS-1;
  count: 0..COUNT_MAX;
  age: 1..LATENCY;
  clear_count: 0..TAGS-1;
  epoch_distance: 0..LATENCY+1;
  op_kind: enum { KEY, SCRUB, STARTUP };

  -- A tag is kept as the clears since its epoch, mod TAGS, so states that
  -- differ only in the epoch number are one state. A count is current for an
  -- op when the two tags are equal.
  cell: record
    value: count;
    stamp: tag;
  end;

  -- Issued, waiting for its read data
  issued: record
    valid: boolean;
    kind: op_kind;
    addr: address;
    stamp: tag;
    data: cell;
  end;

  -- Updated, its write pending for the ops issued after it
  written: record
    valid: boolean;
    addr: address;
    stamp: tag;
    value: count;
  end;

var
  memory: array [address] of cell;
  flight: array [age] of issued;
  window: array [age] of written;
  clear_pending: boolean;
  startup_pending: boolean;
  startup_busy: boolean;
  startup_address: address;
  scrub_address: address;
  pass_running: boolean;
  pass_age: clear_count;
  scrub_age: clear_count;
  finish_age: clear_count;

  -- Sequential model, applied in issue order as the ops update
  reference: array [address] of count;
  reference_epoch: epoch_distance;

-- Helpers

function later(c: clear_count): clear_count;
begin
  if c = TAGS-1 then return c; else return c + 1; end;
end;

function add_length(c: count): count;
begin
  if c + LENGTH > COUNT_MAX then return COUNT_MAX; else return c + LENGTH; end;
end;

function smaller(a: count; b: count): count;
begin
  if a < b then return a; else return b; end;
end;

function larger(a: count; b: count): count;
begin
  if a > b then return a; else return b; end;
end;

function clear_allowed(): boolean;
begin
  if ORIGINAL_HOLD then
    return finish_age <= TAGS-2;
  else
    return scrub_age <= TAGS-2;
  end;
end;

procedure empty_issued(var o: issued);
begin
  undefine o;
  o.valid := false;
end;

procedure empty_written(var w: written);
begin
  undefine w;
  w.valid := false;
end;

procedure advance_tags();
begin
  for a: address do
    memory[a].stamp := (memory[a].stamp + 1) % TAGS;
  end;
  for k: age do
    if flight[k].valid then
      flight[k].stamp := (flight[k].stamp + 1) % TAGS;
      if !isundefined(flight[k].data.stamp) then
        flight[k].data.stamp := (flight[k].data.stamp + 1) % TAGS;
      end;
    end;
    if window[k].valid then
      window[k].stamp := (window[k].stamp + 1) % TAGS;
    end;
  end;
  if reference_epoch < LATENCY+1 then
    reference_epoch := reference_epoch + 1;
  end;
end;

-- Slot start: a start-up pass, else a clear that is no longer held

procedure control();
begin
  if startup_pending & !startup_busy then
    startup_pending := false;
    startup_busy := true;
    startup_address := 0;
  elsif clear_pending & !startup_busy & clear_allowed() then
    clear_pending := false;
    advance_tags();
    if pass_running then
      pass_age := later(pass_age);
    end;
    scrub_age := later(scrub_age);
    if ORIGINAL_HOLD then
      finish_age := later(finish_age);
    end;
  end;
end;

-- Issue and read command

procedure issue(key: boolean; key_address: address);
var o: issued;
begin
  empty_issued(o);
  o.valid := true;
  o.stamp := 0;

  if startup_busy then
    o.kind := STARTUP;
    o.addr := startup_address;
    if startup_address = ADDRESSES-1 then
      startup_busy := false;
      undefine startup_address;
      scrub_address := 0;
      pass_running := false;
      undefine pass_age;
      scrub_age := 0;
      if ORIGINAL_HOLD then
        finish_age := 0;
      end;
    else
      startup_address := startup_address + 1;
    end;

  elsif key then
    o.kind := KEY;
    o.addr := key_address;

  else
    -- A scrub pass starts at address 0 and completes at the last address
    o.kind := SCRUB;
    o.addr := scrub_address;
    if scrub_address = 0 then
      pass_running := true;
      pass_age := 0;
    end;
    if scrub_address = ADDRESSES-1 & pass_running then
      pass_running := false;
      scrub_age := pass_age;
      undefine pass_age;
      if ORIGINAL_HOLD then
        finish_age := 0;
      end;
    end;
    scrub_address := (scrub_address + 1) % ADDRESSES;
  end;

  if o.kind != STARTUP | STARTUP_AS_SCRUB then
    o.data := memory[o.addr];
  end;

  for k := LATENCY to 2 by -1 do
    flight[k] := flight[k-1];
  end;
  flight[1] := o;
end;

-- Update of the op whose data returns now: the newest pending write to its
-- address, then the tag check on the merged count

procedure update(o: issued; other: count);
var w: written;
var current: count;
var expected: count;
var estimate: count;
var hit: boolean;
var source: cell;
begin
  -- Sequential model
  if o.stamp < reference_epoch then
    for a: address do reference[a] := 0; end;
    reference_epoch := o.stamp;
  end;
  expected := reference[o.addr];

  if o.kind = STARTUP & !STARTUP_AS_SCRUB then
    current := 0;
  else
    hit := false;
    for k := 1 to LATENCY do
      if !hit & window[k].valid & window[k].addr = o.addr then
        hit := true;
        source.value := window[k].value;
        source.stamp := window[k].stamp;
      end;
    end;
    if !hit then
      source := o.data;
    end;

    if source.stamp = o.stamp | (TAG_CHECK_READ_ONLY & hit) then
      current := source.value;
    else
      current := 0;
    end;

    cover hit & o.kind = KEY & source.stamp != o.stamp & source.value != 0
      "pending count of an older epoch zeroed by its tag";
    cover !hit & o.kind = KEY & o.data.stamp = (o.stamp + 1) % TAGS & o.data.value != 0
      "stale count one tag short of a wrap zeroed";
  end;

  empty_written(w);
  w.valid := true;
  w.stamp := o.stamp;
  w.addr := o.addr;

  switch o.kind
    case KEY:
      assert current = expected "count read as current equals the sequential model";
      estimate := add_length(smaller(current, other));
      assert estimate = add_length(smaller(expected, other)) "estimate equals the sequential model";
      cover estimate = COUNT_MAX & current = COUNT_MAX "estimate saturates";
      w.value := larger(current, estimate);
      reference[o.addr] := larger(expected, estimate);
    case SCRUB:
      assert current = expected "count kept by the scrub equals the sequential model";
      w.value := current;
    case STARTUP:
      w.value := current;
      reference[o.addr] := 0;
  endswitch;

  memory[o.addr].value := w.value;
  memory[o.addr].stamp := w.stamp;

  for k := LATENCY to 2 by -1 do
    window[k] := window[k-1];
  end;
  window[1] := w;
end;

-- After core reset the row holds anything and software asks for a start-up pass

ruleset first: count; first_tag: tag; second: count; second_tag: tag do
  startstate "reset"
  begin
    memory[0].value := first;
    memory[0].stamp := first_tag;
    memory[1].value := second;
    memory[1].stamp := second_tag;
    for k: age do
      empty_issued(flight[k]);
      empty_written(window[k]);
    end;
    clear_pending := false;
    startup_pending := true;
    startup_busy := false;
    undefine startup_address;
    scrub_address := 0;
    pass_running := false;
    undefine pass_age;
    scrub_age := TAGS-1;
    if ORIGINAL_HOLD then
      finish_age := TAGS-1;
    else
      undefine finish_age;
    end;
    for a: address do reference[a] := 0; end;
    reference_epoch := 0;
  end;
end;

-- One half-cycle slot. choice 0 leaves the slot to the scrub, otherwise a key
-- on address choice-1. other is the merged count of the second row for the
-- key that updates in this slot. request is a software write to CTRL seen at
-- this slot start (1 clear, 2 start-up pass).

ruleset choice: 0..ADDRESSES; other: count; request: 0..2 do
  rule "slot"
    (choice = 0 | !(startup_busy | startup_pending | request = 2))
    & (other = 0 | (flight[LATENCY].valid & flight[LATENCY].kind = KEY))
    & (request != 1 | !clear_pending)
    & (request != 2 | !(startup_pending | startup_busy))
  ==>
  var returning: issued;
  begin
    if request = 1 then
      clear_pending := true;
    elsif request = 2 then
      startup_pending := true;
    end;
    control();
    returning := flight[LATENCY];
    if choice = 0 then
      issue(false, 0);
    else
      issue(true, choice - 1);
    end;
    if returning.valid then
      update(returning, other);
    end;
  end;
end;

-- Properties

liveness "held clears and start-up passes complete"
  !clear_pending & !startup_pending & !startup_busy;
