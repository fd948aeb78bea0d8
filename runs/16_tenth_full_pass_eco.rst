ECO stages of the tenth full pass: port budgets on extracted wires, rail-end drivers
===================================================================================

Run ``full_pass_10_eco`` reruns the ECO stage, the threshold-voltage stage and
the final stage of commit ``2484781`` on the routed database of
``full_pass_10`` (``5_3_fillcell.odb``, RTL ``4f15cb1``, flow ``4aad68c``).
Every stage up to detailed routing kept its result, because its inputs were
unchanged by content. The sign-off of ``full_pass_10`` failed on two items,
and this run addresses both.

Setup at SS
-----------

Sign-off read -2.2 ps at SS on ``m_axi_arready`` into an AR queue clock gate
copy, where the ECO stage's own reading had been +11.0 ps. Sign-off times
every port budget from the mean clock arrival of the routed block, through a
reference register that it chooses on the extracted wires. The ECO stage
loaded the SDC written before routing, whose input and output delays kept the
reference register that the tree stage had chosen on placement estimates.

Both ECO stages now source the constraints again after the SPEF is read. The
ECO stage's log shows the new reference registers and the path at 0.0 ps
before repair, which repair then took to +13.9 ps with 9 cells resized::

  eco: port budget reference core_clk at u_master_port.u_w_queue.g_entry[5].value[103]$_DFF_P_/CLK
  eco: before slow: setup WNS 0.0 TNS 0.0, hold WNS 17.4 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (4.9 min)
  eco: repaired slow: setup WNS 13.9 TNS 0.0, hold WNS 18.6 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (6.8 min)

Static drop on VSS
------------------

Sign-off read 21.9 mV (3.13%) on VSS at ``clkbuf_leaf_4_core_clk``, which
drives the clock pins of ``u_window.u_bank2``. Its voltage map shows the cause.
The rail at y 51.84 um in the channel between ``u_window.u_bank1`` and
``u_window.u_bank2`` runs 3.0 um past the last M5 strap (x 66.19 um) to the
row end beside the macro's halo. Two strong drivers stood at that end, the
leaf buffer (BUFx8, 34.9 uW) and ``place8840`` (BUFx10 on a net of 107 loads,
17.3 uW). Their current crossed the M1 and M2 rails to the strap, and the
drop rose along the rail from 18.2 mV at the strap to 21.9 mV at the end. The
M5 strap pitch of 4.1 um keeps every other cell within about 2 um of a strap.

The ECO stage now moves the cells named in ``ECO_STRAP_CELLS`` onto their
nearest VSS strap before repair, and legalization places them with the
repaired cells::

  eco: clkbuf_leaf_4_core_clk moved by -2.55 um onto the VSS strap at x 66.192 um
  eco: place8840 moved by -2.50 um onto the VSS strap at x 66.192 um

Legalization put them 0.9 um right of the strap on the rail at y 50.22 um and
0.5 um left of it on the rail at y 51.30 um. Before the run, a drop analysis
of ``full_pass_10``'s final database with sign-off's feed points and
instance powers (a scratch script, not committed) read the same 21.9 mV as
sign-off, and 19.8 mV at the macro's pin with the two cells on the strap.

ECO and routing
---------------

The stage added 94 hold buffers and 10 buffers, resized 9 cells and moved 106
cells, and 210 nets lost their wires, one of them the trunk net into the
moved leaf buffer. The reroute reached 0 violations in its first attempt
(549, 16, 10 and 0 after its iterations) and kept the trunk rule on all
3,944 trunk nets. The stage took 91.4 minutes::

  eco: 0 routing violations left, no nets open
  eco: after slow: setup WNS 13.7 TNS 0.0, hold WNS 18.5 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (91.3 min)
  eco: after fast: setup WNS 217.4 TNS 0.0, hold WNS 4.4 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (91.3 min)

