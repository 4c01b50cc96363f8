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

Every unit is one module in one file. SRAMs, clock muxes, synchronizers and reset synchronizers sit behind
wrappers: ``sram_256x128`` (fakeram_256x128), ``regfile_64x64`` (fakeregfile_64x64 with ``wmask_in`` tied high),
``clock_mux``, ``sync_cell`` and ``reset_sync``. Each domain has one ``domain_reset``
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
     - Input register and eight registered 64-bit lane partials, fold and compare on the registered partials
   * - ``rx_flit_decode``
     - lclk
     - Control or protocol flit, LLCRD, RETRY and INIT fields, received acks and credits, the accept state
       register {eseq, discard}, acceptance opened by the peer's INIT.Param
   * - ``rx_unpack``
     - lclk
     - Slot formats into M2S Req messages and RwD headers, four 16-byte chunks into 64-byte data
   * - ``rx_queue`` (2)
     - lclk
     - Req and RwD queues of ``RX_QUEUE_DEPTH`` entries, the head entry in a register that drives the M2S ports
   * - ``tx_ingress``
     - lclk
     - Two-entry S2M NDR and DRS queues, valid/ready from the east
   * - ``tx_pack``
     - lclk
     - Slot packing under the peer's credits (section `TX packing`_), ack and credit fields left zero
   * - ``tx_crc_gen``
     - lclk
     - CRC-16 in two stalling stages, appended to the flit
   * - ``tx_mux``
     - lclk
     - Picks one flit a cycle by the priority of section `TX priority`_, builds the control flits, holds the write
       pointer, binds acks and credits into protocol flits and LLCRDs, writes the retry buffer and the TX FIFO
   * - ``retry_buffer``
     - lclk
     - Five ``sram_256x128`` side by side, 256 words of 640 bits addressed by sequence number
   * - ``retry_local``
     - lclk
     - Requests RETRY.Req sequences, retry timer and retry count, PHY reinit request
   * - ``retry_remote``
     - lclk
     - Window check, RETRY.Ack number, replay read stream and parity check
   * - ``ack_credit``
     - lclk
     - Acks owed and received, oldest unacknowledged word, credits owed to and held from the peer, LLCRD
       trigger
   * - ``link_control``
     - lclk, pclk part
     - Link state DOWN, INIT and ACTIVE, INIT.Param timing, ``phy_link_up`` synchronizer, ``phy_link_down_req``
       and ``phy_reinit_req`` towards pclk (a pulse crosses as a toggle, toggles at least 8 cycles apart)
   * - ``tx_phy_launch``
     - pclk
     - Reads the TX FIFO into two holding entries, drives ``phy_tx_*``, honours ``phy_tx_ready``, drains the TX
       FIFO while ``phy_link_up`` is low
   * - ``apb_regs``
     - cfgclk, lclk part
     - APB4 slave, configuration transfer to lclk, status and counter snapshots

The RX path runs in fixed cycles from the RX FIFO read data (cycle 0, counted as in section `Retry latency`_). The
input register is loaded in cycle 1 and the lane partials in cycle 2, where the fold, the compare and the decode
follow in the same cycle. The accept state and the unpack input stage are loaded in cycle 3, the unpacked messages
are written into ``rx_queue`` in cycle 4, and the M2S valid rises from the head register in cycle 5. The head
register counts as one of the ``RX_QUEUE_DEPTH`` entries. The path never stalls. The PHY has no ready on RX, so the
lclk side reads a flit in every cycle that the FIFO is not empty, and since ``lclk`` is 6.25% faster than ``pclk``
the FIFO drains. The RX queues cannot overflow because the peer sends messages only against credits.

On TX, ``tx_pack`` and ``tx_crc_gen`` hold their flits whenever ``tx_mux`` takes something else. A new flit gets its
sequence number, its acks and credits, its retry buffer write and its TX FIFO write in one cycle in ``tx_mux``, so
the single port of the retry buffer serves either a new-flit write or a replay read in a cycle, never both.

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
is sent until all four chunks are out, but slot 0 may carry a Req or NDR while chunks continue in slots 1 to 3. A data
message is queued only when its fourth chunk arrives. A received flit is a protocol error when it has a chunk in slot
0 or a chunk with no pending header, a header while chunks are pending, an S2M format (3 or 4) or a reserved code. Its
messages are dropped and it is counted, but it is still sequenced and acknowledged. A protocol error also drops a
partly received RwD. The credits of dropped messages are not returned, and the next ACTIVE entry grants them again.

TX packing
----------

The block receives every arrangement that the rules above allow, but packs its own flits in a fixed pattern.

- At most one NDR goes in a flit, always in slot 0.
- A DRS header goes only in slot 3. Its chunks 0 to 2 fill slots 1 to 3 of the next protocol flit, and chunk 3 goes
  in slot 1 of the flit after that, whose slot 3 can already carry the next DRS header. So at most one DRS leaves
  every two flits.
- A DRS stays at the head of ``tx_ingress`` until its last chunk has been packed. A DRS that is partly sent when the
  link goes down therefore stays there and is sent again in full after the next link-up.

At one flit per ``pclk`` cycle this allows 1,000 NDR and 500 DRS messages per us.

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
- Acks and credits are bound into a protocol flit or an LLCRD by ``tx_mux`` in the cycle the flit is written into
  the TX FIFO. ``tx_pack`` leaves the fields zero, and ``tx_mux`` adds their share to the CRC, which is linear.
  Binding earlier would let a flit that is held back by a full window carry acks, and two link layers with full
  windows could then deadlock.
- An accepted flit moves the oldest unacknowledged word by its ack field. An ack that would move it past the write
  pointer is a protocol error, which is counted and ignored. A replayed flit carries its original ack and credits and
  is accepted once, so every ack and credit is applied exactly once. A RETRY.Req does not move the oldest word.
