// AXI4 master port

// verilator lint_off PINCONNECTEMPTY
module axi_master_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  output logic [7:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  input  logic [7:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic [7:0]   m_axi_arid,
  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  input  logic [7:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic         tx_r_valid,
  output logic [3:0]   tx_r_type,
  output logic [127:0] tx_r_payload,
  input  logic         tx_r_ready,

  output logic         tx_b_valid,
  output logic [3:0]   tx_b_type,
  output logic [127:0] tx_b_payload,
  input  logic         tx_b_ready,

  input  logic         rx_valid,
  input  logic [3:0]   rx_type,
  input  logic [127:0] rx_payload,

  output logic         credit_aw_free,
  output logic         credit_ar_free,
  output logic         credit_w_free,

  input  logic         link_up,
  input  logic         link_cleanup,
  output logic         master_cleanup_done
);

  localparam logic [3:0] TYPE_AW     = 4'd2;
  localparam logic [3:0] TYPE_AR     = 4'd3;
  localparam logic [3:0] TYPE_W      = 4'd4;
  localparam logic [3:0] TYPE_W_LAST = 4'd5;
  localparam logic [3:0] TYPE_WSTRB  = 4'd6;
  localparam logic [3:0] TYPE_R_HDR  = 4'd7;
  localparam logic [3:0] TYPE_B      = 4'd12;
  localparam int         BURSTS      = 4;

  // Mode
  logic forward;
  logic forwarding;
  logic leaving;

  assign forwarding = forward & link_up;
  assign leaving = forward & !link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
    end else begin
      forward <= link_up;
    end
  end

  // Decode released flits, from the first cycle of link up
  logic aw_push;
  logic ar_push;
  logic w_beat;
  logic strobe_flit;

  assign aw_push = rx_valid & link_up & (rx_type == TYPE_AW);
  assign ar_push = rx_valid & link_up & (rx_type == TYPE_AR);
  assign w_beat = rx_valid & link_up & ((rx_type == TYPE_W) | (rx_type == TYPE_W_LAST));
  assign strobe_flit = rx_valid & link_up & (rx_type == TYPE_WSTRB);

  // Apply strobe flits to the beats that follow them
  logic [127:0] strobe_shift;
  logic [3:0]   strobe_remaining;
  logic         strobe_covered;
  logic [15:0]  beat_strobe;
  logic         strobe_clk;

  assign strobe_covered = (strobe_remaining != 4'd0);
  assign beat_strobe = strobe_covered ? strobe_shift[15:0] : 16'hFFFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_remaining <= '0;
    end else if (!link_up) begin
      strobe_remaining <= '0;
    end else if (strobe_flit) begin
      strobe_remaining <= 4'd8;
    end else if (w_beat && (rx_type == TYPE_W_LAST)) begin
      strobe_remaining <= '0;
    end else if (w_beat && strobe_covered) begin
      strobe_remaining <= strobe_remaining - 4'd1;
    end
  end

  clock_gate u_strobe_gate (
    .clk        (clk),
    .enable     (strobe_flit | (w_beat & strobe_covered)),
    .test_enable(test_enable),
    .gated_clk  (strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    strobe_shift <= strobe_flit ? rx_payload : {16'd0, strobe_shift[127:16]};
  end

  // Track bursts for write data order and cleanup
  logic         aw_waiting;
  logic         aw_new;
  logic         w_queue_valid;
  logic [144:0] w_queue_data;
  logic         w_slice_ready;
  logic         w_pass;
  logic         w_last_pass;
  logic         w_last_handshake;
  logic [7:0]   burst_len [BURSTS];
  logic [1:0]   burst_tail;
  logic [1:0]   burst_passed;
  logic [2:0]   burst_count;
  logic [2:0]   burst_count_next;
  logic [2:0]   bursts_at_port;
  logic [7:0]   beats_passed;
  logic         aw_allow;
  logic         w_allow;

  assign aw_new = m_axi_awvalid & !aw_waiting;
  assign w_pass = w_queue_valid & w_slice_ready;
  assign w_last_pass = w_pass & w_queue_data[144];
  assign w_last_handshake = m_axi_wvalid & m_axi_wready & m_axi_wlast;
  assign burst_count_next = burst_count + 3'(aw_new) - 3'(w_last_pass);

  // Let write data into the slice only behind its address, and hold addresses while four bursts
  // are open at the port. Both limits use registered terms only, to keep m_axi_wready off the
  // queues. An address can therefore wait one cycle longer after a WLAST handshake.
  assign aw_allow = ((bursts_at_port + 3'(aw_new)) < 3'(BURSTS));
  assign w_allow = (burst_count_next != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_waiting <= 1'b0;
      burst_tail <= '0;
      burst_passed <= '0;
      burst_count <= '0;
      bursts_at_port <= '0;
      beats_passed <= '0;
    end else begin
      aw_waiting <= m_axi_awvalid & !m_axi_awready;
      burst_tail <= burst_tail + 2'(aw_new);
      burst_count <= burst_count_next;
      bursts_at_port <= bursts_at_port + 3'(aw_new) - 3'(w_last_handshake);
      if (w_pass) begin
        burst_passed <= burst_passed + 2'(w_queue_data[144]);
        beats_passed <= w_queue_data[144] ? 8'd0 : beats_passed + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_new) begin
      burst_len[burst_tail] <= m_axi_awlen;
    end
  end

  // Complete open bursts with zero-strobe beats, one at a time
  logic w_empty;
  logic w_generate;
  logic w_generate_last;

  // Decide each beat once every earlier beat has left the queue, and push it from a register
  // a cycle later, so that the burst table stays off the queue's write enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_generate <= 1'b0;
    end else begin
      w_generate <= !forward & (burst_count != 3'd0) & w_empty & !w_generate;
    end
  end

  always_ff @(posedge clk) begin
    w_generate_last <= (beats_passed == burst_len[burst_passed]);
  end

  // Request dispatch queues
  logic aw_empty;
  logic ar_empty;

  dispatch_queue #(
    .WIDTH(81),
    .DEPTH(8)
  ) u_aw_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .flush      (leaving),
    .push       (aw_push),
    .push_data  (rx_payload[80:0]),
    .out_allow  (aw_allow),
    .out_valid  (m_axi_awvalid),
    .out_data   ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                  m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos}),
    .out_ready  (m_axi_awready),
    .not_full   (),
    .empty      (aw_empty)
  );

  dispatch_queue #(
    .WIDTH(81),
    .DEPTH(8)
  ) u_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .flush      (leaving),
    .push       (ar_push),
    .push_data  (rx_payload[80:0]),
    .out_allow  (1'b1),
    .out_valid  (m_axi_arvalid),
    .out_data   ({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                  m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos}),
    .out_ready  (m_axi_arready),
    .not_full   (),
    .empty      (ar_empty)
  );

  dispatch_queue #(
    .WIDTH(145),
    .DEPTH(48)
  ) u_w_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .flush      (leaving),
    .push       (w_beat | w_generate),
    .push_data  (w_generate ? {w_generate_last, 144'd0} : {rx_type == TYPE_W_LAST, beat_strobe, rx_payload}),
    .out_allow  (w_allow),
    .out_valid  (w_queue_valid),
    .out_data   (w_queue_data),
    .out_ready  (w_slice_ready),
    .not_full   (),
    .empty      (w_empty)
  );

  // W register slice
  logic         w_skid_valid;
  logic [144:0] w_skid_data;
  logic         w_out_free;
  logic         w_skid_clk;

  assign w_slice_ready = !w_skid_valid;
  assign w_out_free = !m_axi_wvalid | m_axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      m_axi_wvalid <= !w_out_free | w_skid_valid | w_pass;
      w_skid_valid <= !w_out_free & (w_skid_valid | w_pass);
    end
  end

  // Load the port register through its D input and not a clock gate, because its enable
  // comes from m_axi_wready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {m_axi_wlast, m_axi_wstrb, m_axi_wdata} <= '0;
    end else if (w_out_free) begin
      {m_axi_wlast, m_axi_wstrb, m_axi_wdata} <= w_skid_valid ? w_skid_data : w_queue_data;
    end
  end

  clock_gate u_w_skid_gate (
    .clk        (clk),
    .enable     (w_pass),
    .test_enable(test_enable),
    .gated_clk  (w_skid_clk)
  );

  always_ff @(posedge w_skid_clk) begin
    w_skid_data <= w_queue_data;
  end

  // Return credits as entries leave
  logic aw_handshake;
  logic ar_handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_aw_free <= 1'b0;
      credit_ar_free <= 1'b0;
      credit_w_free <= 1'b0;
      aw_handshake <= 1'b0;
      ar_handshake <= 1'b0;
    end else begin
      credit_aw_free <= forwarding & m_axi_awvalid & m_axi_awready;
      credit_ar_free <= forwarding & m_axi_arvalid & m_axi_arready;
      credit_w_free <= forwarding & m_axi_wvalid & m_axi_wready;
      aw_handshake <= m_axi_awvalid & m_axi_awready;
      ar_handshake <= m_axi_arvalid & m_axi_arready;
    end
  end

  // Read data intake
  logic         r_accept;
  logic         r_last_sampled;
  logic         r_head_valid;
  logic [138:0] r_head;
  logic         r_head_ready;

  input_buffer #(
    .WIDTH(139),
    .DEPTH(2)
  ) u_r_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .in_valid   (m_axi_rvalid),
    .in_data    ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .in_ready   (m_axi_rready),
    .in_allow   (1'b1),
    .accept     (r_accept),
    .flush      (1'b0),
    .out_valid  (r_head_valid),
    .out_data   (r_head),
    .out_ready  (r_head_ready),
    .entry_data (),
    .entry_valid(),
    .head_index (),
    .head_stored()
  );

  // Write response intake
  logic       b_accept;
  logic       b_head_valid;
  logic [9:0] b_head;
  logic       b_head_ready;

  input_buffer #(
    .WIDTH(10),
    .DEPTH(1)
  ) u_b_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .in_valid   (m_axi_bvalid),
    .in_data    ({m_axi_bid, m_axi_bresp}),
    .in_ready   (m_axi_bready),
    .in_allow   (1'b1),
    .accept     (b_accept),
    .flush      (1'b0),
    .out_valid  (b_head_valid),
    .out_data   (b_head),
    .out_ready  (b_head_ready),
    .entry_data (),
    .entry_valid(),
    .head_index (),
    .head_stored()
  );

  // Count transactions issued and not yet answered
  logic [5:0] writes_open;
  logic [5:0] reads_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_open <= '0;
      reads_open <= '0;
      r_last_sampled <= 1'b0;
    end else begin
      writes_open <= writes_open + 6'(aw_handshake) - 6'(b_accept);
      reads_open <= reads_open + 6'(ar_handshake) - 6'(r_accept & r_last_sampled);
      r_last_sampled <= m_axi_rlast;
    end
  end

  // Read stream: bind ID and response to a context, then send data on it
  logic       context_valid [2];
  logic [7:0] context_id [2];
  logic [1:0] context_resp [2];
  logic       context_recent;
  logic [1:0] context_match;
  logic [1:0] context_same_id;
  logic       bound;
  logic       bound_context;
  logic       new_context;
  logic       r_slot_free;
  logic       r_emit;
  logic       r_emit_data;
  logic       r_emit_header;
  logic [7:0] r_head_id;
  logic [1:0] r_head_resp;
  logic       r_head_last;
  logic       tx_r_clk;

  assign r_head_id = r_head[138:131];
  assign r_head_resp = r_head[2:1];
  assign r_head_last = r_head[0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      context_same_id[c] = context_valid[c] & (context_id[c] == r_head_id);
      context_match[c] = context_same_id[c] & (context_resp[c] == r_head_resp);
    end
  end

  // Rebind the context of the same ID when its response changes, else the one used least recently
  assign bound = |context_match;
  assign bound_context = context_match[1];
  always_comb begin
    if (context_same_id[1]) begin
      new_context = 1'b1;
    end else if (context_same_id[0]) begin
      new_context = 1'b0;
    end else if (!context_valid[0]) begin
      new_context = 1'b0;
    end else if (!context_valid[1]) begin
      new_context = 1'b1;
    end else begin
      new_context = !context_recent;
    end
  end

  assign r_slot_free = !tx_r_valid | tx_r_ready;
  assign r_emit = forwarding & r_slot_free & r_head_valid;
  assign r_emit_data = r_emit & bound;
  assign r_emit_header = r_emit & !bound;
  assign r_head_ready = forward ? r_emit_data : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_r_valid <= 1'b0;
      context_valid[0] <= 1'b0;
      context_valid[1] <= 1'b0;
      context_recent <= 1'b0;
    end else begin
      tx_r_valid <= forwarding & (r_emit | (tx_r_valid & !tx_r_ready));
      if (!forwarding) begin
        context_valid[0] <= 1'b0;
        context_valid[1] <= 1'b0;
      end else if (r_emit_header) begin
        context_valid[new_context] <= 1'b1;
      end
      if (r_emit_data) begin
        context_recent <= bound_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_emit_header) begin
      context_id[new_context] <= r_head_id;
      context_resp[new_context] <= r_head_resp;
    end
  end

  clock_gate u_tx_r_gate (
    .clk        (clk),
    .enable     (r_emit),
    .test_enable(test_enable),
    .gated_clk  (tx_r_clk)
  );

  always_ff @(posedge tx_r_clk) begin
    tx_r_type <= bound ? {2'b10, bound_context, r_head_last} : TYPE_R_HDR;
    tx_r_payload <= bound ? r_head[130:3] : {117'd0, new_context, r_head_id, r_head_resp};
  end

  // Write responses: gather up to four into the flit on offer
  logic        b_taken;
  logic        b_fresh;
  logic        b_start;
  logic        b_append;
  logic [2:0]  tx_b_count;
  logic [39:0] tx_b_responses;

  assign b_taken = tx_b_valid & tx_b_ready;
  assign b_fresh = !tx_b_valid | b_taken;
  assign b_start = forwarding & b_head_valid & b_fresh;
  assign b_append = forwarding & b_head_valid & !b_fresh & (tx_b_count != 3'd4);
  assign b_head_ready = forward ? (b_start | b_append) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_b_valid <= 1'b0;
      tx_b_count <= '0;
      tx_b_responses <= '0;
    end else begin
      tx_b_valid <= forwarding & (b_start | (tx_b_valid & !b_taken));
      if (b_start) begin
        tx_b_count <= 3'd1;
        tx_b_responses <= {30'd0, b_head};
      end else if (b_append) begin
        tx_b_count <= tx_b_count + 3'd1;
        for (int i = 1; i < 4; i++) begin
          if (tx_b_count[1:0] == 2'(i)) begin
            tx_b_responses[10*i +: 10] <= b_head;
          end
        end
      end
    end
  end

  assign tx_b_type = TYPE_B;
  assign tx_b_payload = {85'd0, tx_b_count, tx_b_responses};

  // Cleanup status
  logic idle;

  assign idle = !m_axi_awvalid & !m_axi_arvalid & !m_axi_wvalid & aw_empty & ar_empty & w_empty
              & (burst_count == 3'd0) & !aw_handshake & !ar_handshake
              & (writes_open == 6'd0) & (reads_open == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      master_cleanup_done <= 1'b0;
    end else begin
      master_cleanup_done <= link_cleanup & !forward & idle;
    end
  end

endmodule
