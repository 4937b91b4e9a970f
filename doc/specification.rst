Resiant-FSE specification
=========================

Resiant-FSE (``fse``) is one of the eight statistics engines behind the pattern checker of a 400G/800G bit-error-rate
analyzer. The checker knows the transmitted pattern, so it hands each engine the exact symbol errors of every RS(544,514)
codeword that it deals to it. The engine emulates a KP4 decoder on those errors (IEEE 802.3 clause 119: GF(2^10),
t = 15), classifies each codeword, reports the outcome to the trigger matrix and keeps the statistics that the analyzer's
software reads. It is closed on ASAP7 at 830.08 MHz as one flat block with ten SRAM macros.

What is seen at the ports and registers is specified in the interface specification. This document gives the arithmetic,
the structure and the physical plan.

Rates
-----

The SerDes word clock is 106.25 Gb/s over 128 bits, 830.08 MHz. Eight engines share 156.25 M codewords/s at 800G, so each
engine sees one codeword every 42.5 core cycles, with end marks alternately 42 and 43 cycles apart. At 400G an engine sees
one codeword every 85 cycles. Every unit that holds a codeword for more than one cycle finishes it within 36 cycles, which is
the shortest end-mark spacing that the intake accepts, so the engine keeps up with every codeword at 800G even when every
codeword exceeds t.

Decoder arithmetic
------------------

The field is GF(2^10) with p(x) = x^10 + x^3 + 1 and alpha = x. Elements are 10-bit words in the polynomial basis. Symbol
index i (0 to 543, index 0 sent first) has the locator X_i = alpha^(543 - i). A counted record with error pattern e adds
e X_i^j to the syndrome S_j, for j = 0 to 29, since the generator's roots are alpha^0 to alpha^29. Each record slot has its
own syndrome unit, and the two sets are added.

The solver is the inversionless Berlekamp-Massey algorithm with 16 locator coefficients. Terms of degree 16 and above are
dropped, and the register length L is kept in full (0 to 30):

.. code-block:: text

   lambda = 1, b = 1, gamma = 1, L = 0
   for r = 0 to 29
       delta = sum over i = 0 to min(15, r) of lambda[i] S[r - i]
       lambda' = gamma lambda + delta x b            (terms above x^15 dropped)
       if delta != 0 and 2L <= r:  b = lambda, L = r + 1 - L, gamma = delta
       else:                       b = x b          (terms above x^15 dropped)
       lambda = lambda'

L never falls, so once L exceeds 15 the codeword is uncorrectable whatever the dropped terms would have done. While L stays at
15 or below the locator has degree 15 or less. b can pass degree 15 and is then cut, but a cut b meets a nonzero
discrepancy only in an iteration that takes L above 15, so no class changes. lambda[0] is never zero.

The Chien search counts the positions i in 0 to 543 at which lambda(alpha^-(543 - i)) = 0. Roots among the 479 positions
that the shortened code does not use are not counted. The classification then follows the table in the interface
specification (section Outcomes). The degree of the locator is never used, because it can be below L. Finding R1 of the design
review gives three codewords for which it would be wrong.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Latency (cycles)
     - Occupancy per codeword (cycles)
   * - record intake
     - registers both record slots and the end mark at the west edge, drops and counts bad records, counts N, numbers
       codewords, checks end-mark spacing, discards the fragment after ``rst_n``
     - 1
     - 1
   * - syndrome unit A and B
     - X from a 544-entry table, a 15-stage power chain with two products a stage, 30 accumulators, an end token that
       snapshots each S_j as it passes
     - 16
     - 1
   * - syndrome combine
     - S_j(A) + S_j(B), hand-off register to the solver
     - 1
     - 1
   * - solver
     - one Berlekamp-Massey iteration per cycle, 30 iterations
     - 32
     - 32
   * - Chien search
     - P positions a cycle over 0 to 543, constant multipliers and XOR trees, a register after the evaluation, zero detect and
       root count
     - 36
     - 33
   * - classify and outcome
     - class from N, L and the root count, east-edge registers
     - 2
     - 1
   * - per-index counts
     - one read-increment-write per slot and cycle through the count memories
     -
     -
   * - histogram, intervals, capture
     - one histogram update and one interval update per outcome, capture writes per three records
     -
     -
   * - AXI4-Lite port and registers
     - register file on ``axi_clk``, requests to the core domain, wide-value latch
     -
     -

Codeword information (N, frame starts, sequence number) waits beside the decoder in a four-entry FIFO, so outcomes leave in
order at a fixed latency. A unit's latency counts the cycles from the cycle in which its input is valid to the cycle in
which its output is, so the latencies of a path add up. The latencies in the table are those planned at P = 17, 88 in all.
The built block takes 2 cycles in the intake, 16 in the syndrome units, 1 to combine, 31 in the solver, 37 in the Chien
search at P = 16 and 1 to the outcome register, 88 in all.

Chien parallelism
~~~~~~~~~~~~~~~~~

P sets the size of the Chien array, about 650 cells a step. It is chosen within 16 to 24 to bring the first synthesis nearest
50,000 cells. The choice and the count that it gave are recorded in section Size.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

