==============
Protocol model
==============

The retry and ordering rules of Turbanshell-LL are model-checked in Murphi with rumur. There are two models. The
message model (``model/murphi/link_messages.m``) has two link layers that exchange flits over a channel in each
direction that corrupts flits and loses them at resets. The pipeline model (``model/murphi/replay_pipeline.m``) is
one block's replay path, cycle by cycle, from the RX FIFO read data to the TX FIFO input. ``make model`` generates
each checker, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it with two threads. It fails when a checker
reports an error, leaves a cover unhit, or runs past 300 s. It runs outside CI.

Both models check the rules of the specification (*Turbanshell-LL specification*, sections *Link rules* and *Retry
latency*). Where a rule failed in the model, the model carries the rule we propose instead, and the counterexample
and the proposal are listed below.

Message model
=============

Each link layer has a sender and a receiver.

- Sender: write pointer, count of unacknowledged words, the retry words, credits held from the peer, ``retry_local``
  (idle, sending frames, sending RETRY.Req, waiting), ``retry_remote`` (frames, RETRY.Ack, replay pointer), the
  inverted CRC pending after a ``pclk`` reset, and an INIT.Param answer owed.
- Receiver: the accept state {eseq, discard}, acks owed (and whether any is for a protocol flit), credits owed, the
  ``rx_queue`` occupancy, the flag for a flit dropped in INIT, and whether a sequenced flit was accepted since ACTIVE
  entry.
- A channel is a FIFO that stands for the TX crossing FIFO, the wire and the peer's RX crossing FIFO.

The two sides are a scalarset, so symmetric states are stored once. Fields that a state does not use are undefined,
and a retry word is undefined once it is acknowledged. Every step is one rule: receive a flit, receive it corrupted
(a fault), write the next retry flit in ``tx_mux`` order, send INIT.Param, send a protocol flit, send an LLCRD, a
retry timeout, a message leaving ``rx_queue``, link-up, a ``pclk`` reset and a link-down. Timing is free, so every
interleaving of these steps is explored.

A received flit is handled by the link state and its kind. A combination that a correct peer never produces is an
error.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Flit
     - DOWN
     - INIT and ACTIVE
   * - Bad CRC
     - dropped
     - INIT: noted as dropped. ACTIVE: discard set and RETRY.Req sequence, unless already discarding
   * - INIT.Param
     - dropped
     - INIT: ACTIVE entry (error if sent before the last link-down). ACTIVE: answered once while nothing has been
       accepted
   * - RETRY.Req
     - dropped
     - INIT: dropped. ACTIVE: window check, RETRY.Ack sequence (error if outside the window)
   * - RETRY.Ack
     - dropped
     - INIT: dropped. ACTIVE: seq equal to eseq clears discard, otherwise stale (discard and RETRY.Req unless
       discarding)
   * - RETRY.Frame
     - dropped
     - dropped
   * - LLCRD, protocol flit
     - dropped
     - INIT: dropped. ACTIVE: accepted unless discarding
   * - Replay of a freed word
     - dropped
     - error unless discarding
   * - Any flit sent before the last link-down
     - dropped
     - INIT: dropped. ACTIVE: error

A replay that a repeated RETRY.Req started can read words acknowledged after the request was taken. The model
sends them as freed words, which a correct receiver always drops (see the decisions below).

Faults are counted together. A fault is a corrupted flit, a retry timeout while the request or its answer is still
on its way, a ``pclk`` reset or a link-down. A timeout with nothing on its way is not a fault and can happen at any
time. A ``pclk`` reset drops any number of flits from the tail of its own channel (its TX FIFO) and from the head of
the peer's channel (its RX FIFO), sets discard and starts a RETRY.Req sequence (in INIT it notes a dropped flit
instead), and puts the inverted CRC on the next flit written. A link-down empties both channels, clears the link state
of both sides and, after an ``lclk`` reset, the ``rx_queue`` of the side that was reset.

Three rules of the model were added after counterexamples against the first specification (F6, F7 and F9 below).
The specification and the RTL now carry them, with the differences of detail noted here.

- An LLCRD is also due when the acks owed reach ``ACK_THRESHOLD``, whatever flits they are for. The RTL takes a
  threshold of 0 or 1 as 2, and the model runs at 2.
