// Broadcast register of one group of lanes
module lane_broadcast #(
    parameter [0:0] UPPER = 1'b0
) (
    input  wire        clk,
    input  wire [3:0]  next_cycle,
    input  wire [3:0]  next_phase,
    input  wire [2:0]  next_chip_select,
    input  wire [13:0] beam0_terms,
    input  wire [13:0] beam1_terms,
    output reg  [3:0]  cell_select,
    output reg  [3:0]  dwell_phase,
    output reg  [2:0]  chip_select,
    output reg  [6:0]  sum_a,
    output reg  [6:0]  sum_b
);

    // Lanes 16 and up take the beams in the opposite order
    wire use_beam1 = next_cycle[3] ^ UPPER;

    always @(posedge clk) begin
        cell_select <= next_cycle;
        dwell_phase <= next_phase;
        chip_select <= next_chip_select;
        {sum_b, sum_a} <= use_beam1 ? beam1_terms : beam0_terms;
    end

endmodule
