// Two-entry skid buffer of one post port
module post_skid_buffer (
    input  logic         clk,
    input  logic         rst_n,
    // The partition's pin reset, for the assertions alone: the local reset
    // flop holds no known value before the first clock edge.
    input  logic         check_rst_n,
    input  logic         scan_en,
    input  logic         port_open,
    input  logic         post_valid,
    output logic         post_ready,
    input  logic [7:0]   post_qid,
    input  logic [126:0] post_entry,
    output logic         head_valid,
    output logic [7:0]   head_qid,
    output logic [126:0] head_entry,
    input  logic         head_pop
);

    // The head always sits in the first register, so the arbiter sees its
    // qid straight from flops. A pop moves the second entry up.
    logic         take;
    logic         head_full;
    logic         second_full;
    logic         head_load;
    logic         second_load;
    logic         head_capture;
    logic         second_capture;
    logic [1:0]   count;
    logic [1:0]   count_bound;
    logic [134:0] head_next;
    logic [134:0] head_stored;
    logic [134:0] second_stored;

    assign take = post_valid & post_ready;

    assign head_load = (head_pop && second_full) || (take && (!head_full || head_pop));
    assign second_load = take && head_full && !head_pop;
    assign head_next = second_full ? second_stored : {post_qid, post_entry};

    // The registers load whenever a post could be taken, valid or not, and
    // only the full flags look at the pin's valid. Valid then reaches flops
    // alone and not the clock gates, whose enable is due well before the
    // edge. An entry loaded without valid lands in an empty register.
    assign head_capture = (head_pop && second_full) || (post_ready && (!head_full || head_pop));
    assign second_capture = post_ready && head_full && !head_pop;

    post_data_register #(
        .WIDTH (135)
    ) u_head (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .load     (head_capture),
        .data_in  (head_next),
        .data_out (head_stored)
    );

    post_data_register #(
        .WIDTH (135)
    ) u_second (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .load     (second_capture),
        .data_in  ({post_qid, post_entry}),
        .data_out (second_stored)
    );

    assign head_valid = head_full;
    assign head_qid = head_stored[134:127];
    assign head_entry = head_stored[126:0];

    // Ready counts a post in every cycle that ready is high, taken or not,
    // so the pin's valid never reaches the ready flop. A pop of this cycle
    // is counted, so a buffer that is being drained stays open.
    assign count = {1'b0, head_full} + {1'b0, second_full};
    assign count_bound = count + {1'b0, post_ready} - {1'b0, head_pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            second_full <= 1'b0;
            post_ready <= 1'b0;
        end else begin
            head_full <= head_load || (head_full && !head_pop);
            second_full <= second_load || (second_full && !head_pop);
            post_ready <= port_open && count_bound < 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && check_rst_n) begin
            assert (!head_pop || head_full);
            assert (!take || !second_full || head_pop);
            assert (!post_ready || !second_full);
        end
    end

endmodule
