.. r04_signoff.rst : whole sign-off run of the routed block

r04 Whole sign-off run
======================

The block was rebuilt from synthesis to GDS with ``make layout`` at commit
e7026a4 and signed off with ``signoff run signoff/odc.toml --record`` at
commit 229d8ab, whose RTL, constraints and flow are those of e7026a4. The run
took 29 minutes, most of it in the DRC deck, and ended in SIGNOFF PASS with
29 checks passed and frozen, rebuilt, levels, faults and record not
applicable. Its verdict lines are in ``excerpts/r04_signoff_summary.txt`` and
its figures in ``signoff.csv``.

First whole run and its three failures
--------------------------------------

The first whole run (at commit e7026a4, with the older testbench) failed
four checks, each for its own cause.

- structure: the lockup latch that the scan stitching puts between the
  ``cfg_clk`` and ``core_clk`` flops of chain 3 was not listed. It is now
  under ``[[allow]]`` with its reason.
- rtl: 768 registers, every bit of the 16 lanes' I and Q partial sums, were
  reported as different from the RTL. The RTL reader flattens the four
  per-group copies of the residual sums and window flags into single vectors,
  and the four copies are clones with the same next state, so the
  register-by-register comparison could not pair each copy with its group.
  The copies are listed under ``[[retimed]]``, the lanes then rest on the
  comparison's random runs, and the equivalence tool proves the whole final
  netlist equal to the RTL (``make equiv-final``). The check passes with 285
  of 16,446 compare points on random cycles.
- mutants: 25 of 30 caught against 26. The testbench now checks that
  ``reg_rdata`` changes only one cycle ahead of a read's acknowledge, which
  catches the inverted capture enable of the register port (26 of 30).
- record: no ``runs/signoff.csv`` yet, written by this run.

Results
-------

The table gives the main figures of the run.

===================================  ===================================
Figure                               Value
===================================  ===================================
setup slack, func, slow corner       +0.308 ns
hold slack, fast corner              +0.062 ns
setup slack, shift, slow corner      +18.967 ns
clock skew / port skew               0.132 ns / 0.064 ns
clock latency / clock slew           2.28 ns / 57.7 ps
placed cells / logic cells           34,448 / 27,496
cell area / utilization              596,486 um2 / 60.4%
die / core                           1548.5 x 1039.5 um / 1528.3 x 1016.8 um
router violations                    0
power, sustained workload            20.70 mW (memories 8.43 mW)
static drop, VDD / VSS               0.064% / 0.059% (0.77 mV)
gate-level runs                      22 of 22
mutants caught                       26 of 30, 18 of 20
coverage                             99.9% lines, 99.0% branches
===================================  ===================================

The static drop is fed at the 294 VDD and 260 VSS points where the chip's
TopMetal2 straps, at the 75.6 um pitch of the integration notes, cross the
block's TopMetal1 pins. It stays far inside the block's 1% share of the
specification's 3%.

Idle power
----------

``make idle-power`` ran the sign-off command's power check twice on the same
final layout, once on the sustained workload's steady state and once on the
idle run, and ``scripts/idle_ratio.py`` compared the standard-cell power and
traced every flop's clock to a clock gate or a clock port
(``excerpts/r04_idle_power.txt``).

==========================  ============  ============
Figure                      Result        Limit
==========================  ============  ============
idle standard-cell power    4.62%         14%
flops behind a clock gate   99.56%        90%
==========================  ============  ============

Idle standard-cell power is 0.567 mW against 12.28 mW at full load. The 22
flops outside the gates are the slot register, the synchronizers, the
handshake and the reset synchronizers.

Survivors of the mutant draw
----------------------------

Four mutants of the whole-design draw and two of the control draw survive.
None of them changes anything at the ports, so no port-level test can catch
them.

- ``u_fft.bin_index`` without reset: it is always loaded before it is read
  with ``bin_valid``.
- ``u_strip1`` read enable stuck at 1: extra reads of an idle strip whose data
  is never selected.
- ``u_corr.busy``, ``u_corr.u_iso.busy``, ``fft_enable`` and ``u_fft.busy``
  terms stuck: they only keep a coarse clock gate open longer, which only the
  idle-power run can see.

What was not run
----------------

The release bars (``--release``) were not applied. The decks ran with the
kit's extra rules and without a metal density check, and the memories are
black boxes in LVS.
