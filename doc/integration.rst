Elvan-D2D integration
=====================

Elvan-D2D is a hard macro of 217.120 x 136.480 um on ASAP7 that carries one
AXI4 die-to-die tunnel. The base die places four copies, one for each TSV
field. This page tells you how to place, clock, constrain, supply and test a
copy in the top. The function is in the Elvan-D2D specification, and the ports
and registers are in the Elvan-D2D interface description.

Every figure below comes from run ``full_pass_10_eco`` unless stated: RTL
commit ``4f15cb1`` built from an empty build folder through detailed routing
with the flow of commit ``4aad68c`` (run ``full_pass_10``), then the ECO,
threshold-voltage and final stages of commit ``2484781`` on that routed
database. The block is not signed off, and the figures marked as changing
will move with the next full pass. The two SRAM macros have typical timing views only, so every timing,
power and drop figure that depends on them is an estimate.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
database. They are build results and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``elvan_d2d.gds``
     - layout of the routed block
   * - ``elvan_d2d.lef``
     - abstract with M4 and M5 signal pins, M9 supply pins and obstructions
       that leave every reserved M6 and M7 track open
   * - ``elvan_d2d.v``
     - netlist without taps, fillers and decaps
   * - ``elvan_d2d.spef``
     - extracted parasitics
   * - ``elvan_d2d_func.sdc``, ``elvan_d2d_shift.sdc``
     - block constraints of each mode
   * - ``elvan_d2d_slow.lib``, ``elvan_d2d_typical.lib``,
       ``elvan_d2d_fast.lib``
     - timing models at SS, TT and FF with the latest clock-to-output arrivals
   * - ``elvan_d2d_slow_min.lib``, ``elvan_d2d_typical_min.lib``,
       ``elvan_d2d_fast_min.lib``
     - the same models with the earliest clock-to-output arrivals, for hold

Ports
-----

Every data port is registered inside the block. A budget is the external
delay at the port in functional mode, counted from the mean clock arrival at
the block's registers (see Clocks). Each budget leaves the rest of the period
to the block.

.. list-table::
   :header-rows: 1
   :widths: 28 14 12 14 32

   * - Ports
     - Edge, layer
     - Clock
     - Budget
     - Notes
   * - ``s_axi_*`` (AXI4 slave)
     - north, M5
     - ``core_clk``
     - 400 ps in and out
     - 128-bit data, 8-bit ID, 48-bit address
   * - ``m_axi_*`` (AXI4 master)
     - north, M5
     - ``core_clk``
     - 400 ps in and out
     - same widths, directions reversed
   * - ``tx_lane[179:0]``
     - south, M5, east half of the span west of the keep-out
     - ``core_clk``
     - 320 ps out
     - nine lanes of 20 bits, lane p at bits [20p+19:20p]
   * - ``rx_lane[179:0]``
     - south, M5, west half of that span
     - ``rx_clk``
     - 320 ps in
     - captured on the forwarded lane clock
   * - ``rx_clk``, ``rx_rst_n``
     - south, M5, with the receive lanes
     - ``rx_clk``
     - see Resets
     - lane clock forwarded by the partner
   * - ``s_axil_*`` (AXI4-Lite)
     - west, M4
     - ``cfg_clk``
     - 900 ps in and out
     - 32-bit data, 12-bit address
   * - ``sb_irq``, ``sb_link_up``
     - west, M4
     - ``cfg_clk``
     - 900 ps out
     - sideband
   * - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - west, M4
     - own domain
     - see Resets
     - resets are asserted asynchronously
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - west, M4
     - see Scan
     - 181 ps (``core_clk``, ``rx_clk`` chains), 363 ps (``cfg_clk`` chain)
     - held at 0 in functional mode

The north edge carries 932 AXI4 pins at a pitch of 0.228 um, the south edge
the lanes at 0.405 and 0.409 um, and the west edge the rest at 0.9 um.
The block constraints assume a ``BUFx4_ASAP7_75t_L`` driver on every input and
a load of 10 fF on every output.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source at the top
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - chip core clock
   * - ``cfg_clk``
     - 1818 ps
     - ``core_clk`` divided by 2 at the top
   * - ``rx_clk``
     - 909 ps
     - forwarded by the partner die, asynchronous to ``core_clk``

