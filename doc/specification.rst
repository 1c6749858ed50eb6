..
   =====================================================================
   specification.rst  Lihir-ADM block specification
   =====================================================================

=========================
Lihir-ADM specification
=========================

1. Design
=========

Lihir-ADM is the action-data and instruction memory cluster of the switch
pipeline, built on ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C).
It serves four match-action processors, clients 0 to 3. In every
``clk_core`` cycle each client can send one request, and exactly seven
cycles later it receives one 512-bit action-data row and one 248-bit VLIW
word. The cluster therefore delivers 4 x 760 = 3,040 bits per cycle, about
3.3 Tb/s. A 16-entry slot table gives each bank to one client in each
cycle, and the compiler places the action data so that the clients never
meet on a bank.

The cluster is built in two levels. The partition ``adm_bank`` holds one
bank of 256 rows of 512 bits in ten SRAM macros, together with its SEC-DED
encoders and decoders, a write staging buffer for control-plane updates and
a scrubber. It is placed four times, as ``u_bank0`` to ``u_bank3``. The top
``lihir_adm`` holds the four client ports, the slot scheduler, the
bank-to-client crossbar, the four instruction copies ``u_imem0`` to
``u_imem3`` and the register port, which runs on its own clock
``clk_reg``. Ports, registers and ordering rules are given in Lihir-ADM
interface and are referred to here by section.

The main figures of the design are listed in the following table.

====================  ========================================================
Item                  Value
====================  ========================================================
Core clock            ``clk_core``, 1.1 GHz (period 0.909 ns)
Register clock        ``clk_reg``, 250 MHz, asynchronous to ``clk_core``
Scan shift            100 MHz on both clocks
Clients               4, valid-only, fixed latency, no backpressure
Latency               7 cycles for every client and for both data fields
Response              779 bits, of which 760 are action data and instruction
Banks                 4, each 256 rows of 512 bits as 8 (72,64) codewords
Instruction copies    4, each 64 words of 248 instruction and 8 parity bits
Slot table            16 entries, each with one 2-bit owner per bank
Staging buffer        ``STAGING_DEPTH`` = 3 entries per bank (range 1 to 3)
SRAM macros           32 ``fakeram_256x64``, 8 ``fakeram7_256x32`` and
                      4 ``fakeram7_64x256``
Scan                  64 chains of at most 400 flops
Cells (estimate)      about 17,600 per partition and 19,200 in the top
====================  ========================================================

The RTL was frozen at commit ccb9968. A later change needs a reason from a
report, a review finding or a failing test, and is listed with that reason
in the commit that makes it. Since the freeze, the hub's read-back from
the partitions was registered and its configuration fields timed over two
cycles (commits b01691a, 1e4f4b4 and fd09e96), for the routed top's setup
report on the configuration bus (Timing constraints, section 7.2); the
last change to ``rtl/`` is commit fd09e96.

2. Clocks
=========

The ``clk_core`` domain holds the client pipelines, the slot scheduler, the
crossbar, the instruction copies, the core side of the register crossing
and the four partitions, which have no other clock. The ``clk_reg`` domain
holds the register port, ``REG_STATUS`` and the register side of the
crossing. The two clocks are asynchronous.

The signals that cross between the domains are listed in the following
table. No other path leaves its domain.

==========================  ===========  =========================================
Signal                      Direction    Crossing
==========================  ===========  =========================================
request level               reg to core  two-flop synchronizer
write flag, address, data   reg to core  held stable while the request level is
                                         high; captured after the synchronized
                                         level is seen high
acknowledge level           core to reg  two-flop synchronizer
read data                   core to reg  held stable while the acknowledge level
                                         is high, core reset included; captured
                                         after the synchronized level is seen high
core alive level            core to reg  two-flop synchronizer
``rst_core_n`` pin          pin to reg   reset synchronizer of the register
                                         domain and two plain flops
==========================  ===========  =========================================

Every path between the clocks is bounded by a maximum delay of one
``clk_core`` period (0.909 ns), counted without clock latency, and has no
hold check. The reason is that each such path either enters a two-flop
synchronizer or carries data held by the handshake, which the receiving side
samples no earlier than two of its own cycles (1.8 ns or 8 ns) after the
qualifying level changes.

3. Pipeline
===========

A request sampled at edge E0 is answered at edge E6, and its client samples
the response at E7 (Lihir-ADM interface, section 2.1). Edges are counted from
the request's E0, and the work listed for an edge is done in the cycle that
ends at it.

3.1 Top
-------

The registers of the top's pipeline are listed in the following table.

====  =======================================  ============  ==========================================
Edge  Register                                 Placed in     Work in the cycle before the edge
====  =======================================  ============  ==========================================
E0    request port register: valid, pointer,   client strip  input path from the pin; the owners of
      index, tag and the four owners of                      entry s read from the active table
      entry s
E1    slot check register: accepted flag,      client strip  owner of the requested bank compared with
      bank, row, index, tag; one grant bit                   the client; a drop counted
      per bank
E2    accepted flag, bank, index, tag          client strip  request half of the crossbar: a 4:1
                                                             select per bank steered by the E1 grants,
                                                             and the route to the partition
E3    accepted flag, bank, index, tag          client strip  none
E4    copy address (index) sampled by the      copy strip    index carried from the client strip to
      instruction copy                                       the copy of the client
E5    instruction word and parity flag,        copy strip    copy access and the eight parity checks
      registered beside the copy
E6    response register ``cN_rsp_*``           client strip  return select in three 2:1 selects;
                                                             instruction word carried across the die
E7    the client's input register              outside       output path, 365 ps of budget outside
====  =======================================  ============  ==========================================

The ownership is read from the active table once, into the E0 register, and
the E1 grants steer the request half of the crossbar, so a request is never
checked against one table and steered by another. A request that is not
accepted leaves the pipeline at E1, produces no response and counts in the
client's ``DROP_COUNT``. A request sampled while ``cN_ready`` is low is
ignored and not counted.

The instruction index is carried to the copy rather than the word being
pipelined. The word is registered once, beside its copy, so the wire across
the die to the client strip has the whole cycle before E6.

3.2 Partition
-------------

The registers of the partition's pipeline are listed in the following
table.

====  ==========================================  ===============================================
Edge  Register                                    Work in the cycle before the edge
====  ==========================================  ===============================================
E2    bank request register (``req_valid``,       input path from the top, 545 ps of it in the
      ``req_row``)                                top's share
E3    address, enable, write enable and write     choice of the bank operation (section 4.4)
      data sampled by all ten macros
E4    raw data register (512 bits) and            SRAM access and the eight syndrome trees
      syndrome register (64 bits)
