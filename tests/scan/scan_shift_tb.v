`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 10.0;           // shift mode
    localparam HALF = 32;               // bits of 0011 before the inverse

    reg          clk = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;
    wire         rtr_cfg_ready;
    wire         rtr_sts_valid;
    wire [63:0]  rtr_sts_data;
    wire         dma0_uop_valid;
    wire         dma1_uop_valid;
    wire         mtx_uop_valid;
    wire         vec_uop_valid;
    wire [95:0]  dma0_uop_data;
    wire [95:0]  dma1_uop_data;
    wire [127:0] mtx_uop_data;
    wire [127:0] vec_uop_data;

    // DESIGN
    // Functional inputs are held at 0 and reset is released, so only the
    // chains move.
    seq_top dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .rtr_cfg_valid  (1'b0),
        .rtr_cfg_ready  (rtr_cfg_ready),
        .rtr_cfg_last   (1'b0),
        .rtr_cfg_data   (128'd0),
        .rtr_sts_valid  (rtr_sts_valid),
        .rtr_sts_ready  (1'b0),
        .rtr_sts_data   (rtr_sts_data),
        .dma0_uop_valid (dma0_uop_valid),
        .dma0_uop_ready (1'b0),
        .dma0_uop_data  (dma0_uop_data),
        .dma0_sem_valid (1'b0),
        .dma0_sem_index (5'd0),
        .dma1_uop_valid (dma1_uop_valid),
        .dma1_uop_ready (1'b0),
        .dma1_uop_data  (dma1_uop_data),
        .dma1_sem_valid (1'b0),
        .dma1_sem_index (5'd0),
        .mtx_uop_valid  (mtx_uop_valid),
        .mtx_uop_ready  (1'b0),
        .mtx_uop_data   (mtx_uop_data),
        .mtx_sem_valid  (1'b0),
        .mtx_sem_index  (5'd0),
        .vec_uop_valid  (vec_uop_valid),
        .vec_uop_ready  (1'b0),
        .vec_uop_data   (vec_uop_data),
        .vec_sem_valid  (1'b0),
        .vec_sem_index  (5'd0),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // CHAIN SETTINGS
    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer longest;
    integer chain;
    integer value;
    reg [8*16-1:0] name;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("SCAN FAIL no length for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            $sformat(name, "invert%0d=%%d", chain);
            invert[chain] = 0;
            if ($value$plusargs(name, value)) begin
                invert[chain] = value;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
    end

    // PATTERN
    // Every chain gets 0011 repeating and then its inverse. A chain that is
    // longer or shorter than traced, by any count, moves the step between the
    // two halves. The input then stays at 0, because each toggle that runs
    // down the chains costs simulation time in every gate behind the flops.
    function pattern_bit(input integer k);
        if (k < 2 * HALF) begin
            pattern_bit = ((k / 2) % 2 == 1) ^ (k >= HALF);
        end else begin
            pattern_bit = 1'b0;
        end
    endfunction

    // SHIFT AND COMPARE
    // Bit k is presented before rising edge k + 1, so after edge e the last
    // flop of a chain of n holds bit e - n. Before edge n it must be unknown,
    // since the flops start at X.
    integer edges = 0;
    integer errors = 0;
    integer compared = 0;
    integer k;
    reg expected;

    always @(negedge clk) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            k = edges - length[chain];
            if (k < 0) begin
                if (scan_out[chain] !== 1'bx && errors < 20) begin
                    $display("SCAN chain %0d: scan_out is %b after %0d edges, before the chain of %0d is full",
                             chain, scan_out[chain], edges, length[chain]);
                end
                if (scan_out[chain] !== 1'bx) begin
                    errors = errors + 1;
                end
            end else if (k < 2 * HALF) begin
                expected = pattern_bit(k) ^ invert[chain][0];
                compared = compared + 1;
                if (scan_out[chain] !== expected) begin
                    if (errors < 20) begin
                        $display("SCAN chain %0d: bit %0d is %b, expected %b, after %0d edges",
                                 chain, k, scan_out[chain], expected, edges);
                    end
                    errors = errors + 1;
                end
            end
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            scan_in[chain] = pattern_bit(edges);
        end
    end

    always @(posedge clk) begin
        edges = edges + 1;
        if (edges > longest + 2 * HALF) begin
            if (errors == 0) begin
                $display("SCAN PASS %0d bits compared over %0d edges", compared, edges - 1);
            end else begin
                $display("SCAN FAIL %0d wrong values, %0d bits compared", errors, compared);
            end
            $finish;
        end
    end

endmodule
