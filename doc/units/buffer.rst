Buffer manager
==============

The buffer manager holds every packet between the rx FIFO and the NPU bus. The reassembly
(``iarb_reassembly``) writes each burst into a line of the line buffer and chains the lines of a
packet through the link RAMs (``iarb_link_ram``). When a packet closes, it is handed to the
scheduler. The issue engine (``iarb_issue``) walks the chain of each granted packet, reads its
lines and sends them on the NPU bus, and returns every line to the free lists.

==========================  =================  ==================================================
Module                      Inside             Job
==========================  =================  ==================================================
``iarb_reassembly``         top                context read-modify-write, allocation, line write,
                                               link posts, closing, counters, rx reset sweep
``iarb_free_list``          reassembly         free lines of one bank and link RAM, next-free and
                                               standby line
``iarb_enqueue_queue``      reassembly         closed packets waiting for the enqueue port
``iarb_link_ram``           top                two link RAMs, their ports and lookups
``iarb_link_queue``         link RAM           late writes of one link RAM
``iarb_issue``              top                descriptor queue, chain walk, line-buffer port
                                               mux, frees
``iarb_desc_queue``         issue              granted descriptors, with line count and status
``iarb_npu_output``         issue              NPU output register, three skid entries,
                                               configuration hand-over
==========================  =================  ==================================================

Lines and banks
---------------

The line buffer has 512 lines of 64 bytes in two banks. A line number has 9 bits: bit 8 is the
bank and bits 7 to 0 the address inside it. Bank b is made of macros 2b (data bits 255 to 0) and
2b+1 (bits 511 to 256), so one bank serves exactly one read or one write per cycle.

The link entry of line L lives in link RAM L[0] at address {L[8], L[7:1]}, so each link RAM holds
the entries of half the lines of both banks. The reassembly chooses a line's link RAM apart from
its bank, and this choice keeps the late writes of one burst in different link RAMs (see Late
writes).

The issue engine has the first claim on a bank. It announces, one cycle ahead, which bank it
will read (``next_read_valid``, ``next_read_bank``), and the reassembly writes into the other
bank. When the only free line is in the announced bank, the reassembly takes that bank anyway and
raises ``read_hold``. The reader then skips that cycle and announces the same line again.

Reassembly
----------

Pipeline
~~~~~~~~

The reassembly takes a FIFO word on every cycle that ``fifo_valid`` is 1 and never stalls. A word
whose sideband the FIFO presents in cycle t moves through three stages, so you see its line
written and its packet enqueued in cycle t+2. Its data comes from the FIFO's data macros in cycle
t+1 and is loaded straight into ``write_data``.

======  ======================================================================================
Cycle   Work
======  ======================================================================================
t       Read the channel's context word. Look up the channel's open flag and tail RAM flag and
        register them, taking the values from stage 1 when that stage holds the same channel.
        Register the sideband fields.
t+1     Take the context from the macro or from a forwarding register. Classify the burst,
        choose the bank and link RAM, take the line from that free list's next-free register,
        decide the link post and any closing, push closed packets into the enqueue queue,
        register the line status marks and update the open and tail RAM flags.
t+2     Write the line (``write_valid``, ``write_line``, ``write_data`` are registers), write
        the new context, post the link entry, set the line status flags and present the
        enqueue (``enqueue_valid``).
======  ======================================================================================

The context macros are two ``fakeregfile_128x64``. Channel c lives in macro c[0] at word c[7:1].

Context word
~~~~~~~~~~~~

=======  ========  =========================================================================
Bits     Field     Meaning
=======  ========  =========================================================================
8:0      first     First line of the open packet
17:9     previous  Last line written so far
26:18    pending   Line at the last even position, whose link entry is still to be posted
34:27    count     Lines written so far, 1 to 144
35       bad       The open packet is marked bad
44:36    tail      Last line of the channel's last enqueued packet
63:45              Zero
=======  ========  =========================================================================

The packet length is not stored. A packet that closes at EOP has 64 x (count - 1) bytes plus the
EOP burst's bytes, and a packet that closes in any other way has 64 x count bytes, because only
an EOP burst may be short. The open flags are 256 resettable registers (``open_channels``), so a
core reset needs no sweep of the context macros. The fields of a context are used only while its
open flag is 1, except for the tail, which the scheduler uses only when the channel has a packet
queued. The link RAM of each channel's tail is kept apart in 256 resettable flags (tail RAM flags),
because the allocation needs it for every channel, also for one whose context was never written.

