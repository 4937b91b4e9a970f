First full run with the memory clock gates
==========================================

``make gds`` and then ``make signoff-fse SIGNOFF_JOBS=8`` in the working build, with the RTL of commit f3d668b, the memory
buffers of the clock tree from 699daee and the fixed outline from 8b4eec7. The run also timed the routed database on the
updated kit (``signoff run signoff/fse_eco.toml -D database=build/fse/final --only corners,parasitics,slack,clocks,electrical``).
It decided two things: the power goal is met with room, and one leaf of the divided clock breaks the clock-pin slew limit.

Sign-off on the installed kit
-----------------------------

27 checks passed. ``goals`` failed only because the pending list still held the power row, under which nothing failed, and
``record`` because the power figure fell from the recorded 85.0 mW:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row fse:goals:power_mw: remove the row
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 52.783, recorded as 84.991 (within 1.7)
   SIGNOFF FAIL fse (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The sixteen memory clock pins drew 3.57 mW in the workload (``make memory-clock-power``), against 35.77 mW in release 1.0.
Each 128x64 count file clocked its read port in 15% of cycles and its write port in 15.5%, each 64x64 count file in 2% and
2.5%, each capture memory in 11.6%, the histogram in 3.6% and the interval memory in 1.4%. These are about half the rates
that the plan took from the workload set (29%, 3.5%, 21%, 4.7%). The sign-off power run averages the whole workload run,
which plays 150 more codewords with register reads after the set, and we have not traced the difference further.

The own clock check failed at SS on the installed kit:

.. code-block:: text

   SS func clock slew max 63.4 ps at u_axi_port.latch_data[108]$_DFFE_PP_/CLK limit 60 ps pins 6672 over 8 FAIL
   TT func clock slew max 57.6 ps at u_axi_port.latch_data[108]$_DFFE_PP_/CLK limit 60 ps pins 6672 over 0 PASS

On the updated kit the sign-off clocks check failed at TT as well (61.1 ps, 4 pins over), with setup at +4.5 ps and hold at
+6.0 ps. The ECO keeps the clock tree, so this can only be mended in the original.

Cause and fix
-------------

The eight pins over the limit all hang on one leaf of the divided clock, ``clknet_leaf_6_axi_clk``, driven by a BUFx12f. Its
21 registers (``latch_data`` bits of the AXI port and the ``clear_request`` registers of the units) lie in a strip 12 um wide
and 93 um tall, although the builder was asked for clusters of at most 40 um. The wire dominates: in the clock tree stage's
estimate a BUFx16f driver gave 58.1 ps at that pin and a BUFx24 55.6 ps, against 62.2 ps with the BUFx12f. A general
``repair_clock_nets -max_wire_length 50`` brought the pin to 48.8 ps but buffered nine long nets of the trunk and tree and
raised the mean insertion of both clocks by about 40 ps, so it was not taken.

The clock tree stage now splits every leaf whose registers span more than 40 um along its long side, and gives the second
half a leaf buffer of its own on the same input net. On the same placement three leaves were split over five passes (six
splits), and no register clock pin was left above 40 ps in the stage's estimate, against 20 pins above 40 ps and 8 above
60 ps before. Setup after the stage stayed at +11.6 ps, and the ``axi_clk`` mean insertion rose from 291.4 to 297.6 ps
against 290.4 ps for ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Limit
   * - Setup slack, SS, sign-off
     - +21.2 ps
     - 0
   * - Hold slack, every corner, sign-off
     - +6.4 ps
     - 0
   * - Power, typical corner, workload (estimate)
     - 52.8 mW, 36.9 mW of it memories
     - 60 mW
   * - Static drop, worst rail (estimate)
     - 0.49% (3.4 mV)
     - 2.5%
   * - Clock-pin slew, own check, SS / TT / FF
     - 63.4 / 57.6 / 56.0 ps
     - 60 ps
   * - Clock-pin slew, updated kit, sign-off (TT)
     - 61.1 ps
     - 60 ps
   * - Setup / hold slack, updated kit, sign-off
     - +4.5 / +6.0 ps
     - 0

The database of this run was not taken further. The ECO did not run on it.
