R24 release candidate: routing once in a session
================================================

Run R24 is ``make -j3 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
on a clone of commit ``4521c93`` into an empty build folder, started at
16:46 and ended at 22:56 (6 hours 10 minutes), with every stage, both
revisions, both sign-offs and every check of the project's own in that one
invocation. Its make ends with ``make signoff: a check failed`` because
both sign-off verdicts are SIGNOFF FAIL (below); every project check
passed. ``runs/signoff.csv`` is written by its ``--record``.

Its commit carries three changes since run R23 (commits ``a0b57fb``
and ``4521c93``): repair on the global routes is on
(``GLOBAL_ROUTE_REPAIR=1``), the electrical fix starts the incremental
global route before its first change, and detailed routing runs once in a
session, with what it leaves routed again by passes in sessions of their
own (``flow/detail_pass.tcl``). The commits after ``4521c93`` on the main
line change comments, documents, the probe script below,
``signoff/pending`` and the ECO's frozen list, not the flow.
Figures are read from the run's stage reports and logs, which are not
committed; the sign-off lines are quoted from its make log.

Why routing runs once in a session
----------------------------------

In runs R22 and R23 the first post-route round's reroute held at 14,664
and 14,190 violations, the later iterations taking no time. In R23 a pass
that destroyed the wires of all 108,271 signal nets and routed the block
again in the same session came back to exactly 14,190, and so did three
passes on the nets at the violations; the second round, in a session of
its own on the database that the first had written, started from 2,474
violations and reached 0. The router keeps its own copy of the design from
its first call in a session and, on a later call, updates that copy
instead of reading the database again (read in the router's source,
``TritonRoute::initDesign``). That wires destroyed in the database between
the calls then stay in its copy is inferred from the counts above; it was
not traced in the router.

Since ``4521c93``, ``reroute_in_detail`` (``flow/incremental_route.tcl``)
calls the router once and stops the stage with an error on a second call in
the same session. What the call leaves (the net of a pin without access
when the router stops on DRT-1231, the nets at the violations it ends with,
or nets that took antenna diodes) goes to a pending list; the stage writes
its database and the Makefile runs ``flow/detail_pass.tcl`` in a new session
for each pass, at most ``DETAIL_PASSES`` (4) after each stage, which
destroys the listed nets' wires, routes once, and extracts when nothing is
pending.

Base revision
-------------

================================  ==========================================
stage                             R24 (R23)
================================  ==========================================
placement (62 min)                WNS -255.63 ps, TNS -145.3 ns, 16,213 um2
                                  (the same, byte for byte in its figures)
clock trees (13 min)              WNS -246.49 ps, hold -20.63 ps, 16,822 um2
                                  (the same)
global routing (34 min, with      overflow 0 on M2 to M7; WNS -321.82 ps,
repair)                           2,237 slew pins before repair; after it
                                  -301.71 ps, TNS -202.2 ns, 36 slew pins,
                                  16,912 um2 (255 + 274 buffers, 1,251
                                  cells resized)
detailed routing (45 min)         78,220, 22,264, 20,682, 1,251, 102, 6, 1,
                                  1, 0 violations by iteration
extracted before repair           setup -355.17 ps, TNS -256.2 ns, hold
                                  -26.69 ps, 1,853 slew pins (R23: -363.15
                                  ps, -345.4 ns, -27.23 ps, 4,560)
post-route round 1 (43 min)       23 clock drivers widened; 444 buffers in
                                  277 nets, 66 resized; the first routing
                                  stopped on pin access (DRT-1231,
                                  g_fifo[5].u_fifo.body[237]/SE); pass 1
                                  stopped on another
                                  (u_payload.g_bank[2].owner_rob[0][47]/SE);
                                  pass 2 went 12,492, 865 and stopped on a
                                  third (g_fifo[2].u_fifo.body[125]/D);
                                  pass 3 went 12,492, 871, 590, 50, 1, 1, 0
after round 1                     setup -362.51 ps, hold -28.37 ps, 2 slew
                                  pins
post-route round 2 (19 min)       10 slew buffers, 918 hold buffers (960
                                  endpoints); routing 1,737, 241, 196, 7, 0
                                  in its own session, no pass
after round 2                     setup -362.65 ps, hold +4.79 ps, 1 slew
                                  pin
electrical fix (16 min)           1 repeater (``_17252_``), routing 98, 6,
                                  5, 0; setup -362.58 ps, hold +4.83 ps, 0
                                  slew and 0 capacitance pins
================================  ==========================================

