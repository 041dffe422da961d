// Reset synchronizer that asserts at once and releases at the second clock edge.
module seq_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_sync
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    assign rst_sync = stage2;

endmodule
