// Register port front end in the cfg_clk domain. It captures an access from the
// four-phase cfg_ handshake, passes it to the core with its own request/acknowledge
// pair and returns the read data. It also watches rst_n: once the synchronized core
// reset is seen it drops cfg_ack, stops forwarding and raises port_hold, and the core
// side is only reset after port_hold has crossed into clk.
module rmi_cfg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,

    input  wire        cfg_req,
    input  wire        cfg_we,
    input  wire [7:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [15:0] cfg_rdata,

    output reg         port_hold,
    output reg         port_req,
    output reg         port_we,
    output reg  [7:0]  port_addr,
    output reg  [15:0] port_wdata,
    input  wire        port_ack,
    input  wire [15:0] port_rdata
);

    wire core_running;
    wire ack_sync;

    // Core reset seen in cfg_clk
    rmi_sync2 u_core_run_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(core_rst_n),
        .q(core_running)
    );

    // No reset: the hold must follow rst_n even while cfg_rst_n is low.
    always @(posedge clk)
        port_hold <= !core_running;

    rmi_sync2 u_ack_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(port_ack),
        .q(ack_sync)
    );

    // Handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_req  <= 1'b0;
            cfg_ack   <= 1'b0;
            cfg_rdata <= 16'd0;
        end else if (!core_running) begin
            port_req  <= 1'b0;
            cfg_ack   <= 1'b0;
        end else if (cfg_ack) begin
            if (!cfg_req && !ack_sync)
                cfg_ack <= 1'b0;
        end else if (port_req) begin
            if (ack_sync) begin
                port_req  <= 1'b0;
                cfg_ack   <= 1'b1;
                cfg_rdata <= port_rdata;
            end
        end else if (cfg_req && !ack_sync && !port_hold) begin
            port_req <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!port_req && !cfg_ack) begin
            port_we    <= cfg_we;
            port_addr  <= cfg_addr;
            port_wdata <= cfg_wdata;
        end
    end

endmodule
