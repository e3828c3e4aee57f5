// One lane: 16 cells holding coherent I/Q sums, eight delays on each local beam.
// In update cycle s the lane reads cell s, adds the code product of the sample
// and writes the sum back through the cell's own clock gate. The first update
// of a dwell loads the product instead, so the value read in that cycle is the
// finished sum of the previous dwell, and the dump path takes it from here.
module correlator_lane #(
    parameter PHASE = 0
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [15:0] cell_enable,
    input  wire [3:0]  cell_select,
    input  wire [3:0]  dwell_phase,
    input  wire [2:0]  chip_select,
    input  wire [9:0]  chips,
    input  wire [6:0]  sum_a,
    input  wire [6:0]  sum_b,
    output wire [21:0] cell_sum
);

    // Code chip of the cell
    reg [1:0] chip;

    always @(*) begin
        case (chip_select)
            3'd0: chip = chips[1:0];
            3'd1: chip = chips[3:2];
            3'd2: chip = chips[5:4];
            3'd3: chip = chips[7:6];
            default: chip = chips[9:8];
        endcase
    end

    // Sample times conjugate chip
    // With A = bI + bQ and B = bI - bQ the product is (A, -B) turned by a
    // multiple of 90 degrees, so each part is A or B with a sign. We invert
    // here and add the missing one as the adder's carry.
    wire       same_sign = ~(chip[0] ^ chip[1]);
    wire       negate_i = chip[0];
    wire       negate_q = ~chip[1];
    wire [6:0] term_i = (same_sign ? sum_a : sum_b) ^ {7{negate_i}};
    wire [6:0] term_q = (same_sign ? sum_b : sum_a) ^ {7{negate_q}};

    // Accumulate
    wire        first = (dwell_phase == PHASE[3:0]);
    wire [10:0] base_i = first ? 11'd0 : cell_sum[10:0];
    wire [10:0] base_q = first ? 11'd0 : cell_sum[21:11];
    wire [10:0] next_i = base_i + {{4{term_i[6]}}, term_i} + {10'd0, negate_i};
    wire [10:0] next_q = base_q + {{4{term_q[6]}}, term_q} + {10'd0, negate_q};

    // Cells
    // The sums have no reset: the first update of every dwell loads them.
    wire [21:0] cell_value [0:15];

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : slot
            wire       cell_clock;
            reg [21:0] sum;

            clock_gate u_gate (
                .clk(clk),
                .enable(cell_enable[i]),
                .scan_en(scan_en),
                .gated_clk(cell_clock)
            );

            always @(posedge cell_clock) begin
                sum <= {next_q, next_i};
            end

            assign cell_value[i] = sum;
        end
    endgenerate

    assign cell_sum = cell_value[cell_select];

endmodule
