Orvieto-LAR protocol models
===========================

The router has four ordering jobs: giving out sequence numbers, giving out and
taking back tags, matching responses to their requests, and returning results
to the host in request order. Two Murphi models check these rules before the
RTL of the classifier, reorder window, tag pool, response matcher, engine_if
and merge is written. Both are checked with rumur.

- ``model/lar_messages.m`` covers the message protocol. The host, the router
  (one state machine per sequence and one per tag), a search engine with one
  result slot and the next device exchange messages over a channel that
  loses, delays and reorders responses. A core reset can come at any time.
- ``model/lar_pipeline.m`` covers the allocation, matcher and merge pipeline
  cycle by cycle, with the window records, tag states and ages, the tag table
  and both result stores. It has only the stalls and bypasses that the
  specification states.

Both models follow the tag rules of the interface specification (Tags and
timeout). A tag returns to the pool by one of two rules:

.. list-table::
   :header-rows: 1

   * - Tag state
     - Returns to the pool when
   * - answered
     - the merge has passed its result to the host transmit FIFO
   * - timed out
     - the merge has passed its timeout result to the host transmit FIFO,
       its request has left the downstream transmit FIFO, and TIMEOUT ticks
       have passed since it left

The models leave out the host transmit FIFO, so the merge read stands for
the pass into it.

The next device answers each request at most once, and every response
arrives within TIMEOUT - 1 tick periods of its request leaving the downstream
transmit FIFO. The models hold the next device to both rules, and a planted
fault breaks each of them (see Planted faults).

``make model`` runs ``model/run.sh``. The script generates C from each model,
compiles it with ``cc -O2 -mcx16 -pthread`` under ``build/model/`` and runs
it on 4 threads. It then builds each planted fault and checks that the fault
is caught. It exits non-zero if a model fails, does not compile or is
missing, or if a planted fault passes or stops for another reason. It runs
outside CI and needs the Debian package ``rumur``.

Sizes
-----

Both models use the smallest sizes at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Models
     - Reason for the model size
   * - Reorder window
     - 512
     - 4
     - two upstream words of two requests fill it and make it wrap
   * - Tags
     - 256 in 2 banks
     - 4 in 2 banks
     - a two-forward word takes both banks, and a lone forward can leave the
       banks uneven
   * - Responses in flight
     - unbounded
     - 2
     - two responses out of order
   * - Local request queue
     - reserved 2 per word
     - 2 (messages), 4 (pipeline)
     - two words in flight reserve 4 entries
   * - Downstream transmit FIFO
     - 128 words
     - every tag (messages), 2 words (pipeline)
     - two words in flight reserve 2 words
   * - Engine
     - any order
     - 1 result slot (messages), any order (pipeline)
     - one slot is enough for a stale result at a reset
   * - Timeout period (``LIMIT``)
     - TIMEOUT ticks
     - 2 ticks
     - a response can be in flight across one tick, the most that
       TIMEOUT - 1 allows here

Sequence numbers are only names, so both models keep the head of the window at
entry 0 and turn every table indexed by sequence by one entry when the merge
advances. This removes four copies of each state without losing any order of
events.

Properties
----------

Each datum in the models (engine result, response, store entry, result at
the host) carries a ghost owner: the sequence of the request that it belongs
to, or ``DEAD`` once that request has left the window or was given up at a
reset. The router never reads the owner. It costs no states, because the
owner follows from where the datum sits, and it names the request that a
datum came from exactly.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A tag belongs to at most one live request, a live forward holds its
       tag, and an awaiting tag belongs to a waiting forward (invariants). A
       tag is never given out while a request or response for its last owner
       is in flight, and a sequence is never given out while the engine holds
       a request for it (assertions at allocation). A response in flight can
       only reach the request that sent it.
   * - Data
     - Each store entry holds its own request's result (invariants). The merge
       checks that the host gets a result whose owner is the head, from the
       engine for a local request, from a response or a timeout for a forward,
       and an error for a reject.
   * - Order
     - The merge reads only the head, and only once. A result that reaches the
       wrong request fails the owner check.
   * - Messages
     - Every message that reaches a state either is taken, or is dropped by a
       named rule (a ``cover``, which must be hit, because rumur reports a
       cover with no hits as an error), or stops the run with an error.
   * - Progress
     - From every reachable state the router can return to idle: empty window,
       every tag free and, in the pipeline, no word in the classifier (rumur
       ``liveness``, which means that a path to idle exists). This covers
       deadlock and a tag that never comes back.

