// Core registers
module pce_core_registers (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             access_valid,
    input  logic             access_write,
    input  logic [13:0]      access_addr,
    input  logic [31:0]      access_wdata,
    output logic             access_ack,
    output logic [31:0]      access_rdata,

    output logic [3:0]       port_enable,
    output logic [3:0]       time_write,
    output logic             time_load,
    input  logic [31:0]      inc_frac,
    input  logic [31:0]      inc_ns,
    input  logic [31:0]      load_frac,
    input  logic [31:0]      load_ns,
    input  logic [63:0]      time_value,
    input  logic             bus_error,

    output logic [3:0][5:0]  setup_write,
    input  logic [3:0][27:0] data_base,
    input  logic [3:0][11:0] data_pages,
    input  logic [3:0][19:0] data_read,
    input  logic [3:0][27:0] record_base,
    input  logic [3:0][15:0] record_slots,
    input  logic [3:0][15:0] record_read,

    output logic [3:0]       cfg_valid,
    output logic             cfg_write,
    output logic [7:0]       cfg_addr,
    input  logic [3:0]       cfg_ack,
    input  logic [3:0][31:0] cfg_rdata
);

    localparam logic [31:0] BLOCK_ID = 32'h5043_4531;

    // Decode the access
    logic       block;
    logic       window;
    logic       setup;
    logic       forward;
    logic       notify;
    logic [3:0] block_index;
    logic [1:0] port;
    logic [5:0] setup_index;

    assign block       = access_addr[13:4] == 10'd0;
    assign window      = access_addr[13:10] == 4'd1;
    assign port        = access_addr[9:8];
    assign setup       = window && access_addr[7:6] == 2'd0;
    assign forward     = window && access_addr[7:6] != 2'd0;
    assign block_index = access_addr[3:0];
    assign setup_index = access_addr[5:0];

    // A write of a ring's base or size also goes to the port, which restarts that ring
    assign notify = setup && access_write && (setup_index == 6'd0 || setup_index == 6'd1 ||
                                              setup_index == 6'd3 || setup_index == 6'd4);

    assign cfg_write = access_write;
    assign cfg_addr  = {access_addr[7:6] - 2'd1, access_addr[5:0]};

    // Select the read data of a local register
    logic [31:0] block_rdata;
    logic [31:0] setup_rdata;
    logic [31:0] bus_errors;
    logic [31:0] local_rdata;

    always_comb begin
        case (block_index)
            4'd0:    block_rdata = BLOCK_ID;
            4'd1:    block_rdata = {28'd0, port_enable};
            4'd2:    block_rdata = inc_frac;
            4'd3:    block_rdata = inc_ns;
            4'd4:    block_rdata = load_frac;
            4'd5:    block_rdata = load_ns;
            4'd8:    block_rdata = time_value[31:0];
            4'd9:    block_rdata = time_value[63:32];
            4'd12:   block_rdata = bus_errors;
            default: block_rdata = '0;
        endcase
    end

    always_comb begin
        case (setup_index)
            6'd0:    setup_rdata = {4'd0, data_base[port]};
            6'd1:    setup_rdata = {20'd0, data_pages[port]};
            6'd2:    setup_rdata = {8'd0, data_read[port], 4'd0};
            6'd3:    setup_rdata = {4'd0, record_base[port]};
            6'd4:    setup_rdata = {16'd0, record_slots[port]};
            6'd5:    setup_rdata = {16'd0, record_read[port]};
            default: setup_rdata = '0;
        endcase
    end

    always_comb begin
        if (block) begin
            local_rdata = block_rdata;
        end else if (setup) begin
            local_rdata = setup_rdata;
        end else begin
            local_rdata = '0;
        end
    end

    // Answer local registers in one cycle and wait for a port otherwise
    logic       waiting;
    logic [1:0] wait_port;
    logic       local_write;

    assign local_write = access_valid && access_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting    <= 1'b0;
            wait_port  <= '0;
            access_ack <= 1'b0;
            cfg_valid  <= '0;
            time_write <= '0;
            time_load  <= 1'b0;
        end else begin
            access_ack <= 1'b0;
            cfg_valid  <= '0;
            time_write <= '0;
            time_load  <= 1'b0;
            if (access_valid && (forward || notify)) begin
                waiting   <= 1'b1;
                wait_port <= port;
                cfg_valid[port] <= 1'b1;
            end else if (access_valid) begin
                access_ack <= 1'b1;
            end else if (waiting && cfg_ack[wait_port]) begin
                waiting    <= 1'b0;
                access_ack <= 1'b1;
            end
            if (local_write && block) begin
                for (int index = 0; index < 4; index++) begin
                    time_write[index] <= block_index == 4'(index + 2);
                end
                time_load <= block_index == 4'd6 && access_wdata[0];
            end
        end
    end

    // Pulse the set-up writes. The pulses load only on a write and in the
    // cycle after, when they fall, so that they stand behind a clock gate.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_write <= '0;
        end else if (local_write || setup_write != '0) begin
            setup_write <= '0;
            if (local_write && setup && setup_index <= 6'd5) begin
                setup_write[port][setup_index[2:0]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (access_valid && !forward) begin
            access_rdata <= local_rdata;
        end else if (waiting && cfg_ack[wait_port]) begin
            access_rdata <= cfg_rdata[wait_port];
        end
    end

    // Block control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= '0;
        end else if (local_write && block && block_index == 4'd1) begin
            port_enable <= access_wdata[3:0];
        end
    end

    // Count error responses, holding at the top. A write clears the count,
    // and an error in the same cycle counts after the clear. The full flag
    // keeps the 32-bit compare out of the count's clock gate enable.
    logic bus_errors_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_errors      <= '0;
            bus_errors_full <= 1'b0;
        end else if (local_write && block && block_index == 4'd12) begin
            bus_errors      <= 32'(bus_error);
            bus_errors_full <= 1'b0;
        end else if (bus_error && !bus_errors_full) begin
            bus_errors      <= bus_errors + 32'd1;
            bus_errors_full <= bus_errors == 32'hFFFF_FFFE;
        end
    end

endmodule
