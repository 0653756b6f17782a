R18 clean rebuild, post-route repair and the release run
=======================================================

Run R18 rebuilt the block on a new machine into an empty build folder, and
added the post-route repair that run R17 had to leave off. It is the run of
release 1.0.

Build
-----

The build folder (``build/``, a link to a folder outside the checkout) was
empty. A clone of commit ``0352c73`` (run R17's flow) ran ``make`` at eight
threads to global routing and at twelve threads in detailed routing. The
stages up to detailed routing have the same inputs, byte for byte, at every
later commit named here: their content-hash stamps did not change, and the
later ``make signoff`` found them up to date.

Every figure up to detailed routing equals run R17's, as the flow is
deterministic at a fixed thread count and the inputs are R17's:

==========================  =========================================  ==============================
stage                       R18                                        log
==========================  =========================================  ==============================
synthesis                   101,502 cells (15,309 SLVT)                ``reports/synth_summary.txt``
global placement            12,424 synthesis buffers removed           ``logs/global_place.log``
placement repair            9,817 buffers in 2,590 nets                ``logs/place.log``
placement                   WNS -364.87 ps, TNS -295.4 ns, hold +2.07   ``reports/place_wns.txt``
                            ps, 16,149 um2 (56%)
clock trees and repair      WNS -376.19 ps, hold -33.87 ps, 16,747      ``reports/cts_wns.txt``
                            um2 (58%)
global routing              overflow 0, 1,369,447 um                   ``logs/global_route.log``
detailed routing            75,146, 21,475, 19,952, 1,265, 99, 27,     ``logs/route.log``
                            21, 16, 16, 0 violations by iteration;
                            58 min 34 s at twelve threads
==========================  =========================================  ==============================

Post-route repair
-----------------

Run R17 could not repair after routing: its repair started from a database
that extraction had stripped of the router's patches, and its reroute
counted 6,624,850 violations and crashed. Commit ``7c4eff5`` extracts in a
session of its own, which writes no database, and repairs in another that
reads the routed database as the router wrote it, with that SPEF
(``flow/post_route.tcl``). The repair session widens each clock driver whose
loads see more than 60 ps at SS by one size, repairs slew and capacitance
with a 10% margin and hold with a 5 ps margin within 2% more cells,
legalizes with every unchanged cell locked, destroys the wires of every net
whose pins or cells changed, and routes them again, globally and in detail.
The database is written before the figures are extracted.

Round 1 (commit ``7c4eff5``, fourteen threads, 2,110 s in all):

- 41 clock drivers widened: the two wire buffers of the clock input, 7
  upper buffers and 15 leaf buffers of the register tree, one buffer of a
  FIFO entry tree, and the 16 payload clock gates (ICGx2 to ICGx3, 118 to
  120 ps at the macros' clock pins).
- ``repair_design``: 402 nets over the slew limit and 1 over capacitance;
  112 cells resized and 632 buffers in 394 nets.
- ``repair_timing -hold``: 621 endpoints; 963 buffers, +5.0 ps on its own
  timing.
- 1,595 cells added, 3,151 nets changed, 1,556 wires destroyed; detailed
  routing 18,363, 1,463, 996, 51, 13, 2, 2, 0 violations by iteration.

Extracted again (table below, ``reports/post_route.txt``), round 1 took
the slew misses from 4,466 pins to 35 and capacitance from 1 to 0, but not
hold: the worst endpoints were scan links into FIFO entry flops (``g_fifo[6].u_fifo.body[213]/SI``, -29.4 ps at FF: launch
clock 227.6 ps, capture 294.6 ps behind an entry clock gate), which the
repair's own timing had shown met. The round had routed 3,151 nets again,
among them the nets of the 41 widened clock drivers; the cause of the
difference between the repair's timing and the extracted one was not traced
further.

A second round (commit ``8b1dac4``) starts from the first round's database
and SPEF. Its first try widened 32 more clock drivers, whose nets it would
have routed again after its own hold repair, and it was stopped; the second
round then widened nothing (commit ``ae484e3``). It repaired 24 nets with
15 buffers and 562 hold endpoints with 865 buffers, and changed 1,697 nets.
Its detailed routing went 1,978 and 287 violations, then stopped on a pin
without access (``DRT-1231``, ``g_fifo[2].u_fifo.body[125]/D``); after the
pin's net was destroyed, the second attempt went 2,263, 580, 558, 290 and
then 285 in each of its last eight iterations (``reports/post_route_drc_2.rpt``:
152 shorts, 84 end-of-line keep-outs, 28 metal spacing, 13 end-of-line
spacing, 5 cut spacing, 3 cut shorts, scattered over the block). Extracted
again, it had closed hold:

=============================  ==============  ===============  ===============
figure                         routed          round 1          round 2
=============================  ==============  ===============  ===============
setup WNS at SS (ps)           -480.18         -493.21          -501.20
setup TNS (ns)                 -533.2          -531.3           -531.8
hold WNS (ps)                  -38.68          -29.43           +3.36
hold TNS (ns)                  -3.15           -3.06            0.00
pins over the slew limit       4,466           35               33
pins over the capacitance      1               0                0
detailed-routing violations    0               0                285
=============================  ==============  ===============  ===============

The release takes the first round's database, which routes clean: commit
``b116bff`` runs one round by default (``POST_ROUTE_ROUNDS``). Round 1 ran
under commit ``7c4eff5``'s script, whose repair is the first round of the
later script with another output name; its files were renamed to the
route stage's outputs (``route.odb``, ``route.spef``, ``route.v``, and the
DEF written again from ``route.odb``), and the second round's were kept
as ``route_2.*``. ``make route`` at ``b116bff`` then found the stage up to
date once its stamp had been written for the new settings.
