// Elvan-D2D top-level testbench

`timescale 1ns/1ps

module elvan_d2d_tb;
  import d2d_tb_pkg::*;
  import d2d_tests_pkg::*;

  // Clocks and resets
  logic core_clk;
  logic cfg_clk;
  wire  rx_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic rx_rst_n;
  logic partner_reset;
  logic checks_on;

  bench_if bench ();
  bench_tests tests;

  assign bench.core_clk = core_clk;
  assign bench.cfg_clk = cfg_clk;
  assign bench.rx_clk = rx_clk;
  assign bench.sb_link_up = sb_link_up;
  assign bench.sb_irq = sb_irq;
  assign bench.s_axi_wvalid = s_axi_wvalid;
  assign bench.rx_lane = rx_lane;
  assign core_rst_n = bench.core_rst_n;
  assign cfg_rst_n = bench.cfg_rst_n;
  assign rx_rst_n = bench.rx_rst_n;
  assign partner_reset = bench.partner_reset;
  assign checks_on = checks_enabled;

  // Slave port
  logic [7:0]   s_axi_awid;
  logic [47:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awlock;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic [3:0]   s_axi_awqos;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_arid;
  logic [47:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arlock;
  logic [3:0]   s_axi_arcache;
  logic [2:0]   s_axi_arprot;
  logic [3:0]   s_axi_arqos;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // Master port
  logic [7:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  assign bench.m_axi_awvalid = m_axi_awvalid;
  assign bench.m_axi_wvalid = m_axi_wvalid;

  // Lanes, registers, sideband and scan
  logic [179:0] tx_lane;
  logic [179:0] rx_lane;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         sb_irq;
  logic         sb_link_up;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  // Delay the agents' outputs on their way to the DUT, as the input delays of the ports do.
  // Entries that sample the pins on a gated clock would otherwise race the agents' own edge.
  localparam real INPUT_DELAY_NS = 0.1;

  logic [7:0]   dut_s_axi_awid;
  logic [47:0]  dut_s_axi_awaddr;
  logic [7:0]   dut_s_axi_awlen;
  logic [2:0]   dut_s_axi_awsize;
  logic [1:0]   dut_s_axi_awburst;
  logic         dut_s_axi_awlock;
  logic [3:0]   dut_s_axi_awcache;
  logic [2:0]   dut_s_axi_awprot;
  logic [3:0]   dut_s_axi_awqos;
  logic         dut_s_axi_awvalid;
  logic [127:0] dut_s_axi_wdata;
  logic [15:0]  dut_s_axi_wstrb;
  logic         dut_s_axi_wlast;
  logic         dut_s_axi_wvalid;
  logic         dut_s_axi_bready;
  logic [7:0]   dut_s_axi_arid;
  logic [47:0]  dut_s_axi_araddr;
  logic [7:0]   dut_s_axi_arlen;
  logic [2:0]   dut_s_axi_arsize;
  logic [1:0]   dut_s_axi_arburst;
  logic         dut_s_axi_arlock;
  logic [3:0]   dut_s_axi_arcache;
  logic [2:0]   dut_s_axi_arprot;
  logic [3:0]   dut_s_axi_arqos;
  logic         dut_s_axi_arvalid;
  logic         dut_s_axi_rready;
  logic         dut_m_axi_awready;
  logic         dut_m_axi_wready;
  logic [7:0]   dut_m_axi_bid;
  logic [1:0]   dut_m_axi_bresp;
  logic         dut_m_axi_bvalid;
  logic         dut_m_axi_arready;
  logic [7:0]   dut_m_axi_rid;
  logic [127:0] dut_m_axi_rdata;
  logic [1:0]   dut_m_axi_rresp;
  logic         dut_m_axi_rlast;
  logic         dut_m_axi_rvalid;
  logic [11:0]  dut_s_axil_awaddr;
  logic         dut_s_axil_awvalid;
  logic [31:0]  dut_s_axil_wdata;
  logic [3:0]   dut_s_axil_wstrb;
  logic         dut_s_axil_wvalid;
  logic         dut_s_axil_bready;
  logic [11:0]  dut_s_axil_araddr;
  logic         dut_s_axil_arvalid;
  logic         dut_s_axil_rready;

  assign #INPUT_DELAY_NS {dut_s_axi_awid, dut_s_axi_awaddr, dut_s_axi_awlen, dut_s_axi_awsize, dut_s_axi_awburst,
                          dut_s_axi_awlock, dut_s_axi_awcache, dut_s_axi_awprot, dut_s_axi_awqos,
                          dut_s_axi_awvalid} =
    {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache, s_axi_awprot,
     s_axi_awqos, s_axi_awvalid};
  assign #INPUT_DELAY_NS {dut_s_axi_wdata, dut_s_axi_wstrb, dut_s_axi_wlast, dut_s_axi_wvalid, dut_s_axi_bready} =
    {s_axi_wdata, s_axi_wstrb, s_axi_wlast, s_axi_wvalid, s_axi_bready};
  assign #INPUT_DELAY_NS {dut_s_axi_arid, dut_s_axi_araddr, dut_s_axi_arlen, dut_s_axi_arsize, dut_s_axi_arburst,
                          dut_s_axi_arlock, dut_s_axi_arcache, dut_s_axi_arprot, dut_s_axi_arqos,
                          dut_s_axi_arvalid, dut_s_axi_rready} =
    {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache, s_axi_arprot,
     s_axi_arqos, s_axi_arvalid, s_axi_rready};
  assign #INPUT_DELAY_NS {dut_m_axi_awready, dut_m_axi_wready, dut_m_axi_bid, dut_m_axi_bresp, dut_m_axi_bvalid,
                          dut_m_axi_arready} =
    {m_axi_awready, m_axi_wready, m_axi_bid, m_axi_bresp, m_axi_bvalid, m_axi_arready};
  assign #INPUT_DELAY_NS {dut_m_axi_rid, dut_m_axi_rdata, dut_m_axi_rresp, dut_m_axi_rlast, dut_m_axi_rvalid} =
    {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid};
  assign #INPUT_DELAY_NS {dut_s_axil_awaddr, dut_s_axil_awvalid, dut_s_axil_wdata, dut_s_axil_wstrb,
                          dut_s_axil_wvalid, dut_s_axil_bready, dut_s_axil_araddr, dut_s_axil_arvalid,
                          dut_s_axil_rready} =
    {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready, s_axil_araddr,
     s_axil_arvalid, s_axil_rready};

  // Pass the depth only when the build sets it, because a netlist of the block has no parameter
`ifdef ELVAN_BENCH_DESKEW_DEPTH
  elvan_d2d #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) dut (
