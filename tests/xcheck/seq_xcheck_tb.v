`timescale 1ns/1ps

module seq_xcheck_tb;

    localparam PERIOD = 1.176;
    localparam RESET_CYCLES = 5;
    localparam RUN_CYCLES = 400;        // after the release

    reg          clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          rtr_cfg_valid = 1'b0;
    reg          rtr_cfg_last = 1'b0;
    reg  [127:0] rtr_cfg_data = 128'd0;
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
    wire [7:0]   scan_out;

    // DESIGN
    // Engines and router always accept, no increments arrive and scan is off.
    seq_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rtr_cfg_valid  (rtr_cfg_valid),
        .rtr_cfg_ready  (rtr_cfg_ready),
        .rtr_cfg_last   (rtr_cfg_last),
        .rtr_cfg_data   (rtr_cfg_data),
        .rtr_sts_valid  (rtr_sts_valid),
        .rtr_sts_ready  (1'b1),
        .rtr_sts_data   (rtr_sts_data),
        .dma0_uop_valid (dma0_uop_valid),
        .dma0_uop_ready (1'b1),
        .dma0_uop_data  (dma0_uop_data),
        .dma0_sem_valid (1'b0),
        .dma0_sem_index (5'd0),
        .dma1_uop_valid (dma1_uop_valid),
        .dma1_uop_ready (1'b1),
        .dma1_uop_data  (dma1_uop_data),
        .dma1_sem_valid (1'b0),
        .dma1_sem_index (5'd0),
        .mtx_uop_valid  (mtx_uop_valid),
        .mtx_uop_ready  (1'b1),
        .mtx_uop_data   (mtx_uop_data),
        .mtx_sem_valid  (1'b0),
        .mtx_sem_index  (5'd0),
        .vec_uop_valid  (vec_uop_valid),
        .vec_uop_ready  (1'b1),
        .vec_uop_data   (vec_uop_data),
        .vec_sem_valid  (1'b0),
        .vec_sem_index  (5'd0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    // CONTROL OUTPUTS
    wire [13:0] control = {rtr_cfg_ready, rtr_sts_valid, dma0_uop_valid, dma1_uop_valid,
                           mtx_uop_valid, vec_uop_valid, scan_out};

    function [8*16-1:0] control_name(input integer bit_index);
        case (bit_index)
            13:      control_name = "rtr_cfg_ready";
            12:      control_name = "rtr_sts_valid";
            11:      control_name = "dma0_uop_valid";
            10:      control_name = "dma1_uop_valid";
            9:       control_name = "mtx_uop_valid";
            8:       control_name = "vec_uop_valid";
            default: control_name = "scan_out";
        endcase
    endfunction

    // PROGRAM
    // Line 0 holds a bundle with all four slots at PC 0, the end of a level 0
    // loop of 3 trips, and a stop bundle at PC 13.
    localparam [3:0] OP_NOP   = 4'd0;
    localparam [3:0] OP_STORE = 4'd1;
    localparam [3:0] OP_LOOP  = 4'd3;
    localparam [3:0] OP_START = 4'd5;
    localparam TRIPS = 3;

    function [47:0] slot_field(input [25:0] op, input [2:0] stream_a, input [2:0] stream_b);
        slot_field = {op, 10'd0, stream_b, stream_a, 6'd0};
    endfunction

    reg [255:0] line0;
    reg [127:0] loop_header;

    initial begin
        line0 = 256'd0;
        line0[15:0]    = 16'h000f;                              // mask 1111
        line0[63:16]   = slot_field(26'h00000a1, 3'd0, 3'd1);
        line0[111:64]  = slot_field(26'h00000b2, 3'd1, 3'd2);
        line0[159:112] = slot_field(26'h00000c3, 3'd2, 3'd3);
        line0[207:160] = slot_field(26'h00000d4, 3'd3, 3'd0);
        line0[223:208] = 16'h0010;                              // stop, no slot

        loop_header = 128'd0;
        loop_header[127:124] = OP_LOOP;
        loop_header[2]       = 1'b1;                            // level 0, enabled
        loop_header[17:4]    = 14'd0;                           // start PC
        loop_header[33:20]   = 14'd0;                           // end PC
        loop_header[45:36]   = 10'd0;                           // end line
        loop_header[63:48]   = TRIPS;
    end

    // ROUTER DRIVER
    // The flit is presented after a falling edge and held until a rising edge
    // at which ready is high.
    task send_flit(input [127:0] data, input last);
        reg taken;
        begin
            @(negedge clk);
            rtr_cfg_valid = 1'b1;
            rtr_cfg_data = data;
            rtr_cfg_last = last;
            taken = 1'b0;
            while (!taken) begin
                taken = (rtr_cfg_ready === 1'b1);
                @(posedge clk);
                if (!taken) begin
                    @(negedge clk);
                end
            end
            @(negedge clk);
            rtr_cfg_valid = 1'b0;
            rtr_cfg_last = 1'b0;
            rtr_cfg_data = 128'd0;
        end
    endtask

    // RESET AND PACKETS
    // Reset falls before the first clock edge, since a level that is low from
    // time 0 gives the synchronizer no falling edge to act on.
    initial begin
        #(PERIOD / 4.0);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        #(PERIOD / 4.0);
        rst_n = 1'b1;

        send_flit({OP_NOP, 124'd0}, 1'b1);
        send_flit({OP_STORE, 114'd0, 10'd0}, 1'b0);
        send_flit(line0[127:0], 1'b0);
        send_flit(line0[255:128], 1'b1);
        send_flit(loop_header, 1'b1);
        send_flit({OP_START, 110'd0, 14'd0}, 1'b1);
    end

    // TRANSFERS
    integer uops [0:3];
    integer status_words = 0;
    integer slot;

    initial begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            uops[slot] = 0;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            uops[0] = uops[0] + (dma0_uop_valid === 1'b1);
            uops[1] = uops[1] + (dma1_uop_valid === 1'b1);
            uops[2] = uops[2] + (mtx_uop_valid === 1'b1);
            uops[3] = uops[3] + (vec_uop_valid === 1'b1);
            status_words = status_words + (rtr_sts_valid === 1'b1);
        end
    end

    // CHECK
    // Outputs are judged at every falling edge from the first rising edge of
    // reset on, which is when the interface has every handshake output low.
    // Edges after the release are counted as in the interface.
    integer edges = 0;
    integer unknown = 0;
    integer bit_index;
    reg     reset_acted = 1'b0;
    reg [8*24-1:0] when;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_acted <= 1'b1;
        end else begin
            edges = edges + 1;
        end
    end

    always @(negedge clk) begin
        if (reset_acted) begin
            for (bit_index = 13; bit_index >= 0; bit_index = bit_index - 1) begin
                if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
                    if (rst_n) begin
                        $sformat(when, "after edge %0d", edges);
                    end else begin
                        when = "in reset";
                    end
                    if (unknown < 20 && bit_index < 8) begin
                        $display("XCHECK %0s: %0s[%0d] is %b", when, control_name(bit_index), bit_index,
                                 control[bit_index]);
                    end else if (unknown < 20) begin
                        $display("XCHECK %0s: %0s is %b", when, control_name(bit_index), control[bit_index]);
                    end
                    unknown = unknown + 1;
                end
            end
        end
        if (edges == RUN_CYCLES) begin
            if (unknown > 0) begin
                $display("XCHECK FAIL %0d unknown control output values", unknown);
            end else if (uops[0] != TRIPS || uops[1] != TRIPS || uops[2] != TRIPS || uops[3] != TRIPS
                         || status_words != 1) begin
                $display("XCHECK FAIL program did not run: micro-ops %0d %0d %0d %0d, status words %0d",
                         uops[0], uops[1], uops[2], uops[3], status_words);
            end else begin
                $display("XCHECK PASS %0d cycles after release, micro-ops %0d %0d %0d %0d, status words %0d",
                         edges, uops[0], uops[1], uops[2], uops[3], status_words);
            end
            $finish;
        end
    end

endmodule
