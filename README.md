# Reuss-ODC: oscillation detector and gain-margin controller

`odc` guards one link direction of an on-frequency NR repeater against
oscillation. It adds a low-level pseudo-noise probe to the transmit stream,
correlates the echo canceller's residual against the delayed probe over 128
lags to measure the loop isolation, transforms the transmit stream in 64-point
frames to find bins that grow, and from both it steps the external gain word down
and releases it slowly. It is a flat IHP SG13G2 macro for a 138.24 MHz core
clock, with 16 correlator lanes, about 32,000 placed cells and five SRAMs.

![Routed layout](doc/odc_layout.png)

The routed layout above (release 1.3, drawn by `make final-picture` from the
layout of run r19 and scaled to 800 pixels) shows the FFT strips facing each
other in the west half, the averages memory along the north edge, the totals
memories facing each other in the east half above the correlator lanes, and
the vertical TopMetal1 supply straps that are the block's power pins. The
map below (`make spare-picture`, same layout) marks the 45 groups of spare
cells in red.

![Spare cell groups](doc/odc_spares.png)

## Release 1.3

Release 1.3 is commit 355682c (tag `v1.3`). It is a new layout of the full
flow, inside release 1.2's die and pins, with a revision code that tells the
releases apart and with spare cells in the base layers, so that a fault found
after tape-out can be mended in the metal masks alone. `make signoff` on a
clean clone of that commit, with an empty build folder and an empty `HOME`,
rebuilt releases 1.0, 1.1 and 1.2 to their manifests, built release 1.3,
passed every own check and gave SIGNOFF PASS with 31 checks in 74 minutes
beside other runs on the machine, the power goal, the frozen comparison with
release 1.2 and the record check among them (run r19). `signoff run signoff/odc.toml
--release` on that layout gave SIGNOFF PASS with the release bars (run r19).
The metal-only ECO stage was shown on a test change that is not released
(run r20). Later commits add that stage, its base-layer check, records and
documents, and change neither release 1.3's layout nor its views.

Changes since release 1.2 (commit cd74ba2, tag `v1.2`, run r18):

- Revision code (review finding R17). The ID register's version field reads
  0x13 in release 1.3. Releases 1.0, 1.1 and 1.2 all read 0x01, although 1.1
  changed what a read returns under a core reset. Each version bit comes from
  a pair of tie cells, one connected and the other beside it, that synthesis
  and layout keep, so a metal-only change can set any bit either way.
- Spare cells. 45 groups of 15 spare cells (inverters, NAND2, NOR2, XOR2,
  XNOR2, MUX2, AND-OR, AND-OR-invert, a buffer of drive 4, two flops and
  their clock gate), 675 cells or 1.97% of the standard cells, with their
  inputs tied and outputs open. They stand on a grid over the core and
  wherever registers lay more than 130 um from every group. One group serves
  the register port's `cfg_clk` logic. Every unit's registers lie within
  139 um of a group of their clock. The spare flops hang behind their
  group's clock gate, whose enable is tied low, and are in no scan chain.
  `make spare-check` holds all of this on the routed netlist and fails on a
  removed, a resized and an untied spare (`make spare-check-bad`).
