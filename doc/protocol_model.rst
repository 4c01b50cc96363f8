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
so the model has four runs, chosen by three constants at the top of the file. The fourth, the link run, carries the
handshake with the PHY that ends DOWN (section `Leaving DOWN`_).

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
   * - link
     - 1
     - 1
     - 2 flits
     - 1
     - at most one, besides the PHY's own link-downs on a held request

The retry run has every pair of corruptions and early timeouts, the window run fills the window with protocol flits
(with one credit a side, a credit return always carries the ack that frees the window), and the reset run has each
reset against a corruption or an early timeout. Each run starts with both links DOWN, so the INIT exchange is in
every run, and the sequence numbers wrap in every run. The link run starts both sides in an ``lclk`` reset.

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
   * - Leaving DOWN
     - Link run only, see section `Leaving DOWN`_.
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

Leaving DOWN
============

Release 1.3 (ECO 1) leaves DOWN only after ``phy_link_down_req`` has fallen at the port and ``phy_link_up`` is then
seen high (*Turbanshell-LL ports and registers*, section *Handshakes*, and *Turbanshell-LL specification*, section
*Link state*). The ``pclk`` sample that lets the link leave DOWN counts only while the request is low both at the
port and at the output of its ``pclk`` synchronizer, the value that the port flop takes next. A ``pclk`` reset holds
the port low, and without the second term it could hide a request that ``lclk`` still makes (F10). The models carry
the rule as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Model
     - Link state and the rule for leaving DOWN
   * - Message model, retry, window and reset runs
     - DOWN, INIT and ACTIVE, and link-downs as single steps. A side leaves DOWN at any time, which includes every
       time at which release 1.2 or 1.3 can leave it, so these runs hold for both releases and say nothing about the
       rule itself. The handshake is switched off in them, and their state counts are the same as before it was
       added.
   * - Message model, link run
     - The PHY handshake on each side, register by register, with the rule of release 1.3, or of release 1.2 when
       ``RELEASE_1_2`` is 1.
   * - Pipeline model
     - No link state. It runs with the link ACTIVE throughout and is unchanged.
   * - Python reference model
     - No link state, ``phy_link_up`` or ``phy_link_down_req``. It and its vectors are unchanged.

In the link run each register of ``link_control`` on the path is a variable of its own, and each register load or
crossing is a step of its own, at any time.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Stands for
   * - ``down_request``
     - The request register in ``lclk``. Set by an ``lclk`` reset or a parity error, cleared once ``phy_link_up`` is
       seen low.
   * - ``down_request_pclk``
     - Its synchronizer output in ``pclk``.
   * - ``down_req_port``
     - ``phy_link_down_req``, loaded from ``down_request_pclk`` and held low through a ``pclk`` reset.
   * - ``link_up_port``
     - ``phy_link_up``. The PHY may raise it at any time, also while the request is high.
   * - ``link_up_pclk``, ``up_released_pclk``
     - The ``pclk`` samples of ``phy_link_up``. The second is high only while ``down_req_port`` and
       ``down_request_pclk`` are both low.
   * - ``link_up``, ``up_released``
     - The two samples seen in ``lclk``. Both synchronizers have the same depth and take one step together.

A side leaves DOWN when ``down_request`` is clear and ``link_up`` and ``up_released`` are set. With ``RELEASE_1_2``
set it does not wait for ``up_released``. Both sides start in an ``lclk`` reset, with the request high at the port
and the PHY down. The one fault is a corruption, an early timeout, a ``pclk`` reset, or a link-down from the PHY alone,
from a parity error (the request is raised and ``rx_queue`` is kept) or from an ``lclk`` reset. The request is held
until ``phy_link_up`` has been seen low. A PHY that raises ``phy_link_up`` while the request is high must take it
low again if the request has not fallen 16 ``pclk`` cycles after the rise. The untimed PHY of the model may do so at
any time while the request is high at the port and ``phy_link_up`` is high, and this is not counted as a fault.

