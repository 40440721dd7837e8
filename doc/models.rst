Protocol models
===============

Two Murphi models check the buffer protocol of Condamine-IARB at the smallest size at which
requests collide. The burst model follows the messages between the RX layer, the reassembly, the
scheduler and the issue engine, and treats a message that a state does not expect as an error. The
pipeline model follows the reassembly, link RAMs, late-write queues, packet queues, head macros,
dequeue and chain walk cycle by cycle, with every table that they keep. Both are checked with
rumur, the Debian package of the explicit-state checker.

Running the models
------------------

Run ``make model``. It installs rumur with apt when the command is missing, generates each
verifier into ``build/model/``, compiles it with ``-O2 -mcx16``, and runs it on 4 threads with a
limit of 300 seconds. It prints a progress line every million states and one result line per
model, and it fails when a model finds an error or runs past the limit. The full output of a
model, with its error trace, stays in ``build/model/NAME.log``. The target is not part of CI.

The results below come from ``make model MODEL_THREADS=2`` on the current models::

   model burst: PASS, 5134356 states, 77 s
   model pipeline: PASS, 288730 states, 77 s

=========  =================================  ==========  =============  ======
Model      Size                               States      Check time     Result
=========  =================================  ==========  =============  ======
burst      2 channels, 4 lines, packets of    5,134,356   77 s           pass
           up to 3 lines
pipeline   2 channels, 5 lines (2 in bank 0,  288,730     77 s           pass
           3 in bank 1), packets of up to 3
           lines
=========  =================================  ==========  =============  ======

The check time is the verifier's run on 2 threads and leaves out about a minute of C compile per
model. The whole run took 3 min 52 s, and its largest process used 443 MB. Both models spend most
of their time proving the drain property after the state space is explored.

Burst model
-----------

The burst model is ``model/murphi/burst.m``. The RX layer sends any burst on either channel (SOP
or not, EOP or not, with or without rx_err) into a FIFO of two words. The reassembly takes the
FIFO's head and applies the rows of the RX bus table of the interface specification, written out
for every combination of SOP, channel state and free line, with an error for any combination
that no row covers. Closed packets, discarded ones too, join the channel's packet queue, the
scheduler grants any channel with a queued packet, and the issue engine frees the packet's lines
one per step.

XOFF follows the three conditions of the interface specification with THRESHOLD and RESERVE both 2
lines. The RX layer sees the flags as they were before the bursts still in the FIFO were taken, so
the model has an XOFF loop of one burst. The start state chooses whether the RX layer obeys XOFF
or ignores it, and both halves of the state space are checked.

It checks that:

* every burst that a packet takes is the next burst of the RX layer's current packet, so a packet
  is whole and opens only at SOP,
* every line is free or held by exactly one open or closed packet,
* every closed packet that is not discarded is delivered once,
* the buffer can always drain back to empty, with XOFF obeyed or not (a liveness property), and
  no state is stuck.

Packets of one channel leave in closure order by construction here, because the queue is a list.
The pipeline model checks the order through the real link structure.

Left out
~~~~~~~~

* Line numbers, banks and links. Lines are counted, so ownership is checked as a count here and
  by line number in the pipeline model.
* Byte counts. A non-EOP burst with rx_bytes above 0 sets the same bad flag as rx_err, so rx_err
  stands for both.
* The counters. Which counter a row increments is written beside the row but not checked.
* Scheduling order, the NPU bus and configuration.
* Resets of either domain.

Decisions
~~~~~~~~~

The following combinations are not spelled out by a single row of the RX bus table, and the model
takes these outcomes:

* SOP on an open packet with no free line closes the open packet with an error and drops the SOP
  (DROP_COUNT), because the new burst is the one that found no line.
* An EOP burst, or a burst that would reach the truncation size, that finds no free line discards
  its packet. Discard comes before closure.
* "A closed packet is waiting" in the third XOFF condition means that some channel has lines of
  closed packets not yet freed. That includes the packet being sent and discarded packets that are
  still being walked.
* A dropped burst with rx_err counts only as a drop.

Pipeline model
--------------

The pipeline model is ``model/murphi/pipeline.m``. One rule is one clock cycle. Its parameters are
the choices of the environment in that cycle: the line that the reassembly takes (channel, EOP and
the free line, which picks the bank), the channel that the scheduler offers for a grant, and
whether the walk may advance (npu_ready at 1 and no read_hold). Everything else follows from the
state at the start of the cycle, and all tables are updated at the cycle's end.