- An LLCRD is sent in a cycle with no protocol flit when credits are owed, when the acks owed reach
  ``ACK_THRESHOLD`` whatever flits they are for, or when the ack of an accepted protocol flit has waited
  ``ACK_TIMEOUT`` cycles. ``ACK_THRESHOLD`` 0 and 1 are taken as 2, and 255 as 254. When nothing is due, no flit is
  sent and ``phy_tx_valid`` stays low.
- Acks owed for LLCRDs alone count towards the threshold, so a window that fills with LLCRDs is still acknowledged.
  Without this a side whose unacknowledged words are all LLCRDs can stop for good at a small window. The threshold
  of at least 2 avoids ping-pong. An LLCRD sent for acks carries at least two of them and leaves the other side
  owing one, so such LLCRDs die out when neither side has anything else to send. The timeout still counts only from
  the ack of a protocol flit, so a single LLCRD from the peer is acknowledged by the next sequenced flit or once the
  threshold is reached.

Accept state
------------

One register in ``rx_flit_decode`` holds {eseq[7:0], discard}. The CRC compare and the control decode of a flit run
in cycle 2 and the register takes the result at the end of it, so the next flit is judged on the updated value and
two flits back to back never see stale state. Once the peer's INIT.Param has opened acceptance (section
`Link state`_) the flits are handled as follows.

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
   * - Reserved ctl, or INIT.Param with a version other than 1
     - Dropped and counted as a protocol error
   * - Good sequenced flit, discard 0
     - Accepted. eseq advances, acks, credits and slots are processed, one ack is owed
   * - Good sequenced flit, discard 1
     - Dropped, with no ack

A RETRY.Ack announces the number of the next sequenced flit, because a replay always follows it from that number.
That is why an Ack whose seq differs from eseq must not be trusted. It can arise when our retry timer expires while
the first answer is still on its way, so the peer answers twice and replays the same flits twice.

A flit dropped before decode (an RX FIFO flush or a ``pclk`` reset) also sets discard and starts a RETRY.Req sequence,
and the retry count goes on.
The register holds no record of whether our RETRY.Req has been sent. A matching RETRY.Ack is therefore taken even
when it answers a request made before the loss that started the current sequence. On the receive side this is
harmless, because the replay behind that Ack starts at eseq. The flits lost in our own TX FIFO by a ``pclk`` reset
are recovered through the inverted CRC, which goes on the next flit written whatever it is and does not depend on
the RETRY.Req sequence (section `One domain alone`_). If the Ack cancels that sequence before its first frame and
nothing else is due, ``tx_mux`` writes a RETRY.Frame of its own to carry the inverted CRC (section `TX priority`_).

retry_local
-----------

A RETRY.Req sequence is five RETRY.Frame flits followed by RETRY.Req with the current eseq and the retry count. The
timer counts ``lclk`` cycles from the cycle in which the RETRY.Req is written into the TX FIFO. If no matching
RETRY.Ack arrives within ``RETRY_TIMEOUT`` cycles, the sequence is sent again and the retry count increments. When the
count exceeds ``RETRY_THRESHOLD``, ``phy_reinit_req`` pulses, the count restarts at 0 and the sequence is sent again.
A sequence whose first frame has been written is always sent in full.

A matching RETRY.Ack stops the timer, clears the count and cancels a sequence that has not written its first frame
yet. It wins over a timeout in the same cycle. A loss in the same cycle as a matching RETRY.Ack (a flush of the RX
FIFO) wins over the Ack, and a new sequence starts.

retry_remote
------------

On a good RETRY.Req with number ``e`` the window is checked in the cycle the request is taken, with
``n = wr_ptr - oldest`` and ``d = e - oldest`` (both mod 256).

- If ``d <= n``, a RETRY.Ack sequence is sent: five RETRY.Frame, then RETRY.Ack with seq ``e`` and empty set when
  ``d == n``, then the stored words ``e`` to ``wr_ptr - 1`` in order, exactly as stored. New sequenced flits wait
  until the replay has ended.
- If ``d > n``, the request lies outside the window. Nothing is replayed, no RETRY.Ack is sent, the window error is
  counted and ``phy_reinit_req`` pulses. The window is known only after the sequence has begun (section
  `Retry latency`_), and the frames written by then are harmless, because received frames are ignored.

Because at most 255 flits are unacknowledged, a request equal to the write pointer can only mean an empty replay.
The peer's eseq is never behind our oldest word, because the peer acknowledges only flits it has accepted, and its
acks for flits at or above its eseq travel behind its request. A peer that keeps these rules therefore never asks
outside the window, and the out-of-window branch is there for faults.

A replay may read words that have been freed since the request was taken, when the request was a repeat (after an
early retry timeout, for example). This is allowed. Such a replay follows a RETRY.Ack whose number is below the
peer's eseq, which the peer treats as stale, so it drops every flit of it. New flits wait until the replay has ended,
so the freed words still hold flits of the current link with good parity.

A new RETRY.Req inside the window during a replay restarts the whole sequence from its own number. The replay
register and the read in flight are dropped, and the read pointer loads from the new number. One outside the window
leaves the replay running, and if it cut into a RETRY.Ack sequence, that sequence starts again from its first frame.

The window result of a request comes two cycles after ``tx_mux`` confirms it, so a second request can be confirmed
before the first one is checked. The newest confirmed request owns the sequence in ``tx_mux``, and a window result
acts on the sequence only when no later request has been confirmed. An older request that passes leaves its
RETRY.Ack owed, because ``retry_remote`` now holds its number and replay, and an older one that fails is only counted.
When the owner fails with a RETRY.Ack owed, it keeps its slot and the owed sequence starts again in that cycle, so no
replayed or new flit is written ahead of the repeated RETRY.Ack.

The macro output is valid only in the cycle after a read, so every read is either taken into the replay register at
that point or dropped and issued again. The stream runs at one flit per cycle and survives any stall of ``tx_mux``,
such as a RETRY.Req sequence between two replayed flits.

Retry buffer word and parity
----------------------------

