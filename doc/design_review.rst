MENHADEN-ISQ design review
==========================

The plan was reviewed against the statement of work before design started,
by reviewers who had no part in it and who reported only faults they could
show with a failing case. Each row gives that case, its severity, the fix now
in the specification, and the bench run, project test or flow run that
covers it. Bench runs are named by their plusargs (``test=limits``), flow
runs by their record in ``runs/``.

======  ========  ================================================  ==============================================  ===============================================
id      severity  failing case                                      fix                                             covered by
======  ========  ================================================  ==============================================  ===============================================
DR-01   serious   One thread sends four-wide groups G0 to G4, each  Two-group dispatch queue. Decide admits the     bench ``test=limits`` (every FIFO filled with
                  micro-op waiting on a load. A registered stall    head group only when registered state fits      waiting chains, no micro-op lost), at 12 FIFOs
                  set in cycle t guards only the group of t+1, so   it; ``stall`` rises while the skid entry will   and in ``tests/run_num_fifos_13.sh``; the
                  G4 reaches steering with no FIFO and four         be occupied.                                    workload's ``dispatch_per_cycle`` figure
                  micro-ops are lost.
DR-02   serious   Group {slot 0 writes p40, slot 1 reads p40} with  A source that matches a lower slot's            bench ``test=directed``
                  p40's bit still 1 from its last producer: both    destination reads not ready; destination bits
                  issue in one cycle.                               clear at the end of decide; clear wins over a
                                                                    set of the same bit.
DR-03   serious   Thread 0's head waits on a long miss while        10-bit sequence numbers and a guard at 500      bench ``test=seq_guard``
                  thread 1 dispatches a group a cycle; an 8-bit     groups behind ``gseq``.
                  guard stops both threads after about 120 cycles.
DR-04   serious   Software lowers a cap below the thread's          Caps clamped to 4 to ``NUM_FIFOS`` on write,    bench ``test=limits`` (cap lowered in
                  holding; a group admitted under the old stall     applied only at admission and in ``stall``.     mid-traffic), ``test=apb`` (writes of 0 to 3
                  cannot claim and is lost. A cap below 4 never                                                     read back clamped)
                  places a four-wide group.
DR-05   serious   A 5-cycle ``rst_n`` pulse is shorter than two     Core-in-reset flag on ``pclk`` set              bench ``test=core_reset`` (short and long
                  ``pclk`` periods; the caps are never sent again   asynchronously by ``rst_n``; caps resent when   pulses, odd and even numbers of cap writes, a
                  and the core runs on the default cap.             it clears; ``stall`` held at ``2'b11`` until    counter read during reset, an access in the
                                                                    they land; ``apb_pslverr`` while it is set.     first cycle after)
DR-06   serious   The favoured thread is flushed and its favour     Favour recomputed every cycle; the counter      ECO bench runs (starvation-guard revision)
                  stays latched; each thread then masks the other   clears on issue, on no ready head and on a
                  forever.                                          flush; never both threads at once.
DR-07   serious   Slot 3's input registers to the clock gate of     Separate decide and write stages; only the      placed timing at SS of both stages in the run
                  FIFO 7's entry: about 940 ps of logic and         steering table, tail state and free lists       records
                  220 ps of wire against about 690 ps.              stay in a one-cycle loop; issue at A+4.
DR-08   serious   The issue core in the middle third would sit at   Age-matrix comparators beside the FIFO          floorplan check (issue-core density) and the
                  62% against a 46% block average, with no room     bodies; the issue core region sized from the    layout picture in the run records
                  for the ECO's spares.                             first synthesis at no more than the average.
DR-09   minor     Long-run issue cannot exceed four a cycle, and    Figures defined: dispatch over at least 1,000   bench ``test=workload`` (both figures and the
                  two address micro-ops a cycle in one slot pair    cycles, issue over 16 cycles after a backlog    contention latency); the bound checked on every
                  push the 6-cycle bound to 7.                      release; the bound's conditions stated.         qualifying micro-op in every run