- When a RETRY.Ack ends the RETRY.Req sequence of a ``pclk`` reset before its first frame, ``tx_mux`` writes one
  RETRY.Frame to carry the inverted CRC. The RTL writes that frame whenever the inverted CRC is pending and nothing
  else is due, which covers the model's case.
- No flit written before a link-down is sent after it. The model drops them at once. The RTL drains the TX path
  while ``phy_link_up`` is low, which needs the link down for at least 80 ``pclk`` cycles (specification, section
  Link-down drain). The model has no timing and does not check that bound.

Sizes
-----

Sequence numbers run modulo N = 4, so the window is three words. A protocol flit needs at most one word
unacknowledged and an LLCRD at most two, which keeps one word in reserve as at full size (253 and 254 of 256).
``ACK_THRESHOLD`` is 2, which is both the least value that cannot ping-pong and N - 2. No single size fits in 300 s,
so the model has three runs, chosen by two constants at the top of the file.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 14 12 30

   * - Run
     - Messages a side
     - Credits (queue depth)
     - Channel
     - Faults
     - Resets among them
   * - retry
     - 2
     - 1
     - 2 flits
     - 2
     - none
   * - window
     - 2
     - 2
     - 2 flits
     - 1
     - none
   * - reset
     - 1
     - 1
     - 3 flits
     - 2
     - at most one

The retry run has every pair of corruptions and early timeouts, the window run fills the window with protocol flits
(with one credit a side, a credit return always carries the ack that frees the window), and the reset run has each
reset against a corruption or an early timeout. Each run starts with both links DOWN, so the INIT exchange is in
every run, and the sequence numbers wrap in every run.

The 255-flit ambiguity of design review case DR1 depends only on the window being N - 1 rather than N, not on N. At a
window of N, a RETRY.Req whose number equals the write pointer means either an empty replay or a replay of all N
words, whatever N is. Every rule compares numbers only through differences modulo N that the window bounds, so the
cases at N = 4 (a request at each offset from 0 to 3 against 0 to 3 unacknowledged words) are the same cases as at
256. The window run reaches a full window on both sides at once, and the mutant with a window of N fails there.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Property
     - Check
   * - Ownership
     - A new flit is written only into a free word (``retry word overwritten while unacknowledged``), and a word is
       freed only after the peer has accepted its flit (``retry word freed before the peer accepted it``). An ack
       never passes the write pointer.
   * - Data
     - Every accepted flit is the one sent under that number in the current link epoch (ghost number, wrap bit and
       epoch carried with each flit).
   * - Order, no loss, no duplicate
     - Each accepted protocol message is the next one its sender packed. Across a link-down the next expected
       message becomes the first one the sender packs after it, so exactly the messages in unaccepted flits are
       lost.
   * - Credits
     - Credits held never exceed the queue depth and ``rx_queue`` never overflows.
   * - Retry state
     - Invariant: discard is set exactly while a RETRY.Req sequence is being sent or awaited (a sequence that a
       matching RETRY.Ack has overtaken is finished with discard clear).
   * - Deadlock freedom
     - Liveness ``quiescent``: from every reachable state a state can be reached where both links are ACTIVE, the
       channels are empty, no side discards, retries or owes an LLCRD, every message has been delivered, the queues
       are empty and all credits are back. Rumur checks that such a state is reachable from each state.
   * - Coverage
     - Covers: both retry buffers full, sequence numbers wrap, an empty RETRY.Ack, a sequenced flit reaching a side
       in INIT, and, in the retry and reset runs, requests that cross, a RETRY.Req reaching a side that sends its own
       or is replaying, a stale RETRY.Ack, and a replay of a freed word.

Pipeline model
==============

