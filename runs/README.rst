Runs
====

Each row is a run that decided something. WNS, TNS and hold are at the slow corner (hold at the fast corner
once the tree is built), with the flow's own timing unless the row says sign-off. Area is the standard-cell
area. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - first synthesis, P = 17
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 51,259
     - 7,038
     - synth_first.rst
   * - placement, no repair
     - placement
     - -345.8
     - -40,290.5
     - 34.3
     - -
     - -
     - 52,871
     - -
     - place_setup_repair.rst
   * - placement with setup repair
     - placement
     - -77.1
     - -704.4
     - 26.2
     - -
     - -
     - -
     - -
     - place_setup_repair.rst
   * - placement, intake registered, P = 16
     - placement
     - +1.1
     - 0.0
     - 32.0
     - -
     - -
     - 53,246
     - -
     - place_setup_repair.rst
   * - first clock tree, previous machine (928c86e)
     - detailed route
     - +4.8 (global route)
     - -
     - +9.9 (FF, placement RC)
     - 0
     - 0
     - -
     - -
     - cts_first_tree.rst
   * - first full sign-off run (bd23c0d)
     - GDS, sign-off
     - +15.2 (sign-off)
     - 0.0
     - -9.3 (shift, FF, sign-off)
     - 0
     - 0
     - 55,119
     - 7,916
     - signoff_first.rst
   * - updated kit on the first routed database (bd23c0d)
     - timing only
     - +1.9 (sign-off)
     - 0.0
     - -9.6 (shift, FF, sign-off)
     - -
     - -
     - 55,119
     - -
     - updated_kit_first.rst
   * - second full sign-off run (9ce3596)
     - GDS, sign-off
     - +14.8 (sign-off)
     - 0.0
     - -3.2 (shift, FF, sign-off)
     - 0
     - 0
     - 55,221
     - 7,925
     - signoff_second.rst
   * - updated kit on the second routed database (9ce3596)
     - timing only
     - +2.0 (sign-off)
     - 0.0
     - -3.1 (shift, FF, sign-off)
     - -
     - -
     - 55,221
     - -
     - updated_kit_second.rst
   * - third full sign-off run (a2c3371, checked at 5e73542)
     - GDS, sign-off
     - +17.9 (sign-off)
     - 0.0
     - +1.1 (FF, sign-off)
     - 0
     - 0
     - 55,465
     - 7,942
     - signoff_third.rst
   * - trial grids on the third routed database, drop check only
     - power grid
     - -
     - -
     - -
     - -
     - -
     - 55,465
     - 7,942
     - power_grid.rst
   * - fourth run, memory grid and core M7 to M9 at 10.8 um, hold margin 15 ps (2f23b40)
     - GDS, sign-off without the function checks
     - +17.2 (sign-off)
     - 0.0
     - +6.2 (FF, sign-off)
     - 0
     - 0
     - 56,359
     - 8,008
     - power_grid.rst
   * - fifth full sign-off run, clean checkout (b95cf90)
     - GDS, sign-off, SIGNOFF PASS
     - +14.9 (sign-off)
     - 0.0
     - +5.8 (FF, sign-off)
     - 0
     - 0
     - 56,360
     - 8,008
     - signoff_fifth.rst
   * - updated kit on the fifth routed database (b95cf90)
     - timing only
     - +1.2 (sign-off)
     - 0.0
     - +6.4 (FF, sign-off)
     - -
     - -
     - 56,360
     - -
     - signoff_fifth.rst
   * - ECO trial on the third routed database, updated kit (091a3d5 and the stream fix)
     - ECO, sign-off
     - +8.0 (sign-off)
     - 0.0
     - +5.1 (FF, sign-off)
     - -
     - 0
     - 55,470
     - -
     - eco_trial_third.rst
   * - release run 1.0, ``fse`` on the installed kit, clean checkout (a17f940)
     - GDS, sign-off, SIGNOFF PASS
     - +14.9 (sign-off)
     - 0.0
     - +5.8 (FF, sign-off)
     - 0
     - 0
     - 56,360
     - 8,008
     - release_1_0.rst
   * - release run 1.0, ECO ``fse_eco`` on the updated kit (a17f940)
     - ECO, sign-off, SIGNOFF PASS
     - +6.3 (sign-off)
     - 0.0
     - +6.4 (FF, sign-off)
     - -
     - 0
     - 56,360
     - 8,008
     - release_1_0.rst
   * - memory gates on the tree's nets, trial (f3d668b, 0d163e3)
     - clock tree
     - +11.1
     - 0.0
     - -
     - -
     - -
     - -
     - -
     - memory_gates_cts.rst
   * - memory gates on their own buffers, first full run of 1.1 (699daee, 8b4eec7)
     - GDS, sign-off (27 passed, own clock check failed)
     - +21.2 (sign-off)
     - 0.0
     - +6.4 (FF, sign-off)
     - 0
     - 0
     - 56,631
     - 8,040
     - first_run_1_1.rst
   * - updated kit on the first routed database of 1.1
     - timing on the updated kit
     - +4.5 (sign-off)
     - 0.0
     - +6.0 (FF, sign-off)
     - -
     - -
     - 56,631
     - 8,040
     - first_run_1_1.rst
   * - release run 1.1, first try, ``fse`` on the installed kit, clean checkout (784d4f6)
     - GDS, sign-off, SIGNOFF PASS; stopped before the ECO
     - +18.5 (sign-off)
     - 0.0
     - +7.3 (FF, sign-off)
     - -
     - 0
     - 56,635
     - 8,041
     - release_1_1_first_try.rst
   * - release run 1.1, ``fse`` on the installed kit, clean checkout (e4db1b5)
     - GDS, sign-off, SIGNOFF PASS
     - +21.4 (sign-off)
     - 0.0
     - +6.0 (FF, sign-off)
     - 0
     - 0
     - 56,679
     - 8,044
     - release_1_1.rst
   * - release run 1.1, ECO ``fse_eco`` on the updated kit (e4db1b5)
     - ECO, sign-off, SIGNOFF PASS
     - +8.4 (sign-off)
     - 0.0
     - +6.1 (FF, sign-off)
     - -
     - 0
     - 56,680
     - 8,044
     - release_1_1.rst
   * - first run 1.2, ``fse`` with spares, working build
     - GDS, sign-off; power goal 61.9 mW over the workload set
     - +17.6 (sign-off)
     - 0.0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 56,866
     - 8,097
     - first_run_1_2.rst
   * - first run 1.2, ECO ``fse_eco`` on the updated kit
     - ECO, sign-off; power goal pending
     - +5.3 (sign-off)
     - 0.0
     - +8.7 (FF, sign-off)
     - -
     - 0
     - 56,867
     - -
     - first_run_1_2.rst
   * - first run 1.2, revision B ``fse_revb`` in metal on ``fse_eco``
     - connect, three route tries, timing on the updated kit
     - +5.8 (ECO timing)
     - 0.0
     - +8.7 (FF, ECO timing)
     - -
     - 0
     - 56,867
     - -
     - first_run_1_2.rst
   * - clean run 1.2, ``fse`` on the installed kit (353c338)
     - GDS, sign-off, SIGNOFF OPEN (power pending)
     - +17.6 (sign-off)
     - 0.0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 56,866
     - 8,097
     - clean_run_1_2_ungated.rst
   * - register gates, first trial (working build): gates as sinks, moved up to the feeding nets
     - tree
     - +9.1
     - 0.0
     - -
     - -
     - -
     - -
     - -
     - clean_run_1_2_gated.rst
   * - register gates, second trial (working build): gates off the clock during the tree, then on their leaf nets
     - GDS, sign-off (hold miss from ``scan_in[6]``, V1.S.2 once)
     - +12.9 (sign-off)
     - 0.0
     - -2.3 (FF, sign-off)
     - 0
     - 1
     - -
     - -
     - clean_run_1_2_gated.rst
   * - clean run with register gates, ``fse`` (03d3a73)
     - GDS, sign-off, SIGNOFF FAIL (drc, V1.S.2)
     - +17.5 (sign-off)
     - 0.0
     - +8.2 (FF, sign-off)
     - 0
     - 3
     - 57,039
     - 8,230
     - clean_run_1_2_gated.rst
   * - clean run with register gates, ``fse_eco`` (03d3a73)
     - ECO, sign-off, SIGNOFF FAIL (drc, inherited)
     - +7.7 (sign-off)
     - 0.0
     - +8.9 (FF, sign-off)
     - 0
     - 3
     - 57,041
     - 8,230
     - clean_run_1_2_gated.rst
   * - V1 guard trial (working build of 03d3a73 with the guards, routed again)
     - detailed route, sign-off ``--only drc,slack``
     - +18.0 (sign-off)
     - 0.0
     - +7.6 (FF, sign-off)
     - 0
     - 0
     - -
     - -
     - clean_run_1_2_gated.rst
   * - second clean run with register gates, ``fse`` (101a804)
     - GDS, sign-off, SIGNOFF FAIL (electrical, one data net 352 ps)
     - +17.6 (sign-off)
     - 0.0
     - +8.0 (FF, sign-off)
     - 0
     - 0
     - 57,628
     - 8,283
     - clean_run_1_2_gated.rst
   * - second clean run with register gates, ``fse_eco`` (101a804)
     - ECO, sign-off, SIGNOFF PASS
     - +5.6 (sign-off)
     - 0.0
     - +9.0 (FF, sign-off)
     - 0
     - 0
     - 57,630
     - 8,284
     - clean_run_1_2_gated.rst
   * - slew-margin trial (working build of 101a804 from its shift-hold stage, 30% margin at global route)
     - GDS, sign-off ``--only electrical,slack``
     - +19.6 (sign-off)
     - 0.0
     - +8.1 (FF, sign-off)
     - 0
     - -
     - -
     - -
     - clean_run_1_2_gated.rst
   * - third clean run with register gates, ``fse`` (35302e1)
     - GDS, sign-off, SIGNOFF FAIL (hold at FF, one scan path -2.3)
     - +10.1 (sign-off)
     - 0.0
     - -2.3 (FF, sign-off)
     - 0
     - 0
     - 59,055
     - 8,388
     - clean_run_1_2_gated.rst
   * - hold stage after global route, on the third run's database (working build)
     - global route, hold repair at FF
     - -
     - -
     - -2.3 before, +10.1 after (FF, global-route estimate)
     - -
     - -
     - -
     - -
     - clean_run_1_2_gated.rst
   * - fourth clean run with register gates, ``fse`` (39df8e1)
     - GDS, sign-off, SIGNOFF PASS
     - +11.4 (sign-off)
     - 0.0
     - +8.0 (FF, sign-off)
     - 0
     - 0
     - 59,060
     - 8,388
     - clean_run_1_2_gated.rst
   * - fourth clean run with register gates, ``fse_eco`` (39df8e1)
     - ECO, sign-off, SIGNOFF FAIL (setup at SS)
     - -3.6 (sign-off)
     - -27.4 (sign-off)
     - +9.0 (FF, sign-off)
     - 0
     - 0
     - 59,060
     - 8,388
     - clean_run_1_2_gated.rst
   * - fourth clean run with register gates, ``fse_revb`` (39df8e1)
     - metal ECO, sign-off, SIGNOFF FAIL (setup at SS)
     - -4.8 (sign-off)
     - -
     - +9.0 (FF, sign-off)
     - 0
     - 0
     - -
     - 8,388
     - clean_run_1_2_gated.rst
   * - working build on the fourth run's base, ECO with the swap stage (ef50877 to 2d6715a)
     - kit-update ECO, sign-off parasitics and slack only
     - +16.9 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 0
     - not run
     - 59,060
     - 8,388
     - clean_run_1_2_gated.rst
   * - same build, revision B with the inverter on the port buffer's input
     - metal ECO, sign-off parasitics and slack only
     - +16.4 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 0
     - not run
     - 59,060
     - 8,388
     - clean_run_1_2_gated.rst
   * - release run 1.2, ``fse`` (2d6715a)
     - full flow, sign-off, SIGNOFF PASS
     - +0.9 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 59,060
     - 8,388
     - release_1_2.rst
   * - release run 1.2, ``fse_eco`` (2d6715a)
     - kit-update ECO (13 Vt swaps, no route), sign-off, SIGNOFF PASS
     - +13.0 (sign-off)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0
     - 59,060
     - 8,388
     - release_1_2.rst
   * - release run 1.2, ``fse_revb`` (2d6715a)
     - metal ECO, sign-off, SIGNOFF PASS
     - +12.8 (sign-off)
     - 0
     - +8.7 (FF, sign-off)
     - 0
     - 0
     - 59,060
     - 8,388
     - release_1_2.rst
   * - working build of the 1.3 RTL (b7dd878 to aad0b9d)
     - global route and its repair
     - +4.2
     - 0
     - +10.0
     - 0
     - -
     - -
     - -
     - release_1_3.rst
   * - same build, detailed route, trial Vt-swap stage on the routed database (not in the tree)
     - detailed route, extracted timing
     - +24.1
     - 0
     - -
     - 0
     - 0
     - -
     - -
     - release_1_3.rst
   * - release run 1.3, ``fse`` (aad0b9d)
     - full flow, sign-off, SIGNOFF PASS
     - +24.1 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - 0
     - 0
     - 58,369
     - 8,335
     - release_1_3.rst
   * - release run 1.3, ``fse_eco`` (aad0b9d)
     - kit-update ECO (5 Vt swaps, no route), sign-off, SIGNOFF PASS
     - +15.3 (sign-off)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 58,369
     - 8,335
     - release_1_3.rst
   * - release run 1.3, ``fse_revb`` (aad0b9d)
     - metal ECO, sign-off, SIGNOFF PASS
     - +15.4 (sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0
     - 0
     - 58,369
     - 8,335
     - release_1_3.rst
