..
   =====================================================================
   lihir_adm_route.rst  Routing, ECO and first sign-off of the top
   =====================================================================

=====================================
Top level from placement to sign-off
=====================================

The top ``lihir_adm`` was built from its synthesis netlist and the
partition's routed views to a final database, merged GDS, routed timing
and views with ``make routed-lihir_adm`` (8 threads), on the outline of
the congestion record (strips of 100 rows, 493.02 by 246.51 um). The
figures below come from that build on commit 4e073a5 with the ECO stage
of the following commit, and from its whole sign-off run.

1. Detailed route
=================

With no global-route layer adjustment, global route ended without
overflow but detailed route stalled. After ten iterations it stood at
56,606 violations and stopped itself at 45,553, most of them shorts on
M2 to M7 in the rows next to the partitions' pin edges. Global route
counted every track as free, and its guides led the router into spots it
could not fill. A trial with an adjustment of 0.2 on M2 to M6 (trial
a20) still routed globally without overflow and left 1,614 violations
after the first detailed pass, against 89,000 to 134,000 without it. The
adjustment is now the default.

The next full route ended at 609 violations, 380 of them among the west
pins, where the first M7 strap pair stood on the die edge with its rail
stacks among the pin wires, and most of the rest on M7 near the vertical
centre line. With the first strap pair half a pitch in from the edge, the
route converged as listed in the following table.

=========  ==========
Iteration  Violations
=========  ==========
1          24,597
2          2,220
3          1,298
4          901
6          311
8          129
9          0
=========  ==========

2. ECO
======

The routed database was repaired by a scripted stage (``eco.tcl``,
``9_eco.odb``) on its own extraction: slew and load repair (48 cells
resized, 37 buffers) and hold repair at a margin of 15 ps (1,750 hold
buffers), with every placed cell locked, the wires of the touched nets
removed and the 3,444 nets routed again without a violation. A setup
repair in the same stage was taken back by the repairer because it cost
hold slack, and was left out. The stage's own timing is listed in the
following table (flow SDC, scan setup paths left to shift).

=====================  ==============  =============  ==============
Report                 SS setup (ps)   SS TNS (ps)    FF hold (ps)
=====================  ==============  =============  ==============
placement (5_place)    -6.1            -11.0          \-
clock tree (6_cts)     -166.4          -1,833.6       +6.1
global route (7_grt)   -166.8          -49,434        -35.6
routed, before ECO     -106.1          -4,531.8       -5.9
routed, after ECO      -106.3          -5,087.1       +18.0
=====================  ==============  =============  ==============

Flat timing across both levels (``make flat-timing-lihir_adm``, both
netlists and extracted parasitics, the sign-off SDC files) reads -105.7 ps
at SS in func and -1.8 ps of hold at FF. The worst setup path is a
diagonal return, ``u_bank2/rsp_data[293]`` to a client 0 response
register, and the worst hold path a response register to the output port
``c0_rsp_tag[2]``.

3. Sign-off
===========

The routed top was run through ``signoff run signoff/lihir_adm.toml``
whole (output folder ``build/signoff/lihir_adm``), after the ECO, with
the scan paths of func left to shift (``constraints/lihir_adm_scan.sdc``)
and the crossings listed in the config. The verdict was SIGNOFF FAIL with
24 checks passed, among them lvs, ir (2.24% against 2.5%), power
(327 mW), equiv, rtl, bench, gatesim, coverage, mutants, routing and
levels. The failing checks are listed in the following table, with lines
from the report.

===========  ===============================================================
Check        Lines from the report
===========  ===============================================================
slack        setup/func/SS: -0.10624 ns, u_bank2/rsp_data[293] to
             u_response0.g_data[4].held[37]/D; 155 of 12189 endpoints miss
clocks       port_skew/func/SS/clk_core: 0.13108 ns (at most 0.04545), 966
             of 3238 port registers over; slew/func/TT: 65.412 ps (at most
             60) at one clock pin
electrical   slew/func/SS: 5 pins over, worst 0.3275 ns (at most 0.32);
             port_buffers: 6 ports meet logic with no buffer
drc          M4.W.3: 1244 markers; M5.AUX.3: 2484 markers; M4.S.2: 4
             markers (250 of 1,250 windows)
crossings    scan_in to the partitions' scan_in in func had no entry; the
             entry was added after the run and the check then passed alone
record       no row for the top in runs/signoff.csv
===========  ===============================================================

In the first whole run, before the ECO and the scan constraints, setup at
SS read -649.8 ps (``scan_in[62]`` into the first flop of its chain across
the die, timed at 909 ps because the kit's scan flops give SI no
condition on SE), hold at FF -14.1 ps on 8 endpoints, and 49 pins broke
the slew limit. The DRC markers lie beside the copies' pin edges in the
west strip (M5) and over the east end of ``u_bank2`` (M4); their cause
was not traced.

4. Not done or not checked
==========================

* Setup at SS is 106 ps short on the diagonal return paths, and the
  tree's arrival at the response registers spreads by up to 131 ps from
  the mean, three times the 45 ps that the port skew allows. The tree
  was built with the stock builder; a balanced trunk from the west edge,
  as the plan has it, was not built.
* The merged GDS takes the partition's GDS as a cell; the standard cells
  that both files hold are read into one library.
* The wide rule for the tree's trunk nets was written but not run.
