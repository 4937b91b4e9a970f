First run with spare cells and revision B
=========================================

The working build of release 1.2, made step by step while the flow was written: ``make gds`` with the RTL of a81711f and
the spares stage of 8d3cdc5, then ``make -k -j2 signoff-fse revb``, ``make signoff-eco`` and ``make revb`` in the same
build, with the scripts of 584a45b to ac9e37d as they landed. No ``--record`` was given, so ``record`` fails on every
level where a figure moved. It decided that the spares cost no timing, that the power goal is missed under the new
window, and how revision B must be routed.

Base with spares
----------------

The spares stage placed 49 groups (48 on the 20 um grid, one more beside the interval counters), 637 cells and
94.3 um2, 1.12% of the 56,866 placed standard cells. The outcome registers stand on both sides of the interval memory,
and their centroid fell on the memory, so the first try of the stage stopped with no room for a group there. A unit's
place is now its medoid flop. Setup after placement was +9.8 ps, after the tree +11.4 ps, after global route +4.2 ps,
all in the flow's own timing at SS, and the detailed route was clean.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 163 s
   PASS  power        3 of 3 items passed, 509 s
   PASS  ir           2 of 2 items passed, 681 s
   FAIL  goals        4 of 5 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
   SIGNOFF FAIL fse (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

``goals`` failed on power alone, 61.919 mW against 60 mW, with the ``[power]`` window over the workload set's traffic.
On the release 1.1 database the same window gives 61.9 mW and the whole run 52.8 mW, so the spares change the figure
by under 0.1 mW. The memory clock pins toggle at the planned rates in the window (28.7% to 29.3% for the count
files, 21.3% for the capture memories), and the rise comes from the decoder's logic, which works on every codeword of
the workload set. The item is listed in ``signoff/pending`` for all three levels.

Every own script passed: clock insertion 282.8 / 281.9 ps (``clk`` / ``axi_clk``, SS), skew 27.1 ps, worst tree pin
50.1 ps at SS; SLVT 0%; scan flush of 16 chains with 98 unused spares set aside; four-state RTL and netlist; no banned
cell; spare report. The bad-input check failed once, because the Vt case tried to swap a do-not-touch spare
(ODB-0368); the case now leaves do-not-touch cells alone, and the next run of ``make check-bad-inputs`` passed.

Kit-update ECO
--------------

No banned instance. The ECO added one buffer (0.002% of the start) and its first incremental route left 10 markers on
8 nets, among them a clock net; the second try with those nets rerouted was clean. Sign-off on the updated kit: setup
+5.3 ps at SS, hold +8.7 ps at FF, 62.18 mW, drop 0.52%, every check passed but ``record`` and the pending power goal.
The spare report passed on the ECO database, so the ECO left every spare in place.

Revision B
----------

``flow/revb.tcl`` first called ``estimate_parasitics -global_routing`` and ``global_route -start_incremental`` on the
routed ECO database and stopped with EST-0005, because that database keeps no guides. The changed nets now lose their
wires and a global route gives them guides. The edit joined 12 spare cells (``spare_19`` beside the register file,
``spare_30`` and ``spare_48`` beside the outcome registers) with 44 pin changes and no buffer, since the run from the
register file to the outcome registers is about 45 um here, and stitched the flop into chain 15 ahead of
``scratch[21]``.

The first detailed route of the 30 changed nets stopped at 9 markers after the fifth pass and ended at 24 after the
twentieth, on spacing to the rails and on nets that kept their wires, ``axi_clk`` among them. The second try with the 16
marker nets rerouted first stopped on 14 of them without guides, since the global route had given guides only to the
nets without wires. A second global route in the route stage now gives them guides.
The third try, run by hand with the marker nets of both earlier tries (17 nets), went from 164 markers to 4 and then
to none. The make rules now make up to three tries with the markers of every earlier try (f088389). Timed on the
updated kit, revision B has +5.8 ps of setup at SS and +8.7 ps of hold at FF in both modes. Its sign-off:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  gatesim      24 of 24 items passed, 720 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fse_revb (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

The twelve bench runs, the class 3 run among them, passed on the revision B RTL and on both of its netlists, and
equivalence proved 5,896 register next states against the resynthesized revision B RTL, so the spare flop stands for
``cfg_undetected_class``. Power is 62.18 mW, as the ECO's.

The sign-off target's own checks of revision B were stopped when the key of the route stage, changed by f088389, made
make start the route again. The same scripts then ran directly on the signed-off database, and all passed:

.. code-block:: text

   check_clocks: PASS in func at SS, TT, FF
   check_clocks: PASS in shift at SS, TT, FF
   slvt_share 0.00% limit 25.0% PASS
   scan: PASS: 16 chains, 5880 flops, 97 unused spares set aside (187 s)
   xprop: PASS: control outputs known in all 400 core cycles after reset
   count_banned: PASS
   spares: PASS
   eco_share: 0 changed, 0.00% of the start, limit 0.0% PASS

Insertion is 286.2 ps for ``clk`` and 284.7 ps for ``axi_clk`` at SS, skew 27.7 ps, and the worst tree pin 51.1 ps at
SS, against 286.2, 284.9, 27.7 and 50.9 ps on ``fse_eco``.
