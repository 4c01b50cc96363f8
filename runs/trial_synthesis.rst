Trial synthesis and queue depth
===============================

We synthesized the full RTL flat at the slow corner (LVT and SLVT, before the scan swap) with each accepted value
of ``RX_QUEUE_DEPTH`` that could land near the planned 50,000 cells. Each depth ran in a flow variant of its own.

.. list-table::
   :header-rows: 1

   * - RX_QUEUE_DEPTH
     - Cells with the 23 macros
     - Flops
     - Standard-cell area (um2)
   * - 4
     - 48,177
     - 11,676
     - 6,793
   * - 5
     - 52,004
     - 12,351
     - 7,242
   * - 6
     - 53,909
     - 13,022
     - 7,626

Depth 4 comes nearest (1,823 below, against 2,004 above for depth 5), so the RTL keeps 4, the planned value. An
earlier RTL, before the ``rx_unpack`` input stage and the ``tx_ingress`` ring were added, gave 47,058, 51,013 and
52,944 cells, where depth 5 was nearer. The choice is checked again at RTL freeze. Depths 2 and 3 were not
synthesized, because each step removes about 1,900 cells and both lie further from the estimate. The flit rate does
not depend on the depth.
