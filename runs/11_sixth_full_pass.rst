Sixth full pass: the mended link training, from an empty build folder
=====================================================================

Run ``full_pass_6`` took the RTL of commit ``eae01db`` from an empty build
folder through the ECO stage to GDS and sign-off with ``make signoff``, with
the flow of commit ``17cc910`` (unchanged since ``full_pass_5_eco``):
placement and tree on 7 threads, detailed routing and the ECO stage alone on
14. Its sign-off failed hold by 0.36 ps at FF, so the threshold-voltage stage
of commit ``f426c0e`` was added and ``make signoff SIGNOFF_ARGS=--record``
continued from the kept stages (each stage's inputs unchanged by content).
The RTL freeze was reopened for the pass, and this record gives the causes.

Why the RTL changed
-------------------

Four bench cases, written from the specification against the RTL of
``2517727``, failed at the ports:

- A restart of the far node while this block trained brought the block up on
  the far node's aligned bit of the word before the restart (``go_up`` read
  a registered copy while the far node's new word with count 15 was checked
  in the same cycle). In UP the block sent no TRAIN block, had received no
  flit of the session and so never took the far node's blocks as a restart,
  and the far node trained for ever::

    BENCH FAIL: after a restart at count 10: link not up within 3000 cycles (partner 0, sb_link_up 1)

  A far node that went up on this block's earlier words and sent flits could
  also fill the block's new window in training::

    BENCH FAIL: m_axi: AW 058003600000000070828 that the far end never sent

- A lane search that started after the early lanes had passed their word
  with count 15 left the late lane waiting for a block that the others would
  show 16 words later, and its full FIFO counted as skew::

    BENCH FAIL: train error with lane 0 late by 2 words, search started in round 9 (STATUS 0x00008086, IRQ_STATUS 0x0000000a)

- A held CRC failure dropped in the same cycle as a failure in recovery was
  counted once (``CRC_ERROR_COUNT`` +6, ``UNATTRIBUTED_ERROR_COUNT`` +5).
- An AW flit granted while the lock was armed kept the earlier AW's count,
  so a due SKIP fell between that AW flit and its first W beat::

    BENCH FAIL: DUT sent a SKIP flit 12 slots after an AW flit, before the next W beat

The mends are in commits ``decf341``, ``90e592a`` and ``eae01db``. The
first version of the counter mend added the two event bits as a binary
number, and the new ``crc_errors`` case read 7 for 6; ``90e592a`` adds them
as a count. The training message model (``model/link_training.m``) then found
a deadlock left by the first training mend: a node that left DOWN within a
block sent a block whose aligned bit was clear and then set, so a partner
that had gone up without flits of the session never saw a block clear
throughout. ``eae01db`` holds the aligned bit clear for three whole blocks
after reset and each entry into DOWN. The model passes every check with it
while the round trip stays under three blocks, and the bench holds the
block's restart turnaround under 24 cycles (9 to 11 measured). The bench case
``enable_pulse_after_partner_up`` fails on ``90e592a`` and passes on
``eae01db``. The pass was started twice before on the earlier RTL and
stopped during placement each time.

The new terms are kept off the critical paths: the stale-window clear is
registered before it reaches the window's 256 clock gates, and the AW hold
reads only registers.

Figures of the pass
-------------------

The ECO stage's log::

  eco: before slow: setup WNS 5.5 TNS 0.0, hold WNS 11.1 TNS 0.0, 36 slew, 0 capacitance, 0 fanout violations (2.1 min)
  eco: before fast: setup WNS 176.8 TNS 0.0, hold WNS -0.7 TNS -0.7, 44 slew, 0 capacitance, 0 fanout violations (2.1 min)
  eco: cells added HB 137 BUF 10, 5 resized, 0 removed, 148 moved or changed in shape
  eco: DRT-1231 on u_master_port.u_w_queue.g_entry\[16\].value\[32\]$_DFF_P_/SE, wires of net10474 taken off
  eco: DRT-1231 on u_checker.held_flit\[86\]$_DFF_P_/SE, wires of net10367 taken off
  eco: 0 routing violations left, no nets open
  eco: after fast: setup WNS 191.0 TNS 0.0, hold WNS -0.2 TNS -0.2, 0 slew, 0 capacitance, 0 fanout violations (100.4 min)

