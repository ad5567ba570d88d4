// Scan shift and capture testbench
`timescale 1ns/10ps
module pce_scan_shift_tb;

`ifdef PCE_SCAN_PORT
    localparam integer CHAINS = 4;
    localparam LEVEL = "port";
`else
    localparam integer CHAINS = 20;
    localparam LEVEL = "top";
`endif
    localparam integer PATTERN = 169;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg scan_en = 1'b1;
    reg scan_mode = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Hold the reset pins high and the functional inputs idle
`ifdef PCE_SCAN_PORT
    pce_port dut (
        .core_clk     (core_clk),
        .core_rst_n   (1'b1),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .mac_valid    (1'b0),
        .mac_sof      (1'b0),
        .mac_eof      (1'b0),
        .mac_bytes    (2'b00),
        .mac_error    (1'b0),
        .mac_data     (32'h0),
        .time_now     (64'h0),
        .port_enable  (1'b0),
        .data_base    (28'h0),
        .data_pages   (12'h0),
        .data_read    (20'h0),
        .record_base  (28'h0),
        .record_slots (16'h0),
        .record_read  (16'h0),
        .cfg_valid    (1'b0),
        .cfg_write    (1'b0),
        .cfg_addr     (8'h0),
        .cfg_wdata    (32'h0),
        .req_grant    (1'b0),
        .rw_grant     (1'b0),
        .beat_token   (1'b0),
        .bresp_valid  (1'b0),
        .bresp_error  (1'b0)
    );
`else
    pce_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b1),
        .ring_clk      (ring_clk),
        .ring_rst_n    (1'b1),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mac0_valid    (1'b0),
        .mac0_sof      (1'b0),
        .mac0_eof      (1'b0),
        .mac0_bytes    (2'b00),
        .mac0_error    (1'b0),
        .mac0_data     (32'h0),
        .mac1_valid    (1'b0),
        .mac1_sof      (1'b0),
        .mac1_eof      (1'b0),
        .mac1_bytes    (2'b00),
        .mac1_error    (1'b0),
        .mac1_data     (32'h0),
        .mac2_valid    (1'b0),
        .mac2_sof      (1'b0),
        .mac2_eof      (1'b0),
        .mac2_bytes    (2'b00),
        .mac2_error    (1'b0),
        .mac2_data     (32'h0),
        .mac3_valid    (1'b0),
        .mac3_sof      (1'b0),
        .mac3_eof      (1'b0),
        .mac3_bytes    (2'b00),
        .mac3_error    (1'b0),
        .mac3_data     (32'h0),
        .axi_awready   (1'b1),
        .axi_wready    (1'b1),
        .axi_bvalid    (1'b0),
        .axi_bresp     (2'b00),
        .ring_in_valid (1'b0),
        .ring_in_data  (8'h00)
    );
`endif

    // Take the chain lengths from the netlist trace, -1 where it failed
    integer traced [0:CHAINS-1];
    integer shift_limit;

    initial begin
`include "chains.vh"
    end

    // Count the reset pin events that the flop wrappers report
    reg     watch_resets = 1'b0;
    integer reset_events = 0;

    // Build the stream: marker, chain number, alternating bits, pairs, walking one, walking zero
    function automatic reg stream_bit(input integer chain, input integer index);
        begin
            if (index == 0) stream_bit = 1'b1;
            else if (index <= 8) stream_bit = chain[8 - index];
            else if (index < 25) stream_bit = index % 2;
            else if (index < 41) stream_bit = (index - 25) / 2 % 2;
            else if (index < 105) stream_bit = (index - 41) % 8 == (index - 41) / 8;
            else if (index < PATTERN) stream_bit = (index - 105) % 8 != (index - 105) / 8;
            else stream_bit = 1'b0;
        end
    endfunction

    // Pulse both clocks once, the ring edge 5 ns after the core edge
    task clock_both;
        begin
            #5 core_clk = 1'b1;
            #5 ring_clk = 1'b1;
            #15 core_clk = 1'b0;
            #5 ring_clk = 1'b0;
            #5;
        end
    endtask

    integer seen_length [0:CHAINS-1];
    integer wrong_bits [0:CHAINS-1];
    integer first_wrong [0:CHAINS-1];
    integer cycle;
    integer total;
    integer chain;
    integer index;
    integer finished;
    integer failed;
    integer shift_events;
    reg     value;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            seen_length[chain] = -1;
            wrong_bits[chain] = 0;
        end
        #1 watch_resets = 1'b1;
        total = shift_limit + PATTERN + 8;
        $display("scan: %0s level, %0d chains, shifting at most %0d cycles with scan_mode and scan_en high",
                 LEVEL, CHAINS, total);

        // Shift the pattern through and read it back
        // A chain's length is the number of shifts before its output first
        // becomes known, since every flop starts unknown.
        finished = 0;
        for (cycle = 0; cycle < total && finished < CHAINS; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = stream_bit(chain, cycle);
            end
            #5;
            finished = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                value = scan_out[chain];
                if (seen_length[chain] < 0 && value !== 1'bx && value !== 1'bz) begin
                    seen_length[chain] = cycle;
                end
                if (seen_length[chain] >= 0) begin
                    index = cycle - seen_length[chain];
                    if (index < PATTERN) begin
                        if (value !== stream_bit(chain, index)) begin
                            if (wrong_bits[chain] == 0) first_wrong[chain] = index;
                            wrong_bits[chain] = wrong_bits[chain] + 1;
                        end
                    end else begin
                        finished = finished + 1;
                    end
                end
            end
            if (cycle % 500 == 0) begin
                $display("scan: cycle %0d, %0d of %0d chains read back", cycle, finished, CHAINS);
            end
            clock_both;
        end
        $display("scan: shifted %0d cycles", cycle);

        // Capture once with every flop loaded with zero
        // The zeros that follow the pattern now fill every chain, so each
        // reset synchronizer holds zero, and only the test-mode bypass keeps
        // the internal resets inactive.
        shift_events = reset_events;
        $display("scan: capture with scan_en low, scan_mode and both reset pins high");
        scan_en = 1'b0;
        clock_both;
        scan_en = 1'b1;
        for (cycle = 0; cycle < 2; cycle = cycle + 1) begin
            clock_both;
        end
        watch_resets = 1'b0;

        // Judge each chain
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (seen_length[chain] < 0) begin
                $display("scan: chain %0d: fail, scan_out[%0d] still unknown after %0d shifts",
                         chain, chain, total);
                failed = failed + 1;
            end else if (seen_length[chain] == 0) begin
                $display("scan: chain %0d: fail, scan_out[%0d] known before the first shift, so the chain has no flops",
                         chain, chain);
                failed = failed + 1;
            end else if (wrong_bits[chain] != 0) begin
                $display("scan: chain %0d: fail, first known bit after %0d shifts, %0d of %0d pattern bits wrong from bit %0d on",
                         chain, seen_length[chain], wrong_bits[chain], PATTERN, first_wrong[chain]);
                failed = failed + 1;
            end else if (traced[chain] >= 0 && traced[chain] != seen_length[chain]) begin
                $display("scan: chain %0d: %0d flops, fail, the netlist trace has %0d",
                         chain, seen_length[chain], traced[chain]);
                failed = failed + 1;
            end else begin
                $display("scan: chain %0d: %0d flops, pass", chain, seen_length[chain]);
            end
        end
        if (reset_events != 0) begin
            $display("scan: fail, %0d reset pin events in shift and %0d in and after capture",
                     shift_events, reset_events - shift_events);
            failed = failed + 1;
        end else begin
            $display("scan: capture pass, every reset pin stayed high in shift and capture");
        end
        if (failed == 0) begin
            $display("SCAN LEVEL PASS");
        end else begin
            $display("SCAN LEVEL FAIL");
        end
        $finish;
    end

endmodule
