.. r13_signoff_outline.rst : whole sign-off with the outline goal, worst paths

r13 Whole sign-off with the outline goal
========================================

The limits now hold the outline as a goal: ``die_area_um2`` at most
1,620,000 um2, the 1.5:1 core at the specification's 52% starting utilization
of the frozen design with a 10 um margin for pins and strap ends. The limits
were copied again, and the lock check passes with the copy.

The clock tree's new settings (run r11) moved the sign-off figures, so the
layout of commit ca79a88 was first built with ``make layout views`` and the
project's own checks, and signed off with ``signoff run signoff/odc.toml
--record``. That run gave SIGNOFF PASS with 29 checks and wrote
``signoff.csv`` (commit 29cc852).

``make signoff`` was then run on a clean clone of commit c607410 with an empty
build folder. It rebuilt the block from synthesis to GDS and the views, ran the
project's own checks and the sign-off command, and then the clock-tree and
worst-path reports on the sign-off run's extraction. It took 28.5 minutes and
ended in SIGNOFF PASS with 30 checks, the record check and the outline goal
among them (``excerpts/r13_signoff_summary.txt``)::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS odc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals check read a die area of 1,611,142 um2 against the goal of at most
1,620,000 um2. Every figure equals that of the ``--record`` run, since the
flow's inputs were unchanged and its thread count is pinned.

Figures
-------

The table compares the main figures with those of r10, the last layout with
the old clock tree.

===================================  ====================  ====================
Figure                               r10                   r13
===================================  ====================  ====================
die area, goal at most 1,620,000     1,611,142 um2         1,611,142 um2
setup slack, func, slow corner       +0.525 ns             +0.606 ns
hold slack, fast corner              +0.057 ns             +0.061 ns
setup slack, shift, slow corner      +18.953 ns            +19.010 ns
clock skew / port skew               0.240 ns / 0.100 ns   0.131 ns / 0.070 ns
clock latency / clock slew           2.21 ns / 59.0 ps     1.89 ns / 51.2 ps
standard cells / cell area           33,292 / 587,652      32,791 / 589,785
router violations, DRC, LVS          0, clean, clean       0, clean, clean
power, sustained workload            20.28 mW              20.75 mW
static drop, VDD / VSS               0.056% / 0.052%       0.061% / 0.050%
idle power / gated flops             3.95% / 99.42%        3.15% / 99.42%
gate-level runs                      24 of 24              24 of 24
mutants caught                       27 of 30, 18 of 20    27 of 30, 18 of 20
===================================  ====================  ====================

The new tree has 238 fewer clock cells but larger ones, so the cell area grew
by 0.4% and the power of the sustained workload by 2.3%. The idle ratio fell
from 3.95% to 3.15%. Of the idle run's 0.388 mW, 0.289 mW is clock power, most
of it in the tree from the clock pin to the five coarse gates, which now
passes 3 to 7 cells against 6 to 11 before.

Own checks
----------

=========================  ===========
Own check                  Result
=========================  ===========
view read-back             pass
four-state reset run       pass
register port reset        pass
idle clock gates           pass
long margin run            pass
scan shift, eight chains   pass
idle-power ratio           pass
=========================  ===========

Worst paths
-----------

``make worst-paths`` times the routed database with the sign-off run's own
constraints and extraction, one corner a session. For paths that end in
registers and memories its slack equals the sign-off command's. For paths to
output ports the sign-off command reads 0.05 to 0.16 ns more slack than this
report (``tx_out_q[9]`` +1.717 against +1.558 ns, ``reg_rdata[16]`` in
``shift`` +19.010 against +18.959 ns, ``scan_out[3]`` hold +0.114 against
+0.047 ns). The difference was not traced, and the tables give this report's
lower figures. The reports lie in ``build/odc/reports/paths_*.rpt``, and
``excerpts/r13_worst_paths.txt`` holds the six worst lines of each list
(``scripts/path_excerpt.py``). The lists from and to ports were added to the
script after the run (commit 4eef0a2), so the reports were written again by
that script on the clone's layout and sign-off folder. The tables give
the worst paths, each group once, with their cause.

Setup, ``func``, slow corner:

=======  ==========================================  ==========================================  ===============================================
Slack    From                                        To                                          Cause
=======  ==========================================  ==========================================  ===============================================
+0.606   ``u_growth.long_shift_frame[0]``            ``u_growth.long_average[36]``               growth unit: the long average's update, an
                                                                                                 arithmetic shift by the frame's shift of 0 to
                                                                                                 15 and a 37-bit add in one cycle
+0.638   ``u_fft.u_butterfly.captured0[26]``         ``u_fft.u_butterfly.re_by_im_low[22]``      butterfly: operand select behind the captured
                                                                                                 memory word and a 16 x 8 signed multiply
+0.731   ``u_growth.stored_word[38]``                ``u_growth.short_difference[27]``           growth unit: averages memory word into the
                                                                                                 short average's subtract
+0.748   ``u_corr.drain_first_sweep_q``              ``u_corr.tot_wdata_q_q[29]``                correlator drain: totals memory word plus a
                                                                                                 bank total, the first sweep selecting zero
