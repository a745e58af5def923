-- ============================================================================
-- credit_link.m : source link credits with resets, enables and discards
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SOURCES        : 1;
  DEPTH          : 2;    -- buffer entries and initial credits (64)
  LATE           : 2;    -- largest lateness of an event (48)
  STAMPS         : 16;   -- 4-bit stamps
  CHANGE_DELAY   : 2;    -- E after the acknowledge (16)
  CHANGE_OPEN    : 3;    -- counts from E until the change closes (64)
  SOURCE_RELEASE : 2;    -- latest source release after rst_n rises (8)
  CREDIT_START   : 3;    -- first credit pulse after rst_n rises (16)
  DRAIN_LIMIT    : 12;   -- cycles for every credit to return
  RELEASES       : 3;    -- (SOURCE_RELEASE + 1) ^ SOURCES

type
  Source  : 0..SOURCES-1;
  Stamp   : 0..STAMPS-1;
  Credits : 0..DEPTH;
  Mask    : 0..(1 << SOURCES) - 1;
  Release : 0..RELEASES - 1;

  Event : record
    stamp  : Stamp;
    accept : boolean;    -- the setting that applies at the stamp
  end;

  SourceLink : record
    running : boolean;
    release : 0..SOURCE_RELEASE;
    credits : Credits;
    held    : Credits;   -- retired, not yet sent
    retired : array [0..DEPTH-1] of Event;
  end;

  Ingress : record
    valid    : boolean;  -- link register
    event    : Event;
    buffered : Credits;
    owed     : Credits;
    initial  : Credits;  -- initial credits not yet returned
    credit   : boolean;  -- src_credit register
  end;

  Setting : record
    enable   : array [Source] of boolean;
    previous : array [Source] of boolean;
    change   : Stamp;    -- effective count E
    open     : boolean;
  end;

var
  count   : Stamp;
  resets  : 0..1;
  since   : 0..CREDIT_START;
  started : boolean;
  link    : array [Source] of SourceLink;
  ingress : array [Source] of Ingress;
  regs    : Setting;
  ctl     : Setting;
  drain   : boolean;
  drained : 0..DRAIN_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function earlier(a : Stamp; b : Stamp) : boolean;
begin
  return (a + STAMPS - b) % STAMPS >= STAMPS / 2;
end;

function bit(mask : Mask; s : Source) : boolean;
begin
  return (mask >> s) % 2 = 1;
end;

function applies(setting : Setting; s : Source; stamp : Stamp) : boolean;
begin
  if setting.open & earlier(stamp, setting.change) then
    return setting.previous[s];
  end;
  return setting.enable[s];
end;

procedure clear_setting(var setting : Setting);
begin
  for s : Source do
    setting.enable[s] := false;
    undefine setting.previous[s];
  end;
  undefine setting.change;
  setting.open := false;
end;

function digit(release : Release; s : Source) : 0..SOURCE_RELEASE;
var
  rest : Release;
begin
  rest := release;
  for i : Source do
    if i < s then
      rest := rest / (SOURCE_RELEASE + 1);
    end;
  end;
  return rest % (SOURCE_RELEASE + 1);
end;

procedure enter_reset(release : Release);
begin
  since := 0;
  started := false;
  for s : Source do
    link[s].running := false;
    link[s].release := digit(release, s);
    link[s].credits := 0;
    link[s].held := 0;
    undefine link[s].retired;
    ingress[s].valid := false;
    undefine ingress[s].event;
    ingress[s].buffered := 0;
    ingress[s].owed := 0;
    ingress[s].initial := 0;
    ingress[s].credit := false;
  end;
  clear_setting(regs);
  clear_setting(ctl);
end;

-- ----------------------------------------------------------------------------
-- Start and reset
-- ----------------------------------------------------------------------------

ruleset release : Release do
  startstate "reset released"
    count := 0;
    resets := 1;
    drain := false;
    drained := 0;
    enter_reset(release);
  end;

  rule "trace reset"
    resets > 0 & !drain
  ==>
    resets := resets - 1;
    count := (count + 1) % STAMPS;
    enter_reset(release);
  end;
end;

-- ----------------------------------------------------------------------------
-- One trace cycle
-- ----------------------------------------------------------------------------

