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

The block as specified is the reference configuration, whose last release is
release 1.4. Release 1.5 adds a derivative, a build-time configuration of the
same design (`make STRIP_WORDS=64`, the define `ODC_STRIP64`), whose two FFT
strips are 64-word macros in place of 256-word ones, on an outline of its own
(specification, section 10). A speed grade of the reference configuration
at 153.6 MHz, ten cycles a sample (`make SPEED_GRADE=153`, the define
`ODC_153MHZ`), is in qualification: its cadence, build and sign-off
configuration and trial layouts are in place, and it is neither closed nor
released (specification, section 11; run r25).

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

## Reference configuration: release 1.4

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
change neither release 1.4's layout nor its views. Release 1.4 now rebuilds
from its own copy of the RTL and constraints under `release/1.4`
(`make release-1.4`, all 12 views equal to its manifest), and the reference
configuration of the present RTL is proved equal to its routed netlist
(`make reference-equiv`).

### Targets and results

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

### Changes in release 1.4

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

## Release 1.5: derivative with 64-word FFT strips

Release 1.5 is commit 1400d46. It adds the derivative, a build-time
configuration of the same RTL, testbench, constraints and flow, for a chip
that wants a smaller and cooler detector with the same function. Each FFT
strip holds two frame buffers of 32 words, so the transform uses 64 of each
strip's 256 words; the derivative's strips are the kit's
`RM_IHPSG13_2P_64x32_c2` (52,621 um2 against 96,267 um2). This is its one
departure from the specification's memory list (specification, section
10.1). The reference configuration keeps release 1.4's layout, views and
manifest.

`make signoff` on a clean clone of 1400d46, with an empty build folder and
an empty `HOME`, rebuilt releases 1.0 to 1.4 to their manifests, proved the
reference configuration of the RTL equal to release 1.4's routed netlist,
checked every case against its generator, built the derivative, whose 12
views equal `release/1.5/manifest.txt`, passed every own check and gave
SIGNOFF PASS with 29 checks in 86 minutes beside other runs on the
machine, the power and die goals and the record check among them; the lock
comparison had nothing to compare in the clone's folder (run r23).
`signoff run signoff/odc_strip64.toml --release` on the same layout in the
working build gave SIGNOFF PASS with 30 checks and the release bars, the
lock comparison among them (run r23). `.ci/run` passed on a clean clone of
1400d46 with an empty `HOME` in 30 minutes, beside both of those runs, and on
a clean clone of 9d3287f, whose later commits change only documents, records
and tool notes, in 23 minutes with the machine otherwise idle. The
metal-only ECO stage's test change on the derivative passed its own sign-off
run (run r24). Later commits add records, documents and tool notes; they
change neither the layouts nor the views.

![Routed layout of the derivative](doc/odc_strip64_layout.png)

The derivative's routed layout above (`make final-picture STRIP_WORDS=64`,
run r23, scaled to 800 pixels) keeps the reference floorplan's order: the
75 um strips face each other across the butterfly band in the west half, the
averages memory lies along the north edge and the totals memories face each
other in the east half. Each port keeps its edge and its place in release
1.4's order along it.

### Targets of the derivative

The table compares the specification's targets and the derivative's goals
with sign-off run r23 and the project's own checks of the same layout. Every
target of the reference configuration's table applies, and those not listed
here are met as there.

