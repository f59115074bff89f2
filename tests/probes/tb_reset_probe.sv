// ============================================================================
//  tb_reset_probe.sv
//  First transfer on each port after a reset
// ============================================================================

`timescale 1ns/1ps

module tb_reset_probe;

    localparam real CLK_PERIOD  = 1.176;
    localparam real HCLK_PERIOD = 2.5;
    localparam int  WATCHDOG_NS = 40000;

    // Releases of rst_n fall at these offsets after a clk edge, in ns.
    localparam real RELEASE_OFFSETS [4] = '{0.15, 0.45, 0.75, 1.05};

    localparam logic [11:0] VP_OX  = 12'h004;
    localparam logic [11:0] COMMIT = 12'h020;
    localparam logic [11:0] ID     = 12'h02C;

    // ------------------------------------------------------------------------
    //  Ports
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic         vtx_valid = 1'b0;
    logic         vtx_ready;
    logic [135:0] vtx_data = '0;
    logic         idx_valid = 1'b0;
    logic         idx_ready;
    logic [31:0]  idx_data = '0;
    logic         tri_valid;
    logic         tri_ready = 1'b1;
    logic [191:0] tri_data;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = 3'b010;
    logic [31:0]  hwdata = '0;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic [7:0]   scan_out;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;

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
        .hready    (hreadyout),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata),
        .scan_en   (1'b0),
        .scan_in   (8'h00),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    //  Traffic on the core ports
    // ------------------------------------------------------------------------

    // Three vertices to slots 0 to 2 over and over, and beats naming them, so
    // that one visible triangle leaves for each beat once the slots are written.
    // Both ports are offered on every cycle.
    function automatic logic [135:0] vertex(int count);
        logic [31:0] x;
        logic [31:0] y;
        case (count % 3)
            0:       begin x = 32'hBF666666; y = 32'hBF666666; end
            1:       begin x = 32'h3F666666; y = 32'hBF666666; end
            default: begin x = 32'hBF666666; y = 32'h3F666666; end
        endcase
        return {8'(count % 3), 32'h3F800000, 32'h00000000, y, x};
    endfunction

    int vertices = 0;
    int beats = 0;

    always @(posedge clk) begin
        if (vtx_valid && vtx_ready) begin
            vertices++;
            vtx_data <= vertex(vertices);
        end
        if (idx_valid && idx_ready) begin
            beats++;
            idx_data <= {8'(beats), 8'd2, 8'd1, 8'd0};
        end
    end

    initial begin
        vtx_data = vertex(0);
        idx_data = {8'd0, 8'd2, 8'd1, 8'd0};
    end

    // ------------------------------------------------------------------------
    //  Core edges after each release of rst_n
    // ------------------------------------------------------------------------

    // Edge 0 is the first clk edge that samples rst_n high.
    int  core_edge = -1;
    int  reset_edge = -1;
    int  core_release = 0;
    bit  last_rst_n = 1'b0;
    real edge_zero_ns;
    real vtx_ns;
    int  vtx_ready_edge, idx_ready_edge, vtx_edge, idx_edge, setup_edge;
    int  both_low, longest_low;
    int  beats_at_release;
    int  setup_beat;
    logic [3:0] first_tag_low;

    task automatic report_core();
        $display("PROBE core %0d ready vtx %0d idx %0d transfer vtx %0d idx %0d after %0.3f ns held %0d setup %0d",
                 core_release, vtx_ready_edge, idx_ready_edge, vtx_edge, idx_edge, vtx_ns, longest_low, setup_edge);
    endtask

    always @(posedge clk) begin
        if (rst_n && !last_rst_n) begin
            core_edge = 0;
            reset_edge = -1;
            edge_zero_ns = $realtime;
            vtx_ns = -1.0;
            vtx_ready_edge = -1;
            idx_ready_edge = -1;
            vtx_edge = -1;
            idx_edge = -1;
            setup_edge = -1;
            setup_beat = 0;
            both_low = 0;
            longest_low = 0;
            beats_at_release = beats;
        end else if (rst_n && core_edge >= 0) begin
            core_edge++;
        end else if (!rst_n) begin
            core_edge = -1;
            reset_edge++;
        end
        last_rst_n = rst_n;

        // The synchronized reset takes effect two edges after rst_n falls, so a
        // beat on the setup port from the third edge of reset on is stale, as
        // is one after the release before any index beat was taken.
        if (tri_valid && (reset_edge >= 2 || (core_edge >= 0 && idx_edge < 0))) begin
            $display("PROBE stale %0d tri_valid at %0.3f ns", core_release, $realtime);
        end

        if (core_edge >= 0) begin
            if (vtx_ready && vtx_ready_edge < 0) vtx_ready_edge = core_edge;
            if (idx_ready && idx_ready_edge < 0) idx_ready_edge = core_edge;
            if (vtx_valid && vtx_ready && vtx_edge < 0) begin
                vtx_edge = core_edge;
                vtx_ns = $realtime - edge_zero_ns;
            end
            if (idx_valid && idx_ready && idx_edge < 0) idx_edge = core_edge;

            // Longest run of edges with both inputs held after the first
            // transfer, which a commit applied after the release lengthens
            if (vtx_edge >= 0 && idx_edge >= 0) begin
                both_low = (!vtx_ready && !idx_ready) ? both_low + 1 : 0;
                longest_low = both_low > longest_low ? both_low : longest_low;
            end

            // The first triangle's tag must belong to a beat taken after the
            // release.
            if (tri_valid && tri_ready && setup_edge < 0) begin
                if (tri_data[184:183] == 2'd0) begin
                    first_tag_low = tri_data[191:188];
                    setup_beat = 1;
                end else if (tri_data[184:183] == 2'd1 && setup_beat == 1) begin
                    logic [7:0] tag;
                    int age;
                    tag = {tri_data[191:188], first_tag_low};
                    age = (beats - 1 - int'(tag)) & 8'hFF;
                    setup_edge = core_edge;
                    $display("PROBE setup %0d edge %0d beats %0d %s", core_release, core_edge,
                             beats - beats_at_release,
                             age < beats - beats_at_release ? "after_release" : "before_release");
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    //  AHB transfers
    // ------------------------------------------------------------------------

    // One transfer: address phase on the next hclk edge, data phase until
    // hreadyout is sampled high.
    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic response, output logic [31:0] read_data);
        hsel   <= 1'b1;
        htrans <= 2'b10;
        hwrite <= write;
        haddr  <= address;
        @(posedge hclk);
        while (!hreadyout) @(posedge hclk);
        hsel   <= 1'b0;
        htrans <= 2'b00;
        hwrite <= 1'b0;
        hwdata <= data;
        @(posedge hclk);
        while (!hreadyout) @(posedge hclk);
        response = hresp;
        read_data = hrdata;
    endtask

    task automatic commit();
        logic response;
        logic [31:0] read_data;
        transfer(1'b1, COMMIT, 32'h1, response, read_data);
    endtask

    // COMMIT[0] reads 1 until the core has applied the commit.
    task automatic wait_commit(input int release_number);
        logic response;
        logic [31:0] read_data;
        int reads;
        reads = 0;
        do begin
            transfer(1'b0, COMMIT, 32'h0, response, read_data);
            reads++;
        end while (read_data[0] && reads < 100);
        $display("PROBE commit %0d %s after %0d reads", release_number, read_data[0] ? "pending" : "applied", reads);
    endtask

    // ------------------------------------------------------------------------
    //  Releases of hresetn
    // ------------------------------------------------------------------------

    int fabric_release = 0;

    // hresetn is released on an hclk edge with a write already in its address
    // phase, so the first edge that samples it high (edge H0) also samples the
    // write. A read of the same register follows back to back.
    task automatic fabric_reset(input int cycles, input string label);
        logic [31:0] value;
        logic write_ready, write_response, read_ready, read_response;
        logic [31:0] read_data;
        value = 32'h4100_0000 + fabric_release;
        @(posedge hclk);
        hresetn <= 1'b0;
        hsel    <= 1'b0;
        htrans  <= 2'b00;
        repeat (cycles) @(posedge hclk);
        hresetn <= 1'b1;
        hsel    <= 1'b1;
        htrans  <= 2'b10;
        hwrite  <= 1'b1;
        haddr   <= VP_OX;
        @(posedge hclk);
        hwrite  <= 1'b0;
        hwdata  <= value;
        @(posedge hclk);
        write_ready    = hreadyout;
        write_response = hresp;
        hsel   <= 1'b0;
        htrans <= 2'b00;
        @(posedge hclk);
        read_ready    = hreadyout;
        read_response = hresp;
        read_data     = hrdata;
        fabric_release++;
        $display("PROBE fabric %0d %s write_ready %b write_response %b read_ready %b read_response %b read %s",
                 fabric_release, label, write_ready, write_response, read_ready, read_response,
                 read_data === value ? "written" : "not_written");
    endtask

    // ------------------------------------------------------------------------
    //  Releases of rst_n
    // ------------------------------------------------------------------------

    task automatic core_reset(input int cycles, input real offset, input string label);
        @(posedge clk);
        rst_n = 1'b0;
        $display("PROBE assert %0d %s vertices %0d", core_release + 1, label, vertices);
        repeat (cycles) @(posedge clk);
        #(offset);
        rst_n = 1'b1;
        core_release++;
        $display("PROBE release %0d %s offset %0.2f ns", core_release, label, offset);
        repeat (90) @(posedge clk);
        report_core();
    endtask

    task automatic wait_vertices(input int count);
        int start;
        start = vertices;
        while (vertices < start + count) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------------------

    initial begin
        // power-up: both resets for ten hclk cycles, hresetn first
        repeat (10) @(posedge hclk);
        vtx_valid = 1'b1;
        idx_valid = 1'b1;
        fork
            fabric_reset(0, "powerup");
            begin
                repeat (3) @(posedge clk);
                #(RELEASE_OFFSETS[0]);
                rst_n = 1'b1;
                core_release++;
                $display("PROBE release %0d powerup offset %0.2f ns", core_release, RELEASE_OFFSETS[0]);
                repeat (90) @(posedge clk);
                report_core();
            end
        join

        // rst_n alone in traffic, after each vertex count modulo eight
        for (int count = 0; count < 8; count++) begin
            wait_vertices(9);
            while (vertices % 8 != count) @(posedge clk);
            core_reset(4, RELEASE_OFFSETS[count % 4], "traffic");
        end

        // rst_n alone at each phase of a commit
        for (int delay = 0; delay < 4; delay++) begin
            wait_vertices(9);
            commit();
            repeat (delay) @(posedge hclk);
            core_reset(4, RELEASE_OFFSETS[delay], $sformatf("commit_%0d", delay));
            wait_commit(core_release);
        end

        // hresetn alone in traffic and at each phase of a commit
        for (int count = 0; count < 4; count++) begin
            wait_vertices(9);
            fabric_reset(3 + count, $sformatf("traffic_%0d", count));
        end
        for (int delay = 0; delay < 4; delay++) begin
            wait_vertices(9);
            commit();
            repeat (delay) @(posedge hclk);
            fabric_reset(3, $sformatf("commit_%0d", delay));
        end

        repeat (40) @(posedge clk);
        $display("PROBE end core %0d fabric %0d vertices %0d beats %0d", core_release, fabric_release, vertices, beats);
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("PROBE watchdog at %0d ns", WATCHDOG_NS);
        $finish;
    end

endmodule
