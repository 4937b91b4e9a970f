Design review
=============

Findings R1 to R11 are those of the design review of the plan, which read the requirements and the plan before design
work. A second reading of the plan against the requirements added cases S1 to S3, and a review of the bench after the first
full sign-off run added F1 and F2, which are gaps in the tests rather than faults of the design. F3 came from the first
four-state simulation of the routed netlist. G1 and G2 come from the review of the plan for the memory clock gates of
release 1.1, and G3 and G4 from the review of its RTL plan in the specification, section Memory clock gating, before the
RTL was written. Each row gives the failing case, the fix that the
specification now carries, and the bench run or flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Classification by the degree of the truncated locator. Thirty errors at indices 0 to 29 with S_1 to S_29 zero give
       L = 1 and no roots. The same word plus 14 more errors gives L = 15 with a degree-14 locator and 14 roots. S_0 to S_28
       zero with S_29 nonzero gives L = 30. All three were called miscorrected.
     - serious
     - The solver hands over L in full (0 to 30). A codeword is miscorrected only when N > 15, L <= 15 and the root count
       equals L.
     - Cases A, B and C written by the model into tests/cases, run ``test=directed``
   * - R2
     - With every codeword failing, a kept capture region is evicted about 510 cycles after it was kept, while reading it
       takes about 60 AXI reads, so a burst of failures can never be read whole.
     - serious
     - ``CAPTURE_HOLD`` stops eviction. New codewords then take only free regions, and a failed codeword without a region
       counts in ``MISSED_CAPTURES``.
     - ``test=capture``
   * - R3
     - A count read waits behind saturated records. A core reset clears the core's request and the port waits forever, or an
       AXI reset leaves the core holding a request whose answer is returned for the next read.
     - serious
     - The AXI side owns each core access with a toggle tag and a time-out of 128 ``axi_clk`` cycles, and answers SLVERR when
       ``rst_n`` arrives. The core drops a pending request when it sees the AXI reset.
     - ``test=reset_core``, ``test=reset_axi``, ``test=collide``
   * - R4
     - ``rst_n`` in the middle of a histogram clear leaves the rest of the memory uncleared with the status idle, and a clear
       written during ``rst_n`` is acknowledged and lost.
     - serious
     - A clear request stays set until the core reports the walk done, and a cut walk restarts. Writes to ``CLEAR`` are held
       off while ``rst_n`` is low.
     - ``test=reset_core``
   * - R5
     - ``rst_n`` ends in the middle of a codeword. The fragment is decoded with too few errors and enters the statistics.
     - serious
     - After ``rst_n`` the intake discards records up to and including the first end mark, gives no outcome and counts a lost
       codeword.
     - ``test=reset_core``
   * - R6
     - A 64-bit bin read as two halves across a carry out of the low half is 2^32 wrong. Capture words straddle halves the
       same way.
     - serious
     - A low-half read latches the whole value, and the high-half read returns the latched half.
     - ``test=collide``
   * - R7
     - With the ``axi_clk`` gate as a sink of the core tree, the divided clock arrives about 115 ps late, over its insertion
       limit, and every crossing needs about 75 ps of hold padding.
     - serious
     - The gate is fed from a trunk tap ahead of the core tree, and its tree is balanced to within 20 ps of the ``clk``
       sinks.
     - ``make check-clocks`` on the routed database at every corner: ``axi_clk`` mean insertion 272.9 ps against 264.9 ps
       for ``clk``, skew of both clocks 37.1 ps at the slow corner (third sign-off run in runs/)
   * - R8
     - Fifteen errors plus one record with a zero pattern give N = 16 while the syndromes describe 15 errors, so the
       codeword is called miscorrected.
     - minor
     - The intake drops zero patterns and counts them. A repeated index is outside the input contract and is counted as given.
     - ``test=directed``
   * - R9
     - A codeword that ends on the third record of a word, with one more record in the end-mark cycle, writes two capture
       words in consecutive cycles. An arbiter with fixed one-in-three slots would drop the second.
     - minor
     - Up to two capture writes in a row at a codeword end. AXI reads wait on busy cycles.
     - ``test=collide``
   * - R10
     - The kit update adds capacitance to clock nets too. Insertion grows by about 10 ps and clock-pin slew by about 4 ps,
       so an original closed just inside those limits fails them after the update.
     - minor
     - The first routed database is timed on the generated updated kit, and the original closes with the margins that this
       shows.
     - Updated-kit timing of the first, second and third routed databases (runs/): setup fell by about 13 ps at the slow
       corner, insertion rose by about 3 ps and clock-pin slew by 3 ps; the flow keeps 15% slew margin since
   * - R11
     - The cell estimate read as 46k logic cells plus 5k flip-flops, leaving no room to raise P.
     - minor
     - The estimate includes the flip-flops. 50,000 is the first-synthesis count, and later buffers come on top.
     - Cell count of the first synthesis and the chosen P, recorded in runs/
   * - S1
     - The configuration lives in the AXI domain, which ``s_axi_aresetn`` resets, yet the engine must keep its configuration
       through an AXI reset. Resetting it drops the hold bit and changes the interval length in mid-run. Leaving it out of
       every reset leaves it random at power-up, since ``rst_n`` alone must not touch it either.
     - serious
     - Configuration and clear requests reset only when both resets are low at one ``axi_clk`` edge, and keep their values
       through either reset alone. Power-up asserts both.
     - ``test=reset_axi``, ``test=reset_min``
   * - S2
     - At 400G a codeword can carry 85 records on one slot, 29 capture words, while a region has 16. Record 49 wraps over the
       codeword's first records or runs into the next region.
     - serious
     - A slot stores at most 48 records of a codeword and marks the slot truncated in the directory. The directory's count
       covers all records.
     - ``test=capture``
   * - S3
     - The four counts of an interval entry take four reads. An interval end between them mixes counts of two intervals 256
       apart, with every read OKAY.
     - serious
     - The interval entry is a 128-bit wide value. Reading its first word latches all four counts, and the other words
       return the latch.
     - ``test=collide``
   * - F1
     - The histogram read latch's high half was never nonzero in the bench, so the test of finding R6 could not see a latch
       that drops or mixes the high half.
     - minor
     - No design change. The memory models take a preload file, the bench's model takes the same file, and a bin carries
       from its low into its high half between the two half reads.
     - ``test=preload``
   * - F2
     - A count-read fault (bit 19 of the slot A count) was caught only because mutant runs start the memories at all ones,
       since a count reaches bit 19 after 524,288 increments.
     - minor
     - No design change. Preloaded counts cross bits 19 and 20 on both slots and are read back exactly from the defined
       preload.
     - ``test=preload``
   * - F3
     - In the routed netlists 12 of the 16 ``scan_out`` bits stay unknown after both resets in functional mode, because
       the scan chains end on datapath flops that have no reset (for example the solver's ``window`` and ``locator``).
       The RTL ties ``scan_out`` low and does not show it.
     - minor
     - No design change. The interface specification already leaves ``scan_out`` unspecified in functional mode. The
       netlist check reports its unknown bits and does not count them, and the chip must not use ``scan_out`` outside
       shift mode.
     - ``make xprop-netlist`` on both levels
   * - G1
     - The ICGx2 of the ``axi_clk`` gate into a 25 fF macro clock pin gives about 188 ps of slew at SS and 80 ps at FF,
       against 60 ps, and about 26 ps more delay than the BUFx16f macro clock buffer at FF, so the macro inputs, which need
       50 ps of hold, would miss hold by about 20 ps. The flow bars every clock gate from resizing.
     - serious
     - The clock-gate wrapper takes the size as a parameter. A memory gate is an ICGx8DC in LVT, about 42 ps of slew at SS
       into the pin, placed where the macro clock buffer stood and fed from the same point of the tree.
     - Memory clock-pin slew and hold into the macros at SS, TT and FF on the routed database, on both kits
       (runs/release_1_1.rst)
   * - G2
     - The plan took the count memories as active one cycle in ten. The workload set has 16 to 84 errored symbols a
       codeword, so each 128x64 count memory reads and writes in about 29% of cycles and the capture memories write in
       21%: 2.9 active pin-cycles a cycle, 6.5 mW for the gated pins and about 56 mW for the block.
     - minor
     - Rates and the expected figure replaced by those of the workload set. The 60 mW limit stands.
     - Sign-off power of both levels with each memory's clock-pin share (runs/release_1_1.rst)
   * - G3
     - The hold-open flops and their OR gates change no memory access, since a macro acts only on an edge with its enable
       high. Synthesis merges the ten flops into one. Mutants that hold a gate open more often give the clocking of
       release 1.0, which no run at the ports can tell apart.
     - minor
     - No change. The gates stay open through a core reset as the plan states, because the memory models of the bench
       count the edges of the power-up reset for their preload. Such survivors are argued in the bench notes.
     - Synthesis summary (one merged flop, 17 clock gates); ``test=preload`` on RTL and both netlists; mutants
   * - G4
     - The gate is 2.8 ps slower than the BUFx16f at SS and 1 ps faster at FF into one pin, and a register file's pins
       arrive about 6 ps earlier than with the shared buffer. The gate's clock pin is 5.8 fF against 2.3 fF, and four gates
       could share one feeding net across a channel, slowing its flops by about 4 ps at FF against a hold margin of about
       6 ps. The gate's enable setup is 85 ps at SS, not 60.
     - minor
     - Figures corrected in the specification. Each memory's gates hang on a BUFx16f of their own, fed in parallel with
       the tree buffer of the nearest leaf, so no net of the register tree takes a gate, and the clock tree stage reports
       each gate's feeding net, its load and slew.
     - ``cts_memory_gates.txt`` of the clock tree stage, ``make check-clocks`` at SS, TT and FF, and hold at FF
       (runs/release_1_1.rst)
