// Sawyer-PS top: stations, beamformer, timebase, sequencer, picker and ports.
// The north bus passes three stations down the spine to the south pins, and
// station 2 feeds the beamformer in the band. Each partition has its own
// group of registers beside its pins, so every signal between the top and a
// partition is registered on both sides of the channel.
module sawyer_ps (
    input  wire         clk,
    input  wire         cpu_clk,
    input  wire         rst_n,
    input  wire         cpu_rst_n,
    input  wire [127:0] north_sample,
    input  wire         north_valid,
    input  wire         north_slot,
    output wire [127:0] south_sample,
    output wire         south_valid,
    output wire         south_slot,
    output wire [31:0]  report_data,
    output wire         report_valid,
    input  wire         report_ready,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [22:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [22:0]  scan_out
);

    // Core reset
    wire core_rst_n;

    reset_sync u_core_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    // North capture, station 1
    reg [127:0] station1_sample;
    reg         station1_valid;
    reg         station1_slot;

    always @(posedge clk) begin
        station1_sample <= north_sample;
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            station1_valid <= 1'b0;
            station1_slot <= 1'b0;
        end else begin
            station1_valid <= north_valid;
            station1_slot <= north_slot;
        end
    end

    // Station 2, band centre
    reg [127:0] station2_sample;
    reg         station2_valid;
    reg         station2_slot;

    always @(posedge clk) begin
        station2_sample <= station1_sample;
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            station2_valid <= 1'b0;
            station2_slot <= 1'b0;
        end else begin
            station2_valid <= station1_valid;
            station2_slot <= station1_slot;
        end
    end

    // Station 3, south edge
    reg [127:0] station3_sample;
    reg         station3_valid;
    reg         station3_slot;

    always @(posedge clk) begin
        station3_sample <= station2_sample;
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            station3_valid <= 1'b0;
            station3_slot <= 1'b0;
        end else begin
            station3_valid <= station2_valid;
            station3_slot <= station2_slot;
        end
    end

    assign south_sample = station3_sample;
    assign south_valid = station3_valid;
    assign south_slot = station3_slot;

    // Beamformer
    wire        beam_valid;
    wire [95:0] beam;

    beamformer u_beamformer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .sample_valid(station2_valid),
        .sample(station2_sample),
        .beam_valid(beam_valid),
        .beam(beam)
    );

    // Register port and control registers
    wire        access_valid;
    wire        access_write;
    wire [11:0] access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;
    wire        run;
    wire        slot_next_write;
    wire [3:0]  slot_next_value;
    wire        push_valid;
    wire [63:0] push_word;

    register_port u_register_port (
        .cpu_clk(cpu_clk),
        .cpu_rst_n(cpu_rst_n),
        .clk(clk),
        .core_rst_n(core_rst_n),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .access_rdata(access_rdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata)
    );

    wire [8:0]  queue_count;
    wire        job_running;
    wire        push_refused_dwells;
    wire        push_refused_window;
    wire        push_refused_full;
    wire [3:0]  timebase_slot;
    wire [12:0] timebase_sample;
    wire        timebase_load_pending;
    wire        error_spacing;
    wire        error_slot_mismatch;
    wire [16:0] job_start_index;
    wire [7:0]  job_start_count;
    wire [8:0]  result_count;
    wire        picker_busy;
    wire [15:0] jobs_done;

    control_registers u_control_registers (
        .clk(clk),
        .rst_n(core_rst_n),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .queue_count(queue_count),
        .job_running(job_running),
        .push_refused_dwells(push_refused_dwells),
        .push_refused_window(push_refused_window),
        .push_refused_full(push_refused_full),
        .timebase_slot(timebase_slot),
        .timebase_sample(timebase_sample),
        .timebase_load_pending(timebase_load_pending),
        .error_spacing(error_spacing),
        .error_slot_mismatch(error_slot_mismatch),
        .job_start_index(job_start_index),
        .job_start_count(job_start_count),
        .result_count(result_count),
        .picker_busy(picker_busy),
        .jobs_done(jobs_done),
        .access_rdata(access_rdata),
        .run(run),
        .slot_next_write(slot_next_write),
        .slot_next_value(slot_next_value),
        .push_valid(push_valid),
        .push_word(push_word)
    );

    // Frame timebase
    wire        sample_valid;
    wire [16:0] sample_index;
    wire        sample_jump;

    frame_timebase u_timebase (
        .clk(clk),
        .rst_n(core_rst_n),
        .north_valid(station1_valid),
        .north_slot(station1_slot),
        .slot_next_write(slot_next_write),
        .slot_next_value(slot_next_value),
        .timebase_slot(timebase_slot),
        .timebase_sample(timebase_sample),
        .timebase_load_pending(timebase_load_pending),
        .error_spacing(error_spacing),
        .error_slot_mismatch(error_slot_mismatch),
        .sample_valid(sample_valid),
        .sample_index(sample_index),
        .sample_jump(sample_jump)
    );

    // Job sequencer and job queue
    wire        room_for_job;
    wire        picker_bank;
    wire        job_started;
    wire        job_done;
    wire        job_done_bank;
    wire [14:0] job_done_threshold;
    wire        queue_enable;
    wire        queue_write;
    wire [7:0]  queue_address;
    wire [63:0] queue_write_data;
    wire [63:0] queue_read_data;
    wire        code_shift;
    wire [1:0]  code_chip;
    wire        job_start;
    wire        job_bank;
    wire [7:0]  job_dwells;

    job_sequencer u_sequencer (
        .clk(clk),
        .rst_n(core_rst_n),
        .sample_valid(sample_valid),
        .sample_index(sample_index),
        .sample_jump(sample_jump),
        .run(run),
        .push_valid(push_valid),
        .push_word(push_word),
        .push_refused_dwells(push_refused_dwells),
        .push_refused_window(push_refused_window),
        .push_refused_full(push_refused_full),
        .queue_count(queue_count),
        .job_running(job_running),
        .job_start_index(job_start_index),
        .job_start_count(job_start_count),
        .room_for_job(room_for_job),
        .picker_busy(picker_busy),
        .picker_bank(picker_bank),
        .job_started(job_started),
        .job_done(job_done),
        .job_done_bank(job_done_bank),
        .job_done_threshold(job_done_threshold),
        .queue_enable(queue_enable),
        .queue_write(queue_write),
        .queue_address(queue_address),
        .queue_write_data(queue_write_data),
        .queue_read_data(queue_read_data),
        .code_shift(code_shift),
        .code_chip(code_chip),
        .job_start(job_start),
        .job_bank(job_bank),
        .job_dwells(job_dwells)
    );

    job_queue_ram u_job_queue (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .enable(queue_enable),
        .write(queue_write),
        .address(queue_address),
        .write_data(queue_write_data),
        .read_data(queue_read_data)
    );

    // Peak picker and result buffer
    // The picker's read reaches the partition port registers two cycles after
    // it leaves the picker, and the word comes back through the capture
    // register five cycles later, so READ_LATENCY is 7.
    wire        profile_read;
    wire        profile_bank;
    wire [8:0]  profile_addr;
    reg  [95:0] pin_profile_data;
    wire        result_valid;
    wire [31:0] result_word;
    wire        result_job_end;

    peak_picker #(
        .READ_LATENCY(7)
    ) u_peak_picker (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .job_done(job_done),
        .job_done_bank(job_done_bank),
        .job_done_threshold(job_done_threshold),
        .profile_data0(pin_profile_data[23:0]),
        .profile_data1(pin_profile_data[47:24]),
        .profile_data2(pin_profile_data[71:48]),
        .profile_data3(pin_profile_data[95:72]),
        .profile_read(profile_read),
        .profile_bank(profile_bank),
        .profile_addr(profile_addr),
        .result_valid(result_valid),
        .result_word(result_word),
        .result_job_end(result_job_end),
        .picker_busy(picker_busy),
        .picker_bank(picker_bank)
    );

    result_buffer u_result_buffer (
        .clk(clk),
        .rst_n(core_rst_n),
        .job_started(job_started),
        .result_valid(result_valid),
        .result_word(result_word),
        .result_job_end(result_job_end),
        .report_ready(report_ready),
        .report_data(report_data),
        .report_valid(report_valid),
        .room_for_job(room_for_job),
        .result_count(result_count),
        .jobs_done(jobs_done)
    );

    // Pin-group registers
    // Bits of partition p sit beside its pins: beam and profile words in
    // 24p+23:24p, profile address in 9p+8:9p, dwells in 8p+7:8p, code chip in
    // 2p+1:2p and single signals in bit p. The four copies of a signal are
    // kept, because synthesis would otherwise merge them into one register far
    // from three of the partitions.
    reg  [3:0]  pin_rst_n;
    reg  [95:0] pin_beam_sample;
    reg  [3:0]  pin_beam_valid;
    reg  [7:0]  pin_code_chip;
    reg  [3:0]  pin_code_shift;
    reg  [3:0]  pin_job_start;
    reg  [3:0]  pin_job_bank;
    reg  [31:0] pin_job_dwells;
    reg  [3:0]  pin_profile_read;
    reg  [3:0]  pin_profile_bank;
    reg  [35:0] pin_profile_addr;
    wire [95:0] profile_data;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pin_group
            (* keep *)
            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    pin_rst_n[p] <= 1'b0;
                    pin_beam_valid[p] <= 1'b0;
                    pin_code_shift[p] <= 1'b0;
                    pin_job_start[p] <= 1'b0;
                    pin_profile_read[p] <= 1'b0;
                end else begin
                    pin_rst_n[p] <= 1'b1;
                    pin_beam_valid[p] <= beam_valid;
                    pin_code_shift[p] <= code_shift;
                    pin_job_start[p] <= job_start;
                    pin_profile_read[p] <= profile_read;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                pin_beam_sample[24 * p + 23 : 24 * p] <= beam[24 * p + 23 : 24 * p];
                pin_code_chip[2 * p + 1 : 2 * p] <= code_chip;
                pin_job_bank[p] <= job_bank;
                pin_job_dwells[8 * p + 7 : 8 * p] <= job_dwells;
                pin_profile_bank[p] <= profile_bank;
                pin_profile_addr[9 * p + 8 : 9 * p] <= profile_addr;
                pin_profile_data[24 * p + 23 : 24 * p] <= profile_data[24 * p + 23 : 24 * p];
            end
        end
    endgenerate

    correlator u_correlator0 (
        .clk(clk),
        .rst_n(pin_rst_n[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[4:0]),
        .scan_out(scan_out[4:0]),
        .beam_sample(pin_beam_sample[23:0]),
        .beam_valid(pin_beam_valid[0]),
        .code_chip(pin_code_chip[1:0]),
        .code_shift(pin_code_shift[0]),
        .job_start(pin_job_start[0]),
        .job_bank(pin_job_bank[0]),
        .job_dwells(pin_job_dwells[7:0]),
        .profile_read(pin_profile_read[0]),
        .profile_bank(pin_profile_bank[0]),
        .profile_addr(pin_profile_addr[8:0]),
        .profile_data(profile_data[23:0])
    );

    correlator u_correlator1 (
        .clk(clk),
        .rst_n(pin_rst_n[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[9:5]),
        .scan_out(scan_out[9:5]),
        .beam_sample(pin_beam_sample[47:24]),
        .beam_valid(pin_beam_valid[1]),
        .code_chip(pin_code_chip[3:2]),
        .code_shift(pin_code_shift[1]),
        .job_start(pin_job_start[1]),
        .job_bank(pin_job_bank[1]),
        .job_dwells(pin_job_dwells[15:8]),
        .profile_read(pin_profile_read[1]),
        .profile_bank(pin_profile_bank[1]),
        .profile_addr(pin_profile_addr[17:9]),
        .profile_data(profile_data[47:24])
    );

    correlator u_correlator2 (
        .clk(clk),
        .rst_n(pin_rst_n[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[14:10]),
        .scan_out(scan_out[14:10]),
        .beam_sample(pin_beam_sample[71:48]),
        .beam_valid(pin_beam_valid[2]),
        .code_chip(pin_code_chip[5:4]),
        .code_shift(pin_code_shift[2]),
        .job_start(pin_job_start[2]),
        .job_bank(pin_job_bank[2]),
        .job_dwells(pin_job_dwells[23:16]),
        .profile_read(pin_profile_read[2]),
        .profile_bank(pin_profile_bank[2]),
        .profile_addr(pin_profile_addr[26:18]),
        .profile_data(profile_data[71:48])
    );

    correlator u_correlator3 (
        .clk(clk),
        .rst_n(pin_rst_n[3]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[19:15]),
        .scan_out(scan_out[19:15]),
        .beam_sample(pin_beam_sample[95:72]),
        .beam_valid(pin_beam_valid[3]),
        .code_chip(pin_code_chip[7:6]),
        .code_shift(pin_code_shift[3]),
        .job_start(pin_job_start[3]),
        .job_bank(pin_job_bank[3]),
        .job_dwells(pin_job_dwells[31:24]),
        .profile_read(pin_profile_read[3]),
        .profile_bank(pin_profile_bank[3]),
        .profile_addr(pin_profile_addr[35:27]),
        .profile_data(profile_data[95:72])
    );

    // The top's own chains are stitched after placement
    assign scan_out[22:20] = 3'b000;

endmodule
