First placement
===============

Run 1 took the RTL of that time at depth 5 through synthesis, floorplan, global and detailed placement with timing
repair at the slow and fast corners.

Timing met before the clock tree (lclk WNS +7.9 ps, pclk +116.0 ps, TNS 0), and setup repair after resizing found
nothing to do::

    [INFO RSZ-0098] No setup violations found
    [WARNING GRT-0281] Net scan_en has a large fanout of 11939 terminals.

The second line was the fault. The flow read the functional SDC, whose case analysis holds ``scan_en`` at 0, so
the placer and the resizer saw no slew on it and left its 11,939 scan-enable pins on one unbuffered net. The fix
was a flow copy of the functional SDC with ``scan_en`` left free, so that it is buffered and its shift paths get
hold repair. Sign-off still reads the two mode SDCs.

The worst lclk endpoints were ``m2s_rwd_data`` and ``m2s_rwd_hdr``: the RwD queue's read pointer fans out to 592
mux bits through three buffers (about 240 ps) and the mux drives the port with no register. 193 of the 200 worst
endpoints were such port bits. This path needs a registered queue head, which the RTL took next.

Not run: clock tree, routing, hold after the tree, IR drop.
