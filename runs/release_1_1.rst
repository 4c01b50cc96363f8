Release run 1.1
===============

The release run is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 7ad797f with an empty
build folder, started at 03:12 UTC. The flow reached GDS and the hand-off views, and the whole sign-off run and the
project's own checks ran to the end. Wall time was 1 h 44 min (103 min 49 s) on 8 threads, of which detailed routing
took 38 minutes (25.9 GB peak, violations 21,411, 3,599, then 0 by the sixth iteration) and sign-off 22 minutes.

The global route of this run equals that of the trial that judged the changes (variant s5, same scripts and thread
count, 649,036 um of wire in both).

Changes since release 1.0
-------------------------

- Tree build (``flow/cts/repair.tcl``): 21 branch buffers that stood more than 30 um from their loads' centre were
  moved there (FLW-0985), among them the two pclk branches whose 110 to 134 um wires carried fifteen leaf inputs.
- Shift balance (``flow/cts/shift.tcl``): each tree's mean ``scan_clk`` arrival is read less the amount by which the
  placement estimate over-read it on release run 1.0 (lclk 46 ps, pclk 49 ps, cfgclk 0).
- ``scan_mode`` is repaired with its case value lifted, so its net now has a repeater (``wire12389``).
- Macro clock pins see 10 ps more hold uncertainty during the repair after the tree, and the TX FIFO read clocks 15
  ps more setup uncertainty.
- The flow's SDC limits fanout to 40, so the resizer splits wider nets.

Verdict
-------

