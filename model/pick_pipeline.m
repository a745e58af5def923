-- ============================================================================
-- pick_pipeline.m : partition and top pick pipelines, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PARTS        : 2;
  LOCAL        : 2;    -- sources per partition
  SOURCES      : 4;
  ELIGIBLE     : 2;    -- eligibility delay (48)
  STAGE        : 2;    -- staging entries (3)
  CAPACITY     : 3;    -- staging and buffer entries of a source
  QUEUE        : 2;    -- output queue entries (16)
  HEAD         : 1;    -- top head buffer entries and partition credits
  EVENTS       : 3;    -- events held in the whole unit
  SWITCHED     : 2;    -- sources whose enable can change, in partition 0
  CHANGE_DELAY : 1;    -- E after the write (16)
  CHANGE_OPEN  : 4;    -- age of E at which the change closes (64)
  AGE_TOP      : 24;   -- ages are renumbered below this
  DRAIN_LIMIT  : 16;   -- cycles to export everything once arrivals stop

type
  Part   : 0..PARTS-1;
  Source : 0..SOURCES-1;
  Age    : 0..AGE_TOP;

  Key : record
    age    : Age;
    source : Source;
  end;

  SourceState : record
    count  : 0..CAPACITY;
    staged : 0..STAGE;
    fifo   : array [0..CAPACITY-1] of Key;
    bound  : Key;             -- last key to leave staging
    newest : 0..ELIGIBLE;     -- age of the newest stamp delivered
  end;

  Partition : record
    gate       : boolean;
    pick_valid : boolean;     -- pick register
    pick_event : Key;
    pick_bound : boolean;
    pick_key   : Key;
    queued     : 0..QUEUE;
    queue      : array [0..QUEUE-1] of Key;
    out_valid  : boolean;     -- output register, read by the top
    out_event  : Key;
    out_bound  : boolean;
    out_key    : Key;
    out_idle   : boolean;
    credits    : 0..HEAD;
  end;

  Top : record
    count  : 0..HEAD;
    head   : array [0..HEAD-1] of Key;
    credit : boolean;         -- mrg_credit register
  end;

var
  source   : array [Source] of SourceState;
  part     : array [Part] of Partition;
  top      : array [Part] of Top;
  enable   : array [Source] of boolean;
  previous : array [Source] of boolean;
  open     : boolean;
  change   : -CHANGE_DELAY..CHANGE_OPEN;    -- age of E
  inside   : array [Source] of 0..EVENTS;   -- accepted, not yet exported
  last     : Key;                           -- last exported key
  drain    : boolean;
  drained  : 0..DRAIN_LIMIT;

-- ----------------------------------------------------------------------------
-- Keys
-- ----------------------------------------------------------------------------

-- Stamps are held as ages (aligned count minus stamp), and every key ages by
-- one each cycle. Ages above ELIGIBLE are then renumbered densely, keeping
-- their order, since only the order of keys and the eligibility threshold
-- are ever compared. The window arithmetic itself is left to the testbench.

function lower(a : Key; b : Key) : boolean;
begin
  return a.age > b.age | (a.age = b.age & a.source < b.source);
end;

procedure grow(var key : Key);
begin
  if !isundefined(key.age) then
    assert key.age < AGE_TOP "age out of range";
    key.age := key.age + 1;
  end;
end;

function partition_of(s : Source) : Part;
begin
  return s / LOCAL;
end;

function takes_part(s : Source) : boolean;
begin
  return enable[s] | (open & previous[s]);
end;

function held(p : Part) : 0..EVENTS;
var
  total : 0..EVENTS;
begin
  total := 0;
  for s : Source do
    if partition_of(s) = p then
      total := total + source[s].count;
    end;
  end;
  total := total + (part[p].pick_valid ? 1 : 0) + part[p].queued
           + (part[p].out_valid ? 1 : 0) + top[p].count;
  return total;
end;

function copies(s : Source) : 0..EVENTS;
var
  total : 0..EVENTS;
begin
  total := source[s].count;
  for p : Part do
    if part[p].pick_valid & part[p].pick_event.source = s then
      total := total + 1;
    end;
    if part[p].out_valid & part[p].out_event.source = s then
      total := total + 1;
    end;
    for i : 0..QUEUE-1 do
      if i < part[p].queued & part[p].queue[i].source = s then
        total := total + 1;
      end;
    end;
    for i : 0..HEAD-1 do
      if i < top[p].count & top[p].head[i].source = s then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- Renumber the ages above ELIGIBLE densely, in order.
procedure mark(key : Key; var used : array [Age] of boolean);
begin
  if !isundefined(key.age) then
    used[key.age] := true;
  end;
