// Fetch engine: follows the loop nest by line and requests up to two lines a cycle.
module seq_fetch (
    input  wire         clk,
    input  wire         rst_sync,

    // CONFIGURATION
    input  wire         start_valid,
    input  wire [13:0]  start_pc,
    input  wire         loop_wr_valid,
    input  wire [1:0]   loop_wr_level,
    input  wire         loop_wr_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [13:0]  loop_wr_start,  // line bits only
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [13:0]  loop_wr_end,
    input  wire [9:0]   loop_wr_end_line,
    input  wire [15:0]  loop_wr_trip,

    // REQUESTS TO THE CROSSBAR
    output wire         req0_valid,
    output wire [9:0]   req0_line,
    output wire         req1_valid,
    output wire [9:0]   req1_line,

    // RETURNS AND POPS
    input  wire         line0_valid,
    input  wire         line1_valid,
    input  wire [1:0]   pop,
    input  wire         flush,

    output reg          fetch_quiet
);

    localparam [3:0] CREDITS = 4'd12;   // line queue entries

    reg         rst_q;
    reg         active;
    reg  [9:0]  next_line;
    reg  [3:0]  credits;
    reg  [3:0]  outstanding;

    // LEVEL COPIES
    reg  [3:0]  enable;
    reg  [39:0] start_line;   // 10 bits a level
    reg  [39:0] end_line;
    reg  [15:0] end_parcel;   // 4 bits a level
    reg  [3:0]  end_in_line;  // end PC lies in the end line
    reg  [63:0] trip;         // 16 bits a level
    reg  [63:0] count;

    // FIRST DECISION
    // START always issues port 0, because every credit is free, so the counts are reloaded through this path.
    wire [9:0]  line_a = start_valid ? start_pc[13:4] : next_line;
    wire [63:0] count_a = start_valid ? trip : count;
    wire [3:0]  credits_a = start_valid ? CREDITS : credits;
    wire [9:0]  line_a_plus_1 = line_a + 10'd1;
    wire [9:0]  line_a_plus_2 = line_a + 10'd2;

    // At START a level whose end bundle lies before START's PC, or only ends in
    // START's line, is not on this pass, so it is matched only when its end PC
    // lies in that line at or after START's PC, as the loop stack compares PCs.
    // Every compare, decrement and increment below is formed from registers alone, and the two decisions only select among them.
    wire [3:0]  match_a;        // end line is line_a
    wire [3:0]  start_reach;    // end PC at or after START in its line
    wire [3:0]  match_next_a;   // end line is line_a + 1
    wire [15:0] top_match;      // [4k+l]: start line of k is end line of l
    wire [3:0]  more_a;         // count above 1
    wire [3:0]  more_two_a;     // count above 2
    wire [3:0]  trip_more;      // trip above 1
    wire [39:0] start_line_plus_1;
    wire [63:0] count_a_less_1;
    wire [63:0] count_a_less_2;
    wire [63:0] trip_less_1;

    genvar k;
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : level
            wire [15:0] level_count = count_a[16*l +: 16];
            wire [9:0]  level_end = end_line[10*l +: 10];
            assign start_reach[l] = end_in_line[l] & (end_parcel[4*l +: 4] >= start_pc[3:0]);
            assign match_a[l] = enable[l] & (level_end == line_a) & (~start_valid | start_reach[l]);
            assign match_next_a[l] = enable[l] & (level_end - 10'd1 == line_a);
            assign more_a[l] = |level_count[15:1];
            assign more_two_a[l] = (|level_count[15:2]) | (&level_count[1:0]);
            assign trip_more[l] = |trip[16*l+1 +: 15];
            assign start_line_plus_1[10*l +: 10] = start_line[10*l +: 10] + 10'd1;
            assign count_a_less_1[16*l +: 16] = level_count - 16'd1;
            assign count_a_less_2[16*l +: 16] = level_count - 16'd2;
            assign trip_less_1[16*l +: 16] = trip[16*l +: 16] - 16'd1;
            for (k = 0; k < 4; k = k + 1) begin : top
                assign top_match[4*k+l] = enable[l] & (start_line[10*k +: 10] == level_end);
            end
        end
    endgenerate

    wire [3:0]  iterate_a = match_a & more_a;
    wire [3:0]  below_a = {|iterate_a[2:0], |iterate_a[1:0], iterate_a[0], 1'b0};
    wire [3:0]  first_a = iterate_a & ~below_a;
    wire [3:0]  complete_a = match_a & ~iterate_a & ~below_a;
    wire        step_a = |iterate_a;
    wire [9:0]  line_b = step_a ? level_select(first_a, start_line) : line_a_plus_1;
    wire [9:0]  line_b_plus_1 = step_a ? level_select(first_a, start_line_plus_1) : line_a_plus_2;

    // SECOND DECISION
    wire [3:0]  match_b = step_a ? ({4{first_a[0]}} & top_match[3:0])
                                 | ({4{first_a[1]}} & top_match[7:4])
                                 | ({4{first_a[2]}} & top_match[11:8])
                                 | ({4{first_a[3]}} & top_match[15:12])
                                 : match_next_a;
    wire [3:0]  more_b = (first_a & more_two_a)
                       | (complete_a & trip_more)
                       | (~first_a & ~complete_a & more_a);
    wire [3:0]  iterate_b = match_b & more_b;
    wire [3:0]  below_b = {|iterate_b[2:0], |iterate_b[1:0], iterate_b[0], 1'b0};
    wire [3:0]  first_b = iterate_b & ~below_b;
    wire [3:0]  complete_b = match_b & ~iterate_b & ~below_b;
    wire [9:0]  line_c = (|iterate_b) ? level_select(first_b, start_line) : line_b_plus_1;

    function [9:0] level_select;
        input [3:0]  select;
        input [39:0] lines;
        begin
            level_select = ({10{select[0]}} & lines[9:0])
                         | ({10{select[1]}} & lines[19:10])
                         | ({10{select[2]}} & lines[29:20])
                         | ({10{select[3]}} & lines[39:30]);
        end
    endfunction

    // COUNTS AFTER EACH DECISION
    reg  [63:0] count_b;
    reg  [63:0] count_c;
    integer i;
    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (first_a[i]) begin
                count_b[16*i +: 16] = count_a_less_1[16*i +: 16];
            end else if (complete_a[i]) begin
                count_b[16*i +: 16] = trip[16*i +: 16];
            end else begin
                count_b[16*i +: 16] = count_a[16*i +: 16];
            end
            if (first_b[i] && first_a[i]) begin
                count_c[16*i +: 16] = count_a_less_2[16*i +: 16];
            end else if (first_b[i] && complete_a[i]) begin
                count_c[16*i +: 16] = trip_less_1[16*i +: 16];
            end else if (first_b[i]) begin
                count_c[16*i +: 16] = count_a_less_1[16*i +: 16];
            end else if (complete_b[i]) begin
                count_c[16*i +: 16] = trip[16*i +: 16];
            end else begin
                count_c[16*i +: 16] = count_b[16*i +: 16];
            end
        end
    end

    // REQUESTS
    // Port 1 needs a second credit and a different quad, so the crossbar never sees two reads of one quad.
    wire        issue_0 = (active | start_valid) & (|credits_a);
    wire        issue_1 = issue_0 & (|credits_a[3:1]) & (line_b[1:0] != line_a[1:0]);
    wire [1:0]  issued = {1'b0, issue_0} + {1'b0, issue_1};
    wire [1:0]  returned = {1'b0, line0_valid} + {1'b0, line1_valid};

    assign req0_valid = issue_0;
    assign req0_line = line_a;
    assign req1_valid = issue_1;
    assign req1_line = line_b;

    wire        active_next = start_valid | (active & ~flush);
    wire [3:0]  outstanding_next = outstanding + {2'd0, issued} - {2'd0, returned};

    // Each unit keeps its own reset copy, since synthesis would otherwise merge
    // the identical copies into one register for the whole block.
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
    end

    // ENGINE STATE
    always @(posedge clk) begin
        if (rst_q) begin
            active <= 1'b0;
            next_line <= 10'd0;
            credits <= 4'd0;
            outstanding <= 4'd0;
            fetch_quiet <= 1'b1;
        end else begin
            active <= active_next;
            if (issue_1) begin
                next_line <= line_c;
            end else if (issue_0) begin
                next_line <= line_b;
            end
            credits <= credits_a - {2'd0, issued} + {2'd0, pop};
            outstanding <= outstanding_next;
            fetch_quiet <= ~active_next & (outstanding_next == 4'd0);
        end
    end

    // LEVELS AND COUNTS
    integer j;
    always @(posedge clk) begin
        if (rst_q) begin
            enable <= 4'd0;
            start_line <= 40'd0;
            end_line <= 40'd0;
            end_parcel <= 16'd0;
            end_in_line <= 4'd0;
            trip <= 64'd0;
            count <= 64'd0;
        end else begin
            for (j = 0; j < 4; j = j + 1) begin
                if (loop_wr_valid && loop_wr_level == j[1:0]) begin
                    enable[j] <= loop_wr_enable;
                    start_line[10*j +: 10] <= loop_wr_start[13:4];
                    end_line[10*j +: 10] <= loop_wr_end_line;
                    end_parcel[4*j +: 4] <= loop_wr_end[3:0];
                    end_in_line[j] <= (loop_wr_end[13:4] == loop_wr_end_line);
                    trip[16*j +: 16] <= loop_wr_trip;
                    count[16*j +: 16] <= loop_wr_trip;
                end else if (issue_1) begin
                    count[16*j +: 16] <= count_c[16*j +: 16];
                end else if (issue_0) begin
                    count[16*j +: 16] <= count_b[16*j +: 16];
                end
            end
        end
    end

endmodule
