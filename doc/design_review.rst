Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and worked concrete cases through it. Each
fault below was shown with a failing case, and the plan was changed as
stated. The last column names the bench run or flow run that covers the fault,
and its state at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 34 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A master streams 16-beat writes to a partner whose ACK round trip is
       240 cycles. With credits riding on ACKs, 48 W credits give one burst
       per 80 cycles instead of 17.
     - high
     - W credits stay at 48, which covers the 24 to 42 cycle loop between two
       copies. The interface description states the 51-cycle condition for
       full rate and the rate beyond it.
     - bench run ``slow_credits`` (rate at 40 and at 240 cycles): passes,
       0.938 and 0.195 beats per cycle
   * - 2
     - A master holds RREADY low for 2,000 cycles with 32 reads outstanding.
       The head stops, the ACK stops, the partner's replay timer expires and
       the link goes down with no flit lost.
     - high
     - The ACK names the first sequence number not yet received. A separate
       release pointer limits the transmitter to head + 255, and that wait is
       not timed.
     - bench run ``rready_hold`` (5,000 cycles, link up, no retry): passes
   * - 3
     - 64 bursts with two SKIP flits take 1,090 cycles (17.03 a burst), and
       two-way traffic adds a B flit per burst (18).
     - medium
     - The figure is the AW to W_LAST span at the transmit pins. No SKIP or
       forced CTRL flit enters a burst of up to 16 beats. A B flit carries up
       to four responses. The two-way rate is its own figure.
     - bench run ``workload`` (``write_burst_cycles`` at most 17.0): passes,
       17.00
   * - 4
     - A narrow 16-beat write took 33 flits, and two read IDs interleaved beat
       by beat needed an R_HDR per beat.
     - medium
     - A WSTRB flit carries eight beats' strobes, and R_HDR binds an ID to one
       of two read contexts.
     - bench run ``narrow_interleave``: passes
   * - 5
     - A partner lane sticks at 0. Every flit and every replay fails its CRC,
       nothing is attributed and no NAK is sent. The restripe marker itself
       crossed the dead lane.
     - high
     - Four consecutive CRC failures start recovery with the retry count and
       timer held. Pattern flits are accepted by 7 of 9 lanes and a failing
       CRC (see case 13).
       Request and marker repeat until confirmed, with a recovery timeout.
     - bench runs ``lane_stuck_rx``, ``lane_stuck_tx``, ``lane_stuck_both``,
       and the link message model: all pass
   * - 6
     - With lane 5 two words behind lane 0 and the partner 300 ppm fast, a
       write-side SKIP deletion removed lane 0's SKIP word and lane 5's data
       word.
     - high
     - SKIP flits are removed at the read side after alignment, by stepping
       every read pointer by two.
     - bench run ``skew_offset`` (500 ppm fast at the largest tolerated
       skew): passes
   * - 7
     - The size rule picked a deskew depth of 4, which tolerates no skew.
     - high
     - Tolerated skew is ``DESKEW_DEPTH`` minus 5 words, at least 2 words are
       required, and the depth is 7 to 12.
     - bench run ``skew_offset`` (at depth 7, 2 words pass and 3 words give
       a train error): passes; ``make bench-depths`` (run
       ``skew_search_phases`` at depths 7 to 12, a lane late or early by the
       tolerance at every phase of the search, ``skew_search_edge``, the
       same with the lane clock 500 ppm fast and resets timed where it gains
       a word, and ``skew_search_spread``, timed in the same way with the
       lanes at several delays up to the tolerance apart): passes
   * - 8
     - A core reset alone cleared the outstanding tables, so accepted reads
       never completed and a half-sent burst was finished by the next one.
     - high
     - ``core_rst_n`` is also the ARESETn of the agents on both AXI4 ports, and
       ``cfg_rst_n`` that of the AXI4-Lite master.
     - bench run ``resets``: passes
   * - 9
     - Rails every 0.27 um stacked straight to M8 put M6 via pads on reserved
       tracks (every 0.256 um) in a quarter of the rows.
     - high
     - Vertical M5 straps join the rails, and M5 joins M8 only at crossings
       whose M6 and M7 pads stay 0.064 um from every reserved track centre.
     - rules report on the routed database of ``full_pass_3``: no shape of
       any net, supplies included, on a reserved track (passes); the report
       fails on trunk wiring below M6, a separate rule
   * - 10
     - A 32-cycle forced CTRL rule let the credit loop reach 58 cycles against
       48 credits.
     - medium
     - Stage counts corrected, owed credits force a CTRL flit after 16 cycles,
       and the W queue grows to 56 if closure adds more than three receive
       registers.
     - bench run ``workload`` (``credit_loop_cycles``): passes, 41 cycles
   * - 11
     - Sixteen equal single-domain scan chains cannot exist with about 1,690
       lane-domain flops and a few hundred configuration flops.
     - medium
     - 13 core chains, 2 lane chains and 1 configuration chain, balanced within
       each domain.
     - scan shift simulation (16 chains pass on the final netlist of
       ``full_pass_3``) and the floorplan and scan check (chains traced):
       pass
   * - 12
     - A small ``cfg_clk`` tree has about 200 ps less latency than the core
       tree, on paths timed as synchronous.
     - medium
     - The ``cfg_clk`` tree is built after the core tree with its latency
       matched to the core mean, and the skew script holds the offset to
       80 ps.
     - skew script on the routed database of ``full_pass_3``: offset
       -3.1 ps, passes (the same script fails on the core clock's own skew,
       113.6 ps, a separate limit)

