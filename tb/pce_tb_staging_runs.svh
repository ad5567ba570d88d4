    task automatic run_drain_cadence();
      fatal("run drain_cadence is not written");
    endtask

