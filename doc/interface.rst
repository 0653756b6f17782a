MENHADEN-ISQ interface guide
============================

This guide gives what you see at the ports and registers of
``menhaden_isq``, and the outcome wherever two requests meet on one address
or resource. The behaviour behind it is in the MENHADEN-ISQ
specification, whose section names are used here.

Ports
-----

Multi-slot fields are packed vectors with slot *s* (or port *p*) at bits
``[s*W +: W]``. Input budgets count from the mean clock arrival at the
registers. Outputs are register outputs unless noted.

Rename side (north edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ===  ======  =====================================  ======
port                 dir  width   meaning                                budget
===================  ===  ======  =====================================  ======
``disp_valid``       in   1       a group is presented                   470 ps
``disp_thread``      in   1       the group's thread                     470 ps
``disp_uop_valid``   in   4       slot holds a micro-op                  470 ps
``disp_agu``         in   4       slot issues on its address port        470 ps
``disp_fast``        in   4       destination ready when selected        470 ps
``disp_src1_tag``    in   4 x 8   physical source 1                      470 ps
``disp_src2_tag``    in   4 x 8   physical source 2                      470 ps
``disp_dst_tag``     in   4 x 8   physical destination                   470 ps
``disp_src1_valid``  in   4       source 1 is used                       470 ps
``disp_src2_valid``  in   4       source 2 is used                       470 ps
``disp_dst_valid``   in   4       destination is written                 470 ps
``disp_src1_arch``   in   4 x 5   architectural source 1                 470 ps
``disp_src2_arch``   in   4 x 5   architectural source 2                 470 ps
``disp_dst_arch``    in   4 x 5   architectural destination              470 ps
``disp_rob``         in   4 x 8   ROB index, bit 7 the wrap bit          470 ps
``disp_payload``     in   4 x 39  ``{immediate[31:0], opcode[6:0]}``     470 ps
``flush_valid``      in   1       a flush is presented                   470 ps
``flush_thread``     in   1       the thread flushed                     470 ps
``flush_all``        in   1       remove every micro-op of the thread    470 ps
``flush_rob``        in   8       keep this ROB index and older          470 ps
``stall``            out  2       do not present a group of thread *t*   470 ps
===================  ===  ======  =====================================  ======

Tags range from 0 to 191. ``stall`` resets to ``2'b11``.

Execution side (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  ======  ==========================================  ======
port                dir  width   meaning                                     budget
==================  ===  ======  ==========================================  ======
``iss_valid``       out  6       port *p* issues a micro-op this cycle       420 ps
``iss_thread``      out  6 x 1   its thread                                  420 ps
``iss_dst_tag``     out  6 x 8   its destination tag                         420 ps
``iss_dst_valid``   out  6 x 1   destination is written                      420 ps
``iss_src1_tag``    out  6 x 8   source 1 tag                                420 ps
``iss_src1_valid``  out  6 x 1   source 1 is used                            420 ps
``iss_src2_tag``    out  6 x 8   source 2 tag                                420 ps
``iss_src2_valid``  out  6 x 1   source 2 is used                            420 ps
``iss_payload``     out  6 x 46  ``{rob[6:0], immediate, opcode}``, macro    420 ps
``wake_valid``      in   4       wakeup *k* is presented                     470 ps
``wake_tag``        in   4 x 8   tag made ready for the next cycle           470 ps
==================  ===  ======  ==========================================  ======

Ports 0 to 3 are ALU ports and port *s* carries micro-ops of slot *s* without
``disp_agu``. Ports 4 and 5 are address ports and port 4 + *j* carries
micro-ops of slots 2*j* and 2*j* + 1 with ``disp_agu``. ``iss_payload`` comes
straight from a macro's read register. Every issue output except
``iss_payload`` resets to zero. In a cycle where ``iss_valid[p]`` is 0 the
other outputs of port *p* keep the values of its last issue.

APB (west edge, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ================================  ======
port               dir  width  meaning                           budget
=================  ===  =====  ================================  ======
``apb_psel``       in   1      select                            5 ns
``apb_penable``    in   1      access phase                      5 ns
``apb_pwrite``     in   1      write                             5 ns
``apb_paddr``      in   12     byte address                      5 ns
``apb_pwdata``     in   32     write data                        5 ns
``apb_prdata``     out  32     read data, else zero              5 ns
``apb_pready``     out  1      the access completes this cycle   5 ns
``apb_pslverr``    out  1      the access failed                 5 ns
=================  ===  =====  ================================  ======

Clocks, resets and scan (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ===  =====  ==============================================
port          dir  width  meaning
============  ===  =====  ==============================================
``clk``       in   1      core clock, 1.176 ns
``rst_n``     in   1      core reset, active low, asynchronous assert
``pclk``      in   1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``   in   1      APB reset, active low, asynchronous assert
``scan_en``   in   1      scan shift enable, 0 in normal operation
``scan_in``   in   8      scan chain inputs
``scan_out``  out  8      scan chain outputs, one a chain, inverted after an odd count of flops
============  ===  =====  ==============================================

Transfers
---------

**Dispatch.** Rename presents a group with ``disp_valid`` and may present it
only while ``stall[disp_thread]`` is 0; the group is then taken at the end of
the cycle. A group presented while its thread's stall bit is 1 is not taken,
and rename keeps it. At most one group a cycle, of one thread. Each thread's
micro-ops arrive in program order: the valid slots of a group in slot order,
and the groups one after another, with ``disp_rob`` following that order.

**Flush.** A flush is taken in the cycle it is presented and applied in the
next. It needs no handshake and is never refused outside reset.
``flush_rob`` is a micro-op of the thread in flight, or the last one
committed, and none of its micro-ops in flight is more than 127 younger. Use
``flush_all`` to remove them all.

**Issue.** The execution side takes every valid port every cycle; there is
no back-pressure.

**Wakeup.** ``wake_tag[k]`` presented in cycle c makes its consumers eligible
in cycle c+1. A wakeup comes at the earliest in the cycle in which its
producer is on the issue bus. The execution side must never present a wakeup for a micro-op
that a flush removed, including one that was on the issue bus in the cycle
after the flush, because the block cannot tell a stale wakeup from one for
the tag's next producer.

Registers
---------

Word registers at byte offsets; ``apb_paddr[1:0]`` is ignored.

=======  =========  ====  ============================================  ==========
offset   name       kind  contents                                      reset
=======  =========  ====  ============================================  ==========
0x000    CONFIG     RO    ``NUM_FIFOS`` in bits 4:0                      -
0x004    CAP0       RW    FIFO cap of thread 0 in bits 4:0, clamped      NUM_FIFOS
0x008    CAP1       RW    FIFO cap of thread 1 in bits 4:0, clamped      NUM_FIFOS
0x00C    STATUS     RO    bit 0 core in reset, bit 1 transfer open,      -
                          as before the edge that evaluates the read
0x010    CNT_DISP0  RO    micro-ops accepted from thread 0               0
0x014    CNT_DISP1  RO    micro-ops accepted from thread 1               0
0x018    CNT_ISS0   RO    micro-ops of thread 0 selected                 0
0x01C    CNT_ISS1   RO    micro-ops of thread 1 selected                 0
0x020    CNT_STL0   RO    cycles with ``stall[0]`` = 1                   0
0x024    CNT_STL1   RO    cycles with ``stall[1]`` = 1                   0
0x028    CNT_FLS0   RO    flushes of thread 0 applied                    0
0x02C    CNT_FLS1   RO    flushes of thread 1 applied                    0
=======  =========  ====  ============================================  ==========

Unused bits read zero. A cap write stores ``apb_pwdata`` clamped to 4 to
``NUM_FIFOS``, comparing all 32 bits, and reads back the clamped value. The
counters are in the core and reset with it. Any other offset, and a write to
a read-only register, ends at once with ``apb_pslverr``.

Access timing, in ``pclk`` cycles from the setup phase:

==================================================  ==========================
access                                              completes
==================================================  ==========================
CONFIG, CAP, STATUS read; error                     first access cycle
CAP write, channel idle                             first access cycle
counter read, channel idle                          when the snapshot returns
CAP write or counter read, transfer open            after it closes, as above
CAP write or counter read, core-in-reset flag set   first access cycle, error
==================================================  ==========================

A snapshot needs two synchronizers, one each way, so a counter read waits a
few ``pclk`` cycles. The core-in-reset flag (STATUS bit 0) follows ``rst_n``
and ``presetn`` through a synchronizer, so it sets and clears a few ``pclk``
cycles after them. The exact edges follow the register description in the
specification, section *APB register file*.

Starvation guard (ECO revision)
-------------------------------

The ECO revision adds no port and no register, and the base revision has
none of what follows. A head is *ready* while it is valid, both its sources
are ready and no flush removes it. Thread *t* *waits* in cycle c when it
holds a ready head in c, issues nothing in c (no ``iss_valid[p]`` with
``iss_thread[p]`` = *t* in c+1) and no flush of *t* is applied in c, that is
presented in c-1. After eight waits in a row, in cycles c-8 to c-1, thread
*t* is favoured in cycle c unless a flush of *t* is presented in c-1. In
c+1 you then see:

- at least one micro-op of thread *t* on the issue bus;
- on each port, the oldest ready head of thread *t* for that port, or
  ``iss_valid[p]`` = 0 where *t* has none;
- no micro-op of the other thread on any port, ALU or address.

The favour lasts that one cycle. Counting starts again from zero after it,
after a flush of *t* and after a core reset. A flush of the other thread, and
an APB reset, change nothing in the count. Both threads are never favoured
in one cycle, because a thread that issues does not wait. The exact rule is
in the specification, section *Starvation guard (ECO revision)*.

Requests that meet
------------------

=======================================================  ===================================================
case                                                     outcome
=======================================================  ===================================================
flush and a group of the same thread in one cycle        the group is taken, and the flush removes its
                                                         younger micro-ops one cycle later
flush applied while its thread's group is in decide      only surviving micro-ops are admitted; a group
                                                         left empty leaves the queue
flush applied and a head selected in the same cycle      a removed head is not eligible; a surviving head
                                                         can be selected
flush applied while a selected head's FIFO refills       a removed body entry never becomes the head; the
                                                         FIFO is left empty
ready heads of both threads on one port, ECO revision    the oldest, unless one thread is favoured; then
                                                         its oldest, or none when it has none there
flush of a thread presented in the cycle before its      no favour; the thread's count starts again from
favour, ECO revision                                     zero
flush of a thread while the other is counting, ECO       no effect on the other thread's count
revision
both threads hold ready heads back, ECO revision         at most one waits in a cycle; never both favoured
core or APB reset while a thread counts, ECO revision    core: count and favour cleared; APB: no effect
micro-op selected in F, flush presented in F             it is on the issue bus in F+1 anyway
two flushes in consecutive cycles                        applied in consecutive cycles, each on its own
two flushes of different threads                         one flush a cycle by the port's definition
set and clear of one ready bit in one cycle              the clear (allocation) wins
wakeup for a tag that the decide stage allocates         the bit stays clear; the interface forbids it
wakeup for a tag already ready                           no effect
two wakeups or a wakeup and a fast issue of one tag      one set
two slots of a group write one architectural register    the higher slot's steering entry stands
two slots of a group want to append to one FIFO          the lower appends; the higher appends behind it
                                                         only when that source gives the candidate by the
                                                         steering rule (see the specification, *Decide
                                                         stage*), else it claims a free FIFO
source matching a lower slot's destination in a group    the source reads not ready; the FIFO follows the
                                                         steering rule
groups of both threads wait in the dispatch queue        the older is decided first, unless its thread is
                                                         cap-blocked by the rule in the specification,
                                                         *Dispatch*, and the other is not. A group with
                                                         live micro-ops that is not admitted while the
                                                         sequence guard is inactive hands the next cycle to
                                                         the other thread's group unless that thread is
                                                         cap-blocked
two ports select heads of one FIFO                       impossible: a FIFO has one head and it has one port
row read and written in one cycle                        impossible: rows are claimed in D, read at the end
                                                         of S and freed then
cap written while a transfer is open                     the access waits until the transfer closes
counter read during its increment                        the snapshot holds the value before that increment
APB access to a core register, core-in-reset flag set    ends at once with ``apb_pslverr``, no effect
APB access to a core register before the flag sets       handled as with the flag clear; an access still
                                                         waiting when the flag sets ends with
                                                         ``apb_pslverr``, and a completed cap write reaches
                                                         the core by the resend at the latest
core reset during a waiting counter read                 the read ends with ``apb_pslverr``, or normally
                                                         when its snapshot returns before the flag sets
core register access just after a ``pclk`` reset         ends with ``apb_pslverr`` in the first two cycles
                                                         after the APB reset ends, while the flag is set
group presented at an edge where the core is in reset    not taken
APB setup phase at an edge where APB is in reset         ignored; ``apb_pready`` stays 0
=======================================================  ===================================================

Integration
-----------

Place the block between rename (north) and the integer register file
(south). Drive every input from a register of the ``clk`` domain (``pclk``
for APB) within the budgets above, and take every output into a register.
Connect ``scan_en`` to 0 in normal operation. The supply pins are the M9
straps over the whole block; feed them from the grid above.
