// Line queue: a two-line window of registers in front of a ten-entry backing store.
module seq_lineq (
    input  wire         clk,
    input  wire         rst_sync,

    // WRITES FROM THE CROSSBAR
    input  wire         line0_valid,
    input  wire [9:0]   line0_number,
    input  wire [255:0] line0_data,
    input  wire         line1_valid,
    input  wire [9:0]   line1_number,
    input  wire [255:0] line1_data,

    // ALIGNER
    input  wire         running,
    input  wire         flush,
    input  wire [1:0]   pop,
    output wire         head_valid,
    output wire [9:0]   head_number,
    output wire [255:0] head_data,
    output wire         second_valid,
    output wire [9:0]   second_number,
    output wire [255:0] second_data
);

    localparam WIDTH = 266;     // line number and data
    localparam DEPTH = 10;      // backing store entries

    reg                   rst_q;

    // WINDOW
    reg                   head_held;
    reg                   second_held;
    reg                   head_present;     // aligner copy of head_held
    reg                   second_present;   // aligner copy of second_held
    reg  [WIDTH-1:0]      head;
    reg  [WIDTH-1:0]      second;

    // BACKING STORE
    reg  [DEPTH*WIDTH-1:0] entry;
    reg  [DEPTH-1:0]      read_ptr;     // one-hot
    reg  [DEPTH-1:0]      write_ptr;    // one-hot
    reg  [3:0]            count;

    assign head_valid = head_present;
    assign second_valid = second_present;
    assign head_number = head[265:256];
    assign head_data = head[255:0];
    assign second_number = second[265:256];
    assign second_data = second[255:0];

    // WRITES
    // Every incoming line takes the next backing entry, also one that goes straight into the window, where the read pointer then steps over it.
    // Entries are written whether or not the line is kept, so neither the late pop nor the flush reaches the entry enables.
    wire                  write0 = line0_valid & running;
    wire                  write1 = line1_valid & running;
    wire [DEPTH-1:0]      write_ptr_1 = {write_ptr[DEPTH-2:0], write_ptr[DEPTH-1]};
    wire [DEPTH-1:0]      write_ptr_2 = {write_ptr[DEPTH-3:0], write_ptr[DEPTH-1:DEPTH-2]};
    wire [1:0]            writes = {1'b0, write0} + {1'b0, write1};
    wire [3:0]            behind = count + {2'd0, writes};     // lines after the window

    integer j;
    always @(posedge clk) begin
        for (j = 0; j < DEPTH; j = j + 1) begin
            if (line0_valid && write_ptr[j]) begin
                entry[WIDTH*j +: WIDTH] <= {line0_number, line0_data};
            end else if (line1_valid && write_ptr_1[j]) begin
                entry[WIDTH*j +: WIDTH] <= {line1_number, line1_data};
            end
        end
    end

    // OLDEST TWO LINES BEHIND THE WINDOW
    wire [DEPTH-1:0]      read_ptr_1 = {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
    wire [DEPTH-1:0]      read_ptr_2 = {read_ptr[DEPTH-3:0], read_ptr[DEPTH-1:DEPTH-2]};
    reg  [WIDTH-1:0]      stored0;
    reg  [WIDTH-1:0]      stored1;

    integer i;
    always @(*) begin
        stored0 = {WIDTH{1'b0}};
        stored1 = {WIDTH{1'b0}};
        for (i = 0; i < DEPTH; i = i + 1) begin
            stored0 = stored0 | ({WIDTH{read_ptr[i]}} & entry[WIDTH*i +: WIDTH]);
            stored1 = stored1 | ({WIDTH{read_ptr_1[i]}} & entry[WIDTH*i +: WIDTH]);
        end
    end

    wire                  stored_one = |count;
    wire                  stored_two = |count[3:1];
    wire [WIDTH-1:0]      next0 = stored_one ? stored0 : {line0_number, line0_data};
    wire [WIDTH-1:0]      next1 = stored_two ? stored1
                                : stored_one ? {line0_number, line0_data}
                                : {line1_number, line1_data};

    // WINDOW CANDIDATES
    // Each window register has one candidate for each pop count, formed from registers and the crossbar alone.
    // The pop arrives late from the aligner and only picks among the three.
    wire [WIDTH-1:0]      head_pop0 = head_held ? head : next0;
    wire [WIDTH-1:0]      head_pop1 = second_held ? second : next0;
    wire [WIDTH-1:0]      second_pop0 = second_held ? second : head_held ? next0 : next1;
    wire [WIDTH-1:0]      second_pop1 = second_held ? next0 : next1;

    // Each select is a kept gate of its own, so it is buffered once to the window while the pointers and valid bits take the pop ahead of that tree.
    (* keep *) wire       pop_none = ~pop[1] & ~pop[0];
    (* keep *) wire       pop_one = ~pop[1] & pop[0];
    (* keep *) wire       pop_two = pop[1] & ~pop[0];

    always @(posedge clk) begin
        head <= ({WIDTH{pop_none}} & head_pop0) | ({WIDTH{pop_one}} & head_pop1) | ({WIDTH{pop_two}} & next0);
        second <= ({WIDTH{pop_none}} & second_pop0) | ({WIDTH{pop_one}} & second_pop1) | ({WIDTH{pop_two}} & next1);
    end

    // FILL FOR EACH POP COUNT
    // kept is the number of window lines left after the pop, and taken the number moved in behind them.
    wire [1:0]            held = {1'b0, head_held} + {1'b0, second_held};
    reg  [1:0]            kept;
    reg  [5:0]            taken;        // 2 bits a pop count
    reg  [2:0]            head_fill;
    reg  [2:0]            second_fill;
    reg  [11:0]           count_fill;   // 4 bits a pop count

    integer p;
    always @(*) begin
        for (p = 0; p < 3; p = p + 1) begin
            kept = held - p[1:0];
            if (behind >= {2'd0, 2'd2 - kept}) begin
                taken[2*p +: 2] = 2'd2 - kept;
            end else begin
                taken[2*p +: 2] = behind[1:0];
            end
            head_fill[p] = (kept != 2'd0) | (behind != 4'd0);
            second_fill[p] = kept[1] | (kept[0] & (behind != 4'd0)) | (behind > 4'd1);
            count_fill[4*p +: 4] = behind - {2'd0, taken[2*p +: 2]};
        end
    end

    wire [1:0]            taken_now = pop[1] ? taken[5:4] : pop[0] ? taken[3:2] : taken[1:0];
    wire                  head_fill_now = pop[1] ? head_fill[2] : pop[0] ? head_fill[1] : head_fill[0];
    wire                  second_fill_now = pop[1] ? second_fill[2] : pop[0] ? second_fill[1] : second_fill[0];

    // Each unit keeps its own reset copy, since synthesis would otherwise merge
    // the identical copies into one register for the whole block.
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
    end

    // VALID BITS
    // The valid bits are kept twice, because the copy that steers the 266-bit candidate selects sits behind a buffer tree.
    // The aligner reads the other copy, and keep stops synthesis from merging the two.
    (* keep *)
    always @(posedge clk) begin
        if (rst_q || flush) begin
            head_held <= 1'b0;
            second_held <= 1'b0;
            head_present <= 1'b0;
            second_present <= 1'b0;
        end else begin
            head_held <= head_fill_now;
            second_held <= second_fill_now;
            head_present <= head_fill_now;
            second_present <= second_fill_now;
        end
    end

    // POINTERS AND COUNT
    always @(posedge clk) begin
        if (rst_q || flush) begin
            read_ptr <= {{DEPTH-1{1'b0}}, 1'b1};
            write_ptr <= {{DEPTH-1{1'b0}}, 1'b1};
            count <= 4'd0;
        end else begin
            count <= pop[1] ? count_fill[11:8] : pop[0] ? count_fill[7:4] : count_fill[3:0];
            case (taken_now)
                2'd1: read_ptr <= read_ptr_1;
                2'd2: read_ptr <= read_ptr_2;
                default: read_ptr <= read_ptr;
            endcase
            case (writes)
                2'd1: write_ptr <= write_ptr_1;
                2'd2: write_ptr <= write_ptr_2;
                default: write_ptr <= write_ptr;
            endcase
        end
    end

endmodule
