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
    output reg  [15:0] next_dwell_start,
    output wire [2:0]  next_chip_select,
    output reg  [15:0] cell_enable,
    output reg         dump_active,
    output reg         dump_first,
    output reg  [15:0] dump_phase,
    output reg  [3:0]  dump_cycle,
    output reg         active_bank
);

    reg        pass_run;
    reg        pass_update;
    reg        pass_even;
    reg [3:0]  pass_cycle;
    reg [11:0] pass_sample;
    reg [15:0] pass_dwell_start;
    reg        job_active;
    reg        flush_pending;
    reg [7:0]  dwells;

    // Index of the sample after this one, ready long before it arrives
    reg [11:0] following;
    reg        following_last;

    // Pass starts
    wire new_job = sample_valid & job_start;
    wire sample_start = sample_valid & (job_start | job_active);
    wire last_sample = ~new_job & following_last;
    wire pass_end = pass_run & (pass_cycle == 4'd15);
    wire flush_start = pass_end & flush_pending;

    reg        next_run;
    reg        next_update;
    reg        next_even;
    reg [11:0] next_sample;

    always @(*) begin
        next_run = pass_run;
        next_update = pass_update;
        next_even = pass_even;
        next_sample = pass_sample;
        next_dwell_start = pass_dwell_start;
        next_cycle = pass_cycle;
        if (sample_start | flush_start) begin
            next_run = 1'b1;
            next_update = sample_start;
            next_even = code_shift;
            next_sample = new_job ? 12'd0 : following;
            next_dwell_start = new_job ? 16'd1 : {pass_dwell_start[14:0], pass_dwell_start[15]};
            next_cycle = 4'd0;
        end else if (pass_end) begin
            next_run = 1'b0;
        end else if (pass_run) begin
            next_cycle = pass_cycle + 4'd1;
        end
    end

    // Chip position of the cell, ceil(m/2) after a shift and floor(m/2) otherwise
    assign next_chip_select = {1'b0, next_cycle[2:1]} + {2'd0, next_cycle[0] & next_even};

    // Pass state
    always @(posedge clk) begin
        if (!rst_n) begin
            pass_run <= 1'b0;
            job_active <= 1'b0;
            flush_pending <= 1'b0;
            cell_enable <= 16'd0;
            dump_active <= 1'b0;
        end else begin
            pass_run <= next_run;
            cell_enable <= (next_run & next_update) ? (16'd1 << next_cycle) : 16'd0;
            dump_active <= next_run & (next_sample[11:4] != 8'd0);
            if (sample_start) begin
                job_active <= ~last_sample;
                flush_pending <= last_sample;
            end else if (flush_start) begin
                flush_pending <= 1'b0;
            end
        end
    end

    // Pass data, read only while a pass runs
    // The broadcast registers load the same values, and synthesis would
    // otherwise merge these into one of them far from the sequencer.
    (* keep *)
    always @(posedge clk) begin
        pass_update <= next_update;
        pass_even <= next_even;
        pass_sample <= next_sample;
        pass_dwell_start <= next_dwell_start;
        pass_cycle <= next_cycle;
        following <= pass_sample + 12'd1;
        following_last <= (pass_sample + 12'd1 == {dwells, 4'he});
        if (new_job) begin
            dwells <= job_dwells;
            active_bank <= job_bank;
        end
    end

    // Dump controls, a copy of their own beside the dump bus
    // Dumps take the dwells that ended in the sample before, from the second
    // block of 16 samples on. The phase selects 220 dump muxes, so it comes
    // in four copies, for the I and Q bits of the lanes below 16 and above.
    (* keep *)
    always @(posedge clk) begin
        dump_first <= (next_sample[11:4] == 8'd1);
        dump_phase <= {4{next_sample[3:0]}};
        dump_cycle <= next_cycle;
    end

endmodule
