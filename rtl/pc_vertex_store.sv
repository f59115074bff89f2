// ============================================================================
//  pc_vertex_store.sv
//  Clip-space and screen-space vertex stores
// ============================================================================

module pc_vertex_store (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  commit_clear,

    input  logic                  write_valid,
    output logic                  write_ready,
    input  logic                  write_drop,
    input  logic [6:0]            write_slot,
    input  pc_pkg::clip_word_t    write_clip,
    input  pc_pkg::screen_word_t  write_screen,

    output logic [7:0]            retired_count,

    input  logic                  screen_read_enable,
    input  logic [6:0]            screen_read_slot,
    output pc_pkg::screen_word_t  screen_read_word,
    output logic                  screen_read_written,

    input  logic                  clip_read_enable,
    input  logic [6:0]            clip_read_slot,
    output pc_pkg::clip_word_t    clip_read_word
);

    logic                 store_write;
    logic                 store_retire;
    logic [6:0]           store_slot;
    pc_pkg::clip_word_t   store_clip;
    pc_pkg::screen_word_t store_screen;
    logic [127:0]         slot_written;

    assign write_ready = !reset;

    // ------------------------------------------------------------------------
    //  Write register beside the macros
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            store_write  <= 1'b0;
            store_retire <= 1'b0;
        end else begin
            store_write  <= write_valid && !write_drop;
            store_retire <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid && !write_drop) begin
            store_slot   <= write_slot;
            store_clip   <= write_clip;
            store_screen <= write_screen;
        end
    end

    // ------------------------------------------------------------------------
    //  Slot valid bits and retired count
    // ------------------------------------------------------------------------

    // Both change at the edge that writes the macros, so a read presented
    // after it sees the new word and the set bit together. The commit clear
    // comes only while the core is empty and the ports are held, so no write
    // meets it.
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_written  <= '0;
            retired_count <= '0;
        end else begin
            if (commit_clear) begin
                slot_written <= '0;
            end
            if (store_write) begin
                slot_written[store_slot] <= 1'b1;
            end
            if (store_retire) begin
                retired_count <= retired_count + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (screen_read_enable) begin
            screen_read_written <= slot_written[screen_read_slot];
        end
    end

    // ------------------------------------------------------------------------
    //  Macros
    // ------------------------------------------------------------------------

    pc_sram_128x64 u_clip_lo (
        .clk     (clk),
        .rd_en   (clip_read_enable),
        .rd_addr (clip_read_slot),
        .rd_data (clip_read_word[63:0]),
        .wr_en   (store_write),
        .wr_addr (store_slot),
        .wr_data (store_clip[63:0])
    );

    pc_sram_128x64 u_clip_hi (
        .clk     (clk),
        .rd_en   (clip_read_enable),
        .rd_addr (clip_read_slot),
        .rd_data (clip_read_word[127:64]),
        .wr_en   (store_write),
        .wr_addr (store_slot),
        .wr_data (store_clip[127:64])
    );

    pc_sram_128x64 u_screen_lo (
        .clk     (clk),
        .rd_en   (screen_read_enable),
        .rd_addr (screen_read_slot),
        .rd_data (screen_read_word[63:0]),
        .wr_en   (store_write),
        .wr_addr (store_slot),
        .wr_data (store_screen[63:0])
    );

    pc_sram_128x64 u_screen_hi (
        .clk     (clk),
        .rd_en   (screen_read_enable),
        .rd_addr (screen_read_slot),
        .rd_data (screen_read_word[127:64]),
        .wr_en   (store_write),
        .wr_addr (store_slot),
        .wr_data (store_screen[127:64])
    );

endmodule
