// ============================================================================
//  pc_clip_slot.sv
//  One intersection of the clip engine on one lane
// ============================================================================

module pc_clip_slot
    import pc_pkg::*;
#(
    parameter logic SLOT = 1'b0
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    // start
    input  logic                load,
    input  logic [31:0]         load_inside_distance,
    input  logic [31:0]         load_outside_distance,
    input  logic                active,

    // operations of one step
    input  logic [4:0]          step,
    output logic                word_from_outside,
    output logic [2:0]          word_component,
    input  logic [31:0]         vertex_word,
    output lane_op_t            lane_op,
    output recip_op_t           recip_op,

    // results
    input  result_t [2:0]       results,
    output logic                done,
    output logic                not_finite,
    output logic [5:0][31:0]    clip_data,
    output out_vertex_t         screen
);

    // ------------------------------------------------------------------------
    //  Registers and codes
    // ------------------------------------------------------------------------

    localparam logic [4:0] BASE   = SLOT ? 5'd24 : 5'd17;
    localparam logic [4:0] REG_W  = BASE;
    localparam logic [4:0] REG_S  = BASE + 5'd1;
    localparam logic [4:0] LAST_STEP = 5'd25;

    localparam logic [3:0] CODE_X    = 4'd6;
    localparam logic [3:0] CODE_Y    = 4'd7;
    localparam logic [3:0] CODE_Z    = 4'd8;
    localparam logic [3:0] CODE_IW   = 4'd9;
    localparam logic [3:0] CODE_DIFF = 4'd10;

    // component order x, y, z, w, b1, b2
    function automatic logic [4:0] component_reg(input logic [2:0] index);
        case (index)
            3'd0:    return BASE + 5'd2;
            3'd1:    return BASE + 5'd3;
            3'd2:    return BASE + 5'd4;
            3'd3:    return BASE;
            3'd4:    return BASE + 5'd5;
            default: return BASE + 5'd6;
        endcase
    endfunction

    function automatic operand_t immediate(input logic [31:0] value);
        return '{immediate: 1'b1, index: 5'd0, value: value};
    endfunction

    function automatic operand_t register(input logic [4:0] index);
        return '{immediate: 1'b0, index: index, value: 32'd0};
    endfunction

    // ------------------------------------------------------------------------
    //  Distances
    // ------------------------------------------------------------------------

    logic [31:0] inside_distance;
    logic [31:0] outside_distance;
    logic [31:0] inside_scaled;
    logic [31:0] outside_scaled;

    logic distance_clk;

    pc_clock_gate u_distance_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (distance_clk)
    );

    always_ff @(posedge distance_clk) begin
        inside_distance  <= load_inside_distance;
        outside_distance <= load_outside_distance;
    end

    pc_clip_scale u_scale (
        .inside_distance  (inside_distance),
        .outside_distance (outside_distance),
        .inside_scaled    (inside_scaled),
        .outside_scaled   (outside_scaled)
    );

    // ------------------------------------------------------------------------
    //  Step table
    // ------------------------------------------------------------------------

    logic [31:0] difference;
    logic [2:0]  component;

    // vertex word of each step
    always_comb begin
        word_from_outside = 1'b0;
        case (step)
            5'd0, 5'd6:   word_component = 3'd3;
            5'd2, 5'd8:   word_component = 3'd0;
            5'd3, 5'd9:   word_component = 3'd1;
            5'd4, 5'd10:  word_component = 3'd2;
            5'd5, 5'd11:  word_component = 3'd4;
            5'd7, 5'd13:  word_component = 3'd5;
            default:      word_component = 3'd0;
        endcase
        case (step)
            5'd6, 5'd8, 5'd9, 5'd10, 5'd11, 5'd13: word_from_outside = 1'b1;
            default: word_from_outside = 1'b0;
        endcase
    end

    // Products and numerators share a register per component. r01 replaces
    // s and rden replaces num_w, which keeps a slot within seven registers.
    always_comb begin
        lane_op   = '0;
        recip_op  = '0;
        component = 3'd0;

        case (step)
            5'd0, 5'd2, 5'd3, 5'd4, 5'd5, 5'd7: begin
                // p_c = mul(dB', A_c)
                component         = word_component;
                lane_op.a         = immediate(outside_scaled);
                lane_op.b         = immediate(vertex_word);
                lane_op.c         = immediate(FP_NEG_ZERO);
                lane_op.write_reg = 1'b1;
                lane_op.dest      = component_reg(component);
            end
            5'd1: begin
                // s = dA' - dB'
                lane_op.a             = immediate(inside_scaled);
                lane_op.b             = immediate(FP_ONE);
                lane_op.c             = immediate(outside_scaled);
                lane_op.negate_addend = 1'b1;
                lane_op.write_reg     = 1'b1;
                lane_op.dest          = REG_S;
                lane_op.tap           = 1'b1;
                lane_op.tap_id        = {1'b1, SLOT, CODE_DIFF};
            end
            5'd6, 5'd8, 5'd9, 5'd10, 5'd11, 5'd13: begin
                // num_c = dA' B_c - p_c
                component             = word_component;
                lane_op.a             = immediate(inside_scaled);
                lane_op.b             = immediate(vertex_word);
                lane_op.c             = register(component_reg(component));
                lane_op.negate_addend = 1'b1;
                lane_op.write_reg     = 1'b1;
                lane_op.dest          = component_reg(component);
            end
            5'd12, 5'd14, 5'd15, 5'd16, 5'd21, 5'd22: begin
                // n_c = mul(num_c, r01)
                case (step)
                    5'd12:   component = 3'd3;
                    5'd14:   component = 3'd0;
                    5'd15:   component = 3'd1;
                    5'd16:   component = 3'd2;
                    5'd21:   component = 3'd4;
                    default: component = 3'd5;
                endcase
                lane_op.a      = register(component_reg(component));
                lane_op.b      = register(REG_S);
                lane_op.c      = immediate(FP_NEG_ZERO);
                lane_op.tap    = 1'b1;
                lane_op.tap_id = {1'b1, SLOT, 1'b0, component};
            end
            5'd17, 5'd18, 5'd19: begin
                // q_c = mul(num_c, rden)
                component         = step[2:0] - 3'd1;
                lane_op.a         = register(component_reg(component));
                lane_op.b         = register(REG_W);
                lane_op.c         = immediate(FP_NEG_ZERO);
                lane_op.write_reg = 1'b1;
                lane_op.dest      = component_reg(component);
            end
            5'd20: begin
                // iw = mul(s, rden)
                lane_op.a      = immediate(difference);
                lane_op.b      = register(REG_W);
                lane_op.c      = immediate(FP_NEG_ZERO);
                lane_op.tap    = 1'b1;
                lane_op.tap_id = {1'b1, SLOT, CODE_IW};
            end
            5'd23, 5'd24, 5'd25: begin
                // viewport
                component      = step[2:0] - 3'd7;
                lane_op.a      = register(component_reg(component));
                lane_op.b      = register({2'd0, component[1:0], 1'b0});
                lane_op.c      = register({2'd0, component[1:0], 1'b1});
                lane_op.tap    = 1'b1;
                lane_op.tap_id = {1'b1, SLOT, CODE_X + {2'd0, component[1:0]}};
            end
            default: begin
            end
        endcase

        lane_op.valid = active && (step <= LAST_STEP);

        // r01 = recip(s) and rden = recip(num_w)
        if (step == 5'd7 || step == 5'd12) begin
            recip_op.valid     = active;
            recip_op.a         = register(step == 5'd7 ? REG_S : REG_W);
            recip_op.write_reg = 1'b1;
            recip_op.dest      = step == 5'd7 ? REG_S : REG_W;
        end
    end

    // ------------------------------------------------------------------------
    //  Results
    // ------------------------------------------------------------------------

    logic        capture;
    logic [3:0]  capture_code;
    logic [23:0] screen_x;
    logic [23:0] screen_y;
    logic [31:0] capture_value;
    logic [31:0] result_word [11];
    logic        snap_x;
    logic        snap_y;
    logic [23:0] capture_snapped;

    // lane op k always runs on lane k
    assign capture       = results[SLOT].valid && results[SLOT].client == CLIENT_CLIP && results[SLOT].tap
                        && results[SLOT].tap_id[5] && results[SLOT].tap_id[4] == SLOT;
    assign capture_code  = results[SLOT].tap_id[3:0];
    assign capture_value = results[SLOT].value;

    // X and Y are snapped in the cycle after their capture. Y is written on
    // the edge after Z marks the slot done, and nothing reads the screen
    // words before the cycle after that.
    pc_clip_snap u_snap (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (capture && (capture_code == CODE_X || capture_code == CODE_Y)),
        .value   (capture_value),
        .snapped (capture_snapped)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            snap_x <= 1'b0;
            snap_y <= 1'b0;
        end else begin
            snap_x <= capture && capture_code == CODE_X;
            snap_y <= capture && capture_code == CODE_Y;
        end
    end

    // one clock gate a result word; X and Y go through the snap
    for (genvar c = 0; c < 11; c++) begin : g_result
        if (c == 6 || c == 7) begin : g_snapped
            assign result_word[c] = 32'd0;
        end else begin : g_word
            logic        word_clk;
            logic [31:0] value;

            pc_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture && capture_code == 4'(c)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                value <= capture_value;
            end

            assign result_word[c] = value;
        end
    end

    logic screen_x_clk;
    logic screen_y_clk;

    pc_clock_gate u_screen_x_gate (
        .clk         (clk),
        .enable      (snap_x),
        .test_enable (scan_en),
        .gated_clk   (screen_x_clk)
    );

    pc_clock_gate u_screen_y_gate (
        .clk         (clk),
        .enable      (snap_y),
        .test_enable (scan_en),
        .gated_clk   (screen_y_clk)
    );

    always_ff @(posedge screen_x_clk) begin
        screen_x <= capture_snapped;
    end

    always_ff @(posedge screen_y_clk) begin
        screen_y <= capture_snapped;
    end

    always_comb begin
        for (int c = 0; c < 6; c++) begin
            clip_data[c] = result_word[c];
        end
    end

    assign difference   = result_word[CODE_DIFF];
    assign screen.b2    = result_word[5];
    assign screen.b1    = result_word[4];
    assign screen.inv_w = result_word[CODE_IW];
    assign screen.z     = result_word[CODE_Z];
    assign screen.y     = screen_y;
    assign screen.x     = screen_x;

    always_ff @(posedge clk) begin
        if (reset || load) begin
            done       <= 1'b0;
            not_finite <= 1'b0;
        end else if (capture) begin
            if (capture_code == CODE_Z) begin
                done <= 1'b1;
            end
            if (capture_code != CODE_DIFF && capture_value[30:23] == 8'hff) begin
                not_finite <= 1'b1;
            end
        end
    end

endmodule
