First clock trees and global route
==================================

Runs 6 and 7 built on the RTL with the registered queue head and the clock gates still in. Chains were stitched by
location after global placement (13 lclk chains of 759 or 760 flops, 2 pclk of 852, 1 cfgclk of 92), and the
floorplan and scan check passed on the placed database with all 16 chains traced.

Run 6's first tree failed the skew target. The project's clock-tree script read lclk from 222.3 to 319.6 ps::

    FAIL skew over 80

Two causes showed in the sinks. The 3,213 registers behind the nine clock gates arrived at a median of 252 ps
against 271 ps for the 6,665 free ones, and a leaf that carried several TX FIFO macro clock pins (25 fF each, about
fifty flops' worth) became the latest sink. Run 7 gave each macro clock pin a buffer of its own, copied from the
nearest register leaf, and put one buffer ahead of each gate.

.. list-table::
   :header-rows: 1

   * - Figure (SS, clock wires estimated on M5, before routing)
     - Run 6
     - Run 7
   * - lclk insertion, min to max (ps)
     - 222.3 to 319.6
     - 242.0 to 289.7
   * - lclk skew (ps)
     - 97.3 (fail)
     - 47.7
   * - pclk insertion / skew (ps)
     - 161.7 to 187.4 / 25.6
     - 161.9 to 186.4 / 24.5
   * - lclk WNS after the tree (ps)
     - +2.3
     - +2.7
   * - Hold buffers (HB cells)
     - 5,118
     - 5,209
   * - Worst hold after repair (ps)
     - +10.0 FF
     - +7.2 FF after the tree, +10.0 after global-route repair

Global routing of run 7 had no overflow (M2 32.3%, M3 38.4%, 663,773 um). Its repair found 39 lclk endpoints up to
-12.7 ps (``u_tx_ingress.drs_entry_data``) and closed them. The worst lclk path after the tree is ``m2s_rwd_ready``
into the credit return of ``ack_credit`` (+2.7 ps), which a registered "message left" pulse would take off the port.

Detailed routing (8 threads) was killed by the kernel at 80% of its first pass::

    Completing 80% with 19169 violations.
    Out of memory: Killed process 27132 (openroad.bin) total-vm:26733368kB, anon-rss:26104420kB

Other jobs held about 14 GB of the 47 GB at the time, and the router's memory grew with its violation count. It was
started again from the global-route database. The insertion figures above are placement estimates, not routed
figures, and the hold-buffer share of the cell area has not been measured. Both runs predate two RTL changes (the
clock gates taken off, the ``rx_unpack`` chunk fix), so their netlists are not the current design.

Own checks on the global-routed database of run 7: hold buffers 6.16% of the cell area (limit 10%), SLVT 6.76% of
the cells (limit 25%), and the scan shift simulation flushed all 16 chains with no wrong bit. The four-state reset
check failed (``phy_tx_valid``, ``scan_out[0]`` and ``scan_out[13]`` unknown after the resets). Detailed routing was
started a second time with 15 iterations and stopped after pass 1 to land the session: 34,502 violations after
pass 0 and 10,417 after pass 1, mostly M3 shorts and M2 end-of-line rules, at about 29 GB of memory. M6 and M7 were
only 19% and 10% used at global route, so the next attempt raises the layer adjustment on M2 and M3, judged at
global route first.

The picture ``global_route.png`` shows run 7 after global routing.
