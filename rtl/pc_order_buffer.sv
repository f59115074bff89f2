// ============================================================================
//  pc_order_buffer.sv
//  In-order triangle buffer ahead of setup
// ============================================================================

module pc_order_buffer
    import pc_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset,

    // reservations from the clip decision
    input  logic                   reserve_valid,
    input  logic                   reserve_clip,
    output logic                   reserve_ready,
    output logic [ENTRY_BITS-1:0]  reserve_base,
    output logic [RECORD_BITS-1:0] reserve_record,

    // beat writes and completions
    input  logic                   beat_write_valid,
    input  logic [ENTRY_BITS-1:0]  beat_write_entry,
    input  logic [191:0]           beat_write_data,
    input  logic                   complete_valid,
    input  logic [RECORD_BITS-1:0] complete_record,
    input  logic [2:0]             complete_count,

    // setup port
    output logic                   tri_valid,
    input  logic                   tri_ready,
    output logic [191:0]           tri_data,

    output logic                   triangle_out
);

    localparam int RECORDS    = 1 << RECORD_BITS;
    localparam int LAST_BIT   = 187;
    localparam int BEAT_LOW   = 183;

    // ------------------------------------------------------------------------
    //  Allocation state
    // ------------------------------------------------------------------------

    logic [ENTRY_BITS-1:0]  allocate_entry;
    logic [ENTRY_BITS:0]    free_entries;
    logic [RECORD_BITS-1:0] allocate_record;
    logic [RECORD_BITS:0]   used_records;
    logic                   room_small;
    logic                   room_large;

    logic [RECORDS-1:0]     record_done;
    logic [RECORDS-1:0]     record_large;
    logic [2:0]             record_count [RECORDS];

    logic                   take;
    logic [ENTRY_BITS-1:0]  take_size;
    logic                   release_record;
    logic [ENTRY_BITS-1:0]  release_size;
    logic [RECORD_BITS:0]   used_next;

    // ------------------------------------------------------------------------
    //  Reader state
    // ------------------------------------------------------------------------

    logic [RECORD_BITS-1:0] head_record;
    logic [ENTRY_BITS-1:0]  head_entry;
    logic                   reading;
    logic [ENTRY_BITS-1:0]  read_entry;
    logic [4:0]             beats_left;

    logic                   head_present;
    logic                   head_stored;
    logic                   head_arriving;
    logic                   head_done;
    logic [2:0]             head_count;
    logic                   head_large;
    logic                   head_skip;
    logic                   active;
    logic [ENTRY_BITS-1:0]  current_entry;
    logic [4:0]             current_left;
    logic                   issue;
    logic                   memory_free;

    logic                   memory_valid;
    logic                   memory_last;
    logic [191:0]           memory_data;
    logic                   memory_move;

    logic                   skid_valid;
    logic [191:0]           skid_data;
    logic                   out_valid;
    logic [191:0]           out_data;
    logic                   out_free;
    logic [191:0]           memory_beat;

    // ------------------------------------------------------------------------
    //  Reservations
    // ------------------------------------------------------------------------

    assign reserve_ready  = reserve_clip ? room_large : room_small;
    assign reserve_base   = allocate_entry;
    assign reserve_record = allocate_record;

    assign take      = reserve_valid & reserve_ready;
    assign take_size = reserve_clip ? ENTRY_BITS'(21) : ENTRY_BITS'(3);

    assign release_size = head_large ? ENTRY_BITS'(21) : ENTRY_BITS'(3);
    assign used_next    = used_records
                        + (RECORD_BITS+1)'(take)
                        - (RECORD_BITS+1)'(release_record);

    // Free entries and room for the next cycle. Every change that a take and
    // a release can make is applied to the registered count beforehand, so
    // the late take and release only choose among the results.
    logic [2:0][2:0][ENTRY_BITS:0] free_after;
    logic [2:0][2:0]               free_small;
    logic [2:0][2:0]               free_large;
    logic [1:0]                    taken;
    logic [1:0]                    released;
    logic                          record_free;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            for (int r = 0; r < 3; r++) begin
                logic [ENTRY_BITS:0] taken_size;
                logic [ENTRY_BITS:0] released_size;
                taken_size       = (t == 0) ? '0 : ((t == 1) ? (ENTRY_BITS+1)'(3) : (ENTRY_BITS+1)'(21));
                released_size    = (r == 0) ? '0 : ((r == 1) ? (ENTRY_BITS+1)'(3) : (ENTRY_BITS+1)'(21));
                free_after[t][r] = free_entries - taken_size + released_size;
                free_small[t][r] = free_after[t][r] >= (ENTRY_BITS+1)'(3);
                free_large[t][r] = free_after[t][r] >= (ENTRY_BITS+1)'(21);
            end
        end
    end

    assign taken       = take ? (reserve_clip ? 2'd2 : 2'd1) : 2'd0;
    assign released    = release_record ? (head_large ? 2'd2 : 2'd1) : 2'd0;
    assign record_free = (take & ~release_record) ? (used_records < (RECORD_BITS+1)'(RECORDS - 1))
                                                  : (used_records < (RECORD_BITS+1)'(RECORDS))
                                                    | (release_record & ~take);

    always_ff @(posedge clk) begin
        if (reset) begin
            allocate_entry  <= '0;
            free_entries    <= (ENTRY_BITS+1)'(1 << ENTRY_BITS);
            allocate_record <= '0;
            used_records    <= '0;
            room_small      <= 1'b0;
            room_large      <= 1'b0;
        end else begin
            if (take) begin
                allocate_entry  <= allocate_entry + take_size;
                allocate_record <= allocate_record + 1'b1;
            end
            free_entries <= free_after[taken][released];
            used_records <= used_next;
            room_small   <= free_small[taken][released] & record_free;
            room_large   <= free_large[taken][released] & record_free;
        end
    end

    // ------------------------------------------------------------------------
    //  Completion records
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            record_done <= '0;
        end else begin
            if (take) begin
                record_done[allocate_record] <= 1'b0;
            end
            if (complete_valid) begin
                record_done[complete_record] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            record_large[allocate_record] <= reserve_clip;
        end
        if (complete_valid) begin
            record_count[complete_record] <= complete_count;
        end
    end

    // ------------------------------------------------------------------------
    //  Reader
    // ------------------------------------------------------------------------

    // A completion for the head record starts its first read in the same
    // cycle. The assembler times its completions so that no read reaches a
    // beat before the cycle after its write.
    assign head_present  = used_records != '0;
    assign head_stored   = record_done[head_record];
    assign head_arriving = complete_valid & (complete_record == head_record);
    assign head_done     = head_present & (head_stored | head_arriving);
    assign head_count    = head_stored ? record_count[head_record] : complete_count;
    assign head_large    = record_large[head_record];
    assign head_skip     = ~reading & head_present & head_stored & (record_count[head_record] == 3'd0);

    assign active        = reading | (head_done & (head_count != 3'd0));
    assign current_entry = reading ? read_entry : head_entry;
    assign current_left  = reading ? beats_left : 5'({head_count, 1'b0}) + 5'(head_count);

    // the memory output holds its word until the next read
    assign memory_move = memory_valid & ~skid_valid;
    assign memory_free = ~memory_valid | ~skid_valid;
    assign issue       = active & memory_free;

    // a record's first read never ends it, as it holds three beats or more
    assign release_record = head_skip | (reading & memory_free & (beats_left == 5'd1));

    always_ff @(posedge clk) begin
        if (reset) begin
            head_record <= '0;
            head_entry  <= '0;
            reading     <= 1'b0;
            read_entry  <= '0;
            beats_left  <= '0;
        end else begin
            if (release_record) begin
                head_record <= head_record + 1'b1;
                head_entry  <= head_entry + release_size;
                reading     <= 1'b0;
            end else if (issue) begin
                reading    <= 1'b1;
                read_entry <= current_entry + 1'b1;
                beats_left <= current_left - 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            memory_valid <= 1'b0;
        end else if (issue) begin
            memory_valid <= 1'b1;
        end else if (memory_move) begin
            memory_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            memory_last <= current_left <= 5'd3;
        end
    end

    // ------------------------------------------------------------------------
    //  Beat memories
    // ------------------------------------------------------------------------

    pc_sram_128x64 u_beat0 (
        .clk     (clk),
        .rd_en   (issue),
        .rd_addr (current_entry),
        .rd_data (memory_data[63:0]),
        .wr_en   (beat_write_valid),
        .wr_addr (beat_write_entry),
        .wr_data (beat_write_data[63:0])
    );

    pc_sram_128x64 u_beat1 (
        .clk     (clk),
        .rd_en   (issue),
        .rd_addr (current_entry),
        .rd_data (memory_data[127:64]),
        .wr_en   (beat_write_valid),
        .wr_addr (beat_write_entry),
        .wr_data (beat_write_data[127:64])
    );

    pc_sram_128x64 u_beat2 (
        .clk     (clk),
        .rd_en   (issue),
        .rd_addr (current_entry),
        .rd_data (memory_data[191:128]),
        .wr_en   (beat_write_valid),
        .wr_addr (beat_write_entry),
        .wr_data (beat_write_data[191:128])
    );

    // ------------------------------------------------------------------------
    //  Skid buffer and setup port
    // ------------------------------------------------------------------------

    always_comb begin
        memory_beat           = memory_data;
        memory_beat[LAST_BIT] = memory_last;
    end

    assign out_free = ~out_valid | tri_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (skid_valid) begin
                if (out_free) begin
                    out_valid  <= 1'b1;
                    skid_valid <= 1'b0;
                end
            end else if (memory_valid) begin
                if (out_free) begin
                    out_valid <= 1'b1;
                end else begin
                    skid_valid <= 1'b1;
                end
            end else if (out_free) begin
                out_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (out_free) begin
            out_data <= skid_valid ? skid_data : memory_beat;
        end
        if (~skid_valid) begin
            skid_data <= memory_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            triangle_out <= 1'b0;
        end else begin
            triangle_out <= out_valid & tri_ready & (out_data[BEAT_LOW+1:BEAT_LOW] == 2'd2);
        end
    end

    // setup sees nothing from the first cycle of a reset
    assign tri_valid = out_valid & ~reset;
    assign tri_data  = out_data;

endmodule
