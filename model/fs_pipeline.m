-- Read pipeline of slip_ctrl, cycle by cycle

const
  -- 0 is the design. Each other value puts back one rule that the checks
  -- must catch:
  --   1 no drain time after a core reset
  --   2 no holding buffer: a new part waits in the table for its old part
  --   5 an entry is freed when its response arrives
  --   8 a count of pending sets, addressed from the live playback registers
  --   9 a tick in the cycle of an event advances the new frame's index
  --  10 every advance restarts the named frame at index 0
  --  12 the holding decision is taken from the set at the head of the
  --     queue, not from the set whose entries are passed on
  --  13 a silent request is sent on fs_rq_ and its response is used
  --  14 a silent request is marked outstanding
  --  15 a silent request waits for fs_rq_ready
  --  16 a request waiting on fs_rq_ turns silent and is withdrawn
  --  17 a silent request's entry is not written with the zero sample
  VARIANT: 0;

  CHANNELS: 2;
  ENTRIES: 2;
  FRAMES: 3;
  INDEXES: 2;
  PENDING: 2;
  RESETS: 2;

type
  ChannelId: 0..CHANNELS-1;
  Tag: 0..ENTRIES-1;
  TagChoice: 0..ENTRIES;
  Offset: 0..FRAMES-1;
  Index: 0..INDEXES-1;
  SetIndex: 0..PENDING-1;
  SetCount: 0..PENDING;
  Position: 0..2*CHANNELS-1;
  HoldSlot: 0..CHANNELS-1;
  HoldCount: 0..CHANNELS;
  FlightSlot: 0..1;
  FlightCount: 0..2;
  EntryCount: 0..ENTRIES;
  Sequence: 0..2*ENTRIES-1;

  -- 0 no event, 1 advance to the frame after the one last named, 2 + d a
  -- drop or repeat whose frame is d frames after the one last named
  EventChoice: 0..FRAMES+1;

  Mode: enum {WAITING, PLAYING};
  Stream: enum {NEW_PART, OLD_PART};

  -- A frame is held as its offset from the frame named by the last event
  -- (E), so that states differing only by a rotation of the tags are one
  -- state.
  Address: record
    frame: Offset;
    index: Index;
    channel: ChannelId;
  end;

  ReadSet: record
    frame: Offset;
    index: Index;
    fade: boolean;
    old: Offset;
  end;

  -- The address of a request is checked against the reference as the
  -- request is loaded. From there on a request and its response carry only
  -- its issue number, which identifies it. The channel, part and pairing
  -- of an entry are kept for the checks only, because the block derives
  -- them from the set in flight and its count of entries passed on. So is
  -- silent, whether its request was silent. Of the sample only zero is
  -- kept: whether the entry holds the zero answer or a word from the store.
  Entry: record
    busy: boolean;
    arrived: boolean;
    zero: boolean;
    channel: ChannelId;
    stream: Stream;
    pair: boolean;
    silent: boolean;
    gsequence: Sequence;
  end;

  Request: record
    valid: boolean;
    stale: boolean;
    gsequence: Sequence;
  end;

var
  -- playback state
  mode: Mode;
  frame: Offset;
  index: Index;
  fading: boolean;
  old: Offset;

  -- pending read sets and the request register on fs_rq_
  sets: array[SetIndex] of ReadSet;
  set_count: SetCount;
  head_fresh: boolean;
  position: Position;
  rq_valid: boolean;
  rq_tag: Tag;
  rq_sequence: Sequence;

  -- response table, sets in flight, holding buffer and the register
  -- towards the crossfader
  table: array[Tag] of Entry;
  head: Tag;
  used: EntryCount;
  flight: array[FlightSlot] of boolean;
  flight_count: FlightCount;
  retire_number: Position;
  hold: array[HoldSlot] of ChannelId;
  held: HoldCount;
  play_valid: boolean;
  draining: boolean;

  -- frame store, one request a tag at most
  store: array[Tag] of Request;

  -- reference: the sets that the specification gives, and issue order
  gmode: Mode;
  gframe: Offset;
  gindex: Index;
  gfading: boolean;
  gold: Offset;
  gsets: array[SetIndex] of ReadSet;
  gset_count: SetCount;
  issued: Sequence;
  resets: 0..RESETS;


