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

``make port-reset`` cuts only writes, with ``test_mode`` low.
