const
  WINDOW : 4;
  TAGS : 4;                      -- bank is the tag LSB
  LIMIT : 2;                     -- timeout period in ticks
  CHANNEL : 2;                   -- responses in flight
  LOCAL_DEPTH : 4;               -- local request queue
  DOWN_DEPTH : 2;                -- downstream transmit FIFO words
  DEAD : WINDOW;                 -- owner that has left the window

  -- planted faults, one at a time
  DUPLICATE_RESPONSES : false;
  BUG_SHARED_TAG_RESERVATION : false;
  BUG_READY_WITH_WRITE : false;
  BUG_EARLY_TAG_RETURN : false;

type
  Seq : 0..WINDOW-1;
  Owner : 0..WINDOW;
  Count : 0..WINDOW;
  Tag : 0..TAGS-1;
  TagCount : 0..TAGS;
  Bank : 0..1;
  Ticks : 0..LIMIT;
  Slot : 0..CHANNEL-1;
  LocalSlot : 0..LOCAL_DEPTH-1;
  DownSlot : 0..DOWN_DEPTH-1;
  Half : 0..1;                   -- request slot in a word

  Kind : enum { NONE, LOCAL, FORWARD, REJECT };
  TagState : enum { FREE, AWAITING, ANSWERED, TIMED_OUT };
  Source : enum { ENGINE, RESPONSE, REJECT_ERROR, TIMEOUT_ERROR };

  -- Every datum carries the sequence of the request it belongs to, or DEAD
  -- once that request has left the window. The pipeline never reads it.
  Datum : record
    source : Source;
    owner : Owner;
  end;

  Word : array [Half] of Kind;

  Entry : record
    kind : Kind;                 -- NONE for a free entry
    tag : Tag;
    written : boolean;
    ready : boolean;
  end;

  TagEntry : record
    state : TagState;
    origin : Seq;                -- tag table
    age : Ticks;
    sent : boolean;              -- request has left the downstream FIFO
    since : Ticks;               -- ticks since it left
    read : boolean;              -- merge has read the result
    result : Datum;              -- forwarded result store
  end;

  Message : record
    tag : Tag;
    owner : Owner;
    age : Ticks;                 -- ticks since the request left
  end;

var
  -- PIPELINE
  classifier : Word;             -- read last cycle, allocated this cycle
  window : array [Seq] of Entry;   -- head at entry 0
  count : Count;
  tags : array [Tag] of TagEntry;
  local_store : array [Seq] of Datum;
  local_queue : array [LocalSlot] of Seq;
  local_count : 0..LOCAL_DEPTH;
  down_fifo : array [DownSlot] of array [Half] of Message;
  down_count : 0..DOWN_DEPTH;

  -- ENVIRONMENT
  upstream : Word;               -- head word of the upstream FIFO
  engine : array [Seq] of boolean;   -- requests the engine holds
  channel : array [Slot] of Message;

-- FUNCTIONS

function Previous(s : Seq) : Seq;
begin
  return (s + WINDOW - 1) % WINDOW;
end;

function Older(o : Owner) : Owner;
begin
  return (o = DEAD ? DEAD : (o + WINDOW - 1) % WINDOW);
end;

function FreeTags(b : Bank) : TagCount;
var n : TagCount;
begin
  n := 0;
  for t : Tag do
    if t % 2 = b & tags[t].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function LowestFree(b : Bank) : Tag;
begin
  for t : Tag do
    if t % 2 = b & tags[t].state = FREE then
      return t;
    end;
  end;
  error "allocation finds no free tag in the bank";
end;

