// Snoop issue: entries wait in allocation order, then their vectors are
// scanned one core per cycle while a snoop credit is held. Cores that still
// owe a CompAck for the line are skipped and sent once it arrives.
module bank_snoop_scan
    import visalia_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,
    // The partition's pin reset, for the assertions alone: the local reset
    // flop holds no known value before the first clock edge.
    input  logic                              check_rst_n,
    input  logic                              push_valid,
    input  logic [PENDING_INDEX_BITS-1:0]     push_entry,
    output logic                              load_request,
    output logic [PENDING_INDEX_BITS-1:0]     load_entry,
    input  logic [CORES-1:0]                  load_vector,
    input  logic [$clog2(BANK_LINES)-1:0]     load_line,
    input  logic [CORES-1:0]                  blocked,
    input  logic                              credit_return,
    output logic                              scan_active,
    output logic [PENDING_INDEX_BITS-1:0]     scan_entry,
    output logic [$clog2(BANK_LINES)-1:0]     scan_line,
    output logic                              load_valid,
    output logic [CORES-1:0]                  scan_remaining,
    output logic                              finish_valid,
    output logic                              snp_valid,
    output logic [$clog2(CORES)-1:0]          snp_core,
    output logic [$clog2(BANK_LINES)-1:0]     snp_line,
    output logic [PENDING_INDEX_BITS-1:0]     snp_entry
);

    localparam int CORE_BITS = $clog2(CORES);
    localparam int COUNT_BITS = $clog2(PENDING_ENTRIES + 1);
    localparam int CREDIT_BITS = $clog2(SNP_SLOTS + 1);

    logic [PENDING_INDEX_BITS-1:0] waiting [PENDING_ENTRIES];
    logic [PENDING_INDEX_BITS-1:0] read_pointer;
    logic [PENDING_INDEX_BITS-1:0] write_pointer;
    logic [COUNT_BITS-1:0]         waiting_count;
    logic                          loading;
    logic [PENDING_INDEX_BITS-1:0] loading_entry;
    logic [CREDIT_BITS-1:0]        credit;
    logic [CORES-1:0]              candidates;
    logic                          candidate_found;
    logic [CORE_BITS-1:0]          candidate_core;
    logic [CORES-1:0]              candidate_grant;
    logic                          issue;
    logic                          scan_empty;
    logic                          scan_single;
    logic [CORES-1:0]              pair_any;
    logic [CORES-1:0]              pair_many;

    // allocation order
    always_ff @(posedge clk) begin
        if (push_valid) begin
            waiting[write_pointer] <= push_entry;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            waiting_count <= '0;
        end else begin
            if (load_request) begin
                read_pointer <= read_pointer == PENDING_INDEX_BITS'(PENDING_ENTRIES - 1) ? '0 : read_pointer + 1'b1;
            end
            if (push_valid) begin
                write_pointer <= write_pointer == PENDING_INDEX_BITS'(PENDING_ENTRIES - 1) ? '0 : write_pointer + 1'b1;
            end
            waiting_count <= waiting_count + COUNT_BITS'(push_valid) - COUNT_BITS'(load_request);
        end
    end

    // The next vector is read from the pending table while the last core of
    // the current one is being sent, so entries follow each other closely.
    assign finish_valid = scan_active && scan_empty;
    assign load_request = waiting_count != '0 && !loading && (!scan_active || scan_empty);
    assign load_valid = loading;

    // The pointer wraps at PENDING_ENTRIES, which may be below 32.
    always_comb begin
        load_entry = '0;
        for (int slot = 0; slot < PENDING_ENTRIES; slot++) begin
            load_entry = load_entry | (read_pointer == PENDING_INDEX_BITS'(slot) ? waiting[slot] : '0);
        end
    end

    // The empty flag is kept in a register so that the SnpResp select, which
    // waits for load_request, does not wait for a 64-bit compare. A vector
    // with at most one bit set becomes empty with the next issue.
    always_comb begin
        pair_any = scan_remaining;
        pair_many = '0;
        for (int width = CORES / 2; width >= 1; width = width / 2) begin
            for (int node = 0; node < width; node++) begin
                pair_many[node] = pair_many[2*node] || pair_many[2*node+1] || (pair_any[2*node] && pair_any[2*node+1]);
                pair_any[node] = pair_any[2*node] || pair_any[2*node+1];
            end
        end
        scan_single = !pair_many[0];
    end

    // core pick
    assign candidates = scan_remaining & ~blocked;

    bank_priority_tree #(
        .LEVELS (3)
    ) u_core_pick (
        .request (candidates),
        .found   (candidate_found),
        .index   (candidate_core),
        .grant   (candidate_grant)
    );

    assign issue = scan_active && candidate_found && credit != '0;

    // scan state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
            loading_entry <= '0;
            scan_active <= 1'b0;
            scan_entry <= '0;
            scan_line <= '0;
            scan_remaining <= '0;
            scan_empty <= 1'b1;
        end else begin
            loading <= load_request;
            if (load_request) begin
                loading_entry <= load_entry;
            end
            if (loading) begin
                scan_active <= 1'b1;
                scan_entry <= loading_entry;
                scan_line <= load_line;
                scan_remaining <= load_vector;
                scan_empty <= load_vector == '0;
            end else if (finish_valid) begin
                scan_active <= 1'b0;
            end else if (issue) begin
                scan_remaining <= scan_remaining & ~candidate_grant;
                scan_empty <= scan_single;
            end
        end
    end

    // snoop credits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= CREDIT_BITS'(SNP_SLOTS);
        end else begin
            credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
        end
    end

    // snoop outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snp_valid <= 1'b0;
            snp_core <= '0;
            snp_line <= '0;
            snp_entry <= '0;
        end else begin
            snp_valid <= issue;
            if (issue) begin
                snp_core <= candidate_core;
                snp_line <= scan_line;
                snp_entry <= scan_entry;
            end
        end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(push_valid && waiting_count == COUNT_BITS'(PENDING_ENTRIES)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(credit_return && credit == CREDIT_BITS'(SNP_SLOTS)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(loading && scan_active && !scan_empty));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) scan_empty == (scan_remaining == '0));

endmodule
