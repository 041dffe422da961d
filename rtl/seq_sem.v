// Semaphores: 32 counts, increment pin registers and a wait list for each slot.
module seq_sem (
    input  wire        clk,
    input  wire        rst_sync,

    // INCREMENTS FROM THE ENGINES
    input  wire        dma0_sem_valid,
    input  wire [4:0]  dma0_sem_index,
    input  wire        dma1_sem_valid,
    input  wire [4:0]  dma1_sem_index,
    input  wire        mtx_sem_valid,
    input  wire [4:0]  mtx_sem_index,
    input  wire        vec_sem_valid,
    input  wire [4:0]  vec_sem_index,

    // PACKET WRITES
    input  wire        sem_wr_valid,
    input  wire [4:0]  sem_wr_index,
    input  wire [7:0]  sem_wr_count,

    // WAIT LIST PUSHES, SLOTS dma0, dma1, mtx, vec
    input  wire [3:0]  wait_push,
    input  wire [3:0]  wait_flag,
    input  wire [19:0] wait_sem,

    // GRANTS
    output reg  [3:0]  grant,
    output reg         err_sem_overflow,
    output wire        wait_busy
);

    // A list holds its oldest entry in a head register and up to 9 more in
    // a circular buffer, 10 in all.
    localparam SLOTS = 9;

    // An entry is 26 bits: wait flag, semaphore, and for each list an older
    // flag and the 4-bit tag of the youngest entry of that list that is
    // older than this one. Tags count pushes modulo 16, and a list never
    // holds more than 10 entries, so a tag names one entry.
    localparam WIDTH = 26;

    reg          rst_q;

    // INCREMENT PIN REGISTERS
    reg  [3:0]   increment_valid;
    reg  [19:0]  increment_index;

    reg  [255:0] counts;                // 8 bits a semaphore

    // LIST HEADS AND TAGS
    wire [3:0]   head_valid;
    wire [3:0]   head_flag;
    wire [19:0]  head_sem;
    wire [15:0]  head_tag;              // tag of each list's head
    wire [15:0]  next_tag;              // tag of each list's next push
    wire [3:0]   remaining;             // list keeps an entry after this cycle's grant
    wire [3:0]   decide;

    // Own reset copy, kept apart from the other units' identical copies
    (* keep *)
    always @(posedge clk) begin
        rst_q <= rst_sync;
    end

    // Increment pin registers
    always @(posedge clk) begin
        if (rst_q) begin
            increment_valid <= 4'd0;
        end else begin
            increment_valid <= {vec_sem_valid, mtx_sem_valid, dma1_sem_valid, dma0_sem_valid};
        end

        increment_index <= {vec_sem_index, mtx_sem_index, dma1_sem_index, dma0_sem_index};
    end

    // Clears an entry's older flags for the lists whose head left this cycle
    // and was the youngest entry older than it.
    function [WIDTH-1:0] aged;
        input [WIDTH-1:0] entry;
        input [3:0]       popped;
        input [15:0]      tags;
        integer           j;
        begin
            aged = entry;
            for (j = 0; j < 4; j = j + 1) begin
                if (popped[j] && (entry[6+5*j+1 +: 4] == tags[4*j +: 4])) begin
                    aged[6+5*j] = 1'b0;
                end
            end
        end
    endfunction

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : g_list
            reg                   valid;
            reg  [WIDTH-1:0]      head;
            reg  [WIDTH*SLOTS-1:0] buffer;
            reg  [3:0]            read_ptr;
            reg  [3:0]            write_ptr;
            reg  [3:0]            held;     // entries in the buffer
            reg  [3:0]            pop_count;
            reg  [3:0]            push_count;

            assign head_valid[s]      = valid;
            assign head_flag[s]       = head[0];
            assign head_sem[5*s +: 5] = head[5:1];
            assign head_tag[4*s +: 4] = pop_count;
            assign next_tag[4*s +: 4] = push_count;
            assign remaining[s]       = (held != 4'd0) | (valid & ~decide[s]);

            // Grant
            // The head waits behind another list's head exactly when that
            // list still holds an entry older than it.
            reg  [1:0] rank;
            wire [7:0] head_count = counts[8*head[5:1] +: 8];
            integer    j;

            always @(*) begin
                rank = 2'd0;
                for (j = 0; j < 4; j = j + 1) begin
                    if ((j != s) && head_valid[j] && head_flag[j] && (head_sem[5*j +: 5] == head[5:1])
                        && head[6+5*j]) begin
                        rank = rank + 2'd1;
                    end
                end
            end

            assign decide[s] = valid & (~head[0] | (head_count > {6'd0, rank}));

            // New entry
            reg [WIDTH-1:0] entry;

            always @(*) begin
                entry      = {WIDTH{1'b0}};
                entry[0]   = wait_flag[s];
                entry[5:1] = wait_sem[5*s +: 5];
                for (j = 0; j < 4; j = j + 1) begin
                    if (j == s) begin
                        entry[6+5*j +: 5] = 5'd0;
                    end else if ((j < s) && wait_push[j]) begin
                        entry[6+5*j +: 5] = {next_tag[4*j +: 4], 1'b1};
                    end else begin
                        entry[6+5*j +: 5] = {next_tag[4*j +: 4] - 4'd1, remaining[j]};
                    end
                end
            end

            // List update
            wire            head_free = ~valid | decide[s];
            wire            to_head   = head_free & (held == 4'd0);
            wire [3:0]      read_next  = (read_ptr == SLOTS - 1) ? 4'd0 : read_ptr + 4'd1;
            wire [3:0]      write_next = (write_ptr == SLOTS - 1) ? 4'd0 : write_ptr + 4'd1;
            wire [WIDTH-1:0] oldest   = buffer[WIDTH*read_ptr +: WIDTH];
            wire            refill    = head_free & (held != 4'd0);
            wire            store     = wait_push[s] & ~to_head;
            integer         e;

            always @(posedge clk) begin
                if (rst_q) begin
                    valid      <= 1'b0;
                    read_ptr   <= 4'd0;
                    write_ptr  <= 4'd0;
                    held       <= 4'd0;
                    pop_count  <= 4'd0;
                    push_count <= 4'd0;
                end else begin
                    valid      <= remaining[s] | wait_push[s];
                    read_ptr   <= refill ? read_next : read_ptr;
                    write_ptr  <= store ? write_next : write_ptr;
                    held       <= held + {3'd0, store} - {3'd0, refill};
                    pop_count  <= pop_count + {3'd0, decide[s]};
                    push_count <= push_count + {3'd0, wait_push[s]};
                end

                if (refill) begin
                    head <= aged(oldest, decide, head_tag);
                end else if (to_head) begin
                    head <= entry;
                end else begin
                    head <= aged(head, decide, head_tag);
                end

                for (e = 0; e < SLOTS; e = e + 1) begin
                    if (store && (write_ptr == e[3:0])) begin
                        buffer[WIDTH*e +: WIDTH] <= entry;
                    end else begin
                        buffer[WIDTH*e +: WIDTH] <= aged(buffer[WIDTH*e +: WIDTH], decide, head_tag);
                    end
                end
            end
        end
    endgenerate

    assign wait_busy = |head_valid;

    // COUNTS
    // A grant is decided on the count before this cycle's increments, and
    // the count saturates only after the grants are taken off, so a grant
    // and an increment at 255 leave 255 without an error.
    reg [255:0] counts_next;
    reg         overflow;
    reg [2:0]   raise;
    reg [2:0]   lower;
    reg [8:0]   raised;
    reg [8:0]   settled;
    integer     t;
    integer     p;

    always @(*) begin
        overflow = 1'b0;
        for (t = 0; t < 32; t = t + 1) begin
            raise = 3'd0;
            lower = 3'd0;
            for (p = 0; p < 4; p = p + 1) begin
                if (increment_valid[p] && (increment_index[5*p +: 5] == t[4:0])) begin
                    raise = raise + 3'd1;
                end
                if (decide[p] && head_flag[p] && (head_sem[5*p +: 5] == t[4:0])) begin
                    lower = lower + 3'd1;
                end
            end
            raised   = {1'b0, counts[8*t +: 8]} + {6'd0, raise};
            settled  = raised - {6'd0, lower};
            overflow = overflow | settled[8];

            if (sem_wr_valid && (sem_wr_index == t[4:0])) begin
                counts_next[8*t +: 8] = sem_wr_count;
            end else if (settled[8]) begin
                counts_next[8*t +: 8] = 8'd255;
            end else begin
                counts_next[8*t +: 8] = settled[7:0];
            end
        end
    end

    always @(posedge clk) begin
        if (rst_q) begin
            counts           <= 256'd0;
            grant            <= 4'd0;
            err_sem_overflow <= 1'b0;
        end else begin
            counts           <= counts_next;
            grant            <= decide;
            err_sem_overflow <= overflow;
        end
    end

endmodule