A word holds the flit in bits [527:0], the even parity of byte i in bit 528+i for i = 0 to 65, and zeros in
[639:594]. Retry macro m holds word bits [128m+127:128m]. A replay read checks all 66 parity bits. A parity error
cannot be corrected, because the word is never rewritten and every replay of it would fail at the peer. The block
therefore stops, and the failing flit is not sent. From the cycle in which the failing flit would be written,
``tx_mux`` writes no further flit. The frames and RETRY.Ack ahead of it are still written. ``STATUS.parity_error`` is
set, ``phy_link_down_req`` is raised and the link goes DOWN. Flits already in the TX FIFO still leave. The next
link-up restarts everything through INIT. The crossing FIFOs carry no parity because the flit CRC covers them end to
end.

TX priority
-----------

``tx_mux`` writes at most one flit a cycle into the TX FIFO, chosen in this order:

1. The RETRY.Ack sequence (frames and RETRY.Ack) and the first replayed flit.
2. The RETRY.Req sequence of ``retry_local``. A sequence preempted by 1 starts again from its first frame after
   the first replayed flit, or after the RETRY.Ack when it is empty.
3. Further replayed flits.
4. INIT.Param, in INIT and as the answer in ACTIVE.
5. A new sequenced flit, either a protocol flit from ``tx_crc_gen`` or an LLCRD.
6. A RETRY.Frame that carries the inverted CRC still pending after a ``pclk`` reset.

The inverted CRC goes on the first flit written after the flush, so the frame of item 6 is written only in a cycle in
which the link is INIT or ACTIVE, no retry sequence or replay is running, no INIT.Param is requested and no new flit
is picked. Without it a RETRY.Ack that cancels the RETRY.Req sequence before its first frame leaves the flits lost in
the TX FIFO unrecovered whenever the block has nothing else to send. The peer treats the frame like any other flit
with a bad CRC and asks for a replay from its eseq.

Retry latency
-------------

From a RETRY.Req at the RX FIFO read data to the first replayed flit at the TX FIFO input takes at most 11 ``lclk``
cycles. Cycle k starts at ``lclk`` edge k, with the RETRY.Req at the read data in cycle 0. A register named in row k
is loaded at edge k, and a flit written in cycle k is taken by the TX FIFO at edge k+1.

Two things keep the path short. The window is checked in the cycle in which the request is registered, so the
replay pointer loads in the next cycle. And ``tx_mux`` does not wait for the CRC. As soon as a flit at decode looks like a
RETRY.Req it loads the first RETRY.Frame, and only the write enable waits for the CRC compare in the same cycle. A
corrupted flit that looks like a RETRY.Req therefore costs one TX FIFO write cycle and nothing else.

With F frames ahead of the RETRY.Ack, frame 1 is written in cycle 3, the frames fill cycles 3 to 2+F, the Ack goes
in 3+F and the first replayed flit in 4+F. The replay data is registered and checked in cycle 6, so the flit could
go in cycle 7 at the earliest. With our F = 5 the first replayed flit is written in cycle 9, two cycles inside the
limit.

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
     - CRC lane partials registered, then fold, compare and decode. ``tx_mux`` loads RETRY.Frame 1 if the flit looks
       like a RETRY.Req.
   * - 3
     - Request registered, window checked, RETRY.Frame 1 written if the CRC was good
   * - 4
     - Replay pointer loaded, frame 2
   * - 5
     - Retry buffer read (address sampled by the macro), frame 3
   * - 6
     - Read data and its parity flag registered, frame 4
   * - 7
     - Frame 5
   * - 8
     - RETRY.Ack written
   * - 9
     - First replayed flit written into the TX FIFO
   * - 11
     - Limit

These cycles hold whenever the TX FIFO is below its sequence level, which the levels below guarantee while the PHY
takes flits.

The limit has three qualifiers. The first two come from the replay pipeline model.

- Each corrupted flit that looks like a RETRY.Req and reaches decode while the sequence runs costs one TX FIFO
  write cycle. The limit therefore holds with at most two such flits during the sequence (the first replayed flit
  is then written in cycle 11), and each further one adds a cycle.
- A RETRY.Req outside the window that arrives while a RETRY.Ack sequence runs restarts that sequence from frame 1,
  so the limit does not hold for the request that was interrupted. A peer that follows the link rules never sends
  such a request.
- A RETRY.Req inside the window that arrives while a RETRY.Ack sequence runs restarts it, and the limit then holds
  from the new request.

Latency at the PHY ports
------------------------

The crossings add fixed stages on both sides. Here P is the ``pclk`` period and L the ``lclk`` period.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Latency
   * - ``rx_phy_capture``
     - The ``pclk`` edge that takes a flit at ``phy_rx`` loads the capture register, and the next ``pclk`` edge
       writes the flit into the RX FIFO.
   * - RX FIFO
     - The write pointer reaches ``lclk`` two or three ``lclk`` edges after the write edge. ``read_available`` is
       registered at the next edge and the read happens at the one after, so the flit is at the read data (cycle 0)
       from the fourth ``lclk`` edge after the write, or the fifth. That is at most 5 L after the write edge.
   * - TX FIFO
     - The write pointer reaches ``pclk`` two or three ``pclk`` edges after the write edge. ``read_available`` is
       registered at the next edge and ``tx_phy_launch`` reads at the one after.
   * - ``tx_phy_launch``
     - The read data is loaded into a holding entry at the next ``pclk`` edge, so ``phy_tx_valid`` rises after
       the fifth ``pclk`` edge after the write, or the sixth, and the PHY takes the flit at the following edge with
       ``phy_tx_ready`` high. That is at most 7 P after the write edge when nothing is ahead of it. Flits leave at
       most one per ``pclk`` cycle.

From the ``pclk`` edge that takes the peer's RETRY.Req at ``phy_rx`` to the ``pclk`` edge at which the PHY takes the
first replayed flit, the time is therefore at most

   P + 5 L + max(12 L + 7 P, 4 L + (13 + A) P) + S P

