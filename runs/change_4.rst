==================================================================
change_4: metal-only change at the commit of release 1.4
==================================================================

The change of release 1.3, rebuilt by the whole ``make signoff`` of :doc:`signoff_14` (clean clone of
commit bfeeb33, 10 threads) on that run's base, which is byte for byte the released base. The change's
patch now holds the stronger ``vote_saturation`` case (frames in which banks 1, 0 and 2 each clip alone),
which therefore ran in the change's bench, mutants and gate simulation. The changed database,
``6_final.odb`` of the flow variant ``change``, has the MD5 checksum
``5bd11687ff54edd04a97c6d33ea2da8b``, the same as in :doc:`change_3`, so its picture is that run's.

.. image:: change_4.png
   :width: 640
   :alt: routed changed block, cells coloured by unit, spare cells in use filled, the rerouted nets drawn

Verdict
=======

::

   change: 212 nets routed again with every other wire held (edits)
   change: pass 1 (edits_antenna) routed 8 nets, 0 markers left
   change: 70318 nets not routed again keep their wires
   change: revision 0x02
   CLOCK clk  registers pins   9209  insertion min 1.416 mean 1.745 max 2.038 ns  skew 0.623 ns  5th to 95th 0.270 ns
   CLOCK PASS: clk registers within the tree budget
   SCAN SHIFT PASS
   RESET X PASS
   PASS  frozen       6 of 6 items passed, 754 s
   PASS  gatesim      24 of 24 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hakea_ipm_change: 30 passed; not applicable: rebuilt, levels, faults, record

The mutants caught 27 of 30; 8, 14, 21 and 90 survived, and 17 (bank 1's clip term) is caught.
``--record`` renewed the change's rows of ``runs/signoff.csv`` (setup +0.240 ns, hold +0.055 ns,
41.28 mW), which had held the figures of an earlier trial. The whole ``make signoff`` printed no make
error; its exit code was not captured, because the script around it was stopped while the base's
release run went on.
