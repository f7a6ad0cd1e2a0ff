-- Record slot ownership

const
  SLOTS: 3;
  COLUMNS: 3;
  PATTERNS: 8;
  COMMANDS: 2;
  RUN_ENTRIES: 1;
  COMPONENTS: 8;

  -- Rules that the model had to add. Setting one to false gives the
  -- counterexample listed in doc/models.rst.
  FIRST_COLUMN_JOIN: true;
  LABELLER_FIRST_FLAG: true;
  MERGE_CLEARS_WRITTEN: true;
  OVERFLOW_MARK: true;

type
  slot_t: 0..SLOTS-1;
  column_t: 0..COLUMNS-1;
  position_t: 0..COLUMNS;
  pattern_t: 0..PATTERNS-1;
  place_t: 0..COMMANDS-1;
  fill_t: 0..COMMANDS;
  component_t: 0..COMPONENTS-1;
  hold_t: 0..2;

  slot_state_t: enum { FREE, LIVE, CLOSED, RETIRED };

  slot_entry_t: record
    state: slot_state_t;
    target: slot_t;
    seen: boolean;
    cont: boolean;
    lost: boolean;
    started: boolean;
    hold: hold_t;
    read: boolean;
    component: component_t;
  end;

  label_t: record
    valid: boolean;
    slot: slot_t;
    overflow: boolean;
  end;

  kind_t: enum { RUN, MERGE, LINE_END };

  command_t: record
    kind: kind_t;
    slot: slot_t;
    survivor: slot_t;
    first: boolean;
    component: component_t;
    closes: array [slot_t] of boolean;
  end;

  record_t: record
    written: boolean;
    component: component_t;
  end;

  truth_t: record
    used: boolean;
    tainted: boolean;
  end;

  run_t: record
    active: boolean;
    labelled: boolean;
    slot: slot_t;
    provisional: boolean;
    first: column_t;
    component: component_t;
    overflow: boolean;
  end;

  entry_t: record
    valid: boolean;
    slot: slot_t;
    component: component_t;
  end;

var
  -- labeller
  slots: array [slot_t] of slot_entry_t;
  mask: array [column_t] of boolean;
  below: array [column_t] of boolean;
  column: position_t;
  previous: array [column_t] of label_t;
  current: array [column_t] of label_t;
  run: run_t;
  pending: entry_t;
  held: array [slot_t] of boolean;
  issued: boolean;
  moved: boolean;

  -- command queue and record merge
  queue: array [place_t] of command_t;
  queued: fill_t;

  -- A record stands for the sum it holds, named by the true object whose
  -- runs went into it. Sums only ever combine, so a record that is the last
  -- part of its object left at readout holds exactly the object's runs.
  records: array [slot_t] of record_t;
  reading: array [slot_t] of boolean;

  -- true objects, found from the connectivity of the mask alone
  previous_component: array [column_t] of component_t;
  current_component: array [column_t] of component_t;
  truth: array [component_t] of truth_t;

function bit(pattern: pattern_t; k: column_t): boolean;
  var value: pattern_t;
begin
  value := pattern;
  for i: column_t do
    if i < k then
      value := value / 2;
    endif;
  endfor;
  return value % 2 = 1;
end;

function run_entries(): fill_t;
  var count: fill_t;
begin
  count := 0;
  for i: place_t do
    if i < queued then
      if queue[i].kind = RUN then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function resolve(k: column_t): slot_t;
  var s: slot_t;
begin
  assert slots[previous[k].slot].state != FREE "label read names a free slot";
  s := slots[previous[k].slot].target;
  assert slots[s].state = LIVE "label read resolves to a slot that is not live";
  assert slots[s].component = previous_component[k] "label read resolves to another object";
  return s;
end;

procedure initialise();
begin
  undefine slots;
  for s: slot_t do
    slots[s].state := FREE;
    held[s] := false;
    reading[s] := false;
  endfor;
  undefine records;
  for s: slot_t do
    records[s].written := false;
  endfor;

  -- restart at the line-end cycle of an empty line
  undefine previous;
  undefine previous_component;
  undefine current_component;
  for k: column_t do
    current[k].valid := false;
    current[k].overflow := false;
    mask[k] := false;
    below[k] := false;
  endfor;
  column := COLUMNS;
  issued := false;
  moved := false;

  undefine run;
  run.active := false;
  undefine pending;
  pending.valid := false;
  undefine queue;
  queued := 0;

  undefine truth;
  for g: component_t do
    truth[g].used := false;
  endfor;
end;

-- True objects

