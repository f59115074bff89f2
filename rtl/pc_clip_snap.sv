// ============================================================================
//  pc_clip_snap.sv
//  FP32 to signed 16.8 fixed point in two stages
// ============================================================================

module pc_clip_snap (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load,
    input  logic [31:0] value,
    output logic [23:0] snapped
);

    // ------------------------------------------------------------------------
    //  Shift by 0 to 3, in the cycle of the value
    // ------------------------------------------------------------------------

    logic [7:0]  exponent;
    logic [7:0]  shift;
    logic [26:0] coarse;

    assign exponent = value[30:23];

    // value times 256 is the significand shifted right by 142 - exponent
    assign shift  = 8'd142 - exponent;
    assign coarse = {1'b1, value[22:0], 3'd0} >> shift[1:0];

    logic        sign_held;
    logic        nan_held;
    logic        saturate_held;
    logic        zero_held;
    logic [26:0] coarse_held;
    logic [2:0]  shift_held;

    logic held_clk;

    pc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        sign_held     <= value[31];
        nan_held      <= (exponent == 8'hff) && (value[22:0] != 23'd0);
        saturate_held <= (exponent >= 8'd142) && !((exponent == 8'hff) && (value[22:0] != 23'd0));
        zero_held     <= (exponent < 8'd118);
        coarse_held   <= coarse;
        shift_held    <= shift[4:2];
    end

    // ------------------------------------------------------------------------
    //  Shift by fours, round and saturate, in the next cycle
    // ------------------------------------------------------------------------

    logic [50:0] shifted;
    logic [23:0] quotient;
    logic        round_up;
    logic [23:0] plain;
    logic [23:0] incremented;
    logic [23:0] rounded;

    assign shifted  = {coarse_held, 24'd0} >> {shift_held, 2'b00};
    assign quotient = shifted[50:27];

    // -(q + r) is ~q + 1 - r, so the sum with the carry is formed beside the
    // sticky bits and picked by the rounding decision.
    assign round_up    = shifted[26] && ((|shifted[25:0]) || quotient[0]);
    assign plain       = sign_held ? ~quotient : quotient;
    assign incremented = plain + 24'd1;
    assign rounded     = (sign_held ^ round_up) ? incremented : plain;

    always_comb begin
        if (nan_held || zero_held) begin
            snapped = 24'd0;
        end else if (saturate_held) begin
            snapped = sign_held ? 24'h800000 : 24'h7fffff;
        end else if (!sign_held && rounded[23]) begin
            snapped = 24'h7fffff;
        end else begin
            snapped = rounded;
        end
    end

endmodule
