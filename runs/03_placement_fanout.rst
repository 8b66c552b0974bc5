.. ===========================================================================
.. 03_placement_fanout.rst    wide selects behind fanout buffer trees
.. ===========================================================================

Placement: wide selects behind fanout buffer trees
==================================================

The first placements of the full design missed the clock by up to 4.5 ns at
the slow corner (estimated parasitics, after repair_design, before any setup
repair). Every failing path had the same shape: one select register fanned out
to a wide multiplexer through four to nine levels of sg13g2_buf_1, because
IHP's fanout limit of 8 forces a tree, and then 15 to 40 gates of logic.

::

    u_slot_control.slot_go/Q                       0.50
    fanout13403/X (sg13g2_buf_1)    fanout 8       1.43
    _26735_/Y (sg13g2_inv_1)                       2.69
    ...
    u_unwrap.u_depth_fifo.out_room/D               8.84   slack -1.21

Each path was fixed in the RTL at its cause:

=================================================== ============================================
Path                                                Fix
=================================================== ============================================
block_winner chunk[1] -> quad_second_q (-4.51)      Pipelined tree, chunk select copied per pair
disparity_search select -> halves (-2.12)           One-hot select copied per lane, left code
                                                    per four lanes, past-edge flags a cycle ahead
cost_accumulator block_read -> ram_wdata (-1.63)    Slice-serial read-add-write; no write-data mux
unwrap coarse_read_bx -> b_coarse_depth (-2.29)     Coarse-store read in two registered levels
stream_input pixel_x -> pixel_y (-0.95)             End-of-line and end-of-frame flags from flops
unwrap slot_go -> out_room (-1.21)                  Next slot's kind registered
=================================================== ============================================

The runs are listed below. WNS and TNS are at the slow corner after detailed
placement.

=============== ======= ========= ========= ====================================
RTL             LANES   WNS (ns)  TNS (ns)  Worst unit
=============== ======= ========= ========= ====================================
638f2d2         16      -4.510    -396.7    block_winner
after rework    16      -2.286    -134.2    unwrap (coarse-store read)
ff34d90         8       -1.387    -32.68    unwrap, block_winner, search
e694f09         8       -1.310    -14.68    disparity_search
119ca8a         8       -0.597    -5.03     stream_input, disparity_search
=============== ======= ========= ========= ====================================

The last run's remaining paths are short in logic but carry long wires on the
smallest cells (slews of 1.3 to 1.9 ns), which setup repair sizes away. This
flow repairs setup only after the clock tree, so a repair pass was added to the
placement stage (record 04).
