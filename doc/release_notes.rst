Release notes
=============

After 1.2
---------

The starvation guard is restructured: each cycle's wait is registered in
two parts, ``held_q`` and ``issued_q``, and the count and the favour are
formed from flops a cycle later, so that no guard flop waits behind the
grant for more than one OR (commit ``c772a72``). The bench prints the same
lines as with 1.2's guard. The ECO stage builds the favour before the
masks, and keeps new registers' cones off deeper base nets (commit
``bd3b7a7``). A unit testbench and hand-made mutants of the guard are in
``tests/``.

Neither ECO run since 1.2 replaces 1.2's ECO revision
(``runs/r26_guard_restructure.rst``). Run R26 was functionally wrong, which
sign-off caught (equiv, gate-level simulation). Run R27 is equivalent to its netlist and reads -46.2 ps on the loop with the guard (1.2: -178.3 ps), but its setup at SS is -719.2 ps (1.2: -741.2 ps), four of its new pins are over the slew limit, and
adds and moves 255 cells against the limit of 250.

1.2
---

Release 1.2 is run R25 (``runs/r25_release_1_2.rst``): ``make -j3 signoff
THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on a clone of commit
``ebebb31`` into an empty build folder, with every stage, both revisions,
both sign-offs and every check of the project's own in that one
invocation. ``runs/signoff.csv`` is its record. The design is **not signed
off**: the base revision ends ``SIGNOFF OPEN
menhaden_isq: 27 passed; open: slack`` and the starvation-guard revision
``SIGNOFF OPEN menhaden_isq_eco: 28 passed; open: slack``, each open on
setup alone, with the rows of ``signoff/pending``.

Changes since 1.1 (their trials and runs are in ``runs/r21_release_1_1.rst``,
``runs/r22_loop_trees.rst``, ``runs/r23_release_candidate.rst`` and
``runs/r24_release_candidate.rst``):

- Placement: the wakeup-select loop's wide nets, which repair_design
  strings into chains of repair buffers, are driven from clustered trees
  (``flow/loop_trees.tcl``), and the setup repair is called again while it
  gains 5 ps or more (placed WNS -255.6 ps; 1.1: -364.9 ps).
- Clock tree leaves of at most 12 um instead of 20.
- Repair on the global routes before detailed routing
  (``GLOBAL_ROUTE_REPAIR=1``): the global routes' WNS from -321.8 to
  -301.7 ps, and the pins over the slew limit from 2,237 to 36.
- A post-route electrical fix (``flow/electrical_fix.tcl``) after the
  rounds, on the timer's own list of slew and capacitance violators from
  the extracted wires.
- Detailed routing runs once in a session; what it leaves (a pin without
  access, violations, antenna diodes) is routed again by passes in sessions
  of their own (``flow/detail_pass.tcl``), since a second call in one
  session did not see the database's changes (R23). The reroute stops if
  a changed net has no global-route guides.
- The ECO stage gives each of the guard's new flops the scan-enable net of
  the nearest base scan flop whose enable is a buffered copy of
  ``scan_en`` (R24: six enable pins over the slew limit).
- ``signoff/pending`` lost the rows under which nothing fails any more
  (base clocks and electrical, ECO clocks and electrical), and the ECO's
  frozen list names the cells that move on this base.

Base revision
~~~~~~~~~~~~~

``SIGNOFF OPEN menhaden_isq: 27 passed; open: slack`` (1.1: open on slack,
clocks and electrical). Every figure equals run R24's (commit
``4521c93``).

- Pass: function (bench, coverage 100% lines and branches, mutants),
  gate-level simulation (24 of 24), equivalence, crossings, structure,
  placement, macros, grid, clocks (clock slew 51.8 ps at TT; 1.1: 23 pins
  over 60 ps), electrical (no pin over the slew or capacitance limit; 1.1:
  41 and 1), power (84.55 mW at TT), IR drop (VDD 2.56%, VSS 1.78%),
  routing, DRC (0 violations) and LVS (0 of 109,542 nets open, 0 shorts).
  Hold is met at every corner in both modes (+4.8 ps at FF).
- Open: setup at SS -363.8 ps (1,714 of 21,492 endpoints; 1.1: -493.4
  ps), TT -171.7 ps, FF -69.4 ps.
- Own checks on the routed database: floorplan, pins and chains pass,
  SLVT share 13.66%, scan shift passes on all eight chains, shift
  exceptions and the lockup latch pass, the four-state reset check
  passes, wakeup-select loop -100.3 ps at SS (1.1: -200.0 ps).

