# Reuss-ODC: oscillation detector and gain-margin controller

`odc` guards one link direction of an on-frequency NR repeater against
oscillation. It adds a low-level pseudo-noise probe to the transmit stream,
correlates the echo canceller's residual against the delayed probe over 128
lags to measure the loop isolation, transforms the transmit stream in 64-point
frames to find bins that grow, and from both it steps the external gain word down
and releases it slowly. It is a flat IHP SG13G2 macro for a 138.24 MHz core
clock, with 16 correlator lanes, about 32,000 placed cells and five SRAMs.

![Routed layout](doc/odc_layout.png)

The routed layout above (release 1.2, drawn by `make final-picture` from the
layout of run r17 and scaled to 800 pixels) shows the FFT strips facing each
other in the west half, the averages memory along the north edge, the totals
memories facing each other in the east half above the correlator lanes, and
the vertical TopMetal1 supply straps that are the block's power pins.

## Release 1.2

Release 1.2 is commit cd74ba2 (tag `v1.2`). It recovers power without a change
of function, timing targets, die or pins: the block draws 18.167 mW in the
sign-off power check of the sustained workload at the typical corner, 12.4%
below release 1.1's 20.744 mW, against a goal of at most 18.67 mW (10%
below). `make signoff` on a clean clone of that commit, with an empty build
folder and an empty `HOME`, rebuilt releases 1.0 and 1.1 to their manifests,
built release 1.2, passed every own check and gave SIGNOFF PASS with 31
checks in 56 minutes, the power goal, the frozen comparison with release 1.1
and the record check among them, and
`signoff run signoff/odc.toml --release` on that layout gave SIGNOFF PASS with
the release bars in 13 minutes (run r18). Its views equal
those of run r17, whose records give the figures below. Later commits add
only records and documents.

Changes since release 1.1 (commit 96d7d7a, tag `v1.1`, run r15), each with
its measured saving in run r17:

- RTL: registers that loaded in every cycle are clocked only when their value
  can change, by 16 new fine clock gates (87 in all), which saved 0.90 mW.
  The butterfly takes its products by the twiddles 1 and -j, 94 of the 192
  butterflies of a frame, without the multiplier, whose operands are then held
  at zero (0.31 mW). The function, both latencies (369 cycles, a frame every
  576), the six-cycle butterfly, the one-cycle gain loop, the scan chains and
  both modes are unchanged, and the locked testbench passes.
- Layout: release 1.2 is a new layout of the full flow, no longer an ECO. Its
  clock tree is built with a skew limit of 0.15 ns in place of 0.05 ns, so the
  leaves are driven by small inverters (1.02 mW), and its floorplan keeps
  release 1.1's die and the position of every pin (0.35 mW). The sign-off
  command's frozen check finds no change to ports, pins, pin order or outline
  against release 1.1.
- Views: the LEF equals release 1.1's except for the antenna figures of 190
  pins. The SDC views name other reference registers for the port budgets,
  and the netlist, GDS, SPEF, chain list and timing models are new
  (integration notes, section 8).
- Checks: `make memory-access` holds every SRAM port to the accesses that
  the schedules need, frame by frame, and fails on a read enable held on
  (`make memory-access-bad`). `make power-corners` gives the sustained power
  at the slow and fast corners, `make power-table` the power by class, unit
  and memory port, and `make lef-diff` the LEF's differences from release
  1.1. `make release-1.1` rebuilds releases 1.0 and 1.1 to their manifests.
- Equivalence: the proof of a full-flow netlist against the RTL is guided by
  the synthesis' word-sum and bit-cell stages alone, which decides the growth
  unit's two rise-test compare points (`u_growth.rise_any`,
  `u_growth.rise_collect`) that the whole ladder of stages left open within
  the budget of 1,200 s. Release 1.2's routed netlist is proved equal to the
  RTL in about a minute, and CI proves it.

Table 1 gives the sustained power of one instance at each corner. The chip
places two instances.

| Corner | Release 1.2 | Release 1.1 |
|---|---|---|
| slow, 1.08 V, 125 C | 15.40 mW | 17.44 mW |
| typical, 1.2 V, 25 C | 18.17 mW | 20.74 mW |
| fast, 1.32 V, -40 C | 22.66 mW | 25.85 mW |

## Targets and results

