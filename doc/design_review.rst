Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each row below is a fault that they showed with a concrete case, the fix that the plan
took, and the bench run, assertion or flow run that covers it. Rows S1 to S6 come from a second
reading of the plan against the requirements. Rows P1 to P4 were found while the design was
built, and got the same treatment because each changed the architecture or one of its rules.
Rows P5 and P6 came from the bench and the first routed flow run, row P7 from the grant
rate of the workload run, and row P8 from the first full sign-off run. Rows P9 to P11 came with
the size cuts of run size-03, after the RTL freeze, because each changes a rule of a unit.
Rows F1 to F5 come from the runs of the first full pass (route-09, route-10, power-01, signoff-03
and size-03), and rows G1 onwards from a review of the redesigned grant loop by a reviewer who had
only the requirements, the scheduler unit page and its RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One eligible channel with 100 single-line packets is granted only every other cycle,
       because stage 2 falls back to an empty runner-up.
     - serious
     - Stage 1 registers the best channel's packet count, and stage 2 offers the same channel
       again, with its updating bit set, when it has two or more packets. The tag update
       forwards the pending tag to a second grant in flight.
     - bench run single_channel (grants_per_kcycle 1000)
   * - R2
     - With flags loaded from the grant register, stage 1 lags two grants and grants a channel
       whose only packet has already gone.
     - serious
     - The flags take a grant on the grant's own edge, so stage 1 misses at most one grant. Both
       minimum levels use 4-input all-pairs nodes and close in one cycle.
     - assertion in iarb_scheduler (no grant without a packet), placed timing at SS
   * - R3
     - Alternating banks by write count puts two interleaved channels wholly in one bank, and the
       writer runs out of lines while a third of the buffer is free.
     - serious
     - A packet starts in the emptier bank and alternates within it. When the bank that a write
       needs is full, the write takes the cycle and the read waits. A line is dropped only when
       both banks are full.
     - bench run banks
   * - R4
     - During a long walk in one bank the late-write queue fills, and each yield of the reader
       costs an NPU word.
     - serious
     - Link entries hold the next two lines, so the walk reads a link RAM on every other line.
       Writes for open packets may wait, and the reader yields only when a queue is nearly
       full.
     - bench runs banks and workload (npu_words_per_kcycle)
   * - R5
     - An enqueue, a grant and a line free in one cycle need three reads and three writes of a
       one-read, one-write scheduler macro.
     - serious
     - Counts, occupancy and weights are flops. The scheduler-state pair holds only head
       descriptors. New heads go to one macro and returned heads to the other, each macro has
       room for every channel, and a flop per channel names the macro with the newest head.
     - bench run workload (grants_per_kcycle); assertion in iarb_scheduler_dequeue (no new and
       returned head of one channel on one edge)
   * - R6
     - A jumbo packet crosses its channel's threshold and is stopped half-way for ever, and an
       abort rule kills interleaved jumbo packets one after another.
     - serious
     - The per-channel threshold counts only lines of closed packets. Below the reserve, channels
       without an open packet stop, and a line that finds no free line discards only its own
       packet.
     - bench run xoff
   * - R7
     - An rx reset alone resets the write pointer under a running core, and a core reset leaves
       stale contexts while XOFF lets the RX layer send.
     - serious
     - Each reset is synchronized into the other domain, the rx reset never clears the write
       pointer, the core reset clears both pointers under a handshake, XOFF is on for every
       channel during either reset, and open flags are resettable flops.
     - bench run resets
   * - R8
     - A packet with rx_err queued behind another leaves without npu_err, because the 32-bit
       descriptor has no room for the flag.
     - serious
     - A per-line flag in flops, indexed by the packet's last line, is set at closure and cleared
       when the line is freed.
     - bench run errors
   * - R9
     - Setting a returning channel's tag to the last grant's tag drops its debt, so a low-weight
       channel takes link rate.
     - serious
     - The tag becomes the later of its own value and the last grant's tag. A sweep moves only
       tags that have fallen behind, so no tag wraps.
     - bench run weights
   * - R10
     - A registered npu_ready either loses a word or halves the rate.
     - serious
     - npu_ready is not registered and drives only the output and skid selects.
     - bench run ready, placed timing of the npu_ready paths
   * - R11
     - One value per scheduled offset misses by 40 ps at FF, because offsets built from cells
       shrink with the corner.
     - moderate
     - The schedule gives each offset at SS and at FF, and each corner is held to its own value.
     - clock report at SS and FF after the clock-tree stage
   * - R12
     - The size check allows 1.5 times ``cells``, and no goal reads insertion delay or the tag
       loop.
     - moderate
     - No change to ``cells``: it is set at twice the estimate as a ceiling, because synthesis
       settings alone move the count by half. Insertion delay and skew are measured by the
       project's clock report, and the tag loop by the bench.
     - clock report, bench run latency (tag_loop_cycles)
   * - R13
     - The latency table leaves out the dequeue stage and a cycle of synchronizer phase.
     - minor
     - The latency table is recomputed at about 18 cycles, within 24.
     - bench run latency (eop_latency_cycles)
   * - S1
     - Channel A is granted twice while channel C streams a 144-line packet. The second dequeue
       reads the old head from the scheduler-state macro, so A1 leaves twice and A2 is lost.
     - serious
     - The dequeue reads the link entry of the granted packet's last line at once and installs it
       as the new head, with forwarding. A queue is empty once all its packets are granted.
     - bench run workload, Murphi model pipeline
   * - S2
     - A head descriptor fills the 32 bits that one 128x64 macro gives each channel, so the
       inverse weight does not fit.
     - serious
     - A head descriptor takes half of a 64-bit word, and each macro has a half for every
       channel. Inverse weights are flops.
     - assertion in iarb_scheduler, bench run weights
   * - S3
     - After an rx reset the core sees the cleared write pointer before the reset and reads a
       burst written 64 words earlier.
     - serious
     - The rx reset never clears the write pointer. The core drains the FIFO, discards the open
       packets and only then lets the rx side accept bursts.
     - bench run resets
   * - S4
     - After 256 single-line packets land in bank 0, reads stay in bank 0 and every write needs
       it, so the output falls to one word in 18 cycles.
     - serious
     - A packet starts in the bank with more free lines and alternates within it.
     - bench run banks
   * - S5
     - Below the reserve, channels with open packets stay on and run the buffer dry, although
       XOFF could have paused them while closed packets drained.
     - serious
     - Below the reserve, every channel stops while a closed packet waits, and open channels
       restart as lines are freed.
     - bench run xoff
   * - S6
     - npu_ready low for two cycles loses a word, because a read already in flight has no place
       to land with one skid entry.
     - serious
     - Three skid entries behind the output register, and reads issued only while the words held
       and the read in flight number three or fewer, so every read in flight has a place to land
       and the bus restarts without a gap. Two entries were tried first and left a one-cycle gap
       on restart.
     - bench run ready
   * - P1
     - Lock-step packets of three lines on many channels put two posts per cycle into the link
       queues while both RAMs drain at exactly that rate, so a queue drifts and overflows, which
       would corrupt a chain.
     - serious
     - A line's link entry lives in the link RAM given by its own low bit, chosen apart from its
       buffer bank, and each line takes the link RAM opposite its channel's last enqueued line.
       Each burst then posts at most one entry into each RAM, and a queue holds at most 19 of its
       20 slots.
     - assertion in iarb_link_queue (no overflow), bench runs workload and banks; the directed
       lock-step test was run during development and is not part of the bench
   * - P2
     - The same cycle brings an enqueue and a grant of one channel, and "the last enqueued packet
       was still ungranted" is read after the grant, so the dequeue reads an entry that was never
       posted.
     - serious
     - The rule reads the count at the start of the cycle.
     - Murphi model pipeline
   * - P3
     - The dequeue hands the head to the issue engine before its read of the last line's entry is
       accepted, so the walk can free that line and the next descriptor is lost.
     - serious
     - The head is handed over only with an accepted read.
     - Murphi model pipeline
   * - P4
     - Chains kept inside one clock domain cannot be balanced within 10%, because rx_clk has 1,087
       scan flops and clk_core 23,694, so one chain of rx_clk stands against fifteen of about
       1,580.
     - moderate
     - Chain 0 holds every rx_clk flop and is filled with the nearest clk_core flops behind a
       lockup latch on the rx_clk side, so all 16 chains have about 1,614 flops (run scan-02).
     - floorplan and scan rule check (scan_balance, scan_domains), scan shift simulation
   * - P5
     - Four bursts in a row that each carry SOP with EOP on a channel whose packet is still open
       fill the enqueue queue, and the one-burst packet of the fourth is dropped. The interface
       specification does not describe this drop.
     - moderate
     - None yet. The drop is listed as open until the specification either allows it or the
       queue is deepened.
     - no bench run covers it yet
   * - P6
     - The clock stage hung three FIFO macros' write clocks on the clock mux's own net. Its
       136 fF gave a 631 ps slew and put 682 ps into the root buffer of rx_clk, so every rx_clk
       register saw its clock about 600 ps late (run route-04).
     - moderate
     - Macro clock pins are hung only on nets that a tree buffer drives (``flow/skew.tcl``,
       commit 5f1b432). In run route-06 rx_clk reaches its latest register 517 ps after the port
       at SS after the clock stage, against 1,082 ps in the final database of run route-05.
     - clock report (insertion_delay), runs clock-02, route-05 and route-06
   * - P7
     - The single-line traffic of the workload run uses only odd channels, so every head write
       lands on scheduler-state macro 1. With its one-entry buffer full, a new head and a returned
       head in one cycle stop the dequeue's link read, and the scheduler grants 940 times per
       1,000 cycles (run grants-01).
     - serious
     - Each writer has a macro of its own with room for every channel, and a flop per channel
       names the macro with the newest head. A grant reads both macros.
     - bench run workload (grants_per_kcycle), Murphi model pipeline
   * - P8
     - The flow's SDC holds scan_en at 0 by case analysis, so repair treats its net as a
       constant. The net of 25,696 scan-enable pins was never buffered (934.6 ns of slew at
       sign-off), and hold in shift mode was never repaired (789 endpoints, -329 ps at SS), in
       run signoff-01.
     - serious
     - The flow's stages take the case analysis off scan_en (``read_flow_sdc``), so that repair
       buffers the net and repairs hold on the scan inputs, and a stage of its own repairs hold
       with the shift SDC, since test_mode selects scan_clk on both trees (commit 5f1b432). Shift
       hold is +18.5 ps at SS and FF after that stage in run route-06, and -15.1 ps at SS (one
       endpoint) on the extracted final database of run route-07, where the flow's final report
       has no scan-enable pin over the slew limit. The stage buffers scan inputs in batches
       since commit 056d6d0 (run hold-01). Sign-off's own figures for both are pending.
     - sign-off electrical (slew) and slack (hold/shift), runs signoff-01, route-06, route-07
       and hold-01
   * - P9
     - The size check failed at 1.6327e5 cells (run signoff-03). A tag block gated 256 tag bits
       with one clock gate, so every tag bit carried a hold path, and the cut that moves the
       weights into the scheduler-state words finds no free bits there since row P7.
     - moderate
     - Each channel's tags have a clock gate of their own, enabled from a flop set one cycle
       ahead, and the weights stay in flops behind one shared 256-to-1 select. The clock tree
       gets 256 more gated branches in the north half, and the Verilator bench runs take 58 s
       against 42 s.
     - bench runs weights, latency and single_channel; sign-off size (1.4314e5, run size-03)
   * - P10
     - With one weight select for the tag update and configuration reads, a configuration read
       of INV_WEIGHT and a head release want the select in the same cycle.
     - minor
     - The dequeue releases no head in a cycle in which a configuration command reads a weight,
       as for a refused link read, so such a read can cost one grant. The interface states it.
     - bench run config (two cycles reach the hold-back); no run checks the tag loop bound
       while a weight is read
   * - P11
     - Reading the rx FIFO's data macros in the same cycle as the sideband, through the FIFO
       read register and the reassembly's stage-1 copy, held 1,024 flops of the 512-bit path.
     - minor
     - The data macros are read two cycles after the sideband from a pointer of their own, and
       their output goes straight to the line-buffer write register. The rx side frees a slot
       only after its data is read. The macro's output and the wire from the west columns must
       meet that register in one cycle.
     - bench runs latency (eop_latency_cycles 18), resets and workload; timing of the path in
       run route-10
   * - F1
     - The grant loop misses SS by 785 ps after placement (run route-10). Stage 2 ran two levels of
       nodes, the per-channel grant decode and the count multiplexer, 45 cells, and stage 1 two
       levels of nodes over the tags, 39 cells.
     - serious
     - The grant is registered before the 256 channels, and stage 1 counts the grant in flight
       from that register. Each group keeps the order of its tag pairs in flops, so stage 1
       compares no tags. Stage 2 compares 18 candidates at once.
     - bench runs single_channel, workload and weights (grants_per_kcycle 1000); the order
       assertion in iarb_scheduler_tags; placement timing of runs sched-01 and sched-02
   * - F2
     - Gates low in the tree leave idle standard-cell power at 54.6% of full load (run power-01),
       because the flow cloned each gate among its registers and 256 per-channel tag gates sat
       at the leaves.
     - serious
     - Gates over whole groups (tags, counts, stage-1 registers, weights, XOFF state, data
       registers) with enables that are flops decided a cycle ahead, and the sweep and the XOFF
       slot select stand still without traffic. The clock stage no longer clones gates to the
       leaves (commit af03e70).
     - power-ratio at placement, 5.9% without trees (run gate-04); 36.5% with trees (run tree-01)
       and 23.8% with six more gates on branch gating (run gating-02); open
   * - F3
     - The size plan was off by three times (about 50,000 cells planned, 165,112 synthesized), and
       cuts were made for the size check (run size-03).
     - moderate
     - The planned size is corrected to about 140,000 cells at TAG_BITS 14. Cuts are kept where
       they serve timing, power or clarity, and the per-channel tag gates of cut C3 gave way to
       group gates.
     - sign-off size; die_area_um2 goal
   * - F4
     - The clock trees miss insertion delay (589 and 435 ps against 350), skew (167 and 198 ps
       against 80) and the scheduled offsets (by up to 86 ps) in run route-09.
     - serious
     - The clock stage builds its own trunk from the south pins to the gates, which stay whole at
       their registers' centre, then leaf clusters, and pads early branches to the latest
       register (commits af03e70 and a09a015). With placement parasitics the latest clk_core
       sink is at 380 ps at SS, skew 36 ps, and every offset but tag_stage_one at FF (16 ps) is
       within 15 ps (run cts-03). The router's detours had stretched branch nets to four times
       their span, 216 ps behind one gate; with less track reserve on M3 to M7 the clock paths
       at global route are as at placement (run grt-03). Insertion delay is still open.
     - clock report on the clock-stage database, runs cts-03 and grt-03
   * - F5
     - Sign-off figures were taken on an unconverged route: run signoff-03 read a GDS whose
       detailed routing stopped after one iteration with 96,258 violations.
     - serious
     - The flow's rule holds: detailed routing starts only with no overflow and timing nearly
       met, and sign-off figures are quoted only from a converged route. The repaired netlist's
       route ends with no violation after nine router passes (run route-15), and sign-off run
       signoff-04 read its GDS: DRC, routing and LVS pass, and setup at SS (-98.4 ps), hold
       (-8.9 ps), slew and IR drop stand open.
     - done for the route; runs route-15 and signoff-04
   * - G1
     - A channel with several packets queued, whose link reads are refused four times (or held
       by weight reads), stops the dequeue for good: a fetched grant waited for any older grant
       of its channel that had another packet, so a grant whose head was already in the macro
       waited for link data that went to another grant.
     - serious
     - The fetched grant waits only when the youngest older grant of its channel still reads
       the next head (commit baf704b). The Head sources table of the scheduler page states
       the rule.
     - bench run dequeue_backlog, whose rounds the config run repeats: it stalls on the dequeue
       of commit baf704b^ (tests/cases, make dequeue-miss) and passes on the fix. None of the
       twelve earlier runs failed on the old dequeue.
   * - G2
     - The redesigned grant loop adds a tag-order matrix of 120 flops per group and registers
       the grant once per channel, so the scheduler grows by about 20,000 cells.
     - moderate
     - The planned size was corrected to about 140,000 cells, and the netlist is held to the
       size limit by the sign-off size check and to the fixed outline by the floorplan stage.
     - sign-off size; floorplan stage (utilization of the fixed core)
   * - G3
     - A channel marked by the sweep while its packet sat in the enqueue register competed once
       more with its replaced tag.
     - moderate
     - The sweep mark leaves out the channel in the enqueue register (commit baf704b).
     - bench runs weights and workload and the order assertion pass on the fix; none was run
       on the RTL before it, so no test is known to fail on the fault
   * - G4
     - The tag clock gates were closed on the first edge of a reset, so the reset value did not
       reach the tags until a later write.
     - serious
     - The tag gate enable includes the reset (commit baf704b).
     - make xstate and bench run resets pass on the fix; neither was run on the RTL
       before it
   * - G5
     - Icarus could not compile the order assertion, so the gate-level and Icarus runs left it
       out.
     - minor
     - The assertion is written per tag pair inside the generate loop (commit baf704b).
     - make xstate, which compiles the RTL with the assertion under Icarus
   * - G6
     - The requirements say that a channel whose tag is still updating wins only if no other
       channel is eligible. An updating channel is itself eligible, so the rule is read as "no
       channel that is not updating".
     - minor
     - Stage 2 marks the runner-up offered again as updating, and the compare ranks any
       eligible channel that is not updating ahead of it. The scheduler page states the rule
       in these terms.
     - bench run single_channel (the channel offered again wins when no other is eligible);
       no bench check sets an updating channel against an eligible one with a larger tag
