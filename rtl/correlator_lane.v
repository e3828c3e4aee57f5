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
    input  wire [6:0]  inverted_a,
    input  wire [6:0]  inverted_b,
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
    // multiple of 90 degrees, so each part is A or B with a sign. A negative
    // part is taken inverted, and the missing one goes in as the adder's carry.
    wire       negate_i = chip[0];
    wire       negate_q = ~chip[1];
    wire [6:0] term_i;
    wire [6:0] term_q;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : term
            sg13g2_mux4_1 u_term_i (
                .A0(sum_a[k]),
                .A1(inverted_b[k]),
                .A2(sum_b[k]),
                .A3(inverted_a[k]),
                .S0(chip[0]),
                .S1(chip[1]),
                .X(term_i[k])
            );

            sg13g2_mux4_1 u_term_q (
                .A0(inverted_b[k]),
                .A1(inverted_a[k]),
                .A2(sum_a[k]),
                .A3(sum_b[k]),
                .S0(chip[0]),
                .S1(chip[1]),
                .X(term_q[k])
            );
        end
    endgenerate

    // Accumulate
    // The product has seven bits, so the upper four bits of a sum either stay
    // or step by one. We form both steps beside the low adder and pick one by
    // its carry, which keeps the ripple to seven bits.
    wire        first = (dwell_phase == PHASE[3:0]);
    wire [10:0] base_i = first ? 11'd0 : cell_sum[10:0];
    wire [10:0] base_q = first ? 11'd0 : cell_sum[21:11];
    wire [7:0]  low_i = {1'b0, base_i[6:0]} + {1'b0, term_i} + {7'd0, negate_i};
    wire [7:0]  low_q = {1'b0, base_q[6:0]} + {1'b0, term_q} + {7'd0, negate_q};
    wire [3:0]  up_i = base_i[10:7] + 4'd1;
    wire [3:0]  up_q = base_q[10:7] + 4'd1;
    wire [3:0]  down_i = base_i[10:7] - 4'd1;
    wire [3:0]  down_q = base_q[10:7] - 4'd1;
    reg  [3:0]  high_i;
    reg  [3:0]  high_q;

    always @(*) begin
        case ({term_i[6], low_i[7]})
            2'b01: high_i = up_i;
            2'b10: high_i = down_i;
            default: high_i = base_i[10:7];
        endcase
        case ({term_q[6], low_q[7]})
            2'b01: high_q = up_q;
            2'b10: high_q = down_q;
            default: high_q = base_q[10:7];
        endcase
    end

    wire [10:0] next_i = {high_i, low_i[6:0]};
    wire [10:0] next_q = {high_q, low_q[6:0]};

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

    // Read port
    // We instantiate the kit's four-input mux here and for the code product,
    // because the mapper builds these from AND-OR gates at twice the cell count.
    genvar b;
    genvar q;
    generate
        for (b = 0; b < 22; b = b + 1) begin : read_bit
            wire [3:0] quarter;

            for (q = 0; q < 4; q = q + 1) begin : quarter_mux
                sg13g2_mux4_1 u_mux (
                    .A0(cell_value[4*q][b]),
                    .A1(cell_value[4*q+1][b]),
                    .A2(cell_value[4*q+2][b]),
                    .A3(cell_value[4*q+3][b]),
                    .S0(cell_select[0]),
                    .S1(cell_select[1]),
                    .X(quarter[q])
                );
            end

            sg13g2_mux4_1 u_mux (
                .A0(quarter[0]),
                .A1(quarter[1]),
                .A2(quarter[2]),
                .A3(quarter[3]),
                .S0(cell_select[2]),
                .S1(cell_select[3]),
                .X(cell_sum[b])
            );
        end
    endgenerate

endmodule
