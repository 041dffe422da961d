// Configuration unit that decodes router packets into writes, start, stop and status reads.
module seq_cfg (
    input  wire         clk,
    input  wire         rst_sync,

    // ROUTER LINK
    input  wire         rtr_cfg_valid,
    output reg          rtr_cfg_ready,
    input  wire         rtr_cfg_last,
    input  wire [127:0] rtr_cfg_data,

    // IDLE
    input  wire         idle_now,       // every unit drained, unregistered
    output wire         idle,

    // LOOP REGISTERS
    output reg          loop_wr_valid,
    output wire [1:0]   loop_wr_level,
    output wire         loop_wr_enable,
    output wire [13:0]  loop_wr_start,
    output wire [13:0]  loop_wr_end,
    output wire [9:0]   loop_wr_end_line,
    output wire [15:0]  loop_wr_trip,

    // BUNDLE STORE
    output reg          store_wr_valid,
    output wire [9:0]   store_wr_line,
    output wire [255:0] store_wr_data,
    input  wire         store_wr_ready,

    // DESCRIPTORS
    output reg  [3:0]   desc_wr_valid,  // one bit a slot
    output wire [5:0]   desc_wr_index,
    output wire [146:0] desc_wr_data,

    // SEMAPHORES
    output reg          sem_wr_valid,
    output wire [4:0]   sem_wr_index,
    output wire [7:0]   sem_wr_count,

    // PROGRAM CONTROL
    output reg          start_valid,
    output wire [13:0]  start_pc,
    output reg          stop_valid,

    // STATUS READS
    output wire         reply_valid,
    output wire [7:0]   reply_tag,
    input  wire         reply_taken,

    // ERRORS
    output reg          err_malformed,
    output reg          err_busy
);

    localparam [3:0] OP_STORE  = 4'd1;
    localparam [3:0] OP_DESC   = 4'd2;
    localparam [3:0] OP_LOOP   = 4'd3;
    localparam [3:0] OP_SEM    = 4'd4;
    localparam [3:0] OP_START  = 4'd5;
    localparam [3:0] OP_STOP   = 4'd6;
    localparam [3:0] OP_STATUS = 4'd7;

    reg          rst_q;

    // INPUT REGISTER
    reg          flit_valid;
    reg          flit_last;
    reg [127:0]  flit_data;

    // PACKET STATE
    reg          discard;
    reg [1:0]    position;      // flit expected next, 0 is a header
    reg [3:0]    opcode;
    reg [9:0]    header;
    reg [127:0]  payload;

    // COMMAND REGISTERS
    reg [57:0]   command;       // header bits [63:48], [45:36], [33:20], [17:0]
    reg [255:0]  write_data;
    reg [9:0]    write_address;

    reg          reply_pending;
    reg [7:0]    pending_tag;
    reg          idle_q;
    reg          start_hold;

    // DECODE
    wire       decode       = flit_valid & ~reply_pending;
    wire [3:0] flit_opcode  = flit_data[127:124];
    wire       reserved_op  = flit_opcode[3];
    wire       long_op      = (flit_opcode == OP_STORE) | (flit_opcode == OP_DESC);
    wire       short_op     = ~reserved_op & ~long_op;
    wire       at_header    = decode & ~discard & (position == 2'd0);
    wire       at_first     = decode & ~discard & (position == 2'd1);
    wire       at_second    = decode & ~discard & (position == 2'd2);

    wire       short_done   = at_header & short_op & flit_last;
    wire       long_done    = at_second & flit_last;
    wire       zero_trip    = short_done & (flit_opcode == OP_LOOP) & (flit_data[63:48] == 16'd0);
    wire       truncated    = (at_header & long_op & flit_last) | (at_first & flit_last);
    wire       overlong     = (at_header & short_op & ~flit_last) | (at_second & ~flit_last);
    wire       bad_opcode   = at_header & reserved_op;
    wire       malformed    = bad_opcode | truncated | overlong | zero_trip;
    wire       enter_discard = overlong | (bad_opcode & ~flit_last);

    // EXECUTE
    wire       complete     = (short_done & ~zero_trip) | long_done;
    wire [3:0] done_opcode  = long_done ? opcode : flit_opcode;
    wire       needs_idle   = (done_opcode != 4'd0) & (done_opcode < OP_STOP);
    wire       busy         = ~idle_q | start_hold;
    wire       refused      = complete & needs_idle & busy;
    wire       accepted     = complete & ~refused;

    wire       run_store    = accepted & (done_opcode == OP_STORE);
    wire       run_desc     = accepted & (done_opcode == OP_DESC);
    wire       run_loop     = accepted & (done_opcode == OP_LOOP);
    wire       run_sem      = accepted & (done_opcode == OP_SEM);
    wire       run_start    = accepted & (done_opcode == OP_START);
    wire       run_stop     = accepted & (done_opcode == OP_STOP);
    wire       run_status   = accepted & (done_opcode == OP_STATUS);

    // STATUS REPLY
    // A reply that finds no room waits here and stops decoding. Ready falls
    // one cycle later, so one more flit can arrive and waits in the input
    // register.
    assign reply_valid = reply_pending | run_status;
    assign reply_tag   = reply_pending ? pending_tag : flit_data[7:0];

    wire reply_waits = reply_valid & ~reply_taken;

    // Each unit's reset copy is kept, since synthesis would otherwise merge
    // the identical copies into one register for the whole block.
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
    end

    // Input register and ready
    always @(posedge clk) begin
        if (rst_sync) begin
            rtr_cfg_ready <= 1'b0;
        end else begin
            rtr_cfg_ready <= ~rst_q & ~reply_waits;
        end

        if (rst_q) begin
            flit_valid <= 1'b0;
        end else if (rtr_cfg_valid & rtr_cfg_ready) begin
            flit_valid <= 1'b1;
        end else if (decode) begin
            flit_valid <= 1'b0;
        end

        if (rtr_cfg_valid & rtr_cfg_ready) begin
            flit_last <= rtr_cfg_last;
            flit_data <= rtr_cfg_data;
        end
    end

    // Packet framing
    always @(posedge clk) begin
        if (rst_q) begin
            discard  <= 1'b1;
            position <= 2'd0;
        end else if (decode) begin
            if (discard) begin
                discard <= ~flit_last;
            end else begin
                discard <= enter_discard;
            end

            if (at_header & long_op & ~flit_last) begin
                position <= 2'd1;
            end else if (at_first & ~flit_last) begin
                position <= 2'd2;
            end else begin
                position <= 2'd0;
            end
        end

        if (at_header) begin
            opcode <= flit_opcode;
            header <= flit_data[9:0];
        end

        if (at_first) begin
            payload <= flit_data;
        end
    end

    // Commands
    always @(posedge clk) begin
        if (run_loop | run_sem | run_start) begin
            command <= {flit_data[63:48], flit_data[45:36], flit_data[33:20], flit_data[17:0]};
        end

        if (run_store) begin
            write_data <= {flit_data, payload};
        end else if (run_desc) begin
            write_data <= {109'd0, payload[50:40], flit_data[95:0], payload[39:0]};
        end

        if (run_store | run_desc) begin
            write_address <= header;
        end

        if (rst_q) begin
            loop_wr_valid  <= 1'b0;
            desc_wr_valid  <= 4'd0;
            sem_wr_valid   <= 1'b0;
            start_valid    <= 1'b0;
            stop_valid     <= 1'b0;
            store_wr_valid <= 1'b0;
            err_malformed  <= 1'b0;
            err_busy       <= 1'b0;
        end else begin
            loop_wr_valid  <= run_loop;
            desc_wr_valid  <= {4{run_desc}} & (4'd1 << header[9:8]);
            sem_wr_valid   <= run_sem;
            start_valid    <= run_start;
            stop_valid     <= run_stop;
            // While idle no fetch holds a quad, so the crossbar takes the
            // write in its first cycle, before any later packet can need it.
            store_wr_valid <= run_store | (store_wr_valid & ~store_wr_ready);
            err_malformed  <= malformed;
            err_busy       <= refused;
        end
    end

    // A START shows in idle_now only a few cycles later, so it holds the
    // unit busy until idle is seen low.
    always @(posedge clk) begin
        if (rst_q) begin
            reply_pending <= 1'b0;
            idle_q        <= 1'b0;
            start_hold    <= 1'b0;
        end else begin
            reply_pending <= reply_waits;
            idle_q        <= idle_now;
            start_hold    <= run_start | (start_hold & idle_q);
        end

        if (run_status) begin
            pending_tag <= flit_data[7:0];
        end
    end

    assign idle = idle_q & ~start_hold;

    // COMMAND FIELDS
    assign loop_wr_level    = command[1:0];
    assign loop_wr_enable   = command[2];
    assign loop_wr_start    = command[17:4];
    assign loop_wr_end      = command[31:18];
    assign loop_wr_end_line = command[41:32];
    assign loop_wr_trip     = command[57:42];
    assign sem_wr_index     = command[4:0];
    assign sem_wr_count     = command[15:8];
    assign start_pc         = command[13:0];

    assign store_wr_line    = write_address;
    assign store_wr_data    = write_data;
    assign desc_wr_index    = write_address[5:0];
    assign desc_wr_data     = write_data[146:0];

endmodule
