..
   =====================================================================
   lihir_adm_pin_file.rst  Pin file of the top and its placement
   =====================================================================

======================
Pin file of the top
======================

Until commit 272fedd the top's floorplan set each client's pins in bit
order, and global placement then moved them over the placed response
registers, so that every run could hand chip integration another order.
The floorplan check's bit-order rule failed on every such layout (the
listed miss ``floorplan_pins_lihir_adm``). Every top-level pin now comes
from the committed pin file ``constraints/lihir_adm_pins.csv``, written by
``scripts/pin_file.py`` from the routed layout of 7593f81, and the
floorplan check's rule ``pins:file`` holds the layout to it.

1. Pin file and order
=====================

The file holds 3,452 signal pins, one row each with port, layer, edge,
rectangle in um and DEF status: 3,236 client pins on M5 along the north
and south edges (FIXED, as the frozen layout had them) and 216 west pins on
M4 and M6 (PLACED, as the layout tool's pin placer left them in that
layout). The check passes on the routed layout of 7593f81 and fails on a
copy with ``c1_rsp_data[200]`` moved by one M5 track (48 nm), as
``make check-pin-file-selftest`` shows::

    FAIL  pins:file: 3452 pins against 3452 rows of ./constraints/lihir_adm_pins.csv:
          1 off their row, 0 not in the file, 0 missing; moved ['c1_rsp_data[200]']

``scripts/port_register_span.py`` traced each of the 3,116 response pins of
the routed layout of 7593f81 back through its buffers to its response
register, and measured the distance along the edge between pin and
register, once with the pins of that layout (the file) and once with the
pins of the earlier bit-order floorplan (rebuilt from the flow of 272fedd
into a scratch folder).

=====================  ========  ========  ===========  ===========
Pin positions          Mean      Median    Over 20 um   Longest
=====================  ========  ========  ===========  ===========
pin file               54.3 um   17.9 um   1,500        271.7 um
bit order              90.6 um   83.0 um   2,167        266.2 um
=====================  ========  ========  ===========  ===========

The long tail of the file's order is made of registers that the placer put
beyond the client's own stretch of edge (182 of client 0's 780 registers
stand east of x = 400 um, while its pins end at the centre line).

2. Placement against the file
=============================

With the pins of the file in place from the floorplan on, every stage from
global placement onwards changed. The first global route of the top then
overflowed, although the same flow with bit-order pins during placement
overflows by 1,712 tracks there and routes. The following runs went to the
global-route stage (8 threads, flow of this change with the named
variation, each in a folder of its own).

=====  ==========================================================  ==========  ==================
Run    Placement                                                   Overflow    Tightest area
=====  ==========================================================  ==========  ==================
a      both passes with the file's pins                            34,387      154% at (242.8, 215.5)
b      as a, with ``-routability_driven`` in both passes           34,387      the same report
c      first pass with ``-skip_io``                                14,570      \-
d      both passes with ``-skip_io``                               59,265      \-
e      as c, with ``-routability_driven`` in the second pass       24,756      \-
f      pins unfixed and ``-skip_io`` in the first pass             72,531      \-
g      pins unfixed and ``-skip_io`` in both passes                114,328     \-
h      bit-order anchors during placement, file pins afterwards    1,712       as in 272fedd
=====  ==========================================================  ==========  ==================

The overflow of run a lies on the horizontal layers of the west halves of
both strips (x = 145 to 260 um), the stretches of clients 0 and 2. Those
stretches are 138 um long and hold 809 pins at a pitch of 0.144 um, so the
file's pins fill them from about x = 140 um to the centre line, and
placement pulled the clients' response registers and return selects in
under them (client 0: 492 of 780 registers west of x = 200 um, against 482
with bit-order pins, and 63 east of x = 400 um, against 182). The option
``-skip_io`` frees only ports that are not fixed, so runs c and d still
placed against the file's pins with other settings. With the pins freed
(runs f and g) the registers of all four clients gathered in two heaps, at
the west end of the strips by the instruction copies (x = 100 to 200 um)
and at the east end (x = 450 um and beyond), which is worse still. The
routability-driven option left placement unchanged in run b.

Run h keeps the file and places the cells against placement anchors: for
global placement the client pins stand in bit order over their partition's
return pins, as the earlier floorplan put them, and they are placed again
from the file afterwards. The anchors must be placed after the file's
client pins are removed; a first try left them in place, so that 645
anchors found their track taken and moved one track on, and 20,212 of the
26,333 cells then stood elsewhere (10,228 tracks over at global route).
With the pins removed first, the global placement equals that of the flow
of 272fedd cell for cell.

3. Rebuilt layouts
==================

``make routed-lihir_adm`` rebuilt the frozen top with the pin file and
the anchors (8 threads, as every stage of the top). The floorplan check
passes every rule on the placement, so ``make layout-lihir_adm`` ends at 0,
and the rebuilt layout's files compare with those of the signed-off layout
of 7593f81 as listed in the following table (MD5 sums).

=================  ==========================================================
File               Against the layout of 7593f81
=================  ==========================================================
``4_gpl.def``,     the same as from the flow of 272fedd, rebuilt in a scratch
``5_place.def``    folder
``final.def``      the same
``final.v``        the same
``final.spef``     the same
``final.odb``      other bytes: the pins are now made from the file and the
                   anchors, so the database holds its objects in another order
``final.gds``      other bytes: the earlier stream carried header dates
=================  ==========================================================

Sign-off reads the DEF, the netlists and the GDS, whose shapes come from
the same DEF and the same partition GDS, so the recorded whole run of the
top on the layout of 7593f81 stands for the rebuilt layout. Because the
database's bytes differ and the top's ECO starts from it, the ECO was
rebuilt as well, in a clean checkout of 641ec01 with an empty build folder
(``make eco-lihir_adm``, 2,443 s). Its stages repeated the recorded ECO's
figures (setup -44.9 ps before the tune stages, -3.4 ps and +7.0 ps after
them at the flow's own extraction, 47,899 cells), and its ``final.def``,
``final.v`` and ``final.spef`` have the MD5 sums of the signed-off ECO
layout of a442278. Its ``final.odb`` and ``final.gds`` differ in bytes for
the reasons above. The clean checkout also rebuilt the frozen top to the
same ``final.odb`` and ``final.gds`` bytes as the working build. The
release run then signed every configuration off again on these layouts
(Clean-checkout and release runs, section 4).
