# Reuss-ODC: oscillation detector and gain-margin controller

`odc` guards one link direction of an on-frequency NR repeater against
oscillation. It adds a low-level pseudo-noise probe to the transmit stream,
correlates the echo canceller's residual against the delayed probe over 128
lags to measure the loop isolation, transforms the transmit stream in 64-point
frames to find bins that grow, and from both it steps the external gain word down
and releases it slowly. A built-in self-test of its five SRAMs runs at the
core clock and is started and read through the register port. It is a flat
IHP SG13G2 macro for a 138.24 MHz core clock, with 16 correlator lanes, about
32,000 placed cells and five SRAMs.

![Routed layout](doc/odc_layout.png)

The routed layout above (release 1.4, drawn by `make final-picture` from the
layout of run r21 and scaled to 800 pixels) shows the FFT strips facing each
other in the west half, the averages memory along the north edge, the totals
memories facing each other in the east half above the correlator lanes, and
the vertical TopMetal1 supply straps that are the block's power pins. The
first map below (`make test-picture`, same layout) marks the registers and
clock gates of the memory test in magenta, and the second (`make
spare-picture`) the 44 groups of spare cells in red.

![Memory test registers](doc/odc_mbist.png)

![Spare cell groups](doc/odc_spares.png)

## Release 1.4

Release 1.4 is commit 11266f2. It is a new layout of the full flow, inside
release 1.3's die and pins, with a built-in self-test of the five SRAMs.
`make signoff` on a clean clone of that commit, with an empty build folder
and an empty `HOME`, rebuilt releases 1.0, 1.1, 1.2 and 1.3 to their
manifests, built release 1.4, passed every own check and gave SIGNOFF PASS
with 30 checks in 80 minutes beside other runs on the machine, the power
goal, the frozen comparison with release 1.3 and the record check among
them; the lock comparison had nothing to compare in the clone's folder (run
r21). `signoff run signoff/odc.toml --release` on that layout in the working
build gave SIGNOFF PASS with 31 checks and the release bars (run r21). The
metal-only ECO stage's test change was made again on release 1.4's routed
database and passed its own sign-off run (run r22). Later commits mend that
stage for release 1.4's spare clock and add records and documents; they
change neither release 1.4's layout nor its views.

Changes since release 1.3 (commit 355682c, run r19):

- Memory test (review findings R18 to R22). A sequencer beside the register
  file and a collar beside each memory run March C- on a solid and a
  checkerboard background, a bit-mask pass on every port and a cross-port
  pass on the two-port strips, through the macros' own BIST pins, at
  138.24 MHz in the functional mode. Registers 0x010 to 0x015 start a test
  with a memory select mask and report busy, done, a refused start, a fail
  bit for each memory, the first failure (memory, port, pass, element,
  address, failing bits) and the test's length. All five memories take
  13,966 core cycles (101.0 us). A start is refused while an enable is set
  or a unit has work in flight. During a test the transmit stream passes
  unchanged, no frame completes and totals and averages read 0 at once. A
  registered test-active level opens the units' coarse gates, the capture
  registers also load on a test read, the wrappers gate the memory enables
  with `scan_en` and `BIST_EN` with `test_mode`, and a core reset drops
  `BIST_EN` two edges after the BIST enables. The interface document,
  section 8, and the specification, section 4.1, give the details, and the
  integration notes, section 10, the chip's register sequence.
- The ID register reads version 0x14.
- Area. Trial synthesis gives the test logic 27,438 um2 (1,859 cells, 272
  flops) against its budget of 30,000 um2, after the four collars' failure
  records were merged into one in the sequencer. The layout starts at 54.4%
  of the core against the specification's 52% for a new outline, since it
  keeps release 1.3's outline.
- Power. The first layout drew 19.093 mW against the goal of 18.67 mW. The
  spare groups' clock gates now hang on the memory test's gated clock, which
  is stopped in operation, so the spares draw no clock power, and the
  released layout draws 18.657 mW. A metal-only fix moves a used spare flop's
  or gate's clock pin onto the nearest net of the ungated tree.
