=================
Protocol models
=================

Two parts of the block read a shared state and write it back later, and both were model-checked in Murphi
before their RTL. The tile cache's miss and fill protocol is modelled as messages, and the accumulator
bank's read-modify-write pipeline cycle by cycle. Both run at the smallest size at which requests collide.
``make model`` builds each model with Rumur, compiles the verifier with ``-O2 -mcx16`` and runs it on two
threads. A run fails on an error, on a cover that is never reached, or when it takes more than five
minutes. The models are not run in CI.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - model
     - size
   * - ``model/murphi/tile_cache.m``
     - 2 slots, 3 tiles, footprints of 1 or 2 tiles, lookahead queue of 2, 2 bursts outstanding, a tile
       fill of 2 bursts of 2 beats, up to 3 reset assertions per run
   * - ``model/murphi/accum_bank.m``
     - 2 words of 2 bins, weights 1 and 2, counts saturating at 3, any vote or none on every cycle

Tile cache
==========

The model follows a warp's pixels through the tag lookup, the lookahead queue and the bank read, and the
misses through the fill queue, the AR channel, the memory and the R channel. Each rule is one message or
one step, and independent steps interleave in any order. The memory accepts an address at any time and
returns the beats of the accepted bursts in order on one ID. A warp issues pixels with any footprint until
it chooses to stop, and the next warp may start whenever the frame sequence would allow it. ``rst_n`` alone
and both resets together can be asserted at any point, and their releases come in either order.

Every handler checks the state a message finds. A beat with no burst outstanding, a beat whose tile, burst
or position differs from the oldest issued burst, a misplaced last flag, a beat for a slot that is not
being filled and a beat at a port in reset are all errors. The data carry their tile, burst, beat and warp
as ghost fields, so that the checks below can be written against them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - a slot being filled is never reassigned and never invalidated by a warp start. The slots that a
       queued pixel or the pixel in lookup holds keep their tiles. No tile is in two slots.
   * - data
     - a read finds its slot holding the pixel's tile, with every beat of the fill written, all from the
       current warp
   * - order
     - every beat is taken by the burst it was requested for, in position
   * - deadlock
     - the verifier's deadlock check, and a liveness property that the cache can always return to idle
       (queue empty, no fill in flight, no slot being filled)

Covers confirm that the runs reach a lookup that hits a slot being filled, the replacement of a valid slot,
a lookup that waits because every slot is being filled or pinned, a full queue whose head waits for a fill,
``rst_n`` during an address handshake and with both bursts outstanding, beats dropped in a drain, a drain
that ends after ``rst_n`` is released, and both resets in the middle of a drain.

Decisions
---------

- The read master keeps the issued bursts in a FIFO of (slot, burst) entries and counts the beats of the
  oldest one. A burst enters it when its address is raised, not at the handshake, so a drain waits for an
  address handshake in progress with no separate condition.
- The lookup resolves a footprint one tile at a time in footprint order. A hit joins the slot, whether it
  is valid or being filled. A miss takes a slot that is invalid, or valid and not held by any pixel in the
  queue or in the lookup, the lookup's own earlier tiles included. The pixel enters the queue when every
  tile has a slot. Any replacement choice that keeps this rule is allowed, so the model covers whatever
  policy the throughput study picks.
- A slot becomes valid on the last beat of the tile's last burst. The queue head reads when all its slots
  are valid.
- ``rst_n`` clears the lookup, the queue and the warp at once. The fill side stops issuing, lets a raised
  address complete its handshake, takes and drops every beat of the issued bursts, and only then clears the
  slots, the fill queue and the burst FIFO. This drain runs to its end even when ``rst_n`` is released
  earlier, and the cache reports itself busy until then. The next warp waits for it.
- The fill side sees ``rst_n`` one cycle late. In an interleaving model an address issued in that cycle is
  the same as one issued just before the reset, so no extra state is needed.
- With both resets asserted the port, the fill state and the memory path are cleared together. The model
  assumes the chip's reset also resets the memory path in that case (see the findings below).
- Warp start waits until the cache is idle and then invalidates every slot.
- Resets are counted per run (3), so that a reset never serves as the liveness property's only way back to
  idle. Every state is also reached with no reset left.

Left out
--------

The model has no addresses, 4 KB boundaries or bank layout. It leaves out error responses (an error beat
is still taken in order, and only the data written change), the bank cycle that a fill write takes from a
read, ``arready`` and ``rready`` timing, the output queue and its credits, footprints of three or four
tiles, and throughput. A larger instance (3 slots, 4 tiles, queue of 3) also passed but is not part of
``make model``.

Accumulator bank
================

One rule is one clock edge. On each edge the bin address register takes a new vote (word, half, weight)
or none, so the model also covers the input of a bank at two lanes, which is every second cycle. The stages
are the bin address register that drives port A, the edge at which the macro samples the read address, the
read data register at the bank pins, the bypass, saturating add and write data register, and the port B
write. The three pending writes are the write data register and copies of the words written on the two
edges before. The bypass compares word addresses against them, newest first, and takes the whole pending
word in place of the read data. Port A's read enable is dropped when port B writes the same word on the
same edge.