where 12 L brings the first replayed flit to the end of the limit cycle, 4 L brings frame 1 to the end of cycle 3
and 13 P carries it and the six flits behind it to the PHY. A is the number of flits in the TX FIFO ahead of frame 1
and S the number of cycles with ``phy_tx_ready`` low. At the nominal clocks with A = S = 0 this is 24.0 ns, and
22.5 ns with the first replayed flit in cycle 9.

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
  From release 1.3 (ECO 1) it also waits until ``phy_link_up`` has been sampled high in a ``pclk`` cycle in which
  ``phy_link_down_req`` was low at the port and the request's synchronizer in ``pclk`` was low too, the latter for a
  ``pclk`` reset, which holds the port low. That sample crosses to ``lclk`` through a synchronizer of its own, so a
  PHY that raises ``phy_link_up`` before the request has fallen keeps the link in DOWN until the fall.
- **INIT.** INIT.Param is sent on entry and every 64 cycles. Until a good INIT.Param with version 1 arrives from the
  peer, every other flit is dropped (a bad CRC, a reserved ctl code and an INIT.Param of another version are counted)
  and RETRY flits are not acted on. The peer's INIT.Param opens acceptance in ``rx_flit_decode`` in the same cycle, so
  the flit behind it is already judged by the rules of section `Accept state`_. ``link_control`` enters ACTIVE, and
  grants credits, only once its own INIT.Param has been sent, so each side sends at least one INIT.Param before it
  goes ACTIVE. If any flit was dropped in INIT before the peer's INIT.Param, discard is set when that INIT.Param is
  taken, and the RETRY.Req sequence with eseq 0 starts at ACTIVE entry, because the peer may already be ACTIVE and its
  first flits would otherwise shift the implicit numbering. If nothing was dropped, ACTIVE starts with discard clear.
- **ACTIVE.** At entry the block grants the peer ``CREDIT_INIT`` credits per M2S channel, less the entries of that
  queue still occupied, and then returns one credit for each message that leaves ``rx_queue`` to the east. If more
  entries are occupied than ``CREDIT_INIT``, the difference is withheld from the returns. A message that leaves while
  the link is not ACTIVE returns no credit, because the grant at the next entry counts the entries still occupied.
  A departure reaches ``ack_credit`` through a register, to keep the M2S ready ports off the credit counters, so its
  credit is owed one cycle after the message leaves. The count stays exact across ACTIVE entry. A message that left
  in the cycle before the grant is already missing from the occupied entries, so its registered departure is
  dropped at the grant, and one that leaves in the grant cycle is still counted as occupied and is returned or
  withheld in the next cycle. The peer's credits for NDR and DRS start at 0 and grow with crd0 and crd1.
  ``tx_pack`` sends an NDR only with an NDR credit and a DRS only with a DRS credit, one credit for the header and
  its data. A good INIT.Param received in
  ACTIVE is answered by one INIT.Param as long as no good sequenced flit has been accepted since this side entered
  ACTIVE, because the peer is then evidently still in INIT and may have missed ours. The INIT.Param that moves the
  link into ACTIVE is not answered. This bounds the exchange to about one round trip and avoids ping-pong when
  several INIT.Params are in flight.

The link goes DOWN when ``phy_link_up`` falls, on an ``lclk`` reset and on a retry buffer parity error.

- Cleared at DOWN: eseq, discard, the write pointer and oldest word, acks owed, credits both ways, the retry state,
  the flits held in ``tx_pack`` and ``tx_crc_gen``, and a partly received RwD. Messages in unacknowledged flits are
  lost, as with any link-down.
- Kept at DOWN: the ``rx_queue`` contents, which keep draining to the east, the ``tx_ingress`` contents, which are
  sent after the next link-up, the configuration, the counters and ``STATUS.parity_error``. A DRS whose header or
  first chunks were already sent is still at the head of ``tx_ingress`` and is sent again in full. The crossing FIFOs
  are not flushed, but no flit written before a link-down is sent after it (section `Link-down drain`_).
- The fall of ``phy_link_up`` reaches the link state through a ``pclk`` register, a synchronizer and the state
  register, and until then the block can still move messages from ``tx_ingress`` into flits. S2M messages taken at
  the ports up to 4 ``pclk`` plus 5 ``lclk`` cycles after ``phy_link_up`` falls may therefore be lost. Messages taken
  later wait in ``tx_ingress`` for the next link-up.
- Across a link-down each direction delivers, in order and at most once, the messages already in ``rx_queue`` on a
  side that was not reset, then the messages packed after the next INIT. Lost are the messages in flits that the
  receiver had not accepted, and the ``rx_queue`` and ``tx_ingress`` contents of a side that was reset.
- ``phy_link_down_req`` is raised on an ``lclk`` reset and on a parity error, and is held until the ``lclk`` reset
  has ended and ``phy_link_up`` has been seen low after it. A link-down by the PHY alone raises no request.
- ``phy_reinit_req`` asks the PHY to retrain and keeps all link-layer state. It pulses when the retry count exceeds
  ``RETRY_THRESHOLD`` and on a window error. Pulses are at least 8 ``lclk`` cycles less one ``pclk`` cycle apart (7
  ``pclk`` cycles at the rated clocks). Requests that come within that spacing after a pulse give one further pulse
  at its end. Because the sequence numbers survive a retrain, the PHY must not drop or repeat a flit silently across
  it. A lost flit must reach the block as a flit with a bad CRC, or ``phy_link_up`` must go low.

Link-down drain
---------------

No flit written before a link-down is sent after it. A stale INIT.Param left in the TX FIFO would otherwise reach the
peer after the next link-up and move it to ACTIVE while this side is still DOWN, and the sequenced flits behind it
would follow.

``tx_phy_launch`` samples ``phy_link_up`` in a ``pclk`` register (the one that also feeds ``link_control``). In every
cycle after an edge that samples it low, ``phy_tx_valid`` is low, both holding entries are emptied, and
the TX FIFO is read whenever it holds a flit, with the read data dropped. A read issued in the last cycle of the
drain is dropped when it lands in the next one.

