# Elvan-D2D

Elvan-D2D is a retransmitting AXI4 die-to-die tunnel for the base die of a
3D-stacked server processor. Local masters reach the partner die through an
AXI4 slave port, and the partner's requests leave through an AXI4 master port
(128-bit data, 8-bit IDs). Traffic crosses as 160-bit lane-flits striped over
8 of 9 TSV lanes, one flit per core cycle, with CRC-16 on every flit, a
256-entry replay buffer, selective NAK retry, per-lane deskew FIFOs, a
256-entry reorder window and restriping onto the spare lane in flight. The
block is implemented flat as `elvan_d2d` on ASAP7 at 1.1 GHz, with eight SRAM
macros, under three manufacturing rules (clock trunks on M6 and M7 at double
spacing, one site of padding on flops, clock gates and cells with four or more
signal inputs, and every fourth M6 and M7 track reserved).

![Routed layout of elvan_d2d](runs/layout.png)

The picture shows the routed layout of run `full_pass_10_eco` (RTL `4f15cb1`): the signal layers M2 to M7 in grey, the M8 and M9 supply mesh in light blue and red, the reorder
window's two macro pairs center-west and the replay buffer's two pairs
center-east in amber, the TSV keep-out hatched in the southeast corner, and
the pin edges in green (west, north, and the south span west of the keep-out).

**The block is not signed off.** The release run is `full_pass_10_eco`
(`runs/16_tenth_full_pass_eco.rst`), tagged `v1.4`. Run `full_pass_10`
(`runs/15_tenth_full_pass.rst`) took the RTL of commit `4f15cb1` from an
empty build folder through detailed routing with the flow of commit
`4aad68c`, and `full_pass_10_eco` reran the ECO, threshold-voltage and final
stages of commit `2484781` on that routed database. Its
`make signoff SIGNOFF_ARGS=--record` gave `SIGNOFF OPEN elvan_d2d (not signed
off): 27 passed; open: goals`. Setup, hold, data slew, clock pin slew, port
register skew, routing, DRC, LVS and the IR check pass. Three rows stay
open, each in `signoff/pending` with its figure and cause, and each missed
by three or more different attempts: the project's IR goal of 19 mV
(19.8 mV on VSS; the 3% check passes), core clock skew (98.7 ps against
80 ps, an own check) and 5,796 trunk runs below M6 (the rules report, an own
check).

The RTL of this run carries the mends of commits `decf341` to `eae01db`:
link training after a restart of either end (evidence for link up from the
partner's latest word, three TRAIN blocks with the aligned bit clear after
reset and each entry into DOWN, a restart seen in UP before any flit of the
session, the session's flits taken in training emptied when the partner
leaves it), a false train error when the lane search starts inside a block,
the count of two unattributed errors in one cycle, and a SKIP flit between a
re-arming AW flit and its first W beat.

**Lane search (RTL of `4f15cb1`).** The destriper drops a held lane's word
by its distance in words from a lane that has not shown its word, measured
from the synchronized fill levels, and a lane that drops its word does not
count towards the wait limit in that cycle (Training in
`doc/specification.rst`). The bench runs `skew_search_phases`,
`skew_search_edge` and `skew_search_spread` pass at every depth from 7 to 12
(`make bench-depths`, 18 passed).

**Tree and ECO stages.** The tree stage of commit `4aad68c` splits the
leaves that come near the clock pin slew limit and delays early port
registers towards their clock's mean, so port register skew reads 28.4 ps
against 45.45 ps and clock pin slew at TT 44.9 ps against 60 ps. The ECO
stages of commit `2484781` read the port budgets again once the extracted
parasitics are in, because sign-off takes each budget's reference register
from the routed tree (setup at SS went from -2.2 to +13.9 ps), and move two
strong drivers at a rail end beside `u_window.u_bank2` onto their VSS strap
(the VSS drop went from 21.9 mV, 3.13%, to 19.8 mV, 2.83%). The record holds
2,132 excepted endpoints. The 108 more than the 2,024 of `full_pass_6` are
the lane search's 27 registers `held` and `step_last`, whose inputs lie
behind the deskew FIFO words and fall under those words' bound. Runs
`full_pass_7` to `full_pass_9`, of the earlier lane search RTL, are recorded
in `runs/12_seventh_full_pass.rst` to `runs/14_ninth_full_pass.rst`. Only
`full_pass_7` reached sign-off, and its build folder was not kept.

