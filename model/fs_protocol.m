-- Frame-store protocol of slip_ctrl

const
  -- 0 is the design. Each other value puts back one rule that the checks
  -- must catch:
  --   1 no drain time after a core reset
  --   2 no holding buffer: a new part waits in the table for its old part
  --   3 playback may start in the frame that was in progress at the start
  --   4 the old stream of a slip is read even where it is not written
  --   5 an entry is freed when its response arrives
  --   6 a switch to direct mode keeps the input's pending sets
  --   7 a tick moves the frame played on without testing the window
  --  11 a set that reads nothing is passed on without waiting for the
  --     samples of earlier sets
  --  13 a silent request is sent on fs_rq_ and its response is used
  --  14 a silent request is marked outstanding
  VARIANT: 0;

  INPUTS: 1;
  CHANNELS: 2;
  ENTRIES: 2;
  FRAMES: 4;
  PENDING: 1;
  FADE_SETS: 2;
  MODE_CHANGES: true;
  RESETS: 2;

type
  InputId: scalarset(INPUTS);
  ChannelId: 0..CHANNELS-1;
  Tag: 0..ENTRIES-1;
  Age: 0..FRAMES-1;
  Span: 0..FRAMES;
  SetIndex: 0..INPUTS*PENDING-1;
  SetCount: 0..INPUTS*PENDING;
  Position: 0..2*CHANNELS-1;
  HoldSlot: 0..CHANNELS-1;
  HoldCount: 0..CHANNELS;
  EntryCount: 0..ENTRIES;
  Sequence: 0..2*ENTRIES-1;

  SourceKind: enum {SRC_NONE, SRC_FRAME, SRC_HOLD, SRC_SILENCE};
  Source: record
    kind: SourceKind;
    age: Age;
  end;

  Mode: enum {DIRECT, WAITING, PLAYING};
  Kind: enum {ADVANCE, DROP, REPEAT, OTHER};
  Stream: enum {NEW_PART, OLD_PART};

  -- The frame played (F) is the target, and the frame named by the last
  -- event that acted (E) is named. Both are none while waiting.
  PlayState: record
    mode: Mode;
    target: Source;
    named: Source;
    old: Source;
    fade: 0..FADE_SETS;
    leaving: boolean;
    pending: 0..PENDING;
    span: Span;
    written: array[Age] of boolean;
  end;

  ReadSet: record
    input: InputId;
    new: Source;
    old: Source;
    discard: boolean;
    gold: boolean;
  end;

  Entry: record
    busy: boolean;
    arrived: boolean;
    silent: boolean;
    input: InputId;
    channel: ChannelId;
    stream: Stream;
    pair: boolean;
    source: Source;
    discard: boolean;
    gsequence: Sequence;
    gold: boolean;
  end;

  Held: record
    input: InputId;
    channel: ChannelId;
  end;

  -- A request's address is checked as it is issued. From there on the
  -- request and its response carry only its issue number, which identifies
  -- it, and the frame store holds at most one request a tag.
  Request: record
    valid: boolean;
    stale: boolean;
    gsequence: Sequence;
  end;

var
  play: array[InputId] of PlayState;
  sets: array[SetIndex] of ReadSet;
  set_count: SetCount;
  position: Position;
  table: array[Tag] of Entry;
  head: Tag;
  used: EntryCount;
  hold: array[HoldSlot] of Held;
  held: HoldCount;
  draining: boolean;
  store: array[Tag] of Request;
  delivered: Sequence;
  resets: 0..RESETS;


-- Window of frames written since the playback start

-- A frame is held as its age, the write side's tag minus the frame's tag,
-- so that states differing only by a rotation of the tags are one state.

function Complete(i: InputId; f: Age): boolean;
begin
  return f >= 1 & f + 1 <= play[i].span;
end;

function SpecWindow(i: InputId; f: Age): boolean;
begin
  return f <= play[i].span;
