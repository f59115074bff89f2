// ============================================================================
//  pc_fma_multiplier.sv
//  Booth radix-4 significand multiplier to three rows
// ============================================================================

module pc_fma_multiplier (
    input  logic [23:0]      multiplicand,
    input  logic [23:0]      multiplier,
    output logic [2:0][47:0] rows
);

    localparam int DIGITS = 13;

    // Sign extension of every partial product is replaced by an inverted sign
    // bit and this constant, minus the sum of 2^(25+2i), modulo 2^48.
    localparam logic [47:0] SIGN_CORRECTION = 48'h5555_5600_0000;

    logic [26:0]               recoded;
    logic [DIGITS-1:0]         negative;
    logic [DIGITS-1:0]         single;
    logic [DIGITS-1:0]         double;
    logic [DIGITS-1:0][24:0]   partial;
    logic [DIGITS:0][47:0]     level0;
    logic [9:0][47:0]          level1;
    logic [6:0][47:0]          level2;
    logic [4:0][47:0]          level3;
    logic [3:0][47:0]          level4;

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
        for (int i = 0; i < DIGITS; i++) begin
            logic [2:0]  triplet;
            logic [24:0] magnitude;
            triplet     = recoded[2*i +: 3];
            negative[i] = triplet[2];
            single[i]   = triplet[1] ^ triplet[0];
            double[i]   = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
            magnitude   = ({25{single[i]}} & {1'b0, multiplicand}) | ({25{double[i]}} & {multiplicand, 1'b0});
            partial[i]  = magnitude ^ {25{negative[i]}};
        end
    end

    // partial product rows
    always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
            logic [73:0] row;
            row = 74'({~negative[i], partial[i]}) << (2 * i);
            if (i > 0) begin
                row[2*i-2] = negative[i-1];
            end
            level0[i] = row[47:0];
        end
        level0[DIGITS] = SIGN_CORRECTION;
    end

    // carry-save tree
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            {level1[2*g+1], level1[2*g]} = compress(level0[3*g], level0[3*g+1], level0[3*g+2]);
        end
        level1[8] = level0[12];
        level1[9] = level0[13];

        for (int g = 0; g < 3; g++) begin
            {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end
        level2[6] = level1[9];

        for (int g = 0; g < 2; g++) begin
            {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
        end
        level3[4] = level2[6];

        {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        level4[3] = level3[4];

        {rows[1], rows[0]} = compress(level4[0], level4[1], level4[2]);
        rows[2] = level4[3];
    end

endmodule
