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

The picture shows the routed layout of run `full_pass_3`: the signal layers M2
to M7 in grey, the M8 straps in blue and the M9 straps in red, the reorder
window's two macro pairs center-west and the replay buffer's two pairs
center-east in amber, the TSV keep-out hatched in the southeast corner, and the
pin edges in green (west, north, and the south span west of the keep-out).

**The design is not signed off.** The third full pass (`full_pass_3`,
`runs/06_third_full_pass.rst`) took the frozen RTL of commit `8b330eb` with
the flow of commit `45a9824` from an empty build folder to a routed database
and GDS, and `make signoff` ran the whole `signoff` command and the
project's own checks on it. The verdict was `SIGNOFF FAIL`: ten checks
failed only because their pending rows, written before any routed database
existed, no longer matched a failure. Those rows are removed, and every item
that failed stands in `signoff/pending` with its figure and cause; no run has
been made with the new list yet. What stays open
is setup (-39.3 ps) and hold (-3.9 ps), static IR drop (15.7% against 3%),
8 routing violations with 2 shorts, clock pin slew in the W queue, core
clock skew (113.6 ps against 80 ps) and trunk wiring below M6. Flow figures
below come from that run's sign-off reports and own checks unless marked;
the bench figures from the same run.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 909 ps, setup slack >= 0 | -39.3 ps, 65 endpoints, TNS -976 ps; worst path `m_axi_wready` into a W queue clock-gate enable | `full_pass_3`, `signoff` slack |
| Receive lane clock | 909 ps | +340.6 ps | `full_pass_3`, `signoff` slack |
| AXI4-Lite clock | 1818 ps | +368.6 ps | `full_pass_3`, `signoff` slack |
| Hold at SS, TT and FF | >= 0 | -3.9 ps at FF, 6 W queue scan links | `full_pass_3`, `signoff` slack |
| Clock skew, each clock | 80 ps | core 113.6 ps, receive 33.4 ps, AXI4-Lite 5.5 ps (slow corner, extracted) | `full_pass_3`, `make clock-skew` |
| `cfg_clk` to `core_clk` offset | 80 ps | -3.1 ps | `full_pass_3`, `make clock-skew` |
| Clock pin slew at TT | 60 ps | 112.1 ps on 15 of 18,777 pins (W queue entries) | `full_pass_3`, `signoff` clocks |
| Instances | about 50,000 | 69,614 standard cells, taps and fill aside (60,060 after synthesis) | `full_pass_3`, `scripts/utilization.py` |
| Utilization at the start | 52% | 52.0% after placement; 58.2% routed | `full_pass_3`, `scripts/utilization.py` |
| Outline | 1.6 : 1 | 217.1 x 136.1 um die | `full_pass_3` |
| SLVT share | at most 32% | 0.57% | `full_pass_3`, `scripts/slvt_share.py` |
| Write burst, 16 beats | 17.0 cycles | 17.00 | `full_pass_3`, bench run `workload` |
| Two-way rate | reported | 1.709 beats per cycle | `full_pass_3`, bench run `workload` |
| W credit loop | below 48 credits | 41 cycles | `full_pass_3`, bench run `workload` |
| NAK recovery | 16 cycles | 9 | `full_pass_3`, bench run `crc_errors` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches (one exclusion) | `full_pass_3`, `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `full_pass_3`, `signoff` mutants |
| Static IR drop | 19 mV (3%) | 97.6 mV (13.9%) on VDD, 110.2 mV (15.7%) on VSS | `full_pass_3`, `signoff` ir |
| Power | reported | 85.5 mW on the bench workload | `full_pass_3`, `signoff` power |
| Detailed routing | no violation | 8 violations, 2 of them shorts on M6 | `full_pass_3`, `signoff` routing |
| DRC | no violation | none in the 62 of 308 windows that the deck ran on | `full_pass_3`, `signoff` drc |
| Manufacturing rules report | zero violations | 0 shapes on reserved tracks, 0 padding violations, every trunk net with its rule; 3,797 trunk runs off M6 and M7 | `full_pass_3`, `make rules-report` |
| Scan chains | 16, balanced within 10% per domain | 16 chains pass the shift simulation on the final netlist (1,304 to 1,305, 832 to 833, 152 flops) | `full_pass_3`, `make scan-sim` |

Timing is read with scan flops, clock gates, 5% OCV, the 10% macro derate
and the uncertainties in. The SRAM macros have typical timing views only, so
every figure that depends on them is an estimate, power and drop included.

## RTL freeze

The RTL is frozen at commit `8b330eb`. A later RTL change needs a reason from
a report, a review or a failing test. Reasons on record: the sign-off timing
of `full_pass_3` (and the global-route timing of `full_pass_1`) puts
`m_axi_wready` into the W queue's clock-gate enables through the queue's
bypass (`store_write` waits for the pop), 39 ps short; the global-route
timing of `full_pass_2` a 14-gate sequence computation behind a long wire
from the master port's R type register to `u_arbiter.tx_next_seq`.

Changes after the freeze: the master port passes W beats through a
two-place register slice between the W queue and the `m_axi_w` port, and
counts bursts and pushes cleanup beats from registers, so that `m_axi_wready`
reaches only flops. The reason is the setup class of `full_pass_3` from
`m_axi_wready` into the W queue clock-gate enables. The W credit loop becomes
25 to 43 cycles, and the workload run measures 42. No full pass has run on
the change yet.

## What is closed and what is open

Closed:
- Specification, interface description and design review table (`doc/`),
  with the six cases of the second review: two fixed (payloads that look like
  pattern flits, a wire stuck at one value), four shown to hold.
- Two Murphi models of the link protocol and its pipeline (`make model`,
  outside CI), and the flit reference model, which checks that all 222
  pattern words fail the CRC.
- Full-size RTL of every unit, frozen at `8b330eb`.
- The testbench (twelve runs and one extra run), coverage 99.9% of lines and
  99.8% of branches, mutants 30 of 30 and 20 of 20, the four-state check.
- A routed database and GDS of the full block from `make` on an empty build
  folder, and one whole `make signoff` on it (`full_pass_3`, commit
  `45a9824`): lock, design, bench, coverage, mutants, gatesim, size, equiv,
  rtl, structure, crossings, placement, macros, grid, power, parasitics,
  corners, sdc, constrained, exceptions and drc pass their items.
- Scan: 16 chains (13 core, 2 receive, 1 configuration; 1,304 to 1,305,
  832 to 833 and 152 flops), stitched after global placement and regrouped
  along the tree; the shift simulation passes on the final netlist.
- Clock trees with balancing of the gated branches and the `cfg_clk` root
  delay (offset -3.1 ps routed); hold repair on the HB4xp67 delay cell.
- Macro pins on their M4 tracks; global routing with no overflow.
- Utilization 58.2% and SLVT share 0.57% on the routed database.
- `make handoff` writes the GDS, an abstract LEF with the reserved M6 and M7
  tracks left open (532 and 848, checked), the netlist, SPEF, the mode SDCs
  and a Liberty model per corner, each corner in a session of its own; it has
  run on the routed database of `full_pass_3`. The views are build results
  and are not committed.
- CI (`make ci`) passes on commit `e1060a8` in a fresh clone, in about 20
  minutes on 8 threads.

Open (each listed in `signoff/pending`):
- Setup -39.3 ps on `m_axi_wready` into W queue clock-gate enables (65
  endpoints), hold -3.9 ps on 6 W queue scan links.
- Static IR drop of 13.9% on VDD and 15.7% on VSS against 3%, worst at the
  reorder window macros. The median cell sees 32 mV on VDD and 34 mV on VSS,
  so the grid as a whole is too weak; its script had estimated under 6 mV.
- 8 routing violations, two of them M6 shorts between W queue entry clock
  nets, which LVS also finds; the route stage of `full_pass_3` stopped after
  its fifth iteration (iterations 0 to 4).
- Core clock skew 113.6 ps against 80 ps, and clock pin slew at TT of
  112.1 ps against 60 ps on 15 W queue entry flops.
- Data slew over 0.32 ns on 45 to 62 pins a corner, and four `scan_out`
  ports driven straight from a chain flop; commit `a35692b` gives every
  `scan_out` a buffer, tried through placement only.
- The rules report finds 3,797 trunk wire runs off M6 and M7: the detailed
  router leaves the global router's M6 and M7 guides for lower layers.
- No timing ECO on the routed database yet. A draft stage repaired setup
  and hold on the extracted database (7 resized cells, one buffer, 137 delay
  cells), but its detailed route of the 310 changed nets reported 2.7 million
  violations in its first iteration and was stopped; it is not in the flow.

## Known weaknesses

- The block holds 69,614 standard cells against the planned 50,000; hold
  delay cells and clock buffers are about a tenth of them.
- Cells cover 86 to 92% of the rows in the W queue region above the east
  replay macros after the tree, against 58% on average; the clock skew, clock
  pin slew, shorts and scan-link hold misses all sit there.
- The route stage runs detailed routing on 14 threads alone, bounded since
  commit `45a9824`; `full_pass_3` ran iterations 0 to 4, and the bound is now
  iterations 0 to 10, not yet tried.
- The abstract's stripes on M6 and M7 are wider than 0.032 um, so a router
  that applies the wide-metal spacing to them sees too little room beside a
  reserved track; the metal of the block itself keeps the minimum spacing.
- The hand-off Liberty models carry no timing exception, so the top must
  give `scan_en` and `test_mode` their five-cycle multicycle itself.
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
- CI took 26 minutes on the last landing, over its 20-minute aim, since it
  runs the flow through detailed placement; clones on 8 threads took 17 and
  20.
- The mutant figures above are for the default draw. A second draw
  (`--seed 2`) caught 21 of 30 and 16 of 20. The runs then gained a split
  TRAIN block, a link drop with write data held at `m_axi`, twelve writes
  behind four open bursts, a dead spare lane at 500 ppm, a slot of inverted
  TRAIN code with the plain tail, and two gaps under one NAK. The draw now
  catches 24 of 30 and 20 of 20, still below the bar of 85% for the first
  set. None of the six survivors changes what a port shows in a short run,
  as the table gives.

| Survivor | Why no run catches it |
|---|---|
| `input_buffer` count of the AW buffer, `!pop` stuck at 1 | A push and a pop meet only while the port answers with SLVERR. The extra count lasts one cycle, its entry is popped unread, and `awready` keeps the same pattern. |
| `lane_wait_full` without lane 2 | Another waiting lane reaches the wait limit at most two words later, and the same train error and realignment follow. |
| Lane 8 inverted TRAIN tail in `head_train_word` | It feeds only `training_seen`, which differs only when exactly seven lanes, lane 8 among them, show an inverted TRAIN word while a lane waits full. Plain TRAIN blocks raise the same train error. |
| Lane 8 bit 0 left out of one term of the checker's group median | The majority word changes only when three lanes are wrong, and such a slot is no pattern flit in either case. |
| `parity_error` compared against slot kind 3, which never occurs | The replay parity check is lost, and only a corrupted replay macro word could show it. |
| LINK_DOWN_COUNT saturating at 0xFFFB_FFFF | The counter would need more than four billion link downs. |

## Using the repository

You need the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout. `rumur` is needed
for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the CI steps: bench with coverage and mutants, reference model, four-state check, flow through detailed placement, `signoff --early`, floorplan check, each with its bad case |
| `make place` | synthesis, floorplan, power grid, rules and placement, with reports and the picture |
| `make cts`, `make global-route`, `make route`, `make final` | the clock trees, routing and the final database with GDS, each stage kept and rerun only when its inputs change |
| `make signoff` | the flow to GDS, the whole `signoff` run and the project's own checks beside it (`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`) |
| `make layout-picture` | `runs/layout.png` from the GDS |
| `make handoff` | the hand-off views in `build/handoff/` from the final database: GDS, abstract LEF, netlist, SPEF, the SDC of each mode and a Liberty model at the slow, typical and fast corners. The abstract blocks M6 and M7 in stripes that leave every reserved track open, and the target reads them back to check this (`make handoff-bad-case` widens one stripe over a track, and the check must fail) |
| `make scan-sim` | scan shift simulation through all 16 chains (`SCAN_NETLIST=` a netlist or database) |
| `make bench` | `signoff run signoff/elvan_d2d.toml --only lock,design,bench` |
| `make model` | both Murphi models (about 8 minutes) |
| `make four-state` | four-state reset check in Icarus |
| `tests/smoke/run.sh` | two blocks back to back |

The test command of CI is `make ci`. It prints `N passed, N failed` at the
end. Build results go to `build/`, which you can point at a cache folder with
a link.

## Documents

- `doc/specification.rst`: the function, protocol, pipeline, memories, clocks
  and floorplan.
- `doc/interface.rst`: ports, registers and the conditions on the attached
  agents and the partner.
- `doc/design_review.rst`: review findings and the run that covers each.
- `doc/protocol_models.rst`: the Murphi models and the flit reference model.
- `runs/`: run table (`runs/runs.csv`) and records.
