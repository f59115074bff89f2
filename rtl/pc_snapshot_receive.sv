// ============================================================================
//  pc_snapshot_receive.sv
//  Status snapshot capture, fabric side
// ============================================================================

module pc_snapshot_receive #(
    parameter int SETTLE_CYCLES = 8
) (
    input  logic             hclk,
    input  logic             hresetn,
    input  logic             scan_en,

    // crossing from the core
    input  logic             snapshot_request,
    output logic             snapshot_ack,
    input  logic [4:0][31:0] held_counters,
    input  logic [2:0]       held_errors,
    input  logic [9:0]       held_status,

    // last snapshot
    output logic             valid,
    output logic [4:0][31:0] counters,
    output logic [2:0]       errors,
    output logic [9:0]       status
);

    logic       request_sync;
    logic [3:0] settle;
    logic       capture;
    logic       capture_clk;

    pc_sync u_request_sync (
        .clk   (hclk),
        .reset (1'b0),
        .d     (snapshot_request),
        .q     (request_sync)
    );

    // After hresetn the core may still drop and raise its request once in
    // answer to the cleared acknowledge. Wait until that has passed the
    // synchronizer before capturing.
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            settle <= 4'(SETTLE_CYCLES);
        end else if (settle != 4'd0) begin
            settle <= settle - 4'd1;
        end
    end

    assign capture = request_sync && !snapshot_ack && hresetn && settle == 4'd0;

    // acknowledge and validity
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            snapshot_ack <= 1'b0;
            valid        <= 1'b0;
        end else begin
            if (capture) begin
                snapshot_ack <= 1'b1;
                valid        <= 1'b1;
            end else if (!request_sync) begin
                snapshot_ack <= 1'b0;
            end
        end
    end

    // capture register, qualified by the synchronized request
    pc_clock_gate u_capture_gate (
        .clk         (hclk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        counters <= held_counters;
        errors   <= held_errors;
        status   <= held_status;
    end

endmodule
