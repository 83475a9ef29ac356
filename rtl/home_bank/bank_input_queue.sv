// Input register and credited queue; the register bypasses an empty queue
module bank_input_queue #(
    parameter int WIDTH = 8,
    parameter int SLOTS = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    // The partition's pin reset, for the assertions alone: the local reset
    // flop holds no known value before the first clock edge.
    input  logic             check_rst_n,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             pop,
    output logic             credit
);

    localparam int POINTER_BITS = $clog2(SLOTS);

    logic                    pin_valid;
    logic [WIDTH-1:0]        pin_data;
    logic [WIDTH-1:0]        storage [SLOTS];
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS:0]   count;
    logic                    queue_empty;
    logic                    queue_pop;
    logic                    push;
    logic [WIDTH-1:0]        queue_head;
    logic [POINTER_BITS-1:0] next_pointer;

    // input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        pin_data <= in_data;
    end

    // head select
    assign head_valid = pin_valid || !queue_empty;
    assign head_data = queue_empty ? pin_data : queue_head;
    assign queue_pop = pop && !queue_empty;
    assign push = pin_valid && !(pop && queue_empty);

    // queue
    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= pin_data;
        end
    end

    // The oldest queued entry is kept in a register of its own, so the head
    // comes without the slot select and the late pop only picks its next value.
    assign next_pointer = read_pointer + 1'b1;

    always_ff @(posedge clk) begin
        if (push && count == (POINTER_BITS+1)'(queue_pop)) begin
            queue_head <= pin_data;
        end else if (queue_pop) begin
            queue_head <= storage[next_pointer];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
            queue_empty <= 1'b1;
            credit <= 1'b0;
        end else begin
            if (queue_pop) begin
                read_pointer <= next_pointer;
            end
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(queue_pop);
            // kept as a register because it selects the head of every B1 read
            queue_empty <= !push && (count == '0 || (count == (POINTER_BITS+1)'(1) && queue_pop));
            credit <= pop;
        end
    end

    // The sender holds one credit per slot, so the queue cannot overflow.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(push && !queue_pop && count == (POINTER_BITS+1)'(SLOTS)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) !(pop && !head_valid));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) queue_empty || queue_head == storage[read_pointer]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || check_rst_n !== 1'b1) queue_empty == (count == '0));

endmodule
