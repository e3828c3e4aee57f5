// Register map of the west port. An access comes as a one-cycle strobe, and a
// read returns a mux of registered state in that cycle. A write to JOB_HIGH
// offers {JOB_HIGH, JOB_LOW} to the sequencer, which answers a refused push
// with a pulse that sets the matching error bit.
module control_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [11:0] access_addr,
    input  wire [31:0] access_wdata,
    input  wire [8:0]  queue_count,
    input  wire        job_running,
    input  wire        push_refused_dwells,
    input  wire        push_refused_window,
    input  wire        push_refused_full,
    input  wire [3:0]  timebase_slot,
    input  wire [12:0] timebase_sample,
    input  wire        timebase_load_pending,
    input  wire        error_spacing,
    input  wire        error_slot_mismatch,
    input  wire [16:0] job_start_index,
    input  wire [7:0]  job_start_count,
    input  wire [8:0]  result_count,
    input  wire        picker_busy,
    input  wire [15:0] jobs_done,
    output reg  [31:0] access_rdata,
    output reg         run,
    output reg         slot_next_write,
    output reg  [3:0]  slot_next_value,
    output reg         push_valid,
    output wire [63:0] push_word
);

`include "sawyer_params.vh"

    localparam [7:0] LANE_COUNT = LANES;

    localparam [11:0] ADDR_ID        = 12'h000;
    localparam [11:0] ADDR_CONTROL   = 12'h001;
    localparam [11:0] ADDR_STATUS    = 12'h002;
    localparam [11:0] ADDR_ERROR     = 12'h003;
    localparam [11:0] ADDR_SLOT_NEXT = 12'h004;
    localparam [11:0] ADDR_TIMEBASE  = 12'h005;
    localparam [11:0] ADDR_JOB_START = 12'h006;
    localparam [11:0] ADDR_JOBS_DONE = 12'h007;
    localparam [11:0] ADDR_JOB_LOW   = 12'h008;
    localparam [11:0] ADDR_JOB_HIGH  = 12'h009;

    reg [5:0]  error;
    reg [31:0] job_low;
    reg [31:0] job_high;

    assign push_word = {job_high, job_low};

    // Write decode
    wire write_strobe = access_valid & access_write;
    wire slot_in_range = access_wdata[3:0] != 4'd15;
    wire slot_refused = write_strobe & (access_addr == ADDR_SLOT_NEXT) & ~slot_in_range;
    wire error_write = write_strobe & (access_addr == ADDR_ERROR);

    // Error bits, a new error wins over a clearing write
    wire [5:0] error_set = {
        slot_refused,
        push_refused_window,
        push_refused_full,
        push_refused_dwells,
        error_slot_mismatch,
        error_spacing
    };
    wire [5:0] error_clear = error_write ? access_wdata[5:0] : 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            error <= 6'd0;
            slot_next_value <= 4'd0;
            slot_next_write <= 1'b0;
            job_low <= 32'd0;
            job_high <= 32'd0;
            push_valid <= 1'b0;
        end else begin
            error <= (error & ~error_clear) | error_set;
            slot_next_write <= write_strobe & (access_addr == ADDR_SLOT_NEXT) & slot_in_range;
            push_valid <= write_strobe & (access_addr == ADDR_JOB_HIGH);

            if (write_strobe) begin
                case (access_addr)
                    ADDR_CONTROL:
                        run <= access_wdata[0];
                    ADDR_SLOT_NEXT:
                        if (slot_in_range)
                            slot_next_value <= access_wdata[3:0];
                    ADDR_JOB_LOW:
                        job_low <= access_wdata;
                    ADDR_JOB_HIGH:
                        job_high <= access_wdata;
                    default: ;
                endcase
            end
        end
    end

    // Read mux
    always @(*) begin
        case (access_addr)
            ADDR_ID:
                access_rdata = {16'h5350, LANE_COUNT, 8'h01};
            ADDR_CONTROL:
                access_rdata = {31'd0, run};
            ADDR_STATUS:
                access_rdata = {6'd0, picker_busy, job_running, 6'd0, result_count, queue_count};
            ADDR_ERROR:
                access_rdata = {26'd0, error};
            ADDR_SLOT_NEXT:
                access_rdata = {28'd0, slot_next_value};
            ADDR_TIMEBASE:
                access_rdata = {timebase_load_pending, 11'd0, timebase_slot, 3'd0, timebase_sample};
            ADDR_JOB_START:
                access_rdata = {job_start_count, 7'd0, job_start_index};
            ADDR_JOBS_DONE:
                access_rdata = {16'd0, jobs_done};
            ADDR_JOB_LOW:
                access_rdata = job_low;
            ADDR_JOB_HIGH:
                access_rdata = job_high;
            default:
                access_rdata = 32'd0;
        endcase
    end

endmodule
