Power grid over the memories
============================

The third sign-off run failed the static drop: 6.25% on VDD and 5.99% on VSS against 2.5%, worst at the north-west count
memory ``u_counts_b.u_high`` (43.7 mV), with the cells of the channels beside it at 30 to 35 mV, while the logic elsewhere
dropped 2 to 10 mV. The diagnosis and the sizing of the new grid are in the specification, section Power grid. In short, the
core straps on M5 to M7 stopped at the memory halos, each memory had only its own 0.12 um M5 straps, and its current reached
M7 through 0.288 um M6 straps up to 11 um long.

Trial grids
-----------

Each trial ripped up the grid of the third run's routed database and built a new one with ``pdngen``, then ran the sign-off
drop check alone on it (``signoff run signoff/fse.toml --only ir -D database=...``). The signal wires stay in place; the drop
check reads only the supply nets and the placed cells' power, which the grid does not change. The regenerated third grid gave
the third run's figures exactly, so the method adds no error of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Memory grid
     - Core M6 / M7 / M8 / M9 pitch (um)
     - VDD
     - VSS
   * - third run's grid
     - M5 0.12 um at 2.16 um
     - 10.8 / 21.6 / 21.6 / 21.6
     - 6.25%
     - 5.99%
   * - C
     - M5 as before, M6 0.288 um at 2.7 um, M7 0.544 um at 4.32 um, joined to M8
     - 10.8 / 21.6 / 21.6 / 21.6
     - 2.65%
     - 2.82%
   * - B
     - as C
     - 10.8 / 10.8 / 10.8 / 10.8
     - 0.88%
     - 0.91%
   * - A
     - as C
     - 5.4 / 10.8 / 10.8 / 10.8
     - 0.86%
     - 0.84%

The memory grid alone (C) takes the drop from 43.7 to about 19 mV. The remainder is the distance from a memory to the nearest
M9 pin of its net, up to 10.8 um of M8 at the 21.6 um pitch, which B halves. A denser core M6 (A) gains nothing, so B was
taken, and the core M6 keeps its tracks.

Fourth run
----------

The flow ran from the power grid with grid B (commit of this record) and a hold margin of 15 ps in place of 10, because
the third run's sign-off hold at the fast corner was only 1.1 ps on the capture memory's write data. Global routing had no
overflow (16.6% of the resources used), setup at global route was +5.1 ps (flow), and detailed routing ended with no
violation after 29 minutes on 8 threads. The sign-off checks of layout and timing were run on it with
``--only`` (the function checks were left out, since the RTL and bench did not change for this run).

.. code-block:: text

   PASS  grid         7 of 7 items passed, 46 s
   FAIL  electrical   11 of 13 items passed, 126 s
           fail slew/func/SS: 11 pins over; worst _85675_/A 0.3296 ns (at most 0.32), _85568_/A 0.3295 ns (at most 0.32)
           fail slew/shift/SS: 11 pins over; worst _85675_/A 0.3296 ns (at most 0.32), _85568_/A 0.3295 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 128 s
   PASS  routing      6 of 6 items passed, 350 s
   FAIL  ir           2 of 4 items passed, 408 s
           fail pending/drop/VDD: nothing fails under the pending row fse:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row fse:ir:drop/VSS: remove the row

The drop is 0.88% on VDD (6.2 mV) and 0.91% on VSS (6.4 mV), worst at the fill cells of the north-west corner channel at
x = 11.3 um, at a total power of 85.0 mW. The pictures show the north-west memory corner (x 0 to 104 um, y 64 to 129 um) on
VDD, blue at no drop, red at the 17.5 mV limit and white above it, grey where no cell pin lies; the memories are the large
grey blocks. They are made by ``make drop-maps`` from the sign-off run's pin voltages.

.. list-table::

   * - .. image:: drop_third_corner.png
     - .. image:: drop_fourth_corner.png
   * - third run, 43.7 mV worst
     - fourth run, 6.2 mV worst

The slew failure is one net of 48 pins, driven by a BUFx6f from the placement stage's repair, already 9.6 ps over the limit
in the flow's own report after global-route repair (``global_route_electrical.txt``). The global-route stage repaired slew
before setup, and setup repair then resized the net's loads. The stage now repairs slew and capacitance again after setup
repair; the run that follows is the clean sign-off run.
