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

![Base block of release run R21 after detailed routing, 347.7 x 86.9 um](doc/images/layout.png)

The picture is the base layout of run R21, the release run of 1.1, after
detailed routing and post-route repair: the issue core in red in the
middle, the FIFOs in blue west and east of it, steering in green and the
dispatch queue in purple under rename's pins on the north edge, the
payload row lists in orange, the counters in brown, the eight macros along
the south edge.

**Status: not signed off.** Run R24 (`runs/r24_release_candidate.rst`),
`make -j3 signoff THREADS=12 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record` on a
clone of commit `4521c93` into an empty build folder, is the newest full
run; its base revision passes every check but setup: setup at SS -363.8 ps
(TT -171.7, FF -69.4 ps), hold +4.8 ps at FF, clock slew 51.8 ps at TT
(limit 60), no pin over the slew or capacitance limit, IR drop 2.56% on
VDD and 1.78% on VSS, 84.55 mW, routing, DRC and LVS clean. Its verdict
reads `SIGNOFF FAIL menhaden_isq: 25 passed; failed: clocks, electrical;
open: slack` only because `signoff/pending` still listed the clock and
electrical rows, under which nothing failed; they are removed after it,
and sign-off run again on R24's base databases at commit `a2bc297` gives
`SIGNOFF OPEN menhaden_isq: 28 passed; open: slack`.
The wakeup-select loop is at -100.3 ps routed (R21: -200.0 ps). The ECO
revision of R24 (168 cells added, 8 moved) fails only on its frozen list,
which named the cells that moved on R21's base, and on its stale clock
row; it is open on setup (-735.3 ps at SS through the favour path; 1.1:
-873.8 ps) and on six scan-enable pins of the guard's flops over the slew
limit; its loop is at -193.0 ps. The frozen list now names the cells that
moved on R24's base, and `--only frozen` on R24's databases passes. Every
project check of `make signoff` passed in R24; `runs/signoff.csv` is its
record. The tables below still give release 1.1's figures (run R21)
unless a row names R24.

Release 1.1 is run R21
(`runs/r21_release_1_1.rst`): `make -j3 signoff THREADS=12 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record` on a clone of commit `01b475a` into a build folder
that was empty at the start, with every stage, both revisions and every
check of the project's own in that one invocation; `runs/signoff.csv` is
its record. The base revision gives `SIGNOFF OPEN menhaden_isq: 25
passed; open: slack, clocks, electrical`. Function, coverage, mutants,
gate-level simulation, equivalence with the synthesized netlist and the
RTL, crossings, structure, placement, macros, grid, power, IR drop,
routing, DRC and LVS pass, and hold is met at every corner in both modes
(+3.0 ps at FF). Setup at 850 MHz misses by 493.4 ps at SS, 41 pins
exceed the slew limit at SS and one the capacitance limit, and 23 clock
pins the clock slew limit at TT; each stays listed in `signoff/pending`
with its figure and cause. The starvation-guard revision, patched into
that routed base in the same run, gives `SIGNOFF OPEN menhaden_isq_eco:
26 passed; open: slack, clocks, electrical` (release 1.0: `SIGNOFF
FAIL`). Unless a row names another run, the figures below come from run
R21. Release 1.0 was run R18
(`runs/r18_clean_rebuild.rst`).

