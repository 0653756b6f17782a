R34: loop nets kept from the post-route slew repair, setup touch-up on the extracted wires
==========================================================================================

Run R33's base missed release 1.2's (run R25) setup at SS by 7.0 ps
(-370.8 against -363.8 ps) and its wakeup-select loop by 9.0 ps (-109.3
against -100.3 ps). Its record found 200.1 ps of the loop's worst path in
two buffers that the post-route rounds' slew repair put on loop-tree root
nets. This run takes the route stage again from R33's detailed routing
with three flow changes:

- Commit ``6600c8f``: the post-route rounds' ``repair_design`` runs with
  every net that a loop cell drives marked dont-touch, as the ECO stage's
  repair does (``flow/post_route.tcl``, ``loop_nets`` in
  ``flow/loop_trees.tcl``). A real slew or capacitance miss on such a net
  is left to the electrical fix, which resizes the driver first on the
  extracted wires.
- Commits ``0ae317b``, ``cd72eae`` and ``19c3bb5``: two new last steps of
  the route stage. The setup touch-up (``flow/setup_touch_up.tcl``)
  resizes the cells of the worst setup path at SS, round by round
  (``SETUP_TOUCH_UP_ROUNDS``, 24), then of the loop's worst pair of head
  ready flops (``SETUP_TOUCH_UP_LOOP_ROUNDS``, 1), on the routed database
  with its own extraction, and routes the changed nets again; the ECO's
  touch-up (``flow/touch_up.tcl``) then mends any hold endpoint or slew pin
  that is left.

Trials
------

The setup touch-up was tried on R33's routed database with the timer
alone, before any reroute (the step with its reroute replaced by an
exit, single thread). Four rounds took the worst endpoint from -371.1 to
-351.9 ps; after one setup round, the loop's first round took its worst
pair (``head_ready2[5]`` to ``head_ready1[8]``) from -109.3 to +6.8 ps
with seven cells, among them the OR4x1 ``u_issue._38102_`` and the
buffer ``wire21154`` that R33's slew repair had put after it. A loop
round timed each size on a search over all 24 by 24 head ready flops,
about 10 s a size; commit ``cd72eae`` times the pair alone and checks the
loop over all pairs once for each kept size (about 20 minutes a round).

Run
---

R34 is the route stage of commit ``19c3bb5`` in a build folder holding a
copy of R33's (``make finish views THREADS=12`` in a clone), so that
synthesis, floorplan, placement, the clock trees, global and detailed
routing are R33's. It took three attempts:

1. The first, at seven threads beside the ECO stage on R33's base, was
   killed by the kernel's out-of-memory killer in its first post-route
   round's reroute (25 GB), with the ECO stage's routing at 19 GB beside
   it. The ECO stage was stopped, and the route stage started again at
   commit ``0ae317b``, alone.
2. The second ran the rounds, the electrical passes and the hold touch-up
   of ``0ae317b``. Commit ``cd72eae`` changed the setup touch-up and its
   bound of loop rounds while they ran; stopping make when it reached the
   setup touch-up, so as to run the last steps with the new settings,
   made make delete ``route.odb``, the target of the interrupted recipe.
   The recipe's lines from the electrical fix to its end ran again (a
   makefile of those lines beside the project's, at twelve threads): the
   electrical passes and the hold touch-up gave the same figures as
   before, to the last digit. The setup touch-up then stopped at its
   start on the four pins that the electrical fix had left over the slew
   limit.
3. Commit ``19c3bb5`` leaves such pins to the touch-up after it. The
   recipe's last four lines ran at that commit, with the route stamp
   written at that commit first, and then ``make finish views``.

A build from an empty folder runs the same steps in the same order at
the same settings.

Route stage
-----------

The route stage's own figures on its extractions
(``reports/post_route.txt``; setup at SS and hold at FF, pins over the
slew and capacitance limits):

