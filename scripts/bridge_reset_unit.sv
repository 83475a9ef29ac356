// Register bridge as the top connects it, both halves reset from core_rst_n
module bridge_unit (
    input  logic        core_clk,
    input  logic        hclk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // from the AHB slave
    input  logic        launch,
    input  logic        launch_post,
    input  logic [9:0]  launch_address,
    input  logic        launch_write,
    input  logic [31:0] launch_data,
    output logic        idle,
    output logic        ack_seen,
    output logic        core_ready_seen,
    output logic [31:0] bridge_rdata,
    input  logic        core_ready,

    // core registers
    output logic        register_access,
    output logic        register_write,
    output logic [1:0]  register_index,
    output logic [31:0] register_wdata,
    input  logic [31:0] register_rdata,

    // post engine
    output logic        cfg_valid,
    output logic        cfg_write,
    output logic [9:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_done,
    input  logic [31:0] cfg_rdata
);

    logic        rst_n;
    logic        bridge_rst_n;
    logic        bridge_req;
    logic        bridge_ack;
    logic        command_post;
    logic [9:0]  command_address;
    logic        command_write;
    logic [31:0] command_data;

    reset_sync u_core_reset (
        .clk         (core_clk),
        .rst_async_n (core_rst_n),
        .rst_sync_n  (rst_n)
    );

    reset_sync u_bridge_reset (
        .clk         (hclk),
        .rst_async_n (core_rst_n),
        .rst_sync_n  (bridge_rst_n)
    );

    bridge_hclk u_bridge_hclk (
        .hclk            (hclk),
        .bridge_rst_n    (bridge_rst_n),
        .scan_en         (scan_en),
        .launch          (launch),
        .launch_post     (launch_post),
        .launch_address  (launch_address),
        .launch_write    (launch_write),
        .launch_data     (launch_data),
        .idle            (idle),
        .bridge_ack      (bridge_ack),
        .core_ready      (core_ready),
        .ack_seen        (ack_seen),
        .core_ready_seen (core_ready_seen),
        .bridge_req      (bridge_req),
        .command_post    (command_post),
        .command_address (command_address),
        .command_write   (command_write),
        .command_data    (command_data)
    );

    bridge_core u_bridge_core (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .bridge_req      (bridge_req),
        .command_post    (command_post),
        .command_address (command_address),
        .command_write   (command_write),
        .command_data    (command_data),
        .bridge_ack      (bridge_ack),
        .bridge_rdata    (bridge_rdata),
        .register_access (register_access),
        .register_write  (register_write),
        .register_index  (register_index),
        .register_wdata  (register_wdata),
        .register_rdata  (register_rdata),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_done        (cfg_done),
        .cfg_rdata       (cfg_rdata)
    );

endmodule
