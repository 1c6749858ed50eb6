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
                     the first ``clk_reg`` cycle after release
``reg_reset``        register reset in mid-access, a write raised in the first    S5          pass
                     ``clk_reg`` cycle after release and read back, a request
                     held high through the reset (never taken)
``both_resets``      both resets at their minimum length, staggered, over each    R7, R8      pass
                     cycle of a register transfer
``random``           random traffic and register accesses, two seeds              \-          pass
===================  ===========================================================  ==========  =======

Every run passes in the sign-off bench check of both levels. The scrub run
gives 3,414 cycles with seed 2. With the scrubber's earlier rule of one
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

Two weaknesses are known. No run makes a staging write meet a scrub
write-back on one row, so the cancelled write-back is checked only by the
bank's Murphi model. The bench checks that an access raised in the first
cycle after register reset is acknowledged within its timeout, not the edge
at which the port takes it.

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
``scrub_sweep_cycles``          longest SCRUB_LAST of all banks over the scrub run           4000      3414
==============================  ===========================================================  ========  ======

3. Other checks
===============

The project's own checks complete the bench. The scan flush
(``scripts/scan_flush.py``) shifts three patterns through every chain of a
netlist. The four-state reset check (``scripts/reset_xcheck.py``) starts the
RTL or a netlist from unknown state, applies both resets at their minimum
length and requires every control output to be known afterwards. The
Murphi models of ``model/`` check the register transaction and the bank
pipeline (specification, section 14). Coverage and mutants are not run
while the bench fails.