end;

procedure move(var key : Key; rank : array [Age] of Age);
begin
  if !isundefined(key.age) then
    key.age := rank[key.age];
  end;
end;

procedure renumber();
var
  used : array [Age] of boolean;
  rank : array [Age] of Age;
  next : Age;
begin
  for a : Age do
    used[a] := false;
  end;
  for s : Source do
    for i : 0..CAPACITY-1 do
      mark(source[s].fifo[i], used);
    end;
    mark(source[s].bound, used);
  end;
  for p : Part do
    mark(part[p].pick_event, used);
    mark(part[p].pick_key, used);
    mark(part[p].out_event, used);
    mark(part[p].out_key, used);
    for i : 0..QUEUE-1 do
      mark(part[p].queue[i], used);
    end;
    for i : 0..HEAD-1 do
      mark(top[p].head[i], used);
    end;
  end;
  mark(last, used);

  next := ELIGIBLE + 1;
  for a : Age do
    if a <= ELIGIBLE then
      rank[a] := a;
    elsif used[a] then
      rank[a] := next;
      next := next + 1;
    else
      undefine rank[a];
    end;
  end;

  for s : Source do
    for i : 0..CAPACITY-1 do
      move(source[s].fifo[i], rank);
    end;
    move(source[s].bound, rank);
  end;
  for p : Part do
    move(part[p].pick_event, rank);
    move(part[p].pick_key, rank);
    move(part[p].out_event, rank);
    move(part[p].out_key, rank);
    for i : 0..QUEUE-1 do
      move(part[p].queue[i], rank);
    end;
    for i : 0..HEAD-1 do
      move(top[p].head[i], rank);
    end;
  end;
  move(last, rank);
end;

-- ----------------------------------------------------------------------------
-- Top: head buffers and the four-way pick
-- ----------------------------------------------------------------------------

procedure top_cycle(stall : boolean);
var
  found    : boolean;
  poppable : boolean;
  best     : Key;
  winner   : Part;
  key      : Key;
begin
  -- lowest key over head buffers and in-step keys
  found := false;
  poppable := false;
  for p : Part do
    if top[p].count > 0 then
      key := top[p].head[0];
      if !found | lower(key, best) then
        found := true;
        poppable := true;
        best := key;
        winner := p;
      end;
    elsif !part[p].out_idle & part[p].out_bound then
      key := part[p].out_key;
      if !found | lower(key, best) then
        found := true;
        poppable := false;
        best := key;
      end;
    end;
  end;

  -- pop and export
  for p : Part do
    top[p].credit := false;
  end;
  if found & poppable & !stall then
    if !isundefined(last.age) then
      assert !lower(best, last) "export below the previous key";
    end;
    last := best;
    inside[best.source] := inside[best.source] - 1;
    for i : 0..HEAD-1 do
      if i < HEAD - 1 then
        top[winner].head[i] := top[winner].head[i + 1];
      end;
    end;
    top[winner].count := top[winner].count - 1;
    undefine top[winner].head[top[winner].count];
    top[winner].credit := true;
  end;

  -- head buffer writes
  for p : Part do
    if part[p].out_valid then
      assert top[p].count < HEAD "head buffer overflow";
      top[p].head[top[p].count] := part[p].out_event;
      top[p].count := top[p].count + 1;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition: staging, pick, output queue and output register
-- ----------------------------------------------------------------------------

procedure partition_cycle(p : Part; credit : boolean);
var
  found    : boolean;
  poppable : boolean;
  best     : Key;
  key      : Key;
  sent     : boolean;
  event    : Key;
  refill   : boolean;
  room     : boolean;
