// ============================================================================
//  pc_fma_adder.sv
//  Compound prefix adder giving sum and sum plus one
// ============================================================================

module pc_fma_adder #(
    parameter int WIDTH  = 76,
    parameter int LEVELS = 7
) (
    input  logic [WIDTH-1:0] left,
    input  logic [WIDTH-1:0] right,
    output logic [WIDTH-1:0] sum,
    output logic [WIDTH-1:0] sum_plus_one
);

    logic [LEVELS:0][WIDTH-1:0] group_generate;
    logic [LEVELS:0][WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0]           carry;
    logic [WIDTH-1:0]           carry_plus_one;

    // Kogge-Stone prefix
    assign group_generate[0]  = left & right;
    assign group_propagate[0] = left ^ right;

    for (genvar k = 0; k < LEVELS; k++) begin : g_level
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if (i >= (1 << k)) begin : g_merge
                assign group_generate[k+1][i]  = group_generate[k][i] | (group_propagate[k][i] & group_generate[k][i-(1<<k)]);
                assign group_propagate[k+1][i] = group_propagate[k][i] & group_propagate[k][i-(1<<k)];
            end else begin : g_pass
                assign group_generate[k+1][i]  = group_generate[k][i];
                assign group_propagate[k+1][i] = group_propagate[k][i];
            end
        end
    end

    // both carry-ins
    assign carry          = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
    assign carry_plus_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};
    assign sum            = group_propagate[0] ^ carry;
    assign sum_plus_one   = group_propagate[0] ^ carry_plus_one;

endmodule
