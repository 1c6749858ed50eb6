..
   =====================================================================
   integration.rst  Lihir-ADM notes for chip integration
   =====================================================================

==============================
Lihir-ADM integration notes
==============================

1. Block
========

Lihir-ADM is delivered as one hard block, ``lihir_adm``, a 2:1 rectangle of
493.02 by 246.51 um on ASAP7. It contains four placed copies of the
partition ``adm_bank`` (187.002 by 91.26 um) and 44 SRAM macros, routes
signals on M1 to M7 and uses M8 and M9 for its power grid. The partitions
stand in a 2x2 arrangement: ``u_bank0`` north-west and ``u_bank1``
north-east in R0, ``u_bank2`` south-west and ``u_bank3`` south-east in MX,
so that each row's pin edge faces its own client strip. The chip places
only ``lihir_adm``, and the partitions come inside it. Its ports, registers
and ordering rules are specified in Lihir-ADM interface, and its design in
Lihir-ADM specification.

2. Pin order
============

The pins are grouped by edge and by interface group as listed in the
following table. The east edge has no pins.

==================================  ======  =================================  =====
Group                               Edge    Place                              Pins
==================================  ======  =================================  =====
client 0 (``c0_*``)                 north   west half, over the west column    809
client 1 (``c1_*``)                 north   east half, over the east column    809
client 2 (``c2_*``)                 south   west half, over the west column    809
client 3 (``c3_*``)                 south   east half, over the east column    809
register port (``reg_*``)           west    middle of the edge                 83
clocks (``clk_core``, ``clk_reg``)  west    middle of the edge                 2
resets (``rst_core_n``,             west    middle of the edge                 2
``rst_reg_n``)
scan (``scan_en``, ``scan_in``,     west    middle of the edge                 129
``scan_out``)
==================================  ======  =================================  =====

A client group has 25 inputs (``cN_req_*``) and 784 outputs (``cN_rsp_*``,
``cN_slot`` and ``cN_ready``). Its half of the edge runs from the east side
of the west strip to the die's centre line, or from the centre line to the
east end of the east partitions. The pins of clients 0 and 1 face
processors 0 and 1, and those of clients 2 and 3 face processors 2 and 3.
The pins on the north and south edges are on M5, and those on the west
edge on M4 and M6.

Within its stretch of edge each client's pins stand over the response
registers that drive them, as placed by the layout, and not in bit order.
The pin order of each release is therefore the one in its hand-off file
``NAME_pin_order.csv`` (edge, index along the edge, pin, layer and centre),
which ``make handoff`` writes from the routed DEF. The ECO keeps every pin
of the frozen design in place, so both sets share one pin order. A fixed
bit order for the client buses is still open.

The west pins stand between the instruction copies on the west edge,
beside the register block.

3. M7 reservation
=================

Every third M7 track over the whole outline is kept free of the cluster's
wires, vias and straps for the chip's packet buses. The reserved tracks are
the first M7 track at the west edge (x = 0.016 um) and every third one from
it, at x = 0.016 + 0.192 n um, which is 2,568 of the 7,703 M7 tracks over
the outline. They run north-south over the whole height. Over the cluster
the chip routes only on these tracks, and leaves every other track of M1 to
M9 to the cluster.

4. Bumps and power
==================

The cluster has one supply net pair, VDD and VSS, with its supply pins on
M9. It expects one VDD and one VSS bump site every 50 um in each direction,
as a checkerboard at 25 um centred on the die, which gives about 36 VDD and
32 VSS sites over the outline. Its M8 and M9 straps are placed so that each
site stands between two straps of its own net. The drop is analysed with
each bump as points on those straps under a 16 um square pad, so the chip's
bump map must confirm the sites and the pad size. M8 and M9 carry only power
over the cluster.

The static IR drop inside the cluster is at most 3% per rail from the bump
pads, 0.5% of it inside each partition and 2.5% in the top. The drop in the
chip's own grid above the pads is not part of this budget.

The macro power at full rate is listed in the following table.

=====================  =====  =========  ==========
Macro                  Count  Each (mW)  Total (mW)
=====================  =====  =========  ==========
``fakeram_256x64``     32     4.0        128
``fakeram7_256x32``    8      2.5        20
``fakeram7_64x256``    4      4.0        16
all macros             44                164
=====================  =====  =========  ==========

The whole cluster takes 327.9 mW in the testbench's full-load workload at
TT, in the sign-off run of the layout of 7593f81, and its static drop is
then 1.70% on VDD and 1.61% on VSS from the bump points. The macro power is
concentrated in a band of about 94 by 384 um along the middle of the
block, where the partitions' macro rows face each other.

