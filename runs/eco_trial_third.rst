ECO trial on the third run's database
=====================================

``make eco`` stages on a copy of the third run's routed database (old power grid), with the updated kit, then
``signoff run signoff/fse_eco.toml --out build/signoff/fse_eco -j 4``. This database is not the signed-off one; the run
tried the ECO scripts. Verdict: SIGNOFF FAIL, 28 checks passed, ``ir`` failed (6.25% on VDD and 5.99% on VSS, the
start's grid, which the frozen layers keep) and ``record`` erred (no ``fse_eco`` row).

.. list-table::
   :header-rows: 1

   * - Figure (updated kit, sign-off)
     - Start
     - ECO
   * - Setup, SS
     - +4.1 ps
     - +8.0 ps
   * - Hold, FF, both modes
     - +2.2 ps
     - +5.1 ps
   * - Banned instances
     - 0
     - 0
   * - Cells added, resized, moved, removed
     - -
     - 5, 15, 0, 0 (0.036%, goal at most 5%)
   * - Router violations
     - -
     - 0
   * - Clock-pin slew, SS (own check)
     - -
     - 59.8 ps (limit 60)

The own checks on the ECO database passed (clocks in both modes at SS, TT and FF, SLVT 0%, scan flush 16 of 16 chains,
0 banned cells, change share 0.04%), and the change-share check failed as it must on a start with one cell in sixteen
moved (6.25%).

The incremental detailed route stopped twice at 11 to 12 spacing and short markers on M1 and M2 that later passes did
not clear, so the block was routed again within its guides: 51 minutes on 4 threads, 21 GB, 20,681 nets rerouted. The
fallback works but moves far more wires than the change needs, and the clock-pin slew came within 0.2 ps of the limit.
The streamed GDS first lost its signal vias, because the reader takes relative LEF paths from the DEF's folder; the
stream rule now passes absolute paths, and DRC and LVS passed on the GDS streamed that way.

Not run: the ECO on the signed-off database of the fifth run, the make fallback path from a clean ``make eco``, and the
DRT-1231 retry.
