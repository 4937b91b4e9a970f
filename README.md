# Resiant-FSE

Resiant-FSE (`fse`) is one of the eight statistics engines of a 400G/800G bit-error-rate analyzer. It receives the exact
symbol errors of every RS(544,514) codeword that the pattern checker deals to it, decodes each codeword as a KP4 decoder
would (GF(2^10), t = 15, an inversionless Berlekamp-Massey solver and a Chien search over the 544 positions), reports each
outcome on the east edge and keeps per-index, per-codeword, interval and failed-codeword statistics that software reads over
AXI4-Lite. It is one flat block on ASAP7 at 830.08 MHz, about 51,000 cells and ten SRAM macros.

![Routed fse, M3, M4, M6 and M7](runs/route_layout.png)

*Routed database of the fifth sign-off run: M3, M4, M6 and M7 with the cell outlines; the memories are the dark blocks
under their own M6 and M7 straps. `runs/final_units.png` shows its registers coloured by unit.*

**`fse` is signed off.** `make signoff` in a fresh clone of commit b95cf90, with an empty build folder, rebuilt the block
from synthesis to GDS and gave SIGNOFF PASS for `fse` (27 checks passed, none pending), and every own script passed
(fifth sign-off run, `runs/signoff_fifth.rst`). The static drop, the one miss of the third run, fell from 6.25% to 0.91%
with a power grid designed for the memories' current (`runs/power_grid.rst`, specification section Power grid).

The kit-update ECO (`fse_eco`) and release 1.0 are the open work; the section Kit update below says where they stand.

**RTL freeze**: the RTL is frozen at commit 0539acf. No sign-off run since has called for an RTL change; later commits
changed the bench, the flow and the documents. With the frozen RTL (51,584 cells, 7,049 um2 of cells, 4,762 um2 of
macros) 46% starting utilization at 1.6:1 gives a core of 202.608 x 126.630 um and a die of 204.768 x 128.790 um
(26,372 um2).

## Targets and results

Figures marked (est.) rest on the memories' typical-only timing views or abstract power and are estimates. Every figure
of the `fse` rows comes from the fifth sign-off run at commit b95cf90.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained workload | 42.5 cycles per codeword | 42.5 | bench `test=workload` |
| Outcome latency | 116 cycles | 87 | bench `test=workload` |
| Bench runs, RTL and both netlists | all pass | 14 of 14, gatesim 22 of 22 | bench, gatesim |
| Line and branch coverage | 90% | 98.4%, 100% | coverage |
| Mutants caught, general and control | 85%, 70% | 100%, 95% (one survivor, `tb/README.rst`) | mutants |
| Cells at synthesis (P = 16) | about 50,000, at most 1.5 times | 51,584 (49,958 logic) | size |
| Setup slack, slow corner, extracted | 0 | +14.9 ps (est.) | slack |
| Hold slack, both modes, every corner | 0 | +5.8 ps (est.) | slack |
| Clock insertion, `clk` / `axi_clk`, slow corner | 350 ps / 420 ps | 293.0 ps max / 280.8 ps max | `make check-clocks` |
| Skew, every corner | 80 ps | 36.8 ps | `make check-clocks` |
| Clock-pin slew, every corner | 60 ps | 53.9 ps | `make check-clocks` |
| Data-pin slew, slow corner | 320 ps | within the limit | electrical |
| SLVT share | 25% of cells | 0% | `make check-vt` |
| Scan flush, 16 chains | all shift | 16 of 16 | `make scan-flush` |
| Control outputs after reset | none unknown | none | `make xprop` |
| DRC, LVS, routing | clean | clean (0 violations) | drc, lvs, routing |
| Static IR drop per rail | 2.5% | 0.88% VDD, 0.91% VSS (est.) | ir |
| Power, typical corner, workload | (none) | 85.0 mW, 69.1 mW of it memories (est.) | power |
| Die area, fixed at RTL freeze | 26,372.0 to 26,372.2 um2 | 26,372.07 um2 | goals |
| Updated kit on the `fse` database: setup, hold, banned cells | 0, 0, none | +1.2 ps, +6.4 ps, 0 | `signoff_kit` run, `make count-banned` |
| Utilization at routing | (none) | 50.2% | placement |

The figures of the physical runs and their records are in `runs/`.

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
| `scripts/` | own checks (floorplan and scan targets, clocks, Vt share, four-state simulation, updated kit) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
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
| `make signoff` | the whole flow to GDS, the full sign-off run, then the own checks (clocks, Vt, scan flush, four-state reset, banned cells, bad inputs) |
| `make updated-kit` | the updated kit, generated from the installed one into `build/kit_update/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`.ci/run` installs the host packages and runs `make ci`. A stage reruns when the content of its inputs changes.
