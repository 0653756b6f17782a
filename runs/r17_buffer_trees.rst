R17 synthesis buffer trees and the block's middle
=================================================

Run R16 left 8,925 detailed-routing violations at x = 100 to 240 um, and with
the kit's stock 25% reserve its global route overflowed 20,341 tracks there.
Its record traced the crossing nets to the tag broadcast into the issue
core's compare sites and named an architecture change as the remedy. Before
that change, run R17 tried the issue core's arrangement once more and then
measured where the crossing nets come from in the netlist itself.

Every trial below starts from R16's synthesized netlist (the RTL and the
synthesis script are those of R16) and the flow of commit ``229c176``, with
the trial floorplans of ``runs/r17_floorplan_trials.patch`` applied in a
worktree of their own, three threads each. Each is judged by the flow's
short global route of a fresh global placement (``make route-trial``, three
extra iterations, the kit's 25% reserve on M2 to M7) and by the nets that
cross vertical cuts of that placement (``make cut-crossings``, which counts
a net when its pins lie on both sides of the cut).

Trials
------

=====  ==============================================================  =====  =====  =====  =====  ==========  ========
trial  floorplan                                                       x=130  x=160  x=190  x=220  overflow H  V
=====  ==============================================================  =====  =====  =====  =====  ==========  ========
A      the flow's: issue core and ready table in one region            3,259  3,520  3,037  3,124  14,780      635
B      ready table in a strip along the region's south edge            4,051  4,418  4,103  3,173  44,848      10
C      ready table in a strip along the region's north edge            3,918  3,965  3,780  3,170  35,943      62
D      ready table outside any region; region for the issue core       2,224  3,807  3,735  2,464  30,462      131
E      ready table in a central column, issue core either side         2,715  4,544  3,980  2,235  stopped     -
F      issue core split by head: heads 0 to 5 west, 6 to 11 east       4,277  5,105  4,789  4,640  79,937      544
G1     A, with synthesis's 12,424 buffers removed before placement     2,048  1,933  1,822  2,172  1           0
G2     A, with the 5,087 buffers of the issue core and ready table     2,659  2,613  2,639  2,105  -           -
=====  ==============================================================  =====  =====  =====  =====  ==========  ========

Trial E's global route stopped (``GRT-0229``, an edge's usage over its
limit). G2's short route was not run to its end; its cut counts alone put it
between A and G1.

