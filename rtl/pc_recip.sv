// ============================================================================
//  pc_recip.sv
//  FP32 reciprocal by table and quadratic interpolation
// ============================================================================

module pc_recip #(
    parameter int TAG_BITS = 16
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,
    input  logic                in_valid,
    input  logic [31:0]         in_a,
    input  logic [TAG_BITS-1:0] in_tag,
    output logic                out_valid,
    output logic [31:0]         out_value,
    output logic [TAG_BITS-1:0] out_tag
);

    localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

    // Each product leaves E2 as two rows whose sum exceeds the product by a
    // fixed bias from the Booth sign bits (sum of 2^22 4^i, i < 8, for the
    // slope and of 2^17 4^i, i < 6, for the curvature). The rows are wide
    // enough for product and bias, so no carry is lost, and the sum in E3
    // takes both biases back, shifted as the products are.
    localparam int          SLOPE_WIDTH = 38;
    localparam int          CURVE_WIDTH = 29;
    localparam logic [30:0] SUM_OFFSET  = 31'(21845 * 128 - 1365 * 8);

    // ========================================================================
    //  Stage valids and clock gates
    // ========================================================================

    logic valid_e1;
    logic valid_e2;
    logic valid_e3;
    logic clock_e1;
    logic clock_e2;
    logic clock_e3;
    logic clock_e4;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_e1  <= 1'b0;
            valid_e2  <= 1'b0;
            valid_e3  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_e1  <= in_valid;
            valid_e2  <= valid_e1;
            valid_e3  <= valid_e2;
            out_valid <= valid_e3;
        end
    end

    pc_clock_gate u_gate_e1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(clock_e1));
    pc_clock_gate u_gate_e2 (.clk(clk), .enable(valid_e1), .test_enable(scan_en), .gated_clk(clock_e2));
    pc_clock_gate u_gate_e3 (.clk(clk), .enable(valid_e2), .test_enable(scan_en), .gated_clk(clock_e3));
    pc_clock_gate u_gate_e4 (.clk(clk), .enable(valid_e3), .test_enable(scan_en), .gated_clk(clock_e4));

    // ========================================================================
    //  E1: operand class, table lookup, square
    // ========================================================================

    logic [7:0]  exponent;
    logic [15:0] offset;
    logic [28:0] c0;
    logic [20:0] c1;
    logic [12:0] c2;
    logic [31:0] square;

    assign exponent = in_a[30:23];
    assign offset   = in_a[15:0];
    assign square   = offset * offset;

    pc_recip_table u_table (
        .index (in_a[22:16]),
        .c0    (c0),
        .c1    (c1),
        .c2    (c2)
    );

    // E1 registers
    logic [28:0]         e1_c0;
    logic [20:0]         e1_c1;
    logic [12:0]         e1_c2;
    logic [15:0]         e1_offset;
    logic [15:0]         e1_square;
    logic                e1_sign;
    logic [7:0]          e1_exponent;
    logic                e1_nan;
    logic                e1_zero;
    logic                e1_inf;
    logic                e1_power_of_two;
    logic [TAG_BITS-1:0] e1_tag;

    always_ff @(posedge clock_e1) begin
        e1_c0           <= c0;
        e1_c1           <= c1;
        e1_c2           <= c2;
        e1_offset       <= offset;
        e1_square       <= square[31:16];
        e1_sign         <= in_a[31];
        e1_exponent     <= exponent;
        e1_nan          <= (exponent == 8'hff) && (in_a[22:0] != 23'd0);
        e1_zero         <= exponent == 8'd0;
        e1_inf          <= (exponent == 8'hff) && (in_a[22:0] == 23'd0);
        e1_power_of_two <= in_a[22:0] == 23'd0;
        e1_tag          <= in_tag;
    end

    // ========================================================================
    //  E2: slope and curvature products to carry-save rows
    // ========================================================================

    function automatic logic [1:0][SLOPE_WIDTH-1:0] compress_slope(
        input logic [SLOPE_WIDTH-1:0] x,
        input logic [SLOPE_WIDTH-1:0] y,
        input logic [SLOPE_WIDTH-1:0] z
    );
        logic [1:0][SLOPE_WIDTH-1:0] result;
        logic [SLOPE_WIDTH-1:0]      majority;
        majority  = (x & y) | (x & z) | (y & z);
        result[0] = x ^ y ^ z;
        result[1] = {majority[SLOPE_WIDTH-2:0], 1'b0};
        return result;
    endfunction

    function automatic logic [1:0][CURVE_WIDTH-1:0] compress_curve(
        input logic [CURVE_WIDTH-1:0] x,
        input logic [CURVE_WIDTH-1:0] y,
        input logic [CURVE_WIDTH-1:0] z
    );
        logic [1:0][CURVE_WIDTH-1:0] result;
        logic [CURVE_WIDTH-1:0]      majority;
        majority  = (x & y) | (x & z) | (y & z);
        result[0] = x ^ y ^ z;
        result[1] = {majority[CURVE_WIDTH-2:0], 1'b0};
        return result;
    endfunction

    // slope c1 t, Booth digits of t
    logic [18:0]                  slope_recoded;
    logic [8:0][SLOPE_WIDTH-1:0]  slope_level0;
    logic [5:0][SLOPE_WIDTH-1:0]  slope_level1;
    logic [3:0][SLOPE_WIDTH-1:0]  slope_level2;
    logic [2:0][SLOPE_WIDTH-1:0]  slope_level3;
    logic [1:0][SLOPE_WIDTH-1:0]  slope_rows;

    assign slope_recoded = {2'b00, e1_offset, 1'b0};

    // The top digit of an unsigned multiplier is never negative, so its row
    // carries no sign bit and takes the last negation bit.
    always_comb begin
        logic [7:0] negative;
        for (int i = 0; i < 8; i++) begin
            logic [2:0]  triplet;
            logic        single;
            logic        double;
            logic [21:0] magnitude;
            triplet     = slope_recoded[2*i +: 3];
            negative[i] = triplet[2];
            single      = triplet[1] ^ triplet[0];
            double      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
            magnitude   = ({22{single}} & {1'b0, e1_c1}) | ({22{double}} & {e1_c1, 1'b0});
            slope_level0[i] = SLOPE_WIDTH'({~negative[i], magnitude ^ {22{negative[i]}}}) << (2 * i);
            if (i > 0) begin
                slope_level0[i][2*i-2] = negative[i-1];
            end
        end
        slope_level0[8]     = SLOPE_WIDTH'({21{e1_offset[15]}} & e1_c1) << 16;
        slope_level0[8][14] = negative[7];
    end

    always_comb begin
        for (int g = 0; g < 3; g++) begin
            {slope_level1[2*g+1], slope_level1[2*g]} = compress_slope(slope_level0[3*g], slope_level0[3*g+1], slope_level0[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin
            {slope_level2[2*g+1], slope_level2[2*g]} = compress_slope(slope_level1[3*g], slope_level1[3*g+1], slope_level1[3*g+2]);
        end
        {slope_level3[1], slope_level3[0]} = compress_slope(slope_level2[0], slope_level2[1], slope_level2[2]);
        slope_level3[2] = slope_level2[3];
        {slope_rows[1], slope_rows[0]} = compress_slope(slope_level3[0], slope_level3[1], slope_level3[2]);
    end

    // curvature c2 u, Booth digits of c2
    logic [15:0]                  curve_recoded;
    logic [6:0][CURVE_WIDTH-1:0]  curve_level0;
    logic [4:0][CURVE_WIDTH-1:0]  curve_level1;
    logic [3:0][CURVE_WIDTH-1:0]  curve_level2;
    logic [2:0][CURVE_WIDTH-1:0]  curve_level3;
    logic [1:0][CURVE_WIDTH-1:0]  curve_rows;

    assign curve_recoded = {2'b00, e1_c2, 1'b0};

    always_comb begin
        logic [5:0]  negative;
        logic [2:0]  top;
        logic [16:0] top_magnitude;
        for (int i = 0; i < 6; i++) begin
            logic [2:0]  triplet;
            logic        single;
            logic        double;
            logic [16:0] magnitude;
            triplet     = curve_recoded[2*i +: 3];
            negative[i] = triplet[2];
            single      = triplet[1] ^ triplet[0];
            double      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
            magnitude   = ({17{single}} & {1'b0, e1_square}) | ({17{double}} & {e1_square, 1'b0});
            curve_level0[i] = CURVE_WIDTH'({~negative[i], magnitude ^ {17{negative[i]}}}) << (2 * i);
            if (i > 0) begin
                curve_level0[i][2*i-2] = negative[i-1];
            end
        end
        top           = curve_recoded[14:12];
        top_magnitude = ({17{top[1] ^ top[0]}} & {1'b0, e1_square}) | ({17{top[1] & top[0]}} & {e1_square, 1'b0});
        curve_level0[6]     = CURVE_WIDTH'(top_magnitude) << 12;
        curve_level0[6][10] = negative[5];
    end

    always_comb begin
        for (int g = 0; g < 2; g++) begin
            {curve_level1[2*g+1], curve_level1[2*g]} = compress_curve(curve_level0[3*g], curve_level0[3*g+1], curve_level0[3*g+2]);
        end
        curve_level1[4] = curve_level0[6];
        {curve_level2[1], curve_level2[0]} = compress_curve(curve_level1[0], curve_level1[1], curve_level1[2]);
        curve_level2[2] = curve_level1[3];
        curve_level2[3] = curve_level1[4];
        {curve_level3[1], curve_level3[0]} = compress_curve(curve_level2[0], curve_level2[1], curve_level2[2]);
        curve_level3[2] = curve_level2[3];
        {curve_rows[1], curve_rows[0]} = compress_curve(curve_level3[0], curve_level3[1], curve_level3[2]);
    end

    // E2 registers
    logic [28:0]                 e2_c0;
    logic [SLOPE_WIDTH-5:0]      e2_slope_sum;
    logic [SLOPE_WIDTH-6:0]      e2_slope_carry;
    logic [CURVE_WIDTH-5:0]      e2_curve_sum;
    logic [CURVE_WIDTH-6:0]      e2_curve_carry;
    logic                        e2_sign;
    logic [7:0]                  e2_exponent;
    logic                        e2_nan;
    logic                        e2_zero;
    logic                        e2_inf;
    logic                        e2_power_of_two;
    logic [TAG_BITS-1:0]         e2_tag;

    always_ff @(posedge clock_e2) begin
        e2_c0           <= e1_c0;
        e2_slope_sum    <= slope_rows[0][SLOPE_WIDTH-1:4];
        e2_slope_carry  <= {slope_rows[1][SLOPE_WIDTH-1:6], slope_rows[1][4]};
        e2_curve_sum    <= curve_rows[0][CURVE_WIDTH-1:4];
        e2_curve_carry  <= {curve_rows[1][CURVE_WIDTH-1:6], curve_rows[1][4]};
        e2_sign         <= e1_sign;
        e2_exponent     <= e1_exponent;
        e2_nan          <= e1_nan;
        e2_zero         <= e1_zero;
        e2_inf          <= e1_inf;
        e2_power_of_two <= e1_power_of_two;
        e2_tag          <= e1_tag;
    end

    // ========================================================================
    //  E3: interpolation sum
    // ========================================================================

    // Bits 0 to 3 and 5 of each carry row are always zero, so bits 0 to 3 of
    // the sum rows never carry and are not kept.
    logic [SLOPE_WIDTH-1:0] slope_sum;
    logic [SLOPE_WIDTH-1:0] slope_carry;
    logic [CURVE_WIDTH-1:0] curve_sum;
    logic [CURVE_WIDTH-1:0] curve_carry;
    logic [11:0]            slope_low;
    logic [10:0]            curve_low;
    logic [30:0]            sum;

    assign slope_sum   = {e2_slope_sum, 4'd0};
    assign slope_carry = {e2_slope_carry[SLOPE_WIDTH-6:1], 1'b0, e2_slope_carry[0], 4'd0};
    assign curve_sum   = {e2_curve_sum, 4'd0};
    assign curve_carry = {e2_curve_carry[CURVE_WIDTH-6:1], 1'b0, e2_curve_carry[0], 4'd0};

    // carries out of the bits that the shifts drop
    assign slope_low = {1'b0, slope_sum[14:4]} + {1'b0, slope_carry[14:4]};
    assign curve_low = {1'b0, curve_sum[13:4]} + {1'b0, curve_carry[13:4]};

    assign sum = 31'(e2_c0)
               - 31'(slope_sum[SLOPE_WIDTH-1:15]) - 31'(slope_carry[SLOPE_WIDTH-1:15]) - 31'(slope_low[11])
               + 31'(curve_sum[CURVE_WIDTH-1:14]) + 31'(curve_carry[CURVE_WIDTH-1:14]) + 31'(curve_low[10])
               + SUM_OFFSET;

    // E3 registers
    logic [30:0]         e3_sum;
    logic                e3_sign;
    logic [7:0]          e3_exponent;
    logic                e3_nan;
    logic                e3_zero;
    logic                e3_inf;
    logic                e3_power_of_two;
    logic [TAG_BITS-1:0] e3_tag;

    always_ff @(posedge clock_e3) begin
        e3_sum          <= sum;
        e3_sign         <= e2_sign;
        e3_exponent     <= e2_exponent;
        e3_nan          <= e2_nan;
        e3_zero         <= e2_zero;
        e3_inf          <= e2_inf;
        e3_power_of_two <= e2_power_of_two;
        e3_tag          <= e2_tag;
    end

    // ========================================================================
    //  E4: clamp, rounding and packing
    // ========================================================================

    // The clamp bounds 2^27 and 2^28 - 1 round to 2^23 without a carry and
    // to 2^24 with one, so both only select the carry and a zero fraction.
    logic              clamp_low;
    logic              clamp_high;
    logic              round_up;
    logic [24:0]       rounded;
    logic              carry;
    logic              fraction_zero;
    logic signed [9:0] biased;
    logic [22:0]       fraction;
    logic [31:0]       result;

    assign clamp_low     = e3_sum[30] || e3_sum[29:27] == 3'd0;
    assign clamp_high    = !clamp_low && e3_sum[29:28] != 2'd0;
    assign round_up      = e3_sum[3] & ((|e3_sum[2:0]) | e3_sum[4]);
    assign rounded       = {1'b0, e3_sum[27:4]} + 25'(round_up);
    assign carry         = e3_power_of_two | clamp_high | (!clamp_low & rounded[24]);
    assign fraction_zero = e3_power_of_two | clamp_low | clamp_high | rounded[24];
    assign biased        = 10'sd253 - 10'({2'b00, e3_exponent}) + 10'(carry);
    assign fraction      = fraction_zero ? 23'd0 : rounded[22:0];

    always_comb begin
        if (e3_nan) begin
            result = QUIET_NAN;
        end else if (e3_zero) begin
            result = {e3_sign, 8'hff, 23'd0};
        end else if (e3_inf) begin
            result = {e3_sign, 31'd0};
        end else if (biased <= 10'sd0) begin
            result = {e3_sign, 31'd0};
        end else begin
            result = {e3_sign, biased[7:0], fraction};
        end
    end

    always_ff @(posedge clock_e4) begin
        out_value <= result;
        out_tag   <= e3_tag;
    end

endmodule
