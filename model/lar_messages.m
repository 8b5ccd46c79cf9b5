const
  WINDOW : 4;
  TAGS : 4;                      -- bank is the tag LSB
  LIMIT : 2;                     -- timeout period in ticks
  CHANNEL : 2;                   -- responses in flight
  LOCAL_DEPTH : 2;               -- local request queue
  DEAD : WINDOW;                 -- owner that has left the window

  -- planted faults, one at a time
  DUPLICATE_RESPONSES : false;
  BUG_EARLY_TAG_RETURN : false;
  BUG_QUARANTINE_FROM_TIMEOUT : false;
  BUG_RETURN_BEFORE_READ : false;
  BUG_NO_DRAIN : false;
  LATE_RESPONSES : false;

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

  Kind : enum { LOCAL, FORWARD, REJECT };
  EntryState : enum { IDLE, WAITING, READY };
  TagState : enum { FREE, AWAITING, ANSWERED, TIMED_OUT };
  Source : enum { ENGINE, RESPONSE, REJECT_ERROR, TIMEOUT_ERROR };

  -- Every datum carries the sequence of the request it belongs to, or DEAD
  -- once that request has left the window. The router never reads it.
  Datum : record
    source : Source;
    owner : Owner;
  end;

  Entry : record
    state : EntryState;
    kind : Kind;
    tag : Tag;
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

  Request : record
    seq : Seq;
    owner : Owner;
  end;

  Message : record
    tag : Tag;
    owner : Owner;
    age : Ticks;                 -- ticks since the request left
  end;

var
  -- ROUTER
  window : array [Seq] of Entry;   -- head at entry 0
  count : Count;
  tags : array [Tag] of TagEntry;
  local_store : array [Seq] of Datum;
  local_queue : array [LocalSlot] of Seq;
  local_count : 0..LOCAL_DEPTH;
  down_fifo : array [Tag] of Message;
  down_count : TagCount;
  draining : boolean;

  -- ENVIRONMENT
  engine : Request;              -- one result slot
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
  error "no free tag in the bank";
end;

function ChannelUsed() : 0..CHANNEL;
var n : 0..CHANNEL;
begin
  n := 0;
  for i : Slot do
    if !isundefined(channel[i].tag) then
      n := n + 1;
    end;
  end;
  return n;
end;

function InFlight(t : Tag) : boolean;
begin
  for i : Tag do
    if i < down_count then
      if down_fifo[i].tag = t then
        return true;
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

-- Bubble sort with empty slots last, so that the order of arrival in the
-- channel does not multiply the state count.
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
  for i : Tag do
    if i < down_count then
      if down_fifo[i].owner = o then
        down_fifo[i].owner := DEAD;
      end;
    end;
  end;
  if !isundefined(engine.owner) then
    if engine.owner = o then
      engine.owner := DEAD;
    end;
  end;
  SortChannel();
end;

-- Every table indexed by sequence turns by one entry when the merge
-- advances, so that the head always sits at entry 0. Sequence numbers are
-- names only, and this keeps one state for each head position.
procedure Rotate();
var first : Entry;
    store : Datum;
begin
  first := window[0];
  store := local_store[0];
  for s : 0..WINDOW-2 do
    window[s] := window[s + 1];
    local_store[s] := local_store[s + 1];
  end;
  window[WINDOW - 1] := first;
  local_store[WINDOW - 1] := store;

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
  for i : Tag do
    if i < down_count then
      down_fifo[i].owner := Older(down_fifo[i].owner);
    end;
  end;
  for i : Slot do
    if !isundefined(channel[i].owner) then
      channel[i].owner := Older(channel[i].owner);
    end;
  end;
  if !isundefined(engine.seq) then
    engine.seq := Previous(engine.seq);
    engine.owner := Older(engine.owner);
  end;
  SortChannel();
end;

procedure ReturnTag(t : Tag);
begin
  undefine tags[t];
  tags[t].state := FREE;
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
      elsif BUG_QUARANTINE_FROM_TIMEOUT then
        return e.read & e.since = LIMIT;
      elsif BUG_RETURN_BEFORE_READ then
        return e.sent & e.since = LIMIT;
      else
        return e.read & e.sent & e.since = LIMIT;
      end;
    else
      return false;
    end;
  end;
end;

procedure Release(t : Tag);
begin
  if Returns(t) then
    ReturnTag(t);
  end;
end;

procedure ClearCore();
begin
  undefine window;
  for s : Seq do
    window[s].state := IDLE;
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
end;

-- START

startstate "reset"
begin
  ClearCore();
  draining := false;
  undefine engine;
  undefine channel;
end;