An end mark in cycle e gives its outcome in cycle e + 88 (``out_valid`` is launched by the 87th core edge after the edge
that samples ``rec_cw_end``). This holds for every codeword at P = 16, against the limit of 116. The bench prints the
count of edges, 87.
The sustained workload run keeps up with end marks 42 and 43 cycles apart, every codeword above t, at 42.5 cycles per
codeword.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Use
   * - per-index counts, indices 0 to 255 and 256 to 511 of a slot, two 32-bit counts a word
     - fakeregfile_128x64
     - 4
     - one read-increment-write per slot and cycle, write mask selects the count
   * - per-index counts, indices 512 to 543 of a slot
     - fakeregfile_64x64
     - 2
     - as above, 16 of 64 words used
   * - errored symbols per codeword, 128 bins of 64 bits
     - fakeram7_128x64
     - 1
     - one read-modify-write per outcome
   * - interval counts, 256 entries of four 32-bit counts
     - fakeram_256x128
     - 1
     - one write per interval end
   * - failed-codeword records, one memory a slot, 16 regions of 16 words
     - fakeram_256x64
     - 2
     - one write per three records, up to two writes in a row at a codeword end

Each macro sits behind a wrapper. The record path always has priority, and AXI reads use the free cycles. The kit's Liberty
files of these macros are typical only (0.7 V, 25 C), so every SRAM timing and power figure in this project is an estimate.
The SDC derates the macros by 10% in both directions to cover that.

Memory clock gating
-------------------

Release 1.0 drew 85.0 mW at the typical corner on the workload, 69.1 mW of it in the ten memories (release 1.0 run).
The power plan gives them 32 mW. The rest is clock-pin energy, because the memory Liberty charges 1.345 pJ on each edge of a
clock pin whether or not the memory is accessed. The six register files have two clock pins each (``rclk``, ``wclk``) and
the four single-port memories one (``clk``), so the sixteen pins drew 16 x 2.69 pJ x 830.08 MHz = 35.7 mW. From release 1.1
each of these pins has its own clock gate, and nothing changes at the block's ports.

- Every memory wrapper holds one gate per macro clock pin, behind the clock-gate wrapper. The read gate of a register file
  is enabled by the read enable of the macro, the write gate by its write enable, and the gate of a single-port memory by its
  chip enable. These are the signals that the macro samples at the same edge, so the macro sees exactly the edges on which
  it acts, and every path that accesses it (record updates, codeword-end writes, clear walks and AXI reads) opens its gate.
- Each wrapper also has a flop that holds the gates open in every cycle after one in which ``rst_n`` was low. The memories
  then see the clock through a core reset as in release 1.0, which the memory models of the bench rely on for their preload
  at the sixteenth edge of the power-up reset. The gates' test enable is ``scan_en``, as for the ``axi_clk`` gate.
- A gate's enable is the macro's own enable ORed with that flop, so the enable path has one gate more than the macro's and
  starts at the same registers. The gate's latch closes at the rising edge of its own clock, which comes about one gate
  delay ahead of the memory's clock pin. The ICGx8DC needs its enable 85 ps ahead of that edge at SS, and every macro
  enable is a register or one to three gates after registers, so several hundred ps of room remain.
- Synthesis merges the ten hold-open flops into one, since they hold the same value. The flop and its OR gates serve
  only the cycles of a core reset, in which no port or memory access depends on them.
- The read data of a macro changes only on a read, so a gated clock does not change what the data path sees.

The gate drives a 25 fF macro clock pin, and the flow bars every clock gate from resizing, so its size is set in the RTL
through a parameter of the clock-gate wrapper. An ICGx8DC in LVT, the flavour of the clock buffers, drives 26 fF with 42 ps
of slew at SS and 20 ps at FF. Into that load it is 2.8 ps slower than the BUFx16f macro clock buffer of release 1.0 at SS
and 1 ps faster at FF (OpenSTA on the kit's Liberty, 20 ps input slew). That buffer drove both pins of a register file,
51 fF, so a register file's pins now arrive about 6 ps earlier than in release 1.0 and a single-port memory's pin as
before. The macro inputs carry a 50 ps hold requirement, so an earlier memory clock only adds hold room there.

The clock tree takes the memory gates off ``clk`` before it is built, as it did the macro pins, and afterwards places each
gate beside its macro clock pin. The gate's clock pin is 5.8 fF at SS against 2.3 fF for the buffer's input. Hung on the
net that feeds the nearest leaf buffer, as the macro clock buffer was, the two gates of a register file raised that net's
slew to 60 ps at SS in the first trial, since the net already drives six to ten leaf buffers. Each memory's gates
therefore hang on a BUFx16f of their own beside the memory, fed from the net ahead of the tree buffer that drives that
net. The buffer stands in parallel with that tree buffer, so the memory is still clocked with the registers around it,
and the tree's own nets keep their load. In that trial the feeding nets' slew was at most 47.5 ps and the gates' clock
slew 19 ps at SS (flow estimate after the tree, ``cts_memory_gates.txt``).

The workload set (17,235 cycles, 401 codewords of 16 to 84 errored symbols) keeps each 128x64 count file reading and writing
in about 29% of cycles, each 64x64 count file in about 3.5%, each capture memory writing in 21%, the histogram active in 4.7%
and the interval memory in 0.15%. That is 2.9 active pin-cycles a cycle, about 6.5 mW for the gated pins and about 56 mW
for the block, against the limit of 60 mW. The sixteen gates, their OR gates and the merged hold-open flop add 33 cells.

The release 1.1 run measured 52.8 mW for the block, 36.9 mW of it in the memories, and 3.57 mW for the sixteen gated
pins, against 85.0, 69.1 and 35.77 mW in release 1.0 (sign-off power at the typical corner on the workload, estimates,
since the memories have abstract power). Each pin's share follows its clock's toggle rate in that run:

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - Clocked cycles, release 1.1
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - ``rclk`` and ``wclk`` of each 128x64 count file (four files)
     - 14.9% to 15.5%
     - 2.24 each
     - 0.335 to 0.348 each
   * - ``rclk`` and ``wclk`` of each 64x64 count file (two files)
     - 1.9% to 2.5%
     - 2.24 each
     - 0.043 to 0.056 each
   * - ``clk`` of each capture memory (two)
     - 11.6%
     - 2.24 each
     - 0.263 and 0.264
   * - ``clk`` of the histogram memory
     - 3.6%
     - 2.24
     - 0.081
   * - ``clk`` of the interval memory
     - 1.4%
     - 2.23
     - 0.030

The rates are about half those that the plan took from the workload set, because the release 1.1 power run averaged the
whole workload run. After the workload set the bench plays codewords with one or two errored symbols under register
reads and then reads the statistics back, and that lighter tail would halve the memory activity. From release 1.2 the
sign-off power of every level is averaged over the workload set's traffic alone, from the first end mark
after the fragment that opens the case to its last end mark, which is the stretch over which the bench measures
``cycles_per_codeword``. The window stands in the ``[power]`` table of each configuration.
``scripts/power_window.py`` derives it from a simulation of the workload run and checks that the configurations hold it.
In the window the memory clock pins toggle at the planned rates (28.7% to 29.3% of cycles for the 128x64 count files,
3.5% to 3.7% for the 64x64 files, 21.3% for the capture memories, 4.7% for the histogram and 0.14% for the interval
memory), 6.62 mW for the sixteen pins. The block then draws 61.9 mW (release 1.2 clean run), over the 60 mW goal: the
standard cells draw 22.0 mW in the window against about 16 mW over the whole run, because the decoder works on every
codeword of the workload set. The plan's 56 mW scaled only the memory pins. The register clock gates of release 1.2 (next
section) take the block under the goal.

