// Stamp and drain latency bench
`timescale 1ns/1ps
module pce_port_latency_tb;

    localparam int STAMP_LIMIT = 4;
    localparam int DRAIN_LIMIT = 4;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #3.75 core_clk = ~core_clk;
    always #20 ring_clk = ~ring_clk;

    // Block pins
    logic [3:0]   mac_valid = '0;
    logic [3:0]   mac_sof = '0;
    logic [3:0]   mac_eof = '0;
    logic [1:0]   mac_bytes [4];
    logic [3:0]   mac_error = '0;
    logic [31:0]  mac_data [4];
    logic         axi_awvalid;
    logic [39:0]  axi_awaddr;
    logic [3:0]   axi_awlen;
    logic         axi_wvalid;
    logic [127:0] axi_wdata;
    logic         axi_wlast;
    logic         axi_bvalid = 1'b0;
    logic         axi_bready;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = 8'd0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [19:0]  scan_out;

    initial begin
        for (int p = 0; p < 4; p++) begin
            mac_bytes[p] = 2'd3;
            mac_data[p] = 32'd0;
        end
    end

    pce_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .mac0_valid     (mac_valid[0]),
        .mac0_sof       (mac_sof[0]),
        .mac0_eof       (mac_eof[0]),
        .mac0_bytes     (mac_bytes[0]),
        .mac0_error     (mac_error[0]),
        .mac0_data      (mac_data[0]),
        .mac1_valid     (mac_valid[1]),
        .mac1_sof       (mac_sof[1]),
        .mac1_eof       (mac_eof[1]),
        .mac1_bytes     (mac_bytes[1]),
        .mac1_error     (mac_error[1]),
        .mac1_data      (mac_data[1]),
        .mac2_valid     (mac_valid[2]),
        .mac2_sof       (mac_sof[2]),
        .mac2_eof       (mac_eof[2]),
        .mac2_bytes     (mac_bytes[2]),
        .mac2_error     (mac_error[2]),
        .mac2_data      (mac_data[2]),
        .mac3_valid     (mac_valid[3]),
        .mac3_sof       (mac_sof[3]),
        .mac3_eof       (mac_eof[3]),
        .mac3_bytes     (mac_bytes[3]),
        .mac3_error     (mac_error[3]),
        .mac3_data      (mac_data[3]),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (1'b1),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (1'b1),
        .axi_wdata      (axi_wdata),
        .axi_wlast      (axi_wlast),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (2'b00),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    // Probed registers
    logic [63:0]  time_value;
    logic [63:0]  stamp [4];
    logic [3:0]   read_issue;
    logic [127:0] bank_data [4];
    logic [3:0]   beat_valid;
    logic [127:0] beat_data [4];

    assign time_value = dut.u_time_base.time_value;

    assign stamp[0] = dut.u_port0.u_ingress.stamp;
    assign stamp[1] = dut.u_port1.u_ingress.stamp;
    assign stamp[2] = dut.u_port2.u_ingress.stamp;
    assign stamp[3] = dut.u_port3.u_ingress.stamp;

    // A drain read holds both banks' address registers with a read
    assign read_issue[0] = dut.u_port0.u_staging.bank_a_enable && !dut.u_port0.u_staging.bank_a_write
                        && dut.u_port0.u_staging.bank_b_enable && !dut.u_port0.u_staging.bank_b_write;
    assign read_issue[1] = dut.u_port1.u_staging.bank_a_enable && !dut.u_port1.u_staging.bank_a_write
                        && dut.u_port1.u_staging.bank_b_enable && !dut.u_port1.u_staging.bank_b_write;
    assign read_issue[2] = dut.u_port2.u_staging.bank_a_enable && !dut.u_port2.u_staging.bank_a_write
                        && dut.u_port2.u_staging.bank_b_enable && !dut.u_port2.u_staging.bank_b_write;
    assign read_issue[3] = dut.u_port3.u_staging.bank_a_enable && !dut.u_port3.u_staging.bank_a_write
                        && dut.u_port3.u_staging.bank_b_enable && !dut.u_port3.u_staging.bank_b_write;

    assign bank_data[0] = {dut.u_port0.u_staging.bank_b_rdata, dut.u_port0.u_staging.bank_a_rdata};
    assign bank_data[1] = {dut.u_port1.u_staging.bank_b_rdata, dut.u_port1.u_staging.bank_a_rdata};
    assign bank_data[2] = {dut.u_port2.u_staging.bank_b_rdata, dut.u_port2.u_staging.bank_a_rdata};
    assign bank_data[3] = {dut.u_port3.u_staging.bank_b_rdata, dut.u_port3.u_staging.bank_a_rdata};

    assign beat_valid[0] = dut.u_port0.u_drain.beat_valid;
    assign beat_valid[1] = dut.u_port1.u_drain.beat_valid;
    assign beat_valid[2] = dut.u_port2.u_drain.beat_valid;
    assign beat_valid[3] = dut.u_port3.u_drain.beat_valid;

    assign beat_data[0] = dut.u_port0.u_drain.beat_data;
    assign beat_data[1] = dut.u_port1.u_drain.beat_data;
    assign beat_data[2] = dut.u_port2.u_drain.beat_data;
    assign beat_data[3] = dut.u_port3.u_drain.beat_data;

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("FAIL: %s", message);
    endtask

    // Measurements, taken at the falling edge when every register has settled
    int           cycle = 0;
    logic [63:0]  history [int];
    logic [63:0]  last_stamp [4];
    int           stamp_latency [4][$];
    int           read_cycle [4][$];
    logic [127:0] read_data [4][$];
    int           drain_latency [4][$];
    int           sof_cycle [4][$];
    logic [63:0]  expected_stamp [4][$];

    always @(negedge core_clk) begin
        cycle++;
        history[cycle] = time_value;
        if (core_rst_n) begin
            for (int p = 0; p < 4; p++) begin
                // Stamp: find the cycle in which the time base held the new value
                if (stamp[p] !== last_stamp[p]) begin
                    int found = -1;
                    for (int back = 0; back <= 16 && cycle - back > 0; back++) begin
                        if (history[cycle - back] === stamp[p]) begin
                            found = back;
                            break;
                        end
                    end
                    if (found < 0) begin
                        fail($sformatf("port %0d stamp %h is no recent time base value", p, stamp[p]));
                    end else begin
                        stamp_latency[p].push_back(found);
                        $display("cycle %0d: port %0d stamp %h, %0d cycles after the time base", cycle, p, stamp[p], found);
                    end
                    if (expected_stamp[p].size() == 0) begin
                        fail($sformatf("port %0d stamp changed without a SOF", p));
                    end else if (expected_stamp[p].pop_front() !== stamp[p]) begin
                        fail($sformatf("port %0d stamp %h is not the time base of the cycle before the SOF", p, stamp[p]));
                    end
                    last_stamp[p] = stamp[p];
                end

                // Drain: pair each valid data beat with the oldest read whose line it carries
                if (read_data[p].size() < read_cycle[p].size() && read_cycle[p][read_data[p].size()] == cycle - 1) begin
                    read_data[p].push_back(bank_data[p]);
                end
                if (read_issue[p]) begin
                    read_cycle[p].push_back(cycle);
                end
                if (beat_valid[p] && read_data[p].size() > 0 && beat_data[p] === read_data[p][0]) begin
                    drain_latency[p].push_back(cycle - read_cycle[p][0]);
                    void'(read_cycle[p].pop_front());
                    void'(read_data[p].pop_front());
                end
                if (read_cycle[p].size() > 0 && cycle - read_cycle[p][0] > 16) begin
                    fail($sformatf("port %0d read in cycle %0d never reached the output register", p, read_cycle[p][0]));
                    void'(read_cycle[p].pop_front());
                    if (read_data[p].size() > 0) begin
                        void'(read_data[p].pop_front());
                    end
                end
            end
        end else begin
            for (int p = 0; p < 4; p++) begin
                last_stamp[p] = stamp[p];
            end
        end
    end

    // AXI slave that takes every transfer and answers OKAY in order
    int aw_count = 0;
    int last_count = 0;
    int b_count = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            axi_bvalid <= 1'b0;
        end else begin
            if (axi_awvalid) begin
                aw_count++;
            end
            if (axi_wvalid && axi_wlast) begin
                last_count++;
            end
            if (axi_bvalid && axi_bready) begin
                b_count++;
            end
            axi_bvalid <= b_count < ((aw_count < last_count) ? aw_count : last_count);
        end
    end

    // Register ring master
    task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
        logic [7:0] packet [8];
        logic [7:0] status;
        int tries = 0;
        packet = '{8'h11, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
        forever begin
            for (int i = 0; i < 8; i++) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data = packet[i];
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            @(negedge ring_clk);
            status = ring_out_data;
            repeat (2) @(negedge ring_clk);
            if (status[0]) begin
                break;
            end
            tries++;
            if (tries > 50) begin
                fail($sformatf("ring write to %h never accepted", address));
                break;
            end
            repeat (4) @(negedge ring_clk);
        end
    endtask

    // Keep the time base of the previous cycle, for the expected stamp
    logic [63:0] previous_time;

    always @(posedge core_clk) begin
        previous_time <= time_value;
    end

    // Drive one frame of 16 words on a port
    task automatic send_frame(input int port, input int tag);
        for (int w = 0; w < 16; w++) begin
            @(negedge core_clk);
            mac_valid[port] = 1'b1;
            mac_sof[port] = w == 0;
            mac_eof[port] = w == 15;
            mac_data[port] = {8'(tag), 8'(port), 16'(w)};
            if (w == 0) begin
                expected_stamp[port].push_back(previous_time);
            end
        end
        @(negedge core_clk);
        mac_valid[port] = 1'b0;
        mac_sof[port] = 1'b0;
        mac_eof[port] = 1'b0;
    endtask

    initial begin
        int stamp_figure;
        int drain_figure;
        bit stamp_ok;
        bit drain_ok;

        $display("Resetting the block");
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);

        $display("Setting up the host rings and enabling the ports");
        for (int p = 0; p < 4; p++) begin
            logic [15:0] window;
            window = 16'h1000 + 16'(p) * 16'h0400;
            ring_write(window + 16'h000, 32'h0000100 + 32'(p) * 32'h10);
            ring_write(window + 16'h004, 32'd1);
            ring_write(window + 16'h00C, 32'h0000200 + 32'(p) * 32'h10);
            ring_write(window + 16'h010, 32'd16);
        end
        ring_write(16'h0004, 32'h0000000F);
        repeat (20) @(negedge core_clk);

        $display("Sending frames with SOF in the same cycle on all four ports");
        for (int round = 0; round < 3; round++) begin
            fork
                send_frame(0, round);
                send_frame(1, round);
                send_frame(2, round);
                send_frame(3, round);
            join
            repeat (30) @(negedge core_clk);
        end

        $display("Sending frames with staggered SOFs");
        for (int p = 0; p < 4; p++) begin
            repeat (p + 1) @(negedge core_clk);
            send_frame(p, 8 + p);
        end
        repeat (600) @(negedge core_clk);

        // Stamp figure: one value, equal at every port
        stamp_ok = 1'b1;
        stamp_figure = -1;
        for (int p = 0; p < 4; p++) begin
            if (stamp_latency[p].size() == 0) begin
                fail($sformatf("port %0d: no stamp measured", p));
                stamp_ok = 1'b0;
            end
            foreach (stamp_latency[p][i]) begin
                if (stamp_figure < 0) begin
                    stamp_figure = stamp_latency[p][i];
                end else if (stamp_latency[p][i] != stamp_figure) begin
                    fail($sformatf("port %0d stamp latency %0d differs from %0d", p, stamp_latency[p][i], stamp_figure));
                    stamp_ok = 1'b0;
                end
            end
            if (expected_stamp[p].size() != 0) begin
                fail($sformatf("port %0d: %0d SOF words left no stamp", p, expected_stamp[p].size()));
                stamp_ok = 1'b0;
            end
        end
        if (stamp_figure > STAMP_LIMIT) begin
            fail($sformatf("stamp latency %0d exceeds %0d", stamp_figure, STAMP_LIMIT));
            stamp_ok = 1'b0;
        end

        // Drain figure: one value over every data beat of every port
        drain_ok = 1'b1;
        drain_figure = -1;
        for (int p = 0; p < 4; p++) begin
            if (drain_latency[p].size() == 0) begin
                fail($sformatf("port %0d: no drain read measured", p));
                drain_ok = 1'b0;
            end else begin
                $display("port %0d: %0d drain reads measured", p, drain_latency[p].size());
            end
            foreach (drain_latency[p][i]) begin
                if (drain_figure < 0) begin
                    drain_figure = drain_latency[p][i];
                end else if (drain_latency[p][i] != drain_figure) begin
                    fail($sformatf("port %0d drain latency %0d differs from %0d", p, drain_latency[p][i], drain_figure));
                    drain_ok = 1'b0;
                end
            end
        end
        if (drain_figure > DRAIN_LIMIT) begin
            fail($sformatf("drain latency %0d exceeds %0d", drain_figure, DRAIN_LIMIT));
            drain_ok = 1'b0;
        end

        $display("FIGURE stamp_latency_cycles %0d", stamp_figure);
        $display("FIGURE drain_latency_cycles %0d", drain_figure);
        if (stamp_ok && drain_ok && failures == 0) begin
            $display("LATENCY PASS");
        end else begin
            $display("LATENCY FAIL");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL: watchdog");
        $display("LATENCY FAIL");
        $finish;
    end

endmodule