## Targets and results

Figures come from run `full_pass_10_eco` (RTL `4f15cb1`, flow `4aad68c`
from an empty build folder through detailed routing, ECO stages of commit
`2484781`), from its sign-off reports and own checks unless marked. The run
is not signed off: the IR goal, core clock skew and the trunk runs stay open.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, TT and FF, every clock, func and shift | slack >= 0 at 1.1 GHz | +13.9 ps at SS, +156.6 ps at TT, +216.6 ps at FF | `signoff` slack |
| Hold at SS, TT and FF | >= 0 | +18.5 ps at SS, +9.8 ps at TT, +4.3 ps at FF | `signoff` slack |
| Clock skew, each clock | 80 ps | core 98.7 ps (open), receive 20.7 ps, AXI4-Lite 9.9 ps (slow corner, extracted) | `make clock-skew` |
| `cfg_clk` to `core_clk` offset | 80 ps | -12.6 ps | `make clock-skew` |
| Port register skew | a twentieth of the period | 28.4 ps core, 6.1 ps receive, 4.8 ps AXI4-Lite at SS | `signoff` clocks |
| Clock pin slew at TT | 60 ps | 44.9 ps, 0 of 19,115 pins over | `signoff` clocks |
| Data slew | 0.32 ns | 0.2575 ns at SS, 0.2587 ns at TT, 0.2667 ns at FF, 0 pins over | `signoff` electrical |
| Instances | about 50,000 | 74,155 standard-cell instances as `make slvt-share` counts them (61,733 after synthesis); `make cell-counts` was not run on this database | `make slvt-share`, `signoff` record |
| Utilization at the start | 52% | 62.43% routed | `make utilization` |
| Outline | 1.6 : 1, at most 29,650 um2 | 217.120 x 136.480 um, 29,633 um2, fixed | `signoff` goals |
| SLVT share | at most 32% | 0.31% | `make slvt-share` |
| Write burst, 16 beats | 17.0 cycles | 17.00 | bench run `workload` |
| Two-way rate | reported | 1.708 beats per cycle | bench run `workload` |
| W credit loop | 43 cycles, below 48 credits | 42 cycles | bench run `workload` |
| NAK recovery | 16 cycles | 9 | bench run `crc_errors` |
| Restart turnaround | under 24 cycles, so that a round trip stays under the 48 cycles of three clear blocks | 11 cycles at most | bench run `resets` |
| Coverage | 90% of lines and branches | 99.86% of lines (1,446 of 1,448) and 99.85% of branches (666 of 667) with the thirteenth run, one exclusion; 99.7% of each by the twelve runs of the design's own bench alone. Not covered: the saturation of a 32-bit counter at 0xFFFF_FFFF | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (default draw); 27 of 30, 20 of 20 (`--seed 2`, commit `41dd1e5`) | `signoff` mutants |
| Static IR drop | 3% of 0.7 V per rail; goal 19 mV | VDD 16.1 mV (2.30%), VSS 19.8 mV (2.83%); goal open | `signoff` ir, goals |
| Power | reported | 91.68 mW on the bench workload at TT | `signoff` power |
| Detailed routing | no violation | 0 violations (the ECO stage's reroute too) | `signoff` routing |
| DRC and LVS | no violation | DRC clean in the 62 of 308 windows that the deck ran on; LVS clean | `signoff` drc, lvs |
| Manufacturing rules report | zero violations | 0 shapes on reserved tracks, 0 padding violations, every trunk net with its rule; 5,796 trunk runs off M6 and M7 (open) | `make rules-report` |
| Scan chains | 16, balanced within 10% per domain | 16 chains pass the shift simulation on the final netlist | `make scan-sim` |
| Hand-off views | checked | abstract pins and size (1,442 pins), four copies in R0, MX, MY and R180, and the Liberty models at SS, TT and FF (2,827 port checks each) pass | `make handoff-checks` |

Timing is read with scan flops, clock gates, 5% OCV, the 10% macro derate
and the uncertainties in. The SRAM macros have typical timing views only, so
every figure that depends on them is an estimate, power and drop included.
Sign-off adds the 3 mW of `[power] macro_mw` in `signoff/elvan_d2d.limits.toml`
to each macro's Liberty power, so on the workload a register-file bank draws
9.1 mW and a replay bank 6.1 mW, where the requirements assume 3 mW a macro.

## Release 1.4

The release is tagged `v1.4`. It hands off the routed block of
`full_pass_10_eco` (RTL `4f15cb1`), which is not signed off: the IR goal,
core clock skew and the trunk rule stay open, as listed above. Release `v1.3`
handed off `full_pass_6` (RTL `eae01db`, before the lane search mends),
`v1.2` `full_pass_5_eco` (the RTL before the link training mends), `v1.1`
`full_pass_5` and `v1.0` `full_pass_4`.

| View | File in `build/handoff/` |
|---|---|
| Layout | `elvan_d2d.gds` |
| Abstract, with every reserved M6 and M7 track open | `elvan_d2d.lef` |
| Netlist, without taps, fill and decaps | `elvan_d2d.v` |
| Extracted parasitics | `elvan_d2d.spef` |
| Constraints of each mode | `elvan_d2d_func.sdc`, `elvan_d2d_shift.sdc` |
| Timing models at SS, TT and FF, latest clock-to-output (read with `-max`) | `elvan_d2d_slow.lib`, `elvan_d2d_typical.lib`, `elvan_d2d_fast.lib` |
| The same with the earliest clock-to-output (read with `-min`) | `elvan_d2d_slow_min.lib`, `elvan_d2d_typical_min.lib`, `elvan_d2d_fast_min.lib` |

To build them, run `make signoff` (or `make final`; both include the ECO
stages) and then `make handoff` and `make handoff-checks`. The views are build results and are not in the
repository. `doc/integration.rst` tells the chip team how to place, clock,
supply and test a copy. Known limits of the release:

- Hold at FF has 4.3 ps to spare, from `scan_in[8]` into a scan input of the
  link controller's unattributed error count; setup at SS 13.9 ps, from the
  link state register into the arbiter's slot payload.
- The Liberty models leave out the block's own OCV (`write_timing_model`
  ignores derates), and their output tables are exact at the constraints'
  10 fF load only. A top that reads only the `-max` views is optimistic for
  output hold.
