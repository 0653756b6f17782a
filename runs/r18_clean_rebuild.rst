R18 clean rebuild, post-route repair and the release run
========================================================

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

Base sign-off
-------------

``make -j3 signoff THREADS=5 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a
checkout of commit ``f3588f6`` (the ECO revision was routed while the base
was signed off). Its lines for the base revision::

  SIGNOFF OPEN menhaden_isq (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 1747 s
  PASS  lvs          7 of 7 items passed, 785 s
  PASS  routing      6 of 6 items passed, 1956 s
  fail setup/func/SS: -0.4982 ns (at least 0), disp_src1_arch[5] to u_steer.fifo1[21]$_SDFF_PN0_/D; 2162 of 21492 endpoints miss, by 533.7 ns in all
  fail hold/func/FF: -0.029431 ns (at least 0), g_fifo[11].u_fifo.head_row[4]$_DFFE_PN_/QN to g_fifo[6].u_fifo.body[213]$_DFF_P_/SI; 359 of 21490 endpoints miss, by 2.964 ns in all
  fail slew/func/SS: 21 pins over; worst u_steer._46195_/A2 0.4806 ns (at most 0.32), u_steer._48964_/A 0.4799 ns (at most 0.32)
  fail slew/func/TT: 96.225 ps (at most 60), u_ready.ready[166]$_SDFF_PN1_/CLK; 24 of 10469 pins over

=================================  ==================  ==================
figure                             R17 (no repair)     R18
=================================  ==================  ==================
setup at SS / TT / FF (ps)         -472.2 / -240.5 /   -498.2 / -273.6 /
                                   -132.2              -170.4
hold at FF / TT / SS (ps)          -36.6 / - / -38.9   -29.4 / -14.0 / -11.7
hold endpoints at FF               390                 359
pins over the slew limit at SS     4,452               21
pins over capacitance              1                   0
clock pins over 60 ps at TT        37 (84.5 ps)        24 (96.2 ps)
power at TT (mW)                   83.1                83.3
IR drop VDD / VSS                  2.56% / 1.78%       2.56% / 1.78%
cells placed, cell area            -                   108,410, 15,981.9 um2
utilization                        57.1%               59.0%
DRC, LVS, routing                  pass                pass
=================================  ==================  ==================

The project's own checks on the routed base (logs under ``build/menhaden_isq/logs``):

- ``make loop-report``: loop slack at SS -196.5 ps (R17: -192.2), worst
  path ``u_issue.head_ready1[9]`` to ``head_ready1[8]``, 340.1 ps of it in
  nine repair buffers behind ``u_issue._43217_``; 12 exceptions in the
  constraints, none on the loop.
- ``make clock-report``: registers 381.5 to 451.4 ps at SS (spread 69.9),
  behind entry gates 390.8 to 451.4, head ready flops 401.8 to 425.6 (23.8),
  macro clock pins 362.4 to 487.9.
- ``make vt-share``: SLVT 10.15% of 108,410 cells.
- ``make check-floorplan``: 973 pins on their edges in order on M2 to M7,
  eight chains of 1,307 to 1,308 flops, one lockup latch: passed.
- ``make scan-shift``: at ``f3588f6`` it stopped on ``no model for
  ICGx3_ASAP7_75t_L``, the wider payload clock gates that the post-route
  repair put in; with their models (commit ``f2885ca``) all eight chains
  pass on the same netlist.

The picture is ``r18_routed_cells.png`` (the finish stage's
``reports/route_cells.png``).

The ECO stage's new repair and the post-route stage both find the nets
whose pins changed with code of the same shape (``duplicates`` pairs
``flow/eco.tcl`` lines 374 to 382 with ``flow/post_route.tcl`` lines 191
to 198); they were left apart in this run, since changing the ECO script
would have changed the inputs of the ECO stage while it was being routed.

ECO revision
------------

The ECO stage (``flow/eco.tcl``, commit ``f3588f6``) on the routed R18
base, at five threads, in the same ``make signoff``:

- Patch step (385 s): 80 gates and 8 flops added, 18 gates regrown with
  one more input, 5 of them moved to fit; the 8 flops joined chain 3
  between ``u_issue.head_flushed[4]`` and ``u_issue.decided_set1[2]``.
- Repair of the ECO's own nets (new in commit ``7c4eff5``, every other net
  marked do-not-touch): 29 nets over the slew limit on placement-estimated
  wires; 59 buffers inserted, 6 cells resized, of which
  ``u_steer.fifo_thread[9]``, ``[10]`` and ``[11]`` moved to fit.
- 2,660 base cells abut a new or regrown cell; the wires of 5,679 nets were
  destroyed for rerouting (R17: 88 cells added, no repair).
