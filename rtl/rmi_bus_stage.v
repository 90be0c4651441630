// One register stage of the DDR read-return bus, without reset
module rmi_bus_stage (
    input  wire         clk,
    input  wire [144:0] d,
    output reg  [144:0] q
);

    always @(posedge clk)
        q <= d;

endmodule
