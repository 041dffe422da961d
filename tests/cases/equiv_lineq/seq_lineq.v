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
    localparam FIELDS = 90;     // line number and the 16 header fields
    localparam REST = 176;      // parcel bits outside the header fields
    localparam GROUPS = 8;      // two parcels of each line a group

    reg                   rst_q;

    // WINDOW FIELDS
    reg                   head_held;
    reg                   second_held;
    reg                   head_present;     // aligner copy of head_held
    reg                   second_present;   // aligner copy of second_held
    reg  [FIELDS-1:0]     head_fields;
    reg  [FIELDS-1:0]     second_fields;

    // BACKING STORE
    reg  [DEPTH*WIDTH-1:0] entry;
    // The read pointer is kept in one one-hot copy for each group of two
    // parcels and one for the line number, so that each copy selects its
    // own 32-bit slice of the entries rather than all 266 bits.
    localparam COPIES = GROUPS + 1;
    reg  [COPIES*DEPTH-1:0] read_ptr;   // one-hot, COPIES copies
    reg  [DEPTH-1:0]      write_ptr;    // one-hot
    reg  [3:0]            count;

    assign head_valid = head_present;
    assign second_valid = second_present;
    assign head_number = head_fields[89:80];
    assign second_number = second_fields[89:80];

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
    // Bit n of an entry is read through the pointer copy of its slice: data
    // bits of parcels 2g and 2g+1 through copy g, the line number through
    // copy GROUPS.
    wire [WIDTH-1:0]      stored0;
    wire [WIDTH-1:0]      stored1;

    genvar n;
    generate
        for (n = 0; n < WIDTH; n = n + 1) begin : read
            localparam C = (n >= 256) ? GROUPS : n / 32;
            wire [DEPTH-1:0] ptr = read_ptr[DEPTH*C +: DEPTH];
            wire [DEPTH-1:0] ptr_1 = {ptr[DEPTH-2:0], ptr[DEPTH-1]};
            wire [DEPTH-1:0] bits;
            genvar e;
            for (e = 0; e < DEPTH; e = e + 1) begin : bit_of
                assign bits[e] = entry[WIDTH*e + n];
            end
            assign stored0[n] = |(ptr & bits);
            assign stored1[n] = |(ptr_1 & bits);
        end
    endgenerate

    wire                  stored_one = |count;
    wire                  stored_two = |count[3:1];
    wire [WIDTH-1:0]      next0 = stored_one ? stored0 : {line0_number, line0_data};
    wire [WIDTH-1:0]      next1 = stored_two ? stored1
                                : stored_one ? {line0_number, line0_data}
                                : {line1_number, line1_data};

    // SPLIT INTO FIELDS AND REST
    // Bits [4:0] of every parcel may be a header, so all 16 are kept as fields.
    wire [FIELDS-1:0]     next0_fields;
    wire [FIELDS-1:0]     next1_fields;
    wire [REST-1:0]       next0_rest;
    wire [REST-1:0]       next1_rest;
    wire [REST-1:0]       head_rest_now;
    wire [REST-1:0]       second_rest_now;

    assign next0_fields[89:80] = next0[265:256];
    assign next1_fields[89:80] = next1[265:256];

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : parcel
            assign next0_fields[5*k +: 5] = next0[16*k +: 5];
            assign next1_fields[5*k +: 5] = next1[16*k +: 5];
            assign next0_rest[11*k +: 11] = next0[16*k+5 +: 11];
            assign next1_rest[11*k +: 11] = next1[16*k+5 +: 11];
            assign head_data[16*k +: 16] = {head_rest_now[11*k +: 11], head_fields[5*k +: 5]};
            assign second_data[16*k +: 16] = {second_rest_now[11*k +: 11], second_fields[5*k +: 5]};
        end
    endgenerate

    // FIELD CANDIDATES
    // Each field register has one candidate for each pop count, formed from registers and the crossbar alone.
    // The pop arrives late from the aligner and only picks among the three.
    wire [FIELDS-1:0]     head_pop0 = head_held ? head_fields : next0_fields;
    wire [FIELDS-1:0]     head_pop1 = second_held ? second_fields : next0_fields;
    wire [FIELDS-1:0]     second_pop0 = second_held ? second_fields : head_held ? next0_fields : next1_fields;
    wire [FIELDS-1:0]     second_pop1 = second_held ? next0_fields : next1_fields;

    // Each select is a kept gate of its own, so it is buffered once to the fields while the pointers and valid bits take the pop ahead of that tree.
    (* keep *) wire       pop_none = ~pop[1] & ~pop[0];
    (* keep *) wire       pop_one = ~pop[1] & pop[0];
    (* keep *) wire       pop_two = pop[1] & ~pop[0];

    always @(posedge clk) begin
        head_fields <= ({FIELDS{pop_none}} & head_pop0) | ({FIELDS{pop_one}} & head_pop1) | ({FIELDS{pop_two}} & next0_fields);
        second_fields <= ({FIELDS{pop_none}} & second_pop0) | ({FIELDS{pop_one}} & second_pop1) | ({FIELDS{pop_two}} & next1_fields);
    end

    // LAGGING DATA WINDOW
    // The next-PC decision reads only the fields, so the rest of the two lines takes the pop one cycle late and the pop loads 16 flops here instead of 352 selects.
    // The rest registers hold the previous cycle's lines and their refill candidates, and the current lines are formed from them by the registered pop and held bits with the same select as the fields.
    // Each group of two parcels (44 bits) has its own kept copy of the pop and held bits, in a block of its own because synthesis merges equal flops of one block.
    reg  [REST-1:0]       head_rest;
    reg  [REST-1:0]       second_rest;
    reg  [REST-1:0]       next0_rest_q;
    reg  [REST-1:0]       next1_rest_q;
    reg  [2*GROUPS-1:0]   pop_q;            // 2 bits a group
    reg  [GROUPS-1:0]     head_held_q;
    reg  [GROUPS-1:0]     second_held_q;

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : copy
            (* keep *)
            always @(posedge clk) begin
                pop_q[2*g +: 2] <= pop;
                head_held_q[g] <= head_held;
                second_held_q[g] <= second_held;
            end
        end
    endgenerate

    always @(posedge clk) begin
        head_rest <= head_rest_now;
        second_rest <= second_rest_now;
        next0_rest_q <= next0_rest;
        next1_rest_q <= next1_rest;
    end

    genvar b;
    generate
        for (b = 0; b < REST; b = b + 1) begin : rest
            localparam G = b / 22;
            wire       late_none = ~pop_q[2*G+1] & ~pop_q[2*G];
            wire       late_one = ~pop_q[2*G+1] & pop_q[2*G];
            wire       late_two = pop_q[2*G+1] & ~pop_q[2*G];
            wire       head_pop0_rest = head_held_q[G] ? head_rest[b] : next0_rest_q[b];
            wire       head_pop1_rest = second_held_q[G] ? second_rest[b] : next0_rest_q[b];
            wire       second_pop0_rest = second_held_q[G] ? second_rest[b] : head_held_q[G] ? next0_rest_q[b] : next1_rest_q[b];
            wire       second_pop1_rest = second_held_q[G] ? next0_rest_q[b] : next1_rest_q[b];
            assign head_rest_now[b] = (late_none & head_pop0_rest) | (late_one & head_pop1_rest) | (late_two & next0_rest_q[b]);
            assign second_rest_now[b] = (late_none & second_pop0_rest) | (late_one & second_pop1_rest) | (late_two & next1_rest_q[b]);
        end
    endgenerate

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
    // Each read pointer copy is a kept block of its own, since synthesis
    // merges equal flops of one block.
    genvar c;
    generate
        for (c = 0; c < COPIES; c = c + 1) begin : ptr_copy
            wire [DEPTH-1:0] ptr = read_ptr[DEPTH*c +: DEPTH];
            wire [DEPTH-1:0] ptr_1 = {ptr[DEPTH-2:0], ptr[DEPTH-1]};
            wire [DEPTH-1:0] ptr_2 = {ptr[DEPTH-3:0], ptr[DEPTH-1:DEPTH-2]};
            (* keep *)
            always @(posedge clk) begin
                if (rst_q || flush) begin
                    read_ptr[DEPTH*c +: DEPTH] <= {{DEPTH-1{1'b0}}, 1'b1};
                end else begin
                    case (taken_now)
                        2'd1: read_ptr[DEPTH*c +: DEPTH] <= ptr_1;
                        2'd2: read_ptr[DEPTH*c +: DEPTH] <= (c == 3) ? ptr : ptr_2;
                        default: read_ptr[DEPTH*c +: DEPTH] <= ptr;
                    endcase
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_q || flush) begin
            write_ptr <= {{DEPTH-1{1'b0}}, 1'b1};
            count <= 4'd0;
        end else begin
            count <= pop[1] ? count_fill[11:8] : pop[0] ? count_fill[7:4] : count_fill[3:0];
            case (writes)
                2'd1: write_ptr <= write_ptr_1;
                2'd2: write_ptr <= write_ptr_2;
                default: write_ptr <= write_ptr;
            endcase
        end
    end

endmodule
