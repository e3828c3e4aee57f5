`timescale 1ns/1ps

// Unit testbench of the peak picker against the ranking rule
module peak_picker_tb;

`include "sawyer_params.vh"

  localparam integer READ_LATENCY = 7;
  localparam integer DELAYS = 8 * LANES;
  localparam integer JOB_CELLS = 4 * 2 * DELAYS;
  localparam integer JOB_LIMIT = 256;
  localparam integer WORD_LIMIT = 8;
  localparam integer EXPECT_STRIDE = WORD_LIMIT + 1;
  localparam integer RECEIVE_LIMIT = 16;
  localparam integer CYCLE_LIMIT = 4000;
  localparam integer PRINT_LIMIT = 40;

  // Every word that no read of the job's bank asks for reads as the largest
  // word, so a read of the wrong bank or cell, or a word taken outside a
  // read, wins the ranking.
  localparam [23:0] FILLER = 24'hFF_FFFF;

  // clock and ports
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg job_done = 1'b0;
  reg job_done_bank = 1'b0;
  reg [14:0] job_done_threshold = 15'd0;
  reg [23:0] profile_data0 = FILLER;
  reg [23:0] profile_data1 = FILLER;
  reg [23:0] profile_data2 = FILLER;
  reg [23:0] profile_data3 = FILLER;
  wire profile_read;
  wire profile_bank;
  wire [8:0] profile_addr;
  wire result_valid;
  wire [31:0] result_word;
  wire result_job_end;
  wire picker_busy;
  wire picker_bank;

  always #5 clk = ~clk;

  peak_picker #(
    .READ_LATENCY(READ_LATENCY)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_done(job_done),
    .job_done_bank(job_done_bank),
    .job_done_threshold(job_done_threshold),
    .profile_data0(profile_data0),
    .profile_data1(profile_data1),
    .profile_data2(profile_data2),
    .profile_data3(profile_data3),
    .profile_read(profile_read),
    .profile_bank(profile_bank),
    .profile_addr(profile_addr),
    .result_valid(result_valid),
    .result_word(result_word),
    .result_job_end(result_job_end),
    .picker_busy(picker_busy),
    .picker_bank(picker_bank)
  );

  // cases
  string cases;
  integer jobs = 0;
  reg [23:0] profiles [0:JOB_LIMIT * JOB_CELLS - 1];
  reg [14:0] thresholds [0:JOB_LIMIT - 1];
  reg [31:0] expected [0:JOB_LIMIT * EXPECT_STRIDE - 1];

  integer failures = 0;

  task report(input string message);
    begin
      failures = failures + 1;
      if (failures <= PRINT_LIMIT)
        $display("MISMATCH %s", message);
      else if (failures == PRINT_LIMIT + 1)
        $display("MISMATCH further lines not shown");
    end
  endtask

  function integer data_lines(input string path);
    integer file;
    integer length;
    string line;
    begin
      data_lines = 0;
      file = $fopen(path, "r");
      if (file == 0)
        $fatal(1, "cannot open %s", path);
      while (!$feof(file)) begin
        length = $fgets(line, file);
        if (length > 1 && line.substr(0, 1) != "//")
          data_lines = data_lines + 1;
      end
      $fclose(file);
    end
  endfunction

  task load_cases;
    begin
      if (!$value$plusargs("cases=%s", cases))
        cases = "tests/cases/picker";
      jobs = data_lines({cases, ".thresholds.hex"});
      if (jobs < 1 || jobs > JOB_LIMIT)
        $fatal(1, "%0d jobs in %s.thresholds.hex", jobs, cases);
      $readmemh({cases, ".thresholds.hex"}, thresholds, 0, jobs - 1);
      $readmemh({cases, ".profiles.hex"}, profiles, 0, jobs * JOB_CELLS - 1);
      $readmemh({cases, ".expect.hex"}, expected, 0, jobs * EXPECT_STRIDE - 1);
    end
  endtask

  // Profile memories
  // Index {bank, partition, address}. A read leaves the picker with
  // profile_read, and its word is on profile_dataN READ_LATENCY cycles later,
  // from a register as at the top's pin groups.
  reg [23:0] memory [0:4095];
  reg request_read [1:READ_LATENCY - 1];
  reg [9:0] request_cell [1:READ_LATENCY - 1];
  reg current_bank = 1'b0;

  initial begin : clear_requests
    integer k;
    for (k = 1; k < READ_LATENCY; k = k + 1)
      request_read[k] = 1'b0;
  end

  function [23:0] answer(input integer partition);
    reg [9:0] request;
    begin
      request = request_cell[READ_LATENCY - 1];
      if (request_read[READ_LATENCY - 1] === 1'b1)
        answer = memory[{request[9], partition[1:0], request[8:0]}];
      else
        answer = FILLER;
    end
  endfunction

  always @(posedge clk) begin : profile_memory
    integer k;
    for (k = READ_LATENCY - 1; k > 1; k = k - 1) begin
      request_read[k] <= request_read[k - 1];
      request_cell[k] <= request_cell[k - 1];
    end
    request_read[1] <= profile_read;
    request_cell[1] <= {profile_bank, profile_addr};

    profile_data0 <= answer(0);
    profile_data1 <= answer(1);
    profile_data2 <= answer(2);
    profile_data3 <= answer(3);
  end

  task load_profiles(input integer job, input bank);
    integer index;
    integer partition;
    integer local_beam;
    integer delay;
    begin
      for (index = 0; index < 4096; index = index + 1)
        memory[index] = FILLER;
      for (partition = 0; partition < 4; partition = partition + 1)
        for (local_beam = 0; local_beam < 2; local_beam = local_beam + 1)
          for (delay = 0; delay < DELAYS; delay = delay + 1)
            memory[{bank, partition[1:0], local_beam[0], delay[7:0]}] =
              profiles[job * JOB_CELLS + (2 * partition + local_beam) * DELAYS + delay];
    end
  endtask

  // Read checks
  always @(negedge clk) begin
    if (rst_n && profile_read !== 1'b0) begin
      if (profile_read !== 1'b1 || ^{profile_bank, profile_addr} === 1'bx)
        report($sformatf("cycle %0d: unknown read %b bank %b address %h",
                         $time / 10, profile_read, profile_bank, profile_addr));
      else if (profile_addr[7:0] >= DELAYS)
        report($sformatf("cycle %0d: read of address %h past the last delay", $time / 10, profile_addr));
      else if (profile_bank !== current_bank)
        report($sformatf("cycle %0d: read of bank %b in a job on bank %b",
                         $time / 10, profile_bank, current_bank));
    end
  end

  // Result collection
  // Words count for the job whose job_done came last before their cycle, so
  // a word in the cycle that starts the next job still counts for its own.
  integer collect_job = 0;
  integer received_count [0:JOB_LIMIT - 1];
  reg [31:0] received_word [0:JOB_LIMIT * RECEIVE_LIMIT - 1];
  reg received_end [0:JOB_LIMIT * RECEIVE_LIMIT - 1];

  initial begin : clear_counts
    integer k;
    for (k = 0; k < JOB_LIMIT; k = k + 1)
      received_count[k] = 0;
  end

  always @(posedge clk) begin
    if (rst_n && result_valid !== 1'b0) begin
      if (result_valid !== 1'b1)
        report($sformatf("cycle %0d: result_valid unknown", $time / 10));
      else begin
        if (received_count[collect_job] < RECEIVE_LIMIT) begin
          received_word[collect_job * RECEIVE_LIMIT + received_count[collect_job]] = result_word;
          received_end[collect_job * RECEIVE_LIMIT + received_count[collect_job]] = result_job_end;
        end
        received_count[collect_job] = received_count[collect_job] + 1;
      end
    end
  end

  // Comparison
  task compare(input integer job);
    integer count;
    integer received;
    integer k;
    reg [31:0] want;
    reg [31:0] got;
    reg got_end;
    begin
      count = expected[job * EXPECT_STRIDE];
      received = received_count[job];
      if (received != count)
        report($sformatf("job %0d: %0d words, expected %0d", job, received, count));

      for (k = 0; k < count || (k < received && k < RECEIVE_LIMIT); k = k + 1) begin
        want = expected[job * EXPECT_STRIDE + 1 + k];
        got = received_word[job * RECEIVE_LIMIT + k];
        got_end = received_end[job * RECEIVE_LIMIT + k];
        if (k >= received)
          report($sformatf("job %0d word %0d: missing, expected %h", job, k, want));
        else if (k >= count)
          report($sformatf("job %0d word %0d: %h end %b, expected none", job, k, got, got_end));
        else if (got !== want || got_end !== (k == count - 1))
          report($sformatf("job %0d word %0d: %h end %b, expected %h end %b",
                           job, k, got, got_end, want, k == count - 1));
      end
    end
  endtask

  // Jobs
  // Jobs 4 to 7 of every eight follow the previous one at once: job_done
  // rises in the first cycle with picker_busy low.
  function integer gap_before(input integer job);
    gap_before = (job % 8 >= 4) ? 0 : 2 + job % 5;
  endfunction

  task wait_idle(input integer job);
    integer cycles;
    begin
      cycles = 0;
      while (picker_busy !== 1'b0) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > CYCLE_LIMIT) begin
          report($sformatf("job %0d: picker_busy still high after %0d cycles", job, CYCLE_LIMIT));
          $display("FAIL %0d", failures);
          $fatal(1, "peak picker unit test stopped");
        end
      end
    end
  endtask

  initial begin : run
    integer job;
    integer started;

    load_cases;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    started = $time;
    for (job = 0; job < jobs; job = job + 1) begin
      repeat (gap_before(job)) @(negedge clk);
      wait_idle(job > 0 ? job - 1 : 0);

      load_profiles(job, job % 2);
      current_bank = job % 2;
      job_done = 1'b1;
      job_done_bank = job % 2;
      job_done_threshold = thresholds[job];
      @(negedge clk);
      job_done = 1'b0;
      collect_job = job;
      if (job > 0)
        compare(job - 1);

      wait_idle(job);
    end

    repeat (8) @(negedge clk);
    compare(jobs - 1);

    $display("%0d jobs, %0d cycles", jobs, ($time - started) / 10);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end
    $display("FAIL %0d", failures);
    $fatal(1, "peak picker unit test failed");
  end

endmodule
