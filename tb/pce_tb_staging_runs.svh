// Drain cadence runs

    // Send one long frame on port 0 whose staging writes come every period cycles, and report what was stored
    task automatic send_cadence(int period, int length);
      pce_tb_frame f = new_frame(0, length, 1'b1, MAC_HOST, 48'h02_00_00_00_03_00, TYPE_IP);
      string flag;
      f.gap = 0;
      f.pace_first = period / 2;
      f.pace_second = period - period / 2;
      send(f, 1'b0);
      wait_drivers();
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
      int periods [8] = '{2, 3, 4, 5, 6, 8, 9, 14};
      set_host(100, 100, 1, 4);
      setup_port(0, 16, 64);
      reg_write(REG_CTRL, 4'h1);
      reg_expect(REG_CTRL, 4'h1);
      host_run = 1'b1;
      calibrate_run();
      reg_write(port_reg(0, P_MAX_LENGTH), 16380);
      reg_expect(port_reg(0, P_MAX_LENGTH), 16380);

      $display("drain_cadence: a frame of 5000 bytes with its words 3 and 4 cycles apart in turn");
      send_cadence(7, 5000);

      $display("drain_cadence: frames of 5000 bytes at staging write periods of 2 to 9 and 14 cycles");
      foreach (periods[i])
        send_cadence(periods[i], 5000);
      account();
    endtask