The block times ``core_clk`` to ``cfg_clk`` paths as synchronous. You must
divide ``core_clk`` by 2 at the top and deliver ``cfg_clk`` with its rising
edge in phase with a rising edge of ``core_clk`` at the block's pins. Inside the
block, the ``cfg_clk`` tree is delayed at its root to match the mean arrival of
the core tree (offset -12.6 ps at SS), so the pins are the only place where
the top must keep the two in phase.

The port budgets count from the mean register arrival of each clock, which
the block constraints take at the register nearest that mean. The insertion
delays are:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Corner
     - Model, min to max (ps)
     - Mean register arrival (ps)
   * - ``core_clk``
     - SS, TT, FF
     - 344.4 to 451.9, 259.2 to 335.9, 211.1 to 272.1
     - 407.9, 304.3, 245.7
   * - ``cfg_clk``
     - SS, TT, FF
     - 387.3 to 407.0, 287.3 to 302.7, 228.3 to 241.6
     - 396.0, 294.0, 234.0
   * - ``rx_clk``
     - SS, TT, FF
     - 142.9 to 173.8, 106.4 to 128.5, 86.1 to 103.1
     - 157.0, 116.9, 94.5

The model columns are the rising-edge clock tree arcs of the Liberty models,
and the mean arrivals come from the routed database with its SPEF, halfway
between early and late arrival. To use the port budgets as stated, you must
clock the top's registers that talk to a ``core_clk`` or ``cfg_clk`` port with
the block's mean arrival as latency, about 408 ps at SS after the block's
``core_clk`` pin. The receive lane budget counts in the same way from the
mean ``rx_clk`` register arrival, about 157 ps after the ``rx_clk`` pin at SS,
and the forwarded clock and its lanes must reach the pins matched. If you time the block through the
Liberty model with propagated clocks, the model adds its insertion delay
itself, and you then set the external delays at the block's pins as the
budget plus this latency (inputs) or minus it (outputs). In run
``full_pass_10_eco`` the core tree skew is 98.7 ps against 80 ps (register
arrivals 384.5 to 483.2 ps at SS) and is open, so these arrivals will change
with the next pass.

Timing models
~~~~~~~~~~~~~

Each corner has two Liberty views. ``elvan_d2d_<corner>.lib`` carries the
latest clock-to-output arrival of every output and is read with
``read_liberty -max``. ``elvan_d2d_<corner>_min.lib`` carries the earliest and
is read with ``read_liberty -min``. You must read both, because a top that
reads only the first sees each output's late arrival in its hold checks, up
to 37.6 ps optimistic at SS on the views of ``full_pass_4``.

The second view is needed because ``write_timing_model`` gives each output a
single arc, built from the latest arrival and from the driving cell without
the wire to the pin. ``make handoff`` therefore times the routed block at
each corner in a session of its own, and moves each clock-to-output table
onto the block's own late and early arrival and slew at the constraints'
10 fF load. The inputs' setup and hold arcs are written by the tool as they
are. Neither view carries on-chip variation, which ``write_timing_model``
leaves out by design, so the top must derate the block's arcs as it derates
its own cells.

``make handoff-model-timing`` compares every port's setup and hold slack in
a one-instance top through both views with the block's own at SS, TT and FF.
On the views of ``full_pass_10_eco`` all 2,827 checks of each corner agree within
the check's tolerance of 1 ps. At other loads the
output tables follow the tool's slope for the driving cell alone: with 20 fF
at SS on the views of ``full_pass_4``, setup on ``m_axi_wstrb[4]`` was
optimistic by 4.9 ps and hold pessimistic by 5.0 ps.
Keep the output loads near 10 fF, or time the block flat from its netlist
and SPEF where a port's margin is smaller than that.

