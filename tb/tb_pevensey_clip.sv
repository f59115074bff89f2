// ============================================================================
//  tb_pevensey_clip.sv
//  Self-checking top-level testbench of the clipper
// ============================================================================

`timescale 1ns/1ps

module tb_pevensey_clip;

    // ------------------------------------------------------------------------
    //  Case file layout
    // ------------------------------------------------------------------------

    localparam int VERTEX_DEPTH = 4096;
    localparam int INDEX_DEPTH  = 4096;
    localparam int BEAT_DEPTH   = 16384;
    localparam int HEADER_WORDS = 8;
    localparam int PHASE_WORDS  = 32;
    localparam int PHASE_DEPTH  = HEADER_WORDS + 64 * PHASE_WORDS;

    localparam int FLAG_COMMIT     = 1 << 0;
    localparam int FLAG_CLEAR      = 1 << 1;
    localparam int FLAG_WAIT_APPLY = 1 << 2;
    localparam int FLAG_DRAIN      = 1 << 3;
    localparam int FLAG_CHECK      = 1 << 4;
    localparam int FLAG_PREFIX     = 1 << 5;
    localparam int FLAG_LATENCY    = 1 << 6;
    localparam int FLAG_STRIP      = 1 << 7;
    localparam int FLAG_IN_FLIGHT  = 1 << 8;

    localparam int ACTION_NONE                = 0;
    localparam int ACTION_CORE_RESET          = 1;
    localparam int ACTION_COMMIT_CORE_RESET   = 2;
    localparam int ACTION_FABRIC_RESET        = 3;
    localparam int ACTION_COMMIT_FABRIC_RESET = 4;
    localparam int ACTION_COMMIT_HELD         = 5;
    localparam int ACTION_SHADOW_WRITE        = 6;
    localparam int ACTION_HELD_RESEND         = 7;

    localparam int WORD_FLAGS    = 0;
    localparam int WORD_VTX_END  = 1;
    localparam int WORD_IDX_END  = 2;
    localparam int WORD_BEAT_END = 3;
    localparam int WORD_REGS     = 4;
    localparam int WORD_STATUS   = 12;
    localparam int WORD_ERRORS   = 13;
    localparam int WORD_COUNTERS = 14;
    localparam int WORD_STALLS   = 19;
    localparam int WORD_ACTION   = 22;
    localparam int WORD_ARGUMENT = 23;
    localparam int WORD_ALT      = 24;
    localparam int WORD_RESEND   = 25;

    // The bench runs from the project root.
    localparam string CASE_DIR = "tests/cases/";

    // ------------------------------------------------------------------------
    //  Register map
    // ------------------------------------------------------------------------

    localparam logic [11:0] REG_VP_SX       = 12'h000;
    localparam logic [11:0] REG_VP_OX       = 12'h004;
    localparam logic [11:0] REG_VP_OZ       = 12'h014;
    localparam logic [11:0] REG_GUARD       = 12'h018;
    localparam logic [11:0] REG_CULL        = 12'h01C;
    localparam logic [11:0] REG_COMMIT      = 12'h020;
    localparam logic [11:0] REG_STATUS      = 12'h024;
    localparam logic [11:0] REG_ERRORS      = 12'h028;
    localparam logic [11:0] REG_ID          = 12'h02C;
    localparam logic [11:0] REG_CNT_VERTEX  = 12'h030;
    localparam logic [11:0] REG_CNT_CULLED  = 12'h038;
    localparam logic [11:0] REG_CNT_TRI_OUT = 12'h040;
    localparam int          REG_WORDS       = 17;

    localparam logic [31:0] ID_VALUE        = 32'h5043_0300;
    localparam logic [8:0]  DEFAULT_FIELDS  = 9'h009;

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    // ------------------------------------------------------------------------
    //  Design under test
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         vtx_valid;
    logic         vtx_ready;
    logic [135:0] vtx_data;
    logic         idx_valid;
    logic         idx_ready;
    logic [31:0]  idx_data;
    logic         tri_valid;
    logic         tri_ready;
    logic [191:0] tri_data;
    logic         hclk;
    logic         hresetn;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    pevensey_clip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .vtx_valid (vtx_valid),
        .vtx_ready (vtx_ready),
        .vtx_data  (vtx_data),
        .idx_valid (idx_valid),
        .idx_ready (idx_ready),
        .idx_data  (idx_data),
        .tri_valid (tri_valid),
        .tri_ready (tri_ready),
        .tri_data  (tri_data),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // single slave on the bus
    assign hready = hreadyout;

    // ------------------------------------------------------------------------
    //  Case data
    // ------------------------------------------------------------------------

    logic [135:0] vertex_mem [VERTEX_DEPTH];
    logic [63:0]  index_mem  [INDEX_DEPTH];
    logic [191:0] beat_mem   [BEAT_DEPTH];
    logic [31:0]  phase_mem  [PHASE_DEPTH];
    int           beat_cycle [BEAT_DEPTH];

    string test_name;
    string case_name;
    int    seed;
    int    phase_count;
    int    vertex_total;
    int    index_total;
    int    beat_total;

    function automatic int word(input int phase, input int index);
        return int'(phase_mem[HEADER_WORDS + phase * PHASE_WORDS + index]);
    endfunction

    function automatic int vertex_start(input int phase);
        return (phase == 0) ? 0 : word(phase - 1, WORD_VTX_END);
    endfunction

    function automatic int index_start(input int phase);
        return (phase == 0) ? 0 : word(phase - 1, WORD_IDX_END);
    endfunction

    function automatic int beat_start(input int phase);
        return (phase == 0) ? 0 : word(phase - 1, WORD_BEAT_END);
    endfunction

    function automatic int vertices_needed(input int index);
        return int'(index_mem[index][55:32]);
    endfunction

    // ------------------------------------------------------------------------
    //  Reporting
    // ------------------------------------------------------------------------

    int error_count;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 30) begin
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // stalls come from a seeded generator so runs repeat exactly
    int unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit offer(input int stall_percent);
        return (next_random() % 100) >= stall_percent;
    endfunction

    // ------------------------------------------------------------------------
    //  Clocks
    // ------------------------------------------------------------------------

    real clk_period_ns;
    real hclk_period_ns;

    initial begin
        clk_period_ns = 1.176;
        if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
            $display("clk period %0.3f ns", clk_period_ns);
        end
        clk = 1'b0;
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    end

    // asynchronous to clk, started off its phase
    initial begin
        hclk_period_ns = 2.5;
        hclk = 1'b0;
        #(0.37);
        forever begin
            #(hclk_period_ns / 2.0);
            hclk = ~hclk;
        end
    end

    // ------------------------------------------------------------------------
    //  Core port driver and checker
    // ------------------------------------------------------------------------

    int  cycle;
    int  vertex_accepted;
    int  index_accepted;
    int  beat_count;
    int  vertex_limit;
    int  index_limit;
    bit  traffic_enable;
    int  vertex_stall;
    int  index_stall;
    int  tri_stall;
    bit  tri_hold;
    bit  core_reset_hold;
    int  reset_cycles;
    int  since_reset;
    bit  checks_on;
    bit  vtx_fire;
    bit  idx_fire;
    bit  tri_fire;
    bit  last_tri_valid;
    bit  last_tri_ready;
    logic [191:0] last_tri_data;
    int  index_accept_cycle;
    int  last_beat_cycle;
    bit  order_fault_seen;

    function automatic void sample_core_ports();
        cycle++;
        if (!rst_n) begin
            reset_cycles++;
            since_reset = 0;
        end else begin
            reset_cycles = 0;
            since_reset++;
        end
        if (!rst_n && reset_cycles >= 6) begin
            checks_on = 1'b1;
        end

        vtx_fire = vtx_valid && vtx_ready;
        idx_fire = idx_valid && idx_ready;
        tri_fire = tri_valid && tri_ready;
        if (!checks_on) begin
            vtx_fire = 1'b0;
            idx_fire = 1'b0;
            tri_fire = 1'b0;
            return;
        end

        // nothing moves while the core is held in reset
        if (reset_cycles >= 6 && (vtx_ready || idx_ready || tri_valid)) begin
            fail($sformatf("ports active %0d cycles into rst_n: vtx_ready %b idx_ready %b tri_valid %b",
                           reset_cycles, vtx_ready, idx_ready, tri_valid));
        end

        if (vtx_fire) begin
            vertex_accepted++;
        end
        if (idx_fire) begin
            if (vertices_needed(index_accepted) != vertex_accepted) begin
                fail($sformatf("index beat %0d accepted after %0d vertices, generated for %0d",
                               index_accepted, vertex_accepted, vertices_needed(index_accepted)));
            end
            index_accept_cycle = cycle;
            index_accepted++;
        end

        // setup port
        if (tri_fire) begin
            if (beat_count >= beat_total) begin
                fail($sformatf("unexpected beat %h", tri_data));
            end else begin
                if (tri_data !== beat_mem[beat_count]) begin
                    fail($sformatf("beat %0d\n      got      %h\n      expected %h",
                                   beat_count, tri_data, beat_mem[beat_count]));
                end
                beat_cycle[beat_count] = cycle;
            end
            last_beat_cycle = cycle;
            beat_count++;
        end

        // a beat on offer stays until taken, except across a core reset
        if (rst_n && since_reset > 8 && last_tri_valid && !last_tri_ready) begin
            if (!tri_valid || tri_data !== last_tri_data) begin
                fail("setup beat withdrawn or changed before it was accepted");
            end
        end
        last_tri_valid = tri_valid;
        last_tri_ready = tri_ready;
        last_tri_data  = tri_data;
    endfunction

    function automatic void drive_core_ports();
        bit beat_waiting;

        rst_n = !core_reset_hold;
        if (core_reset_hold) begin
            vtx_valid = 1'b0;
            idx_valid = 1'b0;
            tri_ready = 1'b0;
            return;
        end

        // next index beat still waiting for exactly the vertices accepted so far
        beat_waiting = index_accepted < index_total && vertices_needed(index_accepted) <= vertex_accepted;
        if (traffic_enable && index_accepted < index_limit && vertices_needed(index_accepted) < vertex_accepted
            && !order_fault_seen) begin
            order_fault_seen = 1'b1;
            fail($sformatf("index beat %0d overtaken by vertices", index_accepted));
        end

        // vertex port
        if (vtx_fire || !vtx_valid) begin
            vtx_valid = 1'b0;
            if (traffic_enable && vertex_accepted < vertex_limit && !beat_waiting && offer(vertex_stall)) begin
                vtx_valid = 1'b1;
                vtx_data  = vertex_mem[vertex_accepted];
            end
        end

        // index port
        if (idx_fire || !idx_valid) begin
            idx_valid = 1'b0;
            if (traffic_enable && index_accepted < index_limit && !vtx_valid
                && vertices_needed(index_accepted) == vertex_accepted && offer(index_stall)) begin
                idx_valid = 1'b1;
                idx_data  = index_mem[index_accepted][31:0];
            end
        end

        // setup port
        tri_ready = !tri_hold && offer(tri_stall);
    endfunction

    initial begin
        cycle            = 0;
        vertex_accepted  = 0;
        index_accepted   = 0;
        beat_count       = 0;
        vertex_limit     = 0;
        index_limit      = 0;
        traffic_enable   = 1'b0;
        vertex_stall     = 0;
        index_stall      = 0;
        tri_stall        = 0;
        tri_hold         = 1'b0;
        core_reset_hold  = 1'b1;
        reset_cycles     = 0;
        since_reset      = 0;
        checks_on        = 1'b0;
        vtx_fire         = 1'b0;
        idx_fire         = 1'b0;
        tri_fire         = 1'b0;
        last_tri_valid   = 1'b0;
        last_tri_ready   = 1'b0;
        last_tri_data    = '0;
        order_fault_seen = 1'b0;
        rst_n            = 1'b0;
        vtx_valid        = 1'b0;
        vtx_data         = '0;
        idx_valid        = 1'b0;
        idx_data         = '0;
        tri_ready        = 1'b0;
        scan_en          = 1'b0;
        scan_in          = 8'd0;
        forever begin
            @(posedge clk);
            sample_core_ports();
            @(negedge clk);
            drive_core_ports();
        end
    end

    // control changes land a quarter period after the rising edge
    task automatic core_step();
        @(posedge clk);
        #(clk_period_ns / 4.0);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) begin
            core_step();
        end
    endtask

    // ------------------------------------------------------------------------
    //  AHB-Lite master
    // ------------------------------------------------------------------------

    localparam int AHB_QUEUE = 20;

    bit          ahb_write_q [AHB_QUEUE];
    logic [11:0] ahb_addr_q  [AHB_QUEUE];
    logic [2:0]  ahb_size_q  [AHB_QUEUE];
    logic [31:0] ahb_wdata_q [AHB_QUEUE];
    logic [31:0] ahb_rdata_q [AHB_QUEUE];
    bit          ahb_error_q [AHB_QUEUE];

    function automatic void ahb_queue(input int slot, input bit write, input logic [11:0] addr,
                                      input logic [2:0] size, input logic [31:0] data);
        ahb_write_q[slot] = write;
        ahb_addr_q[slot]  = addr;
        ahb_size_q[slot]  = size;
        ahb_wdata_q[slot] = data;
    endfunction

    // Transfers go back to back, each address phase overlapping the previous
    // data phase. With release set, hresetn rises together with the first
    // address phase.
    task automatic ahb_run(input int count, input bit release_reset);
        int  issued;
        int  in_data;
        bit  error_first;

        issued      = 0;
        in_data     = -1;
        error_first = 1'b0;
        while (issued < count || in_data >= 0) begin
            @(negedge hclk);
            if (release_reset) begin
                hresetn       = 1'b1;
                release_reset = 1'b0;
            end
            if (issued < count) begin
                hsel   = 1'b1;
                htrans = HTRANS_NONSEQ;
                haddr  = ahb_addr_q[issued];
                hwrite = ahb_write_q[issued];
                hsize  = ahb_size_q[issued];
            end else begin
                hsel   = 1'b0;
                htrans = HTRANS_IDLE;
                hwrite = 1'b0;
            end
            if (in_data >= 0 && ahb_write_q[in_data]) begin
                hwdata = ahb_wdata_q[in_data];
            end

            @(posedge hclk);
            if (hreadyout) begin
                if (in_data >= 0) begin
                    ahb_error_q[in_data] = hresp;
                    ahb_rdata_q[in_data] = hrdata;
                    if (hresp && !error_first) begin
                        fail($sformatf("ERROR response to 0x%03h without its first cycle", ahb_addr_q[in_data]));
                    end
                    if (!hresp && error_first) begin
                        fail($sformatf("ERROR response to 0x%03h ended with OKAY", ahb_addr_q[in_data]));
                    end
                end else if (hresp) begin
                    fail("ERROR response with no transfer");
                end
                error_first = 1'b0;
                if (issued < count) begin
                    in_data = issued;
                    issued++;
                end else begin
                    in_data = -1;
                end
            end else begin
                if (in_data < 0) begin
                    fail("hreadyout low with no transfer in its data phase");
                end else if (!hresp) begin
                    fail($sformatf("wait state inserted on 0x%03h", ahb_addr_q[in_data]));
                end else if (error_first) begin
                    fail($sformatf("ERROR response to 0x%03h longer than two cycles", ahb_addr_q[in_data]));
                end
                error_first = 1'b1;
            end
        end
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
        ahb_queue(0, 1'b1, addr, 3'd2, data);
        ahb_run(1, 1'b0);
        if (ahb_error_q[0]) begin
            fail($sformatf("write of 0x%03h answered ERROR", addr));
        end
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
        ahb_queue(0, 1'b0, addr, 3'd2, 32'd0);
        ahb_run(1, 1'b0);
        if (ahb_error_q[0]) begin
            fail($sformatf("read of 0x%03h answered ERROR", addr));
        end
        data = ahb_rdata_q[0];
    endtask

    task automatic ahb_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] data;
        ahb_read(addr, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("register 0x%03h reads %h, expected %h under mask %h", addr, data, expected, mask));
        end
    endtask

    task automatic ahb_expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
        ahb_queue(0, write, addr, size, 32'h1234_5678);
        ahb_run(1, 1'b0);
        if (!ahb_error_q[0]) begin
            fail($sformatf("%s of 0x%03h size %0d answered OKAY, expected ERROR",
                           write ? "write" : "read", addr, size));
        end
    endtask

    // ------------------------------------------------------------------------
    //  Resets
    // ------------------------------------------------------------------------

    // hresetn rises with a write already on the bus, and the counters and
    // STATUS are read before the first snapshot can arrive
    task automatic fabric_release(input logic [31:0] value);
        ahb_queue(0, 1'b1, REG_VP_OX, 3'd2, value);
        for (int k = 0; k < 5; k++) begin
            ahb_queue(1 + k, 1'b0, REG_CNT_VERTEX + 12'(4 * k), 3'd2, 32'd0);
        end
        ahb_queue(6, 1'b0, REG_STATUS, 3'd2, 32'd0);
        ahb_queue(7, 1'b0, REG_VP_OX, 3'd2, 32'd0);
        ahb_run(8, 1'b1);
        for (int k = 0; k < 8; k++) begin
            if (ahb_error_q[k]) begin
                fail($sformatf("ERROR response to 0x%03h in the first cycles after hresetn", ahb_addr_q[k]));
            end
        end
        if (ahb_rdata_q[7] !== value) begin
            fail($sformatf("write in the first cycle after hresetn lost: VP_OX reads %h, wrote %h",
                           ahb_rdata_q[7], value));
        end

        // no snapshot yet, so the counters and STATUS but bits 0 and 1 read 0
        if (!ahb_rdata_q[6][12]) begin
            if (ahb_rdata_q[6][31:2] !== 30'd0) begin
                fail($sformatf("STATUS reads %h before the first snapshot", ahb_rdata_q[6]));
            end
            for (int k = 1; k < 6; k++) begin
                if (ahb_rdata_q[k] !== 32'd0) begin
                    fail($sformatf("register 0x%03h reads %h before the first snapshot", ahb_addr_q[k],
                                   ahb_rdata_q[k]));
                end
            end
        end else begin
            $display("note: snapshot already valid in the first cycles after hresetn");
        end
    endtask

    task automatic fabric_reset_pulse(input logic [31:0] value);
        @(negedge hclk);
        hresetn = 1'b0;
        hsel    = 1'b0;
        htrans  = HTRANS_IDLE;
        repeat (8) begin
            @(posedge hclk);
            if (!hreadyout || hresp) begin
                fail("hreadyout low or hresp high while hresetn is asserted");
            end
        end
        fabric_release(value);
    endtask

    // Holds rst_n low, sees STATUS[0] rise, then releases it with the next
    // phase's traffic already offered.
    task automatic core_reset_pulse(input int next_phase, input bit offer_next);
        logic [31:0] status;
        bit          seen;
        int          start;

        core_step();
        traffic_enable  = 1'b0;
        core_reset_hold = 1'b1;
        start = cycle;
        seen = 1'b0;
        for (int poll = 0; poll < 40 && !seen; poll++) begin
            ahb_read(REG_STATUS, status);
            seen = status[0];
        end
        if (!seen) begin
            fail("STATUS[0] never read 1 while rst_n was asserted");
        end
        while (cycle - start < 16) begin
            core_step();
        end

        // work in flight is gone
        core_step();
        vertex_accepted = vertex_start(next_phase);
        index_accepted  = index_start(next_phase);
        beat_count      = beat_start(next_phase);
        order_fault_seen = 1'b0;
        if (offer_next) begin
            vertex_stall   = word(next_phase, WORD_STALLS);
            index_stall    = word(next_phase, WORD_STALLS + 1);
            tri_stall      = word(next_phase, WORD_STALLS + 2);
            vertex_limit   = word(next_phase, WORD_VTX_END);
            index_limit    = word(next_phase, WORD_IDX_END);
            traffic_enable = 1'b1;
        end
        core_reset_hold = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    //  Configuration and status
    // ------------------------------------------------------------------------

    task automatic wait_commit_idle();
        logic [31:0] data;
        int polls;
        polls = 0;
        do begin
            ahb_read(REG_COMMIT, data);
            polls++;
        end while (data[0] && polls < 2000);
        if (data[0]) begin
            fail("COMMIT[0] stays 1");
        end
    endtask

    // polls until a fresh snapshot with the core out of reset and no commit waiting
    task automatic read_settled_status(output logic [31:0] status);
        int polls;
        polls = 0;
        do begin
            ahb_read(REG_STATUS, status);
            polls++;
        end while ((!status[12] || status[0] || status[2]) && polls < 2000);
        if (!status[12] || status[0] || status[2]) begin
            fail($sformatf("STATUS never settles: %h", status));
        end
    endtask

    task automatic wait_status_fields(input logic [8:0] expected, input string what);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_settled_status(status);
            polls++;
        end while (status[11:3] !== expected && polls < 200);
        if (status[11:3] !== expected) begin
            fail($sformatf("%s: STATUS[11:3] reads %h, expected %h", what, status[11:3], expected));
        end
    endtask

    task automatic write_config(input int phase);
        for (int k = 0; k < 8; k++) begin
            ahb_write(12'(4 * k), word(phase, WORD_REGS + k));
        end
    endtask

    task automatic commit_phase(input int phase);
        wait_commit_idle();
        write_config(phase);
        ahb_write(REG_COMMIT, ((word(phase, WORD_FLAGS) & FLAG_CLEAR) != 0) ? 32'h3 : 32'h1);
    endtask

    // the snapshot lags the core, so counters are polled until they match
    task automatic check_counters(input int phase);
        logic [31:0] values [6];
        logic [31:0] expected [6];
        bit match;
        int polls;
        expected[0] = word(phase, WORD_ERRORS);
        for (int k = 0; k < 5; k++) begin
            expected[k + 1] = word(phase, WORD_COUNTERS + k);
        end
        polls = 0;
        do begin
            ahb_read(REG_ERRORS, values[0]);
            for (int k = 0; k < 5; k++) begin
                ahb_read(REG_CNT_VERTEX + 12'(4 * k), values[k + 1]);
            end
            match = 1'b1;
            for (int k = 0; k < 6; k++) begin
                match &= values[k] === expected[k];
            end
            polls++;
        end while (!match && polls < 200);
        if (!match) begin
            fail($sformatf("phase %0d: ERRORS and counters read %0h %0d %0d %0d %0d %0d, expected %0h %0d %0d %0d %0d %0d",
                           phase, values[0], values[1], values[2], values[3], values[4], values[5],
                           expected[0], expected[1], expected[2], expected[3], expected[4], expected[5]));
        end
        wait_status_fields(9'(word(phase, WORD_STATUS)), $sformatf("phase %0d", phase));
        ahb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    endtask

    // The previous phase's triangles must still be on their way when the
    // commit is written. The snapshot lags the core, so this can only pass
    // too easily, never fail wrongly.
    task automatic check_in_flight(input int phase);
        logic [31:0] culled;
        logic [31:0] sent;
        int          finished;
        ahb_read(REG_CNT_CULLED, culled);
        ahb_read(REG_CNT_TRI_OUT, sent);
        finished = word(phase - 1, WORD_COUNTERS + 2) + word(phase - 1, WORD_COUNTERS + 4);
        $display("phase %0d: commit written with %0d of %0d triangles culled or sent", phase,
                 int'(culled + sent), finished);
        if (int'(culled + sent) >= finished) begin
            fail($sformatf("phase %0d: commit written with nothing in flight", phase));
        end
    endtask

    // either the committed or the previous configuration, never a mix
    task automatic check_either(input int phase, input string what);
        logic [31:0] status;
        wait_commit_idle();
        wait_cycles(200);
        read_settled_status(status);
        if (status[11:3] === 9'(word(phase, WORD_STATUS))) begin
            $display("%s: commit applied", what);
        end else if (status[11:3] === 9'(word(phase, WORD_ALT))) begin
            $display("%s: commit not applied", what);
        end else begin
            fail($sformatf("%s: STATUS[11:3] reads %h, neither %h nor %h", what, status[11:3],
                           9'(word(phase, WORD_STATUS)), 9'(word(phase, WORD_ALT))));
        end
    endtask

    // The core holds a captured commit behind a full order buffer when
    // hresetn drops its request, and a second commit is written before the
    // first is applied. Both must be applied, the second last.
    task automatic held_resend(input int phase);
        logic [31:0] status;
        int          delay;

        delay = word(phase, WORD_ARGUMENT);
        wait_commit_idle();
        write_config(phase);
        ahb_write(REG_COMMIT, 32'h1);
        status = 0;
        for (int poll = 0; poll < 400 && !status[2]; poll++) begin
            ahb_read(REG_STATUS, status);
        end
        if (!status[2]) begin
            fail("commit never seen waiting in the core before hresetn");
        end

        fabric_reset_pulse(word(phase, WORD_REGS + 1));
        for (int k = 0; k < 6; k++) begin
            ahb_write(12'(4 * k), word(phase, WORD_REGS + k));
        end
        ahb_write(REG_GUARD, word(phase, WORD_RESEND));
        ahb_write(REG_CULL, word(phase, WORD_RESEND + 1));
        ahb_write(REG_COMMIT, 32'h1);

        // A later release in each phase moves the end of the first apply
        // against the second request cycle by cycle.
        wait_cycles(12 + delay);
        tri_hold = 1'b0;
        wait_commit_idle();
        wait_status_fields(9'(word(phase, WORD_ALT)),
                           $sformatf("second commit after hresetn, setup released %0d cycles later", delay));
    endtask

    // ------------------------------------------------------------------------
    //  Register test
    // ------------------------------------------------------------------------

    task automatic register_test();
        logic [31:0] defaults [8];
        logic [31:0] masks [8];
        logic [31:0] status;

        defaults = '{32'h3F80_0000, 32'h0, 32'h3F80_0000, 32'h0, 32'h3F80_0000, 32'h0, 32'h0, 32'h0};
        masks    = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                     32'h3, 32'h7};

        // values after reset
        for (int k = 0; k < 8; k++) begin
            ahb_check(12'(4 * k), defaults[k], 32'hFFFF_FFFF);
        end
        ahb_check(REG_COMMIT, 32'h0, 32'h1);
        ahb_check(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
        ahb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        for (int k = 0; k < 5; k++) begin
            ahb_check(REG_CNT_VERTEX + 12'(4 * k), 32'h0, 32'hFFFF_FFFF);
        end
        read_settled_status(status);
        if (status[11:3] !== DEFAULT_FIELDS || status[31:13] !== 19'd0 || status[1]) begin
            fail($sformatf("STATUS after reset reads %h", status));
        end

        // read and write
        for (int k = 0; k < 8; k++) begin
            ahb_write(12'(4 * k), 32'hFFFF_FFFF);
            ahb_check(12'(4 * k), masks[k], 32'hFFFF_FFFF);
            ahb_write(12'(4 * k), 32'h5AA5_C33C);
            ahb_check(12'(4 * k), 32'h5AA5_C33C & masks[k], 32'hFFFF_FFFF);
            ahb_write(12'(4 * k), defaults[k]);
        end
        for (int k = 0; k < 8; k++) begin
            ahb_check(12'(4 * k), defaults[k], 32'hFFFF_FFFF);
        end

        // read-only registers ignore writes
        ahb_write(REG_ID, 32'h0);
        ahb_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        ahb_write(REG_ERRORS, 32'h7);
        ahb_check(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
        ahb_write(REG_STATUS, 32'hFFFF_FFFF);
        for (int k = 0; k < 5; k++) begin
            ahb_write(REG_CNT_VERTEX + 12'(4 * k), 32'h5555_5555);
            ahb_check(REG_CNT_VERTEX + 12'(4 * k), 32'h0, 32'hFFFF_FFFF);
        end
        read_settled_status(status);
        if (status[11:3] !== DEFAULT_FIELDS) begin
            fail($sformatf("STATUS changed by a write: %h", status));
        end

        // unmapped addresses and other sizes
        ahb_expect_error(1'b1, 12'h044, 3'd2);
        ahb_expect_error(1'b0, 12'h044, 3'd2);
        ahb_expect_error(1'b0, 12'h100, 3'd2);
        ahb_expect_error(1'b1, 12'h7FC, 3'd2);
        ahb_expect_error(1'b0, 12'hFFC, 3'd2);
        ahb_expect_error(1'b1, REG_VP_SX, 3'd0);
        ahb_expect_error(1'b1, REG_VP_SX, 3'd1);
        ahb_expect_error(1'b1, REG_VP_SX, 3'd3);
        ahb_expect_error(1'b0, REG_VP_SX, 3'd1);
        ahb_expect_error(1'b1, REG_COMMIT, 3'd0);
        ahb_check(REG_VP_SX, 32'h3F80_0000, 32'hFFFF_FFFF);
        ahb_check(REG_COMMIT, 32'h0, 32'h1);

        // back to back, an error in the middle
        ahb_queue(0, 1'b1, 12'h008, 3'd2, 32'h4480_0000);
        ahb_queue(1, 1'b0, 12'h008, 3'd2, 32'h0);
        ahb_queue(2, 1'b1, 12'h048, 3'd2, 32'h0);
        ahb_queue(3, 1'b0, 12'h008, 3'd2, 32'h0);
        ahb_queue(4, 1'b1, 12'h008, 3'd0, 32'h0);
        ahb_queue(5, 1'b0, 12'h008, 3'd2, 32'h0);
        ahb_run(6, 1'b0);
        if (ahb_error_q[0] || ahb_error_q[1] || !ahb_error_q[2] || ahb_error_q[3] || !ahb_error_q[4]
            || ahb_error_q[5]) begin
            fail("back-to-back transfers answered wrongly");
        end
        if (ahb_rdata_q[1] !== 32'h4480_0000 || ahb_rdata_q[3] !== 32'h4480_0000 || ahb_rdata_q[5] !== 32'h4480_0000) begin
            fail("back-to-back reads returned wrong data");
        end
        ahb_write(12'h008, 32'h3F80_0000);

        // a commit while one is in flight
        ahb_queue(0, 1'b1, REG_COMMIT, 3'd2, 32'h1);
        ahb_queue(1, 1'b1, REG_COMMIT, 3'd2, 32'h1);
        ahb_queue(2, 1'b0, REG_COMMIT, 3'd2, 32'h0);
        ahb_run(3, 1'b0);
        if (ahb_error_q[0] || !ahb_error_q[1] || ahb_error_q[2] || !ahb_rdata_q[2][0]) begin
            fail("second commit in flight not refused, or COMMIT[0] not set by the first");
        end
        wait_commit_idle();
        wait_status_fields(DEFAULT_FIELDS, "default commit");
    endtask

    // ------------------------------------------------------------------------
    //  Power-up test
    // ------------------------------------------------------------------------

    // Both resets have been asserted together since time 0. hresetn rises
    // with the first read on the bus, and every register is read before
    // anything is written.
    task automatic powerup_test();
        logic [31:0] defaults [8];
        logic [31:0] status;

        defaults = '{32'h3F80_0000, 32'h0, 32'h3F80_0000, 32'h0, 32'h3F80_0000, 32'h0, 32'h0, 32'h0};
        for (int k = 0; k < REG_WORDS; k++) begin
            ahb_queue(k, 1'b0, 12'(4 * k), 3'd2, 32'd0);
        end
        ahb_run(REG_WORDS, 1'b1);
        for (int k = 0; k < REG_WORDS; k++) begin
            if (ahb_error_q[k]) begin
                fail($sformatf("ERROR response to 0x%03h after power-up", ahb_addr_q[k]));
            end
        end

        // shadow registers, commit, identifier, errors and counters
        for (int k = 0; k < 8; k++) begin
            if (ahb_rdata_q[k] !== defaults[k]) begin
                fail($sformatf("register 0x%03h reads %h after power-up, expected %h", ahb_addr_q[k],
                               ahb_rdata_q[k], defaults[k]));
            end
        end
        if (ahb_rdata_q[8][0] !== 1'b0) begin
            fail($sformatf("COMMIT reads %h after power-up, a commit in flight", ahb_rdata_q[8]));
        end
        if (ahb_rdata_q[10] !== 32'd0 || ahb_rdata_q[11] !== ID_VALUE) begin
            fail($sformatf("ERRORS and ID read %h %h after power-up", ahb_rdata_q[10], ahb_rdata_q[11]));
        end
        for (int k = 12; k < REG_WORDS; k++) begin
            if (ahb_rdata_q[k] !== 32'd0) begin
                fail($sformatf("counter 0x%03h reads %h after power-up", ahb_addr_q[k], ahb_rdata_q[k]));
            end
        end

        // STATUS but bit 0 reads 0 until the first snapshot
        status = ahb_rdata_q[9];
        if (!status[12] && status[31:1] !== 31'd0) begin
            fail($sformatf("STATUS reads %h after power-up, before the first snapshot", status));
        end
        if (status[12] && (status[31:13] !== 19'd0 || status[11:3] !== DEFAULT_FIELDS || status[2:1] !== 2'b00)) begin
            fail($sformatf("STATUS reads %h after power-up", status));
        end

        // first snapshot: defaults, no commit in flight or waiting
        read_settled_status(status);
        if (status !== (32'h0000_1000 | (32'(DEFAULT_FIELDS) << 3))) begin
            fail($sformatf("STATUS reads %h once settled after power-up", status));
        end
        ahb_check(REG_COMMIT, 32'h0, 32'h1);
        ahb_check(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
        for (int k = 0; k < 5; k++) begin
            ahb_check(REG_CNT_VERTEX + 12'(4 * k), 32'h0, 32'hFFFF_FFFF);
        end
    endtask

    // ------------------------------------------------------------------------
    //  Phases
    // ------------------------------------------------------------------------

    int  worst_latency;
    int  latency_count;
    real strip_figure;
    bit  strip_seen;

    task automatic run_phase(input int phase);
        int flags;
        int action;
        int argument;
        logic [31:0] status;

        flags    = word(phase, WORD_FLAGS);
        action   = word(phase, WORD_ACTION);
        argument = word(phase, WORD_ARGUMENT);
        core_step();
        $display("phase %0d at %0.1f ns: %0d vertices, %0d index beats, %0d setup beats",
                 phase, $realtime, vertex_accepted, index_accepted, beat_count);

        if ((flags & FLAG_DRAIN) != 0) begin
            while (beat_count < beat_start(phase)) begin
                core_step();
            end
        end

        // commit preludes
        if (action == ACTION_COMMIT_CORE_RESET) begin
            wait_commit_idle();
            write_config(phase);
            ahb_write(REG_COMMIT, 32'h1);
            repeat (argument) @(negedge hclk);
            core_reset_pulse(phase + 1, 1'b0);
            check_either(phase, $sformatf("rst_n %0d hclk cycles after a commit", argument));
        end
        if (action == ACTION_COMMIT_FABRIC_RESET) begin
            wait_commit_idle();
            write_config(phase);
            ahb_write(REG_COMMIT, 32'h1);
            repeat (argument) @(negedge hclk);
            fabric_reset_pulse(32'h4100_0000 + argument);
            check_either(phase, $sformatf("hresetn %0d hclk cycles after a commit", argument));
        end
        if (action == ACTION_COMMIT_HELD || action == ACTION_HELD_RESEND) begin
            core_step();
            tri_hold = 1'b1;
        end

        if ((flags & FLAG_COMMIT) != 0) begin
            commit_phase(phase);
            if ((flags & FLAG_IN_FLIGHT) != 0) begin
                check_in_flight(phase);
            end
            if (action == ACTION_SHADOW_WRITE) begin
                ahb_write(REG_VP_SX, word(phase, WORD_ALT));
            end
            if (action == ACTION_COMMIT_HELD) begin
                status = 0;
                for (int poll = 0; poll < 400 && !status[2]; poll++) begin
                    ahb_read(REG_STATUS, status);
                end
                if (!status[2]) begin
                    fail("commit never seen waiting in the core behind a full order buffer");
                end
                if (!status[1]) begin
                    fail("STATUS[1] low while the commit waits in the core");
                end
                ahb_queue(0, 1'b1, REG_COMMIT, 3'd2, 32'h1);
                ahb_queue(1, 1'b0, REG_COMMIT, 3'd2, 32'h0);
                ahb_run(2, 1'b0);
                if (!ahb_error_q[0] || ahb_error_q[1] || !ahb_rdata_q[1][0]) begin
                    fail("commit written while one waits in the core not refused");
                end
                core_step();
                tri_hold = 1'b0;
            end
            if ((flags & FLAG_WAIT_APPLY) != 0) begin
                wait_commit_idle();
                wait_status_fields(9'(word(phase, WORD_STATUS)), $sformatf("phase %0d commit", phase));
            end else begin
                wait_cycles(40);
            end
            if (action == ACTION_SHADOW_WRITE) begin
                ahb_check(REG_VP_SX, word(phase, WORD_ALT), 32'hFFFF_FFFF);
            end
        end

        // traffic
        core_step();
        vertex_stall   = word(phase, WORD_STALLS);
        index_stall    = word(phase, WORD_STALLS + 1);
        tri_stall      = word(phase, WORD_STALLS + 2);
        vertex_limit   = word(phase, WORD_VTX_END);
        index_limit    = ((flags & FLAG_LATENCY) != 0) ? index_start(phase) : word(phase, WORD_IDX_END);
        traffic_enable = 1'b1;

        if ((flags & FLAG_LATENCY) != 0) begin
            int latency;
            while (vertex_accepted < vertex_limit || beat_count < beat_start(phase)) begin
                core_step();
            end
            wait_cycles(100);
            index_limit = word(phase, WORD_IDX_END);
            while (beat_count < word(phase, WORD_BEAT_END)) begin
                core_step();
            end
            latency = last_beat_cycle - index_accept_cycle;
            $display("clip latency, triangle %0d: %0d cycles", latency_count, latency);
            latency_count++;
            if (latency > worst_latency) begin
                worst_latency = latency;
            end
        end

        if (action == ACTION_CORE_RESET) begin
            while (beat_count - beat_start(phase) < argument) begin
                core_step();
            end
            if (vertex_accepted >= vertex_limit && index_accepted >= index_limit) begin
                $display("note: phase %0d inputs all taken before its reset", phase);
            end
            core_reset_pulse(phase + 1, (word(phase + 1, WORD_FLAGS) & (FLAG_COMMIT | FLAG_DRAIN)) == 0);
            return;
        end

        if (action == ACTION_FABRIC_RESET) begin
            while (beat_count - beat_start(phase) < argument) begin
                core_step();
            end
            fabric_reset_pulse(32'h4280_0000);
            ahb_check(REG_VP_SX, 32'h3F80_0000, 32'hFFFF_FFFF);
            for (int k = 2; k < 8; k++) begin
                ahb_check(12'(4 * k), (k % 2 == 0 && k < 6) ? 32'h3F80_0000 : 32'h0, 32'hFFFF_FFFF);
            end
            ahb_check(REG_COMMIT, 32'h0, 32'h1);
            wait_status_fields(9'(word(phase, WORD_STATUS)), "configuration kept over hresetn");
        end

        while (vertex_accepted < vertex_limit || index_accepted < word(phase, WORD_IDX_END)) begin
            core_step();
        end

        if (action == ACTION_HELD_RESEND) begin
            held_resend(phase);
        end

        if ((flags & FLAG_CHECK) != 0) begin
            while (beat_count < word(phase, WORD_BEAT_END)) begin
                core_step();
            end
            check_counters(phase);
        end

        if ((flags & FLAG_STRIP) != 0) begin
            int first;
            int last;
            int triangles;
            while (beat_count < word(phase, WORD_BEAT_END)) begin
                core_step();
            end
            first = beat_start(phase) + 2;
            last = word(phase, WORD_BEAT_END) - 1;
            triangles = (last - first) / 3 + 1;
            strip_figure = real'(beat_cycle[last] - beat_cycle[first]) / real'(triangles - 1);
            strip_seen = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    //  Watchdog
    // ------------------------------------------------------------------------

    real watchdog_ns;

    initial begin
        watchdog_ns = 200_000.0;
        if ($test$plusargs("test=workload")) begin
            watchdog_ns = 40_000.0;
        end
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        #(watchdog_ns);
        fail($sformatf("watchdog: %0d vertices, %0d index beats, %0d setup beats of %0d, %0d, %0d",
                       vertex_accepted, index_accepted, beat_count, vertex_total, index_total, beat_total));
        finish_run();
    end

    // ------------------------------------------------------------------------
    //  Main sequence
    // ------------------------------------------------------------------------

    initial begin
        error_count   = 0;
        worst_latency = 0;
        latency_count = 0;
        strip_figure  = 0.0;
        strip_seen    = 1'b0;
        hresetn       = 1'b0;
        hsel          = 1'b0;
        haddr         = 12'd0;
        htrans        = HTRANS_IDLE;
        hwrite        = 1'b0;
        hsize         = 3'd2;
        hwdata        = 32'd0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
        case_name = (test_name == "random") ? $sformatf("random_%0d", seed) : test_name;
        $display("test %s, case %s, seed %0d", test_name, case_name, seed);

        for (int k = 0; k < PHASE_DEPTH; k++) begin
            phase_mem[k] = 32'd0;
        end
        $readmemh({CASE_DIR, case_name, "_phase.hex"}, phase_mem);
        $readmemh({CASE_DIR, case_name, "_vtx.hex"}, vertex_mem);
        $readmemh({CASE_DIR, case_name, "_idx.hex"}, index_mem);
        $readmemh({CASE_DIR, case_name, "_beats.hex"}, beat_mem);
        phase_count  = int'(phase_mem[0]);
        vertex_total = int'(phase_mem[1]);
        index_total  = int'(phase_mem[2]);
        beat_total   = int'(phase_mem[3]);
        if (phase_count == 0) begin
            fail($sformatf("no case files for %s under %s", case_name, CASE_DIR));
            finish_run();
        end

        // both resets together, then an access on each side in its first cycle
        repeat (30) @(posedge clk);
        core_step();
        vertex_accepted = 0;
        index_accepted  = 0;
        beat_count      = 0;
        core_reset_hold = 1'b0;
        if (test_name == "powerup") begin
            powerup_test();
        end else begin
            fabric_release(32'h3E80_0000);
            ahb_write(REG_VP_OX, 32'h0);
        end

        if (test_name == "ahb") begin
            register_test();
        end

        for (int phase = 0; phase < phase_count; phase++) begin
            run_phase(phase);
        end

        // all beats out, and nothing after them
        core_step();
        tri_stall = 0;
        while (beat_count < beat_total) begin
            core_step();
        end
        wait_cycles(200);

        if (strip_seen) begin
            $display("FIGURE strip_cycles_per_triangle %0.3f", strip_figure);
        end
        if (latency_count > 0) begin
            $display("FIGURE clip_one_plane_cycles %0d", worst_latency);
        end
        finish_run();
    end

endmodule
