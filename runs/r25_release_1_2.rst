R25 release run of 1.2
======================

Run R25 is ``make -j3 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
on a clone of commit ``ebebb31`` into an empty build folder, started at
00:21 and ended at 06:40 (6 hours 19 minutes), with every stage, both revisions, both sign-offs
and every check of the project's own in that one invocation.
``runs/signoff.csv`` is written by its ``--record``. Figures are read from
the run's stage reports, logs and sign-off reports, which are not
committed; the sign-off lines are quoted from its make log.

What changed since run R24
--------------------------

Run R24 was made at commit ``4521c93``. The commits after it change the
flow in one place: the ECO stage gives each of the guard's new flops the
scan-enable net of the nearest base scan flop whose enable is a buffered
copy of ``scan_en`` (``ebebb31``, ``flow/eco.tcl``). In R24 all eight took
the enable net of the scan chain link's flop near x = 100 um, while the
wait counters sat near x = 170 um, and their enable pins read 0.334 ns of
slew at SS against the limit of 0.32 ns, the ECO revision's one electrical
miss. The patch step alone, run on R24's routed base before this run (three
threads, its own build folder), joined them to enable nets 2.1 to 6.0 um
away (``net10848`` and ``net10776``, whose worst slew on R24's ECO
database was 141 and 191 ps).

