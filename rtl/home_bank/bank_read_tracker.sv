// Read tracker: served reads that still owe a CompAck
module bank_read_tracker
    import visalia_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,
    // The partition's pin reset, for the assertions alone: the local reset
    // flop holds no known value before the first clock edge.
    input  logic                               check_rst_n,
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
    input  logic                               load_valid,
    input  logic [$clog2(BANK_LINES)-1:0]      load_line,
    output logic [CORES-1:0]                   blocked
);

    localparam int CORE_BITS = $clog2(CORES);
    localparam int LINE_BITS = $clog2(BANK_LINES);
    localparam int INDEX_BITS = $clog2(TRACKER_ENTRIES);

    logic [TRACKER_ENTRIES-1:0] live;
    logic [TRACKER_ENTRIES-1:0] sharing;
    logic [CORE_BITS-1:0]       core [TRACKER_ENTRIES];
    logic [LINE_BITS-1:0]       line [TRACKER_ENTRIES];
    logic [TRACKER_ENTRIES-1:0] free_grant;
    logic [TRACKER_ENTRIES-1:0] next_match;
    logic                       taken_match;
    logic [CORES-1:0]           blocked_kept;
    logic [CORES-1:0]           blocked_base;
    logic                       taken_blocks;
    logic [CORES-1:0]           taken_mask;

    // free entry pick
    bank_priority_tree #(
        .LEVELS (2)
    ) u_free_pick (
        .request (~live),
        .found   (any_free),
        .index   (free_index),
        .grant   (free_grant)
    );

    assign release_live = live[release_index];

    // entry state
    // A take and a release may come in one cycle. A live release never names
    // the free entry being taken, and a stray CompAck that names it is
    // dropped, so the take wins there.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            live <= '0;
        end else begin
            for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
                if (take && free_grant[entry]) begin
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
        end else begin
            // The free entry takes the offered read's fields in every cycle
            // and take only marks it live, so the pending line check of the
            // read reaches just the live bits.
            for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
                if (free_grant[entry]) begin
                    sharing[entry] <= take_sharing;
                    core[entry] <= take_core;
                    line[entry] <= take_line;
                end
            end
        end
    end

    // The blocked cores are gathered a cycle ahead, from the entries that
    // stay live and from the line that the scanner holds next, which keeps
    // the compares off the scanner's one-cycle core pick. The entry taken in
    // the same cycle is added after the register. Each line is compared with
    // both the held and the loaded line, and load_valid only picks.
    always_comb begin
        for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
            next_match[entry] = load_valid ? line[entry] == load_line : line[entry] == scan_line;
        end
    end

    assign taken_match = load_valid ? take_line == load_line : take_line == scan_line;

    always_comb begin
        blocked_kept = '0;
        for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
            if (live[entry] && !(release_request && release_index == INDEX_BITS'(entry)) && sharing[entry] && next_match[entry]) begin
                blocked_kept[core[entry]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            blocked_base <= '0;
            taken_blocks <= 1'b0;
            taken_mask <= '0;
        end else begin
            blocked_base <= blocked_kept;
            taken_blocks <= take && take_sharing && taken_match;
            taken_mask <= CORES'(1) << take_core;
        end
    end

    // Snoops of the line being scanned wait for every core that still owes
    // a CompAck for a sharing read of that line.
    assign blocked = blocked_base | (taken_blocks ? taken_mask : '0);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(take && !any_free));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(take && release_request && release_live && release_index == free_index));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1)
                     take && release_request && release_index != free_index |=> live[$past(free_index)] && !live[$past(release_index)]);

endmodule
