// Peak picker. After job_done it reads the job's bank in all four partitions,
// one word a cycle each, local beam 0 then 1 and delays upwards, and keeps a
// sorted list of the eight best cells per partition. Lists 1 to 3 are then
// inserted into list 0 one cell a cycle, which leaves the job's eight best
// cells there, and those that reach the threshold leave as result words in
// rank order, the last one flagged.
module peak_picker #(
    parameter READ_LATENCY = 7
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        job_done,
    input  wire        job_done_bank,
    input  wire [14:0] job_done_threshold,
    input  wire [23:0] profile_data0,
    input  wire [23:0] profile_data1,
    input  wire [23:0] profile_data2,
    input  wire [23:0] profile_data3,
    output reg         profile_read,
    output reg         profile_bank,
    output reg  [8:0]  profile_addr,
    output reg         result_valid,
    output reg  [31:0] result_word,
    output reg         result_job_end,
    output reg         picker_busy,
    output wire        picker_bank
);

`include "sawyer_params.vh"

    localparam [7:0] LAST_DELAY = 8 * LANES - 1;
    localparam [8:0] LAST_CELL = {1'b1, LAST_DELAY};

    assign picker_bank = profile_bank;

    // Read sequence
    wire [8:0] read_next = (profile_addr[7:0] == LAST_DELAY) ? {1'b1, 8'd0} : profile_addr + 9'd1;

    reg [14:0] threshold;
    wire       finish;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_read <= 1'b0;
            profile_bank <= 1'b0;
            picker_busy <= 1'b0;
        end else begin
            if (job_done)
                profile_read <= 1'b1;
            else if (profile_addr == LAST_CELL)
                profile_read <= 1'b0;

            if (job_done)
                profile_bank <= job_done_bank;

            if (job_done)
                picker_busy <= 1'b1;
            else if (finish)
                picker_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (job_done)
            profile_addr <= 9'd0;
        else if (profile_read)
            profile_addr <= read_next;

        if (job_done)
            threshold <= job_done_threshold;
    end

    // Arrival of the words, in read order
    reg [READ_LATENCY:0] read_pipe;
    reg [8:0]            in_cell;
    reg [95:0]           in_energy;

    wire in_valid = read_pipe[READ_LATENCY];
    wire in_last = in_valid & (in_cell == LAST_CELL);
    wire [8:0] in_next = (in_cell[7:0] == LAST_DELAY) ? {1'b1, 8'd0} : in_cell + 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_pipe <= {(READ_LATENCY + 1){1'b0}};
        else
            read_pipe <= {read_pipe[READ_LATENCY - 1:0], profile_read};
    end

    always @(posedge clk) begin
        if (job_done)
            in_cell <= 9'd0;
        else if (in_valid)
            in_cell <= in_next;

        in_energy <= {profile_data3, profile_data2, profile_data1, profile_data0};
    end

    // Merge control. Steps 0 to 23 drain lists 1 to 3 into list 0, worst
    // cell first, and steps 24 to 31 read list 0 out, best cell first.
    reg        merge_active;
    reg  [4:0] merge_step;
    reg        cand_valid;
    reg        cand_final;

    wire       readout = merge_active & merge_step[4] & merge_step[3];
    wire       drain = merge_active & ~(merge_step[4] & merge_step[3]);
    wire [1:0] drain_part = merge_step[4:3] + 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_active <= 1'b0;
            cand_valid <= 1'b0;
        end else if (finish) begin
            merge_active <= 1'b0;
            cand_valid <= 1'b0;
        end else begin
            if (in_last)
                merge_active <= 1'b1;
            else if (merge_step == 5'd31)
                merge_active <= 1'b0;

            cand_valid <= readout;
        end
    end

    always @(posedge clk) begin
        if (in_last)
            merge_step <= 5'd0;
        else if (merge_active)
            merge_step <= merge_step + 5'd1;

        cand_final <= merge_step == 5'd31;
    end

    // Sorted lists, eight slots per partition with slot 0 the best. A slot
    // holds {filled, energy} and the cell address {local beam, delay}, and
    // list 0 also the partition of its cell. Within a partition the scan
    // order is also the tie-break order, so a scanned word goes above a slot
    // only when its energy is strictly greater.
    wire [32 * 25 - 1:0] list_value;
    wire [32 * 9 - 1:0]  list_cell;
    wire [8 * 2 - 1:0]   list_part;

    // Bottom slot of the list being drained
    reg  [23:0] drain_energy;
    reg  [8:0]  drain_cell;
    wire [1:0]  offer_part = drain ? drain_part : 2'd0;

    always @(*) begin
        case (drain_part)
            2'd1: begin
                drain_energy = list_value[25 * 15 +: 24];
                drain_cell = list_cell[9 * 15 +: 9];
            end
            2'd2: begin
                drain_energy = list_value[25 * 23 +: 24];
                drain_cell = list_cell[9 * 23 +: 9];
            end
            default: begin
                drain_energy = list_value[25 * 31 +: 24];
                drain_cell = list_cell[9 * 31 +: 9];
            end
        endcase
    end

    genvar p;
    genvar i;
    generate
        for (p = 0; p < 4; p = p + 1) begin : list
            wire        offer;
            wire [23:0] offer_energy;
            wire [8:0]  offer_cell;
            wire [7:0]  above;
            wire        shift_all = drain & (drain_part == p);

            // List 0 takes the drained cells after its own scan
            if (p == 0) begin : merged
                assign offer = in_valid | drain;
                assign offer_energy = drain ? drain_energy : in_energy[23:0];
                assign offer_cell = drain ? drain_cell : in_cell;
            end else begin : scanned
                assign offer = in_valid;
                assign offer_energy = in_energy[24 * p +: 24];
                assign offer_cell = in_cell;
            end

            for (i = 0; i < 8; i = i + 1) begin : slot
                wire [24:0] value = list_value[25 * (8 * p + i) +: 25];
                wire        take = (offer & above[i]) | shift_all;
                wire        slot_clk;
                wire [24:0] value_in;
                wire [8:0]  cell_in;
                reg  [24:0] value_reg;
                reg  [8:0]  cell_reg;

                // An empty slot is below any word. A drained cell ranks
                // above an equal one of its own partition, which came out
                // of the list before it and so has the higher delay or beam.
                // That is the extra low bit.
                if (p == 0) begin : ranked
                    wire [1:0] part = list_part[2 * i +: 2];
                    wire       tie_wins = drain & (part == drain_part);

                    assign above[i] = !value[24] || ({offer_energy, tie_wins} > {value[23:0], 1'b0});
                end else begin : plain
                    assign above[i] = !value[24] || (offer_energy > value[23:0]);
                end

                // The slot is clocked only to take a word or to be emptied
                clock_gate u_slot_gate (
                    .clk(clk),
                    .enable(take | job_done),
                    .scan_en(scan_en),
                    .gated_clk(slot_clk)
                );

                // Slot i takes the offered word, or the content of slot
                // i - 1 when the offered word goes higher up
                if (i == 0) begin : top
                    assign value_in = {1'b1, offer_energy};
                    assign cell_in = offer_cell;

                    if (p == 0) begin : top_part
                        reg [1:0] part_reg;

                        always @(posedge slot_clk) begin
                            part_reg <= offer_part;
                        end

                        assign list_part[1:0] = part_reg;
                    end
                end else begin : shifted
                    wire from_above = above[i - 1] | shift_all;

                    assign value_in = from_above ? list_value[25 * (8 * p + i - 1) +: 25] : {1'b1, offer_energy};
                    assign cell_in = from_above ? list_cell[9 * (8 * p + i - 1) +: 9] : offer_cell;

                    if (p == 0) begin : shifted_part
                        reg [1:0] part_reg;

                        always @(posedge slot_clk) begin
                            part_reg <= from_above ? list_part[2 * (i - 1) +: 2] : offer_part;
                        end

                        assign list_part[2 * i +: 2] = part_reg;
                    end
                end

                always @(posedge slot_clk) begin
                    value_reg <= {value_in[24] & ~job_done, value_in[23:0]};
                    cell_reg <= cell_in;
                end

                assign list_value[25 * (8 * p + i) +: 25] = value_reg;
                assign list_cell[9 * (8 * p + i) +: 9] = cell_reg;
            end
        end
    endgenerate

    // Read-out of list 0, best first
    reg [23:5] out_energy;
    reg [8:0]  out_cell;
    reg [1:0]  out_part;
    integer    k;

    always @(*) begin
        out_energy = list_value[23:5];
        out_cell = list_cell[8:0];
        out_part = list_part[1:0];
        for (k = 1; k < 8; k = k + 1) begin
            if (merge_step[2:0] == k[2:0]) begin
                out_energy = list_value[25 * k + 5 +: 19];
                out_cell = list_cell[9 * k +: 9];
                out_part = list_part[2 * k +: 2];
            end
        end
    end

    reg [18:0] cand_energy;
    reg [2:0]  cand_beam;
    reg [7:0]  cand_delay;

    always @(posedge clk) begin
        if (readout) begin
            cand_energy <= out_energy;
            cand_beam <= {out_part, out_cell[8]};
            cand_delay <= out_cell[7:0];
        end
    end

    // Threshold and result words. A passing cell is held back one step, so
    // the last flag can go on the held word once the next cell fails or the
    // eighth has passed (flush). Cells come best first, so the first failure
    // ends the job.
    wire        pass = cand_energy[18:4] >= threshold;
    reg         flush;
    reg         held_valid;
    reg  [29:0] held_word;

    assign finish = (cand_valid & ~pass) | flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 1'b0;
            held_valid <= 1'b0;
            result_valid <= 1'b0;
            result_job_end <= 1'b0;
        end else begin
            flush <= cand_valid & pass & cand_final;

            if (finish)
                held_valid <= 1'b0;
            else if (cand_valid & pass)
                held_valid <= 1'b1;

            result_valid <= (cand_valid & pass & held_valid) | finish;
            result_job_end <= finish;
        end
    end

    always @(posedge clk) begin
        if (cand_valid & pass)
            held_word <= {cand_beam, cand_delay, cand_energy};

        result_word <= {finish, finish & ~held_valid, held_valid ? held_word : 30'd0};
    end

endmodule