procedure rename(old: component_t; new: component_t);
begin
  truth[new].tainted := truth[new].tainted | truth[old].tainted;
  undefine truth[old];
  truth[old].used := false;

  for k: column_t do
    if !isundefined(previous_component[k]) then
      if previous_component[k] = old then
        previous_component[k] := new;
      endif;
    endif;
    if !isundefined(current_component[k]) then
      if current_component[k] = old then
        current_component[k] := new;
      endif;
    endif;
  endfor;

  for s: slot_t do
    if slots[s].state != FREE then
      if !isundefined(slots[s].component) then
        if slots[s].component = old then
          slots[s].component := new;
        endif;
      endif;
    endif;
    if records[s].written & records[s].component = old then
      records[s].component := new;
    endif;
  endfor;

  if pending.valid & pending.component = old then
    pending.component := new;
  endif;

  for i: place_t do
    if i < queued then
      if queue[i].kind != LINE_END & queue[i].component = old then
        queue[i].component := new;
      endif;
    endif;
  endfor;
end;

procedure number(g: component_t; var map: array [component_t] of component_t; var next: 0..COMPONENTS);
begin
  if isundefined(map[g]) then
    map[g] := next;
    next := next + 1;
  endif;
end;

-- Number components in order of first use, so that states that differ only
-- in this numbering are stored once, and drop those no longer referenced.
procedure canonicalise();
  var map: array [component_t] of component_t;
  var next: 0..COMPONENTS;
  var old: array [component_t] of truth_t;
begin
  undefine map;
  next := 0;
  for s: slot_t do
    if slots[s].state != FREE then
      if !isundefined(slots[s].component) then number(slots[s].component, map, next); endif;
    endif;
    if records[s].written then number(records[s].component, map, next); endif;
  endfor;
  for k: column_t do
    if !isundefined(previous_component[k]) then number(previous_component[k], map, next); endif;
    if !isundefined(current_component[k]) then number(current_component[k], map, next); endif;
  endfor;
  if run.active then number(run.component, map, next); endif;
  if pending.valid then number(pending.component, map, next); endif;
  for i: place_t do
    if i < queued then
      if queue[i].kind != LINE_END then number(queue[i].component, map, next); endif;
    endif;
  endfor;

  for s: slot_t do
    if slots[s].state != FREE then
      if !isundefined(slots[s].component) then slots[s].component := map[slots[s].component]; endif;
    endif;
    if records[s].written then records[s].component := map[records[s].component]; endif;
  endfor;
  for k: column_t do
    if !isundefined(previous_component[k]) then previous_component[k] := map[previous_component[k]]; endif;
    if !isundefined(current_component[k]) then current_component[k] := map[current_component[k]]; endif;
  endfor;
  if run.active then run.component := map[run.component]; endif;
  if pending.valid then pending.component := map[pending.component]; endif;
  for i: place_t do
    if i < queued then
      if queue[i].kind != LINE_END then queue[i].component := map[queue[i].component]; endif;
    endif;
  endfor;

  old := truth;
  undefine truth;
  for g: component_t do
    truth[g].used := false;
  endfor;
  for g: component_t do
    if !isundefined(map[g]) then
      assert old[g].used "reference to a component not in use";
      truth[map[g]] := old[g];
    endif;
  endfor;
end;

-- Commands to the record merge

-- A line end that finds the command queue full keeps its closes, adds the
-- closes of later line ends, and sends them as one command at the first free
-- place, ahead of any other command.
procedure send_held();
begin
  if exists s: slot_t do held[s] endexists & queued < COMMANDS then
    issued := true;
    queue[queued].kind := LINE_END;
    for s: slot_t do
      queue[queued].closes[s] := held[s];
      held[s] := false;
    endfor;
    queued := queued + 1;
  endif;
end;

procedure send_pending();
begin
  if pending.valid then
    assert slots[pending.slot].state = LIVE "entry queued for a slot that is not live";
    issued := true;
    send_held();
    if queued < COMMANDS & run_entries() < RUN_ENTRIES then
      queue[queued].kind := RUN;
      queue[queued].slot := pending.slot;
      queue[queued].component := pending.component;
      if LABELLER_FIRST_FLAG then
        queue[queued].first := !slots[pending.slot].started;
        slots[pending.slot].started := true;
      endif;
      queued := queued + 1;
    else
      slots[pending.slot].lost := true;
      truth[pending.component].tainted := true;
    endif;
    undefine pending;
    pending.valid := false;
  endif;
end;

