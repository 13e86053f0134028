-- SIZES

const
  CQ_COUNT: 3;        -- all in one file
  ENTRY_COUNT: 2;     -- cache entries
  ARM_DEPTH: 2;
  OP_MAX: 3;          -- records, arms and CQ_SETs of each CQ
  TOTAL_MAX: 5;       -- of all CQs
  SET_PI_MAX: 0;      -- producer index a CQ_SET may give
  PI_MAX: 3;          -- SET_PI_MAX + OP_MAX
  CI_MAX: 1;
  BYPASS: true;       -- false in the bad copy

type
  cq_t: scalarset(CQ_COUNT);
  entry_t: 0..ENTRY_COUNT - 1;
  arm_count_t: 0..ARM_DEPTH;
  op_count_t: 0..OP_MAX;
  pi_t: 0..PI_MAX;
  ci_t: 0..CI_MAX;
  set_pi_t: 0..SET_PI_MAX;

  state_t: record
    pi: pi_t;
    ci: ci_t;
    armed: boolean;
    enabled: boolean;
  end;

  kind_t: enum { Completion, Arm, CqSet };
  source_t: enum { FromCache, FromBuffer, FromFile, FromCommand };

  line_t: record
    valid: boolean;
    cq: cq_t;
    dirty: boolean;
    pending: boolean;   -- looked up, state not yet written by stage B
    age: entry_t;       -- 0 for the last used entry
    state: state_t;
  end;

  buffer_t: record
    valid: boolean;
    cq: cq_t;
    state: state_t;
  end;

  read_data_t: record
    valid: boolean;
    cq: cq_t;
    state: state_t;
    collided: boolean;  -- row written in the read cycle
  end;

  arm_t: record
    cq: cq_t;
    ci: ci_t;
  end;

  command_t: record
    valid: boolean;
    issued: boolean;
    cq: cq_t;
    state: state_t;
  end;

  stage_b_t: record
    valid: boolean;
    kind: kind_t;
    source: source_t;
    entry: entry_t;
    cq: cq_t;
    copy: state_t;      -- buffer copy taken in stage A
    ci: ci_t;
    order: op_count_t;  -- operations of the CQ picked before it
  end;

  inputs_t: record
    record_valid: boolean;
    record_cq: cq_t;
    arm_valid: boolean;
    arm: arm_t;
    set_valid: boolean;
    set_cq: cq_t;
    set_pi: set_pi_t;
    hold: boolean;      -- CQE register full
    refuse: boolean;    -- evt_space low
  end;

var
  -- input register and cmp_ready
  ready: boolean;
  in_valid: boolean;
  in_cq: cq_t;

  arms: array[0..ARM_DEPTH - 1] of arm_t;
  arm_count: arm_count_t;
  command: command_t;
  urgent: boolean;

  lines: array[entry_t] of line_t;
  buffer: buffer_t;
  file: array[cq_t] of state_t;
  read_data: read_data_t;
  stage_b: stage_b_t;

  -- reference
  left: array[cq_t] of op_count_t;
  total_left: 0..TOTAL_MAX;
  truth: array[cq_t] of state_t;
  picked: array[cq_t] of op_count_t;
  applied: array[cq_t] of op_count_t;

-- COMMON FUNCTIONS

function cached(c: cq_t): boolean;
begin
  return exists e: entry_t do lines[e].valid & lines[e].cq = c endexists;
end;

function buffered(c: cq_t): boolean;
begin
  return buffer.valid & buffer.cq = c;
end;

function waiting(): boolean;
begin
  return in_valid | (command.valid & !command.issued) | arm_count > 0;
end;

function idle(): boolean;
begin
  return !waiting() & !command.valid & !stage_b.valid & !buffer.valid;
end;