The ``lclk`` side goes on writing for a few cycles after the fall, so ``phy_link_up`` must stay low until the last
of those flits has been read. Counting from the ``pclk`` edge that first samples it low, with L the ``lclk`` period
and P the ``pclk`` period:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - The low level crosses into ``lclk`` (synchronizer counted as three cycles)
     - 3 L
   * - ``link_down`` is registered
     - 1 L
   * - A flit loaded by ``tx_mux`` in that cycle is written into the TX FIFO
     - 2 L
   * - Its write pointer crosses to ``pclk`` and ``read_available`` is registered
     - 4 P
   * - At most 64 flits are then in the FIFO, read one a cycle, so the last read is issued 63 cycles after the first
     - 63 P

That is 6 L + 67 P after the first low sample, 72.6 ns at the nominal clocks, so ``phy_link_up`` must be sampled
low at 74 consecutive edges. We ask the PHY to hold it low for at least 80 ``pclk`` cycles, which also covers an
``lclk`` as slow as 500 MHz. After the rise the ``lclk`` side writes again only once it has seen the link up, so no
new flit is lost to the drain, and every flit at ``phy_tx`` after the rise was written after it.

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

Wide data registers have no reset and load through plain enables, and their valid flags are reset.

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
       a RETRY.Req sequence starts. In DOWN the flush has no retry effect, and in INIT it counts as a dropped flit
       (section `Link state`_). The first flit written into the TX FIFO after the flush carries an inverted CRC,
       whatever its type, so the peer asks for a replay from its own eseq. It can be a new protocol flit, a frame,
       a RETRY.Ack, a replayed flit or, when nothing else is due, a RETRY.Frame written only to carry it. A
       sequenced flit is stored with its good CRC and comes back good in the replay. If the flush ends while the
       link is DOWN, no inverted CRC is sent. If it ends in INIT, the first INIT.Param carries it. A retry sequence
       cut by the flush is not started again. Sequence numbers, acks, credits and the retry buffer are kept. East
       ports keep working.
   * - ``lrst_n``
     - Everything in ``lclk`` is cleared, including ``rx_queue``, ``tx_ingress``, the counters other than
       ``RX_DROPS`` and ``STATUS.parity_error``. The configuration is sent again from ``cfgclk`` after the reset.
     - A link-down for both link layers. Both FIFOs are flushed. The pclk side raises ``phy_link_down_req`` and
       drops and counts arriving RX flits. After the PHY has taken the link down and up again, INIT.Param is
       exchanged and sequence numbers, acks, credits and the retry buffer restart from zero. APB writes and reads of
       ``lclk`` registers that ``lclk`` has not yet taken wait until it is out of reset.

Floorplan
=========

Area
----

The figures below come from the synthesis of the frozen RTL (commit ef3df09) at depths 3 and 4, and from the
floorplan and placement of run 10, which built that RTL at depth 4. Coordinates are in um from the core's
south-west corner.

``RX_QUEUE_DEPTH`` is the sizing parameter, and we set it to the depth whose cell count comes nearest the estimate of
50,000 cells. We count as sign-off's size check does, with the buffers and tie cells of synthesis left out (its
figure ``logic_cells``), because their number follows the synthesis settings rather than the design.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``RX_QUEUE_DEPTH``
     - Cells without buffers and ties
     - All cells (23 macros included)
     - Flops
     - Standard-cell area (um2)
   * - 3
     - 44,661
     - 48,137
     - 11,094
     - 6,743
   * - 4
     - 49,340
     - 53,232
     - 11,769
     - 7,272

Depth 4 is 660 cells below the estimate and depth 3 is 5,339 below, so ``RX_QUEUE_DEPTH`` stays 4. Counted with the
buffers, depth 3 would come nearer (1,863 below against 3,232 above). The trial synthesis of earlier RTL (48,177,
52,004 and 53,909 cells in all at depths 4, 5 and 6) is kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Count
     - Each (um2)
     - Area (um2)
   * - Standard cells from synthesis, depth 4
     - 53,209
     -
     - 7,272
   * - Scan swap and taps (floorplan, as placed in run 10)
     -
     -
     - 1,144
   * - fakeram_256x128 (16.72 x 84 um)
     - 5
     - 1,404.5
     - 7,022
   * - fakeregfile_64x64 (8.36 x 28 um)
     - 18
     - 234.1
     - 4,213
   * - Total in the floorplan
     -
     -
     - 19,652

The outline is that of the frozen netlist at 53% starting utilization, with height to width 4:3 on the die.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height (um)
     - Area (um2)
   * - Die
     - 170.532 x 227.34 (ratio 1.333)
     - 38,769
   * - Core, at (2.16, 2.16)
     - 166.212 x 223.02
     - 37,069
   * - Starting utilization (cells, taps and macros over the core, floorplan of run 10)
     - 53.02%
     -

At 53% the 19,652 um2 need a core of 37,079 um2. With the 2.16 um margin and 4:3 on the die, a die width W gives
(W - 4.32)(4W/3 - 4.32) = 37,079, so W = 170.54 um. The die is 170.532 um wide (3,158 sites) and 227.34 um high
(842 rows, 4W/3 rounded down to the row), 53.02% in the floorplan of run 10. The margin of 2.16 um and the die
corner are multiples of the site (0.054 um), the row (0.27 um) and the M4 pitch (0.048 um). The utilization counts
the macros, so the standard cells fill about 8,400 of the 25,800 um2 left between the macros, about 33%, before
hold buffers and repair.

Run 13 builds the same outline from the same netlist. Its utilization after the tree and its hold buffers is 55.2%
(flow report, run 10 had 55.3%), and sign-off reads 9,291 um2 of standard cells on its routed database.

Macro placement
---------------

Every macro has all its pins on one vertical edge (M4), on the west side in R0. Macros therefore stand in facing
pairs. One mirrored (MY, pins east) and one in R0 (pins west) share a channel between their pin edges, and their back
edges abut. A channel holds the registers of both macros' ports. Row halos are 1 um at every macro edge (the
platform default of 2 um would leave too few rows in a channel). The macro rows are 84 um high, which is one
fakeram_256x128 or three stacked fakeregfile_64x64 at a step of 28.032 um, the 28 um macro height rounded up to the
M4 pitch so that every macro pin sits on an M4 track.

