.. r08_release.rst : release run on the layout of r07

r08 Release run
===============

The block of r07 was signed off again with the release bars,
``signoff run signoff/odc.toml --release``, at commit d3d69d5. That commit
adds only the run record, the documents and ``signoff.csv`` to c2b0813, so
the run used the layout that ``make signoff`` had rebuilt from a clean clone
of c2b0813 for r07.

The run ended in SIGNOFF PASS with 30 checks passed, the record check among
them: all 21 main figures lie within 2% of the ``signoff.csv`` that r07
wrote. Frozen, rebuilt, levels and faults were not applicable. Its verdict
lines are in ``excerpts/r08_release_summary.txt``.

The table gives the figures that the release bars judge besides those of r07.

=====================================  ============
Figure                                 r08
=====================================  ============
setup slack, func, slow corner         +0.525 ns
hold slack, fast corner                +0.057 ns
simulation time of all twelve runs     26.6 s
mutants caught, all / control          90% / 90%
placed cells                           33,292
=====================================  ============

The release bars found no open item. N*W of 8,192, 32,768 and 65,536 are not
part of the sign-off bench, and the memories are black boxes in LVS, as in
r07.
