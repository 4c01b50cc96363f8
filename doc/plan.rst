=============================
Turbanshell-LL specification
=============================

Turbanshell-LL is the link layer of our CXL 2.0 memory-expansion controller. It takes 528-bit flits from the logical
PHY on ``pclk``, checks their CRC on ``lclk``, acts on the control flits and unpacks the protocol flits into the M2S
Req and RwD queues towards the memory controller. In the other direction it packs S2M NDR and DRS messages into flits
with acknowledgments and credits, numbers them, keeps them in a 256-word retry buffer for link-level retry (at most
255 unacknowledged) and hands them back to the PHY. The controller carries one instance, hardened flat in ASAP7 at
1.0625 GHz, with about 50,000 cells and 23 SRAM macros. The top module and the sign-off level are both named
``turbanshell_ll``.

We keep the block flat. At this size it fits one flow run, and a flat block keeps each clock domain in a single tree,
which matters for the 350 ps insertion limit and for hold at the crossing macros.

The ports, registers and everything else that is seen from outside the block are specified in *Turbanshell-LL ports
and registers*. This document gives the function, the flit format and link rules, the clocks and resets, and the
floorplan with its budgets.

Function
========

- **RX.** The PHY delivers one flit per ``pclk`` cycle at most, with no back-pressure. The block writes it into the
  RX crossing FIFO, reads it on ``lclk``, checks the CRC-16 over the 512 payload bits, consumes LLCRD, RETRY and INIT
  flits, and unpacks protocol flits by slot format into the M2S Req and RwD queues.
- **TX.** S2M NDR and DRS messages are packed into slots together with the acknowledgments and credits owed to the
  peer. When only acknowledgments or credits are due, an LLCRD is sent. Each sequenced flit takes the next 8-bit
  sequence number and gets its CRC appended before it enters the TX crossing FIFO.
- **Retry buffer.** The last transmitted sequenced flits are kept by sequence number in five single-port 256x128
  macros side by side, with one even parity bit per byte in the spare bits. On a CRC error the block asks the peer
  for a replay. On the peer's request it acknowledges and replays from the requested number.
- **Crossings.** Each direction has a 64-flit FIFO between ``pclk`` and ``lclk`` built from nine two-clock 64x64
  macros.
- **Configuration.** An APB4 slave on ``cfgclk`` holds timeouts, thresholds, the credit grant and error counters.

Units and pipeline
==================

Every unit is one module in one file. SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit
behind wrappers: ``sram_256x128`` (fakeram_256x128), ``regfile_64x64`` (fakeregfile_64x64 with ``wmask_in`` tied
high), ``clock_gate``, ``clock_mux``, ``sync_cell`` and ``reset_sync``. Each domain has one ``domain_reset``
(``reset_sync`` followed by the two staging flops of section `Resets`_).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Job
   * - ``rx_phy_capture``
     - pclk
     - Registers ``phy_rx_flit`` and ``phy_rx_valid``, writes the RX FIFO, counts flits dropped while the FIFO is
       flushing
   * - ``flit_cdc_fifo`` (2)
     - pclk, lclk
     - 64 entries of 576 bits in nine ``regfile_64x64``, Gray pointers through ``sync_cell``, flush on a reset of
       either side
   * - ``rx_crc_check``
     - lclk
     - Input register, eight 64-bit lane partials, fold and compare
   * - ``rx_flit_decode``
     - lclk
     - Control or protocol flit, LLCRD, RETRY and INIT fields, received acks and credits, the accept state
       register {eseq, discard}
   * - ``rx_unpack``
     - lclk
     - Slot formats into M2S Req messages and RwD headers, four 16-byte chunks into 64-byte data
   * - ``rx_queue`` (2)
     - lclk
     - Req and RwD queues of ``RX_QUEUE_DEPTH`` entries, valid/ready to the east
   * - ``tx_ingress``
     - lclk
     - S2M NDR and DRS skid registers, valid/ready from the east
   * - ``tx_pack``
     - lclk
     - Slot packing with acks and credits, LLCRD when only acks or credits are due
   * - ``tx_crc_gen``
     - lclk
     - CRC-16 in two stalling stages, appended to the flit
   * - ``tx_mux``
     - lclk
     - Picks one flit a cycle by the priority of section `TX priority`_, assigns the sequence number, writes the
       retry buffer and the TX FIFO
   * - ``retry_buffer``
     - lclk
     - Five ``sram_256x128`` side by side, 256 words of 640 bits addressed by sequence number
   * - ``retry_local``
     - lclk
     - RETRY.Req sequences, retry timer and retry count, PHY reinit request
   * - ``retry_remote``
     - lclk
     - Window check, RETRY.Ack sequences, replay read and parity check
   * - ``ack_credit``
     - lclk
     - Acks owed and received, oldest unacknowledged and write pointer, credits owed to and held from the peer
   * - ``link_control``
     - lclk, pclk part
     - Link state DOWN, INIT and ACTIVE, INIT.Param timing, ``phy_link_up`` synchronizer, ``phy_link_down_req``
       and ``phy_reinit_req`` towards pclk (a pulse crosses as a toggle)
   * - ``tx_phy_launch``
     - pclk
     - Reads the TX FIFO through a skid register, drives ``phy_tx_*``, honours ``phy_tx_ready``
   * - ``apb_regs``
     - cfgclk, lclk part
     - APB4 slave, configuration transfer to lclk, status and counter snapshots

