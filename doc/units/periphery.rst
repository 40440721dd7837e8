RX input, FIFO, XOFF and configuration
======================================

These units sit around the core pipeline. iarb_rx_input registers the RX port and writes each
burst into iarb_rx_fifo, which carries it into clk_core and runs the reset handshakes between
the two domains. iarb_xoff counts the lines of closed packets per channel and drives the XOFF
calendar back to the RX layer. iarb_config executes the commands of channel-255 packets on the
configuration bus. The wrappers that every unit uses for macros, clock gates, clock muxes and
synchronizers are described at the end.

RX input
--------

Every RX port is registered on every rx_clk edge. The 512-bit data register sits behind a clock
gate that is enabled by the rx_valid pin itself, because no earlier flop knows that a burst is
coming. The gate is also open during reset, so that the register clears. A burst is written into
the FIFO in the cycle after the port edge when the registered rx_valid is 1 and the FIFO unit
reports ``accepting``.

The FIFO word holds the data and the sideband:

=========  =====  ===========================================================
Bits       Name   Value
=========  =====  ===========================================================
511:0      data   rx_data
519:512    chan   rx_chan
520        sop    rx_sop
521        eop    rx_eop
527:522    bytes  rx_bytes
528        err    rx_err, or a burst without EOP whose rx_bytes is not 0
575:529           0
=========  =====  ===========================================================

RX FIFO
-------

The FIFO holds 64 words of 576 bits in nine fakeregfile_64x64 macros, each holding 64 bits of
the word, written on rx_clk and read on clk_core. The write and read pointers are 7 bits, six of
address and one of wrap, and each side keeps a Gray copy in a flop. The Gray copy is what
crosses to the other side through a two-flop synchronizer, so the other side sees at most one
bit change per edge of the pointer's own clock.

The core side reads a word on every cycle in which its read pointer differs from the
synchronized write pointer. There is no back-pressure on the RX bus, because clk_core is faster
than rx_clk and the reassembly takes one word per cycle. The one exception is a burst that waits
for the lines of a discarded packet (Buffer manager, section Reassembly). The reassembly
then raises ``replay`` in stage 1, and the read and data pointers go back to the kept pointer,
which is the word in stage 1. The words in the read pipeline are dropped and read again. The
kept pointer advances only when stage 1 takes a word without ``replay``, and its Gray copy is
the one that the rx side sees, so a slot is written again only after its word has been taken.
``room`` is 1 while the core sees fewer than 48 words between the synchronized write pointer and
the kept pointer, and ``drained`` while it sees 4 or fewer. A wait starts only while ``room``
is 1, and every channel is stopped from its first cycle until ``drained`` (Buffer manager,
section Reassembly), so an RX layer that obeys XOFF fills the FIFO only with the bursts that it
sends within its reaction time. Macro 8 holds the sideband (bits 575:512) and is read
first. Its output is registered in ``read_sideband`` in the cycle after the read, because the
macro does not hold it any longer. The eight data macros are read two cycles after it, at the
edge that ends the cycle of ``read_valid``, from a data pointer of their own. Their output is
not registered here. It goes straight to the reassembly's line-buffer write register
(``write_data``), which loads it at the next edge, so ``read_data`` is valid in the cycle after
``read_valid`` only.

===========================  ==================================================================
Edge                         Event
===========================  ==================================================================
rx edge 0                    The burst is taken into the port registers.
rx edge 1                    The word is written, and the write pointer and its Gray copy advance.
core edges 1 and 2           The Gray write pointer passes the synchronizer.
core edge 3                  The sideband macro is read, the read pointer advances, read_pending
                             is set.
core edge 4                  read_sideband and read_valid are loaded. The reassembly takes the
                             sideband.
core edge 5                  The data macros are read and the data pointer advances.
core edge 6                  The reassembly loads ``write_data`` from the data macros, and the
                             kept pointer advances unless the burst waits.
===========================  ==================================================================

The read_sideband register sits behind a clock gate enabled by read_pending, which is decided a
cycle earlier. Outside a wait the FIFO holds only the words in flight, because the core drains it
faster than the RX bus fills it. After a wait it drains by about one word in 18 core cycles at a
full RX bus.

