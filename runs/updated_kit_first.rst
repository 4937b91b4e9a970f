Updated kit on the first routed database
========================================

The routed database of commit bd23c0d (``signoff_first.rst``), timed on the updated kit that
``make updated-kit`` generates into ``build/kit_update`` (every xp33 cell in all three flavours and the SLVT
XOR2 and XNOR2 cells removed, 96 cells in all; wire capacitance raised 10% on M1 to M4 and 6% on M5 to M7 in
the extraction rules and the placement RC):

.. code-block:: text

   signoff run signoff/fse_eco.toml -D database=build/fse/final --only corners,parasitics,slack,clocks,electrical \
     --out build/signoff_r10 -j 4
   scripts/count_banned --kit-log build/kit_update/kit_update.log build/fse/final.v

Lines
-----

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 188 s
           fail slew/func/SS: 4 pins over; worst output6598/A 0.343 ns (at most 0.32), _91890_/B2 0.3293 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 193 s
           fail hold/shift/FF: -0.009555 ns (at least 0), s_axi_wdata[7] to u_axi_port.access_data[7]$_DFFE_PP_/D;
           18 of 12972 endpoints miss, by 0.07883 ns in all
   PASS  clocks       13 of 13 items passed, 361 s
   count_banned: 96 removed cells, 55129 instances read
   count_banned: 0 banned instances

Figures
-------

=============================================  ============  ============  ========
figure (sign-off, per corner)                  installed     updated       change
=============================================  ============  ============  ========
extracted wire capacitance                     52.93 pF      58.06 pF      +9.7%
setup slack, func, SS                          +15.2 ps      +1.9 ps       -13.3 ps
setup slack, func, TT                          +145.7 ps     +135.7 ps     -10.0 ps
hold slack, func, FF                           +1.2 ps       +2.3 ps       +1.1 ps
hold slack, func, TT                           +9.9 ps       +10.4 ps      +0.4 ps
hold slack, shift, FF                          -9.3 ps       -9.6 ps       -0.3 ps
mean insertion ``clk``, func, SS               238.7 ps      240.6 ps      +2.0 ps
mean insertion ``axi_clk``, func, SS           255.4 ps      257.2 ps      +1.9 ps
clock skew                                     34.4 ps       35.4 ps       +1.0 ps
port skew                                      22.6 ps       23.5 ps       +0.9 ps
worst clock-pin slew                           49.8 ps       52.9 ps       +3.2 ps
worst data-pin slew (``output6598/A``)         314.8 ps      343.0 ps      +28.2 ps
banned instances                               0             0
=============================================  ============  ============  ========

The trunk and delay-buffer nets of this database had no parasitics in either run (``signoff_first.rst``), so
the clock figures leave out those wires' share of the change. The own clock check refused to measure for that
reason (``check_clocks: FAIL: FF: the clock net driven by clk_trunk_0/Y has no parasitics``). No banned
instance is present, because the flow bars every xp size and the SLVT XOR2 and XNOR2 cells.

Margins that closure keeps
--------------------------

* Setup: the update costs 10 to 13 ps at the slow corner, so the original keeps at least 15 ps.
* Slew: data pins grew by up to 9% (28 ps), so repair keeps 15% of slew and capacitance margin.
* Clock insertion and skew moved by 2 ps or less, far inside the 350 ps, 420 ps and 80 ps limits; clock-pin
  slew grew by 3 ps to 52.9 ps, so the 60 ps limit leaves about 7 ps, about twice the change.
* Hold moved by under 1 ps in either direction.

The same timing on the rerun's database is in ``signoff_second.rst``.
