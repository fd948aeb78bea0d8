Checks of the hand-off views of full_pass_3
===========================================

Three new checks read the hand-off views that ``make handoff`` wrote from the
routed database of run ``full_pass_3`` (RTL ``8b330eb``, flow ``45a9824``).
They ran through ``make handoff-checks`` with the build and bad-case folders
pointed at a scratch folder, on 3 threads, one OpenROAD session at a time.
The abstract pins pass. The copies check and the model timing check fail on
these views, and each of the three fails its bad input as it must.

=====================================  ======  ============================================
Check                                  Result  Figures
=====================================  ======  ============================================
abstract pins (``handoff-pins``)       pass    1,442 pins (146 M4, 1,294 M5, VDD and VSS on
                                               17 M9 straps), size 217.080 x 136.080 um in
                                               the LEF, the database and the GDS
bad case                               fails   SIZE 0.4 um taller and one M5 pin moved a
                                               track: 2 size and 2 pin failures
top copies (``handoff-copies``)        fail    R0 passes; MY, MX and R180 put every reserved
                                               track off the kit grid and their pins on it
bad case                               fails   one M5 pin 0.004 um and one reserved M7 track
                                               0.032 um off the grid, both found in R0
model timing, SS / TT / FF             fail    every input optimistic, by up to 30.1 /
                                               21.8 / 23.2 ps on core_clk; 1,426 / 1,425 /
                                               1,427 of 2,827 port checks outside tolerance
bad case                               fails   tx_lane[0] clock-to-output 60 ps faster:
                                               its setup and hold found
=====================================  ======  ============================================

Abstract pins
-------------

``scripts/check_abstract_pins.py`` compares the pin names, layers and boxes
and the macro size of the abstract with the die and block terminals of the
database and with the pin shapes and labels of the GDS, to one database unit
(0.001 um)::

  abstract_pins: abstract SIZE 217.080 x 136.080 um, 1442 pins
  abstract_pins: GDS outline 217.080 x 136.080 um, 1457 pin shapes, 1442 labels
  abstract_pins: PASS 1442 pins and the size agree with the database and the GDS

Four copies in a top
--------------------

``scripts/check_top_copies.tcl`` builds a top by odb from the abstract, lays
the kit's tracks over it and places copies in ``R0``, ``MY``, ``MX`` and ``R180``
at lower-left corners on the 0.768 um grid. It reads the reserved tracks from
the openings between the abstract's M6 and M7 obstructions, and the pins from
the placed instance terminals::

  top_copies: FAIL MY copy has 848 of 848 reserved M7 tracks off the kit grid, first at x = 455.912 um, 0.024 um past a kit track
  top_copies: FAIL MX copy has 532 of 532 reserved M6 tracks off the kit grid, first at y = 294.272 um, 0.048 um past a kit track
  top_copies: FAIL MY copy has 1294 of 1294 M5 pins not at 0.004 + 0.048k um, first m_axi_araddr[0] at x = 290.124 um, 0.000 um past a kit track

The cause is the outline. The views of ``full_pass_3`` still have the die of
217.080 x 136.080 um, and 217.080 - 0.032 is not a whole number of 0.256 um
periods, so a mirrored copy's reserved tracks leave the kit's grid. The same
width puts the mirrored M5 pins on the kit's tracks, the reverse of what the
specification now states. The outline fixed since then (217.120 x 136.480 um)
is the fix, and the check is expected to pass on the views of the next full
pass. No abstract of that outline exists yet, so the mirrored cases have not
been seen to pass. The Liberty models of all three corners hold every one of
the 1,440 signal pins of the abstract.

Timing model against the block
------------------------------

``scripts/check_model_timing.tcl`` (``make handoff-model-timing``) runs two
sessions a corner. The first
reads the routed database with the hand-off SPEF and the functional
constraints, without input drivers as the models were written, and records
every port's setup and hold slack and the early and late arrival of the
register at which the constraints start each budget. The second links a top
that holds one instance of the abstract with the model, moves every port
budget by that register's arrival, and times the same ports. The model may
be more pessimistic than the block by up to that register's early-to-late
spread (53.8 ps for ``core_clk`` at SS), since the block takes clock
reconvergence credit that a model cannot carry. It may be optimistic by no
more than 1 ps.