The path from a data macro to ``write_data`` is therefore a macro read to the next flop in the
budgets of the plan, and the wire from the FIFO columns at the west edge to the register must fit
in what the macro access leaves of the cycle.

``empty`` is 1 when no word is stored as seen by the core, none is being read and read_valid is
0. After an rx reset it also waits until rx_reset_in_core has been 1 for 7 core edges. A write
can still happen at the first rx edge of the reset, about 1.2 ns after the reset is seen by the
core, and the synchronizer needs up to three more core edges to show it, 4.5 ns in all. Seven
edges give at least 6.7 ns, so the reassembly never takes the FIFO as drained while a word is
still on its way.

Reset handshakes
----------------

Both resets are asserted asynchronously in both domains by iarb_reset_sync, and each is
released two edges after its pin rises in each domain. The rx side writes only while
``accepting``, a flop that is 0 during either reset and rises only when both handshakes below
are complete:

``accepting = not cleared and running_in_rx and clean_low_seen and clean_in_rx``

==================  =========  =============================================================
Flop                Domain     Meaning
==================  =========  =============================================================
cleared             rx_clk     Set while core_reset_in_rx, cleared when running_in_rx is 1
running             clk_core   Cleared by core_reset, set when cleared_in_core is 1
clean_low_seen      rx_clk     Cleared on the first rx edge of an rx reset, set while
                               clean_in_rx is 0
accepting           rx_clk     Cleared by either reset, then the expression above
rx_reset_age        clk_core   Counts core edges of rx_reset_in_core up to 7
==================  =========  =============================================================

running_in_rx, clean_in_rx and cleared_in_core are the outputs of two-flop synchronizers.

Core reset alone
~~~~~~~~~~~~~~~~

#. core_rst_n falls. core_reset and core_reset_in_rx rise at once.
#. At the next rx edge ``accepting`` falls, the write pointer and its Gray copy clear, and
   ``cleared`` is set. A write at that same edge still lands in the old pointer's slot, which
   nobody reads again. At the next core edge ``running``, the read pointer and the read
   pipeline clear.
#. core_rst_n rises. The core leaves reset two core edges later, the rx side two rx edges later.
   Because the reset lasts at least four cycles of both clocks, running_in_rx is 0 by then and
   the write pointer seen by the core has been 0 for several edges.
#. The core sees ``cleared`` through its synchronizer and sets ``running``. Both pointers are 0,
   so it reads only words written from now on.
#. The rx side sees ``running`` and clears ``cleared``. One rx edge later ``accepting`` rises,
   provided that core_clean is back at 1, which the reassembly drives one cycle after its reset.

Every word that was in the FIFO is lost, as the specification states. A port burst that
arrives in the first cycle with ``accepting`` at 1 is written like any other.

RX reset alone
~~~~~~~~~~~~~~

#. rx_rst_n falls. rx_reset and rx_reset_in_core rise at once.
#. At the next rx edge ``accepting`` falls, the port registers clear and ``clean_low_seen``
   clears. The write pointer keeps its value, so the core never sees it jump and reads every
   word that was written.
#. The reassembly sees rx_reset_in_core, drops core_clean and keeps reading. Once ``empty`` is 1
   it closes every open packet as discarded. It raises core_clean when that is done and
   rx_reset_in_core is 0 again.
#. While the rx reset is held, the low core_clean reaches the rx side and sets
   ``clean_low_seen``. core_clean falls at the first core edge of the reset and crosses in at
   most 4.6 ns, and the rx side stays in reset for at least 5.9 ns.
#. After the rx reset ends, ``accepting`` rises one rx edge after clean_in_rx is 1.

``clean_low_seen`` keeps a 1 that was already in the synchronizer before the reset from being
taken as the end of the discard. It is cleared only on the first edge of the reset, not for the
whole reset. A reassembly that is already clean when the rx reset ends raises core_clean within
three core edges, and that 1 can reach the rx side before the rx side leaves reset. The low
phase must therefore be caught while the reset is still held.

Resets together
~~~~~~~~~~~~~~~