procedure send_merge(absorbed: slot_t; survivor: slot_t);
begin
  issued := true;
  send_held();
  if queued < COMMANDS then
    queue[queued].kind := MERGE;
    queue[queued].slot := absorbed;
    queue[queued].survivor := survivor;
    queue[queued].component := slots[survivor].component;
    if LABELLER_FIRST_FLAG then
      queue[queued].first := !slots[survivor].started;
      slots[survivor].started := true;
    endif;
    queued := queued + 1;
  else
    slots[survivor].lost := true;
    truth[slots[survivor].component].tainted := true;
  endif;
end;

-- Labeller

procedure allocate(s: slot_t);
begin
  for k: column_t do
    if !isundefined(previous[k].valid) then
      assert !(previous[k].valid & previous[k].slot = s) "slot allocated while its label can still be read";
    endif;
  endfor;
  for t: slot_t do
    assert !(slots[t].state != FREE & slots[t].target = s) "slot allocated while an alias points at it";
  endfor;
  assert !reading[s] "slot allocated before its readout";

  slots[s].state := LIVE;
  slots[s].target := s;
  slots[s].seen := false;
  slots[s].cont := false;
  slots[s].lost := false;
  if LABELLER_FIRST_FLAG then
    slots[s].started := false;
  endif;
  slots[s].component := run.component;
end;

procedure retire(s: slot_t);
begin
  slots[s].state := RETIRED;
  slots[s].hold := 2;
  undefine slots[s].seen;
  undefine slots[s].cont;
  undefine slots[s].lost;
  undefine slots[s].started;
end;

procedure join(x: slot_t);
  var r: slot_t;
begin
  r := run.slot;
  assert slots[x].component = slots[r].component "join of two different objects";

  if run.provisional then
    -- alias the provisional slot, which holds no record
    for t: slot_t do
      assert !(t != r & slots[t].state != FREE & slots[t].target = r) "alias points at a provisional slot";
    endfor;
    retire(r);
    slots[r].target := x;
    run.slot := x;
    run.provisional := false;
  else
    -- absorb x into the run's object; a pending entry of x moves to r
    if pending.valid & pending.slot = x then
      pending.slot := r;
    endif;
    for t: slot_t do
      if slots[t].state != FREE & slots[t].target = x then
        slots[t].target := r;
      endif;
    endfor;
    slots[r].seen := slots[r].seen | slots[x].seen;
    slots[r].cont := slots[r].cont | slots[x].cont;
    slots[r].lost := slots[r].lost | slots[x].lost;
    retire(x);
    send_merge(x, r);
  endif;
end;

procedure look(k: column_t; opening: boolean);
  var x: slot_t;
begin
  if !isundefined(previous[k].valid) then
    if previous[k].overflow then
      run.overflow := true;
    endif;
    if previous[k].valid then
      x := resolve(k);
      if !run.labelled then
        run.labelled := true;
        run.slot := x;
        run.provisional := false;
        if !opening & OVERFLOW_MARK then
          -- earlier columns of this run were written without a label
          slots[x].lost := true;
        endif;
      elsif x != run.slot & (!opening | FIRST_COLUMN_JOIN) then
        join(x);
      endif;
    endif;
  endif;
end;

procedure start_run(c: column_t);
  var last: column_t;
  var found: boolean;
  var g: component_t;
  var s: slot_t;
begin
  -- join the true objects that the run touches
  last := c;
  while last < COLUMNS - 1 & mask[last + 1] do
    last := last + 1;
  endwhile;
  found := false;
  for k: column_t do
    if k + 1 >= c & k <= last + 1 & !isundefined(previous_component[k]) then
      if !found then
        found := true;
        g := previous_component[k];
      elsif previous_component[k] != g then
        rename(previous_component[k], g);
      endif;
    endif;
  endfor;
  if !found then
    assert exists h: component_t do !truth[h].used endexists "ghost components exhausted";
    for h: component_t do
      if !found & !truth[h].used then
        found := true;
        g := h;
      endif;
    endfor;
    truth[g].used := true;
    truth[g].tainted := false;
  endif;

  run.active := true;
  run.labelled := false;
  run.first := c;
  run.component := g;
  run.overflow := false;

  -- take the first valid label of the window
  for k: column_t do
    if k + 1 >= c & k <= c + 1 then
      look(k, true);
    endif;
  endfor;

  -- else allocate the lowest free slot
  if !run.labelled then
    found := false;
    for t: slot_t do
      if !found & slots[t].state = FREE then
        found := true;
        s := t;
      endif;
    endfor;
    if found then
      allocate(s);
      run.labelled := true;
      run.slot := s;
      run.provisional := true;
    endif;
  endif;
