============================
Turbanshell-LL design review
============================

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases through
it and recomputing its budgets. A second review of the decisions that followed added four cases. Each row gives the
failing case, the fix now in *Turbanshell-LL specification* and the test or run that covers it. The testbench runs
are selected with ``test=NAME``, and the Murphi models run with ``make model``.

The last column names what covers each row and what it gave when it last ran.

- The testbench runs named there pass under the bench check of the whole sign-off run on run 14, the changed RTL
  (commit 8bb1239) with all twelve runs. The same run passes coverage and the mutant bars with three survivors.
  On the frozen RTL of run 13, ``test=window`` failed with ``+seed=2`` and ``+seed=27`` and its directed
  collision cases fail too (CL1).
- The Murphi models ran under ``make model`` with no error and every cover hit (*Protocol model*, section
  *Results*), and "no error" below refers to that run. Their counterexamples, found while they were written, are
  in section `Found by the protocol models`_.
- The floorplan and scan check runs in CI and passes on the placed database, and ``signoff --early`` passed on the
  placed database of place run 3.
- Run 13 is the first routed build. On its database and final netlist the hold-buffer, Vt, scan shift and
  four-state reset scripts pass, and the clock insertion and skew script fails at SS (DR10). Sign-off on it ends
  ``SIGNOFF OPEN`` with drc, slack, clocks and electrical open, each in the pending list.
