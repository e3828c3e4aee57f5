// Code window shift register, newest chip at position 0
module code_window #(
    parameter CHIPS = 129
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               shift,
    input  wire [1:0]         chip,
    output wire [2*CHIPS-1:0] window
);

    wire window_clock;

    clock_gate u_gate (
        .clk(clk),
        .enable(shift),
        .scan_en(scan_en),
        .gated_clk(window_clock)
    );

    // No reset: the sequencer refills the window before every job
    reg [2*CHIPS-1:0] chips;

    always @(posedge window_clock) begin
        chips <= {chips[2*CHIPS-3:0], chip};
    end

    assign window = chips;

endmodule
