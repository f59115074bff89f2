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

    // chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
