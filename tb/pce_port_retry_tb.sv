// Port token retry bench
`timescale 1ns/1ps
module pce_port_retry_tb;

    localparam int BEAT_LATENCY = 5;
    localparam int DATA_PAGES   = 16;
    localparam int RING_LINES   = DATA_PAGES * 256;
    localparam int RECORD_SLOTS = 64;
    localparam int FRAME_BYTES  = 8000;
    localparam int MAX_LENGTH   = 16380;
    localparam int FRAME_LIMIT  = 40000;
    localparam int REFUSED_LIMIT = 2;

    localparam logic [27:0] DATA_BASE   = 28'h0080000;
    localparam logic [27:0] RECORD_BASE = 28'h0040000;

    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;

    always #3.75 core_clk = ~core_clk;

    // Port pins
    logic         mac_valid = 1'b0;
    logic         mac_sof = 1'b0;
    logic         mac_eof = 1'b0;
    logic [1:0]   mac_bytes = 2'd0;
    logic [31:0]  mac_data = 32'd0;
    logic [63:0]  time_now = 64'd0;
    logic [19:0]  data_read = 20'd0;
    logic [15:0]  record_read = 16'd0;
    logic         cfg_valid = 1'b0;
    logic         cfg_write = 1'b0;
    logic [7:0]   cfg_addr = 8'd0;
    logic [31:0]  cfg_wdata = 32'd0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         req_valid;
    logic         req_post;
    logic [35:0]  req_addr;
    logic [3:0]   req_len;
    logic         req_grant = 1'b0;
    logic         rw_valid;
    logic [35:0]  rw_addr;
    logic         rw_grant = 1'b0;
    logic         beat_token = 1'b0;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic         bresp_valid = 1'b0;
    logic [3:0]   scan_out;

    pce_port dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .mac_valid    (mac_valid),
        .mac_sof      (mac_sof),
        .mac_eof      (mac_eof),
        .mac_bytes    (mac_bytes),
        .mac_error    (1'b0),
        .mac_data     (mac_data),
        .time_now     (time_now),
        .port_enable  (1'b1),
        .data_base    (DATA_BASE),
        .data_pages   (12'(DATA_PAGES)),
        .data_read    (data_read),
        .record_base  (RECORD_BASE),
        .record_slots (16'(RECORD_SLOTS)),
        .record_read  (record_read),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .req_valid    (req_valid),
        .req_post     (req_post),
        .req_addr     (req_addr),
        .req_len      (req_len),
        .req_grant    (req_grant),
        .rw_valid     (rw_valid),
        .rw_addr      (rw_addr),
        .rw_grant     (rw_grant),
        .beat_token   (beat_token),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .bresp_valid  (bresp_valid),
        .bresp_error  (1'b0),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (4'd0),
        .scan_out     (scan_out)
    );

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    // Merge model. Every decision is made at a rising edge from the pins of the cycle before, and
    // every pin it drives holds for the cycle after that edge. Tokens go out back to back, and a
    // token whose beat came back invalid is sent again retry_delay cycles after that beat.
    int           cycle = 0;
    int           retry_delay = 6;
    int           token_gap = 1;
    bit           refuse_none = 1'b0;
    bit           token_last = 1'b0;
    bit           stream_busy = 1'b0;
    bit           stream_rewrite;
    logic [35:0]  stream_addr;
    int           stream_beats;
    int           stream_received;
    int           owed = 0;
    int           settle = 0;
    bit           last_rewrite = 1'b0;
    bit [BEAT_LATENCY+1:0] token_pipe = '0;
    int           retry_due [$];
    int           bresp_due [$];
    int           tokens_sent = 0;
    int           tokens_wasted = 0;
    int           refused_run = 0;
    logic [127:0] memory [logic [35:0]];
    logic [127:0] record_done [$];

    always @(posedge core_clk) begin
        cycle++;
        req_grant <= 1'b0;
        rw_grant <= 1'b0;
        beat_token <= 1'b0;
        bresp_valid <= 1'b0;
        if (!core_rst_n) begin
            stream_busy = 1'b0;
        end else begin
            // Take the beat of the token sent BEAT_LATENCY + 1 edges ago
            token_pipe = {token_pipe[BEAT_LATENCY:0], 1'b0};
            if (beat_valid && !token_pipe[BEAT_LATENCY+1]) begin
                fail("beat_valid without a token BEAT_LATENCY cycles before");
            end else if (token_pipe[BEAT_LATENCY+1] && !beat_valid) begin
                tokens_wasted++;
                refused_run++;
                if (refuse_none) begin
                    fail($sformatf("beat refused with tokens %0d cycles apart", token_gap));
                end
                if (refused_run == REFUSED_LIMIT + 1) begin
                    fail($sformatf("more than %0d beats refused in a row", REFUSED_LIMIT));
                end
                retry_due.push_back(cycle - 1 + retry_delay);
            end else if (beat_valid) begin
                refused_run = 0;
                if (!stream_busy || stream_received >= stream_beats) begin
                    fail("more beats than the stream holds");
                end else begin
                    memory[stream_addr + 36'(stream_received)] = beat_data;
                    if (stream_rewrite) begin
                        record_done.push_back(beat_data);
                    end
                    stream_received++;
                    if (stream_received == stream_beats) begin
                        stream_busy = 1'b0;
                        bresp_due.push_back(cycle + 3);
                    end
                end
            end

            // Count a wasted token as owed again once its retry delay has passed
            while (retry_due.size() > 0 && retry_due[0] <= cycle) begin
                void'(retry_due.pop_front());
                owed++;
            end

            // Send one token a cycle while the stream owes beats, or one every
            // other cycle when token_gap is 2, as the merge sends them
            if (stream_busy && owed > 0 && !(token_gap == 2 && token_last)) begin
                token_last = 1'b1;
                beat_token <= 1'b1;
                token_pipe[0] = 1'b1;
                owed--;
                tokens_sent++;
            end else begin
                token_last = 1'b0;
            end

            // Grant the next stream once the last one has all its beats
            // A granted request stays visible until the port has seen its grant, so it is
            // left alone for three cycles.
            if (settle > 0) begin
                settle--;
            end else if (!stream_busy && (req_valid || rw_valid)) begin
                bit rewrite;
                rewrite = rw_valid && (!req_valid || !last_rewrite);
                last_rewrite = rewrite;
                stream_busy = 1'b1;
                stream_rewrite = rewrite;
                stream_addr = rewrite ? rw_addr : req_addr;
                stream_beats = rewrite ? 1 : int'(req_len) + 1;
                stream_received = 0;
                owed = stream_beats;
                retry_due.delete();
                settle = 3;
                if (rewrite) begin
                    rw_grant <= 1'b1;
                end else begin
                    req_grant <= 1'b1;
                end
            end

            // Answer each stream OKAY, in grant order
            if (bresp_due.size() > 0 && bresp_due[0] <= cycle) begin
                void'(bresp_due.pop_front());
                bresp_valid <= 1'b1;
            end
        end
    end

    // MAC words of the frame being sent, spaced first_gap and second_gap cycles apart in turn
    byte unsigned frame_bytes [$];

    task automatic send_frame(input int length, input int first_gap, input int second_gap);
        int words = (length + 3) / 4;
        frame_bytes.delete();
        for (int i = 0; i < length; i++) begin
            frame_bytes.push_back(8'($urandom));
        end
        @(posedge core_clk);
        for (int w = 0; w < words; w++) begin
            int gap = (w == words - 1) ? 1 : (w % 2 == 0 ? first_gap : second_gap);
            mac_valid <= 1'b1;
            mac_sof <= w == 0;
            mac_eof <= w == words - 1;
            mac_bytes <= (w == words - 1) ? 2'((length - 1) % 4) : 2'd3;
            for (int b = 0; b < 4; b++) begin
                mac_data[8*b +: 8] <= (4 * w + b < length) ? frame_bytes[4 * w + b] : 8'h00;
            end
            @(posedge core_clk);
            mac_valid <= 1'b0;
            mac_sof <= 1'b0;
            mac_eof <= 1'b0;
            repeat (gap - 1) @(posedge core_clk);
        end
    endtask

    // Wait for the frame's done record, check it and its data, and release both host rings past it
    task automatic check_frame(input int length, input string what);
        logic [127:0] record;
        int offset;
        int stored;
        string flag;
        int start = cycle;
        while (record_done.size() == 0) begin
            @(posedge core_clk);
            if (cycle - start > FRAME_LIMIT) begin
                fail($sformatf("%s: no done record after %0d cycles", what, FRAME_LIMIT));
                return;
            end
        end
        record = record_done.pop_front();
        flag = record[116] ? " and flagged truncated" : "";
        stored = int'(record[79:64]);
        offset = int'(record[103:80]);
        $display("%s: %0d of %0d bytes stored%s, %0d tokens, %0d wasted", what, stored, length, flag,
                 tokens_sent, tokens_wasted);
        if (!record[112]) begin
            fail($sformatf("%s: record without done", what));
        end
        if (record[116] || stored != length) begin
            fail($sformatf("%s: frame of %0d bytes stored as %0d", what, length, stored));
        end
        for (int i = 0; i < stored; i++) begin
            logic [35:0] line;
            line = {DATA_BASE, 8'd0} + 36'(((offset + i) / 16) % RING_LINES);
            if (!memory.exists(line) || memory[line][8 * ((offset + i) % 16) +: 8] !== frame_bytes[i]) begin
                fail($sformatf("%s: byte %0d differs in host memory", what, i));
                break;
            end
        end
        data_read <= 20'(((offset + stored + 15) / 16) % RING_LINES);
        record_read <= 16'((record_read + 1) % RECORD_SLOTS);
        repeat (20) @(posedge core_clk);
        tokens_sent = 0;
        tokens_wasted = 0;
    endtask

    task automatic cfg_write_word(input logic [7:0] address, input logic [31:0] data);
        @(posedge core_clk);
        cfg_valid <= 1'b1;
        cfg_write <= 1'b1;
        cfg_addr <= address;
        cfg_wdata <= data;
        @(posedge core_clk);
        cfg_valid <= 1'b0;
        while (!cfg_ack) begin
            @(posedge core_clk);
        end
    endtask

    initial begin
        $display("Resetting the port");
        repeat (4) @(posedge core_clk);
        core_rst_n <= 1'b1;
        repeat (10) @(posedge core_clk);
        cfg_write_word(8'd0, MAX_LENGTH);

        $display("One word a cycle, with the retry token 6 cycles after an invalid beat");
        retry_delay = 6;
        send_frame(FRAME_BYTES, 1, 1);
        check_frame(FRAME_BYTES, "retry 6, one word a cycle");

        $display("One word a cycle, with every retry delay of 1 to 16 cycles");
        for (int delay = 1; delay <= 16; delay++) begin
            retry_delay = delay;
            send_frame(FRAME_BYTES, 1, 1);
            check_frame(FRAME_BYTES, $sformatf("retry %0d, one word a cycle", delay));
        end

        $display("Words 3 and 4 cycles apart in turn, with every retry delay of 1 to 16 cycles");
        for (int delay = 1; delay <= 16; delay++) begin
            retry_delay = delay;
            send_frame(FRAME_BYTES, 3, 4);
            check_frame(FRAME_BYTES, $sformatf("retry %0d, words 3 and 4 cycles apart", delay));
        end

        $display("Tokens two cycles apart, as the merge sends them: no beat may be refused");
        token_gap = 2;
        refuse_none = 1'b1;
        retry_delay = 6;
        send_frame(FRAME_BYTES, 1, 1);
        check_frame(FRAME_BYTES, "tokens two cycles apart, one word a cycle");
        send_frame(FRAME_BYTES, 1, 2);
        check_frame(FRAME_BYTES, "tokens two cycles apart, words 1 and 2 cycles apart");
        send_frame(FRAME_BYTES, 3, 4);
        check_frame(FRAME_BYTES, "tokens two cycles apart, words 3 and 4 cycles apart");
        for (int length = 64; length <= 72; length++) begin
            for (int frame = 0; frame < 4; frame++) begin
                send_frame(length, 1, frame % 2 + 1);
                check_frame(length, $sformatf("tokens two cycles apart, %0d-byte frame", length));
            end
        end

        if (failures == 0) begin
            $display("RETRY PASS");
        end else begin
            $display("RETRY FAIL: %0d failures", failures);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: watchdog");
        $display("RETRY FAIL");
        $finish;
    end

endmodule
