Own checks
==========

The sign-off command judges the block. The checks below measure the targets of the specification that it
does not measure, and run from ``make signoff`` after it. Each is run on a bad input by
``make check-bad-inputs`` (``scripts/check_bad_inputs``), which fails unless every one of them fails there. The
change share, which needs an ECO start, has its bad input in ``make eco-share-bad``.

``fse`` is one flat level with no hardened block inside, so no flat timing across a hierarchy is needed, and
none is run. The sign-off command's own timing is the block's timing.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Check
     - What it measures
     - Command
     - Bad input
   * - Clock tree
     - Insertion delay of every register clock pin against 350 ps (``clk``) and 420 ps (``axi_clk``), skew of
       each clock and of both together against 80 ps, and the slew of every pin of the tree against 60 ps, at
       the slow, typical and fast corners, one corner a session, on the sign-off run's parasitics. Shift mode
       is held to the slew limit alone. A net of the tree without parasitics fails.
     - ``make check-clocks``
     - The core tree's root buffer swapped to BUFx2 (``tests/cases/bad/clocks_root.tcl``)
   * - Threshold flavours
     - SLVT share of the standard cells, fill and taps left out, against 25%; any cell of another library
       fails.
     - ``make check-vt``
     - Every RVT cell swapped to SLVT (``tests/cases/bad/vt_slvt.tcl``)
   * - Floorplan and scan targets
     - Flow settings and the placed database against the plan: utilization and the 1.6:1 outline, macro
       slots, orientations, channels and their soft blockages, pin sides and layers, supply layers, routing
       layers, 16 scan chains and scan flops only.
     - ``make check-floorplan``
     - One memory turned to S (``tests/cases/bad/floorplan_orient.tcl``)
   * - Scan flush
     - Traces the 16 chains of the final netlist from ``scan_out`` back to ``scan_in`` and shifts a pattern
       through every chain in Icarus with the kit's cell models; the chains invert on ASAP7.
     - ``make scan-flush``
     - One scan input tied to zero (``tests/cases/bad/scan_break.py``)
   * - Four-state reset
     - A short Icarus simulation of the RTL with four-state flops: no control output is unknown in the 400
       core cycles after both resets.
     - ``make xprop``
     - No reset pulse (``+core_reset_cycles=0 +axi_reset_cycles=0``)
   * - Four-state reset, netlist
     - The same bench on the final netlist with the kit's cell models (L and SL cells simulated by their RVT
       models, 1 ps on every flop output). ``scan_out`` is reported but not counted, because each bit carries
       the last flop of a chain, which may have no reset, and its functional value is unspecified.
     - ``make xprop-netlist``
     - The flop behind ``out_valid`` made to hold its own value (``tests/cases/bad/xprop_hold.py``)
   * - Banned cells
     - Instances of the cells that the updated kit removes, in the final netlist.
     - ``make count-banned``
     - A netlist with one removed cell (``tests/cases/banned/with_banned.v``)
   * - Change share
     - Standard cells of the ECO database added, removed, resized or moved against the frozen start, cells
       of banned masters, fill, decap and taps left out, against 5% of the start's standard cells.
     - ``make eco-share``
     - A copy of the start with every sixteenth standard cell moved by one site
       (``tests/cases/bad/eco_share_moved.tcl``, ``make eco-share-bad``)

The kit-update ECO is checked by ``make signoff-eco``, which ``make signoff`` runs after the block's own checks:
the sign-off command with ``signoff/fse_eco.toml``, then the clock tree and threshold flavours of the ECO database
on the updated kit, the scan flush, four-state reset and banned cells of the ECO netlist, and the change share
with its bad input.
The bad inputs of the other checks are run once, on the block's level.

The clock check holds every pin of the tree to 60 ps at every corner, which is stricter than the sign-off
command's clock-slew item. The updated kit's timing is run by
``signoff run signoff/fse_eco.toml -D database=build/fse/final --only corners,parasitics,slack,clocks,electrical``
and recorded in ``runs/``.
