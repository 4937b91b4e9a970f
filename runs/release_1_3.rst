Release run 1.3, three levels from a clean checkout
===================================================

Release 1.3 mends the AXI port: a write whose ``AWREADY`` and ``WREADY`` were raised, but whose handshake edge found
``s_axi_aresetn`` low, still wrote ``CONTROL``, ``INTERVAL_LENGTH``, ``SCRATCH`` or ``CLEAR``, since the register file's
enable came from the port state alone and only the state machine is reset by ``s_axi_aresetn``. The enable now needs
``s_axi_aresetn``, ``AWVALID`` and ``WVALID`` at that edge. The locked bench carries the case in run ``reset_axi``; on the
RTL of release 1.2 that run fails (``SCRATCH`` reads the cut write's data), on the mended RTL it passes. The RTL change
takes a new run of every level rather than an ECO on the release 1.2 layout.

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit aad0b9d with an empty build folder, started at 18:13
and ended at 21:40 (207 minutes; a working build in another folder routed beside it for 45 minutes of that). The target
built ``fse`` from synthesis to GDS on the installed kit and generated the updated kit, then ran the sign-off of ``fse``
and its own checks beside the kit-update ECO and revision B, then the sign-offs of ``fse_eco`` and ``fse_revb`` side by
side, each followed by its own checks. Verdict: SIGNOFF PASS for all three levels, and every own script passed on each.
``runs/signoff.csv`` holds the three levels' figures from this run. A first start of the same target at 47b19e6 was
stopped at 18:12 after its spares stage, because the revision B script of that commit stopped at its polarity test on
the working build (mended in aad0b9d); its build was deleted.

.. code-block:: text

   SIGNOFF PASS fse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fse_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/NAME.toml --release`` then ran for the three configurations on the same build, each in a
folder of its own (``build/signoff/release_NAME``), with ``runs/signoff.csv`` as that run had recorded it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 240 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 246 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fse_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make -j3 views views-eco views-revb`` then wrote the hand-off views of the three levels in the same build (exit 0); a
second call only compared the copied files and listed the sets again. ``make floorplan-picture`` and the layout picture
target wrote ``runs/floorplan.png`` and ``runs/route_layout.png`` from the same build.

Working build
-------------

A working build of the same RTL and flow, in a folder of its own, ran to the detailed route. Its stage reports:
setup +9.8 ps after the clock tree and +4.2 ps after global routing and its repair, hold +10.0 ps after the hold stage
on the global route (the flow's estimates), and +24.1 ps in the flow's extracted timing at SS after the
detailed route, the figure that the release run's sign-off read too. A stage of Vt swaps on the routed database was
tried on that build and chose none at a 10 ps margin (10 swaps at 35 ps, made with every wire kept); it is not in the
tree, since the release run's margin did not need it.

Revision B was checked before the release run on that build's placed database. ``flow/revb.tcl`` with
``REVB_CONNECT_ONLY=1`` first stopped at its polarity test (it looked for a DFF behind the write term, and scan flops
are SDF cells), then found the write term high while written, joined 13 spare cells with 46 pin changes, and
``signoff run signoff/fse_revb.toml --only equiv`` on the result passed 6 of 6. The script of release 1.2 on the same
database took the term for ``write_n`` and joined the same cells; equivalence then failed
(``cfg_undetected_class`` had no partner).

The block
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 380 s
   PASS  bench        14 of 14 items passed, 574 s
   PASS  gatesim      22 of 22 items passed, 856 s
   PASS  drc          3 of 3 items passed, 997 s
   PASS  mutants      2 of 2 items passed, 1113 s
   figures: bench_cycles_per_codeword=42.5 bench_outcome_latency_cycles=87 synth_cells=52766 die_area_um2=26372
            core_area_um2=25656 cell_area_um2=8335.1 power_mw=58.954 period_ns=1.2047 setup_slack_ns=0.024128
            hold_slack_ns=0.007232 timed_endpoints=26640 exceptions=2 excepted_endpoints=0

Sign-off figures of ``fse``: 52,766 cells at synthesis (50,969 without buffers and ties, 5,896 registers), 58,369
placed standard cells of 8,335 um2 (51.5% of the core with the memories), setup +24.1 ps at SS (``rst_n`` to
``s_axi_rdata[21]``) and +260.4 ps at FF, hold +26.3 ps at SS and +7.2 ps at FF in both modes
(``u_capture.clear_done`` to ``u_capture.clear_request``), power 58.95 mW over the workload window (memories 39.92 mW,
clock 4.32 mW; estimate), drop 0.57% (3.96 mV; estimate), no router or DRC violation. The locked bench passed unchanged
(14 of 14, gatesim 22 of 22), coverage 98.5% of lines and 98.3% of branches, mutants 93.3% and 90% with the same four
survivors as release 1.2 (numbers 16, 18, 90 and 104, ``tb/README.rst``).

Own checks on ``fse`` (``make signoff-fse``):

.. code-block:: text

   check_clocks: PASS in func at SS, TT, FF
   check_clocks: PASS in shift at SS, TT, FF
   SS func clk insertion max 309.5 ps mean 283.4 ps min 239.5 ps limit 350 ps sinks 5695 PASS
   SS func clk skew 69.9 ps limit 80 ps PASS
   SS func axi_clk insertion max 303.0 ps mean 298.8 ps min 290.4 ps limit 420 ps sinks 309 PASS
   SS func clock slew max 53.0 ps at u_capture.region_count[160]$_SDFFE_PN0P_/CLK limit 60 ps pins 7187 over 0 PASS
   slvt_share 0.00% limit 25.0% PASS
   scan: PASS: 16 chains, 5896 flops, 98 unused spares set aside (278 s)
   xprop: PASS: control outputs known in all 400 core cycles after reset
   count_banned: PASS
   spares: 49 groups, 637 cells of 58369 standard cells (1.09%), 94.3 um2
   spares: PASS
   power_window: window edges 1536 to 18494, 16958 cycles of 1.2040 ns, 399 codewords, 42.50 cycles per codeword
   bad inputs: PASS: every own check failed on its bad input

The second ``xprop`` line is the netlist check; the RTL check passed as well. Power-only runs of copies of the three
configurations without the ``[power]`` window, in the same build, gave 49.57 mW (``fse``) and 49.71 mW (``fse_eco``,
``fse_revb``) over the whole workload run.

The ECO
-------

On the updated kit the start met setup at SS by 9.1 ps in the ECO's own timing. The swap stage chose 5 Vt swaps, all to
LVT, to its 15 ps margin and made them on the start without touching a wire (+15.3 ps); the setup stage and both hold
stages changed nothing, and the route stage found no changed cell and did not run the router:

.. code-block:: text

   eco: 0 banned instances swapped
   eco: 5 threshold swaps
   eco_swap: 5 threshold swaps, 0 nets without wires
   eco_route: 0 cells differ from the start
   eco_route: no net to route, the router is not run

Sign-off of ``fse_eco``: setup +15.3 ps at SS, hold +7.8 ps at FF, 59.19 mW, drop 0.58% (4.03 mV), frozen 10 of 10
(5 cells resized, no net rerouted), DRC and LVS clean, bench 14 of 14, gatesim 22 of 22. Own checks: clocks in both
modes at every corner (``clk`` insertion up to 313.7 ps at SS, skew 70.9 ps, worst clock pin 56.0 ps at SS), Vt, scan
flush (5,896 flops), netlist four-state check, banned cells, spares, and the change share with its bad input:

.. code-block:: text

   eco_share: added 0 removed 0 resized 5 moved 0
   eco_share: 5 changed, 0.01% of the start, limit 5.0% PASS
   bad inputs: eco_share failed as it must: eco_share: 3608 changed, 6.18% of the start, limit 5.0% FAIL

Revision B
----------

The revision B patches apply to the mended RTL and bench without offset or fuzz. Synthesis of the mended RTL gives the
write term of ``CONTROL`` byte 0 the polarity opposite to release 1.2's (high while the byte is written), and
``flow/revb.tcl`` reads it from the flop behind the OA21's other input:

.. code-block:: text

   revb: write term _50956_ (high while written: 1), reset net6083, data_n _04921_
   revb: 46 pin changes, 13 spare cells used, chain 15

The register group is ``spare_19`` and the outcome groups ``spare_30`` and ``spare_48``, with no run buffer; the used
flop joins chain 15 before ``u_intervals.clear_request``. The route's first try, 30 nets, left 3 violations; the second,
with the marker nets rerouted too, 67 nets, left 21; the third, 78 nets, ended clean. Against the ``fse_eco`` database
the frozen check counts 322 nets with new routing, all on M1 to M7, and 13 nets are new; the router's repair of the
third try moved wires of nets beside the routed ones.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 341 s
   PASS  gatesim      24 of 24 items passed, 947 s
   PASS  frozen       10 of 10 items passed, 245 s
   figures: bench_cycles_per_codeword=42.5 bench_outcome_latency_cycles=87 synth_cells=52728 die_area_um2=26372
            core_area_um2=25656 cell_area_um2=8335.1 power_mw=59.191 period_ns=1.2047 setup_slack_ns=0.015417
            hold_slack_ns=0.007689 timed_endpoints=26644 exceptions=2 excepted_endpoints=0

``frozen`` kept the base layers, ports, clock tree, pins, pin order, outline and V7 to M9 with 0 changes each. Setup
+15.4 ps at SS, hold +7.7 ps at FF, 59.19 mW, drop 0.58%. Own checks: clocks (``clk`` insertion up to 313.5 ps at SS,
skew 70.7 ps, worst clock pin 56.0 ps), Vt, scan flush (5,897 flops, 97 unused spares), netlist four-state check, banned
cells, spares, and the change share against its start:

.. code-block:: text

   scan: PASS: 16 chains, 5897 flops, 97 unused spares set aside (274 s)
   eco_share: 0 changed, 0.00% of the start, limit 0.0% PASS

CI
--

``.ci/run`` with an empty HOME passed in fresh clones of aad0b9d (827 s, beside the release run) and of 119a722, the
commit that records this release (709 s): function checks, the flow through global placement, the early constraint
check, the floorplan check, and revision B's design and bench. The commits after aad0b9d change only documents, run
records, pictures, ``runs/signoff.csv`` and the line numbers of one hunk of ``eco/revb/bench.patch``.
