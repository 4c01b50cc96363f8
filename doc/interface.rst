==================================
Turbanshell-LL ports and registers
==================================

Turbanshell-LL has three working edges. The PHY abuts the west edge on ``pclk``, the memory controller sits across a
channel on the east edge on ``lclk``, and the APB fabric and the tester reach the south edge on ``cfgclk`` and
``scan_clk``. This document gives what a testbench sees at those ports: the ports, their timing and pin order, the
register map, the handshakes, the resets, and the outcome wherever two requests meet. The flit format and the link
rules behind it are in *Turbanshell-LL specification*, sections *Flit format* and *Link rules*.

Ports
=====

The top module is ``turbanshell_ll`` with the parameter ``RX_QUEUE_DEPTH`` (4, range 2 to 6). Ports are listed in
their RTL order.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lclk``
     - in
     - 1
     -
     - Link clock, 1.0625 GHz
   * - ``lrst_n``
     - in
     - 1
     - async
     - ``lclk`` domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - PHY clock, 1.0 GHz
   * - ``prst_n``
     - in
     - 1
     - async
     - ``pclk`` domain reset, active low
   * - ``cfgclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``cfgrst_n``
     - in
     - 1
     - async
     - ``cfgclk`` domain reset, active low
   * - ``phy_rx_flit``
     - in
     - 528
     - pclk
     - Received flit
   * - ``phy_rx_valid``
     - in
     - 1
     - pclk
     - A flit is present this cycle. There is no ready, RX never stalls.
   * - ``phy_tx_flit``
     - out
     - 528
     - pclk
     - Transmitted flit
   * - ``phy_tx_valid``
     - out
     - 1
     - pclk
     - A flit is present
   * - ``phy_tx_ready``
     - in
     - 1
     - pclk
     - The PHY takes the flit on an edge with valid and ready high
   * - ``phy_reinit_req``
     - out
     - 1
     - pclk
     - One-cycle pulse asking the PHY to retrain. Link-layer state is kept.
   * - ``phy_link_down_req``
     - out
     - 1
     - pclk
     - Level asking the PHY to take the link down
   * - ``phy_link_up``
     - in
     - 1
     - pclk
     - Level from the PHY, link trained. While low the link layer is DOWN. A rise starts INIT once
       ``phy_link_down_req`` is low (section `Handshakes`_).
   * - ``m2s_req_valid``
     - out
     - 1
     - lclk
     - M2S Req message present
   * - ``m2s_req_ready``
     - in
     - 1
     - lclk
     - Memory controller takes it
   * - ``m2s_req_hdr``
     - out
     - 79
     - lclk
     - M2S Req message
   * - ``m2s_rwd_valid``
     - out
     - 1
     - lclk
     - M2S RwD message present
   * - ``m2s_rwd_ready``
     - in
     - 1
     - lclk
     - Memory controller takes it
   * - ``m2s_rwd_hdr``
     - out
     - 80
     - lclk
     - M2S RwD header
   * - ``m2s_rwd_data``
     - out
     - 512
     - lclk
     - 64-byte data, byte 0 in bits [7:0]
   * - ``s2m_ndr_valid``
     - in
     - 1
     - lclk
     - S2M NDR message present
   * - ``s2m_ndr_ready``
     - out
     - 1
     - lclk
     - Block takes it
   * - ``s2m_ndr_hdr``
     - in
     - 29
     - lclk
     - S2M NDR message
   * - ``s2m_drs_valid``
     - in
     - 1
     - lclk
     - S2M DRS message present
   * - ``s2m_drs_ready``
     - out
     - 1
     - lclk
     - Block takes it
   * - ``s2m_drs_hdr``
     - in
     - 30
     - lclk
     - S2M DRS header
   * - ``s2m_drs_data``
     - in
     - 512
     - lclk
     - 64-byte data, byte 0 in bits [7:0]
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - cfgclk
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - cfgclk
     - Byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - cfgclk
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - cfgclk
     - Byte strobes, honoured
   * - ``apb_pprot``
     - in
     - 3
     - cfgclk
     - Ignored
   * - ``apb_prdata``
     - out
     - 32
     - cfgclk
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - cfgclk
     - Transfer complete. Wait states are used for the crossing to ``lclk``.
   * - ``apb_pslverr``
     - out
     - 1
     - cfgclk
     - 1 for an unmapped address or a write to ID
   * - ``scan_clk``
     - in
     - 1
     -
     - Test clock, 200 MHz in shift
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable, 0 in func
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at all three roots and holds the reset synchronizers inactive
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Chain outputs, tied 0 in the RTL and stitched after synthesis

