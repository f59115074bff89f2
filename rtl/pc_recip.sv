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
    localparam logic [27:0] Y_LOW     = 28'h800_0000;
    localparam logic [27:0] Y_HIGH    = 28'hfff_ffff;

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
    //  E2: slope and curvature terms
    // ========================================================================

    logic [36:0] slope_product;
    logic [28:0] curve_product;

    assign slope_product = e1_c1 * e1_offset;
    assign curve_product = e1_c2 * e1_square;

    // E2 registers
    logic [28:0]         e2_c0;
    logic [21:0]         e2_slope;
    logic [14:0]         e2_curve;
    logic                e2_sign;
    logic [7:0]          e2_exponent;
    logic                e2_nan;
    logic                e2_zero;
    logic                e2_inf;
    logic                e2_power_of_two;
    logic [TAG_BITS-1:0] e2_tag;

    always_ff @(posedge clock_e2) begin
        e2_c0           <= e1_c0;
        e2_slope        <= slope_product[36:15];
        e2_curve        <= curve_product[28:14];
        e2_sign         <= e1_sign;
        e2_exponent     <= e1_exponent;
        e2_nan          <= e1_nan;
        e2_zero         <= e1_zero;
        e2_inf          <= e1_inf;
        e2_power_of_two <= e1_power_of_two;
        e2_tag          <= e1_tag;
    end

    // ========================================================================
    //  E3: sum and clamp
    // ========================================================================

    logic [30:0]        sum;
    logic [27:0]        clamped;

    assign sum = 31'(e2_c0) - 31'(e2_slope) + 31'(e2_curve);

    always_comb begin
        if (sum[30] || sum[29:27] == 3'd0) begin
            clamped = Y_LOW;
        end else if (sum[29:28] != 2'd0) begin
            clamped = Y_HIGH;
        end else begin
            clamped = sum[27:0];
        end
    end

    // E3 registers
    logic [27:0]         e3_y;
    logic                e3_sign;
    logic [7:0]          e3_exponent;
    logic                e3_nan;
    logic                e3_zero;
    logic                e3_inf;
    logic                e3_power_of_two;
    logic [TAG_BITS-1:0] e3_tag;

    always_ff @(posedge clock_e3) begin
        e3_y            <= clamped;
        e3_sign         <= e2_sign;
        e3_exponent     <= e2_exponent;
        e3_nan          <= e2_nan;
        e3_zero         <= e2_zero;
        e3_inf          <= e2_inf;
        e3_power_of_two <= e2_power_of_two;
        e3_tag          <= e2_tag;
    end

    // ========================================================================
    //  E4: rounding and packing
    // ========================================================================

    logic              round_up;
    logic [24:0]       rounded;
    logic              carry;
    logic signed [9:0] biased;
    logic [22:0]       fraction;
    logic [31:0]       result;

    assign round_up = e3_y[3] & ((|e3_y[2:0]) | e3_y[4]);
    assign rounded  = {1'b0, e3_y[27:4]} + 25'(round_up);
    assign carry    = rounded[24] | e3_power_of_two;
    assign biased   = 10'sd253 - 10'({2'b00, e3_exponent}) + 10'(carry);
    assign fraction = (rounded[24] | e3_power_of_two) ? 23'd0 : rounded[22:0];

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
