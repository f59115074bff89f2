// ============================================================================
//  tb_vertex.sv
//  Vertex stage, stores and execution core against the model
// ============================================================================

`timescale 1ns / 1ps

module tb_vertex;

    import pc_pkg::*;

    localparam int LANES            = 2;
    localparam int MAX_VERTICES     = 4096;
    localparam int THROUGHPUT_COUNT = 300;
    localparam int WARM_UP          = 12;

    logic clk;
    logic reset;

    // vertex port and stage controls
    logic         vtx_valid;
    logic         vtx_ready;
    logic [135:0] vtx_data;
    logic         hold_input;
    config_t      active_config;
    logic         war_query_valid;
    logic [6:0]   war_query_slot;
    logic [7:0]   war_query_number;
    logic         war_clear;
    logic         idle;
    logic         vertex_accepted;
    logic         slot_error;
    logic [7:0]   accepted_count;

    // execution core
    logic                  vertex_bundle_valid;
    lane_op_t  [LANES-1:0] vertex_lane_ops;
    recip_op_t             vertex_recip_op;
    logic                  vertex_bundle_issue;
    logic                  clip_bundle_valid;
    lane_op_t  [LANES-1:0] clip_lane_ops;
    recip_op_t             clip_recip_op;
    logic                  clip_bundle_issue;
    load_op_t              config_load;
    result_t   [LANES:0]   results;

    // store
    logic         store_write_valid;
    logic         store_write_ready;
    logic         store_write_drop;
    logic [6:0]   store_write_slot;
    clip_word_t   store_write_clip;
    screen_word_t store_write_screen;
    logic [7:0]   retired_count;
    logic         screen_read_enable;
    logic [6:0]   screen_read_slot;
    screen_word_t screen_read_word;
    logic         screen_read_written;
    logic         clip_read_enable;
    logic [6:0]   clip_read_slot;
    clip_word_t   clip_read_word;

    pc_exec_core #(
        .LANES (LANES)
    ) u_exec (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (1'b0),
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
        .idle               (idle),
        .vertex_accepted    (vertex_accepted),
        .slot_error         (slot_error)
    );

    pc_vertex_store u_store (
        .clk                 (clk),
        .reset               (reset),
        .commit_clear        (1'b0),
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

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    //  Reciprocal table for the behavioural units
    // ------------------------------------------------------------------------

    logic [6:0]  table_index;
    logic [28:0] table_c0;
    logic [20:0] table_c1;
    logic [12:0] table_c2;

    pc_recip_table u_table (
        .index (table_index),
        .c0    (table_c0),
        .c1    (table_c1),
        .c2    (table_c2)
    );

    // ------------------------------------------------------------------------
    //  Vectors
    // ------------------------------------------------------------------------

    logic [31:0]  config_words [10];
    logic [391:0] vectors [MAX_VERTICES];
    int           vertex_count;
    string        vector_folder;

    int passed;
    int failed;
    int cycle;
    int offered;
    int retired;
    int drops;
    int slot_errors;
    int accepted;
    int accept_cycle [MAX_VERTICES];
    int stress_phase;

    // newest expected words of every slot, for the read-back
    logic [127:0] slot_clip    [128];
    logic [127:0] slot_screen  [128];
    logic [127:0] slot_written;

    task automatic report_failure(string message);
        failed++;
        if (failed <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic check(logic condition, string message);
        if (condition) begin
            passed++;
        end else begin
            report_failure(message);
        end
    endtask

    // ------------------------------------------------------------------------
    //  Clip client traffic on registers 17 to 31
    // ------------------------------------------------------------------------

    task automatic random_clip_bundle();
        for (int k = 0; k < LANES; k++) begin
            clip_lane_ops[k]            = '0;
            clip_lane_ops[k].valid      = $urandom_range(0, 1) == 1;
            clip_lane_ops[k].a.index    = 5'($urandom_range(17, 31));
            clip_lane_ops[k].b.index    = 5'($urandom_range(0, 7));
            clip_lane_ops[k].c.immediate = 1'b1;
            clip_lane_ops[k].c.value    = $urandom;
            clip_lane_ops[k].write_reg  = 1'b1;
            clip_lane_ops[k].dest       = 5'(17 + 8 * k + $urandom_range(0, 6));
            clip_lane_ops[k].tap        = 1'b1;
            clip_lane_ops[k].tap_id     = 6'($urandom);
        end
        clip_recip_op           = '0;
        clip_recip_op.valid     = $urandom_range(0, 2) == 0;
        clip_recip_op.a.index   = 5'($urandom_range(17, 31));
        clip_recip_op.write_reg = 1'b1;
        clip_recip_op.dest      = 5'(31);
        clip_recip_op.tap       = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------------------

    int   next_vertex;
    logic just_accepted;

    initial begin
        passed       = 0;
        failed       = 0;
        cycle        = 0;
        offered      = 0;
        retired      = 0;
        drops        = 0;
        slot_errors  = 0;
        accepted     = 0;
        stress_phase = 0;
        next_vertex  = 0;
        slot_written = '0;

        if (!$value$plusargs("vectors=%s", vector_folder)) begin
            vector_folder = ".";
        end
        $readmemh({vector_folder, "/config.hex"}, config_words);
        for (int i = 0; i < MAX_VERTICES; i++) begin
            vectors[i] = '1;
        end
        $readmemh({vector_folder, "/vertices.hex"}, vectors);
        vertex_count = 0;
        // an unread line keeps its fill of ones, which no expected word has
        while (vertex_count < MAX_VERTICES && vectors[vertex_count] != '1) begin
            vertex_count++;
        end

        for (int i = 0; i < 128; i++) begin
            table_index = 7'(i);
            #0.1;
            fp_reference_pkg::recip_table[i] = {table_c0, table_c1, table_c2};
        end

        reset               = 1'b1;
        vtx_valid           = 1'b0;
        vtx_data            = '0;
        hold_input          = 1'b0;
        war_clear           = 1'b1;
        clip_bundle_valid   = 1'b0;
        clip_lane_ops       = '0;
        clip_recip_op       = '0;
        config_load         = '0;
        screen_read_enable  = 1'b0;
        screen_read_slot    = '0;
        clip_read_enable    = 1'b0;
        clip_read_slot      = '0;
        active_config           = '0;
        active_config.guard_x   = config_words[8][2:0];
        active_config.guard_y   = config_words[9][2:0];
        repeat (4) @(posedge clk);
        #0.5;

        // no vertex is taken in reset, nor in the first cycle after it
        check(!vtx_ready, "vtx_ready high in reset");
        reset = 1'b0;
        hold_input = 1'b1;
        #1;
        check(!vtx_ready, "vtx_ready high in the first cycle after reset");
        @(posedge clk);
        #0.5;

        // configuration registers while the clients are idle
        for (int r = 0; r < 8; r++) begin
            config_load.valid = 1'b1;
            config_load.dest  = 5'(r);
            config_load.value = config_words[r];
            @(posedge clk);
            #0.5;
        end
        config_load = '0;
        hold_input  = 1'b0;

        while (retired < vertex_count && cycle < 100 * vertex_count) begin
            stress_phase = next_vertex > THROUGHPUT_COUNT ? 1 : 0;

            // vertex offers, every cycle in the throughput phase
            if (!vtx_valid && next_vertex < vertex_count
                && (stress_phase == 0 || $urandom_range(0, 3) != 0)) begin
                vtx_valid = 1'b1;
                vtx_data  = vectors[next_vertex][391:256];
            end

            // write-after-read answers and clip traffic only under stress
            war_clear = stress_phase == 0 || $urandom_range(0, 3) != 0;
            if (!clip_bundle_valid && stress_phase == 1 && $urandom_range(0, 2) == 0) begin
                clip_bundle_valid = 1'b1;
                random_clip_bundle();
            end
            #0.5;

            // store writes in order
            if (store_write_valid) begin
                logic [391:0] vector;
                logic         drop;
                vector = vectors[retired];
                drop   = vector[391];
                check(store_write_ready, "store not ready");
                check(store_write_drop == drop, $sformatf("vertex %0d: drop %0d", retired, store_write_drop));
                check(drop || war_clear, $sformatf("vertex %0d: written without war_clear", retired));
                if (!drop) begin
                    check(war_query_valid && war_query_number == 8'(retired)
                          && war_query_slot == vector[390:384],
                          $sformatf("vertex %0d: query slot %0d number %0d", retired,
                                    war_query_slot, war_query_number));
                    check(store_write_slot == vector[390:384],
                          $sformatf("vertex %0d: slot %0d", retired, store_write_slot));
                    check(store_write_clip == vector[255:128],
                          $sformatf("vertex %0d: clip word %032h, expected %032h", retired,
                                    store_write_clip, vector[255:128]));
                    check(store_write_screen == vector[127:0],
                          $sformatf("vertex %0d: screen word %032h, expected %032h (input %034h)",
                                    retired, store_write_screen, vector[127:0], vector[391:256]));
                    slot_clip[vector[390:384]]    = vector[255:128];
                    slot_screen[vector[390:384]]  = vector[127:0];
                    slot_written[vector[390:384]] = 1'b1;
                end else begin
                    drops++;
                end
                retired++;
            end

            just_accepted = vtx_valid && vtx_ready;
            if (just_accepted) begin
                accept_cycle[accepted] = cycle;
                accepted++;
            end
            if (slot_error) begin
                slot_errors++;
            end

            @(posedge clk);
            #0.5;
            cycle++;
            if (just_accepted) begin
                vtx_valid = 1'b0;
                next_vertex++;
            end
            if (clip_bundle_issue) begin
                clip_bundle_valid = 1'b0;
            end
            check(accepted_count == 8'(accepted), "accepted_count");
        end
        clip_bundle_valid = 1'b0;
        check(retired == vertex_count, $sformatf("%0d of %0d vertices retired", retired, vertex_count));

        // throughput with a vertex offered every cycle
        for (int i = WARM_UP; i < THROUGHPUT_COUNT; i++) begin
            check(accept_cycle[i] - accept_cycle[i - 1] == 3,
                  $sformatf("vertex %0d accepted %0d cycles after the previous one",
                            i, accept_cycle[i] - accept_cycle[i - 1]));
        end
        $display("FIGURE vertex_cycles %0.3f",
                 real'(accept_cycle[THROUGHPUT_COUNT - 1] - accept_cycle[WARM_UP - 1])
                 / real'(THROUGHPUT_COUNT - WARM_UP));

        // idle once held, with every count caught up
        hold_input = 1'b1;
        repeat (4) @(posedge clk);
        #0.5;
        if (slot_error) begin
            slot_errors++;
        end
        check(idle, "not idle after the last vertex");
        check(retired_count == 8'(vertex_count), $sformatf("retired_count %0d", retired_count));
        check(slot_errors == drops, $sformatf("%0d slot errors for %0d drops", slot_errors, drops));

        // read every slot back from both stores
        for (int slot = 0; slot < 128; slot++) begin
            screen_read_enable = 1'b1;
            screen_read_slot   = 7'(slot);
            clip_read_enable   = 1'b1;
            clip_read_slot     = 7'(slot);
            @(posedge clk);
            #0.5;
            screen_read_enable = 1'b0;
            clip_read_enable   = 1'b0;
            check(screen_read_written == slot_written[slot], $sformatf("slot %0d written bit", slot));
            if (slot_written[slot]) begin
                check(screen_read_word == slot_screen[slot] && clip_read_word == slot_clip[slot],
                      $sformatf("slot %0d read back", slot));
            end
        end

        $display("%0d vertices, %0d dropped, %0d cycles", vertex_count, drops, cycle);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