The inputs ``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]`` are not
connected inside the block, because no register holds more than 16 writable
bits. The models leave them untimed.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer inside the block after two edges of its
clock, so the top can release a reset at any time. The path from each reset
pin is bounded to one period of its clock (909 ps for
``core_rst_n`` and ``rx_rst_n``, 1818 ps for ``cfg_rst_n``). No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - What you see at the ports
   * - ``core_rst_n``
     - Both AXI4 ports drop their transactions, since ``core_rst_n`` is also
       the ARESETn of the master on ``s_axi_`` and the slave on ``m_axi_``.
       The link goes down, the partner cleans up and both ends retrain.
       The error counters are cleared.
   * - ``cfg_rst_n``
     - Every register returns to its reset value and the AXI4-Lite master
       must be reset with it. The link keeps running and the counters keep
       their values. ``sb_link_up`` and ``sb_irq`` are registers of this
       domain and are 0 from the first ``cfg_clk`` edge after ``cfg_rst_n``
       is asserted until the third edge after its release.
   * - ``rx_rst_n``
     - The receiver loses alignment, enters recovery and realigns on the
       partner's TRAIN run. The partner replays, and no transfer is lost.

Scan
----

Scan is full, with 16 chains, each in one clock domain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[12:0]`` to ``scan_out[12:0]``
     - ``core_clk``
     - 1,330 to 1,331
   * - ``scan_in[14:13]`` to ``scan_out[14:13]``
     - ``rx_clk``
     - 832 to 833
   * - ``scan_in[15]`` to ``scan_out[15]``
     - ``cfg_clk``
     - 152

In mode ``func`` you must tie ``scan_en`` and ``test_mode`` to 0. In mode
``shift`` both are 1 and all three clock pins run at 200 MHz (5 ns). Every
clock gate is an ICG whose test enable is ``test_mode | scan_en``.

``scan_en`` and ``test_mode`` reach every scan flop and clock gate, and the
block was built with a budget of five core cycles on them, because they
switch only between shift and capture. The Liberty models carry no timing
exception, so wherever your top times these two ports as signals rather than
holding them by case analysis, you must apply the same multicycle: 5 cycles
for setup and 4 for hold, counted at the capturing clock (``-end``).

Every ``scan_out`` is driven by its own buffer.

Placement
---------

You can place a copy in ``R0``, ``MX``, ``MY`` or ``R180``. The lower-left corner
of every copy must lie on a multiple of 0.768 um in x and y, which is the
common period of the reserved tracks (0.256 um) and the pin tracks
(0.048 um).

TSV keep-out
~~~~~~~~~~~~

The southeast corner of the block, from x = 151.956 um and up to y = 34.29 um
in the block's own frame, holds no cell and no wiring on any layer, the power
grid included. It moves with the copy's orientation. The abstract obstructs
the whole block on every layer except the reserved M6 and M7 tracks, which
stay open across the whole outline, the keep-out included. To keep the TSV
field free of chip wiring as well, you must place a routing blockage on M6
and M7 over the keep-out of every copy in the top.

Reserved tracks
~~~~~~~~~~~~~~~

Every fourth M6 and M7 track is reserved for the chip's routing. The block
leaves these tracks free, and the abstract opens them between its
obstruction stripes (0.096 um wide, centred on the track). With the kit's M6
and M7 grid at 0.016 + 0.064k um, the reserved tracks and the pins lie at
these positions from the copy's lower-left corner:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Orientation
     - Reserved M6 (y)
     - Reserved M7 (x)
     - M4 pins (y)
     - M5 pins (x)
   * - ``R0``
     - 0.016 + 0.256k
     - 0.016 + 0.256k
     - 0.012 + 0.048k
     - 0.012 + 0.048k
   * - ``MY``
     - 0.016 + 0.256k
     - 0.016 + 0.256k
     - 0.012 + 0.048k
     - 0.004 + 0.048k
   * - ``MX``
     - 0.016 + 0.256k
     - 0.016 + 0.256k
     - 0.004 + 0.048k
     - 0.012 + 0.048k
   * - ``R180``
     - 0.016 + 0.256k
     - 0.016 + 0.256k
     - 0.004 + 0.048k
     - 0.004 + 0.048k

