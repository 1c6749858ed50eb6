..
   =====================================================================
   adm_bank_grid_vias.rst  Partition supply vias on the SRAM stripes
   =====================================================================

==========================================
Partition supply vias on the SRAM stripes
==========================================

Up to release 1.0 (1da9efe) both forms of the top failed the sign-off's
DRC on rule M4.W.3 alone: 1,236 markers on the frozen top and 1,184 on
its ECO, listed as the pending rows ``lihir_adm:drc`` and
``lihir_adm-eco:drc``. This record gives the cause, the change to the
partition's grid script and the figures before and after it.

1. Cause
========

The partition's grid drops each M5 strap onto every SRAM supply stripe of
its net that it crosses (3,025 crossings in a partition). The SRAM
stripes are M4 pins 96 nm tall (``fakeram_256x64`` and
``fakeram7_256x32``: y from 0.384 to 0.480 um and every 0.384 um on,
VDD and VSS alternating). The grid generator makes each crossing with the
via ``via4_5_216_96_2_1_250_58``: two V4 cuts of 216 by 24 nm, 34 nm
apart, under one M4 pad of 216 by 96 nm. M4.W.3 bars a vertical M4 width
that is an even multiple of the 24 nm minimum, and 96 nm is one. In the
partition's own sign-off the SRAMs' pins are drawn, the pad merges into
the stripe and the rule is not broken at the pad. The top's sign-off does
not draw the pins of the SRAMs nested in the partitions, so there every
pad stands alone and each of its two vertical edges is a marker: 1,236
markers in the 250 of 1,250 windows of the frozen top that the run drew,
1,184 in the ECO's.

2. Change
=========

``flow/adm_bank/pdn.tcl`` now replaces, after the grid is built, each
M4-to-M5 via that lies on an SRAM supply pin of its own net with a via of
the same cuts and M5 shape and a separate M4 pad for each cut row, 238 by
24 nm: the cut's height, and 11 nm past the cut at both ends along M4, as
the kit's single-cut VIA45 is drawn. The vias are chosen by query: their
layers (M4 bottom, M5 top), their net, and a location inside one of the
macros' M4 supply pin shapes of that net (from the macro masters'
``USE POWER`` and ``USE GROUND`` pins, moved by each instance's
placement). The stage log of the rebuilt partition reads::

    pdn: 110 M4-M5 vias taken out at macro pin edges
    pdn: 3025 M4-M5 vias on macro supply stripes given a pad for each cut row; 6897 other M4-M5 vias kept

Two cuts stay at each crossing, so the supply path keeps its cut area.
A pad of 72 nm over one cut is legal too, and was not taken because it
halves the cuts. Before the change, the flow's KLayout deck was run on
GDS files of single crossings drawn alone (M4 pad, cuts and an M5 strap,
five copies each): the 96 nm pad gave two M4.W.3 markers per crossing,
and pads of 72 nm over one cut, 24 nm over one cut, and 24 nm over each
of two cuts (216 or 238 nm long) gave none. The committed check ``make
check-lone-vias-adm_bank`` does the same on the via as the layout defines
it: it reads the via from the partition's DEF, draws it alone under a
strap and runs the deck, and fails on any marker; its selftest draws the
generator's joined form, which the DEF still defines, and fails on
M4.W.3 as it should::

    PASS  via4_5_216_96_2_1_250_58_split alone, expected clean: no marker; placed 3025 times
          in SPECIALNETS (5 copies; shapes in DEF units: M5 216x82, V4 216x24, M4 238x24,
          V4 216x24, M4 238x24)
    PASS  via4_5_216_96_2_1_250_58 alone, expected marked: M4.W.3 10 (5 copies; shapes in
          DEF units: V4 216x24, V4 216x24, M4 216x96, M5 216x82)

The partition's placement, tree, routing and timing do not see the pad
shapes: its rebuilt ``final.v``, ``final.spef``, LEF abstract and three
timing views are equal to the byte to those of 1.0, and its DEF differs
only in the supply vias. The partition ECO, run again on the new frozen
database, has the netlist and SPEF of 1.0 to the byte as well.

3. Before and after
===================