The threshold-voltage stage found no hold miss below its margin and swapped
no cell. These are the stages' own readings.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on the final database from 11:03
to 12:04 and ended::

  SIGNOFF OPEN elvan_d2d (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        42 of 42 items passed, 721 s
  PASS  ir           2 of 2 items passed, 1702 s
  PASS  clocks       22 of 22 items passed, 3110 s
  OPEN  goals        3 of 4 items passed, 0 s
        fail ir_drop_mv: 19.831 (at most 19) [open: ...]

=========================================  ====================  ======================
Figure                                     ``full_pass_10``      ``full_pass_10_eco``
=========================================  ====================  ======================
setup, func, SS / TT / FF                  -2.2 / +135.1 /       +13.9 / +156.6 /
                                           +212.1 ps             +216.6 ps
hold, func, SS / TT / FF                   +18.5 / +9.8 /        +18.5 / +9.8 /
                                           +4.4 ps               +4.3 ps
static drop VDD                            16.1 mV (2.30%)       16.1 mV (2.30%)
static drop VSS                            21.9 mV (3.13%),      19.8 mV (2.83%)
                                           fails
port skew, func, SS, core_clk              28.5 ps               28.4 ps
clock pin slew, TT                         44.9 ps               44.9 ps
data slew, SS / TT / FF                    0.2575 / 0.2587 /     0.2575 / 0.2587 /
                                           0.2667 ns             0.2667 ns
power, workload at TT                      91.68 mW              91.68 mW
signal wire                                649,039 um            649,052 um
=========================================  ====================  ======================

The setup path at SS is now ``u_link.state[1]`` into
``u_arbiter.slot_payload[8]``, and the worst VSS point is the pin of
``u_window.u_bank2.u_ram`` (19.8 mV). The record was renewed from this run
(2,132 excepted endpoints, setup slack +13.9 ps, hold slack +4.3 ps).

The own checks ran beside it::

  clock_skew: FAIL core_clk skew: 98.7 ps over every sequential sink (limit 80.0 ps, skew = max - min arrival)
  clock_skew: PASS rx_clk skew: 20.7 ps over every sequential sink (limit 80.0 ps, skew = max - min arrival)
  clock_skew: PASS cfg_clk skew: 9.9 ps over every sequential sink (limit 80.0 ps, skew = max - min arrival)
  clock_skew: PASS cfg_clk offset: -12.6 ps, mean cfg_clk arrival less mean core_clk arrival (limit +-80.0 ps)
  utilization: PASS utilization: 62.43% (limit 80%)
  slvt_share: PASS SLVT share: 0.31% of 74155 standard-cell instances (limit 32%)
  rules_report: FAIL trunk wire runs off M6 and M7: 5796 (limit 0; ...)
  scan_sim: PASS 16 chains

The four-state check passed, and every bad case of the own checks failed as
it must. The rules report's excerpt is in
``runs/rules_report_full_pass_10_eco.txt``.

The goal of 19 mV and the macro power
-------------------------------------

Sign-off adds the 3 mW of ``[power] macro_mw`` to each macro's Liberty power,
and the kit's Liberty views already draw 3.1 mW (replay bank) and 6.1 mW
(register-file bank) on the workload, so the banks draw 6.1 and 9.1 mW where
the requirements assume 3 mW a macro. The same scratch analysis with 3 mW a
macro read 15.8 mV on VSS for ``full_pass_10`` and 12.6 mV with the two cells
moved. The goal is judged as sign-off states it and stays open at 19.8 mV.

Not done or not checked
-----------------------

- The goal of 19 mV (19.8 mV), core clock skew (98.7 ps) and the trunk runs
  off M6 and M7 (5,796) stay open.
- The move is named by cell, from the voltage map of ``full_pass_10``. On
  that database 167 buffers of x8 and stronger stood more than 1 um past the
  last M5 strap of one rail at a row end, 63 of them drawing over 5 uW. They
  were not moved. Apart from the register-file banks' pins, no point
  reads over 19.1 mV on VSS in this run's sign-off.
- The scratch drop analysis is not a project check and is not committed.
