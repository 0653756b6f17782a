Starvation guard ECO
====================

The ECO revision of MENHADEN-ISQ adds the starvation guard to the select. A
thread that holds a ready head and issues nothing for eight cycles in a row
is favoured in the next cycle, and the other thread's heads are held off
every port for that cycle. The rule is in the specification, section
*Starvation guard (ECO revision)*, and what you see at the ports is in the
interface guide under the same title. No port or register changes.

The frozen RTL and bench stay as they are, so that ``make`` still rebuilds
the base database. The revision's changes are one patch,
``starvation_guard.patch``, against the committed files:

======================  ======================================================
file                    change
======================  ======================================================
``rtl/isq_issue_core``  the guard's twelve flops (two 3-bit wait counters and,
                        for each thread, the held, issued and favour-due
                        bits), the favour, and the mask on each head's
                        eligibility
``rtl/menhaden_isq``    the flush, as presented and as applied, into the issue
                        core
``tb/isq_model``        waits, favour and the held-off thread, cycle by cycle
``tb/menhaden_isq_tb``  the guard cases below
======================  ======================================================

Building the revision
---------------------

``make eco-src`` copies ``rtl/`` and ``tb/`` to
``build/menhaden_isq_eco/src`` and applies the patch there with fuzz 0. A
hunk whose context has changed fails the target, and you then rebase the
patch on the committed files. The copy is remade whenever the content of the
patch or of a copied file changes.

``design.json`` in this folder describes the revision. Its files point at the
patched copy, so run ``make eco-src`` before sign-off:

::

  make eco-src
  signoff run signoff/menhaden_isq_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco

``signoff/menhaden_isq_eco.toml`` takes the same locked limits as the base
revision. Its ``[frozen]`` table starts from the routed base database and
keeps the ports, clock tree, placement, pins and outline, except for the
guard's flops and the ECO's own cells.

``make eco ECO_BASE_DIR=<base build folder>`` builds the revision's database
on the routed base: the patched RTL through the flow's own synthesis, its
logic difference copied into the base (``flow/eco_diff.py``), the new cells
placed with every base cell locked, repair of slew and capacitance on the
ECO's own nets (every other net marked do-not-touch for it), incremental
routing, the electrical fix from the timer's list on the extracted wires of
the nets that touch a cell the base does not have (base cells are not
resized), a hold touch-up, and the GDS.
The new flops join one scan chain behind the nearest scan flop of the
register tree, and each takes the scan-enable net of the nearest base scan
flop whose enable is a buffered copy of ``scan_en`` (before commit
``ebebb31`` all took the chain link's net, and in run R24 the wait counters'
enable pins, about 70 um from it, were over the slew limit).
The logic difference builds the favour first, which the RTL keeps as a net,
so that every head's mask reads it and every head's first eligibility gate
takes the mask as one more input. In run R26, without that, the first
head's mask found no favour to read, and its eligibility was copied as a new
cone that lengthened the loop. A new register's input cone reuses no base
net more than two gates deeper than the ECO's own net, because in R26 the
thread-1 issued flag was built from the issue count adder's outputs, which
agreed on the random patterns but not in the equivalence check. The cone is
also copied gate by gate, with no resubstitution. With the issued flags taken
from the per-port issue flags, resubstitution built the thread-0 flag as an
OR of three adder nets within the depth limit, and a SAT check of the flag's
next state found it wrong.
``make eco-count`` counts added, moved and resized cells against the base.
The nets of every base cell within 1 um of a new or widened cell are routed
again with the changed nets, because such pins lost their access points
next to new cells on the R14 base. ``make signoff`` builds the revision and
its hand-off views after the base and signs both off.

On the routed base of run R14 the patch step added 80 gates and 8 flops and
widened 18 gates, 9 of them moved; its detailed routing and the revision's
sign-off have not finished. Run again on that base with commit ``60c8136``,
the patch step took 397 s at one thread, found 1,213 base cells next to a
new or widened cell, and destroyed the wires of 2,668 nets for rerouting;
one new cell was legalized 99.6 um from the median of its neighbours.

To change the patch, edit a copy of the committed files and write the
unified diff with ``a/`` and ``b/`` labels, one file after another.

Bench cases
-----------

The patched bench keeps every run of the base revision and adds the guard
cases to three of them. Offsets count from the cycle in which the older
chains' first micro-ops are on the issue bus, and each case checks every
micro-op's issue cycle and the model's count of favoured cycles.

==============  ==============================================================  ============
run             case                                                            favoured at
==============  ==============================================================  ============
``directed``    thread 0, two held heads on ALU port 0, chains on ports 0 and   8 and 17
                5: the older head first, the younger after eight more waits
