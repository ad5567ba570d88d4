    // Send one frame on a port with its words spaced first_gap and second_gap cycles apart in turn.
    // The words are driven from the falling edge, because the common MAC driver clears the pins after
    // every rising edge, once the block has sampled them.
    task automatic send_paced(pce_tb_frame f, int first_gap, int second_gap);
      int p = f.port;
      int words = f.word_count();

      f.index = frame_index[p]++;
      frames_sent_total++;
      for (int w = 0; w < words; w++) begin
        bit [31:0] word;
        repeat (w == 0 ? 1 : (w % 2 == 1 ? first_gap : second_gap)) @(negedge core_clk);
        for (int b = 0; b < 4; b++)
          word[8*b +: 8] = (4 * w + b < f.bytes.size()) ? f.bytes[4 * w + b] : 8'h00;

        // Note the SOF as the common driver does, in the cycle of the rising edge before it
        if (w == 0) begin
          frame_started(f);
          f.sof_cycle = cycle - 1;
        end
        mac_valid[p] = 1'b1;
        mac_sof[p] = w == 0;
        mac_eof[p] = w == words - 1;
        mac_bytes[p] = (w == words - 1) ? 2'((f.bytes.size() - 1) % 4) : 2'd3;
        mac_error[p] = 1'b0;
        mac_data[p] = word;
      end
      f.end_cycle = cycle - 1;
      last_frame_end = cycle - 1;
    endtask

    // Send one long frame on port 0 whose staging writes come every period cycles, and report what was stored
    task automatic send_cadence(int period, int length);
      pce_tb_frame f = new_frame(0, length, 1'b1, MAC_HOST, 48'h02_00_00_00_03_00, TYPE_IP);
      string flag;
      send_paced(f, period / 2, period - period / 2);
      wait_done(f, 4000);
      flag = f.done_beat[116] ? ", truncated" : "";
      $display("drain_cadence: staging written every %0d cycles, words %0d and %0d cycles apart, %0d of %0d bytes stored%s",
               period, period / 2, period - period / 2, f.done_beat[79:64], length, flag);
      if (f.done_beat[116] || int'(f.done_beat[79:64]) != length)
        fail($sformatf("drain_cadence: frame of %0d bytes with staging written every %0d cycles stored as %0d bytes",
                       length, period, f.done_beat[79:64]));
      wait_quiet(100);
    endtask

    // Drain cadence: frames longer than staging pass through it at every staging write period
    task automatic run_drain_cadence();
      set_host(100, 100, 1, 4);
      setup_port(0, 16, 64);
      reg_write(REG_CTRL, 4'h1);
      reg_expect(REG_CTRL, 4'h1);
      host_run = 1'b1;
      calibrate_run();
      reg_write(port_reg(0, P_MAX_LENGTH), 16380);
      reg_expect(port_reg(0, P_MAX_LENGTH), 16380);

      $display("drain_cadence: a frame of 8000 bytes with its words 3 and 4 cycles apart in turn");
      send_cadence(7, 8000);

      $display("drain_cadence: frames of 8000 bytes at staging write periods of 2 to 17 cycles");
      for (int period = 2; period <= 17; period++)
        if (period != 7)
          send_cadence(period, 8000);
      account();
    endtask
