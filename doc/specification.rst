MENHADEN-ISQ specification
==========================

MENHADEN-ISQ is the integer issue scheduler of a two-thread out-of-order
core. It sits between rename (north) and the integer register file (south).
Each cycle it takes a group of up to four renamed micro-ops of one thread,
steers each micro-op into one of ``NUM_FIFOS`` 8-entry in-order FIFOs behind
the micro-op that produces its source, and issues the oldest ready FIFO head
on each of six issue ports. Only FIFO heads are checked for readiness, so the
wakeup and select logic sees 16 candidates instead of 128. The FIFO-based
selection and the ready-bit table follow the schemes described in
*Sustainable High-Performance Instruction Selection for Superscalar
Processors*, section 3 (instruction selection logic) and section 5 (hardware
implementation details).

This document is the behavioural specification. The testbench's reference
model is written from it, and every rule the testbench checks is stated here
once. Ports, registers and the outcome of requests that meet on one resource
are tabulated in the MENHADEN-ISQ interface guide.

Parameters and sizes
--------------------

=====================  =======  ==============================================
item                   value    note
=====================  =======  ==============================================
``NUM_FIFOS``          12       legal 12 to 16, chosen on the frozen RTL
FIFO depth             8        a head register and a 7-entry body
physical registers     192      tags 0 to 191
architectural regs     32       per thread
dispatch width         4        slots 0 to 3, one thread a group
issue ports            6        ALU ports 0 to 3, address ports 4 and 5
payload rows           4 x 32   four banks, two copies, eight macros
group sequence number  10 bits  the age key, with the slot
sequence guard         500      groups, see *Sequence numbers*
=====================  =======  ==============================================

``NUM_FIFOS`` defaults to the macro ``ISQ_NUM_FIFOS`` when that is defined,
else to 12, so that a simulation can select another size on the command line
(``+define+ISQ_NUM_FIFOS=13``).

Clocks and resets
-----------------

``clk`` (1.176 ns, 850 MHz) clocks the whole core. ``pclk`` (10 ns) clocks
only the APB register file. The two are asynchronous in normal operation. In
scan shift both run as one 100 MHz tester clock.

Each reset input passes a two-stage reset synchronizer of its own domain.
The synchronizer output asserts as soon as the input falls and releases at
the second rising edge of its clock after the input rises. Every other flop
resets synchronously: it takes its reset value at each rising edge at which
the synchronized reset is asserted. In this document a *cycle* is one ``clk``
period and *at the end of cycle c* means at the rising edge that closes it.

The core is *in reset* at every edge at which its synchronized reset is
asserted. At such an edge no port of the core accepts anything: a group on
the dispatch port is not accepted, a flush is not registered and a wakeup
sets nothing. The first edge at which the core acts on its inputs is the
third rising ``clk`` edge after ``rst_n`` rises.

``stall`` reads ``2'b11`` from the first edge of a core reset and stays
``2'b11`` until the first FIFO-cap transfer after the reset has landed (see
*APB register file*). ``iss_valid`` and the other issue outputs, except
``iss_payload``, read zero from the first edge of a core reset until the
first issue.

A core reset alone clears every micro-op, the ready table (all registers
ready), the steering table, the counters and the core's copy of the caps. It
does not change ``iss_payload``, which keeps the last payload read (see
*Issue*). A ``pclk`` reset alone returns the APB register file to its reset
values and sends the default caps to the core, which keeps running.

Micro-op pipeline
-----------------

A micro-op passes five stages:

=====  ============================  =========================================
stage  cycle                         work
=====  ============================  =========================================
A      presented, accepted           registered in the dispatch queue
D      decide, at the earliest A+1   admission, readiness, steering, row
W      write, D+1                    appended to its FIFO, payload written
S      select, at the earliest W+1   selected as the oldest ready head
I      issue, S+1                    on the issue bus, payload from the macro
=====  ============================  =========================================

A micro-op whose group is admitted in the cycle after it is accepted, which
reaches an empty FIFO with both sources ready, and whose port has no older
ready head, is on the issue bus in cycle A+4, inside the bound of 6 cycles
that the design targets. Each group queued ahead of it (at most two) adds a
cycle. A group of its own thread that waits in the queue for a free FIFO, a
free row or its cap adds its wait to this figure, and so does the sequence
guard, because no group is admitted while it is active. A head group of the
other thread that waits is tried at most once ahead of each group of the
micro-op's thread (see **Decide thread**). While its own thread's groups
wait for nothing and the guard is inactive, the micro-op is therefore on the
issue bus by A+6.

Dispatch
--------

A *group* is accepted at the end of a cycle in which ``disp_valid`` is 1,
``stall[disp_thread]`` is 0, the core is not in reset and at least one bit of
``disp_uop_valid`` is set. A group whose ``disp_uop_valid`` is zero is
ignored. The valid micro-ops of a group may be any subset of the four slots.
Slot *s* of a group carries ``disp_*[s]`` and belongs to issue port *s*, or
to address port 4 + *s*/2 when ``disp_agu[s]`` is 1.

