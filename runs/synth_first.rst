First synthesis and the Chien parallelism
=========================================

Stage reached: synthesis (``make synth``), on the first complete RTL, with the Chien search at its planned 17
positions per cycle and then at 16, on the same sources.

.. code-block:: text

   chien_lanes     default (17)
   cells           51259
   flip_flops      5833
   cell_area_um2   7038

=================  ========  ========
figure             P = 17    P = 16
=================  ========  ========
cells              51,157    50,854
change per step    about 300 cells
=================  ==================

(The trial values at 17 and 16 were elaborated with the decoder as its own top, which gives about 0.5% fewer
cells than the default run, so only they are compared with each other.)

A step of P moves the count by about 300 cells, half the plan's 650, because the constant multipliers of a
lane share more terms than estimated. The syndrome units came out heavier than planned (about 9,000 cells
each against 6,500) and the Chien array lighter (6,100 against 11,000). Every value of P within 16 to 24 gives
more than 50,000 cells, so P = 16 is the value nearest the plan's first-synthesis count. A Chien pass then
takes 34 cycles, inside the 36-cycle minimum spacing of accepted end marks.

After the record ports took their own registers and the syndrome chain its record flags, the count at P = 16
is 51,584 cells with 5,878 flip-flops and 7,049 um2 of cell area, 17.1% LVT and 82.9% RVT.
