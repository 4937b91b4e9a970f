Interface specification
=======================

``fse`` is one statistics engine of the pattern checker. The checker deals it whole RS(544,514) codewords and hands it the
exact symbol errors of each one as records. The engine decodes each codeword as a KP4 decoder would, reports the outcome on
the east edge, and keeps statistics that software reads over a 32-bit AXI4-Lite port. This document states everything that
is visible at the ports and registers. The decoder arithmetic is given in the specification (section Decoder arithmetic).

The document describes revision A. Revision B, a metal-only revision, differs in ``ID``, in ``CONTROL`` bit 1 and in
``out_class`` 3, and each difference is stated where it occurs.

Clocks and resets
-----------------

All logic runs on ``clk`` (830.08 MHz) or on ``axi_clk`` (415.04 MHz), which is ``clk`` gated in alternate cycles inside the
block. Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1204.7 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset
   * - ``aclk_sync``
     - in
     - 1
     - ``clk``
     - High in the core cycle before each rising edge of the fabric's 415.04 MHz clock
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - AXI domain reset
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - Scan chain outputs. Tied low in the RTL. After scan insertion each carries the last flop of its chain, so
       in functional mode its value is unspecified and carries no function.

The divider sets its enable from the value of ``aclk_sync`` sampled at each core edge. When ``aclk_sync`` is sampled high at
core edge k, edge k+1 is blocked and edge k+2 is an ``axi_clk`` rising edge. Without ``aclk_sync`` the divider runs freely at
half the core rate. A change of phase can only delay an ``axi_clk`` edge, so ``axi_clk`` never has a period below two core
cycles. Neither reset stops or moves ``axi_clk``. After power-up, ``aclk_sync`` must be seen high once before the phase of
``axi_clk`` is defined.

Records
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``rec_a_valid``, ``rec_b_valid``
     - 1
     - A record is present on slot A or slot B in this cycle
   * - ``rec_a_index``, ``rec_b_index``
     - 10
     - Symbol index in the codeword, 0 to 543, index 0 sent first
   * - ``rec_a_error``, ``rec_b_error``
     - 10
     - Error pattern of the symbol
   * - ``rec_cw_end``
     - 1
     - The codeword ends in this cycle
   * - ``rec_frame_starts``
     - 4
     - Frame starts counted in the codeword, valid with ``rec_cw_end``

Records in the cycle of ``rec_cw_end`` belong to the codeword that ends. Records in the next cycle belong to the next
codeword. A record is counted when its index is 543 or less and its error pattern is not zero. A record with an index above
543 is dropped and counted in ``DROPPED_INDEX``. A record with an index of 543 or less and a zero pattern is dropped and counted
in ``DROPPED_ZERO``. A dropped record has no other effect. The same index given twice in one codeword is outside the input
contract and is counted as given, twice in N, in the syndromes and in the per-index counts.

N is the number of counted records of a codeword over both slots. It saturates at 1023.

An end mark is accepted when at least 36 cycles have passed since the previous accepted end mark (a distance of 36 or more).
The first end mark after the fragment that follows ``rst_n`` is always accepted, since the fragment's end mark does not
count as accepted.
The codeword of an accepted end mark is decoded and gets an outcome. An end mark that comes earlier is early. Its codeword
gets no outcome and no histogram or interval update, it increments ``LOST_CODEWORDS`` and ``SPACING_ERRORS``, and its capture
region is freed. Its records have already been counted in the per-index counts. An early codeword still takes a sequence
number, so software sees the gap in ``out_seq``. At the 800G rate end marks come 42 and 43 cycles apart, and at the 400G rate
85 cycles apart, so no end mark is early in normal operation.

Outcomes
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``out_valid``
     - 1
     - One cycle for each decoded codeword
   * - ``out_class``
     - 2
     - 0 corrected, 1 miscorrected, 2 uncorrectable. 3 undetected, in revision B with ``UNDETECTED_CLASS`` set only
   * - ``out_errors``
     - 10
     - N
   * - ``out_corrected``
     - 5
     - Symbols that a real decoder would report corrected: N when corrected, L when miscorrected, 0 when uncorrectable
   * - ``out_frame_starts``
     - 4
     - ``rec_frame_starts`` of the codeword
   * - ``out_seq``
     - 16
     - Sequence number of the codeword