E5    corrected row and flags (``rsp_*``), or     correction and the error flags; for a scrub
      the write buffer                            read, encoding into the write buffer
====  ==========================================  ===============================================

The check bytes are not kept at E4, because the syndrome carries all that
correction needs. Scrub reads and staging writes share this pipeline from E3
on. The SRAM write data comes from the write buffer, one register of eight
encoded codewords (576 bits) that holds the next row write, either the
scrubber's write-back or the row of the head staging entry. The corrected
row of a scrub read is encoded into it at E5, and ``rsp_*`` keep the last
client response. A staging row is encoded into it in a cycle without a scrub
result, so the SRAM inputs come from flops and the encoder is off the path
into the macros.

4. Partition ``adm_bank``
=========================

4.1 Bank layout
---------------

The ten macros share one address, enable and write enable, and every bank
operation reads or writes all of them, so a row update is atomic. Their
contents are listed in the following table, for codeword k of row r.

==================================  ===================  ===============================================
Macro                               Type                 Word r holds
==================================  ===================  ===============================================
``u_data0`` to ``u_data7`` (k)      ``fakeram_256x64``   bits 63:0 of codeword k, which are row bits
                                                         [64k+63:64k]
``u_check0``                        ``fakeram7_256x32``  bits 71:64 of codewords 0 to 3, codeword k in
                                                         bits [8k+7:8k]
``u_check1``                        ``fakeram7_256x32``  bits 71:64 of codewords 4 to 7, codeword k in
                                                         bits [8(k-4)+7:8(k-4)]
==================================  ===================  ===============================================

4.2 Codeword layout
-------------------

Codeword bits 63:0 are data bits 63:0 of the word, and bits 71:64 are check
bits 7:0. The error-injection mask uses the same numbering
(Lihir-ADM interface, section 4).

4.3 ECC
-------

The code is a (72,64) Hsiao SEC-DED code. Data column j (j = 0 to 63) is the
j-th 8-bit value of odd weight 3 or more, taking all 56 weight-3 values in
increasing numeric order and then the first 8 weight-5 values in increasing
numeric order. Check bit i has the unit column 1 << i. Check bit i is the XOR
of the data bits whose column has bit i set, and syndrome bit i is the XOR of
every codeword bit whose column has bit i set, so a codeword as written has
syndrome 0.

.. include:: hsiao_matrix.inc

Every syndrome tree has at most 29 inputs, so it is five XOR2 levels deep,
and so is each encoder tree. The rows are unequal (21 to 28 data bits),
which is a property of the column order above.

The decoder acts on the syndrome of each codeword as listed in the
following table.

===============================  ===================================================
Syndrome                         Outcome
===============================  ===================================================
0                                no error
equal to the column of bit n     bit n is flipped back; the codeword counts as
                                 corrected (``rsp_corr``)
nonzero, matching no column      uncorrectable (``rsp_uncorr[k]``); data as read
===============================  ===================================================

A nonzero syndrome of even weight is a double error. An odd syndrome that
matches no column comes from three or more flipped bits, and it is flagged
as uncorrectable too, although the interface leaves that case without a
defined outcome. A corrected check bit leaves the data unchanged and still
sets ``rsp_corr``.

4.4 Bank cycles
---------------

The bank does one SRAM operation per cycle, chosen in the cycle before E3.
A client read takes every cycle in which the E2 register holds a request, and
is never delayed. Every other cycle is idle. While a sweep is in progress an
idle cycle goes first to the scrubber's write-back and then to its next read.
It goes to the next row write of the staging drain when no sweep is in
progress or the scrubber has nothing to issue, which is the case in a cycle
in which the sweep passes a row written by staging, while the last reads of
a sweep are decoded, and while the scrub enable is 0. Lihir-ADM interface, section 4.2, gives this order
and the outcomes where two operations meet on one row.

Because the scrubber has priority during a sweep, staging traffic can never
lengthen a sweep, and the rows that it writes are skipped by the sweep. The
cost is a slower drain during a sweep (section 4.6).

A staging write to the row of a scrub read, at any edge from that read's
SRAM edge up to its write-back, cancels the write-back, so a scrub never
writes old data over new.

4.5 Staging buffer
------------------

Each of the ``STAGING_DEPTH`` entries holds a 512-bit row, its first row
address, its last row offset and a copy of the error-injection mask (72 bits
and the 8 codeword selects). The fill, commit and drain rules are those of
Lihir-ADM interface, section 4.1: word 0 opens an entry, words 1 to 15 must
follow in order, a broken or incomplete fill is refused at commit and
counted, and committed entries drain in commit order, one row per idle cycle
given to staging. The encoder forms the check bits as the row is loaded into
the write buffer, and the injection mask is XORed in after encoding. A read returns the old row until
the write is done in the SRAM, because there is no bypass from the buffer.

4.6 Scrubber
------------

A sweep reads rows 0 to 255 in order and writes back each row in which the
decoder corrected a codeword and found none uncorrectable. It starts at once
after core reset, and again when the sweep interval (``SCRUB_CTRL``, 4,000
cycles after reset) has passed since the last start and the last sweep is
complete. The 256-bit written mask is cleared at the start of a sweep and
marks every row that the staging drain writes. The scrubber passes a marked
row in one cycle, idle or not, with no SRAM operation, because a freshly
encoded row holds no error.

The scrubber issues a read at every idle edge of a sweep without waiting
for earlier results, so at most two scrub reads are in flight. A read at
SRAM edge t has its result decoded before edge t+2. A result that calls for
a write-back drops the reads of edges t+1 and t+2, which are read again. The
write-back takes an idle edge t+3 or later, and reading resumes with the
next row at the next idle edge. The row pointer is set while the write-back
is pending, so the decoder drives no new flop.

The sweep budget is derived for the target of a full sweep within 4,000
cycles at 90% client load. A bank cycle is then idle with probability
q = 0.1, taken as independent from cycle to cycle. A sweep of R rows read,
of which C are written back, needs N = R + 1.2 C idle cycles (one for each
read, one for each write-back and on average 0.2 for the dropped reads). Its
length has a mean of N/q and a standard deviation of sqrt(0.9 N)/q. The
resulting lengths for R = 256 are listed in the following table (estimates
from this model).

=================  ===========  ==========  ==============
Rows written back  Mean         Deviation   Mean + 3 sigma
=================  ===========  ==========  ==============
0                  2,560        152         3,015
20                 2,800        159         3,276
40                 3,040        165         3,536
60                 3,280        172         3,795
80                 3,520        178         4,054
=================  ===========  ==========  ==============

