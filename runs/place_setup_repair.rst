Placement with setup repair
===========================

Stage reached: placement (``make place``), on the RTL before the record intake took its port registers.

The placement stage had only ``repair_design``, and the placed design missed the slow corner by 346 ps. We
added ``repair_timing -setup`` with a 10 ps margin on LVT and RVT cells, and a second pass on SLVT that runs
only when the first leaves a miss of more than 30 ps below that margin.

.. code-block:: text

   [INFO RSZ-0094] Found 719 endpoints with setup violations.
       final |       3 |     234 |       22 |     12 |    10 |    +0.0% |  -78.936 |    -6296.7 |     -677.7 |     10 | end_errors\[6\]$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 234 instances: 57 up, 0 up match, 0 down, 177 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Repair closed the solver loop and both syndrome units. The ten endpoints that stayed negative are the bits
of the errored-symbol count ``end_errors``, all starting at ``rec_b_index[5]``. The path leaves the port
after the 540 ps input budget and passes 18 cells (two port buffers, the range compare against 543, the
two-bit increment of the 10-bit count and its saturation) to ``end_errors[6]``, with 1217.5 ps of arrival
against 1140.5 ps required. That is an RTL fault, not a flow one, since no sizing gives back a 540 ps input
budget, so the flow was left as it was and the fault was reported. The intake now registers the records
at the port before any logic.

The SLVT pass ran and changed nothing on this path, so the design holds no SLVT cell.

========================  ==============  ===============
figure                    before          after
========================  ==============  ===============
setup WNS (SS, ideal)     -345.8 ps       -77.1 ps
setup TNS                 -40290.5 ps     -704.4 ps
failing endpoints         719             10 (intake)
hold WNS (SS, ideal)      34.3 ps         26.2 ps
cells LVT / RVT / SLVT    22.1 / 77.9 / 0 %   22.3 / 77.7 / 0 %
========================  ==============  ===============

Overflow, DRC and area were not measured at this stage. Hold is only indicative before the clock tree.

Rerun after the intake change
-----------------------------

With the records registered at the port, the same placement stage met setup at the slow corner with ideal
clocks. The first repair pass, on LVT and RVT, left no miss, so SLVT stayed barred.

.. code-block:: text

   [INFO RSZ-0094] Found 1383 endpoints with setup violations.
       final |       0 |      66 |       56 |      0 |     0 |    +0.0% |   10.046 |    -4800.0 |        0.0 |      0 | u_decoder.locator\[103\]$_SDFFE_PP0P_/D

=====================  ==========
setup WNS (SS, ideal)  +1.1 ps
setup TNS              0.0 ps
hold WNS (SS, ideal)   32.0 ps
cells                  53,246
LVT / RVT / SLVT       16.6 / 83.4 / 0.0 %
=====================  ==========