The block has no combinational path from an input port to an output port. Power pins ``VDD`` and ``VSS`` are on M9.

Message layouts
---------------

The block passes messages through unchanged and reads none of their fields. Bit 0 is the LSB.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Message
     - Bits
     - Fields
   * - M2S Req
     - 79
     - [3:0] opcode, [6:4] snp_type, [8:7] meta_field, [10:9] meta_value, [26:11] tag, [72:27] addr[51:6],
       [76:73] ld_id, [78:77] tc
   * - M2S RwD header
     - 80
     - The Req layout in [78:0], [79] poison
   * - S2M NDR
     - 29
     - [2:0] opcode, [4:3] meta_field, [6:5] meta_value, [22:7] tag, [26:23] ld_id, [28:27] dev_load
   * - S2M DRS header
     - 30
     - [2:0] opcode, [4:3] meta_field, [6:5] meta_value, [22:7] tag, [23] poison, [27:24] ld_id, [29:28] dev_load

Handshakes
==========

- **Valid and ready.** A transfer happens on a rising edge with valid and ready both high. No valid depends on its
  ready, on either side. The block keeps its valid and payload stable from the cycle valid rises until the transfer,
  except that a reset of its domain drops valid without a transfer. The block's ready never depends on valid and may
  fall without a transfer. The block does not require a source to hold valid, and it takes a message only on an edge
  with both high.
- **Order.** Messages of one channel leave in the order they arrived. The order between M2S Req and M2S RwD, and
  between S2M NDR and S2M DRS, is free, because each channel has its own credits. A data message (RwD, DRS) carries
  its header and data in one transfer.
- **PHY RX.** Each cycle with ``phy_rx_valid`` high carries one flit, back to back in every cycle if the PHY wishes.
- **PHY TX.** The block holds ``phy_tx_flit`` and ``phy_tx_valid`` until the PHY takes the flit, unless
  ``phy_link_up`` falls first. The PHY may hold ``phy_tx_ready`` low at any time and no flit is lost. When nothing
  is due, ``phy_tx_valid`` stays low and the PHY fills the line.
- **phy_reinit_req.** High for one ``pclk`` cycle per pulse. Pulses are at least 8 ``lclk`` cycles less one ``pclk``
  cycle apart (7 ``pclk`` cycles at the rated clocks). Requests that come within that spacing after a pulse give one
  further pulse at its end.
- **phy_link_down_req.** Rises within 16 ``pclk`` cycles at the rated clocks (3 ``lclk`` plus 3 ``pclk`` cycles at
  other ratios) of an ``lrst_n`` assertion or a retry buffer parity error. It is held at least until ``lrst_n`` has
  been released and ``phy_link_up`` has been seen low after that, and falls within 16 ``pclk`` cycles of that at the
  rated clocks (3 ``lclk`` plus 3 ``pclk`` cycles at other ratios). A low of ``phy_link_up`` counts once ``pclk``
  samples it 3 ``lclk`` cycles or more after the release of ``lrst_n``. An earlier one may be missed, and the PHY's
  16-cycle rule of *Leaving DOWN* below then applies. Until the PHY takes ``phy_link_up`` low, the request stays high
  and the link stays in DOWN, since the block has no time-out. After a fall, a new ``lrst_n`` can raise it again
  within a few ``pclk`` cycles, and each rise is a new request. It is low while the ``pclk`` domain is in reset, from
  the third ``pclk`` edge after ``prst_n`` is asserted. While ``prst_n`` overlaps ``lrst_n`` the request is therefore
  low, and after ``prst_n`` ends it rises only if ``phy_link_up`` has not been seen low since ``lrst_n`` ended,
  possibly for a single cycle. A ``phy_link_up`` fall within a few cycles of a parity error can likewise leave the
  request out or one cycle long.
- **phy_link_up.** A high level must last at least 4 ``pclk`` cycles to be seen, and a low level at least 80
  ``pclk`` cycles. In every cycle after a ``pclk`` edge that samples ``phy_link_up`` low, ``phy_tx_valid`` is low and
  the block reads and drops what its TX FIFO holds. With the low level held for 80 cycles, no flit written before the
  fall appears at ``phy_tx`` after the rise.