================  =======  =====================================================================
Table             Per      Contents
================  =======  =====================================================================
Context           channel  open flag, lines so far, first line, last two lines, tail's last line
Free list         line     free flag, and the line's bank, which never changes
Line data         line     channel, packet, position and last flag, written with the line
Link RAM          line     a pair entry (next two lines) or a successor entry (next descriptor)
Late-write queue  bank     3 writes, with up to 2 posts per cycle
Packet queue      channel  ungranted count
Head macro 0      channel  the newest head, when an enqueue wrote it
Head macro 1      channel  the newest head, when a dequeue read returned it
Newest flag       channel  the head macro that holds the newest head
Dequeue stage              the granted channel, its head, and whether its read is pending
Install register           the dequeue read's data, the returned head of the next cycle
Issue queue                2 granted descriptors
Walk                       channel, descriptor, position, current line and the line after it
================  =======  =====================================================================

The two channels share one word of each head macro, as channels 0 and 1 do in the design. The
write mask keeps their halves apart, so each macro is a table per channel in the model. New heads
and returned heads have a write port each, so no write ever waits.

Cycle
~~~~~

In each cycle the model works in this order, always from the state at the cycle's start:

#. The dequeue stage takes the returned head of this cycle when it is for the stage's channel.
   Otherwise it reads the channel's head from both macros and keeps the one that the channel's
   newest flag names. If the channel still has an ungranted packet, it requests entry(head.last).
#. The walk takes its line, or the first line of the issue queue's head. At an even position
   with a line after it, it requests the line's pair entry.
#. Each link RAM serves, in order: a drain when its queue holds 2 or more writes, the walk read,
   the dequeue read, a drain. A read takes a queued write to its line in place of the RAM word,
   and sees only posts made in earlier cycles.
#. A walk whose read is served, or that needs none, checks the line's data and frees the line.
   The free retires every queued write to that line, and the line can be taken again in the next
   cycle.
#. The dequeue stage completes when its read is served or it needs none. Only then does it hand the
   descriptor to the issue queue and load the install register. A refused read holds the stage.
#. A grant is made only when the dequeue stage is free in the next cycle and the descriptors in
   the stage and the issue queue leave a credit.
#. The reassembly writes its line and posts a pair entry when the line is at an even position of
   2 or more, or at EOP on an odd position. At EOP it enqueues the packet. If the channel's
   ungranted count at the start of the cycle is above 0, the descriptor is posted to the tail's
   last line, otherwise it is written as the head.
#. A returned head that the dequeue stage did not take is written to macro 1, a new head to
   macro 0, and the channel's newest flag names the macro written.

Checks
~~~~~~

* Each walked line is allocated, belongs to the walked channel and packet, and sits at the walked
  position. The packet ends on the line marked last. Packets of a channel are walked in the order
  in which they closed.
* A line is taken only when free and with no write queued for it, and it is freed once. A free
  line holds no data and no queued write.
* Every link entry is written at most once while its line is allocated, a descriptor goes only to
  a tail's last line, and every read finds an entry of the expected kind that was written.
* The dequeue stage takes the head from the macro that holds the channel's newest head, and no
  channel gets a new head and a returned head in one cycle.
* No queue overflows: late-write queues and the issue queue.
* No state is stuck, and the buffer can always drain back to empty (a liveness property).

Reductions
~~~~~~~~~~

Lines are a scalarset with the bank as a fixed attribute, so the checker treats the lines of one
bank alike, and the reassembly may take any free line of the bank it picks. Channels are a
scalarset too, since no table treats them apart. Packet numbers of a channel are counted from the
packet that the walk starts next. Every field that nothing can read is undefined: a free line's
data and entry, the heads, flag and tail of an empty queue, idle contexts, stages and queue slots.
The head in the macro that the flag does not name is undefined too, so a read of the wrong macro is
caught as a read of an undefined head.

Left out
~~~~~~~~

* Errors, drops, discards and truncation, which the burst model covers. The reassembly takes a line
  only while it leaves a free line for each packet still open, since without discard the model
  would otherwise stop with the buffer full of open packets.
* The scheduler's tags and groups. Any channel with an ungranted packet may be granted in any
  cycle, or none.
* The line buffer's data ports and the bank rule. The bank is free, and read_hold and npu_ready
  are one stall of the walk.
* The dequeue backlog. The stage holds one grant, and a grant waits while it holds a refused
  read. The RTL keeps up to 4 grants behind the fetch, and a returned head can also go to one of
  them.
