// Job queue SRAM, 256 words of 64 bits, with its read capture register
module job_queue_ram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(!write),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // Read capture
    // The clock-to-output of the macro takes most of the cycle, so its data
    // goes straight into this register, which is placed at the DOUT pins.
    reg  read_pending;
    wire capture_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= enable && !write;
    end

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(read_pending),
        .scan_en(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        read_data <= macro_data;
    end

endmodule