- **Leaving DOWN.** The block leaves DOWN only on a ``phy_link_up`` high that it samples on a ``pclk`` edge where
  ``phy_link_down_req`` was low in the cycle that ends at that edge, so the first edge that counts is the one after
  the request's fall. A ``pclk`` reset holds the port low, and it counts as a fall only once the ``lclk`` side has
  withdrawn the request, so the link never leaves DOWN while the request is high at the port or will be high when
  the reset ends. A high level that lasts at
  least 4 ``pclk`` cycles from the first cycle with the request low is seen, and one that ends before that cycle
  brings no link-up. Once its low level has lasted 80 cycles, the PHY may raise ``phy_link_up`` while the request
  is still high, and the link then stays in DOWN until the request has fallen. If the request has not fallen 16
  ``pclk`` cycles after such a rise, the block has not seen the low (it can fall wholly inside ``lrst_n``), and the
  PHY must take ``phy_link_up`` low again.
- **Releases.** The rule on leaving DOWN above holds from release 1.3, which is ECO 1 on release 1.2. Releases 1.0
  to 1.2 do not wait for the fall at the port. With them the PHY must keep ``phy_link_up`` low while
  ``phy_link_down_req`` is high, and a PHY that broke this rule was seen to have the block leave DOWN one ``lclk``
  cycle before the request fell. A PHY that keeps that rule works with every release.
- **APB.** APB4 with wait states. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle that ``apb_pready`` is
  high, and ``apb_prdata`` is 0 for writes and errors.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers, so the tree's insertion delay does not use up the
budget, but its skew does. The minimum input delay is 15 ps on every interface (a neighbour's fastest flop and output
buffer at FF). The minimum output delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 18 18 20

   * - Ports
     - Edge
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Left inside the block
   * - ``phy_*``
     - west
     - pclk
     - 400 / 15 ps
     - 400 / 0 ps
     - 570 ps
   * - ``m2s_*``, ``s2m_*``
     - east
     - lclk
     - 425 / 15 ps
     - 425 / 0 ps
     - 488 ps
   * - ``apb_*``
     - south
     - cfgclk
     - 5.0 ns / 15 ps
     - 5.0 ns / 0
     - 4.7 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - scan_clk (shift)
     - 2.0 ns / 15 ps
     - 2.0 ns / 0
     - 2.85 ns

The last column is the period less the budget and the setup uncertainty. In shift the neighbours shift on the same
test clock, so the functional data ports (``phy_*``, ``m2s_*``, ``s2m_*``, ``apb_*``) take the scan budget of 2.0 ns
and 15 ps there, with their own edge's driver and load. The reset ports are asynchronous and need no timing relation
to any clock. ``scan_mode`` is static in each mode.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Edge
     - Driver of each input
     - Load on each output
   * - West (PHY abuts)
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - East (across a channel)
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - South
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - Clock and reset ports
     - ``BUFx4_ASAP7_75t_L`` for ``lclk``, ``lrst_n``, ``pclk``, ``prst_n``, and ``BUFx2_ASAP7_75t_L`` for
       ``cfgclk``, ``cfgrst_n``, ``scan_clk``
     -

Pin order
=========

The west and east edges hold their pins in two halves around the clock and reset pair, which sits at mid-height
(y 113.4 to 114.0 um). The north half of each edge starts at its north end (y 225.3 um) and runs south, and the
south half starts next to the clock pair and runs south to y 2.0 um, each in the order below. Pins alternate between
M4 and M6, and each pin is moved onto the nearest track of its layer, so the pitch varies by a few nm around the
mean given. The neighbours place their pins in the same order, so that no wire crosses another. ``make views``
writes the order pin by pin from the final database.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Part
     - West, PHY (mean pitch 0.208 um)
     - East, memory controller (0.164 um north, 0.192 um south)
   * - North half, from the north end southwards
     - ``phy_rx_flit[0]`` to ``[527]``, ``phy_rx_valid``, ``phy_link_up``
     - ``m2s_req_valid``, ``m2s_req_ready``, ``m2s_req_hdr[0]`` to ``[78]``, ``m2s_rwd_valid``,
       ``m2s_rwd_ready``, ``m2s_rwd_hdr[0]`` to ``[79]``, ``m2s_rwd_data[0]`` to ``[511]``
   * - Middle, north to south
     - ``pclk``, ``prst_n``
     - ``lclk``, ``lrst_n``
   * - South half, from the middle southwards
     - ``phy_link_down_req``, ``phy_reinit_req``, ``phy_tx_ready``, ``phy_tx_valid``, ``phy_tx_flit[527]`` to
       ``[0]``
     - ``s2m_ndr_valid``, ``s2m_ndr_ready``, ``s2m_ndr_hdr[0]`` to ``[28]``, ``s2m_drs_valid``,
       ``s2m_drs_ready``, ``s2m_drs_hdr[0]`` to ``[29]``, ``s2m_drs_data[0]`` to ``[511]``

