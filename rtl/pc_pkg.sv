// ============================================================================
//  pc_pkg.sv
//  Shared types of the clipper units
// ============================================================================

package pc_pkg;

    // ------------------------------------------------------------------------
    //  Execution core operations
    // ------------------------------------------------------------------------

    localparam int REG_INDEX_BITS = 5;
    localparam int TAP_BITS       = 6;

    localparam logic CLIENT_VERTEX = 1'b0;
    localparam logic CLIENT_CLIP   = 1'b1;

    // fixed registers loaded on a commit
    localparam logic [4:0] REG_SX = 5'd0;
    localparam logic [4:0] REG_OX = 5'd1;
    localparam logic [4:0] REG_SY = 5'd2;
    localparam logic [4:0] REG_OY = 5'd3;
    localparam logic [4:0] REG_SZ = 5'd4;
    localparam logic [4:0] REG_OZ = 5'd5;
    localparam logic [4:0] REG_GX = 5'd6;
    localparam logic [4:0] REG_GY = 5'd7;

    localparam logic [31:0] FP_ONE        = 32'h3f80_0000;
    localparam logic [31:0] FP_NEG_ZERO   = 32'h8000_0000;
    localparam logic [31:0] FP_QUIET_NAN  = 32'h7fc0_0000;

    typedef struct packed {
        logic        immediate;
        logic [4:0]  index;
        logic [31:0] value;
    } operand_t;

    typedef struct packed {
        logic                valid;
        logic                negate_product;
        logic                negate_addend;
        operand_t            a;
        operand_t            b;
        operand_t            c;
        logic                write_reg;
        logic [4:0]          dest;
        logic                tap;
        logic [TAP_BITS-1:0] tap_id;
    } lane_op_t;

    typedef struct packed {
        logic                valid;
        operand_t            a;
        logic                write_reg;
        logic [4:0]          dest;
        logic                tap;
        logic [TAP_BITS-1:0] tap_id;
    } recip_op_t;

    typedef struct packed {
        logic        valid;
        logic [4:0]  dest;
        logic [31:0] value;
    } load_op_t;

    typedef struct packed {
        logic                valid;
        logic                client;
        logic                write_reg;
        logic [4:0]          dest;
        logic                tap;
        logic [TAP_BITS-1:0] tap_id;
        logic [31:0]         value;
    } result_t;

    // ------------------------------------------------------------------------
    //  Vertex words
    // ------------------------------------------------------------------------

    // outcode bits
    localparam int OC_LEFT     = 0;
    localparam int OC_RIGHT    = 1;
    localparam int OC_BOTTOM   = 2;
    localparam int OC_TOP      = 3;
    localparam int OC_NEAR     = 4;
    localparam int OC_FAR      = 5;
    localparam int OC_GB_LEFT  = 6;
    localparam int OC_GB_RIGHT = 7;
    localparam int OC_GB_BOTTOM = 8;
    localparam int OC_GB_TOP   = 9;

    // screen-space store word
    typedef struct packed {
        logic [2:0]  spare;
        logic        divide_flag;
        logic        w_zero;
        logic        non_finite;
        logic [9:0]  outcodes;
        logic [31:0] inv_w;
        logic [31:0] z;
        logic [23:0] y;
        logic [23:0] x;
    } screen_word_t;

    // clip-space store word
    typedef struct packed {
        logic [31:0] w;
        logic [31:0] z;
        logic [31:0] y;
        logic [31:0] x;
    } clip_word_t;

    // a vertex as it leaves on the setup port
    typedef struct packed {
        logic [31:0] b2;
        logic [31:0] b1;
        logic [31:0] inv_w;
        logic [31:0] z;
        logic [23:0] y;
        logic [23:0] x;
    } out_vertex_t;

    // ------------------------------------------------------------------------
    //  Active configuration
    // ------------------------------------------------------------------------

    localparam logic [1:0] CULL_NONE  = 2'd0;
    localparam logic [1:0] CULL_BACK  = 2'd1;
    localparam logic [1:0] CULL_FRONT = 2'd2;
    localparam logic [1:0] CULL_ALL   = 2'd3;

    typedef struct packed {
        logic [1:0] cull_mode;
        logic       front_cw;
        logic [2:0] guard_x;
        logic [2:0] guard_y;
    } config_t;

    // ------------------------------------------------------------------------
    //  Assembler, clip engine and order buffer
    // ------------------------------------------------------------------------

    localparam int ENTRY_BITS  = 7;
    localparam int RECORD_BITS = 6;

    // planes to clip, in clipping order
    localparam int PLANE_NEAR      = 0;
    localparam int PLANE_FAR       = 1;
    localparam int PLANE_GB_LEFT   = 2;
    localparam int PLANE_GB_RIGHT  = 3;
    localparam int PLANE_GB_BOTTOM = 4;
    localparam int PLANE_GB_TOP    = 5;

    typedef struct packed {
        logic [RECORD_BITS-1:0] record;
        logic [ENTRY_BITS-1:0]  base;
        logic [7:0]             tag;
        logic [5:0]             planes;
        logic [2:0][6:0]        slots;
        screen_word_t [2:0]     screen;
    } clip_request_t;

    typedef struct packed {
        logic                   has_triangle;
        logic                   last;
        logic                   discard;
        logic [3:0]             fan_index;
        logic [RECORD_BITS-1:0] record;
        logic [ENTRY_BITS-1:0]  base;
        logic [7:0]             tag;
        logic [2:0][6:0]        slots;
        out_vertex_t [2:0]      vertices;
    } fan_t;

endpackage