The dispatch queue holds up to two groups of each thread, in the order in
which they were accepted. The oldest group of a thread is that thread's
*head group*. At the end of each cycle the group that the decide stage admits
leaves the queue, every group that a flush has emptied leaves it, and an
accepted group joins behind the other groups of its thread.

``stall`` is a register. For each thread *t*, ``stall[t]`` in cycle c+1 is 1
when any of these holds:

1. the caps have not been loaded since the last core reset (in cycle c);
2. the queue holds two groups of thread *t*, or three groups in all, at the
   start of cycle c+1;
3. in cycle c, *held(t)* + 4 > *cap(t)*, where *held(t)* is the number of
   FIFOs bound to thread *t* at the start of cycle c (see *FIFOs*);
4. the sequence guard is active in cycle c.

Term 2 guarantees that an accepted group always finds room: while
``stall[t]`` is 0 the queue holds at most one group of thread *t* and at most
two groups in all. It also limits the groups ahead of an accepted group to
two. Terms 3
and 4 are hints to rename; the decide stage never loses an accepted group,
whatever the stall. Because each thread has its own entries, a group that
waits for its thread's cap never keeps the other thread's groups out of the
queue.

**Decide thread.** The decide stage works on the head group of the *decide
thread* ``d``, a register that is 0 after a core reset. Thread *t* is
*cap-blocked* in cycle c when the queue holds a group of *t* at the start of
c+1 and *held(t)* + *a* + *v* > *cap(t)*. Here *held(t)* and *cap(t)* are
taken in cycle c, *a* is the number of live micro-ops of the group of *t*
that the decide stage admits in cycle c (0 if none), and *v* is the number of
micro-ops of the head group of *t* at the start of c+1. At the end of cycle c, ``d`` takes:

- the thread of the only head group, when the queue holds groups of one
  thread at the start of c+1;
- when it holds groups of both threads, and in cycle c the decide stage
  worked on a group of ``d`` with *n* > 0, did not admit it and the
  sequence guard was not active, the other thread, unless that thread is
  cap-blocked in cycle c, in which case the next rule applies;
- otherwise, when it holds groups of both threads, the thread of the older
  head group (the one accepted first), unless that thread is cap-blocked in
  cycle c and the other is not, in which case the other thread;
- its own value, when the queue is empty at the start of c+1.

A group that waits for free FIFOs or a free row therefore takes the decide
stage for one cycle at a time, and the other thread's head group is tried in
between. A group that waits for its cap is cap-blocked, so the other
thread's group goes first. Note that the other thread's groups can take the
FIFOs and rows that drain while a group waits, so a group that needs more
FIFOs than the other thread leaves free waits until that thread's FIFOs
drain. Caps whose sum is at most ``NUM_FIFOS`` leave enough free FIFOs for
every group that fits its thread's cap, because *held(t)* never exceeds
*cap(t)* while the caps stay unchanged.

Note that the FIFOs that drain in cycle c are not subtracted, so a thread
can count as cap-blocked one cycle too long. Its group then waits one more
cycle. Leaving them out keeps the choice of ``d`` off the select loop.

Decide stage
------------

In cycle c the decide stage works on the head group of thread ``d``. Its *live*
micro-ops are the valid ones that the flush applied in cycle c does not
remove. Let *n* be their number and *t* the group's thread. The group is
*admitted* when all of these hold:

- the queue holds a group of thread ``d`` and *n* > 0;
- the sequence guard is not active;
- at least *n* FIFOs are free at the start of cycle c;
- *held(t)* + *n* <= *cap(t)*;
- bank *s* has a free row for every live slot *s*.

An admitted group takes the sequence number ``gseq`` and ``gseq`` increments
(modulo 1024). A group that is not admitted stays the head group of its
thread and is tried again when ``d`` next names its thread.

Each live micro-op of an admitted group is then handled in slot order.

**Readiness.** Source *i* of slot *s* is *in-group* when it is valid and a
live lower slot of the same group has a valid destination with the same tag.
Its *producer* is the highest such slot. Source *i* is ready when it is not
valid, or when it is not in-group and its ready-table bit is 1 or its tag is
*set in cycle c* (see *Ready table*).

**Steering.** The live micro-ops are steered in slot order, each seeing the
choices of the lower slots. A FIFO's *tail* and *size* are its tail and count
at the start of cycle c, updated by every lower slot of this group that
appends to it or claims it. Source *i* gives a *candidate* FIFO *f* when it
is valid and either

- it is in-group, its producer was steered to *f*, and *f*'s tail is the
  producer; or
- it is not in-group, the steering entry of thread *t* and architectural
  register ``src_arch`` is valid and names *f*, no lower slot of this group
  was steered to *f*, and at the start of cycle c FIFO *f* is bound to thread
  *t* and its tail has a valid destination whose tag equals the source's tag;

and in both cases *f*'s size is less than 8. The micro-op appends to source
1's candidate, else to source 2's candidate, else it claims the
lowest-numbered FIFO that is free at the start of cycle c and not claimed by a
lower slot. A dependent chain inside a group therefore shares one FIFO, and
up to four micro-ops can append to one FIFO in a cycle.

**Row.** The micro-op claims the lowest-numbered free row of bank *s*.

**Updates at the end of cycle c.**

