// CRC-32 over one MAC word
module pce_crc32 (
    input  logic [31:0] crc,
    input  logic [31:0] data,
    input  logic [1:0]  bytes,
    output logic [31:0] next
);

    localparam logic [31:0] POLY = 32'hEDB88320;

    // Return the XOR terms of one result bit over {data, crc}, after a given number of bytes
    function automatic logic [63:0] terms(input int count, input logic [4:0] bit_index);
        logic [63:0] state [32];
        logic [63:0] low;
        for (int i = 0; i < 32; i++) begin
            state[i] = 64'd1 << i;
        end
        for (int k = 0; k < count; k++) begin
            for (int i = 0; i < 8; i++) begin
                state[i] = state[i] ^ (64'd1 << (32 + 8 * k + i));
            end
            for (int b = 0; b < 8; b++) begin
                low = state[0];
                for (int i = 0; i < 31; i++) begin
                    state[i] = state[i + 1] ^ (POLY[i] ? low : 64'd0);
                end
                state[31] = POLY[31] ? low : 64'd0;
            end
        end
        return state[bit_index];
    endfunction

    logic [63:0] operand;
    logic [31:0] after [4];

    assign operand = {data, crc};

    // Build each result bit as one balanced XOR tree
    for (genvar k = 0; k < 4; k++) begin : g_count
        for (genvar i = 0; i < 32; i++) begin : g_bit
            localparam logic [63:0] MASK = terms(k + 1, 5'(i));
            assign after[k][i] = ^(operand & MASK);
        end
    end

    assign next = after[bytes];

endmodule