end;

procedure end_run(c: column_t);
  var cont: boolean;
  var r: slot_t;
begin
  cont := false;
  for k: column_t do
    if k + 1 >= run.first & k <= c + 1 & below[k] then
      cont := true;
    endif;
  endfor;

  if run.labelled then
    r := run.slot;
    assert slots[r].state = LIVE "run ends on a slot that is not live";
    slots[r].seen := true;
    if cont then
      slots[r].cont := true;
    endif;
    if run.overflow & OVERFLOW_MARK then
      slots[r].lost := true;
    endif;

    -- add runs of one object on a line into one entry
    if !(pending.valid & pending.slot = r) then
      send_pending();
      pending.valid := true;
      pending.slot := r;
      pending.component := run.component;
    endif;
  else
    -- drop the run, as SLOT_OVERFLOW counts it
    truth[run.component].tainted := true;
  endif;

  undefine run;
  run.active := false;
end;

procedure label_column(c: column_t);
begin
  send_held();

  if mask[c] then
    if c = 0 then
      start_run(c);
    elsif !mask[c - 1] then
      start_run(c);
    else
      for k: column_t do
        if k + 1 >= c & k <= c + 1 then
          look(k, false);
        endif;
      endfor;
    endif;

    -- write the label as known at this column
    current[c].valid := run.labelled;
    if run.labelled then
      current[c].slot := run.slot;
      current[c].overflow := false;
    else
      current[c].overflow := OVERFLOW_MARK;
    endif;
    current_component[c] := run.component;

    if c = COLUMNS - 1 then
      end_run(c);
    elsif !mask[c + 1] then
      end_run(c);
    endif;
  else
    current[c].valid := false;
    current[c].overflow := false;
  endif;

  -- drop the label that no later window reads
  if c > 0 then
    undefine previous[c - 1];
    undefine previous_component[c - 1];
  endif;
end;

-- Columns that send nothing are independent of the record merge, so one
-- step labels columns up to the first one that sends or drops a command.
rule "labeller columns"
  column < COLUMNS
==>
begin
  issued := false;
  while column < COLUMNS & !issued do
    label_column(column);
    column := column + 1;
  endwhile;
  issued := false;
  canonicalise();
end;

-- A line end waits until the record merge has finished a command or a
-- readout in this line, if it had work. The hardware takes at most 16 cycles
-- a command, or one transform slot a readout, so this holds in a 257-cycle line.
ruleset next_line: pattern_t do
  rule "labeller line end"
    column = COLUMNS & (moved | (queued = 0 & !(exists s: slot_t do reading[s] endexists)))
  ==>
  begin
    moved := false;
    send_held();
    send_pending();

    -- close every object that does not go on
    for s: slot_t do
      if slots[s].state = LIVE then
        if !(slots[s].seen & slots[s].cont) then
          slots[s].state := CLOSED;
          slots[s].hold := 2;
          slots[s].read := false;
          undefine slots[s].seen;
          undefine slots[s].cont;
          undefine slots[s].started;
          held[s] := true;
        else
          slots[s].seen := false;
          slots[s].cont := false;
        endif;
      endif;
    endfor;
    send_held();

    -- move to the next line
    previous := current;
    previous_component := current_component;
    undefine current;
    undefine current_component;
    mask := below;
    for k: column_t do
      below[k] := bit(next_line, k);
    endfor;
    column := 0;

    -- free slots at the line start
    for s: slot_t do
      if slots[s].state = CLOSED | slots[s].state = RETIRED then
        if slots[s].hold > 0 then
          slots[s].hold := slots[s].hold - 1;
        endif;
        if slots[s].hold = 0 & (slots[s].state = RETIRED | slots[s].read) then
          undefine slots[s];
          slots[s].state := FREE;
        endif;
      endif;
    endfor;
    issued := false;
    canonicalise();
  end;
endruleset;

-- Record merge

procedure apply_run(s: slot_t; g: component_t; first: boolean);
begin
  if LABELLER_FIRST_FLAG then
    if first then
      if records[s].written then
        assert truth[records[s].component].tainted "first update overwrites a sum still in use";
      endif;
      records[s].written := true;
      records[s].component := g;
    else
      assert records[s].written "update of a record that was never started";
      assert records[s].component = g "run added to a record that another object owns";
    endif;
  elsif records[s].written then
    assert records[s].component = g "run added to a record that another object owns";
  else
    records[s].written := true;
    records[s].component := g;
  endif;
