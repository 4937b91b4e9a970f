# Resiant-FSE

Resiant-FSE (`fse`) is one of the eight statistics engines of a 400G/800G bit-error-rate analyzer. It receives the exact
symbol errors of every RS(544,514) codeword that the pattern checker deals to it, decodes each codeword as a KP4 decoder
would (GF(2^10), t = 15, an inversionless Berlekamp-Massey solver and a Chien search over the 544 positions), reports each
outcome on the east edge and keeps per-index, per-codeword, interval and failed-codeword statistics that software reads over
AXI4-Lite. It is one flat block on ASAP7 at 830.08 MHz, about 51,000 cells and ten SRAM macros.

![Routed fse, M3, M4, M6 and M7](runs/route_layout.png)

*Routed database of the third sign-off run: M3, M4, M6 and M7 with the cell outlines; the memories are the dark
blocks. `runs/final_units.png` shows its registers coloured by unit, `runs/place_units.png` the placed design.*

The design is **not signed off**. The full flow runs from `make` to a routed database and GDS, and the sign-off command
ran in full on it (third sign-off run, `runs/signoff_third.rst`): 27 checks pass and one fails, the static IR drop
(6.25% against 2.5%), which stands in `signoff/pending`. Every own check passes on that database and fails on its bad
input (`doc/checks.rst`).

**RTL freeze**: the RTL is frozen at commit 0539acf, the last commit that changed the design's sources or its bench. The
sign-off runs after it called for no RTL change. With the frozen RTL (51,584 cells, 7,049 um2 of cells, 4,762 um2 of
macros) 46% starting utilization at 1.6:1 gives a core of 202.608 x 126.630 um and a die of 204.768 x 128.790 um
(26,372 um2).

## Targets and results

Figures marked (est.) rest on the memories' typical-only timing views or abstract power and are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Throughput, sustained workload | 42.5 cycles per codeword | 42.5 | third sign-off run, bench `test=workload` | 5e73542 |
| Outcome latency | 116 cycles | 87 | third sign-off run, bench `test=workload` | 5e73542 |
| Bench runs, RTL and both netlists | all pass | 13 of 13, gatesim 20 of 20 | third sign-off run | 5e73542 |
| Line and branch coverage | 90% | 98.4%, 100% | third sign-off run | 5e73542 |
| Mutants caught | 85% of 30, 70% of 20 | 100%, 100% | third sign-off run | 5e73542 |
| Cells at synthesis (P = 16) | about 50,000, at most 1.5 times | 51,584 (49,958 logic) | third sign-off run, size | 5e73542 |
| Setup slack, slow corner, extracted | 0 | +17.9 ps (est.) | third sign-off run | 5e73542 |
| Hold slack, both modes, every corner | 0 | +1.1 ps (est.) | third sign-off run | 5e73542 |
| Clock insertion, `clk` / `axi_clk`, slow corner | 350 ps / 420 ps | 291.7 ps max / 272.9 ps mean | `make check-clocks`, third run | 5e73542 |
| Skew, every corner | 80 ps | 37.1 ps | `make check-clocks`, third run | 5e73542 |
| Clock-pin slew, every corner | 60 ps | 54.6 ps | `make check-clocks`, third run | 5e73542 |
| SLVT share | 25% of cells | 0% | `make check-vt`, third run | 5e73542 |
| Scan flush, 16 chains | all shift | 16 of 16 | `make scan-flush`, third run | 5e73542 |
| Control outputs after reset | none unknown | none | `make xprop` | 5e73542 |
| DRC, LVS, routing | clean | clean (0 violations) | third sign-off run | 5e73542 |
| Static IR drop per rail | 2.5% | 6.25% VDD, 5.99% VSS (est.), **open** | third sign-off run | 5e73542 |
| Power, typical corner, workload | (none) | 84.9 mW, 69.1 mW of it memories (est.) | third sign-off run | 5e73542 |
| Updated kit: setup, hold, slew, banned cells | 0, 0, limits, none | +4.1 ps, +2.2 ps, pass, 0 | `signoff_r10c` run, `make count-banned` | 5e73542 |
| Utilization at routing | (none) | 50.0% | third sign-off run | 5e73542 |
| Core and die outline at 46% | 1.6:1 | 202.608 x 126.630 um core, 204.768 x 128.790 um die | `make floorplan` | 5e73542 |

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