end;

function NewReadable(i: InputId; f: Age): boolean;
begin
  if VARIANT = 3 then
    return SpecWindow(i, f);
  end;
  return Complete(i, f);
end;

function OldReadable(i: InputId; f: Age): boolean;
begin
  if VARIANT = 4 then
    return true;
  end;
  return Complete(i, f);
end;

function Referenced(i: InputId; f: Age): boolean;
begin
  if play[i].target.kind = SRC_FRAME & play[i].target.age = f then
    return true;
  end;
  if play[i].named.kind = SRC_FRAME & play[i].named.age = f then
    return true;
  end;
  if play[i].old.kind = SRC_FRAME & play[i].old.age = f then
    return true;
  end;
  for n: SetIndex do
    if n < set_count & sets[n].input = i then
      if sets[n].new.kind = SRC_FRAME & sets[n].new.age = f then
        return true;
      end;
      if sets[n].old.kind = SRC_FRAME & sets[n].old.age = f then
        return true;
      end;
    end;
  end;
  return exists t: Tag do
    table[t].busy & !table[t].arrived & table[t].input = i
    & table[t].source.kind = SRC_FRAME & table[t].source.age = f
  end;
end;

procedure Older(var source: Source);
begin
  if source.kind = SRC_FRAME then
    source.age := source.age + 1;
  end;
end;


-- Request order within a set

-- A set requests the new stream's channels, then the old stream's. A part
-- that reads nothing issues no request, and position counts the requests
-- issued.

function NewReads(n: SetIndex): boolean;
begin
  return sets[n].new.kind = SRC_FRAME;
end;

function OldReads(n: SetIndex): boolean;
begin
  return sets[n].old.kind = SRC_FRAME;
end;

function PairSet(n: SetIndex): boolean;
begin
  return NewReads(n) & OldReads(n);
end;

function LastPosition(n: SetIndex): Position;
begin
  if PairSet(n) then
    return 2*CHANNELS - 1;
  end;
  return CHANNELS - 1;
end;

function PositionChannel(p: Position): ChannelId;
begin
  return p % CHANNELS;
end;

function PositionStream(n: SetIndex; p: Position): Stream;
begin
  if NewReads(n) & p < CHANNELS then
    return NEW_PART;
  end;
  return OLD_PART;
end;

function PositionSource(n: SetIndex; p: Position): Source;
begin
  if PositionStream(n, p) = NEW_PART then
    return sets[n].new;
  end;
  return sets[n].old;
end;

function Tail(): Tag;
begin
  return (head + used) % ENTRIES;
end;


-- Set queue

procedure PopSet();
begin
  for n: SetIndex do
    if n + 1 < set_count then
      sets[n] := sets[n + 1];
    end;
  end;
  set_count := set_count - 1;
  undefine sets[set_count];
end;

procedure DropSets(i: InputId);
var n: 0..INPUTS*PENDING;
begin
  n := 0;
  while n < set_count do
    if sets[n].input = i & !(n = 0 & position > 0) then
      -- keep the set being issued, its entries are already allocated
      for m: SetIndex do
        if m >= n & m + 1 < set_count then
          sets[m] := sets[m + 1];
        end;
      end;
      set_count := set_count - 1;
      undefine sets[set_count];
      play[i].pending := play[i].pending - 1;
    else
      n := n + 1;
    end;
  end;
end;


-- End of a playback period

procedure EndPeriod(i: InputId);
begin
  if VARIANT != 6 then
    DropSets(i);
  end;
  for n: SetIndex do
    if n < set_count & sets[n].input = i then
      sets[n].gold := true;
      if n = 0 & position > 0 & VARIANT != 6 then
        sets[n].discard := true;
      end;
    end;
  end;
  for t: Tag do
    if table[t].busy & table[t].input = i then
      table[t].discard := true;
      table[t].gold := true;
    end;
  end;
end;

