ECO 2 on release 1.3
====================

ECO 2 mends five faults of release 1.3 and makes release 1.4. It is applied to release 1.3's routed database as
``make`` rebuilds it (release 1.2 with ECO 1), with ``rtl/``, ``tb/`` and ECO 1's patches and scripts unchanged.
``make eco2`` runs it in the flow variant ``eco2``:

- ``eco2-sources``: ``rtl/`` and ``tb/`` copied to ``build/eco2``, patched with ECO 1's patches and then with
  ``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch``;
- ``synth``: the patched RTL synthesized by the release's settings;
- ``eco2_patch`` (``flow/eco2/functional_patch.py``, ``flow/eco2/patch.tcl``): the functional patch against
  release 1.3's synthesis netlist, then repair in func;
- ``eco2_route`` (``flow/eco2/route.tcl``): hold in shift and the detailed route of the changed nets;
- ``eco2_final``: the stock final stage and GDS.

The sign-off configuration is ``signoff/turbanshell_ll_eco2.toml``, with the locked limits of
``signoff/turbanshell_ll_eco2.limits.toml`` and a ``[frozen]`` table that starts from release 1.3's
``6_final.odb``.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Fault in release 1.3
     - Cause
     - Change
   * - ID, unmapped and configuration reads wait through ``lrst_n``, and for good after ``cfgrst_n`` with
       ``lclk`` stopped
     - ``lclk`` holds the refresh request through its reset, ``cfgclk`` opens the refresh transaction, and a local
       answer waited for every open transaction
     - ``apb_regs``: a local answer no longer waits for an open transaction, and keeps ``responding`` in the cycle
       in which a refresh completes
   * - An ``lrst_n`` after an odd number of reinit requests makes a ``phy_reinit_req`` pulse
     - The ``lclk`` reset clears the toggle, and ``pclk`` takes the return to 0 for a request
     - ``turbanshell_ll``: ``lrst_n`` drives a ``domain_reset`` in ``pclk`` (``u_link_reset_phy``), whose
       ``port_enable`` masks the pulse in ``link_control`` from the assertion until after the release
   * - An ``lrst_n`` after an odd number of ``RX_DROPS`` writes clears ``RX_DROPS``
     - The same, for the clear toggle
     - ``rx_phy_capture``: the same mask on the clear
   * - A lowered ``RETRY_TIMEOUT`` resends only after the count wraps
     - ``retry_local`` expired on ``timer == limit``
     - ``timer >= limit``, as the ack timer
   * - The read snapshot reloads in every ``lclk`` cycle of ``lrst_n``
     - ``take`` was high through the reset, since the reset held the acknowledge low
     - ``apb_regs``: ``lclk`` takes a request only out of reset, and the acknowledge has no reset, so a request
       taken before an ``lclk`` reset is completed once and the snapshot stays as loaded

Bench on release 1.3
--------------------

The ECO's bench (*Turbanshell-LL verification*, section *Resets and the APB (ECO 2)*) was built by Verilator with
release 1.3's RTL in place of the patched one and run with the twelve sign-off plusargs. Nine runs passed and three
failed, each on its new cases (item numbers as in the table above, 1 to 5 from the top)::

    test=apb
    [1] BENCH FAIL 15888.582 ns: read of 0x000 took 81 wait cycles, at most 4 for a register held in cfgclk
    [1] BENCH FAIL 15983.582 ns: ID, configuration and unmapped reads after cfgrst_n completed only once lclk ran again
    test=reset_alone,seed=1
    [2] BENCH FAIL 2070.019 ns: phy_reinit_req pulses 4.937 ns into lrst_n, later than 2 lclk plus 3 pclk cycles
    [2] BENCH FAIL 2070.019 ns: phy_reinit_req pulse number 2, the test allows 1
    [5] BENCH FAIL 2243.582 ns: lclk reset alone, phase 0: RX_DROPS read answered during lrst_n returned 7, 0 before
        the reset and 4 flits offered by its third lclk edge
    [2] BENCH FAIL 7209.019 ns: phy_reinit_req pulses 4.930 ns into lrst_n, later than 2 lclk plus 3 pclk cycles
    [5] BENCH FAIL 7383.582 ns: lclk reset alone, phase 2: RX_DROPS read answered during lrst_n returned 7, 0 before
        the reset and 4 flits offered by its third lclk edge
    [1] BENCH FAIL 11538.582 ns: read of 0x000 took 37 wait cycles, at most 4 for a register held in cfgclk
    [1] BENCH FAIL 11543.582 ns: RX_DROPS after one write since lrst_n: 0 of 6 ID, configuration and unmapped reads
        completed during lrst_n
    [3] BENCH FAIL 11613.582 ns: RX_DROPS after one write since lrst_n, lrst_n with no flit at phy_rx: RX_DROPS reads
        0, 5 before lrst_n and 0 flits were offered during the flush
    test=retry_timeout
    [4] BENCH FAIL 6001.999 ns: timed out after 48 ns waiting for the RETRY.Req resent once RETRY_TIMEOUT is lowered
        to 100

