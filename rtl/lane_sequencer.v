// Job sample count and update cycles of the lane array.
// Each sample of a job starts a pass of 16 update cycles. After the job's last
// sample one more pass runs without updates, so the lanes of dwell phase 15
// can hand their last dwell to the dump path. The pass controls are given one
// cycle ahead for the broadcast registers and as they stand for the dump path.
module lane_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sample_valid,
    input  wire        job_start,
    input  wire        code_shift,
    input  wire        job_bank,
    input  wire [7:0]  job_dwells,
    output reg  [3:0]  next_cycle,
    output wire [3:0]  next_phase,
    output wire [2:0]  next_chip_select,
    output reg  [15:0] cell_enable,
    output wire        dump_active,
    output wire        dump_first,
    output wire [3:0]  dump_phase,
    output wire [3:0]  dump_cycle,
    output reg         active_bank
);

    reg        pass_run;
    reg        pass_update;
    reg        pass_even;
    reg [3:0]  pass_cycle;
    reg [11:0] pass_sample;
    reg        job_active;
    reg        flush_pending;
    reg [7:0]  dwells;

    // Pass starts
    wire        new_job = sample_valid & job_start;
    wire        sample_start = sample_valid & (job_start | job_active);
    wire [7:0]  start_dwells = new_job ? job_dwells : dwells;
    wire [11:0] sample_index = new_job ? 12'd0 : pass_sample + 12'd1;
    wire        last_sample = (sample_index == {start_dwells, 4'he});
    wire        pass_end = pass_run & (pass_cycle == 4'd15);
    wire        flush_start = pass_end & flush_pending;

    reg        next_run;
    reg        next_update;
    reg        next_even;
    reg [11:0] next_sample;

    always @(*) begin
        next_run = pass_run;
        next_update = pass_update;
        next_even = pass_even;
        next_sample = pass_sample;
        next_cycle = pass_cycle;
        if (sample_start) begin
            next_run = 1'b1;
            next_update = 1'b1;
            next_even = code_shift;
            next_sample = sample_index;
            next_cycle = 4'd0;
        end else if (flush_start) begin
            next_update = 1'b0;
            next_sample = sample_index;
            next_cycle = 4'd0;
        end else if (pass_end) begin
            next_run = 1'b0;
        end else if (pass_run) begin
            next_cycle = pass_cycle + 4'd1;
        end
    end

    // Chip position of the cell, ceil(m/2) after a shift and floor(m/2) otherwise
    assign next_chip_select = {1'b0, next_cycle[2:1]} + {2'd0, next_cycle[0] & next_even};
    assign next_phase = next_sample[3:0];

    // Pass state
    always @(posedge clk) begin
        if (!rst_n) begin
            pass_run <= 1'b0;
            job_active <= 1'b0;
            flush_pending <= 1'b0;
            cell_enable <= 16'd0;
        end else begin
            pass_run <= next_run;
            cell_enable <= (next_run & next_update) ? (16'd1 << next_cycle) : 16'd0;
            if (sample_start) begin
                job_active <= ~last_sample;
                flush_pending <= last_sample;
            end else if (flush_start) begin
                flush_pending <= 1'b0;
            end
        end
    end

    // Pass data, read only while a pass runs
    always @(posedge clk) begin
        pass_update <= next_update;
        pass_even <= next_even;
        pass_sample <= next_sample;
        pass_cycle <= next_cycle;
        if (new_job) begin
            dwells <= job_dwells;
            active_bank <= job_bank;
        end
    end

    // Dumps: the dwells ended in the sample before, from the second block of 16 samples on
    assign dump_active = pass_run & (pass_sample[11:4] != 8'd0);
    assign dump_first = (pass_sample[11:4] == 8'd1);
    assign dump_phase = pass_sample[3:0];
    assign dump_cycle = pass_cycle;

endmodule