- Core clock skew is 98.7 ps against 80 ps.
- The clock trunks leave M6 and M7 in 5,796 runs, against the first
  manufacturing rule.
- The static drop on VSS is 19.8 mV, inside the 3% check but over the 19 mV
  goal.

## RTL freeze

The RTL was frozen at commit `8b330eb`. A later RTL change needs a reason
from a report, a review or a failing test. One change has been made since:
commit `5e7d93f` puts a two-place register slice between the W queue and the
`m_axi_w` port, and counts bursts and pushes cleanup beats from registers, so
that `m_axi_wready` reaches only flops (design review row 19). The reason was
the setup class of `full_pass_3`, -39.3 ps from `m_axi_wready` through the W
queue's bypass into its clock-gate enables. The W credit loop becomes 25 to
43 cycles, and the workload run measures 42. In `full_pass_5`, `m_axi_wready`
missed setup at SS by 9.6 ps into that slice, whose registers are clocked
77 ps ahead of the budget's reference register; this is a clock skew and
fan-out class, not a logic one, and the RTL is unchanged. The ECO stage
closed it (`full_pass_5_eco`, +6.6 ps).

The freeze was reopened for a new full pass (`full_pass_6`) by four failing
cases of the bench against the RTL of `2517727`: a restart of either end
during training could hang the pair or let a dead session's flits in, a
skew inside the tolerance could report a train error, two unattributed
errors in one cycle counted as one, and a due SKIP could fall between a
re-arming AW flit and its first W beat. The training message model then
found a deadlock left by the first mend, which the three clear TRAIN blocks
of `eae01db` remove. The commit messages of `decf341` to `eae01db` give each
cause and mend.

