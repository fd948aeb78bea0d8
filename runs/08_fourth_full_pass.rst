Fourth full pass: W register slice, fixed outline, grid from the solver, ECO stage
===================================================================================

Run ``full_pass_4`` took the RTL with the W register slice (commit ``5e7d93f``)
from an empty build folder to GDS with the flow files of commit ``16b96be``
(placement and tree on 7 threads, detailed routing alone on 14), and ``make
signoff SIGNOFF_ARGS=--record`` ran the whole ``signoff`` command and the
project's own checks on it. The final stage carries the change of commit
``155c80c``, which takes off eight floating M5 supply straps. Setup, routing,
DRC, LVS and the IR check pass for the first time; hold at FF, clock pin slew,
data slew, the IR goal, core clock skew, the trunk rule and the Liberty models'
output hold stay open.

W register slice
----------------

The setup class of ``full_pass_3`` ran from ``m_axi_wready`` through the W
queue's bypass and the WLAST count into the enables of the W queue's entry
clock gates, whose clock pins sit about 180 ps ahead of the mean register
arrival that the port budget counts from (-39.3 ps, 55 endpoints), with nine
more endpoints from the burst table into the queue's entry data. A two-place
register slice now stands between the W queue and the ``m_axi_w`` port, and
the burst count, the four-burst address limit and the cleanup beats use
registered terms only (design review row 19). The W credit loop becomes 25 to
43 cycles, and the bench measures 42. Sign-off's design, bench, coverage and
mutant checks pass on it.

In this pass ``m_axi_wready`` reaches only flops: at global route (after
repair, slow corner, global-route parasitics) its worst path ends at
``u_master_port.m_axi_wdata[42]`` with +44.0 ps, and the worst path into a W
queue clock-gate enable (``g_entry[7]``) starts at ``u_master_port.forward``
with +40.1 ps. Before repair at the tree a W queue enable was still the worst
endpoint (-43.8 ps at ``g_entry[41]``), which setup repair at the tree closed.

Power grid
----------

The drop of ``full_pass_3`` was broken down along the path of largest current
on the solver's own network (node voltages within 1.6 mV of the solver's):

==========================  ======  =======  ====  =======  ====  =======  =====  =====
mV                          M9 and  M8-M9    M8    M5-M8    M5    M4 pins  rails  total
                            bump    vias           stacks         and vias
==========================  ======  =======  ====  =======  ====  =======  =====  =====
VDD, ``u_window.u_bank3``   18.6    4.4      43.4  28.8     0     2.6      0      97.8
VSS, ``u_window.u_bank1``   50.7    1.3      31.3  25.2     0     1.8      0      110.2
VDD, median cell            9.9     2.1      4.4   10.6     4.0   0.3      0.75   32.1
VSS, median cell            23.2    0.3      3.6   5.7      0.9   0.2      0.2    34.0
==========================  ======  =======  ====  =======  ====  =======  =====  =====

The grid script had estimated under 6 mV because it took M8 and M9 as free
(the platform gives them no resistance, the solver 0.401 ohm a square), left
out the spread from each bump, a single feed point, and took the macros at the
logic's 2.5 W/mm2 where a register-file bank draws 9.1 mW on 281 um2. Three
grids were rebuilt on a copy of the routed ``full_pass_3`` database and judged
by ``signoff run --only ir,grid``:

=====  ==========  ==========  ===================================
Grid   VDD worst   VSS worst   note
=====  ==========  ==========  ===================================
A      97.6 mV     110 mV      sign-off of ``full_pass_3``
C      13.1 mV     14.0 mV     breaks M8.S.8 and M9.S.8
E      16.2 mV     19.8 mV     kit deck clean on M5 to M9, committed
E2     15.2 mV     18.6 mV     not in the pass
=====  ==========  ==========  ===================================

Grid A had M8 straps 0.512 um wide every 6.656 um and M9 straps 1.024 um wide
every 26.6 um. C had M8 and M9 straps 0.9 um wide and 0.124 um apart and M5
over the macros every 0.256 um. E has M8 straps 1.536 um wide every 2.56 um and
M9 straps 1.8 um wide every 2.816 um, with 1 um gaps. E2 is E with M8 at
1.56 um and M9 at 2.0 um every 3.0 um.

