MENHADEN-ISQ integration notes
==============================

MENHADEN-ISQ is a flat hard block that is placed between rename (north) and
the integer register file (south) in each core. It is delivered in two
revisions with the same outline, pins, macros and clock tree. The base
revision ships first. The starvation-guard revision adds the guard described
in the specification, section *Starvation guard (ECO revision)*. Ports and
registers are specified in the MENHADEN-ISQ interface guide, and these notes
give what you need to place, connect, time and test the block. Unless a
section says otherwise, it applies to both revisions.

Views
-----

``make finish views`` writes these views into ``build/menhaden_isq/``. The
starvation-guard revision is built by ``make eco`` into
``build/menhaden_isq_eco/``.

===================================  ===================================================
file                                 contents
===================================  ===================================================
``menhaden_isq.gds``                 layout
``views/menhaden_isq.lef``           abstract with every occupied layer obstructed
``views/menhaden_isq_ss.lib``        timing model at SS (``_tt`` at TT, ``_ff`` at FF), functional mode, inputs without a driving cell
``views/menhaden_isq_ss.spef``       parasitics at SS (``_tt`` at TT, ``_ff`` at FF)
``views/menhaden_isq.v``             netlist
``views/menhaden_isq_func.sdc``      functional-mode constraints (``_shift`` for shift mode)
===================================  ===================================================

Each timing model comes from the routed database, extracted and timed in a
session that loads only its own corner, with the functional constraints
less their ``set_driving_cell`` line: a timing model written with a driving
cell on the inputs counts that cell's delay into every arc from an input,
which would show the parent each input's hold better than flat timing does.
The parent's own drivers take its place. The constraint files by mode are
the block's own, with the driving cell. The
payload macro has only a typical timing view and the project's own
simulation model, and the model of each corner takes it at typical with a
10% derate. Every figure that rests on the macro's timing (``iss_payload`` and
the macros' read address) is therefore an estimate.

Outline and layers
------------------

The outline was fixed at the RTL freeze (run R11), at 46% starting
utilization of the frozen RTL's cells and macros.

=============  =================================================================================
item           value
=============  =================================================================================
die            347.652 x 86.940 um (4.0:1, 30,224.9 um2)
core           346.572 x 82.620 um, lower left corner at (0.540, 2.160) um
margins        ten sites (0.540 um) east and west, eight rows (2.160 um) north and south
signal layers  M1 to M7 (routed on M2 to M7, clocks on M4 to M7)
power layers   M8 and M9, over the whole core
supply pins    32 pairs of vertical M9 straps (``VSS``, then ``VDD``), y = 2.151 to 84.789 um
straps         1.6 um wide and 1.6 um apart in a pair, pitch 10.8 um, first ``VSS`` at x = 3.540 um
=============  =================================================================================

The block has no ring and no other supply pins. Connect your grid to every
M9 strap. Because the abstract obstructs every layer that the block uses, no
route of yours can cross the block.

Pins
----

The pins lie on the die edge in the order of the table below, the north
pins in rename's order, as ``flow/floorplan.tcl`` places them. On each edge
the pins are spread evenly (edge length divided by the pin count plus one)
and each is snapped to the nearest track at 0.012 + k x 0.048 um, so
neighbouring pins are one of two pitches apart.

=====  =====  ====  ===========================  =======================
edge   layer  pins  pitch (um)                   pin shape (um)
=====  =====  ====  ===========================  =======================
north  M5     383   0.864 or 0.912 (mean 0.905)  0.024 wide, 0.084 deep
south  M5     486   0.672 or 0.720 (mean 0.714)  0.024 wide, 0.084 deep
west   M4     102   0.816 or 0.864 (mean 0.844)  0.024 wide, 0.084 deep
=====  =====  ====  ===========================  =======================