`else
  elvan_d2d dut (
`endif
    .*,
    .s_axi_awid     (dut_s_axi_awid),
    .s_axi_awaddr   (dut_s_axi_awaddr),
    .s_axi_awlen    (dut_s_axi_awlen),
    .s_axi_awsize   (dut_s_axi_awsize),
    .s_axi_awburst  (dut_s_axi_awburst),
    .s_axi_awlock   (dut_s_axi_awlock),
    .s_axi_awcache  (dut_s_axi_awcache),
    .s_axi_awprot   (dut_s_axi_awprot),
    .s_axi_awqos    (dut_s_axi_awqos),
    .s_axi_awvalid  (dut_s_axi_awvalid),
    .s_axi_wdata    (dut_s_axi_wdata),
    .s_axi_wstrb    (dut_s_axi_wstrb),
    .s_axi_wlast    (dut_s_axi_wlast),
    .s_axi_wvalid   (dut_s_axi_wvalid),
    .s_axi_bready   (dut_s_axi_bready),
    .s_axi_arid     (dut_s_axi_arid),
    .s_axi_araddr   (dut_s_axi_araddr),
    .s_axi_arlen    (dut_s_axi_arlen),
    .s_axi_arsize   (dut_s_axi_arsize),
    .s_axi_arburst  (dut_s_axi_arburst),
    .s_axi_arlock   (dut_s_axi_arlock),
    .s_axi_arcache  (dut_s_axi_arcache),
    .s_axi_arprot   (dut_s_axi_arprot),
    .s_axi_arqos    (dut_s_axi_arqos),
    .s_axi_arvalid  (dut_s_axi_arvalid),
    .s_axi_rready   (dut_s_axi_rready),
    .m_axi_awready  (dut_m_axi_awready),
    .m_axi_wready   (dut_m_axi_wready),
    .m_axi_bid      (dut_m_axi_bid),
    .m_axi_bresp    (dut_m_axi_bresp),
    .m_axi_bvalid   (dut_m_axi_bvalid),
    .m_axi_arready  (dut_m_axi_arready),
    .m_axi_rid      (dut_m_axi_rid),
    .m_axi_rdata    (dut_m_axi_rdata),
    .m_axi_rresp    (dut_m_axi_rresp),
    .m_axi_rlast    (dut_m_axi_rlast),
    .m_axi_rvalid   (dut_m_axi_rvalid),
    .s_axil_awaddr  (dut_s_axil_awaddr),
    .s_axil_awvalid (dut_s_axil_awvalid),
    .s_axil_wdata   (dut_s_axil_wdata),
    .s_axil_wstrb   (dut_s_axil_wstrb),
    .s_axil_wvalid  (dut_s_axil_wvalid),
    .s_axil_bready  (dut_s_axil_bready),
    .s_axil_araddr  (dut_s_axil_araddr),
    .s_axil_arvalid (dut_s_axil_arvalid),
    .s_axil_rready  (dut_s_axil_rready)
  );

  axi_master_agent u_master (.*);
  axi_slave_agent u_slave (.*);
  axil_master_agent u_lite (.*);

  d2d_partner u_partner (
    .core_clk      (core_clk),
    .partner_reset (partner_reset),
    .rx_clk        (rx_clk),
    .rx_lane       (rx_lane),
    .tx_lane       (tx_lane)
  );

  // Core and register clocks, generated together so that their rising edges coincide
  int  period_ps;
  real watchdog_ns = 0.0;

  initial begin
    real period_ns;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    core_period_ns = period_ns;
    // The cast rounds to the nearest picosecond. A further half would make 0.909 ns 910 ps and
    // run the lane clock, which keeps the exact period, 1,100 ppm fast.
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle_count++;

  // Stop on the first error, after a few cycles for context
  always @(posedge core_clk) begin
    if (finish_request) begin
      repeat (4) @(posedge core_clk);
      $display("BENCH FAIL %s: %0d error(s)", test_name, errors);
      $finish;
    end
  end

  // Watchdog, in simulated time so that slow netlist runs get the same bound
  always @(posedge core_clk) begin
    if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
      $display("BENCH FAIL %s: watchdog expired at %0.1f ns", test_name, $realtime);
      $finish;
    end
  end

  // Reset rules: no port accepts a transfer while the logic behind it is in reset
  int core_reset_edges;
  int cfg_reset_edges;

  always @(posedge core_clk) begin
    // The synchronous resets act on the first edge, so judge from the second
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (checks_on && core_reset_edges >= 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || m_axi_bready || m_axi_rready)
        bench_error($sformatf("ready high during the core reset (s_axi aw %0d w %0d ar %0d, m_axi b %0d r %0d)",
                              s_axi_awready, s_axi_wready, s_axi_arready, m_axi_bready, m_axi_rready));
      if (s_axi_bvalid || s_axi_rvalid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
        bench_error($sformatf("valid high during the core reset (s_axi b %0d r %0d, m_axi aw %0d w %0d ar %0d)",
                              s_axi_bvalid, s_axi_rvalid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid));
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (checks_on && cfg_reset_edges >= 2) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        bench_error("s_axil ready is high during the register reset");
      if (s_axil_bvalid || s_axil_rvalid)
        bench_error("s_axil valid is high during the register reset");
    end
  end

  // Link monitors
  bit link_prev;

  always @(posedge cfg_clk) begin
    if (checks_on && cfg_rst_n) begin
      if (expect_link_stable && link_prev && !sb_link_up)
        bench_error("sb_link_up fell while the link had to stay up");
      if (link_prev && !sb_link_up)
        link_drops++;
      if (expect_never_up && sb_link_up)
        bench_error("sb_link_up rose while the link had to stay down");
    end
    link_prev = sb_link_up;
  end

  always @(posedge core_clk) begin
    if (checks_on && expect_no_delivery && core_rst_n &&
        (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || s_axi_bvalid || s_axi_rvalid))
      bench_error("the DUT delivered a transfer although its receiver never aligned");
  end

  // Lane map changes seen at the partner
  always @(posedge core_clk) begin
    int tx_prev;
    int rx_prev;
    if (partner_reset) begin
      tx_prev = 8;
      rx_prev = 8;
    end else begin
      if (partner_tx_spare != tx_prev)
        partner_tx_spare_changes++;
      if (partner_rx_spare != rx_prev)
        partner_rx_spare_changes++;
      tx_prev = partner_tx_spare;
      rx_prev = partner_rx_spare;
    end
  end

  // Background traffic in both directions
  always @(posedge core_clk)
    if (background_on && (cycle_count % 8) == 0 && tests != null)
      tests.background_step(48'h0A00_0000_0000, 48'h0B00_0000_0000);

  // Run selection
  initial begin : main
    string test;
    bench.core_rst_n = 1'b0;
    bench.cfg_rst_n = 1'b0;
    bench.rx_rst_n = 1'b0;
    bench.partner_reset = 1'b1;
    core_reset_edges = 0;
    cfg_reset_edges = 0;
    link_prev = 0;
    tests = new(bench);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    test_name = test;
    case (test)
      "workload": watchdog_ns = 10000.0;
      "crc_errors": watchdog_ns = 25000.0;
      "lane_stuck_rx": watchdog_ns = 30000.0;
      "skew_offset": watchdog_ns = 75000.0;
      "rready_hold": watchdog_ns = 18000.0;
      "narrow_interleave": watchdog_ns = 5000.0;
      "resets": watchdog_ns = 45000.0;
      "link_failure": watchdog_ns = 12000.0;
      "recovery_timeout": watchdog_ns = 70000.0;
      "slow_credits": watchdog_ns = 15000.0;
      "skew_search_phases": watchdog_ns = 60000.0;
      "skew_search_edge": watchdog_ns = 170000.0;
      "skew_search_spread": watchdog_ns = 250000.0;
      default: watchdog_ns = 9000.0;
    endcase
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns))
      $display("[0.0 ns] %s: watchdog at %0.0f ns", test, watchdog_ns);
    if (bytes_crc({"123456789"}) != 16'h29B1)
      bench_error("the bench CRC does not give the check value 0x29B1");
    $display("[0.0 ns] %s: start", test);
    tests.run(test);
    repeat (10) @(posedge core_clk);
    $display("[%0.1f ns] %s: local master %0d writes and %0d reads done, far-end master %0d and %0d",
             $realtime, test, s_writes_done, s_reads_done, rm_writes_done, rm_reads_done);
    $display("[%0.1f ns] %s: partner took %0d flits, dropped %0d duplicates, saw %0d CRC errors and %0d recoveries",
             $realtime, test, partner_delivered, partner_dup_flits, partner_crc_errors, partner_recoveries);
    $display("[%0.1f ns] %s: DUT sent %0d pattern flits and %0d replayed flits, %0d restripe markers answered",
             $realtime, test, tx_pattern_flits, tx_replayed_flits, partner_markers_sent);
    $display("[%0.1f ns] %s: partner sent %0d SKIP flits inside its pattern streams and %0d PB refreshes",
             $realtime, test, partner_stream_skips, partner_pb_refreshes);
    if (errors != 0 || finish_request) begin
      $display("BENCH FAIL %s: %0d error(s)", test, errors);
    end else begin
      $display("[%0.1f ns] %s: done after %0d core cycles", $realtime, test, cycle_count);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
