// Result buffer: a 256-word FIFO on the single-port result SRAM, followed by
// a capture register beside the SRAM and a queue of three registers whose
// head drives the east port. A picker write takes the SRAM whenever it comes,
// and a prefetch read goes in the other cycles while the words already on
// their way still fit. Room for a job counts the stored words and eight words
// for every job started and not yet ended.
module result_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        job_started,
    input  wire        result_valid,
    input  wire [31:0] result_word,
    input  wire        result_job_end,
    input  wire        report_ready,
    output reg  [31:0] report_data,
    output reg         report_valid,
    output reg         room_for_job,
    output reg  [8:0]  result_count,
    output reg  [15:0] jobs_done
);

    // SRAM pointers, one bit wider than the address so a full SRAM differs
    // from an empty one
    reg  [8:0]  write_ptr;
    reg  [8:0]  read_ptr;
    reg         read_pending;
    reg         capture_valid;
    reg  [31:0] capture_word;
    reg  [2:1]  queue_valid;
    reg  [31:0] queue_word1;
    reg  [31:0] queue_word2;
    wire [31:0] ram_data;

    // Words read and not yet taken, at most four. We count the word that the
    // port takes in this cycle as still there, so report_ready stays off the
    // read decision at the cost of one more queue register.
    wire [2:0] outstanding = {2'd0, read_pending} + {2'd0, capture_valid}
                           + {2'd0, report_valid} + {2'd0, queue_valid[1]} + {2'd0, queue_valid[2]};
    wire read_issue = (write_ptr != read_ptr) & ~result_valid & (outstanding < 3'd4);

    result_ram u_result_ram (
        .clk(clk),
        .write(result_valid),
        .read(read_issue),
        .addr(result_valid ? write_ptr[7:0] : read_ptr[7:0]),
        .write_data(result_word),
        .read_data(ram_data)
    );

    // Read data capture next to the SRAM, nothing else in that cycle
    always @(posedge clk) begin
        if (read_pending)
            capture_word <= ram_data;
    end

    // Output queue, the head is the port register
    wire taken = report_valid & report_ready;
    wire capture_moves = capture_valid & ~queue_valid[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 9'd0;
            read_ptr <= 9'd0;
            read_pending <= 1'b0;
            capture_valid <= 1'b0;
            report_valid <= 1'b0;
            queue_valid <= 2'd0;
        end else begin
            if (result_valid)
                write_ptr <= write_ptr + 9'd1;
            if (read_issue)
                read_ptr <= read_ptr + 9'd1;
            read_pending <= read_issue;
            capture_valid <= read_pending | (capture_valid & ~capture_moves);

            if (taken) begin
                report_valid <= queue_valid[1] | capture_moves;
                queue_valid[1] <= queue_valid[2] | (queue_valid[1] & capture_moves);
                queue_valid[2] <= queue_valid[2] & capture_moves;
            end else begin
                report_valid <= report_valid | capture_moves;
                queue_valid[1] <= queue_valid[1] | (report_valid & capture_moves);
                queue_valid[2] <= queue_valid[2] | (queue_valid[1] & capture_moves);
            end
        end
    end

    always @(posedge clk) begin
        if (taken) begin
            report_data <= queue_valid[1] ? queue_word1 : capture_word;
            queue_word1 <= queue_valid[2] ? queue_word2 : capture_word;
            queue_word2 <= capture_word;
        end else begin
            report_data <= report_valid ? report_data : capture_word;
            queue_word1 <= queue_valid[1] ? queue_word1 : capture_word;
            queue_word2 <= queue_valid[2] ? queue_word2 : capture_word;
        end
    end

    // Counts and room
    // The count follows a taken word one cycle late, so that report_ready,
    // which arrives late from the east edge, only steers the output queue.
    reg [5:0] open_jobs;
    reg       taken_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_count <= 9'd0;
            taken_q <= 1'b0;
            open_jobs <= 6'd0;
            jobs_done <= 16'd0;
            room_for_job <= 1'b1;
        end else begin
            taken_q <= taken;

            if (result_valid & ~taken_q)
                result_count <= result_count + 9'd1;
            else if (taken_q & ~result_valid)
                result_count <= result_count - 9'd1;

            if (job_started & ~result_job_end)
                open_jobs <= open_jobs + 6'd1;
            else if (result_job_end & ~job_started)
                open_jobs <= open_jobs - 6'd1;

            if (result_job_end)
                jobs_done <= jobs_done + 16'd1;

            room_for_job <= {1'b0, result_count} + {1'b0, open_jobs, 3'd0} <= 10'd248;
        end
    end

endmodule
