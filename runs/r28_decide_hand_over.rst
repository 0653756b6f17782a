R28: the decide thread's hand-over, rebuilt from an empty build folder
======================================================================

A head group that waited for a bank row or for free FIFOs kept the decide
stage on its own thread for as long as it waited, because the only way past
the older head group was the cap-blocked pass-over. The other thread's
micro-ops then waited for the whole miss (107 cycles in the case with a
wakeup 100 cycles late). Commit ``19f9182`` lets the decide stage try the
other thread's head group in the cycle after a group with live micro-ops is
not admitted while the sequence guard is inactive, unless that thread is
cap-blocked (the specification, *Dispatch*, **Decide thread**). The added
terms come from the decide group's live bits and the guard, and they enter
only the outcome in which the group is not admitted, so the late admission
still selects at the end.

The routed base of release 1.2 was not on this machine, so the change was
not made as an ECO on it. Run R28 rebuilt everything instead:
``make -j3 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on a
clone of commit ``19f9182`` into an empty build folder, started at 22:50.
While the base was in global routing (01:45) the clone was fast-forwarded to
commit ``1bcacf5``, and ``make eco-synth`` was run in it by hand, so that:

- sign-off of both revisions reads ``1bcacf5``'s bench and model (the
  hand-over in the model, the ``decide_thread`` run), configuration and
  pending list;
- the ECO stage patches in ``1bcacf5``'s guard, whose issued flags come
  from the per-port issue flags.

The commits between the two change no input of any base stage after
synthesis (``git diff 19f9182 1bcacf5`` lists nothing under ``rtl/``,
``flow/``, ``constraints/``, ``scripts/`` or ``models/``), and each stage
reruns only when the hash of its inputs changes, so ``make signoff`` at
``1bcacf5`` builds the same stages. The run was not repeated from that
commit in one invocation.

Decide stage, before and after
------------------------------

The old and new RTL were synthesized by the flow on the same machine
(commit ``60c9dce`` in a build folder of its own, and R28's synthesis), and
timed at SS with OpenSTA on the netlists alone, without wires, for the
decide stage's registers and the steering lookups that its choice feeds.
The worst slack of each group, in ps:

=================================  ==========  ==========
endpoint group                     60c9dce     19f9182
=================================  ==========  ==========
``u_dispatch.decide_entry``        263.6       201.6
``u_dispatch.group_thread``        267.3       219.3
``u_dispatch.live_entry``          179.9       113.7
``u_dispatch.source1_entry``       152.4       103.7
``u_dispatch.writes_entry``        179.6       113.0
``u_dispatch.entry_valid``         288.0       216.9
``u_dispatch.stall``               332.4       267.4
``u_dispatch.order``               369.1       402.4
``u_steer.entry_lookup1``          16.1        49.9
``u_steer.head_index1``            27.6        63.6
``u_steer.match_thread``           95.4        142.6
=================================  ==========  ==========

The choice of the next decide entry lost 50 to 66 ps at synthesis, since
the hand-over's select follows the cap-blocked terms, which settle late.
The steering lookups that start at the entry copies gained 34 to 47 ps,
which is synthesis's own variation; they are not on the new logic. The
netlist has 101,788 cells against 101,502 at ``60c9dce``.

Base stages
-----------

The base's stages, with each stage's own reports (SS for setup, both
corners for hold, the flow's parasitics for the stage; the post-route
figures are on extracted wires with ``scan_en`` left open, so they include
shift paths):

================================  ==========================================
stage (minutes)                   R28
================================  ==========================================
synthesis and global placement    101,788 cells, 8 macros
(4)
placement (61)                    WNS -258.59 ps, TNS -110.4 ns, hold
                                  +2.23 ps, 16,271 um2
clock trees (14)                  WNS -280.22 ps, hold -33.17 ps, 16,873
                                  um2
global routing (114, with         overflow 0 on M2 to M7; WNS -377.92 ps,
repair)                           1,322 slew pins before repair; after it
                                  -324.40 ps, TNS -170.9 ns, 54 slew pins,
                                  16,987 um2
detailed routing (47)             80,303, 23,610, 21,505, 1,147, 99, 64,
                                  30, 22, 22, 0 violations by iteration
extracted before repair           setup -357.89 ps, TNS -227.2 ns, hold
                                  -58.70 ps, 1,185 slew pins
post-route round 1 (22)           routing 15,794, 836, 451, 10, 1, 1, 0,
                                  with no stop on pin access; setup
                                  -356.92 ps, hold -81.92 ps, 58 slew pins
post-route round 2 (23)           routing 4,021, 321, 218, 9, 0; setup
                                  -373.32 ps, hold -1.84 ps, 48 slew pins
electrical fix (20)               routing 1,327, 67, 20, 1, 1, 0; setup
                                  -373.18 ps, hold -1.75 ps, 6 slew pins,
                                  0 capacitance pins
GDS and views (7)                 written
================================  ==========================================

Global routing took 114 minutes against R24's 34: its repair ran about
3,900 moves on 1,652 violating endpoints. Other work shared the machine in
that hour (the CI run of ``5a53ebd`` and benches), which slows a run but
does not change its result at a fixed thread count.

The hold figure after the electrical fix is a scan link,
``u_steer.fifo1[23]`` to ``g_fifo[10].u_fifo.body[156]/SI`` through a hold
buffer at FF (-1.75 ps), which sign-off times in shift mode. The six slew
pins are inputs of ``u_steer`` gates, the worst ``u_steer._44092_/B`` at
329.4 ps against 320 ps at SS on the flow's extraction (OpenROAD, route.odb
and route.spef read with the functional constraints).

ECO stage
---------

The run's ECO stage stopped in its patch step:

::

  eco_diff: 12 of 12 change nets built by extending their first gates with a mask
  eco_diff: added 28 cells for the change nets, 0 of them by resubstitution, reused 24 base nets, moved 0 loads
  eco_diff: added 12 flops and 62 cells for their inputs, 4 of them by resubstitution, reusing 42 base nets
  Error: eco.tcl, 506 input port net flush_valid has 0 port buffers

The post-route hold repair had put a hold buffer between ``flush_valid``
and its port buffer (``hold21498``), and another on ``flush_thread``, so
the patch found no port buffer on the ports' own nets. Commit ``1351f80``
lets the patch step follow such hold buffers to the net that holds the port
buffer. The logic difference itself, on this base, adds 90 gates and 12
flops (R27: 128 and 12 on R25's base), with the issued flags from the
per-port issue flags.

The ECO stage was started again at ``1351f80`` on R28's routed base, in a
build folder of its own at ten threads (run R29). R28's base sign-off was
still running when this part of the record was written.
