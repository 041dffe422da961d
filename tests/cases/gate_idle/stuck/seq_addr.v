// Address unit of one slot: descriptor macro, live streams and micro-op formation.
module seq_addr #(
    parameter LIVE_STREAMS = 4,
    parameter UOP_WIDTH    = 96     // 96 for a DMA slot, 128 for matrix and vector
) (
    input  wire                                 clk,
    input  wire                                 rst_sync,
    input  wire                                 scan_en,

    // STALL FLAGS
    input  wire                                 flag_dma0,
    input  wire                                 flag_dma1,
    input  wire                                 flag_mtx,
    input  wire                                 flag_vec,
    input  wire                                 flag_sts,

    // STAGE X
    input  wire                                 x_valid,
    input  wire                                 x_present,
    input  wire [(UOP_WIDTH == 128 ? 47 : 37):6] x_field,
    input  wire                                 x_step_valid,
    input  wire [1:0]                           x_step_level,

    // DESCRIPTOR WRITES
    input  wire                                 desc_wr_valid,
    input  wire [5:0]                           desc_wr_index,
    input  wire [146:0]                         desc_wr_data,

    // SLOT QUEUE
    output wire                                 uop_write,
    output wire [UOP_WIDTH-1:0]                 uop_data,
    output wire                                 u_busy
);

    localparam       WIDE         = (UOP_WIDTH == 128);
    localparam       OP_WIDTH     = WIDE ? 26 : 16;
    localparam [3:0] STREAM_COUNT = LIVE_STREAMS[3:0];

    reg                 rst_q;
    reg                 stall_q;

    // STAGE U
    reg                 u_valid;
    reg                 u_present;
    reg  [3:0]          u_step;         // one bit a level, set for the level that stepped
    reg  [2:0]          u_select_a;
    reg  [2:0]          u_select_b;
    reg                 u_load;
    reg  [2:0]          u_load_stream;
    reg  [OP_WIDTH-1:0] u_op;

    wire advance = ~stall_q;

    // DESCRIPTOR MACRO
    // The macro is read only while stage X advances, so a bundle held in U
    // keeps its descriptor on the macro output until it leaves.
    wire x_load     = x_valid & x_present & x_field[12] & ({1'b0, x_field[15:13]} < STREAM_COUNT);
    wire macro_read = advance & x_load;

    // Bits above the descriptor word are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] desc_word;
    /* verilator lint_on UNUSEDSIGNAL */

    seq_sram_64x256 u_desc (
        .clk   (clk),
        .ce    (desc_wr_valid | macro_read),
        .we    (desc_wr_valid),
        .addr  (desc_wr_valid ? desc_wr_index : x_field[21:16]),
        .wdata ({109'd0, desc_wr_data}),
        .rdata (desc_word)
    );

    // The four address units hold identical copies of these registers.
    // They are kept apart in synthesis, so each unit in its corner drives its
    // own stream adders and no register fans out across the block.
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;

        if (rst_q) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= flag_dma0 | flag_dma1 | flag_mtx | flag_vec | flag_sts;
        end

        if (rst_q) begin
            u_valid <= 1'b0;
        end else if (advance) begin
            u_valid <= x_valid;
        end

        if (advance) begin
            u_step <= {4{x_step_valid}} & (4'd1 << x_step_level);
        end
    end

    // Stage U
    always @(posedge clk) begin
        if (rst_q) begin
            u_present <= 1'b0;
        end else if (advance) begin
            u_present <= x_present;
        end

        if (advance) begin
            u_select_a    <= x_field[8:6];
            u_select_b    <= x_field[11:9];
            u_load        <= x_load;
            u_load_stream <= x_field[15:13];
            u_op          <= x_field[22 +: OP_WIDTH];
        end
    end

    // STREAM UPDATE
    // Streams step or load as their bundle leaves U, so a micro-op carries
    // the addresses from before its own bundle's step. A stream's address is
    // clocked when a level steps or the stream loads, and its strides and
    // attribute only when it loads, so neither needs a hold multiplexer.
    wire                       update   = advance & u_valid;
    wire                       stepping = 1'b1;
    wire [LIVE_STREAMS-1:0]    loading;
    wire [LIVE_STREAMS-1:0]    descriptor_clk;
    wire [40*LIVE_STREAMS-1:0] address_bus;

    genvar s;

    generate
        for (s = 0; s < LIVE_STREAMS; s = s + 1) begin : g_stream
            reg  [39:0] address;
            reg  [95:0] stride;         // levels 0 to 3, 24 bits each
            wire        address_clk;

            assign loading[s] = update & u_load & (u_load_stream == s);

            seq_clock_gate u_address_gate (
                .clk       (clk),
                .enable    (rst_q | (update & stepping) | loading[s]),
                .scan_en   (scan_en),
                .gated_clk (address_clk)
            );

            seq_clock_gate u_descriptor_gate (
                .clk       (clk),
                .enable    (rst_q | loading[s]),
                .scan_en   (scan_en),
                .gated_clk (descriptor_clk[s])
            );

            wire [23:0] step = ({24{u_step[0]}} & stride[23:0])
                             | ({24{u_step[1]}} & stride[47:24])
                             | ({24{u_step[2]}} & stride[71:48])
                             | ({24{u_step[3]}} & stride[95:72]);

            // Only the low 24 bits need an adder. The upper 16 bits of the
            // sign-extended step are all equal, so the upper address moves
            // by the carry less the sign, and its three values are formed
            // from the register alone.
            wire [24:0] low       = {1'b0, address[23:0]} + {1'b0, step};
            wire [15:0] high_up   = address[39:24] + 16'd1;
            wire [15:0] high_down = address[39:24] - 16'd1;
            wire [15:0] high      = (low[24] == step[23]) ? address[39:24]
                                  : (low[24] ? high_up : high_down);

            always @(posedge address_clk) begin
                if (rst_q) begin
                    address <= 40'd0;
                end else if (loading[s]) begin
                    address <= desc_word[39:0];
                end else begin
                    address <= {high, low[23:0]};
                end
            end

            always @(posedge descriptor_clk[s]) begin
                if (rst_q) begin
                    stride <= 96'd0;
                end else begin
                    stride <= desc_word[135:40];
                end
            end

            assign address_bus[40*s +: 40] = address;
        end
    endgenerate

    // MICRO-OP
    // A select at or above LIVE_STREAMS names no stream and gives zero.
    reg [39:0] address_a;
    reg [39:0] address_b;

    integer k;

    always @(*) begin
        address_a = 40'd0;
        address_b = 40'd0;
        for (k = 0; k < LIVE_STREAMS; k = k + 1) begin
            if (u_select_a == k[2:0]) begin
                address_a = address_bus[40*k +: 40];
            end
            if (u_select_b == k[2:0]) begin
                address_b = address_bus[40*k +: 40];
            end
        end
    end

    generate
        if (WIDE) begin : g_wide
            wire [11*LIVE_STREAMS-1:0] attribute_bus;
            reg  [10:0]                attribute_a;
            reg  [10:0]                attribute_b;

            for (s = 0; s < LIVE_STREAMS; s = s + 1) begin : g_attribute
                reg [10:0] attribute;

                always @(posedge descriptor_clk[s]) begin
                    if (rst_q) begin
                        attribute <= 11'd0;
                    end else begin
                        attribute <= desc_word[146:136];
                    end
                end

                assign attribute_bus[11*s +: 11] = attribute;
            end

            always @(*) begin
                attribute_a = 11'd0;
                attribute_b = 11'd0;
                for (k = 0; k < LIVE_STREAMS; k = k + 1) begin
                    if (u_select_a == k[2:0]) begin
                        attribute_a = attribute_bus[11*k +: 11];
                    end
                    if (u_select_b == k[2:0]) begin
                        attribute_b = attribute_bus[11*k +: 11];
                    end
                end
            end

            assign uop_data = {address_b, address_a, attribute_b, attribute_a, u_op};
        end else begin : g_narrow
            assign uop_data = {address_b, address_a, u_op};
        end
    endgenerate

    assign uop_write = update & u_present;
    assign u_busy    = u_valid;

endmodule