- Testbench. One run of the twelve plays six memory-test cases, another
  plays `steady_tone` and then `growth`: test then enable and a normal case,
  the slot rising during a test, refused starts, a core reset in mid-test,
  register accesses during a test, and tests under `test_mode`, where every
  selected memory must fail with its record. `make mbist-faults` injects 46
  faults (stuck-at, transition, coupling, aliasing, a written masked bit and
  a fault on one strip port) into the project's own memory models, with the
  slot low and high, and every one is flagged with its memory, port,
  address and failing bits; `make mbist-faults-bad` fails on nine wrong
  expectations. The scan shift through all eight chains of the routed
  netlist sees no access on either memory pin set.
- Constraints. `BIST_EN` has no timing check in the memories' Liberty
  views, and the constraints give the written reason why it needs none.

Table 1 gives the sustained power of one instance at each corner, and the
idle power.

| Corner | Release 1.4 | Release 1.3 |
|---|---|---|
| slow, 1.08 V, 125 C | 15.82 mW | 15.68 mW |
| typical, 1.2 V, 25 C | 18.66 mW | 18.52 mW |
| fast, 1.32 V, -40 C | 23.24 mW | 23.07 mW |
| idle, typical | 0.40 mW | 0.82 mW |

## Targets and results

The table compares the specification's targets with sign-off run r21 and
with the project's own checks of the same layout.

