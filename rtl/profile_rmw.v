// Dump path of one local beam: the energy of each finished dwell goes into
// the cell's profile word in the active bank. While the sum is squared, the
// old word is read on port B, and the saturated total is written on port A
// three cycles after the read. The first dwell of a job writes without reading.
module profile_rmw (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active_bank,
    input  wire        dump_valid,
    input  wire        dump_first,
    input  wire [7:0]  dump_addr,
    input  wire [21:0] dump_sum,
    input  wire [23:0] read_word0,
    input  wire [23:0] read_word1,
    output reg  [1:0]  read_enable,
    output wire [7:0]  read_addr,
    output reg  [1:0]  write_enable,
    output reg  [7:0]  write_addr,
    output reg  [23:0] write_data
);

    // Own copy of the job's bank beside the SRAMs
    reg        bank;

    // Dump bus register at the far end of the lane columns
    reg        dump_valid_q;
    reg        dump_first_q;
    reg [7:0]  dump_addr_q;
    reg [21:0] dump_sum_q;

    // Channel register beside the SRAMs, launching the read
    reg        cross_valid;
    reg        cross_first;
    reg [7:0]  cross_addr;
    reg [9:0]  magnitude_i;
    reg [9:0]  magnitude_q;

    // Squares
    reg        square_valid;
    reg        square_first;
    reg [7:0]  square_addr;
    reg [19:0] square_i;
    reg [19:0] square_q;

    // Energy, aligned with the captured read word
    // No product exceeds 62 in magnitude, so the energy fits 20 bits.
    reg        energy_valid;
    reg        energy_use0;
    reg        energy_use1;
    reg [7:0]  energy_addr;
    reg [19:0] energy;

    // Parts of a sum lie within -992 to 992, so the magnitudes fit 10 bits
    wire [10:0] dump_i = dump_sum_q[10:0];
    wire [10:0] dump_q = dump_sum_q[21:11];
    wire [9:0]  absolute_i = dump_i[10] ? 10'd0 - dump_i[9:0] : dump_i[9:0];
    wire [9:0]  absolute_q = dump_q[10] ? 10'd0 - dump_q[9:0] : dump_q[9:0];

    // Square with each cross product x_i x_j (i < j) taken once at double weight
    function [19:0] square;
        input [9:0] x;
        integer i;
        integer j;
        reg [19:0] row;
        begin
            square = 20'd0;
            for (i = 0; i < 10; i = i + 1) begin
                row = 20'd0;
                row[2*i] = x[i];
                for (j = i + 1; j < 10; j = j + 1) begin
                    row[i+j+1] = x[i] & x[j];
                end
                square = square + row;
            end
        end
    endfunction

    // Read of the old word, none in the first dwell
    wire        dump_read = dump_valid_q & ~dump_first_q;

    // Saturating sum with the old word of the active bank
    wire [23:0] old_word = (read_word0 & {24{energy_use0}}) | (read_word1 & {24{energy_use1}});
    wire [24:0] total = {5'd0, energy} + {1'b0, old_word};

    always @(posedge clk) begin
        if (!rst_n) begin
            dump_valid_q <= 1'b0;
            cross_valid <= 1'b0;
            read_enable <= 2'b00;
            square_valid <= 1'b0;
            energy_valid <= 1'b0;
            write_enable <= 2'b00;
        end else begin
            dump_valid_q <= dump_valid;
            cross_valid <= dump_valid_q;
            read_enable <= {dump_read & bank, dump_read & ~bank};
            square_valid <= cross_valid;
            energy_valid <= square_valid;
            write_enable <= {energy_valid & bank, energy_valid & ~bank};
        end
    end

    // The two beams carry equal flags and low address bits. Each keeps its
    // own pipeline beside its own SRAMs, which synthesis would otherwise merge.
    (* keep *)
    always @(posedge clk) begin
        bank <= active_bank;

        dump_first_q <= dump_first;
        dump_addr_q <= dump_addr;
        dump_sum_q <= dump_sum;

        cross_first <= dump_first_q;
        cross_addr <= dump_addr_q;
        magnitude_i <= absolute_i;
        magnitude_q <= absolute_q;

        square_first <= cross_first;
        square_addr <= cross_addr;
        square_i <= square(magnitude_i);
        square_q <= square(magnitude_q);

        energy_use0 <= ~square_first & ~bank;
        energy_use1 <= ~square_first & bank;
        energy_addr <= square_addr;
        energy <= square_i + square_q;

        write_addr <= energy_addr;
        write_data <= total[24] ? 24'hffffff : total[23:0];
    end

    assign read_addr = cross_addr;

endmodule
