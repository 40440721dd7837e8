Condamine-IARB interface
========================

Condamine-IARB takes the bursts of one Interlaken RX layer, reassembles them into packets for 256
channels, and sends whole packets on the NPU bus in weighted fair order. This page gives what you
see at the ports and in the registers, in enough detail to verify the block from its pins.

Ports
-----

======================  =====  =====  ========  ==================================================
Port                    Dir    Bits   Clock     Meaning
======================  =====  =====  ========  ==================================================
clk_core                in     1      none      Core clock, 900 MHz
rx_clk                  in     1      none      RX layer clock, 850 MHz, asynchronous to clk_core
scan_clk                in     1      none      Scan shift clock, 100 MHz
core_rst_n              in     1      async     Core domain reset, active low
rx_rst_n                in     1      async     RX domain reset, active low
test_mode               in     1      static    1 selects scan_clk on both clock trees
scan_en                 in     1      scan_clk  Scan shift enable
scan_in                 in     16     scan_clk  Scan chain inputs
scan_out                out    16     scan_clk  Scan chain outputs
rx_valid                in     1      rx_clk    A burst is on the bus
rx_data                 in     512    rx_clk    Burst data, byte k on bits 8k+7 to 8k
rx_chan                 in     8      rx_clk    Channel of the burst
rx_sop                  in     1      rx_clk    First burst of a packet
rx_eop                  in     1      rx_clk    Last burst of a packet
rx_bytes                in     6      rx_clk    Valid bytes of an EOP burst, 0 means 64
rx_err                  in     1      rx_clk    The RX layer marks the packet bad
xoff_word               out    16     rx_clk    XOFF flags of the 16 channels of one slot
xoff_slot               out    4      rx_clk    Slot that xoff_word belongs to
npu_valid               out    1      clk_core  A word is on the NPU bus
npu_ready               in     1      clk_core  The NPU takes the word
npu_data                out    512    clk_core  Packet data, byte k on bits 8k+7 to 8k
npu_chan                out    8      clk_core  Channel of the packet
npu_len                 out    14     clk_core  Packet length in bytes, 1 to 9,216
npu_sop                 out    1      clk_core  First word of a packet
npu_eop                 out    1      clk_core  Last word of a packet
npu_err                 out    1      clk_core  The packet is bad (last word only)
======================  =====  =====  ========  ==================================================

Every input and output of the RX, XOFF and NPU interfaces is registered at the port, except
npu_ready. In functional mode test_mode and scan_en are 0.

Clocks and modes
----------------

=========  ========  ======  =========================================================
Clock      Period    Mode    Use
=========  ========  ======  =========================================================
clk_core   1.111 ns  func    Reassembly, scheduler, issue engine, NPU bus
rx_clk     1.176 ns  func    RX and XOFF ports, FIFO write side
scan_clk   10 ns     shift   Every flop, through a clock mux at the root of each domain
=========  ========  ======  =========================================================

In shift mode (test_mode and scan_en at 1) the 16 chains run from scan_in to scan_out. Chain 0
holds the rx_clk flops and then, behind a lockup latch, clk_core flops. Chains 1 to 15 hold
clk_core flops only. The latch adds no shift cycle, so a chain's delay in scan_clk cycles equals
its number of flops. The chains invert, because the scan flops have only an inverted output, so a
pattern leaves a chain inverted when its length is odd. The reset synchronizers are not on any
chain.

RX bus
------

A burst is taken on every rising edge of rx_clk with rx_valid at 1. There is no ready signal, so
the block takes one burst on every cycle and slows a channel only through XOFF. A burst that is
not the last of its packet carries 64 bytes and has rx_bytes at 0. An EOP burst carries rx_bytes
bytes (0 means 64) in its low bytes. The packet's bytes are the bursts' bytes in order.

Each channel is either idle or has an open packet. The outcome of a burst depends only on its
channel's state:

======================  =============================================================
Burst                   Outcome
======================  =============================================================
SOP on an idle channel  Opens a packet (with EOP, a packet of one burst)
No SOP, idle channel    Dropped and counted in DROP_COUNT
No SOP, open packet     Appended
SOP on an open packet   The open packet closes with an error, and a new packet opens
EOP                     The packet closes and becomes eligible for the scheduler
rx_err                  The packet is marked bad
Not EOP, rx_bytes > 0   Taken as 64 bytes, and the packet is marked bad
======================  =============================================================

