// Line queue: twelve fetched lines, each with its line number.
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

    reg                 rst_q;
    reg  [12*WIDTH-1:0] entry;
    reg  [11:0]         read_ptr;    // one-hot
    reg  [11:0]         write_ptr;   // one-hot
    reg  [3:0]          count;

    // WRITES
    // A dropped line may still be written into its entry, because only the count and pointers decide what is held.
    // This keeps the aligner's late flush off the entry enables.
    wire                write0 = line0_valid & running;
    wire                write1 = line1_valid & running;
    wire [11:0]         write_ptr_1 = {write_ptr[10:0], write_ptr[11]};
    wire [11:0]         write_ptr_2 = {write_ptr[9:0], write_ptr[11:10]};
    wire [1:0]          writes = {1'b0, write0} + {1'b0, write1};
    wire [3:0]          count_written = count + {2'd0, writes};

    // READS
    wire [11:0]         read_ptr_1 = {read_ptr[10:0], read_ptr[11]};
    wire [11:0]         read_ptr_2 = {read_ptr[9:0], read_ptr[11:10]};
    reg  [WIDTH-1:0]    head;
    reg  [WIDTH-1:0]    second;

    integer i;
    always @(*) begin
        head = {WIDTH{1'b0}};
        second = {WIDTH{1'b0}};
        for (i = 0; i < 12; i = i + 1) begin
            head = head | ({WIDTH{read_ptr[i]}} & entry[WIDTH*i +: WIDTH]);
            second = second | ({WIDTH{read_ptr_1[i]}} & entry[WIDTH*i +: WIDTH]);
        end
    end

    assign head_valid = |count;
    assign second_valid = |count[3:1];
    assign head_number = head[265:256];
    assign head_data = head[255:0];
    assign second_number = second[265:256];
    assign second_data = second[255:0];

    // ENTRIES
    integer j;
    always @(posedge clk) begin
        for (j = 0; j < 12; j = j + 1) begin
            if (line0_valid && write_ptr[j]) begin
                entry[WIDTH*j +: WIDTH] <= {line0_number, line0_data};
            end else if (line1_valid && write_ptr_1[j]) begin
                entry[WIDTH*j +: WIDTH] <= {line1_number, line1_data};
            end
        end
    end

    // Each unit keeps its own reset copy, since synthesis would otherwise merge
    // the identical copies into one register for the whole block.
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
    end

    // POINTERS AND COUNT
    always @(posedge clk) begin
        if (rst_q || flush) begin
            read_ptr <= 12'd1;
            write_ptr <= 12'd1;
            count <= 4'd0;
        end else begin
            case (pop)
                2'd1: read_ptr <= read_ptr_1;
                2'd2: read_ptr <= read_ptr_2;
                default: read_ptr <= read_ptr;
            endcase
            case (writes)
                2'd1: write_ptr <= write_ptr_1;
                2'd2: write_ptr <= write_ptr_2;
                default: write_ptr <= write_ptr;
            endcase
            case (pop)
                2'd1: count <= count_written - 4'd1;
                2'd2: count <= count_written - 4'd2;
                default: count <= count_written;
            endcase
        end
    end

endmodule
