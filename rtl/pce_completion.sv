// Completion builder
module pce_completion (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         record_push,
    input  logic [7:0]   record_index,
    input  logic [63:0]  record_stamp,
    input  logic [24:0]  record_info,
    input  logic [7:0]   allocate_ptr,
    input  logic         admit,
    input  logic [7:0]   drain_index,
    output logic         queue_room,
    output logic [7:0]   written_ptr,

    input  logic         fetch_start,
    input  logic [6:0]   fetch_index,
    output logic [63:0]  fetch_data,
    output logic         fetch_stamp_valid,
    output logic         fetch_info_valid,

    input  logic         frame_begin,
    input  logic [19:0]  frame_offset,
    input  logic         frame_finish,
    input  logic         main_grant,
    input  logic         main_pending,
    output logic         tracking_room,
    output logic         main_raise_ok,

    input  logic [27:0]  record_base,
    input  logic [15:0]  record_slots,
    input  logic         restart_record,
    output logic         rw_valid,
    output logic [35:0]  rw_addr,
    input  logic         rw_grant,
    output logic [127:0] hold_record,

    input  logic         bresp_valid,
    input  logic         bresp_error,

    output logic         count_done,
    output logic         count_truncated,
    output logic         count_rw_lost,
    output logic         count_rw_answered,
    output logic         busy
);

    // Records waiting for the queue, two deep
    logic [1:0]   pending_count;
    logic [1:0]   pending_next;
    logic         pending_head;
    logic         pending_tail;
    logic         pending_entry;
    logic [7:0]   pending_index [2];
    logic [63:0]  pending_stamp [2];
    logic [24:0]  pending_info [2];

    logic         write_issue;
    logic         write_done;

    assign write_issue  = pending_count != 2'd0;
    assign write_done   = write_issue && pending_entry;
    assign pending_next = pending_count + {1'b0, record_push} - {1'b0, write_done};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= 2'd0;
            pending_head  <= 1'b0;
            pending_tail  <= 1'b0;
            pending_entry <= 1'b0;
            written_ptr   <= 8'd0;
        end else begin
            pending_count <= pending_next;
            if (record_push) begin
                pending_tail <= !pending_tail;
            end
            if (write_issue) begin
                pending_entry <= !pending_entry;
            end
            if (write_done) begin
                pending_head <= !pending_head;
                written_ptr  <= pending_index[pending_head] + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (record_push) begin
            pending_index[pending_tail] <= record_index;
            pending_stamp[pending_tail] <= record_stamp;
            pending_info[pending_tail]  <= record_info;
        end
    end

    // Tracking of frames from their first burst to their rewrite
    logic [7:0]   track_record [8];
    logic [19:0]  track_offset [8];
    logic [7:0]   track_error;
    logic [7:0]   track_complete;
    logic [4:0]   track_outstanding [8];
    logic [2:0]   track_head;
    logic [2:0]   track_tail;
    logic [3:0]   track_used;
    logic [2:0]   track_latest;

    assign track_latest  = track_tail - 3'd1;
    assign tracking_room = track_used != 4'd8;

    // Queue occupancy runs from the oldest record still needed. The room is
    // registered, so an admission in the cycle it is computed counts against
    // it, and up to 128 records are in use. A
    // record's written distance then runs from -127 to 128, and 128 counts
    // as written.
    logic [7:0] oldest;
    logic [7:0] allocated;

    assign oldest       = (track_used != 4'd0) ? track_record[track_head] : drain_index;
    assign allocated    = allocate_ptr - oldest;

    // Give room with two records pending when the head record leaves in the
    // next cycle. A frame admitted then pushes its record in that cycle at the
    // earliest, and no other frame can push in it.
    logic entry_next;

    assign entry_next = write_issue ? !pending_entry : pending_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_room <= 1'b0;
        end else begin
            queue_room <= (admit ? (allocated < 8'd127) : (allocated < 8'd128))
                          && (pending_next != 2'd2 || entry_next);
        end
    end

    // Grant order, for routing write responses
    logic         tag_main [16];
    logic [2:0]   tag_frame [16];
    logic [3:0]   tag_head;
    logic [3:0]   tag_tail;
    logic [4:0]   tag_used;
    logic         tag_push;
    logic         response_main;
    logic [2:0]   response_frame;

    assign tag_push       = main_grant || rw_grant;
    assign response_main  = bresp_valid && tag_main[tag_head];
    assign response_frame = tag_frame[tag_head];

    // Leave room for both channels raising in one cycle, so that at most 16 grants wait
    logic [4:0] reserved;

    assign reserved      = tag_used + {4'd0, main_pending} + {4'd0, rw_valid};
    assign main_raise_ok = reserved < 5'd15;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_head <= 4'd0;
            tag_tail <= 4'd0;
            tag_used <= 5'd0;
        end else begin
            tag_used <= tag_used + {4'd0, tag_push} - {4'd0, bresp_valid};
            if (tag_push) begin
                tag_tail <= tag_tail + 4'd1;
            end
            if (bresp_valid) begin
                tag_head <= tag_head + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tag_push) begin
            tag_main[tag_tail]  <= main_grant;
            tag_frame[tag_tail] <= track_latest;
        end
    end

    // Hold slot for the rewrite
    typedef enum logic [2:0] {
        HOLD_IDLE,
        HOLD_FETCH,
        HOLD_READY,
        HOLD_REQUEST
    } hold_state_t;

    hold_state_t  hold_state;
    logic [1:0]   hold_need;
    logic [6:0]   hold_index;
    logic [63:0]  hold_stamp;
    logic [24:0]  hold_info;
    logic [19:0]  hold_offset;
    logic         hold_error;
    logic         hold_phase;
    logic [15:0]  rewrite_slot;
    logic         rewrite_phase;
    logic [7:0]   head_written;
    logic         rewrite_due;

    assign head_written = written_ptr - track_record[track_head];
    assign rewrite_due  = (hold_state == HOLD_IDLE)
                       && (track_used != 4'd0)
                       && track_complete[track_head]
                       && (track_outstanding[track_head] == 5'd0)
                       && (head_written != 8'd0)
                       && (!head_written[7] || head_written[6:0] == 7'd0);

    // Tracking updates
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_head     <= 3'd0;
            track_tail     <= 3'd0;
            track_used     <= 4'd0;
            track_error    <= 8'd0;
            track_complete <= 8'd0;
            for (int i = 0; i < 8; i++) begin
                track_outstanding[i] <= 5'd0;
            end
        end else begin
            track_used <= track_used + {3'd0, frame_begin} - {3'd0, rw_grant};
            if (frame_begin) begin
                track_tail <= track_tail + 3'd1;
            end
            if (rw_grant) begin
                track_head <= track_head + 3'd1;
            end
            for (int i = 0; i < 8; i++) begin
                if (frame_begin && track_tail == 3'(i)) begin
                    track_error[i]    <= 1'b0;
                    track_complete[i] <= 1'b0;
                end else begin
                    if (response_main && bresp_error && response_frame == 3'(i)) begin
                        track_error[i] <= 1'b1;
                    end
                    if (frame_finish && track_latest == 3'(i)) begin
                        track_complete[i] <= 1'b1;
                    end
                end
            end

            // Count only on a grant or a response, so that the counts stand behind a clock gate
            if (main_grant || response_main) begin
                for (int i = 0; i < 8; i++) begin
                    track_outstanding[i] <= track_outstanding[i]
                                          + {4'd0, main_grant && track_latest == 3'(i)}
                                          - {4'd0, response_main && response_frame == 3'(i)};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (frame_begin) begin
            track_record[track_tail] <= drain_index;
            track_offset[track_tail] <= frame_offset;
        end
    end

    // Queue port: writes first, then the drain's fetch, then the rewrite's
    logic [1:0]   drain_need;
    logic [6:0]   drain_fetch_index;
    logic         read_issue;
    logic         read_for_hold;
    logic         read_entry;
    logic [6:0]   read_index;

    always_comb begin
        read_issue    = 1'b0;
        read_for_hold = 1'b0;
        read_entry    = 1'b0;
        read_index    = drain_fetch_index;
        if (!write_issue) begin
            if (drain_need != 2'd0) begin
                read_issue = 1'b1;
                read_entry = !drain_need[0];
            end else if (hold_need != 2'd0) begin
                read_issue    = 1'b1;
                read_for_hold = 1'b1;
                read_entry    = !hold_need[0];
                read_index    = hold_index;
            end
        end
    end

    logic         queue_enable;
    logic         queue_write;
    logic [7:0]   queue_addr;
    logic [63:0]  queue_wdata;
    logic [63:0]  queue_rdata;
    logic [63:0]  queue_rdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_enable <= 1'b0;
            queue_write  <= 1'b0;
        end else begin
            queue_enable <= write_issue || read_issue;
            queue_write  <= write_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (write_issue) begin
            queue_addr  <= {pending_index[pending_head][6:0], pending_entry};
            queue_wdata <= pending_entry ? {39'd0, pending_info[pending_head]} : pending_stamp[pending_head];
        end else if (read_issue) begin
            queue_addr  <= {read_index, read_entry};
        end
    end

    pce_sram_256x64 u_queue (
        .clk    (clk),
        .enable (queue_enable),
        .write  (queue_write),
        .addr   (queue_addr),
        .wdata  (queue_wdata),
        .rdata  (queue_rdata)
    );

    // Follow each read to its data, three cycles on
    logic [2:0]   tag_valid;
    logic [2:0]   tag_hold;
    logic [2:0]   tag_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
            tag_hold  <= 3'd0;
            tag_entry <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], read_issue};
            tag_hold  <= {tag_hold[1:0], read_for_hold};
            tag_entry <= {tag_entry[1:0], read_entry};
        end
    end

    // The read data register loads in the cycle after a read and in every
    // cycle in which the queue is enabled, so that it follows the macro
    // outputs as it did when it loaded on every cycle.
    always_ff @(posedge clk) begin
        if (queue_enable || tag_valid[1]) begin
            queue_rdata_q <= queue_rdata;
        end
    end

    assign fetch_data        = queue_rdata_q;
    assign fetch_stamp_valid = tag_valid[2] && !tag_hold[2] && !tag_entry[2];
    assign fetch_info_valid  = tag_valid[2] && !tag_hold[2] && tag_entry[2];

    // Drain fetch requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_need <= 2'd0;
        end else if (fetch_start) begin
            drain_need <= 2'b11;
        end else if (read_issue && !read_for_hold) begin
            drain_need <= read_entry ? 2'b00 : 2'b10;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_start) begin
            drain_fetch_index <= fetch_index;
        end
    end

    // Hold slot sequence. The drain copies the record at the grant, so the
    // slot fetches the next rewrite at once.
    logic hold_raise_ok;

    assign hold_raise_ok = reserved < 5'd16;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_state    <= HOLD_IDLE;
            hold_need     <= 2'd0;
            rw_valid      <= 1'b0;
            rewrite_slot  <= 16'd0;
            rewrite_phase <= 1'b1;
            hold_error    <= 1'b0;
            hold_phase    <= 1'b0;
        end else begin
            case (hold_state)
                HOLD_IDLE: begin
                    if (rewrite_due) begin
                        hold_state <= HOLD_FETCH;
                        hold_need  <= 2'b11;
                        hold_error <= track_error[track_head];
                        hold_phase <= rewrite_phase;
                    end
                end
                HOLD_FETCH: begin
                    if (read_issue && read_for_hold) begin
                        hold_need <= read_entry ? 2'b00 : 2'b10;
                    end
                    if (tag_valid[2] && tag_hold[2] && tag_entry[2]) begin
                        hold_state <= HOLD_READY;
                    end
                end
                HOLD_READY: begin
                    if (hold_raise_ok) begin
                        hold_state <= HOLD_REQUEST;
                        rw_valid   <= 1'b1;
                    end
                end
                HOLD_REQUEST: begin
                    if (rw_grant) begin
                        hold_state <= HOLD_IDLE;
                        rw_valid   <= 1'b0;
                        if (rewrite_slot + 16'd1 == record_slots) begin
                            rewrite_slot  <= 16'd0;
                            rewrite_phase <= !rewrite_phase;
                        end else begin
                            rewrite_slot  <= rewrite_slot + 16'd1;
                        end
                    end
                end
                default: begin
                    hold_state <= HOLD_IDLE;
                end
            endcase

            // Restart at slot 0 with phase 1 on a write of the record ring set-up
            if (restart_record) begin
                rewrite_slot  <= 16'd0;
                rewrite_phase <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (hold_state == HOLD_IDLE && rewrite_due) begin
            hold_index  <= track_record[track_head][6:0];
            hold_offset <= track_offset[track_head];
        end
        if (tag_valid[2] && tag_hold[2]) begin
            if (tag_entry[2]) begin
                hold_info  <= queue_rdata_q[24:0];
            end else begin
                hold_stamp <= queue_rdata_q;
            end
        end
        rw_addr <= {record_base, 8'd0} + {20'd0, rewrite_slot};
    end

    assign hold_record = {4'd0, hold_info[24:21], hold_info[20], hold_error, hold_info[19:16],
                          hold_phase, 1'b1, 8'd0, hold_offset, 4'd0, hold_info[15:0], hold_stamp};

    assign count_done      = rw_grant && (hold_state == HOLD_REQUEST);
    assign count_truncated = count_done && hold_info[18];
    assign count_rw_lost   = bresp_valid && bresp_error && !tag_main[tag_head];
    assign count_rw_answered = bresp_valid && !tag_main[tag_head];

    // Work of the port still in the builder
    assign busy = (pending_count != 2'd0) || (track_used != 4'd0) || (hold_state != HOLD_IDLE) || (tag_used != 5'd0);

endmodule
