// Reset synchronizer capture test
`timescale 1ns/1ps
module pce_reset_capture_tb;

    logic clk;
    logic raw_rst_n;
    logic scan_mode;
    logic rst_n;
    int   errors;

    pce_reset_sync u_sync (
        .clk       (clk),
        .raw_rst_n (raw_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (rst_n)
    );

    initial clk = 1'b0;
    always #20 clk = ~clk;

    task automatic expect_reset(input logic value, input string step);
        #1;
        if (rst_n !== value) begin
            $display("FAIL %s: rst_n is %b, expected %b", step, rst_n, value);
            errors++;
        end else begin
            $display("ok   %s", step);
        end
    endtask

    initial begin
        errors = 0;

        // Release the reset in functional mode
        scan_mode = 1'b0;
        raw_rst_n = 1'b0;
        repeat (2) @(posedge clk);
        expect_reset(1'b0, "functional reset asserted");
        raw_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        expect_reset(1'b1, "functional reset released after the synchronizer");

        // Load zeros into both stages as a scan load would, then capture
        scan_mode = 1'b1;
        @(negedge clk);
        force u_sync.u_sync.stage1 = 1'b0;
        force u_sync.u_sync.stage2 = 1'b0;
        expect_reset(1'b1, "loaded zero in the last stage, test mode");
        @(negedge clk);
        release u_sync.u_sync.stage1;
        release u_sync.u_sync.stage2;
        @(posedge clk);
        expect_reset(1'b1, "capture edge keeps the internal reset inactive");

        // Reset from the pin in test mode acts at once
        raw_rst_n = 1'b0;
        expect_reset(1'b0, "pin reset in test mode");
        raw_rst_n = 1'b1;
        expect_reset(1'b1, "pin release in test mode");

        // Same loaded state without test mode resets the logic
        scan_mode = 1'b0;
        force u_sync.u_sync.stage2 = 1'b0;
        expect_reset(1'b0, "functional mode follows the synchronizer");
        release u_sync.u_sync.stage2;

        if (errors == 0) begin
            $display("RESET CAPTURE PASS");
        end else begin
            $display("RESET CAPTURE FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