Outcomes leave in codeword order at a fixed latency from the end-mark cycle. The latency is given in the specification
(section Latency and throughput) and is at most 116 cycles. All outcome fields are zero while ``out_valid`` is low. The first
accepted codeword after ``rst_n`` has sequence number 0, and each later end mark, early or not, takes the next number modulo
2^16.

The class follows from N and from the solver's register length L and root count:

.. list-table::
   :header-rows: 1

   * - Condition
     - Class
     - ``out_corrected``
   * - N <= 15
     - corrected
     - N
   * - N > 15, L <= 15 and root count equal to L
     - miscorrected
     - L
   * - N > 15, otherwise
     - uncorrectable
     - 0

A codeword with N > 15 and all syndromes zero has L = 0 and no roots, so it is miscorrected with 0 symbols corrected.
Codewords that fail are the uncorrectable and the miscorrected ones.

Undetected class
~~~~~~~~~~~~~~~~

In revision A ``out_class`` is never 3. In revision B, while ``CONTROL`` bit 1 (``UNDETECTED_CLASS``) is set, a
miscorrected codeword with ``out_corrected`` 0 leaves with ``out_class`` 3. These are exactly the codewords with N > 15
whose syndromes are all zero, whose error pattern is itself a codeword, so a real decoder would see no error in them.
The port's bit 1 is the class's bit 1 OR (``UNDETECTED_CLASS`` AND the class's bit 0 AND every ``out_corrected`` bit
zero), and bit 0 is the class's bit 0. An outcome shows the value that the bit holds in its ``out_valid`` cycle.

Only the port changes. Every other outcome field, the counters, the interval counts and the capture directory treat the
codeword as miscorrected, with class 1, whatever the bit. With the bit clear, revision B behaves as revision A at every
port and register but ``ID``.

AXI4-Lite port
--------------

The port has 16-bit byte addresses and 32-bit data and follows AXI4-Lite. It has no ``AWPROT`` or ``ARPROT``. It handles one
transaction at a time. ``AWREADY`` and ``WREADY`` are asserted together, in one cycle, once both ``AWVALID`` and ``WVALID``
are high. A register or ``CLEAR`` takes a write at the edge of its handshake, and only with ``s_axi_aresetn`` high there.
When a write and a read are both presented while the port is idle, the write is taken first. ``WSTRB`` selects the
bytes written in read-write registers. Address bits 1 and 0 are ignored.

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - Read or write of a read-write register
     - OKAY
   * - Read of a read-only register or memory window
     - OKAY with data, or SLVERR with zero data after a time-out or a core reset
   * - Write to a read-only register or a memory window
     - SLVERR, nothing changes
   * - Any access to an address that is not mapped
     - DECERR, zero data

