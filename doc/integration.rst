================================
Turbanshell-LL integration notes
================================

Turbanshell-LL is delivered as one flat hard block with a die of 170.532 x 227.34 um (core 166.212 x 223.02 um at
2.16 um from the die edge), the outline of the frozen RTL. The PHY abuts its west edge, the memory controller sits
across a channel on its east edge, and the APB fabric and the scan pins are on its south edge. These notes give what
the chip must provide and what it receives. Port details are in *Turbanshell-LL ports and registers*, and the
function in *Turbanshell-LL specification*.

The block is flat. It has no partition, abstract or timing view inside it, each clock domain has one tree, and its
timing is closed and judged flat on its own routed database. The chip can time it flat from the final netlist and
its SPEF, or from the views that ``make views`` writes from the routed block.

The block is signed off in three releases. Release 1.4 is release 1.3 with ECO 2, and release 1.3 is release 1.2
with ECO 1; sections `Release 1.4 (ECO 2)`_ and `Release 1.3 (ECO 1)`_ give what changed. Figures marked release run 1.2 come from the release run of commit
60a640f and its sign-off (``runs/release_1_2.rst``); the figures that still name run 13 are from the frozen RTL's routed build and
are kept only where the release run did not measure the same thing. Figures that rest on the fake macro views are
estimates, and section `Estimates`_ lists them.

Release 1.4 (ECO 2)
===================

Release 1.4 is release 1.3 with ECO 2, a functional ECO on release 1.3's routed database, so the chip that has
integrated release 1.3 takes it as a new netlist, SPEF, GDS and views with the same outline, pins and clocking. Its
changes at the ports, as *Turbanshell-LL ports and registers* now states them:

- ``ID``, unmapped and configuration reads complete within 4 ``cfgclk`` cycles also during ``lrst_n``, while
  ``lclk`` is stopped, and after ``cfgrst_n`` once the ports open. Firmware that probes ``ID`` while the ``lclk``
  domain is held in reset no longer stalls the APB.
- ``phy_reinit_req`` no longer pulses after an ``lrst_n`` without a request.
- ``RX_DROPS`` keeps its count across ``lrst_n``.
- A lowered ``RETRY_TIMEOUT`` takes effect at once for a running retry timer.
- An APB access that ``lclk`` took just before an ``lrst_n`` completes during the reset instead of being taken
  again after it.

The figures below are from release run 1.4 (commit cdab8bb, ``runs/release_1_4.rst``), which signed off releases
1.2, 1.3 and 1.4 in one run; the rest of these notes keep release 1.2's figures, which hold for release 1.4 where
this section and the next give no other.

- **Outline, pins and pin order: unchanged.** Sign-off's frozen check found no change to ports, pins, pin order,
  outline, clock tree and placement against release 1.3's routed database beyond the three new registers and the
  467 swept gates that the ECO's configuration names. The abstract LEF and both pin-order files of the two
  releases are byte for byte the same (``make eco2-compare``).
- **Netlist.** 630 cells added (620 of the patch and 10 hold cells) and 467 removed. No cell of release 1.3 moved
  or changed size. The route took the wires off 1,029 nets by its own count, and sign-off counts 1,562 nets
  rerouted, among them neighbours whose wires the router moved.
- **Timing.** Worst setup slack +22.3 ps at SS (release 1.3: +22.1), worst hold +7.0 ps at FF in func and shift
  (release 1.3: +7.5). The worst signal slew is 307.4 ps at SS (limit 320; release 1.3: 253.7), on the output net of
  ``u_apb_regs.transaction_index[2]``, which the ECO's cells now load too.
- **Clocking.** Mean clock arrival at SS moves by under 0.5 ps (lclk 242.0, pclk 170.8, cfgclk 145.8 ps), and the
  worst port skew is 33.7 ps.
- **Scan.** ``u_link_reset_phy.port_enable`` is a new scan flop in chain 14 (``pclk``), right after
  ``u_phy_reset.port_enable``. Chain 14 grows from 876 to 877 flops, so its ``scan_out`` again delivers the
  complement of the bit shifted in. The two flops of the new reset synchronizer have an asynchronous reset and
  stay off the chains, like the block's other reset synchronizers. The tester's patterns for chain 14 change.