Same channel in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A context is written at the end of cycle t+2. A burst of the same channel one cycle later reads
the macro before that write, and a burst two cycles later reads in the same edge as the write, so
neither sees it. Two registers forward the missing contexts: the word being written and the word
written in the cycle before. Stage 0 compares the incoming channel with both and registers the
match, and stage 1 takes the newer match first. The open and tail RAM flags are forwarded the same
way from stage 1 to stage 0.

Bursts
~~~~~~

The outcome of each burst is specified in Condamine-IARB interface, section RX bus. The table
adds what the reassembly does internally.

=====================================  ==========================================================
Burst                                  Action
=====================================  ==========================================================
SOP on an idle channel                 New line, open, or close at once with EOP
SOP on an open packet                  Enqueue the open packet as bad (ERROR_COUNT), then as above
No SOP on an idle channel              Drop, DROP_COUNT
No SOP on an open packet               New line, append
144th line without EOP                 Close as bad, TRUNCATE_COUNT and ERROR_COUNT
rx_err, or not EOP with a byte count   Mark the packet bad
No free line, a discard still held      Wait, and read the word from the FIFO again
Append, no free line in either bank    Enqueue the open packet as discarded, DISCARD_COUNT
SOP, no free line in either bank       Drop, DROP_COUNT (an open packet is enqueued as bad first)
=====================================  ==========================================================

A bad packet that closes is counted once in ERROR_COUNT. A discarded packet is counted only in
DISCARD_COUNT.

A burst that needs a line waits when no list offers one and a discarded packet still holds
lines, because the walk frees them once the packets granted before the discard have left. The reassembly counts the discarded
packets whose last line is not yet freed (``free_discard_end`` from the issue engine). A waiting
burst changes nothing in stage 1. It raises ``fifo_replay``, which sends the FIFO's read pointer
back to the word, and the word in stage 0 is dropped with it. The FIFO reads both again, so the
burst is decided again four cycles later. The wait ends when a line is free or when an rx reset begins.
The reassembly sets ``wait_stop`` in each cycle in which a burst waits and clears it in any
other cycle in which the FIFO holds 4 words or fewer (``fifo_drained``), and the XOFF unit stops
every channel while it is 1. It is therefore 1 while the FIFO holds more than 4 words during or
after a wait. While a wait finds 4 words or fewer, it is 1 after each decision and can be 0 in
the cycles between.
The FIFO then takes at most the 55 bursts of the XOFF loop without the FIFO and the
reassembly, on top of the 7 or so words that it holds when the wait begins. The bench's
held-discard rounds fill it to 53 words at most (run buffer-02). While ``wait_stop`` is 0, as
in the first cycle of a wait, the wait also needs ``fifo_room``, which keeps a wait that starts
on a FIFO of 48 words or more from starting at all.

Bank and link RAM choice
~~~~~~~~~~~~~~~~~~~~~~~~

A packet's first line goes to the bank with more free lines, and each later line goes to the
bank opposite the channel's previous line. Chains therefore alternate banks, and so do the
reads of a packet.

Every line of a packet, its last line included, wants the link RAM opposite the tail RAM flag of
its channel, that is, opposite the RAM of the last line of the channel's last enqueued packet. The
wanted RAM keeps the entry posts of a packet out of the RAM of the descriptor post that its enqueue
causes. It also makes the packets of each channel alternate between the RAMs. A channel's
descriptor posts go to its tail's RAM and its dequeue reads to its head's RAM, so both alternate
too, in whatever order the channels close. The tail RAM flags reset to the parity of the channel
number (the XOR of its eight bits), so that channels that start in step split evenly over the two
RAMs, both in channel order, which is the scheduler's order among equal tags, and at strides of two,
four or more channels.

The four free lists (two banks, two link RAMs) each offer a line, and the choice runs down this
table. It is worked out from registers for every preference and wanted RAM, so that the bits that
come from the context only select.

===================================================  =============================================
Condition, in order                                  Line
===================================================  =============================================
Preferred bank not announced, has the wanted RAM     Preferred bank, wanted RAM
Other bank not announced, has the wanted RAM         Other bank, wanted RAM
Preferred bank not announced, has a line             Preferred bank, other RAM
Other bank not announced, has a line                 Other bank, other RAM
Only the announced bank has a line                   Announced bank, wanted RAM if it has one,
                                                     with ``read_hold``
