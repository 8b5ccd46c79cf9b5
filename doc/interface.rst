Orvieto-LAR interface specification
===================================

``lar_router`` connects a search coprocessor to an Interlaken Look-Aside
cascade. Requests from the host arrive on the upstream link. Each is served by
the local search engine, forwarded to the next device on the downstream link,
or rejected, and every result goes back to the host on the upstream link in
request order. This document states what is seen at the ports and registers.
The block's plan is in the Orvieto-LAR design plan.

Clocks and transfers
--------------------

All inputs are sampled and all outputs change at the rising edge of the clock
that owns the port.

========================  ============  ====================================
Ports                     Clock         Transfer
========================  ============  ====================================
``up_rx_*``               rx_up_clk     every edge with ``up_rx_valid`` high
``dn_rx_*``               rx_dn_clk     every edge with ``dn_rx_valid`` high
``up_tx_*``, ``dn_tx_*``  tx_clk        every edge with ``*_tx_valid`` and ``*_tx_ready`` high
``se_req_*``              core_clk      every edge with ``se_req_valid`` and ``se_req_ready`` high
``se_rsp_*``              core_clk      every edge with ``se_rsp_valid`` and ``se_rsp_ready`` high
``ahb_*``                 hclk          AHB-Lite, see below
========================  ============  ====================================

The receive ports have no back-pressure. On a transmit port a word that is not
taken (``*_tx_ready`` low) is held unchanged until it is. Once a transmit port
is out of reset its valid is high in every cycle, because it sends idle
control words whenever it has nothing else to send.

Link words
----------

Each link carries 256-bit words. ``*_ctrl`` high marks a control word, low a
data word.

Control word fields (other bits are sent as zero and ignored on receive):

=========  =======  ===================================================
Bits       Field    Meaning
=========  =======  ===================================================
[1:0]      type     0 idle, 1 start, 2 end, 3 reserved (handled as idle)
[2]        xoff     flow control for the opposite direction of the link
[31:8]     crc      CRC24 of the burst's data words in an end word, zero in
                    other control words
=========  =======  ===================================================

A burst is a start word, 1 to 8 data words and an end word. Idle words may not
appear inside a burst. The CRC24 uses the polynomial
x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1
(0x328B63), starts from 0xFFFFFF, and takes each data word from bit 255 down to
bit 0, word after word, with no reflection and no final inversion. The end
word carries the register's final value. Check values:

=============================================================  ========
Data words                                                     CRC24
=============================================================  ========
one word of all zeros                                          0x4F417A
one word with only bit 0 set                                   0x7DCA19
one word of 0x0123456789ABCDEF repeated four times             0x8E078C
a word of all zeros, then a word of all ones                   0xA04835
=============================================================  ========

Request slot (128 bits). An upstream data word holds two slots, slot 0 in bits
[127:0] and slot 1 in bits [255:128]. Slot 0 is the older request.

=========  ============  ==========================================
Bits       Field         Meaning
=========  ============  ==========================================
[127:120]  opcode        0x00 marks an empty slot, any other value a request
[119:112]  tag           the host's tag
[111:88]   database ID   compared against the range table
[87:0]     key           passed on unchanged
=========  ============  ==========================================

Result (256 bits). One result per data word, on the host link and on the
downstream response link alike.

=========  ========  =======================================
Bits       Field     Meaning
=========  ========  =======================================
[255:248]  status    0xE0 to 0xE2 are the router's own errors
[247:240]  tag       the host's tag (the router's tag on the downstream link)
[239:0]    payload   search result
=========  ========  =======================================

The router makes these results itself. Their tag is the host's tag and their
payload is zero.

======  ===========  ==============================================
Status  Name         Cause
======  ===========  ==============================================
0xE0    rejected     the matching range entry's action is reject
0xE1    no match     no valid range entry contains the database ID
0xE2    timeout      no response came from the next device in time
======  ===========  ==============================================

Upstream link
-------------

The host sends bursts of request words on ``up_rx_*``. The receive framer
takes each burst as a whole or not at all:

- A start word begins a burst. If the upstream receive FIFO has fewer than 8
  free entries at that moment, the whole burst is dropped and counted in
  UP_RX_DROPPED.
- A start word inside a burst ends that burst as bad and begins a new one.
- A ninth data word, an end word after no data word, or a CRC mismatch makes
  the burst bad. A bad burst is counted once in UP_RX_BAD and none of its
  words is used.
