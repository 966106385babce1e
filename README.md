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

The block as specified is the reference configuration. A derivative with
64-word FFT strips (`make STRIP_WORDS=64`, the define `ODC_STRIP64`,
specification, section 10) and a speed grade at 153.6 MHz, ten cycles a
sample (`make SPEED_GRADE=153`, the define `ODC_153MHZ`, specification,
section 11), are build-time configurations of the same design. Release 1.8,
the latest, lays out all three configurations of the present RTL, each
inside the die and pins that release 1.7 kept: the reference configuration
and the grade in release 1.4's, the derivative in release 1.5's.

![Routed layout](doc/odc_layout.png)

The routed layout above (release 1.8's reference configuration, drawn by
`make final-picture` from the layout of run r28 and scaled to 800 pixels)
shows the FFT strips facing each other in the west half, the averages memory
along the north edge, the totals memories facing each other in the east half
above the correlator lanes, and the vertical TopMetal1 supply straps that are
the block's power pins. The first map below (`make test-picture`, same
layout) marks the registers and clock gates of the memory test in magenta,
and the second (`make spare-picture`) the 45 groups of spare cells in red.

![Memory test registers](doc/odc_mbist.png)

![Spare cell groups](doc/odc_spares.png)

## Release 1.8: integrations start after a change, and version 0x18

Release 1.8 is commit f423ab2 (tag `v1.8`, local). Its figures are those of
run r28 (`runs/r28_release_1_8.rst`), made from the layouts that `make
release-1.8` builds from that commit in `build/odc`, `build/odc_strip64` and
`build/odc_153mhz`, whose views equal `release/1.8/manifest.txt`,
`manifest_strip64.txt` and `manifest_153mhz.txt`.

`signoff run --record` on each of the three layouts wrote the figures that
the record check compares later runs with (`runs/signoff.csv`), with SIGNOFF
PASS and 30 checks each. `make signoff` in the working build then checked
every case against its generator, rebuilt releases 1.0 to 1.7 to their
manifests, built release 1.8's three layouts equal to theirs, passed every
own check on each and gave SIGNOFF PASS for `odc`, `odc-strip64` and
`odc-153mhz` with 31 checks each, the lock comparison and the record check
among them. `signoff run --release` on each layout at commit f423ab2 then
gave SIGNOFF PASS with 31 checks and the release bars. `make signoff` on a
clean clone of 7134b3b, with an empty build folder and an empty `HOME`,
checked every case, rebuilt releases 1.0 to 1.7 to their manifests, built
release 1.8's three layouts equal to theirs, passed every own check on each
and gave SIGNOFF PASS for all three with 30 checks each, the record check
among them, in 3,770 s (63 minutes); the lock comparison had nothing to
compare in the clone's folder. `.ci/run` passed on a clean clone of 7134b3b
with an empty `HOME` in 1,204 s (20 minutes), beside `make signoff`. The
commits after 7134b3b change only documents.

![Routed layout of the derivative](doc/odc_strip64_layout.png)

![Routed layout of the speed grade](doc/odc_153mhz_layout.png)

