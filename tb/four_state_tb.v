`timescale 1ns/1ps

// Four-state check of the control outputs of sawyer_ps after both resets
module four_state_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real CPU_PERIOD = 20.0;
  localparam integer RESET_CYCLES = 8;
  localparam integer IDLE_CYCLES = 300;
  localparam integer TAIL_CYCLES = 300;
  localparam integer ACK_CYCLES = 16;
  localparam integer REPORT_LIMIT = 10;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONTROL = 12'h001;
  localparam [11:0] ADDR_STATUS = 12'h002;
  localparam [11:0] ADDR_ERROR = 12'h003;
  localparam [11:0] ADDR_SLOT_NEXT = 12'h004;
  localparam [11:0] ADDR_JOB_LOW = 12'h008;
  localparam [11:0] ADDR_JOB_HIGH = 12'h009;

  // One dwell, window 0, code 0 and the top threshold
  localparam [63:0] EMPTY_JOB = {15'd32767, 8'd1, 17'd0, 24'd0};

  reg clk = 1'b0;
  reg cpu_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cpu_rst_n = 1'b0;
  reg [127:0] north_sample = 128'd0;
  reg north_valid = 1'b0;
  reg north_slot = 1'b0;
  reg report_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;

  wire [127:0] south_sample;
  wire south_valid;
  wire south_slot;
  wire [31:0] report_data;
  wire report_valid;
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
      .test_mode(1'b0),
      .scan_in(23'd0),
      .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(CPU_PERIOD / 2.0) cpu_clk = ~cpu_clk;
  end

  // Port monitors, from the release of both resets
  reg checking = 1'b0;
  integer clk_samples = 0;
  integer cpu_samples = 0;
  integer misses = 0;

  always @(negedge clk) begin
    if (checking) begin
      clk_samples = clk_samples + 1;
      if (^{south_valid, south_slot, report_valid, scan_out} === 1'bx) begin
        if (misses < REPORT_LIMIT)
          $display("FOUR-STATE FAIL clk cycle %0d: south_valid %b, south_slot %b, report_valid %b, scan_out %b",
                   clk_samples, south_valid, south_slot, report_valid, scan_out);
        misses = misses + 1;
      end
    end
  end

  always @(negedge cpu_clk) begin
    if (checking) begin
      cpu_samples = cpu_samples + 1;
      if (^reg_ack === 1'bx) begin
        if (misses < REPORT_LIMIT)
          $display("FOUR-STATE FAIL cpu_clk cycle %0d: reg_ack %b", cpu_samples, reg_ack);
        misses = misses + 1;
      end
    end
  end

  // The planted fault: report_valid seen as X for one cycle
  initial begin
    if ($test$plusargs("fault_x")) begin
      wait (checking);
      repeat (IDLE_CYCLES / 2) @(posedge clk);
      force report_valid = 1'bx;
      @(posedge clk);
      release report_valid;
    end
  end

  // Register access, four-phase on cpu_clk
  integer wait_cycles;

  task access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge cpu_clk);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles <= ACK_CYCLES) begin
        @(negedge cpu_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("FOUR-STATE FAIL no reg_ack for the access to 0x%03h", address);
        misses = misses + 1;
      end
      reg_req = 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles <= ACK_CYCLES) begin
        @(negedge cpu_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (reg_ack !== 1'b0) begin
        $display("FOUR-STATE FAIL reg_ack stays high after the access to 0x%03h", address);
        misses = misses + 1;
      end
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // A slot load, an empty job pushed, RUN set, then two reads
    access(1'b1, ADDR_ERROR, 32'h3F);
    access(1'b1, ADDR_SLOT_NEXT, 32'd3);
    access(1'b1, ADDR_JOB_LOW, EMPTY_JOB[31:0]);
    access(1'b1, ADDR_JOB_HIGH, EMPTY_JOB[63:32]);
    access(1'b1, ADDR_CONTROL, 32'd1);
    access(1'b0, ADDR_STATUS, 32'd0);
    access(1'b0, ADDR_ID, 32'd0);
    repeat (TAIL_CYCLES) @(negedge clk);

    if (misses == 0)
      $display("FOUR-STATE PASS %0d clk and %0d cpu_clk cycles without X or Z", clk_samples, cpu_samples);
    else
      $display("FOUR-STATE FAIL %0d misses", misses);
    $finish;
  end

endmodule
