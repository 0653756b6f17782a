R31: the ECO stage with a last touch-up, on R30's routed base
=============================================================

R30's ECO revision failed sign-off on three items of its own. The frozen
list named ``u_steer._62371_`` but not ``_62374_``, which the ECO also
moved. The electrical step widened ``load_slew22835`` for the guard's gate
input ``u_issue.eco_cell166/B2``, 100 um from it, and the pin stayed at
342.8 ps on the extracted wire (limit 320 ps), since the wire sets that
edge. The hold touch-up left ``flush_thread`` into
``u_issue.favour_due[0]`` at -13.0 ps at FF in sign-off, though its own
timing saw only -4.4 ps.

The last one has a cause that every post-route step shares. The
constraints time each input port from the register whose clock arrival is
nearest the mean (``at_mean_arrival``). The flow's steps read the
constraints before the extracted wires, so that register is chosen
without wires, and it is another register than sign-off's, which reads the
wires first. At FF the flow's reference arrived 258.4 ps after the clock
edge and sign-off's (``g_fifo[9].u_fifo.body[81]``) 249.8 ps.

Fix
---

Commit ``6d8ac9a`` adds ``flow/touch_up.tcl`` as the ECO stage's last step,
after the hold touch-up. It reads the wires, then the constraints, then
the wires again, as sign-off does. It puts hold cells in front of the pin
with the most setup slack on each path still under 0 ps, and a repeater
half way between the driver and the violating pins of each net still over
the slew or capacitance limit. It only adds cells, so no base cell is
resized or moved. The frozen list adds ``_62374_``. The base's route stage
does not run the touch-up, since R30's base ended with no hold endpoint
under 0 ps and no pin over the limits.

On a copy of R30's ECO database the touch-up found the hold endpoint at
-12.5 ps (sign-off: -13.0 ps) and the 8 slew pins, put in one HB3xp67 in
front of ``u_issue.eco_cell74/A2`` (487.5 ps of setup slack) and four
repeaters, and after its reroute (0 violations) and extraction ended at
hold +3.40 ps, 0 slew pins and setup -598.68 ps.

Run
---

R31 is ``make signoff-eco THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
on a clone at commit ``4d222ad`` with R30's base build folder, followed by
``make eco-count`` and the ECO revision's own checks. Sign-off read the
pending list of commit ``42649b4``. The ECO stage did not come out as R30's
figure for figure: the same 9 cells moved, but before its repair the
ECO's extracted setup was -728.71 ps against R30's -725.82 ps. The step
figures (``reports/eco_repair.txt``):

==========================  =====================  =====================
step                        R30                    R31
==========================  =====================  =====================
before repair (ECO nets)    -725.82 / -4.71 / 69   -728.71 / -4.66 / 68
after repair                -598.67 / -4.42 / 9    -604.17 / -4.21 / 11
after the electrical fix    -598.74 / -4.42 / 8    -599.92 / -2.77 / 8
after the hold touch-up     unchanged              -599.92 / +3.40 / 8
after the touch-up          (no step)              -600.33 / +3.40 / 0
==========================  =====================  =====================

Each figure is setup WNS (ps) / hold WNS (ps) / pins over the slew limit.
In R31 the electrical fix also widened ``u_issue.favour_due[0]`` to
SDFHx3, and the hold touch-up's ``repair_timing -hold`` then mended the
endpoint with one cell, so the touch-up found no hold endpoint under 0 ps.
It put in four repeaters: for ``u_issue.eco_cell166/B2``, and for seven
base pins that the ECO's reroute had taken 0.2 to 3.4 ps over the limit
(``u_dispatch._87168_/A2`` and three more on its net, ``output1342/A``,
and two pins of ``g_fifo[0].u_fifo``). Each routing ended at 0
violations; no antenna violation.

.. image:: r31_eco_routed_cells.png

Sign-off
--------

The ECO revision's sign-off ended ``SIGNOFF OPEN menhaden_isq_eco (not
signed off): 27 passed; open: slack, clocks``. Frozen, electrical and hold
pass, and only the pending rows stay open:

