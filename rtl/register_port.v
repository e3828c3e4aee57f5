// Register port between the processor's four-phase handshake on cpu_clk and
// the core. The front end holds the access in registers and raises a request
// level that crosses into clk, where the access is performed once and
// answered by an acknowledge level that crosses back. The front end remembers
// an acknowledged request and withdraws it at once, so a core reset neither
// repeats an access nor loses a pending one, and each side ignores the other
// while the other is in reset.
module register_port (
    input  wire        cpu_clk,
    input  wire        cpu_rst_n,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire [31:0] access_rdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         access_valid,
    output reg         access_write,
    output reg  [11:0] access_addr,
    output reg  [31:0] access_wdata
);

    // Resets of both domains, each seen from both clocks
    wire front_rst_n;
    wire core_alive;
    wire front_alive;

    reset_sync u_front_reset (
        .clk(cpu_clk),
        .rst_n_in(cpu_rst_n),
        .test_mode(test_mode),
        .rst_n_out(front_rst_n)
    );

    reset_sync u_core_reset_seen (
        .clk(cpu_clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_alive)
    );

    reset_sync u_front_reset_seen (
        .clk(clk),
        .rst_n_in(cpu_rst_n),
        .test_mode(test_mode),
        .rst_n_out(front_alive)
    );

    // Front end, cpu_clk
    reg        pending;
    reg        acknowledged;
    reg        hold_write;
    reg [11:0] hold_addr;
    reg [31:0] hold_wdata;
    reg [31:0] read_hold;
    reg        ack_core;
    wire       ack_sync;

    sync_2ff u_ack_sync (
        .clk(cpu_clk),
        .rst_n(front_rst_n),
        .d(ack_core),
        .q(ack_sync)
    );

    wire ack_seen = ack_sync & core_alive;
    wire start = reg_req & ~pending & ~acknowledged;
    wire acknowledge_next = (pending & ack_seen) | (acknowledged & (reg_req | ack_seen));

    // reg_ack repeats acknowledged, and a core reset clears it at once. A core
    // reset can drop ack_seen at any moment, so the two flops may disagree in
    // the cycle it begins, but reg_ack is then held low anyway. The request
    // is withdrawn a cycle later, from acknowledged alone.
    wire ack_pin_rst_n = front_rst_n & core_alive;

    always @(posedge cpu_clk or negedge front_rst_n) begin
        if (!front_rst_n) begin
            pending <= 1'b0;
            acknowledged <= 1'b0;
        end else begin
            if (start)
                pending <= 1'b1;
            else if (acknowledged)
                pending <= 1'b0;

            acknowledged <= acknowledge_next;
        end
    end

    always @(posedge cpu_clk or negedge ack_pin_rst_n) begin
        if (!ack_pin_rst_n)
            reg_ack <= 1'b0;
        else
            reg_ack <= acknowledge_next;
    end

    // Access and read data holds, no reset. The read data is taken on the
    // unmasked acknowledge: read_hold is stable whenever it is high, and a
    // repeat after a core reset loads it again.
    always @(posedge cpu_clk) begin
        if (start) begin
            hold_write <= reg_write;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
        end

        if (pending & ack_sync)
            reg_rdata <= read_hold;
    end

    // Core side, clk
    reg  access_load;
    wire request_sync;

    sync_2ff u_request_sync (
        .clk(clk),
        .rst_n(core_rst_n),
        .d(pending),
        .q(request_sync)
    );

    wire request_seen = request_sync & front_alive;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_load <= 1'b0;
            access_valid <= 1'b0;
            ack_core <= 1'b0;
        end else begin
            access_load <= request_seen & ~access_load & ~access_valid & ~ack_core;
            access_valid <= access_load;
            ack_core <= access_valid | (ack_core & request_seen);
        end
    end

    // The front end's holds are stable while the request is up, and they are
    // taken into the core only on access_load, which follows the synchronized
    // request.
    always @(posedge clk) begin
        if (access_load) begin
            access_write <= hold_write;
            access_addr <= hold_addr;
            access_wdata <= hold_wdata;
        end

        if (access_valid)
            read_hold <= access_rdata;
    end

endmodule
