Routed-database ECO trials
==========================

The ECO stage (``flow/eco``) repairs the router's database on extracted parasitics and routes the block again. It
reads ``5_2_route.odb`` (the router's database before the fill) and writes ``5_route.odb``, which the final stage
reads. It runs three sessions:

- func: SPEF extracted from the routed database in a process of its own and read for each corner,
  ``repair_design``, setup with 10 ps of margin and hold, then detailed placement with every existing cell LOCKED
  (PLACED again after it);
- shift: hold in shift mode on the func session's database with the same locked placement, then every signal net
  loses its wires and the detailed router routes the block again from its guides, with the route stage's
  arguments, followed by fill and ``global_connect``;
- report: the result timed in func with the SPEF extracted after routing.

Each repair session runs ``global_route -start_incremental`` before its first edit and ``-end_incremental``
after the placement, so the changed nets get new guides and every other net keeps the guides of the route stage.
The sections below follow the stage from rerouting the changed nets alone, which never converged, to routing the
whole block again (last section), which did.

The scan port buffers and the ``cfgclk`` clock repeater of run 13's trial are no longer in the ECO. Placement now
buffers the scan inputs after stitching, and the tree build moves far leaf buffers to their registers.

Cause and fix
-------------

Run 13's trial removed the wires of the 2,191 changed nets and ran a plain ``global_route``, which routed those
nets alone, on a grid that held none of the routed wires. Its detailed route rose past a million violations in
the first iteration. The stage now follows the incremental recipe of ``signoff help timing`` (section *ECOs*).

Func and shift need different SDCs, so they stay in two sessions. The global router of a session takes its pin
positions from the netlist that it loads and reroutes a net only when its pins move after that. A scratch test
on the global-routed database showed it: nets whose pins were disconnected and connected again, and a cell placed
again where it stood, gave ``[INFO GRT-0009] rerouting 0 nets``. The shift session could therefore not route the
func session's nets, and the func session routes them itself and writes their guides with its database. The
shift session finds the nets of both sessions against the router's netlist, which the func session writes to
``objects/.../5_4_eco_state.tcl``.

- A detailed route that stops with DRT-1231 (a pin without access point) is retried up to three times, each time
  with the wires of the reported pins' nets removed. That path has not run on a real database. Its pin parsing
  was tried on a scratch log with one instance pin and one ``PIN/scan_in[3]``, and both resolved to their nets.
- The stage fails (FLW-0976) unless the router ends with ``detailed_route_num_drvs`` at 0. A database with
  violations is written as ``5_4_eco_failed.odb``, never as ``5_route.odb``.
- With no changed net the shift session skips routing (FLW-0977), places the fill again and writes
  ``5_route.odb``.
- ``flow.mk`` shows each session's FLW-09xx lines and fails the stage on a log without its closing line. On the
  dry run below, a shift log that had no FLW-0971 printed ``5_4_eco_shift_dry: FAIL, no FLW-0971 in the log``
  and stopped make.

Test database
-------------

A first test database came from a separate detailed route of a trial tree's global route (frozen RTL, 6 threads).
It converged, and was then stopped in post-processing by a deadline that kept memory free for run 14's route, so
it wrote no database::

    [INFO DRT-0199]   Number of violations = 22563.    (iterations 0 to 6: 22,563, 3,873, 2,704, 55, 2, 2, 0)
    [INFO DRT-0267] cpu time = 05:11:29, elapsed time = 00:55:59, memory = 23605.11 (MB), peak = 26028.04 (MB)
    Took 3612 seconds: detailed_route ...
    make: *** [Makefile:553: do-5_2_route] Terminated

The trials below therefore read run 14's routed database (commit 8bb1239, the changed RTL; router at 8 threads:
21,297, 3,559, 2,302, 92 and 0 violations in iterations 0 to 4, 41 minutes, 30.1 GB peak).

Dry run
-------