The other failures in those runs follow from these (a third pulse counted after the extra one, and the retry run's
replay and drain waiting out the old count). Seeds 2 to 8 of ``test=reset_alone`` catch items 1, 2, 3 and 5 every
time, and on seeds 5 and 7 the extra pulse falls inside the allowed window, so only the pulse count catches it.
With the patched RTL all twelve runs pass, and so do the extra seeds tried (``reset_alone`` 2 to 8, ``reset_all`` 1
and 3 to 9, ``apb`` 2 and 3, ``retry_timeout`` 2 and 3, ``link_down`` 2 and 3).

Each mend was also reverted alone on the patched RTL, with all twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mend reverted
     - Result
   * - Local answer waits for an open transaction
     - ``apb`` (81 wait cycles) and ``reset_alone`` (0 of 6 reads during ``lrst_n``) fail
   * - Reinit pulse not masked
     - ``reset_alone`` fails (pulse 4.9 ns into ``lrst_n``)
   * - ``RX_DROPS`` clear not masked
     - ``reset_alone`` fails (``RX_DROPS`` reads 0, was 5)
   * - Timer compares with ``==``
     - ``retry_timeout`` fails (no resend within the bound)
   * - Take not gated by the reset, acknowledge cleared by it
     - ``reset_alone`` fails (7 where 0 was due, phases 0 and 2)
   * - Take not gated by the reset alone
     - ``reset_alone`` fails (a crossing read completed during ``lrst_n``)
   * - Acknowledge cleared by ``lrst_n`` alone
     - ``retry_timeout`` fails (resent flits left before ``lrst_n`` and the write completed after the release,
       10 of 13 rounds)

The acknowledge mend at first survived the bench. With the take gated and the acknowledge cleared by the logic
reset, an access that ``lclk`` takes in the last cycles before that reset loses its answer if ``cfgclk`` has not
sampled it yet, waits through the reset and is taken again after the release. At the ports this equals an access
that waited across the reset, unless the first take left something that the reset does not clear. Reads, counter
clears, ``STATUS`` writes and ``CTRL.inject_parity`` leave nothing (the flit that the injection marks is never
replayed, since the link restarts), and a second ``RX_DROPS`` clear ends as one that waited. A lowered
``RETRY_TIMEOUT`` with the retry timer already past it does leave a trace, because the block resends its RETRY.Req
at once and the first frames reach ``phy_tx`` before the reset stops them.

