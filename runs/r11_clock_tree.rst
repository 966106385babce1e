.. r11_clock_tree.rst : clock skew and insertion delay, cause and fix

r11 Clock skew and insertion delay
==================================

The signed-off layout of r07 and r10 had a clock skew of 0.240 ns at the slow
corner, against 0.132 ns in r04 and the 0.15 ns that the flow asked of the tree
builder, and an insertion delay of 2.21 ns. The 5% derate on that delay takes
about 0.2 ns from every path that does not share its clock path, and hold at
the fast corner was +0.057 ns.

``make clock-tree`` (``scripts/clock_tree.tcl`` and
``scripts/clock_summary.py``) was written to measure the tree. It times the
routed layout with the sign-off run's own extraction, one corner a session,
and lists every clock sink: the 4,867 flops, the lockup latch, the seven clock
pins of the five memories and the 71 clock gates, each with its arrival, the
clock gates, buffers and inverters on its way from the clock pin, and its place.
The summary groups the sinks by kind and gating level, by distance from the
clock pin and by the nearest clock gate. It stops on parasitics that do not
annotate the layout, and it did so when given the extraction of the older
layout.

Cause
-----

On the r10 layout (``excerpts/r11_clock_tree_before.txt``) the ``core_clk``
registers spread from 2.164 ns to 2.477 ns at the slow corner. The earliest
were the memories (``u_avg`` at 2.164 ns) and the twelve flops outside every
clock gate (from 2.224 ns), and the latest were the FFT's butterfly capture
registers in the south-west of the core, 1.2 mm from the clock pin at the
centre of the north edge (2.477 ns). Every register path held 18 to 25 cells,
and some 20 of them were inverters. The tree builder's summary
(``tools/logs/clock_tree_builder.txt``) gave the same depth and a latency of
2.12 to 2.27 ns.

Two settings caused it. The buffer spacing was fixed at 160 um, which is the
builder's minimum of 40 rows, so the builder placed a repeater every 160 um on
its way from the pin to each of the five coarse gates, again from each coarse
gate to its fine gates, and again to the registers. The coarse gates were
reached between 0.55 and 1.48 ns, and the early branches were padded to the
latest. The ungated flops, for instance, sat behind a chain of six single-load
``sg13g2_buf_1`` cells. The skew limit of 0.15 ns also covers the builder's
own reserve for routing, and within it the builder spent skew on purpose. Its
tree had 159 ps of skew before routing, and the routed and extracted tree had
240 ps.

Fix
---

The flow now leaves the buffer spacing to the builder and sets the skew limit
to 0.05 ns (commit 261ff3e). The registers are 13 to 16 cells from the pin, the
coarse gates are reached between 0.32 and 1.02 ns, and the spread is no longer
ordered by distance from the clock pin (``excerpts/r11_clock_tree_after.txt``).
The latest registers are still the butterfly's capture registers, and the
earliest are the twelve ungated flops. Each trial below was routed and timed
with ``signoff run --only slack,electrical,clocks``. The table compares them.

=================================  =========  =========  ========  ========  ======
Tree builder settings              Insertion  Skew       Setup     Hold      Cells
=================================  =========  =========  ========  ========  ======
spacing 160 um, limit 0.15 (r10)   2.215 ns   0.240 ns   +0.525    +0.057    33,292
own spacing, limit 0.15            1.797 ns   0.176 ns   +0.567    +0.054    32,594
own spacing, limit 0.10            1.569 ns   0.184 ns   +0.386    +0.048    32,973
own spacing, limit 0.05 (chosen)   1.891 ns   0.131 ns   +0.606    +0.061    32,791
=================================  =========  =========  ========  ========  ======

Insertion and skew are the sign-off command's figures at the slow corner,
setup is at the slow corner and hold at the fast corner, in ns. Two more
trials changed nothing for the better. Estimating wires from the kit's
extraction rules from the tree stage on gave 0.178 ns of skew at a limit of
0.10 and 0.193 ns at 0.05. A repair of the routed tree with a limit of 0.10 ns
made its round worse (147 ps against 121.5 ps by the builder's own timing)
and undid it. The limit of 0.05 ns is the only one that kept the routed skew
under 0.15 ns, and it also gave the best setup and hold slack. The same
settings gave the same figures in a second run.

The table gives the measured spread of the registers and memories.

=====================================  ==================  ==================
Figure                                 r10 layout          commit 261ff3e
=====================================  ==================  ==================
cells from clock pin to a register     18 to 25            13 to 16
clock buffers and inverters            1,394               1,156
coarse gates reached, slow             0.549 to 1.484 ns   0.319 to 1.024 ns
registers and memories, slow           2.164 to 2.477 ns   1.921 to 2.059 ns
spread, slow                           0.312 ns            0.137 ns
flops alone, slow                      0.252 ns            0.137 ns
registers and memories, fast           0.890 to 1.010 ns   0.782 to 0.898 ns
port registers' skew (sign-off)        0.100 ns            0.070 ns
=====================================  ==================  ==================

The spread at the fast corner hardly changed, because the builder balances
the tree at the slow corner, and hold at the fast corner stays near the flow's
0.1 ns hold margin, which extraction reduces to about 0.06 ns.

The specification, section 2, states the tree's figures.

What was not run
----------------

The trials were judged at the slow and fast corners of the ``func`` mode. The
typical corner and the ``shift`` mode were timed by the same sign-off runs and
passed, but were not compared. No tree without inverters was routed, since
the builder's own estimate of its skew (219 ps) was worse.