A second review of the plan worked six more cases through it by reading
alone. Each became a bench phase, run on the design as it stood. Cases 13 and
17 failed and were fixed. The other four already held, and each phase was seen
to fail on a copy of the RTL with the guarding logic removed.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 34 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A write beat repeats the TRAIN word with count 0 on the six payload
       lanes, and the spare lane adds a seventh copy. The receiver takes the
       beat for a TRAIN flit and drops it, and every bit-identical replay too,
       until the retry limit takes the link down.
     - high
     - A slot is a pattern flit only when its CRC fails as well, and every
       pattern word fails the CRC by construction (checked for all 222 words
       by the reference model). SKIP removal at the read side applies the same
       rule.
     - bench run ``skew_offset``, phase ``pattern_payloads`` (beats with
       seven pattern words both ways, one timed above the set point): passes;
       failed before the fix
   * - 14
     - A replayed B flit carries credit totals older than a CTRL flit that
       arrived before it, and an old ACK arrives after a timer replay.
     - high
     - Already handled: a piggyback field is applied only if its timestamp is
       not older than the last applied one.
     - bench run ``crc_errors``, phases ``stale_piggyback`` and
       ``stale_ack_replay``: pass
   * - 15
     - The partner's core is reset while this die has an acknowledged read
       outstanding, and the partner restarts at sequence 0.
     - high
     - Already handled: a full TRAIN block without the link-up bit takes the
       link down, and cleanup answers the read with SLVERR.
     - bench run ``resets``, phase ``partner_core_reset``: passes
   * - 16
     - After a link-down, a slow local slave answers an old read with ID 5,
       and the answer meets a new read with ID 5 after retraining.
     - high
     - Already handled: the master port counts issued transactions, discards
       their responses in cleanup, and cleanup holds the link down until all
       are answered.
     - bench run ``link_failure``, phase ``stale_responses``: passes
   * - 17
     - One wire of a lane sticks at 0. Flits with a 1 on it fail in every
       copy while the flits around them pass, so four consecutive failures
       never occur, nothing is attributed, and the fixed TRAIN word hides the
       fault.
     - high
     - Four CRC failures without ACK movement also start recovery. Blocks 2
       and 4 of a TRAIN run are complemented, and a lane fails when it is
       wrong in more than a quarter of the run.
     - bench runs ``lane_stuck_rx``, ``lane_stuck_tx``, ``lane_stuck_both``,
       phase ``wire_stuck``: pass; failed before the fix
   * - 18
     - A master sends AW, then AR, and its W data waits on the read; two
       dies locked in bursts without W credits wait on each other's B.
     - high
     - Already handled: the burst lock gives priority to W only while a beat
       and its credit are present, lapses after 16 cycles, and other classes
       and SKIP flits pass meanwhile.
     - bench run ``rready_hold``, phases ``write_after_read`` and
       ``locked_bursts_stall``: pass

A change made after the RTL freeze, for a failure that a sign-off run showed,
is kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 34 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - In the sign-off timing of ``full_pass_3`` (func, SS), ``m_axi_wready``
       reaches the enables of the W queue's entry clock gates through the
       queue's bypass and through the WLAST handshake in the burst count that
       gates W data. The gates' clock pins sit 180 ps ahead of the mean
       register arrival that the 400 ps port budget counts from, and 55
       endpoints miss setup by up to 39.3 ps. Nine more, up to 5.6 ps short,
       run from the burst table through the zero-strobe beat decision into
       the queue's entry data.
     - high
     - A two-place register slice stands between the W queue and the
       ``m_axi_w`` port, and ``m_axi_wready`` and the WLAST handshake reach
       only flops. The burst count that lets data into the slice counts last
       beats as they enter it, the address limit of four bursts uses its
       registered count, and each zero-strobe beat of cleanup is pushed from
       a register. Credits are still returned at the port handshake, so the
       queue and slice never hold more than the 48 credited beats. The W
       credit loop becomes 25 to 43 cycles, so the queue grows to 56 once
       closure adds more than two receive registers. The AW and AR queues keep
       their bypass, because ``m_axi_arready`` and ``m_axi_awready`` reach
       their clock gates with +16.5 ps and +74.3 ps at the same corner.
     - bench runs ``workload`` (17.00 cycles a burst, credit loop 42 cycles),
       ``slow_credits`` and ``link_failure``: pass; the sign-off timing of the
       next full pass
