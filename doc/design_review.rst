Design review
=============

Findings R1 to R11 are those of the design review of the plan, which read the requirements and the plan before design
work. A second reading of the plan against the requirements added cases S1 to S3, and a review of the bench after the
first full sign-off run added F1 and F2, which are gaps in the tests rather than faults of the design. F3 came from the
first four-state simulation of the routed netlist. G1 and G2 come from the review of the plan for the memory clock gates
of release 1.1, and G3 and G4 from the review of its RTL plan in the specification, section Memory clock gating, before
the RTL was written. M1 to M6 come from the review of the plan for the spare cells and the metal-only revision B of
release 1.2, and N1 to N11 from a review of its implementation (the RTL changes, the spare and revision B scripts and
their checks). P1 to P6 come from the review of the plan for the register clock gates of release 1.2 (specification,
section Register clock gating), read against the RTL of release 1.2 before the gates and the first tree script. Each row gives the failing case, the fix that the specification now carries, and the bench run or flow
run that covers it. Bench runs are named by their plusargs.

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
   * - M1
     - Spare flops with their clock pin tied low are registers that no clock reaches. The timing check on constraints
       reports each of them at every level, and the placement flow's own constraint check stops. A tied clock pin
       joined to an ``axi_clk`` leaf in metal later reroutes the leaf and moves the arrival at its other sinks, with
       6.1 ps of hold slack at FF on the updated kit and no hold buffer allowed.
     - serious
     - Only D, SI and SE are tied low. Each spare flop's clock pin joins ``axi_clk`` beside the register file and
       ``clk`` elsewhere before the tree is built, so the tree, hold repair and sign-off include it and revision B
       changes data nets only.
     - ``check_setup`` of the spares stage; the timing check on constraints and hold at FF in ``make signoff`` on every
       level; the frozen clock tree of ``fse_revb`` (``make signoff-revb``); all passed in the release run of 1.2
       (runs/release_1_2.rst)
   * - M2
     - The class register is the ``out_class`` register and feeds the event counters, the interval counts and the
       capture directory. A class 3 formed where the class is computed is missing from ``MISCORRECTED`` and from the
       interval's miscorrected count while its lost frames still count, and keeps its capture region as
       uncorrectable. A registered class 3 in the RTL with an OR after the register in the layout fails equivalence.
     - serious
     - The registers and every statistic keep class 1. The port's bit 1 is the class register's bit 1 OR
       (``UNDETECTED_CLASS`` AND the register's bit 0 AND every ``out_corrected`` bit zero), and the revision B RTL
       takes exactly this form.
     - ``+test=undetected``, which reads ``MISCORRECTED``, the interval counts and the directory after each pass;
       equivalence of ``fse_revb`` (``make signoff-revb``); both passed in the release run of 1.2
       (runs/release_1_2.rst)
   * - M3
     - ``UNDETECTED_CLASS`` on a plain DFFHQNx1 spare is a functional flop outside every chain. In shift mode
       ``scan_en`` opens the ``axi_clk`` gate, so the flop is clocked in every shift cycle and ends each load at an
       arbitrary value. The detector, the port OR and the ``CONTROL`` gates cannot be tested by scan, and the scan check
       counts the flop without failing.
     - serious
     - Spare flops are SDFHx1, the flow's scan flop, with SI and SE tied low. Revision B stitches the used flop in
       metal into the nearest ``axi_clk`` link of a shortest chain. The scan flush fails on a flop off every chain that
       is not an unused spare.
     - Scan flush of the ``fse_revb`` netlist with its own chain lengths (``make signoff-revb``); the scan flush on
       ``tests/cases/bad/scan_off_chain.py`` (``make check-bad-inputs``); both in the release run of 1.2
       (runs/release_1_2.rst)
   * - M4
     - The change needs about twenty cells, not a dozen: decode, hold, reset and read-back for the bit, the zero test
       and the OR, and two or three buffers on a run of 100 to 150 um from the register file to the outcome registers.
     - minor
     - Groups of 13 cells on a 20 um grid, and at least two groups within 15 um of the register file, the outcome
       registers and the event and interval counters.
     - ``make spare-report``, which fails on a unit with fewer than two groups within 15 um, on every level of the
       release run of 1.2 (runs/release_1_2.rst), where revision B used 13 cells
   * - M5
     - The four-state RTL check loads only the kit's sequential models, so the tie cells of the revision module do not
       compile.
     - minor
     - The check finds every kit cell that the RTL instantiates and simulates it with its kit model, and fails on a
       cell without one.
     - ``make xprop`` on the revision A RTL, in the release run of 1.2 (runs/release_1_2.rst)
   * - M6
     - Record index i stands for X = alpha^(543 - i). A case that puts the coefficient of x^p at index p gives nonzero
       syndromes and no class 3, and still passes against the model.
     - minor
     - The coefficient of x^p goes to index 543 - p. The model checks that every syndrome of the case is zero and that
       the mirrored placement is not, and the run fails unless a class 3 outcome leaves with the bit set.
     - ``+test=undetected`` on the revision B RTL and netlist (``make signoff-revb``; bench 15 of 15 and gatesim 24 of
       24 in the release run of 1.2, runs/release_1_2.rst)
   * - N1
     - Spare flops marked do-not-touch at placement stop the clock tree stage, because OpenROAD refuses pin changes on a
       do-not-touch instance (ODB-0369, ODB-0370) and the tree stage reconnects every register clock pin.
     - serious
     - Spare flops are FIRM from the spares stage and take do-not-touch at the end of the clock tree stage. Gates, ties
       and tie nets are do-not-touch from the spares stage.
     - ``make spare-report``, which fails on a spare that is not FIRM and do-not-touch, seen failing on the spares
       stage's database, where the flops are not yet do-not-touch
   * - N2
     - The revision B script edits spare cells, ties and tie nets, which are all do-not-touch.
     - serious
     - ``flow/revb.tcl`` clears the flag on exactly the objects that it edits and sets it again before it writes.
     - ``make spare-report`` on the ``fse_revb`` database (``make signoff-revb``)
   * - N3
     - The scan order was cut with the longer chains last, so chain 15, which holds the ``axi_clk`` flops, was always
       a longest chain, and one more flop there would break the balance of one flop.
     - serious
     - The longer chains come first. Chain 15 is a short chain (367 flops against 368), and revision B adds its flop
       there.
     - ``scan_chains.txt`` of the placed base; scan flush of the ``fse_revb`` netlist (``make signoff-revb``)
   * - N4
     - A flop stitched into a chain in metal needs its SE on a scan-enable net too, and its new SI links get no hold
       buffer.
     - serious
     - The flop takes SE from the scan-enable net of its successor and goes between two ``axi_clk`` flops whose link
       has no hold buffer, the pair nearest the flop.
     - Hold in shift mode at FF on the updated kit and the scan flush of ``fse_revb`` (``make signoff-revb``)
   * - N5
     - The read-back of ``CONTROL`` bit 1 has no net to join in the synthesized read multiplexer, because the mapper
       merges a constant 0 away.
     - serious
     - Revision A's ``CONTROL`` bit 1 reads a kept TIELOx1 (``u_control_tie``) beside the revision ties, and revision
       B gives the loads of its net to the new bit. Revision A keeps its function at every port.
     - ``ID`` and ``CONTROL`` reads of the bench on revision A; equivalence of ``fse_revb`` (``make signoff-revb``)
   * - N6
     - The revision B script must map the write logic cell by cell and find the existing nets without relying on names
       that synthesis and repair may change.
     - minor
     - ``flow/revb.tcl`` finds the write term of either polarity, the configuration reset and the data bit from the OA21
       and AOI21 next-state cells of ``cfg_capture_hold`` and maps the bit onto INVx2, AOI22x1, NOR2x1 with the tie as the
       reset's complement, and AND2x2. It stops when the structure is not found.
     - Equivalence of ``fse_revb`` with the patched RTL synthesized again (``make signoff-revb``)
   * - N7
     - Hold of the new functional paths gets no repair in a metal change.
     - minor
     - The flop is taken from the unused ``axi_clk`` group nearest ``cfg_capture_hold``, and hold at FF in both modes
       on the updated kit is part of the revision's sign-off.
     - Hold at FF in ``func`` and ``shift`` (``make signoff-revb``)
   * - N8
     - Reusing the kit-update ECO's route script places fill again and fails the frozen base layers.
     - minor
     - Revision B has its own route script, ``flow/revb_route.tcl``, with no fill or placement command.
     - The frozen base layers of ``fse_revb`` and the change share with a limit of zero (``make signoff-revb``)
   * - N9
     - The scan flush compares chain lengths with those of the base, which revision B changes by one.
     - minor
     - Revision B writes its own chain lengths, and the scan flush of its netlist takes them.
     - Scan flush of the ``fse_revb`` netlist (``make signoff-revb``)
   * - N10
     - An unused spare recognised by name alone lets a used spare flop off every chain pass the scan check.
     - minor
     - The scan flush sets a flop aside only when it is named ``spare_*``, has D, SI and SE tied low and has no output
       connected.
     - The scan flush on ``tests/cases/bad/scan_off_chain.py`` (``make check-bad-inputs``)
   * - N11
     - Equivalence of a layout with about 100 spare flops that synthesis never saw is untested.
     - minor
     - The sign-off command's equivalence, RTL and structure checks are run early on the spares stage's database.
     - The ``equiv``, ``rtl`` and ``structure`` checks of the sign-off command on the spares stage's database, and
       the same checks in ``make signoff`` on every level
   * - P1
     - Hung on the nets that feed the leaf buffers, the gates' 5.8 fF clock pins load one feeding net with up to 20
       gates (43 to 130 fF); with a BUFx24 driver three such nets stay over 60 ps at SS, and gated areas clock 25 to
       40 ps late.
     - serious
     - The gates come off the clock before the tree, their flops go onto it, and after the tree each gate takes back
       its flops and hangs on the leaf net that clocked most of them; its clock pin replaces theirs. A leaf net whose
       worst clock pin is over 50 ps at SS gets a stronger driver.
     - Second trial's tree (flow estimate at SS: spread 72 ps, no leaf net over 50 ps); the own clock check and the
       sign-off clocks check on every level
   * - P2
     - ``!rst_n`` from the port reaches 78 gate enables, whose setup at SS is 85 to 100 ps against 20 to 30 ps for a
       flop; release 1.2 has only +49.9 ps from ``rst_n`` to a capture directory flop.
     - serious
     - No change to the enables: in the chosen tree a gate is clocked with the leaf net, not a level earlier, and the
       flow times and repairs the gating checks. The rule in the specification now names ``!rst_n`` and its budget.
     - Second trial's tree: worst gate enable path ``rst_n`` to an accumulator gate, +30.9 ps at SS (flow estimate);
       sign-off setup at every corner
   * - P3
     - The power estimate's margin (about 0.5 mW) is smaller than the items that it leaves out (wire to the gates,
       extra drivers).
     - minor
     - The specification gives the figure as a range and an estimate; the run's figure replaces it.
     - Sign-off power over the workload window (``make signoff``)
   * - P4
     - The table's counts disagree: 440 flops per power chain (430 only where synthesis merged stage 0 with a capture
       register), gate totals of 195, 200 and 201, and a set of 1,866 flops that matches no rows.
     - minor
     - Counts corrected: 440 per chain, 201 gates (synthesis summary), 2,006 flops behind gates closed in over 94% of
       cycles.
     - Synthesis summary (``clock_gates``) and the flow's count of register gates in the tree stage's log
   * - P5
     - An idle stage of the power chain took whatever the error bus carried, not a zero term.
     - minor
     - Text corrected.
     - None needed (wording)
   * - P6
     - A leaf buffer whose cluster loses all its flops to gates is left driving nothing.
     - minor
     - The tree stage removes every leaf buffer left without load and logs the count.
     - Tree stage log (13 removed in the second trial)