Registers marked core in the map below live in the core domain. The port reads them by a request to the core. The request
is served as soon as the resource is free, and the port counts 128 ``axi_clk`` cycles from the request. When the count
expires, or when ``rst_n`` is seen low while the request is out, the read completes with SLVERR and zero data. A response
that the core gives after that is discarded. A wide read that ends with SLVERR leaves the wide-value latch as it was.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - AXI
     - 0x4653_4501
     - Block identifier. Bits 31 to 8 read 0x46_5345, bits 7 to 0 are the revision: 0x01 in revision A (0x4653_4501),
       0x02 in revision B (0x4653_4502)
   * - 0x0004
     - ``CONTROL``
     - RW
     - AXI
     - 0
     - Bit 0 ``CAPTURE_HOLD``. Bit 1 is reserved in revision A, reads 0 and ignores writes. In revision B it is
       ``UNDETECTED_CLASS`` (section Undetected class), written with ``WSTRB[0]`` and read back like bit 0. Bits 31 to 2
       read zero
   * - 0x0008
     - ``INTERVAL_LENGTH``
     - RW
     - AXI
     - 0x0001_0000
     - Bits 23 to 0, codewords per interval. 0 stops interval ends. Bits 31 to 24 read zero
   * - 0x000C
     - ``CLEAR``
     - RW, write 1 to set
     - AXI
     - 0
     - Bits 4 to 0 request a clear and read 1 until it is done: bit 0 per-index counts, bit 1 codeword histogram, bit 2
       interval counts, bit 3 capture directory, bit 4 counters. Writing 0 has no effect
   * - 0x0010
     - ``STATUS``
     - RO
     - AXI
     - see text
     - Bit 0 core in reset (``rst_n`` seen low)
   * - 0x0014
     - ``SCRATCH``
     - RW
     - AXI
     - 0
     - Free for software
   * - 0x0040
     - ``CODEWORDS``
     - RO
     - core
     - 0
     - Codewords with an outcome
   * - 0x0044
     - ``FAILED``
     - RO
     - core
     - 0
     - Uncorrectable codewords
   * - 0x0048
     - ``MISCORRECTED``
     - RO
     - core
     - 0
     - Miscorrected codewords
   * - 0x004C
     - ``LOST_CODEWORDS``
     - RO
     - core
     - 0
     - Codewords without an outcome (early, or the fragment after ``rst_n``)
   * - 0x0050
     - ``SPACING_ERRORS``
     - RO
     - core
     - 0
     - Early end marks
   * - 0x0054
     - ``DROPPED_INDEX``
     - RO
     - core
     - 0
     - Records dropped for an index above 543
   * - 0x0058
     - ``DROPPED_ZERO``
     - RO
     - core
     - 0
     - Records dropped for a zero error pattern
   * - 0x005C
     - ``MISSED_CAPTURES``
     - RO
     - core
     - 0
     - Failed codewords that found no capture region
   * - 0x0060
     - ``INTERVAL_STATUS``
     - RO
     - core
     - 0
     - Bits 7 to 0 next entry to be written, bit 8 all 256 entries written at least once
   * - 0x0064
     - ``INTERVAL_POSITION``
     - RO
     - core
     - 0
     - Bits 23 to 0, codewords counted in the current interval
   * - 0x0100 + 8r
     - ``DIRECTORY[r]``
     - RO, 64 bits
     - core
     - 0
     - Capture directory entry of region r, r = 0 to 15
   * - 0x1000 + 4i
     - ``COUNT_A[i]``
     - RO
     - core
     -
     - Errored-symbol count of index i on slot A, i = 0 to 543
   * - 0x2000 + 4i
     - ``COUNT_B[i]``
     - RO
     - core
     -
     - The same for slot B
   * - 0x3000 + 8b
     - ``HISTOGRAM[b]``
     - RO, 64 bits
     - core
     -
     - Codewords with N = b, b = 0 to 126, and with N of 127 or more in bin 127
   * - 0x4000 + 16e
     - ``INTERVAL[e]``
     - RO, 128 bits
     - core
     -
     - Counts of interval entry e, e = 0 to 255
   * - 0x5000 + 8w
     - ``CAPTURE_A[w]``
     - RO, 64 bits
     - core
     -
     - Word w of the slot A capture memory, w = 0 to 255
   * - 0x6000 + 8w
     - ``CAPTURE_B[w]``
     - RO, 64 bits
     - core
     -
     - The same for slot B

Every other address is not mapped. Counters are 32 bits wide and saturate at 0xFFFF_FFFF. Memory contents have no reset
value.

Wide values
~~~~~~~~~~~

A value wider than 32 bits is read in 32-bit words, lowest first. Reading the lowest word of a value reads it whole and keeps
it in a latch, with its address. Reading another word of the same value returns the latched data without a core access, so
the words of one read always belong together. Reading a higher word of a value that is not in the latch reads the value whole
and latches it. The latch holds one value at a time and is emptied by ``s_axi_aresetn``. A 32-bit read does not change it.

.. list-table::
   :header-rows: 1

   * - Value
     - Word at +0
     - Word at +4
     - Word at +8
     - Word at +12
   * - ``DIRECTORY[r]``
     - bits 1 to 0 state (0 free, 1 open, 2 kept), bits 3 to 2 class, bit 4 slot A truncated, bit 5 slot B truncated, bits 15
       to 8 slot A records, bits 23 to 16 slot B records
     - bits 15 to 0 sequence number
     -
     -
   * - ``HISTOGRAM[b]``
     - bits 31 to 0
     - bits 63 to 32
     -
     -
   * - ``INTERVAL[e]``
     - uncorrectable codewords
     - miscorrected codewords
     - corrected symbols
     - lost frames
   * - ``CAPTURE_A[w]``, ``CAPTURE_B[w]``
     - bits 31 to 0
     - bits 63 to 32
     -
     -

Per-index counts
----------------

Each counted record increments the 32-bit count of its index on its own slot. Counts saturate. A read of ``COUNT_A[i]`` or
``COUNT_B[i]`` waits for a cycle in which records leave that slot's memory for index i free. With records in every cycle to
the same memory the read times out, by design, since the record path always wins.

Codeword histogram
------------------

