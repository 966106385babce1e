# Reuss-ODC: oscillation detector and gain-margin controller

`odc` guards one link direction of an on-frequency NR repeater against
oscillation. It adds a low-level pseudo-noise probe to the transmit stream,
correlates the echo canceller's residual against the delayed probe over 128
lags to measure the loop isolation, transforms the transmit stream in 64-point
frames to find bins that grow, and from both it steps the external gain word down
and releases it slowly. It is a flat IHP SG13G2 macro for a 138.24 MHz core
clock, with 16 correlator lanes, about 32,000 placed cells and five SRAMs.

![Routed layout](doc/odc_layout.png)

The routed layout above (release 1.1, drawn by `make final-picture` from the
ECO's database and scaled to 800 pixels) shows the FFT strips facing each
other in the west half, the averages memory along the north edge, the totals
memories facing each other in the east half above the correlator lanes, and
the vertical TopMetal1 supply straps that are the block's power pins.

## Release 1.1

Release 1.1 is commit 96d7d7a (tag `v1.1`). It fixes finding R16 of the design
review, a register read that a core reset could leave partly loaded, with an
RTL change and a functional ECO on the routed, signed-off database of release
1.0, so that the pins, outline, placement, clock tree and routing of
everything else stay as signed off. `make signoff` from a clean clone with an
empty build folder rebuilt release 1.0 to its manifest, made the ECO, built
and read back the views, passed every own check and gave SIGNOFF PASS with 31
checks, the frozen comparison with release 1.0 among them, and
`signoff run signoff/odc.toml --release` on that layout gave SIGNOFF PASS
with the release bars (run r15). `runs/signoff.csv` holds this layout's
figures, which the record check compares with.

Changes since release 1.0 (commit 96574a4, tag `v1.0`, run r14):

- RTL, for R16 alone: the cfg side's acknowledge synchronizer and the core's
  read data register have no reset any more, and the core reset
  synchronizer on `cfg_clk` that only the former used is removed. A core
  reset now leaves `reg_rdata` unchanged or holding the whole data of the
  read in flight, never a mix, and `reg_ack` rises afterwards only for an
  access served after the reset (interface document, sections 3 and 7).
- Layout, by the ECO stage (`make eco`): five tie cells added, four cells
  removed (the two synchronizer flops, their bypass multiplexer and a reset
  buffer left without loads), none resized or moved, 25 nets rerouted, and
  chain 3 two flops shorter. Timing is unchanged to the picosecond.
- Checks: `make port-reset` sweeps a core reset through the read capture
  cycle and holds every load of `reg_rdata` to one whole word; it fails on
  release 1.0 with 64,169 violations. `make antenna-strict` runs the kit's
  antenna deck without diode credit on the GDS, and `make release-1.0`
  rebuilds release 1.0 and compares every view with its manifest.
- Views: the LEF and both SDC views are unchanged. The netlist, GDS, SPEF
  and timing models follow the ECO (integration notes, section 8).

## Targets and results

The table compares the specification's targets with the release run and with
the project's own checks of the same layout.

| Target | Specification | Result (run r15) | Status |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.2338 ns (138.24 MHz) | setup slack +0.606 ns, extracted | met |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.061 ns at the fast corner | met |
| Scan shift, both clocks | 40 ns | setup +19.01 ns, hold +0.061 ns | met |
| Port budgets, west, east, south, north, register port | 2.9, 3.6, 2.9, 3.3, 20 ns | held by the sign-off timing checks; port skew 0.070 ns | met |
| Clock tree | (flow's own skew aim 0.15 ns) | skew 0.131 ns, insertion 1.89 ns at the slow corner, as in release 1.0 | met |
| Last sample of a frame to `gain_load` | at most 400 cycles | 369 cycles in every testbench run | met |
| Frame interval in the sustained workload | 576 cycles | 576 cycles | met |
| Butterfly read to write-back | six cycles | six, held by an assertion in every run | met |
| Placed cells | about 32,000 (estimate) | 32,792 standard cells (2.5% over), at 16 lanes | near the estimate |
| Outline | 1.5:1, 52% starting utilization, die area at most 1,620,000 um2 | die 1549.9 x 1039.5 um, 1,611,142 um2, unchanged from release 1.0 | met |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held by the sign-off routing check and the view read-back | met |
| Static IR drop | 3% per rail, 1% of it the block's | 0.061% (VDD), 0.050% (VSS) at the chip strap crossings | met |
| Idle power | at most 14% of full load, 90% of flops gated | 3.13%, 99.46% (`make idle-power`) | met |
| DRC, LVS and antennas | kit decks, no waiver | clean, and no violation of the antenna deck without diode credit | met |
| Register read under a core reset | whole words only (review finding R16) | `make port-reset` passes, 9,612 trials through the capture cycle | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes | built by `make views`, read back by `make check-views`: model figures within 2.1 ps of the block's own timing | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, and with the release bars | met |

## What is closed and what is open

The RTL is frozen. Its only change since commit 7bb70eb is the fix of R16,
and any further change needs a reason from a report, a review finding or a
failing test, named in its commit.

Closed: the specification and interface document, the bit-exact reference
model, the full-size RTL at 16 lanes, the self-checking testbench (twelve
runs, all passing, compared with the model; 27 of 30 and 18 of 20 mutants
caught, 99.9% line and 99.0% branch coverage), the design review's findings R1
to R16, constraints for both modes, the flow from synthesis to GDS with scan
chains, clock tree, routing and the hand-off views, and the functional ECO
stage. The sign-off command passes every check, with the outline goal, the
frozen comparison and the release bars, and the project's own checks pass:
the view read-back, the four-state reset run, the register port reset check,
the idle clock-gate check, the long margin run at N*W of 8,192, 32,768 and
65,536, the scan shift through all eight chains, the idle-power ratio, the
strict antenna deck and the rebuild of release 1.0 to its manifest.
The difference of 0.05 to 0.16 ns between the sign-off command's and the
project's output-port slack was traced to how each timer takes the budget's
reference clock (integration notes, section 4). The testbench's reset runs
now pass in the team's simulator as well, since each reset takes a copy of
its own record before its process starts.

Open, each with its reason in the run records and the integration notes:

- One mutant survives every check, `u_fft.bin_index` without a reset. It is
  read only with its valid, which is set only on an edge that loads it, so no
  test can catch it (run r13). Four clock-gate mutants that the sign-off
  bench leaves are caught by `make gate-check`.
- The SRAMs' fast timing view is at -55 C in place of -40 C, the SRAMs are
  black boxes in DRC, LVS and the antenna decks, and the corner SPEF views
  are the nominal extraction scaled.
- The timing models cover the functional mode alone; the chip times scan
  shift with the netlist, SPEF and shift SDC views.
- A residual case of R16 found by reasoning, not by simulation: a core reset
  that falls within a few tens of picoseconds of the `core_clk` edge that
  loads the core's read data can tear that word, since the reset cuts its
  gate enable there, and can leave a runt pulse on the acknowledge level
  before the reset clears it. Only if the cfg side's synchronizer catches
  that runt does it take the torn word, without `reg_ack`. Zero-delay
  simulation cannot show it, and no change was made for it.
- The kit's extra DRC rules and density check are not run by the sign-off
  command for a block of over 10,000 cells.
- `make equiv`, the proof of a full-flow placement of the current RTL
  against the RTL, is inconclusive: two compare points of the growth unit's
  rise test (`u_growth.rise_any`, `u_growth.rise_collect`, about 6,400 gates
  each) are not decided within its 1,200 s budget. That netlist is not the
  release. The release's ECO netlist is proved equal to the RTL by
  `make equiv-final` in seconds, and the sign-off command proves it equal to
  the current RTL's synthesis. CI runs `make equiv-final` in place of
  `make equiv`.

No item of the sign-off is pending.

## Hand-off views

`make views` builds every view from the routed database into
`build/odc/views`: the GDS merged with the SRAM layouts, the abstract LEF,
Liberty models at the slow, typical and fast corners (each written with its
corner alone loaded), the netlist with its scan chains and a list of the
chains, SPEF for each corner, SDC for the `func` and `shift` modes, and a
manifest with each file's size and checksum. `make check-views` reads each
view back in a session of its own and compares the models with the block's
own timing; `make check-views-bad` shows it failing on faulty copies. The
integration notes (`doc/integration.rst`) tell how the chip integrates and
times the block, and the release run's record (`runs/r15_release_1_1.rst`)
lists the manifest.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's design, testbench, coverage and mutant checks,
a four-state simulation of the outputs after reset, the register port reset
check (`make port-reset`), the idle clock-gate check (`make gate-check`),
synthesis through placement with scan, the floorplan and scan check, and the
early sign-off run on the placed layout. It then rebuilds release 1.0 and
compares its views with the release's manifest (`make release-1.0`), makes
the ECO of release 1.1, runs the sign-off command's frozen check on it
(`make eco-frozen`) and proves the ECO's netlist equal to the RTL
(`make equiv-final`).

Each release is built from this tree, with its own RTL kept under `release/`.
Release 1.1's sources are in `release/1.1/rtl`, listed in
`release/1.1/files.txt`, and release 1.0's are the same with the three files
of `release/1.0/rtl` in their place. `make release-1.0` runs the full flow
from synthesis to GDS and views with release 1.0's RTL in `build/odc_1.0`, and
fails unless every view equals `release/1.0/manifest.txt` in size and digest.
`make release-1.1` then synthesizes release 1.1's RTL in `build/odc_1.1`,
makes the ECO on release 1.0's routed database and netlist there, and builds
the views of its result, which must equal `release/1.1/manifest.txt`. That
manifest is a copy of the one that run r15 wrote for the views of release 1.1,
built from a clean clone of commit 96d7d7a. `make signoff` rebuilds both
releases that way, and then runs the whole sign-off on the layout in
`build/odc` that `FINAL` names (the ECO in `build/odc/eco` unless set), with
the project's own checks, `make check-views`, `make long-margin` and
`make antenna-strict` among them, and then writes the clock-tree and
worst-path reports (`make clock-tree`, `make worst-paths`) on the sign-off
run's extraction. It took 40 minutes on 8 cores in run r15. `make ir-pitch`
repeats the static drop with sparser chip straps, an analysis apart from the
sign-off run. Single stages are `make synth`, `make floorplan`, `make scan`,
`make pdn`, `make place`, `make cts`, `make grt`, `make drt`, `make eco`,
`make gds`, `make views` and `make layout`. A full-flow layout of the current
RTL is built with `FINAL=build/odc/final` and judged with
`signoff run signoff/odc.toml -D layout=flow`.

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
| `tb/` | top-level testbench, four-state reset, register port reset, clock-gate and scan checks |
| `tests/cases/` | testbench cases generated from the model by `make_cases.py` |
| `constraints/` | constraints of the functional and shift modes |
| `flow/` | layout scripts by stage, and the ECO stage |
| `scripts/` | own checks, view read-back, clock-tree, worst-path and supply reports |
| `signoff/` | sign-off configuration, its layout files with the frozen comparison, and the specification's limits |
| `release/` | release 1.0's versions of the RTL files changed since, and its view manifest |
| `runs/` | run table and run records |
| `tools/` | tool commands, synthesis script and tool notes |