DR-10   minor     Opcode, immediate and an 8-bit ROB field need     None: the macro holds the 7-bit index, the      the interface guide
                  47 bits.                                          wrap bit stays in the entry.
DR-11   minor     A flush removes FIFO 5's next entry while its     The flush applies to refill candidates.         bench ``test=directed``
                  head survives and issues; the removed entry is
                  refilled and issues two cycles later.
DR-12   minor     A late wakeup of a removed load marks the tag's   The interface forbids wakeups of removed        bench execution model in every run;
                  next producer ready.                              micro-ops; a clear wins over a same-cycle set.  ``test=directed`` (same-cycle clear and set)
DR-13   minor     With ``pclk`` unrelated to ``clk`` in ``shift``,  Both clocks are one tester clock in             ``shift`` timing report of the first full run
                  the lockup-latch crossing is never timed.         ``shift``.
DR-14   minor     Clock to Q, the 11-input OR and the comparator    Corrected budget (830 ps), every comparator     placed and routed loop slack at SS in the run
                  load put the loop over its budget; comparators    site inside the issue core, head ready flops    records
                  for steering on the north edge add 165 ps.        off the entry clock gates.
DR-15   minor     Copy B always mirrored sends 46 bits back across  Copy B on its address port's side, pins         floorplan check (macro orientation)
                  pairs 1 and 3.                                    toward it.
DR-16   minor     Free-running macro clocks draw 4.6 mW a macro     Both macro clocks gated by their enables;       IR drop figure of the first full run
                  beyond the IR assumption.                         straps over the macros sized for the total.
======  ========  ================================================  ==============================================  ===============================================

Findings from later reviews are added below this table with their own
numbers.

Second review of the plan
-------------------------

A second review of the plan, against the design as built, gave the first
three cases below. Each was written as a bench check from the reviewers'
case and run on the design as it stood, where it failed as shown. The fixes
changed the architecture, so the changed plan was reviewed once more by a
reviewer who had only the statement of work and the plan. That review gave
DR-20 to DR-24. DR-25 was found while DR-18 was fixed.

======  ========  ================================================  ==============================================  ===============================================
id      severity  failing case                                      fix                                             covered by
======  ========  ================================================  ==============================================  ===============================================
DR-17   serious   Groups whose slots form a chain (1 reads 0,       An in-group source names its producer's FIFO    bench ``test=workload``
                  2 reads 1, 3 reads 2). Each slot claimed its own  as its candidate while the producer is the      (``chain_dispatch_per_cycle`` and
                  FIFO, busy 3 to 6 cycles: 2.672 dispatches a      FIFO's tail, and up to four micro-ops append    ``pair_dispatch_per_cycle``, 4.000 at 13 and
                  cycle at 13 FIFOs; one dependent pair a group     to one FIFO a cycle, in slot order.             12 FIFOs); ``test=directed`` (chain behind a
                  gave 3.000 at 12 FIFOs.                                                                           waiting producer, flush in the write stage,
                                                                                                                    eighth entry)
DR-18   serious   A counter read waits with ``apb_pready`` at 0     The catcher's output passes a two-flop          bench ``test=core_reset`` (waiting reads with
                  when ``rst_n`` falls 10 ps before a ``pclk``      ``pclk`` synchronizer that resets to "core in   ``rst_n`` falling 10 ps before and after an
                  edge. The asynchronously set flag reached the     reset", and only the synchronized flag drives   edge and mid-cycle, access in the first cycle
                  APB state and response flops in that edge's       the state machine, the responses, STATUS and    after the flag clears); a structural check of
                  setup window, so the bus could hang. Sign-off's   the resend.                                     the flag's fan-in, run before and after
                  crossing check passes it, since the path stays
                  on ``pclk``.