A sweep therefore fits in 4,000 cycles at three sigma with up to about 70
rows written back, and on average with up to about 120. Rows written by the
staging drain shorten it. The ``scrub_sweep_cycles`` figure is measured by
the scrub run of the testbench. An earlier rule with one read in flight,
whose next operation waited for the result, lost the idle edges that
followed each read closely and gave 4,031 cycles in the scrub run (seed 2).

During a sweep the staging drain gets only the idle cycles listed in section
4.4, and between sweeps it gets every idle cycle (about 100 in an interval
at 90% load). A 256-row table clear at 90% load therefore takes two to three
sweep intervals to drain (estimate), and every row that it writes is skipped
by the sweep in progress. With a sweep interval shorter than a sweep, the
sweeps run back to back and the drain is held back until the load falls.

4.7 Registers
-------------

The bank registers are given in Lihir-ADM interface, section 4. They are
reached over the partition's configuration bus, on which an access takes one
cycle and ``cfg_ready`` follows one cycle later with the read data
(Lihir-ADM interface, section 5).

5. Top ``lihir_adm``
====================

5.1 Slot scheduler and table swap
---------------------------------

The slot counter advances every cycle while the core is out of reset and
shows 0 in reset, and each client port keeps a copy of it for ``cN_slot``.
The active table has 16 entries of four 2-bit owners. The owners of entry s
are registered with the request at E0 and compared at E1, so bank b is
granted to client N only if entry s gives b to N. Because every client sees
the same slot and an entry names one owner per bank, a bank is granted to at
most one client per cycle.

A write to ``SLOT_COMMIT`` sets the swap pending bit, and the active table
takes the whole shadow table on the edge where the counter wraps from 15 to
0, which is also the edge that samples the slot-15 request with its owners
from the old table. The slot-0 request that follows reads the new table. The
pending bit clears at the swap (Lihir-ADM interface, section 3.2).

5.2 Request crossbar
--------------------

The request half of the crossbar has one select per bank, placed in the
bank's own strip beside its request pins. It takes the row and valid bit of
the client whose E1 grant bit for that bank is set, as a one-hot AND-OR
select of nine bits. The requests of the clients in the other strip reach it
through the vertical channel.

5.3 Return select
-----------------

The return bus of a bank is ``rsp_data``, ``rsp_uncorr``, ``rsp_corr`` and
``rsp_valid``, 522 wires. Each client's return is selected by three 2:1
selects. Above each column, each strip selects between the column's two
banks once for its own client on that side and once for its client on the
other side, and only the second selection crosses the die's vertical centre
line. A final select near the client takes the column. Clients 0 and 2 sit
over the west column (banks 0 and 2) and clients 1 and 3 over the east column
(banks 1 and 3). The selects are steered by the bank number carried from E1,
and the final select gives 0 outside a response, so the response register
clears from it in reset.

The E6 response register takes the selected return, the instruction word and
parity flag from the client's copy, and the tag. It loads only for a
response, so the outputs keep the last response while ``cN_rsp_valid`` is 0.

5.4 Instruction copies
----------------------

Each copy is a ``fakeram7_64x256`` whose word holds instruction bits 247:0
in bits 247:0 and parity bit j (j = 0 to 7) in bit 248 + j, even parity over
instruction bits 31j to 31j+30. A copy is read at E4 with the index of its
client's accepted request, and its word and parity flag are registered beside
it at E5. The flag is set when any of the eight groups, with its parity bit,
holds an odd number of ones.

Instruction writes follow the fill rule of Lihir-ADM interface, section 3.3,
in the same way as staging fills. A write to part 0 starts a fill, a part
that is refused, missing or out of order breaks it, core reset discards it,
and a write to ``INSTR_WRITE`` while the fill is broken or incomplete is
refused and flagged. A taken write forms the parity from the whole buffered
word, XORs ``INSTR_INJECT`` into it and makes all four copies pending. Each
copy takes the word at an edge at which its client has no accepted request
to read, so the copies may take it in different cycles. Part writes are
refused while any copy is pending, so a copy never takes a mixed word.

5.5 Register block and crossing
-------------------------------

The register port takes an access only after it has sampled ``reg_req`` low
since the last access it took. It samples ``reg_req`` during its own reset
too, and takes nothing while in reset, so an access raised in the first
``clk_reg`` cycle after ``rst_reg_n`` rises is taken when the port leaves
reset, while a request held high through the reset after the port took it
is never taken again. It captures the write flag, address and write data,
serves ``REG_STATUS`` in its own domain, and presents every other access to
the core by raising the request level. It raises the level only when the
core is out of reset and the synchronized acknowledge is low. The core side
takes a request only after it has seen the synchronized level low since its
own reset, decodes the address, performs a top register access or a one-cycle
access on the configuration bus of the addressed bank, holds the read data
and raises the acknowledge level. The bank's ``cfg_ready`` is registered
twice on its way to the hub, once for each partition and once after the
select, and its read data is held for each partition from its
``cfg_ready``, since the far partitions lie about 380 um away, so a bank
access waits two core cycles more than a top register access; the hub's fields on the bus are
timed over two cycles (Timing constraints, section 7.2). The register side then raises ``reg_ack``
with the read data, and both levels return low in the same order. An access
to a core register takes about 7 ``clk_reg`` cycles from ``reg_req`` to
``reg_ack`` (estimate), within the 12 of Lihir-ADM interface, section 3.

The register side takes the ``rst_core_n`` pin through a reset synchronizer
of its own and two plain flops, which shows an assertion within two
``clk_reg`` edges, and combines it with the core alive level synchronized
back from the core, which stays low until the core's release. The result is
``REG_STATUS`` bit 0. An access in flight when the register side sees the
core in reset is ended with ``reg_ack`` and read data 0 and sets the sticky
``aborted`` bit. Such an access is never presented again, because the core
side waits for the request level to be low after its reset (Lihir-ADM
interface, section 1.3).

6. Resets
=========

6.1 Structure
-------------

Each reset pin enters a reset synchronizer of its own domain (two flops,
asserted asynchronously), and the synchronizer's output passes through two
plain flops. Only that result is used, as a synchronous reset, so both the
assertion and the release reach the logic on clock edges. Without the plain
flops, an asynchronous assertion close to a clock edge could clear some
index flops and not a pending flag, and write an SRAM at a wrong address.

In the core domain the top registers the result once more for each
partition's ``rst_core_n`` pin, and the partition takes the pin through two
more flops. The top delays its own release by two flops to match and
registers it once in each unit, while its assertion is not delayed. All
core-domain logic therefore leaves reset on one edge, and ``cN_ready`` rises
on it. The synchronizer flops are not on any scan chain.

The timing of the core reset is listed in the following table, in
``clk_core`` edges after the pin changes.

