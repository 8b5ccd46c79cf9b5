Orvieto-LAR integration notes
=============================

``lar_router`` is delivered as one hardened block with its GDS, LEF abstract,
Liberty views, netlist, SPEF, constraints for both modes, pin order and hold
report. These notes list what the chip top must provide.

Clocks
------

- core_clk (1.5625 GHz) and hclk (781.25 MHz) must come from one generator
  with rising edges aligned. The block times them as one synchronous pair, and
  its hclk tree is balanced to its core_clk tree, so the top must deliver both
  with the same insertion delay at the block pins.
- rx_up_clk and rx_dn_clk come from their PCS, tx_clk from the transmit PLL.
  All three are asynchronous to core_clk inside the block. Their port
  registers sit next to their pins.
- Port budgets count from the mean clock arrival at the block's port
  registers, as for a top that balances its clock to the block.
- In scan shift one test clock drives all five clock pins together.

Resets
------

Each domain has its own active-low reset pin. It may be asserted at any time
and must last at least 8 cycles of the slower of the clocks on either side of
each crossing FIFO of that domain, so that the reset handshake sees it. The
interface specification gives what each reset loses.

Link flow control
-----------------

- The host must stop starting bursts while the router's control words carry
  xoff. The router raises xoff when its upstream receive FIFO holds more than
  XOFF_LEVEL words. With a link round trip of R words (from the router's
  transmit pins back to its receive pins), XOFF_LEVEL must be at most
  128 - 8 - (25 + R). The reset value 64 allows R up to 31 words.
- The same rule holds for the downstream link, with the round trip to the next
  device.
- Every response must reach the router within (TIMEOUT - 1) x TICK_PERIOD
  core cycles of its request leaving the router, link time included, or its
  answer is dropped and the host gets a timeout result. The next device must
  answer each request at most once: a late duplicate after the tag has been
  reused would be taken as the answer to the tag's next owner. DRAIN must exceed the longest time that a response or an engine
  result can take.

Power
-----

The supply pins are the M7 straps in the block's two thirds of M7. The block's
own static drop is budgeted at 3% of the supply on each rail; the chip's
share above the block adds to it, so the top must keep its own drop to the
block's straps within what the chip's total budget leaves.

Routing over the block
----------------------

One third of the M7 tracks over the block is free for the chip's
key-distribution bus: vertical M7 routing blockages spread evenly across the
block mark where the block routes nothing. Nothing of the top may route on M1
to M6 over the block.
