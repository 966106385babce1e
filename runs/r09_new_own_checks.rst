.. r09_new_own_checks.rst : three new checks of the project's own

r09 New checks of the project's own
===================================

Three checks were added to the project's own after r05, each for something
that the sign-off bench cannot see. Each was run once on a bad input to see
it fail, and then on the RTL of the freeze (commit 7bb70eb), where it passes.
The bad inputs were scratch copies of the RTL outside the repository, except
for the first, which is the RTL before the fix of finding R14.

=====================  ===============================================  ======================================================  ===========
Check                  Bad input                                        Result on the bad input                                 Frozen RTL
=====================  ===============================================  ======================================================  ===========
``make port-reset``    the RTL of commit 7517493, whose transfer        "PORT RESET FAIL (29354 violations)", such as           pass
                       control either reset cleared at once             ``u_regs.write_strobe`` between edges 343 times
``make gate-check``    ``fft_enable`` tied to 1                         FFT gate open in 36,000 of 36,000 idle cycles,          pass
                                                                        "GATE CHECK FAIL"
``make gate-check``    ``u_fft.busy`` with ``phase != PHASE_IDLE``      FFT and growth gates open in every idle cycle,          pass
                       inverted                                         "GATE CHECK FAIL"
``make gate-check``    ``u_corr.busy`` with ``drain_active_q`` stuck    correlator and growth gates open in every idle cycle,   pass
                       at 1                                             "GATE CHECK FAIL"
``make gate-check``    ``u_iso.busy`` with ``stage_valid_q[3]`` stuck   correlator and growth gates open in every idle cycle,   pass
                       at 1                                             "GATE CHECK FAIL"
``make long-margin``   rounding and shift one bit high for ``s >= 7``   "BENCH FAIL: 9 errors", for example ECHO read           pass
                                                                        0x00000847 where 0x00000898 was expected
``make long-margin``   every ``s >= 7`` taken as ``s + 1``, with the    "BENCH FAIL: 3 errors", ISOLATION, MARGIN and ECHO      pass
                       log offset moved to match                        wrong at ``s = 7``
=====================  ===============================================  ======================================================  ===========

The four mutants of ``make gate-check`` are those that survive the sign-off
bench in r07. In each of those runs the testbench itself still printed BENCH
PASS, so they are invisible at the ports, as the mutant report says.

``make gate-check`` runs the testbench's idle run unchanged inside a monitor
that reads the five coarse-gate enables, and takes about 3 s. It requires
every enable to stay low through the marked idle stretch (36,000 cycles) and
to fall within 400 cycles of the slot's last valid, the latency limit of the
frame that can end on that sample. The enables fell after 3 (transmit), 99
(correlator), 90 (FFT), 99 (growth) and 0 (register file) cycles.

``make long-margin`` runs a generated case of 854,667 sample periods, one
integration each at ``N*W`` of 8,192 (``s = 7``, an echo 3 dB above the probe
whose totals saturate), 32,768 (``s = 9``, mid-range totals) and 65,536
(``s = 10``, an echo 50 dB below the probe), with ISOLATION, MARGIN, ECHO,
STATUS and the totals at the echo lags read against the model. It takes about
two minutes with the four-state simulator and is part of ``make signoff``,
not of CI. The second bad input shows its limit: a consistent shift error at
``s`` of 9 and 10 halves the totals and the log offset puts the energy back,
so only the saturated step at ``s = 7`` finds it.

``make port-reset`` was then extended to reads: 5,400 reads a reset of
``GAIN_LIMITS``, ``GAIN_STEPS``, the totals and the averages (both halves),
cut at the same steps, and a short sweep of 48 writes and reads a reset with
``test_mode`` high. The kit's memory models are given known contents at time
0 so that stale or cleared read data shows. Every acknowledged read returned
the register's value, and every held access ended as Table 6 of the interface
document says. The edge-timing rule found one signal that changes between
edges, 314 times in the core-reset read sweep::

  VIOLATION [core read] u_reg_port.rdata_load between edges at 31930393.292 ns:
  'h0, 0.250 ns after a cfg_clk edge, 39.750 ns before the next (trial 16201,
  GAIN_STEPS at 'h007, reset 160.25 ns after the request for 3.0 ns)

A core reset clears the acknowledge synchronizer at once, which cuts the
load of ``reg_rdata`` when it falls in that load's cycle. That register only
drives the port, and ``reg_ack`` stays low until a new read loads it again,
so the RTL was left as it is. The interface now says that ``reg_rdata`` counts
only with ``reg_ack``, the check excuses that one enable under a core reset
with this reason, and the review table keeps the case as R16. The run then
passed in 38 to 52 s. Three scratch copies of the RTL showed the new parts
failing:

===============================================  ============================================================
Bad input                                        Result
===============================================  ============================================================
``rdata_hold`` also cleared at once by either    ``u_regs.rdata_hold`` between edges, 5,080 times in the cfg
reset                                            write sweep and 5,400 in the cfg read sweep
averages high-word latch loaded on every access  "AVG_HIGH changed without an AVG_LOW read", 81 times
acknowledge synchronizer not cleared by a core   "reg_rdata loaded without reg_ack", 322 times, all 0, and
reset                                            "reg_rdata loaded with data of no cut read", 130 times
===============================================  ============================================================

The first access after a reset at edge ``n + 10`` is not checked by it.
