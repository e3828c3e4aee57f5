// One lane: 16 cells holding coherent I/Q sums, eight delays on each local beam.
// In update cycle s the lane reads cell s, adds the code product of the sample
// and writes the sum back through the cell's own clock gate. The first update
// of a dwell loads the product instead, so the value read in that cycle is the
// finished sum of the previous dwell, and the dump path takes it from here.
module correlator_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [15:0] cell_enable,
    input  wire [3:0]  cell_select,
    input  wire [1:0]  quarter_select,
    input  wire        first,
    input  wire [2:0]  chip_select,
    input  wire [9:0]  chips,
    input  wire [6:0]  sum_a,
    input  wire [6:0]  sum_b,
    input  wire [6:0]  inverted_a,
    input  wire [6:0]  inverted_b,
    output wire [21:0] cell_sum
);

    // Code chip of the cell, from window positions 4L to 4L + 4
    // We instantiate the kit's muxes here and in the code product and the
    // read port, because the mapper builds them from AND-OR gates at twice
    // the cell count and cannot see their delay in front of the adders.
    wire [1:0] chip;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : chip_bit
            wire near;

            sg13g2_mux4_1 u_near (
                .A0(chips[c]),
                .A1(chips[2+c]),
                .A2(chips[4+c]),
                .A3(chips[6+c]),
                .S0(chip_select[0]),
                .S1(chip_select[1]),
                .X(near)
            );

            sg13g2_mux2_1 u_far (
                .A0(near),
                .A1(chips[8+c]),
                .S(chip_select[2]),
                .X(chip[c])
            );
        end
    endgenerate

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
    wire [10:0] base_i = first ? 11'd0 : cell_sum[10:0];
    wire [10:0] base_q = first ? 11'd0 : cell_sum[21:11];
    wire [10:0] next_i;
    wire [10:0] next_q;

    lane_adder u_adder_i (
        .base(base_i),
        .term(term_i),
        .carry_in(negate_i),
        .sum(next_i)
    );

    lane_adder u_adder_q (
        .base(base_q),
        .term(term_q),
        .carry_in(negate_q),
        .sum(next_q)
    );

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
                    .S0((b < 11) ? cell_select[0] : quarter_select[0]),
                    .S1((b < 11) ? cell_select[1] : quarter_select[1]),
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
