// Eight fixed beams from the eight antennas, an exact radix-2 spatial FFT.
// Stage 1 takes the 4-point transforms of the even and the odd antennas, with
// (1 - j) applied to the odd antennas' bins 1 and 3. Stage 2 combines the bins
// for the even beams and scales those two products by 181. Stage 3 adds quarter
// turns of the products to the even antennas' bins for the odd beams, then
// rounds and clamps every beam to plus or minus 31.
module beamformer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         sample_valid,
    input  wire [127:0] sample,
    output reg          beam_valid,
    output wire [95:0]  beam
);

    // Antenna samples
    wire signed [7:0] in_i [0:7];
    wire signed [7:0] in_q [0:7];

    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : g_antenna
            assign in_i[a] = sample[16 * a + 7 : 16 * a];
            assign in_q[a] = sample[16 * a + 15 : 16 * a + 8];
        end
    endgenerate

    // Valid pipeline
    reg stage1_valid;
    reg stage2_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            beam_valid <= 1'b0;
        end else begin
            stage1_valid <= sample_valid;
            stage2_valid <= stage1_valid;
            beam_valid <= stage2_valid;
        end
    end

    // Stage clocks
    wire stage1_clk;
    wire stage2_clk;
    wire stage3_clk;

    clock_gate u_stage1_gate (
        .clk(clk),
        .enable(sample_valid),
        .scan_en(scan_en),
        .gated_clk(stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk(clk),
        .enable(stage1_valid),
        .scan_en(scan_en),
        .gated_clk(stage2_clk)
    );

    clock_gate u_stage3_gate (
        .clk(clk),
        .enable(stage2_valid),
        .scan_en(scan_en),
        .gated_clk(stage3_clk)
    );

    // Stage 1: 4-point transforms
    // bin 0 to 3 hold the transform of antennas 0, 2, 4, 6 at bins 0 to 3,
    // bin 4 and 5 that of antennas 1, 3, 5, 7 at bins 0 and 2. Of the odd
    // antennas' bins 1 and 3 we keep re + im and im - re, the parts of (1 - j)
    // times the bin, so stage 2 has only the scaling by 181 left.
    reg signed [9:0]  bin_i [0:5];
    reg signed [9:0]  bin_q [0:5];
    reg signed [10:0] turned_sum [0:1];
    reg signed [10:0] turned_diff [0:1];

    wire signed [8:0] sum_near_i [0:1];
    wire signed [8:0] sum_near_q [0:1];
    wire signed [8:0] diff_near_i [0:1];
    wire signed [8:0] diff_near_q [0:1];
    wire signed [8:0] sum_far_i [0:1];
    wire signed [8:0] sum_far_q [0:1];
    wire signed [8:0] diff_far_i [0:1];
    wire signed [8:0] diff_far_q [0:1];

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_half
            assign sum_near_i[h] = in_i[h] + in_i[h + 4];
            assign sum_near_q[h] = in_q[h] + in_q[h + 4];
            assign diff_near_i[h] = in_i[h] - in_i[h + 4];
            assign diff_near_q[h] = in_q[h] - in_q[h + 4];
            assign sum_far_i[h] = in_i[h + 2] + in_i[h + 6];
            assign sum_far_q[h] = in_q[h + 2] + in_q[h + 6];
            assign diff_far_i[h] = in_i[h + 2] - in_i[h + 6];
            assign diff_far_q[h] = in_q[h + 2] - in_q[h + 6];
        end
    endgenerate

    wire signed [9:0] near_sum = diff_near_i[1] + diff_near_q[1];
    wire signed [9:0] near_diff = diff_near_q[1] - diff_near_i[1];
    wire signed [9:0] far_sum = diff_far_i[1] + diff_far_q[1];
    wire signed [9:0] far_diff = diff_far_q[1] - diff_far_i[1];

    always @(posedge stage1_clk) begin
        bin_i[0] <= sum_near_i[0] + sum_far_i[0];
        bin_q[0] <= sum_near_q[0] + sum_far_q[0];
        bin_i[1] <= diff_near_i[0] + diff_far_q[0];
        bin_q[1] <= diff_near_q[0] - diff_far_i[0];
        bin_i[2] <= sum_near_i[0] - sum_far_i[0];
        bin_q[2] <= sum_near_q[0] - sum_far_q[0];
        bin_i[3] <= diff_near_i[0] - diff_far_q[0];
        bin_q[3] <= diff_near_q[0] + diff_far_i[0];
        bin_i[4] <= sum_near_i[1] + sum_far_i[1];
        bin_q[4] <= sum_near_q[1] + sum_far_q[1];
        bin_i[5] <= sum_near_i[1] - sum_far_i[1];
        bin_q[5] <= sum_near_q[1] - sum_far_q[1];
        turned_sum[0] <= near_sum + far_diff;
        turned_diff[0] <= near_diff - far_sum;
        turned_sum[1] <= near_sum - far_diff;
        turned_diff[1] <= near_diff + far_sum;
    end

    // Stage 2: even beams whole, odd beams scaled
    // An even beam is 256 times an exact sum, so only that sum is kept. The
    // even-antenna bins of the odd beams take the rounding offset (2048 / 256)
    // here, so stage 3 needs one addition per part.
    reg signed [10:0] even_i [0:3];
    reg signed [10:0] even_q [0:3];
    reg signed [10:0] base_i [0:1];
    reg signed [10:0] base_q [0:1];
    reg signed [18:0] scaled_sum [0:1];
    reg signed [18:0] scaled_diff [0:1];

    always @(posedge stage2_clk) begin
        even_i[0] <= bin_i[0] + bin_i[4];
        even_q[0] <= bin_q[0] + bin_q[4];
        even_i[1] <= bin_i[2] + bin_q[5];
        even_q[1] <= bin_q[2] - bin_i[5];
        even_i[2] <= bin_i[0] - bin_i[4];
        even_q[2] <= bin_q[0] - bin_q[4];
        even_i[3] <= bin_i[2] - bin_q[5];
        even_q[3] <= bin_q[2] + bin_i[5];
        base_i[0] <= bin_i[1] + 11'sd8;
        base_q[0] <= bin_q[1] + 11'sd8;
        base_i[1] <= bin_i[3] + 11'sd8;
        base_q[1] <= bin_q[3] + 11'sd8;
        scaled_sum[0] <= turned_sum[0] * 19'sd181;
        scaled_diff[0] <= turned_diff[0] * 19'sd181;
        scaled_sum[1] <= turned_sum[1] * 19'sd181;
        scaled_diff[1] <= turned_diff[1] * 19'sd181;
    end

    // Stage 3: odd beam twiddles, rounding and clamping
    // Beam 2q+1 adds (-j)^q times the scaled product to 256 times the even
    // bin at full precision.
    wire signed [19:0] base_wide_i [0:1];
    wire signed [19:0] base_wide_q [0:1];
    wire signed [19:0] sum_wide [0:1];
    wire signed [19:0] diff_wide [0:1];
    // Only the bits above the rounding point are kept
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [19:0] odd_i [0:3];
    wire signed [19:0] odd_q [0:3];
    /* verilator lint_on UNUSEDSIGNAL */

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_odd_bin
            assign base_wide_i[m] = {base_i[m][10], base_i[m], 8'd0};
            assign base_wide_q[m] = {base_q[m][10], base_q[m], 8'd0};
            assign sum_wide[m] = {scaled_sum[m][18], scaled_sum[m]};
            assign diff_wide[m] = {scaled_diff[m][18], scaled_diff[m]};
        end
    endgenerate

    assign odd_i[0] = base_wide_i[0] + sum_wide[0];
    assign odd_q[0] = base_wide_q[0] + diff_wide[0];
    assign odd_i[1] = base_wide_i[1] + diff_wide[1];
    assign odd_q[1] = base_wide_q[1] - sum_wide[1];
    assign odd_i[2] = base_wide_i[0] - sum_wide[0];
    assign odd_q[2] = base_wide_q[0] - diff_wide[0];
    assign odd_i[3] = base_wide_i[1] - diff_wide[1];
    assign odd_q[3] = base_wide_q[1] + sum_wide[1];

    reg [5:0] beam_i [0:7];
    reg [5:0] beam_q [0:7];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_beam_pair
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [11:0] even_round_i = {even_i[b][10], even_i[b]} + 12'sd8;
            wire signed [11:0] even_round_q = {even_q[b][10], even_q[b]} + 12'sd8;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge stage3_clk) begin
                beam_i[2 * b] <= clamp_beam(even_round_i[11:4]);
                beam_q[2 * b] <= clamp_beam(even_round_q[11:4]);
                beam_i[2 * b + 1] <= clamp_beam(odd_i[b][19:12]);
                beam_q[2 * b + 1] <= clamp_beam(odd_q[b][19:12]);
            end

            assign beam[24 * b + 11 : 24 * b] = {beam_q[2 * b], beam_i[2 * b]};
            assign beam[24 * b + 23 : 24 * b + 12] = {beam_q[2 * b + 1], beam_i[2 * b + 1]};
        end
    endgenerate

    function [5:0] clamp_beam;
        input [7:0] value;
        begin
            if (!value[7] && (value[6:5] != 2'b00))
                clamp_beam = 6'd31;
            else if (value[7] && (value[6:5] != 2'b11 || value[5:0] == 6'b100000))
                clamp_beam = 6'b100001;
            else
                clamp_beam = value[5:0];
        end
    endfunction

endmodule