-- Request order within a set: the new stream's channels, then in a
-- crossfade the old stream's

function PositionChannel(p: Position): ChannelId;
begin
  return p % CHANNELS;
end;

function PositionStream(fade: boolean; p: Position): Stream;
begin
  if fade & p >= CHANNELS then
    return OLD_PART;
  end;
  return NEW_PART;
end;

function HeadFade(): boolean;
begin
  if VARIANT = 8 then
    return fading;
  end;
  return sets[0].fade;
end;

function LastOfSet(p: Position): boolean;
begin
  if HeadFade() then
    return p = 2*CHANNELS - 1;
  end;
  return p = CHANNELS - 1;
end;

function HeadAddress(p: Position): Address;
var a: Address;
begin
  a.channel := PositionChannel(p);
  if VARIANT = 8 then
    -- a count of pending sets, addressed from the live playback registers
    a.index := index;
    if PositionStream(HeadFade(), p) = OLD_PART then
      a.frame := old;
    else
      a.frame := 0;
    end;
  else
    if PositionStream(HeadFade(), p) = OLD_PART then
      a.frame := sets[0].old;
      a.index := 0;
    else
      a.frame := sets[0].frame;
      a.index := sets[0].index;
    end;
  end;
  return a;
end;

function Expected(p: Position): Address;
var a: Address;
begin
  a.channel := PositionChannel(p);
  if PositionStream(gsets[0].fade, p) = OLD_PART then
    a.frame := gsets[0].old;
    a.index := 0;
  else
    a.frame := gsets[0].frame;
    a.index := gsets[0].index;
  end;
  return a;
end;


-- Request port

-- The frame store raises fs_rq_ready only while fs_rq_valid is high, which
-- a valid and ready handshake allows. A silent request held in the request
-- register (variant 15) is not on the port.
function PortValid(): boolean;
begin
  if !rq_valid then
    return false;
  end;
  return !(VARIANT = 15 & table[rq_tag].silent);
end;


-- Passing on in request order

function HeadArrived(): boolean;
begin
  return table[head].busy & table[head].arrived;
end;

-- The new part of a set that reads both streams moves into the holding
-- buffer, which frees its entry for the old part.
function Holding(): boolean;
begin
  if VARIANT = 12 then
    return set_count > 0 & sets[0].fade & retire_number < CHANNELS;
  end;
  return flight_count > 0 & flight[0] & retire_number < CHANNELS;
end;

-- Without the holding buffer a new part could leave the table only with its
-- old part, which is requested a stream's length later in the ring.
function PartnerArrived(): boolean;
var t: Tag;
begin
  t := (head + CHANNELS) % ENTRIES;
  return t != head & table[t].busy & table[t].arrived;
end;

-- Issue numbers count from the oldest entry not yet passed on, and every
-- number moves down by one as an entry leaves the table. The checks only
-- compare issue numbers with each other, so this merges states that differ
-- only in how many samples have left.
procedure Renumber();
begin
  for t: Tag do
    if table[t].busy then
      table[t].gsequence := (table[t].gsequence + 2*ENTRIES - 1) % (2*ENTRIES);
    end;
    if store[t].valid & !store[t].stale then
      store[t].gsequence := (store[t].gsequence + 2*ENTRIES - 1) % (2*ENTRIES);
    end;
  end;
  if rq_valid then
    rq_sequence := (rq_sequence + 2*ENTRIES - 1) % (2*ENTRIES);
  end;
  issued := (issued + 2*ENTRIES - 1) % (2*ENTRIES);
end;