``directed``    thread 1 on address port 5                                      8
``directed``    flush of the held thread applied at offset 4 (DR-06)            13
``directed``    flush of the other thread applied at offset 4                   8
``directed``    flush of the held thread applied at offset 8, head kept         17
``directed``    flush of the held thread at offset 8, head removed (DR-06)      none
``directed``    both threads hold a head behind the other's chain               none
``directed``    six rounds of one thread's backlog on every ALU port against    by the model
                random ALU traffic and flushes of the other thread
``core_reset``  ``rst_n`` closes the cycle at offset 4, then at offset 8, the   8 after the
                favoured cycle, then a case in the first cycles after it        reset
``apb_reset``   ``presetn`` low through the favoured cycle                      8
==============  ==============================================================  ============

The guard also has a unit testbench, ``tests/guard_unit/run.sh``. It
drives the patched issue core at 4 FIFOs with free ready bits and grants
(forced), checks ``favour`` and ``waited`` every cycle against a reference
written from the rule (the last eight cycles' waits), and runs directed
flushes and resets at offsets -1 to 12 for either thread, then 200,000
random cycles with resets, for seeds 1 to 3. Unlike the full design, it lets
heads be ready in the first cycle after a reset.

Hand-made mutants of the guard are in ``tests/guard_mutants/run.sh``. It
builds each mutant once, runs the unit testbench (100,000 random cycles a
seed) and the bench's ``directed``, ``core_reset`` and ``apb_reset``, and
fails unless every mutant is caught. You run it after ``make eco-src``;
``--self-test`` runs a mutant that changes nothing, which must survive, and
names given as arguments run those mutants alone.

======================================================  =====================  ==========
mutant                                                  bench                  unit
======================================================  =====================  ==========
the guard left out of eligibility (the base behaviour)  fails ``directed``     passes
the mask applied to the wrong thread                    fails ``directed``     passes
the favour taken without the issued term                fails ``directed``     fails
a wait counted without the issued term                  fails ``directed``     fails
favour after seven waits (thread 0)                     fails ``directed``     fails
favour after nine waits (thread 1)                      fails ``directed``     fails
a count that holds instead of clearing                  fails ``directed``     fails
thread 0's issues taken from thread 1's issue flags     fails ``directed``     fails
the held term without the applied flush (thread 0)      fails ``directed``     fails
an applied flush of either thread clearing both         fails ``directed``     fails
the due term without the presented flush                fails ``directed``     fails
the due term without the held term (thread 1)           passes                 fails
the held term from ``head_eligible`` (after the mask)   passes                 fails
``favour_due`` without its reset                        passes                 fails
``held_q`` and ``issued_q`` without their reset         passes                 fails
the counters without their reset                        passes                 passes
======================================================  =====================  ==========

The unit testbench forces the grant, so it cannot see the mask, and the
bench never has a ready head in the first cycle after a reset, so it cannot
see the reset mutants. Together they catch 15 of 16, and the script fails on
the one survivor. The counters are read only through ``count_now``, which is
0 whenever ``waited`` is, and ``held_q`` is 0 in the first cycle after every
reset cycle, so the counters' reset value is never read. That is argued from
the RTL, not proved, and the survivor stays listed as a miss.

Results
-------

These ran on the patch with the bench and model of the decide thread's
hand-over (the patch's bench hunks carried onto that bench), against the
committed RTL and bench, with the sign-off output in a folder of its own:

========================================================  ==============================================
run                                                       result
========================================================  ==============================================
``signoff run signoff/menhaden_isq_eco.toml``             PASS: lock, design, bench (12 runs), coverage,
``--only lock,design,bench,coverage,mutants``             mutants
bench figures, ECO revision                               dispatch 4.000, issue 6.000, contention latency
                                                          9, pair and chain dispatch 4.000
coverage, ECO revision                                    lines 817 of 817, branches 246 of 246
mutants, ECO revision                                     30 of 30 caught, 19 of 20 in control logic; the
                                                          survivor is the write-stage ROB register's
                                                          live-group condition in ``isq_steer.v``, which
                                                          the base revision shares
guard cases                                               7 favoured cycles in the ``directed`` run, 1 in
                                                          ``core_reset``, ``apb_reset`` and ``sweep``, none
                                                          in the other runs
``tests/guard_unit/run.sh``                               PASS, seeds 1 to 3, 203,585 cycles each, no
                                                          mismatch
``tests/guard_mutants/run.sh``                            FAIL: 15 of 16 caught, the counters without
                                                          their reset survive
========================================================  ==============================================

None of signoff's drawn mutants fell in the guard's lines. The revision's
layout, timing and sign-off are in the run records.