begin
  if !part[p].gate then
    assert !credit "credit reached a gated partition";
    return;
  end;
  room := part[p].queued + (part[p].pick_valid ? 1 : 0) < QUEUE;

  -- offered keys
  found := false;
  poppable := false;
  for s : Source do
    if partition_of(s) = p then
      if source[s].staged > 0 then
        key := source[s].fifo[0];
        if !found | lower(key, best) then
          found := true;
          poppable := key.age >= ELIGIBLE;
          best := key;
        end;
      elsif source[s].count > 0 then
        assert !isundefined(source[s].bound.age) "refill without a bound";
        key := source[s].bound;
        if !found | lower(key, best) then
          found := true;
          poppable := false;
          best := key;
        end;
      elsif takes_part(s) then
        key.age := ELIGIBLE - 1;
        key.source := s;
        if !found | lower(key, best) then
          found := true;
          poppable := false;
          best := key;
        end;
      end;
    end;
  end;

  -- output register, queue bypass
  sent := false;
  if part[p].credits > 0 then
    if part[p].queued > 0 then
      sent := true;
      event := part[p].queue[0];
      for i : 0..QUEUE-1 do
        if i < QUEUE - 1 then
          part[p].queue[i] := part[p].queue[i + 1];
        end;
      end;
      part[p].queued := part[p].queued - 1;
      undefine part[p].queue[part[p].queued];
    elsif part[p].pick_valid then
      sent := true;
      event := part[p].pick_event;
      part[p].pick_valid := false;
    end;
  end;
  if part[p].pick_valid then
    part[p].queue[part[p].queued] := part[p].pick_event;
    part[p].queued := part[p].queued + 1;
  end;

  if part[p].out_bound & sent then
    assert !lower(event, part[p].out_key) "event below the in-step key";
  end;

  part[p].out_valid := sent;
  part[p].out_bound := true;
  if sent then
    part[p].out_event := event;
    part[p].out_key := event;
  elsif part[p].queued > 0 then
    undefine part[p].out_event;
    part[p].out_key := part[p].queue[0];
  elsif part[p].pick_bound then
    undefine part[p].out_event;
    part[p].out_key := part[p].pick_key;
  else
    undefine part[p].out_event;
    undefine part[p].out_key;
    part[p].out_bound := false;
  end;

  part[p].credits := part[p].credits - (sent ? 1 : 0) + (credit ? 1 : 0);
  part[p].out_idle := !part[p].out_bound & part[p].credits = HEAD;

  -- pick and pop
  part[p].pick_valid := false;
  undefine part[p].pick_event;
  part[p].pick_bound := found;
  if found then
    part[p].pick_key := best;
  else
    undefine part[p].pick_key;
  end;

  if found & poppable & room then
    part[p].pick_valid := true;
    part[p].pick_event := best;
  end;

  -- staging refill and pop
  for s : Source do
    if partition_of(s) = p then
      refill := source[s].staged < STAGE & source[s].count > source[s].staged;
      if part[p].pick_valid & part[p].pick_event.source = s then
        source[s].bound := source[s].fifo[0];
        for i : 0..CAPACITY-1 do
          if i < CAPACITY - 1 then
            source[s].fifo[i] := source[s].fifo[i + 1];
          end;
        end;
        source[s].count := source[s].count - 1;
        undefine source[s].fifo[source[s].count];
        source[s].staged := source[s].staged - 1;
      end;
      if refill then
        source[s].staged := source[s].staged + 1;
      end;
    end;
  end;
end;

-- Everything exported, credits home, unused partitions idle and gated
function quiet() : boolean;
begin
  return !open
         & forall s : Source do inside[s] = 0 end
         & forall p : Part do
             part[p].credits = HEAD
             & ((forall s : Source do
                   partition_of(s) != p | !takes_part(s)
                 end)
                -> part[p].out_idle & !part[p].gate)
           end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "idle, all sources enabled"
  for s : Source do
    source[s].count := 0;
    source[s].staged := 0;
    undefine source[s].fifo;
    undefine source[s].bound;
    source[s].newest := ELIGIBLE;
    enable[s] := true;
    undefine previous[s];
    inside[s] := 0;
  end;
  for p : Part do
    part[p].gate := true;
    part[p].pick_valid := false;
    undefine part[p].pick_event;
    part[p].pick_bound := false;
    undefine part[p].pick_key;
    part[p].queued := 0;
    undefine part[p].queue;
    part[p].out_valid := false;
    undefine part[p].out_event;
    part[p].out_bound := false;
    undefine part[p].out_key;
    part[p].out_idle := false;
    part[p].credits := HEAD;
    top[p].count := 0;
    undefine top[p].head;
    top[p].credit := false;
  end;
  open := false;
  undefine change;
  undefine last;
  drain := false;
  drained := 0;
end;

-- An arrival this cycle keeps the stamp order, the lateness bound and
-- the setting that applies at its stamp.
function accepted(s : Source; age : Age; write : 0..SWITCHED) : boolean;
var
  total   : 0..EVENTS;
  since   : -CHANGE_DELAY..CHANGE_OPEN;
  setting : boolean;
begin
  total := 0;
  for p : Part do
    total := total + held(p);
  end;
  if total >= EVENTS | source[s].count >= CAPACITY then
    return false;
  end;
  if age > source[s].newest + 1 then
    return false;
  end;

  if write > 0 then
    since := -CHANGE_DELAY;
    setting := (age > since ? enable[s] : enable[s] != (write - 1 = s));
  elsif open & change < CHANGE_OPEN - 1 then
    since := change + 1;
    setting := (age > since ? previous[s] : enable[s]);
  else
    setting := enable[s];
  end;
  return setting;
