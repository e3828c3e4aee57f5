`timescale 1ns/1ps

// Scan shift through every chain of one level's netlist, TOP_LEVEL for sawyer_ps
module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam integer CHAINS = 23;
`else
  localparam integer CHAINS = 5;
`endif

  localparam real PERIOD = 40.0;
  localparam integer RUN = 16;
  localparam integer TAIL = 4 * RUN + 2;

  reg clk = 1'b0;
  reg cpu_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cpu_rst_n = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Functional inputs, random in every cycle
  reg [127:0] north_sample = 128'd0;
  reg north_valid = 1'b0;
  reg north_slot = 1'b0;
  reg report_ready = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;

`ifdef TOP_LEVEL
  wire [127:0] south_sample;
  wire south_valid;
  wire south_slot;
  wire [31:0] report_data;
  wire report_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;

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
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );
`else
  wire [23:0] profile_data;

  correlator dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b1),
      .test_mode(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .beam_sample(north_sample[23:0]),
      .beam_valid(north_valid),
      .code_chip(north_sample[25:24]),
      .code_shift(north_slot),
      .job_start(report_ready),
      .job_bank(reg_req),
      .job_dwells(north_sample[33:26]),
      .profile_read(reg_write),
      .profile_bank(north_sample[34]),
      .profile_addr(reg_addr[8:0]),
      .profile_data(profile_data)
  );
`endif

  // Clocks at the shift rate, in phase
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) cpu_clk = ~cpu_clk;

  // Chains from the trace: bit 31 set where the chain inverts, length below
  reg [31:0] chain_word [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  integer misses [0:CHAINS-1];
  integer first_miss [0:CHAINS-1];

  // Alternating bits for one chain length, then a walking one and a walking zero
  function pattern_bit;
    input integer chain;
    input integer index;
    integer after;
    begin
      after = index - length[chain];
      if (index < length[chain])
        pattern_bit = index[0];
      else if (after < 2 * RUN + 1)
        pattern_bit = (after == RUN);
      else if (after < TAIL)
        pattern_bit = (after != 3 * RUN + 1);
      else
        pattern_bit = 1'b0;
    end
  endfunction

  integer chain;
  integer cycle;
  integer cycles;
  integer failed;
  reg expected;
  reg [1023:0] chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      chain_word[chain] = 32'd0;
    $readmemh(chain_file, chain_word);

    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_word[chain][30:0];
      invert[chain] = chain_word[chain][31];
      misses[chain] = 0;
      first_miss[chain] = -1;
      if (length[chain] == 0) begin
        $display("SCAN FAIL chain %0d has no length", chain);
        $finish;
      end
      if (2 * length[chain] + TAIL > cycles)
        cycles = 2 * length[chain] + TAIL;
    end

    // Both resets pulsed, then released for the whole shift
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Sample each scan_out ahead of the next bit, on the falling edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + TAIL) begin
          expected = pattern_bit(chain, cycle - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (misses[chain] == 0)
              first_miss[chain] = cycle;
            misses[chain] = misses[chain] + 1;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      north_sample = {$urandom, $urandom, $urandom, $urandom};
      {north_valid, north_slot, report_ready, reg_req, reg_write} = $urandom;
      reg_addr = $urandom;
      reg_wdata = $urandom;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (misses[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits differ, first at shift cycle %0d (bit %0d)",
                 chain, misses[chain], length[chain] + TAIL, first_miss[chain], first_miss[chain] - length[chain]);
        failed = failed + 1;
      end else begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], length[chain] + TAIL);
      end
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
