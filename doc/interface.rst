..
   =====================================================================
   interface.rst  Lihir-ADM ports, registers and ordering rules
   =====================================================================

==========================
Lihir-ADM interface
==========================

Lihir-ADM serves four match-action processors (clients 0 to 3) from four
banks of action data and four copies of the instruction memory. Each client
can issue one request per ``clk_core`` cycle and receives one 779-bit
response exactly seven cycles later. This document gives everything that is
visible at the ports and in the registers, and the outcome wherever two
requests can meet on one address or resource.

1. Clocks and resets
====================

The cluster has two clocks and two resets, listed in the following table.

==============  ======  ===========================================================
Signal          Dir     Description
==============  ======  ===========================================================
``clk_core``    in      core clock, 1.1 GHz (period 0.909 ns)
``clk_reg``     in      register port clock, 250 MHz, asynchronous to ``clk_core``
``rst_core_n``  in      core reset, active low, asserted asynchronously
``rst_reg_n``   in      register port reset, active low, asserted asynchronously
==============  ======  ===========================================================

Each reset must be held low for at least 16 ``clk_reg`` cycles (64 ns), with
both clocks running. The two resets may be asserted alone or together, in any
order.

1.1 Core reset
--------------

Core reset clears the client pipelines, the slot counter, the active and
shadow slot tables, the drop counters, the instruction fill and its flags,
and in every bank the staging buffer, the scrubber, the written mask, the
error-injection registers and the counters. Responses in flight are lost.
SRAM contents are kept. An instruction write that some copies have not
taken when core reset begins is completed in those copies before the
pending flags clear, so after the reset every copy holds the same word at
every index and INSTR_STATUS[3:0] reads 0.

All core-domain logic leaves reset on one ``clk_core`` edge. ``cN_ready``
rises on that edge, together with ``cN_slot`` = 0, so the first request that
can be accepted is the one sampled at the next edge, in slot 0. ``cN_ready``
falls no later than three ``clk_core`` cycles after ``rst_core_n`` falls, and
a request sampled while ``cN_ready`` is low is ignored: it gives no response
and is not counted as a drop. No SRAM is written from the sixth ``clk_core``
edge after ``rst_core_n`` falls until the core leaves reset, and a write
before then is completed at its address.

1.2 Register reset
------------------

Register reset clears the register block and the register side of the
crossing, and ends any access that is in progress without an acknowledge.
An access about to finish can still raise ``reg_ack`` at the first or second
``clk_reg`` edge after ``rst_reg_n`` falls, and that access is done.
``reg_ack`` and ``reg_rdata`` are 0 no later than three ``clk_reg`` cycles
after ``rst_reg_n`` falls. The host lowers ``reg_req`` during the reset, at
the latest in its last ``clk_reg`` cycle, and may raise it again in the
first ``clk_reg`` cycle after ``rst_reg_n`` rises. The port leaves reset four or five edges after the
pin and takes such an access at its first edge out of reset. The port takes
an access only after it has sampled ``reg_req`` low since the last access it
took, and it keeps sampling during the reset, so a request that the port
took before the reset and that the host left high through it is never
taken again.

A core-domain access whose crossing request was raised before register
reset began may still be taken by the core, and is finished by it (a
write is done exactly once), and the core side of the crossing returns to
idle. The host can not tell whether such an
access took place; it must read the state back if it needs to know. A
staging or instruction fill that a register reset interrupted must be
started again at word 0 (part 0), because the fill rules can not see an
access that was cut before the core took it.

1.3 Register access during core reset
-------------------------------------

While the core is in reset, a new access to a core-domain register is held:
``reg_ack`` does not rise until the core has left reset and the access is
done. An access to a core-domain register that is in flight when core reset
begins is ended by the register side with ``reg_ack`` and read data 0, and
sets the sticky bit ``aborted`` in ``REG_STATUS``. Such an access may or may
not have taken effect. It is never presented to the core again, because after
its reset the core side takes a request only after it has seen the crossing
request level low. An access whose ``reg_req`` rose less than four
``clk_reg`` cycles before core reset began may not have reached the core
yet; it is either ended in this way or held and served after the reset, and
the order is free. Accesses to ``REG_STATUS`` are served during core reset.

2. Client ports
===============

Each client N (0 to 3) has the signals in the following table, all on
``clk_core``. Requests are valid-only, and there is no backpressure.

