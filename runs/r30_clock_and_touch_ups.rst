R30: far clock sinks, a second electrical pass and a hold touch-up
==================================================================

The build cache of runs R28 and R29 was gone at the start of this run, so
both revisions were rebuilt from an empty build folder with
``make -j3 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on a
clone of commit ``1bc6371``. Synthesis, the floorplan and placement ran at
that commit. The make was then stopped between placement and the clock
tree, with the placement session left to finish, and started again at
``296b482``, whose flow changes touch only the route stage, the ECO stage
and the lockup report. Placement, the tree and global routing came out as
R28's figure for figure:

===========================  =================================================  ==================
stage                        R28                                                R30
===========================  =================================================  ==================
placement                    WNS -258.59 ps, TNS -110.4 ns, hold +2.23 ps       the same
clock trees                  WNS -280.22 ps, hold -33.17 ps                     the same
global routing after repair  WNS -324.40 ps, 54 slew pins                       the same (111 min)
detailed routing             80,303 ... 0                                       the same
extracted before repair      setup -357.89 ps, hold -58.70 ps, 1,185 slew pins  the same
===========================  =================================================  ==================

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
slack, electrical; open: clocks``. Both failures are pending rows with
nothing under them, since the second electrical pass and the hold
touch-up closed slew at SS and hold at FF:

::

  FAIL  electrical   13 of 14 items passed
          fail pending/slew/*/SS: nothing fails under the pending row menhaden_isq:electrical:slew/*/SS: remove the row
  FAIL  slack        39 of 43 items passed
          fail pending/hold/*/FF: nothing fails under the pending row menhaden_isq:slack:hold/*/FF: remove the row
          fail setup/func/SS: -0.37218 ns, disp_src2_arch[1] to u_steer.fifo2[3]/D; 1659 of 21492 endpoints miss, by 259.9 ns in all
          fail setup/func/TT: -0.17236 ns; 315 endpoints
          fail setup/func/FF: -0.074116 ns; 51 endpoints
  OPEN  clocks       11 of 16 items passed
          fail port_skew/func/SS/clk: 0.08723 ns (at most 0.0588), u_issue.iss_src1_tag[36]/CLK at 0.5035, mean 0.4162; 5 of 2409 port registers over
          fail slew/func/TT: 122.62 ps (at most 60), g_fifo[10].u_fifo.body[265]/CLK; 5 of 10469 pins over

Every other item passed, among them bench, coverage, mutants (one
survivor, the write stage's live-group enable stuck at 1), gate-level
simulation, equivalence, routing, DRC, LVS, IR drop and power. The own
checks of ``make signoff`` passed: floorplan check, SLVT share 13.52% of
110,467 cells, scan shift on all eight chains, the lockup report
(+4,899.2 ps into ``scan_lockup_5`` and +14.1 ps for hold), and the
wakeup-select loop at -188.9 ps on the base (-330.2 ps on the ECO
revision).

The five port registers over the skew limit were traced on the routed
database at SS. Four hang on ``clkbuf_leaf_208_clk_regs``, which sits at
the east end of its parent net ``clknet_5_7_0_clk_regs`` (driver at
x = 116.8 um, leaves from 94.5 to 173.8 um), so that leaf arrives 118.2 ps
after its parent's output against 45 to 60 ps for the others. The fifth,
``u_issue.decided_set1[3]``, is behind ``clkbuf_far_520809``, a far-sink
buffer on the same net. ``body[265]`` still hangs 33.9 ps of wire from its
entry leaf ``clkbuf_2_2_0_g_fifo[10].u_fifo.g_entry[4].entry_clk``
(120.5 ps at TT), although the round buffered one group of far sinks of
that net.

.. image:: r30_routed_cells.png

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
``favour_due[0]``. Run R31 takes both up.

Lockup report
-------------

``make lockup-report`` stopped on R28 with no timed path out of
``scan_lockup_5``. The latch feeds ``g_fifo[7].u_fifo.body[262]/SI``,
which sits behind an entry clock gate. With ``scan_en`` held at 1 by case
analysis the gate's SE is constant 1, and OpenSTA then passes no clock
edge through it (the same holds in R30's placement). The report now holds
each scan flop's SE pin high in place of ``scan_en``. On R30's global
placement it times the link at +276.3 ps for hold.
