..
   =====================================================================
   release_check.rst  Clean-checkout and release-bar runs
   =====================================================================

================================
Clean-checkout and release runs
================================

1. Release-bar runs before this record
======================================

``signoff run CONFIG --release`` judges a configuration with the release
bars, under which nothing may be open. The first such run is listed in
the following table.

=========================  ==========  =========================================
Configuration              Commit      Verdict
=========================  ==========  =========================================
``signoff/adm_bank.toml``  c919e83     SIGNOFF PASS, 29 checks passed (frozen,
                                       antenna, rebuilt, levels and faults not
                                       applicable)
=========================  ==========  =========================================

2. Clean checkout of the frozen design at 482a294
=================================================

A clone of commit 482a294 with an empty build folder and an empty home
folder ran, one step at a time, ``make layout-adm_bank``,
``layout-lihir_adm``, ``signoff-adm_bank`` and ``signoff-lihir_adm``
(normal bars). The script that ran the steps was stopped while the top's
sign-off ran, so that step's exit code and time were not logged; its
report was read. The results are listed in the following table.

=====================  ============  ===============================================
Step                   Exit, time    Result
=====================  ============  ===============================================
layout-adm_bank        0, 88 s       partition routed to GDS; ``final.def`` and the
                                     SS view equal those of the working build to
                                     the byte
layout-lihir_adm       2, 138 s      the top's floorplan check fails its pin-order
                                     rule (8 rules: 205 to 227 of 512 rsp_data
                                     pins and 90 to 125 of 248 rsp_instr pins out
                                     of index order), the listed miss
                                     ``floorplan_pins_lihir_adm``
signoff-adm_bank       0, 473 s      SIGNOFF PASS; record check: every one of the
                                     18 recorded figures equal to
                                     ``runs/signoff.csv``
signoff-lihir_adm      not logged    SIGNOFF OPEN (drc and goals, the pending
                                     rows); record check: every one of the 20
                                     recorded figures equal to ``runs/signoff.csv``
=====================  ============  ===============================================

The first try of this run, at f8060eb, stopped before the top's sign-off:
``signoff-lihir_adm`` then needed ``layout-lihir_adm``, whose floorplan
check fails on the listed pin-order miss. Commit 482a294 makes each
sign-off target need its routed build alone. The lock check is not
applicable in a clone outside the project's folder.

3. Release run of every configuration
=====================================

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, which builds every level of both forms and judges each of the
four configurations with the release bars. A clone of commit 34fec6b with
an empty build folder and an empty home folder first built every layout
(``make routed-adm_bank``, ``routed-lihir_adm``, ``eco-adm_bank``,
``eco-lihir_adm``: 125 s, 992 s, 187 s and 2,750 s). The clone was then
brought to commit 7cbe0c8, whose changes from 34fec6b are in documents
and records, the ECO picture's make rule and the tools notes, and ran
``make signoff SIGNOFF_FLAGS=--release`` (5,933 s, exit 2) and ``make
handoff`` (32 s, exit 0). The sign-off runs held a lock, so no other
whole run was made on the machine meanwhile.

3.1 Layouts
-----------

The clean build reproduced the working build's databases to the byte:
the frozen top's ``final.odb`` and the ECO top's ``2_place``, ``3_repair``,
``4_route``, ``5_tune``, ``6_tune`` and ``final`` databases have the same
MD5 sums as those of the layouts whose figures the README gives.

3.2 Verdicts
------------

The steps of ``make signoff`` and their results are listed in the
following table.

=================================  ===============================================================
Step                               Result
=================================  ===============================================================
layout-adm_bank                    pass
layout-lihir_adm                   fails on the floorplan check's pin-order rule, the listed miss
                                   ``floorplan_pins_lihir_adm``
signoff-adm_bank (--release)       SIGNOFF PASS adm_bank: 28 passed; not applicable: lock, frozen,
                                   antenna, rebuilt, levels, faults
