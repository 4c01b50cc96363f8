Clock trees judged on the global route
======================================

Run 13's routed trees missed the limits at SS (lclk 275.3 to 360.1 ps, skew 84.8 ps, pclk skew 85.9 ps), with
crossing FIFO macro clock pins as the latest sinks. The placement estimate that the tree builder and the flow's
repair use had shown lclk skew under 25 ps, so these trials rebuild the tree from run 13's placement (commit
3d22757, frozen RTL) and judge each one on its global route, with ``PARASITICS=global_route`` in the project's
timing setup (``estimate_parasitics -global_routing``). On the baseline the global-route figures matched run 13's
routed ones within a few ps, which makes the global route a fair place to judge.

Baseline
--------

The baseline rebuild with run 13's scripts read, at SS::

    lclk: 9924 flops min 294.7 mean 322.2 max 360.3 ; 23 macro pins min 308.8 max 377.7
    u_lclk_mux.u_clock_and_or out arrival 64.0 ; clock_root_1 (BUFx12) out arrival 88.9
    pclk: 1751 flops min 237.6 max 312.0 ; 18 macro pins min 257.3 max 320.4

Along the latest lclk path each of the eleven cells took about 35 ps, against 21 ps in the placement estimate, and
three causes stood out:

- The macro clock buffers, placed on the pin inside the macro, were legalized into the nearest free row. Such a
  buffer stood up to 85 um from its pin (a retry macro's, at the core's south edge), so the macro pins came last.
- The hooks' own root buffer after each mux only fed the tree builder's root buffer 6 um away, one stage of 25 ps.
- The port wire to the mux at the sinks' centre took 31 ps (slew 63 ps at the mux input) and the mux 27 ps, which
  is 58 ps against the architecture's mux budget of 35.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - lclk flops / macros (ps)
     - pclk flops / macros (ps)
     - Hold buffers func / shift
     - Verdict
   * - A
     - clock nets on M5 to M7, macro buffers one level above the leaves, far leaf buffers moved to their
       registers, first shift stage
     - 322.8 to 429.5 / 198.5 to 506.6
     - not read
     - 4,130 / 1,529
     - worse. The via stacks down to every leaf cost more than the lower resistance gained, so the clock layers
       stay M4 to M7. The macro buffers climbed one level per macro, because each new macro buffer counted as a
       leaf for the next.
   * - B
     - A's fixes without the layer change and without the climb
     - 291.0 to 351.6 / 322.9 to 422.0
     - 237.7 to 314.1 / 228.2 to 282.4
     - 3,789 / 669
     - the leaf move took the macro buffers to the macro's origin, because it counted the macro as a register
   * - C
     - leaf move for flops only, macro buffers placed just outside the macro's row halo
     - 288.4 to 355.1 / 278.2 to 323.5
     - 237.8 to 316.7 / 216.9 to 258.6
     - 2,370 / 625
     - lclk 5 ps over 350, pclk skew 99.8 ps with its macros early
   * - D
     - no root buffer of the hooks (the builder's BUFx12 root is the mux's one load), and a macro buffer that
       comes earlier than its tree's mean register arrival by more than half a leaf stage goes down to the leaf
       level (14 of 41)
     - 264.2 to 327.0 / 275.7 to 311.0
     - 196.3 to 271.5 / 211.1 to 252.4
     - 2,830 / 640
     - insertion 327.0 ps (23 ps margin), skew 62.8 ps lclk, 75.2 ps pclk, 17.8 ps cfgclk: taken

The first build of the changed RTL (run 14, commit 8bb1239, the scripts of trial D) read on its global route
lclk 267.3 to 331.5 ps (skew 64.2), pclk 192.9 to 293.3 ps (skew 100.4) and cfgclk 160.1 to 184.4 ps. Its pclk
branch points fall on the crossing FIFO macros of the west column and the builder places them east of the macros,
so 93 leaf buffers hang 60 to 87 um from their branch buffers, and the latest pclk register (``u_tx_launch``)
comes after a 134 um leaf input wire that takes 110 ps. Two more trials from run 14's placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - lclk (ps)
     - pclk (ps)
     - Verdict
   * - E
     - ``repair_clock_nets -max_wire_length 60`` after the tree (34 repeaters on 28 nets)
     - 286.2 to 355.5
     - 192.7 to 293.3
     - worse: lclk over 350 and pclk unchanged, so it was dropped
   * - E, shift
     - shift hold margin 30 ps instead of 10, for two synchronizer paths that lost 36 ps from the estimate to the
       global route
     - n/a
     - n/a
     - 11,502 shift hold buffers against 814, dropped, and the two paths are left for the routed-database repair

Trial D on its global route, own timing setup, port budgets read after the parasitics: func hold clean at SS and
FF, shift hold clean at SS and FF, func setup -19.8 ps on 53 endpoints at SS (``u_rwd_queue.out_data``, and the
``phy_tx_ready`` paths of the frozen RTL). Sign-off has not read these databases.

Shift balance
-------------

The new shift session after the tree (``flow/cts/shift.tcl``, ``4_2_cts_shift.log``) reads the built tree in shift
and adds delay cells on the ``scan_clk`` leg of each early tree's mux until its mean register arrival is within
12 ps of the latest tree's, trying the largest cell first and taking it out again if it overshoots. In trial A a
single HB4 cell (98 ps) overshot pclk, so B to D try HB4, HB3, HB2, HB1 and BUFx2 in turn. Trial D::

    [INFO FLW-0981] scan_clk mean arrival before: lclk 379.4 pclk 345.6 cfgclk 216.6
    [INFO FLW-0983] 3 delay cells on the scan_clk legs (HB1xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                    HB4xp67_ASAP7_75t_L), mean arrival after: lclk 379.1 pclk 384.8 cfgclk 374.3
    [INFO RSZ-0032] Inserted 640 hold buffers.

