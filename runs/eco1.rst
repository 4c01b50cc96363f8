ECO 1 on release 1.2
====================

ECO 1 makes the block leave DOWN only after ``phy_link_down_req`` has fallen at the port (*Turbanshell-LL ports and
registers*, section *Handshakes*). It is applied to release 1.2's routed database as ``make`` rebuilds it, with
``rtl/`` and the release's scripts unchanged, and the result is release 1.3. ``make eco1`` runs it in the flow
variant ``eco1``:

- ``eco1-sources``: ``rtl/`` and ``tb/`` copied to ``build/eco1`` and patched from ``eco/eco1``;
- ``synth``: the patched RTL synthesized by the release's synthesis settings, which gives ``files.synth`` of the ECO;
- ``eco1_patch`` (``flow/eco1/functional_patch.py``, ``flow/eco1/patch.tcl``): the functional patch, then repair
  in func;
- ``eco1_route`` (``flow/eco1/route.tcl``): hold in shift and the detailed route of the changed nets;
- ``eco1_final``: the stock final stage and GDS on the ECO's routed database.

The ECO's sign-off configuration is ``signoff/turbanshell_ll_eco1.toml``. Its ``[frozen]`` table starts from
release 1.2's ``6_final.odb`` and keeps ports, pins, pin order, outline, clock tree and placement, with the three
new registers and five swept gates named under ``except``.

Functional patch
----------------

No tool computes the patch. ``functional_patch.py`` reads the synthesis netlists of release 1.2 and of the patched
RTL and compares each register input. Synthesis restructures thousands of cones after any change, so a cone that
differs in structure is simulated in both netlists, bit-parallel with 4,096 random patterns on the register
outputs and ports, keyed by name so that both netlists see the same leaves. Only the inputs that differ there are
patched. Sign-off's ``equiv`` then proves the whole final netlist against the patched synthesis, so a missed input
would fail there. The cone of each changed input is copied back to register outputs and ports, without the
synthesis buffers, and the new registers go in as scan flops on their peer's clock leaf, scan enable and chain
position. Gates that fed only the reconnected inputs are swept::

    register inputs whose cone synthesis restructured: 5643, of which 2 differ under 4096 random patterns
    registers added: 3
      u_link_control.u_up_released_sync.data_out$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
      u_link_control.u_up_released_sync.stage_first$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
      u_link_control.up_released_phy$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
    register inputs changed: 2
      u_link_control.link_down$_SDFFE_PP1P_/D
      u_link_control.link_state[0]$_SDFFE_PP0P_/D
    cone cells copied: 15
    [INFO FLW-0980] functional patch: 18 cells added, 5 dead cells removed

``up_released_phy`` joins pclk chain 14 after ``link_up_phy``, and the two synchronizer flops join lclk chain 0 after
the two flops of ``u_link_up_sync``. ``scan_chains.txt`` of the variant is rewritten with the new lengths.

Repair scope
------------

The first trial repaired as the routed-database ECO stage does, over the whole block. The flow's SDC leaves
``scan_en`` free, so the func session saw 612 endpoints under the 10 ps hold margin, nearly all scan paths that
sign-off passed in release 1.2, and inserted 558 hold buffers on 1,160 nets. That would have touched timing that
integration has already taken, so the repairs now keep the margins but act only on the ECO's own nets: every cell
and net of the release is dont_touch during ``repair_design`` and setup repair, and hold is mended at the register
inputs on nets that the ECO touched, with HB delay cells ahead of the pin while setup stays 40 ps clear. In the
development runs func needed no delay cell and shift three.

Detailed route
--------------

