// Lane destriper

module lane_destriper
  import elvan_link_pkg::*;
#(
  parameter int DESKEW_DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         rx_reset_seen,
  input  logic [8:0]   required_lanes,
  input  logic [7:0]   rx_shift,

  // Deskew FIFO heads
  input  logic [8:0]   avail_one,
  input  logic [8:0]   avail_two,
  input  logic [8:0]   head_skip,
  input  logic [8:0]   head_train_start,
  input  logic [8:0]   head_train_word,
  input  logic [8:0]   next_train_start,
  input  logic [179:0] lane_words,
  input  logic [179:0] next_words,
  input  logic [35:0]  lane_fill,
  output logic [17:0]  read_step,
  output logic         use_next,

  // Aligned slot
  output logic         slot_valid,
  output logic [179:0] slot_words,
  output logic         aligned,
  output logic         train_error
);

  localparam logic [3:0] SKEW_LIMIT = 4'(DESKEW_DEPTH - 5);
  localparam logic [3:0] WAIT_LIMIT = 4'(DESKEW_DEPTH - 3);
  localparam logic [3:0] FULL_LIMIT = 4'(DESKEW_DEPTH - 1);

  logic        lockstep;
  logic [8:0]  aligned_lanes;
  logic [5:0]  train_age [9];
  logic [8:0]  silent;
  logic [8:0]  align_lanes;
  logic        one_silent;
  logic        silence_start;
  logic [8:0]  check_lanes;
  logic [1:0]  check_stage;
  logic [3:0]  group_min [3];
  logic [3:0]  group_max [3];
  logic        all_one;
  logic        all_two;
  logic        skip_slot;
  logic        skip_all;
  logic        skip_drop;
  logic [8:0]  spare_lane;
  logic [8:0]  ready;
  logic        all_ready;
  logic [8:0]  lane_wait_full;
  logic [8:0]  lane_full;
  logic        wait_overflow;
  logic [8:0]  drop_lane;
  logic        hold_drop;
  logic [8:0]  head_train;
  logic        training_seen;
  logic        overflow;
  logic        skew_fail;
  logic        out_valid;
  logic [1:0]  lock_step;
  logic [17:0] free_step;
  logic        slot_clk;

  // A lane that shows no TRAIN start for 48 cycles is left out of alignment,
  // so one dead lane cannot stop training; recovery then restripes it
  for (genvar p = 0; p < 9; p++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n || lockstep || (avail_one[p] && head_train_start[p])) begin
        train_age[p] <= 6'd0;
      end else if (train_age[p] != 6'd48) begin
        train_age[p] <= train_age[p] + 6'd1;
      end
    end

    assign silent[p] = required_lanes[p] & (train_age[p] == 6'd48);
  end

  assign one_silent = ((silent & (silent - 9'd1)) == 9'd0);

  // Leave a lane out only after it has been the one silent lane for a whole block.
  // Lanes that fall quiet together, as under data, come back one by one, and the
  // last of them must not be taken for a dead lane while it is merely late.
  logic [8:0] silent_last;
  logic       lone_same;
  logic [4:0] lone_count;
  logic [8:0] left_out;

  assign lone_same = (silent != 9'd0) & one_silent & (silent == silent_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      silent_last <= 9'd0;
      lone_count <= 5'd0;
      left_out <= 9'd0;
      silence_start <= 1'b0;
    end else begin
      silent_last <= silent;
      if (!lone_same) begin
        lone_count <= 5'd0;
      end else if (lone_count != 5'd16) begin
        lone_count <= lone_count + 5'd1;
      end
      left_out <= silent & {9{lone_same & (lone_count >= 5'd15)}};
      silence_start <= lone_same & (lone_count == 5'd14);
    end
  end

  // Lanes waiting when one is left out start again on the next block; the left-out
  // lane counts again from the cycle in which it shows its TRAIN start
  assign align_lanes = required_lanes & ~(left_out & silent & ~ready);
  assign check_lanes = lockstep ? aligned_lanes : align_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_lanes <= 9'h1FF;
    end else if (!lockstep) begin
      aligned_lanes <= align_lanes;
    end
  end

  // CRC of the slot behind the head, a cycle before it can become the head.
  // A CRC over the head itself would sit between the FIFO read and the pointer step.
  logic [159:0] next_flit;
  logic [63:0]  next_slices;
  logic [15:0]  next_crc;
  logic         next_crc_ok;
  logic         head_crc_known;
  logic         head_crc_ok;

  for (genvar k = 0; k < 8; k++) begin : g_next_map
    assign next_flit[20*k+19:20*k] = rx_shift[k] ? next_words[20*k+39:20*k+20] : next_words[20*k+19:20*k];
  end

  crc16_slices u_next_slices (
    .data   (next_flit[159:16]),
    .slices (next_slices)
  );

  crc16_combine u_next_crc (
    .slices (next_slices),
    .crc    (next_crc)
  );

  assign next_crc_ok = (next_crc == next_flit[15:0]);

  // The CRC is known only for a head that every lane showed in the previous
  // cycle. Load it only then, so that no FIFO word is taken before its count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_crc_known <= 1'b0;
      head_crc_ok <= 1'b0;
    end else begin
      head_crc_known <= lockstep & all_two & !skip_drop;
      if (all_two) begin
        head_crc_ok <= next_crc_ok;
      end
    end
  end

  // Find the spare lane from the map
  assign spare_lane[0] = rx_shift[0];
  for (genvar p = 1; p < 8; p++) begin : g_spare
    assign spare_lane[p] = rx_shift[p] & !rx_shift[p-1];
  end
  assign spare_lane[8] = !rx_shift[7];

  // Lockstep read once aligned, with SKIP removal at the set point of one word
  assign all_one = &(avail_one | ~aligned_lanes);
  assign all_two = &(avail_two | ~aligned_lanes);

  // A slot with SKIP on every active lane fails the CRC by construction. One
  // with seven SKIP words and another lane is dropped here only when its CRC is
  // known to fail; otherwise it goes on with a step of one, and the checker,
  // which applies the same rule, drops it there. The terms are grouped so that
  // the seven-of-nine count stays the deepest input of the pointer step.
  assign skip_all = &(head_skip | spare_lane);
  assign skip_slot = seven_of_nine(head_skip);
  assign skip_drop = skip_slot & (skip_all | (head_crc_known & !head_crc_ok));

  always_comb begin
    lock_step = 2'd0;
    use_next = 1'b0;
    out_valid = 1'b0;
    if (all_one) begin
      if (!skip_drop) begin
        lock_step = 2'd1;
        out_valid = 1'b1;
      end else if (all_two) begin
        lock_step = 2'd2;
        use_next = 1'b1;
        out_valid = 1'b1;
      end else begin
        lock_step = 2'd1;
      end
    end
  end

  // Before alignment each lane discards up to its TRAIN word with count 15
  assign ready = avail_one & head_train_start;
  assign all_ready = !silence_start & &(ready | ~align_lanes);

  for (genvar p = 0; p < 9; p++) begin : g_lane
    assign lane_wait_full[p] = align_lanes[p] & ready[p] & (lane_fill[4*p+3:4*p] >= WAIT_LIMIT);
    assign lane_full[p] = aligned_lanes[p] & (lane_fill[4*p+3:4*p] >= FULL_LIMIT);

    always_comb begin
      if (!avail_one[p]) begin
        free_step[2*p+1:2*p] = 2'd0;
      end else if (!head_train_start[p] | drop_lane[p] | wait_overflow | silence_start) begin
        free_step[2*p+1:2*p] = (avail_two[p] & !next_train_start[p]) ? 2'd2 : 2'd1;
      end else begin
        free_step[2*p+1:2*p] = 2'd0;
      end
    end
  end

  assign wait_overflow = !lockstep & !all_ready & (lane_wait_full != 9'd0);

  // A wait overflow measures skew only once every lane has shown its TRAIN word
  // with count 15 in this search or has fallen silent. A late lane that holds its
  // word while the others have already passed theirs would otherwise report a
  // skew it does not have.
  logic [8:0] start_shown;
  logic       wait_judged;

  assign wait_judged = &(start_shown | ready | silent | ~align_lanes);

  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset_seen || lockstep || (wait_overflow && wait_judged) || ((wait_overflow || hold_drop) && !training_seen)) begin
      start_shown <= 9'd0;
    end else begin
      start_shown <= start_shown | (ready & align_lanes);
    end
  end

  // Lanes that kept their TRAIN word with count 15 last cycle, and each lane's last step
  logic [8:0] held;
  logic [1:0] step_last [9];

  for (genvar p = 0; p < 9; p++) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n || rx_reset_seen) begin
        held[p] <= 1'b0;
        step_last[p] <= 2'd0;
      end else begin
        held[p] <= !lockstep & ready[p] & (free_step[2*p+1:2*p] == 2'd0);
        step_last[p] <= read_step[2*p+1:2*p];
      end
    end
  end

  // A held lane drops its word, without a train error, once a lane that has not
  // shown its word in this search reads more than the tolerance beyond it. Such a
  // lineup would join two blocks, so the drop also wins over all lanes being ready.
  // All lanes are written on one lane clock edge, so a held lane's word lies fill
  // words and a searching lane's read point fill - step words behind the last
  // synchronized write count. The wait limit keeps a held fill within the
  // tolerance + 3, so read points up to two words behind that count suffice.
  logic [8:0] unshown;
  logic [8:0] lag_within [5];
  logic [4:0] lag_seen;

  assign unshown = required_lanes & ~start_shown & ~silent;

  for (genvar p = 0; p < 9; p++) begin : g_lag
    for (genvar k = 0; k < 5; k++) begin : g_within
      assign lag_within[k][p] = ({1'b0, lane_fill[4*p+3:4*p]} + 5'd2) <= (5'(k) + {3'd0, step_last[p]});
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_seen
    assign lag_seen[k] = (lag_within[k] & unshown) != 9'd0;
  end

  for (genvar p = 0; p < 9; p++) begin : g_drop
    logic [4:0] fill_wide;

    assign fill_wide = {1'b0, lane_fill[4*p+3:4*p]};
    assign drop_lane[p] = !lockstep & held[p] & required_lanes[p] &
                          ((lag_seen[0] & (fill_wide + 5'd2 > 5'(SKEW_LIMIT))) |
                           (lag_seen[1] & (fill_wide + 5'd1 > 5'(SKEW_LIMIT))) |
                           (lag_seen[2] & (fill_wide > 5'(SKEW_LIMIT))) |
                           (lag_seen[3] & (fill_wide > 5'(SKEW_LIMIT) + 5'd1)) |
                           (lag_seen[4] & (fill_wide > 5'(SKEW_LIMIT) + 5'd2)));
  end

  assign hold_drop = drop_lane != 9'd0;

  // A full FIFO is a train error only while most lanes carry TRAIN words (seen a cycle before)
  assign head_train = avail_one & head_train_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      training_seen <= 1'b0;
    end else begin
      training_seen <= seven_of_nine(head_train);
    end
  end
  assign overflow = lockstep & (lane_full != 9'd0);
  assign read_step = lockstep ? {9{lock_step}} : free_step;

  // Skew check on the fill levels seen when all lanes lined up
  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      logic [3:0] low;
      logic [3:0] high;
      low = 4'hF;
      high = 4'h0;
      for (int k = 0; k < 3; k++) begin
        if (check_lanes[3*g+k] && lane_fill[12*g+4*k +: 4] < low) begin
          low = lane_fill[12*g+4*k +: 4];
        end
        if (check_lanes[3*g+k] && lane_fill[12*g+4*k +: 4] > high) begin
          high = lane_fill[12*g+4*k +: 4];
        end
      end
      group_min[g] <= low;
      group_max[g] <= high;
    end
  end

  always_comb begin
    logic [3:0] low;
    logic [3:0] high;
    low = group_min[0];
    high = group_max[0];
    for (int g = 1; g < 3; g++) begin
      if (group_min[g] < low) begin
        low = group_min[g];
      end
      if (group_max[g] > high) begin
        high = group_max[g];
      end
    end
    skew_fail = (high - low) > SKEW_LIMIT;
  end

  // Judge the skew a few cycles after the lanes line up; lockstep reads keep the differences
  always_ff @(posedge clk) begin
    if (!rst_n || rx_reset_seen) begin
      lockstep <= 1'b0;
      aligned <= 1'b0;
      check_stage <= 2'd0;
      train_error <= 1'b0;
    end else begin
      train_error <= 1'b0;
      if (!lockstep) begin
        check_stage <= 2'd0;
        if (all_ready && !hold_drop) begin
          lockstep <= 1'b1;
        end else if (wait_overflow) begin
          train_error <= training_seen & wait_judged;
        end
      end else if (overflow) begin
        lockstep <= 1'b0;
        aligned <= 1'b0;
        train_error <= 1'b1;
      end else if (check_stage == 2'd2) begin
        if (skew_fail) begin
          lockstep <= 1'b0;
          train_error <= 1'b1;
        end else begin
          aligned <= 1'b1;
          check_stage <= 2'd3;
        end
      end else if (check_stage != 2'd3) begin
        check_stage <= check_stage + 2'd1;
      end
    end
  end

  // Aligned slot register
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (out_valid & lockstep),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_words <= lane_words;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= out_valid & lockstep & aligned;
    end
  end

endmodule