end;

procedure apply_merge(x: slot_t; r: slot_t; g: component_t; first: boolean);
begin
  if records[x].written & records[x].component = g then
    apply_run(r, g, first);
  else
    -- take the loss, as the absorbed record holds nothing of the object
    assert !records[x].written | LABELLER_FIRST_FLAG "merge reads a record of another object";
    assert truth[g].tainted "merge reads an empty record into an object that is not marked lost";
    records[r].written := true;
    records[r].component := g;
  endif;
  if LABELLER_FIRST_FLAG | MERGE_CLEARS_WRITTEN then
    undefine records[x];
    records[x].written := false;
  endif;
end;

rule "merge takes command"
  queued > 0 & !(exists s: slot_t do reading[s] endexists)
==>
  var command: command_t;
begin
  command := queue[0];
  for i: place_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queued - 1];
  queued := queued - 1;

  moved := true;
  switch command.kind
  case RUN:
    apply_run(command.slot, command.component, command.first);
  case MERGE:
    apply_merge(command.slot, command.survivor, command.component, command.first);
  case LINE_END:
    for s: slot_t do
      if command.closes[s] then
        assert slots[s].state = CLOSED & !slots[s].read "line end names a slot that is not closed";
        reading[s] := true;
      endif;
    endfor;
  endswitch;
  canonicalise();
end;

rule "merge reads out slot"
  exists s: slot_t do reading[s] endexists
==>
  var s: slot_t;
  var found: boolean;
  var g: component_t;
begin
  found := false;
  for t: slot_t do
    if !found & reading[t] then
      found := true;
      s := t;
    endif;
  endfor;
  assert slots[s].state = CLOSED & !slots[s].read "readout of a slot that is not closed";

  -- check that every run and merge of the slot came first
  for i: place_t do
    if i < queued then
      assert !(queue[i].kind = RUN & queue[i].slot = s) "run queued after the readout";
      assert !(queue[i].kind = MERGE & (queue[i].slot = s | queue[i].survivor = s)) "merge queued after the readout";
    endif;
  endfor;
  assert !(pending.valid & pending.slot = s) "entry pending at the readout";

  -- check that the record is the only part of its object left
  if !slots[s].lost then
    g := slots[s].component;
    for t: slot_t do
      assert !(t != s & records[t].written & records[t].component = g) "part of the object is in another record";
      if t != s & (slots[t].state = LIVE | (slots[t].state = CLOSED & !slots[t].read)) then
        assert slots[t].component != g "object split over two slots";
      endif;
    endfor;
    for i: place_t do
      if i < queued then
        assert !(queue[i].kind != LINE_END & queue[i].component = g) "part of the object still queued";
      endif;
    endfor;
    assert !(pending.valid & pending.component = g) "part of the object still pending";
    for k: column_t do
      if !isundefined(current_component[k]) then
        assert current_component[k] != g "object read out while it still grows";
      endif;
    endfor;
    assert !(run.active & run.component = g) "object read out while it still grows";
    assert !truth[g].tainted "object with dropped data is not marked lost";
    assert records[s].written & records[s].component = g "record does not hold the object";
  endif;

  undefine records[s];
  records[s].written := false;
  reading[s] := false;
  moved := true;
  slots[s].read := true;
  undefine slots[s].lost;
  undefine slots[s].component;
  canonicalise();
end;

-- Stream reset

startstate "power up"
  initialise();
endstartstate;

rule "stream reset"
  true
==>
begin
  initialise();
end;

-- Invariants

invariant "readable label names a slot in use"
  forall k: column_t do
    (!isundefined(previous[k].valid) -> (previous[k].valid -> slots[previous[k].slot].state != FREE)) &
    (!isundefined(current[k].valid) -> (current[k].valid -> slots[current[k].slot].state != FREE))
  endforall;

invariant "alias points at an object"
  forall s: slot_t do
    slots[s].state = RETIRED -> (slots[slots[s].target].state = LIVE | slots[slots[s].target].state = CLOSED)
  endforall;

invariant "live slot points at itself"
  forall s: slot_t do
    slots[s].state = LIVE -> slots[s].target = s
  endforall;

invariant "pending entry belongs to a live object"
  pending.valid -> slots[pending.slot].state = LIVE;

invariant "closed slot waits for its readout"
  forall s: slot_t do
    (slots[s].state = CLOSED & !slots[s].read) ->
      (held[s] | reading[s] |
       exists i: place_t do i < queued & queue[i].kind = LINE_END & queue[i].closes[s] endexists)
  endforall;