=====================================================  =========  ========
Event                                                  Assertion  Release
=====================================================  =========  ========
synchronizer output                                    at once    2 or 3
two plain flops                                        2          4 or 5
top logic in reset, ``cN_ready`` low                   3          7 or 8
instruction copies in reset                            4          7 or 8
partition pin flop, two partition flops                5          7 or 8
every core flop holds its reset value                  6          \-
=====================================================  =========  ========

The register domain has the synchronizer and the two plain flops only. Its
logic is in reset from the second ``clk_reg`` edge after the pin falls and
leaves it on the fourth or fifth edge after the pin rises.

6.2 Core reset
--------------

Core reset alone clears the client pipelines, the slot counter and tables,
the drop counters, the instruction fill and its flags, and in every bank the
staging buffer, scrubber, written mask, injection registers and counters.
Responses in flight are lost and SRAM contents are kept. No SRAM is written
from the sixth ``clk_core`` edge after the pin falls until the core leaves
reset, because every write request path is cleared synchronously, and a
write before then is completed at its address. The register block keeps
its state, shows the core in reset, holds new accesses to core registers
and ends an access in flight (section 5.5).

An instruction write that some copies have not taken is completed in them
as the reset takes hold. Each client pipeline clears its E3 read valid on
the first edge that sees the release level low, one edge ahead of its own
reset, and each copy enters reset one edge after the other top units, so
every copy has a cycle without a read in which it takes the pending word.
The writer clears its pending flags on that edge. Every copy therefore holds
the same word at every index after the reset, and the pending flags start
from their reset value, also after power-up.

6.3 Register reset
------------------

Register reset alone clears the register block and the register side of the
crossing and ends any access without an acknowledge, except one that
finishes at the first or second ``clk_reg`` edge after the fall. The host
lowers ``reg_req`` during it (Lihir-ADM interface, section 1.2), and the
port takes an access only after sampling ``reg_req`` low, so a request held
high through the reset is never taken again. An access that the core had already taken is finished by the core
exactly once, and the core side returns to idle when it sees the request
level low. The core keeps serving the clients.

6.4 Minimum length
------------------

A reset must be long enough that all its effects have taken place while the
pin is still low. These effects are listed in the following table, with
their times from the fall of the pin.

========  ==================================================================  =======
Reset     Effect                                                              Time
========  ==================================================================  =======
core      reaches every core flop (6 ``clk_core`` edges)                      5.5 ns
core      register side sees the core in reset (2 ``clk_reg`` edges)          8 ns
core      register side ends an access in flight (one more edge)              12 ns
register  reaches every register flop and lowers the request level (3 edges)  12 ns
register  core side sees the request level low (3 ``clk_core`` edges)         14.7 ns
register  core side finishes a taken bank access and lowers the acknowledge   17.4 ns
register  register side sees the acknowledge low (3 ``clk_reg`` edges)        29.4 ns
========  ==================================================================  =======

The core reset needs 12 ns and the register reset about 30 ns, or 8
``clk_reg`` cycles, after which both sides of the crossing are idle. Both
resets are given one minimum length of 16 ``clk_reg`` cycles (64 ns), twice
the longer need, with both clocks running. The resets may be asserted alone
or together, in any order (Lihir-ADM interface, section 1).

7. Modes and scan
=================

7.1 Modes
---------

The modes are listed in the following table.

=========  ==============================  ============  =======================
Mode       Clocks                          ``scan_en``   Resets
=========  ==============================  ============  =======================
``func``   1.1 GHz and 250 MHz             0             free
``shift``  100 MHz on both                 1             held high
=========  ==============================  ============  =======================

Sign-off holds ``scan_en`` at 0 in ``func`` and leaves it free in
``shift``, and holds both resets high in ``shift`` (the partition has
``rst_core_n`` alone). With ``scan_en`` free in ``shift``, its own paths to
the SE pins are timed, and the gated flops are timed too, since with
``scan_en`` held at 1 the timer passes no clock edge through a clock gate.
The flow's own constraints leave ``scan_en`` free for the same reason, so
that it repairs the hold of the shift paths. Every clock gate
is the ICG wrapper with its SE pin on ``scan_en``, so every flop is clocked
in shift. The wide registers with a load enable are clock-gated: the staging
entry words and fields, the write buffer, the E5 response row in the
partitions, the E6 response registers and the instruction words at E5.

7.2 Scan chains
---------------

The chains are listed in the following table (Lihir-ADM interface,
section 6, gives the port bits).

====================  =========  ============  ======  ========================
Scan bits             Level      Clock         Chains  Flops (estimate)
====================  =========  ============  ======  ========================
[12b+11:12b], bank b  partition  ``clk_core``  12      4,081 a partition
[62:48]               top        ``clk_core``  15      about 5,340
63                    top        ``clk_reg``   1       about 100
====================  =========  ============  ======  ========================

A chain holds at most 400 flops, stays within one level and one clock
domain, and never ends on a synchronizer's first stage, so no port or other
chain is driven from a flop that can be metastable in functional mode. The
partition chains pass through the top without logic. Chains are stitched by
location after the first global placement.

The first synthesis at depth 3 gave 4,081 partition flops, more than ten
chains of 400 can hold, so the partition has twelve chains of about 340
flops, which leaves about 15% for growth at scan insertion. The top's 15
core chains hold about 356 flops each.

8. Floorplan
============

8.1 Regions
-----------

The die is a 2:1 rectangle of 482.22 by 241.11 um (116,268 um2). Its
height is the two client strips, the two partition rows and the horizontal
channel, and its width is twice that. The partitions' two columns and the
vertical channel take 384.5 um of the width, and a copy strip on each side
takes the rest. For copy strips of width Wc, client strips of height s,
partitions of w by h and channels of c, the die holds the partitions
exactly when w = 2h + 2s + c/2 - Wc.

Each size comes from a measured figure, as listed in the following table.

===============  ================  ==================================================================
Size             Value             Source
===============  ================  ==================================================================
partition        187.06 x 91.26    the signed-off partition of release 1.1, unchanged, because a
                                   narrower and taller one leaves strips of about 12 um once the
                                   copy strips are at their minimum
channels         10.42 and 9.99    vertical at least 10 um on the 0.432 um column grid, horizontal
                                   37 rows (limit 12 um)
client strip     24.3 (90 rows)    the thinnest strip whose top global route, with the tree and
                                   repair in place, ends with no gcell edge short of tracks, with
                                   placement seed 3 and a reserve of 0.15 (Top rebuild for the
                                   core-reset change); 22.95 um left 14,848 tracks over the
                                   adjusted capacity, and 22.14 um failed (Outline attempt 4)
copy strip       48.8 and 49.0     what the 2:1 width leaves; at least the copy, its halos and a
                                   4 um column (39.41 um)
===============  ================  ==================================================================

