// Channel arbiter

module channel_arbiter
  import elvan_link_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_clear,
  input  logic         rx_clear,

  // Transmit classes; the piggyback bits of AW, AR and B payloads are filled here
  // verilator lint_off UNUSEDSIGNAL
  input  logic         tx_aw_valid,
  input  logic [3:0]   tx_aw_type,
  input  logic [127:0] tx_aw_payload,
  output logic         tx_aw_ready,
  input  logic         tx_ar_valid,
  input  logic [3:0]   tx_ar_type,
  input  logic [127:0] tx_ar_payload,
  output logic         tx_ar_ready,
  input  logic         tx_w_valid,
  input  logic [3:0]   tx_w_type,
  input  logic [127:0] tx_w_payload,
  output logic         tx_w_ready,
  input  logic         tx_r_valid,
  input  logic [3:0]   tx_r_type,
  input  logic [127:0] tx_r_payload,
  output logic         tx_r_ready,
  input  logic         tx_b_valid,
  input  logic [3:0]   tx_b_type,
  input  logic [127:0] tx_b_payload,
  output logic         tx_b_ready,
  // verilator lint_on UNUSEDSIGNAL

  // Credits freed by the local dispatch queues
  input  logic         credit_aw_free,
  input  logic         credit_ar_free,
  input  logic         credit_w_free,

  // Receive side pointers and NAK
  input  logic [8:0]   rx_ack,
  input  logic [8:0]   rx_head,
  input  logic         duplicate,
  input  logic         nak_pending,
  input  logic [11:0]  nak_first,
  input  logic [7:0]   nak_count_minus_1,
  output logic         nak_sent,

  // Partner's pointers and credits
  input  logic [11:0]  tx_release,
  input  logic         pb_apply,
  input  logic [17:0]  pb_credits,
  output logic [11:0]  tx_next_seq,

  // Link controller patterns and replay
  input  logic         pattern_valid,
  input  logic         pattern_idle,
  input  logic [19:0]  pattern_word,
  input  logic         pattern_breakable,
  output logic         pattern_grant,
  input  logic         replay_valid,
  input  logic [11:0]  replay_seq,
  output logic         replay_grant,
  input  logic [3:0]   tx_spare,

  // Chosen slot
  output logic [1:0]   slot_kind,
  output logic         slot_new,
  output logic [11:0]  slot_seq,
  output logic [3:0]   slot_type,
  output logic [127:0] slot_payload,
  output logic [3:0]   slot_spare
);

  localparam int CLASS_R  = 0;
  localparam int CLASS_B  = 1;
  localparam int CLASS_AW = 2;
  localparam int CLASS_W  = 3;
  localparam int CLASS_AR = 4;

  logic [3:0]   credit_aw;
  logic [3:0]   credit_ar;
  logic [5:0]   credit_w;
  logic [5:0]   seen_aw;
  logic [5:0]   seen_ar;
  logic [5:0]   seen_w;
  logic [5:0]   freed_aw;
  logic [5:0]   freed_ar;
  logic [5:0]   freed_w;
  logic         window_open;
  logic [8:0]   skip_count;
  logic         skip_due;
  logic         skip_urgent;
  logic         locked;
  logic         locked_next;
  logic         armed;
  logic         armed_next;
  logic [4:0]   arm_count;
  logic         hold_next;
  logic         arm_pending;
  logic         aw_held;
  logic [4:0]   lock_count;
  logic [4:0]   owed_count;
  logic [7:0]   refresh_count;
  logic         owe_resend;
  logic         owed;
  logic         force_due;
  logic [35:0]  pb_sent;
  logic [4:0]   rr_start;

  logic         traffic;
  logic [35:0]  pb_now;
  logic         owed_now;
  logic         skip_first;
  logic         w_data;
  logic [4:0]   carrier;
  logic [4:0]   eligible;
  logic [4:0]   candidate;
  logic [4:0]   rr_pick;
  logic [4:0]   pick;
  logic         rr_any;
  logic         force_ctrl;
  logic         block_pattern;
  logic         block_replay;
  logic         lock_ready;
  logic         grant_skip_first;
  logic         grant_pattern;
  logic         grant_replay;
  logic         grant_locked;
  logic         grant_forced;
  logic         grant_skip;
  logic         grant_rr;
  logic         grant_owed;
  logic         grant_class;
  logic         grant_ctrl;
  logic [4:0]   class_grant;
  logic         grant_new;
  logic         grant_w_beat;
  logic         grant_carrier;
  logic [11:0]  in_flight;

  assign traffic = !tx_clear;

  // Piggyback fields as they stand now
  assign pb_now = {rx_ack, rx_head, freed_aw, freed_ar, freed_w};
  assign owed_now = traffic & ((pb_now != pb_sent) | nak_pending | owe_resend | (refresh_count == 8'hFF));

  // Flow limits: partner window and request credits
  assign in_flight = tx_next_seq - tx_release;
  assign w_data = (tx_w_type == TYPE_W) | (tx_w_type == TYPE_W_LAST);

  assign carrier[CLASS_R] = (tx_r_type == TYPE_R_HDR);
  assign carrier[CLASS_B] = 1'b1;
  assign carrier[CLASS_AW] = 1'b1;
  assign carrier[CLASS_W] = 1'b0;
  assign carrier[CLASS_AR] = 1'b1;

  assign eligible[CLASS_R] = traffic & window_open & tx_r_valid;
  assign eligible[CLASS_B] = traffic & window_open & tx_b_valid;
  assign eligible[CLASS_AW] = traffic & window_open & tx_aw_valid & (credit_aw != 4'd0) & !aw_held;
  assign eligible[CLASS_W] = traffic & window_open & tx_w_valid & (!w_data | (credit_w != 6'd0));
  assign eligible[CLASS_AR] = traffic & window_open & tx_ar_valid & (credit_ar != 4'd0);

  // A due CTRL flit gives way to a class flit that carries the same fields
  assign candidate = (force_due & !nak_pending) ? (eligible & carrier) : eligible;
  assign rr_any = (candidate != 5'd0);
  assign force_ctrl = force_due & (nak_pending | !rr_any);

  // Round robin from the class after the last winner
  always_comb begin
    rr_pick = 5'd0;
    for (int s = 0; s < 5; s++) begin
      for (int c = 0; c < 5; c++) begin
        logic ahead_free;
        ahead_free = 1'b1;
        for (int k = 0; k < 5; k++) begin
          if (k < ((c - s + 5) % 5)) begin
            ahead_free = ahead_free & !candidate[(s + k) % 5];
          end
        end
        rr_pick[c] = rr_pick[c] | (rr_start[s] & candidate[c] & ahead_free);
      end
    end
  end

  // A locked burst takes the W class ahead of the others
  assign lock_ready = locked & eligible[CLASS_W];
  assign pick = lock_ready ? (5'd1 << CLASS_W) : rr_pick;

  // Priority: pattern, replay, locked burst, forced CTRL or SKIP, new flits, owed CTRL, IDLE
  assign skip_first = (!pattern_valid | pattern_breakable) & (skip_urgent | (pattern_valid & skip_due));
  assign block_pattern = skip_first | pattern_valid;
  assign block_replay = block_pattern | (traffic & replay_valid);

  assign grant_skip_first = skip_first;
  assign grant_pattern = !skip_first & pattern_valid;
  assign grant_replay = !block_pattern & traffic & replay_valid;
  assign grant_locked = !block_replay & lock_ready;
  assign grant_forced = !block_replay & !lock_ready & force_ctrl;
  assign grant_skip = !block_replay & !lock_ready & !force_ctrl & skip_due;
  assign grant_rr = !block_replay & !lock_ready & !force_ctrl & !skip_due & rr_any;
  assign grant_owed = !block_replay & !lock_ready & !force_ctrl & !skip_due & !rr_any & owed;

  assign grant_class = grant_locked | grant_rr;
  assign grant_ctrl = grant_forced | grant_owed;
  assign class_grant = grant_class ? pick : 5'd0;
  assign grant_new = grant_class;
  assign grant_w_beat = class_grant[CLASS_W] & w_data;
  assign grant_carrier = grant_ctrl | (grant_class & ((pick & carrier) != 5'd0));

  assign tx_r_ready = class_grant[CLASS_R];
  assign tx_b_ready = class_grant[CLASS_B];
  assign tx_aw_ready = class_grant[CLASS_AW];
  assign tx_w_ready = class_grant[CLASS_W];
  assign tx_ar_ready = class_grant[CLASS_AR];
  assign pattern_grant = grant_pattern;
  assign replay_grant = grant_replay;
  assign nak_sent = grant_ctrl & nak_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || tx_clear) begin
      rr_start <= 5'd1;
    end else if (grant_rr) begin
      rr_start <= {rr_pick[3:0], rr_pick[4]};
    end
  end

  // Sequence numbers and the partner's window
  always_ff @(posedge clk) begin
    if (!rst_n || tx_clear) begin
      tx_next_seq <= 12'd0;
      window_open <= 1'b1;
    end else begin
      tx_next_seq <= tx_next_seq + {11'd0, grant_new};
      window_open <= grant_new ? (in_flight < 12'd255) : (in_flight < 12'd256);
    end
  end

  // Request credits, returned as cumulative counts
  logic [3:0] return_aw;
  logic [3:0] return_ar;
  logic [5:0] return_w;

  assign return_aw = pb_apply ? 4'(pb_credits[17:12] - seen_aw) : 4'd0;
  assign return_ar = pb_apply ? 4'(pb_credits[11:6] - seen_ar) : 4'd0;
  assign return_w = pb_apply ? pb_credits[5:0] - seen_w : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || tx_clear) begin
      credit_aw <= 4'd8;
      credit_ar <= 4'd8;
      credit_w <= 6'd48;
      seen_aw <= 6'd0;
      seen_ar <= 6'd0;
      seen_w <= 6'd0;
    end else begin
      credit_aw <= credit_aw + return_aw - {3'd0, class_grant[CLASS_AW]};
      credit_ar <= credit_ar + return_ar - {3'd0, class_grant[CLASS_AR]};
      credit_w <= credit_w + return_w - {5'd0, grant_w_beat};
      if (pb_apply) begin
        seen_aw <= pb_credits[17:12];
        seen_ar <= pb_credits[11:6];
        seen_w <= pb_credits[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rx_clear) begin
      freed_aw <= 6'd0;
      freed_ar <= 6'd0;
      freed_w <= 6'd0;
    end else begin
      freed_aw <= freed_aw + {5'd0, credit_aw_free};
      freed_ar <= freed_ar + {5'd0, credit_ar_free};
      freed_w <= freed_w + {5'd0, credit_w_free};
    end
  end

  // Burst lock from the first W beat until W_LAST or 16 cycles. Each AW arms it
  // for 16 cycles, so no SKIP or forced CTRL falls between the AW and its first
  // W beat. An AW sent during a lock arms it when the lock ends.
  assign locked_next = locked ? !(grant_w_beat & (tx_w_type == TYPE_W_LAST)) & (lock_count != 5'd15) :
                                grant_w_beat & (tx_w_type != TYPE_W_LAST);
  assign armed_next = !locked_next & (class_grant[CLASS_AW] | arm_pending | (armed & !grant_w_beat & (arm_count != 5'd15)));
  assign hold_next = locked_next | armed_next;

  always_ff @(posedge clk) begin
    if (!rst_n || tx_clear) begin
      locked <= 1'b0;
      lock_count <= 5'd0;
      armed <= 1'b0;
      arm_count <= 5'd0;
      arm_pending <= 1'b0;
    end else begin
      locked <= locked_next;
      lock_count <= locked ? lock_count + 5'd1 : 5'd0;
      armed <= armed_next;
      arm_count <= (armed && !class_grant[CLASS_AW]) ? arm_count + 5'd1 : 5'd0;
      arm_pending <= locked_next & (arm_pending | class_grant[CLASS_AW]);
    end
  end

  // Hold back new AW flits while a SKIP waits on a lock or an arming, so that
  // re-arming cannot delay it past the spacing bound
  assign aw_held = (skip_count >= 9'd255) & (locked | armed);

  // Owed CTRL bookkeeping, one cycle behind
  always_ff @(posedge clk) begin
    if (!rst_n || tx_clear) begin
      pb_sent <= 36'd0;
      owed_count <= 5'd0;
      refresh_count <= 8'd0;
      owe_resend <= 1'b0;
      owed <= 1'b0;
      force_due <= 1'b0;
    end else if (grant_ctrl | (grant_carrier & !nak_pending)) begin
      pb_sent <= pb_now;
      owed_count <= 5'd0;
      refresh_count <= 8'd0;
      owe_resend <= duplicate;
      owed <= 1'b0;
      force_due <= 1'b0;
    end else begin
      owed <= owed_now;
      force_due <= owed_now & (owed_count >= 5'd15) & !hold_next;
      if (owed_now && owed_count != 5'd16) begin
        owed_count <= owed_count + 5'd1;
      end
      if (refresh_count != 8'hFF) begin
        refresh_count <= refresh_count + 8'd1;
      end
      if (duplicate) begin
        owe_resend <= 1'b1;
      end
    end
  end

  // SKIP spacing
  always_ff @(posedge clk) begin
    if (!rst_n || grant_skip_first || grant_skip) begin
      skip_count <= 9'd0;
      skip_due <= 1'b0;
      skip_urgent <= 1'b0;
    end else begin
      if (skip_count != 9'h1FF) begin
        skip_count <= skip_count + 9'd1;
      end
      skip_due <= (skip_count >= 9'd255) & !hold_next;
      skip_urgent <= (skip_count >= 9'd447) & !hold_next;
    end
  end

  // Slot register: piggyback fields go into each class flit before the class mux
  logic [127:0] class_payload;
  logic [3:0]   class_type;
  logic [127:0] ctrl_payload;
  logic [127:0] payload_with_pb [5];
  logic [3:0]   class_types [5];

  assign class_types[CLASS_R] = tx_r_type;
  assign class_types[CLASS_B] = tx_b_type;
  assign class_types[CLASS_AW] = tx_aw_type;
  assign class_types[CLASS_W] = tx_w_type;
  assign class_types[CLASS_AR] = tx_ar_type;

  assign payload_with_pb[CLASS_R] = carrier[CLASS_R] ? {pb_now, tx_r_payload[91:0]} : tx_r_payload;
  assign payload_with_pb[CLASS_B] = {pb_now, tx_b_payload[91:0]};
  assign payload_with_pb[CLASS_AW] = {pb_now, tx_aw_payload[91:0]};
  assign payload_with_pb[CLASS_W] = tx_w_payload;
  assign payload_with_pb[CLASS_AR] = {pb_now, tx_ar_payload[91:0]};

  always_comb begin
    class_payload = '0;
    class_type = TYPE_IDLE;
    for (int c = 0; c < 5; c++) begin
      class_payload = class_payload | ({128{pick[c]}} & payload_with_pb[c]);
      class_type = class_type | ({4{pick[c]}} & class_types[c]);
    end
  end

  assign ctrl_payload = {pb_now, nak_pending, nak_first, nak_count_minus_1, 71'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_kind <= SLOT_PATTERN;
      slot_new <= 1'b0;
      slot_seq <= 12'd0;
      slot_type <= TYPE_IDLE;
      slot_payload <= '0;
      slot_spare <= 4'd8;
    end else begin
      slot_new <= grant_new;
      slot_spare <= tx_spare;
      slot_seq <= grant_replay ? replay_seq : tx_next_seq;
      slot_kind <= (grant_skip_first | grant_skip | (grant_pattern & !pattern_idle)) ? SLOT_PATTERN :
                   grant_replay ? SLOT_REPLAY : SLOT_FLIT;
      slot_type <= ({4{grant_class}} & class_type) | ({4{grant_ctrl}} & TYPE_CTRL);
      slot_payload <= ({128{grant_class}} & class_payload) |
                      ({128{grant_ctrl}} & ctrl_payload) |
                      ({128{grant_pattern & !pattern_idle}} & {108'd0, pattern_word}) |
                      ({128{grant_skip_first | grant_skip}} & {108'd0, SKIP_WORD});
    end
  end

endmodule