::

  model_timing: core_clk budgets start at u_master_port.u_ar_queue.g_entry[0].value[28]$_DFF_P_/CLK, 302.578 to 356.360 ps
  model_timing: slow core_clk input setup, block minus model -30.1 ps (s_axi_wdata[53]) to 0.0 ps (scan_en)
  model_timing: slow core_clk output setup, block minus model 8.9 ps (scan_out[0]) to 30.8 ps (s_axi_rdata[78])
  model_timing: FAIL m_axi_wready setup: block -9.4 ps, model 12.8 ps, allowed -1.0 to 53.8 ps
  Error: check_model_timing.tcl, 272 model_timing: 1426 failures in 2827 compared checks

==========================  =====================  =====================  =====================
Block minus model (ps)      SS                     TT                     FF
==========================  =====================  =====================  =====================
core_clk inputs, setup      -30.1 to 0.0           -21.8 to 0.0           -23.2 to 0.0
core_clk inputs, hold       -26.2 to 0.0           -20.2 to 0.0           -16.3 to 0.0
cfg_clk inputs, setup       -25.3 to -18.2         -18.3 to -13.6         -14.4 to -10.8
rx_clk inputs, setup        -16.1 to -10.8         -11.3 to -8.1          -8.8 to -6.6
core_clk outputs, setup     8.9 to 30.8            0.6 to 23.0            -4.6 to 18.1
rx_clk outputs, setup       9.3 to 11.0            5.2 to 6.6             3.1 to 4.5
==========================  =====================  =====================  =====================

Every input is optimistic on the model, for setup and for hold, by about a
tenth of the capturing clock's latency at each corner. That matches the
spread between the 0.95 and 1.05 derates on the capturing clock path, so the
model's input constraints appear to leave out the on-chip variation of the
clock path. This diagnosis was not traced through a single arc. The outputs
agree, apart from the three AXI4-Lite ready outputs for hold (up to 30.8 ps
optimistic), ``sb_link_up`` (29.2 ps optimistic for setup, 51.8 ps pessimistic
for hold, at SS), and ``scan_out[0]`` and ``[6]`` at FF (up to 4.5 ps). The worst
case for the chip is ``m_axi_wready``, which the model shows with 12.8 ps of
setup slack where the block has -9.4 ps. The models come from
``scripts/handoff_model.tcl``, which was not changed here. Until they are
written again, the integration notes give the chip these figures as margin.

The block side also found that ``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]``
drive nothing in the block, and the models leave them untimed.

What was not checked
--------------------

- The mirrored cases of the copies check have not passed on any abstract,
  since none of the fixed outline exists.
- The model check covers mode ``func`` only, and the block side drops the
  input drivers as the models do, so its block slacks differ from sign-off
  (``m_axi_wready`` -9.4 ps here against -39.3 ps with the ``BUFx4`` driver).
- The GDS is compared at its pin shapes and labels only, not at its
  full geometry.
- ``make handoff`` itself was not run again; the checks read the views it
  wrote for ``full_pass_3``.

Views of full_pass_4
--------------------

``make handoff`` and ``make handoff-checks`` then ran on the routed database
of run ``full_pass_4`` (RTL ``5e7d93f``, flow ``155c80c``), whose outline is the
fixed 217.120 x 136.480 um. The model check compares the block without its
OCV derates since commit ``127895f``, because ``write_timing_model`` ignores
``set_timing_derate`` by design.

=====================================  ======  ============================================
Check                                  Result  Figures
=====================================  ======  ============================================
abstract pins (``handoff-pins``)       pass    1,442 pins, size 217.120 x 136.480 um in the
                                               LEF, the database and the GDS
top copies (``handoff-copies``)        pass    reserved tracks of all four copies on the
                                               kit grid, pins where the specification says
model timing, SS / TT                  fail    inputs agree to 0.0 ps; output hold in the
                                               model optimistic by up to 11.0 / 9.3 ps on
                                               core_clk and 26.7 / 17.4 ps on cfg_clk;
                                               497 of 2,827 checks outside at SS
bad cases                              fail    each as it must
=====================================  ======  ============================================

The output hold mismatch is not traced to an arc, and it stays open in
``signoff/pending``.
