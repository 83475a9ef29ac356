// Three-entry return buffer whose oldest entry sits in the output register
module bank_return_buffer #(
    parameter int WIDTH = 532,
    parameter int HEADER_BITS = 20
) (
    input  logic             clk,
    input  logic             rst_n,
    // The partition's pin reset, for the assertions alone: the local reset
    // flop holds no known value before the first clock edge.
    input  logic             check_rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head_data,
    output logic [1:0]       occupancy
);

    logic             head_valid;
    logic [1:0]       queue_count;
    logic             queue_read;
    logic             queue_write;
    logic [WIDTH-1:0] queue_data [2];
    logic             head_load;
    logic             head_from_queue;
    logic             queue_push;
    logic             queue_pop;
    logic [1:0]       queue_load;
    logic             head_clock;
    logic [1:0]       queue_clock;
    logic             head_enable;
    logic [WIDTH-1:0] head_next;

    // The output register is the oldest entry, so the granted read is on the
    // pins in the cycle after the grant and leaves at the end of it.
    assign occupancy = {1'b0, head_valid} + queue_count;

    assign head_from_queue = pop && queue_count != 2'd0;
    assign head_load = (pop && (queue_count != 2'd0 || push)) || (!head_valid && push);
    assign queue_pop = head_from_queue;
    assign queue_push = push && head_valid && !(pop && queue_count == 2'd0);
    assign queue_load[0] = queue_push && !queue_write;
    assign queue_load[1] = queue_push && queue_write;

    // control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            queue_count <= 2'd0;
            queue_read <= 1'b0;
            queue_write <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= 1'b0;
            end
            if (queue_pop) begin
                queue_read <= !queue_read;
            end
            if (queue_push) begin
                queue_write <= !queue_write;
            end
            queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
        end
    end

    // gated data registers
    // The header bits reset so that the ret_* control outputs are known
    // from reset on; the line data is left as it is.
    assign head_enable = head_load || !rst_n;
    assign head_next = head_from_queue ? queue_data[queue_read] : push_data;

    clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_enable),
        .scan_en   (scan_en),
        .gated_clk (head_clock)
    );

    always_ff @(posedge head_clock) begin
        if (!rst_n) begin
            head_data[WIDTH-1 -: HEADER_BITS] <= '0;
        end else begin
            head_data[WIDTH-1 -: HEADER_BITS] <= head_next[WIDTH-1 -: HEADER_BITS];
        end
    end

    always_ff @(posedge head_clock) begin
        head_data[WIDTH-HEADER_BITS-1:0] <= head_next[WIDTH-HEADER_BITS-1:0];
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic [WIDTH-1:0] data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (queue_load[slot]),
            .scan_en   (scan_en),
            .gated_clk (queue_clock[slot])
        );

        always_ff @(posedge queue_clock[slot]) begin
            data <= push_data;
        end

        assign queue_data[slot] = data;
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(pop && !head_valid));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(queue_push && !queue_pop && queue_count == 2'd2));

endmodule