The other commits change ``signoff/pending`` (R24's figures; the stale
rows for the base's clocks and electrical items and the ECO's clock items
removed; the ECO's electrical row removed with the fix above), the ECO's
frozen list (the cells that moved on R24's base), comments and documents.
The base revision's inputs are those of R24, so its stages should come out
as R24's byte for byte at the same thread count; the table below compares.

Probe: the pins on which the router stops
-----------------------------------------

In R24 the first post-route round's routing stopped three times on a pin
without access (DRT-1231): ``g_fifo[5].u_fifo.body[237]/SE``,
``u_payload.g_bank[2].owner_rob[0][47]/SE`` and
``g_fifo[2].u_fifo.body[125]/D``, the same pins as in R18, R19 and R22,
and R24's record and the README said that they sit beside cells that the
round added. ``runs/r25_pin_access_probe.tcl`` prints, for each of those cells, the
pin's net with its driver and pin count, and every cell within 1 um
sideways in its own row and the rows above and below. Run on R24's
``detail_route.odb`` (before the round), ``route_1.odb`` (after it) and
``route.odb`` (the final database), two threads each, its three outputs
are the same line for line: 37 neighbouring cells, and 81 with fill and
decap, and the same nets, ``net10706`` (32 pins, driver
``load_slew10715``), ``net10835`` (52 pins, ``load_slew10844``) and
``g_fifo[2].u_fifo.g_entry[2].written_entry[17]`` (2 pins, ``_9615_``).
So neither a new neighbour nor a change of the pin's net explains the
stops; the round's repair does not touch those nets. The remedy named
after R24, keeping new cells a site away, is not founded and is not made.
The cause is not found; the passes in sessions of their own, which
destroy the stopped net's wires and route again, still serve.

Base revision
-------------

Every stage of the base came out as R24's, figure for figure, at the same
thread count (twelve): the stage reports of both runs read the same.

================================  ==========================================
stage                             R25 (the same in R24)
================================  ==========================================
placement                         WNS -255.63 ps, TNS -145.3 ns, hold
                                  +2.07 ps, 16,213 um2 (57%)
clock trees                       WNS -246.49 ps, TNS -191.7 ns, hold
                                  -20.63 ps, 16,822 um2
global routing                    overflow 0 on M2 to M7; WNS -321.82 ps,
                                  2,237 slew pins; after repair on the
                                  global routes -301.71 ps, TNS -202.2 ns,
                                  36 slew pins, 16,912 um2
detailed routing                  78,220, 22,264, 20,682, 1,251, 102, 6, 1,
                                  1, 0 violations by iteration
extracted before repair           setup -355.17 ps, hold -26.69 ps, 1,853
                                  slew pins
post-route round 1                its routing stopped on pin access
                                  (``g_fifo[5].u_fifo.body[237]/SE``),
                                  pass 1 on another
                                  (``u_payload.g_bank[2].owner_rob[0][47]/SE``,
                                  448 s), pass 2 went 12,492, 865 and
                                  stopped on a third
                                  (``g_fifo[2].u_fifo.body[125]/D``, 676 s),
                                  pass 3 went 12,492, 871, 590, 50, 1, 1, 0
                                  (880 s); setup -362.51 ps, hold -28.37 ps,
                                  2 slew pins
post-route round 2                routing 1,737, 241, 196, 7, 0; setup
                                  -362.65 ps, hold +4.79 ps, 1 slew pin
electrical fix                    routing 98, 6, 5, 0; setup -362.58 ps,
                                  hold +4.83 ps, 0 slew and 0 capacitance
                                  pins
================================  ==========================================

The routed picture, ``reports/route_cells.png`` of the base build, is the
same file as R24's (``runs/r24_routed_cells.png``, the same MD5 sum), and
``doc/images/layout.png`` is a copy of it.

``signoff run signoff/menhaden_isq.toml -j 4 --record`` (make log)::

  OPEN  slack        39 of 42 items passed, 975 s
        fail setup/func/SS: -0.36378 ns (at least 0), disp_src1_arch[0] to u_steer.fifo1[7]$_SDFF_PN0_/D; 1714 of 21492 endpoints miss, by 266 ns in all
        fail setup/func/TT: -0.17167 ns ...; 308 of 21492 endpoints miss, by 19.51 ns in all
        fail setup/func/FF: -0.069429 ns ...; 88 of 21492 endpoints miss, by 2.445 ns in all
  PASS  electrical   13 of 13 items passed, 971 s
  PASS  clocks       16 of 16 items passed, 2000 s
  PASS  drc          3 of 3 items passed, 2173 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN menhaden_isq (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure in the base's ``report.json`` equals that of R24's second
sign-off on R24's databases but the simulator's run time: setup at SS
-363.8 ps, TT -171.7 ps, FF -69.4 ps; hold +4.8 ps at FF, +6.4 ps at TT,
+8.0 ps at SS, in both modes; clock slew 51.8 ps at TT (at most 60);
no pin over the slew or capacitance limit; power 84.55 mW at TT with the
workload's activity; IR drop 2.56% (17.9 mV) on VDD and 1.78% on VSS;
routing, DRC (0 violations in the deck's rules, 54,171 markers of the
classes that stock blocks break too, not judged) and LVS pass; 101,494
cells after synthesis, 109,123 placed, 16,148.3 um2 of cells (59.6% of
the core). Setup is the base's one open item, as its pending row says.

ECO revision
------------

The ECO stage patched the guard into R25's routed base: 80 gates and 8
flops added, 18 gates given one more input (4 of them moved to fit), 63
buffers from the repair of the ECO's own nets on placement's estimate (3
widened FIFO thread flops moved to fit) and 16 cells from its repair on the
extracted wires (a fourth widened FIFO thread flop moved to fit). The
moved cells are the eight of R24 (``reports/eco_moved.txt``), which the
frozen list names. The patch step's log gives the new flops' enables::

  u_issue.favour\[0\]$_SDFF_PN0_ takes scan enable net net10702 of u_issue.head_flushed\[4\]$_SDFF_PN0_, 2.1 um away
  u_issue.wait_count1\[0\]$_SDFF_PN0_ takes scan enable net net10776 of u_issue.iss_src2_tag\[5\]$_SDFFE_PN0P_, 6.0 um away
  u_issue.wait_count0\[0\]$_SDFF_PN0_ takes scan enable net net10848 of u_steer.write_src2_tag\[21\]$_DFFE_PP_, 2.6 um away
  (favour[1] as favour[0]; the other four wait count flops as wait_count0[0])
  Inserted 8 flops between u_issue.head_flushed\[4\]$_SDFF_PN0_ and u_issue.decided_set1\[2\]$_DFF_P_, 2.6 um from the first

Routing went 46,494, 8,370 and stopped on pin access
(``g_fifo[5].u_fifo.body[324]/SE``, as in R24); one pass in a session of
its own went 46,523, 8,461, 6,177, 556, 45, 7, 3, 3, 0 with no antenna
violation. On the extracted wires the repair step read setup -944.9 ps,
36 slew pins and 1 capacitance pin before its repair, and -741.2 ps, hold
+4.5 ps, 0 slew and 0 capacitance pins after it (R24: -735.3 ps and 6
slew pins); its reroute went 1,009, 78, 39, 2, 1, 1, 0. The hold step
found no endpoint under 0 ps.

``signoff run signoff/menhaden_isq_eco.toml -j 4 --record`` (make log)::

  PASS  frozen       7 of 7 items passed, 466 s
  PASS  electrical   13 of 13 items passed, 1101 s
  OPEN  slack        39 of 42 items passed, 1112 s
        fail setup/func/SS: -0.74119 ns (at least 0), u_steer.fifo_thread[7]$_SDFFE_PN0P_/QN to u_issue.favour[1]$_SDFF_PN0_/D; 2481 of 21508 endpoints miss, by 532.5 ns in all
        fail setup/func/TT: -0.22418 ns (at least 0), u_steer.fifo_thread[3]$_SDFFE_PN0P_/QN to u_issue.favour[0]$_SDFF_PN0_/D; 467 of 21508 endpoints miss, by 31.16 ns in all
        fail setup/func/FF: -0.068962 ns (at least 0), disp_src1_arch[0] to u_steer.fifo1[7]$_SDFF_PN0_/D; 89 of 21508 endpoints miss, by 2.606 ns in all
  PASS  clocks       16 of 16 items passed, 1998 s
  PASS  gatesim      24 of 24 items passed, 2183 s
  PASS  drc          3 of 3 items passed, 2546 s
  SIGNOFF OPEN menhaden_isq_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

The electrical items pass: the scan-enable change removed R24's six pins
over the slew limit, and no other pin is over either limit. From its
``report.json``: hold +4.4 ps at FF, +6.4 ps at TT, +8.1 ps at SS; clock
slew 51.6 ps at TT; power 84.68 mW; IR drop 2.56% (17.9 mV) on the worst
rail; 101,646 cells after synthesis, 109,290 placed, 16,172.1 um2 of
cells; goals cells_added 167 and cells_moved 8 (at most 250 each). The
ECO's one open item is setup through the favour path, 5.9 ps worse at SS
than in R24 and 24.5 ps better at TT.

Where the favour path's time goes (R24's sign-off report of the same
path shape, ``fifo_thread[3]`` into ``favour[0]``, read for this record):
the thread flop's QN and an inverter to 0.69 ns, the guard's mask gate and
two wire buffers to 0.84 ns, the head's eligibility to 1.19 ns, the
clustered loop tree that spreads it over the age matrix to 1.50 ns, the
blocking OR and the grant to 1.96 ns, and the guard's own four gates to
2.27 ns, against a required time of 1.53 ns. Most of it is the base's
eligibility and grant; the guard's gates after the grant are about 0.26
ns of it.

The project's own checks (make log, after both sign-offs)
----------------------------------------------------------

====================================  =========================================
check                                 R25
====================================  =========================================
floorplan and pins (both revisions)   pass; floorplan utilization 48.13%,
                                      placed 59.33% (ECO database); chain 3
                                      of the ECO revision at 1,316 flops
SLVT share                            13.66% of 109,123 cells (at most 28%)
clock report (base, SS)               every register 411.2 / 450.4 / 487.7 ps
                                      (min / mean / max); entry-gate
                                      registers 433.9 / 451.8 / 487.7; head
                                      ready flops 439.4 / 448.3 / 458.6;
                                      macro clock pins 415.3 / 478.2 / 543.9
loop report, base                     -100.3 ps at SS (R24 the same)
loop report, ECO revision             -178.3 ps at SS, ``head_ready2[5]`` to
                                      ``head_ready1[8]`` (R24: -193.0 ps)
lockup latch (shift)                  max into it +4,884.6 ps, min into it
                                      +26.1 ps
shift exceptions                      pass, 77 D pins of scan flops whose SE
                                      is scan_en (both revisions)
scan shift (routed netlists)          pass, all eight chains, 256 bits each
                                      (both revisions)
ECO count                             pass: 167 added, 0 removed, 8 moved,
                                      144 resized; 175 of at most 250
four-state reset check                pass
====================================  =========================================

The make ends without ``make signoff: a check failed``: every project
check passed, and both verdicts are OPEN, the one item open in each being
setup, which its pending row lists.

Verdicts
--------

- Base: ``SIGNOFF OPEN menhaden_isq: 27 passed; open: slack`` (1.1: open
  on slack, clocks and electrical).
- ECO revision: ``SIGNOFF OPEN menhaden_isq_eco: 28 passed; open: slack``
  (1.1: open on slack, clocks and electrical; R24: FAIL on the frozen list
  and a stale row, open on slack and electrical).

Pictures
--------

``doc/images/layout.png``: the base after detailed routing and the
post-route stage, cells by unit, as ``flow/finish.tcl`` writes it
(``reports/route_cells.png``; the same file as ``runs/r24_routed_cells.png``).
``runs/r25_eco_routed_cells.png``: the ECO revision's routed database,
written by the same script; at this scale it shows no difference from the
base, since 167 of its 109,290 cells are new.
