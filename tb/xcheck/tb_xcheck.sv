// ============================================================================
//  tb_xcheck.sv
//  Control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module tb_xcheck;

    localparam real CLK_HALF       = 0.588;
    localparam real HCLK_HALF      = 1.25;
    localparam int  RESET_CYCLES   = 12;
    localparam int  SETTLE_CYCLES  = 6;
    localparam int  RUN_CYCLES     = 40;
    localparam int  OUTPUTS        = 6;

    // ------------------------------------------------------------------------
    //  Ports
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n;
    logic         hresetn;
    logic         vtx_valid;
    logic         vtx_ready;
    logic [135:0] vtx_data;
    logic         idx_valid;
    logic         idx_ready;
    logic [31:0]  idx_data;
    logic         tri_valid;
    logic         tri_ready;
    logic [191:0] tri_data;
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

    always #(CLK_HALF) clk = ~clk;
    always #(HCLK_HALF) hclk = ~hclk;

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

    // ------------------------------------------------------------------------
    //  Checks
    // ------------------------------------------------------------------------

    string names [OUTPUTS] = '{"vtx_ready", "idx_ready", "tri_valid", "hreadyout", "hresp", "tri_data"};
    int    unknown [OUTPUTS];
    real   first_seen [OUTPUTS];
    int    samples;
    bit    checking;
    int    unknown_at_start;

    function automatic logic [OUTPUTS-1:0] unknown_outputs();
        unknown_outputs[0] = $isunknown(vtx_ready);
        unknown_outputs[1] = $isunknown(idx_ready);
        unknown_outputs[2] = $isunknown(tri_valid);
        unknown_outputs[3] = $isunknown(hreadyout);
        unknown_outputs[4] = $isunknown(hresp);
        unknown_outputs[5] = tri_valid === 1'b1 && $isunknown(tri_data);
    endfunction

    // Outputs are sampled in the middle of each clk low phase, away from
    // both clocks' edges.
    always @(negedge clk) begin
        if (checking) begin
            logic [OUTPUTS-1:0] found;
            found = unknown_outputs();
            samples++;
            for (int index = 0; index < OUTPUTS; index++) begin
                if (found[index]) begin
                    if (unknown[index] == 0) begin
                        first_seen[index] = $realtime;
                    end
                    unknown[index]++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------------------

    // Control inputs idle, data inputs unknown.
    initial begin
        rst_n     = 1'b0;
        hresetn   = 1'b0;
        vtx_valid = 1'b0;
        idx_valid = 1'b0;
        tri_ready = 1'b1;
        hsel      = 1'b0;
        htrans    = 2'b00;
        hwrite    = 1'b0;
        hready    = 1'b1;
        scan_en   = 1'b0;
        scan_in   = 8'h00;
        vtx_data  = 'x;
        idx_data  = 'x;
        haddr     = 'x;
        hsize     = 'x;
        hwdata    = 'x;
        checking  = 1'b0;
        samples   = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index] = 0;
        end

        // A four-state start leaves the outputs unknown until reset acts.
        @(negedge clk);
        unknown_at_start = $countones(unknown_outputs());

        // both resets from the start
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);

        // fabric reset ends on an hclk edge, core reset at any time
        @(posedge hclk);
        hresetn <= 1'b1;
        #(0.3);
        rst_n = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);

        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] != 0) begin
                $display("XCHECK unknown %s in %0d of %0d samples, first at %0.3f ns",
                         names[index], unknown[index], samples, first_seen[index]);
            end
        end
        $display("XCHECK start %0d outputs unknown before reset", unknown_at_start);
        if (unknown.sum() == 0 && samples > 0) begin
            $display("XCHECK PASS %0d samples of %0d outputs", samples, OUTPUTS);
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
