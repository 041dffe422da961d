// Miter of two versions of the line queue with shared inputs.
module lineq_miter (
    input  wire         clk,
    input  wire         rst_sync,
    input  wire         line0_valid,
    input  wire [9:0]   line0_number,
    input  wire [255:0] line0_data,
    input  wire         line1_valid,
    input  wire [9:0]   line1_number,
    input  wire [255:0] line1_data,
    input  wire         running,
    input  wire         flush,
    input  wire [1:0]   pop
);

    wire         ref_head_valid, new_head_valid;
    wire [9:0]   ref_head_number, new_head_number;
    wire [255:0] ref_head_data, new_head_data;
    wire         ref_second_valid, new_second_valid;
    wire [9:0]   ref_second_number, new_second_number;
    wire [255:0] ref_second_data, new_second_data;

    seq_lineq_ref u_ref (
        .clk           (clk),
        .rst_sync      (rst_sync),
        .line0_valid   (line0_valid),
        .line0_number  (line0_number),
        .line0_data    (line0_data),
        .line1_valid   (line1_valid),
        .line1_number  (line1_number),
        .line1_data    (line1_data),
        .running       (running),
        .flush         (flush),
        .pop           (pop),
        .head_valid    (ref_head_valid),
        .head_number   (ref_head_number),
        .head_data     (ref_head_data),
        .second_valid  (ref_second_valid),
        .second_number (ref_second_number),
        .second_data   (ref_second_data)
    );

    seq_lineq_new u_new (
        .clk           (clk),
        .rst_sync      (rst_sync),
        .line0_valid   (line0_valid),
        .line0_number  (line0_number),
        .line0_data    (line0_data),
        .line1_valid   (line1_valid),
        .line1_number  (line1_number),
        .line1_data    (line1_data),
        .running       (running),
        .flush         (flush),
        .pop           (pop),
        .head_valid    (new_head_valid),
        .head_number   (new_head_number),
        .head_data     (new_head_data),
        .second_valid  (new_second_valid),
        .second_number (new_second_number),
        .second_data   (new_second_data)
    );

    // CYCLES SINCE START
    reg [2:0] cycle = 3'd0;
    always @(posedge clk) begin
        if (cycle < 3'd4) begin
            cycle <= cycle + 3'd1;
        end
    end

    // RESET AT START
    // Both designs start from unknown register values, and rst_sync is held
    // in the first cycle only; after that it is a free input like the others.
    // rst_q takes the reset one cycle late, so the valid bits are defined from
    // cycle 2 on, and the number and data registers, which have no reset,
    // from cycle 3 on, once they have loaded from reset state.
    // The backing store has no reset, and a line1_valid without line0_valid
    // leaves an entry unwritten that is read later. So the entries start with
    // the same unknown value in both designs, and so do rst_q and the write
    // pointer, through which lines are written before the reset takes effect.
    always @(*) begin
        if (cycle == 3'd0) begin
            assume (rst_sync);
            assume (u_new.entry == u_ref.entry);
            assume (u_new.write_ptr == u_ref.write_ptr);
            assume (u_new.rst_q == u_ref.rst_q);
        end
    end

    // OUTPUTS EQUAL
    wire valid_equal = new_head_valid == ref_head_valid && new_second_valid == ref_second_valid;
    wire lines_equal = new_head_number == ref_head_number && new_head_data == ref_head_data
                    && new_second_number == ref_second_number && new_second_data == ref_second_data;
    wire outputs_equal = (cycle < 3'd2 || valid_equal) && (cycle < 3'd3 || lines_equal);

    // STATE INVARIANTS
    // The new design keeps nine copies of the old read pointer.
    wire store_equal = u_new.entry == u_ref.entry && u_new.write_ptr == u_ref.write_ptr
                    && u_new.rst_q == u_ref.rst_q;
    wire reset_state = u_ref.read_ptr == 10'd1 && u_ref.count == 4'd0
                    && !u_ref.head_held && !u_ref.second_held;
    wire pointers_equal = u_new.read_ptr == {9{u_ref.read_ptr}} && u_new.count == u_ref.count
                       && u_new.head_held == u_ref.head_held && u_new.second_held == u_ref.second_held
                       && u_new.head_present == u_ref.head_present
                       && u_new.second_present == u_ref.second_present;
    wire window_equal = u_new.head_fields == u_ref.head_fields && u_new.second_fields == u_ref.second_fields
                     && u_new.next0_rest_q == u_ref.next0_rest_q && u_new.next1_rest_q == u_ref.next1_rest_q
                     && u_new.pop_q == u_ref.pop_q && u_new.head_held_q == u_ref.head_held_q
                     && u_new.second_held_q == u_ref.second_held_q;
    wire rest_equal = u_new.head_rest == u_ref.head_rest && u_new.second_rest == u_ref.second_rest;
    wire invariants = store_equal
                   && (cycle != 3'd1 || u_ref.rst_q)
                   && (cycle != 3'd2 || reset_state)
                   && (cycle < 3'd2 || pointers_equal)
                   && (cycle != 3'd3 || (u_ref.head_held_q == 8'd0 && u_ref.second_held_q == 8'd0))
                   && (cycle < 3'd3 || window_equal)
                   && (cycle < 3'd4 || rest_equal);

    // Outputs and invariants go into one assertion, so that the engine works
    // on a single property; each group of invariants follows in one cycle
    // from the groups before it.
    always @(*) begin
        assert (outputs_equal && invariants);
    end

endmodule
