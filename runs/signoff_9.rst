=====================================================
signoff_9: lighter clock leaves, routed and signed off
=====================================================

A whole ``make signoff`` of commit c1baca6, the flow of release 1.1 (run :doc:`signoff_8`) with
``sg13g2_buf_2`` clock leaves (run :doc:`place_9`), on a clean clone with 6 threads beside run
:doc:`signoff_8`, exited 0 in 1 hour 51 minutes (09:46 to 11:37): ``SIGNOFF PASS``. ``make handoff`` on it
then ended ``READ-BACK FAIL``, so this database is not released; release 1.1 is run :doc:`signoff_8`.

.. image:: signoff_9.png
   :width: 640
   :alt: routed hakea_ipm with sg13g2_buf_2 clock leaves, cells coloured by unit, eight SRAMs and the pins on the notched outline

Verdict
=======

::

   utilization 0.534 of the notched core (1.244 mm2 cells, 0.758 mm2 macros, 3.746 mm2 core)
   FLOORPLAN PASS
   CLOCK clk  registers pins   9115  insertion min 1.465 mean 1.753 max 2.146 ns  skew 0.681 ns  5th to 95th 0.276 ns
   CLOCK clk  srams     pins     12  insertion min 1.066 mean 1.165 max 1.649 ns  skew 0.583 ns  5th to 95th 0.583 ns
   CLOCK hclk registers pins   1695  insertion min 1.185 mean 1.366 max 1.500 ns  skew 0.315 ns  5th to 95th 0.204 ns
   CLOCK PASS: clk registers within the tree budget
   chain 0 to 9: mismatches 0, PASS
   RESET X PASS
   SIGNOFF PASS hakea_ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hand-off (``make -j3 handoff HANDOFF_THREADS=2``, 18 minutes)::

   FAIL slow_1p08V_125C: output hold of axi_araddr[22] against clk: flat 0.8801 ns, model 0.8765 ns, -3.6 ps
   READ-BACK FAIL

The model reads that output's hold 3.6 ps below the flat block: on the safe side, but past the
read-back's 3 ps. ``flow/handoff/liberty.py`` moves each early clock-to-output table down, at every load
index, by the largest miss of the timer's straight line between indices against the measured delays. The
measured fall delay of this port bends between 0.1800 and 0.1872 pF of total load, where its slew drops
from 0.192 to 0.187 ns; that was read from the figures and not traced to the failing number. Every other
boundary check reads 0.3 to 2.7 ps below the flat block. The guard is not changed here.

Release run on the same database (``--release``, 6 threads)::

   SIGNOFF PASS hakea_ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 19 minutes 34 seconds. Sign-off's release bars pass; the project's own read-back above does not.

Timing before and after the ECO
===============================

.. list-table::
   :header-rows: 1

   * - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - slow
     - -0.456 ns
     - +0.095 ns
     - +0.029 ns
     - +0.096 ns
   * - typical
     - +1.769 ns
     - +1.763 ns
     - -0.040 ns
     - +0.091 ns
   * - fast
     - +2.522 ns
     - +2.519 ns
     - -0.117 ns
     - +0.050 ns

Global routing reported +0.072 ns, 0.53 ns better than the extraction. Ten endpoints missed before the
ECO, the worst again ``frame_ctrl/started`` into ``edge_rx/beat_row[3]``. Besides the long nets of run
:doc:`signoff_7` (``edge_rx/_1619_``, a ``sg13g2_inv_1``, drives 132 fF at 0.78 ns, and a
``sg13g2_nand2b_1`` 111 fF at 1.04 ns), the launching register's leaf ``clk_leaf131`` drives 8 pins and
51 fF at 0.171 ns of slew and clocks it 0.07 ns after the capturing one. The ECO::

   eco round 0: setup -0.456 ns, hold -0.117 ns, 94 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 94 nets over a load or slew limit buffered at their drivers
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 51 endpoints with hold violations.
   eco: 145 cells added, 298 nets to route again
   eco round 1: setup 0.095 ns, hold 0.043 ns, 2 nets over a limit, targets 0.02 and 0.02 ns: not met
   eco: 3 cells added, 6 nets to route again
   eco round 2: setup 0.095 ns, hold 0.050 ns, 0 nets over a limit, targets 0.02 and 0.02 ns: met

The blend path of review T8 reads +0.457 ns before the ECO and +0.617 ns after; before the ECO one gate
on it, a ``sg13g2_nand4_1`` driving 58 fF, is at 1.07 ns of slew, over the flow's 1.0 ns.

Against release 1.1
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (:doc:`signoff_8`)
     - this run
   * - utilization at placement
     - 53.7%
     - 53.4%
   * - cell area at placement
     - 2,012,034 um2
     - 2,001,365 um2 (clock leaf buffers 17,781 against 28,450)
   * - placed cells (sign-off)
     - 71,973
     - 72,073
   * - worst register clock slew at typical (sign-off)
     - 71.5 ps
     - 120.9 ps (bar 150 ps)
   * - ``clk`` registers, routed, mean and 5th to 95th
     - 1.73 ns, 0.257 ns
     - 1.75 ns, 0.276 ns
   * - SRAM clocks, mean lead on the registers
     - 0.61 ns
     - 0.59 ns
   * - setup at slow, before and after the ECO
     - -0.206 ns, +0.105 ns
     - -0.456 ns, +0.095 ns
   * - hold at fast, before and after the ECO
     - -0.057 ns, +0.054 ns
     - -0.117 ns, +0.050 ns
   * - cells that the ECO added
     - 99
     - 148
   * - power on the sustained warp, total
     - 78.5 mW
     - 75.7 mW
   * - clock network
     - 29.4 mW
     - 27.0 mW
   * - registers (sequential)
     - 33.9 mW
     - 33.5 mW
   * - logic (combinational)
     - 2.9 mW
     - 2.9 mW
   * - SRAMs
     - 12.3 mW
     - 12.3 mW
   * - static IR drop, worst rail
     - 0.069%
     - 0.080%
   * - warp throughput
     - 0.747 pixel per cycle
     - 0.747 pixel per cycle

The lighter leaves took 2.4 mW out of the clock network and 0.4 mW out of the registers, and 10,669 um2
out of placement. They cost clock edge: the worst register clock slew went from 71.5 to 120.9 ps at
typical, the spread from 0.257 to 0.276 ns, and the setup and hold misses before the ECO roughly doubled.

What failed or was not run
==========================

- The hand-off's read-back failed by 0.6 ps past its tolerance, on the safe side.
- Utilization is 53.4%, not 53%.
- Global routing and extraction are 0.53 ns apart before the ECO, against the 0.1 ns aimed at.
- The kit's extra DRC rule decks are left out, as a release over 10,000 cells does.
