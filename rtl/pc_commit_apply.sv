// ============================================================================
//  pc_commit_apply.sv
//  Commit capture and configuration load, core side
// ============================================================================

module pc_commit_apply #(
    parameter int SETTLE_CYCLES = 15
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    // crossing from the fabric side
    input  logic              commit_request,
    output logic              commit_ack,
    input  logic [5:0][31:0]  held_viewport,
    input  logic [1:0]        held_guard,
    input  logic [2:0]        held_cull,
    input  logic              held_clear_errors,

    // core
    input  logic              core_idle,
    output logic              hold_input,
    output pc_pkg::load_op_t  config_load,
    output pc_pkg::config_t   active_config,
    output logic              clear_errors,
    output logic              commit_waiting
);

    import pc_pkg::*;

    localparam logic [31:0] FP_TWO = 32'h4000_0000;

    logic             request_sync;
    logic [3:0]       settle;
    logic             capture;
    logic             capture_clk;

    logic [5:0][31:0] viewport;
    logic [1:0]       guard;
    logic [2:0]       cull;
    logic             clear_requested;

    logic             pending;
    logic             from_commit;
    logic             live;
    logic [1:0]       hold_age;
    logic             loading;
    logic [3:0]       load_count;
    logic             launch;
    logic             search_done;
    logic [2:0]       exponent_x;
    logic [2:0]       exponent_y;
    logic [31:0]      load_value;

    pc_sync u_request_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (commit_request),
        .q     (request_sync)
    );

    // A request seen just after reset may be a stale view of one that the
    // fabric side has already withdrawn. Capture only once the synchronizer
    // has settled.
    always_ff @(posedge clk) begin
        if (reset) begin
            settle <= 4'(SETTLE_CYCLES);
        end else if (settle != 4'd0) begin
            settle <= settle - 4'd1;
        end
    end

    assign capture = request_sync && !commit_ack && !pending && !reset && settle == 4'd0;

    // capture register, qualified by the synchronized request
    pc_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        viewport        <= held_viewport;
        guard           <= held_guard;
        cull            <= held_cull;
        clear_requested <= held_clear_errors;
    end

    // guard-band exponents
    pc_guard_exponent u_guard_exponent (
        .clk        (clk),
        .reset      (reset),
        .start      (capture),
        .guard      (guard),
        .scale_x    (viewport[0]),
        .offset_x   (viewport[1]),
        .scale_y    (viewport[2]),
        .offset_y   (viewport[3]),
        .done       (search_done),
        .exponent_x (exponent_x),
        .exponent_y (exponent_y)
    );

    // The input ports are held from the cycle after pending rises, so a
    // transfer accepted in that cycle shows in core_idle one cycle later.
    // Loads start only after hold_input has been high for two cycles.
    assign launch = pending && !loading && hold_age == 2'd2 && core_idle && (search_done || !from_commit);

    // register words, defaults after reset
    always_comb begin
        case (load_count[2:0])
            3'd0:    load_value = from_commit ? viewport[0] : FP_ONE;
            3'd1:    load_value = from_commit ? viewport[1] : 32'd0;
            3'd2:    load_value = from_commit ? viewport[2] : FP_ONE;
            3'd3:    load_value = from_commit ? viewport[3] : 32'd0;
            3'd4:    load_value = from_commit ? viewport[4] : FP_ONE;
            3'd5:    load_value = from_commit ? viewport[5] : 32'd0;
            3'd6:    load_value = from_commit ? {1'b0, 8'd127 + {5'd0, exponent_x}, 23'd0} : FP_TWO;
            default: load_value = from_commit ? {1'b0, 8'd127 + {5'd0, exponent_y}, 23'd0} : FP_TWO;
        endcase
    end

    // apply sequence
    always_ff @(posedge clk) begin
        if (reset) begin
            pending                 <= 1'b1;
            from_commit             <= 1'b0;
            live                    <= 1'b0;
            commit_ack              <= 1'b0;
            hold_age                <= 2'd0;
            loading                 <= 1'b0;
            load_count              <= 4'd0;
            clear_errors            <= 1'b0;
            config_load.valid       <= 1'b0;
            active_config.cull_mode <= CULL_NONE;
            active_config.front_cw  <= 1'b0;
            active_config.guard_x   <= 3'd1;
            active_config.guard_y   <= 3'd1;
        end else begin
            clear_errors      <= 1'b0;
            config_load.valid <= 1'b0;

            // capture, and a request withdrawn before the apply ends
            if (capture) begin
                pending     <= 1'b1;
                from_commit <= 1'b1;
                live        <= 1'b1;
            end else if (!request_sync) begin
                live <= 1'b0;
            end

            if (!pending) begin
                hold_age <= 2'd0;
            end else if (hold_age != 2'd2) begin
                hold_age <= hold_age + 2'd1;
            end

            if (launch) begin
                loading    <= 1'b1;
                load_count <= 4'd0;
            end

            // eight loads, then two cycles for the last to be written
            if (loading) begin
                load_count         <= load_count + 4'd1;
                config_load.valid  <= !load_count[3];
                if (load_count == 4'd9) begin
                    loading     <= 1'b0;
                    pending     <= 1'b0;
                    from_commit <= 1'b0;
                    if (from_commit) begin
                        active_config.cull_mode <= cull[1:0];
                        active_config.front_cw  <= cull[2];
                        active_config.guard_x   <= exponent_x;
                        active_config.guard_y   <= exponent_y;
                        clear_errors            <= clear_requested;
                    end
                end
            end

            // Acknowledge only a request that is still raised. One withdrawn by
            // hresetn is applied but not acknowledged.
            if (loading && load_count == 4'd9) begin
                commit_ack <= from_commit && live && request_sync;
            end else if (!request_sync) begin
                commit_ack <= 1'b0;
            end
        end
    end

    // load payload, not reset
    always_ff @(posedge clk) begin
        if (loading) begin
            config_load.dest  <= {2'd0, load_count[2:0]};
            config_load.value <= load_value;
        end
    end

    assign hold_input     = pending;
    assign commit_waiting = pending && from_commit;

endmodule
