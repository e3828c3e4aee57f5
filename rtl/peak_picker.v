// Peak picker. After job_done it reads the job's bank in all four partitions,
// one word a cycle each, local beam 0 then 1 and delays upwards, and keeps a
// sorted list of the eight best cells per partition. Lists 1 to 3 are then
// inserted into list 0 one cell a cycle, which leaves the job's eight best
// cells there, and those that reach the threshold leave as result words in
// rank order, the last one flagged.
//
// Insertion takes two stages. In the compare stage an offered word is
// compared with every slot of its list and with the word that the insert
// stage holds; in the insert stage, a cycle later, those registered results
// are steered by where the held word went, which gives the word's place in
// the list as that insertion leaves it. No compare and no slot select share
// a cycle.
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

    // Merge control. The merge starts once the insert stage has taken the
    // last scanned word. Steps 0 to 23 offer the bottom slots of lists 1 to
    // 3 to list 0, worst cell first, in the compare stage, and steps 24 to
    // 31, a cycle later, read list 0 out, best cell first.
    reg        in_last_d;
    reg        merge_active;
    reg  [4:0] merge_step;
    reg        readout_d;
    reg  [2:0] read_index;
    reg        read_final;
    reg        cand_valid;
    reg        cand_final;

    wire       readout = merge_active & merge_step[4] & merge_step[3];
    wire       drain = merge_active & ~(merge_step[4] & merge_step[3]);
    wire [1:0] drain_part = merge_step[4:3] + 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_last_d <= 1'b0;
            merge_active <= 1'b0;
            readout_d <= 1'b0;
            cand_valid <= 1'b0;
        end else if (finish) begin
            in_last_d <= 1'b0;
            merge_active <= 1'b0;
            readout_d <= 1'b0;
            cand_valid <= 1'b0;
        end else begin
            in_last_d <= in_last;

            if (in_last_d)
                merge_active <= 1'b1;
            else if (merge_step == 5'd31)
                merge_active <= 1'b0;

            readout_d <= readout;
            cand_valid <= readout_d;
        end
    end

    always @(posedge clk) begin
        if (in_last_d)
            merge_step <= 5'd0;
        else if (merge_active)
            merge_step <= merge_step + 5'd1;

        read_index <= merge_step[2:0];
        read_final <= merge_step == 5'd31;
        cand_final <= read_final;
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

    // Partition of the word that list 0's insert stage holds
    reg  [1:0]  held_part;

    always @(posedge clk) begin
        held_part <= offer_part;
    end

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
            // Compare stage
            wire        offer;
            wire [23:0] offer_energy;
            wire [8:0]  offer_cell;
            wire [7:0]  cmp;
            wire        cmp_held;
            wire        shift_all = drain & (drain_part == p);

            // Insert stage: the held word, the registered compares, and
            // the slots that took the word before it
            reg         ins_valid;
            reg  [23:0] ins_energy;
            reg  [8:0]  ins_cell;
            reg  [7:0]  ins_cmp;
            reg         ins_cmp_held;
            reg  [7:0]  took;
            wire [7:0]  above;
            wire [7:0]  take_word = {8{ins_valid}} & above;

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

            // The held word is always filled. A drained cell ranks above an
            // equal one of its own partition, which came out of the list
            // before it and so has the higher delay or beam. That is the
            // extra low bit.
            if (p == 0) begin : held_ranked
                wire tie_wins = drain & (held_part == drain_part);

                assign cmp_held = {offer_energy, tie_wins} > {ins_energy, 1'b0};
            end else begin : held_plain
                assign cmp_held = offer_energy > ins_energy;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ins_valid <= 1'b0;
                    took <= 8'd0;
                end else begin
                    ins_valid <= offer;
                    took <= take_word;
                end
            end

            always @(posedge clk) begin
                ins_energy <= offer_energy;
                ins_cell <= offer_cell;
                ins_cmp <= cmp;
                ins_cmp_held <= cmp_held;
            end

            for (i = 0; i < 8; i = i + 1) begin : slot
                wire [24:0] value = list_value[25 * (8 * p + i) +: 25];
                wire        take = take_word[i] | shift_all;
                wire        slot_clk;
                wire [24:0] value_in;
                wire [8:0]  cell_in;
                reg  [24:0] value_reg;
                reg  [8:0]  cell_reg;

                // An empty slot is below any word
                if (p == 0) begin : ranked
                    wire [1:0] part = list_part[2 * i +: 2];
                    wire       tie_wins = drain & (part == drain_part);

                    assign cmp[i] = !value[24] || ({offer_energy, tie_wins} > {value[23:0], 1'b0});
                end else begin : plain
                    assign cmp[i] = !value[24] || (offer_energy > value[23:0]);
                end

                // Where the previous word went, slot i now holds what slot
                // i - 1 held (below it), that word (at its place) or its
                // own content (above it)
                if (i == 0) begin : top_rank
                    assign above[i] = took[i] ? ins_cmp_held : ins_cmp[i];
                end else begin : lower_rank
                    assign above[i] = took[i - 1] ? ins_cmp[i - 1] : took[i] ? ins_cmp_held : ins_cmp[i];
                end

                // The slot is clocked only to take a word or to be emptied
                clock_gate u_slot_gate (
                    .clk(clk),
                    .enable(take | job_done),
                    .scan_en(scan_en),
                    .gated_clk(slot_clk)
                );

                // Slot i takes the held word, or the content of slot i - 1
                // when the held word goes higher up
                if (i == 0) begin : top
                    assign value_in = {1'b1, ins_energy};
                    assign cell_in = ins_cell;

                    if (p == 0) begin : top_part
                        reg [1:0] part_reg;

                        always @(posedge slot_clk) begin
                            part_reg <= held_part;
                        end

                        assign list_part[1:0] = part_reg;
                    end
                end else begin : shifted
                    wire from_above = above[i - 1] | shift_all;

                    assign value_in = from_above ? list_value[25 * (8 * p + i - 1) +: 25] : {1'b1, ins_energy};
                    assign cell_in = from_above ? list_cell[9 * (8 * p + i - 1) +: 9] : ins_cell;

                    if (p == 0) begin : shifted_part
                        reg [1:0] part_reg;

                        always @(posedge slot_clk) begin
                            part_reg <= from_above ? list_part[2 * (i - 1) +: 2] : held_part;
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
            if (read_index == k[2:0]) begin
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
        if (readout_d) begin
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