Design C was the solver's best, but the kit's deck wants 1 um between any two
M8 or M9 edges longer than 1 um, which caps the mesh at two thirds of each
layer. Design E, committed, passes the sign-off bar of 3% of 0.7 V (21 mV) on
the copy, and misses the project's goal of 19 mV on VSS by 0.8 mV; the worst
VSS point lies at a register-file bank between two VSS bumps. The grid script
estimates the drop with the same breakdown and gives 17.1 mV at the macro and
7.5 mV at the median cell (solver 16.2 and 19.8 mV at the macros, 5.7 and
8.4 mV at the median cell). Bumps over the TSV keep-out are now left out of
the supply points instead of being moved onto a strap up to 36 um away.

In ``full_pass_4`` itself the solver measured 16.9 mV (2.42%) on VDD at
``u_window.u_bank3.u_ram`` and 20.7 mV (2.95%) on VSS at
``u_window.u_bank2.u_ram``: the ir check passes, and the goal of 19 mV misses
by 1.7 mV. The final report first stopped with PSM-0069 on VDD, on eight M5
straps of the window macros' grids that cross no macro pin and had lost their
only stacks near reserved tracks::

  [WARNING PSM-0038] Unconnected shape on net VDD at (36.692um, 52.224um) - (36.812um, 86.672um), layer: M5.
  [ERROR PSM-0069] Check connectivity failed on VDD.

The final stage now takes such straps off before it writes the final
database.

Clock tree
----------

Per-pin arrivals of ``full_pass_3``, estimated with the M5 wire model and
extracted, showed the upper trunks about 17 ps faster than estimated (they
route on M6 and M7) and the W queue branches slower (leaf wires detouring in
the densest rows, up to 150 um long). No single wire resistance fits both, so
the M5 model stays, and the tree step now splits clock wires longer than 50 um
(``repair_clock_nets -max_wire_length 50``, SLVT kept out). On a copy of the
``full_pass_3`` placement that gave setup -9.7 ps against -23.8 ps at the tree
and an estimated skew of 76.7 ps against 63.9 ps.

In ``full_pass_4`` the tree step gave these figures at the slow corner
(estimate):

===============================  =================  =================
Tree step                        ``full_pass_3``    ``full_pass_4``
===============================  =================  =================
core skew before balancing       83.6 ps            158.3 ps
core skew after balancing        63.9 ps            86.3 ps
receive and AXI4-Lite skew       29.3 and 7.0 ps    32.9 and 5.8 ps
``cfg_clk`` offset               -4.1 ps            -6.2 ps
balance buffers                  833                185
hold endpoints, delay cells      4,898, +2.7%       4,198, 1,845 (+2.2%)
setup before and after repair    -184.8 / -21.1 ps  -43.8 / +0.7 ps
===============================  =================  =================

Extracted, the core skew came to 121.4 ps (113.6 in ``full_pass_3``), and
41 W queue pins missed the clock slew limit at TT (102.9 ps, against 15 pins
at 112.1 ps). The wire limit shortened the worst leaf wires but did not take
the W queue's overlapping entry trees apart, which needs a placement change:
each entry's 145 flops grouped, or the queue spread into the empty rows below
it.

Trunk layers
------------

The rules report of ``full_pass_3`` found 3,797 trunk runs longer than
0.54 um on M2 to M5. Both routers contribute: 141 trunk nets already had
lower-layer guides away from their pins after global routing, and 48% of the
over-limit wire lay outside every guide of its net. Three methods were tried
on copies of the ``full_pass_3`` database:

======  ===================================  ===========================
Method  Trunk wire below M6                  Result
======  ===================================  ===========================
1       10,100 um, 3,797 runs                ``full_pass_3``, in the flow
2       7,669 um after iteration 0           not enough
3       window: 1,299 to 367 um, 498 to      crash, or DRT-0218 at the
        152 runs, longest 28.6 to 3.9 um     second ``detailed_route``
======  ===================================  ===========================

Method 1 is the global router's clock layers (M6 and M7). Method 2 lifts the
trunk guides to M6 and M7, keeps a stack at each pin, and routes the trunks
alone. Method 3 routes the trunks first and alone, with M2 to M5 blocked
outside their pin gcells, and then holds them as special wires while the
other nets route; it was tried on a window of 192 trunk nets.

The third method cuts the trunk wire below M6 by 72% in its window, but
OpenROAD 26Q2 crashes with signal 11 in ``io::Writer::updateDbAccessPoints``
after the trunk route unless it runs with ``-no_pin_access``, and a second
``detailed_route`` in the same session stops with ``[ERROR DRT-0218] Guide is
not connected to design``. In a new session that reads the held database the
main route runs (iteration 0 on the window), but the release of the held
trunks into regular wires was never reached in a written database. The method
is therefore not in the flow, and the rules report stays open. In
``full_pass_4`` the report counts 4,237 runs (longest 48.5 um on M5), with no
wiring on a reserved track and no padding violation.

