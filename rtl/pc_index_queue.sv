// ============================================================================
//  pc_index_queue.sv
//  Index beats waiting for their vertices
// ============================================================================

module pc_index_queue (
    input  logic            clk,
    input  logic            reset,

    input  logic            push,
    input  logic [2:0][7:0] push_slots,
    input  logic [7:0]      push_tag,
    input  logic [7:0]      push_count,
    input  logic            pop,

    input  logic [7:0]      retired_count,

    output logic            head_valid,
    output logic            head_ready,
    output logic [2:0][7:0] head_slots,
    output logic [7:0]      head_tag,
    output logic [7:0]      head_count,
    output logic [4:0]      occupancy,

    // write-after-read query
    input  logic [6:0]      query_slot,
    input  logic [7:0]      query_number,
    output logic            query_blocked
);

    localparam int DEPTH = 16;

    logic [DEPTH-1:0]      entry_valid;
    logic [DEPTH-1:0]      entry_ready;
    logic [2:0][7:0]       entry_slots [DEPTH];
    logic [7:0]            entry_tag   [DEPTH];
    logic [7:0]            entry_count [DEPTH];
    logic [3:0]            write_pointer;
    logic [3:0]            read_pointer;

    logic [DEPTH-1:0]      retired_past;
    logic [DEPTH-1:0]      older;
    logic [DEPTH-1:0]      names_slot;
    logic [7:0]            push_distance;

    // ------------------------------------------------------------------------
    //  Age compares
    // ------------------------------------------------------------------------

    // A beat stays ready once its vertices have retired, because the retired
    // count can later run more than 128 ahead of a beat held at the head.
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            logic [7:0] behind;
            logic [7:0] ahead;
            behind          = retired_count - entry_count[i];
            ahead           = query_number - entry_count[i];
            retired_past[i] = entry_ready[i] | ~behind[7];
            older[i]        = retired_past[i] | ~ahead[7];
            names_slot[i]   = (entry_slots[i][0] == {1'b0, query_slot})
                            | (entry_slots[i][1] == {1'b0, query_slot})
                            | (entry_slots[i][2] == {1'b0, query_slot});
        end
    end

    assign query_blocked = |(entry_valid & older & names_slot);
    assign push_distance = retired_count - push_count;

    // ------------------------------------------------------------------------
    //  Entries
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid   <= '0;
            entry_ready   <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            occupancy     <= '0;
        end else begin
            entry_ready <= retired_past;
            if (pop) begin
                entry_valid[read_pointer] <= 1'b0;
                read_pointer              <= read_pointer + 1'b1;
            end
            if (push) begin
                entry_valid[write_pointer] <= 1'b1;
                entry_ready[write_pointer] <= ~push_distance[7];
                write_pointer              <= write_pointer + 1'b1;
            end
            occupancy <= occupancy + 5'(push) - 5'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry_slots[write_pointer] <= push_slots;
            entry_tag[write_pointer]   <= push_tag;
            entry_count[write_pointer] <= push_count;
        end
    end

    // ------------------------------------------------------------------------
    //  Head
    // ------------------------------------------------------------------------

    assign head_valid = entry_valid[read_pointer];
    assign head_ready = retired_past[read_pointer];
    assign head_slots = entry_slots[read_pointer];
    assign head_tag   = entry_tag[read_pointer];
    assign head_count = entry_count[read_pointer];

endmodule
