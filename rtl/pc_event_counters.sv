// ============================================================================
//  pc_event_counters.sv
//  Event counters and sticky error bits
// ============================================================================

module pc_event_counters (
    input  logic             clk,
    input  logic             reset,

    // events from the units
    input  logic             vertex_accepted,
    input  logic             triangle_in,
    input  logic [1:0]       culled_increment,
    input  logic             clipped,
    input  logic             triangle_out,
    input  logic             vertex_slot_error,
    input  logic             index_slot_error,
    input  logic             unwritten_error,

    // from the commit apply
    input  logic             clear_errors,

    output logic [4:0][31:0] counters,
    output logic [2:0]       errors
);

    logic             vertex_event;
    logic             triangle_in_event;
    logic [1:0]       culled_event;
    logic             clipped_event;
    logic             triangle_out_event;
    logic [2:0]       error_event;

    // event registers next to the units' outputs
    always_ff @(posedge clk) begin
        if (reset) begin
            vertex_event       <= 1'b0;
            triangle_in_event  <= 1'b0;
            culled_event       <= 2'd0;
            clipped_event      <= 1'b0;
            triangle_out_event <= 1'b0;
            error_event        <= 3'd0;
        end else begin
            vertex_event       <= vertex_accepted;
            triangle_in_event  <= triangle_in;
            culled_event       <= culled_increment;
            clipped_event      <= clipped;
            triangle_out_event <= triangle_out;
            error_event        <= {unwritten_error, index_slot_error, vertex_slot_error};
        end
    end

    // counters, wrapping
    always_ff @(posedge clk) begin
        if (reset) begin
            counters <= '0;
        end else begin
            counters[0] <= counters[0] + {31'd0, vertex_event};
            counters[1] <= counters[1] + {31'd0, triangle_in_event};
            counters[2] <= counters[2] + {30'd0, culled_event};
            counters[3] <= counters[3] + {31'd0, clipped_event};
            counters[4] <= counters[4] + {31'd0, triangle_out_event};
        end
    end

    // sticky errors, a new error wins over a clear
    always_ff @(posedge clk) begin
        if (reset) begin
            errors <= 3'd0;
        end else if (clear_errors) begin
            errors <= error_event;
        end else begin
            errors <= errors | error_event;
        end
    end

endmodule
