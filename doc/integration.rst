Integration notes
=================

These notes are for the chip team that places ``fse`` eight times beside the pattern checker. The block is flat, has one
supply pair and takes its clocks from the recovered-clock spine.

Clocks
------

``clk`` must enter at the northeast corner of the block, where the recovered-clock spine ends. Inside, a trunk of placed
buffers carries it west to the register mass, so the block's insertion delay (350 ps at most, measured at the slow corner)
counts from that pin. The chip's clock tree should balance the eight engines at their ``clk`` pins.

``axi_clk`` is made inside the block from ``clk``. ``aclk_sync`` comes from the chip's clock controller and must be high in
the core cycle before each rising edge of the fabric's 415.04 MHz clock, so that the block's AXI port and the fabric use the
same edges. The block samples it on ``clk`` with the records' input budget. A change of phase delays at most one ``axi_clk``
edge. The fabric must not send an AXI transfer before ``aclk_sync`` has been high once after power-up.

The AXI4-Lite port is timed against ``axi_clk`` at the block's pins. Its signals have 1200 ps outside the block in each
direction, measured from the mean arrival of ``axi_clk`` at the block's registers. The fabric's clock at the block edge must
therefore be balanced to the block's internal ``axi_clk`` insertion (420 ps at most).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside budget
   * - ``rec_*``, ``rst_n``, ``aclk_sync``
     - west (``rst_n`` and ``aclk_sync`` at the northeast corner)
     - ``clk``
     - 540 ps input
   * - ``out_*``
     - east
     - ``clk``
     - 480 ps output
   * - ``s_axi_*``
     - north
     - ``axi_clk``
     - 1200 ps input and output
   * - ``scan_*``
     - south
     - ``clk`` in ``shift``
     - 3 ns input and output

Every budget counts from the mean clock arrival at the block's registers. Each input is assumed to be driven by a BUFx4 and
each output to load 5 fF. ``scan_en`` is static in functional mode and must be low there.

Resets
------

Both resets are synchronous and active low, and each can be applied alone. ``rst_n`` must be low for at least 8 core cycles
and ``s_axi_aresetn`` for at least 4 ``axi_clk`` cycles. At power-up both must be low together for at least 4 ``axi_clk``
cycles, since the configuration registers take their reset values only then. The effect of each reset is stated in the
interface specification (section Resets).

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V, with pins on M9. The static drop inside the block is held to 2.5% of the
supply on each rail (17.5 mV). The chip's own drop comes on top, so the chip's grid must leave that share to the block.
