R26 and R27: the starvation guard restructured
==============================================

In release 1.2 (run R25) the ECO revision missed setup at SS by 741.2 ps,
through ``u_steer.fifo_thread[7]`` into ``u_issue.favour[1]``. The guard's
counters and favour flags were loaded from the grant through the wait test,
the count compare and the flush terms, and 0.79 ns of the path lay behind
the grant (R25's sign-off report):

::

  1.4662 ^ u_issue._42908_/Y (NOR2x1_ASAP7_75t_L)        grant
  1.6233 v u_issue.eco_cell100/Y (NAND2x1_ASAP7_75t_L)
  1.7561 ^ u_issue.eco_cell162/Y (NAND2x1_ASAP7_75t_L)
  1.9662 ^ u_issue.eco_cell164/Y (AND5x1_ASAP7_75t_L)
  2.1235 ^ u_issue.eco_cell168/Y (AND4x1_ASAP7_75t_SL)
  2.2586 ^ u_issue.favour[1]$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_L)
  1.5174   data required time
  -0.7412  slack (VIOLATED)

The guard now registers each cycle's wait in two parts, ``held_q`` (a
ready head held, no flush of the thread applied) and ``issued_q`` (an OR of
the thread's grants), and forms the count and the favour from flops a cycle
later (commit ``c772a72``; the specification's *Starvation guard (ECO
revision)*, *Implementation*). The favour is one AND behind its flops, and
no guard flop waits behind the grant for more than that OR. Every bench run
of the revision prints the same lines as with release 1.2's guard, but for
the source path and run time. The change was reviewed against the
requirements and the changed section alone (DR-42 to DR-49).

Both runs are ``make eco ECO_BASE_DIR=<R25's base> THREADS=10`` in a
build folder of their own, on R25's routed base database (commit
``ebebb31``; the base flow has not changed since), then ``make
signoff-eco`` with ``SIGNOFF_JOBS=4``, then the project's own checks on
the ECO database: ``eco-count``, ``check-floorplan``, ``loop-report``,
``shift-exceptions`` and ``scan-shift``. R25's release run used twelve
threads, so the routing need not match a release run's at the same commit.

R26: the restructured guard, flow unchanged
-------------------------------------------

R26 ran on the tree of commit ``c772a72`` (made from it before the commit;
its patch, ECO script and logic difference are those of that commit),
07:17 to 09:37: the ECO stage 84 minutes, the views and its sign-off
56 minutes.

::

  eco_diff: 11 of 12 change nets built by extending their first gates with a mask
  eco_diff: added 30 cells for the change nets, ... moved 12 loads
  eco_diff: added 12 flops and 86 cells for their inputs, 14 of them by resubstitution
  eco_diff: swept 2 dead cells
  SIGNOFF FAIL menhaden_isq_eco (not signed off): 24 passed; failed: gatesim, equiv, rtl, frozen, record; open: slack

Setup at SS moved from -741.2 to -694.0 ps, and the worst path no longer
ends at a guard flop: it runs from ``u_issue.issued_q[1]`` through the mask
and the eligibility into ``g_fifo[5].u_fifo.lag_edge``. But the run showed
two faults of the ECO stage's logic difference (``flow/eco_diff.py``), which
the sign-off caught:

- ``issued_q[1]``'s input was resubstituted from two outputs of the issue
  count adder, about ten gates behind the grant, where the ECO's own
  synthesis read the grant. It agreed with the ECO netlist on every random
  pattern of the stage's own check, but sign-off's ``equiv`` found its next
  state different (``1 of 10496 registers' next states differ from the
  synthesised netlist: u_issue.issued_q[1]``), and the final netlist's
  gate-level simulation issued a wrong micro-op (``test=limits``, ``BENCH
  FAIL cycle 277: iss_thread port 0: design 1, model 0``). The ``rtl``
  check also failed, with 434 registers' next states different and 299 of
  the RTL's counter registers unpaired; R25's passed. Whether that follows
  from the same fault was not worked out. At global route the path into
  ``issued_q[1]`` read -393.6 ps, and into ``issued_q[0]``, built from
  the grants, +10.7 ps.
- The first head's mask found the favour unbuilt, its cut had five nets,
  and its eligibility was copied as a new cone: an OR4 beside the head's
  flops at x = 110 um and the mask gate at x = 238 um, with 130 ps of wire
  buffers between them, 12 loads moved and two base gates swept. The loop
  with the guard read -251.2 ps (R25: -178.3 ps) on that head
  (``head_ready1[0]`` to ``head_ready1[8]``), and the frozen check failed
  on the two removed gates, which its list does not name.

Fixes, judged at global route
-----------------------------

Commit ``bd3b7a7``: the RTL keeps the favour as a net, and the logic
difference builds it before the masks (``--prebuild-nets``), so that
every head's first eligibility gate takes the mask as one more input; and
a new register's input cone reuses no base net more than two gates deeper
than the ECO net that it stands for. Each was tried alone first, with the
patch step and a timing estimate from placement in a build folder of its
own:

=======================================  ============  ============  =============  ============
patch step on R25's base                 R26           depth limit   prebuild       both (R27)
=======================================  ============  ============  =============  ============
heads extended in place                  11 of 12      11 of 12      12 of 12       12 of 12
cells added by the patch, then repair    117 + 81      135 + 88      111 + 65       140 + 80
``issued_q[1]`` (estimate, ps)           -393.6        +1.0          -415.4         -17.2
``issued_q[0]`` (estimate, ps)           +10.7         -21.6         +37.5          +34.9
worst setup (estimate, ps)               -487.4        -510.0        -501.9         -499.2
TNS (estimate, ns)                       -369.5        -409.9        -390.1         -390.5
=======================================  ============  ============  =============  ============

