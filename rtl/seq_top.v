// Siguniang-SEQ, the VLIW bundle sequencer of one compute tile.
module seq_top #(
    parameter LIVE_STREAMS = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    // ROUTER CONFIGURATION LINK
    input  wire         rtr_cfg_valid,
    output wire         rtr_cfg_ready,
    input  wire         rtr_cfg_last,
    input  wire [127:0] rtr_cfg_data,

    // ROUTER STATUS LINK
    output wire         rtr_sts_valid,
    input  wire         rtr_sts_ready,
    output wire [63:0]  rtr_sts_data,

    // DMA SLOT 0
    output wire         dma0_uop_valid,
    input  wire         dma0_uop_ready,
    output wire [95:0]  dma0_uop_data,
    input  wire         dma0_sem_valid,
    input  wire [4:0]   dma0_sem_index,

    // DMA SLOT 1
    output wire         dma1_uop_valid,
    input  wire         dma1_uop_ready,
    output wire [95:0]  dma1_uop_data,
    input  wire         dma1_sem_valid,
    input  wire [4:0]   dma1_sem_index,

    // MATRIX SLOT
    output wire         mtx_uop_valid,
    input  wire         mtx_uop_ready,
    output wire [127:0] mtx_uop_data,
    input  wire         mtx_sem_valid,
    input  wire [4:0]   mtx_sem_index,

    // VECTOR SLOT
    output wire         vec_uop_valid,
    input  wire         vec_uop_ready,
    output wire [127:0] vec_uop_data,
    input  wire         vec_sem_valid,
    input  wire [4:0]   vec_sem_index,

    // SCAN
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,        // stitched at scan insertion
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    assign scan_out = 8'd0;

    // RESET
    wire rst_sync;

    seq_reset_sync u_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .rst_sync (rst_sync)
    );

    // CONFIGURATION
    wire         idle_now;
    wire         idle;
    wire         loop_wr_valid;
    wire [1:0]   loop_wr_level;
    wire         loop_wr_enable;
    wire [13:0]  loop_wr_start;
    wire [13:0]  loop_wr_end;
    wire [9:0]   loop_wr_end_line;
    wire [15:0]  loop_wr_trip;
    wire         store_wr_valid;
    wire [9:0]   store_wr_line;
    wire [255:0] store_wr_data;
    wire         store_wr_ready;
    wire [3:0]   desc_wr_valid;
    wire [5:0]   desc_wr_index;
    wire [146:0] desc_wr_data;
    wire         sem_wr_valid;
    wire [4:0]   sem_wr_index;
    wire [7:0]   sem_wr_count;
    wire         start_valid;
    wire [13:0]  start_pc;
    wire         stop_valid;
    wire         reply_valid;
    wire [7:0]   reply_tag;
    wire         reply_taken;
    wire         err_malformed;
    wire         err_busy;

    seq_cfg u_cfg (
        .clk              (clk),
        .rst_sync         (rst_sync),
        .rtr_cfg_valid    (rtr_cfg_valid),
        .rtr_cfg_ready    (rtr_cfg_ready),
        .rtr_cfg_last     (rtr_cfg_last),
        .rtr_cfg_data     (rtr_cfg_data),
        .idle_now         (idle_now),
        .idle             (idle),
        .loop_wr_valid    (loop_wr_valid),
        .loop_wr_level    (loop_wr_level),
        .loop_wr_enable   (loop_wr_enable),
        .loop_wr_start    (loop_wr_start),
        .loop_wr_end      (loop_wr_end),
        .loop_wr_end_line (loop_wr_end_line),
        .loop_wr_trip     (loop_wr_trip),
        .store_wr_valid   (store_wr_valid),
        .store_wr_line    (store_wr_line),
        .store_wr_data    (store_wr_data),
        .store_wr_ready   (store_wr_ready),
        .desc_wr_valid    (desc_wr_valid),
        .desc_wr_index    (desc_wr_index),
        .desc_wr_data     (desc_wr_data),
        .sem_wr_valid     (sem_wr_valid),
        .sem_wr_index     (sem_wr_index),
        .sem_wr_count     (sem_wr_count),
        .start_valid      (start_valid),
        .start_pc         (start_pc),
        .stop_valid       (stop_valid),
        .reply_valid      (reply_valid),
        .reply_tag        (reply_tag),
        .reply_taken      (reply_taken),
        .err_malformed    (err_malformed),
        .err_busy         (err_busy)
    );

    // STALL FLAGS
    wire flag_dma0;
    wire flag_dma1;
    wire flag_mtx;
    wire flag_vec;
    wire flag_sts;

    // FETCH
    wire         req0_valid;
    wire [9:0]   req0_line;
    wire         req1_valid;
    wire [9:0]   req1_line;
    wire         line0_valid;
    wire [9:0]   line0_number;
    wire [255:0] line0_data;
    wire         line1_valid;
    wire [9:0]   line1_number;
    wire [255:0] line1_data;
    wire [1:0]   pop;
    wire         flush;
    wire         fetch_quiet;

    seq_fetch u_fetch (
        .clk              (clk),
        .rst_sync         (rst_sync),
        .start_valid      (start_valid),
        .start_pc         (start_pc),
        .loop_wr_valid    (loop_wr_valid),
        .loop_wr_level    (loop_wr_level),
        .loop_wr_enable   (loop_wr_enable),
        .loop_wr_start    (loop_wr_start),
        .loop_wr_end      (loop_wr_end),
        .loop_wr_end_line (loop_wr_end_line),
        .loop_wr_trip     (loop_wr_trip),
        .req0_valid       (req0_valid),
        .req0_line        (req0_line),
        .req1_valid       (req1_valid),
        .req1_line        (req1_line),
        .line0_valid      (line0_valid),
        .line1_valid      (line1_valid),
        .pop              (pop),
        .flush            (flush),
        .fetch_quiet      (fetch_quiet)
    );

    // BUNDLE STORE AND CROSSBAR
    wire [3:0]    quad_req_valid;
    wire [3:0]    quad_req_write;
    wire [3:0]    quad_req_port;
    wire [31:0]   quad_req_row;
    wire [255:0]  quad_req_wdata;
    wire [15:0]   quad_ret_sel0;
    wire [15:0]   quad_ret_sel1;
    wire [31:0]   quad_ret_row;
    wire [1023:0] quad_ret_data;

    seq_xbar u_xbar (
        .req0_valid     (req0_valid),
        .req0_line      (req0_line),
        .req1_valid     (req1_valid),
        .req1_line      (req1_line),
        .store_wr_valid (store_wr_valid),
        .store_wr_line  (store_wr_line),
        .store_wr_data  (store_wr_data),
        .store_wr_ready (store_wr_ready),
        .quad_req_valid (quad_req_valid),
        .quad_req_write (quad_req_write),
        .quad_req_port  (quad_req_port),
        .quad_req_row   (quad_req_row),
        .quad_req_wdata (quad_req_wdata),
        .quad_ret_sel0  (quad_ret_sel0),
        .quad_ret_sel1  (quad_ret_sel1),
        .quad_ret_row   (quad_ret_row),
        .quad_ret_data  (quad_ret_data),
        .line0_valid    (line0_valid),
        .line0_number   (line0_number),
        .line0_data     (line0_data),
        .line1_valid    (line1_valid),
        .line1_number   (line1_number),
        .line1_data     (line1_data)
    );

    seq_bstore u_bstore (
        .clk            (clk),
        .rst_sync       (rst_sync),
        .quad_req_valid (quad_req_valid),
        .quad_req_write (quad_req_write),
        .quad_req_port  (quad_req_port),
        .quad_req_row   (quad_req_row),
        .quad_req_wdata (quad_req_wdata),
        .quad_ret_sel0  (quad_ret_sel0),
        .quad_ret_sel1  (quad_ret_sel1),
        .quad_ret_row   (quad_ret_row),
        .quad_ret_data  (quad_ret_data)
    );

    // LINE QUEUE
    wire         running;
    wire         head_valid;
    wire [9:0]   head_number;
    wire [255:0] head_data;
    wire         second_valid;
    wire [9:0]   second_number;
    wire [255:0] second_data;

    seq_lineq u_lineq (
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
        .head_valid    (head_valid),
        .head_number   (head_number),
        .head_data     (head_data),
        .second_valid  (second_valid),
        .second_number (second_number),
        .second_data   (second_data)
    );

    // ALIGNER AND LOOP STACK
    wire [13:0]  align_pc;
    wire         align_take;
    wire         loop_step;
    wire [1:0]   loop_step_level;
    wire [13:0]  loop_step_target;
    wire         loop_end_line_bad_single;
    wire         loop_end_line_bad_cross;
    wire         a_valid;
    wire [207:0] a_bundle;
    wire [13:0]  a_pc;
    wire         a_step_valid;
    wire [1:0]   a_step_level;
    wire         a_halt;
    wire         a_halt_packet;
    wire         a_halt_error;
    wire         err_end_line;

    seq_align u_align (
        .clk                      (clk),
        .rst_sync                 (rst_sync),
        .start_valid              (start_valid),
        .start_pc                 (start_pc),
        .stop_valid               (stop_valid),
        .flag_dma0                (flag_dma0),
        .flag_dma1                (flag_dma1),
        .flag_mtx                 (flag_mtx),
        .flag_vec                 (flag_vec),
        .flag_sts                 (flag_sts),
        .head_valid               (head_valid),
        .head_number              (head_number),
        .head_data                (head_data),
        .second_valid             (second_valid),
        .second_number            (second_number),
        .second_data              (second_data),
        .pop                      (pop),
        .flush                    (flush),
        .align_pc                 (align_pc),
        .align_take               (align_take),
        .loop_step                (loop_step),
        .loop_step_level          (loop_step_level),
        .loop_step_target         (loop_step_target),
        .loop_end_line_bad_single (loop_end_line_bad_single),
        .loop_end_line_bad_cross  (loop_end_line_bad_cross),
        .a_valid                  (a_valid),
        .a_bundle                 (a_bundle),
        .a_pc                     (a_pc),
        .a_step_valid             (a_step_valid),
        .a_step_level             (a_step_level),
        .a_halt                   (a_halt),
        .a_halt_packet            (a_halt_packet),
        .a_halt_error             (a_halt_error),
        .running                  (running),
        .err_end_line             (err_end_line)
    );

    seq_loop u_loop (
        .clk                      (clk),
        .rst_sync                 (rst_sync),
        .flag_dma0                (flag_dma0),
        .flag_dma1                (flag_dma1),
        .flag_mtx                 (flag_mtx),
        .flag_vec                 (flag_vec),
        .flag_sts                 (flag_sts),
        .start_valid              (start_valid),
        .loop_wr_valid            (loop_wr_valid),
        .loop_wr_level            (loop_wr_level),
        .loop_wr_enable           (loop_wr_enable),
        .loop_wr_start            (loop_wr_start),
        .loop_wr_end              (loop_wr_end),
        .loop_wr_end_line         (loop_wr_end_line),
        .loop_wr_trip             (loop_wr_trip),
        .align_pc                 (align_pc),
        .align_take               (align_take),
        .loop_step                (loop_step),
        .loop_step_level          (loop_step_level),
        .loop_step_target         (loop_step_target),
        .loop_end_line_bad_single (loop_end_line_bad_single),
        .loop_end_line_bad_cross  (loop_end_line_bad_cross)
    );

    // EXPANDER
    wire         x_valid;
    wire [3:0]   x_present;
    wire         x_step_valid;
    wire [1:0]   x_step_level;
    wire [37:6]  x_field_dma0;
    wire [37:6]  x_field_dma1;
    wire [47:6]  x_field_mtx;
    wire [47:6]  x_field_vec;
    wire         x_busy;
    wire [3:0]   wait_push;
    wire [3:0]   wait_flag;
    wire [19:0]  wait_sem;
    wire         post_valid;
    wire [63:0]  post_data;
    wire [31:0]  bundle_count;

    seq_expand u_expand (
        .clk           (clk),
        .rst_sync      (rst_sync),
        .flag_dma0     (flag_dma0),
        .flag_dma1     (flag_dma1),
        .flag_mtx      (flag_mtx),
        .flag_vec      (flag_vec),
        .flag_sts      (flag_sts),
        .start_valid   (start_valid),
        .a_valid       (a_valid),
        .a_bundle      (a_bundle),
        .a_pc          (a_pc),
        .a_step_valid  (a_step_valid),
        .a_step_level  (a_step_level),
        .a_halt        (a_halt),
        .a_halt_packet (a_halt_packet),
        .a_halt_error  (a_halt_error),
        .x_valid       (x_valid),
        .x_present     (x_present),
        .x_step_valid  (x_step_valid),
        .x_step_level  (x_step_level),
        .x_field_dma0  (x_field_dma0),
        .x_field_dma1  (x_field_dma1),
        .x_field_mtx   (x_field_mtx),
        .x_field_vec   (x_field_vec),
        .x_busy        (x_busy),
        .wait_push     (wait_push),
        .wait_flag     (wait_flag),
        .wait_sem      (wait_sem),
        .post_valid    (post_valid),
        .post_data     (post_data),
        .bundle_count  (bundle_count)
    );

    // ADDRESS UNITS
    wire         uop_write_dma0;
    wire         uop_write_dma1;
    wire         uop_write_mtx;
    wire         uop_write_vec;
    wire [95:0]  uop_dma0;
    wire [95:0]  uop_dma1;
    wire [127:0] uop_mtx;
    wire [127:0] uop_vec;
    wire [3:0]   u_busy;

    seq_addr #(
        .LIVE_STREAMS (LIVE_STREAMS),
        .UOP_WIDTH    (96)
    ) u_addr_dma0 (
        .clk           (clk),
        .rst_sync      (rst_sync),
        .scan_en       (scan_en),
        .flag_dma0     (flag_dma0),
        .flag_dma1     (flag_dma1),
        .flag_mtx      (flag_mtx),
        .flag_vec      (flag_vec),
        .flag_sts      (flag_sts),
        .x_valid       (x_valid),
        .x_present     (x_present[0]),
        .x_field       (x_field_dma0),
        .x_step_valid  (x_step_valid),
        .x_step_level  (x_step_level),
        .desc_wr_valid (desc_wr_valid[0]),
        .desc_wr_index (desc_wr_index),
        .desc_wr_data  (desc_wr_data),
        .uop_write     (uop_write_dma0),
        .uop_data      (uop_dma0),
        .u_busy        (u_busy[0])
    );

    seq_addr #(
        .LIVE_STREAMS (LIVE_STREAMS),
        .UOP_WIDTH    (96)
    ) u_addr_dma1 (
        .clk           (clk),
        .rst_sync      (rst_sync),
        .scan_en       (scan_en),
        .flag_dma0     (flag_dma0),
        .flag_dma1     (flag_dma1),
        .flag_mtx      (flag_mtx),
        .flag_vec      (flag_vec),
        .flag_sts      (flag_sts),
        .x_valid       (x_valid),
        .x_present     (x_present[1]),
        .x_field       (x_field_dma1),
        .x_step_valid  (x_step_valid),
        .x_step_level  (x_step_level),
        .desc_wr_valid (desc_wr_valid[1]),
        .desc_wr_index (desc_wr_index),
        .desc_wr_data  (desc_wr_data),
        .uop_write     (uop_write_dma1),
        .uop_data      (uop_dma1),
        .u_busy        (u_busy[1])
    );

    seq_addr #(
        .LIVE_STREAMS (LIVE_STREAMS),
        .UOP_WIDTH    (128)
    ) u_addr_mtx (
        .clk           (clk),
        .rst_sync      (rst_sync),
        .scan_en       (scan_en),
        .flag_dma0     (flag_dma0),
        .flag_dma1     (flag_dma1),
        .flag_mtx      (flag_mtx),
        .flag_vec      (flag_vec),
        .flag_sts      (flag_sts),
        .x_valid       (x_valid),
        .x_present     (x_present[2]),
        .x_field       (x_field_mtx),
        .x_step_valid  (x_step_valid),
        .x_step_level  (x_step_level),
        .desc_wr_valid (desc_wr_valid[2]),
        .desc_wr_index (desc_wr_index),
        .desc_wr_data  (desc_wr_data),
        .uop_write     (uop_write_mtx),
        .uop_data      (uop_mtx),
        .u_busy        (u_busy[2])
    );

    seq_addr #(
        .LIVE_STREAMS (LIVE_STREAMS),
        .UOP_WIDTH    (128)
    ) u_addr_vec (
        .clk           (clk),
        .rst_sync      (rst_sync),
        .scan_en       (scan_en),
        .flag_dma0     (flag_dma0),
        .flag_dma1     (flag_dma1),
        .flag_mtx      (flag_mtx),
        .flag_vec      (flag_vec),
        .flag_sts      (flag_sts),
        .x_valid       (x_valid),
        .x_present     (x_present[3]),
        .x_field       (x_field_vec),
        .x_step_valid  (x_step_valid),
        .x_step_level  (x_step_level),
        .desc_wr_valid (desc_wr_valid[3]),
        .desc_wr_index (desc_wr_index),
        .desc_wr_data  (desc_wr_data),
        .uop_write     (uop_write_vec),
        .uop_data      (uop_vec),
        .u_busy        (u_busy[3])
    );

    // SEMAPHORES
    wire [3:0] grant;
    wire       err_sem_overflow;
    wire       wait_busy;

    seq_sem u_sem (
        .clk              (clk),
        .rst_sync         (rst_sync),
        .dma0_sem_valid   (dma0_sem_valid),
        .dma0_sem_index   (dma0_sem_index),
        .dma1_sem_valid   (dma1_sem_valid),
        .dma1_sem_index   (dma1_sem_index),
        .mtx_sem_valid    (mtx_sem_valid),
        .mtx_sem_index    (mtx_sem_index),
        .vec_sem_valid    (vec_sem_valid),
        .vec_sem_index    (vec_sem_index),
        .sem_wr_valid     (sem_wr_valid),
        .sem_wr_index     (sem_wr_index),
        .sem_wr_count     (sem_wr_count),
        .wait_push        (wait_push),
        .wait_flag        (wait_flag),
        .wait_sem         (wait_sem),
        .grant            (grant),
        .err_sem_overflow (err_sem_overflow),
        .wait_busy        (wait_busy)
    );

    // SLOTS
    wire [3:0] slot_busy;

    seq_slot #(
        .UOP_WIDTH (96)
    ) u_slot_dma0 (
        .clk         (clk),
        .rst_sync    (rst_sync),
        .scan_en     (scan_en),
        .write_valid (uop_write_dma0),
        .write_data  (uop_dma0),
        .grant       (grant[0]),
        .uop_valid   (dma0_uop_valid),
        .uop_ready   (dma0_uop_ready),
        .uop_data    (dma0_uop_data),
        .flag        (flag_dma0),
        .busy        (slot_busy[0])
    );

    seq_slot #(
        .UOP_WIDTH (96)
    ) u_slot_dma1 (
        .clk         (clk),
        .rst_sync    (rst_sync),
        .scan_en     (scan_en),
        .write_valid (uop_write_dma1),
        .write_data  (uop_dma1),
        .grant       (grant[1]),
        .uop_valid   (dma1_uop_valid),
        .uop_ready   (dma1_uop_ready),
        .uop_data    (dma1_uop_data),
        .flag        (flag_dma1),
        .busy        (slot_busy[1])
    );

    seq_slot #(
        .UOP_WIDTH (128)
    ) u_slot_mtx (
        .clk         (clk),
        .rst_sync    (rst_sync),
        .scan_en     (scan_en),
        .write_valid (uop_write_mtx),
        .write_data  (uop_mtx),
        .grant       (grant[2]),
        .uop_valid   (mtx_uop_valid),
        .uop_ready   (mtx_uop_ready),
        .uop_data    (mtx_uop_data),
        .flag        (flag_mtx),
        .busy        (slot_busy[2])
    );

    seq_slot #(
        .UOP_WIDTH (128)
    ) u_slot_vec (
        .clk         (clk),
        .rst_sync    (rst_sync),
        .scan_en     (scan_en),
        .write_valid (uop_write_vec),
        .write_data  (uop_vec),
        .grant       (grant[3]),
        .uop_valid   (vec_uop_valid),
        .uop_ready   (vec_uop_ready),
        .uop_data    (vec_uop_data),
        .flag        (flag_vec),
        .busy        (slot_busy[3])
    );

    // STATUS
    seq_status u_status (
        .clk              (clk),
        .rst_sync         (rst_sync),
        .rtr_sts_valid    (rtr_sts_valid),
        .rtr_sts_ready    (rtr_sts_ready),
        .rtr_sts_data     (rtr_sts_data),
        .post_valid       (post_valid),
        .post_data        (post_data),
        .reply_valid      (reply_valid),
        .reply_tag        (reply_tag),
        .reply_running    (running),
        .reply_idle       (idle),
        .reply_count      (bundle_count),
        .reply_taken      (reply_taken),
        .err_malformed    (err_malformed),
        .err_busy         (err_busy),
        .err_sem_overflow (err_sem_overflow),
        .err_end_line     (err_end_line),
        .flag_sts         (flag_sts)
    );

    // IDLE
    assign idle_now = ~running & fetch_quiet & ~a_valid & ~a_halt & ~x_busy
                    & (u_busy == 4'd0) & (slot_busy == 4'd0) & ~wait_busy;

endmodule
