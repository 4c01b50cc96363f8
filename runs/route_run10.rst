Frozen RTL through the tree and detailed route
==============================================

Run 10 built the frozen RTL (commit ef3df09, built from 5802bab) from synthesis with ``make final``: the registered
message-left pulse in ``ack_credit``, the ``tx_ingress`` entries loaded on ready, the link-down drain and the
inverted-CRC carrier, and the chains ending on the crossing FIFOs' reset timers. Run 11 is the same build with the
router stopped after iteration 15. Synthesis, floorplan, placement, tree and global route are shared (the stage
stamps did not change), so the figures up to global route belong to both.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 9 (trial, commit 600b881)
     - Runs 10 and 11
   * - Cells from synthesis (all / without buffers and ties)
     - 53,201 / 49,472
     - 53,232 / 49,340
   * - Starting utilization (floorplan check)
     - 53.0%
     - 53.02%, every floorplan and scan rule passes
   * - lclk / pclk WNS after placement, ideal clocks (ps)
     - +24.6 / +112.6
     - +64.7 / +104.6
   * - lclk / pclk WNS after the tree (ps)
     - +7.6 / +76.7
     - +22.7 / +74.3
   * - Worst lclk path after the tree
     - ``m2s_rwd_ready`` into ``u_ack_credit.credit_owed_rwd``
     - ``u_rwd_queue.out_data[187]`` (the RwD ready on the 592 head enables)
   * - Worst hold at FF after the tree (ps)
     - +8.3
     - +8.8, 3,259 hold buffers
   * - Logic cells / SLVT after the tree
     - n/a
     - 60,193 / 3,750 (6.2%)
   * - Utilization after the tree
     - 55.4%
     - 55.3%
   * - Global route
     - see run 9
     - 0 overflow, 680,214 um (M2 32.2%, M3 38.1%, M6 18.8%, M7 8.6%)

The registered pulse took ``m2s_rwd_ready`` off the worst paths (+7.6 to +22.7 ps after the tree). The chains now
end on steady flops (``FLW-0952 chain 0 on lclk: 764 flops, ends on u_rx_fifo.read_reset_timer[31]``), and the
four-state reset check passes on this synthesized netlist.

Clock trees of run 10 by ``make check-clock-tree`` on ``4_cts.odb``, clock wires estimated on M5 (no SPEF), every
sink counted (9,924 lclk sinks with 23 macro pins, 1,751 pclk with 18):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - lclk min to max (ps)
     - pclk min to max (ps)
     - cfgclk min to max (ps)
   * - func SS
     - 200.6 to 225.5 (skew 24.9)
     - 160.8 to 185.6 (24.7)
     - 113.4 to 116.7 (3.3)
   * - func TT
     - 154.0 to 171.5 (17.5)
     - 122.9 to 140.2 (17.3)
     - 86.4 to 88.8 (2.4)
   * - func FF
     - 128.8 to 141.8 (13.0)
     - 102.6 to 115.5 (12.9)
     - 71.7 to 73.7 (1.9)
   * - shift SS (scan_clk)
     - 241.4 to 266.3 (24.9)
     - 201.7 to 226.4 (24.7)
     - 153.8 to 157.1 (3.3)

Without the clock gates the lclk skew fell from 47.7 ps (run 7) to 24.9 ps.

Detailed routing of run 10 (8 threads) converged to 57 violations and then stalled:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 13 to 15
   * - Violations
     - 37,668
     - 11,330
     - 10,254
     - 1,116
     - 339
     - 224
     - 67
     - 57

The 57 are all on M3 (39 metal spacing, 18 shorts). The first stubborn-tiles iteration that followed then grew the
router from 27.6 GB to 44.7 GB within four minutes, and the kernel killed it::

    [INFO DRT-0195] Start 16th stubborn tiles iteration.
    Completing 30% with 57 violations.
    elapsed time = 00:04:24, memory = 44728.56 (MB).
    Command terminated by signal 9

The router writes its database only at the end, so run 10 left none. Run 11 set ``DETAILED_ROUTE_END_ITERATION =
16``, read the same global route (680,214 um), and went the same way, 58 and then 57 violations, until the same
stubborn-tiles iteration, where it was killed again after 1:19 hours (peak 49.0 GB). The router's last iteration is
inclusive, so 16 still ran that step. The flow now sets 14.

The router's report after iteration 15 (``5_route_drc.rpt-15.rpt``) names the cause. All 57 markers pair a signal
net with VDD or VSS on M3 (46 with VSS, 11 with VDD), spread over the core::

    violation type: Metal Spacing
        srcs: net:VSS net:net11841
        bbox = (11.5920, 83.7170) - (11.6100, 83.7310) on Layer M3

The power grid joins the M1 and M2 rails to the M9 straps with via stacks at every crossing
(``add_pdn_connect -layers {M2 M9}`` in ``flow/floorplan/pdn.tcl``). Each stack is as wide as the 0.8 um strap, so
at every rail it puts a pad on M3 to M8 across the whole strap. With two straps in each 4.32 um, that is 1.6 um in
4.32 of the vertical M3 tracks, about 37%, blocked at every row, and a signal wire on M3 can pass a strap only
between two rails. The detailed router cannot move a supply shape, so the last markers stay. The fix is in the
grid, and restarts the flow from the floorplan: a via array limited to a few columns (``add_pdn_connect
-max_columns``), narrower M9 straps, or stacks on fewer rails. None has been tried yet.

Not run in this session: the final stage, GDS, the own checks on a final
netlist, and the whole sign-off run.

Checks on the tree database
---------------------------

With no routed database, the checks that need a final netlist ran on run 10's ``4_cts.odb`` in its place (sign-off
with ``-D results=`` pointing at a folder where ``6_final.odb`` is that database, and the project's scripts on a
netlist written from it). These are figures of the tree, not of the routed design.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signoff gatesim (synthesized and tree netlists, three random starts and all ones, 12 runs)
     - PASS, 24 of 24
   * - signoff size, structure, equiv, crossings, rtl
     - PASS (49,317 logic cells; rtl rests 213 of 40,414 compare points in ``u_rx_crc`` on random cycles)
   * - check-reset-x (four-state, inputs unknown)
     - pass, every control output known in reset and for 64 lclk cycles after
   * - check-scan-shift
     - pass, 16 chains flushed, 64 bits compared on each, 0 wrong
   * - check-hold-buffers
     - pass, 3,272 hold cells, 333.6 um2, 3.58% of 9,304.8 um2
   * - check-vt
     - pass, SLVT 6.10% of the standard cells

The first gate simulation (before commit 1b93f59) failed every run at the first or second edge, because the bench
judged the PHY outputs from the first edge in reset, where a random start still shows the state from before it.