"Before" is the release run of 1.0 at 1da9efe (``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout), "after" the whole runs of
the sign-off command, normal bars, on the layouts that the flow of
6404cb1 built in the working build folder: the partition and its ECO
rebuilt with the new grid, the frozen top with the DEF, netlist and SPEF
of 1.0 to the byte and the new partition GDS merged, and the top ECO
rebuilt on them. The sign-off's judged DRC markers and the markers in
rules that stock blocks also break, which it lists and does not judge,
are given per level and form in the following table, with the static
drop per rail and the slack. Setup is at SS in func mode, hold the worst
of the run.

===============  ======  ===================  ===============  =================  ========  =======
Level and form   Run     Judged DRC markers   Stock markers    Drop VDD, VSS      Setup     Hold
===============  ======  ===================  ===============  =================  ========  =======
adm_bank         before  0                    14,789           0.405%, 0.426%     +66.2 ps  +5.2 ps
adm_bank         after   0                    14,789           0.405%, 0.426%     +66.2 ps  +5.2 ps
adm_bank-eco     before  0                    15,174           0.406%, 0.426%     +34.7 ps  +7.5 ps
adm_bank-eco     after   0                    15,174           0.406%, 0.426%     +34.7 ps  +7.5 ps
lihir_adm        before  1,236 (M4.W.3)       159,105          1.702%, 1.606%     +6.3 ps   +17.1 ps
lihir_adm        after   0                    159,105          1.702%, 1.606%     +6.3 ps   +17.1 ps
lihir_adm-eco    before  1,184 (M4.W.3)       183,518          1.703%, 1.607%     +5.8 ps   +15.5 ps
lihir_adm-eco    after   0                    183,518          1.703%, 1.607%     +5.8 ps   +15.5 ps
===============  ======  ===================  ===============  =================  ========  =======

The stock markers are the same in number and rule before and after at
every level (V5.M6.AUX.2, V7.M8.AUX.2, V2.M3.AUX.2 and V4.M5.AUX.2 lead
at the top), so the new vias add none. The drop is unchanged to the digits
that the runs report; the cuts, through which the current passes between
strap and stripe, are the same. The verdicts are listed in the
following table.

===============  ===============================  ===============================
Level and form   Before (release bars, 1.0)       After (normal bars)
===============  ===============================  ===============================
adm_bank         SIGNOFF PASS, 29 checks          SIGNOFF PASS, 29 checks
adm_bank-eco     SIGNOFF PASS, 30 checks          SIGNOFF PASS, 30 checks
lihir_adm        SIGNOFF FAIL: drc, goals         SIGNOFF OPEN: goals (29 passed)
lihir_adm-eco    SIGNOFF FAIL: drc, goals         SIGNOFF OPEN: goals (30 passed)
===============  ===============================  ===============================

The first whole run of the top ECO on these layouts, written to a
folder of its own, failed the checks levels and record: the top ECO's
configuration names the partition ECO's report at
``build/signoff/adm_bank_eco``, which then held the run of 1.0 on the old
partition GDS, so levels found no partition run on this GDS, and power
counted no partition power (43.3 mW against 328.8 mW), which the record
check failed. Its DRC already found no judged marker. The partition ECO
was then run again into that folder (SIGNOFF PASS, 30 checks, the same
figures) and the top ECO after it; the table gives that second run.

The partition ECO's run proves its netlist equal to the frozen one
(``equiv`` passes), keeps every macro (``make check-macros-kept-adm_bank``:
10 of 10) and has no banned cell (``make eco-banned-adm_bank``). The deck
ran on the sample of windows that the sign-off draws (250 of the top's
1,250); the via check above covers every crossing, since all 3,025 use
the one via it draws.

4. Checks that go
=================

The own check that stood in for the two DRC rows, ``make
check-drc-pins-lihir_adm`` and ``check-drc-pins-lihir_adm-eco`` (every
judged marker on an M4 pin shape of a nested SRAM and on a partition
supply via of the same net), its script and its selftest are removed with
the rows, since the top's DRC now passes. The records of earlier runs
that name it describe the state of their time.

5. Not changed
==============

The top's own grid drops its M5 straps onto the M4 stripes of its four
instruction SRAMs (``fakeram7_64x256``) with the generator's via
``VIA45_1_2_58_58``, whose M4 pad is 120 by 96 nm (7,320 crossings in
the routed top of 1.0). The top's own sign-off draws those SRAMs' pins,
so they raise no marker there; a chip level that does not draw the pins
of SRAMs nested in the cluster would judge these pads alone, as the top
judged the partition's. They are left as they are in this release.
