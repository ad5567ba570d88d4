// Staging manager on two banks
module pce_staging (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         store_valid,
    input  logic         store_sof,
    input  logic         store_last,
    input  logic [1:0]   store_bytes,
    input  logic [31:0]  store_data,
    input  logic         store_keep,
    input  logic [1:0]   store_position,
    input  logic [63:0]  frame_stamp,

    input  logic         end_valid,
    input  logic         end_fcs_error,
    input  logic         end_runt,
    input  logic         end_truncated,
    input  logic         end_mac_error,

    input  logic         verdict_valid,
    input  logic         verdict_accept,
    input  logic         verdict_rule_hit,
    input  logic [3:0]   verdict_rule,

    input  logic         queue_room,
    input  logic         drop_live,
    input  logic [8:0]   release_ptr,

    input  logic         read_request,
    input  logic [7:0]   read_line,
    output logic         read_granted,
    output logic [127:0] line_data,

    output logic [7:0]   allocate_ptr,
    output logic         writer_active,
    output logic         live_valid,
    output logic [7:0]   live_index,
    output logic         live_rule_hit,
    output logic [3:0]   live_rule,
    output logic [8:0]   complete_ptr,
    output logic         live_end,
    output logic [8:0]   live_end_ptr,

    output logic         record_push,
    output logic         admit,
    output logic [7:0]   record_index,
    output logic [63:0]  record_stamp,
    output logic [24:0]  record_info,

    output logic         count_overflow,
    output logic         count_filtered
);

    // Writer state
    logic         active;
    logic         storing;
    logic         accepted;
    logic [7:0]   index;
    logic [8:0]   start_ptr;
    logic [8:0]   write_ptr;
    logic [7:0]   line;
    logic [31:0]  half_low;
    logic         half_pending;
    logic         half_bank;
    logic [15:0]  stored;
    logic         lost;
    logic         rule_hit;
    logic [3:0]   rule;

    logic         next_active;
    logic         next_storing;
    logic         next_accepted;
    logic [7:0]   next_index;
    logic [7:0]   next_allocate;
    logic [8:0]   next_start;
    logic [8:0]   next_write_ptr;
    logic [8:0]   next_complete;
    logic [7:0]   next_line;
    logic [31:0]  next_half_low;
    logic         next_half_pending;
    logic         next_half_bank;
    logic [15:0]  next_stored;
    logic         next_lost;
    logic         next_rule_hit;
    logic [3:0]   next_rule;

    logic         full;
    logic         last;
    logic         write_slot;
    logic         write_now;
    logic         write_bank;
    logic         end_now;

    assign full = (write_ptr - release_ptr) == 9'd256;
    assign last = store_last || end_valid;

    always_comb begin
        next_active       = active;
        next_storing      = storing;
        next_accepted     = accepted;
        next_index        = index;
        next_allocate     = allocate_ptr;
        next_start        = start_ptr;
        next_write_ptr    = write_ptr;
        next_complete     = complete_ptr;
        next_line         = line;
        next_half_low     = half_low;
        next_half_pending = half_pending;
        next_half_bank    = half_bank;
        next_stored       = stored;
        next_lost         = lost;
        next_rule_hit     = rule_hit;
        next_rule         = rule;
        write_now         = 1'b0;
        write_bank        = 1'b0;
        count_overflow    = 1'b0;
        count_filtered    = 1'b0;
        end_now           = 1'b0;

        // Admit a frame on its first word, or drop it whole
        if (store_valid && store_sof) begin
            if (!full && queue_room) begin
                next_active       = 1'b1;
                next_storing      = 1'b1;
                next_accepted     = 1'b0;
                next_index        = allocate_ptr;
                next_allocate     = allocate_ptr + 8'd1;
                next_start        = write_ptr;
                next_complete     = write_ptr;
                next_half_pending = 1'b0;
                next_stored       = 16'd0;
                next_lost         = 1'b0;
            end else begin
                next_active    = 1'b0;
                next_storing   = 1'b0;
                count_overflow = 1'b1;
            end
        end

        // Claim a line on its first word, and write each half when it is complete
        if (store_valid && next_storing && store_keep) begin
            if (store_position == 2'd0 && full) begin
                next_storing = 1'b0;
                next_lost    = 1'b1;
            end else begin
                if (store_position == 2'd0) begin
                    next_line      = write_ptr[7:0];
                    next_write_ptr = write_ptr + 9'd1;
                end
                if (!store_position[0] && !last) begin
                    next_half_low     = store_data;
                    next_half_pending = 1'b1;
                    next_half_bank    = store_position[1];
                end else begin
                    write_now         = 1'b1;
                    write_bank        = store_position[1];
                    next_half_pending = 1'b0;
                end
                if (store_position == 2'd3) begin
                    next_complete = next_write_ptr;
                end
                next_stored = next_stored + (store_last ? {14'd0, store_bytes} + 16'd1 : 16'd4);
            end
        end

        // Write a held half when the frame ends without another word
        if (end_valid && next_active && next_half_pending && !write_now) begin
            write_now         = 1'b1;
            write_bank        = half_bank;
            next_half_pending = 1'b0;
        end

        // Apply the verdict, rewinding on a drop
        if (verdict_valid && next_active) begin
            next_rule_hit = verdict_rule_hit;
            next_rule     = verdict_rule;
            if (verdict_accept) begin
                next_accepted = 1'b1;
            end else begin
                next_active    = 1'b0;
                next_storing   = 1'b0;
                next_write_ptr = next_start;
                next_complete  = next_start;
                next_allocate  = next_allocate - 8'd1;
                count_filtered = 1'b1;
            end
        end

        // Finish the frame at its end
        if (end_valid && next_active) begin
            end_now       = 1'b1;
            next_active   = 1'b0;
            next_storing  = 1'b0;
            next_complete = next_write_ptr;
        end
    end

    // Release the live frame when the drain finds no record slot, never in the cycle it ends
    logic drop_now;

    assign drop_now = drop_live && next_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active       <= 1'b0;
            storing      <= 1'b0;
            accepted     <= 1'b0;
            index        <= 8'd0;
            allocate_ptr <= 8'd0;
            start_ptr    <= 9'd0;
            write_ptr    <= 9'd0;
            complete_ptr <= 9'd0;
            line         <= 8'd0;
            half_pending <= 1'b0;
            half_bank    <= 1'b0;
            stored       <= 16'd0;
            lost         <= 1'b0;
            rule_hit     <= 1'b0;
            rule         <= 4'd0;
        end else begin
            active       <= next_active && !drop_now;
            storing      <= next_storing && !drop_now;
            accepted     <= next_accepted;
            index        <= next_index;
            allocate_ptr <= next_allocate;
            start_ptr    <= next_start;
            write_ptr    <= drop_now ? next_start : next_write_ptr;
            complete_ptr <= drop_now ? next_start : next_complete;
            line         <= next_line;
            half_pending <= next_half_pending;
            half_bank    <= next_half_bank;
            stored       <= next_stored;
            lost         <= next_lost;
            rule_hit     <= next_rule_hit;
            rule         <= next_rule;
        end
    end

    always_ff @(posedge clk) begin
        half_low <= next_half_low;
    end

    // Live frame, for the drain
    assign writer_active = active;
    assign live_valid    = active && accepted;
    assign live_index    = index;
    assign live_rule_hit = rule_hit;
    assign live_rule     = rule;
    assign live_end      = end_now && next_accepted;
    assign live_end_ptr  = next_write_ptr;

    // Completed record
    assign record_push  = end_now && next_accepted;
    assign admit        = store_valid && store_sof && !full && queue_room;
    assign record_index = next_index;
    assign record_stamp = frame_stamp;
    assign record_info  = {next_rule, next_rule_hit, end_mac_error, end_truncated || next_lost, end_runt, end_fcs_error, next_stored};

    // Bank ports: a drain read wins over a write, and the write waits in the
    // held write register; a held write has the banks before anything else
    // once it has yielded to one read, or when another half completes, and the
    // drain reads both banks in a cycle with no write
    logic         bank_a_enable;
    logic         bank_a_write;
    logic [7:0]   bank_a_addr;
    logic         bank_b_enable;
    logic         bank_b_write;
    logic [7:0]   bank_b_addr;
    logic [63:0]  bank_wdata;
    logic [63:0]  bank_a_rdata;
    logic [63:0]  bank_b_rdata;

    // Select the address and data of a possible write from the word alone, so that
    // only the enables wait for the admission and verdict logic. The held write
    // goes ahead of every word that can complete a half, stored or not.
    logic         word_slot;
    logic         slot_bank;
    logic [7:0]   slot_line;
    logic [63:0]  slot_data;

    assign word_slot    = store_valid && store_keep && (store_position[0] || last);
    assign write_slot   = word_slot || (end_valid && half_pending);
    assign slot_bank    = word_slot ? store_position[1] : half_bank;
    assign slot_line    = (word_slot && store_position == 2'd0) ? write_ptr[7:0] : line;
    assign slot_data    = word_slot ? {store_data, store_position[0] ? half_low : store_data} : {half_low, half_low};

    // Hold a write while a read takes the banks
    // The merge sends a port's tokens at least two cycles apart, so a cycle
    // with no read follows every read and the held write goes then. A held
    // write yields to at most one read, which bounds its wait to two cycles,
    // and yields to none in a cycle in which another half completes, which
    // then takes the held write register in turn. One register is therefore
    // enough at one word a cycle and no word is lost.
    logic         held_valid;
    logic         held_yielded;
    logic         held_bank;
    logic [7:0]   held_line;
    logic [63:0]  held_data;
    logic         held_first;

    assign read_granted = read_request && !(held_valid && (write_slot || held_yielded));
    assign held_first   = held_valid && !read_granted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid    <= 1'b0;
            held_yielded  <= 1'b0;
            bank_a_enable <= 1'b0;
            bank_a_write  <= 1'b0;
            bank_b_enable <= 1'b0;
            bank_b_write  <= 1'b0;
        end else begin
            held_valid   <= write_now && (held_valid || read_granted) || held_valid && read_granted;
            held_yielded <= held_valid && read_granted;
            if (read_granted) begin
                bank_a_enable <= 1'b1;
                bank_a_write  <= 1'b0;
                bank_b_enable <= 1'b1;
                bank_b_write  <= 1'b0;
            end else if (held_valid) begin
                bank_a_enable <= !held_bank;
                bank_a_write  <= !held_bank;
                bank_b_enable <= held_bank;
                bank_b_write  <= held_bank;
            end else begin
                bank_a_enable <= write_now && !write_bank;
                bank_a_write  <= write_now && !write_bank;
                bank_b_enable <= write_now && write_bank;
                bank_b_write  <= write_now && write_bank;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_slot && (held_valid || read_request)) begin
            held_bank <= slot_bank;
            held_line <= slot_line;
            held_data <= slot_data;
        end
    end

    // Load the address and data registers for the read, the held write or the word's write
    always_ff @(posedge clk) begin
        if (held_first) begin
            bank_a_addr <= held_line;
            bank_b_addr <= held_line;
            bank_wdata  <= held_data;
        end else begin
            bank_a_addr <= (write_slot && !slot_bank && !read_request) ? slot_line : read_line;
            bank_b_addr <= (write_slot && slot_bank && !read_request) ? slot_line : read_line;
            if (write_slot) begin
                bank_wdata <= slot_data;
            end
        end
    end

    pce_sram_256x64 u_bank_a (
        .clk    (clk),
        .enable (bank_a_enable),
        .write  (bank_a_write),
        .addr   (bank_a_addr),
        .wdata  (bank_wdata),
        .rdata  (bank_a_rdata)
    );

    pce_sram_256x64 u_bank_b (
        .clk    (clk),
        .enable (bank_b_enable),
        .write  (bank_b_write),
        .addr   (bank_b_addr),
        .wdata  (bank_wdata),
        .rdata  (bank_b_rdata)
    );

    // Read data registers at the macro pins
    // They load in every cycle in which their bank is enabled and in the cycle
    // after a read, so that they follow the macro outputs as they did when they
    // loaded on every cycle. A read enables both banks.
    logic        bank_read_done;
    logic [63:0] read_low;
    logic [63:0] read_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_done <= 1'b0;
        end else begin
            bank_read_done <= bank_a_enable && !bank_a_write;
        end
    end

    always_ff @(posedge clk) begin
        if (bank_a_enable || bank_read_done) begin
            read_low <= bank_a_rdata;
        end
        if (bank_b_enable || bank_read_done) begin
            read_high <= bank_b_rdata;
        end
    end

    assign line_data = {read_high, read_low};

endmodule