- FIFO *f* counts one more micro-op for each micro-op steered to it, its
  tail becomes the highest such slot (tail destination valid and tag), and a
  claimed FIFO is bound to thread *t*.
- A valid destination clears its ready-table bit, and sets the steering entry
  of (*t*, ``dst_arch``) to *f*. When several slots write one architectural
  register, the highest slot's entry stands.
- The micro-op moves to the write stage with its FIFO, row, sequence number,
  slot and source readiness.

Write stage
-----------

In cycle c+1 each micro-op is written into its FIFO and its payload
(``{rob[6:0], immediate, opcode}``) into bank *s* of both payload copies, at
its row. Its stored source readiness is ORed with the tags set in cycle c+1.
At the end of c+1 the write-stage micro-ops of one FIFO join it in slot
order, behind the entries already there (see *FIFOs*). A micro-op that the
flush of cycle c+1 removes is not written into its FIFO, and the micro-ops
behind it in that FIFO close up. Whether its payload is written is free,
because its row is freed and rewritten before any read.

**Data registers.** The write stage holds each slot's fields (tags and valid
bits, flags, sequence number, ROB index, row, source readiness and payload)
in data registers. They load at the end of cycle c only when the decide
stage has a live micro-op in c, whether or not its group is admitted, and
keep their values in every other cycle to avoid switching while the decide
stage is idle. Note that this cannot be seen at the ports, because the FIFO
and payload writes of cycle c+1 use these registers only after an admission
in cycle c.

FIFOs
-----

Each FIFO holds up to eight micro-ops of one thread in dispatch order: a head
register, which alone competes for issue, and a 7-entry body. Its *count* is
the number of micro-ops that the decide stage has sent to it and that have
neither issued nor been removed, including those in the write stage. A FIFO
with a count of zero is *free*. A FIFO with a nonzero count is *bound* to the
thread that claimed it.

At the end of each cycle the FIFO's ordered contents (head, body, then the
write-stage micro-ops in slot order) lose the head if it was selected and every micro-op
that the flush removes. What remains is packed: the first becomes the head,
the rest form the body. The head's ready bits are:

- for a head that stays: its bits ORed with the tags set in this cycle;
- for a micro-op refilled from the body: for each source, not valid, or its
  ready-table bit, or its tag set in this cycle;
- for a write-stage micro-op: its stored readiness ORed with the tags set
  in this cycle.

Ready table
-----------

The ready table has one bit for each of the 192 physical registers. After a
core reset every bit is 1. A tag is *set in cycle c* when it is

- the destination tag of a micro-op selected in cycle c whose ``disp_fast``
  and destination valid bits are 1, or
- ``wake_tag[k]`` with ``wake_valid[k]`` = 1 in cycle c.

At the end of cycle c every tag set in cycle c sets its bit, and then every
destination of an admitted micro-op clears its bit, so a clear wins over a
set of the same bit. A destination without ``disp_fast`` (a load or a
multiply) is made ready only by a wakeup: the execution side presents
``wake_tag`` one cycle before the result, and a consumer becomes selectable
in the next cycle.

Select and issue
----------------

A head is *eligible* in cycle c when it is valid, both its ready bits are 1
and the flush applied in cycle c does not remove it. Each head belongs to one
port. For each port the oldest eligible head is *selected*. Micro-op *a* is
older than micro-op *b* when ``(seq_b - seq_a) mod 1024`` lies in 1 to 511,
or when the sequence numbers are equal and *a*'s slot is lower.

At the end of cycle c, for each port *p* with a selected micro-op, the issue
register of *p* takes its thread, source and destination tags and valid
bits, ``iss_valid[p]`` becomes 1, the payload row is read from copy A of bank
*s* (ALU port *s*) or from copy B of the micro-op's bank (address ports), and
the row is freed. In cycle c+1 ``iss_payload[p]`` shows the row read. For a
port with no selected micro-op ``iss_valid[p]`` becomes 0 and the port's other
outputs keep their values, ``iss_payload`` included.

After power-up ``iss_payload[p]`` is undefined until port *p* first issues;
after that it always shows the last payload issued on the port, across core
resets.

Sequence numbers
----------------

``gseq`` is a 10-bit counter, zero after a core reset, that numbers admitted
groups. The sequence guard is active in cycle c when some valid head has
``(gseq - seq) mod 1024`` >= 500. While it is active no group is admitted and
both ``stall`` bits rise in the next cycle, so every live sequence number lies
within 500 of ``gseq`` and the age comparison stays exact across the wrap.

Flush
-----

A flush presented in cycle F (``flush_valid`` = 1, core not in reset) is
registered and applied in cycle F+1. It removes every micro-op of thread
``flush_thread`` for which ``flush_all`` is 1 or whose ROB index ``rob`` is
strictly younger than ``flush_rob``, that is ``(rob - flush_rob) mod 256``
lies in 1 to 127. In cycle F+1 it removes such micro-ops from:

- the dispatch queue (every group of the thread; a group left empty leaves the queue),
- the decide stage (they are not live, see *Decide stage*),
- the write stage (not written into the FIFO),
- the heads (not eligible in F+1) and the FIFO bodies.

