// ============================================================================
//  pc_ahb_regs.sv
//  AHB-Lite configuration slave and clock crossings
// ============================================================================

module pc_ahb_regs (
    // AHB-Lite slave
    input  logic              hclk,
    input  logic              hresetn,
    input  logic              hsel,
    input  logic [11:0]       haddr,
    input  logic [1:0]        htrans,
    input  logic              hwrite,
    input  logic [2:0]        hsize,
    input  logic [31:0]       hwdata,
    input  logic              hready,
    output logic              hreadyout,
    output logic              hresp,
    output logic [31:0]       hrdata,

    // core clock and reset
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    // commit apply
    input  logic              core_idle,
    output logic              hold_input,
    output pc_pkg::load_op_t  config_load,
    output pc_pkg::config_t   active_config,

    // events
    input  logic              vertex_accepted,
    input  logic              triangle_in,
    input  logic [1:0]        culled_increment,
    input  logic              clipped,
    input  logic              triangle_out,
    input  logic              vertex_slot_error,
    input  logic              index_slot_error,
    input  logic              unwritten_error
);

    import pc_pkg::*;

    // ========================================================================
    //  Register map
    // ========================================================================

    localparam logic [4:0] INDEX_GUARD   = 5'd6;
    localparam logic [4:0] INDEX_CULL    = 5'd7;
    localparam logic [4:0] INDEX_COMMIT  = 5'd8;
    localparam logic [4:0] INDEX_STATUS  = 5'd9;
    localparam logic [4:0] INDEX_ERRORS  = 5'd10;
    localparam logic [4:0] INDEX_ID      = 5'd11;
    localparam logic [4:0] INDEX_LAST    = 5'd16;

    localparam logic [31:0] BLOCK_ID     = 32'h5043_0300;

    // ========================================================================
    //  AHB-Lite slave
    // ========================================================================

    logic             address_phase;
    logic [4:0]       address_index;
    logic             address_mapped;
    logic             address_error;
    logic             commit_start;
    logic             commit_busy;

    logic             data_valid;
    logic             data_write;
    logic [4:0]       data_index;
    logic             error_first;
    logic             error_second;

    // address phase
    assign address_phase  = hsel && htrans[1] && hready;
    assign address_index  = haddr[6:2];
    assign address_mapped = haddr[11:7] == 5'd0 && haddr[1:0] == 2'd0 && address_index <= INDEX_LAST;

    // A commit whose write completes in this cycle already counts as in
    // flight for the next address phase.
    assign commit_start  = data_valid && data_write && data_index == INDEX_COMMIT && hwdata[0];
    assign address_error = !address_mapped
                        || hsize != 3'b010
                        || (hwrite && address_index == INDEX_COMMIT && (commit_busy || commit_start));

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            data_valid   <= 1'b0;
            data_write   <= 1'b0;
            data_index   <= 5'd0;
            error_first  <= 1'b0;
            error_second <= 1'b0;
        end else begin
            data_valid   <= address_phase && !address_error;
            data_write   <= hwrite;
            data_index   <= address_index;
            error_first  <= address_phase && address_error;
            error_second <= error_first;
        end
    end

    // two-cycle error response
    assign hreadyout = !error_first;
    assign hresp     = error_first || error_second;

    // ========================================================================
    //  Shadow registers
    // ========================================================================

    logic [5:0][31:0] viewport;
    logic [1:0]       guard;
    logic [2:0]       cull;
    logic [5:0]       viewport_clk;
    logic             write_strobe;

    assign write_strobe = data_valid && data_write;

    // one gated clock per word, open during reset to load the defaults
    for (genvar word = 0; word < 6; word++) begin : g_viewport
        pc_clock_gate u_gate (
            .clk         (hclk),
            .enable      (!hresetn || (write_strobe && data_index == 5'(word))),
            .test_enable (scan_en),
            .gated_clk   (viewport_clk[word])
        );

        logic [31:0] value;

        always_ff @(posedge viewport_clk[word]) begin
            if (!hresetn) begin
                value <= (word % 2 == 0) ? FP_ONE : 32'd0;
            end else begin
                value <= hwdata;
            end
        end

        assign viewport[word] = value;
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            guard <= 2'd0;
            cull  <= 3'd0;
        end else if (write_strobe) begin
            if (data_index == INDEX_GUARD) begin
                guard <= hwdata[1:0];
            end
            if (data_index == INDEX_CULL) begin
                cull <= hwdata[2:0];
            end
        end
    end

    // ========================================================================
    //  Commit crossing
    // ========================================================================

    logic             commit_request;
    logic             commit_ack;
    logic [5:0][31:0] held_viewport;
    logic [1:0]       held_guard;
    logic [2:0]       held_cull;
    logic             held_clear_errors;

    pc_commit_send u_commit_send (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .scan_en           (scan_en),
        .start             (commit_start),
        .viewport          (viewport),
        .guard             (guard),
        .cull              (cull),
        .clear_errors      (hwdata[1]),
        .busy              (commit_busy),
        .commit_request    (commit_request),
        .commit_ack        (commit_ack),
        .held_viewport     (held_viewport),
        .held_guard        (held_guard),
        .held_cull         (held_cull),
        .held_clear_errors (held_clear_errors)
    );

    logic             clear_errors;
    logic             commit_waiting;

    pc_commit_apply u_commit_apply (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .commit_request    (commit_request),
        .commit_ack        (commit_ack),
        .held_viewport     (held_viewport),
        .held_guard        (held_guard),
        .held_cull         (held_cull),
        .held_clear_errors (held_clear_errors),
        .core_idle         (core_idle),
        .hold_input        (hold_input),
        .config_load       (config_load),
        .active_config     (active_config),
        .clear_errors      (clear_errors),
        .commit_waiting    (commit_waiting)
    );

    // ========================================================================
    //  Counters and snapshot crossing
    // ========================================================================

    logic [4:0][31:0] counters;
    logic [2:0]       errors;
    logic [9:0]       core_status;

    pc_event_counters u_event_counters (
        .clk               (clk),
        .reset             (reset),
        .vertex_accepted   (vertex_accepted),
        .triangle_in       (triangle_in),
        .culled_increment  (culled_increment),
        .clipped           (clipped),
        .triangle_out      (triangle_out),
        .vertex_slot_error (vertex_slot_error),
        .index_slot_error  (index_slot_error),
        .unwritten_error   (unwritten_error),
        .clear_errors      (clear_errors),
        .counters          (counters),
        .errors            (errors)
    );

    // STATUS[11:2] as seen in the core
    assign core_status = {
        active_config.front_cw,
        active_config.cull_mode,
        active_config.guard_y,
        active_config.guard_x,
        commit_waiting
    };

    logic             snapshot_request;
    logic             snapshot_ack;
    logic [4:0][31:0] held_counters;
    logic [2:0]       held_errors;
    logic [9:0]       held_status;

    pc_snapshot_send u_snapshot_send (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .counters         (counters),
        .errors           (errors),
        .status           (core_status),
        .snapshot_request (snapshot_request),
        .snapshot_ack     (snapshot_ack),
        .held_counters    (held_counters),
        .held_errors      (held_errors),
        .held_status      (held_status)
    );

    logic             snapshot_valid;
    logic [4:0][31:0] snapshot_counters;
    logic [2:0]       snapshot_errors;
    logic [9:0]       snapshot_status;

    pc_snapshot_receive u_snapshot_receive (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .scan_en          (scan_en),
        .snapshot_request (snapshot_request),
        .snapshot_ack     (snapshot_ack),
        .held_counters    (held_counters),
        .held_errors      (held_errors),
        .held_status      (held_status),
        .valid            (snapshot_valid),
        .counters         (snapshot_counters),
        .errors           (snapshot_errors),
        .status           (snapshot_status)
    );

    // core reset as seen on the fabric side
    logic core_in_reset;

    pc_sync u_core_reset_sync (
        .clk   (hclk),
        .reset (1'b0),
        .d     (reset),
        .q     (core_in_reset)
    );

    // ========================================================================
    //  Read data
    // ========================================================================

    logic [31:0] read_word;

    // Snapshot words read as zero until the first capture after hresetn,
    // because the capture register itself is never reset.
    always_comb begin
        case (data_index)
            5'd0:         read_word = viewport[0];
            5'd1:         read_word = viewport[1];
            5'd2:         read_word = viewport[2];
            5'd3:         read_word = viewport[3];
            5'd4:         read_word = viewport[4];
            5'd5:         read_word = viewport[5];
            INDEX_GUARD:  read_word = {30'd0, guard};
            INDEX_CULL:   read_word = {29'd0, cull};
            INDEX_COMMIT: read_word = {31'd0, commit_busy};
            INDEX_STATUS: read_word = {19'd0, snapshot_valid, snapshot_valid ? snapshot_status : 10'd0, commit_busy, core_in_reset};
            INDEX_ERRORS: read_word = {29'd0, snapshot_valid ? snapshot_errors : 3'd0};
            INDEX_ID:     read_word = BLOCK_ID;
            5'd12:        read_word = snapshot_valid ? snapshot_counters[0] : 32'd0;
            5'd13:        read_word = snapshot_valid ? snapshot_counters[1] : 32'd0;
            5'd14:        read_word = snapshot_valid ? snapshot_counters[2] : 32'd0;
            5'd15:        read_word = snapshot_valid ? snapshot_counters[3] : 32'd0;
            INDEX_LAST:   read_word = snapshot_valid ? snapshot_counters[4] : 32'd0;
            default:      read_word = 32'd0;
        endcase
    end

    assign hrdata = (data_valid && !data_write) ? read_word : 32'd0;

endmodule
