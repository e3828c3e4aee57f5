// Clock gate cells of the kit, for netlist simulation with cell models read from Liberty

// Read from Liberty, these two have a statetable and no function, so Yosys
// leaves them out. The latch is open while CLK is low, as in the statetable.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always @(CLK or GATE) begin
        if (!CLK)
            enable = GATE;
    end

    assign GCLK = CLK & enable;

endmodule
