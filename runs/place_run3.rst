Placement with scan enable free
===============================

Run 3 is the current RTL at depth 4 with ``scan_en`` free in the flow's SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - lclk WNS / TNS (ps)
     - +7.9 / 0
     - +27.6 / 0
   * - pclk WNS (ps)
     - +116.0
     - +104.9
   * - Worst hold SS / FF before the tree (ps)
     - +39.8 / +16.1
     - +38.8 / +15.9
   * - Largest signal net (pins)
     - 11,939 (scan_en)
     - 117
   * - Utilization (cells, taps, macros over the core)
     - 54.5%
     - 55.1%
   * - Logic cells / SLVT
     - 51,649 / 3.4%
     - 49,826 / 2.1%

The core is 162.54 by 218.16 um (die 166.86 by 222.48 um, exactly 4:3) with 53.2% starting utilization. A
global-route probe on the placed database gave no overflow at 22.5% usage; it first stopped with GRT-0228 on the
unbuffered clock nets and ran once nets over 500 pins were left out. ``signoff --early`` on this database gave
SIGNOFF PARTIAL with every check that it runs passing (lock, taps, sdc, constrained, exceptions).

The picture (``placed.png``) shows the logic drawn to the east half against the M2S and S2M pins, the port
registers in the channels and the pclk strip, and the middle of the west half nearly empty.

Still open after this run: the ``m2s_rwd_data`` read path (+27.6 ps before the tree's wires), and ``phy_tx_ready``,
which after its 400 ps input budget drives the enables of all 528 ``phy_tx_flit`` flops (pclk +104.9 ps).
