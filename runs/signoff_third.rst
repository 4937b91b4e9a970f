Third full sign-off run
=======================

Routed database and GDS of commit a2c3371 (shift-mode hold stage with the test enable freed), with the bench
and configuration of commit 0539acf (scan outputs not checked in functional mode, ignored address bits
allowed), by ``make signoff`` with ``SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` at commit 5e73542. Verdict:
SIGNOFF FAIL, 27 checks passed, ``ir`` failed. ``runs/signoff.csv`` holds this run's figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 115 s
   PASS  gatesim      20 of 20 items passed, 428 s
   PASS  power        3 of 3 items passed, 336 s
   FAIL  ir           0 of 2 items passed, 426 s
           fail drop/VDD: 6.248 % (at most 2.5), 43.7 mV at u_counts_b.u_high.u_macro (17.26, 111.024)
           fail drop/VSS: 5.9916 % (at most 2.5), 41.9 mV at u_counts_b.u_high.u_macro (17.26, 110.64)
   PASS  drc          3 of 3 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 196 s
   SIGNOFF FAIL fse (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Figures
-------

=====================================================  ==========================
figure                                                 value
=====================================================  ==========================
shift-stage hold buffers                               329
setup WNS after global-route repair (flow)             +5.3 ps
detailed routing violations                            0 (28 min, 8 threads)
setup slack, func, SS / TT / FF (sign-off)             +17.9 / +145.2 / +205.0 ps
hold slack, both modes, SS / TT / FF (sign-off)        +24.6 / +12.7 / +1.1 ps
clock skew, port skew, clock-pin slew (sign-off)       25.1 ps, 14.4 ps, 48.8 ps
``clk`` insertion max / mean, SS (own check)           291.7 / 264.9 ps (limit 350)
``axi_clk`` mean insertion, SS (sign-off)              272.9 ps (limit 420)
skew of both clocks, SS / TT / FF (own check)          37.1 / 28.5 / 24.3 ps (limit 80)
worst clock-pin slew, SS (own check)                   54.6 ps (limit 60)
worst data-pin slew, func, SS                          297.5 ps (limit 320)
placed cells, cell area, utilization                   55,465, 7,942 um2, 50.0%
power (typical corner, workload), of which memories    84.9 mW, 69.1 mW
static drop, VDD / VSS                                 6.25% / 5.99% (limit 2.5%)
SLVT share                                             0.00%
scan flush                                             16 chains, 5,878 flops, PASS
four-state reset                                       PASS
banned instances                                       0
bad inputs                                             every own check failed on its own
=====================================================  ==========================

On the updated kit (``signoff run signoff/fse_eco.toml -D database=build/fse/final --only
corners,parasitics,slack,clocks,electrical --out build/signoff_r10c -j 4``) all five checks passed: setup
+4.1 ps at the slow corner, hold +2.2 ps at the fast corner, clock-pin slew 51.9 ps, worst data-pin slew
312.4 ps of 320, skew 25.8 ps.

Diagnosis of the drop
---------------------

The worst points are the north-west memories (``u_counts_b.u_high``, ``u_top``, ``u_low``) and the cells in
the channels between them at the north edge, about 35 mV down, while the interval memory in the south-east
sees 7 mV. The memories draw 69 mW in all at the typical corner, twice the 32 mW of the power plan, and the
sign-off tool feeds the grid from the nine M9 straps. The core grid's M5 and M6 straps stop at the memories'
halos, so the narrow channels between memories are fed along the M1 and M2 rails. This was read from the
voltage map; no change has been tried yet. It stands in ``signoff/pending``.