+0.759   ``u_corr.probe_select_i_q[14]``             ``partial_i[23]`` of lane 2, group 3        lane adder: the 24-bit add or subtract behind
                                                                                                 the probe's operand select
+0.771   ``u_strip1.u_macro`` read data              ``u_fft.u_butterfly.captured1[21]``         memory read: the strip's 5.58 ns from clock to
                                                                                                 read data at the slow corner with the derate,
                                                                                                 and one buffer to the capture register
+0.898   ``u_core_rst_sync.sync_q``                  ``u_fft.u_butterfly.product_im[18]``        release of the core reset (recovery), fanned
                                                                                                 out over the core
+1.239   ``tx_in_slot`` (port)                       ``u_cg_corr.u_cell`` enable                 port: the slot strobe opens the correlator's
                                                                                                 coarse gate, whose latch is clocked 1.7 ns
                                                                                                 ahead of the registers that the budget counts
                                                                                                 from
+1.558   ``u_probe.tx_out_q[9]``                     ``tx_out_q[9]`` (port)                      port: east edge, 3.6 ns budget, 50 fF
+1.572   ``u_gain.gain_word[0]``                     ``u_gain.gain_word[15]``                    gain loop (R7): compare, subtract and clamp, 30
                                                                                                 cells
+4.354   ``u_reg_port.wdata_hold[2]``                ``u_regs.access_wdata[2]``                  crossing: held write data against the 7.2 ns
                                                                                                 bound
=======  ==========================================  ==========================================  ===============================================

The memory-read row comes from the same session as ``make worst-paths``,
with ``report_checks -from`` the five memories, since the lists above
hold other paths. The worst read of each memory is +0.771 ns (strips),
+0.877 ns (``u_avg``) and +1.172 ns (totals).

Hold, ``func``, fast corner:

=======  ==========================================  ==========================================  ===============================================
Slack    From                                        To                                          Cause
=======  ==========================================  ==========================================  ===============================================
+0.047   ``u_xfer_core_rst_sync.sync_q``             ``scan_out[3]`` (port)                      port: the last flop of chain 3, clocked 0.13 ns
                                                                                                 before the mean arrival that the budget counts
                                                                                                 from; the sign-off hold figure leaves output
                                                                                                 ports out
+0.061   ``u_growth.difference_index[3]``            ``u_avg.u_macro/A_ADDR[3]``                 memory: the SRAM's address hold time, the
                                                                                                 sign-off hold figure
+0.063   ``res_in_valid`` (port)                     ``u_corr.res_valid_q``                      port: south edge with an earliest arrival of 0
+0.079   ``scan_in[7]`` (port)                       ``u_corr.bank_i_q[1][23]`` scan data        port: scan input into the chain's first flop
+0.082   ``u_fft.u_butterfly.write_data1[0]``        ``u_strip1.u_macro/B_DIN[0]``               memory: write data hold of a strip
+0.087   ``u_probe.probe_sign_q``                    ``u_corr.g_group[3]...partial_i[2]`` scan   scan: neighbours in a chain
+0.098   ``u_gain.gain_word_out[12]``                ``gain_word[12]`` (port)                    port: north edge with an earliest time of 0
+0.098   ``reg_wdata[13]`` (port)                    ``u_reg_port.wdata_hold[13]``               port: register port input on ``cfg_clk``
=======  ==========================================  ==========================================  ===============================================

The flow repairs hold to a margin of 0.1 ns before routing, and the routed
and extracted paths above keep 0.05 to 0.1 ns of it.

Scan shift (``shift``) runs both clocks at 40 ns. Its worst setup paths are
the register port's outputs (``reg_rdata[16]``, +18.959 ns at the slow corner,
against the 20 ns budget). Its worst hold paths are those of ``func`` above,
since the same paths stay timed with ``scan_en`` high.

Surviving mutant
----------------

The mutant that removes the reset of ``u_fft.bin_index`` survives every check,
and no behaviour at a port or register can differ. In ``rtl/odc_fft.sv``
(section "Bin stream"), ``bin_index`` is loaded only on the gated clock
``clk_bin_out``, whose enable is ``bin_ready``, and ``bin_valid`` is loaded
from ``bin_ready`` on every clock edge. Every edge that sets ``bin_valid``
therefore also loads ``bin_index`` from ``bin_pending_index``, and the core
reset clears ``bin_valid`` at once. The only reader is ``odc_growth``, which
uses ``bin_index`` in ``frame_start = bin_valid & (bin_index == 0)`` and in
its input register ``input_index``, whose clock gate opens on ``bin_valid``.
``bin_index`` is thus read only in cycles in which it holds a value loaded
after the last reset, and its reset value never reaches a register or a port.
It is listed as a mutant that no test can catch. The four clock-gate mutants
that the sign-off bench leaves are caught by ``make gate-check``.

What was not run
----------------

The stricter antenna deck of the kit was not run on the GDS. The memories are
black boxes in LVS, and their fast timing view is at -55 C.
