// ============================================================================
//  tb_ahb_regs.sv
//  AHB slave, commit and snapshot crossing testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_ahb_regs;

    import pc_pkg::*;

    localparam real HCLK_HALF = 1.25;
    localparam real CLK_HALF  = 0.588;

    localparam logic [11:0] A_VP_SX   = 12'h000;
    localparam logic [11:0] A_VP_OX   = 12'h004;
    localparam logic [11:0] A_GUARD   = 12'h018;
    localparam logic [11:0] A_CULL    = 12'h01c;
    localparam logic [11:0] A_COMMIT  = 12'h020;
    localparam logic [11:0] A_STATUS  = 12'h024;
    localparam logic [11:0] A_ERRORS  = 12'h028;
    localparam logic [11:0] A_ID      = 12'h02c;
    localparam logic [11:0] A_COUNTER = 12'h030;

    localparam logic [31:0] FP_TWO    = 32'h4000_0000;
    localparam logic [31:0] BLOCK_ID  = 32'h5043_0300;
    localparam logic [1:0]  MODE_ALL  = 2'd3;

    // ========================================================================
    //  Device and clocks
    // ========================================================================

    logic        hclk;
    logic        hresetn;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        clk;
    logic        reset;
    logic        core_idle;
    logic        hold_input;
    load_op_t    config_load;
    config_t     active_config;
    logic        vertex_accepted;
    logic        triangle_in;
    logic [1:0]  culled_increment;
    logic        clipped;
    logic        triangle_out;
    logic        vertex_slot_error;
    logic        index_slot_error;
    logic        unwritten_error;

    pc_ahb_regs dut (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hreadyout),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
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

    initial begin
        hclk = 1'b0;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    initial begin
        clk = 1'b0;
        #0.3;
        forever #(CLK_HALF) clk = ~clk;
    end

    int passed;
    int failed;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t  %s", $time, name);
        end
    endtask

    // ========================================================================
    //  Expected configuration
    // ========================================================================

    typedef struct {
        logic [31:0] words [8];
        logic [1:0]  cull_mode;
        logic        front_cw;
        int          guard_x;
        int          guard_y;
    } setting_t;

    // floor(|v| 2^power), or -1 when the term reaches 2^24 or is not finite
    function automatic longint guard_term(input logic [31:0] value, input int power);
        real magnitude;
        if (value[30:23] == 8'hff) begin
            return -1;
        end
        if (value[30:23] == 8'h00) begin
            return 0;
        end
        magnitude = 1.0 + real'(value[22:0]) / 8388608.0;
        for (int step = 0; step < int'(value[30:23]) + power; step++) begin
            magnitude = magnitude * 2.0;
        end
        for (int step = 0; step < 127; step++) begin
            magnitude = magnitude / 2.0;
        end
        if (magnitude >= 2.0 ** 24) begin
            return -1;
        end
        return longint'($floor(magnitude));
    endfunction

    function automatic int derive_exponent(input logic [31:0] scale, input logic [31:0] offset, input int g);
        longint scale_term;
        longint offset_term;
        for (int trial = g; trial >= 1; trial--) begin
            scale_term  = guard_term(scale, trial + 9);
            offset_term = guard_term(offset, 9);
            if (scale_term >= 0 && offset_term >= 0 && scale_term + offset_term < (64'd1 << 24)) begin
                return trial;
            end
        end
        return 0;
    endfunction

    function automatic setting_t make_setting(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [2:0] cull);
        setting_t setting;
        for (int i = 0; i < 6; i++) begin
            setting.words[i] = viewport[i];
        end
        setting.guard_x   = derive_exponent(viewport[0], viewport[1], guard + 1);
        setting.guard_y   = derive_exponent(viewport[2], viewport[3], guard + 1);
        setting.words[6]  = {1'b0, 8'(127 + setting.guard_x), 23'd0};
        setting.words[7]  = {1'b0, 8'(127 + setting.guard_y), 23'd0};
        setting.cull_mode = cull[1:0];
        setting.front_cw  = cull[2];
        return setting;
    endfunction

    function automatic setting_t default_setting();
        logic [31:0] viewport [6];
        viewport = '{FP_ONE, 32'd0, FP_ONE, 32'd0, FP_ONE, 32'd0};
        return make_setting(viewport, 2'd0, 3'd0);
    endfunction

    // ========================================================================
    //  Execution core register model
    // ========================================================================

    logic [31:0] core_registers [8];
    int          load_count;
    int          last_load_dest;
    bit          idle_seen;
    bit          load_order_error;
    bit          load_hold_error;

    always @(posedge clk) begin
        if (reset || !hold_input) begin
            idle_seen = 1'b0;
        end else if (core_idle) begin
            idle_seen = 1'b1;
        end
        if (config_load.valid) begin
            if (!hold_input || !idle_seen) begin
                load_hold_error = 1'b1;
            end
            if (config_load.dest != 5'(last_load_dest + 1) && config_load.dest != 5'd0) begin
                load_order_error = 1'b1;
            end
            last_load_dest = int'(config_load.dest);
            core_registers[config_load.dest[2:0]] = config_load.value;
            load_count++;
        end else begin
            if (last_load_dest != 7 && last_load_dest != -1) begin
                load_order_error = 1'b1;
            end
            last_load_dest = -1;
        end
    end

    function automatic bit core_matches(input setting_t setting);
        for (int i = 0; i < 8; i++) begin
            if (core_registers[i] !== setting.words[i]) begin
                return 1'b0;
            end
        end
        return active_config.cull_mode == setting.cull_mode
            && active_config.front_cw == setting.front_cw
            && int'(active_config.guard_x) == setting.guard_x
            && int'(active_config.guard_y) == setting.guard_y;
    endfunction

    // ========================================================================
    //  Event stimulus and counter model
    // ========================================================================

    bit          events_on;
    longint      expected_counts [5];
    logic [2:0]  expected_errors;
    bit          errors_on;

    always @(negedge clk) begin
        if (events_on) begin
            vertex_accepted   = 1'($urandom_range(0, 1));
            triangle_in       = 1'($urandom_range(0, 1));
            culled_increment  = 2'($urandom_range(0, 3));
            clipped           = 1'($urandom_range(0, 1));
            triangle_out      = 1'($urandom_range(0, 1));
            vertex_slot_error = errors_on && $urandom_range(0, 99) == 0;
            index_slot_error  = errors_on && $urandom_range(0, 99) == 0;
            unwritten_error   = errors_on && $urandom_range(0, 99) == 0;
        end else begin
            vertex_accepted   = 1'b0;
            triangle_in       = 1'b0;
            culled_increment  = 2'd0;
            clipped           = 1'b0;
            triangle_out      = 1'b0;
            vertex_slot_error = 1'b0;
            index_slot_error  = 1'b0;
            unwritten_error   = 1'b0;
        end
    end

    // Resets are applied only with events quiet, so the model counts at the
    // sampling edge.
    always @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < 5; i++) begin
                expected_counts[i] = 0;
            end
            expected_errors = 3'd0;
        end else begin
            expected_counts[0] += longint'(vertex_accepted);
            expected_counts[1] += longint'(triangle_in);
            expected_counts[2] += longint'(culled_increment);
            expected_counts[3] += longint'(clipped);
            expected_counts[4] += longint'(triangle_out);
            expected_errors |= {unwritten_error, index_slot_error, vertex_slot_error};
        end
    end

    // ========================================================================
    //  AHB master
    // ========================================================================

    task automatic hclk_cycles(input int count);
        repeat (count) @(posedge hclk);
        #0.2;
    endtask

    task automatic clk_cycles(input int count);
        repeat (count) @(posedge clk);
        #0.1;
    endtask

    task automatic wait_ns(input int count);
        #(count);
        @(posedge hclk);
        #0.2;
    endtask

    // One transfer from an address phase at the current cycle. Returns 1 for
    // a correct OKAY, 2 for a correct two-cycle ERROR, 0 for a bad response.
    task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                                input logic [31:0] write_data, output logic [31:0] read_data, output int outcome);
        logic [1:0] response [4];
        int         cycles;
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hwrite = write;
        hsize  = size;
        @(posedge hclk);
        #0.2;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = write_data;
        cycles = 0;
        forever begin
            @(negedge hclk);
            response[cycles] = {hreadyout, hresp};
            read_data        = hrdata;
            cycles++;
            @(posedge hclk);
            #0.2;
            if (response[cycles-1][1] || cycles == 4) begin
                break;
            end
        end
        if (cycles == 1 && response[0] == 2'b10) begin
            outcome = 1;
        end else if (cycles == 2 && response[0] == 2'b01 && response[1] == 2'b11) begin
            outcome = 2;
        end else begin
            outcome = 0;
        end
    endtask

    task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string name);
        logic [31:0] unused;
        int          outcome;
        ahb_transfer(1'b1, address, 3'b010, data, unused, outcome);
        check(outcome == 1, $sformatf("%s: write 0x%03h gets OKAY", name, address));
    endtask

    task automatic read_word(input logic [11:0] address, output logic [31:0] data, input string name);
        int outcome;
        ahb_transfer(1'b0, address, 3'b010, 32'd0, data, outcome);
        check(outcome == 1, $sformatf("%s: read 0x%03h gets OKAY", name, address));
    endtask

    task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        read_word(address, data, name);
        check(data === expected, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", name, address, data, expected));
    endtask

    task automatic write_error(input logic [11:0] address, input logic [2:0] size, input logic [31:0] data, input string name);
        logic [31:0] unused;
        int          outcome;
        ahb_transfer(1'b1, address, size, data, unused, outcome);
        check(outcome == 2, $sformatf("%s: write 0x%03h size %0d gets ERROR", name, address, size));
    endtask

    task automatic read_error(input logic [11:0] address, input logic [2:0] size, input string name);
        logic [31:0] unused;
        int          outcome;
        ahb_transfer(1'b0, address, size, 32'd0, unused, outcome);
        check(outcome == 2, $sformatf("%s: read 0x%03h size %0d gets ERROR", name, address, size));
    endtask

    // ========================================================================
    //  Commit helpers
    // ========================================================================

    setting_t current;
    int       cull_draws;
    int       cull_all_draws;
    int       cull_all_applied;

    // random CULL value, counting the draws of mode 3
    function automatic logic [2:0] random_cull();
        logic [2:0] cull;
        cull = 3'($urandom_range(0, 7));
        cull_draws++;
        if (cull[1:0] == MODE_ALL) begin
            cull_all_draws++;
        end
        return cull;
    endfunction

    task automatic write_setting(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [2:0] cull, input string name);
        for (int i = 0; i < 6; i++) begin
            write_ok(12'(4 * i), viewport[i], name);
        end
        write_ok(A_GUARD, {30'd0, guard}, name);
        write_ok(A_CULL, {29'd0, cull}, name);
    endtask

    function automatic void random_viewport(output logic [31:0] viewport [6]);
        for (int i = 0; i < 6; i++) begin
            viewport[i] = {1'($urandom_range(0, 1)), 8'($urandom_range(118, 142)), 23'($urandom)};
        end
    endfunction

    task automatic wait_commit_done(input string name);
        logic [31:0] data;
        int          tries;
        tries = 0;
        do begin
            wait_ns(20);
            read_word(A_COMMIT, data, name);
            tries++;
        end while (data[0] && tries < 100);
        check(!data[0], $sformatf("%s: commit completes", name));
    endtask

    task automatic status_check(input setting_t setting, input string name);
        logic [31:0] data;
        logic [31:0] expected;
        wait_ns(60);
        expected = {19'd0, 1'b1, setting.front_cw, setting.cull_mode, 3'(setting.guard_y), 3'(setting.guard_x), 3'b000};
        read_word(A_STATUS, data, name);
        check(data === expected, $sformatf("%s: STATUS 0x%08h, expected 0x%08h", name, data, expected));
    endtask

    task automatic commit_and_check(input logic [31:0] viewport [6], input logic [1:0] guard, input logic [2:0] cull, input string name);
        setting_t setting;
        setting = make_setting(viewport, guard, cull);
        write_setting(viewport, guard, cull, name);
        write_ok(A_COMMIT, 32'd1, name);
        wait_commit_done(name);
        check(core_matches(setting), $sformatf("%s: core registers and active configuration", name));
        if (setting.cull_mode == MODE_ALL && core_matches(setting)) begin
            cull_all_applied++;
        end
        current = setting;
    endtask

    task automatic counters_check(input string name);
        logic [31:0] data;
        events_on = 1'b0;
        wait_ns(80);
        for (int i = 0; i < 5; i++) begin
            read_word(12'(A_COUNTER + 4 * i), data, name);
            check(data === 32'(expected_counts[i]), $sformatf("%s: counter %0d reads %0d, expected %0d", name, i, data, 32'(expected_counts[i])));
        end
        read_word(A_ERRORS, data, name);
        check(data === {29'd0, expected_errors}, $sformatf("%s: ERRORS 0x%0h, expected 0x%0h", name, data, expected_errors));
    endtask

    // ========================================================================
    //  Resets
    // ========================================================================

    task automatic pulse_hresetn(input int cycles);
        @(posedge hclk);
        #0.2;
        hresetn = 1'b0;
        hclk_cycles(cycles);
        hresetn = 1'b1;
    endtask

    task automatic pulse_core_reset(input int cycles);
        @(posedge clk);
        #0.1;
        reset = 1'b1;
        clk_cycles(cycles);
        reset = 1'b0;
        @(posedge hclk);
        #0.2;
    endtask

    // ========================================================================
    //  Directed tests
    // ========================================================================

    task automatic test_reset_values();
        logic [31:0] expected [17];
        setting_t    defaults;
        defaults = default_setting();
        expected = '{FP_ONE, 0, FP_ONE, 0, FP_ONE, 0, 0, 0, 0, 32'h0000_1048, 0, BLOCK_ID, 0, 0, 0, 0, 0};
        wait_ns(100);
        check(core_matches(defaults), "reset: default loads and active configuration");
        check(defaults.guard_x == 1 && defaults.guard_y == 1, "reset: default viewport gives guard exponent 1");
        check(!hold_input, "reset: hold_input dropped after the default loads");
        for (int i = 0; i < 17; i++) begin
            read_check(12'(4 * i), expected[i], "reset value");
        end
        current = defaults;
    endtask

    task automatic test_read_write();
        logic [31:0] pattern;
        for (int i = 0; i < 6; i++) begin
            pattern = $urandom;
            write_ok(12'(4 * i), pattern, "read/write");
            read_check(12'(4 * i), pattern, "read/write");
        end
        write_ok(A_GUARD, 32'hffff_fffe, "read/write");
        read_check(A_GUARD, 32'h2, "read/write GUARD field");
        write_ok(A_CULL, 32'hffff_fffd, "read/write");
        read_check(A_CULL, 32'h5, "read/write CULL field");

        // read-only registers ignore writes
        write_ok(A_ID, 32'h0, "read-only");
        read_check(A_ID, BLOCK_ID, "read-only ID");
        write_ok(A_COUNTER, 32'h1234, "read-only");
        read_check(A_COUNTER, 32'h0, "read-only counter");

        // back-to-back write then read of one register
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = A_VP_OX;
        hwrite = 1'b1;
        hsize  = 3'b010;
        hclk_cycles(1);
        hwdata = 32'hcafe_f00d;
        hwrite = 1'b0;
        hclk_cycles(1);
        hsel   = 1'b0;
        htrans = 2'b00;
        @(negedge hclk);
        check(hrdata === 32'hcafe_f00d && hreadyout && !hresp, "pipelined write then read of VP_OX");
        hclk_cycles(1);
    endtask

    task automatic test_errors();
        logic [31:0] previous;
        read_word(A_VP_SX, previous, "errors");
        write_error(12'h044, 3'b010, 32'h0, "unmapped");
        write_error(12'h800, 3'b010, 32'h0, "unmapped");
        read_error(12'h0fc, 3'b010, "unmapped");
        read_error(12'h002, 3'b010, "misaligned");
        write_error(A_VP_SX, 3'b000, 32'h1111_1111, "byte size");
        write_error(A_VP_SX, 3'b001, 32'h2222_2222, "halfword size");
        write_error(A_VP_SX, 3'b011, 32'h3333_3333, "doubleword size");
        read_error(A_ID, 3'b001, "halfword read");
        read_check(A_VP_SX, previous, "errored writes have no effect");
    endtask

    task automatic test_commit_pending();
        logic [31:0] viewport [6];
        logic [31:0] data;
        setting_t    setting;
        int          loads_before;
        random_viewport(viewport);
        setting = make_setting(viewport, 2'd2, 3'd6);
        core_idle = 1'b0;
        write_setting(viewport, 2'd2, 3'd6, "pending commit");
        loads_before = load_count;
        write_ok(A_COMMIT, 32'd1, "pending commit");
        wait_ns(100);
        check(hold_input, "pending commit: hold_input asserted while the core is busy");
        check(load_count == loads_before, "pending commit: no load before core_idle");
        read_check(A_COMMIT, 32'd1, "pending commit: in flight");
        read_word(A_STATUS, data, "pending commit");
        check(data[1] && data[2], "pending commit: STATUS in flight and waiting in the core");
        write_error(A_COMMIT, 3'b010, 32'd1, "second commit while pending");
        write_error(A_COMMIT, 3'b010, 32'd0, "COMMIT write while pending");
        core_idle = 1'b1;
        wait_commit_done("pending commit");
        check(load_count == loads_before + 8, "pending commit: eight loads");
        check(core_matches(setting), "pending commit: core registers and active configuration");
        check(!hold_input, "pending commit: hold_input dropped");
        current = setting;
        status_check(setting, "pending commit");
    endtask

    task automatic test_back_to_back_commit();
        logic [31:0] unused;
        int          outcome;
        // COMMIT in the data phase of a COMMIT
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = A_COMMIT;
        hwrite = 1'b1;
        hsize  = 3'b010;
        hclk_cycles(1);
        hwdata = 32'd1;
        @(negedge hclk);
        check(hreadyout && !hresp, "back-to-back commit: first OKAY");
        hclk_cycles(1);
        hsel   = 1'b0;
        htrans = 2'b00;
        @(negedge hclk);
        check(!hreadyout && hresp, "back-to-back commit: second ERROR, first cycle");
        hclk_cycles(1);
        @(negedge hclk);
        check(hreadyout && hresp, "back-to-back commit: second ERROR, second cycle");
        hclk_cycles(1);
        wait_commit_done("back-to-back commit");
        ahb_transfer(1'b0, A_COMMIT, 3'b010, 32'd0, unused, outcome);
    endtask

    // mode 3 with either winding, then back to mode 0
    task automatic test_cull_all();
        logic [31:0] viewport [6];
        logic [31:0] data;
        for (int winding = 0; winding < 2; winding++) begin
            string name;
            name = $sformatf("cull mode 3, front_cw %0d", winding);
            random_viewport(viewport);
            commit_and_check(viewport, 2'd1, {winding[0], 2'b11}, name);
            check(active_config.cull_mode == MODE_ALL && active_config.front_cw == winding[0],
                  $sformatf("%s: active mode 3 and winding", name));
            status_check(current, name);
            read_word(A_STATUS, data, name);
            check(data[10:9] == 2'd3, $sformatf("%s: STATUS[10:9] reads %0d, expected 3", name, data[10:9]));
            read_check(A_CULL, {29'd0, winding[0], 2'b11}, name);
        end
        random_viewport(viewport);
        commit_and_check(viewport, 2'd0, 3'd0, "cull mode 0 after mode 3");
        status_check(current, "cull mode 0 after mode 3");
    endtask

    task automatic test_exponents();
        logic [31:0] viewport [6];
        setting_t    setting;

        // 4096-wide viewport at g = 4, y left at full g
        viewport = '{32'h4500_0000, 32'h4500_0000, FP_ONE, 32'd0, FP_ONE, 32'd0};
        commit_and_check(viewport, 2'd3, 3'd0, "sx = ox = 2048, g = 4");
        check(active_config.guard_x == 3'd3 && active_config.guard_y == 3'd4, "sx = ox = 2048, g = 4: guard_x 3, guard_y 4");
        check(core_registers[REG_GX] == 32'h4100_0000 && core_registers[REG_GY] == 32'h4180_0000, "sx = ox = 2048, g = 4: G_x 8.0, G_y 16.0");

        // 7680-wide viewport at g = 3 on both axes
        viewport = '{32'h4570_0000, 32'h4570_0000, 32'h4570_0000, 32'h4570_0000, FP_ONE, 32'd0};
        commit_and_check(viewport, 2'd2, 3'd0, "sx = ox = 3840, g = 3");
        check(active_config.guard_x == 3'd2 && active_config.guard_y == 3'd2, "sx = ox = 3840, g = 3: guard 2");
        check(core_registers[REG_GX] == 32'h4080_0000, "sx = ox = 3840, g = 3: G_x 4.0");

        // edges: negative, non-finite, denormal, too large for any g'
        viewport = '{32'hc500_0000, 32'h7f80_0000, 32'h0000_0001, 32'h8000_0000, FP_ONE, 32'd0};
        commit_and_check(viewport, 2'd3, 3'd3, "infinite offset and denormal scale");
        check(active_config.guard_x == 3'd0 && active_config.guard_y == 3'd4, "infinite offset gives 0, denormal scale gives 4");
        viewport = '{32'h4700_0000, 32'h0, 32'h46ff_fe00, 32'h3f00_0000, FP_ONE, 32'd0};
        commit_and_check(viewport, 2'd0, 3'd0, "scale 32768 and 32767");
        check(active_config.guard_x == 3'd0, "scale 32768: no g' fits");

        // exactly at the limit: 2^g' s + o = 2^15 fails, one ulp less fits
        viewport = '{32'h4600_0000, 32'h4680_0000, 32'h4600_0000, 32'h467f_ffff, FP_ONE, 32'd0};
        commit_and_check(viewport, 2'd0, 3'd0, "sum at 2^15");
        check(active_config.guard_x == 3'd0 && active_config.guard_y == 3'd1, "sum at 2^15 fails, just below fits");

        // random values around the band
        for (int i = 0; i < 40; i++) begin
            for (int j = 0; j < 6; j++) begin
                viewport[j] = {1'($urandom_range(0, 1)), 8'($urandom_range(130, 143)), 23'($urandom)};
            end
            commit_and_check(viewport, 2'($urandom_range(0, 3)), random_cull(), $sformatf("random commit %0d", i));
        end
    endtask

    task automatic test_counters();
        logic [31:0] viewport [6];
        errors_on = 1'b1;
        events_on = 1'b1;
        clk_cycles(3000);
        counters_check("counters");
        check(expected_errors != 3'd0, "counters: some error bits set");

        // clear flag with the commit
        errors_on = 1'b0;
        for (int i = 0; i < 6; i++) begin
            viewport[i] = current.words[i];
        end
        write_ok(A_COMMIT, 32'd3, "clear errors");
        wait_commit_done("clear errors");
        expected_errors = 3'd0;
        counters_check("clear errors");
    endtask

    // hresetn pulse, then a write and a read in the first cycle after it
    task automatic test_first_cycle();
        logic [31:0] unused;
        int          outcome;
        write_ok(A_VP_OX, 32'h1234_5678, "first cycle");

        @(posedge hclk);
        #0.2;
        hresetn = 1'b0;
        @(negedge hclk);
        check(hreadyout && !hresp, "during hresetn: OKAY and ready");
        hclk_cycles(3);
        hresetn = 1'b1;
        read_check(A_VP_OX, 32'h0, "first cycle after hresetn: read of the reset value");

        @(posedge hclk);
        #0.2;
        hresetn = 1'b0;
        hclk_cycles(3);
        hresetn = 1'b1;
        write_ok(A_VP_OX, 32'h8765_4321, "first cycle after hresetn");
        read_check(A_VP_OX, 32'h8765_4321, "first cycle after hresetn: write took effect");

        // nothing written while hresetn is low
        @(posedge hclk);
        #0.2;
        hresetn = 1'b0;
        ahb_transfer(1'b1, A_VP_SX, 3'b010, 32'h5555_5555, unused, outcome);
        check(outcome == 1, "during hresetn: OKAY response");
        hresetn = 1'b1;
        read_check(A_VP_SX, FP_ONE, "during hresetn: write ignored");

        // a commit in the first cycle after hresetn with none in flight
        @(posedge hclk);
        #0.2;
        hresetn = 1'b0;
        hclk_cycles(3);
        hresetn = 1'b1;
        write_ok(A_COMMIT, 32'd1, "commit in the first cycle after hresetn");
        wait_commit_done("commit in the first cycle after hresetn");
        current = default_setting();
        check(core_matches(current), "commit after hresetn: defaults applied");
    endtask

    // ========================================================================
    //  Each reset at each phase of the commit handshake
    // ========================================================================

    task automatic commit_reset_case(input int phase, input bit core_side);
        logic [31:0] viewport [6];
        logic [31:0] data;
        setting_t    previous;
        setting_t    after;
        string       name;
        bit          matches_new;
        bit          matches_before;
        bit          matches_default;
        int          guard;
        int          cull;
        int          loads_before;

        name   = $sformatf("%s at commit phase %0d", core_side ? "core reset" : "hresetn", phase);
        previous = current;
        random_viewport(viewport);
        guard = $urandom_range(0, 3);
        cull  = random_cull();
        after = make_setting(viewport, 2'(guard), 3'(cull));
        write_setting(viewport, 2'(guard), 3'(cull), name);

        // short burst of events, quiet before the reset
        events_on = 1'b1;
        clk_cycles(200);
        events_on = 1'b0;
        clk_cycles(4);

        core_idle = (phase == 2) ? 1'b0 : 1'b1;
        write_ok(A_COMMIT, 32'd1, name);

        case (phase)
            1: wait (dut.u_commit_send.commit_request);
            2: wait (dut.u_commit_apply.commit_waiting);
            3: wait (dut.u_commit_apply.commit_ack && dut.u_commit_send.commit_request);
            4: wait (dut.u_commit_apply.commit_ack && !dut.u_commit_send.commit_request);
            default: wait (!dut.u_commit_apply.commit_ack && !dut.u_commit_send.commit_request && !dut.u_commit_apply.hold_input);
        endcase

        // Phase 1 under hresetn drops the request one cycle after it rises,
        // racing the core's synchronizer.
        if (core_side) begin
            pulse_core_reset(4);
        end else if (phase == 1) begin
            #0.2;
            hresetn = 1'b0;
            hclk_cycles(2);
            hresetn = 1'b1;
        end else begin
            pulse_hresetn(2);
        end
        // After hresetn the abandoned commit is still waiting in the core. A
        // new commit must queue behind it and not take its acknowledge.
        loads_before = load_count;
        if (phase == 2) begin
            wait_ns(40);
            if (!core_side) begin
                read_check(A_COMMIT, 32'd0, $sformatf("%s: abandoned commit not in flight", name));
                random_viewport(viewport);
                after = make_setting(viewport, 2'(guard), 3'(cull));
                write_setting(viewport, 2'(guard), 3'(cull), name);
                write_ok(A_COMMIT, 32'd1, name);
                wait_ns(40);
                check(hold_input && load_count == loads_before, $sformatf("%s: second commit queued behind the first", name));
            end
            core_idle = 1'b1;
        end

        wait_commit_done(name);
        wait_ns(100);
        matches_new     = core_matches(after);
        matches_before  = core_matches(previous);
        matches_default = core_matches(default_setting());

        if (core_side) begin
            case (phase)
                1, 2: check(matches_new, $sformatf("%s: commit applied after the core leaves reset", name));
                3:    check(matches_new || matches_default, $sformatf("%s: commit applied or defaults", name));
                default: check(matches_default, $sformatf("%s: defaults after the completed handshake", name));
            endcase
        end else begin
            case (phase)
                1:       check(matches_new || matches_before, $sformatf("%s: commit applied whole or not at all", name));
                2:       check(matches_new && load_count == loads_before + 16, $sformatf("%s: both commits applied in order", name));
                default: check(matches_new, $sformatf("%s: captured commit applied", name));
            endcase
            if (phase != 2) begin
                read_check(A_VP_SX, FP_ONE, $sformatf("%s: shadow registers at defaults", name));
            end
        end
        check(!load_order_error && !load_hold_error, $sformatf("%s: loads in order under hold_input", name));
        $display("NOTE %s: ends with the %s configuration", name, matches_new ? "committed" : (matches_default ? "default" : "previous"));
        if (matches_new && after.cull_mode == MODE_ALL) begin
            cull_all_applied++;
        end
        current = matches_new ? after : (matches_default ? default_setting() : previous);
        status_check(current, name);
        counters_check(name);

        // the next commit goes through
        random_viewport(viewport);
        commit_and_check(viewport, 2'($urandom_range(0, 3)), random_cull(), {name, ", next commit"});
        status_check(current, {name, ", next commit"});
    endtask

    // ========================================================================
    //  Each reset at each phase of the snapshot handshake
    // ========================================================================

    task automatic snapshot_reset_case(input int phase, input bit core_side);
        string name;
        name = $sformatf("%s at snapshot phase %0d", core_side ? "core reset" : "hresetn", phase);
        errors_on = 1'b1;
        events_on = 1'b1;
        clk_cycles(300);

        // the core keeps counting through hresetn alone
        if (core_side) begin
            events_on = 1'b0;
            clk_cycles(4);
        end

        for (int i = 0; i < 5; i++) begin
            if (core_side) begin
                @(posedge clk);
            end else begin
                @(posedge hclk);
            end
            case (phase)
                1: if (dut.snapshot_request && !dut.snapshot_ack) break;
                2: if (dut.snapshot_request && dut.snapshot_ack) break;
                3: if (!dut.snapshot_request && dut.snapshot_ack) break;
                default: if (!dut.snapshot_request && !dut.snapshot_ack) break;
            endcase
            i = 0;
        end

        if (core_side) begin
            #0.1;
            reset = 1'b1;
            clk_cycles(4);
            reset = 1'b0;
            @(posedge hclk);
            #0.2;
        end else begin
            #0.2;
            hresetn = 1'b0;
            hclk_cycles(2);
            hresetn = 1'b1;
        end

        events_on = 1'b1;
        clk_cycles(300);
        errors_on = 1'b0;
        counters_check(name);
        if (core_side) begin
            wait_ns(100);
            current = default_setting();
            check(core_matches(current), $sformatf("%s: defaults after core reset", name));
        end else begin
            check(core_matches(current), $sformatf("%s: core configuration kept", name));
        end
        status_check(current, name);
    endtask

    // ========================================================================
    //  Sequence
    // ========================================================================

    initial begin
        passed            = 0;
        failed            = 0;
        cull_draws        = 0;
        cull_all_draws    = 0;
        cull_all_applied  = 0;
        load_count        = 0;
        last_load_dest    = -1;
        load_order_error  = 1'b0;
        load_hold_error   = 1'b0;
        events_on         = 1'b0;
        errors_on         = 1'b0;
        hresetn           = 1'b0;
        reset             = 1'b1;
        hsel              = 1'b0;
        haddr             = 12'd0;
        htrans            = 2'b00;
        hwrite            = 1'b0;
        hsize             = 3'b010;
        hwdata            = 32'd0;
        core_idle         = 1'b1;
        for (int i = 0; i < 8; i++) begin
            core_registers[i] = 32'hdead_beef;
        end

        hclk_cycles(10);
        check(hreadyout && !hresp, "during hresetn: hreadyout high, OKAY");
        hresetn = 1'b1;
        @(posedge clk);
        #0.1;
        reset = 1'b0;
        @(posedge hclk);
        #0.2;

        test_reset_values();
        test_read_write();
        test_errors();
        test_commit_pending();
        test_back_to_back_commit();
        test_cull_all();
        test_exponents();
        test_counters();
        test_first_cycle();
        for (int side = 0; side < 2; side++) begin
            for (int phase = 1; phase <= 5; phase++) begin
                commit_reset_case(phase, side[0]);
            end
            for (int phase = 1; phase <= 4; phase++) begin
                snapshot_reset_case(phase, side[0]);
            end
        end
        check(!load_order_error, "loads always in order, one a cycle");
        check(!load_hold_error, "loads only under hold_input after core_idle");
        $display("NOTE cull mode 3: %0d of %0d random CULL values drawn, %0d commits in mode 3 applied and checked, directed ones included",
                 cull_all_draws, cull_draws, cull_all_applied);
        check(cull_all_draws > 0, "random commits drew cull mode 3");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
