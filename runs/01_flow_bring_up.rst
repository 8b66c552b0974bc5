.. ===========================================================================
.. 01_flow_bring_up.rst    hook scripts brought up before the full RTL
.. ===========================================================================

Flow bring-up
=============

The hook scripts were first run on a scratch netlist with the block's ports
and SRAM hierarchy, before the full RTL existed. Its figures are not results
and are not given. The faults it found, and their fixes, hold for the design.

===================================== ==========================================
Seen                                  Fix
===================================== ==========================================
``RSZ-0169`` max cap of A_DOUT        The flow platform's copy of the SRAM
"unreasonably small 0.000pF"          Liberty gives 6.4e-14 pF. The flow and the
                                      sign-off configuration take the kit's views.
``IFP-0028`` core origin snapped      Core margins are whole sites at the sides
to (10.080, 11.340)                   and whole rows at top and bottom.
26 ``PDN-0110`` rails without vias    Rows are cut under the SRAM keep-outs.
in the gap between cost_0 and cost_2
948 supply pins open on repair        global_connect after detailed placement
buffers                               and after the clock tree.
Shift mode: rst_n reaches a           shift.sdc holds rst_n released; its bound
synchronizer's D pin unclocked        moved to func.sdc.
``constrained`` fails in shift with   shift.sdc gives every port 10 ns against
no port delays                        its clock, with a project entry for mode
                                      shift in the sign-off configuration.
===================================== ==========================================

The flow checks were then each seen to fail once on the placed design: a
mistyped port in func.sdc (``STA-0366 port 's_left_tvalidd' not found``),
missing depth output delays (unconstrained endpoints), cost_2 moved onto cost_0
(SRAM overlap), a cell moved off its site (``DPL-0033``), and the open supply
pins above. The floorplan check failed on a DEF with cost_2 moved to
(1200, 400) um (``FAIL keep-out ... 5409 cells inside``, ``FAIL pins south 108
of 108 off their side``, exit 1).