The invariant ``DOWN left only after the request fell and phy_link_up was then high`` states the rule. No side is out
of DOWN while ``phy_link_down_req`` is high, and a side out of DOWN has had ``phy_link_up`` high at the port since
the last fall of its request. A ghost flag keeps the latter, and every link-down and every rise of the request
clears it. A fall of the request at the start of a ``pclk`` reset counts as a fall. Covers: ``phy_link_up`` seen in
DOWN while the request is still high at the port (the state in which release 1.2 leaves DOWN), ``phy_link_up`` seen
before the request has cleared, the request held low at the port by a ``pclk`` reset, and ``phy_link_up`` high in
DOWN while a ``pclk`` reset holds the port low and the synchronizer still carries a request that ``lclk`` has
already cleared (the state from which F10 left DOWN).

``make model`` runs the link run with release 1.3. ``make model-fail-demo`` runs it with ``RELEASE_1_2`` set and
passes only when the checker stops on this invariant.

Results
=======

Run of ``make model`` with the ECO 1 sample in the link run (rumur 2025.02.02, two threads, this machine). Times
are the checker's own figures. All five checkers pass.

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
     - 242 s
     - no error, all covers hit
   * - ``link_messages_window``
     - 5,365,370
     - 12,626,645
     - 215 s
     - no error, all covers hit
   * - ``link_messages_reset``
     - 4,352,550
     - 14,702,164
     - 233 s
     - no error, all covers hit
   * - ``replay_pipeline``
     - 3,237,459
     - 21,062,456
     - 91 s
     - no error, all covers hit
   * - ``link_messages_link``
     - 420,070
     - 1,119,796
     - 17 s
     - no error, all covers hit
   * - ``link_messages_release_1_2`` (``make model-fail-demo``)
     - 190
     - 727
     - 0 s
     - caught, DOWN exit invariant, as the target requires

Most of each message run is the liveness pass, which rumur runs on one thread after the search. The three message
runs use 72 to 81% of the 300 s limit, so a slower or busier machine can push one of them past it. The handshake adds
36 bits to every state of these runs (41 to 46 bytes) although they do not use it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before the link run
     - Link run, first ECO 1 patch
     - Link run, ECO 1 sample
   * - ``make model``, wall time
     - 705 s (4 passed)
     - 785 s (4 passed, 1 failed)
     - 844 s (5 passed)
   * - Link run
     - none
     - 0 s (F10)
     - 17 s
   * - Retry run alone, side by side on one machine
     - 195 s
     - 213 s
     - not run

The wall times come from ``/usr/bin/time make model``. The passing link run adds 17 s. The rest of the difference
is the larger state and a busy machine, whose load average read about 3 during the first run, about 10 at the end
of the second and between 4.6 and 8 during the third. The message runs have the same state counts in all three.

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
- The request for a link-down is held until ``phy_link_up`` has been seen low after the ``lclk`` reset. A PHY that
  raises ``phy_link_up`` before that, for instance after its 80 low cycles inside a long ``lrst_n``, keeps the
  request high, and the link stays DOWN until the PHY takes the link down again. The model first took the drop as an
  assumption, and *Turbanshell-LL ports and registers*, section *Handshakes*, now requires it within 16 ``pclk``
  cycles of the rise. Without that step the link run fails its liveness property (211,695 states, in a copy of the
  model that is not kept).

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

Against the first ECO 1 patch the link run found one, which ECO 1 now fixes.

