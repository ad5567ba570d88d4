// Time base
module pce_time_base (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  write,
    input  logic [31:0] wdata,
    input  logic        load,

    output logic [31:0] inc_frac,
    output logic [31:0] inc_ns,
    output logic [31:0] load_frac,
    output logic [31:0] load_ns,
    output logic [63:0] time_value
);

    // Hold the increment and load value behind clock gates. Each gate is
    // open during reset, so that the reset also acts in a simulation that
    // starts with the reset already low and therefore sees no reset edge.
    logic [3:0] reg_clk;

    for (genvar index = 0; index < 4; index++) begin : g_gate
        pce_clock_gate u_gate (
            .clk         (clk),
            .enable      (write[index] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (reg_clk[index])
        );
    end

    always_ff @(posedge reg_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            inc_frac <= 32'h8000_0000;
        end else begin
            inc_frac <= wdata;
        end
    end

    always_ff @(posedge reg_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            inc_ns <= 32'd7;
        end else begin
            inc_ns <= wdata;
        end
    end

    always_ff @(posedge reg_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            load_frac <= '0;
        end else begin
            load_frac <= wdata;
        end
    end

    always_ff @(posedge reg_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            load_ns <= '0;
        end else begin
            load_ns <= wdata;
        end
    end

    // Run the fraction one step ahead of the time value, so that the carry
    // into the nanoseconds comes from a register. Each half is then one
    // 32-bit add, where a 64-bit add does not meet the clock at the slow
    // corner. The increment written last takes effect in the fraction one
    // cycle later than in the nanoseconds, and the count stays exact.
    logic [31:0] next_frac;
    logic        next_carry;
    logic [32:0] ahead_sum;
    logic [32:0] load_sum;
    logic [31:0] ns_sum;

    // Add the fraction, the nanoseconds and the loaded fraction
    pce_fast_add u_frac_add (
        .a         (next_frac),
        .b         (inc_frac),
        .carry_in  (1'b0),
        .sum       (ahead_sum[31:0]),
        .carry_out (ahead_sum[32])
    );

    pce_fast_add u_ns_add (
        .a         (time_value[63:32]),
        .b         (inc_ns),
        .carry_in  (next_carry),
        .sum       (ns_sum),
        .carry_out ()
    );

    pce_fast_add u_load_add (
        .a         (load_frac),
        .b         (inc_frac),
        .carry_in  (1'b0),
        .sum       (load_sum[31:0]),
        .carry_out (load_sum[32])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_value <= '0;
            next_frac  <= 32'h8000_0000;
            next_carry <= 1'b0;
        end else if (load) begin
            time_value <= {load_ns, load_frac};
            next_frac  <= load_sum[31:0];
            next_carry <= load_sum[32];
        end else begin
            time_value[31:0]  <= next_frac;
            time_value[63:32] <= ns_sum;
            next_frac         <= ahead_sum[31:0];
            next_carry        <= ahead_sum[32];
        end
    end

endmodule
