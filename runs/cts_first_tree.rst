First clock tree, to detailed routing
=====================================

Stage reached: detailed routing (``make route``), flow of commit 928c86e with a trunk buffer every 45 um,
BUFx2 delay buffers ahead of the ``axi_clk`` gate and BUFx12f buffers on the memory clock pins. The
machine that ran it was replaced before the final stage, and its logs went with it. The figures below
were noted from the stage logs while the run stood; no tool lines are kept.

==============================================  ==================
figure                                          value
==============================================  ==================
hold buffers inserted (hold stage)              1,001
hold WNS, fast corner, after the hold stage     +9.9 ps
global route overflow                           0
setup WNS, slow corner, after global-route repair  +4.8 ps
``clk`` mean register insertion                 329.7 ps
latest ``clk`` sink (a memory clock pin)        347.6 ps
``axi_clk`` mean register insertion             333.7 ps
skew over both clocks                           28.6 ps
clock pins over 60 ps slew                      13
detailed routing violations, antenna violations 0, 0
detailed routing time and peak memory           about 23 min on 8 threads, 21 GB
==============================================  ==================

Diagnosis
---------

* The memory clock pins are the latest sinks, 18 ps over the register mean, with a single BUFx12f for
  each macro driving a long pin.
* The 13 pins over 60 ps of slew sat on the long trunk segments and on the leaf clusters that the builder
  drove with small buffers.
* The divided clock was 4 ps late against the core mean after the BUFx2 delay buffers. The tree builder
  moves the gate to the centre of its registers, so buffers placed 2 um below its old site drove a long
  wire.

Fix (commit bd23c0d)
--------------------

A trunk buffer every 90 um on the upper layers, BUFx12f for the leaf clusters, BUFx16f on the memory clock
pins, BUFx4 delay buffers placed beside the moved gate, filler in all three threshold flavours and the
clock layers set for routing. The rerun on the new machine is recorded in ``route_second_tree.rst``.