==================  ===  =====  ===================================================
Port                Dir  Width  Description
==================  ===  =====  ===================================================
``cN_req_valid``    in   1      request present
``cN_req_ptr``      in   10     action pointer: bank in [9:8], row in [7:0]
``cN_req_index``    in   6      instruction index
``cN_req_tag``      in   8      returned with the response
``cN_rsp_valid``    out  1      response present
``cN_rsp_data``     out  512    action-data row, corrected
``cN_rsp_instr``    out  248    VLIW word
``cN_rsp_tag``      out  8      tag of the request
``cN_rsp_err``      out  10     error flags, see 2.2
``cN_slot``         out  4      slot that applies to a request sampled at the next edge
``cN_ready``        out  1      the cluster takes a request sampled at the next edge
==================  ===  =====  ===================================================

2.1 Request and response timing
-------------------------------

A request is sampled on the rising edge of ``clk_core`` at which
``cN_req_valid`` is 1 and ``cN_ready`` was 1 in the cycle before. Call that
edge E0 and the slot shown on ``cN_slot`` in the cycle before it s. The
request is accepted if entry s of the active slot table gives bank
``cN_req_ptr[9:8]`` to client N. Otherwise it is dropped: it gives no
response and the drop counter of client N counts it.

An accepted request is answered at edge E6: ``cN_rsp_valid`` is 1 in the
cycle after E6 and is sampled by the client at E7, so the latency is seven
cycles, the same for every client and for both data fields. Every client can
have a request accepted in every cycle, so four responses of 760 bits of data
and instruction arrive per cycle at full load.

While ``cN_rsp_valid`` is 0, ``cN_rsp_data``, ``cN_rsp_instr``,
``cN_rsp_tag`` and ``cN_rsp_err`` keep the values of the last response of
that client. In the edges in which a core reset takes hold (up to the sixth
``clk_core`` edge after ``rst_core_n`` falls) the fields may take the values
of a lost response, and they are zero from then until the next response.

``cN_slot`` advances by one (modulo 16) every cycle while ``cN_ready`` is 1,
and shows 0 while ``cN_ready`` is 0. All four clients see the same slot.

2.2 Response contents
---------------------

The fields of a response are listed in the following table.

=====================  =========================================================
Field                  Value
=====================  =========================================================
``cN_rsp_data``        row ``ptr[7:0]`` of bank ``ptr[9:8]``, corrected, as stored
                       in the SRAM at the edge where the read was done
``cN_rsp_instr``       entry ``index`` of the instruction copy of client N, bits
                       247:0, as stored at the edge where the copy was read
``cN_rsp_tag``         ``cN_req_tag`` of the request
``cN_rsp_err[7:0]``    bit k: codeword k of the row is uncorrectable
``cN_rsp_err[8]``      a single-bit error was corrected in at least one codeword
``cN_rsp_err[9]``      the instruction word failed its parity check
=====================  =========================================================

Data word k of a row is ``cN_rsp_data[64k+63:64k]``. It is the data part of
codeword k, a (72,64) Hsiao SEC-DED codeword. A codeword with one flipped bit
(data or check) is returned corrected and sets bit 8. A codeword with two
flipped bits sets its bit in [7:0], and its data word is returned as read.
Three or more flipped bits in one codeword have no defined outcome.

The instruction word has eight even-parity bits, bit j covering instruction
bits 31j to 31j+30. Bit 9 is set when any of the eight groups, with its
parity bit, holds an odd number of ones. The word is returned as read.

3. Register port
================

The register port runs on ``clk_reg`` with a four-phase handshake. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
the cluster raises ``reg_ack`` (with ``reg_rdata`` valid for a read), the
host lowers ``reg_req``, and the cluster lowers ``reg_ack``. The host must
keep ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from the rise of
``reg_req`` to the rise of ``reg_ack``, and may raise ``reg_req`` again only
after ``reg_ack`` is low. ``reg_rdata`` holds its value until the next
acknowledge. The signals are listed in the following table.

=============  ===  =====  ==================================================
Port           Dir  Width  Description
=============  ===  =====  ==================================================
``reg_req``    in   1      access request
``reg_we``     in   1      1 write, 0 read
``reg_addr``   in   16     register address (one address per 32-bit register)
``reg_wdata``  in   32     write data
``reg_ack``    out  1      access done
``reg_rdata``  out  32     read data, valid while ``reg_ack`` is 1; 0 at the
                           acknowledge of a write
=============  ===  =====  ==================================================

