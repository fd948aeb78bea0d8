Elvan-D2D interface
===================

This page describes what you see at the ports and registers of one
Elvan-D2D block. The function and the lane protocol are in the Elvan-D2D
specification (``doc/specification.rst``).

Ports
-----

Every port except the clocks, resets and scan ports is registered inside the
block. The ready inputs of the AXI4 and AXI4-Lite ports also enable the output
registers of their own channel, through two or three gates. Lane buses are
flat: physical lane p occupies bits [20p+19:20p].

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 18 30

   * - Port
     - Dir
     - Width
     - Clock
     - Notes
   * - ``core_clk``
     - in
     - 1
     -
     - 909 ps
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - asserted asynchronously, released after two ``core_clk`` edges
   * - ``cfg_clk``
     - in
     - 1
     -
     - ``core_clk`` divided by 2, in phase at the pins
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - as ``core_rst_n``
   * - ``rx_clk``
     - in
     - 1
     -
     - lane clock forwarded by the partner
   * - ``rx_rst_n``
     - in
     - 1
     - ``rx_clk``
     - as ``core_rst_n``
   * - ``s_axi_aw*``: ``awid[7:0]``, ``awaddr[47:0]``, ``awlen[7:0]``,
       ``awsize[2:0]``, ``awburst[1:0]``, ``awlock``, ``awcache[3:0]``,
       ``awprot[2:0]``, ``awqos[3:0]``, ``awvalid``; ``awready`` out
     - in
     -
     - ``core_clk``
     - AXI4 slave write address
   * - ``s_axi_w*``: ``wdata[127:0]``, ``wstrb[15:0]``, ``wlast``,
       ``wvalid``; ``wready`` out
     - in
     -
     - ``core_clk``
     - AXI4 slave write data
   * - ``s_axi_b*``: ``bid[7:0]``, ``bresp[1:0]``, ``bvalid``; ``bready`` in
     - out
     -
     - ``core_clk``
     - AXI4 slave write response
   * - ``s_axi_ar*``: as ``s_axi_aw*``
     - in
     -
     - ``core_clk``
     - AXI4 slave read address
   * - ``s_axi_r*``: ``rid[7:0]``, ``rdata[127:0]``, ``rresp[1:0]``,
       ``rlast``, ``rvalid``; ``rready`` in
     - out
     -
     - ``core_clk``
     - AXI4 slave read data
   * - ``m_axi_*``
     - mirror
     -
     - ``core_clk``
     - AXI4 master port, the same signals with directions reversed
   * - ``tx_lane[179:0]``
     - out
     - 180
     - ``core_clk``
     - nine transmit lanes
   * - ``rx_lane[179:0]``
     - in
     - 180
     - ``rx_clk``
     - nine receive lanes
   * - ``s_axil_awaddr[11:0]``, ``awvalid``, ``wdata[31:0]``,
       ``wstrb[3:0]``, ``wvalid``, ``bready``, ``araddr[11:0]``,
       ``arvalid``, ``rready``
     - in
     -
     - ``cfg_clk``
     - AXI4-Lite slave
   * - ``s_axil_awready``, ``wready``, ``bresp[1:0]``, ``bvalid``,
       ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``
     - out
     -
     - ``cfg_clk``
     - AXI4-Lite slave
   * - ``sb_irq``
     - out
     - 1
     - ``cfg_clk``
     - interrupt, high while any enabled status bit is set
   * - ``sb_link_up``
     - out
     - 1
     - ``cfg_clk``
     - high while the link is up (states UP and RECOVERY)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - scan chains, shift mode only

Conditions on the attached agents and the partner
-------------------------------------------------

``core_rst_n`` is the ARESETn of the master on ``s_axi_`` and of the slave on
``m_axi_``, and ``cfg_rst_n`` is the ARESETn of the AXI4-Lite master. Their
transactions in flight are dropped with the reset, as AXI requires.

The master on ``s_axi_`` must accept R and B responses without waiting on
other transfers, and so must the partner's. Request classes are credited, so
the receive window never waits for a request queue, but it may wait for the R
and B skid buffers. This rule keeps the two dies free of deadlock.

Full write rate (a 16-beat burst every 17 cycles) needs the partner to return
W credits within 51 cycles of the beat that used them. A copy of this block
returns them in 25 to 43 cycles. A partner whose credit return takes T cycles
gets at most 48 beats every T cycles, so one that returns credits only with its
ACKs at the 240-cycle bound gets 48 beats every 240 cycles.

Ordering and concurrent requests
--------------------------------

Transactions cross the link in the order in which the slave port accepts them
within each of the AW, AR and W channels, and the master port issues them in
that order. Responses with the same ID return in order. Responses with
different IDs may return in any order, as the slave on the far side gives
them. A write and a read to the same address that are both outstanding are not
ordered against each other by the tunnel, as in AXI; the master must wait for
the B response if it needs the order. Two writes with the same ID to the same
address complete in issue order.

AXI4 slave port
---------------

The slave port takes at most one write address and one read address every two
cycles, and write data at one beat per cycle. It takes the data of a burst from
the cycle after the burst's address handshake at the earliest, so ``wready``
stays low for data that comes ahead of its address. Read data leaves at one
beat per cycle and write responses at one per cycle.