DR-19   serious   Thread 0 at a cap of 4 sends two groups that      Each thread has its own two queue entries and   bench ``test=limits``
                  wait on a long miss. The second sits at the head  stall term. A registered decide thread picks    (``capped_other_thread_groups_per_cycle``
                  of the shared queue, and thread 1 placed 0        the older head group unless its thread is       1.000); ``test=decide_thread`` (a head
                  groups in 300 cycles with 12 FIFOs free. A head   cap-blocked and the other is not, and after a   group waiting for a bank row or for free
                  group that waits for a bank row or for free       group that is not admitted it tries the other   FIFOs, both thread orders: the other thread's
                  FIFOs keeps the other thread out in the same way  thread's head group.                            micro-op on the bus within 6 cycles)
                  for as long as it waits.
DR-20   serious   Both threads alternate while FIFOs are short for  Stall term 2 also stalls both threads while     bench ``test=directed`` (six trials with FIFOs
                  three cycles. A group accepted behind three       the queue holds three groups in all, so at      held behind a load: every qualifying micro-op
                  admissible groups issues at A+7, beyond the       most two groups are ahead of an accepted one.   within 6 cycles; 7 with the old rule)
                  6-cycle bound.
DR-21   moderate  Admission and stall term 3 charge a FIFO per      None yet. Charging the FIFOs actually claimed    listed as a known weakness in the README
                  micro-op. Mixed groups (two independent, one of   puts admission behind the whole steering
                  two pairs) give 3.0 a cycle at 13 FIFOs; caps of  chain, which already misses timing.
                  4 with chain groups give 1.33.
DR-22   moderate  The cap-blocked test used only *held(t)* from     The test adds the live micro-ops of the group   bench ``test=limits``, thread 0 capped and
                  the start of the cycle, so a thread whose group   of that thread admitted in the same cycle.      favoured by rename
                  was just admitted looked free and the decide                                                      (``capped_favoured_groups_per_cycle`` 0.750,
                  stage lost a cycle on it: 3.0 a cycle with caps                                                   0.667 and a failure with the old rule); the
                  of 4 and 13.                                                                                      random runs, by the cycle-exact comparison
DR-23   minor     The interface guide's rows for in-group appends   The rows now defer to the steering rule.        the interface guide
                  contradicted the steering rule (a second
                  consumer of one producer, a full FIFO, a source
                  with an outside candidate).
DR-24   minor     Neither document required program order by slot   Rename presents each thread's micro-ops in      the interface guide
                  and group, on which age, in-group producers and   program order, with ``disp_rob`` following.
                  flush close-up rely.
DR-25   moderate  With the flag synchronized, a core reset under    After a core reset the core serves no request   bench ``test=core_reset`` (pulses of 3 to 20 ns
                  about 16 ns ends before the APB side sees it,     until it is armed by a sample of the request    during waiting reads and after cap writes; a
                  and the core serves the stale request again.      at 0 taken after the reset.                     stale snapshot returned with the old rule)
======  ========  ================================================  ==============================================  ===============================================

Review of the restructured loop
-------------------------------

The wakeup-select loop was restructured after the freeze (commit
``a152a14``): every compare site matches each head's destination from
registers and only the grant follows the select. A reviewer who had only
the statement of work and the changed specification found the cases below.
None is a functional fault; the new form gives the old one's result in
every case worked (several FIFOs with one destination, slow and invalid
destinations, a head granted while flushed, wakeup and issue of one tag in
a cycle, refills from the write stage, the decide-stage sites, set and
clear of one table bit in a cycle, reset).

======  ========  ================================================  ==============================================  ===============================================
id      severity  failing case                                      fix                                             covered by
======  ========  ================================================  ==============================================  ===============================================
DR-26   serious   The 30 ps reserve rests on a synthesis figure:    Measure the placed loop before relying on the   R13 placement: loop -5.1 ps at SS with ideal
                  the loop gains 224 ps without wire, and with R11  reserve; duplicate the grant per group of       clocks (grant broadcast 289 ps in three buffer
                  wire kept it ends near +22 ps, 8 ps short.        loads if it falls short (DR-27).                levels); routed figure in the run table
DR-27   moderate  Each grant bit drives 62 sites, 12 table gates,   Budget each grant branch; give the grant a      R13 placement (the grant's BUFx2 tree is the
                  about 57 head-field selects and the age matrix,   copy for the compare sites and one for the      largest single step); open
                  and the worst path runs from the grant through    rest.
                  the head-keep select, a branch the budget lacks.
DR-28   moderate  The budget sums to the period with ideal clocks;  Budget the clock after the tree, or keep the    loop slack after the tree and routed, from
                  launch and capture flops sit on different leaves  loop flops under one subtree.                   ``make loop-report``
                  with about 17 ps of skew and derate.
DR-29   moderate  The new form adds about 360 comparators and six   Count the synthesized cells and re-derive the   synthesis: 102,939 cells (+6,316); floorplan
                  table terms a bit, about 5,000 to 6,000 cells,    region and the utilization in the fixed         utilization 48.6%, issue core region 43% of the
                  inside an outline that is fixed.                  outline.                                        length at 40.0% (R13)
DR-30   minor     The specification gave ``wake_tag`` 706 ps into   The path is stated as 383 ps from the pin to a  the specification; sign-off's port budget check
                  the comparators; the path also takes the refill   compare site's output.                          on ``wake_*``
                  mux, setup and uncertainty.
DR-31   minor     The match formula left out ``wake_valid``, so a   The formula names ``wake_valid``, as the RTL    the specification; the bench drives a random
                  stale ``wake_tag`` would set a tag.               does.                                           ``wake_tag`` on every lane whose ``wake_valid``
                                                                                                                    is 0
======  ========  ================================================  ==============================================  ===============================================

Review of the restructured decide stage
---------------------------------------

The decide stage was restructured after the freeze (commits ``e09ec3f`` and
``f7b8457``): each candidate next group's lookups are decoded ahead and the
admission selects among finished results, and the decide group is read
from its queue entry through register copies. A reviewer with only the
statement of work and the changed specification gave the cases below. Each
functional case was written into ``test=directed`` from the specification
(commit ``ef46957``); the RTL passed every one, and each was seen to fail on
a scratch copy of the RTL with the fault put in.

======  ========  ================================================  ==============================================  ===============================================
id      severity  failing case                                      fix                                             covered by
======  ========  ================================================  ==============================================  ===============================================
DR-32   serious   The worst decide-stage endpoint is still -8.6 ps  Parallel decisions for the four slots and tail  placement of R14 (run table); open
                  at synthesis; with placed wire it will miss by    state kept beside the steering; listed in the
                  160 to 400 ps. The slot-by-slot steering (about   pending setup row.
                  600 ps) is unchanged.
DR-33   moderate  A flush applied while a group's lookups are       None needed in the RTL, which clears the        ``test=directed``, the flush cases (claim
                  held: lookups read before the invalidation would  flushed thread's vectors at the ports and in    behind a flushed producer, the other thread's
                  let a consumer append behind a producer whose     the queued entries; the specification now says  flush, a queued group)
                  entry the flush invalidated.                      so.