``test=retry_timeout`` now ends with thirteen such writes, each followed by an ``lrst_n`` of 200 cycles asserted
3.0 to 9.0 ns after the write's access edge. A resent flit before the release shows that ``lclk`` took the write,
and *Turbanshell-LL ports and registers*, section *Access rules*, then requires the access to complete during the
reset. The bench was built by Verilator with ``-O1`` in a scratch folder, once with ECO 2's RTL and once with a
copy whose acknowledge is cleared by ``lrst_n`` again (the copy is not kept). The copy fails ten rounds with the
run's seed 1::

    BENCH FAIL 7573.582 ns: RETRY_TIMEOUT lowered 3.5 ns ahead of lrst_n: 1 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 8193.582 ns: RETRY_TIMEOUT lowered 4.0 ns ahead of lrst_n: 1 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 8813.582 ns: RETRY_TIMEOUT lowered 4.5 ns ahead of lrst_n: 2 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 9423.582 ns: RETRY_TIMEOUT lowered 5.0 ns ahead of lrst_n: 3 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 10043.582 ns: RETRY_TIMEOUT lowered 5.5 ns ahead of lrst_n: 2 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 10663.582 ns: RETRY_TIMEOUT lowered 6.0 ns ahead of lrst_n: 4 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 11283.582 ns: RETRY_TIMEOUT lowered 6.5 ns ahead of lrst_n: 4 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 11903.582 ns: RETRY_TIMEOUT lowered 7.0 ns ahead of lrst_n: 4 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 12523.582 ns: RETRY_TIMEOUT lowered 7.5 ns ahead of lrst_n: 4 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 13143.582 ns: RETRY_TIMEOUT lowered 8.0 ns ahead of lrst_n: 4 RETRY.Frame or RETRY.Req flits left
        before the release, so lclk had taken the write, which completed only after lrst_n rose
    BENCH FAIL 10 errors

The other eleven runs pass on the copy. ECO 2's RTL passes all twelve runs, and in the new rounds it sent 0 to 6
flits before the release and completed every write during ``lrst_n``. Seeds 2 to 8 of ``test=retry_timeout`` fail
the copy in 8 to 10 rounds and pass on ECO 2's RTL. At 3.0 ns with seed 1 no flit left before the release, so
that round checks nothing. Release 1.3's RTL with the new bench, in our own build with ``-O0``, still fails
``test=apb``, ``test=reset_alone`` and ``test=retry_timeout`` and passes the other nine runs. Its retry timer does
not act on the lowered value, so no flit is resent and the new rounds check nothing there.

With the new rounds, ``make bench-signoff-eco2`` passes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        18 of 18 items passed, 1350 s

Most of the 1,350 s is the Verilator build, slowed by other work on the machine. The twelve runs took 2.0 s
together there (sign-off's build uses ``-O1``), 1.9 s in the same check before the rounds, and 19.3 s in our own
build with ``-O0`` (17.5 s before the rounds, in an earlier build), against the 40 s that sign-off allows. The
rounds take ``test=retry_timeout`` from 6 to 14 us of simulated time and from 0.13 to 0.28 s.

The sign-off function checks on the patched RTL with release 1.3's bench (``signoff run
signoff/turbanshell_ll_eco2.toml --only design,bench,coverage,mutants`` in a scratch build) passed: design 14 of 14,
bench 18 of 18, coverage, and mutants with the same three survivors as releases 1.2 and 1.3.

Functional patch
----------------

``functional_patch.py`` is ECO 1's script with three additions. Synthesis names a register after its internal
cell type, and the APB acknowledge, which lost its reset, came out under another suffix, so a register that is
missing from one netlist and present in the other under the same base name and cell type keeps its release name.
The new reset synchronizer's two flops have an asynchronous reset, which no scan flop of the kit has, so they go in
as they are beside a peer of their own type and stay off the chains, like the release's other reset synchronizers;
the mask register goes in as a scan flop after ``u_phy_reset.port_enable`` in its chain. And a register input or
output port whose cone synthesis restructured, and whose two cones agree under the 4,096 random patterns, is
decided by proof: a pair of cones built only of affine cells (XOR, XNOR, inverters, buffers; each cell type's
Liberty function is tested on every input value) by their sums over GF(2) of the shared leaves, and any other pair
by ABC (``fraig``, then ``&sat3 -s`` with at most 100,000 conflicts for each output) on one and-inverter graph of
both cones, their leaves (ports and register outputs) shared by name. An input that the proof finds different or
leaves undecided is patched like one that the patterns told apart. The script's closing check, the patched
release netlist against the patched RTL's synthesis, uses the same proof on every restructured register input and
output port, and fails on a difference or an undecided point.

