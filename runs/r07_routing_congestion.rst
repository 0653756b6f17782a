R07 global routing congestion over the issue core
=================================================

Global routing of the R06 tree (payload gates on register leaves, no timing
repair) on M2 to M7 with the platform's 25% reserve on every layer did not
converge. Each of its extra iterations took about two minutes, and it then
began to drop the clock trees' spacing rule net by net::

  [INFO GRT-0102] Start extra iteration 7/50
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

A short run with three iterations and ``-allow_congestion`` gave the
picture. The demand is on the horizontal layers, and the overflow sits in
two bands, at the west and east parts of the issue core region, where the
FIFOs' heads and refill entries and the issue outputs enter it::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M2        652861   466751      71.49%        5 /  1 / 3300
  M3        883915   466346      52.76%        1 /  6 /  261
  M4        684325   479696      70.10%        8 /  1 / 3628
  M5        657776   219862      33.43%        1 /  6 /  161
  M6        433541   279419      64.45%        5 /  1 / 1854
  M7        434683    57934      13.33%        0 /  6 /  112

=========================  ======================================================
x (um)                     horizontal overflow (tracks, from the congestion file)
=========================  ======================================================
0 to 90                    31
90 to 140                  7,463
140 to 210                 173
210 to 230                 1,063
230 to 320                 6
=========================  ======================================================

The issue core's select, crossbar and age matrix cells were packed at the
west end of the region (6,875 of its cells between x = 100 and 135 um,
against 2,784 between 145 and 180). Three changes followed, each judged by a
short global route of a fresh global placement (no repair, no tree):

============================================================  ==============  ==========
change                                                        horizontal      vertical
                                                              overflow        overflow
============================================================  ==============  ==========
R06 tree on the R05 placement (region at 95% of the average)  8,729           517
region at 85% of the average density, routability placement   7,787           861
as above, 10% reserve on M4 and M6 instead of 25%              1,880           478
============================================================  ==============  ==========

The remaining overflow still sits at the region's west and east edges. The
first full run (R08) goes ahead with these settings and with overflow
allowed, so that it reports what detailed routing makes of it. The region's
edges are the place to work on next: the height of the band that FIFO
traffic crosses is fixed by the north band and the 4:1 outline.