The reroute moved the wires of the arbiter's slot register into the replay
buffer, and the first sign-off read::

  fail hold/func/FF: -0.000361 ns (at least 0), u_arbiter.slot_payload[50]$_DFF_P_/QN to u_replay.u_bank1.u_ram/wd_in[17]; 1 of 40161 endpoints miss

The path runs through an SLVT repair buffer (``wire15049``,
BUFx2_ASAP7_75t_SL). A new ECO stage on another reroute would cost about 100
minutes and could leave the same kind of miss, so the new stage swaps SLVT
cells on the worst hold path to their LVT twins, which have the same
footprint and pins and leave every wire in place::

  eco_vt: before fast: setup WNS 191.0, hold WNS -0.2
  eco_vt: wire15049 BUFx2_ASAP7_75t_SL -> BUFx2_ASAP7_75t_L for hold at u_replay.u_bank1.u_ram/wd_in[17]
  eco_vt: after slow: setup WNS 13.7, hold WNS 11.0
  eco_vt: after fast: setup WNS 191.0, hold WNS 2.1

The second sign-off gave ``SIGNOFF OPEN elvan_d2d (not signed off): 27
passed; open: goals``, the goal being the IR drop of 19.884 mV on VSS against
19 mV.

=====================================  ====================  ====================
Figure                                 ``full_pass_5_eco``   ``full_pass_6``
=====================================  ====================  ====================
synthesized cells                      61,468                61,440
core skew at the tree (estimate)       72.5 ps               77.3 ps
hold cells at the tree                 3,488                 3,680
global route: overflow, wirelength     0, 801,577 um         0, 813,084 um
detailed route: violations, time       0 (7 iter.), 104.6    0 (7 iter.), 88 min
                                       min
ECO stage                              102 HB, 11 BUF, 20    137 HB, 10 BUF, 5
                                       resized, 232 nets,    resized, 296 nets,
                                       89.1 min              100.5 min
routed cells                           73,388                73,654
setup at SS / TT / FF                  +6.6 / +121.8 /       +9.1 / +126.2 /
                                       +178.5 ps             +187.9 ps
hold at SS / TT / FF                   +10.9 / +9.2 / +4.5   +11.0 / +7.2 / +2.0
                                       ps                    ps
data slew, worst (FF)                  0.3079 ns             0.3149 ns
clock pin slew at TT                   47.5 ps               40.3 ps
port register skew, core at SS         38.7 ps               34.5 ps
core clock skew, extracted             103.1 ps              112.4 ps
receive and AXI4-Lite skew             29.9, 6.0 ps          24.1, 9.2 ps
IR drop VDD / VSS                      16.0 / 19.7 mV        16.2 / 19.9 mV
power, workload at TT                  90.6 mW               91.5 mW
utilization routed, SLVT share         62.0%, 0.30%          62.26%, 0.33%
trunk runs off M6 and M7               5,557                 5,843
reserved-track shapes, padding         0, 0                  0, 0
DRC windows, LVS, routing              clean, clean, 0       clean, clean, 0
=====================================  ====================  ====================

Own checks on the final database: scan shift simulation through all 16
chains and the four-state check (25 outputs) pass; utilization 62.26% and
SLVT share 0.33% pass; core clock skew (112.4 ps) and the trunk rule (5,843
runs) fail as open rows in ``signoff/pending``. The rules report excerpt is
``runs/rules_report_full_pass_6.txt``. ``make handoff`` and ``make
handoff-checks`` then passed on the final database::

  abstract_pins: PASS 1442 pins and the size agree with the database and the GDS
  top_copies: PASS four copies keep their reserved tracks on the kit grid and their pins where stated
  model_timing: PASS the slow model agrees with the block at 2827 port checks
  model_timing: PASS the typical model agrees with the block at 2827 port checks
  model_timing: PASS the fast model agrees with the block at 2827 port checks

Not done or not checked
-----------------------

- The core skew rose from 103.1 to 112.4 ps with the same tree scripts; the
  spread still runs from early slave-port registers to the W queue. No new
  tree attempt was made.
- The ECO stage's reroute stopped twice with ``DRT-1231`` on scan enable
  pins beside new cells (40 minutes lost), as in ``full_pass_5_eco``.
- The first two starts of this pass, on the RTL of ``decf341`` and
  ``90e592a``, were stopped in synthesis and placement when the bench and the
  training model found the faults described above; no figure of theirs is
  used.
- DRC ran on 62 of the die's 308 windows, as the deck's sampling chose.
