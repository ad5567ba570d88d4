    task automatic run_staging_release();
      fatal("run staging_release is not written");
    endtask

    task automatic run_lost_rewrite();
      fatal("run lost_rewrite is not written");
    endtask

    task automatic run_ring_shrink();
      fatal("run ring_shrink is not written");
    endtask