The south row lies flush with the south core edge, west to east. The positions below are those of run 13, read from the
floorplan database of commit 3d22757, whose netlist, outline and floorplan scripts are run 13's. They are in um
from the core's south-west corner. Macro origins are rounded up to the site, which leaves gaps of up to 0.02 um
at abutting backs.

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
     - 0 to 14.04
     - 14.04
   * - TX FIFO column 1 (3 macros)
     - R0
     - west
     - 14.04 to 22.40
     - 8.36
   * - TX FIFO column 2
     - MY
     - east
     - 22.41 to 30.77
     - 8.36
   * - Channel 1
     -
     -
     - 30.77 to 41.53
     - 10.76
   * - TX FIFO column 3
     - R0
     - west
     - 41.53 to 49.89
     - 8.36
   * - Retry macro 0
     - MY
     - east
     - 49.90 to 66.62
     - 16.72
   * - Channel 2
     -
     -
     - 66.62 to 77.38
     - 10.77
   * - Retry macro 1
     - R0
     - west
     - 77.38 to 94.10
     - 16.72
   * - Retry macro 2
     - MY
     - east
     - 94.12 to 110.84
     - 16.72
   * - Channel 3
     -
     -
     - 110.84 to 121.61
     - 10.77
   * - Retry macro 3
     - R0
     - west
     - 121.61 to 138.33
     - 16.72
   * - Retry macro 4
     - MY
     - east
     - 138.35 to 155.07
     - 16.72
   * - East channel
     -
     -
     - 155.07 to 166.21
     - 11.14

The row holds eight pin edges. The strip takes one, channels 1 to 3 take two each, and retry macro 4 is left with its
own channel at the east end. With the 14 um channels of the architecture the row would need 14 + 108.68 + 4 x 14 =
178.7 um against the 166.2 um core, so the four gaps share what the core width leaves after the strip, the macros
(3 x 8.36 + 5 x 16.72 = 108.68 um) and twelve sites kept back for rounding:

    (166.212 - 14 - 108.68 - 12 x 0.054) / 4 = 10.72 um

The floorplan script computes this from the actual core (``FLW-0903 south row channels 10.72 um`` in run 13's
floorplan log) and stops if a gap falls below 8 um. Rounding to the site makes the shared channels 10.76 to 10.77
um, and the east channel takes the unused reserve as well (11.14 um). After the 1 um halos each shared channel has
about 8.7 um of rows for the port registers of two macros. The stock tap step places endcaps at both ends of these
rows, and the floorplan script fills any row left bare. ``tx_mux`` lies just north of the row between the TX FIFO
and the retry buffer.

FIFO macro k holds flit bits [64k+63:64k] for k = 0 to 7, which matches the CRC lanes, and macro 8 holds the CRC and
the 48 tied bits. Row r of each FIFO group holds macros 3r to 3r+2 across its three columns. Row 0 is the bottom row
of the TX FIFO and the top row of the RX FIFO, so bits 0 to 191 sit next to bit 0 of their flit pins.

The RX FIFO group lies flush with the north core edge in the west (y from 138.91 to 222.98 um) and is arranged the
same way: a pclk strip for ``rx_phy_capture`` (x 0 to 14.04), columns 1 (R0) and 2 (MY) back to back (14.04 to
30.77), a 14 um channel (30.77 to 44.82) and column 3 in R0 (44.82 to 53.18), whose back faces the RX logic. There is
no width pressure in the north, so this group keeps the 14 um channel. Between the top of the south row (84.1 um)
and the bottom of the RX group there are 54.8 um of rows in the west, and the full core height east of x 53.2 um.

- RX logic (CRC check, decode, unpack, queues) lies in the north half between the RX FIFO group and the east edge.
- TX logic (ingress, pack, CRC) lies in the south half above the retry row, with the S2M registers reaching into the
  east channel.
- Retry control, ``ack_credit`` and ``link_control`` sit in the middle, where both halves meet.
- ``apb_regs`` sits just north of the retry row below its pins, which are reached on M5 and M7 over the macros.
- Soft placement blockages 10 um deep cover the open ends of the three shared south channels and of the RX channel,
  so that the port registers settle beside their pins and the mouths stay free for routing. Macros sit on the
  manufacturing grid.

Run 13 places, routes and passes sign-off's placement and routing checks on this floorplan, with no router
violation.

Pins
----

Flit buses are on the long edges (west and east). Pins on those edges alternate between M4 and M6, both horizontal.
Each edge is split at the clock and reset pair at mid-height (y 113.36 and 113.96 um on the die, 0.6 um apart), and
each half spreads its pins evenly over the 110.7 um between 2 um from the die corner and 1 um from the pair. The
pitches below follow from the pin counts of each half, as placed in run 13.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 14 14 14

   * - Half
     - Pins
     - Pitch
     - Same layer
     - M4 tracks
     - M6 tracks
     - Bit 0
   * - West, RX (north)
     - 530
     - 0.208 um
     - 0.42 um
     - 8.7
     - 6.5
     - north end
   * - West, TX (south)
     - 532
     - 0.208 um
     - 0.42 um
     - 8.7
     - 6.5
     - south end
   * - East, M2S (north)
     - 675
     - 0.164 um
     - 0.33 um
     - 6.8
     - 5.1
     - north end of each bus
   * - East, S2M (south)
     - 575
     - 0.193 um
     - 0.39 um
     - 8.0
     - 6.0
     - north end of each bus
   * - South
     - 125
     - 0.384 um
     - 0.77 um on M5 and M7
     -
     -
     - west end