function LastRetire(): boolean;
begin
  return retire_number % CHANNELS = CHANNELS - 1
         & (retire_number >= CHANNELS | !flight[0]);
end;

procedure PopFlight();
begin
  if flight_count = 2 then
    flight[0] := flight[1];
  end;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;


-- Frame offsets after an event

procedure Shift(var frame: Offset; d: Offset);
begin
  frame := (frame + FRAMES - d) % FRAMES;
end;

procedure ShiftAll(d: Offset);
begin
  Shift(frame, d);
  Shift(gframe, d);
  if fading then
    Shift(old, d);
  end;
  if gfading then
    Shift(gold, d);
  end;
  for n: SetIndex do
    if n < set_count & VARIANT != 8 then
      Shift(sets[n].frame, d);
      if sets[n].fade then
        Shift(sets[n].old, d);
      end;
    end;
    if n < gset_count then
      Shift(gsets[n].frame, d);
      if gsets[n].fade then
        Shift(gsets[n].old, d);
      end;
    end;
  end;
end;


-- Queues

procedure PopSet();
begin
  if set_count = 2 then
    sets[0] := sets[1];
  end;
  set_count := set_count - 1;
  undefine sets[set_count];
end;

procedure PopReference();
begin
  if gset_count = 2 then
    gsets[0] := gsets[1];
  end;
  gset_count := gset_count - 1;
  undefine gsets[gset_count];
end;


-- Reset

procedure ClearBlock();
begin
  mode := WAITING;
  frame := 0;
  index := 0;
  fading := false;
  undefine old;
  undefine sets;
  set_count := 0;
  head_fresh := true;
  position := 0;
  rq_valid := false;
  undefine rq_tag;
  undefine rq_sequence;
  undefine table;
  for t: Tag do
    table[t].busy := false;
  end;
  head := 0;
  used := 0;
  undefine flight;
  flight_count := 0;
  retire_number := 0;
  undefine hold;
  held := 0;
  play_valid := false;
  gmode := WAITING;
  gframe := 0;
  gindex := 0;
  gfading := false;
  undefine gold;
  undefine gsets;
  gset_count := 0;
  issued := 0;
end;

-- The frame store keeps its requests and holds its response while the
-- block is in reset. Resets are counted so that the drain property below is
-- checked in states that no reset can leave.

rule "reset cycle"
  resets < RESETS
==>
begin
  for t: Tag do
    if store[t].valid then
      undefine store[t].gsequence;
      store[t].stale := true;
    end;
  end;
  ClearBlock();
  draining := VARIANT != 1;
  resets := resets + 1;
end;


-- One clock cycle

-- Every decision below is taken from the values registered at the start of
-- the cycle. There is no bypass inside slip_ctrl, so an arrival is delivered
-- at the earliest in the next cycle, and an entry freed by a delivery is
-- allocated at the earliest in the next cycle.

-- Every frame holds INDEXES samples and its length is known. A tick at the
-- last index leaves the frame played for the next one while F is E or the
-- frame before, which stands for F+1 being in the window. F then stays
-- within a frame of E, as it does while the frame synchronizer names one
-- frame per output frame.

function Ends(f: Offset; x: Index): boolean;
begin
  return x = INDEXES - 1 & (f = 0 | f = FRAMES - 1);
end;

-- Whether a request reads is a free choice (silent), made as the request
-- is loaded. It stands for the window, the marks and the recorded lengths.
-- While a request waits on the port the choice is free as well, and the
-- block must keep the request on the port whatever it is.

