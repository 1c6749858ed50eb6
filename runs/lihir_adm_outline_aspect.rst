..
   =====================================================================
   lihir_adm_outline_aspect.rst  Outline attempt 3, partition aspect
   =====================================================================

===========================================
Outline attempt 3: a wider, lower partition
===========================================

With the committed crossing (pin edges on the strips) the 2:1 die follows
from the strips' 27 um and the partition's 91.26 um height, and the west
strip is left at 108 um around 33 um copies. A wider partition of the same
area lowers the die, narrows the west strip and gives each column more M7
tracks at its pin edge (about 9% more for 204 um). This attempt sizes the
partition at 204.048 by 83.7 um (17,079 um2, the frozen core at 53%; 310
rows), with the data macros re-spaced along the wider edge.

1. Runs
=======

The top was run with a trial abstract written by
``scripts/abstract_variant.py --resize 204.048:83.7`` from the routed
abstract of a7564bf: pins keep their offsets from the pin edge and move in
x in proportion, and the M6 straps keep their pitch. The partition itself
was not laid out at this size. Since the partition was not changed, the plan
was not reviewed again for this attempt. Both runs used the committed floorplan
settings (flow of f846367, 4 threads), the second with 115 strip rows.

======  ==================  ===========  =========  =======  ========  ==================
Run     Die (um)            Strips (um)  Die (um2)  Util.    Overflow  WNS place / GRT
                                                    (%)                (ps)
======  ==================  ===========  =========  =======  ========  ==================
base    493.02 x 246.51     27.0         121,534    9.4      0         -69.0 / -133.6
3a      462.78 x 231.39     27.0         107,083    14.4     8,862     \-  / -421.9
3b      478.98 x 239.49     31.05        114,711    10.7     0         -14.2 / -308.3
======  ==================  ===========  =========  =======  ========  ==================

Overflow per layer (tracks) of run 3a: M2 2,152, M3 583, M4 2,402, M5
899, M6 2,473, M7 353; the placed report of 3a was not read. Run 3b routed
globally with no overflow, but 13.5% of its die asks for more than
detailed routing can fill (up to 140%, 1,797 tracks over 115%), against
10.8% and 129% for the baseline.

2. Wire counts
==============

The guides were counted as in attempt 1 (nets per layer).

===========================  =====  =====  =====  =====  =====  ======
Line                         M3     M4     M5     M6     M7     Nets
===========================  =====  =====  =====  =====  =====  ======
base, bank 1 pin edge        7      7      11     117    1,166  1,175
3a, bank 1 pin edge          10     1      8      162    967    977
3b, bank 1 pin edge          3      0      3      205    1,313  1,316
base, centre line            192    976    108    1,172  27     2,882
3a, centre line              179    957    103    1,147  46     2,888
3b, centre line              206    1,041  112    1,005  33     2,945
===========================  =====  =====  =====  =====  =====  ======

.. image:: images/lihir_adm_outline_aspect.png
   :width: 600

The congestion map of run 3a shows the overflow in the strips, which carry
the crossing and the long strip nets in 27 um, as in the congestion
record's runs; the columns' M7 is no longer the limit.

3. Result
=========

The wider partition moves the limit from M7 to the strips' horizontal
tracks, which the aspect does not change. It routes globally at 114,711
um2, 5.6% under the committed die, with placed slack within 5% of the
period but a global-route estimate 175 ps worse than the baseline's and a
denser die. The gain was not taken: it needs the partition laid out and
signed off again at the new size, and it is far from the 86,805 um2 goal.
