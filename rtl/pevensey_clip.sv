// ============================================================================
//  pevensey_clip.sv
//  Primitive clipper and culler, top level
// ============================================================================

module pevensey_clip #(
    parameter int LANES = 2
) (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // vertex port
    input  logic         vtx_valid,
    output logic         vtx_ready,
    input  logic [135:0] vtx_data,

    // index port
    input  logic         idx_valid,
    output logic         idx_ready,
    input  logic [31:0]  idx_data,

    // setup port
    output logic         tri_valid,
    input  logic         tri_ready,
    output logic [191:0] tri_data,

    // AHB-Lite slave
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    import pc_pkg::*;

    // ------------------------------------------------------------------------
    //  Lane count
    // ------------------------------------------------------------------------

    // The execution core takes any lane count, but the vertex stage and the
    // clip engine schedule their bundles for two lanes, so stop on any other.
    if (LANES != 2) begin : g_lane_count
        $fatal(1, "LANES is %0d, but the vertex and intersection schedules are written for two lanes", LANES);
    end

    // ------------------------------------------------------------------------
    //  Core reset
    // ------------------------------------------------------------------------

    logic reset_released;
    logic reset;

    pc_sync u_reset_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     (rst_n),
        .q     (reset_released)
    );

    assign reset = ~reset_released;

    // ------------------------------------------------------------------------
    //  Unit connections
    // ------------------------------------------------------------------------

    logic                   hold_input;
    config_t                active_config;
    load_op_t               config_load;
    logic                   commit_clear;
    logic                   core_idle;

    logic                   vertex_bundle_valid;
    lane_op_t [LANES-1:0]   vertex_lane_ops;
    recip_op_t              vertex_recip_op;
    logic                   vertex_bundle_issue;
    logic                   clip_bundle_valid;
    lane_op_t [LANES-1:0]   clip_lane_ops;
    recip_op_t              clip_recip_op;
    logic                   clip_bundle_issue;
    result_t [LANES:0]      results;

    logic                   store_write_valid;
    logic                   store_write_ready;
    logic                   store_write_drop;
    logic [6:0]             store_write_slot;
    clip_word_t             store_write_clip;
    screen_word_t           store_write_screen;
    logic [7:0]             accepted_count;
    logic [7:0]             retired_count;
    logic                   war_query_valid;
    logic [6:0]             war_query_slot;
    logic [7:0]             war_query_number;
    logic                   war_clear;

    logic                   screen_read_enable;
    logic [6:0]             screen_read_slot;
    screen_word_t           screen_read_word;
    logic                   screen_read_written;
    logic                   clip_read_enable;
    logic [6:0]             clip_read_slot;
    clip_word_t             clip_read_word;

    logic                   clip_valid;
    logic                   clip_ready;
    clip_request_t          clip_request;
    logic                   clip_reads_done;
    logic                   fan_valid;
    logic                   fan_ready;
    fan_t                   fan;

    logic                   reserve_valid;
    logic                   reserve_clip;
    logic                   reserve_ready;
    logic [ENTRY_BITS-1:0]  reserve_base;
    logic [RECORD_BITS-1:0] reserve_record;
    logic                   beat_write_valid;
    logic [ENTRY_BITS-1:0]  beat_write_entry;
    logic [191:0]           beat_write_data;
    logic                   complete_valid;
    logic [RECORD_BITS-1:0] complete_record;
    logic [2:0]             complete_count;

    logic                   vertex_idle;
    logic                   assembler_idle;
    logic                   clip_idle;
    logic                   vertex_accepted;
    logic                   vertex_slot_error;
    logic                   triangle_in;
    logic [1:0]             culled_increment;
    logic                   clipped;
    logic                   index_slot_error;
    logic                   unwritten_error;
    logic                   triangle_out;

    assign core_idle = vertex_idle & assembler_idle & clip_idle;

    // Slots are marked unwritten while a configuration loads, because loads
    // run only with the core empty and both input ports held.
    assign commit_clear = config_load.valid;

    // ------------------------------------------------------------------------
    //  Vertex stage and stores
    // ------------------------------------------------------------------------

    pc_vertex_stage u_vertex (
        .clk                (clk),
        .reset              (reset),
        .vtx_valid          (vtx_valid),
        .vtx_ready          (vtx_ready),
        .vtx_data           (vtx_data),
        .hold_input         (hold_input),
        .active_config      (active_config),
        .bundle_valid       (vertex_bundle_valid),
        .bundle_lane_ops    (vertex_lane_ops),
        .bundle_recip_op    (vertex_recip_op),
        .bundle_issue       (vertex_bundle_issue),
        .results            (results),
        .store_write_valid  (store_write_valid),
        .store_write_ready  (store_write_ready),
        .store_write_drop   (store_write_drop),
        .store_write_slot   (store_write_slot),
        .store_write_clip   (store_write_clip),
        .store_write_screen (store_write_screen),
        .accepted_count     (accepted_count),
        .war_query_valid    (war_query_valid),
        .war_query_slot     (war_query_slot),
        .war_query_number   (war_query_number),
        .war_clear          (war_clear),
        .idle               (vertex_idle),
        .vertex_accepted    (vertex_accepted),
        .slot_error         (vertex_slot_error)
    );

    pc_vertex_store u_store (
        .clk                 (clk),
        .reset               (reset),
        .commit_clear        (commit_clear),
        .write_valid         (store_write_valid),
        .write_ready         (store_write_ready),
        .write_drop          (store_write_drop),
        .write_slot          (store_write_slot),
        .write_clip          (store_write_clip),
        .write_screen        (store_write_screen),
        .retired_count       (retired_count),
        .screen_read_enable  (screen_read_enable),
        .screen_read_slot    (screen_read_slot),
        .screen_read_word    (screen_read_word),
        .screen_read_written (screen_read_written),
        .clip_read_enable    (clip_read_enable),
        .clip_read_slot      (clip_read_slot),
        .clip_read_word      (clip_read_word)
    );

    // ------------------------------------------------------------------------
    //  Assembler, clip engine and order buffer
    // ------------------------------------------------------------------------

    pc_assembler u_assembler (
        .clk                 (clk),
        .reset               (reset),
        .idx_valid           (idx_valid),
        .idx_ready           (idx_ready),
        .idx_data            (idx_data),
        .hold_input          (hold_input),
        .commit_clear        (commit_clear),
        .active_config       (active_config),
        .accepted_count      (accepted_count),
        .vertex_accepted     (vertex_accepted),
        .retired_count       (retired_count),
        .screen_read_enable  (screen_read_enable),
        .screen_read_slot    (screen_read_slot),
        .screen_read_word    (screen_read_word),
        .screen_read_written (screen_read_written),
        .war_query_valid     (war_query_valid),
        .war_query_slot      (war_query_slot),
        .war_query_number    (war_query_number),
        .war_clear           (war_clear),
        .clip_valid          (clip_valid),
        .clip_ready          (clip_ready),
        .clip_request        (clip_request),
        .clip_reads_done     (clip_reads_done),
        .fan_valid           (fan_valid),
        .fan_ready           (fan_ready),
        .fan                 (fan),
        .reserve_valid       (reserve_valid),
        .reserve_clip        (reserve_clip),
        .reserve_ready       (reserve_ready),
        .reserve_base        (reserve_base),
        .reserve_record      (reserve_record),
        .beat_write_valid    (beat_write_valid),
        .beat_write_entry    (beat_write_entry),
        .beat_write_data     (beat_write_data),
        .complete_valid      (complete_valid),
        .complete_record     (complete_record),
        .complete_count      (complete_count),
        .idle                (assembler_idle),
        .triangle_in         (triangle_in),
        .culled_increment    (culled_increment),
        .clipped             (clipped),
        .index_slot_error    (index_slot_error),
        .unwritten_error     (unwritten_error)
    );

    pc_clip_engine u_clip (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .guard_x          (active_config.guard_x),
        .guard_y          (active_config.guard_y),
        .clip_valid       (clip_valid),
        .clip_ready       (clip_ready),
        .clip_request     (clip_request),
        .clip_read_enable (clip_read_enable),
        .clip_read_slot   (clip_read_slot),
        .clip_read_word   (clip_read_word),
        .clip_reads_done  (clip_reads_done),
        .bundle_valid     (clip_bundle_valid),
        .bundle_lane_ops  (clip_lane_ops),
        .bundle_recip_op  (clip_recip_op),
        .bundle_issue     (clip_bundle_issue),
        .results          (results),
        .fan_valid        (fan_valid),
        .fan_ready        (fan_ready),
        .fan              (fan),
        .idle             (clip_idle)
    );

    pc_order_buffer u_order (
        .clk              (clk),
        .reset            (reset),
        .reserve_valid    (reserve_valid),
        .reserve_clip     (reserve_clip),
        .reserve_ready    (reserve_ready),
        .reserve_base     (reserve_base),
        .reserve_record   (reserve_record),
        .beat_write_valid (beat_write_valid),
        .beat_write_entry (beat_write_entry),
        .beat_write_data  (beat_write_data),
        .complete_valid   (complete_valid),
        .complete_record  (complete_record),
        .complete_count   (complete_count),
        .tri_valid        (tri_valid),
        .tri_ready        (tri_ready),
        .tri_data         (tri_data),
        .triangle_out     (triangle_out)
    );

    // ------------------------------------------------------------------------
    //  Execution core
    // ------------------------------------------------------------------------

    pc_exec_core #(
        .LANES (LANES)
    ) u_exec (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .clip_bundle_valid   (clip_bundle_valid),
        .clip_lane_ops       (clip_lane_ops),
        .clip_recip_op       (clip_recip_op),
        .clip_bundle_issue   (clip_bundle_issue),
        .vertex_bundle_valid (vertex_bundle_valid),
        .vertex_lane_ops     (vertex_lane_ops),
        .vertex_recip_op     (vertex_recip_op),
        .vertex_bundle_issue (vertex_bundle_issue),
        .config_load         (config_load),
        .results             (results)
    );

    // ------------------------------------------------------------------------
    //  AHB slave, configuration and crossings
    // ------------------------------------------------------------------------

    pc_ahb_regs u_ahb (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hready),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .core_idle         (core_idle),
        .hold_input        (hold_input),
        .config_load       (config_load),
        .active_config     (active_config),
        .vertex_accepted   (vertex_accepted),
        .triangle_in       (triangle_in),
        .culled_increment  (culled_increment),
        .clipped           (clipped),
        .triangle_out      (triangle_out),
        .vertex_slot_error (vertex_slot_error),
        .index_slot_error  (index_slot_error),
        .unwritten_error   (unwritten_error)
    );

    // ------------------------------------------------------------------------
    //  Scan
    // ------------------------------------------------------------------------

    // chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
