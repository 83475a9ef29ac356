// Arbitration, queue state, register-bridge accesses and queue initialization.
// One operation per cycle wins the round-robin over the four skid heads and
// the register side (bridge accesses and line clears), and reads its queue's
// row from the register files. In the next cycle the row, forwarded from the
// two operations ahead of it, gives the post its slot, which goes into a bank
// queue, and the advanced state is written back one cycle later. A post whose
// bank queue turns out to be full is not taken and tries again from its skid
// buffer, or from the retry register if that is free. While a port's post is
// in the update stage, its next entry competes, so a lone port can win in
// every cycle.
module post_queue_state
    import visalia_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,
    // The partition's pin reset, for the assertions alone: the local reset
    // flop holds no known value before the first clock edge.
    input  logic                    check_rst_n,
    input  logic                    scan_en,
    output logic                    swept,
    output logic                    cfg_ready,

    input  logic [3:0]              head_valid,
    input  logic [3:0][7:0]         head_qid,
    input  logic [3:0][126:0]       head_entry,
    input  logic [3:0]              next_valid,
    input  logic [3:0][7:0]         next_qid,
    output logic [3:0]              head_pop,
    output logic [3:0]              leaving,

    input  logic                    cfg_valid,
    input  logic                    cfg_write,
    input  logic [9:0]              cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]             cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                    cfg_done,
    output logic [31:0]             cfg_rdata,
    input  logic [BANKS-1:0]        wr_done,

    output logic                    insert_valid,
    output logic [1:0]              insert_bank,
    output logic [7:0]              insert_line,
    output logic [1:0]              insert_word,
    output logic                    insert_clear,
    output logic [7:0]              insert_qid,
    output logic [127:0]            insert_data,
    input  logic [BANKS-1:0]        queue_not_full,
    input  logic [BANKS-1:0]        queue_spare
);

    localparam int PORTS = 4;

    localparam logic [1:0] SELECT_QCFG = 2'd0;
    localparam logic [1:0] SELECT_QSTAT = 2'd1;
    localparam logic [1:0] SELECT_DROP_POST = 2'd2;

    typedef enum logic [1:0] {
        KIND_POST,
        KIND_CLEAR,
        KIND_BRIDGE
    } operation_kind_t;

    // One register-file row. The upper 34 bits are written as zero.
    typedef struct packed {
        logic       enable;
        logic       phase;
        logic [9:0] producer_index;
        logic [7:0] last_line;
        logic [9:0] base;
    } queue_state_t;

    localparam int STATE_BITS = $bits(queue_state_t);

    // bank of the next slot
    function automatic logic [1:0] slot_bank(logic [1:0] base, logic [1:0] index);
        slot_bank = base + index;
    endfunction

    // next slot, with the phase inverted on the wrap
    function automatic queue_state_t advance(queue_state_t state);
        logic wraps;
        wraps = state.producer_index == {state.last_line, 2'b11};
        advance = state;
        advance.producer_index = wraps ? 10'd0 : state.producer_index + 10'd1;
        advance.phase = state.phase ^ wraps;
    endfunction

    // Bridge capture
    // The bridge holds a command until cfg_done, so the fields are taken
    // straight from the pins and kept until the access is answered.
    logic       bridge_new;
    logic       bridge_waiting;
    logic       bridge_pending;
    logic       bridge_hold;
    logic       bridge_write;
    logic [1:0] bridge_select;
    logic [7:0] bridge_qid;
    logic [9:0] bridge_base;
    logic [7:0] bridge_last_line;
    logic       bridge_enable;
    logic       bridge_starts_init;

    // Initialization
    logic       init_busy;
    logic [7:0] init_qid;
    logic [9:0] clear_line;
    logic [8:0] clears_left;
    logic [8:0] done_left;
    logic [8:0] done_left_next;
    logic [BANKS-1:0] done_in;
    logic [2:0] done_count;

    // Sweep
    logic [6:0] sweep_row;

    // Arbitration
    logic [PORTS-1:0]  candidate_valid;
    logic [PORTS-1:0][7:0] candidate_qid;
    logic [PORTS-1:0]  post_request;
    logic [PORTS-1:0]  init_hit;
    logic [PORTS-1:0]  init_blocked;
    logic              grant_cancelled;
    logic              grant_void;
    logic [PORTS-1:0]  from_retry;
    logic              grant_retry;
    logic              bridge_request;
    logic              clear_request;
    logic              clear_has_room;
    logic              register_request;
    logic              clear_turn;
    logic              grant_bridge;
    logic              grant_clear;
    logic              grant_post;
    logic [PORTS:0]    grant;
    logic [1:0]        grant_port;
    logic [7:0]        grant_qid;
    logic              grant_reads;
    operation_kind_t   grant_kind;

    // Update stage
    logic              update_valid;
    logic [PORTS-1:0]  update_post;
    logic              update_retry;
    logic [PORTS-1:0]  skid_in_update;
    logic [126:0]      update_entry;
    operation_kind_t   update_kind;
    logic [1:0]        update_port;
    logic [7:0]        update_qid;
    logic [9:0]        update_line;
    logic [63:0]       low_read_data;
    logic [63:0]       high_read_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]       row;
    /* verilator lint_on UNUSEDSIGNAL */
    queue_state_t      stored_state;
    queue_state_t      current;
    queue_state_t      advanced;
    logic              from_writeback;
    logic              from_written;
    queue_state_t      configured;
    logic [9:0]        slot_line;
    logic              post_taken;
    logic [1:0]        target_bank;
    logic              post_op;
    logic              clear_op;
    logic              bridge_op;
    logic              post_drop;
    logic              post_write;
    logic              config_write;
    logic              drop_clear;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]       read_value;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]       drop_count;

    // Retry register
    logic              retry_valid;
    logic              retry_valid_next;
    logic [1:0]        retry_port;
    logic [7:0]        retry_qid;
    logic [126:0]      retry_entry;
    logic              retry_fill;
    logic              retry_drain;
    logic [PORTS-1:0]  leave_allowed;

    // Write-back stages
    logic              writeback_valid;
    logic [7:0]        writeback_qid;
    queue_state_t      writeback_state;
    logic              written_valid;
    logic [7:0]        written_qid;
    queue_state_t      written_state;
    logic              low_write;
    logic              high_write;
    logic [6:0]        write_address;
    logic [63:0]       write_data;

    // bridge capture
    assign bridge_pending = bridge_new | bridge_waiting;
    assign bridge_hold = bridge_pending | bridge_op;
    assign bridge_starts_init = bridge_write && bridge_select == SELECT_QCFG && bridge_enable;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bridge_new <= 1'b0;
            bridge_waiting <= 1'b0;
            bridge_write <= 1'b0;
            bridge_select <= '0;
            bridge_qid <= '0;
            bridge_base <= '0;
            bridge_last_line <= '0;
            bridge_enable <= 1'b0;
        end else begin
            bridge_new <= cfg_valid;
            bridge_waiting <= bridge_pending && !grant_bridge;
            if (!bridge_hold) begin
                bridge_write <= cfg_write;
                bridge_select <= cfg_addr[9:8];
                bridge_qid <= cfg_addr[7:0];
                bridge_base <= cfg_wdata[9:0];
                bridge_last_line <= cfg_wdata[17:10];
                bridge_enable <= cfg_wdata[31];
            end
        end
    end

    // sweep of both register files
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            swept <= 1'b0;
            sweep_row <= '0;
        end else if (!swept) begin
            sweep_row <= sweep_row + 7'd1;
            if (sweep_row == 7'd127) begin
                swept <= 1'b1;
            end
        end
    end

    // A copy for the pin, one cycle behind, so the sweep flag's own fan-out
    // stays off the port path. Post ports open in the same cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_ready <= 1'b0;
        end else begin
            cfg_ready <= swept;
        end
    end

    // candidate of each port
    // A refused post in the retry register goes before the port's skid
    // buffer. A port whose skid head is in the update stage offers the entry
    // behind it.
    always_comb begin
        for (int n = 0; n < PORTS; n++) begin
            from_retry[n] = retry_valid && retry_port == 2'(n) && !update_retry;
            skid_in_update[n] = update_post[n] && !update_retry;
            if (from_retry[n]) begin
                candidate_valid[n] = 1'b1;
                candidate_qid[n] = retry_qid;
            end else if (skid_in_update[n]) begin
                candidate_valid[n] = next_valid[n];
                candidate_qid[n] = next_qid[n];
            end else begin
                candidate_valid[n] = head_valid[n];
                candidate_qid[n] = head_qid[n];
            end
        end
    end

    // Posts to the queue under initialization wait. The arbiter sees last
    // cycle's check, to keep the qid compare off its path, and a grant that
    // this cycle's check refuses is cancelled. That costs one slot after a
    // new candidate or a new initialization.
    always_comb begin
        for (int n = 0; n < PORTS; n++) begin
            init_hit[n] = init_busy && candidate_qid[n] == init_qid;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            init_blocked <= '0;
        end else begin
            init_blocked <= init_hit;
        end
    end

    assign grant_cancelled = |(grant[PORTS-1:0] & init_hit);

    // A grant to the port of a post that the update stage refuses is void,
    // because the refused post must go first.
    assign grant_void = |(grant[PORTS-1:0] & update_post) && !post_taken;
    assign grant_retry = |(grant[PORTS-1:0] & from_retry);

    // requests
    // Ports take no post before the sweep ends, so only the bridge needs the
    // sweep flag.
    always_comb begin
        for (int n = 0; n < PORTS; n++) begin
            post_request[n] = candidate_valid[n] && !init_blocked[n];
        end
    end

    assign bridge_request = swept && bridge_pending && !(bridge_starts_init && init_busy);

    // A clear knows its bank at once, so it only needs room for itself and
    // for whatever the update stage may insert this cycle.
    always_comb begin
        if (update_valid && update_kind != KIND_BRIDGE) begin
            clear_has_room = queue_spare[clear_line[1:0]];
        end else begin
            clear_has_room = queue_not_full[clear_line[1:0]];
        end
    end

    assign clear_request = init_busy && clears_left != '0 && clear_has_room;
    assign register_request = bridge_request || clear_request;

    post_round_robin #(
        .WIDTH (PORTS + 1)
    ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request ({register_request, post_request}),
        .grant   (grant)
    );

    // The register side alternates between the bridge and the clears when
    // both wait, so polling INIT never stalls an initialization.
    assign grant_bridge = grant[PORTS] && bridge_request && (!clear_request || !clear_turn);
    assign grant_clear = grant[PORTS] && !grant_bridge;
    assign grant_post = |grant[PORTS-1:0];

    always_comb begin
        grant_port = '0;
        for (int n = 0; n < PORTS; n++) begin
            grant_port = grant_port | (grant[n] ? 2'(n) : 2'd0);
        end
    end

    // one-hot select of the winner's qid
    always_comb begin
        grant_qid = (grant_clear ? init_qid : 8'd0) | (grant_bridge ? bridge_qid : 8'd0);
        for (int n = 0; n < PORTS; n++) begin
            grant_qid = grant_qid | (grant[n] ? candidate_qid[n] : 8'd0);
        end
    end

    always_comb begin
        if (grant_clear) begin
            grant_kind = KIND_CLEAR;
        end else if (grant_bridge) begin
            grant_kind = KIND_BRIDGE;
        end else begin
            grant_kind = KIND_POST;
        end
    end

    assign grant_reads = grant_post || grant_bridge;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_turn <= 1'b0;
        end else if (grant[PORTS]) begin
            clear_turn <= grant_bridge;
        end
    end

    // queue-state register files, split by qid bit 7
    assign write_address = swept ? writeback_qid[6:0] : sweep_row;
    assign write_data = swept ? {{(64 - STATE_BITS){1'b0}}, writeback_state} : '0;
    assign low_write = !swept || (writeback_valid && !writeback_qid[7]);
    assign high_write = !swept || (writeback_valid && writeback_qid[7]);

    regfile_128x64 u_state_low (
        .clk           (clk),
        .read_enable   (grant_reads && !grant_qid[7]),
        .read_address  (grant_qid[6:0]),
        .read_data     (low_read_data),
        .write_enable  (low_write),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    ('1)
    );

    regfile_128x64 u_state_high (
        .clk           (clk),
        .read_enable   (grant_reads && grant_qid[7]),
        .read_address  (grant_qid[6:0]),
        .read_data     (high_read_data),
        .write_enable  (high_write),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    ('1)
    );

    // initialization
    always_comb begin
        done_count = '0;
        for (int b = 0; b < BANKS; b++) begin
            done_count = done_count + 3'(done_in[b]);
        end
    end

    assign done_left_next = done_left - 9'(done_count);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_in <= '0;
            init_busy <= 1'b0;
            init_qid <= '0;
            clear_line <= '0;
            clears_left <= '0;
            done_left <= '0;
        end else begin
            done_in <= wr_done;
            if (grant_bridge && bridge_starts_init) begin
                init_busy <= 1'b1;
                init_qid <= bridge_qid;
                clear_line <= bridge_base;
                clears_left <= 9'(bridge_last_line) + 9'd1;
                done_left <= 9'(bridge_last_line) + 9'd1;
            end else begin
                init_busy <= init_busy && done_left_next != '0;
                done_left <= done_left_next;
                if (grant_clear) begin
                    clear_line <= clear_line + 10'd1;
                    clears_left <= clears_left - 9'd1;
                end
            end
        end
    end

    // update stage registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_post <= '0;
            update_retry <= 1'b0;
            update_kind <= KIND_POST;
            update_port <= '0;
            update_qid <= '0;
            update_line <= '0;
        end else begin
            update_valid <= |grant && !grant_cancelled && !grant_void;
            update_post <= grant[PORTS-1:0] & {PORTS{!grant_cancelled && !grant_void}};
            update_retry <= grant_retry && !grant_cancelled && !grant_void;
            update_kind <= grant_kind;
            update_port <= grant_port;
            update_qid <= grant_qid;
            update_line <= clear_line;
        end
    end

    // Forward from the two operations ahead. The one in write-back writes its
    // row at the end of this cycle and the one after it wrote the row in the
    // cycle our read was made, and a register file read of a row written in
    // the same cycle returns unknown data.
    assign row = update_qid[7] ? high_read_data : low_read_data;
    assign stored_state = row[STATE_BITS-1:0];

    assign from_writeback = writeback_valid && writeback_qid == update_qid;
    assign from_written = written_valid && written_qid == update_qid;

    // The advance, the bank and whether a post is taken are made for each
    // source before the forwarding mux, so they run beside the qid compare.
    always_comb begin
        if (from_writeback) begin
            current = writeback_state;
            advanced = advance(writeback_state);
            target_bank = slot_bank(writeback_state.base[1:0], writeback_state.producer_index[3:2]);
        end else if (from_written) begin
            current = written_state;
            advanced = advance(written_state);
            target_bank = slot_bank(written_state.base[1:0], written_state.producer_index[3:2]);
        end else begin
            current = stored_state;
            advanced = advance(stored_state);
            target_bank = slot_bank(stored_state.base[1:0], stored_state.producer_index[3:2]);
        end
    end

    always_comb begin
        if (from_writeback) begin
            post_taken = !writeback_state.enable || queue_not_full[slot_bank(writeback_state.base[1:0], writeback_state.producer_index[3:2])];
        end else if (from_written) begin
            post_taken = !written_state.enable || queue_not_full[slot_bank(written_state.base[1:0], written_state.producer_index[3:2])];
        end else begin
            post_taken = !stored_state.enable || queue_not_full[slot_bank(stored_state.base[1:0], stored_state.producer_index[3:2])];
        end
    end

    // line of the slot
    assign slot_line = current.base + {2'b00, current.producer_index[9:2]};

    // QCFG write
    always_comb begin
        configured.base = bridge_base;
        configured.last_line = bridge_last_line;
        configured.enable = bridge_enable;
        configured.producer_index = bridge_enable ? '0 : current.producer_index;
        configured.phase = bridge_enable ? 1'b1 : current.phase;
    end

    assign post_op = update_valid && update_kind == KIND_POST;
    assign clear_op = update_valid && update_kind == KIND_CLEAR;
    assign bridge_op = update_valid && update_kind == KIND_BRIDGE;
    assign post_drop = post_op && !current.enable;
    assign post_write = post_op && current.enable && post_taken;
    assign config_write = bridge_op && bridge_write && bridge_select == SELECT_QCFG;
    assign drop_clear = bridge_op && bridge_write && bridge_select == SELECT_DROP_POST;

    // retry register
    // A refused post leaves its skid buffer for the retry register when that
    // is free, and otherwise stays at its skid head. A grant may count on its
    // entry leaving the skid buffer only while the register will be free in
    // the update stage, since a refusal then has somewhere to go.
    assign retry_fill = post_op && !post_taken && !update_retry && !retry_valid;
    assign retry_drain = post_op && post_taken && update_retry;
    assign retry_valid_next = retry_fill || (retry_valid && !retry_drain);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retry_valid <= 1'b0;
            retry_port <= '0;
        end else begin
            retry_valid <= retry_valid_next;
            if (retry_fill) begin
                retry_port <= update_port;
            end
        end
    end

    post_data_register #(
        .WIDTH (135)
    ) u_retry (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .load     (retry_fill),
        .data_in  ({update_qid, head_entry[update_port]}),
        .data_out ({retry_qid, retry_entry})
    );

    // The terms beside the grant are formed per port, so that only the
    // grant itself lies on the path to the ready flops.
    always_comb begin
        for (int n = 0; n < PORTS; n++) begin
            leave_allowed[n] = !from_retry[n] && !init_hit[n] && !(update_post[n] && !post_taken) && !retry_valid_next;
        end
    end

    always_comb begin
        for (int n = 0; n < PORTS; n++) begin
            head_pop[n] = skid_in_update[n] && (post_taken || !retry_valid);
            leaving[n] = grant[n] && leave_allowed[n];
        end
    end

    assign update_entry = update_retry ? retry_entry : head_entry[update_port];

    // bank queue entry
    assign insert_valid = post_write || clear_op;
    assign insert_clear = clear_op;
    assign insert_qid = update_qid;

    always_comb begin
        if (clear_op) begin
            insert_bank = update_line[1:0];
            insert_line = update_line[9:2];
            insert_word = '0;
            insert_data = '0;
        end else begin
            insert_bank = target_bank;
            insert_line = slot_line[9:2];
            insert_word = current.producer_index[1:0];
            insert_data = {current.phase, update_entry};
        end
    end

    // posts to disabled queues
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_count <= '0;
        end else if (drop_clear) begin
            drop_count <= '0;
        end else if (post_drop && drop_count != 16'hFFFF) begin
            drop_count <= drop_count + 16'd1;
        end
    end

    // bridge answer
    always_comb begin
        case (bridge_select)
            SELECT_QCFG: read_value = {current.enable, 13'd0, current.last_line, current.base};
            SELECT_QSTAT: read_value = {19'd0, init_busy && init_qid == update_qid, current.enable, current.phase, current.producer_index};
            SELECT_DROP_POST: read_value = {16'd0, drop_count};
            default: read_value = '0;
        endcase
    end

    // Bits 30 to 18 read as zero in every register.
    assign cfg_rdata[30:18] = '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_done <= 1'b0;
            cfg_rdata[31] <= 1'b0;
            cfg_rdata[17:0] <= '0;
        end else begin
            cfg_done <= bridge_op;
            if (bridge_op) begin
                cfg_rdata[31] <= read_value[31];
                cfg_rdata[17:0] <= read_value[17:0];
            end
        end
    end

    // write-back stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writeback_valid <= 1'b0;
            writeback_qid <= '0;
            writeback_state <= '0;
            written_valid <= 1'b0;
            written_qid <= '0;
            written_state <= '0;
        end else begin
            writeback_valid <= post_write || config_write;
            writeback_qid <= update_qid;
            writeback_state <= config_write ? configured : advanced;
            written_valid <= writeback_valid;
            written_qid <= writeback_qid;
            written_state <= writeback_state;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && check_rst_n) begin
            assert (!(grant_bridge && grant_clear));
            assert (!(clear_op && init_qid != update_qid));
            assert (!post_write || slot_line[1:0] == target_bank);
            assert ((update_post != '0) == post_op);
            assert (!post_op || update_retry || (head_valid[update_port] && head_qid[update_port] == update_qid));
            assert (!update_retry || (post_op && retry_valid && retry_port == update_port && retry_qid == update_qid));
        end
    end

endmodule