A packet that is marked bad is delivered whole, with npu_err on its last word, and counted in
ERROR_COUNT. A packet that reaches 9,216 bytes without EOP closes with an error at 9,216 bytes,
which is counted in TRUNCATE_COUNT and ERROR_COUNT. The channel is then idle, so the rest of the
packet is dropped burst by burst until the next SOP.

Packets of one channel leave in the order in which they closed. Bursts of different channels can
interleave freely on the RX bus.

Line buffer exhaustion
~~~~~~~~~~~~~~~~~~~~~~

Every packet is held in 64-byte lines of a 512-line buffer. When a burst finds no free line, its
packet is discarded: nothing of it reaches the NPU bus, DISCARD_COUNT counts it, and the channel
is then idle. A burst with SOP that finds no free line is dropped and counted in DROP_COUNT.
XOFF (below) keeps this from happening while the RX layer obeys it and the open packets fit in
the lines that are free, because an open packet whose channel is stopped holds its lines until
it completes. A discarded packet is counted in DISCARD_COUNT only, not in ERROR_COUNT. This
applies to the packets that an rx reset discards too.

A discarded packet is granted like any packet of its channel, and its lines are then freed at
one per clk_core cycle, each taking one cycle of the NPU bus without a word. Without other
traffic its first line can be allocated again 13 clk_core cycles after the block found no line
for the burst that discarded it. A burst
that finds no free line while a discarded packet still holds lines waits for a line instead of
being discarded or dropped. The block then takes no burst out of its RX FIFO until a line is
free, and the bursts behind it wait in the FIFO. The discarded packet's lines come back in
grant order, so a wait lasts as long as the packets granted before the discard take to leave
the NPU bus, for example while npu_ready is 0. The block stops every channel while its RX FIFO
holds more than 4 bursts during or after a wait (XOFF calendar, below), so the FIFO takes only
the bursts that the RX layer sends within its reaction time, and it holds them all. A wait
delays the packets of every channel but loses none of them, so when the other open packets fit
in the lines that the discard frees, they are delivered whole. An RX layer that sends a burst of a stopped channel
after its reaction time can overflow the FIFO during a wait.

XOFF calendar
-------------

On every rx_clk cycle the block drives one slot of the calendar. xoff_slot counts 0 to 15 and
wraps, and bit i of xoff_word is the XOFF flag of channel 16 x xoff_slot + i, 1 meaning stop. The
RX layer must send no new burst of a stopped channel once it has seen the flag, within the
reaction time below.

A channel is stopped when any of these holds:

* its lines in closed packets that are not yet sent reach XOFF_THRESHOLD of that channel,
* free lines are below RESERVE and the channel has no open packet,
* free lines are below RESERVE and some closed packet is waiting to be sent, whether or not the
  channel has an open packet,
* the block waits for a line (Line buffer exhaustion), or has waited, and its RX FIFO holds more
  than 4 bursts (while it waits with 4 or fewer, the flag can be 0 or 1),
* either domain is in reset, or the block is not yet accepting bursts after a reset.

The third rule lets the open packets finish once the buffer has drained. With no closed packet
left, an open packet can only complete, so its channel is left on. A flag clears as soon as its
condition does. A line counts as held from its write until it is read out of the line buffer
for the NPU bus. A threshold of 0 stops its channel for good.

The default RESERVE of 128 lines covers the whole XOFF loop for all channels together, because
the RX bus brings one burst per cycle whatever the channel. The loop is the 16-cycle calendar, 3
cycles of synchronizer, 2 port registers, 64 FIFO words, 8 cycles of reassembly and an RX layer
reaction of at most 32 rx_clk cycles, 125 lines in all.

NPU bus
-------

The bus follows the valid and ready rules of a stream. A word transfers on a clk_core edge where
npu_valid and npu_ready are both 1. Once npu_valid is 1 it stays 1, and every output keeps its
value, until the word transfers. npu_ready may change on any cycle.

======  ================================================================================
Field   Rule
======  ================================================================================
sop     1 on the first word of a packet
eop     1 on the last word of a packet
chan    Channel of the packet, the same on every word
len     Length in bytes, the same on every word
err     1 on the last word of a bad packet, 0 on every other word
data    64 bytes per word, the last word holding the remaining len bytes in its low bytes
======  ================================================================================