## What is closed and what is open

Closed:
- Specification, interface description, design review table and the
  integration guide (`doc/`).
- Three Murphi models of the link protocol, its training and restart, and its
  pipeline (`make model`,
  outside CI), and the flit reference model.
- Full-size RTL of every unit, with the W register slice and the link
  training mends of `decf341` to `eae01db`.
- The testbench (twelve runs and one extra run, and three lane search runs
  at every deskew depth), with the partner model's PB
  refresh, SKIP flits in its own pattern streams, a second failing lane, and
  restarts of either end at every training count, cleanup with three IDs'
  read lists open and SKIP flits with every pair of lanes spoiled; coverage
  99.86% of lines and 99.85% of branches, mutants 29 of 30 and 20 of 20 on
  the default draw (commit `41dd1e5`); the four-state check.
- A fixed outline of 217.120 x 136.480 um that puts the reserved tracks of
  copies in R0, MX, MY and R180 on one grid (`make handoff-copies` passes).
- A routed database and GDS of the full block of the RTL of `4f15cb1`
  (`full_pass_10` from an empty build folder, `full_pass_10_eco`), with
  0 routing violations, DRC and LVS clean, the IR check passed on both
  rails, port register skew within a twentieth of the period and clock pin
  slew within 60 ps at TT.
- Setup, hold and data slew at every corner and in both modes, by the ECO
  stage on that routed database (94 hold buffers, 10 buffers, 9 resized
  cells, two drivers moved onto their VSS strap, a reroute of the 210
  changed nets to 0 violations) and the threshold-voltage stage after it (no
  swap needed). Both stages run by default between `route` and `final`, and
  both read the port budgets again on the extracted wires.
- Scan: 16 chains (13 core, 2 receive, 1 configuration), stitched after
  global placement and regrouped along the tree, every `scan_out` buffered;
  the shift simulation passes on the final netlist.
- Utilization 62.43% and SLVT share 0.31% on the routed database.
- `make handoff` and `make handoff-checks` on the routed database of
  `full_pass_10_eco`: the
  abstract's pins and size agree with the database and the GDS, four copies
  keep their reserved tracks on the kit's grid, and the two-sided Liberty
  models agree with the block at every port and corner.
- CI (`.ci/run`, which calls `make ci`) passes in a fresh clone of commit
  `151d4d5` with an empty `HOME`, in 38 minutes (15 passed, 0 failed). Later
  commits change documents and run records only.

Open (each listed in `signoff/pending`):
- The IR goal of 19 mV: 19.8 mV on VSS in `full_pass_10_eco`, at the pin of
  `u_window.u_bank2` (19.9 mV in `full_pass_6`). Grids A, C, E and E2 were
  tried, and E2 has M9 at the deck's widest strap; the ECO stage moves the
  rail-end drivers that read 21.9 mV in `full_pass_10`. The banks draw their
  Liberty power plus 3 mW in this figure (see Targets and results). With
  3 mW a macro, as the requirements assume, a scratch drop analysis of the
  same layout (not a project check) read 12.6 mV.
- Core clock skew 98.7 ps in `full_pass_10_eco` (112.4 ps in `full_pass_6`,
  103.1 ps in `full_pass_5_eco`, 121.4 ps in `full_pass_4`); the spread runs
  from 384.5 ps (`u_window.ack_distance[6]`) to 483.2 ps (a W queue
  register) at SS.
- 5,796 trunk runs off M6 and M7 in `full_pass_10_eco` (5,843 in
  `full_pass_6`). The gate copies doubled the trunk nets.
  Three methods were tried (`runs/08_fourth_full_pass.rst`); the one that
  works in a window stops in OpenROAD 26Q2 with a crash or DRT-0218.

