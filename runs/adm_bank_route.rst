..
   =====================================================================
   adm_bank_route.rst  Clock tree, routing and first sign-off of the bank
   =====================================================================

==============================================
Bank partition from placement to sign-off
==============================================

The partition ``adm_bank`` was taken from its legal placement through the
clock tree, global and detailed routing to a final database, DEF, netlist,
GDS, timing views and an abstract, with ``make routed-adm_bank``, and the
result was run through ``signoff run signoff/adm_bank.toml`` whole (output
folder ``build/signoff/adm_bank_full``). The netlist is the depth-3
synthesis of the synthesis record (13,552 cells). Two faults of the
floorplan showed only at routing and were mended in the floorplan stage,
as described below. The figures are from the last run of each target.

1. Global route across the check macros
=======================================

With the two 256x32 check macros as a pair above the middle of the data
row, the first global route ended with overflow::

    M2   262781   34880   13.27%   6 / 0 / 2929
    M4   279805   73403   26.23%   5 / 0 / 3031
    [WARNING GRT-1285] 410 nets must cross the edge of the area from (0.0, 0.0)
    to (80.9, 91.3) um, but at these settings the router counts 182 tracks across it

Both check macros are 42 um tall and obstruct M1 to M4, and M6 carries no
signals in the partition, so every vertical cut through a check macro
leaves the east-west wires only the 6.7 um above and beside it. Counted on
the placement, 345 to 411 nets cross each cut between x = 60 and x = 150
um, against 37 or fewer within 8 um of either end of the die. The check
macros were therefore moved to the two ends of the logic area, above data
macros 0 and 7, with their pins facing inwards and a pin strip of 5.4 um
under a soft blockage.

The route then closed. The router's final table shows three gcell edges,
all in the lowest gcell row at the foot of the pin channels, one track
over the capacity that the 25% adjustment leaves, and it reports that all
of them have free tracks. The tightest area is at 95% of what detailed
routing can fill.

2. Macro pins off the M4 tracks
===============================

The first detailed route stopped with ``DRT-0073``: none of the 1,262
macro pins had an access point. The macros stood on the row edge at
y = 0.270 um, which puts their M4 pins 18 nm off the 48 nm M4 track grid.
The floorplan now raises each row of macros onto that grid from the pin
geometry of its LEF, to y = 0.288 um for the data row and 42.864 um for
the check macros. The placed func slack at SS with ideal clocks was
+45.6 ps before these two changes and +73.6 ps after them.

3. Clock tree
=============

The SRAM clock pins are taken off ``clk_core`` before the tree is built,
and each is fed afterwards by a branch of two buffers, one at the pin of a
tree net chosen for its arrival and one beside the macro pin. The tree is
built with M4 and M5 as its wire estimate, leaves of at most 20 flops and
a leaf slew aim of 30 ps at SS. At the builder's own aim of 38 ps, eight
staging clock gates drove their 32 flops directly. The figures of the
routed layout, from the extracted parasitics, are listed in the following
table (reports ``final_func_*_clock.txt``).

======  =============  =================  ================  =================
Corner  Mean latency   Flop spread        SRAM clock lead   Worst pin slew
======  =============  =================  ================  =================
SS      186.4 ps       173.3 to 192.2 ps  36.3 to 41.7 ps   43.1 ps (SRAM)
TT      138.0 ps       128.7 to 142.4 ps  26.4 to 31.7 ps   28.9 ps (SRAM)
FF      111.1 ps       103.6 to 115.4 ps  20.9 to 27.0 ps   21.4 ps (SRAM)
======  =============  =================  ================  =================

The tree has 400 buffers and the SRAM branches 20 more, and every one of
the 60 clock gates drives buffers. Hold repair added 174 buffers after the tree and 658 after the
global route, with 15 ps of extra margin at the SRAM inputs.

4. Fill
=======

Plain fillers after detailed routing took 255,413 instances. Decap cells,
which draw M1 inside, are now placed with the fillers before detailed
routing, which leaves 36,815 fill instances.

5. Results
==========

The flow's own timing with extracted parasitics and the sign-off figures
are listed in the following table. Slacks are the worst of all paths of
the mode, in ps.

