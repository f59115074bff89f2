// ============================================================================
//  pc_exec_core.sv
//  Execution core: issue, scoreboard, operands and units
// ============================================================================

module pc_exec_core #(
    parameter int LANES = 2
) (
    input  logic                            clk,
    input  logic                            reset,
    input  logic                            scan_en,

    input  logic                            clip_bundle_valid,
    input  pc_pkg::lane_op_t  [LANES-1:0]   clip_lane_ops,
    input  pc_pkg::recip_op_t               clip_recip_op,
    output logic                            clip_bundle_issue,

    input  logic                            vertex_bundle_valid,
    input  pc_pkg::lane_op_t  [LANES-1:0]   vertex_lane_ops,
    input  pc_pkg::recip_op_t               vertex_recip_op,
    output logic                            vertex_bundle_issue,

    input  pc_pkg::load_op_t                config_load,

    output pc_pkg::result_t   [LANES:0]     results
);

    import pc_pkg::*;

    localparam int READ_PORTS  = 3 * LANES + 1;
    localparam int WRITE_PORTS = LANES + 2;
    localparam int RECIP_READ  = 3 * LANES;
    localparam int RECIP_WRITE = LANES;
    localparam int LOAD_WRITE  = LANES + 1;

    typedef struct packed {
        logic                client;
        logic                write_reg;
        logic [4:0]          dest;
        logic                tap;
        logic [TAP_BITS-1:0] tap_id;
    } tag_t;

    localparam int TAG_BITS = $bits(tag_t);

    logic [READ_PORTS-1:0][4:0]   read_index;
    logic [READ_PORTS-1:0][31:0]  read_data;
    logic [WRITE_PORTS-1:0]       write_enable;
    logic [WRITE_PORTS-1:0][4:0]  write_index;
    logic [WRITE_PORTS-1:0][31:0] write_data;

    logic [31:0] pending;
    logic [31:0] written_back;
    logic [31:0] busy;
    logic [31:0] pending_set;

    // ------------------------------------------------------------------------
    //  Hazard checks
    // ------------------------------------------------------------------------

    function automatic logic operand_busy(operand_t operand, logic [31:0] busy_mask);
        return !operand.immediate && busy_mask[operand.index];
    endfunction

    function automatic logic lane_op_busy(lane_op_t op, logic [31:0] busy_mask);
        return op.valid
            && (operand_busy(op.a, busy_mask)
                || operand_busy(op.b, busy_mask)
                || operand_busy(op.c, busy_mask)
                || (op.write_reg && busy_mask[op.dest]));
    endfunction

    function automatic logic recip_op_busy(recip_op_t op, logic [31:0] busy_mask);
        return op.valid
            && (operand_busy(op.a, busy_mask)
                || (op.write_reg && busy_mask[op.dest]));
    endfunction

    // ------------------------------------------------------------------------
    //  Issue
    // ------------------------------------------------------------------------

    // A register written back this cycle is bypassed, so it no longer blocks.
    assign busy = pending & ~written_back;

    logic clip_blocked;
    logic vertex_blocked;
    logic vertex_conflict;

    always_comb begin
        clip_blocked    = recip_op_busy(clip_recip_op, busy);
        vertex_blocked  = recip_op_busy(vertex_recip_op, busy);
        vertex_conflict = clip_bundle_valid && clip_recip_op.valid && vertex_recip_op.valid;
        for (int k = 0; k < LANES; k++) begin
            clip_blocked    = clip_blocked || lane_op_busy(clip_lane_ops[k], busy);
            vertex_blocked  = vertex_blocked || lane_op_busy(vertex_lane_ops[k], busy);
            vertex_conflict = vertex_conflict
                           || (clip_bundle_valid && clip_lane_ops[k].valid && vertex_lane_ops[k].valid);
        end
    end

    assign clip_bundle_issue   = clip_bundle_valid && !clip_blocked;
    assign vertex_bundle_issue = vertex_bundle_valid && !vertex_conflict && !vertex_blocked;

    // ------------------------------------------------------------------------
    //  Operand selection
    // ------------------------------------------------------------------------

    // The client select depends only on the bundle registers, so the read
    // index does not wait for the scoreboard.
    logic     [LANES-1:0] lane_from_clip;
    lane_op_t [LANES-1:0] lane_op;
    logic     [LANES-1:0] lane_issue;
    logic                 recip_from_clip;
    recip_op_t            recip_op;
    logic                 recip_issue;

    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            lane_from_clip[k] = clip_bundle_valid && clip_lane_ops[k].valid;
            lane_op[k]        = lane_from_clip[k] ? clip_lane_ops[k] : vertex_lane_ops[k];
            lane_issue[k]     = (clip_bundle_issue && clip_lane_ops[k].valid)
                             || (vertex_bundle_issue && vertex_lane_ops[k].valid);
            read_index[3 * k]     = lane_op[k].a.index;
            read_index[3 * k + 1] = lane_op[k].b.index;
            read_index[3 * k + 2] = lane_op[k].c.index;
        end
        recip_from_clip        = clip_bundle_valid && clip_recip_op.valid;
        recip_op               = recip_from_clip ? clip_recip_op : vertex_recip_op;
        recip_issue            = (clip_bundle_issue && clip_recip_op.valid)
                              || (vertex_bundle_issue && vertex_recip_op.valid);
        read_index[RECIP_READ] = recip_op.a.index;
    end

    // ------------------------------------------------------------------------
    //  Scoreboard
    // ------------------------------------------------------------------------

    always_comb begin
        pending_set = '0;
        for (int k = 0; k < LANES; k++) begin
            if (lane_issue[k] && lane_op[k].write_reg) begin
                pending_set[lane_op[k].dest] = 1'b1;
            end
        end
        if (recip_issue && recip_op.write_reg) begin
            pending_set[recip_op.dest] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pending <= '0;
        end else begin
            pending <= busy | pending_set;
        end
    end

    // ------------------------------------------------------------------------
    //  Register file
    // ------------------------------------------------------------------------

    pc_regfile #(
        .READ_PORTS  (READ_PORTS),
        .WRITE_PORTS (WRITE_PORTS)
    ) u_regfile (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .read_index   (read_index),
        .read_data    (read_data),
        .write_enable (write_enable),
        .write_index  (write_index),
        .write_data   (write_data)
    );

    // ------------------------------------------------------------------------
    //  FMA lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0] lane_out_valid;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        logic        operand_clk;
        logic        issued;
        logic [31:0] operand_a;
        logic [31:0] operand_b;
        logic [31:0] operand_c;
        logic        negate_product;
        logic        negate_addend;
        tag_t        tag;
        logic [31:0] out_value;
        tag_t        out_tag;

        // operand registers
        pc_clock_gate u_operand_gate (
            .clk         (clk),
            .enable      (lane_issue[k]),
            .test_enable (scan_en),
            .gated_clk   (operand_clk)
        );

        always_ff @(posedge operand_clk) begin
            operand_a      <= lane_op[k].a.immediate ? lane_op[k].a.value : read_data[3 * k];
            operand_b      <= lane_op[k].b.immediate ? lane_op[k].b.value : read_data[3 * k + 1];
            operand_c      <= lane_op[k].c.immediate ? lane_op[k].c.value : read_data[3 * k + 2];
            negate_product <= lane_op[k].negate_product;
            negate_addend  <= lane_op[k].negate_addend;
            tag.client     <= lane_from_clip[k] ? CLIENT_CLIP : CLIENT_VERTEX;
            tag.write_reg  <= lane_op[k].write_reg;
            tag.dest       <= lane_op[k].dest;
            tag.tap        <= lane_op[k].tap;
            tag.tap_id     <= lane_op[k].tap_id;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                issued <= 1'b0;
            end else begin
                issued <= lane_issue[k];
            end
        end

        pc_fma_lane #(
            .TAG_BITS (TAG_BITS)
        ) u_lane (
            .clk               (clk),
            .reset             (reset),
            .scan_en           (scan_en),
            .in_valid          (issued),
            .in_a              (operand_a),
            .in_b              (operand_b),
            .in_c              (operand_c),
            .in_negate_product (negate_product),
            .in_negate_addend  (negate_addend),
            .in_tag            (tag),
            .out_valid         (lane_out_valid[k]),
            .out_value         (out_value),
            .out_tag           (out_tag)
        );

        // write back and result bus
        assign write_enable[k] = lane_out_valid[k] && out_tag.write_reg;
        assign write_index[k]  = out_tag.dest;
        assign write_data[k]   = out_value;

        assign results[k].valid     = lane_out_valid[k];
        assign results[k].client    = out_tag.client;
        assign results[k].write_reg = out_tag.write_reg;
        assign results[k].dest      = out_tag.dest;
        assign results[k].tap       = out_tag.tap;
        assign results[k].tap_id    = out_tag.tap_id;
        assign results[k].value     = out_value;
    end

    // ------------------------------------------------------------------------
    //  Reciprocal
    // ------------------------------------------------------------------------

    logic        recip_operand_clk;
    logic        recip_issued;
    logic [31:0] recip_operand;
    tag_t        recip_tag;
    logic        recip_out_valid;
    logic [31:0] recip_out_value;
    tag_t        recip_out_tag;

    pc_clock_gate u_recip_operand_gate (
        .clk         (clk),
        .enable      (recip_issue),
        .test_enable (scan_en),
        .gated_clk   (recip_operand_clk)
    );

    always_ff @(posedge recip_operand_clk) begin
        recip_operand       <= recip_op.a.immediate ? recip_op.a.value : read_data[RECIP_READ];
        recip_tag.client    <= recip_from_clip ? CLIENT_CLIP : CLIENT_VERTEX;
        recip_tag.write_reg <= recip_op.write_reg;
        recip_tag.dest      <= recip_op.dest;
        recip_tag.tap       <= recip_op.tap;
        recip_tag.tap_id    <= recip_op.tap_id;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            recip_issued <= 1'b0;
        end else begin
            recip_issued <= recip_issue;
        end
    end

    pc_recip #(
        .TAG_BITS (TAG_BITS)
    ) u_recip (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (recip_issued),
        .in_a      (recip_operand),
        .in_tag    (recip_tag),
        .out_valid (recip_out_valid),
        .out_value (recip_out_value),
        .out_tag   (recip_out_tag)
    );

    assign write_enable[RECIP_WRITE] = recip_out_valid && recip_out_tag.write_reg;
    assign write_index[RECIP_WRITE]  = recip_out_tag.dest;
    assign write_data[RECIP_WRITE]   = recip_out_value;

    assign results[LANES].valid     = recip_out_valid;
    assign results[LANES].client    = recip_out_tag.client;
    assign results[LANES].write_reg = recip_out_tag.write_reg;
    assign results[LANES].dest      = recip_out_tag.dest;
    assign results[LANES].tap       = recip_out_tag.tap;
    assign results[LANES].tap_id    = recip_out_tag.tap_id;
    assign results[LANES].value     = recip_out_value;

    // ------------------------------------------------------------------------
    //  Configuration load
    // ------------------------------------------------------------------------

    logic        load_valid;
    logic [4:0]  load_dest;
    logic [31:0] load_value;

    always_ff @(posedge clk) begin
        if (reset) begin
            load_valid <= 1'b0;
        end else begin
            load_valid <= config_load.valid;
        end
    end

    always_ff @(posedge clk) begin
        load_dest  <= config_load.dest;
        load_value <= config_load.value;
    end

    assign write_enable[LOAD_WRITE] = load_valid;
    assign write_index[LOAD_WRITE]  = load_dest;
    assign write_data[LOAD_WRITE]   = load_value;

    // ------------------------------------------------------------------------
    //  Scoreboard clear at write-back
    // ------------------------------------------------------------------------

    always_comb begin
        written_back = '0;
        for (int k = 0; k < LANES; k++) begin
            if (write_enable[k]) begin
                written_back[write_index[k]] = 1'b1;
            end
        end
        if (write_enable[RECIP_WRITE]) begin
            written_back[write_index[RECIP_WRITE]] = 1'b1;
        end
    end

endmodule
