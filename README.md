# MENHADEN-ISQ

MENHADEN-ISQ is the integer issue scheduler of a two-thread out-of-order RV64
core, built in ASAP7 for 850 MHz. It takes up to four renamed micro-ops a
cycle from rename, steers each into one of 12 eight-entry in-order FIFOs
behind the micro-op that produces its source (a dependent chain inside one
group shares a FIFO), and issues the oldest ready FIFO head on each of six
ports (four ALU, two address generation) to the integer register file.
Payloads live in eight `fakeregfile_32x46` macros. The block is flat, with
one clock tree for the core (`clk`) and one for the APB register file
(`pclk`), and eight scan chains. A second revision adds a starvation guard
to the select as a functional ECO.

![Base block of release run R25 after detailed routing, 347.7 x 86.9 um](doc/images/layout.png)

The picture is the base layout of run R25, the release run of 1.2, after
detailed routing and the post-route stage (`flow/finish.tcl` writes it as
`reports/route_cells.png`): the issue core in red in the middle, the FIFOs
in blue west and east of it, steering in green and the dispatch queue in
purple under rename's pins on the north edge, the payload row lists in
orange, the counters in brown, the eight macros along the south edge.

**Status: not signed off.** The base revision's route stage ran again on
run R33's detailed routing in run R34 (`runs/r34_setup_touch_up.rst`,
commits `6600c8f`, `0ae317b`, `cd72eae`, `19c3bb5`; R33 rebuilt the base
from placement on R30's synthesis and floorplan), and the starvation-guard
revision was patched into R30's routed base in run R31
(`runs/r31_eco_touch_up.rst`, commit `4d222ad`); the ECO stage has not
been signed off on R34's base. Release 1.2 (run R25, `runs/r25_release_1_2.rst`) is the
last release; its table follows the current one below.

- Base revision, R34: `SIGNOFF OPEN menhaden_isq: 27 passed; open:
  slack`, on setup alone.
- Starvation-guard revision, R31: `SIGNOFF OPEN menhaden_isq_eco: 27
  passed; open: slack, clocks`. The frozen, electrical and hold items pass
  after the ECO stage's new touch-up, and `make eco-count` passes with 221
  of 250.
- Open in both: setup at 850 MHz and the wakeup-select loop's nonnegative
  slack with 30 ps kept for the guard; in the ECO revision of R31 also
  the clock slew and port skew of R30's tree. Each has its row in
  `signoff/pending` with its figure, its cause and the attempts made.
- Four flow changes came after both runs. Every post-route step reads the
  extracted wires before the constraints, as the ECO's touch-up does
  (commit `361e1a8`); the first post-route round feeds each far-sink clock
  buffer from a buffer at its driver's end (`21fd234`); the setup repairs
  keep the wakeup-select loop's trees, and the ECO's repair the loop's
  nets, from buffering (`a4ae3e2`); and the last post-route round moves
  port registers far from the mean clock arrival to a nearby leaf
  (`c77c06d`). Run R33 rebuilt the base from placement with all four. Run
  R34 took its route stage again with two more: the post-route rounds' slew
  repair keeps the loop's nets from buffering (`6600c8f`), and the route
  stage ends with a setup touch-up that resizes the cells of the worst
  setup paths at SS and of the loop's worst pair on the extracted wires,
  then the touch-up for hold and slew (`0ae317b` to `19c3bb5`).

## RTL freeze, size setting and outline

The RTL was frozen at commit `8afd267`. Later changes have a reason from a
report or a review and are named in their run records: `NUM_FIFOS` is 12
(run R11: every throughput goal and bench run at 12, as at 13), the
wakeup-select loop matches sources against every head's destination from
registers so that only the grant follows the select (R11, R13), and the
decide stage selects its next group's lookups late (R12, R14). Each change
was reviewed (`doc/design_review.rst`, DR-26 to DR-38).

The outline was fixed with the size setting at 46% of the frozen RTL's cells
and macros (run R11) and has not changed since:

