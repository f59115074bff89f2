// ============================================================================
//  pc_snap.sv
//  FP32 to signed 16.8 fixed point
// ============================================================================

module pc_snap (
    input  logic [31:0] value,
    output logic [23:0] fixed
);

    localparam logic [23:0] MOST_POSITIVE = 24'h7f_ffff;
    localparam logic [23:0] MOST_NEGATIVE = 24'h80_0000;

    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic [7:0]  shift;
    logic [49:0] shifted;
    logic [23:0] whole;
    logic        round_up;
    logic [24:0] magnitude;

    assign sign     = value[31];
    assign exponent = value[30:23];
    assign fraction = value[22:0];

    // value times 256 is the significand shifted right by 142 - exponent
    assign shift    = 8'd142 - exponent;
    assign shifted  = {1'b1, fraction, 26'd0} >> shift[4:0];
    assign whole    = shifted[49:26];
    assign round_up = shifted[25] && (shifted[24:0] != 0 || whole[0]);
    assign magnitude = {1'b0, whole} + 25'(round_up);

    always_comb begin
        if (exponent == 8'hff && fraction != 0) begin
            fixed = '0;
        end else if (exponent >= 8'd142) begin
            fixed = sign ? MOST_NEGATIVE : MOST_POSITIVE;
        end else if (exponent < 8'd117) begin
            fixed = '0;
        end else if (sign) begin
            fixed = magnitude > 25'h80_0000 ? MOST_NEGATIVE : 24'(-magnitude);
        end else begin
            fixed = magnitude > 25'h7f_ffff ? MOST_POSITIVE : magnitude[23:0];
        end
    end

endmodule
