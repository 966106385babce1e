.. r12_supply_pitch.rst : static drop with sparser chip straps

r12 Static drop with sparser chip straps
========================================

The sign-off run feeds the block's grid at every point where a chip TopMetal2
strap crosses one of its TopMetal1 supply pins, with the chip's straps taken
in VDD and VSS pairs every 75.6 um. The integration notes rested a sparser
chip grid on a hand estimate. This run is an analysis apart from the sign-off:
``make ir-pitch`` writes the feed points for chip straps at 151.2, 302.4,
604.8 and 1209.6 um (``scripts/ir_sources.py`` with a pitch), a copy of the
sign-off configuration that includes them in place of the sign-off sources,
and runs only the static drop check of the sign-off command on each, with its
own report folder under ``build/signoff``. The layout is that of
commit 261ff3e, and the activity is the sustained workload's, as in the
sign-off run.

Each sparser grid keeps the first VDD strap at 18.9 um and the first VSS strap
at 56.7 um above the block's lower edge and drops the straps between. At
1209.6 um, more than the block's height of 1039.5 um, one VDD and one VSS
strap cross the block, both at its lower edge, so that every TopMetal1 pin is
fed from its lower end alone. That is the farthest a single pair can lie from
the block's far edge.

Results
-------

The table gives the worst drop of each rail against the chip strap pitch
(``build/odc/reports/ir_pitch.rpt`` and the check's items).

=========== ============ ============ ======================  ===========
Chip pitch  Feed points  VDD worst    VSS worst               Within 1%
=========== ============ ============ ======================  ===========
75.6 um     294 / 260    0.061%       0.050%                  yes
151.2 um    147 / 140    0.063%       0.052%                  yes
302.4 um    84 / 80      0.067%       0.061%                  yes
604.8 um    42 / 40      0.102%       0.101%                  yes
1209.6 um   21 / 20      0.325%       0.314%                  yes
=========== ============ ============ ======================  ===========

The 75.6 um row is the sign-off run's own on the same layout (run r13). The drop grows slowly
until the straps are 604.8 um apart. The TopMetal1 pins carry the current
along the block's height with little loss, so at the finer pitches most of
the drop lies in the rails and via stacks below them. With one pair at the lower edge the
worst cells lie in the upper half of the west side, 3.9 mV below the supply at
the typical corner's 1.2 V, a third of the block's 1% share.

The block therefore stays within its share with any chip grid that crosses it
with at least one VDD and one VSS TopMetal2 strap, wherever that pair lies.
The coarsest pitch analysed is 1209.6 um, and the integration notes state it.
The hand estimate of the specification, section 9, gave 0.43% for a strap fed
from one end, against the 0.32% measured.

What was not run
----------------

The chip's own drop from its pads to the crossings is not part of this
analysis, nor is a drop from switching current. Grids that cross the block
with no strap of one rail, or with straps offset from the positions above, were
not analysed.
