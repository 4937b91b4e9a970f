# Resiant-FSE

Resiant-FSE (`fse`) is one of the eight statistics engines of a 400G/800G bit-error-rate analyzer. It receives the exact
symbol errors of every RS(544,514) codeword that the pattern checker deals to it, decodes each codeword as a KP4 decoder
would (GF(2^10), t = 15, an inversionless Berlekamp-Massey solver and a Chien search over the 544 positions), reports each
outcome on the east edge and keeps per-index, per-codeword, interval and failed-codeword statistics that software reads over
AXI4-Lite. It is one flat block on ASAP7 at 830.08 MHz, about 51,000 cells and ten SRAM macros.

![Routed fse, M3, M4, M6 and M7](runs/route_layout.png)

*Routed `fse` database of the fifth sign-off run, which the release run rebuilt unchanged: M3, M4, M6 and M7 with the cell
outlines; the memories are the dark blocks under their own M6 and M7 straps. The ECO database differs by one resized
buffer. `runs/final_units.png` shows the registers coloured by unit.*

**Release 1.0 is commit a17f940.** `make signoff` in a fresh clone of that commit, with an empty build folder, rebuilt
both levels and gave SIGNOFF PASS for each: `fse` on the installed kit (28 checks passed) and its kit-update ECO `fse_eco`
on the updated kit (29 passed), and every own script passed on both (release run, `runs/release_1_0.rst`, 150
minutes). `signoff run --release` then passed for both configurations on the same build. The ECO changed one of 56,360
standard cells (0.002%, limit 5%), left no banned instance and raised the slow-corner setup slack on the updated kit from
+1.2 to +6.3 ps.

What is open, and what was not run, is listed in the section Open items and what was not run.

**RTL freeze**: the RTL is frozen at commit 0539acf. No sign-off run since has called for an RTL change; later commits
changed the bench, the flow and the documents. With the frozen RTL (51,584 cells, 7,049 um2 of cells, 4,762 um2 of
macros) 46% starting utilization at 1.6:1 gives a core of 202.608 x 126.630 um and a die of 204.768 x 128.790 um
(26,372 um2).

## Targets and results

Figures marked (est.) rest on the memories' typical-only timing views or abstract power and are estimates. Every figure
comes from the release run at commit a17f940: the `fse` column from its sign-off of the block on the installed kit, the
`fse_eco` column from its sign-off of the ECO database on the updated kit. The `fse` figures equal those of the fifth
sign-off run at commit b95cf90, since the flow repeats exactly.

| Target | Limit | `fse`, installed kit | `fse_eco`, updated kit | Check |
|---|---|---|---|---|
| Throughput, sustained workload | 42.5 cycles per codeword | 42.5 | 42.5 | bench `test=workload` |
| Outcome latency | 116 cycles | 87 | 87 | bench `test=workload` |
| Bench runs, RTL and both netlists | all pass | 14 of 14, gatesim 22 of 22 | 14 of 14, gatesim 22 of 22 | bench, gatesim |
| Line and branch coverage | 90% | 98.4%, 100% | 98.4%, 100% | coverage |
| Mutants caught, general and control | 85%, 70% | 100%, 95% (one survivor, `tb/README.rst`) | 100%, 95% | mutants |
| Cells at synthesis (P = 16) | about 50,000 (locked plan 100,000, bound 150,000) | 51,584 (49,958 logic) | 51,584, the same synthesis | size |
| Setup slack, slow corner, extracted | 0 | +14.9 ps (est.) | +6.3 ps (est.) | slack |
| Hold slack, both modes, every corner | 0 | +5.8 ps (est.) | +6.4 ps (est.) | slack |
| Clock insertion, `clk` / `axi_clk`, slow corner | 350 ps / 420 ps | 293.0 / 280.8 ps max | 296.8 / 284.4 ps max | `make check-clocks` |
| Skew, every corner | 80 ps | 36.8 ps | 37.0 ps | `make check-clocks` |
| Clock-pin slew, every corner | 60 ps | 53.9 ps | 56.5 ps | `make check-clocks` |
| Data-pin slew, slow corner | 320 ps | within the limit | within the limit | electrical |
| SLVT share | 25% of cells | 0% | 0% | `make check-vt` |
| Scan flush, 16 chains | all shift | 16 of 16 | 16 of 16 | `make scan-flush` |
| Control outputs after reset, RTL and netlist | none unknown | none, none | none (netlist) | `make xprop`, `make xprop-netlist` |
| DRC, LVS, routing | clean | clean (0 violations) | clean (0 violations) | drc, lvs, routing |
| Static IR drop per rail | 2.5% | 0.88% VDD, 0.91% VSS (est.) | 0.88% VDD, 0.91% VSS (est.) | ir |
| Power, typical corner, workload | (none) | 85.0 mW, 69.1 mW of it memories (est.) | 85.2 mW (est.) | power |
| Die area, fixed at RTL freeze | 26,372.0 to 26,372.2 um2 | 26,372.07 um2 | 26,372.07 um2 | goals |
| Banned cells of the updated kit | none | 0 | 0 | `make count-banned`, `fse_eco` layout |
| Standard cells changed by the ECO | 5% | - | 0.002% (1 resized of 56,360) | goals, `make eco-share` |
| Logic, ports, clock tree, pins, outline, top mesh kept | kept | - | kept | frozen |
| Utilization at routing | (none) | 50.2% | 50.2% | placement |

