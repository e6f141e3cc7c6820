// Single-port 256x32 SRAM

module sram_1p_256x32 (
    input  wire          clk,
    input  wire          enable,
    input  wire          write,
    input  wire [7:0]   address,
    input  wire [31:0]  write_data,
    output reg  [31:0]  read_data
);

    wire [31:0] macro_dout;

    // DLY tied high and BIST held off, as the datasheet asks
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}})
    );

    // Capture the read data at the macro pins, with no logic in front, because the macro's clock-to-output takes most of the period
    always @(posedge clk) begin
        read_data <= macro_dout;
    end

endmodule