The func and shift sessions were first run on the global-routed database, copied as ``5_3_fillcell.odb`` of a
scratch variant, with the extraction left out (nothing there has wires) and the shift session stopped before the
detailed route. The func session inserted 1,090 hold buffers on placement parasitics, and its global router
reported ``rerouting 2867 nets`` of the 2,958 changed ones. All 1,478 new nets had guides in the written
database, and every net without wires had guides before the detailed route.

Trial on the routed database
----------------------------

The repair sessions did what was asked::

    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 240 hold buffers.
    [INFO GRT-0009] rerouting 473 nets.
    [INFO FLW-0970] func: 245 cells new, resized or moved, 491 nets changed (0 unwired after global routing), 491 nets without wires
    [INFO GRT-0009] rerouting 94 nets.
    [INFO FLW-0970] func and shift: 293 cells new, resized or moved, 584 nets changed (0 unwired here after global routing), 584 nets without wires

The shift session's hold repair placed 48 buffers and took its worst hold slack from -51.451 ps to +10.003 ps
(placement estimates on the changed nets). The global router reports only the demand of the rerouted nets (0.08% and 0.12%, no overflow), on a resource
of 3,628,668 against 4,600,461 in the full route, since the routed wires hold the rest. The changed nets are
exactly the ones that lost their wires, so no unchanged net was unwired by the router's bookkeeping.

The detailed route did not converge. Its first iteration reported 805,140 violations by 30% of the die, as
in run 13's trial, so missing guides were not the only cause. It also took as much time and memory per part of the die
as the full route does, which suggests that the router works through every window, not only those of the 584
nets without wires::

    [INFO DRT-0157] Number of guides:     610510
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        elapsed time = 00:04:01, memory = 22264.99 (MB).
        Completing 30% with 805140 violations.
        elapsed time = 00:06:12, memory = 29070.96 (MB).
        Completing 70% with 1282393 violations.
        elapsed time = 00:14:33, memory = 29608.65 (MB).
      marker -- src: net11897
        bbox = ( 127.224, 120.996 ) - ( 127.26, 121.014 ) on Layer M2

The markers that the router printed name one net each, on M3 (190 of the 224 printed) and M2.

Two attempts at 6 threads were stopped by a memory guard, which kills the job when the machine's free memory
falls under 8 GB: at 20% of the first iteration with 24.4 GB, and again at 26.4 GB. The third, at 4 threads,
reached 29.9 GB and was stopped at 70% of the first iteration (1,282,393 violations) after 24 minutes of the shift
session, since it was diverging and the release run's own route needed the memory. The ECO wrote no ``5_route.odb``, and the after figures
below were not measured.

.. list-table::
   :header-rows: 1

   * - Figure (extracted, slow corner unless named)
     - Router's database
     - After the ECO
   * - func lclk setup WNS / TNS (ps), failing endpoints
     - -4.7 / -26.6, 8
     - not measured
   * - func worst hold SS / FF (ps)
     - +24.3 / +0.2
     - not measured
   * - shift worst hold SS / FF (ps), failing endpoints SS / FF
     - -51.5 / -28.5, 53 / 15
     - not measured
   * - HB delay cells
     - 3,494
     - not measured
   * - Router violations
     - 0
     - not measured

Time and memory (6 threads unless named):

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time
     - Peak memory
   * - func (extraction, repair, incremental global route)
     - 144 s
     - 2.9 GB
   * - shift up to the detailed route
     - about 8 minutes
     - 3.4 GB
   * - shift session with the detailed route to 70% of its first iteration, 4 threads
     - 1,431 s, stopped
     - 29.9 GB (30.7 GB by ``time``)

Release run 1.1's database
--------------------------

Three more trials read release run 1.1's routed database (``5_2_route.odb`` and ``5_3_fillcell.odb`` of commit
7ad797f), in a variant of their own.

