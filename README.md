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

![Base block of run R17 after detailed routing, 347.7 x 86.9 um](doc/images/layout.png)

The picture is the base layout of run R17 after detailed routing: the issue
core in red in the middle, the FIFOs in blue west and east of it, steering
in green and the dispatch queue in purple under rename's pins on the north
edge, the payload row lists in orange, the counters in brown, the eight
macros along the south edge.

**Status: not signed off.** Run R17 is the first base revision with finished
routing. The crossing traffic that kept R14 and R16 from routing came from
synthesis's buffer trees, which ABC builds from the logic alone, so that a
tag broadcast to compare sites on both sides of the block crossed its middle
once for each leaf net. With those buffers removed before global placement
and repair buffering each net along its placed wires, global routing with
the kit's reserves has no overflow, and detailed routing reached zero
violations in its tenth iteration (`runs/r17_buffer_trees.rst`). Sign-off of
the routed R17 base (`signoff run`, the layout of commit `ecf76c6`) passes
function, coverage, mutants, gate-level simulation, equivalence with the
synthesized netlist and the RTL, crossings, structure, placement, macros,
grid, power, IR drop, routing, DRC (on the deck's 63 sampled windows of
315) and LVS (`SIGNOFF OPEN`, 25 passed, commit `3a38c7f`'s
configuration); setup at 850 MHz (-472.2 ps), hold (-38.9 ps at a scan
input), the slew limit (4,452 pins) and the clock slew limit (37 pins) do
not, and they stay listed in `signoff/pending`. The post-route repair of
hold and slew is off: its incremental reroute started from an extracted
database, which has lost the router's patches, and failed (6.6 million
violations in its first pass, then a crash). The starvation-guard ECO is
patched onto the R17 base (93 of 250 cells, `make eco-count` PASS);
its detailed routing on the R17 base is clean (0 violations after eight
iterations, no antenna violation) and it streams to GDS, but its new cells
are unbuffered: its partial sign-off shows setup -1,360.7 ps into the
favour flop and 4,572 pins over the slew limit, while frozen, equivalence
and LVS pass (run record). Unless a row names another run, the base figures
below come from run R17: the layout of commit `ecf76c6`, judged by
sign-off with the configuration, constraints and bench of commit
`3a38c7f`.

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
| utilization | 46.0% for the frozen RTL, 48.1% for the base at the floorplan, 57.1% routed |
| cells after synthesis | 101,502 (89,078 without ABC's buffers) |

## Targets and measured results

| target | specification | base revision | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup func SS -472.2 ps (2,171 of 21,492 endpoints, 529.6 ns missed in all), TT -240.5 ps, FF -132.2 ps; placed -364.9 ps with ideal clocks (R14: -137.0 ps placed, -552.9 ps routed) | R17 (sign-off; placement) |
| wakeup-select loop | nonnegative at SS, no exception, 30 ps kept for the guard | -126.5 ps after the tree (estimated wires), -192.2 ps routed and extracted; no exception covers it | R17 (`make loop-report`) |
| hold | at FF, 8 ps uncertainty; both modes | func and shift -36.6 ps at FF (390 endpoints), -38.9 ps at SS, worst at `scan_in[6]` into a scan input; no post-route hold repair | R17 (sign-off) |
| dispatch rate | 4.0 micro-ops a cycle | 4.000; 4.000 with chain and pair groups | bench `test=workload` |
| issue rate after a backlog | 6.0 micro-ops a cycle | 6.000 | bench `test=workload` |
| latency to issue, empty FIFO, ready | at most 6 cycles | 4 to 6 cycles on every qualifying micro-op | bench |
| size | about 52,000 cells | 101,502 synthesized cells with the 8 macros, 89,078 without synthesis's buffers (units and causes in the specification's *Size* section) | R17 (synthesis report) |
| outline | 4:1, 46% starting utilization, fixed at freeze | die 3.999:1, 30,224.9 um2 (goal at most 31,760) | R11; R17 (sign-off) |
| SLVT share | at most 28% of cells | 9.98% of 106,815 cells | R17 (`make vt-share`, routed) |
| pins, scan chains | as specified; eight chains | 973 pins on their edges in order; 8 chains of 1,307 to 1,308 flops, 1 lockup latch | R17 (`make check-floorplan`, routed) |
| scan shift | every chain shifts | pass on the routed netlist, all eight chains | R17 (`make scan-shift`) |
| clock insertion and skew | - | clk at SS, routed: registers 374.1 to 436.2 ps, head ready flops 400.4 to 426.9 ps (R14: 392.2 to 500.5 and 429.4 to 473.4) | R17 (`make clock-report`) |
| clock slew | 60 ps at TT | 37 of 10,469 clock pins over (84.5 ps at `u_issue.head_ready2[9]`) | R17 (sign-off) |
| gate-level simulation | bench on both netlists | pass | R17 (sign-off) |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants pass | R17 (sign-off) |
| equivalence, crossings, structure | pass | pass | R17 (sign-off) |
| power | from the workload run | 83.1 mW at TT with 2.5 mW taken for each macro (estimate: typical-only macro model) | R17 (sign-off) |
| static IR drop | at most 3% a rail, 2.5 mW a macro | VDD 2.56%, VSS 1.78%, worst at macro `g_bank[2].u_copy_a` (x 256.6, y 10.7 um) | R17 (sign-off) |
| slew, capacitance | Liberty and SDC limits | 4,452 pins over the slew limit at SS (worst 0.595 ns), 1 over capacitance (27.3 fF on 23.0) | R17 (sign-off) |
| routing | zero global overflow, clean detailed routing | global overflow 0 with the kit's reserves; detailed routing 0 violations after 10 iterations (52 minutes); sign-off's routing check passes (R16: 8,925 violations after 13 iterations; R14: overflow 7,841) | R17 |
| DRC, LVS | no class beyond a stock block's | DRC passes on the deck's 63 sampled windows of 315 (51,963 markers in 17 rules that stock blocks break too are not judged); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins). R14: 22 rule types broken, 3,003 shorts | R17 (sign-off) |

