// Profile read port: the request goes straight to port B of the addressed
// bank, and the word comes back through the bank's capture register and a
// select register in the SRAM channel, four cycles after the pins.
module profile_reader (
    input  wire        clk,
    input  wire        read,
    input  wire        bank,
    input  wire [8:0]  addr,
    input  wire [23:0] word_b0_k0,
    input  wire [23:0] word_b0_k1,
    input  wire [23:0] word_b1_k0,
    input  wire [23:0] word_b1_k1,
    output wire [3:0]  read_enable,
    output wire [7:0]  read_addr,
    output reg  [23:0] profile_word
);

    // Enables in the order b0_k0, b0_k1, b1_k0, b1_k1
    assign read_enable[0] = read & ~addr[8] & ~bank;
    assign read_enable[1] = read & ~addr[8] & bank;
    assign read_enable[2] = read & addr[8] & ~bank;
    assign read_enable[3] = read & addr[8] & bank;
    assign read_addr = addr[7:0];

    // Bank choice follows the word to the capture registers
    reg [1:0] source_sram;
    reg [1:0] source_capture;

    always @(posedge clk) begin
        source_sram <= {addr[8], bank};
        source_capture <= source_sram;
        case (source_capture)
            2'd0: profile_word <= word_b0_k0;
            2'd1: profile_word <= word_b0_k1;
            2'd2: profile_word <= word_b1_k0;
            default: profile_word <= word_b1_k1;
        endcase
    end

endmodule