Message model
-------------

The router takes one request at a time. Forwards go to the downstream
transmit FIFO and leave it at any time, which covers XOFF and link retraining.
The next device answers every request that leaves, once. Its answer can be
lost at once or later, held in the channel, and delivered in any order. A
tick ages every awaiting tag and counts the ticks since each unanswered
request left. It waits until every response that has been in flight for
``LIMIT`` - 1 ticks has been delivered or lost, which is the model form of the
rule that responses arrive within TIMEOUT - 1 tick periods of their request
leaving. A core reset clears the window, tags, stores, local queue and
downstream FIFO. The host gives up the requests that have no result yet.
Responses and the engine slot keep what they hold. The drain ends only when
both are empty, which is the model form of the rule that the drain time is
longer than any response time.

The next device sends no response twice and none for a request that has not
left. A copy that arrives after its tag has been released cannot be told from
an answer to the tag's next owner, so no rule in the router can make it
harmless. We therefore check the router under the
specified rule, and a response to a free tag or a second response to an
answered tag stops the run as an error. ``DUPLICATE_RESPONSES`` lets the
channel keep a copy of a delivered response and shows what breaks.

Left out:

- the host transmit FIFO, because a merge that waits stands for a full FIFO
  and the host link keeps the order
- duplicated and invented responses from the next device (above)
- two requests per cycle, the bank choice for two forwards, and all timing
  inside a cycle (in the pipeline model)
- the range table, framers, CRC and crossing FIFOs. A bad burst is a lost
  response, and a flush of the downstream FIFO is a departure whose response
  is lost.
- resets other than the core reset

Pipeline model
--------------

One rule firing is one core cycle. Its parameters are the inputs of that
cycle: which response reaches the matcher (and, with
``DUPLICATE_RESPONSES``, whether a copy stays in the channel), which engine
result arrives, a tick, room in the host transmit FIFO, and the engine taking
a request. Departures from the downstream FIFO and losses happen between
cycles. Every decision reads the state at the start of the cycle, and the
updates land at its end in this order:

#. The matcher writes an accepted response, or else at most one timeout
   result, into the forwarded store, and sets the record's written and ready
   bits.
#. engine_if writes an engine result into the local store and sets the same
   two bits.
#. The engine takes the head of the local queue.
#. A tick ages every awaiting tag and counts the quarantine.
#. The word read in the cycle before is allocated: sequences, tags, tag
   table, local queue and downstream FIFO.
#. The classifier reads the next word if its reservation holds.
#. The merge sends the head result, marks its tag read and frees the entry.
#. A tag whose return conditions all hold goes back to the pool, so an
   answered tag returns in the cycle of its merge read.

The host offers a word only when the classifier can read it, because a word
that waits in the upstream FIFO changes nothing in the pipeline.

Left out:

- the core reset and the drain (in the message model)
- a faulty engine. The engine returns only the requests that it took, so
  engine_if never drops a result here.
- duplicated and invented responses from the next device, as in the message
  model
- the five-cycle path from the merge to the host transmit FIFO. The merge
  reads the store in the cycle in which it advances, and an answered tag
  returns at the end of that cycle. The RTL returns it up to five cycles
  later, which only delays the reuse.
- a classifier of more than one stage

Results
-------

Run of 2026-12-22 03:09 UTC, command ``sh model/run.sh``, rumur
v2025.02.02-1, 4 threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - lar_messages
     - 4,535,951
     - 28,354,278
     - 99 s
     - no error
   * - lar_pipeline
     - 961,004
     - 12,111,813
     - 128 s
     - no error

The final liveness pass runs on one thread. It takes about half of the
message run and almost three quarters of the pipeline run. The whole script,
with the planted faults and the compiles, took 4 min 47 s and ended with 12
passed, 0 failed.

Without duplicates and with answered tags returned at the merge read, the
state count is 40 to 60 percent lower than in the earlier models, which
quarantined every answered tag and let the channel duplicate responses. This
made room for a timeout period of two ticks, so that a response can be in
flight across a tick and the one-tick margin is checked by the models
themselves. With one tick, the same models have 1,002,182 states (22 s) and
280,425 states (33 s), from copies with ``LIMIT`` set to 1 run on the same
day.