- Metal-only ECO stage. `make eco-metal` takes release 1.3's routed database
  and a patch of the RTL, finds the smallest new logic over the routed
  netlist's own nets, maps it onto spare and tie cells, applies it as
  connections alone and routes the touched nets again, keeping every
  instance's master, place and orientation. `make eco-metal-base` compares
  every layer below Metal1 and every cell's own geometry with release 1.3's
  GDS and fails on a moved and on a swapped cell. On the test change
  (`eco/test_change`, a sticky status flag and version code 0x14) the stage
  used one spare flop, three spare gates and three tie moves. The routed
  netlist was proved equal to the patched RTL in two steps, the patched
  synthesis against the RTL and the routed netlist against that synthesis
  (the sign-off command's equiv check), and the sign-off command's frozen
  comparison with placement kept, DRC, LVS, antennas and timing passed
  (run r20).
- Clock tree. The tree builder is held to the cells of release 1.2's tree,
  since it otherwise kept release 1.3's tree to buffers alone, for 1.1 mW
  more. The insertion delay is 1.650 ns over the flops at the slow corner,
  0.25 ns shorter than release 1.2's.
- Testbench. The testbench, cases and model expect the new ID word, and the
  model checks it at 8, 16 and 32 lanes. The four-state simulator now stops
  at the first failed assertion, so a failed RTL assertion fails the run
  with no BENCH PASS line (`make bench-assert-bad`), and the pending row for
  that fault is gone. Every change made a check stricter or follows R17.
- Equivalence. With both resets named, the proof decides a netlist with one
  gate changed before the register port's read data as not equivalent in
  37 s and names the compare point (`make equiv-fault`).

Spare cells cost 0.35 mW of the sustained power and 0.44 mW when idle,
nearly all in the branches of the clock tree that reach their gates. Table 1
gives the sustained power of one instance at each corner.

| Corner | Release 1.3 | Release 1.2 |
|---|---|---|
| slow, 1.08 V, 125 C | 15.68 mW | 15.40 mW |
| typical, 1.2 V, 25 C | 18.52 mW | 18.17 mW |
| fast, 1.32 V, -40 C | 23.07 mW | 22.66 mW |
| idle, typical | 0.82 mW | 0.38 mW |

## Targets and results

The table compares the specification's targets with sign-off run r19 and
with the project's own checks of the same layout.

| Target | Specification | Result (run r19) | Status |
|---|---|---|---|
| Sustained power, typical corner | at most 18.67 mW (release 1.1 less 10%) | 18.516 mW; slow corner 15.68 mW, fast 23.07 mW | met |
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.2338 ns (138.24 MHz) | setup slack +0.528 ns, extracted | met |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.055 ns at the fast corner | met |
| Scan shift, both clocks | 40 ns | setup +19.01 ns, hold +0.055 ns | met |
| Port budgets, west, east, south, north, register port | 2.9, 3.6, 2.9, 3.3, 20 ns | held by the sign-off timing checks; port skew 0.084 ns | met |
| Clock tree | (flow's own skew limit 0.15 ns) | insertion 1.650 ns over the flops at the slow corner, spread 0.239 ns over the flops | met |
| Last sample of a frame to `gain_load` | at most 400 cycles | 369 cycles in every testbench run | met |
| Frame interval in the sustained workload | 576 cycles | 576 cycles | met |
| Butterfly read to write-back | six cycles | six, held by an assertion in every run | met |
| Gain loop | one cycle | `gain_word` to `gain_word` in one cycle, in the worst-path report | met |
| Placed cells | about 32,000 (estimate) | 34,287 standard cells, of them 675 spares and their 225 ties; 33,387 without them (4.3% over) | near the estimate |
| Spare cells | (release 1.3) at least 1% of the standard cells, groups near every unit | 675 (1.97%), every unit's registers within 139 um of a group | met |
| Outline | 1.5:1, 52% starting utilization, die area at most 1,620,000 um2 | release 1.2's die, 1549.9 x 1039.5 um, 1,611,142 um2; 52.6% at the start | met |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held by the sign-off routing check and the view read-back | met |
| Static IR drop | 3% per rail, 1% of it the block's | 0.073% (VDD and VSS) at the chip strap crossings | met |
| Idle power | at most 14% of full load, 90% of flops gated | 8.11%, 99.47% (`make idle-power`) | met |
| DRC, LVS and antennas | kit decks, no waiver | clean, and no violation of the antenna deck without diode credit | met |
| Register read under a core reset | whole words only (review finding R16) | `make port-reset` passes | met |
| Revision code | (review finding R17) a code for each release | 0x13, from tie pairs that metal alone can set | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes | built by `make views`, read back by `make check-views`: model figures within 3.1 ps of the block's own timing | met |
| Equivalence of the routed netlist and the RTL | proved, every compare point decided | equivalent (`make equiv-final`), also in CI | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, and with the release bars | met |

## What is closed and what is open

Closed: the specification and interface document, the bit-exact reference
model, the full-size RTL at 16 lanes, the self-checking testbench (twelve
runs, all passing, compared with the model; 26 of 30 and 19 of 20 mutants
caught by the sign-off command, 99.8% line and 98.3% branch coverage), the
design review's findings R1 to R17, constraints for both modes, the flow from
synthesis to GDS with scan chains, clock tree, spare cells, routing and the
hand-off views, the functional ECO stage of release 1.1, the power goal of
release 1.2, and the metal-only ECO stage with its base-layer check. The
sign-off command passes every check, with the outline and power goals and
the frozen comparison with release 1.2, and the project's own checks pass:
the view read-back, the four-state reset run, the register port reset check,
the idle clock-gate check, the memory access check, the failed-assertion
run, the long margin run at N*W of 8,192, 32,768 and 65,536, the scan shift
through all eight chains, the idle-power ratio, the strict antenna deck, the
spare check and the rebuild of releases 1.0, 1.1 and 1.2 to their manifests.
`signoff/pending` is gone, since nothing is pending.

Open, each with its reason in the run records and the integration notes:

- Of the five mutants that the sign-off bench leaves, three hold a coarse
  clock gate's busy term or enable at 1 and fail `make gate-check`, and one
  holds the second FFT memory's read enable at 1 and fails
  `make memory-access`. None of them changes a port: the outputs of all
  twelve runs, unknown bits included, are the same as the RTL's, so no bench
  test can catch them, and the bench may not look inside the design. The
  fifth, `u_fft.bin_index` without a reset, survives every check. It is read
  only with its valid, which is set only on an edge that loads it (run r13).
- On a netlist with one gate changed deep in the growth unit's rise test
  (release 1.2's `_47573_`), the equivalence proof with both resets named
  still names the gate but ends with no answer (exit 2) after 1,036 s: no run
  from reset reaches the difference within its search. The flow counts that
  as a failure.
- The spare clock gates hang on the ungated tree. That costs 0.35 mW at full
  load and doubles the idle power, to 8.11% of full load against the 14%
  limit. Hung behind the units' coarse gates they would cost nothing when
  idle, but a spare flop would then clock only while its unit's gate is open.
- A flop that a metal-only fix takes into use is in no scan chain.
- The metal-only ECO test layout's routed netlist is proved equal to the
  patched RTL only through the patched synthesis. Proved in one step, the
  growth unit's two rise-test compare points stay open at the budget, with
  the stages of either synthesis or of both as hints, up to 2,400 s (run
  r20).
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
  run of `make signoff` ran them with no violation (run r19).
- Three power attempts that were left out in release 1.2 (run r17) were
  measured in build folders that were not kept, so their figures cannot be
  read again.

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
times the block, what changed for the chip in release 1.3 and how a
metal-only fix is made, and the release run's record lists the manifest.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, a four-state simulation of the outputs after reset, the register port
reset check (`make port-reset`), the idle clock-gate check
(`make gate-check`), the memory access check and its failing copy
(`make memory-access`, `make memory-access-bad`), the failed-assertion run
(`make bench-assert-bad`), synthesis through placement with scan, the
floorplan and scan check, and the early sign-off run on the placed layout. It
then rebuilds releases 1.0, 1.1 and 1.2 and compares their views with their
manifests (`make release-1.1`, `make release-1.2`), builds release 1.3's
layout (`make layout`), proves its routed netlist equal to the RTL
(`make equiv-final`), runs the sign-off command's frozen check against
release 1.2 (`make frozen`) and checks the spare cells (`make spare-check`,
`make spare-check-bad`).

Each release is built from this tree, with its own RTL kept under `release/`.
Release 1.2's sources are in `release/1.2/rtl`, listed in
`release/1.2/files.txt`, and release 1.1's in `release/1.1/rtl`, listed in
`release/1.1/files.txt`. Release 1.0's are release 1.1's with the three files
of `release/1.0/rtl` in their place. Each keeps the flow settings that it was
built with (`release/1.0/flow_settings.tcl` for 1.0 and 1.1,
`release/1.2/flow_settings.tcl` for 1.2, which turn the spare cells off).
`make release-1.0` runs the full flow from synthesis to GDS and views with
release 1.0's RTL in `build/odc_1.0`, and fails unless every view equals
`release/1.0/manifest.txt` in size and digest. `make release-1.1` then
synthesizes release 1.1's RTL in `build/odc_1.1`, makes the ECO on release
1.0's routed database and netlist there, and builds the views of its result,
which must equal `release/1.1/manifest.txt`. `make release-1.2` runs the full
flow with release 1.2's RTL in `build/odc_1.2`, whose views must equal
`release/1.2/manifest.txt`.

`make signoff` builds release 1.3: it rebuilds the three earlier releases
that way, runs the full flow on the current RTL in `build/odc` with release
1.2's die and pins (`flow/interface_1_1.tcl`, which release 1.2 took from
release 1.1), builds the views, runs the project's own checks (among them
`make check-views`, `make long-margin`, `make antenna-strict`,
`make equiv-final`, `make power-corners`, `make lef-diff` and
`make spare-check`) and the whole sign-off, and then writes the clock-tree,
worst-path, power and output-port slack reports (`make clock-tree`,
`make worst-paths`, `make power-table`, `make port-slack`) from the sign-off
run's extraction and power check. `make ir-pitch` repeats the static drop
with sparser chip straps, an analysis apart from the sign-off run. Single
stages are `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make cts`, `make grt`, `make drt`, `make gds`, `make views`
and `make layout`. Release 1.1's ECO is judged with
`signoff run signoff/odc.toml -D layout=eco` once `make release-1.1` has
built it.

A metal-only fix on release 1.3 is made with `make eco-metal
ECO_METAL_PATCH=FILE` (by default the stage's test change in
`eco/test_change`, which is not a release) in `build/odc/eco_metal`, and
judged with `make eco-metal-base`, `make eco-metal-equiv` and
`make eco-metal-signoff` (integration notes, section 9.2).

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
| `verif/` | memory access check, and the make rules of the base-layer and faulty-netlist checks |
| `tests/cases/` | testbench cases generated from the model by `make_cases.py` |
| `constraints/` | constraints of the functional and shift modes |
| `flow/` | layout scripts by stage, the spare cells, both ECO stages, and release 1.1's die and pins |
| `scripts/` | own checks, view read-back, the ECO patch finder, clock-tree, worst-path, power, LEF and supply reports |
| `signoff/` | sign-off configuration, its layout files with the frozen comparison, and the specification's limits |
| `release/` | the RTL, flow settings and view manifests of releases 1.0 to 1.2, and release 1.3's manifest |
| `runs/` | run table and run records |
| `eco/` | the metal-only ECO stage's test change, not a release |
| `tools/` | tool commands, synthesis script and tool notes |
