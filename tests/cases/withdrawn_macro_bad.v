// Staging bank on the withdrawn memory, for the withdrawn memory check
module staging_bad (
    input  wire        clk,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK  (clk),
        .A_ADDR (addr),
        .A_DIN  (wdata),
        .A_DOUT (rdata)
    );

endmodule