=====  ======  ==============  =============  ================  ===============
Mode   Corner  Flow setup      Flow hold      Sign-off setup    Sign-off hold
=====  ======  ==============  =============  ================  ===============
func   SS      +47.1           +37.1          +50.3             +37.8
func   FF      +182.9          +10.5          +201.0            +10.1
shift  SS      +3244.4         +38.2          +3274.5           +37.8
shift  FF      +3364.9         +10.5          +3383.0           +10.1
=====  ======  ==============  =============  ================  ===============

TNS is 0 in every mode and corner. The routed partition has 16,289 cells
besides taps and fill, 2,647 um2 of cell area and 53.2% utilization, with
147,689 um of signal wire on M2 to M5, 0 router violations and 0 DRC
violations beyond the stock rules (12,550 stock markers).

The sign-off run ended ``SIGNOFF FAIL``, with every layout, timing and
deck check passing. The failures are listed in the following table.

=============================================  ===================================================
Check                                          Cause
=============================================  ===================================================
design, bench, coverage, mutants, gatesim      the design's bench entry is empty, so no bench ran
power, ir                                      no workload, since the bench is missing
record                                         ``runs/signoff.csv`` has no row for ``adm_bank`` yet
=============================================  ===================================================

The static drop was not measured by sign-off. A vectorless estimate made
outside the flow on the final layout (20% activity, macros at their full-rate power, TT, fed at the
M6 straps) gave 0.52%, against the partition's 0.5% share, so the ir check
may fail once the workload runs.

Whole sign-off with the testbench
=================================

Once the design description named the testbench, the whole run was made
again (``signoff run signoff/adm_bank.toml``, output folder
``build/signoff/adm_bank_full2``, commit a2188e7). The function and power
checks then ran too. Their results are listed in the following table; every layout, timing, deck and
logic check passed as before.

==========  =======  =============================================================
Check       Result   Lines from the report
==========  =======  =============================================================
bench       open     12 of 15 items passed; scrub, reg_reset, both_resets listed
coverage    open     stops on the failing scrub run
mutants     open     the bench copy was read while it was being edited (syntax
                     error at ``endclass``); not judged
power       pass     power_mw 72 on the workload run
ir          fail     drop/VSS: 0.55143 % (at most 0.5), 3.86 mV at u_check1.u_macro
                     (182.822, 63.648)
gatesim     fail     cN_ready high at 2.509 ns from one random start (the bench
                     judged it before the reset reached the flop, since mended);
                     staging and scrub expectations too tight on random SRAM
                     contents
==========  =======  =============================================================

The IR miss sits at the east check macro, which the floorplan change moved
to the end of the logic area, away from the middle of the strap pattern.
The power grid stage has to add strap or via density over the two check
macros. The gate-level failures are the bench's, as listed in the pending
file; the RTL and the netlist are proved equal by the equiv and rtl checks.

Whole sign-off after the scrubber change
========================================

The scrubber's new issue rule (a read in every idle cycle) changed the
partition's RTL, so the partition was built again from synthesis with
``make routed-adm_bank`` and run through the whole sign-off twice: once on
commit ccb9968 with the bench of that commit (``build/signoff/adm_bank``),
and once with ``--record`` on commit e6b2423, after the bench's pin-drive
fix and its new scrub and staging checks. In the second run every check
passed except the record's own pending row, which was removed with the
record (``runs/signoff.csv``). The figures of the second run are listed in
the following table.

===========================  =============  ====================================
Figure                       Value          Check
===========================  =============  ====================================
setup slack, SS func         +66.2 ps       slack (36 items)
hold slack, FF func          +5.2 ps        slack
setup slack, SS shift        +3,271.3 ps    slack
static IR drop               0.426%         ir (VSS, at most 0.5)
power on the workload        71.3 mW        power
placed cells                 16,188         placement
utilization                  53.0%          placement
lines, branches              100%, 100%     coverage
mutants caught               90% (control   mutants
                             95%)
gate-level runs              24 of 24       gatesim
DRC and LVS                  clean          drc (38 of 190 windows), lvs
===========================  =============  ====================================

Hold at the fast corner is 5.2 ps, within the 4 to 6 ps by which hold
inside a block was seen to read worse in flat timing than alone, so flat
timing of the top must confirm it. The outline that 53% gives at these
sizes, measured by ``scripts/outline.py`` on the routed DEF (2,674 um2 of
cells and taps, 6,320 um2 of macros), is 187.00 by 90.75 um, against the
187.002 by 91.26 um in use.