Each outcome increments bin min(N, 127) by one, after the outcome has left the block. Bins are 64 bits wide and saturate. A
read waits while the bin update of an outcome is in progress.

Intervals
---------

An interval is ``INTERVAL_LENGTH`` outcomes. During an interval the block sums four counts: uncorrectable codewords,
miscorrected codewords, corrected symbols (``out_corrected`` of every outcome) and lost frames (``out_frame_starts`` of every
uncorrectable or miscorrected codeword). When the number of outcomes in the interval reaches ``INTERVAL_LENGTH``, the four counts are written to
entry ``INTERVAL_STATUS[7:0]``, the next-entry number advances modulo 256, and the counts and the position restart at zero.
Setting ``INTERVAL_LENGTH`` at or below the current position ends the interval at the next outcome. With
``INTERVAL_LENGTH`` at 0 the position saturates at 2^24 - 1. Each count is 32 bits wide and
saturates.

Failed-codeword capture
-----------------------

Each capture memory holds 16 regions of 16 words, region r in words 16r to 16r+15. A region keeps the counted records of one
codeword, each slot in its own memory, three records to a word in arrival order.

.. list-table::
   :header-rows: 1

   * - Bits of a capture word
     - Content
   * - 19 to 0
     - first record, index in bits 19 to 10, error pattern in bits 9 to 0
   * - 39 to 20
     - second record, the same layout
   * - 59 to 40
     - third record, the same layout
   * - 61 to 60
     - records in the word, 1 to 3
   * - 63 to 62
     - zero

Unused record fields of a partial word are zero. Words of a region beyond its stored records keep older data. A codeword takes a region at its first counted record, from a pointer that
steps round the 16 regions. It takes the next region from the pointer on that is not open, so kept regions are reused oldest
first, and the pointer then moves to the region after it. A region that an outcome frees or keeps is a candidate for a
codeword whose first counted record comes in the cycle before the outcome's ``out_valid`` cycle or later, and one that an
early end mark frees for a first record in the cycle after the end mark or later. While ``CAPTURE_HOLD`` is set, it takes only a free region. A codeword that finds no region is not captured. Once the
codeword ends, the region is open until its outcome. A corrected outcome frees it. A failed outcome keeps it and records the
class. An early codeword frees its region at its end mark. A failed codeword without a region increments
``MISSED_CAPTURES``.

A slot stores at most 48 records of a codeword (16 words). Later records of that slot are not stored, and the directory marks
the slot truncated. The directory's record counts give all counted records of the slot and saturate at 255. A 400G codeword
can carry 85 records on one slot, so truncation is normal there.

The directory entry of a free region reads zero. An open region reads state 1, class 0 and its record counts and truncation flags so far, and
its sequence number once its end mark has come (zero before). A kept region reads state 2, its class, counts, truncation
flags and sequence number.

A capture clear frees every kept region and zeroes its directory entry. Open regions are not affected. The capture memories
are not walked.

Clears
------

A clear request stays set in ``CLEAR`` until the core reports the clear done. A memory clear is a walk that writes zero to
every word of the memory (128 cycles for the per-index counts, all six memories together, 128 for the histogram and 256 for
the interval memory). During the walk the walked memory is not updated: records are not counted in the per-index counts,
outcomes do not update the histogram, and interval ends are not written. A read of a memory under a walk returns zero. An
interval clear also sets ``INTERVAL_STATUS`` and ``INTERVAL_POSITION`` and the running counts to zero, and outcomes during
its walk are not counted. A counter clear sets
the eight counters to zero in one cycle. A walk cut by ``rst_n`` starts again from the first word after ``rst_n`` ends. A
write of 1 to a bit that is already set has no effect.