North and south pins run from west to east, west pins from north to south.
Each dispatch slot group carries, in this order, ``disp_uop_valid``,
``disp_agu``, ``disp_fast``, ``disp_src1_tag``, ``disp_src2_tag``,
``disp_dst_tag``, ``disp_src1_valid``, ``disp_src2_valid``,
``disp_dst_valid``, ``disp_src1_arch``, ``disp_src2_arch``,
``disp_dst_arch``, ``disp_rob`` and ``disp_payload`` of its slot. Each issue
port group carries ``iss_valid``, ``iss_thread``, ``iss_dst_tag``,
``iss_dst_valid``, ``iss_src1_tag``, ``iss_src1_valid``, ``iss_src2_tag``,
``iss_src2_valid`` and ``iss_payload`` of its port. Every field runs from its
lowest bit to its highest (slot *s* of ``disp_src1_tag`` is
``[8s+7:8s]``, bit ``8s`` first). The positions are those of the floorplan
of run R14, which every later run keeps (run R25, release 1.2: the
floorplan check passes on both revisions' routed databases).

=====  ===================  ====  ====================  ===============================================
edge   group                pins  position (um)         order
=====  ===================  ====  ====================  ===============================================
north  slots 0 and 1        184   x 0.924 to 166.572    slot fields of slot 0, then of slot 1
north  control              15    x 167.484 to 180.156  ``disp_valid``, ``disp_thread``, ``stall``,
                                                        ``flush_valid``, ``flush_thread``, ``flush_all``,
                                                        ``flush_rob``
north  slots 2 and 3        184   x 181.068 to 346.764  slot fields of slot 2, then of slot 3
south  issue port 0         75    x 0.732 to 53.532     port fields
south  issue port 4         75    x 54.252 to 107.100   port fields
south  issue port 1         75    x 107.772 to 160.620  port fields
south  wakeup lanes 0 to 3  36    x 161.340 to 186.300  ``wake_valid`` and ``wake_tag`` of each lane
south  issue port 2         75    x 187.020 to 239.868  port fields
south  issue port 5         75    x 240.588 to 293.388  port fields
south  issue port 3         75    x 294.108 to 346.956  port fields
west   APB inputs           47    y 86.076 to 47.292    ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
                                                        ``apb_paddr``, ``apb_pwdata``
west   APB outputs          34    y 46.428 to 18.588    ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
west   clocks and resets    4     y 17.724 to 15.180    ``clk``, ``pclk``, ``rst_n``, ``presetn``
west   scan                 17    y 14.364 to 0.828     ``scan_en``, then ``scan_in[k]`` and
                                                        ``scan_out[k]`` for k = 0 to 7
=====  ===================  ====  ====================  ===============================================

Each issue port lies under the dispatch slot column that feeds it, with the
payload macro pair of that slot between its two reading ports. Pairs 1 and 2
are the exception: they stand just outside the issue core region (x = 82.0
to 94.2 um and 253.5 to 265.8 um), inside the spans of ports 4 and 5.

Clocks and resets
-----------------

``clk`` (1.176 ns) drives every core flop and both clocks of every payload
macro, and ``pclk`` (10 ns) drives only the APB register file. The two are
asynchronous in functional mode and cross only through the toggle handshake
of the APB register file. In scan shift both are driven as one 100 MHz
tester clock.

``rst_n`` and ``presetn`` are active low and may assert asynchronously. Each
passes a two-stage reset synchronizer of its own domain, which releases at
the second rising edge of its clock after the input rises. The constraints
bound both pins by one core period to their synchronizers. While a domain is
in reset, no port of that domain accepts a transfer.

===========  ==========================================================================
reset alone  what you see
===========  ==========================================================================
``rst_n``    At an edge in reset no group is accepted, no flush is registered and no
             wakeup sets anything. The core acts again from the third ``clk`` edge
             after ``rst_n`` rises, with its micro-ops, ready table, steering table
             and counters cleared. ``stall`` reads ``2'b11`` until the caps, which
             the APB side sends again from the fifth ``pclk`` edge after ``rst_n``
             rises at the earliest, have landed. The issue outputs read zero until
             the first issue, except ``iss_payload``, which keeps the last payload
             read. While the core-in-reset flag (STATUS bit 0) is set, a cap write
             or counter read ends with ``apb_pslverr``.
``presetn``  The APB register file returns to its reset values and sends the default
             caps (``NUM_FIFOS``, which is 12) to the core, which keeps running. An
             APB setup phase at an edge in reset is ignored, and a cap write or
             counter read in the first two ``pclk`` cycles after the reset ends with
             ``apb_pslverr``. Write the caps again if you do not use the defaults.
===========  ==========================================================================

Port timing
-----------

Drive every input from a register of its clock domain and take every output
into a register. The issue bus has no back-pressure. ``wake_tag`` is
presented one cycle before the result, and your side must never present a
wakeup for a micro-op that a flush removed.

The budgets below are the delay outside the block. They
count from the mean clock arrival at the block's registers, which the
constraints take from sign-off's ``at_mean_arrival``, and they assume a
``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output. The minimum
delay is 0 on every port.

==========================================  ===  =====  ===========  ================
ports                                       dir  clock  budget (ps)  left inside (ps)
==========================================  ===  =====  ===========  ================
``disp_*``, ``flush_*``                     in   clk    470          706
``stall``                                   out  clk    470          706
``iss_*``                                   out  clk    420          756
``wake_*``                                  in   clk    470          706
``apb_psel``, ``penable``, ``pwrite``,      in   pclk   5,000        5,000
``paddr``, ``pwdata``
``apb_prdata``, ``pready``, ``pslverr``     out  pclk   5,000        5,000
``scan_en``, ``scan_in`` (functional mode)  in   clk    200          976
``scan_out`` (functional mode)              out  clk    200          976
==========================================  ===  =====  ===========  ================

Because the budgets count from the mean arrival and not from the ``clk``
pin, your registers on these paths should see their clock at about that
mean, or the difference comes out of your budget. The latest measured clock
tree is that of run R25, the release run of 1.2, routed, repaired and
extracted at SS (``make clock-report`` on its routed database, with the
slow-corner SPEF of its views). Sign-off's mean arrival of ``clk`` at the
registers in R25 is 421.7 ps at SS, 332.0 ps at TT and 280.6 ps at FF.

=============================================  =====  =====  =====
``clk`` sinks in run R25 (ps from the pin)     min    mean   max
=============================================  =====  =====  =====
every register                                 411.2  450.4  487.7
registers behind the FIFO entry gates          433.9  451.8  487.7
registers after input ports                    431.3  448.2  470.2
registers before output ports                  438.8  447.3  476.0
payload macro clock pins                       415.3  478.2  543.9
=============================================  =====  =====  =====

The report does not cover the ``pclk`` tree.

Scan
----

The block has eight scan chains, stitched after global placement. Every
scan flop is an ``SDFHx1_ASAP7_75t_L``, which has only a QN output, so each
flop inverts. A bit shifted in at ``scan_in[k]`` appears at ``scan_out[k]``
after as many shift clocks as chain *k* has flops, inverted when that count
is odd. Chain 5 starts with the ``pclk`` flops and passes to the ``clk``
flops through one ``DLLx1_ASAP7_75t_L`` lockup latch clocked by ``pclk``,
which adds neither a clock nor an inversion. The lengths are those of the
chain report of run R25 (the same as R24's):

============  =====  =====  =====  =====  =====  =====  =====  =====
chain         0      1      2      3      4      5      6      7
============  =====  =====  =====  =====  =====  =====  =====  =====
flops         1,308  1,308  1,307  1,308  1,308  1,308  1,307  1,308
lockup latch                                     1
inverted      no     no     yes    no     no     no     yes    no
============  =====  =====  =====  =====  =====  =====  =====  =====

Hold ``scan_en`` low in functional mode and high throughout shift. Change it
only while the clocks are stopped, because its hold is not timed. Every clock
gate takes ``scan_en`` on its test enable, so every chain shifts. Shift is
timed at 100 MHz on both clocks with the tester budgets of
``signoff/menhaden_isq.toml``, 2.0 ns in and out on every data and scan port
(a fifth of the period), minimum 0, counted from the mean arrival as above.
Capture is not timed as a mode of its own.

Six flops are left out of the chains, since they have an asynchronous reset
and no scan twin (``DFFASRHQNx1_ASAP7_75t_L``, global placement log of run
R14). They are the two stages of the core reset synchronizer, of the APB
reset synchronizer and of the core-in-reset catcher on ``pclk``, so they
follow only ``rst_n`` and ``presetn``.

Registers
---------

The APB register file holds word registers at byte offsets, and
``apb_paddr[1:0]`` is ignored. The interface guide, section *Registers*,
gives the bits, reset values and access timing.

==============  ==========================  ====  ================================
offset          name                        kind  contents
==============  ==========================  ====  ================================
0x000           CONFIG                      RO    ``NUM_FIFOS``
0x004, 0x008    CAP0, CAP1                  RW    FIFO cap of each thread
0x00C           STATUS                      RO    core in reset, transfer open
0x010 to 0x02C  CNT_DISP, CNT_ISS, CNT_STL  RO    32-bit event counters, thread 0
                and CNT_FLS                       and then thread 1 of each
==============  ==========================  ====  ================================

A cap write is clamped to 4 to ``NUM_FIFOS`` and reaches the core through
the clock crossing. A counter read waits a few ``pclk`` cycles for its
snapshot. Any other offset, and a write to a read-only register, ends at once
with ``apb_pslverr``.

Power and IR drop
-----------------

Sign-off measures power on the routed and extracted database with the
activity of the testbench's sustained workload run, and adds 2.5 mW for each
payload macro (the locked limit). The static IR drop at that power must be
at most 3% on each rail, fed over the M9 straps, and the drop in your grid
down to the straps comes on top of it. Run R25 gave these, from its
routed database; they are estimates, because the macro's own draw comes
from the project's model and a typical-only view:

==================================  ==========================================
figure (run R25, sign-off)          value
==================================  ==========================================
power at TT, workload activity      84.55 mW with 2.5 mW taken for each macro
                                    (ECO revision: 84.68 mW)
static IR drop, VDD                 2.56% (17.9 mV), worst at macro
                                    ``g_bank[2].u_copy_a``
static IR drop, VSS                 1.78% (12.5 mV), at the same macro
==================================  ==========================================

Starvation-guard revision
-------------------------

The revision changes no port, register, pin, macro or clock tree. It keeps
the base revision's placement but for the cells that it moves, adds or moves
at most 250 cells (run R25: 167 added, 8 moved), and is signed off by
``signoff/menhaden_isq_eco.toml`` against the same limits. It differs
from the base revision in these points:

- A thread that has held a ready head and issued nothing for eight cycles in
  a row, with no flush of it applied, is favoured for one cycle. Its oldest
  ready head on each port is then selected, and the other thread is held off
  every port in that cycle.
- It has 8 more flops (``u_issue.wait_count0`` and ``wait_count1`` of 3 bits
  each, and ``favour[1:0]``) than the 10,468 of the base (run R14 synthesis).
  The guard at the current commit, restructured after release 1.2, has 12
  (``held_q``, ``issued_q``, the counters and ``favour_due``) and joins
  chain 4 (1,320 flops in runs R26 and R27); it is not released, because
  neither run gives a valid ECO revision (``runs/r26_guard_restructure.rst``).
- The 8 flops join the chain of the nearest register on a ``clk`` leaf, so
  that chain grows by 8 and keeps its inversion (chain 3 in run R25, at
  1,316 flops). Each takes ``scan_en`` from the enable net of the nearest
  base scan flop. The ECO build writes its own chain report, which names
  that chain.
- ``rst_n`` clears the guard, and ``presetn`` does not touch it.
- ``flush_valid`` and ``flush_thread`` also reach the guard, within the same
  budget.

Known limits
------------

The block is not signed off. Run R25, the release run of 1.2 (``make
signoff`` at commit ``ebebb31`` from an empty build folder;
``runs/r25_release_1_2.rst``), gives these open items:

- Setup at 850 MHz is not met. The base misses by 363.8 ps at SS
  (-171.7 ps at TT, -69.4 ps at FF), worst on the rename port paths into
  the decide stage's steering registers; the starvation-guard revision
  by 741.2 ps at SS through the favour flops (-224.2 ps at TT, -69.0 ps
  at FF). The wakeup-select loop is at -100.3 ps routed in the base and
  -178.3 ps with the guard's term.
- Everything else passes sign-off in both revisions: hold at every corner
  in both modes (+4.8 ps at FF in the base, +4.4 ps in the ECO revision),
  clock slew (51.8 ps at TT), slew and capacitance (no pin over),
  IR drop, routing, DRC and LVS. R25 kept every pin in place.
- The block has 101,494 cells after synthesis, about twice the 52,000
  first estimated.
- A ``presetn`` in the middle of a cap transfer can leave the core on a mixed
  cap value for a few cycles, until the resend corrects it.
- No constraint states that the core-in-reset catcher on ``pclk`` must see
  ``rst_n`` no later than the core's acknowledge does.