- The rows of section `Closure after run 13`_ are the work on run 13's misses. They stay open until the build that
  carries it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With 256 flits unacknowledged and 8-bit numbers, a RETRY.Req equal to the write pointer means either "replay
       all 256" or "replay none", and either guess duplicates or loses 256 flits. A request outside the window would
       replay stale words with a good CRC.
     - high
     - At most 255 unacknowledged. A request equal to the write pointer is an empty replay (RETRY.Ack with empty).
       A request outside [oldest, write pointer] replays nothing, is counted and starts a PHY reinit. The check runs
       beside the pointer load.
     - ``test=window`` with its directed collision cases (passes on run 14, failed on the frozen RTL, CL1), Murphi
       ``link_messages`` (no error, window run)
   * - DR2
     - Flit n fails its CRC in cycle 3 but the retry state changes in cycle 4, so the good flit n+1 is accepted and
       the replay delivers its messages again. At the end of a retry, a RETRY.Ack followed at once by the replayed
       flit is judged on stale state and one flit is lost.
     - high
     - eseq and discard in one register, updated in the same cycle from the CRC compare and the RETRY.Ack decode.
     - ``test=crc_replay`` (good flits behind a bad one in every cycle, at line rate), Murphi ``replay_pipeline``
       (no error)
   * - DR3
     - The TX FIFO group (55.1 um) and five retry macros with 6 um channels (113.6 um) need 168.7 um of a 165 um
       core before halos, and channels under 14 um get no taps from the stock step.
     - high
     - Facing pairs (MY and R0) share a channel between their pin edges and abut at their backs. Narrow channels
       get their taps from the floorplan script. Channel widths as in SP6.
     - ``signoff --early`` on place run 3 (passes, tap rule included), the floorplan check in CI (passes on the
       placed database). Run 13 routes with no router violation and passes sign-off's placement and routing
       checks (layout picture of run 13).
   * - DR4
     - ``lclk`` writes 1.0625 flits per ns into a TX FIFO that ``pclk`` drains at 1.0, so the FIFO sits full. Every
       ack, credit and retry flit waits about 60 ns behind it, and 60 retry words hold flits that have not left
       the block.
     - medium
     - New flits stop at 16 entries, the surplus waits in ``tx_ingress`` and acks and credits are bound late. Room
       above the stop level is kept for retry sequences. Message rates are printed beside flit rates.
     - ``test=workload``. In sign-off run 13 it printed a TX FIFO occupancy estimate of 0.47 flits, an ack latency
       of 23.7 ns, 284 M2S and 1,500 S2M messages per us, and 528 Gb/s each way.
   * - DR5
     - Five RETRY.Frame flits go ahead of the RETRY.Ack. With the sequence starting in cycle 5, the first replayed
       flit lands in cycle 11, exactly at the limit, and one write stall breaks it.
     - medium
     - The window check runs beside the request register, and ``tx_mux`` loads frame 1 as soon as a flit at decode
       looks like a RETRY.Req, so the first replayed flit lands in cycle 9, two inside the limit. The TX FIFO keeps
       room for a whole sequence. The frame count and the latency table are in the specification.
     - ``test=crc_replay`` and ``test=backpressure`` (a retry bound at the PHY ports, see BR3, with the PHY taking
       flits and in the stall pattern), Murphi ``replay_pipeline`` (no error)
   * - DR6
     - A ``pclk`` reset alone clears the TX FIFO read pointer while the ``lclk`` write pointer stays at 37, so 30 old
       flits with a good CRC go out again and are taken as new, and the Gray pointer jumps by more than one bit. An
       ``lclk`` reset alone does the same on RX and overflows ``rx_queue`` without credits.
     - high
     - A reset of ``lclk`` or ``pclk`` flushes both sides of both FIFOs through a handshake, and the minimum reset
       length covers it.
     - ``test=reset_alone`` and ``test=reset_all`` (minimum length, each cycle of a transfer between clocks,
       scoreboard checks no duplicate and no loss)
   * - DR7
     - Sequence numbers are implicit, so flits lost in the TX FIFO or dropped on RX at a reset shift the peer's
       count against ours, and later flits and replays are taken under the wrong numbers.
     - high
     - An ``lclk`` reset is a link-down for both link layers. After a ``pclk`` reset alone or any dropped RX flit,
       ``retry_local`` sends RETRY.Req and discards until RETRY.Ack, and the first TX flit after the flush carries
       an inverted CRC, whatever its type.
     - ``test=reset_alone`` (inverted CRC after each ``prst_n``, no loss and no duplicate), Murphi
       ``link_messages`` (no error)
   * - DR8
     - A parity error in a stored word makes every replay of it fail at the peer. The word is never rewritten, so
       retry repeats until the link fails, and the fault looks like a link error.
     - medium
     - A parity error on replay is final. The replay stops, no further flit is sent, ``STATUS.parity_error`` is set
       and the link goes down. ``CTRL.inject_parity`` exercises it from the ports.
     - ``test=parity`` (passes)
   * - DR9
     - The domain reset is synchronous, so a valid or ready that is high when the reset arrives still completes a
       handshake at the next edge, and the transfer is then cleared and lost (S2M, APB, M2S, PHY TX).
     - medium
     - Every port valid and ready is gated by the domain's reset. The gating was made clocked by DR14.
     - ``test=reset_alone``, ``test=reset_all`` (reset in each cycle of a transfer), the four-state reset
       simulation (passes on run 13's final netlist)
   * - DR10
     - ``lclk`` insertion: the AO22 clock mux (ASAP7 has no MUX2) takes 31 to 59 ps and an ICG 30 to 46 ps at SS,
       and a tree for a block of this size comes to about 300 ps with LVT buffers, so the total is 361 to 405 ps
       against 350.
     - high
     - Budget of 35 ps mux, 30 ps gate, 270 ps tree and 15 ps margin. SLVT clock buffers, the mux and each gate
       driving one buffer, clock wires on M5, clock ports at mid-height, and the gates come off ``lclk`` if the
       routed tree exceeds 270 ps. The gates have since been removed for another reason (BR5).
     - The clock insertion and skew script. On run 13's routed database it passes at TT and FF and fails at SS
       (``lclk`` insertion 360.1 ps, skew 84.8 ps on ``lclk`` and 85.9 ps on ``pclk``), see CL3. The first trees
       are in the run record *First clock trees and global route* (runs 6 and 7).
   * - DR11
     - 12 ``lclk`` chains for 9,000 flops are 750 flops each, above the planned 700, and the domain counts (10,900
       flops) exceed the 10,500 used for the area.
     - medium
     - 13, 2 and 1 chains on ``lclk``, ``pclk`` and ``cfgclk``, area from 10,900 flops, final split from the
       first synthesis.
     - The scan shift simulation flushed all 16 chains on run 13's final netlist. The floorplan and scan check in
       CI passes on the placed database.

Noted and not changed:

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Case
     - Reason for no change
     - Covered by
   * - With 4 credits a channel and about 20 ``lclk`` cycles of round trip inside the block, RwD traffic is near
       100 Gb/s whatever the flit rate.
     - The queue depth range (2 to 6) is fixed and the flit rate does not depend on it, so the goals stay on flit
       rates and the workload prints message rates beside them.
     - ``test=workload``
   * - Macro input hold needs two or three buffers a pin with the platform's don't-use list.
     - Freeing the HB delay cells brings it to one. The first estimate, 6 to 8% of standard-cell area against 10%,
       stands.
     - The hold-buffer script: 3.42% of standard-cell area on run 13's routed database, which still misses hold
       (CL5, CL6)
   * - LLCRD's retry rule with both retry buffers full could deadlock if an LLCRD needed a word.
     - The last word is reserved for an LLCRD.
     - Murphi ``link_messages`` (no error). At the model's sizes the reserve is never needed, so the rule rests on
       reasoning (section `Limits of the models`_).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - An ``lclk`` reset alone restarts our sequence numbers at zero, but nothing tells the PHY or the peer, which
       accepts our new flits under its old numbers. A PHY that loses the link has no way to tell the block.
     - high
     - ``phy_link_down_req`` is held until ``phy_link_up`` is seen low, ``phy_link_up`` low puts the link DOWN,
       and INIT.Param restarts both ends. ``phy_reinit_req`` keeps the link-layer state.
     - ``test=link_down`` (link-down by the PHY in traffic, then an ``lclk`` reset), Murphi ``link_messages``
       (no error)
   * - DR13
     - If one FIFO side clears its pointer while the other can still read it, the other side sees a multi-bit
       Gray jump and takes stale entries as valid, or writes on into a cleared FIFO.
     - high
     - Both sides freeze before either clears, and each resumes only after it has seen the other's cleared pointer
       for three of its own cycles and the other side has moved on. It completes with both resets together and
       with a reset asserted again during a flush.
     - ``test=reset_alone`` (a reset of one side during the flush of the other), ``test=reset_all``
   * - DR14
     - Gating the ports straight from the asynchronous ``reset_sync`` output lowers a valid or ready in
       mid-cycle, so the neighbour can sample a runt and see a transfer that the block did not take.
     - medium
     - A ``port_enable`` flop gates every port valid and ready from the first edge, and the logic reset follows
       one edge later, so a transfer on that edge completes.
     - ``test=reset_alone`` (reset in each cycle of a transfer), the four-state reset simulation (passes on run
       13's final netlist)
   * - DR15
     - A local RETRY.Req sequence (six flits) under way when the peer's RETRY.Req arrives pushes the RETRY.Ack and
       the first replayed flit back by up to six cycles, past the 11-cycle limit.
     - medium
     - ``tx_mux`` puts the RETRY.Ack sequence and the first replayed flit first, and sends the cut RETRY.Req
       sequence again in full after them.
     - ``test=crc_replay`` (the peer's RETRY.Req 1 to 5 cycles behind the block's own CRC error, latency bound at
       the ports), Murphi ``replay_pipeline`` (no error)

Found while writing the specification
=====================================

These cases were found by working the decided rules through while the specification was written. Their fixes are in
the specification and have not had a review of their own yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - The two ends see ``phy_link_up`` at different times. The first end's INIT.Param flits are dropped by the
       other end in DOWN, the other end's INIT.Param then moves the first end to ACTIVE, where it stops sending
       INIT.Param, and the second end waits in INIT for ever.
     - high
     - A good INIT.Param received in ACTIVE is answered by one INIT.Param while no sequenced flit has been accepted
       since ACTIVE entry.
     - ``test=link_down`` (the peer comes up late and is answered, no answer once flits are accepted). Murphi
       ``link_messages`` (no error) ignores every INIT.Param in ACTIVE and does not check this rule.
   * - SP2
     - An end in INIT drops the first flits of a peer that is already ACTIVE, among them the credit-grant LLCRD.
       After its own ACTIVE entry it accepts flit 1 as number 0, so acks are off by one and the M2S credits never
       arrive.
     - high
     - An end that dropped any flit in INIT enters ACTIVE discarding and sends a RETRY.Req with eseq 0.
     - ``test=link_down`` (the block misses the peer's INIT.Param and asks from 0), Murphi ``link_messages``
       (no error)
   * - SP3
     - A RETRY.Req as an implicit ack: the peer owes 10 acks for flits 0 to 9 when it asks for flit 10. The request
       sets the oldest word to 10 and the owed ack then moves it to 20. Words 10 to 19 are freed early, and a later
       request for 12 falls outside the window, so flit 12 is never recovered.
     - high
     - A RETRY.Req moves no ack. Only the ack fields of accepted flits move the oldest word.
     - ``test=crc_replay`` (requests while acks are owed), Murphi ``link_messages`` (no error)
   * - SP4
     - A retry timer shorter than the round trip: the block asks twice, the first RETRY.Ack clears discard and the
       replayed flits are accepted, then the second RETRY.Ack is followed by the same flits again, which are
       accepted under later numbers.
     - high
     - A RETRY.Ack clears discard only when its seq equals eseq. A stale Ack is ignored while discarding and
       otherwise starts a new RETRY.Req sequence.
     - ``test=retry_timeout`` (a RETRY.Ack that does not match, injected with the block discarding and not),
       Murphi ``link_messages`` (no error)
   * - SP5
     - Link down and up with ``rx_queue`` full and the east ready low: the new grant of ``CREDIT_INIT`` credits lets
       the peer send more messages into a full queue.
     - medium
     - The grant at ACTIVE entry is ``CREDIT_INIT`` less the occupied entries, and any excess is withheld from the
       later returns.
     - ``test=link_down`` (Req queue full with the east ready low: no Req credit granted at ACTIVE entry)
   * - SP6
     - With 14 um channels the south row is 164.7 um, and retry macro 4 (MY) has its pins on the core boundary,
       because eight pin edges need the strip, three shared channels and one more.
     - medium
     - The four gaps share the width left by the strip and the macros (9.80 um each on the 162.54 um core of place
       run 3), the last one east of retry macro 4, with taps from the floorplan script.
     - ``signoff --early`` on place run 3 (passes), the floorplan check in CI (passes on the placed database), the
       layout picture of place run 3
   * - SP7
     - An ``lclk`` reset resets the toggle that clears ``RX_DROPS`` in ``pclk``. With the toggle at 1 the reset
       clears ``RX_DROPS`` and loses the drops that the reset itself caused.
     - low
     - The ``pclk`` side ignores a toggle change while its FIFO side is flushing.
     - ECO 2 (release 1.4) fixes it another way, in row EC3. The fix given here would race with the flush.
   * - SP8
     - A PHY that raises ``phy_link_up`` quickly after an ``lclk`` reset lets the link grant the default
       ``CREDIT_INIT`` before the configuration refresh arrives.
     - low
     - The link leaves DOWN only after the first configuration transfer following the ``lclk`` reset.
     - ``test=reset_alone`` with a programmed ``CREDIT_INIT``

Found while building
====================

These cases came up while the RTL and the testbench were written against the specification. The fixes are in
*Turbanshell-LL specification*.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR1
     - Acks and credits bound by ``tx_pack`` ride in a flit that a full window holds back. The LLCRD that the
       reserve word still allows then carries no acks, so two link layers whose windows are both full never free a
       word.
     - high
     - ``tx_mux`` binds acks and credits in the cycle of the TX FIFO write and adds their share to the CRC.
     - ``test=window`` (the block stops at 255 unacknowledged and resumes when acks arrive). Two full link layers
       are not in the testbench.
   * - BR2
     - The RTL sends a new protocol flit ahead of its RETRY.Req sequence after a ``pclk`` reset, while the rule
       named the first RETRY.Frame for the inverted CRC.
     - low
     - The first flit written after the flush carries the inverted CRC, whatever its type. A sequenced flit is
       stored with its good CRC.
     - ``test=reset_alone`` (inverted CRC after every ``prst_n``, no loss and no duplicate)
   * - BR3
     - The specification bounded neither the S2M messages that a link-down may lose after ``phy_link_up`` falls nor
       the crossing latencies, so the testbench had to make up a loss window and a retry latency bound at the
       ports.
     - low
     - Messages taken up to 4 ``pclk`` plus 5 ``lclk`` cycles after the fall may be lost. The crossing stages and
       the bound at the PHY ports are given in the specification.
     - ``test=link_down`` (loss window). ``test=crc_replay`` and ``test=backpressure`` check a retry bound of their
       own, which assumes two-edge synchronizers and the best clock alignment and is up to one ``pclk`` and two
       ``lclk`` cycles tighter than the specification's. It holds because the RTL is two cycles inside the limit.
   * - BR4
     - In place run 3 the worst ``lclk`` path (+27.6 ps) runs from the RwD queue read pointer through the 592-bit
       read mux to ``m2s_rwd_data``, and the tree's wires are likely to break it.
     - medium
     - The M2S ports are driven from a registered head entry, which counts as one of the ``RX_QUEUE_DEPTH``
       entries. M2S valid now rises in cycle 5.
     - All testbench runs on the changed RTL. After the tree of run 10 the worst ``lclk`` path starts at
       ``u_rwd_queue.out_data[187]`` with +22.7 ps, and routed run 13 has ``lclk`` at +16.4 ps.
   * - BR5
     - The RTL as Yosys reads it (sign-off's mutant baseline and the synthesis front end) failed the workload run:
       the fifth RwD message reached the east port with its last 16-byte chunk zero. ``rx_unpack`` placed chunks with
       the variable part-select ``data_in[128*slot_index +: 128]``, which Yosys read with a truncated offset, so a
       chunk 3 that arrived with the completing slots was lost. Verilator read it as written, so the RTL bench passed.
       The clock gates on the queue entries and the replay register were first suspected and were taken off.
     - high
     - ``rx_unpack`` decodes the chunk position per constant offset. A lockstep simulation of the RTL against the
       Yosys reading of ``rx_unpack`` (200,000 random flits) failed 1,124 times before the change and matched after
       it. The clock gates stay off: with plain enables the same-edge capture hazard of zero-delay gate simulation is
       gone, and the 30 ps of the ``lclk`` budget that was meant for a gate goes to the margin.
     - The ``signoff`` bench and mutant runs on the changed RTL

Found by the protocol models
============================

The Murphi models found these counterexamples while they were written, each against a rule of the specification as
it then stood (F in ``link_messages``, P in ``replay_pipeline``). For some of them the models adopted a fix of their
own. Where the RTL follows another fix, the specification states the RTL's rule and the models do not check it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 30

   * - No.
     - Counterexample
     - Rule in the specification
     - Covered by
   * - F1
     - The peer repeats INIT.Param until it sees ours, so one can arrive after this side is ACTIVE, and the rules
       gave no action for it.
     - Answered once while no sequenced flit has been accepted since ACTIVE entry, otherwise ignored (SP1). The
       model ignores it always.
     - ``test=link_down`` (answer with nothing accepted, none once flits are accepted)
   * - F2
     - B takes A's INIT.Param before sending its own, goes ACTIVE and sends only its credit LLCRD, which A drops in
       INIT. A never gets an INIT.Param and the link never comes up.
     - A side enters ACTIVE only after its own INIT.Param has been sent, a peer still in INIT is answered (SP1), and
       flits dropped before the peer's INIT.Param lead to a RETRY.Req with eseq 0 (SP2). The model instead takes a
       sequenced flit in INIT as the peer's INIT.Param.
     - ``test=link_down`` (the peer comes up late, the block misses the peer's INIT.Param)
   * - F3
     - A message still queued at a link-down leaves after the new grant and returns one more credit, so the peer
       holds more credits than the queue has entries.
     - The grant at ACTIVE entry leaves out the occupied entries, any excess is withheld, and a message that leaves
       while the link is not ACTIVE returns no credit (SP5). The model instead keeps the link DOWN until
       ``rx_queue`` is empty.
     - ``test=link_down`` (Req queue full, no Req credit at ACTIVE entry)
   * - F4
     - A repeated request is answered twice. The first RETRY.Ack and its replay are accepted, then the second Ack is
       taken as a plain Ack and the repeated flit 0 is accepted as number 1.
     - A RETRY.Ack is compared with eseq (SP4).
     - ``test=retry_timeout`` (RETRY.Ack that does not match, with the block discarding and not)
   * - F5
     - With a RETRY.Req moving the oldest word, the acks for the same flits arrive again in ack fields, and words
       that the peer has not accepted are freed.
     - A RETRY.Req moves no ack (SP3).
     - ``test=crc_replay`` (requests while acks are owed)
   * - F6
     - With acks for LLCRDs never sent, a side whose unacknowledged words are all LLCRDs reaches the protocol limit
       and stops (window of four words).
     - The model's rule. Acks owed for LLCRDs alone trigger an LLCRD once they reach ``ACK_THRESHOLD``, and
       ``ACK_THRESHOLD`` 0 and 1 are taken as 2 (section *Sequencing and acknowledgment*). In the RTL,
       ``ack_credit`` no longer requires an owed protocol ack for the threshold, only for ``ACK_TIMEOUT``.
     - No directed run yet. At the ports: with the link ACTIVE, no S2M traffic and nothing owed, two LLCRDs from the
       peer (with ``ACK_THRESHOLD`` at 2, or written as 0 or 1) are answered by one LLCRD whose ack field is 2,
       and a single LLCRD from the peer is not answered. The eleven existing runs pass with the change.
   * - F7
     - A RETRY.Ack for a request made before a ``pclk`` reset arrives after the reset, matches eseq and ends the
       RETRY.Req sequence that the reset started before any flit is sent. With its window full the side sends
       nothing more, so the peer never sees the inverted CRC and never asks for the flits flushed from the TX FIFO.
     - The model's rule. The inverted CRC goes on the first flit written after the flush, and while it is pending
       with nothing else due, ``tx_mux`` writes one RETRY.Frame to carry it (section *TX priority*, item 6). In the
       RTL this is the lowest pick of ``tx_mux``, taken when no retry sequence or replay runs, no INIT.Param is
       requested and no new flit or LLCRD is picked, with the link INIT or ACTIVE.
     - ``test=link_rules`` (held RETRY.Ack around a ``prst_n`` pulse: the inverted CRC leaves on a lone RETRY.Frame
       before the Ack is let go, and the peer gets back every Req credit). Rule as seen at the ports: after a ``prst_n`` release with the link ACTIVE, nothing to send (no S2M
       message, ack or credit owed, or a full window) and a RETRY.Ack that matches the block's eseq delivered on
       ``phy_rx`` before the block's first RETRY.Frame, a flit with an inverted CRC still leaves at ``phy_tx``. With
       nothing else due it is a RETRY.Frame (header 4'h7, all other payload bits zero, CRC bits the complement of
       the good CRC), and the peer's RETRY.Req that follows is answered with a replay of the flushed flits. The
       eleven existing runs pass with the change.
   * - F8
     - A timeout restarts the request, the answer to the first request arrives, is not taken but stops the timer,
       and the side discards with nothing outstanding.
     - An Ack that does not match is ignored and does not stop the timer. A matching Ack is always taken.
     - ``test=retry_timeout`` (RETRY.Ack that does not match while discarding, the timer runs on)
   * - P1
     - With a read every cycle from the pointer load into a single replay register, word 1 arrives while word 0
       still waits for the RETRY.Ack sequence to end, and a word is lost.
     - Every read is taken into the replay register in the cycle after it or dropped and issued again.
     - ``test=window`` (a whole window replayed, counted and checked in order), ``test=crc_replay`` (a RETRY.Req
       sequence between replayed flits)

   * - F9
     - The crossing FIFOs keep their contents at a link-down. B writes INIT.Param, the PHY drops the link before
       B's TX FIFO has sent it, and after link-up A takes that old INIT.Param and goes ACTIVE while B is still DOWN.
     - The model's rule. No flit written before a link-down is sent after it. In every ``pclk`` cycle after an edge
       that samples ``phy_link_up`` low, ``tx_phy_launch`` holds ``phy_tx_valid`` low, empties its two holding
       entries and reads and drops the TX FIFO. ``phy_link_up`` must stay low for at least 80 ``pclk`` cycles
       (section *Link-down drain*).
     - ``test=link_rules`` (flits and an INIT.Param held by ``phy_tx_ready`` across an 80-cycle link-down, and the
       peer's INIT.Param sent just before the drop). Rule as seen at the ports: ``phy_tx_valid`` is low in every ``pclk`` cycle that follows an edge with
       ``phy_link_up`` low. With flits waiting in the TX FIFO (``phy_tx_ready`` held low, for example with INIT.Param
       flits queued in INIT), a low level of 80 cycles and a rise, the first flit at ``phy_tx`` after the rise is
       written after it (an INIT.Param of the new link), and no flit from before the fall appears. The eleven
       existing runs pass with the change. Every link-down of the bench now keeps ``phy_link_up`` low for at least
       80 cycles, most for exactly 80, and all twelve runs pass on the frozen RTL (sign-off run 13).
   * - P2
     - Three corrupted flits that look like a RETRY.Req, arriving while the first replayed flit is due, each cost a
       cycle and push it to cycle 12. Two still meet cycle 11.
     - The 11-cycle limit is stated for at most two such look-alikes during the sequence (specification, section
       Retry latency).
     - ``replay_pipeline`` (no error). No testbench run.
   * - P3
     - An out-of-window RETRY.Req that interrupts a running RETRY.Ack sequence restarts it, and the replay lands well
       past cycle 11.
     - A correct peer never sends such a request, and the specification states that the limit does not hold then
       (section Retry latency).
     - ``replay_pipeline`` (no error). No testbench run.

Note on F7. A matching RETRY.Ack can still cancel a RETRY.Req sequence that has not written its first frame, which
is harmless now that the inverted CRC no longer waits for another flit. By reasoning the race is narrow. The sequence
is requested two cycles after the RX FIFO's flush ends, and a RETRY.Ack from the wire cannot cancel it before the
fifth cycle, so the race needs the TX FIFO's ``lclk`` side to resume at least five cycles after the RX FIFO's. In
``test=reset_alone`` the first flit after each ``pclk`` reset was a new protocol flit, so the carrier frame is not
exercised there.

Limits of the models
--------------------

- The models follow their own rules where the specification differs (F1 to F3 and F8 above), and
  ``replay_pipeline`` follows the current cycle table (frame 1 in cycle 3, first replayed flit in cycle 9, reads
  dropped and issued again). The RTL's rules on those points are checked only by the testbench, or not at all where
  the table says so.
- The reserve word for LLCRD is not shown to be needed: with the reserve removed the models still pass at their
  sizes, because each side's first protocol flit carries the ack for the other's credit grant. It is kept by
  reasoning. At 256 words a side that discards during a long replay can receive 254 flits that it then owes acks
  for while its own window is full.
- One RETRY.Frame stands for five in the message model, and at most one INIT.Param is in flight each way.
- Not modelled: the PHY retrain, the retry count and ``RETRY_THRESHOLD``, parity errors, the second credit channel,
  data chunks across flits, the TX FIFO stop level and APB. The upper bound of ``ACK_THRESHOLD`` (254) is argued,
  not checked.

Closure after run 13
====================

These cases come from sign-off and the project's own checks on run 13, and from the testbench on the frozen RTL.
Each stands in the pending list with its figure. The work on them is under way, so every row is open, and the last
column names the check that decides it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL1
     - Two out-of-window RETRY.Req back to back. The second is confirmed in the cycle of the first one's window
       error, ``tx_mux`` loses that error, and a RETRY.Ack with a stale number is sent (``test=window`` with
       ``+seed=2`` or ``+seed=27`` on the frozen RTL). Two related faults: an owed RETRY.Ack lost behind a request
       confirmed during the previous check, and a flit sent ahead of a repeated RETRY.Ack.
     - medium
     - The newest confirmed request owns the remote sequence, and a window result acts only for the request it
       checked (*Turbanshell-LL specification*, section *Status*).
     - Closed. The directed collision, owed RETRY.Ack and cut-in cases of ``test=window`` fail on the frozen RTL
       and pass on the changed one, as do seeds 1 to 30. Sign-off's bench passes on run 14.
   * - CL2
     - ``phy_tx_ready`` drives a 39-load buffer at the end of a long wire into ``u_tx_launch.skid_flit``. func setup
       at SS is -11.3 ps on 15 endpoints, and the slew on 9 pins at SS and 47 at FF is over 0.32 ns.
     - high
     - Two holding entries written only from the FIFO, with ``phy_tx_flit`` selected by a registered pointer, so
       the port reaches only the pointer, valid and read-ahead flops.
     - Closed. Run 14 has no ``phy_tx_ready`` path among its setup or slew misses. ``test=backpressure`` carries
       the ready patterns.
   * - CL3
     - On routed parasitics at SS, ``lclk`` insertion is 360.1 ps against 350, and skew is 84.8 ps on ``lclk`` and
       85.9 ps on ``pclk`` against 80. The latest sinks are crossing FIFO macro clock pins, each on a leaf buffer
       of its own.
     - high
     - Macro clock buffers placed just outside the macro, one level above the leaves unless early, and the tree
       built from the mux with the builder's own root buffer (``runs/tree_trials.rst``).
     - Partly closed. Run 14 at SS: lclk 243.7 to 292.1 ps, skew 48.5 ps. pclk skew 84.5 ps stays open, because
       its branch points fall on the west FIFO macros. TT and FF pass.
   * - CL4
     - Clock-pin slew at TT is 82.4 ps against 60 on the 11 registers of one ``cfgclk`` leaf net, whose buffer
       stands 60 um away.
     - medium
     - Leaf buffers moved to the centre of their registers, and leaves whose registers span more than 40 um split
       in two, both chosen by query in the tree build.
     - Run 14 (move only): 62.6 ps on 2 pins of a leaf that spans 86 um. The split is in the release run.
   * - CL5
     - func hold at FF is -12.7 ps on 27 endpoints, all at the crossing FIFO macros' ``wdata_in``.
     - high
     - The macro clock pins' buffers stand beside the pins, so the macro clocks arrive with their registers, and
       hold is repaired after the tree.
     - Closed. Sign-off's func hold passes at SS, TT and FF on run 14.
   * - CL6
     - In shift every tree takes ``scan_clk``, and the ``cfgclk`` tree reaches its registers about 120 ps before
       the ``lclk`` tree. Hold between domains misses by 78.4 ps at SS and 77.3 ps at FF on 400 endpoints, and
       output hold on ``apb_prdata`` by 22.8 ps at FF.
     - high
     - Delay cells on the ``scan_clk`` leg of the early trees' muxes and a hold repair in shift before routing
       (``flow/cts/shift.tcl``).
     - Partly closed. Output hold passes on run 14 and the 400 endpoints are gone, but 45 endpoints in
       ``u_apb_regs`` miss by up to 51.4 ps at SS, because the balance read the placement estimate and the routed
       cfgclk tree came about 80 ps late.
   * - CL7
     - The 17 scan ports reach logic with no buffer, because the chains are stitched after the flow buffers the
       ports.
     - low
     - Buffers on the scan inputs at stitching, and on the scan outputs since run 14 left ``scan_out[15]``.
     - Inputs closed on run 14. The output buffers are in the release run.
   * - CL8
     - The power grid breaks three judged DRC rules: M5.AUX.3 (372 markers), V7.M7.EN.1 (4,173) and M7.W.2 (241),
       from the one-cut rail stacks moved onto the tracks by ``-ongrid`` and from the macro stacks that span the
       0.8 um M9 strap.
     - high
     - Plain one-cut rail stacks without ``-ongrid``, 0.24 um M8 straps with one V8 row, three-column macro
       stacks (``runs/grid_trials.rst``).
     - Closed. Sign-off's drc passes every judged rule on run 14. VSS drop rose to 2.89%, under 3%.
   * - CL9
     - The routed-database repair in ``flow/eco`` fixes CL2 and CL4 to CL7 on run 13, but the detailed route of its
       2,191 changed nets rose past a million violations in the first iteration, so ``make final`` reads the
       router's database and the repair is not in the build.
     - high
     - An ECO that starts an incremental global route before the edits and destroys the wires of every touched
       net (``runs/eco_trials.rst``).
     - Open. Its reroute of 584 changed nets on a trial database rose to 1.28 million violations and was stopped.

ECO 1 review
============

ECO 1 makes the block leave DOWN only after ``phy_link_down_req`` has fallen at the port (release 1.3). Its
specification change and RTL patch were reviewed from the requirements, the plan and the patch alone, by working the
cases below through the patched ``link_control`` and by simulating that unit alone with its own models of the
synchronizer, the resets and five kinds of PHY. The protocol model's link run (``make model``) and the patched bench
added F10 and EB1. The bench cases named are those of ``test=link_rules`` in the ECO's bench (*Turbanshell-LL
verification*, section *Leaving DOWN (ECO 1)*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - The new text let the PHY raise ``phy_link_up`` while the request is high. A PHY whose whole low falls inside
       ``lrst_n`` is never seen low after the reset, so the request stays high and the link stays in DOWN while the
       PHY waits for the fall (115 of 180 unit runs with that PHY).
     - high
     - Interface rule: once its low has lasted 80 cycles the PHY may rise early, and if the request has not fallen
       16 ``pclk`` cycles after such a rise it must take ``phy_link_up`` low again. Port behaviour during ``lrst_n``
       is unchanged.
     - Bench case "rise on the first edge" (the request stays high, the PHY drops again and the link comes up), and
       the link run's liveness check, which fails on a copy without the PHY's second drop.
   * - ER2
     - Release 1.2 left DOWN before the request fell when the PHY rose early (300 of 300 unit runs).
     - high
     - The patch.
     - Bench early-rise cases, which fail on the frozen RTL, and ``make model-fail-demo``.
   * - ER3
     - An ``lrst_n`` that comes while a fall is crossing to ``pclk`` lets the request fall up to 3 cycles into the
       reset and rise again.
     - low
     - Stated in the interface: each rise is a new request.
     - Bench reset cases, where such a fall is printed as a note, not failed. No directed test fails on it.
   * - ER4
     - A ``pclk`` reset holds the port low and counted as the fall, so the link could leave DOWN inside ``prst_n``.
     - low
     - Interface text. With F10's fix a ``pclk`` reset counts as a fall only once ``lclk`` has withdrawn the
       request.
     - Bench ``prst_n`` cases and the link run.
   * - ER5
     - ``cfgrst_n`` in the wait.
     - none
     - None.
     - Bench ``cfgrst_n`` cases.
   * - ER6
     - With all three resets the request can stay low throughout or last one cycle.
     - low
     - Stated in the interface.
     - ``test=reset_all`` on the patched RTL and the link run, which has resets among its faults. No bench case
       drives the six release orders.
   * - ER7
     - A parity error in the wait, or one next to a ``phy_link_up`` fall, can leave the request out or one cycle
       long.
     - low
     - Stated in the interface.
     - ``test=parity`` on the patched RTL. No bench case puts the error in the wait.
   * - ER8
     - A PHY that never drops ``phy_link_up`` holds the link in DOWN for good, and the text did not say so.
     - low
     - Stated in the interface (no time-out).
     - Reasoning only. No bench case drives such a PHY.
   * - ER9
     - The first wording of the rule was ambiguous about the sampled cycle, a request that never rose and the
       ``phy_link_up`` row of the port table.
     - low
     - The bullet *Leaving DOWN* and the port table rewritten.
     - Text only.
   * - ER10
     - ``link_up`` and the new sample cross in two synchronizers and meet in one condition.
     - none
     - None. A low on either holds DOWN, so a cycle of skew only moves the exit, and the crossing is listed in the
       ECO's sign-off configuration.
     - Unit simulation with random settling, and sign-off's crossings check on the ECO.
   * - ER11
     - The three new flops need scan, hold repair on their paths, and a known state after reset.
     - low
     - The ECO stitches each into its peer's chain and repairs hold on the ECO's register inputs.
     - The ECO's scan shift, four-state reset and sign-off timing (``runs/eco1.rst``).
   * - F10
     - With ``lrst_n`` and ``prst_n`` overlapping, the ``pclk`` sample saw the port low under the reset, ``lclk``
       cleared its request on its last low sample and left DOWN, and the request rose again after ``prst_n``.
     - high
     - The sample is also gated by the request's synchronizer in ``pclk``.
     - The link run of ``make model``, which fails on a copy with the ungated sample.
   * - EB1
     - A PHY that rises before the block has seen it low after ``lrst_n`` gets no link-up.
     - low
     - Same rule as ER1.
     - Bench case "rise on the first edge".

ECO 2 review
============

ECO 2 mends five faults of release 1.3 (release 1.4): local APB answers waited behind the configuration refresh,
an ``lclk`` reset turned the cleared reinit and ``RX_DROPS`` clear toggles into events in ``pclk``, the retry timer
compared for equality with a value that software can lower, and the APB read snapshot reloaded through ``lrst_n``.
The cases below were worked through the patched RTL by hand. Those that the bench does not drive are marked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC1
     - An ``lclk`` reset held the refresh request, and a local answer waited for every open request, so ``ID``,
       unmapped and configuration reads stalled for the whole of ``lrst_n``, and for good after ``cfgrst_n`` while
       ``lclk`` was stopped.
     - high
     - A local answer no longer waits for an open request, and wins the cycle in which a refresh completes.
     - ``test=reset_alone`` (six local reads during a 400-cycle ``lrst_n``) and ``test=apb`` (local reads after
       ``cfgrst_n`` with ``lclk`` stopped), both failing on release 1.3, and the 4-cycle bound on every local read
       of every run.
   * - EC2
     - An ``lclk`` reset cleared the reinit toggle, and ``pclk`` took a return to 0 for a request.
     - medium
     - ``lrst_n`` reaches ``pclk`` through a reset synchronizer of its own, and the pulse is masked from the
       second ``pclk`` edge after the assertion (the third if the assertion meets the first too closely) until the
       fourth after the release. The toggle can change no earlier than the third ``lclk`` edge after the
       assertion, and its synchronizer adds two ``pclk`` edges, so the mask is in place first at any clock ratio.
     - ``test=reset_alone`` (an ``lrst_n`` after a window error's pulse), failing on release 1.3, the timing of
       every pulse during ``lrst_n`` in every run, and ``test=reset_all`` with no spare pulse allowed. No case makes
       a request in the last cycles before the reset.
   * - EC3
     - The same for the ``RX_DROPS`` clear toggle, which cleared the count after an odd number of writes.
     - medium
     - The same mask on the clear.
     - ``test=reset_alone`` (``RX_DROPS`` across an ``lrst_n`` after one write and after two), failing on release
       1.3.
   * - EC4
     - A write to ``RX_DROPS`` that ``lclk`` takes within about 3 ``pclk`` cycles before an ``lrst_n`` assertion
       flips the toggle into the mask, so its clear is lost while the access completes.
     - low
     - None. Stated in the interface.
     - Reasoning only. No bench case places a write there.
   * - EC5
     - A write that waits across ``lrst_n`` flips the toggle on the fourth ``lclk`` edge after the release, and the
       mask ends on the fourth ``pclk`` edge. With a ``pclk`` period above 1.5 ``lclk`` periods the clear can fall
       inside the mask.
     - low
     - None. At the rated clocks the margin is at least one ``pclk`` cycle. Stated in the interface.
     - Reasoning only.
   * - EC6
     - The acknowledge was cleared by an ``lclk`` reset that its receiver in ``cfgclk`` does not share. A request
       taken just before the reset could be taken again after it, and the snapshot reloaded in every cycle of the
       reset while ``cfgclk`` might be reading it.
     - medium
     - ``lclk`` takes a request only out of reset, and the acknowledge has no reset. It rises on a take and falls
       with the synchronized request, which the ``cfgclk`` reset clears, so it is known after reset.
     - ``test=reset_alone`` (``RX_DROPS`` reads 0.5 to 11 ns ahead of ``lrst_n``), failing on release 1.3, and the
       four-state reset script on the ECO's netlists. ``test=retry_timeout`` (a lowered ``RETRY_TIMEOUT`` written
       3.0 to 9.0 ns ahead of ``lrst_n``) fails a copy that clears the acknowledge with ``lrst_n`` again.
   * - EC7
     - The retry timer compared for equality, so a timer already past a lowered ``RETRY_TIMEOUT`` ran on to its
       wrap. The ack timer already compared with ``>=``.
     - medium
     - ``>=``, as the ack timer. No other timer compares with a register that software writes.
     - ``test=retry_timeout`` (``RETRY_TIMEOUT`` lowered from 65535 to 100 with the peer silent, resend within 40
       ``lclk`` cycles), failing on release 1.3. No case lowers ``ACK_TIMEOUT``.
   * - EC8
     - A ``cfgclk`` reset drops the request and resets the shadows on one edge. An ``lclk`` that leaves its reset
       within two ``lclk`` cycles of that edge can take a mix of old and reset values.
     - low
     - None. The refresh that follows every ``cfgclk`` reset carries the reset values again, and the crossing
       waiver of the shadows says so.
     - Reasoning only.
   * - EC9
     - The new reset synchronizer and mask register need scan, hold repair and a known state.
     - low
     - The mask register joins its peer's chain. The two synchronizer flops have an asynchronous reset and no scan
       twin, so they stay off the chains like the release's other reset synchronizers.
     - The ECO's scan shift, four-state reset and sign-off timing (``runs/eco2.rst``).
