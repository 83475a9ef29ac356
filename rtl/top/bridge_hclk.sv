// hclk half of the register bridge.
// A launch loads the command and raises bridge_req, which drops once the synchronized
// acknowledge is seen. These flops reset with the core, through its own hclk reset
// synchronizer, and not with hresetn. A command whose request is up therefore runs to
// the end of its handshake, and an AHB reset can neither lose a command that the core
// side has taken nor let a new one start before the old acknowledge has fallen.
module bridge_hclk (
    input  logic        hclk,
    input  logic        bridge_rst_n,
    input  logic        scan_en,

    input  logic        launch,
    input  logic        launch_post,
    input  logic [9:0]  launch_address,
    input  logic        launch_write,
    input  logic [31:0] launch_data,
    output logic        idle,

    input  logic        bridge_ack,
    input  logic        core_ready,
    output logic        ack_seen,
    output logic        core_ready_seen,

    output logic        bridge_req,
    output logic        command_post,
    output logic [9:0]  command_address,
    output logic        command_write,
    output logic [31:0] command_data
);

    sync_2ff u_ack_sync (
        .clk   (hclk),
        .rst_n (bridge_rst_n),
        .d     (bridge_ack),
        .q     (ack_seen)
    );

    sync_2ff u_ready_sync (
        .clk   (hclk),
        .rst_n (bridge_rst_n),
        .d     (core_ready),
        .q     (core_ready_seen)
    );

    // a new command waits until the last handshake has fully returned to zero
    assign idle = !bridge_req && !ack_seen;

    always_ff @(posedge hclk) begin
        if (!bridge_rst_n) begin
            bridge_req <= 1'b0;
        end else if (launch) begin
            bridge_req <= 1'b1;
        end else if (ack_seen) begin
            bridge_req <= 1'b0;
        end
    end

    // command, stable while the request is up
    logic command_clk;

    clock_gate u_command_gate (
        .clk       (hclk),
        .enable    (launch || !bridge_rst_n),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (!bridge_rst_n) begin
            command_post <= 1'b0;
            command_address <= '0;
            command_write <= 1'b0;
            command_data <= '0;
        end else begin
            command_post <= launch_post;
            command_address <= launch_address;
            command_write <= launch_write;
            command_data <= launch_data;
        end
    end

endmodule
