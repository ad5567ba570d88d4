// Header filter rule
module pce_filter_rule (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         write_enable,
    input  logic [2:0]   write_field,
    input  logic [31:0]  write_data,

    input  logic         word_valid,
    input  logic         word_sof,
    input  logic         word_last,
    input  logic [1:0]   word_bytes,
    input  logic [31:0]  word_data,
    input  logic [31:0]  previous_word,
    input  logic [13:0]  word_index,

    output logic         enable,
    output logic         action,
    output logic         match,
    output logic [31:0]  read_control,
    output logic [31:0]  read_value_high,
    output logic [31:0]  read_value_low,
    output logic [31:0]  read_mask_high,
    output logic [31:0]  read_mask_low
);

    // Rule registers, each on its own gated clock
    logic [4:0]  gate_enable;
    logic [4:0]  gated_clk;

    for (genvar f = 0; f < 5; f++) begin : g_gate
        assign gate_enable[f] = write_enable && (write_field == f);

        pce_clock_gate u_gate (
            .clk         (clk),
            .enable      (gate_enable[f]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk[f])
        );
    end

    logic [4:0]  offset;
    logic [15:0] value_high;
    logic [31:0] value_low;
    logic [15:0] mask_high;
    logic [31:0] mask_low;
    logic [47:0] value;
    logic [47:0] mask;

    assign value = {value_high, value_low};
    assign mask  = {mask_high, mask_low};

    always_ff @(posedge gated_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            action <= 1'b0;
            offset <= 5'd0;
        end else begin
            enable <= write_data[0];
            action <= write_data[1];
            offset <= write_data[12:8];
        end
    end

    always_ff @(posedge gated_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            value_high <= 16'd0;
        end else begin
            value_high <= write_data[15:0];
        end
    end

    always_ff @(posedge gated_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            value_low <= 32'd0;
        end else begin
            value_low <= write_data;
        end
    end

    always_ff @(posedge gated_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            mask_high <= 16'd0;
        end else begin
            mask_high <= write_data[15:0];
        end
    end

    always_ff @(posedge gated_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            mask_low <= 32'd0;
        end else begin
            mask_low <= write_data;
        end
    end

    assign read_control    = {19'd0, offset, 6'd0, action, enable};
    assign read_value_high = {16'd0, value_high};
    assign read_value_low  = value_low;
    assign read_mask_high  = {16'd0, mask_high};
    assign read_mask_low   = mask_low;

    // Select bytes 2k to 2k+5, which end in the current word
    logic [47:0] field;
    logic [4:0]  target;
    logic        at_word;
    logic        bytes_held;
    logic        equal;

    assign field = offset[0]
        ? {previous_word[23:16], previous_word[31:24], word_data[7:0], word_data[15:8], word_data[23:16], word_data[31:24]}
        : {previous_word[7:0], previous_word[15:8], previous_word[23:16], previous_word[31:24], word_data[7:0], word_data[15:8]};

    assign target     = {1'b0, offset[4:1]} + 5'd1;
    assign at_word    = !word_sof && (word_index == {9'd0, target}) && (offset <= 5'd29);
    assign bytes_held = !word_last || (offset[0] ? (word_bytes == 2'd3) : (word_bytes != 2'd0));
    assign equal      = ((field ^ value) & mask) == 48'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match <= 1'b0;
        end else begin
            match <= word_valid && at_word && bytes_held && equal;
        end
    end

endmodule
