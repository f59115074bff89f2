// ============================================================================
//  pc_snapshot_send.sv
//  Status snapshot holding register, core side
// ============================================================================

module pc_snapshot_send #(
    parameter int SETTLE_CYCLES = 15
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    // live core state
    input  logic [4:0][31:0] counters,
    input  logic [2:0]       errors,
    input  logic [9:0]       status,

    // crossing to the fabric side
    output logic             snapshot_request,
    input  logic             snapshot_ack,
    output logic [4:0][31:0] held_counters,
    output logic [2:0]       held_errors,
    output logic [9:0]       held_status
);

    logic       ack_sync;
    logic [3:0] settle;
    logic       launch;
    logic       held_clk;

    pc_sync u_ack_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (snapshot_ack),
        .q     (ack_sync)
    );

    // A request dropped by reset may still be captured and acknowledged on
    // the fabric side. Wait until that acknowledge has come and gone before
    // the holding register changes again.
    always_ff @(posedge clk) begin
        if (reset) begin
            settle <= 4'(SETTLE_CYCLES);
        end else if (settle != 4'd0) begin
            settle <= settle - 4'd1;
        end
    end

    assign launch = !reset && settle == 4'd0 && !snapshot_request && !ack_sync;

    // request
    always_ff @(posedge clk) begin
        if (reset) begin
            snapshot_request <= 1'b0;
        end else if (launch) begin
            snapshot_request <= 1'b1;
        end else if (ack_sync) begin
            snapshot_request <= 1'b0;
        end
    end

    // holding register, never reset
    pc_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_counters <= counters;
        held_errors   <= errors;
        held_status   <= status;
    end

endmodule