The table compares the specification's targets with sign-off runs r17 and r18
and with the project's own checks of the same layout.

| Target | Specification | Result (runs r17, r18) | Status |
|---|---|---|---|
| Sustained power, typical corner | at most 18.67 mW (release 1.1 less 10%) | 18.167 mW; slow corner 15.40 mW, fast 22.66 mW | met |
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.2338 ns (138.24 MHz) | setup slack +0.571 ns, extracted | met |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.065 ns at the fast corner | met |
| Scan shift, both clocks | 40 ns | setup +18.98 ns, hold +0.065 ns | met |
| Port budgets, west, east, south, north, register port | 2.9, 3.6, 2.9, 3.3, 20 ns | held by the sign-off timing checks; port skew 0.075 ns | met |
| Clock tree | (flow's own skew limit 0.15 ns) | insertion 1.90 ns over the flops at the slow corner, spread 0.20 ns over the flops | met |
| Last sample of a frame to `gain_load` | at most 400 cycles | 369 cycles in every testbench run | met |
| Frame interval in the sustained workload | 576 cycles | 576 cycles | met |
| Butterfly read to write-back | six cycles | six, held by an assertion in every run | met |
| Placed cells | about 32,000 (estimate) | 33,523 standard cells (4.8% over), at 16 lanes | near the estimate |
| Outline | 1.5:1, 52% starting utilization, die area at most 1,620,000 um2 | release 1.1's die, 1549.9 x 1039.5 um, 1,611,142 um2; 52.6% at the start | met |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held by the sign-off routing check and the view read-back | met |
| Static IR drop | 3% per rail, 1% of it the block's | 0.067% (VDD and VSS) at the chip strap crossings | met |
| Idle power | at most 14% of full load, 90% of flops gated | 3.88%, 99.46% (`make idle-power`) | met |
| DRC, LVS and antennas | kit decks, no waiver | clean, and no violation of the antenna deck without diode credit | met |
| Register read under a core reset | whole words only (review finding R16) | `make port-reset` passes, 9,612 trials through the capture cycle | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes | built by `make views`, read back by `make check-views`: model figures within 3.4 ps of the block's own timing | met |
| Equivalence of the routed netlist and the RTL | proved, every compare point decided | equivalent in 63 s (`make equiv-final`), the placed netlist in 120 s (`make equiv`) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, and with the release bars | met |

## What is closed and what is open

The RTL changed for release 1.2 only to save power, each change with its
reason in the power table of run r16 and its measured saving in run r17. Any
further change needs a reason from a report, a review finding or a failing
test, named in its commit.

Closed: the specification and interface document, the bit-exact reference
model, the full-size RTL at 16 lanes, the self-checking testbench (twelve
runs, all passing, compared with the model; 26 of 30 and 20 of 20 mutants
caught by the sign-off command, 99.8% line and 98.3% branch coverage), the
design review's findings R1 to R16, constraints for both modes, the flow from
synthesis to GDS with scan chains, clock tree, routing and the hand-off views,
the functional ECO stage of release 1.1, and the power goal of release 1.2.
The sign-off command passes every check, with the outline and power goals and
the frozen comparison with release 1.1, and the project's own checks pass:
the view read-back, the four-state reset run, the register port reset check,
the idle clock-gate check, the memory access check, the long margin run at
N*W of 8,192, 32,768 and 65,536, the scan shift through all eight chains, the
idle-power ratio, the strict antenna deck and the rebuild of releases 1.0 and
1.1 to their manifests. The testbench under `tb/`, `tests/cases/` and `model/`
is unchanged since commit 70cec66, and the sign-off command's lock check
passes.

Open, each with its reason in the run records and the integration notes:

- Of the four mutants that the sign-off bench leaves, two hold a coarse clock
  gate's busy term at 1 and fail `make gate-check`, and one holds the second
  FFT memory's read enable at 1 and fails `make memory-access`. The fourth,
  `u_fft.bin_index` without a reset, survives every check. It is read only
  with its valid, which is set only on an edge that loads it, so no test can
  catch it (run r13).
- The SRAMs' power is an estimate, because the power check weighs the
  conditions of a memory's internal power as independent of one another.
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
- The sign-off command checks no density, and its release run leaves out the
  kit's extra DRC rules for a block of over 10,000 cells. The whole sign-off
  run of `make signoff` ran them, 862 rules in all, with no violation
  (run r18).
- The output-port slack difference between the sign-off command and the
  project's path report (integration notes, section 4) was measured on
  release 1.1's tree and not again on release 1.2's.
- On a faulty netlist the equivalence proof names the changed gate but ends
  with no answer (exit 2) rather than a verdict of not equivalent, since it
  finds no run from power-up that reaches the difference without a named
  reset. The flow counts it as a failure (run r18).
- The locked testbench prints BENCH PASS even when an assertion of the RTL
  fails in the same run. With the mutant that holds
  `u_corr.u_iso.stage_valid_q[3]` at 1 in the estimator's busy term, the
  assertion `swap_after_estimate` fails six times in the sustained workload
  and the four-state simulator exits 1, but the pass line is printed, and the
  sign-off bench leaves that mutant alive. The project's own targets fail on
  the simulator's exit, and `make gate-check` catches the mutant. The
  testbench is locked, so this is listed in `signoff/pending` and not
  mended.
- Three power attempts that were left out (run r17) were measured in build
  folders that were not kept, so their figures cannot be read again.

No check of the sign-off is pending. `signoff/pending` holds one row of the
project's own, the testbench's pass line above.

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
times the block and what changed for the chip in release 1.2, and the
release run's record lists the manifest.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, a four-state simulation of the outputs after reset, the register port
reset check (`make port-reset`), the idle clock-gate check
(`make gate-check`), the memory access check and its failing copy
(`make memory-access`, `make memory-access-bad`), synthesis through placement
with scan, the floorplan and scan check, and the early sign-off run on the
placed layout. It then rebuilds releases 1.0 and 1.1 and compares their views
with their manifests (`make release-1.1`), builds release 1.2's layout
(`make layout`), proves its routed netlist equal to the RTL
(`make equiv-final`) and runs the sign-off command's frozen check against
release 1.1 (`make frozen`).

Each release is built from this tree, with its own RTL kept under `release/`.
Release 1.1's sources are in `release/1.1/rtl`, listed in
`release/1.1/files.txt`, and release 1.0's are the same with the three files
of `release/1.0/rtl` in their place. Both also keep the clock tree's skew
limit that they were built with (`release/1.0/flow_settings.tcl`).
`make release-1.0` runs the full flow from synthesis to GDS and views with
release 1.0's RTL in `build/odc_1.0`, and fails unless every view equals
`release/1.0/manifest.txt` in size and digest. `make release-1.1` then
synthesizes release 1.1's RTL in `build/odc_1.1`, makes the ECO on release
1.0's routed database and netlist there, and builds the views of its result,
which must equal `release/1.1/manifest.txt`.

`make signoff` builds release 1.2: it rebuilds both earlier releases that
way, runs the full flow on the current RTL in `build/odc` with release 1.1's
die and pins (`flow/interface_1_1.tcl`), builds the views, runs the project's
own checks (among them `make check-views`, `make long-margin`,
`make antenna-strict`, `make equiv-final`, `make power-corners` and
`make lef-diff`) and the whole sign-off, and then writes the clock-tree,
worst-path and power reports (`make clock-tree`, `make worst-paths`,
`make power-table`) from the sign-off run's extraction and power check.
`make ir-pitch` repeats the static drop with sparser chip straps, an analysis
apart from the sign-off run. Single stages are `make synth`,
`make floorplan`, `make scan`, `make pdn`, `make place`, `make cts`,
`make grt`, `make drt`, `make gds`, `make views` and `make layout`. Release
1.1's ECO is judged with `signoff run signoff/odc.toml -D layout=eco` once
`make release-1.1` has built it.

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
| `verif/` | memory access check beside the top-level testbench |
| `tests/cases/` | testbench cases generated from the model by `make_cases.py` |
| `constraints/` | constraints of the functional and shift modes |
| `flow/` | layout scripts by stage, the ECO stage, and release 1.1's die and pins |
| `scripts/` | own checks, view read-back, clock-tree, worst-path, power, LEF and supply reports |
| `signoff/` | sign-off configuration, its layout files with the frozen comparison, and the specification's limits |
| `release/` | the RTL, flow settings and view manifests of releases 1.0 and 1.1 |
| `runs/` | run table and run records |
| `tools/` | tool commands, synthesis script and tool notes |
