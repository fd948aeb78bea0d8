// Elvan-D2D die-to-die tunnel

module elvan_d2d
  import elvan_link_pkg::*;
#(
  parameter int DESKEW_DEPTH = 7
) (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,
  input  logic           rx_clk,
  input  logic           rx_rst_n,

  input  logic [7:0]     s_axi_awid,
  input  logic [47:0]    s_axi_awaddr,
  input  logic [7:0]     s_axi_awlen,
  input  logic [2:0]     s_axi_awsize,
  input  logic [1:0]     s_axi_awburst,
  input  logic           s_axi_awlock,
  input  logic [3:0]     s_axi_awcache,
  input  logic [2:0]     s_axi_awprot,
  input  logic [3:0]     s_axi_awqos,
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [127:0]   s_axi_wdata,
  input  logic [15:0]    s_axi_wstrb,
  input  logic           s_axi_wlast,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  output logic [7:0]     s_axi_bid,
  output logic [1:0]     s_axi_bresp,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  input  logic [7:0]     s_axi_arid,
  input  logic [47:0]    s_axi_araddr,
  input  logic [7:0]     s_axi_arlen,
  input  logic [2:0]     s_axi_arsize,
  input  logic [1:0]     s_axi_arburst,
  input  logic           s_axi_arlock,
  input  logic [3:0]     s_axi_arcache,
  input  logic [2:0]     s_axi_arprot,
  input  logic [3:0]     s_axi_arqos,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  output logic [7:0]     s_axi_rid,
  output logic [127:0]   s_axi_rdata,
  output logic [1:0]     s_axi_rresp,
  output logic           s_axi_rlast,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [7:0]     m_axi_awid,
  output logic [47:0]    m_axi_awaddr,
  output logic [7:0]     m_axi_awlen,
  output logic [2:0]     m_axi_awsize,
  output logic [1:0]     m_axi_awburst,
  output logic           m_axi_awlock,
  output logic [3:0]     m_axi_awcache,
  output logic [2:0]     m_axi_awprot,
  output logic [3:0]     m_axi_awqos,
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [127:0]   m_axi_wdata,
  output logic [15:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  input  logic [7:0]     m_axi_bid,
  input  logic [1:0]     m_axi_bresp,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,
  output logic [7:0]     m_axi_arid,
  output logic [47:0]    m_axi_araddr,
  output logic [7:0]     m_axi_arlen,
  output logic [2:0]     m_axi_arsize,
  output logic [1:0]     m_axi_arburst,
  output logic           m_axi_arlock,
  output logic [3:0]     m_axi_arcache,
  output logic [2:0]     m_axi_arprot,
  output logic [3:0]     m_axi_arqos,
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  input  logic [7:0]     m_axi_rid,
  input  logic [127:0]   m_axi_rdata,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready,

  output logic [179:0]   tx_lane,
  input  logic [179:0]   rx_lane,

  input  logic [11:0]    s_axil_awaddr,
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  output logic [1:0]     s_axil_bresp,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  input  logic [11:0]    s_axil_araddr,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,
  output logic           sb_irq,
  output logic           sb_link_up,

  input  logic           scan_en,
  input  logic           test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]    scan_out
);

  logic         core_reset_n;
  logic         cfg_reset_n;
  logic         rx_reset_n;
  logic         rx_reset_core_n;
  logic         rx_reset_seen;
  logic         test_enable;

  // Chains are stitched after placement
  assign scan_out = 16'd0;
  assign test_enable = test_mode | scan_en;

  // Reset synchronizers; a core reset also restarts the lane write side
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_reset_n)
  );

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n & core_rst_n),
    .rst_n_out (rx_reset_n)
  );

  sync_cell u_rx_reset_seen_sync (
    .clk (core_clk),
    .d   (rx_reset_n),
    .q   (rx_reset_core_n)
  );

  assign rx_reset_seen = !rx_reset_core_n;

  // Transaction layer links
  logic         tx_aw_valid;
  logic [3:0]   tx_aw_type;
  logic [127:0] tx_aw_payload;
  logic         tx_aw_ready;
  logic         tx_ar_valid;
  logic [3:0]   tx_ar_type;
  logic [127:0] tx_ar_payload;
  logic         tx_ar_ready;
  logic         tx_w_valid;
  logic [3:0]   tx_w_type;
  logic [127:0] tx_w_payload;
  logic         tx_w_ready;
  logic         tx_r_valid;
  logic [3:0]   tx_r_type;
  logic [127:0] tx_r_payload;
  logic         tx_r_ready;
  logic         tx_b_valid;
  logic [3:0]   tx_b_type;
  logic [127:0] tx_b_payload;
  logic         tx_b_ready;
  logic         rx_valid;
  logic [3:0]   rx_type;
  logic [127:0] rx_payload;
  logic         rx_r_ready;
  logic         rx_b_ready;
  logic         credit_aw_free;
  logic         credit_ar_free;
  logic         credit_w_free;
  logic         link_up;
  logic         link_cleanup;
  logic         link_training;
  logic         slave_cleanup_done;
  logic         master_cleanup_done;

  // Registers
  logic         cfg_link_enable;
  logic [11:0]  cfg_replay_timeout;
  logic [3:0]   cfg_retry_limit;
  logic [15:0]  cfg_lane_error_threshold;
  logic [15:0]  cfg_recovery_timeout;
  logic [8:0]   cfg_lane_error_clear;
  logic [1:0]   stat_link_state;
  logic         stat_rx_aligned;
  logic         stat_restriped;
  logic [3:0]   stat_spare_lane;
  logic         stat_tx_restriped;
  logic [3:0]   stat_tx_spare_lane;
  logic         stat_train_error;
  logic [31:0]  cnt_nak_replay;
  logic [31:0]  cnt_timer_replay;
  logic [31:0]  cnt_crc_error;
  logic [31:0]  cnt_unattributed;
  logic [31:0]  cnt_link_down;
  logic [143:0] cnt_lane_error;
  logic         evt_link_down;
  logic         evt_link_up;
  logic         evt_restripe;
  logic         evt_train_error;
  logic         evt_lane_threshold;

  // Link layer
  logic         tx_clear;
  logic         window_clear;
  logic         window_accept;
  logic         window_release;
  logic [3:0]   tx_spare;
  logic [3:0]   rx_spare;
  logic [7:0]   rx_shift;
  logic [8:0]   required_lanes;
  logic [3:0]   train_arg;
  logic [11:0]  tx_next_seq;
  logic [11:0]  tx_release;
  logic         pb_apply;
  logic [17:0]  pb_credits;
  logic         pattern_valid;
  logic         pattern_idle;
  logic [19:0]  pattern_word;
  logic         pattern_breakable;
  logic         pattern_grant;
  logic         replay_valid;
  logic [11:0]  replay_seq;
  logic         replay_grant;
  logic         replay_request_valid;
  logic         replay_request_full;
  logic         replay_restart;
  logic [11:0]  replay_request_first;
  logic [11:0]  replay_request_last;
  logic [131:0] replay_data;
  logic         replay_parity_error;
  logic         parity_error;
  logic [8:0]   rx_ack;
  logic [8:0]   rx_head;
  logic         duplicate;
  logic         nak_pending;
  logic [11:0]  nak_first;
  logic [7:0]   nak_count_minus_1;
  logic         nak_sent;
  logic [1:0]   slot_kind;
  logic         slot_new;
  logic [11:0]  slot_seq;
  logic [3:0]   slot_type;
  logic [127:0] slot_payload;
  logic [3:0]   slot_spare;
  logic         flit_pattern;
  logic [143:0] flit_data;
  logic [63:0]  flit_slices;
  logic [3:0]   flit_spare;

  // Receive path
  logic [8:0]   avail_one;
  logic [8:0]   avail_two;
  logic [8:0]   head_skip;
  logic [8:0]   head_train_start;
  logic [8:0]   head_train_word;
  logic [8:0]   next_train_start;
  logic [179:0] lane_words;
  logic [179:0] next_words;
  logic [35:0]  lane_fill;
  logic [17:0]  read_step;
  logic         use_next;
  logic         slot_valid;
  logic [179:0] slot_words;
  logic         rx_aligned;
  logic         rx_train_error;
  logic [11:0]  lookup_seq;
  logic         check_valid;
  logic         check_pattern;
  logic [19:4]  check_pattern_word;
  logic [8:0]   check_lane_match;
  logic         check_crc_ok;
  logic [11:0]  check_seq;
  logic [3:0]   check_type;
  logic [127:0] check_payload;
  logic         check_nak_valid;
  logic [11:0]  check_nak_first;
  logic [11:0]  check_nak_last;
  logic         attribution_enable;
  logic         map_settle;
  logic         attribution_valid;
  logic [8:0]   attribution_lanes;
  logic [1:0]   unattributed;

  // AXI4 slave port
  axi_slave_port u_slave_port (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (test_enable),
    .s_axi_awid       (s_axi_awid),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awlen      (s_axi_awlen),
    .s_axi_awsize     (s_axi_awsize),
    .s_axi_awburst    (s_axi_awburst),
    .s_axi_awlock     (s_axi_awlock),
    .s_axi_awcache    (s_axi_awcache),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awqos      (s_axi_awqos),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wlast      (s_axi_wlast),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bid        (s_axi_bid),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_arid       (s_axi_arid),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arlen      (s_axi_arlen),
    .s_axi_arsize     (s_axi_arsize),
    .s_axi_arburst    (s_axi_arburst),
    .s_axi_arlock     (s_axi_arlock),
    .s_axi_arcache    (s_axi_arcache),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arqos      (s_axi_arqos),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rid        (s_axi_rid),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rlast      (s_axi_rlast),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .tx_aw_valid        (tx_aw_valid),
    .tx_aw_type         (tx_aw_type),
    .tx_aw_payload      (tx_aw_payload),
    .tx_aw_ready        (tx_aw_ready),
    .tx_w_valid         (tx_w_valid),
    .tx_w_type          (tx_w_type),
    .tx_w_payload       (tx_w_payload),
    .tx_w_ready         (tx_w_ready),
    .tx_ar_valid        (tx_ar_valid),
    .tx_ar_type         (tx_ar_type),
    .tx_ar_payload      (tx_ar_payload),
    .tx_ar_ready        (tx_ar_ready),
    .rx_valid           (rx_valid),
    .rx_type            (rx_type),
    .rx_payload         (rx_payload),
    .rx_r_ready         (rx_r_ready),
    .rx_b_ready         (rx_b_ready),
    .link_up            (link_up),
    .link_cleanup       (link_cleanup),
    .link_training      (link_training),
    .slave_cleanup_done (slave_cleanup_done)
  );

  // AXI4 master port
  axi_master_port u_master_port (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (test_enable),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awlock     (m_axi_awlock),
    .m_axi_awcache    (m_axi_awcache),
    .m_axi_awprot     (m_axi_awprot),
    .m_axi_awqos      (m_axi_awqos),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arlock     (m_axi_arlock),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arqos      (m_axi_arqos),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .tx_r_valid          (tx_r_valid),
    .tx_r_type           (tx_r_type),
    .tx_r_payload        (tx_r_payload),
    .tx_r_ready          (tx_r_ready),
    .tx_b_valid          (tx_b_valid),
    .tx_b_type           (tx_b_type),
    .tx_b_payload        (tx_b_payload),
    .tx_b_ready          (tx_b_ready),
    .rx_valid            (rx_valid),
    .rx_type             (rx_type),
    .rx_payload          (rx_payload),
    .credit_aw_free      (credit_aw_free),
    .credit_ar_free      (credit_ar_free),
    .credit_w_free       (credit_w_free),
    .link_up             (link_up),
    .link_cleanup        (link_cleanup),
    .master_cleanup_done (master_cleanup_done)
  );

  // Transmit: arbiter, packer, replay buffer, striper
  channel_arbiter u_arbiter (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .tx_clear          (tx_clear),
    .rx_clear          (window_clear),
    .tx_aw_valid       (tx_aw_valid),
    .tx_aw_type        (tx_aw_type),
    .tx_aw_payload     (tx_aw_payload),
    .tx_aw_ready       (tx_aw_ready),
    .tx_ar_valid       (tx_ar_valid),
    .tx_ar_type        (tx_ar_type),
    .tx_ar_payload     (tx_ar_payload),
    .tx_ar_ready       (tx_ar_ready),
    .tx_w_valid        (tx_w_valid),
    .tx_w_type         (tx_w_type),
    .tx_w_payload      (tx_w_payload),
    .tx_w_ready        (tx_w_ready),
    .tx_r_valid        (tx_r_valid),
    .tx_r_type         (tx_r_type),
    .tx_r_payload      (tx_r_payload),
    .tx_r_ready        (tx_r_ready),
    .tx_b_valid        (tx_b_valid),
    .tx_b_type         (tx_b_type),
    .tx_b_payload      (tx_b_payload),
    .tx_b_ready        (tx_b_ready),
    .credit_aw_free    (credit_aw_free),
    .credit_ar_free    (credit_ar_free),
    .credit_w_free     (credit_w_free),
    .rx_ack            (rx_ack),
    .rx_head           (rx_head),
    .duplicate         (duplicate),
    .nak_pending       (nak_pending),
    .nak_first         (nak_first),
    .nak_count_minus_1 (nak_count_minus_1),
    .nak_sent          (nak_sent),
    .tx_release        (tx_release),
    .pb_apply          (pb_apply),
    .pb_credits        (pb_credits),
    .tx_next_seq       (tx_next_seq),
    .pattern_valid     (pattern_valid),
    .pattern_idle      (pattern_idle),
    .pattern_word      (pattern_word),
    .pattern_breakable (pattern_breakable),
    .pattern_grant     (pattern_grant),
    .replay_valid      (replay_valid),
    .replay_seq        (replay_seq),
    .replay_grant      (replay_grant),
    .tx_spare          (tx_spare),
    .slot_kind         (slot_kind),
    .slot_new          (slot_new),
    .slot_seq          (slot_seq),
    .slot_type         (slot_type),
    .slot_payload      (slot_payload),
    .slot_spare        (slot_spare)
  );

  replay_buffer u_replay (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (test_enable),
    .tx_clear            (tx_clear),
    .slot_new            (slot_new),
    .slot_index          (slot_seq[7:0]),
    .slot_type           (slot_type),
    .slot_payload        (slot_payload),
    .request_valid       (replay_request_valid),
    .request_full        (replay_request_full),
    .request_first       (replay_request_first),
    .request_last        (replay_request_last),
    .replay_valid        (replay_valid),
    .replay_seq          (replay_seq),
    .replay_grant        (replay_grant),
    .replay_restart      (replay_restart),
    .replay_data         (replay_data),
    .replay_parity_error (replay_parity_error)
  );

  flit_packer u_packer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .slot_kind           (slot_kind),
    .slot_seq            (slot_seq),
    .slot_type           (slot_type),
    .slot_payload        (slot_payload),
    .slot_spare          (slot_spare),
    .replay_data         (replay_data),
    .replay_parity_error (replay_parity_error),
    .flit_pattern        (flit_pattern),
    .flit_data           (flit_data),
    .flit_slices         (flit_slices),
    .flit_spare          (flit_spare),
    .parity_error        (parity_error)
  );

  lane_striper u_striper (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .flit_pattern (flit_pattern),
    .flit_data    (flit_data),
    .flit_slices  (flit_slices),
    .flit_spare   (flit_spare),
    .train_arg    (train_arg),
    .tx_lane      (tx_lane)
  );

  // Receive: one deskew FIFO per physical lane
  for (genvar p = 0; p < 9; p++) begin : u_deskew
    lane_deskew_fifo #(
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_fifo (
      .rx_clk           (rx_clk),
      .rx_rst_n         (rx_reset_n),
      .lane_in          (rx_lane[20*p+19:20*p]),
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .test_enable      (test_enable),
      .read_clear       (rx_reset_seen),
      .read_step        (read_step[2*p+1:2*p]),
      .use_next         (use_next),
      .avail_one        (avail_one[p]),
      .avail_two        (avail_two[p]),
      .head_skip        (head_skip[p]),
      .head_train_start (head_train_start[p]),
      .head_train_word  (head_train_word[p]),
      .next_train_start (next_train_start[p]),
      .word_out         (lane_words[20*p+19:20*p]),
      .next_word        (next_words[20*p+19:20*p]),
      .fill             (lane_fill[4*p+3:4*p])
    );
  end

  lane_destriper #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_destriper (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .rx_reset_seen    (rx_reset_seen),
    .required_lanes   (required_lanes),
    .rx_shift         (rx_shift),
    .avail_one        (avail_one),
    .avail_two        (avail_two),
    .head_skip        (head_skip),
    .head_train_start (head_train_start),
    .head_train_word  (head_train_word),
    .next_train_start (next_train_start),
    .lane_words       (lane_words),
    .next_words       (next_words),
    .lane_fill        (lane_fill),
    .read_step        (read_step),
    .use_next         (use_next),
    .slot_valid       (slot_valid),
    .slot_words       (slot_words),
    .aligned          (rx_aligned),
    .train_error      (rx_train_error)
  );

  flit_checker u_checker (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (test_enable),
    .session_clear      (window_clear),
    .attribution_enable (attribution_enable),
    .map_settle         (map_settle),
    .slot_valid         (slot_valid),
    .slot_words         (slot_words),
    .rx_spare           (rx_spare),
    .rx_shift           (rx_shift),
    .lookup_seq         (lookup_seq),
    .check_valid        (check_valid),
    .check_pattern      (check_pattern),
    .check_pattern_word (check_pattern_word),
    .check_lane_match   (check_lane_match),
    .check_crc_ok       (check_crc_ok),
    .check_seq          (check_seq),
    .check_type         (check_type),
    .check_payload      (check_payload),
    .check_nak_valid    (check_nak_valid),
    .check_nak_first    (check_nak_first),
    .check_nak_last     (check_nak_last),
    .attribution_valid  (attribution_valid),
    .attribution_lanes  (attribution_lanes),
    .unattributed       (unattributed)
  );

  reorder_window u_window (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .window_clear      (window_clear),
    .window_accept     (window_accept),
    .window_release    (window_release),
    .lookup_seq        (lookup_seq),
    .check_valid       (check_valid & !check_pattern),
    .check_crc_ok      (check_crc_ok),
    .check_seq         (check_seq),
    .check_type        (check_type),
    .check_payload     (check_payload),
    .rx_r_ready        (rx_r_ready),
    .rx_b_ready        (rx_b_ready),
    .rx_valid          (rx_valid),
    .rx_type           (rx_type),
    .rx_payload        (rx_payload),
    .ack_pointer       (rx_ack),
    .head_pointer      (rx_head),
    .duplicate         (duplicate),
    .nak_pending       (nak_pending),
    .nak_first         (nak_first),
    .nak_count_minus_1 (nak_count_minus_1),
    .nak_sent          (nak_sent)
  );

  // Link controller
  link_controller u_link (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .cfg_link_enable          (cfg_link_enable),
    .cfg_replay_timeout       (cfg_replay_timeout),
    .cfg_retry_limit          (cfg_retry_limit),
    .cfg_lane_error_threshold (cfg_lane_error_threshold),
    .cfg_recovery_timeout     (cfg_recovery_timeout),
    .cfg_lane_error_clear     (cfg_lane_error_clear),
    .link_up                  (link_up),
    .link_cleanup             (link_cleanup),
    .link_training            (link_training),
    .slave_cleanup_done       (slave_cleanup_done),
    .master_cleanup_done      (master_cleanup_done),
    .rx_aligned               (rx_aligned),
    .rx_train_error           (rx_train_error),
    .rx_ack                   (rx_ack),
    .check_valid              (check_valid),
    .check_pattern            (check_pattern),
    .check_pattern_word       (check_pattern_word),
    .check_lane_match         (check_lane_match),
    .check_crc_ok             (check_crc_ok),
    .check_seq                (check_seq),
    .check_type               (check_type),
    .check_pb                 (check_payload[127:92]),
    .check_nak_valid          (check_nak_valid),
    .check_nak_first          (check_nak_first),
    .check_nak_last           (check_nak_last),
    .attribution_valid        (attribution_valid),
    .attribution_lanes        (attribution_lanes),
    .unattributed             (unattributed),
    .attribution_enable       (attribution_enable),
    .map_settle               (map_settle),
    .window_clear             (window_clear),
    .window_accept            (window_accept),
    .window_release           (window_release),
    .rx_spare                 (rx_spare),
    .rx_shift                 (rx_shift),
    .required_lanes           (required_lanes),
    .tx_clear                 (tx_clear),
    .tx_spare                 (tx_spare),
    .train_arg                (train_arg),
    .tx_next_seq              (tx_next_seq),
    .tx_release               (tx_release),
    .pb_apply                 (pb_apply),
    .pb_credits               (pb_credits),
    .pattern_valid            (pattern_valid),
    .pattern_idle             (pattern_idle),
    .pattern_word             (pattern_word),
    .pattern_breakable        (pattern_breakable),
    .pattern_grant            (pattern_grant),
    .replay_parity_error      (parity_error),
    .replay_restart           (replay_restart),
    .replay_request_valid     (replay_request_valid),
    .replay_request_full      (replay_request_full),
    .replay_request_first     (replay_request_first),
    .replay_request_last      (replay_request_last),
    .stat_link_state          (stat_link_state),
    .stat_rx_aligned          (stat_rx_aligned),
    .stat_restriped           (stat_restriped),
    .stat_spare_lane          (stat_spare_lane),
    .stat_tx_restriped        (stat_tx_restriped),
    .stat_tx_spare_lane       (stat_tx_spare_lane),
    .stat_train_error         (stat_train_error),
    .cnt_nak_replay           (cnt_nak_replay),
    .cnt_timer_replay         (cnt_timer_replay),
    .cnt_crc_error            (cnt_crc_error),
    .cnt_unattributed         (cnt_unattributed),
    .cnt_link_down            (cnt_link_down),
    .cnt_lane_error           (cnt_lane_error),
    .evt_link_down            (evt_link_down),
    .evt_link_up              (evt_link_up),
    .evt_restripe             (evt_restripe),
    .evt_train_error          (evt_train_error),
    .evt_lane_threshold       (evt_lane_threshold)
  );

  // Registers on the configuration clock
  config_registers u_regs (
    .clk                      (cfg_clk),
    .rst_n                    (cfg_reset_n),
    .s_axil_awaddr            (s_axil_awaddr),
    .s_axil_awvalid           (s_axil_awvalid),
    .s_axil_awready           (s_axil_awready),
    .s_axil_wdata             (s_axil_wdata),
    .s_axil_wstrb             (s_axil_wstrb),
    .s_axil_wvalid            (s_axil_wvalid),
    .s_axil_wready            (s_axil_wready),
    .s_axil_bresp             (s_axil_bresp),
    .s_axil_bvalid            (s_axil_bvalid),
    .s_axil_bready            (s_axil_bready),
    .s_axil_araddr            (s_axil_araddr),
    .s_axil_arvalid           (s_axil_arvalid),
    .s_axil_arready           (s_axil_arready),
    .s_axil_rdata             (s_axil_rdata),
    .s_axil_rresp             (s_axil_rresp),
    .s_axil_rvalid            (s_axil_rvalid),
    .s_axil_rready            (s_axil_rready),
    .sb_irq                   (sb_irq),
    .sb_link_up               (sb_link_up),
    .cfg_link_enable          (cfg_link_enable),
    .cfg_replay_timeout       (cfg_replay_timeout),
    .cfg_retry_limit          (cfg_retry_limit),
    .cfg_lane_error_threshold (cfg_lane_error_threshold),
    .cfg_recovery_timeout     (cfg_recovery_timeout),
    .cfg_lane_error_clear     (cfg_lane_error_clear),
    .stat_link_state          (stat_link_state),
    .stat_rx_aligned          (stat_rx_aligned),
    .stat_restriped           (stat_restriped),
    .stat_spare_lane          (stat_spare_lane),
    .stat_tx_restriped        (stat_tx_restriped),
    .stat_tx_spare_lane       (stat_tx_spare_lane),
    .stat_train_error         (stat_train_error),
    .cnt_nak_replay           (cnt_nak_replay),
    .cnt_timer_replay         (cnt_timer_replay),
    .cnt_crc_error            (cnt_crc_error),
    .cnt_unattributed         (cnt_unattributed),
    .cnt_link_down            (cnt_link_down),
    .cnt_lane_error           (cnt_lane_error),
    .evt_link_down            (evt_link_down),
    .evt_link_up              (evt_link_up),
    .evt_restripe             (evt_restripe),
    .evt_train_error          (evt_train_error),
    .evt_lane_threshold       (evt_lane_threshold)
  );

endmodule
