// Elvan-D2D testbench package

package d2d_tb_pkg;

  // Flit types
  localparam bit [3:0] TYPE_IDLE    = 4'd0;
  localparam bit [3:0] TYPE_CTRL    = 4'd1;
  localparam bit [3:0] TYPE_AW      = 4'd2;
  localparam bit [3:0] TYPE_AR      = 4'd3;
  localparam bit [3:0] TYPE_W       = 4'd4;
  localparam bit [3:0] TYPE_W_LAST  = 4'd5;
  localparam bit [3:0] TYPE_WSTRB   = 4'd6;
  localparam bit [3:0] TYPE_R_HDR   = 4'd7;
  localparam bit [3:0] TYPE_R0      = 4'd8;
  localparam bit [3:0] TYPE_R0_LAST = 4'd9;
  localparam bit [3:0] TYPE_R1      = 4'd10;
  localparam bit [3:0] TYPE_R1_LAST = 4'd11;
  localparam bit [3:0] TYPE_B       = 4'd12;

  // Pattern codes
  localparam bit [7:0] CODE_TRAIN    = 8'hD2;
  localparam bit [7:0] CODE_SKIP     = 8'h4B;
  localparam bit [7:0] CODE_RECOVER  = 8'hE1;
  localparam bit [7:0] CODE_RESTRIPE = 8'h96;

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_EXOKAY = 2'd1;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  // Register map
  localparam bit [11:0] REG_ID               = 12'h000;
  localparam bit [11:0] REG_CTRL             = 12'h004;
  localparam bit [11:0] REG_STATUS           = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS       = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE       = 12'h010;
  localparam bit [11:0] REG_REPLAY_TIMEOUT   = 12'h014;
  localparam bit [11:0] REG_RETRY_LIMIT      = 12'h018;
  localparam bit [11:0] REG_LANE_THRESHOLD   = 12'h01C;
  localparam bit [11:0] REG_RECOVERY_TIMEOUT = 12'h020;
  localparam bit [11:0] REG_NAK_REPLAYS      = 12'h024;
  localparam bit [11:0] REG_TIMER_REPLAYS    = 12'h028;
  localparam bit [11:0] REG_CRC_ERRORS       = 12'h02C;
  localparam bit [11:0] REG_UNATTRIBUTED     = 12'h030;
  localparam bit [11:0] REG_LINK_DOWNS       = 12'h034;
  localparam bit [11:0] REG_LANE_ERRORS      = 12'h040;

  localparam int IRQ_LINK_DOWN   = 0;
  localparam int IRQ_LINK_UP     = 1;
  localparam int IRQ_RESTRIPE    = 2;
  localparam int IRQ_TRAIN_ERROR = 3;
  localparam int IRQ_LANE_ERROR  = 4;

  // AW and AR payload[80:0], field order as on the link
  typedef struct packed {
    bit [7:0]  id;
    bit [47:0] addr;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit        lock;
    bit [3:0]  cache;
    bit [2:0]  prot;
    bit [3:0]  qos;
  } axi_addr_t;

  // Scoreboard entries carry the transaction tag of the issuing agent
  typedef struct packed {
    bit [31:0] tag;
    axi_addr_t a;
  } addr_entry_t;

  typedef struct packed {
    bit [31:0]  tag;
    bit [127:0] data;
    bit [15:0]  strb;
    bit         last;
  } wbeat_entry_t;

  typedef struct packed {
    bit [31:0] tag;
    bit [1:0]  resp;
  } bresp_entry_t;

  typedef struct packed {
    bit [31:0]  tag;
    bit [127:0] data;
    bit [1:0]   resp;
    bit         last;
  } rbeat_entry_t;

  typedef struct packed {
    bit [31:0] tag;
    bit [7:0]  len;
    bit [7:0]  count;
  } read_track_t;

  // Deskew depth, the design's default unless the build sets ELVAN_BENCH_DESKEW_DEPTH, and the
  // lane skew it tolerates in words
`ifdef ELVAN_BENCH_DESKEW_DEPTH
  localparam int DESKEW_DEPTH = `ELVAN_BENCH_DESKEW_DEPTH;
