..
   =====================================================================
   lihir_adm_outline_east.rst  Outline attempt 4, copies on both sides
   =====================================================================

=================================================================
Outline attempt 4: instruction copies in an east and a west strip
=================================================================

All four instruction copies stood in the west strip of release 1.1, so the
248-bit words of clients 1 and 3 crossed the die, and the 2:1 outline left
that strip 108.4 um wide around 33.25 um copies. This attempt moves copies
1 and 3 to a strip beside the east partition column, sizes both copy strips
from what the 2:1 width leaves, and thins the client strips as far as the
top's global route allows. The partition is the signed-off one of release
1.1, unchanged.

1. Crossing before and after the move
=====================================

The guides of the placed top's global route (``make congestion-lihir_adm``,
no layer adjustment) were counted across the die's vertical centre line by
region (``scripts/guide_counts.py``), and the signal nets with pins on both
sides of the line were counted by the congestion script. The counts are
listed in the following table (nets). The rows over the partitions count
the guides in the vertical channel as well.

==============================  ===========  ===========  ============
Region at the centre line       1.1 layout   Copies       Copies beside
                                (27 um)      moved,       the channel
                                             27 um (4a)   (24.3 um, x1)
==============================  ===========  ===========  ============
north client strip              1,237        1,007        994
south client strip              1,156        1,193        997
horizontal channel              59           24           237
partition rows                  273 + 202    454 + 264    400 + 421
all guides                      2,841        2,823        2,973
nets with pins on both sides    2,738        2,725        2,956
==============================  ===========  ===========  ============

