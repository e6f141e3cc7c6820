// Port controller for stop and restart

module rp_port_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clock_change,
    input  wire        clock_quiet,

    output reg         port_up,
    output reg         gate_enable,
    output reg         datapath_run,
    output reg         rclk_run,
    output reg  [15:0] stop_count
);

    localparam STATE_STOPPED = 2'd0;
    localparam STATE_RESTART = 2'd1;
    localparam STATE_UP      = 2'd2;

    // Minimum time down before changes count, and restart step that raises port_up
    localparam STOP_DWELL   = 3'd4;
    localparam RESTART_LAST = 3'd2;

    reg [1:0] state;
    reg [2:0] step;
    reg       change_seen;

    // Keep the gate open during core reset, so that every flop behind it also
    // sees its reset with a clock edge, as a simulation from an unknown state needs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_enable  <= 1'b1;
            state        <= STATE_STOPPED;
            step         <= 3'd0;
            change_seen  <= 1'b0;
            port_up      <= 1'b0;
            datapath_run <= 1'b0;
            rclk_run     <= 1'b0;
            stop_count   <= 16'd0;
        end else begin
            case (state)
                STATE_STOPPED: begin
                    gate_enable <= 1'b0;
                    if (step != STOP_DWELL) begin
                        step <= step + 3'd1;
                    end else if (clock_change) begin
                        // Restart on the second change, so that a single stray edge (such as
                        // the toggle's own reset) is ignored
                        change_seen <= 1'b1;
                        if (change_seen) begin
                            state        <= STATE_RESTART;
                            step         <= 3'd0;
                            change_seen  <= 1'b0;
                            gate_enable  <= 1'b1;
                            datapath_run <= 1'b1;
                        end
                    end
                end

                STATE_RESTART: begin
                    step <= step + 3'd1;
                    if (clock_quiet) begin
                        state        <= STATE_STOPPED;
                        step         <= 3'd0;
                        datapath_run <= 1'b0;
                        if (stop_count != 16'hFFFF) begin
                            stop_count <= stop_count + 16'd1;
                        end
                    end else if (step == RESTART_LAST) begin
                        // The datapath left reset on the previous edge
                        state    <= STATE_UP;
                        port_up  <= 1'b1;
                        rclk_run <= 1'b1;
                    end
                end

                default: begin
                    if (clock_quiet) begin
                        // Isolate at once with the resets on both sides, and close the gate a cycle later
                        state        <= STATE_STOPPED;
                        step         <= 3'd0;
                        port_up      <= 1'b0;
                        datapath_run <= 1'b0;
                        rclk_run     <= 1'b0;
                        if (stop_count != 16'hFFFF) begin
                            stop_count <= stop_count + 16'd1;
                        end
                    end
                end
            endcase
        end
    end

endmodule
