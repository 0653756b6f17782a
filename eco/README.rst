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
``rtl/isq_issue_core``  two 3-bit wait counters, two favour flags, and the mask
                        on each head's eligibility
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
routing, and the GDS.
The new flops join one scan chain behind the nearest scan flop of the
register tree, and each takes the scan-enable net of the nearest base scan
flop whose enable is a buffered copy of ``scan_en`` (before commit
``ebebb31`` all took the chain link's net, and in run R24 the wait counters'
enable pins, about 70 um from it, were over the slew limit).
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

Hand-made mutants of the guard were run against the patched bench. The
directed run stops on each of these: the guard left out of eligibility
(the base behaviour), favour after seven waits, a ready head always seen, the
mask applied to the wrong thread, issues not clearing the count, the flush
input taken for the wrong thread, and a flush of either thread clearing both
counts. Two survive: the counters and the favour flags without their reset.
No head is eligible in the first cycles after a core reset, so the first
edge out of reset clears both anyway. That is argued, not proved.

Results
-------

These ran on the patch as committed, against the committed RTL and bench:

========================================================  ==============================================
run                                                       result
========================================================  ==============================================
``signoff run signoff/menhaden_isq_eco.toml``             PASS: lock, design, bench (12 runs), coverage,
``--only lock,design,bench,coverage,mutants``             mutants
bench figures, ECO revision                               dispatch 4.000, issue 6.000, contention latency
                                                          8, pair and chain dispatch 4.000
coverage, ECO revision                                    lines 782 of 782, branches 247 of 247
mutants, ECO revision                                     30 of 30 caught, 19 of 20 in control logic; the
                                                          survivor is the write-stage ROB register's
                                                          live-group condition in ``isq_steer.v``, which
                                                          the base revision shares
``signoff run signoff/menhaden_isq.toml --only bench``    PASS, 12 runs, same figures
guard cases                                               12 favoured cycles in the ``directed`` run, 1 in
                                                          ``core_reset``, ``apb_reset`` and ``sweep``, none
                                                          in the other runs
========================================================  ==============================================

None of signoff's drawn mutants fell in the guard's lines. Gate-level
simulation, equivalence, timing and every layout check of the revision were
not run, because the ECO's netlist and database do not exist yet.