The reserved tracks of every copy therefore fall on the chip's own M6 and M7
grid in every orientation. The pins of a mirrored direction lie 0.008 um from
the kit's M4 and M5 tracks. Over those copies you must give the M4 and M5
tracks an origin of 0.004 um, or reach the pins with off-track access.

``make handoff-copies`` places four copies of the abstract in these
orientations and checks the table. It passes on the views of run
``full_pass_10_eco``.

Power
-----

The block has M1 and M2 follow-pin rails, M5 straps, and an M8 and M9 mesh.
Its supply pins are the M9 straps in the abstract, 2.0 um wide, alternating
``VDD`` and ``VSS`` every 3.0 um (6.0 um apart for each net). Over the
keep-out there are none. You must connect the top's supply to every M9 strap
of both nets.

The block's drop analysis assumes a supply bump every 50 um on each net, the
two nets offset by half a pitch, each fed onto the nearest M9 strap of its net
(13 points on ``VDD`` and 11 on ``VSS``). Bumps over the TSV keep-out are left
out. If your bumps are sparser, the drop inside the block grows.

.. list-table::
   :header-rows: 1

   * - Figure (run ``full_pass_10_eco``)
     - Value
     - Status
   * - Power, bench workload at TT
     - 91.7 mW, 60.7 mW of it in the macros
     - estimate, typical-only SRAM models with 3 mW a macro added
   * - Static drop on ``VDD``
     - 16.1 mV (2.30%)
     - passes 3% of 0.7 V
   * - Static drop on ``VSS``
     - 19.8 mV (2.83%)
     - passes 3% of 0.7 V, over the project's goal of 19 mV (open)

The drop limit of 3% is the block's share, and the top's own drop adds to
it. The worst points lie at the reorder window's register-file banks.

Registers
---------

The registers are described in the Elvan-D2D interface description. The
settings that you can write, and their reset values, are:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Register
     - Reset
     - Range
     - Use
   * - ``CTRL.link_enable``
     - 1
     - 0, 1
     - 0 takes the link down and keeps it down
   * - ``IRQ_ENABLE``
     - 0
     - bits 4:0
     - enables of the ``IRQ_STATUS`` bits onto ``sb_irq``
   * - ``REPLAY_TIMEOUT``
     - 1024
     - 496 to 4095, or 0 (4096)
     - core cycles without ACK progress before a timer replay
   * - ``RETRY_LIMIT``
     - 4
     - 3 to 15
     - consecutive timer expiries that take the link down
   * - ``LANE_ERROR_THRESHOLD``
     - 64
     - 0 (off) to 65535
     - attributed errors on one lane that start a restripe
   * - ``RECOVERY_TIMEOUT``
     - 4096
     - 0 (65,536) or 1024 and above
     - core cycles before a recovery fails

A replay can hold 256 flits back to back, and replayed flits carry the
fields of their first transmission, so no new ACK crosses during it. An ACK
round trip through the partner takes up to 240 core cycles. A
``REPLAY_TIMEOUT`` below 256 + 240 = 496 cycles can therefore expire during a
correct replay, so 496 is the smallest safe setting. A ``RETRY_LIMIT`` below 3
takes the link down before recovery can restripe a lane that fails every copy
of a flit. A recovery with a restripe takes two round trips through the
partner (up to 480 cycles), the partner's TRAIN run (64 flits) and the marker
sequence, about 550 cycles in all, so a ``RECOVERY_TIMEOUT`` below 1024 leaves
too little margin for a good recovery.

Timing status
-------------

The block is not signed off. In run ``full_pass_10_eco`` the worst setup
slack is +13.9 ps at SS and the worst hold slack +4.3 ps at FF. The receive clock and
the AXI4-Lite clock meet their periods. The block's timing rests on typical
SRAM views with a 10% derate, so every figure here is an estimate.