Planted faults
--------------

Each fault is a constant in its model that ``run.sh`` sets to ``true``. The
run must then stop with the message given. Fault runs use one thread, so the
trace is the shortest one and the same every time. The first two constants
break a rule that the specification puts on the next device. The others are
router faults.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Fault
     - Caught by
     - Steps
   * - ``DUPLICATE_RESPONSES``
     - both
     - The channel can keep a copy of a response after delivering it.
     - tag reused while a response to its last owner can still arrive
       (messages), response reaches a free tag (pipeline)
     - 5, 7
   * - ``LATE_RESPONSES``
     - messages
     - A response can arrive up to TIMEOUT tick periods after its request
       left, one tick more than allowed.
     - tag reused while a response to its last owner can still arrive
     - 7
   * - ``BUG_EARLY_TAG_RETURN``
     - both
     - A timed-out tag returns once the merge has read it, with no
       quarantine.
     - tag reused while a response to its last owner can still arrive
       (messages), response reaches a free tag (pipeline)
     - 6, 9
   * - ``BUG_QUARANTINE_FROM_TIMEOUT``
     - messages
     - The quarantine counts TIMEOUT ticks from the timeout instead of from
       the departure.
     - tag reused while a response to its last owner can still arrive
     - 8
   * - ``BUG_RETURN_BEFORE_READ``
     - messages
     - A timed-out tag returns after its quarantine without waiting for the
       merge to read its timeout result.
     - invariant "a live forward holds its tag"
     - 6
   * - ``BUG_NO_DRAIN``
     - messages
     - A core reset has no drain time.
     - sequence reused while an engine result for its last request can
       still arrive
     - 4
   * - ``BUG_SHARED_TAG_RESERVATION``
     - pipeline
     - The classifier reserves tags as one count over both banks.
     - allocation finds no free tag in the bank
     - 13
   * - ``BUG_READY_WITH_WRITE``
     - pipeline
     - The merge takes a head whose result is written in the same cycle.
     - merge reads an empty local store entry
     - 5

With the ownership assertions and invariants and the message checks taken
out, every fault of the message model still fails on a data check. Five fail
on a store entry that holds another request's result or on the merge reading
an empty entry, and ``BUG_NO_DRAIN`` fails on a local store entry written for
an idle sequence (copies of the model checked on the same day).

What the models found
---------------------

- **Duplicated response after an answered tag returns.** The rule that an
  answered tag returns when the merge reads its result fails if the next
  device can send a response twice. A forward gets tag 0, its response
  arrives and a copy stays in flight, the merge sends the result and tag 0
  returns, the next forward takes tag 0, and the copy then answers that next
  forward (5 steps in the message model, 7 in the pipeline). The earlier
  models held answered tags in the quarantine too. That holds a tag for at
  least one timeout period after its request leaves, and at one forward per
  core cycle the 256 tags cover a timeout period of at most
  256 x 0.64 ns = 164 ns. With the reset values (3,840 cycles) forwarding
  would be capped at one request in 15 cycles. The specification therefore
  keeps the rule for answered tags and requires the next device to answer
  each request at most once. The counterexample is kept as
  ``DUPLICATE_RESPONSES``.
- **The tick count is one short.** The quarantine counts ticks, and the first
  tick after a departure can come in the next cycle, so the quarantine can be
  almost one tick period shorter than TIMEOUT tick periods. A response must
  therefore arrive within TIMEOUT - 1 tick periods of its request leaving the
  downstream transmit FIFO, with the link and both framers included. This
  came out of writing the tick rule. With two ticks per period the models
  now show it: under ``LATE_RESPONSES`` a forward leaves, two ticks pass
  while its response is in flight, the request times out, the merge reads
  the timeout result, the tag returns, and the next forward takes it with
  the old response still in flight (7 steps).
- **Drop rules that are never reached.** With the rules on the next device
  and the drain in place, the matcher never sees a response for a free tag
  or a second response for an answered tag, and engine_if never drops a
  result outside the drain time. These drops guard only against a faulty
  next device or engine, so their counters stay at zero unless the testbench
  injects such traffic. The models treat these cases as errors, so that a
  change that reaches them is reported. The drops that are reached are: a
  response to a timed-out tag (late), and a response or engine result during
  the drain time.

