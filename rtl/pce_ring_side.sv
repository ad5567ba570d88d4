// Register ring, ring side
module pce_ring_side (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        core_ready,
    input  logic        access_busy,
    input  logic        access_done,
    input  logic [31:0] access_rdata,

    output logic        request,
    output logic        request_write,
    output logic [13:0] request_addr,
    output logic [31:0] request_wdata
);

    localparam logic [3:0] NODE = 4'd1;
    localparam logic [3:0] OP_WRITE = 4'd1;
    localparam logic [3:0] OP_READ = 4'd2;
    localparam logic [3:0] OP_FETCH = 4'd3;

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] WAIT = 2'd1;
    localparam logic [1:0] RELEASE = 2'd2;

    // Take each byte and number it within its run
    logic       in_valid;
    logic [7:0] in_data;
    logic [2:0] index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_data  <= '0;
            index    <= '0;
        end else begin
            in_valid <= ring_in_valid;
            in_data  <= ring_in_data;
            if (ring_in_valid) begin
                index <= (in_valid && index != 3'd7) ? index + 3'd1 : 3'd0;
            end
        end
    end

    // Collect the header, address and data of the packet
    logic        mine;
    logic [3:0]  opcode;
    logic [47:0] packet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mine   <= 1'b0;
            opcode <= '0;
        end else if (in_valid && index == 3'd0) begin
            mine   <= in_data[7:4] == NODE;
            opcode <= in_data[3:0];
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid && index != 3'd0 && index != 3'd7) begin
            packet <= {packet[39:0], in_data};
        end
    end

    // Decide on the access when the status byte arrives, so that a run
    // shorter than a packet starts nothing
    logic [1:0] state;
    logic       held_valid;
    logic [31:0] held_data;
    logic       snapshot_valid;
    logic [31:0] snapshot;
    logic       status_byte;
    logic       access;
    logic       in_progress;
    logic       start;
    logic [7:0] status;

    assign status_byte = in_valid && index == 3'd7 && mine;
    assign access      = opcode == OP_WRITE || opcode == OP_READ;
    assign in_progress = state != IDLE || access_busy || access_done;
    assign start       = status_byte && access && !in_progress && core_ready;

    always_comb begin
        status = '0;
        if (access) begin
            status[0] = !in_progress && core_ready;
            status[1] = in_progress;
            status[2] = !core_ready;
            status[3] = opcode == OP_READ && !status[0] && snapshot_valid;
        end else if (opcode == OP_FETCH) begin
            status[3] = snapshot_valid;
        end
    end

    // Run the request and acknowledge handshake. The request is a flop of
    // its own, high exactly in WAIT, so that its synchronizer sees no logic.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            request    <= 1'b0;
            held_valid <= 1'b0;
            held_data  <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state   <= WAIT;
                        request <= 1'b1;
                        if (opcode == OP_READ) begin
                            held_valid <= 1'b0;
                        end
                    end
                end
                WAIT: begin
                    if (access_done) begin
                        state   <= RELEASE;
                        request <= 1'b0;
                        if (!request_write) begin
                            held_valid <= 1'b1;
                            held_data  <= access_rdata;
                        end
                    end
                end
                default: begin
                    if (!access_done && !access_busy) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Load the access only when it starts, and never clear it on reset, so
    // that the core side sees stable fields whatever the ring does
    always_ff @(posedge clk) begin
        if (start) begin
            request_write <= opcode == OP_WRITE;
            request_addr  <= packet[47:34];
            request_wdata <= packet[31:0];
        end
    end

    // Freeze the read data for the packet passing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_valid <= 1'b0;
            snapshot       <= '0;
        end else if (in_valid && index == 3'd2) begin
            snapshot_valid <= held_valid;
            snapshot       <= held_data;
        end else if (in_valid && index >= 3'd3 && index <= 3'd6) begin
            snapshot <= {snapshot[23:0], 8'd0};
        end
    end

    // Forward every byte, replacing the answer fields of this node
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end else begin
            ring_out_valid <= in_valid;
            if (status_byte) begin
                ring_out_data <= status;
            end else if (in_valid && mine && index >= 3'd3 && index <= 3'd6 && (opcode == OP_READ || opcode == OP_FETCH)) begin
                ring_out_data <= snapshot[31:24];
            end else begin
                ring_out_data <= in_data;
            end
        end
    end

endmodule
