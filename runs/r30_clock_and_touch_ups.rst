R30: far clock sinks, a second electrical pass and a hold touch-up
=================================================================

The build cache of runs R28 and R29 was gone at the start of this run, so
both revisions were rebuilt from an empty build folder with
``make -j3 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on a
clone of commit ``1bc6371``. Synthesis, the floorplan and placement ran at
that commit. The make was then stopped between placement and the clock
tree, with the placement session left to finish, and started again at
``296b482``, whose flow changes touch only the route stage, the ECO stage
and the lockup report. Placement, the tree and global routing came out as
R28's figure for figure:

=================================  ====================  ====================
stage                              R28                   R30
=================================  ====================  ====================
placement                          WNS -258.59 ps, TNS   the same
                                   -110.4 ns, hold
                                   +2.23 ps
clock trees                        WNS -280.22 ps, hold  the same
                                   -33.17 ps
global routing after repair        WNS -324.40 ps, 54    the same (111
                                   slew pins             minutes)
detailed routing                   80,303 ... 0          the same
extracted before repair            setup -357.89 ps,     the same
                                   hold -58.70 ps, 1,185
                                   slew pins
=================================  ====================  ====================

Far clock sinks
---------------

Placement split FIFO 10 between the west FIFOs and the north band, over
x = 84.5 to 207.7 um (every other FIFO spans at most 58 um). Each entry's
clock gate drives a small tree whose buffers sit with one part of the
entry, so 267 of the 281 register clock pins more than 25 um from their
driver on R30's tree are FIFO 10 entry flops, up to 61.6 um away
(``body[156]``, R28's worst clock pin at 216.3 ps at TT). Placement's
estimate of the clock wires on M5 shows no clock pin over 60 ps at TT and
no port register more than 50 ps from the mean at SS, so the tree stage
cannot see the misses; they appear on the routed wires.

The first post-route round used to widen each clock driver whose loads see
an edge over 60 ps at SS. It now gives a net over that bound a buffer
beside each group of registers or clock gates more than 20 um from the
driver (groups within 12 um), and widens the driver only when no sink is
that far. In R30 it buffered 56 groups on 22 nets and widened 20 drivers.

The first attempt stopped on the flow's own guide check: 12 of the 56 new
nets had no global-route guides, because the buffers went in before
``global_route -start_incremental``. On R30's detailed route the same
insertion after the start left all 129 changed nets with guides (trial
beside the run), and commit ``71aecd5`` moves the start ahead of every
change in the round. The route stage was run again from R30's detailed
route at that commit.

Electrical passes and hold touch-up
-----------------------------------

The route stage's own figures on its extraction (``reports/post_route.txt``):

=============================  ==================  ==================
figure                         R28                 R30
=============================  ==================  ==================
round 1 setup / hold (ps)      -356.92 / -81.92    -354.42 / -155.99
round 2 setup / hold (ps)      -373.32 / -1.84     -351.29 / +4.98
electrical fix setup / hold    -373.18 / -1.75     -340.44 / +4.86
pins over the slew limit       6                   0
=============================  ==================  ==================

The second electrical pass found no pin over the limits and left
route.odb as the first wrote it.

Sign-off
--------

The base's sign-off ended ``SIGNOFF FAIL menhaden_isq: 25 passed; failed:
slack, electrical; open: clocks``. Its item lines were not read before the
session ended, so the base's own figures are not given here.

The ECO stage on R30's base passed ``make eco-count`` (216 of 250). Its
sign-off ended ``SIGNOFF FAIL menhaden_isq_eco: 25 passed; failed: frozen,
slack, clocks; open: electrical``:

::

  FAIL  frozen       6 of 7 items passed
          fail placement: 1 changes: u_steer._62374_ (was 125.442 63.18 R0, is 125.388 63.18 R0)
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 8 pins over; worst u_issue.eco_cell166/B2 0.3428 ns (at most 0.32)
  FAIL  slack        35 of 42 items passed
          fail hold/func/FF: -0.013025 ns, flush_thread to u_issue.favour_due[0]/D; 1 endpoint
          fail setup/func/SS: -0.59874 ns, u_issue.issued_q[1]/QN to u_payload.g_bank[2].row_free[8]/D
  FAIL  clocks       11 of 16 items passed
          fail port_skew/func/SS/clk: 0.087943 ns (at most 0.0588), u_issue.iss_src1_tag[36]/CLK; 5 of 2411 over
          fail slew/func/TT: 126.57 ps (at most 60), g_fifo[10].u_fifo.body[265]/CLK; 6 of 10481 pins over

Against R28/R29 the far-sink buffers cut the clock pins over 60 ps at TT
from 121 to 6 (worst 216.3 to 126.6 ps) and the port registers over the
skew limit from 90 to 5. The frozen list names R29's moved steering gate
``u_steer._62371_``, while on R30's base the ECO moved ``_62374_``, so the
list must be made again from R30's ``reports/eco_moved.txt``. The ECO's
electrical step left its own gate input ``eco_cell166/B2`` at 0.3428 ns,
and the ECO's hold touch-up did not clear ``flush_thread`` into
``favour_due[0]`` (the step's log was not read). These are the next work.

Lockup report
-------------

``make lockup-report`` stopped on R28 with no timed path out of
``scan_lockup_5``. The latch feeds ``g_fifo[7].u_fifo.body[262]/SI``,
which sits behind an entry clock gate. With ``scan_en`` held at 1 by case
analysis the gate's SE is constant 1, and OpenSTA then passes no clock
edge through it (the same holds in R30's placement). The report now holds
each scan flop's SE pin high in place of ``scan_en``. On R30's global
placement it times the link at +276.3 ps for hold.
