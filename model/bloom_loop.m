-- Bloom group read-set-write loop, one core edge per step

const
  WORDS: 2;
  BITS: 2;
  RETURN_TAGS: 4;

  -- Reads on even edges, the write five edges later, so three ops are in flight
  LOOP: 5;

  -- Zeroing starts six edges after the last read before the clear, and the
  -- sweep window must cover it: three read slots with a two-word memory.
  SWEEP_WAIT: 4;
  SWEEP_SLOTS: 3;

  -- Each variant below must fail
  USE_HISTORY: true;
  INVALIDATE_NEVER: 0;
  INVALIDATE_AT_CLEAR: 1;
  INVALIDATE_AT_ZEROING: 2;
  INVALIDATE: INVALIDATE_AT_ZEROING;

type
  address: 0..WORDS-1;
  bit_index: 0..BITS-1;
  word: array [bit_index] of boolean;
  fault_kind: enum { CLEAN, SINGLE, DOUBLE };
  return_tag: 0..RETURN_TAGS-1;
  age: 0..LOOP-1;
  counter: 0..3;

  cell: record
    data: word;
    fault: fault_kind;
  end;

  -- One pipeline register. data holds the read word up to E2, the merged word from E3.
  operation: record
    valid: boolean;
    sweep: boolean;
    addr: address;
    bit: bit_index;
    data: word;
    fault: fault_kind;
    expected: boolean;
    tag: return_tag;
  end;

  forward: record
    valid: boolean;
    addr: address;
    data: word;
  end;

  sweep_state: enum { SWEEP_IDLE, SWEEP_WAITING, SWEEP_ZEROING };

var
  read_edge: boolean;
  stage: array [age] of operation;
  e4_forward: forward;
  history: forward;
  memory: array [address] of cell;
  reference: array [address] of cell;
  corrected: counter;
  uncorrectable: counter;
  reference_corrected: counter;
  reference_uncorrectable: counter;
  issue_tag: return_tag;
  return_next: return_tag;
  sweep_slots: 0..SWEEP_SLOTS;
  sweep: sweep_state;
  sweep_countdown: 0..SWEEP_WAIT;
  sweep_row: address;

-- Helpers

function ones(): word;
var w: word;
begin
  for b: bit_index do w[b] := true; end;
  return w;
end;

function zeros(): word;
var w: word;
begin
  for b: bit_index do w[b] := false; end;
  return w;
end;

function unpack(value: 0..3): word;
var w: word;
var rest: 0..3;
begin
  rest := value;
  for b: bit_index do
    w[b] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return w;
end;

function saturate(c: counter): counter;
begin
  if c = 3 then return 3; else return c + 1; end;
end;

procedure clear_operation(var o: operation);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_forward(var f: forward);
begin
  undefine f;
  f.valid := false;
end;

function older_write_pending(): boolean;
begin
  return exists a: age do stage[a].valid & !stage[a].sweep endexists;
end;

function word_busy(a: address): boolean;
begin
  return (exists s: age do stage[s].valid & !stage[s].sweep & stage[s].addr = a endexists)
       | (e4_forward.valid & e4_forward.addr = a)
       | (history.valid & history.addr = a);
end;

function drained(): boolean;
begin
  return (forall a: age do !stage[a].valid endforall)
       & sweep = SWEEP_IDLE & sweep_slots = 0;
end;

-- Sequential model: applied in issue order at the read edge

procedure reference_lookup(var o: operation);
var value: word;
begin
  if o.sweep then
    o.expected := false;
    return;
  end;

  value := reference[o.addr].data;
  switch reference[o.addr].fault
    case DOUBLE:
      value := ones();
      reference_uncorrectable := saturate(reference_uncorrectable);
    case SINGLE:
      reference_corrected := saturate(reference_corrected);
    else
  endswitch;

  o.expected := value[o.bit];
  value[o.bit] := true;
  reference[o.addr].data := value;
  reference[o.addr].fault := CLEAN;
end;

-- E3 merge of the op read three edges ago

procedure merge(var o: operation);
var source: word;
begin
  assert o.tag = return_next "old bits return in issue order";
  return_next := (return_next + 1) % RETURN_TAGS;

  if o.sweep then
    assert !o.expected "lookup in the sweep returns zero";
    undefine o.data;
    undefine o.fault;
    return;
  end;

  -- Forward newer first: E4 register, then the write-history register
  if e4_forward.valid & e4_forward.addr = o.addr then
    source := e4_forward.data;
    cover o.fault = DOUBLE "double error replaced by the E4 forward";
  elsif USE_HISTORY & history.valid & history.addr = o.addr then
    source := history.data;
    cover o.fault = DOUBLE "double error replaced by the history forward";
  else
    switch o.fault
      case DOUBLE:
        source := ones();
        uncorrectable := saturate(uncorrectable);
      case SINGLE:
        source := o.data;
        corrected := saturate(corrected);
      else
        source := o.data;
    endswitch;
  end;

  assert source[o.bit] = o.expected "old bit equals the sequential model";
  source[o.bit] := true;
  o.data := source;
  undefine o.fault;