The derivative's routed layout (first picture above, `make final-picture
STRIP_WORDS=64`) keeps the reference floorplan's order in release 1.5's die:
the 75 um strips face each other across the butterfly band in the west half,
the averages memory lies along the north edge and the totals memories face
each other in the east half. In the speed grade's layout (second picture,
`make final-picture SPEED_GRADE=153`) each memory output bit's capture
registers sit in the rows just outside the memory's halo, in line with the
pin. The congestion map (`make congestion-picture SPEED_GRADE=153`) marks
the global route's edges over their adjusted capacity, in yellow by 1 to 3
tracks and in red by 4 or more; the detailed route has no violation.

![Congestion of the speed grade](doc/odc_153mhz_congestion.png)

### Targets and results

The table compares the specification's targets, and the derivative's and
the grade's limits and goals, with sign-off run r28 and the project's own
checks of release 1.8's three layouts. The derivative and the grade keep
every target of the reference configuration, the grade with the period, the
crossing bound and the frame interval of ten cycles a sample.

| Target | Limit or goal | Reference configuration | Derivative | Speed grade | Status |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 7.2338 ns (138.24 MHz); grade 6.5104 ns (153.6 MHz) | setup +0.312 ns, extracted | +0.191 ns | +0.428 ns | met |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.051 ns at the fast corner | +0.062 ns | +0.059 ns | met |
| Scan shift, both clocks | 40 ns | setup +18.89 ns, hold +0.096 ns | +18.68, +0.065 ns | +18.91, +0.095 ns | met |
| Crossings and reset releases | 7.2 ns; grade 6.5 ns | held by the sign-off timing checks | held | held | met |
| Port budgets, west, east, south, north, register port | 2.9, 3.6, 2.9, 3.3, 20 ns | held by the sign-off timing checks; port skew 0.069 ns | 0.097 ns | 0.071 ns | met |
| Clock tree | flow's skew limit 0.15 ns; 0.25 ns in the derivative and the grade | mean insertion 1.716 ns over the flops at the slow corner, spread 0.223 ns; memories' clock pins 1.604 to 1.651 ns | 1.805 ns, spread 0.346 ns; memories 1.593 to 1.741 ns | 1.808 ns, spread 0.185 ns; memories 1.384 to 1.683 ns | met |
| Memory reads and their next stage (review finding R31) | grade: capture registers at the pins, no buffer | strips' reads +0.381 and +0.508 ns | -- | strips' reads +0.585 and +0.426 ns, next stage +0.465 and +0.412 ns; every bit on its registers with no buffer, each register within 12 um of its pin along the edge (`make capture-check`) | met |
| Memory test enable | `BIST_EN` at every memory within one period less the setup uncertainty | 3.608 ns against 7.014 ns (`make bist-en-arrival`) | 3.547 ns against 7.014 ns | 3.047 ns against 6.290 ns | met |
| Memory test clock pins | each `BIST_CLK` on its port's `CLK` net | 7 pairs (`make macro-clock-check`) | 3 pairs (strips have no test pins) | 7 pairs | met |
| Sustained power, typical corner | 18.67 mW; derivative 17.70 mW | 18.492 mW | 17.300 mW | 18.473 mW | met, 0.178, 0.400 and 0.197 mW to spare |
| Idle power | at most 14% of full load, 90% of flops gated | 3.99%, 99.5% (`make idle-power`) | 3.62%, 99.5% | 3.71%, 99.5% | met |
| Last sample of a frame to `gain_load` | at most 400 cycles | 369 cycles in every testbench run | 369 | 369 | met |
| Frame interval in the sustained workload | 576 cycles; grade 640 | 576 | 576 | 640 | met |
| Butterfly read to write-back, gain loop | six cycles, one cycle | six, held by an assertion in every run; `gain_word` to `gain_word` in one cycle | as reference | as reference | met |
| Die and pins | release 1.4's (1,611,142 um2); derivative release 1.5's, die at most 1,530,585 um2 | 1549.92 x 1039.50 um, frozen against release 1.4; abstract equal to release 1.3's but for antenna figures (`make lef-diff`) | 1500.96 x 1005.48 um, 1,509,185 um2, frozen against release 1.5; pins as release 1.4's | frozen against release 1.4; abstract equal but for antenna figures | met |
| Utilization and routing | no overflow, clean detailed route | 63.8%; 31 global-route edges over adjusted capacity; no router violation | 62.4%; 164 edges | 63.9%; 31 edges | met |
| Placed cells | about 32,000 (estimate), ceiling 64,000 | 37,006 standard cells, 675 of them spares | 37,713, 720 spares | 37,532, 720 spares | near the estimate |
| Memory test | every memory and port, faults flagged | 13,966 cycles (101.0 us); the fault bench passes | 8,062 cycles (58.3 us) | 13,966 cycles (90.9 us) | met |
| Spare cells | at least 1% of the standard cells, groups near every unit, revision tie pairs side by side | 675 (1.82%), pairs within 4.24 um | 720 (1.91%), within 3.90 um | 720 (1.92%), within 4.24 um | met |
| Static IR drop | 3% per rail, 1% of it the block's | 0.062% | 0.073% | 0.060% | met |
| DRC, LVS and antennas | kit decks, no waiver | clean, and the strict antenna deck passes | clean | clean | met |
| Configuration register | names each configuration | ID 0x0DC1_1810, `CONFIG` unmapped (0) | 0x0000_0140 | 0x000A_0100 | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes | `build/odc/views`, `release/1.8/manifest.txt`, read back by `make check-views` | `manifest_strip64.txt` | `manifest_153mhz.txt`; models' pins and arcs as release 1.4's (`make lib-diff`) | met |
| Equivalence of the routed netlist and the RTL | proved, every compare point decided | equivalent (`make equiv-final`), also in CI | equivalent | equivalent | met |
| Testbench, coverage and mutants | sign-off | twelve runs pass; 99.3% of lines, 97.7% of branches; 30 of 30 and 19 of 20 mutants | 99.3%, 97.9%; 29 of 30, 19 of 20 | 99.3%, 98.0%; 30 of 30, 19 of 20 | met |
| Sign-off | SIGNOFF PASS under `--release` | SIGNOFF PASS, 31 checks with the release bars | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | met |

### Changes in release 1.8

- Integration start (interface document, sections 2.3 and 5;
  specification, sections 3.1, 3.2 and 3.6). An integration starts only
  at a boundary whose 128 preceding slot samples were all sent with the
  probe enable, probe level and gain word that it refers to, so every lag
  of every estimate sees only echoes of samples sent with them, for a loop
  delay of up to 127 samples. A gain change (a decision's step or the
  decision that shows a written `GAIN`), a change of the enable and a
  change of the level sent count the 128 samples again from the first
  sample sent with the new value. The probe is sent at the running
  integration's level and, between integrations, at `CORR_CFG`'s level, and
  the injector takes the enable and the level from the same sample as the
  correlator.
- Version code (interface document, section 4). The ID word reads
  0x0DC1_1810 in every configuration.
- Testbench. The case generator makes an echo loop that scales each sample
  by the gain word sent with it, from the bench's own echo records. The
  cases `gain_write`, `gain_step`, `level_write`, `probe_reset` and
  `probe_slot` test the start after a written word, a decision's step, a
  level change inside an integration and while one waits on `hold`, an
  enable after a core reset and an enable inside a slot; each fails on
  release 1.7's RTL. The unlocked cases follow the new starts with every
  read kept.
- Flow. The revision tie pairs are held side by side from the first
  legalization on (`flow/revision_ties.tcl`). After the detailed route the
  routed nets are extracted and repaired with 12% margins on capacitance
  and slew, and the nets that the repair changes are routed again
  (`flow/route_repair.tcl`), since the detailed route can lengthen a net
  beyond what the repair after global routing saw (run r28).
  Release 1.7 builds from its own RTL under `release/1.7` in
  `build/odc_1.7`, `build/odc_1.7_strip64` and `build/odc_1.7_153mhz`, and
  the builds of releases 1.0 to 1.7 leave both steps out.

Table 1 gives the sustained power of each configuration at each corner, and
the idle power.

| Corner | Reference configuration | Derivative | Speed grade |
|---|---|---|---|
| slow, 1.08 V, 125 C | 15.668 mW | 14.917 mW | 15.645 mW |
| typical, 1.2 V, 25 C | 18.492 mW | 17.300 mW | 18.473 mW |
| fast, 1.32 V, -40 C | 23.043 mW | 21.235 mW | 23.028 mW |
| idle, typical | 0.403 mW | 0.369 mW | 0.373 mW |

## Earlier releases

The sections below describe releases 1.4 to 1.7 as they were signed off.
Each still rebuilds to its manifest (`make release-1.4` to `make
release-1.7`), and release 1.8 replaces them in the chip.

### Release 1.7: the three configurations laid out again

Release 1.7 is commit 218eab5 (tag `v1.7`, local), with its record, README
and tool notes up to commit 8f88b05. It repaired three RTL faults (a
`GAIN` write took effect in the correlator before the gain stage applied
it, a memory test start was refused among out-of-slot strobes, and an
`AVG_LOW` read during a test left the `AVG_HIGH` latch unchanged), joined
each memory's `BIST_CLK` pins to its port's `CLK` net, and checked the
`BIST_EN` arrival (run r27, `runs/r27_release_1_7.rst`). `signoff run
--record` and then `--release` gave SIGNOFF PASS on each layout: the
reference configuration +0.294 ns setup, +0.070 ns hold and 18.446 mW, the
derivative +0.253 ns, +0.051 ns and 17.180 mW, the grade +0.375 ns,
+0.056 ns and 18.496 mW. `make signoff` on a clean clone of 218eab5 passed
in 3,142 s, and `.ci/run` on a clean clone of 008079c in 987 s. Its RTL is
kept under `release/1.7`, and `make release-1.7` rebuilds its three
configurations to `release/1.7/manifest.txt`, `manifest_strip64.txt` and
`manifest_153mhz.txt`. Release 1.7 reads the ID word of releases 1.4 to
1.6, 0x0DC1_1410, and its first estimate after a change of gain, level or
probe enable could take echoes of samples sent with the earlier setting,
which release 1.8 repairs.

### Reference configuration: release 1.4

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
change neither release 1.4's layout nor its views. Release 1.4 rebuilds from
its own copy of the RTL and constraints under `release/1.4` (`make
release-1.4`, all 12 views equal to its manifest), and `make
reference-equiv` proves the reference configuration of releases 1.5 and
1.6's RTL equal to its routed netlist.

#### Targets and results of release 1.4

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

#### Changes in release 1.4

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

The table below gives release 1.4's sustained power of one instance at each
corner, and the
idle power.

| Corner | Release 1.4 | Release 1.3 |
|---|---|---|
| slow, 1.08 V, 125 C | 15.82 mW | 15.68 mW |
| typical, 1.2 V, 25 C | 18.66 mW | 18.52 mW |
| fast, 1.32 V, -40 C | 23.24 mW | 23.07 mW |
| idle, typical | 0.40 mW | 0.82 mW |

### Release 1.5: derivative with 64-word FFT strips

Release 1.5 is commit 1400d46. It adds the derivative, a build-time
configuration of the same RTL, testbench, constraints and flow, for a chip
that wants a smaller and cooler detector with the same function. Each FFT
strip holds two frame buffers of 32 words, so the transform uses 64 of each
strip's 256 words; the derivative's strips are the kit's
`RM_IHPSG13_2P_64x32_c2` (52,621 um2 against 96,267 um2). This is its one
departure from the specification's memory list (specification, section
10.1). At release 1.5 the reference configuration kept release 1.4's layout,
views and manifest.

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

The derivative's layout keeps the reference floorplan's order, and each port
keeps its edge and its place in release 1.4's order along it.

#### Targets of the derivative, release 1.5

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

#### Changes in release 1.5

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
  (`make release-1.4`), and at release 1.5 the reference configuration of
  the RTL was proved equal to its routed netlist (`make reference-equiv`).

### Release 1.6: speed grade at 153.6 MHz

Release 1.6 is commit 01cad7d (tag `v1.6`, local). It is the speed grade of
the reference configuration for a chip whose clock plan takes the core clock
from its 30.72 MHz reference times five: 153.6 MHz (6.5104 ns), one sample
every ten cycles, the same 15.36 MS/s. It is a build-time configuration of
the same RTL, testbench and flow (`make SPEED_GRADE=153`, define
`ODC_153MHZ`, folder `build/odc_153mhz`, sign-off configuration
`signoff/odc_153mhz.toml` named `odc-153mhz` under the locked
`odc_153mhz.limits.toml`), with release 1.4's function and cycle behaviour at
every port, closed inside release 1.4's die, pins, pin order and grid
(specification, section 11). Its RTL differs from the reference
configuration only in the configuration register, which reads 0x000A_0100.
At release 1.6 the reference configuration kept release 1.4's layout, views
and manifest, and the derivative release 1.5's. The figures below are those of run r26
(`runs/r26_release_1_6.rst`), made from the layout that commit 01cad7d
builds; the commits after it add the metal-only ECO stage's test change on
the grade, records, documents and comments of the grade's flow, and change
neither the layout nor the views.

`make signoff` on a clean clone of 803d5f3, with an empty build folder and
an empty `HOME`, rebuilt releases 1.0 to 1.5 to their manifests, proved the
reference configuration against release 1.4, checked every case against its
generator, rebuilt release 1.6, whose 12 views equal
`release/1.6/manifest.txt`, passed every own check on it and gave SIGNOFF
PASS `odc-153mhz` with 30 checks in 88 minutes beside other runs on the
machine, the power, die, frame-interval and latency goals and the record
check among them; the lock comparison had nothing to compare in the clone's
folder (run r26). `signoff run signoff/odc_153mhz.toml --release` on the
same layout in the working build gave SIGNOFF PASS with 31 checks and the
release bars, the lock comparison among them. `.ci/run` passed on a clean
clone of 803d5f3 with an empty `HOME` in 2,102 s (35 minutes) beside
`make signoff` and the release run, with release 1.6's rebuild to its
manifest in it, and on a clean clone of d0a64b2 in 3,032 s beside the two
whole sign-off runs of the released layouts below; on an idle machine it
took 1,454 s before release 1.6 joined it. The commits after 803d5f3 change
records, documents, tool notes and two comments in the grade's flow;
release 1.6 rebuilds to its manifest after them. With the tree of d0a64b2,
`signoff run signoff/odc.toml -D layout=flow_1_4` on release 1.4 gives
SIGNOFF PASS with 31 checks and `signoff run signoff/odc_strip64.toml` on
release 1.5 with 30, with the figures of runs r21 and r23 (run r26).

The grade's layout keeps release 1.4's floorplan, with each memory output
bit's capture registers in the rows just outside the memory's halo.

#### Targets of the grade beside releases 1.4 and 1.5

The table compares the grade's limits (`signoff/odc_153mhz.limits.toml` and
its configuration's goals) with sign-off run r26 and the project's own
checks of release 1.6's layout, beside release 1.4 (run r21) and release 1.5
(run r23) at 138.24 MHz under their own limits. Every target of the
reference configuration's table applies to the grade, with the period, the
crossing bound and the frame interval of ten cycles a sample.

| Target | Grade's limit | Release 1.6 (run r26) | Release 1.4 (run r21) | Release 1.5 (run r23) | Status of 1.6 |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.22 ns uncertainty | 6.5104 ns (153.6 MHz); 7.2338 ns for 1.4 and 1.5 | setup +0.196 ns, at a correlator lane's accumulator | +0.535 ns | +0.526 ns | met |
| Memory reads and their next stage | (review finding R31) | strips' reads +0.400 and +0.378 ns, next stage +0.270 and +0.214 ns; every memory output bit on its capture registers with no buffer (`make capture-check`) | +0.696 and +0.636, +0.542 and +0.535 ns | -- | met |
| Hold, slow and fast corners, 50 ps uncertainty | no negative slack | +0.073 ns at the fast corner | +0.064 ns | +0.038 ns | met |
| Scan shift, both clocks | 40 ns | setup +18.92 ns, hold +0.080 ns; eight chains pass `make scan-shift` | +19.06, +0.092 ns | +18.77, +0.060 ns | met |
| Crossings and reset releases | 6.5 ns (7.2 ns for 1.4 and 1.5) | core to cfg +1.16 ns, cfg to core +3.69 ns, reset +5.43 ns | held | held | met |
| Port budgets, west, east, south, north, register port | 2.9, 3.6, 2.9, 3.3, 20 ns | west +0.90, south +1.15, east +1.03, north +1.67 ns; port skew 0.054 ns | port skew 0.069 ns | port skew 0.134 ns | met |
| Clock tree | (flow's skew limit 0.25 ns; 0.15 ns in 1.4) | insertion 1.913 ns over the flops at the slow corner, spread 0.214 ns; memories' clock pins 1.332 to 1.781 ns | 1.754 ns, spread 0.252 ns | 1.834 ns, spread 0.417 ns | met |
| Sustained power, typical corner | at most 18.67 mW (the reference configuration's budget) | 18.560 mW; slow 15.734 mW, fast 23.12 mW | 18.657 mW (goal 18.67) | 17.040 mW (goal 17.70) | met, 0.11 mW to spare |
| Idle power | at most 14% of full load, 90% of flops gated | 3.21%, 99.50% (`make idle-power SPEED_GRADE=153`) | 3.88%, 99.50% | 3.26%, 99.50% | met |
| Frame interval in the sustained workload | 640 cycles (576 for 1.4 and 1.5) | 640 cycles | 576 | 576 | met |
| Last sample of a frame to `gain_load` | at most 400 cycles (2.60 us at 153.6 MHz) | 369 cycles in every testbench run | 369 | 369 | met |
| Butterfly read to write-back, gain loop | six cycles, one cycle | six and one, as in release 1.4 | met | met | met |
| Die and pins | release 1.4's (die at most 1,620,000 um2) | 1549.9 x 1039.5 um, 1,611,142 um2; abstract equal to release 1.4's but for antenna figures (`make lef-diff SPEED_GRADE=153`) | 1,611,142 um2 | 1,509,185 um2 | met |
| Utilization and routing | no overflow, clean detailed route | 63.9%; 36 global-route edges over adjusted capacity, all with free tracks; no router violation | 63.5% | -- | met |
| Placed cells | about 32,000 (estimate), ceiling 64,000 | 38,092 standard cells, of them 675 spares with their 225 ties and 1,733 of the memory test | 36,766 | 36,605 | near the estimate |
| Memory test | same cycles | 13,966 cycles, 90.9 us; the fault bench passes at ten cycles | 13,966, 101.0 us | 8,062, 58.3 us | met |
| Memory test power, typical corner | (section 6 of the specification) | 17.398 mW, 1.58 uJ a test (`make test-power SPEED_GRADE=153`) | 15.806 mW, 1.60 uJ (run r25) | not measured | measured |
| Spare cells | at least 1% of the standard cells, groups near every unit | 675 (1.77%), every unit's registers within 135 um of a group, both revision codes' tie pairs (`make spare-check SPEED_GRADE=153`) | 660 (1.80%) | 705 (1.93%) | met |
| Static IR drop | 3% per rail | 0.062% | 0.063% | 0.044% | met |
| DRC, LVS and antennas | kit decks, no waiver | clean, and the strict antenna deck passes | clean | clean | met |
| Configuration register | names the grade | CONFIG 0x000A_0100, ID 0x0DC1_1410; the metal-only test change sets revision 0x02 | 0 | 0x0000_0140 | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC for both modes | `build/odc_153mhz/views`, manifest `release/1.6/manifest.txt`, read back by `make check-views SPEED_GRADE=153`; models' pins and arcs as release 1.4's (`make lib-diff SPEED_GRADE=153`) | manifest 1.4 | manifest 1.5 | met |
| Equivalence of the routed netlist and the RTL | proved, every compare point decided | equivalent (`make equiv-final SPEED_GRADE=153`), also in CI | equivalent | equivalent | met |
| Coverage and mutants | sign-off | 99.3% of lines, 98.0% of branches; 29 of 30 and 19 of 20 mutants | the same | the same | met |
| Sign-off | SIGNOFF PASS under `--release` | SIGNOFF PASS, 31 checks with the release bars; 30 checks in `make signoff` on a clean clone | SIGNOFF PASS | SIGNOFF PASS | met |

#### Changes in release 1.6

- Flow (review finding R31). `flow/153mhz_settings.tcl` holds the grade's
  settings, each with its reason and run. The memory output nets are kept
  from repair before global placement, since timing-driven placement had
  buffered 43 of them in run r25's capture trial; after it, and before the
  scan chains are stitched, each bit's registers move to the rows outside
  the halo in line with the pin (`flow/capture.tcl`, 320 registers for 256
  bits). The memories' clock pins join a net up to two stages nearer the
  root where its driver keeps the fanout limit (`flow/macro_clock.tcl`). The
  port nets are kept from repair once buffered. The clock tree takes the
  derivative's skew limit of 0.25 ns, which brought the first layout's
  18.736 mW under the goal, and repair aims 0.2 ns past zero, since the
  flow's nominal extraction had kept 0.33 ns more slack than sign-off. The
  capture trial's overlay and the grade's plain trial are gone.
- Capture drive. The plan's 2x capture registers were tried on all 320: the
  strips' reads lost up to 0.29 ns, the worst path moved by 0.007 ns and power
  rose by 0.035 mW, so they keep synthesis' drive and repair sizes them
  (58 are 2x). The cause of the slow path was the long net behind a capture
  register, which the repair margin buffers (run r26).
- RTL. None changed: no register moved (R32), so the grade differs from the
  reference configuration only in the configuration register.
- Checks. `make capture-check` (with `capture-check-bad`) shows every memory
  output bit on its registers with no buffer, against its pin, in the routed
  and the ECO database; `make lib-diff` (with `lib-diff-bad`) compares a
  configuration's timing models with release 1.4's; `make clock-power`
  (with `clock-power-bad`) splits the clock network's power by part; `make
  test-power SPEED_GRADE=153` measures the memory test on the grade.
- Clock network power. The grade's clock network draws 2.631 mW against
  release 1.4's 2.718 mW. Its full-rate part (the tree above the gates, the
  gates, the branches below the first-level gates, which are open on every
  cycle, and the memories' clock edges) drew 12.27 pJ a cycle in release 1.4
  and 10.97 pJ in the grade, so about the same power at 11.1% more cycles;
  the branches below the second-level gates follow the samples and drew
  65.2 and 60.7 pJ a sample (`make clock-power`, run r26).
- Sign-off configuration. `signoff/odc_153mhz.toml` takes the power goal of
  at most 18.67 mW, and `runs/signoff.csv` the grade's recorded figures.
- Releases. `make release-1.6` rebuilds the grade and compares its views
  with `release/1.6/manifest.txt`; `make signoff` ends with the grade.
- Metal-only ECO. No fix was left on the routed database. The stage's test
  change on the grade (`eco/153mhz_change`) sets revision 0x02 and the
  sticky flag; its base-layer check, proof and capture check pass (run r26).
  The derivative's test change was renewed to apply to the present RTL.

#### The qualification step before it (run r25)

Run r25 qualified the ten-cycle cadence in the specification, the model,
the case generator and every bench (each takes `+sample_cycles` and
`+period_ns`, nine and 7.2338 ns by default), gave the grade its build and
sign-off configuration, and sized the closure with two trial layouts: with
release 1.4's flow the grade kept +0.047 ns, and with the capture registers
at the pins and the memory clocks early +0.281 ns. At ten cycles every case
passes with the same gain decisions (`make cadence-compare`), the frame
interval is 640 and the latency 369 cycles. The memory test on release 1.4
draws 15.806 mW at the typical corner (integration notes, section 12.4).

## What is closed and what is open

Closed: the specification and interface document, the bit-exact reference
model, the full-size RTL at 16 lanes with the memory test in every
configuration, the self-checking testbench (twelve runs on each
configuration, all passing, compared with the model; on release 1.8's
three layouts the sign-off command caught 30 of 30 mutants of the whole
design in the reference configuration and the grade and 29 of 30 in the
derivative, 19 of 20 control mutants in each, and measured 99.3% of lines
and 97.7 to 98.0% of branches covered), the fault-injection bench of the memory test on both strip
macros and at both cadences, the case generator's byte-for-byte check, the
design review's findings R1 to R33, the start of an integration after a
change of gain, probe level or enable, the cadence of nine and ten cycles a
sample in the model and every bench, constraints for both modes and both
clocks, the flow from synthesis to GDS with scan chains, clock tree, capture
registers, spare cells, routing and the hand-off views, the functional ECO
stage of release 1.1, the metal-only ECO stage with its base-layer check,
and the power and die goals of every configuration. On each of release
1.8's three layouts the sign-off command passes every check, and the
project's own checks pass: the view read-back, the abstract comparison with
the earlier release and on the grade the timing-model comparison with
release 1.4 and the capture check, the four-state reset run, the register
port reset check, the idle clock-gate check, the memory access check, the
failed-assertion run, the memory test's fault runs, the long margin run, the
scan shift through all eight chains with no memory access, the idle-power
ratio, the strict antenna deck, the spare check, the `BIST_EN` arrival and
memory clock pin checks, and the equivalence of the routed netlist with the
RTL; releases 1.0 to 1.7 rebuild to their manifests. `signoff/pending` and
`tb/pending` are absent, since nothing is pending.

Open, each with its reason in the run records and the integration notes:

- The count of samples sent with the present setting has a branch for a
  change in the same cycle as an in-slot strobe that no bench run reaches:
  decisions reach the correlator between strobes, and the bench's writes
  take effect at least one cycle away from them (run r28).
- The echo loop of the new cases switches the bench's echo gain at the
  sample where the model puts a new gain word on `tx_out`; the bench checks
  each `gain_load` against the 400-cycle limit and its word, so a shift of
  the word's timing by a few cycles shows only through the integration
  starts that the cases check. In-slot writes of the enable or the level
  are applied from the second sample after them, which holds with 0.43 ns
  to spare at 138.24 MHz in the bench's timing (run r28).
- Clean estimates in the 60 dB loop at `N*W` = 16 read 48.7 to 52.3 dB, so
  a level-16 integration reads below the 49.5 dB that the estimator's
  documented bias allows for; the cases check exact words (run r28).
- `mbist_strobe` reaches every cycle of the sample period through queued
  reads ahead of each start, as a probe of this RTL's register port timing
  showed; a change of that timing needs the probe again (run r27).
- Power margins: the reference configuration 0.178 mW (18.492 against
  18.67 mW), the derivative 0.400 mW (17.300 against 17.70 mW), the grade
  0.197 mW (18.473 against 18.67 mW).
- The derivative's and the grade's clock trees are built with a skew limit
  of 0.25 ns in place of 0.15 ns, the grade's repair aims 0.2 ns past zero
  because the flow's nominal extraction kept 0.33 ns more slack than
  sign-off (run r26), and the derivative bounds its leaf clusters to 100 um
  across, since a cluster around strip 0 was routed around the macro (run
  r27). The derivative's flops' insertion delay spreads over 0.346 ns.
- In the grade both strips' clock pins, test clock pins with them, stay on
  one leaf net, since a net further up would exceed the fanout limit with
  their eight pins; the averages and totals memories' pins sit one or two
  stages up. The strips' reads keep +0.585 and +0.426 ns (run r28).
- Of the control mutants, `u_mbist_strip0.address_q` without a reset
  survives: it changes no port, since the counter is loaded at the start of
  every element before any access and the enables are 0 until then.
  `u_fft.bin_index` without a reset survived the derivative's draw of the
  whole design in run r28 (29 of 30): the register is loaded on the edge
  that sets its valid and read only with that valid, so no port shows
  the missing reset. Only a scan unload after a core reset would show it,
  and the testbench has no record that shifts the scan chains; no test
  catches it.
- The memory test was run against the kit's behavioural memory models and
  the project's own fault models, the derivative's 64x32 strips included.
  The macros are black boxes in DRC and LVS, so nothing checks the BIST
  multiplexers inside them against their layout. The power of a running
  test was measured on releases 1.4 and 1.6, over a window that starts 18
  cycles after the test does; it was not measured on the derivative or on
  releases 1.7 and 1.8.
- The `BIST_EN` arrival check and the other routed-database scripts use the
  flow's extraction, scaled to the slow corner, not the sign-off command's.
- The first failure is recorded once, in the sequencer, so the compared
  words of all collars (192 bits, held at 0 outside a test) cross the die.
- At ten cycles a sample five core resets of `reset_core` come within the
  case generator's reach of a frame's decision, which the bench passes with
  13 to 67 cycles to spare (`tests/cases/cadence_cases.txt`).
- The derivative at 6.5104 ns, a comparison and not a target, missed setup
  by 0.060 ns in run r25; it was not tried again.
- The metal-only ECO stage's test changes under `eco/` are patches of the
  RTL of commit 8f88b05 (release 1.7), where all three apply; the
  reference configuration's (`eco/test_change`) no longer applies to
  release 1.8's RTL, and none was run on release 1.7's or 1.8's layouts.
  They stay in the tree outside the build and CI. The stage's routed
  netlist is proved equal to the patched RTL only through the patched
  synthesis, in two proofs (runs r22 and r24), and a flop that a fix takes
  into use is in no scan chain and takes its clock from the nearest net of
  the ungated tree.
- The layouts on the way to releases 1.7 and 1.8 (runs r27 and r28) were
  judged by the sign-off checks and the spare check alone.
- On a netlist with one gate changed deep in the growth unit's rise test
  (release 1.2's `_47573_`), the equivalence proof with both resets named
  still ends with no answer (exit 2). The flow counts that as a failure.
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
  kit's extra DRC rules for a block of over 10,000 cells.

## Hand-off views

`make release-1.8` builds every view of release 1.8's three configurations
from their routed databases into `build/odc/views`, `build/odc_strip64/views`
and `build/odc_153mhz/views` and compares them with
`release/1.8/manifest.txt`, `manifest_strip64.txt` and `manifest_153mhz.txt`
(`make views` with `STRIP_WORDS=64` or `SPEED_GRADE=153` builds one). The
views are the GDS merged with the SRAM layouts, the abstract LEF, Liberty
models at the slow, typical and fast corners (each written with its corner
alone loaded), the netlist with its scan chains and a list of the chains,
SPEF for each corner, SDC for the `func` and `shift` modes, and a manifest
with each file's size and checksum. `make check-views` reads each view back
in a session of its own and compares the models with the block's own timing;
`make check-views-bad` shows it failing on faulty copies. `make release-1.4`,
`make release-1.5`, `make release-1.6` and `make release-1.7` rebuild the
earlier releases' views into `build/odc_1.4/views` to `build/odc_1.6/views`
and, for release 1.7, `build/odc_1.7/views`, `build/odc_1.7_strip64/views`
and `build/odc_1.7_153mhz/views`. The integration notes (`doc/integration.rst`) tell
how the chip integrates and times the block, how it runs the memory test,
how a chip chooses and integrates the derivative (section 11) and the speed
grade (section 12), what releases 1.7 and 1.8 change for the chip (sections
13 and 14), and
how a metal-only fix is made, and each release run's record lists the
manifest. `make lef-diff` compares an abstract with the earlier release's,
and `make lib-diff SPEED_GRADE=153` the grade's timing models with release
1.4's.

## Building and testing

The test command, which CI runs, is

    make ci

It runs, on the reference configuration, the sign-off command's lock,
design, testbench, coverage and mutant checks, a four-state simulation of
the outputs after reset, the register port reset check (`make port-reset`),
the idle clock-gate check (`make gate-check`), the memory access check and
its failing copy (`make memory-access`, `make memory-access-bad`), the
failed-assertion run (`make bench-assert-bad`), the memory test's fault
runs and their failing copies (`make mbist-faults`, `make mbist-faults-bad`),
and the case generator's byte-for-byte check and its failing copy
(`make cases-check`, `make cases-check-bad`). At ten cycles a sample it runs
the twelve bench runs beside the nine-cycle ones and compares their gain
decisions (`make cadence-compare`), the checks that must fail on a wrong
cadence (`make cadence-checks-bad`, `make cadence-bad`, `make
gate-marks-bad`) and the grade's CONFIG case (`make grade-config`), and with
`SPEED_GRADE=153` the sign-off command's bench checks, the four-state,
port-reset, gate, memory-access and memory-test fault runs at 6.5104 ns. On
the derivative (`STRIP_WORDS=64`) it runs the bench checks, the four-state
run, the fault runs and their failing copies, synthesis through placement
with scan, the floorplan and scan check and the early sign-off run. It then
rebuilds releases 1.0 to 1.8 and compares their views with their manifests
(`make release-1.1` to `make release-1.8`, three layouts in each of releases
1.7 and 1.8), and on each of release 1.8's layouts proves the routed netlist
equal to the
RTL (`make equiv-final`) and runs the spare, `BIST_EN` arrival and memory
clock pin checks with their failing copies (`make spare-check`, `make
bist-en-arrival`, `make macro-clock-check` and their `-bad` targets), and on
the grade the capture check and the abstract and timing-model comparisons
with release 1.4 (`make capture-check`, `make lef-diff`, `make lib-diff`,
with their failing copies).

Each release is built from this tree, with its own RTL kept under `release/`.
Release 1.3's sources are in `release/1.3/rtl`, listed in
`release/1.3/files.txt`, release 1.2's in `release/1.2/rtl` and release
1.1's in `release/1.1/rtl`, each with its list. Release 1.0's are release
1.1's with the three files of `release/1.0/rtl` in their place. Release
1.4's are in `release/1.4/rtl` with its constraints in
`release/1.4/constraints`, and those of releases 1.5 and 1.6 in
`release/1.6/rtl`. Releases 1.0 to 1.3 take the constraints kept in
`release/1.3/constraints`, release 1.7's RTL is in `release/1.7/rtl`, and
each release keeps the flow settings that it was built with (`release/1.0/flow_settings.tcl` for 1.0 and 1.1, and
`release/1.2`, `1.3`, `1.5` and `1.6/flow_settings.tcl`); release 1.6 also
keeps its memory clock and capture steps (`release/1.6/macro_clock.tcl`,
`release/1.6/capture.tcl`). `make release-1.0` runs the full flow from
synthesis to GDS and views with release 1.0's RTL in `build/odc_1.0`, and
fails unless every view equals `release/1.0/manifest.txt` in size and
digest. `make release-1.1` then synthesizes release 1.1's RTL in
`build/odc_1.1`, makes the ECO on release 1.0's routed database and netlist
there, and builds the views of its result, which must equal
`release/1.1/manifest.txt`. `make release-1.2` to `make release-1.6` run the
full flow with their release's RTL in `build/odc_1.2` to `build/odc_1.6`,
whose views must equal their manifests, `make release-1.7` the three
configurations of release 1.7's RTL in `build/odc_1.7`,
`build/odc_1.7_strip64` and `build/odc_1.7_153mhz`, and `make release-1.8`
those of `rtl/` in `build/odc`, `build/odc_strip64` and `build/odc_153mhz`.
The builds of releases 1.0 to 1.7 leave out the steps that hold the
revision tie pairs (`flow/revision_ties.tcl`) and repair the routed nets
(`flow/route_repair.tcl`), which came with release 1.8. `make reference-equiv` proves the reference
configuration of releases 1.5 and 1.6's RTL equal to release 1.4's routed
netlist.

`make signoff` builds release 1.8: it checks the cases against their
generator, rebuilds releases 1.1 to 1.7 to their manifests, builds release
1.8's three layouts and compares their views with their manifests, and then,
for the three configurations side by side, runs the project's own checks
(among them `make check-views`, `make long-margin`, `make antenna-strict`,
`make equiv-final`, `make power-corners`, `make lef-diff`, `make
spare-check`, `make scan-shift`, `make mbist-faults`, `make
bist-en-arrival` and `make macro-clock-check`, and on the grade `make
lib-diff` and `make capture-check`), the whole sign-off (`signoff run` with
`signoff/odc.toml`, `signoff/odc_strip64.toml` and
`signoff/odc_153mhz.toml`), and the clock-tree, worst-path, power and
output-port slack reports (`make clock-tree`, `make worst-paths`, `make
power-table`, `make port-slack`) from each sign-off run's extraction and
power check. Each of these targets takes `SPEED_GRADE=153` for the grade or
`STRIP_WORDS=64` for the derivative and works on the reference
configuration without either, in `build/odc`. With `-D layout=flow_1_4`,
`signoff run signoff/odc.toml` signs off release 1.4 as `make release-1.4`
rebuilds it. `make clock-power-runs clock-power` splits the clock network's
power of release 1.4 and the grade by part, and `make test-power
SPEED_GRADE=153` measures a running memory test on the grade. `make
ir-pitch` repeats the static drop with sparser chip straps, an analysis
apart from the sign-off run. Single stages are `make synth`, `make
floorplan`, `make scan`, `make pdn`, `make place`, `make cts`, `make grt`,
`make drt`, `make gds`, `make views` and `make layout`. Release 1.1's ECO is
judged with `signoff run signoff/odc.toml -D layout=eco` once `make
release-1.1` has built it.

A metal-only fix is made with `make eco-metal ECO_METAL_PATCH=FILE
ECO_METAL_START=FOLDER` on a routed layout, by default the stage's test
change in `eco/test_change` on `build/odc/final`, with `STRIP_WORDS=64`
the derivative's test change in `eco/strip64_change` on
`build/odc_strip64/final`, and with `SPEED_GRADE=153` the grade's in
`eco/153mhz_change` on `build/odc_153mhz/final` (none is a release), and
judged with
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
| `designs/` | the derivative's and the speed grade's design descriptions |
| `doc/` | specification, interface, design review table, integration notes, layout pictures |
| `model/` | bit-exact reference model and its self-check |
| `rtl/` | SystemVerilog RTL, one module a file |
| `tb/` | top-level testbench, four-state reset, register port reset, clock-gate and scan checks |
| `verif/` | memory access check, the memory test's fault models and bench, and the make rules of the base-layer, faulty-netlist, fault and case runs |
| `tests/cases/` | testbench cases generated from the model by `make_cases.py`, the derivative's own memory-test cases among them |
| `constraints/` | constraints of the functional and shift modes |
| `flow/` | layout scripts by stage, the derivative's and the speed grade's settings, the capture registers and early memory clocks, the spare cells, both ECO stages, and release 1.1's die and pins |
| `scripts/` | own checks, view read-back, the ECO patch finder, clock-tree, worst-path, slack-class, power, clock-power, LEF, Liberty, capture and supply reports |
| `signoff/` | sign-off configurations of every configuration, their shared settings, layout files with the frozen comparison, feed points, and the specification's limits |
| `release/` | the RTL, constraints, flow settings and steps, and view manifests of releases 1.0 to 1.8 (release 1.8's RTL is `rtl/`) |
| `runs/` | run table and run records |
| `eco/` | the metal-only ECO stage's test changes of every configuration, patches of release 1.7's RTL, not releases |
| `tools/` | tool commands, synthesis script and tool notes |
