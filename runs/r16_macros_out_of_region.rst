R16 macro pairs out of the issue core region
============================================

R14's global route kept 7,841 tracks of overflow at the issue core region's
bottom corners, which covered the macro pairs of banks 1 and 2. The region is
exclusive, so the region's cells could not stand in front of those macros and
the payload's cells could not stand in the region: the copies whose pins faced
into the region were wired round it. R14's payload clock gates also stood up to
31 um from their macros, on the far side, and 300 write data pins missed hold
by up to 52.2 ps at sign-off.

Commit ``94739c7`` fixes the region before the macros and moves a pair that
would touch it, with both pin channels and the halo, just outside it (banks 1
and 2 now stand at x = 82.0 to 94.2 and 253.5 to 265.8 um, the region at
101.5 to 246.1 um). ``make check-floorplan`` now fails a layout where a macro
or its pin channel lies in the region; on R14's floorplan it fails all four
macros of banks 1 and 2. The clock-tree stage stands each payload clock gate
beside its macro's clock pin, hangs the read gates on the nearest leaf and the
write gates two buffers above it. The run used twelve threads, in a worktree
of its own, with the synthesized netlist of R14 (the RTL and synthesis
scripts are unchanged).

Global placement and placement
------------------------------

A short global route (``make route-trial``, three extra iterations) of each
global placement and of the repaired placement, by band of x:

=============  ========================  ========================  ========================
x (um)         R14 global placement      R16 global placement      R16 placement
=============  ========================  ========================  ========================
100 to 120     3,427 / 790               3 / 0                     6 / 0
120 to 140     1,004 / 68                55 / 13                   78 / 12
140 to 160     589 / 28                  354 / 14                  455 / 31
160 to 180     23 / 0                    313 / 3                   368 / 7
200 to 220     20 / 1                    25 / 1                    27 / 0
220 to 240     745 / 264                 3 / 0                     2 / 0
240 to 260     572 / 108                 4 / 0                     0 / 0
total          7,643                     938                       987
=============  ========================  ========================  ========================

Each cell gives horizontal and vertical overflow. The corners are clear. What
is left is a thin band at x = 140 to 180 um over the block's whole height,
one or two tracks in each congested cell. Counted from the global placement,
3,522 nets cross x = 160 um, the most of any vertical cut (3,057 at 190 um,
3,120 at 220 um): the issue core's own nets (1,707), steering (832), the FIFOs
(555) and the dispatch registers (275). The placer put the issue core in the
region's west part and the ready table in its east part, so the issue core's
own bisection falls where steering and the FIFOs cross the block's middle.

The north band's height sets how much of the block's height each side of that
cut gets. Three other heights were tried on the same netlist, each judged by
the same short global route of a fresh global placement:

===============================  =========  ==================
north band (share of the core)   overflow   region x (um)
===============================  =========  ==================
0.24                             1,285      -
0.28 (the flow's)                938        101.5 to 246.1
0.34                             33,039     95.1 to 252.6
none (region full height)        65,761     121.9 to 225.8
===============================  =========  ==================

The band stays at 0.28 of the core height. The control run at 0.28 gave the
same 938 tracks as the flow, so the short route repeats exactly.

Placement closed at (SS, ideal clocks)::

  worst slack max -232.37
  tns max -190810.69
  worst slack min -3.88
  Design area 15716 um^2 55% utilization.

R14's placement had -137.0 ps. The worst classes are again the ports and the
slot steering (``disp_src1_arch`` into ``u_steer.fifo1``, -232.4 ps;
``wake_tag`` into ``u_issue.head_ready1``, -226.3 ps;
``u_steer.fifo1`` into ``u_steer.g_thread.g_arch.fifo``, -222.1 ps).

Clock tree and repair
---------------------

Every payload clock gate now stands beside its macro's clock pins, 1.9 to
14.9 um from its leaf. Hold repair started from 5,326 violating endpoints
(5,804 in R14), and the worst of them is no longer a macro write pin::

         0 |       0 |       0 |            0 |    +0.0% | -61.189 | -24028.041 | u_payload.g_bank[3].owner_rob[10][10]$_DFFE_PP_/SI
  Hold repair stopped: RSZ-0060
  worst slack max -227.62
  worst slack min -17.97
  Design area 16466 um^2 58% utilization.

Repair again reached its bound of 5% more cells (5,585 hold buffers). The
endpoints left are FIFO body flops into the FIFO head registers at -16.7 ps
with estimated wires. The setup repair of the worst 5% left -227.6 ps,
again at the ports into steering (``disp_src1_arch``, ``disp_uop_valid``
into ``u_steer.fifo1`` and ``head_index``).

The wakeup-select loop came out at -203.3 ps after the tree (``make
loop-report``, estimated wires), against +28.3 ps in R14. Of that, 133 ps is
skew between the head ready flops: ``u_issue.head_ready2[4]`` sits under
the west half of the register tree and is clocked at 537.6 ps, while
``u_issue.head_ready1[5]`` sits under the east half at 404.5 ps; the data
path takes 1,219 ps through wires of up to 154 ps a stage.

``make clock-report`` on the tree (SS, estimated wires) gives the
registers 450.2 to 538.6 ps of insertion (spread 88.4 ps; R14 routed: 392.2
to 500.5 ps), the head ready flops 457.1 to 538.6 ps, and the macro clock
pins 484.7 to 586.1 ps. The write clock pins are at 484.7 to 514.0 ps, with
the registers (mean 480.3 ps), and the read clock pins at 558.0 to 586.1
ps, one clock gate after their leaves.

Global routing
--------------

A first attempt of the stage repaired slew and capacitance on the
global-route wires before writing its database. That repair took more than
a minute for every thousand of 115,000 nets and was stopped; the flow now
repairs on the extracted wires after detailed routing instead (commit
``4c16a09``). The second attempt ran with up to 30 extra iterations::

  [INFO GRT-0102] Start extra iteration 30/30
  M2              749431        539239           71.95%             2 /  0 / 27
  M4              878123        579469           65.99%             1 /  0 / 39
  M6              633699        312683           49.34%             1 /  0 / 27
  Total          4518221       2462936           54.51%             4 /  1 / 94
  [INFO GRT-0303] Global routing runtime = 01:00:08

After five iterations the same routing stood at 742 tracks. The 94 tracks
left lie in the band at x = 140 to 180 um, no more than two in any cell.
The extra iterations took an hour, slowing from one minute each to four.
Detailed routing was started from this route, against the flow's rule of no
overflow, because further iterations were removing only a few tracks each
and the router's own iterations work on what is left.

Detailed routing
----------------

Detailed routing (13 iterations allowed, fourteen threads) reported after
each iteration::

  [INFO DRT-0199]   Number of violations = 144993.
  [INFO DRT-0199]   Number of violations = 85752.
  [INFO DRT-0199]   Number of violations = 92521.
  [INFO DRT-0199]   Number of violations = 45448.
  [INFO DRT-0199]   Number of violations = 33468.
  [INFO DRT-0199]   Number of violations = 27836.
  [INFO DRT-0199]   Number of violations = 24452.
  [INFO DRT-0199]   Number of violations = 21783.
  [INFO DRT-0199]   Number of violations = 18786.
  [INFO DRT-0199]   Number of violations = 16139.
  [INFO DRT-0199]   Number of violations = 12362.
  [INFO DRT-0199]   Number of violations = 9921.
  [INFO DRT-0199]   Number of violations = 8925.

Each of the first iterations took about 21 minutes, and the later ones 12
to 34 minutes while removing only 10 to 23% of what was left. The stage
ended after its thirteenth iteration with 8,925 violations, every one of
them between x = 100 and 240 um (``reports/route_drc.rpt``):

=============  ==========
x (um)         violations
=============  ==========
100 to 120     112
120 to 140     1,424
140 to 160     4,206
160 to 180     2,551
180 to 200     78
200 to 220     524
220 to 240     30
=============  ==========

By kind: 4,237 end-of-line keep-outs, 2,103 shorts, 1,094 end-of-line
spacings and 978 metal spacings, on M2 (4,331), M3 (2,041) and M4 (1,710).
The routed cells (``r16_routed_cells.png``) show macro pairs 1 and 2 outside
the region. The violations are
shorts, end-of-line keep-outs and spacing on M2 to M4 (iteration 2: M2 9,170
shorts and 19,707 keep-outs, M4 5,354 and 13,073), which is the pattern of
more wires than tracks, not of one rule.

The flow's reserves hide that. A short global route of the same clock-tree
database with the kit's stock reserve of 25% on every layer, instead of the
flow's 10% on M4 and M6, gives 20,341 tracks of overflow (three extra
iterations), all between x = 110 and 220 um and over the whole height,
north band included, with the most (up to 816 tracks in a 10 um square) at
x = 150 to 170 um:

=============  ==========  ========
x (um)         horizontal  vertical
=============  ==========  ========
100 to 120     768         20
120 to 140     3,573       201
140 to 160     6,882       501
160 to 180     4,930       270
180 to 200     465         19
200 to 220     2,207       51
220 to 240     195         8
=============  ==========  ========

The middle third of the block carries more horizontal wire than it has
tracks. At x = 160 um, 3,522 nets cross an 82.6 um cut, about 43 a
micrometre, against about 44 horizontal tracks a micrometre on M2 (six
signal tracks a row), M4 and M6 after the stock reserve, before the M6
straps. The
floorplan trials above show that the region's shape and the band's height
move this traffic but do not reduce it: a taller band or a full-height
region made it several times worse. The traffic has to be reduced in the
logic that crosses the block's middle, which is the next work.

To see which logic that is, each of the 3,353 signal nets that cross x =
160 um in the global placement was traced back through at most five gates
to the registers or ports that feed it, and counted under the first one
found:

=========================================  =====
source of the crossing net                 nets
=========================================  =====
``g_fifo.u_fifo.head_dst_tag``             786
``g_fifo.u_fifo.body`` (refill entries)    370
``wake_tag`` (port)                        307
no register within five gates              176
``u_steer.entry_lookup1``, ``2``           191
``u_dispatch.entry_*``, ``decide_entry``   243
``u_steer.write_src*_tag``, ``dst_tag``    173
``u_issue...blocking`` (age matrix)        90
=========================================  =====

Half of the crossing wire carries tags to comparators: every head's
destination tag, the refill entries' tags and the four wakeup tags are
broadcast to the compare sites of all 24 head sources, which the placer
spreads over the region. The compare sites belong to the loop restructure
of R13 (each head's sources matched against every head's destination from
registers). Moving each match to where its consumer's source tag lives, or
carrying the producer's FIFO number from steering instead of comparing
tags, would remove most of that broadcast; either is an architecture change
and needs its review first.

Post-route repair and routed timing
-----------------------------------

The post-route stage of commit ``8efaff3`` extracted the routed wires and
wrote its first report::

  == detailed routing
  worst slack max -645.54
  worst slack min -312.96
  pins over the slew limit 4352
  pins over the capacitance limit 5

Its hold figure counted the clock crossings, which the flow's constraints
keep for the shift mode and the clock-tree stage drops before repair; the
post-route stage did not drop them, so its hold repair would have chased
them. It was stopped there, and the stage now drops them as the clock-tree
stage does (commit ``9942704``). Rerouting 8,925 violations would not have
given a clean database in any case.

With the same extraction and the functional constraints as sign-off reads
them (``scan_en`` at 0, crossings without hold), an OpenSTA session gave at
FF a worst hold slack of -76.1 ps over the whole block and +7.9 ps at the
macro pins (all 848 macro inputs met)::

  u_payload.g_bank[2].u_copy_b.u_macro/wdata_in[2] (fakeregfile_32x46)  365.1  373.0    7.9 (MET)
   49.9  328.5 ^ u_payload.g_bank[2].u_copy_b.u_write_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    3.2  331.7 ^ u_payload.g_bank[2].u_copy_b.u_macro/wclk (fakeregfile_32x46)

The write gate now drives its macro over 3.2 ps of wire (55.2 ps in R14),
and the write pins, which missed by 52.2 ps in R14's sign-off, are met. These
figures come from the unfinished routing and are not sign-off's.

Not run: post-route repair to its end, GDS, hand-off views, sign-off, the
ECO on this base.