=================================  ==============================  ==============================
step                               R33                             R34
=================================  ==============================  ==============================
detailed routing                   -330.66 / -44.04 ps, 1,305 / 6  the same (R33's)
round 1                            -332.06 / -188.65 ps, 8 / 0     -329.17 / -208.85 ps, 90 / 3
round 2                            -370.98 / +2.82 ps, 44 / 0      -374.46 / -0.83 ps, 158 / 3
electrical fix                     -371.13 / +2.83 ps, 1 / 0       -375.12 / -0.82 ps, 28 / 0
second electrical pass             -371.13 / +2.83 ps, 0 / 0       -375.03 / -0.97 ps, 4 / 0
hold touch-up                      0 endpoints under 0 ps          2 endpoints on 2 nets
setup touch-up                     -                               -360.59 / +5.01 ps, 3 / 0
touch-up                           -                               -360.62 / +5.01 ps, 0 / 0
=================================  ==============================  ==============================

Round 1's repair kept 1,305 loop nets from buffering and found 288 slew
violations (R33: 309), into which it put 447 buffers (R33: 493); round 2
put in 1,877 hold buffers (R33: 1,474) and moved the same five port
registers as R33. The loop nets' slew misses, which the rounds now leave,
show as 158 pins after round 2 (R33: 44); the electrical passes resized
their drivers or split their loads, and left four pins on slew-fix
buffers inside the loop.

The setup touch-up read -375.5 ps and a loop of -105.6 ps at its start.
Its 24 setup rounds resized 35 cells on the rename port paths into the
steering registers (``u_steer.fifo2[10]``, ``fifo2[3]``, ``fifo1[26]``),
most of them repair buffers made smaller (BUFx24 and BUFx16f to BUFx12f)
or moved from L to SL threshold, and stopped at -331.1 ps on the timer;
its loop round resized eight cells of the pair ``head_ready2[3]`` to
``head_ready1[5]`` (from -105.6 ps to +158.1 ps on the pair), leaving the
loop at -15.4 ps on the timer. The list is ``reports/setup_touch_up.txt``
(43 cells). After the reroute of 59 nets and extraction the step read
-360.59 ps and a loop of -20.7 ps: the timer's setup figure before the
reroute was 29.5 ps better than the extracted one. Whether the timer
drops a resized cell's extracted wires or the reroute lengthens them is
not established; the step's description, which first said that the timer
keeps the wires, now gives the figure before the reroute as a guide only
(a comment-only change after the run, commit ``2765096``, whose route stamp was written again before sign-off). The step took 52
minutes.

The touch-up put two repeaters (``slew_repeater_1``, ``slew_repeater_2``)
on the nets of three of those slew pins.

Loop on the routed base
-----------------------

``make loop-report`` on R34's ``route.odb`` (extracted wires of the
hand-off views, SS): -21.1 ps, ``u_issue.head_ready1[0]`` to
``head_ready1[7]`` (R33: -109.3 ps; release 1.2: -100.3 ps). No buffer of
the post-route rounds' slew repair is on it; four buffers that the
electrical fix put on two loop nets are, 308.4 ps in all:
``slew_fix_623506`` and ``slew_fix_1523488`` (BUFx4f) after
``u_issue._43234_``, and ``slew_fix_223502`` and ``slew_fix_323476``
(BUFx4f) after ``u_issue._40735_``. The electrical fix splits a net's
loads behind new buffers when a larger driver does not clear it; the
loop's nets now come to it with their slew misses, which the rounds'
repair used to buffer.

Sign-off of the base
--------------------

``signoff run signoff/menhaden_isq.toml -j 10 --record`` in the clone at
commit ``2765096`` (the pending list of ``996708e``), 30 minutes, beside
the ECO stage's first steps on this base::

  SIGNOFF OPEN menhaden_isq (not signed off): 27 passed; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.36028 ns, disp_src2_arch[3] to u_steer.fifo2[3]$_SDFF_PN0_/D; 1697 of 21492 endpoints miss, by 272 ns in all
          fail setup/func/TT: -0.17935 ns; 357 of 21492 endpoints miss
          fail setup/func/FF: -0.085103 ns; 133 of 21492 endpoints miss