- A data word or end word outside a burst is counted in UP_RX_STRAY and
  ignored. The end word that closes a bad or dropped burst is not stray.
- An idle or reserved control word inside a burst is ignored, except for its
  xoff bit.
- A burst dropped for lack of room is counted as dropped only, whatever its
  contents, even when a start word inside it begins a new burst.
- A good burst is counted in UP_RX_GOOD, and its slots become requests in
  order. An empty slot is skipped and takes no sequence number. How soon the
  core takes the words of a good burst after its end word is not specified.

The router sends results to the host on ``up_tx_*`` in bursts of 1 to 8 data
words, one result per data word, strictly in the order in which the requests
were taken. A burst holds the results that were waiting when it started, up
to 8. Burst boundaries carry no meaning.

Flow control on the upstream link:

- Every control word that the router sends to the host carries xoff = 1 while
  the upstream receive FIFO holds more than XOFF_LEVEL words, else 0. The host
  should stop starting bursts while it sees xoff = 1.
- Every control word received from the host updates the host's xoff. While
  the last value is 1, the router finishes the burst it is sending and then
  sends only idle words. It starts bursts again after it has received xoff = 0.
  The received xoff is taken into tx_clk through a synchronizer, so a change
  takes effect within 4 tx_clk cycles.

Downstream link
---------------

Forwarded requests go to the next device on ``dn_tx_*`` in bursts of 1 to 8
data words, in request order. The forwarded requests of one upstream data word
go into one downstream data word, in slot 0 first and slot 1 next, with slot 1
all zeros when only one of them is forwarded. Each forwarded slot is sent
unchanged except for its tag field, which carries the router's own tag (0 to
255). A tag is held by exactly one request from its allocation until it is
released (see Tags). Which free tag a request gets is not specified, except
that two forwards from one word get one even and one odd tag.

The next device returns one result per data word on ``dn_rx_*``, with the
router's tag in the tag field. The downstream receive framer follows the same
burst rules as the upstream one, with its own counters. A response whose tag
awaits a response is taken: its result goes to the host with the host's tag
in place of the router's, and the tag is released once that result has gone
into the host transmit FIFO. Every other response is dropped and counted in
UNKNOWN_RESPONSES.

The xoff rules mirror the upstream link. The router's control words on
``dn_tx_*`` carry xoff = 1 while the downstream receive FIFO holds more than
XOFF_LEVEL words. xoff = 1 received on ``dn_rx_*`` pauses the downstream
transmit framer at its next burst boundary.

Search engine
-------------

A local request goes to the engine as one transfer on ``se_req_*``:
``se_req_data[127:0]`` is the request slot unchanged, ``se_req_data[255:128]``
is zero, and ``se_req_seq`` is the request's 9-bit sequence number,
zero-extended. Engine requests leave in sequence order.

The engine returns each result on ``se_rsp_*`` with the same sequence, in any
order. ``se_rsp_ready`` rises at edge 3 after a core reset (see Resets) and
stays high until the next core reset, so the engine is never held. A result
is taken when ``se_rsp_seq[15:9]`` is zero and the sequence belongs to a local
request whose result has not yet been taken. Its data goes to the host
unchanged, so the engine must echo the request's tag field. Every other result
is dropped and counted in ENGINE_DROPPED.

Sequence numbers
----------------

After a core reset the first request taken gets sequence 0, and each further
request the next number modulo 512. At most 512 requests are in flight, from
being taken to having their result written into the host transmit FIFO. When
the window is full, or when a tag bank, the engine request queue or the
downstream transmit FIFO could run short for the words already taken, the
router stops taking words from the upstream receive FIFO until there is room.
Requests are never dropped inside the core, except by the resets (see
Resets).

Classification
--------------

The range table has RANGE_ENTRIES entries of {low, high, action, valid}. A
request matches entry i when entry i is valid and low <= database ID <= high,
unsigned. The lowest-numbered matching entry decides:

======  =========  ===============================
Action  Name       Outcome
======  =========  ===============================
0       local      sent to the search engine
1       forward    sent to the next device
2, 3    reject     error result 0xE0
======  =========  ===============================

A request that matches no entry gets the error result 0xE1. A core reset
clears every valid bit and leaves the bounds and actions.

Tags and timeout
----------------

The router has 256 tags. A forwarded request holds its tag from the cycle in
which it is classified. The tag is released in one of two ways:

- A response arrives while the tag awaits one. The tag is released when the
  merge passes the request's result to the host transmit FIFO.
