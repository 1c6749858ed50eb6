..
   =====================================================================
   lihir_adm_eco.rst  Kit-update ECO of the top level
   =====================================================================

===============================
Kit-update ECO of the top level
===============================

The ECO starts from the frozen routed top in ``build/lihir_adm`` (its
layout of commit 7593f81), the kit copy of ``scripts/kit_update.py`` with
the ban on A2O1A1Ixp33 and O2A1O1Ixp33 included, and the partition ECO's
layout and views in ``build/adm_bank_eco``. Two layouts were made and
signed off. The first came from the stages as committed at 2f2cb23 and
its whole sign-off run (recorded at f8060eb) ended SIGNOFF FAIL on setup
and slew (sections 3 and 6). The second adds two stages of routed repair
(section 4, commits 37c77e6 and a442278); its figures come from one run
of ``make eco-lihir_adm`` at a442278, in which only the new stages and
those after them ran (the earlier stages were up to date by content),
and from one whole sign-off run of ``signoff/lihir_adm_eco.toml`` on that
layout with ``--record``.

This record covers the outline of releases 1.0 and 1.1. The ECO of the
floorplan with instruction copies on both sides, with its placement
padding and the port-register clock stage ``7_skew``, is recorded in
section 5 of ``lihir_adm_outline_east.rst``.

The stages are those of the partition ECO, with the top's own repair,
route, tune and final scripts: patch, equivalence, placement and route
of the patch, two rounds of repair and route, two rounds of routed
repair, and the final database with its views. The layout stages run on
8 threads.

1. Patch and equivalence
========================

The frozen netlist holds 5,051 banned instances. The table
``eco/decompose.txt`` swaps 4,967 of them in place and decomposes 84 into
two legal cells each, which adds 84 cells. The counts are given in the
following table.

=================  =========  ====================================
Banned cell        Instances  Replacement
=================  =========  ====================================
AOI22xp33          3,113      AOI22xp5
OAI22xp33          988        OAI22xp5
XNOR2xp5           745        XNOR2x2
OAI32xp33          48         OR2x2 and OAI22xp5
OAI21xp33          35         OAI21xp5
AOI21xp33          32         AOI21xp5
OAI33xp33          22         OA33x2 and INVx1
O2A1O1Ixp33        18         O2A1O1Ixp5
XOR2xp5            18         XOR2x2
OAI31xp33          15         OAI31xp67
A2O1A1Ixp33        10         AO21x1 and NAND2xp5
AOI31xp33          3          AOI31xp67
OAI322xp33         2          OR3x1 and OAI221xp5
OAI332xp33         2          OA332x1 and INVx1
=================  =========  ====================================

The patched netlist was proved equal to the frozen ``final.v`` with
registers paired, scan included, and the four partitions and four
instruction copies compared at their pins (``make eco-equiv-lihir_adm``):
``EQUIVALENT (exit 0) ... mode strict, register by register, assuming
boxes, compared at their pins alone: 8``, in 2 s. With two clocks the
checker's control rule is a best-effort guard, so no crossing is judged
by this job. The same job on a copy with one XNOR2x2 turned into an
XOR2x2 ends ``NOT-EQUIVALENT (exit 1)`` (``make
eco-equiv-selftest-lihir_adm``).

2. Route
========

The router left violations after each incremental route, all where the
strips' wires come down on M7 and V6 to the pin edges of ``u_bank1``
and ``u_bank3`` (x 400 to 450 um). New starts with other seeds, as the
frozen route makes them, left the count as it was (43 after seed 1 on an
earlier patch). ``flow/lihir_adm_eco/route.tcl`` therefore takes up the
nets that the router's report names and routes them again, globally and
in detail, with a new seed. On the patch the count fell from 43 over 37
and 30 to 0 in a scratch trial of three rounds; in the run below one
round sufficed at each stage. The figures are given in the following
table.

=========  ==============  ==========  ==================  ======
Stage      Cells changed   Nets        Violations, first   Rounds
                           rerouted    route / at the end
=========  ==============  ==========  ==================  ======
2_place    5,135           12,504      43 / 0              1
3_route    3,096           4,774       58 / 0              1
4_route    729             1,322       0 / 0               0
=========  ==============  ==========  ==================  ======

3. Timing
=========

The 10% wire capacitance alone takes 43.6 ps of setup from the frozen
top at SS: the frozen layout on the updated rules with the frozen
partition views reads -32.9 ps (a scratch session), against +10.7 ps in
the frozen flow's own report. The partition ECO's views take 4.8 ps
more, and the patch 31.4 ps more. The flow's figures are given in the
following table, in ps. Rows marked two-corner come from the repair
sessions, which hold SS and FF at once.

==============================================  =========  ==========  =========  =========
Layout                                          SS func    SS shift    FF func    FF shift
                                                setup      setup       hold       hold
