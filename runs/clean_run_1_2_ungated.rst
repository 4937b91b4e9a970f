Clean run of release 1.2 without the register clock gates
=========================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 353c338, with an empty build folder,
started at 14:15. Release 1.2 is not declared from it: the power goal is over its limit on every level and stands in
``signoff/pending``, so the best verdict is SIGNOFF OPEN and ``signoff run --release`` cannot pass.

Commit ac9e37d, which changes only ``flow/revb_route.tcl``, was pulled into the clone while the base was being routed,
because the first run had shown that the second route try of revision B stops on nets without guides. No input of
``fse`` or ``fse_eco`` differs between the two commits. The run was stopped during the first route try of revision B at
16:28, since the make rules that it had read allowed two tries, and the first run needed three (commit f088389).
``make signoff-eco SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` then ran in the same clone.

Revision A on the installed kit
-------------------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN fse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is ``power_mw``, 61.919 mW against 60 mW. Every own script passed:

.. code-block:: text

   check_clocks: PASS in func at SS, TT, FF
   check_clocks: PASS in shift at SS, TT, FF
   slvt_share 0.00% limit 25.0% PASS
   scan: PASS: 16 chains, 5879 flops, 98 unused spares set aside (198 s)
   xprop: PASS: control outputs known in all 400 core cycles after reset
   count_banned: PASS
   spares: PASS
   power_window: signoff/fse.toml: window as derived
   bad inputs: PASS: every own check failed on its bad input

Every figure of this level equals that of the first run (``runs/first_run_1_2.rst``): setup +17.6 ps at SS, hold
+8.6 ps at FF, 51,654 cells at synthesis, 56,866 placed standard cells, drop 0.52%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, SS / FF (est.)
     - +21.4 / +248.8 ps
     - +17.6 / +262.9 ps
   * - Hold slack, SS / FF (est.)
     - +23.9 / +6.0 ps
     - +26.9 / +8.6 ps
   * - Power, whole workload run / workload set (est.)
     - 52.8 / 61.9 mW
     - 52.9 / 61.9 mW
   * - Static drop, worst rail (est.)
     - 0.49%
     - 0.52%

The whole-run power of release 1.2 comes from a power-only run with a copy of the configuration without the window, on
the first run's database. The window figure of release 1.1 comes from a power-only run on its release database.

Kit-update ECO on the updated kit
---------------------------------

.. code-block:: text

   SIGNOFF OPEN fse_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open item is ``power_mw``, 62.180 mW. The ECO added one buffer (0.002% of the start) and no banned instance was
found. Setup +5.3 ps at SS, hold +8.7 ps at FF, drop 0.52%, every figure equal to the first run's. Both levels' rows of
``runs/signoff.csv`` come from this run. Every own script passed, and ``make signoff-eco`` exited 0:

.. code-block:: text

   check_clocks: PASS in func at SS, TT, FF
   check_clocks: PASS in shift at SS, TT, FF
   slvt_share 0.00% limit 25.0% PASS
   scan: PASS: 16 chains, 5879 flops, 98 unused spares set aside (140 s)
   xprop: PASS: control outputs known in all 400 core cycles after reset
   count_banned: PASS
   spares: PASS
   eco_share: 1 changed, 0.00% of the start, limit 5.0% PASS
   bad inputs: eco_share failed as it must: eco_share: 3511 changed, 6.17% of the start, limit 5.0% FAIL

Revision B
----------

Not built in this run (see above). In the first run's build, with the three-try route of f088389 run by hand for the
third try, ``signoff run signoff/fse_revb.toml`` gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 130 s
   PASS  frozen       10 of 10 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 429 s
   PASS  gatesim      24 of 24 items passed, 720 s
   PASS  drc          3 of 3 items passed, 830 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fse_revb (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

The frozen items (base layers, ports, clock tree, pins, pin order, outline, V7 to M9) report 0 changes each.
``record`` errs because ``runs/signoff.csv`` has no row for ``fse_revb``, since that run had no ``--record``. Equivalence
proved 5,896 register next states and 79 outputs against the resynthesized revision B RTL. Setup +5.8 ps at SS, hold
+8.7 ps at FF in both modes, 62.18 mW, no cell added, removed, resized or moved.