Without the proof, the script copied the cones of 82 register inputs, and the layout made with that patch failed
sign-off's rtl check on 13 bits of ``u_retry_local.timer`` (section *Sign-off of the development layout*). The
next state of timer bit *k* changes with the new ``>=`` compare only when the state machine is in WAIT, out of
reset, with no start or acknowledge, the timer past the limit, and the *k* bits below all ones. Under random
leaves that is 28 of 4,096 patterns for bit 0, 13 for bit 1, 4 for bit 2 and none for bits 3 to 15, so the
patterns told only bits 0 to 2 apart. The proof, run on the netlist that the earlier patch wrote (the closing
check's comparison), found exactly those 13 differences and no other::

    7253 pairs; 13 differ 0 undecided
      u_retry_local.timer[10]$_SDFFE_PP0P_/D differs
      ...
      u_retry_local.timer[9]$_SDFFE_PP0P_/D differs

The script's lines on the same two synthesis netlists, with the proof (release run 1.4 gives the same)::

    register inputs whose cone synthesis restructured: 7253, of which 82 differ under 4096 random patterns
    of the 7171 that agree and 5 restructured output ports, by SAT proof: 7163 equal, 13 differ, 0 undecided within 100000 conflicts
      u_retry_local.timer[10]$_SDFFE_PP0P_/D differs
      ...
    registers renamed to their release names: 1
      u_apb_regs.acknowledge$_SDFFE_PP1N_ as u_apb_regs.acknowledge$_SDFFE_PN0P_
    registers added: 3
      u_link_reset_phy.port_enable$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
      u_link_reset_phy.u_reset_sync.stage_first$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L)
      u_link_reset_phy.u_reset_sync.stage_second$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_L)
    register inputs changed: 95
    cone cells copied: 617
    release netlist with the patch: 620 cells added, 479 removed
    release netlist with the patch against the patched RTL's synthesis: 0 register inputs and outputs differ under 4096 random patterns []
    of the 7258 restructured ones that agree there, by SAT proof: 0 differ, 0 undecided within 100000 conflicts []

