..
   =====================================================================
   lihir_adm_clock.rst  Top clock tree rebuilt as a balanced trunk
   =====================================================================

==========================
Top clock tree and trunk
==========================

1. Cause
========

On the routed top of commit 4e073a5 the port registers spread from 342 to
626 ps at SS, and the east halves of the north and south strips came 60 to
130 ps late. The stock builder had drawn an H-tree over the whole die. Its
upper levels stood where no cell can be placed, so legalization moved them
into the strips and the trunk ran north to south three times
(``clkbuf_3_0_0`` at 297,223 um, ``clkbuf_4_0_0`` at 302,22 um,
``clkbuf_5_1`` at 303,223 um), about 200 um a net on M5. After routing those
nets were 45 to 50 ps slower each than the tree stage had estimated. The
response registers' clock gates also spanned up to 300 um of a strip.

2. Fix
======

The tree stage (``cts.tcl``, ``trunk.tcl``) now builds a tree for each strip
segment, one for flops and one for clock gates, copies a clock gate once
for each segment its registers lie in (33 copies), and hangs every segment
root and partition pin on a buffered trunk from the west edge, padded to
the latest root. The 27 flops in the channel and the gap take a two-buffer
branch each. The routed-database ECO steps the pads' cell types on the
extraction to restore the balance. Input ports are buffered at the same
stage.

3. Results
==========

The figures of the deciding runs are listed in the following table. The
first two rows come from the flow's own reports, the last from sign-off's
timing, clock and electrical checks alone (``--only``).

==========================  ===================  ==============================  =====================
Run                         Setup SS (ps)        Port registers at SS            Clock-pin slew
==========================  ===================  ==============================  =====================
4e073a5, sign-off           -106.2               342 to 626 ps, 131 ps skew      65.4 ps at TT
d6a54d9, flow, routed       -59.9 (TNS -468)     484 to 549 ps, mean 528         30.8 ps at SS
d6a54d9, sign-off           -145.7 (115 ends)    skew 100.6 SS, 54.9 FF          pass
a7564bf, sign-off           +40.1                skew 39.8                       23.8 ps
==========================  ===================  ==============================  =====================

The sign-off reading differs from the flow's because the trunk and pad
nets carried the same names as their buffers. Sign-off's timer then
annotated no wire on them (2.1 fF on a 60 um trunk net that the SPEF gives
12.5 fF), so the trunk read 15 ps a stage against about 30. The nets are
named apart from commit 7b746e3, and the layout of commit a7564bf was
built with them.

4. Not done or not checked
==========================

* With the net names fixed, the layout of commit a7564bf passes sign-off's
  clock check (port skew 39.8 ps of 45 at the worst corner, clock-pin slew
  23.8 ps); its setup is in ``lihir_adm_cfg_bus.rst``.
* A planned skew of the hub's configuration registers (read-back late,
  access early) was tried once at the tree stage (-85 ps, TNS -2,625) and
  its global route overflowed; it is not in the flow.
* The configuration paths between ``u_hub`` at the west edge and the far
  partitions, which limited setup on the layout of d6a54d9, were changed
  as ``lihir_adm_cfg_bus.rst`` records.