The memory clock pins arrive 0.8 to 16.1 ps earlier at FF than in release 1.0 (late arrival 169.8 to 183.4 ps, against
176.0 to 194.7 ps), with 32.0 to 33.4 ps of slew at SS.

Register clock gating
---------------------

Over the workload set's traffic the block draws 61.9 mW against the 60 mW goal (release 1.2 clean run, section Memory
clock gating). Of the 29.9 mW that the Liberty views give, 7.8 mW are the 5,977 scan flops and 4.0 mW the clock tree
(first run of release 1.2, sign-off power split by cell). A flop whose data does not change still draws 1.04 uW from its
clock pin at the typical corner, as the unused spare flops show, and its share of the leaf net adds about 0.37 uW. In the
window 3,288 flops change in fewer than 5% of cycles. From release 1.2 the largest of these registers, and the power chain
of the syndrome units, take their clock through register clock gates.

Rules:

- Each gate is a clock-gate wrapper instance (variant ``REGISTER``, an ICGx8DC in the clock buffers' flavour, which is
  never resized) and drives at most 20 flops directly, with no buffer behind it. Into 23 fF it gives 37 ps of slew and
  32 ps of delay at SS (kit Liberty).
- A gated register keeps its own enable, reset and data logic in the RTL unchanged. The gate's enable holds in every
  cycle in which that logic can change the register (a superset), so the register's value in every cycle is that of
  release 1.1, and nothing changes at any port. The gate only removes edges on which the register would keep its value.
- A register with a synchronous reset has the reset (``!rst_n``) in its gate's enable. The test enable of every gate is
  ``scan_en``, so in ``shift`` every gated flop is clocked and the 16 chains shift as before.
- Each enable is a register output or a few gates after registers, or includes ``!rst_n``, which comes from the port
  with the reset's input budget. The gate's latch closes at its own clock edge, which comes one gate delay ahead of its
  flops, and the ICGx8DC needs its enable about 88 ps ahead of that edge at SS, against 20 to 30 ps for a flop. The
  enables are timed by sign-off as clock-gating setup checks at every corner; in the first trial's tree the worst was a
  path from ``rst_n`` to an accumulator gate with +30.9 ps at SS (flow estimate after the tree).

Gated registers (the enable named is that of the gate):

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Gates
     - Gate enable
     - Share of window cycles with the gate open
   * - Power chain of each syndrome unit, stage s: ``even_term[s]``, ``odd_term[s]`` and ``square[s]``
     - 440 per unit
     - 29 per unit (terms and square of a stage apart)
     - ``record_valid`` for stage 0, ``term_valid[s-1]`` for stage s
     - 62% (records valid)
   * - Accumulators of each syndrome unit, ``even_sum[s]`` and ``odd_sum[s]``
     - 300 per unit
     - 15 per unit
     - ``!rst_n | close_token[s] | term_valid[s]``
     - about 62%
   * - Snapshot ``syndrome[2s]``, ``syndrome[2s+1]`` of each syndrome unit
     - 300 per unit
     - 15 per unit
     - ``snapshot_token[s]``
     - 2.4% (one cycle a kept codeword)
   * - Combined syndromes in the decoder
     - 300
     - 15
     - ``a_syndrome_valid``
     - 2.4%
   * - Capture directory counts and sequence number of region i
     - 32 per region, 512
     - 2 per region, 32
     - ``!rst_n | region_onehot[i] | outcome_onehot[i] | clear_start``
     - about 1/16 per region
   * - Capture held records, slot s, entry k
     - 20 each, 120
     - 6
     - ``stored[s] & fill[s] == k``
     - under 21%
   * - Event counters
     - 32 per counter, 256
     - 2 per counter, 16
     - ``!rst_n | clear | amount[i] != 0``
     - under 3%
   * - Outcome queue entry k
     - 30 each, 90
     - 2 per entry, 6
     - ``push & write_pointer == k``
     - 0.8% per entry
   * - Core response data
     - 128
     - 8 of 16 bits
     - ``active & done``
     - under 1%

