// Crossbar between the fetch ports, the packet write, the four quads and the line queue.
module seq_xbar (
    // FETCH PORTS
    input  wire          req0_valid,
    input  wire [9:0]    req0_line,
    input  wire          req1_valid,
    input  wire [9:0]    req1_line,

    // PACKET WRITE
    input  wire          store_wr_valid,
    input  wire [9:0]    store_wr_line,
    input  wire [255:0]  store_wr_data,
    output wire          store_wr_ready,

    // QUAD REQUESTS
    output wire [3:0]    quad_req_valid,
    output wire [3:0]    quad_req_write,
    output wire [3:0]    quad_req_port,
    output wire [31:0]   quad_req_row,   // 8 bits a quad
    output wire [255:0]  quad_req_wdata,

    // QUAD RETURNS
    input  wire [15:0]   quad_ret_sel0,  // quad q to port 0, copy c at bit 4c+q
    input  wire [15:0]   quad_ret_sel1,  // quad q to port 1, copy c at bit 4c+q
    input  wire [31:0]   quad_ret_row,
    input  wire [1023:0] quad_ret_data,  // 256 bits a quad

    // LINES IN PORT ORDER
    output wire          line0_valid,
    output wire [9:0]    line0_number,
    output wire [255:0]  line0_data,
    output wire          line1_valid,
    output wire [9:0]    line1_number,
    output wire [255:0]  line1_data
);

    // QUAD REQUESTS
    wire [3:0] fetch_0;
    wire [3:0] fetch_1;
    wire [3:0] write;
    wire [3:0] return_0;
    wire [3:0] return_1;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quad
            assign fetch_0[q] = req0_valid & (req0_line[1:0] == q);
            assign fetch_1[q] = req1_valid & (req1_line[1:0] == q);
            assign write[q] = store_wr_valid & (store_wr_line[1:0] == q) & ~fetch_0[q] & ~fetch_1[q];
            assign quad_req_row[8*q +: 8] = fetch_0[q] ? req0_line[9:2]
                                          : fetch_1[q] ? req1_line[9:2]
                                          : store_wr_line[9:2];
        end
    endgenerate

    assign quad_req_valid = fetch_0 | fetch_1 | write;
    assign quad_req_write = write;
    assign quad_req_port = fetch_1;
    assign quad_req_wdata = store_wr_data;
    assign store_wr_ready = |write;

    // RETURNS IN PORT ORDER
    // Copy 0 of the selects also gives the valid and the line number; copy c
    // steers bank c's bits of the data.
    assign return_0 = quad_ret_sel0[3:0];
    assign return_1 = quad_ret_sel1[3:0];
    assign line0_valid = |return_0;
    assign line0_number = quad_line(return_0);
    assign line1_valid = |return_1;
    assign line1_number = quad_line(return_1);

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : bank
            assign line0_data[64*c +: 64] = bank_data(quad_ret_sel0[4*c +: 4], c);
            assign line1_data[64*c +: 64] = bank_data(quad_ret_sel1[4*c +: 4], c);
        end
    endgenerate

    function [9:0] quad_line;
        input [3:0] select;
        begin
            quad_line = ({10{select[0]}} & {quad_ret_row[7:0], 2'd0})
                      | ({10{select[1]}} & {quad_ret_row[15:8], 2'd1})
                      | ({10{select[2]}} & {quad_ret_row[23:16], 2'd2})
                      | ({10{select[3]}} & {quad_ret_row[31:24], 2'd3});
        end
    endfunction

    function [63:0] bank_data;
        input [3:0] select;
        input integer k;
        begin
            bank_data = ({64{select[0]}} & quad_ret_data[64*k +: 64])
                      | ({64{select[1]}} & quad_ret_data[256 + 64*k +: 64])
                      | ({64{select[2]}} & quad_ret_data[512 + 64*k +: 64])
                      | ({64{select[3]}} & quad_ret_data[768 + 64*k +: 64]);
        end
    endfunction

endmodule
