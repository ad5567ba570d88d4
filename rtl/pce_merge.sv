// Host merge
module pce_merge (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic [3:0]          req_valid,
    input  logic [3:0][35:0]    req_addr,
    input  logic [3:0][3:0]     req_len,
    input  logic [3:0]          rw_valid,
    input  logic [3:0][35:0]    rw_addr,
    output logic [3:0]          req_grant,
    output logic [3:0]          rw_grant,
    output logic [3:0]          beat_token,
    input  logic [3:0]          grant_sent,
    output logic [3:0]          armed_one,
    output logic [3:0]          armed_two,
    output logic [3:0]          armed_rewrite,
    input  logic [3:0]          beat_valid,
    input  logic [3:0][127:0]   beat_data,
    output logic [3:0]          bresp_valid,
    output logic                bresp_error,
    output logic                bus_error,

    output logic                axi_awvalid,
    input  logic                axi_awready,
    output logic [39:0]         axi_awaddr,
    output logic [3:0]          axi_awlen,
    output logic                axi_wvalid,
    input  logic                axi_wready,
    output logic [127:0]        axi_wdata,
    output logic                axi_wlast,
    input  logic                axi_bvalid,
    output logic                axi_bready,
    input  logic [1:0]          axi_bresp
);

    // The grant and token outputs are registered once in the port band. A
    // token decided in cycle t is at the port in t+1, its beat leaves the
    // port in t+6 and is at the merge, after the band, in t+7. A grant
    // reserved while the port is still streaming is armed in the band, which
    // sends it in the cycle after the stream's last beat leaves the port.
    localparam int LOOP = 7;

    localparam int DEPTH = 16;

    // Stream state of each port
    logic [3:0]       busy;
    logic [3:0][8:0]  stream_slot;
    logic [3:0][4:0]  remaining;
    logic [3:0][4:0]  owed;
    logic [3:0][3:0]  stream_entry;

    // Next stream of each port, reserved while the current one streams
    logic [3:0]       armed;
    logic [3:0][8:0]  armed_slot;
    logic [3:0][3:0]  armed_len;
    logic [3:0][3:0]  armed_entry;
    logic [3:0][1:0]  settle;
    logic [3:0]       open;

    // Buffer and descriptor pointers
    logic [9:0]       reserve_slot;
    logic             roomy;
    logic [4:0]       tail;
    logic [4:0]       aw_ptr;
    logic [4:0]       aw_done;
    logic [4:0]       read_ptr;
    logic [3:0]       read_beat;
    logic [9:0]       read_slot;
    logic [DEPTH-1:0] complete;

    // Tokens on their way to the ports and back, one bit a port
    logic [LOOP-1:0][3:0] expect_beat;

    // Take the beat arriving from a port
    logic [3:0]   arrival;
    logic [3:0]   beat_in;
    logic [3:0]   wasted;
    logic [3:0]   stream_end;
    logic [3:0]   switch_armed;
    logic [3:0]   sent_armed;
    logic         write_valid;
    logic [8:0]   write_slot;
    logic [127:0] write_data;

    assign arrival = expect_beat[LOOP-1];

    for (genvar port = 0; port < 4; port++) begin : g_arrival
        assign beat_in[port]      = arrival[port] && beat_valid[port];
        assign wasted[port]       = arrival[port] && !beat_valid[port];
        assign stream_end[port]   = beat_in[port] && remaining[port] == 5'd1;
        assign switch_armed[port] = stream_end[port] && armed[port];
        assign sent_armed[port]   = switch_armed[port] && grant_sent[port];
    end

    // Select the arriving port's slot and data with its one-hot bit
    always_comb begin
        write_slot = '0;
        write_data = '0;
        for (int port = 0; port < 4; port++) begin
            write_slot = write_slot | (stream_slot[port] & {9{arrival[port]}});
            write_data = write_data | (beat_data[port] & {128{arrival[port]}});
        end
    end

    assign write_valid = |beat_in;

    // Tell the band when the next valid beat of an armed port is its last
    for (genvar port = 0; port < 4; port++) begin : g_arm
        assign armed_one[port] = armed[port] && remaining[port] == 5'd1;
        assign armed_two[port] = armed[port] && remaining[port] == 5'd2;
    end

    // Find the requests that the buffer and the descriptors can take. A
    // port that is free now is granted at once, and a streaming port gets
    // its next grant armed. A request just granted stays visible for a few
    // cycles after its grant, so a port is left alone while it settles.
    logic        route_full;
    logic        desc_full;
    logic [3:0]  free_now;
    logic [3:0]  main_ok;
    logic [3:0]  rewrite_ok;
    logic [3:0]  port_ok;
    logic [3:0]  pick_rewrite;
    logic [3:0]  last_rewrite;
    logic [1:0]  reserve_last;
    logic        reserve;
    logic [1:0]  reserve_port;
    logic        reserve_rewrite;
    logic [3:0]  reserve_len;
    logic [4:0]  reserve_beats;
    logic [9:0]  reserve_next;
    logic        reserve_now;

    assign desc_full = tail[4] != read_ptr[4] && tail[3:0] == read_ptr[3:0];

    // Alternate between the channels of a port when both wait, so that
    // rewrites keep pace with a main channel that always has work
    for (genvar port = 0; port < 4; port++) begin : g_eligible
        assign free_now[port]     = !busy[port] || stream_end[port];
        assign main_ok[port]      = req_valid[port] && open[port];
        assign rewrite_ok[port]   = rw_valid[port] && open[port];
        assign port_ok[port]      = main_ok[port] || rewrite_ok[port];
        assign pick_rewrite[port] = rewrite_ok[port] && (!main_ok[port] || !last_rewrite[port]);
    end

    // Size each port's candidate stream and the slot after it ahead of the
    // arbiter, which then only selects
    logic [3:0][4:0] stream_beats;
    logic [3:0][9:0] slot_after;

    for (genvar port = 0; port < 4; port++) begin : g_size
        assign stream_beats[port] = pick_rewrite[port] ? 5'd1 : 5'(req_len[port]) + 5'd1;
        assign slot_after[port]   = reserve_slot + 10'(stream_beats[port]);
    end

    // Pick the next port after the last reservation
    always_comb begin
        reserve      = 1'b0;
        reserve_port = '0;
        for (int step = 1; step <= 4; step++) begin
            if (!reserve && port_ok[2'(reserve_last + 2'(step))]) begin
                reserve      = 1'b1;
                reserve_port = 2'(reserve_last + 2'(step));
            end
        end
        if (desc_full || !roomy) begin
            reserve = 1'b0;
        end
    end

    assign reserve_rewrite = pick_rewrite[reserve_port];
    assign reserve_len     = reserve_rewrite ? 4'd0 : req_len[reserve_port];
    assign reserve_beats   = stream_beats[reserve_port];
    assign reserve_next    = slot_after[reserve_port];
    assign reserve_now     = reserve && free_now[reserve_port];

    // Grant a free port now, or an armed grant that the band could not send
    // because the arming came too late for the last beat
    logic [3:0] grant_now;
    logic [3:0] grant_late;

    for (genvar port = 0; port < 4; port++) begin : g_grant
        assign grant_now[port]  = reserve_now && reserve_port == 2'(port);
        assign grant_late[port] = switch_armed[port] && !grant_sent[port];
        assign req_grant[port]  = grant_now[port] && !reserve_rewrite || grant_late[port] && !armed_rewrite[port];
        assign rw_grant[port]   = grant_now[port] && reserve_rewrite || grant_late[port] && armed_rewrite[port];
    end

    // Give the token to a stream that needs only one more, then to the
    // stream that owes the fewest tokens, the oldest of those that owe as
    // few. A short stream, which holds its port for a larger share of its
    // frame, then goes ahead of a long burst of another port, and two
    // streams' tokens go out in turn, every other cycle each, while each
    // one's loop time overlaps the tokens of other ports.
    logic [3:0]      wants_token;
    logic [3:0]      last_token;
    logic [3:0]      first_choice;
    logic [3:0][3:0] older;
    logic [3:0][3:0] ahead;
    logic            token_found;
    logic [1:0]      token_port;

    // Count a slot wasted in this cycle as owed again at once. A port that
    // had a token in the last cycle gets none in this one, so that each of
    // its staging reads is followed by a cycle in which a held staging write
    // takes the banks (see pce_staging) and no data token comes back invalid
    // for want of such a cycle.
    for (genvar port = 0; port < 4; port++) begin : g_token
        logic owes_one;

        assign owes_one          = wasted[port] ? owed[port] == 5'd0 : owed[port] == 5'd1;
        assign wants_token[port] = !expect_beat[0][port]
                                   && (sent_armed[port] || busy[port] && (wasted[port] || owed[port] != 5'd0));
        assign last_token[port]  = sent_armed[port] ? armed_len[port] == 4'd0 : busy[port] && owes_one;
    end

    assign first_choice = (|(wants_token & last_token)) ? (wants_token & last_token) : wants_token;

    always_comb begin
        token_found = 1'b0;
        token_port  = '0;
        for (int port = 0; port < 4; port++) begin
            if (first_choice[port] && (first_choice & ahead[port]) == 4'd0) begin
                token_found = 1'b1;
                token_port  = 2'(port);
            end
        end
    end

    always_comb begin
        beat_token = '0;
        beat_token[token_port] = token_found;
    end

    // Read complete bursts whose address has been accepted
    logic [3:0]  read_len;
    logic        read_credit;
    logic        hold_valid;
    logic        hold_bank;
    logic        read_issue;
    logic        read_last;
    logic        aw_free;
    logic        aw_fire;
    logic        aw_waiting;
    logic        aw_load;
    logic [35:0] aw_addr;
    logic [3:0]  aw_len;
    logic [1:0]  aw_port;

    assign read_last  = read_beat == read_len;
    assign read_issue = read_ptr != aw_done && read_credit && !(hold_valid && hold_bank == read_slot[0]);
    assign aw_waiting = aw_ptr != tail && complete[aw_ptr[3:0]];
    assign aw_load    = aw_waiting && aw_free && !route_full;

    // Keep a burst of room in hand. One reservation takes at most 16 slots a
    // cycle, so a buffer with 32 free slots a cycle ago still has 16 now, and
    // the size of the request never enters the grant decision.
    logic [9:0] slots_used;

    assign slots_used = reserve_slot - read_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roomy <= 1'b1;
        end else begin
            roomy <= slots_used <= 10'd480;
        end
    end

    // Update the reservation arbiter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_last <= '0;
            last_rewrite <= '0;
        end else if (reserve) begin
            reserve_last <= reserve_port;
            last_rewrite[reserve_port] <= reserve_rewrite;
        end
    end

    // Order the streams by their start: older[p][q] is set while port q's
    // stream is older than port p's. Of two streams that start together,
    // the lower port counts as older.
    logic [3:0] start;

    assign start = grant_now | switch_armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older <= '0;
        end else begin
            for (int port = 0; port < 4; port++) begin
                for (int other = 0; other < 4; other++) begin
                    if (start[port]) begin
                        older[port][other] <= other != port && (!start[other] || other < port);
                    end else if (start[other]) begin
                        older[port][other] <= 1'b0;
                    end
                end
            end
        end
    end

    // Load the token pipe and the owed counts only while a token is wanted or
    // on its way, or a stream is reserved, so that they stand behind a clock
    // gate. In any other cycle both keep their value.
    logic token_load;

    assign token_load = wants_token != '0 || expect_beat != '0 || reserve;

    // Order the streams for the next token: ahead[p][q] is set while port
    // q's stream owes fewer tokens than port p's, or as many and is older.
    // It is taken from the owed counts of the cycle before, which keeps the
    // comparison off the token choice; owed and older change only in cycles
    // that load it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= '0;
        end else if (token_load) begin
            for (int port = 0; port < 4; port++) begin
                for (int other = 0; other < 4; other++) begin
                    ahead[port][other] <= other != port
                                          && (owed[other] < owed[port] || owed[other] == owed[port] && older[port][other]);
                end
            end
        end
    end

    // Follow the tokens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_beat <= '0;
        end else if (token_load) begin
            expect_beat <= {expect_beat[LOOP-2:0], beat_token};
        end
    end

    // Update each port's stream
    logic [3:0][4:0] owed_keep;
    logic [3:0][4:0] owed_take;

    for (genvar port = 0; port < 4; port++) begin : g_stream
        logic       reserved;
        logic       armed_next;
        logic [1:0] settle_next;

        assign reserved        = reserve && reserve_port == 2'(port);
        assign owed_keep[port] = owed[port] + 5'(wasted[port]);
        assign owed_take[port] = owed[port] + 5'(wasted[port]) - 5'd1;

        // Ignore a granted request until the port has lowered it: three
        // cycles for a grant from the merge, two for an armed grant that the
        // band sent with the last beat
        always_comb begin
            if (grant_now[port] || grant_late[port]) begin
                settle_next = 2'd3;
            end else if (sent_armed[port]) begin
                settle_next = 2'd2;
            end else if (settle[port] != 2'd0) begin
                settle_next = settle[port] - 2'd1;
            end else begin
                settle_next = 2'd0;
            end
        end

        assign armed_next = (reserved && !reserve_now) || (armed[port] && !switch_armed[port]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                busy[port]          <= 1'b0;
                stream_slot[port]   <= '0;
                remaining[port]     <= '0;
                owed[port]          <= '0;
                stream_entry[port]  <= '0;
                armed[port]         <= 1'b0;
                armed_rewrite[port] <= 1'b0;
                armed_slot[port]    <= '0;
                armed_len[port]     <= '0;
                armed_entry[port]   <= '0;
                settle[port]        <= '0;
                open[port]          <= 1'b0;
            end else begin
                if (grant_now[port]) begin
                    busy[port]         <= 1'b1;
                    stream_slot[port]  <= reserve_slot[8:0];
                    remaining[port]    <= reserve_beats;
                    stream_entry[port] <= tail[3:0];
                end else if (switch_armed[port]) begin
                    stream_slot[port]  <= armed_slot[port];
                    remaining[port]    <= 5'(armed_len[port]) + 5'd1;
                    stream_entry[port] <= armed_entry[port];
                end else if (beat_in[port]) begin
                    busy[port]         <= !stream_end[port];
                    stream_slot[port]  <= stream_slot[port] + 9'd1;
                    remaining[port]    <= remaining[port] - 5'd1;
                end

                // Count the tokens still owed, with both outcomes of the token
                // choice ready before it settles
                if (token_load) begin
                    if (grant_now[port]) begin
                        owed[port] <= reserve_beats;
                    end else if (switch_armed[port]) begin
                        owed[port] <= beat_token[port] ? 5'(armed_len[port]) : 5'(armed_len[port]) + 5'd1;
                    end else begin
                        owed[port] <= beat_token[port] ? owed_take[port] : owed_keep[port];
                    end
                end

                if (reserved && !reserve_now) begin
                    armed[port]         <= 1'b1;
                    armed_rewrite[port] <= reserve_rewrite;
                    armed_slot[port]    <= reserve_slot[8:0];
                    armed_len[port]     <= reserve_len;
                    armed_entry[port]   <= tail[3:0];
                end else if (switch_armed[port]) begin
                    armed[port] <= 1'b0;
                end

                settle[port] <= settle_next;
                open[port]   <= !armed_next && settle_next == 2'd0;
            end
        end
    end

    // Reserve buffer slots and a descriptor for each grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_slot <= '0;
            tail         <= '0;
            aw_ptr       <= '0;
            aw_done      <= '0;
            read_ptr     <= '0;
            read_beat    <= '0;
            read_slot    <= '0;
            complete     <= '0;
        end else begin
            if (reserve) begin
                reserve_slot <= reserve_next;
                tail         <= tail + 5'd1;
            end
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (reserve && tail[3:0] == 4'(entry)) begin
                    complete[entry] <= 1'b0;
                end
            end
            for (int port = 0; port < 4; port++) begin
                if (stream_end[port]) begin
                    complete[stream_entry[port]] <= 1'b1;
                end
            end
            if (aw_load) begin
                aw_ptr <= aw_ptr + 5'd1;
            end
            if (aw_fire) begin
                aw_done <= aw_done + 5'd1;
            end
            if (read_issue) begin
                read_slot <= read_slot + 10'd1;
                if (read_last) begin
                    read_beat <= '0;
                    read_ptr  <= read_ptr + 5'd1;
                end else begin
                    read_beat <= read_beat + 4'd1;
                end
            end
        end
    end

    // Write the descriptor in the cycle after the reservation, from the
    // request that the port still holds, to keep the arbiter off the 16
    // entries' inputs
    logic        desc_write;
    logic [3:0]  desc_entry;
    logic [1:0]  desc_port;
    logic [35:0] desc_addr_in;
    logic [3:0]  desc_len_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_write <= 1'b0;
        end else begin
            desc_write <= reserve;
        end
    end

    always_ff @(posedge clk) begin
        desc_entry <= tail[3:0];
        desc_port  <= reserve_port;
    end

    // Choose each port's address beside its band, then the port
    // A single channel select, taken after the port select, sent its wire
    // to all four bands and back, and missed setup by 1.028 ns at 354
    // descriptor bits. Each port keeps its own copy of the choice, which
    // equals the reserved port's choice once the port is selected.
    logic [3:0]        desc_rewrite;
    logic [3:0][35:0]  port_addr;
    logic [3:0][3:0]   port_len;

    always_ff @(posedge clk) begin
        desc_rewrite <= pick_rewrite;
    end

    for (genvar port = 0; port < 4; port++) begin : g_desc_source
        assign port_addr[port] = desc_rewrite[port] ? rw_addr[port] : req_addr[port];
        assign port_len[port]  = desc_rewrite[port] ? 4'd0 : req_len[port];
    end

    assign desc_addr_in = port_addr[desc_port];
    assign desc_len_in  = port_len[desc_port];

    // Descriptors, one clock gate per entry
    logic [DEPTH-1:0][35:0] desc_addr;
    logic [DEPTH-1:0][3:0]  desc_len;
    logic [DEPTH-1:0][1:0]  desc_owner;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_desc
        logic entry_clk;

        pce_clock_gate u_gate (
            .clk         (clk),
            .enable      (desc_write && desc_entry == 4'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [35:0] entry_addr;
        logic [3:0]  entry_len;
        logic [1:0]  entry_owner;

        always_ff @(posedge entry_clk) begin
            entry_addr  <= desc_addr_in;
            entry_len   <= desc_len_in;
            entry_owner <= desc_port;
        end

        assign desc_addr[entry]  = entry_addr;
        assign desc_len[entry]   = entry_len;
        assign desc_owner[entry] = entry_owner;
    end

    assign aw_addr  = desc_addr[aw_ptr[3:0]];
    assign aw_len   = desc_len[aw_ptr[3:0]];
    assign aw_port  = desc_owner[aw_ptr[3:0]];
    assign read_len = desc_len[read_ptr[3:0]];

    logic         read_data_valid;
    logic         read_data_last;
    logic [127:0] read_data;

    pce_burst_buffer u_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .write_valid     (write_valid),
        .write_slot      (write_slot),
        .write_data      (write_data),
        .read_valid      (read_issue),
        .read_slot       (read_slot[8:0]),
        .read_last       (read_last),
        .hold_valid      (hold_valid),
        .hold_bank       (hold_bank),
        .read_data_valid (read_data_valid),
        .read_data_last  (read_data_last),
        .read_data       (read_data)
    );

    pce_merge_axi u_axi (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .aw_load         (aw_load),
        .aw_addr         (aw_addr),
        .aw_len          (aw_len),
        .aw_free         (aw_free),
        .aw_fire         (aw_fire),
        .read_issue      (read_issue),
        .read_credit     (read_credit),
        .read_data_valid (read_data_valid),
        .read_data_last  (read_data_last),
        .read_data       (read_data),
        .route_waiting   (aw_waiting),
        .route_push      (aw_load),
        .route_port      (aw_port),
        .route_full      (route_full),
        .bresp_valid     (bresp_valid),
        .bresp_error     (bresp_error),
        .bus_error       (bus_error),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_awlen       (axi_awlen),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wlast       (axi_wlast),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp)
    );

endmodule
