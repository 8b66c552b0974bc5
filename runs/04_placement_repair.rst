.. ===========================================================================
.. 04_placement_repair.rst    setup repair added to the placement stage
.. ===========================================================================

Placement with setup repair
===========================

Run at commit ef22168 with flow/place_repair.tcl (LANES 8, 8 threads,
OR_SEED 1). Detailed placement gives the same figures as the run without the
repair (WNS -0.597 ns, TNS -5.03 ns), so the stage repeats exactly. The 22
failing endpoints carried long wires on the smallest cells, and the resizer
fixed them all by sizing seven cells up:

::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS  | EnTNS | Viol
       0 |       0 |       0 |        0 |      0 |   0 | +0.0% | -0.597 |  -5.0 |   22
    final|       0 |       7 |        0 |      0 |   0 | +0.0% |  0.075 |   0.0 |    0
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT

The figures are listed below, at the slow corner with estimated parasitics and
ideal clocks, 5% derates and 0.26 ns setup uncertainty.

=============================== ===============
Item                            Value
=============================== ===============
Logic cells (synthesis)         30,343
Flops                           10,018
Core                            2,486.40 x 1,648.08 um
Die                             2,506.56 x 1,670.76 um
Starting utilization            45.8%
WNS before / after repair       -0.597 / +0.075 ns
TNS before / after repair       -5.03 / 0.000 ns
Hold WNS, ideal clocks          -0.743 ns
Global-route overflow           0
Metal2 to Metal5 usage          15.6% over all layers
=============================== ===============

Hold is repaired after the clock tree, which has not been run on this design
yet. Scan chains are not stitched yet.