::

    SIGNOFF FAIL turbanshell_ll (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The failures were mostly stale pending rows. Sign-off reported that nothing failed any more under the rows for
setup at SS and for signal slew ("remove the row"), and one real miss was left: hold at FF, -4.7 ps on 2 endpoints,
in func and in shift. The pending rows were rewritten from this run, and sign-off's slack and electrical checks were
run again on the same database (``--only slack,electrical``, in a folder of their own)::

    PASS  electrical   13 of 13 items passed, 120 s
    OPEN  slack        37 of 39 items passed, 120 s
    SIGNOFF PARTIAL turbanshell_ll (not signed off): 1 passed; open: slack

So with the committed pending rows the release database stands at 27 checks passed and slack open on one hold
miss. The block is not signed off. ``--record`` wrote ``runs/signoff.csv`` from this run.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, structure, grid, equiv, design, parasitics, corners, lvs, bench, crossings, macros,
       coverage, power, gatesim, drc, routing, ir, mutants, rtl, clocks, exceptions, constrained, sdc, goals
     - pass (26)
   * - slack
     - hold at FF in func and shift, -4.7 ps from ``u_rx_crc.stage1_flit[514]`` into ``u_rx_crc.out_flit[514]``
       and -0.9 ps on the scan hop into ``u_rx_crc.stage1_flit[294]``. Every other group, mode and corner passes.
       Worst setup at SS is +20.9 ps (pclk) and +38.6 ps (lclk). Worst hold at SS is +19.3 ps in func and +14.1 ps
       in shift, and +5.8 ps at TT in both
   * - electrical
     - pass after the stale slew row was removed. Slew, capacitance and the port buffers meet their limits at
       every corner
   * - ir
     - 1.59% on VDD, 2.88% on VSS
   * - drc
     - every judged rule passes on 83 windows

The failing path is two registers of the same bit, 46 ps of data path (QN and one inverter). The launch register's
leaf comes off ``clkbuf_7_70__f_link_clock`` at 141.7 ps (FF) and the capture register's off
``clkbuf_7_80__f_link_clock`` at 192.5 ps, whose stage takes 46.6 ps behind a 34.8 fF branch net. Hold was repaired
after the tree with 10 ps of margin on the placement estimate.

Figures: 49,963 cells (sign-off size), cell area 9,391.1 um2, wire 536,620 um, workload power 227.4 mW, RX and TX
528 Gb/s in the workload and 561.1 Gb/s at line rate, retry latency 28 ns against a 41.5 ns bound.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-clock-tree
     - pass in both modes at every corner. Func at SS: lclk 244.1 to 293.4 ps (skew 49.3), pclk 168.8 to 206.0 ps
       (skew 37.2), cfgclk 150.9 to 183.7 ps (skew 32.8). On the latest lclk path the mux stage takes 48.1 ps of
       its 35 ps line and the tree 245.3 of 270, so insertion stays 56.6 ps inside 350. Shift at SS: lclk 379.4
       to 428.7 ps, pclk 387.9 to 425.0 ps, cfgclk 382.8 to 415.6 ps
   * - check-hold-buffers
     - pass, 3.69% of standard-cell area (3,400 HB cells: 2,838 placed in func after the tree, 558 in shift, and 4
       delay cells on the ``scan_clk`` legs)
   * - check-vt
     - pass, SLVT 6.56% of standard cells
   * - check-reset-x
     - pass
   * - check-scan-shift
     - pass, 16 chains flushed
   * - check-clock-slew
     - nothing to measure, since neither SDC limits clock-path slew (sign-off's clocks check judges it)

Clock arrival at the registers behind each interface (``make port-clock-report`` on this database, func):

.. list-table::
   :header-rows: 1

   * - Corner
     - pclk (``phy_*``), min / mean / max (ps)
     - lclk (``m2s_*``, ``s2m_*``)
     - cfgclk (``apb_*``)
   * - SS
     - 168.8 / 182.3 / 205.9
     - 246.3 / 261.3 / 293.1
     - 150.9 / 155.7 / 183.7
   * - TT
     - 129.8 / 141.9 / 161.0
     - 189.2 / 201.5 / 229.9
     - 112.6 / 116.4 / 140.8
   * - FF
     - 108.2 / 119.8 / 136.9
     - 157.7 / 168.6 / 195.3
     - 91.4 / 94.9 / 117.3

Worst slack through the ports in func at SS: ``phy_*`` +20.9 ps setup and +67.4 ps hold, ``m2s_*``/``s2m_*``
+38.6 and +31.5 ps, ``apb_*`` +4,142.3 and +80.7 ps. At FF the port hold slacks are +28.9, +15.7 and +44.5 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0
     - Release 1.1
   * - Setup, worst, SS
     - -2.2 ps (pclk)
     - +20.9 ps (pclk)
   * - Hold, func, worst at FF
     - -3.2 ps on 9 endpoints
     - -4.7 ps on 2 endpoints
   * - Hold, shift, worst at SS / TT / FF
     - -34.7 / -19.8 / -15.4 ps
     - +14.1 / +5.8 / -4.7 ps
   * - Signal slew
     - 7 pins at SS, 6 at FF
     - pass
   * - pclk skew at SS (own check)
     - 88.1 ps
     - 37.2 ps
   * - lclk insertion and skew at SS (own check)
     - 299.5 / 57.7 ps
     - 293.4 / 49.3 ps
   * - Hold buffers (own check)
     - 4.11%
     - 3.69%
   * - Workload power
     - 228.2 mW
     - 227.4 mW

After the release run
---------------------

Two attempts at the hold miss followed, and neither changed the release:

- Hold repaired with 20 ps of margin instead of 10, after the tree and in the shift session (commit cddd987, a
  fresh clone). The repair after the tree found 10,276 endpoints and inserted 9,554 hold buffers, against 2,838 with
  10 ps, and the shift session 925 against 558. Where they went was not counted. The flow times the scan hops in
  func with ``scan_en`` free, and those short paths are the likely bulk. At the area of an HB4 cell that is about 1,070 um2 of hold cells, over the 10% limit of the
  project's hold-buffer check, so the run was stopped at global routing and the margin went back to 10 ps.
- The routed-database ECO on this run's database (``runs/eco_trials.rst``). Its detailed route now reroutes only the
  changed nets, but it stopped on DRT-1231 and after the retry kept 140 violations, so the ECO is not part of the
  build.

Not checked
-----------

- ``signoff run --release`` was not run, since items are pending.
- The routed-database ECO is not part of the build (``runs/eco_trials.rst``).
- The hand-off views' Liberty files come from the flow's own SPEF (``6_final.spef``) at each corner, not from
  sign-off's extraction of that corner.