procedure StartPeriod(i: InputId);
begin
  play[i].mode := WAITING;
  play[i].span := 0;
  for f: Age do
    play[i].written[f] := false;
  end;
end;


-- Core reset of the block alone

procedure CoreReset();
begin
  for i: InputId do
    undefine play[i];
    play[i].mode := WAITING;
    undefine play[i].target;
    play[i].target.kind := SRC_NONE;
    undefine play[i].named;
    play[i].named.kind := SRC_NONE;
    play[i].old.kind := SRC_NONE;
    play[i].fade := 0;
    play[i].leaving := false;
    play[i].pending := 0;
    StartPeriod(i);
  end;
  undefine sets;
  set_count := 0;
  position := 0;
  undefine table;
  for t: Tag do
    table[t].busy := false;
  end;
  head := 0;
  used := 0;
  undefine hold;
  held := 0;
  delivered := 0;
  for t: Tag do
    if store[t].valid then
      undefine store[t].gsequence;
      store[t].stale := true;
    end;
  end;
  draining := VARIANT != 1;
end;


-- Crossfade state at an event

procedure StartFade(i: InputId; f: Age);
var next: Age;
begin
  alias p: play[i] do
    if p.target.kind = SRC_FRAME & p.named.age >= 1 then
      next := p.named.age - 1;
      if OldReadable(i, next) then
        p.old.kind := SRC_FRAME;
        p.old.age := next;
      else
        undefine p.old;
        p.old.kind := SRC_HOLD;
      end;
    else
      undefine p.old;
      p.old.kind := SRC_SILENCE;
    end;
    if VARIANT = 3 | NewReadable(i, f) then
      p.target.kind := SRC_FRAME;
      p.target.age := f;
    else
      undefine p.target;
      p.target.kind := SRC_SILENCE;
    end;
    p.fade := FADE_SETS;
  end;
end;

procedure SlipEvent(i: InputId; k: Kind; f: Age; known: boolean);
var follows: boolean;
begin
  alias p: play[i] do
    if p.mode = WAITING then
      if NewReadable(i, f) then
        p.mode := PLAYING;
        p.target.kind := SRC_FRAME;
        p.target.age := f;
        p.named := p.target;
        undefine p.old;
        p.old.kind := SRC_SILENCE;
        p.fade := FADE_SETS;
      end;
    elsif p.mode = PLAYING & !p.leaving then
      follows := (k = ADVANCE | k = OTHER) & p.fade = 0
                 & f + 1 = p.named.age & NewReadable(i, f);
      if follows then
        -- play on in F' or in the previous E, else jump to F'
        if !(p.target.age = f | (p.target.age = p.named.age & known)) then
          p.target.age := f;
        end;
      else
        StartFade(i, f);
      end;
      p.named.kind := SRC_FRAME;
      p.named.age := f;
    end;
  end;
end;


-- Frame synchroniser

-- Whether the length of F is known is left free.

ruleset i: InputId; k: Kind; f: Age; known: boolean do
  rule "slip event"
    f != 0
  ==>
  begin
    SlipEvent(i, k, f, known);
  end;
end;


-- Write side

ruleset i: InputId do
  rule "input frame start"
    !Referenced(i, FRAMES - 1)
  ==>
  begin
    alias p: play[i] do
      for f: Age do
        if f < FRAMES - 1 then
          p.written[FRAMES - 1 - f] := p.written[FRAMES - 2 - f];
        end;
      end;
      p.written[1] := p.mode != DIRECT & p.span >= 1;
      p.written[0] := false;
      if p.mode != DIRECT & p.span < FRAMES then
        p.span := p.span + 1;
      end;
      Older(p.target);
      Older(p.named);
      Older(p.old);
      for n: SetIndex do
        if n < set_count & sets[n].input = i then
          Older(sets[n].new);
          Older(sets[n].old);
        end;
      end;
      for t: Tag do
        if table[t].busy & !table[t].arrived & table[t].input = i then
          Older(table[t].source);
        end;
      end;
    end;
  end;