The models also confirm three earlier fixes to the plan, from Design review
findings (First review, R8, and Second review, S1 and S2):

- A quarantine counted from the timeout, not from the departure, lets a
  request that XOFF holds in the downstream FIFO leave after its tag has gone
  to a new owner, whose response it then answers (8 steps,
  ``BUG_QUARANTINE_FROM_TIMEOUT``).
- A timed-out tag that returns before the merge has read its timeout result
  leaves a live forward without its tag (6 steps, ``BUG_RETURN_BEFORE_READ``).
- A tag reservation counted over both banks lets a two-forward word find bank
  0 empty at allocation (13 steps, ``BUG_SHARED_TAG_RESERVATION``). In that
  trace one bank 0 tag awaits its turn in the downstream FIFO and the other
  serves its quarantine after a timeout, while both bank 1 tags are free.

Testbench cases
---------------

Each counterexample, and each drop that the models reach, becomes a
testbench case:

#. More than 256 forwards within one timeout period, each answered at once.
   Every tag returns when the merge passes its result to the host transmit
   FIFO, and forwarding never waits for a quarantine.
#. A forward whose response the next device sends twice, the second copy
   while the merge is held at an earlier request. The copy is dropped and
   counted in UNKNOWN_RESPONSES, and the host gets one result. The
   testbench's next device never sends a copy after the result has gone to
   the host, because the specification does not allow it.
#. A forward held in the downstream transmit FIFO by XOFF for longer than two
   timeout periods, with other forwards issued meanwhile. The request times
   out, and its response comes back just inside TIMEOUT - 1 tick periods of
   the request leaving, right after a tick. The response is dropped and
   counted, and the tag is not given out again until TIMEOUT ticks after the
   request leaves.
#. A response lost in a bad burst. The request gets a timeout result in order.
#. A core reset with an engine result and responses outstanding. Both are
   dropped during the drain time and counted, and the first requests after
   the drain get their own results.
#. Tag exhaustion with uneven banks: bank 0 full, bank 1 with free tags, then
   a word with two forwards. The classifier waits and nothing is lost.
#. An engine result for the head sequence with the host transmit FIFO open.
   The host gets that result, never the earlier contents of the entry.
#. A response that reaches the matcher in the cycle in which another tag times
   out. The response is taken, and the timeout result is written in the next
   free cycle.

Decisions
---------

The specification (Tags and timeout) now states the tag return rules and the
two rules on the next device given at the top of this note. The models take
these further choices for the RTL:

#. **Departure is known per tag.** The core must know for each tag when its
   request has left the downstream transmit FIFO. A flush of that FIFO by a
   tx_clk reset counts as a departure.
#. **Tag choice.** Two forwards in one word take bank 0 for slot 0 and bank 1
   for slot 1. A lone forward takes the bank with more free tags, bank 0 on a
   tie. Within a bank the lowest free tag is taken. Other choices within a
   bank are not checked.
#. **Reservation.** A word holds its reservation until the end of its
   allocation cycle. Free counts are read at the start of the cycle, so a tag
   or entry freed in a cycle can be given out from the next cycle on.
#. **Ready timing.** A result is written into its store in cycle c, and its
   ready bit is set at the end of the same cycle, so the merge can take it
   from cycle c + 1 on and never in cycle c. The same holds for the record
   write of a reject. The merge reads the store in the cycle in which it
   takes the head.
#. **Timeout writes.** The matcher writes at most one timeout result per
   cycle, for the lowest expired tag, and only in a cycle in which it accepts
   no response. An expired tag whose response arrives first is answered as
   usual.
#. **Age at allocation.** A tick in a tag's allocation cycle does not age that
   tag.
#. **Tag state update.** The matcher checks and updates a tag's state in the
   same cycle, so a copy in the next cycle sees ANSWERED and is dropped.
#. **Tag return.** A tag returns to the pool at the end of the cycle in which
   its last condition comes true (the merge read, or for a timed-out tag the
   tick that ends the quarantine).
#. **Core reset.** The reset discards the requests in the local queue and the
   downstream FIFO, which are never sent, and flushes the host transmit FIFO.
   The host must give up every request whose result it has not received.
