Fifth sign-off run, from a clean checkout
=========================================

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a fresh clone of commit b95cf90 with an empty build folder: the
whole flow from synthesis to GDS, the full sign-off run, then every own script. It took 82 minutes. Verdict: SIGNOFF PASS
for ``fse``, and every own script passed. ``runs/signoff.csv`` holds this run's figures.

The grid is the one of the fourth run (``power_grid.rst``), and the global-route stage now repairs slew again after setup
repair. The flow repeats exactly with its pinned thread counts: global routing gave the same slack and cell counts as the
same stage in the fourth run's folder.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  bench        14 of 14 items passed, 389 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  gatesim      22 of 22 items passed, 677 s
   PASS  drc          3 of 3 items passed, 703 s
   PASS  mutants      2 of 2 items passed, 751 s
           note: survivor 109 (control): rtl/fse_intervals.sv:123: u_intervals.access_issued stuck at 0
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS fse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood outside the project's usual folder, so ``lock`` had no locked copy to compare and was not applicable; ``signoff
lock`` passes in the project's checkout at the same commit. The DRC deck ran on 55 of the die's 273 windows, as the tool
chooses for a block of this size.

Figures
-------

=====================================================  ==========================
figure                                                 value
=====================================================  ==========================
setup WNS after global-route repair (flow)             +5.1 ps, no slew violator
detailed routing violations                            0 (29 min, 8 threads)
setup slack, func, SS / TT / FF (sign-off)             +14.9 / +162.6 / +212.6 ps
hold slack, both modes, SS / TT / FF (sign-off)        +29.4 / +15.6 / +5.8 ps
clock skew, port skew, clock-pin slew (sign-off)       24.6 ps, 13.4 ps, 47.9 ps
``clk`` insertion max / mean, SS (own check)           293.0 / 267.0 ps (limit 350)
``axi_clk`` insertion max / mean, SS (own check)       280.8 / 275.0 ps (limit 420)
skew of both clocks, SS / TT / FF (own check)          36.8 / 28.1 / 23.7 ps (limit 80)
worst clock-pin slew, SS (own check)                   53.9 ps (limit 60)
placed cells, cell area, utilization                   56,360, 8,008 um2, 50.2%
power (typical corner, workload), of which memories    85.0 mW, 69.1 mW
static drop, VDD / VSS                                 0.88% / 0.91% (6.2 / 6.4 mV, limit 2.5%)
lines, branches, mutants (general, control)            98.4%, 100%, 100%, 95%
SLVT share                                             0.00%
scan flush                                             16 chains, 5,878 flops, PASS
four-state reset                                       PASS
banned instances                                       0
bad inputs                                             every own check failed on its own
=====================================================  ==========================

Hold at the fast corner rose from +1.1 ps in the third run to +5.8 ps with the 15 ps margin of the hold stage, for 895 more
cells. Setup fell from +17.9 to +14.9 ps. The drop picture of the north-west memory corner, made by ``make drop-maps`` from
this run, is ``drop_fifth_corner.png`` (6.2 mV worst on VDD).

Updated kit
-----------

``signoff run signoff/fse_eco.toml -D database=build/fse/final --only corners,parasitics,slack,clocks,electrical -j 4`` on
this database, with the updated kit's Liberty and extraction rules: all five checks passed. Setup is +1.2 ps at SS (13.7 ps
less than on the installed kit), hold +6.4 ps at FF, clock-pin slew 50.9 ps, worst data-pin slew 286.4 ps of 320, skew
25.2 ps, ``axi_clk`` mean insertion 277.8 ps. The database holds no banned instance, so the ECO has only the added
capacitance to absorb, and the setup margin it leaves is thin.

A full run of the ECO's configuration on the same unchanged database followed (``signoff run signoff/fse_eco.toml -D
database=build/fse/final -j 10``, at b95cf90, whose ``fse_eco.toml`` has no ``[frozen]`` table yet). It reads the updated
kit's LEF, Liberty, cell layouts and extraction rules:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 148 s
   PASS  routing      7 of 7 items passed, 493 s
   PASS  drc          3 of 3 items passed, 666 s
   PASS  ir           2 of 2 items passed, 693 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fse_eco: run once with --record, and commit it
   SIGNOFF FAIL fse_eco (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the updated kit passes on the frozen database as it stands, so the kit update needs no repair here; the
ECO's own changes can stay close to none. The ``record`` error only says that no ``fse_eco`` run has been recorded. This
is not the ECO's sign-off: no ECO stage ran, the GDS was streamed with the installed kit's cell layouts, and the change
share and ``[frozen]`` checks did not run.

Not run or not judged
---------------------

- The memories' timing views are typical only, so every path through a memory and the drop and power figures are estimates.
- The kit has no antenna rules and no LVS deck; LVS traced the GDS's metal and vias to the cell pins.
- Mutant 109 survives; tb/README.rst gives the argument that no port shows it.

Release bars
------------

``signoff run signoff/fse.toml --release -j 8`` on the same build, from a checkout of b95cf90 beside the locked limits, so
that ``lock`` compared them this time:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
