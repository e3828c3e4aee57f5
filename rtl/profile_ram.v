// Profile bank, 256 words of 24 bits on a 2-port SRAM, port A writes and port B reads
module profile_ram (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [7:0]  write_addr,
    input  wire [23:0] write_data,
    input  wire        read_enable,
    input  wire [7:0]  read_addr,
    output wire [23:0] read_data
);

    // Upper data bits and port A read data are not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(write_enable),
        .A_WEN(write_enable),
        .A_REN(1'b0),
        .A_ADDR(write_addr),
        .A_DIN({8'd0, write_data}),
        .A_DLY(1'b1),
        .A_DOUT(),
        .A_BM({8'd0, 24'hffffff}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk),
        .B_MEN(read_enable),
        .B_WEN(1'b0),
        .B_REN(read_enable),
        .B_ADDR(read_addr),
        .B_DIN(32'd0),
        .B_DLY(1'b1),
        .B_DOUT(macro_read_data),
        .B_BM(32'd0),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign read_data = macro_read_data[23:0];

endmodule
