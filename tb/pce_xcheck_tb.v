// Four-state reset testbench
`timescale 1ns/10ps
module pce_xcheck_tb;

    localparam integer RUN_CYCLES = 400;
    localparam integer CHECKS = 31;

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg [7:0] ring_in_data = 8'h00;

    wire         axi_awvalid;
    wire [39:0]  axi_awaddr;
    wire [3:0]   axi_awlen;
    wire         axi_wvalid;
    wire [127:0] axi_wdata;
    wire         axi_wlast;
    wire         axi_bready;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [19:0]  scan_out;

    always #3.75 core_clk = ~core_clk;
    always #20 ring_clk = ~ring_clk;

    // Keep the MAC ports idle, the AXI slave ready and the scan pins low
    pce_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (20'h00000),
        .scan_out       (scan_out),
        .mac0_valid     (1'b0),
        .mac0_sof       (1'b0),
        .mac0_eof       (1'b0),
        .mac0_bytes     (2'b00),
        .mac0_error     (1'b0),
        .mac0_data      (32'h00000000),
        .mac1_valid     (1'b0),
        .mac1_sof       (1'b0),
        .mac1_eof       (1'b0),
        .mac1_bytes     (2'b00),
        .mac1_error     (1'b0),
        .mac1_data      (32'h00000000),
        .mac2_valid     (1'b0),
        .mac2_sof       (1'b0),
        .mac2_eof       (1'b0),
        .mac2_bytes     (2'b00),
        .mac2_error     (1'b0),
        .mac2_data      (32'h00000000),
        .mac3_valid     (1'b0),
        .mac3_sof       (1'b0),
        .mac3_eof       (1'b0),
        .mac3_bytes     (2'b00),
        .mac3_error     (1'b0),
        .mac3_data      (32'h00000000),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (1'b1),
        .axi_awaddr     (axi_awaddr),
        .axi_awlen      (axi_awlen),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (1'b1),
        .axi_wdata      (axi_wdata),
        .axi_wlast      (axi_wlast),
        .axi_bvalid     (1'b0),
        .axi_bready     (axi_bready),
        .axi_bresp      (2'b00),
        .ring_in_valid  (1'b0),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Keep the results of each check
    string         check_name [0:CHECKS-1];
    integer        bad_samples [0:CHECKS-1];
    integer        samples [0:CHECKS-1];
    realtime       first_bad [0:CHECKS-1];
    reg [7:0]      first_value [0:CHECKS-1];
    integer        id;

    initial begin
        check_name[0] = "axi_awvalid low in core reset";
        check_name[1] = "axi_wvalid low in core reset";
        check_name[2] = "axi_bready low in core reset";
        check_name[3] = "ring_out_valid low in ring reset";
        check_name[4] = "axi_awvalid known and low after reset";
        check_name[5] = "axi_wvalid known and low after reset";
        check_name[6] = "axi_wlast known after reset";
        check_name[7] = "axi_bready high after reset";
        check_name[8] = "ring_out_valid known and low after reset";
        for (id = 0; id < 20; id = id + 1) begin
            check_name[9 + id] = $sformatf("scan_out[%0d] known after reset", id);
        end
        check_name[29] = "ring_out_data known after ring reset";
        check_name[30] = "ring_out_data is ring_in_data two cycles late";
        for (id = 0; id < CHECKS; id = id + 1) begin
            bad_samples[id] = 0;
            samples[id] = 0;
        end
    end

    task automatic record(input integer check, input reg ok, input reg [7:0] value);
        begin
            samples[check] = samples[check] + 1;
            if (!ok) begin
                if (bad_samples[check] == 0) begin
                    first_bad[check] = $realtime;
                    first_value[check] = value;
                end
                bad_samples[check] = bad_samples[check] + 1;
            end
        end
    endtask

    // Count the edges since each reset pin rose
    integer core_edges = 0;
    integer ring_edges = 0;
    reg [7:0] ring_taken [0:1];

    always @(posedge core_clk) begin
        if (core_rst_n) core_edges <= core_edges + 1;
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n) ring_edges <= ring_edges + 1;
        ring_taken[1] <= ring_taken[0];
        ring_taken[0] <= ring_in_data;
    end

    // Sample the core outputs mid-cycle
    // The internal reset ends at the second edge after the pin rises.
    task sample_core;
        integer scan_bit;
        begin
            if (core_edges < 2) begin
                record(0, axi_awvalid === 1'b0, axi_awvalid);
                record(1, axi_wvalid === 1'b0, axi_wvalid);
                record(2, axi_bready === 1'b0, axi_bready);
            end else begin
                record(4, axi_awvalid === 1'b0, axi_awvalid);
                record(5, axi_wvalid === 1'b0, axi_wvalid);
                record(6, ^axi_wlast !== 1'bx, axi_wlast);
                record(7, axi_bready === 1'b1, axi_bready);
                for (scan_bit = 0; scan_bit < 19; scan_bit = scan_bit + 1) begin
                    record(9 + scan_bit, ^scan_out[scan_bit] !== 1'bx, scan_out[scan_bit]);
                end
            end
        end
    endtask

    task sample_ring;
        begin
            if (ring_edges < 2) begin
                record(3, ring_out_valid === 1'b0, ring_out_valid);
            end else begin
                record(8, ring_out_valid === 1'b0, ring_out_valid);
                record(28, ^scan_out[19] !== 1'bx, scan_out[19]);
                record(29, ^ring_out_data !== 1'bx, ring_out_data);
                if (ring_edges >= 4) begin
                    record(30, ring_out_data === ring_taken[1], ring_out_data);
                end
            end
        end
    endtask

    always @(negedge core_clk) sample_core;

    always @(negedge ring_clk) begin
        sample_ring;
        ring_in_data <= ring_in_data * 8'd37 + 8'd11;
    end

    // Count the unknown bits of an output
    function integer unknown_bits(input reg [127:0] value, input integer width);
        integer bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                    unknown_bits = unknown_bits + 1;
                end
            end
        end
    endfunction

    integer failed;

    initial begin
        // Assert both resets from time zero with every flop unknown
        $display("xcheck: both resets asserted");
        #1;
        sample_core;
        sample_ring;

        // Release the pins away from the clock edges
        #149 core_rst_n = 1'b1;
        $display("xcheck: core_rst_n released at %0.2f ns", $realtime);
        #10 ring_rst_n = 1'b1;
        $display("xcheck: ring_rst_n released at %0.2f ns", $realtime);

        // Run idle
        while (core_edges < RUN_CYCLES + 2) begin
            @(posedge core_clk);
            if (core_edges % 100 == 0) begin
                $display("xcheck: %0d core cycles and %0d ring cycles after release", core_edges, ring_edges);
            end
        end
        @(negedge core_clk);
        #1;

        // Report the data outputs that are free under a low valid
        $display("xcheck: axi_awaddr has %0d of 40 bits unknown with axi_awvalid low (not specified, not checked)",
                 unknown_bits(axi_awaddr, 40));
        $display("xcheck: axi_awlen has %0d of 4 bits unknown with axi_awvalid low (not specified, not checked)",
                 unknown_bits(axi_awlen, 4));
        $display("xcheck: axi_wdata has %0d of 128 bits unknown with axi_wvalid low (not specified, not checked)",
                 unknown_bits(axi_wdata, 128));

        // Print the verdict
        failed = 0;
        for (id = 0; id < CHECKS; id = id + 1) begin
            if (samples[id] == 0) begin
                $display("xcheck: %0s: never sampled", check_name[id]);
                failed = failed + 1;
            end else if (bad_samples[id] != 0) begin
                if (id >= 29) begin
                    $display("xcheck: %0s: %0d of %0d samples bad, first at %0.2f ns with %b",
                             check_name[id], bad_samples[id], samples[id], first_bad[id], first_value[id]);
                end else begin
                    $display("xcheck: %0s: %0d of %0d samples bad, first at %0.2f ns with %b",
                             check_name[id], bad_samples[id], samples[id], first_bad[id], first_value[id][0]);
                end
                failed = failed + 1;
            end else begin
                $display("xcheck: %0s: %0d samples ok", check_name[id], samples[id]);
            end
        end
        if (failed == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d of %0d checks", failed, CHECKS);
        end
        $finish;
    end

endmodule