Starvation-guard revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage patched the guard into R25's routed base in the same run:
167 cells added and 8 moved (175 of the 250 allowed; 1.1: 161 and 8).
Each new flop takes the scan-enable net of the nearest base scan flop.

``SIGNOFF OPEN menhaden_isq_eco: 28 passed; open: slack`` (1.1: open on
slack, clocks and electrical).

- Pass: frozen, port buffers, bench (dispatch 4.000, issue 6.000),
  coverage, mutants, gate-level simulation, equivalence, crossings,
  structure, clocks (51.6 ps at TT), electrical (no pin over the slew or
  capacitance limit), LVS, routing, DRC, power (84.68 mW), IR drop
  (2.56%). Hold is met at every corner in both modes (+4.4 ps at FF).
- Open: setup at SS -741.2 ps into ``u_issue.favour[1]`` (1.1: -873.8
  ps), TT -224.2 ps, FF -69.0 ps.
- Own checks: ``make eco-count`` PASS (167 added, 8 moved), floorplan
  check passes (chain 3 at 1,316 flops), scan shift and shift exceptions
  pass, loop with the guard's term -178.3 ps at SS (1.1: -278.1 ps).

Open rows
~~~~~~~~~

``signoff/pending`` lists, with their figures, causes and attempts: the
setup of both revisions, the wakeup-select loop's slack and reserve for
the guard, the size estimate, and the ECO revision's figures.

1.1
---

Release 1.1 is run R21 (``runs/r21_release_1_1.rst``): ``make -j3 signoff
THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on a clone of commit
``01b475a`` into a build folder that was empty at the start, with every
stage, both revisions and every check of the project's own in that one
invocation. ``runs/signoff.csv`` is its record. The design is **not signed
off**: both revisions end ``SIGNOFF OPEN`` with the open rows of
``signoff/pending``.

Changes since 1.0: two post-route rounds, hold repaired in the last round
only with the kit's hold buffers, the reroute of the nets at the router's
last violations, the ECO stage's guard pins behind the ports' input
buffers and its repair on extracted wires, hand-off views at TT as well
(runs R19 and R20).

Base revision
~~~~~~~~~~~~~

``SIGNOFF OPEN menhaden_isq: 25 passed; open: slack, clocks, electrical``.

