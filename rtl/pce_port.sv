// Port partition
module pce_port #(
    parameter int NUM_RULES = 8
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         mac_valid,
    input  logic         mac_sof,
    input  logic         mac_eof,
    input  logic [1:0]   mac_bytes,
    input  logic         mac_error,
    input  logic [31:0]  mac_data,

    input  logic [63:0]  time_now,

    input  logic         port_enable,
    input  logic [27:0]  data_base,
    input  logic [11:0]  data_pages,
    input  logic [19:0]  data_read,
    input  logic [27:0]  record_base,
    input  logic [15:0]  record_slots,
    input  logic [15:0]  record_read,

    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    output logic         req_valid,
    output logic         req_post,
    output logic [35:0]  req_addr,
    output logic [3:0]   req_len,
    input  logic         req_grant,
    output logic         rw_valid,
    output logic [35:0]  rw_addr,
    input  logic         rw_grant,
    input  logic         beat_token,
    output logic         beat_valid,
    output logic [127:0] beat_data,
    input  logic         bresp_valid,
    input  logic         bresp_error,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    // Input registers for the ring set-up and the merge handshake
    logic [27:0]  data_base_q;
    logic [11:0]  data_pages_q;
    logic [19:0]  data_read_q;
    logic [27:0]  record_base_q;
    logic [15:0]  record_slots_q;
    logic [15:0]  record_read_q;
    logic         req_grant_q;
    logic         rw_grant_q;
    logic         beat_token_q;
    logic         bresp_valid_q;
    logic         bresp_error_q;

    always_ff @(posedge core_clk) begin
        data_base_q    <= data_base;
        data_pages_q   <= data_pages;
        data_read_q    <= data_read;
        record_base_q  <= record_base;
        record_slots_q <= record_slots;
        record_read_q  <= record_read;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            req_grant_q   <= 1'b0;
            rw_grant_q    <= 1'b0;
            beat_token_q  <= 1'b0;
            bresp_valid_q <= 1'b0;
            bresp_error_q <= 1'b0;
        end else begin
            req_grant_q   <= req_grant;
            rw_grant_q    <= rw_grant;
            beat_token_q  <= beat_token;
            bresp_valid_q <= bresp_valid;
            bresp_error_q <= bresp_error;
        end
    end

    // Ingress checker
    logic         word_valid;
    logic         word_sof;
    logic         word_last;
    logic [1:0]   word_bytes;
    logic [31:0]  word_data;
    logic [13:0]  word_index;
    logic         store_valid;
    logic         store_sof;
    logic         store_last;
    logic [1:0]   store_bytes;
    logic [31:0]  store_data;
    logic         store_keep;
    logic [1:0]   store_position;
    logic [63:0]  frame_stamp;
    logic         end_valid;
    logic         end_fcs_error;
    logic         end_runt;
    logic         end_truncated;
    logic         end_mac_error;
    logic         frame_open;
    logic [11:0]  max_words;

    pce_ingress u_ingress (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .mac_valid      (mac_valid),
        .mac_sof        (mac_sof),
        .mac_eof        (mac_eof),
        .mac_bytes      (mac_bytes),
        .mac_error      (mac_error),
        .mac_data       (mac_data),
        .time_now       (time_now),
        .port_enable    (port_enable),
        .max_words      (max_words),
        .word_valid     (word_valid),
        .word_sof       (word_sof),
        .word_last      (word_last),
        .word_bytes     (word_bytes),
        .word_data      (word_data),
        .word_index     (word_index),
        .store_valid    (store_valid),
        .store_sof      (store_sof),
        .store_last     (store_last),
        .store_bytes    (store_bytes),
        .store_data     (store_data),
        .store_keep     (store_keep),
        .store_position (store_position),
        .frame_stamp    (frame_stamp),
        .end_valid      (end_valid),
        .end_fcs_error  (end_fcs_error),
        .end_runt       (end_runt),
        .end_truncated  (end_truncated),
        .end_mac_error  (end_mac_error),
        .frame_open     (frame_open)
    );

    // Header filter
    logic         filter_default;
    logic         rule_write_pending;
    logic [3:0]   rule_write_rule;
    logic [2:0]   rule_write_field;
    logic [31:0]  rule_write_data;
    logic         rule_write_apply;
    logic [3:0]   rule_read_rule;
    logic [2:0]   rule_read_field;
    logic [31:0]  rule_read_data;
    logic         verdict_valid;
    logic         verdict_accept;
    logic         verdict_rule_hit;
    logic [3:0]   verdict_rule;

    pce_filter #(
        .NUM_RULES (NUM_RULES)
    ) u_filter (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .word_valid       (word_valid),
        .word_sof         (word_sof),
        .word_last        (word_last),
        .word_bytes       (word_bytes),
        .word_data        (word_data),
        .word_index       (word_index),
        .filter_default   (filter_default),
        .write_pending    (rule_write_pending),
        .write_rule       (rule_write_rule),
        .write_field      (rule_write_field),
        .write_data       (rule_write_data),
        .write_apply      (rule_write_apply),
        .read_rule        (rule_read_rule),
        .read_field       (rule_read_field),
        .read_data        (rule_read_data),
        .verdict_valid    (verdict_valid),
        .verdict_accept   (verdict_accept),
        .verdict_rule_hit (verdict_rule_hit),
        .verdict_rule     (verdict_rule)
    );

    // Staging manager
    logic         queue_room;
    logic         drop_live;
    logic [8:0]   release_ptr;
    logic         read_request;
    logic [7:0]   read_line;
    logic         read_granted;
    logic [127:0] line_data;
    logic [7:0]   allocate_ptr;
    logic         writer_active;
    logic         live_valid;
    logic [7:0]   live_index;
    logic         live_rule_hit;
    logic [3:0]   live_rule;
    logic [8:0]   complete_ptr;
    logic         live_end;
    logic [8:0]   live_end_ptr;
    logic         record_push;
    logic         admit;
    logic [7:0]   record_index;
    logic [63:0]  record_stamp;
    logic [24:0]  record_info;
    logic         count_overflow;
    logic         count_filtered;

    pce_staging u_staging (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .store_valid      (store_valid),
        .store_sof        (store_sof),
        .store_last       (store_last),
        .store_bytes      (store_bytes),
        .store_data       (store_data),
        .store_keep       (store_keep),
        .store_position   (store_position),
        .frame_stamp      (frame_stamp),
        .end_valid        (end_valid),
        .end_fcs_error    (end_fcs_error),
        .end_runt         (end_runt),
        .end_truncated    (end_truncated),
        .end_mac_error    (end_mac_error),
        .verdict_valid    (verdict_valid),
        .verdict_accept   (verdict_accept),
        .verdict_rule_hit (verdict_rule_hit),
        .verdict_rule     (verdict_rule),
        .queue_room       (queue_room),
        .drop_live        (drop_live),
        .release_ptr      (release_ptr),
        .read_request     (read_request),
        .read_line        (read_line),
        .read_granted     (read_granted),
        .line_data        (line_data),
        .allocate_ptr     (allocate_ptr),
        .writer_active    (writer_active),
        .live_valid       (live_valid),
        .live_index       (live_index),
        .live_rule_hit    (live_rule_hit),
        .live_rule        (live_rule),
        .complete_ptr     (complete_ptr),
        .live_end         (live_end),
        .live_end_ptr     (live_end_ptr),
        .record_push      (record_push),
        .admit            (admit),
        .record_index     (record_index),
        .record_stamp     (record_stamp),
        .record_info      (record_info),
        .count_overflow   (count_overflow),
        .count_filtered   (count_filtered)
    );

    // Drain towards the merge
    logic [7:0]   written_ptr;
    logic [7:0]   drain_index;
    logic         fetch_start;
    logic [63:0]  fetch_data;
    logic         fetch_stamp_valid;
    logic         fetch_info_valid;
    logic         frame_begin;
    logic [19:0]  frame_offset;
    logic         frame_finish;
    logic         tracking_room;
    logic         main_raise_ok;
    logic [127:0] hold_record;
    logic [19:0]  write_line;
    logic [15:0]  record_write;
    logic         write_phase;
    logic         count_no_slot;
    logic         restart_data;
    logic         restart_record;
    logic         drain_busy;

    pce_drain u_drain (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .data_base         (data_base_q),
        .data_pages        (data_pages_q),
        .data_read         (data_read_q),
        .record_base       (record_base_q),
        .record_slots      (record_slots_q),
        .record_read       (record_read_q),
        .restart_data      (restart_data),
        .restart_record    (restart_record),
        .allocate_ptr      (allocate_ptr),
        .writer_active     (writer_active),
        .live_valid        (live_valid),
        .live_index        (live_index),
        .live_rule_hit     (live_rule_hit),
        .live_rule         (live_rule),
        .complete_ptr      (complete_ptr),
        .live_end          (live_end),
        .live_end_ptr      (live_end_ptr),
        .frame_end_any     (end_valid),
        .frame_stamp       (frame_stamp),
        .drop_live         (drop_live),
        .release_ptr       (release_ptr),
        .read_request      (read_request),
        .read_line         (read_line),
        .read_granted      (read_granted),
        .line_data         (line_data),
        .written_ptr       (written_ptr),
        .drain_index       (drain_index),
        .fetch_start       (fetch_start),
        .fetch_data        (fetch_data),
        .fetch_stamp_valid (fetch_stamp_valid),
        .fetch_info_valid  (fetch_info_valid),
        .frame_begin       (frame_begin),
        .frame_offset      (frame_offset),
        .frame_finish      (frame_finish),
        .tracking_room     (tracking_room),
        .main_raise_ok     (main_raise_ok),
        .hold_record       (hold_record),
        .req_valid         (req_valid),
        .req_post          (req_post),
        .req_addr          (req_addr),
        .req_len           (req_len),
        .req_grant         (req_grant_q),
        .rw_grant          (rw_grant_q),
        .beat_token        (beat_token_q),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .write_line        (write_line),
        .record_write      (record_write),
        .write_phase       (write_phase),
        .count_no_slot     (count_no_slot),
        .busy              (drain_busy)
    );

    // Completion builder
    logic         count_done;
    logic         count_truncated;
    logic         count_rw_lost;
    logic         count_rw_answered;
    logic         completion_busy;

    pce_completion u_completion (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .record_push       (record_push),
        .record_index      (record_index),
        .record_stamp      (record_stamp),
        .record_info       (record_info),
        .allocate_ptr      (allocate_ptr),
        .admit             (admit),
        .drain_index       (drain_index),
        .queue_room        (queue_room),
        .written_ptr       (written_ptr),
        .fetch_start       (fetch_start),
        .fetch_index       (drain_index[6:0]),
        .fetch_data        (fetch_data),
        .fetch_stamp_valid (fetch_stamp_valid),
        .fetch_info_valid  (fetch_info_valid),
        .frame_begin       (frame_begin),
        .frame_offset      (frame_offset),
        .frame_finish      (frame_finish),
        .main_grant        (req_grant_q && req_valid),
        .main_pending      (req_valid),
        .tracking_room     (tracking_room),
        .main_raise_ok     (main_raise_ok),
        .record_base       (record_base_q),
        .record_slots      (record_slots_q),
        .restart_record    (restart_record),
        .rw_valid          (rw_valid),
        .rw_addr           (rw_addr),
        .rw_grant          (rw_grant_q && rw_valid),
        .hold_record       (hold_record),
        .bresp_valid       (bresp_valid_q),
        .bresp_error       (bresp_error_q),
        .count_done        (count_done),
        .count_truncated   (count_truncated),
        .count_rw_lost     (count_rw_lost),
        .count_rw_answered (count_rw_answered),
        .busy              (completion_busy)
    );

    // Form the busy bit of PORT_STATUS
    logic port_busy;

    assign port_busy = frame_open || drain_busy || completion_busy;

    // Port registers
    pce_port_config #(
        .NUM_RULES (NUM_RULES)
    ) u_config (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .cfg_valid          (cfg_valid),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .max_words          (max_words),
        .filter_default     (filter_default),
        .rule_write_pending (rule_write_pending),
        .rule_write_rule    (rule_write_rule),
        .rule_write_field   (rule_write_field),
        .rule_write_data    (rule_write_data),
        .rule_write_apply   (rule_write_apply),
        .rule_read_rule     (rule_read_rule),
        .rule_read_field    (rule_read_field),
        .rule_read_data     (rule_read_data),
        .write_line         (write_line),
        .record_write       (record_write),
        .write_phase        (write_phase),
        .restart_data       (restart_data),
        .restart_record     (restart_record),
        .port_busy          (port_busy),
        .count_seen         (end_valid),
        .count_filtered     (count_filtered),
        .count_no_slot      (count_no_slot),
        .count_overflow     (count_overflow),
        .count_truncated    (count_truncated),
        .count_done         (count_done),
        .count_rw_lost      (count_rw_lost),
        .count_rw_answered  (count_rw_answered)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 4'd0;

endmodule
