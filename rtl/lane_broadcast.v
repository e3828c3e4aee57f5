// Broadcast register of one group of lanes
module lane_broadcast #(
    parameter GROUP_LANES = 4
) (
    input  wire                      clk,
    input  wire [3:0]                next_cycle,
    input  wire [GROUP_LANES-1:0]    next_first,
    input  wire [2:0]                next_chip_select,
    input  wire [13:0]               next_terms,
    output reg  [4*GROUP_LANES-1:0]  cell_select,
    output reg  [2*GROUP_LANES-1:0]  quarter_select,
    output reg  [GROUP_LANES-1:0]    first,
    output reg  [2:0]                chip_select,
    output reg  [6:0]                sum_a,
    output reg  [6:0]                sum_b,
    output wire [6:0]                inverted_a,
    output wire [6:0]                inverted_b
);

    // Every group keeps its own copy, which synthesis would otherwise merge.
    // The read select drives 110 mux inputs in a lane, so every lane gets a
    // copy of it, and the Q half of the first mux level a second one.
    (* keep *)
    always @(posedge clk) begin
        cell_select <= {GROUP_LANES{next_cycle}};
        quarter_select <= {GROUP_LANES{next_cycle[1:0]}};
        first <= next_first;
        chip_select <= next_chip_select;
        {sum_b, sum_a} <= next_terms;
    end

    assign inverted_a = ~sum_a;
    assign inverted_b = ~sum_b;

endmodule
