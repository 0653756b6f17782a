R00 the project's own checks on bad inputs
==========================================

Each check that the project writes was run once on a deliberately broken
input, in a scratch copy, and failed as it should. None of the broken inputs
is committed.

=====================================  ==============================================  =====================================
check                                  bad input                                       outcome
=====================================  ==============================================  =====================================
``scripts/check_floorplan.tcl``        a database copy with one macro flipped          fails on the macro orientation
``scripts/check_flow.tcl``             a constraint naming a missing port              stops with "a constraint matches
                                                                                       nothing"
``scripts/check_flow.tcl``             the ``iss_*`` output delays removed             fails on 450 unconstrained endpoints
``scripts/check_flow.tcl``             an overlapping macro; one open supply pin        fails on each
``tests/four_state/run.sh``            ``--unreset-flop`` (a flop without reset)       FOUR-STATE FAIL, exit 1
``tests/run_num_fifos_12.sh``          a run that does not pass                        "1 passed, 1 failed", exit 1
bench stall check                      a cap lowered to 7 in a scratch copy            ``BENCH FAIL cycle 286: stall 10``
bench, model comparison                14 broken copies of the model                   each caught with its own message
bench ``test=limits``, DR-22 rate      the old cap-blocked count, without the same     ``BENCH FAIL cycle 2881: 0.667 groups
                                       cycle's admission, in copies of the RTL and     a cycle with thread 0 capped and
                                       of the model                                    favoured, expected 0.75``
bench ``test=sweep``, FIFOs 8 and up   an RTL copy whose slot 2 lookup clears bit 3    ``BENCH FAIL cycle 1194: thread 0
                                       of the FIFO number that slot 0 wrote (the       stalls under cap 5 with FIFO 8``, and
                                       surviving mutant)                               ``stall: design 01, model 00``
``scripts/vt_share.tcl``               R04's placement with 20,000 LVT cells swapped   "FAIL: SLVT share 39.43%", exit 1
                                       to SLVT
``tests/scan_shift/run.sh``            a netlist copy with one SI moved, so chain 2    ``chain 2: FAIL, 1235 flops, 239 of
                                       skips a flop                                    256 bits wrong``, SCAN SHIFT FAIL
``scripts/check_floorplan.tcl``        a stitched database with one SI disconnected    "FAIL chain 0 from scan_in[0] ends
(chains)                                                                               open", "877 of 9882 scan flops are
                                                                                       in no chain", exit 1
``scripts/loop_report.tcl``            the constraints with a multicycle path to the   "exception on the loop in
                                       head ready flops                                menhaden_isq_func.sdc", exit 1
``scripts/lockup_report.tcl``          the unstitched R05 database                     "no lockup latch in the design",
                                                                                       exit 1
``scripts/check_floorplan.tcl``        the split routing script, whose                 "route.tcl does not hold signals and
(layers)                               ``set_routing_layers`` line is indented         clocks to M7" (a fault of the
                                                                                       check itself, since fixed)
``scripts/eco_count.tcl``              the R13 tree checkpoint after the ECO patch,    "FAIL: macro cell ... u_macro moved"
                                       with one payload macro moved by 2.16 um in a    for the moved macro, ECO COUNT FAIL,
                                       scratch copy                                    exit 1
``scripts/eco_count.tcl``              the same patch, 122 cells added, with           "FAIL: 122 cells added or moved, more
                                       ``ECO_CELL_LIMIT=100``                          than 100", ECO COUNT FAIL, exit 1
``scripts/shift_exceptions.tcl``       the shift constraints with the non-scan flop    "1 of the named pins are not proved",
                                       ``u_core_reset.rst_n_out`` added to a hold      exit 1
                                       false path, on the R14 placement
``scripts/check_floorplan.tcl``        the R14 placement with the die raised to        "die is 347.652 x 91.260 um, not the
                                       91.260 um, the old outline's height             fixed 347.652 x 86.940 um"
``scripts/check_floorplan.tcl``        a copy of the flow whose routing resources      "the routing resources do not hold
                                       allow M8 for signals                            signals and clocks to M7"
``flow/eco_diff.py``, check of the     the R13 netlists with only heads 1, 10 and 11   "1591 of 12052 compared inputs differ
patched base                           named as change nets                            after the patch", "FAIL: the patched
                                                                                       base does not match the ECO netlist",
                                                                                       exit 1
``flow/eco_diff.py``, new registers    the R13 tree against the patched RTL of         "FAIL: 43 registers of the ECO
                                       e09ec3f and later (``make eco``)                netlist are neither in the base nor
                                                                                       the change's own", exit 1
``make eco-src`` (run by CI)           a copy of commit ``d2da156`` with one line of   "1 out of 4 hunks FAILED", make
                                       ``rtl/isq_issue_core.v`` that the patch         exit 2, so the CI step "starvation
                                       touches renamed (``port_thread``)               guard patch applies" fails
=====================================  ==============================================  =====================================

``tests/run_num_fifos_12.sh`` became ``tests/run_num_fifos_13.sh`` when
``NUM_FIFOS`` became 12, with the same checks at 13 FIFOs.

The check of the flow also found a real fault on its first run on the full
design: 21,172 supply pins were left open after timing-driven placement,
because the buffers that placement keeps had not been connected.
``global_connect`` now runs after every stage that adds cells.
