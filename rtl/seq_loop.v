// Loop stack: four nested levels and the one-cycle loop-end decision.
module seq_loop (
    input  wire         clk,
    input  wire         rst_sync,

    // STALL FLAGS
    input  wire         flag_dma0,
    input  wire         flag_dma1,
    input  wire         flag_mtx,
    input  wire         flag_vec,
    input  wire         flag_sts,

    // CONFIGURATION
    input  wire         start_valid,
    input  wire         loop_wr_valid,
    input  wire [1:0]   loop_wr_level,
    input  wire         loop_wr_enable,
    input  wire [13:0]  loop_wr_start,
    input  wire [13:0]  loop_wr_end,
    input  wire [9:0]   loop_wr_end_line,
    input  wire [15:0]  loop_wr_trip,

    // ALIGNER
    input  wire [13:0]  align_pc,
    input  wire         align_take,
    output wire         loop_step,
    output wire [1:0]   loop_step_level,
    output wire [13:0]  loop_step_target,
    output wire         loop_end_line_bad_single,
    output wire         loop_end_line_bad_cross
);

    reg         rst_q;
    reg         stall_q;

    // LEVEL REGISTERS
    reg [3:0]   enable;
    reg [55:0]  start_pc;   // 14 bits a level
    reg [55:0]  end_pc;
    reg [39:0]  end_line;   // 10 bits a level
    reg [63:0]  trip;       // 16 bits a level
    reg [63:0]  count;

    // SETTLING COUNTS
    // A decision is held in settle for one cycle and then written to its count, so the late take reaches eight flops instead of all 64 count bits.
    // The decision always reads the count as if that write had already been made.
    reg  [3:0]  settle;
    reg  [3:0]  settle_first;   // decrement, else reload
    wire [63:0] count_now;
    wire [3:0]  more;           // settled count above 1

    // END MATCH
    wire [9:0]  pc_line = align_pc[13:4];
    wire [9:0]  pc_line_next = pc_line + 10'd1;
    wire [3:0]  match;
    wire [3:0]  iterate;
    wire [3:0]  line_single_bad;
    wire [3:0]  line_cross_bad;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : level
            wire [15:0] level_count = count[16*l +: 16];
            wire        count_above_1 = |level_count[15:1];
            wire        count_above_2 = (|level_count[15:2]) | (&level_count[1:0]);
            wire        trip_above_1 = |trip[16*l+1 +: 15];
            assign count_now[16*l +: 16] = ~settle[l] ? level_count
                                         : settle_first[l] ? level_count - 16'd1
                                         : trip[16*l +: 16];
            assign more[l] = ~settle[l] ? count_above_1
                           : settle_first[l] ? count_above_2
                           : trip_above_1;
            assign match[l] = enable[l] & (end_pc[14*l +: 14] == align_pc);
            assign iterate[l] = match[l] & more[l];
            assign line_single_bad[l] = match[l] & (end_line[10*l +: 10] != pc_line);
            assign line_cross_bad[l] = match[l] & (end_line[10*l +: 10] != pc_line_next);
        end
    endgenerate

    // FIRST LEVEL THAT ITERATES
    wire [3:0]  below = {|iterate[2:0], |iterate[1:0], iterate[0], 1'b0};
    wire [3:0]  first = iterate & ~below;
    wire [3:0]  complete = match & ~iterate & ~below;

    assign loop_step = |iterate;
    assign loop_step_level = {first[3] | first[2], first[3] | first[1]};
    assign loop_step_target = ({14{first[0]}} & start_pc[13:0])
                            | ({14{first[1]}} & start_pc[27:14])
                            | ({14{first[2]}} & start_pc[41:28])
                            | ({14{first[3]}} & start_pc[55:42]);
    assign loop_end_line_bad_single = |line_single_bad;
    assign loop_end_line_bad_cross = |line_cross_bad;

    wire        advance = align_take & ~stall_q;

    // RESET AND STALL COPIES
    // Each unit keeps its own copies, since synthesis would otherwise merge
    // the identical copies into one register for the whole block.
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
        if (rst_q) begin
            stall_q <= 1'b0;
        end else begin
            stall_q <= flag_dma0 | flag_dma1 | flag_mtx | flag_vec | flag_sts;
        end
    end

    // LEVELS AND COUNTS
    integer i;
    always @(posedge clk) begin
        if (rst_q) begin
            enable <= 4'd0;
            start_pc <= 56'd0;
            end_pc <= 56'd0;
            end_line <= 40'd0;
            trip <= 64'd0;
            count <= 64'd0;
            settle <= 4'd0;
            settle_first <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (loop_wr_valid && loop_wr_level == i[1:0]) begin
                    enable[i] <= loop_wr_enable;
                    start_pc[14*i +: 14] <= loop_wr_start;
                    end_pc[14*i +: 14] <= loop_wr_end;
                    end_line[10*i +: 10] <= loop_wr_end_line;
                    trip[16*i +: 16] <= loop_wr_trip;
                    count[16*i +: 16] <= loop_wr_trip;
                    settle[i] <= 1'b0;
                end else if (start_valid) begin
                    count[16*i +: 16] <= trip[16*i +: 16];
                    settle[i] <= 1'b0;
                end else begin
                    count[16*i +: 16] <= count_now[16*i +: 16];
                    settle[i] <= advance & (first[i] | complete[i]);
                end
            end
            settle_first <= first;
        end
    end

endmodule