The regions are listed in the following table.

=============  =================  =================================================================
Region         Size (um)          Contents
=============  =================  =================================================================
west strip     48.8 x 241.1       copies 0 (above the horizontal channel, turned R180) and 2 (below
                                  it, MY), pins facing the partitions and their E5 registers
                                  beside them; the instruction write buffer in a 20 um band level
                                  with the channel, between the two copies; the register block and
                                  the reset synchronizers; pins of the register port, clocks,
                                  resets and scan
east strip     49.0 x 241.1       copies 1 (above the channel, MX) and 3 (below it, R0) with their
                                  E5 registers; the write word's repeaters at the channel's east
                                  end
north strip    384.5 x 24.3       client 0 over the west column and client 1 over the east column:
                                  port, slot check and response registers; the return select in the
                                  20 rows next to the partitions, after a lane of 4 rows kept free
                                  for the partitions' pins; the request selects of banks 0 and 1
south strip    384.5 x 24.3       clients 2 and 3, as in the north strip; the request selects of
                                  banks 2 and 3
partitions     187.06 x 91.26     ``u_bank0`` north-west and ``u_bank1`` north-east in R0,
                                  ``u_bank2`` south-west and ``u_bank3`` south-east in MX, each pin
                                  edge facing its own strip
channels       10.42 / 9.99       between the columns and between the rows, for repeaters, clock
                                  buffers and the write word (limit 12 um)
=============  =================  =================================================================

The upper copies are mirrored so that every copy's read data pins face its
client strip and its write data, address and clock pins face the write
buffer's band. Each copy's word then leaves towards its own strip without
passing the write word, which runs along the horizontal channel from the
buffer to 266 repeaters at the channel's east end and on to copies 1
and 3. The buffer stays single. A second buffer in the east strip would
take about 50 wires across the die in place of the word's 262, but the
word then crosses the die in the channel, which the client strips' global
route does not use (20 to 59 nets crossed the centre line there in the
placed routes of Outline attempt 4), so it would not move the strips. Setup
from the buffer's 248 word bits to the copies is timed over two periods,
as proved (Lihir-ADM constraints, section 7.3). Each partition return output
drives one repeater beside its pin, which feeds the four clients' selects.
Without it, repair placed buffers along each return that zigzagged to 1.9
times the pin-to-select distance at the 90th percentile.

Every client pin is placed by the floorplan script from the data flow.
Each client's 809 pins are on M5 along its half of the north or south
edge, over its own partition: each 64-bit response word over the same word
of the partition's return pins, the instruction word in eight groups
between the words, and the request and status pins over the partition's
request pins. The placer sees them there, with no other anchors. The west
pins keep the order of the pin file ``constraints/lihir_adm_pins.csv`` in
the longest stretch of the west edge that no copy covers. The pin file is
written from the routed layout (``make pin-file-lihir_adm``), which the
script then reproduces, and the floorplan check holds the layout to it. It
is the hand-off pin order.

8.2 Partition floorplan
-----------------------

The partition is 187.0 by 91.26 um, with its pins on the north edge in R0.
The eight data macros (16.72 by 42.0 um each) stand in one row along the
south edge, codeword 0 at the west end, as four pairs whose left-edge pins
face a shared channel of 13.3 um. The backs of neighbouring pairs abut, and
the four pairs fill the width. The two check macros (8.36 by 42.0 um) stand
above the data row at the two ends of the logic area, ``u_check0`` at the
west edge (MY) and ``u_check1`` at the east edge (R0), with their pins
facing inwards onto a 5.4 um pin strip. Ten macros in one row would leave
channels of about 7 um, too narrow for the 278 pins of a pair and their
hold buffers. The plan stood the check pair in the middle of the logic
area, but a check macro blocks M1 to M4 over its 42 um height and the
partition routes no signal on M6, so a cut through the pair left about 6.7
um of height for the 345 to 411 nets that cross the middle of the
partition, and the first global route overflowed by 6,037. Near the ends
37 nets or fewer cross. All macros stand on the M4 track grid (data row at
y = 0.288 um), because at y = 0.270 um their pins were 18 nm off the
tracks and none was reachable by the router.

The logic area above the macros holds each codeword's syndrome and
correction slice above its data macro, and the staging buffer, scrubber and
registers between them. The return pins follow codeword order along the pin
edge, response word k above data macro k, and the request, configuration,
clock, reset and scan pins sit in the middle between words 3 and 4. The pins
are on M3 and M5. Soft blockages keep logic out of the macro pin channels,
which are left for pin access and hold buffers.

8.3 Layers
----------

The use of each layer by level is listed in the following table.

=====  ====  ==========  ===================================  ==================================================
Layer  Dir   Pitch (nm)  Partition                            Top
=====  ====  ==========  ===================================  ==================================================
M1     V     36          cells, rails                         cells, rails
M2     H     36          signals, rails                       signals, rails
M3     V     36          signals, pins                        signals in strips and channels
M4     H     48          signals (macro pins)                 signals, pins
M5     V     48          signals, pins                        signals, pins
M6     H     64          power straps only, which are the     signals in the strips and over the partitions
                         supply pins                          between their straps
M7     V     64          not used                             signals with every third track kept free, and
                                                              supply straps
M8     H     80          not used                             power grid
M9     V     80          not used                             power grid, bump connection
=====  ====  ==========  ===================================  ==================================================

A partition's abstract obstructs M1 to M5 over its whole outline and shows
its M6 straps as its supply pins.

8.4 M7 reservation
------------------

Every third M7 track over the whole outline is kept free of wires, vias and
straps of the cluster for the chip's packet buses. The reserved tracks are
the first M7 track at the west edge (x = 0.016 um) and every third track
from it, that is x = 0.016 + 0.192 n um, as drawn by the top's floorplan
script. Over the 425 um width that is 2,214 of 6,641 tracks, and over one
partition column of 187.0 um it is 974 of 2,922, which leaves 1,948 to the
cluster.

8.5 Crossing budget
-------------------

The wires that cross the die's vertical centre line and the horizontal tracks
that carry them are listed in the following table (track counts are
estimates).

==========================================================================  ===========
Item                                                                        Count
==========================================================================  ===========
far-column return selections, 4 x 522                                       2,088
instruction words of clients 1 and 3, 2 x 248                               496
crossing wires in total, 1,292 in each half                                 2,584
horizontal tracks of the strips and horizontal channel (M2, M4, M6 at 73%)  about 1,400
horizontal M6 tracks over the partitions, between their straps              about 2,400
use of the horizontal tracks                                                about 68%
==========================================================================  ===========

