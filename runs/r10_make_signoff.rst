.. r10_make_signoff.rst : whole make signoff with the new own checks

r10 Whole ``make signoff`` with the new own checks
==================================================

``make signoff`` was run once more on a clean clone of commit 9601b5f, which
adds the idle clock-gate check and the long margin run to the target. The
run rebuilt the block from synthesis to GDS and the views, ran the project's
own checks and then ``signoff run signoff/odc.toml``. It took 34 minutes and
ended in SIGNOFF PASS with 30 checks, the record check among them
(``excerpts/r10_make_signoff.txt``).

The layout came out the same as in r07, since the flow's inputs were
unchanged and its thread count is pinned: setup slack +0.525 ns, hold slack
+0.057 ns, 33,292 placed cells, 20.28 mW, idle power 3.95% with 99.42% of the
flops gated.

=========================  ==========  ===========
Own check                  Time        Result
=========================  ==========  ===========
four-state reset run       0 s         pass
register port reset        13 s        pass
idle clock gates           1 s         pass
long margin run            123 s       pass
scan shift, eight chains   1 s         pass
idle-power ratio           2 x 2 min   pass
=========================  ==========  ===========

The register port reset check of this commit cut writes only. Its extension
to reads and test mode (r09) came afterwards and was run on its own, not in
this ``make signoff``.
