.. r14_release_1_0.rst : release 1.0 run and manifest of the views

r14 Release 1.0
===============

Release 1.0 is commit 96574a4 (tag ``v1.0``). ``make signoff`` was run on a
clean clone of that commit with an empty build folder, and then
``signoff run signoff/odc.toml --release --out build/signoff/release`` on the
same layout. The first rebuilt the block from synthesis to GDS and the views,
read the views back, ran the project's own checks and the sign-off command,
and wrote the clock-tree and worst-path reports. It took 29.4 minutes and
ended in SIGNOFF PASS with 30 checks, the outline goal and the record check
among them. The release run took 11.5 minutes and ended in SIGNOFF PASS
with the release bars applied, nothing pending and nothing open
(``excerpts/r14_release_summary.txt``)::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS odc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout is the one of r13, since the flow's inputs are unchanged from
commit c607410 and the thread count is pinned. Its DEF is identical to that of r13, and every figure equals r13's: setup
+0.606 ns, hold +0.061 ns, die area 1,611,142 um2, 32,791 standard cells,
20.75 mW, static drop 0.061%, idle power 3.15% with 99.42% of flops gated.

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
idle-power ratio           pass (3.15%, 99.42%)
=========================  ===========

The view read-back compared 796 port figures of each timing model with the
block's own timing at its corner. The largest differences were 2.1 ps at the
slow corner (the shortest clock-to-output of ``gain_word[5]``), 0.7 ps at the
fast corner and 1.3 ps at the typical corner, against a tolerance of 0.02 ns.

Manifest of the views
---------------------

``make views`` wrote the following files into ``build/odc/views``
(``scripts/view_manifest.py``). None of them is committed, and the same
commit rebuilds them.

::

  # manifest.txt : hand-off views of odc, written by scripts/view_manifest.py
  # file                        bytes  sha256
  odc.gds                    40444336  07575fd8baec7455e50d59ed3faa696c864c65e271ccbc0be9ec74a9fd02d58e
  odc.lef                      102398  81b9574d1b578e197005a7fbc12451cd02b52ba440c713907e7a36fefb8f6a89
  odc.sdc                       93253  3a792de960e852aad3e3007a1e94d1aca67bdfcc047fdeeeb3a97e50adeb84a3
  odc.v                       4241287  d6e94f5efa3753c4046555bcb65b60760f5a9bf09d39a1efc8c218dc3c69cd5b
  odc_fast_1p32V_m40C.lib      679058  885603bc099bd036075980be39dcba71ca06df431ee22c9cd0f3fd931d431823
  odc_fast_1p32V_m40C.spef   44856127  fc8ffdb45490b44e710f9748f74173fe2d0201fad2f7e35e5d60220a0968f2d7
  odc_scan_chains.txt            1395  8eff4241a9c1a9b85451acb8e9f226db4035eff4a144ba8118bd6aaeb4118054
  odc_shift.sdc                 92741  3219a9bcfef120287ee27240a865c2f6da9b7ee318d3a853cff5f9df2d7b94f6
  odc_slow_1p08V_125C.lib      673272  6dcc3a724d94977bb2ec0b3f1dd6df2f8ddd80fa602552d182252565c5f31ffe
  odc_slow_1p08V_125C.spef   44856127  840e2d88d1c20182f4293360426fbf9c7f64d5ec4d0ae9b9bf741eeb83ce057b
  odc_typ_1p20V_25C.lib        678071  a9e62d56d9a9ee8c08ebb86c9f047d71da33217115bf9f558c74c859b8ebe448
  odc_typ_1p20V_25C.spef     44856124  547037b25d9cf0b53f88bf9c92e9065b9534af246f1f88e5918ba3bc2fb90440

What was not run
----------------

The sign-off command's notes name what its checks left out: the memories are
black boxes in DRC and LVS, the kit's extra DRC rules and the density check
were not run for a block of over 10,000 cells, and 177 of 16,467 compare
points of the register comparison rest on 20,000 random cycles, not on a
proof (the equivalence tool proves the final netlist). The stricter antenna
deck of the kit was not run on the GDS. The memories' fast timing view is at
-55 C, the corner SPEF views are the nominal extraction scaled, and the timing
models cover the ``func`` mode alone.
