    task automatic run_sof_cut();
      fatal("run sof_cut is not written");
    endtask

    task automatic run_disable_open();
      fatal("run disable_open is not written");
    endtask

    task automatic run_max_length_write();
      fatal("run max_length_write is not written");
    endtask

