Tenth full pass: the wait limit at a drop, with the tree stage of 4aad68c
=========================================================================

Run ``full_pass_10`` takes the RTL of commit ``4f15cb1`` from an empty build
folder through routing, the ECO stage and the threshold-voltage stage to GDS
and sign-off, with the tree stage of commit ``4aad68c`` (leaf splits and port
register alignment, first run in ``full_pass_9``). Every other stage is
unchanged: placement and tree on 7 threads, detailed routing and the ECO
stage alone on 14. The layout carries both changes, so the block is laid out
once for them.

Why the RTL changed
-------------------

At ``DESKEW_DEPTH`` 12 the wait limit (``DESKEW_DEPTH`` - 3 = 9 words) lies
16 - 7 = 9 words after a late lane's word, exactly where the early lanes'
next word with count 15 is. When the lane clock, up to 500 ppm fast, brings
two words in one cycle, the early lanes step from the word 7 after the late
lanes' word to the word 9 after it, and the drop of the late lanes is judged
in the cycle in which their synchronized fill reaches the wait limit. The
wait overflow then acted beside the drop. With every lane shown it raised a
train error. Otherwise it made every lane discard its head word while the
lanes that had just shown the next block's word stayed counted as shown,
which ruled out any later drop and ended in a train error as well.

In ``4f15cb1`` a lane that drops its word does not count towards the wait
limit. The dropping lane steps off its word anyway, so the limit still acts
for every lane that keeps its word. The new bench run ``skew_search_spread``
(commit ``41dd1e5``) times core resets so that the gained word falls around
the drop, with the lanes at several delays up to the tolerance apart. On the
destriper before the mend, kept as ``tests/cases/drop_at_wait_limit/``, it
misses 34 of 100 searches at depth 12, all on a train error, and none at
depths 7 to 11::

  skew_search_spread: round 15 missed, reset released at cycle 1662: lanes skewed by 7 0 2 1 0 1 7 1 0 words, core reset of 2 cycles released 15 cycles after the early lanes' word with count 15, lane clock edge 7.0 ps after the core clock edge. Cycles after the release: sb_irq 26, STATUS bit 8 read 28, link up 68 (of 400). Then IRQ_STATUS 0x0a, STATUS 0x8086
  BENCH FAIL 180347.872 ns: 34 of 100 timed searches with spread skews missed, 34 of them on a train error

On ``4f15cb1`` the three lane search runs pass at every depth from 7 to 12
(``make bench-depths``, 18 passed). A scratch copy of the bench with random
spreads (both ends of the tolerance present) and edges 3 to 14 ps after the
core clock's missed 4 of 480 trainings at depth 12 on the old destriper and
none of 2,400 at depth 12, 480 at each depth from 7 to 11, and 240 each at
+100, +250 and +480 ppm on the new one, nor of 960 untimed trainings each at
depths 9 and 12 with the lane clock at -500, -250 and 0 ppm. That copy is
not committed.

The sign-off groups lock, design, bench, coverage and mutants pass on
``41dd1e5`` with the figures of ``ae6ba98``: coverage 99.86% of lines and
99.85% of branches, mutants 29 of 30 and 20 of 20 on the default draw (the
same survivor, lane 8 inverted in the unshown mask) and 27 of 30 and 20 of
20 with ``--seed 2``.

Figures of the pass so far
--------------------------

Synthesis gave 61,741 cells (61,658 in ``full_pass_9``). Synthesis,
floorplan and placement took 35 minutes, and the place stage ended with
40.1 ps of setup to spare (``full_pass_9``: -2.9 ps), the worst path from
the arbiter's sequence register into the link controller. The tree stage's
log::

  leaves: 16 clock nets with a register pin over 42 ps, 15 split
  balance: core_clk after 355 buffers, arrival 376.3 to 455.1 ps, skew 78.8 ps
  ports: core_clk 3915 port registers from -41.8 to +18.9 ps of the mean 434.0 ps
  ports: core_clk mean 434.0 ps, 231 port registers more than 20 ps early, 25 nets delayed
  ports: core_clk 3915 port registers from -17.7 to +22.3 ps of the mean 434.5 ps
  leaves: 4 clock nets with a register pin over 42 ps, 1 split

The repair at the tree left setup at -3.8 ps and hold at +1.0 ps, and global
routing, with its repair, ended with no overflow, 813,046 um of wire, setup
+0.67 ps and hold +5.0 ps. Synthesis to the end of global routing took 72
minutes. Detailed routing reached 0 violations after nine iterations in
189 minutes (38,444 violations after the first, then 4,035, 2,341, 61, 8, 5,
4, 4 and 0), with 648,746 um of wire. The ECO stage's log on the routed
database::

  eco: before slow: setup WNS 11.0 TNS 0.0, hold WNS 17.4 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (5.2 min)
  eco: before fast: setup WNS 218.0 TNS 0.0, hold WNS -1.4 TNS -2.1, 0 slew, 0 capacitance, 0 fanout violations (5.2 min)
  eco: repaired slow: setup WNS 11.0 TNS 0.0, hold WNS 18.6 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (6.8 min)
  eco: repaired fast: setup WNS 218.0 TNS 0.0, hold WNS 5.0 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (6.9 min)
  eco: cells added HB 95 BUF 10, 0 resized, 0 removed, 105 moved or changed in shape
  eco: 208 nets lose their wires, 0 of them trunk nets (7.2 min)

Its reroute of the 208 nets reached 0 violations in its first attempt,
without ``DRT-1231`` (539, 28, 10 and 0 violations after its iterations,
80 minutes), and the stage ended after 91.5 minutes::

  eco: 0 routing violations left, no nets open
  eco: 0 of 3944 trunk nets lost their rule
  eco: after slow: setup WNS 11.0 TNS 0.0, hold WNS 18.5 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (91.3 min)
  eco: after fast: setup WNS 217.9 TNS 0.0, hold WNS 4.4 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (91.4 min)

