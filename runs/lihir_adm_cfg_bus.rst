..
   =====================================================================
   lihir_adm_cfg_bus.rst  Configuration bus and partition returns at the top
   =====================================================================

=============================================
Top configuration bus and partition returns
=============================================

1. Cause
========

Sign-off's timing check on the routed top of commit d6a54d9 read -145.7 ps
of setup at SS. Its five worst paths ran from the hub's held access
fields (``u_hub.access_wdata``, ``access_addr``, ``access_write``) at the
west edge to the far partitions' ``cfg_wdata``, ``cfg_addr`` and
``cfg_we`` pins, about 350 um in one cycle; the wires took 565 ps through
hold cells and small repeaters.

With the trunk nets named apart from their buffers (commit 7b746e3), the
top was taken to global route again. It read -245.9 ps after repair (TNS
-4,047 ps) with 2 gcell edges short of tracks. The worst path ran from
``u_bank1/cfg_ready`` through the hub's bank select and the capture
enable of the 32 ``cross_rdata`` flops, 25 stages after the partition's
330 ps clock-to-output. The run was stopped before detailed routing.

2. Changes and their runs
=========================

Each row is one run of the flow from synthesis, read by the flow's own
reports. Global-route figures are after the stage's repair.

==========  ======================================  =================  ===================  =====================
Commit      Change                                  Global route       Overflow             Routed, after ECO
==========  ======================================  =================  ===================  =====================
7b746e3     (trunk net names only)                  -245.9 ps          2 edges short        not routed
b01691a     fields two-cycle, read-back registered  -137.1 ps          0 edges short, 12%   not routed
            once
1e4f4b4     a second 32-bit read-back stage         not reached        6 edges short, 16%   \-
                                                                       (GRT-0116)
fd09e96     read-back held per partition, only the  -161.1 ps          0 edges short, 14%   -81.8 ps, TNS -248
            ready registered twice
==========  ======================================  =================  ===================  =====================

The percentage is the share of the die that asks for more than 115% of
its tracks, as the router reports it.

* The fields to the partitions are timed over two cycles
  (``set_multicycle_path 2 -setup``, ``1 -hold``, func only). They load
  only when the hub takes an access; ``cfg_valid`` rises on the next edge,
  and the partition samples them on the edge after. The assertion
  ``cfg_fields_held`` in ``core_hub`` checks in every bench run that they
  do not change on the edge that raises ``cfg_valid``, and
  ``make cfg-fields-selftest`` shows it failing on a hub that inverts its
  write data on that edge (Timing constraints, section 7.2). All twelve
  bench runs pass with it.
* With the read-back registered once (b01691a), the four ``bank_ready``
  flops stood by their partitions' pins in the north and south strips
  (x 204 to 219 um), and the select from them into the hub's capture
  enable spanned the die (-137 ps, ``bank_ready[2]`` to
  ``cross_rdata[3]``).
* A second 32-bit stage after the select (1e4f4b4) was placed in the north
  strip between the partitions' pin fields (x 106 to 246 um), where global
  route then overflowed.
* The held read-back (fd09e96) keeps each partition's read data from its
  ``cfg_ready`` until its next one and registers only the ready a second
  time; the hub captures the held data two cycles after ``cfg_ready``. It
  routes, and no configuration path is among the failing ones.

3. Partition returns and repair cells
=====================================

On the routed layout of fd09e96 (flow files of commit 754d36c) the flow
read -81.8 ps at SS (TNS -248 ps) on 9 endpoints, all partition returns
across the die to the client strip of the other row (``u_bank1/rsp_data``
to ``u_response2``, ``u_bank2`` and ``u_bank3`` to ``u_response0``), and
61 pins over the 320 ps slew limit, 53 of them hold cells that the ECO had
added. Sign-off's whole run on that layout read -44.0 ps on 3 endpoints,
38 slew pins at SS, 2.96% static drop on VSS and a gate-level failure from
one random start (section 4).

The worst return ran through a hold cell that slew repair had taken as a
buffer, behind a 56 fF wire. The tree, global-route and ECO stages had
left the hold cells free to every repair, and the ECO added 2,844 of them
to its 15 ps hold margin over global route's 5 ps. From commit 4841b5b
the hold cells serve hold repair alone, global route repairs hold to the
ECO's 15 ps, and the ECO repairs slew and setup once more after hold.

The following table gives the flow's readings of the two runs.

==========================  ====================  ====================
Stage                       Layout of 754d36c     Layout of a7564bf
==========================  ====================  ====================
tree, setup SS              -109.5 ps             +44.2 ps
global route, setup SS      -161.1 ps             -2.7 ps
hold cells at global route  (5 ps margin)         4,523
ECO hold cells              2,844                 1,766
routed, setup SS            -81.8 ps              +12.5 ps
routed, hold FF             +14.2 ps              +16.0 ps
slew pins over 320 ps       61                    0
==========================  ====================  ====================

The layout of a7564bf was built twice from synthesis, once in a folder
of its own and once in the build folder, with the same figures. The
assertion change of the commit after it leaves the netlist unchanged
(the synthesized netlists are equal byte for byte).

4. Gate-level start
===================

The top's gate-level runs from random start seed2 failed 'response fields
not zero during core reset' at 2.509 ns. The clock starts at a random
level, so time 0 made an edge, and a ``cN_ready`` flop that started at 0
was taken by the bench for the reset's effect; its quiet check began one
edge before a phantom response from the random start cleared. The RTL
fails the same way from 4 of 400 random starts. The bench now counts such
an early fall from three cycles after the reset pin falls. The partition's
gate-level runs, which take the top's RTL, also failed the new assertion
at time 0, where ``$stable`` has no past; the assertion now starts one
edge after ``reset_n`` is first seen high.

5. Not done or not checked
==========================

* The partition returns' setup margin is thin (+12.5 ps in the flow's
  reading); the partition's clock-to-output (310 to 345 ps at the pin)
  was not reduced.
* Placement and global route still vary widely with small netlist
  changes (12% to 18% of the die over 115% of its tracks in these runs).
