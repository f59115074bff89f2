// ============================================================================
//  tb_fma_lane.sv
//  Unit testbench of the FMA lane
// ============================================================================

module tb_fma_lane;

    localparam int TAG_BITS = 16;
    localparam int LATENCY  = 5;

    logic                clk;
    logic                reset;
    logic                scan_en;
    logic                in_valid;
    logic [31:0]         in_a;
    logic [31:0]         in_b;
    logic [31:0]         in_c;
    logic                in_negate_product;
    logic                in_negate_addend;
    logic [TAG_BITS-1:0] in_tag;
    logic                out_valid;
    logic [31:0]         out_value;
    logic [TAG_BITS-1:0] out_tag;

    pc_fma_lane #(.TAG_BITS(TAG_BITS)) u_dut (.*);

    // vectors
    logic [31:0] vector_a[$];
    logic [31:0] vector_b[$];
    logic [31:0] vector_c[$];
    logic        vector_np[$];
    logic        vector_nc[$];
    logic [31:0] vector_expected[$];

    // issue record
    int          issued_index[$];
    longint      issued_edge[$];

    longint edges;
    int     passed;
    int     failed;
    int     received;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    always @(posedge clk) edges <= edges + 1;

    task automatic load_vectors(input string path);
        int          file;
        int          fields;
        logic [31:0] a, b, c, expected;
        int          np, nc;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            failed++;
            $finish;
        end
        while (!$feof(file)) begin
            fields = $fscanf(file, "%h %h %h %d %d %h\n", a, b, c, np, nc, expected);
            if (fields == 6) begin
                vector_a.push_back(a);
                vector_b.push_back(b);
                vector_c.push_back(c);
                vector_np.push_back(np[0]);
                vector_nc.push_back(nc[0]);
                vector_expected.push_back(expected);
            end
        end
        $fclose(file);
    endtask

    // result check at every falling edge
    always @(negedge clk) begin
        if (!reset && out_valid) begin
            int     index;
            longint edge_issued;
            if (issued_index.size() == 0) begin
                $display("FAIL unexpected result %08x", out_value);
                failed++;
            end else begin
                index       = issued_index.pop_front();
                edge_issued = issued_edge.pop_front();
                received++;
                if (edges - edge_issued != longint'(LATENCY) - 1) begin
                    $display("FAIL vector %0d latency %0d edges", index, edges - edge_issued + 1);
                    failed++;
                end else if (out_tag != TAG_BITS'(index)) begin
                    $display("FAIL vector %0d tag %04x", index, out_tag);
                    failed++;
                end else if (out_value !== vector_expected[index]) begin
                    if (failed < 20) begin
                        $display("FAIL vector %0d: %08x %08x %08x np=%0d nc=%0d gives %08x, expected %08x",
                                 index, vector_a[index], vector_b[index], vector_c[index],
                                 vector_np[index], vector_nc[index], out_value, vector_expected[index]);
                    end
                    failed++;
                end else begin
                    passed++;
                end
            end
        end
    end

    initial begin
        string path;
        int    next;
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "fma_vectors.txt";
        end
        edges             = 0;
        passed            = 0;
        failed            = 0;
        received          = 0;
        reset             = 1'b1;
        scan_en           = 1'b0;
        in_valid          = 1'b0;
        in_a              = '0;
        in_b              = '0;
        in_c              = '0;
        in_negate_product = 1'b0;
        in_negate_addend  = 1'b0;
        in_tag            = '0;
        load_vectors(path);
        repeat (3) @(negedge clk);
        reset = 1'b0;

        // one operation a cycle, with random gaps whose operands must not leak
        next = 0;
        while (next < vector_a.size()) begin
            @(negedge clk);
            if (($urandom % 8) == 0) begin
                in_valid          = 1'b0;
                in_a              = $urandom;
                in_b              = $urandom;
                in_c              = $urandom;
                in_negate_product = 1'($urandom);
                in_negate_addend  = 1'($urandom);
                in_tag            = TAG_BITS'($urandom);
            end else begin
                in_valid          = 1'b1;
                in_a              = vector_a[next];
                in_b              = vector_b[next];
                in_c              = vector_c[next];
                in_negate_product = vector_np[next];
                in_negate_addend  = vector_nc[next];
                in_tag            = TAG_BITS'(next);
                issued_index.push_back(next);
                issued_edge.push_back(edges + 1);
                next++;
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (LATENCY + 3) @(negedge clk);

        if (received != vector_a.size()) begin
            $display("FAIL %0d results for %0d vectors", received, vector_a.size());
            failed++;
        end
        $finish;
    end

    // verdict after the simulator's own finish message
    final begin
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
    end

endmodule
