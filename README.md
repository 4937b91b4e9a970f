# Resiant-FSE

Resiant-FSE (`fse`) is one of the eight statistics engines of a 400G/800G bit-error-rate analyzer. It receives the exact
symbol errors of every RS(544,514) codeword that the pattern checker deals to it, decodes each codeword as a KP4 decoder
would (GF(2^10), t = 15, an inversionless Berlekamp-Massey solver and a Chien search over the 544 positions), reports each
outcome on the east edge and keeps per-index, per-codeword, interval and failed-codeword statistics that software reads over
AXI4-Lite. It is one flat block on ASAP7 at 830.08 MHz, about 52,800 cells and ten SRAM macros, each memory clock pin
behind its own clock gate. From release 1.2 the layout carries 49 groups of spare cells and a revision byte that metal can
change, registers that hold in most cycles take their clock through 201 register clock gates, and revision B, the first
metal-only revision, is built as a third level.

![Floorplan of fse: memories, units, pin edges and clock entry](runs/floorplan.png)

*Placed `fse` of the release 1.3 run (`make floorplan-picture`): the ten memories outlined and named, standard cells
coloured by unit, the 49 spare groups framed, the pin edges of each interface and the clock entry at the northeast
corner. Synthesis flattens the hierarchy, so a cell without a unit in its name takes the unit of the named cell that it
feeds, and the colours are an attribution rather than exact hierarchy. The routed layout of the same run is
`runs/route_layout.png`.*

**Release 1.3 is commit aad0b9d, the latest release.** It mends the AXI port, so that a write cut by
`s_axi_aresetn` between the edge at which the port sees it and the edge of its handshake changes no register and starts
no clear, and it changes nothing else at the ports. The RTL change took a new run of every level. `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of that commit, with an empty build folder, rebuilt all three levels in 207
minutes and gave SIGNOFF PASS for each: `fse` on the installed kit (28 checks passed), `fse_eco` on the updated kit (29
passed) and `fse_revb` on the updated kit (29 passed, `frozen` with no change to the base layers). Every own script
passed on each level (release run, `runs/release_1_3.rst`). `signoff run --release` then passed for each configuration
on the same build, and `make views views-eco views-revb` wrote the hand-off views of the three levels. Power over the
workload set's traffic is 58.95 mW (`fse`) and 59.19 mW (`fse_eco`, `fse_revb`) against the goal of 60 mW (estimates).
The locked bench, with the cut writes in run `reset_axi`, passes unchanged on `fse` and `fse_eco`, and revision B's
bench on `fse_revb`. The kit-update ECO and revision B run again on the new layout, so no ECO or metal-change script of
an earlier release is left out of the build.

**Release 1.2 is commit 2d6715a.** It gives the base layout spare cells and a revision byte that
metal can change, gates the clocks of the registers that hold in most cycles, and makes the first metal-only
revision, revision B, as a third level. `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of that commit, with an
empty build folder, rebuilt all three levels in 146 minutes and gave SIGNOFF PASS for each: `fse` on the installed kit
(28 checks passed), its kit-update ECO `fse_eco` on the updated kit (29 passed) and revision B `fse_revb` on the
updated kit (29 passed, `frozen` with no change to the base layers). Every own script passed on each level (release
run, `runs/release_1_2.rst`). `signoff run --release` then passed for each configuration on the same build (lock,
frozen, goals and record included), and `make views views-eco views-revb` wrote the hand-off views of the three levels. Power over the workload set's traffic is 59.05 mW (`fse`) and 59.29 mW (`fse_eco`,
`fse_revb`) against the goal of 60 mW, 49.62 mW for `fse` over the whole workload run (estimates). The locked bench
passes unchanged on `fse` and `fse_eco`, and revision B's bench, with its class 3 run, on `fse_revb`.

**Release 1.1 is commit e4db1b5.** It gates every memory clock pin and changes nothing at the ports. `make signoff` in a
fresh clone of that commit, with an empty build folder, rebuilt both levels and gave SIGNOFF PASS for each: `fse` on the
installed kit (28 checks passed) and its kit-update ECO `fse_eco` on the updated kit (29 passed), and
every own script passed on both (release run, `runs/release_1_1.rst`, 145 minutes). `signoff run --release` then
passed for both configurations on the same build. The block drew 52.8 mW at the typical corner averaged over the whole
workload run, against the goal of 60 mW and 85.0 mW in release 1.0. The same database draws 61.9 mW over the workload
set's traffic alone, the measure of release 1.2.