The three pins on which the router stopped are the ones of earlier runs
(R18: ``g_fifo[2].u_fifo.body[125]/D``; R19:
``g_fifo[5].u_fifo.body[237]/SE``; R22:
``u_payload.g_bank[2].owner_rob[0][47]/SE``). (Corrected after the run:
this record said that all three sit beside cells that the round added; the
probe ``runs/r25_pin_access_probe.tcl`` on this run's ``detail_route.odb``
and ``route_1.odb`` found the same cells within 1 um of each pin before
and after the round, and the same nets on the pins.) Each stop costs a pass of 9 to 15 minutes, since the router
drops the work of the session in which it stops.

The stall of R22 and R23 did not come back: each pass in a session of its
own went down to 0. The round's own routing (the first call) stopped on pin
access in its first iteration, so this run does not show whether the
first call alone would have stalled.

Probe: guides of a buffer inserted before the incremental route
---------------------------------------------------------------

Commit ``a0b57fb`` moved the electrical fix's start of the incremental
global route before its changes, on the guess that R23's open net
(``slew_fix_net_120842``) had no guides. ``runs/r24_guides_probe.tcl`` on
R24's ``global_route.odb`` (two threads) splits the loads of one net
(``_00002_``, 7 loads) behind a new buffer and runs the reroute's guide
check (``check_guides``)::

  PROBE_ORDER=before:  _00002_: 23 guides; probe_net19995: 12 guides; check_guides passed
  PROBE_ORDER=after:   _00002_: 23 guides; probe_net19995: 12 guides; check_guides passed
  PROBE_ORDER=cleared: probe_net19995: 0 guides;
                       check_guides stopped: 1 changed nets have no global-route guides: probe_net19995

So the order was not the cause of R23's open net; the change is kept, for
the same order as the other steps. The cleared case is the guide check's
bad input, on which it stops as it must. The open net's cause is not
found; the second routing in one session, which the flow no longer makes,
is the suspect. R24's electrical fix added one repeater, and the sign-off
routing, LVS and parasitics checks pass.

Base sign-off
-------------

