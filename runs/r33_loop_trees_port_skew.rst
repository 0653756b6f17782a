R33: loop trees kept from buffering, port registers moved to nearby leaves
==========================================================================

Runs R30 and R31 lost release 1.2's figures (run R25) on the wakeup-select
loop, the clock slew and the port-register skew, and base setup at SS by
8.4 ps. This run takes up the causes that the records of R30 and R31
found:

- Commit ``a4ae3e2``: the setup repairs at placement, after the tree and
  on the global routes run with the loop trees' nets marked dont-touch, so
  that they may resize the cells on them but neither buffer nor unbuffer
  them; the ECO's slew repair runs with every net that a loop cell drives
  marked. In R30 the setup repair at placement strung three BUFx2
  (``rebuffer13765`` to ``13767``) along the root net of
  ``u_issue._43236_``'s tree, which took 268 ps of the routed loop's worst
  path in both revisions, and the ECO's repair put two BUFx6f after
  ``u_issue._43487_`` (140 ps in R31). The earlier record of this cause
  put those rebuffers in the repair on the global routes; they are already
  in R30's ``place.v``.
- Commit ``c77c06d``: the last post-route round moves each port register
  more than 45 ps from the port registers' mean clock arrival at SS to a
  register-tree leaf within 25 um whose loads arrive within 20 ps of that
  mean, if the setup slack through its D and Q pins stays 30 ps above the
  design's worst (``flow/post_route.tcl``, ``reports/port_skew.txt``).

Run
---

R33 is ``make place THREADS=12`` and then ``make route THREADS=12`` in a
clone of commit ``a4ae3e2`` whose build folder held R30's synthesis and
floorplan, whose inputs have not changed since R30. The clone took commit
``c77c06d``, which changes only the post-route stage and the records,
while placement ran. Global placement ran again and came out as R30's:
the same FIFO spans (FIFO 10's body flops from x = 86.0 to 204.8 um, 5th
to 95th percentile) and the same scan chains.

Stage figures (setup at SS and hold at FF from each stage's report, the
loop from the probes named below):

=============================  ====================================  ====================================
stage                          R30                                   R33
=============================  ====================================  ====================================
placement                      WNS -258.59 ps, TNS -110.4 ns,        WNS -246.27 ps, TNS -113.5 ns,
                               hold +2.23 ps, 16,271 um2             hold +2.23 ps, 16,273 um2
loop at placement              -3.1 ps (``head_ready2[2]`` to        +31.8 ps (``head_ready2[0]`` to
                               ``head_ready2[0]``)                   ``head_ready1[5]``)
clock trees                    WNS -280.22 ps, hold -33.17 ps,       WNS -278.36 ps, hold -33.17 ps,
                               16,873 um2                            16,873 um2
loop after the tree            -42.7 ps                              +9.4 ps
global routing before repair   WNS -377.92 ps, 1,322 slew pins       WNS -332.91 ps, 1,308 slew pins
global routing after repair    WNS -324.40 ps, TNS -170.9 ns,        WNS -292.33 ps, TNS -180.3 ns,
                               54 slew pins, 16,987 um2, overflow 0  161 slew pins, 16,963 um2, overflow 0
detailed routing violations    80,303 ... 22, 0 (10 iterations)      79,696, 22,569, 21,685, 1,249, 141,
                                                                     16, 1, 1, 0 (9 iterations, 51 min)
extracted before repair        setup -357.89 ps, hold -58.70 ps,     setup -330.66 ps, hold -44.04 ps,
                               1,185 slew pins, 0 capacitance pins   1,305 slew pins, 6 capacitance pins
=============================  ====================================  ====================================