function offered(inputs: inputs_t; c: cq_t): op_count_t;
var count: op_count_t;
begin
  count := 0;
  if inputs.record_valid & inputs.record_cq = c then
    count := count + 1;
  end;
  if inputs.arm_valid & inputs.arm.cq = c then
    count := count + 1;
  end;
  if inputs.set_valid & inputs.set_cq = c then
    count := count + 1;
  end;
  return count;
end;

procedure apply(kind: kind_t; old: state_t; ci: ci_t; command_state: state_t;
                var next: state_t; var changed: boolean);
var raise: boolean;
begin
  next := old;
  switch kind
  case Completion:
    changed := old.enabled;
    if old.enabled then
      assert old.pi < PI_MAX "producer index out of the modelled range";
      next.pi := old.pi + 1;
      raise := old.armed;
      cover "event raised by a record" raise;
      next.armed := old.armed & !raise;
    else
      cover "record to a disabled CQ" true;
    end;
  case Arm:
    changed := true;
    raise := old.enabled & old.pi != ci;
    cover "event raised at once by an arm" raise;
    next.ci := ci;
    next.armed := !raise;
  case CqSet:
    changed := true;
    next := command_state;
  endswitch;
end;

-- ONE CYCLE

-- Stage A decides from the registers as they stand at the start of the
-- cycle. Stage B's write of its entry is applied before stage A's tag and
-- age writes, which never touch the same fields.
procedure cycle(inputs: inputs_t);
var
  stall: boolean;
  set_waiting: boolean;
  arm_waiting: boolean;
  pick_record: boolean;
  pick_set: boolean;
  pick_arm: boolean;
  issue: boolean;
  kind: kind_t;
  cq: cq_t;
  hit: boolean;
  in_buffer: boolean;
  need_read: boolean;
  evict: boolean;
  hit_entry: entry_t;
  victim: entry_t;
  touched: entry_t;
  victim_found: boolean;
  next_b: stage_b_t;
  pushed: buffer_t;
  old: state_t;
  next: state_t;
  changed: boolean;
  old_age: entry_t;
  take_record: boolean;
  ready_next: boolean;