No bank has a line                                   None (drop or discard)
===================================================  =============================================

The free counts are compared a cycle late. A tie goes to bank 0. A line that does not get its
wanted RAM is displaced. Lines are displaced only when the wanted RAM has no free line in any bank
that the reader leaves, which long packets can cause, because a packet keeps one RAM for all its
lines. Late writes shows how a displaced line is posted.

Free lists
~~~~~~~~~~

Each bank keeps two free lists, one per link RAM. A list covers 128 lines with a 128-bit map of
free lines, a next-free register and a standby register. The reassembly allocates from the
next-free registers only. Whenever the standby register is empty, the lowest free line of the map
moves into it and its map bit clears. Both the search and the map update depend on registers only. The allocation arrives late in the cycle, so it merely
steers the found line into the next-free register or the standby register. A list can give a
line on every cycle.

============================  ===========================================================
Next-free, standby            Next cycle
============================  ===========================================================
empty, empty                  next-free takes the lowest free line
full, empty, no allocation    standby takes the lowest free line
full, empty, allocation       next-free takes the lowest free line
full, full, allocation        next-free takes the standby line
============================  ===========================================================

The search keeps one flag per group of 16 lines in a register, finds the lowest group and the
lowest free line of every group at once, and clears the chosen bit as a mask. A freed line
(``free_valid``, ``free_line``) sets its map bit at the end of the free cycle, so it can be
allocated again two cycles after its free and written one cycle later.

Each list counts the lines in its map and both registers. A bank's count is the sum of its two
lists, and ``free_lines`` is the sum of all four, registered.

Enqueue
~~~~~~~

Closed packets wait in a queue of four entries that presents its head on ``enqueue_*`` and moves
on every cycle. A burst can close two packets: SOP with EOP on an open packet closes the open one
and a one-line packet. When the queue cannot take both, the one-line packet is dropped and
counted in DROP_COUNT. This needs several such bursts in a row, because every other cycle
frees an entry.

The line status flags ``line_bad`` and ``line_discard`` are indexed by a packet's last line. The
decision registers the last line and the flag values as marks, and the flags are set from the
marks one cycle later, in the first cycle of the enqueue pulse at the earliest. Their 512-way
decode therefore starts from registers and not from the context macro. The issue engine reads a
flag only when the packet's grant arrives, at least five cycles after the enqueue, and a marked
line is not freed before then. The flags clear when the line is freed.

rx reset sweep
~~~~~~~~~~~~~~

``core_clean`` falls in the cycle after ``rx_reset_in_core`` is seen. The reassembly keeps taking
FIFO words until ``fifo_empty`` is 1 and its own stage 1 is empty. It then runs the 256 channels
through the pipeline, one per cycle, and closes every open packet as discarded, counting each in
DISCARD_COUNT. ``core_clean`` rises after the last channel, once ``rx_reset_in_core`` is 0. A FIFO
word would take precedence over a sweep step, but none arrives, because the rx side waits for
``core_clean``. After a core reset ``core_clean`` rises one cycle after ``rx_reset_in_core`` is 0.

Registers
~~~~~~~~~

You read these registers with configuration commands. Reads are answered one cycle after
``cfg_read`` and return 0 for any other address. The counters take their events one cycle after
the decision, which a command never observes.

=======  ===============  ====  ============================================
Address  Name             Bits  Source
=======  ===============  ====  ============================================
0x0201   FREE_LINES       10    ``free_lines``
0x0210   DROP_COUNT       32    dropped bursts
0x0211   ERROR_COUNT      32    bad packets closed
0x0212   TRUNCATE_COUNT   32    packets cut at 144 lines
0x0213   DISCARD_COUNT    32    packets discarded, by exhaustion or sweep
=======  ===============  ====  ============================================

Link RAMs
---------

Entries
~~~~~~~

Lines of a packet are numbered by position p from 0. The entry of a line at an even position holds
the next two lines (a pair entry). The entry of a packet's last line holds the descriptor of the
channel's next packet, written by the scheduler.

=========  =====================================  =====================================
Bits       Pair entry of L[p]                     Single entry of L[p]
=========  =====================================  =====================================
31         1                                      1
30         1                                      0
29:18      0                                      0
17:9       L[p+1]                                 L[p+1]
8:0        L[p+2]                                 0
=========  =====================================  =====================================

