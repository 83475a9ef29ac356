// Per-bank entry queues, the order fence and the write bus.
// Each bank has a four-entry queue that the state stage fills, at most one
// entry per cycle. Every entry records which entries of its own queue (qid)
// were waiting in the other banks when it arrived, and it may leave only when
// all of those have left, so one queue's entries leave in post order. One
// head per cycle leaves on the write bus, picked round-robin among the heads
// that are clear of the fence and whose bank holds a pending credit.
module post_bank_queues
    import visalia_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    // The partition's pin reset, for the assertions alone: the local reset
    // flop holds no known value before the first clock edge.
    input  logic                  check_rst_n,
    input  logic                  scan_en,

    input  logic                  insert_valid,
    input  logic [1:0]            insert_bank,
    input  logic [7:0]            insert_line,
    input  logic [1:0]            insert_word,
    input  logic                  insert_clear,
    input  logic [7:0]            insert_qid,
    input  logic [127:0]          insert_data,
    output logic [BANKS-1:0]      queue_not_full,
    output logic [BANKS-1:0]      queue_spare,

    output logic [BANKS-1:0]      wr_valid,
    output logic                  wr_clear,
    output logic [7:0]            wr_line,
    output logic [1:0]            wr_word,
    output logic [127:0]          wr_data,
    input  logic [BANKS-1:0]      wr_credit
);

    localparam int DEPTH = 4;
    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam int CREDIT_BITS = $clog2(PENDING_ENTRIES + 1);

    typedef struct packed {
        logic [7:0]   qid;
        logic [7:0]   line;
        logic [1:0]   word;
        logic         clear;
        logic [127:0] data;
    } queue_entry_t;

    localparam int ENTRY_BITS = $bits(queue_entry_t);

    logic [POINTER_BITS-1:0]     head [BANKS];
    logic [POINTER_BITS-1:0]     tail [BANKS];
    logic [COUNT_BITS-1:0]       count [BANKS];
    logic [DEPTH-1:0]            occupied [BANKS];
    logic [CREDIT_BITS-1:0]      credit [BANKS];
    logic [BANKS-1:0]            credit_returned;
    logic [CREDIT_BITS-1:0]      credit_more [BANKS];
    logic [CREDIT_BITS-1:0]      credit_less [BANKS];
    queue_entry_t                stored [BANKS][DEPTH];
    logic [BANKS-1:0][DEPTH-1:0] waits_on [BANKS][DEPTH];
    logic [DEPTH-1:0]            same_queue [BANKS];
    logic [DEPTH-1:0]            leaving [BANKS];
    logic [BANKS-1:0]            arriving;
    queue_entry_t                incoming;
    queue_entry_t                head_entry [BANKS];
    logic [BANKS-1:0]            head_free;
    logic [BANKS-1:0]            pick;
    queue_entry_t                chosen;

    assign incoming.qid = insert_qid;
    assign incoming.line = insert_line;
    assign incoming.word = insert_word;
    assign incoming.clear = insert_clear;
    assign incoming.data = insert_data;

    // leaving and arriving entries
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            arriving[b] = insert_valid && insert_bank == 2'(b);
            for (int s = 0; s < DEPTH; s++) begin
                leaving[b][s] = pick[b] && head[b] == POINTER_BITS'(s);
                same_queue[b][s] = occupied[b][s] && stored[b][s].qid == insert_qid && !leaving[b][s];
            end
        end
    end

    // entry storage and fence bits
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        for (genvar s = 0; s < DEPTH; s++) begin : g_slot
            logic filling;

            assign filling = arriving[b] && tail[b] == POINTER_BITS'(s);

            post_data_register #(
                .WIDTH (ENTRY_BITS)
            ) u_entry (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .load     (filling),
                .data_in  (incoming),
                .data_out (stored[b][s])
            );

            // Only entries of the other banks are tracked, because the
            // bank's own queue already keeps them in order.
            for (genvar other = 0; other < BANKS; other++) begin : g_other
                if (other != b) begin : g_tracked
                    logic [DEPTH-1:0] older;

                    always_ff @(posedge clk) begin
                        if (!rst_n) begin
                            older <= '0;
                        end else if (filling) begin
                            older <= same_queue[other];
                        end else begin
                            older <= older & ~leaving[other];
                        end
                    end

                    assign waits_on[b][s][other] = older;
                end else begin : g_own
                    assign waits_on[b][s][other] = '0;
                end
            end
        end
    end

    // queue pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < BANKS; b++) begin
                head[b] <= '0;
                tail[b] <= '0;
                count[b] <= '0;
                occupied[b] <= '0;
            end
        end else begin
            for (int b = 0; b < BANKS; b++) begin
                if (arriving[b]) begin
                    occupied[b][tail[b]] <= 1'b1;
                    tail[b] <= tail[b] + POINTER_BITS'(1);
                end
                if (pick[b]) begin
                    occupied[b][head[b]] <= 1'b0;
                    head[b] <= head[b] + POINTER_BITS'(1);
                end
                count[b] <= count[b] + COUNT_BITS'(arriving[b]) - COUNT_BITS'(pick[b]);
            end
        end
    end

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            queue_not_full[b] = count[b] != COUNT_BITS'(DEPTH);
            queue_spare[b] = count[b] < COUNT_BITS'(DEPTH - 1);
        end
    end

    // pending credits
    // Both sums are ready before the pick, which then only selects.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            credit_more[b] = credit[b] + CREDIT_BITS'(credit_returned[b]);
            credit_less[b] = credit_more[b] - CREDIT_BITS'(1);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_returned <= '0;
            for (int b = 0; b < BANKS; b++) begin
                credit[b] <= CREDIT_BITS'(PENDING_ENTRIES);
            end
        end else begin
            credit_returned <= wr_credit;
            for (int b = 0; b < BANKS; b++) begin
                credit[b] <= pick[b] ? credit_less[b] : credit_more[b];
            end
        end
    end

    // heads that may leave
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            head_entry[b] = stored[b][head[b]];
            head_free[b] = occupied[b][head[b]] && waits_on[b][head[b]] == '0 && credit[b] != '0;
        end
    end

    post_round_robin #(
        .WIDTH (BANKS)
    ) u_pick (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (head_free),
        .grant   (pick)
    );

    always_comb begin
        chosen = '0;
        for (int b = 0; b < BANKS; b++) begin
            chosen = chosen | ({ENTRY_BITS{pick[b]}} & head_entry[b]);
        end
    end

    // write bus registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid <= '0;
        end else begin
            wr_valid <= pick;
        end
    end

    post_data_register #(
        .WIDTH (ENTRY_BITS - 8)
    ) u_write_bus (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .load     (|pick),
        .data_in  ({chosen.line, chosen.word, chosen.clear, chosen.data}),
        .data_out ({wr_line, wr_word, wr_clear, wr_data})
    );

    always_ff @(posedge clk) begin
        if (rst_n && check_rst_n) begin
            assert (!insert_valid || queue_not_full[insert_bank]);
            for (int b = 0; b < BANKS; b++) begin
                assert (credit[b] <= CREDIT_BITS'(PENDING_ENTRIES));
            end
        end
    end

endmodule
