// Slot issue: clock-gated micro-op queue, grant counter and output register.
module seq_slot #(
    parameter UOP_WIDTH = 96
) (
    input  wire                 clk,
    input  wire                 rst_sync,
    input  wire                 scan_en,

    // FROM THE ADDRESS UNIT
    input  wire                 write_valid,
    input  wire [UOP_WIDTH-1:0] write_data,

    // FROM THE SEMAPHORES
    input  wire                 grant,

    // ENGINE LINK
    output reg                  uop_valid,
    input  wire                 uop_ready,
    output reg  [UOP_WIDTH-1:0] uop_data,

    // STALL AND IDLE
    output reg                  flag,
    output wire                 busy
);

    reg                    rst_q;
    wire [8*UOP_WIDTH-1:0] entries;
    reg [2:0]              write_ptr;
    reg [2:0]              read_ptr;
    reg [3:0]              count;
    reg [3:0]              grants;      // received ahead of their micro-ops' issue

    // QUEUE STORAGE
    // Each entry has its own clock gate, opened only by a write to it, so
    // the storage needs no load multiplexer.
    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire                 entry_clk;
            reg  [UOP_WIDTH-1:0] entry;

            seq_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_valid & (write_ptr == i)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= write_data;
            end

            assign entries[UOP_WIDTH*i +: UOP_WIDTH] = entry;
        end
    endgenerate

    // ISSUE
    // Grants arrive in the order of the queue, so the head may issue once
    // any grant is counted, including one that came while it was in U.
    wire head_valid = (count != 4'd0);
    wire granted    = (grants != 4'd0) | grant;
    wire issue      = head_valid & granted & (~uop_valid | uop_ready);

    // Own reset copy, kept apart from the other units' identical copies
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
    end

    always @(posedge clk) begin
        if (rst_q) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            count     <= 4'd0;
            grants    <= 4'd0;
            flag      <= 1'b0;
        end else begin
            write_ptr <= write_ptr + {2'd0, write_valid};
            read_ptr  <= read_ptr + {2'd0, issue};
            count     <= count + {3'd0, write_valid} - {3'd0, issue};
            grants    <= grants + {3'd0, grant} - {3'd0, issue};
            flag      <= (count >= 4'd6);
        end
    end

    // Output register
    always @(posedge clk) begin
        if (rst_sync) begin
            uop_valid <= 1'b0;
        end else if (rst_q) begin
            uop_valid <= 1'b0;
        end else if (issue) begin
            uop_valid <= 1'b1;
        end else if (uop_ready) begin
            uop_valid <= 1'b0;
        end

        if (rst_q) begin
            uop_data <= {UOP_WIDTH{1'b0}};
        end else if (issue) begin
            uop_data <= entries[UOP_WIDTH*read_ptr +: UOP_WIDTH];
        end
    end

    assign busy = head_valid | uop_valid;

endmodule