The reassembly posts the pair entry of L[p] in the cycle it writes L[p+2], with the address taken
from ``pending`` and L[p+1] from ``previous``. An entry for the last two lines of a packet with an
even number of lines is never posted. The walk never needs it, because a packet's last line comes
with its descriptor, and leaving it out halves the posts of two-line packets.

A displaced line L[p] at an even position also gets a single entry, posted early in the cycle that
L[p+1] is written, unless that burst closes the packet. If the next burst then closes the packet
with L[p+2], no entry is posted with it. Otherwise the pair entry is posted as usual and replaces
the single one. This is the only entry that is written twice while its line is allocated.

Late writes
~~~~~~~~~~~

Posts are never refused. Each link RAM has a queue of twenty slots that takes up to two posts
per cycle (``entry_post_*`` and ``descriptor_post_*``) into its two lowest empty slots. An entry
post to a line whose single entry still waits overwrites that slot instead, also when the slot
drains in the same cycle. The RAM then takes the single entry, and the slot stays with the pair
entry and drains again later. The slot choice thus does not depend on the drain, which is decided
late in the cycle from the readers' requests. A slot is written to the RAM in a cycle when no read
uses that RAM. Every slot holds a different line, so the drain
order does not matter and the lowest slot goes first. From thirteen slots on, the drain takes the port
from the readers.

================  ================================================================
Priority          Use of a link RAM port in one cycle
================  ================================================================
1                 Drain, when the queue held 13 or more slots after the last cycle
2                 Walk read (``walk_read_*``)
3                 Dequeue read (``dequeue_read_*``)
4                 Drain
================  ================================================================

The queues cannot overflow, because each burst or sweep step that stage 1 decides causes at most
one post in each link RAM:

* A burst that appends a line posts at most one entry.
* A burst that closes a packet causes a descriptor post in its tail's RAM. Its entry post, if any,
  goes to the other RAM, because the entry of a displaced line was already posted one burst
  earlier.
* A burst with SOP and EOP on an open packet causes two descriptor posts, in the old packet's
  tail RAM and in the RAM of the old packet's last line. These differ, because all lines of the
  old packet wanted the RAM opposite its tail.

A burst's posts reach the queues within seven cycles of its decision: the entry post one cycle
later, and a descriptor post three cycles after the enqueue, because the scheduler registers the
enqueue on arrival, which waits at most three cycles in
the enqueue queue. Suppose a queue holds at most 12 slots in cycle s and 13 or more in every
cycle from s+1 to c. The posts that land in cycles s to c come from bursts decided in the c-s+7
cycles before c, one post each, and c-s slots drain meanwhile. The queue therefore holds at most
12 + 7 = 19 slots, one fewer than its depth.

``walk_read_accept`` and ``dequeue_read_accept`` are combinational. A refused request is held and
retried by its owner.

Reads and bypass
~~~~~~~~~~~~~~~~

