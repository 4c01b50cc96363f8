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
its SPEF, or from the views that ``make views`` writes from the routed block. Each corner's Liberty view is written
in a session of its own, because with several corners loaded the fast view gets the slow clock-to-output.

The block is not signed off. The run records and the README give the routed figures and what is still open. Figures
below that are not limits are planning figures, and those that rest on the kit's fake SRAM views (abstract and
typical only) are estimates.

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
relation between them. Skew inside each domain is under 80 ps. Port budgets count from the mean clock arrival at the
block's registers, so the neighbours should budget against their own mean arrival and leave the insertion delay out.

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
     - Leaves DOWN once ``phy_link_up`` is seen high and no link-down request is pending, then exchanges
       INIT.Param with the peer
     - Raises ``phy_link_up`` when trained and carries flits
   * - Link loss at the PHY
     - Goes DOWN when ``phy_link_up`` falls, raises no request, and restarts at the next rise
     - Lowers ``phy_link_up`` for at least 80 ``pclk`` cycles, retrains, raises it again
   * - Link-down by the block (``lclk`` reset, retry buffer parity error)
     - Raises ``phy_link_down_req`` and holds it until ``phy_link_up`` has been seen low
     - Must lower ``phy_link_up`` for at least 80 ``pclk`` cycles, and may raise it again after
       ``phy_link_down_req`` has fallen
   * - Reinit
     - Pulses ``phy_reinit_req`` for one ``pclk`` cycle, at least 8 ``lclk`` cycles apart, and keeps all
       link-layer state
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

- West: the PHY on ``pclk``, 1,064 pins on M4 and M6, ``pclk`` and ``prst_n`` at mid-height.
- East: the memory controller on ``lclk``, 1,252 pins on M4 and M6, ``lclk`` and ``lrst_n`` near mid-height.
- South: APB on ``cfgclk`` and the scan pins, 125 pins on M5 and M7 over the retry macros.
- Power: ``VDD`` and ``VSS`` on M9. The block's grid uses M8 and M9 and its signals M1 to M7.

The neighbours' pin orders are those of *Turbanshell-LL ports and registers*, section *Pin order*. The PHY abuts, so
its pins must face ours at the same height. The memory controller's pins must run in the same order across the
channel. Each neighbour drives our inputs and loads our outputs within the figures of the same document, section
*Port timing*.

Static IR drop inside the block is held under 3% per rail from its M9 pins. The chip grid's own drop adds to it, so
the chip budget must leave the block its 3%.

Hand-off views
==============

``make views`` builds these from the routed database into ``build/flow/views/base``. None of them is committed.
The Liberty views are written from the ``func`` constraints without ``set_driving_cell``, since the timing model
would otherwise count the port's driver into every arc and show the chip better hold than the block has.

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
     - Constraints for both modes, with a reason beside every exception

Hold cells are 3.42% of standard-cell area in run 13 (limit 10%), measured by the project's hold-buffer script on
the routed database. That database still misses hold by 12.7 ps in func and 78 ps in shift (README, open items).

Scan
====

The block has 16 chains: 13 on ``lclk``, 2 on ``pclk`` and 1 on ``cfgclk``, each wholly inside its domain, so no
chain hop carries the insertion difference between two trees. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``,
with chains 0 to 12 on ``lclk``, 13 and 14 on ``pclk`` and 15 on ``cfgclk``. The planned lengths are about 700, 650
and 600 flops. In place run 3, 11,670 flops were replaced by scan flops, and the lengths are fixed when the chains
are stitched.

Shift runs at 200 MHz with ``scan_mode`` = 1 and ``scan_en`` = 1. Every root is switched to ``scan_clk`` by its clock
mux at the port, ahead of the tree, so the trees are the same in both modes. The block has no clock gates. In shift
the functional data ports take the scan budget of 2 ns, because the neighbours shift on the same test clock. The block's constraints cover the ``func`` and ``shift`` modes, and
capture is not a timed mode of this block.
