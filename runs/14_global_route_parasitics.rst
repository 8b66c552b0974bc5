.. ===========================================================================
.. 14_global_route_parasitics.rst    global-route wire values against extraction
.. ===========================================================================

Global-route parasitics against extraction
==========================================

Run clean4 (record 13) ended global routing at +0.205 ns of setup, and the
first extraction of its routed database read -1.484 ns. This record traces
that step to the wire values of the global-route estimate, fits them to the
extraction, and shows the effect on run rc1. Run rc1 repeated clean4's global
routing, detailed routing and routed repair from clean4's tree database with
the new values, on 4 threads.

Cause
-----

Two scratch sessions read clean4's databases with func.sdc, both corners and
propagated clocks, as the repair hooks do. The global-route database took the
flow's estimate from the platform's layer values and read +0.173 ns. The
routed database took a SPEF from flow/eco_extract.tcl (slow corner,
capacitance times 1.12) and read -1.484 ns, as the routed repair did. The
worst path is the same in both, from u_block_winner.gen_pair[2].pair_select[0]
to pair_best_q[21], and its first five stages carry almost the whole step:

::

    Fanout  Cap    Slew   Delay   Time       global-route estimate
         4  0.055  0.356  0.581   3.656 ^ u_block_winner.gen_pair[2].pair_select[0]$_DFFE_PN1P_/Q
         8  0.092  0.583  0.622   4.280 ^ fanout13353/X (sg13g2_buf_1)
         4  0.049  0.366  0.529   4.812 v _21950_/Y (sg13g2_inv_1)
         8  0.096  0.495  0.578   5.392 v fanout13150/X (sg13g2_buf_1)
         1  0.069  0.927  0.961   6.354 ^ _22012_/Y (sg13g2_a22oi_1)
                                  0.884   slack (MET)

    Fanout  Cap    Slew   Delay   Time       extracted
         4  0.117  0.744  0.845   3.666 ^ u_block_winner.gen_pair[2].pair_select[0]$_DFFE_PN1P_/Q
         8  0.145  0.915  0.926   4.598 ^ fanout13353/X (sg13g2_buf_1)
         4  0.110  0.713  0.979   5.590 v _21950_/Y (sg13g2_inv_1)
         8  0.156  0.805  0.856   6.455 v fanout13150/X (sg13g2_buf_1)
         1  0.141  1.832  1.778   8.240 ^ _22012_/Y (sg13g2_a22oi_1)
                                 -1.484   slack (VIOLATED)

The data path grew by 2.23 ns, 2.18 ns of it in these five stages, and the
clock took another 0.13 ns. The five nets span 340 to 450 um above cost_2 and
run 260 to 450 um of it on Metal5. Detailed routing kept their layers and
lengths (the flop's output net has 331 um of Metal5 in its guides and 321 um
routed), but their wire capacitance rose from 39 to 73 fF in the estimate to
100 to 139 fF extracted, 58 to 73% of it coupling to neighbours.

The whole block shows the same pattern. A least-squares fit of each net's
capacitance against its guide length on each layer, over the nets with more
than 50 um of guides, gives the figures below (fF/um, slow corner).

========= ================ ================== ===================
Layer     Platform value   Estimate, fitted   Extraction, fitted
========= ================ ================== ===================
Metal2    0.169            0.182              0.132
Metal3    0.183            0.185              0.163
Metal4    0.166            0.168              0.161
Metal5    0.086            0.085              0.202
========= ================ ================== ===================

The platform gives Metal5 half the capacitance of the layers below it,
although the extraction rules treat Metal2 to Metal5 alike, and it leaves out
the 1.12 scaling that sign-off applies at slow. Long Metal5 nets were
therefore estimated at about 0.4 of their extracted capacitance, while the
lower layers were estimated high. The platform's resistances (2.5, 1.5, 0.63
and 0.68 ohm/um on Metal2 to Metal5, 2 ohm a via) differ from the rules'
0.44 ohm/um and the LEF's 20 ohm a via. They put both clock arrivals of the
path 0.25 to 0.36 ns later than extracted, which accounts for the clock's
share.

Other causes were ruled out. Over the nets with more than 100 um of guides the
routed length on each layer lies within 8% of the guides (Metal5 0.99), so
there is no detour. Detailed routing added 33 antenna diodes, none on the
path. No metal fill is added before the routed repair, and both sessions
propagate the clocks.

Fix
---

The global-route hook flow/route_layers.tcl now sets the layer values for
each corner, and the whole stage uses them: the stock estimate, the antenna
repair and the repair in flow/route_repair.tcl. Capacitance is the
extraction fit above, scaled by 1.12 at slow and 0.88 at fast as sign-off
scales it. Metal5 is raised from the fit's 0.180 fF/um (before scaling) to
0.200, because the Metal5 nets that stay above the south cost SRAMs and the
winner read 1.17 to 1.26 times the fit. Resistance is the rules' 0.44 ohm/um
on every layer and 20 ohm a via. Read with these values, clean4's own global-route database gave
-0.801 ns of setup and -0.270 ns of hold, against -1.484 and -0.270 ns
extracted.