- No response arrives within the timeout. Tags age by one at each tick, every
  TICK_PERIOD core cycles. When a tag's age reaches TIMEOUT, the router makes
  the timeout result (0xE2) for the request, and from then on any response
  with that tag is dropped as unknown. The tag is released only when all of
  these hold: the merge has passed the timeout result to the host transmit
  FIFO, the request has left the downstream transmit FIFO, and TIMEOUT more
  ticks, with TIMEOUT as it stood then, have passed since it left (the
  quarantine). A late response to the
  old request can therefore never be taken as the answer to the tag's next
  owner, as long as every response has passed the downstream receive framer
  and FIFO within TIMEOUT - 1 tick periods of its request leaving the
  downstream transmit FIFO. The link, the framer, the FIFO and any stop of
  rx_dn_clk while a response is on its way in all count toward that time.
  While both clocks run, a response has passed the framer and FIFO at most
  10 rx_dn_clk cycles and 7 core_clk cycles (11 ns) after its end word is
  sampled at the rx_dn pins. The first tick after the request leaves can
  come in the next cycle, hence the one tick of margin.

The next device must answer each request at most once. A second response with
the same tag is dropped and counted while the tag still awaits its merge
read, but once the tag has been released a late copy cannot be told from an
answer to the tag's next owner, and would be taken as one. Only timed-out
tags are held back in quarantine, because holding every answered tag for a
timeout period would cap forwarding at 256 requests a period.

The age of a tag counts from its allocation, so the time that a request waits
in the downstream transmit FIFO counts toward its timeout. A request leaves
that FIFO at the tx_clk edge at which the word before it in its burst (the
start word or the previous data word) is first driven on ``dn_tx_data``. The
time for which a low ``dn_tx_ready`` holds that word on the port therefore
counts toward the time allowed for the response.

TIMEOUT = 0 or TICK_PERIOD = 0 turns the timeout off, which stops the ticks
and nothing else. A tag whose age has already reached TIMEOUT still gets its
timeout result. A quarantine ends only after its ticks, so it holds while the
timeout is off, and no write of TICK_PERIOD or TIMEOUT ends it. An age count
takes TIMEOUT when it starts and keeps that value. A quarantine count takes
the highest value that TIMEOUT has had since the request was classified,
which is never less than its value when the request left. TIMEOUT 0 counts
as 15 in both. A new TICK_PERIOD takes effect from the next tick, or at once
while the timeout is off, which makes the first period after the timeout is
turned on a whole TICK_PERIOD.

Result order
------------

