Eighth full pass: the lane search by distance in words
======================================================

Run ``full_pass_8`` took the RTL of commit ``be14793`` from an empty build
folder through routing, the ECO stage and the threshold-voltage stage to GDS
and sign-off, with the flow of commit ``17cc910`` and the stage of
``f426c0e``, both unchanged since ``full_pass_6``: placement and tree on 7
threads, detailed routing and the ECO stage alone on 14.

Why the RTL changed
-------------------

The hold limit of ``d78edaf`` (run ``full_pass_7``) counted core cycles from
the moment a TRAIN word with count 15 reached the head of a lane's FIFO, and
discarded the waiting lanes' words after ``DESKEW_DEPTH`` - 4 cycles. At
depth 12 that left one word before the early lanes' next block, and three
things each used it up: a lane clock 500 ppm fast brings nine words in eight
cycles, so the early lanes showed their next word in the cycle of the limit
and the lineup won; a word that waited in the FIFO was counted from the head,
not from its arrival; and the late lane stepped onto the next block one word
at a time after the discard, so the lineup came a cycle late and a gained
word then filled the early lanes' FIFOs. The new bench run
``skew_search_edge`` releases core resets where the lane clock's edges fall
3 to 12 ps after the core clock's; on the RTL of ``d78edaf`` it missed 35 of
80 trainings at depth 12::

  skew_search_edge: round 0 missed, reset released at cycle 1663: lane 0 late by 7 words, core reset of 2 cycles released 0 cycles after the early lanes' word with count 15, lane clock edge 3.0 ps after the core clock edge. Cycles after the release: sb_irq 27, STATUS bit 8 read 27, link up never (of 400). Then IRQ_STATUS 0x08, STATUS 0x8181

The mend in ``be14793`` measures the distance in words. All lanes are
written on one lane clock edge, so a held lane's word lies ``fill`` words,
and a searching lane's read point ``fill`` minus its last step, behind the
last synchronized write count. A held lane drops its word, without a train
error, once a lane that has not shown its word in this search reads more
than ``DESKEW_DEPTH`` - 5 words beyond it. The drop wins over a lineup in the
same cycle, and a dropping lane steps two words where the next word is not a
word with count 15. The cycle counters are gone; synthesis gave 61,658 cells
against 61,322. Both lane search runs pass at every depth from 7 to 12, and
``make bench-depths-edge-bad-case`` keeps the old destriper as its failing
input (``tests/cases/hold_in_cycles/``).

The mutant draw found one survivor in the new logic, lane 8 inverted in the
unshown mask. It is caught by ``make bench-depths`` at depth 12 (1 of 112
and 1 of 80 missed) and, by reasoning, does not change the ports at the
sign-off bench's depth of 7, where the wait limit comes one word after the
drop; the README lists it.

Figures of the pass so far
--------------------------

Synthesis, placement, the tree and global routing ran in 68 minutes. The
place stage ended 2.9 ps short of setup, on a path from the arbiter's
sequence register into the link controller's replay request, which the
repair at the tree closed (+0.05 ps); the destriper's new terms are on no
reported worst path. Global routing ended with no overflow. Detailed routing
reached 0 violations after seven iterations, but took 207 minutes, against
88 in ``full_pass_6``; CI ran beside its first 20 minutes, and the first two
iterations alone took 58 and 60 minutes. The ECO stage's log on the routed
database::

  eco: before slow: setup WNS -12.3 TNS -60.3, hold WNS 7.7 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (2.6 min)
  eco: before fast: setup WNS 177.0 TNS 0.0, hold WNS -1.9 TNS -5.7, 0 slew, 0 capacitance, 0 fanout violations (2.6 min)
  eco: repaired slow: setup WNS 12.9 TNS 0.0, hold WNS 13.9 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (4.2 min)
  eco: repaired fast: setup WNS 177.0 TNS 0.0, hold WNS 5.0 TNS 0.0, 0 slew, 0 capacitance, 0 fanout violations (4.2 min)
  eco: cells added HB 170 BUF 9, 24 resized, 0 removed, 180 moved or changed in shape

=====================================  ====================  ====================
Figure                                 ``full_pass_7``       ``full_pass_8``
=====================================  ====================  ====================
synthesized cells                      61,322                61,658
place stage, worst setup               +16.9 ps              -2.9 ps
global route: overflow, wirelength     0, 807,438 um         0, 819,860 um
detailed route: violations             0                     0 (7 iter., 207 min)
ECO stage repair                       186 HB, 6 BUF, 6      170 HB, 9 BUF, 24
                                       resized               resized
=====================================  ====================  ====================

Not done or not checked
-----------------------

- The ECO stage's reroute of its 361 changed nets stopped in its first
  attempt with ``DRT-1231`` on ``u_master_port.beats_passed[7]$_DFF_P_/SE``
  after 15 minutes, and its second attempt printed ``DRT-1231`` on
  ``u_master_port.u_aw_queue.g_entry[4].value[5]$_DFF_P_/SE`` 31 minutes in,
  with 626 violations at 90% of its first iteration. When this record was
  written the stage was still running, so the threshold-voltage stage, the final database, the
  sign-off run with ``--record``, the own checks, the layout picture and the
  hand-off views of this pass do not exist yet. The README's table still
  gives ``full_pass_6``. The build folder keeps every finished stage, and
  ``make signoff SIGNOFF_ARGS=--record`` continues from the routed database,
  since each stage reruns only when the content of its inputs changes.
- The mutant draws were run on the RTL of ``be14793`` with ``signoff run
  --only lock,design,bench,coverage,mutants`` and ``--only
  lock,design,mutants --seed 2``, each in its own output folder: bench 17 of
  17 items, coverage 4 of 4 (99.5% of lines and 99.6% of branches by the
  design's own bench), mutants 29 of 30 and 20 of 20 (default), 27 of 30 and
  20 of 20 (``--seed 2``).
