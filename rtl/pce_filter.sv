// Header filter
module pce_filter #(
    parameter int NUM_RULES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         word_valid,
    input  logic         word_sof,
    input  logic         word_last,
    input  logic [1:0]   word_bytes,
    input  logic [31:0]  word_data,
    input  logic [13:0]  word_index,

    input  logic         filter_default,

    input  logic         write_pending,
    input  logic [3:0]   write_rule,
    input  logic [2:0]   write_field,
    input  logic [31:0]  write_data,
    output logic         write_apply,

    input  logic [3:0]   read_rule,
    input  logic [2:0]   read_field,
    output logic [31:0]  read_data,

    output logic         verdict_valid,
    output logic         verdict_accept,
    output logic         verdict_rule_hit,
    output logic [3:0]   verdict_rule
);

    logic [31:0] previous_word;

    always_ff @(posedge clk) begin
        if (word_valid) begin
            previous_word <= word_data;
        end
    end

    // Rules
    logic [NUM_RULES-1:0] rule_enable;
    logic [NUM_RULES-1:0] rule_action;
    logic [NUM_RULES-1:0] rule_match;
    logic [31:0]          rule_read [NUM_RULES][5];

    for (genvar r = 0; r < NUM_RULES; r++) begin : g_rule
        pce_filter_rule u_rule (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .write_enable    (write_apply && (write_rule == r)),
            .write_field     (write_field),
            .write_data      (write_data),
            .word_valid      (word_valid),
            .word_sof        (word_sof),
            .word_last       (word_last),
            .word_bytes      (word_bytes),
            .word_data       (word_data),
            .previous_word   (previous_word),
            .word_index      (word_index),
            .enable          (rule_enable[r]),
            .action          (rule_action[r]),
            .match           (rule_match[r]),
            .read_control    (rule_read[r][0]),
            .read_value_high (rule_read[r][1]),
            .read_value_low  (rule_read[r][2]),
            .read_mask_high  (rule_read[r][3]),
            .read_mask_low   (rule_read[r][4])
        );
    end

    // Read port
    always_comb begin
        read_data = 32'd0;
        for (int r = 0; r < NUM_RULES; r++) begin
            for (int f = 0; f < 5; f++) begin
                if (read_rule == 4'(r) && read_field == 3'(f)) begin
                    read_data = rule_read[r][f];
                end
            end
        end
    end

    // Decision points: a SOF ends an undecided frame at once, word 15 and EOF a cycle later
    logic undecided;
    logic decide_next;
    logic decide_now;
    logic current_undecided;
    logic [NUM_RULES-1:0] matched;
    logic [NUM_RULES-1:0] hits;

    assign current_undecided = word_sof || undecided;
    assign decide_now        = (word_valid && word_sof && undecided) || decide_next;
    assign hits              = (matched | rule_match) & rule_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            undecided   <= 1'b0;
            decide_next <= 1'b0;
        end else begin
            decide_next <= 1'b0;
            if (word_valid) begin
                if (current_undecided && (word_last || word_index == 14'd15)) begin
                    decide_next <= 1'b1;
                    undecided   <= 1'b0;
                end else if (word_sof) begin
                    undecided   <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            matched <= '0;
        end else if (decide_now) begin
            matched <= '0;
        end else begin
            matched <= matched | rule_match;
        end
    end

    // Pick the lowest matching rule
    logic       pick_hit;
    logic [3:0] pick_rule;
    logic       pick_accept;

    always_comb begin
        pick_hit    = 1'b0;
        pick_rule   = 4'd0;
        pick_accept = filter_default;
        for (int r = NUM_RULES - 1; r >= 0; r--) begin
            if (hits[r]) begin
                pick_hit    = 1'b1;
                pick_rule   = 4'(r);
                pick_accept = rule_action[r];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid    <= 1'b0;
            verdict_accept   <= 1'b0;
            verdict_rule_hit <= 1'b0;
            verdict_rule     <= 4'd0;
        end else begin
            verdict_valid <= decide_now;
            if (decide_now) begin
                verdict_accept   <= pick_accept;
                verdict_rule_hit <= pick_hit;
                verdict_rule     <= pick_rule;
            end
        end
    end

    // Apply a rule write only between frames
    assign write_apply = write_pending && !undecided && !decide_next && !(word_valid && word_sof);

endmodule
