Ninth full pass: leaf splits and port register alignment at the tree
=====================================================================

Run ``full_pass_9`` takes the RTL of commit ``be14793`` from an empty build
folder through routing, the ECO stage and the threshold-voltage stage to GDS
and sign-off, with the tree stage of commit ``4aad68c``. Every other stage is
unchanged since ``full_pass_8``: placement and tree on 7 threads, detailed
routing and the ECO stage alone on 14.

Why the tree stage changed
--------------------------

A ``make signoff`` of commit ``d2cb2d9`` from a clean checkout, which is the
flow of ``full_pass_8``, failed four items that ``signoff/pending`` does not
list::

  elvan_d2d:clocks:port_skew/func/SS/core_clk: 0.059217 ns (at most 0.04545), u_master_port.u_ar_queue.write_select[1]$_DFF_P_/CLK at 0.3532, mean 0.4124; 127 of 2352 port registers over
  elvan_d2d:clocks:slew/func/TT: 67.762 ps (at most 60), u_master_port.u_w_queue.read_select[12]$_DFF_P_/CLK; 4 of 19115 pins over
  elvan_d2d:clocks:slew/shift/TT: 67.762 ps (at most 60), u_master_port.u_w_queue.read_select[12]$_DFF_P_/CLK; 4 of 19115 pins over
  elvan_d2d:record:excepted_endpoints: 2132, recorded as 2024 (within 0.02)

The tree stage's own estimate (M5 wires, slow corner) showed both clock
faults already: the master port's AR queue registers 68 ps before
``core_clk``'s mean of 429.5 ps, with 135 port registers more than 45.45 ps
from it, and the W queue leaf that holds ``read_select[12]`` at 54.2 ps of
pin slew, next to 14 other leaves above 42 ps. Branch balancing delays whole
branches up to the latest register in steps of a buffer, so a branch can stay
one or two steps early, and nothing held port registers to the mean. Leaf
wires are routed on M2 and M3, where the slew came out 25% above the M5
estimate.

The tree stage now splits every buffered leaf with a register pin above
42 ps at the slow corner into two halves along its longer side, the second on
a copy of its buffer (13 of 15 such nets; the other two are the window SRAMs'
read clocks on a BUFx16f). After balancing, the port registers (those that a
port reaches through logic alone, or that reach a port) that end more than
20 ps before their clock's mean move onto a chain of buffers from their own
leaf, one buffer for each 27 ps they are early. The tree stage's log::

  leaves: 15 clock nets with a register pin over 42 ps, 13 split
  balance: core_clk after 200 buffers, arrival 379.7 to 458.6 ps, skew 78.9 ps
  ports: core_clk 3913 port registers from -48.0 to +14.5 ps of the mean 433.9 ps
  ports: core_clk mean 433.9 ps, 149 port registers more than 20 ps early, 18 nets delayed
  ports: core_clk 3913 port registers from -20.1 to +14.2 ps of the mean 434.1 ps
  ports: core_clk mean 434.1 ps, 2 port registers more than 20 ps early, 1 nets delayed
  leaves: 3 clock nets with a register pin over 42 ps, 1 split

The stage's port register set (3,913 on ``core_clk``) is wider than
sign-off's 2,352, since it follows every input and output port through
logic without timing the paths.

The excepted endpoints
----------------------

The record's 2,024 excepted endpoints come from ``full_pass_6`` (RTL
``eae01db``). A walk of the synthesized netlists from the deskew FIFO words
to register inputs finds 633 inputs on ``eae01db`` and 660 on ``be14793``;
the 27 new ones are the D pins of ``u_destriper.held[0..8]`` and
``u_destriper.step_last[0..8][1:0]``, the lane search registers that
``be14793`` added, whose inputs follow the FIFO words. The FIFO words' bound
(``set_max_delay`` with ``set_false_path -hold``, in both modes) covers
them, which gives 4 x 27 = 108, as the record found. That reading of the
count (two exceptions, two modes) is an inference from the figures, not from
sign-off's report. The record is renewed with ``--record`` by this pass.