The merge sends one result per request, in sequence order, at most one per
core cycle: the engine's result for a local request, the next device's result
(with the host's tag) or the timeout result for a forwarded one, and the error
result for a rejected one. A result becomes available to the merge one core
cycle after it is written, and once the head request's result is available it
reaches the host transmit FIFO within 5 core cycles, unless that FIFO is full.

Where requests meet
-------------------

====================================================  =====================================================
Case                                                  Outcome
====================================================  =====================================================
Two requests in one word                              Slot 0 takes the lower sequence number. Both are
                                                      classified in the same cycle against the same table.
                                                      Two forwards take one even and one odd tag.
Two forwards from one word                            One downstream data word, slot order kept.
Engine result and forwarded response for              Both are taken. The host gets them in sequence
neighbouring sequences, in one cycle or in any order  order.
A second engine result for one sequence               Dropped and counted, whether or not the first has
                                                      gone to the host.
An engine result for a sequence that is forwarded,    Dropped and counted.
rejected, not in flight, or with seq[15:9] not zero
A response for a tag that awaits none                 Dropped and counted.
(free, answered or timed out)
A response and the timeout of its tag in the same     Exactly one of the two results reaches the host;
few cycles                                            which one is free. The other is never seen. A
                                                      response that comes after the timeout result has
                                                      been made is dropped and counted.
AHB commit of a range entry while requests that       Each request sees the whole old or the whole new
match it are arriving                                 entry, never a mix. Requests taken more than 8 core
                                                      cycles after the commit's AHB data phase see the
                                                      new entry; earlier ones are free to see either.
Two matching entries                                  The lower-numbered entry decides.
Host xoff while a result burst is being sent          The burst completes, then idle words follow.
Counter read while the counter counts                 The read returns a value that the counter held
                                                      between the read's address phase and the end of
                                                      its data phase.
====================================================  =====================================================

AHB-Lite port
-------------

``ahb_regs`` is an AHB-Lite slave on hclk. A transfer starts when
``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are high at an edge; that edge
samples the address phase (``ahb_addr``, ``ahb_write``, ``ahb_size``). The data
phase follows; write data is taken on ``ahb_wdata`` at the edge that ends it.
``ahb_readyout`` low inserts wait states. ``ahb_resp`` low is OKAY and high is
ERROR; an ERROR takes two cycles, the first with ``ahb_readyout`` low and the
second with it high, as AHB-Lite requires. Register accesses take no wait
state, except counter reads from asynchronous domains (see Counters).

A transfer ends with ERROR, and a write then changes nothing, when:

- ``ahb_size`` is not 2 (32 bits) or ``ahb_addr[1:0]`` is not zero,
- the address is not in the table below, or the register is read-only and
  the transfer is a write,
- RANGE_COMMIT or RANGE_LOAD is written with RANGE_INDEX at or above
  RANGE_ENTRIES, or while the core domain is in reset,
- a counter is read while its domain is in reset, or its snapshot is not
  acknowledged within 64 hclk cycles.

A write to RANGE_COMMIT or PERF_SNAPSHOT whose data phase overlaps the start
of a core reset ends with OKAY and may have no effect.

Write-only registers read as zero.

Registers
---------

=======  =================  ====  ==============  ===========================================
Offset   Name               Type  Reset           Description
=======  =================  ====  ==============  ===========================================
0x000    ID                 RO    0x4C415201      block identifier
0x004    STATUS             RO    see text        [0] core, [1] rx_up, [2] rx_dn, [3] tx in
                                                  reset; [4] drain time running (0 while
                                                  the core is in reset)
0x008    XOFF_LEVEL         RW    64              [6:0] receive FIFO level for xoff
0x00C    TICK_PERIOD        RW    256             [15:0] core cycles per age tick
0x010    TIMEOUT            RW    15              [3:0] ticks to timeout and quarantine
0x014    DRAIN              RW    4096            [15:0] core cycles of drain after a core
                                                  reset, as DRAIN stands when that reset
                                                  ends (a write during the drain applies
                                                  from the next core reset)
0x020    RANGE_INDEX        RW    0               [6:0] entry for commit and load
0x024    RANGE_LOW          RW    0               [23:0] staged low bound
0x028    RANGE_HIGH         RW    0               [23:0] staged high bound
0x02C    RANGE_ACTION       RW    0               [1:0] staged action, [4] staged valid
0x030    RANGE_COMMIT       WO                    any write copies the staged entry into
                                                  entry RANGE_INDEX in one core cycle
0x034    RANGE_LOAD         WO                    any write copies entry RANGE_INDEX into
                                                  the staging registers
0x040    PERF_SNAPSHOT      WO                    any write copies MERGE_RESULTS and
                                                  MERGE_OPEN_CYCLES into their snapshots
                                                  at its address phase, so a read straight
                                                  after it returns the new snapshots
=======  =================  ====  ==============  ===========================================

The registers from XOFF_LEVEL to RANGE_ACTION are reset by hrst_n only; a
core reset leaves them, so the drain time survives it. Unused bits read as
zero and are ignored on write. How soon STATUS follows a reset pin is not
specified.

Counters
--------

All counters are 32 bits, read-only, count up from zero after their domain's
reset and wrap. Counters in rx_up_clk, rx_dn_clk and tx_clk are read through a
snapshot: the read's data phase waits while ``ahb_regs`` asks that domain for
a copy, and ends with ERROR if the domain is in reset or no copy arrives
within 64 hclk cycles (for example because its clock is stopped). How soon a
counter follows the event at the pins that it counts is not specified.

=======  =====================  =========  ==========================================
Offset   Name                   Domain     Counts
=======  =====================  =========  ==========================================
0x100    UP_RX_GOOD             rx_up      good bursts taken from the host
0x104    UP_RX_BAD              rx_up      bad bursts from the host
0x108    UP_RX_DROPPED          rx_up      bursts dropped for lack of room
0x10C    UP_RX_STRAY            rx_up      data and end words outside a burst
0x110    DN_RX_GOOD             rx_dn      good bursts from the next device
0x114    DN_RX_BAD              rx_dn      bad bursts from the next device
0x118    DN_RX_DROPPED          rx_dn      bursts dropped for lack of room
0x11C    DN_RX_STRAY            rx_dn      data and end words outside a burst
0x120    UP_TX_BURSTS           tx         bursts sent to the host
0x124    UP_TX_RESULTS          tx         data words sent to the host
0x128    DN_TX_BURSTS           tx         bursts sent to the next device
0x12C    DN_TX_WORDS            tx         data words sent to the next device
0x140    REQUESTS               core       requests taken (non-empty slots)
0x144    LOCAL                  core       requests sent to the engine
0x148    FORWARDED              core       forwarded requests written into the
                                           downstream transmit FIFO
0x14C    REJECTED               core       error results 0xE0 and 0xE1
0x150    UNKNOWN_RESPONSES      core       responses dropped
0x154    ENGINE_DROPPED         core       engine results dropped
0x158    TIMEOUTS               core       timeout results made
0x15C    MERGE_RESULTS          core       results written into the host transmit FIFO
0x160    MERGE_OPEN_CYCLES      core       cycles with the head result available and
                                           a free entry in the host transmit FIFO
0x164    MERGE_RESULTS_SNAP     core       MERGE_RESULTS at the last PERF_SNAPSHOT
0x168    MERGE_OPEN_SNAP        core       MERGE_OPEN_CYCLES at the last PERF_SNAPSHOT
=======  =====================  =========  ==========================================

The merge rate is 256 bits times the change of MERGE_RESULTS_SNAP over the
change of MERGE_OPEN_SNAP times the 0.64 ns core period, between two
snapshots. A merge that moves one result in every open cycle gives 400 Gb/s.

Resets
------

Each domain has its own active-low reset pin. The pin is taken through two
flip-flops of its own clock, so a domain is in reset from the second rising
edge at which the pin is sampled low, and leaves it at the second rising edge
at which it is sampled high. Below, "edge N after the reset" counts the rising
edges of the domain's clock from the first one that samples the pin high
(edge 1). No port accepts a transfer while the logic behind it is in reset.

=========  ==========================================  ==========================================
Reset      What it clears                              Ports
=========  ==========================================  ==========================================
core       window, tags, queues, range valid bits,     ``se_req_valid`` and ``se_rsp_ready`` low
           core counters; flushes all four crossing    from the edge at which the domain enters
           FIFOs. Requests in flight get no result.    reset, so no transfer completes after it.
           Bursts on ``up_tx`` and ``dn_tx`` that are  ``se_rsp_ready`` rises at edge 3, so the
           cut short end with an inverted CRC.         first transfer on ``se_rsp_*`` is at edge 4.
                                                       For DRAIN cycles after edge 3 no request is
                                                       taken, and every response and engine result
                                                       is dropped and counted.
rx_up      upstream receive framer, counters and the   Words are ignored. From edge 24 on, words
           host's xoff; flushes the upstream receive   are taken again.
           FIFO.
           Requests not yet taken get no result.
rx_dn      downstream receive framer and counters;     As rx_up. Lost responses end as timeouts.
           flushes the downstream receive FIFO.
tx         both transmit framers and their counters;   ``up_tx_valid`` and ``dn_tx_valid`` low from
           flushes both transmit                       the edge at which the domain enters reset
           FIFOs. Results in the host transmit FIFO    until the FIFOs are flushed, then idle
           are lost; forwarded requests in the         words. A burst in progress is cut off
           downstream transmit FIFO end as timeouts.   without its end word.
hclk       AHB state, all registers of the table       Transfers are ignored. A transfer whose
           above, snapshots in progress.               address phase is at edge 3 or later is
                                                       taken.
=========  ==========================================  ==========================================

While one side of a crossing FIFO is in reset, or its reset handshake is not
complete, the other side stops: a receive framer drops each burst that starts
and counts it as dropped (a burst already in progress when the handshake
starts is counted as bad), the core takes nothing from the FIFO and writes
nothing into it, and a transmit framer sends idle words. Results and
forwarded requests that are on their way into a transmit FIFO when it is
flushed are lost with the FIFO's contents, and are not counted in
MERGE_RESULTS or FORWARDED. A reset must last at
least 8 cycles of the slower of the two clocks, so that the handshake sees
it. The core's drain time must be longer than the longest time a response or
engine result can take, so that none from before the reset lands on a reused
sequence or tag.

Scan
----

``scan_en`` high shifts the 16 chains from ``scan_in[i]`` to ``scan_out[i]``
with one test clock on all five clock ports. In functional operation
``scan_en`` must be low; ``scan_out`` is then undefined.
