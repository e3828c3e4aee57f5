// Correlator partition: LANES lanes of 16 cells each correlate the two local
// beams against the code window, one cell per lane and cycle in the 16 cycles
// after a sample. Finished dwells leave through one dump path per beam, which
// adds their energy into the profile words of the job's bank, while the peak
// picker reads the other bank through the profile read port.
module correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        test_mode,
    input  wire [4:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [4:0]  scan_out,
    input  wire [23:0] beam_sample,
    input  wire        beam_valid,
    input  wire [1:0]  code_chip,
    input  wire        code_shift,
    input  wire        job_start,
    input  wire        job_bank,
    input  wire [7:0]  job_dwells,
    input  wire        profile_read,
    input  wire        profile_bank,
    input  wire [8:0]  profile_addr,
    output reg  [23:0] profile_data
);

    `include "sawyer_params.vh"

    localparam GROUP_LANES = 4;
    localparam GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
    localparam CHIPS = 4 * LANES + 1;
    localparam [15:0] UPPER_LANES = (1 << (LANES - 16)) - 1;

    // Scan chains are stitched after placement
    assign scan_out = 5'd0;

    // Port registers
    reg        reset_n_q;
    reg        valid_q;
    reg [23:0] sample_q;
    reg [1:0]  chip_q;
    reg        shift_q;
    reg        start_q;
    reg        bank_q;
    reg [7:0]  dwells_q;
    reg        read_q;
    reg        read_bank_q;
    reg [8:0]  read_addr_q;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
        valid_q <= beam_valid;
        chip_q <= code_chip;
        shift_q <= code_shift;
        start_q <= job_start;
        bank_q <= job_bank;
        dwells_q <= job_dwells;
        read_q <= profile_read;
        read_bank_q <= profile_bank;
        read_addr_q <= profile_addr;
        if (beam_valid) begin
            sample_q <= beam_sample;
        end
    end

    // Sequencer
    wire [3:0]  next_cycle;
    wire [15:0] next_dwell_start;
    wire [2:0]  next_chip_select;
    wire [15:0] cell_enable;
    wire        dump_active;
    wire        dump_first;
    wire [15:0] dump_phase;
    wire [3:0]  dump_cycle;
    wire        active_bank;

    lane_sequencer u_sequencer (
        .clk(clk),
        .rst_n(reset_n_q),
        .sample_valid(valid_q),
        .job_start(start_q),
        .code_shift(shift_q),
        .job_bank(bank_q),
        .job_dwells(dwells_q),
        .next_cycle(next_cycle),
        .next_dwell_start(next_dwell_start),
        .next_chip_select(next_chip_select),
        .cell_enable(cell_enable),
        .dump_active(dump_active),
        .dump_first(dump_first),
        .dump_phase(dump_phase),
        .dump_cycle(dump_cycle),
        .active_bank(active_bank)
    );

    // Code window
    wire [2*CHIPS-1:0] window;

    code_window #(
        .CHIPS(CHIPS)
    ) u_window (
        .clk(clk),
        .scan_en(scan_en),
        .shift(shift_q),
        .chip(chip_q),
        .window(window)
    );

    // Beam terms, A = I + Q and B = I - Q
    wire [6:0]  beam0_a = {sample_q[5], sample_q[5:0]} + {sample_q[11], sample_q[11:6]};
    wire [6:0]  beam0_b = {sample_q[5], sample_q[5:0]} - {sample_q[11], sample_q[11:6]};
    wire [6:0]  beam1_a = {sample_q[17], sample_q[17:12]} + {sample_q[23], sample_q[23:18]};
    wire [6:0]  beam1_b = {sample_q[17], sample_q[17:12]} - {sample_q[23], sample_q[23:18]};

    // Lanes 16 and up take the beams in the opposite order
    wire [13:0] lower_terms = next_cycle[3] ? {beam1_b, beam1_a} : {beam0_b, beam0_a};
    wire [13:0] upper_terms = next_cycle[3] ? {beam0_b, beam0_a} : {beam1_b, beam1_a};

    // Lane groups and lanes
    wire [4*LANES-1:0]  lane_cell_select;
    wire [2*LANES-1:0]  lane_quarter_select;
    wire [LANES-1:0]    lane_first;
    wire [3*GROUPS-1:0] group_chip_select;
    wire [7*GROUPS-1:0] group_sum_a;
    wire [7*GROUPS-1:0] group_sum_b;
    wire [7*GROUPS-1:0] group_inverted_a;
    wire [7*GROUPS-1:0] group_inverted_b;
    wire [22*LANES-1:0] lane_sum;

    genvar g;
    genvar lane;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            localparam MEMBERS = (LANES - g * GROUP_LANES < GROUP_LANES)
                                 ? LANES - g * GROUP_LANES : GROUP_LANES;

            lane_broadcast #(
                .GROUP_LANES(MEMBERS)
            ) u_broadcast (
                .clk(clk),
                .next_cycle(next_cycle),
                .next_first(next_dwell_start[(g*GROUP_LANES) % 16 +: MEMBERS]),
                .next_chip_select(next_chip_select),
                .next_terms((g * GROUP_LANES >= 16) ? upper_terms : lower_terms),
                .cell_select(lane_cell_select[4*g*GROUP_LANES +: 4*MEMBERS]),
                .quarter_select(lane_quarter_select[2*g*GROUP_LANES +: 2*MEMBERS]),
                .first(lane_first[g*GROUP_LANES +: MEMBERS]),
                .chip_select(group_chip_select[3*g +: 3]),
                .sum_a(group_sum_a[7*g +: 7]),
                .sum_b(group_sum_b[7*g +: 7]),
                .inverted_a(group_inverted_a[7*g +: 7]),
                .inverted_b(group_inverted_b[7*g +: 7])
            );
        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            correlator_lane u_lane (
                .clk(clk),
                .scan_en(scan_en),
                .cell_enable(cell_enable),
                .cell_select(lane_cell_select[4*lane +: 4]),
                .quarter_select(lane_quarter_select[2*lane +: 2]),
                .first(lane_first[lane]),
                .chip_select(group_chip_select[3*(lane/GROUP_LANES) +: 3]),
                .chips(window[8*lane +: 10]),
                .sum_a(group_sum_a[7*(lane/GROUP_LANES) +: 7]),
                .sum_b(group_sum_b[7*(lane/GROUP_LANES) +: 7]),
                .inverted_a(group_inverted_a[7*(lane/GROUP_LANES) +: 7]),
                .inverted_b(group_inverted_b[7*(lane/GROUP_LANES) +: 7]),
                .cell_sum(lane_sum[22*lane +: 22])
            );
        end
    endgenerate

    // Dump bus
    // Lanes L and L + 16 end their dwells in the same sample. Lane L dumps beam 0
    // in the first eight cycles and beam 1 in the last eight, lane L + 16 the other way.
    // The dump select uses the kit's four-input mux like the lanes' read port.
    wire [22*4*GROUPS-1:0] padded_sum;
    wire [21:0]            lower_dump;
    wire [21:0]            upper_dump;

    genvar b;
    genvar q;
    generate
        if (LANES % 4 != 0) begin : padding
            assign padded_sum = {{22*(4*GROUPS-LANES){1'b0}}, lane_sum};
        end else begin : full
            assign padded_sum = lane_sum;
        end

        for (b = 0; b < 22; b = b + 1) begin : dump_bit
            wire [3:0] lower_quarter;
            wire [3:0] upper_quarter;

            localparam LOWER = b / 11;
            localparam UPPER = 2 + b / 11;

            for (q = 0; q < 4; q = q + 1) begin : quarter
                sg13g2_mux4_1 u_lower (
                    .A0(padded_sum[22*(4*q)+b]),
                    .A1(padded_sum[22*(4*q+1)+b]),
                    .A2(padded_sum[22*(4*q+2)+b]),
                    .A3(padded_sum[22*(4*q+3)+b]),
                    .S0(dump_phase[4*LOWER]),
                    .S1(dump_phase[4*LOWER+1]),
                    .X(lower_quarter[q])
                );

                if (16 + 4*q < LANES) begin : upper
                    sg13g2_mux4_1 u_upper (
                        .A0(padded_sum[22*(16+4*q)+b]),
                        .A1(padded_sum[22*(16+4*q+1)+b]),
                        .A2(padded_sum[22*(16+4*q+2)+b]),
                        .A3(padded_sum[22*(16+4*q+3)+b]),
                        .S0(dump_phase[4*UPPER]),
                        .S1(dump_phase[4*UPPER+1]),
                        .X(upper_quarter[q])
                    );
                end else begin : missing
                    assign upper_quarter[q] = 1'b0;
                end
            end

            sg13g2_mux4_1 u_lower (
                .A0(lower_quarter[0]),
                .A1(lower_quarter[1]),
                .A2(lower_quarter[2]),
                .A3(lower_quarter[3]),
                .S0(dump_phase[4*LOWER+2]),
                .S1(dump_phase[4*LOWER+3]),
                .X(lower_dump[b])
            );

            sg13g2_mux4_1 u_upper (
                .A0(upper_quarter[0]),
                .A1(upper_quarter[1]),
                .A2(upper_quarter[2]),
                .A3(upper_quarter[3]),
                .S0(dump_phase[4*UPPER+2]),
                .S1(dump_phase[4*UPPER+3]),
                .X(upper_dump[b])
            );
        end
    endgenerate

    wire        late_half = dump_cycle[3];
    wire        upper_exists = UPPER_LANES[dump_phase[3:0]];

    wire        dump0_valid = dump_active & (~late_half | upper_exists);
    wire        dump1_valid = dump_active & (late_half | upper_exists);
    wire [7:0]  dump0_addr = {late_half, dump_phase[3:0], dump_cycle[2:0]};
    wire [7:0]  dump1_addr = {~late_half, dump_phase[3:0], dump_cycle[2:0]};
    wire [21:0] dump0_sum = late_half ? upper_dump : lower_dump;
    wire [21:0] dump1_sum = late_half ? lower_dump : upper_dump;

    // Read-modify-write of each beam
    reg  [23:0] captured_b0_k0;
    reg  [23:0] captured_b0_k1;
    reg  [23:0] captured_b1_k0;
    reg  [23:0] captured_b1_k1;

    wire [1:0]  rmw0_read;
    wire [7:0]  rmw0_read_addr;
    wire [1:0]  rmw0_write;
    wire [7:0]  rmw0_write_addr;
    wire [23:0] rmw0_write_data;
    wire [1:0]  rmw1_read;
    wire [7:0]  rmw1_read_addr;
    wire [1:0]  rmw1_write;
    wire [7:0]  rmw1_write_addr;
    wire [23:0] rmw1_write_data;

    profile_rmw u_rmw0 (
        .clk(clk),
        .rst_n(reset_n_q),
        .active_bank(active_bank),
        .dump_valid(dump0_valid),
        .dump_first(dump_first),
        .dump_addr(dump0_addr),
        .dump_sum(dump0_sum),
        .read_word0(captured_b0_k0),
        .read_word1(captured_b0_k1),
        .read_enable(rmw0_read),
        .read_addr(rmw0_read_addr),
        .write_enable(rmw0_write),
        .write_addr(rmw0_write_addr),
        .write_data(rmw0_write_data)
    );

    profile_rmw u_rmw1 (
        .clk(clk),
        .rst_n(reset_n_q),
        .active_bank(active_bank),
        .dump_valid(dump1_valid),
        .dump_first(dump_first),
        .dump_addr(dump1_addr),
        .dump_sum(dump1_sum),
        .read_word0(captured_b1_k0),
        .read_word1(captured_b1_k1),
        .read_enable(rmw1_read),
        .read_addr(rmw1_read_addr),
        .write_enable(rmw1_write),
        .write_addr(rmw1_write_addr),
        .write_data(rmw1_write_data)
    );

    // Profile read port
    wire [3:0]  reader_enable;
    wire [7:0]  reader_addr;
    wire [23:0] reader_word;

    profile_reader u_reader (
        .clk(clk),
        .read(read_q),
        .bank(read_bank_q),
        .addr(read_addr_q),
        .word_b0_k0(captured_b0_k0),
        .word_b0_k1(captured_b0_k1),
        .word_b1_k0(captured_b1_k0),
        .word_b1_k1(captured_b1_k1),
        .read_enable(reader_enable),
        .read_addr(reader_addr),
        .profile_word(reader_word)
    );

    // Pin register
    always @(posedge clk) begin
        profile_data <= reader_word;
    end

    // Profile banks
    // Port B serves the read-modify-write of the active bank first and the
    // profile read port otherwise. A read of the active bank is undefined.
    wire [23:0] read_data_b0_k0;
    wire [23:0] read_data_b0_k1;
    wire [23:0] read_data_b1_k0;
    wire [23:0] read_data_b1_k1;

    profile_ram u_profile_b0_k0 (
        .clk(clk),
        .write_enable(rmw0_write[0]),
        .write_addr(rmw0_write_addr),
        .write_data(rmw0_write_data),
        .read_enable(rmw0_read[0] | reader_enable[0]),
        .read_addr(rmw0_read[0] ? rmw0_read_addr : reader_addr),
        .read_data(read_data_b0_k0)
    );

    profile_ram u_profile_b0_k1 (
        .clk(clk),
        .write_enable(rmw0_write[1]),
        .write_addr(rmw0_write_addr),
        .write_data(rmw0_write_data),
        .read_enable(rmw0_read[1] | reader_enable[1]),
        .read_addr(rmw0_read[1] ? rmw0_read_addr : reader_addr),
        .read_data(read_data_b0_k1)
    );

    profile_ram u_profile_b1_k0 (
        .clk(clk),
        .write_enable(rmw1_write[0]),
        .write_addr(rmw1_write_addr),
        .write_data(rmw1_write_data),
        .read_enable(rmw1_read[0] | reader_enable[2]),
        .read_addr(rmw1_read[0] ? rmw1_read_addr : reader_addr),
        .read_data(read_data_b1_k0)
    );

    profile_ram u_profile_b1_k1 (
        .clk(clk),
        .write_enable(rmw1_write[1]),
        .write_addr(rmw1_write_addr),
        .write_data(rmw1_write_data),
        .read_enable(rmw1_read[1] | reader_enable[3]),
        .read_addr(rmw1_read[1] ? rmw1_read_addr : reader_addr),
        .read_data(read_data_b1_k1)
    );

    // Capture registers at the DOUT pins, nothing else in this cycle
    always @(posedge clk) begin
        captured_b0_k0 <= read_data_b0_k0;
        captured_b0_k1 <= read_data_b0_k1;
        captured_b1_k0 <= read_data_b1_k0;
        captured_b1_k1 <= read_data_b1_k1;
    end

endmodule