Every row held by a removed micro-op is free from cycle F+2, and every FIFO
left empty is free from F+2. At the end of F+1 every steering entry of the
thread is invalidated, except those written by the surviving micro-ops
admitted in F+1. A micro-op selected in cycle F is on the issue bus in F+1
even when the flush removes it; no removed micro-op appears later. Flushes in
consecutive cycles are applied in consecutive cycles.

Payload
-------

Eight ``fakeregfile_32x46`` macros (1R1W, 32 rows of 46 bits) form two copies
of a four-bank RAM. Slot *s* writes bank *s* of both copies. Copy A bank *s*
is read by ALU port *s*, copy B bank *s* by address port 4 + *s*/2, so each
macro has at most one read and one write a cycle. A row is claimed in D,
written in W, read at the end of S and freed at that edge, so a row is never
read and written in one cycle. Each macro's write clock is gated by its write
enable and its read clock by its read enable. The macro's read data changes
only on a read.

APB register file
-----------------

The APB register file runs on ``pclk``. ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` are registers. The register map is in the interface guide.

A cap write stores ``apb_pwdata`` clamped to 4 to ``NUM_FIFOS`` (the whole
32-bit value is compared), so that a drained thread can always place a full
group. The counters live in the core, are 32 bits wide, wrap, and count only
at edges where the core is not in reset. Any other address, and a write to a
read-only register, ends at once with ``apb_pslverr``.

**Crossing.** The caps and the counter snapshots cross between the domains
by one request and acknowledge handshake of toggle signals:

- On ``pclk``: ``req`` (toggle), ``op`` (0 for caps, 1 for a snapshot),
  ``index`` (counter number, 3 bits) and the caps ``cap0``, ``cap1``. A
  transfer is *open* while ``req`` differs from ``ack_sync``, the output of a
  two-flop synchronizer of ``ack``. ``op``, ``index`` and the caps change only
  when no transfer is open, so they are stable while one is.
- On ``clk``: ``req_sync``, a two-flop synchronizer of ``req``, and the
  register ``ack``, all zero after a core reset. At the end of a cycle in
  which ``req_sync`` differs from ``ack``, the core loads both caps (``op`` = 0, and the caps are then
  *loaded*) or copies counter ``index`` into the snapshot register (``op`` =
  1; the value from before this cycle's increment), and ``ack`` takes
  ``req_sync``. After a core reset the core serves no request until it is
  *armed*: it arms at the first edge, from the fifth ``clk`` edge after
  ``rst_n`` rises, at which ``req_sync`` is 0. The synchronizer's own reset value does
  not count, because the APB side learns of a short core reset late and may
  still hold ``req`` from before it. The APB side drives ``req`` to 0 while
  it sees the flag set, so the core is armed before the resend.

**Core-in-reset flag.** A reset synchronizer on ``pclk`` whose input is
``rst_n`` catches every core reset, however short. Its output falls as soon as
``rst_n`` falls and rises at the second ``pclk`` edge after ``rst_n`` rises.
Because that output changes asynchronously to ``pclk``, it reaches the APB
logic only through a two-flop ``pclk`` synchronizer, whose output is the flag.
The flag sets at the second ``pclk`` edge after ``rst_n`` falls and clears at
the fourth ``pclk`` edge after ``rst_n`` rises. The APB logic therefore sees it
set at every edge from the third after ``rst_n`` falls through the fourth after
``rst_n`` rises, which is at least two edges for any pulse. The APB reset also
sets the flag, so that no transfer starts before the APB side has seen the
core out of reset. After either reset the flag clears at the fourth ``pclk``
edge after the later of the rises of ``presetn`` and ``rst_n``. After a
``pclk`` reset alone, a cap write or counter read evaluated at the first two
edges at which the APB side acts therefore ends with ``apb_pslverr``. At every
``pclk`` edge where the flag is set, ``req`` is loaded with 0 and a *resend* of
the caps becomes pending. A ``pclk`` reset also leaves a resend pending, with
``req``, ``op``, ``index`` and ``ack_sync`` at 0 and both caps at
``NUM_FIFOS``.

An access evaluated at the first two edges after ``rst_n`` falls still sees
the flag clear and follows the table below. A counter read that completes
before the flag sets returns the snapshot register, which a core reset does
not clear. Its value was taken before the reset, because the core serves
no request after a reset until it is armed (see *Crossing*).

**Access sequence.** The slave has the states IDLE, PEND, ACK and DONE; it
evaluates an access only in IDLE, at an edge where ``apb_psel`` is 1. That
is normally the edge that ends the setup phase; an access whose setup edge
fell while the APB side was in reset is evaluated at the first edge of its
access phase instead, so the master never waits for ever. At an edge where the flag is clear
and no transfer is open, a pending resend starts (``op`` = 0, both caps) and
clears. An access *may start* a transfer at an edge where the flag is clear,
no transfer is open and no resend is pending. At each ``pclk`` edge, with
the flag as the APB logic sees it at that edge:

======  ===============================================  ====================
state   condition                                        action
======  ===============================================  ====================
IDLE    CONFIG, CAP0, CAP1 or STATUS read                DONE with the data
IDLE    bad address or read-only write                   DONE, ``pslverr``
IDLE    cap write or counter read, flag set              DONE, ``pslverr``
IDLE    cap write, a transfer may start                  store cap, start, DONE
IDLE    counter read, a transfer may start               start snapshot, ACK
IDLE    cap write or counter read, otherwise             PEND
PEND    flag set                                         DONE, ``pslverr``
PEND    a transfer may start                             as from IDLE
ACK     flag set                                         DONE, ``pslverr``
ACK     transfer no longer open                          DONE with snapshot
DONE    always                                           IDLE
======  ===============================================  ====================

In DONE ``apb_pready`` is 1 for one cycle with ``apb_prdata`` (zero for a
write or an error) and ``apb_pslverr``; in every other state all three are 0.
An aborted write has no effect. After a core reset the caps are sent again as
soon as the flag clears and the channel is idle, at the earliest at the fifth
``pclk`` edge after ``rst_n`` rises; ``stall`` stays ``2'b11`` until they land.

Clock gating and scan
---------------------

Every FIFO body entry has its own clock gate, enabled when the entry is
written. The head registers and the head ready bits are not behind entry
gates. Each macro's clocks are gated as stated under *Payload*. Every clock
gate takes ``scan_en`` on its test enable. The RTL carries ``scan_en``,
``scan_in`` and ``scan_out`` (tied low); the flow swaps every flop for a scan
flop and stitches eight chains after placement.

Event counters
--------------

At each edge where the core is not in reset, ``CNT_DISP<t>`` adds the number
of valid micro-ops of the group accepted from thread *t*, ``CNT_ISS<t>`` the
number of thread-*t* micro-ops selected, ``CNT_STL<t>`` one when
``stall[t]`` is 1, and ``CNT_FLS<t>`` one when a flush of thread *t* is
applied.

Starvation guard (ECO revision)
-------------------------------

The ECO revision adds a starvation guard to the select, so that a thread
whose ready heads keep losing their ports to older heads of the other thread
still issues. The base revision has no guard. Every other section of this
document holds for both revisions.

**Waiting and favour.** Thread *t* *waits* in cycle c when all of these hold:

- *t* holds an eligible head in c (see *Select and issue*);
- no head of *t* is selected in c;
- no flush of *t* is applied in c.

Thread *t* is *favoured* in cycle c when it waited in each of the eight
cycles c-8 to c-1 and no flush of *t* is applied in c. In a cycle in which
*t* is favoured, the heads of the other thread take no part in select, on
every port, and on each port the oldest eligible head of *t* is selected by
the age rule of *Select and issue*. A head of the other thread stays
eligible for the definition of waiting, so the other thread waits in that
cycle when it holds an eligible head.

The favour is computed afresh for every cycle and is never held. It lasts
one cycle, because a favoured thread always issues. The head that it held in
c-1 was not selected, so it is still the head of its FIFO in c, and only a
flush could have removed it. A thread that holds an eligible head in nine
consecutive cycles, with no flush of it applied in any of them, therefore
issues in at least one of them.

**Example.** Thread 0 holds one head on port 0 that becomes eligible in cycle
c0 together with a chain of older thread-1 micro-ops on port 0, one a cycle.
Thread 0 waits in c0 to c0+7 and is favoured in c0+8. Its head is selected in
c0+8 and is on the issue bus in c0+9, the thread-1 chain loses port 0 for
that cycle, and thread 1 issues nothing on any port in c0+9. A flush of
thread 0 applied in any cycle from c0 to c0+8 restarts the count, so the
favour comes eight waits after that cycle. A flush of thread 1 does not
change thread 0's count.

**Both threads.** Two threads never wait in the same cycle. When some head
is eligible and no thread is favoured, the oldest eligible head on its port
is selected, so a thread issues, and a favoured thread always issues. A
thread that issues does not wait, so at most one thread has waited in the
last cycle and at most one thread is favoured in any cycle. No rule for a
tie between threads is needed, and the RTL has none. A thread whose head is
held back on one port while another of its heads issues does not wait.

**Ports.** The favour applies to ALU ports 0 to 3 and address ports 4 and 5
alike. A head still issues only on its own port. On a port where the
favoured thread has no eligible head, nothing is selected in the favoured
cycle, even when the other thread has an eligible head there. This costs
the other thread at most one cycle in nine, and only while it holds the
favoured thread back.

**Resets.** A core reset clears every register of the guard (see
*Implementation* below). A cycle
that ends at an edge in reset is not a wait, so counting starts from zero
with the first cycle after the reset. An APB reset alone does not touch the
guard, which keeps counting and favouring through it.

**Implementation.** The guard sits in the issue core. Whether a thread is
selected in cycle c is known only after the grant, late in c, so each
cycle's wait is registered in two parts, and the count and the favour of a
cycle are formed from flops in the next cycle:

==================  ========  ==================================================
register            reset     next value at the end of cycle c
==================  ========  ==================================================
``held_q[t]``       0         1 when thread *t* holds an eligible head in c, as
                              defined in *Select and issue* (``head_ready``,
                              ahead of the hold-off), and no flush of *t* is
                              applied in c, else 0
``issued_q[t]``     0         1 when a port issues a head of *t* in c, else 0
``wait_count<t>``   0         ``count_now<t>`` (below)
``favour_due[t]``   0         1 when ``held_q[t]``'s next value is 1,
                              ``count_now<t>`` is 7 and no flush of *t* is
                              presented in c, else 0
==================  ========  ==================================================

In cycle c these flops give, for each thread *t*:

- ``waited[t]`` = ``held_q[t]`` AND NOT ``issued_q[t]``: *t* waited in c-1;
- ``count_now<t>`` = ``wait_count<t>`` + 1 (modulo 8) when ``waited[t]``,
  else 0: the number of consecutive waits of *t* that end in c-1, modulo 8.
  ``wait_count<t>`` holds the same count one cycle back, the waits that end
  in c-2;
- ``favour[t]`` = ``favour_due[t]`` AND NOT ``issued_q[t]``: *t* waited in
  c-1, the count of its waits that end in c-2 was 7, and no flush of *t* was
  presented in c-1.

``favour[t]`` is 1 exactly in the cycles in which thread *t* is favoured. The
guard relies on the top's flush timing: ``flush_apply`` and ``flush_thread``
in c are the flush inputs presented in c-1, registered, which is why
``favour_due`` looks at the flush inputs. A count at 7 wraps to 0 with the
favour set, or wraps with a flush of the thread presented, which then
restarts the count, or clears. The counters therefore need no saturation. In the first cycle after a core reset all
four kinds of flop are 0, so ``waited``, ``count_now`` and ``favour`` are 0,
and the cycle that ended in reset counts as no wait. Each head's eligibility
AND takes one more input, the favour of the other thread, selected by the
head's thread. ``issued_q[t]`` takes the OR of the six per-port issue flags
of *t* that the issue count sums (``issued0`` or ``issued1``, each port's
``rd_en`` with its thread). The OR is 1 exactly when a head of *t* is
selected in c, because every granted head wins exactly one port (see
*Wakeup-select loop*, *Equivalence with the select*). Note that the RTL's
``head_eligible`` is taken after the hold-off, so ``held_q`` is built from
``head_ready``.

**Timing.** The favour is one AND behind its flops and reaches each head's
eligibility through one OA22 for each head, alongside the head ready flops,
which carry far more load. The wakeup-select loop, from head ready flop to
head ready flop, gains one gate input there. No guard flop is loaded through
the counters or the favour logic from the grant. ``issued_q`` takes an OR of
six terms behind the crossbar, in parallel with the issue registers, and
every other guard flop is loaded from flops and ports alone. The mask
reaches the eligibility gate about 0.15 ns after the ready bits, so the ECO
revision's worst setup paths start at the guard's flops and run through the
mask, the eligibility and the grant into the FIFOs.

A favour that lets the favoured thread win only on the ports where it has an
eligible head needs either a term in each of the 132 ordered head pairs of
the age matrix (at ``NUM_FIFOS`` = 12), which exceeds the 250 cells that the
ECO may add or move, or an OR of this cycle's ready bits for each port
inside the loop, which exceeds the reserve. The guard therefore holds the
other thread off every port.

**Size.** The guard has 12 flops. The release 1.2 form, with 8 flops,
synthesized alone with the flow's Yosys and ABC settings at ``NUM_FIFOS`` =
12, grew the issue core from 15,488 to 15,614 cells. That is about twice the 60 gates first estimated, because each
thread's test for a ready head is an OR over 12 heads. A from-scratch
synthesis also restructures unchanged logic, so the ECO's own count of
added and moved cells, which must stay within 250, is expected to differ.

Floorplan and clocking
----------------------

The block is a 4:1 rectangle with its long edges north and south, sized at
RTL freeze for 46% utilization of cells and macros. Rename's pins run along
the north edge in rename's order (slot 0 and slot 1 fields, then
``disp_valid``, ``disp_thread``, ``stall`` and ``flush_*``, then slots 2 and
3). The issue and wakeup pins run along the south edge (port 0, port 4,
port 1, ``wake_*``, port 2, port 5, port 3), so each port lies under the slot
column that feeds it. APB, clocks, resets and scan sit on the west edge.

The issue core (heads, ready flops, select, crossbar, every tag comparator
and the ready table) is a region in the middle of the block below the north
band, sized for 85% of the block's average density, because its crossbar and
comparators need more wire per cell than the rest. The north band takes 0.28
of the core height, which gave the least overflow of the heights tried (run
R16). The lower-numbered half of the FIFOs lies west of the region and the
rest east of it. Steering and the dispatch registers lie along the north
edge, the issue registers along the south edge.

The eight macros stand along the south edge in four pairs, back to back,
each pair between the pins of its two reading ports. Copy B stands on the
side of its address port with its pin edge facing that port: pairs 0 and 2
have copy B on the east (mirrored) and copy A on the west, pairs 1 and 3 the
reverse. No macro, and no macro's pin channel (5.4 um in front of its pin
edge, kept free for its hold buffers), may lie in the issue core region,
whose cells cannot serve a macro and which the payload's cells cannot enter.
A pair that would touch the region (pairs 1 and 2 for 12 FIFOs) stands just
outside it instead, about 2 um clear with both pin channels. Each macro's two
clock gates stand beside its clock pins.

Signals route on M2 to M7; M8 and M9 carry power and the supply pins are the
M9 straps. ``clk`` enters on the west edge and one tree drives every core flop
and both clocks of every macro. A read clock gate hangs on the nearest leaf
of the register tree, since its enable comes from the issue grant late in the
cycle. A write clock gate hangs on the buffer two levels above its nearest
leaf, so that the write clock reaches the macro about when the registers that
launch the write data are clocked, because the macro needs 50 ps of hold on
its write pins and its enable and write data come straight from registers.
``pclk`` drives only the APB register file.

Wakeup-select loop
------------------

Back-to-back issue fixes the loop at one cycle. It runs from the head ready
flops through eligibility and the oldest-ready grant, and from the grant back
to the head ready flops through the tag match and the head update. Only the
grant bits cross the issue core inside the loop. The destination tags of the
selected heads never pass through it, because every tag comparison is made
from registers ahead of the grant.

**Compare sites.** A compare site is one source tag that must see the tags
set in the cycle. There are 64 at ``NUM_FIFOS`` = 12: both sources of every
FIFO head, of every refill candidate at the front of a FIFO body, of every
write-stage slot and of every decide-stage slot. For a site with tag *x* the
issue core forms, for each FIFO *f*,

    producer_match[f] = head_fast[f] AND head_dst_valid[f] AND (head_dst_tag[f] == *x*)

where the first three terms come from FIFO *f*'s head register and *x* from
the site's own register. The site's tag is set in the cycle when

    wake_match OR (OR over f of grant[f] AND producer_match[f])

and ``wake_match`` is 1 when some ``wake_valid[k]`` is 1 with ``wake_tag[k]``
equal to *x*. The 8-bit
comparators of ``producer_match`` work in parallel with eligibility and
grant, so only an AND-OR over 12 FIFOs follows the grant. A head site leaves
out its own FIFO, because a granted head never keeps its ready bits.

**Equivalence with the select.** A tag set in cycle c by select is the
destination of a selected micro-op with ``disp_fast`` and a valid
destination (see *Ready table*). The OR over granted FIFOs above names
exactly these tags as long as each granted head wins exactly one port. A
head's port is formed from its slot and ``disp_agu`` (slot *s*, or 4 +
*s*/2), so it always lies in 0 to 5, and the age matrix grants at most one
head per port. Two assertions in the issue core check both rules at every
edge outside reset, and a simulation with either rule broken stops on them.

**Ready table.** The set mask of the table is built the same way. Each head's
destination is decoded from its register into a one-hot upper and lower
nibble, gated by ``head_fast`` and the destination valid bit. The grant then
gates the upper nibble, and each table bit ORs the 12 FIFO terms with the
four wakeup terms. The clear after the set is unchanged.

**Off the loop.** The crossbar of the winners' fields still drives the issue
registers, the macros' read address (``rd_en``, ``rd_row``, ``rd_upper``) and
the issue counts. All of them end at flops or macro pins.

Timing budget of the wakeup-select loop
---------------------------------------

The loop was first built as grant, crossbar of destination tags, tag compare
and head update. Run R11, the global placement of the 12-FIFO frozen RTL
with estimated wires at SS and ideal clocks, timed it at -213.5 ps, of which
380 ps were the crossbar and 145 ps the compare. The structure above
replaces both with one step. The budget keeps the steps that it leaves alone
at their R11 figures, which include wire and the 5% derate, and gives the new
step what is left after the reserve (SS, 0.63 V, 100 C):

=========================================================  =====  ==========
step                                                       ps     source
=========================================================  =====  ==========
clock to Q of a head ready flop (about 27 fF)              197    R11
eligibility and grant (12 candidates, registered matrix)   345    R11
grant broadcast and AND-OR over 12 FIFOs, with wake match  281    budget
refill mux and ready AND                                   265    R11
setup                                                      23     R11
setup uncertainty                                          35     constraint
reserve for the starvation guard                           30
total against the 1,176 ps period                          1,176
=========================================================  =====  ==========

Each grant bit drives about 62 compare sites, its FIFO's head update, the
crossbar and 12 gates of the ready table's upper nibble, a fanout close to
that of one tag bit in the old crossbar. Synthesized with the flow's
settings and timed without wire, the loop arrives at 514.5 ps against
738.8 ps for the frozen RTL, with 14 gates after the flop instead of 18.
Its worst path now runs from the grant through the head-keep select into
the refill mux, not through the tag match. The placed figure has not been
measured.

The age matrix is computed from registered sequence numbers one cycle
ahead, so no comparator sits in the loop. The other one-cycle paths are the
grant into the ready table's set mask, the decide stage (the steering table,
FIFO tail state and free lists form a loop of their own), the write stage and
its clock-gate enables, select to the macros' read address (50 ps setup), the
macros' 218 ps read (derated 10%) to ``iss_payload`` within 756 ps, and
``wake_tag`` into the head ready flops in the 706 ps left after its input
delay. That path ends through the same refill mux, setup and uncertainty as
the loop, which leaves 383 ps from the pin to a compare site's output.

Decide-stage loop
-----------------

Steering is the second one-cycle loop, since group N+1 must see group N's
table updates. It runs from the head lookups of the decide group through the
tail match, the slot-by-slot steering and the FIFO of each slot, and back
into the head lookups of the next decide group, the steering table, the
queue entries' lookups and the FIFO tail state.

The next decide group is one of the four queue entries or the incoming group
on the dispatch ports, and which one is known only after the admission, the
cap test and the dispatch ports have settled. The lookups are therefore
decoded into one-hot FIFO vectors for every candidate and both outcomes of
the admission, from the entries' own lookup registers and from the table
read at the ports. The next-group choice picks among the queue entries, then
the ports and the admission pick among finished vectors next to the head
lookup flops. A source whose register group N writes, when group N is
admitted and the writer is a live slot of the same thread, takes the FIFO of
the highest such writing slot in place of its looked-up vector. A flush
applied in the cycle clears the flushed thread's vectors at the ports and in
every queued entry, as it invalidates the thread's table entries. The
steering table picks its highest writing slot without the admission, which
only enables the load.

The decide group itself is read from its queue entry through a one-hot
entry register. Its live slots are the entry's valid bits less its removed
bits, so the flush presented with a group reaches only the removed bits,
through the ROB-age compare and the entry's write select. The live slots,
the producers, the destination fields and each source tag of each slot are
read through their own copy of the entry register, and the decide thread
has a copy for every four FIFOs, to keep buffer trees off the loop.

You can time the loop from the flow's synthesis netlist with ideal clocks
at SS, no wire, the 5% derate and 35 ps of setup uncertainty. The
decide-stage compare sites of the wakeup-select loop read their tags through
the entry select, and still settle before the grant. Run R12's placement of the frozen RTL put the decide stage at up to
-201.8 ps, and the table below gives the worst synthesis slack by endpoint
before and after the restructuring (frozen RTL 102,939 cells, restructured
101,502, with the issue core's own changes in both):

==============================================  =========  =========
endpoint class (worst start)                    before     after
==============================================  =========  =========
``u_steer.fifo1`` and ``fifo2``                 -49.8 ps   +7.5 ps
``u_steer.head_index1`` and ``head_index2``     -44.6 ps   +27.6 ps
steering table (``u_steer.g_thread``)           -41.9 ps   +7.2 ps
``u_steer.entry_lookup1`` and ``2``             -50.4 ps   +16.1 ps
``u_steer.write_select``                        +18.6 ps   +56.8 ps
``u_steer.room_q``                              +21.6 ps   +11.6 ps
``u_steer.tail_tag_q``                          +13.0 ps   -8.6 ps
held counts into ``u_steer.fifo1``              +22.8 ps   +116.2 ps
``disp_src1_arch`` into ``u_steer.fifo1``       +92.6 ps   +122.4 ps
``flush_rob`` into ``u_dispatch.group_*``       +51.5 ps   no path
``disp_uop_valid`` into ``u_dispatch.group_*``  +63.0 ps   +267.3 ps
==============================================  =========  =========

The worst paths now run through the steering of the slots themselves, from
the tail match through the append, chain and claim decisions to the FIFO of
each slot, which takes about 600 ps at synthesis. That part is unchanged,
and the loop does not yet hold the 300 to 400 ps that placed wires add on
this block. The placed figure has not been measured.

Size
----

The plan estimated about 52,000 cells at 16 FIFOs, with about 10,000 flops
and a 268 x 67 um core at 46%. The design as built is about twice that at
12 FIFOs. The flow's synthesis of commit ``9548d6c`` (run R14) gives
101,502 cells, 89,078 of them without the buffers that ABC inserts, and
13,623 um2; 10,468 are flops and 100 are clock gates. By unit, with the
clock gates counted among the flops:

==============  =======  =====  =======  ==============================================
unit            cells    flops  buffers  main content
==============  =======  =====  =======  ==============================================
FIFOs (12)      34,052   5,508  3,405    seven body entries, each selecting among four
                                         write-stage micro-ops (in-group appends,
                                         DR-17); ROB-age flush compares per entry; the
                                         age compares of the refill keys (DR-08)
steering        19,955   1,238  2,444    the table of 2 x 32 registers, lookups of both
                                         admission outcomes, the four-append chain
issue core      18,429   350    3,068    744 producer comparators of the select loop,
                                         the age matrix, the crossbar
ready table     10,876   192    2,019    192 bits with 40 lookups (192-way selects)
                                         and 16 set and clear terms a bit
payload         8,926    1,298  784      row owners and their flush compares, 4 banks
                                         of 32 rows
dispatch queue  7,324    1,600  595      two entries a thread of four slots
counters, APB   1,906    380    101      -
==============  =======  =====  =======  ==============================================

The estimate counted flops and simple selects. The wide selects and the
compares that the second review's fixes and the restructured loop added
(in-group appends, per-thread queue entries, 744 comparators where the
crossbar had 384) are most of the difference; none of them can go without
changing the function or the loop's timing. The outline was fixed at 46%
of the frozen RTL's cells and macros (die 347.652 x 86.940 um, core
346.572 x 82.620 um, run R11), and later RTL fills it a little more.
