// Uplink long scrambling code generator.
// The x and y registers hold x(i) to x(i+24) and y(i) to y(i+24) for chip
// index i. Each cycle the generator either loads chip 0 of a code, restarts
// its own code at chip 0, steps one chip or jumps 32 chips, and it wraps to
// chip 0 when it steps past the last chip of the frame. The chip output is
// formed from the current registers, with c2 taken from the shifted taps.
module long_code_generator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [23:0] code,
    input  wire        restart,
    input  wire        step,
    input  wire        jump,
    output wire [1:0]  chip
);

    localparam [15:0] LAST_CHIP = 16'd38399;

    reg [24:0] x_state;
    reg [24:0] y_state;
    reg [15:0] chip_index;
    reg [23:0] code_number;

    reg [24:0] x_jump;
    reg [24:0] y_jump;
    integer    k;

    wire [24:0] x_step = {x_state[3] ^ x_state[0], x_state[24:1]};
    wire [24:0] y_step = {y_state[3] ^ y_state[2] ^ y_state[1] ^ y_state[0], y_state[24:1]};

    // Jump of 32 chips
    always @* begin
        x_jump = x_state;
        y_jump = y_state;
        for (k = 0; k < 32; k = k + 1) begin
            x_jump = {x_jump[3] ^ x_jump[0], x_jump[24:1]};
            y_jump = {y_jump[3] ^ y_jump[2] ^ y_jump[1] ^ y_jump[0], y_jump[24:1]};
        end
    end

    wire frame_end = (chip_index == LAST_CHIP);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_state <= 25'd0;
            y_state <= 25'd0;
            chip_index <= 16'd0;
            code_number <= 24'd0;
        end else if (load) begin
            x_state <= {1'b1, code};
            y_state <= {25{1'b1}};
            chip_index <= 16'd0;
            code_number <= code;
        end else if (restart || (step && frame_end)) begin
            x_state <= {1'b1, code_number};
            y_state <= {25{1'b1}};
            chip_index <= 16'd0;
        end else if (jump) begin
            x_state <= x_jump;
            y_state <= y_jump;
            chip_index <= chip_index + 16'd32;
        end else if (step) begin
            x_state <= x_step;
            y_state <= y_step;
            chip_index <= chip_index + 16'd1;
        end
    end

    // Chip output
    // An odd chip takes c2 of the even chip before it, which is the same tap
    // set moved down by one position of the current registers.
    wire z_bit = x_state[0] ^ y_state[0];
    wire c2_even = x_state[4] ^ x_state[7] ^ x_state[18] ^ y_state[4] ^ y_state[6] ^ y_state[17];
    wire c2_odd = x_state[3] ^ x_state[6] ^ x_state[17] ^ y_state[3] ^ y_state[5] ^ y_state[16];
    wire odd_chip = chip_index[0];
    wire c2_bit = odd_chip ? c2_odd : c2_even;

    assign chip = {z_bit ^ odd_chip ^ c2_bit, z_bit};

endmodule
