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
    logic [7:0] top_exponent;
    logic [7:0] inside_drop;
    logic [7:0] outside_drop;

    assign inside_exponent  = inside_distance[30:23];
    assign outside_exponent = outside_distance[30:23];
    assign top_exponent     = (inside_exponent > outside_exponent) ? inside_exponent : outside_exponent;
    assign inside_drop      = top_exponent - inside_exponent;
    assign outside_drop     = top_exponent - outside_exponent;

    // zero, or an exponent pushed to 0 or below, gives zero of the same sign
    always_comb begin
        if (inside_exponent == 8'd0 || inside_drop >= 8'd127) begin
            inside_scaled = {inside_distance[31], 31'd0};
        end else begin
            inside_scaled = {inside_distance[31], 8'd127 - inside_drop, inside_distance[22:0]};
        end

        if (outside_exponent == 8'd0 || outside_drop >= 8'd127) begin
            outside_scaled = {outside_distance[31], 31'd0};
        end else begin
            outside_scaled = {outside_distance[31], 8'd127 - outside_drop, outside_distance[22:0]};
        end
    end

endmodule
