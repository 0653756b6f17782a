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

Base sign-off
-------------

::

  FAIL  electrical   11 of 13 items passed, 897 s
          fail slew/func/SS: 6 pins over; worst u_steer._44092_/B 0.3294 ns (at most 0.32), u_steer._44901_/A2 0.3289 ns (at most 0.32)
  FAIL  slack        37 of 42 items passed, 911 s
          fail hold/func/FF: -0.001746 ns (at least 0), u_steer.fifo1[23]$_SDFF_PN0_/QN to g_fifo[10].u_fifo.body[156]$_DFF_P_/SI; 1 of 21490 endpoints miss
          fail setup/func/SS: -0.38404 ns (at least 0), disp_src2_arch[0] to u_steer.fifo2[10]$_SDFF_PN0_/D; 1589 of 21492 endpoints miss, by 251.9 ns in all
  FAIL  clocks       11 of 16 items passed, 2173 s
          fail port_skew/func/SS/clk: 0.067832 ns (at most 0.0588), u_dispatch.source1_entry[8]$_SDFF_PN1_/CLK at 0.4808, mean 0.413; 90 of 2409 port registers over
          fail slew/func/TT: 216.26 ps (at most 60), g_fifo[10].u_fifo.body[156]$_DFF_P_/CLK; 121 of 10469 pins over
  SIGNOFF FAIL menhaden_isq (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's sign-off read the pending rows of ``1bcacf5``, which cover only
the setup items, so the hold, clock and slew misses show as failures. The
make log's own checks on the base: ``check-floorplan`` passes (59.64%
placed, 973 pins in order, 8 chains of 1,307 to 1,308 flops), ``vt-share``
13.55% SLVT of 110,245 cells, and ``loop-report`` -151.0 ps
(``head_ready1[0]`` to ``head_ready1[8]``; R25 -100.3 ps).

=============================  ==================  ==================
figure                         R25 (release 1.2)   R28
=============================  ==================  ==================
setup func SS / TT / FF (ps)   -363.8 / -171.7 /   -384.0 / -170.4 /
                               -69.4               -71.5
failing endpoints at SS        1,714 (266 ns)      1,589 (251.9 ns)
hold at FF (ps)                +4.8                -1.7
clock slew at TT (ps)          51.8                216.3 (121 pins
                                                   over 60)
port-register skew at SS (ps)  within 58.8         67.8
data pins over the slew limit  0                   6
wakeup-select loop (ps)        -100.3              -151.0
clk registers at SS, max (ps)  487.7               551.0
synthesized cells              101,494             101,788
placed cells, cell area        109,123, 16,148.3   110,245, 16,259.2
                               um2                 um2
power at TT (mW)               84.55               86.55
IR drop, worst rail            2.56%               2.55%
DRC, LVS, routing              pass                pass
=============================  ==================  ==================

The clock misses start in placement. ``g_fifo[10].u_fifo.body[156]`` was
placed at x = 113.6 um, about 50 um west of the other flops of its FIFO
entry, and the clock tree joined it to that entry's leaf buffer at x = 168
um (``clkbuf_2_2_0_g_fifo[10].u_fifo.g_entry[2].entry_clk``, BUFx16f, ten
loads, 35.9 fF of wire). The same flop's late clock makes its scan link
the hold miss. FIFO 10's registers also hold the latest clock arrivals
(``read_pointer[4]`` at 511.8 ps against a mean of 440.7 ps). The other
clock pins over the limit and the port-register skew were not examined one
by one. The six slew pins are nets of the steering region that the
electrical fix did not see: it cleared the 48 pins that the second
post-route round left, timing its new nets without wires, and the reroute
moved the misses to other nets. A second pass of the fix on its own
extraction, a hold touch-up, and a leaf of its own for a sink far from its
cluster are the fixes in view. None was made in this session, because the
base would then have to be routed again and the ECO redone on it.

ECO stage on R28's base (run R29)
---------------------------------

The ECO stage was started again at ``3a8705a`` on R28's routed base, in a
build folder of its own at ten threads, with ``build/menhaden_isq`` linked
to R28's base. Before the restart, a check of the patched netlist's
next-state cones against the ECO netlist with a SAT solver had found the
thread-0 issued flag wrong when the logic difference built it by
resubstitution from three issue-count adder nets (it agreed on every
random pattern); ``3a8705a`` copies new registers' cones gate by gate.

R29 ran 04:23 to 05:46 (83 minutes):