ruleset retire : Mask; send : Mask; free : Mask; write : 0..1 << SOURCES do
  rule "cycle"
    forall s : Source do
      (bit(retire, s) -> link[s].running & link[s].credits > 0)
      & (bit(send, s) -> link[s].held > 0 | bit(retire, s))
      & (link[s].held > 0
         & (count + STAMPS - link[s].retired[0].stamp) % STAMPS = LATE
         -> bit(send, s))
      & (bit(free, s) -> ingress[s].buffered > 0)
    end
    & (write > 0 -> started & !regs.open
                    & forall s : Source do ingress[s].initial = 0 end)
    & (drain -> retire = 0 & write = 0
                & forall s : Source do
                    (link[s].held > 0 -> bit(send, s))
                    & (ingress[s].buffered > 0 -> bit(free, s))
                  end)
  ==>
  var
    pulse    : array [Source] of boolean;
    arriving : array [Source] of boolean;
    event    : array [Source] of Event;
    owed     : 0..3 * DEPTH;
    accept   : boolean;
  begin
    for s : Source do
      pulse[s] := ingress[s].credit;
      arriving[s] := ingress[s].valid;
      event[s] := ingress[s].event;
    end;

    -- ingress
    for s : Source do
      owed := ingress[s].owed;

      if arriving[s] then
        accept := applies(ctl, s, event[s].stamp);
        assert accept = event[s].accept "event taken by the wrong setting";
        if accept then
          assert ingress[s].buffered < DEPTH "buffer overflow";
          ingress[s].buffered := ingress[s].buffered + 1;
        else
          owed := owed + 1;
        end;
      end;

      if bit(free, s) then
        ingress[s].buffered := ingress[s].buffered - 1;
        owed := owed + 1;
      end;

      if since = CREDIT_START - 2 then
        owed := owed + DEPTH;
        ingress[s].initial := DEPTH;
      end;

      ingress[s].credit := ingress[s].owed > 0;
      if ingress[s].owed > 0 then
        owed := owed - 1;
        if ingress[s].initial > 0 then
          ingress[s].initial := ingress[s].initial - 1;
        end;
      end;

      assert owed <= DEPTH "owed count above the depth";
      ingress[s].owed := owed;
    end;

    -- sources
    for s : Source do
      if pulse[s] then
        assert link[s].running "credit reached a source in reset";
        assert link[s].credits + link[s].held < DEPTH
          "credit beyond the depth";
        link[s].credits := link[s].credits + 1;
      end;

      if bit(retire, s) then
        link[s].credits := link[s].credits - 1;
        link[s].retired[link[s].held].stamp := count;
        link[s].retired[link[s].held].accept := applies(regs, s, count);
        link[s].held := link[s].held + 1;
      end;

      if bit(send, s) then
        assert link[s].running "event sent from reset";
        ingress[s].valid := true;
        ingress[s].event := link[s].retired[0];
        for i := 0 to DEPTH - 2 do
          link[s].retired[i] := link[s].retired[i + 1];
        end;
        link[s].held := link[s].held - 1;
        undefine link[s].retired[link[s].held];
      else
        ingress[s].valid := false;
        undefine ingress[s].event;
      end;

      if !link[s].running & link[s].release = since then
        link[s].running := true;
        undefine link[s].release;
      end;
    end;

    -- enables
    ctl := regs;

    if regs.open & count = (regs.change + CHANGE_OPEN) % STAMPS then
      regs.open := false;
      undefine regs.change;
      for s : Source do
        undefine regs.previous[s];
      end;
    end;

    if write > 0 then
      regs.previous := regs.enable;
      for s : Source do
        regs.enable[s] := bit(write - 1, s);
      end;
      regs.change := (count + CHANGE_DELAY) % STAMPS;
      regs.open := true;
    end;

    -- counts
    if since = CREDIT_START - 2 then
      started := true;
    end;
    if since < CREDIT_START then
      since := since + 1;
    end;
    count := (count + 1) % STAMPS;
    if drain & drained < DRAIN_LIMIT then
      drained := drained + 1;
    end;
  end;
end;

-- The sources stop and the buffers drain from any state reached.
rule "drain"
  !drain
==>
  drain := true;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved"
  forall s : Source do
    link[s].credits + link[s].held + (ingress[s].valid ? 1 : 0)
    + ingress[s].buffered + ingress[s].owed + (ingress[s].credit ? 1 : 0)
    = (started ? DEPTH : 0)
  end;

invariant "every credit returns"
  drained = DRAIN_LIMIT
  -> forall s : Source do
       link[s].credits = DEPTH
     end;

cover "discard while buffered"
  exists s : Source do
    ingress[s].valid & !ingress[s].event.accept & ingress[s].buffered > 0
  end;

cover "event taken by the previous setting"
  exists s : Source do
    ingress[s].valid & ctl.open
    & ingress[s].event.accept = ctl.previous[s]
    & ingress[s].event.accept != ctl.enable[s]
  end;
