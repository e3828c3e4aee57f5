// Peak picker. After job_done it reads the job's bank in all four partitions,
// one word a cycle each, local beam 0 then 1 and delays upwards, and keeps a
// sorted list of the eight best cells per partition. The four lists are then
// merged one cell a cycle, best first, and the cells that reach the job's
// threshold leave as result words, the last one flagged.
module peak_picker #(
    parameter READ_LATENCY = 7
) (
    input  wire        clk,
    input  wire        rst_n,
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

    // Merge control
    reg       merge_active;
    reg [2:0] merge_step;
    reg       cand_valid;
    reg       cand_final;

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
            else if (merge_step == 3'd7)
                merge_active <= 1'b0;

            cand_valid <= merge_active;
        end
    end

    always @(posedge clk) begin
        if (in_last)
            merge_step <= 3'd0;
        else if (merge_active)
            merge_step <= merge_step + 3'd1;

        cand_final <= merge_step == 3'd7;
    end

    // Sorted lists, eight slots per partition with slot 0 the best. A slot
    // holds {filled, energy} and the cell address {local beam, delay}. Within
    // a partition the scan order is also the tie-break order, so a new word
    // goes above a slot only when its energy is strictly greater.
    reg  [32 * 25 - 1:0] list_value;
    reg  [32 * 9 - 1:0]  list_cell;
    wire [32 * 25 - 1:0] value_next;
    wire [32 * 9 - 1:0]  cell_next;
    wire [3:0]           winner;

    genvar p;
    genvar i;
    generate
        for (p = 0; p < 4; p = p + 1) begin : list
            wire [24:0] arriving = {1'b1, in_energy[24 * p +: 24]};
            wire [7:0]  above;
            wire        pop = merge_active & winner[p];

            for (i = 0; i < 8; i = i + 1) begin : slot
                wire [24:0] value = list_value[25 * (8 * p + i) +: 25];
                wire [8:0]  location = list_cell[9 * (8 * p + i) +: 9];
                wire [24:0] value_in;
                wire [8:0]  cell_in;
                wire [24:0] value_below;
                wire [8:0]  cell_below;

                assign above[i] = arriving > value;

                // Slot i takes the new word, or the content of slot i - 1
                // when the new word goes higher up
                if (i == 0) begin : top
                    assign value_in = arriving;
                    assign cell_in = in_cell;
                end else begin : shifted
                    assign value_in = above[i - 1] ? list_value[25 * (8 * p + i - 1) +: 25] : arriving;
                    assign cell_in = above[i - 1] ? list_cell[9 * (8 * p + i - 1) +: 9] : in_cell;
                end

                if (i == 7) begin : bottom
                    assign value_below = value;
                    assign cell_below = location;
                end else begin : inner
                    assign value_below = list_value[25 * (8 * p + i + 1) +: 25];
                    assign cell_below = list_cell[9 * (8 * p + i + 1) +: 9];
                end

                assign value_next[25 * (8 * p + i) +: 25] =
                    job_done ? {1'b0, value[23:0]} :
                    (in_valid & above[i]) ? value_in :
                    pop ? value_below :
                    value;
                assign cell_next[9 * (8 * p + i) +: 9] =
                    (in_valid & above[i]) ? cell_in :
                    pop ? cell_below :
                    location;
            end
        end
    endgenerate

    always @(posedge clk) begin
        list_value <= value_next;
        list_cell <= cell_next;
    end

    // Merge of the list heads. Every list holds eight cells and only eight
    // are taken, so no head is empty while the merge runs. On equal energy
    // the lower partition wins, because its beams are the lower ones.
    wire [23:0] head0 = list_value[25 * 0 +: 24];
    wire [23:0] head1 = list_value[25 * 8 +: 24];
    wire [23:0] head2 = list_value[25 * 16 +: 24];
    wire [23:0] head3 = list_value[25 * 24 +: 24];
    wire [8:0]  head_cell0 = list_cell[9 * 0 +: 9];
    wire [8:0]  head_cell1 = list_cell[9 * 8 +: 9];
    wire [8:0]  head_cell2 = list_cell[9 * 16 +: 9];
    wire [8:0]  head_cell3 = list_cell[9 * 24 +: 9];

    wire wins01 = head0 >= head1;
    wire wins02 = head0 >= head2;
    wire wins03 = head0 >= head3;
    wire wins12 = head1 >= head2;
    wire wins13 = head1 >= head3;
    wire wins23 = head2 >= head3;

    assign winner[0] = wins01 & wins02 & wins03;
    assign winner[1] = ~wins01 & wins12 & wins13;
    assign winner[2] = ~wins02 & ~wins12 & wins23;
    assign winner[3] = ~wins03 & ~wins13 & ~wins23;

    reg [18:0] cand_energy;
    reg [2:0]  cand_beam;
    reg [7:0]  cand_delay;

    wire [8:0] winner_cell = ({9{winner[0]}} & head_cell0)
                           | ({9{winner[1]}} & head_cell1)
                           | ({9{winner[2]}} & head_cell2)
                           | ({9{winner[3]}} & head_cell3);

    always @(posedge clk) begin
        if (merge_active) begin
            cand_energy <= ({19{winner[0]}} & head0[23:5])
                         | ({19{winner[1]}} & head1[23:5])
                         | ({19{winner[2]}} & head2[23:5])
                         | ({19{winner[3]}} & head3[23:5]);
            cand_beam <= {winner[3] | winner[2], winner[3] | winner[1], winner_cell[8]};
            cand_delay <= winner_cell[7:0];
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