The starvation-guard revision passes bench (dispatch 4.000, issue 6.000),
coverage (782 of 782 lines, 247 of 247 branches) and mutants on its RTL.
Its ECO stage's patch step on the routed R17 base adds 88 cells, moves 5 and
widens 18 (93 of the 250 allowed, `make eco-count` PASS, no clock-tree cell,
macro or pin changed). Its detailed routing on the R17 base reached 0
violations after eight iterations (54 minutes, one restart on a pin
without access), with no antenna violation, and `make eco` streamed its
GDS; `make eco-count` on the routed revision passes (88 added, 5 moved,
18 gates and 59 fill cells resized). Its loop is -192.6 ps with
placement-estimated wires. Its sign-off had not finished when this was
written; of the checks that had reported, frozen, equivalence, LVS, bench
and coverage pass, and setup (-1,360.7 ps at SS, into `u_issue.favour[0]`,
since the guard's new cells go in unbuffered and unrepaired), hold
(-39.5 ps) and slew (4,572 pins) fail (run R17's record).

Every figure names its run; `runs/README.rst` holds the table of runs and
`runs/signoff.csv` the figures of the R17 sign-off, written by its
`--record`.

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
make route finish views        # flow stages, checkpoints under build/menhaden_isq/ (route = detailed routing; post-route repair with POST_ROUTE_REPAIR=1)
make signoff                   # everything from a clean checkout, then sign-off and every own check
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
checkout starts empty. Run R17 took about two and a half hours from
synthesis to GDS at eight threads (fourteen in detailed routing, 52
minutes), and sign-off about 52 minutes more at eight.

## Open items

The list with figures is `signoff/pending`. In short:

- Setup at 850 MHz: three restructurings (runs R12 to R14) took the placed
  slack from -201.8 to -137.0 ps; with synthesis's buffers removed and
  repair's slew buffers in their place, R17 placed at -364.9 ps and signs
  off at -472.2 ps. The rename, flush and wakeup ports and the decide
  stage's slot steering miss most.
- The wakeup-select loop: -192.2 ps routed in R17 (-126.5 ps after the
  tree), with the head ready flops within 26.5 ps of each other; about
  300 ps of the worst path is a chain of slew buffers on one grant's
  broadcast.
- Hold (-38.9 ps at a scan input), slew (4,452 pins) and capacitance (one
  pin) on the routed wires: the post-route stage's repair is off, because
  its incremental reroute started from an extracted database, which has
  lost the router's patches, and failed (6.6 million violations, then a
  crash). Repair on the global routes before detailed routing, or the
  post-route stage again with the patches kept, is the next step.
- The ECO revision: patched and routed clean on the R17 base, with GDS;
  its new cells need buffering and sizing of their own in the ECO stage
  (setup -1,360.7 ps into the favour flop), and its hand-off views and a
  finished sign-off are open.
- The release run (`make signoff` from a clean checkout of one commit) has
  not been made; R17 was built stage by stage in a worktree.

Known weaknesses:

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
  gate for the project's own Icarus and Verilator runs; sign-off uses the
  kit's Liberty instead.
