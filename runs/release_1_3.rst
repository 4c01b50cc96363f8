Release run 1.3
===============

Release 1.3 is release 1.2 with ECO 1 (``runs/eco1.rst``). The release run is one ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone of commit e2eaf41 with an empty build folder, started at 23:20 UTC on
8 threads. It rebuilt release 1.2 and signed it off, ran ECO 1 on release 1.2's routed database beside that
sign-off, signed off the ECO'd block, ran the project's own checks on both, and wrote the ECO'd block's hand-off
views. ``make signoff`` ended with exit 0 after 2 h 54 min. ``runs/signoff.csv`` came out unchanged, since both
runs recorded the figures that it already held.

Release 1.2, rebuilt
--------------------

The router's database (``5_2_route.odb``: 34 minutes, 26.7 GB peak, violations 21,411, 3,599, 2,503, 102, 3, 0)
and the final database (``6_final.odb``) are byte for byte those of the release run at commit b42cde8
(``runs/eco1.rst``), whose router database was in turn release run 1.2's. The ECO
stage's route of the whole block went 21,710, 3,716, 2,465, 87, 1, 1, 0 as in release run 1.2 (35 minutes, 30.2 GB
peak). Sign-off::

    SIGNOFF PASS turbanshell_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure in its report equals that of the run at b42cde8 except ``rtl_simulation_s``, the bench's own run
time, and ``--record`` left ``runs/signoff.csv`` (release run 1.2's figures) unchanged. ``make check-own``
passed: func SS insertion lclk 244.5 to 294.2 ps (skew 49.7), pclk 168.7 to 204.3 (35.6), cfgclk 151.2 to 183.9
(32.7), every tree within limits in func and shift at SS, TT and FF, hold buffers 3.93% of standard-cell area,
SLVT 6.54%, four-state reset, and the scan shift flush of all 16 chains.

ECO 1
-----

The ECO's stages ran in the background from the end of release 1.2's final stage (01:04) to 01:45, and wrote the
same patch and repairs as in development::

    [INFO FLW-0980] functional patch: 18 cells added, 5 dead cells removed: _88805_ _57163_ _57158_ _57160_ _57157_
    [INFO FLW-0985] repair scope: 42 nets touched by the ECO, 135008 cells and nets held
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0986] hold on 21 register inputs of the ECO: 0 delay cells inserted, 0 still under the 10 ps margin
    [INFO FLW-0973] functional patch and repair written
    [INFO FLW-0986] hold on 21 register inputs of the ECO: 2 delay cells inserted, 0 still under the 10 ps margin
    [INFO FLW-0970] func and shift: 20 cells new, resized or moved, 44 nets changed (0 unwired here), 44 nets without wires, 0 of them without guides

The route's first attempt stopped on the same pin as in every earlier run, and the second, in a session of its
own from the first one's database, converged (17.5 minutes, 26.6 GB peak)::

    [ERROR DRT-1231] Pin u_tx_pack.out_payload\[190\]$_SDFFCE_PN0P_/SE does not have access point
    [INFO FLW-0989] attempt 1 stopped on DRT-1231: 27 nets beside it, attempt 2 follows
    [INFO FLW-0975] attempt 2: wires taken off 27 more nets
    [INFO DRT-0199]   Number of violations = 197.    (iterations 0 to 3: 197, 64, 57, 0)
    [INFO FLW-0988] detailed route attempt 2 ended with no violations, 71 nets rerouted
    [INFO FLW-0971] routed database after ECO 1 written, with no router violations, 71 nets rerouted

The ECO's routed and final databases are byte for byte those of the route stage's rerun in the ECO's record, so
the ECO is repeatable from a clean checkout. Sign-off::

    SIGNOFF PASS turbanshell_ll_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Among the 29 are lock (the frozen RTL unchanged), rtl, design, bench (18 of 18), coverage, mutants, equiv (the
final netlist against the ECO's synthesis netlist), frozen (ports, pins, pin order, outline, clock tree and
placement: 0 changes beyond the three registers and five gates under ``except``), goals (cells added 20 of at most
40, removed 5 of 10, moved 0, resized 0, nets rerouted 96 of 2,000), slack in func and shift at SS, TT and FF,
electrical, clocks, DRC, LVS, routing, IR drop and gate simulation.