The model is one ``lclk`` cycle per rule. Its registers follow the table of the specification, with cycle k
starting at edge k and a register of row k loaded at edge k.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registers loaded
   * - 1
     - RX input register (the flit was at the RX FIFO read data in cycle 0)
   * - 2
     - Lane partials. Fold, compare and decode in cycle 2. ``tx_mux`` loads RETRY.Frame 1 if the flit looks like a
       RETRY.Req
   * - 3
     - Accept state {eseq, discard}, request register, ``retry_local`` start. Frame 1 written if the CRC was good.
       Window check in cycle 3
   * - 4
     - Replay pointer (and session) if inside the window, frame 2. Outside: the frames stop, and a RETRY.Ack
       sequence that frame 1 interrupted starts again from frame 1
   * - 5
     - Macro samples the read address, frame 3
   * - 6
     - Replay register takes the read data, frame 4
   * - 7, 8, 9
     - Frame 5, RETRY.Ack, first replayed flit

Only the stalls and bypasses in the specification are modelled: the early frame 1 with its write enable on the CRC,
the lost write cycle of a corrupted flit that looks like a RETRY.Req, the ``tx_mux`` order, and the replay read
rule (each read is taken into the replay register at the next edge, or dropped and issued again, because the macro
output is valid for one cycle only). A RETRY.Req inside the window restarts the session and discards the read in
flight and the replay register.

Each cycle the peer may put one flit at the RX FIFO read data: nothing, a good sequenced flit (which may acknowledge
one word), a corrupted flit, a corrupted flit that looks like a RETRY.Req, a RETRY.Req or RETRY.Ack with any
number, or a frame. The peer sends at most five flits, ``tx_pack`` offers at most three new flits, and the retry
timer expires at most once. The TX FIFO always takes the flit, as the table assumes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Property
     - Check
   * - Latency
     - The first replayed flit of the newest request is written by cycle 11, or one cycle later for each corrupted
       flit that looks like a RETRY.Req beyond the second while it is due. Not checked after an out-of-window request
       has interrupted the sequence. Covers: first replayed flit in cycle 9 and in cycle 11, a RETRY.Ack sequence
       preempting a RETRY.Req sequence, and a RETRY.Req at decode while the local retry timer expires.
   * - Accept state
     - Each flit is judged on an accept state equal to a reference that takes every flit in order with no pipeline.
       Cover: the flit right behind a RETRY.Ack judged on the new state.
   * - Buffer port
     - No cycle has a replay read and a new-flit write.
   * - Replay stream
     - The sequenced flits written to the TX FIFO after a RETRY.Ack are the words from its number upward, once each
       and in order, and new flits follow only after the last one. Cover: a read dropped and issued again.
   * - Sequences
     - Every RETRY.Req and RETRY.Ack has five frames ahead of it (a RETRY.Req sequence preempted by a RETRY.Ack
       sequence is sent again in full).
   * - Retry state
     - Invariant: discard is set exactly while a RETRY.Req is being sent or awaited.

Results
=======

Run of ``make model`` (rumur 2025.02.02, two threads, this machine). Times are the checker's own figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Checker
     - States
     - Rules fired
     - Time
     - Result
   * - ``link_messages_retry``
     - 5,363,489
     - 14,267,232
     - 212 s
     - no error, all covers hit
   * - ``link_messages_window``
     - 5,365,370
     - 12,626,645
     - 203 s
     - no error, all covers hit
   * - ``link_messages_reset``
     - 4,352,550
     - 14,702,164
     - 223 s
     - no error, all covers hit
   * - ``replay_pipeline``
     - 3,237,459
     - 21,062,456
     - 98 s
     - no error, all covers hit

Most of each message run is the liveness pass, which rumur runs on one thread after the search. The whole target
took about 12.5 minutes. The three message runs use 68 to 75% of the 300 s limit, so a slower or busier machine can
push one of them past it, and ``make model`` then fails.

The target itself was seen to fail three ways: with a broken model in place of ``link_messages.m`` (the checker
reports the error and ``make`` stops), with the time limit set to 5 s, and with ``rumur`` missing from the path.

Decisions
=========

The specification left these open, and the models take them as follows.

- A RETRY.Req never moves the oldest word. Only ack fields do, so every ack is applied once (F5).
- A RETRY.Ack is compared with eseq, and a matching one is taken even when no RETRY.Req has been sent since discard
  was set. The flits behind it are numbered from eseq, so taking it is safe (F4). A RETRY.Req sequence that has
  written its first frame is finished, with no timer after it.
