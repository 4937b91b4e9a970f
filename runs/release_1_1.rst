Release run 1.1, both levels from a clean checkout
==================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit e4db1b5 with an empty build folder. The
target built ``fse`` from synthesis to GDS on the installed kit, ran its sign-off and own checks, then ran the kit-update
ECO on a copy of that routed database, the sign-off of ``fse_eco`` on the updated kit and the ECO's own checks. It took
145 minutes. Verdict: SIGNOFF PASS for both levels, and every own script passed. ``runs/signoff.csv`` holds both
levels' figures from this run.

.. code-block:: text

   SIGNOFF PASS fse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/fse.toml --release`` and ``signoff run signoff/fse_eco.toml --release`` then ran on the same build,
each in a folder of its own:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 166 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two earlier runs of this release decided the clock tree's changes: the first full run (``first_run_1_1.rst``) and the
first release try at 784d4f6 (``release_1_1_first_try.rst``), which was stopped before the ECO.

The block
---------

The locked bench passed unchanged on the RTL and both netlists (14 of 14 runs, gatesim 22 of 22), at 42.5 cycles per
codeword and 87 cycles of latency. The mutants check caught 28 of 30 general and 17 of 20 control mutants. The five
survivors all hold a memory clock gate open more often, and ``tb/README.rst`` argues why no port shows them.

Power fell from 85.0 to 52.8 mW at the typical corner on the workload, and the memories' share from 69.1 to 36.9 mW
(estimates). The sixteen memory clock pins draw 3.57 mW, against 35.77 mW (``make memory-clock-power``). The static drop
fell from 0.91% to 0.49% of the supply on the worst rail.

.. code-block:: text

   memory                             macro                pin   pulses per cycle  power (mW)
   u_capture.u_memory_a.u_macro       fakeram_256x64       clk             0.1157       0.263
   u_capture.u_memory_b.u_macro       fakeram_256x64       clk             0.1159       0.264
   u_counts_a.u_high.u_macro          fakeregfile_128x64   rclk            0.1510       0.339
   u_counts_a.u_high.u_macro          fakeregfile_128x64   wclk            0.1550       0.348
   u_counts_a.u_low.u_macro           fakeregfile_128x64   rclk            0.1494       0.335
   u_counts_a.u_low.u_macro           fakeregfile_128x64   wclk            0.1533       0.344
   u_counts_a.u_top.u_macro           fakeregfile_64x64    rclk            0.0192       0.043
   u_counts_a.u_top.u_macro           fakeregfile_64x64    wclk            0.0245       0.055
   u_counts_b.u_high.u_macro          fakeregfile_128x64   rclk            0.1502       0.337
   u_counts_b.u_high.u_macro          fakeregfile_128x64   wclk            0.1539       0.346
   u_counts_b.u_low.u_macro           fakeregfile_128x64   rclk            0.1502       0.337
   u_counts_b.u_low.u_macro           fakeregfile_128x64   wclk            0.1539       0.346
   u_counts_b.u_top.u_macro           fakeregfile_64x64    rclk            0.0198       0.045
   u_counts_b.u_top.u_macro           fakeregfile_64x64    wclk            0.0250       0.056
   u_histogram.u_memory.u_macro       fakeram7_128x64      clk             0.0359       0.081
   u_intervals.u_memory.u_macro       fakeram_256x128      clk             0.0136       0.030
   sum                                                                      1.587        3.57

The clock tree stage split three leaves over five passes and gave two feeding nets a BUFx24:

.. code-block:: text

   leaf span: 3 leaves over 40.0 um in pass 0
   leaf span: 0 leaves over 40.0 um in pass 4
   feed drivers: clkbuf_5_20__f_clk_root drives clknet_5_20__leaf_clk_root with 50.1 ps, now a BUFx24
   feed drivers: clkbuf_1_0__f_axi_clk drives clknet_1_0__leaf_axi_clk with 57.7 ps, now a BUFx24