end;

-- ----------------------------------------------------------------------------
-- One trace cycle
-- ----------------------------------------------------------------------------

ruleset arrival : 0..SOURCES * (ELIGIBLE + 1); write : 0..SWITCHED;
        stall : boolean do
  rule "cycle"
    (write > 0 -> !open)
    & (drain -> arrival = 0 & write = 0 & !stall)
    & (arrival > 0 -> accepted((arrival - 1) / (ELIGIBLE + 1),
                               (arrival - 1) % (ELIGIBLE + 1), write))
  ==>
  var
    credit : array [Part] of boolean;
    busy   : boolean;
    s      : Source;
    age    : Age;
  begin
    for p : Part do
      credit[p] := top[p].credit;
    end;

    top_cycle(stall);
    for p : Part do
      partition_cycle(p, credit[p]);
    end;

    -- ages
    for x : Source do
      for i : 0..CAPACITY-1 do
        grow(source[x].fifo[i]);
      end;
      grow(source[x].bound);
      if source[x].newest < ELIGIBLE then
        source[x].newest := source[x].newest + 1;
      end;
      if source[x].staged > 0 | source[x].count = 0 then
        undefine source[x].bound;
      end;
    end;
    for p : Part do
      grow(part[p].pick_event);
      grow(part[p].pick_key);
      for i : 0..QUEUE-1 do
        grow(part[p].queue[i]);
      end;
      grow(part[p].out_event);
      grow(part[p].out_key);
      for i : 0..HEAD-1 do
        grow(top[p].head[i]);
      end;
    end;
    grow(last);
    renumber();

    -- enable change
    if open then
      if change = CHANGE_OPEN - 1 then
        open := false;
        undefine change;
        undefine previous;
      else
        change := change + 1;
      end;
    end;
    if write > 0 then
      previous := enable;
      enable[write - 1] := !enable[write - 1];
      open := true;
      change := -CHANGE_DELAY;
    end;

    -- arrival
    if arrival > 0 then
      s := (arrival - 1) / (ELIGIBLE + 1);
      age := (arrival - 1) % (ELIGIBLE + 1);
      assert part[partition_of(s)].gate "event reached a gated partition";
      if source[s].count = source[s].staged & source[s].staged < STAGE then
        source[s].staged := source[s].staged + 1;
      end;
      source[s].fifo[source[s].count].age := age;
      source[s].fifo[source[s].count].source := s;
      source[s].count := source[s].count + 1;
      source[s].newest := age;
      inside[s] := inside[s] + 1;
    end;

    -- root clock gates
    for p : Part do
      busy := !part[p].out_idle;
      for x : Source do
        if partition_of(x) = p & (takes_part(x) | source[x].count > 0) then
          busy := true;
        end;
      end;
      part[p].gate := busy | held(p) > 0 | part[p].credits < HEAD;
    end;

    -- forget a last key that no later export can reach
    if !isundefined(last.age) & last.age >= ELIGIBLE then
      if forall x : Source do
           forall i : 0..CAPACITY-1 do
             i >= source[x].count | source[x].fifo[i].age < last.age
           end
         end
         & forall p : Part do
             (!part[p].pick_valid | part[p].pick_event.age < last.age)
             & (!part[p].out_valid | part[p].out_event.age < last.age)
             & forall i : 0..QUEUE-1 do
                 i >= part[p].queued | part[p].queue[i].age < last.age
               end
             & forall i : 0..HEAD-1 do
                 i >= top[p].count | top[p].head[i].age < last.age
               end
           end
      then
        undefine last;
      end;
    end;

    -- drain progress
    if drain then
      if quiet() then
        drained := 0;
      elsif drained < DRAIN_LIMIT then
        drained := drained + 1;
      end;
    end;
  end;
end;

-- Arrivals and writes stop, from any state reached.
rule "drain"
  !drain
==>
  drain := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "events conserved"
  forall s : Source do
    copies(s) = inside[s]
  end;

invariant "credits conserved"
  forall p : Part do
    part[p].credits + top[p].count + (part[p].out_valid ? 1 : 0)
    + (top[p].credit ? 1 : 0) = HEAD
  end;

invariant "drain finishes"
  drained < DRAIN_LIMIT;

invariant "staging empty while buffered"
  forall s : Source do
    source[s].staged > 0 | source[s].count = 0
  end;

cover "top waits on an in-step key"
  exists p : Part do
    top[p].count = 0 & !part[p].out_idle & part[p].out_bound
  end;

cover "partition gated"
  exists p : Part do
    !part[p].gate
  end;
