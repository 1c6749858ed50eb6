..
   =====================================================================
   lihir_adm_outline_crossing.rst  Outline attempt 1, crossing scheme
   =====================================================================

===========================================
Outline attempt 1: pin edges on the channel
===========================================

The committed top is 493.02 by 246.51 um (121,534 um2) against the
specification's 86,805 um2. The congestion record (Global-route congestion
of the top, section 4) found the outline set by M7 at each partition's pin
edge, where the far-row bank's return runs the full height of its column
(1,044 wires over each column), and by the strips' horizontal tracks. This
attempt turns both partition rows so that their pin edges face the
horizontal channel (north row MX, south row R0) and holds every client's
three 2:1 return selects in the channel, so that only the final 522-bit
return of each client runs over its partition to its strip. RTL, pipeline
and latency are unchanged. The changed plan was reviewed while the
first runs went on, and its findings are in the design review, section 4.

1. Runs
=======

Every run started from the committed synthesis netlist and the partition's
routed abstract and slow-corner view of a7564bf, at 4 threads, with the
flow of f846367 and these settings on ``make congestion-lihir_adm
timing-lihir_adm`` (``LIHIR_ADM_NORTH=MX LIHIR_ADM_SOUTH=R0
LIHIR_ADM_PINS_FOLLOW=0 LIHIR_ADM_CHANNEL_ROWS=44``, each in its own
``LIHIR_ADM_OUT``). The strip height grows from the given rows until the
west strip holds the copies, so ``LIHIR_ADM_STRIP_ROWS=20`` gives the
smallest die. Run 1a held the channel's rail stacks at every strap, as the
committed pdn script then did outside the strips; 1b to 1e thin them as in
the strips. The baseline is the committed floorplan in the same flow.

=====  ===================  ===========  ==================  ==========  ========  ========  =========
Run    Selects in channel   V. channel   Die (um)            Die (um2)   Util.     Overflow  WNS place
                            (um)                                         (%)                 / GRT (ps)
=====  ===================  ===========  ==================  ==========  ========  ========  =========
base   (strips)             10.4         493.02 x 246.51     121,534     9.4       0         -69.0 / -133.6
1a     whole cones          10.4         424.44 x 212.22     90,075      26.3      25,896    +42.8 / -314.6
1b     whole cones          10.4         424.44 x 212.22     90,075      26.3      14,618    +42.8 / -296.4
1c     whole cones          4.8          419.04 x 209.52     87,797      \-        40,883    +34.2 / -241.5
1d     partition-fed cells  10.4         424.44 x 212.22     90,075      25.3      38,256    -35.6 / -620.0
1e     whole cones          10.4         432.00 x 216.00     93,312      \-        33,482    +54.7 / -321.1
1f     whole cones          10.4         453.60 x 226.80     102,876     \-        37,254    +61.6 / -328.6
=====  ===================  ===========  ==================  ==========  ========  ========  =========

Utilization is the top's own placed cells over the core less partitions
and copies (scripts/outline.py, at placement, before the tree and repair);
it was not computed for 1c, 1e and 1f. "Whole cones" holds every cell
between the partitions' outputs and the response registers (7,355 cells,
the registers' hold selects and the instruction word's included);
"partition-fed" holds only the cells that the partitions' outputs reach,
less the hold selects (6,264 cells, 12 selects of 522 bits), setting
``LIHIR_ADM_SELECTS`` to ``channel_cones`` and ``channel``. Run 1e and 1f
had 40 and 60 strip rows.

Overflow per layer (tracks) of run 1b: M2 1,242, M3 3,704, M4 1,814, M5
4,062, M6 1,670, M7 2,126. The router's worst area was 260% of what
detailed routing can fill, at (205.2, 111.7) um in the channel beside the
vertical channel, with 39.6% of the die above 100%.

2. Wire counts
==============

The global-route guides of run 1b and the baseline were counted across a
line 0.5 um inside each partition edge and across the die's vertical
centre line (scripts/guide_counts.py); the table gives the nets per layer.

===========================  =====  =====  =====  =====  =====  ===========
Line                         M3     M4     M5     M6     M7     Nets
===========================  =====  =====  =====  =====  =====  ===========
base, bank 0 pin edge        13     6      9      106    1,216  1,233
base, bank 0 far edge        11     0      8      35     693    711
1b, bank 0 pin edge          149    25     208    171    1,598  1,812
1b, bank 0 far edge          11     4      8      57     1,143  1,159
1d, bank 0 pin edge          189    25     237    144    1,366  1,611
1d, bank 0 far edge          8      0      5      47     760    772
base, centre line            192    976    108    1,172  27     2,882
1b, centre line              253    627    131    2,009  126    3,036
1d, centre line              241    622    126    2,044  146    3,037
===========================  =====  =====  =====  =====  =====  ===========

About 2,000 of the 3,036 nets that cross the centre line do so on M6, over
the partitions beside the channel, where the four far-column selections
(4 x 522) leave the channel. Each of them needs an M7 segment at the
channel edge of both columns, so M7 at the pin edge rose from 1,216 to
1,598, against about 1,851 tracks left to signals over a column.

.. image:: images/lihir_adm_outline_crossing.png
   :width: 600

The congestion map of run 1b (red vertical, blue horizontal overflow)
shows the overflow in the channel and on M6 over the partitions beside it,
from about 170 to 290 um, where the crossing wires converge on the
centre line.

3. Result
=========

The scheme takes the full-height returns off the columns, but it moves
the whole centre-line crossing into the 12 um channel and onto the M6
tracks next to it. The channel holds about 760 horizontal tracks on M2,
M4 and M6, and the requirements allow it no more height, so the crossing
does not fit whatever the strips are (runs 1e and 1f overflow as much as
1b). Holding only the partition-fed selects in the channel (1d) took the
hold selects back to the strips and cut M7 at the far edge from 1,143 to
760, but the crossing stayed and placement timing dropped to -35.6 ps. No
run reached zero overflow. Placement timing stayed within 5% of the
period in every run, but the global-route estimate was -241 to -620 ps,
from detours in the congested channel.

4. Not done
===========

* No tree, detailed route or sign-off was run on any of these outlines.
* The clock trunk was not moved to the channel, where the partitions'
  clock pins then lie.
* Mirroring the east column, which would spread the crossing along the
  channel, was not tried; it does not change the count at the centre line.
