Global-route trials on the crossing-FIFO fix
============================================

Run 9 built the RTL of commit 600b881 (the crossing FIFO's initial phase added, clock gates already gone) to the
tree with the flow of that commit, then tried the route stage three ways from the same ``4_cts.odb``. It was a
trial in a scratch build, so it left no stamps and no committed figures other than these.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - After placement
     - After the tree
   * - lclk WNS (ps)
     - +24.6
     - +7.6 (``u_ack_credit.credit_owed_rwd[3]``)
   * - pclk WNS (ps)
     - +112.6
     - +76.7
   * - Worst hold at FF (ps)
     - -14.4 (ideal clocks)
     - +8.3 after 3,179 hold buffers
   * - Utilization
     - 53.4%
     - 55.4%

Trial A raised the global-route layer adjustment in ``PRE_GLOBAL_ROUTE_TCL`` (M2 0.55, M3 0.45, M4 0.30, M5 0.25,
M6 and M7 0.15), to move wires off M2 and M3 where run 7's router had most of its violations. The first global
route had no overflow, but the usage moved little: M2 and M3 read 38.7% and 43.0% of their reduced capacity, M6
and M7 22.2% and 11.9%. The stage's own repair then stopped in the incremental reroute::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (271, 202) usage=65535 limit=3400

Trial B kept the platform's 0.25 on every layer. The first route again had no overflow (M2 31.4%, M3 39.2%, M6
19.2%, M7 9.2%, 691,372 um), the repair changed nothing, and the reroute after detailed placement stopped with::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Both failures come from the incremental reroute inside the global-route step, after a full route without
overflow. A usage of 65535 is a wrapped counter, so we did not take trial A's error as a measure of congestion.
Trial C set ``SKIP_INCREMENTAL_REPAIR = 1`` and passed global routing. Its detailed route ran pass 0 in 16 minutes
at a peak of 27.8 GB::

    [INFO DRT-0199]   Number of violations = 37562.
    Short                0   1559     49   7897     15    104     27    157     16    124     20     50
    eolKeepOut           0   4689      0    591      0    328      0    105      0    121      0     43

M3 shorts and M2 end-of-line keep-outs lead, as in run 7 (34,502 after pass 0 there). We stopped trial C after
pass 0, because run 10 on the current RTL needed the memory for its own detailed route.

The flow now skips the incremental repair (``flow/settings/route.mk``) and keeps 0.25 on every layer. Timing
after the tree is repaired on placement estimates and then read on the routed database. Not tried: lower placement
density in the dense east half, which is the next lever if detailed routing does not converge.
