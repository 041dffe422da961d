// Expander that splits an aligned bundle into its slot fields and posts bundle words.
module seq_expand (
    input  wire         clk,
    input  wire         rst_sync,

    // STALL FLAGS
    input  wire         flag_dma0,
    input  wire         flag_dma1,
    input  wire         flag_mtx,
    input  wire         flag_vec,
    input  wire         flag_sts,

    // PROGRAM CONTROL
    input  wire         start_valid,

    // STAGE A
    input  wire         a_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [207:0] a_bundle,       // header bits [15:6] are reserved
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [13:0]  a_pc,
    input  wire         a_step_valid,
    input  wire [1:0]   a_step_level,
    input  wire         a_halt,
    input  wire         a_halt_packet,
    input  wire         a_halt_error,

    // STAGE X
    output reg          x_valid,
    output reg  [3:0]   x_present,
    output reg          x_step_valid,
    output reg  [1:0]   x_step_level,
    output reg  [37:6]  x_field_dma0,
    output reg  [37:6]  x_field_dma1,
    output reg  [47:6]  x_field_mtx,
    output reg  [47:6]  x_field_vec,
    output wire         x_busy,

    // WAIT LISTS
    output wire [3:0]   wait_push,
    output wire [3:0]   wait_flag,
    output wire [19:0]  wait_sem,       // 5 bits a slot

    // STATUS
    output wire         post_valid,
    output wire [63:0]  post_data,
    output wire [31:0]  bundle_count    // bundles executed, this cycle's included
);

    reg         rst_q;
    reg         stall_q;

    reg [3:0]   x_wait;
    reg [19:0]  x_sem;
    reg [13:0]  x_pc;
    reg         x_stop;
    reg         x_event;
    reg         x_halt;
    reg         x_halt_packet;
    reg         x_halt_error;

    reg [31:0]  executed;
    reg [13:0]  last_pc;

    wire advance = ~stall_q;

    // SLOT FIELDS
    // A present slot's field starts at parcel 1 + 3 x (present slots before it).
    wire [3:0]  mask   = a_bundle[3:0];
    wire [47:0] field1 = a_bundle[63:16];
    wire [47:0] field2 = a_bundle[111:64];
    wire [47:0] field3 = a_bundle[159:112];
    wire [47:0] field4 = a_bundle[207:160];

    wire [1:0]  before_mtx = {1'b0, mask[0]} + {1'b0, mask[1]};
    wire [1:0]  before_vec = {1'b0, mask[0]} + {1'b0, mask[1]} + {1'b0, mask[2]};

    wire [37:0] dma0_field = field1[37:0];
    wire [37:0] dma1_field = mask[0] ? field2[37:0] : field1[37:0];
    reg  [47:0] mtx_field;
    reg  [47:0] vec_field;

    always @(*) begin
        case (before_mtx)
            2'd0:    mtx_field = field1;
            2'd1:    mtx_field = field2;
            default: mtx_field = field3;
        endcase

        case (before_vec)
            2'd0:    vec_field = field1;
            2'd1:    vec_field = field2;
            2'd2:    vec_field = field3;
            default: vec_field = field4;
        endcase
    end

    // Own reset and stall copies, kept apart from the other units' identical copies
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;

        if (rst_q) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= flag_dma0 | flag_dma1 | flag_mtx | flag_vec | flag_sts;
        end
    end

    // Stage X
    always @(posedge clk) begin
        if (rst_q) begin
            x_valid   <= 1'b0;
            x_present <= 4'd0;
            x_halt    <= 1'b0;
        end else if (advance) begin
            x_valid   <= a_valid;
            x_present <= {4{a_valid}} & mask;
            x_halt    <= a_halt;
        end

        if (advance) begin
            x_step_valid  <= a_step_valid;
            x_step_level  <= a_step_level;
            x_pc          <= a_pc;
            x_stop        <= a_bundle[4];
            x_event       <= a_bundle[5];
            x_halt_packet <= a_halt_packet;
            x_halt_error  <= a_halt_error;
            x_wait        <= {vec_field[0], mtx_field[0], dma1_field[0], dma0_field[0]};
            x_sem         <= {vec_field[5:1], mtx_field[5:1], dma1_field[5:1], dma0_field[5:1]};
            x_field_dma0  <= dma0_field[37:6];
            x_field_dma1  <= dma1_field[37:6];
            x_field_mtx   <= mtx_field[47:6];
            x_field_vec   <= vec_field[47:6];
        end
    end

    assign x_busy = x_valid | x_halt;

    // WAIT LIST PUSHES
    assign wait_push = x_present & {4{advance}};
    assign wait_flag = x_wait;
    assign wait_sem  = x_sem;

    // BUNDLE WORDS
    wire        leaving    = advance & x_valid;
    wire [31:0] count_next = executed + 32'd1;

    assign post_valid = advance & (x_halt | (x_valid & (x_stop | x_event)));

    assign post_data = x_halt ? {4'd2, 10'd0, x_halt_error, x_halt_packet, executed, 2'd0, last_pc}
                     : x_stop ? {4'd2, 12'd0, count_next, 2'd0, x_pc}
                     : {4'd1, 12'd0, executed, 2'd0, x_pc};

    assign bundle_count = leaving ? count_next : executed;

    // Bundle counter
    always @(posedge clk) begin
        if (rst_q | start_valid) begin
            executed <= 32'd0;
            last_pc  <= 14'd0;
        end else if (leaving) begin
            executed <= count_next;
            last_pc  <= x_pc;
        end
    end

endmodule
