// Elvan-D2D test sequences

// Wait for a condition on core clock edges, with a bound
`define WAIT_UNTIL(condition, limit, what) \
  begin \
    int waited_ = 0; \
    while (!(condition) && waited_ <= (limit)) begin \
      @(posedge vif.core_clk); \
      waited_++; \
    end \
    if (!(condition)) \
      bench_error($sformatf("%s did not happen within %0d cycles", what, limit)); \
  end

package d2d_tests_pkg;
  import d2d_tb_pkg::*;
  import d2d_partner_pkg::*;

  class bench_tests;
    virtual bench_if vif;
    // Tallies of the training cases. They are members with initial values, because Verilator
    // gave zero after the loop for the same counters set at the head of the task.
    int race_rounds = 0;
    int longest_pulse = 0;
    int search_rounds = 0;
    int search_failures = 0;
    int search_up_longest = 0;
    int search_train_errors = 0;
    real edge_least_ps = 1.0e6;
    real edge_most_ps = -1.0e6;
    int early_partner_flits = 0;

    function new(virtual bench_if bench);
      vif = bench;
    endfunction

    // Helpers
    task cycles(int n);
      repeat (n) @(posedge vif.core_clk);
    endtask

    task note(string message);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
    endtask

    function void check(bit condition, string message);
      if (!condition)
        bench_error(message);
    endfunction

    task reg_access(lite_cmd_t command, output lite_result_t result);
      int waited = 0;
      lite_cmd_q.push_back(command);
      while (lite_result_q.size() == 0) begin
        @(posedge vif.cfg_clk);
        waited++;
        if (waited > 400) begin
          bench_error($sformatf("register access to 0x%03h got no response", command.addr));
          result = '0;
          return;
        end
      end
      result = lite_result_q.pop_front();
      if (command.write && result.bresp != RESP_OKAY)
        bench_error($sformatf("register write to 0x%03h answered %0d", command.addr, result.bresp));
      if ((!command.write || command.with_read) && result.rresp != RESP_OKAY)
        bench_error($sformatf("register read of 0x%03h answered %0d", command.addr, result.rresp));
    endtask

    task reg_write(bit [11:0] addr, bit [31:0] data, int aw_lag = 0, int w_lag = 0, bit [3:0] strb = 4'hF);
      lite_cmd_t    command = '0;
      lite_result_t result;
      command.write = 1;
      command.addr = addr;
      command.data = data;
      command.strb = strb;
      command.aw_lag = 8'(aw_lag);
      command.w_lag = 8'(w_lag);
      reg_access(command, result);
    endtask

    task reg_read(bit [11:0] addr, output bit [31:0] data);
      lite_cmd_t    command = '0;
      lite_result_t result;
      command.addr = addr;
      reg_access(command, result);
      data = result.rdata;
    endtask

    task reg_expect(bit [11:0] addr, bit [31:0] mask, bit [31:0] want, string name);
      bit [31:0] got;
      reg_read(addr, got);
      if ((got & mask) != (want & mask))
        bench_error($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, got,
                              want, mask));
    endtask

    task reg_value(bit [11:0] addr, output int value);
      bit [31:0] got;
      reg_read(addr, got);
      value = int'(got);
    endtask

    // Traffic generators
    function axi_addr_t make_addr(bit [7:0] id, bit [47:0] addr, int beats, bit [2:0] size);
      axi_addr_t a;
      a.id = id;
      a.addr = addr;
      a.len = 8'(beats - 1);
      a.size = size;
      // Mostly INCR, with some FIXED and WRAP bursts and exclusive accesses to carry every field value
      a.burst = 2'd1;
      if ($urandom() % 8 == 0)
        a.burst = 2'd0;
      else if ($urandom() % 8 == 0 && (beats == 2 || beats == 4 || beats == 8 || beats == 16))
        a.burst = 2'd2;
      a.lock = ($urandom() % 8) == 0;
      a.cache = 4'($urandom());
      a.prot = 3'($urandom());
      a.qos = 4'($urandom());
      return a;
    endfunction

    // Strobe modes: 0 every strobe, 1 the bytes of the size, 2 random bytes of the size, 3 first half full
    function bit [15:0] beat_strobes(axi_addr_t a, int beat, int mode);
      bit [15:0] strb;
      case (mode)
        0: strb = 16'hFFFF;
        1: strb = size_strobes(a, beat);
        2: begin
          strb = size_strobes(a, beat) & 16'($urandom());
          if (strb == 0)
            strb = size_strobes(a, beat);
        end
        default: strb = (beat < 8) ? 16'hFFFF : 16'($urandom()) | 16'h0001;
      endcase
      return strb;
    endfunction

    function void expect_memory(bit remote, axi_addr_t a, int beat, bit [127:0] data, bit [15:0] strb);
      bit [47:0]  line = line_of(beat_address(a, beat));
      bit [127:0] value;
      value = default_line(line, remote);
      if (remote && remote_expected.exists(line))
        value = remote_expected[line];
      if (!remote && local_expected.exists(line))
        value = local_expected[line];
      for (int b = 0; b < 16; b++)
        if (strb[b])
          value[8*b +: 8] = data[8*b +: 8];
      if (remote)
        remote_expected[line] = value;
      else
        local_expected[line] = value;
    endfunction

    function void local_write(bit [7:0] id, bit [47:0] addr, int beats, bit [2:0] size, int mode);
      addr_entry_t e;
      e.tag = new_tag();
      e.a = make_addr(id, addr, beats, size);
      s_cmd_aw.push_back(e);
      for (int i = 0; i < beats; i++) begin
        wbeat_entry_t w;
        w.tag = e.tag;
        w.data = random_data();
        w.strb = beat_strobes(e.a, i, mode);
        w.last = i == beats - 1;
        s_cmd_w.push_back(w);
        expect_memory(1, e.a, i, w.data, w.strb);
      end
    endfunction

    function void local_read(bit [7:0] id, bit [47:0] addr, int beats, bit [2:0] size);
      addr_entry_t e;
      e.tag = new_tag();
      e.a = make_addr(id, addr, beats, size);
      s_cmd_ar.push_back(e);
    endfunction

    function void remote_write(bit [7:0] id, bit [47:0] addr, int beats, bit [2:0] size, int mode,
                               int send_beats = -1);
      addr_entry_t e;
      e.tag = new_tag();
      e.a = make_addr(id, addr, beats, size);
      rm_aw_q.push_back(e);
      for (int i = 0; i < beats && (send_beats < 0 || i < send_beats); i++) begin
        wbeat_entry_t w;
        w.tag = e.tag;
        w.data = random_data();
        w.strb = beat_strobes(e.a, i, mode);
        w.last = i == beats - 1;
        rm_w_q.push_back(w);
        expect_memory(0, e.a, i, w.data, w.strb);
      end
    endfunction

    function void remote_read(bit [7:0] id, bit [47:0] addr, int beats, bit [2:0] size);
      addr_entry_t e;
      e.tag = new_tag();
      e.a = make_addr(id, addr, beats, size);
      rm_ar_q.push_back(e);
    endfunction

    function bit local_idle();
      return s_outstanding == 0 && s_cmd_aw.size() == 0 && s_cmd_w.size() == 0 && s_cmd_ar.size() == 0;
    endfunction

    function bit remote_idle();
      return rm_aw_q.size() == 0 && rm_w_q.size() == 0 && rm_ar_q.size() == 0 && rm_outstanding == 0;
    endfunction

    task wait_idle(int limit, string what);
      int waited = 0;
      while (!(local_idle() && remote_idle())) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("%s: traffic did not drain within %0d cycles (local %0d outstanding, remote %0d, %0d/%0d/%0d queued)",
                                what, limit, s_outstanding, rm_outstanding, rm_aw_q.size(), rm_w_q.size(),
                                rm_ar_q.size()));
          return;
        end
      end
    endtask

    task wait_link_up(int limit, string what);
      int waited = 0;
      while (!(partner_up && vif.sb_link_up)) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("%s: link not up within %0d cycles (partner %0d, sb_link_up %0d)", what, limit,
                                partner_up, vif.sb_link_up));
          return;
        end
      end
    endtask

    task check_memories();
      int lines = 0;
      foreach (remote_expected[line]) begin
        bit [127:0] got = mem_read(line, 1);
        if (got != remote_expected[line])
          bench_error($sformatf("partner memory line %h holds %h, expected %h", line, got, remote_expected[line]));
        lines++;
      end
      foreach (local_expected[line]) begin
        bit [127:0] got = mem_read(line, 0);
        if (got != local_expected[line])
          bench_error($sformatf("local memory line %h holds %h, expected %h", line, got, local_expected[line]));
        lines++;
      end
      note($sformatf("%0d memory lines match on both dies", lines));
    endtask

    task inject_towards_dut(bit [3:0] type_code, int lane, bit [19:0] bits, int limit = 3000);
      inject_t request;
      int waited = 0;
      request.type_code = type_code;
      request.flip = '0;
      request.flip[20*lane +: 20] = bits;
      inject_rx_q.push_back(request);
      while (inject_rx_q.size() > 0) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("no flit of type %0d to corrupt towards the DUT", type_code));
          inject_rx_q.delete();
          return;
        end
      end
    endtask

    task inject_from_dut(bit [3:0] type_code, int lane, bit [19:0] bits, int limit = 3000);
      inject_t request;
      int waited = 0;
      request.type_code = type_code;
      request.flip = '0;
      request.flip[20*lane +: 20] = bits;
      inject_tx_q.push_back(request);
      while (inject_tx_q.size() > 0) begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("no DUT flit of type %0d to corrupt (local %0d open, %0d writes and %0d reads queued, remote %0d open)",
                                type_code, s_outstanding, s_cmd_aw.size(), s_cmd_ar.size(), rm_outstanding));
          inject_tx_q.delete();
          return;
        end
      end
    endtask

    // Reset edges fall between clock edges
    task power_on_reset();
      vif.core_rst_n = 1'b0;
      vif.cfg_rst_n = 1'b0;
      vif.rx_rst_n = 1'b0;
      vif.partner_reset = 1'b1;
      cycles(12);
      #(core_period_ns / 4.0);
      vif.cfg_rst_n = 1'b1;
      vif.core_rst_n = 1'b1;
      vif.rx_rst_n = 1'b1;
      vif.partner_reset = 1'b0;
      checks_enabled = 1;
    endtask

    task bring_up();
      power_on_reset();
      wait_link_up(3000, "bring-up");
      note($sformatf("link up at cycle %0d", cycle_count));
    endtask

    // Check the link state and both lane maps (spare 8 for a map that was never restriped)
    task status_expect(int state, int rx_spare, int tx_spare, string when);
      bit [31:0] status;
      reg_read(REG_STATUS, status);
      if (int'(status[1:0]) != state)
        bench_error($sformatf("%s: STATUS link state %0d, expected %0d", when, status[1:0], state));
      if (status[3] != (rx_spare != 8))
        bench_error($sformatf("%s: STATUS receive map restriped %0d, expected %0d", when, status[3], rx_spare != 8));
      if (int'(status[7:4]) != rx_spare)
        bench_error($sformatf("%s: STATUS receive spare lane %0d, expected %0d", when, status[7:4], rx_spare));
      if (status[9] != (tx_spare != 8))
        bench_error($sformatf("%s: STATUS transmit map restriped %0d, expected %0d", when, status[9], tx_spare != 8));
      if (int'(status[15:12]) != tx_spare)
        bench_error($sformatf("%s: STATUS transmit spare lane %0d, expected %0d", when, status[15:12], tx_spare));
    endtask

    task counters_expect(int nak, int timer, int crc, int unattributed, int downs, string when);
      int value;
      reg_value(REG_NAK_REPLAYS, value);
      if (nak >= 0 && value != nak)
        bench_error($sformatf("%s: NAK_REPLAY_COUNT %0d, expected %0d", when, value, nak));
      reg_value(REG_TIMER_REPLAYS, value);
      if (timer >= 0 && value != timer)
        bench_error($sformatf("%s: TIMER_REPLAY_COUNT %0d, expected %0d", when, value, timer));
      reg_value(REG_CRC_ERRORS, value);
      if (crc >= 0 && value != crc)
        bench_error($sformatf("%s: CRC_ERROR_COUNT %0d, expected %0d", when, value, crc));
      reg_value(REG_UNATTRIBUTED, value);
      if (unattributed >= 0 && value != unattributed)
        bench_error($sformatf("%s: UNATTRIBUTED_ERROR_COUNT %0d, expected %0d", when, value, unattributed));
      reg_value(REG_LINK_DOWNS, value);
      if (downs >= 0 && value != downs)
        bench_error($sformatf("%s: LINK_DOWN_COUNT %0d, expected %0d", when, value, downs));
    endtask

    task print_nak_figure();
      if (nak_recovery_count > 0) begin
        $display("FIGURE nak_recovery_cycles %0d", nak_recovery_max);
        check(nak_recovery_max <= 16, $sformatf("NAK recovery took %0d cycles, the limit is 16", nak_recovery_max));
      end
    endtask

    task print_restart_figure();
      check(restart_turnaround_count > 0, "no restart of the partner was timed at the DUT's pins");
      if (restart_turnaround_count > 0) begin
        $display("FIGURE restart_turnaround_cycles %0d", restart_turnaround_max);
        note($sformatf("%0d restarts timed, the longest turnaround %0d cycles", restart_turnaround_count,
                       restart_turnaround_max));
      end
    endtask

    // Background traffic in both directions, a few transactions at a time
    function void background_step(bit [47:0] local_base, bit [47:0] remote_base);
      int k = background_round;
      background_round++;
      if (s_cmd_aw.size() < 2 && s_outstanding < 24) begin
        local_write(8'(k % 6), local_base + 48'(k % 64) * 48'h100, 4 + k % 13, 3'd4, (k % 5 == 4) ? 2 : 0);
        local_read(8'(16 + k % 5), local_base + 48'h10_0000 + 48'(k % 32) * 48'h100, 1 + k % 16, 3'd4);
      end
      if (rm_aw_q.size() < 2 && rm_outstanding < 16) begin
        remote_write(8'(32 + k % 4), remote_base + 48'(k % 64) * 48'h100, 2 + k % 15, 3'd4, (k % 7 == 6) ? 2 : 0);
        remote_read(8'(48 + k % 3), remote_base + 48'h10_0000 + 48'(k % 32) * 48'h100, 1 + (k * 7) % 16, 3'd4);
      end
    endfunction

    // Workload: sustained traffic both ways, the write burst span and the credit loop
    task test_workload();
      real window_cycles;
      real two_way;
      real burst;
      int  credit_loop;
      bring_up();

      note("queueing 96 back-to-back 16-beat writes and 64 reads from the local master");
      for (int i = 0; i < 96; i++) begin
        local_write(8'(i % 8), 48'h0001_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
        if (i % 3 == 2)
          local_read(8'(8 + i % 4), 48'h0002_0000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      end
      for (int i = 0; i < 32; i++)
        local_read(8'(12 + i % 4), 48'h0002_1000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      note("queueing 64 writes and 64 reads from the far-end master");
      for (int i = 0; i < 64; i++) begin
        remote_write(8'(64 + i % 8), 48'h0003_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, (i % 8 == 7) ? 3 : 0);
        remote_read(8'(80 + i % 4), 48'h0004_0000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      end

      cycles(300);
      beat_window_tx = 0;
      beat_window_rx = 0;
      beat_window_start = $realtime;
      beat_window_open = 1;
      note("measuring the two-way rate");
      cycles(1800);
      beat_window_open = 0;
      beat_window_end = $realtime;

      wait_idle(20000, "workload");
      note($sformatf("traffic drained at cycle %0d", cycle_count));

      // Read back part of what was written, end to end
      for (int i = 0; i < 96; i += 12)
        local_read(8'(20), 48'h0001_0000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      for (int i = 0; i < 64; i += 16)
        remote_read(8'(21), 48'h0003_0000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      wait_idle(4000, "read-back");
      check_memories();

      window_cycles = (beat_window_end - beat_window_start) / core_period_ns;
      two_way = (beat_window_tx + beat_window_rx) / window_cycles;
      burst = span_count > 0 ? span_sum / span_count : 99.0;
      // The loop adds a copy's transmit pipeline (3) and receive pipeline to its credit counter (8)
      // to the DUT's own turnaround, which is measured pin to pin.
      credit_loop = credit_turnaround_max + 11;
      note($sformatf("%0d spans measured, longest %0d cycles", span_count, span_max));
      note($sformatf("window: %0d beats out, %0d beats in over %0.0f cycles", beat_window_tx, beat_window_rx,
                     window_cycles));
      note($sformatf("W credit turnaround in the DUT: %0d cycles over %0d beats", credit_turnaround_max,
                     credit_turnaround_count));
      $display("FIGURE write_burst_cycles %0.2f", burst);
      $display("FIGURE two_way_beats_per_cycle %0.3f", two_way);
      $display("FIGURE credit_loop_cycles %0d", credit_loop);
      check(span_count >= 64, $sformatf("only %0d full 16-beat write spans measured", span_count));
      check(burst <= 17.0, $sformatf("mean write burst span %0.2f cycles, the limit is 17", burst));
      check(credit_turnaround_count > 0, "no W credit came back from the DUT");
      check(credit_loop <= 43, $sformatf("W credit loop %0d cycles, a copy returns credits within 43", credit_loop));
      counters_expect(0, 0, 0, 0, 0, "after the workload");
      check(partner_crc_errors == 0 && partner_naks_sent == 0, "the partner saw CRC errors in the workload");
      check(partner_nak_replays == 0, $sformatf("the DUT sent %0d NAKs without a lost flit", partner_nak_replays));
    endtask

    // CRC errors in both directions on data and control flits
    task test_crc_errors();
      int   lane_errors[9];
      int   lane_hits_cleared[9];
      int   value;
      bit [31:0] status;
      bring_up();
      partner_replay_timeout = 300;
      s_valid_gaps = 20;
      s_bready_mode = 1;
      s_rready_mode = 1;
      m_ready_mode = 1;
      background_on = 1;
      cycles(300);

      note("corrupting data flits towards the DUT");
      inject_towards_dut(TYPE_W, 2, 20'h00010);
      cycles(150);
      inject_towards_dut(TYPE_R0, 5, 20'h80001);
      cycles(150);
      inject_towards_dut(TYPE_AW, 7, 20'h00400);
      cycles(150);
      inject_towards_dut(TYPE_B, 0, 20'h00003);
      cycles(150);
      inject_towards_dut(TYPE_W_LAST, 1, 20'h40000);
      cycles(150);
      inject_towards_dut(TYPE_AR, 3, 20'h01000);
      cycles(150);
      inject_towards_dut(TYPE_R_HDR, 6, 20'h00100);
      cycles(150);

      note("corrupting control flits towards the DUT");
      inject_towards_dut(TYPE_CTRL, 4, 20'h00020);
      cycles(150);
      // IDLE flits appear only once the partner has nothing to send
      background_on = 0;
      wait_idle(6000, "traffic before the IDLE corruption");
      inject_towards_dut(TYPE_IDLE, 0, 20'h00001);
      background_on = 1;
      cycles(150);

      note("corrupting data flits from the DUT");
      inject_from_dut(TYPE_W, 3, 20'h00008);
      cycles(150);
      inject_from_dut(TYPE_AW, 7, 20'h02000);
      cycles(150);
      inject_from_dut(TYPE_R_HDR, 0, 20'h00011);
      cycles(150);
      inject_from_dut(TYPE_AR, 5, 20'h10000);
      cycles(150);
      inject_from_dut(TYPE_W_LAST, 4, 20'h00200);
      cycles(150);

      // Pause the traffic, whose AW, AR, R_HDR and B flits carry every update otherwise
      note("corrupting control flits from the DUT");
      background_on = 0;
      inject_from_dut(TYPE_CTRL, 1, 20'h00004);
      cycles(150);
      inject_from_dut(TYPE_CTRL, 6, 20'h00800);
      background_on = 1;
      cycles(150);

      note("sending a reserved flit type with a good CRC");
      send_reserved_flit = 1;
      cycles(200);

      background_on = 0;
      note($sformatf("%0d data and %0d control flits corrupted towards the DUT, %0d and %0d from it", injected_rx_seq,
                     injected_rx_unseq, injected_tx_seq, injected_tx_unseq));
      wait_idle(8000, "crc_errors");
      cycles(50);

      // A corrupted flit whose replay arrived before any later flit showed no gap, so it is
      // unattributed and was replayed by the partner's timer
      note($sformatf("%0d corrupted flits showed no gap before their replay, NAKs sent within %0d cycles",
                     injected_rx_unmatched, nak_send_max));
      counters_expect(injected_tx_seq, 0, injected_rx_seq + injected_rx_unseq,
                      injected_rx_unseq + injected_rx_unmatched, 0, "after CRC errors");
      check(partner_nak_replays == injected_rx_seq - injected_rx_unmatched,
            $sformatf("the partner replayed %0d NAK ranges for %0d corrupted flits", partner_nak_replays,
                      injected_rx_seq - injected_rx_unmatched));
      check(nak_send_count == injected_rx_seq - injected_rx_unmatched,
            $sformatf("the DUT sent NAKs for %0d of %0d gaps", nak_send_count, injected_rx_seq - injected_rx_unmatched));

      // A pending NAK forces a CTRL flit after 16 owed cycles, outside a locked burst of 16 beats
      // and the 16 cycles for which its AW arms the lock. With up to 10 receive stages, one
      // bookkeeping cycle, one SKIP and 3 transmit stages, the NAK leaves within 64 cycles of
      // the flit that shows the gap.
      check(nak_send_max <= 64, $sformatf("a NAK left %0d cycles after its gap showed, the bound is 64", nak_send_max));
      for (int p = 0; p < 9; p++) begin
        reg_value(REG_LANE_ERRORS + 12'(4 * p), value);
        lane_errors[p] = value;
        if (value != injected_rx_lane_hits[p])
          bench_error($sformatf("LANE_ERROR_COUNT[%0d] is %0d, expected %0d", p, value, injected_rx_lane_hits[p]));
      end
      note("clearing the lane error counters by writes");
      lane_hits_cleared = injected_rx_lane_hits;
      for (int p = 0; p < 9; p++)
        if (lane_errors[p] != 0) begin
          reg_write(REG_LANE_ERRORS + 12'(4 * p), 32'h0, 0, 0, 4'(p % 2 == 0 ? 4'hF : 4'h0));
          cycles(4);
          reg_expect(REG_LANE_ERRORS + 12'(4 * p), 32'hFFFF, 0, "LANE_ERROR_COUNT after a write");
        end
      // A replay behind a pattern flit is not held to the NAK recovery bound
      check(nak_recovery_count + nak_recovery_excused >= injected_tx_seq,
            $sformatf("%0d NAK recoveries measured and %0d behind pattern flits for %0d corrupted DUT flits",
                      nak_recovery_count, nak_recovery_excused, injected_tx_seq));

      // A slowly failing lane reaches the threshold and is restriped
      note("driving lane 4 over a threshold of 3 attributed errors");
      reg_write(REG_IRQ_STATUS, 32'h1F);
      reg_write(REG_LANE_THRESHOLD, 3);
      background_on = 1;
      for (int i = 0; i < 3; i++) begin
        inject_towards_dut(i == 1 ? TYPE_R0 : TYPE_W, 4, 20'h00040 << i);
        cycles(200);
      end
      `WAIT_UNTIL(partner_tx_spare_changes >= 1, 3000, "restripe after the lane error threshold")
      cycles(300);
      background_on = 0;
      wait_idle(8000, "threshold restripe");
      status_expect(2, 4, 8, "after the threshold restripe");
      reg_expect(REG_IRQ_STATUS, 32'h16, 32'h14, "IRQ_STATUS after the threshold restripe");

      // Physical lane 8 carries data now, so every lane counter has held a count
      note("corrupting a flit on lane 8, active since the restripe");
      background_on = 1;
      inject_towards_dut(TYPE_W, 8, 20'h00020);
      cycles(200);
      background_on = 0;
      wait_idle(8000, "lane 8 error");
      for (int p = 0; p < 9; p++) begin
        int expected = injected_rx_lane_hits[p] - lane_hits_cleared[p];
        reg_value(REG_LANE_ERRORS + 12'(4 * p), value);
        if (value != expected)
          bench_error($sformatf("LANE_ERROR_COUNT[%0d] is %0d after the restripe, expected %0d", p, value, expected));
      end
      check(partner_link_downs == 0 && link_drops == 0, "the link went down during CRC errors");
      check_memories();
      check(partner_stale_replays > 0, "no replayed flit carried credit counts older than a PB sent after it");

      naks_during_replays();
      send_flits_twice();
      lose_last_ctrl();
      lose_credit_ctrl();
      lose_partner_credit_ctrl();
      check(partner_link_downs == 0 && link_drops == 0, "the link went down after a lost CTRL flit");
      nak_merges();
      failures_during_ack_walk();
      skip_under_replays();
      stale_piggyback();
      inverted_code_plain_tail();
      two_gaps_one_nak();
      failure_runs_in_bursts();
      print_nak_figure();
    endtask

    // Runs of consecutive failed slots towards the DUT that start inside a write burst. The run
    // drops the held failure while a failure in recovery is checked, and both must be counted, so
    // that the unattributed count is the CRC error count less the errors charged to lanes.
    task failure_runs_in_bursts();
      int runs[3] = '{6, 7, 12};
      reg_write(REG_LANE_THRESHOLD, 64);
      foreach (runs[r]) begin
        int crc_before;
        int crc_after;
        int unattributed_before;
        int unattributed_after;
        int lanes_before = 0;
        int lanes_after = 0;
        int value;
        wait_idle(6000, "traffic before a run of failed slots");
        reg_value(REG_CRC_ERRORS, crc_before);
        reg_value(REG_UNATTRIBUTED, unattributed_before);
        for (int p = 0; p < 9; p++) begin
          reg_value(REG_LANE_ERRORS + 12'(4 * p), value);
          lanes_before += value;
        end
        note($sformatf("%0d consecutive slots towards the DUT failed on lane 3, from inside a write burst", runs[r]));
        corrupt_rx_slots = runs[r];
        for (int i = 0; i < 4; i++)
          remote_write(8'(56 + i), 48'h0018_6000_0000 + 48'(16 * r + i) * 48'h100, 16, 3'd4, 0);
        `WAIT_UNTIL(corrupt_rx_slots == 0, 2000, "the run of failed slots")
        wait_idle(6000, "traffic after a run of failed slots");
        cycles(50);
        reg_value(REG_CRC_ERRORS, crc_after);
        reg_value(REG_UNATTRIBUTED, unattributed_after);
        for (int p = 0; p < 9; p++) begin
          reg_value(REG_LANE_ERRORS + 12'(4 * p), value);
          lanes_after += value;
        end
        note($sformatf("CRC_ERROR_COUNT +%0d, UNATTRIBUTED_ERROR_COUNT +%0d, lane counts +%0d", crc_after - crc_before,
                       unattributed_after - unattributed_before, lanes_after - lanes_before));
        check(crc_after - crc_before == runs[r],
              $sformatf("CRC_ERROR_COUNT rose by %0d for %0d failed slots", crc_after - crc_before, runs[r]));
        check(unattributed_after - unattributed_before == crc_after - crc_before - (lanes_after - lanes_before),
              $sformatf("UNATTRIBUTED_ERROR_COUNT rose by %0d for %0d CRC errors with %0d charged to lanes",
                        unattributed_after - unattributed_before, crc_after - crc_before, lanes_after - lanes_before));
      end
      check(partner_link_downs == 0 && link_drops == 0, "the link went down under runs of failed slots");
      check_memories();
    endtask

    // Lose the AW and the W_LAST flit of one write towards the DUT while the DUT sends write
    // bursts, which hold back the CTRL flit with the NAK. Both gaps are then found before the
    // NAK goes out, so one NAK must cover both, and no lost flit may wait for the partner's
    // replay timer.
    task two_gaps_one_nak();
      inject_t request;
      int      timer_before;
      int      beats_before;
      int      gaps_before = s_valid_gaps;
      wait_idle(6000, "traffic before two gaps");
      timer_before = partner_timer_replays;
      beats_before = tx_w_beats;
      // Keep the write beats back to back, so that no free slot lets the CTRL flit out early
      s_valid_gaps = 0;
      for (int i = 0; i < 4; i++)
        local_write(8'(20 + i), 48'h0018_1000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
      `WAIT_UNTIL(tx_w_beats > beats_before + 2, 300, "write bursts from the DUT")
      note("two flits of one write lost towards the DUT, two slots apart, while the DUT sends bursts");
      request.flip = '0;
      request.flip[20*2 +: 20] = 20'h00100;
      request.type_code = TYPE_AW;
      inject_rx_q.push_back(request);
      request.type_code = TYPE_W_LAST;
      inject_rx_q.push_back(request);
      remote_write(8'(120), 48'h0018_0000_0000, 2, 3'd4, 0);
      remote_write(8'(121), 48'h0018_0000_0100, 2, 3'd4, 0);
      `WAIT_UNTIL(inject_rx_q.size() == 0, 300, "two corrupted flits of one write")
      wait_idle(3000, "traffic after two gaps");
      check(partner_timer_replays == timer_before, "a flit lost behind another gap waited for the partner's replay timer");
      s_valid_gaps = gaps_before;
      check_memories();
    endtask

    // A slot with the inverted TRAIN code and the plain tail on all nine lanes is no pattern
    // flit, because only a word inverted whole counts as TRAIN. It fails the CRC and is counted.
    task inverted_code_plain_tail();
      int crc_before;
      int crc_after;
      wait_idle(6000, "traffic before the half-inverted TRAIN slot");
      reg_value(REG_CRC_ERRORS, crc_before);
      note("one slot of inverted TRAIN code with the plain tail on every lane");
      repeated_word = pattern_word(~CODE_TRAIN, 4'h0, 4'h0);
      repeated_word_slots = 1;
      `WAIT_UNTIL(repeated_word_slots == 0, 300, "the half-inverted TRAIN slot")
      cycles(100);
      reg_value(REG_CRC_ERRORS, crc_after);
      check(crc_after == crc_before + 1,
            $sformatf("CRC_ERROR_COUNT rose by %0d after a half-inverted TRAIN slot, expected 1", crc_after - crc_before));
      check(partner_link_downs == 0 && link_drops == 0, "the link went down after a half-inverted TRAIN slot");
    endtask

    // Hold the partner's ACK past the replay timeout, so that the DUT replays every flit it
    // sent meanwhile. A flit corrupted shortly before the expiry is NAKed during that replay.
    task naks_during_replays();
      int timer_before;
      int timer_after;
      bit [15:0] loss_masks[5] = '{16'h000B, 16'h0017, 16'h002B, 16'h0115, 16'h000D};
      note("NAKs during timer replays, with the partner's ACK held");
      reg_value(REG_TIMER_REPLAYS, timer_before);
      reg_write(REG_REPLAY_TIMEOUT, 100);
      background_on = 1;
      cycles(100);
      // Corrupt well before the first expiry. Once the DUT holds more unacknowledged flits than
      // the timeout, its timer replays follow each other back to back and no new flit goes out.
      for (int round = 0; round < 4; round++) begin
        partner_ack_hold = 1;
        cycles(60 + 6 * round);
        inject_from_dut(TYPE_W, 1 + round, 20'h00400, 40);
        cycles(150);
        partner_ack_hold = 0;
        cycles(100);
      end

      background_on = 0;
      wait_idle(8000, "NAKs during timer replays");

      // Lose a few flits of a write burst on an idle link, so that each NAK follows its gap
      // at once and meets the replay of the range before it
      foreach (loss_masks[round]) begin
        corrupt_dut_run = loss_masks[round];
        local_write(8'(53), 48'h0016_3000_0000 + 48'(round) * 48'h100, 16, 3'd4, 0);
        `WAIT_UNTIL(corrupt_dut_run == 0, 2000, "sixteen new flits from the DUT")
        wait_idle(2000, "a write burst with lost flits");
      end
      reg_write(REG_REPLAY_TIMEOUT, 1024);
      reg_value(REG_TIMER_REPLAYS, timer_after);
      note($sformatf("%0d timer replays with the ACK held", timer_after - timer_before));
      check(timer_after > timer_before, "the held ACK led to no timer replay");
      check_memories();
    endtask

    // Send sequenced flits twice in consecutive slots. The second copy is a duplicate.
    task send_flits_twice();
      bit [3:0] types[4] = '{TYPE_AR, TYPE_W, TYPE_R0, TYPE_B};
      int twice_before = partner_twice_sent;
      int naks_before = partner_nak_replays;
      int crc_before;
      reg_value(REG_CRC_ERRORS, crc_before);
      note("sending flits twice in consecutive slots");
      background_on = 1;
      foreach (types[i]) begin
        send_twice_type = types[i];
        `WAIT_UNTIL(send_twice_type < 0, 3000, $sformatf("a flit of type %0d to send twice", types[i]))
        cycles(100);
      end
      background_on = 0;
      wait_idle(8000, "flits sent twice");
      check(partner_twice_sent == twice_before + 4, "the partner sent fewer than four flits twice");
      reg_expect(REG_CRC_ERRORS, 32'hFFFF_FFFF, crc_before, "CRC_ERROR_COUNT after flits sent twice");
      check(partner_nak_replays == naks_before, "a flit sent twice led to a NAK");
      check_memories();
    endtask

    // Lose the last CTRL flit of an idle link in each direction. The sender's timer replays
    // once, and the receiver owes a CTRL flit for the duplicate, so no second expiry follows.
    task lose_last_ctrl();
      int replays_before = partner_timer_replays;
      int replayed_before;
      int timer_before;
      partner_replay_timeout = 100;
      note("losing the CTRL flits from the DUT that acknowledge a B flit");
      corrupt_dut_ctrl = 1;
      local_write(8'(50), 48'h0016_0000_0000, 4, 3'd4, 0);
      `WAIT_UNTIL(partner_timer_replays > replays_before, 2000, "partner timer replay after the lost CTRL flits")
      corrupt_dut_ctrl = 0;
      wait_idle(2000, "after the lost CTRL flits from the DUT");
      cycles(400);
      check(partner_timer_replays == replays_before + 1,
            $sformatf("the partner's timer replayed %0d times after the DUT dropped a duplicate",
                      partner_timer_replays - replays_before));

      note("losing the CTRL flits to the DUT that acknowledge a B flit");
      reg_write(REG_REPLAY_TIMEOUT, 100);
      reg_value(REG_TIMER_REPLAYS, timer_before);
      replayed_before = tx_replayed_flits;
      corrupt_partner_ctrl = 1;
      remote_write(8'(51), 48'h0016_1000_0000, 4, 3'd4, 0);
      `WAIT_UNTIL(tx_replayed_flits > replayed_before, 2000, "DUT timer replay after the lost CTRL flits")
      corrupt_partner_ctrl = 0;
      wait_idle(2000, "after the lost CTRL flits to the DUT");
      cycles(400);
      reg_expect(REG_TIMER_REPLAYS, 32'hFFFF_FFFF, timer_before + 1, "TIMER_REPLAY_COUNT after a lost CTRL flit");
      reg_write(REG_REPLAY_TIMEOUT, 1024);
      partner_replay_timeout = 300;
    endtask

    // Lose the CTRL flits that return the AR credits, with the reads held on m_axi. Only the
    // PB refresh after 256 cycles returns the credits for the ninth read.
    task lose_credit_ctrl();
      int reads_before = m_reads_seen;
      int stop;
      partner_replay_timeout = 1000;
      m_hold_reads = 1;
      note("losing the CTRL flits that return eight AR credits");
      corrupt_dut_ctrl = 1;
      for (int i = 0; i < 9; i++)
        remote_read(8'(52), 48'h0016_2000_0000 + 48'(i) * 48'h100, 1, 3'd4);
      `WAIT_UNTIL(m_reads_seen >= reads_before + 8, 1000, "eight reads issued on m_axi")
      cycles(40);
      corrupt_dut_ctrl = 0;
      stop = cycle_count;
      check(m_reads_seen == reads_before + 8, "the ninth read crossed while the credit returns were lost");
      `WAIT_UNTIL(m_reads_seen >= reads_before + 9, 300, "the ninth read after the PB refresh")
      note($sformatf("ninth read issued %0d cycles after the lost credit returns", cycle_count - stop));
      m_hold_reads = 0;
      wait_idle(3000, "reads after the PB refresh");
      partner_replay_timeout = 300;
    endtask

    // Gather the partner's AR credit returns into one CTRL flit and lose it, with the reads held
    // at the far end. Only the partner's PB refresh after 256 cycles returns the credits for
    // the ninth read, well before the DUT's replay timer of 1024 cycles would.
    task lose_partner_credit_ctrl();
      int ar_before = tx_ar_flits;
      int lost_before = injected_rx_unseq;
      int refreshes_before = partner_pb_refreshes;
      int timer_before;
      int lost_at;
      partner_skip_all_slots = 1;
      reg_write(REG_REPLAY_TIMEOUT, 1024);
      reg_value(REG_TIMER_REPLAYS, timer_before);
      partner_hold_reads = 1;
      partner_hold_ctrl = 1;
      note("holding the partner's CTRL flits while eight AR flits cross");
      for (int i = 0; i < 9; i++)
        local_read(8'(53), 48'h0016_3000_0000 + 48'(i) * 48'h100, 1, 3'd4);
      `WAIT_UNTIL(tx_ar_flits >= ar_before + 8, 1000, "eight AR flits from the DUT")
      cycles(40);
      check(tx_ar_flits == ar_before + 8, "the DUT sent a ninth AR flit without an AR credit");

      // Release the owed CTRL flit and corrupt it on its way to the DUT
      corrupt_partner_ctrl = 1;
      partner_hold_ctrl = 0;
      `WAIT_UNTIL(injected_rx_unseq > lost_before, 100, "the partner's CTRL flit with the AR credits")
      corrupt_partner_ctrl = 0;
      lost_at = cycle_count;
      note("lost the partner's CTRL flit that returns eight AR credits");
      cycles(200);
      check(tx_ar_flits == ar_before + 8, "the ninth AR flit left before the partner's PB refresh");
      `WAIT_UNTIL(tx_ar_flits >= ar_before + 9, 150, "the ninth AR flit after the partner's PB refresh")
      note($sformatf("ninth AR flit sent %0d cycles after the lost CTRL flit", cycle_count - lost_at));
      check(partner_pb_refreshes > refreshes_before, "the partner sent no PB after 256 quiet cycles");
      partner_hold_reads = 0;
      wait_idle(3000, "reads after the partner's PB refresh");
      reg_expect(REG_TIMER_REPLAYS, 32'hFFFF_FFFF, timer_before, "TIMER_REPLAY_COUNT after the partner's PB refresh");
      partner_skip_all_slots = 0;
    endtask

    // One lane stuck in mid-burst, in either or both directions
    task test_lane_stuck(bit towards_dut, bit from_dut);
      int rx_lane_index = towards_dut && from_dut ? 2 : 3;
      int tx_lane_index = towards_dut && from_dut ? 6 : 5;
      int waited;
      // Delay the lanes so that RECOVER flits and requests outlast the partner's holdoffs
      if (towards_dut && !from_dut)
        link_delay = 80;
      bring_up();
      expect_link_stable = 1;
      background_on = 1;
      reg_write(REG_IRQ_STATUS, 32'h1F);
      cycles(400);

      // Stick the lane while both directions carry a write burst
      for (int i = 0; i < 16; i++) begin
        local_write(8'(40), 48'h0005_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
        remote_write(8'(41), 48'h0006_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
      end
      waited = 0;
      while (!(partner_w_in_burst && vif.s_axi_wvalid) && waited < 2000) begin
        @(posedge vif.core_clk);
        waited++;
      end
      cycles(3);
      corrupt_marker_end = towards_dut && from_dut;
      if (towards_dut) begin
        rx_stuck_lane = rx_lane_index;
        rx_stuck_value = from_dut;
        note($sformatf("lane %0d towards the DUT stuck at %0d", rx_lane_index, rx_stuck_value));
      end
      if (from_dut) begin
        tx_stuck_lane = tx_lane_index;
        tx_stuck_value = !towards_dut;
        note($sformatf("lane %0d from the DUT stuck at %0d", tx_lane_index, tx_stuck_value));
      end
      if (towards_dut)
        `WAIT_UNTIL(partner_tx_spare_changes >= 1, 6000, "restripe of the lane towards the DUT")
      if (from_dut)
        `WAIT_UNTIL(partner_rx_spare_changes >= 1, 6000, "restripe of the lane from the DUT")
      note("restripe seen, letting traffic run on the spare");
      cycles(1500);
      background_on = 0;
      wait_idle(10000, "lane stuck");
      cycles(20);

      // The receive map moves off a lane stuck towards the DUT, the transmit map off one stuck from it
      status_expect(2, towards_dut ? rx_lane_index : 8, from_dut ? tx_lane_index : 8, "after the restripe");
      reg_expect(REG_IRQ_STATUS, 32'h5, towards_dut ? 32'h4 : 32'h0, "IRQ_STATUS after the restripe");
      reg_expect(REG_LINK_DOWNS, 32'hFFFF_FFFF, 0, "LINK_DOWN_COUNT after the restripe");
      check(partner_link_downs == 0, "the partner took the link down");
      if (towards_dut)
        check(partner_tx_spare == rx_lane_index, "the partner transmits on the wrong map");
      if (from_dut)
        check(partner_rx_spare == tx_lane_index, "the partner receives on the wrong map");
      check_memories();
      if (towards_dut && !from_dut) begin
        note($sformatf("%0d TRAIN runs and %0d marker sequences answered the stuck lane", partner_runs_sent,
                       partner_markers_sent));
        check(partner_markers_sent == 1, "the stuck lane took more than one marker sequence");
        train_with_silent_lane(rx_lane_index);
        for (int lane = 0; lane < 9; lane++)
          if (lane != rx_lane_index)
            train_with_silent_lane(lane);
      end
      if (towards_dut && from_dut)
        check(partner_markers_sent == 1,
              $sformatf("%0d marker sequences after a spoiled last marker, expected 1", partner_markers_sent));
      wire_stuck(towards_dut, from_dut);
      if (towards_dut && !from_dut)
        wire_stuck_run_skips();
      print_nak_figure();
    endtask

    // Repeat the stuck wire towards the DUT with a SKIP flit at every block start inside the
    // partner's TRAIN runs. The wire differs from the majority only in the complemented second
    // and fourth blocks, so a receiver that ended its run at a SKIP would find no failing lane.
    task wire_stuck_run_skips();
      int skips_before = partner_stream_skips;
      note("stuck wire again, with SKIP flits between the blocks of the partner's TRAIN runs");
      partner_skip_all_slots = 1;
      partner_run_skips = 1;
      wire_stuck(1, 0);
      partner_run_skips = 0;
      partner_skip_all_slots = 0;
      note($sformatf("%0d SKIP flits inside the partner's TRAIN runs", partner_stream_skips - skips_before));
      check(partner_stream_skips - skips_before >= 3, "the partner's TRAIN run carried no SKIP flit between its blocks");
      counters_expect(-1, -1, -1, -1, 0, "after a stuck wire with SKIP flits in the TRAIN runs");
    endtask

    // Reset the core with the lane still stuck. Training leaves the silent lane out, the link
    // comes up with it in the reset map, and recovery restripes it again.
    task train_with_silent_lane(int lane);
      int downs_before = partner_link_downs;
      int runs_before = partner_runs_sent;
      int reset_end;
      note($sformatf("core reset with lane %0d towards the DUT stuck", lane));
      expect_link_stable = 0;
      #(core_period_ns * 0.4);
      vif.core_rst_n = 1'b0;
      rx_stuck_lane = lane;
      cycles(10);
      #(core_period_ns / 4.0);
      vif.core_rst_n = 1'b1;
      reset_end = cycle_count;
      reg_write(REG_IRQ_STATUS, 32'h1F);
      `WAIT_UNTIL(partner_link_downs > downs_before, 2000, "partner link down after the core reset")
      check(partner_tx_spare == 8, "the partner kept its restriped map after the link went down");
      wait_link_up(3000, "training with a silent lane");
      note($sformatf("link up %0d cycles after the core reset", cycle_count - reset_end));
      expect_link_stable = 1;

      // Send traffic, whose data flits fail their CRC until the lane is restriped. A dead
      // spare lane carries no data, so it needs no recovery.
      background_on = 1;
      if (lane != 8) begin
        `WAIT_UNTIL(partner_tx_spare == lane, 3000, "restripe of the silent lane after training")
        check(partner_runs_sent > runs_before, "no recovery found the silent lane after training");
      end
      cycles(300);
      background_on = 0;
      wait_idle(8000, "traffic after training with a silent lane");
      if (lane == 8)
        check(partner_runs_sent == runs_before, "a dead spare lane led to a recovery");
      status_expect(2, lane, 8, "after training with a silent lane");
      reg_expect(REG_IRQ_STATUS, 32'h5, lane != 8 ? 32'h4 : 32'h0, "IRQ_STATUS after training with a silent lane");
      counters_expect(-1, 0, -1, -1, 0, "after training with a silent lane");
      check(partner_link_downs == downs_before + 1, "the partner took the link down after training");
      check_memories();
    endtask

    // Reset edges of both dies fall between clock edges
    task hold_both_ends_in_reset();
      #(core_period_ns * 0.4);
      vif.core_rst_n = 1'b0;
      vif.rx_rst_n = 1'b0;
      vif.partner_reset = 1'b1;
      cycles(12);
    endtask

    task release_both_ends();
      #(core_period_ns / 4.0);
      vif.core_rst_n = 1'b1;
      vif.rx_rst_n = 1'b1;
      vif.partner_reset = 1'b0;
    endtask

    // Lane clock 500 ppm fast with the largest tolerated skew, then one word beyond it
    task test_skew_offset();
      int reads_before;
      bit [31:0] status;
      int silent_first[12] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 0, 4, 7};
      int silent_second[12] = '{3, 4, 5, 6, 7, 8, 0, 1, 2, 1, 5, 8};
      // Spread the lanes over every skew up to the tolerance, lane 0 being the earliest
      rx_ppm = 500.0;
      foreach (rx_skew[p])
        rx_skew[p] = (SKEW_TOLERANCE * p) % (SKEW_TOLERANCE + 1);
      bring_up();
      expect_link_stable = 1;
      reg_write(REG_IRQ_STATUS, 32'h2);
      background_on = 1;
      note($sformatf("running traffic at 500 ppm with %0d words of skew", SKEW_TOLERANCE));
      cycles(6000);
      background_on = 0;
      wait_idle(6000, "skew at the tolerance");
      counters_expect(0, 0, 0, 0, 0, "at the skew tolerance");
      check(partner_nak_replays == 0 && partner_timer_replays == 0, "the DUT lost flits at the skew tolerance");
      reg_read(REG_STATUS, status);
      check(status[8] == 0, "STATUS shows a train error at the skew tolerance");
      reg_expect(REG_IRQ_STATUS, 32'h8, 0, "IRQ_STATUS train error at the skew tolerance");
      check_memories();
      pattern_payloads();
      expect_link_stable = 0;

      // Make one lane of each group the latest with the lane clock 500 ppm slow. Its FIFO runs
      // at the set point and runs empty once in 2,000 cycles, when no slot may be read.
      rx_ppm = -500.0;
      for (int late = 0; late < 9; late += 4) begin
        note($sformatf("resetting both ends with lane %0d late by %0d words at -500 ppm", late, SKEW_TOLERANCE));
        hold_both_ends_in_reset();
        foreach (rx_skew[p])
          rx_skew[p] = (p == late) ? SKEW_TOLERANCE : 0;
        release_both_ends();
        wait_link_up(2000, "training with one late lane");
        // Spoil two lanes of one group in a few SKIP flits, which reach the checker at the set
        // point; the group's median of the lane words is then wrong, and the others must outvote it
        spoil_skip_lanes = 9'b11 << (3 * (((late / 4) + 1) % 3));
        spoil_skip_flits = 4;
        cycles(2100);
        check(spoil_skip_flits == 0, "the partner sent fewer than four SKIP flits to spoil");
        if (late == 4)
          skip_lane_pairs();
        counters_expect(0, 0, 0, 0, 0, "with one late lane");
        reg_expect(REG_STATUS, 32'h100, 0, "STATUS train error with one late lane");
      end

      // The first group of lanes late together, so that another group holds the fullest FIFO
      note($sformatf("resetting both ends with lanes 0 to 2 late by %0d words", SKEW_TOLERANCE));
      hold_both_ends_in_reset();
      foreach (rx_skew[p])
        rx_skew[p] = (p < 3) ? SKEW_TOLERANCE : 0;
      release_both_ends();
      wait_link_up(2000, "training with the first group late");
      cycles(300);
      counters_expect(0, 0, 0, 0, 0, "with the first group late");
      reg_expect(REG_STATUS, 32'h100, 0, "STATUS train error with the first group late");

      // Every lane in turn the latest, with the lane clock 5000 ppm slow, so that its FIFO runs
      // empty every 200 cycles while the others still hold words
      rx_ppm = -5000.0;
      for (int late = 0; late < 9; late++) begin
        int recover_before = tx_recover_flits;
        note($sformatf("resetting both ends with lane %0d late by %0d words at -5000 ppm", late, SKEW_TOLERANCE));
        hold_both_ends_in_reset();
        foreach (rx_skew[p])
          rx_skew[p] = (p == late) ? SKEW_TOLERANCE : 0;
        release_both_ends();
        wait_link_up(2000, "training with one late lane at -5000 ppm");
        background_on = 1;
        cycles(300);
        background_on = 0;
        wait_idle(3000, "traffic with one late lane at -5000 ppm");
        counters_expect(0, 0, 0, 0, 0, "with one late lane at -5000 ppm");
        reg_expect(REG_STATUS, 32'h104, 32'h004, "STATUS alignment with one late lane at -5000 ppm");
        check(tx_recover_flits == recover_before, "the receiver lost alignment with one late lane at -5000 ppm");
      end
      for (int late = 0; late < 9; late++)
        late_lane_slips(late);
      check_memories();
      skip_starved_overflow();
      stuck_spare_skips();
      rx_ppm = 500.0;

      // Two silent lanes, in one group of three lanes and across groups. The others fill their
      // FIFOs while 7 of 9 lanes hold TRAIN words, which is a train error.
      foreach (rx_skew[p])
        rx_skew[p] = 0;
      for (int pair = 0; pair < 12; pair++) begin
        int first = silent_first[pair];
        int second = silent_second[pair];
        note($sformatf("resetting both ends with lanes %0d and %0d silent", first, second));
        hold_both_ends_in_reset();
        expect_never_up = 1;
        rx_stuck_lane = first;
        rx_stuck_lane2 = second;
        rx_stuck_value = 0;
        release_both_ends();
        cycles(300);
        reg_read(REG_STATUS, status);
        check(status[8] == 1, $sformatf("STATUS shows no train error with lanes %0d and %0d silent", first, second));
        check(status[2] == 0, "STATUS shows the receiver aligned with two silent lanes");
      end
      rx_stuck_lane = -1;
      rx_stuck_lane2 = -1;
      expect_never_up = 0;
      complemented_late_spare();
      aliased_early_lane();

      note($sformatf("resetting both ends and skewing lane 1 by %0d words", SKEW_TOLERANCE + 1));
      hold_both_ends_in_reset();
      rx_skew[1] = SKEW_TOLERANCE + 1;
      reg_write(REG_IRQ_STATUS, 32'h1F);
      reg_write(REG_IRQ_ENABLE, 32'h8);
      partner_rogue = 1;
      expect_no_delivery = 1;
      release_both_ends();
      reads_before = s_reads_accepted;
      for (int i = 0; i < 8; i++)
        remote_write(8'(i), 48'h0007_0000_0000 + 48'(i) * 48'h100, 8, 3'd4, 0);
      local_read(8'(3), 48'h0008_0000_0000, 4, 3'd4);
      cycles(3000);
      reg_read(REG_STATUS, status);
      check(status[8] == 1, "STATUS shows no train error one word beyond the skew tolerance");
      check(status[1:0] != 2, "STATUS shows the link up one word beyond the skew tolerance");
      reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS train error");
      check(vif.sb_irq == 1'b1, "sb_irq is low with the train error enabled");
      check(s_reads_accepted == reads_before, "the slave port accepted a read while training");
      skew_search_restarts();
    endtask

    // Start the DUT's search at every phase of the partner's TRAIN blocks, by a core reset while
    // the partner trains, with one lane late by the skew tolerance. A late lane that still holds
    // its word with count 15 when the early lanes have passed theirs must not give a train error.
    // One word more is still a train error.
    task skew_search_restarts();
      bit [31:0] status;
      bit [31:0] pending;
      int        errors_seen = 0;
      note("restoring the partner and both ends for searches that start inside TRAIN blocks");
      partner_rogue = 0;
      expect_no_delivery = 0;
      hold_both_ends_in_reset();
      rx_ppm = 0.0;
      foreach (rx_skew[p])
        rx_skew[p] = 0;
      release_both_ends();
      wait_link_up(3000, "before searches inside TRAIN blocks");
      reg_write(REG_IRQ_ENABLE, 32'h0);

      for (int round = 0; round < 48; round++) begin
        int late = (round * 5) % 9;
        bit beyond = round >= 40;
        foreach (rx_skew[p])
          rx_skew[p] = (p == late) ? SKEW_TOLERANCE + int'(beyond) : 0;

        // Take the partner into training, then reset the DUT at a chosen phase of its blocks
        reg_write(REG_CTRL, 0);
        `WAIT_UNTIL(!partner_up, 1000, "partner link down after link_enable was cleared")
        cycles(20 + round % 16);
        #(core_period_ns * (0.1 + 0.2 * (round % 4)));
        vif.core_rst_n = 1'b0;
        cycles(4);
        #(core_period_ns / 4.0);
        vif.core_rst_n = 1'b1;
        expect_never_up = beyond;
        reg_write(REG_IRQ_STATUS, 32'h1F);
        reg_write(REG_CTRL, 1);
        if (!beyond) begin
          wait_link_up(3000, $sformatf("training with lane %0d late by %0d words, round %0d", late,
                                       SKEW_TOLERANCE, round));
          reg_read(REG_STATUS, status);
          reg_read(REG_IRQ_STATUS, pending);
          if (status[8] || pending[IRQ_TRAIN_ERROR]) begin
            errors_seen++;
            bench_error($sformatf("train error with lane %0d late by %0d words, search started in round %0d (STATUS 0x%08h, IRQ_STATUS 0x%08h)",
                                  late, SKEW_TOLERANCE, round, status, pending));
          end
        end else begin
          cycles(400);
          reg_read(REG_STATUS, status);
          reg_read(REG_IRQ_STATUS, pending);
          check(status[8] && pending[IRQ_TRAIN_ERROR],
                $sformatf("no train error with lane %0d late by %0d words, round %0d (STATUS 0x%08h, IRQ_STATUS 0x%08h)",
                          late, SKEW_TOLERANCE + 1, round, status, pending));
          check(status[2] == 0, "STATUS shows the receiver aligned one word beyond the skew tolerance");
        end
      end
      note($sformatf("40 searches at the skew tolerance, %0d train errors; 8 searches one word beyond it", errors_seen));
      expect_never_up = 0;
      foreach (rx_skew[p])
        rx_skew[p] = 0;
    endtask

    // Core resets of the DUT at every phase of the partner's TRAIN blocks, with the lanes skewed by
    // up to the tolerance. The partner stays in training, so its blocks follow each other without
    // a break, and the DUT goes up on the partner's aligned bit. The search starts, among others,
    // after the early lanes have passed their word with count 15 but before a late lane has shown
    // its own. No search may give a train error, and the link must come up within UP_LIMIT.
    task test_skew_search_phases();
      int skews[9];
      note($sformatf("deskew depth %0d, skew tolerance %0d words, link up within %0d cycles of the reset",
                     DESKEW_DEPTH, SKEW_TOLERANCE, UP_LIMIT));
      partner_hold_training = 1;
      foreach (rx_skew[p])
        rx_skew[p] = 0;
      power_on_reset();
      `WAIT_UNTIL(vif.sb_link_up, 3000, "link up after the power-on reset")
      reg_write(REG_IRQ_ENABLE, 32'h8);
      reg_expect(REG_IRQ_STATUS, 32'h8, 0, "IRQ_STATUS train error after the power-on training");
      reg_write(REG_IRQ_STATUS, 32'h1F);

      // One lane late by the tolerance, the lane clock at the core clock's rate
      for (int round = 0; round < 48; round++) begin
        int late = (round * 5) % 9;
        foreach (skews[p])
          skews[p] = (p == late) ? SKEW_TOLERANCE : 0;
        search_round($sformatf("lane %0d late by %0d words", late, SKEW_TOLERANCE), skews, 0.0, round);
      end
      search_summary("one lane late");

      // One lane early by the tolerance, the lane clock 500 ppm fast
      for (int round = 0; round < 32; round++) begin
        int early = (round * 7) % 9;
        foreach (skews[p])
          skews[p] = (p == early) ? 0 : SKEW_TOLERANCE;
        search_round($sformatf("lane %0d early by %0d words", early, SKEW_TOLERANCE), skews, 500.0, round);
      end
      search_summary("one lane early");

      // Every skew from 0 to the tolerance, rotated over the lanes, the lane clock 500 ppm slow
      for (int round = 0; round < 32; round++) begin
        foreach (skews[p])
          skews[p] = (SKEW_TOLERANCE * (p + round)) % (SKEW_TOLERANCE + 1);
        search_round($sformatf("lanes skewed by %0d %0d %0d %0d %0d %0d %0d %0d %0d words", skews[0], skews[1],
                               skews[2], skews[3], skews[4], skews[5], skews[6], skews[7], skews[8]),
                     skews, -500.0, round);
      end
      search_summary("spread skews");

      partner_hold_training = 0;
      rx_ppm = 0.0;
      check(search_failures == 0, $sformatf("%0d of %0d searches within the skew tolerance missed", search_failures,
                                            search_rounds));
    endtask

    // Core resets released where the lane clock, 500 ppm fast, has its rising edges 3 to 12 ps after
    // the core clock's. The lane clock then gains its extra word 7 to 26 cycles later, while the
    // search still holds a lane late or early by the tolerance. The edge relation comes round once
    // per 2,000 cycles, so each round waits for it and the run has fewer rounds than
    // skew_search_phases. No search may give a train error, and the link must come up within UP_LIMIT.
    task test_skew_search_edge();
      int skews[9];
      note($sformatf("deskew depth %0d, skew tolerance %0d words, lane clock 500 ppm fast, link up within %0d cycles of the reset",
                     DESKEW_DEPTH, SKEW_TOLERANCE, UP_LIMIT));
      partner_hold_training = 1;
      rx_ppm = 500.0;
      foreach (rx_skew[p])
        rx_skew[p] = 0;
      power_on_reset();
      `WAIT_UNTIL(vif.sb_link_up, 3000, "link up after the power-on reset")
      reg_write(REG_IRQ_ENABLE, 32'h8);
      reg_expect(REG_IRQ_STATUS, 32'h8, 0, "IRQ_STATUS train error after the power-on training");
      reg_write(REG_IRQ_STATUS, 32'h1F);

      // One lane late by the tolerance, every phase at four edge offsets
      for (int round = 0; round < 64; round++) begin
        int late = (round * 5) % 9;
        foreach (skews[p])
          skews[p] = (p == late) ? SKEW_TOLERANCE : 0;
        search_round($sformatf("lane %0d late by %0d words", late, SKEW_TOLERANCE), skews, 500.0, round,
                     3.0 + 3.0 * (round / 16));
      end
      search_summary("one lane late");

      // One lane early by the tolerance
      for (int round = 64; round < 80; round++) begin
        int early = (round * 7) % 9;
        foreach (skews[p])
          skews[p] = (p == early) ? 0 : SKEW_TOLERANCE;
        search_round($sformatf("lane %0d early by %0d words", early, SKEW_TOLERANCE), skews, 500.0, round,
                     3.0 + 3.0 * (round % 4));
      end
      search_summary("one lane early");
      note($sformatf("lane clock edges %0.1f to %0.1f ps after the core clock's at the releases", edge_least_ps,
                     edge_most_ps));

      partner_hold_training = 0;
      rx_ppm = 0.0;
      check(edge_least_ps >= 2.0 && edge_most_ps <= 13.0, "a release missed the edge window of 2 to 13 ps");
      check(search_failures == 0, $sformatf("%0d of %0d timed searches within the skew tolerance missed",
                                            search_failures, search_rounds));
    endtask

    // Core resets timed as in skew_search_edge, with the lanes at several delays and the largest
    // and smallest apart by the tolerance. Most rounds start the search after the lanes of delay 0
    // have passed their word with count 15, and bring the lane clock's extra word around the cycle
    // in which those lanes read one word beyond the tolerance past the late lanes' word. The gained
    // word can then skip the word that judges the late lanes' drop, and at depth 12 the drop then
    // falls in the cycle in which the late lanes reach the wait limit. No search may give a train
    // error, and the link must come up within UP_LIMIT.
    task test_skew_search_spread();
      int patterns[6][9] = '{'{7, 0, 2, 1, 0, 1, 7, 1, 0}, '{7, 0, 4, 2, 1, 5, 7, 0, 0},
                             '{0, 7, 3, 5, 7, 1, 0, 4, 2}, '{7, 7, 0, 3, 0, 5, 6, 0, 7},
                             '{0, 1, 7, 2, 6, 0, 3, 7, 5}, '{0, 7, 6, 5, 7, 6, 5, 7, 6}};
      int skews[9];
      int rounds = 0;
      real drift_ps = core_period_ns * 500.0 * 1.0e-3;
      real target_least_ps = 1.0e6;
      real target_most_ps = -1.0e6;
      note($sformatf("deskew depth %0d, skew tolerance %0d words, lane clock 500 ppm fast, link up within %0d cycles of the reset",
                     DESKEW_DEPTH, SKEW_TOLERANCE, UP_LIMIT));
      partner_hold_training = 1;
      rx_ppm = 500.0;
      foreach (rx_skew[p])
        rx_skew[p] = 0;
      power_on_reset();
      `WAIT_UNTIL(vif.sb_link_up, 3000, "link up after the power-on reset")
      reg_write(REG_IRQ_ENABLE, 32'h8);
      reg_expect(REG_IRQ_STATUS, 32'h8, 0, "IRQ_STATUS train error after the power-on training");
      reg_write(REG_IRQ_STATUS, 32'h1F);

      // Start the search from a cycle before to SKEW_TOLERANCE - 2 cycles after the word with count 15
      // of the lanes of delay 0, and gain the word 2 * SKEW_TOLERANCE - 1 to 2 * SKEW_TOLERANCE + 1
      // cycles after that word. Edges fall on whole picoseconds, which places each gain only to
      // within about a cycle, so the three gain cycles overlap.
      // The first two patterns take every pair, the others every second one.
      for (int k = 0; k < 6; k++) begin
        scale_skews(patterns[k], skews);
        for (int pair = (k < 2) ? 0 : k % 2; pair < 3 * SKEW_TOLERANCE; pair += (k < 2) ? 1 : 2) begin
          int start = pair / 3 - 1;
          int gain = 2 * SKEW_TOLERANCE - 1 + pair % 3;
          real target_ps = drift_ps * (gain - start + 0.5);
          search_round(skew_text(skews), skews, 500.0, 16 * rounds + (start + 16) % 16, target_ps);
          rounds++;
          if (target_ps < target_least_ps)
            target_least_ps = target_ps;
          if (target_ps > target_most_ps)
            target_most_ps = target_ps;
        end
        search_summary(skew_text(skews));
      end

      // Take every phase at edge offsets from 3 to 14 ps
      for (int phase = 0; phase < 16; phase++) begin
        real target_ps = 3.0 + 11.0 * ((phase * 3) % 8) / 7.0;
        scale_skews(patterns[(phase * 5) % 6], skews);
        search_round(skew_text(skews), skews, 500.0, 16 * rounds + phase, target_ps);
        rounds++;
        if (target_ps < target_least_ps)
          target_least_ps = target_ps;
        if (target_ps > target_most_ps)
          target_most_ps = target_ps;
      end
      search_summary("every phase");
      note($sformatf("lane clock edges %0.1f to %0.1f ps after the core clock's at the releases, for targets of %0.1f to %0.1f ps",
                     edge_least_ps, edge_most_ps, target_least_ps, target_most_ps));

      partner_hold_training = 0;
      rx_ppm = 0.0;
      check(edge_least_ps >= target_least_ps - 1.0 && edge_most_ps <= target_most_ps + 1.0,
            "a release missed its edge target by more than 1 ps");
      check(search_failures == 0, $sformatf("%0d of %0d timed searches with spread skews missed, %0d of them on a train error",
                                            search_failures, search_rounds, search_train_errors));
    endtask

    // Scale skews written for a tolerance of 7 words to this depth's, rounding to the nearest word
    function void scale_skews(int words[9], output int skews[9]);
      foreach (skews[p])
        skews[p] = (2 * words[p] * SKEW_TOLERANCE + 7) / 14;
    endfunction

    function string skew_text(int skews[9]);
      return $sformatf("lanes skewed by %0d %0d %0d %0d %0d %0d %0d %0d %0d words", skews[0], skews[1], skews[2],
                       skews[3], skews[4], skews[5], skews[6], skews[7], skews[8]);
    endfunction

    // The search lines up within two blocks and the tolerance of its start (one block to reach
    // the next word with count 15, and one more when a late lane's word is discarded), which is
    // within the DUT's three clear TRAIN blocks. The DUT goes up at the end of the third block,
    // or of the fourth if it shows its aligned bit for a block first. The limit is thus 64 cycles,
    // and 8 more for the reset synchronizer, the transmit pipeline and sb_link_up. A search that
    // starts again costs at least one block more.
    localparam int UP_LIMIT = 64 + 8;

    function string cycles_or_never(int cycles);
      return (cycles < 0) ? "never" : $sformatf("%0d", cycles);
    endfunction

    // Reset the DUT's core for 2 to 6 cycles, released this round's phase after the partner's word
    // with count 15 on the lanes without skew, and watch the training that follows. With an edge
    // target the lane clock's rising edges fall that long after the core clock's at the release.
    task search_round(string setup, int skews[9], real ppm, int round, real edge_target_ps = 0.0);
      int phase = round % 16;
      int length = 2 + (round + round / 16) % 5;
      int offset = (phase >= length) ? phase - length : phase - length + 16;
      int reference = 0;
      int waited = 0;
      int error_cycle = -1;
      int status_cycle = -1;
      int up_cycle = -1;
      int release_cycle;
      bit round_over = 0;
      bit carried;
      bit [31:0] status;
      bit [31:0] pending;
      string where;
      realtime release_edge;
      real edge_ps = -1.0;

      // Find the word with count 15 on a lane without skew, on the lane clock
      while (rx_skew[reference] != 0)
        reference++;
      if (edge_target_ps > 0.0)
        wait_edge_window(reference, offset + length, edge_target_ps);
      else
        find_block_start(reference, waited);

      // Reset the core at the phase of this round, and change the lanes while it is in reset
      repeat (offset) @(posedge vif.core_clk);
      #(core_period_ns * (0.1 + 0.2 * (round % 4)));
      vif.core_rst_n = 1'b0;
      rx_ppm = ppm;
      foreach (rx_skew[p])
        rx_skew[p] = skews[p];
      repeat (length) @(posedge vif.core_clk);
      release_edge = $realtime;
      if (edge_target_ps > 0.0)
        fork
          begin
            @(posedge vif.rx_clk);
            edge_ps = ($realtime - release_edge) * 1000.0;
          end
          #(core_period_ns / 4.0);
        join
      else
        #(core_period_ns / 4.0);
      vif.core_rst_n = 1'b1;
      release_cycle = cycle_count;
      carried = vif.sb_irq;
      where = $sformatf("%s, core reset of %0d cycles released %0d cycles after the early lanes' word with count 15",
                        setup, length, phase);
      if (edge_target_ps > 0.0) begin
        where = $sformatf("%s, lane clock edge %0.1f ps after the core clock edge", where, edge_ps);
        if (edge_ps < edge_least_ps)
          edge_least_ps = edge_ps;
        if (edge_ps > edge_most_ps)
          edge_most_ps = edge_ps;
      end

      // Poll STATUS and watch sb_irq until the link is up again. A train error of a search that
      // has not ended before this reset is still pending, so clear it first.
      fork
        begin
          if (carried) begin
            reg_write(REG_IRQ_STATUS, 32'h8);
            repeat (2) @(posedge vif.cfg_clk);
            carried = 0;
          end
          while (!round_over) begin
            reg_read(REG_STATUS, status);
            if (status[8] && status_cycle < 0)
              status_cycle = cycle_count - release_cycle;
          end
        end
        begin
          bit down_seen = 0;
          for (int t = 1; t <= 400 && up_cycle < 0; t++) begin
            @(posedge vif.core_clk);
            if (vif.sb_irq && !carried && error_cycle < 0)
              error_cycle = t;
            if (!vif.sb_link_up)
              down_seen = 1;
            else if (down_seen)
              up_cycle = t;
          end
          round_over = 1;
        end
      join
      search_rounds++;
      if (up_cycle > search_up_longest)
        search_up_longest = up_cycle;

      // Judge the training, and see that the link stays up for a block
      cycles(16);
      reg_read(REG_IRQ_STATUS, pending);
      reg_read(REG_STATUS, status);
      if (error_cycle >= 0 || status_cycle >= 0 || pending[IRQ_TRAIN_ERROR] || up_cycle < 0 || up_cycle > UP_LIMIT ||
          status[2:0] != 3'b110) begin
        search_failures++;
        if (error_cycle >= 0 || status_cycle >= 0 || pending[IRQ_TRAIN_ERROR])
          search_train_errors++;
        note($sformatf("round %0d missed, reset released at cycle %0d: %s. Cycles after the release: sb_irq %s, STATUS bit 8 read %s, link up %s (of 400). Then IRQ_STATUS 0x%02h, STATUS 0x%04h",
                       round, release_cycle, where, cycles_or_never(error_cycle), cycles_or_never(status_cycle),
                       cycles_or_never(up_cycle), pending, status[15:0]));
      end else if (edge_target_ps > 0.0) begin
        note($sformatf("round %0d: %s, link up after %0d cycles", round, where, up_cycle));
      end
      reg_write(REG_IRQ_STATUS, 32'h1F);
    endtask

    // Wait on the lane clock for the TRAIN word with count 15 on a lane
    task find_block_start(int lane, output int waited);
      waited = 0;
      do begin
        @(posedge vif.rx_clk);
        waited++;
      end while ((vif.rx_lane[20*lane +: 20] & 20'hFF0FF) != 20'hD20FA && waited < 40);
      check(waited < 40, $sformatf("no TRAIN word with count 15 on lane %0d within 40 lane cycles", lane));
    endtask

    // Time from a rising edge of the core clock to the next rising edge of the lane clock
    task lane_edge_offset(output real offset_ps);
      realtime core_edge;
      @(posedge vif.core_clk);
      core_edge = $realtime;
      @(posedge vif.rx_clk);
      offset_ps = ($realtime - core_edge) * 1000.0;
    endtask

    // Stop at a word with count 15 on a lane, with the lane clock's rising edges target_ps after
    // the core clock's at a release lead cycles later. At 500 ppm the relation moves by 0.45 ps a
    // cycle and comes round once per 2,000 cycles. The blocks follow the lane clock, so a block
    // start sets the relation only in steps of about 7 ps, and one half period of the lane clock
    // is shortened by the rest.
    task wait_edge_window(int lane, int lead, real target_ps);
      real drift_ps = core_period_ns * rx_ppm * 1.0e-3;
      real approach_ps = target_ps + 64.0 * drift_ps;
      real block_ps = 16.0 * drift_ps + 1.0;
      real base_ppm = rx_ppm;
      real offset_ps;
      real predicted_ps;
      int waited;
      if (rx_ppm <= 0.0) begin
        bench_error("a timed search round needs a fast lane clock");
        return;
      end
      forever begin
        lane_edge_offset(offset_ps);
        if (offset_ps > approach_ps) begin
          cycles(int'((offset_ps - approach_ps) / drift_ps));
          continue;
        end
        find_block_start(lane, waited);
        predicted_ps = offset_ps - drift_ps * (waited + lead);
        if (predicted_ps >= target_ps && predicted_ps <= target_ps + block_ps)
          break;
        if (predicted_ps < target_ps)
          cycles(int'((offset_ps + core_period_ns * 1000.0 - approach_ps) / drift_ps));
      end

      // Shorten the next half period, which ends before the next core edge
      rx_ppm = base_ppm + (predicted_ps - target_ps) / (core_period_ns * 500.0) * 1.0e6;
      @(vif.rx_clk);
      rx_ppm = base_ppm;
    endtask

    task search_summary(string group);
      note($sformatf("%s: %0d searches so far, %0d missed, link up at most %0d cycles after the release", group,
                     search_rounds, search_failures, search_up_longest));
    endtask

    // Realign on a TRAIN run with lanes 0 and 1 silent and the spare lane 8 late by DESKEW_DEPTH - 1
    // words (six at the default depth). Wire 1 of lane 8 is stuck at 0, which spoils the plain
    // tail 0xA (its filler and plain TRAIN words, so it never waits itself) and keeps the
    // complemented tail 0x5. When lanes 2 to 7 wait full on the third block, lane 8 is later than
    // their wait and still shows complemented words of the second block, so exactly 7 of 9 lanes
    // hold TRAIN words and the full FIFO is a train error.
    task complemented_late_spare();
      bit [31:0] status;
      int        runs_before;
      note("resetting both ends for a TRAIN run with lanes 0 and 1 silent and lane 8 late");
      hold_both_ends_in_reset();
      foreach (rx_skew[p])
        rx_skew[p] = 0;
      release_both_ends();
      wait_link_up(3000, "before the TRAIN run with two silent lanes");
      reg_write(REG_IRQ_STATUS, 32'h1F);
      reg_expect(REG_STATUS, 32'h100, 0, "STATUS train error after link up");
      cycles(300);
      runs_before = partner_runs_sent;

      // Silence two lanes and delay the spare while the lane domain is in reset
      @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b0;
      rx_stuck_lane = 0;
      rx_stuck_lane2 = 1;
      rx_stuck_value = 0;
      rx_stuck_wire = 20 * 8 + 1;
      rx_skew[8] = DESKEW_DEPTH - 1;
      repeat (10) @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b1;
      `WAIT_UNTIL(partner_runs_sent > runs_before, 1000, "TRAIN run after the lane reset with two silent lanes")
      cycles(200);
      reg_read(REG_STATUS, status);
      note($sformatf("STATUS %h after the TRAIN run with lane 8 late", status));
      check(status[8] == 1, "STATUS shows no train error with 7 lanes in TRAIN words, lane 8 complemented");
      check(status[2] == 0, "STATUS shows the receiver aligned with two silent lanes");
      reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS train error with lane 8 complemented");

      rx_stuck_lane = -1;
      rx_stuck_lane2 = -1;
      rx_stuck_wire = -1;
      rx_skew[8] = 0;
    endtask

    // Lane 2 early by 14 words, which the repeating TRAIN count aliases to 2 words late. The lane
    // domain leaves reset just after the other lanes' word with count 15, so lane 2 holds the next
    // one first and fills its FIFO while the others carry the previous block. That full FIFO must
    // be a train error, whatever alignment the next block gives.
    task aliased_early_lane();
      int waited = 0;
      note("releasing the lane domain during training with lane 2 early by 14 words");
      hold_both_ends_in_reset();
      foreach (rx_skew[p])
        rx_skew[p] = (p == 2) ? 0 : 14;
      #(core_period_ns / 4.0);
      vif.core_rst_n = 1'b1;
      vif.partner_reset = 1'b0;
      cycles(100);
      reg_write(REG_IRQ_STATUS, 32'h1F);

      // Find the word with count 15 on lane 3, on the lane clock
      do begin
        @(posedge vif.rx_clk);
        waited++;
      end while ((vif.rx_lane[79:60] & 20'hFF0FF) != 20'hD20FA && waited < 200);
      check(waited < 200, "no TRAIN word with count 15 on lane 3 within 200 lane cycles");

      // Release the lane domain one word ahead of lane 3's next word with count 15. The reset
      // synchronizer lets the FIFOs write from the second or third word on, so lane 3's word is
      // missed and lane 2's, two words later, is the first.
      repeat (15) @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b1;
      cycles(60);
      reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS train error with lane 2 early by 14 words");
      hold_both_ends_in_reset();
      foreach (rx_skew[p])
        rx_skew[p] = 0;
    endtask

    // Spare lane 8 stuck at 0 with the lane clock 500 ppm fast, and lane 2 the earliest by the
    // skew tolerance. Every SKIP slot then carries eight SKIP words and a dead spare, and must
    // still be removed, or in 12,000 cycles the aligned FIFOs gain the words that overflow them.
    task stuck_spare_skips();
      int recover_before;
      note($sformatf("resetting both ends with the spare lane 8 stuck at 0, lane 2 early by %0d words, 500 ppm",
                     SKEW_TOLERANCE));
      hold_both_ends_in_reset();
      foreach (rx_skew[p])
        rx_skew[p] = (p == 2) ? 0 : SKEW_TOLERANCE;
      rx_ppm = 500.0;
      rx_stuck_lane = 8;
      rx_stuck_value = 0;
      release_both_ends();
      wait_link_up(2000, "training with the spare lane stuck");
      reg_write(REG_IRQ_STATUS, 32'h1F);
      recover_before = tx_recover_flits;
      expect_link_stable = 1;
      background_on = 1;
      cycles(12000);
      background_on = 0;
      wait_idle(6000, "traffic with the spare lane stuck");
      expect_link_stable = 0;
      check(tx_recover_flits == recover_before, "the receiver lost alignment with the spare lane stuck at 500 ppm");
      counters_expect(0, 0, 0, 0, 0, "with the spare lane stuck at 500 ppm");
      reg_expect(REG_STATUS, 32'h100, 0, "STATUS train error with the spare lane stuck");
      reg_expect(REG_IRQ_STATUS, 32'h8, 0, "IRQ_STATUS train error with the spare lane stuck");
      rx_stuck_lane = -1;
    endtask

    // Spoil every pair of lanes in SKIP flits that reach the checker, once clearing bits that the
    // SKIP word sets and once setting bits that it clears. Seven lanes still carry the word, so
    // each one is a pattern flit and must leave the error counters alone.
    task skip_lane_pairs();
      string     missed = "";
      int        interval_before = partner_skip_interval;
      int        recover_before = tx_recover_flits;
      int        spoiled = 0;
      int        crc_before;
      int        crc_after;
      bit [19:0] ways[2] = '{20'h41008, 20'h80100};
      string     way_names[2] = '{"cleared", "set"};
      note("SKIP flits with every pair of lanes spoiled, set bits cleared and clear bits set");
      partner_skip_interval = 24;
      reg_value(REG_CRC_ERRORS, crc_before);

      // Send one spoiled SKIP flit for each pair and way, and read the count after each
      for (int first = 0; first < 8; first++)
        for (int second = first + 1; second < 9; second++)
          for (int way = 0; way < 2; way++) begin
            spoil_skip_lanes = (9'd1 << first) | (9'd1 << second);
            spoil_skip_bits = ways[way];
            spoil_skip_flits = 1;
            `WAIT_UNTIL(spoil_skip_flits == 0, 200, "a SKIP flit to spoil")
            cycles(16);
            reg_value(REG_CRC_ERRORS, crc_after);
            if (crc_after != crc_before) begin
              string pair = $sformatf(" %0d and %0d %s", first, second, way_names[way]);
              if (missed != "")
                missed = {missed, ","};
              missed = {missed, pair};
            end
            crc_before = crc_after;
            spoiled++;
          end
      spoil_skip_bits = 20'h80100;
      partner_skip_interval = interval_before;
      note($sformatf("%0d spoiled SKIP flits sent", spoiled));
      check(missed == "", $sformatf("CRC_ERROR_COUNT rose on SKIP flits with two spoiled lanes:%s", missed));
      check(tx_recover_flits == recover_before, "the DUT entered recovery on SKIP flits with two spoiled lanes");
      counters_expect(0, 0, 0, 0, 0, "after SKIP flits with two spoiled lanes");
    endtask

    // Hold the DUT in DOWN for 12,000 cycles with the lane clock 500 ppm fast. The partner
    // trains all that time, and only the SKIP flits between its TRAIN blocks keep the DUT's
    // aligned lane FIFOs from gaining the six words that overflow them.
    task skips_in_training();
      bit [31:0] status;
      int        skips_before;
      real       ppm_before = rx_ppm;
      wait_idle(6000, "traffic before the long training");
      partner_skip_all_slots = 1;
      note("holding the DUT in DOWN with the lane clock 500 ppm fast");
      rx_ppm = 500.0;
      expect_link_stable = 0;
      reg_write(REG_CTRL, 0);
      `WAIT_UNTIL(!partner_up, 1000, "partner link down after link_enable was cleared")
      cycles(100);
      reg_write(REG_IRQ_STATUS, 32'h1F);
      skips_before = partner_stream_skips;
      cycles(12000);
      reg_read(REG_STATUS, status);
      note($sformatf("%0d SKIP flits between the partner's TRAIN blocks, STATUS %h", partner_stream_skips - skips_before,
                     status));
      check(partner_stream_skips - skips_before >= 20, "the partner sent too few SKIP flits between its TRAIN blocks");
      check(status[1:0] == 0, "STATUS shows no state DOWN with link_enable clear");
      check(status[2] == 1, "STATUS shows the receiver not aligned on the partner's TRAIN blocks");
      check(status[8] == 0, "STATUS shows a train error with SKIP flits between the TRAIN blocks");
      reg_expect(REG_IRQ_STATUS, 32'h8, 0, "IRQ_STATUS train error with SKIP flits between the TRAIN blocks");
      reg_write(REG_CTRL, 1);
      wait_link_up(3000, "after the long training");
      background_on = 1;
      cycles(400);
      background_on = 0;
      wait_idle(4000, "traffic after the long training");
      rx_ppm = ppm_before;
      partner_skip_all_slots = 0;
    endtask

    // RREADY held low under read traffic
    task test_rready_hold();
      int stalls_before;
      bring_up();
      expect_link_stable = 1;
      for (int i = 0; i < 48; i++)
        local_read(8'(i % 16), 48'h0009_0000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      for (int i = 0; i < 16; i++)
        remote_write(8'(i % 4), 48'h000A_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
      `WAIT_UNTIL(s_reads_done >= 1, 2000, "first read")
      s_rready_mode = 2;
      stalls_before = partner_release_stalls;
      note("holding RREADY low for 5000 cycles");
      for (int i = 0; i < 16; i++)
        local_write(8'(30), 48'h000B_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
      cycles(5000);
      s_rready_mode = 0;
      note($sformatf("RREADY released, the partner waited on the release pointer for %0d slots",
                     partner_release_stalls - stalls_before));
      wait_idle(10000, "rready_hold");
      counters_expect(0, 0, 0, 0, 0, "after the RREADY hold");
      check(partner_timer_replays == 0, "the partner's replay timer expired during the hold");
      check(partner_release_stalls - stalls_before > 1000, "the hold never filled the reorder window");
      check(s_open_reads_max == 32, $sformatf("at most %0d reads were open at once, the port takes 32", s_open_reads_max));
      check(partner_link_downs == 0, "the partner took the link down");
      check_memories();

      // Hold BREADY so that B flits queue in the slave port, then drain them
      note("holding BREADY low for 300 cycles, three times");
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 24; i++)
          local_write(8'(i % 8), 48'h000B_1000_0000 + 48'(24 * round + i) * 48'h100, 1 + i % 4, 3'd4, 0);
        s_bready_mode = 2;
        cycles(300);
        s_bready_mode = 0;
        wait_idle(4000, "after a BREADY hold");
      end

      // Hold the m_axi slave so that W beats queue in the master port
      note("holding the m_axi slave for 300 cycles under write bursts");
      for (int i = 0; i < 8; i++)
        remote_write(8'(i % 4), 48'h000A_1000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
      m_ready_mode = 2;
      cycles(300);
      m_ready_mode = 0;
      wait_idle(6000, "after the m_axi hold");
      counters_expect(0, 0, 0, 0, 0, "after the BREADY and m_axi holds");
      check_memories();

      write_after_read();
      locked_bursts_stall();
      counters_expect(0, 0, 0, 0, 0, "after writes held behind reads and responses");
    endtask

    // Narrow writes with partial strobes, and two read IDs interleaved beat by beat
    task test_narrow_interleave();
      int hdr_before;
      int data_before;
      bring_up();
      note("narrow and partial-strobe writes");
      for (int i = 0; i < 8; i++)
        local_write(8'(i), 48'h000C_0000_0000 + 48'(i) * 48'h100 + 48'(4 * (i % 4)), 16, 3'd2, 1 + i % 2);
      for (int i = 0; i < 4; i++)
        local_write(8'(8 + i), 48'h000C_1000_0000 + 48'(i) * 48'h100, 16, 3'd4, 3);
      for (int i = 0; i < 4; i++)
        local_write(8'(12 + i), 48'h000C_2000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
      for (int i = 0; i < 4; i++)
        remote_write(8'(i), 48'h000D_0000_0000 + 48'(i) * 48'h100, 16, 3'd2, 2);
      wait_idle(6000, "narrow writes");
      note($sformatf("largest 16-beat write: %0d flits", flits_per_burst_max));
      check(flits_per_burst_max <= 19, $sformatf("a narrow 16-beat write took %0d flits", flits_per_burst_max));
      check(flits_per_burst_max >= 18, "no partial-strobe burst carried a WSTRB flit");

      note("narrow reads");
      for (int i = 0; i < 4; i++) begin
        local_read(8'(i), 48'h000C_0000_0000 + 48'(i) * 48'h100, 16, 3'd2);
        remote_read(8'(i), 48'h000D_0000_0000 + 48'(i) * 48'h100, 16, 3'd2);
      end
      wait_idle(4000, "narrow reads");

      note("two read IDs interleaved beat by beat on m_axi");
      m_interleave = 1;
      partner_interleave = 1;
      for (int pair = 0; pair < 4; pair++) begin
        bit [47:0] base = (pair == 3) ? 48'hF00E_0000_0000 : 48'h000E_0000_0000;
        hdr_before = tx_r_hdr_flits;
        data_before = tx_r_data_flits;
        remote_read(8'(100 + pair), base + 48'(pair) * 48'h1000, 16, 3'd4);
        remote_read(8'(110 + pair), base + 48'(pair) * 48'h1000 + 48'h800, 16, 3'd4);
        local_read(8'(120 + pair), base + 48'(pair) * 48'h1000, 16, 3'd4);
        local_read(8'(121 + pair), base + 48'(pair) * 48'h1000 + 48'h800, 16, 3'd4);
        wait_idle(3000, "interleaved reads");
        note($sformatf("pair %0d: %0d R_HDR and %0d data flits", pair, tx_r_hdr_flits - hdr_before,
                       tx_r_data_flits - data_before));
        check(tx_r_data_flits - data_before == 32, "interleaved reads did not take one data flit a beat");
        // Region F changes the response at beat 5 of each burst, which costs two more headers each
        check(tx_r_hdr_flits - hdr_before <= (pair == 3 ? 6 : 2),
              $sformatf("interleaved reads took %0d R_HDR flits", tx_r_hdr_flits - hdr_before));
      end
      m_interleave = 0;
      partner_interleave = 0;
      check_memories();
    endtask

    // Each reset alone in mid-traffic
    task pulse_lane_reset();
      @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b0;
      repeat (10) @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b1;
    endtask

    task test_resets();
      int downs_before;
      int runs_before;
      int crc_before;
      int nak_before;
      bit [31:0] value;
      bring_up();
      s_valid_gaps = 10;
      s_bready_mode = 1;
      m_ready_mode = 1;
      background_on = 1;
      cycles(600);

      note("core reset in mid-traffic");
      downs_before = partner_link_downs;
      #(core_period_ns * 0.37);
      vif.core_rst_n = 1'b0;
      background_on = 0;
      cycles(10);
      #(core_period_ns / 4.0);
      vif.core_rst_n = 1'b1;
      local_write(8'(70), 48'h0010_0000_0000, 4, 3'd4, 0);
      local_read(8'(71), 48'h0010_1000_0000, 4, 3'd4);
      begin
        int reset_end = cycle_count;
        int reads_before = s_reads_accepted;
        int writes_before = s_writes_accepted;
        `WAIT_UNTIL(s_reads_accepted > reads_before || s_writes_accepted > writes_before, 4000,
                    "first access after the core reset")
        note($sformatf("first access after the core reset taken %0d cycles after its end, link %s",
                       cycle_count - reset_end, vif.sb_link_up ? "up" : "not up"));
      end
      `WAIT_UNTIL(partner_link_downs >= downs_before + 1, 2000, "link down at the partner after the core reset")
      wait_link_up(4000, "after the core reset");
      note("link back up after the core reset");
      wait_idle(3000, "first access after the core reset");
      counters_expect(0, 0, 0, 0, 0, "after the core reset");
      background_on = 1;
      cycles(600);

      note("lane reset in mid-traffic");
      expect_link_stable = 1;
      downs_before = partner_link_downs;
      @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b0;
      repeat (10) @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b1;
      local_write(8'(72), 48'h0010_2000_0000, 4, 3'd4, 0);
      local_read(8'(73), 48'h0010_3000_0000, 4, 3'd4);
      cycles(2000);
      check(partner_link_downs == downs_before, "the lane reset took the link down");
      check(partner_runs_sent > 0, "the lane reset did not lead to a TRAIN run");

      // Reset the lane domain again while the receiver watches the TRAIN run of its recovery
      note("lane reset during the TRAIN run of a recovery");
      runs_before = partner_runs_sent;
      pulse_lane_reset();
      `WAIT_UNTIL(partner_runs_sent > runs_before, 500, "TRAIN run after the lane reset")
      cycles(30);
      pulse_lane_reset();
      cycles(1500);
      check(partner_link_downs == downs_before, "a lane reset during a TRAIN run took the link down");
      background_on = 0;
      wait_idle(6000, "after the lane reset");
      background_on = 1;

      note("register reset in mid-traffic");
      inject_from_dut(TYPE_W, 2, 20'h00001);
      cycles(150);
      inject_from_dut(TYPE_R_HDR, 3, 20'h00002);
      cycles(150);
      inject_towards_dut(TYPE_W, 1, 20'h00004);
      cycles(300);
      reg_value(REG_CRC_ERRORS, crc_before);
      reg_value(REG_NAK_REPLAYS, nak_before);
      check(nak_before >= 2 && crc_before >= 1, "no counts to keep across the register reset");
      reg_write(REG_REPLAY_TIMEOUT, 2000);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      @(posedge vif.cfg_clk);
      #(core_period_ns * 0.6);
      vif.cfg_rst_n = 1'b0;
      repeat (6) @(posedge vif.cfg_clk);
      #(core_period_ns * 0.5);
      vif.cfg_rst_n = 1'b1;
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 1024, "REPLAY_TIMEOUT in the first cycle after the register reset");
      reg_expect(REG_IRQ_ENABLE, 32'h1F, 0, "IRQ_ENABLE after the register reset");
      reg_expect(REG_CTRL, 32'h1, 1, "CTRL after the register reset");
      reg_expect(REG_CRC_ERRORS, 32'hFFFF_FFFF, crc_before, "CRC_ERROR_COUNT across the register reset");
      reg_expect(REG_NAK_REPLAYS, 32'hFFFF_FFFF, nak_before, "NAK_REPLAY_COUNT across the register reset");
      reg_read(REG_STATUS, value);
      check(value[1:0] == 2, "STATUS shows the link down after the register reset");
      check(vif.sb_link_up == 1'b1, "sb_link_up is low after the register reset");
      cycles(500);
      background_on = 0;
      wait_idle(6000, "after the register reset");
      check(partner_link_downs == downs_before, "the register reset took the link down");
      interrupted_restripe();
      expect_link_stable = 0;
      partner_core_reset();
      skips_in_training();
      restart_in_training();
      reset_after_aligned_words(0);
      reset_after_aligned_words(1);
      stale_session_flits();
      enable_pulse_after_partner_up();
      partner_up_first_writes();
      print_nak_figure();
      print_restart_figure();
    endtask

    // Traffic both ways after a restart, which must cross in the new session
    task traffic_after_restart(int round, string what);
      bit [47:0] base = 48'h0019_0000_0000 + 48'(round) * 48'h1000;
      local_write(8'(40), base, 4, 3'd4, 0);
      local_read(8'(41), base + 48'h100, 2, 3'd4);
      remote_write(8'(42), base + 48'h200, 4, 3'd4, 0);
      remote_read(8'(43), base + 48'h300, 2, 3'd4);
      wait_idle(2000, what);
      check_lines(1, base, 4, what);
      check_lines(0, base + 48'h200, 4, what);
    endtask

    // Reset the partner in UP, and restart it in its next training at each count of a block in
    // turn, once it has sent TRAIN words with its aligned bit. The new block's word with count 15
    // thus reaches the DUT at every count of the DUT's own block, the last word (count 0)
    // included, where the DUT must judge the partner's aligned bit from that very word.
    task restart_in_training();
      for (int round = 0; round < 32; round++) begin
        int restarts_before = partner_restarts;
        int count = 15 - round % 16;
        wait_idle(3000, "traffic before a restart in training");
        note($sformatf("partner reset in UP, then a restart at count %0d of its first aligned TRAIN words", count));
        partner_restart_count = count;
        #(core_period_ns * 0.3);
        vif.partner_reset = 1'b1;
        cycles(4 + round / 16);
        #(core_period_ns / 4.0);
        vif.partner_reset = 1'b0;
        `WAIT_UNTIL(partner_restarts > restarts_before, 2000, "the partner's restart in training")
        wait_link_up(3000, $sformatf("after a restart at count %0d", count));
        traffic_after_restart(round, "traffic after a restart in training");
      end
    endtask

    // Reset one end, and reset it again for 2 cycles once it has sent TRAIN words with its aligned
    // bit, with zeros on its lanes meanwhile. The other end may enter UP inside the short reset, and
    // must come down again on the TRAIN block without either flag that follows it.
    task reset_after_aligned_words(bit dut_end);
      string who = dut_end ? "DUT" : "partner";
      for (int round = 0; round < 16; round++) begin
        int flagged_before;
        int count = 15 - round;
        wait_idle(3000, "traffic before a short reset during training");
        if (dut_end)
          note($sformatf("DUT reset, then reset again for 2 cycles after %0d TRAIN words with its aligned bit",
                         round + 1));
        else
          note($sformatf("partner reset, then reset again for 2 cycles after its aligned TRAIN word with count %0d",
                         count));
        #(core_period_ns * 0.3);
        if (dut_end) begin
          // The partner shows its aligned bit clear, so that the DUT goes on training
          partner_hide_aligned = 1;
          vif.core_rst_n = 1'b0;
        end else begin
          partner_hold_training = 1;
          vif.partner_reset = 1'b1;
        end
        cycles(10);
        #(core_period_ns / 4.0);
        flagged_before = tx_train_flagged;
        if (dut_end) begin
          vif.core_rst_n = 1'b1;
          `WAIT_UNTIL(tx_train_flagged >= flagged_before + round + 1, 2000,
                      "TRAIN words with the aligned bit from the DUT")
        end else begin
          vif.partner_reset = 1'b0;
          `WAIT_UNTIL(partner_aligned_words > 0 && partner_train_word == count, 2000,
                      "TRAIN words with the aligned bit from the partner")
        end
        #(core_period_ns * 0.3);
        partner_hide_aligned = 0;
        partner_hold_training = 0;
        if (dut_end)
          vif.core_rst_n = 1'b0;
        else
          vif.partner_reset = 1'b1;
        cycles(2);
        #(core_period_ns / 4.0);
        if (dut_end)
          vif.core_rst_n = 1'b1;
        else
          vif.partner_reset = 1'b0;
        wait_link_up(3000, $sformatf("after a 2-cycle %s reset during training (round %0d)", who, round));
        traffic_after_restart(32 * int'(dut_end) + round + 100, "traffic after a 2-cycle reset during training");
      end
    endtask

    // The DUT restarts, by a core reset or by link_enable, and is back in training while the
    // partner goes up as if on an aligned word of the DUT's earlier session. The partner sends
    // writes and reads for 24 slots and goes down again. Its own TRAIN words show the aligned bit
    // clear meanwhile, so the DUT stays in training. None of those flits may reach the DUT's
    // ports, before or after the next link up, and the next session's flits with the same
    // sequence numbers must not be taken for duplicates.
    task stale_session_flits();
      for (int round = 0; round < 12; round++) begin
        bit [127:0] expected_before[bit [47:0]];
        bit [47:0]  base = 48'h001B_0000_0000 + 48'(round) * 48'h1000;
        int         downs_before;
        wait_idle(3000, "traffic before a short partner session");
        downs_before = partner_link_downs;
        note($sformatf("DUT restart by %s, partner up after %0d aligned TRAIN blocks for 24 slots",
                       round % 2 == 0 ? "core reset" : "link_enable", round / 4));
        if (round % 2 == 0) begin
          #(core_period_ns * 0.3);
          vif.core_rst_n = 1'b0;
          cycles(10 + round);
          #(core_period_ns / 4.0);
          vif.core_rst_n = 1'b1;
        end else begin
          reg_write(REG_CTRL, 0);
          `WAIT_UNTIL(!vif.sb_link_up, 1000, "link down after link_enable was cleared")
        end
        `WAIT_UNTIL(partner_link_downs > downs_before, 1000, "partner link down after the DUT's restart")

        // Queue the short session's traffic; it never completes, so keep the memory expectations
        expected_before = local_expected;
        for (int i = 0; i < 2; i++) begin
          remote_write(8'(44 + i), base + 48'(i) * 48'h100, 4, 3'd4, 0);
          remote_read(8'(46 + i), base + 48'h800 + 48'(i) * 48'h100, 2, 3'd4);
        end
        partner_rogue_up_blocks = round / 4;
        partner_rogue_up_slots = 24;
        partner_hide_aligned = 1;
        if (round % 2 == 1)
          reg_write(REG_CTRL, 1);
        `WAIT_UNTIL(partner_rogue_up_slots == 0, 2000, "the partner's short session")
        `WAIT_UNTIL(partner_link_downs > downs_before + 1, 200, "the end of the partner's short session")
        partner_hide_aligned = 0;
        local_expected = expected_before;
        wait_link_up(3000, "after the partner's short session");
        cycles(100);
        check(m_aw_expect.size() == 0 && m_ar_expect.size() == 0, "write or read expected at m_axi after the short session");
        traffic_after_restart(64 + round, "traffic after the partner's short session");
      end
    endtask

    // Clear link_enable and set it again with two register writes back to back. The span between
    // the two write responses stands for the time that link_enable is clear, mostly under a block.
    task enable_pulse(output int span);
      lite_cmd_t command = '0;
      int first_response;
      command.write = 1;
      command.addr = REG_CTRL;
      command.strb = 4'hF;
      command.data = 0;
      lite_cmd_q.push_back(command);
      command.data = 1;
      lite_cmd_q.push_back(command);
      `WAIT_UNTIL(lite_result_q.size() >= 1, 200, "the first write of the link_enable pulse")
      first_response = cycle_count;
      `WAIT_UNTIL(lite_result_q.size() >= 2, 200, "the second write of the link_enable pulse")
      span = cycle_count - first_response;
      while (lite_result_q.size() > 0) begin
        lite_result_t result = lite_result_q.pop_front();
        check(result.bresp == RESP_OKAY, "a write of the link_enable pulse was not answered OKAY");
      end
    endtask

    // The partner goes up on the DUT's aligned TRAIN words, and link_enable of the DUT is cleared for
    // about a block before the DUT can follow. The partner then holds no flit of the session,
    // so only a DUT block with the aligned bit clear throughout takes it down. Without the clear
    // blocks after DOWN the DUT's next block is clear and then aligned, and the DUT trains forever
    // against a partner in UP. The partner shows its aligned bit only in the last word of a block
    // and goes up on it. SKIP flits ahead of that block move it, and with it the pulse, over each
    // count of the DUT's block in turn, and the pulse starts 0 or 4 cycles after the partner's link up.
    task enable_pulse_after_partner_up();
      for (int round = 0; round < 32; round++) begin
        int skips = round % 16;
        int delay = 4 * (round / 16);
        int downs_before = partner_link_downs;
        int unaligned_before = partner_unaligned_block_downs;
        int flagged_before;
        int span;
        wait_idle(3000, "traffic before a link_enable pulse");
        note($sformatf("link_enable pulse %0d cycles after the partner went up, %0d SKIP flits ahead of its last block",
                       delay, skips));

        // Restart the link with the partner's aligned bit hidden
        partner_hide_aligned = 1;
        reg_write(REG_CTRL, 0);
        `WAIT_UNTIL(partner_link_downs > downs_before, 1000, "partner link down after link_enable was cleared")
        reg_write(REG_CTRL, 1);
        flagged_before = tx_train_flagged;
        `WAIT_UNTIL(tx_train_flagged >= flagged_before + 16, 2000, "a block of TRAIN words with the aligned bit from the DUT")

        // Let the partner go up on the DUT's aligned words, then pulse link_enable
        partner_training_skips = skips;
        partner_show_aligned_count = 0;
        `WAIT_UNTIL(partner_up, 200, "the partner going up on the DUT's aligned TRAIN words")
        cycles(delay);
        enable_pulse(span);
        if (span > longest_pulse)
          longest_pulse = span;

        wait_link_up(3000, $sformatf("after a link_enable pulse (%0d SKIP flits, delay %0d)", skips, delay));
        if (partner_unaligned_block_downs > unaligned_before) begin
          race_rounds = race_rounds + 1;
          note($sformatf("pulse of %0d cycles, the partner went down on a TRAIN block of the DUT with the aligned bit clear throughout",
                         span));
        end else
          note($sformatf("pulse of %0d cycles, the partner did not go down on a clear TRAIN block of the DUT", span));
        traffic_after_restart(200 + round, "traffic after a link_enable pulse");
      end
      note($sformatf("%0d of 32 pulses left the partner in UP with no flit of the session, pulses of up to %0d cycles",
                     race_rounds, longest_pulse));
      check(race_rounds > 0, "no link_enable pulse left the partner in UP with no flit of the session");
    endtask

    // The partner goes up on the DUT's aligned TRAIN words while the DUT is still in training, with
    // writes queued, so that its first flits reach the DUT before the DUT's link up. The partner's
    // last TRAIN block began after the DUT sent its aligned bit, so the DUT's window is open and
    // takes those flits. The DUT must then send no NAK and the partner must replay nothing. SKIP
    // flits ahead of the partner's last block move its link up over each count of the DUT's block.
    task partner_up_first_writes();
      for (int round = 0; round < 16; round++) begin
        bit [47:0] base = 48'h001C_0000_0000 + 48'(round) * 48'h1000;
        int downs_before;
        int flagged_before;
        int naks_before;
        int nak_replays_before;
        int timer_replays_before;
        int ahead;
        wait_idle(3000, "traffic before the partner goes up first");
        note($sformatf("partner up ahead of the DUT with writes queued, %0d SKIP flits ahead of its last block", round));

        // Restart the link with the partner's aligned bit hidden
        downs_before = partner_link_downs;
        partner_hide_aligned = 1;
        reg_write(REG_CTRL, 0);
        `WAIT_UNTIL(partner_link_downs > downs_before, 1000, "partner link down after link_enable was cleared")
        reg_write(REG_CTRL, 1);
        flagged_before = tx_train_flagged;
        `WAIT_UNTIL(tx_train_flagged >= flagged_before + 16, 2000, "a block of TRAIN words with the aligned bit from the DUT")

        // Queue the partner's writes, then let it show its aligned bit in the last word of a block and go up
        for (int i = 0; i < 4; i++)
          remote_write(8'(56 + i), base + 48'(i) * 48'h100, 4, 3'd4, 0);
        remote_read(8'(60), base + 48'h800, 2, 3'd4);
        naks_before = tx_nak_flits;
        nak_replays_before = partner_nak_replays;
        timer_replays_before = partner_timer_replays;
        ahead = partner_flits_ahead;
        partner_training_skips = round;
        `WAIT_UNTIL(partner_training_skips == 0, 100, "SKIP flits of the partner ahead of a TRAIN block")
        partner_show_aligned_count = 0;
        `WAIT_UNTIL(partner_up, 200, "the partner going up on the DUT's aligned TRAIN words")
        wait_link_up(3000, "after the partner went up first");
        wait_idle(3000, "writes of the partner sent ahead of the DUT's link up");
        ahead = partner_flits_ahead - ahead;
        early_partner_flits = early_partner_flits + ahead;
        note($sformatf("%0d flits of the partner went out before the DUT's first flit", ahead));

        check(tx_nak_flits == naks_before,
              $sformatf("the DUT sent %0d CTRL flits with a NAK after the partner went up first", tx_nak_flits - naks_before));
        check(partner_nak_replays == nak_replays_before && partner_timer_replays == timer_replays_before,
              $sformatf("the partner replayed %0d NAK ranges and %0d times on its timer after it went up first",
                        partner_nak_replays - nak_replays_before, partner_timer_replays - timer_replays_before));
        for (int i = 0; i < 4; i++)
          check_lines(0, base + 48'(i) * 48'h100, 4, "writes of the partner sent ahead of the DUT's link up");
      end
      check(early_partner_flits > 0, "no flit of the partner went out before the DUT's link up");
    endtask

    // Reset the lane domain between a restripe request and its marker. The receiver realigns
    // on its old map, finds no failing lane, and repeats the request, which the partner answers
    // with the marker sequence again once its holdoff has passed.
    task interrupted_restripe();
      int markers_before = partner_markers_sent;
      note("lane reset between a restripe request and its marker");
      reg_write(REG_LANE_THRESHOLD, 1);
      background_on = 1;
      inject_towards_dut(TYPE_W, 6, 20'h00100);
      `WAIT_UNTIL(partner_markers_sent > markers_before, 2000, "restripe request at the lane error threshold")
      @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b0;
      repeat (10) @(posedge vif.rx_clk);
      #(core_period_ns * 0.3);
      vif.rx_rst_n = 1'b1;
      `WAIT_UNTIL(partner_markers_sent > markers_before + 1, 3000, "repeated restripe request")
      cycles(300);
      background_on = 0;
      wait_idle(6000, "after the interrupted restripe");
      status_expect(2, 6, 8, "after the interrupted restripe");
      check(partner_tx_spare == 6, $sformatf("the partner transmits with spare lane %0d, expected 6", partner_tx_spare));
    endtask

    // The partner stops answering, then corrupts everything
    task test_link_failure();
      int beats_at_freeze;
      int b_at_freeze;
      int downs_before;
      int slverr_beats;
      int slverr_writes;
      int flagged_before;
      int answered_before;
      int waited = 0;
      bit [31:0] status;
      bring_up();
      reg_write(REG_REPLAY_TIMEOUT, 128);
      reg_write(REG_RECOVERY_TIMEOUT, 600);
      reg_write(REG_IRQ_STATUS, 32'h1F);

      note("opening a write burst and a read on m_axi");
      m_hold_reads = 1;
      remote_write(8'(90), 48'h0011_0000_0000, 16, 3'd4, 0, 8);
      remote_read(8'(91), 48'h0011_1000_0000, 16, 3'd4);
      while (!(rm_aw_q.size() == 0 && rm_w_q.size() == 0 && m_aw_expect.size() == 0 && m_w_expect.size() == 0 &&
               m_reads_seen > 0))
        @(posedge vif.core_clk);

      note("local writes and reads outstanding, then the partner falls silent");
      for (int i = 0; i < 4; i++) begin
        local_write(8'(i), 48'h0012_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
        local_read(8'(4 + i), 48'h0013_0000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      end
      `WAIT_UNTIL(partner_r_beats_sent >= 24, 3000, "the partner's first read beats")
      partner_freeze = 1;
      beats_at_freeze = partner_r_beats_sent;
      b_at_freeze = partner_b_sent;
      s_err_window = 1;
      m_cleanup_ok = 1;
      downs_before = partner_link_downs;

      // New requests leave flits unacknowledged, so the replay timer runs
      for (int i = 0; i < 2; i++) begin
        local_write(8'(i), 48'h0012_1000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
        local_read(8'(4 + i), 48'h0013_1000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      end
      `WAIT_UNTIL(!vif.sb_link_up, 6000, "link down after the retry limit")

      // Hold the issued read so that master-port cleanup cannot end. The node stays in DOWN,
      // whose TRAIN blocks carry neither flag, and the partner takes its link down on them.
      note("link down, holding the issued read on m_axi for 300 cycles");
      cycles(8);
      flagged_before = tx_train_flagged;
      answered_before = m_reads_answered;
      `WAIT_UNTIL(partner_link_downs >= downs_before + 1, 200, "partner link down on the TRAIN blocks of state DOWN")
      partner_freeze = 0;
      for (int i = 0; i < 6; i++) begin
        reg_read(REG_STATUS, status);
        check(status[1:0] == 0, $sformatf("STATUS link state %0d during cleanup with an issued read unanswered",
                                          status[1:0]));
        cycles(40);
      end
      if (status[2])
        note("receiver aligned during cleanup");
      else
        note("receiver not aligned during cleanup");
      check(m_reads_answered == answered_before, "the held read on m_axi was answered");
      check(tx_train_flagged == flagged_before,
            "the DUT sent TRAIN words with the aligned or link-up bit while its issued read was unanswered");
      check(!partner_up && !vif.sb_link_up, "the link came up while an issued read was unanswered");

      // Release the read, after whose last beat training may start
      m_hold_reads = 0;
      while (m_reads_answered == answered_before && tx_train_flagged == flagged_before && waited < 200) begin
        @(posedge vif.core_clk);
        waited++;
      end
      check(tx_train_flagged == flagged_before || m_reads_answered > answered_before,
            "the DUT sent TRAIN words with the aligned or link-up bit before its issued read was answered");
      check(m_reads_answered > answered_before, "the held read on m_axi was not answered after its release");
      wait_link_up(4000, "after the first link failure");
      check(tx_train_flagged > flagged_before, "the DUT came up without a TRAIN word carrying the aligned bit");
      wait_idle(3000, "cleanup after the first link failure");
      s_err_window = 0;
      m_cleanup_ok = 0;
      slverr_beats = 96 - beats_at_freeze;
      slverr_writes = 6 - b_at_freeze;
      note($sformatf("%0d read beats and %0d writes ended in SLVERR, %0d cleanup beats on m_axi", s_slverr_beats,
                     s_slverr_writes, m_cleanup_beats));
      check(s_slverr_beats == slverr_beats, $sformatf("%0d SLVERR read beats, expected %0d", s_slverr_beats, slverr_beats));
      check(s_slverr_writes == slverr_writes, $sformatf("%0d SLVERR writes, expected %0d", s_slverr_writes, slverr_writes));
      check(m_cleanup_beats == 8, $sformatf("the open m_axi burst got %0d cleanup beats, expected 8", m_cleanup_beats));
      check(m_pending_responses == 0, "m_axi responses after the link failure were not accepted");
      counters_expect(0, -1, 0, 0, 1, "after the first link failure");
      begin
        int timer_replays;
        reg_value(REG_TIMER_REPLAYS, timer_replays);
        check(timer_replays == 3 || timer_replays == 4,
              $sformatf("TIMER_REPLAY_COUNT %0d after a retry limit of 4", timer_replays));
      end
      reg_expect(REG_IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS after the first link failure");

      note("traffic after retraining");
      background_on = 1;
      cycles(800);
      background_on = 0;
      wait_idle(6000, "traffic after retraining");

      note("the partner corrupts everything");
      for (int i = 0; i < 4; i++) begin
        local_write(8'(i), 48'h0014_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
        local_read(8'(4 + i), 48'h0015_0000_0000 + 48'(i) * 48'h100, 16, 3'd4);
      end
      cycles(20);
      s_slverr_beats = 0;
      s_slverr_writes = 0;
      s_err_window = 1;
      partner_corrupt_all = 1;
      downs_before = partner_link_downs;
      `WAIT_UNTIL(!vif.sb_link_up, 3000, "link down after the recovery timeout")
      note("DUT link down after the recovery timeout");
      partner_corrupt_all = 0;
      `WAIT_UNTIL(partner_link_downs >= downs_before + 1, 3000, "partner link down after the second failure")
      wait_link_up(4000, "after the second link failure");
      wait_idle(3000, "cleanup after the second link failure");
      s_err_window = 0;
      counters_expect(-1, -1, -1, -1, 2, "after the second link failure");
      background_on = 1;
      cycles(800);
      background_on = 0;
      wait_idle(6000, "traffic after the second retraining");
      stale_responses();
      recovery_timeout_race();
      two_failing_lanes(1);
      two_failing_lanes(0);
      split_train_block();
      cleanup_with_write_data_held();
      cleanup_with_read_lists();
    endtask

    // A TRAIN block without the link-up bit that flits split in two is no partner restart
    task split_train_block();
      int downs_before = partner_link_downs;
      int dut_downs_before;
      wait_idle(6000, "traffic before the split TRAIN block");
      reg_value(REG_LINK_DOWNS, dut_downs_before);
      expect_link_stable = 1;
      note("TRAIN block without the link-up bit, split by 20 slots of IDLE and CTRL flits");
      split_train_words = 0;
      split_train_gap = 20;
      `WAIT_UNTIL(split_train_gap < 0, 2000, "the split TRAIN block")
      cycles(100);
      check(partner_link_downs == downs_before, "the partner took the link down after a split TRAIN block");
      reg_expect(REG_LINK_DOWNS, 32'hFFFF_FFFF, 32'(dut_downs_before), "LINK_DOWN_COUNT after a split TRAIN block");
      background_on = 1;
      cycles(200);
      background_on = 0;
      wait_idle(6000, "traffic after the split TRAIN block");
      expect_link_stable = 0;
    endtask

    // Take the link down with WREADY held low behind six 4-beat remote writes. Four addresses
    // have been taken, the fifth waits in the queue's output register for a burst to close, and
    // the sixth is stored. Only the three beats at the port, in the slice and in the output
    // register keep their data, and the fifth and sixth addresses must never appear.
    task cleanup_with_write_data_held();
      wbeat_entry_t kept[$];
      axi_addr_t    bursts[6];
      int           downs_before = partner_link_downs;
      int           cleanup_before = m_cleanup_beats;
      wait_idle(6000, "traffic before holding write data");

      // Fill the address queue behind four open bursts, so that its storage wraps, then let it
      // drain in order
      note("twelve remote 2-beat writes with WREADY held low for 100 cycles");
      m_w_stop = 1;
      for (int i = 0; i < 12; i++)
        remote_write(8'(110 + i), 48'h0017_0000_0000 + 48'(i) * 48'h100, 2, 3'd4, 0);
      `WAIT_UNTIL(rm_aw_q.size() == 0 && rm_w_q.size() == 0, 2000, "the partner sending twelve writes")
      cycles(100);
      check(m_aw_expect.size() == 8, $sformatf("%0d write addresses not taken at m_axi, expected 8", m_aw_expect.size()));
      m_w_stop = 0;
      wait_idle(3000, "twelve writes after WREADY was held");

      note("six remote 4-beat writes with WREADY held low on m_axi");
      m_w_stop = 1;
      for (int i = 0; i < 6; i++) begin
        addr_entry_t e;
        e.tag = new_tag();
        e.a = make_addr(8'(100 + i), 48'h0016_0000_0000 + 48'(i) * 48'h100, 4, 3'd4);
        e.a.burst = 2'd1;
        bursts[i] = e.a;
        rm_aw_q.push_back(e);
        for (int beat = 0; beat < 4; beat++) begin
          wbeat_entry_t w;
          w.tag = e.tag;
          w.data = random_data();
          w.strb = 16'hFFFF;
          w.last = beat == 3;
          rm_w_q.push_back(w);
        end
      end
      `WAIT_UNTIL(rm_aw_q.size() == 0 && rm_w_q.size() == 0, 2000, "the partner sending six writes")
      cycles(60);
      check(vif.m_axi_wvalid && !vif.m_axi_awvalid, "m_axi shows no held write beat, or an address beyond four bursts");
      check(m_aw_expect.size() == 2, $sformatf("%0d write addresses not taken at m_axi, expected 2", m_aw_expect.size()));
      check(m_w_expect.size() == 24, $sformatf("%0d write beats not taken at m_axi, expected 24", m_w_expect.size()));
      for (int i = 0; i < 3 && i < m_w_expect.size(); i++)
        kept.push_back(m_w_expect[i]);

      note("clearing link_enable with the beats held");
      m_cleanup_ok = 1;
      reg_write(REG_CTRL, 0);
      `WAIT_UNTIL(!vif.sb_link_up, 1000, "link down after link_enable was cleared")
      `WAIT_UNTIL(partner_link_downs > downs_before, 1000, "partner link down after link_enable was cleared")
      cycles(20);
      m_aw_expect.delete();
      m_w_expect.delete();
      foreach (kept[i])
        m_w_expect.push_back(kept[i]);
      m_w_stop = 0;
      `WAIT_UNTIL(m_w_expect.size() == 0 && m_pending_responses == 0 && !vif.m_axi_wvalid, 1000,
                  "the held write beats and cleanup on m_axi")
      cycles(50);
      check(m_cleanup_beats - cleanup_before == 13,
            $sformatf("%0d cleanup beats for four open bursts with three beats kept, expected 13",
                      m_cleanup_beats - cleanup_before));
      check(!vif.m_axi_awvalid && !vif.m_axi_wvalid, "m_axi presents a request after cleanup");
      m_cleanup_ok = 0;

      // Check that only the three kept beats reached memory
      foreach (bursts[i])
        for (int beat = 0; beat < 4; beat++) begin
          bit [47:0]  line = line_of(beat_address(bursts[i], beat));
          bit [127:0] want = (i == 0 && beat < kept.size()) ? kept[beat].data : default_line(line, 0);
          check(mem_read(line, 0) == want,
                $sformatf("m_axi memory line %h after cleanup holds %h, expected %h", line, mem_read(line, 0), want));
        end

      reg_write(REG_CTRL, 1);
      wait_link_up(4000, "after cleanup with write data held");
      background_on = 1;
      cycles(300);
      background_on = 0;
      wait_idle(6000, "traffic after cleanup with write data held");
    endtask

    // Take the link down while three IDs each have three or more reads of different lengths
    // open, cut after a given number of returned beats. The reads before the cut are complete,
    // the one at the cut is partly answered, and the slave port must finish it and every later
    // read of each ID with SLVERR beats up to its full length, in order.
    task cleanup_with_read_lists();
      bit [7:0] ids[12] = '{8'd40, 8'd41, 8'd40, 8'd42, 8'd40, 8'd41, 8'd40, 8'd42, 8'd41, 8'd42, 8'd40, 8'd41};
      int       beats[12] = '{3, 1, 6, 4, 2, 5, 4, 2, 3, 7, 1, 2};
      int       cuts[5] = '{5, 13, 24, 31, 18};
      int       total = 0;
      foreach (beats[i])
        total += beats[i];

      for (int round = 0; round < 5; round++) begin
        int downs_before = partner_link_downs;
        int sent_before;
        int accepted_before;
        int sent;
        wait_idle(6000, "traffic before the read lists");
        s_slverr_beats = 0;
        sent_before = partner_r_beats_sent;
        accepted_before = s_reads_accepted;

        // Interleave two IDs beat by beat in the last round, so that two reads are partly answered
        partner_interleave = round == 4;
        if (partner_interleave)
          note($sformatf("twelve reads of IDs 40 to 42 with two IDs interleaved, the link taken down after %0d of %0d beats",
                         cuts[round], total));
        else
          note($sformatf("twelve reads of IDs 40 to 42, the link taken down after %0d of %0d beats", cuts[round], total));

        // Queue the reads in list order
        for (int i = 0; i < 12; i++) begin
          addr_entry_t e;
          e.tag = new_tag();
          e.a = make_addr(ids[i], 48'h0018_0000_0000 + 48'(round) * 48'h1_0000 + 48'(i) * 48'h100, beats[i], 3'd4);
          e.a.burst = 2'd1;
          s_cmd_ar.push_back(e);
        end

        // Stop the partner's read data at the cut
        `WAIT_UNTIL(partner_r_beats_sent - sent_before >= cuts[round], 2000, "the read beats before the cut")
        partner_hold_reads = 1;
        cycles(40);
        sent = partner_r_beats_sent - sent_before;
        check(s_reads_accepted - accepted_before == 12,
              $sformatf("%0d of 12 reads taken at s_axi before the cut", s_reads_accepted - accepted_before));

        // Take the link down and count the beats of cleanup
        s_err_window = 1;
        reg_write(REG_CTRL, 0);
        `WAIT_UNTIL(!vif.sb_link_up, 1000, "link down after link_enable was cleared")
        `WAIT_UNTIL(partner_link_downs > downs_before, 1000, "partner link down after link_enable was cleared")
        partner_hold_reads = 0;
        `WAIT_UNTIL(local_idle(), 1000, "every read answered after the link went down")
        note($sformatf("%0d beats returned before the cut, %0d SLVERR beats after it", sent, s_slverr_beats));
        check(s_slverr_beats == total - sent,
              $sformatf("%0d SLVERR read beats after %0d of %0d beats were returned, expected %0d", s_slverr_beats,
                        sent, total, total - sent));
        reg_write(REG_CTRL, 1);
        wait_link_up(4000, "after the link went down with read lists open");
        s_err_window = 0;
        partner_interleave = 0;
      end
    endtask

    // Two lanes stuck at opposite values on an idle link. Both fail in the one TRAIN run of the
    // recovery, which takes the link down with the spare unused.
    task two_failing_lanes(bit towards_dut);
      int downs_before = partner_link_downs;
      int requests_before = tx_restripe_requests;
      int markers_before = partner_markers_sent;
      int two_lane_before = partner_two_lane_downs;
      int dut_downs;
      int dut_downs_before;
      wait_idle(6000, "traffic before two failing lanes");
      partner_skip_all_slots = 1;
      reg_value(REG_LINK_DOWNS, dut_downs_before);
      reg_write(REG_IRQ_STATUS, 32'h1F);
      expect_link_stable = 0;
      if (towards_dut) begin
        rx_stuck_lane = 1;
        rx_stuck_lane2 = 6;
        rx_stuck_value = 1;
        note("lanes 1 and 6 towards the DUT stuck at 1");
      end else begin
        tx_stuck_lane = 2;
        tx_stuck_lane2 = 5;
        tx_stuck_value = 0;
        note("lanes 2 from the DUT stuck at 0 and 5 at 1");
      end
      `WAIT_UNTIL(partner_link_downs > downs_before, 3000, "partner link down after two failing lanes")
      rx_stuck_lane = -1;
      rx_stuck_lane2 = -1;
      tx_stuck_lane = -1;
      tx_stuck_lane2 = -1;
      note("link down, lanes free again");
      wait_link_up(4000, "after two failing lanes");
      reg_value(REG_LINK_DOWNS, dut_downs);
      check(dut_downs == dut_downs_before + 1,
            $sformatf("LINK_DOWN_COUNT rose by %0d after two failing lanes, expected 1", dut_downs - dut_downs_before));
      check(partner_markers_sent == markers_before, "the partner sent a RESTRIPE marker for two failing lanes");
      if (towards_dut)
        check(tx_restripe_requests == requests_before, "the DUT asked for a restripe with two failing lanes");
      else
        check(partner_two_lane_downs == two_lane_before + 1, "the partner did not judge two lanes failing in one run");
      status_expect(2, 8, 8, "after two failing lanes");
      reg_expect(REG_IRQ_STATUS, 32'h7, 32'h3, "IRQ_STATUS after two failing lanes");
      background_on = 1;
      cycles(400);
      background_on = 0;
      wait_idle(6000, "traffic after two failing lanes");
      partner_skip_all_slots = 0;
    endtask

    // Long error runs, kept out of the main runs for their length
    task test_recovery_timeout();
      bring_up();
      background_on = 1;
      cycles(300);
      background_on = 0;
      recovery_timeout_zero();
      background_on = 1;
      cycles(300);
      background_on = 0;
      wait_idle(3000, "traffic after a recovery timeout of 0");
      counters_expect(0, 0, -1, -1, 1, "after a recovery timeout of 0");
    endtask

    // Every register of the interface description
    task test_registers();
      bit [31:0] value;
      bit [11:0] rw_addr[5] = '{REG_IRQ_ENABLE, REG_REPLAY_TIMEOUT, REG_RETRY_LIMIT, REG_LANE_THRESHOLD,
                                REG_RECOVERY_TIMEOUT};
      bit [31:0] rw_mask[5] = '{32'h1F, 32'hFFF, 32'hF, 32'hFFFF, 32'hFFFF};
      bit [31:0] rw_reset[5] = '{0, 1024, 4, 64, 4096};
      bit [11:0] unlisted[6] = '{12'h038, 12'h03C, 12'h064, 12'h100, 12'h800, 12'hFFC};
      power_on_reset();

      // Keep the partner in reset, so that training lasts until link_enable is cleared
      vif.partner_reset = 1'b1;
      expect_never_up = 1;

      note("reset values");
      reg_expect(REG_ID, 32'hFFFF_FFFF, 32'hE1D2_0001, "ID");
      reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL");
      reg_expect(REG_IRQ_STATUS, 32'h1D, 0, "IRQ_STATUS");
      for (int i = 0; i < 5; i++)
        reg_expect(rw_addr[i], rw_mask[i], rw_reset[i], "reset value");
      for (int p = 0; p < 9; p++)
        reg_expect(REG_LANE_ERRORS + 12'(4 * p), 32'hFFFF, 0, "LANE_ERROR_COUNT");

      note("clearing link_enable during training");
      reg_expect(REG_STATUS, 32'h3, 1, "STATUS link state in training");
      reg_write(REG_CTRL, 0);
      cycles(10);
      reg_expect(REG_STATUS, 32'h3, 0, "STATUS link state after clearing link_enable in training");
      reg_write(REG_CTRL, 1);
      cycles(10);
      reg_expect(REG_STATUS, 32'h3, 1, "STATUS link state after setting link_enable");
      expect_never_up = 0;
      vif.partner_reset = 1'b0;
      wait_link_up(3000, "bring-up");
      cycles(10);
      counters_expect(0, 0, 0, 0, 0, "after reset");
      status_expect(2, 8, 8, "link up");
      reg_read(REG_STATUS, value);
      check(value[2] == 1 && value[8] == 0, $sformatf("STATUS 0x%08h after link up", value));
      reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h2, "IRQ_STATUS after link up");
      check(vif.sb_irq == 0, "sb_irq high with IRQ_ENABLE clear");
      check(vif.sb_link_up == 1, "sb_link_up low with the link up");

      note("read-write registers");
      foreach (rw_addr[i]) begin
        reg_write(rw_addr[i], 32'hFFFF_FFFF);
        reg_expect(rw_addr[i], rw_mask[i], 32'hFFFF_FFFF, "all ones");
        reg_write(rw_addr[i], 32'h5A5A_A5A5);
        reg_expect(rw_addr[i], rw_mask[i], 32'h5A5A_A5A5, "pattern");
        reg_write(rw_addr[i], rw_reset[i]);
        reg_expect(rw_addr[i], rw_mask[i], rw_reset[i], "restored");
      end

      note("read-only registers ignore writes");
      reg_write(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, 32'hFFFF_FFFF, 32'hE1D2_0001, "ID after a write");
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      status_expect(2, 8, 8, "STATUS after a write");
      reg_write(REG_NAK_REPLAYS, 32'h55);
      reg_write(REG_TIMER_REPLAYS, 32'h55);
      reg_write(REG_CRC_ERRORS, 32'h55);
      reg_write(REG_UNATTRIBUTED, 32'h55);
      reg_write(REG_LINK_DOWNS, 32'h55);
      counters_expect(0, 0, 0, 0, 0, "counters after writes");

      note("unlisted addresses");
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 32'hFFFF_FFFF);
        reg_expect(unlisted[i], 32'hFFFF_FFFF, 0, "unlisted address");
      end
      reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after unlisted writes");
      foreach (rw_addr[i])
        reg_expect(rw_addr[i], rw_mask[i], rw_reset[i], "value after unlisted writes");

      note("unaligned addresses");
      reg_expect(12'h005, 32'hFFFF_FFFF, 0, "unaligned read inside CTRL");
      reg_expect(12'h016, 32'hFFFF_FFFF, 0, "unaligned read inside REPLAY_TIMEOUT");
      reg_write(12'h015, 32'hFFFF_FFFF);
      reg_write(12'h005, 32'h0);
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 1024, "REPLAY_TIMEOUT after an unaligned write");
      reg_expect(REG_CTRL, 32'h1, 1, "CTRL after an unaligned write");

      note("write strobes");
      reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_FF55, 0, 0, 4'b0001);
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 32'h455, "byte 0 written alone");
      reg_write(REG_REPLAY_TIMEOUT, 32'hFFFF_03FF, 0, 0, 4'b0010);
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 32'h355, "byte 1 written alone");
      reg_write(REG_REPLAY_TIMEOUT, 32'h0, 0, 0, 4'b1100);
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 32'h355, "upper bytes written alone");
      reg_write(REG_LANE_THRESHOLD, 32'h0000_1234, 0, 0, 4'b0011);
      reg_write(REG_LANE_THRESHOLD, 32'h0000_5600, 0, 0, 4'b0010);
      reg_expect(REG_LANE_THRESHOLD, 32'hFFFF, 32'h5634, "LANE_ERROR_THRESHOLD by bytes");
      reg_write(REG_CTRL, 32'h0, 0, 0, 4'b0000);
      reg_expect(REG_CTRL, 32'h1, 1, "CTRL after a write without strobes");
      reg_write(REG_REPLAY_TIMEOUT, 1024);
      reg_write(REG_LANE_THRESHOLD, 64);

      note("write channel orders");
      reg_write(REG_REPLAY_TIMEOUT, 300, 4, 0);
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 300, "write with data first");
      reg_write(REG_REPLAY_TIMEOUT, 301, 0, 4);
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 301, "write with address first");
      reg_write(REG_REPLAY_TIMEOUT, 302, 0, 0);
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 302, "write with both channels together");
      reg_write(REG_REPLAY_TIMEOUT, 303, 12, 1);
      reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 303, "write with data far ahead");

      note("read and write in the same cycle");
      begin
        lite_cmd_t    command = '0;
        lite_result_t result;
        command.write = 1;
        command.addr = REG_RETRY_LIMIT;
        command.data = 7;
        command.strb = 4'hF;
        command.with_read = 1;
        command.read_addr = REG_RETRY_LIMIT;
        reg_access(command, result);
        check(result.rdata[3:0] == 7, $sformatf("read in the cycle of a write returned %0d, the write comes first",
                                                result.rdata[3:0]));
        command.addr = REG_LANE_THRESHOLD;
        command.data = 99;
        command.read_addr = REG_REPLAY_TIMEOUT;
        reg_access(command, result);
        check(result.rdata[11:0] == 303, "read of another register in the cycle of a write");
        reg_expect(REG_LANE_THRESHOLD, 32'hFFFF, 99, "write beside a read");
      end
      reg_write(REG_RETRY_LIMIT, 4);
      reg_write(REG_LANE_THRESHOLD, 64);
      reg_write(REG_REPLAY_TIMEOUT, 1024);

      note("interrupt");
      reg_write(REG_IRQ_ENABLE, 32'h2);
      cycles(6);
      check(vif.sb_irq == 1, "sb_irq low with the link-up bit set and enabled");
      reg_write(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after writing 0");
      reg_write(REG_IRQ_STATUS, 32'h0000_0002, 0, 0, 4'b1110);
      reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after a write that leaves byte 0 out");
      reg_write(REG_IRQ_STATUS, 32'h2);
      reg_expect(REG_IRQ_STATUS, 32'h1F, 0, "IRQ_STATUS after writing 1");
      cycles(6);
      check(vif.sb_irq == 0, "sb_irq high after the status bit was cleared");

      note("clearing link_enable");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      reg_write(REG_CTRL, 0);
      `WAIT_UNTIL(!vif.sb_link_up, 2000, "link down after clearing link_enable")
      cycles(10);
      reg_expect(REG_STATUS, 32'h3, 0, "STATUS link state with link_enable clear");
      reg_expect(REG_LINK_DOWNS, 32'hFFFF_FFFF, 1, "LINK_DOWN_COUNT after clearing link_enable");
      reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS link down");
      check(vif.sb_irq == 1, "sb_irq low with the link-down bit set and enabled");
      s_err_window = 1;
      local_read(8'(5), 48'h0020_0000_0000, 4, 3'd4);
      local_write(8'(6), 48'h0020_1000_0000, 2, 3'd4, 0);
      expect_never_up = 1;
      cycles(800);
      expect_never_up = 0;
      check(local_idle(), "a transaction stayed open with link_enable clear");
      check(s_slverr_beats == 4 && s_slverr_writes == 1, "transactions with the link down did not end in SLVERR");
      s_err_window = 0;
      reg_expect(REG_STATUS, 32'h3, 0, "STATUS link state after 800 cycles with link_enable clear");


      note("setting link_enable again");
      reg_write(REG_IRQ_STATUS, 32'h1F);
      reg_write(REG_CTRL, 1);
      wait_link_up(4000, "after setting link_enable");
      cycles(10);
      reg_expect(REG_IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after relinking");
      reg_expect(REG_LINK_DOWNS, 32'hFFFF_FFFF, 1, "LINK_DOWN_COUNT after relinking");
      for (int i = 0; i < 4; i++) begin
        local_write(8'(i), 48'h0021_0000_0000 + 48'(i) * 48'h100, 8, 3'd4, 0);
        local_read(8'(i), 48'h0021_1000_0000 + 48'(i) * 48'h100, 8, 3'd4);
        remote_write(8'(i), 48'h0021_2000_0000 + 48'(i) * 48'h100, 8, 3'd4, 0);
        remote_read(8'(i), 48'h0021_3000_0000 + 48'(i) * 48'h100, 8, 3'd4);
      end
      wait_idle(4000, "traffic after relinking");
    endtask

    // Credits returned late by the partner
    task measure_write_rate(int bursts, int skip, output real rate);
      int  start_beats;
      real start_time;
      int  waited = 0;
      start_beats = tx_w_beats;
      for (int i = 0; i < bursts; i++)
        local_write(8'(i % 8), 48'h0030_0000_0000 + 48'(i) * 48'h100 + 48'(credit_delay) * 48'h10_0000, 16, 3'd4, 0);
      while (tx_w_beats < start_beats + 16 * skip && waited < 20000) begin
        @(posedge vif.core_clk);
        waited++;
      end
      start_time = tx_w_last_time;
      start_beats = tx_w_beats;
      wait_idle(20000, "slow credit writes");
      rate = (tx_w_beats - start_beats) / ((tx_w_last_time - start_time) / core_period_ns);
    endtask

    task test_slow_credits();
      real rate_40;
      real rate_240;
      bring_up();
      note("partner returns credits after 40 cycles");
      credit_delay = 40;
      measure_write_rate(40, 8, rate_40);
      note("partner returns credits and ACKs after 240 cycles");
      credit_delay = 240;
      ack_delay = 240;
      measure_write_rate(28, 6, rate_240);
      credit_delay = 0;
      ack_delay = 0;
      $display("FIGURE write_beats_per_cycle_credit40 %0.3f", rate_40);
      $display("FIGURE write_beats_per_cycle_credit240 %0.3f", rate_240);
      check(rate_40 >= 0.93, $sformatf("write rate %0.3f with credits after 40 cycles, full rate is 16/17", rate_40));
      check(rate_240 <= 48.0 / 240.0 + 0.002,
            $sformatf("write rate %0.3f with credits after 240 cycles beats 48 per round trip", rate_240));
      check(rate_240 >= 48.0 / 264.0,
            $sformatf("write rate %0.3f with credits after 240 cycles is below 48 per round trip", rate_240));
      counters_expect(0, 0, 0, 0, 0, "after slow credits");
      check_memories();
      skips_with_short_aw_credits();
      skips_after_short_bursts();
    endtask

    // One-beat writes, each followed by a 16-beat write with partial strobes, with the partner's
    // AW credits returned late and the local master's write data at about half rate. A one-beat
    // write's W_LAST flit then leaves ahead of its AW flit, the next burst's AW flit follows within
    // 16 cycles, and that burst's first beat waits for its group of eight, more than 16 cycles
    // after the first AW flit. No SKIP flit may fall between the second AW flit and its first W
    // beat, and the SKIP flits must still come at least once every 512 flits.
    task skips_with_short_aw_credits();
      int skips_before = tx_skip_flits;
      int aw_before = tx_aw_flits;
      int start = cycle_count;
      note("pairs of a one-beat write and a 16-beat write with partial strobes, AW credits returned late");
      aw_credit_delay = 120;
      s_valid_gaps = 50;
      tx_skip_gap_max = 0;
      for (int i = 0; i < 160; i++) begin
        local_write(8'(i % 4), 48'h0031_0000_0000 + 48'(i) * 48'h200, 1, 3'd4, 0);
        local_write(8'(4 + i % 4), 48'h0031_0000_0100 + 48'(i) * 48'h200, 16, 3'd4, 2);
      end
      wait_idle(30000, "writes with AW credits returned late");
      aw_credit_delay = 0;
      s_valid_gaps = 0;
      note($sformatf("%0d AW flits and %0d SKIP flits in %0d cycles, at most %0d slots between SKIP flits",
                     tx_aw_flits - aw_before, tx_skip_flits - skips_before, cycle_count - start, tx_skip_gap_max));
      check(tx_skip_gap_max < 512, $sformatf("%0d slots without a SKIP flit", tx_skip_gap_max));
      check_memories();
    endtask

    // Back-to-back writes of two to four beats, so that SKIP flits fall due inside their burst locks.
    // With no AW flit sent during a lock, the lock ends with W_LAST and the SKIP must leave in the
    // next slot, which the decoder at the DUT's pins checks each time.
    task skips_after_short_bursts();
      int checked_before = tx_skip_after_lock;
      int skips_before = tx_skip_flits;
      int start = cycle_count;
      note("back-to-back writes of two to four beats, SKIP flits due inside their burst locks");
      for (int i = 0; i < 640; i++)
        local_write(8'(i % 8), 48'h0032_0000_0000 + 48'(i) * 48'h100, 2 + i % 3, 3'd4, 0);
      wait_idle(20000, "short write bursts");
      note($sformatf("%0d SKIP flits in %0d cycles, %0d of them due at the end of a burst lock",
                     tx_skip_flits - skips_before, cycle_count - start, tx_skip_after_lock - checked_before));
      check(tx_skip_after_lock - checked_before >= 3,
            $sformatf("only %0d SKIP flits fell due inside a burst lock", tx_skip_after_lock - checked_before));
      check_memories();
    endtask

    // Writes with given beat data and every strobe set
    function void local_write_beats(bit [7:0] id, bit [47:0] addr, bit [127:0] data[$]);
      addr_entry_t e;
      e.tag = new_tag();
      e.a = make_addr(id, addr, data.size(), 3'd4);
      e.a.burst = 2'd1;
      s_cmd_aw.push_back(e);
      foreach (data[i]) begin
        wbeat_entry_t w;
        w.tag = e.tag;
        w.data = data[i];
        w.strb = 16'hFFFF;
        w.last = i == data.size() - 1;
        s_cmd_w.push_back(w);
        expect_memory(1, e.a, i, w.data, w.strb);
      end
    endfunction

    function void remote_write_beats(bit [7:0] id, bit [47:0] addr, bit [127:0] data[$]);
      addr_entry_t e;
      e.tag = new_tag();
      e.a = make_addr(id, addr, data.size(), 3'd4);
      e.a.burst = 2'd1;
      rm_aw_q.push_back(e);
      foreach (data[i]) begin
        wbeat_entry_t w;
        w.tag = e.tag;
        w.data = data[i];
        w.strb = 16'hFFFF;
        w.last = i == data.size() - 1;
        rm_w_q.push_back(w);
        expect_memory(0, e.a, i, w.data, w.strb);
      end
    endfunction

    // Check the lines that one phase wrote, where earlier writes of the run ended in SLVERR
    task check_lines(bit remote, bit [47:0] base, int lines, string what);
      for (int i = 0; i < lines; i++) begin
        bit [47:0]  line = base + 48'(16 * i);
        bit [127:0] expected;
        // A FIXED or WRAP burst leaves some lines of the range unwritten
        if (remote ? !remote_expected.exists(line) : !local_expected.exists(line))
          continue;
        expected = remote ? remote_expected[line] : local_expected[line];
        if (mem_read(line, remote) != expected)
          bench_error($sformatf("%s memory line %h holds %h after %s, expected %h", remote ? "partner" : "local", line,
                                mem_read(line, remote), what, expected));
      end
    endtask

    // Incrementing reads of whole lines
    function void local_read_lines(bit [7:0] id, bit [47:0] addr, int beats);
      addr_entry_t e;
      e.tag = new_tag();
      e.a = make_addr(id, addr, beats, 3'd4);
      e.a.burst = 2'd1;
      s_cmd_ar.push_back(e);
    endfunction

    function void remote_read_lines(bit [7:0] id, bit [47:0] addr, int beats);
      addr_entry_t e;
      e.tag = new_tag();
      e.a = make_addr(id, addr, beats, 3'd4);
      e.a.burst = 2'd1;
      rm_ar_q.push_back(e);
    endfunction

    // Fill memory lines that a later read returns, on either die
    function void preset_line(bit remote, bit [47:0] addr, bit [127:0] data);
      if (remote) begin
        remote_mem[line_of(addr)] = data;
        remote_expected[line_of(addr)] = data;
      end else begin
        local_mem[line_of(addr)] = data;
        local_expected[line_of(addr)] = data;
      end
    endfunction

    // Pattern words that a payload may repeat, the TRAIN word being the spare lane's own
    function bit [19:0] lookalike_word(int k);
      case (k % 4)
        0: return pattern_word(CODE_SKIP, 4'h0, 4'h0);
        1: return pattern_word(CODE_RECOVER, 4'h0, 4'h0);
        2: return pattern_word(CODE_RESTRIPE, 4'(k % 9), 4'hF);
        default: return pattern_word(CODE_TRAIN, 4'b1100, 4'h0);
      endcase
    endfunction

    // Burst lengths in flits (address flit included) that add up to a gap of sequence numbers
    function void split_gap(int gap, ref int flits[$]);
      flits.delete();
      while (gap > 0) begin
        int n = gap > 17 ? 17 : gap;
        if (gap - n == 1)
          n--;
        flits.push_back(n);
        gap -= n;
      end
    endfunction

    // Bring the partner's next sequence number to a target with write bursts of lookalike beats.
    // Only the partner's own AW and W flits are sequenced on an idle link, so the count is exact.
    task partner_advance(int target, bit [47:0] base, ref int lookalikes);
      int gap = (target - partner_tx_next + 4096) % 4096;
      int flits[$];
      if (gap == 1)
        bench_error($sformatf("partner sequence %0d is one short of %0d", partner_tx_next, target));
      split_gap(gap, flits);
      foreach (flits[i]) begin
        bit [127:0] data[$];
        for (int b = 0; b < flits[i] - 1; b++) begin
          bit [19:0] word = lookalike_word(b + i);
          data.push_back(lookalike_payload(word, 4'($urandom())));
          if (word[19:12] == CODE_TRAIN)
            lookalikes++;
        end
        remote_write_beats(8'(32 + i % 8), base + 48'(i) * 48'h100, data);
      end
      `WAIT_UNTIL(partner_tx_next == target && rm_aw_q.size() == 0 && rm_w_q.size() == 0, 4000,
                  $sformatf("partner sequence number %0d", target))
      wait_idle(2000, "advancing the partner's sequence numbers");
    endtask

    task dut_advance(int target, bit [47:0] base, ref int lookalikes);
      int gap = (target - dut_seq_next + 4096) % 4096;
      int flits[$];
      if (gap == 1)
        bench_error($sformatf("DUT sequence %0d is one short of %0d", dut_seq_next, target));
      split_gap(gap, flits);
      foreach (flits[i]) begin
        bit [127:0] data[$];
        for (int b = 0; b < flits[i] - 1; b++) begin
          bit [19:0] word = lookalike_word(b + i + 1);
          data.push_back(lookalike_payload(word, 4'($urandom())));
          if (word[19:12] == CODE_TRAIN)
            lookalikes++;
        end
        local_write_beats(8'(i % 8), base + 48'(i) * 48'h100, data);
      end
      wait_idle(4000, "advancing the DUT's sequence numbers");
      `WAIT_UNTIL(dut_seq_next == target, 200, $sformatf("DUT sequence number %0d", target))
    endtask

    // Next sequence number, at least three ahead, at which a W (or R0) flit can carry the
    // word on seven lanes, lane 0 being completed by the CRC
    function int lookalike_target(bit [19:0] word, int from, bit with_read, output bit [3:0] type_code);
      int best = -1;
      int start = (from + 3) % 4096;
      bit [3:0] types[2] = '{TYPE_W, TYPE_R0};
      for (int t = 0; t < (with_read ? 2 : 1); t++) begin
        int s = next_lookalike_seq(word, types[t], start);
        if (s >= 0 && (best < 0 || (s - start + 4096) % 4096 < (best - start + 4096) % 4096)) begin
          best = s;
          type_code = types[t];
        end
      end
      return best;
    endfunction

    // A write or read beat of the partner that repeats a word on seven lanes with a good CRC
    task partner_lookalike(bit [19:0] word, bit wait_gain, bit [47:0] base, ref int lookalikes);
      bit [3:0]   type_code;
      int         target = lookalike_target(word, partner_tx_next, 1, type_code);
      bit [11:0]  seq = 12'(target);
      bit [127:0] data = lookalike_payload(word, 4'(lookalike_top(word, seq, type_code)));
      string      kind = "read";
      if (type_code == TYPE_W)
        kind = "write";
      note($sformatf("partner %s beat with pattern word %h on seven lanes at sequence number %0d", kind, word, target));
      partner_advance((target + 4095) % 4096, base, lookalikes);

      // Time the beat to a slot gained by the lane clock, with no SKIP flit between, so that it
      // reaches the read side while the latest lane's fill stands above its set point
      if (wait_gain) begin
        bit timed = 0;
        partner_skip_interval = 500;
        for (int attempt = 0; attempt < 4 && !timed; attempt++) begin
          int gains = rx_gain_count;
          `WAIT_UNTIL(rx_gain_count > gains, 2500, "a slot gained by the lane clock")
          timed = partner_since_skip >= 40 && partner_since_skip <= 440;
        end
        check(timed, "no gained lane slot fell far enough from a SKIP flit");
        note($sformatf("lane clock gained a slot %0d flits after the partner's last SKIP", partner_since_skip));
      end

      if (type_code == TYPE_W) begin
        bit [127:0] beats[$];
        beats.push_back(data);
        beats.push_back(lookalike_payload(word, 4'($urandom())));
        remote_write_beats(8'(44), base + 48'h8000, beats);
      end else begin
        preset_line(1, base + 48'h9000, data);
        local_read_lines(8'(200 + lookalikes % 50), base + 48'h9000, 2);
      end
      lookalikes++;
      `WAIT_UNTIL(partner_lookalike_seq == target && partner_lookalike_word == word, 300,
                  $sformatf("the partner's beat %0d with a pattern word on seven lanes", target))
      wait_idle(2000, "a beat with a pattern word on seven lanes");
      partner_skip_interval = 256;
    endtask

    task dut_lookalike(bit [19:0] word, bit [47:0] base, ref int lookalikes);
      bit [3:0]   type_code;
      int         target = lookalike_target(word, dut_seq_next, 0, type_code);
      bit [127:0] beats[$];
      note($sformatf("DUT write beat with pattern word %h on seven lanes at sequence number %0d", word, target));
      dut_advance((target + 4095) % 4096, base, lookalikes);
      beats.push_back(lookalike_payload(word, 4'(lookalike_top(word, 12'(target), TYPE_W))));
      beats.push_back(lookalike_payload(word, 4'($urandom())));
      local_write_beats(8'(45), base + 48'h8000, beats);
      lookalikes++;
      `WAIT_UNTIL(tx_lookalike_seq == target && tx_lookalike_word == word, 300,
                  $sformatf("the DUT's beat %0d with a pattern word on seven lanes", target))
      wait_idle(2000, "a DUT beat with a pattern word on seven lanes");
    endtask

    // The partner stops sending SKIP flits with its lane clock 5000 ppm fast. A lane FIFO of the
    // aligned receiver fills up, the receiver loses alignment with a train error, and it
    // realigns on the TRAIN run of its recovery with the link up and no flit lost.
    // Hold one lane the latest for five of its FIFO's empty cycles, with the lane clock 5000 ppm slow
    // and traffic throughout. A word taken from the empty FIFO shows up as a CRC error or as a read
    // count past the write count, which the receiver reports as a train error.
    task late_lane_slips(int late);
      int recover_before;
      note($sformatf("resetting both ends with lane %0d late by %0d words for 1,000 cycles at -5000 ppm", late,
                     SKEW_TOLERANCE));
      hold_both_ends_in_reset();
      foreach (rx_skew[p])
        rx_skew[p] = (p == late) ? SKEW_TOLERANCE : 0;
      release_both_ends();
      wait_link_up(2000, "training with one late lane for 1,000 cycles");
      recover_before = tx_recover_flits;
      reg_write(REG_IRQ_STATUS, 32'h1F);

      // Run traffic over five empty cycles of the late lane
      background_on = 1;
      cycles(1000);
      background_on = 0;
      wait_idle(3000, "traffic with one late lane for 1,000 cycles");

      // Check for lost words and alignment
      counters_expect(0, 0, 0, 0, 0, "with one late lane for 1,000 cycles");
      reg_expect(REG_STATUS, 32'h104, 32'h004, "STATUS alignment with one late lane for 1,000 cycles");
      reg_expect(REG_IRQ_STATUS, 32'h8, 0, "IRQ_STATUS train error with one late lane for 1,000 cycles");
      check(tx_recover_flits == recover_before, "the receiver lost alignment with one late lane for 1,000 cycles");
      note($sformatf("lane %0d stayed the latest for 1,000 cycles without a lost word", late));
    endtask

    task skip_starved_overflow();
      bit [31:0] status;
      int        runs_before = partner_runs_sent;
      int        waited = 0;
      note("the partner stops sending SKIP flits, its lane clock 5000 ppm fast");
      reg_write(REG_IRQ_STATUS, 32'h1F);
      expect_link_stable = 1;
      background_on = 1;
      rx_ppm = 5000.0;
      partner_skip_interval = 1000000;
      status = '0;
      while (!status[8] && waited < 40) begin
        cycles(100);
        reg_read(REG_STATUS, status);
        waited++;
      end
      check(status[8] == 1, "no train error with the lane FIFOs filling up");
      note("train error seen, the partner sends SKIP flits again at 500 ppm");
      rx_ppm = 500.0;
      partner_skip_interval = 256;
      cycles(1000);
      background_on = 0;
      wait_idle(4000, "traffic after a lane FIFO overflow");
      status_expect(2, 8, 8, "after a lane FIFO overflow");
      reg_expect(REG_IRQ_STATUS, 32'h9, 32'h8, "IRQ_STATUS after a lane FIFO overflow");
      reg_expect(REG_LINK_DOWNS, 32'hFFFF_FFFF, 0, "LINK_DOWN_COUNT after a lane FIFO overflow");
      check(partner_runs_sent > runs_before, "the receiver realigned without a TRAIN run");
      check(partner_link_downs == 0, "the partner took the link down after a lane FIFO overflow");
      check_memories();
      expect_link_stable = 0;
    endtask

    // Write and read beats whose payload repeats a pattern word, in both directions. A beat
    // with a good CRC is data whatever its lanes carry.
    task pattern_payloads();
      int rx_lookalikes = 0;
      int tx_lookalikes = 0;
      int rx_before = partner_lookalike_flits;
      int tx_before = tx_lookalike_flits;
      int runs_before = partner_runs_sent;
      int recover_before = tx_recover_flits;
      int naks_before = partner_nak_replays;
      int timer_before = partner_timer_replays;
      int recoveries_before = partner_recoveries;
      int markers_before = partner_markers_sent;
      bit [47:0] base = 48'h0017_0000_0000;
      expect_link_stable = 1;
      note("beats that repeat a pattern word on lanes 1 to 6");

      // Six copies of each word and the TRAIN word's seventh on the spare, both directions
      for (int k = 0; k < 8; k++) begin
        bit [127:0] beats[$];
        for (int b = 0; b < 8; b++) begin
          bit [19:0] word = lookalike_word(k + b);
          beats.push_back(lookalike_payload(word, 4'($urandom())));
          if (word[19:12] == CODE_TRAIN) begin
            rx_lookalikes++;
            tx_lookalikes++;
          end
          preset_line(1, base + 48'h10_0000 + 48'(8 * k + b) * 48'h10, lookalike_payload(word, 4'($urandom())));
          preset_line(0, base + 48'h20_0000 + 48'(8 * k + b) * 48'h10, lookalike_payload(word, 4'($urandom())));
          if (word[19:12] == CODE_TRAIN) begin
            rx_lookalikes++;
            tx_lookalikes++;
          end
        end
        local_write_beats(8'(k), base + 48'(k) * 48'h100, beats);
        remote_write_beats(8'(32 + k), base + 48'h1000 + 48'(k) * 48'h100, beats);
        local_read_lines(8'(16 + k), base + 48'h10_0000 + 48'(8 * k) * 48'h10, 8);
        remote_read_lines(8'(48 + k), base + 48'h20_0000 + 48'(8 * k) * 48'h10, 8);
      end
      wait_idle(4000, "beats that repeat a pattern word");
      check(partner_lookalike_flits - rx_before >= rx_lookalikes,
            $sformatf("the partner sent %0d beats with a pattern word on seven lanes, %0d planned",
                      partner_lookalike_flits - rx_before, rx_lookalikes));
      check(tx_lookalike_flits - tx_before >= tx_lookalikes,
            $sformatf("the DUT sent %0d beats with a pattern word on seven lanes, %0d planned",
                      tx_lookalike_flits - tx_before, tx_lookalikes));

      // Seven copies of SKIP, RECOVER and RESTRIPE words, the CRC completing lane 0. The SKIP
      // beat towards the DUT meets the read side with the fill above the set point.
      partner_lookalike(pattern_word(CODE_SKIP, 4'h0, 4'h0), 1, base + 48'h30_0000, rx_lookalikes);
      partner_lookalike(pattern_word(CODE_RECOVER, 4'h0, 4'h0), 0, base + 48'h40_0000, rx_lookalikes);
      partner_lookalike(pattern_word(CODE_RESTRIPE, 4'h3, 4'hF), 0, base + 48'h50_0000, rx_lookalikes);
      dut_lookalike(pattern_word(CODE_SKIP, 4'h0, 4'h0), base + 48'h60_0000, tx_lookalikes);
      dut_lookalike(pattern_word(CODE_RECOVER, 4'h0, 4'h0), base + 48'h70_0000, tx_lookalikes);
      dut_lookalike(pattern_word(CODE_RESTRIPE, 4'h6, 4'hF), base + 48'h80_0000, tx_lookalikes);

      wait_idle(4000, "lookalike beats");
      note($sformatf("%0d beats towards the DUT and %0d from it carried a pattern word on seven lanes",
                     partner_lookalike_flits - rx_before, tx_lookalike_flits - tx_before));
      check(partner_lookalike_flits - rx_before >= rx_lookalikes,
            $sformatf("the partner sent %0d beats with a pattern word on seven lanes, %0d planned",
                      partner_lookalike_flits - rx_before, rx_lookalikes));
      check(tx_lookalike_flits - tx_before >= tx_lookalikes,
            $sformatf("the DUT sent %0d beats with a pattern word on seven lanes, %0d planned",
                      tx_lookalike_flits - tx_before, tx_lookalikes));
      counters_expect(0, 0, 0, 0, 0, "after beats that repeat pattern words");
      status_expect(2, 8, 8, "after beats that repeat pattern words");
      check(tx_recover_flits == recover_before && partner_runs_sent == runs_before,
            "a beat that repeats a pattern word led the DUT into recovery");
      check(partner_recoveries == recoveries_before && partner_markers_sent == markers_before,
            "a beat that repeats a pattern word led to a recovery or a restripe");
      check(partner_nak_replays == naks_before && partner_timer_replays == timer_before,
            "a beat that repeats a pattern word was lost and replayed");
      check(partner_link_downs == 0 && link_drops == 0, "the link went down under beats that repeat a pattern word");
      check_memories();
    endtask

    // A master that gives a write's data only after a later read has returned, at each end
    task write_after_read();
      int reads_before = s_reads_done;
      int remote_reads_before = rm_reads_done;
      note("16-beat writes whose data waits for the data of a later read, from each master");
      s_w_hold = 1;
      local_write(8'(60), 48'h0018_0000_0000, 16, 3'd4, 0);
      local_read(8'(61), 48'h0018_1000_0000, 4, 3'd4);
      `WAIT_UNTIL(s_reads_done > reads_before, 1000, "read data behind a write whose data waits for it")
      s_w_hold = 0;
      partner_hold_w = 1;
      remote_write(8'(62), 48'h0018_2000_0000, 16, 3'd4, 0);
      remote_read(8'(63), 48'h0018_3000_0000, 4, 3'd4);
      `WAIT_UNTIL(rm_reads_done > remote_reads_before, 1000,
                  "read data to the far-end master behind a write whose data waits for it")
      partner_hold_w = 0;
      wait_idle(2000, "writes whose data waited for a read");
      check_memories();
    endtask

    // Both dies stream write bursts into slaves that take a burst's data only once their last
    // write response, given 600 cycles after the data, has been accepted. Each W queue fills,
    // and each transmitter stops inside its sixth burst without W credits for longer than 512
    // flits. Only the B flits and the SKIP flits that pass the lapsed lock keep things moving.
    task locked_bursts_stall();
      int skips_before = tx_skip_flits;
      int breaks_before = tx_burst_breaks;
      int stalls_before = partner_w_stalls;
      int start;
      int stall_cycles;
      note("write bursts on both dies into slaves that hold W until their last B is accepted");
      m_w_after_b = 1;
      m_b_latency = 600;
      partner_slave_w_after_b = 1;
      partner_b_latency = 600;
      for (int i = 0; i < 6; i++) begin
        local_write(8'(i % 4), 48'h0018_4000_0000 + 48'(i) * 48'h100, 10, 3'd4, 0);
        remote_write(8'(32 + i % 4), 48'h0018_5000_0000 + 48'(i) * 48'h100, 10, 3'd4, 0);
      end
      start = cycle_count;
      wait_idle(6000, "write bursts into slaves that hold W until their B is accepted");
      stall_cycles = cycle_count - start;
      m_w_after_b = 0;
      m_b_latency = 3;
      partner_slave_w_after_b = 0;
      partner_b_latency = 4;
      note($sformatf("drained after %0d cycles: %0d DUT bursts broken off, %0d partner slots without W credit, %0d SKIP flits",
                     stall_cycles, tx_burst_breaks - breaks_before, partner_w_stalls - stalls_before,
                     tx_skip_flits - skips_before));
      check(tx_burst_breaks > breaks_before, "no DUT write burst stopped for want of W credits");
      check(partner_w_stalls > stalls_before, "the partner never waited for W credits inside a burst");
      check(tx_skip_flits - skips_before >= stall_cycles / 512,
            $sformatf("%0d SKIP flits from the DUT in %0d cycles", tx_skip_flits - skips_before, stall_cycles));
      check_memories();
    endtask

    // Core reset of the partner die while a read of the DUT is acknowledged and unanswered
    task partner_core_reset();
      int slverr_before;
      int train_down_before;
      int timer_before;
      int replayed_before;
      int downs;
      int head;
      note("partner core reset with an acknowledged read outstanding");
      for (int i = 0; i < 3; i++)
        remote_write(8'(80 + i), 48'h001A_0000_0000 + 48'(i) * 48'h100, 4, 3'd4, 0);
      wait_idle(2000, "writes before the partner's reset");
      head = partner_tx_next;
      check(head > 0, "the DUT's window head is still at 0");

      // The partner acknowledges the read but never answers it
      partner_hold_reads = 1;
      replayed_before = tx_replayed_flits;
      local_read(8'(84), 48'h001A_1000_0000, 4, 3'd4);
      `WAIT_UNTIL(s_open_reads == 1, 200, "the read taken by the DUT")
      s_err_window = 1;
      `WAIT_UNTIL(partner_rx_ack == dut_seq_next, 200, "the read received by the partner")
      cycles(100);
      check(tx_replayed_flits == replayed_before, "the DUT replayed flits that the partner had received");

      slverr_before = s_slverr_beats;
      train_down_before = tx_train_down_words;
      reg_value(REG_LINK_DOWNS, downs);
      note($sformatf("resetting the partner with the DUT's window head at %0d", head));
      #(core_period_ns * 0.3);
      vif.partner_reset = 1'b1;
      cycles(12);
      #(core_period_ns / 4.0);
      vif.partner_reset = 1'b0;
      `WAIT_UNTIL(!vif.sb_link_up, 1000, "DUT link down after the partner's core reset")
      `WAIT_UNTIL(tx_train_down_words >= train_down_before + 16, 200, "a TRAIN block without the link-up bit")
      wait_link_up(3000, "after the partner's core reset");
      `WAIT_UNTIL(local_idle(), 500, "the read completed after the partner's reset")
      check(s_slverr_beats - slverr_before == 4,
            $sformatf("the read ended with %0d SLVERR beats, expected 4", s_slverr_beats - slverr_before));
      s_err_window = 0;
      partner_hold_reads = 0;
      reg_expect(REG_LINK_DOWNS, 32'hFFFF_FFFF, downs + 1, "LINK_DOWN_COUNT after the partner's core reset");

      // The partner's new session starts again at sequence number 0
      timer_before = partner_timer_replays;
      note("writes and reads from the partner's new session");
      for (int i = 0; i < 3; i++) begin
        remote_write(8'(85 + i), 48'h001A_2000_0000 + 48'(i) * 48'h100, 4, 3'd4, 0);
        remote_read(8'(88 + i), 48'h001A_0000_0000 + 48'(i) * 48'h100, 4, 3'd4);
      end
      `WAIT_UNTIL(remote_idle(), 600, "the far-end master's first transactions after its reset")
      check(partner_timer_replays == timer_before, "the DUT left flits of the partner's new session unacknowledged");
      wait_idle(2000, "after the partner's core reset");
      for (int i = 0; i < 3; i++)
        check_lines(0, 48'h001A_2000_0000 + 48'(i) * 48'h100, 4, "writes of the partner's new session");
    endtask

    // A RECOVERY_TIMEOUT of 0 stands for 65,536 cycles. The partner sends nothing but garbage
    // meanwhile, one failed flit a cycle, which carries the error counters past 65,535. It
    // ignores the RECOVER flits, so that no TRAIN run of its own is left to send afterwards.
    task recovery_timeout_zero();
      int crc_before;
      int crc_after;
      int recover_before = tx_recover_flits;
      int downs_before = partner_link_downs;
      int start;
      int elapsed;
      wait_idle(3000, "traffic before a recovery timeout of 0");
      note("RECOVERY_TIMEOUT 0 with the partner sending garbage");
      reg_write(REG_RECOVERY_TIMEOUT, 0);
      reg_value(REG_CRC_ERRORS, crc_before);
      partner_corrupt_all = 1;
      partner_corrupt_fixed = 1;
      partner_freeze = 1;
      `WAIT_UNTIL(tx_recover_flits > recover_before, 200, "recovery under garbage")
      start = cycle_count;
      `WAIT_UNTIL(!vif.sb_link_up, 66000, "link down after 65,536 cycles of recovery")
      elapsed = cycle_count - start;
      partner_corrupt_all = 0;
      partner_corrupt_fixed = 0;
      note($sformatf("link down %0d cycles after the first RECOVER flit", elapsed));
      check(elapsed >= 65536 - 8 && elapsed <= 65536 + 16,
            $sformatf("recovery with RECOVERY_TIMEOUT 0 lasted %0d cycles, expected 65,536", elapsed));
      reg_value(REG_CRC_ERRORS, crc_after);
      check(crc_after - crc_before > 65536,
            $sformatf("CRC_ERROR_COUNT rose by %0d in 65,536 cycles of garbage", crc_after - crc_before));
      `WAIT_UNTIL(partner_link_downs > downs_before, 1000, "partner link down after a recovery timeout of 0")
      partner_freeze = 0;
      wait_link_up(4000, "after a recovery timeout of 0");
      reg_write(REG_RECOVERY_TIMEOUT, 4096);
    endtask

    // The partner answers the DUT's RECOVER flits with a TRAIN run, which garbage on the lanes
    // holds back until the DUT's recovery has timed out. The DUT has nothing to clean up, so it
    // trains at once, while the run goes out with the link-up and aligned bits of the old
    // session. Only the partner's TRAIN blocks of the new session may bring the DUT up.
    task recovery_timeout_race();
      int downs_before = partner_link_downs;
      int runs_before = partner_runs_sent;
      wait_idle(3000, "traffic before a recovery timeout with a TRAIN run pending");
      note("recovery timeout with the partner's TRAIN run held back by garbage");
      reg_write(REG_RECOVERY_TIMEOUT, 200);
      partner_corrupt_all = 1;
      `WAIT_UNTIL(!vif.sb_link_up, 1000, "link down after a recovery timeout of 200 cycles")
      partner_corrupt_all = 0;
      check(partner_runs_sent > runs_before, "the partner took no RECOVER flit during the garbage");
      `WAIT_UNTIL(partner_link_downs > downs_before, 1000, "partner link down after the recovery timeout")
      wait_link_up(2000, "after a recovery timeout with a TRAIN run pending");
      reg_write(REG_RECOVERY_TIMEOUT, 4096);
      background_on = 1;
      cycles(300);
      background_on = 0;
      wait_idle(3000, "traffic after a recovery timeout with a TRAIN run pending");
    endtask

    // Responses to a read and a write that the master port issued before the link went down.
    // They reach the port during cleanup and must not answer the requests of the next session
    // that reuse their ID.
    task stale_responses();
      int reads_before = rm_reads_done;
      int writes_before = rm_writes_done;
      int seen_before = m_reads_seen;
      bit [31:0] status;
      note("link down with a read and a write of ID 5 held by the local slave");
      m_hold_reads = 1;
      m_hold_writes = 1;
      remote_read(8'(5), 48'hD01B_0000_0000, 4, 3'd4);
      remote_write(8'(5), 48'hD01B_1000_0000, 4, 3'd4, 0);
      `WAIT_UNTIL(m_reads_seen > seen_before && m_aw_expect.size() == 0 && m_w_expect.size() == 0, 500,
                  "the read and the write of ID 5 issued on m_axi")
      cycles(20);
      reg_write(REG_CTRL, 0);
      `WAIT_UNTIL(!vif.sb_link_up, 500, "link down after clearing link_enable")
      reg_write(REG_CTRL, 1);

      // The master port's cleanup waits for both responses, so the link stays down
      for (int i = 0; i < 5; i++) begin
        cycles(40);
        reg_read(REG_STATUS, status);
        check(status[1:0] == 0, $sformatf("STATUS link state %0d while the issued read and write are unanswered",
                                          status[1:0]));
      end
      m_hold_reads = 0;
      m_hold_writes = 0;
      wait_link_up(3000, "after the held responses");

      note("new read and write of ID 5 to other addresses");
      remote_read(8'(5), 48'h001B_2000_0000, 4, 3'd4);
      remote_write(8'(5), 48'h001B_3000_0000, 4, 3'd4, 0);
      wait_idle(2000, "the new read and write of ID 5");
      check(rm_reads_done == reads_before + 1 && rm_writes_done == writes_before + 1,
            $sformatf("%0d reads and %0d writes of the new session completed, expected 1 each",
                      rm_reads_done - reads_before, rm_writes_done - writes_before));

      // Writes that ended in SLVERR earlier in this run left other lines unwritten
      check_lines(0, 48'h001B_3000_0000, 4, "the new write of ID 5");
    endtask

    // A lost flit leaves a gap behind which the partner's burst waits in the window. When its
    // replay fills the gap, the ACK pointer walks over the waiting flits one a cycle, and four
    // garbage slots arrive meanwhile. No good flit lies between them, so they start a recovery
    // even though the ACK pointer moves.
    task failures_during_ack_walk();
      int recover_before = tx_recover_flits;
      note("four failed slots in a row while the ACK pointer walks over a filled gap");
      for (int i = 0; i < 4; i++)
        remote_write(8'(70 + i), 48'h001E_0000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
      `WAIT_UNTIL(partner_w_in_burst, 300, "a write burst from the partner")
      garbage_after_replay = 5;
      inject_towards_dut(TYPE_W, 3, 20'h00010);
      `WAIT_UNTIL(garbage_after_replay == 0, 300, "the replay of the lost flit")
      `WAIT_UNTIL(tx_recover_flits > recover_before, 200, "recovery after four failed slots in a row")
      wait_idle(3000, "traffic after four failed slots in a row");
      check(partner_link_downs == 0 && link_drops == 0, "the link went down after four failed slots in a row");
      check_memories();
    endtask

    // With the partner's ACK held, the DUT's timer replays grow until each lasts as long as
    // the timeout of 250 cycles and they follow each other back to back. A SKIP flit due after
    // 256 flits then finds a replay in every slot, and must go ahead of them after 448.
    task skip_under_replays();
      note("back-to-back timer replays with the partner's ACK held");
      // Replays carry the fields of their first transmission, so back-to-back replays carry
      // no fresh ACK either, and a partner timeout of 300 cycles would expire meanwhile
      partner_replay_timeout = 4000;
      reg_write(REG_RETRY_LIMIT, 15);
      reg_write(REG_REPLAY_TIMEOUT, 250);
      background_on = 1;
      cycles(100);
      partner_ack_hold = 1;
      cycles(1200);
      background_on = 0;
      tx_skip_gap_max = 0;
      cycles(1200);
      partner_ack_hold = 0;
      note($sformatf("longest run without a SKIP flit during back-to-back replays: %0d slots", tx_skip_gap_max));
      check(tx_skip_gap_max > 300, "the replays never held a due SKIP flit back");
      wait_idle(4000, "traffic after back-to-back replays");
      reg_write(REG_REPLAY_TIMEOUT, 1024);
      reg_write(REG_RETRY_LIMIT, 4);
      partner_replay_timeout = 300;
      check(partner_link_downs == 0 && link_drops == 0, "the link went down under back-to-back replays");
    endtask

    // NAK ranges aimed at a replay walk, with the partner's ACK held so that every flit named
    // is still unacknowledged: one that starts before the walk's pointer and ends inside it,
    // one beyond its end, and one that meets a two-flit walk in its last cycle. Every flit
    // named must come back.
    task nak_merges();
      int first;
      bit [11:0] ranges_first[5];
      bit [7:0]  ranges_count[5];
      note("NAK ranges that meet a replay walk");
      background_on = 1;
      cycles(100);
      first = partner_rx_ack;
      partner_ack_hold = 1;
      `WAIT_UNTIL((dut_seq_next - first + 4096) % 4096 >= 60, 400, "60 flits from the DUT behind the held ACK")
      first = (first + 2) % 4096;
      ranges_first = '{12'(first), 12'(first + 1), 12'(first + 30), 12'(first + 5), 12'(first + 10)};
      ranges_count = '{8'd40, 8'd19, 8'd18, 8'd1, 8'd1};
      duplicate_seen.delete();
      record_duplicates = 1;
      forced_nak_first.push_back(ranges_first[0]);
      forced_nak_count.push_back(ranges_count[0]);
      cycles(6);
      forced_nak_first.push_back(ranges_first[1]);
      forced_nak_count.push_back(ranges_count[1]);
      cycles(8);
      forced_nak_first.push_back(ranges_first[2]);
      forced_nak_count.push_back(ranges_count[2]);
      cycles(80);
      for (int i = 3; i < 5; i++) begin
        forced_nak_first.push_back(ranges_first[i]);
        forced_nak_count.push_back(ranges_count[i]);
      end
      cycles(40);
      partner_ack_hold = 0;
      background_on = 0;
      wait_idle(4000, "traffic after NAK ranges that meet a replay");
      record_duplicates = 0;
      foreach (ranges_first[i])
        for (int k = 0; k <= int'(ranges_count[i]); k++)
          check(duplicate_seen.exists((int'(ranges_first[i]) + k) % 4096),
                $sformatf("flit %0d of a NAK range that met a replay walk never came back", (int'(ranges_first[i]) + k) % 4096));
      check_memories();
    endtask

    // Corrupt the first transmission of the partner's next flit of a type, then hold back every
    // new flit of the partner, so that only a replay can fill the gap
    task corrupt_and_hold(bit [3:0] type_code, int round);
      inject_t request;
      request.type_code = type_code;
      request.flip = '0;
      request.flip[20*2 +: 20] = 20'h00100;
      inject_rx_q.push_back(request);
      partner_hold_on_inject = 1;
      case (type_code)
        TYPE_B: local_write(8'(90), 48'h001C_0000_0000 + 48'(round) * 48'h100, 4, 3'd4, 0);
        TYPE_AR: remote_read(8'(91), 48'h001C_1000_0000, 1, 3'd4);
        TYPE_AW: remote_write(8'(92), 48'h001C_2000_0000, 4, 3'd4, 0);
        default: local_read(8'(93 + round), 48'h001C_3000_0000, 4, 3'd4);
      endcase
      `WAIT_UNTIL(partner_hold_new, 500, $sformatf("a partner flit of type %0d to corrupt", type_code))
      cycles(20);
    endtask

    // Replay the partner's held-back flit with the fields of its first transmission
    task replay_stale(string what);
      int forced_before = partner_forced_replays;
      int stale_before = partner_stale_replays;
      partner_replay_now = 1;
      `WAIT_UNTIL(partner_forced_replays > forced_before, 50, "the replay of the corrupted flit")
      check(partner_stale_replays > stale_before,
            $sformatf("%s: the replayed flit carried no credit totals older than the partner's", what));
      cycles(20);
    endtask

    // With the partner's piggyback fields frozen, the DUT may use only the credits it holds,
    // which are exactly the partner's queue sizes once every return has arrived: 48 W beats
    // (mode 0) or 8 AW flits (mode 1), and 8 AR flits
    task credits_exact(int mode, string what);
      int w_before = tx_w_beats;
      int aw_before = tx_aw_flits;
      int ar_before = tx_ar_flits;
      for (int i = 0; i < 12; i++) begin
        if (mode == 0 && i < 5)
          local_write(8'(i), 48'h001C_8000_0000 + 48'(i) * 48'h100, 16, 3'd4, 0);
        if (mode == 1)
          local_write(8'(i % 8), 48'h001C_9000_0000 + 48'(i) * 48'h100, 1, 3'd4, 0);
        local_read(8'(16 + i % 8), 48'h001C_A000_0000 + 48'(i) * 48'h100, 1, 3'd4);
      end
      cycles(150);
      if (mode == 0)
        check(tx_w_beats - w_before == 48,
              $sformatf("%s: the DUT sent %0d W beats with no credit returned, the partner's queue holds 48", what,
                        tx_w_beats - w_before));
      else
        check(tx_aw_flits - aw_before == 8,
              $sformatf("%s: the DUT sent %0d AW flits with no credit returned, the partner's queue holds 8", what,
                        tx_aw_flits - aw_before));
      check(tx_ar_flits - ar_before == 8,
            $sformatf("%s: the DUT sent %0d AR flits with no credit returned, the partner's queue holds 8", what,
                      tx_ar_flits - ar_before));
    endtask

    // Stale piggyback fields. A flit of the partner that carries them is corrupted and the
    // partner holds back its later flits. The DUT sends 9 writes of 6 beats and 9 reads, and
    // CTRL flits raise the partner's totals by 54 W beats, 9 AW and 9 AR, which no multiple of
    // 64 covers. Applied late, the old totals would add 10 W, 7 AW and 7 AR credits. With the
    // partner's fields then frozen, the replay of the old flit arrives and the DUT's credits
    // are counted.
    task stale_piggyback();
      bit [3:0] carriers[4] = '{TYPE_B, TYPE_AR, TYPE_AW, TYPE_R_HDR};
      partner_replay_timeout = 4000;
      foreach (carriers[r]) begin
        string what = $sformatf("stale fields in a flit of type %0d", carriers[r]);
        int    writes_before;
        int    reads_before;
        wait_idle(3000, "traffic before stale piggyback fields");
        note($sformatf("corrupting a partner flit of type %0d and holding back every later new flit", carriers[r]));
        corrupt_and_hold(carriers[r], r);
        writes_before = s_writes_accepted;
        reads_before = s_reads_accepted;
        for (int i = 0; i < 9; i++) begin
          local_write(8'(i % 8), 48'h001C_4000_0000 + 48'(16 * r + i) * 48'h100, 6, 3'd4, 0);
          local_read(8'(100 + i), 48'h001C_5000_0000 + 48'(16 * r + i) * 48'h100, 1, 3'd4);
        end
        `WAIT_UNTIL(s_writes_accepted == writes_before + 9 && s_reads_accepted == reads_before + 9 &&
                    s_cmd_w.size() == 0 && partner_rx_ack == dut_seq_next, 600,
                    "the DUT's writes and reads received by the partner")
        cycles(60);
        credit_delay = 2000;
        partner_ack_hold = 1;
        replay_stale(what);
        credits_exact(r % 2, what);
        credit_delay = 0;
        partner_ack_hold = 0;
        partner_hold_new = 0;
        wait_idle(3000, "traffic after stale piggyback fields");
      end
      stale_ack_replay();
      partner_replay_timeout = 300;
      check(partner_link_downs == 0 && link_drops == 0, "the link went down under stale piggyback fields");
      check_memories();
    endtask

    // The partner's old B flit is replayed after the DUT has sent 512 flits, the last of which
    // the partner lost. The 9 bits of its old ACK pointer, widened against the DUT's next
    // sequence number, would acknowledge that flit. The DUT must still answer the NAK that the
    // next flit brings with a replay, and not leave the flit to its replay timer.
    task stale_ack_replay();
      int flits;
      int lost;
      int bursts[$];
      int nak_before;
      int timer_before;
      wait_idle(3000, "traffic before a stale ACK pointer");
      note("replaying an old ACK pointer after 512 flits, the last of them lost");
      corrupt_and_hold(TYPE_B, 4);
      flits = (stale_carrier_ack + 512 - dut_seq_next + 4096) % 4096;
      check(flits > 100 && flits <= 512, $sformatf("the DUT is %0d flits from the stale ACK pointer", flits));
      lost = (stale_carrier_ack + 511) % 4096;
      corrupt_dut_seq = lost;
      for (int i = 0; i < 9; i++)
        local_read(8'(100 + i), 48'h001C_6000_0000 + 48'(i) * 48'h100, 1, 3'd4);
      split_gap(flits - 9, bursts);
      foreach (bursts[i])
        local_write(8'(i % 8), 48'h001C_7000_0000 + 48'(i) * 48'h100, bursts[i] - 1, 3'd4, 0);
      `WAIT_UNTIL(corrupt_dut_seq < 0, 1500, $sformatf("the DUT's flit %0d", lost))
      cycles(10);
      reg_value(REG_NAK_REPLAYS, nak_before);
      reg_value(REG_TIMER_REPLAYS, timer_before);
      replay_stale("a stale ACK pointer");

      // One more flit shows the gap, and its NAK is the first CTRL flit since the replay
      local_write(8'(8), 48'h001C_7800_0000, 1, 3'd4, 0);
      cycles(100);
      partner_hold_new = 0;
      wait_idle(3000, "traffic after a stale ACK pointer");
      reg_expect(REG_NAK_REPLAYS, 32'hFFFF_FFFF, nak_before + 1, "NAK_REPLAY_COUNT for the flit lost behind a stale ACK");
      reg_expect(REG_TIMER_REPLAYS, 32'hFFFF_FFFF, timer_before, "TIMER_REPLAY_COUNT for the flit lost behind a stale ACK");
    endtask

    // One wire of physical lane 4 stuck at 0. Payload bit 72 rides on it, and is 0 in most beats.
    // A beat with a 1 there fails on every copy while the flits around it pass, so only the count
    // of failures without ACK progress starts a recovery. The wire is arg bit 0 of a TRAIN word,
    // which is 0 in every uncomplemented word, so only the complemented blocks of the run show it.
    task wire_stuck(bit towards_dut, bit from_dut);
      int runs_before;
      int inverted_before;
      int downs_before;
      bit [47:0] local_base = 48'h001D_0000_0000;
      bit [47:0] remote_base = 48'h001D_1000_0000;
      background_on = 0;
      wait_idle(8000, "traffic before the stuck wire");
      note("resetting both ends for a single stuck wire");
      expect_link_stable = 0;
      hold_both_ends_in_reset();
      rx_stuck_lane = -1;
      rx_stuck_lane2 = -1;
      tx_stuck_lane = -1;
      link_delay = 0;
      release_both_ends();
      wait_link_up(3000, "before the stuck wire");
      reg_write(REG_IRQ_STATUS, 32'h1F);
      reg_write(REG_REPLAY_TIMEOUT, 300);
      partner_replay_timeout = 300;
      expect_link_stable = 1;
      runs_before = partner_runs_sent;
      inverted_before = tx_inverted_words;
      downs_before = partner_link_downs;
      if (towards_dut) begin
        rx_stuck_wire = 20 * 4 + 8;
        note("bit 8 of lane 4 towards the DUT stuck at 0");
      end
      if (from_dut) begin
        tx_stuck_wire = 20 * 4 + 8;
        note("bit 8 of lane 4 from the DUT stuck at 0");
      end

      for (int i = 0; i < 12; i++) begin
        bit [127:0] local_data[$];
        bit [127:0] remote_data[$];
        for (int b = 0; b < 16; b++) begin
          bit [127:0] value = random_data();
          value[72] = (b == 5 && i % 3 == 0);
          local_data.push_back(value);
          value = random_data();
          value[72] = (b == 9 && i % 3 == 1);
          remote_data.push_back(value);
        end
        local_write_beats(8'(i % 4), local_base + 48'(i) * 48'h100, local_data);
        remote_write_beats(8'(32 + i % 4), remote_base + 48'(i) * 48'h100, remote_data);
      end
      if (towards_dut)
        `WAIT_UNTIL(partner_tx_spare == 4, 8000, "restripe off the lane with the stuck wire towards the DUT")
      if (from_dut)
        `WAIT_UNTIL(partner_rx_spare == 4, 8000, "restripe off the lane with the stuck wire from the DUT")

      // Read everything back, so that the beats with a 1 on the wire cross the other way too
      for (int i = 0; i < 12; i++) begin
        local_read_lines(8'(16 + i % 4), local_base + 48'(i) * 48'h100, 16);
        remote_read_lines(8'(48 + i % 4), remote_base + 48'(i) * 48'h100, 16);
      end
      wait_idle(8000, "traffic with a stuck wire");
      note($sformatf("%0d TRAIN runs from the partner, %0d complemented TRAIN words from the DUT",
                     partner_runs_sent - runs_before, tx_inverted_words - inverted_before));
      status_expect(2, towards_dut ? 4 : 8, from_dut ? 4 : 8, "after a stuck wire");
      reg_expect(REG_LINK_DOWNS, 32'hFFFF_FFFF, 0, "LINK_DOWN_COUNT after a stuck wire");
      check(partner_link_downs == downs_before, "the partner took the link down under a stuck wire");
      if (towards_dut)
        check(partner_runs_sent > runs_before, "no TRAIN run answered the stuck wire towards the DUT");
      if (from_dut)
        check(tx_inverted_words >= inverted_before + 32, "the DUT's TRAIN run had no two complemented blocks");
      for (int i = 0; i < 12; i++) begin
        check_lines(1, local_base + 48'(i) * 48'h100, 16, "writes over a stuck wire");
        check_lines(0, remote_base + 48'(i) * 48'h100, 16, "writes over a stuck wire");
      end
      reg_write(REG_REPLAY_TIMEOUT, 1024);
    endtask

    // Run selection
    task run(string test);
      case (test)
        "workload": test_workload();
        "crc_errors": test_crc_errors();
        "lane_stuck_rx": test_lane_stuck(1, 0);
        "lane_stuck_tx": test_lane_stuck(0, 1);
        "lane_stuck_both": test_lane_stuck(1, 1);
        "skew_offset": test_skew_offset();
        "rready_hold": test_rready_hold();
        "narrow_interleave": test_narrow_interleave();
        "resets": test_resets();
        "link_failure": test_link_failure();
        "registers": test_registers();
        "slow_credits": test_slow_credits();
        "recovery_timeout": test_recovery_timeout();
        "skew_search_phases": test_skew_search_phases();
        "skew_search_edge": test_skew_search_edge();
        "skew_search_spread": test_skew_search_spread();
        default: bench_error($sformatf("unknown test %s", test));
      endcase
    endtask

  endclass

endpackage