* Two read latencies. The head is read in the dequeue stage's cycle, from the macros as they stand
  after the writes of the cycle before. The RTL reads both macros in the grant's cycle and takes a
  write of that cycle's edge from its last-write register, and its flag is corrected in the same
  way, so both see the same head. The walk reads a pair entry in the cycle of its own line, while
  the RTL must read it a line ahead, because next_read_bank comes from a register a cycle before
  the read. Both see the same posts, since all pair entries of a packet are posted by its EOP.
  The model frees a line in the step whose read of its entry is served. In the RTL the read and
  the free happen in different units and cycles, and the read register holds the walk's tail line
  until that read has been accepted, which keeps the model's order.
* A sixth line. With the head macros split, the model with 3 lines in each bank was stopped at
  600 seconds on 2 threads after 3,360,000 states, so bank 0 now has 2 lines. The traces of
  findings 2 and 3 use at most 1 line of one bank and 3 of the other, and their variants below
  still fail at 5 lines.
* Packets of 4 or more lines, so a packet has at most one pair entry. With 4-line packets the
  6-line model with one head macro was stopped at 300 seconds after 4,450,000 states. A run with
  4 lines and packets of up to 4 lines passes with 48,433 states.
* Late-write queues filling up. With two channels the queues never overflow even without the
  priority drain, so the model cannot show why the depth is what it is.

Decisions
~~~~~~~~~

* The late-write queue is 3 deep. At depth 2, "almost full" (room for two pushes) is any
  non-empty queue, so every read loses to a drain and never uses the bypass. A depth-2 run
  without the bypass passes, which shows that depth 2 does not exercise it.
* The ungranted count used at enqueue is the one at the start of the cycle (finding 2).
* The dequeue stage hands its descriptor over only when its read is accepted (finding 3).
* A grant waits while the dequeue stage holds a refused read, because the stage has one entry.
* A returned head that the dequeue stage takes is not written, as in the RTL. A returned head
  that is written therefore always belongs to an ungranted packet, the channel's count is above 0,
  and an enqueue of that channel in the same cycle is posted behind the tail instead of written
  as a head.

Findings
--------

Finding 1: XOFF does not prevent discard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

XOFF alone cannot keep a burst from finding no free line. With a check added that no burst finds
no free line while XOFF is obeyed, and with the XOFF loop removed (a FIFO of one word), the burst
model fails in 5 bursts:

#. Channel 0 SOP is taken (3 lines free), then a body burst (2 free).
#. Channel 1 SOP is taken (1 free). Free lines were not below RESERVE when it was sent.
#. A channel 1 body burst takes the last line. Both channels have open packets and no closed
   packet waits, so no flag is set.
#. The next channel 0 burst finds no line, and its packet is discarded.

Open packets are stopped only while a closed packet waits, so open packets that together need more
lines than are free still exhaust the buffer. With one burst of XOFF loop there is a second path:
a truncation closes a packet without freeing a line, and an SOP already sent on the old flags is
dropped. The reserve keeps new packets from starting, not open ones from growing, so the interface
specification (Line buffer exhaustion) promises no discard only while the open packets fit in the
free lines. The model keeps no such check, since discard is the specified outcome.

Bench case: four channels send 9,216-byte packets interleaved burst by burst with npu_ready at 1
and XOFF obeyed. At 512 lines the four are open with 128 lines each and no flag is set, so the
129th burst of the first channel discards its packet. Expect DISCARD_COUNT 1, DROP_COUNT 15 for
the rest of that packet, and the other three packets delivered whole. The outcome is the same
when a packet granted before the discard waits for npu_ready, because the bursts that need a
line wait for as long as it holds the discarded packet's lines back.

Finding 2: enqueue and grant in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new descriptor goes to the tail's last line only while the previous packet is still ungranted.
If that test uses the count after a grant made in the same cycle, the pipeline model fails in 3
cycles:

#. Packet A of channel 0 (line 4) is enqueued into the empty queue and becomes the head.
#. Packet B (line 0) is enqueued in the cycle that A is granted. The count after the grant is 0,
   so B is written as the head and nothing is posted to entry(4).
#. The dequeue stage for A sees B ungranted and reads entry(4), which was never written.

With the count at the start of the cycle, B's descriptor is posted to entry(4) in the grant's
cycle, and the dequeue stage reads it in the next cycle, which sees every post of the cycle
before. The model checks this rule.

