// ============================================================================
//  pc_clip_slot.sv
//  Distances and results of one intersection
// ============================================================================

module pc_clip_slot
    import pc_pkg::*;
#(
    parameter logic SLOT = 1'b0
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    // start, and the scaled distances to the operations
    input  logic                load,
    input  logic [31:0]         load_inside_scaled,
    input  logic [31:0]         load_outside_scaled,
    input  logic                bypass,
    output logic [31:0]         inside_scaled,
    output logic [31:0]         outside_scaled,
    output logic [31:0]         difference,

    // results
    input  result_t [2:0]       results,
    input  logic                screen_x_write,
    input  logic                screen_y_write,
    input  logic [23:0]         snapped_x,
    input  logic [23:0]         snapped_y,
    output logic                done,
    output logic                not_finite,
    output logic [5:0][31:0]    clip_data,
    output out_vertex_t         screen
);

    // ------------------------------------------------------------------------
    //  Result codes
    // ------------------------------------------------------------------------

    // codes 0 to 5 are the clip-space results x, y, z, w, b1 and b2
    localparam logic [3:0] CODE_Z    = 4'd8;
    localparam logic [3:0] CODE_IW   = 4'd9;
    localparam logic [3:0] CODE_DIFF = 4'd10;

    // lane of each kept result, as the round schedule places them
    function automatic int lane_of(input int code);
        case (code)
            0:          return 0;
            4, 5, 8, 9: return int'(SLOT);
            default:    return 1;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    //  Scaled distances
    // ------------------------------------------------------------------------

    logic [31:0] held_inside;
    logic [31:0] held_outside;

    logic distance_clk;

    pc_clock_gate u_distance_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (distance_clk)
    );

    always_ff @(posedge distance_clk) begin
        held_inside  <= load_inside_scaled;
        held_outside <= load_outside_scaled;
    end

    // An early start builds its first operations in the load cycle.
    assign inside_scaled  = bypass ? load_inside_scaled : held_inside;
    assign outside_scaled = bypass ? load_outside_scaled : held_outside;

    // ------------------------------------------------------------------------
    //  Result capture
    // ------------------------------------------------------------------------

    logic [1:0]       hit;
    logic [1:0][3:0]  hit_code;
    logic [31:0]      result_word [11];

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            hit[k]      = results[k].valid && results[k].client == CLIENT_CLIP && results[k].tap
                       && results[k].tap_id[5] && results[k].tap_id[4] == SLOT;
            hit_code[k] = results[k].tap_id[3:0];
        end
    end

    // one clock gate a kept word; X and Y come through the snaps
    for (genvar c = 0; c < 11; c++) begin : g_result
        if (c == 6 || c == 7) begin : g_snapped
            assign result_word[c] = 32'd0;
        end else begin : g_word
            localparam int LANE = lane_of(c);

            logic        word_clk;
            logic [31:0] value;

            pc_clock_gate u_gate (
                .clk         (clk),
                .enable      (hit[LANE] && hit_code[LANE] == 4'(c)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                value <= results[LANE].value;
            end

            assign result_word[c] = value;
        end
    end

    logic [23:0] screen_x;
    logic [23:0] screen_y;
    logic        screen_x_clk;
    logic        screen_y_clk;

    pc_clock_gate u_screen_x_gate (
        .clk         (clk),
        .enable      (screen_x_write),
        .test_enable (scan_en),
        .gated_clk   (screen_x_clk)
    );

    pc_clock_gate u_screen_y_gate (
        .clk         (clk),
        .enable      (screen_y_write),
        .test_enable (scan_en),
        .gated_clk   (screen_y_clk)
    );

    always_ff @(posedge screen_x_clk) begin
        screen_x <= snapped_x;
    end

    always_ff @(posedge screen_y_clk) begin
        screen_y <= snapped_y;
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

    // ------------------------------------------------------------------------
    //  Completion
    // ------------------------------------------------------------------------

    // Z is issued after every other result of the slot, in a later bundle
    // than X and Y, so their snapped words are written when done is seen.
    always_ff @(posedge clk) begin
        if (reset || load) begin
            done       <= 1'b0;
            not_finite <= 1'b0;
        end else begin
            if (hit[SLOT] && hit_code[SLOT] == CODE_Z) begin
                done <= 1'b1;
            end
            for (int k = 0; k < 2; k++) begin
                if (hit[k] && hit_code[k] != CODE_DIFF && results[k].value[30:23] == 8'hff) begin
                    not_finite <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    //  Difference check
    // ------------------------------------------------------------------------

    // s = dA' - dB' is left out of not_finite, because the scaled distances
    // keep it finite. A fault there would not show at the ports, so every
    // simulation asserts it.
    for (genvar k = 0; k < 2; k++) begin : g_difference
        always @(posedge clk) begin
            if (!reset && hit[k] && hit_code[k] == CODE_DIFF) begin
                difference_finite : assert (results[k].value[30:23] != 8'hff)
                else $error("s = %h is not finite at an intersection", results[k].value);
            end
        end
    end

endmodule