A row may stay open once three different, well-founded attempts have missed it.
Rows that have not had three are marked "no".

| Row | Attempts | Three? | Best figure |
|---|---|---|---|
| Setup at SS (closed) | the W register slice closed the earlier class; repair at the tree and global route; the ECO stage with a 10 ps margin, on port budgets read again after extraction | closed | +13.9 ps (`full_pass_10_eco`) |
| Hold at FF (closed) | repair at the tree on delay cells at both corners; the ECO stage, whose reroute now finishes; the threshold-voltage stage after it | closed | +4.3 ps (`full_pass_10_eco`) |
| Data slew (closed) | a 20% slew margin; a buffer on every `scan_out`; a buffer among the far loads in the ECO stage | closed | 0.2667 ns at FF (`full_pass_10_eco`) |
| IR goal | grids A, C, E and E2; rail-end drivers moved onto their strap | yes | 19.7 mV (`full_pass_5`, `full_pass_5_eco`), 19.8 mV now |
| Core skew | clock wires split at 50 um; smaller clusters with 30 um splitting (trial, 201.5 ps estimated); gate copies with a wide W queue | yes | 98.7 ps now (`full_pass_10`, `full_pass_10_eco`) |
| Trunk runs | the global router's clock layers; guides lifted to M6 and M7; a trunk-first route (crashes in OpenROAD 26Q2) | yes | 4,237 (`full_pass_4`), 5,796 now |

## Known weaknesses

- The block holds 73,654 standard cells against the planned 50,000; tree,
  hold and repair cells are 15,515 of them (`make cell-counts` on
  `full_pass_6`).
- The grid script draws M5 straps at the window macros' edges that cross no
  macro pin and lose their only stacks near reserved tracks; the final stage
  takes these 8 straps off (PSM-0069 otherwise), but the grid script should
  not draw them.
- The W queue is placed in bit order, so each entry's registers spread over
  the whole queue. The flow copies each entry's clock gate next to local
  groups of its registers instead of changing the placement; the copies'
  enables then reach up to 17 gates, and setup into them starts about 200 ps
  short before repair at the tree.
- The route stage runs detailed routing on 14 threads alone, bounded at
  iterations 0 to 10; `full_pass_6` reached 0 violations after seven
  iterations in 88 minutes.
- The ECO stage's reroute can stop with `DRT-1231` on a net that it did not
  touch, beside a new cell; each such stop costs a new attempt (two of three
  attempts, 34 minutes, in `full_pass_5_eco`; two of three, 51 minutes, in
  `full_pass_6`). The stage repairs setup with
  10 ps to spare because its own extraction read setup 5 ps better than
  sign-off on `full_pass_5`.
- Hold at FF has 4.3 ps to spare on the routed block. Timing a top flat, with
  the block's netlist and parasitics, can read hold inside a block a few ps
  worse than the block alone; no flat top was timed.
- The hand-off models' output tables are moved onto the block's own arrivals
  at 10 fF, so at that load the model check agrees partly by construction;
  at 20 fF the tables were up to 4.9 ps optimistic for setup.
- The ECO stage moves the drivers named in `ECO_STRAP_CELLS` (two, read
  from the voltage map of `full_pass_10`) onto their VSS strap; it finds no
  others by itself. On `full_pass_10`, 167 buffers of x8 and stronger stood
  more than 1 um past the last M5 strap of one rail at a row end beside a
  macro, 63 of them drawing over 5 uW, because the tree builder and repair
  place buffers in the macro channels. A change of netlist or placement can
  put a different driver at such a rail end.
- The drop analysis feeds each supply bump at one point of one M9 strap. A
  bump's pad would cover several straps and read less drop; no pad size is
  given, so the point model stands, on the safe side.
- The placement estimate shows almost none of a long wire's slew
  degradation, so slew repair before routing leans on its 20% margin.
- The abstract's stripes on M6 and M7 are wider than 0.032 um, so a router
  that applies the wide-metal spacing to them sees too little room beside a
  reserved track; the metal of the block itself keeps the minimum spacing.
