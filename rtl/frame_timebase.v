// Frame timebase: slot and sample count of the north samples.
// Each captured sample takes the current count as its position, or the
// pending SLOT_NEXT load when it carries the slot strobe, and the count then
// moves on by one. The frame index of the latest sample is kept beside the
// pair so that the sequencer needs no multiplier, and the sample spacing and
// unexpected slot strobes are flagged as error pulses.
module frame_timebase (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        north_valid,
    input  wire        north_slot,
    input  wire        slot_next_write,
    input  wire [3:0]  slot_next_value,
    output reg  [3:0]  timebase_slot,
    output reg  [12:0] timebase_sample,
    output reg         timebase_load_pending,
    output reg         error_spacing,
    output reg         error_slot_mismatch,
    output reg         sample_valid,
    output reg  [16:0] sample_index,
    output reg         sample_jump
);

    localparam [16:0] LAST_INDEX = 17'd76799;
    localparam [12:0] LAST_SAMPLE = 13'd5119;
    localparam [3:0]  LAST_SLOT = 4'd14;

    // Pending load
    reg [3:0]  load_slot;
    reg [16:0] load_index;

    wire load = north_valid && north_slot && timebase_load_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timebase_load_pending <= 1'b0;
            load_slot <= 4'd0;
            load_index <= 17'd0;
        end else if (slot_next_write) begin
            timebase_load_pending <= 1'b1;
            load_slot <= slot_next_value;
            load_index <= {1'b0, slot_next_value, 12'd0} + {3'b000, slot_next_value, 10'd0};
        end else if (load) begin
            timebase_load_pending <= 1'b0;
        end
    end

    // Position of this sample
    wire [3:0]  position_slot = load ? load_slot : timebase_slot;
    wire [12:0] position_sample = load ? 13'd0 : timebase_sample;
    wire [16:0] counted_index = (sample_index == LAST_INDEX) ? 17'd0 : sample_index + 17'd1;
    wire [16:0] position_index = load ? load_index : counted_index;
    wire        moved = load && (load_slot != timebase_slot || timebase_sample != 13'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timebase_slot <= 4'd0;
            timebase_sample <= 13'd0;
            sample_index <= LAST_INDEX;
            sample_valid <= 1'b0;
            sample_jump <= 1'b0;
        end else begin
            sample_valid <= north_valid;
            sample_jump <= north_valid && moved;
            if (north_valid) begin
                sample_index <= position_index;
                if (position_sample == LAST_SAMPLE) begin
                    timebase_sample <= 13'd0;
                    timebase_slot <= (position_slot == LAST_SLOT) ? 4'd0 : position_slot + 4'd1;
                end else begin
                    timebase_sample <= position_sample + 13'd1;
                    timebase_slot <= position_slot;
                end
            end
        end
    end

    // Error pulses
    // The idle count stops at 15, which is the value seen by a sample that
    // comes 16 or more cycles after the one before, so reset starts it there.
    reg [3:0] idle_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_cycles <= 4'd15;
            error_spacing <= 1'b0;
            error_slot_mismatch <= 1'b0;
        end else begin
            if (north_valid)
                idle_cycles <= 4'd0;
            else if (idle_cycles != 4'd15)
                idle_cycles <= idle_cycles + 4'd1;
            error_spacing <= north_valid && (idle_cycles != 4'd15);
            error_slot_mismatch <= north_valid && north_slot && !timebase_load_pending && (timebase_sample != 13'd0);
        end
    end

endmodule