- **Hold buffers.** 3,637 HB cells, 3.93% of standard-cell area (release 1.3: 3,627). SLVT share 6.52%.
- **Views.** ``make eco2-views`` writes the ECO'd block's views into ``build/flow/views/eco2``, each corner's
  Liberty view from sign-off's extraction of that corner. Against release 1.3's, 120 of
  the 12,031 entries change by 2 ps or 0.05 fF or more at one corner at least, all on APB, reset and scan ports
  and one ``s2m_ndr_hdr`` capacitance. At SS the setup constraints of ``apb_paddr`` to ``cfgclk`` grow by up to
  85 ps (to at most 426 ps of the 10 ns period), ``apb_pwrite``'s by up to 73 ps and those of ``apb_psel`` and
  ``apb_penable`` by 21 ps; ``apb_prdata``'s clock to output grows by up to 37 ps; and ``lrst_n`` gains a recovery
  arc to ``pclk`` (16.9 ps), since it now also resets a ``pclk`` synchronizer. The full table is
  ``build/eco2/compare/liberty.rst`` after ``make signoff`` and ``make eco2-compare`` (``runs/release_1_4.rst``).

Release 1.3 (ECO 1)
===================

Release 1.3 is release 1.2 with ECO 1: the block leaves DOWN only after ``phy_link_down_req`` has fallen at the port
(section `Link-up and link-down with the PHY`_). It is a functional ECO on release 1.2's routed database, so the
chip that has integrated release 1.2 takes it as a new netlist, SPEF, GDS and views with the same outline, pins and
clocking. The figures in this section are from release run 1.3 (commit e2eaf41, ``runs/release_1_3.rst``),
which built and signed off both releases in one run; the rest of these notes keep release 1.2's figures, which
hold for release 1.3 where this section gives no other.

- **Outline, pins and pin order: unchanged.** Sign-off's frozen check found 0 changes to ports, pins, pin order,
  outline, clock tree and placement against release 1.2's routed database, apart from the three new registers and
  the five removed gates that its configuration names. The abstract LEF and both pin-order files of the two
  releases are byte for byte the same (``make eco1-compare``).
- **Netlist.** 20 cells added (the patch's 18, three of them scan flops in existing chains, and 2 hold cells in
  shift) and 5 removed. No cell of release 1.2 moved or changed size. The route took the wires off 71 nets by its
  own count, and sign-off counts 96 nets rerouted: the router also moved wires of neighbouring nets, among them the
  trunks of the three clock trees, whose cells and connections are unchanged.
- **Scan.** The three new registers are scan flops in existing chains: chain 0 (``lclk``) grows from 764 to 766
  and stays true, and chain 14 (``pclk``) grows from 875 to 876, so its ``scan_out`` now delivers the bit shifted
  in, no longer its complement. The tester's patterns for those two chains change; the other 14 are as in section
  `Scan`_. All 16 chains flushed in the project's scan shift simulation on release 1.3's final netlist.
- **Hold buffers.** 3,627 HB cells, 3.93% of standard-cell area (release 1.2: 3,625, 3.93%). SLVT share 6.54%.
- **Views.** ``make eco1-views`` writes the ECO'd block's views into ``build/flow/views/eco1``, its Liberty views
  from sign-off's extraction of each corner. For this block that extraction is the flow's SPEF apart from its date
  line (one rule set serves every corner), and release 1.2's views written from it are byte for byte those
  handed off.

