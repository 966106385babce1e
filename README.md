# Reuss-ODC: oscillation detector and gain-margin controller

`odc` guards one link direction of an on-frequency NR repeater against
oscillation. It adds a low-level pseudo-noise probe to the transmit stream,
correlates the echo canceller's residual against the delayed probe over 128
lags to measure the loop isolation, transforms the transmit stream in 64-point
frames to find bins that grow, and from both steps the external gain word down
and releases it slowly. It is a flat IHP SG13G2 macro for a 138.24 MHz core
clock, with 16 correlator lanes, about 32,000 placed cells and five SRAMs.

![Routed layout](doc/odc_layout.png)

The routed layout above (run r07, drawn by `make final-picture` and scaled to
800 pixels) shows the FFT strips facing each other in the west half, the
averages memory along the north edge, the totals memories facing each other in
the east half above the correlator lanes, and the vertical TopMetal1 supply
straps that are the block's power pins.

## Targets and results

The block is signed off: `signoff run signoff/odc.toml --record` gave SIGNOFF
PASS at commit c2b0813, on a layout rebuilt by `make signoff` from a clean
clone of that commit (run r07 in `runs/`, figures in `runs/signoff.csv`), and
again with the release bars (`--release`) at commit d3d69d5 on the same layout
(run r08). A second `make signoff` from a clean clone at commit 9601b5f,
with two more own checks, gave the same layout and SIGNOFF PASS (run r10). The
table compares the specification's targets with those runs and
with the project's own checks of the same layout.

| Target | Specification | Result (runs r07 and r08) | Status |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.2338 ns (138.24 MHz) | setup slack +0.525 ns, extracted | met |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.057 ns at the fast corner | met |
| Scan shift, both clocks | 40 ns | setup +18.95 ns, hold +0.057 ns | met |
| Port budgets, west, east, south, north, register port | 2.9, 3.6, 2.9, 3.3, 20 ns | held by the sign-off timing checks; port skew 0.100 ns | met |
| Last sample of a frame to `gain_load` | at most 400 cycles | 369 cycles in every testbench run | met |
| Frame interval in the sustained workload | 576 cycles | 576 cycles | met |
| Butterfly read to write-back | six cycles | six, held by an assertion in every run | met |
| Placed cells | about 32,000 (estimate) | 33,292 placed (4% over), 27,532 logic cells, at 16 lanes | near the estimate |
| Outline | 1.5:1, 52% starting utilization | core 1529.8 x 1016.8 um, 52.0% at the floorplan, 59.8% final | met |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held by the sign-off routing check and the floorplan check | met |
| Static IR drop | 3% per rail | 0.056% (VDD), 0.052% (VSS), fed at the chip strap crossings | met |
| Idle power | at most 14% of full load, 90% of flops gated | 3.95%, 99.42% (`make idle-power`) | met |
| DRC and LVS | kit decks, no waiver | clean | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (r07); with the release bars, 30 checks (r08) | met |

## What is closed and what is open

The RTL is frozen at commit 7bb70eb. An RTL change from here needs a reason
from a report, a review finding or a failing test, named in its commit.

Closed: the specification and interface document, the bit-exact reference
model, the full-size RTL at 16 lanes, the self-checking testbench (twelve
runs, all passing, compared with the model; 27 of 30 and 18 of 20 mutants
caught, 99.9% line and 99.0% branch coverage), the design review's findings R1
to R15, constraints for both modes, and the flow from synthesis to GDS with
scan chains, clock tree, routing and the hand-off views (`make views`). The
sign-off command passes every check, and the project's own checks pass: the
four-state reset run, the register port reset check, the idle
clock-gate check, the long margin run at N*W of 8,192, 32,768 and 65,536, the
scan shift through all eight chains, the idle-power ratio and the equivalence
proof of the final netlist.

Open: the sign-off bench reaches N*W of 16 to 4,096 and 16,384 only, and the
longer integrations run in `make long-margin` outside it. Five mutants survive
the sign-off bench because they change only clock-gate enables or an index
that is read only with its valid; `make gate-check` catches the four
clock-gate ones, and `runs/r07_review_cases_and_freeze.rst` lists them all.
After a core reset that falls while a read's data is being taken, `reg_rdata`
may be partly loaded until the next read; it counts only with `reg_ack`
(review finding R16). The timing figures through the SRAMs rest on the kit's
SRAM models, whose fast view is at -55 C in place of -40 C, and the SRAMs are
black boxes in LVS.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's design, testbench, coverage and mutant checks,
a four-state simulation of the outputs after reset, the register port reset
check (`make port-reset`), the idle clock-gate check (`make gate-check`),
synthesis through placement with scan, the floorplan and scan check, an
equivalence proof of the placed netlist against the RTL, and the early
sign-off run on the placed layout. `make signoff` rebuilds everything to GDS
and the hand-off views and runs the whole sign-off with the project's own
checks, `make long-margin` among them; it takes about 45 minutes on 8 cores.
Single stages are `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make cts`, `make grt`, `make drt`, `make final`, `make gds`,
`make views` and `make layout`.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator,
Yosys, KLayout, Python 3, and the `signoff` command, which is the project's
sign-off. The synthesis, place-and-route, simulation and equivalence tools and
their versions are listed in `tools/README.rst`, the only place that names
them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `model/` | bit-exact reference model and its self-check |
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | top-level testbench and the four-state reset check |
| `tests/cases/` | testbench cases generated from the model by `make_cases.py` |
| `constraints/` | constraints of the functional and shift modes |
| `flow/` | layout scripts by stage |
| `scripts/` | floorplan and scan target check |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |
| `tools/` | tool commands, synthesis script and tool notes |
