// Host cores, link controller and scoreboard for the Visalia-CQ testbench
`timescale 1ns / 1ps

package visalia_tb_pkg;
  import visalia_ref_pkg::*;

  localparam int CORES = 64;
  localparam int PENDING_ENTRIES = 32;
  localparam int CHANNEL_SNP = 0;
  localparam int CHANNEL_RSP = 1;
  localparam int CHANNEL_DAT = 2;
  localparam int CHANNEL_REQ = 0;
  localparam int CHANNEL_ACK = 1;

  // flit opcodes
  localparam bit [3:0] RSP_LCRD_RETURN = 4'h0;
  localparam bit [3:0] RSP_SNP_RESP = 4'h1;
  localparam bit [3:0] RSP_COMP_ACK = 4'h2;
  localparam bit [4:0] SNP_MAKE_INVALID = 5'h0A;
  localparam bit [3:0] TX_COMP = 4'h4;
  localparam bit [3:0] TX_COMP_DATA = 4'h4;

  typedef enum int {
    SEND_PLAIN,
    SEND_SNP_RESP,
    SEND_COMP_ACK,
    SEND_STRAY
  } send_e;

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'($urandom % limit);
  endfunction

  function automatic int bank_of(int g);
    return g % 4;
  endfunction

  class host_request;
    int core;
    bit [7:0] txnid;
    bit [5:0] opcode;
    bit [47:0] address;
    bit expack;
    answer_e answer;
    int g;
    bit sharing;
    bit sent;
    int sent_cycle;
    int bound;
    bit answered;
    int answer_cycle;
    bit delivered;
    bit snooped_outstanding;
    bit poisoned;
    bit final_read;
    int version_low;
    int version_high;
    bit [7:0] dbid;
  endclass

  class outbound_flit;
    bit [68:0] bits;
    int due;
    bit held;
    send_e kind;
    int core;
    int g;
    int entry_key;
    host_request request;
  endclass

  class delivery;
    int due;
    int channel;
    int core;
    int g;
    bit [7:0] snoop_id;
    host_request request;
  endclass

  class host_model;
    visalia_ref reference;
    int cycle;
    int errors;

    // link knobs
    int request_delay_max = 3;
    int response_delay_max = 3;
    int delivery_delay_max = 5;
    int credit_cap[3] = '{15, 15, 15};
    int grant_permille = 1000;
    bit link_up;
    bit hold_snpresp[CORES];
    bit hold_compack[CORES];
    int data_delay[CORES];

    // one read sent a fixed number of cycles after a core's SnpResp for its line
    int follow_core = -1;
    int follow_line;
    int follow_gap;
    bit [5:0] follow_opcode;
    bit follow_expack;
    host_request follow_request;

    // link state
    int rx_credit[2];
    int tx_outstanding[3];
    int tx_buffered[3];
    outbound_flit request_queue[$];
    outbound_flit response_queue[$];
    delivery deliveries[$];

    // host cores
    host_request transaction[CORES][256];
    host_request line_request[CORES][LINES];
    bit [7:0] next_txnid[CORES];
    int snpresp_pending[CORES][LINES];
    bit [1:0] hold[CORES][LINES];
    int hold_version[CORES][LINES];
    int claim_version[CORES][LINES];
    bit [63:0] claim_mask[LINES];
    bit [63:0] hold_mask[LINES];
    bit snoopable[CORES][LINES];
    bit ack_wait[CORES][LINES];
    int line_floor[LINES];

    // tracker and snoop entries seen at the pins
    bit dbid_live[256];
    int dbid_core[256];
    int entry_line[128];
    bit [63:0] entry_snooped[128];

    // counts
    int outstanding;
    int snoops_to_line[LINES];
    int dat_flits_bank[4];
    int dat_flits;
    int answered_requests;
    int first_request_credit;
    int first_request_flit;
    bit request_credit_seen;
    int measure_bank = -1;
    int measure_first;
    int measure_last;
    int measure_count;

    function new(visalia_ref reference);
      this.reference = reference;
      for (int g = 0; g < LINES; g++)
        line_floor[g] = 0;
      core_reset();
      link_reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    // The sharer vectors are all ones after a core reset, so every core may
    // be snooped once more on every line.
    function void core_reset();
      for (int c = 0; c < CORES; c++)
        for (int g = 0; g < LINES; g++)
          snoopable[c][g] = 1;
    endfunction

    // The link controller's side of the five channels restarts with the core
    // reset, and every flit in flight is lost. Host caches are kept.
    function void link_reset();
      rx_credit = '{0, 0};
      tx_outstanding = '{0, 0, 0};
      tx_buffered = '{0, 0, 0};
      request_queue.delete();
      response_queue.delete();
      deliveries.delete();
      link_up = 0;
      request_credit_seen = 0;
      first_request_flit = -1;
      outstanding = 0;
      for (int c = 0; c < CORES; c++) begin
        for (int t = 0; t < 256; t++)
          transaction[c][t] = null;
        for (int g = 0; g < LINES; g++) begin
          line_request[c][g] = null;
          snpresp_pending[c][g] = 0;
          ack_wait[c][g] = 0;
        end
      end
      foreach (dbid_live[i])
        dbid_live[i] = 0;
      foreach (entry_snooped[i])
        entry_snooped[i] = 0;
    endfunction

    // requests
    function bit can_issue(int core, int g);
      if (g < 0)
        return 1;
      return line_request[core][g] == null && snpresp_pending[core][g] == 0;
    endfunction

    function host_request issue(int core, bit [5:0] opcode, bit [47:0] address, bit expack, int delay = -1);
      host_request request;
      outbound_flit flit;
      int g;
      bit [7:0] txnid;
      bit found = 0;
      g = reference.in_window(address) ? int'(address[15:6]) : -1;
      if (opcode == REQ_LCRD_RETURN)
        g = -1;
      if (!can_issue(core, g))
        return null;
      for (int i = 0; i < 256 && !found; i++) begin
        txnid = next_txnid[core] + 8'(i);
        if (transaction[core][txnid] == null)
          found = 1;
      end
      if (!found)
        return null;
      next_txnid[core] = txnid + 1;
      request = new();
      request.core = core;
      request.txnid = txnid;
      request.opcode = opcode;
      request.address = address;
      request.expack = expack;
      request.answer = reference.answer(opcode, address);
      request.g = (request.answer == ANSWER_COMP_ERROR) ? -1 : g;
      request.sharing = request.answer == ANSWER_DATA_SHARED;
      if (request.answer != ANSWER_NONE) begin
        transaction[core][txnid] = request;
        outstanding++;
      end
      if (request.g >= 0)
        line_request[core][request.g] = request;
      flit = new();
      flit.bits = {expack, address, opcode, txnid, 6'(core)};
      flit.due = cycle + (delay >= 0 ? delay : random_below(request_delay_max + 1));
      flit.kind = SEND_PLAIN;
      flit.request = request;
      flit.core = core;
      request_queue.push_back(flit);
      return request;
    endfunction

    function host_request read(int core, int g, bit [5:0] opcode, bit expack, int delay = -1);
      return issue(core, opcode, reference.line_address(g) | 48'(random_below(64)), expack, delay);
    endfunction

    // A response flit made up by the testbench itself, with no bookkeeping.
    function void inject_response(int core, bit [7:0] txnid, bit [3:0] opcode, int delay = 0);
      outbound_flit flit = new();
      flit.bits = 69'({3'b000, 2'b00, opcode, txnid, 6'(core)});
      flit.due = cycle + delay;
      flit.kind = SEND_STRAY;
      response_queue.push_back(flit);
    endfunction

    function void queue_response(send_e kind, int core, int g, bit [7:0] txnid, int entry_key, bit held);
      outbound_flit flit = new();
      bit [3:0] opcode = (kind == SEND_SNP_RESP) ? RSP_SNP_RESP : RSP_COMP_ACK;
      flit.bits = 69'({3'b000, 2'b00, opcode, txnid, 6'(core)});
      flit.due = cycle + random_below(response_delay_max + 1);
      flit.held = held;
      flit.kind = kind;
      flit.core = core;
      flit.g = g;
      flit.entry_key = entry_key;
      response_queue.push_back(flit);
    endfunction

    // Lets held SnpResps (or CompAcks) of one core go, 'delay' cycles from now.
    function void release_core(int core, bit snpresp, int delay = 0);
      foreach (response_queue[i])
        if (response_queue[i].held && response_queue[i].core == core &&
            (response_queue[i].kind == (snpresp ? SEND_SNP_RESP : SEND_COMP_ACK))) begin
          response_queue[i].held = 0;
          response_queue[i].due = cycle + delay;
        end
      if (snpresp)
        hold_snpresp[core] = 0;
      else
        hold_compack[core] = 0;
    endfunction

    // Lets the held SnpResps of one core go one after another, 'step' cycles apart.
    function void release_spread(int core, int step);
      int count = 0;
      foreach (response_queue[i])
        if (response_queue[i].held && response_queue[i].core == core && response_queue[i].kind == SEND_SNP_RESP) begin
          response_queue[i].held = 0;
          response_queue[i].due = cycle + count * step;
          count++;
        end
      hold_snpresp[core] = 0;
    endfunction

    // Lets the held SnpResp of one core for one line go, and keeps the rest.
    function bit release_line(int core, int g, int delay = 0);
      foreach (response_queue[i])
        if (response_queue[i].held && response_queue[i].core == core && response_queue[i].kind == SEND_SNP_RESP &&
            response_queue[i].g == g) begin
          response_queue[i].held = 0;
          response_queue[i].due = cycle + delay;
          return 1;
        end
      return 0;
    endfunction

    function bit snpresp_held(int core, int g);
      foreach (response_queue[i])
        if (response_queue[i].held && response_queue[i].core == core && response_queue[i].kind == SEND_SNP_RESP &&
            response_queue[i].g == g)
          return 1;
      return 0;
    endfunction

    function int held_responses(int core, bit snpresp);
      int count = 0;
      foreach (response_queue[i])
        if (response_queue[i].held && response_queue[i].core == core &&
            response_queue[i].kind == (snpresp ? SEND_SNP_RESP : SEND_COMP_ACK))
          count++;
      return count;
    endfunction

    // The host lets a core read a line only after it has answered the line's
    // snoops, so the read is issued when the SnpResp leaves and goes out 'gap'
    // cycles later (at least one).
    function void read_after_snpresp(int core, int g, bit [5:0] opcode, bit expack, int gap);
      follow_core = core;
      follow_line = g;
      follow_opcode = opcode;
      follow_expack = expack;
      follow_gap = gap;
      follow_request = null;
    endfunction

    function void evict(int core, int g);
      if (hold[core][g] == 1) begin
        hold[core][g] = 0;
        hold_mask[g][core] = 0;
      end
      void'(issue(core, REQ_EVICT, reference.line_address(g), 0));
    endfunction

    function void drop_silently(int core, int g);
      if (hold[core][g] == 1) begin
        hold[core][g] = 0;
        hold_mask[g][core] = 0;
      end
    endfunction

    function bit idle();
      return outstanding == 0 && request_queue.size() == 0 && response_queue.size() == 0 && deliveries.size() == 0;
    endfunction

    // credits granted by the unit
    function void rx_credit_granted(int channel);
      rx_credit[channel]++;
      if (channel == CHANNEL_REQ && !request_credit_seen) begin
        first_request_credit = cycle;
        request_credit_seen = 1;
      end
      link_up = 1;
      if (rx_credit[channel] > 8)
        fail($sformatf("%s lcrdv beyond 8 credits", channel == CHANNEL_REQ ? "RXREQ" : "RXRSP"));
    endfunction

    // credits granted by the link
    function bit tx_grant(int channel);
      if (!link_up)
        return 0;
      if (tx_outstanding[channel] + tx_buffered[channel] >= credit_cap[channel] ||
          tx_outstanding[channel] + tx_buffered[channel] >= 15)
        return 0;
      if (random_below(1000) >= grant_permille)
        return 0;
      tx_outstanding[channel]++;
      return 1;
    endfunction

    function void take_tx_credit(int channel, string name);
      if (tx_outstanding[channel] == 0)
        fail($sformatf("%s flit sent without a credit", name));
      else
        tx_outstanding[channel]--;
      tx_buffered[channel]++;
    endfunction

    function void schedule(int channel, int core, int g, bit [7:0] snoop_id, host_request request);
      delivery item = new();
      item.due = cycle + 1 + random_below(delivery_delay_max + 1) + (channel == CHANNEL_DAT ? data_delay[core] : 0);
      item.channel = channel;
      item.core = core;
      item.g = g;
      item.snoop_id = snoop_id;
      item.request = request;
      deliveries.push_back(item);
    endfunction

    // TXSNP flit at the pin
    function void snoop_flit(logic [63:0] flit);
      int core;
      bit [7:0] id;
      bit [47:0] address;
      int g;
      int key;
      take_tx_credit(CHANNEL_SNP, "TXSNP");
      if ($isunknown(flit)) begin
        fail($sformatf("TXSNP flit has unknown bits: %h", flit));
        return;
      end
      core = int'(flit[5:0]);
      id = flit[13:6];
      address = {flit[63:19], 3'b000};
      g = int'(address[15:6]);
      key = int'({id[7:6], id[4:0]});
      if (flit[18:14] != SNP_MAKE_INVALID)
        fail($sformatf("TXSNP opcode %h, expected SnpMakeInvalid", flit[18:14]));
      if (id[5] != 0)
        fail($sformatf("TXSNP TxnID %h has bit 5 set", id));
      if (address[5:3] != 0)
        fail($sformatf("TXSNP address %h is not line aligned", address));
      if (!reference.in_window(address))
        fail($sformatf("TXSNP address %h is outside the window %h", address, reference.winbase));
      if (int'(id[7:6]) != bank_of(g))
        fail($sformatf("TXSNP TxnID %h names bank %0d for line %0d", id, id[7:6], g));
      if (entry_snooped[key] != 0 && entry_line[key] != g)
        fail($sformatf("TXSNP entry %h snoops line %0d while its snoops for line %0d are open", id, g, entry_line[key]));
      if (entry_snooped[key][core])
        fail($sformatf("TXSNP entry %h snoops core %0d twice", id, core));
      if (!snoopable[core][g])
        fail($sformatf("TXSNP to core %0d for line %0d, which has not read it since its last snoop", core, g));
      if (ack_wait[core][g])
        fail($sformatf("TXSNP to core %0d for line %0d before its CompAck", core, g));
      entry_line[key] = g;
      entry_snooped[key][core] = 1;
      snoopable[core][g] = line_request[core][g] != null && line_request[core][g].sharing && line_request[core][g].sent;
      snoops_to_line[g]++;
      schedule(CHANNEL_SNP, core, g, id, null);
    endfunction

    function host_request match(string name, int core, bit [7:0] txnid);
      host_request request = transaction[core][txnid];
      if (request == null || request.answered || !request.sent) begin
        fail($sformatf("%s to core %0d TxnID %h matches no open request", name, core, txnid));
        return null;
      end
      return request;
    endfunction

    function void check_dbid(string name, host_request request, bit [7:0] dbid, bit pool);
      if (!request.expack) begin
        if (dbid != 0)
          fail($sformatf("%s DBID %h without ExpCompAck", name, dbid));
        return;
      end
      if (pool && (dbid[7] != 1 || dbid[6:3] != 0))
        fail($sformatf("%s DBID %h is not of the error pool's form", name, dbid));
      if (!pool && (dbid[7] != 0 || dbid[4] != 0 || int'(dbid[6:5]) != bank_of(request.g)))
        fail($sformatf("%s DBID %h is not a tracker entry of bank %0d", name, dbid, bank_of(request.g)));
      if (dbid_live[dbid])
        fail($sformatf("%s DBID %h is still live for core %0d", name, dbid, dbid_core[dbid]));
      dbid_live[dbid] = 1;
      dbid_core[dbid] = request.core;
      request.dbid = dbid;
    endfunction

    // TXRSP flit at the pin
    function void response_flit(logic [30:0] flit);
      host_request request;
      bit error;
      take_tx_credit(CHANNEL_RSP, "TXRSP");
      if ($isunknown(flit)) begin
        fail($sformatf("TXRSP flit has unknown bits: %h", flit));
        return;
      end
      request = match("TXRSP", int'(flit[5:0]), flit[13:6]);
      if (request == null)
        return;
      error = request.answer == ANSWER_COMP_ERROR;
      if (request.answer != ANSWER_COMP_OK && !error)
        fail($sformatf("TXRSP Comp to core %0d TxnID %h for opcode %h, expected CompData", request.core, request.txnid, request.opcode));
      if (flit[17:14] != TX_COMP)
        fail($sformatf("TXRSP opcode %h", flit[17:14]));
      if (flit[19:18] != (error ? 2'b11 : 2'b00))
        fail($sformatf("TXRSP RespErr %b for opcode %h address %h", flit[19:18], request.opcode, request.address));
      if (flit[22:20] != 0)
        fail($sformatf("TXRSP Resp %b", flit[22:20]));
      check_dbid("TXRSP", request, flit[30:23], 1);
      answered(request);
      schedule(CHANNEL_RSP, request.core, request.g, 0, request);
    endfunction

    function void answered(host_request request);
      request.answered = 1;
      request.answer_cycle = cycle;
      answered_requests++;
    endfunction

    // TXDAT flit at the pin
    function void data_flit(logic [542:0] flit);
      host_request request;
      logic [511:0] data;
      int g;
      int low;
      int high;
      bit keeps;
      take_tx_credit(CHANNEL_DAT, "TXDAT");
      if ($isunknown(flit[30:0])) begin
        fail($sformatf("TXDAT header has unknown bits: %h", flit[30:0]));
        return;
      end
      request = match("TXDAT", int'(flit[5:0]), flit[13:6]);
      if (request == null)
        return;
      g = request.g;
      data = flit[542:31];
      if (request.answer != ANSWER_DATA_SHARED && request.answer != ANSWER_DATA_ONCE) begin
        fail($sformatf("TXDAT CompData to core %0d TxnID %h for opcode %h address %h, expected Comp",
                       request.core, request.txnid, request.opcode, request.address));
        answered(request);
        schedule(CHANNEL_DAT, request.core, g, 0, request);
        return;
      end
      if (flit[17:14] != TX_COMP_DATA)
        fail($sformatf("TXDAT opcode %h", flit[17:14]));
      if (flit[19:18] != 0)
        fail($sformatf("TXDAT RespErr %b", flit[19:18]));
      if (flit[22:20] != (request.sharing ? 3'b001 : 3'b000))
        fail($sformatf("TXDAT Resp %b for opcode %h", flit[22:20], request.opcode));
      check_dbid("TXDAT", request, flit[30:23], 0);
      dat_flits++;
      dat_flits_bank[bank_of(g)]++;
      if (measure_bank == bank_of(g)) begin
        if (measure_count == 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_count++;
      end

      // line image and its age
      keeps = request.sharing && !(!request.expack && request.snooped_outstanding);
      low = 0;
      high = 0;
      if (reference.known(g)) begin
        high = reference.version_high(g, data);
        if (high < 0) begin
          fail($sformatf("TXDAT line %0d to core %0d holds an image that the line never had:\n  seen     %h\n  last     %h",
                         g, request.core, data, reference.last_image(g)));
          high = reference.last_version(g);
        end else if (high == 0 && reference.line[g].unknown_start && request.bound > 0) begin
          fail($sformatf("TXDAT line %0d to core %0d holds an image that the line never had since its first clear:\n  seen     %h\n  last     %h",
                         g, request.core, data, reference.last_image(g)));
        end else if (high < request.bound) begin
          fail($sformatf("TXDAT line %0d to core %0d is version %0d, older than version %0d seen before the request",
                         g, request.core, high, request.bound));
        end else if (keeps && high < line_floor[g]) begin
          fail($sformatf("TXDAT line %0d to core %0d (sharing) is version %0d after version %0d reached another core",
                         g, request.core, high, line_floor[g]));
        end
        low = reference.version_low(g, data, request.bound);
        if (low < 0)
          low = high;
        if (request.final_read && reference.line[g].exact && high != reference.last_version(g))
          fail($sformatf("TXDAT line %0d after the drain:\n  seen     %h\n  expected %h", g, data, reference.last_image(g)));
      end

      // no core gets newer data while another may hold an older copy
      for (int c = 0; c < CORES; c++) begin
        if (c == request.core)
          continue;
        if (claim_mask[g][c] && claim_version[c][g] < low)
          fail($sformatf("TXDAT line %0d version %0d to core %0d while core %0d is still a sharer of version %0d",
                         g, low, request.core, c, claim_version[c][g]));
        else if (hold_mask[g][c] && hold_version[c][g] < low)
          fail($sformatf("TXDAT line %0d version %0d to core %0d while core %0d still holds version %0d",
                         g, low, request.core, c, hold_version[c][g]));
      end
      if (low > line_floor[g])
        line_floor[g] = low;
      if (keeps) begin
        claim_mask[g][request.core] = 1;
        claim_version[request.core][g] = high;
      end
      if (request.sharing && request.expack)
        ack_wait[request.core][g] = 1;
      request.version_low = low;
      request.version_high = high;
      answered(request);
      schedule(CHANNEL_DAT, request.core, g, 0, request);
    endfunction

    // a flit that the link drives on RXRSP this cycle
    function void response_sent(outbound_flit flit);
      host_request request;
      case (flit.kind)
        SEND_SNP_RESP: begin
          entry_snooped[flit.entry_key][flit.core] = 0;
          claim_mask[flit.g][flit.core] = 0;
          if (hold[flit.core][flit.g] == 2) begin
            hold[flit.core][flit.g] = 0;
            hold_mask[flit.g][flit.core] = 0;
          end
          snpresp_pending[flit.core][flit.g]--;
          request = line_request[flit.core][flit.g];
          if (request != null && request.sent && !request.answered)
            request.snooped_outstanding = 1;
          if (follow_core == flit.core && follow_line == flit.g) begin
            follow_core = -1;
            follow_request = read(flit.core, flit.g, follow_opcode, follow_expack, follow_gap);
            if (follow_request == null)
              fail($sformatf("core %0d could not read line %0d after its SnpResp", flit.core, flit.g));
          end
        end
        SEND_COMP_ACK: begin
          dbid_live[flit.bits[13:6]] = 0;
          if (flit.g >= 0) begin
            ack_wait[flit.core][flit.g] = 0;
            if (line_request[flit.core][flit.g] == flit.request)
              line_request[flit.core][flit.g] = null;
          end
        end
        default: ;
      endcase
    endfunction

    // a flit that the link drives on RXREQ this cycle
    function void request_sent(outbound_flit flit);
      host_request request = flit.request;
      request.sent = 1;
      request.sent_cycle = cycle;
      if (request.g >= 0) begin
        request.bound = line_floor[request.g];
        if (request.sharing)
          snoopable[request.core][request.g] = 1;
      end
    endfunction

    // deliveries to the host cores
    function void deliver(delivery item);
      host_request request = item.request;
      tx_buffered[item.channel]--;
      case (item.channel)
        CHANNEL_SNP: begin
          if (hold[item.core][item.g] == 1) begin
            hold[item.core][item.g] = 2;
          end
          request = line_request[item.core][item.g];
          if (request != null && request.sharing && !request.expack && !request.delivered)
            request.poisoned = 1;
          snpresp_pending[item.core][item.g]++;
          queue_response(SEND_SNP_RESP, item.core, item.g, item.snoop_id, int'({item.snoop_id[7:6], item.snoop_id[4:0]}),
                         hold_snpresp[item.core]);
        end
        default: begin
          request.delivered = 1;
          transaction[request.core][request.txnid] = null;
          outstanding--;
          if (request.sharing && !request.poisoned && item.channel == CHANNEL_DAT) begin
            hold[request.core][request.g] = 1;
            hold_mask[request.g][request.core] = 1;
            hold_version[request.core][request.g] = request.version_high;
          end
          if (request.expack) begin
            outbound_flit flit = new();
            flit.bits = 69'({3'b000, 2'b00, RSP_COMP_ACK, request.dbid, 6'(request.core)});
            flit.due = cycle + random_below(response_delay_max + 1);
            flit.held = hold_compack[request.core];
            flit.kind = SEND_COMP_ACK;
            flit.core = request.core;
            flit.g = request.g;
            flit.request = request;
            response_queue.push_back(flit);
          end else if (request.g >= 0 && line_request[request.core][request.g] == request) begin
            line_request[request.core][request.g] = null;
          end
        end
      endcase
    endfunction

    function void deliver_due();
      for (int i = 0; i < deliveries.size(); i++)
        if (deliveries[i].due <= cycle) begin
          delivery item = deliveries[i];
          deliveries.delete(i);
          i--;
          deliver(item);
        end
    endfunction

    // picks the next flit for RXREQ or RXRSP, if a credit is held
    function bit next_flit(bit response, output bit [68:0] bits);
      bits = 0;
      if (rx_credit[response] == 0)
        return 0;
      if (response) begin
        foreach (response_queue[i])
          if (!response_queue[i].held && response_queue[i].due <= cycle) begin
            outbound_flit flit = response_queue[i];
            response_queue.delete(i);
            rx_credit[CHANNEL_ACK]--;
            bits = flit.bits;
            response_sent(flit);
            return 1;
          end
      end else begin
        foreach (request_queue[i])
          if (request_queue[i].due <= cycle) begin
            outbound_flit flit = request_queue[i];
            request_queue.delete(i);
            rx_credit[CHANNEL_REQ]--;
            if (first_request_flit < 0)
              first_request_flit = cycle;
            bits = flit.bits;
            request_sent(flit);
            return 1;
          end
      end
      return 0;
    endfunction
  endclass

  // One post port's offers, kept until taken
  class post_port;
    int port;
    bit [7:0] qid[$];
    bit [127:0] entry[$];
    int taken;

    function new(int port);
      this.port = port;
    endfunction

    function void offer(bit [7:0] queue_id, bit [127:0] value);
      qid.push_back(queue_id);
      entry.push_back(value);
    endfunction

    function int waiting();
      return qid.size();
    endfunction
  endclass

endpackage
