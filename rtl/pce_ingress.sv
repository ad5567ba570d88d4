// Ingress checker and stamp capture
module pce_ingress (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         mac_valid,
    input  logic         mac_sof,
    input  logic         mac_eof,
    input  logic [1:0]   mac_bytes,
    input  logic         mac_error,
    input  logic [31:0]  mac_data,
    input  logic [63:0]  time_now,
    input  logic         port_enable,

    input  logic [11:0]  max_words,

    // Taken word, for the filter
    output logic         word_valid,
    output logic         word_sof,
    output logic         word_last,
    output logic [1:0]   word_bytes,
    output logic [31:0]  word_data,
    output logic [13:0]  word_index,

    // Word stream two cycles later, for the staging writer
    output logic         store_valid,
    output logic         store_sof,
    output logic         store_last,
    output logic [1:0]   store_bytes,
    output logic [31:0]  store_data,
    output logic         store_keep,
    output logic [1:0]   store_position,
    output logic [63:0]  frame_stamp,

    // Frame end with its checks
    output logic         end_valid,
    output logic         end_fcs_error,
    output logic         end_runt,
    output logic         end_truncated,
    output logic         end_mac_error,

    // Frame in progress, for the port's busy flag
    output logic         frame_open
);

    localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

    // Input registers
    logic         mac_valid_q;
    logic         mac_sof_q;
    logic         mac_eof_q;
    logic [1:0]   mac_bytes_q;
    logic         mac_error_q;
    logic [31:0]  mac_data_q;
    logic [63:0]  time_now_q;
    logic         port_enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_valid_q   <= 1'b0;
            mac_sof_q     <= 1'b0;
            mac_eof_q     <= 1'b0;
            mac_bytes_q   <= 2'd0;
            mac_error_q   <= 1'b0;
            port_enable_q <= 1'b0;
        end else begin
            mac_valid_q   <= mac_valid;
            mac_sof_q     <= mac_sof;
            mac_eof_q     <= mac_eof;
            mac_bytes_q   <= mac_bytes;
            mac_error_q   <= mac_error;
            port_enable_q <= port_enable;
        end
    end

    // The word loads only with its valid and the time only with a SOF, so
    // that both stand behind clock gates
    always_ff @(posedge clk) begin
        if (mac_valid) begin
            mac_data_q <= mac_data;
        end
        if (mac_valid && mac_sof) begin
            time_now_q <= time_now;
        end
    end

    // Frame state
    logic         armed;
    logic         frame_active;
    logic [13:0]  word_count;
    logic [11:0]  frame_words;
    logic [31:0]  crc;
    logic         error_seen;

    logic         take_sof;
    logic         take_next;
    logic         take_word;
    logic         disable_end;
    logic [11:0]  limit_words;
    logic [1:0]   step_bytes;
    logic [31:0]  crc_seed;
    logic [31:0]  crc_next;
    logic         error_next;

    // Take a SOF while enabled, and later words only inside an armed frame
    assign take_sof   = mac_valid_q && mac_sof_q && port_enable_q;
    assign take_next  = mac_valid_q && !mac_sof_q && port_enable_q && armed && frame_active;
    assign take_word  = take_sof || take_next;

    // End an open frame when its port is disabled. The filter gets a last word
    // past every rule's field, so that it decides the frame as at an EOF.
    assign disable_end = frame_active && !port_enable_q;

    assign word_valid = take_word || disable_end;
    assign word_sof   = take_sof;
    assign word_last  = mac_eof_q || disable_end;
    assign word_bytes = mac_bytes_q;
    assign word_data  = mac_data_q;
    assign word_index = take_sof ? 14'd0 : disable_end ? 14'h3FFF : word_count;

    assign step_bytes = mac_eof_q ? mac_bytes_q : 2'd3;
    assign crc_seed   = take_sof ? 32'hFFFFFFFF : crc;
    assign error_next = mac_error_q || (error_seen && !take_sof);

    // Hold the MAX_LENGTH of the SOF word for the whole frame
    assign limit_words = take_sof ? max_words : frame_words;

    pce_crc32 u_crc (
        .crc   (crc_seed),
        .data  (mac_data_q),
        .bytes (step_bytes),
        .next  (crc_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed        <= 1'b0;
            frame_active <= 1'b0;
            word_count   <= 14'd0;
            frame_words  <= 12'd0;
            crc          <= 32'd0;
            error_seen   <= 1'b0;
        end else begin
            // Arm on a SOF seen while enabled
            if (!port_enable_q) begin
                armed <= 1'b0;
            end else if (take_sof) begin
                armed <= 1'b1;
            end

            if (take_sof) begin
                frame_words <= max_words;
            end

            if (take_word) begin
                frame_active <= !mac_eof_q;
                crc          <= crc_next;
                error_seen   <= error_next;
                if (word_index != 14'h3FFF) begin
                    word_count <= word_index + 14'd1;
                end
            end else if (disable_end) begin
                frame_active <= 1'b0;
            end
        end
    end

    // Stamp register, loaded by the registered SOF word
    logic [63:0] stamp;

    always_ff @(posedge clk) begin
        if (mac_valid_q && mac_sof_q) begin
            stamp <= time_now_q;
        end
    end

    // Frame end by EOF or disable, checked one cycle later when the CRC holds the
    // last word. MAX_LENGTH is a multiple of four, so the length compares reduce to
    // word counts.
    logic eof_pending;
    logic eof_runt;
    logic eof_over;
    logic eof_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eof_pending <= 1'b0;
            eof_runt    <= 1'b0;
            eof_over    <= 1'b0;
            eof_error   <= 1'b0;
        end else begin
            eof_pending <= (take_word && mac_eof_q) || disable_end;
            if (disable_end) begin
                eof_runt  <= word_count < 14'd16;
                eof_over  <= 1'b1;
                eof_error <= error_seen;
            end else begin
                eof_runt  <= (word_index < 14'd15) || (word_index == 14'd15 && mac_bytes_q != 2'd3);
                eof_over  <= word_index >= {2'b00, limit_words};
                eof_error <= error_next;
            end
        end
    end

    // Frame end register: a SOF inside a frame ends it here, an EOF or a disable a cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_valid     <= 1'b0;
            end_fcs_error <= 1'b0;
            end_runt      <= 1'b0;
            end_truncated <= 1'b0;
            end_mac_error <= 1'b0;
        end else if (take_sof && frame_active) begin
            end_valid     <= 1'b1;
            end_fcs_error <= crc != RESIDUE;
            end_runt      <= word_count < 14'd16;
            end_truncated <= 1'b1;
            end_mac_error <= error_seen;
        end else begin
            end_valid     <= eof_pending;
            end_fcs_error <= crc != RESIDUE;
            end_runt      <= eof_runt;
            end_truncated <= eof_over;
            end_mac_error <= eof_error;
        end
    end

    // Delay the word stream by two cycles for the writer
    logic         delay_valid;
    logic         delay_sof;
    logic         delay_last;
    logic [1:0]   delay_bytes;
    logic [31:0]  delay_data;
    logic         delay_keep;
    logic [1:0]   delay_position;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= 1'b0;
            delay_sof   <= 1'b0;
            store_valid <= 1'b0;
            store_sof   <= 1'b0;
        end else begin
            delay_valid <= take_word;
            delay_sof   <= take_sof;
            store_valid <= delay_valid;
            store_sof   <= delay_sof;
        end
    end

    // Keep the first word whatever the maximum, so that a frame never has zero
    // lines. Each stage loads only with its valid, so that it stands behind a
    // clock gate.
    always_ff @(posedge clk) begin
        if (take_word) begin
            delay_last     <= mac_eof_q;
            delay_bytes    <= mac_bytes_q;
            delay_data     <= mac_data_q;
            delay_keep     <= take_sof || (word_index < {2'b00, limit_words});
            delay_position <= word_index[1:0];
        end
        if (delay_valid) begin
            store_last     <= delay_last;
            store_bytes    <= delay_bytes;
            store_data     <= delay_data;
            store_keep     <= delay_keep;
            store_position <= delay_position;
        end
    end

    always_ff @(posedge clk) begin
        if (delay_valid && delay_sof) begin
            frame_stamp <= stamp;
        end
    end

    // Busy from the first taken word to the frame's end
    assign frame_open = frame_active || eof_pending || end_valid;

endmodule
