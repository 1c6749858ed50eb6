..
   =====================================================================
   verification.rst  Lihir-ADM test plan and status
   =====================================================================

==========================
Lihir-ADM verification
==========================

The cluster is verified at the top by one self-checking testbench
(``tb/lihir_adm_tb.sv``), written from the interface specification. It
tests the four partitions in place. Every response, every held output
field and every register read is compared with a reference model of the
cluster (``model/lihir_adm_model.sv``) in every cycle, and ``cN_ready`` and
``cN_slot`` are checked in every cycle too. Each run has a watchdog and ends
with ``BENCH PASS`` or ``BENCH FAIL``. The sign-off command runs the bench
in the simulator on the RTL of both levels.

1. Runs
=======

The runs of the bench are listed in the following table, with the review
findings that each covers (Lihir-ADM design review) and its status in the
sign-off bench check of the commit that carries this table.

===================  ===========================================================  ==========  =======
Run                  Checks                                                       Findings    Status
===================  ===========================================================  ==========  =======
``workload``         every client requests every cycle at the bank it owns;       \-          pass
                     throughput and latency figures; activity for power
``scrub``            90% load, single and double errors injected, 256-row         R6, S3      pass
                     clears in mid-sweep and late in a sweep; sweep figure
``ecc``              single errors in data and check bits of each codeword,       \-          pass
                     double errors, flags and returned data
``drops``            requests to banks not owned in their slot; drop counters     \-          pass
``slot``             four table swaps under full load, every response and drop    R5          pass
                     accounted for
``staging``          range fills, overflow in mid-fill, out-of-order words,       R4          pass
                     refused commits, reads of rows with a write queued
``instr``            a write with one copy pending, parts refused, broken and     R4, S1      pass
                     incomplete fills, parity injection
``core_reset``       core reset in mid-traffic and mid-access, a client request   R7, R8      pass
                     in the first cycle of ``cN_ready`` and a register write in
                     the first ``clk_reg`` cycle after release; eight core
                     resets that meet a pending instruction write
``reg_reset``        register reset in mid-access, a write raised in the first    S5          pass
                     ``clk_reg`` cycle after release and read back, a request
                     held high through the reset (never taken)
``both_resets``      both resets at their minimum length, staggered, over each    R7, R8      pass
                     cycle of a register transfer
``random``           random traffic and register accesses, two seeds              \-          pass
===================  ===========================================================  ==========  =======

The ``core_reset`` run ends with eight cases of a core reset that meets a
pending instruction write (one, two or all four clients busy, the 16-cycle
reset 200 cycles after the write or 0 to 5 ``clk_reg`` cycles after its
acknowledge), and requires that nothing is pending afterwards and that
every client reads the new word. ``make bench-instr-reset-selftest`` runs
it on the RTL before the mend of the instruction copies
(``tests/cases/instr_reset_old_rtl.patch``) and requires it to fail, which
it does at client 0's read of index 5.

Every run passes in the sign-off bench check of both levels. The scrub run
gives 3,330 cycles with seed 2. With the scrubber's earlier rule of one
read in flight it gave 4,031, over the target, and over 20 seeds of the run
the rule now in the RTL gave 3,249 to 3,771 cycles (3,108 to 3,810 over 60
seeds), the heaviest sweep having 60 rows written back. The register reset
run raises a write in the first ``clk_reg`` cycle after ``rst_reg_n`` rises
after each of its 14 resets (3 of them 3 to 5 cycles later, to meet the port
as it leaves reset) and reads it back. The earlier failures of the other
runs were faults of the bench and the model, none of the RTL. The model
learns of a register write at its request, with the latest acknowledge that
the timeout allows, because the write can take effect in the core before
its acknowledge. In the register reset run a write is applied only when its
outcome is known, because there a write cut before the core took it must
not count.

The scrub run ends with a staging write that meets a scrub read on one row
in every bank (in the decode cycle of the read, in the cycle after it, and
on a row ahead of a write-back), and checks that each row keeps the staging
data and that SCRUB_CORRECTED counts only the rows written back. Scratch
copies of the RTL without either cancel check fail it. The bench drives the
design's inputs through module-level copies that a bench event updates,
because a write to a pin from a task of the bench's class did not wake the
design's combinational logic in the simulator, so a flop behind an
``assign`` sampled a stale input (seen in the mutant check's reading of the
RTL, where every next state is an ``assign``).

