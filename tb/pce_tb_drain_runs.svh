// Staging release, record ring and ring set-up runs

    // Wait until the host has read and released every record and line of port p
    task automatic wait_released(int p, int limit = 20000);
      longint start = cycle;
      while (host_busy || record_release_abs[p] != record_consumed_abs[p] || data_release_abs[p] != data_consumed_abs[p] ||
             b_queue.size() != 0 || w_queue.size() != 0) begin
        @(posedge core_clk);
        if (cycle - start > limit)
          fatal($sformatf("port %0d rings not released within %0d cycles", p, limit));
      end
    endtask

    // One round of the no-slot drop: frame W of 512 bytes takes the one free slot, and X of 16 bytes, whose SOF
    // follows W's EOF after the given idle cycles, finds none when its first burst is due. A frame that the filter
    // drops may follow X, so that its staging writes keep the drain from reading in some cycles.
    task automatic slot_drop_round(int gap, output pce_tb_frame w, input bit follow = 1'b0);
      pce_tb_frame x;
      w = new_frame(0, 512);
      w.gap = 0;
      send(w, 1'b0);
      x = new_frame(0, 16);
      x.gap = gap;
      x.may_no_slot = 1'b1;
      send(x, 1'b0);
      if (follow) begin
        pce_tb_frame y = new_frame(0, 64, 1'b1, MAC_DROP);
        y.gap = 0;
        send(y, 1'b0);
      end
      wait_done(w);
      wait_released(0);
    endtask

    // Send one frame that brings port 0's data write offset to a multiple of 32 lines, so that no frame of the
    // rounds below is split at a 4 KB boundary
    task automatic align_data();
      int lines = (32 - data_next_line[0] % 32) % 32;
      pce_tb_frame f;
      if (lines == 0)
        return;
      f = new_frame(0, 16 * (lines < 4 ? lines + 32 : lines));
      f.gap = 0;
      send(f, 1'b0);
      wait_done(f);
      wait_released(0);
    endtask

    // Hold AW while a frame of 12,000 bytes fills staging and the burst buffer, and return what it stored. The
    // scoreboard checks every line that its record covers.
    task automatic staging_probe(output int stored);
      pce_tb_frame long_frame;
      set_host(0, 100, 1, 4);
      long_frame = new_frame(0, 12000);
      long_frame.gap = 0;
      long_frame.may_truncate = 1'b1;
      send(long_frame, 1'b0);
      wait_drivers();
      wait_cycles(200);
      set_host(100, 100, 1, 4);
      wait_done(long_frame);
      wait_released(0);
      stored = int'(long_frame.done_beat[79:64]);
      $display("staging_release: the long frame stored %0d bytes", stored);
      if (!long_frame.done_beat[116] || stored < 4096)
        fail($sformatf("the 12000-byte frame stored %0d bytes, truncated %0b, with 256 lines of staging",
                       stored, long_frame.done_beat[116]));
    endtask

    task automatic run_staging_release();
      int rounds = 24;
      int errors_before;
      int stored_first;
      int stored;
      pce_tb_frame w;
      set_host(100, 100, 1, 4);
      setup_port(0, 16, 2);
      reg_write(port_reg(0, P_MAX_LENGTH), 32'h3FFC);
      reg_write(REG_CTRL, 4'h1);
      host_run = 1'b1;
      calibrate_run();
      set_rule(0, 0, 0, MAC_DROP, 48'hFFFF_FFFF_FFFF, 1'b0);
      pace_restart(0);

      // Probe staging after each drop
      errors_before = errors;
      for (int i = 0; i < 8; i++) begin
        int gap = i % 4;
        $display("staging_release: X dropped %0d idle cycles after W, then a 12000-byte frame behind a held AW channel", gap);
        slot_drop_round(gap, w, 1'b1);
        staging_probe(stored);
        if (i == 0)
          stored_first = stored;
      end
      if (errors != errors_before)
        $display("staging_release: staging lines were overwritten before they were sent");

      // Drop X while W's last burst is being read, round after round, so that a line lost in each adds up, and
      // probe staging again
      $display("staging_release: %0d rounds of a 512-byte frame and a 16-byte frame dropped for want of a slot", rounds);
      align_data();
      for (int round = 0; round < rounds; round++) begin
        slot_drop_round(round % 3, w);
        if (w.done_beat[79:64] != 512 || w.done_beat[116])
          fail($sformatf("staging_release: in round %0d the 512-byte frame got a record of %0d bytes, truncated %0b",
                         round, w.done_beat[79:64], w.done_beat[116]));
      end
      staging_probe(stored);
      if (stored < stored_first)
        fail($sformatf("staging_release: after %0d rounds the long frame stored %0d bytes, %0d before them, so staging lost lines",
                       rounds, stored, stored_first));
      wait_quiet(100);
      account();
      if (no_slot_counter[0] != rounds + 8)
        fail($sformatf("FRAMES_NO_SLOT %0d, expected one drop in each of %0d rounds", no_slot_counter[0], rounds + 8));
    endtask

    // Host that reads each port's records in ring order from host memory. It reads REWRITES_ANSWERED first, and
    // passes a slot that is not done once the count shows that the slot's rewrite has been answered.
    longint rule_read_abs [NUM_PORTS];
    bit [31:0] rule_answered_base [NUM_PORTS];
    bit [31:0] rule_passed [NUM_PORTS];
    bit rule_host_on;
    bit rule_host_busy;

    task automatic read_records(int p);
      bit [31:0] answered;
      longint start = rule_read_abs[p];
      int slots = record_slots[p];
      reg_read(port_reg(p, P_REWRITES_ANSWERED), answered);
      forever begin
        bit [35:0] addr = record_base_addr[p][39:4] + 36'(rule_read_abs[p] % slots);
        bit [127:0] r = memory.exists(addr) ? memory[addr] : 128'h0;
        bit phase = (rule_read_abs[p] / slots) % 2 == 0;
        if (r[112] && r[113] == phase)
          rule_read_abs[p]++;
        else if (answered - rule_answered_base[p] > 32'(rule_read_abs[p])) begin
          $display("lost_rewrite: host passes port %0d slot %0d, REWRITES_ANSWERED %0d", p, rule_read_abs[p] % slots, answered);
          rule_passed[p]++;
          rule_read_abs[p]++;
        end else
          break;
      end
      if (rule_read_abs[p] != start) begin
        record_release_abs[p] = rule_read_abs[p];
        reg_write(port_reg(p, P_RECORD_READ), 32'(rule_read_abs[p] % slots));
      end
    endtask

    task automatic rule_host_stop();
      rule_host_on = 1'b0;
      while (rule_host_busy)
        @(posedge core_clk);
    endtask

    // Check that each frame got its done record, without waiting for good on one that was dropped
    task automatic expect_recorded(pce_tb_frame frames [$], int limit = 40000);
      longint start = cycle;
      foreach (frames[i])
        while (!frames[i].done && cycle - start < limit)
          @(posedge core_clk);
      foreach (frames[i])
        if (!frames[i].done)
          fail($sformatf("port %0d frame %0d has no record", frames[i].port, frames[i].index));
    endtask

    task automatic run_lost_rewrite();
      pce_tb_frame frames [$];
      pce_tb_frame first;
      set_host(100, 100, 1, 4);
      setup_port(0, 4, 2);
      setup_port(1, 4, 4);
      setup_port(2, 4, 64);
      setup_port(3, 4, 64);
      reg_write(REG_CTRL, 4'hF);
      host_run = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        hold_record[p] = 1'b1;
        rule_read_abs[p] = 0;
        rule_passed[p] = 0;
        reg_read(port_reg(p, P_REWRITES_ANSWERED), rule_answered_base[p]);
      end
      rule_host_on = 1'b1;
      fork
        while (rule_host_on) begin
          rule_host_busy = 1'b1;
          for (int p = 0; p < NUM_PORTS; p++)
            read_records(p);
          rule_host_busy = 1'b0;
          wait_cycles(100);
        end
      join_none

      // Frame 1 in slot 0 is read and released, frame 2's rewrite in slot 1 is answered SLVERR
      $display("lost_rewrite: RECORD_SLOTS 2, the rewrite of slot 1 answered SLVERR, frames 3 to 10 follow");
      calibrate_run();
      injections.push_back('{port: 0, kind: KIND_POST, line: 1, skip: 1, resp: 2'b10});
      pace_restart(0);
      for (int i = 0; i < 9; i++) begin
        pce_tb_frame f = new_frame(0, 200);
        f.gap = 1500;
        send(f, 1'b0);
        frames.push_back(f);
      end
      expect_recorded(frames);

      // Three lost rewrites in a row fill a ring of four slots with posted records
      $display("lost_rewrite: RECORD_SLOTS 4, the rewrites of slots 1 to 3 answered SLVERR, frames follow");
      for (int slot = 1; slot < 4; slot++)
        injections.push_back('{port: 1, kind: KIND_POST, line: slot, skip: 1, resp: 2'b10});
      frames.delete();
      pace_restart(1);
      first = new_frame(1, 200);
      send(first, 1'b0);
      frames.push_back(first);
      expect_recorded(frames);
      while (record_release_abs[1] != 1)
        @(posedge core_clk);
      for (int i = 0; i < 9; i++) begin
        pce_tb_frame f = new_frame(1, 200);
        f.gap = i < 3 ? 20 : 1500;
        send(f, 1'b0);
        frames.push_back(f);
      end
      expect_recorded(frames);

      // Answer a data burst of port 2 and a post of port 3 with SLVERR, which lose no rewrite
      $display("lost_rewrite: SLVERR on a data burst of port 2 and on a post of port 3");
      injections.push_back('{port: 2, kind: KIND_DATA, line: 3, skip: 0, resp: 2'b10});
      injections.push_back('{port: 3, kind: KIND_POST, line: 1, skip: 0, resp: 2'b10});
      for (int p = 2; p < 4; p++) begin
        pace_restart(p);
        for (int i = 0; i < 3; i++) begin
          pce_tb_frame f = new_frame(p, 200);
          f.gap = 100;
          send(f, 1'b0);
        end
      end

      wait_quiet();
      // Neither error is a rewrite's, so neither port counts a lost rewrite yet; the check stands here,
      // since port 3's count at the end also holds its one lost rewrite below
      reg_expect(port_reg(2, P_REWRITES_LOST), 0, " (REWRITES_LOST of port 2 after SLVERR on a data burst)");
      reg_expect(port_reg(3, P_REWRITES_LOST), 0, " (REWRITES_LOST of port 3 after SLVERR on a post)");

      // A rewrite of port 3 written to host memory and still answered SLVERR, which the host reads as a record
      $display("lost_rewrite: the rewrite of port 3 slot 3 written and answered SLVERR, frames 3,000 cycles apart");
      injected_writes = 1'b1;
      injections.push_back('{port: 3, kind: KIND_POST, line: 3, skip: 1, resp: 2'b10});
      pace_restart(3);
      for (int i = 0; i < 4; i++) begin
        pce_tb_frame f = new_frame(3, 200);
        f.gap = 3000;
        send(f, 1'b0);
      end
      wait_quiet();
      injected_writes = 1'b0;
      wait_cycles(400);
      rule_host_stop();
      if (injected != 7 || injections.size() != 0)
        fail($sformatf("%0d of 7 error responses injected", injected));
      reg_expect(port_reg(0, P_REWRITES_LOST), 1, " (REWRITES_LOST of port 0)");
      reg_expect(port_reg(1, P_REWRITES_LOST), 3, " (REWRITES_LOST of port 1)");
      reg_expect(port_reg(2, P_REWRITES_LOST), 0, " (REWRITES_LOST of port 2)");
      reg_expect(port_reg(3, P_REWRITES_LOST), 1, " (REWRITES_LOST of port 3)");
      if (rule_passed[0] != 1 || rule_passed[1] != 3 || rule_passed[2] != 0 || rule_passed[3] != 0)
        fail($sformatf("the host passed %0d, %0d, %0d and %0d slots, expected 1, 3, 0 and 0",
                       rule_passed[0], rule_passed[1], rule_passed[2], rule_passed[3]));
      for (int p = 0; p < NUM_PORTS; p++)
        if (rule_read_abs[p] != post_next_abs[p])
          fail($sformatf("port %0d: the host read or passed %0d slots of %0d posted", p, rule_read_abs[p], post_next_abs[p]));
      account();
    endtask

    task automatic run_ring_shrink();
      bit [31:0] value;
      pce_tb_frame last;
      int reads;
      int done_before;
      set_host(95, 95, 1, 10);
      setup_port(0, 4, 64);
      reg_write(REG_CTRL, 4'h1);
      host_run = 1'b1;
      calibrate_run();

      // Reach DATA_WRITE 0x23A0 and RECORD_WRITE 0x1001E, the last frame behind a held AW channel
      $display("ring_shrink: DATA_PAGES 4 and RECORD_SLOTS 64 up to line 570 and slot 30");
      pace_restart(0);
      for (int i = 0; i < 28; i++)
        send(new_frame(0, 304));
      wait_quiet(100);
      set_host(0, 95, 1, 10);
      last = new_frame(0, 544);
      send(last);
      wait_drivers();
      wait_cycles(100);

      // Disable the port and wait until PORT_STATUS shows its work done
      reg_write(REG_CTRL, 4'h0);
      reg_read(port_reg(0, P_PORT_STATUS), value);
      if (value != 32'h1)
        fail($sformatf("PORT_STATUS %0h with the last frame waiting behind a held AW channel, expected 1", value));
      set_host(95, 95, 1, 10);
      reads = 1;
      while (value != 0) begin
        reg_read(port_reg(0, P_PORT_STATUS), value);
        reads++;
        if (reads > 200)
          fatal("PORT_STATUS stays busy on a disabled port");
      end
      $display("ring_shrink: PORT_STATUS reads 0 after %0d reads", reads);
      if (!last.done)
        fail("PORT_STATUS reads 0 before the last frame's record is done");
      wait_quiet(100);
      reg_expect(port_reg(0, P_DATA_WRITE), 32'h23A0);
      reg_expect(port_reg(0, P_RECORD_WRITE), 32'h1001E);
      account();

      // New smaller rings, the record ring's done bits clear
      done_before = done_count[0];
      $display("ring_shrink: new rings of DATA_PAGES 1 and RECORD_SLOTS 8");
      reg_write(port_reg(0, P_DATA_BASE), 32'h0810_0000);
      reg_write(port_reg(0, P_DATA_PAGES), 1);
      reg_write(port_reg(0, P_DATA_READ), 0);
      reg_write(port_reg(0, P_RECORD_BASE), 32'h0410_0000);
      reg_write(port_reg(0, P_RECORD_SLOTS), 8);
      reg_write(port_reg(0, P_RECORD_READ), 0);
      for (int slot = 0; slot < 8; slot++)
        memory.delete(record_base_addr[0][39:4] + slot);
      reg_expect(port_reg(0, P_DATA_WRITE), 0, " (DATA_WRITE after the new set-up)");
      reg_expect(port_reg(0, P_RECORD_WRITE), 32'h10000, " (RECORD_WRITE after the new set-up)");
      reg_write(REG_CTRL, 4'h1);

      // Frames that wrap both new rings
      pace_restart(0);
      for (int i = 0; i < 30; i++)
        send(new_frame(0, random_length(64, 600)));
      wait_quiet();
      account();
      if (done_count[0] - done_before != 30)
        fail($sformatf("%0d done records in the new rings, expected 30", done_count[0] - done_before));
    endtask