- **F10**, DOWN left while ``phy_link_down_req`` is high (link run, 219 states). Both sides start in an ``lclk``
  reset. A ``pclk`` reset at B holds ``phy_link_down_req`` low, and B's PHY raises ``phy_link_up``, which ``pclk``
  samples high with the request low at the port. ``lclk`` still sees ``phy_link_up`` low, so it clears its request,
  and then sees both samples high and leaves DOWN. After the reset ``phy_link_down_req`` takes the request from its
  synchronizer, which still holds it high, so the request is high at the port with the link in INIT. The rule of
  release 1.3 is kept to the letter (the request fell at the start of the ``pclk`` reset and ``phy_link_up`` was
  then seen high), but the link is out of DOWN while the request is high. The case was also seen in an Icarus run
  of ``link_control`` alone with the ECO patch applied, with a testbench written for the purpose and not kept in the
  repository. With ``phy_link_up`` rising after 100 low cycles under both resets, ``phy_logic_reset_n`` released 0
  to 3 ``pclk`` cycles after the rise and ``logic_reset_n`` 0.5 to 2.6 ns after it, 28 of the 988 release times
  tried with the ``pclk`` reset left DOWN with the request high at the port, and release 1.2 did so in 76 of them.
  That run takes the configuration in the first running ``lclk`` cycle, as the refresh does when ``cfgclk`` runs
  through the reset (*Turbanshell-LL verification*, section *Link state after lrst_n*). With the configuration taken
  5, 10 or 30 cycles later, neither release left DOWN with the request high.

  The ECO 1 patch now gates the ``pclk`` sample with the request's synchronizer output as well as with the port
  (``up_released_phy`` in ``link_control``), so a ``pclk`` reset cannot hide a request that is still pending. The
  link run carries this sample and passes (420,070 states, 17 s, all covers hit), and it reaches the state from
  which F10 left DOWN (cover hit 126 times). A copy with the sample gated by the port alone, as in the first patch,
  still stops on the DOWN exit invariant (440 states on one thread, 187 on two) after seven steps: ``pclk`` reset at
  B, B's PHY raises ``phy_link_up``, ``pclk`` sample, request cleared in ``lclk``, samples seen in ``lclk``,
  link-up, and ``phy_link_down_req`` high again. The Icarus sweep found no exit with the request high when it was run
  on the proposed sample. It is not kept and was not run again on the ECO 1 patch, whose sample is the same
  expression.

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
   * - ``RELEASE_1_2`` set, DOWN left without ``up_released`` (kept as ``make model-fail-demo``)
     - link
     - DOWN exit invariant (190 states). B's PHY raises ``phy_link_up`` while the request is high, ``lclk`` clears
       its request on the last low sample, then sees ``phy_link_up`` high and leaves DOWN before the request falls
       at the port
   * - Release sample gated by the port alone (the first ECO 1 patch)
     - link
     - DOWN exit invariant (440 states, F10)
   * - PHY that never takes the link down again on a held request
     - link
     - liveness, the link stays DOWN (211,695 states)
   * - No ``pclk`` reset among the faults
     - link
     - the two covers that need a ``pclk`` reset are not hit (72,936 states)

The link run was also seen to pass where it should not. A first version took each ``pclk`` sample and its arrival in
``lclk`` as one step and passed (418,024 states). That step hides F10, because the sample then always sees the
request as it is when ``lclk`` reads it. Without the ``pclk`` reset among the faults the link run of the first ECO 1
patch passed (72,936 states), so at this size F10 was the only way in which that patch broke the rule.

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
- The link run is untimed. It leaves out the 4-cycle high and 80-cycle low levels of ``phy_link_up``, the
  synchronizer latencies and the skew of one cycle between the two synchronizers of ``phy_link_up``, the reset
  lengths, the 16-cycle bounds on ``phy_link_down_req``, the PHY's 16 cycles to drop an early ``phy_link_up`` and
  the configuration transfer that holds DOWN after an ``lclk`` reset. Within these limits every order of the
  register loads and crossings is explored, including orders that the timing rules forbid.
- A link-down takes every end of the link to DOWN in one step, with ``phy_link_up`` seen low at once. A high level
  of ``phy_link_up`` that ends before the request falls occurs only as the PHY's own link-down on a held request.
  ``phy_reinit_req``, the PHY retrain and the metastability of a single synchronizer are not modelled.
- The pipeline model and the Python reference model carry no link state, so ECO 1 changes neither of them.
  ``make reference-check`` passes unchanged (12 self-tests, vectors equal to those committed).