| item | value |
|---|---|
| die | 347.652 x 86.940 um (3.999:1), 30,224.9 um2 |
| core | 346.572 x 82.620 um, margins of ten sites and eight rows |
| utilization | 46.0% for the frozen RTL (R11); in R30 48.2% at the floorplan and 60.0% of the core routed and repaired (sign-off: 16,280.9 um2 of cells); the ECO revision of R31 60.1% (16,311.7 um2) |
| cells after synthesis | 101,780 for the base and 101,867 for the starvation-guard revision (sign-off of R30 and R31); 101,494 and 101,646 in R25 |

## Targets and measured results

SS is 0.63 V and 100 C with 5% OCV, as the locked limits set it. Runs R34
(base: R33's placement, tree and detailed routing with the route stage
again; `signoff run` as `make signoff-base` runs it) and R31 (the ECO
stage on R30's routed base):

| target | specification | base revision, R34 | starvation-guard revision, R31 | run |
|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup func SS -360.3 ps (1,697 of 21,492 endpoints, 272 ns in all; worst `disp_src2_arch[3]` into `u_steer.fifo2[3]`), TT -179.4 ps, FF -85.1 ps | setup func SS -600.3 ps (2,623 of 21,516 endpoints, 550.2 ns in all; worst `u_issue.issued_q[1]` into `u_payload.g_bank[2].row_free[8]`), TT -176.8 ps, FF -77.5 ps | sign-off |
| wakeup-select loop | nonnegative at SS, no exception, 30 ps kept for the guard | -21.1 ps (`head_ready1[0]` to `head_ready1[7]`); no exception covers the loop | -296.4 ps with the guard's term (`head_ready1[7]` to `head_ready1[8]`) | `make loop-report`, routed and extracted |
| hold | at FF, 8 ps uncertainty; both modes | met at every corner in both modes: +5.0 ps at FF, +6.3 ps at TT, +6.3 ps at SS | met at every corner in both modes: +3.4 ps at FF, +7.2 ps at TT, +7.4 ps at SS | sign-off |
| latency to issue, empty FIFO, ready | at most 6 cycles | checked by the bench on every qualifying micro-op, which includes one whose group waited behind the other thread's group, and explicitly in `test=decide_thread` for a head group waiting for a row or for FIFOs; the bench passes | the same checks; the bench passes | sign-off, bench |
| dispatch and issue rate | 4.0 and 6.0 micro-ops a cycle | 4.000 (4.000 with chain and pair groups), 6.000 | 4.000 (4.000 with chain and pair groups), 6.000 | sign-off, bench |
| size | about 52,000 cells | 101,780 synthesized cells with the 8 macros; 110,815 placed and routed, 16,319.1 um2 of cells | 101,867 synthesized cells; 110,679 placed and routed, 16,311.7 um2 of cells | synthesis report; sign-off |
| ECO size | at most 250 cells added or moved | - | 212 added, 0 removed, 9 moved, 184 resized: 221 of 250, PASS | `make eco-count`; sign-off goals |
| clock slew, port skew | 60 ps at TT; 58.8 ps at port registers | clock slew 57.1 ps at TT, no pin over; port-register skew 41.1 ps | the base's tree (frozen): 6 pins, worst 125.5 ps; 87.4 ps at SS (5 of 2,411) | sign-off |
| slew, capacitance | Liberty and SDC limits | no pin over either limit at any corner in either mode | no pin over either limit at any corner in either mode | sign-off |
| SLVT share, floorplan, chains | at most 28%; as specified | R34: 13.98% of 110,815 cells; 59.85% placed, 973 pins in order on M2 to M7, 8 chains of 1,307 to 1,308 flops, 1 lockup latch; scan shift, lockup and shift-exception reports pass | not measured; floorplan check passes, chain 4 at 1,320 flops | `make vt-share`, `make check-floorplan`, `make scan-shift lockup-report shift-exceptions`, routed |
| function and layout checks | pass | bench, coverage, mutants, gate-level simulation (24 of 24), equivalence, RTL, crossings, routing, DRC, LVS, IR drop 2.55%, power 86.74 mW at TT: pass | the same, with DRC 0 violations, IR drop 2.55% and power 86.77 mW at TT; frozen check: pass | sign-off |

Release 1.2 (run R25):

| target | specification | base revision | starvation-guard revision | run |
|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup func SS -363.8 ps (1,714 of 21,492 endpoints, 266 ns in all; worst `disp_src1_arch[0]` into `u_steer.fifo1[7]`), TT -171.7 ps, FF -69.4 ps | setup func SS -741.2 ps (2,481 of 21,508 endpoints, 532.5 ns in all; worst `u_steer.fifo_thread[7]` into `u_issue.favour[1]`), TT -224.2 ps (`fifo_thread[3]` into `favour[0]`), FF -69.0 ps (the base's path) | sign-off |
| wakeup-select loop | nonnegative at SS, no exception, 30 ps kept for the guard | -100.3 ps (`head_ready1[9]` to `head_ready1[8]`; 1.1: -200.0 ps); no exception covers the loop | -178.3 ps with the guard's term (`head_ready2[5]` to `head_ready1[8]`; R24 -193.0 ps) | `make loop-report`, routed and extracted |
| hold | at FF, 8 ps uncertainty; both modes | met at every corner in both modes: +4.8 ps at FF, +6.4 ps at TT, +8.0 ps at SS | met at every corner in both modes: +4.4 ps at FF, +6.4 ps at TT, +8.1 ps at SS | sign-off |
| dispatch rate | 4.0 micro-ops a cycle | 4.000; 4.000 with chain and with pair groups | 4.000; 4.000 with chain and 4.000 with pair groups | sign-off, bench `test=workload` |
| issue rate after a backlog | 6.0 micro-ops a cycle | 6.000 | 6.000 | sign-off, bench |
| latency to issue, empty FIFO, ready | at most 6 cycles | checked by the bench on every qualifying micro-op; the bench passes | the same check; the bench passes | sign-off, bench |
| size | about 52,000 cells | 101,494 synthesized cells with the 8 macros (units and causes in the specification's *Size* section); 109,123 placed and routed, 16,148.3 um2 of cells | 101,646 synthesized cells; 109,290 placed and routed, 16,172.1 um2 of cells | synthesis report; sign-off |
| outline | 4:1, 46% starting utilization, fixed at freeze | die 3.999:1, 30,224.9 um2 (goal at most 31,760); 59.6% of the core routed | the base's | R11; sign-off |
| SLVT share | at most 28% of cells | 13.66% of 109,123 cells | not measured | `make vt-share`, routed |
| pins, scan chains | as specified; eight chains | 973 pins on their edges in order on M2 to M7; 8 chains of 1,307 to 1,308 flops, 1 lockup latch | pass; chain 3 at 1,316 flops | `make check-floorplan`, routed |
| scan shift | every chain shifts | pass, all eight chains (256 bits each) | pass, all eight chains (256 bits each) | `make scan-shift`, routed netlists |
| clock insertion and skew | - | clk at SS, routed: registers 411.2 / 450.4 / 487.7 ps (min / mean / max), behind the FIFO entry gates 433.9 / 451.8 / 487.7, head ready flops 439.4 / 448.3 / 458.6, macro clock pins 415.3 / 478.2 / 543.9 | tree unchanged (frozen) | `make clock-report` |
| clock slew | 60 ps at TT | 51.8 ps, no clock pin over | 51.6 ps, no clock pin over | sign-off |
| gate-level simulation | bench on both netlists | 24 of 24 pass | 24 of 24 pass | sign-off |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants pass | 100%, 100%; mutants pass | sign-off |
| equivalence, crossings, structure | pass | pass | pass | sign-off |
| power | from the workload run | 84.55 mW at TT with 2.5 mW taken for each macro (estimate: typical-only macro model) | 84.68 mW at TT | sign-off |
| static IR drop | at most 3% a rail, 2.5 mW a macro | VDD 2.56% (17.9 mV), VSS 1.78%, both worst at `u_payload.g_bank[2].u_copy_a.u_macro` | worst rail 2.56% (17.9 mV) | sign-off |
| slew, capacitance | Liberty and SDC limits | no pin over either limit at any corner in either mode | no pin over either limit at any corner in either mode (R24: six scan-enable pins of the guard's flops over the slew limit) | sign-off |
| routing | zero global overflow, clean detailed routing | global overflow 0 on M2 to M7; detailed routing 0 violations after 9 iterations; each later routing to 0 (passes in sessions of their own after three pin-access stops in the first round) | incremental: 46,494, 8,370, then a stop on pin access (`g_fifo[5].u_fifo.body[324]/SE`) and one pass in a session of its own to 0 in 9 iterations; the repair's reroute 1,009 to 0 in 7; no antenna violation | flow logs; sign-off |
| DRC, LVS | no class beyond a stock block's | DRC passes (0 violations; 54,171 markers in the rules that stock blocks break too are not judged); LVS passes (0 of 109,542 nets open, 0 shorts; metal and vias traced to the cells' pins, since the kit has no LVS deck) | DRC passes (0 violations; 54,790 stock-class markers not judged); LVS passes | sign-off |
| ECO size | at most 250 cells added or moved | - | 167 added, 0 removed, 8 moved, 144 resized (sign-off goals: cells_added 167, cells_moved 8, at most 250 each) | `make eco-count`; sign-off goals |

The starvation-guard revision (`signoff/menhaden_isq_eco.toml`) was patched into R25's routed base in the same run: 80 gates and 8 flops added, 18 gates given one more input (4 moved to fit), 63 buffers from the repair of the ECO's own nets on placement's estimate (3 widened FIFO thread flops moved to fit) and 16 from its repair on the extracted wires (one more widened FIFO thread flop moved). Each new flop takes the scan-enable net of the nearest base scan flop; the 8 flops join chain 3. The hold step found no endpoint under 0 ps. Its GDS and hand-off views are written.

Every figure names its run; `runs/README.rst` holds the table of runs and
`runs/signoff.csv` the figures of run R34's base sign-off and run R31's ECO
sign-off, written by `--record` in those runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | the project's own model of the payload macro, and a behavioural model of the ICG kit cell for the project's own simulations |
| `tb/` | the self-checking testbench and the cycle-exact reference model |
| `tests/` | the 13-FIFO bench test, the four-state reset check and the scan shift simulation |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| `scripts/` | floorplan and scan checks, scan swap and stitching, clock, loop, lockup and SLVT reports, pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface guide, integration notes, design review |
| `eco/` | the starvation-guard revision: RTL, model and bench patch, its design description |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
the sign-off of this design, and Yosys, OpenROAD, OpenSTA, KLayout,
Verilator 5 and Icarus Verilog 13 with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## How you build and test

```
make route finish views        # flow stages, checkpoints under build/menhaden_isq/ (route = detailed routing, then POST_ROUTE_ROUNDS rounds of post-route repair, POST_ROUTE_ELECTRICAL passes of the electrical fix, a hold touch-up, the setup touch-up and a touch-up for hold and slew)
make -j3 signoff THREADS=12 SIGNOFF_JOBS=4  # everything from a clean checkout, then sign-off and every own check
make ci-flow                   # synthesis, floorplan and global placement with flow checks
make check-floorplan           # floorplan, pin, macro, region, layer and chain targets on a database
make scan-shift SCAN_NETLIST=build/menhaden_isq/route.v
make clock-report loop-report lockup-report vt-share shift-exceptions CHECK_DB=build/menhaden_isq/route.odb
make edge-crossings cut-crossings route-trial CHECK_DB=build/menhaden_isq/global_place.odb
make eco eco-count             # the starvation-guard revision on the routed base
signoff run signoff/menhaden_isq.toml --only lock,design,bench --out build/signoff/bench
tests/run_num_fifos_13.sh      # the bench at NUM_FIFOS = 13
tests/four_state/run.sh        # four-state check after each reset alone
tests/write_stage/run.sh       # write-stage data registers hold without a live micro-op (--mutant: must fail)
```

The test command of this repository is `bash .ci/run`. It runs sign-off's
lock, design, bench, coverage and mutants checks on both revisions (the
starvation-guard patch must first apply with fuzz 0 in `make eco-src`), the
guard's unit testbench, the write-stage hold check on the design and on its
mutant, the flow through global placement, the floorplan
and scan check and `signoff run --early` on the placed database. `build/`
is best made a link to a folder outside the checkout, so that a clean
checkout starts empty. In the release run R21 (`make -j3 signoff
THREADS=12 SIGNOFF_JOBS=4`), synthesis took 2 minutes, floorplan and
global placement 2, placement 27, the clock trees 13, global routing 3,
detailed routing 42, the post-route stage 4 of extraction and two rounds
of 27 and 21, GDS and views 7; the ECO revision's patch 5 minutes,
routing 28 and repair 18; sign-off 51 minutes for the base and 47 for the
ECO revision at four jobs, and the project's own checks 14; 4 hours 31
minutes in all. The release run of 1.2, R25, with repair on the global
routes and the routing passes in sessions of their own, took about 6
hours 20 minutes (R24: placement 62 minutes, the clock trees 13, global
routing 34, detailed routing 45, the post-route stage 83, the ECO's
routing 42; 6 hours 10 minutes in all). Two sign-offs at once, with the project's own checks
beside them, ran out of memory (48 GiB) in R19: run one at a time, or
leave the own checks until the sign-offs are done. A routing session of
this design takes 21 to 24 GB at any thread count. Run R31, the ECO stage alone on
R30's base with its touch-up, took 1 hour 58 minutes to the routed
database, 16 minutes for GDS and views, 50 minutes of sign-off at four
jobs and 4 minutes of own checks.

## Open items

The list with figures is `signoff/pending`. In short:

- Setup at 850 MHz, in both revisions. The base misses by 360.3 ps at SS
  in R34 (R33: 370.8 ps; release 1.2, R25: 363.8 ps; 1.1: 493.4 ps), by
  179.4 ps at TT and 85.1 ps at FF (release 1.2: 171.7 and 69.4 ps). The
  rename port paths into the decide stage's steering registers miss most.
  The route stage's setup touch-up judges SS alone; it took SS from -375.0
  to -360.6 ps on the stage's extraction, and TT and FF lost against R33.
  Three restructurings (R12 to R14), the buffer-tree and repair changes
  (R17, R20), the loop trees with the repair on the global routes (R22 to
  R25) and the setup touch-up (R34) each have their record. The ECO
  revision misses by 600.3 ps at SS in R31 (R25: 741.2 ps). The guard's
  terms read each head's thread and readiness through the base's
  eligibility logic and the grant, so their paths are the first half of
  the wakeup-select loop with the guard's gates after it.
- The wakeup-select loop: -21.1 ps routed in R34's base (R33: -109.3 ps;
  R25: -100.3 ps) and -296.4 ps with the guard's term in R31 on R30's
  base, so neither the nonnegative slack nor the 30 ps kept for the guard
  is shown. R34's worst path spends 308.4 ps in four buffers that the
  electrical fix put on two loop nets, whose slew misses the post-route
  rounds now leave to it.
- Clock slew and port-register skew pass in R34's base (57.1 ps at TT;
  41.1 ps). The first post-route round gives far clock sinks buffers fed
  from their drivers' ends (the trials are `runs/r31_far_buffer_trials.tcl`,
  which runs at commit `df75774` on R30's routed base), and the last round
  moves port registers far from the mean to a nearby leaf. The ECO
  revision of R31 keeps R30's tree, with 6 clock pins over the slew limit
  and 5 port registers over the skew limit. FIFO 10's placement itself is
  R30's: two trials that kept the FIFOs out of the north band spread other
  FIFOs over the block or rebuilt the floorplan
  (`runs/r33_fifo_placement_trials.tcl`, commit `c77c06d`).
- The ECO stage has not been signed off on R34's base. Its first run on
  it (R35, in R34's record) stopped at the touch-up's bound on 58 slew
  pins, the loads of a loop net whose driver the patch makes an OR3x1
  where the base has an OR2x6, at -781.7 ps on its own extraction.
- Size: 101,780 synthesized cells in R30 against the estimate of about
  52,000 (the specification's *Size* section gives the units and causes).

Known weaknesses:

- Run R23 (commit 4a251db) signed off with one open net that the
  electrical fix created (`slew_fix_net_120842`); its cause is not found.
  A probe beside R24 (`runs/r24_guides_probe.tcl`, which runs on the databases of commit `4521c93`) showed that the order
  of the fix's changes and its incremental global route was not it; the
  second detailed routing in one session, which the flow no longer makes,
  is the suspect. R24 has no open net.
- The router stops on a pin without access (DRT-1231) in a post-route
  round or the ECO; each stop costs a routing pass in a session of its own
  (9 to 24 minutes in R24: three in the base's first round, one in the
  ECO's routing). The same pins stop it in run after run
  (`g_fifo[2].u_fifo.body[125]/D`, `g_fifo[5].u_fifo.body[237]/SE`,
  `u_payload.g_bank[2].owner_rob[0][47]/SE`). The probe
  `runs/r25_pin_access_probe.tcl` (commit `4521c93`) on R24's databases before and after its
  first round found the same cells, fill included, within 1 um of each of
  those pins, and the pins' nets are the same nets with the same drivers
  and pins: neither a new neighbour nor a change of the net explains the
  stop, so keeping new cells a site away, the remedy named before, is not
  founded. The cause is not found.
- The flow after 1.1 went through a whole run for the first time in R24;
  whether a post-route round's first routing call alone stalls as R22's
  and R23's did is not shown, since in R24 that call stopped on pin access
  and the passes in sessions of their own routed the round.
- The electrical fix and the post-route repair time the nets that they
  create without wires until the reroute; only the extraction after it
  shows their figures.

- Admission and the cap tests charge one FIFO per micro-op, though a chain
  group claims only one (DR-21).
- A head group that needs more FIFOs than the other thread leaves free can
  wait as long as the other thread's one-wide groups take each FIFO that
  drains (DR-50). Caps whose sum is at most `NUM_FIFOS` prevent it; the
  reset caps do not.
- A micro-op is on the issue bus at A+7 when the group of its own thread
  ahead of it is refused in the cycle it arrives while the other thread's
  head group waits: that group is then tried once ahead of each of the two.
  The bench's latency qualification leaves such a micro-op out, and the
  specification's A+6 statement excludes it (a wait of its own thread).
- At `NUM_FIFOS` = 16 the bench's `directed` run fails its own coverage
  check ("no qualifying micro-op waited behind two groups"); 12 and 13 pass.
- Sign-off allows twelve bench runs, so `test=decide_thread` runs seed 4's
  random traffic after its own cases, in place of a separate random run.
- Sign-off's mutation check keeps one survivor (run R30): the live-group
  enable of the write-stage data registers (`isq_steer.v`) stuck at 1. No
  port can show it, because the payload and FIFO writes read those
  registers only after an admission, when they loaded anyway. The
  specification's *Write stage* section states the rule, and
  `tests/write_stage/run.sh` checks it with a checker bound into the
  steering unit (3 of 3 runs pass on the design, and `--mutant` fails all
  3). The check stays outside the bench, since sign-off's design check
  fails a bench that reaches inside the design.
- A `pclk` reset in the middle of a cap transfer changes the caps while the
  core may be sampling them; the resend that follows corrects the core's
  copy, but for a few cycles the core may use a mixed value.
- After a `pclk` reset alone, a cap write or counter read in the first two
  `pclk` cycles ends with `apb_pslverr`, because the synchronized
  core-in-reset flag starts at "in reset".
- The bench keeps the two clocks' edges apart by a fixed offset and does not
  model metastability.
- The DR-22 rate check is a threshold for one traffic pattern, not a bound
  from the specification.
- In the starvation-guard revision, random traffic never produces a
  favoured cycle; the guard is covered by directed and backlog cases.
- `models/ICGx2_ASAP7_75t_L.v` is a behavioural model of the kit's clock
  gate for the project's own Icarus and Verilator runs, and
  `models/ICG_wider_ASAP7_75t_L.v` gives the wider gates that the post-route
  repair uses the same function; sign-off uses the kit's Liberty instead.
