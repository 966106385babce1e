# Reuss-ODC: oscillation detector and gain-margin controller

`odc` guards one link direction of an on-frequency NR repeater against
oscillation. It adds a low-level pseudo-noise probe to the transmit stream,
correlates the echo canceller's residual against the delayed probe over 128
lags to measure the loop isolation, transforms the transmit stream in 64-point
frames to find bins that grow, and from both steps the external gain word down
and releases it slowly. It is a flat IHP SG13G2 macro for a 138.24 MHz core
clock, with 16 correlator lanes, about 32,000 placed cells and five SRAMs.

![Placed layout](doc/odc_placed.png)

The placed layout above shows the FFT strips facing each other in the west
half, the averages memory along the north edge, and the totals memories facing
each other in the east half above the correlator lanes.

## Targets and results

The table compares the specification's targets with the latest results. Flow
figures come from commit 1256db0 (runs r01 and r02 in `runs/`), testbench
figures from `signoff run signoff/odc.toml --only lock,design,bench` at the
same commit.

| Target | Specification | Result | Status |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.2338 ns (138.24 MHz) | placed WNS +0.553 ns, ideal clocks | met at placement |
| Scan shift, both clocks | 40 ns | placed WNS +18.97 ns | met at placement |
| Hold, slow and fast corners | 50 ps uncertainty | -0.549 ns at placement before hold repair; fast corner not timed | open |
| Last sample of a frame to `gain_load` | at most 400 cycles | 369 cycles in every run | met |
| Frame interval in the sustained workload | 576 cycles | 576 cycles | met |
| Butterfly read to write-back | six cycles | six, held by an assertion in every run | met |
| Placed cells | about 32,000 | 31,632 at 16 lanes | met |
| Outline | 1.5:1, 52% starting utilization | core 1529.3 x 1016.8 um, 52.0% | met |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by the floorplan check at placement | met at placement |
| Static IR drop | 3% per rail | not run | open |
| Idle power | at most 14% of full load, 90% of flops gated | not run | open |
| Sign-off | SIGNOFF PASS | no routed layout yet | open |

## What is closed and what is open

Closed: the specification and interface document, the bit-exact reference
model, the full-size RTL, the self-checking testbench (eleven runs, all
passing, compared with the model), constraints for both modes, and the flow
through placement with scan chains, checked against the floorplan targets and
proved equal to the RTL.

Open: the clock tree, routing, extraction and the full sign-off run, hold at
both corners, IR drop, and the idle-power ratio. The margin run reaches N*W up
to 4,096, so the rounding positions above that are not exercised by the
testbench.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's design and testbench checks, a four-state
simulation of the outputs after reset, synthesis through placement with scan,
the floorplan and scan check, an equivalence proof of the placed netlist
against the RTL, and the early sign-off run on the placed layout. Single
stages are `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make timing` and `make picture`.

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