- The hand-off Liberty models carry no timing exception and no OCV, so the
  top must give `scan_en` and `test_mode` their five-cycle multicycle and
  derate the block's arcs itself.
- The place stage runs no `global_connect`, so the placed database leaves the
  supply pins of 1,452 repair buffers on no net until the clock tree step
  connects them. CI's supply check reads the global placement, before repair.
- A SKIP flit with one damaged lane is removed only by the checker when the
  read side could not see its CRC a cycle ahead, which costs one word of
  clock-offset margin until the next SKIP.
- Global placement pads every cell by one site, because the placer can only
  pad all cells; detailed placement pads only the masters that the rule names.
  The receive fence steers global placement only.
- The macro grid's first strap pair lies over each macro's pin edge; the flow
  takes it off before routing, but the grid script should leave the band
  empty. It may bear on the drop at the reorder window macros.
- Back-to-back replays carry the fields of their first transmission and no
  new ACK, so a `REPLAY_TIMEOUT` below the longest replay (about 256 flits)
  lets the partner's timer expire.
- The partner model of the bench has no receive skew on its own side. It
  reads the DUT's lanes at the DUT's transmit pins, where every word of a
  slot is checked, so skew there would only move the model's own alignment
  and could not expose a fault of the block. The block's deskew is tested on
  its receive side in the `skew_offset` run.
- The partner model counts only flits towards its SKIP interval and sends
  its SKIP flits between flits, unless a test sets `partner_skip_all_slots`.
  Then it counts every slot and puts an overdue SKIP flit into its own
  pattern streams. Only the newer cases set it (`lose_partner_credit_ctrl`,
  `skips_in_training`, `wire_stuck_run_skips`, `two_failing_lanes`), and the
  older cases keep the flit count that they were written against. With the
  setting, only TRAIN blocks in training and TRAIN runs carry a SKIP in the
  runs. No run holds a RECOVER or RESTRIPE request stream for the 448 slots
  after which a SKIP goes ahead of it.
- A word that a deskew FIFO gives out one cycle early is still correct,
  because the write pointer reaches the read side two cycles after the word.
  Such a fault shows only when the lane is the latest and its FIFO runs empty
  twice, so the `skew_offset` run holds each lane the latest for 1,000
  cycles with the lane clock 5000 ppm slow, which empties the FIFO five
  times.
- CI runs the flow through detailed placement, which is most of its time;
  the bench checks now run beside it.
- The three clear TRAIN blocks keep flits of an earlier session out only
  while the round trip between the two ends stays under 48 cycles (the
  training model shows the failure above that). The bench holds the block's
  restart turnaround under 24 cycles and measures 9 to 11; a partner die with
  a much slower turnaround would break the bound.
- The training model finds the window rule for state TRAINING (a fresh
  partner block) unnecessary once the clear blocks are in. The RTL keeps it,
  and a bench case shows that it saves the replays of a far node that goes up
  first.
- A lane search judges skew modulo the 16-word TRAIN block, so a lane late
  by 16 - k words cannot be told from one early by k words. A lane late by
  16 - k words with k within the tolerance lines up one block apart, without
  a train error, and recovery then finds its CRC errors. At a depth of 12
  that is a lane 9 words late or more, and at a depth of 10, 11 words or
  more. This was seen in a scratch copy of the bench with the earlier hold
  limit in cycles, which no committed run repeats; by reasoning the drop by
  distance gives the same lineup. The smoke bench (`tests/smoke/run.sh`)
  shows that 8 words at a depth of 12 give a train error.
- The drop by distance assumes that every lane's synchronizer shows the same
  write count in a cycle, as in simulation. If one lane's synchronizer
  resolves a changing count a cycle later, a lineup at exactly the tolerance
  can read one word beyond it; by reasoning the held lanes then drop their
  words without a train error and line up on the next block.
