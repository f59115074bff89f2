// ============================================================================
//  pc_fma_lane.sv
//  FP32 fused multiply-add lane
// ============================================================================

module pc_fma_lane #(
    parameter int TAG_BITS = 16
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,
    input  logic                in_valid,
    input  logic [31:0]         in_a,
    input  logic [31:0]         in_b,
    input  logic [31:0]         in_c,
    input  logic                in_negate_product,
    input  logic                in_negate_addend,
    input  logic [TAG_BITS-1:0] in_tag,
    output logic                out_valid,
    output logic [31:0]         out_value,
    output logic [TAG_BITS-1:0] out_tag
);

    localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

    // ========================================================================
    //  Stage valids and clock gates
    // ========================================================================

    logic valid_e1;
    logic valid_e2;
    logic valid_e3;
    logic valid_e4;
    logic clock_e1;
    logic clock_e2;
    logic clock_e3;
    logic clock_e4;
    logic clock_e5;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_e1  <= 1'b0;
            valid_e2  <= 1'b0;
            valid_e3  <= 1'b0;
            valid_e4  <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_e1  <= in_valid;
            valid_e2  <= valid_e1;
            valid_e3  <= valid_e2;
            valid_e4  <= valid_e3;
            out_valid <= valid_e4;
        end
    end

    pc_clock_gate u_gate_e1 (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(clock_e1));
    pc_clock_gate u_gate_e2 (.clk(clk), .enable(valid_e1), .test_enable(scan_en), .gated_clk(clock_e2));
    pc_clock_gate u_gate_e3 (.clk(clk), .enable(valid_e2), .test_enable(scan_en), .gated_clk(clock_e3));
    pc_clock_gate u_gate_e4 (.clk(clk), .enable(valid_e3), .test_enable(scan_en), .gated_clk(clock_e4));
    pc_clock_gate u_gate_e5 (.clk(clk), .enable(valid_e4), .test_enable(scan_en), .gated_clk(clock_e5));

    // ========================================================================
    //  E1: operand decode, partial products, addend shift amount
    // ========================================================================

    logic [7:0]         exponent_a;
    logic [7:0]         exponent_b;
    logic [7:0]         exponent_c;
    logic               zero_a;
    logic               zero_b;
    logic               zero_c;
    logic               inf_a;
    logic               inf_b;
    logic               inf_c;
    logic               nan_a;
    logic               nan_b;
    logic               nan_c;
    logic [23:0]        significand_a;
    logic [23:0]        significand_b;
    logic [23:0]        significand_c;
    logic               product_sign;
    logic               addend_sign;
    logic               product_zero;
    logic               product_inf;
    logic               invalid;
    logic               infinite;
    logic               infinite_sign;
    logic signed [10:0] shift_raw;
    logic signed [10:0] product_top;
    logic signed [10:0] addend_top;
    logic               addend_leads;
    logic [6:0]         shift;
    logic [1:0][47:0]   product_rows;

    // operand fields
    assign exponent_a = in_a[30:23];
    assign exponent_b = in_b[30:23];
    assign exponent_c = in_c[30:23];
    assign zero_a     = exponent_a == 8'd0;
    assign zero_b     = exponent_b == 8'd0;
    assign zero_c     = exponent_c == 8'd0;
    assign inf_a      = (exponent_a == 8'hff) && (in_a[22:0] == 23'd0);
    assign inf_b      = (exponent_b == 8'hff) && (in_b[22:0] == 23'd0);
    assign inf_c      = (exponent_c == 8'hff) && (in_c[22:0] == 23'd0);
    assign nan_a      = (exponent_a == 8'hff) && (in_a[22:0] != 23'd0);
    assign nan_b      = (exponent_b == 8'hff) && (in_b[22:0] != 23'd0);
    assign nan_c      = (exponent_c == 8'hff) && (in_c[22:0] != 23'd0);

    // denormals read as zero
    assign significand_a = zero_a ? 24'd0 : {1'b1, in_a[22:0]};
    assign significand_b = zero_b ? 24'd0 : {1'b1, in_b[22:0]};
    assign significand_c = zero_c ? 24'd0 : {1'b1, in_c[22:0]};

    // special operands
    assign product_sign  = in_a[31] ^ in_b[31] ^ in_negate_product;
    assign addend_sign   = in_c[31] ^ in_negate_addend;
    assign product_zero  = zero_a | zero_b;
    assign product_inf   = inf_a | inf_b;
    assign invalid       = nan_a | nan_b | nan_c | (product_inf & product_zero)
                         | (product_inf & inf_c & (product_sign != addend_sign));
    assign infinite      = product_inf | inf_c;
    assign infinite_sign = product_inf ? product_sign : addend_sign;

    // The addend sits two bits above the product at shift 0. The top exponent
    // is the biased exponent of bit 74 of the sum.
    assign shift_raw    = 11'(exponent_a) + 11'(exponent_b) - 11'(exponent_c) - 11'sd100;
    assign product_top  = 11'(exponent_a) + 11'(exponent_b) - 11'sd99;
    assign addend_top   = 11'(exponent_c) + 11'sd1;
    assign addend_leads = product_zero | (~zero_c & (shift_raw <= 11'sd0));

    always_comb begin
        if (addend_leads || shift_raw <= 11'sd0) begin
            shift = 7'd0;
        end else if (shift_raw > 11'sd97) begin
            shift = 7'd97;
        end else begin
            shift = shift_raw[6:0];
        end
    end

    pc_fma_multiplier u_multiplier (
        .multiplicand (significand_a),
        .multiplier   (significand_b),
        .rows         (product_rows)
    );

    // E1 registers
    // Bits 0 to 4 and 6 of the carry row are always zero and are not kept.
    logic [47:0]        e1_product_sum;
    logic [41:0]        e1_product_carry;
    logic [23:0]        e1_addend;
    logic [6:0]         e1_shift;
    logic signed [10:0] e1_top;
    logic               e1_product_sign;
    logic               e1_addend_sign;
    logic               e1_invalid;
    logic               e1_infinite;
    logic               e1_infinite_sign;
    logic [TAG_BITS-1:0] e1_tag;

    always_ff @(posedge clock_e1) begin
        e1_product_sum   <= product_rows[0];
        e1_product_carry <= {product_rows[1][47:7], product_rows[1][5]};
        e1_addend        <= significand_c;
        e1_shift         <= shift;
        e1_top           <= addend_leads ? addend_top : product_top;
        e1_product_sign  <= product_sign;
        e1_addend_sign   <= addend_sign;
        e1_invalid       <= invalid;
        e1_infinite      <= infinite;
        e1_infinite_sign <= infinite_sign;
        e1_tag           <= in_tag;
    end

    // ========================================================================
    //  E2: product carry-propagate add, addend alignment
    // ========================================================================

    logic [47:0] product_carry;
    logic [47:0] product_low;
    logic [75:0] aligned;
    logic [23:0] shifted_out;
    logic        sticky;
    logic        subtract;

    // The top product bit is left as its two halves, because only its parity
    // counts modulo 2^48 and E3 takes it late at no cost.
    assign product_carry = {e1_product_carry[41:1], 1'b0, e1_product_carry[0], 5'd0};
    assign product_low   = {1'b0, e1_product_sum[46:0]} + {1'b0, product_carry[46:0]};
    assign subtract      = e1_product_sign ^ e1_addend_sign;

    assign aligned = {2'b00, e1_addend, 50'd0} >> e1_shift;

    // addend bits below the window
    always_comb begin
        for (int k = 0; k < 24; k++) begin
            shifted_out[k] = e1_addend[k] & (e1_shift > 7'(50 + k));
        end
    end
    assign sticky = |shifted_out;

    // E2 registers
    logic [46:0]        e2_product;
    logic               e2_product_top;
    logic               e2_product_carry;
    logic [75:0]        e2_addend;
    logic               e2_sticky;
    logic               e2_subtract;
    logic signed [10:0] e2_top;
    logic               e2_product_sign;
    logic               e2_addend_sign;
    logic               e2_invalid;
    logic               e2_infinite;
    logic               e2_infinite_sign;
    logic [TAG_BITS-1:0] e2_tag;

    always_ff @(posedge clock_e2) begin
        e2_product       <= product_low[46:0];
        e2_product_top   <= e1_product_sum[47] ^ product_carry[47];
        e2_product_carry <= product_low[47];
        e2_addend        <= aligned ^ {76{subtract}};
        e2_sticky        <= sticky;
        e2_subtract      <= subtract;
        e2_top           <= e1_top;
        e2_product_sign  <= e1_product_sign;
        e2_addend_sign   <= e1_addend_sign;
        e2_invalid       <= e1_invalid;
        e2_infinite      <= e1_infinite;
        e2_infinite_sign <= e1_infinite_sign;
        e2_tag           <= e1_tag;
    end

    // ========================================================================
    //  E3: wide add and magnitude
    // ========================================================================

    logic [47:0] product;
    logic [75:0] sum;
    logic [75:0] sum_plus_one;
    logic        negative;
    logic [74:0] magnitude;

    assign product = {e2_product_top ^ e2_product_carry, e2_product};

    pc_fma_adder #(.WIDTH(76), .LEVELS(7)) u_adder (
        .left         ({28'd0, product}),
        .right        (e2_addend),
        .sum          (sum),
        .sum_plus_one (sum_plus_one)
    );

    // The sum holds product minus addend minus one on a subtraction, so a
    // negative sum is inverted and a positive one incremented unless addend
    // bits were shifted out.
    assign negative = sum[75];

    always_comb begin
        if (negative) begin
            magnitude = ~sum[74:0];
        end else if (e2_subtract && !e2_sticky) begin
            magnitude = sum_plus_one[74:0];
        end else begin
            magnitude = sum[74:0];
        end
    end

    // E3 registers
    logic [74:0]        e3_magnitude;
    logic               e3_sticky;
    logic               e3_sign;
    logic               e3_zero_sign;
    logic signed [10:0] e3_top;
    logic               e3_invalid;
    logic               e3_infinite;
    logic               e3_infinite_sign;
    logic [TAG_BITS-1:0] e3_tag;

    always_ff @(posedge clock_e3) begin
        e3_magnitude     <= magnitude;
        e3_sticky        <= e2_sticky;
        e3_sign          <= negative ? e2_addend_sign : e2_product_sign;
        e3_zero_sign     <= e2_product_sign & e2_addend_sign;
        e3_top           <= e2_top;
        e3_invalid       <= e2_invalid;
        e3_infinite      <= e2_infinite;
        e3_infinite_sign <= e2_infinite_sign;
        e3_tag           <= e2_tag;
    end

    // ========================================================================
    //  E4: normalization
    // ========================================================================

    logic [74:0] normalized;
    logic [6:0]  leading_zeros;

    pc_fma_normalizer u_normalizer (
        .magnitude     (e3_magnitude),
        .normalized    (normalized),
        .leading_zeros (leading_zeros)
    );

    // E4 registers
    logic [74:0]        e4_normalized;
    logic               e4_sticky;
    logic               e4_sign;
    logic               e4_zero_sign;
    logic signed [10:0] e4_exponent;
    logic               e4_invalid;
    logic               e4_infinite;
    logic               e4_infinite_sign;
    logic [TAG_BITS-1:0] e4_tag;

    always_ff @(posedge clock_e4) begin
        e4_normalized    <= normalized;
        e4_sticky        <= e3_sticky;
        e4_sign          <= e3_sign;
        e4_zero_sign     <= e3_zero_sign;
        e4_exponent      <= e3_top - 11'(leading_zeros);
        e4_invalid       <= e3_invalid;
        e4_infinite      <= e3_infinite;
        e4_infinite_sign <= e3_infinite_sign;
        e4_tag           <= e3_tag;
    end

    // ========================================================================
    //  E5: rounding, range and packing
    // ========================================================================

    logic [23:0]        kept;
    logic               guard;
    logic               rest;
    logic               round_up;
    logic [24:0]        rounded;
    logic               carry;
    logic signed [10:0] biased;
    logic               exact_zero;
    logic [31:0]        result;

    assign kept       = e4_normalized[74:51];
    assign guard      = e4_normalized[50];
    assign rest       = (|e4_normalized[49:0]) | e4_sticky;
    assign round_up   = guard & (rest | kept[0]);
    assign rounded    = {1'b0, kept} + 25'(round_up);
    assign carry      = rounded[24];
    assign biased     = e4_exponent + 11'(carry);
    assign exact_zero = ~e4_normalized[74];

    always_comb begin
        if (e4_invalid) begin
            result = QUIET_NAN;
        end else if (e4_infinite) begin
            result = {e4_infinite_sign, 8'hff, 23'd0};
        end else if (exact_zero) begin
            result = {e4_zero_sign, 31'd0};
        end else if (biased <= 11'sd0) begin
            result = {e4_sign, 31'd0};
        end else if (biased >= 11'sd255) begin
            result = {e4_sign, 8'hff, 23'd0};
        end else begin
            result = {e4_sign, biased[7:0], rounded[22:0]};
        end
    end

    always_ff @(posedge clock_e5) begin
        out_value <= result;
        out_tag   <= e4_tag;
    end

endmodule
