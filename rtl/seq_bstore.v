// Bundle store: sixteen banks in four quads, each quad with a request and a return register.
module seq_bstore (
    input  wire          clk,
    input  wire          rst_sync,

    // QUAD REQUESTS
    input  wire [3:0]    quad_req_valid,
    input  wire [3:0]    quad_req_write,
    input  wire [3:0]    quad_req_port,
    input  wire [31:0]   quad_req_row,
    input  wire [255:0]  quad_req_wdata,

    // QUAD RETURNS
    // Return selects: quad q's line goes to port 0 where bit 4c+q of
    // quad_ret_sel0 is set, and to port 1 where that bit of quad_ret_sel1
    // is; copy c steers bank c's 64 bits.
    output reg  [15:0]   quad_ret_sel0,
    output reg  [15:0]   quad_ret_sel1,
    output reg  [31:0]   quad_ret_row,
    output reg  [1023:0] quad_ret_data
);

    reg          rst_q;

    // QUAD REQUEST REGISTERS
    reg  [3:0]   req_valid;
    reg  [3:0]   req_write;
    reg  [3:0]   req_port;
    reg  [31:0]  req_row;
    reg  [255:0] write_data;   // one write at a time, shared by the quads

    // BANK STAGE
    reg  [3:0]   bank_valid;
    reg  [3:0]   bank_port;
    reg  [31:0]  bank_row;
    wire [1023:0] bank_data;

    // Each unit keeps its own reset copy, since synthesis would otherwise merge
    // the identical copies into one register for the whole block.
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
    end

    integer q;
    always @(posedge clk) begin
        if (rst_q) begin
            req_valid <= 4'd0;
            req_write <= 4'd0;
            bank_valid <= 4'd0;
        end else begin
            req_valid <= quad_req_valid;
            req_write <= quad_req_write;
            bank_valid <= req_valid & ~req_write;
        end
    end

    // RETURN SELECTS
    // Each bank slice of the crossbar's return multiplexers gets its own copy
    // of the selects, so that no register drives more than 128 of them. One
    // select a port, decoded from a valid and a port register, drove all 512
    // through a tree of buffers that took about 840 ps of the 1,176 ps period
    // after routing (runs/08-first-signoff.rst). The copies are kept, since
    // synthesis would otherwise merge them into one register again.
    integer c;
    (* keep *)
    always @(posedge clk) begin
        for (c = 0; c < 4; c = c + 1) begin
            if (rst_q) begin
                quad_ret_sel0[4*c +: 4] <= 4'd0;
                quad_ret_sel1[4*c +: 4] <= 4'd0;
            end else begin
                quad_ret_sel0[4*c +: 4] <= bank_valid & ~bank_port;
                quad_ret_sel1[4*c +: 4] <= bank_valid & bank_port;
            end
        end
    end

    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            if (quad_req_valid[q]) begin
                req_port[q] <= quad_req_port[q];
                req_row[8*q +: 8] <= quad_req_row[8*q +: 8];
            end
            if (req_valid[q]) begin
                bank_port[q] <= req_port[q];
                bank_row[8*q +: 8] <= req_row[8*q +: 8];
            end
            if (bank_valid[q]) begin
                quad_ret_row[8*q +: 8] <= bank_row[8*q +: 8];
                quad_ret_data[256*q +: 256] <= bank_data[256*q +: 256];
            end
        end
        if (|quad_req_write) begin
            write_data <= quad_req_wdata;
        end
    end

    // BANKS
    // Bank k of quad q holds line bits [64k+63:64k] of the quad's lines.
    seq_sram_256x64 quad0_bank0 (.clk(clk), .ce(req_valid[0]), .we(req_write[0]), .addr(req_row[7:0]), .wdata(write_data[63:0]), .rdata(bank_data[63:0]));
    seq_sram_256x64 quad0_bank1 (.clk(clk), .ce(req_valid[0]), .we(req_write[0]), .addr(req_row[7:0]), .wdata(write_data[127:64]), .rdata(bank_data[127:64]));
    seq_sram_256x64 quad0_bank2 (.clk(clk), .ce(req_valid[0]), .we(req_write[0]), .addr(req_row[7:0]), .wdata(write_data[191:128]), .rdata(bank_data[191:128]));
    seq_sram_256x64 quad0_bank3 (.clk(clk), .ce(req_valid[0]), .we(req_write[0]), .addr(req_row[7:0]), .wdata(write_data[255:192]), .rdata(bank_data[255:192]));
    seq_sram_256x64 quad1_bank0 (.clk(clk), .ce(req_valid[1]), .we(req_write[1]), .addr(req_row[15:8]), .wdata(write_data[63:0]), .rdata(bank_data[319:256]));
    seq_sram_256x64 quad1_bank1 (.clk(clk), .ce(req_valid[1]), .we(req_write[1]), .addr(req_row[15:8]), .wdata(write_data[127:64]), .rdata(bank_data[383:320]));
    seq_sram_256x64 quad1_bank2 (.clk(clk), .ce(req_valid[1]), .we(req_write[1]), .addr(req_row[15:8]), .wdata(write_data[191:128]), .rdata(bank_data[447:384]));
    seq_sram_256x64 quad1_bank3 (.clk(clk), .ce(req_valid[1]), .we(req_write[1]), .addr(req_row[15:8]), .wdata(write_data[255:192]), .rdata(bank_data[511:448]));
    seq_sram_256x64 quad2_bank0 (.clk(clk), .ce(req_valid[2]), .we(req_write[2]), .addr(req_row[23:16]), .wdata(write_data[63:0]), .rdata(bank_data[575:512]));
    seq_sram_256x64 quad2_bank1 (.clk(clk), .ce(req_valid[2]), .we(req_write[2]), .addr(req_row[23:16]), .wdata(write_data[127:64]), .rdata(bank_data[639:576]));
    seq_sram_256x64 quad2_bank2 (.clk(clk), .ce(req_valid[2]), .we(req_write[2]), .addr(req_row[23:16]), .wdata(write_data[191:128]), .rdata(bank_data[703:640]));
    seq_sram_256x64 quad2_bank3 (.clk(clk), .ce(req_valid[2]), .we(req_write[2]), .addr(req_row[23:16]), .wdata(write_data[255:192]), .rdata(bank_data[767:704]));
    seq_sram_256x64 quad3_bank0 (.clk(clk), .ce(req_valid[3]), .we(req_write[3]), .addr(req_row[31:24]), .wdata(write_data[63:0]), .rdata(bank_data[831:768]));
    seq_sram_256x64 quad3_bank1 (.clk(clk), .ce(req_valid[3]), .we(req_write[3]), .addr(req_row[31:24]), .wdata(write_data[127:64]), .rdata(bank_data[895:832]));
    seq_sram_256x64 quad3_bank2 (.clk(clk), .ce(req_valid[3]), .we(req_write[3]), .addr(req_row[31:24]), .wdata(write_data[191:128]), .rdata(bank_data[959:896]));
    seq_sram_256x64 quad3_bank3 (.clk(clk), .ce(req_valid[3]), .we(req_write[3]), .addr(req_row[31:24]), .wdata(write_data[255:192]), .rdata(bank_data[1023:960]));

endmodule
