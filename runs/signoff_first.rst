First full sign-off run
=======================

Routed database and GDS of commit bd23c0d, built from a clean build folder by ``make gds``, then
``signoff run signoff/fse.toml -j 10 --record`` in full, with both modes at the slow, typical and fast corners.
Verdict: SIGNOFF FAIL, 19 checks passed.

Flow figures of the build
-------------------------

=====================================================  ====================
figure                                                 value
=====================================================  ====================
setup WNS, slow corner, after the tree and its repair  +10.7 ps (propagated clocks, placement RC)
hold buffers (fast corner, 10 ps margin)               1,305
global route overflow                                  0
setup WNS after global-route repair                    +5.1 ps
detailed routing violations                            0 (24 min, 8 threads, 21.5 GB)
setup WNS, slow corner, flow's own extraction          +15.2 ps, TNS 0
design area, utilization (flow)                        12,794 um2, 50%
=====================================================  ====================

Sign-off lines
--------------

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 11 s
           error run: yosys exited with 1: .../layout/final.v:201929: ERROR: Cannot add cell `\clk_gate_delay_0'
           because a signal with the same name was already created at .../layout/final.v:54292.7-54292.23!
   FAIL  parasitics   0 of 3 items passed, 114 s
           fail SS: 4 of 55960 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_0,
           clk_trunk_1, clk_gate_delay_0, clk_gate_delay_1
   FAIL  slack        33 of 36 items passed, 116 s
           fail hold/shift/FF: -0.009277 ns (at least 0), s_axi_wdata[7] to u_axi_port.access_data[7]$_DFFE_PP_/D;
           18 of 12972 endpoints miss, by 0.0805 ns in all
   PASS  drc          3 of 3 items passed, 549 s
   PASS  lvs          7 of 7 items passed, 140 s
   SIGNOFF FAIL fse (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
   parasitics, slack

The same Yosys error stopped gatesim, equiv, rtl, structure, crossings, power and ir. Of the figures that
the run gave, setup slack was +15.2 ps at the slow corner, functional hold +1.2 ps at the fast corner, skew
34.4 ps, the latest mean insertion 255.4 ps (``axi_clk``, slow corner) and the worst clock slew 49.8 ps.
DRC, LVS, routing, macros, grid, placement, electrical, clocks, sdc, constrained and exceptions passed, as
did the function checks (bench 13 of 13, lines 98.4%, branches 100%, mutants 100% and 100%).

Diagnosis
---------

* The clock-tree stage named two trunk buffers and two delay buffers after their own output nets. OpenROAD
  allows it; a Verilog netlist does not, so every check that reads ``final.v`` stopped. The parasitics of the
  four nets were lost for the same reason (the extractor names a net's nodes after it).
* Shift-mode hold: in the shift constraints every input is timed against the mean arrival of ``clk``, while
  the AXI port's registers sit on the divided clock's tree, 27 ps later at the fast corner. The functional hold
  stage never sees these paths. At placement the worst of them read +7.1 ps; at sign-off -9.3 ps.
* The worst data-pin slew was 314.8 ps against the 320 ps limit (``output6598/A``), a margin that the updated
  kit does not leave (``updated_kit_first.rst``).

Fixes
-----

* Commit 230aa9f: the buffers carry a ``_buf`` suffix, and the final stage stops on any cell named as a net
  (on this database it names the four).
* Commit 9ce3596: a shift-mode hold stage at the fast corner, with a 20 ps earlier minimum input arrival in the
  flow only, and 15% slew and capacitance margin in the global-route repair. The rerun is recorded in
  ``signoff_second.rst``.