Bytes of the last word past the packet's length are undefined. The words of a packet are never
interleaved with those of another. While packets wait and npu_ready is 1, a word leaves on every
cycle, across packet boundaries too, except for these empty cycles:

* A line that finds no free line in the bank that the reader leaves takes the reader's bank for
  one cycle.
* Each line of a discarded packet takes one cycle.
* A read of a link entry that is refused, because the entry writes waiting for that link RAM
  take its port, can cost one cycle for each cycle of refusal.
* A configuration packet leaves line by line as its commands run. Without contention its first
  word leaves within 25 + max(k, 1) clk_core cycles after the rx_clk edge that takes its EOP
  burst, where k is the number of commands in its first line, and each later word max(k, 1) + 7
  cycles after the word before it, where k counts the commands of that word's line. The phase
  of the two clocks decides whether the first word takes the 25th cycle. A line of eight
  commands therefore takes 15 cycles, and a packet of 64 commands ends within 138 cycles after
  its EOP.

Scheduling
----------

Every channel has a finish tag of TAG_BITS bits and an inverse weight INV_WEIGHT. TAG_BITS is
a parameter of the top module that can be set from 14 to 18, and the design is built at 14. A
channel is eligible while it has at least one closed packet that has not been granted. On each
clk_core cycle the scheduler grants the eligible channel with the smallest tag, the lowest
channel number winning a tie. Tags compare by the sign of their difference, so they may wrap.

When channel c is granted a packet of L bytes, the packet's lines are n = ceil(L / 64), and

``tag[c] = later(tag[c], last_tag) + ((n x INV_WEIGHT[c]) >> (20 - TAG_BITS))``

where last_tag is the tag that the last granted channel had when it was granted. While this
update is in flight the channel is still eligible if it has another packet, but it competes
with its updating flag set, so that it wins only when no eligible channel is without one. Among
channels with the flag set, the smallest tag wins. An updating channel competes with the tag in
its flops, from before its grants still in flight, and last_tag takes the tag that the channel's
earlier grants leave it. A few backlogged channels of single-line packets are therefore granted
in runs rather than in turn. A granted channel's new tag competes again within 10
clk_core cycles.

Tags of channels that have no packet are moved up to last_tag by a sweep that visits 32
channels per cycle, so that no tag falls half the tag range behind. With the increment at most
(144 x 255) >> (20 - TAG_BITS), last_tag moves at most 8 x 36,720 / 2^20, or 0.28 of the range,
in one sweep of 8 cycles, for every TAG_BITS from 14 to 18. That is well inside the half range
at which the sign of a difference would turn. Tags reset to 0. last_tag is taken literally, so it
moves back when a channel wins with a tag that the sweep has not yet moved up.

A weight of 0 adds nothing, so such a channel keeps its tag. Note that at 14 bits a packet adds
nothing either while n x INV_WEIGHT is below 64, as a single line at the default weight does.

Latency and throughput
----------------------

* The block takes one burst per rx_clk cycle on every channel mix while XOFF is obeyed.
* Without contention and with npu_ready at 1, the first word of a packet on channels 0 to 254
  leaves within 24 clk_core cycles of the rx_clk edge that takes its EOP burst. Configuration
  packets take longer (NPU bus).
* The scheduler makes one grant per clk_core cycle while packets wait, for one channel alone too.
  It grants at most 8 packets ahead of the issue engine, so the shares follow the tag arithmetic
  while each backlogged channel keeps ungranted packets beyond those. With npu_ready at 0, at
  most 8 granted packets wait for the issue engine, which holds the lines of up to 9 more words,
  so up to 17 single-line packets are granted and not yet sent.
* A command that reads an INV_WEIGHT takes the scheduler's weight read for one clk_core cycle.
  It can cost one grant, and a channel granted before it may take one cycle more than the 10
  above to compete again.

Configuration
-------------

Channel 255 carries configuration packets. Such a packet is buffered and scheduled like any
other, and is returned on channel 255 with the same length as its commands run. Each
8-byte group of the packet is one command, little-endian: command k of a line is bits 64k+63 to
64k of the data. Only whole groups inside the length are commands.