The figures of the physical runs and their records are in `runs/`.

## Kit update

The kit release bans every xp33 cell and the SLVT XOR2 and XNOR2 cells and raises wire capacitance on M1 to M7.
`make updated-kit` generates the updated kit from the installed one into `build/kit_update/`, and `make eco` closes the
block on it by a scripted ECO on a copy of the routed database (specification, section Kit update). No functional change
is made, so there is no patch in `eco/`. On the updated kit the unchanged database held no banned instance and met
setup by only +1.2 ps at SS. The ECO resized one cell on that path, routed the changed nets incrementally and ended with
+6.3 ps. Its first incremental route left 10 spacing markers on M1 and M2, and the second, with the markers' nets
rerouted as well, was clean, so the block was not routed again as a whole (`runs/release_1_0.rst`).

## Hand-off views

`make views` and `make views-eco` write the routed database, GDS, netlists with and without supplies, timing models at
SS, TT and FF, LEF abstract, SPEF per corner and SDC per mode of each level into `build/views/`. The integration notes
name each view, the run and kit that it comes from, and what the chip needs from it.

## Open items and what was not run

- The control mutant 109 (`u_intervals.access_issued` stuck at 0) survives. It is argued in `tb/README.rst` to show at
  no port. The mutants check passes at 95%.
- The locked plan of 100,000 cells is twice the specification's about 50,000 cell instances, so the sign-off size
  check bounds the block at 150,000 cells rather than 75,000. The block has 51,584 at synthesis and meets both. The
  item stands in `signoff/pending` as a row of the project's own (`lock:cells`), which the sign-off command does not
  judge. A `fse:size:cells` row cannot stand there, since the command fails a pending row under which nothing fails. A
  `--release` run of `fse` with that row present passed (29 checks) on the release build.
- The flow's shift-mode hold stage frees `scan_en`, so it repairs the functional and scan paths together, a superset of
  the mode. Sign-off times the mode itself.
- Chain 15 steps from registers on the core tree to those behind the AXI clock gate without a lockup latch. Its hold is
  timed in shift mode by sign-off and met.
- The SDC sets no maximum transition on the clock path. The own clock check holds every clock pin to 60 ps.
- The DRC deck ran on 55 of the die's 273 windows, as the tool chooses for a block of this size.
- The memories have typical-only timing views and abstract power, so memory timing, drop and power are estimates.
- The four-state netlist check simulates L and SL cells with their RVT models and no timing. Most `scan_out` bits
  stay unknown after reset in the netlists, since the chains end on datapath flops without reset. The interface
  specification leaves `scan_out` unspecified in functional mode, so the check reports it but does not count it
  (design review, F3).
- On the updated kit the worst clock pin's slew is 56.5 ps at SS, 3.5 ps inside the 60 ps limit, where the plan
  expected 5 ps of room. The setup slack there is +6.3 ps.
- Not run: the hand-off views read back into a chip, flat timing of a chip with eight blocks, and a gate-level
  four-state check with cell timing.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file, top `fse` |
| `tb/` | self-checking testbench and the behavioural SRAM models |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` |
| `tests/cases/` | directed and workload cases written by the model |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks (floorplan and scan targets, clocks, Vt share, four-state simulation, banned cells, change share), updated kit, make includes |
| `signoff/` | sign-off configurations of `fse` and `fse_eco`, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, together with Yosys (with its built-in
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which is read in place.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), the flow through global placement, the early constraint check on the placed database and the floorplan and scan check |
| `make place` | synthesis, floorplan, power grid, placement and timing repair, with a database after each stage |
| `make gds` | the whole flow to the routed database, GDS and layout picture |
| `make signoff` | both levels: the flow to GDS and the sign-off run of `fse`, then the kit-update ECO and the sign-off run of `fse_eco`, each followed by the own checks (clocks, Vt, scan flush, four-state reset on RTL and netlist, banned cells, bad inputs, and for the ECO the change share) |
| `make signoff-fse`, `make signoff-eco` | one level of the above |
| `make updated-kit` | the updated kit, generated from the installed one into `build/kit_update/` |
| `make eco` | the kit-update ECO on a copy of the routed database, into `build/fse_eco/` |
| `make drop-maps` | pictures of the static drop on each rail from the sign-off run's pin voltages |
| `make views`, `make views-eco` | hand-off views of `fse` and `fse_eco` into `build/views/` (database, GDS, netlists, timing models per corner, abstract, SPEF, SDC) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`.ci/run` installs the host packages and runs `make ci`. A stage reruns when the content of its inputs changes.