An access to a core-domain register crosses to ``clk_core`` and back, and
takes at most 12 ``clk_reg`` cycles from the rise of ``reg_req`` to the rise
of ``reg_ack``, unless core reset holds the access (section 1.3). An access
to ``REG_STATUS`` is served in the register domain. An address that holds no
register reads 0 and ignores writes, and is acknowledged like any other. In
every register of sections 3 and 4, bits not listed read 0 and are ignored
when written.

3.1 Top register map
--------------------

The registers of the top are listed in the following table. RW registers read
back what was written. A counter marked "clear on write" is cleared by a
write of any value. Write-only registers read 0.

===============  ============  ====  =========================================================
Address          Name          Type  Contents
===============  ============  ====  =========================================================
0x0000           REG_STATUS    RW    [0] core in reset (read only); [1] aborted, sticky, a
                                     write with bit 1 set clears it
0x0100 + s       SLOT_SHADOW   RW    shadow table entry s (0 to 15): bits [2b+1:2b] give the
                                     owner of bank b
0x0110 + s       SLOT_ACTIVE   R     active table entry s, same layout
0x0120           SLOT_COMMIT   RW    a write requests a swap; read [0] swap pending
0x0124 + N       DROP_COUNT    RW    [15:0] requests of client N dropped, saturating at
                                     0xFFFF, clear on write
0x0200 + p       INSTR_PART    W     part p (0 to 7) of the instruction write buffer:
                                     instruction bits [32p+31:32p] (part 7 uses [23:0])
0x0208           INSTR_WRITE   W     [5:0] index: apply the buffer to all four copies
0x0209           INSTR_STATUS  RW    [3:0] copies still pending; [4] fill open and complete;
                                     [5] fill broken; [8] part refused, sticky; [9] write
                                     refused, sticky; a write clears bits 8 and 9
0x020A           INSTR_INJECT  RW    [7:0] mask XORed into the parity bits of the next
                                     applied write; cleared when that write is taken
0x1000 + 0x100b  BANK_CFG      \-    register a (0x00 to 0xFF) of bank b (0 to 3), section 4
 + a
===============  ============  ====  =========================================================

After core reset every SLOT_SHADOW and SLOT_ACTIVE entry s gives bank b to
client (b + s) mod 4, that is entry s is ``{(3+s)%4, (2+s)%4, (1+s)%4,
s%4}`` in 2-bit fields from bank 3 down to bank 0.

3.2 Slot table swap
-------------------

A write to SLOT_COMMIT sets the swap pending bit. The active table takes the
whole shadow table between the request sampled in slot 15 and the request
sampled in slot 0 that follows, and the pending bit clears at that point. So
every request of one pass through the 16 slots is checked against one table.
A request sampled in slot 15 before the swap is checked against the old
table, and the one sampled in the next slot 0 against the new. A write to
SLOT_COMMIT while a swap is pending has no further effect. The swap takes the
shadow as it stands at the swap; the control plane should not write the
shadow while a swap is pending. The control plane must stop traffic to each
bank whose owner changes from the commit until it reads the pending bit as 0.
A request that is checked against the table it did not expect is dropped and
counted, and never delivered to the wrong client.

3.3 Instruction writes
----------------------

The instruction write buffer holds 248 instruction bits. A fill starts with a
write to INSTR_PART 0 and continues with parts 1 to 7 in order. The fill is
marked broken when a part other than 0 is written out of order or with no
fill started, or when any part write is refused. A part write is refused, and
sets bit 8, while any copy is pending. A write to INSTR_WRITE is refused, and
sets bit 9, when the fill is broken or incomplete or a copy is pending;
otherwise the buffer is taken with eight parity bits formed from the whole
word and XORed with INSTR_INJECT, all four copies become pending, and the
fill ends (the next fill starts again at part 0). A write to part 0 always
starts a new fill and clears the broken mark. Core reset discards the fill
and completes a pending write in every copy (section 1.1).

Each copy takes the pending word at the given index in a cycle in which its
client has no accepted request to read it, so the four copies may take the
word in different cycles. At full load a copy has no free cycle, and the
write waits. Until its copy has taken the word, a read of that index returns
the old word, and afterwards the new one. Two reads of one index by different
clients in the same cycle can therefore return different words while a write
is pending.

4. Bank registers
=================

Each bank b has the registers in the following table, at 0x1000 + 0x100b + a
on the register port. Write-only registers read 0.