========  ========  ==============================================================
Bits      Field     Meaning
========  ========  ==============================================================
63:60     op        0 none, 1 write, 2 read, others none
47:32     address   Register address
31:0      data      Write data, or the read result in the reply
========  ========  ==============================================================

Commands run in order, so a read sees every earlier write of the same packet. Each line of the
reply leaves once the commands of that line have run, before the next line's commands run, so a
command in a later line acts after the earlier lines have left. The reply carries
each read's result in its data field, and every other bit as it came. A packet marked bad runs no
command and is returned with npu_err. Configuration packets are answered in the order in which
they were sent, and their order against other channels' packets is the scheduler's.

Registers
~~~~~~~~~

=============  ==================  ======  =====  =======  ====================================
Address        Name                Access  Bits   Reset    Meaning
=============  ==================  ======  =====  =======  ====================================
0x0000+c       INV_WEIGHT[c]       RW      8      16       Inverse weight of channel c
0x0100+c       XOFF_THRESHOLD[c]   RW      8      64       Lines in closed packets that stop c
0x0200         RESERVE             RW      9      128      Free lines below which XOFF widens
0x0201         FREE_LINES          RO      10     512      Free lines in the buffer
0x0210         DROP_COUNT          RO      32     0        Bursts dropped
0x0211         ERROR_COUNT         RO      32     0        Packets closed with an error
0x0212         TRUNCATE_COUNT      RO      32     0        Packets cut at 9,216 bytes
0x0213         DISCARD_COUNT       RO      32     0        Packets discarded
=============  ==================  ======  =====  =======  ====================================