Every pin centre is on a track of its layer (M4 at 0.012 + 0.048 k um, M6 at 0.016 + 0.064 k um, M5 and M7 likewise
in x). The flit buses have bit 0 at their outer end, so RX bits 0 to 191 face the top RX FIFO row and TX bits 0 to
191 the bottom TX FIFO row. On the east edge the M2S buses run north to south from the north end, and the S2M group
is placed from the middle down, so ``s2m_ndr_valid`` sits next to ``lclk`` and ``s2m_drs_data[511]`` at the south
end. The full order of both long edges is written by ``scripts/pin_order.py`` and given in *Turbanshell-LL
integration notes*, section *Pins and neighbours*, and in words in *Turbanshell-LL ports and registers*, section
*Pin order*.

Clock trees
===========

Each clock enters at its port and passes its ``clock_mux`` (an AO22x2 in SLVT, since ASAP7 has no MUX2), whose
one load is the tree builder's BUFx12 SLVT root buffer. The tree below it is built from BUFx4, BUFx8 and BUFx12 in
SLVT with clock wires estimated on M5, and routed on M4 to M7. Flops stay LVT. The macro clock pins are held off
the tree while it is built and then get a buffer of their own just outside the macro's row halo, driven from one
level above the nearest register leaf, or from the leaf level where that comes earlier than the tree's mean
register arrival by more than half a leaf stage. Leaf buffers far from their registers are moved to them, and a
leaf whose registers span more than 40 um is split in two. In shift mode, delay cells on the ``scan_clk`` leg of
the early trees' muxes bring each tree's mean arrival within 12 ps of the latest one, and hold is repaired in shift
before routing (``runs/tree_trials.rst``). The block
has no clock gates. The wide registers that sit idle for long stretches (queue entries, replay data) load through
plain enables, because behind a gate they captured the new data in a zero-delay simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 14 24

   * - Clock
     - Sinks (run 10, every sink counted)
     - Insertion limit
     - Skew limit
     - Root (die coordinates)
   * - ``lclk``
     - 9,924, of them 23 macro clock pins (5 retry, 9 TX write, 9 RX read)
     - 350 ps
     - 80 ps
     - east edge, y 113.96 um
   * - ``pclk``
     - 1,751, of them 18 macro clock pins
     - 350 ps
     - 80 ps
     - west edge, y 113.96 um
   * - ``cfgclk``
     - not counted in run 10's record, the 92 flops of chain 15 among them
     -
     - 80 ps
     - south edge, x 89.49 um