The worst pin of either clock tree is 52.5 ps at SS on the installed kit (own check, at ``clkbuf_leaf_14_axi_clk/A``),
and timed on the updated kit before the ECO it was 53.3 ps. The memory clock pins arrive at FF 0.8 to 16.1 ps earlier than
in release 1.0 (late arrival 169.8 to 183.4 ps against 176.0 to 194.7 ps), with 15.7 to 17.0 ps of slew at FF and 32.0 to
33.4 ps at SS (``make memory-clock-arrival``). Global routing ended with no overflow.

The ECO
-------

The routed database held no banned cell. Timed on the updated kit, it missed setup at SS by 0.3 ps in the ECO's own
timing, 21.7 ps below its +21.4 ps on the installed kit. The setup stage found 11 endpoints within its 5 ps margin and
ended at +8.4 ps, and neither hold stage found a violation:

.. code-block:: text

   eco: 0 banned instances swapped
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0033] No hold violations found.
   eco_share: added 1 removed 0 resized 2 moved 0
   eco_share: 3 changed, 0.01% of the start, limit 5.0% PASS

The route stage destroyed the wires of 268 untouched nets whose guides pass within 1 um of a changed cell. The first
incremental route ended its passes with 11 spacing markers that named six nets, all of them clock nets (``axi_clk``,
``clk_root`` and four nets of the trees' first levels). The second try rerouted those six nets as well and ended with 0
violations, so the whole block was not routed again. The tries took 20 and 17 minutes with 23 GB at peak.

.. code-block:: text

   eco_route: 6 nets in the markers, 0 markers without a signal net
   Error: eco_route.tcl, 230 the incremental route left 11 router violations
   eco_route: 299 nets to route
   [INFO DRT-0199]   Number of violations = 0.

=====================================================  ==================  ==================
figure (updated kit, sign-off unless named)            start               ECO
=====================================================  ==================  ==================
setup slack, func, SS (ECO's own timing before)        -0.3 ps             +8.4 ps
setup slack, func, FF                                  -                   +236.9 ps
hold slack, both modes, SS / FF                        -                   +24.1 / +6.1 ps
banned instances                                       0                   0
standard cells added, removed, resized, moved          -                   1, 0, 2, 0 (0.005%)
router violations                                      -                   0
``clk`` / ``axi_clk`` insertion max, SS (own check)    286.4 / 288.7 ps    286.4 / 288.6 ps
worst clock-tree pin slew, SS (own check)              53.3 ps             53.3 ps
register clock-pin slew, TT                            -                   29.2 ps
static drop, worst rail                                -                   0.49% (3.5 mV)
power (typical corner, workload)                       -                   53.0 mW
=====================================================  ==================  ==================

The start's figures come from the ECO's own timing of its input at SS (``build/fse_eco/reports/start_SS_func.txt``) and
from the own clock check on the start with the updated kit's Liberty and parasitics extracted by its rules, run before the
ECO began (``signoff run signoff/fse_eco.toml -D database=build/fse/final --only parasitics``, then
``scripts/check_clocks.tcl``). No sign-off run of ``fse_eco`` was made on the unchanged start in this build.

The own checks on the ECO database all passed: clocks in both modes at SS, TT and FF on the sign-off parasitics, SLVT 0.00%,
scan flush of 16 of 16 chains in the ECO netlist, four-state reset of the ECO netlist, 0 banned instances, and the change
share. Every own check failed as it must on its bad input, among them the change share on a start with every sixteenth
cell moved (6.25%).

Hand-off views
--------------

``make views`` and ``make views-eco`` ran in the same build after the sign-off of each level and wrote both sets with no
error (``exit 0`` of each target). They were not read back into a chip.

What was not run
----------------

The ECO's last fallback, the reroute of the whole block, was not needed. The DRT-1231 retry has not been needed in any
run. The DRC deck ran on 55 of the die's 273 windows on both levels, as the tool chooses. The views have not been read
back into a chip.