So both flit buses of the west edge have bit 0 at an outer corner, the M2S buses have bit 0 at their north end and
the S2M buses have bit 0 at their north end too, with ``s2m_drs_data[511]`` at the south corner.

The south edge carries 125 pins, west to east at a pitch of 0.384 um on M5 and M7 alternately, from x 61.5 to
109.1 um: ``scan_in[0]`` to ``[15]``, ``scan_clk``, ``scan_en``, ``scan_mode``, ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_pstrb[0]`` to ``[3]``,
``apb_pprot[0]`` to ``[2]``, ``cfgclk``, ``cfgrst_n``, ``apb_pready``, ``apb_pslverr``, ``apb_prdata[0]`` to
``[31]``, ``scan_out[0]`` to ``[15]``.

Registers
=========

Offsets are byte addresses on ``apb_paddr``. Fields not listed read 0 and ignore writes. Counters are 16 bits in
[15:0] and saturate at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 9 20 15 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x544C0100
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - [0] inject_parity: write 1 to invert one parity bit of the next retry buffer write. Reads 1 until that has
       happened, then clears itself. Writing 0 has no effect.
   * - 0x008
     - ``STATUS``
     - RO, bit 3 W1C
     - 0x0
     - [1:0] link state (0 DOWN, 1 INIT, 2 ACTIVE), [2] discard, [3] parity_error (sticky, write 1 to clear),
       [4] replay active
   * - 0x00C
     - ``RETRY_TIMEOUT``
     - RW
     - 256
     - [15:0] ``lclk`` cycles from a RETRY.Req to its resend
   * - 0x010
     - ``RETRY_THRESHOLD``
     - RW
     - 4
     - [7:0] resends before a PHY reinit
   * - 0x014
     - ``ACK_THRESHOLD``
     - RW
     - 16
     - [7:0] acks owed that trigger an LLCRD, 2 to 254
   * - 0x018
     - ``ACK_TIMEOUT``
     - RW
     - 32
     - [15:0] ``lclk`` cycles that acks for a protocol flit may wait
   * - 0x01C
     - ``CREDIT_INIT``
     - RW
     - {D, D}
     - [3:0] Req credits, [7:4] RwD credits granted at ACTIVE entry, D = ``RX_QUEUE_DEPTH``
   * - 0x020
     - ``CRC_ERRORS``
     - RO, write clears
     - 0
     - Flits with a bad CRC in INIT and ACTIVE
   * - 0x024
     - ``RETRY_REQS_SENT``
     - RO, write clears
     - 0
     - RETRY.Req flits written, resends included
   * - 0x028
     - ``RETRY_REQS_RECEIVED``
     - RO, write clears
     - 0
     - Good RETRY.Req received after the peer's INIT.Param, out-of-window ones included
   * - 0x02C
     - ``WINDOW_ERRORS``
     - RO, write clears
     - 0
     - RETRY.Req received outside the window
   * - 0x030
     - ``RX_DROPS``
     - RO, write clears
     - 0
     - Flits with ``phy_rx_valid`` dropped at the RX FIFO input while the ``pclk`` domain is out of reset (during
       an ``lclk`` reset or a FIFO flush)
   * - 0x034
     - ``REINITS``
     - RO, write clears
     - 0
     - Reinit requests, from the retry threshold and from window errors. Requests merged into one pulse are each
       counted, and two in the same cycle count once.
   * - 0x038
     - ``PROTOCOL_ERRORS``
     - RO, write clears
     - 0
     - Reserved ctl codes and INIT.Param with a version other than 1, slot format errors (S2M formats, a chunk in
       slot 0 or out of order, reserved codes), acks beyond the write pointer, M2S messages arriving with their
       queue full, credit returns beyond 255