The depth limit costs cells and about 20 ps of estimated worst setup, and
R26's routed figures showed that the estimate misses the loop by about
235 ps (-16.6 ps estimated, -251.2 ps routed), so the estimate did not
decide. Both fixes go in for their function: the resubstituted flag is
wrong, and the copied cone cost the loop and the frozen check.

R27: both fixes
---------------

R27 ran at commit ``bd3b7a7`` in a build folder of its own, made as R26:
the patch step at 09:23, the rest of the ECO stage 09:30 to 10:40 (69
minutes), the views and sign-off from 11:36.

::

  eco_diff: built 4 cells for the shared nets first
  eco_diff: 12 of 12 change nets built by extending their first gates with a mask
  eco_diff: added 12 flops and 112 cells for their inputs, 17 of them by resubstitution
  Repair of the ECO's nets added 80 cells and resized 5 cells
  ECO repair added 27 cells and changed 73 nets (46 with wires destroyed)
  added_and_moved 255 of at most 250
  ECO COUNT FAIL

Every head's eligibility gate took the mask in place, and no gate was
removed. ``r27_eco_routed_cells.png`` is R27's routed ECO database as the
stage's ``flow/finish.tcl`` draws it; the new cells are too few to show at
this scale, and the picture looks as R25's. But the ECO now adds 247 cells and moves 8, 255 in all against the
limit of 250: the depth limit copies the issued flags' cones (28 more cells
than R26's resubstitution), and the repairs on placement and on the
extracted wires added 107 cells (R26: 99). The ECO stage's own timing after
its repair read -719.2 ps at SS (R26: -694.0 ps) with 4 pins over the slew
limit (R26: none after repair).

R27's sign-off (``make signoff-eco``, started 11:36; lines from its
log):

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 4 pins over; worst u_issue.eco_cell192/B 0.4431 ns (at most 0.32)
  OPEN  slack        39 of 42 items passed
        fail setup/func/SS: -0.71923 ns (at least 0), u_issue.favour_due[0]$_SDFF_PN0_/QN
             to g_fifo[7].u_fifo.lag_over$_SDFF_PN0_/D; 2611 of 21516 endpoints miss, by 693.2 ns in all
        fail setup/func/TT: -0.23494 ns, u_issue.favour_due[0]$_SDFF_PN0_/QN to u_payload.g_bank[2].lowest_free[0]
        fail setup/func/FF: -0.070038 ns, disp_src1_arch[0] to u_steer.fifo1[7]$_SDFF_PN0_/D
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          6 of 6 items passed
  SIGNOFF FAIL menhaden_isq_eco (not signed off): 28 passed; failed: electrical; open: slack

The equivalence check, the RTL check and gate-level simulation pass, so
the depth limit removed R26's functional fault. Hold is met (+3.1 ps at FF). The four pins over the slew limit are inputs of the ECO's own gates
after the repair on the extracted wires; R25's ECO had none.

The worst setup paths of both runs now start at a guard flop and run
through the mask, the eligibility and the grant into the FIFOs' lag
registers and the payload's free-row lists, paths that the base also has
from its head ready flops (-310.3 ps at SS into ``lag_edge`` in R25's
base). The mask arrives later than the ready bits: at global route in R26
the thread bit reached the mask gate at 0.68 ns and the favour at 0.72 ns,
against 0.53 ns for a head ready flop's output, and the eligibility gate
that takes the mask as one more input drives 13 loads. So the restructure
removed the favour flags' own path (0.79 ns behind the grant) but not the
mask's lateness, which now sets the ECO revision's worst setup.

===================================  ===============  ===============  ===============
ECO revision on R25's base           R25 (1.2)        R26              R27
===================================  ===============  ===============  ===============
setup at SS                          -741.2 ps        -694.0 ps        -719.2 ps
endpoints missing, TNS at SS         2,481, 532.5 ns  2,610, 654.2 ns  2,611, 693.2 ns
setup at TT / FF                     -224.2 / -69.0   -233.4 / -71.6   -234.9 / -70.0
hold at FF                           +4.4 ps          +3.9 ps          +3.1 ps
loop with the guard                  -178.3 ps        -251.2 ps        -46.2 ps
cells added, moved (limit 250)       167, 8           216, 8           247, 8
pins over the slew limit             0                0                4
equivalence, gate-level simulation   pass, pass       fail, fail       pass, pass
verdict                              OPEN (slack)     FAIL             FAIL (electr.)
===================================  ===============  ===============  ===============

The project's own checks on R27's database passed: floorplan and pins
(placed utilization 59.37%), every chain in place (chain 4 at 1,320 flops),
shift exceptions, and the scan shift through all eight chains. ``make
eco-count`` failed, as above. On R26's database the same checks passed,
``make eco-count`` too (224 of 250).

What is open
------------

Neither run gives a valid ECO revision. R26 is functionally wrong, and R27
is over the cell limit. Release 1.2's guard (R25) stays the released ECO
revision, with its 741.2 ps miss. The cells that R27 adds beyond R25's are
the guard's four extra flops and their cones (128 gates and 12 flops by the
patch against R25's 80 and 8) and the repair buffers (107 against 79). The next
attempt has to bring the patch under the limit, for example by building
each issued flag from the per-port issue enables that the base already
computes (six terms instead of twelve grants), and has to be judged by
``make eco-count`` as well as by timing at global route.

Not run: the hand-off views' use at a top level, and a release run of
either commit. ``runs/signoff.csv`` stays R25's record.
