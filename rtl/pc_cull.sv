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

    input  logic [2:0][23:0]  x,
    input  logic [2:0][23:0]  y,
    input  logic [1:0]        cull_mode,
    input  logic              front_cw,

    output logic              culled,
    output logic              front
);

    // ------------------------------------------------------------------------
    //  Differences and pixel centres
    // ------------------------------------------------------------------------

    logic signed [24:0] x10;
    logic signed [24:0] y20;
    logic signed [24:0] x20;
    logic signed [24:0] y10;
    logic signed [23:0] low_x;
    logic signed [23:0] high_x;
    logic signed [23:0] low_y;
    logic signed [23:0] high_y;
    logic signed [16:0] first_x;
    logic signed [16:0] last_x;
    logic signed [16:0] first_y;
    logic signed [16:0] last_y;
    logic               covers;

    logic signed [24:0] x10_q;
    logic signed [24:0] y20_q;
    logic signed [24:0] x20_q;
    logic signed [24:0] y10_q;
    logic               covers_q;

    function automatic logic signed [23:0] smallest(input logic signed [23:0] a,
                                                   input logic signed [23:0] b,
                                                   input logic signed [23:0] c);
        logic signed [23:0] ab;
        ab = (a < b) ? a : b;
        return (ab < c) ? ab : c;
    endfunction

    function automatic logic signed [23:0] largest(input logic signed [23:0] a,
                                                  input logic signed [23:0] b,
                                                  input logic signed [23:0] c);
        logic signed [23:0] ab;
        ab = (a > b) ? a : b;
        return (ab > c) ? ab : c;
    endfunction

    assign x10 = $signed({x[1][23], x[1]}) - $signed({x[0][23], x[0]});
    assign y20 = $signed({y[2][23], y[2]}) - $signed({y[0][23], y[0]});
    assign x20 = $signed({x[2][23], x[2]}) - $signed({x[0][23], x[0]});
    assign y10 = $signed({y[1][23], y[1]}) - $signed({y[0][23], y[0]});

    assign low_x  = smallest(x[0], x[1], x[2]);
    assign high_x = largest(x[0], x[1], x[2]);
    assign low_y  = smallest(y[0], y[1], y[2]);
    assign high_y = largest(y[0], y[1], y[2]);

    // first centre at or above the low edge, last at or below the high edge
    assign first_x = 17'(($signed({low_x[23], low_x}) + 25'sd127) >>> 8);
    assign last_x  = 17'(($signed({high_x[23], high_x}) - 25'sd128) >>> 8);
    assign first_y = 17'(($signed({low_y[23], low_y}) + 25'sd127) >>> 8);
    assign last_y  = 17'(($signed({high_y[23], high_y}) - 25'sd128) >>> 8);
    assign covers  = (first_x <= last_x) & (first_y <= last_y);

    always_ff @(posedge clk) begin
        if (load_difference) begin
            x10_q    <= x10;
            y20_q    <= y20;
            x20_q    <= x20;
            y10_q    <= y10;
            covers_q <= covers;
        end
    end

    // ------------------------------------------------------------------------
    //  Products
    // ------------------------------------------------------------------------

    logic signed [49:0] product_a;
    logic signed [49:0] product_b;
    logic signed [49:0] product_a_q;
    logic signed [49:0] product_b_q;
    logic               covers_product_q;

    assign product_a = x10_q * y20_q;
    assign product_b = x20_q * y10_q;

    always_ff @(posedge clk) begin
        if (load_product) begin
            product_a_q      <= product_a;
            product_b_q      <= product_b;
            covers_product_q <= covers_q;
        end
    end

    // ------------------------------------------------------------------------
    //  Area and decision
    // ------------------------------------------------------------------------

    logic signed [50:0] area;
    logic               area_zero_q;
    logic               area_negative_q;
    logic               covers_area_q;

    assign area = $signed({product_a_q[49], product_a_q}) - $signed({product_b_q[49], product_b_q});

    always_ff @(posedge clk) begin
        if (load_area) begin
            area_zero_q     <= area == '0;
            area_negative_q <= area[50];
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
    end

endmodule
