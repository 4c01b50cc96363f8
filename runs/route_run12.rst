Routed runs 12 and 13
=====================

Runs 12 and 13 build the frozen RTL (commit ef3df09) from the floorplan with a changed power grid, and are the
first runs to reach a routed database, GDS and a whole sign-off run. Synthesis is shared with runs 10 and 11.

Run 12: one-cut rail stacks
---------------------------

Runs 10 and 11 stalled at 57 router violations on M3, all against the rail-to-M9 via stacks, which were as wide
as the 0.8 um M9 straps (section *Detailed routing* of run 10's record). Run 12 (commit 0246df2) builds each stack
with one cut, on the routing tracks of M3 to M7 (``add_pdn_connect -max_columns 1 -ongrid``). Measured on the
floorplan database over one 4.32 um strap pitch, the stacks' M3 pads cover 1.424 um of it with the old setting,
0.284 um with two cuts and 0.036 um with one.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Runs 10 and 11
     - Run 12
   * - lclk / pclk WNS after placement, ideal clocks (ps)
     - +64.7 / +104.6
     - +49.2 / +71.7
   * - lclk / pclk WNS after the tree (ps)
     - +22.7 / +74.3
     - +12.0 / +20.8
   * - Worst hold at FF after the tree (ps)
     - +8.8
     - -2.4 (4 macro inputs), 3,117 hold buffers
   * - Global route
     - 0 overflow, 680,214 um, M3 38.1%
     - 0 overflow, 648,390 um, M2 31.0%, M3 29.5%, M7 3.7%
   * - Detailed route, 8 threads
     - 57 violations from iteration 13, killed for memory
     - 0 violations after iteration 6, 50 minutes, 27.4 GB peak

The placer reads the router's congestion estimate, which changed with the free M3 tracks, so the placement is not
the one of run 10, and the tree's slack is lower. Router violations by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 22,817
     - 3,902
     - 2,865
     - 57
     - 8
     - 8
     - 0

Routed timing of run 12 from the flow's final report (OpenRCX parasitics, no repair after the tree):

- lclk +16.0 ps, pclk -37.7 ps (24 endpoints, ``phy_tx_ready`` to ``u_tx_launch.skid_flit[492]`` through a
  39-load buffer at the end of a long wire), hold at FF -12.6 ps on 56 endpoints at the crossing FIFO macros'
  ``wdata_in``.
- The flow's own drop analysis, fed at every M9 strap: 1.46% on VDD and 1.14% on VSS.

First whole sign-off run
------------------------

``signoff run signoff/turbanshell_ll.toml`` on run 12's final database ended ``SIGNOFF FAIL`` with 22 checks
passed. It failed on:

- ``lvs`` and ``routing``: one short, VDD to VSS on M8 at (5.393, 2.970) um.
- ``drc``: four judged rules, from 83 of 414 windows. M5.AUX.3 (372, M5 bends), M7.W.2 (241, M7 wider than 640 nm
  across the macro stacks), V7.M7.EN.1 (4,173, V7 enclosure by M7) and V8.S.1-2 (1,470, V8 spacing), besides
  51,646 markers in 18 rules that stock blocks break too.
- ``slack``: func setup at SS -10.9 ps (15 endpoints, the same ``phy_tx_ready`` tree), func hold at FF -12.6 ps
  (25), and shift-mode hold at every corner, -77.5 ps at FF on 401 endpoints, each a path between two domains
  (``u_apb_regs.request`` into ``u_request_sync.stage_first``, shadow registers into their ``lclk`` copies). In
  shift mode every domain is clocked by ``scan_clk`` through its own tree, and the ``cfgclk`` tree reaches its
  registers about 120 ps before the ``lclk`` tree.
- ``clocks``: clock-pin slew at TT 82.4 ps against 60 on the 11 registers of one ``cfgclk`` leaf net, whose buffer
  stands 60 um from them.
- ``electrical``: slew over 0.32 ns on 9 pins at SS and 47 at FF (the same long ``phy_tx_ready`` net), and the 17
  scan ports that reach logic with no buffer (the chain stitching makes them after the flow buffered the ports).
- ``record``: no runs/signoff.csv row yet.

It passed lock, placement, size, structure, grid, design, equiv, parasitics, corners, crossings, macros, coverage,
power, bench, ir, gatesim, mutants, rtl, constrained, exceptions, sdc and goals.

The short comes from the grid. The M8 straps form a grid of their own (pdngen builds no rail stack through a layer
that has straps in the same grid), so pdngen did not see them when it built the rail stacks, and every stack that
passes a strap of the other net on M8 shorts to it. A search of the floorplan database for overlapping VDD and VSS
shapes finds 10,257 such places with the one-cut stacks, and the same number with the strap-wide stacks of runs 10
and 11, so the earlier grid had the fault too. Sign-off reports the first place of the one VDD-VSS pair.

Run 13: M8 straps on their own rails
------------------------------------

Run 13 centres each M8 strap on a rail of its own net and narrows it to 0.4 um, so that it clears the other net's
rails 0.27 um away (a VSS rail 1.08 um above the core edge, a VDD rail 2.43 um above that, pitch 4.32 um). The
search then finds no overlap, and every rail stack is kept. Nothing below M8 changed, so placement, tree, global
route and detailed route repeat run 12 exactly (the router took 45 minutes and 27.5 GB).

The four judged DRC rules of run 12 come from the grid as well, and run 13 keeps them:

- V7.M7.EN.1 and M5.AUX.3: with ``-ongrid``, each cut of a one-cut stack is moved onto its layer's track, so
  neighbouring cuts of a stack no longer sit on one point. The kit's via rule from M7 to M8 gives M7 no enclosure,
  so a V7 with no V6 under it has none, and the jogs between offset cuts bend M5.
- V8.S.1-2: in run 13 each M8 strap holds the rail stacks of its own rail, whose V8 cuts stand next to the cut
  array that joins the strap to M9.
- M7.W.2: the macros' M4-to-M9 stacks span the 0.8 um strap, and M7 may be at most 640 nm wide across.

A trial on the floorplan database, drawn by the flow's GDS step and checked with the kit's own KLayout deck on two
40 x 40 um windows (one over logic rows, one over a retry-buffer macro's edge), cleared all four. It drops
``-ongrid``, puts 0.14 um M8 straps between two rails so that no rail stack passes them, and limits the macro stacks
to five columns. The same windows then broke M8.S.6 (an M8 edge of 120 to 500 nm needs 120 nm of space, 388
markers between the narrow straps and the stack pads beside them) and M5.W.3 (312 widths off the M5 grid in the
five-column macro stacks), which sign-off judges too. That grid is not built yet.

Run 13 routed figures, from the flow's final report (OpenRCX parasitics): lclk +16.4 ps, pclk -38.0 ps on 24
endpoints, hold at FF -12.7 ps on 63 endpoints, utilization 55.2%, 60,044 logic cells, SLVT 6.3%. The flow's own
drop analysis reads 1.46% on VDD and 1.14% on VSS.

Sign-off run 13
---------------

``signoff run signoff/turbanshell_ll.toml --record`` on run 13 (figures in ``runs/signoff.csv``) ended
``SIGNOFF FAIL`` with 24 checks passed. The short is gone, so ``lvs`` and ``routing`` pass. Failed, and now listed
in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's figure
   * - drc
     - M5.AUX.3 372, V7.M7.EN.1 4,173, M7.W.2 241 (V8.S.1-2 is gone with the M8 straps off the stacks' rails)
   * - slack
     - func setup SS -11.3 ps (15 endpoints), func hold FF -12.7 ps (27), shift hold -78.4 ps at SS and -77.3 ps
       at FF (400), shift output hold -22.8 ps at FF (16, ``apb_prdata``)
   * - clocks
     - clock-pin slew at TT 82.4 ps against 60, 11 registers of one ``cfgclk`` leaf
   * - electrical
     - slew over 0.32 ns on 9 pins at SS and 47 at FF, 17 scan ports with no buffer

Power on the workload activity is 226.9 mW, and ``ir`` passes with 1.33% on VDD and 2.26% on VSS (15.8 mV at a TX
FIFO macro), fed over the M9 pins. A second whole run with these items in ``signoff/pending`` ended ``SIGNOFF
OPEN``, 25 checks passed (``record`` among them) and drc, slack, clocks and electrical open. The project's own checks on run 13's final
netlist and SPEF (``make check-own``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-clock-tree
     - FAIL at SS (func and shift): lclk 275.3 to 360.1 ps, skew 84.8, pclk 211.1 to 297.0 ps, skew 85.9, cfgclk
       151.5 to 179.5 ps; the latest sinks are crossing FIFO macro clock pins. TT and FF pass (lclk skew 70.1 and
       63.3 ps, pclk 78.6 and 75.6 ps).
   * - check-clock-slew
     - nothing to measure: neither SDC limits clock-path slew
   * - check-hold-buffers
     - pass, 3.42% of standard-cell area
   * - check-vt
     - pass, SLVT 6.15% of standard cells
   * - check-reset-x
     - pass, every control output known in reset and for 64 lclk cycles after
   * - check-scan-shift
     - pass, 16 chains flushed

On the routed parasitics the trees spread far more than the placement estimate of run 10 showed (lclk skew 24.9
ps then), and the macro clock pins, each on a leaf buffer of its own, arrive last.

Routed-database repair (trial)
------------------------------

``flow/eco`` repairs run 13's router database in two sessions: in func (scan port buffers, a clock buffer halfway
along the long ``cfgclk`` leaf net, ``repair_design``, setup and hold on extracted parasitics), then hold in shift.
The repairs did what was asked::

    [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
    final |  0 |  1 | 0 | 0 | 0 | +0.0% | 8.192 | ... (setup, 10 ps margin)
    [INFO RSZ-0032] Inserted 485 hold buffers.          (func)
    [INFO RSZ-0032] Inserted 55 hold buffers.           (shift)
    [INFO FLW-0970] 1108 cells new, resized or moved, 2191 nets to route again

The reroute did not. Global routing routed only the 2,191 nets without wires, and the detailed router then
reported 818,242 and then 1,293,324 violations within the first iteration, at 30 GB, and was stopped. A likely
cause is that global routing of only those nets leaves the router without guides for every other net. The
sky130 recipe of ``signoff help closing`` keeps the global routes of the whole design (``-start_incremental`` and
``-end_incremental``), which needs global routes for every net in the session. ``make final`` therefore reads the
router's database, and the stage stays out of the build until it converges.

Not done: a grid that passes every judged DRC rule, the routed-database repair, and sign-off on a repaired
database.
