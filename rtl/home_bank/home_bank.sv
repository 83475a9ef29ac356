// Home bank of 256 lines. Every cycle the line pipeline takes the write from
// the post engine, the head acknowledge and a replay or read, checks the line
// against the pending entries in B1 and updates the tables in B2. A read
// yields B1 to a write and to a SnpResp, but not to a CompAck. A write to a
// line with sharers takes a pending entry that snoops them, and reads of the
// line park on that entry until its last SnpResp, after which they are
// replayed.
module home_bank
    import visalia_pkg::*;
(
    input  logic                        core_clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
    output logic [BANK_SCAN_CHAINS-1:0] scan_out,
    output logic                        cfg_ready,

    input  logic                        req_valid,
    input  logic [7:0]                  req_line,
    input  logic [5:0]                  req_core,
    input  logic [7:0]                  req_txnid,
    input  logic                        req_once,
    input  logic                        req_expack,
    output logic                        req_credit,

    input  logic                        ack_valid,
    input  logic                        ack_compack,
    input  logic [5:0]                  ack_core,
    input  logic [4:0]                  ack_id,
    output logic                        ack_credit,
    output logic                        ack_drop_compack,
    output logic                        ack_drop_snpresp,

    input  logic                        wr_valid,
    input  logic                        wr_clear,
    input  logic [7:0]                  wr_line,
    input  logic [1:0]                  wr_word,
    input  logic [127:0]                wr_data,
    output logic                        wr_credit,
    output logic                        wr_done,

    output logic                        ret_valid,
    input  logic                        ret_grant,
    output logic [511:0]                ret_data,
    output logic [5:0]                  ret_core,
    output logic [7:0]                  ret_txnid,
    output logic [4:0]                  ret_dbid,
    output logic                        ret_shared,

    output logic                        snp_valid,
    output logic [5:0]                  snp_core,
    output logic [7:0]                  snp_line,
    output logic [4:0]                  snp_entry,
    input  logic                        snp_credit
);

    localparam int LINE_BITS = $clog2(BANK_LINES);
    localparam int CORE_BITS = $clog2(CORES);
    localparam int ENTRY_BITS = PENDING_INDEX_BITS;
    localparam int SLOT_BITS = $clog2(PARKED_SLOTS);
    localparam int TRACKER_BITS = $clog2(TRACKER_ENTRIES);
    localparam int ROW_BITS = LINE_BITS - 1;
    localparam int PENDING_ROW_BITS = 92;
    localparam int DBID_BITS = TRACKER_BITS + 1;
    localparam int RETURN_HEADER_BITS = CORE_BITS + 8 + DBID_BITS + 1;
    localparam int RETURN_BITS = RETURN_HEADER_BITS + 512;

    typedef struct packed {
        logic                 expack;
        logic                 once;
        logic [7:0]           txnid;
        logic [CORE_BITS-1:0] core;
        logic [LINE_BITS-1:0] line;
    } read_header_t;

    typedef struct packed {
        logic                  compack;
        logic [CORE_BITS-1:0]  core;
        logic [ENTRY_BITS-1:0] id;
    } acknowledge_t;

    localparam int HEADER_BITS = $bits(read_header_t);

    // local reset register
    logic bank_rst_n;

    always_ff @(posedge core_clk) begin
        bank_rst_n <= rst_n;
    end

    assign scan_out = '0;

    // sharer sweep after reset
    logic                sweep_active;
    logic [ROW_BITS-1:0] sweep_row;

    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            sweep_active <= 1'b1;
            sweep_row <= '0;
            cfg_ready <= 1'b0;
        end else if (sweep_active) begin
            sweep_row <= sweep_row + 1'b1;
            if (&sweep_row) begin
                sweep_active <= 1'b0;
                cfg_ready <= 1'b1;
            end
        end
    end

    // B0 input registers

    logic         request_head_valid;
    read_header_t request_head;
    logic         request_go;
    logic         ack_head_valid;
    acknowledge_t ack_head;
    logic         ack_go;

    bank_input_queue #(
        .WIDTH (HEADER_BITS),
        .SLOTS (REQ_SLOTS)
    ) u_request_queue (
        .clk        (core_clk),
        .rst_n      (bank_rst_n),
        .check_rst_n (rst_n),
        .in_valid   (req_valid),
        .in_data    ({req_expack, req_once, req_txnid, req_core, req_line}),
        .head_valid (request_head_valid),
        .head_data  (request_head),
        .pop        (request_go),
        .credit     (req_credit)
    );

    bank_input_queue #(
        .WIDTH ($bits(acknowledge_t)),
        .SLOTS (ACK_SLOTS)
    ) u_ack_queue (
        .clk        (core_clk),
        .rst_n      (bank_rst_n),
        .check_rst_n (rst_n),
        .in_valid   (ack_valid),
        .in_data    ({ack_compack, ack_core, ack_id}),
        .head_valid (ack_head_valid),
        .head_data  (ack_head),
        .pop        (ack_go),
        .credit     (ack_credit)
    );

    logic                 write_valid;
    logic                 write_clear;
    logic [LINE_BITS-1:0] write_line;
    logic [1:0]           write_word;
    logic [127:0]         write_data;
    logic                 grant_taken;
    logic                 snoop_credit_return;

    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            write_valid <= 1'b0;
            grant_taken <= 1'b0;
            snoop_credit_return <= 1'b0;
        end else begin
            write_valid <= wr_valid;
            grant_taken <= ret_grant;
            snoop_credit_return <= snp_credit;
        end
    end

    always_ff @(posedge core_clk) begin
        write_clear <= wr_clear;
        write_line <= wr_line;
        write_word <= wr_word;
        write_data <= wr_data;
    end

    // pending entries, replay register and B2 state seen by B1

    logic [PENDING_ENTRIES-1:0] entry_allocated;
    logic [PENDING_ENTRIES-1:0] entry_matching;
    logic [PENDING_ENTRIES-1:0] entry_clear_waiting;
    logic [PENDING_ENTRIES-1:0] entry_snooped;
    logic [PENDING_ENTRIES-1:0] list_valid;
    logic [LINE_BITS-1:0]       entry_line [PENDING_ENTRIES];
    logic [SLOT_BITS-1:0]       list_head [PENDING_ENTRIES];
    logic [SLOT_BITS-1:0]       list_tail [PENDING_ENTRIES];

    logic                       replay_valid;
    read_header_t               replay_header;

    logic                       b2_write_valid;
    logic                       b2_write_clear;
    logic [LINE_BITS-1:0]       b2_write_line;
    logic                       b2_write_hit;
    logic [ENTRY_BITS-1:0]      b2_write_entry;
    logic                       b2_serve;
    logic                       b2_park;
    logic                       b2_park_list;
    logic                       b2_park_slots;
    logic [3:0]                 b2_park_header;
    read_header_t               b2_read_header;
    logic [ENTRY_BITS-1:0]      b2_read_entry;
    logic [DBID_BITS-1:0]       b2_dbid;
    logic                       b2_snpresp;
    logic                       b2_snoop_candidate;
    logic [ENTRY_BITS-1:0]      b2_snoop_entry;
    logic [CORE_BITS-1:0]       b2_snoop_core;
    logic                       b2_forward;
    logic [CORES-1:0]           forward_row;

    logic                       allocating;
    logic [ENTRY_BITS-1:0]      alloc_entry;
    logic                       release_valid;
    logic [ENTRY_BITS-1:0]      release_entry;
    logic [PENDING_ENTRIES-1:0] release_select;
    logic [PENDING_ENTRIES-1:0] entry_releasing;

    logic                       hold_valid;
    logic [ENTRY_BITS-1:0]      hold_entry;
    logic [CORE_BITS-1:0]       hold_core;

    logic                       scan_load_request;
    logic [ENTRY_BITS-1:0]      scan_load_entry;
    logic                       scan_active;
    logic [ENTRY_BITS-1:0]      scan_entry;
    logic [CORES-1:0]           scan_remaining;
    logic [LINE_BITS-1:0]       scan_line;
    logic                       scan_load_valid;
    logic [PENDING_ROW_BITS-1:0] pending_read_row;
    logic                       scan_finish;

    logic [1:0]                 buffer_occupancy;
    logic                       tracker_any_free;
    logic [TRACKER_BITS-1:0]    tracker_free_index;
    logic                       tracker_release_live;
    logic [CORES-1:0]           tracker_blocked;
    logic [SLOT_BITS:0]         free_slot_count;
    logic [SLOT_BITS:0]         free_slot_count_next;
    logic                       slot_ready;

    for (genvar entry = 0; entry < PENDING_ENTRIES; entry++) begin : g_releasing
        assign release_select[entry] = release_entry == ENTRY_BITS'(entry);
        assign entry_releasing[entry] = release_valid && release_select[entry];
    end

    // entry fields read by index
    // Indexes are 5 bits wide and PENDING_ENTRIES may be below 32, so every
    // read by index is a compare over the entries and gives zero past the end.

    logic [ENTRY_BITS-1:0]  ack_entry;
    logic                   ack_entry_matching;
    logic                   ack_entry_snooped;
    logic [LINE_BITS-1:0]   ack_entry_line;
    logic                   park_list_valid;
    logic [SLOT_BITS-1:0]   park_list_tail;
    logic                   release_list_valid;
    logic                   release_clear_waiting;
    logic [SLOT_BITS-1:0]   fetch_list_head;
    logic                   fetch_pick_single;
    logic [5:0]             fetch_pick;
    logic [63:0]            fetch_grant;
    logic [ENTRY_BITS-1:0]  fetch_entry;

    // Each select is one-hot, so the fields are gathered by OR rather than by
    // a chain of priority selects.
    always_comb begin
        ack_entry_matching = 1'b0;
        ack_entry_snooped = 1'b0;
        ack_entry_line = '0;
        park_list_valid = 1'b0;
        park_list_tail = '0;
        release_list_valid = 1'b0;
        release_clear_waiting = 1'b0;
        fetch_list_head = '0;
        fetch_pick_single = 1'b0;
        for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
            ack_entry_matching = ack_entry_matching | (ack_entry == ENTRY_BITS'(entry) && entry_matching[entry]);
            ack_entry_snooped = ack_entry_snooped | (ack_entry == ENTRY_BITS'(entry) && entry_snooped[entry]);
            ack_entry_line = ack_entry_line | (ack_entry == ENTRY_BITS'(entry) ? entry_line[entry] : '0);
            park_list_valid = park_list_valid | (b2_read_entry == ENTRY_BITS'(entry) && list_valid[entry]);
            park_list_tail = park_list_tail | (b2_read_entry == ENTRY_BITS'(entry) ? list_tail[entry] : '0);
            release_list_valid = release_list_valid | (release_select[entry] && list_valid[entry]);
            release_clear_waiting = release_clear_waiting | (release_select[entry] && entry_clear_waiting[entry]);
            fetch_list_head = fetch_list_head | (fetch_grant[entry] ? list_head[entry] : '0);
            fetch_pick_single = fetch_pick_single | (fetch_grant[entry] && list_head[entry] == list_tail[entry]);
        end
    end

    // B1 operation select

    logic         snpresp_allowed;
    logic         compack_go;
    logic         snpresp_go;
    logic         buffer_ready;
    logic         read_allowed;
    logic         replay_ready;
    logic         request_ready;
    logic         replay_go;
    logic         read_go;
    read_header_t read_header;

    // A SnpResp needs the pending table's read port in B1 and its write port
    // in B2. It waits while a held clear is outstanding, while the scanner
    // loads a vector, and behind a SnpResp whose clear may meet an allocation.
    assign snpresp_allowed = !hold_valid && !scan_load_request && !(b2_snpresp && b2_write_valid && !b2_write_hit);
    assign ack_go = cfg_ready && ack_head_valid && (ack_head.compack || snpresp_allowed);
    assign compack_go = ack_go && ack_head.compack;
    assign snpresp_go = ack_go && !ack_head.compack;

    // The grant captured this cycle frees an entry at its end; a read now
    // fills its entry at the end of the next cycle.
    assign buffer_ready = 3'(buffer_occupancy) + 3'(b2_serve) <= 3'd2 + 3'(grant_taken);

    // A SnpResp clears its sharer bit through the write port that a served
    // read sets its bit through, so it keeps reads out of B1. A CompAck only
    // frees a tracker entry and goes alongside a read.
    assign read_allowed = cfg_ready && !snpresp_go && buffer_ready && slot_ready;
    assign replay_ready = read_allowed && replay_valid && (!replay_header.expack || tracker_any_free);
    assign request_ready = read_allowed && !replay_valid && request_head_valid && (!request_head.expack || tracker_any_free);
    assign replay_go = replay_ready && !write_valid;
    assign request_go = request_ready && !write_valid;
    assign read_go = replay_go || request_go;
    assign read_header = replay_valid ? replay_header : request_head;

    // write hold
    // A write always takes B1, so a read or replay counts each cycle in which
    // only a write keeps it out. From WRITE_HOLD_WAIT such cycles on, the
    // credit returns are held until it has entered B1. The post engine then
    // runs dry for this bank after the credits that it holds or has in
    // flight, at most PENDING_ENTRIES - 1 more writes.
    localparam int WRITE_HOLD_WAIT = 16;
    localparam int READ_WAIT_BOUND = WRITE_HOLD_WAIT + PENDING_ENTRIES - 1;

    logic [$clog2(READ_WAIT_BOUND + 1)-1:0] read_wait;
    logic                                   write_hold;

    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            read_wait <= '0;
        end else if (read_go) begin
            read_wait <= '0;
        end else if ((replay_ready || request_ready) && write_valid) begin
            read_wait <= read_wait + 1'b1;
        end
    end

    assign write_hold = read_wait >= WRITE_HOLD_WAIT;

    // B1 pending line checks
    // A read never shares B1 with a write, so each has its own compare and
    // the read's result does not wait for the write's line select.

    logic [PENDING_ENTRIES-1:0] read_match;
    logic [PENDING_ENTRIES-1:0] write_match;
    logic [ENTRY_BITS-1:0]      read_match_entry;
    logic [ENTRY_BITS-1:0]      write_match_entry;
    logic                       read_live_hit;
    logic                       write_live_hit;
    logic                       read_alloc_hit;
    logic                       write_alloc_hit;
    logic                       read_hit;
    logic                       write_hit;
    logic [ENTRY_BITS-1:0]      read_hit_entry;
    logic [ENTRY_BITS-1:0]      write_hit_entry;
    logic                       read_served;
    logic                       read_parked;

    always_comb begin
        read_match_entry = '0;
        write_match_entry = '0;
        for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
            read_match[entry] = entry_matching[entry] && entry_line[entry] == read_header.line;
            write_match[entry] = entry_matching[entry] && entry_line[entry] == write_line;
            if (read_match[entry]) begin
                read_match_entry = read_match_entry | ENTRY_BITS'(entry);
            end
            if (write_match[entry]) begin
                write_match_entry = write_match_entry | ENTRY_BITS'(entry);
            end
        end
    end

    // The entry released by B2 this cycle no longer counts, so a read meeting
    // the last SnpResp is served with the new data. The entry that B2
    // allocates this cycle counts already. No two matching entries hold one
    // line, so the release is taken out after the match, where the late
    // release flag meets the last gate.
    assign read_live_hit = |read_match && !(release_valid && |(read_match & release_select));
    assign write_live_hit = |write_match && !(release_valid && |(write_match & release_select));
    assign read_alloc_hit = allocating && b2_write_line == read_header.line;
    assign write_alloc_hit = allocating && b2_write_line == write_line;
    assign read_hit = read_alloc_hit || read_live_hit;
    assign write_hit = write_alloc_hit || write_live_hit;
    assign read_hit_entry = read_alloc_hit ? alloc_entry : read_match_entry;
    assign write_hit_entry = write_alloc_hit ? alloc_entry : write_match_entry;
    assign read_served = read_go && !read_hit;
    assign read_parked = read_go && read_hit;

    // B1 SnpResp check

    logic ack_entry_live;
    logic ack_core_snooped;
    logic snoop_candidate;

    assign ack_entry = ack_head.id;
    assign ack_entry_live = ack_entry_matching && !(release_valid && release_entry == ack_entry);
    assign ack_core_snooped = ack_entry_snooped || (scan_active && scan_entry == ack_entry && !scan_remaining[ack_head.core]);
    assign snoop_candidate = snpresp_go && ack_entry_live && ack_core_snooped;

    // line SRAMs

    logic [3:0]           sram_enable;
    logic [LINE_BITS-1:0] sram_address;
    logic [127:0]         sram_write_data;
    logic [127:0]         sram_read_data [4];

    assign sram_address = write_valid ? write_line : read_header.line;
    assign sram_write_data = write_clear ? '0 : write_data;

    for (genvar word = 0; word < 4; word++) begin : g_line_sram
        assign sram_enable[word] = read_go || (write_valid && (write_clear || write_word == 2'(word)));

        line_sram u_line_sram (
            .clk        (core_clk),
            .enable     (sram_enable[word]),
            .write      (write_valid),
            .address    (sram_address),
            .write_data (sram_write_data),
            .read_data  (sram_read_data[word])
        );
    end

    // sharer vectors

    logic                 sharer_set;
    logic                 sharer_clear;
    logic [LINE_BITS-1:0] sharer_update_line;
    logic [CORE_BITS-1:0] sharer_update_core;
    logic [ROW_BITS-1:0]  sharer_write_address;
    logic [CORES-1:0]     sharer_write_data;
    logic [CORES-1:0]     sharer_write_mask;
    logic [1:0]           sharer_read_enable;
    logic [1:0]           sharer_write_enable;
    logic [CORES-1:0]     sharer_read_data [2];

    // A served sharing read sets its bit and a SnpResp of a live, snooped
    // entry clears one, both as masked writes in B1. A write that reads the
    // row cleared in the same cycle always joins that entry and ignores the
    // vector, so no forwarding is needed here.
    // Address, data and mask follow snpresp_go alone and only the write
    // enables wait for the pending line check, because the check is too late
    // for the 135 address, data and mask pins of the two files.
    assign sharer_set = read_served && !read_header.once;
    assign sharer_clear = snoop_candidate;
    assign sharer_update_line = snpresp_go ? ack_entry_line : read_header.line;
    assign sharer_update_core = snpresp_go ? ack_head.core : read_header.core;
    assign sharer_write_address = sweep_active ? sweep_row : sharer_update_line[ROW_BITS-1:0];
    assign sharer_write_data = (sweep_active || !snpresp_go) ? '1 : '0;
    assign sharer_write_mask = sweep_active ? '1 : CORES'(1) << sharer_update_core;

    for (genvar half = 0; half < 2; half++) begin : g_sharer
        assign sharer_read_enable[half] = write_valid && write_line[LINE_BITS-1] == 1'(half);
        assign sharer_write_enable[half] = sweep_active
                                           || (sharer_set && read_header.line[LINE_BITS-1] == 1'(half))
                                           || (sharer_clear && ack_entry_line[LINE_BITS-1] == 1'(half));

        regfile_128x64 u_sharer (
            .clk           (core_clk),
            .read_enable   (sharer_read_enable[half]),
            .read_address  (write_line[ROW_BITS-1:0]),
            .read_data     (sharer_read_data[half]),
            .write_enable  (sharer_write_enable[half]),
            .write_address (sharer_write_address),
            .write_data    (sharer_write_data),
            .write_mask    (sharer_write_mask)
        );
    end

    // read tracker

    bank_read_tracker u_tracker (
        .clk             (core_clk),
        .rst_n           (bank_rst_n),
        .check_rst_n     (rst_n),
        .take            (read_served && read_header.expack),
        .take_core       (read_header.core),
        .take_line       (read_header.line),
        .take_sharing    (!read_header.once),
        .any_free        (tracker_any_free),
        .free_index      (tracker_free_index),
        .release_request (compack_go),
        .release_index   (ack_head.id[TRACKER_BITS-1:0]),
        .release_live    (tracker_release_live),
        .scan_line       (scan_line),
        .load_valid      (scan_load_valid),
        .load_line       (pending_read_row[CORES +: LINE_BITS]),
        .blocked         (tracker_blocked)
    );

    // B2 registers

    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            b2_write_valid <= 1'b0;
            b2_write_hit <= 1'b0;
            b2_serve <= 1'b0;
            b2_park <= 1'b0;
            b2_park_list <= 1'b0;
            b2_park_slots <= 1'b0;
            b2_park_header <= '0;
            b2_snpresp <= 1'b0;
            b2_snoop_candidate <= 1'b0;
            b2_forward <= 1'b0;
        end else begin
            b2_write_valid <= write_valid;
            b2_write_hit <= write_valid && write_hit;
            b2_serve <= read_served;
            b2_park <= read_parked;
            // copies that drive only the entry lists, the free slots and the
            // parked file's header mask, to split the load
            b2_park_list <= read_parked;
            b2_park_slots <= read_parked;
            b2_park_header <= {4{read_parked}};
            b2_snpresp <= snpresp_go;
            b2_snoop_candidate <= snoop_candidate;
            b2_forward <= snpresp_go && b2_snpresp && ack_entry == b2_snoop_entry;
        end
    end

    always_ff @(posedge core_clk) begin
        b2_write_clear <= write_clear;
        b2_write_line <= write_line;
        b2_write_entry <= write_hit_entry;
        b2_read_header <= read_header;
        b2_read_entry <= read_hit_entry;
        b2_dbid <= read_header.expack ? {1'b1, tracker_free_index} : '0;
        b2_snoop_entry <= ack_entry;
        b2_snoop_core <= ack_head.core;
    end

    // B2 write: allocate, join or return the credit

    logic [CORES-1:0] write_vector;
    logic             write_sharers;
    logic             alloc_found;
    logic [5:0]       alloc_pick;
    logic [63:0]      alloc_grant;
    logic             join_clear;
    logic             join_clear_released;

    assign write_vector = b2_write_line[LINE_BITS-1] ? sharer_read_data[1] : sharer_read_data[0];
    assign write_sharers = b2_write_line[LINE_BITS-1] ? |sharer_read_data[1] : |sharer_read_data[0];
    assign allocating = b2_write_valid && !b2_write_hit && write_sharers;

    bank_priority_tree #(
        .LEVELS (3)
    ) u_entry_pick (
        .request ({(64 - PENDING_ENTRIES)'(0), ~entry_allocated}),
        .found   (alloc_found),
        .index   (alloc_pick),
        .grant   (alloc_grant)
    );

    assign alloc_entry = ENTRY_BITS'(alloc_pick);
    assign join_clear = b2_write_valid && b2_write_hit && b2_write_clear;
    assign join_clear_released = join_clear && release_valid && b2_write_entry == release_entry;

    // B2 SnpResp: clear the outstanding bit, release at the last

    logic                        pending_read_enable;
    logic [ENTRY_BITS-1:0]       pending_read_address;
    logic                        pending_write_enable;
    logic [ENTRY_BITS-1:0]       pending_write_address;
    logic [PENDING_ROW_BITS-1:0] pending_write_data;
    logic                        alloc_candidate;
    logic [ENTRY_BITS-1:0]       clear_entry;
    logic [CORES-1:0]            clear_mask;
    logic [PENDING_ROW_BITS-1:0] pending_write_mask;
    logic [CORES-1:0]            ack_row;
    logic [CORES-1:0]            ack_core_mask;
    logic [CORES-1:0]            ack_row_cleared;
    logic                        table_has_core;
    logic                        table_only_core;
    logic                        forward_has_core;
    logic                        forward_only_core;
    logic                        ack_accepted;
    logic                        ack_clear_needed;
    logic                        hold_write;

    // A SnpResp that follows one of the same entry reads a row written in the
    // same cycle, so it takes the cleared row from the forward register. Both
    // rows are tested apart and the forward flag only picks a result.
    assign ack_row = b2_forward ? forward_row : pending_read_row[CORES-1:0];
    assign ack_core_mask = CORES'(1) << b2_snoop_core;
    assign ack_row_cleared = ack_row & ~ack_core_mask;
    assign table_has_core = (pending_read_row[CORES-1:0] & ack_core_mask) != '0;
    assign table_only_core = (pending_read_row[CORES-1:0] & ~ack_core_mask) == '0;
    assign forward_has_core = (forward_row & ack_core_mask) != '0;
    assign forward_only_core = (forward_row & ~ack_core_mask) == '0;
    assign ack_accepted = b2_snpresp && b2_snoop_candidate && (b2_forward ? forward_has_core : table_has_core);
    assign release_valid = ack_accepted && (b2_forward ? forward_only_core : table_only_core);
    assign release_entry = b2_snoop_entry;
    assign ack_clear_needed = ack_accepted && !release_valid;

    always_ff @(posedge core_clk) begin
        forward_row <= ack_accepted ? ack_row_cleared : ack_row;
    end

    // The allocation owns the table's write port. A clear that meets it waits
    // in the hold register and is written in the next free cycle.
    assign hold_write = hold_valid && !allocating;

    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            hold_valid <= 1'b0;
            hold_entry <= '0;
            hold_core <= '0;
        end else if (allocating && ack_clear_needed) begin
            hold_valid <= 1'b1;
            hold_entry <= b2_snoop_entry;
            hold_core <= b2_snoop_core;
        end else if (hold_write) begin
            hold_valid <= 1'b0;
        end
    end

    // pending table: [63:0] outstanding vector, [71:64] line
    assign pending_read_enable = snpresp_go || scan_load_request;
    assign pending_read_address = scan_load_request ? scan_load_entry : ack_entry;
    assign pending_write_enable = allocating || ack_clear_needed || hold_write;
    // The allocation decides last. A clear never writes the line field, so
    // that field carries the write's line at all times. A write that could
    // allocate but finds no sharers has a zero vector, so the vector field
    // can follow that write without waiting for the allocation.
    assign alloc_candidate = b2_write_valid && !b2_write_hit;
    assign clear_entry = hold_valid ? hold_entry : b2_snoop_entry;
    assign clear_mask = hold_valid ? CORES'(1) << hold_core : ack_core_mask;
    assign pending_write_address = allocating ? alloc_entry : clear_entry;
    assign pending_write_data = PENDING_ROW_BITS'({b2_write_line, write_vector & {CORES{alloc_candidate}}});
    assign pending_write_mask = PENDING_ROW_BITS'({{LINE_BITS{allocating}}, clear_mask | {CORES{allocating}}});

    for (genvar part = 0; part < 2; part++) begin : g_pending
        regfile_32x46 u_pending (
            .clk           (core_clk),
            .read_enable   (pending_read_enable),
            .read_address  (pending_read_address),
            .read_data     (pending_read_row[46*part +: 46]),
            .write_enable  (pending_write_enable),
            .write_address (pending_write_address),
            .write_data    (pending_write_data[46*part +: 46]),
            .write_mask    (pending_write_mask[46*part +: 46])
        );
    end

    // parked reads

    logic [PARKED_SLOTS-1:0]    free_slots;
    logic [PARKED_SLOTS-1:0]    free_slots_next;
    logic                       next_slot_found;
    logic [SLOT_BITS-1:0]       next_slot;
    logic [PARKED_SLOTS-1:0]    next_slot_grant;
    logic                       park_slot_found;
    logic [SLOT_BITS-1:0]       park_slot;
    logic [PARKED_SLOTS-1:0]    park_slot_grant;
    logic                       link_valid;
    logic [SLOT_BITS-1:0]       link_row;
    logic [SLOT_BITS-1:0]       link_slot;
    logic [PENDING_ENTRIES-1:0] drain_ready;
    logic                       fetch_found;
    logic                       fetch_go;
    logic                       fetch_pending;
    logic [SLOT_BITS-1:0]       fetch_slot;
    logic                       fetch_is_last;
    logic                       fetch_last;
    logic [SLOT_BITS-1:0]       parked_read_address;
    logic                       parked_write_enable;
    logic [SLOT_BITS-1:0]       parked_write_address;
    logic [63:0]                parked_write_data;
    logic [63:0]                parked_write_mask;
    logic [63:0]                parked_read_row;
    read_header_t               fetched_header;
    logic [SLOT_BITS-1:0]       fetched_next;

    // The slot of the next park is picked a cycle ahead from the slots that
    // will be free then, so a park finds it in a register.
    assign free_slots_next = (free_slots & ~(b2_park_slots ? park_slot_grant : '0)) | (fetch_pending ? PARKED_SLOTS'(1) << fetch_slot : '0);

    bank_priority_tree #(
        .LEVELS (3)
    ) u_slot_pick (
        .request (free_slots_next),
        .found   (next_slot_found),
        .index   (next_slot),
        .grant   (next_slot_grant)
    );

    // A park writes the header into a free slot in B2, and the link from the
    // old tail to it in the cycle after, because the file has one write port.
    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            link_valid <= 1'b0;
            link_row <= '0;
            link_slot <= '0;
        end else begin
            link_valid <= b2_park && park_list_valid;
            link_row <= park_list_tail;
            link_slot <= park_slot;
        end
    end

    // parked row: [23:0] read header, [29:24] next slot
    // The data carries both fields. A park also writes the next slot of its
    // new tail, which is harmless because a tail's next slot is never
    // followed, so only the header bits need the park flag in the mask.
    assign parked_write_enable = b2_park || link_valid;
    assign parked_write_address = link_valid ? link_row : park_slot;
    assign parked_write_data = 64'({link_slot, b2_read_header});
    assign parked_write_mask = 64'({{SLOT_BITS{1'b1}}, {(HEADER_BITS / 4){b2_park_header}}});

    // replay fetch from released entries, oldest read first
    assign drain_ready = entry_allocated & ~entry_matching & list_valid;

    bank_priority_tree #(
        .LEVELS (3)
    ) u_drain_pick (
        .request ({(64 - PENDING_ENTRIES)'(0), drain_ready}),
        .found   (fetch_found),
        .index   (fetch_pick),
        .grant   (fetch_grant)
    );

    assign fetch_go = cfg_ready && fetch_found && !fetch_pending && (!replay_valid || replay_go);
    assign parked_read_address = fetch_list_head;

    regfile_64x64 u_parked (
        .clk           (core_clk),
        .read_enable   (fetch_go),
        .read_address  (parked_read_address),
        .read_data     (parked_read_row),
        .write_enable  (parked_write_enable),
        .write_address (parked_write_address),
        .write_data    (parked_write_data),
        .write_mask    (parked_write_mask)
    );

    assign fetched_header = parked_read_row[HEADER_BITS-1:0];
    assign fetched_next = parked_read_row[HEADER_BITS +: SLOT_BITS];
    // A released entry takes no more parks, so its tail is fixed from the
    // fetch on and the test for its last read is made when the fetch starts.
    assign fetch_last = fetch_pending && fetch_is_last;

    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            fetch_pending <= 1'b0;
            fetch_entry <= '0;
            fetch_slot <= '0;
            fetch_is_last <= 1'b0;
            replay_valid <= 1'b0;
            replay_header <= '0;
        end else begin
            fetch_pending <= fetch_go;
            if (fetch_go) begin
                fetch_entry <= ENTRY_BITS'(fetch_pick);
                fetch_slot <= parked_read_address;
                fetch_is_last <= fetch_pick_single;
            end
            if (fetch_pending) begin
                replay_valid <= 1'b1;
                replay_header <= fetched_header;
            end else if (replay_go) begin
                replay_valid <= 1'b0;
            end
        end
    end

    // free slots
    always_comb begin
        if (b2_park_slots && !fetch_pending) begin
            free_slot_count_next = free_slot_count - 1'b1;
        end else if (fetch_pending && !b2_park_slots) begin
            free_slot_count_next = free_slot_count + 1'b1;
        end else begin
            free_slot_count_next = free_slot_count;
        end
    end

    // A parked read writes its header in B2 and the old tail's link in the
    // cycle after, so reads leave a gap behind a park. The test is registered
    // because it gates every B1 read.
    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            free_slots <= '1;
            park_slot_found <= 1'b1;
            park_slot <= '0;
            park_slot_grant <= PARKED_SLOTS'(1);
            free_slot_count <= (SLOT_BITS+1)'(PARKED_SLOTS);
            slot_ready <= 1'b1;
        end else begin
            free_slots <= free_slots_next;
            park_slot_found <= next_slot_found;
            park_slot <= next_slot;
            park_slot_grant <= next_slot_grant;
            free_slot_count <= free_slot_count_next;
            slot_ready <= (fetch_pending || free_slot_count > (SLOT_BITS+1)'(1) || (free_slot_count == (SLOT_BITS+1)'(1) && !b2_park_slots)) && !read_parked;
        end
    end

    // pending entry state: free, live (matching its line) or draining

    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            entry_allocated <= '0;
            entry_matching <= '0;
            entry_clear_waiting <= '0;
            entry_snooped <= '0;
            list_valid <= '0;
            for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
                entry_line[entry] <= '0;
                list_head[entry] <= '0;
                list_tail[entry] <= '0;
            end
        end else begin
            for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
                // The free entry that the next allocation takes is loaded in
                // every cycle, and the allocation only marks it, which keeps
                // the late sharer test off most of the entry registers. A free
                // entry never has a parked list.
                if (alloc_grant[entry]) begin
                    entry_line[entry] <= b2_write_line;
                    entry_clear_waiting[entry] <= b2_write_clear;
                    entry_snooped[entry] <= 1'b0;
                end
                if (allocating && alloc_grant[entry]) begin
                    entry_allocated[entry] <= 1'b1;
                    entry_matching[entry] <= 1'b1;
                end

                // last SnpResp
                if (entry_releasing[entry]) begin
                    entry_matching[entry] <= 1'b0;
                    entry_clear_waiting[entry] <= 1'b0;
                    if (!list_valid[entry]) begin
                        entry_allocated[entry] <= 1'b0;
                    end
                end else if (join_clear && b2_write_entry == ENTRY_BITS'(entry)) begin
                    entry_clear_waiting[entry] <= 1'b1;
                end

                if (scan_finish && scan_entry == ENTRY_BITS'(entry)) begin
                    entry_snooped[entry] <= 1'b1;
                end

                // park appends to the tail
                if (b2_park_list && b2_read_entry == ENTRY_BITS'(entry)) begin
                    list_valid[entry] <= 1'b1;
                    list_tail[entry] <= park_slot;
                    if (!list_valid[entry]) begin
                        list_head[entry] <= park_slot;
                    end
                end

                // replay fetch takes the head; the entry is freed with its last read
                if (fetch_pending && fetch_entry == ENTRY_BITS'(entry)) begin
                    if (fetch_last) begin
                        list_valid[entry] <= 1'b0;
                        entry_allocated[entry] <= 1'b0;
                    end else begin
                        list_head[entry] <= fetched_next;
                    end
                end
            end
        end
    end

    // credits and line clears

    logic [2:0] credit_returns;
    logic [2:0] done_returns;

    assign credit_returns[0] = fetch_last;
    assign credit_returns[1] = b2_write_valid && !allocating;
    assign credit_returns[2] = release_valid && !release_list_valid;
    assign done_returns[0] = 1'b0;
    assign done_returns[1] = b2_write_valid && b2_write_clear && !b2_write_hit && !allocating;
    assign done_returns[2] = release_valid && (release_clear_waiting || join_clear_released);

    bank_pulse_backlog #(
        .COUNT_BITS (ENTRY_BITS + 1)
    ) u_credit_backlog (
        .clk     (core_clk),
        .rst_n   (bank_rst_n),
        .check_rst_n (rst_n),
        .returns (credit_returns),
        .hold    (write_hold),
        .pulse   (wr_credit)
    );

    bank_pulse_backlog #(
        .COUNT_BITS (LINE_BITS + 1)
    ) u_done_backlog (
        .clk     (core_clk),
        .rst_n   (bank_rst_n),
        .check_rst_n (rst_n),
        .returns (done_returns),
        .hold    (1'b0),
        .pulse   (wr_done)
    );

    // acknowledge results and return

    always_ff @(posedge core_clk) begin
        if (!bank_rst_n) begin
            ack_drop_compack <= 1'b0;
            ack_drop_snpresp <= 1'b0;
            ret_valid <= 1'b0;
        end else begin
            ack_drop_compack <= compack_go && !tracker_release_live;
            ack_drop_snpresp <= b2_snpresp && !ack_accepted;
            ret_valid <= read_served;
        end
    end

    bank_return_buffer #(
        .WIDTH       (RETURN_BITS),
        .HEADER_BITS (RETURN_HEADER_BITS)
    ) u_return_buffer (
        .clk       (core_clk),
        .rst_n     (bank_rst_n),
        .check_rst_n (rst_n),
        .scan_en   (scan_en),
        .push      (b2_serve),
        .push_data ({b2_read_header.core, b2_read_header.txnid, b2_dbid, !b2_read_header.once,
                     sram_read_data[3], sram_read_data[2], sram_read_data[1], sram_read_data[0]}),
        .pop       (grant_taken),
        .head_data ({ret_core, ret_txnid, ret_dbid, ret_shared, ret_data}),
        .occupancy (buffer_occupancy)
    );

    // snoop issue

    bank_snoop_scan u_snoop_scan (
        .clk            (core_clk),
        .rst_n          (bank_rst_n),
        .check_rst_n    (rst_n),
        .push_valid     (allocating),
        .push_entry     (alloc_entry),
        .load_request   (scan_load_request),
        .load_entry     (scan_load_entry),
        .load_vector    (pending_read_row[CORES-1:0]),
        .load_line      (pending_read_row[CORES +: LINE_BITS]),
        .blocked        (tracker_blocked),
        .credit_return  (snoop_credit_return),
        .scan_active    (scan_active),
        .scan_entry     (scan_entry),
        .scan_line      (scan_line),
        .load_valid     (scan_load_valid),
        .scan_remaining (scan_remaining),
        .finish_valid   (scan_finish),
        .snp_valid      (snp_valid),
        .snp_core       (snp_core),
        .snp_line       (snp_line),
        .snp_entry      (snp_entry)
    );

    // checks

    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(allocating && !alloc_found));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(hold_valid && ack_clear_needed));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(b2_park && link_valid));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(b2_park && !park_slot_found));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(grant_taken && buffer_occupancy == 2'd0));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(write_valid && sharer_clear && write_line == sharer_update_line && !write_hit));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) (read_match & (read_match - 1'b1)) == '0);
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) (list_valid & ~entry_allocated) == '0);
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(b2_park && fetch_go && b2_read_entry == ENTRY_BITS'(fetch_pick)));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(b2_park && fetch_pending && b2_read_entry == fetch_entry));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) (write_match & (write_match - 1'b1)) == '0);
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) !(scan_load_request && snpresp_go));
    assert property (@(posedge core_clk) disable iff (bank_rst_n !== 1'b1 || rst_n !== 1'b1) read_wait <= READ_WAIT_BOUND);

endmodule