DR-34   moderate  Register copies could be merged by synthesis.     None needed: the flow's synthesis keeps every   synthesis of commit ``ef46957``: 3 decide-
                                                                    copy.                                           thread copies and 44 entry-select flops
DR-35   moderate  The Size section gave about 52,000 cells.         The Size section gives the measured counts by   the specification, *Size*
                                                                    unit.
DR-36   minor     The write bypass must be gated by the admission,  The specification states the condition.         ``test=directed``, refused then admitted group,
                  the live writer, the thread and the highest                                                       two writers of one register, writer and reader
                  writing slot.                                                                                     of different threads
DR-37   minor     A flush that removes a producer slot and keeps    None needed: producers come from live slots.    ``test=directed``, ROB 143 removed and ROB 144
                  its in-group consumer must leave the consumer                                                     kept, issue at A+4
                  ready.
DR-38   minor     The synthesis figures did not state their         The section states the constraints and the      the specification
                  constraints, and the wakeup section read the      decide sites' path.
                  decide sites from their own registers.
======  ========  ================================================  ==============================================  ===============================================


The floorplan change of run R16 (macro pairs out of the issue core region,
payload clock gates beside their macros, the north band at 0.28 of the core
height) was reviewed against the requirements and the changed *Floorplan and
clocking* section alone. Each case below is worked with the macro's pin
positions and the flow's wire and cell delays; none was run on a layout.