ECO stage
---------

``make eco`` runs ``flow/eco.tcl`` between route and final. The draft's
reroute of 2.7 million violations was not a reroute of every net: track
assignment over all nets is normal, and in its first three iterations the
router keeps every net with wires. The incremental global route does take the
wires off every net of a resized cell, threshold swaps included, so the stage
takes wires off itself, only where a pin moved, changed shape or changed
connection, and routes those nets from a plain global route. DRT-1231 is
raised when none of a pin's access points lies inside a router worker's box;
the stage then takes that net's wires off too and routes again. On a copy of
``full_pass_3`` the repair gave setup -31.4 to +0.2 ps at SS and hold -3.9 to
+5.0 ps at FF with 137 delay cells and 60 buffers (404 nets to reroute, timed
on the old parasitics); its detailed route was not finished there.

In ``full_pass_4`` the stage ran alone on 14 threads. Its repair worked::

  eco: before fast: setup WNS 164.9 TNS 0.0, hold WNS -8.3 TNS -53.4, 7 slew, 0 capacitance, 0 fanout violations
  eco: repaired fast: setup WNS 164.9 TNS 0.0, hold WNS 5.0 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations
  eco: cells added HB 183 BUF 21, 0 resized, 0 removed, 204 moved or changed in shape
  eco: 407 nets lose their wires, 0 of them trunk nets

but its detailed route again blew up in the W queue rows::

      Completing 20% with 0 violations.
      Completing 30% with 1262636 violations.

with 19.7 GB in use, and it was stopped. The cause is not found, so ``final``
follows ``route`` unless ``ECO=1``. The stage's global route runs without the
project's layer adjustments and clock layers and hands the router 900,785
guides, about as many as the whole block's route. A rerun on a copy with the
adjustments and clock layers of the route stage set before that global route
gave the same 900,785 guides and exactly the same 1,262,636 violations at 30%
of the first iteration, so that is not the cause. A hold repair by swapping the 24
launching flops of the failing links to RVT (same footprint, no rerouting)
was tried next; it cannot run, because the flow loads only the LVT and SLVT
libraries (``STA-0354 cell 'SDFHx1_ASAP7_75t_R' not found``).

Figures of the pass
-------------------

=====================================  ================  ================
Figure                                 ``full_pass_3``   ``full_pass_4``
=====================================  ================  ================
cells after placement, utilization     59,646, 52.0%     61,046, 52.8%
core setup after repair at the tree    -21.1 ps          +0.7 ps
global route: overflow, wirelength     0, 791,111 um     0, 802,682 um
global route: setup, hold buffers      -20.3 ps, 19      +2.2 ps, 437
detailed route: violations, time       10 (4 iter.),     0 (10 iter.),
                                       89 min            96 min
routed cells                           69,614            69,915
setup at SS (sign-off)                 -39.3 ps          +19.8 ps
hold at FF (sign-off)                  -3.9 ps           -8.3 ps (26)
clock pin slew at TT                   112.1 ps (15)     102.9 ps (41)
data slew over 0.32 ns at SS           62 pins           21 pins
core clock skew, extracted             113.6 ps          121.4 ps
IR drop VDD / VSS                      97.6 / 110 mV     16.9 / 20.7 mV
routing violations, LVS shorts         8, 2              0, 0
trunk runs off M6 and M7               3,797             4,237
power, workload at TT                  85.5 mW           85.7 mW
utilization routed, SLVT share         58.2%, 0.57%      58.5%, 0.43%
=====================================  ================  ================

Not done or not checked
-----------------------

- The ECO stage's detailed route, and so the last hold misses; the RVT swap.
- The trunk-first route as a flow stage.
- Grouping the W queue entries or spreading the queue into the empty rows
  north of the keep-out; a placement change was not tried in this pass.
- The grid E2 with 2.0 um M9 straps (18.6 mV on a copy), which needs a new
  floorplan and so a new pass.
- The Liberty models' output hold mismatch, which is not traced to an arc.
- Only the default mutant draw passes; a second draw catches 24 of 30.
- The deck ran on 62 of the die's 308 windows; other windows were not drawn.