In the power chain a stage that holds its term while no record is in it keeps the term's bits still as well, so the GF
products of the next stage do not switch. In release 1.1 an empty stage took whatever the error and index buses carried
in that cycle, since the intake loads them from the port in every cycle, so the products switched on idle cycles too. The term of an empty stage is masked by its flag in the accumulators in both releases, so
the held value is never summed.

Clock tree: left as sinks, the gates get a tree of their own from the builder, clustered four to a buffer and not
balanced against the flops; in the first trial their flops came 25 ps ahead of the rest on average and the core tree's
leaves spread over 83 ps. Hung on the nets that feed the leaf buffers instead, the gates' 5.8 fF clock pins (2.3 fF for
a leaf buffer's input) would load a feeding net with up to 20 gates. So the gates come off the clock before the tree is
built and their flops go straight onto it: the builder balances every flop as it did before the gates. After the tree,
each gate takes back its flops and hangs on the leaf net that clocked most of them, beside them at their centre. The
leaf net's load changes little, since the gate's clock pin replaces the clock pins of the flops that it takes, and the
gated flops are clocked one gate delay after the other flops of that leaf. A leaf buffer left with no load is removed.
In the second trial's tree (flow estimate at SS) the flops behind gates arrived 23 ps after the others on average, the
spread over all flops of ``clk`` was 72 ps against 60 ps before the gates, and setup slack after the tree's repair was
+10.7 ps. Insertion stays within 350 ps, skew within 80 ps, and slew within 60 ps at every clock pin.

Expected saving: the 2,006 flops behind gates that are closed in over 94% of cycles save about 1.4 uW each (2.7 mW),
and the 1,480 flops of the power chains and accumulators about 38% of that (0.8 mW). The held terms also save part of the
product switching in the syndrome units, which is not estimated here. The 201 gates cost about 4 uW each (0.8 mW): each
clock pin is 5.8 fF and toggles in every cycle. The block should then draw about 59 to 59.5 mW in the window, or less by
the product switching. The figure is an estimate until a run measures it; the memories' part of it rests on their
abstract power.

Measured (first clean run with the gates, commit 03d3a73, ``runs/clean_run_1_2_gated.rst``): 58.93 mW over the
workload window on the installed kit and 59.17 mW after the kit-update ECO, against 61.92 and 62.18 mW before the
gates. The flops draw 5.27 mW against 7.83 mW, the combinational cells 9.41 mW against 10.05 mW, and the clock tree and
gates 4.33 mW against 4.12 mW. Setup at SS was +17.5 ps and hold at FF +8.2 ps; the spread of clock arrival over the
flops of ``clk`` was 62.9 ps at SS. The figures are estimates, since the memories' power is abstract. The release run of
release 1.2 (commit 2d6715a, ``runs/release_1_2.rst``) measured 59.05 mW on the installed kit and 59.29 mW after the
kit-update ECO and after revision B, with 49.62 mW over the whole workload run on the installed kit. That of release 1.3
(commit aad0b9d, ``runs/release_1_3.rst``) measured 58.95 mW and 59.19 mW, with 49.57 mW over the whole workload run.

Routing: the ICGx8DC has M1 fingers on its clock pin beside its own V1 cuts, and the router, which does not know the
kit's 23 nm corner rule between V1 cuts with M2 end caps (V1.S.2), put pin-access vias 18 nm diagonal to them. Every
detailed route (base, kit-update ECO, revision B) therefore runs with V1 obstructions over the clock pin's M1 fingers of
each ICGx8DC, which are removed after the route, so the router reaches the pin on its M2 shape.

Tree: a net that feeds leaf buffers and is still over 45 ps in the tree stage's estimate with a BUFx24 driver gives the
half of its loads farthest from the driver to a second BUFx24 fed from the same net. In the first clean run with the
gates one such net, stretched 37 um to four split leaves, reached 60.5 ps at SS after routing.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
   * - ``clk``
     - port, northeast corner
     - 830.08 MHz
     - 1204.7 ps
   * - ``axi_clk``
     - clock gate on ``clk``, enabled in alternate cycles, edges 1, 2 and 5 of ``clk``
     - 415.04 MHz
     - 2409.4 ps

The divider's enable flop toggles freely and is realigned by ``aclk_sync``. It has no reset, so neither reset moves
``axi_clk``. Every transfer between ``clk`` and ``axi_clk`` is a single-cycle register-to-register path timed without
exception. The AXI side owns every access to the core domain, so a core reset or a saturated record path can never hang the
register port.

Both resets are synchronous because the ASAP7 scan flops have no asynchronous reset. The core sees the AXI reset only
through an ``axi_clk`` register, because the port's input budget of 1200 ps leaves no time before the next core edge. The
reset rules and minimum lengths are stated in the interface specification (section Resets). The minimum length of ``rst_n``
(8 core cycles) covers two ``axi_clk`` edges, so the AXI side sees every core reset. That of ``s_axi_aresetn`` (4 ``axi_clk``
cycles) covers the register through which the core sees it.

Modes are ``func`` and ``shift``. In ``shift``, ``clk`` runs at 100 MHz, ``scan_en`` forces the AXI clock gate on, and 16
chains stitched by placement shift every flop of both domains except the unused spare flops (section Spare cells and
metal-only revisions). ASAP7 scan flops have only an inverted output, so the chains invert.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C. The setup uncertainty is 36 ps and the hold uncertainty 8 ps, with a 5% derate on
cells and wires.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside, after uncertainty
   * - records, ``rst_n``, ``aclk_sync`` (input, ``clk``)
     - 540 ps
     - 628.7 ps
   * - outcomes (output, ``clk``)
     - 480 ps
     - 688.7 ps
   * - AXI4-Lite (both ways, ``axi_clk``)
     - 1200 ps
     - 1173.4 ps
   * - scan (both ways, ``shift``)
     - 3 ns
     - 6.96 ns

