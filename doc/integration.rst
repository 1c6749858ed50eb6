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
about 425 by 212.5 um on ASAP7 (the outline is fixed at RTL freeze). It
contains four placed partitions ``adm_bank`` and 44 SRAM macros, routes
signals on M1 to M7 and uses M8 and M9 for its power grid. Its ports,
registers and ordering rules are specified in Lihir-ADM interface, and its
design in Lihir-ADM specification.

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
east end of the east partitions, and every bus in it is placed in bit order,
the lowest bit to the west. The pins of clients 0 and 1 face processors 0
and 1, and those of clients 2 and 3 face processors 2 and 3. The pins on the
north and south edges are on M5, and those on the west edge on M4 and M6.

The west edge is taken by the four instruction copies except for a gap of
about 20 um in its middle, between copies 3 and 1, and all 200 west pins sit
in that gap, beside the register block (estimate until the outline is
frozen). The exact pin coordinates come from the layout's pin placement
script and are delivered in the LEF.

3. M7 reservation
=================

Every third M7 track over the whole outline is kept free of the cluster's
wires, vias and straps for the chip's packet buses. The reserved tracks are
the first M7 track at the west edge (x = 0.016 um) and every third one from
it, at x = 0.016 + 0.192 n um, which is 2,214 of the 6,641 M7 tracks over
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

The logic power will be given by the workload run of the testbench. Until
then about 270 mW for the whole cluster at full rate is an estimate. The
macro power is concentrated in a band of about 94 by 384 um along the
middle of the block, about 4 W/mm2.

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

7. Hand-off views
=================

The views delivered for the frozen design and for the kit-update ECO are
listed in the following table. Both sets are built by make from a clean
checkout, and the ECO set keeps the outline, pins and macros of the frozen
one.

===========  ==============================================================
View         Contents
===========  ==============================================================
GDS          layout of ``lihir_adm`` with the partitions and macros merged
LEF          abstract with the outline, pins, obstructions on M1 to M7 that
             leave the reserved M7 tracks open, and the M9 supply pins
Liberty      timing views at the slow corner (SS, 0.63 V, 100 C) and the
             fast corner, for the functional mode
Netlist      Verilog netlist of ``lihir_adm`` and ``adm_bank``
SPEF         parasitics of the top and of the partitions, per corner
SDC          constraints of the block in the functional and shift modes
===========  ==============================================================

The timing views rest on the SRAM macros' typical views, derated by 10%, so
their macro arcs are estimates. The pin order of section 2 goes with both
sets.
