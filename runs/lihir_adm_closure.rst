..
   =====================================================================
   lihir_adm_closure.rst  Static drop, tree case and last setup misses
   =====================================================================

=====================================================
Closure of the top: static drop and last setup misses
=====================================================

The top's whole sign-off run on the layout of a7564bf ended SIGNOFF OPEN
on static IR drop (VSS 3.11%, 21.7 mV, against the top's 2.5%) and on the
DRC row of the nested SRAM pins. This record covers the changes that
closed the drop and the setup misses that the new layout then showed.
Every layout below was built by ``make routed-lihir_adm`` from the
committed synthesis netlist and the partition views of a7564bf, at 8
threads.

1. Static drop
==============

The drop map of the a7564bf run peaked in the north strip (x 240 to 280
um, y 229 um) and in the south strip (x 180 to 280 um), among clock
branch buffers and the copy-1 instruction-word registers. There each rail
reached an M2-to-M7 stack only at every eighth strap pair, 30.7 um apart,
because full stacks block the strips' horizontal layers. Two fixes were
tried.

============================================  ============================  =========================
Grid in the strips                            Global route                  VSS drop at sign-off
============================================  ============================  =========================
every eighth stack (a7564bf)                  0 edges short                 3.11% (21.7 mV)
every fourth stack between x 160 and 300 um   2,347 tracks over (GRT-0116)  not run
every eighth stack and M3 rail ties           0 edges short                 1.78% (11.2 mV), pass
============================================  ============================  =========================

Denser stacks where the current is overflowed global route in those
columns of both strips, as the congestion record found for stacks at
every fourth strap. The kept fix leaves the stacks as they were and keeps
each thinned stack's M2-to-M3 via; one M3 wire along each strap column
joins those vias to the column's full stacks a few rails away (400 ties,
``flow/lihir_adm/pdn.tcl``). M3 runs across the strips' horizontal
layers, so global route was unchanged. The VSS figure is from the
sign-off run of d120e53 (the whole run was stopped after its IR, LVS and
slack checks, see below); the worst VSS point then lay in partition
``u_bank1``, no longer in a strip.

2. Tree stage with a gated register in a channel
================================================

A trial placement once put a register of an instruction-word clock gate
in the vertical channel. The tree script then copied the gate there,
took the copy off the tree as a scattered sink and asked for the arrival
at its registers before their branch existed ("no rising arrival"). The
script now leaves those registers out of the target until their branch
is built and sizes the branch for their mean arrival.
``make cts-gate-case-lihir_adm`` moves ``u_imem1.g_word[2].held[19]``
into the channel of the current placement and runs the tree stage, which
passes (branch miss 18.7 ps, reported).

3. Last setup misses
====================

The new layout read setup misses at sign-off that the flow's own
extraction read smaller. Each change reran the ECO stage and everything
after it.

==========  =====================================================  ===========  ================================
Commit      ECO stage                                              Flow SS      Sign-off SS setup
==========  =====================================================  ===========  ================================
d120e53     setup repair without margin                            -8.5 ps      -12.3 ps, 4 endpoints (u_bank1
                                                                                request pins)
6e809eb     setup margin 20 ps                                     +4.9 ps      -1.6 ps, 1 endpoint (bank 2
                                                                                return to client 0)
(trial)     setup margin 35 ps                                     -11.2 ps     not run
7593f81     margin 20 ps, then sizing and Vt on the routed         +10.7 ps     see the sign-off record
            extraction with a 15 ps margin (11 nets routed again)               (runs/signoff.csv)
==========  =====================================================  ===========  ================================

A wider margin moved more cells and left worse routes. The kept stage
repairs once with 20 ps, routes, extracts the routed layout and mends the
few paths left by sizing and Vt swaps alone, which move no cell and route
only 11 nets again. The whole runs of d120e53 and 6e809eb were stopped
once their slack check had failed, so their DRC checks did not finish.