After 1.1 the main line carries changes that no release run has been
made with yet (`doc/release_notes.rst`): clustered trees for the
wakeup-select loop's wide nets and a setup repair that is called again
while it gains, which placed R20's design at -255.6 ps with the loop at
+18.9 ps (ideal clocks) against -364.9 and -94.7 ps, and a post-route
electrical fix from the timer's own list of violators, with which every
slew and capacitance item of sign-off passes on R21's routed database
(trial). Run R22
(`runs/r22_loop_trees.rst`), a development run of that flow from an empty
build folder, reproduced that placement and stands after the clock tree
at -243.7 ps (R21: -376.2 ps), with the loop at -31.6 ps on estimated
wires (R21: -126.5 ps), no global routing overflow, and detailed routing
clean at -429.9 ps routed and extracted before post-route repair (R21:
-480.2 ps); its first post-route round's reroute, though, held at 14,664
violations where R21's reached 0, for a cause not yet found.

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
| utilization | 46.0% for the frozen RTL, 48.1% for the base at the floorplan, 58.0% after the tree, 59.2% routed and repaired (R21 sign-off: 16,036.4 um2 of cells) |
| cells after synthesis | 101,502 (89,078 without ABC's buffers) |

## Targets and measured results

| target | specification | base revision | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup func SS -493.4 ps (2,165 of 21,492 endpoints, 530.8 ns missed in all), TT -272.9 ps, FF -170.4 ps; placed -364.9 ps with ideal clocks | R21 (sign-off; placement) |
| wakeup-select loop | nonnegative at SS, no exception, 30 ps kept for the guard | -200.0 ps routed and extracted; 365 ps of the worst path (`head_ready1[9]` to `head_ready1[8]`) is a chain of nine repair buffers behind `u_issue._43217_`; no exception covers it | R21 (`make loop-report`) |
| hold | at FF, 8 ps uncertainty; both modes | met at every corner in both modes: +3.0 ps at FF, +6.2 ps at TT, +5.8 ps at SS | R21 (sign-off) |
| dispatch rate | 4.0 micro-ops a cycle | 4.000; 4.000 with chain and pair groups | R21 (sign-off, bench `test=workload`) |
| issue rate after a backlog | 6.0 micro-ops a cycle | 6.000 | R21 (sign-off, bench) |
| latency to issue, empty FIFO, ready | at most 6 cycles | 4 to 6 cycles on every qualifying micro-op | bench |
| size | about 52,000 cells | 101,502 synthesized cells with the 8 macros, 89,078 without synthesis's buffers (units and causes in the specification's *Size* section); 108,671 placed and routed | R21 (synthesis report; sign-off) |
| outline | 4:1, 46% starting utilization, fixed at freeze | die 3.999:1, 30,224.9 um2 (goal at most 31,760) | R11; R21 (sign-off) |
| SLVT share | at most 28% of cells | 10.13% of 108,671 cells | R21 (`make vt-share`, routed) |
| pins, scan chains | as specified; eight chains | 973 pins on their edges in order on M2 to M7; 8 chains of 1,307 to 1,308 flops, 1 lockup latch | R21 (`make check-floorplan`, routed) |
| scan shift | every chain shifts | pass on the routed netlist, all eight chains (256 bits checked on each) | R21 (`make scan-shift`, routed netlist) |
| clock insertion and skew | - | clk at SS, routed: registers 379.1 to 492.6 ps (behind the FIFO entry gates 388.1 to 492.6, the others 379.1 to 427.3), head ready flops 400.9 to 427.3, macro clock pins 362.2 to 490.9 | R21 (`make clock-report`) |
| clock slew | 60 ps at TT | 23 of 10,469 clock pins over (99.4 ps at `u_issue.head_ready2[9]`), after 41 clock drivers were widened one size | R21 (sign-off) |
| gate-level simulation | bench on both netlists | pass | R21 (sign-off) |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants pass | R21 (sign-off) |
| equivalence, crossings, structure | pass | pass | R21 (sign-off) |
| power | from the workload run | 83.3 mW at TT with 2.5 mW taken for each macro (estimate: typical-only macro model) | R21 (sign-off) |
| static IR drop | at most 3% a rail, 2.5 mW a macro | VDD 2.56% (17.9 mV), VSS 1.78% (12.5 mV), both worst at `u_payload.g_bank[2].u_copy_a.u_macro` | R21 (sign-off) |
| slew, capacitance | Liberty and SDC limits | 41 pins over the slew limit at SS (worst 0.464 ns at FIFO entry D pins behind one hold cell), 5 at TT, 16 at FF; 1 over capacitance (`hold18239`, 24.7 fF at SS, limit 23.04 fF) | R21 (sign-off) |
| routing | zero global overflow, clean detailed routing | global overflow 0 on M2 to M7 with the kit's reserves; detailed routing 0 violations after 10 iterations (41.9 minutes at twelve threads), and 0 after each post-route round's reroute (7 and 5 iterations); sign-off's routing check passes | R21 |
| DRC, LVS | no class beyond a stock block's | DRC passes (the deck ran 258 rules: 0 violations, and 52,904 markers in the rules that stock blocks break too are not judged); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins) | R21 (sign-off) |

The starvation-guard revision (`signoff/menhaden_isq_eco.toml`) was
patched into R21's routed base in the same run: 80 gates and 8 flops
added, 18 gates regrown with one more input (5 of them moved to fit), 59
buffers from the repair of the ECO's own nets on placement's estimate
(with 6 cells resized, 3 of them FIFO thread flops that moved to fit) and
14 from its repair on the extracted wires: 161 cells added and 8 moved, of
the 250 allowed (`make eco-count` PASS, 169 of 250). Its detailed routing
reached 0 violations after eight iterations and its repair's reroute after
four, with no antenna violation; its GDS and hand-off views are written.
Its sign-off ends `SIGNOFF OPEN menhaden_isq_eco: 26 passed; open: slack,
clocks, electrical`: frozen (tree, macros, pins, placement but for the
listed cells) and port buffers pass, and so do bench (dispatch 4.000,
issue 6.000), coverage, mutants, gate-level simulation, equivalence, LVS,
DRC, routing, power (83.5 mW) and IR drop (2.56% and 1.78%). Setup misses
by 873.8 ps at SS into `u_issue.favour[0]` (R18: 929.5 ps), hold by 7.9 ps
at FF on one scan link inside the issue core (`head_ready1[1]` into
`head_ready2[9]`), whose clock leaves the ECO routes again and whose hold
its repair does not mend; 42 pins exceed the slew limit at SS (the base's
41 and one more) and 23 clock pins the clock slew limit at TT. The loop
with the guard's term is -278.1 ps at SS routed (`make loop-report`), the
floorplan check passes with chain 3 at 1,316 flops, and the scan shift
passes on all eight chains. Each miss has its row in `signoff/pending`.