Access rules
------------

- ``apb_paddr[1:0]`` is ignored. An address with ``apb_paddr[11:6]`` not zero, or offset 0x03C, is unmapped. Such an
  access ends with ``apb_pslverr`` high and read data 0, and changes nothing. A write to ``ID`` ends the same way.
  No other access gives ``apb_pslverr``.
- Byte strobes select the bytes of RW fields. ``CTRL[0]`` and ``STATUS[3]`` need ``apb_pstrb[0]``. A write with any
  strobe set clears a counter whatever the data, and a write with ``apb_pstrb`` = 0 changes nothing.
- The configuration registers read back what was written. ``lclk`` uses ``CREDIT_INIT`` fields of 0 or above
  ``RX_QUEUE_DEPTH`` as ``RX_QUEUE_DEPTH``, ``ACK_THRESHOLD`` 0 and 1 as 2 and 255 as 254, and ``RETRY_TIMEOUT`` and
  ``ACK_TIMEOUT`` 0 as 1.
- Accesses to ``ID`` and to unmapped addresses, and reads of the configuration registers, are answered in
  ``cfgclk`` and complete within 4 ``cfgclk`` cycles of the access phase, also while ``lclk`` is stopped or in
  reset.
- Other writes, and reads of ``CTRL``, ``STATUS`` and the counters, cross to ``lclk``. They complete within 16
  ``cfgclk`` cycles while ``lclk`` runs and is out of reset. Otherwise they wait, except that an access which
  ``lclk`` took before its reset still completes. A write takes effect in ``lclk`` before ``apb_pready`` rises. A
  read returns a snapshot taken in one ``lclk`` cycle.
- ``RX_DROPS`` is counted in ``pclk`` and reaches ``lclk`` through a Gray-coded copy, so a read can lag the drops by
  a few cycles. A write clears it in ``pclk`` a few cycles after the access completes. An ``lrst_n`` asserted
  within 3 ``pclk`` cycles after ``lclk`` has taken such a write can cancel the clear although the access
  completes. A write that waits across ``lrst_n`` clears the count after the release at the rated clocks, but may
  not when a ``pclk`` period exceeds 1.5 ``lclk`` periods.
- The counters are cleared by an ``lclk`` reset, except ``RX_DROPS``, which is cleared by a ``pclk`` reset. A
  ``cfgclk`` reset clears none of them.
- ``STATUS.parity_error`` and a pending ``CTRL.inject_parity`` are cleared by an ``lclk`` reset, not by a ``cfgclk``
  reset. The injection hits the first sequenced flit written after the write has reached ``lclk``, which is no later
  than the first one written after the access completes.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. Every port valid and ready (``s2m_*_ready``,
``m2s_*_valid``, ``phy_tx_valid``, ``apb_pready``) is the AND of a register and the domain's ``port_enable``
flop. The minimum reset lengths are in *Turbanshell-LL specification*, section *Resets*, and each reset must be
asserted with its own clock running. The crossing FIFO flush needs both ``lclk`` and ``pclk`` running.

- **Assertion.** ``port_enable`` falls on the first edge after the reset arrives and the domain's logic reset takes
  effect one edge later. A transfer that completes on that first edge completes normally and is then cleared with
  the rest of the domain's state. If the reset arrives too close to the first edge for the staging flop to see it,
  the same happens one edge later. No transfer completes after that.
- **Release.** ``reset_sync`` releases on the second edge after the port rises and the ports open on the third (the
  fourth if the release meets the first edge too closely). The first open cycle sees the logic out of reset.
- **FIFOs.** After an ``lrst_n`` or ``prst_n`` release, the crossing FIFOs run again within 32 cycles of the released
  domain's clock at the rated clocks, and of the slower clock at other ratios.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - During ``lrst_n``
     - During ``prst_n``
     - During ``cfgrst_n``
   * - ``m2s_*_valid``
     - Low
     - Normal
     - Normal
   * - ``s2m_*_ready``
     - Low
     - Normal, low when ``tx_ingress`` is full
     - Normal
   * - ``phy_tx_valid``
     - Flits already read from the TX FIFO are still offered, then low
     - Low
     - Normal
   * - ``phy_rx_*``
     - Flits dropped and counted in ``RX_DROPS``
     - Flits dropped, not counted
     - Normal
   * - ``phy_link_down_req``
     - High
     - Low
     - Normal
   * - ``phy_reinit_req``
     - Low, apart from the pulse of a request made before the reset, within 2 ``lclk`` plus 3 ``pclk`` cycles of
       the assertion
     - Low
     - Normal
   * - ``apb_pready``
     - Accesses that cross to ``lclk`` wait, apart from one that ``lclk`` took before the reset, which completes.
       ``ID``, unmapped and configuration reads complete.
     - Normal
     - Low

