ECO stage on the fifth full pass: setup, hold and data slew closed
==================================================================

Run ``full_pass_5_eco`` is ``full_pass_5`` (RTL ``5e7d93f``, flow
``b38e18b``, built from an empty build folder, ``runs/09_fifth_full_pass.rst``)
continued by the ECO stage of commit ``c18137b`` on a copy of its build
folder: ``make signoff ECO=1`` kept every stage up to ``route`` (their input
stamps matched by content), ran ``eco``, then ``final`` and the sign-off.
The ECO stage ran alone on 14 threads. The sign-off command was run a second
time, with ``--record``, after the pending rows for slack and electrical were
taken out (the first run failed them as rows under which nothing fails).

Cause: why the committed stage could not reroute
------------------------------------------------

As committed before, the stage extracted the routed database in its own
session, repaired, took the wires off the changed nets and routed again. Its
detailed route reported 1.26 million violations in the first iteration on
``full_pass_4``. The router's messages and a test on a copy showed the
cause: ``extract_parasitics`` rewrites every routed wire of the database that
it runs on into its own ordered form and drops the detailed router's patch
shapes, so the router afterwards finds the old wiring broken everywhere. A
separate cause stopped later trials: ``detailed_route`` on a routed database
can stop with ``DRT-1231`` (a pin without an access point) on a net that the
ECO did not touch, and a second ``detailed_route`` in the same session counts
the first one's markers as violations it cannot find.

Fix
---

``flow/eco.tcl`` now extracts the input database in a child run of itself
and reads only the SPEF; it never routes or writes a database that it has
extracted. Each detailed-route attempt runs in a child process on the
repaired database; an attempt that stops with ``DRT-1231`` takes the wires off
that pin's net, writes the database and hands over to the next attempt (at
most five). Two further changes came from the first try of this pass, which
was stopped three minutes in, after repair:

- The stage's own extraction read setup at SS 5 ps better than sign-off
  (-4.6 against -9.6 ps), so setup is repaired with a 10 ps margin
  (``SETUP_SLACK_MARGIN=10`` in ``ECO_SETTINGS``).
- ``repair_design`` left the nine slew pins at FF: the net is the test enable
  of the W queue's gate copies, a BUFx24 with 87 loads whose output slew is
  16 ps while its farthest SE pins, 15 to 40 um away, saw up to 0.327 ns. The
  stage now gives each net that still has slew violators one buffer
  (BUFx4f), placed among the loads whose slew is over 75% of the limit, and
  moves those loads to it.

The stage log::

  eco: before slow: setup WNS -4.6 TNS -15.4, hold WNS 3.4 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations
  eco: before fast: setup WNS 149.5 TNS 0.0, hold WNS -5.1 TNS -6.7, 9 slew, 0 capacitance, 0 fanout violations
  eco: net net10821, buffer eco_far_load_1 at (190.2, 49.4) drives 55 loads whose slew is over 75% of 320.0
  [INFO RSZ-0051] Resized 20 instances: 2 up, 0 up match, 0 down, 18 VT
  [INFO RSZ-0032] Inserted 102 hold buffers.
  eco: repaired slow: setup WNS 11.4 TNS 0.0, hold WNS 10.9 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations
  eco: repaired fast: setup WNS 224.8 TNS 0.0, hold WNS 5.0 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations
  eco: cells added HB 102 BUF 11, 20 resized, 0 removed, 115 moved or changed in shape
  eco: 232 nets lose their wires, 0 of them trunk nets
  eco: DRT-1231 on u_master_port.u_w_queue.g_entry\[20\].value\[127\]$_DFF_P_/SE, wires of net10201 taken off
  eco: DRT-1231 on u_master_port.u_w_queue.g_entry\[34\].value\[60\]$_DFF_P_/SE, wires of net10350 taken off
  eco: DRT-1231 on u_master_port.u_w_queue.g_entry\[34\].value\[57\]$_DFF_P_/D, wires of u_master_port.u_w_queue.push_data\[57\] taken off
  eco: detailed route done (87.4 min)
  eco: 0 routing violations left, no nets open
  eco: 0 of 3810 trunk nets lost their rule
  eco: after slow: setup WNS 11.5 TNS 0.0, hold WNS 10.9 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations
  eco: after fast: setup WNS 182.7 TNS 0.0, hold WNS 4.5 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations

The first two attempts stopped with ``DRT-1231`` after 12 and 22 minutes;
the third ran iterations 0 to 3 (904, 32, 18 and 0 violations) in 49
minutes. The stage took 89.1 minutes in all. All three pins that lacked an
access point belong to W queue registers, next to which hold buffers were
placed.