``make check-own`` on the ECO's results passed: func SS insertion lclk 244.6 to 294.5 ps (skew 49.8), pclk 168.9 to
204.4 (35.5), cfgclk 151.0 to 183.7 (32.7), every tree within limits in func and shift at SS, TT and FF (shift at
SS: lclk 375.7 to 425.5, pclk 381.0 to 416.6, cfgclk 380.7 to 413.4), hold buffers 3.93% of standard-cell area
(3,627 HB cells: 3,625 of release 1.2 and the ECO's two), SLVT 6.54%, four-state reset, and the scan shift flush of
all 16 chains (chain 0 now 766 flops, chain 14 876). The clock-pin slew check has nothing to measure, as in release
1.2, since neither SDC limits clock-path slew; sign-off's clocks check judges it.

``make eco1-views`` wrote the ECO'd block's views, each corner's Liberty view in a session of its own from
sign-off's extraction of that corner.

Before and after
----------------

Both columns come from this run's two sign-off reports; ``make eco1-compare`` (commit 5e20a5f, run on this build
folder after the release run) printed the table:

.. Generated by scripts/compare_signoff.py from the sign-off reports of turbanshell_ll and turbanshell_ll_eco1;
   rerun it rather than editing this table.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2
     - ECO 1 (release 1.3)
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, func, SS (ps)
     - 22.1
     - 22.1
   * - Setup slack, func, TT (ps)
     - 152.4
     - 151.9
   * - Setup slack, func, FF (ps)
     - 207.0
     - 207.2
   * - Setup slack, shift, SS (ps)
     - 2,253.0
     - 2,252.2
   * - Setup slack, shift, TT (ps)
     - 2,414.2
     - 2,413.5
   * - Setup slack, shift, FF (ps)
     - 2,499.4
     - 2,498.2
   * - Hold slack, func, SS (ps)
     - 28.3
     - 28.2
   * - Hold slack, func, TT (ps)
     - 15.2
     - 15.2
   * - Hold slack, func, FF (ps)
     - 6.9
     - 7.5
   * - Hold slack, shift, SS (ps)
     - 18.6
     - 19.1
   * - Hold slack, shift, TT (ps)
     - 15.2
     - 15.2
   * - Hold slack, shift, FF (ps)
     - 6.9
     - 7.5
   * - Mean clock arrival, lclk, func, SS (ps)
     - 241.5
     - 242.0
   * - Mean clock arrival, lclk, func, TT (ps)
     - 186.4
     - 186.8
   * - Mean clock arrival, lclk, func, FF (ps)
     - 156.0
     - 156.4
   * - Mean clock arrival, pclk, func, SS (ps)
     - 170.6
     - 170.8
   * - Mean clock arrival, pclk, func, TT (ps)
     - 132.7
     - 132.8
   * - Mean clock arrival, pclk, func, FF (ps)
     - 112.0
     - 112.1
   * - Mean clock arrival, cfgclk, func, SS (ps)
     - 145.5
     - 145.3
   * - Mean clock arrival, cfgclk, func, TT (ps)
     - 109.0
     - 108.9
   * - Mean clock arrival, cfgclk, func, FF (ps)
     - 88.8
     - 88.8
   * - Mean clock arrival, scan_clk, shift, SS (ps)
     - 365.2
     - 366.3
   * - Mean clock arrival, scan_clk, shift, TT (ps)
     - 271.2
     - 272.0
   * - Mean clock arrival, scan_clk, shift, FF (ps)
     - 218.8
     - 219.5
   * - Clock skew, worst (ps)
     - 46.4
     - 47.4
   * - Port skew, worst (ps)
     - 33.9
     - 33.7
   * - Clock-pin slew, worst (ps)
     - 31.4
     - 31.4
   * - Registers
     - 11,772
     - 11,775
   * - Logic cells
     - 49,963
     - 49,976
   * - Placed cells
     - 63,211
     - 63,226
   * - Cell area (um2)
     - 9,416.4
     - 9,418.3
   * - Utilisation (%)
     - 56.24
     - 56.24
   * - Workload power (mW)
     - 227.43
     - 227.44
   * - Leakage power (mW)
     - 3.107
     - 3.107
   * - Static IR drop, worst rail (%)
     - 2.88
     - 2.88
   * - Wire length (um)
     - 536,760
     - 536,990
   * - Vias
     - 660,763
     - 660,906
   * - Router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - Crossings
     - 819
     - 820
   * - Cells added (frozen check)
     - n/a
     - 20
   * - Cells removed (frozen check)
     - n/a
     - 5
   * - Cells moved (frozen check)
     - n/a
     - 0
   * - Cells resized (frozen check)
     - n/a
     - 0
   * - Nets rerouted (frozen check)
     - n/a
     - 96

