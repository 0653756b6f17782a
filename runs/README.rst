Runs
====

One row a run that decided something. Slack is setup at SS with ideal
clocks unless noted; hold is at FF. Overflow and DRC are blank until global
and detailed routing have run.

=====  ==========  ====================  =========  ==========  =========  ========  ====  =========================
run    date        stage reached         WNS (ps)   TNS (ns)    hold (ps)  overflow  DRC   cell area (um2)
=====  ==========  ====================  =========  ==========  =========  ========  ====  =========================
R01    2026-12-19  synthesis (12/13/16)  -          -           -          -         -     10,685 / 11,232 / 12,965
R02    2026-12-20  placement             -771.7     -989.0      -          -         -     12,862 (52%)
R02b   2026-12-20  placement, flow       -515.7     -281.6      -10.4      -         -     12,700 (51%)
R03    2026-12-20  placement             -504.5     -814.6      -          -         -     12,780 (52%)
R04    2026-12-20  placement, repair     -45.9      -0.67       -          -         -     13,170 (52%)
R05    2026-12-20  make place            -42.8      -0.55       -4.0       -         -     13,170 (52%)
R06    2026-12-20  clock tree, trial     -90.5      -8.51       -67.3      -         -     -
R07    2026-12-20  global route, trial   -          -           -          1,880     -     -
R08    2026-12-20  GDS, sign-off         -442.8     -200.2      -17.2      1,868     58k   14,369 (57%)
R09    2026-12-20  make place            -194.1     -175.1      -6.25      -         -     15,794 (52%)
R10    2026-12-20  floorplan             -          -           -          -         -     13,871 (46%)
R11    2026-12-20  global place, trials  -213.5     -           -          1         -     13,171 (46%)
R12    2026-12-20  clock tree, stopped   -165.1     -153.2      -49.7      -         -     14,942 (52%)
R13    2026-12-20  clock tree, stopped   -177.2     -126.8      -261.8     -         -     15,899 (56%)
R14    2026-12-20  GDS, sign-off         -552.9     -406.7      -52.2      7,841     186k  16,442 (57%)
R15    2026-12-20  ECO, global route     -4.6       -           -          -         -     88 added, 9 moved
R16    2026-12-20  detailed route        -227.6     -186.8      -18.0      94        8.9k  16,466 (58%)
R17    2026-12-21  GDS, sign-off         -480.2     -533.2      -38.7      0         0     16,747 (58%)
R18    2026-12-21  release, sign-off     -498.2     -533.7      -29.4      0         0     15,982 (59%)
R19    2026-12-21  post-route, sign-off  -496.3     -526.3      -5.8       0         0     16,058 (59%)
R20    2026-12-21  post-route, sign-off  -493.4     -530.8      +3.0       0         0     16,036 (59%)
R21    2026-12-22  release, sign-off     -493.4     -530.8      +3.0       0         0     16,036 (59%)
R22    2026-12-22  detail route, dev     -243.7     -195.7      -31.6      0         0     16,803 (59%)
R23    2026-12-22  sign-off, stopped     -392.2     -348.5      n/r        0         0     16,822 (59%), 1 open net
R24    2026-12-22  release cand., s/o    -363.8     -266.0      +4.8       0         0     16,148 (59%)
R25    2026-12-23  release 1.2, s/o      -363.8     -266.0      +4.8       0         0     16,148 (59%)
R26    2026-12-23  ECO, sign-off         -694.0     -654.2      +3.9       0         0     216 added, 8 moved
R27    2026-12-23  ECO, sign-off         -719.2     -693.2      +3.1       0         0     247 added, 8 moved
R28    2026-12-24  base, sign-off        -384.0     -251.9      -1.7       0         0     16,259 (60%)
R29    2026-12-24  ECO, routed           -601.7     -545.2      +0.3       0         0     207 added, 8 moved
R30    2026-12-24  base, sign-off        -372.2     -259.9      +4.9       0         0     16,281 (60%)
R30    2026-12-24  ECO, sign-off         -598.7     -542.6      -13.0      0         0     207 added, 9 moved
R31    2026-12-24  ECO, sign-off         -600.3     -550.2      +3.4       0         0     212 added, 9 moved
R33    2026-12-25  base, sign-off        -370.8     -270.4      +2.8       0         0     16,277 (60%)
R34    2026-12-25  base, sign-off        -360.3     -272.0      +5.0       0         0     16,319 (60%)
=====  ==========  ====================  =========  ==========  =========  ========  ====  =========================

