.. r27_release_1_7.rst : release 1.7, three RTL faults and the memory test pins repaired

r27 Release 1.7: three RTL faults and the memory test pins repaired
===================================================================

Release 1.7 repairs three faults of the RTL, which every configuration
shares, the speed grade's memory clock step, and an unmeasured timing
premise of the memory test, and lays out the reference configuration, the
derivative and the speed grade again, each inside the die and pins of its
earlier release (1.4, 1.5 and 1.4). Every figure below is from the layouts
that ``make release-1.7`` builds from commit 218eab5 in ``build/odc``,
``build/odc_strip64`` and ``build/odc_153mhz``, whose views equal
``release/1.7/manifest.txt``, ``manifest_strip64.txt`` and
``manifest_153mhz.txt``, unless a section names another layout. Slack is the
sign-off command's, setup at the slow corner and hold at the fast one, with
5% OCV and 0.22 ns setup uncertainty.

The faults and their repair
---------------------------

GAIN write. A write restarted the integration at once and the correlator
latched the written register as ``gain_at_start``, while the port's
``gain_word``, which the gain stage applies, kept the old word until the next
decision's ``gain_load``, up to ``64*C + 369`` cycles later. In an echo loop
of 60 dB driven by the port (``GAIN`` 320, ``N*W`` = 16, about 50.5 dB read), a
write of 800 and then 320 read 28.6 dB at nine cycles a sample where 49.5 to
61 dB is right. ``odc_gain.sv`` now holds a write pending until the decision
whose ``gain_load`` shows it, and that decision counts as the change
(``gain_changed`` in the cycle of a decision's own change, release count
cleared again). The write still loads the register and clears the release
count at once, so a release step cannot follow a written word before an
estimate of it. The correlator latches the port's ``gain_word`` at each
start. ``MARGIN`` keeps the register, as the interface document states.

Refused start. The correlator's ``busy`` held the registered
``res_in_valid`` without the slot, and a register access opens the
correlator's coarse gate, so an ``MBIST_CTRL`` write that took effect on the
edge after an out-of-slot strobe found the correlator busy. ``busy`` now
takes the in-slot strobe. The other terms of ``units_busy`` were read for the
same fault: the transmit pipeline registers only in-slot samples, the
transform and growth units take nothing from the strobes, and the gain
unit's ``reg_gain_we`` is a ``GAIN`` write alone.

``AVG_HIGH`` latch. The latch loaded only on a memory read, and a test makes
none. An ``AVG_LOW`` read during a test now loads it with 0.

Memory clock pins. The grade's step that moves the memories' clock pins
nearer the root matched ``A_CLK`` and ``B_CLK`` alone and left ``A_BIST_CLK``
and ``B_BIST_CLK`` on their leaf nets. It now moves both pins of each port,
and after the tree every configuration joins a port's two pins where the
tree builder left them on neighbouring leaves, which it had done once on
release 1.4 (``u_tot_i``'s ``A_BIST_CLK`` on ``clknet_leaf_23__00363_``, its
``A_CLK`` on ``clknet_leaf_24__00363_``).

``BIST_EN`` arrival. ``make bist-en-arrival`` reports the latest arrival at
every ``?_BIST_EN`` pin from the routed database at the slow corner, with
the 5% late derate and the views' slow-corner parasitics, and fails above
one period less the setup uncertainty.

Tests
-----

Three cases, in one bench run of their own in every configuration, each seen
to fail on commit 6f666f4's RTL (in a separate work tree) and to pass on the
repaired RTL:

================  ====================================================  ====================================================
Case              Checks                                                Before the repair
================  ====================================================  ====================================================
``gain_write``    echo loop of 60 dB driven by the port's               ``ISOLATION`` 0x10349 against 0x1032f (52.6 against
                  ``gain_word``; ``GAIN`` 320, 800, 320;                50.9 dB), then 0x10190 against 0x10313 (25.0 against
                  ``ISOLATION``, ``MARGIN`` and ``ECHO`` after each     49.2 dB)
                  estimate
``mbist_strobe``  36 starts of the averages memory's test among         ``MBIST_STATUS`` 0x0a (refused) against 0x01 (busy),
                  out-of-slot strobes, at every cycle of the sample     in every configuration
                  period
``mbist_latch``   ``AVG_LOW`` read during a totals-only test, then      ``AVG_HIGH`` 0x0112b9e0 against 0
                  ``AVG_HIGH``
================  ====================================================  ====================================================