end;


-- Mode changes

ruleset i: InputId do
  rule "request direct mode"
    MODE_CHANGES & play[i].mode != DIRECT & !play[i].leaving
  ==>
  begin
    alias p: play[i] do
      if p.mode = WAITING then
        EndPeriod(i);
        p.mode := DIRECT;
        undefine p.target;
        p.target.kind := SRC_NONE;
        undefine p.old;
        p.old.kind := SRC_NONE;
        p.fade := 0;
      else
        if p.target.kind = SRC_FRAME then
          p.old := p.target;
        else
          undefine p.old;
          p.old.kind := SRC_SILENCE;
        end;
        undefine p.target;
        p.target.kind := SRC_SILENCE;
        undefine p.named;
        p.named.kind := SRC_NONE;
        p.fade := FADE_SETS;
        p.leaving := true;
      end;
    end;
  end;

  rule "request stored mode"
    play[i].mode = DIRECT
  ==>
  begin
    StartPeriod(i);
  end;
end;


-- Genlocked tick

-- Each input takes the tick in a step of its own, which also covers the
-- order of the two inputs' sets within one tick. After the set is taken, a
-- tick with ends moves the stream played (the old stream while a mode change
-- fades out) on to the next frame if that frame is complete. Frame lengths
-- are not modelled, so ends is free.

procedure MoveOn(var source: Source; i: InputId);
begin
  if source.kind = SRC_FRAME & source.age >= 1 then
    if VARIANT = 7 | Complete(i, source.age - 1) then
      source.age := source.age - 1;
    end;
  end;
end;

ruleset i: InputId; ends: boolean do
  rule "genlocked tick"
    play[i].mode = PLAYING
  ==>
  begin
    alias p: play[i] do
      if p.pending < PENDING then
        sets[set_count].input := i;
        sets[set_count].new := p.target;
        if p.fade > 0 then
          sets[set_count].old := p.old;
        else
          undefine sets[set_count].old;
          sets[set_count].old.kind := SRC_NONE;
        end;
        sets[set_count].discard := false;
        sets[set_count].gold := false;
        set_count := set_count + 1;
        p.pending := p.pending + 1;
      end;
      if ends & p.leaving then
        MoveOn(p.old, i);
      elsif ends then
        MoveOn(p.target, i);
      end;
      if p.fade > 0 then
        p.fade := p.fade - 1;
        if p.fade = 0 then
          undefine p.old;
          p.old.kind := SRC_NONE;
          if p.target.kind = SRC_SILENCE then
            if p.leaving then
              EndPeriod(i);
              p.mode := DIRECT;
              p.leaving := false;
            else
              p.mode := WAITING;
            end;
            undefine p.target;
            p.target.kind := SRC_NONE;
            undefine p.named;
            p.named.kind := SRC_NONE;
          end;
        end;
      end;
    end;
  end;
end;


-- Request side

procedure Allocate(n: SetIndex; silent: boolean);
var t: Tag;
begin
  t := Tail();
  assert !table[t].busy "entry allocated while it holds an undelivered sample";
  table[t].busy := true;
  table[t].silent := silent;
  table[t].input := sets[n].input;
  table[t].channel := PositionChannel(position);
  table[t].stream := PositionStream(n, position);
  table[t].pair := PairSet(n);
  table[t].source := PositionSource(n, position);
  if silent & VARIANT != 13 & VARIANT != 14 then
    table[t].arrived := true;
    undefine table[t].source.age;
  else
    table[t].arrived := false;
  end;
  table[t].discard := sets[n].discard;
  table[t].gsequence := (delivered + used) % (2*ENTRIES);
  table[t].gold := sets[n].gold;
  used := used + 1;
end;

