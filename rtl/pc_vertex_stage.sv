// ============================================================================
//  pc_vertex_stage.sv
//  Vertex classification, transform schedule and store writes
// ============================================================================

module pc_vertex_stage (
    input  logic                            clk,
    input  logic                            reset,

    input  logic                            vtx_valid,
    output logic                            vtx_ready,
    input  logic [135:0]                    vtx_data,

    input  logic                            hold_input,
    input  pc_pkg::config_t                 active_config,

    output logic                            bundle_valid,
    output pc_pkg::lane_op_t  [1:0]         bundle_lane_ops,
    output pc_pkg::recip_op_t               bundle_recip_op,
    input  logic                            bundle_issue,

    input  pc_pkg::result_t   [2:0]         results,

    output logic                            store_write_valid,
    input  logic                            store_write_ready,
    output logic                            store_write_drop,
    output logic [6:0]                      store_write_slot,
    output pc_pkg::clip_word_t              store_write_clip,
    output pc_pkg::screen_word_t            store_write_screen,

    output logic [7:0]                      accepted_count,

    output logic                            war_query_valid,
    output logic [6:0]                      war_query_slot,
    output logic [7:0]                      war_query_number,
    input  logic                            war_clear,

    output logic                            idle,
    output logic                            vertex_accepted,
    output logic                            slot_error
);

    import pc_pkg::*;

    localparam int ENTRIES = 8;

    // vertex registers
    localparam logic [4:0] REG_RW = 5'd8;
    localparam logic [4:0] REG_PX = 5'd11;
    localparam logic [4:0] REG_PY = 5'd13;
    localparam logic [4:0] REG_PZ = 5'd15;

    // tap kinds in tap_id[5:4], entry in tap_id[2:0]
    localparam logic [1:0] TAP_X  = 2'd0;
    localparam logic [1:0] TAP_Y  = 2'd1;
    localparam logic [1:0] TAP_Z  = 2'd2;
    localparam logic [1:0] TAP_RW = 2'd3;

    localparam int RESULT_LANE1 = 1;
    localparam int RESULT_RECIP = 2;

    // ------------------------------------------------------------------------
    //  Input buffer
    // ------------------------------------------------------------------------

    logic         input_valid;
    logic [135:0] input_data;
    logic         accept;
    logic         start_vertex;
    logic         input_next_valid;

    assign accept           = vtx_valid && vtx_ready;
    assign vertex_accepted  = accept;
    assign input_next_valid = (input_valid && !start_vertex) || accept;

    always_ff @(posedge clk) begin
        if (reset) begin
            input_valid     <= 1'b0;
            vtx_ready       <= 1'b0;
            accepted_count  <= '0;
        end else begin
            input_valid     <= input_next_valid;
            vtx_ready       <= !hold_input && !input_next_valid;
            if (accept) begin
                accepted_count <= accepted_count + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            input_data <= vtx_data;
        end
    end

    // ------------------------------------------------------------------------
    //  Classification
    // ------------------------------------------------------------------------

    logic [9:0] input_outcodes;
    logic       input_non_finite;
    logic       input_w_zero;

    pc_vertex_classify u_classify (
        .x          (input_data[31:0]),
        .y          (input_data[63:32]),
        .z          (input_data[95:64]),
        .w          (input_data[127:96]),
        .guard_x    (active_config.guard_x),
        .guard_y    (active_config.guard_y),
        .outcodes   (input_outcodes),
        .non_finite (input_non_finite),
        .w_zero     (input_w_zero)
    );

    // ------------------------------------------------------------------------
    //  Entries in acceptance order
    // ------------------------------------------------------------------------

    logic [31:0] entry_x        [ENTRIES];
    logic [31:0] entry_y        [ENTRIES];
    logic [31:0] entry_z        [ENTRIES];
    logic [31:0] entry_w        [ENTRIES];
    logic [7:0]  entry_slot     [ENTRIES];
    logic [9:0]  entry_outcodes [ENTRIES];
    logic        entry_non_finite [ENTRIES];
    logic        entry_w_zero   [ENTRIES];
    logic        entry_divide   [ENTRIES];
    logic [31:0] entry_inv_w    [ENTRIES];
    logic [23:0] entry_screen_x [ENTRIES];
    logic [23:0] entry_screen_y [ENTRIES];
    logic [31:0] entry_screen_z [ENTRIES];
    logic [ENTRIES-1:0] entry_done;

    logic [2:0] allocate_pointer;
    logic [2:0] retire_pointer;
    logic [3:0] occupancy;
    logic       room;
    logic       retire;
    logic [7:0] retired_number;

    assign room = occupancy != 4'(ENTRIES);

    always_ff @(posedge clk) begin
        if (reset) begin
            allocate_pointer <= '0;
            retire_pointer   <= '0;
            occupancy        <= '0;
            retired_number   <= '0;
        end else begin
            if (start_vertex) begin
                allocate_pointer <= allocate_pointer + 3'd1;
            end
            if (retire) begin
                retire_pointer <= retire_pointer + 3'd1;
                retired_number <= retired_number + 8'd1;
            end
            occupancy <= occupancy + 4'(start_vertex) - 4'(retire);
        end
    end

    always_ff @(posedge clk) begin
        if (start_vertex) begin
            entry_x[allocate_pointer]          <= input_data[31:0];
            entry_y[allocate_pointer]          <= input_data[63:32];
            entry_z[allocate_pointer]          <= input_data[95:64];
            entry_w[allocate_pointer]          <= input_data[127:96];
            entry_slot[allocate_pointer]       <= input_data[135:128];
            entry_outcodes[allocate_pointer]   <= input_outcodes;
            entry_non_finite[allocate_pointer] <= input_non_finite;
            entry_w_zero[allocate_pointer]     <= input_w_zero;
        end
    end

    // ------------------------------------------------------------------------
    //  Result capture
    // ------------------------------------------------------------------------

    logic        lane_tap;
    logic [1:0]  lane_tap_kind;
    logic [2:0]  lane_tap_entry;
    logic [31:0] lane_value;
    logic        lane_non_finite;
    logic [23:0] lane_snapped;
    logic        recip_tap;
    logic [2:0]  recip_tap_entry;
    logic [31:0] recip_value;

    assign lane_tap        = results[RESULT_LANE1].valid && results[RESULT_LANE1].tap
                          && results[RESULT_LANE1].client == CLIENT_VERTEX;
    assign lane_tap_kind   = results[RESULT_LANE1].tap_id[5:4];
    assign lane_tap_entry  = results[RESULT_LANE1].tap_id[2:0];
    assign lane_value      = results[RESULT_LANE1].value;
    assign lane_non_finite = lane_value[30:23] == 8'hff;
    assign recip_tap       = results[RESULT_RECIP].valid && results[RESULT_RECIP].tap
                          && results[RESULT_RECIP].client == CLIENT_VERTEX;
    assign recip_tap_entry = results[RESULT_RECIP].tap_id[2:0];
    assign recip_value     = results[RESULT_RECIP].value;

    pc_snap u_snap (
        .value (lane_value),
        .fixed (lane_snapped)
    );

    always_ff @(posedge clk) begin
        if (recip_tap) begin
            entry_inv_w[recip_tap_entry] <= recip_value;
        end
        if (lane_tap && lane_tap_kind == TAP_X) begin
            entry_screen_x[lane_tap_entry] <= lane_snapped;
        end
        if (lane_tap && lane_tap_kind == TAP_Y) begin
            entry_screen_y[lane_tap_entry] <= lane_snapped;
        end
        if (lane_tap && lane_tap_kind == TAP_Z) begin
            entry_screen_z[lane_tap_entry] <= lane_value;
        end
    end

    // The divide flag collects rw, X, Y and Z, which never arrive in the
    // cycle that allocates their entry.
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (start_vertex && allocate_pointer == 3'(e)) begin
                entry_divide[e] <= 1'b0;
            end else if ((recip_tap && recip_tap_entry == 3'(e) && recip_value[30:23] == 8'hff)
                      || (lane_tap && lane_tap_entry == 3'(e) && lane_non_finite)) begin
                entry_divide[e] <= 1'b1;
            end
        end
    end

    // Z is the last result of a vertex on its lane.
    always_ff @(posedge clk) begin
        if (reset) begin
            entry_done <= '0;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (start_vertex && allocate_pointer == 3'(e)) begin
                    entry_done[e] <= 1'b0;
                end else if (lane_tap && lane_tap_kind == TAP_Z && lane_tap_entry == 3'(e)) begin
                    entry_done[e] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    //  Transform schedule
    // ------------------------------------------------------------------------

    // The window holds the vertices of slots j to j-4 for the bundle in the
    // bundle register: rw of j, products of j-2, viewport of j-4.
    logic [1:0]       phase;
    logic [4:0]       window_present;
    logic [4:0][2:0]  window_entry;
    logic [1:0]       slot_mod3;
    logic             slot_mod2;

    logic             advance;
    logic             new_slot;
    logic [1:0]       next_phase;
    logic [4:0]       next_present;
    logic [4:0][2:0]  next_entry;
    logic [1:0]       next_mod3;
    logic             next_mod2;
    logic             next_valid;

    assign advance  = !bundle_valid || bundle_issue;
    assign new_slot = !bundle_valid || phase == 2'd2;

    always_comb begin
        start_vertex = 1'b0;
        next_phase   = phase + 2'd1;
        next_present = window_present;
        next_entry   = window_entry;
        next_mod3    = slot_mod3;
        next_mod2    = slot_mod2;
        if (new_slot) begin
            start_vertex = advance && input_valid && room;
            next_phase   = 2'd0;
            next_present = {window_present[3:0], input_valid && room};
            next_entry   = {window_entry[3:0], allocate_pointer};
            next_mod3    = slot_mod3 == 2'd2 ? 2'd0 : slot_mod3 + 2'd1;
            next_mod2    = !slot_mod2;
        end
        next_valid = |next_present;
    end

    // ------------------------------------------------------------------------
    //  Bundle formation
    // ------------------------------------------------------------------------

    logic [4:0]  product_register;
    logic [4:0]  scale_register;
    logic [4:0]  offset_register;
    logic [1:0]  coordinate_kind;
    logic [31:0] product_operand;
    logic [1:0]  previous_mod3;

    lane_op_t  [1:0] next_lane_ops;
    recip_op_t       next_recip_op;

    always_comb begin
        case (next_phase)
            2'd0: begin
                product_register = REG_PX + 5'(next_mod2);
                scale_register   = REG_SX;
                offset_register  = REG_OX;
                coordinate_kind  = TAP_X;
                product_operand  = entry_x[next_entry[2]];
            end
            2'd1: begin
                product_register = REG_PY + 5'(next_mod2);
                scale_register   = REG_SY;
                offset_register  = REG_OY;
                coordinate_kind  = TAP_Y;
                product_operand  = entry_y[next_entry[2]];
            end
            default: begin
                product_register = REG_PZ + 5'(next_mod2);
                scale_register   = REG_SZ;
                offset_register  = REG_OZ;
                coordinate_kind  = TAP_Z;
                product_operand  = entry_z[next_entry[2]];
            end
        endcase

        // rw of the vertex two slots back sits at (j - 2) mod 3 = (j + 1) mod 3
        previous_mod3 = next_mod3 == 2'd2 ? 2'd0 : next_mod3 + 2'd1;

        // lane 0: product of vertex j-2
        next_lane_ops[0]                 = '0;
        next_lane_ops[0].valid           = next_present[2];
        next_lane_ops[0].a.immediate     = 1'b1;
        next_lane_ops[0].a.value         = product_operand;
        next_lane_ops[0].b.index         = REG_RW + 5'(previous_mod3);
        next_lane_ops[0].c.immediate     = 1'b1;
        next_lane_ops[0].c.value         = FP_NEG_ZERO;
        next_lane_ops[0].write_reg       = 1'b1;
        next_lane_ops[0].dest            = product_register;

        // lane 1: viewport of vertex j-4, tapped
        next_lane_ops[1]                 = '0;
        next_lane_ops[1].valid           = next_present[4];
        next_lane_ops[1].a.index         = product_register;
        next_lane_ops[1].b.index         = scale_register;
        next_lane_ops[1].c.index         = offset_register;
        next_lane_ops[1].tap             = 1'b1;
        next_lane_ops[1].tap_id          = {coordinate_kind, 1'b0, next_entry[4]};

        // reciprocal of the new vertex, tapped
        next_recip_op                    = '0;
        next_recip_op.valid              = next_present[0] && next_phase == 2'd0;
        next_recip_op.a.immediate        = 1'b1;
        next_recip_op.a.value            = input_data[127:96];
        next_recip_op.write_reg          = 1'b1;
        next_recip_op.dest               = REG_RW + 5'(next_mod3);
        next_recip_op.tap                = 1'b1;
        next_recip_op.tap_id             = {TAP_RW, 1'b0, next_entry[0]};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bundle_valid   <= 1'b0;
            phase          <= '0;
            window_present <= '0;
            slot_mod3      <= '0;
            slot_mod2      <= 1'b0;
        end else if (advance) begin
            bundle_valid   <= next_valid;
            phase          <= next_phase;
            window_present <= next_present;
            if (next_valid) begin
                slot_mod3 <= next_mod3;
                slot_mod2 <= next_mod2;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            window_entry    <= next_entry;
            bundle_lane_ops <= next_lane_ops;
            bundle_recip_op <= next_recip_op;
        end
    end

    // ------------------------------------------------------------------------
    //  Store write in order
    // ------------------------------------------------------------------------

    logic head_present;
    logic head_drop;

    assign head_present = occupancy != 0;
    assign head_drop    = entry_slot[retire_pointer][7];

    assign war_query_valid  = head_present && !head_drop;
    assign war_query_slot   = entry_slot[retire_pointer][6:0];
    assign war_query_number = retired_number;

    assign store_write_valid = head_present && entry_done[retire_pointer] && (head_drop || war_clear);
    assign store_write_drop  = head_drop;
    assign store_write_slot  = entry_slot[retire_pointer][6:0];
    assign retire            = store_write_valid && store_write_ready;

    assign store_write_clip.x = entry_x[retire_pointer];
    assign store_write_clip.y = entry_y[retire_pointer];
    assign store_write_clip.z = entry_z[retire_pointer];
    assign store_write_clip.w = entry_w[retire_pointer];

    assign store_write_screen.spare       = '0;
    assign store_write_screen.divide_flag = entry_divide[retire_pointer];
    assign store_write_screen.w_zero      = entry_w_zero[retire_pointer];
    assign store_write_screen.non_finite  = entry_non_finite[retire_pointer];
    assign store_write_screen.outcodes    = entry_outcodes[retire_pointer];
    assign store_write_screen.inv_w       = entry_inv_w[retire_pointer];
    assign store_write_screen.z           = entry_screen_z[retire_pointer];
    assign store_write_screen.y           = entry_screen_y[retire_pointer];
    assign store_write_screen.x           = entry_screen_x[retire_pointer];

    // ------------------------------------------------------------------------
    //  Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_error <= 1'b0;
        end else begin
            slot_error <= retire && head_drop;
        end
    end

    // A vertex can still be taken while vtx_ready is high, so the stage is
    // idle only once hold_input has lowered it.
    assign idle = !vtx_ready && !input_valid && !head_present && !bundle_valid;

endmodule