The setup repair at placement made the same four calls' first two as R30
(-427.3 and -268.2 ps), then -263.0 ps (R30: -263.4 ps, where R30 stopped)
and a fourth call to -251.3 ps. The loop at placement is the probe
``runs/r33_loop_at_placement.tcl`` (ideal clocks, placement's wires) on
each run's ``place.odb``; after the tree it is ``make loop-report`` on
``cts.odb`` (propagated clocks, placement's wires). Global routing is
the stage's own report (``reports/global_route_wns.txt``); R33's stage
took 77 minutes (R30: 112). The extracted figures are the route stage's
first step (``reports/post_route.txt``). R30's worst loop path
at placement runs through ``rebuffer13668``, ``13667`` and ``13666``
(BUFx6f, BUFx3, BUFx2: 191.8 ps) between ``u_issue._43220_`` and its loop
tree; R33's worst path has no repair buffer, and its root gate
``u_issue._43230_`` (NAND2x2) drives its seven tree buffers directly
(71.2 ps, 36.9 fF).

FIFO 10's placement
-------------------

Placement puts FIFO 10 across the west FIFOs and the north band over the
issue core (1,138 of its 2,554 cells in the band, and 777 of FIFO 3's).
Two trials beside this run tried to keep the FIFOs out of the band at
global placement (``runs/r33_fifo_placement_trials.tcl`` on R30's
floorplan, four threads each; body flops' x, 5th to 95th percentile):

- An exclusive region over the band, holding the 10,255 cells other than
  FIFO cells that the first placement had put there, and placement again:
  FIFO 10 came to x = 5.1 to 36.2 um, but FIFO 2 spread over 1.5 to
  343.1 um and FIFO 6 over 56.2 to 325.1 um.
- FIFO 10's and FIFO 3's band cells unplaced at the median of their other
  cells and ``global_placement -incremental``: every FIFO came within
  55 um, but the placer rebuilt the whole block, steering moved from the
  north band to the east end (x = 246 to 343 um) and FIFOs 1, 2, 3, 6 and
  11 into the band, against the plan's floorplan.

Neither went on. FIFO 10's placement stands as R30's; its far clock sinks
are met by the first post-route round's far-sink buffers with a buffer at
each driver's end (commit ``21fd234``), which on R30's routed base left no
FIFO clock pin over 60 ps at SS (``runs/r31_far_buffer_trials.tcl``,
``FAR_TRIAL=feed``, at commit ``df75774``).

Port registers
--------------

``runs/r33_port_skew_probe.tcl`` runs the new step on a routed database
without the reroute. On R30's detailed route (before the post-route
rounds) it found no port register more than 45 ps from the mean. On R30's
first-round database, where the round had given ``clknet_5_7_0_clk_regs``
a far-sink buffer and routed it again, it found five and moved all five
(2,395 port registers on ``clk``, mean 444.4 ps at SS, WNS -386.8 ps):

=========================================  ========  =============================================  =====================
register                                   offset    moved to                                       setup slack after
=========================================  ========  =============================================  =====================
``u_issue.decided_set1[3]``                +76.4 ps  ``clknet_leaf_209_clk_regs`` (-67.9 ps)         +1.9 ps
``u_issue.head_flushed[10]``               +91.6 ps  ``clknet_leaf_94_clk_regs`` (-100.5 ps)         -192.8 ps
``u_issue.iss_src1_tag[22]``               +91.8 ps  ``clknet_leaf_209_clk_regs`` (-83.3 ps)         -40.5 ps
``u_issue.iss_src1_tag[36]``               +92.4 ps  ``clknet_leaf_209_clk_regs`` (-83.9 ps)         +48.4 ps
``u_issue.iss_src2_tag[45]``               +91.9 ps  ``clknet_leaf_209_clk_regs`` (-83.5 ps)         +106.8 ps
=========================================  ========  =============================================  =====================

Before any reroute no port register was then more than 45 ps from the
mean. On R30's routed database (``route.odb``, after both rounds and the
electrical passes) the probe found the same five, ``iss_src1_tag[36]``
92.1 ps from its mean of 443.5 ps, where sign-off gave 87.2 ps from its
own mean of 416.2 ps: the probe counts 2,395 port registers against
sign-off's 2,409, and reads more latency, so that its offsets run about
5 ps over sign-off's.

Placement
---------

``flow/place.tcl`` writes the picture as ``reports/place.png``: the
issue core in red, the FIFOs in blue, steering in green and the dispatch
queue in purple along the north edge, the payload logic in orange, the
counters in brown. FIFO 10's cells show in blue inside the north band
over the issue core's west half.

.. image:: r33_placement.png

Route stage
-----------

The route stage's own figures on its extractions (``reports/post_route.txt``;
setup at SS and hold at FF, pins over the slew and capacitance limits):

=================================  ==============================  ==============================
step                               R30                             R33
=================================  ==============================  ==============================
round 1, after its reroute         -354.42 / -155.99 ps            -332.06 / -188.65 ps, 8 / 0
round 2                            -351.29 / +4.98 ps              -370.98 / +2.82 ps, 44 / 0
electrical fix                     -340.44 / +4.86 ps              -371.13 / +2.83 ps, 1 / 0
second electrical pass             no pin over, route.odb kept     -371.13 / +2.83 ps, 0 / 0
hold touch-up                      (nothing to do)                 0 endpoints under 0 ps
=================================  ==============================  ==============================

The stage took 105 minutes after detailed routing (R30: 83).

Round 1 gave the far sinks of 21 clock nets 54 buffers of their own,
each fed from a buffer at its driver's end: 16 nets of FIFO 10's entry
trees, four register-tree nets (``clknet_3_5_0``, ``clknet_5_7_0``,
``clknet_leaf_11`` and ``clknet_leaf_174``) and the macro tree's
``clknet_leaf_8_clk``. It widened 20 clock drivers, and a detailed-routing
pass in a session of its own finished its reroute. Round 2 read -371.7 ps on round 1's
database before any change of its own: since commit ``361e1a8`` the rounds
read the extracted wires before the constraints, as sign-off does, while
the figure after round 1's pass and R30's figures come from the old order
(R30's route stage ended at -340.44 ps, and its sign-off read -372.2 ps).

The port-register step in round 2 (``reports/port_skew.txt``) found the
same five registers as in R30, now 56 to 60 ps from the mean of 468.6 ps,
four of them again on ``clkbuf_leaf_208_clk_regs``, and moved all five to
leaves within 25 um (``clkbuf_leaf_93``, ``94`` and ``209``), the
largest setup cost being ``u_issue.head_flushed[10]`` at -241.4 ps after
the shift.

Loop and clock arrivals on the routed base
------------------------------------------

``make loop-report`` on R33's ``route.odb`` (extracted wires of the
hand-off views, SS): -109.3 ps, ``u_issue.head_ready2[5]`` to
``head_ready1[8]`` (R30: -188.9 ps; release 1.2: -100.3 ps). The path has
no repair buffer from placement or the global routes, but two from the
post-route rounds' slew repair, which runs without the loop trees' mark:
``wire21424`` (BUFx3, 99.8 ps) after the tree root ``u_issue._43238_``
and ``wire21154`` (BUFx2, 100.3 ps) after ``u_issue._38102_``, in front of
``loop_tree_211119``. Neither is in R33's ``global_route.odb``.

``make clock-report`` on the same database (``clk`` sinks at SS, ps):

======================================  =====  =====  =====  =====  ======
group                                   count  min    mean   max    spread
======================================  =====  =====  =====  =====  ======
every register                          10408  445.8  484.9  710.0  264.2
registers behind entry gates            4536   459.5  504.7  710.0  250.4
other registers                         5872   445.8  469.6  541.6  95.9
head ready flops (select loop)          24     462.1  467.6  479.1  17.0
registers after input ports             2225   445.8  469.2  494.9  49.2
registers before output ports           186    453.9  469.0  491.1  37.3
clock gates                             100    373.7  414.7  484.5  110.8
macro clock pins                        16     447.4  511.9  557.2  109.8
======================================  =====  =====  =====  =====  ======

The registers on port paths lie within 25.7 ps of their groups' means.
The latest FIFO entry flops (710.0 ps) arrive 205 ps after their group's
mean; release 1.2 had them at most 487.7 ps.

Sign-off of the base
--------------------

``make signoff-base THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in
the clone, with the pending list of commit ``70fb263``, took 25 minutes
and ended::

  SIGNOFF FAIL menhaden_isq (not signed off): 26 passed; failed: clocks; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  clocks       16 of 18 items passed
          fail pending/slew/*/TT: nothing fails under the pending row menhaden_isq:clocks:slew/*/TT: remove the row
          fail pending/port_skew/func/*/clk: nothing fails under the pending row menhaden_isq:clocks:port_skew/func/*/clk: remove the row
  OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.37083 ns, disp_src2_arch[0] to u_steer.fifo2[10]$_SDFF_PN0_/D; 1673 of 21492 endpoints miss, by 270.4 ns in all
          fail setup/func/TT: -0.16862 ns; 354 of 21492 endpoints miss
          fail setup/func/FF: -0.067933 ns; 136 of 21492 endpoints miss

Both clock rows are removed (commit ``c1c2cf7``). Sign-off again at that
commit, ``--only clocks,slack`` with an output folder of its own: clocks
PASS (16 of 16 items), slack OPEN on the same three setup items, so that
the base's sign-off is open on setup alone. Its figures (``report.json``, ``runs/signoff.csv``): clock slew
54.0 ps at TT (limit 60), port-register skew 36.0 ps (limit 58.8), hold
+2.83 ps at FF, +5.65 ps at TT and +5.86 ps at SS, 110,425 placed cells
and 16,277.2 um2 of cells, power 86.67 mW at TT, IR drop 2.55%. Every
other item passed, mutants among them.

Against release 1.2 (R25) and the targets of the layout repair: setup at
TT (-168.6 ps against -171.7) and FF (-67.9 against -69.4) are reached,
and the clock slew and port skew are within their limits; setup at SS
(-370.8 ps against -363.8) and the loop (-109.3 ps against -100.3) miss
by 7.0 and 9.0 ps. The ECO stage has not run on R33's base.

.. image:: r33_routed_cells.png