Each queue compares the line that its RAM reads (the walk's when the walk asks for that RAM, the
dequeue's otherwise) with its slots in the request cycle and registers which slot hit. One cycle
later the read data is that slot's data on a hit and the RAM word otherwise. The slot cannot be
overwritten in between. New posts go to empty slots, and an overwrite only replaces the single
entry of a line in an open packet, which no reader asks for. A read in cycle t therefore sees every
post made in cycle t-1 or earlier, and a slot that drains in cycle t-1 is in the RAM for a read in
cycle t.

Conflicts
~~~~~~~~~

====================================================  ==========================================
Requests on one resource                              Outcome
====================================================  ==========================================
Walk and dequeue read on one RAM                      Walk accepted, dequeue retries
Read and drain on one RAM                             Read, unless the queue holds 13 slots
Two posts to one RAM                                  Both queued, in different slots
Entry post to a line whose single entry waits         The slot is overwritten, and stays queued
                                                      if it drains in the same cycle
Free of a line with a queued write (``retire_*``)     The write is dropped, the line may be
                                                      allocated again on the next cycle
Lookup of a line with a queued write                  The queued word is returned
====================================================  ==========================================

Issue engine
------------

Descriptor queue
~~~~~~~~~~~~~~~~

Granted descriptors enter a queue of eight with their line count and their ``line_bad`` and
``line_discard`` flags, looked up by the last line on entry. The queue shifts toward its head, so
the head is a register. ``desc_pop`` pulses when the walk starts a packet.

Walk
~~~~

The walk finds each packet's lines one cycle before they are read and keeps up to four of them in
line slots. Its first and last lines come from the descriptor. It reads entry(L[p]) for every
even p with p + 2 < P, where P is the packet's line count, so it reads the link RAM on every other
line at most.

==================  =======================================================================
Step                Action in one cycle
==================  =======================================================================
Start               Take the head descriptor and place its first line. For two lines, place
                    the last line too. For three or more, read entry(first) in the same
                    cycle when the slots leave room.
Link data           Place the two lines of the returned entry. When two lines remain, the
                    second is the descriptor's last line, because that entry may be a
                    single one.
Request             Read the entry of the last line placed, when two or more lines remain
                    and the slots have room for two more.
Last line           Place the descriptor's last line, when one line remains.
==================  =======================================================================

The room checks count the slots as they stand at the start of the cycle, without the line that
the read register may take, so that each step depends on registers only. A link read returns in
the next cycle and its request is made in the cycle after the previous data, so a long packet
gains two lines every two cycles. The start of a packet adds one line without a link read. The
walk therefore keeps ahead of the reads at one line per cycle, and the
next packet's first line and first link read start while the current packet's last lines are
read.

A link read can be refused for as long as the late-write queue of its RAM stays at its drain
level, many cycles in a row. The read register therefore keeps the walk's tail line, whose entry
the walk still has to read, until that read has been accepted. Freeing the line earlier would
drop the entry's queued write, and the reassembly could give the line to another packet before
the walk reads it. Each cycle that the read register waits costs the NPU bus a cycle.

Read pipeline
~~~~~~~~~~~~~

======  ==========================================================================================
Cycle   Work
======  ==========================================================================================
k-1     The head line slot moves into the read register. Its bank is announced on
        ``next_read_*``.
k       The read register reads both macros of its bank, unless ``read_hold`` was raised in
        k-1, the line was not announced, or the output lacks room. A line that is not read
        stays, and its bank is announced again for k+1.
k+1     The bank multiplexer selects the read data, which loads the output register or a skid
        entry. The line is freed on ``free_*``.
======  ==========================================================================================

The bank port gives each bank to the read first and to the reassembly's write otherwise. The
reassembly never writes an announced bank without ``read_hold``, so the two never meet.

Discarded packets are walked in the same way. Their lines take one cycle each in the read
register, read no macro, announce no bank and are freed without a word on the NPU bus.

Output and skid
~~~~~~~~~~~~~~~

The NPU outputs are the output register. Three skid entries stand behind it as a ring, which is
written at its tail in arrival order and read at its head, and words leave in order: output
register, ring, then the arriving read. ``npu_ready`` is not registered. It drives only the load
enable of the output register and the ring's pointers and count. Every data select comes from
registers, and an arriving word is written at the tail whether it stays there or goes straight to
the output register.

A read in cycle k lands at the end of k+1, and nothing more is known about ``npu_ready``. The
engine therefore reads only when the words held plus the read already in flight number three or
fewer, which leaves a place for the new word even if no word leaves in the meantime. With
``npu_ready`` at 1 this allows one read per cycle. When ``npu_ready`` falls, the words in flight
land in the ring and reading stops. The output block registers this check, and the one for
configuration lines, from the next state of its registers and the read being made, so the read
decision starts from registers.

While all four places are full, the engine announces no bank. A stall of the NPU would otherwise
keep one bank announced for a long time, and every write would go to the other bank. The fourth
place covers the announcement that a full output skips. When ``npu_ready`` rises after a stall in
cycle r, the four held words leave in cycles r to r+3. The first read is announced in r+1, made in
r+2 and lands at the end of r+3, so its word follows without an empty cycle.

==============================================  ============================================
Output state at the end of a cycle              Reader in the next cycle
==============================================  ============================================
Words held plus the read just made, 3 or fewer  May read
Words held plus the read just made, 4           Does not read
All four places full                            Does not read and announces no bank
==============================================  ============================================

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A line of a channel 255 packet is read only when the ring is empty and no read is in flight. The
ring's pointers return to entry 0 whenever it empties, so the line always lands in entry 0, which
offers it on ``cfg_line_*`` (``cfg_line_bytes`` is 64 except on the last line, ``cfg_line_bad`` is
the packet's bad flag). The configuration unit reads its commands from that entry and writes each
read result into its command's data field there (``cfg_result_valid``, ``cfg_result_index``,
``cfg_result_data``). After ``cfg_reply_valid`` the word moves to the output register. No other
line is read while a reply is awaited.

Clock gating
------------

The wide registers sit behind ``iarb_clock_gate``. Each gate of a 512-bit register takes one
flop as its enable, decided in the cycle before, and nothing else.

======================  ======================  ==========================  ========================
Gate                    Registers               Enable                      Opens for
======================  ======================  ==========================  ========================
``u_write_gate``        ``write_data`` (512)    ``write_open``, stage 0     the edge that ends
(reassembly)                                    valid registered            stage 1
``u_out_gate``          output register (512)   ``out_gate``, a word        an edge that may load
(output)                                        held, arriving or being     the output register
                                                read
``u_skid_gate`` (3)     skid entry i (512       ``skid_gate[i]``, a read    an edge where a word
(output)                each)                   whose word can land in i,   can land in entry i, and
                                                or a reply awaited          reply writes (entry 0)
                                                (entry 0)
``u_map_gate``          free bitmaps            a free, an empty standby    the edge that writes
(free lists)                                    register, or reset          them
``u_slot_gate``         queue entries           a post on either input,     the edge that writes
(link queues)                                   or reset                    them
======================  ======================  ==========================  ========================

In reset every enable is 1, so that the synchronous reset reaches the gated registers. The output
register and the skid entries keep their hold paths, because their gates open for more edges
than they load. ``write_data`` loads on every edge that reaches it. Its gate is also open on the
first edge after a reset, with no word in stage 1, and the register then loads 0, which it
already holds.

Latency and rate
----------------

=========================================================  ======
Path, without contention                                   Cycles
=========================================================  ======
FIFO sideband in its output register to ``enqueue_valid``  2
``desc_valid`` to ``npu_valid`` of the first word          5
=========================================================  ======

With about 8 cycles before the reassembly and about 5 in the scheduler, an EOP burst reaches the
NPU bus in about 20 cycles, within the 24 of the specification. While packets wait and
``npu_ready`` is 1, one word leaves per cycle for packets of any length, single-line packets
included, and a stall of ``npu_ready`` ends without an empty cycle.

Assertions
----------

==========================  ================================================================
Module                      Checked on every cycle
==========================  ================================================================
``iarb_issue``              no bank read and written in one cycle, link data is a pair entry
                            unless two lines remain
``iarb_npu_output``         an arriving word always finds a place, a configuration line waits
                            alone in entry 0
``iarb_link_queue``         every post finds a slot or its single entry, at most one hit per
                            lookup
``iarb_link_ram``           one read per RAM port
``iarb_free_list``          allocation only from a valid line, no line freed twice
``iarb_enqueue_queue``      no overflow
``iarb_desc_queue``         the scheduler's credit is kept
==========================  ================================================================

Limits
------

The bound of 18 slots in Late writes has one gap. A burst with SOP and EOP on an open packet
whose last line is displaced puts both of its descriptor posts in one RAM. Each such burst adds
one slot to the bound, so three of them within one fill of a queue above its drain level would
overflow it. The overflow assertion marks the case. It needs a displaced line, which only occurs
when the wanted RAM has no free line in any bank that the reader leaves, together with repeated
SOP bursts on open packets.

The bound also rests on the scheduler posting each descriptor two cycles after its enqueue. A
later post widens the six-cycle window, and with it the bound, by the same number of cycles.

Single-line packets backlogged on many channels keep both link RAMs busy about 97% of the time,
because every grant reads a descriptor and every enqueue posts one. A refused dequeue read costs
the scheduler a grant, and the NPU bus loses that cycle, because nothing downstream runs faster
than one packet per cycle to win it back.

The even split of that load rests on the channels' phases. Each channel alternates with its own
packets, so channels whose packet counts since reset differ in parity put more than half of one
round of grants in one RAM, and the next round in the other. A channel whose first packet is
granted while the others wait, or whose queue runs empty, changes its phase against the rest.
The queue of the loaded RAM rises by half the difference in each such round and falls in the
next. With 32 channels in random order a round can hold 24 reads in one RAM and 7 in the other,
and the queues reach 11 slots (links run, seed 2), two below the drain level (run lockstep-01).
More channels in step can swing a queue further, and the readers are then refused again.

The outputs are registers with a synchronous reset. When ``core_rst_n`` falls, ``npu_valid`` keeps
its value until the next clock edge.