At most 32 writes and 32 reads are open. A transaction is open from its
address handshake through the cycle after the handshake of its B response or
of its last R beat, and ``awready`` (``arready``) stays low while 32 writes
(reads) are open.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Link state
     - ``awready``, ``arready``
     - ``wready``
     - Responses
   * - UP, RECOVERY
     - as above, requests cross the link
     - data of taken addresses
     - from the far side
   * - DOWN during cleanup, TRAINING
     - low
     - data of taken addresses, discarded
     - SLVERR for what is still open
   * - DOWN with ``CTRL.link_enable`` clear, from its third cycle
     - as above, requests are answered here
     - data of taken addresses, discarded
     - SLVERR

When the link goes down, every transaction that the slave port has taken
completes. Responses that had already crossed the link are returned as they
came. Every other write gets a B response with SLVERR once all its data beats
have been taken. Every other read gets its remaining beats with SLVERR and zero
data, RLAST on the last, so that it returns its full beat count. Reads with
the same ID complete in order. When the link is up again, the port starts to
take requests once all SLVERR responses have been queued and all data of the
writes taken before has arrived.

AXI4 master port
----------------

The master port issues the partner's requests in the order in which they cross
the link. It presents the data of a burst no earlier than the cycle in which it
first presents the burst's address (``awvalid`` set), so a slave may wait for
``wvalid`` before it sets ``awready``. It presents no new address while four
bursts have their address presented and their WLAST handshake still
outstanding. The strobes of a beat come from the WSTRB flit that covers it, and
every strobe is set for a beat that no WSTRB flit covers. The port takes read
data at one beat per cycle and write responses at one every two cycles. At
most 32 writes and 32 reads are outstanding, because the partner's slave port
keeps no more open.

When the link goes down, the beat presented on ``m_axi_w`` and up to two
beats already behind it in the port's registers are issued with their data.
Beats still queued for a burst whose address has been presented are
discarded, and the burst is completed with beats of zero data and zero
strobes, WLAST on the last. Requests that have not been presented are
discarded. The port takes and discards the responses of the transactions that
it has issued.

Registers
---------

The registers sit behind the AXI4-Lite port on ``cfg_clk``. Addresses are byte
addresses of 32-bit registers. An access to an address that is not listed,
or that is not a multiple of 4, returns OKAY and reads 0. Writes to read-only
registers are ignored. Both channels of a write may arrive in any order. The
port holds one write and one read at a time. A read and a write in the same
cycle are both served, the write first. Write strobes select the bytes that a
write changes. A write to ``IRQ_STATUS`` clears the bits that are set in its
written bytes, and an event in the cycle of that write leaves its bit set.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 12 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xE1D20001
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``link_enable``; clearing it takes the link down and keeps it
       down
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bits 1:0 link state (0 DOWN, 1 TRAINING, 2 UP, 3 RECOVERY of this
       node's own receiver, while a node that sends a TRAIN run or marker
       sequence for the partner shows UP), bit 2 receiver aligned, bit 3
       receive map restriped, bits 7:4 spare lane of the receive map (8 after
       reset), bit 8 train error seen, bit 9 transmit map restriped, bits
       15:12 spare lane of the transmit map (8 after reset)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 link down (a core reset raises none), bit 1 link up, bit 2
       receive map restriped, bit 3 train error, bit 4 lane error threshold
       reached (a restripe of the transmit map, at the partner's request,
       shows only in ``STATUS``)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``REPLAY_TIMEOUT``
     - RW
     - 1024
     - bits 11:0, replay timer period in core cycles
   * - 0x018
     - ``RETRY_LIMIT``
     - RW
     - 4
     - bits 3:0, consecutive timer expiries before link down
   * - 0x01C
     - ``LANE_ERROR_THRESHOLD``
     - RW
     - 64
     - bits 15:0, attributed errors on one lane that start a restripe
   * - 0x020
     - ``RECOVERY_TIMEOUT``
     - RW
     - 4096
     - bits 15:0, core cycles before a recovery fails
   * - 0x024
     - ``NAK_REPLAY_COUNT``
     - RO
     - 0
     - replays started by a NAK
   * - 0x028
     - ``TIMER_REPLAY_COUNT``
     - RO
     - 0
     - replays started by the replay timer
   * - 0x02C
     - ``CRC_ERROR_COUNT``
     - RO
     - 0
     - received flits that failed the CRC
   * - 0x030
     - ``UNATTRIBUTED_ERROR_COUNT``
     - RO
     - 0
     - CRC failures charged to no lane
   * - 0x034
     - ``LINK_DOWN_COUNT``
     - RO
     - 0
     - link downs from UP or RECOVERY, a write of 0 to ``CTRL.link_enable``
       included
   * - 0x040 + 4p
     - ``LANE_ERROR_COUNT[p]``, p = 0 to 8
     - RO, write clears
     - 0
     - bits 15:0, errors attributed to physical receive lane p, saturating

Register bits that are not listed read 0. Counters are 32 bits wide and saturate unless stated. They sit in the core
domain: ``core_rst_n`` clears them and ``cfg_rst_n`` does not. A write of any
value to a ``LANE_ERROR_COUNT`` register clears it, whatever its strobes. Read
values are at most two ``core_clk`` cycles old.