These are placement-estimate arrivals with derates, so they are higher than the routed insertion. Run 13 had 400
shift hold endpoints failing by up to 78.4 ps after routing; trial D's global route has none.

Run 14's shift balance
----------------------

The shift session balanced run 14's trees on the placement estimate (mean ``scan_clk`` arrival at SS: lclk 407.6,
pclk 413.7, cfgclk 415.8 ps). The same means read on run 14's global route and after routing disagree, because the
lclk and pclk trees come out faster there while the delay cells do not change:

.. list-table::
   :header-rows: 1

   * - Mean scan_clk arrival at SS (ps)
     - lclk
     - pclk
     - cfgclk
   * - placement estimate, global-route database
     - 409.0
     - 415.1
     - 423.2
   * - global-route estimate, same database
     - 383.1
     - 385.7
     - 433.7
   * - routed, extracted (project's tree check, min to max)
     - 336.5 to 385.0
     - 316.7 to 401.2
     - 429.0 to 458.2

So the cfgclk tree, behind four delay cells, takes ``scan_clk`` about 80 ps after lclk once routed, and the 45
shift hold misses of run 14 are all at cfgclk registers in ``u_apb_regs``. The global-route estimate shows about
two thirds of that error, so balancing on the global route, before detailed routing, is the next step. It is not
built: it needs an incremental global route of the changed nets after the shift session.

Release 1.0's pclk skew and shift balance
-----------------------------------------

Release run 1.0 missed the pclk skew limit (88.1 ps at SS) and shift hold (-34.7 ps at SS). Both were read on its
routed database with sign-off's SS extraction, and on its placed and global-routed databases with the placement and
global-route estimates.

The 30 latest pclk registers hang on the leaves of two branch buffers of the tree builder,
``clkbuf_4_5__f_phy_clock`` at (101.1, 87.2) um and ``clkbuf_4_4__f_phy_clock`` at (90.3, 87.2), whose leaf buffers
stand 60 to 90 um further west, beside the TX FIFO macros (x 4 to 42 um). Each branch wire ran 110 to 134 um with
its fifteen leaf inputs at the far end, so those leaves took the clock at 211 to 214 ps while the earliest took it
at 146 ps::

    EARLY 174.5-175.6 8 clkbuf_leaf_115_phy_clock 145.7 (44.1,135.0) ... clkbuf_4_15__f_phy_clock 1.9
    LATE  260.9-262.7 11 clkbuf_leaf_138_phy_clock 214.4 (37.7,17.3) ... clkbuf_4_5__f_phy_clock 133.3

(register arrival min-max, leaf count, leaf, leaf input arrival, leaf place, branch buffer, branch to leaf in um).
The tree build now moves every buffer whose loads are all clock buffers to its loads' centre when that lies more
than 30 um away (FLW-0985). On the trial build (variant s5) it moved 21 buffers, 12 of pclk and 9 of lclk, and pclk
skew on the global route fell from 96.7 to 38.4 ps.

The shift balance was judged on the same three databases of release run 1.0. The estimate over-reads the large
trees, whose delay is mostly wire, while it reads the cfgclk leg, mostly delay cells, about right:

.. list-table::
   :header-rows: 1

   * - Mean scan_clk arrival at SS (ps)
     - lclk
     - pclk
     - cfgclk
   * - placement estimate (4_cts.odb)
     - 410.3
     - 416.6
     - 422.1
   * - global-route estimate (5_1_grt.odb)
     - 382.7
     - 385.7
     - 426.5
   * - extracted (sign-off's SS SPEF)
     - 363.8
     - 367.7
     - 425.3

Lower clock-wire resistance and capacitance in the placement estimate were tried on the same database and did not
close the gap (lclk 384.1 ps with 12 ohm and 0.12 fF per um, against 363.8 ps extracted), since the
stage delays differ too, so the shift session now subtracts the measured over-read from each tree's mean (lclk
46 ps, pclk 49 ps, cfgclk 0) before it balances. On the trial build it added an HB3 cell to pclk's leg and HB4, HB4
and HB2 to cfgclk's, and shift hold on the global route was clean at SS and FF.

Release run 1.1 built both changes. Its routed trees, with sign-off's figures beside them:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Release 1.0
     - Release 1.1
   * - pclk skew, func (own check)
     - 88.1 ps
     - 37.2 ps
   * - lclk insertion and skew, func (own check)
     - 299.5 / 57.7 ps
     - 293.4 / 49.3 ps
   * - scan_clk arrival, shift, lclk / pclk / cfgclk (own check, min to max)
     - 336.5 to 385.0 / 316.7 to 401.2 / 429.0 to 458.2 (run 14)
     - 379.4 to 428.7 / 387.9 to 425.0 / 382.8 to 415.6
   * - Hold, shift, worst (sign-off)
     - -34.7 ps
     - +14.1 ps

The offsets are measured on one build, and a floorplan or tree change can move them. The moved upper buffers are
placed from their loads' positions before those loads move, since the tree is walked from the root.

Not checked
-----------

- No trial was routed in detail, and trial D's figures come from the project's timing setup, not from sign-off.
- The lclk mux still takes 57.7 ps from the port (budget 35): its port wire crosses half the die to the mux at the
  sinks' centre. The tree below it meets the limit with 23 ps to spare, so the mux stays where it is.
