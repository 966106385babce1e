.. r05_own_checks.rst : the project's own checks seen to fail

r05 The project's own checks on bad inputs
==========================================

Each check that the project writes was run once on an input made bad on
purpose, in a scratch folder, to see it fail. None of the bad inputs is kept
in the repository. The table lists the check, the bad input and what the
check printed.

=========================  ==============================================  ===================================================
Check                      Bad input                                       Result
=========================  ==============================================  ===================================================
floorplan and scan check   placed DEF with ``u_strip0`` flipped from N     "FAIL memory u_strip0 MX in the west half", exit 1
                           to FS
equivalence (make equiv)   placed netlist with one ``and2`` cell made an   NOT-EQUIVALENT, exit 1
                           ``or2``
four-state reset run       ``odc_gain`` with the reset value of            "unknown gain_word = 0000xxxx", exit 1
                           ``gain_word_out`` taken out
scan shift simulation      chain 0 declared one flop shorter than          "chain 0: 391 of 782 shifted bits wrong", 7 passed,
                           stitched                                        1 failed
idle-power ratio           the full-load report given as the idle one      "FAIL idle ratio 100.00 %", exit 1
=========================  ==============================================  ===================================================

The scan shift run first failed every chain after the first wrong one: its
per-chain counters were declared with initializers inside the loop, which
run once, so the counts carried over. They are now assigned at the top of
each pass, and a wrong length fails only its own chain.

The testbench's checks were seen to fail by the mutant runs (26 of 30 and 18
of 20 caught in r04) and by two edits to a scratch copy of the RTL: with no
abandonment of the integration on a ``probe_en`` clear, ``test=margin``
failed, and with no discarded window after a gain change,
``test=slot_edge`` failed. The reference model's self-check failed on a
model with the rounding taken out of the dB conversion.
