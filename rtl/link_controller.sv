// Link controller

module link_controller
  import elvan_link_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Configuration
  input  logic         cfg_link_enable,
  input  logic [11:0]  cfg_replay_timeout,
  input  logic [3:0]   cfg_retry_limit,
  input  logic [15:0]  cfg_lane_error_threshold,
  input  logic [15:0]  cfg_recovery_timeout,
  input  logic [8:0]   cfg_lane_error_clear,

  // Ports
  output logic         link_up,
  output logic         link_cleanup,
  output logic         link_training,
  input  logic         slave_cleanup_done,
  input  logic         master_cleanup_done,

  // Receiver
  input  logic         rx_aligned,
  input  logic         rx_train_error,
  input  logic [8:0]   rx_ack,
  input  logic         check_valid,
  input  logic         check_pattern,
  input  logic [19:4]  check_pattern_word,
  input  logic [8:0]   check_lane_match,
  input  logic         check_crc_ok,
  input  logic [11:0]  check_seq,
  input  logic [3:0]   check_type,
  input  logic [35:0]  check_pb,
  input  logic         check_nak_valid,
  input  logic [11:0]  check_nak_first,
  input  logic [11:0]  check_nak_last,
  input  logic         attribution_valid,
  input  logic [8:0]   attribution_lanes,
  input  logic [1:0]   unattributed,
  output logic         attribution_enable,
  output logic         map_settle,
  output logic         window_clear,
  output logic         window_accept,
  output logic         window_release,
  output logic [3:0]   rx_spare,
  output logic [7:0]   rx_shift,
  output logic [8:0]   required_lanes,

  // Transmitter
  output logic         tx_clear,
  output logic [3:0]   tx_spare,
  output logic [3:0]   train_arg,
  input  logic [11:0]  tx_next_seq,
  output logic [11:0]  tx_release,
  output logic         pb_apply,
  output logic [17:0]  pb_credits,
  output logic         pattern_valid,
  output logic         pattern_idle,
  output logic [19:0]  pattern_word,
  output logic         pattern_breakable,
  input  logic         pattern_grant,
  input  logic         replay_parity_error,
  input  logic         replay_restart,
  output logic         replay_request_valid,
  output logic         replay_request_full,
  output logic [11:0]  replay_request_first,
  output logic [11:0]  replay_request_last,

  // Status, counters and events
  output logic [1:0]   stat_link_state,
  output logic         stat_rx_aligned,
  output logic         stat_restriped,
  output logic [3:0]   stat_spare_lane,
  output logic         stat_tx_restriped,
  output logic [3:0]   stat_tx_spare_lane,
  output logic         stat_train_error,
  output logic [31:0]  cnt_nak_replay,
  output logic [31:0]  cnt_timer_replay,
  output logic [31:0]  cnt_crc_error,
  output logic [31:0]  cnt_unattributed,
  output logic [31:0]  cnt_link_down,
  output logic [143:0] cnt_lane_error,
  output logic         evt_link_down,
  output logic         evt_link_up,
  output logic         evt_restripe,
  output logic         evt_train_error,
  output logic         evt_lane_threshold
);

  localparam logic [1:0] STATE_DOWN     = 2'd0;
  localparam logic [1:0] STATE_TRAINING = 2'd1;
  localparam logic [1:0] STATE_UP       = 2'd2;

  localparam logic [1:0] RX_OK      = 2'd0;
  localparam logic [1:0] RX_RECOVER = 2'd1;
  localparam logic [1:0] RX_WATCH   = 2'd2;
  localparam logic [1:0] RX_REQUEST = 2'd3;

  localparam logic [3:0] LANE_SPARE = 4'd8;

  logic [1:0]  state;
  logic [1:0]  rx_state;
  logic        rx_restriped;
  logic        tx_restriped;
  logic [3:0]  request_lane;
  logic        request_kept;
  logic        marker_seen;
  logic        partner_aligned;
  logic        session_data;
  logic        restart_tracking;
  logic [3:0]  restart_expect;
  logic [2:0]  crc_fail_run;
  logic [2:0]  crc_fail_stall;
  logic [1:0]  crc_fail_late;
  logic [8:0]  rx_ack_last;
  logic        rx_ack_moved;
  logic [3:0]  train_count;
  logic        run_active;
  logic        run_inverted;
  logic [5:0]  run_left;
  logic [5:0]  run_holdoff;
  logic [2:0]  marker_step;
  logic [3:0]  marker_lane;
  logic [7:0]  marker_holdoff;
  logic [5:0]  partner_hold;
  logic [11:0] replay_timer;
  logic [3:0]  retry_count;
  logic [15:0] recovery_timer;
  logic [6:0]  watch_count;
  logic [11:0] tx_ack;
  logic [6:0]  watch_miss [9];
  logic [11:0] last_timestamp;
  logic [15:0] lane_count [9];
  logic [8:0]  lane_clear_seen;
  logic        cleanup_done;

  // Decoded receive slot
  logic        flit_good;
  logic        flit_bad;
  logic        pattern_seen;
  logic [7:0]  pattern_code;
  logic [3:0]  pattern_arg;
  logic [3:0]  pattern_count;
  logic        got_train;
  logic        got_recover;
  logic        got_request;
  logic        got_marker;
  logic        got_skip;

  // Link-level decisions
  logic        go_down;
  logic        go_up;
  logic        clear_blocks_sent;
  logic        replay_full;
  logic        timer_expired;
  logic        timer_hold;
  logic        unacked;
  logic        ack_moved;
  logic        restart_seen;
  logic        second_failure;
  logic        watch_end;
  logic [8:0]  watch_failing;
  logic        watch_one;
  logic        watch_none;
  logic [3:0]  watch_lane;
  logic        threshold_hit;
  logic [8:0]  threshold_lanes;
  logic [3:0]  threshold_lane;
  logic        request_accepted;
  logic        marker_commit;
  logic        start_run;
  logic        run_done;
  logic        marker_done;
  logic        train_granted;
  logic [8:0]  active_lanes;
  logic        recovery_expired;

  // Configuration, registered on the core side because cfg_clk edges fall on core edges
  logic        link_enable;
  logic [3:0]  retry_limit;
  logic        threshold_enable;
  logic [8:0]  lane_clear;
  logic [11:0] replay_limit;
  logic [15:0] recovery_limit;
  logic [15:0] lane_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= 1'b1;
      retry_limit <= 4'd0;
      threshold_enable <= 1'b0;
      lane_clear <= 9'd0;
      replay_limit <= 12'd0;
      recovery_limit <= 16'd0;
      lane_limit <= 16'd0;
    end else begin
      link_enable <= cfg_link_enable;
      retry_limit <= cfg_retry_limit;
      threshold_enable <= (cfg_lane_error_threshold != 16'd0);
      lane_clear <= cfg_lane_error_clear;
      replay_limit <= cfg_replay_timeout - 12'd1;
      recovery_limit <= cfg_recovery_timeout - 16'd1;
      lane_limit <= cfg_lane_error_threshold - 16'd1;
    end
  end

  assign link_up = (state == STATE_UP);
  assign link_training = (state == STATE_TRAINING);
  assign tx_clear = (state != STATE_UP);
  assign attribution_enable = link_up & (rx_state == RX_OK);

  // Receive slot decode; the slot after a map switch was checked on the old map
  assign flit_good = check_valid & !check_pattern & check_crc_ok;
  assign flit_bad = check_valid & !check_pattern & !check_crc_ok & !map_settle;
  assign pattern_seen = check_valid & check_pattern;
  assign pattern_code = check_pattern_word[19:12];
  assign pattern_arg = check_pattern_word[11:8];
  assign pattern_count = check_pattern_word[7:4];
  assign got_train = pattern_seen & (pattern_code == CODE_TRAIN);
  assign got_recover = pattern_seen & (pattern_code == CODE_RECOVER);
  assign got_request = pattern_seen & (pattern_code == CODE_RESTRIPE) & (pattern_count == 4'hF) & (pattern_arg <= 4'd8);
  assign got_marker = pattern_seen & (pattern_code == CODE_RESTRIPE) & (pattern_count <= 4'd3);
  assign got_skip = pattern_seen & (pattern_code == CODE_SKIP);

  // Lane maps: the dropped lane is the spare
  assign active_lanes = ~(9'd1 << rx_spare);
  assign required_lanes = rx_restriped ? active_lanes : 9'h1FF;
  assign train_arg = {link_up, (state != STATE_DOWN) & rx_aligned & clear_blocks_sent, 2'b00};

  // Cleanup ends when both ports have drained
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleanup_done <= 1'b0;
    end else begin
      cleanup_done <= slave_cleanup_done & master_cleanup_done;
    end
  end

  // Transmit pattern selection, partner's requests first
  assign marker_done = pattern_grant & (marker_step == 3'd6);
  assign run_done = pattern_grant & run_active & (marker_step == 3'd0) & (run_left == 6'd1);
  assign train_granted = pattern_grant & (marker_step == 3'd0) & (!link_up | run_active);

  always_comb begin
    pattern_valid = 1'b1;
    pattern_idle = 1'b0;
    pattern_breakable = (train_count == 4'hF);
    pattern_word = {CODE_TRAIN, train_arg, train_count, PATTERN_TAIL};
    if (link_up) begin
      if (marker_step >= 3'd5) begin
        pattern_idle = 1'b1;
        pattern_breakable = 1'b0;
      end else if (marker_step != 3'd0) begin
        pattern_word = {CODE_RESTRIPE, marker_lane, 4'd4 - {1'b0, marker_step}, PATTERN_TAIL};
        pattern_breakable = 1'b0;
      end else if (run_active) begin
        pattern_word = {CODE_TRAIN, train_arg, train_count, PATTERN_TAIL} ^ {20{run_inverted}};
      end else if (rx_state == RX_REQUEST) begin
        pattern_word = {CODE_RESTRIPE, request_lane, 4'hF, PATTERN_TAIL};
        pattern_breakable = 1'b1;
      end else if (rx_state == RX_RECOVER) begin
        pattern_word = RECOVER_WORD;
        pattern_breakable = 1'b1;
      end else begin
        pattern_valid = 1'b0;
        pattern_breakable = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_count <= 4'hF;
    end else if (train_granted) begin
      train_count <= train_count - 4'd1;
    end
  end

  // Partner training words: TRAIN without the link-up bit
  logic partner_word;
  logic partner_aligned_now;

  assign partner_word = got_train & !pattern_arg[3];

  // Take the aligned bit only from the partner's latest training word, the word
  // in this slot included, because a restart starts a block with the bit clear
  assign partner_aligned_now = partner_word ? pattern_arg[2] : partner_aligned;

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_DOWN) begin
      partner_aligned <= 1'b0;
    end else if (partner_word) begin
      partner_aligned <= pattern_arg[2];
    end
  end

  // Hold the aligned bit clear for three whole blocks after reset and after each
  // entry into DOWN. A partner that went up on this node's earlier words then sees
  // a whole block with the bit clear and goes down, and its first words in DOWN
  // reach this node before it can go up, since a round trip is under 48 cycles.
  localparam logic [1:0] CLEAR_BLOCKS = 2'd3;

  logic       enter_down;
  logic       clear_started;
  logic [1:0] clear_count;

  assign enter_down = go_down | (link_training & !link_enable);

  always_ff @(posedge clk) begin
    if (!rst_n || enter_down) begin
      clear_started <= 1'b0;
      clear_count <= 2'd0;
    end else if (train_granted && train_count == 4'hF) begin
      clear_started <= 1'b1;
    end else if (train_granted && train_count == 4'd0 && clear_started && clear_count != CLEAR_BLOCKS) begin
      clear_count <= clear_count + 2'd1;
    end
  end

  assign clear_blocks_sent = (clear_count == CLEAR_BLOCKS);

  // Training ends with the last word of a block
  assign go_up = (state == STATE_TRAINING) & rx_aligned & clear_blocks_sent & partner_aligned_now & train_granted &
                 (train_count == 4'd0) & link_enable;

  // Partner restart: a whole TRAIN block without the link-up bit
  logic restart_unaligned;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      restart_tracking <= 1'b0;
      restart_expect <= 4'hF;
      restart_unaligned <= 1'b0;
    end else if (partner_word && pattern_count == 4'hF) begin
      restart_tracking <= 1'b1;
      restart_expect <= 4'hE;
      restart_unaligned <= !pattern_arg[2];
    end else if (partner_word && restart_tracking && pattern_count == restart_expect) begin
      restart_expect <= restart_expect - 4'd1;
      restart_unaligned <= restart_unaligned & !pattern_arg[2];
    end else if (check_valid && !got_skip) begin
      restart_tracking <= 1'b0;
    end
  end

  // A block with the aligned bit clear throughout is a restart even before any
  // flit of the session, because a partner still in training stays aligned
  assign restart_seen = link_up & partner_word & restart_tracking & (pattern_count == 4'd0) & (restart_expect == 4'd0) &
                        (session_data | (restart_unaligned & !pattern_arg[2]));

  // A partner training word after flits of the session in training means the partner
  // has left that session: empty the window, so that its flits are never released
  logic stale_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_clear <= 1'b0;
    end else begin
      stale_clear <= link_training & partner_word & session_data;
    end
  end

  assign window_clear = (state == STATE_DOWN) | stale_clear;

  // Flits of the session: every flit taken while the window accepts
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_DOWN || stale_clear) begin
      session_data <= 1'b0;
    end else if (flit_good && window_accept) begin
      session_data <= 1'b1;
    end
  end

  // In training, open the window only on a partner block that began after this
  // node sent its aligned bit, so that a partner that went up on this node's
  // words of an earlier session cannot fill the new window
  logic own_aligned_sent;
  logic partner_block_fresh;
  logic partner_restarted;

  always_ff @(posedge clk) begin
    if (!rst_n || state != STATE_TRAINING || !rx_aligned) begin
      own_aligned_sent <= 1'b0;
    end else if (train_granted && train_arg[2]) begin
      own_aligned_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_DOWN || stale_clear) begin
      partner_block_fresh <= 1'b0;
      partner_restarted <= 1'b0;
    end else if (partner_word) begin
      if (pattern_count == 4'hF) begin
        partner_block_fresh <= own_aligned_sent;
        partner_restarted <= partner_restarted | own_aligned_sent;
      end else begin
        partner_restarted <= partner_restarted | partner_block_fresh;
      end
    end
  end

  assign window_accept = link_up | (link_training & partner_restarted);

  // Responder: TRAIN run for a RECOVER
  assign start_run = link_up & got_recover & !run_active & (run_holdoff == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      run_active <= 1'b0;
      run_left <= 6'd0;
      run_holdoff <= 6'd0;
    end else if (start_run) begin
      run_active <= 1'b1;
      run_left <= 6'd0;
    end else if (run_done) begin
      run_active <= 1'b0;
      run_holdoff <= 6'd63;
    end else begin
      if (train_granted && run_active) begin
        run_left <= run_left - 6'd1;
      end
      if (run_holdoff != 6'd0) begin
        run_holdoff <= run_holdoff - 6'd1;
      end
    end
  end

  // Invert blocks 2 and 4 of a run, so that a stuck wire differs from the majority in half of it
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || start_run) begin
      run_inverted <= 1'b0;
    end else if (train_granted && run_active && train_count == 4'd0) begin
      run_inverted <= !run_inverted;
    end
  end

  // Responder: RESTRIPE marker for a request
  assign request_accepted = link_up & got_request & (marker_step == 3'd0) & (marker_holdoff == 8'd0) & !(tx_restriped & (pattern_arg != tx_spare));

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      marker_step <= 3'd0;
      marker_lane <= LANE_SPARE;
      marker_holdoff <= 8'd0;
    end else if (request_accepted) begin
      marker_step <= 3'd1;
      marker_lane <= pattern_arg;
    end else if (marker_done) begin
      marker_step <= 3'd0;
      marker_holdoff <= 8'd255;
    end else begin
      if (pattern_grant && marker_step != 3'd0) begin
        marker_step <= marker_step + 3'd1;
      end
      if (marker_holdoff != 8'd0) begin
        marker_holdoff <= marker_holdoff - 8'd1;
      end
    end
  end

  // Switch the transmit map after the last marker
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_DOWN) begin
      tx_spare <= LANE_SPARE;
      tx_restriped <= 1'b0;
    end else if (pattern_grant && marker_step == 3'd4) begin
      tx_spare <= marker_lane;
      tx_restriped <= tx_restriped | (marker_lane != tx_spare);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      partner_hold <= 6'd0;
    end else if (got_recover || got_request) begin
      partner_hold <= 6'd63;
    end else if (partner_hold != 6'd0) begin
      partner_hold <= partner_hold - 6'd1;
    end
  end

  // Receiver recovery: compare each active lane with the majority word
  assign watch_end = (rx_state == RX_WATCH) & check_valid & !got_train & !got_skip;

  for (genvar p = 0; p < 9; p++) begin : g_watch
    assign watch_failing[p] = active_lanes[p] & ({watch_miss[p], 2'b00} > {2'b00, watch_count});
  end

  assign watch_none = (watch_failing == 9'd0);
  assign watch_one = !watch_none & ((watch_failing & (watch_failing - 9'd1)) == 9'd0);

  always_comb begin
    watch_lane = LANE_SPARE;
    for (int p = 8; p >= 0; p--) begin
      if (watch_failing[p]) begin
        watch_lane = 4'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      if (!rst_n || rx_state != RX_WATCH) begin
        watch_miss[p] <= 7'd0;
      end else if (got_train && !check_lane_match[p] && watch_miss[p] != 7'h7F) begin
        watch_miss[p] <= watch_miss[p] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_state != RX_WATCH) begin
      watch_count <= 7'd0;
    end else if (got_train && watch_count != 7'h7F) begin
      watch_count <= watch_count + 7'd1;
    end
  end

  // Slowly failing lane, judged one cycle after the attribution
  logic [8:0] threshold_reached;

  for (genvar p = 0; p < 9; p++) begin : g_threshold
    assign threshold_reached[p] = attribution_valid & attribution_lanes[p] & threshold_enable & (lane_count[p] >= lane_limit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_lanes <= 9'd0;
    end else begin
      threshold_lanes <= threshold_reached;
    end
  end

  assign threshold_hit = (threshold_lanes != 9'd0);

  always_comb begin
    threshold_lane = LANE_SPARE;
    for (int p = 8; p >= 0; p--) begin
      if (threshold_lanes[p]) begin
        threshold_lane = 4'(p);
      end
    end
  end

  assign marker_commit = (rx_state == RX_REQUEST) & ((got_marker & (pattern_arg == request_lane) & (pattern_count == 4'd0)) |
                                                      (marker_seen & check_valid & !got_marker & !got_skip));

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      marker_seen <= 1'b0;
    end else if (got_marker && rx_state == RX_REQUEST && pattern_arg == request_lane) begin
      marker_seen <= 1'b1;
    end else if (rx_state != RX_REQUEST) begin
      marker_seen <= 1'b0;
    end
  end

  assign second_failure = link_up & (((rx_state == RX_OK) & threshold_hit & rx_restriped) |
                                     (watch_end & !watch_none & (!watch_one | rx_restriped)) |
                                     (got_request & tx_restriped & (pattern_arg != tx_spare)));

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      rx_state <= RX_OK;
      request_lane <= LANE_SPARE;
      request_kept <= 1'b0;
    end else begin
      case (rx_state)
        RX_OK: begin
          if (!rx_aligned || crc_fail_run == 3'd4 || crc_fail_stall == 3'd4) begin
            rx_state <= RX_RECOVER;
          end else if (threshold_hit && !rx_restriped) begin
            rx_state <= RX_REQUEST;
            request_lane <= threshold_lane;
            request_kept <= 1'b1;
          end
        end
        RX_RECOVER: begin
          if (got_train && pattern_arg[3]) begin
            rx_state <= RX_WATCH;
          end
        end
        RX_WATCH: begin
          if (!rx_aligned) begin
            rx_state <= RX_RECOVER;
          end else if (watch_end) begin
            if (watch_one && !rx_restriped) begin
              rx_state <= RX_REQUEST;
              request_lane <= watch_lane;
              request_kept <= 1'b1;
            end else if (watch_none && request_kept) begin
              rx_state <= RX_REQUEST;
            end else begin
              rx_state <= RX_OK;
            end
          end
        end
        default: begin
          if (!rx_aligned) begin
            rx_state <= RX_RECOVER;
          end else if (marker_commit) begin
            rx_state <= RX_OK;
            request_kept <= 1'b0;
          end
        end
      endcase
    end
  end

  // Receive map follows the committed restripe
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_DOWN) begin
      rx_spare <= LANE_SPARE;
      rx_shift <= 8'd0;
      rx_restriped <= 1'b0;
    end else if (link_up && marker_commit) begin
      rx_spare <= request_lane;
      rx_shift <= ~((8'd1 << request_lane) - 8'd1);
      rx_restriped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_settle <= 1'b0;
    end else begin
      map_settle <= link_up & marker_commit;
    end
  end

  // Consecutive CRC failures with no good flit between
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || rx_state != RX_OK) begin
      crc_fail_run <= 3'd0;
    end else if (flit_good) begin
      crc_fail_run <= 3'd0;
    end else if (flit_bad && crc_fail_run != 3'd4) begin
      crc_fail_run <= crc_fail_run + 3'd1;
    end
  end

  // CRC failures with no ACK movement between, for a flit whose every copy fails.
  // A failure is counted two cycles late, because the ACK pointer still steps over
  // the flits checked just ahead of it, and those steps must not clear it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ack_last <= 9'd0;
      crc_fail_late <= 2'd0;
    end else begin
      rx_ack_last <= rx_ack;
      crc_fail_late <= {crc_fail_late[0], flit_bad & link_up & (rx_state == RX_OK)};
    end
  end

  assign rx_ack_moved = (rx_ack != rx_ack_last);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || rx_state != RX_OK || rx_ack_moved) begin
      crc_fail_stall <= 3'd0;
    end else if (crc_fail_late[1] && crc_fail_stall != 3'd4) begin
      crc_fail_stall <= crc_fail_stall + 3'd1;
    end
  end

  // Recovery timeout
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || rx_state == RX_OK) begin
      recovery_timer <= 16'd0;
    end else begin
      recovery_timer <= recovery_timer + 16'd1;
    end
  end

  assign recovery_expired = link_up & (rx_state != RX_OK) & (recovery_timer == recovery_limit);

  // Piggyback fields: accept only a timestamp not older than the last. The
  // 9-bit pointers are widened against the next sequence number, which they
  // trail by at most 256.
  logic [11:0] pb_timestamp_offset;
  logic        pb_fresh;
  logic [2:0]  seq_lap;
  logic [2:0]  seq_lap_before;
  logic [11:0] ack_full;
  logic [11:0] release_full;

  assign pb_timestamp_offset = check_seq - last_timestamp;
  assign pb_fresh = link_up & flit_good & carries_pb(check_type) & (pb_timestamp_offset < 12'd2048);
  assign seq_lap = tx_next_seq[11:9];
  assign seq_lap_before = tx_next_seq[11:9] - 3'd1;
  assign ack_full = {(check_pb[35:27] > tx_next_seq[8:0]) ? seq_lap_before : seq_lap, check_pb[35:27]};
  assign release_full = {(check_pb[26:18] > tx_next_seq[8:0]) ? seq_lap_before : seq_lap, check_pb[26:18]};
  assign ack_moved = pb_fresh & (ack_full != tx_ack);

  always_ff @(posedge clk) begin
    if (!rst_n || tx_clear) begin
      last_timestamp <= 12'd0;
      tx_ack <= 12'd0;
      tx_release <= 12'd0;
    end else if (pb_fresh) begin
      last_timestamp <= check_seq;
      tx_ack <= ack_full;
      tx_release <= release_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pb_apply <= 1'b0;
      pb_credits <= 18'd0;
    end else begin
      pb_apply <= pb_fresh;
      pb_credits <= check_pb[17:0];
    end
  end

  // NAK range clipped to the unacknowledged flits
  logic [11:0] nak_offset_first;
  logic [11:0] nak_offset_last;
  logic [11:0] newest_offset;
  logic        nak_in_range;
  logic        nak_replay;

  assign nak_offset_first = check_nak_first - tx_ack;
  assign nak_offset_last = check_nak_last - tx_ack;
  assign newest_offset = tx_next_seq - tx_ack - 12'd1;
  assign nak_in_range = !nak_offset_last[11] & (nak_offset_first[11] | (nak_offset_first <= newest_offset)) & !newest_offset[11];
  assign nak_replay = link_up & flit_good & (check_type == TYPE_CTRL) & check_nak_valid & nak_in_range;

  // Replay timer, held while either end recovers
  assign unacked = (tx_next_seq != tx_ack);
  assign timer_hold = (rx_state != RX_OK) | run_active | (marker_step != 3'd0) | (partner_hold != 6'd0);
  assign timer_expired = link_up & unacked & !timer_hold & !ack_moved & (replay_timer == replay_limit);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || !unacked || ack_moved || timer_expired) begin
      replay_timer <= 12'd0;
    end else if (!timer_hold) begin
      replay_timer <= replay_timer + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || !unacked || ack_moved) begin
      retry_count <= 4'd0;
    end else if (timer_expired) begin
      retry_count <= retry_count + 4'd1;
    end
  end

  assign replay_full = (timer_expired & (retry_count + 4'd1 < retry_limit)) | run_done | marker_done | replay_restart;

  always_ff @(posedge clk) begin
    if (!rst_n || tx_clear) begin
      replay_request_valid <= 1'b0;
      replay_request_full <= 1'b0;
      replay_request_first <= 12'd0;
      replay_request_last <= 12'd0;
    end else if (replay_full) begin
      replay_request_valid <= unacked;
      replay_request_full <= 1'b1;
      replay_request_first <= tx_ack;
      replay_request_last <= tx_next_seq - 12'd1;
    end else begin
      replay_request_valid <= nak_replay;
      replay_request_full <= 1'b0;
      replay_request_first <= nak_offset_first[11] ? tx_ack : check_nak_first;
      replay_request_last <= (nak_offset_last > newest_offset) ? tx_next_seq - 12'd1 : check_nak_last;
    end
  end

  // Link state
  assign go_down = link_up & (((timer_expired & (retry_count + 4'd1 >= retry_limit))) | recovery_expired | second_failure |
                              replay_parity_error | restart_seen | !link_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_TRAINING;
      link_cleanup <= 1'b0;
    end else begin
      case (state)
        STATE_DOWN: begin
          if (link_cleanup && cleanup_done) begin
            link_cleanup <= 1'b0;
          end else if (!link_cleanup && link_enable) begin
            state <= STATE_TRAINING;
          end
        end
        STATE_TRAINING: begin
          if (!link_enable) begin
            state <= STATE_DOWN;
          end else if (go_up) begin
            state <= STATE_UP;
          end
        end
        default: begin
          if (go_down) begin
            state <= STATE_DOWN;
            link_cleanup <= 1'b1;
          end
        end
      endcase
    end
  end

  // Release from the window only in link up, because the ports drop flits in any
  // other state; a registered copy of the next state keeps the head loop short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_release <= 1'b0;
    end else begin
      window_release <= go_up | (link_up & !go_down);
    end
  end

  // Status
  logic train_error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || go_up) begin
      train_error_seen <= 1'b0;
    end else if (rx_train_error) begin
      train_error_seen <= 1'b1;
    end
  end

  assign stat_link_state = (link_up && rx_state != RX_OK) ? 2'd3 : state;
  assign stat_rx_aligned = rx_aligned;
  assign stat_restriped = rx_restriped;
  assign stat_spare_lane = rx_spare;
  assign stat_tx_restriped = tx_restriped;
  assign stat_tx_spare_lane = tx_spare;
  assign stat_train_error = train_error_seen;

  // Counters, saturating
  link_counter u_nak_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, nak_replay}),
    .count     (cnt_nak_replay)
  );

  link_counter u_timer_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, timer_expired & (retry_count + 4'd1 < retry_limit)}),
    .count     (cnt_timer_replay)
  );

  link_counter u_crc_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, flit_bad}),
    .count     (cnt_crc_error)
  );

  link_counter u_unattributed_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (unattributed),
    .count     (cnt_unattributed)
  );

  link_counter u_down_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment ({1'b0, go_down}),
    .count     (cnt_link_down)
  );

  // Lane error counters, cleared on a register write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_clear_seen <= 9'd0;
    end else begin
      lane_clear_seen <= lane_clear;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 9; p++) begin
      if (!rst_n || (lane_clear[p] && !lane_clear_seen[p])) begin
        lane_count[p] <= 16'd0;
      end else if (attribution_valid && attribution_lanes[p] && lane_count[p] != 16'hFFFF) begin
        lane_count[p] <= lane_count[p] + 16'd1;
      end
    end
  end

  for (genvar p = 0; p < 9; p++) begin : g_lane_count
    assign cnt_lane_error[16*p+15:16*p] = lane_count[p];
  end

  // Events from registers, held for two cycles so that one cfg_clk edge sees each
  logic [4:0] event_now;
  logic [4:0] event_first;
  logic [4:0] event_second;

  assign event_now = {threshold_hit & link_up, rx_train_error, link_up & marker_commit, go_up, go_down};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_first <= 5'd0;
      event_second <= 5'd0;
    end else begin
      event_first <= event_now;
      event_second <= event_first;
    end
  end

  assign evt_link_down = event_first[0] | event_second[0];
  assign evt_link_up = event_first[1] | event_second[1];
  assign evt_restripe = event_first[2] | event_second[2];
  assign evt_train_error = event_first[3] | event_second[3];
  assign evt_lane_threshold = event_first[4] | event_second[4];

endmodule
