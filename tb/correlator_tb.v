`timescale 1ns/1ps

// Partition testbench at the correlator's own ports, one run for each +test=NAME
module correlator_tb;

`include "sawyer_params.vh"

  localparam integer CHIPS = 4 * LANES + 1;
  localparam integer DELAYS = 8 * LANES;
  localparam integer SPACING = 16;
  localparam integer READ_DELAY = 4;
  localparam integer FINAL_EDGES = 48;
  localparam integer HOLD_EDGES = 12;
  localparam integer SATURATED = 24'hFF_FFFF;

  // run selection and clock
  string test_name = "";
  real clk_period = 7.272;
  reg clk = 1'b0;
  reg clock_ready = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.272;
    clock_ready = 1'b1;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // design under test
  reg rst_n = 1'b0;
  reg [23:0] beam_sample = 24'd0;
  reg beam_valid = 1'b0;
  reg [1:0] code_chip = 2'd0;
  reg code_shift = 1'b0;
  reg job_start = 1'b0;
  reg job_bank = 1'b0;
  reg [7:0] job_dwells = 8'd0;
  reg profile_read = 1'b0;
  reg profile_bank = 1'b0;
  reg [8:0] profile_addr = 9'd0;
  wire [23:0] profile_data;
  wire [4:0] scan_out;

  correlator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out),
    .beam_sample(beam_sample),
    .beam_valid(beam_valid),
    .code_chip(code_chip),
    .code_shift(code_shift),
    .job_start(job_start),
    .job_bank(job_bank),
    .job_dwells(job_dwells),
    .profile_read(profile_read),
    .profile_bank(profile_bank),
    .profile_addr(profile_addr),
    .profile_data(profile_data)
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
    wait (clock_ready);
    #(20000.0 * clk_period);
    fail("watchdog: the run did not end within 20000 clk cycles");
  end

  reg [31:0] noise = 32'h6A09_E667;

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

  function automatic [31:0] random_word(input integer unused);
    noise = scramble(noise);
    random_word = noise;
  endfunction

  // Beam part from -31 to 31
  function automatic [5:0] random_part(input integer unused);
    integer value;
    value = $unsigned(random_word(0)) % 63 - 31;
    random_part = value[5:0];
  endfunction

  integer edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  task automatic next_cycle;
    @(negedge clk);
  endtask

  // Code window as the interface describes it, newest chip at position 0
  reg [1:0] window [0:CHIPS-1];

  task automatic shift_chip(input [1:0] chip);
    integer position;
    for (position = CHIPS - 1; position > 0; position = position - 1)
      window[position] = window[position - 1];
    window[0] = chip;
    code_shift = 1'b1;
    code_chip = chip;
  endtask

  // Profile words of both banks, {bank, local beam, delay}
  integer profile [0:4*DELAYS-1];
  integer sum_i [0:2*DELAYS-1];
  integer sum_q [0:2*DELAYS-1];

  function automatic integer signed_part(input [5:0] part);
    signed_part = $signed({{26{part[5]}}, part});
  endfunction

  // Product of sample j of a job with the chips of every cell, and the
  // energy of each dwell that the sample ends
  task automatic account_sample(input integer bank, input integer dwells, input integer j,
                                input [23:0] sample, input shifted);
    integer beam;
    integer delay;
    integer lane;
    integer phase;
    integer cell_index;
    integer position;
    integer b_i;
    integer b_q;
    integer c_i;
    integer c_q;
    integer total;
    for (beam = 0; beam < 2; beam = beam + 1) begin
      b_i = signed_part(sample[12 * beam +: 6]);
      b_q = signed_part(sample[12 * beam + 6 +: 6]);
      for (delay = 0; delay < DELAYS; delay = delay + 1) begin
        lane = delay / 8;
        phase = lane % 16;
        cell_index = beam * DELAYS + delay;
        if (j >= phase && j < phase + 16 * dwells) begin
          position = shifted ? (delay + 1) / 2 : delay / 2;
          c_i = window[position][0] ? -1 : 1;
          c_q = window[position][1] ? -1 : 1;
          if ((j - phase) % 16 == 0) begin
            sum_i[cell_index] = 0;
            sum_q[cell_index] = 0;
          end
          sum_i[cell_index] = sum_i[cell_index] + b_i * c_i + b_q * c_q;
          sum_q[cell_index] = sum_q[cell_index] + b_q * c_i - b_i * c_q;
          if ((j - phase) % 16 == 15) begin
            total = (j - phase == 15) ? 0 : profile[2 * DELAYS * bank + cell_index];
            total = total + sum_i[cell_index] * sum_i[cell_index] + sum_q[cell_index] * sum_q[cell_index];
            profile[2 * DELAYS * bank + cell_index] = (total > SATURATED) ? SATURATED : total;
          end
        end
      end
    end
  endtask

  // Window refill, one chip a cycle
  task automatic refill;
    integer count;
    for (count = 0; count < CHIPS; count = count + 1) begin
      shift_chip(random_word(0) & 2'b11);
      next_cycle();
    end
    code_shift = 1'b0;
  endtask

  // One job of 16 D + 15 samples, SPACING cycles apart, a chip with every
  // second sample
  integer last_sample_edge = 0;

  task automatic run_job(input integer bank, input integer dwells, input shift_first);
    integer j;
    integer gap;
    reg shifted;
    reg [23:0] sample;
    job_bank = bank;
    job_dwells = dwells;
    for (j = 0; j < 16 * dwells + 15; j = j + 1) begin
      sample = {random_part(0), random_part(0), random_part(0), random_part(0)};
      shifted = (j % 2 == 0) == shift_first;
      if (shifted)
        shift_chip(random_word(0) & 2'b11);
      account_sample(bank, dwells, j, sample, shifted);
      beam_sample = sample;
      beam_valid = 1'b1;
      job_start = (j == 0);
      last_sample_edge = edge_count + 1;
      next_cycle();
      beam_valid = 1'b0;
      job_start = 1'b0;
      code_shift = 1'b0;
      for (gap = 1; gap < SPACING; gap = gap + 1) begin
        beam_sample = random_word(0);
        code_chip = random_word(0);
        next_cycle();
      end
    end
  endtask

  // Read checks: the word of a read captured at edge t is on profile_data
  // from edge t + 4, and checked at the falling edge after it
  reg check_due [0:63];
  reg [23:0] check_word [0:63];
  reg [8:0] check_addr [0:63];
  reg check_bank [0:63];
  reg check_hold [0:63];
  integer checks_done = 0;

  initial begin : clear_checks
    integer index;
    for (index = 0; index < 64; index = index + 1)
      check_due[index] = 1'b0;
  end

  always @(negedge clk) begin : read_monitor
    integer slot;
    string kind;
    slot = (edge_count - READ_DELAY) % 64;
    if (edge_count >= READ_DELAY && check_due[slot]) begin
      check_due[slot] = 1'b0;
      checks_done = checks_done + 1;
      if (check_hold[slot])
        kind = "hold after the read of";
      else
        kind = "read of";
      if (profile_data !== check_word[slot])
        fail($sformatf("%s bank %0d beam %0d delay %0d: expected 0x%06h, seen 0x%06h", kind, check_bank[slot],
                       check_addr[slot][8], check_addr[slot][7:0], check_word[slot], profile_data));
    end
  end

  task automatic expect_at(input integer edge_number, input integer bank, input [8:0] addr, input hold);
    integer slot;
    slot = edge_number % 64;
    check_due[slot] = 1'b1;
    check_word[slot] = profile[2 * DELAYS * bank + DELAYS * addr[8] + addr[7:0]];
    check_bank[slot] = bank;
    check_addr[slot] = addr;
    check_hold[slot] = hold;
  endtask

  // Every word of a bank, one read a cycle
  task automatic read_bank(input integer bank);
    integer beam;
    integer delay;
    for (beam = 0; beam < 2; beam = beam + 1)
      for (delay = 0; delay < DELAYS; delay = delay + 1) begin
        profile_read = 1'b1;
        profile_bank = bank;
        profile_addr = {beam[0], delay[7:0]};
        expect_at(edge_count + 1, bank, profile_addr, 1'b0);
        next_cycle();
      end
    profile_read = 1'b0;
  endtask

  // One read, then HOLD_EDGES cycles without a read while the pins stay on
  // the same bank and beam at another delay whose word differs. The word
  // read must stay on profile_data.
  task automatic read_and_hold(input integer bank, input integer beam);
    integer first;
    integer other;
    integer count;
    integer base;
    base = 2 * DELAYS * bank + DELAYS * beam;
    first = DELAYS / 2;
    other = 0;
    while (other < DELAYS && profile[base + other] == profile[base + first])
      other = other + 1;
    if (other == DELAYS)
      fail($sformatf("bank %0d beam %0d holds one word at every delay", bank, beam));
    profile_read = 1'b1;
    profile_bank = bank;
    profile_addr = {beam[0], first[7:0]};
    expect_at(edge_count + 1, bank, profile_addr, 1'b0);
    next_cycle();
    profile_read = 1'b0;
    profile_addr = {beam[0], other[7:0]};
    for (count = 1; count <= HOLD_EDGES; count = count + 1) begin
      expect_at(edge_count + 1, bank, {beam[0], first[7:0]}, 1'b1);
      next_cycle();
    end
    repeat (READ_DELAY + 1) next_cycle();
  endtask

  task automatic wait_until(input integer edge_number);
    while (edge_count < edge_number)
      next_cycle();
  endtask

  // Reads of the first job's bank while the second job runs
  integer overlap_edge = -1;
  reg overlap_done = 1'b0;

  initial begin : overlap_reads
    wait (overlap_edge >= 0);
    wait_until(overlap_edge);
    read_bank(1);
    read_and_hold(1, 0);
    read_and_hold(1, 1);
    overlap_done = 1'b1;
  end

  // Job on bank 1, then a job on bank 0 while bank 1 is read, then bank 0
  // read and bank 1 read again
  task automatic run_profile_reads;
    integer checks_before;
    refill();
    repeat (4) next_cycle();
    run_job(1, 2, 1'b1);

    // The reads start with the second job's first dumps, at its sample 16
    overlap_edge = last_sample_edge + 26 * SPACING;
    repeat (SPACING + 1) next_cycle();
    refill();
    wait_until(last_sample_edge + 10 * SPACING - 1);
    run_job(0, 1, 1'b0);
    wait (overlap_done);

    wait_until(last_sample_edge + FINAL_EDGES);
    checks_before = checks_done;
    read_bank(0);
    read_and_hold(0, 0);
    read_and_hold(0, 1);
    read_bank(1);
    repeat (READ_DELAY + 2) next_cycle();
    if (checks_done - checks_before != 4 * DELAYS + 2 * (HOLD_EDGES + 1))
      fail($sformatf("%0d reads checked after the second job", checks_done - checks_before));
  endtask

  // main sequence
  initial begin : main
    wait (clock_ready);
    if (test_name != "profile_reads")
      fail($sformatf("unknown run '%s'", test_name));
    next_cycle();
    repeat (8) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();
    run_profile_reads();
    if (!failed) begin
      $display("profile reads checked: %0d", checks_done);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