- Pass: function (bench, coverage 100% lines and branches, mutants),
  gate-level simulation, equivalence, crossings, structure, placement,
  macros, grid, power (83.3 mW at TT), IR drop (VDD 2.56%, VSS 1.78%),
  routing, DRC (0 violations in the deck's 258 rules) and LVS (metal and
  vias traced to the cells' pins; the kit has no LVS deck). Hold is met at
  every corner in both modes (+3.0 ps at FF; 1.0: -29.4 ps).
- Open: setup at SS -493.4 ps (2,165 of 21,492 endpoints), TT -272.9 ps,
  FF -170.4 ps; 41 pins over the slew limit at SS and 1 over capacitance;
  23 clock pins over the clock slew limit at TT (99.4 ps).
- Own checks on the routed database: floorplan, pins and chains pass
  (``make check-floorplan``), SLVT share 10.13% (``make vt-share``), scan
  shift passes on all eight chains, shift exceptions and the lockup latch
  pass, wakeup-select loop -200.0 ps at SS (``make loop-report``).

Starvation-guard revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage patched the guard into R21's routed base in the same run:
80 gates and 8 flops added, 18 gates regrown (5 moved to fit), 59
buffers from the repair of the ECO's nets on placement's estimate (3
widened FIFO thread flops moved to fit) and 14 from the repair on the
extracted wires: 161 cells added and 8 moved, against the limit of 250.

``SIGNOFF OPEN menhaden_isq_eco: 26 passed; open: slack, clocks,
electrical`` (1.0: ``SIGNOFF FAIL``).

- Pass: frozen, port buffers, bench (dispatch 4.000, issue 6.000),
  coverage, mutants, gate-level simulation, equivalence, crossings,
  structure, LVS, routing, DRC, power (83.5 mW), IR drop.
- Open: setup at SS -873.8 ps into ``u_issue.favour[0]`` (1.0: -929.5
  ps); hold -7.9 ps at FF on one scan link inside the issue core (1.0:
  -28.3 ps on 357); 42 pins over the slew limit at SS and 1 over
  capacitance (the base's); 23 clock pins over the clock slew limit at TT.
- Own checks: ``make eco-count`` PASS (161 added, 8 moved, 169 of 250),
  floorplan check passes (chain 3 at 1,316 flops), loop with the guard's
  term -278.1 ps, shift exceptions and scan shift pass.

Open rows
~~~~~~~~~

``signoff/pending`` lists, with their figures and causes: ``slack``,
``clocks`` and ``electrical`` of both revisions, the size estimate, the
wakeup-select loop's reserve for the guard and the ECO revision.

1.0
---

Release 1.0 is run R18 (``runs/r18_clean_rebuild.rst``): ``make signoff``
on a checkout of commit ``f3588f6``, built into a build folder that was
empty at the start of the run's session, with the sign-off configuration,
constraints and bench of that commit. The design is **not signed off**:
the base revision ends ``SIGNOFF OPEN``, with the open rows of
``signoff/pending``, and the starvation-guard revision ``SIGNOFF FAIL``
(below).

How the run was made, in short: the stages up to detailed routing ran from
a checkout of commit ``0352c73``, whose inputs to those stages are the same
byte for byte (the stages' content-hash stamps did not change); the first
post-route repair round ran under commit ``7c4eff5``'s script and its
files were renamed to the route stage's outputs; ``make signoff`` at
``f3588f6`` then found those stages up to date and built the rest. The
scan shift simulation of that run stopped on a missing model for the
wider clock gates that the post-route repair put in; commit ``f2885ca``
adds it, and the simulation passes on the same netlist.

Base revision
~~~~~~~~~~~~~

``SIGNOFF OPEN menhaden_isq: 25 passed; open: slack, clocks, electrical``.

- Pass: function (bench, coverage 100% lines and branches, mutants),
  gate-level simulation, equivalence with the synthesized netlist and the
  RTL, crossings, structure, placement, macros, grid, power (83.3 mW at TT),
  IR drop (VDD 2.56%, VSS 1.78%), routing, DRC (63 sampled windows of 315)
  and LVS (metal and vias traced to the cells' pins; the kit has no LVS
  deck).
- Open: setup at SS -498.2 ps (2,162 of 21,492 endpoints), TT -273.6 ps,
  FF -170.4 ps; hold -29.4 ps at FF (359 endpoints); 21 pins over the slew
  limit at SS; 24 clock pins over the clock slew limit at TT (96.2 ps).
- Own checks on the routed database: floorplan, pins and chains pass
  (``make check-floorplan``), SLVT share 10.15% (``make vt-share``), scan
  shift passes on all eight chains (commit ``f2885ca``), wakeup-select loop
  -196.5 ps at SS (``make loop-report``).

Starvation-guard revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage patched the guard into the routed R18 base: 80 gates and
8 flops added, 18 gates regrown with one more input (5 of them moved to
fit), and 59 buffers added and 6 cells resized by the repair of the ECO's
own nets, of which 3 widened FIFO thread flops moved to fit: 147 cells
added and 8 moved, against the limit of 250. The 8 flops joined chain 3.
The patch step destroyed the wires of 5,679 nets, the ECO's and those of
2,660 base cells next to a new or regrown cell, for rerouting.
Its detailed routing reached 0 violations after nine iterations, with no
antenna violation, and its GDS and hand-off views are written.

``SIGNOFF FAIL menhaden_isq_eco: 25 passed; failed: frozen, slack, clocks,
electrical``.

- Own checks: ``make eco-count`` passes (147 added, 8 moved, 155 of 250),
  the floorplan check passes, the wakeup-select loop with the guard's term
  is -357.2 ps at SS; the scan shift passes on all eight chains with the
  wider clock gates' models (commit ``f2885ca``).
- Pass: bench (dispatch 4.000, issue 6.000), coverage, mutants, gate-level
  simulation, equivalence, crossings, structure, placement, macros, grid,
  power, IR drop, routing, DRC and LVS.
- Fail: setup at SS -929.5 ps into ``u_issue.favour[0]`` (2,807
  endpoints), hold -28.3 ps at FF, 79 pins over the slew limit at SS, 34
  clock pins over the clock slew limit at TT, ``flush_valid`` and
  ``flush_thread`` meeting the guard's new gates with no input buffer
  between, and the ``frozen`` check, whose except patterns for the three
  moved FIFO thread flops matched nothing. None of these had a pending row
  when the run was made, hence FAIL and not OPEN; they are listed now, and
  the patterns are corrected (with them, the frozen check's items pass on
  the same database).

Open rows
~~~~~~~~~

``signoff/pending`` lists, with their figures and causes: ``slack``,
``clocks`` and ``electrical`` of the base revision, the size estimate, the
wakeup-select loop's reserve for the guard, the ECO revision, and the
manner of the release run above.