=======  ===============  ====  ===========================================================
a        Name             Type  Contents
=======  ===============  ====  ===========================================================
0x00+i   STAGE_WORD       W     word i (0 to 15) of the open staging entry: row bits
                                [32i+31:32i]; word 0 opens an entry
0x10     STAGE_COMMIT     W     [7:0] first row, [16:8] row count (1 to 256): commit the
                                open entry
0x11     STAGE_STATUS     R     [3:0] free entries; [8] last commit taken; [9] an entry
                                is open for the fill; [10] fill broken; [11] drain busy;
                                a commit, taken or refused, clears [9] and [10]
0x12     STAGE_REFUSED    RW    [15:0] refused commits, saturating, clear on write
0x18     SCRUB_CTRL       RW    [0] scrub enable (1 after reset); [31:16] sweep interval in
                                cycles (4000 after reset)
0x19     SCRUB_STATUS     R     [0] sweep in progress; [15:8] next row, 0 once row 255
                                has been read, while the sweep's last reads are decoded;
                                [31:16] completed sweeps, wrapping
0x1A     SCRUB_LAST       R     [15:0] cycles taken by the last completed sweep,
                                saturating at 0xFFFF
0x1B     SCRUB_CORRECTED  RW    [15:0] rows corrected and written back by the scrubber,
                                saturating, clear on write
0x1C     SCRUB_UNCORR     RW    [15:0] rows read by the scrubber with an uncorrectable
                                codeword, saturating, clear on write
0x20     INJECT_DATA_LO   RW    codeword bits 31:0 of the error-injection mask
0x21     INJECT_DATA_HI   RW    codeword bits 63:32 of the mask
0x22     INJECT_CTRL      RW    [7:0] check bits 7:0 of the mask (codeword bits 71:64);
                                [15:8] codewords that take the mask; [31] armed, cleared
                                when a commit takes the mask
=======  ===============  ====  ===========================================================

The staging buffer has ``STAGING_DEPTH`` entries (3 in this build). After
core reset all entries are free and STAGE_STATUS reads the depth in [3:0],
with bit 8 set to 0.

4.1 Staging writes
------------------

A write to STAGE_WORD 0 opens an entry: the entry already open is reused, or
else a free entry is taken. If no entry is free, the fill is broken. A write
to STAGE_WORD 0 that opens an entry starts a new fill and clears the broken
mark. Words 1 to 15 must follow in order; a word written out of order, or
with no entry open, marks the fill broken (in the second case with
STAGE_STATUS[9] at 0). A write to STAGE_COMMIT is taken only if an
entry is open, all 16 words were written in order and the fill is not broken,
and the row count is 1 to 256. A commit that is taken sets STAGE_STATUS bit 8,
queues the entry for draining, and ends the fill. A commit that is refused
clears bit 8, counts in STAGE_REFUSED, frees the open entry and ends the
fill. A torn row is never written.

Committed entries drain in commit order. An entry with count n writes its row
to rows ``first``, ``first+1`` up to ``first+n-1``, modulo 256, in that
order, one row per idle bank cycle, and is freed after its last row. The check
bits are formed at the write. If INJECT_CTRL bit 31 is set when a commit is
taken, the entry keeps a copy of the mask, and every row that it writes has
the mask XORed into each codeword whose bit is set in INJECT_CTRL[15:8]; bit
31 then clears.

4.2 Bank cycles and their order
-------------------------------

Each bank does one SRAM operation per cycle. A client read takes every cycle
in which an accepted request for the bank arrives, and is never delayed. In
any other cycle (an idle cycle) the bank does, in this order of priority:

1. while a sweep is in progress: the scrubber's write-back, then its next
   read;
2. the next row write of the staging drain.

The outcomes where two operations meet on one row are listed in the
following table.

========================================  ================================================
Case                                      Outcome
========================================  ================================================
client read of a row with a staging       returns the old row until the write is done in
write queued or draining                  the SRAM, and the new row from the next cycle on
client read and staging write of one      impossible, since one operation is done per cycle
row in one cycle
staging write of a row between the        the write-back is cancelled; the row keeps the
scrub read of that row and its            staging data
write-back
client read of a row with a scrub         returns the row as stored, corrected by the
write-back pending                        decoder; the response is the same either way
two commits                               drain in commit order; a later commit to the
                                          same row wins
========================================  ================================================

4.3 Scrubbing
-------------

