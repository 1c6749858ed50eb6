..
   =====================================================================
   adm_bank_eco.rst  Kit-update ECO of the bank partition
   =====================================================================

=====================================
Kit-update ECO of the bank partition
=====================================

The ECO starts from the frozen routed partition in ``build/adm_bank``
and the kit copy of ``scripts/kit_update.py``. Its figures come from one
run of ``make eco-adm_bank`` and one whole sign-off run of
``signoff/adm_bank_eco.toml`` (signoff 1.6d) on the layout that run made.
The flow's own timing reads the SPEF that the stage writes, extracted
with the copy's rules.

The patched cells are placed and routed before they are timed, because
the extractor refuses the patched database while the new cells overlap
the frozen wires (``RCX-0577 12460 faults of the layout; no parasitics
are kept``). The stages are therefore patch, equivalence, placement and
route of the patch, repair on its extraction, placement and route of the
repair, and the final database with its views.

1. Patch and equivalence
========================

The frozen netlist holds 3,829 banned instances, 43 of them the compound
cells ``A2O1A1Ixp33`` (11) and ``O2A1O1Ixp33`` (32), which a first run
left legal and the run of 509363e bans too. The table
``eco/decompose.txt`` swaps 3,220 of them in place and decomposes 609
into two legal cells each, which adds 609 cells. The counts of the first
run (without the compound cells) are given in the following table.

=================  =========  ====================================
Banned cell        Instances  Replacement
=================  =========  ====================================
XNOR2xp5           1,836      XNOR2x2
OAI22xp33          802        OAI22xp5
OAI322xp33         555        OR3x1 and OAI221xp5
XOR2xp5            404        XOR2x2
AOI22xp33          72         AOI22xp5
OAI21xp33          41         OAI21xp5
AOI21xp33          27         AOI21xp5
OAI32xp33          18         OR2x2 and OAI22xp5
AOI321xp33         7          AND2x2 and AOI221xp5
OAI31xp33          3          OAI31xp67
AOI31xp33          3          AOI31xp67
other xp33 only    18         two cells each, per the table
=================  =========  ====================================

The patched netlist was proved equal to the frozen ``final.v`` with
registers paired and scan included: ``EQUIVALENT (exit 0) ... mode
strict, register by register``, in 2 s. The same job on a copy with one
XNOR2x2 turned into an XOR2x2 ends ``NOT-EQUIVALENT (exit 1)``
(``make eco-equiv-selftest``). The table check passes for 100 masters
(25 rows in four flavours) and fails on each of its six bad rows in
``tests/cases/decompose_bad_rows.txt`` (``make eco-table-selftest``).

2. Timing
=========

The 10% wire capacitance alone takes 11.7 ps of setup from the frozen
layout at SS. The patch takes 66 ps more, on the staging-to-encoder
paths, where the OR3 in front of each OAI322 decomposition and the six
levels of XNOR2x2 at light load add to the path. Repair resized 59
cells (8 up, 17 down, 34 in Vt) and inserted 2 hold buffers, with a
setup margin of 25 ps. The flow's figures are given in the following
table, in ps.

=========================================  ==========  ==========  =========  =========
Layout                                     SS func     SS shift    FF func    FF shift
                                           setup       setup       hold       hold
=========================================  ==========  ==========  =========  =========
frozen, kit rules                          +57.4       +3,244.0    +5.9       +5.9
frozen, updated rules                      +45.7       +3,240.8    +7.0       +7.0
patched and routed, before repair          -20.4       +3,239.3    +7.0       +7.0
after repair, routed                       +19.9       +3,239.2    +7.6       +7.6
sign-off of the ECO                        +31.5       +3,263.2    +7.6       +7.6
=========================================  ==========  ==========  =========  =========

A first run with a 10 ps margin left +10.0 ps after routing.

3. Layout
=========

Both incremental routes ended with no violation: 9,299 nets routed again
after the patch and 156 after repair. The frozen check keeps ports, pins,
pin order, outline and the clock tree, and all five pass (cells_added
600, cells_resized 3,840, cells_moved 1,727). The ten macros' entries in
COMPONENTS, the PINS section and the DIEAREA of the frozen and the ECO
DEF are identical. Utilization rises from
53.0% to 53.6% on the fixed outline. The SLVT share is 0.46%
(``scripts/vt_share.py``), and ``scripts/banned_cells.py`` finds no
banned master in the ECO's netlist, DEF or GDS.

4. Sign-off
===========

The configuration is named ``adm_bank-eco``, the level's name with the
ECO's variant, so that ``runs/signoff.csv`` keeps the ECO's figures in
rows of their own beside the frozen partition's. A first whole run under
the name ``adm_bank`` compared the ECO with the frozen rows and failed
only its record check (cell area 2,711.6 against 2,610.7 um2, setup
+31.5 against +66.2 ps), both moves of the kit update itself.

The whole run of commit 02e93fb (signoff 1.6d, ``--record``), on the
ECO layout of 509363e with the compound cells banned, ends SIGNOFF PASS
with 29 checks passed, the five items of the frozen check among them.
Its main figures are listed in the following table.

==========================  ============  ============
Figure                      Frozen        ECO
==========================  ============  ============
setup, func SS (ps)         +66.2         +34.7
hold, func FF (ps)          +5.2          +7.5
setup, shift SS (ns)        +3.271        +3.262
IR drop, VSS (%)            0.426         0.426
cells placed                16,188        16,798
cell area (um2)             2,610.7       2,713.5
utilization (%)             53.0          53.6
power, workload (mW)        71.3          71.4
mutants caught (%)          96.7          96.7
==========================  ============  ============

The flow's own reading of that layout was +23.0 ps setup at SS before the
sign-off run, and ``make eco-banned-adm_bank`` finds no banned master in
its netlist, DEF or GDS.
