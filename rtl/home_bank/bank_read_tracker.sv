// Read tracker: served reads that still owe a CompAck
module bank_read_tracker
    import visalia_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               take,
    input  logic [$clog2(CORES)-1:0]           take_core,
    input  logic [$clog2(BANK_LINES)-1:0]      take_line,
    input  logic                               take_sharing,
    output logic                               any_free,
    output logic [$clog2(TRACKER_ENTRIES)-1:0] free_index,
    input  logic                               release_request,
    input  logic [$clog2(TRACKER_ENTRIES)-1:0] release_index,
    output logic                               release_live,
    input  logic [$clog2(BANK_LINES)-1:0]      scan_line,
    output logic [CORES-1:0]                   blocked
);

    localparam int CORE_BITS = $clog2(CORES);
    localparam int LINE_BITS = $clog2(BANK_LINES);
    localparam int INDEX_BITS = $clog2(TRACKER_ENTRIES);

    logic [TRACKER_ENTRIES-1:0] live;
    logic [TRACKER_ENTRIES-1:0] sharing;
    logic [CORE_BITS-1:0]       core [TRACKER_ENTRIES];
    logic [LINE_BITS-1:0]       line [TRACKER_ENTRIES];

    // free entry pick
    bank_priority_tree #(
        .LEVELS (2)
    ) u_free_pick (
        .request (~live),
        .found   (any_free),
        .index   (free_index)
    );

    assign release_live = live[release_index];

    // entry state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live <= '0;
        end else begin
            for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
                if (take && free_index == INDEX_BITS'(entry)) begin
                    live[entry] <= 1'b1;
                end else if (release_request && release_index == INDEX_BITS'(entry)) begin
                    live[entry] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sharing <= '0;
            for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
                core[entry] <= '0;
                line[entry] <= '0;
            end
        end else if (take) begin
            sharing[free_index] <= take_sharing;
            core[free_index] <= take_core;
            line[free_index] <= take_line;
        end
    end

    // Snoops of the line being scanned wait for every core that still owes
    // a CompAck for a sharing read of that line.
    always_comb begin
        blocked = '0;
        for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
            if (live[entry] && sharing[entry] && line[entry] == scan_line) begin
                blocked[core[entry]] = 1'b1;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(take && !any_free));
    assert property (@(posedge clk) disable iff (!rst_n) !(take && release_request));

endmodule