::

  eco_diff: 12 of 12 change nets built by extending their first gates with a mask, 0 as the old terms and a mask
  eco_diff: added 28 cells for the change nets, 0 of them by resubstitution, reused 24 base nets, moved 0 loads
  eco_diff: added 12 flops and 76 cells for their inputs, 0 of them by resubstitution, reusing 67 base nets
  4 of 18 gates with one more input moved to fit: u_issue._43431_ u_issue._43477_ u_issue._43453_ u_issue._43494_
  Repair of the ECO's nets added 73 cells and resized 9 cells
  ECO repair added 29 cells and changed 69 nets (40 with wires destroyed)
  == hold step: 1 endpoints under 0 ps on 1 nets
  cells_added    207
  cells_moved    8
  added_and_moved 215 of at most 250
  ECO COUNT PASS

==================================  ==================  ==================
figure                              R27 (on R25's       R29 (on R28's
                                    base)               base)
==================================  ==================  ==================
patch gates and flops               128 and 12          104 and 12
repair on placement's estimate      80                  73
repair on the extracted wires       27                  29
``make eco-count``                  255 of 250, FAIL    215 of 250, PASS
setup at SS before the extracted    -                   -674.2 ps
repair (ECO stage's own timing)
setup at SS after it                -719.2 ps           -601.7 ps
                                    (sign-off)          (ECO stage)
hold after the hold step            +3.1 ps             +0.3 ps (the
                                    (sign-off)          base's scan link
                                                        mended)
pins over the slew limit            4 (sign-off)        15 (ECO stage)
routing                             to 0                58,093 to 0 in 9
                                                        iterations, then
                                                        2,781 to 0 in 7;
                                                        no pin-access stop
==================================  ==================  ==================

The patch itself is 24 gates smaller than R27's, because the issued flags
now read the six per-port issue flags. Copying the registers' cones
without resubstitution cost 14 of the 38 gates that the new flags saved
(the same patch with resubstitution built 90 gates, one flag of them
wrong). The ECO's own timing includes the base's misses. Its full sign-off
was not run in this session. A sign-off of the items that matter most
here was run on R29's database with its own output folder (``--only
frozen,equiv,goals,slack,electrical,clocks,parasitics,corners``):

::

  PASS  equiv        6 of 6 items passed, 112 s
  PASS  frozen       7 of 7 items passed, 133 s
  FAIL  electrical   7 of 13 items passed, 375 s
          fail slew/func/SS: 15 pins over; worst u_issue.eco_cell166/B2 0.4696 ns (at most 0.32), u_steer._44092_/B 0.3355 ns (at most 0.32)
  OPEN  slack        39 of 42 items passed, 378 s
          fail setup/func/SS: -0.60166 ns (at least 0), u_issue.issued_q[0]$_SDFF_PN0_/QN to u_payload.g_bank[2].row_free[8]$_SDFF_PN1_/D; 2604 of 21516 endpoints miss, by 549.4 ns in all
          fail setup/func/TT: -0.16698 ns (at least 0), u_issue.issued_q[0]$_SDFF_PN0_/QN to u_payload.g_bank[2].row_free[8]$_SDFF_PN1_/D
          fail setup/func/FF: -0.066828 ns (at least 0), disp_src2_arch[1] to u_steer.fifo2[3]$_SDFF_PN0_/D

Hold is met at every corner in both modes (the ECO's hold step mended the
base's scan link). The worst setup path now starts at ``issued_q[0]`` and
runs through the mask, the eligibility and the grant into the payload row
lists. The worst slew pin is an ECO gate's input that the repair on the
extracted wires did not see (``repair_design`` judges a net without its
wire in that session). ``make loop-report`` on R29's database, after its
SS view was written: -277.7 ps with the guard's term (``head_ready1[7]`` to
``head_ready1[8]``; R27 -46.2 ps on R25's base, R25 -178.3 ps).

What was not run
----------------

- The ECO revision's full sign-off and the project's own checks on it
  other than ``eco-count`` and ``loop-report`` (``check-floorplan``,
  ``shift-exceptions``, ``scan-shift``).
- The fixes of R28's base misses (hold, clock slew, port skew, slew), and
  so a base that the ECO could be redone on.
- In R28's make log, the ECO's own checks (``eco-count`` tried the ECO
  stage again with ``1bcacf5``'s script and stopped as before;
  ``check-floorplan``, ``loop-report``, ``shift-exceptions`` and
  ``scan-shift`` on the ECO database) fail on the missing database and
  say nothing about R29. The base's own checks: ``shift-exceptions`` PASS
  (77 D pins), ``scan-shift`` PASS (8 chains, 256 bits each),
  ``tests/four_state/run.sh`` PASS, ``tests/run_num_fifos_13.sh`` 3
  passed, and ``lockup-report`` FAIL: "no timed max path out of
  scan_lockup_5 in shift mode" (R25 passed). That failure was not traced.