begin
  -- PICK
  stall := stage_b.valid & stage_b.kind = Completion & inputs.hold;
  set_waiting := command.valid & !command.issued;
  arm_waiting := arm_count > 0;
  pick_record := in_valid & !(urgent & (set_waiting | arm_waiting));
  pick_set := !pick_record & set_waiting;
  pick_arm := !pick_record & !set_waiting & arm_waiting;
  issue := waiting() & !stall & (!inputs.refuse | pick_set);

  cover "refused arm goes ahead of a record" issue & pick_arm & in_valid;
  cover "refused CQ_SET goes ahead of a record" issue & pick_set & in_valid;
  cover "stage B holds a record on its read data" stall & stage_b.source = FromFile;
  cover "stage B holds a record as the buffer writes" stall & buffer.valid;
  cover "arm queue full" arm_count = ARM_DEPTH;

  -- LOOKUP AND VICTIM
  undefine next_b;
  next_b.valid := false;
  undefine pushed;
  pushed.valid := false;
  if issue then
    if pick_record then
      kind := Completion;
      cq := in_cq;
    elsif pick_set then
      kind := CqSet;
      cq := command.cq;
    else
      kind := Arm;
      cq := arms[0].cq;
    end;

    hit := false;
    for e: entry_t do
      if lines[e].valid & lines[e].cq = cq then
        hit := true;
        hit_entry := e;
      end;
    end;
    in_buffer := BYPASS & buffered(cq);
    need_read := !hit & !in_buffer & kind != CqSet;

    cover "lookup hits a pending entry" hit & lines[hit_entry].pending;
    cover "CQ_SET hits a pending entry" hit & lines[hit_entry].pending & kind = CqSet;
    cover "lookup takes the buffer's copy" in_buffer & kind != CqSet;
    cover "CQ_SET misses with its CQ in the buffer" in_buffer & kind = CqSet;

    if hit then
      touched := hit_entry;
    else
      victim_found := false;
      for e: entry_t do
        if !victim_found & !lines[e].valid then
          victim_found := true;
          victim := e;
        end;
      end;
      for e: entry_t do
        if !victim_found & lines[e].age = ENTRY_COUNT - 1 then
          victim_found := true;
          victim := e;
        end;
      end;
      assert victim_found "no victim";
      assert !lines[victim].pending "pending entry chosen as victim";
      assert !(stage_b.valid & stage_b.entry = victim) "victim is the entry stage B writes";
      touched := victim;

      evict := lines[victim].valid & lines[victim].dirty;
      cover "clean victim dropped" lines[victim].valid & !evict;
      if evict then
        cover "victim enters the buffer as the buffer writes" buffer.valid;
        pushed.valid := true;
        pushed.cq := lines[victim].cq;
        pushed.state := lines[victim].state;
      end;
    end;

    next_b.valid := true;
    next_b.kind := kind;
    next_b.entry := touched;
    next_b.cq := cq;
    next_b.order := picked[cq];
    if kind = Arm then
      next_b.ci := arms[0].ci;
    end;
    if hit then
      next_b.source := FromCache;
    elsif in_buffer then
      next_b.source := FromBuffer;
      next_b.copy := buffer.state;
    elsif kind = CqSet then
      next_b.source := FromCommand;
    else
      next_b.source := FromFile;
    end;
  end;

  -- STAGE B
  if stage_b.valid & !stall then
    switch stage_b.source
    case FromCache:
      old := lines[stage_b.entry].state;
    case FromBuffer:
      old := stage_b.copy;
    case FromFile:
      assert read_data.valid & read_data.cq = stage_b.cq "read data of another row";
      assert !read_data.collided "read data of a row written in its read cycle used";
      old := read_data.state;
      undefine read_data;
      read_data.valid := false;
    case FromCommand:
      undefine old;
    endswitch;

    if stage_b.source != FromCommand then
      assert old = truth[stage_b.cq] "stale CQ state";
    end;
    assert stage_b.order = applied[stage_b.cq] "operations of a CQ applied out of pick order";

    apply(stage_b.kind, old, stage_b.ci, command.state, next, changed);
    lines[stage_b.entry].state := next;
    lines[stage_b.entry].dirty := changed
      | (stage_b.source = FromCache & lines[stage_b.entry].dirty);
    lines[stage_b.entry].pending := false;
    truth[stage_b.cq] := next;
    applied[stage_b.cq] := applied[stage_b.cq] + 1;

    -- cqcfg_ready
    if stage_b.kind = CqSet then
      undefine command;
      command.valid := false;
      command.issued := false;
    end;
  end;

  -- FILE PORTS
  -- The kit's view returns the old row to a read of the row being written.
  if issue & need_read then
    read_data.valid := true;
    read_data.cq := cq;
    read_data.state := file[cq];
    read_data.collided := buffered(cq);
  end;
  if buffer.valid then
    file[buffer.cq] := buffer.state;
  end;
  buffer := pushed;

  -- TAGS AND AGES
  if issue then
    old_age := lines[touched].age;
    if !hit then
      undefine lines[touched];
      lines[touched].valid := true;
      lines[touched].cq := cq;
      lines[touched].pending := true;
    end;
    for e: entry_t do
      if e = touched then
        lines[e].age := 0;
      elsif lines[e].age < old_age then
        lines[e].age := lines[e].age + 1;
      end;
    end;
    picked[cq] := picked[cq] + 1;
  end;

  if !stall then
    stage_b := next_b;
  end;

  -- SOURCES
  if issue & pick_set then
    command.issued := true;
  end;
  if issue & pick_arm then
    for i: 0..ARM_DEPTH - 2 do
      arms[i] := arms[i + 1];
    end;
    undefine arms[ARM_DEPTH - 1];
    arm_count := arm_count - 1;
  end;
  if issue & (pick_set | pick_arm) then
    urgent := false;
  elsif pick_set | pick_arm then
    urgent := true;
  end;

  -- ARRIVALS
  take_record := issue & pick_record;
  ready_next := !ready & !(in_valid & !take_record);
  if ready then
    in_valid := inputs.record_valid;
    if inputs.record_valid then
      in_cq := inputs.record_cq;
    end;
  elsif take_record then
    in_valid := false;
  end;
  if !in_valid then
    undefine in_cq;
  end;
  ready := ready_next;

  if inputs.arm_valid then
    arms[arm_count] := inputs.arm;
    arm_count := arm_count + 1;
  end;
  if inputs.set_valid then
    command.valid := true;
    command.issued := false;
    command.cq := inputs.set_cq;
    command.state.pi := inputs.set_pi;
    command.state.ci := 0;
    command.state.armed := false;
    command.state.enabled := true;
  end;

  for c: cq_t do
    left[c] := left[c] - offered(inputs, c);
    total_left := total_left - offered(inputs, c);
  end;
