R23 release candidate (stopped before its end)
==============================================

Run R23 is ``make -j3 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
on a clone of commit ``4a251db`` into an empty build folder, started at
07:51. It was stopped at 15:25, during the ECO revision's sign-off, so it
is not a release run and ``runs/signoff.csv`` is not from it. The base
revision's sign-off had ended. Figures below are read from its make log and
stage reports; logs are not committed.

Base revision
-------------

==============================  ==============================================
stage                           R23
==============================  ==============================================
placement (loop trees, four     WNS -255.63 ps, TNS -145.3 ns, 16,213 um2;
setup repair calls)             calls -371.4, -294.0, -271.6, -261.5 ps
clock trees (12 um leaves)      WNS -246.49 ps, hold -20.63 ps, 16,822 um2
global routing                  overflow 0 on M2 to M7; WNS -321.82 ps
detailed routing                0 violations
extracted before repair         setup -363.15 ps, TNS -345.4 ns, hold
                                -27.23 ps, 4,560 slew pins, 0 capacitance
post-route round 1              669 cells; reroute stopped twice on pin
                                access (DRT-1231), then held at 14,190;
                                the full reroute from the guides of all
                                108,271 nets (REROUTE_FULL_ABOVE) came back
                                to exactly 14,190, and so did three
                                cleanup passes on the 6,053 nets at them
post-route round 2              reroute 2,474, 225, 147, 2, 2, 0
==============================  ==============================================

The 14,190 markers of round 1 (shorts 6,189, end-of-line keep-outs 5,254,
cut spacing 805, end-of-line spacing 804 in the report's first 13,056)
lie all over the block, between pairs of signal nets on M2 to M6, and a
full reroute reproduces them: so they are not caused by kept wires. Their
cause is not found. Round 2's reroute cleared them.

Base sign-off (in the make log)::

  SIGNOFF FAIL menhaden_isq (not signed off): 22 passed; failed: routing, lvs, parasitics, clocks, electrical; open: slack
  fail setup/func/SS: -0.39224 ns, wake_tag[22] to u_issue.head_ready1[4]; 1918 of 21492 endpoints miss
  fail setup/func/TT: -0.18103 ns, disp_thread to u_steer.fifo2[42]
  fail setup/func/FF: -0.077133 ns, flush_rob[4] to g_fifo[7].u_fifo.g_entry[2].doomed
  fail opens: 1 of 109177 signal nets open: slew_fix_net_120842 (wire19436/A on M1 does not reach g_fifo[5].u_fifo.head_valid/D)
  PASS drc 3 of 3; PASS gatesim 24 of 24; PASS ir; PASS power; PASS mutants; PASS bench

Setup at SS is 101 ps better than release 1.1 (R21: -493.4 ps). The one
open net is a net that the electrical fix (flow/electrical_fix.tcl)
created; it fails routing, lvs and parasitics. The electrical and clocks
items' details were not read before the session ended.

Trial beside R23: repair on the global routes
---------------------------------------------

``GLOBAL_ROUTE_REPAIR=1`` (flow/route.tcl, three threads) on R23's
clock-tree database: WNS -321.82 to -301.71 ps, TNS -274.3 to -202.2 ns,
slew pins 2,237 to 36, 16,912 um2, on the global routes' estimate. Not
routed; the Makefile keeps it off.
