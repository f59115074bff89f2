// ============================================================================
//  fp_reference_pkg.sv
//  Bit-exact FP32 reference functions for the benches
// ============================================================================

package fp_reference_pkg;

    localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

    // reciprocal coefficients {c0, c1, c2}, filled by the bench
    logic [62:0] recip_table [128];

    // ------------------------------------------------------------------------
    //  Classes
    // ------------------------------------------------------------------------

    function automatic logic is_nan(logic [31:0] a);
        return a[30:23] == 8'hff && a[22:0] != 0;
    endfunction

    function automatic logic is_inf(logic [31:0] a);
        return a[30:23] == 8'hff && a[22:0] == 0;
    endfunction

    function automatic logic is_zero(logic [31:0] a);
        return a[30:23] == 0;
    endfunction

    function automatic logic [31:0] flush(logic [31:0] a);
        return a[30:23] == 0 ? {a[31], 31'd0} : a;
    endfunction

    function automatic logic [31:0] signed_inf(logic sign);
        return {sign, 8'hff, 23'd0};
    endfunction

    // ------------------------------------------------------------------------
    //  Rounding
    // ------------------------------------------------------------------------

    // (-1)^sign magnitude 2^exponent to FP32, nearest even, flush below 2^-126
    function automatic logic [31:0] round_pack(logic sign, logic [511:0] magnitude, int exponent);
        int          width;
        int          shift;
        logic [511:0] kept;
        logic [511:0] rest;
        logic [511:0] half;
        int          biased;

        width = 0;
        for (int i = 511; i >= 0; i--) begin
            if (magnitude[i] && width == 0) begin
                width = i + 1;
            end
        end

        if (width > 24) begin
            shift = width - 24;
            kept  = magnitude >> shift;
            rest  = magnitude & ((512'd1 << shift) - 1);
            half  = 512'd1 << (shift - 1);
            if (rest > half || (rest == half && kept[0])) begin
                kept = kept + 1;
            end
            if (kept == (512'd1 << 24)) begin
                kept  = kept >> 1;
                shift = shift + 1;
            end
            exponent = exponent + shift;
        end else begin
            kept     = magnitude << (24 - width);
            exponent = exponent - (24 - width);
        end

        biased = exponent + 23 + 127;
        if (biased < 1) begin
            return {sign, 31'd0};
        end
        if (biased >= 255) begin
            return signed_inf(sign);
        end
        return {sign, biased[7:0], kept[22:0]};
    endfunction

    // ------------------------------------------------------------------------
    //  Fused multiply-add
    // ------------------------------------------------------------------------

    function automatic logic [31:0] fma(logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                        logic negate_product, logic negate_addend);
        logic         product_sign;
        logic         addend_sign;
        logic         product_inf;
        logic         product_zero;
        logic [511:0] product;
        logic [511:0] addend;
        int           product_exponent;
        int           addend_exponent;
        int           base;
        logic [511:0] total;
        logic         total_sign;

        if (is_nan(a) || is_nan(b) || is_nan(c)) begin
            return QUIET_NAN;
        end

        a = flush(a);
        b = flush(b);
        c = flush(c);
        product_sign = a[31] ^ b[31] ^ negate_product;
        addend_sign  = c[31] ^ negate_addend;
        product_inf  = is_inf(a) || is_inf(b);
        product_zero = is_zero(a) || is_zero(b);

        // special operands
        if (product_inf && product_zero) begin
            return QUIET_NAN;
        end
        if (product_inf) begin
            if (is_inf(c) && addend_sign != product_sign) begin
                return QUIET_NAN;
            end
            return signed_inf(product_sign);
        end
        if (is_inf(c)) begin
            return signed_inf(addend_sign);
        end
        if (product_zero && is_zero(c)) begin
            return {product_sign && addend_sign, 31'd0};
        end

        // exact sum
        product          = 512'({1'b1, a[22:0]}) * 512'({1'b1, b[22:0]});
        product_exponent = int'(a[30:23]) - 150 + int'(b[30:23]) - 150;
        addend           = 512'({1'b1, c[22:0]});
        addend_exponent  = int'(c[30:23]) - 150;

        if (product_zero) begin
            return round_pack(addend_sign, addend, addend_exponent);
        end
        if (is_zero(c)) begin
            return round_pack(product_sign, product, product_exponent);
        end

        if (product_exponent <= addend_exponent) begin
            base   = product_exponent;
            addend = addend << (addend_exponent - product_exponent);
        end else begin
            base    = addend_exponent;
            product = product << (product_exponent - addend_exponent);
        end

        if (product_sign == addend_sign) begin
            total      = product + addend;
            total_sign = product_sign;
        end else if (product >= addend) begin
            total      = product - addend;
            total_sign = product_sign;
        end else begin
            total      = addend - product;
            total_sign = addend_sign;
        end

        if (total == 0) begin
            return 32'd0;
        end
        return round_pack(total_sign, total, base);
    endfunction

    // ------------------------------------------------------------------------
    //  Reciprocal
    // ------------------------------------------------------------------------

    function automatic logic [31:0] recip(logic [31:0] a);
        logic        sign;
        int          exponent;
        logic [22:0] fraction;
        longint      c0;
        longint      c1;
        longint      c2;
        longint      t;
        longint      u;
        longint      y;
        longint      kept;
        longint      rest;
        int          carry;
        int          biased;

        if (is_nan(a)) begin
            return QUIET_NAN;
        end
        a = flush(a);
        sign = a[31];
        if (is_zero(a)) begin
            return signed_inf(sign);
        end
        if (is_inf(a)) begin
            return {sign, 31'd0};
        end

        exponent = int'(a[30:23]);
        fraction = a[22:0];
        if (fraction == 0) begin
            biased = 254 - exponent;
            if (biased <= 0) begin
                return {sign, 31'd0};
            end
            return {sign, biased[7:0], 23'd0};
        end

        c0 = longint'(recip_table[fraction[22:16]][62:34]);
        c1 = longint'(recip_table[fraction[22:16]][33:13]);
        c2 = longint'(recip_table[fraction[22:16]][12:0]);
        t  = longint'(fraction[15:0]);
        u  = (t * t) >>> 16;
        y  = c0 - ((c1 * t) >>> 15) + ((c2 * u) >>> 14);
        if (y < (64'sd1 <<< 27)) begin
            y = 64'sd1 <<< 27;
        end
        if (y > (64'sd1 <<< 28) - 1) begin
            y = (64'sd1 <<< 28) - 1;
        end

        kept  = y >>> 4;
        rest  = y & 15;
        carry = 0;
        if (rest > 8 || (rest == 8 && kept[0])) begin
            kept = kept + 1;
        end
        if (kept == (64'sd1 <<< 24)) begin
            kept  = 64'sd1 <<< 23;
            carry = 1;
        end

        biased = 253 - exponent + carry;
        if (biased <= 0) begin
            return {sign, 31'd0};
        end
        return {sign, biased[7:0], kept[22:0]};
    endfunction

endpackage