R02b is the flow's own ``make place`` with timing-driven global placement on
the R02 floorplan (``build/menhaden_isq/reports/place_wns.txt``); it took
over 40 minutes in global placement at four threads. The records are
``r01_trial_synthesis.rst``, ``r02_first_placement.rst`` and
``r03_north_band.rst`` and ``r04_decide_stage_rtl.rst``. R05 is the
flow's own ``make place`` at commit ``5793797`` with the steps of R04
(``build/menhaden_isq/reports/place_wns.txt``; hold at FF before the clock
tree). R06 and R07 are trials on the R05 placement (slack after the tree,
before repair; overflow of a short global route of a fresh global
placement). R08 is the first full pass, on the RTL of ``ff43a86``, with
propagated clocks from the clock tree on; its slack is sign-off's at SS
(hold at FF), its overflow that of global routing and its DRC figure the
router's 58,685 violations after its second iteration. R09 placed the second review's fixes, and R10 is the floorplan of
the frozen RTL. The records are ``r06_first_clock_tree.rst``,
``r07_routing_congestion.rst``, ``r08_first_full_pass.rst``,
``r09_review_fixes_placement.rst`` and ``r10_frozen_outline.rst``.

R11's slack is
the wakeup-select loop alone at global placement, before any repair, and its
overflow a short global route of that placement. R12's figures are after
the repair that follows the tree (propagated clocks, estimated wires); its
hold figure is the one endpoint that repair could not reach. The records
are ``r11_size_and_outline.rst`` and ``r12_frozen_rtl_placed.rst``. R13
carries the restructured loop and stopped in hold repair
(``r13_loop_restructured.rst``); R14 adds the restructured decide stage and
went through one detailed-routing iteration to GDS and sign-off, whose
setup and hold figures are the row's, its DRC figure the router's
violations (``r14_decide_stage_routed.rst``). R15 is the starvation-guard
ECO on R14's routed database; its slack is the loop's at SS with the tree
and placement-estimated wires (``r15_eco_on_r14.rst``). R16 moved the macro
pairs out of the issue core region; its slack and hold are the clock-tree
stage's (estimated wires), its DRC figure the router's violations after its
last iteration (``r16_macros_out_of_region.rst``).

R17 removed synthesis's buffers before global placement; its slack and
hold are those of the routed, extracted wires at SS and FF by OpenSTA in the
post-route stage (``reports/post_route.txt``), its overflow that of global
routing and its DRC figure the router's violations after its last
iteration; the cell area is the clock-tree stage's
(``r17_buffer_trees.rst``).

R18 is the clean rebuild of release 1.0 with the post-route repair
(``r18_clean_rebuild.rst``); its slack and hold are sign-off's (setup at SS,
hold at FF, TNS the setup misses summed), its overflow that of global
routing, its DRC figure sign-off's, and its cell area sign-off's on the
routed, repaired database.

R19 ran two post-route rounds on R18's detailed route, and the ECO stage
with its new repair step on R18's routed base; its figures are sign-off's
as for R18 (``r19_post_route_rounds.rst``). It is a development run, not a
release run.

R20 repaired hold in the last post-route round only, on R18's detailed
route; its figures are sign-off's, as for R18 and R19
(``r20_hold_last_round.rst``).

R21 is the release run of 1.1: ``make signoff`` on a clone of commit
``01b475a`` into an empty build folder, both revisions and every own check
in one invocation (``r21_release_1_1.rst``). Its base came out byte for
byte as R20's, and its figures are sign-off's, as for R18. The record
also holds the trials beside it (placement repair, post-route slew
repair, the electrical fix, the loop trees).

