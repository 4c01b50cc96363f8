Placement of the current RTL
============================

Run 8 is the CI build (``make ci-flow``) of commit 46bd17d on a fresh clone: the RTL without clock gates and with
the ``rx_unpack`` chunk fix, the grown core, and the chains stitched after global placement.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ideal clocks, derates and uncertainty)
     - Place run 3
     - Place run 8
   * - lclk WNS / TNS (ps)
     - +27.6 / 0
     - +38.7 / 0
   * - pclk WNS (ps)
     - +104.9
     - +39.8
   * - Worst hold SS / FF before the tree (ps)
     - +38.8 / +15.9
     - +22.4 / -15.0 (609 endpoints at FF)
   * - Starting utilization
     - 53.2%
     - 52.97% (core 37,069 um2)

The floorplan and scan check passed every item on this database (0 failed, 0 skipped), with all 16 chains traced
inside their domains. The worst lclk endpoint is ``u_ack_credit.withheld_rwd[2]``, the credit return behind
``m2s_rwd_ready``. The fast-corner hold misses are at the RX FIFO macro data inputs and on scan hops, which hold
repair after the tree is there to fix (run 7 closed the same kind at +10 ps). The pclk slack fell because the
stitched chains and the grown core moved the TX launch registers; the path is ``phy_tx_ready`` into the launch
registers, as in run 3.

Not run on this RTL: clock tree, routing, GDS.