::

  PASS  frozen       7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  OPEN  slack        39 of 42 items passed
          fail setup/func/SS: -0.60033 ns, u_issue.issued_q[1]/QN to u_payload.g_bank[2].row_free[8]/D; 2623 of 21516 endpoints miss, by 550.2 ns in all
          fail setup/func/TT: -0.17683 ns, disp_src2_arch[1] to u_steer.fifo2[3]/D; 511 endpoints
          fail setup/func/FF: -0.077501 ns, disp_src2_arch[1] to u_steer.fifo2[3]/D; 55 endpoints
  OPEN  clocks       11 of 16 items passed
          fail port_skew/func/SS/clk: 0.08736 ns (at most 0.0588), u_issue.iss_src1_tag[36]/CLK; 5 of 2411 port registers over
          fail slew/func/TT: 125.54 ps (at most 60), g_fifo[10].u_fifo.body[265]/CLK; 6 of 10481 pins over

================================  ======================  ======================
item                              R30's ECO revision      R31
================================  ======================  ======================
verdict                           FAIL, 25 passed         OPEN, 27 passed
frozen                            fail (``_62374_``)      pass
hold at FF                        -13.0 ps                +3.4 ps
pins over the slew limit at SS    8                       0
setup at SS                       -598.7 ps               -600.3 ps
wakeup-select loop at SS          -330.2 ps               -296.4 ps
cells added / moved (of 250)      207 / 9                 212 / 9
================================  ======================  ======================

The other items passed: bench, coverage (100% of lines and branches),
mutants (the write stage's live-group enable stuck at 1 survives, as on the
base), gate-level simulation (24 of 24), equivalence, RTL, crossings,
routing, DRC (0 violations, 56,118 stock-class markers not judged), LVS,
IR drop (2.55%) and power (86.77 mW at TT). ``make eco-count`` passed with
212 added, 0 removed, 9 moved and 184 resized, 221 of 250. The ECO
revision's own checks passed: floorplan check (chain 4 at 1,320 flops),
shift exceptions, scan shift on all eight chains, and the loop report at
-296.4 ps (``head_ready1[7]`` to ``head_ready1[8]``).

The base's sign-off was run again on R30's databases with the pending list
of commit ``3c42273`` (``signoff run signoff/menhaden_isq.toml --only
slack,electrical,clocks``): ``SIGNOFF PARTIAL``, electrical passed, and
slack (setup) and clocks are open, as in the ECO revision.

Setup and the clock items stay open in both revisions. The clock tree is
the base's, which the ECO keeps. The touch-up's reading order is now in
every post-route step (commit ``361e1a8``), but no full run has used it
yet.

Far-sink buffer trial
---------------------

Beside the run, ``runs/r31_far_buffer_trials.tcl`` with ``FAR_TRIAL=move`` tried one remedy for the
base's clock slew on a copy of R30's routed base. ``body[265]`` is 18.8 um
from its entry leaf, so the first round did not count it as far, but the
leaf's net also carries the 50 um wire to the far-sink buffer
``clkbuf_far_2220826``. The trial moved the 56 far-sink buffers to their
drivers and widened them to BUFx12, so that the long wire hangs on each
buffer's output instead. After the reroute and extraction it was worse:

=========================================  =======================  =======================
figure at SS (the trial's own extraction)  R30's base               trial
=========================================  =======================  =======================
FIFO clock pins over 60 ps                 11 of 5,508              41 of 5,508
worst FIFO clock pin                       133.1 ps, ``body[265]``  125.0 ps, ``body[156]``
setup / hold                               -372.9 / +4.9 ps         -373.4 / -12.0 ps
=========================================  =======================  =======================

R30's setup and hold in the table are the electrical fix's reading of the
same copy (commit ``361e1a8``), since the trial printed only its clock
pins before the change. The long wire belongs on neither the leaf's net nor a sink buffer's
output. The remedy in view is a second buffer at the driver's end that
drives the long wire to the far-sink buffer, whose input no clock pin
limit covers.

A second trial, the same script with ``FAR_TRIAL=feed`` at 8 threads on another
copy, did that: a BUFx8 at each of the 56 drivers' ends feeds its far-sink
buffer. After the reroute (0 violations) and extraction no FIFO clock pin
was over 60 ps at SS (worst ``body[363]`` at 59.3 ps), and setup stayed at
-373.4 ps, but hold fell to -14.2 ps (68.5 ps in all), since the far flops
now take their clock one buffer later. In the flow this belongs in the
first post-route round, ahead of the second round's hold repair.

The two trials ran as two scripts at 4 and 8 threads; they are kept as
one, whose ``FAR_TRIAL`` picks the change.
