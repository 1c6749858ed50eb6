..
   =====================================================================
   lihir_adm_eco.rst  Kit-update ECO of the top level
   =====================================================================

===============================
Kit-update ECO of the top level
===============================

The ECO starts from the frozen routed top in ``build/lihir_adm`` (its
layout of commit 7593f81, final database written at 22:40), the kit copy
of ``scripts/kit_update.py`` with the ban on A2O1A1Ixp33 and O2A1O1Ixp33
included, and the partition ECO's layout and views in
``build/adm_bank_eco``. Its figures come from one run of the stages of
``flow/lihir_adm_eco.mk`` (``make eco-final-lihir_adm``, then
``eco-gds-lihir_adm``, ``eco-timing-lihir_adm``, ``eco-views-lihir_adm``
and ``eco-banned-lihir_adm``) and one whole sign-off run of
``signoff/lihir_adm_eco.toml`` on the layout that run made.

The stages are those of the partition ECO, with the top's own repair,
route and final scripts: patch, equivalence, placement and route of the
patch, two rounds of repair and route, and the final database with its
views. The layout stages run on 8 threads.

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
final layout                                    -44.9      +6,877.5    +17.6      +17.6
sign-off of the ECO                             -39.2      +6,942.0    +17.2      +17.2
==============================================  =========  ==========  =========  =========

The worst paths run from the partitions' ``rsp_data`` pins across the
crossbar to the client response registers (``u_bank3/rsp_data[247]`` to
``u_response0.g_data[3].held[55]``, -44.9 ps), through chains of small
buffers that slew repair placed on the long wires. Repair stops on them
with ``RSZ-9933 ... further steps gained less than they cost``. Each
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

4. Layout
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

5. Sign-off
===========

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

6. Not run
==========

Flat timing of the ECO across both levels (``make
flat-timing-eco-lihir_adm``) was not run. The timing views were written
(SS, TT and FF, and the LEF) and not compared against the layout.