The sign-off command takes at most twelve bench runs, so ``reset_core`` and
``reset_cfg`` now share one. The model tracks the gain at the port and the
pending write; its self-check gains checks that fail on the old model (seven
fail). Of the cases that the repair unlocked, ``echo_change`` and
``slot_edge`` changed: the first one's write after an integration's last
window no longer restarts at once, and the second's writes near a window
boundary now check that the integration runs on and restarts after the
showing decision (that section runs at ``W = 32``, so that the write does
not land beside a decision). Every read and decision check is kept, the
other unlocked cases regenerate byte for byte, and ``make cases-check``
passes on all 36 files. ``mbist_strobe`` reaches every cycle of the sample
period through queued reads ahead of each start, as a probe of this RTL's
timing showed; a change of the register port's timing would need that probe
again.

A probe of the ``gain_write`` case with the loop gain taken at the transmit
sample, 40 samples before the residual, in place of the residual sample,
read 27.2 dB after the downward write on the repaired RTL: the integration
restarted by the showing decision starts 8 samples after it, and its lags
near 40 still see echoes sent at the old gain. A decision's own step behaves
the same way. This is listed as open; the case uses the residual-time gain.

Layouts
-------

The reference configuration was laid out once. The grade took two
layouts. The first passed a whole sign-off run (+0.261 ns, +0.046 ns,
18.636 mW), but its capture check failed: legalization had left three of
strip 1's capture registers 13.7, 22.3 and 23.7 um from their pins along the
edge against 12 um, since the sites in line with those pins were taken.
The capture step now sets a register that legalization moved out of the
check's bounds on the nearest sites within them that hold no other capture
register, fixed cell or blockage, holds it, and legalizes the cells that it
displaced (a first try set the location before the row's orientation, so
mirrored rows put the registers a row low, and the placement check failed).
The release layout passes the capture check with 11.92 um at most along the
edge, at +0.375 ns, +0.056 ns and 18.496 mW. In it both strips' clock pins,
test clock pins with them, stay on one leaf net, since a net further up
would exceed the fanout limit with their eight pins; the strips' reads keep
+0.463 and +0.454 ns and their next stage +0.517 and +0.376 ns (``make
slack-classes`` on the sign-off extraction).

The derivative took three layouts, each judged by the sign-off slack, clock,
electrical, power and frozen checks:

1. Its outline follows from its synthesized area, so the repaired RTL gave
   a die of 1503.36 x 1005.48 um and moved 58 pins, and the frozen check
   against release 1.5 failed. The derivative now takes release 1.5's die
   and pins from ``flow/interface_1_5.tcl`` (``make interface-1.5``).
2. In release 1.5's die, the tree builder put one of strip 0's port B
   capture registers (64, 378 um) into a leaf cluster whose other seven
   registers and inverter lie below the strip (y 234 to 253 um). The net was
   routed around the macro, 1.85 mm for 199 um of span, and its ``inv_8``
   gave 258 ps at that pin at the typical corner against 150 ps. Many other
   clock nets cross a memory in every layout with buffers sized for it, so
   the derivative's settings alone bound a sink cluster to 100 um.
3. The release layout: all checks pass.

Table 1 gives the three configurations of release 1.7 beside their earlier
releases.

==========================  =========  =========  =========  =========  =========  =========
Figure                      1.4 (r21)  1.7 ref.   1.5 (r23)  1.7 der.   1.6 (r26)  1.7 grade
==========================  =========  =========  =========  =========  =========  =========
Setup slack, ns             +0.535     +0.294     +0.526     +0.253     +0.196     +0.375
Hold slack, ns              +0.064     +0.070     +0.038     +0.051     +0.073     +0.056
Power, typical, mW          18.657     18.446     17.040     17.180     18.560     18.496
Clock network, mW           2.718      2.664      --         2.570      2.631      2.583
Standard cells              36,766     36,783     36,605     36,883     38,092     37,516
Spare cells                 660        660        705        645        675        720
Port skew, ns               0.069      0.077      0.134      0.078      0.054      0.095
IR drop, %                  0.063      0.061      0.044      0.066      0.062      0.082
==========================  =========  =========  =========  =========  =========  =========

Memory test pins
----------------

Table 2 gives the latest ``BIST_EN`` arrival and the test clock pin check on
the released layouts before the repair (rebuilt by ``make release-1.4`` to
``make release-1.6``) and on release 1.7.

===========================  ==============  ========  ============  ===============
Layout                       ``BIST_EN`` ns  Bound ns  Worst pin     Clock pin pairs
===========================  ==============  ========  ============  ===============
release 1.4                  3.053           7.014     ``u_tot_i``   1 of 7 apart
release 1.5                  2.924           7.014     ``u_tot_i``   3 on one net
release 1.6                  3.509           6.290     ``u_strip1``  7 of 7 apart
release 1.7, reference       3.716           7.014     ``u_strip1``  7 on one net
release 1.7, derivative      3.405           7.014     ``u_tot_i``   3 on one net
release 1.7, grade           4.370           6.290     ``u_strip1``  7 on one net
===========================  ==============  ========  ============  ===============