An access in the first cycle after a reset ends sees the following.

- **After ``lrst_n``.** An S2M message waits for ``s2m_*_ready``, which rises when the ports open, and is then held in
  ``tx_ingress`` until the link is ACTIVE with credits. ``m2s_*_valid`` stays low because the queues are empty. A
  pending APB write completes after the ports open, and ``lclk`` then holds the written value whatever the order of
  the write and the configuration refresh. Counters other than ``RX_DROPS`` read 0 and ``STATUS`` reads DOWN.
  ``phy_link_down_req`` stays high until ``phy_link_up`` has been seen low after the reset.
- **After ``prst_n``.** A flit on ``phy_rx_*`` is dropped without counting until the ``pclk`` ports open, then dropped
  and counted until the RX FIFO runs, then written. ``phy_tx_valid`` stays low until ``lclk`` writes the TX FIFO
  again, and that first flit carries an inverted CRC whatever its type (*Turbanshell-LL specification*, section
  *One domain alone*). ``RX_DROPS`` reads 0 once its copy has reached ``lclk``.
- **After ``cfgrst_n``.** An APB access is held with ``apb_pready`` low until the ports open. One that crosses to
  ``lclk`` also waits until any crossing left from before the reset has returned to idle, and then completes
  normally. Configuration registers read their reset values, and ``lclk`` receives them with the configuration
  refresh and applies them between two flits.

Where requests meet
===================

- **Retry buffer port.** A replay read and a new-flit write never share a cycle. The replay wins, and new sequenced
  flits wait in ``tx_pack`` and ``tx_crc_gen`` (and then in ``tx_ingress``, so ``s2m_*_ready`` may fall) until the
  replay ends. At ``phy_tx`` no new sequenced flit appears between a RETRY.Ack and the last flit of its replay.
- **TX FIFO.** Flits enter in the priority order of *Turbanshell-LL specification*, section *TX priority*, and leave
  in the order written. The five frames, the RETRY.Ack and the first replayed flit appear at ``phy_tx`` as seven
  consecutive flits (six when the Ack has empty set). New flits and later replayed flits stop at a level of 16,
  retry sequences at 63. A local RETRY.Req sequence may appear between two replayed flits.
- **Credits.** A credit returned by an accepted flit and a credit used by ``tx_pack`` in the same cycle both count,
  and the returned credit can be used from the next cycle. A message leaving ``rx_queue`` and a credit bound into a
  flit in the same cycle both count as well. The block never sends more NDR or DRS messages than it has received
  credits for since ACTIVE entry, and never grants more M2S credits than ``CREDIT_INIT`` plus the messages
  delivered east, less the entries occupied at ACTIVE entry.
- **APB writes during traffic.** A configuration write is applied in ``lclk`` between two flits. A flit handled in
  that cycle sees the old or the new value, and the order is free. A running retry timer or ack timer compares with
  the new value from then on, so it expires at once if it has already reached a lowered value. ``CREDIT_INIT`` is
  used only at the next ACTIVE entry.
- **An ack and a RETRY.Req in one flit window.** Flits are handled in order. The ack of a flit ahead of a RETRY.Req
  is applied before its window check, and an ack in a later flit after it. A RETRY.Req moves no ack. When the block
  itself starts a RETRY.Req sequence while it owes acks, the acks stay owed and leave in the next sequenced flit.
- **A RETRY.Req during a replay.** The request is checked against the current window. A request inside the window
  restarts the sequence (frames, RETRY.Ack, replay) from its own number, and replayed flits already in the TX FIFO
  still leave ahead of it.
- **A RETRY.Req outside the window.** It is counted and pulses ``phy_reinit_req``. The block writes two RETRY.Frame
  flits before the window check stops the sequence, and sends no RETRY.Ack. A running replay continues, and a
  RETRY.Ack sequence that the request cut into starts again from its first frame.
