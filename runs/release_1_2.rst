Release run 1.2
===============

The release run is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit 60a640f with an empty
build folder, started at 08:10 UTC. The flow reached GDS and the hand-off views, and the whole sign-off run and the
project's own checks ran to the end. Wall time was 2 h 17 min on 8 threads: detailed routing took 33 minutes, the
ECO stage 45 minutes (its detailed route 36 minutes, 30.6 GB peak) and sign-off 20 minutes.

The router's database (``5_2_route.odb``) is byte for byte that of release run 1.1, since no script before the ECO
stage changed except by a comment. Its violations went 21,411, 3,599, 2,503, 102, 3, 0 as in that run.

Change since release 1.1
------------------------

The ECO stage is now part of the build, and the final stage reads its database. The stage repairs the router's
database in func and shift on parasitics extracted in a process of its own, as before, and then takes the wires
off every signal net and routes the block again from its guides with the route stage's arguments. The changed
nets carry the incremental global route's guides, and every other net the route stage's. Routing only the changed
nets had stopped three times on DRT-1231 (``runs/eco_trials.rst``).

::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 20 buffers in 13 nets.
    [INFO RSZ-0046] Found 193 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 87 hold buffers.
    [INFO FLW-0970] func and shift: 249 cells new, resized or moved, 500 nets changed (0 unwired here after global routing), 504 nets without wires
    [INFO FLW-0974] wires taken off 64475 more nets, 64979 nets without wires, 0 of them without guides
    [INFO DRT-0199]   Number of violations = 21710.    (iterations 0 to 6: 21,710, 3,716, 2,465, 87, 1, 1, 0)
    [INFO FLW-0971] routed database after the ECO written, with no router violations

Verdict
-------

::

    SIGNOFF PASS turbanshell_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The block is signed off at this commit. ``--record`` wrote ``runs/signoff.csv`` from this run.

The release bars were then run on the same build, in a folder of their own
(``signoff run signoff/turbanshell_ll.toml --release``, 21 minutes). Its record check compared the run's figures
with ``runs/signoff.csv`` (30 items) and passed::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS turbanshell_ll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, crossings, equiv, parasitics, corners, lvs, bench, macros,
       coverage, exceptions, clocks, constrained, sdc, power, gatesim, drc, routing, ir, mutants, rtl, goals
     - pass (26)
   * - electrical
     - pass. Worst slew 253.7 ps at SS against 320, worst capacitance 15.1 fF at FF against 23.0
   * - slack
     - pass in both modes at every corner (table below)
   * - ir
     - 1.59% on VDD, 2.88% on VSS
   * - drc
     - every judged rule passes on 83 windows

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Worst hold endpoint
   * - func SS
     - +22.1 (``phy_tx_ready`` into ``u_tx_fifo.read_available``)
     - +28.3
     - ``u_tx_launch.entry_zero[245]`` (SI)
   * - func TT
     - +152.4
     - +15.2
     - ``u_tx_launch.entry_one[180]`` (SI)
   * - func FF
     - +207.0
     - +6.9
     - ``u_tx_pack.out_payload[47]`` (SI)
   * - shift SS
     - +2,253
     - +18.6
     - ``u_tx_ingress.drs_entry_data[503]`` (SI, from ``scan_in[12]``)
   * - shift TT
     - +2,414
     - +15.2
     - ``u_tx_launch.entry_one[180]`` (SI)
   * - shift FF
     - +2,499
     - +6.9
     - ``u_tx_pack.out_payload[47]`` (SI)

The two endpoints that missed in release run 1.1 (``u_rx_crc.out_flit[514]`` at -4.7 ps and the scan hop into
``u_rx_crc.stage1_flit[294]`` at -0.9 ps) are among the 193 that the ECO's func session repaired. The ECO's own
timing on the routed result, with the flow's extraction, read the same worst hold at FF as sign-off (+6.942 ps on
``u_tx_pack.out_payload[47]``), and before the repair it had read the same miss (-4.652 ps).

Figures: 49,963 cells (sign-off size), cell area 9,416.4 um2, wire 536,760 um, workload power 227.4 mW, RX and TX
528 Gb/s in the workload and 561.1 Gb/s at line rate, retry latency 28 ns against a 41.5 ns bound, mutants 29 of
30 and 18 of 20.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-clock-tree
     - pass in both modes at every corner. Func at SS: lclk 244.5 to 294.2 ps (skew 49.7), pclk 168.7 to 204.3 ps
       (skew 35.6), cfgclk 151.2 to 183.9 ps (skew 32.7). On the latest lclk path the mux stage takes 47.9 ps of
       its 35 ps line and the tree 246.2 of 270, so insertion stays 55.8 ps inside 350. Shift at SS: lclk 374.9
       to 424.5 ps, pclk 379.9 to 415.5 ps, cfgclk 380.8 to 413.5 ps
   * - check-hold-buffers
     - pass, 3.93% of standard-cell area (3,625 HB cells, 225 more than release run 1.1's 3,400)
   * - check-vt
     - pass, SLVT 6.54% of standard cells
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
     - 168.7 / 181.9 / 204.3
     - 246.0 / 261.2 / 294.2
     - 151.2 / 155.8 / 183.9
   * - TT
     - 129.6 / 141.5 / 159.8
     - 189.0 / 201.5 / 230.9
     - 112.8 / 116.5 / 140.9
   * - FF
     - 108.1 / 119.5 / 135.9
     - 157.5 / 168.6 / 196.2
     - 91.6 / 94.9 / 117.3

Worst slack through the ports in func at SS: ``phy_*`` +22.1 ps setup and +67.3 ps hold, ``m2s_*``/``s2m_*``
+42.4 and +33.3 ps, ``apb_*`` +4,137.8 and +80.8 ps. At FF the port hold slacks are +29.3, +17.9 and +44.9 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.1
     - Release 1.2
   * - Verdict
     - FAIL (OPEN with the rows rewritten)
     - PASS
   * - Setup, worst, SS
     - +20.9 ps (pclk)
     - +22.1 ps (pclk)
   * - Hold, func, SS / TT / FF
     - +19.3 / +5.8 / -4.7 ps
     - +28.3 / +15.2 / +6.9 ps
   * - Hold, shift, SS / TT / FF
     - +14.1 / +5.8 / -4.7 ps
     - +18.6 / +15.2 / +6.9 ps
   * - Hold buffers (own check)
     - 3.69%
     - 3.93%
   * - Cell area
     - 9,391.1 um2
     - 9,416.4 um2
   * - Workload power
     - 227.4 mW
     - 227.4 mW

Not checked
-----------

- The hand-off views' Liberty files come from the flow's own SPEF (``6_final.spef``) at each corner, not from
  sign-off's extraction of that corner.
- The ECO stage has run on this one database. How it behaves when its repair changes many more cells, or when no
  net changes (FLW-0977), has not been run.