The clock arrivals move by at most 1.1 ps: the router moved the trunks of the three trees while routing the ECO's
nets, which sign-off's frozen check allows, since the tree's cells and connections are unchanged.

Clock arrival at the registers behind each interface and the worst slack through the ports, func
(``make port-clock-report`` on each release's final database of this build, run after the release run):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers behind
     - Arrival min / mean / max, release 1.2 (ps)
     - Release 1.3
     - Port setup slack, 1.2 / 1.3 (ps)
     - Port hold slack, 1.2 / 1.3 (ps)
   * - SS
     - ``phy_*`` (pclk)
     - 168.7 / 181.9 / 204.3
     - 168.9 / 182.1 / 204.4
     - +22.1 / +22.1
     - +67.3 / +67.3
   * - SS
     - ``m2s_*``, ``s2m_*`` (lclk)
     - 246.0 / 261.2 / 294.2
     - 246.8 / 261.6 / 294.5
     - +42.4 / +42.6
     - +33.3 / +33.6
   * - SS
     - ``apb_*`` (cfgclk)
     - 151.2 / 155.8 / 183.9
     - 151.0 / 155.6 / 183.7
     - +4,137.8 / +4,137.8
     - +80.8 / +80.8
   * - TT
     - ``phy_*`` (pclk)
     - 129.6 / 141.5 / 159.8
     - 129.8 / 141.7 / 159.9
     - +192.8 / +192.8
     - +46.5 / +46.6
   * - TT
     - ``m2s_*``, ``s2m_*`` (lclk)
     - 189.0 / 201.5 / 230.9
     - 189.7 / 201.8 / 231.1
     - +152.4 / +151.9
     - +25.6 / +25.1
   * - TT
     - ``apb_*`` (cfgclk)
     - 112.8 / 116.5 / 140.9
     - 112.7 / 116.4 / 140.8
     - +4,295.7 / +4,295.7
     - +57.7 / +57.7
   * - FF
     - ``phy_*`` (pclk)
     - 108.1 / 119.5 / 135.9
     - 108.3 / 119.6 / 136.0
     - +283.4 / +283.3
     - +29.3 / +29.3
   * - FF
     - ``m2s_*``, ``s2m_*`` (lclk)
     - 157.5 / 168.6 / 196.2
     - 158.3 / 169.0 / 196.5
     - +207.0 / +207.2
     - +17.9 / +18.1
   * - FF
     - ``apb_*`` (cfgclk)
     - 91.6 / 94.9 / 117.3
     - 91.5 / 94.8 / 117.2
     - +4,378.8 / +4,378.8
     - +44.9 / +44.9

Views
-----

``make eco1-compare`` found the abstract LEF and both pin-order files of the two releases byte for byte the same,
and the Liberty views different in 8 entries, all on three ``pclk`` ports (the table in *Turbanshell-LL
integration notes*, section *Release 1.3 (ECO 1)*); no other arc moves by as much as 1.5 ps.
``make eco1-compare-fail-demo`` showed the byte comparison failing on a pin-order file with one pin's layer changed.

Sign-off's extraction of each corner (``parasitics/CORNER.spef`` of each run) is the flow's ``6_final.spef`` apart
from the date line, for both releases, and release 1.2's Liberty views written again from sign-off's extraction
(``make views-write VIEW_SPEF_DIR=build/signoff/turbanshell_ll/parasitics`` into a scratch folder) are byte for
byte those that ``make views`` wrote from the flow's SPEF. Release 1.2's handed-off views therefore are what
sign-off's extraction gives.

Release bars
------------

The ECO's release bars were then run on the same build, in a folder of their own
(``signoff run signoff/turbanshell_ll_eco1.toml --release --out build/signoff_release/turbanshell_ll_eco1``, 19
minutes). Its record check compared the run's figures with ``runs/signoff.csv`` (30 items) and passed::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS turbanshell_ll_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's release bars were not run again in this run; release run 1.2 passed them on the same databases,
which this run rebuilt byte for byte.
