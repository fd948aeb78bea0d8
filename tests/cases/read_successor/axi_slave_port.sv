// AXI4 slave port with the read list successor inverted, kept as a failing input of the bench

// verilator lint_off PINCONNECTEMPTY
module axi_slave_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [7:0]   s_axi_awid,
  input  logic [47:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,

  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,

  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,

  input  logic [7:0]   s_axi_arid,
  input  logic [47:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,

  output logic [7:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         tx_aw_valid,
  output logic [3:0]   tx_aw_type,
  output logic [127:0] tx_aw_payload,
  input  logic         tx_aw_ready,

  output logic         tx_w_valid,
  output logic [3:0]   tx_w_type,
  output logic [127:0] tx_w_payload,
  input  logic         tx_w_ready,

  output logic         tx_ar_valid,
  output logic [3:0]   tx_ar_type,
  output logic [127:0] tx_ar_payload,
  input  logic         tx_ar_ready,

  input  logic         rx_valid,
  input  logic [3:0]   rx_type,
  input  logic [127:0] rx_payload,
  output logic         rx_r_ready,
  output logic         rx_b_ready,

  input  logic         link_up,
  input  logic         link_cleanup,
  input  logic         link_training,
  output logic         slave_cleanup_done
);

  localparam logic [3:0] TYPE_AW      = 4'd2;
  localparam logic [3:0] TYPE_AR      = 4'd3;
  localparam logic [3:0] TYPE_W       = 4'd4;
  localparam logic [3:0] TYPE_W_LAST  = 4'd5;
  localparam logic [3:0] TYPE_WSTRB   = 4'd6;
  localparam logic [3:0] TYPE_R_HDR   = 4'd7;
  localparam logic [3:0] TYPE_B       = 4'd12;
  localparam logic [1:0] RESP_SLVERR  = 2'b10;
  localparam int         TABLE_DEPTH  = 32;
  localparam int         W_DEPTH      = 8;
  localparam int         W_WIDTH      = 145;

  function automatic logic [TABLE_DEPTH-1:0] lowest_one(input logic [TABLE_DEPTH-1:0] vector);
    logic [TABLE_DEPTH-1:0] below;
    below = {vector[TABLE_DEPTH-2:0], 1'b0};
    for (int step = 1; step < TABLE_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    lowest_one = vector & ~below;
  endfunction

  function automatic logic [4:0] encode_slot(input logic [TABLE_DEPTH-1:0] onehot);
    encode_slot = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      encode_slot = encode_slot | (5'(i) & {5{onehot[i]}});
    end
  endfunction

  // Mode

  // Requests travel the link only in forward mode; otherwise they are answered here
  logic forward;
  logic forwarding;
  logic forward_next;
  logic drained;
  logic accept_next;
  logic down_idle;
  logic down_settled;

  assign forwarding = forward & link_up;
  assign forward_next = forward ? link_up : (link_up & drained);

  // Accept new requests while forwarding, or with SLVERR once the link has rested down
  // for two cycles; the single down cycle after reset or cleanup, before training, is skipped
  assign down_idle = !link_up & !link_training & !link_cleanup;
  assign accept_next = forward_next | (down_idle & down_settled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
      down_settled <= 1'b0;
    end else begin
      forward <= forward_next;
      down_settled <= down_idle;
    end
  end

  // Write address

  logic                   aw_accept;
  logic                   aw_out_valid;
  logic [80:0]            aw_out_data;
  logic                   aw_allow;
  logic [7:0]             aw_id;
  logic [7:0]             aw_len;
  logic [5:0]             write_count;
  logic [5:0]             write_count_next;

  assign aw_id = aw_out_data[80:73];
  assign aw_len = aw_out_data[24:17];
  assign aw_allow = accept_next & (write_count_next < 6'(TABLE_DEPTH));

  input_buffer #(
    .WIDTH(81),
    .DEPTH(1)
  ) u_aw_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .in_valid   (s_axi_awvalid),
    .in_data    ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst,
                  s_axi_awlock, s_axi_awcache, s_axi_awprot, s_axi_awqos}),
    .in_ready   (s_axi_awready),
    .in_allow   (aw_allow),
    .accept     (aw_accept),
    .flush      (1'b0),
    .out_valid  (aw_out_valid),
    .out_data   (aw_out_data),
    .out_ready  (forward ? (tx_aw_valid & tx_aw_ready) : 1'b1),
    .entry_data (),
    .entry_valid(),
    .head_index (),
    .head_stored()
  );

  assign tx_aw_type = TYPE_AW;
  assign tx_aw_payload = {47'd0, aw_out_data};

  // Read address

  logic                   ar_accept;
  logic                   ar_out_valid;
  logic [80:0]            ar_out_data;
  logic                   ar_allow;
  logic [7:0]             ar_id;
  logic [7:0]             ar_len;
  logic [5:0]             read_count;
  logic [5:0]             read_count_next;

  assign ar_id = ar_out_data[80:73];
  assign ar_len = ar_out_data[24:17];
  assign ar_allow = accept_next & (read_count_next < 6'(TABLE_DEPTH));

  input_buffer #(
    .WIDTH(81),
    .DEPTH(1)
  ) u_ar_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .in_valid   (s_axi_arvalid),
    .in_data    ({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst,
                  s_axi_arlock, s_axi_arcache, s_axi_arprot, s_axi_arqos}),
    .in_ready   (s_axi_arready),
    .in_allow   (ar_allow),
    .accept     (ar_accept),
    .flush      (1'b0),
    .out_valid  (ar_out_valid),
    .out_data   (ar_out_data),
    .out_ready  (forward ? (tx_ar_valid & tx_ar_ready) : 1'b1),
    .entry_data (),
    .entry_valid(),
    .head_index (),
    .head_stored()
  );

  assign tx_ar_valid = ar_out_valid & forwarding;
  assign tx_ar_type = TYPE_AR;
  assign tx_ar_payload = {47'd0, ar_out_data};

  // Write data

  logic                       w_accept;
  logic                       w_allow;
  logic                       w_last_sampled;
  logic [W_WIDTH-1:0]         w_head_data;
  logic                       w_head_ready;
  logic [W_DEPTH*W_WIDTH-1:0] w_entries;
  logic [2:0]                 head_index;
  logic                       w_head_stored;
  logic [W_DEPTH-1:0]         w_entry_valid;
  logic [13:0]                beats_expected;
  logic [13:0]                beats_expected_next;

  // Count the beats still owed by accepted write addresses
  always_comb begin
    beats_expected_next = beats_expected;
    if (aw_accept) begin
      beats_expected_next = beats_expected_next + 14'(aw_len) + 14'd1;
    end
    if (w_accept) begin
      beats_expected_next = beats_expected_next - 14'd1;
    end
  end

  // Take data only for accepted write addresses, so a burst never starts ahead of its address
  assign w_allow = (beats_expected_next > 14'(s_axi_wready));

  input_buffer #(
    .WIDTH     (W_WIDTH),
    .DEPTH     (W_DEPTH),
    .INDEX_BITS(3)
  ) u_w_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .in_valid   (s_axi_wvalid),
    .in_data    ({s_axi_wlast, s_axi_wstrb, s_axi_wdata}),
    .in_ready   (s_axi_wready),
    .in_allow   (w_allow),
    .accept     (w_accept),
    .flush      (forward & !link_up),
    .out_valid  (),
    .out_data   (w_head_data),
    .out_ready  (w_head_ready),
    .entry_data (w_entries),
    .entry_valid(w_entry_valid),
    .head_index (head_index),
    .head_stored(w_head_stored)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_expected <= '0;
      w_last_sampled <= 1'b0;
    end else begin
      beats_expected <= beats_expected_next;
      w_last_sampled <= s_axi_wlast;
    end
  end

  // Write stream with strobe flits

  logic [127:0] strobes_by_entry;
  logic [111:0] strobes_following;
  logic [127:0] strobes_rotated;
  logic [7:0]   last_by_entry;
  logic [7:0]   full_by_entry;
  logic         use_data;
  logic         w_pop;
  logic [7:0]   last_rotated;
  logic [7:0]   valid_rotated;
  logic [7:0]   group_member;
  logic [127:0] strobe_payload;
  logic         group_complete;
  logic         head_full;
  logic         head_last;
  logic         covered;
  logic [3:0]   cover_count;
  logic         send_beat;
  logic         send_strobe;
  logic         w_slot_free;
  logic         w_load;
  logic         tx_w_clk;

  always_comb begin
    for (int i = 0; i < W_DEPTH; i++) begin
      full_by_entry[i] = &w_entries[W_WIDTH*i + 128 +: 16];
      strobes_by_entry[16*i +: 16] = w_entries[W_WIDTH*i + 128 +: 16];
      last_by_entry[i] = w_entries[W_WIDTH*i + 144];
    end
  end

  // Rotate the buffer so that slot 0 is the head beat
  assign strobes_following = 112'({strobes_by_entry, strobes_by_entry} >> {head_index + 3'd1, 4'd0});
  assign strobes_rotated = {strobes_following, w_head_data[143:128]};
  assign last_rotated = 8'({last_by_entry, last_by_entry} >> head_index);
  assign valid_rotated = 8'({w_entry_valid, w_entry_valid} >> head_index);

  // A strobe flit covers the next eight beats or the beats up to the burst's last
  always_comb begin
    logic seen_last;
    seen_last = 1'b0;
    for (int i = 0; i < W_DEPTH; i++) begin
      group_member[i] = valid_rotated[i] & !seen_last;
      seen_last = seen_last | last_rotated[i];
      strobe_payload[16*i +: 16] = strobes_rotated[16*i +: 16] & {16{group_member[i]}};
    end
  end

  assign group_complete = (&valid_rotated) | (|(valid_rotated & last_rotated));

  // Look up whether the next head beat has full strobes a cycle ahead; a beat is sent
  // from the cycle after it lands, so its strobes are always known by then
  always_ff @(posedge clk) begin
    head_full <= w_pop ? full_by_entry[head_index + 3'd1] : full_by_entry[head_index];
  end
  assign head_last = w_head_data[144];
  assign covered = (cover_count != 4'd0);

  // Send a strobe flit only ahead of an uncovered beat with a partial strobe
  assign send_beat = w_head_stored & (covered | head_full);
  assign send_strobe = w_head_stored & !covered & !head_full & group_complete;
  assign w_slot_free = !tx_w_valid | tx_w_ready;
  assign w_load = forwarding & w_slot_free & (send_beat | send_strobe);
  assign w_head_ready = forward ? (forwarding & w_slot_free & send_beat) : 1'b1;
  assign w_pop = w_head_ready & w_head_stored;
  assign use_data = covered | head_full;

  // Offer a write address only when no earlier address leads its data on the link and
  // its data has started, so that each AW flit goes out right ahead of its W flits
  logic       aw_sent;
  logic       w_beat_sent;
  logic       w_last_sent;
  logic       w_in_burst;
  logic [6:0] aw_lead;

  assign aw_sent = tx_aw_valid & tx_aw_ready;
  assign w_beat_sent = tx_w_valid & tx_w_ready & (tx_w_type != TYPE_WSTRB);
  assign w_last_sent = tx_w_valid & tx_w_ready & (tx_w_type == TYPE_W_LAST);
  assign tx_aw_valid = aw_out_valid & forwarding & (aw_lead[6] | ((aw_lead == 7'd0) & (w_head_stored | w_in_burst)));

  always_ff @(posedge clk) begin
    if (!rst_n || !forwarding) begin
      aw_lead <= '0;
      w_in_burst <= 1'b0;
    end else begin
      aw_lead <= aw_lead + 7'(aw_sent) - 7'(w_last_sent);
      if (w_beat_sent) begin
        w_in_burst <= !w_last_sent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_w_valid <= 1'b0;
      cover_count <= '0;
    end else begin
      tx_w_valid <= forwarding & (w_load | (tx_w_valid & !tx_w_ready));
      if (!forwarding) begin
        cover_count <= '0;
      end else if (w_load && send_strobe) begin
        cover_count <= 4'd8;
      end else if (w_load && head_last) begin
        cover_count <= '0;
      end else if (w_load && covered) begin
        cover_count <= cover_count - 4'd1;
      end
    end
  end

  clock_gate u_tx_w_gate (
    .clk        (clk),
    .enable     (w_load),
    .test_enable(test_enable),
    .gated_clk  (tx_w_clk)
  );

  always_ff @(posedge tx_w_clk) begin
    tx_w_type <= use_data ? (head_last ? TYPE_W_LAST : TYPE_W) : TYPE_WSTRB;
    tx_w_payload <= use_data ? w_head_data[127:0] : strobe_payload;
  end

  // Read data return

  logic         r_header;
  logic         r_data_flit;
  logic         r_flit_context;
  logic [7:0]   context_id [2];
  logic [1:0]   context_resp [2];
  logic [138:0] r_rx_beat;
  logic [138:0] r_generated_beat;
  logic         r_generate;
  logic         r_push;
  logic         r_not_full;
  logic         r_commit_valid;
  logic [7:0]   r_commit_id;
  logic         r_commit_last;

  // Bind an ID and response to a read context, then tag data flits with it. Responses
  // are taken while forward is set, so one released in the last cycle of link up counts
  assign r_header = rx_valid & forward & (rx_type == TYPE_R_HDR);
  assign r_data_flit = rx_valid & forward & (rx_type[3:2] == 2'b10);
  assign r_flit_context = rx_type[1];
  assign r_rx_beat = {context_id[r_flit_context], rx_payload, context_resp[r_flit_context], rx_type[0]};
  assign r_push = r_data_flit | r_generate;

  always_ff @(posedge clk) begin
    if (r_header) begin
      context_id[rx_payload[10]] <= rx_payload[9:2];
      context_resp[rx_payload[10]] <= rx_payload[1:0];
    end
  end

  dispatch_queue #(
    .WIDTH(139),
    .DEPTH(4)
  ) u_r_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .flush      (1'b0),
    .push       (r_push),
    .push_data  (r_generate ? r_generated_beat : r_rx_beat),
    .out_allow  (1'b1),
    .out_valid  (s_axi_rvalid),
    .out_data   ({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast}),
    .out_ready  (s_axi_rready),
    .not_full   (r_not_full),
    .empty      ()
  );

  // Leave room for the flit that the window released in the previous cycle, which
  // reaches the queue a cycle after rx_r_ready allowed it; the late pop only selects
  logic [2:0] r_occupancy;
  logic [2:0] r_occupancy_pushed;
  logic       r_pop;

  assign r_occupancy_pushed = r_occupancy + 3'(r_push);
  assign r_pop = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_occupancy <= 3'd0;
      rx_r_ready <= 1'b0;
    end else begin
      r_occupancy <= r_pop ? r_occupancy_pushed - 3'd1 : r_occupancy_pushed;
      rx_r_ready <= r_pop ? (r_occupancy_pushed <= 3'd3) : (r_occupancy_pushed <= 3'd2);
    end
  end

  // Note every beat passed to the master for the read table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_commit_valid <= 1'b0;
    end else begin
      r_commit_valid <= r_push;
    end
  end

  always_ff @(posedge clk) begin
    r_commit_id <= r_generate ? r_generated_beat[138:131] : r_rx_beat[138:131];
    r_commit_last <= r_generate ? r_generated_beat[0] : r_rx_beat[0];
  end

  // Write response return

  logic        b_flit;
  logic        b_flit_valid;
  logic [42:0] b_flit_data;
  logic        b_flit_pop;
  logic        b_flit_empty;
  logic [2:0]  b_flit_count;
  logic [1:0]  b_index;
  logic        b_last_response;
  logic [9:0]  b_response;
  logic        b_unpack;
  logic        b_unpack_push;
  logic        b_generate;
  logic [7:0]  b_generated_id;
  logic        b_out_not_full;
  logic        b_lookup_valid;
  logic [7:0]  b_lookup_id;

  assign b_flit = rx_valid & forward & (rx_type == TYPE_B);

  dispatch_queue #(
    .WIDTH(43),
    .DEPTH(4)
  ) u_b_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .flush      (1'b0),
    .push       (b_flit),
    .push_data  (rx_payload[42:0]),
    .out_allow  (1'b1),
    .out_valid  (b_flit_valid),
    .out_data   (b_flit_data),
    .out_ready  (b_flit_pop),
    .not_full   (),
    .empty      (b_flit_empty)
  );

  // Keep the same margin for the B flit in flight
  logic [2:0] b_occupancy;
  logic [2:0] b_occupancy_pushed;

  assign b_occupancy_pushed = b_occupancy + 3'(b_flit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_occupancy <= 3'd0;
      rx_b_ready <= 1'b0;
    end else begin
      b_occupancy <= b_flit_pop ? b_occupancy_pushed - 3'd1 : b_occupancy_pushed;
      rx_b_ready <= b_flit_pop ? (b_occupancy_pushed <= 3'd3) : (b_occupancy_pushed <= 3'd2);
    end
  end

  // Hand out the responses of a B flit one a cycle
  assign b_flit_count = b_flit_data[42:40];
  assign b_response = b_flit_data[10*b_index +: 10];
  assign b_last_response = ({1'b0, b_index} + 3'd1 >= b_flit_count);
  assign b_unpack = b_flit_valid & b_out_not_full;
  assign b_unpack_push = b_unpack & (b_flit_count != 3'd0);
  assign b_flit_pop = b_unpack & b_last_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_index <= '0;
    end else if (b_unpack) begin
      b_index <= b_last_response ? 2'd0 : b_index + 2'd1;
    end
  end

  dispatch_queue #(
    .WIDTH(10),
    .DEPTH(2)
  ) u_b_out_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .flush      (1'b0),
    .push       (b_unpack_push | b_generate),
    .push_data  (b_generate ? {b_generated_id, RESP_SLVERR} : b_response),
    .out_allow  (1'b1),
    .out_valid  (s_axi_bvalid),
    .out_data   ({s_axi_bid, s_axi_bresp}),
    .out_ready  (s_axi_bready),
    .not_full   (b_out_not_full),
    .empty      ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_lookup_valid <= 1'b0;
    end else begin
      b_lookup_valid <= b_unpack_push;
    end
  end

  always_ff @(posedge clk) begin
    b_lookup_id <= b_response[9:2];
  end

  // Outstanding write table

  logic [TABLE_DEPTH-1:0] write_valid;
  logic [TABLE_DEPTH-1:0] write_done;
  logic [7:0]             write_id [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] write_free_slot;
  logic [TABLE_DEPTH-1:0] write_alloc;
  logic [TABLE_DEPTH-1:0] write_match;
  logic [TABLE_DEPTH-1:0] write_match_found;
  logic [TABLE_DEPTH-1:0] write_lookup_free;
  logic [TABLE_DEPTH-1:0] write_generate_free;
  logic [TABLE_DEPTH-1:0] write_data_done;
  logic [4:0]             write_order [TABLE_DEPTH];
  logic [4:0]             write_order_head;
  logic [4:0]             write_order_tail;
  logic                   write_last_accept;
  logic                   write_returned;

  assign write_alloc = write_free_slot & {TABLE_DEPTH{aw_accept}};
  assign write_last_accept = w_accept & w_last_sampled;

  // Mark a write complete on its last data beat, in address order
  always_comb begin
    write_data_done = '0;
    write_data_done[write_order[write_order_head]] = write_last_accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_order_head <= '0;
      write_order_tail <= '0;
    end else begin
      write_order_head <= write_order_head + 5'(write_last_accept);
      write_order_tail <= write_order_tail + 5'(aw_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_order[write_order_tail] <= encode_slot(write_free_slot);
    end
  end

  // Free a completed entry with the response's ID, found over two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_match_found <= '0;
    end else begin
      write_match_found <= write_match & {TABLE_DEPTH{b_lookup_valid}};
    end
  end

  assign write_lookup_free = lowest_one(write_match_found & write_valid);

  // The slot taken this cycle is not excluded, because the one-entry address buffer
  // never allocates in two consecutive cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_done <= '0;
      write_free_slot <= '0;
      write_count <= '0;
      write_returned <= 1'b0;
    end else begin
      write_valid <= (write_valid & ~write_lookup_free & ~write_generate_free) | write_alloc;
      write_done <= (write_done | write_data_done) & ~write_alloc;
      write_free_slot <= lowest_one(~write_valid);
      write_count <= write_count_next;
      write_returned <= s_axi_bvalid & s_axi_bready;
    end
  end

  // Count writes open at the pins, so that no more than 32 are ever unanswered
  assign write_count_next = write_count + 6'(aw_accept) - 6'(write_returned);

  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_write_entry
    logic       id_clk;
    logic [7:0] id;

    assign write_match[e] = write_valid[e] & write_done[e] & (write_id[e] == b_lookup_id);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_alloc[e]),
      .test_enable(test_enable),
      .gated_clk  (id_clk)
    );

    always_ff @(posedge id_clk) begin
      id <= aw_id;
    end

    assign write_id[e] = id;
  end

  // Outstanding read table

  // Reads with one ID form a list through pred, and only the list head takes data
  logic [TABLE_DEPTH-1:0] read_valid;
  logic [TABLE_DEPTH-1:0] read_head;
  logic [TABLE_DEPTH-1:0] read_tail;
  logic [7:0]             read_id [TABLE_DEPTH];
  logic [7:0]             read_remaining [TABLE_DEPTH];
  logic [4:0]             read_pred [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] read_free_slot;
  logic [TABLE_DEPTH-1:0] read_alloc;
  logic [TABLE_DEPTH-1:0] read_tail_match;
  logic [TABLE_DEPTH-1:0] read_successor;
  logic [TABLE_DEPTH-1:0] read_head_effective;
  logic [TABLE_DEPTH-1:0] read_hit;
  logic [TABLE_DEPTH-1:0] read_release;
  logic                   read_released;
  logic                   read_returned;
  logic [4:0]             read_released_slot;
  logic [4:0]             read_new_pred;
  logic                   read_new_head;
  logic                   read_new_head_last;
  logic [4:0]             read_new_pred_last;
  logic [7:0]             read_new_id_last;
  logic                   read_fresh_successor;
  logic                   read_alloc_last;
  logic [4:0]             read_alloc_slot;
  logic [TABLE_DEPTH-1:0] read_fresh;

  assign read_alloc = read_free_slot & {TABLE_DEPTH{ar_accept}};
  assign read_new_pred = encode_slot(read_tail_match);
  assign read_new_head = !(|read_tail_match);
  assign read_release = read_hit & {TABLE_DEPTH{r_commit_last}};

  // Write the ID, list link and head flag of a new entry one cycle after it is
  // taken, to keep the ID search short; until then its link is taken from the
  // registered search result
  always_comb begin
    read_fresh = '0;
    read_fresh[read_alloc_slot] = read_alloc_last;
  end

  assign read_fresh_successor = read_released & !read_new_head_last & (read_new_pred_last == read_released_slot);

  for (genvar e = 0; e < TABLE_DEPTH; e++) begin : g_read_entry
    logic       id_clk;
    logic       remaining_clk;
    logic [7:0] id;
    logic [4:0] pred;
    logic [7:0] remaining;

    assign read_tail_match[e] = read_valid[e] & read_tail[e] & (read_id[e] == ar_id);
    assign read_successor[e] = read_fresh[e] ? read_fresh_successor : (read_released & (read_pred[e] != read_released_slot));
    assign read_head_effective[e] = read_head[e] | read_successor[e];
    assign read_hit[e] = r_commit_valid & read_valid[e] & !read_fresh[e] & read_head_effective[e] & (read_id[e] == r_commit_id);

    clock_gate u_id_gate (
      .clk        (clk),
      .enable     (read_fresh[e]),
      .test_enable(test_enable),
      .gated_clk  (id_clk)
    );

    always_ff @(posedge id_clk) begin
      id <= read_new_id_last;
      pred <= read_new_pred_last;
    end

    clock_gate u_remaining_gate (
      .clk        (clk),
      .enable     (read_alloc[e] | read_hit[e]),
      .test_enable(test_enable),
      .gated_clk  (remaining_clk)
    );

    always_ff @(posedge remaining_clk) begin
      remaining <= read_alloc[e] ? ar_len : remaining - 8'd1;
    end

    assign read_id[e] = id;
    assign read_pred[e] = pred;
    assign read_remaining[e] = remaining;
  end

  // Promote the successor of a finished read one cycle later, and pick the next free
  // slot as for writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_head <= '0;
      read_tail <= '0;
      read_free_slot <= '0;
      read_count <= '0;
      read_released <= 1'b0;
      read_returned <= 1'b0;
      read_released_slot <= '0;
      read_alloc_last <= 1'b0;
      read_alloc_slot <= '0;
      read_new_head_last <= 1'b0;
      read_new_pred_last <= '0;
      read_new_id_last <= '0;
    end else begin
      read_valid <= (read_valid & ~read_release) | read_alloc;
      read_head <= (read_head | read_successor | (read_fresh & {TABLE_DEPTH{read_new_head_last}})) & ~read_alloc;
      read_tail <= (read_tail & ~(read_tail_match & {TABLE_DEPTH{ar_accept}})) | read_alloc;
      read_free_slot <= lowest_one(~read_valid);
      read_count <= read_count_next;
      read_released <= |read_release;
      read_returned <= s_axi_rvalid & s_axi_rready & s_axi_rlast;
      read_released_slot <= encode_slot(read_release);
      read_alloc_last <= ar_accept;
      read_alloc_slot <= encode_slot(read_free_slot);
      read_new_head_last <= read_new_head;
      read_new_pred_last <= read_new_pred;
      read_new_id_last <= ar_id;
    end
  end

  // Count reads open at the pins, as for writes
  assign read_count_next = read_count + 6'(ar_accept) - 6'(read_returned);

  // Error responses

  logic                   b_generate_selected;
  logic [TABLE_DEPTH-1:0] b_generate_slot;
  logic                   b_generate_start;
  logic                   r_generate_selected;
  logic                   r_generate_active;
  logic [TABLE_DEPTH-1:0] r_generate_slot;
  logic [7:0]             r_generate_id;
  logic [7:0]             r_generate_count;
  logic                   r_generate_start;
  logic [7:0]             selected_write_id;
  logic [7:0]             selected_read_id;
  logic [7:0]             selected_read_remaining;

  always_comb begin
    selected_write_id = '0;
    selected_read_id = '0;
    selected_read_remaining = '0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      selected_write_id = selected_write_id | (write_id[e] & {8{b_generate_slot[e]}});
      selected_read_id = selected_read_id | (read_id[e] & {8{r_generate_slot[e]}});
      selected_read_remaining = selected_read_remaining | (read_remaining[e] & {8{r_generate_slot[e]}});
    end
  end

  // Answer completed writes after the received responses have drained
  assign b_generate_start = !forward & !b_generate_selected & b_flit_empty & !b_lookup_valid & !(|write_match_found) & (|(write_valid & write_done));
  assign b_generate = b_generate_selected & b_out_not_full;
  assign b_generated_id = selected_write_id;
  assign write_generate_free = b_generate_slot & {TABLE_DEPTH{b_generate}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_generate_selected <= 1'b0;
      b_generate_slot <= '0;
    end else begin
      b_generate_selected <= b_generate_start | (b_generate_selected & !b_generate);
      if (!b_generate_selected) begin
        b_generate_slot <= lowest_one(write_valid & write_done);
      end
    end
  end

  // Finish each read at the head of its ID list with its remaining beats
  assign r_generate_start = !forward & !r_generate_selected & !r_generate_active & !r_commit_valid & !read_released & (|(read_valid & read_head));
  assign r_generate = r_generate_active & r_not_full;
  assign r_generated_beat = {r_generate_id, 128'd0, RESP_SLVERR, r_generate_count == 8'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_generate_selected <= 1'b0;
      r_generate_active <= 1'b0;
      r_generate_slot <= '0;
      r_generate_id <= '0;
      r_generate_count <= '0;
    end else begin
      if (!r_generate_selected) begin
        r_generate_slot <= lowest_one(read_valid & read_head);
      end
      if (r_generate_start) begin
        r_generate_selected <= 1'b1;
      end else if (r_generate_selected) begin
        r_generate_selected <= 1'b0;
        r_generate_active <= 1'b1;
        r_generate_id <= selected_read_id;
        r_generate_count <= selected_read_remaining;
      end else if (r_generate) begin
        r_generate_active <= (r_generate_count != 8'd0);
        r_generate_count <= r_generate_count - 8'd1;
      end
    end
  end

  // Cleanup status

  assign drained = (write_valid == '0) & (read_valid == '0) & (beats_expected == 14'd0)
                 & !s_axi_awready & !s_axi_arready & !aw_accept & !ar_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slave_cleanup_done <= 1'b0;
    end else begin
      slave_cleanup_done <= link_cleanup & !forward & drained;
    end
  end

endmodule