ruleset tick: boolean; event: EventChoice; rq_ready: boolean;
        answered: TagChoice; play_ready: boolean; silent: boolean do
  rule "cycle"
    (answered < ENTRIES -> store[answered].valid)
    & (rq_ready -> PortValid())
    & (play_ready -> play_valid)
    & (silent -> (rq_valid & !rq_ready)
                 | (set_count > 0 & !head_fresh & !draining & used < ENTRIES))
  ==>
  var
    rq_fire: boolean;
    holds: boolean;
    deliver: boolean;
    load: boolean;
    push: boolean;
    popped: boolean;
    slip: boolean;
    jump: boolean;
    d: Offset;
    t: Tag;
    request: Address;
    set: ReadSet;
    was_mode: Mode;
    was_frame: Offset;
    was_index: Index;
    was_fading: boolean;
    was_gmode: Mode;
    was_gframe: Offset;
    was_gfading: boolean;
    was_used: EntryCount;
    was_head: Tag;
    was_rq_valid: boolean;
    was_rq_sequence: Sequence;
  begin
    -- decisions from registered values
    rq_fire := rq_valid & rq_ready;
    holds := HeadArrived() & Holding() & (VARIANT != 2 | PartnerArrived());
    deliver := HeadArrived() & !Holding() & (!play_valid | play_ready);
    load := (!rq_valid | rq_fire) & set_count > 0 & !head_fresh & !draining
            & used < ENTRIES;
    was_used := used;
    was_head := head;
    was_rq_valid := rq_valid;
    if rq_valid then
      was_rq_sequence := rq_sequence;
    else
      undefine was_rq_sequence;
    end;
    was_mode := mode;
    was_frame := frame;
    was_index := index;
    was_fading := fading;
    was_gmode := gmode;
    was_gframe := gframe;
    was_gfading := gfading;

    -- request transfer on fs_rq_
    if rq_fire then
      if store[rq_tag].valid then
        error "frame store holds two requests with one tag";
      end;
      store[rq_tag].valid := true;
      store[rq_tag].stale := false;
      store[rq_tag].gsequence := rq_sequence;
      rq_valid := false;
      undefine rq_tag;
      undefine rq_sequence;
    end;

    -- response on fs_rd_, which is ready unless in reset
    if answered < ENTRIES then
      t := answered;
      if draining then
        if table[t].busy then
          error "entry in use during the drain time";
        end;
      elsif !table[t].busy | table[t].arrived then
        if VARIANT != 1 then
          error "response for a tag with no outstanding request";
        end;
      else
        assert !store[t].stale
          "response to a request made before the reset taken";
        assert !table[t].silent "response matched to a silent request";
        assert store[t].gsequence = table[t].gsequence
          "response does not answer the request of its tag";
        table[t].arrived := true;
        table[t].zero := false;
        if VARIANT = 5 then
          used := used - 1;
        end;
      end;
      undefine store[t];
      store[t].valid := false;
    end;

    -- head entry into the holding buffer, or passed to the crossfader
    if play_valid & play_ready then
      play_valid := false;
    end;
    if holds then
      if !table[head].pair | table[head].stream != NEW_PART then
        error "sample moved into the holding buffer is not a crossfade's new part";
      end;
      assert held < CHANNELS "holding buffer overflow";
      hold[held] := table[head].channel;
      held := held + 1;
    end;
    if deliver then
      if table[head].pair & table[head].stream = NEW_PART then
        error "crossfade's new part passed on without its old part";
      end;
      if table[head].pair then
        assert held > 0 "old part passed on without a held new part";
        assert hold[0] = table[head].channel "crossfade pair does not match";
        for s: HoldSlot do
          if s + 1 < held then
            hold[s] := hold[s + 1];
          end;
        end;
        held := held - 1;
        undefine hold[held];
      end;
      play_valid := true;
    end;
    if holds | deliver then
      assert table[head].gsequence = 0 "delivery out of request order";
      assert table[head].zero = table[head].silent
        "sample passed on is not the answer to its request";
      assert table[head].channel = retire_number % CHANNELS
        "sample passed on with another channel's number";
      undefine table[head];
      table[head].busy := false;
      head := (head + 1) % ENTRIES;
      if VARIANT != 5 then
        used := used - 1;
      end;
      if LastRetire() then
        retire_number := 0;
        PopFlight();
      else
        retire_number := retire_number + 1;
      end;
    end;

    -- next request, with its entry allocated as it is loaded
    popped := false;
    if load then
      t := (was_head + was_used) % ENTRIES;
      if table[t].busy then
        error "entry allocated while it holds an undelivered sample";
      end;
      request := HeadAddress(position);
      assert request = Expected(position)
        "request address differs from the set given at its tick";
      if position = 0 then
        assert flight_count < 2 "third set in flight";
        flight[flight_count] := HeadFade();
        flight_count := flight_count + 1;
      end;
      table[t].busy := true;
      table[t].silent := silent;
      if silent then
        cover "silent request taken while fs_rq_ready is low" !rq_ready;
      end;
      if silent & VARIANT != 13 & VARIANT != 14 & VARIANT != 15 then
        table[t].arrived := true;
        table[t].zero := VARIANT != 17;
      else
        table[t].arrived := false;
      end;
      if !silent | VARIANT = 13 | VARIANT = 15 then
        rq_valid := true;
        rq_tag := t;
        rq_sequence := issued;
      end;
      table[t].channel := PositionChannel(position);
      table[t].stream := PositionStream(HeadFade(), position);
      table[t].pair := HeadFade();
      table[t].gsequence := issued;
      issued := (issued + 1) % (2*ENTRIES);
      used := used + 1;
      if LastOfSet(position) then
        position := 0;
        popped := true;
      else
        position := position + 1;
      end;
    end;

    -- A request that waits on the port stays there whatever the choice.
    if silent & was_rq_valid & !rq_ready then
      if VARIANT = 16 then
        table[rq_tag].silent := true;
        table[rq_tag].arrived := true;
        table[rq_tag].zero := true;
        rq_valid := false;
        undefine rq_tag;
        undefine rq_sequence;
      end;
      cover "request waiting on the port stays sent" rq_valid;
    end;
    if was_rq_valid & !rq_fire then
      if !rq_valid | rq_sequence != was_rq_sequence then
        error "request withdrawn from fs_rq_ before its transfer";
      end;
    end;

    -- reference sets, as the specification gives them
    push := tick & was_gmode = PLAYING & gset_count < PENDING;
    if push then
      set.frame := gframe;
      set.index := gindex;
      set.fade := was_gfading;
      if was_gfading then
        set.old := gold;
      else
        undefine set.old;
      end;
    end;
    if popped then
      PopReference();
    end;
    if push then
      gsets[gset_count] := set;
      gset_count := gset_count + 1;
    end;
    if tick & was_gmode = PLAYING then
      if Ends(gframe, gindex) then
        gframe := (gframe + 1) % FRAMES;
        gindex := 0;
      elsif gindex < INDEXES - 1 then
        gindex := gindex + 1;
      end;
      gfading := false;
      undefine gold;
    end;

    -- pending sets of the block, pushed at the tick from registered values
    push := tick & was_mode = PLAYING & set_count < PENDING;
    if push then
      set.frame := was_frame;
      set.index := was_index;
      set.fade := was_fading;
      if was_fading then
        set.old := old;
      else
        undefine set.old;
      end;
    end;

    -- A set loads nothing in its first cycle at the head, in which the block
    -- registers whether each of its requests reads the store.
    head_fresh := popped | set_count = 0;
    if popped then
      if VARIANT = 8 then
        set_count := set_count - 1;
      else
        PopSet();
      end;
    end;
    if push then
      if VARIANT != 8 then
        sets[set_count] := set;
      end;
      set_count := set_count + 1;
    end;

    -- playback state of the block
    if tick & was_mode = PLAYING then
      if Ends(frame, index) then
        frame := (frame + 1) % FRAMES;
        index := 0;
      elsif index < INDEXES - 1 then
        index := index + 1;
      end;
      fading := false;
      undefine old;
    end;

    -- Event: E moves by d. An advance to E+1 plays on when F is E+1 or E,
    -- keeping the tick's step of F and x. A start, a jump or a slip sets F to
    -- the new E at index 0, over the tick. The event sees the crossfade flag
    -- that the tick leaves, and F as it was before the edge.
    if event > 0 then
      if event = 1 then
        d := 1;
      else
        d := event - 2;
      end;
      if was_gmode = PLAYING then
        ShiftAll(d);
      end;
      if was_gmode = WAITING then
        gmode := PLAYING;
        gframe := 0;
        gindex := 0;
      elsif gfading | event != 1 then
        gold := (1 + FRAMES - d) % FRAMES;
        gfading := true;
        gframe := 0;
        gindex := 0;
      elsif was_gframe != 0 & was_gframe != 1 then
        gframe := 0;
        gindex := 0;
      end;
      if was_mode = WAITING then
        mode := PLAYING;
        slip := false;
        jump := true;
      else
        slip := fading | event != 1;
        jump := !slip & (VARIANT = 10 | (was_frame != 0 & was_frame != 1));
        if slip then
          old := (1 + FRAMES - d) % FRAMES;
          fading := true;
        end;
      end;
      if slip | jump then
        frame := 0;
        if !(VARIANT = 9 & tick & was_mode = PLAYING) then
          index := 0;
        end;
      end;
    end;

    -- drain time ends once no response to an earlier request can come
    if draining & !exists u: Tag do store[u].valid & store[u].stale end then
      draining := false;
    end;

    -- renumber from the new head
    if holds | deliver then
      Renumber();
    end;
  end;