A sweep reads rows 0 to 255 in order. A new sweep starts when the sweep
interval has passed since the start of the last one and the last one is
complete, and at once after core reset. A row that the staging drain has
written since the sweep started is skipped, because its codewords were just
encoded. For each other row the scrubber reads the row in an idle cycle. It
issues a read in every idle cycle without waiting for the results of the reads
before it, so at most two scrub reads are in flight. If the decoder
corrected a codeword and no codeword was uncorrectable, the corrected row is
written back in a later idle cycle and counts in SCRUB_CORRECTED. The reads
issued after it are dropped, and the sweep goes on with the row after the
write-back, so each row counts at most once in a sweep. A row with an
uncorrectable codeword is not written and counts in SCRUB_UNCORR. At the end
of a sweep SCRUB_LAST is set to the number of cycles since its start. With
scrub enable 0, no sweep starts, and a sweep in progress stops after its
current row and ends there. SCRUB_STATUS[0] then clears, and the completed
count and SCRUB_LAST keep their values. The next sweep starts at row 0 once
the enable is 1 and the interval has passed since the stopped sweep's
start.

A bank at 90% client load has about 400 idle cycles in 4,000. A sweep
needs one for each row not written by staging, plus one for each row written
back and on average 0.2 for the reads dropped behind it. A sweep therefore
ends within 4,000 cycles with up to about 70 corrected rows (an estimate at
three sigma of the idle-cycle count). During a sweep the staging drain gets
an idle cycle only when the sweep passes a row that staging wrote, while the
last reads of the sweep are decoded, or with scrub enable 0, and in each
case only once its write buffer holds the row, which is loaded in a cycle
without a scrub result. A table written during a sweep therefore drains
mostly between sweeps. At full load a bank has no idle cycle, and scrubbing and staging writes wait.

5. Partition ports
==================

The partition ``adm_bank`` is placed four times (``u_bank0`` to
``u_bank3``). All its ports are on ``clk_core``; its reset is already
synchronized by the top. The ports are listed in the following table.

================  ===  =====  ==============================================================
Port              Dir  Width  Description
================  ===  =====  ==============================================================
``clk_core``      in   1      core clock
``rst_core_n``    in   1      core reset, active low, synchronous
``req_valid``     in   1      client read request for the bank
``req_row``       in   8      row to read
``rsp_valid``     out  1      read response present, three cycles after the request
``rsp_data``      out  512    corrected row; holds its value when ``rsp_valid`` is 0; at
                              the edge at which the partition's reset takes hold it
                              loads a read whose response is lost; never cleared by reset
``rsp_uncorr``    out  8      codeword k uncorrectable
``rsp_corr``      out  1      a single-bit error was corrected
``cfg_valid``     in   1      configuration access, one cycle
``cfg_we``        in   1      1 write, 0 read
``cfg_addr``      in   8      bank register address, section 4
``cfg_wdata``     in   32     write data
``cfg_rdata``     out  32     read data, valid while ``cfg_ready`` is 1
``cfg_ready``     out  1      access done, one cycle, one cycle after ``cfg_valid``
``scan_en``       in   1      scan shift enable
``scan_in``       in   12     scan chain inputs
``scan_out``      out  12     scan chain outputs
================  ===  =====  ==============================================================

A request present on ``req_valid`` and ``req_row`` in the cycle before edge
E2 is registered at E2 and read at E3, and its response is registered at E5
and present on ``rsp_*`` in the cycle after E5. Requests and configuration
accesses sampled at the first and second edges that see ``rst_core_n`` high
are ignored, and they are taken from the third. ``cfg_ready`` and
``rsp_valid`` are 0 in reset. ``rst_core_n`` of the partition must be held
low for at least three ``clk_core`` cycles (the top holds it for the whole
core reset).

6. Scan
=======

Scan uses ``scan_en``, ``scan_in[63:0]`` and ``scan_out[63:0]`` at the top.
Bits ``[12b+11:12b]`` are the chains of bank b, passed through the top to the
partition's ``scan_in`` and ``scan_out``; bits ``[62:48]`` are the top's
``clk_core`` chains and bit 63 its ``clk_reg`` chain. In shift mode both
clocks run at 100 MHz, ``scan_en`` is 1 and both resets are held high. Each
chain holds at most 400 flops. The reset synchronizer flops are not on any
chain. With ``scan_en`` 0 the scan ports have no effect, and ``scan_out`` is
driven but has no defined value.
