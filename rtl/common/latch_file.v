// Latch register file

module latch_file #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter RESET = 1
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_enable,
    input  wire                     write_enable,
    input  wire [$clog2(DEPTH)-1:0] write_address,
    input  wire [WIDTH-1:0]         write_data,
    output wire [WIDTH*DEPTH-1:0]   words
);

    // Write stage
    // It loads every cycle and holds its word until the next rising edge, half a cycle after the
    // written latches close, so the latches never see it change while they are open.
    reg [WIDTH-1:0] write_stage;

    always @(posedge clk) begin
        write_stage <= write_data;
    end

    genvar word;
    genvar position;
    generate
        for (word = 0; word < DEPTH; word = word + 1) begin : g_word
            wire word_clock;

            // Open the word's latches for the high phase after a write
            clock_gate u_word_gate (
                .clk         (clk),
                .enable      (write_enable && (write_address == word)),
                .test_enable (test_enable),
                .gated_clk   (word_clock)
            );

            for (position = 0; position < WIDTH; position = position + 1) begin : g_bit
                if (RESET) begin : g_latch
                    sg13g2_dlhrq_1 u_latch (
                        .D       (write_stage[position]),
                        .GATE    (word_clock),
                        .RESET_B (rst_n),
                        .Q       (words[word*WIDTH + position])
                    );
                end else begin : g_latch
                    // Use the latch without a reset pin, so that no tie net runs through the file
                    sg13g2_dlhq_1 u_latch (
                        .D    (write_stage[position]),
                        .GATE (word_clock),
                        .Q    (words[word*WIDTH + position])
                    );
                end
            end
        end
    endgenerate

endmodule
