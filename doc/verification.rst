===========================
Turbanshell-LL verification
===========================

The block is verified at its ports by one self-checking testbench, ``turbanshell_ll_tb``, written from
*Turbanshell-LL specification* and *Turbanshell-LL ports and registers* and not from the RTL. The design stands
once as ``dut`` with its default ``RX_QUEUE_DEPTH``. The bench has no hierarchical reference into it, uses no DPI and
writes no file. It reads the vector files of the Python reference model at time 0. Each run is selected with
``+test=NAME`` (and ``+seed=N``), and ``signoff`` adds ``+period_ns`` for ``lclk``.

Testbench
=========

Around the block sit the models of its three neighbours and of the far link layer.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Job
   * - ``PeerLink``
     - The host-side link layer. It keeps the block's own link rules with its own 256-word retry buffer, sequence
       numbers, acks, credits, RETRY.Req, RETRY.Ack and RETRY.Frame sequences and INIT.Param, packs M2S Req and RwD
       messages under the block's credits and grants S2M credits from a pool of 64 a channel. It checks every flit
       the block sends. On a test's request it holds its RETRY.Ack, repeats its RETRY.Req, or acts as a faulty
       peer (S2M and reserved slot formats, Reqs beyond its credits, credits beyond 255).
   * - ``PhyModel``
     - Carries flits both ways while ``phy_link_up`` is high, corrupts chosen flits in either direction (one payload
       bit, by flit kind and count), drives ``phy_tx_ready``, takes the link down when the block asks or when a
       test asks, and brings it up again. The link comes up a retraining delay after ``phy_link_down_req`` falls,
       but not before it has been low for 80 ``pclk`` cycles (``LINK_LOW_MIN``).
   * - ``MemoryController``
     - East neighbour. Offers S2M NDR and DRS with valid held until the transfer, drives the M2S readies, and checks
       that the block holds its M2S valid and payload until ready.
   * - ``apb_master``
     - APB4 master with byte strobes and random ``apb_pprot``. It checks ``apb_prdata`` = 0 on writes and errors and
       the wait bounds of the register map.
   * - ``Scoreboard``
     - One queue per channel (M2S Req, M2S RwD, S2M NDR, S2M DRS). Every message, data included, must arrive once
       and in order. A message that a link-down may lose is marked optional and may be skipped, never duplicated.

Every domain is driven on the falling edge of its clock and sampled 20 ps later, so a transfer is decided from the
values that the next rising edge sees. This holds in the RTL and in a zero-delay netlist, where the clock muxes add
delta cycles. Clock halves are whole picoseconds, so ``pclk`` at the ``lclk`` period stays in step with it. Resets
are asserted at least 5 ps away from every rising edge.

Reference model
===============

The model (``model/reference``) packs and unpacks flits and messages, computes the CRC-16 as the RTL does (eight
64-bit lane partials folded with the constant of the 0xFFFF start) and holds the retry window rule, the retry
sequences and the latency table. ``make reference`` runs its self-test and writes the vector files in
``tests/cases``, each of which names its generator. ``make reference-check`` fails if the committed files differ
from what the model writes now.

- The self-test checks the lane CRC against the bit-serial definition and the bit-serial CRC against polynomial long
  division (260 payloads, 60 of them by division), every single-bit error of a flit, the window rule against every
  request, and that the latency table meets its limit. It failed as it should with the fold constant off by one bit.
- At time 0 of every run the bench compares its own CRC, flit builders, message layouts, window rule and retry
  constants with the vectors (60 CRC, 85 flit and message, 184 window vectors, 8 rules) and fails on a difference, on
  a missing file or on a short one. A flipped CRC digit, a flipped window result and a deleted rules file each gave
  BENCH FAIL at 0 ns.

Checks in every run
===================

- A watchdog ends the run with BENCH FAIL at 30 us, and every wait has its own time-out.
- The flit checks of the peer: CRC, exact control-flit images (no stray bits), slot formats and data-chunk order, ack
  never above the unacknowledged count, no protocol flit above 253 and no LLCRD above 254 unacknowledged, NDR and
  DRS never beyond the credits granted, M2S credits never beyond ``CREDIT_INIT`` plus the messages delivered since
  ACTIVE entry, a RETRY.Ack only for a number the peer asked for, a RETRY.Ack with a replay followed directly by a
  sequenced flit, and no INIT.Param from the block after it has accepted flits in ACTIVE.
- Port gating: from the first edge after a reset arrives, no valid or ready of that domain is high, and
  ``phy_link_down_req`` and ``phy_reinit_req`` are low during ``prst_n``. The ``s2m`` readies are low on the first
  two ``lclk`` edges after ``lrst_n`` rises and high by the fourth. During ``lrst_n`` at most two flits leave after
  the flush has had six ``pclk`` cycles to cross.
- ``phy_reinit_req`` is one cycle wide and only where a test expects it. ``phy_link_down_req`` rises only on an
  ``lclk`` reset or a parity error, within 16 ``pclk`` cycles, is not released during ``lrst_n`` or before
  ``phy_link_up`` is low, and is released within 19 cycles of both (16 plus a 3-cycle crossing).
- ``phy_tx_flit`` holds until ready, and after ``phy_link_up`` falls no more flits leave than the TX FIFO held.
- The stimulus itself is checked too. The bench fails if the PHY model raises ``phy_link_up`` after fewer than the
  80 low ``pclk`` edges that *Turbanshell-LL ports and registers* requires. Most link-downs last exactly 80 edges, so
  the drain is tested at its minimum. With the model's hold set to 79 in a copy of the bench, ``test=link_down``
  failed on this check at the first link-down.
- At the end the traffic stops and every required message must arrive and every protocol flit be acknowledged.

What may be lost
================

The scoreboard follows *Turbanshell-LL specification*, sections *Link state* and *One domain alone*.

- ``cfgrst_n`` and ``prst_n`` alone lose nothing. The retry rules recover the flushed flits.
- ``lrst_n`` clears everything in ``lclk``: messages outstanding at its assertion, and those taken in the edge after
  it, are optional. Messages taken after its release are required.
