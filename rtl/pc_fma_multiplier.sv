// ============================================================================
//  pc_fma_multiplier.sv
//  Booth radix-4 significand multiplier to two rows
// ============================================================================

module pc_fma_multiplier (
    input  logic [23:0]      multiplicand,
    input  logic [23:0]      multiplier,
    output logic [1:0][47:0] rows
);

    localparam int DIGITS = 13;

    logic [26:0]               recoded;
    logic [DIGITS-2:0]         negative;
    logic [DIGITS-2:0][24:0]   partial;
    logic [DIGITS-1:0][47:0]   level0;
    logic [8:0][47:0]          level1;
    logic [5:0][47:0]          level2;
    logic [3:0][47:0]          level3;
    logic [2:0][47:0]          level4;

    function automatic logic [1:0][47:0] compress(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
        logic [1:0][47:0] result;
        logic [47:0]      majority;
        majority  = (x & y) | (x & z) | (y & z);
        result[0] = x ^ y ^ z;
        result[1] = {majority[46:0], 1'b0};
        return result;
    endfunction

    // Booth digits
    assign recoded = {2'b00, multiplier, 1'b0};

    always_comb begin
        for (int i = 0; i < DIGITS - 1; i++) begin
            logic [2:0]  triplet;
            logic        single;
            logic        double;
            logic [24:0] magnitude;
            triplet     = recoded[2*i +: 3];
            negative[i] = triplet[2];
            single      = triplet[1] ^ triplet[0];
            double      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
            magnitude   = ({25{single}} & {1'b0, multiplicand}) | ({25{double}} & {multiplicand, 1'b0});
            partial[i]  = magnitude ^ {25{negative[i]}};
        end
    end

    // partial product rows
    // Sign extension is folded into the rows: the first row carries its sign
    // as s s ~s, the others as 1 ~s, which sums to the product modulo 2^48.
    // The top digit of an unsigned multiplier is 0 or 1 and needs no sign.
    always_comb begin
        for (int i = 0; i < DIGITS - 1; i++) begin
            logic [73:0] row;
            if (i == 0) begin
                row = 74'({~negative[i], negative[i], negative[i], partial[i]});
            end else begin
                row = 74'({1'b1, ~negative[i], partial[i]}) << (2 * i);
                row[2*i-2] = negative[i-1];
            end
            level0[i] = row[47:0];
        end
        level0[DIGITS-1]     = {{24{multiplier[23]}} & multiplicand, 24'd0};
        level0[DIGITS-1][22] = negative[DIGITS-2];
    end

    // carry-save tree
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            {level1[2*g+1], level1[2*g]} = compress(level0[3*g], level0[3*g+1], level0[3*g+2]);
        end
        level1[8] = level0[12];

        for (int g = 0; g < 3; g++) begin
            {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end

        for (int g = 0; g < 2; g++) begin
            {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
        end

        {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];

        {rows[1], rows[0]} = compress(level4[0], level4[1], level4[2]);
    end

endmodule