A read whose AR handshake follows the B response of a write to ``CLEAR`` sees the clear. A bit reads 1 until at most 8
core cycles after its walk length (128, 128 or 256 cycles, none for the capture and counter clears) has passed from the
write's handshake, unless ``rst_n`` restarts the walk.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - per-index count memory
     - record increment and AXI read of the same word
     - the increment wins, the read waits for a free cycle and returns the count with every record given up to the cycle
       of its AR handshake; records given while it waits may be in it or not
   * - codeword histogram
     - bin update and AXI read
     - the update wins, the read follows and returns the count with every outcome whose ``out_valid`` cycle is at or
       before the cycle of its AR handshake
   * - interval memory
     - interval end and AXI read of the same entry
     - the write wins, the read follows and returns the new entry
   * - capture memory
     - record write and AXI read
     - the write wins, the read waits for a free cycle
   * - any memory
     - clear walk and AXI read
     - the read returns zero
   * - counters and directory
     - update and AXI read in one cycle
     - the read returns the value before the update
   * - counters, ``INTERVAL_STATUS``, ``INTERVAL_POSITION``, directory entries
     - an outcome, record or end mark and an AXI read
     - they take an outcome within 2 core cycles of its ``out_valid`` cycle, and a record or end mark within 4 core cycles
       of the cycle in which it is given. A read returns their values at one core cycle between its AR handshake and its
       ``RVALID``
   * - ``CONTROL``, ``INTERVAL_LENGTH``
     - a write and the record or outcome that uses it
     - the write acts on every record and outcome from the fourth core cycle after its handshake; one in the handshake
       cycle or the three after it may see the old or the new value
   * - capture directory
     - a capture clear and the outcome that keeps a region
     - a clear whose write handshake is in or after the outcome's ``out_valid`` cycle frees the region; an earlier one
       leaves it kept
   * - capture directory
     - a capture clear and a first record while ``CAPTURE_HOLD`` is set
     - the regions that the clear frees are candidates for a first record given in or after the cycle of the clear's
       write handshake
   * - ``CLEAR``
     - AXI write and the core's done report in one cycle
     - the done report clears the bits that were set before the write, the write sets its bits
   * - record slot
     - records in every cycle at 400G length
     - the first 48 records of a slot are captured, the count covers all

Resets
------

``rst_n`` resets the core domain. It must stay low for at least 8 core cycles. Records and an end mark given in the
last cycle before ``rst_n`` falls are discarded with the pipeline. Increments of earlier records still reach the per-index
counts. An outcome that has left the block, the one given in the cycle in which ``rst_n`` is first sampled low included,
still updates its histogram bin and writes the interval entry that it ends. While it is low, records are ignored, outcomes
are not given, and AXI accesses whose action lies in the core (core reads and writes to ``CLEAR``) are held off without
``AWREADY``, ``WREADY`` or ``ARREADY``. Accesses to AXI-domain registers go on, and reads are still taken while a write to ``CLEAR`` waits. A core read
that is out when ``rst_n`` falls, or that is accepted in the cycle in which it falls, completes with SLVERR. A write to
``CLEAR`` accepted in that cycle is kept, and its walk runs after the reset. After ``rst_n`` ends, the intake ignores records up to and including the first end mark, and counts none of them as
dropped. That codeword
is a fragment. It gets no outcome and no sequence number and increments ``LOST_CODEWORDS``.

``s_axi_aresetn`` resets the AXI domain. It must stay low for at least 4 ``axi_clk`` cycles. While it is low, the port accepts
nothing and ``BVALID`` and ``RVALID`` are low. A write whose ``AWREADY`` and ``WREADY`` were raised but whose handshake
edge finds ``s_axi_aresetn`` low is not taken: it gets no response, changes no register and starts no clear. The core sees
the reset one ``axi_clk`` cycle later and drops any pending request. The engine keeps running on its last configuration.

The configuration registers (``CONTROL``, ``INTERVAL_LENGTH``, ``SCRATCH``) and ``CLEAR`` take their reset values only when
both resets are low at the same ``axi_clk`` edge. They keep their values through either reset alone. At power-up both resets
must be low together for at least 4 ``axi_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - State
     - After ``rst_n`` alone
     - After ``s_axi_aresetn`` alone
   * - outcome pipeline and syndromes
     - empty
     - unchanged
   * - sequence number
     - 0 for the first codeword after the fragment
     - unchanged
   * - counters 0x0040 to 0x005C
     - 0
     - unchanged
   * - ``INTERVAL_STATUS``, ``INTERVAL_POSITION``, running interval counts
     - 0
     - unchanged
   * - capture directory and region pointer
     - every region free, entries zero, pointer 0
     - unchanged
   * - memory contents
     - unchanged
     - unchanged
   * - clear walk in progress
     - stopped, restarts while its ``CLEAR`` bit is set
     - goes on
   * - ``CONTROL``, ``INTERVAL_LENGTH``, ``SCRATCH``, ``CLEAR``
     - unchanged
     - unchanged
   * - pending core request
     - answered with SLVERR by the port
     - dropped, no response
   * - wide-value latch
     - unchanged
     - empty
   * - ``STATUS`` bit 0
     - 1 while ``rst_n`` is low
     - follows ``rst_n``
