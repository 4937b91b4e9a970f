Memory clock gates in the clock tree
====================================

The first flow run with the memory clock gates (RTL of commit f3d668b, clock tree script of 0d163e3) hung each gate's
clock pin on the net that feeds the nearest leaf buffer of the core tree, where release 1.0 had hung its BUFx16f macro
clock buffer, with at most the two gates of one register file on a net. The stage's new report showed the feeding nets of
the slot B count memories at the slew limit (flow estimate after the tree, SS):

.. code-block:: text

   u_counts_b.u_high.u_write_gate.g_memory.u_cell clknet_5_2__leaf_clk_root    gates 2  load  42.2 fF  slew  60.2 ps  arrival  328.3 ps
   u_counts_b.u_top.u_write_gate.g_memory.u_cell  clknet_5_10__leaf_clk_root   gates 2  load  39.1 fF  slew  58.7 ps  arrival  327.3 ps
   u_intervals.u_memory.u_gate.g_memory.u_cell    clknet_5_31__leaf_clk_root   gates 1  load  47.5 fF  slew  52.4 ps  arrival  324.3 ps

Each of these nets is driven by a BUFx16f of the tree's fifth level and already drives six to ten BUFx12f leaf buffers.
The gate's clock pin is 5.8 fF at SS against 2.3 fF for the BUFx16f input that it replaced, so two gates add about 9 fF
to a net of about 30 fF. The net drives the leaf buffers of every flop below it, so the slew is also seen at their inputs,
where the clock check holds 60 ps.

The fix keeps the tree's nets as they were. Each memory gets a BUFx16f of its own beside its pins, which drives the
memory's one or two gates. It is fed from the net ahead of the fifth-level buffer, in parallel with it, so the memory is
still clocked at the time of the registers around it. The same stage on the same placement then gave:

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate, SS)
     - Gates on the tree's nets
     - Gates on their own buffer
   * - Worst slew at a feeding net
     - 60.2 ps
     - 47.5 ps
   * - Slew at the gates' clock pins
     - 28.9 to 60.2 ps
     - 12.5 to 18.9 ps
   * - Arrival at the gates' outputs
     - 307.5 to 328.3 ps
     - 302.3 to 325.1 ps
   * - Setup slack after the stage's repair
     - +11.1 ps
     - +12.1 ps

The trial's build was stopped after the hold stages, and the flow ran again from the tree with the fix (commit 699daee).

The same first run also showed that the floorplan still derived the outline from the netlist's area. The new netlist maps
to 7,067 um2 against 7,049 um2, which grew the die to 205.2 by 129.1 um, while the outline is fixed at that of release
1.0. The floorplan now takes the core size as a setting (204.768 by 128.790 um die), and the flow ran again from synthesis.