end;

-- Start with any clean contents

ruleset first: 0..3; second: 0..3 do
  startstate "reset"
  begin
    memory[0].data := unpack(first);
    memory[1].data := unpack(second);
    memory[0].fault := CLEAN;
    memory[1].fault := CLEAN;
    reference := memory;

    read_edge := true;
    for a: age do clear_operation(stage[a]); end;
    clear_forward(e4_forward);
    clear_forward(history);
    corrected := 0;
    uncorrectable := 0;
    reference_corrected := 0;
    reference_uncorrectable := 0;
    issue_tag := 0;
    return_next := 0;
    sweep_slots := 0;
    sweep := SWEEP_IDLE;
    undefine sweep_countdown;
    undefine sweep_row;
  end;
end;

-- One core edge. choice 0 is an idle slot, otherwise an op on word and bit.

ruleset choice: 0..WORDS*BITS; request_clear: boolean do
  rule "edge"
    (read_edge | (choice = 0 & !request_clear))
    & (!request_clear | (sweep = SWEEP_IDLE & sweep_slots = 0))
  ==>
  var issued: operation;
  var zero_now: boolean;
  begin
    -- E3 merge sees the forwards as they stood before this edge
    if stage[2].valid then
      merge(stage[2]);
    end;

    -- Sweep start after the last older write
    zero_now := false;
    if sweep = SWEEP_WAITING then
      if sweep_countdown = 0 then
        assert !older_write_pending() "zeroing starts after the last older write";
        sweep := SWEEP_ZEROING;
        sweep_row := 0;
        if INVALIDATE = INVALIDATE_AT_ZEROING then
          clear_forward(e4_forward);
          clear_forward(history);
        end;
      else
        sweep_countdown := sweep_countdown - 1;
      end;
    end;

    -- E5 write and the history load
    if stage[LOOP-1].valid & !stage[LOOP-1].sweep then
      assert !read_edge "writes only on odd edges";
      assert sweep != SWEEP_ZEROING "no write collides with the zeroing";
      memory[stage[LOOP-1].addr].data := stage[LOOP-1].data;
      memory[stage[LOOP-1].addr].fault := CLEAN;
      history.valid := true;
      history.addr := stage[LOOP-1].addr;
      history.data := stage[LOOP-1].data;
    end;

    -- Zeroing, one word per edge
    if sweep = SWEEP_ZEROING then
      memory[sweep_row].data := zeros();
      memory[sweep_row].fault := CLEAN;
      if sweep_row = WORDS-1 then
        sweep := SWEEP_IDLE;
        undefine sweep_row;
        undefine sweep_countdown;
      else
        sweep_row := sweep_row + 1;
      end;
    end;

    -- E4 register keeps its last op as a forward source
    if stage[3].valid & !stage[3].sweep then
      e4_forward.valid := true;
      e4_forward.addr := stage[3].addr;
      e4_forward.data := stage[3].data;
    end;

    for a := LOOP-1 to 1 by -1 do
      stage[a] := stage[a-1];
    end;
    clear_operation(stage[0]);

    -- Clear at this read edge
    if request_clear then
      sweep_slots := SWEEP_SLOTS;
      sweep := SWEEP_WAITING;
      sweep_countdown := SWEEP_WAIT - 1;
      for w: address do
        reference[w].data := zeros();
        reference[w].fault := CLEAN;
      end;
      if INVALIDATE = INVALIDATE_AT_CLEAR then
        clear_forward(e4_forward);
        clear_forward(history);
      end;
    end;

    -- E0 read
    if read_edge then
      if choice != 0 then
        clear_operation(issued);
        issued.valid := true;
        issued.sweep := sweep_slots > 0;
        issued.addr := (choice - 1) / BITS;
        issued.bit := (choice - 1) % BITS;
        issued.tag := issue_tag;
        issue_tag := (issue_tag + 1) % RETURN_TAGS;
        if !issued.sweep then
          assert sweep = SWEEP_IDLE "no lookup reads the macro during the sweep";
          issued.data := memory[issued.addr].data;
          issued.fault := memory[issued.addr].fault;
        end;
        reference_lookup(issued);
        stage[0] := issued;
      end;
      if sweep_slots > 0 then
        sweep_slots := sweep_slots - 1;
      end;
    end;

    read_edge := !read_edge;
  end;
end;

-- Upsets between edges, on a word that no op or forward holds

ruleset w: address; kind: fault_kind do
  rule "upset"
    kind != CLEAN & memory[w].fault != DOUBLE & memory[w].fault != kind
    & !word_busy(w) & sweep = SWEEP_IDLE & sweep_slots = 0
  ==>
  begin
    memory[w].fault := kind;
    reference[w].fault := kind;
  end;
end;

-- Properties

invariant "memory equals the sequential model after drain"
  drained() -> (memory = reference
                & corrected = reference_corrected
                & uncorrectable = reference_uncorrectable);

liveness "the loop drains" drained();
