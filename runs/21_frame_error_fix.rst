.. ===========================================================================
.. 21_frame_error_fix.rst    metal-only FRAME_ERROR fix on the spares
.. ===========================================================================

FRAME_ERROR fix
===============

The interface specification leaves two FRAME_ERROR cases open in section 2.3:
the 256th early end, where the count wraps to 0, and an early end before the
first status capture after hresetn. This record makes the second fix of
specification 7.6 in the metal and via layers alone, on the spare cells of
run m1's layout (record 20), and signs it off with its own configuration
beside the base's.

=============== ========== ======================================================
Run             Commit     What it is
=============== ========== ======================================================
eco bench       70e5604    the patched bench on the base RTL and on the patched
                           RTL (signoff --only lock,design,bench)
p3 trial        70e5604    eco/frame_error.tcl on run p3's final database, 4
                           threads, frozen, routing and antenna checks
m1e             70e5604    eco/frame_error.tcl on run m1's final database, 4
                           threads, then the sign-off command on
                           signoff/tikopia_suu_eco.toml and the own checks
=============== ========== ======================================================

Bench
-----

The three new tests run after three existing runs of the bench (+then=), so
that the bench keeps its 12 runs. Each fails on the base RTL and passes on
the patched RTL (CPU seconds, alone):

===================== ======================== ========== ==========
Test                  Runs after               Base RTL   Patched
===================== ======================== ========== ==========
error_wrap            stream_errors            fail, 14.0 pass, 14.2
error_first_capture   handshake_resets         fail, 0.21 pass, 0.21
error_resets          ahb_after_reset          fail, 0.28 pass, 0.25
===================== ======================== ========== ==========

error_wrap fails on the base RTL only at its last check, "early end 256:
STATUS 0x00000004", with FRAME_COUNT reading 0x0000_0100. The two faults of
the configuration, which take the flag's term out of FRAME_ERROR's set in the
patch, each fail their case's bench item.

Layout
------

The script took the spares below on m1's layout, all in the status clusters
but the first NAND2 and the diode. Their clock and reset pins were traced to
the core gate and the core reset (clk) and to hclk and hresetn (hclk).

::

    ECO: step_n      spare_28_nand2_1_5     sg13g2_nand2_1   at (1607.0, 300.5) um, 24.7 um from frame_end, 58.8 um from error_seen.
    ECO: pulse_n     spare_30_inv_2_2       sg13g2_inv_2     at (1591.7, 391.2) um, 17.6 um from status_pulse.
    ECO: flag_next   spare_30_nand2_1_1     sg13g2_nand2_1   at (1595.5, 391.2) um, 91.4 um from step_n, 1.9 um from hold_n.
    ECO: capture     spare_30_dff_hclk_0    sg13g2_sdfrbpq_1 at (1593.4, 398.8) um, 34.2 um from status_capture, 127.1 um from frame_set_n, 7.6 um from snapshot, ...
    ECO: spare_20_diode_1 on u_settings_sync.status_pulse, 61.7 um from _34921_/C, one of 1 gates over the rule.
    ECO connection: 21 nets routed in 1097 s, 0 violations left.
    ECO antenna pass 1: 1 nets routed in 723 s, 0 violations left.

Of the 21 nets whose pins changed, the new route of status_pulse broke the
antenna rule at one gate (a cumulative Metal4 ratio of 357 against 200 on p3's
trial). A spare diode beside it mended it, and the check then found no net
over the rule. status_pulse then has 8 loads with the diode, the fanout limit
(design review E2). No DRT-1231 was met, so the script's handling of it is
untested.

Timing from the flow's extraction, worst slack in ns, before and after the
fix, and of the paths through the fix's nets:

====== ======= ====== ====== ====== ====== ========= ========
Mode   Corner  Setup  Setup  Hold   Hold   Fix setup Fix hold
               before after  before after
====== ======= ====== ====== ====== ====== ========= ========
func   slow    0.377  0.375  0.105  0.103  4.860     0.519
func   typ     1.928  1.929  0.080  0.079  6.245     0.306
func   fast    2.692  2.690  0.049  0.048  7.015     0.180
shift  slow    26.323 26.326 0.136  0.136  28.066    0.519
shift  typ     27.668 27.669 0.099  0.099  28.724    0.306
shift  fast    28.432 28.430 0.049  0.048  29.112    0.180
====== ======= ====== ====== ====== ====== ========= ========

The crossing from the snapshot flop to error_flag (SCD) has 7.79 ns of slack
against the 8.51 ns maximum delay of the clk to hclk crossings.

The frozen check
----------------

The frozen check holds each layer named under layers unchanged, and the
configuration names those the fix leaves (contacts, TopMetal1, TopMetal2 and
their vias). On p3's trial, naming the layers that the fix may change
(Metal1 to Metal5, Via1 to Via4) failed on each of them (Metal2 561 changes,
Via1 250), and the complement passed 12 of 12 items.

Sign-off
--------

The sign-off command on signoff/tikopia_suu_eco.toml in m1e's checkout, with
m1's final database as the frozen start, passed 29 checks. It failed rebuilt
and record, which must fail until the fix's views and figures are committed,
and crossings in shift mode:

::

    fail qualified/u_settings_sync.status_snapshot_error_flag: in mode shift, spare_30_dff_hclk_0 takes spare_30_dff_clk_1 with no select, enable or clock gate that follows from a listed synchroniser out of clk

While scan shifts, the synchronizers take scan data, so the capture enable on
the hclk flop's scan select follows from none of them. The fix's flops are in
no chain, and the crossing is bounded by the clk to hclk maximum delay, so the
configuration lists it as scheme other in shift, ahead of the qualified entry
of func. With that entry the crossings check alone passed 12 of 12 items on
the same layout.

================================ ================================
Check or figure                  m1e
================================ ================================
frozen                           12 of 12; cells added, removed,
                                 moved and resized 0
nets_rerouted                    573 (21 with changed pins)
equiv, rtl                       pass (patched synthesis, patched
                                 RTL)
gatesim, bench                   24 of 24, 16 of 16
faults                           2 of 2
drc, lvs, antenna, routing       pass
Setup, func slow (ns)            +0.375 (m1 +0.377)
Hold, worst corner (ns)          +0.048 (m1 +0.049)
Worst capacitance, slow          51.6 of 64 fF, as m1
Worst slew, slow                 0.455 of 0.595 ns, as m1
Clock port skew (ns)             0.157 (m1 0.156)
Power (mW)                       25.03, as m1
================================ ================================

The own checks on the fixed layout: scan_shift (with the broken chain found),
four_state on the patched RTL and on the final netlist, clock_report (gated
99.4%) and spare_report with SPARE_USED=1 passed. The spare report lists the
ten spares used and finds, among those left within 60 um of the status
logic, 27 NAND2 of 21 needed for three more fixes of both kinds, 16
inverters of 9, 14 NOR2 of 6, 10 AOI21 of 6, 9 clk flops of 6 and 3 hclk
flops of 3. The power ratio read idle at 0.5177 mW of 19.556 mW under load, 2.65%
(m1 2.65%).

The first call of make spare-report on m1e's fixed layout started the base
flow from synthesis, since the target's dependence on the base GDS held for
any results folder; it was stopped, the dependence now holds only for the
flow's own base results (commit 5fc7195), and the report was run again.

Not run: two clean runs of one commit, the record run and the release run of
the fix's configuration, and make signoff as a whole from a clean checkout
with the fix; m1e ran the fix's steps one by one on m1's results.