==============================================  =========  ==========  =========  =========
frozen, kit rules (frozen flow)                 +10.7      +6,961.1    +16.7      +16.7
frozen, updated rules and partition ECO views   -37.7      +6,878.7    +16.6      +16.6
patched and routed, before repair               -69.1      +6,883.7    +15.2      +15.2
first repair, estimated (two-corner)            -19.5      \-          +10.2      \-
first repair, routed (two-corner)               -80.3      \-          +4.8       \-
second repair, estimated (two-corner)           -23.6      \-          +17.6      \-
first layout (2f2cb23)                          -44.9      +6,877.5    +17.6      +17.6
sign-off of the first layout                    -39.2      +6,942.0    +17.2      +17.2
first tune stage (two-corner)                   -3.4       \-          +15.8      \-
second tune stage (two-corner)                  +7.0       \-          +15.8      \-
final layout (a442278)                          +8.9       +6,874.7    +15.8      +15.8
sign-off of the final layout                    +5.8       +6,944.9    +15.5      +15.5
==============================================  =========  ==========  =========  =========

The worst paths run from the partitions' ``rsp_data`` pins across the
crossbar to the client response registers (``u_bank3/rsp_data[247]`` to
``u_response0.g_data[3].held[55]``, -44.9 ps), through chains of small
buffers that slew repair placed on the long wires. Repair stops on them
with a note that further steps gained less than they cost. Each
round of routing takes back part of what repair gained, because the
incremental global route puts the rerouted crossbar nets on other
layers: the first repair's -19.5 ps read -80.3 ps once routed, with 57
slew misses. Three attempts were made and none closes setup: one repair
with a 20 ps margin (-80.3 ps routed), the same with the layout tool's
reach, effort and area-price settings raised (-19.5, -19.7 and -19.5 ps
estimated, no gain), and the second repair round on the routed
extraction, whose sizing-only form changed no cell and whose full form
ends at -44.9 ps routed. Hold repair added 3,357 hold cells (2,863 and
494), since the swapped cells are faster than the xp33 cells they
replace; FF hold ends at +17.6 ps.

4. Routed repair
================

Two probes on the first layout showed where the time went. Swapping every
cell on the paths within 15 ps of failing to SLVT, the clock tree held,
gained 3 ps (-44.9 to -41.6 ps in a scratch session), since most of those
cells were SLVT already; with the tree's cells swapped too the setup
figure moved by skew, not by logic, and hold fell from +17.6 to +8.8 ps,
so that was not pursued. The layout tool's report of failing paths then
showed the cause: the 26 failing registers' paths ran 1.8 to 2.9 times
the distance between their ends (653 um of wire for 339 um between
``u_bank3/rsp_data`` and ``u_response0``), at 807 to 1,343 ps/mm against
about 340 ps/mm for well-buffered wire on M4 to M7. The repeater chains
that slew repair had put on the broadcast returns zigzag between the
four clients' strips, and repair on estimated wires could not see it.

The stage ``flow/lihir_adm_eco/tune.tcl`` therefore repairs on the
routed database: it reads the last route's extraction at SS and FF, holds
the clock tree as the repair stages do, takes out fill, and runs the
layout tool's routed repair (``tools/eco_lihir_adm_tune.tcl``: setup
margin 10 ps, hold margin 5 ps, area priced against period as the top's
free area allows), which repairs on the extracted wires, routes and
extracts each round again, moves new repeaters to where the old chains
went round, and takes back a round that did not gain. The stage then
fills, routes in detail (0 violations at both stages), extracts and
reports. It runs twice (``5_tune`` from ``4_route``, ``6_tune`` from
``5_tune``).

The first stage kept four rounds and took the worst setup at SS from
-44.6 ps to -3.0 ps by its own count (one end left), with 68 repeaters
placed on the detoured chains; its full extraction after fill and route
read -3.4 ps on ``u_bank2/rsp_data[197]`` to
``u_response0.g_data[3].held[5]``, where one wire of the path (from
``load_slew50868`` to ``load_slew3408``) carried 88.7 ps at a 267 ps
slew. The second stage's round gained too little and was taken back; its
fill and last route left that path with the same cells at +57.8 ps, and
the layout at +8.9 ps (flow timing, SS func). Two other settings of the
first stage were tried in scratch sessions from the same ``4_route``
and not kept: a 20 ps setup margin (-13.3 ps after the stage) and the
same with the tool's exact extraction in the rounds (-27.2 ps; two
rounds taken back after the route moved the worst end to -96 ps).

The final layout holds 47,899 cells (47,696 before the tune stages,
44,152 frozen) and 219,220 instances with fill and taps. Its SLVT share
is 31.19% (``make vt-share-eco-lihir_adm``), against 35%.

5. Layout
=========

``scripts/banned_cells.py`` finds no banned master in the ECO's netlist,
DEF or GDS, the partitions' GDS included (``make eco-banned-lihir_adm``:
218,989 netlist and DEF instances, 2,411,350 placements in the flattened
GDS). The clock tree is held as built: every net that the database marks
as clock (960) and its driver (958 cells) are dont_touch in repair. A
walk through the buffers and gates alone, as the frozen ECO stage makes
it, reaches 186 of the 960, because it stops at the trunk's HB1xp67 and
HB2xp67 pads. The final layout holds 47,696 cells against 44,152 in the
frozen one. The SLVT share is 30.79% (``scripts/vt_share.py``).