Bench case: one channel sends single-line packets back to back while it is the only eligible
channel, so that enqueues land in the cycles of grants. Expect every packet once and in order. An
RTL assertion that a dequeue read only targets an entry that has been posted covers the same case.

Finding 3: descriptor handed over before its dequeue read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Retiring queued writes at a line's free is safe only if nothing reads that entry afterwards. If
the dequeue stage hands a descriptor to the issue engine while its read of entry(head.last) is
still refused, the walk can free that line first. At 6 lines (lines 0 to 2 in bank 0, 3 to 5 in
bank 1), the model fails in 6 cycles:

#. Packet A of channel 0 (line 4) becomes the head.
#. Packet B opens on line 3.
#. B closes on line 5 in the cycle that A is granted. Pair entry(3) and B's descriptor for
   entry(4) are posted, and the bank 1 queue holds 2 writes.
#. Packet C (line 0) closes and its descriptor is posted for entry(5). The dequeue read of
   entry(4) loses to the priority drain, but A is handed to the issue queue.
#. The walk reads and frees line 4, and the read loses again.
#. The dequeue read of entry(4) finds the freed entry. B and C are lost.

The dequeue stage must hand its descriptor over only in the cycle its read is accepted, as the
model does. At 4 lines no bank queue stays almost full for two cycles, so this needs 3 lines in one
bank. The trace above was found with 6 lines, and the model at 5 lines fails in 6 cycles too
without the rule.

Bench case: single-line packets of one channel are granted while many other channels close
2-line packets whose entries fall in the same bank, so that the dequeue read loses to drains.
Expect every packet once and in order. An RTL assertion that no line is freed while a dequeue
read of its entry is pending covers the same case.

Model variants
--------------

Each stall and bypass of the pipeline was removed in turn to show that a check depends on it, and
the burst table was changed in the same way. A variant that fails does so within seconds, and the
length of its trace is given in cycles (pipeline) or rule steps (burst). The pipeline variants
were run on the model as it stands at 5 lines, without the drain property, and the burst variants
on the burst model.

===================================================  =========  ==================================
Variant                                              Result     Check that fails
===================================================  =========  ==================================
Count after the same cycle's grant at enqueue        fails, 3   dequeue read of an unwritten entry
Descriptor handed over before the dequeue read       fails, 6   dequeue read of an unwritten entry
No retire at line free                               fails, 6   a free line holds nothing
No forwarding of the returned head to the dequeue    fails, 4   new head and returned head of one
stage                                                           channel in one cycle
Returned head written although the stage takes it    fails, 4   new head and returned head of one
                                                                channel in one cycle
Newest flag not set by a returned head               fails, 5   dequeue of a replaced head
No late-write queue bypass on reads                  fails, 3   dequeue read of an unwritten entry
Grant while the dequeue stage holds a read           fails, 6   dequeue read of an unwritten entry
No priority drain of an almost full queue            passes     none (266,209 states)
Late-write queue depth 2                             passes     none (388,131 states)
SOP on an open packet appends (burst)                fails, 4   burst taken out of place
Reserve stops open packets too (burst)               fails, 6   stuck state
Discard drops the context without its lines (burst)  fails, 10  line accounting
No truncation (burst)                                fails, 8   packet longer than the maximum
No per-channel threshold (burst)                     passes     none (5,147,734 states)
===================================================  =========  ==================================

Both variants on the returned head fail on the same 4-cycle trace. Packets A and B of one channel
are queued, A is granted, and B is granted in the cycle that A's dequeue reads B's descriptor. In
the next cycle the stage takes B as its returned head, the channel's queue is empty, and a new
packet C is written as the head. Writing B as well would make the flag name macro 1 and hide C, so
a returned head is written only when no grant takes it, as in the RTL.

The variant in which the reserve stops open packets too shows the kind of stall that the design
review found for XOFF. Two open packets hold 3 of 4 lines, every channel is stopped, and nothing
closed is left to drain. The per-channel threshold is not needed for safety or drain at
this size.

Where the RTL has moved on
--------------------------

The pipeline model was written before the change of review row P1 in :doc:`design_review`. It
keeps one late-write queue per buffer bank and posts no one-line entries. The RTL now places a
line's link entry in the link RAM given by the line's own low bit, chosen apart from its buffer
bank, and posts a one-line entry early for a line that could not take the link RAM opposite its
channel's last enqueued line, which the later pair entry replaces in the queue. Three skid entries
now stand behind the NPU output register, which the model folds into one stall. The model has not
been run against these changes, so its results hold for the earlier link mapping only.
