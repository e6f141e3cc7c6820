// AHB-Lite slave on the fabric clock

module ahb_slave (
    input  wire        clk,
    input  wire        arst_n,
    input  wire        scan_mode,
    input  wire        rst_n,
    input  wire        core_rst_n,

    // AHB-Lite
    input  wire        hsel,
    input  wire [15:2] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg  [31:0] hrdata,
    output reg         hresp,

    // request and acknowledge to the core side
    output reg         request,
    output reg  [15:2] request_address,
    output reg         request_write,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] response_data
);

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_DATA  = 2'd1;
    localparam STATE_WAIT  = 2'd2;
    localparam STATE_ERROR = 2'd3;

    // wait states allowed for the core side to leave reset before an access ends with ERROR
    localparam CORE_WAIT_LIMIT = 2'd3;

    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg         hreadyout_next;
    reg         hresp_next;
    reg  [1:0]  core_wait_next;
    reg         phase_in_reset_next;
    reg  [15:2] phase_address;
    reg         phase_write;
    reg         phase_size_error;
    reg         phase_in_reset;
    reg  [1:0]  core_wait;
    reg         core_ready;
    wire        acknowledge_sync;
    reg         acknowledge_seen;
    wire        handshake_idle;
    wire        accept;
    wire        launch;

    // Synchronize the acknowledge toggle
    bit_sync u_acknowledge_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // Track the core reset as seen on this clock, and take the acknowledge one edge after its
    // synchronizer. A core reset clears the acknowledge toggle, which can look like the end of an
    // access. Both pass two-flop synchronizers from the same pin, and the extra edge makes
    // core_ready fall first, so such an access ends with ERROR.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ready       <= 1'b0;
            acknowledge_seen <= 1'b0;
        end else begin
            core_ready       <= 1'b1;
            acknowledge_seen <= acknowledge_sync;
        end
    end

    assign handshake_idle = (acknowledge_seen == request);
    assign accept         = hsel & hready & htrans[1];
    assign launch         = rst_n && state == STATE_DATA && !phase_size_error && core_ready && handshake_idle;

    // Drive HREADYOUT high and HRESP OKAY at once with hresetn, so that no state left from
    // power-up holds the bus in reset. No register here samples them. The release needs no
    // synchronizer: the master leaves reset with the same hresetn and samples it on the same
    // edges, so its first transfer can reach this slave no sooner than the second edge after the
    // release, and at the first edge both inputs equal their reset values.
    wire response_clear_n;

    assign response_clear_n = arst_n | scan_mode;

    always @(posedge clk or negedge response_clear_n) begin
        if (!response_clear_n) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else begin
            hreadyout <= hreadyout_next;
            hresp     <= hresp_next;
        end
    end

    // Run the transfer state machine on the synchronized reset, which asserts and releases on
    // clock edges. An address phase in the first cycle after hresetn rises, while the
    // synchronizer still holds the reset, is captured and served once the reset is released.
    always @(*) begin
        state_next          = state;
        hreadyout_next      = hreadyout;
        hresp_next          = hresp;
        core_wait_next      = core_wait;
        phase_in_reset_next = phase_in_reset;

        if (!rst_n) begin
            hresp_next     = 1'b0;
            core_wait_next = 2'd0;
            if (accept) begin
                phase_in_reset_next = 1'b1;
                hreadyout_next      = 1'b0;
                state_next          = STATE_DATA;
            end else if (state == STATE_DATA && phase_in_reset) begin
                hreadyout_next = 1'b0;
            end else begin
                phase_in_reset_next = 1'b0;
                hreadyout_next      = 1'b1;
                state_next          = STATE_IDLE;
            end
        end else begin
            case (state)
                STATE_IDLE: begin
                    hreadyout_next = 1'b1;
                    hresp_next     = 1'b0;
                    core_wait_next = 2'd0;
                    if (accept) begin
                        phase_in_reset_next = 1'b0;
                        hreadyout_next      = 1'b0;
                        state_next          = STATE_DATA;
                    end
                end

                STATE_DATA: begin
                    if (phase_size_error || (!core_ready && core_wait == CORE_WAIT_LIMIT)) begin
                        hresp_next = 1'b1;
                        state_next = STATE_ERROR;
                    end else if (!core_ready) begin
                        core_wait_next = core_wait + 2'd1;
                    end else if (handshake_idle) begin
                        state_next = STATE_WAIT;
                    end
                end

                STATE_WAIT: begin
                    if (!core_ready) begin
                        hresp_next = 1'b1;
                        state_next = STATE_ERROR;
                    end else if (handshake_idle) begin
                        hreadyout_next = 1'b1;
                        state_next     = STATE_IDLE;
                    end
                end

                default: begin
                    hreadyout_next = 1'b1;
                    state_next     = STATE_IDLE;
                end
            endcase
        end
    end

    // Clear the state just after the edge at which the synchronized reset falls, so that it
    // never changes between edges while the request registers sample it, and so that no state
    // left from power-up survives the reset. Release it at once when hresetn rises: at the
    // first edge after that its inputs hold it in reset, as for HREADYOUT.
    wire state_clear_n;

    assign state_clear_n = rst_n | arst_n;

    always @(posedge clk or negedge state_clear_n) begin
        if (!state_clear_n) begin
            state          <= STATE_IDLE;
            core_wait      <= 2'd0;
            phase_in_reset <= 1'b0;
        end else begin
            state          <= state_next;
            core_wait      <= core_wait_next;
            phase_in_reset <= phase_in_reset_next;
        end
    end

    // Capture the address phase and the read data
    always @(posedge clk) begin
        if (accept && (!rst_n || state == STATE_IDLE)) begin
            phase_address    <= haddr;
            phase_write      <= hwrite;
            phase_size_error <= (hsize != 3'd2);
        end
        if (!rst_n) begin
            hrdata <= 32'd0;
        end else if (state == STATE_WAIT && core_ready && handshake_idle) begin
            hrdata <= response_data;
        end
    end

    // Launch the request once the previous one has been acknowledged. These registers
    // follow the core reset only, so that an AHB reset alone never changes an access
    // that the core side may be executing.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request         <= 1'b0;
            request_address <= 14'd0;
            request_write   <= 1'b0;
            request_wdata   <= 32'd0;
        end else if (launch) begin
            request         <= ~request;
            request_address <= phase_address;
            request_write   <= phase_write;
            request_wdata   <= hwdata;
        end
    end

endmodule