- At the delivered depth of 7 the skew check after a lineup fails only in
  `skew_offset`, whose lane clock is 500 ppm slow, in searches with a lane
  one word beyond the tolerance, where the run expects the train error (five
  times in a build with a message on that branch, commit `ae6ba98`). By
  reasoning it cannot fail there for a steady skew inside the tolerance: a
  lineup beyond it is dropped while a lane has not shown its word, and once
  every lane has, the wait limit (the tolerance + 2 words) comes before the
  next block.
- SKIP flits reach the checker only while the deskew FIFOs run at their set
  point, which the bench holds with the lane clock 500 ppm slow and one lane
  late, so `skew_offset` sends its SKIP flits with two spoiled lanes in that
  setting alone.
- `skew_search_edge` times its resets at four lane clock edge offsets (3, 6,
  9 and 12 ps after the core clock's), at +500 ppm only, with one lane late
  or early by the tolerance and no spread skews. To reach an offset it
  shortens one half period of the lane clock by up to about 8 ps before
  each reset, while the link is up.
- `skew_search_spread` times its resets in the same way, with the lanes at
  several delays (both ends of the tolerance present). Most of its releases
  put the lane clock's gained word around the cycle in which the lanes of
  delay 0 read one word beyond the tolerance past the latest lanes' word.
  Its six patterns are written for a tolerance of 7 words and scaled to the
  depth under test. Every pattern then keeps only three different delays at
  depth 7, and the first (7 0 2 1 0 1 7 1 0 words on lanes 0 to 8) three at
  depths 7 to 10. At depth 12 its 100 searches take about 25 s.
- `skew_search_phases`, `skew_search_edge` and `skew_search_spread` run at
  depths 7 to 12 in `make bench-depths`, which CI runs, and not in the
  sign-off bench, whose twelve runs and one extra run are all taken; the
  sign-off bench builds at the delivered depth of 7.
- The mutant figures above are for the default draw. A second draw
  (`--seed 2`) caught 21 of 30 and 16 of 20. The runs then gained a split
  TRAIN block, a link drop with write data held at `m_axi`, twelve writes
  behind four open bursts, a dead spare lane at 500 ppm, a slot of inverted
  TRAIN code with the plain tail, and two gaps under one NAK, which brought
  it to 24 of 30. The `skew_offset` run now also realigns with two lanes
  silent and the spare six words late with one wire stuck (exactly seven
  lanes in TRAIN words, so a full FIFO must be a train error), and releases
  the lane domain with lane 2 early by 14 words, which the TRAIN count
  aliases to two words late. The draw then caught 26 of 30 and 20 of 20,
  above the bar of 85%. The second of those cases releases the lane
  reset on a counted lane clock edge with one word of margin, so a change of
  the reset synchroniser's latency makes it fail on a correct design. The
  RTL of `eae01db` changes both draws. Two survivors of the new draws got
  checks (the burst lock and SKIP order at the transmit pins, and writes
  from a far node that goes up first), and the draws caught 30 of 30 and
  20 of 20 (default) and 27 of 30 and 20 of 20 (`--seed 2`). The RTL of
  `be14793` changes the default draw, which catches 29 of 30 and 20 of 20,
  also on the RTL of `4f15cb1`; the `--seed 2` draw still catches 27 of 30
  and 20 of 20 with the same three survivors, also on `4f15cb1`. None of the survivors below changes what a port shows in
  a run of the sign-off bench, which is built at the delivered depth of 7.

| Survivor | Why no run of the sign-off bench catches it |
|---|---|
| `unshown[8]` inverted in `lag_seen` of `lane_destriper` (default draw) | Spare lane 8 is then never counted as unshown, and always counted once shown. At depth 7 the wait limit comes one word after the drop that the mutant loses and discards the same words, and a shown lane's fill never lets a held lane drop below the wait limit, so by reasoning the ports see the same training. `make bench-depths` catches it at depth 12, where the drop must come no later than the wait limit: on the RTL of `4f15cb1`, `skew_search_phases` misses 1 of 112 and `skew_search_edge` 1 of 80 (lane 8 early by 7 words), and both pass at depth 7, as does `skew_search_spread` at both depths. |
| `input_buffer` count of the AW buffer, `!pop` stuck at 1 (`--seed 2`) | A push and a pop meet only while the port answers with SLVERR. The extra count lasts one cycle, its entry is popped unread, and `awready` keeps the same pattern. |
| Bit 0 of the link-down counter's increment stuck at 1 in its sum (`--seed 2`) | The counter adds only when the increment is not zero, and the link-down increment is 0 or 1, so the sum is the same whenever it is used. |
| `parity_error` compared against slot kind 3, which never occurs (`--seed 2`) | The replay parity check is lost, and only a corrupted replay macro word could show it. The bench must not reach inside the design (the mutant and gate-level runs build it from a flat netlist), and the memories start at all zeros or all ones, both of even parity over 34 bits. |

## Using the repository

You need the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout. `rumur` is needed
for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the CI steps: bench with coverage and mutants, the lane search at every deskew depth, reference model, four-state check, flow through detailed placement, `signoff --early`, floorplan check, each with its bad case |
| `make place` | synthesis, floorplan, power grid, rules and placement, with reports and the picture |
| `make cts`, `make global-route`, `make route`, `make final` | the clock trees, routing and the final database with GDS, each stage kept and rerun only when its inputs change |
| `make signoff` | the flow to GDS, the whole `signoff` run and the project's own checks beside it (`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`) |
| `make eco` | the timing ECO on the routed database: setup, hold and slew repair on extracted parasitics, then a reroute of the changed nets (on by default; `ECO=0` skips it) |
| `make layout-picture` | `runs/layout.png` from the GDS |
| `make cell-counts` | cells of the routed database by unit and kind |
| `make power-sources` | rewrite the sign-off supply points from the floorplan's M9 straps (`make check-power-sources` compares them, before every `make signoff`) |
| `make handoff-checks` | the checks of the hand-off views, each with its bad case |
| `make handoff` | the hand-off views in `build/handoff/` from the final database: GDS, abstract LEF, netlist, SPEF, the SDC of each mode and two Liberty models (late and early clock-to-output) at the slow, typical and fast corners. The abstract blocks M6 and M7 in stripes that leave every reserved track open, and the target reads them back to check this (`make handoff-bad-case` widens one stripe over a track, and the check must fail) |
| `make scan-sim` | scan shift simulation through all 16 chains (`SCAN_NETLIST=` a netlist or database) |
| `make bench` | `signoff run signoff/elvan_d2d.toml --only lock,design,bench`. `make bench-read-successor-bad-case` must fail the `link_failure` run on a slave port whose read lists promote the wrong entries (`tests/cases/read_successor/`), and `make bench-majority-bad-case` the `skew_offset` run on a checker whose pattern majority leaves out one lane median (`tests/cases/majority/`) |
| `make bench-depths` | the bench's `skew_search_phases`, `skew_search_edge` and `skew_search_spread` runs built at each deskew depth from 7 to 12 (`PATCHED=` an RTL file in place of its original). `make bench-depths-bad-case` must fail on the destriper without a hold limit, `make bench-depths-edge-bad-case` on the one whose hold limit counts cycles, and `make bench-drop-at-wait-limit-bad-case` on the one whose wait limit can act in the cycle of a drop (`tests/cases/drop_at_wait_limit/`) |
| `make model` | the three Murphi models (about 12 minutes) |
| `make four-state` | four-state reset check in Icarus |
| `tests/smoke/run.sh` | two blocks back to back |

The test command of CI is `make ci`. It prints `N passed, N failed` at the
end. Build results go to `build/`, which you can point at a cache folder with
a link.

## Documents

- `doc/integration.rst`: how to place, clock, constrain, supply and test a
  copy in the base-die top.
- `doc/specification.rst`: the function, protocol, pipeline, memories, clocks
  and floorplan.
- `doc/interface.rst`: ports, registers and the conditions on the attached
  agents and the partner.
- `doc/design_review.rst`: review findings and the run that covers each.
- `doc/protocol_models.rst`: the Murphi models and the flit reference model.
- `runs/`: run table (`runs/runs.csv`) and records.
