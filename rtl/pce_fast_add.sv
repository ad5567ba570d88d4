// Parallel prefix adder
module pce_fast_add #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int GROUPS = (WIDTH + 3) / 4;
    localparam int LEVELS = GROUPS > 1 ? $clog2(GROUPS) : 0;

    // Pad to whole groups
    logic [4*GROUPS-1:0] a_padded;
    logic [4*GROUPS-1:0] b_padded;
    logic [4*GROUPS-1:0] bit_generate;
    logic [4*GROUPS-1:0] bit_propagate;

    assign a_padded      = (4*GROUPS)'(a);
    assign b_padded      = (4*GROUPS)'(b);
    assign bit_generate  = a_padded & b_padded;
    assign bit_propagate = a_padded ^ b_padded;

    // The kept wires bound what ABC sees at once. Without them the area
    // script folds the prefix tree back into a ripple chain of about 30
    // cells, which misses the core clock at the slow corner. Only wires that
    // a merge drives are kept, as a kept copy of another kept wire comes out
    // of synthesis as a buffer; the prefix arrays only pass values along.
    (* keep *) logic [GROUPS-1:0] group_generate;
    (* keep *) logic [GROUPS-1:0] group_propagate;
    (* keep *) logic [GROUPS:1]   group_carry;
    logic [GROUPS-1:0] prefix_generate [LEVELS+1];
    logic [GROUPS-1:0] prefix_propagate [LEVELS+1];

    // Combine the bits of each group
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [3:0] g;
        logic [3:0] p;

        assign g = bit_generate[4*group +: 4];
        assign p = bit_propagate[4*group +: 4];
        assign group_generate[group] = g[3] | (p[3] & g[2]) | (p[3] & p[2] & g[1])
                                     | (p[3] & p[2] & p[1] & g[0]);
        assign group_propagate[group] = &p;
    end

    // Fold the carry in into the lowest group
    assign group_carry[1] = group_generate[0] | (group_propagate[0] & carry_in);

    for (genvar group = 0; group < GROUPS; group++) begin : g_start
        if (group == 0) begin : g_lowest
            assign prefix_generate[0][group] = group_carry[1];
        end else begin : g_other
            assign prefix_generate[0][group] = group_generate[group];
        end
    end
    assign prefix_propagate[0] = group_propagate;

    // Span the groups in Sklansky levels
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar group = 0; group < GROUPS; group++) begin : g_node
            if (((group >> level) & 1) == 1) begin : g_merge
                localparam int LOWER = ((group >> level) << level) - 1;

                logic merged_generate;
                logic merged_propagate;

                assign merged_generate = prefix_generate[level][group]
                    | (prefix_propagate[level][group] & prefix_generate[level][LOWER]);
                assign merged_propagate = prefix_propagate[level][group]
                    & prefix_propagate[level][LOWER];

                // Keep the last merge of a group as its carry out
                if (group < (2 << level)) begin : g_carry
                    assign group_carry[group+1]             = merged_generate;
                    assign prefix_generate[level+1][group]  = group_carry[group+1];
                    assign prefix_propagate[level+1][group] = merged_propagate;
                end else begin : g_span
                    (* keep *) logic span_generate;
                    (* keep *) logic span_propagate;

                    assign span_generate                    = merged_generate;
                    assign span_propagate                   = merged_propagate;
                    assign prefix_generate[level+1][group]  = span_generate;
                    assign prefix_propagate[level+1][group] = span_propagate;
                end
            end else begin : g_pass
                assign prefix_generate[level+1][group]  = prefix_generate[level][group];
                assign prefix_propagate[level+1][group] = prefix_propagate[level][group];
            end
        end
    end

    // Add within each group from its carry
    logic [4*GROUPS:0] padded_sum;

    for (genvar group = 0; group < GROUPS; group++) begin : g_sum
        logic [3:0] carry;

        if (group == 0) begin : g_lowest
            assign carry[0] = carry_in;
        end else begin : g_other
            assign carry[0] = group_carry[group];
        end
        for (genvar index = 1; index < 4; index++) begin : g_carry
            assign carry[index] = bit_generate[4*group+index-1]
                                | (bit_propagate[4*group+index-1] & carry[index-1]);
        end
        assign padded_sum[4*group +: 4] = bit_propagate[4*group +: 4] ^ carry;
    end
    assign padded_sum[4*GROUPS] = group_carry[GROUPS];

    // Take the carry out as the sum bit above the top, which has zero
    // operand bits in a padded group
    assign sum       = padded_sum[WIDTH-1:0];
    assign carry_out = padded_sum[WIDTH];

endmodule