A read returns the memory as it was before the edge's write. A dropped read leaves the data undefined, so
a design that uses it fails the run. A ghost copy of the counts adds each vote's weight, with saturation,
as the vote enters.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - data
     - whenever the pipeline is empty, the memory equals the ghost counts, for every sequence of votes
   * - macro
     - port A never reads the word that port B writes on the same edge
   * - order
     - the newest pending write of a word wins. The data check covers it, because an older word loses the
       newer vote's increment.

Covers confirm that the bypass is taken from each of the three pending writes, that an older matching
write is passed over for a newer one, that the read enable is dropped and that counts saturate.

Decisions
---------

- The compares are made in the add cycle. The plan registers them one cycle early from the same
  addresses, which gives the same selection.
- The two bypass copies behind the write data register are removed from the state once no vote behind them
  can use them. The verifier would report a use of a removed value.
- Words and halves are symmetric (Murphi scalarsets), which lets the verifier store one state of each
  symmetric set.

Left out
--------

The model has one bank. The scan and clear, which share port A, are left out, because no vote enters the
lanes during a scan. Weight 0, the vote lanes and the macro's timing are also left out.

Results
=======

Rumur 2025.02.02, two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - tile cache
     - 57,971
     - 244,620
     - 1 s
     - no error, every cover reached, liveness proved
   * - accumulator bank
     - 5,080,321
     - 45,722,889
     - 79 to 89 s
     - no error, every cover reached
   * - tile cache, 3 slots, 4 tiles, queue of 3 (not in ``make model``)
     - 5,046,849
     - 22,314,877
     - 173 s
     - no error

Counterexamples
===============

Each model was run on broken variants, made by editing a copy, to see its checks fail. Each shortest trace
below is a test case for the bench.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - variant
     - failure
     - trace and test
   * - bank: no bypass from the oldest pending write
     - the add uses the data of a dropped read
     - votes on consecutive cycles to word 1, word 0, word 0, word 1. The fourth vote's read is dropped
       for the first vote's write, and only the oldest pending write holds that word. Test: four pixels at
       full rate whose votes in one bank go to words A, B, B, A.
   * - bank: oldest pending write first
     - a count is short after the drain
     - votes on consecutive cycles to (word 1, half 1), (word 1, half 0), (word 1, half 0), weight 1. The
       third vote takes the first vote's word, and word 1 ends at (1, 1) instead of (2, 1). Test: three
       votes to one word on consecutive cycles.
   * - bank: bin compare instead of word compare
     - a count is short after the drain
     - votes on consecutive cycles to (word 1, half 1) and (word 1, half 0). The second vote's whole-word
       write carries a stale half 1, which ends at 0 instead of 1. Test: adjacent bins of one word on
       consecutive cycles.
   * - bank: read enable never dropped
     - port A reads the word that port B writes
     - a vote to word 1, two votes to other words or none, a vote to word 1. Test: two votes to one word
       exactly three cycles apart, with the wrapper's assertion enabled.
   * - cache: ``rst_n`` clears the fill state at once
     - beat with no burst outstanding
     - warp start, a pixel in tile T misses, the first burst's address is raised, ``rst_n`` is asserted,
       the handshake completes, the first beat arrives. Test: ``rst_n`` asserted while ``axi_arvalid`` is
       high and ``axi_arready`` is held low, then ``axi_arready`` rises; the next frame must match the
       model.
   * - cache: warp start does not wait for the drain
     - a slot held by the lookup is cleared
     - ``rst_n`` is asserted with nothing outstanding and released, the warp starts, its first pixel
       misses into a slot, and the drain's end then clears that slot. At the block's ports a warp can be
       due this soon after a reset only if the memory holds ``axi_arready`` low from before the reset until
       then. Test: that case, in which the warp must not start before the drain ends. The tile cache also
       asserts that no slot is taken during a drain.
   * - cache: replacement ignores the lookup's own slots
     - a slot held by the lookup is replaced
     - a pixel across tiles T and U, T misses into slot S and its fill completes, U's miss takes S. Test: a
       footprint across two missing tiles with every other slot valid and held.
   * - cache: slot valid after the first burst
     - read before every beat is written
     - a pixel in tile T misses, the first burst returns, the pixel reads. Test: the first pixel of a warp
       reads row 7 of its tile, the last burst of the fill.
   * - cache: memory path not reset with both resets
     - beat at a port in reset
     - a burst is accepted, both resets are asserted, the memory returns a beat. Test: both resets
       asserted in the middle of a fill, with the bench memory reset at the same time.

Findings
========

- The port clear on both resets is safe only when the memory path is reset with it or has nothing in
  flight. A beat that arrives after the clear has no burst to go to, and once the port issues again it
  would be taken as the new burst's. The integration notes must require this; accepting and dropping such
  beats is not enough.
- After ``rst_n`` the warp start must wait for the fill side's own reset, even when nothing was
  outstanding.
- The pixel in lookup holds its slots as a queued pixel does. Without that, a footprint across two missing
  tiles can replace its own first tile.
