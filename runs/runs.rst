Runs
====

One row per run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and
the specification's uncertainty. Placed runs have ideal clocks and no extracted parasitics, so their slack is an
estimate. Macro timing rests on the typical-only fake SRAM views and is an estimate at every corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - lclk WNS (ps)
     - TNS (ps)
     - Worst hold SS / FF (ps)
     - Overflow
     - DRC markers
     - Cell area (um2)
     - Record
   * - trial synthesis, depth 4 / 5 / 6
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,793 / 7,242 / 7,626
     - `Trial synthesis and queue depth <trial_synthesis.rst>`_
   * - place run 1 (depth 5, earlier RTL)
     - detailed placement
     - +7.9
     - 0
     - +39.8 / +16.1
     - 0 (global-route probe)
     - not routed
     - 8,587 with taps
     - `First placement <place_run1.rst>`_
   * - place run 3 (depth 4)
     - detailed placement
     - +27.6
     - 0
     - +38.8 / +15.9
     - 0 (global-route probe)
     - not routed
     - 8,313 with taps
     - `Placement with scan enable free <place_run3.rst>`_
   * - place run 6 (depth 4, stitched chains, new core)
     - detailed placement
     - +31.7
     - 0
     - n/a / -14.6 before the tree
     - n/a
     - not routed
     - 53.4% utilization
     - `First clock trees and global route <tree_run7.rst>`_
   * - tree run 7 (balanced tree)
     - global route, detailed route stopped
     - +2.3 after global-route repair
     - 0
     - +10.0 after repair
     - 0 (25.05% usage)
     - not reached
     - 56.0% utilization
     - `First clock trees and global route <tree_run7.rst>`_
   * - place run 8 (current RTL, CI build of commit 46bd17d)
     - detailed placement
     - +38.7
     - 0
     - +22.4 / -15.0 before the tree (609 endpoints at FF)
     - n/a
     - not routed
     - 52.97% starting utilization
     - `Placement of the current RTL <place_run8.rst>`_
   * - run 9 (trial of commit 600b881)
     - global route, three trials; detailed route pass 0
     - +7.6 after the tree
     - 0
     - +8.3 FF after the tree
     - 0 before the incremental reroute, which stopped (GRT-0229, GRT-0232)
     - router: 37,562 after pass 0, then stopped
     - 55.4% utilization
     - `Global-route trials on the crossing-FIFO fix <route_run9.rst>`_
   * - runs 10 and 11 (frozen RTL, commit 5802bab)
     - detailed route iteration 16, killed for memory in both
     - +22.7 after the tree
     - 0
     - +8.8 FF after the tree
     - 0 (680,214 um)
     - router: 57 from iteration 13, all signal to supply on M3
     - 55.3% utilization after the tree
     - `Frozen RTL through the tree and detailed route <route_run10.rst>`_
   * - run 12 (frozen RTL, one-cut rail stacks, commit 0246df2)
     - GDS; first whole sign-off run
     - +16.0 routed (pclk -37.7)
     - -678.6 (pclk)
     - +2.0 / -12.7 routed, 56 endpoints at FF
     - 0 (648,390 um)
     - router 0 after iteration 6; sign-off: a VDD-VSS short, 6,256 markers in 4 judged rules
     - 55.2% utilization after the tree
     - `Routed runs 12 and 13 <route_run12.rst>`_
   * - run 13 (frozen RTL, M8 straps on their own rails, commit 1d457e1)
     - GDS, views, whole sign-off run (FAIL on drc, slack, clocks, electrical, all pending)
     - +16.4 routed (pclk -38.0)
     - -679.8 (pclk)
     - +1.6 / -12.7 routed, 63 endpoints at FF
     - 0 (648,390 um)
     - router 0; sign-off: 4,786 markers in 3 judged rules, no short
     - 55.2% utilization, hold cells 3.42%, SLVT 6.15%
     - `Routed runs 12 and 13 <route_run12.rst>`_
   * - tree trials A to E (frozen RTL and run 14's placement)
     - global route
     - n/a
     - n/a
     - trial D: 0 / 0 in func and shift (own timing setup on the global route)
     - 0
     - not routed
     - func / shift hold buffers 2,830 / 640 (trial D)
     - `Clock trees judged on the global route <tree_trials.rst>`_
   * - run 14 (changed RTL, new grid and trees, commit 8bb1239)
     - GDS, views, whole sign-off run (FAIL on slack and stale pending rows; open clocks, electrical)
     - -7.1 sign-off at SS (31 endpoints)
     - -108 sign-off
     - func met; shift -51.4 SS, -28.5 FF sign-off
     - 0
     - router 0; sign-off: every judged rule passes
     - 9,381.5 um2, hold cells 3.80%, SLVT 6.66%
     - `Routed run 14 <route_run14.rst>`_
   * - release run 1.0 (commit b62e636, fresh clone, empty build)
     - GDS, views, whole sign-off run (FAIL on four unlisted misses; OPEN with them listed)
     - met; pclk -2.2 sign-off at SS (2 endpoints)
     - -2.7 sign-off
     - func -3.2 FF; shift -34.7 SS, -15.4 FF sign-off
     - 0
     - router 0; sign-off: every judged rule passes
     - 9,414.1 um2, hold cells 4.11%, SLVT 6.59%
     - `Release run 1.0 <release_1_0.rst>`_
   * - trial s5 (branch buffers moved, shift offsets, scan_mode repaired)
     - global route
     - -8.5 at SS (project's setup on the global-route estimate)
     - n/a
     - func -6.3 FF; shift clean at SS and FF (project's setup)
     - 0
     - not routed
     - pclk skew 38.4 ps at global route
     - `Clock trees judged on the global route <tree_trials.rst>`_
   * - release run 1.1 (commit 7ad797f, fresh clone, empty build)
     - GDS, views, whole sign-off run (FAIL on stale pending rows and one hold miss; OPEN with the rows rewritten)
     - met; +38.6 lclk, +20.9 pclk sign-off at SS
     - 0
     - func +19.3 SS, -4.7 FF; shift +14.1 SS, -4.7 FF sign-off
     - 0
     - router 0; sign-off: every judged rule passes
     - 9,391.1 um2, hold cells 3.69%, SLVT 6.56%
     - `Release run 1.1 <release_1_1.rst>`_
   * - hold margin 20 (commit cddd987, fresh clone)
     - tree and shift repair, stopped at global route
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - 9,554 func and 925 shift hold buffers (2,838 and 558 at margin 10)
     - `Release run 1.1 <release_1_1.rst>`_
   * - ECO stage on release run 1.1's database (commits 4fc6550, cea95dc)
     - detailed route stopped on DRT-1231, then kept 140 violations after the retry
     - n/a
     - n/a
     - -4.7 FF before the repair
     - 0
     - router 1,026, 101; after the retry 1,253 to 140
     - 249 cells new, resized or moved
     - `Routed-database ECO trials <eco_trials.rst>`_

   * - release run 1.2 (commit 60a640f, fresh clone, empty build)
     - ECO stage with the whole block routed again, GDS, views, whole sign-off run (PASS)
     - met; +22.1 pclk sign-off at SS (lclk +47.5 in the flow's ECO report)
     - 0
     - func +28.3 SS, +6.9 FF; shift +18.6 SS, +6.9 FF sign-off
     - 0
     - router 0 (ECO route 21,710 to 0 in seven iterations); sign-off: every judged rule passes
     - 9,416.4 um2, hold cells 3.93%, SLVT 6.54%
     - `Release run 1.2 <release_1_2.rst>`_
   * - release run for 1.3 (commit b42cde8, fresh clone, empty build)
     - release 1.2 rebuilt and signed off again (PASS); ECO 1 patched and repaired, its route stopped
     - release 1.2 as in its run; ECO 1 not measured
     - 0 (release 1.2)
     - release 1.2 as in its run; ECO 1 not measured
     - 0 (release 1.2)
     - release 1.2: router 0; ECO 1: 56 left after four attempts in one session
     - ECO 1: 18 cells and 2 hold cells added, 5 removed
     - `ECO 1 on release 1.2 <eco1.rst>`_
   * - ECO 1 route stage again (commit 61a0e58, release run for 1.3's build folder)
     - each route attempt in a session of its own; ECO 1's whole sign-off run (29 passed, record failed)
     - met; +22.1 sign-off at SS
     - 0
     - worst +7.5 sign-off over func and shift
     - 0
     - router 197, 64, 57, 0 in attempt 2 (71 nets rerouted); sign-off: every judged rule passes
     - 9,418.3 um2, 3,627 HB cells
     - `ECO 1 on release 1.2 <eco1.rst>`_
   * - release run 1.3 (commit e2eaf41, fresh clone, empty build)
     - release 1.2 rebuilt byte for byte and signed off (PASS, 28 passed); ECO 1 on it signed off (PASS, 29
       passed); own checks pass on both; ECO'd block's views written
     - met; +22.1 pclk sign-off at SS in both releases
     - 0
     - release 1.3: func +28.2 SS, +7.5 FF; shift +19.1 SS, +7.5 FF sign-off
     - 0
     - release 1.2: ECO route 21,710 to 0; ECO 1: attempt 1 DRT-1231, attempt 2 197, 64, 57, 0 (71 nets);
       sign-off: every judged rule passes
     - 9,418.3 um2, 3,627 HB cells (3.93%), SLVT 6.54%
     - `Release run 1.3 <release_1_3.rst>`_
   * - ECO 2 development run (this checkout's build folder, commits after 5f69026)
     - release 1.2 and ECO 1 rebuilt; ECO 2 patched and repaired in func and shift; route attempt 1 unfinished;
       no sign-off run
     - +47.2 lclk, +28.4 pclk after the patch (placement estimate on the patched nets)
     - 0
     - +11.9 SS, -3.9 FF on a release scan path that the flow's SDC leaves unconstrained in scan_en
     - 0
     - ECO 1 as in release run 1.3; ECO 2 router 1,474, 138, 139, 2, then 1 in each further iteration of attempt 1
     - 573 cells and 9 hold cells added, 394 removed (ECO 2)
     - `ECO 2 on release 1.3 <eco2.rst>`_
   * - ECO 2 development run, continued (commit 3621d77, same build folder)
     - ECO 2's route stage again from its start, attempt 2 and the final stage by hand; sign-off in four parts with
       ``--only``: rtl fails (13 registers differ from the patched RTL), five checks unfinished; own checks pass
     - met; +22.4 sign-off at SS
     - 0
     - func +28.2 SS, +7.0 FF; shift +18.2 SS, +7.0 FF sign-off
     - 0
     - attempt 1 as before, ending on 1 marker; attempt 2 435, 44, 39, 0 (1,252 nets); sign-off: DRC and LVS
       pass, routing not finished
     - 9,432.7 um2, 3,636 HB cells (3.93%), SLVT 6.54%
     - `ECO 2 on release 1.3 <eco2.rst>`_
   * - ECO 2 patch with proof (commit cdab8bb, the development build folder)
     - ECO 2's patch stage again with the mended functional patch (95 register inputs); no route, no sign-off run
     - not read
     - n/a
     - ECO's 414 register inputs at least 10 ps in func (flow's hold repair)
     - n/a
     - not routed
     - 620 cells and 9 hold cells added, 467 removed (ECO 2)
     - `ECO 2 on release 1.3 <eco2.rst>`_
   * - release run 1.4 (commit cdab8bb, clean clone; build folder of a stopped release run with release 1.2's and
       ECO 1's stages)
     - releases 1.2 and 1.3 signed off again (PASS, 28 and 29 passed); ECO 2 made with the mended patch and signed off
       (PASS, 29 passed); own checks pass on all three; views written
     - met; +22.3 pclk sign-off at SS (release 1.4)
     - 0
     - release 1.4: func +28.2 SS, +7.0 FF; shift +18.3 SS, +7.0 FF sign-off
     - 0
     - ECO 2 attempt 1 1,526, 167, 147, 0 (1,029 nets); sign-off: every judged rule passes
     - 9,429.1 um2, 3,637 HB cells (3.93%), SLVT 6.52%
     - `Release run 1.4 <release_1_4.rst>`_
