..
   =====================================================================
   lihir_adm_outline_porosity.rst  Outline attempt 2, porous partition
   =====================================================================

===============================================
Outline attempt 2: a free band in the partition
===============================================

Attempt 1 (Outline attempt 1: pin edges on the channel) left the crossing
of the die's vertical centre line short of horizontal tracks in the
channel and on M6 over the partitions beside it. The partition's abstract
obstructs M1 to M5 over its whole outline. This attempt opens a band of M4,
the partition's horizontal layer below M6, 10 um deep along the pin edge,
which adds about 208 horizontal tracks over each partition row next to the
channel. The requirements' risk note expects the spine to use the
partitions' M5 and M6; M5 is vertical here and was left closed, because
the partition's pins and their vertical access lie on M5 at that edge.

1. Run
======

The run is attempt 1's run 1b with a trial abstract, written by
``scripts/abstract_variant.py --open-band M4:10`` from the routed abstract
of a7564bf, in place of ``LIHIR_ADM_BANK_LEF``. Only the top was run: the
partition was not laid out with the band kept free, so this measures the
top's gain alone. Since the partition was not changed, the plan
was not reviewed again for this attempt.

======  ==================  =========  =======  ========  ==================
Run     Die (um)            Die (um2)  Util.    Overflow  WNS place / GRT
                                       (%)                (ps)
======  ==================  =========  =======  ========  ==================
1b      424.44 x 212.22     90,075     26.3     14,618    +42.8 / -296.4
2       424.44 x 212.22     90,075     26.5     10,706    +70.4 / -268.8
======  ==================  =========  =======  ========  ==================

Overflow per layer (tracks) of run 2: M2 525, M3 3,213, M4 701, M5 3,359,
M6 758, M7 2,150. The worst area was 276% of what detailed routing can
fill, at (200.6, 111.7) um, with 29.7% of the die above 100%.

2. Wire counts
==============

The guides were counted as in attempt 1 (nets per layer).

===========================  =====  =====  =====  =====  =====  ======
Line                         M3     M4     M5     M6     M7     Nets
===========================  =====  =====  =====  =====  =====  ======
bank 0 pin edge              195    102    242    175    1,655  1,873
bank 0 far edge              10     1      5      45     1,002  1,016
centre line                  227    852    119    1,800  96     3,018
===========================  =====  =====  =====  =====  =====  ======

The band carried 225 more wires across the centre line on M4 than run 1b,
and M6 there fell by 209, so horizontal overflow (M2, M4, M6) fell from
4,726 to 1,984 tracks. The vertical overflow on M3, M5 and M7 fell only
from 9,892 to 8,722.

.. image:: images/lihir_adm_outline_porosity.png
   :width: 600

3. Result
=========

A free M4 band relieves the horizontal layers but not the vertical ones,
which carry each crossing wire from the channel up to its track and down
again. It cut the overflow by 27% and did not route. The partition would
also lose M4 over its top 10 um of logic, which was not laid out or
checked.
