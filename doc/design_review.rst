============================
Turbanshell-LL design review
============================

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases through
it and recomputing its budgets. A second review of the decisions that followed added four cases. Each row gives the
failing case, the fix now in *Turbanshell-LL specification* and the test or run that must cover it. The testbench
runs are selected with ``test=NAME``, and the Murphi models run with ``make model``.

At this stage the testbench, the Murphi models and the project's scripts are still being written, so every entry in
the last column is planned and none has run. Results will go in the run records.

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
     - Murphi ``link_messages``, ``test=window``
   * - DR2
     - Flit n fails its CRC in cycle 3 but the retry state changes in cycle 4, so the good flit n+1 is accepted and
       the replay delivers its messages again. At the end of a retry, a RETRY.Ack followed at once by the replayed
       flit is judged on stale state and one flit is lost.
     - high
     - eseq and discard in one register, updated in the same cycle from the CRC compare and the RETRY.Ack decode.
     - Murphi ``replay_pipeline``, ``test=crc_replay``
   * - DR3
     - The TX FIFO group (55.1 um) and five retry macros with 6 um channels (113.6 um) need 168.7 um of a 165 um
       core before halos, and channels under 14 um get no taps from the stock step.
     - high
     - Facing pairs (MY and R0) share a channel between their pin edges and abut at their backs. Narrow channels
       get their taps from the floorplan script. Channel widths as in SP6.
     - First placed run: ``signoff --early`` (tap rule), the floorplan check in CI (planned), the layout picture
   * - DR4
     - ``lclk`` writes 1.0625 flits per ns into a TX FIFO that ``pclk`` drains at 1.0, so the FIFO sits full. Every
       ack, credit and retry flit waits about 60 ns behind it, and 60 retry words hold flits that have not left
       the block.
     - medium
     - New flits stop at 16 entries, the surplus waits in ``tx_ingress`` and acks and credits are bound late. Room
       above the stop level is kept for retry sequences. Message rates are printed beside flit rates.
     - ``test=workload`` (TX FIFO occupancy, ack latency, ``m2s_msgs_per_us``, ``s2m_msgs_per_us``)
   * - DR5
     - Five RETRY.Frame flits go ahead of the RETRY.Ack. With the sequence starting in cycle 5, the first replayed
       flit lands in cycle 11, exactly at the limit, and one write stall breaks it.
     - medium
     - The sequence starts in cycle 4 with the window check, the first replayed flit lands in cycle 10, and the
       TX FIFO keeps room for a whole sequence. The frame count and the latency table are in the specification.
     - ``test=crc_replay`` and ``test=backpressure`` (at most 11 cycles from the RETRY.Req at the RX FIFO output to
       the first replayed flit at the TX FIFO input, with the PHY taking flits and in the stall pattern), Murphi
       ``replay_pipeline``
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
       an inverted CRC.
     - Murphi ``link_messages`` (one-domain resets), ``test=reset_alone``
   * - DR8
     - A parity error in a stored word makes every replay of it fail at the peer. The word is never rewritten, so
       retry repeats until the link fails, and the fault looks like a link error.
     - medium
     - A parity error on replay is final. The replay stops, no further flit is sent, ``STATUS.parity_error`` is set
       and the link goes down. ``CTRL.inject_parity`` exercises it from the ports.
     - ``test=parity``
   * - DR9
     - The domain reset is synchronous, so a valid or ready that is high when the reset arrives still completes a
       handshake at the next edge, and the transfer is then cleared and lost (S2M, APB, M2S, PHY TX).
     - medium
     - Every port valid and ready is gated by the domain's reset. The gating was made clocked by DR14.
     - ``test=reset_alone``, ``test=reset_all`` (reset in each cycle of a transfer), the four-state reset
       simulation (planned)
   * - DR10
     - ``lclk`` insertion: the AO22 clock mux (ASAP7 has no MUX2) takes 31 to 59 ps and an ICG 30 to 46 ps at SS,
       and a tree for a block of this size comes to about 300 ps with LVT buffers, so the total is 361 to 405 ps
       against 350.
     - high
     - Budget of 35 ps mux, 30 ps gate, 270 ps tree and 15 ps margin. SLVT clock buffers, the mux and each gate
       driving one buffer, clock wires on M5, clock ports at mid-height, and the gates come off ``lclk`` if the
       routed tree exceeds 270 ps.
     - The clock insertion and skew script (planned) on every post-CTS and routed run, per domain and corner, and
       the run record of the first tree
   * - DR11
     - 12 ``lclk`` chains for 9,000 flops are 750 flops each, above the planned 700, and the domain counts (10,900
       flops) exceed the 10,500 used for the area.
     - medium
     - 13, 2 and 1 chains on ``lclk``, ``pclk`` and ``cfgclk``, area from 10,900 flops, final split from the
       first synthesis.
     - The scan shift simulation through every chain (planned), the scan check in CI (planned)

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
     - The hold-buffer script (planned) from the first routed run
   * - LLCRD's retry rule with both retry buffers full could deadlock if an LLCRD needed a word.
     - The last word is reserved for an LLCRD.
     - Murphi ``link_messages``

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
     - ``test=link_down``, Murphi ``link_messages``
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
     - ``test=reset_alone`` (reset in each cycle of a transfer), the four-state reset simulation (planned)
   * - DR15
     - A local RETRY.Req sequence (six flits) under way when the peer's RETRY.Req arrives pushes the RETRY.Ack and
       the first replayed flit back by up to six cycles, past the 11-cycle limit.
     - medium
     - ``tx_mux`` puts the RETRY.Ack sequence and the first replayed flit first, and sends the cut RETRY.Req
       sequence again in full after them.
     - ``test=crc_replay`` (colliding sequences, latency asserted), Murphi ``replay_pipeline``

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
     - ``test=link_down`` (ends coming up at different times), Murphi ``link_messages``
   * - SP2
     - An end in INIT drops the first flits of a peer that is already ACTIVE, among them the credit-grant LLCRD.
       After its own ACTIVE entry it accepts flit 1 as number 0, so acks are off by one and the M2S credits never
       arrive.
     - high
     - An end that dropped any flit in INIT enters ACTIVE discarding and sends a RETRY.Req with eseq 0.
     - ``test=link_down``, Murphi ``link_messages``
   * - SP3
     - A RETRY.Req as an implicit ack: the peer owes 10 acks for flits 0 to 9 when it asks for flit 10. The request
       sets the oldest word to 10 and the owed ack then moves it to 20. Words 10 to 19 are freed early, and a later
       request for 12 falls outside the window, so flit 12 is never recovered.
     - high
     - A RETRY.Req moves no ack. Only the ack fields of accepted flits move the oldest word.
     - ``test=crc_replay`` (requests while acks are owed), Murphi ``link_messages``
   * - SP4
     - A retry timer shorter than the round trip: the block asks twice, the first RETRY.Ack clears discard and the
       replayed flits are accepted, then the second RETRY.Ack is followed by the same flits again, which are
       accepted under later numbers.
     - high
     - A RETRY.Ack clears discard only when its seq equals eseq. A stale Ack is ignored while discarding and
       otherwise starts a new RETRY.Req sequence.
     - ``test=retry_timeout`` (``RETRY_TIMEOUT`` below the round trip), Murphi ``link_messages``
   * - SP5
     - Link down and up with ``rx_queue`` full and the east ready low: the new grant of ``CREDIT_INIT`` credits lets
       the peer send more messages into a full queue.
     - medium
     - The grant at ACTIVE entry is ``CREDIT_INIT`` less the occupied entries, and any excess is withheld from the
       later returns.
     - ``test=link_down`` with east back-pressure
   * - SP6
     - With 14 um channels the south row is 164.7 um, and retry macro 4 (MY) has its pins on the core boundary,
       because eight pin edges need the strip, three shared channels and one more.
     - medium
     - The four gaps share the width left by the strip and the macros (10.58 um each at a 165 um core), the last one
       east of retry macro 4, with taps from the floorplan script.
     - First placed run: ``signoff --early``, the floorplan check in CI (planned), the layout picture
   * - SP7
     - An ``lclk`` reset resets the toggle that clears ``RX_DROPS`` in ``pclk``. With the toggle at 1 the reset
       clears ``RX_DROPS`` and loses the drops that the reset itself caused.
     - low
     - The ``pclk`` side ignores a toggle change while its FIFO side is flushing.
     - ``test=reset_alone`` (``RX_DROPS`` read after an ``lclk`` reset), ``test=apb``
   * - SP8
     - A PHY that raises ``phy_link_up`` quickly after an ``lclk`` reset lets the link grant the default
       ``CREDIT_INIT`` before the configuration refresh arrives.
     - low
     - The link leaves DOWN only after the first configuration transfer following the ``lclk`` reset.
     - ``test=reset_alone`` with a programmed ``CREDIT_INIT``
