..
   =====================================================================
   design_review.rst  Lihir-ADM design review results
   =====================================================================

=========================
Lihir-ADM design review
=========================

1. Plan review
==============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Every finding came with a failing case,
and the plan was fixed as stated below before the specification was written.
The last column names the test or run that covers the case. Its result is
recorded with that run. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4:1 return select per client in its own strip needs the full buses
       of both far banks, so 4,672 wires cross the die's vertical centre line
       against about 3,800 horizontal tracks, and 2,088 run over one column
       against 1,948 free M7 tracks.
     - high
     - Three 2:1 selects per client, of which only the far column's
       selection crosses: 2,584 crossing wires and 1,044 return wires over
       a column.
     - top global route (runs/)
   * - R2
     - The macro rows of the two partition rows meet in a band of about
       94 by 384 um at about 4 W/mm2. With one source point per bump, the
       scaled drop at the top is 3 to 7%, over its share.
     - high
     - The 3% limit is split 0.5% partition and 2.5% top. Bumps are given as
       pad footprints on the M9 straps, the M8 and M9 straps are sized from
       the drop map, and the drop is checked on the floorplan with macro
       power before the outline is frozen (south row unmirrored if over).
     - early IR on the top floorplan (runs/); sign-off ir
   * - R3
     - Seventeen AOI and OAI functions exist only at one-third drive, six
       of them with no AND-OR or OR-AND twin, so sizing and buffering alone
       cannot reach zero banned instances.
     - high
     - A written decomposition table into legal cells, with the patched
       netlist proved equal to the frozen one. The frozen design maps to the
       whole library, and the banned counts are taken from the first frozen
       netlist.
     - banned-cell count after the ECO
   * - R4
     - With both staging entries busy, the first words of a fill are lost,
       an entry frees in mid-fill, the later words land over stale ones, and
       the commit writes a mixed row with valid check bits. An instruction
       write could likewise change the buffer under a copy still pending.
     - high
     - Word 0 opens an entry, words follow by index and in order, a broken
       fill is refused at commit and counted, and a status register shows
       the free entries and the last commit. Instruction buffer writes are
       refused while a copy is pending.
     - +test=staging; +test=instr
   * - R5
     - The slot check read entry s before E1 and the request crossbar read
       it again before E2, so at a table swap a request checked against the
       old table was steered by the new one, and was delivered with another
       bank's data or lost without a drop count.
     - medium
     - The owners are read once and the E1 grants steer the request half.
       The swap is on the 15 to 0 wrap, a status bit clears at it, and the
       control plane stops traffic to re-owned banks until then.
     - +test=slot; +test=drops
   * - R6
     - At 90% load a bank has about 400 idle cycles in 4,000 (343 at three
       sigma). A 256-row clear takes 256 of them ahead of the scrubber, so
       the overlapping sweep needs about 5,100 cycles.
     - medium
     - A 256-bit mask marks the rows written by the staging drain since the
       sweep began, and the scrubber skips them.
     - +test=scrub
   * - R7
     - The core takes a staging commit and raises its acknowledge, core
       reset drops it 0.9 ns later, and the register side misses it. The
       request is still high after reset, so the commit runs again on the
       cleared buffer and writes its reset contents over a row or a table.
     - medium
     - An access in flight when core reset begins is ended by the register
       side with read data 0 and a sticky aborted bit. After its reset the
       core side takes a request only after it has seen the request low.
     - +test=core_reset; +test=both_resets
   * - R8
     - The top left reset two or three edges after the pin and the
       partitions later, while ``cN_slot`` read 0 during and after reset. A
       request accepted at the top's release could reach a partition still
       in reset and never be answered.
     - medium
     - All core-domain logic leaves reset on one edge, the top delaying its
       release to match, and ``cN_ready`` shows it.
     - +test=core_reset; +test=reg_reset; +test=both_resets
   * - R9
     - At depth 3 a partition has more flops than eight chains of 400 hold,
       and twelve top core chains were 2% under the limit before scan
       growth.
     - medium
     - The chain count is set after ``STAGING_DEPTH``. The first synthesis
       at depth 3 gave 4,081 partition flops, so each partition has twelve
       chains of about 340 flops, and the top has fifteen core chains and
       one register chain.
     - scan flush simulation
   * - R10
     - Ten macros in one row leave five channels of 7.3 um. A 256x64 pair
       puts 278 pins into one, about 83% of its tracks before hold buffers.
     - medium
     - The two 256x32 macros stand as a mirrored pair above the middle of
       the data row, giving the four data pairs channels of about 13 um.
     - partition global route (runs/)
   * - R11
     - The copy access, 216 ps of wire across the die, 215 ps of parity
       trees and 86 ps of setup, uncertainty and OCV make about 760 ps in
       one cycle, about 790 ps at the ECO capacitance.
     - medium
     - The copy is read at E4, and its word and parity flag are registered
       beside it at E5, so the wire across the die has its own cycle.
     - top placed timing at SS (runs/); ECO sign-off
   * - R12
     - With ``scan_en`` held at 1, every clock gate's SE is 1, the timer
       passes no clock edge through it, and the flow leaves the gated flops
       untimed in shift and repairs none of their hold, while sign-off times
       them.
     - medium
     - The flow's own constraints leave ``scan_en`` free, and sign-off's
       modes set the case analysis.
     - sign-off slack in shift at FF

