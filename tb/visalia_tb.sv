`timescale 1ns / 1ps

// Self-checking top-level testbench of visalia_cq. Host cores, the link
// controller, four post drivers and an AHB-Lite master surround the unit, and
// every flit, post and register access is checked against the reference
// model. One run per +test name; see run_test below for the list.
module visalia_tb;
  import visalia_ref_pkg::*;
  import visalia_tb_pkg::*;

  // clocks and resets
  real core_period = 1.111;
  real ahb_period = 2.5;
  logic core_clk = 0;
  logic hclk = 0;
  bit hclk_stopped;
  logic core_rst_n = 1;
  logic hresetn = 0;
  logic scan_en = 0;
  logic [22:0] scan_in = '0;
  logic [22:0] scan_out;

  // CHI
  logic chi_rxreq_flitv = 0;
  logic [68:0] chi_rxreq_flit = '0;
  logic chi_rxreq_lcrdv;
  logic chi_rxrsp_flitv = 0;
  logic [22:0] chi_rxrsp_flit = '0;
  logic chi_rxrsp_lcrdv;
  logic chi_txsnp_flitv;
  logic [63:0] chi_txsnp_flit;
  logic chi_txsnp_lcrdv = 0;
  logic chi_txrsp_flitv;
  logic [30:0] chi_txrsp_flit;
  logic chi_txrsp_lcrdv = 0;
  logic chi_txdat_flitv;
  logic [542:0] chi_txdat_flit;
  logic chi_txdat_lcrdv = 0;

  // post ports
  logic [3:0] post_valid = '0;
  logic [3:0] post_ready;
  logic [7:0] post_qid[4];
  logic [127:0] post_entry[4];

  // AHB-Lite
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // A single slave, so the bus's HREADY is the slave's own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  initial begin
    for (int p = 0; p < 4; p++) begin
      post_qid[p] = '0;
      post_entry[p] = '0;
    end
  end

  visalia_cq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chi_rxreq_flitv(chi_rxreq_flitv),
    .chi_rxreq_flit(chi_rxreq_flit),
    .chi_rxreq_lcrdv(chi_rxreq_lcrdv),
    .chi_rxrsp_flitv(chi_rxrsp_flitv),
    .chi_rxrsp_flit(chi_rxrsp_flit),
    .chi_rxrsp_lcrdv(chi_rxrsp_lcrdv),
    .chi_txsnp_flitv(chi_txsnp_flitv),
    .chi_txsnp_flit(chi_txsnp_flit),
    .chi_txsnp_lcrdv(chi_txsnp_lcrdv),
    .chi_txrsp_flitv(chi_txrsp_flitv),
    .chi_txrsp_flit(chi_txrsp_flit),
    .chi_txrsp_lcrdv(chi_txrsp_lcrdv),
    .chi_txdat_flitv(chi_txdat_flitv),
    .chi_txdat_flit(chi_txdat_flit),
    .chi_txdat_lcrdv(chi_txdat_lcrdv),
    .post0_valid(post_valid[0]),
    .post0_ready(post_ready[0]),
    .post0_qid(post_qid[0]),
    .post0_entry(post_entry[0]),
    .post1_valid(post_valid[1]),
    .post1_ready(post_ready[1]),
    .post1_qid(post_qid[1]),
    .post1_entry(post_entry[1]),
    .post2_valid(post_valid[2]),
    .post2_ready(post_ready[2]),
    .post2_qid(post_qid[2]),
    .post2_entry(post_entry[2]),
    .post3_valid(post_valid[3]),
    .post3_ready(post_ready[3]),
    .post3_qid(post_qid[3]),
    .post3_entry(post_entry[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  always #(core_period / 2.0) core_clk = ~core_clk;

  // The reset synchronizers act on a falling edge of core_rst_n, so the
  // bench gives them one at once rather than starting low.
  initial #0.01 core_rst_n = 0;

  // A stopped hclk stays low from its next falling edge on.
  always #(ahb_period / 2.0) hclk = !hclk_stopped && !hclk;

  // bench state
  visalia_ref reference;
  host_model host;
  post_port port[4];
  string test_name;
  int seed;
  int bench_errors;
  int cycle;

  // core reset control, applied at the next falling edge
  bit core_reset_assert;
  bit core_reset_release;
  int core_reset_at = -1000;
  int core_release_cycle = -1000;
  bit core_checks_on;
  bit ahb_checks_on;

  // traffic knobs
  bit posting;
  int read_permille;
  int once_permille = 300;
  int expack_permille = 500;
  int evict_permille = 30;
  int error_permille = 0;
  bit active[QUEUES];
  int active_list[$];
  int post_serial;
  int posts_taken;
  int post_limit[4] = '{2, 2, 2, 2};

  // posts whose order against a setup write is learnt afterwards
  bit defer_posts;
  bit [7:0] deferred_qid[$];
  bit [127:0] deferred_entry[$];

  // figures
  int window_posts;
  bit window_open;

  function automatic void fail(string message);
    bench_errors++;
    $display("BENCH FAIL time %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // core clock domain: link, host cores and post drivers
  function automatic bit any_core_output();
    return chi_rxreq_lcrdv !== 1'b0 || chi_rxrsp_lcrdv !== 1'b0 || chi_txsnp_flitv !== 1'b0 ||
           chi_txrsp_flitv !== 1'b0 || chi_txdat_flitv !== 1'b0 || post_ready !== 4'b0000;
  endfunction

  function automatic bit [127:0] new_entry(int port_number, int q);
    post_serial++;
    return {1'b0, 23'($urandom), 8'(port_number), 32'(post_serial), 8'(q), 24'($urandom), 32'($urandom)};
  endfunction

  function automatic void offer_posts();
    for (int p = 0; p < 4; p++) begin
      int q;
      if (!posting || active_list.size() == 0 || port[p].waiting() >= post_limit[p])
        continue;
      for (int tries = 0; tries < 16; tries++) begin
        q = active_list[random_below(active_list.size())];
        if (q % 4 == p)
          break;
      end
      if (q % 4 != p)
        continue;
      port[p].offer(8'(q), new_entry(p, q));
    end
  endfunction

  function automatic void offer_reads();
    int core;
    int q;
    int g;
    bit [5:0] opcode;
    if (active_list.size() == 0 || random_below(1000) >= read_permille)
      return;
    core = random_below(CORES);
    q = active_list[random_below(active_list.size())];
    g = reference.queue_line(q, random_below(reference.queue[q].lines));
    if (random_below(1000) < error_permille) begin
      if (random_below(2) == 0)
        void'(host.issue(core, 6'h04 + 6'(random_below(9)), reference.line_address(g), random_below(2)));
      else
        void'(host.issue(core, REQ_READ_SHARED, {~reference.winbase, 16'h0040}, random_below(2)));
      return;
    end
    if (host.hold[core][g] == 1) begin
      if (random_below(1000) < evict_permille)
        host.evict(core, g);
      else if (random_below(4) == 0)
        host.drop_silently(core, g);
      return;
    end
    if (random_below(1000) < once_permille)
      opcode = REQ_READ_ONCE;
    else
      opcode = (random_below(3) == 0) ? REQ_READ_CLEAN : (random_below(2) == 0 ? REQ_READ_SHARED : REQ_READ_NOT_SHARED_DIRTY);
    void'(host.read(core, g, opcode, random_below(1000) < expack_permille));
  endfunction

  always @(negedge core_clk) begin
    bit just_asserted;
    bit [68:0] bits;
    cycle++;
    if (host != null && host.errors + bench_errors > 40) begin
      $display("BENCH FAIL run %s: stopped after %0d errors", test_name, host.errors + bench_errors);
      $finish;
    end
    host.cycle = cycle;
    just_asserted = 0;

    if (cycle == core_reset_at)
      core_reset_assert = 1;
    if (cycle == core_reset_at + 20)
      core_reset_release = 1;

    if (core_reset_assert) begin
      core_reset_assert = 0;
      core_rst_n = 0;
      just_asserted = 1;
      host.link_reset();
      host.core_reset();
      reference.core_reset();

      // The reset disables every queue, so random traffic stops here and not
      // at the release. At A0 and B0 no read may follow the release before
      // its queue has been enabled again and has finished its line clears.
      active_list.delete();
      foreach (active[q])
        active[q] = 0;

      chi_rxreq_flitv = 0;
      chi_rxrsp_flitv = 0;
      chi_txsnp_lcrdv = 0;
      chi_txrsp_lcrdv = 0;
      chi_txdat_lcrdv = 0;
    end else if (core_reset_release) begin
      core_reset_release = 0;
      core_rst_n = 1;
      core_release_cycle = cycle;
    end

    if (!core_rst_n || cycle - core_release_cycle <= 128) begin
      if (core_checks_on && !just_asserted && any_core_output())
        fail($sformatf("credit, flit or post ready during core reset or sweep (lcrdv %b%b flitv %b%b%b ready %b)",
                       chi_rxreq_lcrdv, chi_rxrsp_lcrdv, chi_txsnp_flitv, chi_txrsp_flitv, chi_txdat_flitv, post_ready));
      chi_rxreq_flitv = 0;
      chi_rxrsp_flitv = 0;
    end

    if (core_rst_n && core_checks_on) begin
      host.deliver_due();

      // flits from the unit
      if (chi_txsnp_flitv === 1'b1)
        host.snoop_flit(chi_txsnp_flit);
      else if (chi_txsnp_flitv !== 1'b0)
        fail("chi_txsnp_flitv is unknown");
      if (chi_txrsp_flitv === 1'b1)
        host.response_flit(chi_txrsp_flit);
      else if (chi_txrsp_flitv !== 1'b0)
        fail("chi_txrsp_flitv is unknown");
      if (chi_txdat_flitv === 1'b1)
        host.data_flit(chi_txdat_flit);
      else if (chi_txdat_flitv !== 1'b0)
        fail("chi_txdat_flitv is unknown");

      // posts taken at the coming edge
      for (int p = 0; p < 4; p++) begin
        if ($isunknown(post_ready[p]))
          fail($sformatf("post%0d_ready is unknown", p));
        if (port[p].waiting() > 0) begin
          post_valid[p] = 1;
          post_qid[p] = port[p].qid[0];
          post_entry[p] = port[p].entry[0];
          if (post_ready[p] === 1'b1) begin
            int g;
            int word;
            if (defer_posts) begin
              deferred_qid.push_back(port[p].qid[0]);
              deferred_entry.push_back(port[p].entry[0]);
            end else begin
              void'(reference.post(int'(port[p].qid[0]), port[p].entry[0], g, word));
            end
            void'(port[p].qid.pop_front());
            void'(port[p].entry.pop_front());
            port[p].taken++;
            posts_taken++;
            if (window_open)
              window_posts++;
          end
        end else begin
          post_valid[p] = 0;
          post_entry[p] = '0;
        end
      end

      // new traffic
      offer_posts();
      offer_reads();

      // flits to the unit, on credits received before this cycle
      chi_rxreq_flitv = host.next_flit(0, bits);
      chi_rxreq_flit = bits;
      chi_rxrsp_flitv = host.next_flit(1, bits);
      chi_rxrsp_flit = bits[22:0];

      // credits
      if (chi_rxreq_lcrdv === 1'b1)
        host.rx_credit_granted(CHANNEL_REQ);
      if (chi_rxrsp_lcrdv === 1'b1)
        host.rx_credit_granted(CHANNEL_ACK);
      chi_txsnp_lcrdv = host.tx_grant(CHANNEL_SNP);
      chi_txrsp_lcrdv = host.tx_grant(CHANNEL_RSP);
      chi_txdat_lcrdv = host.tx_grant(CHANNEL_DAT);
    end else if (!core_rst_n) begin
      // posts stay offered through reset, so one is taken in the first ready cycle
      for (int p = 0; p < 4; p++)
        post_valid[p] = port[p].waiting() > 0;
    end
  end

  // The asynchronously asserted reset must drop every credit, flit valid and
  // post ready at once, before the next clock edge.
  always @(negedge core_rst_n) begin
    #(core_period / 8.0);
    if (core_checks_on && any_core_output())
      fail("core reset did not force credits, flit valids and post readies low at once");
  end

  // AHB-Lite master
  bit ahb_data_phase;
  int ahb_reset_edges;

  always @(posedge hclk)
    ahb_reset_edges = hresetn ? 0 : ahb_reset_edges + 1;

  bit [1:0] ahb_last;

  always @(negedge hclk) begin
    if (ahb_checks_on && hresetn) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("AHB hreadyout or hresp is unknown");
      if (ahb_last == 2'b10 && {ahb_hresp, ahb_hreadyout} != 2'b11)
        fail("AHB ERROR response is not two cycles long");
      if ({ahb_hresp, ahb_hreadyout} == 2'b11 && ahb_last != 2'b10)
        fail("AHB ERROR response without its first cycle");
      if (!ahb_data_phase && {ahb_hresp, ahb_hreadyout} != 2'b01)
        fail($sformatf("AHB idle bus sees hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      ahb_last = {ahb_hresp, ahb_hreadyout};
    end else begin
      ahb_last = 2'b01;
      if (ahb_checks_on && !hresetn && ahb_reset_edges > 0 && ahb_hreadyout !== 1'b1)
        fail("AHB hreadyout is not high during reset");
    end
  end

  task automatic ahb_address(bit write, bit [15:0] address, bit [2:0] size);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_data(bit [31:0] wdata, output bit [31:0] rdata, output bit error, input int limit = 20000);
    int waited = 0;
    @(negedge hclk);
    ahb_data_phase = 1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      if (!hresetn) begin
        error = 1;
        rdata = 0;
        ahb_data_phase = 0;
        return;
      end
      @(negedge hclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("AHB transfer to %h never ends", ahb_haddr));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (!error && $isunknown(rdata) && !ahb_hwrite)
      fail($sformatf("AHB read of %h returns unknown bits", ahb_haddr));
    @(posedge hclk);
    #0.1;
    ahb_data_phase = 0;
  endtask

  task automatic ahb_access(bit write, bit [15:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit error,
                            input bit [2:0] size = 3'b010);
    @(negedge hclk);
    ahb_address(write, address, size);
    ahb_data(wdata, rdata, error);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] value, bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    bit setup = address >= REG_QUEUE_BASE;
    if (setup && !expect_error)
      reference.register_write(address, value);
    ahb_access(1, address, value, rdata, error);
    if (error != expect_error)
      fail($sformatf("AHB write of %h to %h ends with %s", value, address, error ? "ERROR" : "OKAY"));
    if (!setup && !error)
      reference.register_write(address, value);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value, input bit expect_error = 0);
    bit [31:0] expected;
    bit error;
    ahb_access(0, address, 0, value, error);
    if (error != expect_error)
      fail($sformatf("AHB read of %h ends with %s", address, error ? "ERROR" : "OKAY"));
    if (!error && reference.fixed_read(address, expected) && value !== expected)
      fail($sformatf("AHB read of %h gives %h, expected %h", address, value, expected));
  endtask

  task automatic check_drops();
    bit [31:0] value;
    string names[4] = '{"DROP_COMPACK", "DROP_SNPRESP", "DROP_RSP", "DROP_POST"};
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_DROP_COMPACK + 16'(4 * i), value);
      if (!reference.drop_matches(i, value))
        fail($sformatf("%s reads %0d, expected %0d to %0d", names[i], value, reference.drop_low[i], reference.drop_high[i]));
    end
  endtask

  function automatic bit [15:0] qcfg_address(int q);
    return REG_QUEUE_BASE + 16'(8 * q);
  endfunction

  // core side helpers
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_core_ready();
    bit [31:0] value;
    int tries = 0;
    do begin
      reg_read(REG_STATUS, value);
      tries++;
      if (tries > 400) begin
        fail("STATUS CORE_READY never rises");
        return;
      end
    end while (value[0] !== 1'b1);
    // the link holds all eight credits of each receive channel once idle
    core_cycles(20);
  endtask

  task automatic pulse_core_reset(int length);
    @(negedge core_clk);
    core_reset_assert = 1;
    core_cycles(length);
    core_reset_release = 1;
    @(negedge core_clk);
  endtask

  task automatic start();
    core_checks_on = 0;
    ahb_checks_on = 0;
    core_rst_n = 0;
    hresetn = 0;
    core_cycles(4);
    core_checks_on = 1;
    ahb_checks_on = 1;
    repeat (3) @(negedge hclk);
    hresetn = 1;
    core_cycles(6);
    core_reset_release = 1;
    core_cycles(140);
    wait_core_ready();
    check_credits_full();
  endtask

  task automatic check_credits_full();
    if (host.rx_credit[CHANNEL_REQ] != 8 || host.rx_credit[CHANNEL_ACK] != 8)
      fail($sformatf("idle link holds %0d RXREQ and %0d RXRSP credits, expected 8 and 8",
                     host.rx_credit[CHANNEL_REQ], host.rx_credit[CHANNEL_ACK]));
  endtask

  // queues
  int clear_version[LINES];

  task automatic wait_init(int q, int limit = 40000);
    bit [31:0] value;
    int start_cycle = cycle;
    do begin
      reg_read(REG_QUEUE_BASE + 16'(8 * q + 4), value);
      if (value[11] !== 1'b1)
        fail($sformatf("QSTAT[%0d] shows ENABLE %b during its initialization", q, value[11]));
      if (cycle - start_cycle > limit) begin
        fail($sformatf("QSTAT[%0d] INIT never clears", q));
        return;
      end
    end while (value[12] !== 1'b0);
    for (int i = 0; i < reference.queue[q].lines; i++) begin
      int g = reference.queue_line(q, i);
      if (host.line_floor[g] < clear_version[g])
        host.line_floor[g] = clear_version[g];
    end
  endtask

  task automatic enable_queue(int q, int base, int lines, bit wait_for_init = 1);
    reg_write(qcfg_address(q), {1'b1, 13'b0, 8'(lines - 1), 10'(base)});
    for (int i = 0; i < lines; i++) begin
      int g = reference.queue_line(q, i);
      clear_version[g] = reference.last_version(g);
    end
    if (wait_for_init)
      wait_init(q);
    if (!active[q]) begin
      active[q] = 1;
      active_list.push_back(q);
    end
  endtask

  task automatic disable_queue(int q);
    foreach (active_list[i])
      if (active_list[i] == q) begin
        active_list.delete(i);
        break;
      end
    active[q] = 0;
    settle_queue(q);
    reg_write(qcfg_address(q), reference.queue[q].qcfg & 32'h7FFF_FFFF);
  endtask

  // waits until every post taken for the queue has passed arbitration
  task automatic settle_queue(int q);
    bit [31:0] value;
    bit [11:0] expected;
    int tries = 0;
    while (port[q % 4].waiting() > 0 && tries < 4000) begin
      @(negedge core_clk);
      tries++;
    end
    expected = reference.queue[q].qstat_after(reference.queue[q].posts);
    tries = 0;
    do begin
      reg_read(REG_QUEUE_BASE + 16'(8 * q + 4), value);
      tries++;
    end while (value[11:0] !== expected && tries < 200);
    if (value[11:0] !== expected)
      fail($sformatf("QSTAT[%0d] reads %h, expected PI, PHASE and ENABLE %h", q, value, expected));
  endtask

  task automatic check_qstat(int q, int slack);
    bit [31:0] value;
    bit found = 0;
    int posts_before;
    int posts;
    // the unit serves the read a few cycles after it is issued, while posts go on
    posts_before = reference.queue[q].posts;
    reg_read(REG_QUEUE_BASE + 16'(8 * q + 4), value);
    posts = reference.queue[q].posts;
    for (int n = posts; n >= 0 && n >= posts_before - slack; n--)
      if (value[11:0] === reference.queue[q].qstat_after(n))
        found = 1;
    if (!found || value[31:13] !== 0)
      fail($sformatf("QSTAT[%0d] reads %h after %0d posts", q, value, posts));
  endtask

  // waits until no post, request or response is left in flight
  task automatic drain(int limit = 40000);
    int start_cycle = cycle;
    posting = 0;
    read_permille = 0;
    while (cycle - start_cycle < limit) begin
      bit busy = !host.idle();
      for (int p = 0; p < 4; p++)
        busy |= port[p].waiting() > 0;
      if (!busy)
        break;
      @(negedge core_clk);
    end
    if (cycle - start_cycle >= limit) begin
      fail($sformatf("drain timed out: %0d requests open, %0d requests and %0d responses queued, %0d deliveries, posts waiting %0d %0d %0d %0d",
                     host.outstanding, host.request_queue.size(), host.response_queue.size(), host.deliveries.size(),
                     port[0].waiting(), port[1].waiting(), port[2].waiting(), port[3].waiting()));
      return;
    end
    core_cycles(60);
  endtask

  // every line of every active queue must now hold its last image exactly
  task automatic final_reads();
    int lines[$];
    foreach (active_list[i])
      for (int j = 0; j < reference.queue[active_list[i]].lines; j++)
        lines.push_back(reference.queue_line(active_list[i], j));
    foreach (lines[i]) begin
      host_request request;
      read_and_wait(i % CORES, lines[i], REQ_READ_ONCE, 0, 1, 0, request);
    end
    drain();
  endtask

  // issues one read when the core may, and optionally waits for its answer
  task automatic read_and_wait(int core, int g, bit [5:0] opcode, bit expack, bit final_read, bit wait_answer,
                               output host_request request, input int limit = 4000);
    int tries = 0;
    request = null;
    while (request == null) begin
      if (host.can_issue(core, g))
        request = host.read(core, g, opcode, expack);
      if (request == null) begin
        @(negedge core_clk);
        tries++;
        if (tries > limit) begin
          fail($sformatf("core %0d could not issue a read of line %0d", core, g));
          return;
        end
      end
    end
    request.final_read = final_read;
    tries = 0;
    while (wait_answer && !request.answered && tries < limit) begin
      @(negedge core_clk);
      tries++;
    end
    if (wait_answer && !request.answered)
      fail($sformatf("read of line %0d by core %0d is never answered", g, core));
  endtask

  task automatic read_line(int core, int g, bit [5:0] opcode, bit expack, bit wait_answer = 1);
    host_request request;
    read_and_wait(core, g, opcode, expack, 0, wait_answer, request);
  endtask

  // waits for the core's copy to arrive
  task automatic wait_delivered(host_request request, int limit = 4000);
    int tries = 0;
    while (!request.delivered && tries < limit) begin
      @(negedge core_clk);
      tries++;
    end
    if (!request.delivered)
      fail($sformatf("request of core %0d TxnID %h is never delivered", request.core, request.txnid));
  endtask

  task automatic post_one(int p, int q);
    port[p].offer(8'(q), new_entry(p, q));
  endtask

  task automatic wait_posts(int limit = 4000);
    int tries = 0;
    while ((port[0].waiting() | port[1].waiting() | port[2].waiting() | port[3].waiting()) != 0 && tries < limit) begin
      @(negedge core_clk);
      tries++;
    end
    if (tries >= limit)
      fail("posts are never taken");
  endtask

  // waits for a line's image to reach the model's last version
  task automatic wait_line(int core, int g, int limit = 2000);
    int start_cycle = cycle;
    host_request request;
    do begin
      read_and_wait(core, g, REQ_READ_ONCE, 0, 0, 1, request);
      if (request == null || request.version_high >= reference.last_version(g))
        return;
      core_cycles(8);
    end while (cycle - start_cycle < limit);
    fail($sformatf("line %0d never shows its last post", g));
  endtask

  // a sharer that keeps its SnpResp back
  task automatic make_sharer(int core, int g, bit hold_back);
    host_request request;
    read_and_wait(core, g, REQ_READ_SHARED, 1, 0, 1, request);
    if (request != null)
      wait_delivered(request);
    core_cycles(12);
    host.hold_snpresp[core] = hold_back;
  endtask

  // runs
  // ordinary traffic on every port
  task automatic test_smoke();
    bit [31:0] value;
    start();
    reg_read(REG_ID, value);
    reg_write(REG_WINBASE, 32'h0000_0012);
    reg_read(REG_WINBASE, value);
    for (int q = 0; q < 8; q++)
      enable_queue(q, 8 * q + 3, q % 3 + 1);
    for (int q = 0; q < 8; q++)
      reg_read(qcfg_address(q), value);
    posting = 1;
    read_permille = 300;
    core_cycles(1500);
    drain();
    for (int q = 0; q < 8; q++)
      check_qstat(q, 0);
    final_reads();
    check_drops();
    check_credits_full();
  endtask

  // sustained posts and reads, then each bank read alone
  task automatic test_workload();
    int post_figure;
    int read_figure = 1000000;
    int latency = 0;
    start();
    reg_write(REG_WINBASE, 32'h0000_4A11);
    for (int q = 0; q < QUEUES; q++)
      enable_queue(q, q, 1, 0);
    wait_init(QUEUES - 1);
    // one queue initializes at a time, so the last one done means all are
    for (int g = 0; g < QUEUES; g++)
      if (host.line_floor[g] < clear_version[g])
        host.line_floor[g] = clear_version[g];

    // steady posting with host reads and snoops under way
    host.request_delay_max = 2;
    host.response_delay_max = 2;
    host.delivery_delay_max = 3;
    read_permille = 400;
    once_permille = 400;
    posting = 1;
    core_cycles(300);
    window_posts = 0;
    window_open = 1;
    core_cycles(2000);
    window_open = 0;
    post_figure = window_posts / 2;
    drain();

    // each bank alone, with the link returning credits at once
    host.request_delay_max = 0;
    host.response_delay_max = 0;
    host.delivery_delay_max = 0;
    for (int b = 0; b < 4; b++) begin
      int figure;
      host.measure_bank = b;
      host.measure_count = 0;
      for (int i = 0; i < 256; i++)
        void'(host.read(i % CORES, b + 4 * ((i + i / CORES) % 64), REQ_READ_ONCE, 0, 0));
      drain();
      figure = (host.measure_count > 1) ? (host.measure_count - 1) * 1000 / (host.measure_last - host.measure_first) : 0;
      if (figure < read_figure)
        read_figure = figure;
    end
    host.measure_bank = -1;

    // uncontended latency, REQ at the pin to first DAT at the pin
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++) begin
        host_request request;
        core_cycles(20);
        request = host.read(i, b + 4 * (i + 8), i % 2 ? REQ_READ_SHARED : REQ_READ_ONCE, 0, 0);
        drain();
        if (request != null && request.answered && request.answer_cycle - request.sent_cycle > latency)
          latency = request.answer_cycle - request.sent_cycle;
      end
    $display("FIGURE post_permille %0d", post_figure);
    $display("FIGURE read_permille %0d", read_figure);
    $display("FIGURE read_latency_cycles %0d", latency);
    active_list.delete();
    for (int q = 0; q < QUEUES; q += 17) begin
      active_list.push_back(q);
      check_qstat(q, 0);
    end
    final_reads();
    check_drops();
  endtask

  // a random mix of everything, including setup changes under traffic
  task automatic test_random();
    bit [31:0] value;
    int next_line;
    int queues[$];
    start();
    reg_write(REG_WINBASE, $urandom);
    next_line = random_below(64);
    while (queues.size() < 14) begin
      int q = random_below(QUEUES);
      if (active[q])
        continue;
      queues.push_back(q);
      enable_queue(q, next_line, 1 + random_below(3));
      next_line += reference.queue[q].lines + random_below(3);
    end
    posting = 1;
    read_permille = 250 + random_below(400);
    error_permille = 20;
    for (int phase = 0; phase < 8; phase++) begin
      int q = active_list[random_below(active_list.size())];
      host.request_delay_max = random_below(8);
      host.response_delay_max = random_below(8);
      host.delivery_delay_max = random_below(10);
      for (int channel = 0; channel < 3; channel++)
        host.credit_cap[channel] = 1 + random_below(15);
      host.grant_permille = 400 + random_below(601);
      expack_permille = random_below(1001);
      once_permille = random_below(600);
      case (random_below(5))
        0: begin
          disable_queue(q);
          if (random_below(2) == 0) begin
            enable_queue(q, next_line, 1 + random_below(3), random_below(2));
            next_line += reference.queue[q].lines;
          end else begin
            enable_queue(q, reference.queue[q].base, reference.queue[q].lines, random_below(2));
          end
        end
        1: begin
          host.inject_response(random_below(CORES), {1'b1, 4'(1 + random_below(15)), 3'(random_below(8))}, RSP_COMP_ACK);
          reference.count_drop(DROP_COMPACK, 1);
          host.inject_response(random_below(CORES), {2'(random_below(4)), 1'b1, 5'(random_below(32))}, RSP_SNP_RESP);
          reference.count_drop(DROP_SNPRESP, 1);
          host.inject_response(random_below(CORES), 8'($urandom), 4'(3 + random_below(13)));
          reference.count_drop(DROP_RSP, 1);
        end
        2: begin
          reg_read(REG_ID, value);
          reg_read(qcfg_address(q), value);
          check_qstat(q, 2);
          reg_read(REG_WINBASE, value);
        end
        default: ;
      endcase
      core_cycles(500 + random_below(500));
    end
    host.credit_cap = '{15, 15, 15};
    host.grant_permille = 1000;
    drain();
    foreach (active_list[i])
      check_qstat(active_list[i], 0);
    final_reads();
    check_drops();
    check_credits_full();
  endtask

  // core reset alone in mid-traffic, with the link reset with it
  task automatic test_reset_core();
    bit [31:0] value;
    host_request request;
    int ready_cycle;
    start();
    reg_write(REG_WINBASE, 32'h0000_0A0B);
    for (int q = 0; q < 6; q++)
      enable_queue(q, 20 + 2 * q, 2);
    posting = 1;
    read_permille = 400;
    core_cycles(800);

    // a setup write that waits for another initialization when the reset hits
    host.hold_snpresp[63] = 1;
    enable_queue(40, 200, 1, 0);
    core_reset_at = cycle + 60;
    reg_write(qcfg_address(41), 32'h8000_0000 | 32'd210, 1);
    while (!core_rst_n || cycle < core_reset_at + 20)
      @(negedge core_clk);
    posting = 0;
    read_permille = 0;
    host.hold_snpresp[63] = 0;

    // during the sweep a bridge access changes nothing
    reg_write(REG_WINBASE, 32'h0000_5555, 1);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("STATUS CORE_READY is 1 during the sweep");
    reg_read(REG_DROP_POST, value, 1);

    // reads wait at the link for the first credit and one goes in the next cycle
    request = host.read(3, 21, REQ_READ_ONCE, 0, 0);
    ready_cycle = cycle;
    while ((request == null || !request.sent) && cycle - ready_cycle < 400)
      @(negedge core_clk);
    if (host.first_request_flit != host.first_request_credit + 1)
      fail($sformatf("the first RXREQ credit after the sweep came in cycle %0d, the first request went in cycle %0d",
                     host.first_request_credit, host.first_request_flit));
    if (host.first_request_credit - core_release_cycle <= 128)
      fail("RXREQ credit granted before the sweep could have ended");
    wait_core_ready();
    reg_read(REG_WINBASE, value);
    check_drops();

    // the host kept its lines, so the clears snoop every core once more
    reg_write(REG_WINBASE, 32'h0000_0A0B);
    for (int q = 0; q < 6; q++)
      enable_queue(q, 20 + 2 * q, 2);
    posting = 1;
    read_permille = 400;
    core_cycles(800);
    drain();
    final_reads();
    check_drops();
    check_credits_full();
  endtask

  // AHB reset asserted between hclk edges

  bit ahb_reset_watch;
  int ahb_reset_samples;
  int ahb_reset_wrong;

  // The slave drives HREADYOUT high and HRESP OKAY from the moment hresetn
  // falls, whether or not hclk runs, so the watch samples on core_clk.
  always @(posedge core_clk)
    if (ahb_reset_watch) begin
      ahb_reset_samples++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        ahb_reset_wrong++;
    end

  // Queue 'blocked' initializes and its line clear waits for core 61's
  // SnpResp, so a QCFG write that enables queue 'held' is kept in wait
  // states. hresetn falls a quarter period after a rising edge of hclk. With
  // stop_clock, hclk then stays low for 40 core cycles, and hresetn is
  // released two rising edges after it runs again.
  task automatic ahb_reset_in_wait_states(int blocked, int held, int line, bit stop_clock);
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] enable_value = {1'b1, 13'b0, 8'd0, 10'(line + 8)};
    bit error;
    string part = stop_clock ? "with hclk stopped" : "with hclk running";
    ahb_access(0, qcfg_address(held), 0, old_value, error);
    host.hold_snpresp[61] = 1;
    enable_queue(blocked, line, 1, 0);
    wait_held_snoop(61, line);

    // the QCFG write waits behind the initialization
    @(negedge hclk);
    ahb_address(1, qcfg_address(held), 3'b010);
    @(negedge hclk);
    ahb_data_phase = 1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = enable_value;
    repeat (4) @(negedge hclk);
    if (ahb_hreadyout !== 1'b0)
      fail($sformatf("the QCFG[%0d] write is not in wait states while queue %0d initializes (%s)", held, blocked, part));

    // assertion between two rising edges, checked before the next edge
    @(posedge hclk);
    #(ahb_period / 4.0);
    hresetn = 0;
    ahb_data_phase = 0;
    hclk_stopped = stop_clock;
    #0.05;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b 50 ps after hresetn fell between hclk edges during a QCFG write's wait states, expected 1 and 0 (%s)",
                     ahb_hreadyout, ahb_hresp, part));
    ahb_reset_samples = 0;
    ahb_reset_wrong = 0;
    ahb_reset_watch = 1;
    if (stop_clock) begin
      core_cycles(40);
      hclk_stopped = 0;
      repeat (2) @(posedge hclk);
    end else begin
      repeat (3) @(posedge hclk);
    end
    @(negedge hclk);
    ahb_reset_watch = 0;
    if (ahb_reset_wrong > 0)
      fail($sformatf("ahb_hreadyout or ahb_hresp was wrong at %0d of %0d rising edges of core_clk while hresetn was low (%s), expected 1 and 0 throughout",
                     ahb_reset_wrong, ahb_reset_samples, part));
    hresetn = 1;
    reg_read(REG_ID, value);

    // The abandoned write may have reached the core side, which then
    // carries it out once the initialization has ended.
    host.release_core(61, 1);
    wait_init(blocked);
    ahb_access(0, qcfg_address(held), 0, value, error);
    if (error) begin
      fail($sformatf("QCFG[%0d] read after an AHB reset ends with ERROR (%s)", held, part));
    end else if (value === (enable_value & 32'h8003_FFFF)) begin
      reference.register_write(qcfg_address(held), enable_value);
      for (int i = 0; i < reference.queue[held].lines; i++)
        clear_version[reference.queue_line(held, i)] = reference.last_version(reference.queue_line(held, i));
      wait_init(held);
      active[held] = 1;
      active_list.push_back(held);
    end else if (value !== old_value) begin
      fail($sformatf("QCFG[%0d] reads %h after an abandoned write of %h over %h (%s)", held, value, enable_value, old_value, part));
    end
    $display("AHB reset in wait states %s: QCFG[%0d] reads %h afterwards", part, held, value);
  endtask

  // AHB reset alone, with a bridge access under way and one in the first cycle after
  task automatic test_reset_ahb();
    bit [31:0] value;
    bit error;
    bit [31:0] old_value;
    bit [31:0] new_value = 32'h0001_4C2A;
    start();
    reg_write(REG_WINBASE, 32'h0000_0077);
    for (int q = 0; q < 4; q++)
      enable_queue(q, 40 + 3 * q, 3);
    posting = 1;
    read_permille = 400;
    core_cycles(300);
    reg_read(qcfg_address(200), old_value);

    for (int round = 0; round < 3; round++) begin
      // abandon a setup write of a disabled queue part-way
      @(negedge hclk);
      ahb_address(1, qcfg_address(200), 3'b010);
      @(negedge hclk);
      ahb_data_phase = 1;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwdata = new_value + round;
      repeat (round) @(negedge hclk);
      hresetn = 0;
      ahb_data_phase = 0;
      repeat (3 + round) @(negedge hclk);

      // release in step with hclk, with a transfer in that same cycle
      hresetn = 1;
      if (round == 0) begin
        ahb_address(0, REG_ID, 3'b010);
        ahb_data(0, value, error);
        if (error || value !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after hresetn gives %h, %s", value, error ? "ERROR" : "OKAY"));
      end else begin
        ahb_address(0, qcfg_address(200), 3'b010);
        ahb_data(0, value, error);
        if (error)
          fail("QCFG read in the first cycle after hresetn ends with ERROR");
      end
      ahb_access(0, qcfg_address(200), 0, value, error);
      if (error)
        fail("QCFG read after an AHB reset ends with ERROR");
      if (value !== old_value && value !== ((new_value + round) & 32'h8003_FFFF))
        fail($sformatf("QCFG[200] reads %h after an abandoned write of %h over %h", value, new_value + round, old_value));
      reference.queue[200].qcfg = value;
      old_value = value;
      core_cycles(200);
    end
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail("STATUS CORE_READY is 0 after an AHB reset alone");
    drain();
    ahb_reset_in_wait_states(20, 21, 300, 0);
    ahb_reset_in_wait_states(22, 23, 320, 1);
    drain();
    final_reads();
    check_drops();
    check_credits_full();
  endtask

  // tables and credits at their limits
  task automatic test_limits();
    int bank0_queue[$];
    int snoops_before[$];
    int live;
    int answered;
    host_request requests[$];
    start();
    reg_write(REG_WINBASE, 32'h0000_0077);
    for (int q = 0; bank0_queue.size() < 40; q++)
      if (q % 4 != 3)
        bank0_queue.push_back(q);
    foreach (bank0_queue[i])
      enable_queue(bank0_queue[i], 4 * i, 1, i == 39);
    enable_queue(103, 1, 1);
    enable_queue(102, 2, 1);
    enable_queue(110, 600, 2, 0);
    wait_init(110);

    // every pending entry of bank 0 live
    foreach (bank0_queue[i])
      make_sharer(1 + i, 4 * i, 1);
    foreach (bank0_queue[i])
      snoops_before.push_back(host.snoops_to_line[4 * i]);
    foreach (bank0_queue[i])
      post_one(bank0_queue[i] % 4, bank0_queue[i]);
    core_cycles(400);
    live = 0;
    foreach (bank0_queue[i])
      live += host.snoops_to_line[4 * i] > snoops_before[i];
    $display("bank 0 holds %0d live pending entries", live);
    if (live < 16 || live > 32)
      fail($sformatf("bank 0 snooped %0d written lines at once, expected 16 to 32", live));

    // posts to another bank go on meanwhile
    post_one(3, 103);
    wait_line(50, 1, 600);
    for (int i = 0; i < 40; i++)
      host.release_core(1 + i, 1, i);
    core_cycles(300);
    foreach (bank0_queue[i])
      wait_line(0, 4 * i);

    // all 16 tracker entries of bank 1
    for (int c = 10; c < 30; c++)
      host.hold_compack[c] = 1;
    for (int c = 10; c < 30; c++)
      requests.push_back(host.read(c, 1, REQ_READ_SHARED, 1));
    core_cycles(300);
    answered = 0;
    foreach (requests[i])
      answered += requests[i] != null && requests[i].answered;
    if (answered != 16)
      fail($sformatf("%0d reads with ExpCompAck answered while their CompAcks wait, expected 16", answered));
    for (int c = 10; c < 30; c++)
      host.release_core(c, 0, c % 5);
    drain();

    // parked reads of one line
    make_sharer(60, 2, 1);
    post_one(2, 102);
    core_cycles(40);
    requests.delete();
    for (int c = 30; c < 54; c++)
      requests.push_back(host.read(c, 2, c % 3 == 0 ? REQ_READ_ONCE : REQ_READ_SHARED, c % 2));
    core_cycles(200);
    foreach (requests[i])
      if (requests[i] != null && requests[i].answered)
        fail($sformatf("read of line 2 by core %0d answered while its line awaits a SnpResp", requests[i].core));
    host.release_core(60, 1);
    drain();
    foreach (requests[i])
      if (requests[i] != null && requests[i].version_high != reference.last_version(2))
        fail($sformatf("parked read of line 2 by core %0d returned version %0d, expected %0d",
                       requests[i].core, requests[i].version_high, reference.last_version(2)));

    // the top's pool of eight for error responses
    requests.delete();
    for (int c = 30; c < 42; c++) begin
      host.hold_compack[c] = 1;
      requests.push_back(host.issue(c, 6'h07, reference.line_address(5), 1));
    end
    core_cycles(200);
    answered = 0;
    foreach (requests[i])
      answered += requests[i] != null && requests[i].answered;
    if (answered != 8)
      fail($sformatf("%0d error responses with ExpCompAck answered while their CompAcks wait, expected 8", answered));
    for (int c = 30; c < 42; c++)
      host.release_core(c, 0);
    drain();

    // the link's 15 credits held by the unit, and one credit only
    host.delivery_delay_max = 300;
    for (int i = 0; i < 60; i++)
      void'(host.read(i, 4 * (i % 40), REQ_READ_ONCE, 0));
    core_cycles(100);
    if (host.tx_outstanding[CHANNEL_DAT] + host.tx_buffered[CHANNEL_DAT] != 15)
      fail($sformatf("the link holds %0d TXDAT flits and credits, expected 15",
                     host.tx_outstanding[CHANNEL_DAT] + host.tx_buffered[CHANNEL_DAT]));
    drain();
    host.delivery_delay_max = 5;
    host.credit_cap = '{1, 1, 1};
    make_sharer(20, 1, 0);
    make_sharer(21, 1, 0);
    post_one(3, 103);
    for (int i = 0; i < 20; i++)
      void'(host.read(i, 4 * i, REQ_READ_ONCE, 0));
    drain();
    host.credit_cap = '{15, 15, 15};

    // full skid buffer behind an initializing queue
    host.hold_snpresp[62] = 1;
    make_sharer(62, 600, 1);
    reg_write(qcfg_address(110), reference.queue[110].qcfg & 32'h7FFF_FFFF);
    enable_queue(110, 600, 2, 0);
    core_cycles(20);
    for (int i = 0; i < 6; i++)
      post_one(2, 110);
    for (int i = 0; i < 6; i++)
      post_one(0, bank0_queue[0]);
    core_cycles(200);
    if (port[2].waiting() < 4)
      fail($sformatf("port 2 took %0d posts for a queue that is initializing, its skid buffer holds 2", 6 - port[2].waiting()));
    if (post_ready[2] !== 1'b0)
      fail("post2_ready is high with a full skid buffer");
    if (port[0].waiting() != 0)
      fail("port 0 is held back by another port's initializing queue");
    host.release_core(62, 1);
    wait_init(110);
    drain();
    final_reads();
    check_drops();
    check_credits_full();
  endtask

  // error responses and stray messages
  task automatic test_errors();
    bit [31:0] value;
    bit [5:0] unknown[8] = '{6'h04, 6'h05, 6'h07, 6'h08, 6'h0B, 6'h14, 6'h20, 6'h3F};
    bit [7:0] entry_id;
    bit found;
    int snoops;
    start();
    reg_write(REG_WINBASE, 32'h0000_0123);
    for (int q = 0; q < 4; q++)
      enable_queue(q, 8 + q, 1);

    // requests the unit does not serve
    foreach (unknown[i])
      void'(host.issue(i, unknown[i], reference.line_address(8), i % 2));
    void'(host.issue(10, REQ_READ_SHARED, {32'h0000_0124, 16'h0200}, 1));
    void'(host.issue(11, REQ_READ_ONCE, {32'h0000_0122, 16'h0200}, 0));
    void'(host.issue(12, REQ_READ_CLEAN, {32'hFFFF_0123, 16'h0200}, 0));
    void'(host.issue(13, REQ_EVICT, {32'h0000_0124, 16'h0200}, 0));
    for (int i = 0; i < 3; i++)
      void'(host.issue(14, REQ_LCRD_RETURN, 48'h0, 0));
    void'(host.issue(15, REQ_EVICT, reference.line_address(9), 0));
    drain();
    check_credits_full();

    // stray CompAcks
    for (int b = 0; b < 4; b++) begin
      host.inject_response(20 + b, {1'b0, 2'(b), 1'b0, 4'(b * 3)}, RSP_COMP_ACK);
      host.inject_response(20 + b, {1'b0, 2'(b), 1'b1, 4'(b)}, RSP_COMP_ACK);
      reference.count_drop(DROP_COMPACK, 1);
      reference.count_drop(DROP_COMPACK, 1);
    end
    host.inject_response(30, 8'h85, RSP_COMP_ACK);
    host.inject_response(31, 8'hA8, RSP_COMP_ACK);
    reference.count_drop(DROP_COMPACK, 1);
    reference.count_drop(DROP_COMPACK, 1);

    // stray SnpResps: free entries and TxnID bit 5
    host.inject_response(32, 8'h03, RSP_SNP_RESP);
    host.inject_response(33, 8'hC7, RSP_SNP_RESP);
    host.inject_response(34, 8'h20, RSP_SNP_RESP);
    for (int i = 0; i < 3; i++)
      reference.count_drop(DROP_SNPRESP, 1);

    // other RSP opcodes and credit returns
    for (int op = 3; op < 16; op += 3) begin
      host.inject_response(35, 8'h11, 4'(op));
      reference.count_drop(DROP_RSP, 1);
    end
    host.inject_response(36, 8'h00, RSP_LCRD_RETURN);
    host.inject_response(36, 8'h00, RSP_LCRD_RETURN);
    drain();
    check_credits_full();
    check_drops();

    // a SnpResp from a core that its live entry did not snoop, then one too many
    make_sharer(5, 8, 1);
    post_one(0, 0);
    core_cycles(60);
    found = 0;
    for (int key = 0; key < 128; key++)
      if (host.entry_snooped[key][5] && host.entry_line[key] == 8) begin
        entry_id = {2'(key >> 5), 1'b0, 5'(key)};
        found = 1;
      end
    if (!found) begin
      fail("no snoop of core 5 for line 8 after a post to it");
    end else begin
      host.inject_response(6, entry_id, RSP_SNP_RESP);
      reference.count_drop(DROP_SNPRESP, 1);
      core_cycles(30);
      host.release_core(5, 1);
      core_cycles(60);
      host.inject_response(5, entry_id, RSP_SNP_RESP);
      reference.count_drop(DROP_SNPRESP, 1);
    end
    drain();

    // Evict leaves the sharer bit set
    make_sharer(7, 9, 0);
    host.evict(7, 9);
    drain();
    snoops = host.snoops_to_line[9];
    post_one(1, 1);
    wait_posts();
    drain();
    if (host.snoops_to_line[9] != snoops + 1)
      fail($sformatf("a post after an Evict sent %0d snoops for line 9, expected 1", host.snoops_to_line[9] - snoops));

    // posts to disabled queues
    post_one(2, 50);
    post_one(3, 51);
    post_one(0, 52);
    wait_posts();
    core_cycles(40);
    check_drops();

    // AHB transfers that end with ERROR and change nothing
    reg_read(REG_ID, value);
    begin
      bit error;
      ahb_access(1, REG_WINBASE, 32'hDEAD_0000, value, error, 3'b000);
      if (!error) fail("byte write to WINBASE ends with OKAY");
      ahb_access(0, REG_ID, 0, value, error, 3'b001);
      if (!error) fail("halfword read of ID ends with OKAY");
      ahb_access(1, REG_WINBASE + 16'h2, 32'hDEAD_0000, value, error);
      if (!error) fail("unaligned write to WINBASE ends with OKAY");
      ahb_access(0, 16'h0200, 0, value, error);
      if (!error) fail("read of unmapped 0x0200 ends with OKAY");
      ahb_access(1, 16'h1800, 32'h8000_0000, value, error);
      if (!error) fail("write to unmapped 0x1800 ends with OKAY");
      ahb_access(0, 16'hFFFC, 0, value, error);
      if (!error) fail("read of unmapped 0xFFFC ends with OKAY");
    end
    reg_read(REG_WINBASE, value);

    // drop counters clear on any write
    for (int i = 0; i < 4; i++)
      reg_write(REG_DROP_COMPACK + 16'(4 * i), 32'h0000_1234);
    check_drops();
    final_reads();
    check_drops();
  endtask

  // the design review's findings that a simulation can show
  task automatic test_review();
    bit [31:0] value;
    host_request request;
    host_request requests[$];
    int snoops;
    start();
    reg_write(REG_WINBASE, 32'h0000_0005);
    enable_queue(0, 16, 1);
    enable_queue(1, 17, 1);
    enable_queue(2, 18, 2);
    enable_queue(3, 40, 4);
    enable_queue(5, 70, 2);

    // 1: last SnpResp and a read of its line in nearby cycles, both orders
    for (int offset = -4; offset <= 4; offset++) begin
      make_sharer(1, 16, 1);
      post_one(0, 0);
      while (host.held_responses(1, 1) == 0)
        @(negedge core_clk);
      core_cycles(4);
      host.release_core(1, 1, 6);
      request = host.read(10 + offset + 4, 16, REQ_READ_SHARED, offset % 2 != 0, 6 + offset);
      drain();
      if (request == null || !request.answered || request.version_high != reference.last_version(16))
        fail($sformatf("read %0d cycles from the last SnpResp of line 16 is not served with the new data", offset));
      host.drop_silently(10 + offset + 4, 16);
    end

    // 2: a queue made again over lines written with phase 1 reads as cleared
    enable_queue(4, 60, 2);
    for (int i = 0; i < 6; i++)
      post_one(0, 4);
    wait_posts();
    wait_line(3, 61);
    disable_queue(4);
    read_line(3, 60, REQ_READ_ONCE, 0);
    enable_queue(4, 60, 2, 0);
    read_line(3, 60, REQ_READ_ONCE, 0);
    wait_init(4);
    for (int g = 60; g < 62; g++) begin
      read_and_wait(3, g, REQ_READ_ONCE, 0, 0, 1, request);
      if (request != null && request.version_high != reference.last_version(g))
        fail($sformatf("line %0d is not clear after its queue was enabled again", g));
    end

    // 3: four posts into a line with two sharers snoop each sharer once
    make_sharer(11, 18, 0);
    make_sharer(12, 18, 0);
    snoops = host.snoops_to_line[18];
    for (int i = 0; i < 4; i++)
      post_one(2, 2);
    wait_posts();
    drain();
    if (host.snoops_to_line[18] - snoops != 2)
      fail($sformatf("four posts to a line with two sharers sent %0d snoops", host.snoops_to_line[18] - snoops));

    // Line 19 has sharers 57 and 58, one core of each pair under the scan's
    // node of cores 56 to 59. Core 58 owes its CompAck, so its snoop waits
    // after core 57's has gone and the scan must not finish in between.
    make_sharer(57, 19, 0);
    host.hold_compack[58] = 1;
    request = host.read(58, 19, REQ_READ_SHARED, 1);
    while (request != null && !request.delivered)
      @(negedge core_clk);
    snoops = host.snoops_to_line[19];
    for (int i = 0; i < 4; i++)
      post_one(2, 2);
    wait_posts();
    core_cycles(60);
    host.release_core(58, 0);
    drain();
    if (host.snoops_to_line[19] - snoops != 2 || host.hold[57][19] != 0 || host.hold[58][19] != 0)
      fail($sformatf("four posts to line 19 with sharers 57 and 58 sent %0d snoops, the cores hold it as %0d and %0d",
                     host.snoops_to_line[19] - snoops, host.hold[57][19], host.hold[58][19]));
    wait_line(57, 19);

    // 4: a stream of reads to bank 3 does not starve bank 0
    host.request_delay_max = 0;
    for (int i = 0; i < 150; i++)
      void'(host.read(20 + i % 40, (i % 2) ? 43 : 19, REQ_READ_ONCE, 0));
    core_cycles(30);
    request = host.read(0, 16, REQ_READ_ONCE, 0, 0);
    core_cycles(80);
    if (request == null || !request.answered)
      fail("a read of bank 0 waits behind a stream of reads of bank 3");
    else
      $display("bank 0 read beside a bank 3 stream: %0d cycles", request.answer_cycle - request.sent_cycle);
    drain();

    // 5: parked reads hold no DAT credit, so another bank's read goes on
    make_sharer(30, 17, 1);
    post_one(1, 1);
    core_cycles(30);
    requests.delete();
    for (int c = 31; c < 47; c++)
      requests.push_back(host.read(c, 17, REQ_READ_SHARED, c % 2));
    core_cycles(60);
    request = host.read(0, 16, REQ_READ_ONCE, 0, 0);
    core_cycles(40);
    if (request == null || !request.answered)
      fail("a read of bank 0 waits behind reads parked in bank 1");
    else
      $display("bank 0 read beside parked reads: %0d cycles", request.answer_cycle - request.sent_cycle);
    host.release_core(30, 1);
    drain();
    foreach (requests[i])
      if (requests[i] == null || requests[i].version_high != reference.last_version(17))
        fail("a parked read of line 17 did not return the new data");

    // 7: a disable racing posts to one queue takes effect in arbitration order
    drain();
    defer_posts = 1;
    for (int i = 0; i < 12; i++)
      post_one(1, 5);
    core_cycles(2);
    reg_write(qcfg_address(5), 32'h0000_0400 | 32'd70, 0);
    wait_posts();
    core_cycles(40);
    defer_posts = 0;
    reference.queue[5].enable = 1;
    reg_read(REG_DROP_POST, value);
    begin
      int landed = deferred_qid.size() - int'(value[15:0]) + reference.drop_low[DROP_POST];
      if (landed < 0 || landed > deferred_qid.size())
        fail($sformatf("DROP_POST reads %0d after a disable raced %0d posts", value, deferred_qid.size()));
      foreach (deferred_qid[i]) begin
        int g;
        int word;
        if (i == landed)
          reference.queue[5].enable = 0;
        void'(reference.post(int'(deferred_qid[i]), deferred_entry[i], g, word));
      end
      reference.queue[5].enable = 0;
      reference.queue[5].qcfg = 32'h0000_0400 | 32'd70;
      $display("%0d of %0d racing posts landed before the disable", landed, deferred_qid.size());
    end
    deferred_qid.delete();
    deferred_entry.delete();
    active[5] = 0;
    foreach (active_list[i])
      if (active_list[i] == 5) active_list.delete(i);
    for (int g = 70; g < 72; g++) begin
      read_and_wait(4, g, REQ_READ_ONCE, 0, 1, 1, request);
    end
    check_drops();

    // 8: DBIDs of ReadOnce and of error responses with ExpCompAck, and a
    // snoop that waits for its core's CompAck
    for (int i = 0; i < 8; i++)
      read_line(40 + i, 40 + i % 4, REQ_READ_ONCE, 1, 0);
    for (int i = 0; i < 8; i++)
      void'(host.issue(48 + i, 6'h08, reference.line_address(40), 1));
    drain();
    host.hold_compack[50] = 1;
    request = host.read(50, 16, REQ_READ_SHARED, 1);
    while (request != null && !request.delivered)
      @(negedge core_clk);
    post_one(0, 0);
    core_cycles(200);
    host.release_core(50, 0);
    drain();

    // 6 and 7: core reset alone in mid-traffic, and a bridge write during the sweep
    posting = 1;
    read_permille = 300;
    core_cycles(200);
    pulse_core_reset(8);
    posting = 0;
    read_permille = 0;
    reg_write(REG_WINBASE, 32'h0000_0099, 1);
    wait_core_ready();
    reg_read(REG_WINBASE, value);
    check_drops();
    reg_write(REG_WINBASE, 32'h0000_0005);
    enable_queue(0, 16, 1);
    enable_queue(3, 40, 4);
    posting = 1;
    read_permille = 300;
    core_cycles(400);
    drain();
    final_reads();
    check_drops();
    check_credits_full();

    // Findings 9 to 12 concern layout: the bank's IR check in sign-off (9),
    // the A0 slew report and the B0 ECO's instance count (10), the floorplan
    // check of utilization per partition (11) and the top's global-route
    // overflow over the bank row (12). No simulation covers them.
  endtask

  // further cases: a stale holder across a core reset, parked reads during
  // entry reuse, a re-enabled queue over a line a core still holds, and the
  // six counterexamples of the protocol models
  task automatic test_cases();
    bit [31:0] value;
    host_request request;
    host_request requests[$];
    int snoops;
    start();
    reg_write(REG_WINBASE, 32'h0000_0321);

    // (a) the holder of line 100 survives a core reset
    enable_queue(0, 100, 2);
    make_sharer(5, 100, 0);
    pulse_core_reset(12);
    wait_core_ready();
    reg_write(REG_WINBASE, 32'h0000_0321);
    host.hold_snpresp[5] = 1;
    snoops = host.snoops_to_line[100];
    enable_queue(0, 100, 2, 0);
    for (int i = 0; i < 3; i++)
      post_one(0, 0);
    core_cycles(100);
    request = host.read(9, 100, REQ_READ_ONCE, 0);
    core_cycles(200);
    if (request != null && request.answered)
      fail("line 100 was read while its holder from before the core reset was not yet invalidated");
    host.release_core(5, 1);
    wait_init(0);
    wait_posts();
    drain();
    if (host.snoops_to_line[100] - snoops < 64)
      fail($sformatf("the first clear of line 100 after a core reset sent %0d snoops, expected 64",
                     host.snoops_to_line[100] - snoops));
    wait_line(9, 100);

    // (b) bank 2: a parked line's entry is released while writes wait for entries
    for (int i = 0; i < 40; i++)
      enable_queue(8 + i, 202 + 4 * i, 1, i == 39);
    make_sharer(40, 202, 1);
    post_one(0, 8);
    core_cycles(40);
    requests.delete();
    for (int c = 10; c < 30; c++)
      requests.push_back(host.read(c, 202, c % 4 == 0 ? REQ_READ_ONCE : REQ_READ_SHARED, c % 2));
    for (int i = 1; i < 38; i++)
      make_sharer(40 + i < CORES ? 40 + i : i, 202 + 4 * i, i < 37);
    for (int i = 1; i < 39; i++)
      post_one((8 + i) % 4, 8 + i);
    core_cycles(100);
    host.release_core(40, 1);
    core_cycles(200);
    foreach (requests[i])
      if (requests[i] == null || !requests[i].answered || requests[i].version_high != reference.last_version(202))
        fail($sformatf("parked read %0d of line 202 is not answered with the new data", i));
    for (int i = 1; i < 38; i++)
      host.release_core(40 + i < CORES ? 40 + i : i, 1, i);
    drain();

    // (c) INIT holds until a core's copy from the queue's earlier use is invalidated
    enable_queue(1, 300, 2);
    for (int i = 0; i < 5; i++)
      post_one(1, 1);
    wait_posts();
    wait_line(6, 301);
    make_sharer(7, 301, 1);
    disable_queue(1);
    enable_queue(1, 300, 2, 0);
    for (int i = 0; i < 2; i++)
      post_one(1, 1);
    for (int i = 0; i < 4; i++) begin
      core_cycles(60);
      reg_read(REG_QUEUE_BASE + 16'(8 * 1 + 4), value);
      if (value[12] !== 1'b1 || value[9:0] !== 0)
        fail($sformatf("QSTAT[1] reads %h while a core still holds line 301", value));
    end
    read_and_wait(8, 300, REQ_READ_ONCE, 0, 0, 1, request);
    if (request != null && request.answered && request.version_high != clear_version[300])
      fail("a post to a queue that is initializing landed before the initialization ended");
    host.release_core(7, 1);
    wait_init(1);
    wait_posts();
    drain();
    wait_line(8, 300);

    case_final_snpresp_and_read();
    case_replay_meets_new_entry();
    case_credit_after_drain();
    case_readshared_without_compack();
    case_error_dbid_zero();
    final_reads();
    check_drops();
    case_reset_with_write_in_flight();
    final_reads();
    check_drops();
    check_credits_full();
  endtask

  // directed cases from the protocol models' counterexamples

  int case_errors;

  task automatic case_start();
    case_errors = host.errors + bench_errors;
  endtask

  function automatic void case_passed(string name);
    if (host.errors + bench_errors == case_errors)
      $display("case %s passed (tests/cases/%s.txt)", name, name);
  endfunction

  task automatic wait_held_snoop(int core, int g, int limit = 400);
    int tries = 0;
    while (!host.snpresp_held(core, g) && tries < limit) begin
      @(negedge core_clk);
      tries++;
    end
    if (!host.snpresp_held(core, g))
      fail($sformatf("no snoop of core %0d for line %0d arrived", core, g));
  endtask

  task automatic wait_answered(host_request request, string what, int limit = 400);
    int tries = 0;
    while (request != null && !request.answered && tries < limit) begin
      @(negedge core_clk);
      tries++;
    end
    if (request == null || !request.answered)
      fail($sformatf("%s is never answered", what));
  endtask

  task automatic wait_follow(string what, output host_request request, input int limit = 400);
    int tries = 0;
    while ((host.follow_request == null || !host.follow_request.answered) && tries < limit) begin
      @(negedge core_clk);
      tries++;
    end
    request = host.follow_request;
    if (request == null || !request.answered)
      fail($sformatf("%s is never answered", what));
  endtask

  task automatic wait_snoops(int g, int count, int limit = 400);
    int tries = 0;
    while (host.snoops_to_line[g] < count && tries < limit) begin
      @(negedge core_clk);
      tries++;
    end
  endtask

  // Sixteen ReadOnce with ExpCompAck whose CompAcks are kept back take every
  // tracker entry of the line's bank.
  task automatic fill_tracker(int g, output host_request fill[$]);
    fill.delete();
    for (int c = 10; c < 26; c++) begin
      host.hold_compack[c] = 1;
      fill.push_back(host.read(c, g, REQ_READ_ONCE, 1, 0));
    end
    wait_answers(fill, $sformatf("reads that fill the tracker of bank %0d", bank_of(g)));
  endtask

  task automatic release_tracker();
    for (int c = 10; c < 26; c++)
      host.release_core(c, 0);
  endtask

  // Reads and SnpResps take equally long from the pins to the bank's B1
  // stage. A SnpResp in B1 in cycle t releases its entry in B2 in cycle t+1,
  // so a read sent one cycle behind it at the pins meets the release, and a
  // read sent one cycle ahead of it reaches B1 in cycle t-1.
  task automatic case_final_snpresp_and_read();
    int g = 400;
    int q = 60;
    int snoops;
    int snpresp_cycle;
    host_request request;
    case_start();
    enable_queue(q, g, 1);
    make_sharer(0, g, 1);

    // core 0 reads again right behind its own final SnpResp, so its read
    // meets the release and must be served, not parked
    for (int gap = 1; gap <= 3; gap++) begin
      snoops = host.snoops_to_line[g];
      post_one(q % 4, q);
      wait_held_snoop(0, g);
      if (host.snoops_to_line[g] - snoops != 1)
        fail($sformatf("a post to line %0d held by core 0 alone sent %0d snoops", g, host.snoops_to_line[g] - snoops));
      host.read_after_snpresp(0, g, REQ_READ_SHARED, 1, gap);
      void'(host.release_line(0, g));
      wait_follow($sformatf("read of line %0d sent %0d cycles after the last SnpResp", g, gap), request);
      if (request != null && request.answered) begin
        if (request.version_high != reference.last_version(g))
          fail($sformatf("read of line %0d sent %0d cycles after the last SnpResp returns version %0d, expected %0d",
                         g, gap, request.version_high, reference.last_version(g)));
        wait_delivered(request);
      end
      core_cycles(12);
    end

    // the entry and its credit are free again, so the next write allocates
    snoops = host.snoops_to_line[g];
    post_one(q % 4, q);
    wait_held_snoop(0, g);
    if (host.snoops_to_line[g] - snoops != 1)
      fail($sformatf("a write after the released entry sent %0d snoops of line %0d", host.snoops_to_line[g] - snoops, g));

    // other order: another core reads just before the SnpResp, parks and is replayed
    for (int lead = 1; lead <= 3; lead++) begin
      if (lead > 1) begin
        make_sharer(0, g, 1);
        post_one(q % 4, q);
        wait_held_snoop(0, g);
      end
      void'(host.release_line(0, g, 4));
      snpresp_cycle = cycle + 4;
      request = host.read(20 + lead, g, REQ_READ_SHARED, 1, 4 - lead);
      wait_answered(request, $sformatf("read of line %0d sent %0d cycles before the last SnpResp", g, lead));
      if (request != null && request.answered) begin
        if (request.answer_cycle <= snpresp_cycle || request.version_high != reference.last_version(g))
          fail($sformatf("read of line %0d sent %0d cycles before the last SnpResp is answered in cycle %0d with version %0d",
                         g, lead, request.answer_cycle, request.version_high));
        wait_delivered(request);
      end
      core_cycles(12);
    end
    host.hold_snpresp[0] = 0;
    drain();
    case_passed("model_final_snpresp_and_read");
  endtask

  task automatic case_replay_meets_new_entry();
    int g = 401;
    int q = 61;
    host_request parked;
    host_request again;
    host_request fill[$];
    case_start();
    enable_queue(q, g, 1);
    make_sharer(1, g, 1);

    // entry E0 snoops core 1, and core 0's read parks on it
    post_one(q % 4, q);
    wait_held_snoop(1, g);
    read_and_wait(0, g, REQ_READ_SHARED, 1, 0, 0, parked);
    fill_tracker(301, fill);
    if (parked == null || parked.answered)
      fail($sformatf("read of line %0d is answered while core 1 still holds the line", g));

    // Core 1's read meets the release and is served, and sets its sharer
    // bit again. Core 0's replay needs a tracker entry, so it stays in place
    // and E0 drains.
    host.read_after_snpresp(1, g, REQ_READ_SHARED, 0, 1);
    void'(host.release_line(1, g));
    wait_follow($sformatf("core 1's read of line %0d after its SnpResp", g), again);
    if (again != null && again.answered && again.version_high != reference.last_version(g))
      fail($sformatf("core 1's read of line %0d returns version %0d, expected %0d", g, again.version_high, reference.last_version(g)));
    core_cycles(12);
    if (parked != null && parked.answered)
      fail("core 0's replay went ahead with every tracker entry live");

    // the second write finds E0 draining and allocates E1 for core 1
    post_one(q % 4, q);
    wait_held_snoop(1, g);
    release_tracker();
    core_cycles(100);
    if (parked != null && parked.answered)
      fail($sformatf("core 0's replay of line %0d is served while core 1 may hold the line without the second entry", g));
    void'(host.release_line(1, g));
    host.hold_snpresp[1] = 0;
    if (parked != null) begin
      wait_delivered(parked);
      if (parked.version_high != reference.last_version(g))
        fail($sformatf("core 0's replay of line %0d returns version %0d, expected %0d with both entries",
                       g, parked.version_high, reference.last_version(g)));
    end
    drain();
    case_passed("model_replay_meets_new_entry");
  endtask

  // Thirty-two lines of bank 2 (queues 9 to 40) take every pending entry.
  // An entry returns its credit once its parked list is empty, and a read
  // that waits in the replay register no longer counts, so a third read is
  // parked to keep E0's list from emptying while the tracker is full.
  task automatic case_credit_after_drain();
    int a_line = 206;
    int a_queue = 9;
    int lines[$];
    int snoops_before[32];
    int live = 0;
    int version_one;
    int snoops;
    host_request first;
    host_request second;
    host_request third;
    host_request fill[$];
    case_start();
    for (int i = 0; i < 32; i++)
      lines.push_back(a_line + 4 * i);
    share_lines(0, lines, 1);
    foreach (lines[i])
      snoops_before[i] = host.snoops_to_line[lines[i]];

    // E0 on line A with three parked reads, then every other entry taken
    post_one(a_queue % 4, a_queue);
    wait_held_snoop(0, a_line);
    version_one = reference.last_version(a_line);
    first = host.read(1, a_line, REQ_READ_SHARED, 0, 0);
    second = host.read(2, a_line, REQ_READ_SHARED, 1, 0);
    third = host.read(3, a_line, REQ_READ_ONCE, 0, 0);
    for (int i = 1; i < 32; i++)
      post_one((a_queue + i) % 4, a_queue + i);
    wait_posts();
    core_cycles(150);
    foreach (lines[i])
      live += host.snoops_to_line[lines[i]] > snoops_before[i];
    if (live != PENDING_ENTRIES)
      fail($sformatf("bank 2 snooped %0d written lines at once, expected %0d", live, PENDING_ENTRIES));
    fill_tracker(358, fill);
    if (first.answered || second.answered || third.answered)
      fail($sformatf("a read of line %0d is answered while its entry awaits a SnpResp", a_line));

    // The last SnpResp of E0 replays core 1's read. Core 2's replay waits for
    // a tracker entry and core 3's read stays parked behind it, so E0 drains
    // and still holds its credit.
    void'(host.release_line(0, a_line));
    wait_answered(first, $sformatf("core 1's parked read of line %0d", a_line));
    if (first.version_high != version_one)
      fail($sformatf("core 1's replay of line %0d returns version %0d, expected %0d", a_line, first.version_high, version_one));
    core_cycles(12);
    snoops = host.snoops_to_line[a_line];
    post_one(a_queue % 4, a_queue);
    core_cycles(100);
    if (host.snoops_to_line[a_line] != snoops)
      fail($sformatf("a write of line %0d left the post engine while every entry of bank 2 was live or draining", a_line));
    if (second.answered || third.answered)
      fail("a replay went ahead with every tracker entry live");

    // E0 frees with its last parked read, and only then does the write go
    release_tracker();
    wait_answered(second, $sformatf("core 2's parked read of line %0d", a_line));
    if (second.version_high != version_one)
      fail($sformatf("core 2's replay of line %0d returns version %0d, expected %0d before the waiting write",
                     a_line, second.version_high, version_one));
    wait_answered(third, $sformatf("core 3's parked read of line %0d", a_line));
    if (third.version_high != version_one && third.version_high != reference.last_version(a_line))
      fail($sformatf("core 3's replay of line %0d returns version %0d", a_line, third.version_high));
    wait_snoops(a_line, snoops + 2);
    core_cycles(20);
    if (host.snoops_to_line[a_line] - snoops != 2)
      fail($sformatf("the waiting write of line %0d sent %0d snoops, expected 2 (cores 1 and 2)",
                     a_line, host.snoops_to_line[a_line] - snoops));
    host.release_core(0, 1);
    drain();
    case_passed("model_credit_after_drain");
  endtask

  task automatic case_readshared_without_compack();
    int g = 403;
    int q = 62;
    int tries = 0;
    int snoops;
    host_request raced;
    host_request fresh;
    case_start();
    enable_queue(q, g, 1);

    // the link holds core 1's CompData back, so the snoop overtakes it
    host.data_delay[1] = 80;
    raced = host.read(1, g, REQ_READ_SHARED, 0, 0);
    wait_answered(raced, "core 1's ReadShared without ExpCompAck");
    post_one(q % 4, q);
    while (raced != null && !raced.poisoned && tries < 60) begin
      @(negedge core_clk);
      tries++;
    end
    if (raced == null || !raced.poisoned)
      fail($sformatf("the snoop of line %0d did not reach core 1 ahead of its CompData", g));
    read_and_wait(0, g, REQ_READ_SHARED, 1, 0, 1, fresh);
    if (fresh != null) begin
      wait_delivered(fresh);
      if (fresh.version_high != reference.last_version(g))
        fail($sformatf("core 0 reads version %0d of line %0d, expected %0d", fresh.version_high, g, reference.last_version(g)));
    end
    if (raced != null && raced.delivered)
      fail("core 1's CompData arrived before core 0's, so the case did not race");

    // core 1 uses the old data once and keeps no copy
    if (raced != null) begin
      wait_delivered(raced, 200);
      if (raced.version_high >= reference.last_version(g))
        fail($sformatf("core 1's raced CompData holds version %0d, expected the line before the post", raced.version_high));
      if (host.hold[1][g] != 0)
        fail($sformatf("core 1 keeps the raced copy of line %0d", g));
    end
    host.data_delay[1] = 0;

    // core 1's SnpResp cleared its sharer bit, so only core 0 is snooped now
    snoops = host.snoops_to_line[g];
    post_one(q % 4, q);
    wait_posts();
    drain();
    if (host.snoops_to_line[g] - snoops != 1)
      fail($sformatf("a post to line %0d held by core 0 alone sent %0d snoops", g, host.snoops_to_line[g] - snoops));
    read_line(1, g, REQ_READ_SHARED, 0);
    drain();
    case_passed("model_readshared_without_compack");
  endtask

  task automatic case_error_dbid_zero();
    int g = 404;
    int q = 63;
    int snoops;
    int answered = 0;
    bit [47:0] outside;
    host_request holder;
    host_request responses[$];
    host_request pool[$];
    case_start();
    enable_queue(q, g, 1);
    outside = {reference.winbase + 32'd1, 10'(g), 6'b0};

    // core 2's sharing read keeps a bank 0 tracker entry live
    host.hold_compack[2] = 1;
    read_and_wait(2, g, REQ_READ_SHARED, 1, 0, 1, holder);
    if (holder != null)
      wait_delivered(holder);

    // error responses with and without ExpCompAck, each CompAck sent at once
    responses.push_back(host.issue(1, REQ_READ_SHARED, outside, 1));
    responses.push_back(host.issue(3, 6'h07, reference.line_address(g), 1));
    responses.push_back(host.issue(4, REQ_READ_SHARED, outside, 0));
    responses.push_back(host.issue(5, 6'h07, reference.line_address(g), 0));
    wait_answers(responses, "error responses");
    foreach (responses[i])
      if (responses[i] != null && responses[i].expack && (responses[i].dbid[7] != 1 || responses[i].dbid[6:3] != 0))
        fail($sformatf("error response to core %0d carries DBID %h, not a pool entry", responses[i].core, responses[i].dbid));
    core_cycles(30);
    check_drops();

    // the tracker entry still blocks the snoop of core 2
    snoops = host.snoops_to_line[g];
    post_one(q % 4, q);
    core_cycles(100);
    if (host.snoops_to_line[g] != snoops)
      fail($sformatf("line %0d was snooped while core 2 still owes its CompAck", g));
    host.release_core(2, 0);
    wait_snoops(g, snoops + 1);
    if (host.snoops_to_line[g] != snoops + 1)
      fail($sformatf("the write of line %0d sent %0d snoops after core 2's CompAck, expected 1", g, host.snoops_to_line[g] - snoops));

    // both CompAcks freed their pool entries, so all eight are free
    for (int c = 30; c < 38; c++) begin
      host.hold_compack[c] = 1;
      pool.push_back(host.issue(c, 6'h07, reference.line_address(g), 1));
    end
    core_cycles(150);
    foreach (pool[i])
      answered += pool[i] != null && pool[i].answered;
    if (answered != 8)
      fail($sformatf("%0d of 8 error responses with ExpCompAck answered, so the pool was not all free", answered));
    for (int c = 30; c < 38; c++)
      host.release_core(c, 0);
    drain();
    check_drops();
    case_passed("model_error_dbid_zero");
  endtask

  // The write of line 413 still waits for core 1's SnpResp when the core
  // domain is reset. Software then enables the queue again and reads only
  // after INIT has fallen.
  task automatic case_reset_with_write_in_flight();
    int g = 413;
    int q = 64;
    int snoops;
    host_request request;
    case_start();
    enable_queue(q, g, 1);
    post_one(q % 4, q);
    wait_posts();
    drain();
    make_sharer(1, g, 1);
    post_one(q % 4, q);
    wait_held_snoop(1, g);

    pulse_core_reset(12);
    wait_core_ready();
    reg_write(REG_WINBASE, 32'h0000_0321);
    if (host.hold[1][g] == 0 || host.hold_version[1][g] >= reference.last_version(g))
      fail($sformatf("core 1 does not hold the old line %0d across the core reset", g));

    host.hold_snpresp[1] = 0;
    snoops = host.snoops_to_line[g];
    enable_queue(q, g, 1);
    if (host.snoops_to_line[g] - snoops != CORES)
      fail($sformatf("the clear of line %0d after the core reset sent %0d snoops, expected %0d",
                     g, host.snoops_to_line[g] - snoops, CORES));
    if (host.hold[1][g] != 0)
      fail($sformatf("core 1 still holds line %0d after INIT fell", g));
    read_and_wait(0, g, REQ_READ_SHARED, 1, 0, 1, request);
    if (request != null) begin
      wait_delivered(request);
      if (request.version_high != reference.last_version(g))
        fail($sformatf("core 0 reads version %0d of line %0d after the enable, expected the cleared line", request.version_high, g));
    end
    drain();
    case_passed("model_reset_with_write_in_flight");
  endtask

  // helpers for the table and post engine runs

  // one-line queues, numbered from first_qid in line order
  task automatic enable_line_queues(int first, int count, int first_qid);
    for (int g = first; g < first + count; g++)
      enable_queue(first_qid + g - first, g, 1, g == first + count - 1);
    for (int g = first; g < first + count; g++)
      if (host.line_floor[g] < clear_version[g])
        host.line_floor[g] = clear_version[g];
  endtask

  task automatic wait_answers(host_request requests[$], string what, int limit = 2000);
    int start_cycle = cycle;
    bit done;
    do begin
      done = 1;
      foreach (requests[i])
        if (requests[i] != null && !requests[i].delivered)
          done = 0;
      if (!done)
        @(negedge core_clk);
    end while (!done && cycle - start_cycle < limit);
    if (!done)
      fail($sformatf("%s are never all delivered", what));
  endtask

  // one core reads every line, and may keep its SnpResps back afterwards
  task automatic share_lines(int core, int lines[$], bit hold_back);
    host_request requests[$];
    foreach (lines[i]) begin
      host_request request;
      read_and_wait(core, lines[i], REQ_READ_SHARED, 0, 0, 0, request);
      requests.push_back(request);
    end
    wait_answers(requests, $sformatf("sharing reads of core %0d", core));
    core_cycles(12);
    host.hold_snpresp[core] = hold_back;
  endtask

  function automatic bit [5:0] sharing_opcode(int n);
    case (n % 3)
      0: return REQ_READ_SHARED;
      1: return REQ_READ_CLEAN;
      default: return REQ_READ_NOT_SHARED_DIRTY;
    endcase
  endfunction

  // Sixteen sharing reads of one bank keep their CompAcks, so every tracker
  // entry is live and blocks the snoop of its own core and line. A ReadOnce
  // then passes, the lines are written, and the CompAcks return one by one,
  // in read order or with each pair swapped. The snoops go out in write
  // order, so a swapped pair shows a CompAck that frees another core's entry.
  task automatic tracker_sweep(int b, bit swapped);
    int lines[16];
    int cores[16];
    int reader = (16 * b + 16) % CORES;
    int answered = 0;
    host_request requests[$];
    host_request request;
    for (int k = 0; k < 16; k++) begin
      lines[k] = 4 * k + b;
      cores[k] = 16 * b + k;
    end
    for (int k = 0; k < 16; k++) begin
      host.hold_compack[cores[k]] = 1;
      requests.push_back(host.read(cores[k], lines[k], sharing_opcode(k), 1, k));
    end
    wait_answers(requests, $sformatf("bank %0d reads that keep their CompAcks", b));
    foreach (requests[i])
      answered += requests[i] != null && requests[i].answered;
    if (answered != 16)
      fail($sformatf("bank %0d answered %0d of 16 reads with ExpCompAck", b, answered));
    read_and_wait(cores[0], 64 + b, REQ_READ_ONCE, 0, 0, 1, request);

    for (int k = 0; k < 16; k++)
      post_one(k % 4, lines[k]);
    core_cycles(150);

    // The first line's only sharer waits for its CompAck, so it is not yet
    // snooped and a SnpResp from it names no snooped entry, whatever the
    // entry. A read of the line must wait for the real SnpResp.
    for (int entry = 0; entry < 32; entry++) begin
      host.inject_response(cores[0], {2'(b), 1'b0, 5'(entry)}, RSP_SNP_RESP);
      reference.count_drop(DROP_SNPRESP, 1);
    end
    core_cycles(50);
    request = host.read(reader, lines[0], REQ_READ_ONCE, 0, 0);
    core_cycles(60);
    if (request == null || request.answered)
      fail($sformatf("line %0d was read while its sharer had not been snooped", lines[0]));

    for (int k = 0; k < 16; k++) begin
      host.release_core(cores[swapped ? k ^ 1 : k], 0);
      core_cycles(24);
    end
    drain(4000);
    check_drops();
  endtask

  // Forty writes to lines that one core holds take every pending entry of
  // the bank, and two reads park on each entry. A second round must find
  // every entry and credit back.
  task automatic fill_and_park(int b);
    int holder = 60 + b;
    int lines[$];
    int snooped[$];
    int snoops_before[40];
    host_request parked[$];
    for (int i = 0; i < 40; i++)
      lines.push_back(4 * i + b);
    for (int round = 0; round < 2; round++) begin
      share_lines(holder, lines, 1);
      foreach (lines[i])
        snoops_before[i] = host.snoops_to_line[lines[i]];
      foreach (lines[i])
        post_one(i % 4, lines[i]);
      core_cycles(300);
      snooped.delete();
      foreach (lines[i])
        if (host.snoops_to_line[lines[i]] > snoops_before[i])
          snooped.push_back(lines[i]);
      if (snooped.size() != PENDING_ENTRIES)
        fail($sformatf("round %0d: bank %0d snooped %0d written lines at once, expected %0d",
                       round, b, snooped.size(), PENDING_ENTRIES));

      parked.delete();
      foreach (snooped[i])
        for (int n = 0; n < 2; n++) begin
          int core = (2 * i + n + 7 * round) % 60;
          parked.push_back(host.read(core, snooped[i], n == 0 ? REQ_READ_ONCE : sharing_opcode(i), (i + n + round) % 2, 0));
        end
      core_cycles(150);
      foreach (parked[i])
        if (parked[i] != null && parked[i].answered)
          fail($sformatf("read of line %0d by core %0d answered while its line awaits a SnpResp",
                         parked[i].g, parked[i].core));

      host.release_spread(holder, 3);
      drain(4000);
      foreach (parked[i])
        if (parked[i] == null || parked[i].version_high != reference.last_version(parked[i].g))
          fail($sformatf("parked read %0d of bank %0d did not return the new line", i, b));
    end
  endtask

  // Lines with exactly two sharers, core 0 and core c, for every c. Core c
  // keeps its CompAck until the snoop of core 0 has gone, so the scan of the
  // line must wait with one core left.
  task automatic pair_sweep(int b);
    for (int batch = 0; batch < 4; batch++) begin
      int count = batch == 3 ? 15 : 16;
      int snoops_before[16];
      host_request requests[$];
      for (int i = 0; i < count; i++)
        post_one(i % 4, 4 * i + b);
      wait_posts();
      drain(4000);
      for (int i = 0; i < count; i++) begin
        host_request request;
        int core = 1 + 16 * batch + i;
        read_and_wait(0, 4 * i + b, REQ_READ_SHARED, 0, 0, 0, request);
        requests.push_back(request);
        host.hold_compack[core] = 1;
        read_and_wait(core, 4 * i + b, sharing_opcode(i), 1, 0, 0, request);
        requests.push_back(request);
      end
      wait_answers(requests, "reads of two sharers");
      core_cycles(12);
      for (int i = 0; i < count; i++)
        snoops_before[i] = host.snoops_to_line[4 * i + b];
      for (int i = 0; i < count; i++)
        post_one(i % 4, 4 * i + b);
      wait_posts();
      for (int i = 0; i < count; i++) begin
        core_cycles(20);
        host.release_core(1 + 16 * batch + i, 0);
      end
      for (int tries = 0; tries < 2000; tries++) begin
        bit done = 1;
        for (int i = 0; i < count; i++)
          done &= host.snoops_to_line[4 * i + b] - snoops_before[i] >= 2;
        if (done)
          break;
        @(negedge core_clk);
      end
      drain(4000);
      for (int i = 0; i < count; i++)
        if (host.snoops_to_line[4 * i + b] - snoops_before[i] != 2)
          fail($sformatf("a write to line %0d held by cores 0 and %0d sent %0d snoops",
                         4 * i + b, 1 + 16 * batch + i, host.snoops_to_line[4 * i + b] - snoops_before[i]));
    end
  endtask

  // Forty SnpResps come back to back while a stream of writes goes to the
  // same bank, so the bank's acknowledge queue fills and drains.
  task automatic ack_burst(int b);
    int target = 80 + b;
    int stream = 84 + b;
    bit [127:0] value;
    int held;
    int tries = 0;
    host_request requests[$];
    host_request request;
    post_one(0, stream);
    wait_posts();
    drain(4000);
    for (int c = 0; c < 40; c++) begin
      read_and_wait(c, target, sharing_opcode(c), 0, 0, 0, request);
      requests.push_back(request);
    end
    wait_answers(requests, "reads of the burst line");
    core_cycles(12);
    for (int c = 0; c < 40; c++)
      host.hold_snpresp[c] = 1;
    post_one(0, target);
    do begin
      held = 0;
      for (int c = 0; c < 40; c++)
        held += host.held_responses(c, 1);
      core_cycles(1);
      tries++;
    end while (held < 40 && tries < 1000);
    if (held < 40)
      fail($sformatf("only %0d of 40 snoops of line %0d were sent", held, target));
    // every port posts the same entry, so their order does not change the line
    value = new_entry(0, stream);
    for (int i = 0; i < 64; i++)
      port[i % 4].offer(8'(stream), value);
    core_cycles(4);
    for (int c = 0; c < 40; c++)
      host.release_core(c, 1);
    wait_posts();
    drain(4000);
    read_and_wait(41, target, REQ_READ_ONCE, 0, 0, 1, request);
    if (request != null && request.version_high != reference.last_version(target))
      fail($sformatf("line %0d does not show its write after the SnpResp burst", target));
  endtask

  // Eight writes in a row to a line with two sharers snoop each sharer once.
  // All four ports post the same entry, so the order between ports does not
  // change the line.
  task automatic join_burst(int b);
    int g = 88 + b;
    int snoops;
    bit [127:0] value = new_entry(b, g);
    post_one(0, g);
    wait_posts();
    drain(4000);
    make_sharer(45, g, 0);
    make_sharer(46, g, 0);
    snoops = host.snoops_to_line[g];
    for (int i = 0; i < 8; i++)
      port[i % 4].offer(8'(g), value);
    wait_posts();
    drain(4000);
    if (host.snoops_to_line[g] - snoops != 2)
      fail($sformatf("eight writes in a row to line %0d with two sharers sent %0d snoops", g, host.snoops_to_line[g] - snoops));
  endtask

  // The last SnpResp of one line clear is timed, over several runs, to meet
  // a clear without sharers in the same bank.
  task automatic clear_overlap();
    int q = 200;
    host.delivery_delay_max = 0;
    host.response_delay_max = 0;
    for (int g = 0; g < 64; g++)
      disable_queue(g);
    enable_queue(q, 0, 64);
    for (int delay = 0; delay < 6; delay++) begin
      bit [3:0] released = 0;
      int tries = 0;
      disable_queue(q);
      for (int b = 0; b < 4; b++)
        make_sharer(50 + b, b, 1);
      enable_queue(q, 0, 64, 0);
      while (released != 4'b1111 && tries < 400) begin
        for (int b = 0; b < 4; b++)
          if (!released[b] && host.held_responses(50 + b, 1) > 0) begin
            host.release_core(50 + b, 1, delay);
            released[b] = 1;
          end
        @(negedge core_clk);
        tries++;
      end
      if (released != 4'b1111)
        fail($sformatf("the clears of queue %0d snooped only banks %b", q, released));
      wait_init(q, 4000);
    end
    host.delivery_delay_max = 5;
    host.response_delay_max = 3;
  endtask

  // bank cycles shared by writes, reads, replays and CompAcks

  // Ports marked here keep a post to their queue offered in every cycle.
  bit [3:0] stream_port;
  bit [7:0] stream_qid[4];

  always @(posedge core_clk)
    for (int p = 0; p < 4; p++)
      if (stream_port[p])
        while (port[p].waiting() < 2)
          post_one(p, int'(stream_qid[p]));

  // posts taken at the ports in the next 'cycles' cycles
  task automatic count_posts(int cycles, output int taken);
    int first;
    @(posedge core_clk);
    first = posts_taken;
    repeat (cycles) @(posedge core_clk);
    taken = posts_taken - first;
  endtask

  // A read or replay waits at most this many cycles behind writes, on top
  // of its latency in an idle bank.
  function automatic int read_wait_cycles();
    return 47;
  endfunction

  function automatic void check_wait(host_request request, string what, int from_cycle, int quiet, string beside);
    int limit = quiet + read_wait_cycles();
    if (request == null || !request.sent)
      fail($sformatf("%s never went out on RXREQ", what));
    else if (!request.answered)
      fail($sformatf("%s got no CompData in %0d cycles while %s, the bound is %0d cycles (%0d in an idle bank and %0d behind writes)",
                     what, cycle - from_cycle, beside, limit, quiet, read_wait_cycles()));
    else if (request.answer_cycle - from_cycle > limit)
      fail($sformatf("%s waited %0d cycles for its CompData while %s, the bound is %0d cycles (%0d in an idle bank and %0d behind writes)",
                     what, request.answer_cycle - from_cycle, beside, limit, quiet, read_wait_cycles()));
    else
      $display("%s answered in %0d cycles while %s (%0d in an idle bank)", what, request.answer_cycle - from_cycle, beside, quiet);
  endfunction

  // While no read waits, four ports posting into one bank keep one post per cycle.
  task automatic check_post_rate(int cycles, string when);
    int taken;
    count_posts(cycles, taken);
    if (taken != cycles)
      fail($sformatf("%0d posts taken in %0d cycles %s, expected one per cycle", taken, cycles, when));
  endtask

  // Ports 0 to ports-1 post in every cycle into one-line queues of bank 3
  // (queues 10 to 13 on lines 0x003, 0x007, 0x00B and 0x00F). In stream
  // cycle 100 a ReadOnce of line 0x013 in bank 3 arrives, and in cycle 101
  // one of line 0x010 in bank 0. Each read's latency is first taken with
  // no posts.
  task automatic reads_beside_writes(int ports);
    host_request bank3;
    host_request bank0;
    int quiet3;
    int quiet0;
    int start_cycle;
    string beside = ports == 1 ? "port 0 alone posted into bank 3 in every cycle"
                               : $sformatf("%0d ports posted into bank 3 in every cycle", ports);
    read_and_wait(20, 'h013, REQ_READ_ONCE, 0, 0, 1, bank3);
    read_and_wait(21, 'h010, REQ_READ_ONCE, 0, 0, 1, bank0);
    quiet3 = bank3 == null ? 0 : bank3.answer_cycle - bank3.sent_cycle;
    quiet0 = bank0 == null ? 0 : bank0.answer_cycle - bank0.sent_cycle;
    drain();

    for (int p = 0; p < ports; p++)
      stream_qid[p] = 8'(10 + p);
    @(negedge core_clk);
    start_cycle = cycle;
    stream_port = 4'((1 << ports) - 1);
    core_cycles(20);
    if (ports == 4)
      check_post_rate(70, "before the reads");
    while (cycle < start_cycle + 100)
      @(negedge core_clk);
    bank3 = host.read(20, 'h013, REQ_READ_ONCE, 0, 0);
    @(negedge core_clk);
    bank0 = host.read(21, 'h010, REQ_READ_ONCE, 0, 0);
    while (!(bank3 != null && bank3.answered && bank0 != null && bank0.answered) && cycle < start_cycle + 1100)
      @(negedge core_clk);
    check_wait(bank3, "ReadOnce of line 0x013 in bank 3", bank3 == null ? cycle : bank3.sent_cycle, quiet3, beside);
    check_wait(bank0, "ReadOnce of line 0x010 in bank 0", bank0 == null ? cycle : bank0.sent_cycle, quiet0, beside);
    if (ports == 4 && bank3 != null && bank3.answered) begin
      core_cycles(40);
      check_post_rate(400, "after the reads were answered");
    end
    stream_port = 0;
    wait_posts();
    wait_answered(bank3, "ReadOnce of line 0x013 after the posts stopped", 4000);
    drain();
  endtask

  // A ReadOnce of line 0x013 parks on the pending entry of a write that
  // waits for core 5's SnpResp. With 'stream' the SnpResp comes while four
  // ports post into bank 3 in every cycle. Gives the cycles from the SnpResp
  // at the pins to the replay's CompData, or -1.
  task automatic park_and_replay(bit stream, int quiet, output int latency);
    int g = 'h013;
    int snpresp_cycle;
    int tries = 0;
    host_request parked;
    make_sharer(5, g, 1);
    post_one(1, 1);
    wait_held_snoop(5, g);
    parked = host.read(22, g, REQ_READ_ONCE, 0, 0);
    core_cycles(40);
    if (parked == null || parked.answered)
      fail("ReadOnce of line 0x013 was answered while its line awaits core 5's SnpResp");

    if (stream) begin
      for (int p = 0; p < 4; p++)
        stream_qid[p] = 8'(10 + p);
      stream_port = 4'b1111;
      core_cycles(100);
    end
    void'(host.release_line(5, g));
    while (host.snpresp_pending[5][g] != 0 && tries < 100) begin
      @(posedge core_clk);
      tries++;
    end
    snpresp_cycle = cycle;
    while (parked != null && !parked.answered && cycle - snpresp_cycle < 1000)
      @(negedge core_clk);
    latency = parked != null && parked.answered ? parked.answer_cycle - snpresp_cycle : -1;
    if (parked != null && parked.answered && parked.version_high != reference.last_version(g))
      fail($sformatf("the parked read of line 0x013 returned version %0d, expected the written line, version %0d",
                     parked.version_high, reference.last_version(g)));
    if (stream) begin
      check_wait(parked, "ReadOnce of line 0x013 parked on its pending entry", snpresp_cycle, quiet,
                 "4 ports posted into bank 3 in every cycle");
      if (latency >= 0) begin
        core_cycles(40);
        check_post_rate(400, "after the replay was answered");
      end
    end
    stream_port = 0;
    wait_posts();
    host.hold_snpresp[5] = 0;
    wait_answered(parked, "the parked read of line 0x013", 4000);
    drain();
  endtask

  task automatic reads_beside_write_stream();
    int quiet;
    int latency;
    enable_queue(0, 'h010, 1);
    enable_queue(1, 'h013, 1);
    for (int p = 0; p < 4; p++)
      enable_queue(10 + p, 3 + 4 * p, 1);
    reads_beside_writes(4);
    park_and_replay(0, 0, quiet);
    park_and_replay(1, quiet, latency);
    reads_beside_writes(1);
    disable_queue(0);
    disable_queue(1);
    for (int p = 0; p < 4; p++)
      disable_queue(10 + p);
  endtask

  // Twelve reads wait at the link in every cycle, all to the sixteen bank 0
  // lines of a 64-line queue that was written full. They alternate ReadShared
  // and ReadOnce, seven in ten carry ExpCompAck, and each CompAck leaves one
  // or two cycles after its CompData. Counted from READ_RATE_START cycles
  // after the first read, the bank must send one CompData per cycle.
  localparam int READ_RATE_START = 40;
  localparam int READ_RATE_CYCLES = 2000;

  task automatic read_rate_with_compacks();
    int q = 220;
    int base = 512;
    int lines[16];
    int issued = 0;
    int candidate = 0;
    int first = 0;
    int answered;
    enable_queue(q, base, 64);
    for (int i = 0; i < 256; i++)
      post_one(i % 4, q);
    wait_posts();
    drain();
    for (int k = 0; k < 16; k++)
      lines[k] = base + 4 * k;

    host.request_delay_max = 0;
    host.delivery_delay_max = 0;
    host.response_delay_max = 1;
    for (int t = 0; t <= READ_RATE_START + READ_RATE_CYCLES; t++) begin
      @(posedge core_clk);
      if (t == READ_RATE_START)
        first = host.dat_flits;
      for (int tries = 0; tries < 1024 && host.request_queue.size() < 12; tries++) begin
        int core = candidate % CORES;
        int g = lines[(candidate / CORES + candidate) % 16];
        candidate++;
        if (host.can_issue(core, g)) begin
          void'(host.read(core, g, issued % 2 ? REQ_READ_ONCE : REQ_READ_SHARED, issued % 10 < 7, 0));
          issued++;
        end
      end
    end
    answered = host.dat_flits - first;
    if (answered != READ_RATE_CYCLES)
      fail($sformatf("%0d CompData in %0d cycles from reads kept queued to bank 0, half ReadShared, seven in ten with ExpCompAck and CompAck one or two cycles after CompData, expected %0d",
                     answered, READ_RATE_CYCLES, READ_RATE_CYCLES));
    else
      $display("%0d CompData in %0d cycles from reads of bank 0 with CompAcks", answered, READ_RATE_CYCLES);
    drain();
    host.request_delay_max = 3;
    host.delivery_delay_max = 5;
    host.response_delay_max = 3;
    disable_queue(q);
  endtask

  // tracker, pending table, parked reads and acknowledge queue of every bank
  task automatic test_tables();
    start();
    reg_write(REG_WINBASE, 32'h0000_0B1C);
    reads_beside_write_stream();
    read_rate_with_compacks();
    enable_line_queues(0, 160, 0);
    for (int b = 0; b < 4; b++) begin
      tracker_sweep(b, 0);
      tracker_sweep(b, 1);
    end
    for (int b = 0; b < 4; b++)
      fill_and_park(b);
    for (int b = 0; b < 4; b++)
      join_burst(b);
    for (int b = 0; b < 4; b++)
      ack_burst(b);
    for (int b = 0; b < 4; b++)
      pair_sweep(b);
    clear_overlap();
    drain();
    final_reads();
    check_drops();
    check_credits_full();
  endtask

  // post engine

  // longest wait of a loaded port
  task automatic loaded_ports(int first_qid, int cycles, output int worst);
    int last_taken[4];
    int waiting_cycles[4];
    worst = 0;
    for (int p = 0; p < 4; p++) begin
      last_taken[p] = port[p].taken;
      waiting_cycles[p] = 0;
    end
    for (int t = 0; t < cycles; t++) begin
      for (int p = 0; p < 4; p++)
        while (port[p].waiting() < 3)
          post_one(p, first_qid + p);
      @(negedge core_clk);
      if (t < 20)
        continue;
      for (int p = 0; p < 4; p++) begin
        if (port[p].taken != last_taken[p]) begin
          last_taken[p] = port[p].taken;
          waiting_cycles[p] = 0;
        end else begin
          waiting_cycles[p]++;
        end
        if (waiting_cycles[p] > worst)
          worst = waiting_cycles[p];
      end
    end
    wait_posts();
  endtask

  // With all four ports loaded, every port gets a post at least once in every
  // five cycles.
  task automatic post_fairness();
    int worst;
    for (int p = 0; p < 4; p++)
      enable_queue(240 + p, 960 + p, 1);
    loaded_ports(240, 400, worst);
    $display("longest run of cycles without a post on a loaded port: %0d", worst);
    if (worst > 4)
      fail($sformatf("a loaded post port waited %0d cycles for a post", worst));
  endtask

  // The same while the line clears of an initialization keep the register
  // side of the arbiter requesting in every cycle. The clears of 32 lines take
  // 160 cycles at one in five, so they last the whole run.
  task automatic post_fairness_beside_clears();
    int worst;
    fork
      enable_queue(244, 800, 32, 0);
      loaded_ports(240, 160, worst);
    join
    $display("longest run of cycles without a post on a loaded port beside line clears: %0d", worst);
    if (worst > 4)
      fail($sformatf("a loaded post port waited %0d cycles for a post while line clears were under way", worst));
    wait_init(244);
  endtask

  // Posts to a queue that initializes wait until its INIT bit clears.
  task automatic init_hold(int q, int base, int p);
    int other = q ^ 1;
    host_request request;
    bit [31:0] value;
    enable_queue(q, base, 2);
    for (int i = 0; i < 5; i++)
      post_one(p, q);
    wait_posts();
    wait_line(6, base + 1);
    make_sharer(7, base + 1, 1);
    disable_queue(q);
    enable_queue(q, base, 2, 0);
    for (int i = 0; i < 2; i++)
      post_one(p, q);
    core_cycles(100);
    reg_read(REG_QUEUE_BASE + 16'(8 * q + 4), value);
    if (value[12] !== 1'b1 || value[9:0] !== 0)
      fail($sformatf("QSTAT[%0d] reads %h while a core still holds line %0d", q, value, base + 1));

    // another queue's registers read meanwhile show no INIT and let no post in
    reg_read(REG_QUEUE_BASE + 16'(8 * other + 4), value);
    if (value[12] !== 1'b0)
      fail($sformatf("QSTAT[%0d] reads %h while only queue %0d initializes", other, value, q));
    reg_read(qcfg_address(other), value);
    core_cycles(40);
    reg_read(REG_QUEUE_BASE + 16'(8 * q + 4), value);
    if (value[12] !== 1'b1 || value[9:0] !== 0)
      fail($sformatf("QSTAT[%0d] reads %h after a read of queue %0d, while a core still holds line %0d",
                     q, value, other, base + 1));
    read_and_wait(8, base, REQ_READ_ONCE, 0, 0, 1, request);
    if (request != null && request.answered && request.version_high != clear_version[base])
      fail($sformatf("a post to queue %0d landed before its initialization ended", q));
    host.release_core(7, 1);
    wait_init(q);
    wait_posts();
    drain();
    wait_line(8, base);
  endtask

  // A ring whose post 'pre' is the last entry of a line in the stalled bank
  // and whose next post goes to the bank 'step' further on.
  int fence_line = 400;
  int fence_qid = 176;

  task automatic fence_queue(int stalled, int step, output int q, output int a_line, output int b_line, output int pre);
    int lines = step == 2 ? 3 : 2;
    int a_offset = step == 1 ? 0 : lines - 1;
    int base = fence_line;
    while ((base + a_offset) % 4 != stalled)
      base++;
    fence_line = base + lines;
    q = fence_qid++;
    a_line = base + a_offset;
    b_line = step == 1 ? base + 1 : base;
    pre = 4 * a_offset + 3;
    enable_queue(q, base, lines);
  endtask

  // Every pending entry of one bank is taken, so its writes wait in the post
  // engine. The next post of each waiting queue goes to another bank and must
  // not land before the waiting one.
  task automatic fence_stall(int stalled);
    int holder = 63;
    int f_lines[$];
    int held_lines[$];
    int queues[12];
    int a_lines[12];
    int b_lines[12];
    int pre[12];
    int snoops_before[32];
    int live = 0;
    host_request request;
    for (int i = 0; i < 32; i++)
      f_lines.push_back(256 + 4 * i + stalled);
    for (int k = 0; k < 12; k++)
      fence_queue(stalled, 1 + k % 3, queues[k], a_lines[k], b_lines[k], pre[k]);
    for (int k = 0; k < 12; k++)
      for (int n = 0; n < pre[k]; n++)
        post_one(k % 4, queues[k]);
    wait_posts();
    drain(4000);

    held_lines = f_lines;
    for (int k = 0; k < 12; k++)
      held_lines.push_back(a_lines[k]);
    share_lines(holder, held_lines, 1);
    foreach (f_lines[i])
      snoops_before[i] = host.snoops_to_line[f_lines[i]];
    foreach (f_lines[i])
      post_one(i % 4, f_lines[i] - 256);
    core_cycles(200);
    foreach (f_lines[i])
      live += host.snoops_to_line[f_lines[i]] > snoops_before[i];
    if (live != PENDING_ENTRIES)
      fail($sformatf("bank %0d snooped %0d written lines at once, expected %0d", stalled, live, PENDING_ENTRIES));

    // Each round sends one waiting entry to each other bank, so each is the
    // head of its bank queue, and moves the stalled queue on by three slots.
    for (int round = 0; round < 4; round++) begin
      for (int j = 0; j < 3; j++) begin
        post_one(j, queues[3 * round + j]);
        post_one(j, queues[3 * round + j]);
      end
      core_cycles(80);
      for (int j = 0; j < 3; j++) begin
        int k = 3 * round + j;
        read_and_wait(40 + j, b_lines[k], REQ_READ_ONCE, 0, 0, 1, request);
        if (request != null && request.version_high >= reference.last_version(b_lines[k]))
          fail($sformatf("queue %0d: line %0d took its entry while the older entry waits for bank %0d",
                         queues[k], b_lines[k], stalled));
      end
      for (int j = 0; j < 3; j++)
        if (!host.release_line(holder, f_lines[3 * round + j], j))
          fail($sformatf("no held SnpResp for line %0d", f_lines[3 * round + j]));
      core_cycles(120);
    end
    host.release_spread(holder, 2);
    wait_posts();
    drain(4000);
  endtask

  // Every line of a queue must hold its last image, read at once.
  task automatic check_queue_lines(int q, string when);
    for (int i = 0; i < reference.queue[q].lines; i++) begin
      int g = reference.queue_line(q, i);
      host_request request;
      read_and_wait(i % CORES, g, REQ_READ_ONCE, 0, 0, 1, request);
      if (request != null && request.answered && request.version_high != reference.last_version(g))
        fail($sformatf("line %0d of queue %0d is version %0d %s, expected version %0d",
                       g, q, request.version_high, when, reference.last_version(g)));
    end
  endtask

  // Port p alone offers a post to queue q in every cycle, with the other
  // ports, the bridge and the link quiet. Counted from LONE_PORT_START cycles
  // after the stream starts, it must have a post taken in every cycle. The
  // queue's lines are then read against the model.
  localparam int LONE_PORT_START = 8;

  task automatic lone_stream(int p, int q, int cycles, string when);
    int taken;
    stream_qid[p] = 8'(q);
    @(negedge core_clk);
    stream_port = 4'(1 << p);
    core_cycles(LONE_PORT_START);
    count_posts(cycles, taken);
    stream_port = 0;
    if (taken != cycles)
      fail($sformatf("port %0d alone had %0d posts to queue %0d taken in %0d cycles %s, expected %0d (one per cycle after %0d cycles of start-up)",
                     p, taken, q, cycles, when, cycles, LONE_PORT_START));
    else
      $display("port %0d alone %s: %0d posts in %0d cycles", p, when, taken, cycles);
    wait_posts();
    drain();
    check_qstat(q, 0);
    check_queue_lines(q, $sformatf("after port %0d posted alone %s", p, when));
  endtask

  task automatic lone_port_rate(int p, int q, int cycles);
    enable_queue(q, 600, 16);
    lone_stream(p, q, cycles, "into an idle engine");
    disable_queue(q);
  endtask

  // Writes that wait for core 62's SnpResps take every pending entry of
  // bank 2, so port p's stream into queue q (32 lines) stops when its entries
  // for bank 2 and those fenced behind them fill the bank queues. Core 62
  // then answers for one line, so bank 2 has one credit and takes the
  // stream's writes one at a time, each after the credit's round trip. In
  // between, posts to bank 2 are refused, grants behind them are void and the
  // retry register fills. The 128 posts fill the ring once, so a post taken
  // out of port order, lost or taken twice shows in the lines. With every
  // credit back, the port must again be taken in every cycle.
  task automatic lone_port_refused(int p, int q);
    int holder = 62;
    int lines[$];
    int taken_before;
    int stopped_at;
    int one_credit_start;
    enable_queue(q, 600, 32);
    for (int i = 0; i < PENDING_ENTRIES; i++)
      lines.push_back(256 + 4 * i + 2);
    share_lines(holder, lines, 1);
    foreach (lines[i])
      post_one(i % 4, lines[i] - 256);
    core_cycles(200);

    taken_before = port[p].taken;
    for (int i = 0; i < 128; i++)
      post_one(p, q);
    core_cycles(100);
    stopped_at = port[p].taken - taken_before;
    core_cycles(100);
    if (port[p].taken - taken_before != stopped_at || stopped_at >= 128)
      fail($sformatf("port %0d's stream went on while bank 2 had no pending credit (%0d then %0d posts), so no refusal was forced",
                     p, stopped_at, port[p].taken - taken_before));
    else
      $display("port %0d's stream stopped after %0d posts while bank 2 had no pending credit", p, stopped_at);

    if (!host.release_line(holder, lines[0]))
      fail($sformatf("no held SnpResp for line %0d", lines[0]));
    one_credit_start = cycle;
    wait_posts(8000);
    $display("port %0d: the other %0d posts taken in %0d cycles while bank 2 had one pending credit",
             p, port[p].taken - taken_before - stopped_at, cycle - one_credit_start);
    host.release_spread(holder, 2);
    drain(4000);
    check_qstat(q, 0);
    check_queue_lines(q, $sformatf("after port %0d's posts were refused", p));
    lone_stream(p, q, 300, "after its refused posts");
    disable_queue(q);
  endtask

  // post arbitration, queue state and the bank queues' order fence
  task automatic test_posts();
    start();
    reg_write(REG_WINBASE, 32'h0000_0C0D);
    lone_port_rate(0, 1, 2000);
    for (int p = 1; p < 4; p++)
      lone_port_rate(p, 1 + p, 500);
    post_fairness();
    post_fairness_beside_clears();

    // drop counters past 1,024
    for (int i = 0; i < 1030; i++) begin
      post_one(i % 4, 250);
      host.inject_response(i % CORES, 8'hA8, RSP_COMP_ACK);
      reference.count_drop(DROP_COMPACK, 1);
    end
    wait_posts(3000);
    drain(3000);
    check_drops();

    for (int p = 0; p < 4; p++) begin
      init_hold(8'hFF, 700, p);
      init_hold(8'h80, 704, p);
    end

    // clears that cross a 128-line boundary and wrap past line 1,023
    enable_queue(251, 10'h37D, 8);
    enable_queue(252, 10'h3FE, 4);
    for (int i = 0; i < 40; i++) begin
      post_one(3, 251);
      post_one(0, 252);
    end
    wait_posts();

    enable_line_queues(256, 128, 0);
    for (int s = 0; s < 4; s++)
      fence_stall(s);
    for (int p = 0; p < 4; p++)
      lone_port_refused(p, 230 + p);
    drain();
    final_reads();
    check_drops();
    check_credits_full();
  endtask

  task automatic run_test(string name);
    case (name)
      "smoke": test_smoke();
      "workload": test_workload();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "limits": test_limits();
      "errors": test_errors();
      "review": test_review();
      "cases": test_cases();
      "tables": test_tables();
      "posts": test_posts();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    void'($urandom(seed));
    reference = new();
    host = new(reference);
    for (int p = 0; p < 4; p++)
      port[p] = new(p);
    run_test(test_name);
    if (host.errors + bench_errors == 0) begin
      $display("run %s seed %0d: %0d core cycles, %0d posts, %0d answered requests, %0d DAT flits",
               test_name, seed, cycle, posts_taken, host.answered_requests, host.dat_flits);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d errors", test_name, host.errors + bench_errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    string name;
    int limit_us;
    limit_us = 80;
    if ($value$plusargs("test=%s", name) && name == "workload")
      limit_us = 120;
    if (name == "tables" || name == "posts")
      limit_us = 150;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: the run did not end within %0d us", limit_us);
    $finish;
  end

endmodule