end;


-- Start at power-up

startstate "power-up"
begin
  undefine store;
  for t: Tag do
    store[t].valid := false;
  end;
  ClearBlock();
  draining := false;
  resets := 0;
end;


-- Properties

invariant "each outstanding request owns its table entry"
  forall t: Tag do
    ((PortValid() & rq_tag = t) | (store[t].valid & !store[t].stale))
    = (table[t].busy & !table[t].arrived)
    & !(rq_valid & rq_tag = t & store[t].valid & !store[t].stale)
  end;

invariant "entry count matches the busy entries"
  VARIANT = 5
  | used = (table[0].busy ? 1 : 0) + (table[ENTRIES-1].busy ? 1 : 0)
  | ENTRIES != 2;

invariant "pending sets match the reference"
  VARIANT = 8 | set_count = gset_count;

liveness "reads drain"
  resets < RESETS | (set_count = 0 & used = 0 & !rq_valid & held = 0);

-- The four covers below are left out in variant 2, which has no holding
-- buffer, so that its run goes on to the drain property.
cover "old part waits with its new part held"
  VARIANT = 2
  | (held > 0 & table[head].busy & table[head].stream = OLD_PART
     & !table[head].arrived);

cover "holding buffer full"
  VARIANT = 2 | held = CHANNELS;

cover "silent new part ready for the holding buffer"
  VARIANT = 2 | (HeadArrived() & Holding() & table[head].silent);

cover "silent old part ready with its held new part"
  VARIANT = 2
  | (held > 0 & HeadArrived() & table[head].stream = OLD_PART
     & table[head].silent);

cover "two sets in flight"
  flight_count = 2;

cover "silent entry waits behind an outstanding entry"
  table[head].busy & !table[head].arrived
  & table[(head + 1) % ENTRIES].busy & table[(head + 1) % ENTRIES].silent;

cover "head set waits its first cycle with an entry free"
  head_fresh & set_count > 0 & !rq_valid & !draining & used < ENTRIES;

cover "read sets full"
  set_count = PENDING & used = ENTRIES;

cover "stale response during the drain time"
  draining & exists t: Tag do store[t].valid & store[t].stale end;

-- Variant 8 keeps no set descriptors, so this cover is left out there.
cover "crossfade set pending behind a plain set"
  VARIANT = 8 | (set_count = 2 & !sets[0].fade & sets[1].fade);

cover "advance plays on while the frame before it is played"
  mode = PLAYING & frame = FRAMES - 1;