Every run also checks that each client output and each register-port
output changes only in the time step of a rising edge of its own clock.
The other checks sample at the falling edge, so a register that loaded on
the falling edge looked the same to them. Scratch copies of the RTL with
the clock inverted at a response register's clock gate fail this check in
every run, and so does a register port whose outputs lag by 1 ns.

The same rule is applied to every clock gate by an own check outside the
sign-off bench (``make gate-edge-check``). A checker
(``tests/cases/gate_edge_check.sv``) is bound to each ICG cell of the kit and
fails the run when a gated clock rises in any time step other than that of
a rising ``clk_core`` edge. The target builds the top bench with the
checker and runs its staging and workload runs, which reach all 68 gates
of the top and all 240 of the partitions in RTL. A run that reaches no gate
fails. Scratch copies of the RTL with the clock inverted at every
``clock_gate``, or at the staging word gates alone, fail the staging run on
the checker's message (``make gate-edge-check-selftest``). The check does
not cover netlists, because the sign-off gate-level runs inline every cell
and leave nothing to bind to. It cannot see a gate whose enable never rises
in a run or a gated clock stuck high or low.

The checker cannot stay in the sign-off bench, because the sign-off
command's design check counts each ``bind`` as a place where the bench
reaches inside the design. A trial run of the sign-off mutant check with
the checker in the bench caught 30 of 30 mutants at the top, but that bench
failed the design check. The sign-off draw therefore still counts the
staging word mutant of section 3 as a survivor.

Two weaknesses are known. The bench checks that an access raised in the
first cycle after register reset is acknowledged within its timeout, not the
edge at which the port takes it. A staging word's clock gate with its clock
inverted is not seen by the sign-off bench (a mutant of the sign-off draw
survives), because the word takes its value half a cycle early and is read
only after its commit. The gate edge check above fails on it. The bench also
fails when the simulator starts every register from X or from
random values (it stops at a bank's staging drain), which is not yet
explained.

2. Figures
==========

The workload run prints three figures, measured as follows.

==============================  ===========================================================  ========  ======
Figure                          Measurement                                                  Target    Seen
==============================  ===========================================================  ========  ======
``response_bits_per_cycle``     760 bits (data and instruction) for each valid response,     3040      3040
                                over the cycles of the full-load window
``latency_cycles``              cycles from the edge where a request is sampled to the edge  7         7
                                where its response is sampled, the same for every client
``scrub_sweep_cycles``          longest SCRUB_LAST of all banks over the scrub run           4000      3330
==============================  ===========================================================  ========  ======

3. Other checks
===============

The project's own checks complete the bench. The scan flush
(``scripts/scan_flush.py``) shifts three patterns through every chain of a
netlist. The four-state reset check (``scripts/reset_xcheck.py``) starts the
RTL or a netlist from unknown state, applies both resets at their minimum
length and requires every control output to be known afterwards. The
Murphi models of ``model/`` check the register transaction and the bank
pipeline (specification, section 14).

The sign-off command's coverage and mutant checks run the same twelve runs
on the RTL of each level. Their
results are listed below: at the top, from the sign-off's function checks
of both forms on the files of commit 2227d83; in the partition, from the
``make signoff`` run of commit cb53242.

==========  =================  ================  ===================  ==================
Level       Lines              Branches          Mutants caught       Control mutants
==========  =================  ================  ===================  ==================
lihir_adm   99.66% (587/589)   99.59% (243/244)  29 of 30 (bar 26)    20 of 20 (bar 14)
adm_bank    100% (227/227)     100% (105/105)    29 of 30 (bar 26)    20 of 20 (bar 14)
==========  =================  ================  ===================  ==================

Each survivor of the first draw got a sharper test (the scrub counters
read exactly after a known number of errors and cleared with the rows
clean, scrub enable 0 stopping a sweep, the staging fault sequence on all
four banks, a sweep interval with bit 3 set). Two survivors remain within
the bars. At the top, a staging word register clocked on the inverted edge
captures the same data half a cycle early, and nothing reads an entry while
it is filled, so no output shows it (reasoned, not proved). In the
partition, bit 15 of the SCRUB_CORRECTED increment stuck at 0 shows only
after 32,768 write-backs. The uncovered line at the top is the default arm
of the register port's state machine, which no state reaches.