The threshold-voltage stage found no hold miss and swapped no cell. These
are the stages' own readings, not sign-off's.

=====================================  ====================  ====================
Figure                                 ``full_pass_9``       ``full_pass_10``
=====================================  ====================  ====================
synthesized cells                      61,658                61,741
place stage, worst setup               -2.9 ps               +40.1 ps
tree stage, port registers (estimate)  -20.7 to +14.3 ps     -17.7 to +22.3 ps
global route: overflow, wirelength     0, 819,740 um         0, 813,046 um
global route: setup, hold              +0.53 ps, +5.0 ps     +0.67 ps, +5.0 ps
detailed route: violations, time       0 (7 iter.), 189 min  0 (9 iter.), 189 min
ECO before: SS setup, FF hold          -19.2 ps, -5.3 ps     +11.0 ps, -1.4 ps
ECO stage repair                       179 HB, 15 BUF, 41    95 HB, 10 BUF, 0
                                       resized               resized
ECO after: SS setup, FF hold           not finished          +11.0 ps, +4.4 ps
=====================================  ====================  ====================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on the final database from 07:01
to 07:50 and ended::

  SIGNOFF FAIL elvan_d2d (not signed off): 25 passed; failed: ir, slack; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  slack        41 of 42 items passed, 587 s
        fail setup/func/SS: -0.002156 ns (at least 0), m_axi_arready to u_master_port.u_ar_queue.g_entry[0].u_gate.u_icg_copy_2/ENA; 1 of 40229 endpoints miss, by 0.002156 ns in all
  FAIL  ir           1 of 2 items passed, 1544 s
        fail drop/VSS: 3.1264 % (at most 3), 21.9 mV at clkbuf_leaf_4_core_clk (68.742, 51.84)
  PASS  clocks       22 of 22 items passed, 2562 s
  OPEN  goals        3 of 4 items passed, 0 s
        fail ir_drop_mv: 21.885 (at most 19) [open: ...]

The three items of the sign-off of ``d2cb2d9`` that the tree stage and the
record address now pass or are renewed::

  port_skew/func/SS/core_clk | 0.028474 ns (at most 0.04545), u_master_port.m_axi_wdata[82]$_DFF_P_/CLK at 0.4448, mean 0.4163; 0 of 2354 port registers over
  slew/func/TT | 44.877 ps (at most 60), u_master_port.u_w_queue.write_select[1]$_DFF_P_/CLK; 0 of 19115 pins over
  slew/shift/TT | 44.877 ps (at most 60), u_master_port.u_w_queue.write_select[1]$_DFF_P_/CLK; 0 of 19115 pins over
  N/A   record       20 figures were written to runs/signoff.csv, not compared

The renewed record holds 2,132 excepted endpoints (2,024 before), 61,733
synthesized cells, 649,039 um of wire, 91.68 mW, hold slack +4.4 ps and
setup slack -2.2 ps. The other groups pass, among them lvs, drc, routing,
gatesim, electrical, exceptions, constrained, sdc, mutants and coverage.

The setup miss is an input port path. Sign-off times ports from the mean
clock arrival of the routed block, and its reference register for
``core_clk`` is ``u_slave_port.g_write_entry[16].id[1]`` (arrival 450.2 ps at
SS). The ECO stage reads ``5_4_eco.sdc``, whose input delays keep the
reference register chosen before routing (``u_window.after_low[2]``), so its
own reading gave this path more slack and repaired setup only to +11.0 ps by
its measure. That the whole 13 ps difference comes from the reference
register is an inference from the two SDCs, not a measured split. The
fix is to source the constraints again after the SPEF is read in the ECO
stage, so that the reference follows the routed tree; it is not made yet.

The static drop on VSS (21.9 mV, 3.13%) passed in ``full_pass_6`` (19.9 mV,
2.84%). The worst point is now a core clock leaf buffer at (68.7, 51.8) um,
in the west half of the core; the cause (the split leaves and the port
delay chains of the tree stage add clock buffers, which switch every cycle)
has not been checked.

The own checks ran beside it::

  clock_skew: FAIL core_clk skew: 98.7 ps over every sequential sink (limit 80.0 ps, skew = max - min arrival)
  clock_skew: PASS rx_clk skew: 20.7 ps over every sequential sink (limit 80.0 ps, skew = max - min arrival)
  clock_skew: PASS cfg_clk skew: 9.9 ps over every sequential sink (limit 80.0 ps, skew = max - min arrival)
  clock_skew: PASS cfg_clk offset: -12.6 ps, mean cfg_clk arrival less mean core_clk arrival (limit +-80.0 ps)
  utilization: PASS utilization: 62.43% (limit 80%)
  slvt_share: PASS SLVT share: 0.30% of 74156 standard-cell instances (limit 32%)
  rules_report: FAIL trunk wire runs off M6 and M7: 5796 (limit 0; ...)
  scan_sim: PASS 16 chains

Every bad case of the own checks failed as it must. The rules report's
excerpt is in ``runs/rules_report_full_pass_10.txt``. ``make handoff`` and
``make handoff-checks`` passed on the final database: the abstract's 1,442
pins and size agree with the database and the GDS, the four copies keep
their reserved tracks on the kit's grid, and the Liberty models agree with
the block at 2,827 port checks at each of SS, TT and FF.

Not done or not checked
-----------------------

- The setup miss and the IR check fail, and neither has a fix in this pass.
  The record was renewed from this failing run, so its setup slack is
  negative until a passing run records again.
