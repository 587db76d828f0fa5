==============================================================
change_2: the change routed with the other wires held (trial)
==============================================================

Two trials of the change flow on the base of run :doc:`signoff_12` (its final database, copied), not a
whole run. In the first, the flow of commit 06e28f4 ran its metal-only edits, repeaters and routing with 12 threads
(``flow/change/apply.tcl``, 15 minutes), then ``do-6_final.sdc do-6_report do-gds``, and
``signoff run signoff/hakea_ipm_change.toml --out build/signoff/change_t15`` judged it. It ended
``SIGNOFF FAIL hakea_ipm_change``. It showed the causes of the routing failures of :doc:`change_1`, and the
flow was changed for each of them. The second trial, with the flow of commit 29b35d6 and 4 threads, is
at the end.

.. image:: change_2.png
   :width: 640
   :alt: the changed block, spare cells marked (the 89 in use filled), the 230 nets that the flow routed again drawn between their pins

Verdict of the first trial
==========================

::

   change: 22 spare buffers and delay cells repeat long connections
   change: pass 1 (edits) routed 200 nets, 18 markers left
   change: released 10 held nets: spare_0_2_tie1_net ... beat_row\[3\] ... net15580 ...
   change: pass 2 (edits) routed 210 nets, 1 markers left
   change: released 1 held nets: pose_est/_1750_
   change: pass 3 (edits) routed 211 nets, 0 markers left
   change: 0 register inputs on touched nets within 0.05 ns of hold
   change: revision 0x02
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  antenna      0 of 1 items passed
           fail nets: 6 nets break an antenna rule: ... change_net33 on Metal3 at spare_5_3_10/A (ratio 440.24, at most 200.00) and 3 more
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 166.51 ps (at most 150), spare_4_3_11/CLK; 2 of 10906 pins over
   FAIL  drc          3 of 5 items passed
           fail rule/M2.a: 3 ... at (389.19, 1127.29), (119.91, 1127.29), (693.44, 1127.29)
   OPEN  routing      5 of 9 items passed
           fail rules/Min_Area/Metal2: 15543 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  goals        7 of 8 items passed
           fail nets_rerouted: 50927 (at most 250)
   SIGNOFF FAIL hakea_ipm_change (not signed off): 26 passed; failed: drc, clocks, goals; open: routing, antenna

What it showed
==============

- Held routing works. With every other wire made special in the scratch session, the detailed router
  touched only the nets that it was given. Held wires that barred a changed pin's access left markers in
  the first pass (shorts on Metal2 at spare pins); releasing the 11 held nets that those markers named
  cleared them in the third pass, with 211 nets routed and no marker left.
- The flow's extraction re-encodes wires. The hold step ran OpenROAD's ``extract_parasitics`` on the
  changed database itself. That rewrites the wire of every net that it reads: all 2,744 nets on the SRAM
  pins differed entry by entry between the base and the changed database, while ``check_antennas``, run
  the same way, changed none. The rewrite drops the wires' patches, which gave the 15,543 minimum-area
  markers, the Metal2 width and space markers at the SRAM pins (y = 1127.29 um) and the 50,927 rerouted
  nets; :doc:`change_1` blamed its jumper repair for the same markers, which was wrong. The flow now times
  the change on a copy in a process of its own (``flow/change/timing.tcl``) and fails if any wire that it
  did not route differs from the base's.
- Antennas: the jumpers at global routing left 6 nets over the rule (ratios 216 to 482). Routed again on
  Metal2 and Metal3 only, with every other wire held, the six went to none in a separate trial on this
  database (``check_antennas`` on the whole block: 0 nets). The flow now does that for any net left over.
- The clock slew: the new flop ``frame_ctrl/result_copy.data_out[33]`` sat on ``spare_4_3_11``, 413 um from
  the driver of the gated leaf that it had to join, and its leaf's edge took 166.5 ps at typical against
  150. A spare buffer can repeat a data wire, but nothing can repeat a clock leaf, so the flow now gives a
  new flop the spare flop nearest to a driver of its clock's leaves (6 to 108 um on this base).
- Repeaters: 22 spare buffers and delay cells split the longest connections; connections of up to 499 um
  stay where no free buffer or delay cell lies between the ends. On the flow's own extraction two pins
  still have edges of 1.51 ns at slow against the flow's 1.0 ns; sign-off's electrical check, which judges
  the Liberty limits, passes.

Setup (+0.240 ns at slow), hold (+0.055 ns at fast) and power (41.28 mW) equal the base's within 2 ps and
0.05 mW. No cell was added, removed, moved or resized.

Second trial
============

The flow of commit 29b35d6 (antenna pass, flops by their leaves' drivers, timing on a copy, the check on
held wires) on the same base, judged with ``--out build/signoff/change_t16``::

   change: pass 3 (edits) routed 212 nets, 0 markers left
   change: 9 nets break the antenna rule (edits): ahb_regs/net10235 ... spare_4_3_9_net
   change: pass 1 (edits_antenna) routed 9 nets, 0 markers left
   change: 0 register inputs on touched nets within 0.05 ns of hold
   change: 70318 nets not routed again keep their wires
   change: revision 0x02
   PASS  clocks       16 of 16 items passed
   PASS  goals        8 of 8 items passed            (nets_rerouted 230, at most 250)
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row hakea_ipm_change:antenna: remove the row
   FAIL  drc          3 of 4 items passed
           fail rule/M2.b: 53 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' ...
   FAIL  lvs          10 of 11 items passed
           fail shorts: 2 shorts: net14507 ... with vote_array.g_bank[1].bank/_452_ ..., ahb_regs/net10759 ... with spare_0_2_tie2_net ...
   OPEN  routing      4 of 7 items passed
   SIGNOFF FAIL hakea_ipm_change (not signed off): 27 passed; failed: antenna, drc, lvs; open: routing

The rerouted nets (230), the antenna rule, the clock slew and the held wires were now right, and the pending
list was out of date. All 53 Metal2 markers lie within 1 um of a routed wire, and the first of them is a
new wire ending 0.17 um below a Metal2 patch of the held net ``ahb_regs/phase_address[7]``; both shorts lie
on Metal3 patches of held nets (``ahb_regs/net10759`` at 131.91 to 132.48, 633.26 to 633.46 um, and
``net14507``). OpenDB's path iterator, with which the scratch session turned held wires into special
wiring, leaves out the wires' patches, so the router never saw them. The flow now adds each held wire's
patches, read from its entries as the splice reads them (commit 6c6c4e2). Setup +0.240 ns, hold +0.055 ns,
41.28 mW.
