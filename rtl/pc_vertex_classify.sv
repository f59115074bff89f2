// ============================================================================
//  pc_vertex_classify.sv
//  Vertex flags and outcodes by exact comparison
// ============================================================================

module pc_vertex_classify (
    input  logic [31:0] x,
    input  logic [31:0] y,
    input  logic [31:0] z,
    input  logic [31:0] w,
    input  logic [2:0]  guard_x,
    input  logic [2:0]  guard_y,
    output logic [9:0]  outcodes,
    output logic        non_finite,
    output logic        w_zero
);

    import pc_pkg::*;

    // ------------------------------------------------------------------------
    //  Magnitude keys
    // ------------------------------------------------------------------------

    // Exponent and fraction in one integer ordered like the magnitude, with
    // denormals flushed to a zero key and w scaled exactly by 2^g.
    function automatic logic [32:0] magnitude_key(logic [31:0] value, logic [2:0] scale);
        if (value[30:23] == 0) begin
            return '0;
        end
        return {2'b00, value[30:23], value[22:0]} + (33'(scale) << 23);
    endfunction

    // a > b on the real values, zero of either sign counting as +0
    function automatic logic greater(logic sign_a, logic [32:0] key_a, logic sign_b, logic [32:0] key_b);
        logic negative_a;
        logic negative_b;
        negative_a = sign_a && key_a != 0;
        negative_b = sign_b && key_b != 0;
        case ({negative_a, negative_b})
            2'b00:   return key_a > key_b;
            2'b01:   return 1'b1;
            2'b10:   return 1'b0;
            default: return key_a < key_b;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    //  Flags
    // ------------------------------------------------------------------------

    assign non_finite = x[30:23] == 8'hff || y[30:23] == 8'hff || z[30:23] == 8'hff || w[30:23] == 8'hff;
    assign w_zero     = w[30:23] == 0;

    // ------------------------------------------------------------------------
    //  Outcodes
    // ------------------------------------------------------------------------

    logic [32:0] key_x;
    logic [32:0] key_y;
    logic [32:0] key_z;
    logic [32:0] key_w;
    logic [32:0] key_guard_x;
    logic [32:0] key_guard_y;
    logic [9:0]  outside;

    assign key_x       = magnitude_key(x, 3'd0);
    assign key_y       = magnitude_key(y, 3'd0);
    assign key_z       = magnitude_key(z, 3'd0);
    assign key_w       = magnitude_key(w, 3'd0);
    assign key_guard_x = magnitude_key(w, guard_x);
    assign key_guard_y = magnitude_key(w, guard_y);

    always_comb begin
        outside[OC_LEFT]      = greater(!w[31], key_w, x[31], key_x);
        outside[OC_RIGHT]     = greater(x[31], key_x, w[31], key_w);
        outside[OC_BOTTOM]    = greater(!w[31], key_w, y[31], key_y);
        outside[OC_TOP]       = greater(y[31], key_y, w[31], key_w);
        outside[OC_NEAR]      = greater(!w[31], key_w, z[31], key_z);
        outside[OC_FAR]       = greater(z[31], key_z, w[31], key_w);
        outside[OC_GB_LEFT]   = greater(!w[31], key_guard_x, x[31], key_x);
        outside[OC_GB_RIGHT]  = greater(x[31], key_x, w[31], key_guard_x);
        outside[OC_GB_BOTTOM] = greater(!w[31], key_guard_y, y[31], key_y);
        outside[OC_GB_TOP]    = greater(y[31], key_y, w[31], key_guard_y);
    end

    assign outcodes = non_finite ? '0 : outside;

endmodule
