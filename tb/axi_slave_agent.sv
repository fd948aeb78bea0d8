// AXI4 slave memory on the master port

`timescale 1ns/1ps

module axi_slave_agent (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         checks_on,
  input  logic [7:0]   m_axi_awid,
  input  logic [47:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awlock,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic [3:0]   m_axi_awqos,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [7:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [7:0]   m_axi_arid,
  input  logic [47:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arlock,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  input  logic [3:0]   m_axi_arqos,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [7:0]   m_axi_rid,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready
);
  import d2d_tb_pkg::*;

  localparam int READ_LATENCY = 5;

  typedef struct packed {
    bit [31:0] tag;
    axi_addr_t a;
    bit [7:0]  beat;
    bit [31:0] due;
  } job_t;

  typedef struct packed {
    bit [31:0] tag;
    bit [7:0]  id;
    bit [1:0]  resp;
    bit [31:0] due;
    bit        cleanup;
  } b_job_t;

  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  strb;
    bit         last;
    bit         cleanup;
  } beat_t;

  bit [31:0]   cycle;
  addr_entry_t aw_q[$];
  beat_t       w_q[$];
  int          w_beat;
  bit          w_cleanup;
  b_job_t      b_q[$];
  job_t        r_jobs[$];
  int          r_current;
  bit          r_turn;
  bit          b_cleanup_now;
  bit [31:0]   b_tag_now;
  bit [31:0]   r_tag_now;
  int          aw_taken;
  int          wlast_taken;
  bit          w_first_beat;
  bit          b_shown;

  // Previous sample of the DUT's request channels, for the stability rules
  bit          aw_wait;
  bit [80:0]   aw_held;
  bit          w_wait;
  bit [144:0]  w_held;
  bit          ar_wait;
  bit [80:0]   ar_held;

  function automatic bit ready_now();
    if (m_ready_mode == 2)
      return 0;
    return m_ready_mode == 0 || ($urandom() % 3) != 0;
  endfunction

  function automatic void write_step();
    while (aw_q.size() > 0 && w_q.size() > 0) begin
      automatic addr_entry_t aw = aw_q[0];
      automatic beat_t beat = w_q.pop_front();
      if (beat.cleanup)
        w_cleanup = 1;
      mem_write(beat_address(aw.a, w_beat), beat.data, beat.strb, 0);
      if (beat.last != (w_beat == int'(aw.a.len)))
        bench_error($sformatf("m_axi: WLAST %0d at beat %0d of a %0d-beat write of ID %0d", beat.last, w_beat,
                              aw.a.len + 1, aw.a.id));
      if (beat.last || w_beat == int'(aw.a.len)) begin
        b_job_t b;
        b.tag = aw.tag;
        b.id = aw.a.id;
        b.resp = region_resp(aw.a.addr, 0);
        b.due = cycle + m_b_latency;
        b.cleanup = w_cleanup;
        b_q.push_back(b);
        void'(aw_q.pop_front());
        w_beat = 0;
        w_cleanup = 0;
      end else
        w_beat++;
    end
  endfunction

  function automatic int next_read();
    if (r_jobs.size() == 0 || r_jobs[0].due > cycle || m_hold_reads)
      return -1;
    if (m_interleave && r_jobs.size() > 1 && r_jobs[1].a.id != r_jobs[0].a.id && r_jobs[1].due <= cycle) begin
      r_turn = !r_turn;
      return r_turn ? 1 : 0;
    end
    return 0;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_bvalid  <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      aw_q.delete();
      w_q.delete();
      b_q.delete();
      r_jobs.delete();
      w_beat = 0;
      w_cleanup = 0;
      aw_taken = 0;
      wlast_taken = 0;
      w_first_beat = 1;
      aw_wait = 0;
      w_wait = 0;
      ar_wait = 0;
      b_shown = 0;
    end else begin
      cycle++;

      // Request channel stability
      if (checks_on) begin
        if (aw_wait && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
            m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos} != aw_held))
          bench_error("m_axi: AW changed or dropped before AWREADY");
        if (w_wait && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} != w_held))
          bench_error("m_axi: W changed or dropped before WREADY");
        if (ar_wait && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
            m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos} != ar_held))
          bench_error("m_axi: AR changed or dropped before ARREADY");
      end
      aw_wait = m_axi_awvalid && !m_axi_awready;
      aw_held = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache,
                 m_axi_awprot, m_axi_awqos};
      w_wait = m_axi_wvalid && !m_axi_wready;
      w_held = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      ar_wait = m_axi_arvalid && !m_axi_arready;
      ar_held = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
                 m_axi_arprot, m_axi_arqos};

      // The master port presents a burst's data only after its address, with at most four bursts open
      if (checks_on && m_axi_wvalid && w_first_beat && aw_taken + int'(m_axi_awvalid) <= wlast_taken)
        bench_error("m_axi: write data presented ahead of its address");
      if (checks_on && aw_taken - wlast_taken > 4)
        bench_error($sformatf("m_axi: %0d write bursts open, the port presents no address beyond four",
                              aw_taken - wlast_taken));

      // Write address
      if (m_axi_awvalid && m_axi_awready) begin
        automatic axi_addr_t got = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                          m_axi_awcache, m_axi_awprot, m_axi_awqos};
        addr_entry_t e;
        aw_taken++;
        e.a = got;
        e.tag = 0;
        if (m_aw_expect.size() == 0)
          bench_error($sformatf("m_axi: AW %h that the far end never sent", got));
        else begin
          automatic addr_entry_t want = m_aw_expect.pop_front();
          if (want.a != got)
            bench_error($sformatf("m_axi: AW %h, expected %h", got, want.a));
          e.tag = want.tag;
        end
        aw_q.push_back(e);
      end

      // Write data
      if (m_axi_wvalid && m_axi_wready) begin
        beat_t beat;
        beat.data = m_axi_wdata;
        beat.strb = m_axi_wstrb;
        beat.last = m_axi_wlast;
        beat.cleanup = 0;
        if (m_w_expect.size() > 0) begin
          automatic wbeat_entry_t want = m_w_expect.pop_front();
          if (want.data != m_axi_wdata || want.strb != m_axi_wstrb || want.last != m_axi_wlast)
            bench_error($sformatf("m_axi: W data %h strb %h last %0d, expected %h strb %h last %0d", m_axi_wdata,
                                  m_axi_wstrb, m_axi_wlast, want.data, want.strb, want.last));
        end else if (m_cleanup_ok) begin
          if (m_axi_wstrb != 0 || m_axi_wdata != 0)
            bench_error($sformatf("m_axi: cleanup beat with strobes %h and data %h", m_axi_wstrb, m_axi_wdata));
          beat.cleanup = 1;
          m_cleanup_beats++;
        end else
          bench_error($sformatf("m_axi: W beat %h that the far end never sent", m_axi_wdata));
        w_q.push_back(beat);
        w_first_beat = m_axi_wlast;
        if (m_axi_wlast)
          wlast_taken++;
      end
      write_step();

      // Read address
      if (m_axi_arvalid && m_axi_arready) begin
        automatic axi_addr_t got = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                          m_axi_arcache, m_axi_arprot, m_axi_arqos};
        job_t job;
        job.a = got;
        job.tag = 0;
        job.beat = 0;
        job.due = cycle + READ_LATENCY;
        if (m_ar_expect.size() == 0)
          bench_error($sformatf("m_axi: AR %h that the far end never sent", got));
        else begin
          automatic addr_entry_t want = m_ar_expect.pop_front();
          if (want.a != got)
            bench_error($sformatf("m_axi: AR %h, expected %h", got, want.a));
          job.tag = want.tag;
        end
        r_jobs.push_back(job);
        m_reads_seen++;
      end

      // Write response
      if (m_axi_bvalid && m_axi_bready) begin
        if (!b_cleanup_now) begin
          bresp_entry_t sent;
          sent.tag = b_tag_now;
          sent.resp = m_axi_bresp;
          m_b_sent[m_axi_bid].push_back(sent);
        end
        m_axi_bvalid <= 1'b0;
        b_shown = 0;
      end
      if ((!m_axi_bvalid || m_axi_bready) && b_q.size() > 0 && b_q[0].due <= cycle && !m_hold_writes) begin
        automatic b_job_t b = b_q.pop_front();
        m_axi_bid <= b.id;
        m_axi_bresp <= b.resp;
        m_axi_bvalid <= 1'b1;
        b_shown = 1;
        b_cleanup_now = b.cleanup;
        b_tag_now = b.tag;
      end

      // Read data
      if (m_axi_rvalid && m_axi_rready) begin
        rbeat_entry_t sent;
        sent.tag = r_tag_now;
        sent.data = m_axi_rdata;
        sent.resp = m_axi_rresp;
        sent.last = m_axi_rlast;
        m_r_sent[m_axi_rid].push_back(sent);
        if (m_axi_rlast)
          m_reads_answered++;
        m_axi_rvalid <= 1'b0;
      end
      if (!m_axi_rvalid || m_axi_rready) begin
        automatic int k = next_read();
        if (k >= 0) begin
          automatic job_t job = r_jobs[k];
          automatic bit last = job.beat == job.a.len;
          m_axi_rid <= job.a.id;
          m_axi_rdata <= mem_read(beat_address(job.a, job.beat), 0);
          m_axi_rresp <= region_resp(job.a.addr, job.beat);
          m_axi_rlast <= last;
          m_axi_rvalid <= 1'b1;
          r_tag_now = job.tag;
          job.beat++;
          if (last)
            r_jobs.delete(k);
          else
            r_jobs[k] = job;
        end
      end

      m_pending_responses = b_q.size() + r_jobs.size() + int'(m_axi_bvalid) + int'(m_axi_rvalid) + aw_q.size();

      m_axi_awready <= ready_now();
      m_axi_arready <= ready_now();

      // A slave may take the next burst's data only once its last write response has been accepted
      if (m_w_stop || (m_w_after_b && w_first_beat && b_q.size() + int'(b_shown) > 0))
        m_axi_wready <= 1'b0;
      else
        m_axi_wready <= ready_now();
    end
  end

  initial begin
    cycle = 0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = '0;
    w_beat = 0;
    w_cleanup = 0;
    aw_taken = 0;
    wlast_taken = 0;
    w_first_beat = 1;
    r_turn = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    b_cleanup_now = 0;
    b_shown = 0;
    b_tag_now = 0;
    r_tag_now = 0;
  end

endmodule
