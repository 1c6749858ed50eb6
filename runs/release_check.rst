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
four configurations with the release bars. It has not ended at the
commit of this record; its verdicts and the comparison of its figures
with the README are not yet recorded.