-- HOST REQUESTS

-- The classifier takes a request only with a window entry, a tag and a
-- local queue entry free, whatever the request turns out to be. The
-- downstream FIFO holds every tag.
ruleset kind : Kind do
  rule "classifier takes a request"
    !draining
    & count < WINDOW
    & local_count < LOCAL_DEPTH
    & FreeTags(0) + FreeTags(1) > 0
  ==>
  var s : Seq;
      t : Tag;
      bank : Bank;
  begin
    s := count;
    assert window[s].state = IDLE "sequence allocated while its entry is live";
    assert isundefined(engine.seq) | engine.seq != s
      "sequence reused while an engine result for its last request can still arrive";
    count := count + 1;
    window[s].state := WAITING;
    window[s].kind := kind;

    switch kind
    case LOCAL:
      local_queue[local_count] := s;
      local_count := local_count + 1;

    case FORWARD:
      -- A lone forward takes the bank with more free tags.
      bank := (FreeTags(1) > FreeTags(0) ? 1 : 0);
      t := LowestFree(bank);
      assert !InFlight(t) "tag reused while a response to its last owner can still arrive";
      window[s].tag := t;
      undefine tags[t];
      tags[t].state := AWAITING;
      tags[t].origin := s;
      tags[t].age := 0;
      tags[t].sent := false;
      tags[t].read := false;
      down_fifo[down_count].tag := t;
      down_fifo[down_count].owner := s;
      down_fifo[down_count].age := 0;
      down_count := down_count + 1;

    case REJECT:
      window[s].state := READY;
    end;
  end;
end;

-- DOWNSTREAM LINK

-- The next device answers every request it receives, once. The answer can
-- be lost, delayed and delivered in any order.
ruleset lost : boolean do
  rule "downstream FIFO sends its head"
    down_count > 0 & ChannelUsed() < CHANNEL
  ==>
  var t : Tag;
  begin
    t := down_fifo[0].tag;
    if !lost then
      channel[CHANNEL - 1] := down_fifo[0];
      SortChannel();
    end;
    tags[t].sent := true;
    tags[t].since := 0;
    for i : Tag do
      if i < TAGS - 1 then
        down_fifo[i] := down_fifo[i + 1];
      end;
    end;
    undefine down_fifo[TAGS - 1];
    down_count := down_count - 1;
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

-- RESPONSE MATCHER

-- With DUPLICATE_RESPONSES, a copy can stay in the channel after delivery.
ruleset i : Slot; duplicate : boolean do
  rule "response arrives"
    !isundefined(channel[i].tag)
    & (!duplicate | DUPLICATE_RESPONSES)
  ==>
  var t : Tag;
  begin
    t := channel[i].tag;
    if draining then
      cover "drop: response during the drain time" true;
    else
      alias e : tags[t] do
        switch e.state
        case AWAITING:
          assert e.sent "response accepted before its request left";
          e.result.source := RESPONSE;
          e.result.owner := channel[i].owner;
          e.state := ANSWERED;
          undefine e.age;
          undefine e.since;
          window[e.origin].state := READY;
        case FREE:
          error "response reaches a free tag";
        case ANSWERED:
          -- Only a duplicate gets here, and it is dropped. Once the tag is
          -- released, the same copy answers the next owner instead.
          assert DUPLICATE_RESPONSES "second response to an answered tag";
        case TIMED_OUT:
          cover "drop: response to a timed-out tag" true;
        else
          error "response in a tag state that no drop rule covers";
        end;
      end;
    end;
    if !duplicate then
      undefine channel[i];
      SortChannel();
    end;
  end;
end;

ruleset t : Tag do
  rule "timeout"
    tags[t].state = AWAITING & tags[t].age = LIMIT
  ==>
  begin
    alias e : tags[t] do
      e.result.source := TIMEOUT_ERROR;
      e.result.owner := e.origin;
      e.state := TIMED_OUT;
      undefine e.age;
      if BUG_QUARANTINE_FROM_TIMEOUT then
        e.since := 0;
      end;
      window[e.origin].state := READY;
    end;
  end;
end;

-- Responses arrive within LIMIT - 1 ticks of the request leaving, so a
-- tick waits until the oldest ones are delivered or lost. The first tick
-- can come right after a departure, which leaves one tick of margin.
rule "tick"
  forall i : Slot do
    isundefined(channel[i].tag)
    | channel[i].age < (LATE_RESPONSES ? LIMIT : LIMIT - 1)
  end
==>
begin
  for t : Tag do
    alias e : tags[t] do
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
      Release(t);
    end;
  end;
  for i : Slot do
    if !isundefined(channel[i].tag) then
      channel[i].age := channel[i].age + 1;
    end;
  end;
