# Resiant-FSE

Resiant-FSE (`fse`) is one of the eight statistics engines of a 400G/800G bit-error-rate analyzer. It receives the exact
symbol errors of every RS(544,514) codeword that the pattern checker deals to it, decodes each codeword as a KP4 decoder
would (GF(2^10), t = 15, an inversionless Berlekamp-Massey solver and a Chien search over the 544 positions), reports each
outcome on the east edge and keeps per-index, per-codeword, interval and failed-codeword statistics that software reads over
AXI4-Lite. It is one flat block on ASAP7 at 830.08 MHz, about 51,000 cells and ten SRAM macros.

![Placed fse, registers coloured by unit](runs/place_units.png)

*Placed database, registers coloured by unit (blue syndrome units, red solver, orange Chien search, green count logic,
cyan capture, yellow AXI port), SRAMs in dark grey, other cells in light grey.*

The design is **not signed off**. The RTL, the testbench, the flow through placement and the function checks pass. The clock
tree, routing, GDS and the full sign-off run are in progress, and each open item is listed in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Throughput, sustained workload | 42.5 cycles per codeword | 42.5 | signoff bench, `test=workload` | 0889adc |
| Outcome latency | 116 cycles | 87 | signoff bench, `test=workload` | 0889adc |
| Bench runs | all pass | 10 of 10 | signoff bench | 0889adc |
| Line and branch coverage | 90% | pass | signoff coverage | 6687628 |
| Mutants caught | 26 of 30, 14 of 20 control | pass, 3 survivors listed | signoff mutants | 6687628 |
| Cells at first synthesis (P = 16) | about 50,000 | 51,584 | `make synth` | 0889adc |
| SLVT share | 25% of cells | 0% after placement | `make check-vt` on place.odb | 0889adc |
| Placed setup slack, slow corner | about -60 ps or better | +1.1 ps | `make place` | 0889adc |
| Placed hold slack, slow corner | 0 | +32.0 ps | `make place` | 0889adc |
| Core outline at 46% | 1.6:1 | 202.6 x 126.6 um | `make floorplan` | 0889adc |
| Setup and hold, both modes and corners, extracted | 0 | not yet run | `make signoff` | |
| Skew, insertion (`clk`, `axi_clk`) | 80 ps, 350 ps, 420 ps | not yet run | `make check-clocks` | |
| Static IR drop per rail | 2.5% | not yet run | `make signoff` | |
| DRC, LVS | clean | not yet run | `make signoff` | |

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
| `make signoff` | the whole flow to GDS and the full sign-off run with the own checks |
| `make updated-kit` | the updated kit, generated from the installed one into `build/kit_update/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`.ci/run` installs the host packages and runs `make ci`. A stage reruns when the content of its inputs changes.