- Detailed routing: 46,034, 8,115, 5,831, 518, 58, 22, 9, 9, 0 violations
  by iteration, 4,513 s, no pin-access restart; antennas: 0 nets in
  violation.
- GDS (``reports/route_cells.png``, committed as ``r18_eco_routed_cells.png``)
  and hand-off views written.

Its sign-off lines::

  FAIL  frozen       5 of 7 items passed
        fail placement: 3 changes: u_steer.fifo_thread[10]$_SDFFE_PN0P_ (was 100.17 59.4 R0, is 100.116 59.4 R0), u_steer.fifo_thread[11]$_SDFFE_PN0P_ (was 99.792 61.02 R0, is 99.738 61.02 R0), u_steer.fifo_thread[9]$_SDFFE_PN0P_ ...
        fail listed: 3 frozen.except names that match no change: u_steer.fifo_thread?9?$_SDFFE_PN0P_, u_steer.fifo_thread?10?$_SDFFE_PN0P_, u_steer.fifo_thread?11?$_SDFFE_PN0P_
  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 79 pins over; worst u_issue.eco_cell126/A 0.4886 ns (at most 0.32)
        fail port_buffers: 2 ports meet logic with no buffer or pad between: flush_thread, flush_valid
  FAIL  slack        33 of 42 items passed
        fail setup/func/SS: -0.92954 ns (at least 0), u_steer.fifo_thread[5]$_SDFFE_PN0P_/QN to u_issue.favour[0]$_SDFF_PN0_/D; 2807 of 21508 endpoints miss, by 925.7 ns in all
        fail hold/func/FF: -0.028295 ns (at least 0), g_fifo[11].u_fifo.head_row[4]$_DFFE_PN_/QN to g_fifo[6].u_fifo.body[213]$_DFF_P_/SI; 357 of 21506 endpoints miss, by 2.669 ns in all
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 98.407 ps (at most 60), u_issue.head_ready2[9]$_SDFF_PN0_/CLK; 34 of 10477 pins over
  PASS  bench, coverage, mutants, gatesim, equiv, crossings, structure, placement, macros, grid, lvs, drc, routing, power, ir, corners, parasitics, sdc, constrained, exceptions

The three moved flops' except patterns, written with a ``?`` for each
bracket of the bus bit, matched nothing; ``signoff/menhaden_isq_eco.toml``
now names them ``u_steer.fifo_thread*9*``, ``*10*`` and ``*11*``; with
them, ``signoff run signoff/menhaden_isq_eco.toml --only frozen`` on the
same database (commit ``aa2d423``) passed 7 of its 8 items, the eighth
being the pending row for ``frozen``, which nothing failed under any more
and which was removed. The port
buffer failure is the patch's: it connects the guard's new gates to the
``flush_valid`` and ``flush_thread`` port nets instead of the nets behind
the ports' input buffers; the ECO stage has to follow each port's input
buffer when it attaches a new pin. The ECO's own misses had no row in
``signoff/pending`` when it ran, so its verdict is FAIL; they are listed now.

The project's own checks on the ECO revision, in the same ``make signoff``:
``make eco-count`` 147 added, 0 removed, 8 moved, 124 resized (fill
included), 155 of at most 250, ECO COUNT PASS; ``make check-floorplan``
passed (chains of 1,307 to 1,316 flops, chain 3 with the 8 new flops);
``make loop-report`` -357.2 ps at SS, ``head_ready2[9]`` to
``head_ready1[8]``; ``make shift-exceptions`` PASS; ``make scan-shift``
stopped on the missing ICGx3 model, and passes on all eight chains with
commit ``f2885ca``'s models (1,316 flops in chain 3). The four-state reset
check passed.

``make signoff`` ended with ``make signoff: a check failed``: the ECO
revision's sign-off (FAIL) and the scan shift simulation of both
revisions (the missing clock gate model); every other own check passed,
and ``tests/run_num_fifos_13.sh`` (the bench at 13 FIFOs) passed. Its
``--record`` wrote ``runs/signoff.csv`` for both revisions.

Second-round trial
------------------

A trial script (not committed; it reads the second round's database and
DRC report) destroyed the wires of the 327 nets named by the second
round's 285 violations and routed them again, globally and in detail (up to
21 iterations, seven threads): 2,787, 117, 52, 3, 3, 0 violations. The
result, extracted: setup at SS -501.25 ps, hold +3.38 ps (TNS 0), 33 pins
over the slew limit, none over capacitance. So a second repair round whose
reroute ends by rerouting the nets at its remaining violations closes hold
with a clean route; it has not been through sign-off, and it is the next
step for the flow (``reroute_in_detail`` in ``flow/incremental_route.tcl``).
