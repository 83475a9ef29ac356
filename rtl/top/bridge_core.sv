// Core half of the register bridge.
// The hclk half raises bridge_req with the command held stable in its own flops. We
// take the command once the synchronized request is seen, carry it out on the top's
// registers or on the post engine's cfg port, and raise bridge_ack with the read data
// held until the request has dropped. After a reset a command is taken only once the
// request has been seen low, so a request left over from before the reset is not run.
module bridge_core (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bridge_req,
    input  logic        command_post,
    input  logic [9:0]  command_address,
    input  logic        command_write,
    input  logic [31:0] command_data,
    output logic        bridge_ack,
    output logic [31:0] bridge_rdata,

    output logic        register_access,
    output logic        register_write,
    output logic [1:0]  register_index,
    output logic [31:0] register_wdata,
    input  logic [31:0] register_rdata,

    output logic        cfg_valid,
    output logic        cfg_write,
    output logic [9:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_done,
    input  logic [31:0] cfg_rdata
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_LOCAL,
        STATE_POST,
        STATE_ACK
    } state_t;

    // cfg_addr[9:8] of QSTAT
    localparam logic [1:0] SELECT_QSTAT = 2'd1;

    logic   request_seen;
    logic   armed;
    logic   take;
    logic   command_ignored;
    state_t state;

    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_req),
        .q     (request_seen)
    );

    assign take = state == STATE_IDLE && armed && request_seen;

    // QSTAT is read-only, so its writes are acknowledged without reaching the post engine
    assign command_ignored = command_write && command_address[9:8] == SELECT_QSTAT;

    assign register_access = state == STATE_LOCAL;
    assign register_write = cfg_write;
    assign register_index = cfg_addr[1:0];
    assign register_wdata = cfg_wdata;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!request_seen) begin
            armed <= 1'b1;
        end else if (take) begin
            armed <= 1'b0;
        end
    end

    // command copy, also the cfg port to the post engine
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_write <= 1'b0;
            cfg_addr <= '0;
            cfg_wdata <= '0;
        end else if (take) begin
            cfg_write <= command_write;
            cfg_addr <= command_address;
            cfg_wdata <= command_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            cfg_valid <= 1'b0;
            bridge_ack <= 1'b0;
            bridge_rdata <= '0;
        end else begin
            cfg_valid <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (take && !command_post) begin
                        state <= STATE_LOCAL;
                    end else if (take && command_ignored) begin
                        bridge_ack <= 1'b1;
                        bridge_rdata <= '0;
                        state <= STATE_ACK;
                    end else if (take) begin
                        cfg_valid <= 1'b1;
                        state <= STATE_POST;
                    end
                end
                STATE_LOCAL: begin
                    bridge_ack <= 1'b1;
                    bridge_rdata <= register_rdata;
                    state <= STATE_ACK;
                end
                STATE_POST: begin
                    if (cfg_done) begin
                        bridge_ack <= 1'b1;
                        bridge_rdata <= cfg_rdata;
                        state <= STATE_ACK;
                    end
                end
                STATE_ACK: begin
                    if (!request_seen) begin
                        bridge_ack <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
