// ============================================================================
//  pc_commit_send.sv
//  Commit held copy and request, fabric side
// ============================================================================

module pc_commit_send #(
    parameter int ABANDON_CYCLES = 6
) (
    input  logic             hclk,
    input  logic             hresetn,
    input  logic             scan_en,

    // commit from the register slave
    input  logic             start,
    input  logic [5:0][31:0] viewport,
    input  logic [1:0]       guard,
    input  logic [2:0]       cull,
    input  logic             clear_errors,
    output logic             busy,

    // crossing to the core
    output logic             commit_request,
    input  logic             commit_ack,
    output logic [5:0][31:0] held_viewport,
    output logic [1:0]       held_guard,
    output logic [2:0]       held_cull,
    output logic             held_clear_errors
);

    logic                      ack_sync;
    logic [ABANDON_CYCLES-1:0] abandoned;
    logic                      held_clk;

    pc_sync u_ack_sync (
        .clk   (hclk),
        .reset (1'b0),
        .d     (commit_ack),
        .q     (ack_sync)
    );

    // request
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            commit_request <= 1'b0;
        end else if (start) begin
            commit_request <= 1'b1;
        end else if (ack_sync) begin
            commit_request <= 1'b0;
        end
    end

    // A request dropped by hresetn can still be captured by the core, whose
    // acknowledge then reaches ack_sync a few cycles later. Stay busy over
    // that window so that no new commit starts under a stale acknowledge.
    always_ff @(posedge hclk) begin
        abandoned <= {abandoned[ABANDON_CYCLES-2:0], !hresetn && commit_request};
    end

    assign busy = commit_request || ack_sync || (|abandoned);

    // held copy, never reset
    pc_clock_gate u_held_gate (
        .clk         (hclk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_viewport     <= viewport;
        held_guard        <= guard;
        held_cull         <= cull;
        held_clear_errors <= clear_errors;
    end

endmodule