- A replay may read words freed after its request was taken, when the request was a repeat. Its RETRY.Ack has a
  number below the receiver's eseq, so the receiver drops all of it. The words were written in the current link
  epoch, so their parity is good.
- The window check never rejects a request from a peer that follows these rules, because the requester's acks for
  flits at or above its eseq travel behind the request. The out-of-window branch is for faults outside the model.
- The inverted CRC after a ``pclk`` reset goes on the first flit written after the flush, whatever it is.
- Across a link-down, the messages in unaccepted flits are lost, and nothing is delivered twice or out of order.
  Messages in ``rx_queue`` on a side that was not reset are delivered, and the reset side's ``rx_queue`` and
  ``tx_ingress`` are lost.
- The PHY must not drop or repeat a flit silently across a retrain (``phy_reinit_req``). A lost flit must reach the
  block as a bad CRC, or ``phy_link_up`` must fall. The model has no retrain beyond this assumption.
- In the pipeline, a matching RETRY.Ack wins over a retry timeout in the same cycle, and the retry count is not
  modelled.

Counterexamples
===============

The first version of the message model followed the rules as first planned. It found F1 to F5 and F8, which the
specification has since answered. These figures come from that version in the reset run.

- **F1**, INIT.Param while ACTIVE (7 states). B enters INIT and sends INIT.Param twice. A takes the first and goes
  ACTIVE, and the second arrives while A is ACTIVE, with no rule for it.
- **F2**, INIT never ends (liveness). B takes A's INIT.Param before it has sent its own, goes ACTIVE and sends only
  its credit LLCRD. A, still in INIT, drops it. A never gets an INIT.Param and the link stays down.
- **F3**, credits above the queue depth (19,535 states). One of B's messages is still in A's ``rx_queue`` at a
  link-down. After INIT, A grants its one credit, then the old message leaves and returns a second one.
- **F4**, flit accepted under the wrong number (16,072 states). A receives LLCRD 0 corrupted and requests eseq 0,
  and its timer expires before the RETRY.Ack arrives, so it requests 0 again. B answers both. A takes the first Ack
  and LLCRD 0, then takes the second Ack as a plain Ack and accepts the repeated LLCRD 0 as number 1.
- **F5**, word freed before the peer accepted it (20,711 states). With a RETRY.Req moving the oldest word to the
  requested number, the acks for the same flits arrive again in the ack fields of flits in flight or replayed, and
  words that the peer has not accepted are freed.
- **F8**, discard with nothing outstanding (1,890 states). After a ``pclk`` reset A's timer restarts its request,
  the Empty RETRY.Ack for the first one arrives, is not taken, but stops the timer. A discards for good.

Against the current specification the model found three more.

- **F6**, LLCRD-only acks (liveness, reset run, 3,969,034 states). B sends its credit LLCRD, A a protocol flit, B
  acks it with an LLCRD and returns the credit with another. A owes two acks, both for LLCRDs, and never sends an
  LLCRD for them. B has two LLCRDs unacknowledged, may not send its protocol flit, and waits for good. At 256 words
  the specification's rule holds because a side can add at most about 2 x 2 x ``RX_QUEUE_DEPTH`` LLCRDs once the
  other side stops sending protocol flits (one per credit return and per ack timeout), far below 253. That bound is
  argued, not checked.
- **F7**, the inverted CRC is never sent (liveness, reset run, 4,348,912 states). B receives a flit corrupted and
  requests eseq 3. A answers with a frame, RETRY.Ack and the replay. B sends two LLCRDs, then a ``pclk`` reset at B
  flushes both from its TX FIFO and the frame from its RX FIFO, and starts a RETRY.Req sequence with the inverted
  CRC pending. The RETRY.Ack, which was still on the wire, matches eseq and ends the sequence before its first
  frame. B has nothing else to send, so A never sees a bad CRC, never asks for the two flushed LLCRDs, and never
  gets the credit in one of them.
- **F9**, a stale INIT.Param ends INIT (reset run, 122 states, crossing FIFOs kept at link-down as the specification
  says). B comes up and writes INIT.Param, and the PHY drops the link before B's TX FIFO has sent it. Both sides
  come up again and A sends its INIT.Param, then takes B's old one and goes ACTIVE while B is still DOWN. B's flits
  from before the link-down would then reach A in ACTIVE.

