// Two-entry skid buffer of one post port.
// The head always sits in the first register, so the arbiter sees its qid
// straight from flops, and the entry behind it competes while the head is in
// the update stage. An entry leaves in its update stage, taken or moved to the
// engine's retry register, and ready counts an entry granted this cycle as
// leaving, so a lone port can post in every cycle.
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
    output logic         next_valid,
    output logic [7:0]   next_qid,
    input  logic         head_pop,
    input  logic         leaving
);

    logic         take;
    logic         head_full;
    logic         second_full;
    logic         head_load;
    logic         second_load;
    logic         head_capture;
    logic         second_capture;
    logic [1:0]   count;
    logic [1:0]   staying;
    logic [1:0]   count_bound;
    logic [134:0] head_next;
    logic [134:0] head_stored;
    logic [134:0] second_stored;

    assign take = post_valid & post_ready;

    // A pop moves the second entry up, and a new post lands behind the
    // entry that stays.
    assign count = {1'b0, head_full} + {1'b0, second_full};
    assign staying = count - {1'b0, head_pop};
    assign head_load = (head_pop && second_full) || (take && staying == 2'd0);
    assign second_load = take && staying == 2'd1;
    assign head_next = second_full ? second_stored : {post_qid, post_entry};

    // The registers load whenever a post could be taken, valid or not, and
    // only the full flags look at the pin's valid. Valid then reaches flops
    // alone and not the clock gates, whose enable is due well before the
    // edge. An entry loaded without valid lands in an empty register.
    assign head_capture = (head_pop && second_full) || (post_ready && staying == 2'd0);
    assign second_capture = post_ready && staying == 2'd1;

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
    assign next_valid = second_full;
    assign next_qid = second_stored[134:127];

    // Ready counts a post in every cycle that ready is high, taken or not,
    // so the pin's valid never reaches the ready flop. A pop of this cycle
    // is counted, and so is the pop that this cycle's grant brings in the
    // next, so a port that wins in every cycle stays open.
    assign count_bound = staying + {1'b0, post_ready};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_full <= 1'b0;
            second_full <= 1'b0;
            post_ready <= 1'b0;
        end else begin
            head_full <= head_load || (head_full && !head_pop);
            second_full <= second_load || (second_full && !head_pop);
            post_ready <= port_open && (count_bound < 2'd2 || (leaving && count_bound != 2'd3));
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && check_rst_n) begin
            assert (!head_pop || head_full);
            assert (!take || staying != 2'd2);
            assert (!post_ready || staying != 2'd2);
            assert (!leaving || staying != 2'd0);
        end
    end

endmodule