5. Clocks
=========

The clocks are listed in the following table. The two functional clocks are
asynchronous to each other, and the chip need not relate their phases.

==============  ======================  =====================  ========================
Clock           Functional              Shift                  Drives
==============  ======================  =====================  ========================
``clk_core``    1.1 GHz (0.909 ns)      100 MHz                client ports, partitions,
                                                               instruction copies
``clk_reg``     250 MHz (4.0 ns)        100 MHz                register port
==============  ======================  =====================  ========================

In shift mode ``scan_en`` is 1 and both resets are held high. The port
timing that the chip must meet is listed in the following table, as delays
outside the block relative to the port's clock.

===============================================  ==============  =============
Ports                                            Input (ps)      Output (ps)
===============================================  ==============  =============
``cN_req_*``; ``cN_rsp_*``, ``cN_slot``,         410             365
``cN_ready``
``reg_*``                                        2,000           2,000
``scan_*``, ``rst_core_n``, ``rst_reg_n``        20% of period   20% of period
===============================================  ==============  =============

The inputs are timed with a ``BUFx4`` driver, and the outputs with 5 fF of
load (10 fF on the register port).

6. Resets
=========

Both resets are active low and may be asserted asynchronously, alone or
together and in any order. Each must be held low for at least 16 ``clk_reg``
cycles (64 ns), with both clocks running. After ``rst_core_n`` rises,
``cN_ready`` rises 7 or 8 ``clk_core`` edges later, and the first request is
taken in slot 0 at the next edge. After ``rst_reg_n`` rises, the register
port takes an access from the fifth or sixth ``clk_reg`` edge. The host must
hold ``reg_req`` low while ``rst_reg_n`` is low and may raise it in the first
``clk_reg`` cycle after ``rst_reg_n`` rises. ``REG_STATUS`` bit 0 shows whether the core is in
reset.

7. Scan
=======

Scan is full scan with muxed flops, 64 chains of at most 400 flops (bits 0
to 47 in the partitions, 12 a partition at bits 12b to 12b + 11 for
``u_bank``\ b; bits 48 to 62 on ``clk_core`` and bit 63 on ``clk_reg`` in
the top). In shift mode ``scan_en`` is 1, both resets are held high and
both clocks run at 100 MHz. The chains invert, because the scan flops have
only an inverted output, so a pattern's bit sense alternates along a chain
at each scan flop; the chains files of the build list the order.

8. Hand-off views
=================

``make handoff`` builds the views of the frozen design in
``build/handoff/frozen`` and those of the kit-update ECO in
``build/handoff/eco``, each for ``adm_bank`` and ``lihir_adm``, as listed in
the following table.

=============================  ==============================================================
File                           Contents
=============================  ==============================================================
``NAME.gds``                   layout; the top's holds the partitions' layout merged; the
                               SRAMs are empty cells that the chip's library fills
``NAME.lef``                   abstract with the outline, pins and obstructions; the top's
                               leaves the reserved M7 tracks open and shows M9 supply pins
``NAME_ss.lib``, ``_tt``,      timing views at SS (0.63 V, 100 C), TT and FF, functional
``_ff``                        mode, each written in a session of its own corner
``NAME.v``                     Verilog netlist; the top's holds ``adm_bank`` as a cell
``NAME_ss.spef``, ``_tt``,     parasitics; the kit has one set of extraction rules, so the
``_ff``                        three files hold the same extraction
``NAME_func.sdc``,             constraints of the functional and shift modes, with the
``NAME_shift.sdc``             mode's case analysis written out
``NAME_pin_order.csv``         pin order by edge, from the routed DEF
=============================  ==============================================================

The ECO views differ from the frozen ones as follows. Outline, pins, pin
order, macro and partition placements and the partition's ports are the
same, and the ECO's partition LEF equals the frozen one. The netlists hold
no half-drive XOR or XNOR and no one-third-drive AOI or OAI cell: each was
swapped for the same function at another drive, or, for the functions that
exist only at one-third drive, replaced by two legal cells by a written
table, and the patched netlist was proved equal to the frozen one before
any repair. Repair then resized cells and added buffers; at the top, two
last stages repaired on the routed and extracted database, so the top's
ECO netlist holds new repeaters on the partitions' response returns
(47,899 cells against 44,152 frozen). The ECO's timing
views and SPEF come from the updated kit, with 10% more wire capacitance
on M1 to M7. The SRAMs' timing rests on their typical views, derated by
10%, in both sets, so their macro arcs are estimates.
