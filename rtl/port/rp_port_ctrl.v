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

    // Count only changes seen after a dwell one cycle longer than the toggle's path through its
    // synchronizer, so that each comes from an rclk edge after rclk_run fell. Three such edges
    // take the request through the ringlet side's synchronizer, so it may then be released.
    localparam STOP_DWELL    = 6'd5;
    localparam LAST_CHANGE   = 2'd2;

    // Restart steps: the datapath stays in reset with its clock running for 32 cycles, and
    // port_up rises one cycle after the datapath leaves reset through its synchronizer
    localparam DATAPATH_STEP = 6'd31;
    localparam UP_STEP       = 6'd34;

    reg [1:0] state;
    reg [5:0] step;
    reg [1:0] changes;

    // Keep the gate open during core reset, so that every flop behind it also
    // sees its reset with a clock edge, as a simulation from an unknown state needs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_enable  <= 1'b1;
            state        <= STATE_STOPPED;
            step         <= 6'd0;
            changes      <= 2'd0;
            port_up      <= 1'b0;
            datapath_run <= 1'b0;
            rclk_run     <= 1'b0;
            stop_count   <= 16'd0;
        end else begin
            case (state)
                STATE_STOPPED: begin
                    gate_enable <= 1'b0;
                    if (step != STOP_DWELL) begin
                        step <= step + 6'd1;
                    end else if (clock_change) begin
                        // Restart on the third change, which also ignores a single stray edge
                        // such as the toggle's own reset
                        changes <= changes + 2'd1;
                        if (changes == LAST_CHANGE) begin
                            state       <= STATE_RESTART;
                            step        <= 6'd0;
                            changes     <= 2'd0;
                            gate_enable <= 1'b1;
                        end
                    end
                end

                STATE_RESTART: begin
                    step <= step + 6'd1;
                    if (clock_quiet) begin
                        state        <= STATE_STOPPED;
                        step         <= 6'd0;
                        datapath_run <= 1'b0;
                        if (stop_count != 16'hFFFF) begin
                            stop_count <= stop_count + 16'd1;
                        end
                    end else if (step == DATAPATH_STEP) begin
                        datapath_run <= 1'b1;
                    end else if (step == UP_STEP) begin
                        // Release the ringlet side with port_up, so that mac_rx_ready stays
                        // low while the port is down
                        state    <= STATE_UP;
                        port_up  <= 1'b1;
                        rclk_run <= 1'b1;
                    end
                end

                default: begin
                    if (clock_quiet) begin
                        // Isolate at once with the resets on both sides, and close the gate a cycle later
                        state        <= STATE_STOPPED;
                        step         <= 6'd0;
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