end;

-- STARTSTATE

-- The sweep is left out. Every row starts written with zeros, as the sweep
-- leaves it, and the ports are open.
startstate
begin
  ready := false;
  in_valid := false;
  undefine in_cq;
  undefine arms;
  arm_count := 0;
  undefine command;
  command.valid := false;
  command.issued := false;
  urgent := false;
  total_left := TOTAL_MAX;
  for e: entry_t do
    undefine lines[e];
    lines[e].valid := false;
    lines[e].pending := false;
    lines[e].age := e;
  end;
  undefine buffer;
  buffer.valid := false;
  undefine read_data;
  read_data.valid := false;
  undefine stage_b;
  stage_b.valid := false;
  for c: cq_t do
    file[c].pi := 0;
    file[c].ci := 0;
    file[c].armed := false;
    file[c].enabled := false;
    truth[c] := file[c];
    left[c] := OP_MAX;
    picked[c] := 0;
    applied[c] := 0;
  end;
end;

-- CLOCK

function quiet(hold: boolean; refuse: boolean): inputs_t;
var inputs: inputs_t;
begin
  undefine inputs;
  inputs.record_valid := false;
  inputs.arm_valid := false;
  inputs.set_valid := false;
  inputs.hold := hold;
  inputs.refuse := refuse;
  return inputs;
end;

function with_record(inputs: inputs_t; c: cq_t): inputs_t;
var next: inputs_t;
begin
  next := inputs;
  next.record_valid := true;
  next.record_cq := c;
  return next;
end;

function with_arm(inputs: inputs_t; c: cq_t; ci: ci_t): inputs_t;
var next: inputs_t;
begin
  next := inputs;
  next.arm_valid := true;
  next.arm.cq := c;
  next.arm.ci := ci;
  return next;
end;

function with_set(inputs: inputs_t; c: cq_t; pi: set_pi_t): inputs_t;
var next: inputs_t;
begin
  next := inputs;
  next.set_valid := true;
  next.set_cq := c;
  next.set_pi := pi;
  return next;
end;

function choices_ok(hold: boolean; refuse: boolean): boolean;
begin
  return (hold -> (stage_b.valid & stage_b.kind = Completion)) & (refuse -> waiting());
end;

function room(a: cq_t; b: cq_t): boolean;
begin
  if total_left < 2 then
    return false;
  end;
  if a = b then
    return left[a] >= 2;
  end;
  return left[a] >= 1 & left[b] >= 1;
end;

function room3(a: cq_t; b: cq_t; c: cq_t): boolean;
begin
  if total_left < 3 then
    return false;
  end;
  if a = b & b = c then
    return left[a] >= 3;
  end;
  if a = b then
    return left[a] >= 2 & left[c] >= 1;
  end;
  if a = c | b = c then
    return left[c] >= 2 & room(a, b);
  end;
  return left[a] >= 1 & left[b] >= 1 & left[c] >= 1;
end;

