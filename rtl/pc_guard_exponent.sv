// ============================================================================
//  pc_guard_exponent.sv
//  Guard-band exponent search on a commit
// ============================================================================

module pc_guard_exponent (
    input  logic        clk,
    input  logic        reset,
    input  logic        start,
    input  logic [1:0]  guard,
    input  logic [31:0] scale_x,
    input  logic [31:0] offset_x,
    input  logic [31:0] scale_y,
    input  logic [31:0] offset_y,
    output logic        done,
    output logic [2:0]  exponent_x,
    output logic [2:0]  exponent_y
);

    // floor(|value| 2^power) with its overflow, where overflow means the term
    // reaches 2^24 or the value is not finite
    function automatic logic [24:0] scaled_term(input logic [31:0] value, input logic [3:0] power);
        logic [7:0]  biased;
        logic [23:0] significand;
        logic [8:0]  shift;
        biased      = value[30:23];
        significand = {1'b1, value[22:0]};
        shift       = 9'd150 - {5'd0, power} - {1'b0, biased};
        if (biased == 8'hff) begin
            scaled_term = {1'b1, 24'd0};
        end else if (biased == 8'd0) begin
            scaled_term = 25'd0;
        end else if (shift[8]) begin
            scaled_term = {1'b1, 24'd0};
        end else begin
            scaled_term = {1'b0, significand >> shift};
        end
    endfunction

    logic        busy;
    logic        first;
    logic        evaluate;
    logic        axis;
    logic [2:0]  trial;

    logic [31:0] scale;
    logic [31:0] offset;
    logic [24:0] scale_term;
    logic [24:0] offset_term;
    logic [24:0] sum;
    logic        fits;

    // one test every two cycles, x then y, with the terms registered between
    assign scale  = axis ? scale_y : scale_x;
    assign offset = axis ? offset_y : offset_x;

    always_ff @(posedge clk) begin
        scale_term  <= scaled_term(scale, {1'b0, trial} + 4'd9);
        offset_term <= scaled_term(offset, 4'd9);
    end

    assign sum  = {1'b0, scale_term[23:0]} + {1'b0, offset_term[23:0]};
    assign fits = !scale_term[24] && !offset_term[24] && !sum[24];

    always_ff @(posedge clk) begin
        if (reset) begin
            busy       <= 1'b0;
            first      <= 1'b0;
            evaluate   <= 1'b0;
            axis       <= 1'b0;
            trial      <= 3'd0;
            done       <= 1'b0;
            exponent_x <= 3'd1;
            exponent_y <= 3'd1;
        end else if (start) begin
            busy     <= 1'b1;
            first    <= 1'b1;
            evaluate <= 1'b0;
            axis     <= 1'b0;
            done     <= 1'b0;
        end else if (busy) begin
            first    <= 1'b0;
            evaluate <= !first && !evaluate;

            // the guard input is valid from the cycle after start
            if (first) begin
                trial <= {1'b0, guard} + 3'd1;
            end else if (!evaluate) begin
                trial <= trial;
            end else if (fits || trial == 3'd0) begin
                if (axis) begin
                    exponent_y <= fits ? trial : 3'd0;
                    busy       <= 1'b0;
                    done       <= 1'b1;
                end else begin
                    exponent_x <= fits ? trial : 3'd0;
                    axis       <= 1'b1;
                    trial      <= {1'b0, guard} + 3'd1;
                end
            end else begin
                trial <= trial - 3'd1;
            end
        end
    end

endmodule
