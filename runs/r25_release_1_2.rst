R25 release run of 1.2
======================

Run R25 is ``make -j3 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
on a clone of commit ``ebebb31`` into an empty build folder, started at
00:21, with every stage, both revisions, both sign-offs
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

Written while the run's ECO stage and sign-off were still running; this
section is completed when they end.