| Target | Specification | Result (run r21) | Status |
|---|---|---|---|
| Sustained power, typical corner | at most 18.67 mW (release 1.1 less 10%) | 18.657 mW; slow corner 15.82 mW, fast 23.24 mW | met, 0.013 mW to spare |
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.2338 ns (138.24 MHz) | setup slack +0.535 ns, extracted | met |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.064 ns at the fast corner, on a memory test path | met |
| Scan shift, both clocks | 40 ns | setup +19.06 ns, hold +0.092 ns | met |
| Port budgets, west, east, south, north, register port | 2.9, 3.6, 2.9, 3.3, 20 ns | held by the sign-off timing checks; port skew 0.069 ns | met |
| Clock tree | (flow's own skew limit 0.15 ns) | insertion 1.754 ns over the flops at the slow corner, spread 0.252 ns over the flops | met |
| Last sample of a frame to `gain_load` | at most 400 cycles | 369 cycles in every testbench run | met |
| Frame interval in the sustained workload | 576 cycles | 576 cycles | met |
| Butterfly read to write-back | six cycles | six, held by an assertion in every run | met |
| Gain loop | one cycle | `gain_word` to `gain_word` in one cycle, in the worst-path report | met |
| Placed cells | about 32,000 (estimate) | 36,766 standard cells, of them 660 spares with their 220 ties and 1,676 of the memory test; 34,210 without them (6.9% over) | near the estimate |
| Memory test | (release 1.4) every memory and port, faults flagged, at most 30,000 um2 | 13,966 cycles (101.0 us); 46 injected faults flagged, slot low and high; 27,438 um2 | met |
| Spare cells | (release 1.3) at least 1% of the standard cells, groups near every unit | 660 (1.80% of 36,766), every unit's registers within 131 um of a group | met |
| Outline | 1.5:1, 52% starting utilization, die area at most 1,620,000 um2 | release 1.3's die, 1549.9 x 1039.5 um, 1,611,142 um2; 54.4% at the start | die and pins kept, start above 52% |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, TopMetal2 free | held by the sign-off routing check and the view read-back | met |
| Static IR drop | 3% per rail, 1% of it the block's | 0.052% (VDD), 0.063% (VSS) at the chip strap crossings | met |
| Idle power | at most 14% of full load, 90% of flops gated | 3.88%, 99.50% (`make idle-power`) | met |
| DRC, LVS and antennas | kit decks, no waiver | clean, and no violation of the antenna deck without diode credit | met |
| Register read under a core reset | whole words only (review finding R16) | `make port-reset` passes | met |
| Revision code | (review finding R17) a code for each release | 0x14, from tie pairs that metal alone can set | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes | built by `make views`, read back by `make check-views`: model figures within 1.9 ps of the block's own timing | met |
| Equivalence of the routed netlist and the RTL | proved, every compare point decided | equivalent (`make equiv-final`), also in CI | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, and with the release bars | met |

## What is closed and what is open

Closed: the specification and interface document, the bit-exact reference
model, the full-size RTL at 16 lanes with the memory test, the self-checking
testbench (twelve runs, all passing, compared with the model; 29 of 30 and
19 of 20 mutants caught by the sign-off command, 99.3% line and 98.0% branch
coverage), the fault-injection bench of the memory test, the design
review's findings R1 to R24, constraints for both modes, the flow from
synthesis to GDS with scan chains, clock tree, spare cells, routing and the
hand-off views, the functional ECO stage of release 1.1, the power goal of
release 1.2, and the metal-only ECO stage with its base-layer check. The
sign-off command passes every check, with the outline and power goals and
the frozen comparison with release 1.3, and the project's own checks pass:
the view read-back, the four-state reset run, the register port reset check,
the idle clock-gate check, the memory access check, the failed-assertion
run, the memory test's fault runs, the long margin run at N*W of 8,192,
32,768 and 65,536, the scan shift through all eight chains with no memory
access, the idle-power ratio, the strict antenna deck, the spare check and
the rebuild of releases 1.0, 1.1, 1.2 and 1.3 to their manifests.
`signoff/pending` is absent, since nothing is pending.

Open, each with its reason in the run records and the integration notes:

- The power goal holds with 0.013 mW to spare (18.657 against 18.67 mW).
  The spare groups' clock cost, the place that release 1.3 named for
  recovering power, has been recovered already. The memory test adds
  0.020 mW of its own, and the rest of the rise over release 1.3 lies in
  the units' clock trees and repair buffers of the denser layout (run r21).
- Of the two mutants that the sign-off bench leaves, `u_fft.bin_index`
  without a reset survives every check, as in earlier releases, since it is
  read only with its valid, which is set only on an edge that loads it. The
  other, `u_mbist_strip0.address_q` without a reset, changes no port: the
  counter is loaded at the start of every element before any access, and
  the enables are 0 until then.
- Review finding R25: no case holds a completed integration on `hold`
  with the link down and then starts a test. The review found no fault
  there, since a register access opens every coarse gate.
- The memory test was run against the kit's behavioural memory models and
  the project's own fault models. The macros are black boxes in DRC and LVS,
  so nothing checks the BIST multiplexers inside them against their layout.
  The power that a running test draws was not measured.
- The first failure is recorded once, in the sequencer, so the compared
  words of all collars (192 bits, held at 0 outside a test) cross the die,
  where the plan had only control bits cross. One record in place of four
  kept the test logic within its area budget.
- `margin_long` takes up to about 15 s of the bench's 20 s limit for one run
  on a loaded machine, and all runs together 44 s, above the 40 s that the
  sign-off command advises for its gate-level and mutant runs.
- On a netlist with one gate changed deep in the growth unit's rise test
  (release 1.2's `_47573_`), the equivalence proof with both resets named
  still ends with no answer (exit 2). The flow counts that as a failure.
- A flop that a metal-only fix takes into use is in no scan chain, and it
  now takes its clock from the nearest net of the ungated tree, which can
  lie farther away than its group.
- The metal-only ECO layout's routed netlist is proved equal to the patched
  RTL only through the patched synthesis, in two proofs (run r22).
- The SRAMs' power is an estimate, because the power check weighs the
  conditions of a memory's internal power as independent of one another.
- The SRAMs' fast timing view is at -55 C in place of -40 C, and the corner
  SPEF views are the nominal extraction scaled.
- The timing models cover the functional mode alone; the chip times scan
  shift with the netlist, SPEF and shift SDC views.
- A residual case of R16 found by reasoning, not by simulation: a core reset
  that falls within a few tens of picoseconds of the `core_clk` edge that
  loads the core's read data can tear that word, and only if the cfg side's
  synchronizer catches the runt acknowledge does it take the torn word,
  without `reg_ack`. No change was made for it.
- The sign-off command checks no density, and its release run leaves out the
  kit's extra DRC rules for a block of over 10,000 cells. The whole sign-off
  run of `make signoff` ran them with no violation (run r21).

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
times the block, how it runs the memory test, what changed for the chip in
release 1.4 and how a metal-only fix is made, and the release run's record
lists the manifest.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, a four-state simulation of the outputs after reset, the register port
reset check (`make port-reset`), the idle clock-gate check
(`make gate-check`), the memory access check and its failing copy
(`make memory-access`, `make memory-access-bad`), the failed-assertion run
(`make bench-assert-bad`), the memory test's fault runs and their failing
copies (`make mbist-faults`, `make mbist-faults-bad`), synthesis through
placement with scan, the floorplan and scan check, and the early sign-off run
on the placed layout. It then rebuilds releases 1.0, 1.1, 1.2 and 1.3 and
compares their views with their manifests (`make release-1.1`,
`make release-1.2`, `make release-1.3`), builds release 1.4's layout
(`make layout`), proves its routed netlist equal to the RTL
(`make equiv-final`), runs the sign-off command's frozen check against
release 1.3 (`make frozen`) and checks the spare cells (`make spare-check`,
`make spare-check-bad`).

Each release is built from this tree, with its own RTL kept under `release/`.
Release 1.3's sources are in `release/1.3/rtl`, listed in
`release/1.3/files.txt`, release 1.2's in `release/1.2/rtl` and release
1.1's in `release/1.1/rtl`, each with its list. Release 1.0's are release
1.1's with the three files of `release/1.0/rtl` in their place. Releases 1.0
to 1.3 take the constraints kept in `release/1.3/constraints`, and each keeps
the flow settings that it was built with (`release/1.0/flow_settings.tcl`
for 1.0 and 1.1, `release/1.2/flow_settings.tcl` for 1.2, which turn the
spare cells off, and `release/1.3/flow_settings.tcl` for 1.3, which hangs
the spare gates on the ungated tree).
`make release-1.0` runs the full flow from synthesis to GDS and views with
release 1.0's RTL in `build/odc_1.0`, and fails unless every view equals
`release/1.0/manifest.txt` in size and digest. `make release-1.1` then
synthesizes release 1.1's RTL in `build/odc_1.1`, makes the ECO on release
1.0's routed database and netlist there, and builds the views of its result,
which must equal `release/1.1/manifest.txt`. `make release-1.2` and
`make release-1.3` run the full flow with their release's RTL in
`build/odc_1.2` and `build/odc_1.3`, whose views must equal their
manifests.

`make signoff` builds release 1.4: it rebuilds the four earlier releases
that way, runs the full flow on the current RTL in `build/odc` with release
1.3's die and pins (`flow/interface_1_1.tcl`, which release 1.2 took from
release 1.1), builds the views, runs the project's own checks (among them
`make check-views`, `make long-margin`, `make antenna-strict`,
`make equiv-final`, `make power-corners`, `make lef-diff`,
`make spare-check`, `make scan-shift` and `make mbist-faults`) and the whole
sign-off, and then writes the clock-tree,
worst-path, power and output-port slack reports (`make clock-tree`,
`make worst-paths`, `make power-table`, `make port-slack`) from the sign-off
run's extraction and power check. `make ir-pitch` repeats the static drop
with sparser chip straps, an analysis apart from the sign-off run. Single
stages are `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make cts`, `make grt`, `make drt`, `make gds`, `make views`
and `make layout`. Release 1.1's ECO is judged with
`signoff run signoff/odc.toml -D layout=eco` once `make release-1.1` has
built it.

A metal-only fix on release 1.4 is made with `make eco-metal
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
| `verif/` | memory access check, the memory test's fault models and bench, and the make rules of the base-layer, faulty-netlist and fault runs |
| `tests/cases/` | testbench cases generated from the model by `make_cases.py` |
| `constraints/` | constraints of the functional and shift modes |
| `flow/` | layout scripts by stage, the spare cells, both ECO stages, and release 1.1's die and pins |
| `scripts/` | own checks, view read-back, the ECO patch finder, clock-tree, worst-path, power, LEF and supply reports |
| `signoff/` | sign-off configuration, its layout files with the frozen comparison, and the specification's limits |
| `release/` | the RTL, constraints, flow settings and view manifests of releases 1.0 to 1.3, and release 1.4's manifest |
| `runs/` | run table and run records |
| `eco/` | the metal-only ECO stage's test change, not a release |
| `tools/` | tool commands, synthesis script and tool notes |