Unused addresses read 0 and ignore writes. Counters wrap, and only a core reset clears them. A
write takes effect before the next command. A write that meets traffic on the same channel (a
weight while that channel's tag update is in flight, a threshold while its lines change) is
used by that update or by the next one, and which one is free. FREE_LINES and the counters are
read at the moment the command runs, so the lines of the configuration packet itself may or may
not be free yet.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in each domain.
Each must be held low for at least 4 cycles of both clocks, and both are held low together at
power-up. Each reset is also synchronized into the other domain.

While either domain is in reset, the RX port takes no burst and every XOFF flag is 1. No port
accepts a transfer while the logic behind it is in reset, so npu_valid is 0 during a core reset.

================  ===========================================================================
Reset             Outcome
================  ===========================================================================
core_rst_n alone  Every packet in the block is lost and every register and counter returns to
                  its reset value. The rx side stops writing and clears its FIFO pointer while
                  it sees the core reset. The core reads the FIFO again only after the rx side
                  has cleared its pointer, then the rx side takes bursts again. Packets that
                  were open continue on the RX bus without SOP and are dropped.
rx_rst_n alone    The rx side stops writing at once and keeps its FIFO pointer, so the core
                  reads every burst that was already written. The core then discards every open
                  packet and counts it in DISCARD_COUNT. Closed packets are kept and sent. The
                  rx side takes bursts again once its reset has ended and the core reports that
                  no packet is open. The core reads the FIFO and closes the open packets of all
                  256 channels, one per clk_core cycle, so the rx side takes bursts again at
                  most 400 clk_core cycles after rx_rst_n falls, or within 8 rx_clk cycles
                  after it rises if it is held longer.
================  ===========================================================================

The port takes no burst from the first rx_clk edge of rx_rst_n low, apart from one that was
already in the port register, and the XOFF flags are all 1 within 6 rx_clk cycles of either
reset's assertion. npu_valid is 0 from the first clk_core edge of a core reset. You see that the
block takes bursts again when a calendar word shows a flag at 0. A burst sent from a reset's
assertion until that calendar word may or may not be taken.

The first burst after the rx side takes bursts again is taken like any other, and a
configuration packet sent then is answered.

Requests that meet
------------------

The table lists every place where two requests can reach one channel, line, register or port in
the same cycle or close together, with what you see, or with the note that the order is free. A
bench that checks the block from its pins must accept every outcome that is marked free.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Where
     - Requests
     - Outcome
   * - RX bus
     - Two bursts of one channel on consecutive rx_clk cycles
     - Each burst sees the state that the one before left, as if they came far apart.
   * - RX bus
     - SOP with EOP on a channel with an open packet
     - Two packets close in one cycle, the open one with an error and then the one-burst packet.
       Closed packets reach the scheduler through a queue of four that passes one packet per
       clk_core cycle. Such a burst puts two packets into it and any other burst that closes a
       packet one, and the one-burst packet is dropped and counted in DROP_COUNT while the queue
       is full.
   * - RX bus
     - A burst of a channel in the cycles after its XOFF flag is set
     - The burst is taken like any other while a line is free. XOFF only asks the RX layer to
       stop.
   * - RX bus
     - A burst in the port register when rx_rst_n falls
     - It is taken. No burst is taken from the first rx_clk edge of the reset on.
   * - Line buffer
     - A line write and a line read in one bank in one cycle
     - They never meet. The read goes first and the write takes the other bank. When the only
       free line lies in the bank being read, the write takes it and the read waits one cycle,
       which leaves one empty cycle on the NPU bus.
   * - Line buffer
     - A line freed and a line allocated in one cycle
     - Both take effect, and FREE_LINES counts both. A freed line can be allocated again from
       the second cycle after its free.
   * - Link RAMs
     - The chain walk and the scheduler's head fetch read one link RAM in one cycle
     - The walk is served and the fetch retries in the next cycle, which can cost one grant.
   * - Link RAMs
     - A read of a link entry whose write is still queued
     - The read returns the queued entry. A read sees every write posted one cycle or more
       before it.
   * - Link RAMs
     - Two link writes to one link RAM in one cycle
     - Both are queued. No write is refused.
   * - Link RAMs
     - A line freed while its link write is still queued
     - The write is dropped, and the line can be allocated again.
   * - Scheduler
     - Enqueue and grant of one channel on one clk_core edge
     - The grant takes the channel's oldest packet, and the new packet queues behind the others.
       Packets of one channel leave in the order in which they closed.
   * - Scheduler
     - Grants of one channel on consecutive cycles
     - Each tag update builds on the result of the one before, in grant order.
   * - Scheduler
     - Two eligible channels with equal keys
     - The lower channel number wins.
   * - Scheduler
     - An idle channel's tag moved up by the sweep in the cycle that its packet closes
     - The packet competes with the moved tag, because the channel cannot be granted before the
       sweep writes it.
   * - Scheduler
     - Write of INV_WEIGHT[c] while a tag update of channel c is in flight
     - The update uses the old or the new weight. The order is free. Every later update uses the
       new one.
   * - Scheduler
     - Read of INV_WEIGHT[c] and a tag update in one cycle
     - The read takes the weight path for one cycle. It can cost one grant, and a channel granted
       before it may compete again one cycle later than the 10 cycles of Latency and throughput.
   * - XOFF
     - Enqueue and line free of one channel in one cycle
     - Both are counted.
   * - XOFF
     - Write of XOFF_THRESHOLD[c] while the lines of channel c change
     - The line count stays exact. Whether the flag of that cycle follows the old or the new
       threshold is free. From the second clk_core cycle after the write on, the flag follows the
       new threshold.
   * - XOFF
     - Write of RESERVE while the free lines cross it
     - From the second clk_core cycle after the write on, the flags follow the new RESERVE.
   * - Configuration
     - A write and a later read of one register in one packet
     - The read returns the written value.
   * - Configuration
     - A read and a later write of one register in one packet
     - The read returns the value before the write.
   * - Configuration
     - Two writes of one register in one packet
     - The later write stands.
   * - Configuration
     - Read of FREE_LINES or a counter while lines or events change
     - The value at the moment the command runs. Whether an event of that cycle, or a line of
       the configuration packet itself, is counted yet is free.
   * - Configuration
     - Two configuration packets
     - They are answered in the order in which they were sent, each after its own commands have
       run.
   * - NPU bus
     - A configuration reply and the packets of other channels
     - Their words never interleave. Their order is the scheduler's.
   * - NPU bus
     - npu_ready falls while words are on their way to the output
     - No word is lost. The words leave in order once npu_ready is 1 again, without an empty
       cycle.
   * - Resets
     - core_rst_n and rx_rst_n low at overlapping times, in either order
     - The block ends as after both resets together. It takes bursts again once both domains are
       out of reset and the FIFO pointers agree.
   * - Resets
     - rx_rst_n while a packet is open
     - The packet is discarded and counted in DISCARD_COUNT. Closed packets are sent.
   * - Resets
     - core_rst_n while a configuration packet runs
     - The packet is lost, and every register returns to its reset value, including any that
       the packet had written.