Port budgets count from the mean clock arrival at the registers. Every port is driven by a BUFx4 and loads 5 fF. Clock
insertion is held to 350 ps for ``clk`` and 420 ps for ``axi_clk``, and skew to 80 ps.

Floorplan
---------

The core is a 1.6:1 rectangle, wide in x, sized at 46% starting utilization. The outline was fixed at the RTL freeze of
release 1.0 from the synthesized area, and the flow now takes it as a setting, so a later netlist keeps it. The planned figures were about 7,500 um2 of cells and 4,762 um2 of macros, which give a core of about
206 by 129 um. The values of the current netlist are in section Size.

Records enter on the west edge. Slot A's three count memories, its capture memory and the codeword histogram stand along the
south edge of the western half, slot B's four along the north edge. Macros are paired back to back (orientations N and FN)
so that their pin edges face open channels of at least 10 um with soft placement blockages, room for about five hold buffers
per input pin. The interval memory stands against the south edge about 20 um from the east edge with its pins facing west.
Outcomes leave on the east edge, AXI4-Lite uses the north edge and scan the south edge.

The units are not fenced. Global placement is timing driven and finds their places from the connections, and only the
Chien array's cells are padded, which gives that dense, wire-bound XOR logic a lower placement density. The placed units
follow the data flow (picture in the README, ``make unit-map``):

- Intake and both syndrome units fill the band between the western macro rows, slot A to the south. Records enter there
  from the west edge, and the two syndrome units are the largest units of the block, so the band reaches east past the
  die centre.
- The solver and the Chien array lie as a pair north of that band. The Chien array is north of the die centre and the
  solver north-east of it, up to the north edge. The solver hands its 16 locator coefficients and the register length to
  the Chien array, so the two are drawn together. The area south of the centre is taken by the histogram, interval,
  event-counter and capture logic beside their memories on the south edge, so the pair takes the free area to the north
  and east, on the way from the syndrome hand-off to classify.
- Classify and the interval counts sit west of the interval memory. The outcome registers stand on both sides of it,
  those of the east side next to the outcome pins.
- The AXI port's address and data registers stand at the north centre by their pins, with the clock gate for
  ``axi_clk``. The register file is placed south of the die centre, near the statistics units that take its
  configuration and clear requests and the core-access logic that serves its reads.

``clk`` enters at the northeast corner. A trunk of placed clock buffers on M6 and M7 carries it to the centre of the register
mass, west of the die centre, where the tree starts. The ``axi_clk`` gate is fed from a tap of that trunk where it passes the
north centre, ahead of the core tree, and its tree is balanced to within 20 ps of the ``clk`` sinks (finding R7). The
memory clock gates join the register tree after it is built (section Memory clock gating). A leaf of either tree spans at
most 40 um, because the builder once clustered 21 sparse registers of the divided clock over 93 um and their wire gave
63 ps of clock-pin slew at SS. The tree stage splits such a leaf in two and gives the second half a leaf buffer of its own, and each half's buffer
takes the nearest net of its tree that feeds leaf buffers. A feeding net whose worst load is above 50 ps at SS in the
stage's estimate gets a BUFx24 driver, so that the divided clock's two long feeding nets keep room under the 60 ps limit
on the updated kit too.

Power grid
----------

Signals route on M1 to M7. Power uses the M1 and M2 rails, straps on M5 to M7, and a mesh on M8 and M9 whose M9 straps are
the block pins. The static drop limit is 2.5% of 0.7 V, 17.5 mV on each rail.

The grid is sized for the memories. The power plan gave 32 mW for them (3 mW each, 5 mW for the 256x128, estimates), but
the sign-off power run adds each memory's Liberty clock-pin energy at the workload's activity to that figure, and then the
ten draw 69 mW of the block's 85 mW (third sign-off run). A count memory (8.36 by 33.6 um) draws 7.6 mW, which is 10.9 mA
on each rail from 280 um2, and the three count memories of a slot draw 33 mA from a corner of 37 by 34 um. The macros take
their supply on M4 bars across their full width and block M1 to M4 only.

The sheet resistances of the sign-off extraction are 0.46 ohm on M5, 0.38 on M6 and 0.40 on M7 to M9 per square, and a cut
is 11.8 ohm on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. With the first grid, whose core straps on M5 to M7 stop at the
memory halos, a memory's current left through its own 0.12 um M5 straps into 0.288 um M6 straps (1.3 ohm per um), which ran
up to 11 um sideways to the nearest M7 strap at a 21.6 um pitch. A few mA over about 10 ohm gave the 35 to 44 mV seen at the
western memory rows. We keep about 8 mV of the limit for a memory's own path, since the logic alone drops 2 to 6 mV.

- Each memory has its own grid over its halo: M5 straps of 0.12 um at 2.16 um, M6 straps of 0.288 um at 2.7 um (twelve pairs
  over a count memory, each carrying under 1 mA for at most 2.2 um) and M7 straps of 0.544 um at 4.32 um (two pairs over a
  count memory, 0.74 ohm per um) that land on the core M8 mesh.
- The core M7, M8 and M9 straps run at 10.8 um, so that every memory and every channel lies within 5.4 um of an M9 pin of
  each net, and an M8 strap (1.6 um, 0.25 ohm per um) carries a memory's current at most 5.4 um.
- The core M5 (0.12 um at 5.4 um) and M6 (0.288 um at 10.8 um) straps stay as they were and feed the rails of the logic.

