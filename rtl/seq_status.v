// Status unit that queues bundle, reply and error words to the router.
module seq_status (
    input  wire        clk,
    input  wire        rst_sync,

    // ROUTER LINK
    output reg         rtr_sts_valid,
    input  wire        rtr_sts_ready,
    output reg  [63:0] rtr_sts_data,

    // BUNDLE WORDS
    input  wire        post_valid,
    input  wire [63:0] post_data,

    // STATUS READS
    input  wire        reply_valid,
    input  wire [7:0]  reply_tag,
    input  wire        reply_running,
    input  wire        reply_idle,
    input  wire [31:0] reply_count,
    output wire        reply_taken,

    // ERROR PULSES
    input  wire        err_malformed,
    input  wire        err_busy,
    input  wire        err_sem_overflow,
    input  wire        err_end_line,

    // STALL
    output reg         flag_sts
);

    reg        rst_q;

    reg [63:0] entry [0:7];
    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;
    reg [3:0]  count;
    reg [4:0]  errors;

    // ROOM
    // Two entries stay free for the bundles that the stall has not yet
    // held, so a reply or error word is written only if three are free
    // after the words ahead of it in the same cycle.
    wire [3:0] after_post  = count + {3'd0, post_valid};
    assign     reply_taken = reply_valid & (after_post <= 4'd5);
    wire [3:0] after_reply = after_post + {3'd0, reply_taken};
    wire       error_write = (errors != 5'd0) & (after_reply <= 4'd5);

    // A waiting reply or error word raises the flag one entry early. Under a
    // steady event a cycle the count can otherwise sit at 5, below the flag,
    // and the word would wait for the end of the program.
    wire       word_waits  = (reply_valid & ~reply_taken) | ((errors != 5'd0) & ~error_write);

    // WORDS IN WRITE ORDER
    wire [63:0] reply_word  = {4'd4, 12'd0, reply_count, reply_tag, 6'd0, reply_idle, reply_running};
    wire [63:0] error_word  = {4'd3, 55'd0, errors};
    wire [63:0] first_word  = post_valid ? post_data : (reply_taken ? reply_word : error_word);
    wire [63:0] second_word = (post_valid & reply_taken) ? reply_word : error_word;
    wire [1:0]  writes      = {1'b0, post_valid} + {1'b0, reply_taken} + {1'b0, error_write};

    wire [2:0]  second_ptr  = write_ptr + 3'd1;
    wire [2:0]  third_ptr   = write_ptr + 3'd2;

    wire        load        = (~rtr_sts_valid | rtr_sts_ready) & (count != 4'd0);

    integer i;

    // Queue storage
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            if ((writes != 2'd0) && (write_ptr == i[2:0])) begin
                entry[i] <= first_word;
            end else if ((writes[1]) && (second_ptr == i[2:0])) begin
                entry[i] <= second_word;
            end else if ((writes == 2'd3) && (third_ptr == i[2:0])) begin
                entry[i] <= error_word;
            end
        end
    end

    // Own reset copy, kept apart from the other units' identical copies
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
    end

    // The line-order bit is taken from the done word as it is written, so the
    // error word that reports a line-order stop is always queued behind it.
    wire       err_line_order = post_valid & post_data[49];

    // Pointers, errors and flag
    always @(posedge clk) begin
        if (rst_q) begin
            write_ptr <= 3'd0;
            read_ptr  <= 3'd0;
            count     <= 4'd0;
            errors    <= 5'd0;
            flag_sts  <= 1'b0;
        end else begin
            write_ptr <= write_ptr + {1'b0, writes};
            read_ptr  <= read_ptr + {2'd0, load};
            count     <= count + {2'd0, writes} - {3'd0, load};
            errors    <= (errors & {5{~error_write}})
                       | {err_line_order, err_end_line, err_sem_overflow, err_busy, err_malformed};
            flag_sts  <= (count >= 4'd6) | (word_waits & (count >= 4'd5));
        end
    end

    // Output register
    always @(posedge clk) begin
        if (rst_sync) begin
            rtr_sts_valid <= 1'b0;
        end else if (rst_q) begin
            rtr_sts_valid <= 1'b0;
        end else if (load) begin
            rtr_sts_valid <= 1'b1;
        end else if (rtr_sts_ready) begin
            rtr_sts_valid <= 1'b0;
        end

        if (rst_q) begin
            rtr_sts_data <= 64'd0;
        end else if (load) begin
            rtr_sts_data <= entry[read_ptr];
        end
    end

endmodule