end;

-- SEARCH ENGINE

rule "engine takes a request"
  isundefined(engine.seq) & local_count > 0
==>
begin
  engine.seq := local_queue[0];
  engine.owner := local_queue[0];
  for i : LocalSlot do
    if i + 1 < local_count then
      local_queue[i] := local_queue[i + 1];
    end;
  end;
  local_count := local_count - 1;
  undefine local_queue[local_count];
end;

rule "engine returns a result"
  !isundefined(engine.seq)
==>
var s : Seq;
begin
  s := engine.seq;
  if draining then
    cover "drop: engine result during the drain time" true;
  else
    -- Past the drain time every result finds its own local request. The
    -- other drops guard against a faulty engine only.
    assert window[s].state = WAITING & window[s].kind = LOCAL
      "engine result for an idle, written or non-local sequence outside the drain time";
    local_store[s].source := ENGINE;
    local_store[s].owner := engine.owner;
    window[s].state := READY;
  end;
  undefine engine;
end;

-- MERGE

-- The host transmit FIFO is left out. A merge that does not fire stands
-- for a full FIFO, and the host link keeps the order.
rule "merge sends the head result"
  count > 0 & window[0].state = READY
==>
var datum : Datum;
    t : Tag;
begin
  alias w : window[0] do
    switch w.kind
    case LOCAL:
      assert !isundefined(local_store[0].source) "merge reads an empty local store entry";
      datum := local_store[0];
      undefine local_store[0];
      assert datum.source = ENGINE "local request gets something other than an engine result";
    case FORWARD:
      t := w.tag;
      assert !isundefined(tags[t].result.source) "merge reads an empty forwarded store entry";
      datum := tags[t].result;
      assert datum.source = RESPONSE | datum.source = TIMEOUT_ERROR
        "forwarded request gets something other than a response or timeout";
      cover "timeout result reaches the host" datum.source = TIMEOUT_ERROR;
      undefine tags[t].result;
      undefine tags[t].origin;
      tags[t].read := true;
      Release(t);
    case REJECT:
      datum.source := REJECT_ERROR;
      datum.owner := 0;
    end;
    undefine w;
    w.state := IDLE;
  end;
  assert datum.owner = 0 "host gets another request's data";
  count := count - 1;
  Bury(0);
  Rotate();
end;

-- CORE RESET

-- The engine and the channel stay up. The host gives up every request that
-- has no result yet.
rule "core reset"
  !draining
==>
begin
  cover "core reset with responses in flight" ChannelUsed() > 0;
  cover "core reset with an engine result due" !isundefined(engine.seq);
  for s : Seq do
    Bury(s);
  end;
  ClearCore();
  draining := !BUG_NO_DRAIN;
end;

-- The drain time is longer than any response or engine time.
rule "drain time ends"
  draining & ChannelUsed() = 0 & isundefined(engine.seq)
==>
begin
  draining := false;
end;

-- OWNERSHIP

invariant "a tag has at most one live owner"
  forall s : Seq do
    forall r : Seq do
      r <= s | window[s].state = IDLE | window[r].state = IDLE
      | window[s].kind != FORWARD | window[r].kind != FORWARD
      | window[s].tag != window[r].tag
    end
  end;

invariant "a live forward holds its tag"
  forall s : Seq do
    window[s].state = IDLE | window[s].kind != FORWARD
    | (tags[window[s].tag].state != FREE & tags[window[s].tag].origin = s)
  end;

invariant "an awaiting tag belongs to a waiting forward"
  forall t : Tag do
    tags[t].state != AWAITING
    | (window[tags[t].origin].state = WAITING & window[tags[t].origin].tag = t)
  end;

invariant "a response in flight can only reach its own request"
  forall i : Slot do
    isundefined(channel[i].tag)
    | (channel[i].owner = DEAD & tags[channel[i].tag].state != AWAITING)
    | (channel[i].owner != DEAD & tags[channel[i].tag].origin = channel[i].owner)
  end;

-- DATA

invariant "local store holds its own request's result"
  forall s : Seq do
    isundefined(local_store[s].source)
    | (window[s].state = READY & window[s].kind = LOCAL & local_store[s].owner = s)
  end;

invariant "forwarded store holds its owner's result"
  forall t : Tag do
    isundefined(tags[t].result.source) | tags[t].result.owner = tags[t].origin
  end;

-- PROGRESS

-- Reaching idle means that every request got its result and every tag came
-- back.
liveness "the router can always return to idle"
  count = 0
  & forall t : Tag do
      tags[t].state = FREE
    end;