191 of the pairs are affine and decided by their sums (the receive CRC's lane partials among them); ABC takes the
other 6,985 in 270 s, the transmit CRC's enabled lane partials taking up to 15 s each. The script ran 11 minutes.
The 95 inputs are those of ``apb_prdata`` (17 bits), ``snapshot`` (16), ``responding``, ``apb_pslverr`` and the
acknowledge in ``apb_regs``, ``drop_count`` (15) and ``drops_gray`` (16) in ``rx_phy_capture``, ``state`` (2),
``timer`` (all 16), ``retry_count`` (8) and ``reinit_request`` in ``retry_local``, and ``phy_reinit_req``. Each
cone is copied back to register outputs and ports, so the patch is far larger than the logic that changed: the
read-data and snapshot multiplexers, the drop counter's incrementer and now the timer's come along whole.

On the routed database of release 1.3 the patch stage then reads::

    [INFO FLW-0980] functional patch: 620 cells added, 467 dead cells removed: ...
    [INFO FLW-0985] repair scope: 1019 nets touched by the ECO, 134234 cells and nets held
    [INFO FLW-0986] hold on 414 register inputs of the ECO: 9 delay cells inserted, 0 still under the 10 ps margin:
    [INFO FLW-0970] func: 629 cells new, resized or moved, 1028 nets changed (0 unwired after global routing), 1028 nets without wires

and the frozen table's exceptions are the three registers and those 467 swept cells.

The two sections that follow record the development run with the earlier patch (82 inputs, 573 cells added, 394
removed), which is where the rtl check's failure was found.

Development run
---------------

Release 1.2 and ECO 1 were rebuilt in a fresh build folder from this checkout (8 threads, with other work on the
machine). ECO 1 took its usual two route attempts (DRT-1231 at ``u_tx_pack.out_payload[190]/SE``, then 197, 64,
57, 0, 71 nets rerouted). ECO 2's patch stage then edited the database as the trial predicted::

    [INFO FLW-0980] functional patch: 573 cells added, 394 dead cells removed: ...
    [INFO FLW-0985] repair scope: 976 nets touched by the ECO, 133881 cells and nets held
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_76425_/B' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _02283_

``repair_design`` chose to buffer a touched net that also feeds a cell of the release, which the scope holds, and
stopped. Buffering such a net would move the release cell's input to the new buffer, so the scope now also holds
every touched net with a release cell among its loads. New cells can still be resized and the nets that only new
cells read can still be buffered.

With that scope the patch stage ran to its end::

    [INFO FLW-0980] functional patch: 573 cells added, 394 dead cells removed: ...
    [INFO FLW-0985] repair scope: 976 nets touched by the ECO, 134367 cells and nets held
    [INFO FLW-0986] hold on 401 register inputs of the ECO: 8 delay cells inserted, 0 still under the 10 ps margin:
    [INFO FLW-0970] func: 581 cells new, resized or moved, 984 nets changed (0 unwired after global routing), 984 nets without wires

Its timing summary on the patched database, with the patched nets at their placement estimate and every other
net as extracted, reads lclk WNS +47.2 ps and pclk +28.4 ps at the slow corner, with no failing setup endpoint.
Hold in func reads +11.9 ps at the slow corner and -3.9 ps at the fast one on two scan inputs of the release
(``u_tx_pack.out_payload[268]/SI``), which the flow's SDC leaves unconstrained in ``scan_en`` and sign-off's func
mode holds by case analysis. In shift, one more delay cell went in::

    [INFO FLW-0986] hold on 401 register inputs of the ECO: 1 delay cells inserted, 0 still under the 10 ps margin:
    [INFO FLW-0970] func and shift: 582 cells new, resized or moved, 985 nets changed (0 unwired here), 985 nets without wires, 0 of them without guides

and the shift summary before the route reads worst hold +12.5 ps at the slow corner and +7.1 ps at the fast one,
with 3,635 HB cells (the release's 3,627 and the ECO's 8) and 11,778 flops, 11,770 of them scan flops.

The first route attempt of the 985 nets did not stop on DRT-1231, unlike ECO 1's. The route stage ran again from
its start in a later session on the same build folder, and attempt 1 repeated its iterations exactly (1,474, 138,
139, 2, then 1 in each further iteration to the last). It ended with one marker, an M2 spacing between the new
net ``eco2_net_260`` and the obstruction of ``u_retry_buffer.g_macro[0].u_sram``, and freed the 267 nets of the
cells within 1 um of it::

    [INFO FLW-0989] attempt 1 ended with 1 violations: 267 nets beside it, attempt 2 follows

Attempt 2 ran in a session of its own from attempt 1's database, with the route stage's own command given by hand,
since ``make eco2`` would have started the stage again from attempt 1. It converged in 33 minutes::

    [INFO FLW-0975] attempt 2: wires taken off 267 more nets
    [INFO DRT-0199]   Number of violations = 0.    (iterations 0 to 3: 435, 44, 39, 0)
    [INFO FLW-0988] detailed route attempt 2 ended with no violations, 1252 nets rerouted
    [INFO FLW-0971] routed database after ECO 2 written, with no router violations, 1252 nets rerouted

The final stage's ORFS targets (``do-finish``, ``do-gds``) were then run by hand the same way. The flow's shift
summary on the routed database reads worst hold +11.8 ps at the slow corner and +6.6 ps at the fast one, with
3,636 HB cells and 11,778 flops, 11,770 of them scan flops.

Sign-off of the development layout
----------------------------------

Sign-off ran on that layout in four parts with ``--only``, each in a folder of its own, beside the release run
below, so no part is a whole run and none gives a verdict of its own. Together they started every check of the
configuration apart from those that only a release run applies (rebuilt, levels, faults, record). The rtl check
failed, and five had not ended when work stopped:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, grid, design, equiv, macros, crossings, frozen, parasitics, electrical,
       slack, corners, clocks, constrained, exceptions, sdc
     - pass
   * - goals
     - 6 of 10 pass; the four bench-rate goals had no figure, since that part ran no bench
   * - bench, coverage
     - pass (bench 18 of 18)
   * - lvs
     - pass
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - drc
     - pass
   * - rtl
     - **fail**: 13 of 12,172 registers' next states differ from the patched RTL (``u_retry_local.timer[10]`` to
       ``[14]`` and 8 more), and one SRAM data input (``u_retry_buffer.g_macro[4].u_sram.u_macro/wd_in[81]``) is
       undecided
   * - mutants, power, ir, routing, gatesim
     - started, still running when the session's work had to stop, so not judged