2. Second review
================

The design as specified, with the fixes above, was reviewed again in the
same way. The cases found and their status are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 35 16

   * - ID
     - Failing case
     - Severity
     - Status
     - Covered by
   * - S1
     - An instruction part write refused while copies were pending left the
       fill going on, so the next write to ``INSTR_WRITE`` applied a word
       that mixed old and new parts, with parity formed over the mix and
       good in all four copies.
     - high
     - Fixed. Instruction fills follow the staging rule: part 0 starts a
       fill, a refused, missing or out-of-order part breaks it, core reset
       discards it, and applying a broken or incomplete fill is refused and
       flagged.
     - +test=instr
   * - S2
     - An asynchronous reset assertion close to a clock edge, reaching
       flops with a synchronous reset, could clear some index flops and not
       a pending flag, and so write an SRAM at a cleared index.
     - high
     - Fixed. In each domain the synchronizer's output passes through two
       plain flops, and only their output is used as the synchronous reset.
     - +test=core_reset; +test=reg_reset; +test=both_resets; the four-state
       reset check. RTL simulation cannot show the original hazard, which
       is a race against the clock edge.
   * - S3
     - A 256-row table clear late in a sweep took the idle cycles ahead of
       the scrubber under the plan's order, and pushed the sweep to about
       5,060 cycles.
     - medium
     - Fixed. A sweep starts on the sweep interval once the last one is
       complete, and during a sweep the scrubber's write-back and read have
       priority over staging writes in idle cycles.
     - +test=scrub with a late clear
   * - S4
     - The plan's M7 budget left out the M7 segments of the about 825 wires
       that must reach the M6 crossing tracks, and the supply vias. At the
       north strip's edge over the east column that is about 1,870 wires
       against about 1,950 free tracks.
     - high
     - Confirmed by the top's global route at the planned outline: about
       2,143 to 2,260 route guides cross a line just inside each pin edge
       against 1,851 free M7 tracks a column, and the route overflowed
       (185,412). The outline changed (L2): strips of 27 um carry more of
       the crossing, and the top routes globally with no overflow. The
       plan's 10 um strips and 424.98 by 212.49 um die are not met.
     - top global route (runs/lihir_adm_congestion.rst)
   * - S5
     - A register reset in mid-access let a request that the host held high
       through the reset be presented again, and a write was repeated.
     - medium
     - Fixed. The port takes an access only after it has sampled
       ``reg_req`` low since its last access, sampling during its reset
       too, and the host holds ``reg_req`` low during the reset, so an
       access raised in the first cycle after the reset is taken once.
     - +test=reg_reset

3. Layout findings
==================

Cases found by the layout runs that change the plan's floorplan are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 35 16

   * - ID
     - Failing case
     - Severity
     - Status
     - Covered by
   * - L1
     - The check macro pair stood in the middle of the partition's logic
       area. Each blocks M1 to M4 over 42 um and the partition routes no
       signal on M6, so 410 nets had 182 tracks to cross a cut through the
       pair, and global route overflowed by 6,037.
     - high
     - Fixed. The check macros stand at the two ends of the logic area,
       pins facing inwards, where 37 nets or fewer cross.
     - partition global route without overflow (runs/adm_bank_route.rst)
   * - L2
     - The top's M2-to-M7 supply via stacks stood in columns at every M7
       strap, 3.84 um apart, and each stack's pads on M3 to M6 blocked the
       horizontal layers across the client strips. With 27 um strips the
       global route still overflowed by 16,151, in those columns.
     - high
     - Fixed. Each rail in the client strips keeps its stack at every
       eighth strap pair, the rails taking turns. The strips are 100 rows
       (27 um), the die 493.02 by 246.51 um, since 37-row strips still
       overflowed by more than 200,000 with the stacks thinned.
     - top global route without overflow (runs/lihir_adm_congestion.rst)