- **Local and remote retry sequences.** The RETRY.Ack sequence and its first replayed flit go first. A RETRY.Req
  sequence that they cut is sent again in full after the first replayed flit (after the RETRY.Ack when it is empty),
  then the replay continues. The retry timer starts when the RETRY.Req is written.
- **A RETRY.Ack that does not match.** A RETRY.Ack whose seq differs from the block's eseq is ignored while the block
  is discarding. Otherwise it makes the block discard and send a RETRY.Req sequence with its eseq.
- **INIT.Param in ACTIVE.** An INIT.Param is answered only while the block has accepted no sequenced flit since it
  entered ACTIVE, and the answer waits behind retry sequences and replays.
- **Link-up at different times.** The block accepts flits from the cycle after the peer's INIT.Param, but enters
  ACTIVE, grants credits and sends new flits only after its own INIT.Param has gone.
- **A ``pclk`` reset and retry.** After the flush the block sends its own RETRY.Req sequence, and the peer's request
  caused by the inverted CRC usually arrives during it. This is the local and remote collision above.

Outcomes in one cycle
---------------------

The table gives the outcome where two requests reach one register or one resource in the same cycle of its clock.
Rows marked *block* are not stated by *Turbanshell-LL specification* and give what the RTL does, which is the
block's defined behaviour. Rows marked *free* may go either way, and a test must accept both.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Requests in one cycle
     - Outcome
     - Defined by
   * - APB read of a counter and an increment of it
     - The read returns the value before or after the increment
     - free
   * - APB write to a counter (a clear) and an increment of it
     - The clear wins and that event is not counted. Events from the next cycle on are counted.
     - specification
   * - APB write to ``RX_DROPS`` and a dropped flit
     - The clear acts in ``pclk`` a few cycles after the access completes. A drop in that ``pclk`` cycle is not
       counted.
     - block
   * - ``STATUS`` write with bit 3 set and a retry buffer parity error
     - The error wins and ``STATUS.parity_error`` stays set
     - block
   * - ``CTRL`` write of ``inject_parity`` 1 and the end of an earlier injection
     - The new write wins. ``CTRL[0]`` stays 1 and the next sequenced flit written carries the flipped parity bit.
     - block
   * - APB write of a configuration register and a flit or timer that uses it
     - The flit or timer sees the old or the new value
     - free
   * - Replay read and new-flit write at the retry buffer port
     - The replay read wins and the new flit waits
     - specification
   * - Local RETRY.Req sequence and remote RETRY.Ack sequence at ``tx_mux``
     - The RETRY.Ack sequence and its first replayed flit go first, and the RETRY.Req sequence is sent again in
       full after them
     - specification
   * - A confirmed RETRY.Req and the window error of the request before it
     - Each request keeps its own window result. Only a request inside the window is answered, so two requests
       outside it give no RETRY.Ack, and the block goes on sending without a further request from the peer.
     - specification
   * - A confirmed RETRY.Req while the window check of the request before it runs
     - As above. A RETRY.Ack owed to an earlier request inside the window is still sent, with its replay when the
       later request is outside the window. A later request inside the window restarts the sequence after that
       RETRY.Ack, which is then followed by the new frames, not by a replayed flit.
     - specification
   * - The window error of a request that cut into a RETRY.Ack sequence, and a replayed or new flit
     - The repeated RETRY.Ack sequence owns the cycle. From its first RETRY.Frame to its RETRY.Ack no other flit is
       written.
     - specification
   * - A RETRY.Req inside the window during a replay
     - The replay restarts from the request's own number, after the replayed flits already in the TX FIFO
     - specification
   * - A credit returned by an accepted flit and a credit used by ``tx_pack``
     - Both count, and the returned credit can be used from the next cycle
     - specification
   * - A reset and a transfer at a port of its domain (APB, S2M, M2S, PHY)
     - A transfer on the first edge after the reset arrives completes and is then cleared with the domain. No
       transfer completes after it (section `Resets at the ports`_).
     - specification

Scan
====

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 12 are on ``lclk``, 13 and 14 on ``pclk`` and 15 on
``cfgclk``, each wholly inside its domain. In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every root takes
``scan_clk`` through its clock mux and the reset synchronizers are held inactive. Chain lengths are fixed after the
first synthesis.