Clock arrival at the registers behind each interface and the worst slack through the ports, func, release 1.2
and release 1.3 (``make port-clock-report`` on each release's final database of release run 1.3):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers behind
     - Arrival min / mean / max, release 1.2 (ps)
     - Release 1.3
     - Port setup slack, 1.2 / 1.3 (ps)
     - Port hold slack, 1.2 / 1.3 (ps)
   * - SS
     - ``phy_*`` (pclk)
     - 168.7 / 181.9 / 204.3
     - 168.9 / 182.1 / 204.4
     - +22.1 / +22.1
     - +67.3 / +67.3
   * - SS
     - ``m2s_*``, ``s2m_*`` (lclk)
     - 246.0 / 261.2 / 294.2
     - 246.8 / 261.6 / 294.5
     - +42.4 / +42.6
     - +33.3 / +33.6
   * - SS
     - ``apb_*`` (cfgclk)
     - 151.2 / 155.8 / 183.9
     - 151.0 / 155.6 / 183.7
     - +4,137.8 / +4,137.8
     - +80.8 / +80.8
   * - TT
     - ``phy_*`` (pclk)
     - 129.6 / 141.5 / 159.8
     - 129.8 / 141.7 / 159.9
     - +192.8 / +192.8
     - +46.5 / +46.6
   * - TT
     - ``m2s_*``, ``s2m_*`` (lclk)
     - 189.0 / 201.5 / 230.9
     - 189.7 / 201.8 / 231.1
     - +152.4 / +151.9
     - +25.6 / +25.1
   * - TT
     - ``apb_*`` (cfgclk)
     - 112.8 / 116.5 / 140.9
     - 112.7 / 116.4 / 140.8
     - +4,295.7 / +4,295.7
     - +57.7 / +57.7
   * - FF
     - ``phy_*`` (pclk)
     - 108.1 / 119.5 / 135.9
     - 108.3 / 119.6 / 136.0
     - +283.4 / +283.3
     - +29.3 / +29.3
   * - FF
     - ``m2s_*``, ``s2m_*`` (lclk)
     - 157.5 / 168.6 / 196.2
     - 158.3 / 169.0 / 196.5
     - +207.0 / +207.2
     - +17.9 / +18.1
   * - FF
     - ``apb_*`` (cfgclk)
     - 91.6 / 94.9 / 117.3
     - 91.5 / 94.8 / 117.2
     - +4,378.8 / +4,378.8
     - +44.9 / +44.9

Every arrival moved by less than 1 ps, since the ECO's registers hang on existing leaves and the router's moves of
the clock trunks are small, and no port slack fell by more than 0.5 ps. The neighbours' trees need no change.

The Liberty views differ in the arcs below, compared entry by entry between the two releases' views
(``scripts/compare_liberty.py``, largest value of each table). ``phy_link_up`` now also feeds the new ``pclk``
register of the patch through an AND gate, so its setup constraint grows and its hold constraint shrinks.
``phy_link_down_req``'s register drives that gate too and so reaches the port later. ``phy_tx_valid`` is earlier
because the register that gates it (``link_up_phy``) lost the load of a gate that the patch removed.

.. Generated by scripts/compare_liberty.py; rerun it rather than editing this table.

8 of 12030 entries (9587 arc tables and 2443 pin capacitances, largest value of each table) change at one corner at least by 2.0 ps or more (an arc) or by 0.05 fF or more (a capacitance). The largest change of the other arcs is 1.43 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Entry
     - SS, before to after
     - TT, before to after
     - FF, before to after
   * - ``phy_link_down_req``
     - rising_edge cell_fall from ``pclk`` (ps)
     - 480.2 to 499.4
     - 352.1 to 364.6
     - 275.9 to 284.4
   * - ``phy_link_down_req``
     - rising_edge cell_rise from ``pclk`` (ps)
     - 541.2 to 558.9
     - 377.4 to 389.6
     - 286.2 to 295.0
   * - ``phy_link_up``
     - hold_rising fall_constraint from ``pclk`` (ps)
     - 62.1 to 28.8
     - 58.4 to 35.3
     - 57.7 to 41.0
   * - ``phy_link_up``
     - hold_rising rise_constraint from ``pclk`` (ps)
     - 70.1 to 34.6
     - 59.9 to 36.9
     - 54.4 to 38.4
   * - ``phy_link_up``
     - setup_rising fall_constraint from ``pclk`` (ps)
     - -29.8 to 11.0
     - -37.0 to -5.4
     - -38.2 to -15.8
   * - ``phy_link_up``
     - setup_rising rise_constraint from ``pclk`` (ps)
     - -45.3 to 19.2
     - -43.1 to -2.7
     - -41.3 to -12.8
   * - ``phy_tx_valid``
     - rising_edge cell_fall from ``pclk`` (ps)
     - 537.0 to 522.8
     - 387.9 to 378.5
     - 300.2 to 294.2
   * - ``phy_tx_valid``
     - rising_edge cell_rise from ``pclk`` (ps)
     - 581.6 to 567.7
     - 405.5 to 395.8
     - 306.2 to 299.5

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Port
     - Source
     - Frequency
     - Notes
   * - ``lclk``
     - chip clock generator
     - 1.0625 GHz
     - Insertion inside the block under 350 ps, to match the memory controller's tree
   * - ``pclk``
     - PHY logical layer
     - 1.0 GHz
     - Insertion inside the block under 350 ps, to match the PHY's tree
   * - ``cfgclk``
     - APB fabric
     - 100 MHz
     -
   * - ``scan_clk``
     - tester
     - 200 MHz in shift
     - Drives all three trees in shift through the clock muxes

The three functional clocks are asynchronous to each other and to ``scan_clk``, and the block needs no phase
relation between them. The specification limits skew to 80 ps in each domain.

Insertion is measured from the clock port by the project's clock-tree script, over every sink of the domain with the
macro clock pins included, on the routed parasitics of release run 1.2 (``runs/release_1_2.rst``):

.. list-table::
   :header-rows: 1
   :widths: 14 12 25 25 24

   * - Tree
     - Root
     - SS, min to max (skew), ps
     - TT
     - FF
   * - ``lclk``
     - ``lclk``
     - 244.5 to 294.2 (49.7)
     - 187.4 to 230.9 (43.4)
     - 156.0 to 196.9 (40.9)
   * - ``pclk``
     - ``pclk``
     - 168.7 to 204.3 (35.6)
     - 129.6 to 159.8 (30.2)
     - 108.1 to 135.9 (27.9)
   * - ``cfgclk``
     - ``cfgclk``
     - 151.2 to 183.9 (32.7)
     - 112.8 to 140.9 (28.1)
     - 91.6 to 117.3 (25.7)
   * - ``lclk`` tree
     - ``scan_clk``
     - 374.9 to 424.5
     - 277.2 to 320.6
     - 222.7 to 263.6
   * - ``pclk`` tree
     - ``scan_clk``
     - 379.9 to 415.5
     - 277.3 to 307.4
     - 219.6 to 247.5
   * - ``cfgclk`` tree
     - ``scan_clk``
     - 380.8 to 413.5
     - 274.5 to 302.6
     - 215.0 to 240.7

Every tree meets the skew limit at every corner. In shift the three trees take ``scan_clk`` within 50 ps of each
other, through delay cells on the ``scan_clk`` legs of the pclk and cfgclk muxes. The port budgets count from the mean arrival at the
registers behind each interface, which is the figure that the PHY's and the memory controller's trees should match.
``make port-clock-report`` gives it for every corner (release run 1.2, func):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Registers behind
     - SS, min / mean / max (ps)
     - TT
     - FF
   * - ``phy_*`` (pclk)
     - 168.7 / 181.9 / 204.3
     - 129.6 / 141.5 / 159.8
     - 108.1 / 119.5 / 135.9
   * - ``m2s_*``, ``s2m_*`` (lclk)
     - 246.0 / 261.2 / 294.2
     - 189.0 / 201.5 / 230.9
     - 157.5 / 168.6 / 196.2
   * - ``apb_*`` (cfgclk)
     - 151.2 / 155.8 / 183.9
     - 112.8 / 116.5 / 140.9
     - 91.6 / 94.9 / 117.3

Port timing
===========

Budgets count from the mean clock arrival at the block's registers, so the neighbours budget against their own
mean arrival and leave the insertion delay out. The minimum input delay is 15 ps on every interface and the minimum
output delay is 0. Drivers and loads per edge are in *Turbanshell-LL ports and registers*, section *Port timing*.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 14 10 40

   * - Ports
     - Edge
     - Clock
     - func, in and out
     - shift
     - Worst slack through the ports in func at SS, release run 1.2
   * - ``phy_*``
     - west
     - ``pclk``
     - 400 ps
     - 2.0 ns
     - setup +22.1 ps, hold +67.3 ps
   * - ``m2s_*``, ``s2m_*``
     - east
     - ``lclk``
     - 425 ps
     - 2.0 ns
     - setup +42.4 ps, hold +33.3 ps
   * - ``apb_*``
     - south
     - ``cfgclk``
     - 5.0 ns
     - 2.0 ns
     - setup +4,137.8 ps, hold +80.8 ps
   * - ``scan_*``
     - south
     - ``scan_clk``
     - bounded, no budget
     - 2.0 ns
     - Every scan port has a buffer at its pin since the release run (sign-off's port buffer check passes).
       Shift slack through these ports is within sign-off's shift figures, whose misses are all inside
       ``u_apb_regs``

In shift the neighbours shift on the same test clock, so the functional data ports take the scan budget. In func the
scan ports are asynchronous to every functional clock and are bounded to one period of their chain's clock. The
reset ports are asynchronous and need no timing relation to any clock.

Resets
======

``lrst_n``, ``prst_n`` and ``cfgrst_n`` are asynchronous and active low, one per domain. Each can be asserted at any
time and released once it has been held for its minimum length, alone or together, in any order. The minimum lengths
are in *Turbanshell-LL specification*, section *Resets*.

- A reset acts only while its own clock runs, because the logic reset is synchronous.
- A reset of ``lclk`` or ``pclk`` flushes both crossing FIFOs, which needs both ``lclk`` and ``pclk`` running. While
  the other clock is stopped, the side out of reset keeps its FIFO frozen and moves no flits.
- At power-on, assert all three with the clocks running and release them in any order. The block then asks the PHY to
  take the link down (``phy_link_down_req``), because an ``lclk`` reset is a link-down event, and brings the link up
  once the PHY has answered.
- An ``lclk`` reset alone takes the link down at both ends. A ``pclk`` reset alone keeps the link and recovers the
  lost flits by retry. A ``cfgclk`` reset alone returns the configuration to its reset values and leaves traffic
  running.
- In shift (``scan_mode`` = 1) the reset synchronizers are held inactive, so the reset ports do nothing.

Link-up and link-down with the PHY
==================================

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Situation
     - Block
     - PHY
   * - Link-up
     - Leaves DOWN once ``phy_link_up`` is seen high and no link-down request is pending, from release 1.3 only
       on a ``phy_link_up`` high sampled after ``phy_link_down_req`` has fallen at the port, then exchanges
       INIT.Param with the peer
     - Raises ``phy_link_up`` when trained and carries flits
   * - Link loss at the PHY
     - Goes DOWN when ``phy_link_up`` falls, raises no request, and restarts at the next rise
     - Lowers ``phy_link_up`` for at least 80 ``pclk`` cycles, retrains, raises it again
   * - Link-down by the block (``lclk`` reset, retry buffer parity error)
     - Raises ``phy_link_down_req`` and holds it until ``phy_link_up`` has been seen low
     - Must lower ``phy_link_up`` for at least 80 ``pclk`` cycles. With releases 1.0 to 1.2 it may raise it
       again only after ``phy_link_down_req`` has fallen, since those releases do not wait for the fall. From
       release 1.3 it may raise it earlier, and must lower it again if the request is still high 16 ``pclk``
       cycles after the rise
   * - Reinit
     - Pulses ``phy_reinit_req`` for one ``pclk`` cycle, at least 8 ``lclk`` cycles less one ``pclk`` cycle apart
       (7 ``pclk`` cycles at the rated clocks), and keeps all link-layer state
     - Retrains. It should keep ``phy_link_up`` high so that the state survives. Because the sequence numbers are
       implicit, it must not drop or repeat a flit silently. A flit lost during the retrain must reach the block
       with a bad CRC, or ``phy_link_up`` must go low. Flits lost in that way are recovered by retry.

While ``phy_link_up`` is low the block sends nothing and drops every flit left in its TX FIFO, so that no flit
from before a link-down reaches the peer after the next link-up. The 80 cycles cover the flits still written after
the fall and a full FIFO read at one a cycle (*Turbanshell-LL specification*, section *Link-down drain*). A shorter
low level can let a stale flit, such as an old INIT.Param, through to the peer.

If a retry is outstanding during a long retrain, the block's retry timer keeps running, so further
``phy_reinit_req`` pulses come every ``RETRY_THRESHOLD`` + 1 timeouts. ``phy_tx_ready`` may stay low for as long as
the PHY needs.

Pins and neighbours
===================

Every pin is placed with the floorplan and fixed there, and the IO placer step is skipped, so later stages keep
the floorplan's places. ``make views`` writes one pin-order file for each neighbour edge from the final database with ``scripts/pin_order.py``
(``turbanshell_ll_west.pins`` and ``turbanshell_ll_east.pins``). Each file lists every pin of its edge from south to
north, with its direction, layer, track index on the layer's track grid and the centre of its shape, marks the clock
and reset pins, and opens with a table of the bus ranges. The track grids are y = 0.012 + 0.048 k um on M4 and
y = 0.016 + 0.064 k um on M6.

The tables below were written by ``scripts/pin_order.py --rst`` from the floorplan database (``2_floorplan.odb``)
of commit 3d22757, the frozen RTL. The same script run on the final databases of release run 1.3 (release 1.2 and
release 1.3) gives the same rows, compared row by row. Coordinates are the y of the pin centre in um from the die's
south edge, and every pin is a 0.2 x 0.032 um shape at the die edge. Within each
bus the pins alternate between M4 and M6.

West edge
---------

The PHY abuts, so its pins must face ours at the same height and on the same layer. The edge holds 1,064 pins at a
pitch of 0.208 um (0.42 um on one layer), from y 2.000 to 225.324 um, south to north.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - Bits
     - Pins
     - Direction
     - Bit 0
     - From y (um)
     - To y (um)
     - Layers
   * - ``phy_tx_flit[527:0]``
     - 528
     - output
     - south
     - 2.000
     - 111.852
     - M4 M6
   * - ``phy_tx_valid``
     - 1
     - output
     -
     - 112.016
     - 112.016
     - M6
   * - ``phy_tx_ready``
     - 1
     - input
     -
     - 112.236
     - 112.236
     - M4
   * - ``phy_reinit_req``
     - 1
     - output
     -
     - 112.464
     - 112.464
     - M6
   * - ``phy_link_down_req``
     - 1
     - output
     -
     - 112.668
     - 112.668
     - M4
   * - ``prst_n`` (reset)
     - 1
     - input
     -
     - 113.360
     - 113.360
     - M6
   * - ``pclk`` (clock)
     - 1
     - input
     -
     - 113.964
     - 113.964
     - M4
   * - ``phy_link_up``
     - 1
     - input
     -
     - 114.640
     - 114.640
     - M6
   * - ``phy_rx_valid``
     - 1
     - input
     -
     - 114.876
     - 114.876
     - M4
   * - ``phy_rx_flit[527:0]``
     - 528
     - input
     - north
     - 115.088
     - 225.324
     - M4 M6


East edge
---------

The memory controller's pins must run in the same order across the channel. The edge holds 1,252 pins, at a pitch
of 0.193 um in the S2M half and 0.164 um in the M2S half (0.39 and 0.33 um on one layer), from y 1.980 to 225.324
um, south to north.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - Bits
     - Pins
     - Direction
     - Bit 0
     - From y (um)
     - To y (um)
     - Layers
   * - ``s2m_drs_data[511:0]``
     - 512
     - input
     - north
     - 1.980
     - 100.496
     - M4 M6
   * - ``s2m_drs_hdr[29:0]``
     - 30
     - input
     - north
     - 100.716
     - 106.320
     - M4 M6
   * - ``s2m_drs_ready``
     - 1
     - output
     -
     - 106.524
     - 106.524
     - M4
   * - ``s2m_drs_valid``
     - 1
     - input
     -
     - 106.704
     - 106.704
     - M6
   * - ``s2m_ndr_hdr[28:0]``
     - 29
     - input
     - north
     - 106.908
     - 112.284
     - M4 M6
   * - ``s2m_ndr_ready``
     - 1
     - output
     -
     - 112.464
     - 112.464
     - M6
   * - ``s2m_ndr_valid``
     - 1
     - input
     -
     - 112.668
     - 112.668
     - M4
   * - ``lrst_n`` (reset)
     - 1
     - input
     -
     - 113.360
     - 113.360
     - M6
   * - ``lclk`` (clock)
     - 1
     - input
     -
     - 113.964
     - 113.964
     - M4
   * - ``m2s_rwd_data[511:0]``
     - 512
     - output
     - north
     - 114.684
     - 198.544
     - M4 M6
   * - ``m2s_rwd_hdr[79:0]``
     - 80
     - output
     - north
     - 198.732
     - 211.728
     - M4 M6
   * - ``m2s_rwd_ready``
     - 1
     - input
     -
     - 211.884
     - 211.884
     - M4
   * - ``m2s_rwd_valid``
     - 1
     - output
     -
     - 212.048
     - 212.048
     - M6
   * - ``m2s_req_hdr[78:0]``
     - 79
     - output
     - north
     - 212.220
     - 224.988
     - M4 M6
   * - ``m2s_req_ready``
     - 1
     - input
     -
     - 225.168
     - 225.168
     - M6
   * - ``m2s_req_valid``
     - 1
     - output
     -
     - 225.324
     - 225.324
     - M4


*Turbanshell-LL ports and registers*, section *Pin order*, gives the same order in words.

Power
=====

- The supply pins are the block's M9 straps, 38 for ``VDD`` and 39 for ``VSS``, 0.8 um wide and running from y 2.12
  to 225.22 um (floorplan database). Each net repeats every 4.32 um, with each ``VDD`` strap 2.16 um east of a
  ``VSS`` strap. The straps end inside the outline, so the chip grid joins them from above.
- The block's grid uses M8 and M9, and its signals M1 to M7.
- Power on the workload's activity is 227.4 mW (release run 1.2, sign-off's power check at its default corner),
  with the macro estimates below.
- The macros are taken at 5 mW per fakeram_256x128 and 2 mW per fakeregfile_64x64 at full rate, 61 mW for the 23.
  These are estimates, because the fake views carry no power.
- Static IR drop in release run 1.2, fed over the M9 pins, is 1.59% on ``VDD`` and 2.88% on ``VSS`` (20.2 mV).

The specification's limit of 3% per rail is shared between the chip grid and the block, because their drops add.
With the release run's drop that leaves the chip 1.41% on ``VDD`` and 0.12% on ``VSS`` from its supply to the
block's M9 pins, so the VSS grid of the chip must add almost nothing over the block.

Hold buffers and Vt
===================

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Limit
     - Release run 1.2
   * - Hold cells, share of standard-cell area
     - under 10%
     - 3.93% (3,625 HB cells), by the project's hold-buffer script on the routed database
   * - Hold buffers, func repair
     -
     - 2,838, inserted after the tree on the func constraints with ``scan_en`` left free
   * - Hold buffers, shift repair
     -
     - 558, inserted by the shift session after the tree, besides 4 delay cells on the ``scan_clk`` legs of the
       pclk and cfgclk muxes
   * - Hold cells, routed-database repair
     -
     - 205 in the func session and 20 in the shift session, counted in the ECO stage's databases, on extracted
       parasitics with 10 ps of margin
   * - SLVT share of standard cells
     - under 25%
     - 6.54%, by the project's Vt script on the final netlist

Hold passes at every corner in both modes, by +6.9 ps at FF.

Hand-off views
==============

``make views`` builds these from the routed database into ``build/flow/views/base``, and ``make eco1-views`` the
same set for release 1.3 into ``build/flow/views/eco1``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS (``turbanshell_ll.gds``)
     - The routed block. The macro cells are empty, because the kit's fake views carry no layout.
   * - LEF (``turbanshell_ll.lef``)
     - Abstract with pins and obstructions, occupied layers covered to the outline
   * - Liberty (``turbanshell_ll_SS.lib``, ``_TT``, ``_FF``)
     - Timing model of the block at the sign-off corners, ``func`` mode
   * - Netlist (``turbanshell_ll.v``)
     - The final netlist, scan chains stitched
   * - SPEF (``turbanshell_ll.spef``)
     - Extracted parasitics of the routed block (one rule set serves every corner)
   * - SDC (``turbanshell_ll_func.sdc``, ``turbanshell_ll_shift.sdc``)
     - Constraints for both modes as the timer writes them on the routed tree, with every port budget resolved to
       a number and a reference pin, so any timer reads them
   * - Annotated SDC (``turbanshell_ll_func_annotated.sdc``, ``turbanshell_ll_shift_annotated.sdc``)
     - The project's source of the same constraints, with the reason beside every exception. It computes the port
       budgets with the SDC procs of the sign-off tool, so it is for reading, not for a timer without that tool
   * - Pin order (``turbanshell_ll_west.pins``, ``turbanshell_ll_east.pins``)
     - Every pin of the neighbour edges in order, section `Pins and neighbours`_

Each corner's Liberty view is written in an OpenROAD session of its own with only that corner's libraries, because
with several corners loaded the fast view gets the slow clock-to-output. The views are written from the ``func``
constraints without ``set_driving_cell``, since the timing model would otherwise count the port's driver into every
arc and show the chip better hold than the block has, and with ``scan_en`` held at 0.

- ``write_timing_model`` sets the SDC's port delays, loads and derates aside while it builds the model, so the views
  carry no on-chip variation. The chip applies its own derates.
- No Liberty view is written for shift. Shift timing across the boundary needs the netlist and SPEF.
- The SDCs source the sign-off tool's ``sdc.tcl``, whose ``at_mean_arrival`` picks the reference register for each
  port budget. A chip timer without that file needs the reference pins written out.

Scan
====

The block has 16 chains, each wholly inside its domain, so no chain hop carries the insertion difference between two
trees. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths below are those of the chain file that the
stitch step writes (``scan_chains.txt``) in release run 1.2. The stitch cuts each domain's flops into chains of
equal count, so the lengths follow from the netlist and move by a flop or two when the netlist changes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Chains
     - Domain
     - Length
     - ``scan_out`` against the bit shifted in
   * - 0 to 3
     - ``lclk``
     - 764
     - true
   * - 4 to 12
     - ``lclk``
     - 763
     - inverted
   * - 13
     - ``pclk``
     - 876
     - true
   * - 14
     - ``pclk``
     - 875
     - inverted
   * - 15
     - ``cfgclk``
     - 92
     - true

ASAP7's scan flop has only a QN output, so a chain of odd length delivers the complement of what went in. Shift
runs at 200 MHz with ``scan_mode`` = 1 and ``scan_en`` = 1. Every root is switched to ``scan_clk`` by its clock
mux at the port, ahead of the tree, so the trees are the same in both modes. The block has no clock gates. The
project's scan shift simulation flushed all 16 chains on release run 1.2's final netlist. The block's constraints cover the
``func`` and ``shift`` modes, and capture is not a timed mode of this block.

What integration must not change
================================

- The outline, its orientation and the pin places. The pin-order files and the PHY's abutment hold for the block as
  delivered (R0), with the west edge facing the PHY.
- The layers over the block. The abstract covers every layer that the block occupies up to the outline, so chip
  wiring and straps stay off them, and the chip's supply reaches the M9 pins from above.
- The clocking. The chip delivers ``lclk``, ``pclk``, ``cfgclk`` and ``scan_clk`` at the ports and builds no tree
  inside the outline. The clock muxes ahead of the trees stay, and in func ``scan_mode`` and ``scan_en`` are held at
  0.
- The netlist and the routed database, hold buffers included. Any change to them needs the block's sign-off again.
- The share of the IR-drop limit in section `Power`_, the reset lengths of the specification and the PHY's
  80-cycle link-down level.

Estimates
=========

The kit's fake SRAM views are abstract and typical only, so these figures are estimates:

- Every macro arc at every corner. The block's SDC times the macros by their typical view with a 10% derate, and
  the SS and FF Liberty views carry the macros' typical delays with no derate.
- Hold at the macro inputs (50 ps at every corner in the fake views), and with it the hold-buffer count and share.
- Insertion and skew, whose latest sinks are the macro clock pins with the fake views' pin capacitance.
- The 61 mW of macro power, and with it the workload power of 227.4 mW and the IR drop.
- The GDS, DRC and LVS inside the macros, which are empty cells.
