// Broadcast register of one group of lanes
module lane_broadcast (
    input  wire        clk,
    input  wire [3:0]  next_cycle,
    input  wire [3:0]  next_phase,
    input  wire [2:0]  next_chip_select,
    input  wire [13:0] next_terms,
    output reg  [3:0]  cell_select,
    output reg  [3:0]  dwell_phase,
    output reg  [2:0]  chip_select,
    output reg  [6:0]  sum_a,
    output reg  [6:0]  sum_b,
    output wire [6:0]  inverted_a,
    output wire [6:0]  inverted_b
);

    // Every group keeps its own copy, which synthesis would otherwise merge
    (* keep *)
    always @(posedge clk) begin
        cell_select <= next_cycle;
        dwell_phase <= next_phase;
        chip_select <= next_chip_select;
        {sum_b, sum_a} <= next_terms;
    end

    assign inverted_a = ~sum_a;
    assign inverted_b = ~sum_b;

endmodule
