// ============================================================================
//  pc_regfile.sv
//  Flip-flop register file with write bypass
// ============================================================================

module pc_regfile #(
    parameter int READ_PORTS  = 7,
    parameter int WRITE_PORTS = 4
) (
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             scan_en,
    input  logic [READ_PORTS-1:0][4:0]       read_index,
    output logic [READ_PORTS-1:0][31:0]      read_data,
    input  logic [WRITE_PORTS-1:0]           write_enable,
    input  logic [WRITE_PORTS-1:0][4:0]      write_index,
    input  logic [WRITE_PORTS-1:0][31:0]     write_data
);

    localparam int REGISTERS = 32;

    logic [REGISTERS-1:0][31:0] storage;
    logic [REGISTERS-1:0]       register_write;
    logic [REGISTERS-1:0][31:0] register_data;

    // ------------------------------------------------------------------------
    //  Write decode
    // ------------------------------------------------------------------------

    // Two ports never write one register in a cycle, so the data is an
    // AND-OR of the ports rather than a priority chain.
    always_comb begin
        for (int r = 0; r < REGISTERS; r++) begin
            register_write[r] = 1'b0;
            register_data[r]  = '0;
            for (int w = 0; w < WRITE_PORTS; w++) begin
                if (write_enable[w] && write_index[w] == 5'(r)) begin
                    register_write[r] = 1'b1;
                end
                register_data[r] = register_data[r]
                                 | ({32{write_enable[w] && write_index[w] == 5'(r)}} & write_data[w]);
            end
        end
    end

    // ------------------------------------------------------------------------
    //  Storage, one clock gate a register
    // ------------------------------------------------------------------------

    for (genvar r = 0; r < REGISTERS; r++) begin : g_register
        logic register_clk;

        pc_clock_gate u_gate (
            .clk         (clk),
            .enable      (register_write[r]),
            .test_enable (scan_en),
            .gated_clk   (register_clk)
        );

        always_ff @(posedge register_clk) begin
            storage[r] <= register_data[r];
        end
    end

    // ------------------------------------------------------------------------
    //  Read with bypass
    // ------------------------------------------------------------------------

    // A register written this cycle reads as its new word. The bypass is
    // taken per register from the write-back registers, which settle early,
    // so the late read index sees only the decode and the AND-OR tree.
    logic [REGISTERS-1:0][31:0] current;

    always_comb begin
        for (int r = 0; r < REGISTERS; r++) begin
            current[r] = register_write[r] ? register_data[r] : storage[r];
        end
    end

    for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
        logic [REGISTERS-1:0] select;
        logic [31:0]          word;

        always_comb begin
            word = '0;
            for (int r = 0; r < REGISTERS; r++) begin
                select[r] = read_index[p] == 5'(r);
                word      = word | ({32{select[r]}} & current[r]);
            end
        end

        assign read_data[p] = word;
    end

endmodule