signoff-lihir_adm (--release)      SIGNOFF FAIL lihir_adm: 27 passed; failed: drc, goals; not
                                   applicable: lock, frozen, antenna, rebuilt, faults
flat-timing-lihir_adm              PASS (func SS +16.5 ps, FF hold +9.3 ps; shift SS +6,969.8 ps)
checks                             pass (scan flush, reset checks at RTL and netlist, SLVT 0.44%
                                   and 32.98%, selftests)
kit-update-check                   pass
signoff-adm_bank-eco (--release)   SIGNOFF PASS adm_bank-eco: 29 passed; not applicable: lock,
                                   antenna, rebuilt, levels, faults
eco-banned-adm_bank                PASS, no banned master in netlist, DEF or GDS
vt-share-eco-adm_bank              PASS, 0.44%
signoff-lihir_adm-eco (--release)  SIGNOFF FAIL lihir_adm-eco: 28 passed; failed: drc, goals; not
                                   applicable: lock, antenna, rebuilt, faults
eco-banned-lihir_adm               PASS, no banned master in netlist, DEF or GDS
vt-share-eco-lihir_adm             PASS, 31.19%
flat-timing-eco-lihir_adm          PASS (func SS +10.1 ps, FF hold +11.2 ps; shift SS +6,882.5 ps)
=================================  ===============================================================

The target ended ``make signoff: failed: layout-lihir_adm
signoff-lihir_adm signoff-lihir_adm-eco``. The two top runs fail on
exactly the items that the normal runs leave open under the rows
``lihir_adm:drc``, ``lihir_adm:goals:die_area_um2``, ``lihir_adm-eco:drc``
and ``lihir_adm-eco:goals:die_area_um2``, since the release bars accept no
open row. The lock check is not applicable in a clone outside the
project's folder.

3.3 Comparison with the README
------------------------------

Each run's record check compared its main figures with
``runs/signoff.csv`` and passed: 18 figures each for the partition and
its ECO and 20 each for the two tops, all equal to the recorded values.
The README's table was compared figure by figure with the four reports
and the make steps: every figure that the run measures was equal, except
one. The partition's shift setup at SS was given as +3,271 ps frozen and
+3,262 ps ECO, figures of an older run (the record of e6b2423); the
release run measured +3,802.6 ps and +3,804.0 ps, as did the working
runs of 7593f81 and 509363e, and the README now gives these. Figures
that the run does not measure (scan chain lengths, channels) come from
the layout steps, which made the same databases.

3.4 Checks added after the release run
--------------------------------------

The reserved-track check on the routed tops (``make
check-reserved-tracks-lihir_adm``, ``-eco-lihir_adm`` and its selftest,
commit 285cb64) was added after this run. On the same layouts it finds 0
of 69,914 frozen and 0 of 87,648 ECO M7 wires on a reserved track, and it
fails on a copy with one wire moved onto one. Before, the floorplan
check's rule had run only on placements, which have no wires; on a
routed DEF it also took the layer's Y tracks as reserved.

4. Release run of 1.0 at 1da9efe
================================

A clone of commit 641ec01 was made beside the project's locked limits, so
that the lock check applies, with an empty build folder and an empty home
folder. It built every layout (``make routed-adm_bank``,
``routed-lihir_adm``, ``eco-adm_bank``, ``eco-lihir_adm``: 86 s, 882 s,
130 s and 2,443 s), was brought to commit 1da9efe, whose changes from
641ec01 are in the README and two run records, and ran ``make signoff
SIGNOFF_FLAGS=--release`` (6,034 s, exit 2) and ``make
handoff`` (37 s, exit 0). The sign-off runs held a lock, so
no other whole run was made on the machine meanwhile.

4.1 Layouts
-----------