And the pipeline model found three.

- **P1**, read data lost (489,992 states, first version). With a read every cycle from the pointer load into a
  single replay register, word 1 arrives while word 0 waits for the RETRY.Ack sequence to end. The specification now
  drops such a read and issues it again.
- **P2**, the limit with corrupted look-alikes (720,485 states). A RETRY.Req is taken, and three corrupted flits that
  look like RETRY.Req reach decode while the first replayed flit is due. Each takes one write cycle, so the first
  replayed flit is written in cycle 12. Two such flits still meet the limit (cycle 11).
- **P3**, an out-of-window request delays the replay. The peer requests word 0, acknowledges word 0 in a flit right
  behind, and requests 0 again. The second request is now outside the window, and its early frame 1 interrupts the
  running RETRY.Ack sequence, which starts again from frame 1, so the first replayed flit goes out well after cycle
  11. A correct peer never sends such a request, so the limit is not checked after one.

Checks seen to fail
===================

Each property was seen to fail once on a rule broken on purpose, in a copy of the model that is not kept.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Broken rule
     - Run
     - Failed check
   * - Window of N: limits one higher, a request equal to the write pointer with N unacknowledged taken as Empty
     - window
     - liveness: the requester waits for a flit that is never replayed (an earlier version of the model, 20,573,635
       states; on the current model the liveness pass had not ended after 1,500 s and was stopped)
   * - ``ACK_THRESHOLD`` 1
     - window, no faults
     - liveness, LLCRDs never stop (5,080,321 states)
   * - Acks counted for flits dropped while discarding
     - retry
     - retry word freed before the peer accepted it
   * - Messages of a dropped flit unpacked
     - retry
     - message lost, repeated or out of order
   * - No window limit for protocol flits
     - window
     - retry word overwritten while unacknowledged
   * - Stale RETRY.Ack ignored when not discarding
     - retry
     - flit accepted under the wrong number
   * - No inverted CRC after a ``pclk`` reset
     - reset
     - flit accepted under the wrong number
   * - No RETRY.Req after a flit dropped in INIT
     - reset
     - flit accepted under the wrong number
   * - Crossing FIFOs kept at link-down (F9)
     - reset
     - INIT.Param from before the link-down ends INIT (unexpected message)
   * - Discard set one cycle late, through ``retry_local``
     - pipeline
     - invariant; with the invariant removed, flit judged on stale accept state
   * - New flits above the retry sequences, order check removed
     - pipeline
     - buffer port read and write in one cycle
   * - RETRY.Req sequence above the RETRY.Ack sequence
     - pipeline
     - first replayed flit later than the limit
   * - Preempted RETRY.Req sequence resumed
     - pipeline
     - RETRY.Req or RETRY.Ack without its frames
   * - Replay read never dropped
     - pipeline
     - replay stream out of order
   * - Session restart keeps the reads in flight
     - pipeline
     - replay stream out of order

The LLCRD reserve word was not seen to matter. With the LLCRD limit lowered to that of protocol flits, all three
runs still passed in earlier versions of the model, and so did a window run at N = 5 with no fault (481,319 states)
and with one fault (9,770,265 states). These were not repeated on the current model. At these sizes each side's first protocol flit carries the ack for the other's credit grant, so both
windows never fill with flits that the other side owes acks for. The rule is kept by reasoning: at 256 words a side
that discards during a long replay can receive 254 flits that it then owes acks for while its own window is full.

What the models leave out
=========================

- One RETRY.Frame stands for five in the message model, and at most one INIT.Param is in flight each way.
- The message model is untimed, so it says nothing about timer values. The retry count, ``RETRY_THRESHOLD``, the PHY
  retrain, parity errors (a parity error is a link-down, which the model has), the second credit channel, data
  chunks across flits, the TX FIFO levels and APB are not modelled.
- The pipeline model has no ``pclk`` reset, INIT or parity, treats LLCRD and protocol flits alike, and acknowledges
  at most one word a flit. The TX FIFO always takes a flit.
- The upper bound of ``ACK_THRESHOLD`` (254) is argued, not checked.
