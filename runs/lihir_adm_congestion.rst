..
   =====================================================================
   lihir_adm_congestion.rst  Global-route congestion of the top level
   =====================================================================

=====================================
Global-route congestion of the top
=====================================

The placed top was global-routed on M2 to M7 with ``make
congestion-lihir_adm``, from the committed synthesis netlist and the
partition's abstract and slow-corner view of the same content as the top's
own build (checked by content sums). The baseline is the committed flow's
run in the top's build folder. The four trials ran in their own
``LIHIR_ADM_OUT`` folders (``lihir_adm_cong/a`` to ``d`` under the build
folder) with 4 threads. Figures below come from the router's final
congestion report (GRT-0096, GRT-9011), from the placed-timing summary on
global-route parasitics (``3_place_func_grt.txt``), and from counts of the
route guides (``congestion.guide``) across chosen lines.

1. Cause
========

M7 over each partition column is short of tracks at the partition's pin
edge. A column of 187.0 um has 2,922 M7 tracks, of which the chip keeps
974 and the top's supply straps take 97 (a VDD and VSS pair every 60
tracks), so 1,851 are left to signals. The guides that cross a line just
inside each pin edge are listed in the following table.

=============  =========  =========  =========  =========
Run            N edge W   N edge E   S edge W   S edge E
=============  =========  =========  =========  =========
baseline       2,250      2,173      2,260      2,143
a              2,233      2,159      2,218      2,111
c              2,148      2,099      2,114      2,080
=============  =========  =========  =========  =========

That is 113% to 122% of the free tracks, in every run. Away from the
edges the demand falls (1,133 to 1,569 in mid-partition, 79 to 139 at the
horizontal channel), which is why the worst spots lie in the first few
micrometres over the partitions and at the east end of the east column.

The guides at the pin-edge lines of the baseline were sorted by the nets
they belong to. 46% belong to nets that leave the strip (the far bank
returns, buffered in the horizontal channel, and the west strip's
instruction words). 53% belong to nets whose pins all lie in one strip and
that are driven by a repeater: 23% are pieces of the wires that cross the
vertical centre line and 30% are long nets within one half of a strip. The
strip has no horizontal track to spare for them, so each repeated piece
drops onto M6 over a partition and climbs back, and every repeater costs
two more M7 tracks at the pin edge. Placement had added 9,200 inverters
and 4,800 buffers to the 19,767 cells of the netlist (13,467 instances
named ``rebuffer``), most of them in timing-driven global placement. Each
strip held about 12,500 cells, 6,800 of them buffers and inverters.

The horizontal layers carry the crossing as planned. Across the vertical
centre line the guides count 751 and 736 wires on M6 over the north and
south partitions, against about 1,222 free M6 tracks over each (1,426
tracks less about 12 beside each of the 17 strap pairs), and 613 and 622
wires in the north and south strips on M2, M4 and M6 together, which is
all that a 10 um strip holds. The horizontal channel carried only 23.
2,743 signal nets cross the line.

The response registers stood on average 31 um from their own output pins
(70% of bits more than 10 um), because the floorplan orders the pins by
bank word, while the registers follow the selects. These 3,040 port nets
ran along the die edge, where the worst horizontal spots of the baseline
report lie (for example capacity 29, usage 65 at (72.4, 211.5) um).

2. Checks that found no fault
=============================

The M6 and M7 track grids of the top database match the platform's
``make_tracks`` (M6 horizontal, offset 0.016 um, pitch 0.064 um, 3,320
tracks, and M7 vertical, offset 0.016 um, pitch 0.064 um, 6,640 tracks).
No layer adjustment is set. The router reports a global adjustment of 0%
and derated resources equal to the original ones within 0.6% on every
layer. The router's M6 resource (2,083,800) is 84% of the raw track count,
which matches the partitions' strap share, so the M6 tracks between the
straps are seen as free and are used. The M7 resource (1,559,720)
matches two thirds of the tracks less the straps, so the 20 nm
obstructions take exactly one track each. The partition abstract obstructs
M1 to M5 over exactly its outline (0 to 187.002 by 0 to 91.26 um) and no
further. Its M6 straps are 0.288 um wide in VDD and VSS pairs every 5.4 um.

3. Fix and results
==================

Two changes in the top's placement script were tried on the committed
floorplan and on strips 15.12 um tall (56 rows, which the floorplan
script turns into a 445.5 by 222.75 um die, still 2:1):

* After global placement the client pins are placed again along their
  own stretch of edge, each over the mean position of the cells on its
  net. This cut the mean pin-to-register distance from 31 um to 22 um.
* Timing-driven global placement and setup repair add no repeaters, so
  long nets in a strip stay whole and take one M7 track at each end.
  ``repair_design`` still buffers for slew and load. Setup repair then
  sizes cells only.

The runs are compared in the following table.

========  =======  ==========  ===========  ==========  ==========  ==============
Run       Strips   Pins over   Repeaters    Overflow    Die over    Worst, WNS
          (um)     registers   in placing   (tracks)    capacity    on routes (ps)
========  =======  ==========  ===========  ==========  ==========  ==============
baseline  9.99     no          yes          239,298     65.7%       474%, -751.1
a         9.99     yes         yes          188,689     65.2%       520%, -820.3
b         15.12    yes         yes          128,181     48.0%       404%, -732.8
c         9.99     yes         no           185,412     67.2%       418%, -480.6
d         15.12    yes         no           44,351      44.2%       220%, -510.4
========  =======  ==========  ===========  ==========  ==========  ==============