The frozen partition and its ECO were rebuilt to the signed-off DEFs. The
frozen top, now placed from the pin file, and its ECO have the DEF,
netlist and SPEF of the signed-off layouts of 7593f81 and a442278 to the
byte, and the frozen top's ``final.odb`` and ``final.gds`` equal those of
the working build (Pin file of the top, section 3).

4.2 Verdicts
------------

The steps of ``make signoff`` and their results are listed in the
following table.

=================================  ===============================================================
Step                               Result
=================================  ===============================================================
layout-adm_bank                    pass (floorplan check: 0 rules failed)
layout-lihir_adm                   pass (floorplan check: 0 rules failed, ``pins:file`` among them)
check-pin-file-selftest            pass (the pin moved by one track fails ``pins:file``)
signoff-adm_bank (--release)       SIGNOFF PASS adm_bank: 29 passed; not applicable: frozen,
                                   antenna, rebuilt, levels, faults
signoff-lihir_adm (--release)      SIGNOFF FAIL lihir_adm: 28 passed; failed: drc, goals; not
                                   applicable: frozen, antenna, rebuilt, faults
flat-timing-lihir_adm              PASS (func SS +16.5 ps, FF hold +9.3 ps; shift SS +6,969.8 ps)
checks                             pass (scan flush of 64 chains, reset checks at RTL and netlist,
                                   clock-gate edge check and its selftest, SLVT 0.44% and 32.98%,
                                   selftests)
kit-update-check                   pass
signoff-adm_bank-eco (--release)   SIGNOFF PASS adm_bank-eco: 30 passed; not applicable: antenna,
                                   rebuilt, levels, faults
check-macros-kept-adm_bank         PASS, 10 of 10 macros kept
check-macros-kept-selftest         pass, 31 of 31 cases
eco-banned-adm_bank                PASS, no banned master in netlist, DEF or GDS
vt-share-eco-adm_bank              PASS, 0.44%
signoff-lihir_adm-eco (--release)  SIGNOFF FAIL lihir_adm-eco: 29 passed; failed: drc, goals; not
                                   applicable: antenna, rebuilt, faults
check-macros-kept-lihir_adm        PASS, 8 of 8 macros kept
eco-banned-lihir_adm               PASS, no banned master in netlist, DEF or GDS
vt-share-eco-lihir_adm             PASS, 31.19%
flat-timing-eco-lihir_adm          PASS (func SS +10.1 ps, FF hold +11.2 ps; shift SS +6,882.5 ps)
check-reserved-tracks-lihir_adm    PASS, 0 of 69,914 M7 wires on reserved tracks
check-reserved-tracks-eco-         PASS, 0 of 87,648
lihir_adm
check-reserved-tracks-selftest     pass (the moved wire fails)
=================================  ===============================================================

The target ended ``make signoff: failed: signoff-lihir_adm
signoff-lihir_adm-eco``. The two top runs fail on exactly the items that
``signoff/pending`` lists under ``lihir_adm:drc``,
``lihir_adm:goals:die_area_um2``, ``lihir_adm-eco:drc`` and
``lihir_adm-eco:goals:die_area_um2`` (M4.W.3 with 1,236 and 1,184 markers,
the same as before with signoff 1.6d; die area 121,534 um2), since the
release bars accept no open row. The lock check passes in each run, as
the clone stands beside the locked limits. ``make handoff`` wrote the
views of both forms at both levels.

4.3 Comparison with the README
------------------------------