The RX path runs in fixed cycles from the RX FIFO read data (cycle 0): input register (1), lane partials (2), fold,
compare and decode (3), then unpack and the queues. It never stalls. The PHY has no ready on RX, so the lclk side
reads a flit in every cycle that the FIFO is not empty, and since ``lclk`` is 6.25% faster than ``pclk`` the FIFO
drains. The RX queues cannot overflow because the peer sends messages only against credits.

On TX, ``tx_pack`` and ``tx_crc_gen`` hold their flits whenever ``tx_mux`` takes something else. A new flit gets its
sequence number, its retry buffer write and its TX FIFO write in one cycle in ``tx_mux``, so the single port of the
retry buffer serves either a new-flit write or a replay read in a cycle, never both.

Throughput
==========

One flit per ``lclk`` cycle each way is 528 bits at 1.0625 GHz, which is 561 Gb/s. The PHY side carries at most one
flit per ``pclk`` cycle, 528 Gb/s. An x16 link at 32 GT/s carries 512 Gb/s, and each 68-byte flit on the wire holds
the 66 bytes of our flit, so the link delivers at most 512 x 66/68 = 497 Gb/s of flits. Line encoding is left out,
which makes 497 Gb/s an upper bound on the load.

- ``pclk`` against the link is 528/497, a margin of 6.2%.
- ``lclk`` against ``pclk`` is 1.0625, so the RX FIFO drains and the TX FIFO fills. The TX surplus waits in
  ``tx_ingress`` (section `TX FIFO levels`_).
- Message rates are set by the credit loop, not by the flit rate. With 4 credits a channel and a round trip of
  about 20 ``lclk`` cycles inside the block, the workload prints ``m2s_msgs_per_us`` and ``s2m_msgs_per_us`` beside
  the flit rates, without a goal.

.. list-table::
   :header-rows: 1
   :widths: 24 30 34 12

   * - Figure
     - Run
     - Meaning
     - Goal
   * - ``rx_gbps``, ``tx_gbps``
     - ``test=workload``, real clocks
     - Flit bits per ns through the PHY ports, PHY offering a flit every cycle and always ready, S2M saturated
     - 497 or more
   * - ``rx_line_gbps``, ``tx_line_gbps``
     - ``test=line_rate``, ``pclk`` at the ``lclk`` period
     - Flits carried with no loss and no bubble in steady state
     - 561 or more

Flit format
===========

We implement the CXL 2.0 68-byte flit (CXL 2.0 specification, section 4.2) with a field layout of our own. The
two-byte protocol ID is the ARB/MUX's and never reaches the block. Flit bit 0 is bit 0 of ``phy_rx_flit`` and
``phy_tx_flit``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [31:0]
     - Flit header
   * - [127:32]
     - Slot 0 message area (96 bits)
   * - [255:128], [383:256], [511:384]
     - Generic slots 1, 2 and 3 (128 bits each)
   * - [527:512]
     - CRC-16 over bits [511:0], ``crc[0]`` in bit 512

Flit header
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 0
     - type
     - 0 protocol flit, 1 control flit
   * - 3:1
     - ctl
     - Control type: 0 LLCRD, 1 RETRY.Req, 2 RETRY.Ack, 3 RETRY.Frame, 4 INIT.Param, 5 to 7 reserved. 0 in
       protocol flits.
   * - 11:4
     - ack
     - Number of sequenced flits acknowledged (protocol flits and LLCRD, 0 elsewhere)
   * - 15:12
     - crd0
     - Credits returned. Sent by the block: M2S Req. Received: S2M NDR.
   * - 19:16
     - crd1
     - Credits returned. Sent by the block: M2S RwD. Received: S2M DRS.
   * - 22:20, 25:23, 28:26, 31:29
     - fmt0 to fmt3
     - Slot formats of slots 0 to 3 (protocol flits)

