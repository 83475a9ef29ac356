// Bridge proof: the RTL's bridge beside an edited copy, under the chip's reset rule
module bridge_proof (
    input  wire        core_clk,
    input  wire        hclk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    input  wire        launch,
    input  wire        launch_post,
    input  wire [9:0]  launch_address,
    input  wire        launch_write,
    input  wire [31:0] launch_data,
    input  wire        core_ready,
    input  wire [31:0] register_rdata,
    input  wire        cfg_done,
    input  wire [31:0] cfg_rdata
);

    // outputs of the RTL
    wire        original_idle;
    wire        original_ack_seen;
    wire        original_core_ready_seen;
    wire [31:0] original_bridge_rdata;
    wire        original_register_access;
    wire        original_register_write;
    wire [1:0]  original_register_index;
    wire [31:0] original_register_wdata;
    wire        original_cfg_valid;
    wire        original_cfg_write;
    wire [9:0]  original_cfg_addr;
    wire [31:0] original_cfg_wdata;

    // outputs of the edited copy
    wire        edited_idle;
    wire        edited_ack_seen;
    wire        edited_core_ready_seen;
    wire [31:0] edited_bridge_rdata;
    wire        edited_register_access;
    wire        edited_register_write;
    wire [1:0]  edited_register_index;
    wire [31:0] edited_register_wdata;
    wire        edited_cfg_valid;
    wire        edited_cfg_write;
    wire [9:0]  edited_cfg_addr;
    wire [31:0] edited_cfg_wdata;

    original u_original (
        .core_clk        (core_clk),
        .hclk            (hclk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .launch          (launch),
        .launch_post     (launch_post),
        .launch_address  (launch_address),
        .launch_write    (launch_write),
        .launch_data     (launch_data),
        .idle            (original_idle),
        .ack_seen        (original_ack_seen),
        .core_ready_seen (original_core_ready_seen),
        .bridge_rdata    (original_bridge_rdata),
        .core_ready      (core_ready),
        .register_access (original_register_access),
        .register_write  (original_register_write),
        .register_index  (original_register_index),
        .register_wdata  (original_register_wdata),
        .register_rdata  (register_rdata),
        .cfg_valid       (original_cfg_valid),
        .cfg_write       (original_cfg_write),
        .cfg_addr        (original_cfg_addr),
        .cfg_wdata       (original_cfg_wdata),
        .cfg_done        (cfg_done),
        .cfg_rdata       (cfg_rdata)
    );

    edited u_edited (
        .core_clk        (core_clk),
        .hclk            (hclk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .launch          (launch),
        .launch_post     (launch_post),
        .launch_address  (launch_address),
        .launch_write    (launch_write),
        .launch_data     (launch_data),
        .idle            (edited_idle),
        .ack_seen        (edited_ack_seen),
        .core_ready_seen (edited_core_ready_seen),
        .bridge_rdata    (edited_bridge_rdata),
        .core_ready      (core_ready),
        .register_access (edited_register_access),
        .register_write  (edited_register_write),
        .register_index  (edited_register_index),
        .register_wdata  (edited_register_wdata),
        .register_rdata  (register_rdata),
        .cfg_valid       (edited_cfg_valid),
        .cfg_write       (edited_cfg_write),
        .cfg_addr        (edited_cfg_addr),
        .cfg_wdata       (edited_cfg_wdata),
        .cfg_done        (cfg_done),
        .cfg_rdata       (cfg_rdata)
    );

    wire outputs_equal =
        {original_idle, original_ack_seen, original_core_ready_seen, original_bridge_rdata,
         original_register_access, original_register_write, original_register_index, original_register_wdata,
         original_cfg_valid, original_cfg_write, original_cfg_addr, original_cfg_wdata}
        ==
        {edited_idle, edited_ack_seen, edited_core_ready_seen, edited_bridge_rdata,
         edited_register_access, edited_register_write, edited_register_index, edited_register_wdata,
         edited_cfg_valid, edited_cfg_write, edited_cfg_addr, edited_cfg_wdata};

    // clock and reset edges
    // Each tick of the global clock is one step, and core_clk, hclk and core_rst_n may
    // change at any tick. A flop whose clock rises takes its inputs of the tick before.
    reg  first_tick = 1'b1;
    reg  hclk_before = 1'b1;
    reg  core_clk_before = 1'b1;
    reg  reset_before = 1'b0;
    reg  hclk_reset_seen = 1'b0;
    reg  core_reset_seen = 1'b0;
    reg  powered_up = 1'b0;

    wire hclk_reset_edge = hclk && !hclk_before && !reset_before;
    wire core_reset_edge = core_clk && !core_clk_before && !reset_before;
    wire reset_ends = core_rst_n && !reset_before;

    always @($global_clock) begin
        first_tick <= 1'b0;
        hclk_before <= hclk;
        core_clk_before <= core_clk;
        reset_before <= core_rst_n;
        hclk_reset_seen <= !core_rst_n && (hclk_reset_seen || hclk_reset_edge);
        core_reset_seen <= !core_rst_n && (core_reset_seen || core_reset_edge);
        if (reset_ends)
            powered_up <= 1'b1;
    end

    // commands launched since the last core reset
    reg  launch_before = 1'b0;
    reg  access_before = 1'b1;
    reg  launched = 1'b0;

    wire launch_taken = hclk && !hclk_before && launch_before && reset_before;
    wire access = edited_register_access || edited_cfg_valid;
    wire access_starts = access && !access_before;

    always @($global_clock) begin
        launch_before <= launch;
        access_before <= access;
        launched <= core_rst_n && (launched || launch_taken);
    end

    // a later core reset that came while a command was under way
    reg  idle_before = 1'b1;
    reg  busy_reset = 1'b0;

    always @($global_clock) begin
        idle_before <= original_idle;
        if (powered_up && !core_rst_n && reset_before && !original_idle && !idle_before)
            busy_reset <= 1'b1;
    end

    always @* begin
        // The power-up reset lasts until both clocks have risen, so that every flop of
        // both copies holds its reset value whatever it powered up in.
        if (first_tick)
            assume (!core_rst_n);
        if (reset_ends && !powered_up)
            assume ((hclk_reset_seen || hclk_reset_edge) && (core_reset_seen || core_reset_edge));

        // Reset rule: core_rst_n stays low until hclk has risen once. SHORT_RESETS drops it.
`ifndef SHORT_RESETS
        if (reset_ends)
            assume (hclk_reset_seen || hclk_reset_edge);
`endif

        // STALE_COMMAND checks the edited copy alone for a command run after a core
        // reset that was launched before it, and REACH covers a run through such a reset.
`ifdef STALE_COMMAND
        if (powered_up && access_starts)
            assert (launched);
`elsif REACH
        // The rule still lets a core reset meet a command, and a new command run after it.
        cover (busy_reset && access_starts && launched);
`else
        if (powered_up)
            assert (outputs_equal);
`endif
    end

endmodule