Run d left the following overflow per layer (tracks): M2 8,656, M3 3,202,
M4 13,729, M5 3,527, M6 14,420, M7 817. Its placed slack after repair was
-4.9 ps on the placement estimate. Run c ended setup repair at +13.9 ps.
Both changes are now the script's default at the committed strip height
(``LIHIR_ADM_REPEATERS`` = 0, ``LIHIR_ADM_STRIP_ROWS`` = 37); a 1 restores
timing-driven repeaters.

4. Architecture
===============

No run routes, so the outline and crossing scheme must change. At the pin
edge each column carries the two bank returns that run the full height
(1,044 wires) and one M7 segment for each crossing wire that the strip
does not hold (1,292 wires per half less those in the strip). With 10 um
strips holding about 600, that is at least about 1,740 wires against
1,851 tracks (94%) before any repeater or local wire, well above the 80%
to 85% that detailed routing can fill. For 85% the strip must hold about
760 crossing wires besides its own traffic, which at the measured 51
horizontal tracks a micrometre and 70% use means strips about 27 um tall,
a die of about 493 by 246.5 um (35% more area). This estimate is derived
from the counts above and was not run. The alternatives that keep the
outline need a change outside this flow: partition pins that face the
horizontal channel (north row MX, south row R0) with the column selects
in the channel, which halves the full-height returns over each column to
522, or a band of free M5 tracks along the partition's pin edge for the
top's short vertical segments.

5. Not done or not checked
==========================

* No run reached zero overflow, and the router may give an overfull die
  closer tracks on upper layers (``-keep_to_tracks`` was not set), so the
  overflow of the upper layers may read low.
* The four trials read the current work tree's ``flow/lib``, where
  ``floorplan.tcl`` and ``clock.tcl`` differ from the baseline's, and the
  baseline was not run again with those files.
* Placed timing on the placement estimate (``timing-lihir_adm``) was not
  run for the trials, and the shift mode was not timed.
* Setup repair with ``-skip_buffering`` still reported 4,648 inserted
  buffers in run d. Where they stand was not examined.
* The M7 reservation was left as obstructions. Strip heights of 56 rows
  change the outline and were run only as a trial.
* Return-select placement in the channel rows was not tried, because the
  partitions' pins face the strips and the channel holds only repeaters
  and clock buffers by the floorplan rules.

6. Rail stacks and strip height
===============================

A picture of the overflowing gcells (``scripts/congestion_map.py``, drawn
from the router's congestion report, horizontal overflow in red) showed the
cause of most of the strips' overflow. With 27 um strips it lay in columns
that run across the whole strip height at the pitch of the M7 supply
straps, 3.84 um, and at nothing else.

.. image:: images/lihir_adm_overflow_all_stacks.png
   :width: 100%

The grid joined the M2 rails to every M7 strap with a stack of vias at
every rail, and each stack has landing pads on M3 to M6. A column of
stacks every 3.84 um blocked the horizontal layers across the strips. The
grid script now keeps the stacks of each rail in the client strips only at
every eighth strap pair (30.7 um), with the rails taking turns, so that a
column holds one stack in eight. The channels, the west strip and the rows
within 2 um of a partition keep every stack. With every fourth strap kept
for all rails, the overflow still showed as columns at the kept straps:

.. image:: images/lihir_adm_overflow_fourth_stack.png
   :width: 100%

The trials below ran from one snapshot of the top's synthesis netlist and
of the partition's views, with 4 threads, through placement and the
congestion stage (``make congestion-lihir_adm`` with ``LIHIR_ADM_OUT``
under the build folder). Overflow is the sum over M2 to M7 of the router's
final report, and the slack is that of placement repair on global-route
parasitics, before the clock tree, with setup repair limited to sizing.

=========  =======  ===============  ==================  ===========  ============
Trial      Strip    Rail stacks      Other change        Overflow     WNS on grt
           rows                                          (tracks)     (ps)
=========  =======  ===============  ==================  ===========  ============
s100       100      every strap      none                16,151       -522.8
s120       120      every strap      none                10,575       -523.0
s100e      100      every strap      client registers    75,175       -646.5
                                     held to their half
s80e       80       every strap      the same            169,914      -685.1
r60        100      every strap      return rows 60      36,129       -426.6
r95        100      every strap      return rows 95      204,484      -783.7
v100       100      every 4th        none                4,162        -263.3
w37        37       every 8th, tu.   none                227,854      -711.2
w65        65       every 8th, tu.   none                96,290       -631.5
w80        80       every 8th, tu.   none                12           -669.8
w100       100      every 8th, tu.   none                0            -443.1
=========  =======  ===============  ==================  ===========  ============

("tu." marks rails that take turns.) Two further findings came with them.
Holding each client's registers to its half of the strip pulled the column
selects of the far column after them, so that both full column buses
crossed the centre line instead of one selected bus, and the count of
crossing nets rose from 2,769 to 3,403. Spreading the return select over
more of the strip (60 or 95 rows next to the partitions instead of 20)
raised the overflow, so the return select stays in the 20 rows next to the
partitions. The same trial run twice after an unrelated script change gave
different overflow (16,151 and a run with 21% of the die above capacity),
so a single trial's figure carries an uncertainty of that size.

At the planned 37-row strips the overflow stays above 200,000 with the
stacks thinned, since M7 at the partitions' pin edges and the strips'
horizontal tracks are both short there (section 4). Strips of 100 rows
(27 um) route with no overflow, w80 leaves 12 tracks, and w100 also routed
with no overflow after the clock tree and repair at global route (7_grt),
where w80 failed with 24.7% of the die above capacity. The strip height is
therefore set to 100 rows, which makes the die 493.02 by 246.51 um (2:1)
instead of 424.98 by 212.49 um, 35% more area. The plan's 47% top
utilization is therefore not met (listed in ``signoff/pending``).