At power-up both resets are low together. ``cleared`` is set, both pointers are 0, and
``clean_low_seen`` is set by the core_clean of 0 that the reassembly drives in reset. The rx side
accepts once ``running`` and core_clean are both 1. A core reset that begins during an rx reset,
or the reverse, ends the same way, because each rule above only waits for its own condition.

XOFF
----

iarb_xoff turns the lines held in closed packets of each channel into the stop flags of the XOFF
calendar. It does not keep the occupancy itself. Each channel holds its threshold and an excess
of 10 bits,

``excess = occupancy + 256 - XOFF_THRESHOLD``

which runs from 1 to 768. The excess is 256 or more exactly when the occupancy has reached the
threshold, so the threshold rule of a channel is the OR of excess bits 9 and 8, and no channel
needs a comparator. A total over all channels is kept in one counter. The excess, the thresholds
and the flags are flops.

Three ports change the excess. Each one selects the old excess of its channel, adds its change
and writes the result:

=======  ============================  ==========================================
Port     Request                       Change of the excess
=======  ============================  ==========================================
enqueue  enqueue_valid                 plus enqueue_lines
free     free_valid                    minus 1
adjust   write of XOFF_THRESHOLD[c]    plus the old threshold, minus the new one
=======  ============================  ==========================================

=========  ================================================================================
Edge       Event
=========  ================================================================================
t          The enqueue, the free and a threshold write on the configuration bus are
           registered, each with its decoded channel and that channel's old excess. A
           threshold write also registers the old and new threshold.
t+1        Each port writes the new excess of its channel, and a threshold write writes the
           threshold.
t+2        Every flag is computed from excess bits 9 and 8, RESERVE, free_lines,
           open_channels and the reassembly's wait_stop, and registered.
rx +2      The flag passes its own two-flop synchronizer into rx_clk.
rx +1..16  The flag leaves in xoff_word when its slot comes.
=========  ================================================================================

Requests that arrive in one cycle are applied together at edge t+1. Requests for different
channels use their own ports. Requests for one channel are summed into one port, so that no
channel is written by two ports:

=================================  =========================================================
Requests for one channel           Port that writes it
=================================  =========================================================
enqueue and free                   enqueue, with enqueue_lines minus 1
enqueue and threshold write        enqueue, with the threshold change added
free and threshold write           free, with the threshold change added
all three                          enqueue, with all three changes
=================================  =========================================================

Each request selects the old excess of its channel in its own cycle, before edge t. When a port
writes that channel at edge t, the request takes the port's new excess instead of the flops, so
the registered value is always what edge t leaves in the excess. The cycle after edge t then
holds only the add and the per-channel select, and the 256-to-1 selection stays out of the path
into the excess flops. No two ports write one channel, so at most one port is passed on.
Threshold writes in consecutive cycles each move the excess by their own change, in order.

A threshold is read back from its own flops and never from the excess. A threshold write waits
in the adjust registers until edge t+1, so a read or a threshold write of the same channel in
the cycle after it takes the waiting value.

Each channel's excess and threshold sit behind a clock gate of their own, enabled by a port or a
threshold write of that channel. All 512 of these gates sit behind one state gate, whose enable
is a flop set at edge t by any request, so without traffic nothing below the state gate is
clocked. The excess flops take the OR of the three port results, each masked by its port's
channel select, and the threshold flops take the new threshold directly. A core reset opens
every gate and drives the reset values (an excess of 192 and a threshold of 64) through the
enqueue port and the threshold path, so the flops need no reset logic of their own. The free
and adjust ports are idle from the second reset edge on, because their registers reset at the
first, and a reset lasts at least two edges.

=====================  =====================  ==========================  ========================
Gate                   Registers              Enable                      Opens for
=====================  =====================  ==========================  ========================
``u_state_gate``       the 512 gates below    ``state_open``, a flop      edge t+1 of any request,
                                                                          every reset edge
``u_excess_gate``      excess of channel c    port select of c, or reset  edge t+1 of a port
(256)                                                                     writing c
``u_threshold_gate``   threshold of           threshold write of c, or    edge t+1 of a threshold
(256)                  channel c              reset                       write of c
=====================  =====================  ==========================  ========================