The arrival counts from the clock source's edge, the launching flop's
clock latency included, through one flop (``u_mbist.bist_en_q``) and its net
to the seven pins (three in the derivative, whose strips have no test pins).
With the flow's nominal extraction the path of release 1.4 was added up by
hand to the reported 2.948 ns (clock pin 1.655 ns and four stages, 5% late
derate). The checks fail on faulty copies: a bound
below the arrival, a lost arrival, missing pins, a cut line, no report, a
disconnected pin, and a test clock pin moved to another net.

In the grade, the averages memory's and the totals memories' clock pins,
test clock pins with them, sit one or two stages nearer the root (1.331 to
1.637 ns against 1.810 ns at the flops), and the strips stay on a leaf. The
checks run on another layout with ``CHECK_FINAL`` (and ``CHECK_SDC`` for
release 1.4's own constraints), for example ``make BUILD=build/r27_old/odc_1.4
CHECK_FINAL=build/odc_1.4/final CHECK_SDC=release/1.4/constraints/odc_func.sdc
bist-en-arrival macro-clock-check``.

Releases kept
-------------

Releases 1.5 and 1.6 now build in ``build/odc_1.5`` and ``build/odc_1.6`` from
the RTL kept under ``release/1.6``, with their flow settings and release
1.6's memory clock step kept under ``release/``. After every flow change of
this run, releases 1.4, 1.5 and 1.6 were rebuilt equal to their manifests,
and ``make reference-equiv`` proves the reference configuration of that RTL
against release 1.4.

Sign-off
--------

``signoff run`` with ``--record`` on each layout gave SIGNOFF PASS with 30
checks and wrote its figures to ``runs/signoff.csv``; with ``--release`` on the
same layouts it gave SIGNOFF PASS with 31 checks, the lock comparison and the
record check among them (``runs/excerpts/r27_record.txt``,
``r27_release_summary.txt``). The grade's record run was made again after the
capture step's change, on the layout of commit 218eab5. The project's own
checks pass on all three layouts (``r27_own_checks.txt``): view read-back,
four-state, port reset, clock gates, long margin, scan shift, idle power (3.21,
3.24 and 4.12% of full load), strict antennas, equivalence of the routed
netlist, power corners, memory access, abstract comparison, spares, the
failed-assertion run, 102 memory test fault runs (130 on the derivative),
``BIST_EN`` arrival, memory clock pins, and on the grade the timing-model
comparison and the capture check, each with its failing copies.

========================  ============  ============  ============
Check                     Reference     Derivative    Grade
========================  ============  ============  ============
``--record``              PASS, 30      PASS, 30      PASS, 30
``--release``             PASS, 31      PASS, 31      PASS, 31
Setup, ns                 +0.294        +0.253        +0.375
Hold, ns                  +0.070        +0.051        +0.056
Power, mW                 18.446        17.180        18.496
Goal, mW                  18.67         17.70         18.67
Coverage, lines           99.2%         99.3%         99.3%
Mutants, all and control  30/30, 19/20  30/30, 19/20  30/30, 19/20
========================  ============  ============  ============

``make signoff`` on a clean clone of 218eab5, with an empty build folder and
an empty ``HOME``, checked every case against its generator, rebuilt releases
1.0 to 1.6 to their manifests, built release 1.7's three layouts equal to
theirs, ran every own check on each, and gave SIGNOFF PASS for ``odc``,
``odc-strip64`` and ``odc-153mhz`` with 30 checks each, the record check
among them, in 3,142 s (``r27_make_signoff.txt``); the lock comparison had
nothing to compare in the clone's folder. ``.ci/run`` passed on a clean clone
of 218eab5 with an empty ``HOME`` in 1,386 s, beside the three release runs
and ``make signoff``, and on a clean clone of 008079c, whose later commits
change only records and the README, in 987 s on an otherwise idle machine.

Not run or open
---------------

- Release 1.7 reads ID 0x0DC1_1410 and the ``CONFIG`` words of releases 1.4,
  1.5 and 1.6, because the locked cases read them, so software cannot tell
  the repaired release by its registers.
- The estimate after any gain change can mix echoes of the old gain at lags
  near the loop delay, as the probe above shows.
- The metal-only ECO stage's test changes still apply to the RTL (with line
  offsets) but were not run on release 1.7's layouts.
- The layouts on the way were judged by partial checks; only the release
  layouts ran the whole sign-off.
