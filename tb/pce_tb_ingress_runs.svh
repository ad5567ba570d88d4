// Frame end, port disable and MAX_LENGTH runs

    // A three-word frame, a one-word frame without EOF and a frame whose SOF ends it, on every port. Frames that
    // end at least two cycles apart at the pins must all be kept.
    task automatic run_sof_cut();
      int gaps [4] = '{0, 1, 2, 5};
      set_host(95, 95, 1, 10);
      setup_all(4, 256);
      host_run = 1'b1;
      calibrate_run();

      $display("sof_cut: A of three words, B of one word without EOF, C ending B, at gaps of 0 to 5 cycles");
      for (int p = 0; p < NUM_PORTS; p++)
        pace_restart(p);
      foreach (gaps[i])
        foreach (gaps[j])
          for (int p = 0; p < NUM_PORTS; p++) begin
            pce_tb_frame a = new_frame(p, 12);
            pce_tb_frame b = new_frame(p, 4, 1'b0);
            pce_tb_frame c = new_frame(p, 32);
            a.gap = 20;
            b.gap = gaps[i];
            b.no_eof = 1'b1;
            c.gap = gaps[j];
            send(a, 1'b0);
            send(b, 1'b0);
            send(c, 1'b0);
          end
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++) begin
        $display("sof_cut: port %0d has %0d done records of %0d frames, %0d counted in FRAMES_OVERFLOW", p,
                 done_count[p], sent[p].size(), overflow_counter[p]);
        if (overflow_counter[p] != 0)
          fail($sformatf("port %0d dropped %0d frames that end at least two cycles apart", p, overflow_counter[p]));
      end

      // Send eight one-word frames back to back from an idle port. The record path takes one record every two
      // cycles and holds two, so the first three are kept and then every other one.
      $display("sof_cut: eight one-word frames back to back on every port");
      for (int p = 0; p < NUM_PORTS; p++) begin
        pce_tb_frame burst [8];
        int first = sent[p].size();
        for (int i = 0; i < 8; i++) begin
          burst[i] = new_frame(p, 4);
          burst[i].gap = (i == 0) ? 40 : 0;
          burst[i].may_overflow = 1'b1;
          send(burst[i], 1'b0);
        end
        wait_quiet();
        for (int i = 0; i < 8; i++) begin
          bit kept = sent[p][first + i].done;
          bit expected = i < 3 || i % 2 == 0;
          if (kept != expected)
            fail($sformatf("port %0d one-word frame %0d of 8 back to back was %0s", p, i + 1,
                           kept ? "kept, expected dropped" : "dropped, expected kept"));
        end
      end
      account();
    endtask

    // Check that each frame done since the last check has its record and its bytes in the given rings
    function automatic void check_ring_frames(int p, string name, bit [39:0] data_base, bit [39:0] record_base,
                                              int lines, int slots, ref int next);
      int found = 0;
      for (; next < sent[p].size() && sent[p][next].done; next++) begin
        pce_tb_frame f = sent[p][next];
        bit [35:0] slot_line = record_base[39:4] + f.slot_abs % slots;
        int length = int'(f.done_beat[79:64]);
        int first = int'(f.done_beat[103:80]) / 16;
        found++;
        if (!memory.exists(slot_line) || memory[slot_line] != f.done_beat) begin
          fail($sformatf("ring %s slot %0d does not hold the done record of frame %0d", name, f.slot_abs % slots, f.index));
          continue;
        end
        for (int i = 0; i < (length + 15) / 16; i++) begin
          bit [35:0] line = data_base[39:4] + (first + i) % lines;
          bit bad = 1'b0;
          if (!memory.exists(line)) begin
            fail($sformatf("ring %s slot %0d: line %0d of frame %0d is not in the ring's data", name, f.slot_abs % slots,
                           i, f.index));
            break;
          end
          for (int j = 0; j < 16 && 16 * i + j < length; j++)
            if (memory[line][8*j +: 8] != f.bytes[16 * i + j])
              bad = 1'b1;
          if (bad) begin
            fail($sformatf("ring %s slot %0d: line %0d of frame %0d differs from the bytes sent", name, f.slot_abs % slots,
                           i, f.index));
            break;
          end
        end
      end
      $display("disable_open: rings %s hold %0d more done records, each with its data", name, found);
    endfunction

    // Disable port 0 in the first 16 words of a frame, before the filter's verdict. The frame, with its words
    // 6 cycles apart, starts while byte byte_index of the CTRL write is on the ring. An accepted frame keeps
    // PORT_STATUS busy behind a held AW channel and has its record when PORT_STATUS reads 0; a frame that a rule
    // drops leaves the port idle.
    task automatic early_disable(int byte_index, bit drop);
      pce_tb_frame f = new_frame(0, 400, 1'b1, drop ? MAC_DROP : 48'h02_00_00_00_00_01);
      string what = drop ? "a frame that a rule drops" : "an accepted frame, the AW channel held";
      bit [31:0] status;
      int polls = 1;
      int length;
      $display("disable_open: port 0 disabled in the first 16 words of %s", what);
      f.gap = 0;
      f.pace_first = 6;
      f.pace_second = 6;
      host_pause();
      set_host(drop ? 95 : 0, 95, 1, 10);
      fork
        reg_write(REG_CTRL, 4'h0);
        begin
          wait (ring_byte_index == byte_index);
          send(f, 1'b0);
          while (f.sof_cycle < 0)
            @(posedge core_clk);
          f.may_truncate = 1'b1;
          f.truncated = 1'b1;
          f.fcs_error = 1'b1;
          f.runt = 1'b1;
        end
      join
      reg_read(port_reg(0, P_PORT_STATUS), status);
      if (status != 32'(!drop))
        fail($sformatf("PORT_STATUS %0h after a disable in the first 16 words of %s, expected %0d", status, what, !drop));
      set_host(95, 95, 1, 10);
      while (status != 0) begin
        reg_read(port_reg(0, P_PORT_STATUS), status);
        if (++polls > 200)
          fatal("PORT_STATUS stays busy after a disable in the first 16 words");
      end
      length = int'(f.done_beat[79:64]);
      $display("disable_open: PORT_STATUS reads 0 after %0d reads, the frame stored %0d bytes", polls, f.done ? length : 0);
      if (drop && f.done)
        fail("the frame that the rule drops has a done record");
      if (!drop && !f.done)
        fail("PORT_STATUS reads 0 before the record of the frame cut in its first 16 words is done");
      else if (!drop && (!f.done_beat[116] || length % 4 != 0 || length == 0 || length >= 64))
        fail($sformatf("the frame cut in its first 16 words has length %0d and truncated %0b", length, f.done_beat[116]));
      wait_drivers();
      wait_quiet(100);
      reg_write(REG_CTRL, 4'h1);
      host_run = 1'b1;
    endtask

    // Disable port 0 inside a long frame, move its rings once the port is idle, enable it and send more frames
    task automatic run_disable_open();
      int delays [5] = '{100, 225, 350, 475, 600};
      bit [31:0] data_page [2] = '{32'h0800_0000, 32'h0900_0000};
      bit [31:0] record_page [2] = '{32'h0400_0000, 32'h0500_0000};
      string names [2] = '{"A", "B"};
      int ring = 0;
      int checked = 0;
      set_host(95, 95, 1, 10);
      reg_write(port_reg(0, P_DATA_BASE), data_page[0]);
      reg_write(port_reg(0, P_DATA_PAGES), 4);
      reg_write(port_reg(0, P_RECORD_BASE), record_page[0]);
      reg_write(port_reg(0, P_RECORD_SLOTS), 64);
      reg_write(port_reg(0, P_MAX_LENGTH), 9600);
      reg_write(REG_CTRL, 4'h1);
      reg_expect(REG_CTRL, 4'h1);
      host_run = 1'b1;
      calibrate_run();

      foreach (delays[d]) begin
        pce_tb_frame cut = new_frame(0, 3000);
        longint write_start;
        longint write_end;
        bit [31:0] status;
        int polls = 0;
        int length;

        $display("disable_open: port 0 disabled %0d cycles after the SOF of a 3000-byte frame, rings %s", delays[d],
                 names[ring]);
        pace_restart(0);
        send(new_frame(0, 200));
        send(cut);
        while (cut.sof_cycle < 0)
          @(posedge core_clk);
        wait_cycles(delays[d]);

        // The frame ends at the disable with the bytes taken so far
        cut.may_truncate = 1'b1;
        cut.truncated = 1'b1;
        cut.fcs_error = 1'b1;
        write_start = cycle;
        reg_write(REG_CTRL, 4'h0);
        write_end = cycle;
        if (cut.end_cycle >= 0)
          fail("the frame ended at the MAC before the port was disabled");

        // Wait for the port to go idle, then as long again as the MAC takes to finish
        do begin
          reg_read(port_reg(0, 32'h12C), status);
          polls++;
        end while (status[0] && polls < 1000);
        if (status[0])
          fail("PORT_STATUS still busy after 1000 reads");
        wait_cycles(2000);
        if (!cut.done)
          fail("the frame open at the disable has no done record");
        else begin
          int low = 4 * int'(write_start - cut.sof_cycle);
          int high = 4 * int'(write_end - cut.sof_cycle);
          length = int'(cut.done_beat[79:64]);
          low = low < cut.max_length ? low : cut.max_length;
          high = high < cut.max_length ? high : cut.max_length;
          $display("disable_open: the frame stored %0d bytes, with the disable written %0d to %0d cycles after its SOF",
                   length, write_start - cut.sof_cycle, write_end - cut.sof_cycle);
          if (!cut.done_beat[116] || length % 4 != 0 || length < low || length > high)
            fail($sformatf("the frame open at the disable has length %0d and truncated %0b, expected a multiple of 4 from %0d to %0d",
                           length, cut.done_beat[116], low, high));
        end

        // Move the rings to the other pair of the same sizes and enable the port
        check_ring_frames(0, names[ring], {data_page[ring][27:0], 12'h000}, {record_page[ring][27:0], 12'h000}, 1024, 64,
                          checked);
        ring = 1 - ring;
        reg_write(port_reg(0, P_DATA_BASE), data_page[ring]);
        reg_write(port_reg(0, P_RECORD_BASE), record_page[ring]);
        reg_write(REG_CTRL, 4'h1);
        reg_expect(REG_CTRL, 4'h1);
        pace_restart(0);
        send(new_frame(0, 300));
        send(new_frame(0, 1518));
        send(new_frame(0, 64));
        wait_quiet();
      end
      check_ring_frames(0, names[ring], {data_page[ring][27:0], 12'h000}, {record_page[ring][27:0], 12'h000}, 1024, 64,
                        checked);
      if (checked != sent[0].size())
        fail($sformatf("%0d of %0d frames have a done record in the rings", checked, sent[0].size()));
      account();

      // A disable before the filter's verdict
      early_disable(5, 1'b0);
      early_disable(1, 1'b0);
      set_rule(0, 0, 0, MAC_DROP, 48'hFFFF_FFFF_FFFF, 1'b0);
      early_disable(3, 1'b1);
      account();
    endtask

    // Raise MAX_LENGTH from 64 to 1536 while a long frame arrives, which must be decided against 64 throughout
    task automatic run_max_length_write();
      int delays [5] = '{40, 60, 80, 100, 120};
      int lengths [2] = '{1200, 4000};
      set_host(95, 95, 1, 10);
      setup_port(0, 4, 64);
      reg_write(REG_CTRL, 4'h1);
      reg_expect(REG_CTRL, 4'h1);
      host_run = 1'b1;
      calibrate_run();

      foreach (lengths[n])
        foreach (delays[d]) begin
          pce_tb_frame f = new_frame(0, lengths[n]);
          pce_tb_frame after = new_frame(0, 300);
          $display("max_length_write: MAX_LENGTH 64 to 1536 %0d cycles after the SOF of a %0d-byte frame",
                   delays[d], lengths[n]);
          reg_write(port_reg(0, P_MAX_LENGTH), 64);
          reg_expect(port_reg(0, P_MAX_LENGTH), 64);
          pace_restart(0);
          send(f);
          send(after);
          while (f.sof_cycle < 0)
            @(posedge core_clk);
          wait_cycles(delays[d]);
          reg_write(port_reg(0, P_MAX_LENGTH), 1536);
          if (f.end_cycle >= 0)
            fail("the frame ended before the MAX_LENGTH write");

          // The frame keeps its limit of 64, and the next frame takes the new one
          wait_quiet();
          if (!f.done || int'(f.done_beat[79:64]) != 64 || !f.done_beat[116])
            fail($sformatf("the %0d-byte frame has length %0d and truncated %0b, expected 64 and 1", lengths[n],
                           f.done_beat[79:64], f.done_beat[116]));
          if (!after.done || int'(after.done_beat[79:64]) != 300 || after.done_beat[116])
            fail($sformatf("the frame after the write has length %0d and truncated %0b, expected 300 and 0",
                           after.done_beat[79:64], after.done_beat[116]));
        end
      account();
    endtask

    // Frames whose last half completes in the cycle after the half before it (73 to 76 bytes, last word in
    // position 2; 65 to 68 bytes, position 0), each followed at once by a one-word or three-word frame, back to
    // back at one word a cycle on every port, so that staging completes halves in two or three cycles in a row
    // while the drain reads the backlog every other cycle. A held staging write that meets a read in the cycle
    // in which another half completes must take the banks ahead of the read; every stored frame is checked
    // byte for byte in host memory, and staging may overflow.
    task automatic run_held_write();
      set_host(100, 100, 2, 10);
      setup_all(16, 1024);
      host_run = 1'b1;
      calibrate_run();

      $display("held_write: frames of 65 to 68 and 73 to 76 bytes, each followed by a one-word or three-word frame");
      for (int p = 0; p < NUM_PORTS; p++) begin
        allow_losses(p, 1'b1, 1'b1, 1'b1);
        pace_restart(p);
        for (int i = 0; i < 400; i++) begin
          pce_tb_frame a = new_frame(p, ($urandom_range(1) ? 73 : 65) + $urandom_range(3));
          pce_tb_frame b = new_frame(p, $urandom_range(1) ? 4 : 12, 1'b0);
          a.gap = (i % 16 == 0) ? 30 : 0;
          b.gap = 0;
          send(a, 1'b0);
          send(b, 1'b0);
        end
      end
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++)
        $display("held_write: port %0d has %0d done records of %0d frames", p, done_count[p], sent[p].size());
    endtask
