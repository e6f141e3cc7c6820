// Reset synchronizer, held off in scan mode

module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire scan_mode,
    output wire rst_n
);

    reg  sync_stage1;
    reg  sync_stage2;
    wire clear_n;

    // Hold the synchronizer itself off in scan mode, since its reset input may come from shifting logic
    assign clear_n = arst_n | scan_mode;

    // Assert at once and release on the second edge
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    assign rst_n = sync_stage2 | scan_mode;

endmodule