function InFlight(t : Tag) : boolean;
begin
  for w : DownSlot do
    if w < down_count then
      for h : Half do
        if !isundefined(down_fifo[w][h].tag) then
          if down_fifo[w][h].tag = t then
            return true;
          end;
        end;
      end;
    end;
  end;
  for i : Slot do
    if !isundefined(channel[i].tag) then
      if channel[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function ChannelFree() : 0..CHANNEL;
var n : 0..CHANNEL;
begin
  n := 0;
  for i : Slot do
    if isundefined(channel[i].tag) then
      n := n + 1;
    end;
  end;
  return n;
end;

function MessageKey(m : Message) : 0..255;
begin
  if isundefined(m.tag) then
    return 255;
  end;
  return (m.tag * (LIMIT + 1) + m.age) * (WINDOW + 1) + m.owner;
end;

procedure SortChannel();
var swap : Message;
begin
  for pass : Slot do
    for i : 0..CHANNEL-2 do
      if MessageKey(channel[i]) > MessageKey(channel[i + 1]) then
        swap := channel[i];
        channel[i] := channel[i + 1];
        channel[i + 1] := swap;
      end;
    end;
  end;
end;

-- Each word in flight holds 2 window entries, 1 tag in each bank, 2 local
-- queue entries and 1 downstream FIFO word until the cycle after its
-- allocation.
function CanRead() : boolean;
var words : 1..2;
begin
  words := (isundefined(classifier[0]) ? 1 : 2);
  if BUG_SHARED_TAG_RESERVATION then
    if FreeTags(0) + FreeTags(1) < 2 * words then return false; end;
  else
    if FreeTags(0) < words | FreeTags(1) < words then return false; end;
  end;
  return WINDOW - count >= 2 * words
    & LOCAL_DEPTH - local_count >= 2 * words
    & DOWN_DEPTH - down_count >= words;
end;

-- An answered tag returns at the merge read. A timed-out tag also waits
-- out the quarantine after its request has left.
function Returns(t : Tag) : boolean;
begin
  alias e : tags[t] do
    switch e.state
    case ANSWERED:
      return e.read;
    case TIMED_OUT:
      if BUG_EARLY_TAG_RETURN then
        return e.read;
      end;
      return e.read & e.sent & e.since = LIMIT;
    else
      return false;
    end;
  end;
end;

procedure ReturnTag(t : Tag);
begin
  undefine tags[t];
  tags[t].state := FREE;
end;

-- Data whose request has gone can still be in flight, and from now on it
-- belongs to nobody.
procedure Bury(o : Owner);
begin
  for i : Slot do
    if !isundefined(channel[i].owner) then
      if channel[i].owner = o then
        channel[i].owner := DEAD;
      end;
    end;
  end;
  for w : DownSlot do
    if w < down_count then
      for h : Half do
        if !isundefined(down_fifo[w][h].owner) then
          if down_fifo[w][h].owner = o then
            down_fifo[w][h].owner := DEAD;
          end;
        end;
      end;
    end;
  end;
end;

-- The head always sits at entry 0, so every table indexed by sequence turns
-- by one entry when the merge advances.
procedure Rotate();
var first : Entry;
    store : Datum;
    held : boolean;
begin
  first := window[0];
  store := local_store[0];
  held := engine[0];
  for s : 0..WINDOW-2 do
    window[s] := window[s + 1];
    local_store[s] := local_store[s + 1];
    engine[s] := engine[s + 1];
  end;
  window[WINDOW - 1] := first;
  local_store[WINDOW - 1] := store;
  engine[WINDOW - 1] := held;

  for s : Seq do
    if !isundefined(local_store[s].owner) then
      local_store[s].owner := Older(local_store[s].owner);
    end;
  end;
  for t : Tag do
    if !isundefined(tags[t].origin) then
      tags[t].origin := Previous(tags[t].origin);
    end;
    if !isundefined(tags[t].result.owner) then
      tags[t].result.owner := Older(tags[t].result.owner);
    end;
  end;
  for i : LocalSlot do
    if i < local_count then
      local_queue[i] := Previous(local_queue[i]);
    end;
  end;
  for w : DownSlot do
    if w < down_count then
      for h : Half do
        if !isundefined(down_fifo[w][h].owner) then
          down_fifo[w][h].owner := Older(down_fifo[w][h].owner);
        end;
      end;
    end;
  end;
  for i : Slot do
    if !isundefined(channel[i].owner) then
      channel[i].owner := Older(channel[i].owner);
    end;
  end;
  SortChannel();
end;

-- START

startstate "reset"
begin
  undefine classifier;
  undefine window;
  for s : Seq do
    window[s].kind := NONE;
    engine[s] := false;
  end;
  count := 0;
  for t : Tag do
    ReturnTag(t);
  end;
  undefine local_store;
  undefine local_queue;
  local_count := 0;
  undefine down_fifo;
  down_count := 0;
  undefine upstream;
  undefine channel;
end;

-- HOST

-- A word that waits in the upstream FIFO changes nothing in the pipeline,
-- so the host offers one only when the classifier can read it.
ruleset first : Kind; second : Kind do
  rule "host writes a word"
    isundefined(upstream[0])
    & (first != NONE | second != NONE)
    & CanRead()
  ==>
  begin
    upstream[0] := first;
    upstream[1] := second;
  end;
end;

-- DOWNSTREAM LINK

ruleset lost_first : boolean; lost_second : boolean do
  rule "downstream FIFO sends its head word"
    down_count > 0
    & (!isundefined(down_fifo[0][0].tag) | !lost_first)
    & (!isundefined(down_fifo[0][1].tag) | !lost_second)
    & ChannelFree() >= (isundefined(down_fifo[0][0].tag) | lost_first ? 0 : 1)
                     + (isundefined(down_fifo[0][1].tag) | lost_second ? 0 : 1)
  ==>
  begin
    for h : Half do
      alias f : down_fifo[0][h] do
        if !isundefined(f.tag) then
          tags[f.tag].sent := true;
          tags[f.tag].since := 0;
          if !(h = 0 ? lost_first : lost_second) then
            channel[CHANNEL - 1] := f;
            SortChannel();
          end;
        end;
      end;
    end;
    for w : DownSlot do
      if w + 1 < down_count then
        down_fifo[w] := down_fifo[w + 1];
      end;
    end;
    down_count := down_count - 1;
    undefine down_fifo[down_count];
  end;
end;

ruleset i : Slot do
  rule "response lost"
    !isundefined(channel[i].tag)
  ==>
  begin
    undefine channel[i];
    SortChannel();
  end;
end;

-- CLOCK

-- One firing is one core cycle. Every decision reads the state at the start
-- of the cycle, and all updates land at its end. A ready bit set with a
-- store write is seen by the merge from the next cycle on. Arrival i + 1 takes
-- message i off the channel. With DUPLICATE_RESPONSES, CHANNEL + i + 1 leaves
-- a copy behind.
ruleset arrival : 0..2*CHANNEL; result : 0..WINDOW;
        tick : boolean; room : boolean; engine_ready : boolean do
  rule "core cycle"
    (arrival = 0 | !isundefined(channel[(arrival - 1) % CHANNEL].tag))
    & (arrival <= CHANNEL | DUPLICATE_RESPONSES)
    & (result = 0 | engine[result - 1])
    & (!engine_ready | local_count > 0)
    & (!room | count > 0)
    & (!tick
       | forall i : Slot do
           isundefined(channel[i].tag) | channel[i].age < LIMIT - 1
           | i + 1 = arrival
         end)
  ==>
  var response : 0..CHANNEL;
      duplicate : boolean;
      merge : boolean;
      datum : Datum;
      accepted : boolean;
      timeout : boolean;
      timed_out : Tag;
      t : Tag;
      s : Seq;
      next : Count;
      forwards : 0..2;
      bank : Bank;
      down_half : Half;
  begin
    -- DECISIONS
    response := (arrival = 0 ? 0 : (arrival - 1) % CHANNEL + 1);
    duplicate := arrival > CHANNEL;
    assert isundefined(upstream[0]) | CanRead() "classifier reads a word without its reservation";

    accepted := false;
    if response > 0 then
      t := channel[response - 1].tag;
      switch tags[t].state
      case AWAITING:
        assert tags[t].sent "response accepted before its request left";
        accepted := true;
      case ANSWERED:
        -- Only a duplicate gets here, and it is dropped. Once the tag is
        -- released, the same copy answers the next owner instead.
        assert DUPLICATE_RESPONSES "second response to an answered tag";
      case TIMED_OUT:
        cover "drop: response to a timed-out tag" true;
      case FREE:
        error "response reaches a free tag";
      end;
    end;

    -- A response that reaches the matcher wins the store write port.
    timeout := false;
    for u : Tag do
      if !timeout & tags[u].state = AWAITING then
        if tags[u].age = LIMIT then
          timeout := true;
          timed_out := u;
        end;
      end;
    end;
    cover "timeout waits for a response write" timeout & accepted;
    timeout := timeout & !accepted;

    -- The fault lets the merge take a head whose result is written in this
    -- same cycle.
    merge := false;
    if room & window[0].kind != NONE then
      merge := window[0].ready;
      if BUG_READY_WITH_WRITE then
        merge := merge | result = 1
          | accepted & tags[channel[response - 1].tag].origin = 0
          | timeout & tags[timed_out].origin = 0;
      end;
    end;

    if merge then
      switch window[0].kind
      case LOCAL:
        assert !isundefined(local_store[0].source) "merge reads an empty local store entry";
        datum := local_store[0];
        assert datum.source = ENGINE "local request gets something other than an engine result";
      case FORWARD:
        t := window[0].tag;
        assert !isundefined(tags[t].result.source) "merge reads an empty forwarded store entry";
        datum := tags[t].result;
        assert datum.source = RESPONSE | datum.source = TIMEOUT_ERROR
          "forwarded request gets something other than a response or timeout";
        cover "timeout result reaches the host" datum.source = TIMEOUT_ERROR;
      case REJECT:
        datum.source := REJECT_ERROR;
        datum.owner := 0;
      end;
      assert datum.owner = 0 "host gets another request's data";
    end;

    -- MATCHER
    if accepted then
      t := channel[response - 1].tag;
      alias e : tags[t] do
        e.result.source := RESPONSE;
        e.result.owner := channel[response - 1].owner;
        e.state := ANSWERED;
        undefine e.age;
        undefine e.since;
        window[e.origin].written := true;
        window[e.origin].ready := true;
      end;
    end;
    if timeout then
      alias e : tags[timed_out] do
        e.result.source := TIMEOUT_ERROR;
        e.result.owner := e.origin;
        e.state := TIMED_OUT;
        undefine e.age;
        window[e.origin].written := true;
        window[e.origin].ready := true;
      end;
    end;
    if response > 0 & !duplicate then
      undefine channel[response - 1];
      SortChannel();
    end;

    -- ENGINE INTERFACE
    -- The engine returns only what it was given, so engine_if drops nothing
    -- here. Its drops are in the message model.
    if result > 0 then
      s := result - 1;
      assert window[s].kind = LOCAL & !window[s].written "engine result with no local request waiting";
      local_store[s].source := ENGINE;
      local_store[s].owner := s;
      window[s].written := true;
      window[s].ready := true;
      engine[s] := false;
    end;
    if engine_ready then
      engine[local_queue[0]] := true;
      for i : LocalSlot do
        if i + 1 < local_count then
          local_queue[i] := local_queue[i + 1];
        end;
      end;
      local_count := local_count - 1;
      undefine local_queue[local_count];
    end;

    -- TICK
    -- Tags allocated in this cycle start at age 0.
    if tick then
      for u : Tag do
        alias e : tags[u] do
          if e.state = AWAITING then
            if e.age < LIMIT then
              e.age := e.age + 1;
            end;
          end;
          if e.state != FREE & !isundefined(e.since) then
            if e.since < LIMIT then
              e.since := e.since + 1;
            end;
          end;
        end;
      end;
      for i : Slot do
        if !isundefined(channel[i].tag) then
          channel[i].age := channel[i].age + 1;
        end;
      end;
    end;

    -- ALLOCATION
    if !isundefined(classifier[0]) then
      forwards := 0;
      for h : Half do
        if classifier[h] = FORWARD then
          forwards := forwards + 1;
        end;
      end;
      next := count;
      down_half := 0;
      for h : Half do
        if classifier[h] != NONE then
          s := next;
          next := next + 1;
          assert window[s].kind = NONE "sequence allocated while its entry is live";
          window[s].kind := classifier[h];
          window[s].written := false;
          window[s].ready := false;
          switch classifier[h]
          case LOCAL:
            assert local_count < LOCAL_DEPTH "local queue overflow";
            local_queue[local_count] := s;
            local_count := local_count + 1;
          case FORWARD:
            -- Two forwards take one tag in each bank, slot 0 in bank 0. A
            -- lone forward takes the bank with more free tags.
            if forwards = 2 then
              bank := h;
            else
              bank := (FreeTags(1) > FreeTags(0) ? 1 : 0);
            end;
            t := LowestFree(bank);
            assert !InFlight(t) "tag reused while a response to its last owner can still arrive";
            window[s].tag := t;
            undefine tags[t];
            tags[t].state := AWAITING;
            tags[t].origin := s;
            tags[t].age := 0;
            tags[t].sent := false;
            tags[t].read := false;
            assert down_count < DOWN_DEPTH "downstream FIFO overflow";
            down_fifo[down_count][down_half].tag := t;
            down_fifo[down_count][down_half].owner := s;
            down_fifo[down_count][down_half].age := 0;
            down_half := 1;
          case REJECT:
            window[s].written := true;
            window[s].ready := true;
          end;
        end;
      end;
      if forwards > 0 then
        down_count := down_count + 1;
      end;
      count := next;
    end;

    -- CLASSIFIER
    cover "classifier reads while a word is in flight"
      !isundefined(upstream[0]) & !isundefined(classifier[0]);
    if !isundefined(upstream[0]) then
      classifier := upstream;
      undefine upstream;
    else
      undefine classifier;
    end;

    -- MERGE
    if merge then
      switch window[0].kind
      case LOCAL:
        undefine local_store[0];
      case FORWARD:
        t := window[0].tag;
        undefine tags[t].result;
        undefine tags[t].origin;
        tags[t].read := true;
      case REJECT:
      end;
      undefine window[0];
      window[0].kind := NONE;
      count := count - 1;
      Bury(0);
      Rotate();
    end;

    -- TAG RETURN
    for u : Tag do
      if Returns(u) then
        ReturnTag(u);
      end;
    end;
  end;
end;

-- OWNERSHIP

invariant "a tag has at most one live owner"
  forall s : Seq do
    forall r : Seq do
      r <= s | window[s].kind != FORWARD | window[r].kind != FORWARD
      | window[s].tag != window[r].tag
    end
  end;

invariant "a live forward holds its tag"
  forall s : Seq do
    window[s].kind != FORWARD
    | (tags[window[s].tag].state != FREE & tags[window[s].tag].origin = s)
  end;

invariant "an awaiting tag belongs to a waiting forward"
  forall t : Tag do
    tags[t].state != AWAITING
    | (window[tags[t].origin].kind = FORWARD & window[tags[t].origin].tag = t
       & !window[tags[t].origin].written)
  end;

invariant "a response in flight can only reach its own request"
  forall i : Slot do
    isundefined(channel[i].tag)
    | (channel[i].owner = DEAD & tags[channel[i].tag].state != AWAITING)
    | (channel[i].owner != DEAD & tags[channel[i].tag].origin = channel[i].owner)
  end;

invariant "ready only after written"
  forall s : Seq do
    window[s].kind = NONE | !window[s].ready | window[s].written
  end;

-- DATA

invariant "local store holds its own request's result"
  forall s : Seq do
    isundefined(local_store[s].source)
    | (window[s].kind = LOCAL & window[s].written & local_store[s].owner = s)
  end;

invariant "forwarded store holds its owner's result"
  forall t : Tag do
    isundefined(tags[t].result.source) | tags[t].result.owner = tags[t].origin
  end;

-- PROGRESS

liveness "the pipeline can always return to idle"
  count = 0
  & isundefined(classifier[0])
  & forall t : Tag do
      tags[t].state = FREE
    end;
