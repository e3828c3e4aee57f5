// Accumulator adder of a lane: an 11-bit sum plus a 7-bit signed term and a carry.
// The mapper sees only this adder behind the read port's muxes and builds a
// slow carry, so we instantiate kit cells: the low seven bits ripple through a
// chain of alternating polarity, one gate a bit, and the upper four bits, which
// stay or step by one, are picked by a mux once that carry is known.
module lane_adder (
    input  wire [10:0] base,
    input  wire [6:0]  term,
    input  wire        carry_in,
    output wire [10:0] sum
);

    // Carry into each bit, true into even bits and inverted into odd bits
    wire [7:0] carry;

    assign carry[0] = carry_in;

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : low
            wire propagate;
            wire generate_bit;

            if (k % 2 == 0) begin : even
                sg13g2_xor2_1 u_propagate (
                    .A(base[k]),
                    .B(term[k]),
                    .X(propagate)
                );

                sg13g2_and2_1 u_generate (
                    .A(base[k]),
                    .B(term[k]),
                    .X(generate_bit)
                );

                sg13g2_a21oi_1 u_carry (
                    .A1(propagate),
                    .A2(carry[k]),
                    .B1(generate_bit),
                    .Y(carry[k+1])
                );

                sg13g2_xor2_1 u_sum (
                    .A(propagate),
                    .B(carry[k]),
                    .X(sum[k])
                );
            end else begin : odd
                sg13g2_xnor2_1 u_propagate (
                    .A(base[k]),
                    .B(term[k]),
                    .Y(propagate)
                );

                sg13g2_nand2_1 u_generate (
                    .A(base[k]),
                    .B(term[k]),
                    .Y(generate_bit)
                );

                sg13g2_o21ai_1 u_carry (
                    .A1(propagate),
                    .A2(carry[k]),
                    .B1(generate_bit),
                    .Y(carry[k+1])
                );

                sg13g2_xor2_1 u_sum (
                    .A(propagate),
                    .B(carry[k]),
                    .X(sum[k])
                );
            end
        end
    endgenerate

    // Upper bits
    // The carry out of bit 6 arrives inverted. A carry and a negative term cancel.
    wire [3:0] up = base[10:7] + 4'd1;
    wire [3:0] down = base[10:7] - 4'd1;

    generate
        for (k = 0; k < 4; k = k + 1) begin : high
            sg13g2_mux4_1 u_mux (
                .A0(up[k]),
                .A1(base[7+k]),
                .A2(base[7+k]),
                .A3(down[k]),
                .S0(carry[7]),
                .S1(term[6]),
                .X(sum[7+k])
            );
        end
    endgenerate

endmodule