R22 is a development run of the flow after 1.1 (loop trees and the
repeated setup repair at placement) from an empty build folder; its
figures are those after the clock tree (propagated clocks, estimated
wires), its overflow that of global routing and its DRC figure the
router's after its last iteration; routed and extracted it stands at
-429.9 ps (R21 -480.2 ps) before post-route repair (``r22_loop_trees.rst``).

``signoff.csv`` holds the figures of the last full sign-off run of each
revision, written by ``--record``: R34's base and R31's ECO revision.

R23 (commit 4a251db) was stopped during the ECO's sign-off; its base
sign-off had ended (SIGNOFF FAIL: one open net from the electrical fix).
Setup and TNS are sign-off's at SS; hold was not read (n/r); area is after
the clock trees. Record: ``r23_release_candidate.rst``.

R24 (commit 4521c93) is ``make -j3 signoff THREADS=12 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` from an empty build folder, with repair on the
global routes and detailed routing once in a session. Setup, TNS and hold
are sign-off's (SS, FF); area is sign-off's cell area; DRC is sign-off's
deck. Its base sign-off ends SIGNOFF FAIL only on the two pending rows that
nothing fails under any more (clocks and electrical pass every item).
Record: ``r24_release_candidate.rst``.

R25 (commit ebebb31) is the release run of 1.2, made as R24 was; its
base came out as R24's figure for figure, and its ECO revision carries the
scan-enable change of ``ebebb31``. Setup, TNS and hold are sign-off's (SS,
FF), area sign-off's cell area. Record: ``r25_release_1_2.rst``.

R26 (commit c772a72) and R27 (commit bd3b7a7) are the ECO stage alone on
R25's routed base, each in a build folder of its own at ten threads, with
the ECO revision's sign-off; their figures are that sign-off's (SS, FF).
R26's ECO is functionally wrong (equiv and gate-level simulation fail) and
R27's adds and moves 255 cells against the limit of 250. Record:
``r26_guard_restructure.rst``.

R28 (commit 19f9182, sign-off reading 1bcacf5) rebuilt everything from an
empty build folder with the decide stage's hand-over; its figures are its
base sign-off's (SS, FF). Its ECO stage stopped in the patch step. R29
(commit 3a8705a) is the ECO stage alone on R28's routed base; its figures
are the ECO stage's own, on its extraction, since its sign-off was not
run. Record: ``r28_decide_hand_over.rst``.

R30 (commit 71aecd5 for the route stage, 1bc6371 and 296b482 before it)
rebuilt everything from an empty build folder with the far clock sinks'
buffers, a second electrical pass and the hold touch-up; placement, the
tree and global routing came out as R28's figure for figure. Its figures
are the two sign-offs' (SS, FF). Record: ``r30_clock_and_touch_ups.rst``.

R31 (commit 4d222ad, sign-off reading the pending list of 42649b4) is the
ECO stage alone on R30's routed base, with the touch-up as its last step
and the frozen list of R30; its figures are its sign-off's (SS, FF).
Record: ``r31_eco_touch_up.rst``.

R33 (commits ``a4ae3e2`` and ``c77c06d``) rebuilt the base from placement
on R30's synthesis and floorplan, with the loop trees kept from buffering
and the last post-route round's port-register step. Its figures are its
base sign-off's (SS, FF), as for R18; the ECO stage has not run on it.
Record: ``r33_loop_trees_port_skew.rst``.

R34 (commits ``6600c8f``, ``0ae317b``, ``cd72eae`` and ``19c3bb5``) is
the route stage again on R33's detailed routing, with the loop's nets kept
from the post-route rounds' slew repair and the setup touch-up as its last
steps. Its figures are its base sign-off's (SS, FF); the ECO stage has not
run on it. Record: ``r34_setup_touch_up.rst``.
