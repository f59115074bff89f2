// ============================================================================
//  pc_clip_outcodes.sv
//  Far and guard-band outcodes of a clip-space vertex
// ============================================================================

module pc_clip_outcodes (
    input  logic        clk,
    input  logic [31:0] x,
    input  logic [31:0] y,
    input  logic [31:0] z,
    input  logic [31:0] w,
    input  logic [2:0]  guard_x,
    input  logic [2:0]  guard_y,
    output logic [5:1]  outside
);

    import pc_pkg::*;

    // ------------------------------------------------------------------------
    //  Magnitude keys
    // ------------------------------------------------------------------------

    // Exponent and fraction in one integer ordered like the magnitude, with
    // denormals flushed to a zero key and w scaled exactly by 2^g.
    function automatic logic [31:0] magnitude_key(logic [30:0] magnitude, logic [2:0] scale);
        if (magnitude[30:23] == 0) begin
            return '0;
        end
        return {1'b0, magnitude} + (32'(scale) << 23);
    endfunction

    logic [31:0] key_x;
    logic [31:0] key_y;
    logic [31:0] key_z;
    logic [31:0] key_w;
    logic [31:0] key_guard_x;
    logic [31:0] key_guard_y;

    assign key_x       = magnitude_key(x[30:0], 3'd0);
    assign key_y       = magnitude_key(y[30:0], 3'd0);
    assign key_z       = magnitude_key(z[30:0], 3'd0);
    assign key_w       = magnitude_key(w[30:0], 3'd0);
    assign key_guard_x = magnitude_key(w[30:0], guard_x);
    assign key_guard_y = magnitude_key(w[30:0], guard_y);

    // ------------------------------------------------------------------------
    //  Magnitude orders in halves
    // ------------------------------------------------------------------------

    // z against w, x against G_x w and y against G_y w. Each order is held
    // as larger and equal for the upper and the lower half of the keys, so
    // that no comparison runs the full width in one cycle.
    typedef struct packed {
        logic upper_larger;
        logic upper_equal;
        logic lower_larger;
        logic lower_equal;
    } order_t;

    function automatic order_t order(logic [31:0] key_a, logic [31:0] key_b);
        order_t result;
        result.upper_larger = key_a[31:16] > key_b[31:16];
        result.upper_equal  = key_a[31:16] == key_b[31:16];
        result.lower_larger = key_a[15:0] > key_b[15:0];
        result.lower_equal  = key_a[15:0] == key_b[15:0];
        return result;
    endfunction

    order_t order_z;
    order_t order_x;
    order_t order_y;
    logic   negative_x;
    logic   negative_y;
    logic   negative_z;
    logic   negative_w;
    logic   positive_w;

    always_ff @(posedge clk) begin
        order_z    <= order(key_z, key_w);
        order_x    <= order(key_x, key_guard_x);
        order_y    <= order(key_y, key_guard_y);
        negative_x <= x[31] && key_x != 0;
        negative_y <= y[31] && key_y != 0;
        negative_z <= z[31] && key_z != 0;
        negative_w <= w[31] && key_w != 0;
        positive_w <= !w[31] && key_w != 0;
    end

    // ------------------------------------------------------------------------
    //  Outcodes
    // ------------------------------------------------------------------------

    // {|a| > |b|, |a| < |b|} from the two halves
    function automatic logic [1:0] resolve(order_t value);
        logic larger;
        logic equal;
        larger = value.upper_larger || (value.upper_equal && value.lower_larger);
        equal  = value.upper_equal && value.lower_equal;
        return {larger, !larger && !equal};
    endfunction

    logic z_above;
    logic z_below;
    logic x_above;
    logic x_below;
    logic y_above;
    logic y_below;

    assign {z_above, z_below} = resolve(order_z);
    assign {x_above, x_below} = resolve(order_x);
    assign {y_above, y_below} = resolve(order_y);

    // a > b on the real values from the order of |a| and |b|, where a zero
    // of either sign is not negative
    function automatic logic greater(logic negative_a, logic negative_b, logic larger, logic smaller);
        case ({negative_a, negative_b})
            2'b00:   return larger;
            2'b01:   return 1'b1;
            2'b10:   return 1'b0;
            default: return smaller;
        endcase
    endfunction

    // z > w, x < -G_x w, x > G_x w, y < -G_y w, y > G_y w
    assign outside[PLANE_FAR]       = greater(negative_z, negative_w, z_above, z_below);
    assign outside[PLANE_GB_LEFT]   = greater(positive_w, negative_x, x_below, x_above);
    assign outside[PLANE_GB_RIGHT]  = greater(negative_x, negative_w, x_above, x_below);
    assign outside[PLANE_GB_BOTTOM] = greater(positive_w, negative_y, y_below, y_above);
    assign outside[PLANE_GB_TOP]    = greater(negative_y, negative_w, y_above, y_below);

endmodule