The memory grids take 25% of the M6 tracks and 27% of the M7 tracks over the memories, where signals only cross, and the core
M7 straps 11% of the M7 tracks elsewhere. The via arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, because the default arrays break the deck's cut spacing.

Kit update
----------

After sign-off the kit release bans every xp33 cell in all three Vts and the SLVT XOR2 and XNOR2 cells, and raises wire
capacitance 10% on M1 to M4 and 6% on M5 to M7, in placement RC and in extraction. A script generates the updated kit from
the installed one. The ECO works on the frozen routed database, swaps every banned instance, repairs timing with at most 5%
of the other standard-cell instances changed, and reroutes incrementally. SLVT stays at or below 25% of cells in both
databases. The flow already bars every xp size, as the platform does, and it keeps the SLVT XOR2 and XNOR2 cells out of
timing repair, so the original database should hold no banned instance and the ECO has mainly the added capacitance to
absorb.

The kit update makes no functional change, so the ECO has no patch in ``eco/`` and the frozen RTL and netlist function stay
as they are. The ECO works on a copy of the routed database that signed off, kept beside it as the start. Each repair stage
times its input at one corner in a session of its own, with parasitics extracted by the updated rules. Setup at SS is
first repaired by threshold swaps alone, to a margin of 15 ps: the Vt flavours of a cell share its outline, pins and
obstructions on every routing and cut layer, so a swap keeps every wire and the slack that it was chosen on holds after
the route. The resizer chooses the swaps, and a session with no timer and no router makes them on the start, since the
resizer's own swaps cost the wires of the swapped cells' nets. Then come banned cells, slew, capacitance and setup at SS
with small margins (5 ps of setup, 5% of slew and capacitance), and hold at FF in each mode (3 ps). Only new and resized
cells move; a cell swapped to another Vt keeps its wires and counts as unchanged for the route. Fill and decap are placed again, and the changed nets are routed incrementally,
together with the untouched nets whose guides pass within 1 um of a changed cell. Nets that keep their wires lose their
guides, so that the router does not lay them a second time, and the router cannot move them either. The incremental
route was seen to stop at about ten spacing markers on M1 and M2, some of them on clock nets, that its later passes did
not clear. The nets named in those markers then lose their wires too and the incremental route is run once more. If that
still leaves markers, the whole block is routed again in its guides. The GDS is streamed with the updated kit's cell
layouts. A script counts the standard cells added, removed, resized or moved against the start, banned ones left out,
and fails above 5%. The ECO's configuration, ``fse_eco``, keeps the logic, ports, clock tree, pins, outline and the mesh
on V7 to M9 of the start.

Spare cells and metal-only revisions
------------------------------------

A late functional change should need new metal masks only. Release 1.1 has no spare cells, and its ``ID`` is a constant
that synthesis merges into the read logic. From release 1.2 the base layout, revision A, carries spare cells and a
revision byte that metal can change, and revision B is the first change made that way. There are three levels, and all
three include the same locked limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Content
     - Kit
   * - ``fse``
     - revision A with spares, built by the flow
     - installed
   * - ``fse_eco``
     - the kit-update ECO of ``fse``
     - updated
   * - ``fse_revb``
     - revision B, a metal-only change of ``fse_eco``
     - updated

Spare groups
~~~~~~~~~~~~

A group holds what a small late change needs, a register bit with its write, hold and reset logic, a compare or parity
term, and a buffer for a longer run:

- two SDFHx1 in LVT, the flow's scan flop
- NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1 and OAI22x1
- XOR2x1 and XNOR2x1
- INVx2 and BUFx4
- one TIELOx1, which holds every input of the group low

The gates and the tie are RVT. A group stands in two rows, the flops with the NAND2, NOR2, AND2 and OR2 in one, the rest
in the other. No spare is an xp33 cell or an SLVT XOR2 or XNOR2, so every spare exists on the updated kit and a metal
change can be made on ``fse_eco``.

The spares stage (``flow/spares.tcl``) runs after global placement, once the scan chains are stitched. It puts a group
at each point of a 20 um grid over the core, in the nearest free place on the rows within 10 um, clear of macros, halos,
taps and blockages, and leaves out a point without room. Late changes are most likely in the register file, the outcome
registers and the event and interval counters, so each of these units needs at least two groups within 15 um, and the
stage adds groups as close to a unit as there is room until it has them. A unit's place is its medoid flop, the flop
with the least summed distance to the other flops of the unit. The centroid would not do, because the outcome registers
stand on both sides of the interval memory and their centroid falls on the memory.

The spare report of the placed base lists 49 groups, 48 from the grid and one more beside the interval counters. They
hold 637 cells and 94.3 um2, 1.19% of the 53,589 standard cells at that stage. Instance names begin with ``spare_`` and
give the group and the kind (``spare_19_aoi22``), and each group's tie net is ``spare_NN_low``.

Spare flops
~~~~~~~~~~~

The clock pin of a spare flop joins a clock net before the tree is built: ``axi_clk`` in the groups within 15 um of the
register file, ``clk`` elsewhere. The tree, hold repair and sign-off then treat the flop as any other register. A clock
pin tied low would be a register that no clock reaches, which the timing check on constraints reports at every level and
the spares stage's own ``check_setup`` stops on. A clock pin joined later in metal would reroute a leaf of the tree and
move the arrival at its other sinks, where hold at FF on the updated kit has a few ps of slack and no hold buffer can be
added (finding M1 of the design review).

