Release run 1.4
===============

Release 1.4 is release 1.3 with ECO 2 (``runs/eco2.rst``). The release run is one ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit cdab8bb, started at 03:16 UTC on 8 threads. Its build folder
was not empty: it was that of a release run at commit 3621d77 that had stopped in ECO 2's first route attempt. It
held release 1.2's and ECO 1's stages, whose inputs are the same at cdab8bb, so the flow's stamps let those stages
stand (``inputs unchanged since the last run`` for each) and ECO 2's stages ran from the patch, with the mended
functional patch. Every sign-off run, project check and hand-off view of the three configurations ran in this run.
``make signoff`` ended with exit 0 at 08:32 UTC, after 5 h 16 min. ``--record`` added ECO 2's 28 figures to ``runs/signoff.csv``
and left the other two configurations' rows unchanged.

Release 1.2 and release 1.3
---------------------------

Release 1.2's hand-off views were written again, and sign-off ran from 03:25 to 04:30::

    SIGNOFF PASS turbanshell_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO 1's sign-off ran from 04:49 to 06:10::

    SIGNOFF PASS turbanshell_ll_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` left both configurations' rows of ``runs/signoff.csv`` unchanged, and the table that
``scripts/compare_signoff.py`` prints from the two reports (run after the release run) is line for line that of
release run 1.3. ``make check-own`` passed on both, with release run 1.3's figures (release 1.2: func SS insertion lclk 244.5
to 294.2 ps, pclk 168.7 to 204.3, cfgclk 151.2 to 183.9; release 1.3: lclk 244.6 to 294.5, pclk 168.9 to 204.4,
cfgclk 151.0 to 183.7; hold buffers 3.93%, SLVT 6.54%, four-state reset, and the scan shift flush of all 16
chains), and ``make eco1-views`` wrote release 1.3's views again.

ECO 2
-----

The ECO's stages ran in the background beside release 1.2's sign-off and ended at 05:00. The functional patch gave the lines of the ECO's
record (section *Functional patch*): 95 register inputs changed, 13 of them (``u_retry_local.timer[3]`` to
``[15]``) found by the proof, 617 cone cells copied, and the closing check proving the patched release netlist
equal to the patched RTL's synthesis (0 differ, 0 undecided). The patch stage and the route::

    [INFO FLW-0980] functional patch: 620 cells added, 467 dead cells removed: ...
    [INFO FLW-0985] repair scope: 1019 nets touched by the ECO, 134234 cells and nets held
    [INFO FLW-0986] hold on 414 register inputs of the ECO: 9 delay cells inserted, 0 still under the 10 ps margin:
    [INFO FLW-0970] func: 629 cells new, resized or moved, 1028 nets changed (0 unwired after global routing), 1028 nets without wires
    [INFO FLW-0986] hold on 414 register inputs of the ECO: 1 delay cells inserted, 0 still under the 10 ps margin:
    [INFO FLW-0970] func and shift: 630 cells new, resized or moved, 1029 nets changed (0 unwired here), 1029 nets without wires, 0 of them without guides
    [INFO DRT-0199]   Number of violations = 1526.    (iterations 0 to 3: 1526, 167, 147, 0)
    [INFO FLW-0988] detailed route attempt 1 ended with no violations, 1029 nets rerouted
    [INFO FLW-0971] routed database after ECO 2 written, with no router violations, 1029 nets rerouted

The route converged in its first attempt (47 minutes, 28.3 GB peak), where the earlier patch's first attempt had
ended on one marker beside an SRAM. The flow's timing summary on the final database reads setup lclk +47.1 ps and
pclk +28.1 ps, hold +25.6 ps at the slow corner and +6.5 ps at the fast one, with 3,637 HB cells and 11,778 flops,
11,770 of them scan flops.

ECO 2's sign-off ran from 06:42 to 08:02::

    SIGNOFF PASS turbanshell_ll_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Among the 29 are lock (the frozen RTL unchanged), rtl (7 of 7; 215 of 40,441 compare points, the receive CRC's
lane partials, rest on random cycles, as its note says), equiv (the final netlist against the ECO's synthesis
netlist), design and bench (18 of 18) on the patched RTL, coverage (100% lines, 99.5% branches), mutants (29 of
30 and 18 of 20, the same survivors), gate simulation, frozen (ports, pins, pin order, outline, clock tree and
placement: nothing changed beyond the three registers and 467 swept cells under ``except``), goals (cells added
630 of at most 1,200, removed 467 of 800, moved 0, resized 0, nets rerouted 1,562 of 2,500), crossings (822),
slack in func and shift at SS, TT and FF,
electrical, clocks, DRC, LVS, routing and IR drop.

``make check-own`` on the ECO's results passed: func SS insertion lclk 245.2 to 294.5 ps (skew 49.3), pclk 168.9 to
204.4 (35.5), cfgclk 151.5 to 184.7 (33.2), every tree within limits in func and shift at SS, TT and FF (shift at
SS: lclk 380.0 to 429.3, pclk 385.4 to 420.9, cfgclk 384.3 to 417.5), hold buffers 3.93% of standard-cell area
(3,637 HB cells: release 1.3's 3,627 and the ECO's 10), SLVT 6.52%, the four-state reset script, and the scan
shift flush of all 16 chains (chain 14 now 877 flops and inverting). The clock-pin slew check has nothing to
measure, as before, since neither SDC limits clock-path slew; sign-off's clocks check judges it (31.5 ps at TT).

The worst signal slew rose from 253.7 to 307.4 ps at SS (limit 320), at ``_76425_/B`` on the output net of the
release register ``u_apb_regs.transaction_index[2]`` (an x1 scan flop), which the ECO's copied cones now load too
(28 loads). The patch's repair holds every net that feeds a release cell, so it left that net as it is.

``make eco2-views`` wrote the ECO'd block's views, each corner's Liberty view in a session of its own from
sign-off's extraction of that corner.

Before and after
----------------

Both columns come from this run's last two sign-off reports. ``make eco2-compare``, run on this build folder
after the release run, printed the table and compared the views:

.. Generated by scripts/compare_signoff.py from the sign-off reports of turbanshell_ll_eco1 and turbanshell_ll_eco2;
   rerun it rather than editing this table.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3
     - ECO 2 (release 1.4)
   * - Verdict
     - PASS
     - PASS
   * - Setup slack, func, SS (ps)
     - 22.1
     - 22.3
   * - Setup slack, func, TT (ps)
     - 151.9
     - 152.1
   * - Setup slack, func, FF (ps)
     - 207.2
     - 207.3
   * - Setup slack, shift, SS (ps)
     - 2,252.2
     - 2,180.0
   * - Setup slack, shift, TT (ps)
     - 2,413.5
     - 2,366.3
   * - Setup slack, shift, FF (ps)
     - 2,498.2
     - 2,465.0
   * - Hold slack, func, SS (ps)
     - 28.2
     - 28.2
   * - Hold slack, func, TT (ps)
     - 15.2
     - 15.2
   * - Hold slack, func, FF (ps)
     - 7.5
     - 7.0
   * - Hold slack, shift, SS (ps)
     - 19.1
     - 18.3
   * - Hold slack, shift, TT (ps)
     - 15.2
     - 15.2
   * - Hold slack, shift, FF (ps)
     - 7.5
     - 7.0
   * - Mean clock arrival, lclk, func, SS (ps)
     - 242.0
     - 242.0
   * - Mean clock arrival, lclk, func, TT (ps)
     - 186.8
     - 186.8
   * - Mean clock arrival, lclk, func, FF (ps)
     - 156.4
     - 156.4
   * - Mean clock arrival, pclk, func, SS (ps)
     - 170.8
     - 170.8
   * - Mean clock arrival, pclk, func, TT (ps)
     - 132.8
     - 132.8
   * - Mean clock arrival, pclk, func, FF (ps)
     - 112.1
     - 112.1
   * - Mean clock arrival, cfgclk, func, SS (ps)
     - 145.3
     - 145.8
   * - Mean clock arrival, cfgclk, func, TT (ps)
     - 108.9
     - 109.3
   * - Mean clock arrival, cfgclk, func, FF (ps)
     - 88.8
     - 89.0
   * - Mean clock arrival, scan_clk, shift, SS (ps)
     - 366.3
     - 370.0
   * - Mean clock arrival, scan_clk, shift, TT (ps)
     - 272.0
     - 274.7
   * - Mean clock arrival, scan_clk, shift, FF (ps)
     - 219.5
     - 221.5
   * - Clock skew, worst (ps)
     - 47.4
     - 47.6
   * - Port skew, worst (ps)
     - 33.7
     - 33.7
   * - Clock-pin slew, worst (ps)
     - 31.4
     - 31.5
   * - Registers
     - 11,775
     - 11,778
   * - Logic cells
     - 49,976
     - 50,133
   * - Placed cells
     - 63,226
     - 63,389
   * - Cell area (um2)
     - 9,418.3
     - 9,429.1
   * - Utilisation (%)
     - 56.24
     - 56.27
   * - Workload power (mW)
     - 227.44
     - 227.45
   * - Leakage power (mW)
     - 3.107
     - 3.107
   * - Static IR drop, worst rail (%)
     - 2.88
     - 2.88
   * - Wire length (um)
     - 536,990
     - 541,575
   * - Vias
     - 660,906
     - 665,180
   * - Router violations
     - 0
     - 0
   * - DRC violations
     - 0
     - 0
   * - Crossings
     - 820
     - 822
   * - Cells added (frozen check)
     - 20
     - 630
   * - Cells removed (frozen check)
     - 5
     - 467
   * - Cells moved (frozen check)
     - 0
     - 0
   * - Cells resized (frozen check)
     - 0
     - 0
   * - Nets rerouted (frozen check)
     - 96
     - 1,562

``make eco2-compare`` found the abstract LEF and both pin-order files of the two releases byte for byte the same::

    PASS  turbanshell_ll.lef identical in both releases
    PASS  turbanshell_ll_west.pins identical in both releases
    PASS  turbanshell_ll_east.pins identical in both releases

Of the Liberty views' 12,031 entries, 120 change by 2 ps or 0.05 fF or more at one corner at least, all on APB,
reset and scan ports and one ``s2m_ndr_hdr`` capacitance; no other arc moves by as much as 2 ps. At SS: the setup
constraints of ``apb_paddr`` to ``cfgclk`` grow by 34 to 85 ps (to at most 426 ps of the 10 ns period) and
``apb_pwrite``'s by up to 73 ps, ``apb_psel`` and ``apb_penable`` by 21 ps; ``apb_prdata``'s clock to output
grows by up to 37 ps; ``lrst_n`` gains a setup (recovery) arc to ``pclk`` (16.9 ps), since it now also resets the
new ``pclk`` synchronizer, and its arc to ``lclk`` moves from -134.1 to -95.5 ps; the scan ports move by under
5 ps, and pin capacitances by at most 1.2 fF.

Release bars
------------

The ECO's release bars were then run on the same build, in a folder of their own
(``signoff run signoff/turbanshell_ll_eco2.toml --release --out build/signoff_release/turbanshell_ll_eco2``, 87
minutes). Its record check compared the run's figures with ``runs/signoff.csv``::

    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS turbanshell_ll_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's and 1.3's release bars were not run again in this run; release runs 1.2 and 1.3 passed them.
