// Drain and merge streams
module pce_drain (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [27:0]  data_base,
    input  logic [11:0]  data_pages,
    input  logic [19:0]  data_read,
    input  logic [27:0]  record_base,
    input  logic [15:0]  record_slots,
    input  logic [15:0]  record_read,
    input  logic         restart_data,
    input  logic         restart_record,

    input  logic [7:0]   allocate_ptr,
    input  logic         writer_active,
    input  logic         live_valid,
    input  logic [7:0]   live_index,
    input  logic         live_rule_hit,
    input  logic [3:0]   live_rule,
    input  logic [8:0]   complete_ptr,
    input  logic         live_end,
    input  logic [8:0]   live_end_ptr,
    input  logic         frame_end_any,
    input  logic [63:0]  frame_stamp,
    output logic         drop_live,
    output logic [8:0]   release_ptr,
    output logic         read_request,
    output logic [7:0]   read_line,
    input  logic         read_granted,
    input  logic [127:0] line_data,

    input  logic [7:0]   written_ptr,
    output logic [7:0]   drain_index,
    output logic         fetch_start,
    input  logic [63:0]  fetch_data,
    input  logic         fetch_stamp_valid,
    input  logic         fetch_info_valid,
    output logic         frame_begin,
    output logic [19:0]  frame_offset,
    output logic         frame_finish,
    input  logic         tracking_room,
    input  logic         main_raise_ok,
    input  logic [127:0] hold_record,

    output logic         req_valid,
    output logic         req_post,
    output logic [35:0]  req_addr,
    output logic [3:0]   req_len,
    input  logic         req_grant,
    input  logic         rw_grant,
    input  logic         beat_token,
    output logic         beat_valid,
    output logic [127:0] beat_data,

    output logic [19:0]  write_line,
    output logic [15:0]  record_write,
    output logic         write_phase,
    output logic         count_no_slot,
    output logic         busy
);

    localparam logic [1:0] KIND_NONE    = 2'd0;
    localparam logic [1:0] KIND_DATA    = 2'd1;
    localparam logic [1:0] KIND_RECORD  = 2'd2;

    // Host ring figures, registered so that each burst decision sees settled values
    logic [19:0] ring_lines;
    logic [20:0] room_difference;
    logic [19:0] room;
    logic [15:0] next_slot;
    logic        slot_free;
    logic [35:0] data_addr;
    logic [35:0] post_addr;
    logic [15:0] post_slot;

    assign ring_lines = {data_pages, 8'd0};
    assign next_slot  = (record_write + 16'd1 == record_slots) ? 16'd0 : record_write + 16'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_free <= 1'b0;
        end else begin
            slot_free <= next_slot != record_read;
        end
    end

    // Frame sequence
    typedef enum logic [1:0] {
        FRAME_IDLE,
        FRAME_FETCH,
        FRAME_RUN
    } frame_state_t;

    typedef enum logic [2:0] {
        POST_NONE,
        POST_FIRST,
        POST_DUE,
        POST_ASKED,
        POST_DONE
    } post_state_t;

    frame_state_t frame_state;
    post_state_t  post_state;
    logic         frame_live;
    logic [8:0]   frame_end_ptr;
    logic [8:0]   drain_ptr;
    logic [63:0]  post_stamp;
    logic         post_rule_hit;
    logic [3:0]   post_rule;
    logic [19:0]  post_offset;
    logic         post_phase;
    logic [1:0]   settle;

    logic         stream_active;
    logic [1:0]   stream_kind;
    logic [4:0]   stream_left;
    logic [7:0]   stream_line;
    logic [7:0]   request_line;

    logic [7:0]   written_distance;
    logic         record_written;
    logic         main_open;
    logic         main_granted;
    logic         first_granted;
    logic         post_granted;
    logic [8:0]   available;
    logic [8:0]   boundary;
    logic [4:0]   full_burst;
    logic [8:0]   plan_available;
    logic         plan_live;
    logic [4:0]   plan_full;
    logic [19:0]  plan_to_end;
    logic [4:0]   burst;
    logic         burst_ready;
    logic         burst_wraps;
    logic         burst_go;
    logic         post_go;
    logic         frame_done;
    logic [8:0]   fetched_lines;

    assign written_distance = written_ptr - drain_index;
    assign record_written   = (written_distance != 8'd0) && (!written_distance[7] || written_distance[6:0] == 7'd0);
    assign main_granted     = req_valid && req_grant;
    assign main_open        = (!req_valid || req_grant) && (settle == 2'd0);
    assign first_granted    = main_granted && (post_state == POST_FIRST);
    assign post_granted     = (post_state == POST_DONE) || (main_granted && post_state == POST_ASKED);
    assign available        = (frame_live ? complete_ptr : frame_end_ptr) - drain_ptr;
    assign boundary         = 9'd256 - {1'b0, write_line[7:0]};
    assign full_burst       = (boundary < 9'd16) ? boundary[4:0] : 5'd16;
    assign fetched_lines    = fetch_data[12:4] + {8'd0, fetch_data[3:0] != 4'd0};

    // Plan the next burst over two register stages. Every change of the
    // pointers sets the settle count for those two stages, so that no burst
    // starts on stale figures.
    // Take full bursts from a frame still arriving, and what is left once it has ended.
    logic [4:0] plan_burst;

    assign plan_burst = (plan_live || plan_available >= {4'd0, plan_full}) ? plan_full : plan_available[4:0];

    // The plan and the ring figures load only in FRAME_RUN, so that they stand
    // behind a clock gate. Entering FRAME_RUN sets the settle count, which
    // covers their two stages as it does for a pointer change.
    always_ff @(posedge clk) begin
        if (frame_state == FRAME_RUN) begin
            plan_available <= available;
            plan_live      <= frame_live;
            plan_full      <= full_burst;
            plan_to_end    <= ring_lines - write_line;
            burst          <= plan_burst;
            burst_ready    <= plan_live ? (plan_available >= {4'd0, plan_full}) : (plan_available != 9'd0);
            burst_wraps    <= plan_to_end == {15'd0, plan_burst};
        end
    end

    always_ff @(posedge clk) begin
        if (frame_state == FRAME_RUN) begin
            room_difference <= {1'b0, data_read} - {1'b0, write_line} - 21'd1;
            room            <= room_difference[20] ? room_difference[19:0] + ring_lines : room_difference[19:0];
            data_addr       <= {data_base, 8'd0} + {16'd0, write_line};
            post_addr       <= {record_base, 8'd0} + {20'd0, post_slot};
        end
    end

    // Raise the next main request in the cycle in which the current one is
    // granted. The post follows the grant of the frame's first burst, and
    // later bursts follow the grant of the post. Decide nothing for the live
    // frame in a cycle in which any frame ends, since the writer's own end
    // signal settles late in the cycle.
    assign burst_go = (frame_state == FRAME_RUN)
                   && !(frame_live && frame_end_any)
                   && main_open
                   && main_raise_ok
                   && burst_ready
                   && (room >= {15'd0, burst})
                   && ((post_state == POST_NONE && tracking_room) || post_granted);

    assign post_go = (frame_state == FRAME_RUN)
                  && (post_state == POST_DUE || first_granted)
                  && main_open
                  && main_raise_ok;

    assign frame_done = (frame_state == FRAME_RUN)
                     && !frame_live
                     && (available == 9'd0)
                     && post_granted
                     && main_open;

    assign frame_begin   = burst_go && (post_state == POST_NONE) && slot_free;
    assign frame_offset  = write_line;
    assign count_no_slot = burst_go && (post_state == POST_NONE) && !slot_free;
    assign drop_live     = count_no_slot && frame_live;
    assign frame_finish  = frame_done;
    assign fetch_start   = (frame_state == FRAME_IDLE)
                        && (drain_index != allocate_ptr)
                        && !(writer_active && live_index == drain_index)
                        && record_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state      <= FRAME_IDLE;
            post_state       <= POST_NONE;
            frame_live       <= 1'b0;
            frame_end_ptr    <= 9'd0;
            drain_ptr        <= 9'd0;
            drain_index      <= 8'd0;
            write_line       <= 20'd0;
            record_write     <= 16'd0;
            write_phase      <= 1'b1;
            post_slot        <= 16'd0;
            post_phase       <= 1'b0;
            post_offset      <= 20'd0;
            post_rule_hit    <= 1'b0;
            post_rule        <= 4'd0;
            settle           <= 2'd0;
            req_valid        <= 1'b0;
            req_post         <= 1'b0;
            req_len          <= 4'd0;
            request_line     <= 8'd0;
        end else begin
            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end

            if (main_granted) begin
                req_valid <= 1'b0;
            end

            case (frame_state)
                // Attach to the frame still arriving, or fetch the record of an ended one
                FRAME_IDLE: begin
                    if (drain_index != allocate_ptr) begin
                        if (live_valid && live_index == drain_index && !frame_end_any) begin
                            frame_state   <= FRAME_RUN;
                            settle        <= 2'd2;
                            frame_live    <= 1'b1;
                            post_state    <= POST_NONE;
                            post_rule_hit <= live_rule_hit;
                            post_rule     <= live_rule;
                        end else if (fetch_start) begin
                            frame_state <= FRAME_FETCH;
                            frame_live  <= 1'b0;
                            post_state  <= POST_NONE;
                        end
                    end
                end

                // The stamp entry is read before the info entry, so the
                // frame runs as soon as its info arrives
                FRAME_FETCH: begin
                    if (fetch_info_valid) begin
                        frame_state   <= FRAME_RUN;
                        settle        <= 2'd2;
                        post_rule_hit <= fetch_data[20];
                        post_rule     <= fetch_data[24:21];
                        frame_end_ptr <= drain_ptr + fetched_lines;
                    end
                end

                FRAME_RUN: begin
                    if (frame_live && live_end) begin
                        frame_live    <= 1'b0;
                        frame_end_ptr <= live_end_ptr;
                    end

                    // Drop the frame whole when its first burst finds no record slot
                    if (count_no_slot) begin
                        frame_state <= FRAME_IDLE;
                        frame_live  <= 1'b0;
                        drain_index <= drain_index + 8'd1;
                        if (!frame_live) begin
                            drain_ptr <= frame_end_ptr;
                        end
                    end

                    if (frame_begin) begin
                        post_state   <= POST_FIRST;
                        post_slot    <= record_write;
                        post_phase   <= write_phase;
                        post_offset  <= write_line;
                        record_write <= next_slot;
                        if (next_slot == 16'd0) begin
                            write_phase <= !write_phase;
                        end
                    end

                    if (burst_go && (post_state != POST_NONE || slot_free)) begin
                        req_valid    <= 1'b1;
                        req_post     <= 1'b0;
                        req_len      <= 4'(burst - 5'd1);
                        request_line <= drain_ptr[7:0];
                        drain_ptr    <= drain_ptr + {4'd0, burst};
                        settle       <= 2'd2;
                        if (burst_wraps) begin
                            write_line <= 20'd0;
                        end else begin
                            write_line <= write_line + {15'd0, burst};
                        end
                    end

                    if (first_granted) begin
                        post_state <= POST_DUE;
                    end
                    if (main_granted && post_state == POST_ASKED) begin
                        post_state <= POST_DONE;
                    end

                    if (post_go) begin
                        req_valid  <= 1'b1;
                        req_post   <= 1'b1;
                        req_len    <= 4'd0;
                        post_state <= POST_ASKED;
                    end

                    if (frame_done) begin
                        frame_state <= FRAME_IDLE;
                        drain_index <= drain_index + 8'd1;
                    end
                end

                default: begin
                    frame_state <= FRAME_IDLE;
                end
            endcase

            // Restart the ring pointers on a write of their set-up
            if (restart_data) begin
                write_line <= 20'd0;
            end
            if (restart_record) begin
                record_write <= 16'd0;
                write_phase  <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (frame_state == FRAME_IDLE && live_valid && live_index == drain_index && !frame_end_any) begin
            post_stamp <= frame_stamp;
        end else if (frame_state == FRAME_FETCH && fetch_stamp_valid) begin
            post_stamp <= fetch_data;
        end
    end

    always_ff @(posedge clk) begin
        if (burst_go || post_go) begin
            req_addr <= post_go ? post_addr : data_addr;
        end
    end

    // Stream of the current grant, one beat a token
    logic [1:0] slot_kind;
    logic       slot_last;

    always_comb begin
        read_request = 1'b0;
        read_line    = stream_line;
        slot_kind    = KIND_NONE;
        slot_last    = stream_left == 5'd1;
        if (beat_token && stream_active && stream_left != 5'd0) begin
            if (stream_kind == KIND_DATA) begin
                read_request = 1'b1;
                if (read_granted) begin
                    slot_kind = KIND_DATA;
                end
            end else begin
                slot_kind = stream_kind;
            end
        end
    end

    // A dropped frame's lines lie beyond the lines of earlier bursts that are
    // granted but not yet read, so they are freed only once the release
    // pointer has reached them. Frames dropped back to back extend the span.
    logic       skip_pending;
    logic [8:0] skip_start;
    logic [8:0] skip_end;
    logic       skip_now;
    logic       drop_ended;
    logic [8:0] release_base;
    logic [8:0] release_next;

    assign skip_now     = skip_pending && (release_ptr == skip_start);
    assign drop_ended   = count_no_slot && !frame_live;
    assign release_base = skip_now ? skip_end : release_ptr;
    assign release_next = release_base + 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_kind   <= KIND_NONE;
            stream_left   <= 5'd0;
            stream_line   <= 8'd0;
            release_ptr   <= 9'd0;
            skip_pending  <= 1'b0;
            skip_start    <= 9'd0;
            skip_end      <= 9'd0;
        end else begin
            if (main_granted) begin
                stream_active <= 1'b1;
                stream_kind   <= req_post ? KIND_RECORD : KIND_DATA;
                stream_left   <= {1'b0, req_len} + 5'd1;
                stream_line   <= request_line;
            end else if (rw_grant) begin
                stream_active <= 1'b1;
                stream_kind   <= KIND_RECORD;
                stream_left   <= 5'd1;
            end else if (slot_kind != KIND_NONE) begin
                stream_left <= stream_left - 5'd1;
                stream_line <= stream_line + 8'd1;
                if (slot_last) begin
                    stream_active <= 1'b0;
                end
            end

            // Free each line as it is read, and a dropped frame's lines after the lines before them
            if (slot_kind == KIND_DATA) begin
                release_ptr <= release_next;
            end else if (skip_now) begin
                release_ptr <= skip_end;
            end

            // Note the lines of a frame dropped for want of a slot
            if (drop_ended) begin
                skip_pending <= 1'b1;
                skip_end     <= frame_end_ptr;
                if (!skip_pending || skip_now) begin
                    skip_start <= drain_ptr;
                end
            end else if (skip_now) begin
                skip_pending <= 1'b0;
            end
        end
    end

    // Copy the record of a post or rewrite at its grant, so that the post
    // fields and the hold slot are free for the next frame and rewrite
    logic [127:0] post_record;
    logic [127:0] record_beat;
    logic         post_copy;

    assign post_record = {4'd0, post_rule, post_rule_hit, 5'd0, post_phase, 1'b0, 8'd0,
                          post_offset, 4'd0, 16'd0, post_stamp};
    assign post_copy   = main_granted && req_post;

    // Select the record inside the load enable, so that the bits that are
    // constant in one record keep the enable. Written with the post ahead of
    // the enable, they became flops with a synchronous reset, which the clock
    // gating pass leaves on the free clock.
    always_ff @(posedge clk) begin
        if (post_copy || rw_grant) begin
            record_beat <= post_copy ? post_record : hold_record;
        end
    end

    // Beat pipeline to BEAT_LATENCY
    logic [1:0] kind_2;
    logic [1:0] kind_3;
    logic [1:0] kind_4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind_2     <= KIND_NONE;
            kind_3     <= KIND_NONE;
            kind_4     <= KIND_NONE;
            beat_valid <= 1'b0;
        end else begin
            kind_2     <= slot_kind;
            kind_3     <= kind_2;
            kind_4     <= kind_3;
            beat_valid <= kind_4 != KIND_NONE;
        end
    end

    always_ff @(posedge clk) begin
        if (kind_4 == KIND_DATA) begin
            beat_data <= line_data;
        end else if (kind_4 == KIND_RECORD) begin
            beat_data <= record_beat;
        end
    end

    // Work of the port still in the drain: frames not yet drained, a request
    // not yet granted, and lines granted or dropped but not yet freed
    assign busy = (frame_state != FRAME_IDLE) || (drain_index != allocate_ptr) || req_valid || (release_ptr != drain_ptr);

endmodule
