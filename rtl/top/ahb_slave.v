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
    reg  [15:2] phase_address;
    reg         phase_write;
    reg         phase_size_error;
    reg         phase_in_reset;
    reg  [1:0]  core_wait;
    reg         core_ready;
    wire        acknowledge_sync;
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

    // Track the core reset as seen on this clock
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= 1'b1;
        end
    end

    assign handshake_idle = (acknowledge_sync == request);
    assign accept         = hsel & hready & htrans[1];
    assign launch         = rst_n && state == STATE_DATA && !phase_size_error && core_ready && handshake_idle;

    // Clear the state machine at once with hresetn, so that no state left from power-up holds
    // HREADYOUT low in reset or starts an access afterwards. The release needs no synchronizer:
    // the master leaves reset with the same hresetn and samples it on the same edges, so its first
    // transfer can reach this slave no sooner than the second edge after the release, and at the
    // first edge every input of these registers equals its reset value.
    wire state_clear_n;

    assign state_clear_n = arst_n | scan_mode;

    // Run the transfer state machine. Its synchronized reset is applied on the clock edge so that
    // an address phase in the first cycle after hresetn rises, while the synchronizer still holds
    // the reset, is captured and served once the reset is released.
    always @(posedge clk or negedge state_clear_n) begin
        if (!state_clear_n) begin
            hreadyout      <= 1'b1;
            hresp          <= 1'b0;
            core_wait      <= 2'd0;
            phase_in_reset <= 1'b0;
            state          <= STATE_IDLE;
        end else if (!rst_n) begin
            hresp     <= 1'b0;
            core_wait <= 2'd0;
            if (accept) begin
                phase_in_reset <= 1'b1;
                hreadyout      <= 1'b0;
                state          <= STATE_DATA;
            end else if (state == STATE_DATA && phase_in_reset) begin
                hreadyout <= 1'b0;
            end else begin
                phase_in_reset <= 1'b0;
                hreadyout      <= 1'b1;
                state          <= STATE_IDLE;
            end
        end else begin
            case (state)
                STATE_IDLE: begin
                    hreadyout <= 1'b1;
                    hresp     <= 1'b0;
                    core_wait <= 2'd0;
                    if (accept) begin
                        phase_in_reset <= 1'b0;
                        hreadyout      <= 1'b0;
                        state          <= STATE_DATA;
                    end
                end

                STATE_DATA: begin
                    if (phase_size_error || (!core_ready && core_wait == CORE_WAIT_LIMIT)) begin
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (!core_ready) begin
                        core_wait <= core_wait + 2'd1;
                    end else if (handshake_idle) begin
                        state <= STATE_WAIT;
                    end
                end

                STATE_WAIT: begin
                    if (!core_ready) begin
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (handshake_idle) begin
                        hreadyout <= 1'b1;
                        state     <= STATE_IDLE;
                    end
                end

                default: begin
                    hreadyout <= 1'b1;
                    state     <= STATE_IDLE;
                end
            endcase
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
