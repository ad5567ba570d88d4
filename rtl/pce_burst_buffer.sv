// Burst buffer
module pce_burst_buffer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         write_valid,
    input  logic [8:0]   write_slot,
    input  logic [127:0] write_data,

    input  logic         read_valid,
    input  logic [8:0]   read_slot,
    input  logic         read_last,
    output logic         hold_valid,
    output logic         hold_bank,

    output logic         read_data_valid,
    output logic         read_data_last,
    output logic [127:0] read_data
);

    logic [1:0]        bank_enable;
    logic [1:0]        bank_write;
    logic [1:0][7:0]   bank_addr;
    logic [1:0][127:0] bank_wdata;
    logic [1:0][127:0] bank_rdata;
    logic [1:0][127:0] rdata_q;

    logic [1:0] tag_valid;
    logic [1:0] tag_bank;
    logic [1:0] tag_last;
    logic       out_valid;
    logic       out_bank;
    logic       out_last;

    // Hold an arriving beat for a cycle when a read or the held beat takes its
    // bank. The held beat goes first in the next cycle, so a read waits a
    // cycle for each held beat on its bank, and beats that arrive on one bank
    // in consecutive cycles hold the read back for as many cycles.
    logic [8:0]   hold_slot;
    logic [127:0] hold_data;
    logic         write_waits;

    assign write_waits = write_valid && (hold_valid && hold_bank == write_slot[0]
                                      || read_valid && read_slot[0] == write_slot[0]);
    assign hold_bank   = hold_slot[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= write_waits;
        end
    end

    // Load the held beat only when a beat waits, so that it stands behind a
    // clock gate
    always_ff @(posedge clk) begin
        if (write_waits) begin
            hold_slot <= write_slot;
            hold_data <= write_data;
        end
    end

    // Register the macro inputs: the held beat, then a read, then an arriving beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write  <= '0;
            bank_addr   <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                if (hold_valid && hold_bank == bank[0]) begin
                    bank_enable[bank] <= 1'b1;
                    bank_write[bank]  <= 1'b1;
                    bank_addr[bank]   <= hold_slot[8:1];
                end else if (read_valid && read_slot[0] == bank[0]) begin
                    bank_enable[bank] <= 1'b1;
                    bank_write[bank]  <= 1'b0;
                    bank_addr[bank]   <= read_slot[8:1];
                end else if (write_valid && write_slot[0] == bank[0]) begin
                    bank_enable[bank] <= 1'b1;
                    bank_write[bank]  <= 1'b1;
                    bank_addr[bank]   <= write_slot[8:1];
                end else begin
                    bank_enable[bank] <= 1'b0;
                    bank_write[bank]  <= 1'b0;
                end
            end
        end
    end

    // Load the write data only for a beat bound for the bank
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (hold_valid && hold_bank == bank[0] || write_valid && write_slot[0] == bank[0]) begin
                bank_wdata[bank] <= (hold_valid && hold_bank == bank[0]) ? hold_data : write_data;
            end
        end
    end

    // Macros, even beats in bank 0 and odd beats in bank 1
    pce_sram_256x64 u_bank0_low (
        .clk    (clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_addr[0]),
        .wdata  (bank_wdata[0][63:0]),
        .rdata  (bank_rdata[0][63:0])
    );

    pce_sram_256x64 u_bank0_high (
        .clk    (clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_addr[0]),
        .wdata  (bank_wdata[0][127:64]),
        .rdata  (bank_rdata[0][127:64])
    );

    pce_sram_256x64 u_bank1_low (
        .clk    (clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_addr[1]),
        .wdata  (bank_wdata[1][63:0]),
        .rdata  (bank_rdata[1][63:0])
    );

    pce_sram_256x64 u_bank1_high (
        .clk    (clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_addr[1]),
        .wdata  (bank_wdata[1][127:64]),
        .rdata  (bank_rdata[1][127:64])
    );

    // Capture read data at the macro pins
    // A macro output changes only after an edge with its bank enabled, writes
    // included, since the wrapper reads through. Each register loads in the
    // cycle after such an edge, and also while its bank is enabled, so that it
    // follows the macro outputs as it did when it loaded on every cycle. The
    // flag has no reset, so that it also follows an access that a core reset
    // cuts short.
    logic [1:0] bank_was_enabled;

    always_ff @(posedge clk) begin
        bank_was_enabled <= bank_enable;
        for (int bank = 0; bank < 2; bank++) begin
            if (bank_enable[bank] || bank_was_enabled[bank]) begin
                rdata_q[bank] <= bank_rdata[bank];
            end
        end
    end

    // Track each read to its data register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_bank  <= '0;
            tag_last  <= '0;
            out_valid <= 1'b0;
            out_bank  <= 1'b0;
            out_last  <= 1'b0;
        end else begin
            tag_valid[0] <= read_valid;
            tag_bank[0]  <= read_slot[0];
            tag_last[0]  <= read_last;
            tag_valid[1] <= tag_valid[0];
            tag_bank[1]  <= tag_bank[0];
            tag_last[1]  <= tag_last[0];
            out_valid    <= tag_valid[1];
            out_bank     <= tag_bank[1];
            out_last     <= tag_last[1];
        end
    end

    assign read_data_valid = out_valid;
    assign read_data_last  = out_last;
    assign read_data       = out_bank ? rdata_q[1] : rdata_q[0];

endmodule
