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

    // Add each half as two 16-bit adds, the upper one both with and without
    // the carry of the lower one, which then only selects
    logic [16:0] frac_low;
    logic [16:0] frac_high;
    logic [16:0] frac_high_carry;
    logic [16:0] ns_low;
    logic [15:0] ns_high;
    logic [15:0] ns_high_carry;

    assign frac_low        = {1'b0, next_frac[15:0]} + {1'b0, inc_frac[15:0]};
    assign frac_high       = {1'b0, next_frac[31:16]} + {1'b0, inc_frac[31:16]};
    assign frac_high_carry = {1'b0, next_frac[31:16]} + {1'b0, inc_frac[31:16]} + 17'd1;
    assign ahead_sum       = {frac_low[16] ? frac_high_carry : frac_high, frac_low[15:0]};

    assign ns_low          = {1'b0, time_value[47:32]} + {1'b0, inc_ns[15:0]} + 17'(next_carry);
    assign ns_high         = time_value[63:48] + inc_ns[31:16];
    assign ns_high_carry   = time_value[63:48] + inc_ns[31:16] + 16'd1;
    assign ns_sum          = {ns_low[16] ? ns_high_carry : ns_high, ns_low[15:0]};

    assign load_sum = {1'b0, load_frac} + {1'b0, inc_frac};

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
