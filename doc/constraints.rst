..
   =====================================================================
   constraints.rst  Timing budgets and exceptions of both levels
   =====================================================================

=====================
Timing constraints
=====================

Lihir-ADM is constrained at two levels. ``constraints/lihir_adm.sdc``
holds the top, with its two clocks and the client, register, scan and
reset ports. ``constraints/adm_bank.sdc`` holds the bank partition, which
is placed four times and has one clock. Both files are in ps and fF, as
the ASAP7 libraries are, and each serves the modes ``func`` and ``shift``.

1. Modes
========

Sign-off sets ``SIGNOFF_MODE`` to ``func`` or ``shift`` and so selects the
mode. Without it the file gives the flow's own mode, which has the
functional periods and leaves every test pin free. The three modes are
listed in the following table.

==========  ==============  ================  ======================================
Mode        Periods         ``scan_en``       Resets
==========  ==============  ================  ======================================
flow        functional      free              free
func        functional      0 (case)          free, timed for recovery and removal
shift       10000 ps        free              1 (case)
==========  ==============  ================  ======================================

The shift mode is the test mode at 10 ns. It leaves ``scan_en`` free, so
both of its values are timed, the shift paths and the capture paths, and
so are the paths from ``scan_en`` to the SE pin of every scan flop and
clock gate, for setup and hold. At the top ``scan_en`` also has an input
delay on ``clk_reg`` in this mode (``constraints/lihir_adm_scan.sdc``), so
that the SE pins of chain 63 are timed against their own clock rather
than as a crossing.

The flow leaves ``scan_en`` free because a clock gate whose SE input is
held at 1 passes no clock edge in the timer. With the enable held, the
flow would leave every register behind a clock gate untimed in shift and
repair none of its hold paths. The flow's mode also takes setup from
``scan_en`` and ``scan_in`` and to ``scan_out`` out of the 909 ps clock,
because those paths toggle only in test, at 10 ns, where the shift mode of
sign-off times their setup. Repaired at 909 ps, they had taken long buffer
chains across the top.

2. Clocks
=========

Both clocks enter at ports and are asynchronous to each other. Their
periods and margins are listed in the following table.

============  ============  =============  =================  ================
Clock         func          shift          Setup uncertainty  Hold uncertainty
============  ============  =============  =================  ================
``clk_core``  909 ps        10000 ps       27 ps              8 ps
``clk_reg``   4000 ps       10000 ps       27 ps              8 ps
============  ============  =============  =================  ================

The core period is the 1.1 GHz target (909.1 ps) rounded down to the ps.
No clock latency or transition is set: the flow and sign-off propagate
the built trees.

3. On-chip variation
====================

Every cell and net delay is derated by 5% both ways (early 0.95, late
1.05). The SRAM macros (``fakeram_256x64`` and ``fakeram7_256x32`` in the
partition, ``fakeram7_64x256`` at the top) have a typical view only, so
their cell delays are derated by 10% instead (early 0.90, late 1.10), on
their library cells. The 218 ps access of these macros thus counts as
240 ps at the slow corner.

4. Port drivers and loads
=========================

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``.
Outputs carry 5 fF, except the register port's outputs (``reg_ack``,
``reg_rdata``), which carry 10 fF. The partition's timing views are
written with the environment variable ``SDC_NO_DRIVERS=1``, which drops
the driver lines, because a timing model written with a driving cell on
the clock port counts that driver into every arc.

5. Top port budgets
===================

Port delays count from the mean clock arrival at the registers of the
port's clock. Before the clock tree is built they count from the clock's
edge. The budgets of the top, as the specification gives them, are listed
in the following table. Each has a minimum of 0.

======================================================  ========  =========  ========  ========  =====
Ports                                                   Clock     Direction  func      shift     Load
======================================================  ========  =========  ========  ========  =====
``c0_*`` to ``c3_*`` requests                           clk_core  input      410 ps    2000 ps   \-
``c0_*`` to ``c3_*`` responses, slot and ready          clk_core  output     365 ps    2000 ps   5 fF
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``    clk_reg   input      2000 ps   2000 ps   \-
``reg_ack``, ``reg_rdata``                              clk_reg   output     2000 ps   2000 ps   10 fF
``rst_core_n``                                          clk_core  input      181.8 ps  2000 ps   \-
``rst_reg_n``                                           clk_reg   input      800 ps    2000 ps   \-
``scan_en``, ``scan_in[62:0]``                          clk_core  input      181.8 ps  2000 ps   \-
``scan_out[62:0]``                                      clk_core  output     181.8 ps  2000 ps   5 fF
``scan_in[63]``                                         clk_reg   input      800 ps    2000 ps   \-
``scan_out[63]``                                        clk_reg   output     800 ps    2000 ps   5 fF
======================================================  ========  =========  ========  ========  =====

