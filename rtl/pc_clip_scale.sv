// ============================================================================
//  pc_clip_scale.sv
//  Common power-of-two scaling of two plane distances
// ============================================================================

module pc_clip_scale (
    input  logic [31:0] inside_distance,
    input  logic [31:0] outside_distance,
    output logic [31:0] inside_scaled,
    output logic [31:0] outside_scaled
);

    logic [7:0] inside_exponent;
    logic [7:0] outside_exponent;
    logic       inside_larger;
    logic [9:0] inside_moved;
    logic [9:0] outside_moved;

    assign inside_exponent  = inside_distance[30:23];
    assign outside_exponent = outside_distance[30:23];

    // The larger distance goes to exponent 127 and the other moves by the
    // difference. Both moved exponents are formed at once, beside the
    // comparison, rather than after it.
    assign inside_larger = inside_exponent >= outside_exponent;
    assign inside_moved  = {2'd0, inside_exponent} + 10'd127 - {2'd0, outside_exponent};
    assign outside_moved = {2'd0, outside_exponent} + 10'd127 - {2'd0, inside_exponent};

    // zero, or an exponent pushed to 0 or below, gives zero of the same sign
    always_comb begin
        if (inside_exponent == 8'd0 || (!inside_larger && (inside_moved[9] || inside_moved == 10'd0))) begin
            inside_scaled = {inside_distance[31], 31'd0};
        end else begin
            inside_scaled = {inside_distance[31], inside_larger ? 8'd127 : inside_moved[7:0], inside_distance[22:0]};
        end

        if (outside_exponent == 8'd0 || (inside_larger && (outside_moved[9] || outside_moved == 10'd0))) begin
            outside_scaled = {outside_distance[31], 31'd0};
        end else begin
            outside_scaled = {outside_distance[31], inside_larger ? outside_moved[7:0] : 8'd127, outside_distance[22:0]};
        end
    end

endmodule
