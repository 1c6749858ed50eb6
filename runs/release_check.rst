..
   =====================================================================
   release_check.rst  Release-bar runs of the sign-off configurations
   =====================================================================

==================
Release-bar runs
==================

``signoff run CONFIG --release`` judges a configuration with the release
bars, under which nothing may be open. The runs made so far are listed in
the following table.

=========================  ==========  =========================================
Configuration              Commit      Verdict
=========================  ==========  =========================================
``signoff/adm_bank.toml``  c919e83     SIGNOFF PASS, 29 checks passed (frozen,
                                       antenna, rebuilt, levels and faults not
                                       applicable)
=========================  ==========  =========================================

The release runs of ``adm_bank_eco``, ``lihir_adm`` and ``lihir_adm_eco``
and the comparison of a clean-checkout ``make signoff`` with the README
have not been made. ``lihir_adm`` has two open items (die area and the
nested-SRAM DRC row), so its release run cannot pass, and the top's ECO
has no sign-off run yet.
