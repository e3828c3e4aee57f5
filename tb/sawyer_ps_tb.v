`timescale 1ns/1ps

// Top-level testbench of Sawyer-PS, one run for each +test=NAME
module sawyer_ps_tb;

  localparam integer SAMPLE_LIMIT = 32768;
  localparam integer JOB_LIMIT = 1024;
  localparam integer WORD_LIMIT = 8192;
  localparam integer PARAM_LIMIT = 1024;
  localparam integer LOAD_LIMIT = 256;
  localparam integer HISTORY_LIMIT = 65536;
  localparam integer ACK_CYCLES = 16;
  localparam integer SLOT_SAMPLES = 5120;
  localparam integer FRAME_SAMPLES = 76800;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONTROL = 12'h001;
  localparam [11:0] ADDR_STATUS = 12'h002;
  localparam [11:0] ADDR_ERROR = 12'h003;
  localparam [11:0] ADDR_SLOT_NEXT = 12'h004;
  localparam [11:0] ADDR_TIMEBASE = 12'h005;
  localparam [11:0] ADDR_JOB_START = 12'h006;
  localparam [11:0] ADDR_JOBS_DONE = 12'h007;
  localparam [11:0] ADDR_JOB_LOW = 12'h008;
  localparam [11:0] ADDR_JOB_HIGH = 12'h009;

  localparam [31:0] SPACING = 32'h01;
  localparam [31:0] SLOT_MISMATCH = 32'h02;
  localparam [31:0] DWELLS_ZERO = 32'h04;
  localparam [31:0] QUEUE_FULL = 32'h08;
  localparam [31:0] WINDOW_RANGE = 32'h10;
  localparam [31:0] SLOT_RANGE = 32'h20;

  localparam [31:0] EMPTY_WORD = 32'hC000_0000;

  // One dwell with the top threshold. A single dwell's energy stays far below
  // 32767 * 512, so this job gives its empty word whatever the samples are.
  localparam [63:0] EMPTY_JOB = {15'd32767, 8'd1, 17'd0, 24'd0};

  localparam integer READY_LOW = 0;
  localparam integer READY_HIGH = 1;
  localparam integer READY_RANDOM = 2;
  localparam integer READY_COUNTED = 3;

  // run selection and clocks
  string test_name = "";
  real clk_period = 7.272;
  real cpu_period = 20.0;
  real cpu_phase = 3.1;
  real watchdog_cycles = 100000.0;
  reg clk = 1'b0;
  reg cpu_clk = 1'b0;
  reg clocks_ready = 1'b0;
  realtime clk_toggle_time = 0.0;
  realtime cpu_toggle_time = 0.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.272;
    case (test_name)
      "workload":             begin cpu_phase = 3.1;  watchdog_cycles = 60000.0;  end
      "real_rate":            begin cpu_phase = 11.7; watchdog_cycles = 60000.0;  end
      "sparse":               begin cpu_phase = 5.9;  watchdog_cycles = 40000.0;  end
      "core_reset_traffic":   begin cpu_phase = 1.3;  watchdog_cycles = 40000.0;  end
      "core_reset_handshake": begin cpu_phase = 8.2;  watchdog_cycles = 30000.0;  end
      "cpu_reset":            begin cpu_phase = 14.5; watchdog_cycles = 40000.0;  end
      "report_full":          begin cpu_phase = 2.6;  watchdog_cycles = 60000.0;  end
      "slot_load":            begin cpu_phase = 17.3; watchdog_cycles = 60000.0;  end
      "slot_prepare":         begin cpu_phase = 6.7;  watchdog_cycles = 60000.0;  end
      "errors":               begin cpu_phase = 9.4;  watchdog_cycles = 40000.0;  end
      default:                begin cpu_phase = 3.1;  watchdog_cycles = 1000.0;   end
    endcase
    clocks_ready = 1'b1;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      clk_toggle_time = $realtime;
    end
  end

  initial begin
    wait (clocks_ready);
    #(cpu_phase);
    forever begin
      #(cpu_period / 2.0);
      cpu_clk = ~cpu_clk;
      cpu_toggle_time = $realtime;
    end
  end

  // design under test
  reg rst_n = 1'b1;
  reg cpu_rst_n = 1'b1;
  reg [127:0] north_sample = 128'd0;
  reg north_valid = 1'b0;
  reg north_slot = 1'b0;
  wire [127:0] south_sample;
  wire south_valid;
  wire south_slot;
  wire [31:0] report_data;
  wire report_valid;
  reg report_ready = 1'b0;
  reg test_mode = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [22:0] scan_out;

  sawyer_ps dut (
    .clk(clk),
    .cpu_clk(cpu_clk),
    .rst_n(rst_n),
    .cpu_rst_n(cpu_rst_n),
    .north_sample(north_sample),
    .north_valid(north_valid),
    .north_slot(north_slot),
    .south_sample(south_sample),
    .south_valid(south_valid),
    .south_slot(south_slot),
    .report_data(report_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(23'd0),
    .scan_out(scan_out)
  );

  // failure and watchdog
  reg failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
    end
    $finish;
  endtask

  initial begin
    wait (clocks_ready);
    #(watchdog_cycles * clk_period);
    fail($sformatf("watchdog: the run did not end within %0.0f clk cycles", watchdog_cycles));
  end

  function automatic [31:0] scramble(input [31:0] value);
    reg [31:0] x;
    begin
      x = (value == 32'd0) ? 32'h9E37_79B9 : value;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      scramble = x;
    end
  endfunction

  // test case files
  reg [131:0] case_samples [0:SAMPLE_LIMIT-1];
  reg [63:0] case_jobs [0:JOB_LIMIT-1];
  reg [31:0] case_expect [0:WORD_LIMIT-1];
  reg [31:0] case_params [0:PARAM_LIMIT-1];
  integer sample_count = 0;
  integer job_count = 0;
  integer word_count = 0;
  integer skip_count = 0;
  integer case_lanes = 0;
  integer load_count = 0;
  integer load_sample [0:LOAD_LIMIT-1];
  integer load_slot [0:LOAD_LIMIT-1];
  integer load_after [0:LOAD_LIMIT-1];
  reg load_written [0:LOAD_LIMIT-1];
  integer lanes = 0;

  task automatic require_file(input string path);
    integer handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open test case file %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string base;
    integer index;
    integer previous;
    base = {"tests/cases/", name};
    require_file({base, ".params.hex"});
    require_file({base, ".samples.hex"});
    require_file({base, ".jobs.hex"});
    require_file({base, ".expect.hex"});

    for (index = 0; index < PARAM_LIMIT; index = index + 1)
      case_params[index] = 32'd0;
    for (index = 0; index < SAMPLE_LIMIT; index = index + 1)
      case_samples[index] = {3'b111, 129'd0};
    for (index = 0; index < JOB_LIMIT; index = index + 1)
      case_jobs[index] = {64{1'b1}};
    for (index = 0; index < WORD_LIMIT; index = index + 1)
      case_expect[index] = 32'hFFFF_FFFF;
    $readmemh({base, ".params.hex"}, case_params);
    $readmemh({base, ".samples.hex"}, case_samples);
    $readmemh({base, ".jobs.hex"}, case_jobs);
    $readmemh({base, ".expect.hex"}, case_expect);

    // parameters and file lengths
    if (case_params[0] != 32'd1)
      fail($sformatf("case %s: format word is %0d, not 1", name, case_params[0]));
    sample_count = case_params[1];
    job_count = case_params[2];
    word_count = case_params[3];
    skip_count = case_params[4];
    case_lanes = case_params[5];
    load_count = case_params[6];
    if (sample_count < 1 || sample_count >= SAMPLE_LIMIT || job_count < 1 || job_count >= JOB_LIMIT
        || word_count >= WORD_LIMIT || skip_count > job_count || load_count >= LOAD_LIMIT
        || 7 + 2 * load_count > PARAM_LIMIT)
      fail($sformatf("case %s: counts out of the bench's range (samples %0d, jobs %0d, words %0d, skipped %0d, loads %0d)",
                     name, sample_count, job_count, word_count, skip_count, load_count));
    if (case_samples[sample_count - 1][131:129] != 3'b000 || case_samples[sample_count][131:129] != 3'b111)
      fail($sformatf("case %s: samples file does not hold exactly %0d samples", name, sample_count));
    if (case_jobs[job_count - 1] == {64{1'b1}} || case_jobs[job_count] != {64{1'b1}})
      fail($sformatf("case %s: jobs file does not hold exactly %0d jobs", name, job_count));
    if ((word_count > 0 && case_expect[word_count - 1] == 32'hFFFF_FFFF) || case_expect[word_count] != 32'hFFFF_FFFF)
      fail($sformatf("case %s: expect file does not hold exactly %0d words", name, word_count));
    if (case_lanes != lanes)
      fail($sformatf("case %s was generated for LANES = %0d but ID gives %0d", name, case_lanes, lanes));

    // slot loads
    previous = -1;
    for (index = 0; index < load_count; index = index + 1) begin
      load_sample[index] = case_params[7 + 2 * index];
      load_slot[index] = case_params[8 + 2 * index];
      load_written[index] = 1'b0;
      if (load_sample[index] <= previous || load_sample[index] >= sample_count
          || !case_samples[load_sample[index]][128] || load_slot[index] > 14)
        fail($sformatf("case %s: slot load %0d (sample %0d, slot %0d) is not usable", name, index,
                       load_sample[index], load_slot[index]));
      previous = load_sample[index];
    end
    for (index = 0; index < load_count; index = index + 1) begin
      load_after[index] = load_sample[index] - 1;
      while (load_after[index] >= 0 && !case_samples[load_after[index]][128])
        load_after[index] = load_after[index] - 1;
    end
  endtask

  // clk domain reset model and input capture
  integer edge_count = 0;
  realtime clk_rise_time = 0.0;
  realtime core_fall_time = -1.0;
  reg core_sync1 = 1'b0;
  reg core_sync2 = 1'b0;
  reg capture_live = 1'b0;
  reg capture_valid = 1'b0;
  reg capture_slot = 1'b0;
  reg capture_ready = 1'b0;
  reg [127:0] capture_sample = 128'd0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
    edge_count <= edge_count + 1;
    capture_live <= test_mode ? rst_n : core_sync2;
    capture_valid <= north_valid;
    capture_slot <= north_slot;
    capture_sample <= north_sample;
    capture_ready <= report_ready;
  end

  reg ack_at_core_reset = 1'b0;

  always @(negedge rst_n)
    core_fall_time = $realtime;

  // timebase model
  integer model_slot = 0;
  integer model_position = 0;
  reg model_pending = 1'b0;
  integer model_next = 0;
  reg [31:0] model_errors = 32'd0;
  integer last_accept_edge = -1;
  integer history_count = 0;
  integer history_frame [0:HISTORY_LIMIT-1];
  integer history_edge [0:HISTORY_LIMIT-1];

  // south pass-through stations, each {slot checked, sample checked, valid, slot, sample}
  reg [131:0] stage1 = 132'd0;
  reg [131:0] stage2 = 132'd0;
  reg [131:0] stage3 = 132'd0;

  // report port
  reg monitors_on = 1'b0;
  integer ready_mode = READY_LOW;
  integer ready_limit = 0;
  reg [31:0] ready_noise = 32'h7F4A_7C15;
  reg previous_valid = 1'b0;
  reg [31:0] previous_data = 32'd0;

  // word checker
  integer expect_index = 0;
  integer skip_left = 0;
  integer words_in_job = 0;
  integer jobs_reported = 0;
  integer words_taken = 0;

  task automatic check_word(input [31:0] word);
    words_taken = words_taken + 1;
    if (word[30] && word != EMPTY_WORD)
      fail($sformatf("result word %0d: 0x%08h has empty set but is not 0xC0000000", words_taken, word));
    if (word[30] && words_in_job != 0)
      fail($sformatf("result word %0d: empty word inside a job with other words", words_taken));
    if (!word[30] && word[26:19] >= 8 * lanes)
      fail($sformatf("result word %0d: 0x%08h has delay %0d beyond %0d", words_taken, word, word[26:19], 8 * lanes - 1));
    words_in_job = words_in_job + 1;
    if (words_in_job > 8)
      fail($sformatf("result word %0d: a job gave more than eight words", words_taken));
    if (word[31]) begin
      words_in_job = 0;
      jobs_reported = jobs_reported + 1;
    end

    if (skip_left > 0) begin
      if (word[31])
        skip_left = skip_left - 1;
    end else if (expect_index >= word_count) begin
      fail($sformatf("unexpected result word 0x%08h after the %0d expected words", word, word_count));
    end else begin
      if (word != case_expect[expect_index])
        fail($sformatf("result word %0d (job %0d): expected 0x%08h, seen 0x%08h", expect_index,
                       jobs_reported - (word[31] ? 1 : 0), case_expect[expect_index], word));
      expect_index = expect_index + 1;
    end
  endtask

  task automatic clear_checker;
    expect_index = 0;
    skip_left = skip_count;
    words_in_job = 0;
    jobs_reported = 0;
    words_taken = 0;
  endtask

  // south bus, timebase and report port monitors
  always @(negedge clk) begin : clk_monitor
    reg fresh_reset;
    fresh_reset = (core_fall_time >= clk_rise_time);

    // pass-through stations
    if (!capture_live) begin
      stage1 = 132'd0;
      stage2 = 132'd0;
      stage3 = 132'd0;
      stage1[131] = 1'b1;
      stage2[131] = 1'b1;
      stage3[131] = 1'b1;
    end else begin
      stage3 = stage2;
      stage2 = stage1;
      stage1 = {!(capture_slot && !capture_valid), 1'b1, capture_valid, capture_slot, capture_sample};
    end
    if (monitors_on && !fresh_reset) begin
      if (south_valid !== stage3[129])
        fail($sformatf("south_valid is %b, expected %b (north bus three edges earlier)", south_valid, stage3[129]));
      if (stage3[131] && south_slot !== stage3[128])
        fail($sformatf("south_slot is %b, expected %b (north bus three edges earlier)", south_slot, stage3[128]));
      if (stage3[130] && south_sample !== stage3[127:0])
        fail($sformatf("south_sample is 0x%032h, expected 0x%032h (north bus three edges earlier)",
                       south_sample, stage3[127:0]));
    end

    // timebase and spacing
    if (!capture_live) begin
      model_slot = 0;
      model_position = 0;
      model_pending = 1'b0;
      model_errors = 32'd0;
      last_accept_edge = -1;
    end else if (capture_valid) begin
      if (capture_slot) begin
        if (model_pending) begin
          model_slot = model_next;
          model_position = 0;
          model_pending = 1'b0;
        end else if (model_position != 0) begin
          model_errors = model_errors | SLOT_MISMATCH;
        end
      end
      if (last_accept_edge >= 0 && edge_count - last_accept_edge < 16)
        model_errors = model_errors | SPACING;
      last_accept_edge = edge_count;
      if (history_count < HISTORY_LIMIT) begin
        history_frame[history_count] = SLOT_SAMPLES * model_slot + model_position;
        history_edge[history_count] = edge_count;
      end
      history_count = history_count + 1;
      model_position = model_position + 1;
      if (model_position == SLOT_SAMPLES) begin
        model_position = 0;
        model_slot = (model_slot == 14) ? 0 : model_slot + 1;
      end
    end

    // report port transfers and stability
    if (!monitors_on || fresh_reset) begin
      previous_valid = 1'b0;
    end else if (!capture_live) begin
      if (report_valid !== 1'b0)
        fail("report_valid high while the core is in reset");
      previous_valid = 1'b0;
    end else begin
      if (previous_valid && capture_ready) begin
        check_word(previous_data);
      end else if (previous_valid) begin
        if (!report_valid)
          fail($sformatf("report_valid fell before word 0x%08h was taken", previous_data));
        if (report_data !== previous_data)
          fail($sformatf("report_data changed from 0x%08h to 0x%08h while valid and not taken", previous_data,
                         report_data));
      end
      previous_valid = report_valid;
      previous_data = report_data;
    end

    ready_noise = scramble(ready_noise);
    case (ready_mode)
      READY_HIGH: report_ready = 1'b1;
      READY_RANDOM: report_ready = (ready_noise[3:2] != 2'b00);
      READY_COUNTED: report_ready = (words_taken < ready_limit);
      default: report_ready = 1'b0;
    endcase
  end

  // north bus driver
  reg stream_on = 1'b0;
  reg stream_from_case = 1'b0;
  reg stream_real_rate = 1'b0;
  integer stream_spacing = 16;
  integer stream_index = 0;
  integer stream_length = 0;
  integer stream_strobe = -1;
  integer stream_next_edge = 0;
  integer rate_accumulator = 0;
  integer load_cursor = 0;
  integer load_issue = 0;
  integer first_load_edge = 0;
  integer last_sent_edge = -1000;
  reg single_pending = 1'b0;
  integer single_edge = 0;
  reg single_valid = 1'b0;
  reg single_slot = 1'b0;
  reg [127:0] single_sample = 128'd0;
  reg [31:0] north_noise = 32'h2545_F491;

  function automatic integer next_spacing(input integer unused);
    integer spacing;
    begin
      if (stream_real_rate) begin
        // 137.5 MHz / 7.68 MS/s = 6875 / 384 cycles per sample
        rate_accumulator = rate_accumulator + 6875;
        spacing = rate_accumulator / 384;
        rate_accumulator = rate_accumulator - 384 * spacing;
      end else begin
        spacing = stream_spacing;
      end
      next_spacing = spacing;
    end
  endfunction

  always @(negedge clk) begin : north_driver
    reg [127:0] noise;
    north_noise = scramble(north_noise);
    noise[31:0] = north_noise;
    north_noise = scramble(north_noise);
    noise[63:32] = north_noise;
    north_noise = scramble(north_noise);
    noise[95:64] = north_noise;
    north_noise = scramble(north_noise);
    noise[127:96] = north_noise;
    north_valid = 1'b0;
    north_slot = 1'b0;
    north_sample = noise;

    if (single_pending && edge_count + 1 >= single_edge) begin
      north_valid = single_valid;
      north_slot = single_slot;
      north_sample = single_sample;
      single_pending = 1'b0;
      if (single_valid)
        last_sent_edge = edge_count + 1;
    end else if (stream_on && edge_count + 1 >= stream_next_edge) begin
      if (!stream_from_case) begin
        north_valid = 1'b1;
        north_slot = (stream_index == stream_strobe);
        last_sent_edge = edge_count + 1;
        stream_index = stream_index + 1;
        stream_next_edge = edge_count + 1 + next_spacing(0);
        if (stream_index == stream_length)
          stream_on = 1'b0;
      end else if (stream_index >= sample_count) begin
        fail($sformatf("the case ran out of samples (%0d driven) before its jobs were done", sample_count));
      end else if (!(load_cursor < load_count && load_sample[load_cursor] == stream_index
                     && !load_written[load_cursor])) begin
        north_valid = 1'b1;
        north_slot = case_samples[stream_index][128];
        north_sample = case_samples[stream_index][127:0];
        last_sent_edge = edge_count + 1;
        if (load_cursor < load_count && load_sample[load_cursor] == stream_index) begin
          if (load_cursor == 0)
            first_load_edge = edge_count + 1;
          load_cursor = load_cursor + 1;
        end
        stream_index = stream_index + 1;
        stream_next_edge = edge_count + 1 + next_spacing(0);
      end
    end
  end

  task automatic start_stream(input reg from_case, input reg real_rate, input integer spacing);
    stream_from_case = from_case;
    stream_real_rate = real_rate;
    stream_spacing = spacing;
    rate_accumulator = 0;
    stream_index = 0;
    load_cursor = 0;
    load_issue = 0;
    first_load_edge = 0;
    stream_length = 0;
    stream_strobe = -1;
    stream_next_edge = edge_count + 2;
    stream_on = 1'b1;
  endtask

  // a given number of samples without a case, then the stream stops
  task automatic send_burst(input integer count, input integer spacing);
    start_stream(1'b0, 1'b0, spacing);
    stream_length = count;
    wait (!stream_on);
    repeat (4)
      @(posedge clk);
  endtask

  task automatic stop_stream;
    @(negedge clk);
    stream_on = 1'b0;
  endtask

  // one sample, or a strobe without valid, present at the pins at a given edge
  task automatic send_single(input reg valid, input reg slot, input integer at_edge);
    reg [31:0] seed;
    seed = scramble(north_noise ^ at_edge);
    single_sample = {scramble(seed), scramble(seed + 1), scramble(seed + 2), scramble(seed + 3)};
    single_valid = valid;
    single_slot = slot;
    single_edge = at_edge;
    single_pending = 1'b1;
    wait (!single_pending);
    repeat (2)
      @(posedge clk);
  endtask

  // a sample a given number of cycles after the previous one
  task automatic send_spaced(input reg slot, input integer spacing);
    integer at_edge;
    at_edge = last_sent_edge + spacing;
    if (at_edge < edge_count + 2)
      at_edge = edge_count + 2;
    send_single(1'b1, slot, at_edge);
  endtask

  // cpu_clk domain reset model and register port monitor
  integer cpu_edge_count = 0;
  realtime cpu_rise_time = 0.0;
  realtime cpu_fall_time = -1.0;
  reg cpu_sync1 = 1'b0;
  reg cpu_sync2 = 1'b0;
  reg capture_cpu_live = 1'b0;
  reg capture_req = 1'b0;
  reg capture_core_reset = 1'b0;
  reg previous_ack = 1'b0;
  realtime cpu_negedge_time = 0.0;

  always @(posedge cpu_clk or negedge cpu_rst_n)
    if (!cpu_rst_n) begin
      cpu_sync1 <= 1'b0;
      cpu_sync2 <= 1'b0;
    end else begin
      cpu_sync1 <= 1'b1;
      cpu_sync2 <= cpu_sync1;
    end

  always @(posedge cpu_clk) begin
    cpu_rise_time = $realtime;
    cpu_edge_count <= cpu_edge_count + 1;
    capture_cpu_live <= test_mode ? cpu_rst_n : cpu_sync2;
    capture_req <= reg_req;
    capture_core_reset <= !rst_n && (core_fall_time < $realtime);
  end

  always @(negedge cpu_rst_n)
    cpu_fall_time = $realtime;

  always @(negedge cpu_clk) begin : register_monitor
    reg core_reset_seen;
    core_reset_seen = !rst_n || capture_core_reset || (core_fall_time >= cpu_negedge_time);
    if (monitors_on && cpu_fall_time < cpu_rise_time) begin
      if (!capture_cpu_live && reg_ack)
        fail("reg_ack high while the register port is in reset");
      if (capture_core_reset && !ack_at_core_reset && reg_ack)
        fail("reg_ack high during a core reset for a request not acknowledged before it");
      if (reg_ack && !previous_ack && !capture_req)
        fail("reg_ack rose while reg_req was low");
      if (!reg_ack && previous_ack && capture_req && capture_cpu_live && !core_reset_seen)
        fail("reg_ack fell while reg_req was still high");
    end
    previous_ack = reg_ack;
    cpu_negedge_time = $realtime;
  end

  // register port driver
  integer ticket_next = 0;
  integer ticket_serving = 0;
  reg [31:0] register_noise = 32'h1357_9BDF;

  task automatic note_register_write(input [11:0] address, input [31:0] data);
    if (address == ADDR_SLOT_NEXT) begin
      if (data <= 32'd14) begin
        model_pending = 1'b1;
        model_next = data;
      end else begin
        model_errors = model_errors | SLOT_RANGE;
      end
    end else if (address == ADDR_ERROR) begin
      model_errors = model_errors & ~data;
    end
  endtask

  // The port is granted in order of request so that a polling loop cannot starve the other users.
  task automatic register_lock;
    integer ticket;
    ticket = ticket_next;
    ticket_next = ticket_next + 1;
    while (ticket != ticket_serving)
      @(negedge cpu_clk);
  endtask

  task automatic register_unlock;
    ticket_serving = ticket_serving + 1;
  endtask

  // phase 1, driven once reg_ack is low
  task automatic request_begin(input reg write, input [11:0] address, input [31:0] data, input reg prompt);
    integer cycles;
    @(negedge cpu_clk);
    cycles = 0;
    while (reg_ack) begin
      @(negedge cpu_clk);
      cycles = cycles + 1;
      if (cycles > ACK_CYCLES)
        fail("reg_ack stayed high before a new request");
    end
    register_noise = scramble(register_noise);
    reg_addr = address;
    reg_write = write;
    reg_wdata = write ? data : register_noise;
    if (!prompt && register_noise[4])
      @(negedge cpu_clk);
    reg_req = 1'b1;
  endtask

  // phase 2, reg_ack within the bound
  task automatic request_wait_ack(input [11:0] address, output [31:0] read_data);
    integer cycles;
    cycles = 0;
    while (!reg_ack) begin
      @(negedge cpu_clk);
      cycles = cycles + 1;
      if (!reg_ack && cycles >= ACK_CYCLES)
        fail($sformatf("reg_ack did not rise within %0d cpu_clk cycles of reg_req (address 0x%03h)", ACK_CYCLES,
                       address));
    end
    read_data = reg_rdata;
  endtask

  // phases 3 and 4, read data held until reg_ack falls
  task automatic request_end(input reg write, input [31:0] read_data);
    integer cycles;
    reg_req = 1'b0;
    register_noise = scramble(register_noise);
    reg_addr = register_noise[11:0];
    reg_write = register_noise[31];
    reg_wdata = scramble(register_noise);
    cycles = 0;
    forever begin
      @(negedge cpu_clk);
      if (!reg_ack)
        break;
      if (!write && reg_rdata !== read_data)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack high", read_data, reg_rdata));
      cycles = cycles + 1;
      if (cycles >= ACK_CYCLES)
        fail($sformatf("reg_ack did not fall within %0d cpu_clk cycles of reg_req falling", ACK_CYCLES));
    end
  endtask

  task automatic register_access(input reg write, input [11:0] address, input [31:0] data, input reg prompt,
                                 output [31:0] read_data);
    integer cycles;
    register_lock();
    request_begin(write, address, data, prompt);
    request_wait_ack(address, read_data);
    if (!write) begin
      // Now and then reg_req is held a few cycles longer, since phase 3 has no deadline.
      cycles = register_noise[9:8] == 2'b00 ? register_noise[7:6] + 1 : 0;
      repeat (cycles) begin
        @(negedge cpu_clk);
        if (!reg_ack)
          fail("reg_ack fell while reg_req was still high");
        if (reg_rdata !== read_data)
          fail("reg_rdata changed while reg_ack high");
      end
    end
    request_end(write, read_data);
    if (write)
      note_register_write(address, data);
    register_unlock();
  endtask

  task automatic register_read(input [11:0] address, output [31:0] value);
    register_access(1'b0, address, 32'd0, 1'b0, value);
  endtask

  task automatic register_write(input [11:0] address, input [31:0] data);
    reg [31:0] unused;
    register_access(1'b1, address, data, 1'b0, unused);
  endtask

  task automatic expect_register(input [11:0] address, input [31:0] mask, input [31:0] value, input string what);
    reg [31:0] seen;
    register_read(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, seen,
                     value, mask));
  endtask

  function automatic [31:0] status_word(input integer queue, input integer words, input reg running, input reg busy);
    status_word = {6'd0, busy, running, 6'd0, words[8:0], queue[8:0]};
  endfunction

  function automatic [31:0] timebase_word(input reg pending, input integer slot, input integer position);
    timebase_word = {pending, 11'd0, slot[3:0], 3'd0, position[12:0]};
  endfunction

  task automatic expect_timebase(input string what);
    expect_register(ADDR_TIMEBASE, 32'hFFFF_FFFF, timebase_word(model_pending, model_slot, model_position), what);
  endtask

  task automatic expect_errors(input string what);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, model_errors, what);
  endtask

  task automatic push_job(input [63:0] job);
    register_write(ADDR_JOB_LOW, job[31:0]);
    register_write(ADDR_JOB_HIGH, job[63:32]);
  endtask

  // a push that must be refused with one error bit
  task automatic push_refused(input [63:0] job, input [31:0] error_bit, input integer queue, input string what);
    push_job(job);
    model_errors = model_errors | error_bit;
    expect_errors(what);
    expect_register(ADDR_STATUS, 32'h0000_01FF, queue, {what, ", queue count"});
  endtask

  // job starts seen through JOB_START
  integer starts_seen = 0;
  integer start_check_limit = JOB_LIMIT;
  integer run_edge = 0;
  integer pushed_count = 0;
  integer pushed_dwells [0:JOB_LIMIT-1];
  integer start_sample [0:JOB_LIMIT-1];
  reg poll_on = 1'b0;
  reg poll_active = 1'b0;

  task automatic note_job_start(input [31:0] value);
    integer count;
    integer index;
    integer found;
    integer gap;
    integer last;
    integer ready_edge;
    count = value[31:24];
    if (count == (starts_seen & 255))
      return;
    if (count != ((starts_seen + 1) & 255))
      fail($sformatf("JOB_START count went from %0d to %0d between two reads", starts_seen & 255, count));
    if (value[16:0] >= FRAME_SAMPLES)
      fail($sformatf("JOB_START frame index %0d is out of range", value[16:0]));
    if (starts_seen >= pushed_count)
      fail($sformatf("JOB_START counts job %0d but only %0d were pushed", starts_seen + 1, pushed_count));

    found = -1;
    for (index = history_count - 1; index >= 0 && index >= history_count - 256; index = index - 1)
      if (found < 0 && history_frame[index] == value[16:0])
        found = index;
    if (found < 0)
      fail($sformatf("JOB_START frame index %0d of job %0d matches no recent sample", value[16:0], starts_seen));
    start_sample[starts_seen] = found;

    if (starts_seen == 0) begin
      ready_edge = (first_load_edge > run_edge) ? first_load_edge : run_edge;
      if (history_edge[found] - ready_edge > 1500)
        fail($sformatf("job 0 started %0d cycles after it could run, more than 1,500",
                       history_edge[found] - ready_edge));
    end else if (starts_seen < start_check_limit) begin
      last = start_sample[starts_seen - 1] + 16 * pushed_dwells[starts_seen - 1] + 14;
      gap = found - last;
      ready_edge = history_edge[start_sample[starts_seen - 1]] + 1250;
      if (gap < 8)
        fail($sformatf("job %0d started %0d samples after the previous job's last sample, fewer than 8",
                       starts_seen, gap));
      if (ready_edge + 16 <= history_edge[last]) begin
        if (gap > 12)
          fail($sformatf("job %0d started %0d samples after the previous job's last sample, more than 12",
                         starts_seen, gap));
      end else if (history_edge[found] > ((ready_edge > history_edge[last]) ? ready_edge : history_edge[last])
                                        + 12 * 18) begin
        // A late generator delays the start, so we allow the same 12 samples after it is ready.
        fail($sformatf("job %0d started %0d cycles after its generator had to be ready", starts_seen,
                       history_edge[found] - ready_edge));
      end
    end
    starts_seen = starts_seen + 1;
  endtask

  initial begin : start_poller
    reg [31:0] value;
    forever begin
      @(negedge cpu_clk);
      if (poll_on) begin
        poll_active = 1'b1;
        register_read(ADDR_JOB_START, value);
        note_job_start(value);
        poll_active = 1'b0;
        repeat (2)
          @(negedge cpu_clk);
      end
    end
  end

  task automatic stop_poll;
    poll_on = 1'b0;
    wait (!poll_active);
  endtask

  // a slot load on a given sample of a stream without a case
  task automatic strobe_load(input integer slot, input integer at_sample);
    register_write(ADDR_SLOT_NEXT, slot);
    if (stream_index > at_sample)
      fail($sformatf("SLOT_NEXT was written after sample %0d had passed", at_sample));
    stream_strobe = at_sample;
    wait (stream_index > at_sample);
  endtask

  // SLOT_NEXT is written only after the previous strobe has passed, so no other strobe can take the load.
  initial begin : slot_loader
    forever begin
      @(negedge clk);
      if (stream_on && stream_from_case && load_issue < load_count && load_issue <= load_cursor
          && stream_index > load_after[load_issue] && edge_count >= last_sent_edge + 4) begin
        register_write(ADDR_SLOT_NEXT, load_slot[load_issue]);
        load_written[load_issue] = 1'b1;
        load_issue = load_issue + 1;
      end
    end
  end

  // resets
  task automatic away_from_edges;
    while (($realtime - clk_toggle_time) < 0.2 || ($realtime - clk_toggle_time) > clk_period / 2.0 - 0.2
           || ($realtime - cpu_toggle_time) < 0.2 || ($realtime - cpu_toggle_time) > cpu_period / 2.0 - 0.2)
      #0.25;
  endtask

  // reg_ack is taken before rst_n falls, because the reset clears it in the same time step
  task automatic core_reset_begin;
    away_from_edges();
    ack_at_core_reset = reg_ack;
    rst_n = 1'b0;
  endtask

  // returns the edge count at the release, so the first edge after it is release_edge + 1
  task automatic core_reset_end(output integer release_edge);
    @(posedge clk);
    #(clk_period * 0.4);
    away_from_edges();
    rst_n = 1'b1;
    release_edge = edge_count;
  endtask

  task automatic core_reset_pulse(input integer cycles);
    integer release_edge;
    core_reset_begin();
    repeat (cycles)
      @(posedge clk);
    core_reset_end(release_edge);
    wait (edge_count >= release_edge + 3);
  endtask

  task automatic cpu_reset_begin;
    away_from_edges();
    cpu_rst_n = 1'b0;
  endtask

  task automatic cpu_reset_end(output integer release_edge);
    @(posedge cpu_clk);
    #(cpu_period * 0.3);
    away_from_edges();
    cpu_rst_n = 1'b1;
    release_edge = cpu_edge_count;
  endtask

  task automatic power_on_reset;
    integer release_edge;
    #1.0;
    ack_at_core_reset = 1'b0;
    rst_n = 1'b0;
    cpu_rst_n = 1'b0;
    repeat (8)
      @(posedge clk);
    repeat (2)
      @(posedge cpu_clk);
    monitors_on = 1'b1;
    core_reset_end(release_edge);
    cpu_reset_end(release_edge);
    wait (cpu_edge_count >= release_edge + 3);
  endtask

  // identification
  task automatic read_identity;
    reg [31:0] value;
    register_read(ADDR_ID, value);
    if (value[31:16] != 16'h5350 || value[7:0] != 8'h01)
      fail($sformatf("ID reads 0x%08h, expected 0x5350xx01", value));
    lanes = value[15:8];
    if (lanes < 24 || lanes > 32 || lanes % 2 != 0)
      fail($sformatf("ID gives LANES = %0d, not even from 24 to 32", lanes));
  endtask

  // with report_ready low, a word seen in STATUS must show on the port within 8 cycles
  task automatic report_valid_soon(input string what);
    repeat (8)
      @(posedge clk);
    @(negedge clk);
    if (!report_valid)
      fail($sformatf("report_valid low 8 cycles after %s", what));
  endtask

  // report_ready high until the given number of words has been taken
  task automatic take_words(input integer total);
    ready_limit = total;
    ready_mode = READY_COUNTED;
    wait (words_taken >= total);
    @(negedge clk);
    ready_mode = READY_LOW;
  endtask

  // case runs
  task automatic push_case_job(input integer index);
    push_job(case_jobs[index]);
    pushed_dwells[pushed_count] = case_jobs[index][48:41];
    pushed_count = pushed_count + 1;
  endtask

  task automatic begin_case_run(input string name);
    load_case(name);
    clear_checker();
    starts_seen = 0;
    pushed_count = 0;
  endtask

  task automatic set_run;
    register_write(ADDR_CONTROL, 32'd1);
    run_edge = edge_count;
  endtask

  task automatic wait_case_words;
    wait (jobs_reported >= job_count);
    if (expect_index != word_count)
      fail($sformatf("all %0d jobs reported but only %0d of %0d expected words seen", job_count, expect_index,
                     word_count));
  endtask

  // the counters and status at the end of a case run, then a quiet report port
  task automatic end_case_run;
    reg [31:0] value;
    integer taken;
    expect_register(ADDR_JOBS_DONE, 32'h0000_FFFF, job_count, "JOBS_DONE after the last word");
    stop_poll();
    stop_stream();
    expect_register(ADDR_JOB_START, 32'hFF00_0000, job_count << 24, "JOB_START count after the last job");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, status_word(0, 0, 0, 0), "STATUS after the last job");
    expect_errors("ERROR after the last job");
    taken = words_taken;
    repeat (200)
      @(posedge clk);
    if (words_taken != taken || report_valid)
      fail("a result word appeared after the last job");
  endtask

  task automatic run_case_simple(input string name, input reg real_rate, input integer ready, input reg figure);
    integer index;
    integer updates;
    integer first_edge;
    integer last_edge;
    begin_case_run(name);
    for (index = 0; index < job_count; index = index + 1)
      push_case_job(index);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, status_word(job_count, 0, 0, 0), "STATUS after the pushes");
    ready_mode = ready;
    poll_on = 1'b1;
    set_run();
    start_stream(1'b1, real_rate, 16);
    wait_case_words();
    if (figure) begin
      if (starts_seen != job_count)
        fail($sformatf("JOB_START showed %0d of %0d job starts, the figure cannot be measured", starts_seen,
                       job_count));
      updates = 0;
      for (index = 0; index < job_count; index = index + 1)
        updates = updates + 16 * lanes * 16 * pushed_dwells[index];
      first_edge = history_edge[start_sample[0]];
      last_edge = history_edge[start_sample[job_count - 1] + 16 * pushed_dwells[job_count - 1] + 14];
      $display("FIGURE updates_per_cycle %0.2f", updates * 1.0 / (last_edge - first_edge + 16));
    end
    end_case_run();
  endtask

  // workload run
  task automatic run_workload;
    run_case_simple("workload", 1'b0, READY_HIGH, 1'b1);
  endtask

  // real_rate run
  task automatic run_real_rate;
    run_case_simple("search", 1'b1, READY_RANDOM, 1'b0);
  endtask

  // slot_load run
  task automatic run_slot_load;
    run_case_simple("slotload", 1'b0, READY_RANDOM, 1'b0);
  endtask

  // sparse run, with two refused pushes among the case's jobs
  task automatic run_sparse;
    integer index;
    reg [63:0] job;
    begin_case_run("sparse");
    push_case_job(0);
    job = case_jobs[0];
    job[48:41] = 8'd0;
    push_refused(job, DWELLS_ZERO, 1, "push with dwells 0");
    register_write(ADDR_ERROR, DWELLS_ZERO);
    expect_errors("ERROR after clearing DWELLS_ZERO");
    job = case_jobs[0];
    job[40:24] = FRAME_SAMPLES;
    push_refused(job, WINDOW_RANGE, 1, "push with window 76,800");
    register_write(ADDR_ERROR, WINDOW_RANGE);
    expect_errors("ERROR after clearing WINDOW_RANGE");
    for (index = 1; index < job_count; index = index + 1)
      push_case_job(index);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, status_word(job_count, 0, 0, 0), "STATUS after the pushes");
    ready_mode = READY_RANDOM;
    poll_on = 1'b1;
    set_run();
    start_stream(1'b1, 1'b0, 16);
    wait_case_words();
    end_case_run();
  endtask

  // the buffer fills to 256 words, and STATUS shows the jobs still waiting
  task automatic wait_buffer_full(input integer waiting, input integer started);
    reg [31:0] value;
    value = 32'd0;
    while (value[17:9] != 9'd256) begin
      register_read(ADDR_STATUS, value);
      if (value[17:9] > 9'd256)
        fail($sformatf("STATUS shows %0d result words", value[17:9]));
    end
    report_valid_soon("STATUS showed 256 words");
    expect_register(ADDR_JOB_START, 32'hFF00_0000, started << 24, "JOB_START count with the buffer full");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, status_word(waiting, 256, 0, 0), "STATUS with the buffer full");
    expect_register(ADDR_JOB_START, 32'hFF00_0000, started << 24, "JOB_START count with the buffer still full");
  endtask

  task automatic wait_start(input integer started, input string what);
    integer cycles;
    cycles = 0;
    while (starts_seen < started) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (cycles > 1500)
        fail($sformatf("%s did not start within 1,500 cycles of room for eight words", what));
    end
  endtask

  // report_full run
  // An empty job follows the case's jobs. It waits for room a second time
  // after the last case job has run alone, which a wrong count of the jobs
  // in flight cannot pass both times.
  task automatic run_report_full;
    integer index;
    begin_case_run("full");
    if (job_count != 33 || word_count != 264)
      fail($sformatf("case full has %0d jobs and %0d words, expected 33 and 264", job_count, word_count));
    for (index = 0; index < job_count; index = index + 1)
      push_case_job(index);
    push_job(EMPTY_JOB);
    pushed_dwells[pushed_count] = 1;
    pushed_count = pushed_count + 1;
    case_expect[word_count] = EMPTY_WORD;
    word_count = word_count + 1;
    job_count = job_count + 1;
    start_check_limit = 32;
    ready_mode = READY_LOW;
    poll_on = 1'b1;
    set_run();
    start_stream(1'b1, 1'b0, 16);

    wait_buffer_full(2, 32);
    if (words_taken != 0)
      fail("a word was taken while report_ready was low");

    // room for seven words keeps the last case job waiting, room for eight starts it
    take_words(7);
    repeat (300)
      @(posedge clk);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, status_word(2, 249, 0, 0), "STATUS with room for seven words");
    expect_register(ADDR_JOB_START, 32'hFF00_0000, 32 << 24, "JOB_START count with room for seven words");
    take_words(8);
    wait_start(33, "the last case job");

    // the empty job after the buffer has filled again
    wait_buffer_full(1, 33);
    take_words(16);
    wait_start(34, "the empty job");

    ready_mode = READY_HIGH;
    wait_case_words();
    end_case_run();
    start_check_limit = JOB_LIMIT;
  endtask

  // core_reset_traffic run
  task automatic run_core_reset_traffic;
    integer index;
    integer release_edge;
    reg [31:0] value;
    begin_case_run("search");
    for (index = 0; index < job_count; index = index + 1)
      push_case_job(index);
    ready_mode = READY_LOW;
    set_run();
    start_stream(1'b1, 1'b0, 16);

    // a job running with words waiting
    value = 32'd0;
    while (value[17:9] == 9'd0 || !value[24])
      register_read(ADDR_STATUS, value);
    report_valid_soon("STATUS showed a word");
    register_write(ADDR_SLOT_NEXT, 32'd15);
    register_write(ADDR_SLOT_NEXT, 32'd6);
    expect_errors("SLOT_RANGE before the core reset");
    expect_register(ADDR_TIMEBASE, 32'h8000_0000, 32'h8000_0000, "load pending before the core reset");
    ready_mode = READY_RANDOM;
    wait (words_taken >= 1);
    @(negedge clk);

    // core reset with samples still arriving
    core_reset_begin();
    clear_checker();
    repeat (40)
      @(posedge clk);
    stop_stream();
    core_reset_end(release_edge);

    // a sample at the third edge is passed south, a request in the first cpu_clk cycle completes
    fork
      send_single(1'b1, 1'b0, release_edge + 3);
      begin
        wait (edge_count >= release_edge + 2);
        register_lock();
        request_begin(1'b0, ADDR_STATUS, 32'd0, 1'b1);
        request_wait_ack(ADDR_STATUS, value);
        request_end(1'b0, value);
        register_unlock();
        if (value != status_word(0, 0, 0, 0))
          fail($sformatf("STATUS reads 0x%08h after the core reset, expected 0", value));
      end
    join
    expect_timebase("TIMEBASE after the core reset and one sample");
    expect_errors("ERROR after the core reset");
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after the core reset");
    expect_register(ADDR_SLOT_NEXT, 32'hFFFF_FFFF, 32'd0, "SLOT_NEXT after the core reset");
    expect_register(ADDR_JOB_START, 32'hFFFF_FFFF, 32'd0, "JOB_START after the core reset");
    expect_register(ADDR_JOBS_DONE, 32'hFFFF_FFFF, 32'd0, "JOBS_DONE after the core reset");
    expect_register(ADDR_JOB_LOW, 32'hFFFF_FFFF, 32'd0, "JOB_LOW after the core reset");
    expect_register(ADDR_JOB_HIGH, 32'hFFFF_FFFF, 32'd0, "JOB_HIGH after the core reset");
    if (words_taken != 0 || report_valid)
      fail("a result word appeared after the core reset");

    // a sample at the second edge after release is ignored
    core_reset_begin();
    repeat (6)
      @(posedge clk);
    core_reset_end(release_edge);
    send_single(1'b1, 1'b0, release_edge + 2);
    repeat (4)
      @(posedge clk);
    expect_timebase("TIMEBASE after a sample at the second edge after the core reset");
    expect_errors("ERROR after a sample at the second edge after the core reset");

    // test mode, a sample at the first edge after the release
    test_mode = 1'b1;
    core_reset_begin();
    repeat (4)
      @(posedge clk);
    core_reset_end(release_edge);
    send_single(1'b1, 1'b0, release_edge + 1);
    repeat (4)
      @(posedge clk);
    test_mode = 1'b0;
    expect_timebase("TIMEBASE after a sample at the first edge after a core reset in test mode");
    expect_errors("ERROR after a core reset in test mode");

    // the case again from its first sample
    begin_case_run("search");
    for (index = 0; index < job_count; index = index + 1)
      push_case_job(index);
    ready_mode = READY_RANDOM;
    poll_on = 1'b1;
    set_run();
    start_stream(1'b1, 1'b0, 16);
    wait_case_words();
    end_case_run();
  endtask

  // core_reset_handshake run
  integer trials_acknowledged = 0;
  integer trials_pending = 0;

  // A push of EMPTY_JOB with a core reset at delay_ns after reg_req rises. reg_req stays high
  // until reg_ack is seen after the reset, unless early_lower, which lowers it on the first reg_ack.
  // JOB_LOW is left at its reset value, which is the low half of EMPTY_JOB.
  task automatic handshake_trial(input real delay_ns, input reg early_lower, output reg acknowledged);
    integer cycles;
    integer release_edge;
    integer request_edge;
    reg [31:0] unused;
    string trial;
    register_lock();
    request_begin(1'b1, ADDR_JOB_HIGH, EMPTY_JOB[63:32], 1'b1);
    request_edge = cpu_edge_count;
    if (early_lower) begin
      request_wait_ack(ADDR_JOB_HIGH, unused);
      reg_req = 1'b0;
      @(negedge cpu_clk);
    end
    #(delay_ns);
    core_reset_begin();
    acknowledged = ack_at_core_reset;
    if (acknowledged)
      trial = "acknowledged before it";
    else
      trial = "pending";
    trial = $sformatf("core reset %0.1f ns and %0d cpu_clk edges after reg_req rose, %s", delay_ns,
                      cpu_edge_count - request_edge, trial);
    repeat (3)
      @(posedge cpu_clk);
    core_reset_end(release_edge);

    if (!early_lower) begin
      cycles = 0;
      while (!reg_ack) begin
        @(negedge cpu_clk);
        cycles = cycles + 1;
        if (!reg_ack && cycles >= ACK_CYCLES)
          fail($sformatf("reg_ack not high within %0d cpu_clk cycles after the reset (%s)", ACK_CYCLES, trial));
      end
      @(negedge cpu_clk);
      if (!reg_ack)
        fail($sformatf("reg_ack fell while reg_req was still high after the reset (%s)", trial));
    end
    request_end(1'b1, 32'd0);
    register_unlock();
    if (acknowledged)
      trials_acknowledged = trials_acknowledged + 1;
    else
      trials_pending = trials_pending + 1;
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, status_word(acknowledged ? 0 : 1, 0, 0, 0),
                    $sformatf("STATUS queue count after a push (%s)", trial));
  endtask

  task automatic run_core_reset_handshake;
    integer trial;
    reg acknowledged;
    reg [31:0] value;

    // core reset swept over the request, from not yet performed to acknowledged
    for (trial = 0; trial < 40; trial = trial + 1)
      handshake_trial(1.5 + 7.0 * trial, 1'b0, acknowledged);
    handshake_trial(1.5, 1'b1, acknowledged);
    if (!acknowledged)
      fail("reg_ack was not high when the core reset came after the request was acknowledged");
    if (trials_acknowledged < 3 || trials_pending < 3)
      fail($sformatf("the sweep did not cover both sides of reg_ack (%0d pending, %0d acknowledged)", trials_pending,
                     trials_acknowledged));

    // a pending push runs exactly once
    handshake_trial(1.5, 1'b0, acknowledged);
    if (acknowledged)
      fail("reg_ack was already high 1.5 ns after reg_req");
    word_count = 1;
    job_count = 1;
    skip_count = 0;
    case_expect[0] = EMPTY_WORD;
    clear_checker();
    pushed_count = 1;
    pushed_dwells[0] = 1;
    starts_seen = 0;
    ready_mode = READY_RANDOM;
    poll_on = 1'b1;

    // loads back to slot 1 while the job waits, in its refill and once ready
    start_stream(1'b0, 1'b0, 16);
    strobe_load(1, 4);
    strobe_load(1, 13);
    strobe_load(1, 22);
    strobe_load(1, 40);
    set_run();
    wait_case_words();
    end_case_run();

    // an acknowledged push is not repeated
    handshake_trial(400.0, 1'b0, acknowledged);
    if (!acknowledged)
      fail("reg_ack was not high 400 ns after reg_req");
    clear_checker();
    word_count = 0;
    set_run();
    start_stream(1'b0, 1'b0, 16);
    repeat (2000)
      @(posedge clk);
    stop_stream();
    expect_register(ADDR_JOB_START, 32'hFF00_0000, 32'd0, "JOB_START count after an acknowledged push and a core reset");
    expect_register(ADDR_JOBS_DONE, 32'h0000_FFFF, 32'd0, "JOBS_DONE after an acknowledged push and a core reset");
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, status_word(0, 0, 0, 0), "STATUS after an acknowledged push and a core reset");
    if (words_taken != 0)
      fail("a result word appeared for a push that the core reset cleared");
    $display("core reset trials: %0d pending, %0d acknowledged", trials_pending, trials_acknowledged);

    // the end of slot 3, with samples every cycle
    register_write(ADDR_SLOT_NEXT, 32'd3);
    send_spaced(1'b1, 16);
    send_burst(SLOT_SAMPLES - 1, 1);
    expect_timebase("TIMEBASE after the end of slot 3");
    expect_errors("ERROR after samples every cycle");
  endtask

  // cpu_reset run
  task automatic run_cpu_reset;
    integer index;
    integer release_edge;
    reg [31:0] value;
    reg [31:0] unused;
    reg [31:0] started;
    begin_case_run("search");
    for (index = 0; index < job_count; index = index + 1)
      push_case_job(index);
    ready_mode = READY_RANDOM;
    set_run();
    start_stream(1'b1, 1'b0, 16);
    value = 32'd0;
    while (!value[24])
      register_read(ADDR_STATUS, value);
    register_read(ADDR_JOB_START, started);

    // reset before reg_ack, then a request in the first cycle after the release
    register_lock();
    request_begin(1'b1, ADDR_SLOT_NEXT, 32'd5, 1'b1);
    @(negedge cpu_clk);
    cpu_reset_begin();
    @(negedge cpu_clk);
    reg_req = 1'b0;
    repeat (4)
      @(posedge cpu_clk);
    cpu_reset_end(release_edge);
    wait (cpu_edge_count >= release_edge + 2);
    request_begin(1'b1, ADDR_SLOT_NEXT, 32'd9, 1'b1);
    request_wait_ack(ADDR_SLOT_NEXT, unused);
    request_end(1'b1, 32'd0);
    register_unlock();
    note_register_write(ADDR_SLOT_NEXT, 32'd9);
    expect_register(ADDR_SLOT_NEXT, 32'hFFFF_FFFF, 32'd9, "SLOT_NEXT written in the first cycle after a cpu reset");

    // reset with reg_ack high and reg_req still high
    register_lock();
    request_begin(1'b1, ADDR_SLOT_NEXT, 32'd3, 1'b1);
    request_wait_ack(ADDR_SLOT_NEXT, unused);
    @(negedge cpu_clk);
    cpu_reset_begin();
    @(negedge cpu_clk);
    reg_req = 1'b0;
    repeat (3)
      @(posedge cpu_clk);
    cpu_reset_end(release_edge);
    wait (cpu_edge_count >= release_edge + 2);
    register_unlock();
    note_register_write(ADDR_SLOT_NEXT, 32'd3);
    expect_register(ADDR_SLOT_NEXT, 32'hFFFF_FFFF, 32'd3, "SLOT_NEXT acknowledged before a cpu reset");

    // reset after reg_req fell, with reg_ack still high
    register_lock();
    request_begin(1'b1, ADDR_SLOT_NEXT, 32'd11, 1'b1);
    request_wait_ack(ADDR_SLOT_NEXT, unused);
    reg_req = 1'b0;
    cpu_reset_begin();
    repeat (5)
      @(posedge cpu_clk);
    cpu_reset_end(release_edge);
    wait (cpu_edge_count >= release_edge + 2);
    register_unlock();
    note_register_write(ADDR_SLOT_NEXT, 32'd11);
    expect_register(ADDR_SLOT_NEXT, 32'hFFFF_FFFF, 32'd11, "SLOT_NEXT acknowledged before a cpu reset in phase 4");

    // the core went on
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd1, "CONTROL after the cpu resets");
    register_read(ADDR_JOB_START, value);
    if (value[31:24] < started[31:24])
      fail("JOB_START count fell across a cpu reset");
    expect_register(ADDR_TIMEBASE, 32'h8000_0000, 32'h8000_0000, "load pending after the cpu resets");

    wait_case_words();
    end_case_run();
  endtask

  // errors run
  task automatic push_count_check(input integer queue, input string what);
    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, status_word(queue, 0, 0, 0), what);
  endtask

  // One SLOT_NEXT write with a strobe at a given clk edge after the front end
  // takes the request. The strobe either comes before the load is pending and
  // counts on, or it takes the new slot, never an older one.
  integer loaded_count = 0;

  task automatic load_race_trial(input integer slot, input integer offset);
    reg [31:0] value;
    reg [31:0] unused;
    reg [31:0] errors_before;
    integer strobe_edge;
    errors_before = model_errors;
    register_lock();
    request_begin(1'b1, ADDR_SLOT_NEXT, slot, 1'b1);
    @(posedge cpu_clk);
    @(posedge clk);
    @(negedge clk);
    strobe_edge = edge_count + offset;
    fork
      send_single(1'b1, 1'b1, strobe_edge);
      begin
        request_wait_ack(ADDR_SLOT_NEXT, unused);
        request_end(1'b1, 32'd0);
      end
    join
    register_unlock();

    register_read(ADDR_TIMEBASE, value);
    if (!value[31]) begin
      if (value != timebase_word(1'b0, slot, 1))
        fail($sformatf("TIMEBASE reads 0x%08h after a strobe that took SLOT_NEXT = %0d (edge %0d after the request)",
                       value, slot, offset));
      model_slot = slot;
      model_position = 1;
      model_errors = errors_before;
      loaded_count = loaded_count + 1;
    end else begin
      if (value != timebase_word(1'b1, model_slot, model_position))
        fail($sformatf("TIMEBASE reads 0x%08h after a strobe ahead of SLOT_NEXT = %0d (edge %0d after the request)",
                       value, slot, offset));
      model_pending = 1'b1;
      model_next = slot;
      send_spaced(1'b1, 16);
    end
    model_pending = 1'b0;
    expect_timebase("TIMEBASE after the load");
    expect_errors("ERROR after the load");
    register_write(ADDR_ERROR, SLOT_MISMATCH);
  endtask

  task automatic run_errors;
    integer index;
    reg [11:0] address;
    reg [31:0] value;
    reg [31:0] remaining;
    reg [63:0] job;
    integer order [0:5];

    // reset values and unmapped addresses
    for (address = 1; address <= 9; address = address + 1)
      expect_register(address, 32'hFFFF_FFFF, 32'd0, "reset value");
    for (index = 0; index < 16; index = index + 1) begin
      case (index)
        0: address = 12'h00A;
        1: address = 12'h00B;
        2: address = 12'h00F;
        3: address = 12'h010;
        4: address = 12'h011;
        5: address = 12'h019;
        6: address = 12'h020;
        7: address = 12'h040;
        8: address = 12'h080;
        9: address = 12'h100;
        10: address = 12'h200;
        11: address = 12'h400;
        12: address = 12'h800;
        13: address = 12'h801;
        14: address = 12'h809;
        default: address = 12'hFFF;
      endcase
      register_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'hFFFF_FFFF, 32'd0, "unmapped address");
    end
    for (address = 1; address <= 9; address = address + 1)
      expect_register(address, 32'hFFFF_FFFF, 32'd0, "after writes to unmapped addresses");

    // read and write fields
    register_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL written 0xFFFFFFFE");
    register_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd1, "CONTROL written 0xFFFFFFFF");
    register_write(ADDR_CONTROL, 32'd0);
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL written 0");
    register_write(ADDR_JOB_LOW, 32'h5A5A_A5A5);
    expect_register(ADDR_JOB_LOW, 32'hFFFF_FFFF, 32'h5A5A_A5A5, "JOB_LOW");
    register_write(ADDR_JOB_LOW, 32'hA5A5_5A5A);
    expect_register(ADDR_JOB_LOW, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "JOB_LOW");

    // sample count, with a strobe at (0, 0) and no load pending
    send_spaced(1'b1, 16);
    for (index = 0; index < 4; index = index + 1)
      send_spaced(1'b0, 16);
    expect_timebase("TIMEBASE after five samples");
    expect_errors("ERROR after five samples 16 cycles apart");

    // refused SLOT_NEXT, no load pending
    register_write(ADDR_SLOT_NEXT, 32'd15);
    expect_register(ADDR_SLOT_NEXT, 32'hFFFF_FFFF, 32'd0, "SLOT_NEXT after writing 15");
    expect_timebase("TIMEBASE after SLOT_NEXT = 15");
    expect_errors("ERROR after SLOT_NEXT = 15");
    register_write(ADDR_ERROR, SLOT_RANGE);
    expect_errors("ERROR after clearing SLOT_RANGE");

    // a load, with strobes lacking north_valid ignored
    register_write(ADDR_SLOT_NEXT, 32'd7);
    expect_register(ADDR_SLOT_NEXT, 32'hFFFF_FFFF, 32'd7, "SLOT_NEXT after writing 7");
    expect_timebase("TIMEBASE with a load pending");
    for (index = 0; index < 3; index = index + 1)
      send_single(1'b0, 1'b1, edge_count + 3 + 2 * index);
    expect_timebase("TIMEBASE after strobes without north_valid");
    expect_errors("ERROR after strobes without north_valid");
    send_spaced(1'b1, 16);
    send_spaced(1'b0, 17);
    expect_timebase("TIMEBASE after the loaded strobe");
    expect_register(ADDR_SLOT_NEXT, 32'hFFFF_FFFF, 32'd7, "SLOT_NEXT after its load");

    // strobe away from sample 0, count left alone
    send_spaced(1'b1, 18);
    send_spaced(1'b0, 16);
    expect_timebase("TIMEBASE after a strobe away from sample 0");
    expect_errors("ERROR after a strobe away from sample 0");
    register_write(ADDR_ERROR, SLOT_MISMATCH);
    expect_errors("ERROR after clearing SLOT_MISMATCH");

    // SLOT_NEXT written while its strobe arrives, swept over the write
    loaded_count = 0;
    for (index = 2; index < 10; index = index + 1)
      load_race_trial(index % 2 ? 3 : 12, index);
    if (loaded_count == 0 || loaded_count == 8)
      fail($sformatf("the strobes missed the moment of the SLOT_NEXT write (%0d of 8 loaded)", loaded_count));
    $display("SLOT_NEXT race: %0d of 8 strobes took the load", loaded_count);

    // the frame end, with samples every cycle
    register_write(ADDR_SLOT_NEXT, 32'd14);
    send_spaced(1'b1, 16);
    send_burst(SLOT_SAMPLES - 2, 1);
    expect_timebase("TIMEBASE before the frame end");
    send_burst(1, 1);
    expect_timebase("TIMEBASE after the frame end");
    expect_errors("ERROR after samples every cycle");
    register_write(ADDR_ERROR, SPACING);

    // SPACING at 15 cycles, not at 16
    send_spaced(1'b0, 16);
    send_spaced(1'b0, 16);
    expect_errors("ERROR after samples 16 cycles apart");
    send_spaced(1'b0, 16);
    send_spaced(1'b0, 15);
    expect_errors("ERROR after samples 15 cycles apart");
    register_write(ADDR_ERROR, SPACING);
    expect_errors("ERROR after clearing SPACING");

    // refused pushes, first refusal reason only
    job = {15'd100, 8'd0, 17'd76800, 24'h123456};
    push_refused(job, DWELLS_ZERO, 0, "push with dwells 0 and window 76,800");
    register_write(ADDR_ERROR, DWELLS_ZERO);
    job[48:41] = 8'd1;
    push_refused(job, WINDOW_RANGE, 0, "push with window 76,800");
    register_write(ADDR_ERROR, WINDOW_RANGE);
    expect_errors("ERROR after clearing WINDOW_RANGE");

    // QUEUE_FULL after 256 pushes with RUN = 0, then refusals in order
    job = {15'd32767, 8'd255, 17'd76799, 24'hFFFFFF};
    push_job(job);
    expect_register(ADDR_JOB_HIGH, 32'hFFFF_FFFF, job[63:32], "JOB_HIGH after a push");
    push_count_check(1, "STATUS after one push");
    register_write(ADDR_JOB_LOW, 32'h0000_0000);
    for (index = 1; index < 256; index = index + 1) begin
      register_write(ADDR_JOB_HIGH, {index[14:0], 8'd1, index[8:0]});
      if (index == 128 || index == 255)
        push_count_check(index + 1, $sformatf("STATUS after %0d pushes", index + 1));
    end
    expect_errors("ERROR after 256 pushes");
    job = {15'd1, 8'd0, 17'd76800, 24'd0};
    push_refused(job, DWELLS_ZERO, 256, "push with dwells 0 to a full queue");
    register_write(ADDR_ERROR, DWELLS_ZERO);
    job[48:41] = 8'd2;
    push_refused(job, WINDOW_RANGE, 256, "push with window 76,800 to a full queue");
    register_write(ADDR_ERROR, WINDOW_RANGE);
    job[40:24] = 17'd0;
    push_refused(job, QUEUE_FULL, 256, "push to a full queue");

    // ERROR clears only the bits written as 1
    job[48:41] = 8'd0;
    push_refused(job, DWELLS_ZERO, 256, "push with dwells 0");
    job[48:41] = 8'd1;
    job[40:24] = 17'h1FFFF;
    push_refused(job, WINDOW_RANGE, 256, "push with window 131,071");
    register_write(ADDR_SLOT_NEXT, 32'd15);
    send_spaced(1'b1, 16);
    send_spaced(1'b0, 15);
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0000_003F, "ERROR with every bit set");
    register_write(ADDR_ERROR, 32'hFFFF_FFC0);
    expect_errors("ERROR after writing 1 to unlisted bits");
    register_write(ADDR_ERROR, 32'd0);
    expect_errors("ERROR after writing 0");
    order[0] = 3;
    order[1] = 0;
    order[2] = 5;
    order[3] = 1;
    order[4] = 4;
    order[5] = 2;
    for (index = 0; index < 6; index = index + 1) begin
      register_write(ADDR_ERROR, 32'd1 << order[index]);
      expect_errors($sformatf("ERROR after clearing bit %0d alone", order[index]));
    end
    push_count_check(256, "STATUS at the end");
  endtask

  // slot_prepare run
  // Each trial starts from a core reset, so its slot load is the timebase's
  // first, and a core reset abandons the job once its start is seen.
  localparam integer PREPARE_CHIP = 32 * 160;
  localparam integer REFILL_CHIPS = 129;
  localparam integer IDLE_START_CYCLES = 1500;

  reg sampler_on = 1'b0;
  reg sampler_busy = 1'b0;
  integer sampler_spacing = 17;
  integer strobe_edge = -1;
  integer strobe_sample = -1;
  integer strobe_sent_edge = -1;
  reg strobe_alone = 1'b0;

  function automatic reg spacing_fits(input integer cycles);
    integer count;
    begin
      spacing_fits = (cycles == 0);
      for (count = 1; 16 * count <= cycles; count = count + 1)
        if (cycles <= 18 * count)
          spacing_fits = 1'b1;
    end
  endfunction

  // Samples 16 to 18 cycles apart. A pending strobe_edge is reached exactly
  // by choosing the spacings ahead of it, or with strobe_alone by the next
  // sample, and strobe_sample marks a sample by its place in the history.
  initial begin : prepare_sampler
    integer spacing;
    integer remaining;
    integer at_edge;
    reg slot;
    forever begin
      @(negedge clk);
      if (sampler_on) begin
        sampler_busy = 1'b1;
        spacing = sampler_spacing;
        slot = 1'b0;
        if (strobe_edge >= 0) begin
          remaining = strobe_edge - last_sent_edge;
          if (strobe_alone || (remaining >= 16 && remaining <= 18)) begin
            spacing = remaining;
            slot = 1'b1;
          end else if (spacing_fits(remaining - 17)) begin
            spacing = 17;
          end else if (spacing_fits(remaining - 16)) begin
            spacing = 16;
          end else if (spacing_fits(remaining - 18)) begin
            spacing = 18;
          end else begin
            fail($sformatf("no spacing of 16 to 18 cycles reaches the strobe at edge %0d from edge %0d", strobe_edge,
                           last_sent_edge));
          end
        end else if (strobe_sample >= 0 && history_count == strobe_sample) begin
          slot = 1'b1;
        end
        at_edge = last_sent_edge + spacing;
        if (at_edge < edge_count + 2)
          at_edge = edge_count + 2;
        send_single(1'b1, slot, at_edge);
        if (slot) begin
          strobe_sent_edge = last_sent_edge;
          strobe_edge = -1;
          strobe_sample = -1;
        end
        sampler_busy = 1'b0;
      end
    end
  end

  function automatic integer frame_offset(input integer value);
    frame_offset = ((value % FRAME_SAMPLES) + FRAME_SAMPLES) % FRAME_SAMPLES;
  endfunction

  function automatic [63:0] prepare_job(input integer window);
    prepare_job = {EMPTY_JOB[63:41], window[16:0], 24'h5A3C96};
  endfunction

  function automatic integer next_frame_index(input integer unused);
    next_frame_index = SLOT_SAMPLES * model_slot + model_position;
  endfunction

  task automatic trial_begin(input integer spacing);
    sampler_spacing = spacing;
    core_reset_pulse(8);
    skip_count = JOB_LIMIT;
    word_count = 0;
    clear_checker();
    sampler_on = 1'b1;
    set_run();
  endtask

  task automatic trial_end;
    sampler_on = 1'b0;
    wait (!sampler_busy);
  endtask

  // The strobe is placed from the cpu_clk edge that takes in reg_req of the
  // JOB_HIGH write, so the clocks' phase adds no jitter to the trial.
  task automatic push_timed(input [63:0] job, input integer offset);
    reg [31:0] unused;
    register_write(ADDR_JOB_LOW, job[31:0]);
    register_lock();
    request_begin(1'b1, ADDR_JOB_HIGH, job[63:32], 1'b1);
    @(posedge cpu_clk);
    strobe_edge = edge_count + offset;
    request_wait_ack(ADDR_JOB_HIGH, unused);
    request_end(1'b1, 32'd0);
    register_unlock();
  endtask

  // JOB_START read until it counts the given job, returning its first sample
  task automatic await_start(input integer count, input integer from_edge, input integer limit, input string what,
                             output integer found);
    reg [31:0] value;
    integer index;
    integer read_edge;
    found = -1;
    while (found < 0) begin
      read_edge = edge_count;
      register_read(ADDR_JOB_START, value);
      if (value[31:24] == count) begin
        for (index = history_count - 1; index >= 0 && index >= history_count - 256 && found < 0; index = index - 1)
          if (history_frame[index] == value[16:0])
            found = index;
        if (found < 0)
          fail($sformatf("%s: JOB_START frame index %0d matches no recent sample", what, value[16:0]));
      end else if (value[31:24] != count - 1) begin
        fail($sformatf("%s: JOB_START counts %0d jobs, expected %0d or %0d", what, value[31:24], count - 1, count));
      end else if (read_edge > from_edge + limit) begin
        fail($sformatf("%s: the job did not start within %0d cycles", what, limit));
      end
    end
  endtask

  // The refill follows the load sample, so a start needs at least 129 cycles after it.
  task automatic check_load_start(input integer count, input integer load_edge, input string what,
                                  output integer delay);
    integer found;
    await_start(count, load_edge, IDLE_START_CYCLES, {what, ", after the slot load"}, found);
    delay = history_edge[found] - load_edge;
    if (delay <= 0)
      fail($sformatf("%s: the job started %0d cycles before the slot load it was meant to wait for", what, -delay));
    if (delay < REFILL_CHIPS)
      fail($sformatf("%s: the job started %0d cycles after the slot load, too soon for a refill of %0d chips", what,
                     delay, REFILL_CHIPS));
    if (delay > IDLE_START_CYCLES)
      fail($sformatf("%s: the job started %0d cycles after the slot load, more than %0d", what, delay,
                     IDLE_START_CYCLES));
  endtask

  // A job pushed at an idle searcher, then a load to the slot before, on the
  // sample at edge push + offset. The waiting generator's refill would begin
  // at PREPARE_CHIP with the phase before the load (idle) or after it
  // (refill). In the idle trials the north bus is quiet from the push to the
  // strobe, because each sample may move the phase and with it the cycle in
  // which the refill begins.
  task automatic idle_load_trial(input reg after_load, input integer offset, output integer delay);
    integer slot;
    integer window;
    string what;
    what = after_load ? "refill" : "idle";
    what = $sformatf("%s trial, strobe %0d cycles after the JOB_HIGH request", what, offset);
    trial_begin(17);
    slot = (model_slot + 14) % 15;
    register_write(ADDR_SLOT_NEXT, slot);
    if (after_load) begin
      window = frame_offset(SLOT_SAMPLES * slot - 2 * (PREPARE_CHIP + 128));
    end else begin
      sampler_on = 1'b0;
      wait (!sampler_busy);
      window = frame_offset(next_frame_index(0) - 1 - 2 * (PREPARE_CHIP + 128));
    end
    strobe_alone = !after_load;
    push_timed(prepare_job(window), offset);
    sampler_on = 1'b1;
    wait (strobe_edge < 0);
    strobe_alone = 1'b0;
    check_load_start(1, strobe_sent_edge, what, delay);
    trial_end();
  endtask

  // Job A runs, job B waits with its generator at its phase, and the load to
  // slot + 3 comes on the sample after A's last.
  task automatic behind_load_trial(input integer spacing, output integer delay);
    integer index;
    integer found;
    string what;
    what = $sformatf("back-to-back trial at %0d cycles a sample", spacing);
    trial_begin(spacing);
    index = next_frame_index(0);
    push_job(prepare_job(frame_offset(index - 2 * 300)));
    push_job(prepare_job(frame_offset(index - 2 * 8000)));
    await_start(1, edge_count, IDLE_START_CYCLES, {what, ", job A"}, found);
    register_write(ADDR_SLOT_NEXT, (model_slot + 3) % 15);
    strobe_sample = found + 16 * EMPTY_JOB[48:41] + 15;
    wait (strobe_sample < 0);
    check_load_start(2, strobe_sent_edge, {what, ", job B"}, delay);
    trial_end();
  endtask

  task automatic note_delay(input integer delay, inout integer shortest, inout integer longest);
    if (shortest < 0 || delay < shortest)
      shortest = delay;
    if (delay > longest)
      longest = delay;
  endtask

  task automatic run_slot_prepare;
    string part;
    integer offset;
    integer delay;
    integer shortest;
    integer longest;
    integer continued;
    integer restarted;
    if (!$value$plusargs("part=%s", part))
      part = "";
    ready_mode = READY_HIGH;

    // the load as the idle job's refill is about to begin
    if (part == "" || part == "idle") begin
      shortest = -1;
      longest = 0;
      for (offset = 150; offset < 190; offset = offset + 1) begin
        idle_load_trial(1'b0, offset, delay);
        note_delay(delay, shortest, longest);
      end
      $display("idle trials: starts %0d to %0d cycles after the load", shortest, longest);
    end

    // the load as job A's window is given up
    if (part == "" || part == "behind") begin
      shortest = -1;
      longest = 0;
      for (offset = 16; offset <= 18; offset = offset + 1) begin
        behind_load_trial(offset, delay);
        note_delay(delay, shortest, longest);
      end
      $display("back-to-back trials: starts %0d to %0d cycles after the load", shortest, longest);
    end

    // the load while the generator jumps over the new refill chip
    if (part == "" || part == "refill") begin
      shortest = -1;
      longest = 0;
      continued = 0;
      restarted = 0;
      for (offset = 150; offset < 190; offset = offset + 1) begin
        idle_load_trial(1'b1, offset, delay);
        note_delay(delay, shortest, longest);
        if (delay < 240)
          continued = continued + 1;
        else
          restarted = restarted + 1;
      end
      if (continued == 0 || restarted == 0)
        fail($sformatf("the refill trials missed the generator's pass over its refill chip (%0d went on, %0d restarted)",
                       continued, restarted));
      $display("refill trials: starts %0d to %0d cycles after the load, %0d going on to the refill chip and %0d restarted",
               shortest, longest, continued, restarted);
    end
    expect_errors("ERROR at the end");
  endtask

  // main sequence
  initial begin : main
    wait (clocks_ready);
    case (test_name)
      "workload", "real_rate", "sparse", "core_reset_traffic", "core_reset_handshake", "cpu_reset", "report_full",
      "slot_load", "slot_prepare", "errors": ;
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    power_on_reset();
    read_identity();
    case (test_name)
      "workload": run_workload();
      "real_rate": run_real_rate();
      "sparse": run_sparse();
      "core_reset_traffic": run_core_reset_traffic();
      "core_reset_handshake": run_core_reset_handshake();
      "cpu_reset": run_cpu_reset();
      "report_full": run_report_full();
      "slot_load": run_slot_load();
      "slot_prepare": run_slot_prepare();
      default: run_errors();
    endcase
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