`else
  localparam int DESKEW_DEPTH = 7;
`endif
  localparam int SKEW_TOLERANCE = DESKEW_DEPTH - 5;

  // Run state
  real core_period_ns = 0.909;
  int  cycle_count = 0;
  bit  checks_enabled = 0;
  bit  expect_link_stable = 0;
  bit  expect_never_up = 0;
  bit  expect_no_delivery = 0;
  int  link_drops = 0;
  bit  background_on = 0;
  int  background_round = 0;
  int  partner_tx_spare_changes = 0;
  int  partner_rx_spare_changes = 0;
  int  errors = 0;
  bit  finish_request = 0;
  string test_name = "";

  // Local master on s_axi towards the partner's memory
  addr_entry_t  s_cmd_aw[$];
  wbeat_entry_t s_cmd_w[$];
  addr_entry_t  s_cmd_ar[$];
  addr_entry_t  s_aw_expect[$];
  wbeat_entry_t s_w_expect[$];
  addr_entry_t  s_ar_expect[$];
  bresp_entry_t s_b_sent[256][$];
  rbeat_entry_t s_r_sent[256][$];
  bit           tag_err_ok[bit [31:0]];
  bit           s_err_window = 0;
  int           s_writes_done = 0;
  int           s_reads_done = 0;
  int           s_writes_accepted = 0;
  int           s_reads_accepted = 0;
  int           s_outstanding = 0;
  int           s_open_writes = 0;
  int           s_open_reads = 0;
  int           s_open_reads_max = 0;
  int           s_slverr_beats = 0;
  int           s_slverr_writes = 0;
  int           s_rready_mode = 0;
  int           s_bready_mode = 0;
  int           s_valid_gaps = 0;
  bit [31:0]    next_tag = 1;

  // Partner's remote master towards the local slave on m_axi
  addr_entry_t  rm_aw_q[$];
  wbeat_entry_t rm_w_q[$];
  addr_entry_t  rm_ar_q[$];
  addr_entry_t  m_aw_expect[$];
  wbeat_entry_t m_w_expect[$];
  addr_entry_t  m_ar_expect[$];
  bresp_entry_t m_b_sent[256][$];
  rbeat_entry_t m_r_sent[256][$];
  int           rm_writes_done = 0;
  int           rm_reads_done = 0;
  bit           m_cleanup_ok = 0;
  int           m_cleanup_beats = 0;
  int           m_ready_mode = 0;
  bit           m_interleave = 0;
  bit           m_hold_reads = 0;
  int           m_pending_responses = 0;
  int           m_reads_seen = 0;
  int           m_reads_answered = 0;

  // AXI4-Lite commands for the register agent
  typedef struct packed {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    bit [7:0]  aw_lag;
    bit [7:0]  w_lag;
    bit        with_read;
    bit [11:0] read_addr;
  } lite_cmd_t;

  typedef struct packed {
    bit [31:0] rdata;
    bit [1:0]  rresp;
    bit [1:0]  bresp;
  } lite_result_t;

  lite_cmd_t    lite_cmd_q[$];
  lite_result_t lite_result_q[$];

  // Memories behind the two far ends, and what the bench expects in them
  bit [127:0] remote_mem[bit [47:0]];
  bit [127:0] local_mem[bit [47:0]];
  bit [127:0] remote_expected[bit [47:0]];
  bit [127:0] local_expected[bit [47:0]];

  // Partner knobs
  real rx_ppm = 0.0;
  int  rx_skew[9] = '{default: 0};
  int  rx_stuck_lane = -1;
  int  rx_stuck_lane2 = -1;
  bit  rx_stuck_value = 0;
  int  tx_stuck_lane = -1;
  int  tx_stuck_lane2 = -1;
  bit  tx_stuck_value = 0;
  int  rx_stuck_wire = -1;
  int  tx_stuck_wire = -1;
  int  credit_delay = 0;
  int  ack_delay = 0;
  bit  partner_freeze = 0;
  bit  partner_corrupt_all = 0;
  bit  partner_corrupt_fixed = 0;
  int  spoil_skip_flits = 0;
  bit [8:0] spoil_skip_lanes = '0;
  bit [19:0] spoil_skip_bits = 20'h80100;
  int  garbage_after_replay = 0;
  bit  partner_rogue = 0;
  bit  partner_interleave = 0;
  int  partner_replay_timeout = 1024;
  int  partner_retry_limit = 4;
  int  partner_recovery_timeout = 4096;
  int  link_delay = 0;
  bit  partner_ack_hold = 0;
  bit [15:0] corrupt_dut_run = '0;
  int  send_twice_type = -1;
  bit  corrupt_dut_ctrl = 0;
  bit  corrupt_partner_ctrl = 0;
  bit  corrupt_marker_end = 0;
  int  corrupt_dut_seq = -1;
  int  partner_skip_interval = 256;
  bit  partner_hold_ctrl = 0;
  // Send a TRAIN block without the link-up bit in two halves, with this many slots of traffic between
  int  split_train_gap = -1;
  int  split_train_words = 0;
  // Slots that carry one word on all nine lanes
  int  repeated_word_slots = 0;
  bit [19:0] repeated_word = '0;
  // Count pattern slots towards the SKIP interval and put overdue SKIPs into pattern streams.
  // Left clear, the partner counts flits only and sends SKIPs between flits, as the older runs expect.
  bit  partner_skip_all_slots = 0;
  bit  partner_run_skips = 0;
  bit  partner_hold_new = 0;
  bit  partner_hold_on_inject = 0;
  bit  partner_replay_now = 0;
  bit  partner_hold_reads = 0;
  bit  partner_hold_w = 0;
  bit  partner_slave_w_after_b = 0;
  int  partner_b_latency = 4;
  // Restart the partner's training in place of its TRAIN word with this count, once it has sent
  // TRAIN words with its aligned bit; it stays in training until then
  int  partner_restart_count = -1;
  // Keep the partner in training, or its aligned bit clear as if its receiver had not aligned
  bit  partner_hold_training = 0;
  bit  partner_hide_aligned = 0;
  // Take the partner up at the end of an aligned TRAIN block, after this many such blocks,
  // whatever the DUT's aligned bit, for this many slots, and then down again
  int  partner_rogue_up_slots = 0;
  int  partner_rogue_up_blocks = 0;
  // Invert one bit of lane 3 in this many consecutive data slots towards the DUT, from the
  // slot after a W beat that is not the last of its burst
  int  corrupt_rx_slots = 0;
  // Extra delay of the partner's AW credit returns, in core cycles
  int  aw_credit_delay = 0;
  bit [11:0] forced_nak_first[$];
  bit [7:0]  forced_nak_count[$];
  bit  record_duplicates = 0;
  bit  duplicate_seen[int];
  bit  s_w_hold = 0;
  bit  m_hold_writes = 0;
  bit  m_w_after_b = 0;
  bit  m_w_stop = 0;
  int  m_b_latency = 3;

  // Error injection requests: corrupt the next first transmission of a type
  typedef struct packed {
    bit [3:0]   type_code;
    bit [179:0] flip;
  } inject_t;
  inject_t inject_rx_q[$];
  inject_t inject_tx_q[$];
  int injected_rx_seq = 0;
  int injected_rx_unseq = 0;
  int injected_tx_seq = 0;
  int injected_tx_unseq = 0;
  int injected_rx_lane_hits[9] = '{default: 0};
  int injected_rx_unmatched = 0;
  bit send_reserved_flit = 0;

  // Partner observations
  bit partner_up = 0;
  int partner_link_downs = 0;
  int partner_nak_replays = 0;
  int partner_timer_replays = 0;
  int partner_naks_sent = 0;
  int partner_crc_errors = 0;
  int partner_recoveries = 0;
  int partner_tx_spare = 8;
  int partner_rx_spare = 8;
  int partner_runs_sent = 0;
  int partner_markers_sent = 0;
  int partner_dup_flits = 0;
  int partner_delivered = 0;
  int partner_r_beats_sent = 0;
  int partner_b_sent = 0;
  int partner_release_stalls = 0;
  int partner_twice_sent = 0;
  int partner_stale_replays = 0;
  int rm_outstanding = 0;
  bit partner_w_in_burst = 0;
  int partner_tx_next = 0;
  int partner_since_skip = 0;
  int partner_forced_replays = 0;
  int partner_rx_ack = 0;
  int partner_lookalike_flits = 0;
  int partner_lookalike_seq = -1;
  bit [19:0] partner_lookalike_word = '0;
  int partner_w_stalls = 0;
  int stale_carrier_ack = -1;
  int stale_carrier_seq = -1;
  int rx_gain_count = 0;
  int partner_stream_skips = 0;
  int partner_pb_refreshes = 0;
  int partner_two_lane_downs = 0;
  int partner_restarts = 0;
  int partner_aligned_words = 0;
  int partner_train_word = -1;

  // Measurements at the DUT's pins
  real span_sum = 0.0;
  int  span_count = 0;
  int  span_max = 0;
  int  flits_per_burst_max = 0;
  int  nak_recovery_max = -1;
  int  nak_recovery_count = 0;
  int  nak_recovery_excused = 0;
  int  nak_send_max = -1;
  int  nak_send_count = 0;
  int  credit_turnaround_max = -1;
  int  credit_turnaround_count = 0;
  bit  beat_window_open = 0;
  int  beat_window_tx = 0;
  int  beat_window_rx = 0;
  real beat_window_start = 0.0;
  real beat_window_end = 0.0;
  int  tx_w_beats = 0;
  real tx_w_last_time = 0.0;
  int  tx_r_hdr_flits = 0;
  int  tx_r_data_flits = 0;
  int  tx_pattern_flits = 0;
  int  tx_replayed_flits = 0;
  int  tx_train_flagged = 0;
  int  tx_train_down_words = 0;
  int  tx_inverted_words = 0;
  int  tx_recover_flits = 0;
  int  tx_skip_flits = 0;
  int  tx_restripe_requests = 0;
  int  tx_skip_gap_max = 0;
  int  tx_aw_flits = 0;
  int  tx_ar_flits = 0;
  int  tx_lookalike_flits = 0;
  int  tx_lookalike_seq = -1;
  bit [19:0] tx_lookalike_word = '0;
  int  tx_burst_breaks = 0;
  int  tx_nak_flits = 0;
  int  tx_skip_after_lock = 0;
  int  partner_flits_ahead = 0;
  int  dut_seq_next = 0;

  // Report an error once per occurrence and ask the top to stop
  function automatic void bench_error(string message);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    finish_request = 1;
  endfunction

  // CRC-16 with polynomial 0x1021, initial value 0xFFFF, over flit[159:16]
  function automatic bit [15:0] flit_crc(bit [159:0] flit);
    bit [15:0] crc = 16'hFFFF;
    for (int i = 159; i >= 16; i--) begin
      bit feedback = crc[15] ^ flit[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [15:0] bytes_crc(bit [71:0] message);
    bit [15:0] crc = 16'hFFFF;
    for (int i = 71; i >= 0; i--) begin
      bit feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [159:0] build_flit(bit [11:0] seq, bit [3:0] type_code, bit [127:0] payload);
    bit [159:0] flit;
    flit = {seq, type_code, payload, 16'h0000};
    flit[15:0] = flit_crc(flit);
    return flit;
  endfunction

  function automatic bit crc_good(bit [159:0] flit);
    return flit_crc(flit) == flit[15:0];
  endfunction

  function automatic bit is_sequenced(bit [3:0] type_code);
    return type_code >= TYPE_AW && type_code <= TYPE_B;
  endfunction

  function automatic bit has_pb(bit [3:0] type_code);
    return type_code == TYPE_CTRL || type_code == TYPE_AW || type_code == TYPE_AR ||
           type_code == TYPE_R_HDR || type_code == TYPE_B;
  endfunction

  function automatic bit is_r_class(bit [3:0] type_code);
    return type_code >= TYPE_R_HDR && type_code <= TYPE_R1_LAST;
  endfunction

  function automatic bit is_r_data(bit [3:0] type_code);
    return type_code >= TYPE_R0 && type_code <= TYPE_R1_LAST;
  endfunction

  function automatic bit is_w_beat(bit [3:0] type_code);
    return type_code == TYPE_W || type_code == TYPE_W_LAST;
  endfunction

  // Lane map: logical lane k sits on physical lane k below the spare, k + 1 above
  function automatic int physical_lane(int logical, int spare);
    return (logical < spare) ? logical : logical + 1;
  endfunction

  function automatic bit [19:0] pattern_word(bit [7:0] code, bit [3:0] arg, bit [3:0] count);
    return {code, arg, count, 4'hA};
  endfunction

  function automatic bit [179:0] pattern_lanes(bit [19:0] word);
    return {9{word}};
  endfunction

  function automatic bit [179:0] stripe(bit [159:0] flit, int spare, bit [19:0] spare_word);
    bit [179:0] lanes;
    for (int k = 0; k < 8; k++)
      lanes[20*physical_lane(k, spare) +: 20] = flit[20*k +: 20];
    lanes[20*spare +: 20] = spare_word;
    return lanes;
  endfunction

  function automatic bit [159:0] destripe(bit [179:0] lanes, int spare);
    bit [159:0] flit;
    for (int k = 0; k < 8; k++)
      flit[20*k +: 20] = lanes[20*physical_lane(k, spare) +: 20];
    return flit;
  endfunction

  // A complemented TRAIN word, sent in the second and fourth blocks of a TRAIN run
  function automatic bit inverted_train_word(bit [19:0] word);
    return word[3:0] == 4'h5 && word[19:12] == ~CODE_TRAIN;
  endfunction

  function automatic bit valid_pattern_word(bit [19:0] word);
    return (word[3:0] == 4'hA &&
            (word[19:12] == CODE_TRAIN || word[19:12] == CODE_SKIP ||
             word[19:12] == CODE_RECOVER || word[19:12] == CODE_RESTRIPE)) ||
           inverted_train_word(word);
  endfunction

  // The word as sent before any complement
  function automatic bit [19:0] plain_word(bit [19:0] word);
    return inverted_train_word(word) ? ~word : word;
  endfunction

  // Seven of the nine lanes carry the same pattern word
  function automatic bit pattern_majority(bit [179:0] lanes, output bit [19:0] word);
    word = '0;
    for (int candidate = 0; candidate < 3; candidate++) begin
      bit [19:0] probe = lanes[20*candidate +: 20];
      int agree = 0;
      if (!valid_pattern_word(probe))
        continue;
      for (int p = 0; p < 9; p++)
        if (lanes[20*p +: 20] == probe)
          agree++;
      if (agree >= 7) begin
        word = probe;
        return 1;
      end
    end
    return 0;
  endfunction

  // A slot is a pattern flit when its CRC fails on the given map and seven lanes agree
  function automatic bit find_pattern(bit [179:0] lanes, int spare, output bit [19:0] word);
    word = '0;
    if (crc_good(destripe(lanes, spare)))
      return 0;
    return pattern_majority(lanes, word);
  endfunction

  // Payload that repeats a word on logical lanes 1 to 6, with payload[3:0] as lane 0's top nibble
  function automatic bit [127:0] lookalike_payload(bit [19:0] word, bit [3:0] top);
    bit [159:0] flit = '0;
    for (int k = 1; k < 7; k++)
      flit[20*k +: 20] = word;
    flit[19:16] = word[19:16];
    flit[143:140] = top;
    return flit[143:16];
  endfunction

  // Top nibble that makes the CRC complete lane 0 to a further copy of the word, or -1
  function automatic int lookalike_top(bit [19:0] word, bit [11:0] seq, bit [3:0] type_code);
    for (int top = 0; top < 16; top++) begin
      bit [159:0] flit = build_flit(seq, type_code, lookalike_payload(word, 4'(top)));
      if (flit[15:0] == word[15:0])
        return top;
    end
    return -1;
  endfunction

  // First sequence number at or after a start where such a flit of the type exists
  function automatic int next_lookalike_seq(bit [19:0] word, bit [3:0] type_code, int from);
    for (int i = 0; i < 4096; i++)
      if (lookalike_top(word, 12'(from + i), type_code) >= 0)
        return (from + i) % 4096;
    return -1;
  endfunction

  // Piggyback fields
  function automatic bit [127:0] pb_payload(bit [8:0] ack, bit [8:0] release_ptr, bit [5:0] aw_credit,
                                            bit [5:0] ar_credit, bit [5:0] w_credit);
    bit [127:0] payload = '0;
    payload[127:119] = ack;
    payload[118:110] = release_ptr;
    payload[109:104] = aw_credit;
    payload[103:98]  = ar_credit;
    payload[97:92]   = w_credit;
    return payload;
  endfunction

  // Extend a 9-bit pointer against a full pointer that is never more than 256 ahead of it
  function automatic bit [11:0] extend_pointer(bit [8:0] low, bit [11:0] reference);
    bit [8:0] distance = reference[8:0] - low;
    return reference - 12'(distance);
  endfunction

  function automatic bit [47:0] beat_address(axi_addr_t a, int beat);
    bit [47:0] step = 48'd1 << a.size;
    bit [47:0] start = a.addr & ~(step - 1);
    if (a.burst == 2'd0)
      return a.addr;
    return start + 48'(beat) * step;
  endfunction

  function automatic bit [47:0] line_of(bit [47:0] addr);
    return {addr[47:4], 4'h0};
  endfunction

  // Content of a memory line that was never written
  function automatic bit [127:0] default_line(bit [47:0] line, bit remote);
    bit [127:0] value;
    value[47:0]    = line ^ (remote ? 48'hA5A5_5A5A_C3C3 : 48'h3C3C_9696_0F0F);
    value[95:48]   = ~line + 48'h1234_5678_9ABC;
    value[127:96]  = line[43:12] ^ 32'hE1D2_0001;
    return value;
  endfunction

  function automatic bit [127:0] mem_read(bit [47:0] addr, bit remote);
    bit [47:0] line = line_of(addr);
    // Written as branches: Verilator 5.046 returns zero for this choice written with ?: on 128-bit values
    if (remote && remote_mem.exists(line))
      return remote_mem[line];
    if (!remote && local_mem.exists(line))
      return local_mem[line];
    return default_line(line, remote);
  endfunction

  function automatic void mem_write(bit [47:0] addr, bit [127:0] data, bit [15:0] strb, bit remote);
    bit [47:0]  line = line_of(addr);
    bit [127:0] value = mem_read(addr, remote);
    for (int b = 0; b < 16; b++)
      if (strb[b])
        value[8*b +: 8] = data[8*b +: 8];
    if (remote)
      remote_mem[line] = value;
    else
      local_mem[line] = value;
  endfunction

  // Response that a slave gives for an address region (bits 47:44)
  function automatic bit [1:0] region_resp(bit [47:0] addr, int beat);
    case (addr[47:44])
      4'hC: return RESP_EXOKAY;
      4'hD: return RESP_SLVERR;
      4'hE: return RESP_DECERR;
      4'hF: return (beat == 5) ? RESP_SLVERR : RESP_OKAY;
      default: return RESP_OKAY;
    endcase
  endfunction

  function automatic bit [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Strobes for a beat of a burst of the given size
  function automatic bit [15:0] size_strobes(axi_addr_t a, int beat);
    bit [47:0] addr = beat_address(a, beat);
    int bytes = 1 << a.size;
    bit [15:0] strb = '0;
    int first = int'(addr[3:0]) & ~(bytes - 1);
    for (int b = 0; b < bytes && first + b < 16; b++)
      strb[first + b] = 1'b1;
    return strb;
  endfunction

  // Drop stale entries at the head of an expectation queue. An entry may be skipped only
  // when its transaction was allowed to end in an error response.
  function automatic bit stale_tag(bit [31:0] tag);
    return tag_err_ok.exists(tag) && tag_err_ok[tag];
  endfunction

  function automatic void flush_link_queues();
    s_aw_expect.delete();
    s_w_expect.delete();
    s_ar_expect.delete();
    rm_aw_q.delete();
    rm_w_q.delete();
    rm_ar_q.delete();
    m_aw_expect.delete();
    m_w_expect.delete();
    m_ar_expect.delete();
  endfunction

  function automatic bit [31:0] new_tag();
    bit [31:0] tag = next_tag;
    next_tag++;
    return tag;
  endfunction

endpackage
