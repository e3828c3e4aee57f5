// Job sequencer: job queue, code generator hand-over and job control.
// The head job is read from the queue SRAM into the waiting generator, which
// tracks 128 chips behind the job's code phase at the latest sample. Once the
// running job has left the code window, the waiting generator refills the
// window at one chip a cycle until it is current, and the next sample that
// finds the job allowed to start becomes its sample 0. The generators swap
// roles at every start, and job_done follows the job's last sample after the
// partitions' completion bound.
module job_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sample_valid,
    input  wire [16:0] sample_index,
    input  wire        sample_jump,
    input  wire        run,
    input  wire        push_valid,
    input  wire [63:0] push_word,
    output reg         push_refused_dwells,
    output reg         push_refused_window,
    output reg         push_refused_full,
    output reg  [8:0]  queue_count,
    output wire        job_running,
    output reg  [16:0] job_start_index,
    output reg  [7:0]  job_start_count,
    input  wire        room_for_job,
    input  wire        picker_busy,
    input  wire        picker_bank,
    output reg         job_started,
    output reg         job_done,
    output wire        job_done_bank,
    output reg  [14:0] job_done_threshold,
    output reg         queue_enable,
    output reg         queue_write,
    output reg  [7:0]  queue_address,
    output reg  [63:0] queue_write_data,
    input  wire [63:0] queue_read_data,
    output reg         code_shift,
    output reg  [1:0]  code_chip,
    output reg         job_start,
    output reg         job_bank,
    output reg  [7:0]  job_dwells
);

    localparam [16:0] FRAME_SAMPLES = 17'd76800;
    localparam [15:0] LAST_CHIP = 16'd38399;
    localparam [15:0] WINDOW_CHIPS = 16'd128;

    // The first refill chip reaches the partition pins 17 cycles after the
    // job's last sample, once the lanes have made their 16 updates with it.
    localparam [4:0] WINDOW_HOLD = 5'd15;

    // job_done leaves 50 cycles after the last sample's code_shift, which is
    // 48 cycles after the partitions capture it, the bound for their last
    // profile write.
    localparam [5:0] DONE_DELAY = 6'd50;

    localparam [2:0] NEXT_EMPTY = 3'd0;
    localparam [2:0] NEXT_READ = 3'd1;
    localparam [2:0] NEXT_SETTLE = 3'd2;
    localparam [2:0] NEXT_PREPARE = 3'd3;
    localparam [2:0] NEXT_REFILL = 3'd4;
    localparam [2:0] NEXT_READY = 3'd5;

    reg [2:0]  next_state;
    reg [1:0]  next_wait;
    reg [16:0] next_window;
    reg [7:0]  next_dwells;
    reg [14:0] next_threshold;
    reg        next_bank;

    // Push checks
    wire dwells_zero = (push_word[48:41] == 8'd0);
    wire window_range = (push_word[40:24] >= FRAME_SAMPLES);
    wire queue_full = queue_count[8];
    wire push_accept = push_valid && !dwells_zero && !window_range && !queue_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_refused_dwells <= 1'b0;
            push_refused_window <= 1'b0;
            push_refused_full <= 1'b0;
        end else begin
            push_refused_dwells <= push_valid && dwells_zero;
            push_refused_window <= push_valid && !dwells_zero && window_range;
            push_refused_full <= push_valid && !dwells_zero && !window_range && queue_full;
        end
    end

    // Queue pointers and SRAM port
    // A push takes the port before a head read, which then follows a cycle
    // later and so always sees the written word. The count holds every job
    // pushed and not yet started, so with no job waiting it equals the SRAM's
    // fill.
    reg  [7:0] write_pointer;
    reg  [7:0] read_pointer;
    reg        start_now;
    wire       head_request = (next_state == NEXT_EMPTY) && (queue_count != 9'd0) && !push_accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            queue_count <= 9'd0;
            queue_enable <= 1'b0;
            queue_write <= 1'b0;
            queue_address <= 8'd0;
        end else begin
            if (push_accept)
                write_pointer <= write_pointer + 8'd1;
            if (head_request)
                read_pointer <= read_pointer + 8'd1;
            if (push_accept && !start_now)
                queue_count <= queue_count + 9'd1;
            else if (start_now && !push_accept)
                queue_count <= queue_count - 9'd1;
            queue_enable <= push_accept || head_request;
            queue_write <= push_accept;
            if (push_accept)
                queue_address <= write_pointer;
            else if (head_request)
                queue_address <= read_pointer;
        end
    end

    always @(posedge clk) begin
        if (push_accept)
            queue_write_data <= push_word;
    end

    // Code phase of the latest sample for the waiting job
    // phase is (n - W) mod 76800; chip_now is floor(phase / 2).
    wire [17:0] offset = {1'b0, sample_index} - {1'b0, next_window};
    wire [16:0] offset_wrapped = offset[16:0] + FRAME_SAMPLES;

    reg [16:0] phase;
    reg        phase_valid;
    reg        phase_jump;

    always @(posedge clk) begin
        phase <= offset[17] ? offset_wrapped : offset[16:0];
    end

    wire [15:0] chip_now = phase[16:1];
    wire [15:0] chip_after = (chip_now == LAST_CHIP) ? 16'd0 : chip_now + 16'd1;
    wire [15:0] chip_early = (chip_now < WINDOW_CHIPS) ? chip_now + LAST_CHIP + 16'd1 - WINDOW_CHIPS : chip_now - WINDOW_CHIPS;

    // ready_chip: generator index once the window holds the newest chip.
    // start_chip: generator index that lets this sample be job sample 0.
    // prepare_chip: index at which a refill of 129 chips may begin.
    reg [15:0] ready_chip;
    reg [15:0] start_chip;
    reg [15:0] prepare_chip;
    reg        phase_odd;
    reg        stage_valid;
    reg        stage_jump;

    always @(posedge clk) begin
        ready_chip <= chip_after;
        start_chip <= phase[0] ? chip_after : chip_now;
        prepare_chip <= chip_early;
        phase_odd <= phase[0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            phase_jump <= 1'b0;
            stage_valid <= 1'b0;
            stage_jump <= 1'b0;
        end else begin
            phase_valid <= sample_valid;
            phase_jump <= sample_jump;
            stage_valid <= phase_valid;
            stage_jump <= phase_jump;
        end
    end

    // Code generators
    reg         run_generator;
    reg         wait_load;
    reg         wait_restart;
    reg         wait_step;
    reg         wait_jump;
    reg         run_step;
    wire [1:0]  generator_chip [0:1];

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_generator
            localparam [0:0] SELF = g;
            wire waiting = (run_generator != SELF);

            long_code_generator u_generator (
                .clk(clk),
                .rst_n(rst_n),
                .load(waiting && wait_load),
                .code(queue_read_data[23:0]),
                .restart(waiting && wait_restart),
                .step(waiting ? wait_step : run_step),
                .jump(waiting && wait_jump),
                .chip(generator_chip[g])
            );
        end
    endgenerate

    // The waiting generator's index is shadowed here, so that the approach and
    // refill decisions do not wait for the generator select.
    reg [15:0] wait_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            wait_index <= 16'd0;
        else if (wait_load || wait_restart || (wait_step && wait_index == LAST_CHIP))
            wait_index <= 16'd0;
        else if (wait_jump)
            wait_index <= wait_index + 16'd32;
        else if (wait_step)
            wait_index <= wait_index + 16'd1;
    end

    wire [1:0]  wait_chip = run_generator ? generator_chip[0] : generator_chip[1];
    wire [1:0]  run_chip = run_generator ? generator_chip[1] : generator_chip[0];

    // Approach to the prepare index
    // The gap to the prepare index is compared a cycle ahead and registered,
    // and the move then made is taken off it, to keep the subtraction out of
    // the generators' control path. The target only grows between loads, so
    // the registered gap never lets the generator pass it. A timebase load
    // reaches the gap flags a cycle after stage_jump, so in that cycle the
    // generator makes no move and the state stays.
    localparam [1:0] MOVE_HOLD = 2'd0;
    localparam [1:0] MOVE_STEP = 2'd1;
    localparam [1:0] MOVE_JUMP = 2'd2;
    localparam [1:0] MOVE_RESTART = 2'd3;

    wire [16:0] prepare_gap = {1'b0, prepare_chip} - {1'b0, wait_index};

    reg       gap_negative;
    reg       gap_one_up;
    reg       gap_two_up;
    reg       gap_jump_up;
    reg       gap_jump_one_up;
    reg       gap_two_jumps_up;
    reg [1:0] last_move;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_move <= MOVE_HOLD;
        else if (wait_load || wait_restart)
            last_move <= MOVE_RESTART;
        else if (wait_jump)
            last_move <= MOVE_JUMP;
        else if (wait_step)
            last_move <= MOVE_STEP;
        else
            last_move <= MOVE_HOLD;
    end

    always @(posedge clk) begin
        gap_negative <= prepare_gap[16];
        gap_one_up <= !prepare_gap[16] && (prepare_gap != 17'd0);
        gap_two_up <= !prepare_gap[16] && (prepare_gap[15:1] != 15'd0);
        gap_jump_up <= !prepare_gap[16] && (prepare_gap[15:5] != 11'd0);
        gap_jump_one_up <= !prepare_gap[16] && (prepare_gap[15:0] > 16'd32);
        gap_two_jumps_up <= !prepare_gap[16] && (prepare_gap[15:6] != 10'd0);
    end

    // Gap left after the last move: at least 32, at least 1, or none
    reg gap_far;
    reg gap_near;

    always @* begin
        case (last_move)
            MOVE_STEP: begin
                gap_far = gap_jump_one_up;
                gap_near = gap_two_up;
            end
            MOVE_JUMP: begin
                gap_far = gap_two_jumps_up;
                gap_near = gap_jump_one_up;
            end
            default: begin
                gap_far = gap_jump_up;
                gap_near = gap_one_up;
            end
        endcase
    end

    // Running job
    reg        run_active;
    reg        run_shift;
    reg [11:0] run_count;
    reg [4:0]  hold_count;
    reg [5:0]  done_count;

    wire window_free = !run_active && (hold_count == 5'd0);
    wire run_last = (run_count == {job_dwells, 4'd14});
    wire start_allowed = run && room_for_job && !(picker_busy && (picker_bank == next_bank));

    // Per-cycle decision
    reg [2:0] state_after;
    reg       shift_out;
    reg       chip_from_wait;

    always @* begin
        state_after = next_state;
        wait_load = 1'b0;
        wait_restart = 1'b0;
        wait_step = 1'b0;
        wait_jump = 1'b0;
        run_step = 1'b0;
        shift_out = 1'b0;
        chip_from_wait = 1'b0;
        start_now = 1'b0;

        if (run_active && stage_valid) begin
            shift_out = run_shift;
            run_step = run_shift;
        end

        case (next_state)
            NEXT_EMPTY: begin
                if (head_request)
                    state_after = NEXT_READ;
            end
            NEXT_READ: begin
                if (next_wait == 2'd2) begin
                    wait_load = 1'b1;
                    state_after = NEXT_SETTLE;
                end
            end
            NEXT_SETTLE: begin
                // The phase stages and then the gap flags take in the new window.
                if (next_wait == 2'd2)
                    state_after = NEXT_PREPARE;
            end
            NEXT_PREPARE: begin
                // After a restart the registered gap is a cycle old, and in a
                // timebase load's stage cycle it still holds the old target,
                // so we wait.
                if (last_move != MOVE_RESTART && !(stage_valid && stage_jump)) begin
                    if (gap_negative)
                        wait_restart = 1'b1;
                    else if (gap_far)
                        wait_jump = 1'b1;
                    else if (gap_near)
                        wait_step = 1'b1;
                    else if (window_free)
                        state_after = NEXT_REFILL;
                end
            end
            NEXT_REFILL: begin
                if (stage_valid && stage_jump) begin
                    state_after = NEXT_PREPARE;
                end else if (wait_index == ready_chip) begin
                    state_after = NEXT_READY;
                end else begin
                    shift_out = 1'b1;
                    chip_from_wait = 1'b1;
                    wait_step = 1'b1;
                end
            end
            default: begin
                // Ready: a sample that does not fit the window follows a timebase load.
                if (stage_valid) begin
                    if (stage_jump || wait_index != start_chip) begin
                        state_after = NEXT_PREPARE;
                    end else begin
                        shift_out = !phase_odd;
                        chip_from_wait = 1'b1;
                        wait_step = !phase_odd;
                        if (start_allowed) begin
                            start_now = 1'b1;
                            state_after = NEXT_EMPTY;
                        end
                    end
                end
            end
        endcase
    end

    // Waiting job
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_state <= NEXT_EMPTY;
            next_wait <= 2'd0;
            next_bank <= 1'b0;
        end else begin
            next_state <= state_after;
            if (state_after != next_state)
                next_wait <= 2'd0;
            else
                next_wait <= next_wait + 2'd1;
            if (start_now)
                next_bank <= !next_bank;
        end
    end

    always @(posedge clk) begin
        if (wait_load) begin
            next_window <= queue_read_data[40:24];
            next_dwells <= queue_read_data[48:41];
            next_threshold <= queue_read_data[63:49];
        end
    end

    // Job start, samples and end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_generator <= 1'b0;
            run_active <= 1'b0;
            run_shift <= 1'b0;
            run_count <= 12'd0;
            hold_count <= 5'd0;
            done_count <= 6'd0;
            job_done <= 1'b0;
            job_started <= 1'b0;
            job_start_index <= 17'd0;
            job_start_count <= 8'd0;
            job_bank <= 1'b0;
            job_dwells <= 8'd0;
            job_done_threshold <= 15'd0;
        end else begin
            job_started <= start_now;
            job_done <= (done_count == 6'd1);
            if (done_count != 6'd0)
                done_count <= done_count - 6'd1;
            if (hold_count != 5'd0)
                hold_count <= hold_count - 5'd1;

            if (start_now) begin
                run_generator <= !run_generator;
                run_active <= 1'b1;
                run_shift <= phase_odd;
                run_count <= 12'd1;
                job_start_index <= sample_index;
                job_start_count <= job_start_count + 8'd1;
                job_bank <= next_bank;
                job_dwells <= next_dwells;
                job_done_threshold <= next_threshold;
            end else if (run_active && stage_valid) begin
                run_shift <= !run_shift;
                run_count <= run_count + 12'd1;
                if (run_last) begin
                    run_active <= 1'b0;
                    hold_count <= WINDOW_HOLD;
                    done_count <= DONE_DELAY;
                end
            end
        end
    end

    assign job_done_bank = job_bank;
    assign job_running = run_active || (done_count != 6'd0);

    // Partition job control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_shift <= 1'b0;
            code_chip <= 2'd0;
            job_start <= 1'b0;
        end else begin
            code_shift <= shift_out;
            code_chip <= chip_from_wait ? wait_chip : run_chip;
            job_start <= start_now;
        end
    end

endmodule
