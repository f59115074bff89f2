// ============================================================================
//  pc_cull.sv
//  Area, facing and pixel-centre test pipeline
// ============================================================================

module pc_cull
    import pc_pkg::*;
(
    input  logic              clk,

    // stage enables, one per register stage
    input  logic              load_difference,
    input  logic              load_product,
    input  logic              load_area,

    // fan triangle or assembled triangle, chosen by select_fan
    input  logic              select_fan,
    input  logic [2:0][23:0]  fan_x,
    input  logic [2:0][23:0]  fan_y,
    input  logic [2:0][23:0]  triangle_x,
    input  logic [2:0][23:0]  triangle_y,

    // the same triangle held from the cycle after it enters
    input  logic [2:0][23:0]  held_x,
    input  logic [2:0][23:0]  held_y,

    input  logic [1:0]        cull_mode,
    input  logic              front_cw,

    output logic              culled,
    output logic              front
);

    localparam int AREA_BITS = 51;
    localparam int DIGITS    = 13;
    localparam int ROWS      = 2 * DIGITS + 1;

    // radix-4 Booth digits of a multiplier, decoded a stage early so that
    // the product stage starts at the row selects
    typedef struct packed {
        logic [DIGITS-1:0] one;
        logic [DIGITS-1:0] two;
        logic [DIGITS-1:0] negate;
    } digits_t;

    // ------------------------------------------------------------------------
    //  Differences
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic signed [24:0] x10;
        logic signed [24:0] x20;
        logic signed [24:0] y20;
        logic signed [24:0] y10;
    } first_t;

    first_t             fan_first;
    first_t             triangle_first;
    first_t             chosen;

    logic signed [24:0] x10_q;
    logic signed [24:0] x20_q;
    digits_t            y20_digits_q;
    digits_t            y10_digits_q;

    function automatic digits_t booth_digits(input logic [24:0] multiplier);
        digits_t     digits;
        logic [26:0] bits;
        bits = {multiplier[24], multiplier, 1'b0};
        for (int i = 0; i < DIGITS; i++) begin
            digits.one[i]    = bits[2 * i] ^ bits[2 * i + 1];
            digits.two[i]    = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
                             | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
            digits.negate[i] = bits[2 * i + 2];
        end
        return digits;
    endfunction

    function automatic first_t first_stage(input logic [2:0][23:0] x, input logic [2:0][23:0] y);
        first_t result;
        result.x10    = $signed({x[1][23], x[1]}) - $signed({x[0][23], x[0]});
        result.x20    = $signed({x[2][23], x[2]}) - $signed({x[0][23], x[0]});
        result.y20    = $signed({y[2][23], y[2]}) - $signed({y[0][23], y[0]});
        result.y10    = $signed({y[1][23], y[1]}) - $signed({y[0][23], y[0]});
        return result;
    endfunction

    // Both sources are worked out and the choice comes after the
    // differences, because the select arrives late and would otherwise drive
    // every input bit.
    assign fan_first      = first_stage(fan_x, fan_y);
    assign triangle_first = first_stage(triangle_x, triangle_y);
    assign chosen         = select_fan ? fan_first : triangle_first;

    always_ff @(posedge clk) begin
        if (load_difference) begin
            x10_q        <= chosen.x10;
            x20_q        <= chosen.x20;
            y20_digits_q <= booth_digits(chosen.y20);
            y10_digits_q <= booth_digits(chosen.y10);
        end
    end

    // ------------------------------------------------------------------------
    //  Area in carry-save form
    // ------------------------------------------------------------------------

    // Both products x10 y20 and x20 y10 are summed as radix-4 Booth rows in
    // one carry-save tree, and the carry-propagate add waits for the next
    // stage. The second product is subtracted by negating its digits.
    // Each row is {~sign, 25 bits} at bit 2i, and the constant row takes
    // back the 2^25 that every inverted sign adds. A negated row's +1 sits
    // in the free low bits of the next row of its product.

    typedef logic [AREA_BITS-1:0] row_t;

    // row i of one product, with the +1 of row i - 1 in its low bits
    function automatic row_t booth_row(input logic signed [24:0] multiplicand,
                                       input digits_t            digits,
                                       input logic               subtract,
                                       input int                 i);
        row_t        row;
        logic        negate;
        logic [25:0] magnitude;
        logic [25:0] value;
        negate    = digits.negate[i] ^ subtract;
        magnitude = digits.one[i] ? {multiplicand[24], multiplicand}
                  : (digits.two[i] ? {multiplicand, 1'b0} : 26'd0);
        value     = negate ? ~magnitude : magnitude;
        row       = '0;
        row[2 * i +: 26] = {~value[25], value[24:0]};
        if (i > 0) begin
            row[2 * i - 2] = digits.negate[i - 1] ^ subtract;
        end
        return row;
    endfunction

    function automatic row_t constant_row(input logic negate_a, input logic negate_b);
        row_t constant;
        constant = '0;
        for (int i = 0; i < DIGITS; i++) begin
            constant = constant - (row_t'(1) << (26 + 2 * i));
        end
        constant[2 * DIGITS - 2] = negate_a ^ negate_b;
        constant[2 * DIGITS - 1] = negate_a & negate_b;
        return constant;
    endfunction

    // rows left after a number of levels, each turning three rows into two
    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int l = 0; l < levels; l++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    localparam int LEVELS = 5;

    row_t first_rows [ROWS];

    for (genvar i = 0; i < DIGITS; i++) begin : g_rows
        assign first_rows[i]          = booth_row(x10_q, y20_digits_q, 1'b0, i);
        assign first_rows[DIGITS + i] = booth_row(x20_q, y10_digits_q, 1'b1, i);
    end
    assign first_rows[ROWS - 1] = constant_row(y20_digits_q.negate[DIGITS - 1],
                                               ~y10_digits_q.negate[DIGITS - 1]);

    // 27 rows to four in five levels here, and four to two in the next stage
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int COUNT   = rows_after(l);
        localparam int TRIPLES = COUNT / 3;

        row_t level_in  [COUNT];
        row_t level_out [COUNT - TRIPLES];

        for (genvar r = 0; r < COUNT; r++) begin : g_in
            if (l == 0) begin : g_first
                assign level_in[r] = first_rows[r];
            end else begin : g_later
                assign level_in[r] = g_level[l - 1].level_out[r];
            end
        end

        for (genvar t = 0; t < TRIPLES; t++) begin : g_triple
            assign level_out[2 * t]     = level_in[3 * t] ^ level_in[3 * t + 1] ^ level_in[3 * t + 2];
            assign level_out[2 * t + 1] = ((level_in[3 * t] & level_in[3 * t + 1])
                                         | (level_in[3 * t] & level_in[3 * t + 2])
                                         | (level_in[3 * t + 1] & level_in[3 * t + 2])) << 1;
        end
        for (genvar r = 3 * TRIPLES; r < COUNT; r++) begin : g_keep
            assign level_out[r - TRIPLES] = level_in[r];
        end
    end

    // ------------------------------------------------------------------------
    //  Pixel centres
    // ------------------------------------------------------------------------

    // A box holds a pixel centre unless its corners all lie strictly between
    // the same two centres, so the test needs no minimum or maximum. A
    // coordinate v lies in the gap floor((v - 128) / 256), which is v[23:8]
    // less one when v[7] is clear.
    function automatic logic [16:0] centre_gap(input logic [23:0] v);
        return {v[23], v[23:8]} - 17'(~v[7]);
    endfunction

    function automatic logic axis_covers(input logic [23:0] a,
                                         input logic [23:0] b,
                                         input logic [23:0] c);
        logic [16:0] gap_a;
        logic        on_centre;
        logic        same_gap;
        gap_a     = centre_gap(a);
        on_centre = (a[7:0] == 8'h80) | (b[7:0] == 8'h80) | (c[7:0] == 8'h80);
        same_gap  = (gap_a == centre_gap(b)) & (gap_a == centre_gap(c));
        return on_centre | ~same_gap;
    endfunction

    // The centre test runs a stage after the differences, on the held copy
    // of the triangle, so that it starts from registers.
    logic covers;

    assign covers = axis_covers(held_x[0], held_x[1], held_x[2])
                  & axis_covers(held_y[0], held_y[1], held_y[2]);

    // product stage registers
    row_t partial_q [4];
    logic covers_product_q;

    always_ff @(posedge clk) begin
        if (load_product) begin
            for (int r = 0; r < 4; r++) begin
                partial_q[r] <= g_level[LEVELS - 1].level_out[r];
            end
            covers_product_q <= covers;
        end
    end

    // ------------------------------------------------------------------------
    //  Area and decision
    // ------------------------------------------------------------------------

    row_t three_sum;
    row_t three_carry;
    row_t area_sum;
    row_t area_carry;
    logic area_negative;
    logic area_zero;
    logic area_zero_q;
    logic area_negative_q;
    logic covers_area_q;

    always_comb begin
        three_sum   = partial_q[0] ^ partial_q[1] ^ partial_q[2];
        three_carry = ((partial_q[0] & partial_q[1])
                     | (partial_q[0] & partial_q[2])
                     | (partial_q[1] & partial_q[2])) << 1;
        area_sum    = three_sum ^ three_carry ^ partial_q[3];
        area_carry  = ((three_sum & three_carry)
                     | (three_sum & partial_q[3])
                     | (three_carry & partial_q[3])) << 1;
    end

    // The sum is zero exactly when each bit's half sum equals the carry that
    // the bit below would have to give, so no carry chain is needed.
    assign area_zero = &((area_sum ^ area_carry) ~^ {area_sum[AREA_BITS-2:0] | area_carry[AREA_BITS-2:0], 1'b0});

    // sign from a parallel prefix over the carries into the top bit
    always_comb begin
        logic [AREA_BITS-2:0] generate_bits;
        logic [AREA_BITS-2:0] propagate_bits;
        generate_bits  = area_sum[AREA_BITS-2:0] & area_carry[AREA_BITS-2:0];
        propagate_bits = area_sum[AREA_BITS-2:0] ^ area_carry[AREA_BITS-2:0];
        for (int span = 1; span < AREA_BITS - 1; span *= 2) begin
            generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
            propagate_bits = propagate_bits & (propagate_bits << span);
        end
        area_negative = area_sum[AREA_BITS-1] ^ area_carry[AREA_BITS-1] ^ generate_bits[AREA_BITS-2];
    end

    always_ff @(posedge clk) begin
        if (load_area) begin
            area_zero_q     <= area_zero;
            area_negative_q <= area_negative;
            covers_area_q   <= covers_product_q;
        end
    end

    assign front = ~area_zero_q & (area_negative_q == front_cw);

    always_comb begin
        culled = area_zero_q | ~covers_area_q;
        if (cull_mode == CULL_BACK) begin
            culled = culled | ~front;
        end
        if (cull_mode == CULL_FRONT) begin
            culled = culled | front;
        end
        if (cull_mode == CULL_ALL) begin
            culled = 1'b1;
        end
    end

endmodule
