Seventh full pass: the lane search hold limit
=============================================

Run ``full_pass_7`` took the RTL of commit ``d78edaf`` from an empty build
folder through the ECO stage and the threshold-voltage stage to sign-off,
with the flow of commit ``17cc910`` and the stage of ``f426c0e``: placement
and tree on 7 threads, detailed routing and the ECO stage alone on 14.
Commit ``5305149`` then moved one declaration of the destriper ahead of its
first use, because Icarus stops on a use before the declaration. Every
source line kept its number, and Yosys gave a byte-identical netlist
(``cmp``), so sign-off and the own checks were run directly on the routed
database with ``make signoff-run SIGNOFF_ARGS=--record`` and ``make
own-checks``.

Why the RTL changed
-------------------

At ``DESKEW_DEPTH`` 12 a search that started after the early lanes had
passed their word with count 15, but before the late lane had shown its own,
lined up the late lane's block with the early lanes' next block before the
wait limit was reached, and the skew check gave a train error at a skew
within the tolerance. The bench run ``skew_search_phases``, built at every
depth, missed 37 of 112 trainings at depth 12 on the earlier RTL and none at
depths 7 to 11. Commit ``d78edaf`` added a hold limit counted in cycles.
That limit was later found to leave one word of margin at depth 12, which a
lane clock 500 ppm fast uses up; run ``full_pass_8`` carries the mend
(``runs/13_eighth_full_pass.rst``).

Figures of the pass
-------------------

=====================================  ====================  ====================
Figure                                 ``full_pass_6``       ``full_pass_7``
=====================================  ====================  ====================
synthesized cells                      61,440                61,322
global route: overflow, wirelength     0, 813,084 um         0, 807,438 um
detailed route: violations             0                     0
ECO stage                              137 HB, 10 BUF, 5     186 HB, 6 BUF, 6
                                       resized, 296 nets     resized, 385 nets,
                                                             101.5 min
threshold-voltage stage swaps          1                     0
setup, worst (sign-off)                +9.1 ps               +15.3 ps
hold, worst (sign-off)                 +2.0 ps               +3.0 ps
power, workload at TT                  91.5 mW               91.0 mW
core clock skew, extracted             112.4 ps              101.1 ps
IR drop goal (VSS)                     19.9 mV               19.828 mV
SLVT share                             0.33%                 0.31%
trunk runs off M6 and M7               5,843                 5,753
reserved-track shapes, padding         0, 0                  0, 0
=====================================  ====================  ====================

Sign-off gave ``SIGNOFF OPEN elvan_d2d (not signed off): 27 passed; open:
goals``, the goal being the IR drop on VSS against 19 mV. Of the own checks,
scan shift simulation, the four-state check, utilization and the SLVT share
passed; core clock skew and the trunk rule failed as open rows in
``signoff/pending``.

Not done or not checked
-----------------------

- The ECO stage's reroute stopped once with ``DRT-1231`` and finished in its
  second attempt.
- The figures above were read off the logs during the run. The build folder
  was lost with the machine before the ``--record`` output, the layout
  picture and the hand-off views were committed, so none of these exist for
  this run; ``full_pass_8`` replaces it.