By net class (pins on both sides, read from the placed DEF), the move takes
the copies' 183 read data nets off the line and puts the write word on it.
At the 1.1 outline the client strips then carry 193 fewer crossing guides.
In the chosen layout the write word (262 bits) crosses in the horizontal
channel, where the guides show 237 nets at the centre line and 251 and 242
at x = 100 and 400 um (about 39% of the channel's 641 horizontal tracks),
and the strips carry 1,991 crossing guides, 402 fewer than the 1.1 layout.

2. Runs
=======

Each run started from the committed synthesis netlist and the partition of
release 1.1 and went through the tree to the flow's global-route stage
(``make grt-lihir_adm``) in a folder of its own, with the flow of the
working tree at the time. Copies "ends" stand at the strips' north and
south ends, "channel" one above and one below the horizontal channel; the
write word crossed freely in the runs to 4f and along the channel from 4e
on; the upper copies were mirrored from 4i on. The first global route of the
stage stops the flow when a gcell edge is left short of tracks (GRT-0116);
"over" is its overflow against the capacity less the flow's 20% layer
adjustment on M2 to M6. A run that passes goes on to repair and an
incremental route, which stops when the crowding can not close (GRT-0232).
The runs are listed in the following table.

======  =======  =======  ================  ===========  =============  =========  ============  =========  ===================
Run     Copies   Density  Return repeaters  Strips (um)  Die (um)       Die (um2)  First route   Over       WNS tree / GRT (ps)
======  =======  =======  ================  ===========  =============  =========  ============  =========  ===================
base    west     0.60     no                27.0         493.0 x 246.5  121,534    568 short     8,268      +59.2 / \-
4a      ends     0.60     no                27.0         493.0 x 246.5  121,534    910 short     16,341     +26.1 / \-
4b      ends     0.60     no                22.14        473.6 x 236.8  112,139    8,980 short   85,539     +35.9 / \-
4c      ends     0.60     no                19.71        463.9 x 231.9  107,583    not run       8,933 (1)  \-
4d      ends     0.60     no                24.3         482.2 x 241.1  116,268    470 short     14,900     +13.7 / \-
4e      ends     0.60     no                24.3         482.2 x 241.1  116,268    29,717 short  158,249    -12.6 / \-
4f      channel  0.60     no                27.0         493.0 x 246.5  121,534    5,204 short   77,034     +10.3 / \-
4g      channel  0.60     no                24.3         482.2 x 241.1  116,268    226 short     15,577     +2.9 / \-
4h      channel  0.50     no                24.3         482.2 x 241.1  116,268    passed        2,106      +16.4 / (2)
4i      channel  0.50     no                24.3         482.2 x 241.1  116,268    182 short     4,174      +30.7 / \-
4j      ends     0.50     no                24.3         482.2 x 241.1  116,268    572 short     21,350     +7.2 / \-
4k      channel  0.50     no                27.0         493.0 x 246.5  121,534    passed        1,999      +18.5 / -22.2
4l      channel  0.50     no                22.95        476.8 x 238.4  113,679    371 short     8,907      +62.9 / \-
4m      channel  0.50     yes               24.3         482.2 x 241.1  116,268    passed        227        +29.3 / -49.3
4n (3)  channel  0.50     yes               24.3         482.2 x 241.1  116,268    passed        2,649      +4.3 / -37.5
4o      channel  0.50     yes               25.65        487.6 x 243.8  118,887    passed        2,980      +39.5 / -65.3
4p      channel  0.50     yes               22.95        476.8 x 238.4  113,679    2 short       14,848     +22.2 / -142.4
4q      channel  0.50     yes               22.14        473.6 x 236.8  112,139    962 short     19,939     +3.5 / \-
4r (4)  channel  0.50     yes               24.3         482.2 x 241.1  116,268    43 short      1,538      +37.2 / \-
======  =======  =======  ================  ===========  =============  =========  ============  =========  ===================

(1) Overflow of the placed global route without layer adjustment; the run
stopped there. (2) The first route passed; the incremental route after
repair stopped on GRT-0232. (3) Placement seed 2. (4) Placement seed 3,
with the flow of commit 5795265, whose top stages are those of 91ae04f;
every other run used seed 1.

The base run is the 1.1 floorplan through the same flow: it no longer
passes its first route (568 edges short), where the 1.1 layout had passed
with 1,712 tracks over the adjusted capacity. The flow had changed only in
small ways (the trunk's east end at the partitions' edge, the top grid's
split vias, the write word's two-period setup), so the 1.1 outline itself
sat at the edge of what global route closes. Runs 4h, 4i and 4j differ from
each other in one setting or placement seed, and their results scatter from
a pass to 572 short edges.

3. Causes and fixes
===================

The first placed runs (4a to 4c) failed timing before routing: the 248
write word bits, driven from one buffer, reached copies at the four
corners of the die and missed setup by 169 to 327 ps (wd_in of copy 1),
while repair relaxed the whole clock around them. The word is loaded only
while no copy is pending, so its setup is now timed over two periods, with
a proof (Lihir-ADM constraints, section 7.3). It then spanned the die's
perimeter, about 740 um a bit, and raised the global route's demand by
about 195,000 um in 4a. From 4e on, the buffer stands in a 20 um band level
with the horizontal channel and each bit that reaches an east copy gets a
repeater at the channel's east end, so that the word runs straight along
the channel.

With the copies at the strips' ends, the congestion lay in the client
strips near the vertical channel's mouths. With the copies beside the
channel, the density map showed the client strips at up to 80% while the
copy strips held almost nothing, and 4h's incremental route stopped at
(50.2, 131.1) um, in the 13.4 um column between copy 0 and the partition,
where the write word and copy 0's read word ran past each other (design
review, section 5, P2). From 4i on the upper copies are mirrored (R180
west, MX east), so that every copy's read data pins face its own strip and
its write data and address pins face the buffer's band, which now stands
between the two copies rather than in the column. A placement density of
0.50 in place of 0.60 took the client strips' hot spots down (4g to 4h).

Each partition return output then drove one repeater beside its pin, which
feeds the four clients' selects (4m on). Without it, repair had put a
buffer of its own at each pin and more along the way, which zigzagged: on
the routed 1.1 layout the path to a select was 1.47 times the pin-to-select
distance at the median and 1.93 at the 90th percentile (``make
return-routes-lihir_adm``). With the repeaters the first route at 24.3 um
went from 182 edges short to 227 tracks over the adjusted capacity, and
passed with a second placement seed (4n).

The congestion map of run 4i (red horizontal, blue vertical overflow)
shows its short edges at the mouths of the vertical channel.

.. image:: images/lihir_adm_outline_east_4i.png
   :width: 600

The placement density of the chosen layout (5 um bins, ``make
density-image-lihir_adm``) shows the client strips and the copy strips;
the partitions and copies read full.

.. image:: images/lihir_adm_place_density.png
   :width: 600

4. Chosen outline
=================

The die is 482.22 by 241.11 um (116,268 um2), 4.3% below the 121,534 um2
of release 1.1 and 34% over the specification's 86,805 um2. It is the
setting of run 4m, the thinnest client strips (24.3 um) that passed the
first global route with placement seeds 1 and 2; a third placement (seed
3, run 4r) left 43 edges short of tracks there, so two placements of three
pass. At 22.95 um the first route left 2 edges short of tracks, with
-142.4 ps (4p), and at 22.14 um it
failed (4q, and 8,980 edges short in 4b). With the copy strips at their
minimum (39.41 um) the 2:1 rule would allow 19.71 um strips, and run 4c
at that outline overflowed by 8,933 tracks at placed route.

The outline is not robust. The pin file that the routed layout wrote gives
the west pins a form (FIXED shapes of their own) that led one rebuild with
the same placement of every other pin into a first route with 13 edges
short, before the floorplan script was made to place them exactly as the
routed layout had. The chosen layout and its rebuild from the committed
files are the same to the byte (section 5).

The layout of commit 91ae04f (``make routed-lihir_adm``, 8 threads) routed
with 0 router violations. Its post-route repair left -8.9 ps at one input
port path, behind three hold cells, in the flow's own timing, and the
first whole sign-off run read -2.8 ps there. The final stage now gives each
RVT hold cell on a path under 3 ps of setup slack its LVT twin of the
same footprint while the endpoint keeps 10 ps of hold at FF (four cells),
which needs no new wire. The sign-off figures of that layout are listed in
the following table, with those of release 1.1.

===============================  ==================  ==================
Figure                           Release 1.1         91ae04f
===============================  ==================  ==================
die (um2)                        121,534             116,268
setup, SS func (ps)              +6.3                +11.9
hold, FF func (ps)               +17.1               +16.4
shift setup, SS (ps)             +7,023              +7,150
static drop, VDD / VSS (%)       1.70 / 1.61         1.67 / 1.62
clock slew (ps)                  31.0                21.3
port skew, clk_core (ps)         41.5                45.2
placed cells                     44,152              40,921
wire length (um)                 2,021,592           1,896,134
judged DRC markers               0                   0
return ratio, median / p90       1.47 / 1.93         1.34 / 1.64
===============================  ==================  ==================

The copies' clock pins lead the mean flop arrival by 29.3 to 33.5 ps at SS
and 9.4 to 23.2 ps at FF after the tree, with 4.2 ps (SS) and 13.8 ps (FF)
between the copies (``6_cts_clock_repaired.txt``, copy rows). The first
whole run failed only its record, whose figures the new outline moves
(die, core and cell area, wire length, and the exceptions, which count the
write word's two), and they were renewed with ``--record``; the sign-off
run after that, on the same layout, ended as follows (``signoff run
signoff/lihir_adm.toml``, normal bars)::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 1.1627e+05 (at most 86805)
    SIGNOFF OPEN lihir_adm (not signed off): 29 passed; open: goals

The layout was rebuilt from the committed files once the pin file had been
written from it: the floorplan script places the west pins in the file's
layer and track when they fit, and the rebuild's floorplan was the same to
the byte as the original's, so every later stage was too. An earlier form of
that step, which drew the west pins from the file's rectangles, gave a
different floorplan, and that rebuild stopped at its first global route
with 13 edges short of tracks near (142.5, 212.0) um.

5. Kit-update ECO of the chosen layout
======================================

The ECO (``make eco-lihir_adm``, 8 threads) replaced the frozen layout's
5,569 banned instances (5,486 swapped, 83 decomposed), and the patched
netlist was proved equal to the frozen one. Its first incremental route
left 89 violations, and four rip-up rounds of the nets that the router
named brought them to 5 M2 end-of-line markers (Lef58EolKeepOut and
SpacingEndOfLine) at the left edges of ``u_port0.drop_count[13]`` and
``u_port3.drop_count[8]``. A rip-up of every net within 3 um of the
markers left the same 5. In both places the table's ``OAI31xp67``, put in
for an ``OAI31xp33``, had been placed flush to the left of the flop, and
the two cells' pins broke the rule together. With one site of placement
padding on the right of each ``OAI31xp67`` (14 in the design, 7 moved) a
trial route of the failed database left no violation, and the stage then
routed with 41 violations, cleared by one rip-up round (commit 5795265).

The layout's first whole sign-off run failed on clocks alone: five port
registers under two gated branches of the response registers arrived more
than 45.45 ps (5% of the period) before the port registers' mean at SS, up
to 52.4 ps, and one at TT (46.45 ps). The frozen layout had held 45.17 ps, and
the kit's 10% wire capacitance slows the long branches more than these
short ones, each a BUFx12f root driving one to ten registers. A new stage,
``7_skew`` (commit 2d6699a), gives each early branch's root buffer, in its
place, the first slower master that brings its port registers within 36 ps
of the mean in the flow's timing (which read the spread 1.15 times smaller
than the sign-off) with a clock slew under 40 ps. The swaps are listed in
the following table.

===========================  ================  ==================  =====================
Root buffer                  Registers         Master              Earliest, flow SS (ps)
===========================  ================  ==================  =====================
``clkbuf_0__08842__north0``  1 (instruction)   BUFx12f_L to        493.3 to 510.1
                                               HB2xp67_R
``clkbuf_0__08882__north0``  4 (data word 3)   BUFx12f_L to        497.2 to 503.8
                                               BUFx2_R
``clkbuf_0__08822_``         10 (tag, error)   BUFx12f_L to        501.4 to 507.6
                                               BUFx12f_R
===========================  ================  ==================  =====================

The tree keeps its cells' places and sinks, and the ECO's ``[frozen]``
table excepts the three buffers with that reason. No other figure of the
flow moved (setup +19.6 ps at SS, hold +17.7 ps at FF, before and after).
The sign-off figures of the ECO are listed in the following table, with
those of release 1.1's ECO on the older outline.

===============================  ==================  ==================
Figure                           Release 1.1 ECO     2d6699a ECO
===============================  ==================  ==================
setup, SS func (ps)              +5.8                +16.4
hold, FF func (ps)               +15.5               +16.6
shift setup, SS (ps)             +6,945              +7,101
static drop, VDD / VSS (%)       1.70 / 1.61         1.67 / 1.62
clock slew (ps)                  34.7                23.1
port skew, clk_core, SS (ps)     39.8                42.7
placed cells                     47,899              43,158
judged DRC markers               0                   0
flat timing, SS / FF (ps)        +10.1 / +11.2       +23.0 / +11.2
return ratio, median / p90       \-                  1.31 / 1.61
===============================  ==================  ==================

The whole run on the layout of 2d6699a (``signoff run
signoff/lihir_adm_eco.toml``, normal bars, after the record figures had
been renewed with ``--record`` on the layout of 5795265) ended as
follows::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 3 changes
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 1.1627e+05 (at most 86805)
    PASS  record       22 of 22 items passed
    SIGNOFF OPEN lihir_adm-eco (not signed off): 30 passed; open: goals

The routed ECO without its supply wiring (``make
eco-signal-image-lihir_adm`` with ``IMAGE_WIDTH=1000``, layout of 2d6699a)
is pictured below.

.. image:: images/lihir_adm_eco_signal.png
   :width: 600

The ECO's own checks pass on that layout: no banned master in netlist,
DEF or GDS, 8 of 8 macros kept, SLVT 22.03%, 0 of 71,538 M7 wires on
reserved tracks, the copies' stripe via drawn alone, and flat timing.

6. Not done
===========

* The chosen outline passes its first global route in two placements of
  three (runs 4m, 4n and 4r; review finding P1).
* The port registers' clock spread has little margin: 45.17 ps on the
  frozen layout and 42.7 ps on the ECO at SS, against 45.45 ps.
* The copies' lead stays under 30 ps at FF, as in release 1.1.
* The narrower, taller partition was not laid out, since the arithmetic of
  section 4 and the review's P12 leave it no gain.
