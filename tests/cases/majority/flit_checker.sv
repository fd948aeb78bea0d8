// Flit checker with a lane median left out of the pattern majority, kept as a failing input of the bench

module flit_checker
  import elvan_link_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         session_clear,
  input  logic         attribution_enable,
  input  logic         map_settle,

  // Aligned slot and receive lane map
  input  logic         slot_valid,
  input  logic [179:0] slot_words,
  input  logic [3:0]   rx_spare,
  input  logic [7:0]   rx_shift,
  output logic [11:0]  lookup_seq,

  // Check register
  output logic         check_valid,
  output logic         check_pattern,
  output logic [19:4]  check_pattern_word,
  output logic [8:0]   check_lane_match,
  output logic         check_crc_ok,
  output logic [11:0]  check_seq,
  output logic [3:0]   check_type,
  output logic [127:0] check_payload,
  output logic         check_nak_valid,
  output logic [11:0]  check_nak_first,
  output logic [11:0]  check_nak_last,

  // Per-lane error attribution
  output logic         attribution_valid,
  output logic [8:0]   attribution_lanes,
  output logic [1:0]   unattributed
);

  logic [159:0] flit;
  logic [63:0]  slices;
  logic [15:0]  crc;
  logic         crc_ok;
  logic [19:0]  majority;
  logic [8:0]   lane_match;
  logic         pattern_format;
  logic         train_inverted;
  logic         pattern;
  logic [15:0]  check_crc;
  logic [3:0]   check_spare;
  logic         check_clk;

  // Logical lanes from the physical lanes around the spare
  for (genvar k = 0; k < 8; k++) begin : g_map
    assign flit[20*k+19:20*k] = rx_shift[k] ? slot_words[20*k+39:20*k+20] : slot_words[20*k+19:20*k];
  end

  assign lookup_seq = flit[159:148];

  // CRC over the header and payload
  crc16_slices u_crc_slices (
    .data   (flit[159:16]),
    .slices (slices)
  );

  crc16_combine u_crc_combine (
    .slices (slices),
    .crc    (crc)
  );

  assign crc_ok = (crc == flit[15:0]);

  // Pattern flit: a candidate word from the median of three lane medians is
  // exact whenever seven lanes agree, and is kept only if seven lanes match it
  // and the CRC fails, so a data flit that repeats a pattern word stays data
  for (genvar b = 0; b < 20; b++) begin : g_majority
    logic [2:0] median;
    for (genvar g = 0; g < 3; g++) begin : g_group
      assign median[g] = (slot_words[60*g+b] & slot_words[60*g+20+b]) |
                         (slot_words[60*g+b] & slot_words[60*g+40+b]) |
                         (slot_words[60*g+20+b] & slot_words[60*g+40+b]);
    end
    assign majority[b] = (median[0] & median[1]) | (median[0] & median[2]) | (median[0] & median[2]);
  end

  for (genvar p = 0; p < 9; p++) begin : g_match
    assign lane_match[p] = (slot_words[20*p+19:20*p] == majority);
  end

  // An inverted TRAIN word counts as TRAIN and goes on in its plain form
  assign train_inverted = (majority[19:12] == CODE_TRAIN_INVERTED) & (majority[3:0] == PATTERN_TAIL_INVERTED);
  assign pattern_format = train_inverted |
                          ((majority[3:0] == PATTERN_TAIL) &
                           ((majority[19:12] == CODE_TRAIN) | (majority[19:12] == CODE_SKIP) |
                            (majority[19:12] == CODE_RECOVER) | (majority[19:12] == CODE_RESTRIPE)));
  assign pattern = pattern_format & seven_of_nine(lane_match) & !crc_ok;

  // Check register
  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_pattern <= pattern;
    check_pattern_word <= train_inverted ? ~majority[19:4] : majority[19:4];
    check_lane_match <= lane_match;
    check_crc_ok <= crc_ok;
    check_seq <= flit[159:148];
    check_type <= flit[147:144];
    check_payload <= flit[143:16];
    check_crc <= flit[15:0];
    check_spare <= rx_spare;
    check_nak_valid <= flit[107];
    check_nak_first <= flit[106:95];
    check_nak_last <= flit[106:95] + {4'd0, flit[94:87]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= slot_valid;
    end
  end

  // Attribution: keep a failed flit until its replay shows the bad lanes
  localparam logic [1:0] HOLD_NONE   = 2'd0;
  localparam logic [1:0] HOLD_GAP    = 2'd1;
  localparam logic [1:0] HOLD_REPLAY = 2'd2;

  logic [1:0]   hold_state;
  logic [159:0] held_flit;
  logic [3:0]   held_spare;
  logic [11:0]  held_seq;
  logic [11:0]  expected;
  logic         held_load;
  logic         held_clk;
  logic         flit_bad;
  logic         flit_sequenced;
  logic [11:0]  expected_offset;
  logic [7:0]   lane_differs;
  logic [8:0]   physical_differs;
  logic [159:0] check_flit;
  logic         replay_match;
  logic         drop_held;

  assign flit_bad = check_valid & !check_pattern & !check_crc_ok & !map_settle;
  assign flit_sequenced = check_valid & !check_pattern & check_crc_ok & sequenced(check_type);
  assign expected_offset = check_seq - expected;

  always_ff @(posedge clk) begin
    if (!rst_n || session_clear) begin
      expected <= 12'd0;
    end else if (flit_sequenced && !expected_offset[11]) begin
      expected <= check_seq + 12'd1;
    end
  end

  assign check_flit = {check_seq, check_type, check_payload, check_crc};

  for (genvar k = 0; k < 8; k++) begin : g_differs
    assign lane_differs[k] = (held_flit[20*k+19:20*k] != check_flit[20*k+19:20*k]);
  end

  for (genvar p = 0; p < 9; p++) begin : g_physical
    if (p == 0) begin : g_first
      assign physical_differs[p] = (held_spare != 4'd0) & lane_differs[0];
    end else if (p == 8) begin : g_last
      assign physical_differs[p] = (held_spare != 4'd8) & lane_differs[7];
    end else begin : g_middle
      assign physical_differs[p] = (held_spare > 4'(p)) ? lane_differs[p] :
                                   (held_spare < 4'(p)) ? lane_differs[p-1] : 1'b0;
    end
  end

  assign replay_match = (hold_state == HOLD_REPLAY) & flit_sequenced & (check_seq == held_seq);
  assign held_load = attribution_enable & flit_bad;
  assign drop_held = (hold_state != HOLD_NONE) &
                     (!attribution_enable | flit_bad |
                      ((hold_state == HOLD_GAP) & flit_sequenced & !expected_offset[11] & (expected_offset != 12'd1)));

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_flit <= check_flit;
    held_spare <= check_spare;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || session_clear) begin
      hold_state <= HOLD_NONE;
      held_seq <= 12'd0;
    end else if (held_load) begin
      hold_state <= HOLD_GAP;
    end else if (drop_held || replay_match) begin
      hold_state <= HOLD_NONE;
    end else if (hold_state == HOLD_GAP && flit_sequenced && expected_offset == 12'd1) begin
      hold_state <= HOLD_REPLAY;
      held_seq <= expected;
    end
  end

  // Count a held failure that goes unmatched and a failure in recovery separately,
  // since both can fall in one cycle
  logic held_unmatched;
  logic recovery_failure;

  assign held_unmatched = drop_held | (replay_match & ((held_spare != check_spare) | (physical_differs == 9'd0)));
  assign recovery_failure = flit_bad & !attribution_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attribution_valid <= 1'b0;
      attribution_lanes <= 9'd0;
      unattributed <= 2'd0;
    end else begin
      attribution_valid <= replay_match & (held_spare == check_spare) & (physical_differs != 9'd0);
      attribution_lanes <= physical_differs;
      unattributed <= {1'b0, held_unmatched} + {1'b0, recovery_failure};
    end
  end

endmodule