D, SI and SE are tied low, so an unused spare flop loads 0 at every edge in both modes and its open output never
toggles. The spares are scan flops, because a flop that a revision puts to work must go into a chain. A functional flop
outside every chain cannot be tested by scan, and one on ``axi_clk`` would be clocked in every shift cycle, since
``scan_en`` opens the AXI clock gate, and end each load at an arbitrary value (finding M3). In the base the spare flops
are on no chain. The scan flush sets a flop off every chain aside only when it is an unused spare, which is named
``spare_*``, has D, SI and SE tied low and has no output connected.

Fixed and do-not-touch
~~~~~~~~~~~~~~~~~~~~~~

The spares stage places every spare FIRM and marks the gates, the ties and the tie nets do-not-touch, so that no later
stage sizes, moves, buffers or removes them. The flops take do-not-touch at the end of the clock tree stage and not
before, because OpenROAD refuses pin changes on a do-not-touch instance (ODB-0369, ODB-0370) and the tree stage
reconnects every register clock pin (finding N1). ``make spare-report`` lists each group with its place, clock and used
cells and the groups near each unit. It fails on a spare that has moved or changed its master, that is not FIRM and
do-not-touch, and on a unit with fewer than two groups within 15 um.

Revision byte and CONTROL bit 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` bits 7 to 0 come from ``fse_revision`` (``u_revision`` in the register file). Each bit has a TIEHIx1 and a
TIELOx1 side by side. The cell that gives the revision's value drives the bit, and the other stays unconnected, so
moving the bit's loads to the other cell flips it in metal. Because the value comes from a cell output, synthesis cannot
merge it into the read logic.

``CONTROL`` bit 1 reads a kept TIELOx1 (``u_control_tie``). A bit that reads a constant 0 is merged by the mapper as
well, and a new register bit would then have no net to join in the read multiplexer (finding N5). A revision that adds
the bit gives the loads of the tie's net to the new register.

The spares stage places the eight pairs in one row beside the register file, with ``u_control_tie`` at its end, fixed
and do-not-touch with their nets. Both are RTL changes after freeze, and their function at every port is that of release
1.1: ``ID`` reads 0x4653_4501 and ``CONTROL`` bit 1 reads 0. The four-state RTL check simulates every kit cell that the
RTL instantiates with its kit model, the tie cells included (finding M5). The synthesized netlist gains the 17 tie
cells, and the spares come on top of the synthesized count.

Scan chains
~~~~~~~~~~~

The global placement stage cuts the scan order into 16 chains with the longer chains first. Chain 15 ends with the AXI
clock's flops and is never longer than the others, so a revision can add an ``axi_clk`` flop to it and keep the 16
chains within one flop of each other (finding N3). In the placed base chain 15 has 367 flops against 368 for the
longest.

Rule for a metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only revision is made on a copy of the final routed database of ``fse_eco``, and the frozen design's RTL, bench,
model and scripts stay as they are, so that make still rebuilds revision A.

- The functional change is a set of patches in ``eco/`` that make applies to a copy of the RTL, bench, model and case
  sets. The patched RTL must have exactly the registers of the layout, because equivalence compares the layout with the
  patched RTL synthesized again, register by register.
- The layout script joins spare cells, revision ties and the ``CONTROL`` bit 1 tie only. No cell is added, removed,
  resized or moved, so the change share against the start must be zero. Unused inputs stay on their group's tie.
- The revision's ``[frozen]`` table keeps the base layers (every cell and fill with its master and place), the ports,
  the clock tree, the pins, the pin order, the outline and V7 to M9.
- The script clears do-not-touch on exactly the objects that it edits and sets it again before it writes (finding N2).
- A used spare flop joins one of the shortest chains. It goes between two flops of its own clock whose link has no hold
  buffer, the pair nearest the spare, and takes SE from the scan-enable net of its successor (finding N4).
- Neither the new scan links nor the new functional paths can take a hold buffer, so the spare flop is taken nearest the
  logic that it extends, and hold at FF in both modes on the updated kit is part of the revision's sign-off (finding
  N7).
- The changed nets are routed in their incremental guides by the revision's own route script, which places no cell and
  no fill, since the kit-update ECO's route would place fill again (finding N8).
- The revision writes its own chain lengths, and the scan flush of its netlist compares with them (finding N9).

Revision B
~~~~~~~~~~

A codeword with more than 15 errored symbols whose syndromes are all zero carries an error pattern that is itself a
codeword. Revision A calls it miscorrected with nothing corrected (L = 0, no roots), while a real decoder sees no error
in it. Revision B adds ``CONTROL`` bit 1, ``UNDETECTED_CLASS``, written, read back and reset as bit 0. While it is set,
such a codeword leaves with ``out_class`` 3, undetected. ``ID`` reads 0x4653_4502. With the bit clear, revision B
behaves as revision A at every port but ``ID``. The port rule is given in the interface specification (section
Outcomes).

Only the port changes. The outcome registers keep class 1, and that class feeds the event counters, the interval counts
and the capture directory, so all of them count the codeword as miscorrected, as in revision A. A class 3 formed where
the class is computed would be missing from ``MISCORRECTED`` and from the interval's miscorrected count while its lost
frames still counted, and it would keep its capture region as uncorrectable (finding M2). The patched RTL therefore
forms the port's bit 1 in ``fse.sv``, after the class register, as an OR of the register's bit 1 and the undetected
term. The path runs from the ``axi_clk`` control flop and the outcome registers to the port, and it must stay inside
the 480 ps output budget.

The patches are in ``eco/revb/``, and ``make revb-source`` applies them to a copy in ``build/fse_revb/src``. The bench
run ``+test=undetected`` plays multiples of the generator polynomial (31 errored symbols, the coefficient of x^p at
record index 543 - p) with the bit clear and set. It fails unless a class 3 outcome leaves with the bit set, and after
each pass it reads ``MISCORRECTED``, the interval counts and the directory (finding M6).

``flow/revb.tcl`` makes the change in metal on a copy of the ``fse_eco`` database. The register group is the unused
spare group on ``axi_clk`` nearest the flop of ``CONTROL`` bit 0 (``cfg_capture_hold``), and the two outcome groups are
the unused groups nearest the flop of ``out_class[1]``. The script finds the existing nets by structure (finding N6).
The next state of ``cfg_capture_hold`` is an OA21 of its write term and an AOI21 hold term, and the write term of
``CONTROL`` byte 0 is the one net that both cells share, seen through buffers. Synthesis may give it either polarity:
the OA21's other input comes from the stored bit when the term is high while the byte is written, and from
``access_data[0]`` when it is low (``write_n``). The script stops on any other structure. The hold term's other input is
the configuration reset. The written data is the QN of ``access_data[1]``, and the outcome registers are found at the
inputs of their port buffers.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - Function
     - Cells
     - Group
     - Connection
   * - ``UNDETECTED_CLASS``
     - SDFHx1 (``flop_a``)
     - register
     - D from the AND2, QN is ``cfg_undetected_class_n``
   * - write select
     - INVx2
     - register
     - the write term in, its complement out; ``write_n`` is whichever of the two is low while the byte is written
   * - write multiplexer
     - AOI22x1
     - register
     - the write select with the complement of the data bit, and ``write_n`` with QN, giving the next value
   * - reset
     - NOR2x1
     - register
     - the configuration reset and the group's tie, giving the reset's complement
   * - next state
     - AND2x2
     - register
     - multiplexer and reset complement, to D
   * - read-back
     - NAND2x1
     - register
     - both inputs on QN, drives every load of ``u_control_tie``'s net
   * - zero test of ``out_corrected``
     - NOR2x1, NOR2x1, AND2x2
     - both outcome groups
     - bits 0 and 1 in one NOR2, bits 2 and 3 in the other, joined by the AND2
   * - miscorrected with nothing corrected
     - NAND2x1
     - first outcome group
     - zero test and class bit 0
   * - enable
     - OR2x2
     - first outcome group
     - ``out_corrected`` bit 4 and the complement of the bit
   * - class bit complement
     - INVx2
     - first outcome group
     - the old input of the port buffer of ``out_class[1]``, so that the register's own net, which feeds the interval
       memory with little slack, takes no load
   * - port OR
     - OAI22x1
     - first outcome group
     - NAND2 and OR2 on one pair, the inverter on both inputs of the other, drives the port buffer of
       ``out_class[1]``
   * - run
     - BUFx4
     - unused groups nearest the straight line
     - one for every full 50 um between the two flops, carrying the bit's complement
   * - revision 0x02
     - tie pairs of bits 0 and 1
     - revision row
     - loads of bit 0 move from its TIEHIx1 to its TIELOx1, those of bit 1 from its TIELOx1 to its TIEHIx1
   * - scan
     - SI and SE of the flop
     - register
     - between two ``axi_clk`` flops of chain 15, as above

That is thirteen spare cells and the run's buffers. ``make revb`` connects the cells, routes the changed nets and writes
every pin change with the groups and the chain into ``build/fse_revb/reports/revb_changes.txt``, and the revision's
chain lengths into ``build/fse_revb/reports/scan_chains.txt``. ``make signoff-revb`` runs the sign-off command with
``signoff/fse_revb.toml``, whose equivalence compares with ``make revb-synth``, then the clock, threshold, scan flush,
four-state netlist, banned cell and spare checks on the revision B database and the change share against the start with
a limit of zero.

Size
----

The first complete synthesis gave 51,259 cells at P = 17, and 50,854 at P = 16 on the same sources. A step of P is worth
about 300 cells, half the planned 650, and every value from 16 to 24 lies above 50,000, so P = 16 is the value nearest the
planned count. A Chien pass then takes 34 cycles.

The plan is 50,000 cells at the first synthesis, with buffers, the clock tree and fill coming on top. The sign-off size
check bounds the synthesized netlist at one and a half times the plan, 75,000 cells.

The release 1.0 netlist had 51,584 cells (5,878 flip-flops) and 7,049 um2 of cell area. With 4,762 um2 of macros at 46%
starting utilization the core is 202.6 by 126.6 um, and the die with its 1.08 um margin 204.8 by 128.8 um (26,372 um2).

The release 1.1 netlist has 51,693 cells (5,879 flip-flops) and 7,067 um2 of cell area. The sixteen memory clock gates, their
OR gates and the merged hold-open flop account for 33 of the 109 new cells. The rest comes from the logic mapper, which maps
the changed netlist differently throughout. The outline stays that of release 1.0, so the starting utilization is 46.1%.

The release 1.2 netlist had 51,654 cells before the register clock gates, the 17 revision and ``CONTROL`` ties among
them. With the gates it has 52,848 cells (5,896 flip-flops against 5,879, 218 clock gates) and 7,270 um2 of cell area: the 201 gates, 17 more flops,
and a netlist that the logic mapper maps differently throughout. Which equal registers synthesis stopped merging was not
traced. The 637 spare cells come on top at
placement, 1.12% of the 57,039 placed standard cells of the first clean run with the gates.

The release 1.3 netlist has 52,776 cells in the synthesis report (52,766 in the sign-off count, 50,969 without buffers
and ties), 5,896 flip-flops and 7,164 um2 of cell area (release 1.3 run). Its register write enable takes the handshake
terms, and the logic mapper maps the netlist differently throughout. With the spares, 58,369 standard cells are placed.