Control flits carry their payload in the slot 0 message area. Every other bit, and slots 1 to 3, are zero.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Control flit
     - Payload
   * - LLCRD
     - None. Uses ack, crd0 and crd1 of the header.
   * - RETRY.Req
     - [39:32] eseq (the requester's expected sequence number), [47:40] the requester's retry count, for
       information
   * - RETRY.Ack
     - [39:32] seq (the eseq being answered), [40] empty (1 when nothing is replayed)
   * - RETRY.Frame
     - None
   * - INIT.Param
     - [39:32] version, 8'h01

Slot formats
------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Code
     - Content
     - Slots
     - Direction
   * - 0
     - Empty, all bits zero
     - any
     - both
   * - 1
     - M2S Req, 79 bits in area bits [78:0]
     - any
     - received
   * - 2
     - M2S RwD header, 80 bits in [79:0]
     - any
     - received
   * - 3
     - S2M NDR, 29 bits in [28:0]
     - any
     - sent
   * - 4
     - S2M DRS header, 30 bits in [29:0]
     - any
     - sent
   * - 5
     - Data chunk, 128 bits
     - 1 to 3
     - both
   * - 6, 7
     - Reserved
     -
     -

The area is bits [127:32] of slot 0 or the whole 128 bits of a generic slot, and unused high bits are zero. Messages
are carried exactly as they appear at the ports (*Turbanshell-LL ports and registers*, section *Message layouts*).

A RwD or DRS header is followed by exactly four data chunks in the next generic slots in order (chunk k holds data
bits [128k+127:128k]), continuing into the generic slots of the following protocol flits. No other RwD or DRS header
is sent until all four chunks are out, but slot 0 may carry a Req or NDR while chunks continue in slots 1 to 3. A
data message is queued only when its fourth chunk arrives. A received flit with a chunk that has no pending header,
a header while chunks are pending, or a reserved code is a protocol error. Its messages are dropped and it is
counted, but it is still sequenced and acknowledged.

CRC-16
------

The polynomial is 0x1F053 (x^16 + x^15 + x^14 + x^13 + x^12 + x^6 + x^4 + x + 1). The register starts at 0xFFFF,
with no reflection and no final XOR. Bits are fed from flit bit 0 up to bit 511, and for each bit ``d``:
``fb = crc[15] ^ d; crc = (crc << 1) & 0xFFFF; if fb then crc ^= 0xF053``. A flit is good when the result equals
bits [527:512]. For checking an implementation, an all-zero payload gives 0x9D1D, an all-ones payload 0xE54B and a
payload with only bit 0 set 0x5960 (computed from the definition above).

In RTL the CRC is an XOR matrix, linear in the data plus a constant from the initial value, computed in two stages:
eight lane partials over bits [64j+63:64j], then the fold of the partials with the constant.

Link rules
==========

Sequencing and acknowledgment
-----------------------------

- Protocol flits and LLCRD are sequenced. Each consumes the next 8-bit sequence number, which is implicit and never
  carried, and the retry buffer word at that address. RETRY flits and INIT.Param are neither sequenced nor stored.
- At most 255 sequenced flits are unacknowledged. A protocol flit is sent only while at most 253 are unacknowledged,
  and an LLCRD while at most 254 are. The last word is reserved for an LLCRD, so two link layers whose buffers are
  both full can always exchange acks.
- The ack field of every sequenced flit counts the good sequenced flits accepted since the last ack sent, up to 255
  (the rest waits for the next flit). Credits are returned the same way in crd0 and crd1, up to 15 each a flit.
- An accepted flit moves the oldest unacknowledged word by its ack field. An ack that would move it past the write
  pointer is a protocol error, which is counted and ignored. A replayed flit carries its original ack and credits and
  is accepted once, so every ack and credit is applied exactly once. A RETRY.Req does not move the oldest word.
- An LLCRD is sent in a cycle with no protocol flit when credits are owed, when the acks owed reach
  ``ACK_THRESHOLD``, or when acks for at least one protocol flit have waited ``ACK_TIMEOUT`` cycles. Acks owed only
  for received LLCRDs never trigger an LLCRD, to avoid ping-pong. When nothing is due, no flit is sent and
  ``phy_tx_valid`` stays low.

Accept state
------------

One register in ``rx_flit_decode`` holds {eseq[7:0], discard}. It is updated from the CRC compare and the control
decode of each flit in cycle 3, and the next flit is judged on the updated value, so two flits back to back never see
stale state. ``retry_local`` reads it for its timer and count. In ACTIVE the flits are handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Flit at decode
     - Action
   * - CRC bad
     - Dropped and counted. If discard is 0, discard is set and ``retry_local`` starts a RETRY.Req sequence with the
       current eseq.
   * - Good RETRY.Ack, seq equal to eseq
     - discard is cleared, the retry timer stops and the retry count clears
   * - Good RETRY.Ack, seq not equal to eseq
     - If discard is 1, ignored as stale. If discard is 0, discard is set and a RETRY.Req sequence starts.
   * - Good RETRY.Req
     - Passed to ``retry_remote`` whatever the accept state
   * - Good RETRY.Frame
     - Ignored. Received frames are not counted, so a RETRY.Req or RETRY.Ack is acted on with or without frames
       ahead of it.
   * - Good INIT.Param
     - Answered by one INIT.Param while no sequenced flit has been accepted since ACTIVE entry (section
       `Link state`_), otherwise ignored
   * - Reserved ctl
     - Dropped and counted as a protocol error
   * - Good sequenced flit, discard 0
     - Accepted. eseq advances, acks, credits and slots are processed, one ack is owed
   * - Good sequenced flit, discard 1
     - Dropped, with no ack

A RETRY.Ack announces the number of the next sequenced flit, because a replay always follows it from that number.
That is why an Ack whose seq differs from eseq must not be trusted. It can arise when our retry timer expires while
the first answer is still on its way, so the peer answers twice and replays the same flits twice.

A flit dropped before decode (an RX FIFO flush or a ``pclk`` reset) also sets discard and starts a RETRY.Req sequence.

retry_local
-----------

A RETRY.Req sequence is five RETRY.Frame flits followed by RETRY.Req with the current eseq and the retry count. The
timer counts ``lclk`` cycles from the cycle in which the RETRY.Req is written into the TX FIFO. If no matching
RETRY.Ack arrives within ``RETRY_TIMEOUT`` cycles, the sequence is sent again and the retry count increments. When the
count exceeds ``RETRY_THRESHOLD``, ``phy_reinit_req`` pulses, the count restarts at 0 and the sequence is sent again.
A sequence that has started is always sent in full.

retry_remote
------------

On a good RETRY.Req with number ``e`` the window is checked in the cycle the request is taken, with
``n = wr_ptr - oldest`` and ``d = e - oldest`` (both mod 256).

- If ``d <= n``, a RETRY.Ack sequence is sent: five RETRY.Frame, then RETRY.Ack with seq ``e`` and empty set when
  ``d == n``, then the stored words ``e`` to ``wr_ptr - 1`` in order, exactly as stored. New sequenced flits wait
  until the replay has ended.
- If ``d > n``, the request lies outside the window. Nothing is replayed, no RETRY.Ack is sent, the window error is
  counted and ``phy_reinit_req`` pulses.

Because at most 255 flits are unacknowledged, a request equal to the write pointer can only mean an empty replay.
The peer's eseq is never behind our oldest word, because the peer acknowledges only flits it has accepted. A new
RETRY.Req inside the window during a replay restarts the whole sequence from its own number, and one outside the
window leaves the replay running.

Retry buffer word and parity
----------------------------

A word holds the flit in bits [527:0], the even parity of byte i in bit 528+i for i = 0 to 65, and zeros in
[639:594]. Retry macro m holds word bits [128m+127:128m]. A replay read checks all 66 parity bits. A parity error
cannot be corrected, because the word is never rewritten and every replay of it would fail at the peer. The block
therefore stops at once. The failing flit is not sent, ``tx_mux`` writes no further flit, ``STATUS.parity_error`` is
set, ``phy_link_down_req`` is raised and the link goes DOWN. Flits already in the TX FIFO still leave. The next
link-up restarts everything through INIT. The crossing FIFOs carry no parity because the flit CRC covers them end to
end.

TX priority
-----------

``tx_mux`` writes at most one flit a cycle into the TX FIFO, chosen in this order:

1. The RETRY.Ack sequence (frames and RETRY.Ack) and the first replayed flit.
2. The RETRY.Req sequence of ``retry_local``. A sequence preempted by 1 is sent again in full after the first
   replayed flit.
3. Further replayed flits.
4. INIT.Param, in INIT and as the answer in ACTIVE.
5. A new sequenced flit, either a protocol flit from ``tx_crc_gen`` or an LLCRD.

Retry latency
-------------

Two latencies are fixed. From a RETRY.Req at the RX FIFO read data to the first replayed flit at the TX
FIFO input takes at most 11 ``lclk`` cycles, and the replay pointer loads from the received number in one cycle. With
F frames ahead of the RETRY.Ack, the sequence starts in cycle 4, the frames fill cycles 4 to 3+F, the Ack goes in
4+F and the first replayed flit in 5+F. The replay data is registered and checked in cycle 7, so the flit could go
in cycle 8 at the earliest. With our F = 5 the first replayed flit lands in cycle 10, one cycle inside the limit, so
no stage may be added on this path. A sixth frame would leave no margin at all.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - RETRY.Req flit at the RX FIFO read data
   * - 1
     - RX input register
   * - 2
     - CRC lane partials
   * - 3
     - CRC fold and compare, flit decode
   * - 4
     - ``retry_remote`` takes the request, received number registered, window checked, RETRY.Frame 1 written
   * - 5
     - Replay pointer loaded, frame 2
   * - 6
     - Retry buffer read (address sampled by the macro), frame 3
   * - 7
     - Read data registered and parity checked, frame 4
   * - 8
     - Frame 5
   * - 9
     - RETRY.Ack written
   * - 10
     - First replayed flit written into the TX FIFO
   * - 11
     - Limit

These cycles hold whenever the TX FIFO is below its sequence level, which the levels below guarantee while the PHY
takes flits.

TX FIFO levels
--------------

The level is seen from ``lclk`` as the write pointer minus the synchronized read pointer, so it overstates the true
level by up to the four reads in flight through the synchronizer.

- New flits, and replayed flits after the first, stop at 16 entries. At one flit per ``pclk`` cycle this keeps acks
  and credits bound at most about 16 ns before they reach the PHY, instead of 60 ns deep in a full FIFO, and still
  keeps the PHY fed across the synchronizer delay. The surplus of ``lclk`` over ``pclk`` waits in ``tx_ingress``.
- Retry sequences (frames, RETRY.Req, RETRY.Ack and the first replayed flit) may fill up to 63 entries. The room
  above 16 is 47 entries, against 7 for an Ack sequence with its first replayed flit and 6 more for a preempted
  RETRY.Req sequence.

Link state
----------

``link_control`` keeps the link state in ``lclk``.

- **DOWN.** Every received flit is dropped. The link moves to INIT when ``phy_link_up`` is seen high, no link-down
  request is pending, and, after an ``lclk`` reset, the first configuration transfer from ``apb_regs`` has been taken.
- **INIT.** INIT.Param is sent on entry and every 64 cycles. Every flit other than a good INIT.Param is dropped (a bad
  CRC is counted), and RETRY flits are not acted on. A good INIT.Param moves the link to ACTIVE. If any flit was
  dropped in INIT, ACTIVE starts with discard set and a RETRY.Req sequence with eseq 0, because the peer may already
  be ACTIVE and its first flits would otherwise shift the implicit numbering. If nothing was dropped, ACTIVE starts
  with discard clear.
- **ACTIVE.** At entry the block grants the peer ``CREDIT_INIT`` credits per M2S channel, less the entries of that
  queue still occupied, and then returns one credit for each message that leaves ``rx_queue`` to the east. If more
  entries are occupied than ``CREDIT_INIT``, the difference is withheld from the returns. The peer's credits for NDR
  and DRS start at 0 and grow with crd0 and crd1. ``tx_pack`` sends an NDR only with an NDR credit and a DRS only
  with a DRS credit, one credit for the header and its data. A good INIT.Param received in ACTIVE is answered by one
  INIT.Param as long as no good sequenced flit has been accepted since this side entered ACTIVE, because the peer is
  then evidently still in INIT and may have missed ours. The INIT.Param that moves the link into ACTIVE is not
  answered. This bounds the exchange to about one round trip and avoids ping-pong when several INIT.Params are in
  flight.

The link goes DOWN when ``phy_link_up`` falls, on an ``lclk`` reset and on a retry buffer parity error.

- Cleared at DOWN: eseq, discard, the write pointer and oldest word, acks owed, credits both ways, the retry state,
  the flits held in ``tx_pack`` and ``tx_crc_gen``, a partly sent DRS and a partly received RwD. Messages in
  unacknowledged flits are lost, as with any link-down.
- Kept at DOWN: the ``rx_queue`` contents, which keep draining to the east, the ``tx_ingress`` contents, which are
  sent after the next link-up, the configuration, the counters and ``STATUS.parity_error``. The crossing FIFOs are not
  flushed. Stale flits in the TX FIFO leave ahead of the next INIT.Param, so a peer built the same way drops them in
  DOWN or INIT.
- ``phy_link_down_req`` is raised on an ``lclk`` reset and on a parity error, and is held until the ``lclk`` reset
  has ended and ``phy_link_up`` has been seen low. A link-down by the PHY alone raises no request.
- ``phy_reinit_req`` asks the PHY to retrain and keeps all link-layer state. It pulses when the retry count exceeds
  ``RETRY_THRESHOLD`` and on a window error.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 18 16 16

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``lclk``
     - chip clock generator
     - 0.941 ns
     - 28.3 ps
     - 8 ps
     - func
   * - ``pclk``
     - PHY logical layer
     - 1.000 ns
     - 30 ps
     - 8 ps
     - func
   * - ``cfgclk``
     - APB fabric
     - 10.0 ns
     - 300 ps
     - 8 ps
     - func
   * - ``scan_clk``
     - tester
     - 5.0 ns
     - 150 ps
     - 8 ps
     - shift

The three functional clocks are asynchronous to each other. Every crossing ends in a ``sync_cell`` or a two-clock
macro, never a bare path.

- **func.** ``scan_mode`` = 0 and ``scan_en`` = 0.
- **shift.** ``scan_mode`` = 1 and ``scan_en`` = 1. The ``clock_mux`` at each of the three roots selects
  ``scan_clk``, and the ``reset_sync`` outputs are held inactive. The muxes sit at the ports ahead of every tree, so
  each tree is the same in both modes.

Scan chains stay inside one domain, so no chain hop carries the insertion difference between two trees in shift. We
plan 16 chains: 13 on ``lclk`` (about 700 flops each), 2 on ``pclk`` (about 650) and 1 on ``cfgclk`` (about 600).
The split is fixed after the first synthesis. ASAP7 scan flops have no asynchronous reset, so the ``reset_sync`` flops
are the only flops off the chains.

Resets
======

Each domain has a reset port (``lrst_n``, ``prst_n``, ``cfgrst_n``, active low) into its ``domain_reset``. The
``reset_sync`` output asserts without a clock edge and releases on the second edge. Two plain flops follow it.
``port_enable`` falls on the first edge after the reset arrives and gates every port valid and ready of the domain,
so the neighbour sees a clean registered output. ``logic_reset_n``, the synchronous reset of the domain, falls one
edge later, so a handshake completing on the first edge completes with the logic running and is then cleared like
any other state. On release both rise on the first edge after the ``reset_sync`` output rises, so the first cycle
with open ports sees the logic out of reset.

Registers behind clock gates hold data only, and their valid flags are not gated, so the reset needs no clock through
a gate.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length (low, at the port)
     - Needed inside the reset
   * - ``lrst_n``
     - 64 ``lclk`` cycles (60 ns)
     - about 11 ``lclk`` cycles
   * - ``prst_n``
     - 64 ``pclk`` cycles (64 ns)
     - about 10 ``pclk`` cycles
   * - ``cfgrst_n``
     - 16 ``cfgclk`` cycles (160 ns)
     - about 6 ``cfgclk`` cycles

A reset of ``lclk`` or ``pclk`` flushes both crossing FIFOs. Each FIFO side steps through the phases RUN, FROZEN,
CLEARED and RELEASED, which cross to the other side as a two-bit Gray code through ``sync_cell``. The logic reset
holds its side in FROZEN. The other side freezes when it sees FROZEN, then clears its pointers. A side leaves CLEARED
only after it has seen the other side's phase in CLEARED or later and its pointer at zero for three cycles of its own
clock, and returns to RUN when the other side has left CLEARED. No pointer changes while the other side can still
read it, and the protocol completes whatever the order or overlap of the two resets.

Counting a ``sync_cell`` crossing as three cycles of the receiving clock, an ``lclk`` reset needs, in ``lclk``
cycles (one ``pclk`` cycle is 1.06 of them):

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Total
   * - ``port_enable`` falls, ports closed
     - 1
     - 1
   * - ``logic_reset_n`` falls, lclk sides FROZEN
     - 1
     - 2
   * - FROZEN reaches pclk (3 ``pclk``)
     - 3.2
     - 5.2
   * - pclk sides FROZEN, then CLEARED with zero pointers (2 ``pclk``)
     - 2.1
     - 7.3
   * - CLEARED and the zero pointers reach lclk (3 ``lclk``)
     - 3
     - 10.3

At that point every pointer is frozen or cleared, and the far side waits. A ``pclk`` reset is the mirror image, about
10 ``pclk`` cycles. For ``cfgclk`` the staging takes 2 cycles, the APB request falls, the lclk side drops its
acknowledge within 4 ``lclk`` cycles (0.4 ``cfgclk``), and the fall reaches ``cfgclk`` within 3 more, about 6 in all.

The minimum lengths give 64 against 11 and 16 against 6. In other words, the ``lrst_n`` length still covers the
handshake with ``pclk`` running as slow as about 90 MHz (59 spare cycles for five ``pclk`` crossing cycles), and
the ``prst_n`` length with ``lclk`` down to about 85 MHz. After the release ``reset_sync`` and the staging take 3
cycles, and the flush release (CLEARED, settle, RELEASED, RUN on both sides) about 12 more, so the FIFOs run again
about 15 cycles after the reset ends. The ports and registers specification gives 32 cycles as the bound that the
testbench checks.

One domain alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Inside the domain
     - What the other domains see
   * - ``cfgrst_n``
     - APB registers return to their reset values. After the reset the whole configuration is sent to ``lclk``
       again and applied between two flits.
     - Link traffic continues. The counters, ``STATUS`` and a pending parity injection live in ``lclk`` and are kept.
       Until the transfer lands, ``lclk`` keeps using the old configuration.
   * - ``prst_n``
     - RX capture, TX launch and the pclk FIFO sides are cleared. ``RX_DROPS`` clears. PHY outputs are low.
     - Both FIFOs are flushed on both sides. ``lclk`` treats it as lost flits both ways. In ACTIVE, discard is set and
       a RETRY.Req sequence starts, and the first flit written into the TX FIFO after the flush carries an inverted
       CRC, so the peer asks for a replay from its own eseq. Sequence numbers, acks, credits and the retry buffer are
       kept. East ports keep working.
   * - ``lrst_n``
     - Everything in ``lclk`` is cleared, including ``rx_queue``, ``tx_ingress``, the counters and
       ``STATUS.parity_error``. The configuration is sent again from ``cfgclk`` after the reset.
     - A link-down for both link layers. Both FIFOs are flushed. The pclk side raises ``phy_link_down_req`` and
       drops and counts arriving RX flits. After the PHY has taken the link down and up again, INIT.Param is
       exchanged and sequence numbers, acks, credits and the retry buffer restart from zero. APB writes and reads of
       ``lclk`` registers wait until ``lclk`` is running again.

Floorplan
=========

Area
----

The figures below are a first estimate. They are redone from the first synthesis. Coordinates are in um from the
core's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Count
     - Each (um2)
     - Area (um2)
   * - Scan flops (``SDFHx1``, 1.35 x 0.27 um)
     - 10,900
     - 0.365
     - 3,970
   * - Other cells, average
     - 39,100
     - 0.105
     - 4,110
   * - Standard cells
     - 50,000
     -
     - 8,100
   * - fakeram_256x128 (16.72 x 84 um)
     - 5
     - 1,404.5
     - 7,022
   * - fakeregfile_64x64 (8.36 x 28 um)
     - 18
     - 234.1
     - 4,213
   * - Total
     -
     -
     - 19,336

At 53% starting utilization the core is 19,336 / 0.53 = 36,480 um2. With height to width 4:3 that is 165.4 x 220.6
um, and we take a core of 165 x 220 um (36,300 um2, 53.3%). With a margin of 2 um on each side for pin access the die
is 169 x 224 um. The core is snapped to the 0.27 um row and 0.054 um site grid by the floorplan script. The
utilization counts the macros, so the standard cells fill 8,100 of the 25,064 um2 left between the macros, about
32%, before hold buffers and repair.

Macro placement
---------------

Every macro has all its pins on one vertical edge (M4), on the west side in R0. Macros therefore stand in facing
pairs. One mirrored (MY, pins east) and one in R0 (pins west) share a channel between their pin edges, and their back
edges abut. A channel holds the registers of both macros' ports. Row halos are 1 um at pin edges and top edges and
none at abutting back edges (the platform default of 2 um would leave too few rows in a channel). The macro rows are
84 um high, which is one fakeram_256x128 or three stacked fakeregfile_64x64.

The south row lies flush with the south core edge, west to east, with x from the core's west edge.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 18 18

   * - Object
     - Orientation
     - Pins
     - x (um)
     - Width (um)
   * - pclk strip (``tx_phy_launch``)
     -
     -
     - 0 to 14.00
     - 14.00
   * - TX FIFO column 1 (3 macros)
     - R0
     - west
     - 14.00 to 22.36
     - 8.36
   * - TX FIFO column 2
     - MY
     - east
     - 22.36 to 30.72
     - 8.36
   * - Channel 1
     -
     -
     - 30.72 to 41.30
     - 10.58
   * - TX FIFO column 3
     - R0
     - west
     - 41.30 to 49.66
     - 8.36
   * - Retry macro 0
     - MY
     - east
     - 49.66 to 66.38
     - 16.72
   * - Channel 2
     -
     -
     - 66.38 to 76.96
     - 10.58
   * - Retry macro 1
     - R0
     - west
     - 76.96 to 93.68
     - 16.72
   * - Retry macro 2
     - MY
     - east
     - 93.68 to 110.40
     - 16.72
   * - Channel 3
     -
     -
     - 110.40 to 120.98
     - 10.58
   * - Retry macro 3
     - R0
     - west
     - 120.98 to 137.70
     - 16.72
   * - Retry macro 4
     - MY
     - east
     - 137.70 to 154.42
     - 16.72
   * - East channel
     -
     -
     - 154.42 to 165.00
     - 10.58

The row holds eight pin edges. The strip takes one, channels 1 to 3 take two each, and retry macro 4 is left with its
own channel at the east end. With the 14 um channels of the architecture the row is 164.7 um and retry macro 4 would
have its pins on the core boundary, so the four gaps share what the core width leaves after the strip and the macros:
(165 - 14 - 108.68) / 4 = 10.58 um each. The floorplan script computes this from the actual core and rounds the macro
origins to the site grid, and it stops if a gap falls below 8 um. After the 1 um halos each channel has about 8.6 um
of rows, against about 160 um2 of port registers for two macros in 720 um2. Rows under 14 um get their taps from the
floorplan script, because the stock tap step leaves them bare. ``tx_mux`` lies just north of the row between the TX
FIFO and the retry buffer.

FIFO macro k holds flit bits [64k+63:64k] for k = 0 to 7, which matches the CRC lanes, and macro 8 holds the CRC and
the 48 tied bits. Row r of each FIFO group holds macros 3r to 3r+2 across its three columns. Row 0 is the bottom row
of the TX FIFO and the top row of the RX FIFO, so bits 0 to 191 sit next to bit 0 of their flit pins.

The RX FIFO group lies flush with the north core edge in the west (y from 136 to 220 um) and is arranged the same
way: a 14 um pclk strip for ``rx_phy_capture`` (x 0 to 14), columns 1 (R0) and 2 (MY) back to back (14 to 30.72),
a 14 um channel (30.72 to 44.72) and column 3 in R0 (44.72 to 53.08), whose back faces the RX logic. There is no
width pressure in the north, so this group keeps the 14 um channel.

- RX logic (CRC check, decode, unpack, queues) lies in the north half between the RX FIFO group and the east edge.
- TX logic (ingress, pack, CRC) lies in the south half above the retry row, with the S2M registers reaching into the
  east channel.
- Retry control, ``ack_credit`` and ``link_control`` sit in the middle, where both halves meet.
- ``apb_regs`` sits just north of the retry row below its pins, which are reached on M5 and M7 over the macros.
- Channel mouths get soft blockages, and macros sit on the manufacturing grid.

Pins
----

Flit buses are on the long edges (west and east). Pins on those edges alternate between M4 and M6, both horizontal.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Edge
     - Pins
     - Pitch
     - Same layer
     - M4 tracks
     - M6 tracks
   * - West
     - 1,064
     - 0.207 um
     - 0.41 um
     - 8.6
     - 6.5
   * - East
     - 1,252
     - 0.176 um
     - 0.35 um
     - 7.3
     - 5.5
   * - South
     - 125
     - 0.5 um
     - 1.0 um on M5 and M7
     -
     -

``pclk`` and ``prst_n`` sit at mid-height on the west edge (y about 110 um), and ``lclk`` and ``lrst_n`` at the
boundary between the M2S and S2M groups on the east edge (y about 101 um). Each flit bus has bit 0 at its outer end,
so RX bits 0 to 191 face the top RX FIFO row and TX bits 0 to 191 the bottom TX FIFO row. The bit order along each
edge is given in *Turbanshell-LL ports and registers*, section *Pin order*.

Clock trees
===========

The project's insertion and skew script (planned) measures every sink, including the macro clock pins, per domain,
mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Clock
     - Sinks
     - Insertion limit
     - Skew limit
     - Root
   * - ``lclk``
     - about 9,000 flops, 23 macro clock pins (5 retry, 9 TX write, 9 RX read)
     - 350 ps
     - 80 ps
     - east, y 101 um
   * - ``pclk``
     - about 1,300 flops, 18 macro clock pins
     - 350 ps
     - 80 ps
     - west, y 110 um
   * - ``cfgclk``
     - about 600 flops
     -
     - 80 ps
     - south

The ``lclk`` budget at SS with derate is 35 ps for the clock mux (an AO22, since ASAP7 has no MUX2), 30 ps for a clock
gate, 270 ps for the tree and 15 ps of margin, 350 ps in all. The mux and each gate drive a single buffer. Clock
buffers are SLVT from the tree's own buffer list, flops stay LVT, and clock wires are estimated on M5. The farthest
``lclk`` sinks are the RX FIFO read pins in the north-west, about 255 um of Manhattan wire from the root. If the
routed tree exceeds 270 ps the clock gates come off ``lclk``. The ``pclk`` sinks lie within about 160 um of the root
and carry no gates, so its tree has ample room under the same limit.

Clock gates (``clock_gate`` with the test enable on ``scan_en``) are used at one level only, near the branch roots,
on wide registers that sit idle for long stretches (queue entries, replay data).

Hold
====

These figures rest on the fake macro views, which are abstract and typical only, so they are estimates.

- The macros' inputs need 50 ps of hold at every corner in the fake views. With the 8 ps hold uncertainty the data
  must arrive 58 ps after the clock at the macro pin, against about 31 ps from a scan flop at FF, so each macro input
  is about 27 ps short before derate. One HB4xp67 gives about 29 ps at FF (LVT, light load, from the kit's fast
  Liberty), which covers it with little room once the 5% early derate applies. Pins that fall short get a second
  cell. The HB cells are taken off the platform's don't-use list for this.
- The macro clock pins hang on the register tree after clock tree synthesis, and ``wmask_in`` is tied high.
- About 1,950 macro inputs are driven by flops (the tied data bits need no repair). One HB4xp67 (0.10 um2) each is
  about 200 um2, 2.5% of the standard-cell area.
- About 1,160 input port bits arrive 15 ps after the mean clock and need about one cell each against a register
  clock up to 40 ps late, about 120 um2 or 1.5%.
- Flop-to-flop paths on short replay and CRC paths add an amount that we cannot estimate before clock tree
  synthesis. We plan with 6 to 8% in all against the limit of 10% (810 um2 of the 8,100 um2 estimate).

The hold-buffer figure is to be measured from the first routed run by the project's hold-buffer script (planned). The
crossing macros are clocked from both trees, and their 528-bit buses fan out into the CRC trees, so their pins must
meet hold at FF against two roots. Hold repair also lands on replay and CRC paths that are short on setup, so the Vt
of repair cells matters there.

Power grid and IR drop
======================

- Standard-cell rails on M1 and M2, a mesh of M8 (horizontal) and M9 (vertical) straps joined to the rails and to the
  macros' M4 power pins by via stacks. No power straps on M3 to M7. Block power pins on M9.
- Static IR drop must stay under 3% per rail, 19 mV at 0.63 V. The macro load is 5 mW per fakeram_256x128 and 2 mW per
  fakeregfile_64x64 at full rate. These are estimates, since the views carry no power. The 61 mW in total is about
  97 mA at 0.63 V, and 43 mW of it sits in the south row.
- The standard-cell power comes from the workload's activity and is to be measured on the first routed run.

Vt and layers
=============

- LVT first (flops and logic), SLVT for clock buffers and repair, under 25% of cells (12,500 of 50,000), RVT allowed
  for hold.
- Signals on M1 to M7 (top routing layer M7), routed from M2 up. Macros block M1 to M4, so M5 to M7 pass over them.
- Power on M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - Cell pins, power rails, local signals
   * - M3
     - Signals
   * - M4
     - Signals, west and east pins (with M6), macro signal and power pins
   * - M5
     - Signals, clock wires, south pins (with M7), routes over macros
   * - M6
     - Signals, west and east pins
   * - M7
     - Signals, south pins, routes over macros
   * - M8, M9
     - Power mesh, block power pins on M9

Verification
============

The specification and a Python reference model come before the RTL, and the self-checking testbench is written from
the specification by a different author than the RTL. Its runs, each selected with ``test=NAME``, stay under 40 s
together.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Checks
   * - ``workload``
     - Sustained traffic, ``rx_gbps`` and ``tx_gbps``, message rates, TX FIFO occupancy and ack latency, activity
       for power
   * - ``line_rate``
     - ``pclk`` at the ``lclk`` period, no loss and no bubble
   * - ``crc_replay``
     - CRC errors with replay, back-to-back flits behind an error, RETRY.Ack followed at once by the replayed flit,
       colliding local and remote sequences, retry latency at most 11 cycles
   * - ``window``
     - Full window then a corrupted RETRY.Req, out-of-window requests
   * - ``retry_timeout``
     - RETRY timeout, retry threshold and PHY reinit, stale RETRY.Ack
   * - ``parity``
     - Injected parity error during a replay
   * - ``reset_alone``
     - Each reset alone in mid-traffic at its minimum length, in each cycle of a transfer between clocks, with an
       access in the first cycle after it ends
   * - ``reset_all``
     - All resets together from a random start state
   * - ``apb``
     - Register map, access rules, counters
   * - ``backpressure``
     - Back-pressure on every interface, retry latency in the stall pattern
   * - ``link_down``
     - Link-down by the PHY and by the block, link-up with the two ends at different times

The retry and ordering rules are model-checked in Murphi before the retry RTL, with ``make model`` outside CI:
``link_messages`` (two link layers over a channel that drops and corrupts flits, both retry buffers full, the LLCRD
reserve, one-domain resets and the 255-flit window) and ``replay_pipeline`` (the cycles above, with the accept-state
update and the back-to-back RETRY.Ack and replayed flit). What they find, and what their writer had to decide, goes
into this document, and each counterexample becomes a testbench case.

Beside ``signoff`` the project has its own scripts for a scan shift simulation through every chain, a four-state
reset simulation in Icarus, insertion delay and skew, hold-buffer area, Vt mix, and the floorplan and scan check in
CI. All are planned at this stage.

Status
======

The RTL is not frozen. The outline above is a first estimate and will be fixed at RTL freeze, when it joins the
limits. No run has been made yet, so every figure of the floorplan, the clock trees, hold and IR drop is a planning
figure.
