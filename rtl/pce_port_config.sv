// Port registers and counters
module pce_port_config #(
    parameter int NUM_RULES = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    output logic [11:0]  max_words,
    output logic         filter_default,

    output logic         rule_write_pending,
    output logic [3:0]   rule_write_rule,
    output logic [2:0]   rule_write_field,
    output logic [31:0]  rule_write_data,
    input  logic         rule_write_apply,
    output logic [3:0]   rule_read_rule,
    output logic [2:0]   rule_read_field,
    input  logic [31:0]  rule_read_data,

    input  logic [19:0]  write_line,
    input  logic [15:0]  record_write,
    input  logic         write_phase,
    output logic         restart_data,
    output logic         restart_record,
    input  logic         port_busy,

    input  logic         count_seen,
    input  logic         count_filtered,
    input  logic         count_no_slot,
    input  logic         count_overflow,
    input  logic         count_truncated,
    input  logic         count_done,
    input  logic         count_rw_lost,
    input  logic         count_rw_answered
);

    // Input registers
    logic         cfg_valid_q;
    logic         cfg_write_q;
    logic [7:0]   cfg_addr_q;
    logic [31:0]  cfg_wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
            cfg_write_q <= 1'b0;
            cfg_addr_q  <= 8'd0;
        end else begin
            cfg_valid_q <= cfg_valid;
            // An access is taken only with its valid, so that the address
            // and data registers stand on a gated clock between accesses
            if (cfg_valid) begin
                cfg_write_q <= cfg_write;
                cfg_addr_q  <= cfg_addr;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid) begin
            cfg_wdata_q <= cfg_wdata;
        end
    end

    // Decode
    logic [4:0]   rule_number;
    logic         rule_access;

    assign rule_number     = cfg_addr_q[7:3] - 5'd8;
    assign rule_access     = (cfg_addr_q >= 8'h40) && (rule_number < 5'(NUM_RULES)) && (cfg_addr_q[2:0] < 3'd5);
    assign rule_read_rule  = rule_number[3:0];
    assign rule_read_field = cfg_addr_q[2:0];

    // Counters, a cycle behind their events so that the event logic does not
    // reach the incrementers
    logic        seen_q;
    logic        filtered_q;
    logic        no_slot_q;
    logic        overflow_q;
    logic        truncated_q;
    logic        done_q;
    logic        rw_lost_q;
    logic        rw_answered_q;
    logic        busy_q;
    logic [31:0] frames_seen;
    logic [31:0] frames_filtered;
    logic [31:0] frames_no_slot;
    logic [31:0] frames_overflow;
    logic [31:0] frames_truncated;
    logic [31:0] frames_done;
    logic [31:0] rewrites_lost;
    logic [31:0] rewrites_answered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_q           <= 1'b0;
            filtered_q       <= 1'b0;
            no_slot_q        <= 1'b0;
            overflow_q       <= 1'b0;
            truncated_q      <= 1'b0;
            done_q           <= 1'b0;
            rw_lost_q        <= 1'b0;
            rw_answered_q    <= 1'b0;
            busy_q           <= 1'b0;
            frames_seen      <= 32'd0;
            frames_filtered  <= 32'd0;
            frames_no_slot   <= 32'd0;
            frames_overflow  <= 32'd0;
            frames_truncated <= 32'd0;
            frames_done      <= 32'd0;
            rewrites_lost    <= 32'd0;
            rewrites_answered <= 32'd0;
        end else begin
            seen_q           <= count_seen;
            filtered_q       <= count_filtered;
            no_slot_q        <= count_no_slot;
            overflow_q       <= count_overflow;
            truncated_q      <= count_truncated;
            done_q           <= count_done;
            rw_lost_q        <= count_rw_lost;
            rw_answered_q    <= count_rw_answered;
            busy_q           <= port_busy;
            // Count on the event, so that each counter stands behind a
            // clock gate between frames
            if (seen_q) begin
                frames_seen <= frames_seen + 32'd1;
            end
            if (filtered_q) begin
                frames_filtered <= frames_filtered + 32'd1;
            end
            if (no_slot_q) begin
                frames_no_slot <= frames_no_slot + 32'd1;
            end
            if (overflow_q) begin
                frames_overflow <= frames_overflow + 32'd1;
            end
            if (truncated_q) begin
                frames_truncated <= frames_truncated + 32'd1;
            end
            if (done_q) begin
                frames_done <= frames_done + 32'd1;
            end
            if (rw_lost_q) begin
                rewrites_lost <= rewrites_lost + 32'd1;
            end
            if (rw_answered_q) begin
                rewrites_answered <= rewrites_answered + 32'd1;
            end
        end
    end

    // Read data
    logic [31:0] read_data;

    always_comb begin
        case (cfg_addr_q)
            8'd0:    read_data = {18'd0, max_words, 2'd0};
            8'd1:    read_data = {31'd0, filter_default};
            8'd2:    read_data = {8'd0, write_line, 4'd0};
            8'd3:    read_data = {15'd0, write_phase, record_write};
            8'd4:    read_data = frames_seen;
            8'd5:    read_data = frames_filtered;
            8'd6:    read_data = frames_no_slot;
            8'd7:    read_data = frames_overflow;
            8'd8:    read_data = frames_truncated;
            8'd9:    read_data = frames_done;
            8'd10:   read_data = rewrites_lost;
            8'd11:   read_data = {31'd0, busy_q};
            8'd12:   read_data = rewrites_answered;
            default: read_data = rule_access ? rule_read_data : 32'd0;
        endcase
    end

    // Accesses: a rule write waits for the filter, everything else answers at once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack            <= 1'b0;
            cfg_rdata          <= 32'd0;
            max_words          <= 12'd384;
            filter_default     <= 1'b1;
            rule_write_pending <= 1'b0;
        end else begin
            cfg_ack <= 1'b0;
            if (rule_write_apply) begin
                rule_write_pending <= 1'b0;
                cfg_ack            <= 1'b1;
            end
            if (cfg_valid_q) begin
                if (cfg_write_q && rule_access) begin
                    rule_write_pending <= 1'b1;
                end else begin
                    cfg_ack <= 1'b1;
                end
                if (cfg_write_q && cfg_addr_q == 8'd0) begin
                    max_words <= cfg_wdata_q[13:2];
                end
                if (cfg_write_q && cfg_addr_q == 8'd1) begin
                    filter_default <= cfg_wdata_q[0];
                end
                if (!cfg_write_q) begin
                    cfg_rdata <= read_data;
                end
            end
        end
    end

    // Restart a ring on a write of its base or size. The top holds the ring
    // set-up and also sends these writes here, at 0xC0 to 0xC4.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_data   <= 1'b0;
            restart_record <= 1'b0;
        end else begin
            restart_data   <= cfg_valid_q && cfg_write_q && (cfg_addr_q == 8'hC0 || cfg_addr_q == 8'hC1);
            restart_record <= cfg_valid_q && cfg_write_q && (cfg_addr_q == 8'hC3 || cfg_addr_q == 8'hC4);
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_valid_q && cfg_write_q && rule_access) begin
            rule_write_rule  <= rule_number[3:0];
            rule_write_field <= cfg_addr_q[2:0];
            rule_write_data  <= cfg_wdata_q;
        end
    end

endmodule