Each run's record check compared its main figures with
``runs/signoff.csv`` and passed (22 figures for the top ECO, all equal to
their recorded values within the check's margins). The README's table was
compared figure by figure with the four reports and the make steps: the
slack, hold, shift, port budget, skew, slew, drop, utilization, cell,
coverage, mutant, DRC marker, bench and flat timing figures are equal to
those that this run measured. One row was read differently: the
partition's shift setup at SS is +3,271 ps frozen and +3,262 ps ECO on
the output paths (the sign-off's figure ``setup_slack_shift_SS_ns``) and
+3,803 ps and +3,804 ps on register paths (its item ``setup/shift/SS``).
The README of 272fedd gave only the register paths, and the earlier
record above took +3,271 ps and +3,262 ps for figures of an older run;
they are this run's output-path figures, and the README now gives both.
Figures that the run does not measure (scan chain lengths, channels) come
from the layout steps, whose DEFs are those of the recorded layouts.

4.4 Release verdicts
--------------------

Release 1.0 is declared with the two top rows as listed misses. The
verdict of each configuration under both bars is listed in the following
table. Under the normal bars an open item counts as open, not failed, and
the release bars fail exactly those items.

=================  =====================================  ==========================================
Configuration      Normal bars                            Release bars (this run)
=================  =====================================  ==========================================
``adm_bank``       SIGNOFF PASS                           SIGNOFF PASS, 29 checks
``adm_bank-eco``   SIGNOFF PASS                           SIGNOFF PASS, 30 checks
``lihir_adm``      SIGNOFF OPEN: drc and goals            SIGNOFF FAIL: drc and goals, 28 checks
                                                          passed
``lihir_adm-eco``  SIGNOFF OPEN: drc and goals            SIGNOFF FAIL: drc and goals, 29 checks
                                                          passed
=================  =====================================  ==========================================

The normal verdicts are those of the recorded whole runs on layouts with
the same DEF, netlists and SPEF (``adm_bank`` and ``lihir_adm`` at
7593f81, ``adm_bank-eco`` at 02e93fb on the layout of 509363e,
``lihir_adm-eco`` on the layout of a442278), and this run agrees with
them: each failed item is a row of ``signoff/pending``.

5. Release run of 1.1 at 6b4e24b
================================

A clone of commit 6404cb1 was made beside the project's locked limits,
with an empty build folder and an empty home folder. It built every
layout (``make routed-adm_bank``, ``routed-lihir_adm``, ``eco-adm_bank``,
``eco-lihir_adm``: 115 s, 1,140 s, 189 s and 3,743 s), was brought to commit 6b4e24b,
whose changes from 6404cb1 are in documents and run records, and ran
``make signoff SIGNOFF_FLAGS=--release`` (6,223 s, exit 2) and ``make
handoff`` (30 s, exit 0). The sign-off runs held a lock, so no other whole
run was made on the machine meanwhile.

5.1 Layouts
-----------

The release build equals the working build of 6404cb1, on which the
normal-bar runs were made, to the byte: the DEF, netlist, SPEF and GDS of
the partition, its ECO, the frozen top and the top ECO, and the top's and
the top ECO's ``final.odb``. The partition's DEF differs from 1.0's only
in its supply vias; its netlist, SPEF and views, and the top's DEF,
netlists and SPEF in both forms, are those of 1.0.

5.2 Verdicts
------------

The steps of ``make signoff`` and their results are listed in the
following table.

=================================  ===============================================================
Step                               Result
=================================  ===============================================================
layout-adm_bank                    pass (floorplan check: 0 rules failed)
check-lone-vias-adm_bank           PASS, the split-pad via alone has no marker (3,025 placed)
check-lone-vias-selftest           pass (the generator's 96 nm pad breaks M4.W.3)
layout-lihir_adm                   pass (floorplan check: 0 rules failed, ``pins:file`` among them)
check-pin-file-selftest            pass (the pin moved by one track fails ``pins:file``)
signoff-adm_bank (--release)       SIGNOFF PASS adm_bank: 29 passed; not applicable: frozen,
                                   antenna, rebuilt, levels, faults
signoff-lihir_adm (--release)      SIGNOFF FAIL lihir_adm: 29 passed; failed: goals; not
                                   applicable: frozen, antenna, rebuilt, faults
flat-timing-lihir_adm              PASS (func SS +16.5 ps, FF hold +9.3 ps; shift SS +6,969.8 ps)
checks                             pass (scan flush of 12 and 64 chains, reset checks at RTL and
                                   netlist, clock-gate edge check and its selftest, SLVT 0.44% and
                                   32.98%, selftests)
kit-update-check                   pass
signoff-adm_bank-eco (--release)   SIGNOFF PASS adm_bank-eco: 30 passed; not applicable: antenna,
                                   rebuilt, levels, faults
check-macros-kept-adm_bank         PASS, 10 of 10 macros kept
check-macros-kept-selftest         pass, 31 of 31 cases
check-lone-vias-adm_bank-eco       PASS, the split-pad via alone has no marker
eco-banned-adm_bank                PASS, no banned master in netlist, DEF or GDS
vt-share-eco-adm_bank              PASS, 0.44%
signoff-lihir_adm-eco (--release)  SIGNOFF FAIL lihir_adm-eco: 30 passed; failed: goals; not
                                   applicable: antenna, rebuilt, faults
check-macros-kept-lihir_adm        PASS, 8 of 8 macros kept
eco-banned-lihir_adm               PASS, no banned master in netlist, DEF or GDS
vt-share-eco-lihir_adm             PASS, 31.19%
flat-timing-eco-lihir_adm          PASS (func SS +10.1 ps, FF hold +11.2 ps; shift SS +6,882.5 ps)
check-reserved-tracks-lihir_adm    PASS, 0 of 69,914 M7 wires on reserved tracks
check-reserved-tracks-eco-         PASS, 0 of 87,648
lihir_adm
check-reserved-tracks-selftest     pass (the moved wire fails)
=================================  ===============================================================

The target ended ``make signoff: failed: signoff-lihir_adm
signoff-lihir_adm-eco``. The two top runs fail on exactly the items
that ``signoff/pending`` lists under ``lihir_adm:goals:die_area_um2`` and
``lihir_adm-eco:goals:die_area_um2`` (die area 121,534 um2), since the
release bars accept no open row; their DRC passes with no judged marker.
The lock check passes in each run, as the clone stands beside the locked
limits. ``make handoff`` wrote the views of both forms at both levels.

5.3 Comparison with the README
------------------------------

Each run's record check compared its main figures with
``runs/signoff.csv`` and passed. Every item and figure of the four
reports was also compared with the reports of the 1.0 release run: apart
from folder names and simulation times, they differ only in the top's DRC
(1,236 and 1,184 M4.W.3 markers in 1.0, none now) and in the lock check,
which now holds seven locked files (the bench among them) against two. The README's table was compared figure by
figure with the four reports of this run and the make steps: the slack,
hold, shift, port budget, skew, slew, drop, utilization, cell, coverage,
mutant, bench and flat timing figures are equal to those of the normal-bar
runs on the same layouts and to those of release 1.0, and the top's DRC
has no judged marker in either form (1,236 and 1,184 in 1.0). The stock
markers, which the sign-off lists and does not judge, are 14,789,
15,174, 159,105 and 183,518, as in 1.0. Figures that the run does not
measure (scan chain lengths, channels) come from the layout steps, whose
DEFs are those of the normal-bar runs.

5.4 Release verdicts
--------------------

Release 1.1 is declared with the die-area row of both forms of the top
as its listed miss. The verdict of each configuration under both bars is
listed in the following table. Under the normal bars an open item counts
as open, not failed, and the release bars fail exactly those items.

=================  =====================================  ==========================================
Configuration      Normal bars                            Release bars (this run)
=================  =====================================  ==========================================
``adm_bank``       SIGNOFF PASS, 29 checks                SIGNOFF PASS, 29 checks
``adm_bank-eco``   SIGNOFF PASS, 30 checks                SIGNOFF PASS, 30 checks
``lihir_adm``      SIGNOFF OPEN: goals, 29 checks         SIGNOFF FAIL: goals, 29 checks passed
                   passed
``lihir_adm-eco``  SIGNOFF OPEN: goals, 30 checks         SIGNOFF FAIL: goals, 30 checks passed
                   passed
=================  =====================================  ==========================================

The normal verdicts are those of whole runs on the working build of
6404cb1, whose layouts this run's build equals to the byte
(``runs/adm_bank_grid_vias.rst``, section 3; the top ECO's from its second
run, after the partition ECO's report at the path that its configuration
names had been made on the new GDS). This run agrees with them: each
failed item is a row of ``signoff/pending``.

6. Release run of 1.2 at 7151e4a
================================

A clone of commit 2d6699a was made beside the project's locked limits,
with an empty build folder and an empty home folder. It built every
layout (``make routed-adm_bank``, ``routed-lihir_adm``, ``eco-adm_bank``,
``eco-lihir_adm``: 117 s, 1,635 s, 226 s and 2,156 s, all exit 0), was
brought to commit 7151e4a, whose changes from 2d6699a are in documents,
run records, the record figures of ``runs/signoff.csv`` and the pending
list, and ran ``make signoff SIGNOFF_FLAGS=--release`` (6,084 s, exit
2) and ``make handoff`` (33 s, exit 0). The
sign-off runs held a lock, so no other whole run was made on the machine
meanwhile.

6.1 Layouts
-----------

The release build equals the working build on which the normal-bar runs
were made, to the byte: the DEF, netlist, SPEF and GDS of the partition
and its ECO, and the DEF, netlist, GDS and ``final.odb`` of the frozen top
and of the top ECO, with the ECO's SPEF. The partition's layouts are those
of release 1.1. The frozen top's layout is that of commit 91ae04f, since
no input of its stages changed after it.

6.2 Verdicts
------------

The steps of ``make signoff`` and their results are listed in the
following table.

=================================  ===============================================================
Step                               Result
=================================  ===============================================================
prove-writer-word                  PASS (k-induction, depth 40; cover reached)
layout-adm_bank                    pass (floorplan check: 0 rules failed)
check-lone-vias-adm_bank           PASS, the split-pad via alone has no marker
check-lone-vias-selftest           pass (the generator's 96 nm pad breaks M4.W.3)
layout-lihir_adm                   pass (floorplan check: 0 rules failed, ``pins:file`` among them)
check-pin-file-selftest            pass (the pin moved by one track fails ``pins:file``)
signoff-adm_bank (--release)       SIGNOFF PASS adm_bank: 29 passed; not applicable: frozen,
                                   antenna, rebuilt, levels, faults
signoff-lihir_adm (--release)      SIGNOFF FAIL lihir_adm: 29 passed; failed: goals; not
                                   applicable: frozen, antenna, rebuilt, faults
check-lone-vias-lihir_adm          PASS, the copies' split-pad via alone has no judged marker
                                   (7,320 placed)
check-lone-vias-selftest-          pass (the joined pad fails on M4.W.3)
lihir_adm
flat-timing-lihir_adm              PASS (func SS +16.4 ps, FF hold +11.0 ps; shift SS +7,018.6 ps)
checks                             pass (scan flush of 12 and 64 chains, reset checks at RTL and
                                   netlist, clock-gate edge check and its selftest, SLVT 0.44% and
                                   23.22%, selftests)
kit-update-check                   pass
signoff-adm_bank-eco (--release)   SIGNOFF PASS adm_bank-eco: 30 passed; not applicable: antenna,
                                   rebuilt, levels, faults
check-macros-kept-adm_bank         PASS, 10 of 10 macros kept
check-macros-kept-selftest         pass, 31 of 31 cases
check-lone-vias-adm_bank-eco       PASS, the split-pad via alone has no marker
eco-banned-adm_bank                PASS, no banned master in netlist, DEF or GDS
vt-share-eco-adm_bank              PASS, 0.44%
signoff-lihir_adm-eco (--release)  SIGNOFF FAIL lihir_adm-eco: 30 passed; failed: goals; not
                                   applicable: antenna, rebuilt, faults
check-lone-vias-lihir_adm-eco      PASS, the copies' split-pad via alone has no judged marker
check-macros-kept-lihir_adm        PASS, 8 of 8 macros kept
eco-banned-lihir_adm               PASS, no banned master in netlist, DEF or GDS
vt-share-eco-lihir_adm             PASS, 22.03%
flat-timing-eco-lihir_adm          PASS (func SS +23.0 ps, FF hold +11.2 ps; shift SS +6,973.5 ps)
check-reserved-tracks-lihir_adm    PASS, 0 of 68,536 M7 wires on reserved tracks
check-reserved-tracks-eco-         PASS, 0 of 71,538
lihir_adm
check-reserved-tracks-selftest     pass (the moved wire fails)
return-routes-lihir_adm            ratio median 1.34, p90 1.64 (2,088 bits)
return-routes-lihir_adm-eco        ratio median 1.31, p90 1.61 (2,088 bits)
=================================  ===============================================================

The target ended ``make signoff: failed: signoff-lihir_adm
signoff-lihir_adm-eco``. The two top runs fail on exactly the items
that ``signoff/pending`` lists under ``lihir_adm:goals:die_area_um2`` and
``lihir_adm-eco:goals:die_area_um2`` (die area 116,268 um2), since the
release bars accept no open row. Their DRC passes with no judged marker
(144,075 and 150,867 stock markers, which the sign-off lists and does not
judge). The lock check passes in each run, as the clone stands beside the
locked limits. ``make handoff`` wrote the views of both forms at both
levels, with the new pin order in both forms.

6.3 Comparison with the README
------------------------------

Each run's record check compared its main figures with
``runs/signoff.csv`` and passed (20, 22, 20 and 22 figures). The README's
tables were compared figure by figure with the four reports of this run
and the make steps. The setup, hold and shift slack, port skew, clock
slew, drop, DRC, cell and bench figures equal those of the normal-bar
runs on the same layouts: the frozen top +11.9 ps, +16.4 ps, +7,150 ps,
45.2 ps, 21.3 ps, 1.67% and 1.62%, 40,921 cells; the top ECO +16.4 ps,
+16.6 ps, +7,101 ps, 42.7 ps, 23.1 ps, 1.67% and 1.62%, 43,158 cells; the
partition and its ECO as in release 1.1. The own checks' figures (flat
timing, SLVT share, M7 reservation, return ratios) equal those in the
README and in ``runs/lihir_adm_outline_east.rst``. Figures that the run
does not measure (scan chain lengths, channels) come from the layout
steps, whose DEFs are those of the normal-bar runs.

6.4 Release verdicts
--------------------

Release 1.2 is declared with the die-area row of both forms of the top
as its listed miss. The verdict of each configuration under both bars is
listed in the following table.

=================  =====================================  ==========================================
Configuration      Normal bars                            Release bars (this run)
=================  =====================================  ==========================================
``adm_bank``       SIGNOFF PASS, 29 checks                SIGNOFF PASS, 29 checks
``adm_bank-eco``   SIGNOFF PASS, 30 checks                SIGNOFF PASS, 30 checks
``lihir_adm``      SIGNOFF OPEN: goals, 29 checks         SIGNOFF FAIL: goals, 29 checks passed
                   passed
``lihir_adm-eco``  SIGNOFF OPEN: goals, 30 checks         SIGNOFF FAIL: goals, 30 checks passed
                   passed
=================  =====================================  ==========================================

The normal verdicts of the partition and its ECO are those of release
1.1, whose layouts these are. Those of the top are the whole runs on the
layouts of 91ae04f (frozen) and 2d6699a (ECO), which this run's build
equals to the byte (``runs/lihir_adm_outline_east.rst``, sections 4 and
5). This run agrees with them: each failed item is a row of
``signoff/pending``.