``signoff run signoff/menhaden_isq.toml -j 4 --record`` (make log)::

  SIGNOFF FAIL menhaden_isq (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail pending/* (clocks)      nothing fails under the pending row menhaden_isq:clocks: remove the row
  fail pending/* (electrical)  nothing fails under the pending row menhaden_isq:electrical: remove the row
  fail setup/func/SS: -0.36378 ns, disp_src1_arch[0] to u_steer.fifo1[7]$_SDFF_PN0_/D; 1714 of 21492 endpoints miss, by 266 ns in all
  fail setup/func/TT: -0.17167 ns;  fail setup/func/FF: -0.069429 ns (the same path)
  pass hold/func/FF: 0.004833 ns;  slew/func/TT (clock): 51.755 ps (at most 60), 0 of 10469 pins over
  pass slew/func/SS: 0 pins over, worst rebuffer19568/A 0.3109 ns (at most 0.32); capacitance 0 pins over
  pass ir drop/VDD 2.5586 %, drop/VSS 1.7799 % (at most 3), at u_payload.g_bank[2].u_copy_a.u_macro
  pass power total 84.55 mW (workload, func, TT); routing, drc (258 rules), lvs (0 of 109542 nets open, 0 shorts)
  pass gatesim 24 of 24, mutants, bench 16 of 16, coverage, equiv, rtl, crossings

Every clock and electrical item passes: the clock slew at TT is 51.8 ps
(release 1.1: 23 pins over 60 ps, 99.4 ps), with the 12 um leaves and the
widening of 23 clock drivers, and no pin is over the slew or capacitance
limit at any corner in either mode (1.1: 41 and 1 at SS). Those two items
fail only because ``signoff/pending`` still listed them when the run
started; the rows are removed after this run, so that the base's one open
item is setup. Setup at SS is -363.8 ps, 129.6 ps better than release 1.1
(-493.4 ps), and the open net of R23 is gone: routing, LVS and parasitics
pass.

ECO revision
------------

ECO stage on R24's base: routing 47,133, 8,327 and a stop on pin access
(``g_fifo[5].u_fifo.body[324]/SE``), then one pass in a session of its own
to 0; before its repair setup -969.3 ps, 29 slew and 1 capacitance pins;
after it -735.3 ps (R21: -873.8 ps), hold +4.16 ps, 6 slew and 0
capacitance pins; the hold step found no endpoint under 0 ps and changed
nothing.

``signoff run signoff/menhaden_isq_eco.toml -j 4 --record`` (make log)::

  SIGNOFF FAIL menhaden_isq_eco (not signed off): 25 passed; failed: frozen, clocks; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
  fail pending/* (clocks)  nothing fails under the pending row menhaden_isq_eco:clocks: remove the row
  fail setup/func/SS: -0.73534 ns, u_steer.fifo_thread[3]$_SDFFE_PN0P_/QN to u_issue.favour[0]$_SDFF_PN0_/D; 2508 of 21508 endpoints miss, by 546.2 ns in all
  fail setup/func/TT: -0.24871 ns (the same path);  fail setup/func/FF: -0.072714 ns, disp_src1_arch[0] to u_steer.fifo1[7]
  fail slew/func/SS: 6 pins over; worst u_issue.wait_count1[0]$_SDFF_PN0_/SE 0.3338 ns (at most 0.32)
  pass hold (+4.164 ps at FF), clock slew 51.686 ps, ir 2.5587 % and 1.7799 %, power 84.69 mW, routing, drc, lvs
  pass goals: cells_added 168 (at most 250), cells_moved 8 (at most 250)

Besides the frozen list above, the ECO fails only on its stale clock row
(every clock item passes; the row is removed after the run). Its open items
are setup through the favour path (-735.3 ps at SS; release 1.1: -873.8 ps)
and six scan-enable pins of the guard's new flops over the slew limit,
whose net the ECO's repair leaves alone since it marks every net but the
ECO's own do-not-touch.

The project's own checks (make log, after both sign-offs)
----------------------------------------------------------

====================================  =========================================
check                                 R24
====================================  =========================================
floorplan and pins (both revisions)   pass; floorplan utilization 48.13%
SLVT share                            13.66% of 109,123 cells (at most 28%)
clock report (base, SS)               every register 411.2 / 450.4 / 487.7 ps
                                      (min / mean / max); entry-gate
                                      registers 433.9 / 451.8 / 487.7; select
                                      loop's head ready flops 439.4 / 448.3 /
                                      458.6; macro clock pins 415.3 / 478.2 /
                                      543.9
loop report, base                     -100.3 ps at SS (R21: -200.0 ps)
loop report, ECO revision             -193.0 ps at SS (R21: -278.1 ps)
lockup latch (shift)                  max into it +4,884.6 ps, min into it
                                      +26.1 ps
shift exceptions                      pass, 77 D pins of scan flops whose SE
                                      is scan_en (both revisions)
scan shift (routed netlists)          pass, all eight chains, 256 bits each
                                      (both revisions)
ECO count                             pass: 168 added, 0 removed, 8 moved,
                                      145 resized; 176 of at most 250
====================================  =========================================


The ECO revision's frozen check fails in R24's own sign-off on its except
list, which named the cells that moved on R21's base::

  FAIL  frozen       5 of 7 items passed, 392 s
        fail placement: 2 changes: u_issue._43426_ (was 233.172 19.98 R0, is 233.226 19.98 R0), u_steer.fifo_thread[3]$_SDFFE_PN0P_ (was 98.28 52.92 R0, is 98.226 52.92 R0)
        fail listed: 2 frozen.except names that match no change: u_issue._43448_, u_issue._43482_

On R24's base the ECO moved four regrown eligibility gates and four widened
FIFO thread flops by one site each (``reports/eco_moved.txt`` of the ECO
build). After the run, the list in ``signoff/menhaden_isq_eco.toml`` names
those eight cells, and ``signoff run signoff/menhaden_isq_eco.toml --only
frozen`` on R24's databases (its own output folder) gives::

  PASS  frozen       7 of 7 items passed, 202 s
  SIGNOFF PARTIAL menhaden_isq_eco (not signed off): 1 passed; not run: ...

Base sign-off again, with the rows removed
-------------------------------------------

After the run, ``signoff run signoff/menhaden_isq.toml -j 6 --out <own
folder>`` on R24's base databases (the build folder linked, nothing
rebuilt), started at commit ``a2bc297`` (during it only the size row of
``signoff/pending`` changed, in its text), whose pending list no longer has the
clock and electrical rows::

  PASS  electrical   13 of 13 items passed, 589 s
  PASS  clocks       16 of 16 items passed, 1456 s
  OPEN  slack        39 of 42 items passed, 594 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF OPEN menhaden_isq (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

So R24's base revision is open on setup alone. This is a second sign-off
of the same databases, not a run from an empty build folder. The ECO
revision's sign-off was not run again.

Picture
-------

``runs/r24_routed_cells.png``: R24's base after detailed routing and the
post-route stage, cells by unit (the picture that ``flow/finish.tcl``
writes).
