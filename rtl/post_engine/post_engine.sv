// Post engine partition.
// Posts from the four ports wait in two-entry skid buffers, win a round-robin
// arbiter shared with the register bridge, take their slot from the queue
// state and wait in per-bank queues until the write bus and a pending credit
// of their bank are free. Every port is driven and captured by a flop at its
// pin.
module post_engine
    import visalia_pkg::*;
(
    input  logic                        core_clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [POST_SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [POST_SCAN_CHAINS-1:0] scan_out,
    output logic                        cfg_ready,

    // Entry bit 127 is replaced by the phase, so it is never stored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                        post0_valid,
    output logic                        post0_ready,
    input  logic [7:0]                  post0_qid,
    input  logic [127:0]                post0_entry,
    input  logic                        post1_valid,
    output logic                        post1_ready,
    input  logic [7:0]                  post1_qid,
    input  logic [127:0]                post1_entry,
    input  logic                        post2_valid,
    output logic                        post2_ready,
    input  logic [7:0]                  post2_qid,
    input  logic [127:0]                post2_entry,
    input  logic                        post3_valid,
    output logic                        post3_ready,
    input  logic [7:0]                  post3_qid,
    input  logic [127:0]                post3_entry,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [BANKS-1:0]            wr_valid,
    output logic                        wr_clear,
    output logic [7:0]                  wr_line,
    output logic [1:0]                  wr_word,
    output logic [127:0]                wr_data,
    input  logic [BANKS-1:0]            wr_credit,
    input  logic [BANKS-1:0]            wr_done,

    input  logic                        cfg_valid,
    input  logic                        cfg_write,
    input  logic [9:0]                  cfg_addr,
    input  logic [31:0]                 cfg_wdata,
    output logic                        cfg_done,
    output logic [31:0]                 cfg_rdata
);

    logic                  reset_n;
    logic                  swept;
    logic [3:0]            post_valid;
    logic [3:0]            post_ready;
    logic [3:0][7:0]       post_qid;
    logic [3:0][126:0]     post_entry;
    logic [3:0]            head_valid;
    logic [3:0][7:0]       head_qid;
    logic [3:0][126:0]     head_entry;
    logic [3:0]            next_valid;
    logic [3:0][7:0]       next_qid;
    logic [3:0]            head_pop;
    logic [3:0]            leaving;
    logic                  insert_valid;
    logic [1:0]            insert_bank;
    logic [7:0]            insert_line;
    logic [1:0]            insert_word;
    logic                  insert_clear;
    logic [7:0]            insert_qid;
    logic [127:0]          insert_data;
    logic [BANKS-1:0]      queue_not_full;
    logic [BANKS-1:0]      queue_spare;

    // Retime the reset at its pin. The crossing budget leaves no time to
    // spread rst_n over the partition in the cycle it arrives.
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            reset_n <= 1'b0;
        end else begin
            reset_n <= 1'b1;
        end
    end

    // Scan chains are stitched after placement.
    assign scan_out = '0;

    // post ports
    assign post_valid = {post3_valid, post2_valid, post1_valid, post0_valid};
    assign post_qid = {post3_qid, post2_qid, post1_qid, post0_qid};
    assign post_entry = {post3_entry[126:0], post2_entry[126:0], post1_entry[126:0], post0_entry[126:0]};
    assign post0_ready = post_ready[0];
    assign post1_ready = post_ready[1];
    assign post2_ready = post_ready[2];
    assign post3_ready = post_ready[3];

    for (genvar n = 0; n < 4; n++) begin : g_port
        post_skid_buffer u_skid (
            .clk        (core_clk),
            .rst_n      (reset_n),
            .check_rst_n (rst_n),
            .scan_en    (scan_en),
            .port_open  (swept),
            .post_valid (post_valid[n]),
            .post_ready (post_ready[n]),
            .post_qid   (post_qid[n]),
            .post_entry (post_entry[n]),
            .head_valid (head_valid[n]),
            .head_qid   (head_qid[n]),
            .head_entry (head_entry[n]),
            .next_valid (next_valid[n]),
            .next_qid   (next_qid[n]),
            .head_pop   (head_pop[n]),
            .leaving    (leaving[n])
        );
    end

    post_queue_state u_state (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .check_rst_n    (rst_n),
        .scan_en        (scan_en),
        .swept          (swept),
        .cfg_ready      (cfg_ready),
        .head_valid     (head_valid),
        .head_qid       (head_qid),
        .head_entry     (head_entry),
        .next_valid     (next_valid),
        .next_qid       (next_qid),
        .head_pop       (head_pop),
        .leaving        (leaving),
        .cfg_valid      (cfg_valid),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_done       (cfg_done),
        .cfg_rdata      (cfg_rdata),
        .wr_done        (wr_done),
        .insert_valid   (insert_valid),
        .insert_bank    (insert_bank),
        .insert_line    (insert_line),
        .insert_word    (insert_word),
        .insert_clear   (insert_clear),
        .insert_qid     (insert_qid),
        .insert_data    (insert_data),
        .queue_not_full (queue_not_full),
        .queue_spare    (queue_spare)
    );

    post_bank_queues u_queues (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .check_rst_n    (rst_n),
        .scan_en        (scan_en),
        .insert_valid   (insert_valid),
        .insert_bank    (insert_bank),
        .insert_line    (insert_line),
        .insert_word    (insert_word),
        .insert_clear   (insert_clear),
        .insert_qid     (insert_qid),
        .insert_data    (insert_data),
        .queue_not_full (queue_not_full),
        .queue_spare    (queue_spare),
        .wr_valid       (wr_valid),
        .wr_clear       (wr_clear),
        .wr_line        (wr_line),
        .wr_word        (wr_word),
        .wr_data        (wr_data),
        .wr_credit      (wr_credit)
    );

endmodule