**Release 1.0 is commit a17f940**, signed off the same way on both levels (`runs/release_1_0.rst`). All four releases
stay buildable from their commits.

What is open, and what was not run, is listed in the section Open items and what was not run.

## Release 1.3: writes cut by an AXI reset

AXI4-Lite takes a write only through its handshake, and a manager drops `AWVALID` and `WVALID` while `s_axi_aresetn` is
low. In release 1.2 a write that the port had seen, with `AWREADY` and `WREADY` raised, still reached `CONTROL`,
`INTERVAL_LENGTH`, `SCRATCH` or `CLEAR` when `s_axi_aresetn` fell before its handshake edge, since the register file
took its enable from the port state alone and only the state machine is reset by `s_axi_aresetn`; a cut write of 2 to
`CLEAR` started a histogram clear. The enable now needs `s_axi_aresetn`, `AWVALID` and `WVALID` at that edge, for every
register and for the clear requests alike (interface specification, sections AXI4-Lite port and Resets). The read path
commits nothing from the port state alone: the request tag is held by `s_axi_aresetn`, the core drops a pending request,
and reads have no side effects.

- The locked bench carries the case in run `reset_axi` (writes to `SCRATCH`, `CONTROL`, `INTERVAL_LENGTH` and `CLEAR` cut
  by an AXI reset, each followed by the configuration read-back, and the histogram checked at the end of the run). It
  fails on the RTL of release 1.2 and passes on the mended RTL, on both netlists and on revision B.
- The revision B patches are made again against the mended RTL and bench and apply without offset or fuzz.
  Synthesis now gives the write term of `CONTROL` byte 0 the other polarity, and `flow/revb.tcl` reads the polarity from
  the flop behind the next-state OA21's other input (specification, section Spare cells and metal-only revisions).
- Every level is laid out and signed off again: the block from synthesis, the kit-update ECO on its routed database, and
  revision B on the ECO's.

Before and after, both from release runs: release 1.2 at 2d6715a (`runs/release_1_2.rst`) and release 1.3 at aad0b9d
(`runs/release_1_3.rst`). Figures marked (est.) rest on the memories' typical-only timing views or abstract power.