======  ========  ================================================  ==============================================  ===============================================
id      severity  failing case                                      fix                                             covered by
======  ========  ================================================  ==============================================  ===============================================
DR-39   moderate  The macro read to ``iss_payload`` has 721 ps      None in the floorplan: the move of pairs 1 and  sign-off setup at SS on a routed base; open,
                  after the 420 ps output budget. With a 218 ps     2 adds about 5 ps (19 um of wire to port 1's    and an estimate (typical-only macro view)
                  read derated 10% and a read gate on a leaf, the   payload). The path is timed at sign-off and is
                  path leaves about 350 to 410 ps for the clock's   an estimate, since the macro has a typical
                  insertion, which a tree rooted on the west edge   view only.
                  needs to reach pair 3.
DR-40   minor     The pin section still said each pair stands       The integration notes state the exception for   the integration notes, *Pins*
                  between its two reading ports; pairs 1 and 2 now  pairs 1 and 2.
                  stand inside the spans of ports 4 and 5.
DR-41   minor     Pair 1's pin channel ends 1.94 um from the        The specification says "about 2 um": the pair   ``make check-floorplan`` (channels clear of the
                  region, not 2 um as stated, because the pair is   is placed from its seam and its copies snap to  region)
                  12.16 um wide and its copies snap to tracks.      tracks; the halo rows end 2 um from the macro.
======  ========  ================================================  ==============================================  ===============================================


The guard's restructured implementation (two registered parts of each
cycle's wait, the count and the favour formed from them a cycle later) was
reviewed against the requirements, the changed *Starvation guard (ECO
revision)* section and the patched issue core alone. The reviewer's own
reference of the rule, written from the section's text, was run against the
issue core with free and with real select, at 4, 12 and 16 FIFOs, for about
1.1 million cycles in all, with no mismatch. The rows below are what it
showed.

======  ========  ================================================  ==============================================  ===============================================
id      severity  failing case                                      fix                                             covered by
======  ========  ================================================  ==============================================  ===============================================
DR-42   minor     The Size paragraph gave 10 flops; the RTL has 12  The paragraph gives 12 flops.                   the specification, *Size*
                  (``held_q`` 2, ``issued_q`` 2, two 3-bit counts,
                  ``favour_due`` 2).
DR-43   minor     The Timing paragraph called ``issued_q``'s input  The paragraph names an AND-OR tree of           the specification, *Timing*; the ECO run's
                  "one OR of twelve terms", which holds only at     ``NUM_FIFOS`` terms.                            record gives the slack at ``issued_q``
                  ``NUM_FIFOS`` = 12 and is more than one gate.
DR-44   moderate  "Eligible" in the waiting rule is taken ahead of  The ``held_q`` row says ``head_ready``, ahead   ``tests/guard_unit/run.sh``, which fails on
                  the hold-off, but the RTL wire ``head_eligible``  of the hold-off, and a note names the wire.     the mutant with ``holds`` from ``head_eligible``
                  is after it. A guard built from the wire waits                                                    in ``tests/guard_mutants/run.sh`` (the bench
                  wrongly (175 mismatching cycles).                                                                 does not)
