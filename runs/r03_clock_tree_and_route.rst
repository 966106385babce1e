.. r03_clock_tree_and_route.rst : clock tree, routing and first sign-off checks

r03 Clock tree, routing and the first sign-off checks
=====================================================

The placed database of r02 was taken through the clock tree, global and
detailed routing, fill and the GDS merge at commit f08621e, then checked by
the sign-off command's timing, layout and deck groups one at a time.

Clock tree
----------

The tree keeps at most eight sinks to a leaf cluster, because the kit's
Liberty limits every net to a fanout of eight, and bounds skew at 0.15 ns. It
has 1,363 buffers on ``core_clk`` and 20 on ``cfg_clk``, with a ``core_clk``
latency of about 2.06 ns at the slow corner. Only 63 clock buffers, the five
coarse gates and ten flops lie upstream of the coarse gates.

The first tree was repaired in the functional mode alone, and shift-mode
hold then failed by up to 1.2 ns at the slow corner. In shift the two clocks
are timed together, so the held handshake words from ``cfg_clk`` (for example
``u_reg_port.wdata_hold`` to ``u_regs.access_wdata``) arrive long before the
later ``core_clk`` edge, and the library checks hold on D whatever the scan
enable holds. From the clock tree on, every stage now times and repairs both
modes at both corners in one session. That cost about 160 more hold buffers
(525 against 364).

The memories have no fast-corner view at -40 C, so their -55 C view stands in
at the fast corner.

Routing
-------

Global routing on Metal2 to Metal5 with adjustments of 0.65, 0.50, 0.15 and
0.15 had no overflow. Twenty grid edges in the 10 um strip between the west
edge of the core and ``u_strip0`` (y 345 to 480 um) went over their adjusted
capacity by 39 to 78 tracks in all, with free tracks left, carried by
butterfly nets that pass round the memory. Antenna repair at global route
found no violation, the router mended 31 nets with jumpers, and detailed
routing ended with no violation.

Timing through the stages
-------------------------

The table gives the worst ``core_clk`` slack in ns, setup at the slow corner
and hold at the fast corner.

==================================  ===========  ==========  ===========
Stage                               func setup   func hold   shift hold
==================================  ===========  ==========  ===========
placed, ideal clocks                +0.553       --          --
tree, before repair                 +0.437       -0.248      -0.562
tree, repaired                      +0.488       +0.100      +0.100
global route, before repair         +0.353       +0.033      +0.033
global route, repaired              +0.660       +0.101      +0.101
routed, flow extraction             +0.656       +0.033      +0.033
sign-off timing check               +0.532       +0.024      +0.024
==================================  ===========  ==========  ===========

Setup was met at every stage. Hold is thin after routing: the worst path is
``u_corr.tot_addr_q[4]`` into the address pin of ``u_tot_i``, whose hold time
is 0.296 ns. About a quarter of the 0.1 ns hold margin of the repair at
global route survives routing and the minimum RC of the sign-off corner.

Sign-off checks run
-------------------

The sign-off command's slack, electrical and clocks checks passed (clock skew
0.208 ns, port skew 0.067 ns, clock slew 51.5 ps), as did placement, macros,
grid, routing and antenna, and then drc and lvs. The decks took 27 minutes
(DRC 1,638 s, LVS 462 s). The flow's own extraction uses nominal RC at both
corners, so its figures differ from the sign-off command's, which uses
maximum RC at the slow corner and minimum at the fast one.

What was not run here
---------------------

Equivalence of the routed netlist, power, IR drop and the whole sign-off run
were left to r04.
