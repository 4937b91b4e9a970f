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
       through every chain in Icarus with the kit's cell models. The chains invert on ASAP7. Every flop of the
       netlist must be on a chain, scan flop or not. The only exception is an unused spare, which is named
       ``spare_*``, has D, SI and SE tied low and no output connected. Unused spares are counted and set
       aside, and a spare that a metal change has put to work is held to a chain like any other flop.
     - ``make scan-flush``
     - One scan input tied to zero (``tests/cases/bad/scan_break.py``), and one functional flop taken off its
       chain with its neighbours joined and its scan input tied low (``tests/cases/bad/scan_off_chain.py``)
   * - Four-state reset
     - A short Icarus simulation of the RTL with four-state flops: no control output is unknown in the 400
       core cycles after both resets. Every kit cell that the RTL instantiates (today the clock gates and the
       revision tie cells) is found by name in the RTL files and simulated with its kit model, an LVT or SLVT
       cell with the RVT model. A cell without a model fails the check.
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

Both SDC modes set the same 60 ps with ``set_max_transition -clock_path``, so that the limit travels with the
constraints. OpenSTA reads it without a warning, but on a built tree its slew check takes the pins of a
propagated clock as data pins and leaves the clock-path limit out. ``report_check_types -max_slew`` therefore
reports the Liberty data-pin limit only, and the clock check is the one that holds the tree to 60 ps.
