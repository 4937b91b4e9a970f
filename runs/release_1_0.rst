Release run 1.0, both levels from a clean checkout
==================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit a17f940 with an empty build folder. The
target builds ``fse`` from synthesis to GDS on the installed kit, runs its sign-off and own checks, then runs the
kit-update ECO on a copy of that routed database, the sign-off of ``fse_eco`` on the updated kit and the ECO's own checks.
It took 150 minutes, about 85 for the block and 65 for the ECO. Verdict: SIGNOFF PASS for both levels, and every own
script passed. ``runs/signoff.csv`` holds both levels' figures from this run.

.. code-block:: text

   SIGNOFF PASS fse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. ``signoff run signoff/fse.toml --release`` and
``signoff run signoff/fse_eco.toml --release`` then ran on the same build side by side, each in a folder of its own, with
the figures just recorded:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 183 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The block
---------

Every sign-off figure of ``fse`` equals that of the fifth sign-off run at commit b95cf90 (89 figures compared, only the
RTL simulation's run time differs), since the flow repeats exactly with its pinned thread counts and the block's inputs
have not changed since. The new four-state check of the routed netlist passed, with ``scan_out`` reported as unknown
and not counted (design review, F3).

The ECO
-------

The updated kit removes 96 cells. The routed database held none of them, so no cell was swapped. Timed on the updated kit
with its raised wire capacitance, the database met setup at SS by only +1.2 ps, and two endpoints of the decoder's
``locator`` register lay within the setup stage's 5 ps margin. That stage found no slew or capacitance to repair and
resized one cell, and neither hold stage found a violation.

.. code-block:: text

   eco: 0 banned instances swapped
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   eco_share: added 0 removed 0 resized 1 moved 0
   eco_share: 1 changed, 0.00% of the start, limit 5.0% PASS

The route stage found 3 cells that differ from the start (the resized buffer, BUFx2 to BUFx3 in place, and two fill
cells placed afresh) and destroyed the wires of 133 untouched nets whose guides pass within 1 um of them, so 135 nets
were routed. The first
incremental route ended its ten passes with 10 spacing markers on M1 and M2 that named six nets, among them ``clk_root``,
``axi_clk`` and three more nets of the clock trees. The second try rerouted those six nets as well and ended with 0
violations, so the whole block was not routed again. The tries took 18 and 16 minutes on 8 threads with 23 GB at peak,
most of it in the router's first two passes over the whole die.

.. code-block:: text

   eco_route: 6 nets in the markers, 0 markers without a signal net
   Error: eco_route.tcl, 230 the incremental route left 10 router violations
   eco_route: 141 nets to route
   [INFO DRT-0199]   Number of violations = 0.

=====================================================  ==================  ==================
figure (updated kit, sign-off unless named)            start               ECO
=====================================================  ==================  ==================
setup slack, func, SS / TT / FF                        +1.2 / +153.1 /     +6.3 / +151.0 /
                                                       +204.3 ps           +202.1 ps
hold slack, both modes, SS / TT / FF                   +28.8 / +15.6 /     +28.8 / +15.6 /
                                                       +6.4 ps             +6.4 ps
clock skew, port skew, clock-pin slew                  25.2, 13.8,         24.6, 13.5,
                                                       50.9 ps             50.3 ps
banned instances                                       0                   0
standard cells added, removed, resized, moved          -                   0, 0, 1, 0 (0.002%)
router violations                                      -                   0
``clk`` / ``axi_clk`` insertion max, SS (own check)    -                   296.8 / 284.4 ps
worst clock-pin slew, SS (own check)                   -                   56.5 ps (limit 60)
static drop, VDD / VSS                                 0.88% / 0.91%       0.88% / 0.91%
power (typical corner, workload)                       85.2 mW             85.2 mW
=====================================================  ==================  ==================

The start's figures are those of the full ``fse_eco`` run on the unchanged fifth-run database (``signoff_fifth.rst``,
section Updated kit). On the installed kit the block has +14.9 ps of setup at SS, so the raised capacitance costs it
13.7 ps there, and the ECO gives back 5.1 ps. The worst setup path runs from the solver's ``window`` to the decoder's
``locator`` register before and after the ECO, at another bit.

The own checks on the ECO database all passed: clocks in both modes at SS, TT and FF on the sign-off parasitics, SLVT
0.00%, scan flush of 16 of 16 chains in the ECO netlist, four-state reset of the ECO netlist, 0 banned instances, and the
change share. The change-share check failed as it must on a start with every sixteenth cell moved (6.25%).

The same ECO had run first in the build of the fifth sign-off run, its stages from commit bb9b624 and its checks from
a17f940, with the same result: one resized cell, the same two route tries and the same sign-off figures.

Hand-off views
--------------

``make -j3 views views-eco`` then ran in the same build and wrote both sets in about 10 minutes, beside the release
checks, with no warning in make's output. Their Liberty models, netlists, abstracts and SDC files have the same checksums
as those of the earlier views of the fifth run's database and of the ECO database of the first run. The databases, GDS
and SPEF files have other checksums. The SPEF files differ in their date line, and the databases and GDS were not
compared further.

What was not run
----------------

The ECO did not need its last fallback, the reroute of the whole block, in this run. That path ran only in the trial on
the third run's database (``eco_trial_third.rst``). The DRT-1231 retry has not been needed in any run. The DRC deck ran
on 55 of the die's 273 windows on both levels, as the tool chooses.