The router's own check reads release 1.2's routed database with 747 markers (503 end-of-line keep-out, 119 metal
spacing, 54 corner spacing, 53 end-of-line spacing, 18 minimum width, over the whole die), although its route
ended with none and sign-off's deck passes the GDS. The patched database read 753, the six more being shorts at the
unrouted new nets. The first iteration of an incremental route therefore reroutes nets around markers far from the
patch. The attempts on the development build (a copy of release run 1.2's build folder, 8 threads):

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Attempt
     - Nets without wires
     - Result
   * - 1
     - the 45 nets that the patch and the repairs changed
     - stopped at 70% of iteration 0 on ``[ERROR DRT-1231] Pin u_tx_pack.out_payload\[190\]$_SDFFCE_PN0P_/SE does
       not have access point``, a register 40 um from any new cell, in both runs that reached it
   * - 2
     - and the 27 nets of the cells within a row and 1 um of the blocked pin
     - 244, 120, 113, 57, then 56 until the router stopped; 16 shorts at the new cells, 33 spacing markers
       between the rails and clock trunk wires that were kept, 7 end-of-line markers
   * - 3 (from attempt 2's database)
     - and the 870 nets named by a marker or on a cell within 1 um of one
     - 1,540, 85, 14, 2, 2, 0 in 17 minutes, 26.4 GB peak

On the first version of the patch (before the fix of F10 in *Turbanshell-LL design review*), attempt 2 with the nets
within 1 um all round the blocked pin (42 nets) converged as well (258, 77, 64, 0). ``route.tcl`` runs the three
attempts in one session and routes the whole block from its guides only after a third failure (FLW-0987), which
would change the parasitics of every net that integration has timed.

Release run
-----------

The release run was one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit b42cde8 with an empty
build folder, started at 18:25 UTC on 8 threads. It rebuilt release 1.2 and signed it off, and ECO 1's route did
not converge, so no release 1.3 was made. ``make signoff`` ended with exit 2.

Release 1.2 came out as before. The router's database (``5_2_route.odb``) is byte for byte release run 1.2's, the
ECO stage's route went 21,710 to 0 again (32 minutes, 30.8 GB peak), and its sign-off run ended::

    SIGNOFF PASS turbanshell_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` left ``runs/signoff.csv`` unchanged, and every project check passed on it (clock trees, clock-pin
slew, hold buffers 3.93%, SLVT 6.54%, four-state reset, scan shift of all 16 chains).

ECO 1 ran beside that sign-off. The patch and the repairs made the changes of the development runs::

    [INFO FLW-0980] functional patch: 18 cells added, 5 dead cells removed: _88805_ _57163_ _57158_ _57160_ _57157_
    [INFO FLW-0985] repair scope: 42 nets touched by the ECO, 135008 cells and nets held
    [INFO FLW-0986] hold on 21 register inputs of the ECO: 0 delay cells inserted, 0 still under the 10 ps margin:
    [INFO FLW-0986] hold on 21 register inputs of the ECO: 2 delay cells inserted, 0 still under the 10 ps margin:
    [INFO FLW-0970] func and shift: 20 cells new, resized or moved, 44 nets changed (0 unwired here), 44 nets without wires, 0 of them without guides

The route then ran its four attempts in one session:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Attempt
     - Nets without wires
     - Violations after each iteration
   * - 1
     - the 44 changed nets
     - stopped at 70% of iteration 0 on DRT-1231 at ``u_tx_pack.out_payload[190]/SE``, as in development
   * - 2
     - and 27 beside the blocked pin
     - 253, 120, 113, 57, then 56 in five more iterations
   * - 3
     - and 897 at the markers
     - 1,613, 122, 81, then 56 in five more iterations
   * - 4
     - the whole block (64,994 nets)
     - 21,779, 3,688, 2,607, 187, 71, 57, 57, then 56 in five more iterations (32 minutes, 28.3 GB peak)

Attempt 4 therefore wrote ``6_3_eco1_failed.odb`` and stopped the stage (FLW-0976). The ECO's sign-off run found
no database and failed every layout and timing check. Its function checks passed on the patched RTL and bench:
design (14 of 14), bench (18 of 18), coverage, mutants (29 of 30 and 18 of 20, the same three survivors as release
1.2), size (49,976 cells) and the synthesis half of gatesim.

Cause and fix
-------------

Attempts 2, 3 and 4 all ended on exactly 56 markers, although attempt 3 freed almost 900 nets around them and
attempt 4 every net, and release 1.2's own whole-block route of the same kind converges to 0. In development the
same 56 markers were cleared by one attempt in a new session that read attempt 2's database (1,540 to 0). The
router evidently keeps state from its first run in a session, and the markers that it carries over do not go.
Since commit cbecaa3 each attempt runs in a session of its own: an attempt that stops or leaves markers writes its
database (``6_3_eco1_attemptN.odb``) and the nets for the next, and ``make`` starts the next session from it, up to
the whole-block attempt 4.

Route stage again, attempts in sessions of their own
----------------------------------------------------

The ECO's route stage ran again in the release run's build folder at commit 61a0e58 (``make eco1``: the patch's
stamp matched, so only the route and final stages ran). Attempt 1 stopped on the same pin, and attempt 2, in a new
session from attempt 1's database with the same 27 nets freed, converged::

    [INFO FLW-0989] attempt 1 stopped on DRT-1231: 27 nets beside it, attempt 2 follows
    [INFO FLW-0975] attempt 2: wires taken off 27 more nets
    [INFO DRT-0199]   Number of violations = 197.    (iterations 0 to 3: 197, 64, 57, 0)
    [INFO FLW-0988] detailed route attempt 2 ended with no violations, 71 nets rerouted
    [INFO FLW-0971] routed database after ECO 1 written, with no router violations, 71 nets rerouted

The flow's shift summary after the route reads worst hold +12.4 ps at SS and +7.0 ps at FF, with 3,627 HB cells
(3,625 in release 1.2 and the ECO's two). This database is not from a release run: the stage ran on its own after
the release run had ended, so release 1.3 still needs one ``make signoff`` from a clean checkout.

The ECO's whole sign-off run on that database (``signoff run signoff/turbanshell_ll_eco1.toml``, same build
folder) passed every check but ``record``::

    SIGNOFF FAIL turbanshell_ll_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    fail listed: 12 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, ...

``runs/signoff.csv`` held only the ECO's function figures, which the release run had recorded before its layout
checks failed. A second whole run with ``--record`` on the same database wrote the rest and ended::

    SIGNOFF PASS turbanshell_ll_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Among the checks that passed are equiv (the final netlist against the ECO's synthesis netlist),
rtl, frozen (the three registers and five gates under ``except`` the only changes), goals, slack in func and
shift at SS, TT and FF, electrical, clocks, DRC, LVS, routing, IR drop and gate simulation.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (release run 1.2)
     - ECO 1 (route stage again, commit 61a0e58)
   * - Worst setup slack, every mode and corner
     - +22.1 ps
     - +22.1 ps
   * - Worst hold slack, every mode and corner
     - +6.9 ps
     - +7.5 ps
   * - Cell area
     - 9,416.4 um2
     - 9,418.3 um2
   * - Workload power
     - 227.4 mW
     - 227.44 mW
   * - Wire length
     - 536,760 um
     - 536,990 um
   * - Cells added and removed (the flow's count)
     - n/a
     - 20 added (the patch's 18 and two hold cells in shift), 5 removed, none moved or resized (goals passed)
   * - Nets rerouted (the route's own count)
     - n/a
     - 71

The project's own checks (``make check-own`` with the ECO's results folder) all passed on this database: func SS
insertion lclk 244.6 to 294.5 ps (skew 49.8), pclk 168.9 to 204.4 (35.5), cfgclk 151.0 to 183.7 (32.7), every
tree within limits in func and shift at SS, TT and FF, clock-pin slew, hold buffers 3.93% of cell area, SLVT 6.54%,
four-state reset, and the scan shift flush of all 16 chains, the two changed ones included. The ECO's hand-off
views were not built here.

Release run 1.3
---------------

One ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit e2eaf41 with an empty build folder made
release 1.3 (``runs/release_1_3.rst``). The ECO's route took the same two attempts, its routed and final databases
are byte for byte those of the route stage's rerun above, both configurations ended ``SIGNOFF PASS`` (28 and 29
passed), every project check passed on both, and the ECO'd block's hand-off views were written. That record also
holds the before-and-after table of every sign-off figure at each mode and corner, and the views' comparison.