Even so, the 32 worst endpoints of clean4 still read 0.55 ns (median) better
with the new values than extracted, all of them in the block winner, so
ROUTE_SETUP_MARGIN_NS went from 0.20 to 0.40 ns.

Run rc1
-------

Run rc1 (commit 90d866a) copied clean4's stages up to the clock tree and ran
the global-route stage, detailed routing and the routed repair on 4 threads.
The global-route repair now does the work that the routed repair did on
clean4:

::

    [INFO FLW-0040] Global route before repair, func: setup -0.801 ns, TNS -18.122 ns, hold -0.087 ns, recovery 5.038 ns, removal 0.266 ns.
    [INFO RSZ-0039] Resized 40 instances.
    [INFO RSZ-0038] Inserted 154 buffers in 133 nets.
    [INFO RSZ-0051] Resized 48 instances: 48 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 77 hold buffers.
    [INFO FLW-0040] Global route after repair, func: setup 0.242 ns, TNS 0.000 ns, hold 0.051 ns, recovery 5.038 ns, removal 0.266 ns.
    [INFO FLW-0030] ECO round 1 before: setup 0.086 ns, hold 0.027 ns, shift hold 0.039 ns, 0 slew and 2 capacitance violations, 1 clock nets with slow pins.

RSZ-0062 means that the repair stopped short of the 0.40 ns margin, at
+0.242 ns. The first extraction then lay 0.156 ns below the global-route
figure, where clean4's lay 1.689 ns below. On the same path as above, the
repair had made fanout13353 an sg13g2_buf_2 and _21950_ an sg13g2_inv_2, and
the path read +0.533 ns at global route and +0.204 ns extracted. Detailed
routing ended with no violation. The two runs compare as follows.

========================================== ================== ==================
Figure (func, slow; hold worst corner)     clean4             rc1
========================================== ================== ==================
Global route after repair, setup / hold    +0.205 / -0.012    +0.242 / +0.051
Same database, platform values             +0.173 / -0.012    +0.353 / -0.187
Same database, fitted values               -0.801 / -0.270    +0.242 / +0.051
Global-route repair, resized / buffers     8 / 73             88 / 157
Global-route repair, hold buffers          7                  77
First extraction, setup / hold             -1.484 / -0.270    +0.086 / +0.027
First extraction, shift hold               -0.094             +0.039
First extraction, slew / cap violations    82 / 16            0 / 2
Step, global route to extraction (setup)   -1.689             -0.156
Global-route stage (threads)               16 min (8)         9 min (4)
Detailed route stage (threads)             38 min (8)         79 min (4)
Routed repair, rounds / stage time         2 / 44 min (8)     1 / 62 min (4)
Routed repair result, setup / hold         +0.072 / +0.051    +0.004 / +0.042
========================================== ================== ==================

The rows "same database" come from scratch sessions that reloaded each
run's global-route database. The flow's own figure for clean4 (+0.205 ns)
and the reload (+0.173 ns) differ by 32 ps, and the cause was not looked
for.

The routed repair of rc1 then needed one round, which mended the two
capacitance misses and the slow clock pin with 2 resized cells, 18 buffers
and one split net, and added 17 hold buffers, with no setup change. It routed
221 nets again, where clean4's first round resized 37 cells, added 81 buffers
and 100 hold buffers and routed 670 nets again:

::

    [INFO FLW-0030] ECO round 2 before: setup 0.004 ns, hold 0.042 ns, shift hold 0.042 ns, 0 slew and 0 capacitance violations, 0 clock nets with slow pins.
    [INFO FLW-0030] ECO result: setup 0.004 ns, hold 0.042 ns, shift hold 0.042 ns, 0 slew and 0 capacitance violations, 0 clock nets with slow pins.

The stage took 62 minutes on 4 threads, against 44 minutes and two rounds on
8 threads for clean4. The new routes of that round took 82 ps of setup, so
rc1 ends at +0.004 ns where clean4 ended at +0.072 ns. The round repairs setup
only below its margin of 0.05 ns, and the 0.086 ns at its start lay above it.

What was not checked
--------------------

The values are fitted to one run's routing and are not checked on another
floorplan. The 0.88 at fast is sign-off's scaling, not a separate fit,
although hold agreed at -0.270 ns on clean4. The typical corner is not
loaded in the flow. The rules' resistance is that of a minimum-width wire,
and the clock nets' own rules were not looked at, though the clock arrivals
of the path above agreed within 80 ps. The Metal5 adjustment of 0.05 stays as
record 13 set it. The sign-off command was not run on rc1, whose +0.004 ns
is thinner than clean4's, and no full ``make signoff`` has run with this
change.
