=====================================================
signoff_10: register clock gates with buf_2 leaves
=====================================================

A whole ``make signoff`` of commit 702df53, the RTL and flow of release 1.2 with ``sg13g2_buf_2`` clock
leaves, on a clean clone with 7 threads beside run :doc:`signoff_11`, from 16:21 to 18:12. It ended
``SIGNOFF FAIL`` on one pin, so it is not released::

   utilization 0.535 of the notched core (1.246 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   CLOCK clk  registers pins   9153  insertion min 1.420 mean 1.741 max 2.006 ns  skew 0.586 ns  5th to 95th 0.250 ns
   CLOCK clk  srams     pins     12  insertion min 1.343 mean 1.466 max 1.793 ns  skew 0.450 ns  5th to 95th 0.450 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   FAIL  electrical   17 of 19 items passed, 299 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst warp_engine.cache/g_bank[3].bank/macro/A_DOUT[58] 64.75 fF (at most 64)
   SIGNOFF FAIL hakea_ipm (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The ECO::

   eco round 0: setup 0.225 ns, hold 0.028 ns, 3 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 3 nets over a load or slew limit buffered at their drivers
   eco: 9 cells added, 18 nets to route again
   eco round 1: setup 0.225 ns, hold 0.051 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met

The ECO judges each round on sign-off's extraction of the round before, and its last round found no net
over a limit, yet sign-off's run on the final database found this SRAM output 0.75 fF over its 64 fF.
Why the two disagree was not traced. The ECO repairs a net only once it is over a limit, with no margin,
so a net that ends within 1 fF of the SRAM pins' limit can pass one reading and fail the other.

Its figures otherwise: setup +0.225 ns and hold +0.051 ns, 40.8 mW on the sustained warp (clock network
27.4 mW, registers 7.9 mW, SRAMs 2.6 mW), 70,073 placed cells. The routed ``clk`` spread, 0.250 ns, is
narrower than the 0.299 ns of its tree stage (run :doc:`place_10`), so the trend of runs :doc:`signoff_7`
and :doc:`signoff_9`, on which commit 28f6034 chose ``sg13g2_buf_4`` leaves, did not hold here: with
``sg13g2_buf_2`` leaves the block would place at 53.5% and use 0.6 mW less.