The per-channel enables come from registered one-hot channel selects, 16 rows and 16 columns
per port, so each is two gates deep. The event registers, the registered old excess, the 256
flags, their 512 synchronizer flops and the calendar stay on the ungated clocks.

A channel's flag is 1 when any of these holds:

====================================================  =========================================
Condition                                             Channels
====================================================  =========================================
excess reaches 256 (count reaches XOFF_THRESHOLD)     that channel
free_lines below RESERVE and some closed line held    every channel
free_lines below RESERVE and no closed line held      channels without an open packet
accepting is 0                                        every channel
the reassembly's wait_stop is 1                       every channel
====================================================  =========================================

"Some closed line held" means that the total count is not 0. It covers discarded packets too,
because their lines are freed only by the walk. The accepting rule is applied in rx_clk after the
synchronizers, so the calendar shows every channel stopped from the first rx edge of either
reset until both handshakes are done. xoff_word resets to all ones and xoff_slot to 0.

The calendar is a 4-bit slot counter in rx_clk. On every edge xoff_slot takes the counter and
xoff_word takes the 16 synchronized flags of channels 16 x slot to 16 x slot + 15. The selection
is driven with the slot only while some synchronized flag is 1. Otherwise it is held at slot 0,
which reads 0 like every other slot then, so the selection and its select buffers stand still
without traffic. xoff_word is the same either way.

====================  ======  ======  ========  ======================================
Register              Access  Bits    Reset     Meaning
====================  ======  ======  ========  ======================================
XOFF_THRESHOLD[c]     RW      8       64        address 0x0100 + c
RESERVE               RW      9       128       address 0x0200
====================  ======  ======  ========  ======================================

A read is answered on cfg_read_data in the cycle after cfg_read, and cfg_read_data is 0 in every
other cycle and for every other address. A threshold write is read back by the next command. It
reaches the flag at edge t+2, like an enqueue or a free in the same cycle.

Besides the checks listed under Assertions, no_excess_wrap checks in simulation that no free
finds an excess below 2, the least that a channel holding a line can have, and
old_excess_current checks that each port's registered old excess and old threshold equal the
flops of its channel in the cycle of its write.

Size and the choices behind it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mapped alone to the LVT cells at SS, with the delay target of the synthesis script, the unit
takes about 18,500 cells. Keeping counts and comparing each one with its threshold in every cycle
takes about 23,800. The state alone needs about 6,900, whatever logic updates it:

==================================================  ===========
Part                                                Cells
==================================================  ===========
Thresholds (256 x 8 flops)                          2,048
Excess (256 x 10 flops)                             2,560
Flags and their synchronizers (256 + 512 flops)     768
Clock gates (two per channel and the state gate)    513
Threshold read-back (256-to-1 selection of 8 bits)  about 1,000
==================================================  ===========

Each port that can read and write the excess of any channel adds about 2,300 cells: the
selection, its decoder and its share of the AO222 in front of every excess flop. The choices
follow from these figures:

* The excess replaces counts and comparators. It removes the 256 comparators, about 4,600
  cells, and costs the adjust port, about 2,300, because a threshold write now moves the excess.
* There are three ports. An enqueue and a free can reach different channels on every cycle
  (single-line packets spread over many channels), so one port cannot keep up, and a threshold
  write can meet both. A write that waited for an idle port could wait without bound, because the
  issue engine frees the lines of discarded packets at one per cycle even while a configuration
  packet runs, and the reassembly enqueues on every cycle for as long as its sweep or a FIFO
  backlog lasts.
* Each channel keeps its own clock gates. A gate costs one cell per channel, and a hold
  multiplexer would cost one cell per flop.
* The threshold rule is not evaluated 16 channels per cycle. Reading the counts and thresholds of
  one calendar slot takes sixteen 16-to-1 selections of 18 bits, about as much as a port. The two
  count ports would stay, and every flag would lag by up to 16 more cycles.