The north strip holds about 470 of the north half's 1,292 crossing wires,
its third of the 1,400 tracks. Every other crossing wire drops onto an M6
track over the partitions (or into the horizontal channel) and needs an M7
segment at each end, one over each column. The M7 tracks at the north
strip's edge over the east column carry the wires listed in the following
table (estimates), which is the count that sets the outline.

====================================================================  ===========
Item                                                                  Count
====================================================================  ===========
return of bank 1, going south to the south strip                      522
return of bank 3, arriving from the south                             522
crossing wires of the north half that the north strip does not hold   about 825
signal wires in total                                                 about 1,870
M7 tracks over the column                                             2,922
tracks reserved for the chip                                          974
supply straps of the first grid (a VDD and VSS pair every 60 tracks)  about 97
tracks left for signals                                               about 1,850
====================================================================  ===========

The demand of about 1,870 wires is over the 1,850 tracks left at the first
grid's strap pitch, and within 4% of the 1,948 tracks that the reservation
leaves, so the margin is too small to rest on this estimate. The top global
route with the partition abstracts must show it before the outline is
frozen. Two settings move the count. Each micrometre of strip height holds
about 47 more crossing wires in the strip, taking them and their M7
segments off the columns, and each M7 strap pair removed over the partition
columns frees two tracks. The same count holds at the west column and at
the south strip's edge.

The estimates above are those of the first plan. In the layout of commit
91ae04f, with copies on both sides, 2,973 nets cross the centre line in
the placed global route: 1,991 in the two client strips, 237 (the write
word) in the horizontal channel and 821 in the partition rows and the
vertical channel (Outline attempt 4, section 1).

9. Clocking
===========

The core clock enters at the west edge and is carried on a balanced trunk of
clock buffers through the west strip to the north and south strips, and
along each strip to its flops and to the two partition ``clk_core`` pins in
the middle of the partitions' pin edges. The trunk is balanced against the
partitions' insertion delay from their timing views, so that flops of both
levels see the same latency. The west copies and the core side of the
register crossing, in the west strip, take a branch of the same trunk. At
the east end of each strip the trunk turns into the column between the east
partitions and the east copies, down or up to the level of the east copy's
clock pin, so that the east copies hang on the trunk as the west ones do.

Each strip segment (the north and south strips in three columns, each copy
strip in two halves) has a tree of its own for its flops and another for
its clock gates, so that no tree branch crosses a partition. A clock gate
whose registers lie in several segments is copied once for each segment.
Every segment root and partition pin hangs on the nearest trunk buffer
behind a chain of pad buffers, whose count is set so that the flops of
every root see the latest root's latency. The few flops in the channel
between the partition rows and in the gap between their columns each take
a two-buffer branch from the nearest tree net of the right arrival. After
routing, the pads' cell types are stepped on the extracted parasitics to
restore the balance.

The clock pins of the SRAM macros, the ten in each partition and the four
copies, are clocked about 40 ps ahead of the flops that feed them (a target
of 30 to 50 ps). This eases the macros' 50 ps hold requirement and gives the
read stages (E3 to E4, and E4 to E5 at the copies) the same 40 ps, at the
cost of 40 ps in the stages that feed the macros, which have room.

Port delays are counted from the mean clock arrival at the port registers,
so the insertion delay does not enter the port budgets, but the skew among
the port registers does. ``clk_reg`` enters at the west edge and drives a
small tree in the west strip only. In shift mode both clocks run at 100 MHz
through the same trees.

10. Power and IR drop
=====================

The macro power at full rate is listed in the following table.

=====================  =====  ===========  ==========
Macro                  Count  Each (mW)    Total (mW)
=====================  =====  ===========  ==========
``fakeram_256x64``     32     4.0          128
``fakeram7_256x32``    8      2.5          20
``fakeram7_64x256``    4      4.0          16
all macros             44                  164
=====================  =====  ===========  ==========

A partition draws 37 mW in its macros. The logic power comes from the
activity of the workload run of the testbench. At about 3 W/mm2 with logic
(estimate), the cluster draws about 270 mW on 0.09 mm2.

The static drop limit of 3% per rail is shared out between the levels as
listed in the following table, since their drops add.

=========  =====  ============================================================
Level      Share  Path
=========  =====  ============================================================
partition  0.5%   from its M6 straps to its macro and cell supply pins
top        2.5%   from the bump pad footprints through M9, M8 and M7 to the
                  partitions' M6 straps and the top's own cells
=========  =====  ============================================================