Every arrangement of the regions made the middle worse. Trial F, which put
each head's compare sites on its FIFO's side by tracing the cone of each
head's ready flops, pulled the FIFOs to their sides as intended (FIFOs 0 to 5
at x = 69 to 128 um, 6 to 11 at 264 to 331 um), but the shared logic between
them (grant, age matrix, crossbar, ready table: half the region's area) then
carried every head's traffic across the middle.

Cause
-----

In A, 1,625 of the 3,520 nets across x = 160 um run from the issue core to
the issue core, and most of them are anonymous nets of synthesis's buffer
trees. ABC buffers every wide fanout, such as a head's destination tag bit
that feeds about 64 compare sites, as a tree built from the logic alone: each
leaf buffer drives a set of sinks chosen without their places, so each leaf
net spans the region, and a bit crosses the middle once for each leaf (786
crossing nets from the heads' 96 destination tag bits, 307 from the 32
wakeup tag bits, in R16's count). Global placement cannot gather such a
leaf's sinks, since they belong to different heads.

With synthesis's buffers removed before global placement (G1), each tag bit
is one net, the placer puts each head's sites on its FIFO's side, and a
short route of the placement with the kit's reserves overflowed one track,
against 14,780 with the buffers. Repair after placement then buffers each
net by the places of its sinks.

Run R14's record tried the same removal once, for timing only
(repair then started from -1,021.9 ps, and the trial was stopped); it was
not judged for routing then.

Fix
---

Commit ``924096a`` (with ``fde6d03``, which finds the buffers through the
timer, since names with escaped brackets are not found by name) removes
synthesis's buffers in the global placement step, before placement
(``REMOVE_SYNTH_BUFFERS``, on by default). The issue core region is still
sized with their area, as a stand-in for repair's buffers.

Flow run
--------

The run used eight threads (fourteen in detailed routing), in a worktree
that followed the commits below: synthesis to placement at ``fde6d03``, the
clock tree and routing at ``f9d5f2b``, the post-route stage at ``2e34071``
and again at ``ecf76c6``. Every stage's inputs are those of ``ecf76c6``, so
the stamps of a build from that commit match these stages.

Global placement removed 12,424 buffers. Repair after placement then
buffered 2,590 nets for slew and capacitance (9,817 buffers, 16.7% more
area) and timing repair started from -1,167.7 ps::

       0* |  ... | -1167.741 |  -595683.0 |  -917004.4 |   2003 | u_steer.g_thread\[1\].g_arch\[9\].fifo\[3\]$_DFFE_PP_/D
    final |  ... |  -371.400 |  -205052.0 |  -299659.5 |   1821 | u_steer.fifo2\[17\]$_SDFF_PN0_/D

A second placement of the same floorplan (R17b, six threads) kept the trees
of more than 100 sinks (2,067 buffers: the core reset, the flush ROB tags,
four write-stage selects of 752 sinks) and removed the other 10,357; its
timing repair started from -902.4 ps. It was stopped before its end once
R17's routing showed no overflow, so its figures are not compared further.

The placement closed at (SS, ideal clocks, ``reports/place_wns.txt``)::

  worst slack max -364.87
  tns max -295401.91
  worst slack min 2.07
  Design area 16149 um^2 56% utilization.

against -232.4 ps and 15,716 um2 in R16: the buffers that repair builds for
slew along the placed wires are slower than ABC's, which were sized for
delay. The short global route of this placement, with the kit's 25%
reserve, has no overflow on any layer::

  M2              750236        504799           67.29%             0 /  0 /  0
  M3             1010190        561097           55.54%             0 /  0 /  0
  M4              780022        440134           56.43%             0 /  0 /  0
  M5              752025        152560           20.29%             0 /  0 /  0
  M6              488943        209523           42.85%             0 /  0 /  0
  M7              494753         11014            2.23%             0 /  0 /  0
  Total          4276169       1879127           43.94%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1331337 um

(``runs/r17_placement.png``: the issue core in red, the FIFOs in blue,
steering in green, the payload row lists in orange.)

Clock tree
----------

With each leaf's sinks bounded to 20 um (commit ``f9d5f2b``), the tree at
SS (``make clock-report``, estimated wires):

===================================  =====  =====  =====  =====  ======  ===============
clk sinks at SS (ps)                 count  min    mean   max    spread  R16 spread
===================================  =====  =====  =====  =====  ======  ===============
every register                       10408  414.1  457.0  504.0  89.9    88.4
registers behind entry gates         4536   422.8  473.7  504.0  81.2    68.1
head ready flops (select loop)       24     433.1  446.5  468.9  35.8    81.5
macro clock pins                     16     416.6  492.5  564.7  148.1   101.3
===================================  =====  =====  =====  =====  ======  ===============

The head ready flops now lie within 35.8 ps of each other (81.5 ps in R16),
and the wakeup-select loop (``make loop-report``) is at -126.5 ps after the
tree, against -203.3 ps in R16. Its worst path now spends about 300 ps in a
chain of nine slew buffers (``load_slew*``, ``wire*``) on one grant's
broadcast, which repair built for slew, not delay.

After the tree's repair (``reports/cts_wns.txt``)::

  worst slack max -376.19
  tns max -317383.69
  worst slack min -33.87
  Design area 16747 um^2 58% utilization.

Hold repair stopped at its bound of 5% more cells (5,230 buffers, RSZ-0060)
with -34.2 ps left at a scan input (``g_fifo[7].u_fifo.head_entry[45]/SI``),
for the post-route stage to finish.

Global routing
--------------

Global routing of the tree's database, with the kit's reserve, left no
overflow on any layer after 4 of its 30 extra iterations (R16: 742 tracks
after 5 iterations, 94 after 30 with 10% reserves on M4 and M6, and 20,341
with the kit's reserve)::

  M2              749921        509087           67.89%             0 /  0 /  0
  M3             1010190        564350           55.87%             0 /  0 /  0
  M4              780022        454721           58.30%             0 /  0 /  0
  M5              752025        161666           21.50%             0 /  0 /  0
  M6              488943        224348           45.88%             0 /  0 /  0
  M7              494753         13636            2.76%             0 /  0 /  0
  Total          4275854       1927808           45.09%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1369447 um

Total wire is 1,369,447 um against R16's 1,715,566 um (-20%). Setup on the
global routes is -415.8 ps.

Detailed routing
----------------

Detailed routing started from that global route and reached zero
violations in its tenth iteration (``logs/route.log``), in 52 minutes at 14
threads (R16: 8,925 left after thirteen iterations and four hours)::

  iteration   0      1      2      3     4   5   6   7   8   9
  violations  75146  21475  19952  1265  99  27  21  16  16  0

Iteration 0 left mostly M2 end-of-line keep-outs (31,446), as on every run
of this kit.

Post-route stage
----------------

The stage extracted the routed wires at both corners
(``reports/post_route.txt``)::

  == detailed routing
  worst slack max -480.18
  tns max -533153.69
  worst slack min -38.68
  pins over the slew limit 4466
  pins over the capacitance limit 1

Its repair then found 227 nets over the slew limit and one over
capacitance (375 buffers, 44 cells resized) and 643 hold endpoints (1,053
hold buffers), legalized, and destroyed the wires of 3,069 of the 4,497
nets it had touched. The detailed router's first pass over the routed
block counted 6,624,850 violations, against 75,146 in the first pass of the
full route, and the tool ended with a segmentation fault. The cause was not
found in this run. Commit ``2e34071`` makes the repair a setting
(``POST_ROUTE_REPAIR``), off by default, and the stage then writes the
routed database as it stands; the figures above are therefore the base's
routed timing, before any repair on the extracted wires.

Starvation-guard ECO on the routed base
---------------------------------------

The ECO stage's patch step on R17's routed base first stopped in
legalization (``DPL-0017``): the medians of their neighbours had put the
wait counters' new cells in the north band and the favour flops west of the
exclusive region. Commit ``e7b1f94`` starts each new cell of the region's
group inside the region's box. The patch step then found the logic
difference in 193 s, added 80 cells and 8 flops, gave 18 gates one more
input (5 of them moved to fit: ``u_issue._43448_``, ``_43463_``, ``_43470_``,
``_43472_``, ``_43482_``), found 1,331 base cells beside new or regrown
cells and destroyed the wires of 2,979 of the 3,067 nets it touched, in
280 s. ``make eco-count`` on that database::

  cells_added    88
  cells_removed  0
  cells_moved    5
  cells_resized  18
  added_and_moved 93 of at most 250
  ECO COUNT PASS

The ECO configuration's ``[frozen]`` exceptions now name those five gates.
Its detailed routing then met the same fault as the post-route stage: the
router's first pass over the routed base counted 2,445,016 violations at
30% of the block, and the run was stopped. That base had been written
after extraction (next section).

First sign-off, and the router's patches
----------------------------------------

``signoff run signoff/menhaden_isq.toml -j 8 --record`` on the routed base
of commit ``2e34071`` (52 minutes) gave::

  SIGNOFF OPEN menhaden_isq (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

Function, coverage, mutants, gate-level simulation, equivalence, crossings,
structure, placement, macros, grid, power (83.1 mW) and IR drop passed. The
routing check found markers that the router's own last pass had not
(``Min_Area/M2`` 25,559, ``Corner_Spacing/M3`` 16,022 and others), the DRC
deck found ``V1.M2.EN.2`` (V1 end-cap on M2) 18,572 times, a rule that R14's
sign-off had not broken once, and LVS found 11 database shapes missing from
the GDS. The sign-off tool's own help names the cause: extraction drops the
router's patches, so the database must be written before
``extract_parasitics``, and the post-route stage had written ``route.odb``
after it. Commit ``ecf76c6`` writes the database, DEF and netlist first.
Both incremental reroutes above started from extracted databases (the
post-route stage from its own extraction, the ECO from that ``route.odb``),
which is the likely cause of their millions of violations; neither has been
run again with the patches kept.

Sign-off
--------

The post-route stage of commit ``ecf76c6`` wrote the same routed database
again, before extraction, and ``make finish views`` streamed it. Sign-off of
that database at commit ``ecf76c6`` ended ``SIGNOFF FAIL``, only because
the pending rows of routing, DRC and LVS were still listed while nothing
failed under them. Routing (the router's checker afresh, opens, shorts),
DRC (the deck on 63 of the die's 315 windows, which the tool draws; 51,963
markers in 17 rules that stock blocks break too are not judged) and LVS
(metal and vias traced to the cells' pins; the kit has no LVS deck)
passed. With those rows removed (commit ``3a38c7f``), sign-off ran again on
the same database (``signoff run signoff/menhaden_isq.toml -j 8 --record``,
``runs/signoff.csv``)::

  SIGNOFF OPEN menhaden_isq (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the open checks:

=====================  ==================================================================
check                  R17 (sign-off)
=====================  ==================================================================
setup func             SS -472.2 ps (2,171 of 21,492 endpoints, worst ``disp_src1_arch[12]``
                       into ``u_steer.fifo1[42]``), TT -240.5 ps, FF -132.2 ps
hold func and shift    SS -38.9 ps, TT -35.4 ps, FF -36.6 ps (390 endpoints at FF), worst
                       ``scan_in[6]`` into ``g_fifo[7].u_fifo.head_entry[45]/SI``
slew                   4,452 pins at SS (worst 0.595 ns at ``g_fifo[9].u_fifo._7104_/B1``),
                       141 at TT, 72 at FF
capacitance            1 pin (27.3 fF on 23.0 fF at ``u_issue._37767_/Y``)
clock slew at TT       37 of 10,469 clock pins (84.5 ps at ``u_issue.head_ready2[9]/CLK``)
power at TT            83.1 mW (2.5 mW taken for each macro)
static IR drop         VDD 2.56%, VSS 1.78%, worst at ``g_bank[2].u_copy_a``
=====================  ==================================================================

The project's own checks on the routed database: ``make check-floorplan``
passed (8 chains of 1,307 to 1,308 flops, 1 lockup latch), ``make
vt-share`` 9.98% SLVT of 106,815 cells, ``make scan-shift`` passed on all
eight chains of the routed netlist, ``make clock-report`` (slow-corner SPEF
of the views) registers 374.1 to 436.2 ps and head ready flops 400.4 to
426.9 ps, and ``make loop-report`` -192.2 ps. ``make lockup-report`` and
``make shift-exceptions`` were not run on it.

The routed layout (``doc/images/layout.png``, from ``reports/route_cells.png``
of ``make finish``) is the README's picture.

ECO on the base written before extraction
-----------------------------------------

``make eco`` at commit ``3a38c7f`` ran the patch step again on the rewritten
base (the same 88 cells added, 5 moved, 18 widened, in 270 s) and then its
detailed routing. The first attempt stopped on a pin without access
(``DRT-1231``, the scan enable of ``g_fifo[5].u_fifo.body[237]``); the
stage destroyed that net's wire and routed again, as it is written to do.
The second attempt::

  iteration   0      1     2     3    4  5  6  7
  violations  29905  4459  2902  154  7  1  1  0

with no antenna violation after it (the stage took 54 minutes at six
threads, both attempts included), and ``make eco`` streamed the revision's
GDS. ``make eco-count`` on the routed
revision::

  cells_added    88
  cells_removed  0
  cells_moved    5
  cells_resized  77      (the 18 widened gates and 59 fill cells)
  added_and_moved 93 of at most 250
  ECO COUNT PASS

``make loop-report`` on the routed revision, with placement-estimated wires
since the revision has no views yet: -192.6 ps.

``signoff run signoff/menhaden_isq_eco.toml -j 6`` on the routed revision
had not finished when this record was written. The checks that had
reported: lock, placement, size, grid, structure, macros, design,
crossings, bench, coverage, equivalence, parasitics and corners pass;
``frozen`` passes (the tree, macros, pins, outline and placement against
the base, with the five moved gates excepted); LVS passes; slack and
electrical fail::

  fail setup/func/SS: -1.3607 ns (at least 0), u_steer.fifo_thread[11]$_SDFFE_PN0P_/QN to u_issue.favour[0]$_SDFF_PN0_/D; 2845 of 21508 endpoints miss
  fail hold/func/SS: -0.039524 ns (at least 0), scan_in[6] to g_fifo[7].u_fifo.head_entry[45]$_DFFE_PN_/SI; 226 of 21506 endpoints miss
  fail slew/func/SS: 4572 pins over; worst u_issue.eco_cell122/D 0.7321 ns (at most 0.32)
  fail capacitance/func/SS: 4 pins over; worst u_steer.fifo_thread[8]$_SDFFE_PN0P_/QN 52.09 fF (at most 46.08)

The guard's new cells went in unbuffered and unrepaired: the wait counters
read every FIFO's thread, and the worst path now ends at the favour flop,
1,360.7 ps short. The ECO stage needs a repair of its own cells (buffering
and sizing limited to the new cells) before its routing.