The first was a probe of the router alone. Nineteen signal nets spread over the die lost their wires, every other
net lost its guides and kept its wires, and ``detailed_route`` ran on 6 threads. The router then read 180 guides
instead of 610,510 and routed only the nineteen nets. Its first iteration ended with 91 violations and its second
stood at 54 at 60% when a time limit stopped it. Each iteration still took about 10 minutes, since the router walks
every window of the die, and memory reached 25 GB. So the router keeps the wires of nets that have no guides, and the
stage now takes the guides off every wired net before routing (``eco_clear_guides``, FLW-0974), and gives them back
to a net that loses its wires on DRT-1231.

The second was the stage itself with that change, on 5 threads. The func session inserted 20 buffers for 17 slew
misses and 87 hold buffers, the shift session changed 20 more cells for 38 hold endpoints, and guides stayed on
the 504 unwired nets alone::

    [INFO FLW-0970] func and shift: 249 cells new, resized or moved, 500 nets changed (0 unwired here after global routing), 504 nets without wires
    [INFO FLW-0974] guides kept on 504 nets, taken off 64475 wired nets
    [INFO DRT-0157] Number of guides:     4906
        Completing 30% with 815232 violations.

The kernel's memory guard killed it at 29.9 GB in the first iteration, while sign-off of release run 1.1 was running.

The third inserted only the two HB1 cells that the release run's hold misses need, in one session with the stage's
own procedures (fillers removed, incremental global route, the two cells legalized with every other cell locked, 4
nets without wires and guides on those 4 alone). The flow's extraction read the same hold slack as sign-off before
the change (-4.652 ps). The router again reported 820,504 violations at 30% of its first iteration, and the trial
was stopped.

So the number of changed nets is not the cause. The markers that the router printed name one net each and are 18
by 36 nm on M2 and M3.

Cause
-----

Two more runs bisected between the probe and the stage, each judged at 30% of the router's first iteration:

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Extraction in the session
     - Edit
     - Violations at 30%
   * - probe
     - ``5_2_route.odb``
     - no
     - 19 nets unwired, no cell
     - 28
   * - two-cell trial
     - ``5_3_fillcell.odb``, fill removed
     - yes
     - 2 HB1 cells
     - 820,504
   * - two-cell trial without extraction
     - ``5_2_route.odb``
     - no
     - 2 HB1 cells
     - 24 (50 at the end of the iteration)
   * - stage from ``5_2_route.odb``
     - ``5_2_route.odb``
     - yes
     - 249 cells
     - 815,296
   * - stage, extraction in a process of its own
     - ``5_2_route.odb``
     - no (SPEF read)
     - 249 cells
     - 287

Extracting the routed database in the session that then routes again is what breaks the detailed route. The stage
now writes a copy of its database, extracts it in a process of its own and reads the SPEF back
(``eco_read_extracted``), and it reads the router's database from before the fill.

The stage in the build
----------------------

With the extraction moved out, the stage ran inside ``make signoff`` on release run 1.1's build folder (commit
4fc6550, 8 threads), whose stamps matched up to routing. The repair sessions made the same changes as before
(249 cells, 504 nets without wires), and the router fell from 1,026 violations after its first iteration to 101
after its second. At 70% of the third it stopped::

    [ERROR DRT-1231] Pin u_rx_unpack.rwd_data\[7\]$_DFF_P_/D does not have access point
    [ERROR FLW-0976] DRT-1231 on nets that have no wires left:

The register is not next to any cell that the func session added. The retry found no pin to free because it read
the log opened around the router, which stays empty, since the router writes to the session's log. The retry now
reads that log and the error message as well, and it also frees the signal nets of the cells within a row and
1 um of the blocked pin, since the pin's own net may have lost its wires already. The build went back to the
router's database for the final stage, and ``make eco`` stays a stage of its own.

