// ============================================================================
//  tb_regfile.sv
//  Register file testbench: random ports with bypass
// ============================================================================

`timescale 1ns / 1ps

module tb_regfile;

    localparam int READ_PORTS  = 7;
    localparam int WRITE_PORTS = 4;
    localparam int CYCLES      = 20000;

    logic                               clk;
    logic                               reset;
    logic [READ_PORTS-1:0][4:0]         read_index;
    logic [READ_PORTS-1:0][31:0]        read_data;
    logic [WRITE_PORTS-1:0]             write_enable;
    logic [WRITE_PORTS-1:0][4:0]        write_index;
    logic [WRITE_PORTS-1:0][31:0]       write_data;

    logic [31:0] model [32];
    logic [31:0] known;
    int          passed;
    int          failed;

    pc_regfile #(
        .READ_PORTS  (READ_PORTS),
        .WRITE_PORTS (WRITE_PORTS)
    ) dut (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .read_index   (read_index),
        .read_data    (read_data),
        .write_enable (write_enable),
        .write_index  (write_index),
        .write_data   (write_data)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    //  Stimulus on distinct write indices
    // ------------------------------------------------------------------------

    task automatic drive_random();
        logic [31:0] taken;
        taken = '0;
        for (int w = 0; w < WRITE_PORTS; w++) begin
            logic [4:0] index;
            index = 5'($urandom_range(0, 31));
            write_enable[w] = ($urandom_range(0, 3) != 0) && !taken[index];
            write_index[w]  = index;
            write_data[w]   = $urandom;
            if (write_enable[w]) begin
                taken[index] = 1'b1;
            end
        end
        for (int p = 0; p < READ_PORTS; p++) begin
            // favour the indices being written to exercise the bypass
            if ($urandom_range(0, 1) == 1) begin
                read_index[p] = write_index[$urandom_range(0, WRITE_PORTS - 1)];
            end else begin
                read_index[p] = 5'($urandom_range(0, 31));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    //  Check against the model
    // ------------------------------------------------------------------------

    task automatic check_reads();
        for (int p = 0; p < READ_PORTS; p++) begin
            logic [31:0] expected;
            logic        defined;
            expected = model[read_index[p]];
            defined  = known[read_index[p]];
            for (int w = 0; w < WRITE_PORTS; w++) begin
                if (write_enable[w] && write_index[w] == read_index[p]) begin
                    expected = write_data[w];
                    defined  = 1'b1;
                end
            end
            if (defined) begin
                if (read_data[p] === expected) begin
                    passed++;
                end else begin
                    failed++;
                    if (failed <= 10) begin
                        $display("FAIL port %0d index %0d: read %08h, expected %08h",
                                 p, read_index[p], read_data[p], expected);
                    end
                end
            end
        end
    endtask

    initial begin
        passed       = 0;
        failed       = 0;
        known        = '0;
        reset        = 1'b1;
        write_enable = '0;
        write_index  = '0;
        write_data   = '0;
        read_index   = '0;
        repeat (4) @(posedge clk);
        reset = 1'b0;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #0.5;
            drive_random();
            #0.25;
            check_reads();
            @(posedge clk);
            for (int w = 0; w < WRITE_PORTS; w++) begin
                if (write_enable[w]) begin
                    model[write_index[w]] = write_data[w];
                    known[write_index[w]] = 1'b1;
                end
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0 && passed > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