DR-45   note      The modulo-8 count is exact only because a        None needed: the reference model stops on a     bench ``test=directed`` (model check "favoured
                  favoured thread always issues. With that rule     favoured thread that issues nothing.            thread issued nothing")
                  broken by force, the RTL drops the favour after
                  one cycle.
DR-46   note      A count at 7 also wraps with no favour when a     The sentence lists that case.                   the specification, *Implementation*
                  flush of the thread is presented in the wrap
                  cycle; the applied flush restarts the count.
DR-47   note      The guard relies on ``flush_apply`` and           The section states the dependence. No           not covered in the issue core; the bench's
                  ``flush_thread`` being the flush inputs of the    assertion was added.                            flush cases check the cycle of the favour
                  cycle before, registered, which the issue core
                  does not check.
DR-48   minor     The Resets paragraph named counters and favour    The paragraph refers to every register of the   the specification, *Resets*
                  flags only.                                       guard.
DR-49   note      With ``rst_n`` low, ``favour`` can still hold     None needed: the rule's eight waits came        reviewer's bench, ``+unknown_empty``: no X on
                  off the other thread in the grant; ``rd_en``      before the reset, and nothing issues in reset.  ``grant``, ``favour``, ``rd_en`` or
                  and ``iss_valid`` are masked.                                                                     ``iss_valid`` after the first edge
======  ========  ================================================  ==============================================  ===============================================

Review of the decide thread's hand-over
---------------------------------------

The decide thread's choice gained the hand-over to the other thread after a
group that is not admitted (commit ``19f9182``). A reviewer with only the
statement of work, the specification and the interface guide worked the
cases below through the rules, with a small exhaustive model of the choice
and a trace of the FIFO pool. The cases that hold include an arriving group,
flushes of either head group, the sequence guard, the stall rule, order
within a thread and both head groups waiting at once.

======  ========  ================================================  ==============================================  ===============================================
id      severity  failing case                                      fix                                             covered by
======  ========  ================================================  ==============================================  ===============================================
DR-50   serious   At 12 FIFOs with both caps at 12, eight FIFOs     None in the RTL. The hand-over lets the other   listed as a known weakness in the README; the
                  stay bound behind misses. Thread 0's four-wide    thread's groups take FIFOs and rows that        specification, *Decide thread*, gives the cap
                  group X meets 3 free FIFOs in every try, because  drain, which is what keeps a waiting group      setting that avoids it
                  thread 1 claims each FIFO that drains with a      from holding the other thread out. Caps whose
                  one-wide group every other cycle. X waits as      sum is at most ``NUM_FIFOS`` leave enough free
                  long as the pool stays that short.                FIFOs for every group within its cap, and the
                                                                    specification says so.
DR-51   moderate  The latency paragraph added one cycle per group   The paragraph gives the bound that holds. With  bench ``test=decide_thread`` (explicit 6-cycle
                  ahead and one per try of the other thread's       no wait of its own thread and the guard         checks) and the model's latency qualification
                  waiting group, so read literally it gave A+7 or   inactive, the micro-op is on the bus by A+6.    in every run
                  A+8 where the design reaches A+6.
DR-52   moderate  The interface guide's row left out the guard and  The row names both conditions.                  the model's choice of the decide thread,
                  the live micro-ops. With the guard active in the                                                  compared in every bench run
                  cycle before, the guide hands the next cycle to
                  the younger group and reverses the age order.
DR-53   minor     The hand-over bullet did not say what the decide  The bullet ends "in which case the next rule    the specification, *Decide thread*
                  thread takes when the other thread is cap-        applies".
                  blocked.
DR-54   minor     The summary sentence said a group waiting for     The sentence covers FIFOs and rows, and a       the specification, *Decide thread*
                  its cap takes the decide stage a cycle at a       group waiting for its cap is passed over.
                  time, but such a group is cap-blocked and passed
                  over.
======  ========  ================================================  ==============================================  ===============================================