ruleset hold: boolean; refuse: boolean do

  rule "cycle"
    choices_ok(hold, refuse)
  ==>
  begin
    cycle(quiet(hold, refuse));
  end;

  ruleset r: cq_t do
    rule "cycle, record offered"
      choices_ok(hold, refuse) & ready & left[r] >= 1 & total_left >= 1
    ==>
    begin
      cycle(with_record(quiet(hold, refuse), r));
    end;
  end;

  ruleset a: cq_t; ci: ci_t do
    rule "cycle, arm offered"
      choices_ok(hold, refuse) & arm_count < ARM_DEPTH & left[a] >= 1 & total_left >= 1
    ==>
    begin
      cycle(with_arm(quiet(hold, refuse), a, ci));
    end;
  end;

  ruleset s: cq_t; pi: set_pi_t do
    rule "cycle, CQ_SET offered"
      choices_ok(hold, refuse) & !command.valid & left[s] >= 1 & total_left >= 1
    ==>
    begin
      cycle(with_set(quiet(hold, refuse), s, pi));
    end;
  end;

  ruleset r: cq_t; a: cq_t; ci: ci_t do
    rule "cycle, record and arm offered"
      choices_ok(hold, refuse) & ready & arm_count < ARM_DEPTH & room(r, a)
    ==>
    begin
      cycle(with_arm(with_record(quiet(hold, refuse), r), a, ci));
    end;
  end;

  ruleset r: cq_t; s: cq_t; pi: set_pi_t do
    rule "cycle, record and CQ_SET offered"
      choices_ok(hold, refuse) & ready & !command.valid & room(r, s)
    ==>
    begin
      cycle(with_set(with_record(quiet(hold, refuse), r), s, pi));
    end;
  end;

  ruleset a: cq_t; ci: ci_t; s: cq_t; pi: set_pi_t do
    rule "cycle, arm and CQ_SET offered"
      choices_ok(hold, refuse) & arm_count < ARM_DEPTH & !command.valid & room(a, s)
    ==>
    begin
      cycle(with_set(with_arm(quiet(hold, refuse), a, ci), s, pi));
    end;
  end;

  ruleset r: cq_t; a: cq_t; ci: ci_t; s: cq_t; pi: set_pi_t do
    rule "cycle, record, arm and CQ_SET offered"
      choices_ok(hold, refuse) & ready & arm_count < ARM_DEPTH & !command.valid
        & room3(r, a, s)
    ==>
    begin
      cycle(with_set(with_arm(with_record(quiet(hold, refuse), r), a, ci), s, pi));
    end;
  end;

end;

-- CACHE AND BUFFER

invariant "one cache entry for each CQ"
  forall a: entry_t do forall b: entry_t do
    (a != b & lines[a].valid & lines[b].valid) -> lines[a].cq != lines[b].cq
  endforall endforall;

invariant "no CQ both cached and in the buffer"
  forall c: cq_t do !(cached(c) & buffered(c)) endforall;

invariant "at most one pending entry"
  forall a: entry_t do forall b: entry_t do
    (a != b & lines[a].valid & lines[b].valid) -> !(lines[a].pending & lines[b].pending)
  endforall endforall;

-- DATA

invariant "cache entry holds the current state"
  forall e: entry_t do
    (lines[e].valid & !lines[e].pending) -> lines[e].state = truth[lines[e].cq]
  endforall;

invariant "clean entry matches the file"
  forall e: entry_t do
    (lines[e].valid & !lines[e].pending & !lines[e].dirty)
      -> file[lines[e].cq] = lines[e].state
  endforall;

invariant "buffer holds the current state"
  buffer.valid -> buffer.state = truth[buffer.cq];

invariant "file holds the state of a CQ neither cached nor buffered"
  forall c: cq_t do
    (!cached(c) & !buffered(c)) -> file[c] = truth[c]
  endforall;

-- PROGRESS

liveness "every operation is applied"
  idle() & total_left = 0;