4. Review of the changed crossing scheme
========================================

The plan change of the first outline attempt (both rows' pin edges on the
horizontal channel, all return selects in it) was reviewed against the
requirements alone, with its track counts, timing, power and pin cases
worked by hand. The findings and the runs that cover them are listed in
the following table. The scheme was not adopted (Outline attempt 1: pin
edges on the channel).

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 35 16

   * - ID
     - Failing case
     - Severity
     - Status
     - Covered by
   * - C1
     - The four far-column selections (2,088 wires) cross the centre line in
       an 11.88 um channel with about 760 horizontal tracks on M2, M4 and
       M6, and the 12 um channel limit allows no more.
     - high
     - Confirmed: global route overflowed by 14,618 tracks, worst in the
       channel beside the centre line; about 2,000 crossing nets took M6
       over the partitions.
     - runs/lihir_adm_outline_crossing.rst, runs 1b to 1f
   * - C2
     - Each crossing wire on M6 over a partition needs an M7 segment at the
       channel edge of both columns, which the plan's M7 count left out
       (about 1,400 of 1,851 tracks).
     - medium
     - Confirmed: 1,598 M7 guides at the pin edge of bank 0, against 1,216
       in the committed floorplan.
     - guide counts, runs/lihir_adm_outline_crossing.rst, section 2
   * - C3
     - The 8.91 um strips carry 248 to 496 instruction-word wires from the
       west strip on about 450 usable tracks.
     - medium
     - Open; the attempt overflowed in the channel first, and no strip
       overflow was separated out.
     - \-
   * - C4
     - The channel's ~7,400 select cells on rails fed every 30.7 um can
       drop 14 to 18 mV, the top's whole 2.5% share.
     - high
     - Open; no drop was computed for the attempt, because it did not
       route.
     - \-
   * - C5
     - The 47% outline is 3.6 um too low for two 91.26 um partitions, an
       11.88 um channel and 8.91 um strips, and the west strip does not
       hold the copies at a 4.5 um vertical channel.
     - high
     - Confirmed: the smallest floorplan was 424.44 by 212.22 um (90,075
       um2), and 419.04 by 209.52 um with a 4.8 um vertical channel.
     - runs/lihir_adm_outline_crossing.rst, runs 1b and 1c
   * - C6
     - The return path crosses up to 190 um and 91 um with repeaters only in
       the channels; congestion detours would break it.
     - medium
     - Confirmed at global route: -241 to -620 ps on the global-route
       estimate, with placed slack of -35.6 to +61.6 ps.
     - placed and global-route timing, same record
   * - C7
     - The partitions' clock pins move into the channel, which the trunk
       does not reach.
     - medium
     - Open; no tree was built on the attempt.
     - \-

5. Review of the copies in an east strip
========================================