The routed ECO top is pictured below (``images/lihir_adm_eco_routed.png``,
written by ``make eco-image-lihir_adm`` from the final DEF of a442278,
supply wiring left out). It shows the frozen top's arrangement; the
changes of the ECO are single cells and their wires, too small to see at
this scale.

.. image:: images/lihir_adm_eco_routed.png
   :width: 600

6. Sign-off
===========

6.1 First layout
----------------

The whole run (signoff 1.6d, 38 minutes) ends ``SIGNOFF
FAIL lihir_adm-eco (not signed off): 26 passed; failed: drc, slack,
electrical, goals, record``. The frozen check keeps ports, pins, pin
order, outline and the clock tree with no change (cells_added 3,544,
cells_resized 5,341, cells_moved 421, nets_rerouted 28,912). Equivalence
to the frozen synthesized netlist, LVS, static drop (VDD 1.70%, VSS
1.61%), routing, the gate-level runs and the levels check, on the
partition ECO's own passing run, all pass. The failing items are listed
in the following table.

===========  ==========================================================================
Check        Report line
===========  ==========================================================================
slack        setup/func/SS -0.039242 ns, u_bank3/rsp_data[247] to
             u_response0.g_data[3].held[55], 46 of 12,490 endpoints miss, by
             0.4588 ns in all
electrical   slew at SS, TT and FF in both modes: 3 pins over 0.32 ns at SS, worst
             rebuffer31709/A 0.538 ns and load_slew15725/A 0.401 ns
drc          M4.W.3, 1,184 markers on 250 of 1,250 windows, the rule that the frozen
             top's ``tool:`` row names
goals        die_area_um2 121,530 against at most 86,805, as on the frozen top
record       runs/signoff.csv has no row for lihir_adm-eco; the run was made
             without ``--record``
===========  ==========================================================================

The slew misses are on nets that the last incremental route lengthened
after the second repair (the flow's own final report lists the same
two pins, with 528 and 410 ps). Setup at SS func and these slews are
the ECO's open items. The drc, goals and record items are those of the
frozen top or of bookkeeping.

6.2 Final layout
----------------

The whole run on the layout of a442278 (signoff 1.6d, with ``--record``,
about 37 minutes) ends ``SIGNOFF OPEN lihir_adm-eco (not signed off): 28
passed; open: drc, goals; not applicable: antenna, rebuilt, faults,
record``. The record's 20 figures were written to ``runs/signoff.csv``
beside the frozen rows. The main figures are listed in the following
table.

================================  =========================================================
Check                             Report line
================================  =========================================================
slack                             setup/func/SS +0.005838 ns, ``u_bank0/rsp_data[259]`` to
                                  ``u_response2.g_data[4].held[3]``; hold/func/FF and
                                  hold/shift/FF +0.015493 ns; setup/shift/SS +6.9449 ns;
                                  output setup +0.097323 ns (SS), output hold +0.059948 ns
                                  (FF)
electrical                        slew 0 pins over 0.32 ns at every corner and mode, worst
                                  ``rebuffer31590/A`` 0.3106 ns (SS); load 0 pins over
clocks                            port skew clk_core 39.83 ps SS (at most 45.45); clock slew
                                  34.69 ps TT (at most 60)
ir                                VDD 1.7033%, VSS 1.607% (at most 2.5%)
frozen                            ports, pins, pin order, outline and clock tree: 0 changes
equiv, lvs, routing               pass (5,574 registers, 3,169 outputs and 1,324 macro
                                  inputs proved equal; 0 opens, 0 shorts, 0 violations)
bench, gatesim, coverage,         pass, with the frozen top's figures (3,040 bits a cycle, 7
mutants                           cycles, scrub sweep 3,330 cycles; 99.66% lines, 99.59%
                                  branches; 29 of 30 and 20 of 20 mutants)
levels                            ``adm_bank`` passes on the partition ECO's own whole run
drc (open)                        M4.W.3, 1,184 markers, the nested-SRAM rule of the row
                                  ``lihir_adm-eco:drc``; ``make check-drc-pins-lihir_adm-eco``
                                  matches all 1,184
goals (open)                      die_area_um2 121,530 against at most 86,805, the row
                                  ``lihir_adm-eco:goals:die_area_um2``
================================  =========================================================

Flat timing of the ECO across both levels (``make
flat-timing-eco-lihir_adm``, both netlists with their ECO extractions on
the updated kit) passes in both modes: func SS setup +10.1 ps, FF hold
+11.2 ps; shift SS setup +6,882.5 ps, FF hold +11.2 ps. The banned-cell
check finds no banned master in the final netlist, DEF or GDS (``make
eco-banned-lihir_adm``: 219,228 netlist and DEF instances, 2,413,775
placements in the flattened GDS).

The GDS of this run was streamed before commit c92a326, which takes the
dates out of the stream's headers; a stream of the same layout now
differs from it in those dates alone.