- A link-down (``phy_link_up`` falling, or the block's own request on a parity error) loses the messages in
  unacknowledged flits. Messages outstanding at the fall, or at the rise of ``phy_link_down_req``, are optional, and
  so are S2M messages taken in the 4 ``pclk`` and 5 ``lclk`` cycles after the fall, in which the block has not yet
  seen it and can still pack them. The specification gives no bound for that window, so this one is our own.

Retry latency
=============

The limit of 11 ``lclk`` cycles runs from the RETRY.Req at the RX FIFO read data to the first replayed flit at the TX
FIFO input (*Turbanshell-LL specification*, section *Retry latency*). At the ports the bench sees the time from the
``pclk`` edge that takes the peer's RETRY.Req to the edge at which the PHY takes the first replayed flit, and allows:

- ``pclk`` + 3 ``lclk`` to the RX FIFO read data (capture register, FIFO write, a crossing counted as three
  receiving cycles as in section *Minimum lengths*),
- 12 ``lclk`` to the end of the limit cycle, or 5 ``lclk`` to the first RETRY.Frame and then one ``pclk`` cycle for
  each of the six sequence flits and each flit found ahead of them at the port, whichever is later,
- 6 ``pclk`` out (crossing, read, holding entry, the output mux, the PHY's edge), and one ``pclk`` for every
  cycle with ``phy_tx_ready`` low.

At light load this gives 22.5 to 26.5 ns against 19 to 20 ns measured. The slack of about 3 ns comes from the
crossing allowances, which the specification does not state, so a slip of up to about three ``lclk`` cycles inside
the block would not show at the ports. The internal limit itself is checked by the Murphi model ``replay_pipeline``.

Link rules
==========

The protocol model found two cases, F9 and F7 (*Protocol model*, section *Counterexamples*), whose rules the RTL
carries since its freeze. They are checked by a run of their own, ``test=link_rules``.

- No flit written before a link-down is sent after it. While ``phy_link_up`` is low the block drops every flit in
  its TX path and keeps ``phy_tx_valid`` low.
- After a ``pclk`` reset the inverted CRC is sent even when a RETRY.Ack ends the block's retry before any flit is
  written. When nothing else is due, a lone RETRY.Frame carries it.

Each link-down of the run keeps ``phy_link_up`` low for exactly the 80 ``pclk`` cycles that the interface requires,
the shortest low level on which the drain must still hold. The 16 ``pclk`` edges that ``phy_tx_valid`` may take to
fall after ``phy_link_up`` are our own bound.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - Stimulus
     - Checks
   * - Sequenced flits held
     - S2M traffic with ``phy_tx_ready`` low for 200 ns, so that the TX FIFO holds protocol flits and LLCRDs, then
       the link down for 80 cycles, ``phy_tx_ready`` high 20 cycles after the rise
     - ``phy_tx_valid`` low while the link is down. From the rise until the peer sends its INIT.Param, every flit
       from the block is an INIT.Param.
   * - INIT.Param held
     - The block in INIT with the peer silent and ``phy_tx_ready`` low for 200 ns, the link down for 80 cycles,
       ``phy_tx_ready`` high 40 cycles after the rise
     - As above, and at most one flit in the 8 cycles after ``phy_tx_ready`` rises. Only the INIT.Param sent on
       entry can be queued then, since the next one is due 64 ``lclk`` cycles later.
   * - Peer INIT.Param before the drop
     - The block in INIT, the peer sends INIT.Param while the PHY takes the link down, then stays silent for 500 ns
       after the rise
     - ``STATUS`` reads INIT, and the block sends nothing but INIT.Param
   * - Flushed credits (F7)
     - A corrupted LLCRD from the peer with one NDR credit, the peer holds its RETRY.Ack, four Reqs leave the queue
       with ``phy_tx_ready`` low so that their credits wait in the TX path, ``prst_n`` for 64 ``pclk`` cycles, then
       the RETRY.Ack and the replayed LLCRD. ``RETRY_TIMEOUT`` is 4000, so that no resend hides the case.
     - A flit with an inverted CRC within 1 us of the RETRY.Ack, and all four Req credits back at the peer once
       its replay is done

Leaving DOWN (ECO 1)
====================

From release 1.3 the block leaves DOWN only after ``phy_link_down_req`` has fallen at the port and ``phy_link_up``
is then seen high, and the PHY may raise ``phy_link_up`` while the request is still high (*Turbanshell-LL ports and
registers*, section *Handshakes*). The ECO's bench is the released bench with the patch in ``eco/eco1``. Its cases run
at the end of ``test=link_rules``, after the run's own cases and drain, and ``+test=down_wait`` runs them alone. The
released bench in ``tb`` is unchanged.

The PHY model keeps the old rule unless a case sets an early rise. It then raises ``phy_link_up`` on the chosen
``pclk`` edge whatever the request shows, once its 80 low cycles have passed. It lets the request that it saw at the
rise fall, and takes one that is still high 19 cycles later (16 and a 3-cycle crossing) as a new request and drops
the link again.

Each case holds ``lrst_n`` for 120 ns in traffic, longer than the minimum so that the PHY has been low for 80 cycles
by the early rise, and releases it just after a ``pclk`` edge. ``pclk`` runs at the ``lclk`` period, so every case
meets the same clock phase and the request falls on the same edge after the release. We call the first edge that
samples ``phy_link_up`` high with the request low in the cycle before it the qualifying edge. The interface gives no
latency from there to the first INIT.Param, so the cases are compared with each other. A PHY that rises after the
fall gives the reference delay, and no case may send its first INIT.Param sooner after the qualifying edge. Every
case checks that:

- no flit leaves between the release and the first INIT.Param, and no INIT.Param leaves before the qualifying edge,
- the first INIT.Param is no nearer the qualifying edge than the reference delay,
- the link reaches ACTIVE with its credits, and messages pass both ways in the next 300 ns,
- the request falls only after ``phy_link_up`` has been sampled low since the release. This takes the place of the
  check of every run that ``phy_link_up`` is low at the fall, which an early rise breaks.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Case
     - Stimulus
     - Further checks
   * - Rise after the fall
     - The PHY as released, retraining 24 cycles after the fall
     - Gives the edge of the fall and a reference delay
   * - Rise on the edge after the fall
     - ``phy_link_up`` first sampled high on the edge after the fall
     - Gives a reference delay
   * - Early rise
     - First sampled high 3, 2 and 1 edges before the fall, and on the edge of the fall
     - The request falls on the same edge as in the first case, so the lead is the one set
   * - Rise on the first edge
     - First sampled high on the first edge after the release, before the block can have seen it low
     -
   * - Reset with the request high
     - Early rise 3 edges ahead, then ``lrst_n``, ``prst_n`` or ``cfgrst_n`` alone at its minimum length, asserted in
       the cycle after the rise
     - After ``lrst_n`` the request is high 17 ``pclk`` edges into the reset. After ``prst_n`` the first flit
       carries an inverted CRC.
   * - Reset after the fall
     - As above, asserted in the cycle after the qualifying edge
     - As above

The bench check of ``signoff`` on ``signoff/turbanshell_ll_eco1.toml`` passes all twelve runs on the patched RTL, and ``test=link_rules`` now takes
11.5 us of simulated time. The request falls on edge 6 after the release, and the first INIT.Param leaves 11 edges
after the qualifying edge in every case except those with ``prst_n``, where it waits for the flush (77 and 81
edges). In the case that rises on the first edge the request stayed high, the PHY dropped the link again after 19
cycles, and the link came up after its next 80 low cycles.

The same bench on the frozen RTL, through a copy of that configuration whose design file names ``rtl``, passes eleven runs and fails ``test=link_rules`` in the four early-rise cases and in the
two ``cfgrst_n`` cases, which also rise 3 edges ahead:

.. code-block:: text

   BENCH FAIL 5804.339 ns: first INIT.Param 9 pclk edges after phy_link_up was first seen high with phy_link_down_req
   low, 11 with a PHY that rose after the fall: the block left DOWN before the request fell

The frozen block leaves DOWN two ``pclk`` cycles early for a rise 1 to 3 edges ahead, and one cycle early for a rise
on the edge of the fall. Its ``lrst_n`` and ``prst_n`` cases pass. After an ``lrst_n`` of the minimum length the
PHY's 80 low cycles end after the fall, so it cannot rise early, and in its ``prst_n`` cases the ``lclk`` side has already
withdrawn the request, so the reset counts as the fall. In our own Verilator build, seeds 1 to 40 of ``test=link_rules`` and ``test=down_wait`` pass on the
patched RTL, and all 40 seeds of ``test=link_rules`` fail in the same six cases on the frozen RTL.

In a copy of the frozen RTL changed by hand so that DOWN ends without waiting for the link-down request, the case
that rises on the first edge also failed (``INIT.Param left 16 pclk edges after lrst_n rose, before
phy_link_down_req fell with phy_link_up high``), in our own build. The other new checks have not been seen to fail:
a flit ahead of the first INIT.Param, the fall on another edge than in the first case, the request low 17 edges
into ``lrst_n``, the fall before ``phy_link_up`` was sampled low, and no traffic after the link came up.

On the first version of the patch, before the fix of F10 (*Turbanshell-LL design review*, section *ECO 1 review*),
the coverage check of the ECO configuration gave 100% of lines
(880 of 880) and 99.49% of branches (386 of 388). The two branches missed are those of section `Coverage`_, the ack
timer at 0xFFFF and the restart of an owed sequence in ``tx_mux``. The mutant check caught 29 of 30 mutants of the whole draw and 18 of 20 in control logic,
and its three survivors are those already on the pending list. No mutant of the draw falls in the ECO's new logic.
The figures of the patch as released are those of the release run (``runs/eco1.rst``).

Open points:

- With ``lrst_n`` asserted while the request was already crossing to its fall, the request fell on edge 2 or 3 of the
  reset and rose again before edge 17, on both RTLs. *Handshakes* says that the request is held until ``lrst_n`` has
  been released. We read that as holding from the rise that the new reset causes, because the fall was decided
  before it, so in these cases a fall in the first 6 ``pclk`` edges of ``lrst_n`` is printed and not failed. The
  other runs keep the strict check.
- A PHY that rises before the block has seen ``phy_link_up`` low after ``lrst_n`` gets no link-up, and the request
  stays high. The interface gives the PHY no rule for this, and our model drops the link again after 19 cycles.
- The reference delay is measured in the run, at one clock phase for each seed, and is not a specified figure. A
  high level that ends before the fall, and the 4-cycle minimum high level after it, are not tested.

Resets and the APB (ECO 2)
==========================

From release 1.4 the bench times every APB access by *Access rules*. ``ID``, unmapped and configuration reads
must complete within 4 wait cycles in every state of ``lclk``, and a crossing access within 16 only when ``lclk``
has run out of reset for the whole access. One caller drives the bus at a time. ``phy_reinit_req`` is checked
from the ``lrst_n`` assertion in every run: a pulse later than 2 ``lclk`` plus 3 ``pclk`` cycles into the reset
fails, an earlier one passes only if the test allows a pulse for a request made before the reset, and every pulse
must come at least 8 ``lclk`` cycles less one ``pclk`` cycle after the one before. ``test=reset_all`` allows no
spare pulse.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Added case
   * - ``reset_alone``
     - An ``lrst_n`` of 400 cycles, with six local reads from 40 ns into it, each within 4 cycles and all before
       the release, then an ``RX_DROPS`` read that must wait for the release and return the count from before the
       reset. An ``lrst_n`` 100 to 300 ns after a window error's pulse, with ``WINDOW_ERRORS`` and ``REINITS`` read
       as 1 first. ``RX_DROPS`` across an ``lrst_n`` with no flit offered, after one write and after two, each time
       after a ``prst_n`` with a flit every cycle leaves 4 or 5 drops. ``RX_DROPS`` reads placed 11.0, 10.0 and
       0.5 ns ahead of an ``lrst_n`` while the PHY offers flits: a read that completes during the reset must
       return a count from before the reset's third ``lclk`` edge.
   * - ``apb``
     - ``lclk`` stopped with the link idle, ``cfgrst_n`` for 16 cycles, then reads of ``ID``, ``RETRY_TIMEOUT``
       (256), ``ACK_TIMEOUT`` (32) and 0x040, each within 4 cycles while ``lclk`` is still stopped. ``lclk`` runs
       again after 1 us.
   * - ``retry_timeout``
     - ``RETRY_TIMEOUT`` 65535, one bad flit and a peer that ignores the RETRY.Req. No resend for 3,000 cycles,
       then ``RETRY_TIMEOUT`` written 100 and the resend due within 40 ``lclk`` cycles of the write's completion.
       Then thirteen rounds of the same with a write of 50 after 150 cycles, each followed by an ``lrst_n`` of
       200 cycles asserted 3.0 to 9.0 ns after the write's access edge, in steps of 0.5 ns. A RETRY.Frame or
       RETRY.Req that leaves before the release shows that ``lclk`` took the write before its reset, and the write
       must then complete during the reset.

On release 1.3's RTL the bench fails ``test=apb``, ``test=reset_alone`` and ``test=retry_timeout`` with these
cases, and passes the other nine runs. Each of the five mends reverted alone on the ECO's RTL fails at least one
run, and so does a copy whose APB acknowledge alone is cleared by ``lrst_n`` again. That copy loses the answer to
an access taken in the last cycles before the logic reset, takes the access a second time after the release, and
fails the rounds of ``test=retry_timeout`` in which resent flits left before the reset (10 of 13 rounds at the
run's seed 1 and 8 to 10 at seeds 2 to 8, in our own Verilator builds of the bench). The failing lines are kept in
``runs/eco2.rst``.

Open points:

- Only a write whose effect leaves the block before the reset can show a second take of one access. A read, a
  counter clear, a ``STATUS`` write and ``CTRL.inject_parity`` taken just before ``lrst_n`` leave nothing that
  the reset does not clear (the flit that the injection marks is never replayed, since the link restarts), and a
  second take after the release gives what an access that waited across the reset gives. An ``RX_DROPS`` clear
  acts in ``pclk`` and survives the reset, but a second clear after the release ends the same way as one that
  waited. The rounds of ``test=retry_timeout`` therefore rest on the lowered timeout alone.
- Where ``lrst_n`` follows the take before a resent flit can leave (the 3.0 ns round at seed 1), the take is not
  seen and that round checks nothing. The interface gives no time within which a taken access completes during
  the reset, so the bench allows until the release, about 19 ``cfgclk`` cycles into the reset.
- A simulation without delays cannot show a snapshot sampled while it changes. The read cases bound the value that
  comes back, and their offsets were chosen where release 1.3 returns a reloaded count, so a design with other
  internal timing could pass them with the fault.
- No case makes a reinit request in the last cycles before ``lrst_n``, so the allowed early pulse is not exercised.
- The 40-cycle bound for the resend is the bench's own, since the documents say only that it is due at once. No
  case lowers ``ACK_TIMEOUT``, and none checks that crossing accesses wait while ``lclk`` is stopped.
- A write to ``RX_DROPS`` just ahead of ``lrst_n``, whose clear the mask can cancel, is not driven.

Requests that meet
==================

*Turbanshell-LL ports and registers*, section *Outcomes in one cycle*, gives the outcome wherever two requests
reach one register or resource in the same cycle. The cases that no run reached before are now directed. ``signoff``
takes at most twelve runs and ``design.json`` already has twelve, so the new cases run inside ``test=window``,
``test=backpressure`` and ``test=apb``. Each group can also be run alone for debugging with ``+test=NAME`` (names
below), which ``design.json`` does not list.

The retry cases run with ``pclk`` at the ``lclk`` period. The peer's flits then reach decode in consecutive
``lclk`` cycles, and each idle ``pclk`` cycle in the peer's script adds exactly one, so the spacing of two requests
at decode is set by the script and not by the phase of the clocks. A request outside the window is taken as
(acknowledged count + 160) mod 256, which is outside while fewer than 160 flits are unacknowledged.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case (name)
     - Stimulus
     - Checks
   * - Window collision (``window_collision``)
     - Two out-of-window RETRY.Req, 2 cycles apart at decode, so that the second is confirmed in the cycle of the
       first one's window error. Then 1 and 3 cycles apart.
     - No RETRY.Ack within 400 ns, no RETRY.Req from the peer, at least 200 sequenced flits in those 400 ns with
       S2M saturated, ``WINDOW_ERRORS`` and ``REINITS`` up by 2
   * - Owed RETRY.Ack (``owed_ack``)
     - The peer loses a flit and asks for a replay. Two out-of-window requests follow its RETRY.Req 1, 2 or 3
       cycles behind it, in consecutive cycles, so the second is confirmed while the first is checked.
     - The RETRY.Ack for the peer's number, with a replay, before the peer's retry timer sends the request again.
       ``WINDOW_ERRORS`` and ``REINITS`` up by 2.
   * - RETRY.Ack cut-in (``ack_cut_in``)
     - As above with one out-of-window request 2, 3, 4 or 5 cycles behind the good one, before its RETRY.Ack
     - From the first RETRY.Frame of the answer to the RETRY.Ack only RETRY.Frame flits leave (checked on every
       flit as it leaves), at least five frames before the RETRY.Ack, which carries the peer's number without
       empty, and no resend by the peer
   * - Request during a replay (``replay_restart``)
     - The peer detects a lost flit but asks 120 ns later, so the replay is long. The 41st sequenced flit after the
       RETRY.Ack is corrupted, and the peer asks again during the replay.
     - A RETRY.Ack for the second number before the peer resends, and every message once and in order
   * - ``phy_tx_ready`` patterns (``tx_ready``)
     - S2M saturated and M2S traffic. ``phy_tx_ready`` low in single cycles (never two in a row), toggling every
       cycle, in long stretches (100 to 400 cycles low, 20 to 60 high) and in bursts of 1 to 16 cycles of each
       level. A replay at the end.
     - The hold check of every run on each cycle with valid high and ready low, the scoreboard (no message lost,
       duplicated or reordered), no bad CRC and no RETRY.Req at the peer, at least one flit taken for every two
       ready cycles, and the replay at the end, which shows that both ends still number the flits alike
   * - Counter clear among increments (in ``test=apb``)
     - A burst of 300 bad flits, one in nearly every ``lclk`` cycle, and a write to ``CRC_ERRORS`` once 40 have
       been offered
     - ``CRC_ERRORS`` afterwards is at least the bad flits offered after the write completed and at most those
       offered after it started plus 12 still in the RX path

The other rows of that table are covered as follows.

- A read of a counter in the cycle of an increment, and a configuration write in the cycle of its use, are free,
  so there is nothing to check beyond the counter and timer checks of ``test=apb`` and ``test=retry_timeout``.
- The retry buffer port and the local and remote collision are covered by ``test=crc_replay`` (the peer's
  RETRY.Req 1 to 5 cycles behind the block's own CRC error, at both clock ratios).
- Credits returned and used in one cycle are covered by the credit checks of the peer in every run.
- Resets during transfers are covered by ``test=reset_alone`` (``cfgrst_n`` in a counter read, ``prst_n`` 0 to 3
  cycles after an M2S flit entered, ``lrst_n`` during an APB write) and ``test=reset_all``.
- The three rows marked *block* (``RX_DROPS`` clear against a drop, the ``STATUS`` write against a parity error,
  a ``CTRL`` write against the end of an injection) are not reached. The first needs a drop in the one ``pclk``
  cycle of the clear, and the other two a parity error or an injection in the one ``lclk`` cycle of an APB write,
  which the ports do not let the bench place.
- The exact cycle of a counter clear is not visible at the ports, so the clear among increments checks bounds. It
  cannot tell whether the event in the clear's own cycle was counted.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Run
     - What it does and checks
     - Review rows
     - Figures
   * - ``workload``
     - Real clocks. PHY offers a flit every ``pclk`` cycle and is always ready, S2M saturated, M2S at the credit
       limit, memory controller always ready. A 2 us window after 0.6 us of warm-up gives the flit and message rates
       and the activity for power. No retry may happen.
     - DR4
     - ``rx_gbps``, ``tx_gbps``, ``m2s_msgs_per_us``, ``s2m_msgs_per_us``, ``ack_latency_ns``,
       ``s2m_ndr_latency_ns``, ``tx_fifo_flits_estimate``, ``workload_start_ns``, ``workload_end_ns``
   * - ``line_rate``
     - ``pclk`` at the ``lclk`` period, otherwise as the workload. No CRC error, no RETRY.Req, ``CRC_ERRORS`` and
       ``RX_DROPS`` 0 afterwards.
     - throughput
     - ``rx_line_gbps``, ``tx_line_gbps``, ``tx_line_bubbles``
   * - ``crc_replay``
     - A bad flit to the block with good flits behind it in every cycle (its RETRY.Req must ask for exactly that
       flit), bad flits to the peer with the latency bound, colliding local and remote sequences (the peer's
       RETRY.Req 1 to 5 cycles behind the block's own CRC error), S2M saturated, then again at line rate.
     - DR2, DR5, DR15, SP3
     - ``retry_latency_max_ns``, ``retry_latency_bound_ns``
   * - ``window``
     - Acks withheld until 255 are unacknowledged, then the block's RETRY.Req is corrupted so that the peer asks at
       the write pointer (RETRY.Ack with empty, nothing replayed), a whole window lost and replayed, and two requests
       outside the window (no RETRY.Ack, ``phy_reinit_req``, ``WINDOW_ERRORS``, ``REINITS``, ``RETRY_REQS_RECEIVED``,
       ``STATUS`` replay active). Then the requests that meet at decode, at line rate (section
       `Requests that meet`_).
     - DR1
     -
   * - ``retry_timeout``
     - The peer ignores RETRY.Req: resends every ``RETRY_TIMEOUT`` + 6 cycles with the retry count 0, 1, 2, then
       ``phy_reinit_req`` and count 0 at ``RETRY_THRESHOLD`` 2, ``STATUS`` discard. A RETRY.Ack that does not match,
       with the block not discarding (new RETRY.Req for the right number) and discarding (ignored, timer runs on).
     - SP4
     -
   * - ``parity``
     - ``CTRL.inject_parity``, then a replay of that word: the word is not sent, no flit leaves from 16 cycles after
       ``phy_link_down_req`` until the link is up again, link restart, ``STATUS.parity_error`` sticky and write-1-to-clear, ``CTRL`` cleared.
       Then ten more parity errors, each with the peer's RETRY.Req repeated 4 to 8 ``pclk`` cycles after the first,
       and the last flit before the link goes down must be a RETRY.Ack.
     - DR8
     -
   * - ``reset_alone``
     - Four rounds of ``cfgrst_n``, ``prst_n`` and ``lrst_n`` alone, each at its minimum length in traffic.
       ``cfgrst_n`` lands in cycle 1 to 4 of a counter read, ``prst_n`` 0 to 3 ``pclk`` cycles after an M2S message
       entered, and ``lrst_n`` during an APB write in one round. Releases step through four phases of the other
       clock. An APB access starts in the first cycle after ``cfgrst_n``, a PHY flit in the first cycle after
       ``prst_n``, and an NDR is valid through ``lrst_n``. Checks: no loss or duplicate across ``cfgrst_n`` and
       ``prst_n``, the inverted CRC after ``prst_n``, link restart and cleared counters after ``lrst_n``,
       ``RX_DROPS`` bound, register defaults and the default retry timeout in use after ``cfgrst_n``, a write
       crossing ``lrst_n`` in force, and a programmed ``CREDIT_INIT`` used after ``lrst_n`` with a PHY that
       retrains at once.
     - DR6, DR7, DR9, DR13, DR14, SP7, SP8
     -
   * - ``reset_all``
     - Random traffic, back-pressure, line errors and APB reads, then all three resets at once, twice: released each
       at its own minimum and released together. Then normal traffic, defaults and cleared counters.
     - DR6, DR9, DR13
     -
   * - ``apb``
     - Reset values, fields and bits outside them, ``apb_paddr[1:0]`` ignored, byte strobes, ``apb_pslverr`` for
       unmapped addresses and ``ID``, counters against the events (``CRC_ERRORS``, ``RETRY_REQS_SENT``,
       ``RETRY_REQS_RECEIVED``, ``PROTOCOL_ERRORS`` from a stray data chunk and a reserved ctl), clearing with and
       without strobes, writes during traffic with clamped values, ``CREDIT_INIT`` at the next ACTIVE entry. A
       faulty peer: an S2M format and a reserved format in a slot, one Req more than the free entries of the Req
       queue in four slot patterns, and NDR and DRS credit returns beyond 255, each one ``PROTOCOL_ERRORS`` count.
       A ``CRC_ERRORS`` clear among bad flits in nearly every cycle.
     -
     -
   * - ``backpressure``
     - Random ``phy_tx_ready``, gaps on ``phy_rx_valid``, random M2S readies and S2M valids, line errors both ways,
       retry latency with the stalls counted. Then the ``phy_tx_ready`` patterns of section `Requests that meet`_.
     - DR5
     -
   * - ``link_down``
     - The PHY drops the link in traffic (no request, INIT.Param every 64 cycles while the peer holds back), no
       answer to an INIT.Param once flits are accepted, the peer coming up late (the block answers its INIT.Param,
       the peer asks from 0), the block missing the peer's INIT.Param (it asks from 0), a link-down with the Req
       queue full (no Req credit granted at ACTIVE entry), a link-down with four entries in each queue and
       ``CREDIT_INIT`` 2 for both (nothing granted, two returns withheld on each), ``phy_tx_ready`` low for 1.2 us
       in INIT (INIT.Param waits behind the full TX FIFO), then an ``lclk`` reset.
     - DR12, SP1, SP2, SP5
     -
   * - ``link_rules``
     - The rules added after the protocol model's F9 and F7 (section `Link rules`_).
     - F7, F9
     -

Results
=======

The bench check of ``signoff`` on the frozen RTL (run folder ``build/s3_bench``, Verilator 5.046) passes all twelve
runs. The check took 247 s, most of it for the Verilator build, and the twelve runs take 1.12 s of CPU time
together, against the 40 s that all runs may take.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14

   * - Run
     - Result
     - Simulated
     - CPU time
   * - ``test=workload``
     - pass
     - 3.0 us
     - 0.06 s
   * - ``test=line_rate``
     - pass
     - 3.1 us
     - 0.06 s
   * - ``test=crc_replay``
     - pass
     - 3.8 us
     - 0.07 s
   * - ``test=window``
     - pass
     - 5.5 us
     - 0.08 s
   * - ``test=retry_timeout``
     - pass
     - 2.9 us
     - 0.04 s
   * - ``test=parity``
     - pass
     - 9.1 us
     - 0.12 s
   * - ``test=reset_alone +seed=1``
     - pass
     - 10.9 us
     - 0.18 s
   * - ``test=reset_all +seed=2``
     - pass
     - 4.0 us
     - 0.05 s
   * - ``test=apb``
     - pass
     - 13.7 us
     - 0.21 s
   * - ``test=backpressure +seed=3``
     - pass
     - 2.9 us
     - 0.05 s
   * - ``test=link_down``
     - pass
     - 7.2 us
     - 0.12 s
   * - ``test=link_rules``
     - pass
     - 4.5 us
     - 0.07 s

With the cases of section `Requests that meet`_, the bench check of ``signoff`` on the frozen RTL (run folder
``build/signoff_tb``, 370 s) passes eleven of the twelve runs and fails ``test=window`` on the misses of section
`Limits`_. With that run on the pending list, bench ends OPEN and the design check passes. Coverage and mutants were
not run, and both need every run to pass. Three runs changed. Their times below are from our own build of the same bench on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 12 14 14

   * - Run
     - Result
     - Simulated
     - CPU time
   * - ``test=window``
     - fail
     - 11.0 us
     - 0.17 s
   * - ``test=apb``
     - pass
     - 15.0 us
     - 0.18 s
   * - ``test=backpressure +seed=3``
     - pass
     - 6.0 us
     - 0.10 s

On the RTL change that keeps each window result with its request, built from its commit in our own build,
``test=window`` passes with the window collision, owed RETRY.Ack and cut-in cases, and ``test=backpressure
+seed=3`` passes with the ``phy_tx_ready`` patterns on its new TX launch stage of two holding entries. That build
of the bench came before the request during a replay and the counter clear were added, and those two were not
run on that RTL. The groups alone take 0.02 to 0.06 s of CPU time each.

In our own Verilator build of the same bench, seeds 1 to 13 of every run pass on the frozen RTL, except
``test=window +seed=2``, which fails on an RTL fault (section `Limits`_). The same seed fails with the bench as it
was before the PHY model held the link low for 80 cycles, so the longer hold did not cause it.

Before the RTL carried the F9 and F7 rules (run folder ``build/s_tb/bench``), ``test=link_rules`` failed with six
errors, each one of the rules it checks:

- ``phy_tx_valid`` was still high 16 ``pclk`` edges after ``phy_link_up`` fell, in the first two cases.
- An LLCRD from before the link-down left after the link came up, before the peer's INIT.Param.
- Four flits left in the 8 cycles after ``phy_tx_ready`` rose, where only one INIT.Param was due.
- No flit with an inverted CRC followed within 1 us of the held RETRY.Ack.
- The peer held 0 of its 4 Req credits after the queue had drained, because the LLCRDs that carried them were
  flushed by ``prst_n`` and never asked for again.

The third case (the peer's INIT.Param before the drop) passed on that RTL too. Its flushed credit case needed no
narrow race. The block was already discarding when ``prst_n`` arrived, so the flush started no new RETRY.Req
sequence and nothing was written after it. The held RETRY.Ack then ended the retry before the timer would resend,
and the inverted CRC and the flushed LLCRDs waited for a flit that never came.

The figures below come from the bench run ``build/s3_bench``.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 14

   * - Figure
     - Run
     - Value
     - Goal
   * - ``rx_gbps``, ``tx_gbps``
     - ``test=workload``
     - 528, 528
     - 497
   * - ``rx_line_gbps``, ``tx_line_gbps``
     - ``test=line_rate``
     - 561.1, 561.1
     - 561
   * - ``tx_line_bubbles``
     - ``test=line_rate``
     - 0
     -
   * - ``m2s_msgs_per_us``, ``s2m_msgs_per_us``
     - ``test=workload``
     - 284, 1500
     -
   * - ``ack_latency_ns``
     - ``test=workload``
     - 23.7
     -
   * - ``s2m_ndr_latency_ns`` (mean, max)
     - ``test=workload``
     - 18.8, 19.2
     -
   * - ``tx_fifo_flits_estimate``
     - ``test=workload``
     - 0.47
     -
   * - ``retry_latency_max_ns`` (bound)
     - ``test=crc_replay``
     - 28.0 (41.5)
     -

The workload's rates are at the ``pclk`` maximum of 528 Gb/s, and the line-rate run carries a flit in every cycle.
The TX FIFO estimate is the NDR latency above its lightest value in ``pclk`` cycles, so the FIFO sits almost empty
and the surplus of ``lclk`` waits in ``tx_ingress`` as DR4 intended. The largest retry latency comes from the
saturated case, with 21 flits ahead of the sequence.

Coverage
========

``signoff`` measures line and branch coverage of the RTL over all runs, with a bar of 90% for each. The first three
rows below are from its coverage check on the eleven runs that passed before the RTL carried the link rules, with
``test=link_rules`` left out because the check stops on a run that fails. The last row is from all twelve runs on the
frozen RTL, with the PHY model's 80-cycle link-down (``build/s3_cov``, 252 s). The exclusions are in
``signoff/coverage.toml``, each with its reason, and the last two rows were run with that file included.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Run folder
     - Lines
     - Branches
   * - ``build/s_tb/cov``, before the cases below (since overwritten)
     - 99.54% (860 of 864)
     - 96.87% (371 of 383)
   * - ``build/s_tb/cov_tests``, with the cases
     - 99.77% (862 of 864)
     - 99.22% (380 of 383)
   * - ``build/s_tb/cov``, with the cases and the exclusions
     - 100% (856 of 856)
     - 99.73% (374 of 375)
   * - ``build/s3_cov``, frozen RTL, twelve runs, with the exclusions
     - 100% (868 of 868)
     - 99.74% (380 of 381)

The cases added for coverage are in ``test=apb`` (strobes without byte 0 on ``RETRY_THRESHOLD``,
``ACK_THRESHOLD`` and ``CREDIT_INIT``, an S2M and a reserved slot format, credit returns beyond 255),
``test=link_down`` (both queues above ``CREDIT_INIT`` at ACTIVE entry, INIT.Param waiting behind a full TX FIFO) and
``test=parity`` (a RETRY.Req in the cycle after the parity error).

Two places are excluded because no legal stimulus reaches them.

- ``ack_credit``, acks owed saturating at 255. The block owes acks only for flits the peer has sent and not yet
  seen acknowledged, and the peer sends a sequenced flit only while at most 254 are unacknowledged.
- ``retry_local``, a start in the same cycle as a matching RETRY.Ack. Both come together only when the RX FIFO
  flush ends with a RETRY.Ack at decode, or when ACTIVE entry after flits dropped in INIT meets one. The FIFO is
  empty and the CRC stages have drained through the whole flush, and at ACTIVE entry the block has not sent the
  RETRY.Req that a RETRY.Ack would answer. The check matches by line text, so this exclusion also takes the
  covered ``else if (ack_received)`` line of the same block.

Since the RTL change, the restart of an owed RETRY.Ack sequence when its owning request fails the window check is
also uncovered (section `Limits`_). The other uncovered branch is the ack timer holding at 0xFFFF. It needs an ack owed for 65,535 ``lclk`` cycles
(about 62 us) with no flit to carry it, which is longer than a run should take.

Mutants
=======

``signoff`` draws 30 mutants over all modules and 20 more in control logic. On all twelve runs of the frozen RTL
(``build/s3_mut``, 349 s) it catches 29 of 30 (96.7%, bar 85%) and 18 of 20 (90%, bar 70%), as it did on the eleven
runs before (``build/s_tb/mut``). Two of the five survivors of an earlier run are caught by the new cases. The same
three mutants survive in ``build/s3_mut``, in a repeat of the check on two cores (``build/mut_base``, 423 s) and on
the RTL change of section `Limits`_ (``build/mut_rtl_s4``, 519 s), under the same survivor numbers. Our own proof
shows that one of them changes nothing at the ports of its block (section `Proofs`_). The other two stay survivors,
each with its reason below. For survivor 100 our own runs show a change at the ports of its block. Survivor 23
changes the outputs of its FIFO only when the clock periods wander from cycle to cycle, and a second proof shows
that it cannot with the clocks of the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mutant
     - Status
     - Test or reason
   * - ``rx_queue``, ``lane_accept`` offset bit 0 stuck at 0 (``u_req_queue``)
     - caught
     - ``test=apb``. A full Req queue lets one or three entries go, then gets one Req more than its free entries
       in slots 0 and 1, 0 and 2, 0 and 3, or all four. The queue must keep exactly as many as it has room for and
       count one protocol error each time.
   * - ``tx_mux``, ``halted`` stuck at 0 in its own hold term
     - caught
     - ``test=parity``. The peer repeats its RETRY.Req 4 to 8 ``pclk`` cycles after the first, and no flit may
       follow the last RETRY.Ack before the link goes down. The mutant lets a repeat that reaches decode in the
       cycle after the parity error write a RETRY.Frame. Whether a round hits that cycle depends on the phase of
       the two clocks, so the delays of 6 to 8 cycles are tried several times. Seeds 1 to 12 all caught it in a
       copy of the RTL with the mutation made by hand.
   * - ``rx_phy_capture``, ``port_enable`` stuck at 1 in the capture valid (survivor 23)
     - survives
     - ``port_enable`` is low while the logic reset is still high for one ``pclk`` cycle, after the first edge
       that sees ``prst_n``. The mutant takes a flit offered on the next edge and writes it into the RX FIFO on
       the edge where the write side moves from RUN to FROZEN. Only a read side in RELEASED that sees FROZEN can
       read that entry (section `Proofs`_, *Release rule*). Our two-clock model reaches that case when the clock
       periods may change from cycle to cycle by up to a factor of two, and the mutant's RX FIFO then delivers one
       flit more, 12 ``lclk`` cycles after ``lrst_n`` rises. With ``lclk`` one to two times as fast as ``pclk``,
       which the clocks of the specification meet at any phase, the proof ``release`` shows that the unchanged
       FIFO never reaches that state. It is proved by ``make formal-capture-flush-release``, outside ``make
       formal`` because its time varies, and ``make formal-capture-flush-bounded`` checks it to 170 steps. The read side is free at
       least two ``lclk`` cycles before FROZEN can reach it, so within the assumptions of the model no input
       sequence that the specification allows lets it take the entry. The link state would not have hidden the
       flit. After an ``lrst_n`` of the minimum length DOWN can end on the fifth ``lclk`` edge, or on the 11th or
       12th with a PHY that waits for ``phy_link_down_req`` to fall, and decode would act on the flit on the 15th.
       The mutant stays a survivor because the last step, that the outputs of the two copies are then equal, is
       argued and not proved, and ``signoff`` does not decide it. At the clocks of the specification no bench run
       can catch it.
   * - ``tx_mux``, ``replay_active`` stuck at 1 in ``pick_replay`` (survivor 91)
     - proved unobservable
     - Proof ``replay_session`` (section `Proofs`_). A held replay word (``replay_valid``) implies a running
       session (``replay_active``) in every state reached after an ``lclk`` logic reset, and the mutated term
       differs from the original only where that fails. The equivalence proof of ``signoff`` did not decide it
       in its time, so the check still lists it.
   * - TX FIFO, ``read_settle_count[1]`` stuck at 1 (survivor 100)
     - survives
     - The ``pclk`` side leaves CLEARED after one cycle of its settle condition instead of three. The count is a
       margin for skew between the synchronized bits of the phase code and of the zero pointer, and in a zero-delay
       simulation they arrive on the same edge, so the mutant only moves the restart in time. We ran
       ``test=reset_alone +seed=1`` and ``test=reset_all +seed=2`` in our own Verilator build of the bench, on a
       copy of the RTL with the mutation made by hand in ``u_tx_fifo`` alone (``build/sim100``). Both pass, as they
       do on the unchanged copy. After each of the four ``prst_n`` resets alone the ``pclk`` side reaches RELEASED
       two cycles sooner, the ``lclk`` side, which waits for it to leave CLEARED, returns to RUN one to three
       ``lclk`` cycles sooner, and the first flit leaves 13 to 14 ``pclk`` cycles after the release instead of 15 to
       16. The ``pclk`` side returns to RUN in the same cycle as before, because its own request hold after a
       64-cycle reset outlasts the settle count. The mutant is therefore seen at the ports of the block, so no proof
       of unobservability can exist. The specification allows up to 32 cycles with no lower bound (*Turbanshell-LL
       ports and registers*, section *Resets at the ports*), so no test from it can tell.

Proofs
------

``make formal`` runs the proofs in ``tests/formal`` with SymbiYosys on copies of the RTL (``FORMAL_RTL=PATH``
selects another version), and ``make formal-fail-demo`` shows each of them failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 20 12

   * - Proof
     - Block and inputs
     - Engine
     - Result
     - Time
   * - ``replay_session``
     - ``tx_mux`` and ``retry_remote`` joined as in the block, every other input free
     - ``smtbmc z3``, k-induction, depth 8
     - proved (base case and induction step)
     - 1 s
   * - ``replay_session``, cover
     - as above
     - ``smtbmc z3``, cover, depth 16
     - reached
     - 1 s

The proof asserts ``replay_valid`` implies ``replay_active`` in every cycle after the first. Its one assumption is
that the logic reset is asserted in the first cycle. That links the pair to the block, where both modules take the
same ``link_reset_n`` and ``link_down``. Four helper assertions make the property inductive, and they are proved
with it:

- no read is in flight outside a session,
- in a session, the distance from the send pointer to the read pointer is the number of words in flight and held,
- that distance never exceeds the distance from the send pointer to the write pointer, which stands still while a
  session runs,
- the address in flight is one behind the read pointer.

The decode, ack, credit and FIFO inputs are free, so the result holds whatever the rest of the block does. The
cover reaches a replay word taken while the next read is in flight, so the first-cycle assumption does not make the
proof vacuous. The same proof passes on the RTL change of section `Limits`_ (1 s), whose pair adds
``window_pass`` and ``request_valid`` to ``tx_mux``. The harness joins the pair by port name, so it serves both.

``make formal-fail-demo`` keeps the held word of a ``retry_remote`` copy through a parity stop, so that a word is
held outside a session. The proof then fails in its base case on the main assertion (``build/formal``):

.. code-block:: text

   engine_0 (smtbmc z3) returned FAIL for basecase
   Assert failed in replay_session_check: replay_session_check.sv:93.7-93.47

A first try with ``abc pdr`` and the main assertion alone ran for 766 s without a result and was stopped. It is
not used.

RX capture mutant
~~~~~~~~~~~~~~~~~

The model ``capture_flush`` (``tests/formal``) joins ``rx_phy_capture``, the RX FIFO and both ``domain_reset``
instances as the block does, once as built and once with survivor 23 made in a copy of ``rx_phy_capture``, on shared
inputs. One property says that the read valid, the read data, both flush flags and the drop count of the two copies
are equal in every step. SBY runs it with ``multiclock on``, and its assumptions are:

- Each clock is high for single model steps, so every step with it high is one rising edge, and at most two edges
  of one clock come between two of the other. This holds for the clocks of the specification at any phase and for ``pclk`` at the ``lclk``
  period, but it also lets the periods change from cycle to cycle within a factor of two.
- Both resets are low from the first step, and every reset lasts at least 64 rising edges of its own clock
  (*Turbanshell-LL specification*, section *Minimum lengths*). Resets may otherwise come at any time.
- Functional mode, every register zero at the start, and one flit bit, because the data only rides with the
  pointers. The PHY inputs and the ``RX_DROPS`` clear toggle are free.

.. list-table::
   :header-rows: 1
   :widths: 22 28 18 20 12

   * - Run
     - What
     - Engine
     - Result
     - Time
   * - ``capture_flush``, search (``build/formal_try/v3``)
     - the property, clocks as above
     - ``abc pdr``
     - counterexample at step 161
     - 274 s
   * - the same search again (``build/formal_cf``)
     - as above
     - ``abc pdr``
     - no result, stopped
     - 21 min
   * - ``capture_flush``, equal (``build/formal_try/mode1``)
     - the property, ``lclk`` and ``pclk`` at equal periods and a fixed phase
     - ``abc pdr``
     - no result (frame 162 at most), stopped
     - 61 min
   * - ``make formal-capture-flush``
     - the inputs of the counterexample replayed by ``yosys sim`` on both copies
     - simulation
     - outputs differ (mutant), equal (unchanged copy, ``make formal-capture-flush-demo``)
     - 3 s
   * - ``make formal-capture-flush-sweep``
     - the pair in Verilator at fixed periods, 12,544 reset timings at each of eight clock settings
     - simulation
     - no difference
     - 36 s

The counterexample is the case of section `Mutants`_ and shows that the earlier count of the crossing cycles was
wrong. After the reset at the start ``prst_n`` rises one edge before ``lrst_n``, so the ``pclk`` side's own request
hold ends first, and it returns to RUN while the ``lclk`` side is still held in RELEASED. ``prst_n`` falls again six
``pclk`` edges after its release, the mutant writes the flit of the second edge after that, and the ``lclk`` side
then leaves RELEASED on seeing FROZEN and reads it. The inputs are kept in ``tests/cases/capture_flush_witness.yw``,
written by ``make formal-capture-flush-search`` with ``tests/formal/witness_inputs.py``, and ``make
formal-capture-flush`` replays them in 3 s.

The search time varies. The first run found the counterexample in 274 s. A second run, with the same property and
assumptions on the harness without its cover and two unused taps, had no result after 21 minutes and was stopped.
The harness as committed adds the equal-period mode and replays the kept inputs with the same result. None of these
targets is in ``make formal`` or CI, since none is a proof. The release rule below is also outside them, to keep CI
near its 20-minute aim.

The sweep drives the same pair at fixed clock periods: ``lclk`` at 0.94 ns against ``pclk`` at 1.0 ns (two phases),
both at 1.0 ns (three phases), ``pclk`` at 0.52 ns against ``lclk`` at 0.94 ns, and ``lclk`` at 1.6 ns and at 0.6 ns
against ``pclk`` at 1.0 ns. Each timing resets both domains for 80 ``pclk`` cycles, releases them up to 6 ns apart
in either order in 250 ps steps, asserts ``prst_n`` again 0.25 to 16 ns after the later release at four offsets, and
offers one flit on the second ``pclk`` edge after it. None showed a difference, and the ``lclk`` side was never in
RELEASED when FROZEN arrived. With ``phy_rx_valid`` inverted in the copy, every timing differed (``make
formal-capture-flush-sweep-demo``). The count of RELEASED against FROZEN was not seen to count anything, so that
part of the sweep is untested. A sweep is bounded by its timings and is not a proof. A proof at the fixed
frequencies of the specification needs 16 and 17 model steps a cycle, and we did not run it.

Release rule
^^^^^^^^^^^^

The mutant differs from the RTL on one edge only, the second ``pclk`` edge after ``prst_n`` arrives, where
``port_enable`` is already low and the logic reset is not yet active. It takes the flit offered on that edge and
writes it into the RX FIFO on the next one, on which the write side moves from RUN to FROZEN. The new write pointer
and FROZEN reach ``lclk`` through synchronizers of equal depth on the same edge. A read side in RUN then freezes
without reading, and one in FROZEN or CLEARED does not read. Only a read side in RELEASED that sees FROZEN goes to
RUN and reads the entry. The drop count is cleared by the same reset, so it does not differ.

The read side is held in RELEASED only by its own request after a long ``lclk`` reset, and that hold ends a fixed
number of edges after the reset, while the write side can reach RUN only after it has seen the read side in
RELEASED. Counted from L0, the first ``lclk`` edge with the read side's logic out of reset, with L and P the
``lclk`` and ``pclk`` periods:

.. list-table::
   :header-rows: 1
   :widths: 72 28

   * - Step
     - Time after L0
   * - The read side's request falls. It was raised 32 cycles into the reset and acknowledged well before the end
       of a reset of 64 cycles.
     - 0
   * - The fall crosses to ``pclk`` (2 edges) and the acknowledge follows it (1 edge)
     - at most 3 P
   * - The fall of the acknowledge crosses back (2 edges), and the read side may leave RELEASED from the next edge
     - at most 3 P + 3 L
   * - The read side enters RELEASED after its settle count
     - 3 L at the earliest
   * - The write side sees that on its third edge and may go from RELEASED to RUN
     - more than 3 L + 2 P
   * - It freezes with the extra entry at least one edge later
     - more than 3 L + 3 P
   * - The read side acts on FROZEN on its third edge after that
     - more than 5 L + 3 P

So the read side is free at least 2 L (1.9 ns) before it can act on FROZEN. The write side holds RELEASED or RUN
for at least two ``pclk`` periods before it freezes, so the read side sees one of them once it is free, goes to RUN,
and meets FROZEN there. The margin is lost only when the clock periods change by large factors from one cycle to
the next, which the assumptions of the model above allow.

The harness checks this as the property ``release``: the read side of the unchanged copy is never in RELEASED while
it sees FROZEN. The property names only the unchanged copy, so the mutant and the storage drop out of its cone. The
clocks are held to a band (``CLOCKS 2`` in ``capture_flush_check``): as above, and in addition an ``lclk`` edge
comes between every two ``pclk`` edges or together with one of them. So ``lclk`` runs from about as fast as
``pclk`` to twice as fast. The clocks of the specification, and ``pclk`` at the ``lclk`` period, meet this at any
phase, and the periods may still change from cycle to cycle inside the band. The reset assumptions are those above.

.. list-table::
   :header-rows: 1
   :widths: 22 28 18 20 12

   * - Run
     - What
     - Engine
     - Result
     - Time
   * - ``make formal-capture-flush-bounded`` (``build/formal/release_release_bounded``)
     - ``release``, clocks in the band, 170 steps
     - ``abc bmc3``
     - no failure (bounded)
     - 193 to 220 s
   * - ``make formal-capture-flush-bounded-demo``
     - as above, clocks as in the search above
     - ``abc bmc3``
     - fails at step 151
     - 55 s
   * - ``make formal-capture-flush-release`` (``build/formal/release_release``, since overwritten)
     - ``release``, clocks in the band
     - ``abc pdr``
     - proved
     - 8 min
   * - an earlier run of the same task (``build/formal_s6/cf_release``)
     - as above, one core shared with another job for part of the run
     - ``abc pdr``
     - proved
     - 13 min (10 min of process time)
   * - the same task in ``make formal``, before it was taken out (``build/formal/release_release``)
     - as above, with other proofs running beside it
     - ``abc pdr``
     - no result, time-out
     - 60 min
   * - ``yosys-abc`` on the model of that task, ``read_aiger; fold; strash; pdr -v`` (``build/pdr_direct``)
     - as above, without the limit of wall-clock time on each pass
     - ``abc pdr``
     - proved
     - 27 min
   * - ``make formal-capture-flush-release-wander`` (``build/formal/release_release_wander``)
     - ``release``, clocks as in the search above
     - ``abc pdr``
     - counterexample at step 186
     - 50 s
   * - ``make formal-capture-flush-release-reach`` (``build/formal/release_release_reach``)
     - clocks in the band, asserts that the mutant never writes on the freezing edge
     - ``abc pdr``
     - fails at step 179, so the band allows the extra write
     - 50 s
   * - ``make formal-capture-flush-release-demo``
     - the kept counterexample inputs replayed by ``yosys sim`` on ``release``
     - simulation
     - the property fails
     - 5 s
   * - task ``spec`` (``build/formal_s6/cf_spec``)
     - the property that compares the copies, clocks in the band
     - ``abc pdr``
     - no result, stopped twice
     - 13 and 17 min
   * - task ``spec_assisted`` (``build/formal_s6/cf_spec_assisted``)
     - as above, with ``release`` assumed
     - ``abc pdr``
     - no result, stopped
     - 45 min
   * - task ``control_assisted`` (``build/formal_s6/cf_control_assisted``)
     - as above without the read data, so the storage is out of the cone
     - ``abc pdr``
     - no result, stopped
     - 27 min

In the reach trace ``lrst_n`` is released one ``lclk`` edge before ``prst_n``, and ``prst_n`` falls again six
``pclk`` edges after its release. The write side is then in RUN and writes the extra entry on its freezing edge, and
the read side, already free of its hold, freezes without reading it.

The time of ``abc pdr`` on this model depends on the load of the machine, because it gives up a frame after a limit
of wall-clock time and retries it in a later pass. The same model was proved in 8 and 13 minutes and had no result
after an hour in a third run. Run in ``yosys-abc`` without that limit, ``pdr`` proved it in 27 minutes, a time that
does not depend on the load. The unbounded proof therefore stays outside ``make formal``, and
``make formal-capture-flush-bounded`` checks the property to 170 steps in about 4 minutes. That check was in
``make formal`` for one CI dry run (1,844 s on seven cores, against 1,602 s before it) and was taken out again to keep
CI near its 20-minute aim. With both clocks at their fastest in the model (a period of two steps) that covers the first
reset of both sides and about 20 edges of each clock after it, and less with slower clocks. Without the band the
same check fails at step 151, inside that bound.

With ``release`` proved, the extra entry is never read while the clocks stay in the band, so the outputs of the two
copies stay equal. The write pointer and the storage of the mutant differ only from the freezing edge until its
write side clears, and the read side reads only entries written after that. This last step is argued here and not
proved. The tasks that compare the copies directly (``spec``, and ``spec_assisted`` and ``control_assisted``, which
assume ``release``) gave no result before they were stopped. Assuming ``release`` there is sound, because it is
proved under the same clocks and resets. Like the model above, the proof starts from registers at zero with both
resets low, and it covers functional mode only.

Link state after ``lrst_n``
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Had the flit been read, the link state would not have hidden it. Decode acts on no flit while the link is DOWN, but
after an ``lrst_n`` of the minimum length DOWN can end on the fifth ``lclk`` edge after ``lrst_n`` rises.

- Edges 1 and 2 release ``reset_sync`` and edge 3 the staging flops, so edge 4 is the first with the logic running
  (one edge later if the release meets the first edge too closely).
- The configuration refresh does not hold DOWN while ``cfgclk`` runs out of reset. Its request is set by the logic
  reset, ``cfgclk`` answers it during the reset, and ``lclk`` takes the transfer on edge 4. An APB access waiting
  across the reset is taken there in the same way, so it is not needed.
- The link-down request falls on the first running edge that sees ``phy_link_up`` low, and DOWN ends on the next
  edge that sees it high. With ``phy_link_up`` low through the reset and rising about two ``lclk`` cycles after
  ``lrst_n``, that is edge 5.
- A PHY that keeps ``phy_link_up`` low until ``phy_link_down_req`` has fallen, and raises it at the next ``pclk``
  edge, ends DOWN on edge 11 or 12.

In the counterexample the extra flit is at the RX FIFO read data after edge 12, so decode acts on it at edge 15,
in INIT in both cases. There a bad CRC counts in ``CRC_ERRORS``, and any other flit is remembered as dropped and
starts a RETRY.Req sequence at ACTIVE entry, so the APB or ``phy_tx`` would show it. These edges were read from the
RTL and seen in an Icarus run of the block's RTL with a testbench written for the purpose and not kept in the
repository (``build/probe_down``): 240 rise times of ``phy_link_up`` with and without a waiting APB read of
``CRC_ERRORS`` for the first case, and 21 phases of the ``lrst_n`` release for the second.

Added checks
============

- ``reset_alone``, ``lrst_n``: ``RX_DROPS`` is at least the number of flits offered from the eighth ``pclk`` edge of
  ``lrst_n`` to its release (the flush has crossed by then), as well as at most those offered until the FIFOs run.
- ``reset_alone``, after ``lrst_n``: writes to every other counter leave ``RX_DROPS`` as it was, and a write to
  ``RX_DROPS`` clears it.
- ``reset_alone``, ``prst_n``: the PHY offers flits on the first three ``pclk`` edges after the release, before the
  ports open, and then none for 40 cycles, until the RX FIFO runs. ``RX_DROPS`` must then read 0.
- ``window``: two out-of-window RETRY.Req in back-to-back flits, the second within the pulse spacing. Both count in
  ``WINDOW_ERRORS`` and ``REINITS``, and they give two ``phy_reinit_req`` pulses at least 8 ``lclk`` cycles less
  one ``pclk`` cycle apart (*Turbanshell-LL ports and registers*, section *Handshakes*).
- ``parity``: NDR traffic runs on after the flit with the bad parity, so the replay has good words behind the
  failing one. From the block's first answer to the peer's RETRY.Req (or ``phy_link_down_req``, whichever comes
  first) until the link is up again no sequenced flit may leave. The PHY stays down for 300 cycles, and
  ``phy_link_down_req`` must rise exactly once for the one error.

The checks added for coverage, for the mutants, for the link rules and for the requests that meet were each seen
to fail once, in copies of the RTL changed by hand and run with our own build (the RTL in ``rtl`` is unchanged):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change to the RTL copy
     - Check that failed
   * - ``RETRY_THRESHOLD`` written without ``apb_pstrb[0]``
     - ``test=apb``, register after a write with strobes 1110
   * - Slot formats 3 and 6 not flagged in ``rx_unpack``
     - ``test=apb``, ``PROTOCOL_ERRORS`` after each format, and the scoreboard on the Req beside it
   * - NDR credit overflow not counted
     - ``test=apb``, ``PROTOCOL_ERRORS`` after NDR credits beyond 255
   * - Excess Req entries not withheld from the returns
     - ``test=link_down``, Req credits returned with the queues above ``CREDIT_INIT``
   * - ``param_received`` kept across a link-down
     - ``test=link_rules``, ``STATUS`` still INIT 500 ns after link-up with the peer silent
   * - The ``rx_queue`` and ``halted`` mutants of section `Mutants`_
     - ``test=apb`` overflow cases, ``test=parity`` repeat rounds
   * - None (the RTL before its freeze, which lacked the F9 and F7 rules)
     - every other check of ``test=link_rules`` (section `Results`_)
   * - ``CRC_ERRORS`` clear ignored in ``apb_regs``
     - ``test=apb``, ``CRC_ERRORS reads 303 after a clear among 300 bad flits, 200 to 260 were offered after the
       clear``
   * - ``retry_remote`` takes no restart while a replay session runs
     - ``test=replay_restart``, the scoreboard (``S2M NDR tag 819a delivered, expected tag 8185 next``)
   * - ``tx_phy_launch`` (frozen RTL) reloads its output register from the skid register while the PHY is not
       ready
     - ``test=tx_ready``, ``phy_tx_valid or phy_tx_flit changed before phy_tx_ready``
   * - None (the frozen RTL)
     - the window collision, owed RETRY.Ack and cut-in checks of ``test=window`` (section `Limits`_)

On the frozen RTL, the ``phy_tx_ready`` patterns were seen to fail only through the hold check of every run, which stopped the run
at 40 errors before the scoreboard judged the lost flits. A second change, which clears the skid flag when the
output register takes the skid flit, passed, and on reading the read-ahead rule we found that it cannot change
anything, because the skid register is full only while the output register is. So the pattern checks of their
own (no bad CRC and no request at the peer, the count of flits taken, the replay at the end) have not been seen to
fail.

One added check was not seen to fail: that several INIT.Param flits leave once ``phy_tx_ready`` rises after 1.2 us
low in INIT (``test=link_down``). That case is there for coverage of the waiting INIT.Param.

Limits
======

- The retry latency bound at the ports has about three ``lclk`` cycles of slack (section `Retry latency`_).
- ``RX_DROPS`` after ``lrst_n`` is checked between two bounds, not exactly, since the flush crossing is not stated
  at the ports. After ``prst_n`` it is checked only with no flit offered once the ports open.
- Counter saturation at 0xFFFF is not reached.
- The S2M loss window after ``phy_link_up`` falls is our own bound (section `What may be lost`_), and the M2S
  messages in ``rx_queue`` at a link-down are taken as optional although the specification keeps them.
- The ack timer saturation is not covered (section `Coverage`_). Two mutants survive (section `Mutants`_). One
  writes an extra entry into the RX FIFO, which is read only when the clock periods change by large factors from
  cycle to cycle. With ``lclk`` one to two times as fast as ``pclk`` the read is proved never to happen, and that
  the outputs are then equal is argued, not proved. The other moves the TX FIFO restart after ``prst_n`` inside the
  specification's bound.
- Releases 1.0 to 1.2 leave DOWN on the ``lclk`` edge after they have seen ``phy_link_up`` low and then high, and
  do not wait for ``phy_link_down_req`` to fall at the port. With a PHY that raised ``phy_link_up`` while the request
  was still high, DOWN ended one ``lclk`` edge before the request fell (section `Proofs`_, *Link state after
  lrst_n*). For them *Turbanshell-LL ports and registers*, section *Handshakes*, keeps the rule that the PHY holds
  ``phy_link_up`` low while the request is high, and the released bench's PHY model keeps it. Release 1.3 (ECO 1)
  waits for the fall, and its bench drives a PHY that rises early (section `Leaving DOWN (ECO 1)`_). Its cases do
  not drive a high level that ends before the fall, nor the 4-cycle minimum high after it.
- A RETRY.Req in the cycle after a parity error is reached only when the clock phase allows it, so that case is
  covered by repetition, not by construction.
- The frozen RTL failed ``test=window`` in three ways, each now a directed case of section `Requests that meet`_
  (run folder ``build/signoff_tb``, on the frozen RTL). Two out-of-window RETRY.Req 2 cycles apart got a stale
  RETRY.Ack, because the second was confirmed in ``tx_mux`` in the cycle of the first one's window error and the
  confirm won. Two out-of-window requests 1 to 3 cycles behind a good one lost its owed RETRY.Ack, because the
  second took ``remote_resume`` from a request not yet checked. One request cutting into a RETRY.Ack sequence 2
  cycles behind let the replayed flit out ahead of the repeated RETRY.Ack, and the peer lost that flit. Random
  seeds 2 and 27 of the run had reached the first case before. Since the RTL change of *Turbanshell-LL
  specification*, section *Status*, the newest confirmed request owns the remote sequence and a window result acts
  only for the request it checked. The directed cases and seeds 1 to 30 of the random window run pass on that RTL.
- The branch of ``tx_mux`` that restarts an owed sequence when its owner fails the window check is still reached by
  no run, so two lines stay uncovered (``build/signoff_rtl3``).
- The netlist runs are judged by ``signoff``, whose gate simulation of the synthesized and routed netlists passes
  on run 13 (24 of 24, frozen RTL) and in release runs 1.2 and 1.3, whose netlists carry the RTL change.
