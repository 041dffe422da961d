// Aligner: picks the bundle at PC out of the two oldest lines and makes the next-PC decision.
module seq_align (
    input  wire         clk,
    input  wire         rst_sync,

    // CONTROL
    input  wire         start_valid,
    input  wire [13:0]  start_pc,
    input  wire         stop_valid,

    // STALL FLAGS
    input  wire         flag_dma0,
    input  wire         flag_dma1,
    input  wire         flag_mtx,
    input  wire         flag_vec,
    input  wire         flag_sts,

    // LINE QUEUE WINDOW
    input  wire         head_valid,
    input  wire [9:0]   head_number,
    input  wire [255:0] head_data,
    input  wire         second_valid,
    input  wire [9:0]   second_number,
    input  wire [255:0] second_data,
    output wire [1:0]   pop,            // lines popped, 0 to 2
    output wire         flush,          // program ends this cycle

    // LOOP STACK
    output wire [13:0]  align_pc,
    output wire         align_take,     // bundle taken, before the stall
    input  wire         loop_step,
    input  wire [1:0]   loop_step_level,
    input  wire [13:0]  loop_step_target,
    input  wire         loop_end_line_bad_single,
    input  wire         loop_end_line_bad_cross,

    // STAGE A
    output reg          a_valid,
    output reg  [207:0] a_bundle,
    output reg  [13:0]  a_pc,
    output reg          a_step_valid,
    output reg  [1:0]   a_step_level,
    output reg          a_halt,
    output reg          a_halt_packet,
    output reg          a_halt_error,

    // STATUS
    output reg          running,
    output reg          err_end_line
);

    reg         rst_q;
    reg         stall_q;
    reg  [13:0] pc;
    reg  [9:0]  line_next;      // pc[13:4] + 1, kept beside PC
    reg  [15:0] rotate_offset;  // four copies of pc[3:0], copy c at [4c +: 4]
    reg  [13:0] loop_pc;        // copy of pc
    reg         stop_pending;

    assign align_pc = loop_pc;

    // HEADER AT PC
    wire [4:0]   header = head_data[{pc[3:0], 4'd0} +: 5];
    wire [3:0]   mask = header[3:0];
    wire         stop_bit = header[4];

    reg  [4:0]   slots;          // one-hot count of present slots
    always @(*) begin
        case (mask)
            4'b0000: slots = 5'b00001;
            4'b0001, 4'b0010, 4'b0100, 4'b1000: slots = 5'b00010;
            4'b0111, 4'b1011, 4'b1101, 4'b1110: slots = 5'b01000;
            4'b1111: slots = 5'b10000;
            default: slots = 5'b00100;
        endcase
    end

    // LINE ORDER
    wire         head_ok = head_number == pc[13:4];
    wire         second_ok = second_number == line_next;
    wire         stop_now = stop_valid | stop_pending;
    wire         ready_head = running & ~stop_now & head_valid & head_ok;
    wire         ready_second = second_valid & second_ok;
    wire         wrong_second = second_valid & ~second_ok;

    // OUTCOME FOR EACH LENGTH
    // The five outcomes are formed from PC and the window alone and the slot count only selects one, which keeps the adders out of the recurrence.
    wire [4:0]   crossing;
    wire [4:0]   entering;
    wire [4:0]   ready;
    wire [4:0]   wrong;
    wire [69:0]  pc_after;      // 14 bits a length

    genvar n;
    generate
        for (n = 0; n < 5; n = n + 1) begin : length
            localparam [4:0] LAST = 3 * n;
            localparam [13:0] LENGTH = 3 * n + 1;
            assign crossing[n] = ({1'b0, pc[3:0]} + LAST) > 5'd15;
            assign entering[n] = ({1'b0, pc[3:0]} + LAST) > 5'd14;
            assign ready[n] = ready_head & (~crossing[n] | ready_second);
            assign wrong[n] = head_valid & (~head_ok | (crossing[n] & wrong_second));
            assign pc_after[14*n +: 14] = pc + LENGTH;
        end
    endgenerate

    wire         crossing_now = |(slots & crossing);
    wire         entering_now = |(slots & entering);
    wire [13:0]  pc_sequential = ({14{slots[0]}} & pc_after[13:0])
                               | ({14{slots[1]}} & pc_after[27:14])
                               | ({14{slots[2]}} & pc_after[41:28])
                               | ({14{slots[3]}} & pc_after[55:42])
                               | ({14{slots[4]}} & pc_after[69:56]);

    // TAKE, HALT AND POP
    assign align_take = |(slots & ready);
    wire         take = align_take & ~stall_q;
    wire         halt_packet = running & ~stall_q & stop_now;
    wire         halt_error = running & ~stall_q & ~stop_now & (|(slots & wrong));
    wire         bundle_stop = take & stop_bit;
    assign flush = halt_packet | halt_error | bundle_stop;

    assign pop[1] = take & loop_step & crossing_now;
    assign pop[0] = take & (loop_step ? ~crossing_now : entering_now);

    // NEXT LINE NUMBER
    // The line after PC's is carried in its own register and stepped from the same decision, so the second line's check needs no incrementer.
    wire [9:0]   line_after_next = line_next + 10'd1;
    wire [9:0]   target_line_next = loop_step_target[13:4] + 10'd1;

    // BUNDLE ROTATE
    wire [511:0] window = {second_data, head_data};
    // The rotate is a shifter of four stages, one for each offset bit from the
    // top, and each stage takes its select from the copy of the offset that
    // serves its quarter of the bits. With all copies equal, the bundle is
    // window[16 * offset +: 208].
    wire [319:0] rotate_3;
    wire [255:0] rotate_2;
    wire [223:0] rotate_1;
    wire [207:0] rotated;
    genvar i;
    generate
        for (i = 0; i < 320; i = i + 1) begin : stage3
            assign rotate_3[i] = rotate_offset[4*(i/80) + 3] ? window[i + 128] : window[i];
        end
        for (i = 0; i < 256; i = i + 1) begin : stage2
            assign rotate_2[i] = rotate_offset[4*(i/64) + 2] ? rotate_3[i + 64] : rotate_3[i];
        end
        for (i = 0; i < 224; i = i + 1) begin : stage1
            assign rotate_1[i] = rotate_offset[4*(i/56) + 1] ? rotate_2[i + 32] : rotate_2[i];
        end
        for (i = 0; i < 208; i = i + 1) begin : stage0
            assign rotated[i] = rotate_offset[4*(i/52)] ? rotate_1[i + 16] : rotate_1[i];
        end
    endgenerate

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

    // PROGRAM STATE
    // The loop stack compares its own copy of PC, so the four end compares do not load the recurrence's PC.
    // Synthesis merges two equal flops unless both carry keep, so this block has it as well as the rotate copy below.
    (* keep *)
    always @(posedge clk) begin
        if (rst_q) begin
            pc <= 14'd0;
            loop_pc <= 14'd0;
            line_next <= 10'd1;
            running <= 1'b0;
            stop_pending <= 1'b0;
        end else begin
            if (start_valid) begin
                pc <= start_pc;
                loop_pc <= start_pc;
                line_next <= start_pc[13:4] + 10'd1;
            end else if (take) begin
                pc <= loop_step ? loop_step_target : pc_sequential;
                loop_pc <= loop_step ? loop_step_target : pc_sequential;
                line_next <= loop_step ? target_line_next : entering_now ? line_after_next : line_next;
            end
            running <= start_valid | (running & ~flush);
            stop_pending <= running & stop_now & ~flush;
        end
    end

    // ROTATE OFFSET
    // The rotate has its own copies of PC[3:0], so its hundreds of select loads stay off the recurrence.
    // Four copies, each for a quarter of the bundle: with one, the offset's
    // buffer tree left the rotate 108 ps short after routing
    // (runs/08-first-signoff.rst).
    (* keep *)
    always @(posedge clk) begin
        if (rst_q) begin
            rotate_offset <= 16'd0;
        end else if (start_valid) begin
            rotate_offset <= {4{start_pc[3:0]}};
        end else if (take) begin
            rotate_offset <= {4{loop_step ? loop_step_target[3:0] : pc_sequential[3:0]}};
        end
    end

    // STAGE A
    always @(posedge clk) begin
        if (rst_q) begin
            a_valid <= 1'b0;
            a_pc <= 14'd0;
            a_step_valid <= 1'b0;
            a_step_level <= 2'd0;
            a_halt <= 1'b0;
            a_halt_packet <= 1'b0;
            a_halt_error <= 1'b0;
            err_end_line <= 1'b0;
        end else begin
            if (~stall_q) begin
                a_valid <= take;
                a_step_valid <= take & loop_step;
                a_halt <= halt_packet | halt_error;
                a_halt_packet <= halt_packet;
                a_halt_error <= halt_error;
            end
            if (running & ~stall_q) begin
                a_pc <= pc;
                a_step_level <= loop_step_level;
            end
            err_end_line <= take & (crossing_now ? loop_end_line_bad_cross : loop_end_line_bad_single);
        end
    end

    // The payload loads whenever A advances during a program, not only on a take, to keep the late decision off its 208 enables.
    always @(posedge clk) begin
        if (running & ~stall_q) begin
            a_bundle <= rotated;
        end
    end

endmodule
