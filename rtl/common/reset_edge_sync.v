// Reset synchronizer with clocked assertion

module reset_edge_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire scan_mode,
    output wire rst_n
);

    reg sync_stage1;
    reg sync_stage2;

    // Take both edges of the reset on clock edges, so that its assertion too reaches the
    // registers behind it just after an edge, and the registers of other resets that sample
    // them never see a change between edges
    always @(posedge clk) begin
        sync_stage1 <= arst_n;
        sync_stage2 <= sync_stage1;
    end

    // Hold the reset off in scan mode, since the synchronizer shifts with the chains
    assign rst_n = sync_stage2 | scan_mode;

endmodule
