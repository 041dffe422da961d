`timescale 1ns/1ps

// The kit's scan flops behind 50 ps of clock-to-output. With none, a flop
// whose clock passes a clock gate or buffer samples its neighbor's new value
// in the same time step, and the chain looks one flop short.

module scan_flop_x1 (QN, D, SE, SI, CLK);
    output QN;
    input  D, SE, SI, CLK;
    wire   cell_qn;
    SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = cell_qn;
endmodule

module scan_flop_x2 (QN, D, SE, SI, CLK);
    output QN;
    input  D, SE, SI, CLK;
    wire   cell_qn;
    SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = cell_qn;
endmodule

module scan_flop_x3 (QN, D, SE, SI, CLK);
    output QN;
    input  D, SE, SI, CLK;
    wire   cell_qn;
    SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = cell_qn;
endmodule

module scan_flop_x4 (QN, D, SE, SI, CLK);
    output QN;
    input  D, SE, SI, CLK;
    wire   cell_qn;
    SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = cell_qn;
endmodule