The ``lclk`` insertion limit of 350 ps at SS with derate is shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Part
     - Budget (ps)
     - Basis
   * - Clock mux (AO22x2 SLVT)
     - 35
     - 27 ps at SS with 5% late derate into the root buffer, from a 20 ps input slew (kit's slow Liberty)
   * - Root buffer (BUFx12 SLVT)
     - 33
     - 33 ps driving 20 fF, at SS with derate
   * - Wire RC along the farthest path
     - 17
     - The farthest sinks, the RX FIFO read pins in the north-west, lie about 260 um of Manhattan wire from the
       root (154 um west, 106 um north). On M5 (19.3 ohm and 0.17 fF per um, the platform's values) that is 85 ps
       unbuffered (0.38 RC L squared), and 17 ps with a buffer every 52 um.
   * - Buffer levels, with the wire's load on them
     - 220
     - What the 270 ps tree line leaves after the root and the wire RC. A BUFx12 at SS takes 33 to 42 ps from 20
       to 40 fF, and each 52 um segment adds 9 fF to its driver's load.
   * - Margin
     - 45
     - the 15 ps of the architecture and the 30 ps of the clock gate that the block does not have
   * - Line
     - 350
     -

The ``pclk`` sinks lie within about 160 um of their root, so that tree has room under the same limit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``lclk`` at SS
     - Run 10, tree database, wires estimated on M5
     - Run 13, routed parasitics
   * - Insertion, min to max
     - 200.6 to 225.5 ps
     - 275.3 to 360.1 ps
   * - Skew
     - 24.9 ps
     - 84.8 ps
   * - Left against the 350 ps line
     - 124.5 ps
     - -10.1 ps

Run 13's figures come from the project's insertion and skew script, which measures every sink, the macro clock pins
included, per domain, mode and corner. It failed at SS with the crossing FIFO macro clock pins as the latest sinks,
whose buffers the legalizer had carried up to 85 um from the pins. Run 14 measures, at SS on routed parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``lclk`` at SS, run 14
     - Budget (ps)
     - Measured (ps)
   * - Port wire and clock mux, to the mux output
     - 35
     - 50.9 (the mux sits at the sinks' centre, 86 um of port wire away)
   * - Root buffer, levels and wire, to the latest register
     - 270
     - 241.2
   * - Insertion, min to max
     - under 350
     - 243.7 to 292.1 (skew 48.5)
   * - Left against the 350 ps line
     - 15 margin
     - 57.9

The mux part is over its line and the tree part under it, and the whole is 57.9 ps inside the limit. ``pclk`` reads
169.1 to 253.6 ps (skew 84.5 ps, over 80) and ``cfgclk`` 168.7 to 197.9 ps. The pclk branch points fall on the
west FIFO macros and are placed east of them, so some leaves hang 60 to 87 um from their branch buffers.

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
  about 200 um2, 2.6% of the standard-cell area.
- About 1,160 input port bits arrive 15 ps after the mean clock and need about one cell each against a register
  clock up to 40 ps late, about 120 um2 or 1.6%.
- Flop-to-flop paths on short replay and CRC paths add an amount that we cannot estimate before clock tree
  synthesis. We plan with 6 to 8% in all against the limit of 10% (about 760 um2 of the 7,640 um2 of standard cells
  after the scan swap).

Run 13's routed database has hold cells on 3.42% of the standard-cell area, by the project's hold-buffer script. The crossing macros are clocked from both trees, and their 528-bit
buses fan out into the CRC trees, so their pins must meet hold at FF against two roots. Hold repair also lands on replay and CRC paths that are short on setup, so the Vt
of repair cells matters there.

Power grid and IR drop
======================

The grid of run 13 (commit 1d457e1) is built by ``flow/floorplan/pdn.tcl`` in three parts.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Grid
     - Layers
     - As built
   * - Core
     - M1, M2, M9
     - Rails of 0.018 um on M1 and M2 along every row (pitch 0.54 um for each net). M9 straps 0.8 um wide, a pair
       every 4.32 um (spacing 1.36 um), the first VSS strap centred 1.08 um into the core. Each rail joins each M9 strap of its
       net by a via stack of one cut, on the routing tracks of M3 to M7. The M9 straps are the block's supply pins.
   * - Mesh
     - M8, M9
     - M8 straps 0.4 um wide every 4.32 um for each net, each centred on a rail of its own net (VSS at 1.08 um,
       VDD at 3.51 um), joined to the M9 straps
   * - Macros
     - M4, M9
     - The macros' M4 supply strips joined to the M9 straps above them, with a 1 um halo that keeps the rails off
       the macro edges

No power straps are on M3 to M7, so those layers are free for signals apart from the one-cut stacks. pdngen builds
no via stack from the rails through a layer that has straps in the same grid, so the M8 straps lie in a second grid
over the same domain, and pdngen then builds rail stacks through that grid's straps unchecked. That is why each M8
strap is 0.4 um wide and centred on a rail of its own net: it clears the other net's rails 0.27 um away, where run
12's wider straps shorted VDD to VSS. The via cut pitch of 0.114 um above M6 keeps the deck's cut spacing.

The strap pitch of 4.32 um is 16 rows. It puts a strap of each net over every row segment of the narrowest channel
(about 8.7 um of rows between the halos), and it gives 38 VDD and 39 VSS straps across the die. The one-cut stacks
block one M3 track in 120 under each strap pair, against about a third of them with stacks as wide as the strap.

The static drop must stay under 3% per rail. The macros are taken at 5 mW per fakeram_256x128 and 2 mW per
fakeregfile_64x64 at full rate, 61 mW in all, of which 43 mW sits in the south row. These are estimates, since the
views carry no power. On run 13:

- Power on the workload's activity is 226.9 mW (sign-off's power check at its default corner, TT at 0.7 V, with the
  macro estimates). That is about 324 mA, or 8.5 mA for each VDD strap.
- Sign-off's drop, fed over the M9 pins, is 1.33% on VDD and 2.26% on VSS (15.8 mV at a TX FIFO macro), which
  leaves 1.67% and 0.74% of the limit for the chip grid above the block.
- The grid breaks three judged DRC rules (M5.AUX.3, V7.M7.EN.1 and M7.W.2) at the one-cut stacks, which ``-ongrid``
  moves onto each layer's tracks, and at the macro stacks, which span the 0.8 um strap. The run records give the
  figures and a trial grid.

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
the specification by a different author than the RTL. Its twelve runs, each selected with ``test=NAME``, stay under
40 s together.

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
       colliding local and remote sequences, retry latency at the PHY ports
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
   * - ``link_rules``
     - The link-down drain and the inverted CRC after a ``pclk`` reset with nothing else due (sections
       `Link-down drain`_ and `TX priority`_), and from release 1.3 a PHY that raises ``phy_link_up`` before
       ``phy_link_down_req`` has fallen

The retry and ordering rules are model-checked in Murphi with ``make model``, outside CI: ``link_messages`` (two
link layers over a channel that drops and corrupts flits, both retry buffers full, the LLCRD reserve, one-domain
resets, the window and the exit from DOWN) in four runs, and ``replay_pipeline`` (the replay cycles of one block,
with the accept-state update and the back-to-back RETRY.Ack and replayed flit). The rules that their writer had to
decide are in the sections above wherever the RTL follows them. Where the specification keeps another rule, and for
every counterexample with the test that covers it, see *Turbanshell-LL design review*, section *Found by the
protocol models*. The results of the models are in *Protocol model*, section *Results*.

Beside ``signoff`` the project has its own scripts. The floorplan and scan check runs in CI on the placed database.
The insertion and skew, clock-pin slew, hold-buffer area, Vt mix, scan shift and four-state reset scripts run in
``make signoff`` on the routed database and the final netlist. The clock-pin slew script has nothing to measure,
since neither SDC limits clock-path slew. The README gives the current release with its sign-off and these
scripts' figures, and *Turbanshell-LL verification* gives the bench runs, coverage, mutants and proofs.

Status
======

The RTL was frozen at commit ef3df09, and the outline in section Area is that of its netlist. A later RTL change
needs a reason from a report, a review row or a failing test, and is listed in the run records with that reason.

One change to the frozen RTL, in ``retry_remote``, ``tx_mux`` and ``tx_phy_launch``, is in every release.

- The newest confirmed RETRY.Req owns the RETRY.Ack sequence, and a window result acts only for the request that it
  checked (section `retry_remote`_). So two requests close together never restart a stale RETRY.Ack, lose an owed
  one or let a flit go ahead of a restarted one.
- ``tx_phy_launch`` holds flits in two entries of 528 bits, so that ``phy_tx_ready`` does not enable the 528
  ``phy_tx_flit`` flops.

The two entries are written only from the TX FIFO read data, with write enables from a registered tail pointer and
the landed read. ``phy_tx_flit`` is a 2:1 mux of the two entries, selected by a registered head pointer, and the mux
is the only logic between the entries and the port, which has the west output budget of 400 ps. ``phy_tx_ready``
reaches only the head pointer, the two valid flags and the FIFO read-ahead. The head pointer is a single register
that drives the 528 mux selects through the flow's buffers. Its path starts at a clock edge and has the whole
``pclk`` cycle less the output budget (570 ps with the setup uncertainty). Flits leave in the same cycles as with
the frozen RTL's output and skid registers, so the ready rule and the latencies of section `Latency at the PHY
ports`_ hold.

Release 1.3 is release 1.2 with ECO 1 (section `Link state`_, DOWN), made on release 1.2's routed database with the
RTL in ``rtl`` kept as released, so that ``make`` still rebuilds release 1.2 exactly. The README gives the current
release, its commit and its figures, and the run records give each run. ECO 2, which makes release 1.4, is applied the same way
on release 1.3's routed database, and this document already states the block as it leaves it.
