// Error count equivalence
module bus_errors_equiv (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [13:0]      access_addr,
    input  logic [31:0]      access_wdata,
    input  logic [31:0]      inc_frac,
    input  logic [31:0]      inc_ns,
    input  logic [31:0]      load_frac,
    input  logic [31:0]      load_ns,
    input  logic [63:0]      time_value,
    input  logic             bus_error,
    input  logic [3:0][27:0] data_base,
    input  logic [3:0][11:0] data_pages,
    input  logic [3:0][19:0] data_read,
    input  logic [3:0][27:0] record_base,
    input  logic [3:0][15:0] record_slots,
    input  logic [3:0][15:0] record_read,
    input  logic [3:0]       cfg_ack,
    input  logic [3:0][31:0] cfg_rdata
);

    // Outputs of both copies
    logic             access_ack[2];
    logic [31:0]      access_rdata[2];
    logic [3:0]       port_enable[2];
    logic [3:0]       time_write[2];
    logic             time_load[2];
    logic [3:0][5:0]  setup_write[2];
    logic [3:0]       cfg_valid[2];
    logic             cfg_write[2];
    logic [7:0]       cfg_addr[2];

    // Instantiate the registers as at HEAD and as revised
    pce_core_registers_head reference (
        .clk, .rst_n, .access_valid, .access_write, .access_addr, .access_wdata,
        .access_ack (access_ack[0]), .access_rdata (access_rdata[0]),
        .port_enable (port_enable[0]), .time_write (time_write[0]), .time_load (time_load[0]),
        .inc_frac, .inc_ns, .load_frac, .load_ns, .time_value, .bus_error,
        .setup_write (setup_write[0]),
        .data_base, .data_pages, .data_read, .record_base, .record_slots, .record_read,
        .cfg_valid (cfg_valid[0]), .cfg_write (cfg_write[0]), .cfg_addr (cfg_addr[0]),
        .cfg_ack, .cfg_rdata
    );

    pce_core_registers revised (
        .clk, .rst_n, .access_valid, .access_write, .access_addr, .access_wdata,
        .access_ack (access_ack[1]), .access_rdata (access_rdata[1]),
        .port_enable (port_enable[1]), .time_write (time_write[1]), .time_load (time_load[1]),
        .inc_frac, .inc_ns, .load_frac, .load_ns, .time_value, .bus_error,
        .setup_write (setup_write[1]),
        .data_base, .data_pages, .data_read, .record_base, .record_slots, .record_read,
        .cfg_valid (cfg_valid[1]), .cfg_write (cfg_write[1]), .cfg_addr (cfg_addr[1]),
        .cfg_ack, .cfg_rdata
    );

    // Start both in reset
    // The read data flop has no reset, so both copies start from the same
    // power-up value of it.
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
            assume (access_rdata[0] == access_rdata[1]);
        end
    end

    // Compare every output
    always_comb begin
        assert (access_ack[0] == access_ack[1]);
        assert (access_rdata[0] == access_rdata[1]);
        assert (port_enable[0] == port_enable[1]);
        assert (time_write[0] == time_write[1]);
        assert (time_load[0] == time_load[1]);
        assert (setup_write[0] == setup_write[1]);
        assert (cfg_valid[0] == cfg_valid[1]);
        assert (cfg_write[0] == cfg_write[1]);
        assert (cfg_addr[0] == cfg_addr[1]);
    end

    // Hold the inner state equal, and the flag to a full count
    always_comb begin
        assert (reference.bus_errors == revised.bus_errors);
        assert (revised.bus_errors_full == (revised.bus_errors == 32'hFFFF_FFFF));
        assert (reference.waiting == revised.waiting);
        assert (reference.wait_port == revised.wait_port);
    end

endmodule