* Every flag keeps its own synchronizer. A handshake that moved one slot's 16 flags into rx_clk
  would replace the 512 synchronizer flops with fewer than 100 cells, but the core could then
  change a slot's flags only while the rx side is not about to read them. The rx slot reaches the
  core through a synchronizer of its own, so each slot would be frozen for about five rx cycles
  before its read, and the RX layer would see flags two to four cycles older than it does now.
  That uses up the three lines of slack between the 125-line XOFF loop and the default RESERVE
  of 128 in the interface specification.

Configuration
-------------

iarb_config takes one line of a channel-255 packet at a time. The line waits in skid entry 0 of
the NPU output, and the unit reads its commands from there and writes each read result into
that entry, so it keeps no copy of the line. line_ready is 1 while the unit is idle. The
commands of the line are the whole 8-byte groups inside line_bytes, at most 8, and none when
line_bad is 1. They run in order, one per cycle, and each becomes a one-cycle strobe
on the configuration bus. Operations other than write (1) and read (2) send no strobe but still
take their cycle.

======  ======================================================================
Edge    Event
======  ======================================================================
0       The command count and index 0 are loaded.
k+1     The strobe of command k is loaded onto the bus.
k+2     The owning unit samples the strobe, applies a write or registers its
        answer to a read.
k+3     The OR of the three answers (``result_data``, with ``result_valid``
        and ``result_index``) is written into the data field of command k in
        skid entry 0.
n+3     After the last command n, reply_valid rises for one cycle.
======  ======================================================================

A line without a whole command passes one empty slot, so its reply comes three edges after it is
taken. A line of eight commands is answered ten edges after it is taken.

A write strobe in cycle k is applied by its unit at the end of cycle k. A read strobe of the same
register in cycle k+1 therefore sees the new value, so commands of one packet act in order. A
read followed by a write of the same register returns the old value. While a reply is awaited
the issue engine reads no other line, so skid entry 0 takes no arriving word, and every bit of
the line other than the read results stays as it came.

Assertions
----------

=====================  ===============  ==================================================
Assertion              Unit             Rule
=====================  ===============  ==================================================
no_write_when_full     iarb_rx_fifo     No write with 64 words stored as seen by rx_clk
no_read_when_empty     iarb_rx_fifo     No read when the pointers are equal
no_read_past_write     iarb_rx_fifo     The core never sees more than 64 words stored
no_free_below_zero     iarb_xoff        No line free of a channel whose count is 0
no_count_above_buffer  iarb_xoff        No count above 512 lines
one_answer             iarb_config      At most one unit answers a configuration read
=====================  ===============  ==================================================

The full check reads a synchronized Gray copy of the data pointer in rx_clk, because a slot is
free only once its data macros are read. Nothing else uses that copy, so synthesis removes it.

Wrappers
--------

=================  =================================  ==========================================
Wrapper            Cell                               Notes
=================  =================================  ==========================================
iarb_sram_sp       fakeram7_256x256, fakeram7_256x32  Chosen by WORDS and BITS
iarb_regfile_2c    fakeregfile_64x64, _128x64         Chosen by WORDS and BITS, write mask all 1
iarb_clock_gate    ICGx1_ASAP7_75t_R                  test_enable drives SE
iarb_clock_mux     one multiplexer                    test_mode is static in every mode
iarb_sync          two flops per bit                  No reset, the first stage drives only the
                                                      second
iarb_reset_sync    two DFFASRHQNx1 flops              Asserts asynchronously, releases after two
                                                      edges
=================  =================================  ==========================================

Size
----

The cell counts below come from Yosys, with the macros and the clock gate as black boxes.
The ASAP7 count maps each unit alone to the RVT cells at SS and is an estimate.

=============  =============  ===========  ==========================================
Unit           Generic cells  ASAP7 cells  Largest part
=============  =============  ===========  ==========================================
iarb_rx_input  540            1,597        512-bit port data register
iarb_rx_fifo   221            335          64-bit sideband read register, pointers
iarb_xoff      43,144         19,514       three update ports, thresholds and excess
iarb_config    925            585          command select from skid entry 0
=============  =============  ===========  ==========================================

iarb_xoff holds 4,608 flops of excess and thresholds, 256 flags and 512 synchronizer flops. Its
logic is mostly the three update ports, each a selection of one channel's old value and a write
select, and the threshold read-back.