Figures of the pass so far
--------------------------

Detailed routing reached 0 violations after seven iterations in 189 minutes
(the first three took about 43, 55 and 48 minutes), with 656,151 um of wire.
The ECO stage's log on the routed database::

  eco: before slow: setup WNS -19.2 TNS -157.1, hold WNS 8.3 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (3.1 min)
  eco: before fast: setup WNS 172.9 TNS 0.0, hold WNS -5.3 TNS -16.3, 0 slew, 0 capacitance, 0 fanout violations (3.1 min)
  eco: repaired slow: setup WNS 10.2 TNS 0.0, hold WNS 10.5 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (5.1 min)
  eco: repaired fast: setup WNS 180.1 TNS 0.0, hold WNS 5.0 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (5.1 min)
  eco: cells added HB 179 BUF 15, 41 resized, 0 removed, 196 moved or changed in shape
  eco: DRT-1231 on u_master_port.beats_passed\[7\]$_DFF_P_/SE, wires of net10481 taken off
  eco: detailed route, attempt 2 of 5 (16.1 min)

Before the ECO stage, the routed database (``5_3_fillcell.odb``) was read
once more in a scratch OpenROAD session: extracted with the kit's rules,
the SPEF read into the slow and the fast corner, clocks propagated, and the
same port register set as the tree stage. This is the project's own reading,
not sign-off's, and it has no typical corner:

=========================================  ====================
Figure (routed, extracted, before ECO)     ``full_pass_9``
=========================================  ====================
core_clk mean register arrival, SS         420.0 ps
core_clk port registers about the mean     -23.5 to +16.4 ps
core_clk register arrivals, SS             360.4 to 448.5 ps
worst register clock pin slew, SS          57.0 ps (a replay
                                           buffer ``pending_word``
                                           leaf)
register clock pins over 45 ps, SS         8
=========================================  ====================

So before the ECO stage no port register lies more than 45.45 ps from the
mean at SS, and no clock pin reaches 60 ps even at SS, whose slews exceed
the typical corner's. The ECO stage reroutes signal nets only.

=====================================  ====================  ====================
Figure                                 ``full_pass_8``       ``full_pass_9``
=====================================  ====================  ====================
synthesized cells                      61,658                61,658
place stage, worst setup               -2.9 ps               -2.9 ps
tree stage, core skew (estimate)       97.2 ps               84.8 ps
tree stage, port registers (estimate)  -68 to +19 ps         -20.7 to +14.3 ps
tree stage, worst register pin slew    57.1 ps               42 ps (slow)
global route: overflow, wirelength     0, 819,860 um         0, 819,740 um
global route: setup, hold              +0.48 ps, +4.4 ps     +0.53 ps, +5.0 ps
detailed route: violations, time       0 (7 iter.), 207 min  0 (7 iter.), 189 min
ECO stage repair                       170 HB, 9 BUF, 24     179 HB, 15 BUF, 41
                                       resized               resized
=====================================  ====================  ====================

Not done or not checked
-----------------------

- The ECO stage's reroute of its 399 changed nets stopped in its first
  attempt with ``DRT-1231`` on ``u_master_port.beats_passed[7]$_DFF_P_/SE``
  after 10 minutes, as in ``full_pass_8``, and its second attempt was running
  when this record was written. The threshold-voltage stage, the final
  database, the sign-off run with ``--record``, the own checks, the layout
  picture and the hand-off views of this pass do not exist yet, so whether
  the port skew, clock pin slew and record items pass at sign-off is not
  known. The build folder keeps every finished stage, and ``make signoff
  SIGNOFF_ARGS=--record`` continues from the routed database.
- The scratch reading above has no typical corner and uses the project's
  port register set, which is wider than sign-off's.