procedure NextPosition();
var i: InputId;
begin
  if position = LastPosition(0) then
    i := sets[0].input;
    play[i].pending := play[i].pending - 1;
    PopSet();
    position := 0;
  else
    position := position + 1;
  end;
end;

-- Whether a request reads is a free choice (silent). It stands for the
-- marks and the recorded lengths. A silent request takes its entry and tag
-- but is not sent, and its entry holds its answer at once. Issue and
-- transfer are one step, so no request waits on the port.

ruleset silent: boolean do
  rule "issue request"
    set_count > 0 & !draining & used < ENTRIES
    & (NewReads(0) | OldReads(0))
  ==>
  var source: Source;
  begin
    source := PositionSource(0, position);
    if !sets[0].discard then
      assert play[sets[0].input].written[source.age]
        "request for a frame not written since the playback start";
    end;
    if !silent | VARIANT = 13 then
      if store[Tail()].valid then
        error "frame store holds two requests with one tag";
      end;
      store[Tail()].valid := true;
      store[Tail()].stale := false;
      store[Tail()].gsequence := (delivered + used) % (2*ENTRIES);
    end;
    Allocate(0, silent);
    NextPosition();
  end;
end;


-- Responses

ruleset t: Tag do
  rule "response"
    store[t].valid
  ==>
  begin
    if draining then
      assert !table[t].busy "entry in use during the drain time";
    elsif !table[t].busy | table[t].arrived then
      if VARIANT != 1 then
        error "response for a tag with no outstanding request";
      end;
    else
      assert !store[t].stale "response to a request made before the reset taken";
      assert !table[t].silent "response matched to a silent request";
      assert store[t].gsequence = table[t].gsequence
        "response does not answer the request of its tag";
      table[t].arrived := true;
      undefine table[t].source.age;
      if VARIANT = 5 then
        used := used - 1;
      end;
    end;
    undefine store[t];
    store[t].valid := false;
  end;
end;

rule "drain time ends"
  draining & !exists t: Tag do store[t].valid & store[t].stale end
==>
begin
  draining := false;
end;


-- Delivery to the crossfader

procedure Retire(t: Tag);
begin
  assert table[t].gsequence = delivered "delivery out of request order";
  undefine table[t];
  table[t].busy := false;
  delivered := (delivered + 1) % (2*ENTRIES);
  head := (head + 1) % ENTRIES;
  if VARIANT != 5 then
    used := used - 1;
  end;
end;

procedure Output(t: Tag);
begin
  if !table[t].discard then
    assert !table[t].gold "sample of an earlier playback period played";
  end;
end;

-- Without the holding buffer a new part could leave the table only with its
-- old part, which is requested a stream's length later in the ring.
function PartnerArrived(): boolean;
var t: Tag;
begin
  t := (head + CHANNELS) % ENTRIES;
  return t != head & table[t].busy & table[t].arrived;
end;

rule "move new part to the holding buffer"
  table[head].busy & table[head].arrived
  & table[head].pair & table[head].stream = NEW_PART
  & (VARIANT != 2 | PartnerArrived())
==>
begin
  assert held < CHANNELS "holding buffer overflow";
  hold[held].input := table[head].input;
  hold[held].channel := table[head].channel;
  held := held + 1;
  Retire(head);
end;

rule "deliver sample"
  table[head].busy & table[head].arrived
  & !(table[head].pair & table[head].stream = NEW_PART)
==>
begin
  if table[head].pair then
    assert held > 0 "old part passed on without a held new part";
    assert hold[0].channel = table[head].channel
           & hold[0].input = table[head].input
      "crossfade pair does not match";
    for s: HoldSlot do
      if s + 1 < held then
        hold[s] := hold[s + 1];
      end;
    end;
    held := held - 1;
    undefine hold[held];
  end;
  Output(head);
  Retire(head);
end;