| Figure | 1.2 `fse` | 1.3 `fse` | 1.2 `fse_eco` | 1.3 `fse_eco` | 1.2 `fse_revb` | 1.3 `fse_revb` |
|---|---|---|---|---|---|---|
| Cells at synthesis | 52,767 | 52,766 | 52,767 | 52,766 | 52,861 | 52,728 (resynthesis for equivalence) |
| Placed standard cells (spares' share) | 59,060 (1.08%) | 58,369 (1.09%) | 59,060 | 58,369 | 59,060 | 58,369 |
| Standard-cell area, utilization with the memories | 8,388 um2, 51.7% | 8,335 um2, 51.5% | 8,388 um2, 51.7% | 8,335 um2, 51.5% | 8,388 um2, 51.7% | 8,335 um2, 51.5% |
| Setup slack, SS / FF (est.) | +0.9 / +183.9 ps | +24.1 / +260.4 ps | +13.0 / +186.6 ps | +15.3 / +248.9 ps | +12.8 / +186.6 ps | +15.4 / +247.8 ps |
| Hold slack, SS / FF (est.) | +31.0 / +7.8 ps | +26.3 / +7.2 ps | +31.7 / +8.7 ps | +27.5 / +7.8 ps | +31.7 / +8.7 ps | +27.4 / +7.7 ps |
| `clk` / `axi_clk` insertion max, SS | 336.9 / 303.8 ps | 309.5 / 303.0 ps | 341.3 / 306.9 ps | 313.7 / 306.0 ps | 341.3 / 306.7 ps | 313.5 / 306.2 ps |
| Skew, SS | 67.7 ps | 69.9 ps | 69.2 ps | 70.9 ps | 69.2 ps | 70.7 ps |
| Worst clock-tree pin slew, SS | 54.1 ps | 53.0 ps | 56.6 ps | 56.0 ps | 56.6 ps | 56.0 ps |
| Power over the workload set's traffic, TT (est.) | 59.05 mW | 58.95 mW | 59.29 mW | 59.19 mW | 59.29 mW | 59.19 mW |
| Power over the whole workload run, TT (est.) | 49.62 mW | 49.57 mW | 49.76 mW | 49.71 mW | 49.76 mW | 49.71 mW |
| Static drop, worst rail (est.) | 0.54% (3.8 mV) | 0.57% (4.0 mV) | 0.55% (3.8 mV) | 0.58% (4.0 mV) | 0.55% (3.8 mV) | 0.58% (4.0 mV) |
| Standard cells changed against the start | - | - | 0.02% (13 Vt swaps) | 0.01% (5 Vt swaps, no wire changed) | 0 | 0 |
| Spares used, nets changed, layers touched | - | - | - | - | 13 spare cells of 3 groups, 46 pin changes, 13 new nets, 41 nets with new routing | 13 spare cells of 3 groups, 46 pin changes, 13 new nets, 322 nets with new routing (78 routed, markers included); M1 to M7 only, base layers and V7 to M9 unchanged (frozen) |

The whole-run figures come from power-only runs of copies of the configurations without the `[power]` window, in each
release run's build.

## Release 1.2: spare cells and revision B

A production block carries spare cells, so that a late functional change needs new metal masks only. Release 1.2
gives the base layout, revision A, 49 spare groups and a revision byte that metal can change, and makes the first
metal-only revision, revision B, on the kit-update database (specification, section Spare cells and metal-only
revisions; design review M1 to M6 and N1 to N11). The levels are `fse` (revision A with spares, installed kit),
`fse_eco` (its kit-update ECO, updated kit) and `fse_revb` (revision B in metal on `fse_eco`, updated kit), and all
three include the same locked limits.

- A group holds two SDFHx1 scan flops, NAND2, NOR2, AND2, OR2, AOI22, OAI22, XOR2, XNOR2, INV, BUF and a TIELO that ties
  every input low. The spares stage places the groups after global placement on a 20 um grid and beside the register
  file, the outcome registers and the event and interval counters, fixed and do-not-touch; the spare flops are clocked
  from the tree of their area, `axi_clk` beside the register file, and are on no chain. `make spare-report` lists the
  groups and fails on a moved, resized or released spare.
- `ID` bits 7 to 0 come from eight TIEHIx1/TIELOx1 pairs beside the register file, and `CONTROL` bit 1 reads a kept
  TIELOx1, so that a revision can join a new bit to the read multiplexer. Both are RTL changes after freeze with the
  same function at every port; the locked bench passes unchanged on RTL and netlists.
- Revision B (`eco/revb/`, applied to a copy by `make revb-source`) adds `CONTROL` bit 1 `UNDETECTED_CLASS`: with it set,
  a codeword whose syndromes are all zero and that revision A calls miscorrected with nothing corrected leaves with
  `out_class` 3, while every statistic keeps class 1. `ID` reads 0x4653_4502. `make revb` joins 13 spare cells, re-ties
  two revision bits and the `CONTROL` tie, stitches the used flop into chain 15 and routes the changed nets on a copy of
  the `fse_eco` database, with no cell added, removed, resized or moved.
- Sign-off power is averaged from the first to the last end mark of the workload case (`[power]` window, written and
  checked by `scripts/power_window.py`), because the rest of the workload run is a lighter tail that halved the memory
  activity. The SDC now holds the clock path to 60 ps in both modes. The scan flush fails on any flop off every chain
  that is not an unused spare, and the four-state RTL check loads the model of every kit cell in the RTL.
- Register clock gating: the syndrome units' power chains, accumulators and snapshots, the combined syndromes, the
  capture directory and held records, the event counters, the outcome queue and the core response data take their
  clock through 201 ICGx8DC gates behind the clock-gate wrapper, each driving up to 20 flops, with enables that cover
  every cycle in which the register can change, so nothing changes at any port and the locked bench passes unchanged.
  The tree is built with the gated flops on it, and each gate then takes back its flops on the leaf net that clocked
  most of them. Every detailed route guards the gates' clock-pin fingers against V1 (`flow/via_guard.tcl`).
- The kit-update ECO first repairs setup at SS by Vt swaps alone, to a margin of 15 ps, in a stage that keeps every
  wire (`eco_swap`: the resizer chooses the swaps and `flow/eco_swap.tcl` makes them without timer or router), and its
  route stage counts a cell or fill cell that keeps its layout as unchanged (`flow/eco_layout.tcl`). In the fourth
  clean run with the gates the old setup stage's one swap had cost an 88-pin net its wires, and the rerouted net took
  7.8 ps from a reset path (`runs/clean_run_1_2_gated.rst`). Revision B takes the complement of class bit 1 from a spare
  inverter on the port buffer's old input, so that it loads no register net.
- The floorplan text now describes where the placer puts the solver (north-east of the centre) and the Chien array
  (north of the centre), with the data-flow reason; the units are not fenced.

Before and after, both from release runs: release 1.1 at e4db1b5 (`runs/release_1_1.rst`) and release 1.2 at
2d6715a (`runs/release_1_2.rst`). The figures of release 1.2 before the register clock gates, and those of the clean
runs that led to the release, are in `runs/clean_run_1_2_ungated.rst` and `runs/clean_run_1_2_gated.rst`. Figures
marked (est.) rest on the memories' typical-only timing views or abstract power.

| Figure | 1.1 `fse` | 1.2 `fse` | 1.1 `fse_eco` | 1.2 `fse_eco` | 1.2 `fse_revb` |
|---|---|---|---|---|---|
| Cells at synthesis | 51,693 | 52,767 | 51,693 | 52,767 | 52,861 (resynthesis for equivalence) |
| Spare groups, cells, area | - | 49, 637, 94.3 um2 | - | 49, 637, 94.3 um2 | 49 groups, 624 cells unused |
| Placed standard cells (spares' share) | 56,679 | 59,060 (1.08%) | 56,680 | 59,060 (1.08%) | 59,060 |
| Standard-cell area, utilization with the memories | 8,044 um2, 50.4% | 8,388 um2, 51.7% | 8,044 um2, 50.4% | 8,388 um2, 51.7% | 8,388 um2, 51.7% |
| Setup slack, SS / FF (est.) | +21.4 / +248.8 ps | +0.9 / +183.9 ps | +8.4 / +236.9 ps | +13.0 / +186.6 ps | +12.8 / +186.6 ps |
| Hold slack, SS / FF (est.) | +23.9 / +6.0 ps | +31.0 / +7.8 ps | +24.1 / +6.1 ps | +31.7 / +8.7 ps | +31.7 / +8.7 ps |
| `clk` / `axi_clk` insertion max, SS | 282.6 / 285.9 ps | 336.9 / 303.8 ps | 286.4 / 288.6 ps | 341.3 / 306.9 ps | 341.3 / 306.7 ps |
| Skew, SS | 27.1 ps | 67.7 ps | 26.6 ps | 69.2 ps | 69.2 ps |
| Worst clock-tree pin slew, SS | 52.5 ps | 54.1 ps | 53.3 ps | 56.6 ps | 56.6 ps |
| Power over the workload set's traffic, TT (est.) | 61.9 mW | 59.05 mW | 62.2 mW | 59.29 mW | 59.29 mW |
| Power over the whole workload run, TT (est.) | 52.8 mW | 49.62 mW | 53.0 mW | 49.76 mW | 49.76 mW |
| Static drop, worst rail (est.) | 0.49% (3.4 mV) | 0.54% (3.8 mV) | 0.49% (3.5 mV) | 0.55% (3.8 mV) | 0.55% (3.8 mV) |
| Standard cells changed against the start | - | - | 0.005% (1 added, 2 resized) | 0.02% (13 Vt swaps, no wire changed) | 0 |
| Spares used, nets changed, layers touched | - | - | - | - | 13 spare cells of 3 groups, 46 pin changes, 13 new nets, 41 nets with new routing (36 routed, markers included); wires and vias on M1 to M7 only, base layers and V7 to M9 unchanged (frozen) |

The release 1.1 window figures were measured on the release 1.1 database with the release 1.2 configuration; the
release run of 1.1 reported the whole-run figures. The whole-run figures of release 1.2 come from power-only runs of
copies of the configurations without the `[power]` window, in the release run's build.

## Release 1.1: memory clock gating

Release 1.0 spent 35.8 mW of its 85.0 mW on the sixteen memory clock pins, because the memory Liberty charges 1.345 pJ on
every edge of a clock pin whether or not the memory is accessed. Each memory wrapper now holds one clock gate per macro
clock pin, an ICGx8DC behind the clock-gate wrapper, enabled by the enable that the macro samples at that edge and held
open through a core reset and in shift mode (specification, section Memory clock gating; design review G1 to G4). The
clock tree hangs each memory's gates on a BUFx16f of their own, fed in parallel with the tree buffer of the nearest leaf,
splits clock leaves that span more than 40 um and gives long feeding nets a BUFx24 driver (`runs/first_run_1_1.rst`,
`runs/release_1_1_first_try.rst`). The outline, pins, macro places and power grid are those of release 1.0, and the
floorplan now takes the outline as a setting. The locked bench passes unchanged.

Before and after, both from release runs. Figures marked (est.) rest on the memories' typical-only timing views or
abstract power. Own figures come from `make check-clocks`, `make memory-clock-power` and `make memory-clock-arrival`.

| Figure | Release 1.0, `fse` | Release 1.1, `fse` | Release 1.0, `fse_eco` | Release 1.1, `fse_eco` |
|---|---|---|---|---|
| Power, typical corner, workload (est.) | 85.0 mW | 52.8 mW | 85.2 mW | 53.0 mW |
| Memories' share of it (est.) | 69.1 mW | 36.9 mW | 69.1 mW | 36.9 mW |
| Sixteen memory clock pins (est.) | 35.77 mW | 3.57 mW | 35.77 mW | 3.57 mW |
| Static drop, worst rail (est.) | 0.91% (6.4 mV) | 0.49% (3.4 mV) | 0.91% (6.4 mV) | 0.49% (3.5 mV) |
| Setup slack, SS / FF | +14.9 / +212.6 ps | +21.4 / +248.8 ps | +6.3 / +202.1 ps | +8.4 / +236.9 ps |
| Hold slack, SS / FF | +29.4 / +5.8 ps | +23.9 / +6.0 ps | +28.8 / +6.4 ps | +24.1 / +6.1 ps |
| `clk` insertion max, SS | 293.0 ps | 282.6 ps | 296.8 ps | 286.4 ps |
| `axi_clk` insertion max, SS | 280.8 ps | 285.9 ps | 284.4 ps | 288.6 ps |
| Skew, SS | 36.8 ps | 27.1 ps | 37.0 ps | 26.6 ps |
| Worst clock-tree pin slew, SS / TT / FF | 53.9 / 47.9 / 46.0 ps | 52.5 / 47.7 / 47.4 ps | 56.5 / 50.3 / 48.2 ps | 53.3 / 48.3 / 47.5 ps |
| Memory clock pins, late arrival at FF | 176.0 to 194.7 ps | 169.8 to 183.4 ps | - | - |
| Memory clock pin slew, SS | 22.1 to 40.3 ps | 32.0 to 33.4 ps | - | - |
| Cells at synthesis | 51,584 | 51,693 | 51,584 | 51,693 |
| Placed standard cells | 56,360 | 56,679 | 56,360 | 56,680 |
| Standard cells changed by the ECO | - | - | 0.002% (1 of 56,360) | 0.005% (1 added, 2 resized of 56,679) |

Each memory clock pin's power in release 1.1, against 2.24 mW for every pin in release 1.0:

| Memory | Pin | Clocked cycles | Power (mW, est.) |
|---|---|---|---|
| `u_capture.u_memory_a` (fakeram_256x64) | `clk` | 11.6% | 0.263 |
| `u_capture.u_memory_b` (fakeram_256x64) | `clk` | 11.6% | 0.264 |
| `u_counts_a.u_high` (fakeregfile_128x64) | `rclk` | 15.1% | 0.339 |
| `u_counts_a.u_high` (fakeregfile_128x64) | `wclk` | 15.5% | 0.348 |
| `u_counts_a.u_low` (fakeregfile_128x64) | `rclk` | 14.9% | 0.335 |
| `u_counts_a.u_low` (fakeregfile_128x64) | `wclk` | 15.3% | 0.344 |
| `u_counts_a.u_top` (fakeregfile_64x64) | `rclk` | 1.9% | 0.043 |
| `u_counts_a.u_top` (fakeregfile_64x64) | `wclk` | 2.5% | 0.055 |
| `u_counts_b.u_high` (fakeregfile_128x64) | `rclk` | 15.0% | 0.337 |
| `u_counts_b.u_high` (fakeregfile_128x64) | `wclk` | 15.4% | 0.346 |
| `u_counts_b.u_low` (fakeregfile_128x64) | `rclk` | 15.0% | 0.337 |
| `u_counts_b.u_low` (fakeregfile_128x64) | `wclk` | 15.4% | 0.346 |
| `u_counts_b.u_top` (fakeregfile_64x64) | `rclk` | 2.0% | 0.045 |
| `u_counts_b.u_top` (fakeregfile_64x64) | `wclk` | 2.5% | 0.056 |
| `u_histogram.u_memory` (fakeram7_128x64) | `clk` | 3.6% | 0.081 |
| `u_intervals.u_memory` (fakeram_256x128) | `clk` | 1.4% | 0.030 |
| sum of 16 pins | | | 3.57 |

## Targets and results

Every figure comes from the release 1.3 run at commit aad0b9d (`runs/release_1_3.rst`): the `fse` column from its
sign-off of the block on the installed kit, the `fse_eco` column from its sign-off of the ECO database and the
`fse_revb` column from that of revision B, both on the updated kit. The figures of earlier releases are in their run
records and in the before-and-after tables above.

| Target | Limit | `fse`, installed kit | `fse_eco`, updated kit | `fse_revb`, updated kit | Check |
|---|---|---|---|---|---|
| Throughput, sustained workload | 42.5 cycles per codeword | 42.5 | 42.5 | 42.5 | bench `test=workload` |
| Outcome latency: an end mark in cycle e gives its outcome in cycle e + N | N at most 116 | 88 (87 core edges, printed by the bench) | 88 | 88 | bench `test=workload` |
| Bench runs, RTL and netlist | all pass | 14 of 14, gatesim 22 of 22 | 14 of 14, gatesim 22 of 22 | 15 of 15 (class 3 run included), gatesim 24 of 24 | bench, gatesim |
| Line and branch coverage | 90% | 98.5%, 98.3% | 98.5%, 98.3% | 98.5%, 98.3% | coverage |
| Mutants caught, general and control | 85%, 70% | 93.3%, 90% (`tb/README.rst`) | 93.3%, 90% | 93.3%, 90% | mutants |
| Cells at synthesis (P = 16) | 50,000 planned, bound 75,000 | 52,766 (50,969 without buffers and ties) | the same synthesis | 52,728 (50,911), resynthesis of revision B | size |
| Setup slack, slow corner, extracted | 0 | +24.1 ps (est.) | +15.3 ps (est.) | +15.4 ps (est.) | slack |
| Hold slack, both modes, every corner | 0 | +7.2 ps (est.) | +7.8 ps (est.) | +7.7 ps (est.) | slack |
| Clock insertion, `clk` / `axi_clk`, slow corner | 350 ps / 420 ps | 309.5 / 303.0 ps max | 313.7 / 306.0 ps max | 313.5 / 306.2 ps max | `make check-clocks` |
| Skew, every corner | 80 ps | 69.9 ps | 70.9 ps | 70.7 ps | `make check-clocks` |
| Clock-tree pin slew, every corner | 60 ps | 53.0 ps (`u_capture.region_count[160]/CLK`) | 56.0 ps (the same pin) | 56.0 ps | `make check-clocks` |
| Register clock-pin slew, typical corner | 60 ps | 46.1 ps | 48.7 ps | 48.7 ps | clocks |
| Data-pin slew, slow corner | 320 ps | 241.0 ps worst | 248.7 ps worst | 253.0 ps worst | electrical |
| SLVT share | 25% of cells | 0% | 0% | 0% | `make check-vt` |
| Scan flush, 16 chains | all shift | 16 of 16 (5,896 flops) | 16 of 16 | 16 of 16 (5,897 flops) | `make scan-flush` |
| Control outputs after reset, RTL and netlist | none unknown | none, none | none (netlist) | none (netlist) | `make xprop`, `make xprop-netlist` |
| DRC, LVS, routing | clean | clean (0 violations) | clean (0 violations) | clean (0 violations) | drc, lvs, routing |
| Static IR drop per rail | 2.5% | 0.57% worst rail (4.0 mV) (est.) | 0.58% (4.0 mV) (est.) | 0.58% (4.0 mV) (est.) | ir |
| Power, typical corner, workload set's traffic | 60 mW | 58.95 mW (est.) | 59.19 mW (est.) | 59.19 mW (est.) | goals, power |
| Die area, fixed at RTL freeze | 26,372.0 to 26,372.2 um2 | 26,372.07 um2 | 26,372.07 um2 | 26,372.07 um2 | goals |
| Spares, about 1% of standard cells | 49 groups | 637 of 58,369 (1.09%) | kept | 13 used, kept in place | `make spare-report` |
| Banned cells of the updated kit | none | 0 | 0 | 0 | `make count-banned`, layout |
| Standard cells changed against the start | 5% (ECO), 0 (revision B) | - | 0.01% (5 Vt swaps) | 0 | goals, `make eco-share` |
| Logic, ports, clock tree, pins, outline, top mesh kept | kept | - | kept | kept, base layers too | frozen |

The figures of the physical runs and their records are in `runs/`.

## Kit update

The kit release bans every xp33 cell and the SLVT XOR2 and XNOR2 cells and raises wire capacitance on M1 to M7.
`make updated-kit` generates the updated kit from the installed one into `build/kit_update/`, and `make eco` closes the
block on it by a scripted ECO on a copy of the routed database (specification, section Kit update). No functional change
is made, so there is no patch in `eco/`. The routed database of release 1.1 held no banned instance. On the updated kit it missed setup at SS by 0.3 ps in the ECO's own timing, 21.7 ps below its slack on the installed kit. The ECO added one buffer, resized two cells and swapped the pins of one, routed the changed nets incrementally and ended at +8.4 ps of setup in sign-off. Its first incremental route left 11 spacing markers on six nets, among them clock trunk nets, and the second, with those nets rerouted as well, was clean, so the block was not routed again as a whole (`runs/release_1_1.rst`).

In release 1.2 the ECO first repairs setup at SS by Vt swaps alone, to a 15 ps margin, in a stage that keeps every wire:
a Vt twin has the same outline, pins and routing obstructions (`flow/eco_layout.tcl`, all 424 pairs of the kit), the
resizer chooses the swaps and `flow/eco_swap.tcl` makes them in a session without timer or router. In the release run
the routed database of 1.2 missed setup at SS by 13.6 ps on the updated kit in the ECO's own timing; 13 swaps from RVT
to LVT brought it to +13.0 ps, the later stages changed nothing, and the route stage had no net to route, so the ECO
changed no wire. Sign-off read +13.0 ps (`runs/release_1_2.rst`).

In the release run of 1.3 the routed database met setup at SS by 9.1 ps on the updated kit in the ECO's own timing; 5
swaps to LVT brought it to +15.3 ps, the later stages changed nothing and the route stage again had no net to route.
Sign-off read +15.3 ps (`runs/release_1_3.rst`).

## Hand-off views

`make views`, `make views-eco` and `make views-revb` write the routed database, GDS, netlists with and without
supplies, timing models at SS, TT and FF, LEF abstract, SPEF per corner and SDC per mode of each level into
`build/views/`. The integration notes
name each view, the run and kit that it comes from, and what the chip needs from it.

## Open items and what was not run

- The block's setup slack at SS is +24.1 ps in the release run of 1.3 and was +0.9 ps in that of 1.2. The detailed
  route, on eight threads, has not always repeated between runs of one commit (release 1.2 against the fourth clean run
  of 1.2), so the block's setup margin on the installed kit may come out some picoseconds either side. The flow has no
  stage that repairs setup on the routed block; a stage of Vt swaps on the routed database was tried on a working build
  of 1.3 (`runs/release_1_3.rst`) and is not in the tree.
- The ECO's swap stage estimates the swapped cells' nets from placement while it chooses, so it can stop short of its
  15 ps aim: +13.0 ps in release 1.2, +15.3 ps in release 1.3 (`fse_eco`; +15.4 ps for `fse_revb`).
- The write enable's `AWVALID` and `WVALID` terms act only when a manager drops a valid before its handshake with
  `s_axi_aresetn` high, which AXI forbids; the bench never does so, and no bench run covers those two terms. Such a
  write still gets its B response.
- The banned-cell swap of the ECO has never met a banned instance, since the flow bars those cells, so it has not run on
  a real swap. A swap made with the resizer before the global route is loaded stops OpenROAD; whether the banned swap,
  made before the Liberty is read, would do the same has not been tried.
- The routes of the ECO and of revision B stop now and then on a pin without an access point (DRT-1231), on nets that
  they had not touched, and they retry with that pin's net rerouted; each retry costs a route of 5 to 15 minutes. In
  the release runs of 1.2 and 1.3 the ECO routed nothing, and revision B's route met no DRT-1231.
- Power is 58.95 mW (`fse`) and 59.19 mW (`fse_eco`, `fse_revb`) against 60 mW, so the margin is 0.8 to 1.1 mW; the
  memories take 39.9 mW of it (32 mW fixed figures, abstract power).
- Register clock gates lengthen the clock arrival spread of `clk` from 27 ps to 63 to 71 ps at SS (limit 80 ps), since the
  flops behind a gate are clocked one gate delay after the other flops of their leaf.
- The routes of revision B and of the kit-update ECO leave spacing markers on nets that keep their wires, clock nets
  among them, which later tries clear by rerouting the marker nets. Revision B rerouted some untouched nets that way
  (the change record lists the changed nets; the marker nets are in `build/fse_revb/reroute_nets.txt`). In release 1.3
  it took three tries (30, 67 and 78 nets; the second left more markers than the first), and the third moved the wires
  of 322 nets in all. The route allows two tries for markers, so a revision that needed a third would stop the build.
- The run from the register file to the outcome registers is about 45 um in this floorplan, not the 100 to 150 um of
  the plan, so revision B uses no spare buffer.
- OpenSTA does not apply the SDC's clock-path transition limit to a propagated clock, so `report_check_types` does not
  show it; the own clock check holds every tree pin to 60 ps at every corner.
- Mutants that survive are in the logic that holds a memory clock gate open, as argued in `tb/README.rst` (93.3% and
  90% in the release runs of 1.2 and 1.3, with the same four survivors; 93.3% and 85% in release 1.1).
- The flow's shift-mode hold stage frees `scan_en`, so it repairs the functional and scan paths together, a superset of
  the mode. Sign-off times the mode itself.
- Chain 15 steps from registers on the core tree to those behind the AXI clock gate without a lockup latch. Its hold is
  timed in shift mode by sign-off and met; revision B's flop joins its `axi_clk` part.
- The DRC deck ran on 55 of the die's 273 windows, as the tool chooses for a block of this size.
- The memories have typical-only timing views and abstract power, so memory timing, drop and power are estimates.
- The four-state netlist check simulates L and SL cells with their RVT models and no timing. Most `scan_out` bits
  stay unknown after reset in the netlists (design review, F3).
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
| `scripts/` | own checks (floorplan and scan targets, clocks, Vt share, four-state simulation, banned cells, change share, spares, power window), memory clock figures, pictures, updated kit, make includes |
| `eco/revb/` | revision B: patches to the RTL, bench, model and case sets |
| `signoff/` | sign-off configurations of `fse`, `fse_eco` and `fse_revb`, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, together with Yosys (with its built-in
`read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, which is read in place.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants), the flow through global placement, the early constraint check on the placed database, the floorplan and scan check, and the design and bench of revision B |
| `make place` | synthesis, floorplan, power grid, placement and timing repair, with a database after each stage |
| `make gds` | the whole flow to the routed database, GDS and layout picture |
| `make signoff` | three levels: the flow to GDS and the sign-off run of `fse`, beside it the kit-update ECO and revision B, then the sign-off runs of `fse_eco` and `fse_revb`, each followed by the own checks (clocks, Vt, scan flush, four-state reset on RTL and netlist, banned cells, spares, and for `fse` the power window and bad inputs, for the ECO and revision B the change share) |
| `make signoff-fse`, `make signoff-eco`, `make signoff-revb` | one level of the above |
| `make revb-source`, `make revb-synth`, `make revb` | revision B: the patched copy, its synthesis, and the metal-only change on a copy of the ECO database into `build/fse_revb/` |
| `make spare-report` | spare groups, their places and clocks, the groups near each unit and the revision ties of a database |
| `make power-window` | checks that every configuration holds the power window that the bench and case files give |
| `make updated-kit` | the updated kit, generated from the installed one into `build/kit_update/` |
| `make eco` | the kit-update ECO on a copy of the routed database, into `build/fse_eco/` |
| `make memory-clock-power` | each memory clock pin's power in the sign-off power run |
| `make memory-clock-arrival` | clock arrival and slew at each memory clock pin, SS and FF, on the sign-off parasitics |
| `make floorplan-picture` | the README's floorplan picture from the placed database |
| `make drop-maps` | pictures of the static drop on each rail from the sign-off run's pin voltages |
| `make views`, `make views-eco`, `make views-revb` | hand-off views of each level into `build/views/` (database, GDS, netlists, timing models per corner, abstract, SPEF, SDC) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`.ci/run` installs the host packages and runs `make ci`. A stage reruns when the content of its inputs changes.