The plan of Outline attempt 4 (copies 1 and 3 in an east strip, one write
buffer with its word along the horizontal channel, the strips sized from
the measured crossing) was reviewed against the budgets once, with its
track, area, timing, clock and drop cases worked from the plan's first runs
and their reports. The findings and what now covers each are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 35 16

   * - ID
     - Failing case
     - Severity
     - Status
     - Covered by
   * - P1
     - No outline of the first runs routed: 24.3 um strips left 226 gcell
       edges short of tracks after the tree, and runs that differ in one
       setting scatter from a pass to hundreds of short edges, more than
       the difference between outlines.
     - high
     - Fixed in part: with the return repeaters and a placement density of
       0.50 the 24.3 um strips passed the first route with placement seeds
       1 and 2 (227 and 2,649 tracks over the adjusted capacity), and
       22.95 and 22.14 um did not. The third placement (seed 3) left 43
       edges short of tracks (1,538 tracks over), and one rebuild with the
       west pins in another form failed with 13 edges short. After the
       core-reset change the flow of release 1.2 no longer passed on
       another machine of its kind (14,027 edges short with seed 1), and
       with the same settings five seeds left 2 to 11,298 edges short;
       seeds 3 and 5 pass with a global-route reserve of 0.15 in place of
       0.20, and the flow now uses seed 3 and 0.15. Stays open as a
       weakness of the outline, whose layouts also depend on the host.
     - runs/lihir_adm_outline_east.rst, runs 4m to 4r;
       runs/lihir_adm_rebuild.rst
   * - P2
     - The 13.4 um column between the upper copy and the partition carries
       the write word up to ``wd_in`` and the read word up to the strip past
       each other, 513 nets on about 783 raw vertical tracks, and the write
       buffer's band there is 106% full.
     - high
     - Confirmed by run 4h (incremental route stopped at (50.2, 131.1) um).
       Fixed: the upper copies are mirrored, so that read pins face the
       strip and write pins the band, and the band stands between the two
       copies across the strip's width.
     - runs 4i to 4m; the chosen layout's route
   * - P3
     - The copies' clock lead misses 30 to 50 ps (19.3 to 35.5 ps at SS and
       -1.2 to 19.7 ps at FF), and the E5 registers beside the copies fall
       into no clock region, so they hang as scattered flops with up to 78
       ps of lateness and 416.6 ps of clock slew.
     - high
     - Fixed in part: each copy strip has two clock regions of its own,
       hung on the west column and the new east branches. The copies lead
       by 29.3 to 33.5 ps at SS and 9.4 to 23.2 ps at FF after the tree,
       as the flow's 30 ps target gives; the FF lead stays under 30 ps, as
       in release 1.1.
     - ``6_cts_clock_repaired.txt`` copy rows; sign-off clocks
   * - P4
     - The index, parity and pending bits cross about 400 um between the
       buffer and the east copies in one cycle, and ``copy_pending[3]`` was
       the worst endpoint of the tree stage's repair at -196.4 ps.
     - high
     - Covered by repair: the chosen layout's worst setup is +9.4 ps after
       the post-route repair; no RTL change was made.
     - sign-off setup
   * - P5
     - Hold buffers on the write word each drive both west copies, about
       48 um apart; 70 of the tree stage's 71 slew misses were these cells.
     - medium
     - Open as a case; the sign-off electrical check judges the routed
       layout.
     - sign-off electrical
   * - P6
     - Nothing ties the SDC's write word pattern to the proven set: a
       renamed or added buffer flop would leave the exception silently.
     - low
     - Fixed: the SDC stops unless the pattern finds 248 flops and 1,024
       copy data pins. No altered netlist was run against it.
     - every read of the SDC
   * - P7
     - The chip's VSS bump columns miss the copies at the die's edges by
       up to 33 um, about 5 mV of the top's 15.75 mV share by estimate.
     - medium
     - Covered by the sign-off drop analysis of the routed layout.
     - sign-off ir
   * - P8
     - The pin file that chip integration holds changes (``clk_core`` moves
       from y = 101.28 to about 205 um), and the far-column return paths,
       release 1.0's last setup misses, get no stated slack.
     - medium
     - Fixed: the pin file is written from the routed layout and the
       integration notes give the new order; the returns are in the
       sign-off setup figure.
     - ``check-floorplan-lihir_adm`` (pins:file); sign-off setup
   * - P9
     - 170 of the 266 fixed write word repeaters sat on copy 3 during
       global placement.
     - medium
     - Fixed: the repeaters' box ends at the east copies' halo (x 434.3 to
       447.2 um in the chosen layout).
     - ``4_gpl.def`` of the chosen layout
   * - P10
     - The channel keeps every rail stack, and its free tracks were counted
       without the write word.
     - low
     - Checked: with the word in place the channel's guides use about 250
       of its 641 horizontal tracks at x = 100 and 400 um.
     - runs/lihir_adm_outline_east.rst, section 1
   * - P11
     - Figures of the plan did not match their sources: an all-layer count
       called M7, 214 crossing write word nets where all 262 bits cross, and
       107,585 um2 for 107,583.
     - low
     - Fixed in the run record.
     - runs/lihir_adm_outline_east.rst
   * - P12
     - The two earlier cases: a partition low enough to widen needs h of at
       least 84.3 um for the check macros, and attempt 3a was 462.78 by
       231.39 um.
     - low
     - Confirmed. With two copy strips a wider, lower partition gives a
       larger die (about 128,700 to 134,300 um2), so the partition is kept.
     - this review's arithmetic; runs/lihir_adm_outline_aspect.rst