| Target | Specification or goal | Result (run r23) | Status |
|---|---|---|---|
| Sustained power, typical corner | at most 17.70 mW (release 1.4 less 5%, the derivative's goal) | 17.040 mW; slow corner 14.685 mW, fast 20.953 mW | met, 0.66 mW to spare |
| Die area | at most 1,530,585 um2 (release 1.4 less 5%, a goal) | 1,509,185 um2 (1500.96 x 1005.48 um), 6.3% below release 1.4 | met |
| Outline | 1.5:1 core, 52% starting utilization, 10 um margin | core 1480.80 x 982.80 um (1.51:1), 52.0% at the start | met |
| Pins | release 1.4's edges and order along each edge | 204 signal pins, names, directions, edges and order as release 1.4's (`make lef-diff STRIP_WORDS=64`) | met |
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.2338 ns (138.24 MHz) | setup slack +0.526 ns, extracted | met |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.038 ns at the fast corner, on the averages memory's address | met |
| Scan shift, both clocks | 40 ns | setup +18.77 ns, hold +0.060 ns | met |
| Port budgets, west, east, south, north, register port | 2.9, 3.6, 2.9, 3.3, 20 ns | held by the sign-off timing checks; port skew 0.134 ns | met |
| Clock tree | (the derivative's skew limit 0.25 ns) | insertion 1.834 ns over the flops at the slow corner, spread 0.417 ns | met |
| Last sample of a frame to `gain_load` | at most 400 cycles | 369 cycles in every testbench run | met |
| Frame interval in the sustained workload | 576 cycles | 576 cycles | met |
| Butterfly read to write-back | six cycles | six, held by an assertion in every run | met |
| Gain loop | one cycle | `gain_word` to `gain_word` in one cycle, in the worst-path report | met |
| Placed cells | about 32,000 (estimate) | 36,605 standard cells, of them 705 spares with their 235 ties and 1,622 of the memory test; 34,043 without them | near the estimate |
| Memory test | every memory and port, faults flagged | 8,062 cycles (58.3 us) for all five; 130 fault runs flagged (`make mbist-faults STRIP_WORDS=64`) | met |
| Spare cells | at least 1% of the standard cells, groups near every unit | 705 (1.93% of 36,605), every unit's registers within 130 um of a group | met |
| Static IR drop | 3% per rail, 1% of it the block's | 0.044% at the chip strap crossings | met |
| Idle power | at most 14% of full load, 90% of flops gated | 3.26%, 99.50% (`make idle-power STRIP_WORDS=64`) | met |
| DRC, LVS and antennas | kit decks, no waiver | clean, and no violation of the antenna deck without diode credit | met |
| Configuration register | (review finding R30) names the derivative | CONFIG reads 0x0000_0140; the metal-only test change sets revision 0x02 (run r24) | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes | `build/odc_strip64/views`, read back by `make check-views STRIP_WORDS=64`; manifest `release/1.5/manifest.txt` | met |
| Equivalence of the routed netlist and the RTL | proved, every compare point decided | equivalent (`make equiv-final STRIP_WORDS=64`), also in CI | met |
| Testbench | the locked bench and cases pass on both configurations | twelve runs pass on each; the derivative's six memory-test cases are its own | met |
| Sign-off | SIGNOFF PASS under `--release` | SIGNOFF PASS, 30 checks with the release bars; 29 checks in `make signoff` on a clean clone | met |

### Changes in release 1.5

- Configuration (review finding R28). The define `ODC_STRIP64`, set by
  `make STRIP_WORDS=64`, selects the derivative and sets the parameter
  `STRIP_WORDS` to 64. It builds in `build/odc_strip64` from
  `designs/odc_strip64.json` with the settings of
  `flow/strip64_settings.tcl`, and `signoff/odc_strip64.toml` signs it off
  as `odc-strip64`, a variant of `odc` under the locked limits, with goals
  of 17.70 mW and of a die 5% below release 1.4's. `git diff 11266f2 -- rtl`
  is the whole RTL difference (run r23): the strip wrapper, the memory
  test's handling of the strips and one register.
- Strip wrapper (R26, R27, R29). `odc_sram_dp64x32` puts a select in front
  of ADDR, DIN, MEN, WEN and REN of both ports, switched by `BIST_EN` and
  held off under `test_mode`. The functional side keeps release 1.4's static
  WEN and REN, MEN is gated by `scan_en` after the select, and the test side
  rests at 0 outside a test. Assertions check the switch rule, one access a
  port, no functional access in test and the test side at rest. The select
  costs 112 cells (1,117 um2) a strip in synthesis, and the whole design
  synthesizes to 501,998 um2 against 503,403 um2.
- Memory test. The strips get March C- on both backgrounds on each port and
  the cross-port pass, with no bit-mask pass, over 64 words. All five
  memories take 8,062 cycles (58.3 us), the strips alone 2,926. A strip's
  failure address is 6 bits wide.
- Configuration register (R30). CONFIG at 0x020 reads the strip words and
  the derivative's revision code from tie pairs: 0x0000_0140. The ID word
  reads 0x0DC1_1410 in both configurations, and the two together name the
  design. In the reference configuration 0x020 stays unmapped.
- Outline and floorplan. The die rule gives 1500.96 x 1005.48 um at 52.0%.
  The 75 um strips face each other across the butterfly band as before, and
  each group of pins moves with the feature it faces, keeping release 1.4's
  edges and order.
- Power. The strips draw 2.72 mW each in the power check against 3.36 mW,
  beside 2.62 mW by their Liberty energies (`make power-table
  STRIP_WORDS=64`). At release 1.4's clock skew limit the derivative's tree
  took 207 more balancing nets for 0.38 mW; its settings take 0.25 ns, and
  the derivative draws 17.040 mW.
- Testbench. The locked bench and cases pass unchanged on both
  configurations, but the derivative's six memory-test cases, which the case
  generator writes for it (`tests/cases/*_strip64.hex`, each changed word
  listed with its reason in `tests/cases/strip64_cases.txt`). Its reset case
  resets inside the strips' port B and cross-port passes. `make cases-check`
  regenerates every case and compares it byte for byte, in CI. The fault
  bench has a model of the 64x32 macro with every fault class but the masked
  bit, on each strip port alone: 130 runs pass and 14 wrong expectations
  fail.
- Metal-only ECO. The stage knows the derivative's revision tie pairs and
  takes a count of hold buffers; its test change on the derivative sets the
  revision code to 0x02 and passes its own sign-off run (run r24).
- Release 1.4 rebuilds from its own copy of the RTL and constraints
  (`make release-1.4`), and the reference configuration of the present RTL
  is proved equal to its routed netlist (`make reference-equiv`).

## Speed grade at 153.6 MHz: in qualification

A chip whose clock plan takes the core clock from its 30.72 MHz reference
times five runs the block at 153.6 MHz (6.5104 ns) and still delivers
15.36 MS/s, one sample every ten cycles. The speed grade is to be release
1.4's function and cycle behaviour at every port, closed at 153.6 MHz inside
release 1.4's die and pins. This step qualifies the cadence in the
specification, the model and every testbench, gives the grade its build
switch (`make SPEED_GRADE=153`, define `ODC_153MHZ`, folder
`build/odc_153mhz`) and its sign-off configuration (`signoff/odc_153mhz.toml`,
named `odc-153mhz`, under the locked `odc_153mhz.limits.toml`), and sizes
the closure with trial layouts at 6.5104 ns. The closure, the power goal and
the release come in the next step. The figures below are those of run r25,
made from commit 943ca0c with the records and documents of the later
commits; the derivative's rebuild, the reference configuration's proof and
the re-runs of the released layouts' sign-off are in the same run.

![Trial layout of the speed grade](doc/odc_153mhz_layout.png)

The trial layout above (`make grade-trial`, run r25, scaled to 800 pixels)
is release 1.4's floorplan placed and routed at 6.5104 ns. The congestion
map (`make congestion-picture SPEED_GRADE=153`) marks the global route's
edges over their adjusted capacity, in yellow by 1 to 3 tracks and in red by
4 or more; all have free tracks left.

![Congestion of the trial](doc/odc_153mhz_congestion.png)

### Trials against the grade's limits

The table compares the grade's limits with the two trials of run r25: the
grade trial with release 1.4's RTL, die, pins and floorplan, and the capture
trial, which also moves each memory output bit's register to its pin and
clocks the memories two buffer stages early, in the flow alone (review
finding R31). Slack is the sign-off command's. Neither trial is a release,
and checks the trials did not run are marked so.

| Target | Grade's limit | Grade trial | Capture trial | Status |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 6.5104 ns (153.6 MHz) | setup +0.047 ns, at strip 0's next stage | setup +0.281 ns | met in both trials |
| Hold, slow and fast corners | no negative slack | +0.065 ns at the fast corner | +0.070 ns | met in both trials |
| Crossings and reset release | 6.5 ns | +1.33 ns worst (core to cfg) | +1.35 ns | met |
| Port budgets | 2.9, 3.6, 2.9, 3.3, 20 ns | west +0.88, south +1.40, east +0.92, north +1.54 ns | +0.66, +1.24, +0.99, +1.46 ns | met |
| Die and pins | release 1.4's (at most 1,620,000 um2) | 1,611,142 um2, release 1.4's outline, pins and order (frozen check) | the same | met |
| Frame interval, sustained workload | 640 cycles | 640 cycles at ten cycles a sample | -- | met (bench) |
| Last sample of a frame to `gain_load` | at most 400 cycles (2.60 us) | 369 cycles in every run at both cadences | -- | met (bench) |
| Sustained power, typical corner | goal to be set from the trial | 18.544 mW | 18.569 mW | measured |
| Idle power | at most 14% of full load, 90% of flops gated | 3.78%, 99.50% | not run | met in the grade trial |
| Utilization and routing | no overflow | 63.6%; 29 edges over adjusted capacity, all with free tracks; detailed route clean | 63.6%; 33 edges, all with free tracks | met |
| Memory test | same cycles | 13,966 cycles, 90.9 us | -- | met (bench) |
| Routed netlist against the RTL | proved | equivalent (`make equiv-final SPEED_GRADE=153`) | equivalent | met |
| DRC, LVS, antennas, static drop | kit decks, 3% a rail | not run | clean; drop 0.059% | met in the capture trial |
| Bench, gate-level, coverage and mutant runs at ten cycles | sign-off | bench only (16 of 16) | all pass: mutants 29 of 30 and 19 of 20, coverage 99.3% and 98.0% | met in the capture trial |
| Whole sign-off run | SIGNOFF PASS | not run | 30 checks pass; the record check finds no recorded figures of the grade | open until the release |

Slack by class (`make slack-classes`) puts the strips' reads at +0.19 ns
and their next stage at +0.05 and +0.18 ns in the grade trial, and at +0.49
and +0.51 ns and +0.28 and +0.33 ns in the capture trial; every other
class keeps more than 0.2 ns of setup (run r25). Release 1.4's own layout,
timed at 6.5104 ns in the flow's extraction, misses by 0.079 ns at the
strips' next stage, as review finding R31 expected. The closure plan of run r25 takes the capture trial's flow
settings, needs no register change, and estimates +0.28 ns of setup, +0.07
ns of hold and about 18.6 mW. Release 1.4's die and floorplan hold the grade.

### Changes in this step

- Build switch and configuration register. `make SPEED_GRADE=153` builds the
  grade with `constraints/odc_153mhz_func.sdc` (6.5104 ns, 6.5 ns on the
  crossings and reset releases), `flow/153mhz_settings.tcl` and
  `designs/odc_153mhz.json`, whose bench runs take ten cycles a sample.
  CONFIG at 0x020 reads 0x000A_0100 in the grade (clock plan field and its
  own revision code from tie pairs). The reference configuration and the
  derivative are unchanged: the derivative rebuilt from this tree equals
  release 1.5's manifest, and `make reference-equiv` proves the reference
  configuration equal to release 1.4.
- Cadence. The model, the case generator and every bench take the cycles a
  sample (`+sample_cycles`) and the period (`+period_ns`) from the build,
  nine and 7.2338 ns by default, and refuse a pair that does not give
  15.36 MS/s. At the defaults every bench prints what it did before. At ten
  cycles and 6.5104 ns every case passes with the same gain decisions
  (`make cadence-compare`), the frame interval is 640 and the latency 369
  cycles, and the gate, port-reset, four-state, memory-access and
  memory-test fault benches pass. Each new check fails on a bad input.
- Review finding R25. The case `mbist_hold` holds a completed integration on
  `hold` with the link down and then runs a memory test; it passes at both
  cadences and on the derivative.
- Trials. `make grade-trial`, `make grade-capture-trial` and
  `make derivative-grade-trial` lay out and judge the trials; `make
  slack-classes` reports slack by class of path.
- Released layouts. With the changed benches, `signoff run signoff/odc.toml
  -D layout=flow_1_4` on release 1.4 gives SIGNOFF PASS with 31 checks and
  `signoff run signoff/odc_strip64.toml` on release 1.5 with 30, the record
  check among them, once the two new test-window figures were recorded;
  setup, hold and power are those of runs r21 and r23 (run r25). `make
  signoff` on a clean clone of aecc098 with an empty build folder and an
  empty `HOME` rebuilt releases 1.0 to 1.5 to their manifests, proved the
  reference configuration against release 1.4 and gave SIGNOFF PASS
  `odc-strip64` with 29 checks in 80 minutes, beside other runs. `.ci/run`
  passed on a clean clone of d72373c with an empty `HOME` in 1,748 s.
- Memory test power. `make test-power` measures a running test of all five
  memories on release 1.4: 15.806 mW at the typical corner (13.193 mW slow,
  20.356 mW fast), below the sustained workload at every corner (run r25,
  integration notes section 12.4).

## What is closed and what is open

Closed: the specification and interface document, the bit-exact reference
model, the full-size RTL at 16 lanes with the memory test in both
configurations, the self-checking testbench (twelve runs on each
configuration, all passing, compared with the model; on the derivative 29 of
30 and 19 of 20 mutants caught by the sign-off command, 99.3% line and
98.0% branch coverage, as on release 1.4), the fault-injection bench of the
memory test on both strip macros, the case generator's byte-for-byte check,
the design review's findings R1 to R30 and R33, the cadence of nine and ten
cycles a sample in the model and every bench, constraints for both
modes, the flow from synthesis to GDS with scan chains, clock tree, spare
cells, routing and the hand-off views, the functional ECO stage of release
1.1, the power goals of releases 1.2 and 1.5, the die goal of release 1.5,
and the metal-only ECO stage with its base-layer check on both
configurations. On the derivative the sign-off command passes every check,
with the power and die goals, and the project's own checks pass: the view
read-back, the LEF pin comparison with release 1.4, the four-state reset
run, the register port reset check, the idle clock-gate check, the memory
access check, the failed-assertion run, the memory test's fault runs, the
long margin run at N*W of 8,192, 32,768 and 65,536, the scan shift through
all eight chains with no memory access, the idle-power ratio, the strict
antenna deck, the spare check, the equivalence of the routed netlist with
the RTL, the rebuild of releases 1.0 to 1.4 to their manifests and the
proof of the reference configuration against release 1.4.
`signoff/pending` is absent, since nothing is pending.

Open, each with its reason in the run records and the integration notes:

- Release 1.4's power goal holds with 0.013 mW to spare (18.657 against
  18.67 mW). The spare groups' clock cost, the place that release 1.3 named
  for recovering power, has been recovered already. The memory test adds
  0.020 mW of its own, and the rest of the rise over release 1.3 lies in
  the units' clock trees and repair buffers of the denser layout (run r21).
  The derivative holds its goal with 0.66 mW to spare (17.040 against
  17.70 mW, run r23).
- The derivative's clock tree is built with a skew limit of 0.25 ns in
  place of 0.15 ns, which saved 0.38 mW; its flops' insertion delay spreads
  over 0.417 ns at the slow corner against 0.252 ns, and hold at the fast
  corner keeps +0.038 ns (run r23).
- Of the two mutants that the sign-off bench leaves, on both
  configurations, `u_fft.bin_index`
  without a reset survives every check, as in earlier releases, since it is
  read only with its valid, which is set only on an edge that loads it. The
  other, `u_mbist_strip0.address_q` without a reset, changes no port: the
  counter is loaded at the start of every element before any access, and
  the enables are 0 until then.
- The memory test was run against the kit's behavioural memory models and
  the project's own fault models, the derivative's 64x32 strips included.
  The macros are black boxes in DRC and LVS,
  so nothing checks the BIST multiplexers inside them against their layout.
  The power of a running test was measured on release 1.4 alone, over a
  window that starts 18 cycles after the test does (the testbench marks the
  start at the starting write's acknowledge); a run over the test's own
  window gave 0.25% more (run r25).
- The first failure is recorded once, in the sequencer, so the compared
  words of all collars (192 bits, held at 0 outside a test) cross the die,
  where the plan had only control bits cross. One record in place of four
  kept the test logic within its area budget.
- `margin_long` takes up to about 15 s of the bench's 20 s limit for one run
  on a loaded machine, and all runs together 44 s (46 s at ten cycles a
  sample), above the 40 s that the sign-off command advises for its
  gate-level and mutant runs.
- The speed grade at 153.6 MHz is in qualification, not closed or
  released. The capture trial passes 30 checks of a whole sign-off run, but
  the grade has no recorded figures, so the record check cannot pass yet,
  and no power goal; the grade trial was judged by the layout, timing and
  power checks alone. The grade has no spare check, views or metal-only ECO
  yet. The scan shift, which does not depend on the period, passed on the
  capture trial's netlist alone. The closure plan is in run r25.
- At ten cycles a sample the case generator finds five core resets of
  `reset_core` within its reach of a frame's decision, which the bench
  passes with 13 to 67 cycles to spare; they are listed in
  `tests/cases/cadence_cases.txt`. `make cases-check` now takes about a
  minute, against 41 s.
- The derivative at 6.5104 ns, a comparison and not a target, misses setup
  by 0.060 ns from strip 1's capture register to the memory test's failure
  record (run r25).
- On a netlist with one gate changed deep in the growth unit's rise test
  (release 1.2's `_47573_`), the equivalence proof with both resets named
  still ends with no answer (exit 2). The flow counts that as a failure.
- A flop that a metal-only fix takes into use is in no scan chain, and it
  now takes its clock from the nearest net of the ungated tree, which can
  lie farther away than its group.
- The metal-only ECO layout's routed netlist is proved equal to the patched
  RTL only through the patched synthesis, in two proofs (runs r22 and r24).
  On the derivative the stage puts four spare buffers behind a new register
  on the ungated clock for hold, against two on release 1.4, where two left
  hold 30 ps short (run r24).
- The SRAMs' power is an estimate, because the power check weighs the
  conditions of a memory's internal power as independent of one another.
- The SRAMs' fast timing view is at -55 C in place of -40 C, and the corner
  SPEF views are the nominal extraction scaled, in both configurations.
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

`make views STRIP_WORDS=64` builds every view of the derivative from its
routed database into `build/odc_strip64/views` (release 1.5, manifest
`release/1.5/manifest.txt`), and `make release-1.4` those of release 1.4
into `build/odc_1.4/views`: the GDS merged with the SRAM layouts, the abstract LEF,
Liberty models at the slow, typical and fast corners (each written with its
corner alone loaded), the netlist with its scan chains and a list of the
chains, SPEF for each corner, SDC for the `func` and `shift` modes, and a
manifest with each file's size and checksum. `make check-views` reads each
view back in a session of its own and compares the models with the block's
own timing; `make check-views-bad` shows it failing on faulty copies. The
integration notes (`doc/integration.rst`) tell how the chip integrates and
times the block, how it runs the memory test, what changed for the chip in
release 1.4, how a chip chooses and integrates the derivative (section 11)
and how a metal-only fix is made, and each release run's record lists the
manifest.

## Building and testing

The test command, which CI runs, is

    make ci

It runs, on the reference configuration, the sign-off command's lock,
design, testbench, coverage and mutant checks, a four-state simulation of
the outputs after reset, the register port reset check (`make port-reset`),
the idle clock-gate check (`make gate-check`), the memory access check and
its failing copy (`make memory-access`, `make memory-access-bad`), the
failed-assertion run (`make bench-assert-bad`) and the memory test's fault
runs and their failing copies (`make mbist-faults`, `make mbist-faults-bad`),
and the case generator's byte-for-byte check and its failing copy
(`make cases-check`, `make cases-check-bad`). It then rebuilds releases 1.0
to 1.4 and compares their views with their manifests (`make release-1.1` to
`make release-1.4`). On the derivative (`STRIP_WORDS=64`) it runs the
sign-off command's lock, design and testbench checks (`make bench`), the
four-state run, the fault runs and their failing copies, synthesis through
placement with scan, the floorplan and scan check and the early sign-off
run, rebuilds release 1.5 and compares its views with its manifest
(`make release-1.5`), proves its routed netlist equal to the RTL
(`make equiv-final`) and checks the spare cells (`make spare-check`,
`make spare-check-bad`). For the speed grade it runs the twelve bench runs
at nine and ten cycles a sample and compares their gain decisions
(`make cadence-compare`), the checks that must fail on a wrong cadence
(`make cadence-checks-bad`, `make cadence-bad`, `make gate-marks-bad`), the
grade's CONFIG case (`make grade-config`), and, with `SPEED_GRADE=153`, the
sign-off command's bench checks, the four-state, port-reset, gate,
memory-access and memory-test fault runs at 6.5104 ns.

Each release is built from this tree, with its own RTL kept under `release/`.
Release 1.3's sources are in `release/1.3/rtl`, listed in
`release/1.3/files.txt`, release 1.2's in `release/1.2/rtl` and release
1.1's in `release/1.1/rtl`, each with its list. Release 1.0's are release
1.1's with the three files of `release/1.0/rtl` in their place. Release 1.4's are in `release/1.4/rtl` with
its constraints in `release/1.4/constraints`. Releases 1.0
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
which must equal `release/1.1/manifest.txt`. `make release-1.2`,
`make release-1.3` and `make release-1.4` run the full flow with their
release's RTL in `build/odc_1.2`, `build/odc_1.3` and `build/odc_1.4`, whose
views must equal their manifests. `make reference-equiv` proves the
reference configuration of `rtl/` equal to release 1.4's routed netlist.

`make signoff` builds release 1.5, the derivative: it rebuilds the five
earlier releases that way, proves the reference configuration against
release 1.4 and checks the cases against their generator, runs the full flow
on the current RTL with `STRIP_WORDS=64` in `build/odc_strip64`, with the
outline drawn by the die rule and release 1.4's pin order
(`flow/interface_1_1.tcl`, which keeps release 1.1's pins), builds the
views and compares them with `release/1.5/manifest.txt` (`make release-1.5`), runs the project's own checks on the derivative (among them
`make check-views`, `make long-margin`, `make antenna-strict`,
`make equiv-final`, `make power-corners`, `make lef-diff`,
`make lef-pins-bad`, `make spare-check`, `make scan-shift` and
`make mbist-faults`) and the whole sign-off
(`signoff run signoff/odc_strip64.toml`), and then writes the clock-tree,
worst-path, power and output-port slack reports (`make clock-tree`,
`make worst-paths`, `make power-table`, `make port-slack`) from the sign-off
run's extraction and power check. Each of these targets takes
`STRIP_WORDS=64` for the derivative and works on the reference
configuration without it, in `build/odc`. `signoff run signoff/odc.toml`
signs off the layout in `build/odc`, and with `-D layout=flow_1_4` release
1.4 as `make release-1.4` rebuilds it in `build/odc_1.4`. `make ir-pitch` repeats the static drop
with sparser chip straps, an analysis apart from the sign-off run. Single
stages are `make synth`, `make floorplan`, `make scan`, `make pdn`,
`make place`, `make cts`, `make grt`, `make drt`, `make gds`, `make views`
and `make layout`. Release 1.1's ECO is judged with
`signoff run signoff/odc.toml -D layout=eco` once `make release-1.1` has
built it.

A metal-only fix is made with `make eco-metal ECO_METAL_PATCH=FILE
ECO_METAL_START=FOLDER` on a routed layout, by default the stage's test
change in `eco/test_change` on `build/odc/final`, and with `STRIP_WORDS=64`
the derivative's test change in `eco/strip64_change` on
`build/odc_strip64/final` (neither is a release), and judged with
`make eco-metal-base`, `make eco-metal-equiv` and `make eco-metal-signoff`
(integration notes, section 9.2).

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator,
Yosys, KLayout, Python 3, and the `signoff` command, which is the project's
sign-off. The synthesis, place-and-route, simulation and equivalence tools and
their versions are listed in `tools/README.rst`, the only place that names
them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `designs/` | the derivative's design description |
| `doc/` | specification, interface, design review table, integration notes, layout pictures |
| `model/` | bit-exact reference model and its self-check |
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | top-level testbench, four-state reset, register port reset, clock-gate and scan checks |
| `verif/` | memory access check, the memory test's fault models and bench, and the make rules of the base-layer, faulty-netlist, fault and case runs |
| `tests/cases/` | testbench cases generated from the model by `make_cases.py`, the derivative's own memory-test cases among them |
| `constraints/` | constraints of the functional and shift modes |
| `flow/` | layout scripts by stage, the derivative's settings, the spare cells, both ECO stages, and release 1.1's die and pins |
| `scripts/` | own checks, view read-back, the ECO patch finder, clock-tree, worst-path, power, LEF and supply reports |
| `signoff/` | sign-off configurations of both configurations, their shared settings, layout files with the frozen comparison, feed points, and the specification's limits |
| `release/` | the RTL, constraints, flow settings and view manifests of releases 1.0 to 1.4, and release 1.5's manifest |
| `runs/` | run table and run records |
| `eco/` | the metal-only ECO stage's test changes of both configurations, not releases |
| `tools/` | tool commands, synthesis script and tool notes |
