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

![Base block of run R16 after detailed routing, 347.7 x 86.9 um](doc/images/layout.png)

The picture is the base layout of run R16 after detailed routing: the issue
core in red in the middle, the FIFOs in blue west and east of it, steering
in green and the dispatch queue in purple under rename's pins on the north
edge, the payload row lists in orange, the counters in brown, the eight
macros along the south edge, pairs 1 and 2 just outside the issue core
region. Its routing is not finished.

**Status: not signed off.** Run R16 moved the macro pairs of banks 1 and 2
out of the issue core region and took global-route overflow from 7,841
tracks (R14) to 94, but the block's middle third still carries more
horizontal wire than it has tracks (20,341 tracks of overflow with the kit's
stock reserves), and R16's detailed routing ended with 8,925 violations
after 13 iterations, all in that middle third
(`runs/r16_macros_out_of_region.rst`). Reducing the wire that crosses the
block's middle is the next work. The last full sign-off is that of run R14:
the base revision routed and judged by `signoff run`. Function, coverage,
mutants, gate-level simulation, equivalence with the synthesized netlist and
the RTL, crossings, structure, placement, macros, grid, power, IR drop,
constraints and goals pass; setup at 850 MHz, hold at the payload macros'
write pins, the slew limit, two clock pins' slew, routing, DRC and LVS do
not. Global routing kept 7,841 tracks of overflow, so detailed routing was
stopped after its first iteration with 186,203 violations, and the routed
timing carries the detours of that unfinished routing. The starvation-guard
revision is specified, passes its RTL bench, coverage and mutants, and is
patched onto the routed R14 base by the ECO stage (run R15); its detailed
routing and sign-off are open. Unless a row names R16, the base figures
below come from run R14: the layout of commit `9548d6c` with the clock-tree
script of `5b60536`, judged with the constraints and bench of commit
`4f35c60`.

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
| core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, 5% OCV | setup func SS -552.9 ps (1,855 of 21,492 endpoints, TNS -406.7 ns), TT -333.4 ps, FF -210.0 ps; placed -137.0 ps with ideal clocks | R14 (sign-off; placement) |
| wakeup-select loop | nonnegative at SS, no exception, 30 ps kept for the guard | +19.9 ps placed (ideal clocks); -457.3 ps on the unfinished routing; no exception covers it | R14 (`make loop-report`) |
| hold | at FF, 8 ps uncertainty; both modes | func and shift -52.2 ps at FF, 300 endpoints, all at the payload macros' write pins; the shift-mode crossings (-288 ps in R08) are met | R14 (sign-off) |
| dispatch rate | 4.0 micro-ops a cycle | 4.000; 4.000 with chain and pair groups | bench `test=workload` |
| issue rate after a backlog | 6.0 micro-ops a cycle | 6.000 | bench `test=workload` |
| latency to issue, empty FIFO, ready | at most 6 cycles | 4 to 6 cycles on every qualifying micro-op | bench |
| size | about 52,000 cells | 101,502 synthesized cells (units and causes in the specification's *Size* section) | R14 |
| outline | 4:1, 46% starting utilization, fixed at freeze | die 3.999:1, 30,224.9 um2 (goal at most 31,760) | R11 |
| SLVT share | at most 28% of cells | 17.43% of 114,175 cells | R14 (`make vt-share`) |
| pins, scan chains | as specified; eight chains | 973 pins on their edges in order; 8 chains of 1,307 to 1,308 flops, 1 lockup latch | R14 (`make check-floorplan`) |
| scan shift | every chain shifts | pass on the routed netlist, all eight chains | R14 (`make scan-shift`) |
| clock insertion and skew | - | clk at SS: registers 392.2 to 500.5 ps, head ready flops 429.4 to 473.4 ps | R14 (`make clock-report`) |
| gate-level simulation | bench on both netlists | pass | R14 (sign-off) |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants pass | R14 (sign-off) |
| equivalence, crossings, structure | pass | pass | R14 (sign-off) |
| power | from the workload run | 88.6 mW at TT with 2.5 mW taken for each macro; the cells and macro views alone give 68.6 mW (estimate: typical-only macro model) | R14 (sign-off) |
| static IR drop | at most 3% a rail, 2.5 mW a macro | VDD 2.53%, VSS 1.75%, worst at macro `g_bank[0].u_copy_a` (x 50.8, y 10.7 um) | R14 (sign-off) |
| slew, capacitance | Liberty and SDC limits | 4,132 pins over the slew limit at SS (worst 1.03 ns, was 23.77 ns in R08), 6 over capacitance | R14 (sign-off) |
| routing | zero global overflow, clean detailed routing | global overflow 94 after 30 iterations (20,341 with the kit's stock reserves); detailed routing 8,925 violations after 13 iterations, all at x = 100 to 240 um. R14: overflow 7,841, 186,203 violations after one iteration | R16; R14 |
| DRC, LVS | no class beyond a stock block's | DRC 22 rule types broken, most at the issue core's west edge over bank 1; LVS 3,003 shorts | R14 (sign-off) |

The starvation-guard revision passes bench (dispatch 4.000, issue 6.000),
coverage (782 of 782 lines, 247 of 247 branches) and mutants on its RTL.
Its ECO stage (run R15) adds 88 cells and moves 9 on the routed R14 base
(97 of the 250 allowed, no clock-tree cell, macro or pin changed), with no
differing register input in its own check; the loop goes from +28.3 to
-4.6 ps with estimated wires. Its detailed routing stopped on pins that had
lost their access among the base's unfinished routing, so its GDS and
sign-off are open.

Every figure names its run; `runs/README.rst` holds the table of runs and
`runs/signoff.csv` the figures of the R14 sign-off, written by its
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
make route finish views        # flow stages, checkpoints under build/menhaden_isq/ (route = detailed routing, then post-route repair)
make signoff                   # everything from a clean checkout, then sign-off and every own check
make ci-flow                   # synthesis, floorplan and global placement with flow checks
make check-floorplan           # floorplan, pin, macro, region, layer and chain targets on a database
make scan-shift SCAN_NETLIST=build/menhaden_isq/route.v
make clock-report loop-report lockup-report vt-share shift-exceptions CHECK_DB=build/menhaden_isq/route.odb
make edge-crossings route-trial CHECK_DB=build/menhaden_isq/global_place.odb
make eco eco-count             # the starvation-guard revision on the routed base
signoff run signoff/menhaden_isq.toml --only lock,design,bench --out build/signoff/bench
tests/run_num_fifos_13.sh      # the bench at NUM_FIFOS = 13
tests/four_state/run.sh        # four-state check after each reset alone
```

The test command of this repository is `bash .ci/run`, which runs the
bench, coverage, mutants, the flow through global placement, the floorplan
and scan check and `signoff run --early` on the placed database. `build/`
is best made a link to a folder outside the checkout, so that a clean
checkout starts empty. Run R14 took about four hours through one detailed
routing iteration at eight to fourteen threads, and sign-off about 45
minutes more; each further routing iteration takes about half an hour.

## Open items

The list with figures is `signoff/pending`. In short:

- Routing: with the macro pairs out of the issue core region (run R16),
  the region's corners are clear, but the block's middle third carries more
  horizontal wire than it has tracks: about 3,500 nets cross x = 160 um,
  half of them tags broadcast to the head sources' compare sites (the heads'
  destination tags, the refill entries' tags and the wakeup tags). Detailed
  routing does not converge, and DRC, LVS and the routed timing follow from
  that. Reducing that broadcast is an architecture change and the next work.
- Setup at 850 MHz: three restructurings (runs R12 to R14) took the placed
  slack from -201.8 to -137.0 ps; the rename, flush and wakeup ports, the
  FIFO refill and the decide stage's slot steering still miss by 100 to
  140 ps placed.
- The wakeup-select loop: -203.3 ps after the tree in R16, 133 ps of it
  skew between the head ready flops under the two halves of the register
  tree.
- Hold: the payload macros' write pins missed by 52.2 ps in R14's sign-off.
  R16 stands the write clock gates beside their macros on an earlier tree
  buffer, and on its extracted (unfinished) routing every macro input meets
  hold at FF (worst +7.9 ps) while the block's worst is -76.1 ps; none of
  this is sign-off's. A post-route stage repairs hold, slew and capacitance on
  the extracted wires, and has run only up to its rerouting, on R14.
- Slew on 4,132 pins at SS (R14).
- The ECO revision: detailed routing, GDS and sign-off. `make signoff` builds
  and signs off both revisions, but no base has finished detailed routing.
- The release run (`make signoff` from a clean checkout of one commit) has
  not been made; R14 was built stage by stage in a worktree.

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