The stage with the mended retry (commit cea95dc, 8 threads, a copy of release run 1.1's database) made the same
repair and stopped at the same pin. The retry freed 37 nets and routed again::

    [INFO FLW-0975] DRT-1231 on 37 nets, wires taken off 37 of them: {u_rx_unpack.data_in\[42\]} ...

.. list-table::
   :header-rows: 1

   * - Router attempt
     - Violations after each iteration
     - End
   * - 1
     - 1,026, 101
     - DRT-1231 at 70% of iteration 2 (``u_rx_unpack.rwd_data[7]/D``)
   * - 2 (37 more nets freed)
     - 1,253, 196, 145, then 140 for iterations 3 to 12
     - DRT-1231 in iteration 13 (``u_rx_crc.out_flit[316]/D``)
   * - 3 (25 more nets freed)
     - 1,368, 247, 203, then 199 for iterations 3 to 12
     - DRT-1231 in iteration 13 (``u_rx_unpack.rwd_data[105]/SI``), and the stage stopped (FLW-0976, third
       attempt)

From the fourth iteration on, each attempt left the same violations in place (140, then 199), while each iteration
took about 30 s, so it was working on a few windows only. The router's report was not written, since all three attempts
stopped on an error, so the violation types are not known. The three blocked pins are register inputs in the RX
datapath (``u_rx_unpack``, ``u_rx_crc``).

Left open by the reroute of changed nets
----------------------------------------

- The stage has not yet written a clean routed database. Its retry on DRT-1231 ran on a real route and freed
  the reported nets, and the route then kept 140 and, after a second retry, 199 violations.
- No sign-off run has read a database repaired by the stage, so the slack after it is not measured.
- The no-change path (FLW-0977) and the failure of the violation check on a real route have not run.
- Whether OpenRCX leaves the nets without wires unannotated, so that they keep their placement estimate, was not
  checked on the routed database.
- The shift session's global router does not see the func session's guides as used capacity, since guides are
  not loaded as usage. With 40 nets rerouted there this was judged minor and not measured.
- The bisection changed the start database and the extraction together in one step (two-cell trials), and the
  stage from ``5_2_route.odb`` then tied the divergence to the extraction. Whether reading ``5_3_fillcell.odb``
  with its fill taken out is also harmful was not tried on its own.

Whole block routed again
------------------------

``signoff help closing`` reports the same stop on an ASAP7 block (DRT-1231 ten minutes into an ECO's detailed route,
on nets that were not touched) and a route that took the wires off every net and kept the guides, with slack within
7 ps. The shift session now does that (commit 60a640f). After the repair and the incremental global route, every
signal net loses its wires, and the detailed router runs with the route stage's arguments (``-droute_end_iter 14``,
``-drc_report_iter_step 5``). The stage stops unless every net without wires has guides (FLW-0979).

A trial on a copy of release run 1.1's database was killed by the kernel for memory (28.2 GB) in the router's second
iteration, since the release run's own route had started beside it. It is not counted. Release run 1.2 ran the
stage inside ``make signoff`` (8 threads)::

    [INFO FLW-0974] wires taken off 64475 more nets, 64979 nets without wires, 0 of them without guides
    [INFO DRT-0199]   Number of violations = 21710.
    [INFO DRT-0199]   Number of violations = 3716.
    [INFO DRT-0199]   Number of violations = 2465.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:12:16, elapsed time = 00:35:43, memory = 24919.93 (MB), peak = 30628.11 (MB)
    [INFO FLW-0971] routed database after the ECO written, with no router violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's database (flow extraction)
     - After the ECO (flow extraction)
     - After the ECO (sign-off)
   * - Worst setup, SS
     - +27.0 ps (pclk), lclk +40.0
     - +27.9 ps (pclk), lclk +47.5
     - +22.1 ps
   * - Worst hold, func, FF
     - -4.652 ps, 3 endpoints failing
     - +6.942 ps
     - +6.9 ps
   * - Worst hold, shift, SS / FF
     - n/a
     - +12.3 / +6.9 ps
     - +18.6 / +6.9 ps
   * - HB delay cells
     - 3,400
     - 3,625
     - 3.93% of cell area (own check)

The routed database then passed every sign-off check (``runs/release_1_2.rst``). The full detailed route costs
about as much time as the route stage's (36 against 33 minutes), and its peak memory was 30.6 GB against 25.9 GB,
so no other detailed route can run beside it on this machine.