Resets, scan pins and every port in ``shift`` get 20% of their clock's
period. Chain 63 belongs to the register clock, the other chains to the
core clock. ``scan_en`` is given the core clock alone, since each input
has one clock. Its paths to ``clk_reg`` registers are then crossings and
fall under the bound of section 7, except in ``shift``, where
``scan_en`` is given ``clk_reg`` as well (section 1). In ``func``
``scan_en`` is constant.

The resets enter reset synchronizers with asynchronous assertion. Their
input delays make the recovery and removal checks at the synchronizer
flops real checks. ``rst_core_n`` also enters a synchronizer on
``clk_reg`` (the register side's view of the core reset), which makes
that path a crossing as well.

6. Partition port budgets
=========================

The partition's budgets divide each cycle between the top and the
partition, along the pipeline of the plan. They are shares of the period,
rounded up to the ps, so ``shift`` keeps the same split of its 10,000 ps.
The budgets are listed
in the following table. Each has a minimum of 0, every input is driven by
``BUFx4_ASAP7_75t_R``, and every output carries 5 fF.

==============================================================  =========  =====  ========  ========
Ports                                                           Direction  Share  func      shift
==============================================================  =========  =====  ========  ========
``req_valid``, ``req_row``                                      input      60%    546 ps    6000 ps
``rsp_valid``, ``rsp_data``, ``rsp_uncorr``, ``rsp_corr``       output     65%    591 ps    6500 ps
``cfg_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``          input      50%    455 ps    5000 ps
``rst_core_n``                                                  input      50%    455 ps    5000 ps
``cfg_rdata``, ``cfg_ready``                                    output     50%    455 ps    5000 ps
``scan_en``, ``scan_in``                                        input      20%    182 ps    2000 ps
``scan_out``                                                    output     20%    182 ps    2000 ps
==============================================================  =========  =====  ========  ========

The shares are derived as follows.

- Request (60%). The top launches the request from its E1 slot-check
  register, selects one of four clients per bank in the request half of
  the crossbar and routes the result to the partition's pins. The
  partition only buffers the 9 inputs to its E2 request register, which
  needs about a buffer and setup, so the top takes 546 ps and the
  partition keeps 363 ps.
- Response (65%). The partition's outputs come straight from its E5
  corrected-row register, so its own share is clock to output and the
  route from the register to its pin edge, 318 ps. The top's share of
  591 ps holds the three 2:1 return-select steps and the diagonal return
  to the far client (about 350 ps in the plan's estimate), setup and
  uncertainty.
- Configuration (50%). The bus is registered on both sides, and the
  partition's decode and the top's read-data select are alike in depth,
  so the cycle is split evenly. The synchronized reset from the top's
  reset pipeline takes the same budget.
- Scan (20%), as at the top.

7. Exceptions
=============

Every exception of both files is listed in the following table, with its
reason. The constraint files carry the same reason right above each one.

=========================================================  ======  ===================================
Exception                                                  Modes   Reason
=========================================================  ======  ===================================
``set_case_analysis 0`` on ``scan_en``                     func    functional capture
``set_case_analysis 1`` on the resets                      shift   resets stay inactive while the
                                                                   chains shift
``set_max_delay -ignore_clock_latency``, both ways (top)   all     crossings of the register port
                                                                   handshake, bounded (7.1)
``set_false_path -hold``, both ways (top)                  all     the clocks are asynchronous, so no
                                                                   hold relation exists
``set_max_delay`` of one ``clk_reg`` period from           all     the register port's own reset
``rst_core_n`` to ``clk_reg`` (top)                                synchronizer resolves the release;
                                                                   the port's budget counts from
                                                                   ``clk_core``, unrelated to ``clk_reg``
``set_false_path -setup`` from ``scan_en``, ``scan_in``    flow    toggle only in test, where the
and to ``scan_out`` (top)                                          shift mode of sign-off times them
                                                                   at 10 ns with ``scan_en`` free
``set_multicycle_path 2 -setup`` and ``1 -hold`` from the  func    the fields hold from the edge that
hub's held access fields to the partitions' ``cfg_we``,            loads them until two edges later,
``cfg_addr`` and ``cfg_wdata`` (top)                               when a partition samples them (7.2)
``set_multicycle_path 2 -setup`` and ``1 -hold`` from the  func    a copy takes the word two or more
write buffer's 248 word bits to the copies' ``wd_in``              edges after the buffer last
pins (top)                                                         changed, as proved (7.3)
=========================================================  ======  ===================================

The partition has one clock, so it has no crossing and no exception
outside the test pins. No clock groups are used at either level, no false
path lies inside one clock, and the two multicycle paths are those of the
configuration bus (7.2) and the instruction write word (7.3).

7.1 Crossing bound
------------------

Every path between the two clocks belongs to the register port's
four-phase handshake. A request level crosses from ``clk_reg`` into a
two-flop synchronizer on ``clk_core``, and the acknowledge level crosses
back into a two-flop synchronizer on ``clk_reg``. Address, write data and
the write flag are held stable by the register side from before the
request rises until the acknowledge is seen, and the core side loads them
only on the cycle after its synchronized request is high. Read data is
held by the core side in the same way and read after the synchronized
acknowledge.

The bound is one period of the faster clock, 909 ps in ``func`` and
10,000 ps in ``shift``. A level that reaches the first synchronizer stage
is seen at the second stage one to two destination cycles later, and the
held fields are loaded a cycle after that, so held data that settles
within one core period is stable long before it is loaded. In the other
direction the destination period is 4,000 ps, so the same bound leaves
more than three periods of margin. The bound ignores clock latency,
because the two trees are not related, and it also covers the core reset
pin's path into the register side's synchronizer.

7.2 Configuration bus
---------------------

The hub drives each partition's ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` straight from its held access fields, which load only on
the edge that takes an access, in the hub's ``IDLE`` state. The hub
raises ``cfg_valid`` on the next edge, and the partition samples the
fields (and its read select behind ``cfg_addr``) on the edge after that,
where ``cfg_valid`` is high; the value that the partition captures on the
edge in between is never used, since its write strobe and read data are
gated by ``cfg_valid``, which is still low there. The fields therefore
have two periods from launch to the capture that counts, and hold stays
on the launch edge. The assertion ``cfg_fields_held`` in ``core_hub``
fails if a field changes on the edge that raises ``cfg_valid``; it is on
in every bench run, and ``make cfg-fields-selftest`` shows it failing on
a hub that inverts its write data on that edge. The exception applies in
``func`` only, since in ``shift`` the fields move with the chains.

The way back, ``cfg_ready`` and ``cfg_rdata``, is timed in single cycles:
the hub registers each partition's ``cfg_ready`` once (``bank_ready``)
and the addressed partition's again (``sel_ready``), and holds each
partition's read data from its ``cfg_ready`` until the next one
(``bank_rdata``), so its state and read data take them two cycles after
``cfg_ready``. A bank register access takes two core cycles more for it.

7.3 Instruction write word
--------------------------

The write buffer of ``instr_writer`` drives the 248 instruction bits of
every copy's ``wd_in`` directly. A part write loads the buffer only while
no copy is pending, and a register access decodes to a part write or to
``INSTR_WRITE`` but never both, so the copies are still idle on the edge
after any part load. A copy can then take the word no earlier than one
edge after ``INSTR_WRITE`` sets the pending bits, two or more edges after
the buffer last changed. Setup to the copies is therefore timed over two
core periods and hold stays on the launch edge. The parity and index
bits, which load with ``INSTR_WRITE``, keep one period.

The property is proved for every reachable state by ``make
prove-writer-word`` (SymbiYosys, k-induction at depth 40, on the top's
RTL with the register crossing, the core release, the partitions'
``cfg_ready`` and the copies' read requests left free, and the SRAMs as
black boxes). Three altered copies of the RTL (a writer that loads parts
while a copy is pending, a hub whose decodes overlap, a copy that writes
without a pending bit) fail the proof in ``make
prove-writer-word-selftest``. The exception applies in ``func`` only,
since in ``shift`` the buffer moves with the chains.
