// Reset synchronizer with test bypass
module pce_reset_sync (
    input  logic clk,
    input  logic raw_rst_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic synced_rst_n;

    pce_sync u_sync (
        .clk   (clk),
        .rst_n (raw_rst_n),
        .d     (1'b1),
        .q     (synced_rst_n)
    );

    // Bypass the synchronizer in test mode so that capture keeps the loaded state
    assign rst_n = scan_mode ? raw_rst_n : synced_rst_n;

endmodule