In the partition the M1 and M2 rails reach the M5 straps (0.216 um wide,
a VDD and VSS pair every 5.4 um) through via stacks, and the M5 straps
reach the M6 supply pins. The SRAMs' supplies are M4 stripes 96 nm tall
across the whole macro, VDD and VSS alternating every 0.384 um; each M5
strap of a net drops onto each stripe of that net that it crosses, 3,025
crossings in a partition. The chosen via has two V4 cuts per stripe
crossing, each 216 by 24 nm (the strap's width, 34 nm apart), and a
separate M4 pad for each cut, 238 by 24 nm: the cut's height, and 11 nm
past the cut at both ends along M4, the form of the kit's VIA45. The grid
generator's own via for this crossing has one 96 nm pad over both cuts,
an even multiple of the 24 nm M4 width that rule M4.W.3 bars, and is legal
only where it merges into the SRAM stripe; a level that does not draw the
pins of the SRAMs nested in the partition judges the pad alone. The grid
script therefore replaces every M4-to-M5 via that lies on an SRAM supply
pin of its own net with this split-pad form, which keeps the cuts and
the M5 shape and is legal on its own (``make check-lone-vias-adm_bank``
runs the kit's deck on it drawn alone). The partition's static drop is
0.405% on VDD and 0.426% on VSS, against its share of 0.5%, in the
sign-off run on the layout of this change (Partition supply vias on the
SRAM stripes, section 3 in the runs records).

The top's grid is fed at the chip's bump sites, one VDD and one VSS site
every 50 um in each direction, taken as a checkerboard at 25 um centred on
the die, which gives about 36 VDD and 32 VSS sites at the planned outline
(the chip's bump map decides). Each bump is given to sign-off as points on
the M9 straps of its net under its pad footprint (16 um square until the
chip's bump cell is known), not as one point. The M8 and M9 straps are sized
from the drop map, starting from VDD and VSS pairs every 10 um placed so
that each site stands between two straps of its own net. M7 straps run on
the two free tracks between reserved ones and land on the partitions' M6
straps.

With the south row mirrored, the macro rows of both rows meet along the
horizontal channel in one band of about 94 by 384 um, which draws 148 mW of
macro power, about 4 W/mm2. The static drop is therefore checked on the top
floorplan with macro power alone before the outline is frozen. If the band
is over its share, the south row is placed unmirrored, which moves its macro
band to the south edge and its pins to the channel, so the return paths and
the crossing budget must then be recomputed.

In the client strips the rows' M2-to-M7 via stacks stand at every eighth
strap pair only, 30.7 um apart per rail, because full stacks block the
strips' horizontal layers. Each thinned stack keeps its M2-to-M3 via, and an
M3 wire along each strap column ties those vias to the column's full stacks,
so that no rail runs 30.7 um from its feed. On the layout of cb53242, with
the copies on both sides, the cluster draws 327.0 mW in the full-load
workload and drops 1.67% on VDD and 1.62% on VSS (sign-off run of that
layout; 1.70% and 1.61% on the layout of release 1.1).

11. Timing budgets
==================

11.1 Stages
-----------

Each stage has the 0.909 ns period less 27 ps of setup uncertainty, with 5%
OCV applied in sign-off, and the macros' typical-only views derated by 10%.
The estimated delays of the frozen design and of the ECO are listed in the
following table, in ps. They rest on the typical SRAM views and on wire
estimates, and are replaced by placed timing.

=====================  ===============================================  ========  ========  ======
Stage                  Longest path                                     Estimate  ECO       Budget
=====================  ===============================================  ========  ========  ======
pin to E0              client input to the port register                60        65        472
E0 to E1               owner compare, grant, drop count                 230       240       882
E1 to E2               4:1 select, route to the far bank, pin to        410       440       882
                       register
E2 to E3               choice of operation, address select, wire to     320       335       882
                       the macros, SRAM setup, 40 ps early SRAM clock
E3 to E4               SRAM access (240), wire (40), five XOR2 levels   405       430       882
                       (150), setup, less the 40 ps early clock
E4 to E5               correction and flags                             250       265       882
E5 to E6, data         partition output (110), M7 up the column,        460       490       882
                       three 2:1 selects, M6 across (350)
E3 to E4, index        index from the client strip to the copy, SRAM    400       425       882
                       setup, 40 ps early SRAM clock
E4 to E5, copy         copy access, eight 31-bit parity trees           430       455       882
E5 to E6, instruction  instruction word from the copy to its strip      300       320       882
E6 to pin              response register to the output                  90        95        517
=====================  ===============================================  ========  ========  ======

Without the E5 register beside each copy, the copy access, the parity trees
and the wire across the die would take about 770 ps in one cycle. The ECO
estimate takes 10% more wire capacitance and the larger XOR cells of
section 13. The register domain has 3,973 ps per stage and 1,973 ps inside
its ports, far more than its logic needs.

11.2 Partition ports
--------------------

The partition's own constraints split each boundary cycle between the top
and the partition as listed in the following table. The two shares and the
27 ps of uncertainty make up the period.

==============================  =========  ===========  ==========================  ==========================
Ports                           Top share  Partition    Top path (estimate)         Partition path (estimate)
                                (ps)       share (ps),
                                           after 27 ps
==============================  =========  ===========  ==========================  ==========================
``req_*`` in                    545        337          E1 register, select and     pin to E2 register, 60 ps
                                                        far route, 350 ps
``cfg_*``, ``rst_core_n`` in    455        427          west strip to the far       pin to register, 100 ps
                                                        bank, 300 ps
``rsp_*`` out                   590        292          diagonal return and         E5 register to pin,
                                                        selects, 350 ps             110 ps
``cfg_*`` out                   455        427          far bank to the west        register to pin, 100 ps
                                                        strip, 300 ps
``scan_*``                      20%        80% less     \-                          \-
                                           27 ps
==============================  =========  ===========  ==========================  ==========================

The top's share is the larger where its wires are long (requests and
returns of the far row), and the partition keeps room for its pin buffers
and for the ECO. In shift the same fractions of the 10 ns period apply.

11.3 Top ports
--------------

The top's port budgets are listed in the following table with the time left
inside.

=================================================  ============  ===========
Ports                                              Outside (ps)  Inside (ps)
=================================================  ============  ===========
``cN_req_*`` in                                    410           472
``cN_rsp_*``, ``cN_slot``, ``cN_ready`` out        365           517
``reg_*`` in and out                               2,000         1,973
``rst_core_n``, ``rst_reg_n``, ``scan_*``          20% of the    80% less
                                                   own period    27 ps
=================================================  ============  ===========

The inputs are driven by a ``BUFx4`` cell, and the outputs drive 5 fF
(clients) and 10 fF (register port). With a minimum input delay of 0, the
hold of each input path is repaired in front of its port register. The reset
pins enter only their synchronizers, where recovery and removal are timed.

12. Size estimates
==================

The flops of a partition at depth 3 are estimated in the following table.

=================================  ===========
Group                              Flops
=================================  ===========
E2 request register                9
operation flags at E3 and E4       6
E4 raw data and syndromes          576
E5 corrected row and flags         522
write buffer, 8 encoded codewords  576
staging entries, 3 x 608           1,824
staging control and counters       60
written mask                       256
scrub control and counters         120
bank registers and read data       175
reset flops                        2
total                              about 4,130
=================================  ===========

The cells of a partition at depth 3 are estimated in the following table.
Each staging entry adds about 1,300 cells.

==================================================  ============
Group                                               Cells
==================================================  ============
flops                                               4,130
ECC: 8 encoders, 8 syndrome trees and 8 correctors  5,800
write select and error injection                    1,150
staging read select                                 520
control, counters and register decode               2,000
hold buffers on SRAM inputs                         2,000
clock gates, clock buffers and repair               2,000
total                                               about 17,600
==================================================  ============

The estimate is under the requirement's 22,000 cells even at the top of the
depth range, and the design is neither padded nor cut to reach it.

The flops of the top are estimated in the following table.

=================================================  ===========
Group                                              Flops
=================================================  ===========
request tracking E0 to E5, 4 x 106                 424
E6 response registers, 4 x 779                     3,116
instruction words and parity flags at E5, 4 x 249  996
slot counters, active and shadow tables            280
drop counters                                      64
instruction write buffer and flags                 290
core side of the crossing and decode               110
core reset flops beyond the synchronizer           8
total in ``clk_core``                              about 5,290
register side in ``clk_reg``                       about 100
=================================================  ===========

The cells of the top are estimated in the following table. The repeater
count is the least certain item.

==============================================  ============
Group                                           Cells
==============================================  ============
flops                                           5,390
return select, 4 x 3 x 522 AND-OR cells         6,260
repeaters on the return and crossing buses      3,000
parity trees and write parity                   1,250
slot check, drop counters and request crossbar  800
register port, crossing and instruction writer  1,000
hold buffers, clock cells and repair            1,500
total                                           about 19,200
==============================================  ============

The whole cluster is therefore about 90,000 placed cells (estimate), against
the requirement's figure of about 106,000, which assumed 22,000 cells per
partition.

The planned size, measured on the frozen design at ``STAGING_DEPTH`` = 3,
the top of the accepted range, is listed in the following table. The
requirement's estimates of 22,000 and 18,000 cells were high, and the
design is neither padded nor cut to meet them. The locked limits' cell
ceilings (44,000 and 36,000) are twice those estimates and bound the
sign-off count only.

=========  ==================================  ==========================================
Level      Cells                               Measured on
=========  ==================================  ==========================================
adm_bank   13,642 synthesized, 16,188 routed   synthesis of the RTL of d8d9d81, routed
                                               layout of cb53242 (standard cells without
                                               taps and fill)
lihir_adm  20,359 synthesized, 43,850 routed   synthesis of the RTL of d8d9d81, routed
                                               layout of cb53242 (the routed count holds
                                               the tree, repair and hold cells)
cluster    about 109,000 routed                4 x 16,188 + 43,850
=========  ==================================  ==========================================

13. Kit-update ECO
==================

The kit update bans the half-drive two-input XOR and XNOR and every
one-third-drive AOI and OAI cell, in all three Vt libraries (R, L and SL), and
raises the wire capacitance per unit length on M1 to M7 by 10%, with the
resistance unchanged. A Python script applies both changes to a copy of the
installed kit. It marks the banned cells dont_use and scales the capacitance
in the extraction rules and in the layer RC settings. Note that the stock
layer RC gives M1 a placeholder capacitance, so the M1 change takes effect
through the extraction rules.

The frozen design maps to the whole library, small xp cells included,
because they are the area-efficient cells for the XOR trees. The count of
each banned type is taken from the first frozen netlist, so the size of the
ECO is known early.

The compound cells ``O2A1O1Ixp33`` and ``A2O1A1Ixp33`` are AOI-type cells at
one-third drive as well, and are treated as banned, so the update bans 27
cells in each Vt library (81 in all). Each banned cell is replaced as
``eco/decompose.txt`` lists it, a table that ``scripts/check_decompose.py``
proves row by row against the Liberty functions. The main cases are listed
in the following table.

=====================================  ====================================
Banned cell                            Replacement
=====================================  ====================================
``XOR2xp5``, ``XNOR2xp5``              ``XOR2x2``, ``XNOR2x2`` (the input
                                       load of xp5 on a narrower cell than
                                       x1)
``AOI21xp33``, ``AOI22xp33``           ``AOI21xp5``, ``AOI22xp5``
``OAI21xp33``, ``OAI22xp33``           ``OAI21xp5``, ``OAI22xp5``
``AOI31xp33``, ``OAI31xp33``           ``AOI31xp67``, ``OAI31xp67``
``O2A1O1Ixp33``                        ``O2A1O1Ixp5``
AOI and OAI 33, 331, 332, 333          the AO or OA twin and ``INVx1``
AOI and OAI 222, 311, 32, 321          an ``AND2x2`` or ``OR2x2`` of two
                                       inputs, then a legal AOI or OAI cell
``OAI322xp33``                         ``OR3x1`` of A1 to A3, then
                                       ``OAI221xp5``
``A2O1A1Ixp33``                        ``AO21x1``, then ``NAND2xp5`` with C
=====================================  ====================================

The ECO starts from the signed-off frozen databases of each level and keeps
the outline, pins, macros and partition ports fixed. It replaces every
banned instance by the table, proves the patched netlist equal to the frozen
one, re-times at the new capacitance, repairs timing by sizing and buffering,
places the added cells and routes incrementally. At the top, a last stage
gives the root buffer of any clock branch whose port registers the new
capacitance leaves more than 36 ps (flow timing, SS) before the port
registers' mean a slower master in the same place, because the limit on
that spread is 5% of the period. The partitions are done
first, and the top then takes their ECO abstracts and timing views. The ECO
has its own sign-off configuration with the same limits and must show no
banned cell in the netlist or the GDS at either level. The frozen design
keeps placement whitespace in the ECC slices and setup margin on the
XOR-heavy stages for this, because ``XOR2x2`` is 22% wider than ``XOR2xp5``
and the larger cells and wires add about 25 ps to those stages (section
11.1, estimate).

14. Protocol models
===================

The register transaction and the bank pipeline are model-checked in Murphi
(``make model``, outside CI). The two models are listed in the following
table, with the sizes at which requests collide and the states explored in
the run of this build.

==================  =====================================================  ==========  ========
Model               Scope                                                  States      Time
==================  =====================================================  ==========  ========
reg_transaction.m   four-phase host, register side, both crossing levels   6,923,676   87 s
                    seen late, core side, two-entry staging buffer with
                    two-word fills, core and register reset at any point
bank_pipeline.m     one bank cycle by cycle, two rows, two staging         611,244     125 s
                    entries, written mask, scrub reads in every idle
                    cycle, dropped and read again behind a write-back,
                    client reads, upsets, core reset at any cycle
==================  =====================================================  ==========  ========

Both models check ownership, data, order and deadlock. The first checks that
every access is done at most once, that read data belongs to its access or
is an abort, and that no torn row is written. The second checks that every
row holds its latest write, that a write-back never lands on newer data,
that rows drain in commit order and that every sweep completes, and also
that every idle cycle of a sweep goes to the scrubber while it has work, that
no row is decoded twice in one sweep and that every row is decoded or
written by staging in a complete sweep. Three broken copies of the scrub
rule (younger reads kept, no cancel check one edge after the read, no
restart after a write-back) each fail it.

The first model found two cases that the interface did not cover, and both
are now host rules (Lihir-ADM interface, section 1.2). A host that raised
``reg_req`` as soon as ``rst_reg_n`` rose, before the port had left reset
and sampled the request low, waited forever. The port now samples
``reg_req`` during its own reset as well, and the host lowers it during
the reset, so such an access is taken when the port leaves reset. The model checks that no access is taken twice. A fill whose word 0 was
cut by register reset before the core took it, followed by word 1 and a
commit, wrote word 0 of the earlier fill beside word 1 of the new one, so a
fill interrupted by register reset is started again at word 0. Rules that
the models needed and that the RTL follows are that the port raises the
crossing request only while it sees the acknowledge low, that the core's
"request seen low" comes from a sample taken after its release, and that
core reset does not clear the crossing's read-data register. A variant in
which the core skipped the "seen low" rule performed an access twice, and
a variant without the write-back cancel wrote scrub data over a newer
staging row; both were found and are not kept.

The models leave out the slot table, the drop counters, the instruction
buffer, the status and counter registers, row contents beyond which fill
wrote them, clock ratios, codeword-level ECC, error injection and more than
two rows of a bank.
