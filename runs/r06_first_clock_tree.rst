R06 first clock tree on the R05 placement
=========================================

The flow's clock tree script was first run on the placed database of run
R05 (commit ``5793797``, no scan chains), at 8 threads, with the register
tree and the macro tree that the tree builder makes on its own. The trees
were then read with ``scripts/clock_report.tcl`` (arrival of ``clk`` at SS,
placement parasitics) and with path reports at SS and FF.

The builder puts every clock gate (91 FIFO entry gates and 16 payload gates)
on a macro tree, clustered four to a leaf within 50 um, and balances that
tree against the register tree with delay buffers. The payload gates have no
tree below them, so they came out early and their enables, launched by
registers about 100 ps later, missed by up to 121.7 ps::

   445.5 ^ g_fifo[4].u_fifo.head_key[1]$_DFFE_PN_/CLK (SDFHx4_ASAP7_75t_L)
  1543.4   data arrival time  (u_payload.g_bank[0].u_copy_b.u_read_gate.u_icg/ENA)
  1525.4 ^ u_payload.g_bank[0].u_copy_b.u_read_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
   -85.7   slack (VIOLATED)

``-balance_levels`` gave the same tree to the picosecond. Taking the 16
payload gates off ``clk`` before the tree and hanging each on the nearest
register leaf afterwards (now in ``flow/cts.tcl``) removed those misses:

======================================  =====================  =====================
figure (after the tree, before repair)  builder's own tree     payload gates on leaves
======================================  =====================  =====================
worst setup slack at SS (ps)            -121.7                 -90.5
total negative slack at SS (ns)         -8.98                  -8.51
worst hold slack at FF (ps)             -53.2                  -67.3
clk at registers behind entry gates     419 / 488 / 535        428 / 474 / 519
clk at other registers (min/mean/max)   411 / 437 / 461        411 / 437 / 461
clk at head ready flops (loop)          416 / 424 / 430        416 / 424 / 430
clk at the macro clock pins             457 / 488 / 513        510 / 532 / 558
======================================  =====================  =====================

The registers behind the FIFO entry gates still arrive about 40 ps later on
average than the others, which costs the refill paths from a FIFO body to
its head. The remaining misses were the ``flush_rob`` port into
``u_issue.head_flushed`` (-90.5 ps), the decide stage (``u_dispatch`` to
``u_steer``, -80.4 ps) and ``wake_tag`` into the head ready flops
(-62.4 ps). Input ports lose about 20 ps to the 5% derate on a capture clock
of 400 ps, which no common path removes.

A first timing repair after the tree, with ``-repair_tns 100``, was stopped
after 310 iterations and 16 minutes with the worst slack unchanged at
-75.9 ps. The script now uses ``-repair_tns 20``.

The hold misses at FF were mostly ``scan_en`` into the scan flops behind the
entry gates (up to -134 ps). Sign-off holds ``scan_en`` constant in both
modes, so the flow's own constraints now drop that hold check, with the
reason beside it.
