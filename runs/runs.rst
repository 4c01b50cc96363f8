Runs
====

One row per run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and
the specification's uncertainty. Placed runs have ideal clocks and no extracted parasitics, so their slack is an
estimate. Macro timing rests on the typical-only fake SRAM views and is an estimate at every corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - lclk WNS (ps)
     - TNS (ps)
     - Worst hold SS / FF (ps)
     - Overflow
     - DRC markers
     - Cell area (um2)
     - Record
   * - trial synthesis, depth 4 / 5 / 6
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,793 / 7,242 / 7,626
     - `Trial synthesis and queue depth <trial_synthesis.rst>`_
   * - place run 1 (depth 5, earlier RTL)
     - detailed placement
     - +7.9
     - 0
     - +39.8 / +16.1
     - 0 (global-route probe)
     - not routed
     - 8,587 with taps
     - `First placement <place_run1.rst>`_
   * - place run 3 (depth 4)
     - detailed placement
     - +27.6
     - 0
     - +38.8 / +15.9
     - 0 (global-route probe)
     - not routed
     - 8,313 with taps
     - `Placement with scan enable free <place_run3.rst>`_
   * - place run 6 (depth 4, stitched chains, new core)
     - detailed placement
     - +31.7
     - 0
     - n/a / -14.6 before the tree
     - n/a
     - not routed
     - 53.4% utilization
     - `First clock trees and global route <tree_run7.rst>`_
   * - tree run 7 (balanced tree)
     - global route, detailed route stopped
     - +2.3 after global-route repair
     - 0
     - +10.0 after repair
     - 0 (25.05% usage)
     - not reached
     - 56.0% utilization
     - `First clock trees and global route <tree_run7.rst>`_
   * - place run 8 (current RTL, CI build of commit 46bd17d)
     - detailed placement
     - +38.7
     - 0
     - +22.4 / -15.0 before the tree (609 endpoints at FF)
     - n/a
     - not routed
     - 52.97% starting utilization
     - `Placement of the current RTL <place_run8.rst>`_