Sign-off
--------

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       22 of 22 items passed
  OPEN  goals        3 of 4 items passed
          fail ir_drop_mv: 19.745 (at most 19)
  SIGNOFF OPEN elvan_d2d (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

  setup/func/SS  0.006644 ns, m_axi_arready to u_master_port.u_ar_queue.g_entry[3].u_gate.u_icg_copy_1/ENA
  hold/func/FF   0.004461 ns, u_master_port.u_w_queue.g_entry[36].value[31]$_DFF_P_/QN to u_master_port.u_w_queue.g_entry[4].value[4]$_DFF_P_/SI
  slew/func/FF   0 pins over; worst u_master_port.u_w_queue.g_entry[5].u_gate.u_icg_copy_5/SE 0.3079 ns (at most 0.32)

Own checks on the same database (``make signoff``'s first run): scan shift
simulation, four-state check, utilization (62.00%), SLVT share (0.30%, the
ECO's 18 threshold voltage swaps included) and the supply-point guard pass,
each with its bad case failing; core clock skew (103.1 ps) and the rules
report's trunk count (5,557, ``runs/rules_report_full_pass_5_eco.txt``) fail
as open rows. ``make handoff`` and ``make handoff-checks`` pass on the new
views (abstract pins and size, four copies, Liberty models at SS, TT and FF
with 2,827 port checks each).

Before and after
----------------

=====================================  ================  ==================
Figure                                 ``full_pass_5``   ``full_pass_5_eco``
=====================================  ================  ==================
setup at SS (sign-off)                 -9.6 ps (15)      +6.6 ps
setup at TT / FF                       +96.6 / +144.8    +121.8 / +178.5 ps
hold at SS / TT / FF                   +3.4 / +3.3 /     +10.9 / +9.2 /
                                       -5.1 ps (3)       +4.5 ps
data slew, worst                       0.3269 ns at FF   0.3079 ns at FF
                                       (9 pins over)     (0 over)
clock pin slew at TT                   47.4 ps           47.5 ps
core clock skew, extracted             103.3 ps          103.1 ps
IR drop VDD / VSS                      16.0 / 19.7 mV    16.0 / 19.7 mV
power, workload at TT                  90.6 mW           90.6 mW
routed cells                           73,275            73,388
routing violations, LVS                0, clean          0, clean
trunk runs off M6 and M7               5,557             5,557
sign-off verdict                       OPEN (26 passed)  OPEN (27 passed,
                                                         goals only)
=====================================  ================  ==================

Core skew on this database: a probe
-----------------------------------

The ECO stage leaves the clock trees alone. To see whether a hand repair of
the tree could close the core skew, an OpenROAD session read the final
database with sign-off's SS parasitics and resized clock buffers in memory
only (nothing was routed or written). The core clock's 17,257 sinks arrive
from 365.6 to 468.7 ps (median 429.1 ps). Only 75 sinks lie below 388.7 ps,
the least arrival that 80 ps allows under the present latest one, under six
drivers: the two buffers after read entry 6's gate of the slave port
(13 registers at 365.6 to 366.3 ps), the delay buffer ahead of the clock pins
of ``u_window.u_bank3.u_ram`` (378.6 ps), and three leaf buffers (61
registers at 381.4 to 385.4 ps). The late side is broad: 4,013 sinks above
445 ps under 906 drivers, mostly the gate copies of the AR and W queues.

=============================================  ===============================
Change in the probe                            Effect at SS
=============================================  ===============================
367 late leaf drivers swapped to SLVT          latest sink 468.7 to 465.3 ps
three early leaves BUFx8 to BUFx4              their sinks 392.6 to 397.2 ps,
                                               leaf slew up to 62.0 ps
read entry 6 buffers BUFx16f to BUFx2          366 to 372.1 and 374.4 ps
read entry 6 buffers to HB1xp67                394.9 and 399.8 ps, but 80.0
                                               and 93.0 ps of slew at SS
macro delay buffer BUFx16f to BUFx8            macro clock pins 399.5 ps, but
                                               100.9 ps of slew at SS
=============================================  ===============================

The same probe compared every core register's arrival estimated on the tree
step's database (``4_cts.odb``, clock wires on M5 as the tree step sets them,
placement parasitics) with its extracted arrival on the final database, both
at SS with sign-off's constraints. The estimate spans 393.0 to 474.8 ps
(81.8 ps), the extraction 365.6 to 468.7 ps (103.1 ps). Extraction is earlier
everywhere, by 2.9 to 36.0 ps (median 18.2 ps), but not evenly:

=========================  =======  ====================================
Group                      sinks    extracted less estimated, mean (range)
=========================  =======  ====================================
master port W queue        7,062    -15.4 ps (-31.1 to -2.9)
master port AR queue       668      -13.8 ps (-18.4 to -11.0)
slave port                 3,839    -25.5 ps (-30.8 to -14.5)
reorder window             1,465    -24.3 ps (-32.9 to -12.7)
flit checker               418      -29.0 ps (-34.1 to -13.7)
=========================  =======  ====================================

The M5 wire model is slow everywhere, and least so for the W and AR queues,
the latest groups, whose leaves hang on gate copies; the 10 ps between those
groups and the rest is most of the skew that the tree step did not see. One
wire model for all clock nets does not fit both. Which layers each group's
clock wires took was not measured here. A global route of the tree step's
database in the probe (the flow's layer ranges and adjustments, then
``estimate_parasitics -global_routing``) read 91.9 ps of core skew, nearer
the extracted 103.1 ps, with the error's spread down from 6.6 to 4.5 ps
(standard deviation) and the group means within 7 ps of each other (-26.1 ps
for the W queue to -33.4 ps for the checker). Judging the tree on
global-route parasitics is therefore the better test for a next tree step;
it still read 11 ps less skew than extraction.

So a hand repair reaches about 465 less 389, 76 ps, only with read entry 6's
leaves and the macro's clock net near or over the 60 ps clock pin slew limit
at TT, and it would move
the capture and launch times of a reorder window macro and 13 registers. It
was not made. The skew needs the tree step to balance the gated branches
(the gate copies' latency against the free leaves), not a patch.

Not done or not checked
-----------------------

- The run is a stage restart on ``full_pass_5``'s build folder, not a new
  pass from an empty folder. The stages before ``eco`` were not rerun; their
  stamps, sha256 sums of their inputs' content, matched the committed files.
- ``DRT-1231`` cost two attempts (34 minutes). The stage does not predict
  which untouched nets lose pin access beside new cells.
- The hold margin at FF is 4.5 ps. Flat timing of a top with this block
  can read hold inside a block a few ps worse than the block alone; the top
  should keep that margin in mind.
- The IR goal, core skew and trunk rule are unchanged by the ECO and stay
  open (``signoff/pending``).
