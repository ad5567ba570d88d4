// Register ring node
module pce_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    output logic        access_valid,
    output logic        access_write,
    output logic [13:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_ack,
    input  logic [31:0] access_rdata
);

    logic        request;
    logic        request_write;
    logic [13:0] request_addr;
    logic [31:0] request_wdata;
    logic        request_sync;
    logic        core_busy;
    logic        core_done;
    logic        busy_sync;
    logic        done_sync;
    logic        ready_sync;

    pce_ring_side u_ring_side (
        .clk            (ring_clk),
        .rst_n          (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_ready     (ready_sync),
        .access_busy    (busy_sync),
        .access_done    (done_sync),
        .access_rdata   (access_rdata),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata)
    );

    // Cross the request into the core domain
    pce_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // Cross the answer and the core reset into the ring domain
    pce_sync u_busy_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_busy),
        .q     (busy_sync)
    );

    pce_sync u_done_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_done),
        .q     (done_sync)
    );

    pce_sync u_ready_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_rst_n),
        .q     (ready_sync)
    );

    // Serve one request at a time, holding done until the request falls. A
    // request still high after a core reset is served again from the start.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_busy    <= 1'b0;
            core_done    <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_valid <= request_sync && !core_busy;
            if (!core_busy) begin
                core_busy <= request_sync;
            end else if (!core_done) begin
                core_done <= access_ack;
            end else if (!request_sync) begin
                core_busy <= 1'b0;
                core_done <= 1'b0;
            end
        end
    end

    // Take the access fields with the synchronized request. They are held on
    // the ring side until the request falls, and here until the next request.
    always_ff @(posedge core_clk) begin
        if (request_sync && !core_busy) begin
            access_write <= request_write;
            access_addr  <= request_addr;
            access_wdata <= request_wdata;
        end
    end

endmodule
