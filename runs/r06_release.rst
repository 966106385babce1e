.. r06_release.rst : release run of the sign-off command

r06 Release run
===============

The testbench gained a long margin run (``test=margin_long``, N*W = 16,384,
rounding at bit 8 with the totals saturating at both ends), two more N*W
corners in ``test=margin`` and withdrawn reads in ``test=reset_cfg``. The
block was then signed off again with the release bars,
``signoff run signoff/odc.toml --release``, at commit 3f00abb, on the layout
of r04, whose sources are unchanged. Every input that the run recorded equals
that commit's file.

The run ended in SIGNOFF PASS with 30 checks passed, the record check among
them: every main figure lies within 2% of ``signoff.csv``. Frozen, rebuilt,
levels and faults were not applicable. Its verdict lines are in
``excerpts/r06_release_summary.txt``.

The table compares the testbench figures before and after the new runs.

=====================================  ============  ============
Figure                                 r04           r06
=====================================  ============  ============
testbench runs                         11            12
simulation time of all runs            11.5 s        17.4 s
gate-level runs passed                 22 of 22      24 of 24
mutants caught, all / control          26 / 18       26 / 18
N*W reached (rounding bit s)           16 to 4,096   16 to 4,096 and 16,384
                                       (0 to 6)      (0 to 6 and 8)
=====================================  ============  ============

The layout figures are those of r04: setup slack +0.308 ns, hold slack
+0.062 ns, power 20.70 mW, static drop 0.064%, 34,448 placed cells.

N*W of 8,192, 32,768 and 65,536 (rounding bits 7, 9 and 10) stay unreached
by the testbench, because one integration there takes 0.6 to 4.7 million
cycles, beyond the 40 s that all runs may take together.