The frozen check found no change beyond the three registers and 394 swept gates under ``except`` (its notes: the
clock tree allows 3 changes, placement 394). Its figures and those of release 1.3 (release run 1.3):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3
     - ECO 2, development layout
   * - Setup slack, func, SS / TT / FF (ps)
     - +22.1 / +151.9 / +207.2
     - +22.4 / +151.9 / +207.0
   * - Hold slack, func, SS / TT / FF (ps)
     - +28.2 / +15.2 / +7.5
     - +28.2 / +15.2 / +7.0
   * - Hold slack, shift, SS / TT / FF (ps)
     - +19.1 / +15.2 / +7.5
     - +18.2 / +15.2 / +7.0
   * - Mean clock arrival, lclk / pclk / cfgclk, func, SS (ps)
     - 242.0 / 170.8 / 145.3
     - 241.9 / 170.8 / 145.5
   * - Clock skew, worst (ps)
     - 47.4
     - 47.9
   * - Port skew, worst (ps)
     - 33.7
     - 33.6
   * - Registers
     - 11,775
     - 11,778
   * - Logic cells
     - 49,976
     - 50,159
   * - Placed cells
     - 63,226
     - 63,414
   * - Cell area (um2)
     - 9,418.3
     - 9,432.7
   * - Crossings
     - 820
     - 822
   * - Cells added, removed, moved, resized (frozen check)
     - 20, 5, 0, 0
     - 582, 394, 0, 0
   * - Nets rerouted (frozen check)
     - 96
     - 1,672

The rtl check's failure means that the ECO's layout does not yet carry the patched RTL. The functional patch
found only 3 inputs of ``u_retry_local.timer`` that differ under its 4,096 random patterns and copied their cones,
while the proof finds the next states of at least five more timer bits different too. The equivalence check passed
because it compares the final netlist with the patch's own synthesis netlist, which has the same gap. The cause,
random patterns that cannot reach the states where those bits differ, and the proof that now closes it are in
section *Functional patch*; the patch and everything after it were made again in release run 1.4.

Against the goals of the ECO's configuration, 582 cells added of at most 1,200, 394 removed of 800, none moved
or resized, and 1,672 nets rerouted of 2,500. The router freed 1,252 nets by its own count, and sign-off also
counts the neighbours whose wires the router moved.

``make check-own`` with the ECO's results passed: func SS insertion lclk 245.1 to 294.3 ps (skew 49.2), pclk 169.0
to 204.5 (35.5), cfgclk 151.3 to 184.3 (33.0), every tree within limits in func and shift at SS, TT and FF (shift at
SS: lclk 383.1 to 432.3, pclk 389.0 to 424.6, cfgclk 387.0 to 420.0), hold buffers 3.93% of standard-cell area
(3,636 HB cells: release 1.3's 3,627 and the ECO's 9), SLVT 6.54%, the four-state reset script, and the scan shift
flush of all 16 chains (chain 14 now 877 flops and inverting). The clock-pin slew check again has nothing to
measure, since neither SDC limits clock-path slew.

A release run at commit 3621d77 was stopped in ECO 2's first route attempt and has no record; its build folder
served release run 1.4.

Release run 1.4
---------------

Release run 1.4 (commit cdab8bb, ``runs/release_1_4.rst``) made ECO 2 again with the mended patch. The route
converged in its first attempt (1,526, 167, 147, 0; 1,029 nets), and sign-off passed on every check::

    SIGNOFF PASS turbanshell_ll_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with 630 cells added, 467 removed, none moved or resized and 1,562 nets rerouted, setup +22.3 ps and hold +7.0 ps
at their worst corners, and rtl passing (7 of 7).
