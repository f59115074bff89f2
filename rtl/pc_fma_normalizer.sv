// ============================================================================
//  pc_fma_normalizer.sv
//  Leading-zero count and left shift
// ============================================================================

module pc_fma_normalizer (
    input  logic [74:0] magnitude,
    output logic [74:0] normalized,
    output logic [6:0]  leading_zeros
);

    // A one below the magnitude stops the count at 75 for a zero input.
    logic [127:0]      padded;
    logic [63:0]       zero_1;
    logic [31:0]       zero_2;
    logic [15:0]       zero_3;
    logic [7:0]        zero_4;
    logic [3:0]        zero_5;
    logic              zero_6;
    logic [63:0][0:0]  count_1;
    logic [31:0][1:0]  count_2;
    logic [15:0][2:0]  count_3;
    logic [7:0][3:0]   count_4;
    logic [3:0][4:0]   count_5;
    logic [1:0][5:0]   count_6;

    assign padded = {magnitude, 1'b1, 52'b0};

    // count tree
    always_comb begin
        for (int j = 0; j < 64; j++) begin
            zero_1[j]  = ~padded[2*j+1] & ~padded[2*j];
            count_1[j] = ~padded[2*j+1];
        end
        for (int j = 0; j < 32; j++) begin
            zero_2[j]  = zero_1[2*j+1] & zero_1[2*j];
            count_2[j] = zero_1[2*j+1] ? {1'b1, count_1[2*j]} : {1'b0, count_1[2*j+1]};
        end
        for (int j = 0; j < 16; j++) begin
            zero_3[j]  = zero_2[2*j+1] & zero_2[2*j];
            count_3[j] = zero_2[2*j+1] ? {1'b1, count_2[2*j]} : {1'b0, count_2[2*j+1]};
        end
        for (int j = 0; j < 8; j++) begin
            zero_4[j]  = zero_3[2*j+1] & zero_3[2*j];
            count_4[j] = zero_3[2*j+1] ? {1'b1, count_3[2*j]} : {1'b0, count_3[2*j+1]};
        end
        for (int j = 0; j < 4; j++) begin
            zero_5[j]  = zero_4[2*j+1] & zero_4[2*j];
            count_5[j] = zero_4[2*j+1] ? {1'b1, count_4[2*j]} : {1'b0, count_4[2*j+1]};
        end
        for (int j = 0; j < 2; j++) begin
            count_6[j] = zero_5[2*j+1] ? {1'b1, count_5[2*j]} : {1'b0, count_5[2*j+1]};
        end
        zero_6        = zero_5[3] & zero_5[2];
        leading_zeros = zero_6 ? {1'b1, count_6[0]} : {1'b0, count_6[1]};
    end

    // left shift
    assign normalized = magnitude << leading_zeros;

endmodule
