.. r07_review_cases_and_freeze.rst : second review's cases, shared ties, RTL freeze

r07 Second review's cases, shared tie cells and RTL freeze
==========================================================

A second review of the plan raised six cases, R10 to R15 in the design review
table. Each got a directed test, which was run on the RTL of commit 7517493
before anything was changed. Two failed and were fixed in the RTL, and four
passed, so that part of the design was left alone. The flow then gave each tie
cell up to eight loads. The block was rebuilt from a clean clone of commit
c2b0813 with ``make signoff``, and signed off with
``signoff run signoff/odc.toml --record`` on that layout.

Review cases
------------

The table gives each case's test and its result before and after the fixes.

======  ===========================================  ====================================  ============
Case    Test                                         RTL of 7517493                        Now
======  ===========================================  ====================================  ============
R10     slots opened 0, 1 or 2 cycles ahead of the   every run failed: "tx_out_valid 0,    pass
        first valid, in all twelve runs              expected 1 three cycles after
                                                     tx_in_valid"
R11     ``test=growth``, tone growing to 4,096 and   pass (with slot leads of 1 and 2)     pass
        8,191 on one bin
R12     ``test=slot_edge``, gain step and ``GAIN``   pass (with slot leads of 1 and 2)     pass
        write after a slot's end
R13     ``test=echo_change``, settings written       pass (with slot leads of 1 and 2)     pass
        during an integration and its estimate
R14     ``make port-reset``, 10,160 writes cut by    29,354 changes between clock edges    pass
        either reset
R15     ``test=settle``, frames cut 30 samples in;   pass (with slot leads of 1 and 2)     pass
        ``test=idle`` ends its slot inside a frame
======  ===========================================  ====================================  ============

R10 was fixed in commit 95bf87b. The transmit and correlator coarse gates
opened on the registered slot, so a slot that rose in the cycle of its first
valid lost that sample at the west and south input registers. Both gates now
also open on ``tx_in_slot`` itself. The path from the port to the gate
latches has a 2.9 ns input budget, and timing is met.

R14 was fixed in commit 7bb70eb. Either reset cleared the core's transfer
control at once, so the write strobe and the register clock-gate enables could
change between ``core_clk`` edges. The lines of ``make port-reset`` on the
earlier RTL (``excerpts/r07_port_reset_before.txt``) include::

  cfg_rst_n   u_regs.write_strobe between edges                        343
  cfg_rst_n   u_regs.u_cg_gain_limits.enable between edges              83
  core_rst_n  u_reg_port.hold_load between edges                      2828
  PORT RESET FAIL (29354 violations)

Each side now clears its transfer control synchronously, from the other
side's reset taken through a reset synchronizer and a two-stage synchronizer.
The held address and data have no reset. Only the request level, the
acknowledge level and ``reg_ack`` fall at once. The check then passed
(``excerpts/r07_port_reset_after.txt``), and so did ``test=reset_cfg`` and
``test=reset_core``. A first version also left the acknowledge synchronizer
without a reset, and ``test=reset_core`` failed on it ("reg_rdata took
0x00000000 with no reg_ack rise on the next edge"), because a core reset no
longer stopped a capture of the cleared read data. That synchronizer is now
cleared at once by a core reset alone. The first access after either reset is
acknowledged at ``cfg_clk`` edge ``n + 10``, against ``n + 7`` or ``n + 8``
before, and the interface document states the new outcomes.

The change adds seven flops outside the clock gates, and eight in all.

Shared tie cells
----------------

The memories' constant pins took one tie cell each. Each tie now drives up to
eight loads, the Liberty fanout limit, grouped in pin order before placement
and kept from repair. The router warns that it would split them and leaves
them, and the sign-off command's fanout check passes
with a worst fanout of 8.

=============================  ============  ============
Figure                         r04           r07
=============================  ============  ============
tie cells                      958           128
placed cells                   34,448        33,292
cell area                      596,486 um2   587,652 um2
=============================  ============  ============

Sign-off
--------

``make signoff`` on a clean clone rebuilt the block to GDS and the views and
ran the project's own checks, which all passed. Its plain sign-off run then
failed only the record check, because four figures moved from those of r04
(``excerpts/r07_plain_run_record.txt``)::

  fail bench_idle_start_ns: 34959, recorded as 33006 (within 660)
  fail excepted_endpoints: 188, recorded as 184 (within 0.02)
  fail power_mw: 20.277, recorded as 20.703 (within 0.414)
  fail setup_slack_ns: 0.52507, recorded as 0.30834 (within 0.145)

The idle run's mark moved with its longer first slot, the new synchronizers
add four excepted endpoints, and power and setup slack moved with the new
layout. The ``--record`` run on the same layout gave SIGNOFF PASS with 29 checks
and wrote ``signoff.csv`` (``excerpts/r07_signoff_summary.txt``). The table
compares the main figures.

===================================  ====================  ====================
Figure                               r04                   r07
===================================  ====================  ====================
setup slack, func, slow corner       +0.308 ns             +0.525 ns
hold slack, fast corner              +0.062 ns             +0.057 ns
setup slack, shift, slow corner      +18.967 ns            +18.953 ns
clock skew / port skew               0.132 ns / 0.064 ns   0.240 ns / 0.100 ns
clock latency / clock slew           2.28 ns / 57.7 ps     2.21 ns / 59.0 ps
placed cells / logic cells           34,448 / 27,496       33,292 / 27,532
utilization                          60.4%                 59.8%
router violations, DRC, LVS          0, clean, clean       0, clean, clean
power, sustained workload            20.70 mW              20.28 mW
static drop, VDD / VSS               0.064% / 0.059%       0.056% / 0.052%
idle power / gated flops             4.62% / 99.56%        3.95% / 99.42%
gate-level runs                      22 of 22              24 of 24
mutants caught                       26 of 30, 18 of 20    27 of 30, 18 of 20
coverage, lines / branches           99.9% / 99.0%         99.9% / 99.0%
===================================  ====================  ====================

Five mutants survive, and none of them changes anything at the ports:
``u_fft.bin_index`` without a reset (always loaded before it is read with its
valid), and four terms of clock-gate enables (``u_corr.busy``,
``u_corr.u_iso.busy``, ``u_fft.busy`` and ``fft_enable`` stuck or inverted),
which only keep a coarse gate open longer. The idle-power ratio is the check
that such a fault moves, and no testbench run can see it.

RTL freeze
----------

The RTL is frozen at commit 7bb70eb, the last RTL change above. From here an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. The RTL is the one that r07 signed off.

What was not run
----------------

The release bars (``--release``) were not applied in this run. The decks ran without a metal density check, and the memories are black
boxes in LVS. The stricter antenna deck of the kit was not run on the GDS.
``make port-reset`` cuts writes only, with ``test_mode`` low. N*W of 8,192,
32,768 and 65,536 stay unreached by the testbench.