-- A set that reads nothing waits at the head of the queue until every
-- earlier set has passed its samples on.
rule "pass set that reads nothing"
  set_count > 0 & !NewReads(0) & !OldReads(0)
  & (VARIANT = 11 | used = 0)
==>
var i: InputId;
begin
  assert held = 0 & !exists t: Tag do table[t].busy end
    "set passed on ahead of an earlier set's samples";
  if !sets[0].discard then
    assert !sets[0].gold "sample of an earlier playback period played";
  end;
  i := sets[0].input;
  play[i].pending := play[i].pending - 1;
  PopSet();
  position := 0;
end;


-- Start at power-up

startstate "power-up"
begin
  undefine store;
  for t: Tag do
    store[t].valid := false;
  end;
  CoreReset();
  draining := false;
  resets := 0;
end;

-- Resets are counted so that the drain property below is checked in states
-- that no reset can leave. Every state reached without a reset is also
-- reached after the resets, taken at the start.

rule "core reset"
  resets < RESETS
==>
begin
  CoreReset();
  resets := resets + 1;
end;


-- Properties

function BusyEntries(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for t: Tag do
    if table[t].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function QueuedSets(i: InputId): SetCount;
var n: SetCount;
begin
  n := 0;
  for m: SetIndex do
    if m < set_count & sets[m].input = i then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "each outstanding request owns its table entry"
  forall t: Tag do
    (store[t].valid & !store[t].stale)
    = (table[t].busy & !table[t].arrived & table[t].source.kind = SRC_FRAME)
  end;

invariant "entry count matches the busy entries"
  VARIANT = 5 | used = BusyEntries();

invariant "pending sets match the queue"
  forall i: InputId do
    play[i].pending = QueuedSets(i)
  end;

liveness "reads drain"
  resets < RESETS | (set_count = 0 & used = 0 & held = 0);

liveness "every input plays"
  forall i: InputId do play[i].mode = PLAYING end;

-- The four covers below are left out in variant 2, which has no holding
-- buffer, so that its run goes on to the drain property.
cover "old part ready with its held new part"
  VARIANT = 2
  | (table[head].busy & table[head].arrived & table[head].pair
     & table[head].stream = OLD_PART & held > 0);

cover "holding buffer full"
  VARIANT = 2 | held = CHANNELS;

cover "silent new part ready for the holding buffer"
  VARIANT = 2
  | (table[head].busy & table[head].arrived & table[head].pair
     & table[head].stream = NEW_PART & table[head].silent);

cover "silent old part ready with its held new part"
  VARIANT = 2
  | (table[head].busy & table[head].arrived & table[head].pair
     & table[head].stream = OLD_PART & held > 0 & table[head].silent);

cover "set that reads nothing waits for earlier sets"
  set_count > 0 & !NewReads(0) & !OldReads(0) & used > 0;

cover "old stream held"
  exists i: InputId do play[i].old.kind = SRC_HOLD end;

cover "crossfade to silence after an unwritten frame"
  exists i: InputId do play[i].target.kind = SRC_SILENCE & !play[i].leaving end;

cover "discarded entry in the table"
  exists t: Tag do table[t].busy & table[t].discard end;

cover "stale response during the drain time"
  draining & exists t: Tag do store[t].valid & store[t].stale end;

cover "table full"
  used = ENTRIES;

cover "silent entry waits behind an outstanding entry"
  table[head].busy & !table[head].arrived
  & table[(head + 1) % ENTRIES].busy & table[(head + 1) % ENTRIES].silent;

cover "frame played runs ahead of the frame named"
  exists i: InputId do
    play[i].mode = PLAYING & play[i].fade = 0 & play[i].target.kind = SRC_FRAME
    & play[i].target.age + 1 = play[i].named.age
  end;

cover "frame played lags the frame named"
  exists i: InputId do
    play[i].mode = PLAYING & play[i].fade = 0 & play[i].target.kind = SRC_FRAME
    & play[i].target.age = play[i].named.age + 1
  end;
