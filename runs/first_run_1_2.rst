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
