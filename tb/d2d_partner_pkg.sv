// Partner die link model

package d2d_partner_pkg;
  import d2d_tb_pkg::*;

  // Pipelines of a copy of the block: arbiter to pins, pins to the credit counter
  localparam int TX_PIPELINE = 3;
  localparam int RX_PIPELINE = 8;
  localparam int RUN_FLITS = 64;
  localparam int READ_LATENCY = 6;
  localparam int WRITE_LATENCY = 4;
  localparam int SKIP_URGENT_EXTRA = 192;
  localparam int PB_REFRESH_CYCLES = 256;
  localparam int CLEAR_BLOCKS = 3;

  localparam int STATE_OFF = 0;
  localparam int STATE_TRAIN = 1;
  localparam int STATE_UP = 2;

  localparam int REC_NONE = 0;
  localparam int REC_WAIT_RUN = 1;
  localparam int REC_IN_RUN = 2;
  localparam int REC_REQUEST = 3;

  typedef struct packed {
    bit        flit;
    bit        first;
    bit        pattern;
    bit        block_start;
    bit        clear_end;
    bit        nak;
    bit [11:0] nak_first;
    bit [3:0]  type_code;
    bit [11:0] seq;
  } slot_meta_t;

  typedef struct packed {
    bit [31:0] tag;
    axi_addr_t a;
    bit [7:0]  beat;
    bit        ctx;
    bit        started;
    bit [31:0] due;
  } read_job_t;

  typedef struct packed {
    bit [31:0] tag;
    bit [7:0]  id;
    bit [1:0]  resp;
    bit [31:0] due;
  } b_job_t;

  // Show the aligned bit again from the TRAIN word with this count, once it may be shown
  int partner_show_aligned_count = -1;
  // SKIP flits to put ahead of the next TRAIN block, once the aligned bit may be shown
  int partner_training_skips = 0;
  // Links taken down on a TRAIN block of the DUT with the aligned bit clear throughout, with no flit of the session
  int partner_unaligned_block_downs = 0;

  // Restart turnaround at the DUT's pins, from the last word of a whole clear TRAIN block to the first
  // TRAIN word with neither flag
  int restart_turnaround_max = -1;
  int restart_turnaround_count = 0;

  class partner_model;
    // Link state
    int        state;
    int        train_count;
    int        train_blocks;
    int        clear_blocks;
    bit        block_clear;
    bit        rx_aligned;
    bit        peer_aligned;
    bit        session_seen;
    int        down_block_expect;
    bit        down_block_unaligned;
    bit        own_aligned_sent;
    bit        peer_block_fresh;
    bit        window_open;
    int        aligned_words;
    int        rogue_blocks;
    int        rogue_left;
    int        tx_spare;
    int        rx_spare;
    bit [31:0] cycle;

    // Transmitter
    bit [11:0]  tx_next;
    bit [11:0]  tx_acked;
    bit [11:0]  peer_release;
    bit [159:0] replay_store[4096];
    bit [11:0]  last_pb_ts;
    bit [5:0]   peer_aw_count;
    bit [5:0]   peer_ar_count;
    bit [5:0]   peer_w_count;
    int         aw_credit;
    int         ar_credit;
    int         w_credit;
    bit         replay_on;
    bit [11:0]  replay_ptr;
    bit [11:0]  replay_end;
    int         replay_timer;
    int         retry_count;
    int         run_left;
    int         marker_step;
    int         marker_lane;
    int         since_skip;
    int         since_pb;
    bit         slot_was_skip;
    int         run_skip_at;
    bit         locked;
    int         locked_cycles;
    int         rr_next;
    int         owed_cycles;
    bit [31:0]  last_peer_recovery;
    int         rogue_slot;
    bit [31:0]  run_end_cycle;
    bit [31:0]  marker_end_cycle;
    bit         owe_resend;
    bit         twice_due;
    bit [11:0]  twice_seq;
    bit         ack_held;
    int         garbage_slots;
    bit [11:0]  held_ack;
    bit [11:0]  held_release;
    bit         corrupt_rx_armed;

    // Piggyback state sent to the DUT
    bit [11:0] pb_sent_ack;
    bit [11:0] pb_sent_release;
    int        pb_sent_aw;
    int        pb_sent_ar;
    int        pb_sent_w;
    int        aw_freed;
    int        ar_freed;
    int        w_freed;
    real       aw_free_pending[$];
    real       ar_free_pending[$];
    real       w_free_pending[$];
    bit [23:0] ack_ring[512];

    // Receiver
    bit [11:0]  rx_head;
    bit [11:0]  rx_ack;
    bit [11:0]  nak_hwm;
    bit         rx_valid[256];
    bit [159:0] rx_window[256];
    real        rx_window_time[256];
    bit         rx_copy_valid[4096];
    bit [159:0] rx_copy[4096];
    bit [159:0] injected_original[bit [11:0]];
    int         consecutive_fail;
    int         fails_since_ack;
    bit [11:0]  nak_first_q[$];
    bit [7:0]   nak_count_q[$];
    int         aw_arrived;
    int         ar_arrived;
    int         w_arrived;
    int         rec_state;
    int         rec_lane;
    int         rec_words;
    int         rec_mismatch[9];
    int         rec_cycles;

    // Remote slave serving the DUT's requests
    addr_entry_t  rs_aw_q[$];
    wbeat_entry_t rs_w_q[$];
    int           rs_w_beat;
    read_job_t    rs_read_q[$];
    b_job_t       rs_b_q[$];
    bit [15:0]    rs_strb[8];
    int           rs_strb_left;
    int           rs_strb_index;
    bit           r_ctx_valid[2];
    bit [7:0]     r_ctx_id[2];
    bit [1:0]     r_ctx_resp[2];
    bit           r_turn;

    // Remote master outstanding transactions, by ID
    bit [31:0]    rm_write_tags[256][$];
    read_track_t  rm_reads[256][$];
    bit           rm_ctx_valid[2];
    bit [7:0]     rm_ctx_id[2];
    bit [1:0]     rm_ctx_resp[2];
    int           w_cover_left;
    bit           w_in_burst;
    int           aw_sent;
    int           w_started;

    // Pipelines and lane delay lines
    bit [179:0] tx_pipe_word[$];
    slot_meta_t tx_pipe_meta[$];
    bit [179:0] lane_history[16];
    slot_meta_t meta_history[16];
    bit [179:0] rx_pipe_word[$];
    real        rx_pipe_time[$];

    // Measurement decoder at the DUT's transmit pins
    int        meas_spare;
    bit        meas_session;
    bit [11:0] meas_max_seq;
    bit        meas_any_seq;
    bit [11:0] meas_pb_ts;
    bit [5:0]  meas_w_field;
    real       meas_aw_time[$];
    bit [7:0]  meas_aw_len[$];
    int        meas_burst_wstrb;
    int        meas_burst_beats;
    bit        meas_burst_partial;
    bit [15:0] meas_group[8];
    int        meas_group_left;
    int        meas_group_index;
    bit        meas_group_partial;
    int        meas_since_skip;
    bit        meas_blind;
    bit        meas_trust;
    bit        meas_first;
    bit        dut_tx_up;
    bit        block_seen_up;
    bit        restart_pending;
    real       restart_pin_time;
    real       nak_pin_time[$];
    bit [11:0] nak_pin_first[$];
    bit [11:0] gap_seq[$];
    bit [8:0]  gap_lanes[$];
    bit [11:0] gap_shown_seq[$];
    real       gap_shown_time[$];
    bit        pattern_since_nak;
    real       w_beat_time[$];
    bit        meas_in_burst;
    bit        meas_burst_broken;
    longint    meas_slot;
    longint    meas_aw_slot;
    bit        spec_locked;
    longint    spec_lock_slot;
    bit        spec_lock_aw;
    bit        skip_after_lock;
    bit        skip_ctrl_passed;
    longint    skip_lock_end_slot;

    // Lane slots against core edges, for the lane clock's gain over the core clock
    longint    lane_slots;
    longint    core_edges;
    longint    gain_mark;

    real       rs_w_time[$];

    function bit seq_before(bit [11:0] a, bit [11:0] b);
      bit [11:0] distance = b - a;
      return distance != 0 && distance < 12'd2048;
    endfunction

    function int max_skew();
      int m = 0;
      for (int p = 0; p < 9; p++)
        if (rx_skew[p] > m)
          m = rx_skew[p];
      return m;
    endfunction

    function real rx_period();
      return core_period_ns * (1.0 - rx_ppm * 1.0e-6);
    endfunction

    // Session bookkeeping
    function void rx_session_reset();
      rx_head = 0;
      rx_ack = 0;
      partner_rx_ack = 0;
      nak_hwm = 0;
      foreach (rx_valid[i])
        rx_valid[i] = 0;
      foreach (rx_copy_valid[i])
        rx_copy_valid[i] = 0;
      foreach (ack_ring[i])
        ack_ring[i] = '0;
      injected_original.delete();
      gap_seq.delete();
      gap_lanes.delete();
      nak_first_q.delete();
      nak_count_q.delete();
      consecutive_fail = 0;
      fails_since_ack = 0;
      aw_arrived = 0;
      ar_arrived = 0;
      w_arrived = 0;
      aw_freed = 0;
      ar_freed = 0;
      w_freed = 0;
      aw_free_pending.delete();
      ar_free_pending.delete();
      w_free_pending.delete();
      pb_sent_ack = 0;
      pb_sent_release = 0;
      pb_sent_aw = 0;
      pb_sent_ar = 0;
      pb_sent_w = 0;
      owe_resend = 0;
      twice_due = 0;
      rs_strb_left = 0;
      rs_strb_index = 0;
      rm_ctx_valid[0] = 0;
      rm_ctx_valid[1] = 0;
      rs_aw_q.delete();
      rs_w_q.delete();
      rs_w_time.delete();
      rs_w_beat = 0;
    endfunction

    function void enter_up();
      state = STATE_UP;
      partner_up = 1;
      tx_next = 0;
      partner_tx_next = 0;
      tx_acked = 0;
      peer_release = 0;
      last_pb_ts = 0;
      peer_aw_count = 0;
      peer_ar_count = 0;
      peer_w_count = 0;
      aw_credit = 8;
      ar_credit = 8;
      w_credit = 48;
      replay_on = 0;
      replay_timer = 0;
      retry_count = 0;
      run_left = 0;
      marker_step = 0;
      since_pb = 0;
      if (!partner_skip_all_slots)
        since_skip = 0;
      garbage_slots = 0;
      locked = 0;
      locked_cycles = 0;
      rr_next = 0;
      owed_cycles = 0;
      rogue_slot = 0;
      r_ctx_valid[0] = 0;
      r_ctx_valid[1] = 0;
      w_cover_left = 0;
      w_in_burst = 0;
      aw_sent = 0;
      w_started = 0;
      fails_since_ack = 0;
      w_beat_time.delete();
      // Only a TRAIN block received whole in UP is a restart of the DUT
      down_block_expect = -1;
      $display("[%0.1f ns] partner: link up", $realtime);
    endfunction

    // Training and window state of a new session
    function void training_reset();
      peer_aligned = 0;
      session_seen = 0;
      down_block_expect = -1;
      down_block_unaligned = 0;
      own_aligned_sent = 0;
      peer_block_fresh = 0;
      window_open = 0;
      aligned_words = 0;
      partner_aligned_words = 0;
      rogue_blocks = 0;
      rogue_left = 0;
    endfunction

    function void full_reset();
      state = STATE_OFF;
      partner_up = 0;
      since_skip = 0;
      train_count = 15;
      train_blocks = 0;
      clear_blocks = 0;
      block_clear = 0;
      rx_aligned = 0;
      training_reset();
      tx_spare = 8;
      rx_spare = 8;
      partner_tx_spare = 8;
      partner_rx_spare = 8;
      rec_state = REC_NONE;
      run_left = 0;
      marker_step = 0;
      replay_on = 0;
      rs_read_q.delete();
      rs_b_q.delete();
      tx_pipe_word.delete();
      tx_pipe_meta.delete();
      rx_pipe_word.delete();
      rx_pipe_time.delete();
      foreach (lane_history[i]) begin
        lane_history[i] = '0;
        meta_history[i] = '0;
      end
      foreach (rm_write_tags[i])
        rm_write_tags[i].delete();
      foreach (rm_reads[i])
        rm_reads[i].delete();
      rm_outstanding = 0;
      rx_session_reset();
    endfunction

    function void link_down(string reason);
      partner_link_downs++;
      $display("[%0.1f ns] partner: link down (%s)", $realtime, reason);
      leave_session();
    endfunction

    // A restart that the test asks for: the receiver realigns and a new TRAIN block starts
    function void restart(string reason);
      partner_restarts++;
      $display("[%0.1f ns] partner: restart (%s)", $realtime, reason);
      leave_session();
    endfunction

    function void leave_session();
      partner_up = 0;
      state = STATE_TRAIN;
      since_skip = 0;
      train_count = 15;
      train_blocks = 0;
      clear_blocks = 0;
      block_clear = 0;
      rx_aligned = 0;
      training_reset();
      tx_spare = 8;
      rx_spare = 8;
      partner_tx_spare = 8;
      partner_rx_spare = 8;
      rec_state = REC_NONE;
      run_left = 0;
      marker_step = 0;
      replay_on = 0;
      rs_read_q.delete();
      rs_b_q.delete();
      foreach (rm_write_tags[i])
        rm_write_tags[i].delete();
      foreach (rm_reads[i])
        rm_reads[i].delete();
      rm_outstanding = 0;
      flush_link_queues();
      rx_session_reset();
    endfunction

    // Transmit side: one slot per lane clock
    function bit [127:0] pb_now();
      bit [11:0] ack;
      bit [11:0] release_ptr;
      real horizon = $realtime + TX_PIPELINE * rx_period();
      while (aw_free_pending.size() > 0 &&
             aw_free_pending[0] + (credit_delay + aw_credit_delay) * core_period_ns <= horizon) begin
        void'(aw_free_pending.pop_front());
        aw_freed++;
      end
      while (ar_free_pending.size() > 0 && ar_free_pending[0] + credit_delay * core_period_ns <= horizon) begin
        void'(ar_free_pending.pop_front());
        ar_freed++;
      end
      while (w_free_pending.size() > 0 && w_free_pending[0] + credit_delay * core_period_ns <= horizon) begin
        void'(w_free_pending.pop_front());
        w_freed++;
      end
      if (ack_delay == 0) begin
        ack = rx_ack;
        release_ptr = rx_head;
      end else begin
        bit [23:0] old = ack_ring[(cycle - ack_delay) % 512];
        ack = old[23:12];
        release_ptr = old[11:0];
      end
      if (partner_ack_hold) begin
        if (!ack_held) begin
          held_ack = ack;
          held_release = release_ptr;
          ack_held = 1;
        end
        ack = held_ack;
        release_ptr = held_release;
      end else
        ack_held = 0;
      return pb_payload(ack[8:0], release_ptr[8:0], 6'(aw_freed), 6'(ar_freed), 6'(w_freed));
    endfunction

    function bit pb_owed(bit [127:0] pb);
      return nak_first_q.size() > 0 || owe_resend || since_pb >= PB_REFRESH_CYCLES || pb[127:119] != pb_sent_ack[8:0] || pb[118:110] != pb_sent_release[8:0] ||
             aw_freed != pb_sent_aw || ar_freed != pb_sent_ar || w_freed != pb_sent_w;
    endfunction

    function void pb_mark_sent(bit [127:0] pb);
      pb_sent_ack = {3'b0, pb[127:119]};
      pb_sent_release = {3'b0, pb[118:110]};
      pb_sent_aw = aw_freed;
      pb_sent_ar = ar_freed;
      pb_sent_w = w_freed;
      owe_resend = 0;
      if (since_pb >= PB_REFRESH_CYCLES)
        partner_pb_refreshes++;
      since_pb = 0;
      // Only a CTRL flit carries a NAK, so a pending one stays owed across other carriers
      if (nak_first_q.size() == 0)
        owed_cycles = 0;
    endfunction

    // The spare lane of a flit slot carries a TRAIN word with count 0 and the current flags
    function bit [19:0] spare_word();
      return pattern_word(CODE_TRAIN, {1'b1, rx_aligned, 2'b00}, 4'h0);
    endfunction

    function bit can_send_new();
      bit [11:0] unacked = tx_next - tx_acked;
      bit [11:0] ahead = tx_next - peer_release;
      if (partner_rogue)
        return unacked < 12'd256;
      return unacked < 12'd256 && ahead < 12'd256;
    endfunction

    function void new_flit(bit [3:0] type_code, bit [127:0] payload, output bit [179:0] word,
                                     output slot_meta_t meta);
      bit [159:0] flit = build_flit(tx_next, type_code, payload);
      bit [19:0]  majority;
      replay_store[tx_next] = flit;
      word = stripe(flit, tx_spare, spare_word());
      if (pattern_majority(word, majority)) begin
        partner_lookalike_flits++;
        partner_lookalike_seq = int'(tx_next);
        partner_lookalike_word = majority;
        // The spare lane completes a TRAIN word to seven copies all the time, so report the rest
        if (majority[19:12] != CODE_TRAIN)
          $display("[%0.1f ns] partner: flit %0d of type %0d carries pattern word %h on seven lanes or more",
                   $realtime, tx_next, type_code, majority);
      end
      meta = '0;
      meta.flit = 1;
      meta.first = 1;
      meta.type_code = type_code;
      meta.seq = tx_next;
      if (!dut_tx_up)
        partner_flits_ahead++;
      if (send_twice_type == int'(type_code)) begin
        send_twice_type = -1;
        twice_due = 1;
        twice_seq = tx_next;
      end
      tx_next++;
      partner_tx_next = int'(tx_next);
    endfunction

    function void unsequenced_flit(bit [3:0] type_code, bit [127:0] payload, output bit [179:0] word,
                                             output slot_meta_t meta);
      bit [159:0] flit = build_flit(tx_next, type_code, payload);
      word = stripe(flit, tx_spare, spare_word());
      meta = '0;
      meta.flit = 1;
      meta.type_code = type_code;
      meta.seq = tx_next;
    endfunction

    function void pattern_slot(bit [19:0] pattern, output bit [179:0] word, output slot_meta_t meta);
      word = pattern_lanes(pattern);
      meta = '0;
      meta.pattern = 1;
    endfunction

    function void skip_slot(bit in_stream, output bit [179:0] word, output slot_meta_t meta);
      pattern_slot(pattern_word(CODE_SKIP, 4'h0, 4'h0), word, meta);
      slot_was_skip = 1;
      since_skip = 0;
      if (in_stream)
        partner_stream_skips++;

      // A SKIP flit with two bad lanes is still a pattern flit
      if (spoil_skip_flits > 0) begin
        for (int p = 0; p < 9; p++)
          if (spoil_skip_lanes[p])
            word[20*p +: 20] ^= spoil_skip_bits;
        spoil_skip_flits--;
      end
    endfunction

    function bit skip_overdue();
      return since_skip >= partner_skip_interval + SKIP_URGENT_EXTRA;
    endfunction

    function void ctrl_flit(output bit [179:0] word, output slot_meta_t meta);
      bit [127:0] payload = pb_now();
      bit nak = 0;
      // A NAK that the test asks for meets a replay on purpose, so it is not timed
      if (forced_nak_first.size() > 0) begin
        payload[91] = 1'b1;
        payload[90:79] = forced_nak_first.pop_front();
        payload[78:71] = forced_nak_count.pop_front();
        $display("[%0.1f ns] partner: NAK of %0d flits from %0d, as the test asks", $realtime, payload[78:71] + 1,
                 payload[90:79]);
      end else if (nak_first_q.size() > 0) begin
        payload[91] = 1'b1;
        payload[90:79] = nak_first_q.pop_front();
        payload[78:71] = nak_count_q.pop_front();
        nak = 1;
        partner_naks_sent++;
      end
      pb_mark_sent(payload);
      unsequenced_flit(TYPE_CTRL, payload, word, meta);
      meta.nak = nak;
      meta.nak_first = payload[90:79];
    endfunction

    // W class: WSTRB ahead of a group with a partial strobe, then the beats
    function bit w_needs_strobes();
      int n = 0;
      if (w_cover_left > 0)
        return 0;
      foreach (rm_w_q[i]) begin
        if (rm_w_q[i].strb != 16'hFFFF)
          return 1;
        n++;
        if (rm_w_q[i].last || n == 8)
          break;
      end
      return 0;
    endfunction

    function bit w_class_ready();
      if (rm_w_q.size() == 0 || partner_hold_w)
        return 0;
      if (w_needs_strobes())
        return 1;
      return w_credit > 0;
    endfunction

    function void w_class_send(output bit [179:0] word, output slot_meta_t meta);
      if (w_needs_strobes()) begin
        bit [127:0] payload = '0;
        int n = 0;
        foreach (rm_w_q[i]) begin
          payload[16*n +: 16] = rm_w_q[i].strb;
          n++;
          if (rm_w_q[i].last || n == 8)
            break;
        end
        w_cover_left = n;
        new_flit(TYPE_WSTRB, payload, word, meta);
      end else begin
        wbeat_entry_t beat = rm_w_q.pop_front();
        new_flit(beat.last ? TYPE_W_LAST : TYPE_W, beat.data, word, meta);
        m_w_expect.push_back(beat);
        w_credit--;
        if (w_cover_left > 0)
          w_cover_left--;
        if (!locked && !w_in_burst) begin
          locked = 1;
          locked_cycles = 0;
        end
        if (!w_in_burst)
          w_started++;
        w_in_burst = !beat.last;
        partner_w_in_burst = w_in_burst;
        if (beat.last) begin
          locked = 0;
          w_cover_left = 0;
        end
      end
    endfunction

    // R class: the remote slave answers the DUT's reads, interleaving two IDs when asked
    function int r_job_ready();
      if (rs_read_q.size() == 0 || rs_read_q[0].due > cycle || partner_hold_reads)
        return -1;
      if (partner_interleave && rs_read_q.size() > 1 && rs_read_q[1].a.id != rs_read_q[0].a.id &&
          rs_read_q[1].due <= cycle) begin
        r_turn = !r_turn;
        return r_turn ? 1 : 0;
      end
      return 0;
    endfunction

    function void r_class_send(int job, output bit [179:0] word, output slot_meta_t meta);
      read_job_t r = rs_read_q[job];
      bit [47:0] addr = beat_address(r.a, r.beat);
      bit [1:0]  resp = region_resp(r.a.addr, r.beat);
      if (!r.started) begin
        r.ctx = 0;
        if (job == 1 && rs_read_q[0].started)
          r.ctx = !rs_read_q[0].ctx;
        else if (job == 0 && rs_read_q.size() > 1 && rs_read_q[1].started)
          r.ctx = !rs_read_q[1].ctx;
        r.started = 1;
      end
      if (!r_ctx_valid[r.ctx] || r_ctx_id[r.ctx] != r.a.id || r_ctx_resp[r.ctx] != resp) begin
        bit [127:0] payload = pb_now();
        payload[10] = r.ctx;
        payload[9:2] = r.a.id;
        payload[1:0] = resp;
        r_ctx_valid[r.ctx] = 1;
        r_ctx_id[r.ctx] = r.a.id;
        r_ctx_resp[r.ctx] = resp;
        pb_mark_sent(payload);
        new_flit(TYPE_R_HDR, payload, word, meta);
      end else begin
        bit [127:0] data = mem_read(addr, 1);
        bit last = r.beat == r.a.len;
        bit [3:0] type_code = r.ctx ? (last ? TYPE_R1_LAST : TYPE_R1) : (last ? TYPE_R0_LAST : TYPE_R0);
        rbeat_entry_t sent;
        sent.tag = r.tag;
        sent.data = data;
        sent.resp = resp;
        sent.last = last;
        s_r_sent[r.a.id].push_back(sent);
        partner_r_beats_sent++;
        new_flit(type_code, data, word, meta);
        r.beat++;
        if (last) begin
          rs_read_q.delete(job);
          return;
        end
      end
      rs_read_q[job] = r;
    endfunction

    function bit b_ready();
      return rs_b_q.size() > 0 && rs_b_q[0].due <= cycle;
    endfunction

    function void b_class_send(output bit [179:0] word, output slot_meta_t meta);
      bit [127:0] payload = pb_now();
      int n = 0;
      while (n < 4 && rs_b_q.size() > 0 && rs_b_q[0].due <= cycle) begin
        b_job_t b = rs_b_q.pop_front();
        bresp_entry_t sent;
        payload[10*n +: 10] = {b.id, b.resp};
        sent.tag = b.tag;
        sent.resp = b.resp;
        s_b_sent[b.id].push_back(sent);
        partner_b_sent++;
        n++;
      end
      payload[42:40] = 3'(n);
      pb_mark_sent(payload);
      new_flit(TYPE_B, payload, word, meta);
    endfunction

    function void aw_class_send(output bit [179:0] word, output slot_meta_t meta);
      addr_entry_t e = rm_aw_q.pop_front();
      bit [127:0] payload = pb_now();
      payload[80:0] = e.a;
      pb_mark_sent(payload);
      new_flit(TYPE_AW, payload, word, meta);
      m_aw_expect.push_back(e);
      rm_write_tags[e.a.id].push_back(e.tag);
      rm_outstanding++;
      aw_credit--;
      aw_sent++;
    endfunction

    function void ar_class_send(output bit [179:0] word, output slot_meta_t meta);
      addr_entry_t e = rm_ar_q.pop_front();
      bit [127:0] payload = pb_now();
      read_track_t track;
      payload[80:0] = e.a;
      pb_mark_sent(payload);
      new_flit(TYPE_AR, payload, word, meta);
      m_ar_expect.push_back(e);
      track.tag = e.tag;
      track.len = e.a.len;
      track.count = 0;
      rm_reads[e.a.id].push_back(track);
      rm_outstanding++;
      ar_credit--;
    endfunction

    // An AW flit follows the W_LAST flit of the previous burst and waits for its first beat,
    // unless the burst's W flits have already started
    function bit aw_class_ready();
      if (rm_aw_q.size() == 0 || aw_credit <= 0)
        return 0;
      if (aw_sent < w_started)
        return 1;
      return aw_sent == w_started && !w_in_burst && rm_w_q.size() > 0 && !partner_hold_w;
    endfunction

    function void start_replay_all();
      if (tx_acked != tx_next) begin
        replay_on = 1;
        replay_ptr = tx_acked;
        replay_end = tx_next - 1;
      end
    endfunction

    function void up_slot(output bit [179:0] word, output slot_meta_t meta);
      bit [127:0] pb;
      word = '0;
      meta = '0;

      if (partner_corrupt_all) begin
        word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        // The same failing slot every cycle, for long runs of errors
        if (partner_corrupt_fixed)
          word = {9{20'h5A5A5}};
        return;
      end

      if (partner_freeze) begin
        unsequenced_flit(TYPE_IDLE, '0, word, meta);
        return;
      end

      // Repeat one word on every lane
      if (repeated_word_slots > 0) begin
        word = {9{repeated_word}};
        repeated_word_slots--;
        return;
      end

      // Garbage slots that the test asked for right behind a replayed flit
      if (garbage_slots > 0) begin
        word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        garbage_slots--;
        return;
      end

      if (partner_rogue) begin
        rogue_slot++;
        if (rogue_slot % 80 < 16) begin
          pattern_slot(pattern_word(CODE_TRAIN, 4'b0100, 4'(15 - rogue_slot % 80)), word, meta);
          return;
        end
      end

      // Send half a TRAIN block without the link-up bit, then traffic, then the other half
      if (split_train_gap >= 0 && (split_train_words != 8 || split_train_gap == 0)) begin
        pattern_slot(pattern_word(CODE_TRAIN, 4'b0100, 4'(15 - split_train_words)), word, meta);
        split_train_words++;
        if (split_train_words == 16)
          split_train_gap = -1;
        return;
      end
      if (split_train_gap > 0 && split_train_words == 8)
        split_train_gap--;

      // An overdue SKIP goes ahead of replays and pattern streams. It waits for the end of a marker
      // sequence with its two IDLE flits and for the start of a block within a TRAIN run.
      if (partner_skip_all_slots && skip_overdue() && !locked && marker_step == 0 && run_left % 16 == 0) begin
        skip_slot(run_left > 0 || rec_state == REC_WAIT_RUN || rec_state == REC_REQUEST, word, meta);
        return;
      end

      // Pattern flits of recovery and restripe
      if (marker_step > 0) begin
        if (marker_step >= 3) begin
          pattern_slot(pattern_word(CODE_RESTRIPE, 4'(marker_lane), 4'(marker_step - 3)), word, meta);
          if (marker_step == 3) begin
            tx_spare = marker_lane;
            partner_tx_spare = tx_spare;
            // Spoil the last marker on three lanes, so that it is no pattern flit
            if (corrupt_marker_end) begin
              word[59:0] = word[59:0] ^ 60'h12345_6789A_BCDEF;
              corrupt_marker_end = 0;
              $display("[%0.1f ns] partner: last restripe marker spoiled on lanes 0 to 2", $realtime);
            end
          end
        end else
          unsequenced_flit(TYPE_IDLE, '0, word, meta);
        marker_step--;
        if (marker_step == 0) begin
          marker_end_cycle = cycle;
          start_replay_all();
        end
        return;
      end
      // Put a SKIP at every block start inside a TRAIN run when the test asks for it
      if (partner_run_skips && run_left > 0 && run_left < RUN_FLITS && run_left % 16 == 0 && run_skip_at != run_left) begin
        run_skip_at = run_left;
        skip_slot(1, word, meta);
        return;
      end

      // The second and fourth blocks of a TRAIN run go out complemented
      if (run_left > 0) begin
        bit [19:0] train = pattern_word(CODE_TRAIN, {1'b1, rx_aligned, 2'b00}, 4'((run_left - 1) % 16));
        if (((RUN_FLITS - run_left) / 16) % 2 == 1)
          train = ~train;
        pattern_slot(train, word, meta);
        run_left--;
        if (run_left == 0) begin
          run_end_cycle = cycle;
          start_replay_all();
        end
        return;
      end
      if (rec_state == REC_REQUEST) begin
        pattern_slot(pattern_word(CODE_RESTRIPE, 4'(rec_lane), 4'hF), word, meta);
        return;
      end
      if (rec_state == REC_WAIT_RUN) begin
        pattern_slot(pattern_word(CODE_RECOVER, 4'h0, 4'h0), word, meta);
        return;
      end

      pb = pb_now();
      if (pb_owed(pb))
        owed_cycles++;
      else
        owed_cycles = 0;

      // Second copy of a flit in the slot after its first
      if (twice_due) begin
        twice_due = 0;
        word = stripe(replay_store[twice_seq], tx_spare, spare_word());
        meta.flit = 1;
        meta.type_code = replay_store[twice_seq][147:144];
        meta.seq = twice_seq;
        partner_twice_sent++;
        return;
      end

      // Replay of every unacknowledged flit when the test asks for it, as an early timer expiry
      if (partner_replay_now) begin
        partner_replay_now = 0;
        partner_forced_replays++;
        start_replay_all();
        $display("[%0.1f ns] partner: replaying from flit %0d to %0d", $realtime, replay_ptr, replay_end);
      end

      // Replay
      if (replay_on && seq_before(replay_ptr, tx_acked))
        replay_ptr = tx_acked;
      if (replay_on && (replay_ptr == tx_next || seq_before(replay_end, replay_ptr)))
        replay_on = 0;
      if (replay_on) begin
        word = stripe(replay_store[replay_ptr], tx_spare, spare_word());
        meta.flit = 1;
        meta.type_code = replay_store[replay_ptr][147:144];
        meta.seq = replay_ptr;
        if (has_pb(meta.type_code) && replay_store[replay_ptr][16 + 92 +: 18] != {6'(pb_sent_aw), 6'(pb_sent_ar), 6'(pb_sent_w)})
          partner_stale_replays++;
        if (replay_ptr == replay_end)
          replay_on = 0;
        replay_ptr++;
        if (garbage_after_replay > 0) begin
          garbage_slots = garbage_after_replay;
          garbage_after_replay = 0;
        end
        return;
      end

      // NAK ranges that the test asks for go out in consecutive slots
      if (forced_nak_first.size() > 0) begin
        ctrl_flit(word, meta);
        return;
      end

      // Locked write burst
      if (locked) begin
        locked_cycles++;
        if (locked_cycles > 16)
          locked = 0;
      end
      if (locked && !w_class_ready() && rm_w_q.size() > 0 && w_credit <= 0)
        partner_w_stalls++;
      if (locked && w_class_ready() && can_send_new() && !partner_hold_new) begin
        w_class_send(word, meta);
        return;
      end

      // Forced CTRL and due SKIP
      if (!locked && owed_cycles >= 16 && !partner_hold_ctrl) begin
        ctrl_flit(word, meta);
        return;
      end
      if (!locked && since_skip >= partner_skip_interval) begin
        skip_slot(0, word, meta);
        return;
      end

      // New flits, round robin over R, B, AW, W, AR
      if (!can_send_new() && 12'(tx_next - peer_release) >= 12'd256)
        partner_release_stalls++;
      if (can_send_new() && !partner_hold_new) begin
        for (int i = 0; i < 5; i++) begin
          int c = (rr_next + i) % 5;
          int job;
          case (c)
            0: begin
              job = r_job_ready();
              if (job >= 0) begin
                r_class_send(job, word, meta);
                rr_next = c + 1;
                return;
              end
            end
            1: if (b_ready()) begin
              b_class_send(word, meta);
              rr_next = c + 1;
              return;
            end
            2: if (aw_class_ready()) begin
              aw_class_send(word, meta);
              rr_next = c + 1;
              return;
            end
            3: if (w_class_ready()) begin
              w_class_send(word, meta);
              rr_next = c + 1;
              return;
            end
            4: if (rm_ar_q.size() > 0 && ar_credit > 0) begin
              ar_class_send(word, meta);
              rr_next = c + 1;
              return;
            end
            default: ;
          endcase
        end
      end

      // Reserved type, for the drop check
      if (send_reserved_flit) begin
        send_reserved_flit = 0;
        unsequenced_flit(4'd13, 128'h1, word, meta);
        return;
      end

      if (pb_owed(pb) && !partner_hold_ctrl) begin
        ctrl_flit(word, meta);
        return;
      end
      unsequenced_flit(TYPE_IDLE, '0, word, meta);
    endfunction

    function void tx_slot(output bit [179:0] word, output slot_meta_t meta);
      bit clear_done;
      word = '0;
      meta = '0;
      slot_was_skip = 0;
      case (state)
        STATE_TRAIN: begin
          // Restart in place of the TRAIN word with the given count, once aligned words have gone out
          if (partner_restart_count >= 0 && aligned_words > 0 && train_count == partner_restart_count) begin
            partner_restart_count = -1;
            restart($sformatf("at count %0d, after %0d TRAIN words with the aligned bit", train_count, aligned_words));
          end

          // Put an overdue SKIP between two TRAIN blocks, or the SKIP flits that the test asks for
          // once the aligned bit may be shown, which moves this node's blocks against the DUT's
          clear_done = clear_blocks >= CLEAR_BLOCKS;
          if (partner_skip_all_slots && skip_overdue() && train_count == 15)
            skip_slot(1, word, meta);
          else if (partner_training_skips > 0 && train_count == 15 && rx_aligned && clear_done) begin
            skip_slot(0, word, meta);
            partner_training_skips--;
          end else begin
            bit aligned_flag;

            // Show the aligned bit from the word with the count that the test asks for
            if (partner_hide_aligned && partner_show_aligned_count == train_count && rx_aligned && clear_done) begin
              partner_hide_aligned = 0;
              partner_show_aligned_count = -1;
              $display("[%0.1f ns] partner: showing the aligned bit from count %0d", $realtime, train_count);
            end

            // Hold the aligned bit clear for three whole blocks after a reset or a link down
            aligned_flag = rx_aligned && !partner_hide_aligned && clear_done;
            pattern_slot(pattern_word(CODE_TRAIN, {1'b0, aligned_flag, 2'b00}, 4'(train_count)), word, meta);
            if (train_count == 15) begin
              meta.block_start = 1;
              block_clear = 1;
            end
            block_clear = block_clear && !aligned_flag;
            if (train_count == 0) begin
              meta.clear_end = block_clear;
              if (clear_blocks < CLEAR_BLOCKS)
                clear_blocks++;
            end
            if (aligned_flag) begin
              own_aligned_sent = 1;
              aligned_words++;
              partner_aligned_words = aligned_words;
              partner_train_word = train_count;
            end
            if (train_count == 0) begin
              train_count = 15;
              train_blocks++;

              // A session that the test asks for, as if on an aligned word of the DUT's earlier session
              if (partner_rogue_up_slots > 0 && rx_aligned && rogue_blocks >= partner_rogue_up_blocks) begin
                rogue_left = partner_rogue_up_slots;
                partner_rogue_up_slots = 0;
                $display("[%0.1f ns] partner: going up for %0d slots as the test asks", $realtime, rogue_left);
                enter_up();
              end else if ((aligned_flag && peer_aligned && !partner_rogue && !partner_hold_training &&
                            partner_restart_count < 0) || (partner_rogue && train_blocks >= 4))
                enter_up();
              else if (rx_aligned)
                rogue_blocks++;
            end else
              train_count--;
          end
        end
        STATE_UP: begin
          since_pb++;
          up_slot(word, meta);
          train_count = (train_count == 0) ? 15 : train_count - 1;
          if (rogue_left > 0) begin
            rogue_left--;
            if (rogue_left == 0)
              link_down("end of the session that the test asked for");
          end
        end
        default: ;
      endcase

      // Count slots towards the next SKIP
      if (partner_skip_all_slots) begin
        if (state != STATE_OFF && !slot_was_skip)
          since_skip++;
      end else if (meta.flit)
        since_skip++;
    endfunction

    // Corrupt the next first transmission of a requested type
    function void inject_rx(inout bit [179:0] word, slot_meta_t meta);
      // Corrupt a run of data slots that starts inside a write burst
      if (corrupt_rx_slots > 0 && meta.flit && corrupt_rx_armed) begin
        word[20*3 + 6] = !word[20*3 + 6];
        corrupt_rx_slots--;
        corrupt_rx_armed = corrupt_rx_slots > 0;
        return;
      end
      if (corrupt_rx_slots > 0 && meta.flit && meta.first && meta.type_code == TYPE_W) begin
        corrupt_rx_armed = 1;
        $display("[%0.1f ns] partner: corrupting lane 3 in the next %0d data slots, after flit %0d", $realtime,
                 corrupt_rx_slots, meta.seq);
      end

      if (corrupt_partner_ctrl && meta.flit && meta.type_code == TYPE_CTRL) begin
        word[20 +: 20] = word[20 +: 20] ^ 20'h00010;
        injected_rx_unseq++;
        return;
      end
      if (inject_rx_q.size() == 0 || !meta.flit || meta.nak || (!meta.first && is_sequenced(meta.type_code)))
        return;
      if (inject_rx_q[0].type_code != meta.type_code)
        return;
      word = word ^ inject_rx_q[0].flip;
      if (is_sequenced(meta.type_code) && partner_hold_on_inject) begin
        // Hold back every later new flit, so that only a replay can fill the gap
        partner_hold_on_inject = 0;
        partner_hold_new = 1;
        stale_carrier_seq = int'(meta.seq);
        stale_carrier_ack = int'(extend_pointer(replay_store[meta.seq][16 + 119 +: 9], rx_ack));
      end
      if (is_sequenced(meta.type_code)) begin
        bit [8:0] lanes = '0;
        injected_rx_seq++;
        for (int p = 0; p < 9; p++)
          if (inject_rx_q[0].flip[20*p +: 20] != 0) begin
            injected_rx_lane_hits[p]++;
            lanes[p] = 1'b1;
          end
        gap_seq.push_back(meta.seq);
        gap_lanes.push_back(lanes);
      end else
        injected_rx_unseq++;
      $display("[%0.1f ns] partner: corrupted a flit of type %0d (seq %0d) towards the DUT", $realtime,
               meta.type_code, meta.seq);
      void'(inject_rx_q.pop_front());
    endfunction


    // Receive side: piggyback fields, NAKs, the reorder window and the remote AXI world
    function void apply_pb(bit [11:0] ts, bit [127:0] payload);
      bit [11:0] ack;
      bit [11:0] release_ptr;
      int delta;
      if (state != STATE_UP || partner_freeze || partner_rogue)
        return;
      if (12'(ts - last_pb_ts) >= 12'd2048)
        return;
      last_pb_ts = ts;
      ack = extend_pointer(payload[127:119], tx_next);
      release_ptr = extend_pointer(payload[118:110], tx_next);
      if (seq_before(ack, tx_acked))
        bench_error($sformatf("DUT ACK moved backwards from %0d to %0d", tx_acked, ack));
      else if (ack != tx_acked) begin
        tx_acked = ack;
        replay_timer = 0;
        retry_count = 0;
      end
      if (seq_before(release_ptr, peer_release))
        bench_error($sformatf("DUT release pointer moved backwards from %0d to %0d", peer_release, release_ptr));
      else
        peer_release = release_ptr;
      if (seq_before(tx_acked, peer_release))
        bench_error($sformatf("DUT release pointer %0d is ahead of its ACK %0d", peer_release, tx_acked));

      delta = int'(6'(payload[109:104] - peer_aw_count));
      peer_aw_count = payload[109:104];
      aw_credit += delta;
      delta = int'(6'(payload[103:98] - peer_ar_count));
      peer_ar_count = payload[103:98];
      ar_credit += delta;
      delta = int'(6'(payload[97:92] - peer_w_count));
      peer_w_count = payload[97:92];
      w_credit += delta;
      if (aw_credit > 8 || ar_credit > 8 || w_credit > 48)
        bench_error($sformatf("DUT returned more credits than its queues hold (AW %0d, AR %0d, W %0d)",
                              aw_credit, ar_credit, w_credit));
    endfunction

    function void handle_nak(bit [11:0] first, bit [7:0] count_minus_1);
      bit [11:0] last = first + 12'(count_minus_1);
      bit [11:0] start = first;
      bit [11:0] stop = last;
      if (state != STATE_UP)
        return;
      if (seq_before(start, tx_acked))
        start = tx_acked;
      if (!seq_before(stop, tx_next))
        stop = tx_next - 1;
      if (tx_acked == tx_next || seq_before(stop, start))
        return;
      if (replay_on) begin
        if (seq_before(start, replay_ptr))
          replay_ptr = start;
        if (seq_before(replay_end, stop))
          replay_end = stop;
      end else begin
        replay_on = 1;
        replay_ptr = start;
        replay_end = stop;
        partner_nak_replays++;
      end
    endfunction

    function bit match_w(wbeat_entry_t got);
      while (s_w_expect.size() > 0) begin
        wbeat_entry_t want = s_w_expect[0];
        if (want.data == got.data && want.strb == got.strb && want.last == got.last) begin
          void'(s_w_expect.pop_front());
          return 1;
        end
        if (!stale_tag(want.tag))
          break;
        while (s_w_expect.size() > 0 && s_w_expect[0].tag == want.tag)
          void'(s_w_expect.pop_front());
      end
      if (s_w_expect.size() == 0)
        bench_error($sformatf("partner received a W beat that the local master never sent (data %h)", got.data));
      else begin
        bench_error($sformatf("W beat mismatch: got data %h strb %h last %0d, expected data %h strb %h last %0d",
                              got.data, got.strb, got.last, s_w_expect[0].data, s_w_expect[0].strb,
                              s_w_expect[0].last));
        void'(s_w_expect.pop_front());
      end
      return 0;
    endfunction

    function bit match_addr(axi_addr_t got, bit is_write, output bit [31:0] tag);
      tag = 0;
      if (is_write) begin
        while (s_aw_expect.size() > 0 && s_aw_expect[0].a != got && stale_tag(s_aw_expect[0].tag))
          void'(s_aw_expect.pop_front());
        if (s_aw_expect.size() > 0 && s_aw_expect[0].a == got) begin
          tag = s_aw_expect[0].tag;
          void'(s_aw_expect.pop_front());
          return 1;
        end
        bench_error($sformatf("AW mismatch at the partner: got %h, expected %h", got,
                              s_aw_expect.size() > 0 ? s_aw_expect[0].a : '0));
        if (s_aw_expect.size() > 0)
          void'(s_aw_expect.pop_front());
      end else begin
        while (s_ar_expect.size() > 0 && s_ar_expect[0].a != got && stale_tag(s_ar_expect[0].tag))
          void'(s_ar_expect.pop_front());
        if (s_ar_expect.size() > 0 && s_ar_expect[0].a == got) begin
          tag = s_ar_expect[0].tag;
          void'(s_ar_expect.pop_front());
          return 1;
        end
        bench_error($sformatf("AR mismatch at the partner: got %h, expected %h", got,
                              s_ar_expect.size() > 0 ? s_ar_expect[0].a : '0));
        if (s_ar_expect.size() > 0)
          void'(s_ar_expect.pop_front());
      end
      return 0;
    endfunction

    // A flit released in sequence order by the partner's window
    function void dispatch(bit [159:0] flit, real pin_time);
      bit [3:0]   type_code = flit[147:144];
      bit [127:0] payload = flit[143:16];
      partner_delivered++;
      case (type_code)
        TYPE_AW: begin
          addr_entry_t e;
          bit [31:0] tag;
          aw_arrived++;
          if (aw_arrived - pb_sent_aw > 8)
            bench_error("DUT sent an AW flit without an AW credit");
          aw_free_pending.push_back(pin_time);
          if (match_addr(payload[80:0], 1, tag)) begin
            e.tag = tag;
            e.a = payload[80:0];
            rs_aw_q.push_back(e);
          end
        end
        TYPE_AR: begin
          read_job_t job;
          bit [31:0] tag;
          ar_arrived++;
          if (ar_arrived - pb_sent_ar > 8)
            bench_error("DUT sent an AR flit without an AR credit");
          ar_free_pending.push_back(pin_time);
          if (match_addr(payload[80:0], 0, tag)) begin
            job = '0;
            job.tag = tag;
            job.a = payload[80:0];
            job.due = cycle + READ_LATENCY;
            rs_read_q.push_back(job);
          end
        end
        TYPE_WSTRB: begin
          for (int i = 0; i < 8; i++)
            rs_strb[i] = payload[16*i +: 16];
          rs_strb_left = 8;
          rs_strb_index = 0;
        end
        TYPE_W, TYPE_W_LAST: begin
          wbeat_entry_t beat;
          w_arrived++;
          if (w_arrived - pb_sent_w > 48)
            bench_error("DUT sent a W flit without a W credit");
          beat.tag = 0;
          beat.data = payload;
          beat.last = type_code == TYPE_W_LAST;
          beat.strb = 16'hFFFF;
          if (rs_strb_left > 0) begin
            beat.strb = rs_strb[rs_strb_index];
            rs_strb_index++;
            rs_strb_left--;
          end
          if (beat.last)
            rs_strb_left = 0;
          // The queue entry is freed when the remote slave takes the beat
          if (match_w(beat)) begin
            rs_w_q.push_back(beat);
            rs_w_time.push_back(pin_time);
          end else
            w_free_pending.push_back(pin_time);
        end
        TYPE_R_HDR: begin
          rm_ctx_valid[payload[10]] = 1;
          rm_ctx_id[payload[10]] = payload[9:2];
          rm_ctx_resp[payload[10]] = payload[1:0];
        end
        TYPE_R0, TYPE_R0_LAST, TYPE_R1, TYPE_R1_LAST: begin
          bit ctx = type_code >= TYPE_R1;
          bit last = type_code == TYPE_R0_LAST || type_code == TYPE_R1_LAST;
          bit [7:0] id = rm_ctx_id[ctx];
          read_track_t track;
          if (!rm_ctx_valid[ctx])
            bench_error("DUT sent read data on a context with no R_HDR");
          else if (rm_reads[id].size() == 0)
            bench_error($sformatf("DUT sent read data for ID %0d with no read outstanding", id));
          else begin
            track = rm_reads[id][0];
            while (m_r_sent[id].size() > 0 && m_r_sent[id][0].tag < track.tag)
              void'(m_r_sent[id].pop_front());
            if (m_r_sent[id].size() == 0 || m_r_sent[id][0].tag != track.tag)
              bench_error($sformatf("DUT sent read data for ID %0d that the local slave never returned", id));
            else begin
              rbeat_entry_t want = m_r_sent[id].pop_front();
              if (want.data != payload || want.resp != rm_ctx_resp[ctx] || want.last != last)
                bench_error($sformatf("read beat %0d of ID %0d: got data %h resp %0d last %0d, expected %h resp %0d last %0d",
                                      track.count, id, payload, rm_ctx_resp[ctx], last, want.data, want.resp, want.last));
            end
            if (last != (track.count == track.len))
              bench_error($sformatf("read of ID %0d: last flag at beat %0d of %0d", id, track.count, track.len + 1));
            track.count++;
            rm_reads[id][0] = track;
            if (last) begin
              void'(rm_reads[id].pop_front());
              rm_outstanding--;
              rm_reads_done++;
            end
          end
        end
        TYPE_B: begin
          int n = int'(payload[42:40]);
          if (n < 1 || n > 4)
            bench_error($sformatf("B flit with %0d responses", n));
          for (int i = 0; i < n && i < 4; i++) begin
            bit [7:0] id = payload[10*i + 2 +: 8];
            bit [1:0] resp = payload[10*i +: 2];
            if (rm_write_tags[id].size() == 0)
              bench_error($sformatf("DUT sent a write response for ID %0d with no write outstanding", id));
            else begin
              bit [31:0] tag = rm_write_tags[id].pop_front();
              while (m_b_sent[id].size() > 0 && m_b_sent[id][0].tag < tag)
                void'(m_b_sent[id].pop_front());
              if (m_b_sent[id].size() == 0 || m_b_sent[id][0].tag != tag)
                bench_error($sformatf("DUT sent a write response for ID %0d that the local slave never gave", id));
              else begin
                bresp_entry_t want = m_b_sent[id].pop_front();
                if (want.resp != resp)
                  bench_error($sformatf("write response of ID %0d: got %0d, expected %0d", id, resp, want.resp));
              end
              rm_outstanding--;
              rm_writes_done++;
            end
          end
        end
        default: bench_error($sformatf("partner window released a flit of type %0d", type_code));
      endcase
    endfunction

    function void rx_sequenced(bit [159:0] flit, real pin_time);
      bit [11:0]  s = flit[159:148];
      bit [3:0]   type_code = flit[147:144];
      bit [11:0]  offset = s - rx_head;
      if (offset >= 12'd256) begin
        if (offset >= 12'd2048) begin
          if (rx_copy_valid[s] && rx_copy[s] != flit)
            bench_error($sformatf("replayed flit %0d differs from its first transmission", s));
          partner_dup_flits++;
          if (record_duplicates)
            duplicate_seen[int'(s)] = 1;
          owe_resend = 1;
        end else
          bench_error($sformatf("DUT sent flit %0d beyond the release pointer %0d plus 255", s, rx_head));
        return;
      end
      if (rx_valid[s[7:0]]) begin
        if (rx_window[s[7:0]] != flit)
          bench_error($sformatf("replayed flit %0d differs from its first transmission", s));
        partner_dup_flits++;
        if (record_duplicates)
          duplicate_seen[int'(s)] = 1;
        owe_resend = 1;
        return;
      end
      if (injected_original.exists(s)) begin
        if (injected_original[s] != flit)
          bench_error($sformatf("replay of corrupted flit %0d differs from its first transmission", s));
        injected_original.delete(s);
      end
      rx_valid[s[7:0]] = 1;
      rx_window[s[7:0]] = flit;
      rx_window_time[s[7:0]] = pin_time;
      rx_copy[s] = flit;
      rx_copy_valid[s] = 1;
      if (12'(s - nak_hwm) < 12'd256) begin
        // Gaps found before the NAK goes out widen its range
        if (s != nak_hwm && nak_first_q.size() > 0)
          nak_count_q[nak_count_q.size() - 1] = 8'(s - 1 - nak_first_q[nak_first_q.size() - 1]);
        else if (s != nak_hwm) begin
          nak_first_q.push_back(nak_hwm);
          nak_count_q.push_back(8'(s - nak_hwm - 1));
        end
        nak_hwm = s + 1;
      end
      while (12'(rx_ack - rx_head) < 12'd256 && rx_valid[rx_ack[7:0]]) begin
        rx_ack++;
        fails_since_ack = 0;
      end
      partner_rx_ack = int'(rx_ack);
      if (has_pb(type_code))
        apply_pb(s, flit[143:16]);
    endfunction

    function void evaluate_run();
      int failing = -1;
      int failing_count = 0;
      for (int p = 0; p < 9; p++)
        if (p != rx_spare && rec_mismatch[p] * 4 > rec_words) begin
          failing = p;
          failing_count++;
        end
      if (failing_count > 1) begin
        partner_two_lane_downs++;
        link_down($sformatf("%0d failing lanes in one TRAIN run", failing_count));
      end else if (failing < 0) begin
        rec_state = REC_NONE;
        consecutive_fail = 0;
        fails_since_ack = 0;
        $display("[%0.1f ns] partner: recovery ended without a restripe", $realtime);
      end else if (rx_spare != 8) begin
        link_down("second lane failure");
      end else begin
        rec_state = REC_REQUEST;
        rec_lane = failing;
        $display("[%0.1f ns] partner: lane %0d failed, requesting a restripe", $realtime, failing);
      end
    endfunction

    function void rx_pattern(bit [179:0] lanes, bit [19:0] word);
      bit        inverted = inverted_train_word(word);
      bit [19:0] plain = plain_word(word);
      bit [7:0]  code = plain[19:12];
      bit [3:0]  arg = plain[11:8];
      bit [3:0]  count = plain[7:4];

      // Drop SKIP flits before the link logic, so that one inside a TRAIN run does not end it
      if (code == CODE_SKIP)
        return;

      // A whole TRAIN block without the link-up bit in UP is a restart of the DUT when flits of
      // the session were taken or when no word of the block has the aligned bit
      if (code == CODE_TRAIN && !arg[3]) begin
        if (count == 15) begin
          down_block_expect = 14;
          down_block_unaligned = !arg[2];
        end else if (down_block_expect == int'(count)) begin
          down_block_expect = int'(count) - 1;
          down_block_unaligned = down_block_unaligned && !arg[2];
          if (count == 0 && state == STATE_UP && (session_seen || down_block_unaligned)) begin
            if (!session_seen)
              partner_unaligned_block_downs++;
            link_down(session_seen ? "DUT sent a TRAIN block without the link-up bit" :
                                     "DUT sent a TRAIN block with neither flag");
          end
        end else
          down_block_expect = -1;
      end else
        down_block_expect = -1;

      // Training words of the DUT: the latest one gives its aligned bit. In training, one that
      // follows flits of the session empties the window, because the DUT has left that session.
      // Otherwise a block that began after this node sent its own aligned bit opens the window.
      if (code == CODE_TRAIN && !arg[3] && !inverted) begin
        peer_aligned = arg[2];
        if (state == STATE_TRAIN && session_seen) begin
          $display("[%0.1f ns] partner: TRAIN word after flits of the session, emptying the window", $realtime);
          rx_session_reset();
          session_seen = 0;
          window_open = 0;
          peer_block_fresh = 0;
        end else if (count == 15) begin
          peer_block_fresh = own_aligned_sent;
          window_open = window_open || own_aligned_sent;
        end else
          window_open = window_open || peer_block_fresh;
      end

      case (code)
        CODE_TRAIN: begin
          // Lanes align only on an uncomplemented word with count 15
          if (!rx_aligned && count == 15 && !inverted) begin
            rx_aligned = 1;
            rx_session_reset();
          end
          if (arg[3])
            last_peer_recovery = cycle;
          if (rec_state == REC_WAIT_RUN && arg[3]) begin
            rec_state = REC_IN_RUN;
            rec_words = 0;
            foreach (rec_mismatch[p])
              rec_mismatch[p] = 0;
          end
          if (rec_state == REC_IN_RUN) begin
            rec_words++;
            for (int p = 0; p < 9; p++)
              if (lanes[20*p +: 20] != word)
                rec_mismatch[p]++;
            if (rec_words >= RUN_FLITS)
              evaluate_run();
          end
        end
        CODE_RECOVER: begin
          last_peer_recovery = cycle;
          // A TRAIN run and the 64 cycles after it ignore further RECOVER flits
          if (state == STATE_UP && run_left == 0 && marker_step == 0 && !partner_freeze &&
              cycle - run_end_cycle >= 64) begin
            run_left = RUN_FLITS;
            run_skip_at = RUN_FLITS;
            partner_runs_sent++;
            $display("[%0.1f ns] partner: RECOVER received, sending a TRAIN run", $realtime);
          end
        end
        CODE_RESTRIPE: begin
          if (count == 15) begin
            last_peer_recovery = cycle;
            // A request for the current spare repeats the marker sequence once 256 cycles have
            // passed since the last one, and a request for another lane after a restripe is a
            // second lane failure
            if (state == STATE_UP && marker_step == 0 && !partner_freeze) begin
              if (int'(arg) != tx_spare && tx_spare != 8)
                link_down("DUT asked for a second restripe");
              else if (int'(arg) != tx_spare || cycle - marker_end_cycle >= 256) begin
                marker_step = 6;
                marker_lane = int'(arg);
                run_left = 0;
                partner_markers_sent++;
                $display("[%0.1f ns] partner: restripe request for lane %0d, sending the marker", $realtime, arg);
              end
            end
          end else if (count <= 3) begin
            // A repeated marker for the current spare needs no request
            if ((rec_state != REC_REQUEST || int'(arg) != rec_lane) && int'(arg) != rx_spare)
              bench_error($sformatf("DUT sent a RESTRIPE marker for lane %0d that was not requested", arg));
            else if (rec_state == REC_REQUEST && int'(arg) == rec_lane && count == 0) begin
              rx_spare = rec_lane;
              partner_rx_spare = rx_spare;
              rec_state = REC_NONE;
              consecutive_fail = 0;
              fails_since_ack = 0;
              $display("[%0.1f ns] partner: receive map moved off lane %0d", $realtime, rx_spare);
            end
          end else
            bench_error($sformatf("RESTRIPE word with count %0d", count));
        end
        default: ;
      endcase
      if (code != CODE_TRAIN && rec_state == REC_IN_RUN)
        evaluate_run();
    endfunction

    function void rx_word(bit [179:0] lanes, real pin_time);
      bit [19:0]  word;
      bit [159:0] flit;
      bit [3:0]   type_code;
      if (find_pattern(lanes, rx_spare, word)) begin
        rx_pattern(lanes, word);
        return;
      end
      if (!rx_aligned || partner_freeze)
        return;

      // Any other slot breaks a TRAIN block
      down_block_expect = -1;
      flit = destripe(lanes, rx_spare);
      if (!crc_good(flit)) begin
        partner_crc_errors++;
        consecutive_fail++;
        fails_since_ack++;
        // Four failures in a row, or four with the ACK pointer standing still
        if (state == STATE_UP && rec_state == REC_NONE && (consecutive_fail >= 4 || fails_since_ack >= 4) &&
            !partner_rogue) begin
          rec_state = REC_WAIT_RUN;
          rec_cycles = 0;
          partner_recoveries++;
          $display("[%0.1f ns] partner: %s, sending RECOVER", $realtime,
                   consecutive_fail >= 4 ? "four CRC failures in a row" : "four CRC failures with no ACK progress");
        end
        return;
      end
      consecutive_fail = 0;
      if (rec_state == REC_IN_RUN)
        evaluate_run();

      // In training the window takes flits only once it is open
      if (state != STATE_UP && !window_open)
        return;
      session_seen = 1;
      type_code = flit[147:144];
      case (type_code)
        TYPE_IDLE: ;
        TYPE_CTRL: begin
          apply_pb(flit[159:148], flit[143:16]);
          if (flit[16 + 91] && state == STATE_UP)
            handle_nak(flit[16 + 79 +: 12], flit[16 + 71 +: 8]);
        end
        4'd13, 4'd14, 4'd15: bench_error($sformatf("DUT sent a flit of reserved type %0d", type_code));
        default: rx_sequenced(flit, pin_time);
      endcase
    endfunction

    // Remote slave write completion
    function void remote_slave_step();
      while (rs_aw_q.size() > 0 && rs_w_q.size() > 0) begin
        addr_entry_t  aw = rs_aw_q[0];
        wbeat_entry_t beat;
        real          pin_time;
        // A slave that takes the next burst's data only once its last write response has gone
        if (partner_slave_w_after_b && rs_w_beat == 0 && rs_b_q.size() > 0)
          break;
        beat = rs_w_q.pop_front();
        pin_time = rs_w_time.pop_front();
        if (partner_slave_w_after_b && $realtime - RX_PIPELINE * core_period_ns > pin_time)
          pin_time = $realtime - RX_PIPELINE * core_period_ns;
        w_free_pending.push_back(pin_time);
        mem_write(beat_address(aw.a, rs_w_beat), beat.data, beat.strb, 1);
        if (beat.last != (rs_w_beat == int'(aw.a.len)))
          bench_error($sformatf("write of ID %0d: W_LAST at beat %0d of %0d", aw.a.id, rs_w_beat, aw.a.len + 1));
        if (beat.last || rs_w_beat == int'(aw.a.len)) begin
          b_job_t b;
          b.tag = aw.tag;
          b.id = aw.a.id;
          b.resp = region_resp(aw.a.addr, 0);
          b.due = cycle + partner_b_latency;
          rs_b_q.push_back(b);
          void'(rs_aw_q.pop_front());
          rs_w_beat = 0;
        end else
          rs_w_beat++;
      end
    endfunction

    // Decode the DUT's transmit lanes for the figures and the transmitter checks
    function void meas_reset();
      meas_session = 0;
      meas_any_seq = 0;
      meas_max_seq = 0;
      meas_pb_ts = 0;
      meas_w_field = 0;
      meas_aw_time.delete();
      meas_aw_len.delete();
      meas_burst_wstrb = 0;
      meas_burst_beats = 0;
      meas_burst_partial = 0;
      meas_group_left = 0;
      meas_group_index = 0;
      meas_group_partial = 0;
      meas_since_skip = 0;
      meas_blind = 0;
      meas_trust = 1;
      meas_in_burst = 0;
      meas_burst_broken = 0;
      meas_aw_slot = -1;
      spec_locked = 0;
      spec_lock_aw = 0;
      skip_after_lock = 0;
      dut_seq_next = 0;
      nak_pin_time.delete();
      nak_pin_first.delete();
      gap_shown_seq.delete();
      gap_shown_time.delete();
    endfunction

    // Count a slot that is not a SKIP flit; 512 such slots in a row break the SKIP bound
    function void meas_skip_gap();
      if (!meas_session)
        return;
      meas_since_skip++;
      if (meas_since_skip > tx_skip_gap_max)
        tx_skip_gap_max = meas_since_skip;
      if (meas_since_skip >= 512)
        bench_error($sformatf("DUT sent %0d slots without a SKIP flit", meas_since_skip));
    endfunction

    function void meas_group_end();
      if (meas_group_index > 0 && !meas_group_partial && meas_trust)
        bench_error("DUT sent a WSTRB flit ahead of beats that all have every strobe set");
      meas_group_left = 0;
      meas_group_index = 0;
      meas_group_partial = 0;
    endfunction

    function void measure(bit [179:0] lanes, real pin_time);
      bit [19:0]  word;
      bit [159:0] flit;
      bit [11:0]  seq;
      bit [3:0]   type_code;
      bit [127:0] payload;
      bit         first;

      meas_first = 0;
      meas_slot++;

      // End the burst lock after 16 locked cycles
      if (spec_locked && meas_slot - spec_lock_slot > 16)
        spec_locked = 0;

      if (find_pattern(lanes, meas_spare, word)) begin
        bit [19:0] plain = plain_word(word);
        int        wire_lane = tx_stuck_wire >= 0 ? tx_stuck_wire / 20 : -1;
        // A SKIP flit settles the one owed after a lock, and another pattern stream may hold it back
        skip_after_lock = 0;
        for (int p = 0; p < 9; p++)
          if (p != tx_stuck_lane && p != tx_stuck_lane2 && p != wire_lane && lanes[20*p +: 20] != word)
            bench_error($sformatf("DUT pattern flit %h carries %h on lane %0d", word, lanes[20*p +: 20], p));
        tx_pattern_flits++;
        pattern_since_nak = 1;
        if (inverted_train_word(word))
          tx_inverted_words++;
        if (plain[19:12] == CODE_SKIP) begin
          tx_skip_flits++;
          meas_since_skip = 0;
          // An AW flit arms the burst lock for 16 cycles, until the next W beat
          if (meas_aw_slot >= 0 && meas_slot - meas_aw_slot <= 16)
            bench_error($sformatf("DUT sent a SKIP flit %0d slots after an AW flit, before the next W beat",
                                  meas_slot - meas_aw_slot));
        end else
          meas_skip_gap();
        if (plain[19:12] == CODE_RECOVER)
          tx_recover_flits++;
        if (plain[19:12] == CODE_RESTRIPE && plain[7:4] == 4'hF)
          tx_restripe_requests++;
        if (meas_in_burst)
          meas_burst_broken = 1;
        if (plain[19:12] == CODE_TRAIN && plain[11:10] != 2'b00)
          tx_train_flagged++;
        // Restart turnaround, timed like the NAK recovery
        if (plain[19:12] == CODE_TRAIN && plain[11:10] == 2'b00 && restart_pending) begin
          int cycles = int'($ceil((pin_time - restart_pin_time) / core_period_ns - 1.0e-6));
          restart_turnaround_count++;
          if (cycles > restart_turnaround_max)
            restart_turnaround_max = cycles;
          $display("[%0.1f ns] measure: restart turnaround %0d cycles", $realtime, cycles);
          if (cycles >= 24)
            bench_error($sformatf("DUT took %0d cycles from a whole clear TRAIN block to its first TRAIN word with neither flag, the bound is 23",
                                  cycles));
        end
        if (plain[19:12] == CODE_TRAIN && !plain[11]) begin
          dut_tx_up = 0;
          restart_pending = 0;
          tx_train_down_words++;
          if (meas_session)
            meas_reset();
          meas_spare = 8;
        end
        if (plain[19:12] == CODE_RESTRIPE && plain[7:4] == 0)
          meas_spare = int'(plain[11:8]);
        return;
      end
      flit = destripe(lanes, meas_spare);
      if (!crc_good(flit)) begin
        // Flits that cannot be read here leave gaps, so pairing and order checks stop
        if (meas_session) begin
          meas_blind = 1;
          meas_trust = 0;
        end
        meas_aw_slot = -1;
        spec_locked = 0;
        skip_after_lock = 0;
        return;
      end
      // The spare lane carries a TRAIN word with count 0 and the sender's current flags
      if (meas_spare != tx_stuck_lane && meas_spare != tx_stuck_lane2 && (tx_stuck_wire < 0 || tx_stuck_wire / 20 != meas_spare) &&
          (lanes[20*meas_spare + 12 +: 8] != CODE_TRAIN || lanes[20*meas_spare +: 4] != 4'hA ||
           lanes[20*meas_spare + 4 +: 4] != 4'h0 || lanes[20*meas_spare + 8 +: 2] != 2'b00))
        bench_error($sformatf("spare lane %0d carries %h, not a TRAIN word with count 0", meas_spare,
                              lanes[20*meas_spare +: 20]));
      begin
        bit [19:0] majority;
        if (pattern_majority(lanes, majority)) begin
          tx_lookalike_flits++;
          tx_lookalike_seq = int'(flit[159:148]);
          tx_lookalike_word = majority;
          if (majority[19:12] != CODE_TRAIN)
            $display("[%0.1f ns] measure: DUT flit %0d of type %0d carries pattern word %h on seven lanes or more",
                     $realtime, flit[159:148], flit[147:144], majority);
        end
      end
      seq = flit[159:148];
      type_code = flit[147:144];
      payload = flit[143:16];
      meas_session = 1;
      dut_tx_up = 1;
      if (is_w_beat(type_code))
        meas_aw_slot = -1;
      meas_skip_gap();
      if (meas_in_burst && !is_w_beat(type_code) && type_code != TYPE_WSTRB)
        meas_burst_broken = 1;

      if ((type_code == TYPE_IDLE || type_code == TYPE_CTRL) && meas_blind) begin
        if (seq != 0 && (!meas_any_seq || seq_before(meas_max_seq, seq - 1))) begin
          meas_max_seq = seq - 1;
          meas_any_seq = 1;
        end
        meas_blind = 0;
        dut_seq_next = int'(seq);
      end else if (type_code == TYPE_IDLE || type_code == TYPE_CTRL) begin
        bit [11:0] expected = meas_any_seq ? meas_max_seq + 1 : 12'd0;
        if (seq != expected)
          bench_error($sformatf("DUT %s timestamp %0d, expected its next sequence number %0d",
                                type_code == TYPE_IDLE ? "IDLE" : "CTRL", seq, expected));
        if (type_code == TYPE_IDLE && payload != 0)
          bench_error("DUT sent an IDLE flit with a nonzero payload");
      end

      // NAK send time, from the flit that showed the gap at the receive pins
      if (type_code == TYPE_CTRL && payload[91]) begin
        bit [11:0] nak_first = payload[90:79];
        tx_nak_flits++;
        while (gap_shown_seq.size() > 0 && 12'(gap_shown_seq[0] - nak_first) <= 12'(payload[78:71])) begin
          int cycles = int'($ceil((pin_time - gap_shown_time[0]) / core_period_ns - 1.0e-6));
          nak_send_count++;
          if (cycles > nak_send_max)
            nak_send_max = cycles;
          void'(gap_shown_seq.pop_front());
          void'(gap_shown_time.pop_front());
        end
      end

      first = 0;
      if (is_sequenced(type_code)) begin
        if (!meas_any_seq || seq_before(meas_max_seq, seq)) begin
          if (meas_any_seq && seq != 12'(meas_max_seq + 1) && !meas_blind)
            bench_error($sformatf("DUT skipped sequence numbers: %0d after %0d", seq, meas_max_seq));
          if (!meas_any_seq && seq != 0 && !meas_blind)
            bench_error($sformatf("DUT started its sequence at %0d", seq));
          meas_any_seq = 1;
          meas_max_seq = seq;
          dut_seq_next = int'(12'(seq + 1));
          first = 1;
        end else begin
          tx_replayed_flits++;
          // Only a replay that starts at the NAK's first number, after the NAK, is its answer
          if (nak_pin_time.size() > 0 && pin_time > nak_pin_time[0]) begin
            if (!pattern_since_nak && seq == nak_pin_first[0]) begin
              // The NAK's last word is put on the lanes half a lane cycle before the edge that captures it,
              // so rounding the span up counts the stages from that edge to the launch edge, both included.
              int cycles = int'($ceil((pin_time - nak_pin_time[0]) / core_period_ns - 1.0e-6));
              nak_recovery_count++;
              if (cycles > nak_recovery_max)
                nak_recovery_max = cycles;
              $display("[%0.1f ns] measure: NAK recovery %0d cycles (flit %0d)", $realtime, cycles, seq);
            end else if (seq == nak_pin_first[0])
              nak_recovery_excused++;
            nak_pin_time.delete();
            nak_pin_first.delete();
          end
        end
      end
      meas_first = first;

      // A SKIP flit that waited for a burst lock goes out in the slot after W_LAST. Only replays,
      // or one forced CTRL flit of the same priority, may come first.
      if (skip_after_lock && !(is_sequenced(type_code) && !first)) begin
        if (type_code == TYPE_CTRL && !skip_ctrl_passed)
          skip_ctrl_passed = 1;
        else begin
          bench_error($sformatf("DUT sent a flit of type %0d %0d slots after the W_LAST flit that ended its burst lock, with a SKIP flit due",
                                type_code, meas_slot - skip_lock_end_slot));
          skip_after_lock = 0;
        end
      end

      // Burst lock as the arbitration rules give it: from the first W beat to W_LAST or 16 locked cycles
      if (first && meas_trust) begin
        if (type_code == TYPE_W && !spec_locked) begin
          spec_locked = 1;
          spec_lock_slot = meas_slot;
          spec_lock_aw = 0;
        end else if (type_code == TYPE_AW && spec_locked)
          spec_lock_aw = 1;
        else if (type_code == TYPE_W_LAST && spec_locked) begin
          spec_locked = 0;
          // An AW flit sent during the lock arms it on from here, and the SKIP waits for that arming.
          // The slot count starts with the session's first flit, so it never runs ahead of the DUT's.
          if (!spec_lock_aw && meas_since_skip >= 256) begin
            skip_after_lock = 1;
            skip_ctrl_passed = 0;
            skip_lock_end_slot = meas_slot;
            tx_skip_after_lock++;
          end
        end
      end

      if (first) begin
        case (type_code)
          TYPE_AW: begin
            tx_aw_flits++;
            meas_aw_slot = meas_slot;
            meas_aw_time.push_back(pin_time);
            meas_aw_len.push_back(payload[24:17]);
          end
          TYPE_AR: tx_ar_flits++;
          TYPE_WSTRB: begin
            if (meas_group_left > 0)
              meas_group_end();
            for (int i = 0; i < 8; i++)
              meas_group[i] = payload[16*i +: 16];
            meas_group_left = 8;
            meas_group_index = 0;
            meas_group_partial = 0;
            meas_burst_wstrb++;
          end
          TYPE_W, TYPE_W_LAST: begin
            if (meas_group_left > 0) begin
              if (meas_group[meas_group_index] != 16'hFFFF) begin
                meas_group_partial = 1;
                meas_burst_partial = 1;
              end
              meas_group_index++;
              meas_group_left--;
              if (meas_group_left == 0)
                meas_group_end();
            end
            if (!meas_in_burst) begin
              meas_in_burst = 1;
              meas_burst_broken = 0;
            end
            if (type_code == TYPE_W_LAST) begin
              if (meas_burst_broken)
                tx_burst_breaks++;
              meas_in_burst = 0;
            end
            meas_burst_beats++;
            tx_w_beats++;
            tx_w_last_time = pin_time;
            if (beat_window_open)
              beat_window_tx++;
            if (type_code == TYPE_W_LAST) begin
              int flits = 1 + meas_burst_wstrb + meas_burst_beats;
              if (meas_group_left > 0)
                meas_group_end();
              if (meas_aw_time.size() > 0) begin
                real aw_time = meas_aw_time.pop_front();
                bit [7:0] len = meas_aw_len.pop_front();
                if (len == 15 && meas_burst_beats == 16 && meas_trust) begin
                  // Count both ends, so a burst sent back to back spans the specification's 17 cycles
                  int span = int'($floor((pin_time - aw_time) / core_period_ns + 0.5)) + 1;
                  span_sum += span;
                  span_count++;
                  if (span > span_max)
                    span_max = span;
                end
              end
              if (meas_trust) begin
                if (meas_burst_beats == 16 && flits > 19)
                  bench_error($sformatf("a 16-beat write took %0d flits", flits));
                if (!meas_burst_partial && meas_burst_wstrb > 0)
                  bench_error("a write burst with every strobe set carried a WSTRB flit");
                if (meas_burst_beats == 16 && flits > flits_per_burst_max)
                  flits_per_burst_max = flits;
              end
              meas_burst_wstrb = 0;
              meas_burst_beats = 0;
              meas_burst_partial = 0;
            end
          end
          TYPE_R_HDR: tx_r_hdr_flits++;
          TYPE_R0, TYPE_R0_LAST, TYPE_R1, TYPE_R1_LAST: begin
            tx_r_data_flits++;
            if (beat_window_open)
              beat_window_tx++;
          end
          default: ;
        endcase
      end

      // W credit turnaround, from the W flit at the receive pins to its credit at the transmit pins
      if (has_pb(type_code) && 12'(seq - meas_pb_ts) < 12'd2048) begin
        int delta = int'(6'(payload[97:92] - meas_w_field));
        meas_pb_ts = seq;
        meas_w_field = payload[97:92];
        for (int i = 0; i < delta; i++) begin
          if (w_beat_time.size() > 0) begin
            int cycles = int'($ceil((pin_time - w_beat_time.pop_front()) / core_period_ns - 1.0e-6));
            credit_turnaround_count++;
            if (cycles > credit_turnaround_max)
              credit_turnaround_max = cycles;
          end
        end
      end
    endfunction

    // Corrupt a sampled DUT flit on its way into the partner's receiver
    function void inject_tx(inout bit [179:0] lanes);
      bit [19:0]  word;
      bit [159:0] flit;
      bit [3:0]   type_code;
      if ((inject_tx_q.size() == 0 && !corrupt_dut_ctrl && corrupt_dut_run == 0 && corrupt_dut_seq < 0) ||
          find_pattern(lanes, rx_spare, word))
        return;
      flit = destripe(lanes, rx_spare);
      if (!crc_good(flit))
        return;
      type_code = flit[147:144];

      // Corrupt the first transmission of one sequence number
      if (corrupt_dut_seq >= 0 && is_sequenced(type_code) && meas_first && int'(flit[159:148]) == corrupt_dut_seq) begin
        injected_original[flit[159:148]] = flit;
        injected_tx_seq++;
        lanes[20*physical_lane(3, rx_spare) +: 20] ^= 20'h00800;
        $display("[%0.1f ns] partner: corrupted DUT flit %0d of type %0d", $realtime, corrupt_dut_seq, type_code);
        corrupt_dut_seq = -1;
        return;
      end

      // Corrupt new sequenced flits in a row, as the mask gives from its low bit
      if (corrupt_dut_run != 0 && is_sequenced(type_code) && meas_first && !rx_copy_valid[flit[159:148]]) begin
        if (corrupt_dut_run[0]) begin
          injected_original[flit[159:148]] = flit;
          injected_tx_seq++;
          lanes[20*physical_lane(3, rx_spare) +: 20] ^= 20'h00800;
        end
        corrupt_dut_run = corrupt_dut_run >> 1;
        return;
      end
      if (corrupt_dut_ctrl && type_code == TYPE_CTRL) begin
        lanes[20*physical_lane(2, rx_spare) +: 20] ^= 20'h00100;
        injected_tx_unseq++;
        return;
      end
      if (inject_tx_q.size() == 0)
        return;
      if (type_code != inject_tx_q[0].type_code)
        return;
      if (is_sequenced(type_code)) begin
        if (!meas_first || rx_copy_valid[flit[159:148]])
          return;
        injected_original[flit[159:148]] = flit;
        injected_tx_seq++;
      end else
        injected_tx_unseq++;
      lanes = lanes ^ inject_tx_q[0].flip;
      $display("[%0.1f ns] partner: corrupted a DUT flit of type %0d (seq %0d)", $realtime, type_code, flit[159:148]);
      void'(inject_tx_q.pop_front());
    endfunction

    // One slot of the lane clock, driven half a lane cycle ahead of the capturing edge
    function void lane_slot(bit reset, output bit [179:0] driven);
      bit [179:0] word;
      slot_meta_t meta;
      slot_meta_t last_meta;
      driven = '0;
      if (reset) begin
        full_reset();
      end else begin
        if (state == STATE_OFF) begin
          state = STATE_TRAIN;
          train_count = 15;
        end
        tx_slot(word, meta);
        partner_since_skip = since_skip;
        inject_rx(word, meta);
        tx_pipe_word.push_back(word);
        tx_pipe_meta.push_back(meta);
        if (tx_pipe_word.size() > TX_PIPELINE + link_delay) begin
          for (int i = 15; i > 0; i--) begin
            lane_history[i] = lane_history[i - 1];
            meta_history[i] = meta_history[i - 1];
          end
          lane_history[0] = tx_pipe_word.pop_front();
          meta_history[0] = tx_pipe_meta.pop_front();
        end
        for (int p = 0; p < 9; p++)
          driven[20*p +: 20] = lane_history[rx_skew[p]][20*p +: 20];
        if (rx_stuck_lane >= 0)
          driven[20*rx_stuck_lane +: 20] = {20{rx_stuck_value}};
        if (rx_stuck_lane2 >= 0)
          driven[20*rx_stuck_lane2 +: 20] = {20{rx_stuck_value}};
        if (rx_stuck_wire >= 0)
          driven[rx_stuck_wire] = 1'b0;

        // Record when the last lane of a slot reaches the pins
        last_meta = meta_history[max_skew()];
        if (last_meta.flit && last_meta.nak) begin
          nak_pin_time.push_back($realtime);
          nak_pin_first.push_back(last_meta.nak_first);
          pattern_since_nak = 0;
        end
        if (last_meta.flit && last_meta.first && is_w_beat(last_meta.type_code))
          w_beat_time.push_back($realtime);

        // A whole clear TRAIN block that reaches the pins while the DUT is up must take it down
        if (last_meta.block_start)
          block_seen_up = dut_tx_up;
        if (last_meta.clear_end && block_seen_up && dut_tx_up && !restart_pending) begin
          restart_pending = 1;
          restart_pin_time = $realtime;
        end

        // The DUT sees a corrupted flit's gap with the next new flit. When the replay comes
        // first, no gap shows, and the held flit cannot be matched to a lane.
        if (gap_seq.size() > 0 && last_meta.flit && is_sequenced(last_meta.type_code)) begin
          if (last_meta.first && last_meta.seq != gap_seq[0]) begin
            gap_shown_seq.push_back(gap_seq[0]);
            gap_shown_time.push_back($realtime);
            void'(gap_seq.pop_front());
            void'(gap_lanes.pop_front());
          end else if (!last_meta.first && last_meta.seq == gap_seq[0]) begin
            injected_rx_unmatched++;
            for (int p = 0; p < 9; p++)
              if (gap_lanes[0][p])
                injected_rx_lane_hits[p]--;
            void'(gap_seq.pop_front());
            void'(gap_lanes.pop_front());
          end
        end
        if (meta_history[0].flit && meta_history[0].first && beat_window_open &&
            (is_w_beat(meta_history[0].type_code) || is_r_data(meta_history[0].type_code)))
          beat_window_rx++;
      end
    endfunction

    // The DUT's lane registers capture on this edge, so it sets when a gained slot shows
    function void lane_capture(bit reset);
      if (!reset)
        lane_slots++;
    endfunction

    // One core clock edge at the DUT's transmit pins
    function void core_edge(bit reset, bit [179:0] sampled);
      bit [179:0] lanes;
      real        pin_time;
      if (reset) begin
        cycle = 0;
        rx_pipe_word.delete();
        rx_pipe_time.delete();
      end else begin
        cycle++;
        lanes = sampled;
        pin_time = $realtime - core_period_ns;
        if (tx_stuck_lane >= 0)
          lanes[20*tx_stuck_lane +: 20] = {20{tx_stuck_value}};
        if (tx_stuck_lane2 >= 0)
          lanes[20*tx_stuck_lane2 +: 20] = {20{!tx_stuck_value}};
        if (tx_stuck_wire >= 0)
          lanes[tx_stuck_wire] = 1'b0;

        // The lane clock gains a slot on the core clock
        core_edges++;
        if (gain_mark < -1000)
          gain_mark = lane_slots - core_edges;
        else if (lane_slots - core_edges > gain_mark) begin
          rx_gain_count++;
          gain_mark = lane_slots - core_edges;
        end
        measure(lanes, pin_time);
        if (state == STATE_UP)
          inject_tx(lanes);
        rx_pipe_word.push_back(lanes);
        rx_pipe_time.push_back(pin_time);
        if (rx_pipe_word.size() > RX_PIPELINE + link_delay)
          rx_word(rx_pipe_word.pop_front(), rx_pipe_time.pop_front());

        // Release one flit a cycle from the window head
        ack_ring[cycle % 512] = {rx_ack, rx_head};
        if (state == STATE_UP && rx_aligned && rx_valid[rx_head[7:0]] && 12'(rx_ack - rx_head) != 0) begin
          rx_valid[rx_head[7:0]] = 0;
          // Copies half a wrap behind the head can no longer come back as duplicates
          rx_copy_valid[12'(rx_head + 12'd2048)] = 0;
          dispatch(rx_window[rx_head[7:0]], rx_window_time[rx_head[7:0]]);
          rx_head++;
        end
        remote_slave_step();

        // Replay timer and recovery timeout
        if (state == STATE_UP && !partner_freeze && !partner_rogue && !partner_corrupt_all) begin
          bit hold = rec_state != REC_NONE || run_left > 0 || marker_step > 0 || cycle - last_peer_recovery < 64;
          if (tx_acked == tx_next)
            replay_timer = 0;
          else if (!hold) begin
            replay_timer++;
            if (replay_timer >= partner_replay_timeout) begin
              replay_timer = 0;
              retry_count++;
              partner_timer_replays++;
              $display("[%0.1f ns] partner: replay timer expired (%0d)", $realtime, retry_count);
              if (retry_count >= partner_retry_limit)
                link_down("retry limit");
              else
                start_replay_all();
            end
          end
          if (rec_state != REC_NONE) begin
            rec_cycles++;
            if (rec_cycles > partner_recovery_timeout)
              link_down("recovery timeout");
          end
        end
      end
    endfunction

    // The decoder at the DUT's pins follows the DUT's own sessions, not the partner's resets
    function new();
      full_reset();
      meas_reset();
      meas_spare = 8;
      cycle = 0;
      last_peer_recovery = 0;
      run_end_cycle = 0;
      marker_end_cycle = 0;
      pattern_since_nak = 1;
      r_turn = 0;
      lane_slots = 0;
      core_edges = 0;
      gain_mark = -1000000;
      meas_slot = 0;
      corrupt_rx_armed = 0;
      dut_tx_up = 0;
      block_seen_up = 0;
      restart_pending = 0;
    endfunction

  endclass

endpackage
