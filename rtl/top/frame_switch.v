// Four-port switch between the rings

module frame_switch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // port state from the partitions
    input  wire [3:0]   port_up,
    input  wire [3:0]   port_wrap,
    output reg  [3:0]   port_up_sampled,
    output reg  [3:0]   port_wrap_sampled,

    // receive streams
    input  wire [3:0]   ing_valid,
    input  wire [255:0] ing_data,
    input  wire [3:0]   ing_sof,
    input  wire [3:0]   ing_eof,
    input  wire [3:0]   ing_abort,
    input  wire [7:0]   ing_class,
    input  wire [43:0]  ing_len,
    output wire [3:0]   ing_stall,

    // transmit streams
    output wire [3:0]   egr_valid,
    output wire [3:0]   egr_lane,
    output wire [255:0] egr_data,
    output wire [3:0]   egr_sof,
    output wire [3:0]   egr_eof,
    output wire [3:0]   egr_abort,
    output wire [7:0]   egr_class,
    output wire [43:0]  egr_len,
    output wire [31:0]  egr_ttl,
    output wire [3:0]   egr_ringlet,
    output wire [3:0]   egr_flood,
    input  wire [7:0]   egr_full,

    // forwarding engine
    output wire [3:0]   lookup_request,
    output wire [191:0] lookup_address,
    output wire [3:0]   lookup_bridged,
    input  wire [3:0]   lookup_grant,
    input  wire         decision_valid,
    input  wire [1:0]   decision_port,
    input  wire         decision_drop,
    input  wire [1:0]   decision_cause,
    input  wire         decision_ringlet,
    input  wire [7:0]   decision_ttl,
    input  wire         decision_flood,

    // drops at the switch
    output wire [3:0]   drop_valid,
    output wire [7:0]   drop_cause
);

    wire [3:0]   offer_valid;
    wire [3:0]   offer_ringlet;
    wire [255:0] offer_data;
    wire [3:0]   offer_sof;
    wire [3:0]   offer_eof;
    wire [3:0]   offer_abort;
    wire [7:0]   offer_class;
    wire [43:0]  offer_len;
    wire [31:0]  offer_ttl;
    wire [3:0]   offer_flood;
    wire [3:0]   offer_grant;
    wire [7:0]   lane_grant;

    genvar port;

    // Sample the port state at the centre
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_up_sampled   <= 4'd0;
            port_wrap_sampled <= 4'd0;
        end else begin
            port_up_sampled   <= port_up;
            port_wrap_sampled <= port_wrap;
        end
    end

    generate
        for (port = 0; port < 4; port = port + 1) begin : g_source
            ingress_buffer u_buffer (
                .clk              (clk),
                .rst_n            (rst_n),
                .scan_en          (scan_en),
                .ing_valid        (ing_valid[port]),
                .ing_data         (ing_data[64*port +: 64]),
                .ing_sof          (ing_sof[port]),
                .ing_eof          (ing_eof[port]),
                .ing_abort        (ing_abort[port]),
                .ing_class        (ing_class[2*port +: 2]),
                .ing_len          (ing_len[11*port +: 11]),
                .ing_stall        (ing_stall[port]),
                .source_up        (port_up_sampled[port]),
                .egress_up        (port_up_sampled[2*(1-port/2) +: 2]),
                .lookup_request   (lookup_request[port]),
                .lookup_address   (lookup_address[48*port +: 48]),
                .lookup_bridged   (lookup_bridged[port]),
                .lookup_grant     (lookup_grant[port]),
                .decision_push    (decision_valid && decision_port == port),
                .decision_drop    (decision_drop),
                .decision_cause   (decision_cause),
                .decision_ringlet (decision_ringlet),
                .decision_ttl     (decision_ttl),
                .decision_flood   (decision_flood),
                .offer_valid      (offer_valid[port]),
                .offer_ringlet    (offer_ringlet[port]),
                .offer_data       (offer_data[64*port +: 64]),
                .offer_sof        (offer_sof[port]),
                .offer_eof        (offer_eof[port]),
                .offer_abort      (offer_abort[port]),
                .offer_class      (offer_class[2*port +: 2]),
                .offer_len        (offer_len[11*port +: 11]),
                .offer_ttl        (offer_ttl[8*port +: 8]),
                .offer_flood      (offer_flood[port]),
                .offer_grant      (offer_grant[port]),
                .drop_valid       (drop_valid[port]),
                .drop_cause       (drop_cause[2*port +: 2])
            );

            // A source is granted by the egress port of its chosen ringlet, on the lane of its own ringlet
            assign offer_grant[port] = lane_grant[2*(2*(1-port/2) + offer_ringlet[port]) + port%2];
        end

        // Egress port E takes lane L from the port of the other ring with ringlet L
        for (port = 0; port < 4; port = port + 1) begin : g_egress
            localparam RINGLET = port % 2;

            egress_arbiter u_arbiter (
                .clk           (clk),
                .rst_n         (rst_n),
                .lane0_valid   (offer_valid[2*(1-port/2)] && offer_ringlet[2*(1-port/2)] == RINGLET[0]),
                .lane0_data    (offer_data[64*(2*(1-port/2)) +: 64]),
                .lane0_sof     (offer_sof[2*(1-port/2)]),
                .lane0_eof     (offer_eof[2*(1-port/2)]),
                .lane0_abort   (offer_abort[2*(1-port/2)]),
                .lane0_class   (offer_class[2*(2*(1-port/2)) +: 2]),
                .lane0_len     (offer_len[11*(2*(1-port/2)) +: 11]),
                .lane0_ttl     (offer_ttl[8*(2*(1-port/2)) +: 8]),
                .lane0_ringlet (offer_ringlet[2*(1-port/2)]),
                .lane0_flood   (offer_flood[2*(1-port/2)]),
                .lane0_grant   (lane_grant[2*port]),
                .lane1_valid   (offer_valid[2*(1-port/2)+1] && offer_ringlet[2*(1-port/2)+1] == RINGLET[0]),
                .lane1_data    (offer_data[64*(2*(1-port/2)+1) +: 64]),
                .lane1_sof     (offer_sof[2*(1-port/2)+1]),
                .lane1_eof     (offer_eof[2*(1-port/2)+1]),
                .lane1_abort   (offer_abort[2*(1-port/2)+1]),
                .lane1_class   (offer_class[2*(2*(1-port/2)+1) +: 2]),
                .lane1_len     (offer_len[11*(2*(1-port/2)+1) +: 11]),
                .lane1_ttl     (offer_ttl[8*(2*(1-port/2)+1) +: 8]),
                .lane1_ringlet (offer_ringlet[2*(1-port/2)+1]),
                .lane1_flood   (offer_flood[2*(1-port/2)+1]),
                .lane1_grant   (lane_grant[2*port+1]),
                .egr_valid     (egr_valid[port]),
                .egr_lane      (egr_lane[port]),
                .egr_data      (egr_data[64*port +: 64]),
                .egr_sof       (egr_sof[port]),
                .egr_eof       (egr_eof[port]),
                .egr_abort     (egr_abort[port]),
                .egr_class     (egr_class[2*port +: 2]),
                .egr_len       (egr_len[11*port +: 11]),
                .egr_ttl       (egr_ttl[8*port +: 8]),
                .egr_ringlet   (egr_ringlet[port]),
                .egr_flood     (egr_flood[port]),
                .egr_full      (egr_full[2*port +: 2])
            );
        end
    endgenerate

endmodule