Its figures (``report.json``, ``runs/signoff.csv``): clocks PASS (16 of
16), clock slew 57.1 ps at TT (limit 60), port-register skew 41.1 ps
(limit 58.8); hold +5.01 ps at FF, +6.29 ps at TT, +6.25 ps at SS; 110,815
placed cells and 16,319.1 um2 of cells (R33: 110,425 and 16,277.2);
power 86.74 mW at TT; IR drop 2.55%; every other item passed, mutants
among them (the one survivor of R30 and R33).

Against release 1.2 (R25)
-------------------------

======================  ==============  ==============  ==============
figure                  release 1.2     R33             R34
======================  ==============  ==============  ==============
setup, SS               -363.8 ps       -370.8 ps       -360.3 ps
setup, TT               -171.7 ps       -168.6 ps       -179.4 ps
setup, FF               -69.4 ps        -67.9 ps        -85.1 ps
loop (base)             -100.3 ps       -109.3 ps       -21.1 ps
clock slew, TT          51.8 ps         54.0 ps         57.1 ps
port-register skew      met             36.0 ps         41.1 ps
======================  ==============  ==============  ==============

R34 reaches release 1.2's setup at SS, its loop, the clock slew and the
port skew, and misses its setup at TT by 7.7 ps and at FF by 15.7 ps: the
setup touch-up judges SS alone, and its resizes (smaller repair buffers,
SL threshold) cost the same port paths at the faster corners. The route
stage's own figures at TT and FF before the touch-up were not read, so
how much of the loss against R33 is the touch-up's is not shown. The
ECO stage on R34's base was started after this sign-off began; its
result and sign-off are not part of this record.

The project's own checks on R34's ``route.odb`` and ``route.v`` (at
commit ``2765096``) pass: ``make vt-share`` 13.98% SLVT of 110,815 cells
(R33 not measured, R30 13.52%; the touch-up's moves to SL add to it),
``make check-floorplan`` (59.85% placed, 973 pins in order on M2 to M7,
8 chains of 1,307 to 1,308 flops, 1 lockup latch), ``make lockup-report``
(shift hold into ``scan_lockup_5`` +13.9 ps), ``make shift-exceptions``
and ``make scan-shift`` (all eight chains, 256 bits each). ``make
clock-report`` (``clk`` sinks at SS): every register 439.1 / 483.5 /
725.1 ps (min / mean / max), behind the FIFO entry gates 458.2 / 509.3 /
725.1 ps, head ready flops 455.1 / 461.8 / 474.3 ps, registers after
input ports 439.1 / 463.3 / 500.4 ps; the latest sink is still a FIFO 10
entry flop (``g_fifo[10].u_fifo.body[156]``), since FIFO 10's placement
is R30's.

.. image:: r34_routed_cells.png

ECO stage on R34's base (R35, stopped)
--------------------------------------

``make eco eco-views THREADS=12`` in the same clone at commit ``2765096``,
from 11:38, beside the base's sign-off (R33's ECO synthesis): the patch
added 92 cells and 12 flops and gave 18 gates one more input. Its own
figures (``build/menhaden_isq_eco/reports/eco_repair.txt``): -824.84 ps at
SS and 107 slew pins on the ECO's nets before repair, -781.70 ps and 59
pins after it, -781.71 ps and 57 pins after the electrical fix (R31 on
R30's base: -600.3 ps at sign-off). The touch-up stopped at its bound
(58 slew pins against 50), and make deleted the ECO's ``route.odb``; the
stage took 1 hour 36 minutes to that stop. Nothing of it is signed off.

The pins over the limit (about 600 ps against 320 ps) are the loads of
``_48238_``, the net of ``u_issue._43492_``: in the base an OR2x6 that
drives a loop-tree root, and the setup touch-up's loop round had moved
it from L to SL threshold. The patch gives it the guard's input as an
OR3x1, the smallest size, and since it is a loop net the ECO's repair
keeps it from buffering; the electrical fix did not clear it. The next
step is for the patch to keep the drive of a gate that it gives one more
input (the family's size nearest the base cell's), and to rerun the ECO
stage on this base.