Every figure names its run; `runs/README.rst` holds the table of runs and
`runs/signoff.csv` the figures of run R21's sign-off of both revisions,
written by `--record` in that run.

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
make route finish views        # flow stages, checkpoints under build/menhaden_isq/ (route = detailed routing, then POST_ROUTE_ROUNDS rounds of post-route repair and the electrical fix)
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
```

The test command of this repository is `bash .ci/run`, which runs the
bench, coverage, mutants, the flow through global placement, the floorplan
and scan check and `signoff run --early` on the placed database. `build/`
is best made a link to a folder outside the checkout, so that a clean
checkout starts empty. In the release run R21 (`make -j3 signoff
THREADS=12 SIGNOFF_JOBS=4`), synthesis took 2 minutes, floorplan and
global placement 2, placement 27, the clock trees 13, global routing 3,
detailed routing 42, the post-route stage 4 of extraction and two rounds
of 27 and 21, GDS and views 7; the ECO revision's patch 5 minutes,
routing 28 and repair 18; sign-off 51 minutes for the base and 47 for the
ECO revision at four jobs, and the project's own checks 14; 4 hours 31
minutes in all (R24, with repair on the global routes and the routing
passes in sessions of their own: placement 62 minutes, the clock trees
13, global routing 34, detailed routing 45, the post-route stage 83, the
ECO's routing 42; 6 hours 10 minutes in all). Two sign-offs at once, with the project's own checks
beside them, ran out of memory (48 GiB) in R19: run one at a time, or
leave the own checks until the sign-offs are done. A routing session of
this design takes 21 to 24 GB at any thread count.

## Open items

The list with figures is `signoff/pending`. In short:

- Setup at 850 MHz: three restructurings (runs R12 to R14) took the placed
  slack from -201.8 to -137.0 ps; with synthesis's buffers removed and
  repair's slew buffers in their place, R17 placed at -364.9 ps, and the
  release run R21 signs off at -493.4 ps. The rename, flush and wakeup
  ports and the decide stage's slot steering miss most. The placement's
  setup repair ends on its own bound: called again while it gains, with
  the loop trees below, it placed the same design at -255.6 ps (trial
  beside R21; on the main line after 1.1, not yet routed).
- The wakeup-select loop: -200.0 ps routed in R21, where 365 ps of the
  worst path is a chain of nine repair buffers on one net; 33 nets inside
  the loop carry such chains. Rebuilt as clustered trees, the loop placed
  at +18.9 ps with ideal clocks (-94.7 ps without; after 1.1, not yet
  routed). With the guard's term the ECO revision's loop is -278.1 ps.
- Slew and capacitance: 41 pins at SS and one capacitance pin in R21,
  most behind one hold cell that drives 26 FIFO entry D pins. The
  post-route rounds' repair works without the wires (EST-0027); the
  electrical fix after the rounds (after 1.1) takes the violators from the
  timer on the extracted wires: on R20's routed database, which is R21's
  byte for byte, it added 7 cells, rerouted to 0 violations and ended at
  0 slew and 0 capacitance pins at SS and FF on its own extraction, with
  setup -480.0 ps and hold +3.1 ps (trial beside R21); sign-off's slew
  and capacitance items all pass on that database, at every corner in
  both modes, with setup at -484.3 ps at SS.
- Clock slew: 23 clock pins at TT in R21 (99.4 ps), on the issue core's
  leaf wires and the clock input's wire buffers. Leaves of at most 12 um
  instead of 20 (after 1.1) took the leaf sinks over 60 ps at SS on
  estimated wires from 106 to 0 on R22's placement (trial), not yet
  routed.
- The ECO revision: setup -873.8 ps into `u_issue.favour[0]` (the favour
  term reads each head's thread and readiness through the base's
  eligibility logic and the grant), hold -7.9 ps at FF on one scan link
  whose clock leaf the ECO routes again (the ECO's repair does not repair
  hold), the base's slew (42 pins) and clock slew (23 pins).

Known weaknesses:

- Run R23 (commit 4a251db) signed off with one open net that the
  electrical fix created (`slew_fix_net_120842`); its cause is not found.
  A probe beside R24 (`runs/r24_guides_probe.tcl`) showed that the order
  of the fix's changes and its incremental global route was not it; the
  second detailed routing in one session, which the flow no longer makes,
  is the suspect. R24 has no open net.
- The router stops on a pin without access (DRT-1231) in a post-route
  round or the ECO; each stop costs a routing pass in a session of its own
  (9 to 24 minutes in R24: three in the base's first round, one in the
  ECO's routing). The same pins stop it in run after run
  (`g_fifo[2].u_fifo.body[125]/D`, `g_fifo[5].u_fifo.body[237]/SE`,
  `u_payload.g_bank[2].owner_rob[0][47]/SE`). The probe
  `runs/r25_pin_access_probe.tcl` on R24's databases before and after its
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
- One mutant survives: the live-group enable of the write-stage ROB
  register (`isq_steer.v`) stuck at 1, which cannot be seen at any port:
  only the payload write and the write-stage micro-ops' FIFO entries read
  the register, and those micro-ops were placed in the cycle before, when
  it loaded anyway.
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
