`timescale 1ns/1ps

module dsb_tb;
  import dsb_tb_pkg::*;
  import dsb_ref_pkg::*;
  import dsb_models_pkg::*;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic host_snp_valid = 1'b0;
  logic [95:0] host_snp_data = '0;
  wire host_snp_credit;
  wire host_rsp_valid;
  wire [127:0] host_rsp_hdr;
  logic host_rsp_ready = 1'b0;
  wire host_dat_valid;
  wire [255:0] host_dat_data;
  wire host_dat_last;
  logic host_dat_ready = 1'b0;

  wire cl_req_valid [CLUSTERS];
  wire [71:0] cl_req_data [CLUSTERS];
  logic cl_req_credit [CLUSTERS];
  logic cl_up_valid [CLUSTERS];
  logic [79:0] cl_up_hdr [CLUSTERS];
  logic [127:0] cl_up_data [CLUSTERS];
  wire cl_up_ready [CLUSTERS];

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  dsb dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .host_snp_valid(host_snp_valid),
    .host_snp_data(host_snp_data),
    .host_snp_credit(host_snp_credit),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_hdr(host_rsp_hdr),
    .host_rsp_ready(host_rsp_ready),
    .host_dat_valid(host_dat_valid),
    .host_dat_data(host_dat_data),
    .host_dat_last(host_dat_last),
    .host_dat_ready(host_dat_ready),
    .cl0_req_valid(cl_req_valid[0]),
    .cl0_req_data(cl_req_data[0]),
    .cl0_req_credit(cl_req_credit[0]),
    .cl0_up_valid(cl_up_valid[0]),
    .cl0_up_hdr(cl_up_hdr[0]),
    .cl0_up_data(cl_up_data[0]),
    .cl0_up_ready(cl_up_ready[0]),
    .cl1_req_valid(cl_req_valid[1]),
    .cl1_req_data(cl_req_data[1]),
    .cl1_req_credit(cl_req_credit[1]),
    .cl1_up_valid(cl_up_valid[1]),
    .cl1_up_hdr(cl_up_hdr[1]),
    .cl1_up_data(cl_up_data[1]),
    .cl1_up_ready(cl_up_ready[1]),
    .cl2_req_valid(cl_req_valid[2]),
    .cl2_req_data(cl_req_data[2]),
    .cl2_req_credit(cl_req_credit[2]),
    .cl2_up_valid(cl_up_valid[2]),
    .cl2_up_hdr(cl_up_hdr[2]),
    .cl2_up_data(cl_up_data[2]),
    .cl2_up_ready(cl_up_ready[2]),
    .cl3_req_valid(cl_req_valid[3]),
    .cl3_req_data(cl_req_data[3]),
    .cl3_req_credit(cl_req_credit[3]),
    .cl3_up_valid(cl_up_valid[3]),
    .cl3_up_hdr(cl_up_hdr[3]),
    .cl3_up_data(cl_up_data[3]),
    .cl3_up_ready(cl_up_ready[3]),
    .cl4_req_valid(cl_req_valid[4]),
    .cl4_req_data(cl_req_data[4]),
    .cl4_req_credit(cl_req_credit[4]),
    .cl4_up_valid(cl_up_valid[4]),
    .cl4_up_hdr(cl_up_hdr[4]),
    .cl4_up_data(cl_up_data[4]),
    .cl4_up_ready(cl_up_ready[4]),
    .cl5_req_valid(cl_req_valid[5]),
    .cl5_req_data(cl_req_data[5]),
    .cl5_req_credit(cl_req_credit[5]),
    .cl5_up_valid(cl_up_valid[5]),
    .cl5_up_hdr(cl_up_hdr[5]),
    .cl5_up_data(cl_up_data[5]),
    .cl5_up_ready(cl_up_ready[5]),
    .cl6_req_valid(cl_req_valid[6]),
    .cl6_req_data(cl_req_data[6]),
    .cl6_req_credit(cl_req_credit[6]),
    .cl6_up_valid(cl_up_valid[6]),
    .cl6_up_hdr(cl_up_hdr[6]),
    .cl6_up_data(cl_up_data[6]),
    .cl6_up_ready(cl_up_ready[6]),
    .cl7_req_valid(cl_req_valid[7]),
    .cl7_req_data(cl_req_data[7]),
    .cl7_req_credit(cl_req_credit[7]),
    .cl7_up_valid(cl_up_valid[7]),
    .cl7_up_hdr(cl_up_hdr[7]),
    .cl7_up_data(cl_up_data[7]),
    .cl7_up_ready(cl_up_ready[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  Ref sb;
  Host host;
  Cluster clusters[CLUSTERS];
  string test_name = "random";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 60000;
  bit running = 0;
  line_t pool[$];

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is offset so that its edges never meet those of clk
  initial begin
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  // models are stepped on the rising edge with the values that the edge samples
  always @(posedge clk) begin
    cycle++;
    now = cycle;
    if (running)
      step_models();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // inputs change on the falling edge, half a cycle away from every sampling edge
  always @(negedge clk) begin
    if (running) begin
      host_snp_valid = host.snp_valid;
      host_snp_data = host.snp_data;
      host_rsp_ready = host.rsp_ready;
      host_dat_ready = host.dat_ready;
      for (int c = 0; c < CLUSTERS; c++) begin
        cl_req_credit[c] = clusters[c].req_credit;
        cl_up_valid[c] = clusters[c].up_valid;
        cl_up_hdr[c] = clusters[c].up_valid ? clusters[c].up_hdr : {random_word(), random_word(), random_word()};
        cl_up_data[c] = clusters[c].up_valid ? clusters[c].up_data : {random_word(), random_word(), random_word(), random_word()};
      end
    end
  end

  function automatic void step_models();
    bit active;
    sb.begin_cycle(rst_n);
    active = host_snp_credit || host_rsp_valid || host_dat_valid;
    for (int c = 0; c < CLUSTERS; c++)
      active |= cl_req_valid[c] || cl_up_ready[c];
    sb.reset_outputs(active);
    sb.host_credit(host_snp_credit);
    sb.host_snoop(host_snp_valid, host_snp_data);
    for (int c = 0; c < CLUSTERS; c++)
      sb.request(c, cl_req_valid[c], cl_req_data[c]);
    sb.end_requests();
    check_release();
    for (int c = 0; c < CLUSTERS; c++)
      clusters[c].step(!rst_n, cl_req_valid[c], cl_req_data[c], cl_up_ready[c]);
    sb.rsp_channel(host_rsp_valid, host_rsp_ready, host_rsp_hdr);
    sb.dat_channel(host_dat_valid, host_dat_ready, host_dat_data, host_dat_last);
    host.step(!rst_n, host_snp_credit);
  endfunction

  // same-line release
  // a waiting snoop is released when the older header enters the host output registers, and its requests follow
  // three cycles after that edge or later. the ports give that edge exactly when the header is offered with no
  // earlier header waiting, and otherwise bound it, because at most three earlier headers wait there.
  longint rsp_taken[$];
  longint headers_taken = 0;
  bit rsp_offered = 0;
  longint line_entered[line_t];
  logic [11:0] line_entered_tag[line_t];

  function automatic void check_release();
    if (sb.in_reset) begin
      rsp_taken.delete();
      headers_taken = 0;
      rsp_offered = 0;
      line_entered.delete();
      line_entered_tag.delete();
      return;
    end
    if (host_rsp_valid && !rsp_offered) begin
      rsp_offered = 1;
      header_offered(host_rsp_hdr);
    end

    // requests in one cycle belong to one snoop
    for (int c = 0; c < CLUSTERS; c++) begin
      if (cl_req_valid[c]) begin
        line_t line = cl_req_data[c][53:8];
        if (line_entered.exists(line) && now < line_entered[line] + 4)
          fail($sformatf("requests for line %h (tracker %0d) left in cycle %0d, but the older response of tag %h entered the host output registers at the end of cycle %0d or later, so they may leave from cycle %0d",
                         line, cl_req_data[c][7:2], now, line_entered_tag[line], line_entered[line], line_entered[line] + 4));
        break;
      end
    end

    if (host_rsp_valid && host_rsp_ready) begin
      rsp_offered = 0;
      headers_taken++;
      rsp_taken.push_back(now);
      if (rsp_taken.size() > 4)
        void'(rsp_taken.pop_front());
    end
  endfunction

  // earliest cycle at whose end the header can have entered the output registers
  function automatic void header_offered(logic [127:0] header);
    longint entered;
    line_t line = header[59:14];
    logic [11:0] tag = header[13:2];
    Snoop older;
    LineState state;
    bit behind = 0;
    if (header[1:0] == HOST_HWB || !sb.open_tags.exists(int'(tag)))
      return;
    if (headers_taken == 0 || now > rsp_taken[$] + 1)
      entered = now - 2;
    else if (headers_taken >= 4)
      entered = rsp_taken[0];
    else
      return;
    if (!line_entered.exists(line) || entered > line_entered[line]) begin
      line_entered[line] = entered;
      line_entered_tag[line] = tag;
    end

    // younger snoops of the line whose requests have already left
    older = sb.open_tags[int'(tag)];
    state = sb.line_state(line);
    foreach (state.snoops[i]) begin
      Snoop s = state.snoops[i];
      if (s == older)
        behind = 1;
      else if (behind && s.requested >= 0 && s.requested < now && s.requested < entered + 4)
        fail($sformatf("requests for %s left in cycle %0d, but the older %s entered the host output registers at the end of cycle %0d or later, so they may leave from cycle %0d",
                       s.name(), s.requested, older.name(), entered, entered + 4));
    end
  endfunction

  // APB port rules
  int apb_low_edges = 0;
  bit apb_reset_seen = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      if (apb_low_edges >= 5)
        apb_reset_seen = 1;
    end else begin
      apb_low_edges = 0;
    end
    if (apb_reset_seen && (presetn || apb_low_edges >= 5))
      if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata != 0)
        fail($sformatf("apb_prdata is %h outside the end of a read", apb_prdata));
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            output bit slverr, output bit aborted, input bit immediate);
    int waited = 0;
    read_data = '0;
    slverr = 0;
    aborted = 0;
    if (!immediate)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      if (++waited > 300) begin
        fail($sformatf("APB access to %h did not end", address));
        aborted = 1;
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit slverr;
    bit aborted;
    apb_access(0, address, '0, value, slverr, aborted, 0);
    if (!aborted)
      sb.check_read(address, value, slverr);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value, input bit immediate = 0);
    bit slverr;
    bit aborted;
    logic [31:0] unused;
    bit to_enable = {address[11:2], 2'b00} == REG_CL_ENABLE;
    if (to_enable)
      sb.enable_write_open(value[7:0]);
    apb_access(1, address, value, unused, slverr, aborted, immediate);
    if (to_enable)
      sb.enable_write_close(!slverr && !aborted);
    if (!aborted)
      sb.write_done(address, value, slverr);
  endtask

  // after a core reset the APB side answers with errors until it has seen the reset end
  task automatic read_until_served(logic [11:0] address, output logic [31:0] value, output bit slverr);
    bit aborted;
    for (int tries = 0; tries < 20; tries++) begin
      apb_access(0, address, '0, value, slverr, aborted, 0);
      if (!slverr)
        break;
    end
  endtask

  task automatic check_registers();
    logic [31:0] value;
    reg_read(REG_ID, value);
    reg_read(REG_CL_ENABLE, value);
    reg_read(REG_CL_STATUS, value);
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_SNOOP_COUNT, value);
    reg_read(REG_WB_COUNT, value);
    reg_read(REG_RSP_COUNT, value);
    reg_read(REG_HWB_COUNT, value);
    reg_read(REG_MERGE_COUNT, value);
    reg_read(REG_ERR_COUNT, value);
    for (int c = 0; c < CLUSTERS; c++)
      reg_read(REG_CL_OUTSTANDING + 12'(4 * c), value);
  endtask

  // sequencing tasks
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_credits();
    int waited = 0;
    while (host.credits < TRACKER_DEPTH) begin
      cycles(1);
      if (++waited > 400) begin
        fail($sformatf("the host holds %0d credits, not %0d", host.credits, TRACKER_DEPTH));
        return;
      end
    end
  endtask

  task automatic start();
    logic [31:0] value;
    bit slverr;
    rst_n = 1'b0;
    presetn = 1'b0;
    running = 1;
    fork
      begin
        repeat (6) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        cycles(24);
        rst_n = 1'b1;
      end
    join
    wait_credits();
    read_until_served(REG_ID, value, slverr);
    if (slverr || value != ID_VALUE)
      fail($sformatf("ID read %h, error %0d, after the power-on reset", value, slverr));
  endtask

  function automatic bit all_idle();
    if (!host.idle() || !sb.quiet() || host_rsp_valid || host_dat_valid)
      return 0;
    foreach (clusters[c])
      if (!clusters[c].idle())
        return 0;
    return 1;
  endfunction

  // waits until every model and the bridge are idle. cluster stores and evictions stop here for good, so the
  // next phase sets them again.
  task automatic settle(int limit = 20000);
    int quiet_for = 0;
    int waited = 0;
    host.rsp_ready_percent = 100;
    host.dat_ready_percent = 100;
    foreach (clusters[c]) begin
      clusters[c].store_percent = 0;
      clusters[c].evict_percent = 0;
    end
    while (quiet_for < 40) begin
      cycles(1);
      quiet_for = all_idle() ? quiet_for + 1 : 0;
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain: %0d open snoops, host queue %0d", sb.open_tags.size(), host.pending_op.size()));
        foreach (clusters[c])
          if (!clusters[c].idle())
            $display("  cluster %0d: %0d requests, %0d messages, valid %0d, ready %0d, hold %0d %0d %0d", c, clusters[c].requests.size(),
                     clusters[c].out.size(), clusters[c].up_valid, cl_up_ready[c], clusters[c].hold_requests, clusters[c].hold_output,
                     clusters[c].hold_at_beat);
        return;
      end
    end
  endtask

  // stops new snoops so that outstanding counts stand still while they are read
  task automatic hold_still(int length);
    host.pause = 1;
    cycles(length);
  endtask

  task automatic drain();
    settle();
    sb.drain_check();
  endtask

  task automatic finish_run();
    foreach (clusters[c])
      trace($sformatf("cluster %0d: %0d transfers, %0d cycles held by a low ready", c, clusters[c].transfers, clusters[c].stalls));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // traffic
  function automatic void make_pool(int count);
    line_t base = random_line();
    pool.delete();
    pool.push_back(base);
    while (pool.size() < count) begin
      line_t line = base ^ (46'h1 << below(46));
      bit seen = 0;
      foreach (pool[i])
        if (pool[i] == line)
          seen = 1;
      if (!seen)
        pool.push_back(line);
    end
    foreach (clusters[c])
      clusters[c].store_lines = pool;
  endfunction

  function automatic logic [1:0] any_op();
    return chance(50) ? OP_BISNP : OP_RDSNP;
  endfunction

  function automatic void set_clusters(int gap, int take, int delay, int second, int store, int evict, int density);
    foreach (clusters[c]) begin
      clusters[c].gap_percent = gap;
      clusters[c].take_percent = take;
      clusters[c].credit_delay = delay;
      clusters[c].second_percent = second;
      clusters[c].store_percent = store;
      clusters[c].evict_percent = evict;
      clusters[c].store_density = density;
    end
  endfunction

  function automatic void quiet_clusters();
    set_clusters(0, 100, 0, 100, 0, 0, 50);
  endfunction

  // request credits and replies at fixed distances from their requests
  function automatic void exact_clusters(int credit_after, int reply_after);
    foreach (clusters[c]) begin
      clusters[c].credit_after = credit_after;
      clusters[c].reply_after = reply_after;
    end
  endfunction

  // sends snoops to the pool, and now and then holds a host ready low for a while.
  task automatic random_traffic(int length, int snoop_percent, int stall_percent = 0);
    int stall = 0;
    int rsp_percent = host.rsp_ready_percent;
    int dat_percent = host.dat_ready_percent;
    for (int i = 0; i < length; i++) begin
      if (host.pending_op.size() < 3 && chance(snoop_percent))
        host.push(any_op(), pool[below(pool.size())]);
      if (stall == 0 && chance(stall_percent)) begin
        stall = 20 + below(100);
        if (chance(50))
          host.rsp_ready_percent = 0;
        else
          host.dat_ready_percent = 0;
      end else if (stall > 0) begin
        stall--;
        if (stall == 0) begin
          host.rsp_ready_percent = rsp_percent;
          host.dat_ready_percent = dat_percent;
        end
      end
      cycles(1);
    end
    host.rsp_ready_percent = rsp_percent;
    host.dat_ready_percent = dat_percent;
  endtask

  function automatic Snoop newest_snoop(line_t line);
    for (int i = sb.log.size() - 1; i >= 0; i--)
      if (sb.log[i].line == line)
        return sb.log[i];
    return null;
  endfunction

  task automatic wait_requested(line_t line, output Snoop found);
    int waited = 0;
    found = null;
    forever begin
      cycles(1);
      found = newest_snoop(line);
      if (found != null)
        if (found.requested >= 0)
          break;
      if (++waited > 500) begin
        fail($sformatf("no requests for line %h", line));
        return;
      end
    end
  endtask

  // a cluster may write a line back only while it owes no answer to a snoop of that line
  task automatic wait_not_answering(int c, line_t line);
    int waited = 0;
    while (clusters[c].answering(line)) begin
      cycles(1);
      if (++waited > 2000) begin
        fail($sformatf("cluster %0d still answers a snoop of line %h", c, line));
        return;
      end
    end
  endtask

  task automatic wait_until_queued(int c, int count);
    int waited = 0;
    while (clusters[c].out.size() < count) begin
      cycles(1);
      if (++waited > 500) begin
        fail($sformatf("cluster %0d did not queue its reply", c));
        return;
      end
    end
  endtask

  function automatic real ratio(longint times[$], int first, int last);
    if (last <= first || times[last] == times[first])
      return 0.0;
    return real'(last - first) / real'(times[last] - times[first]);
  endfunction

  // one snoop a cycle, every second one dirty in a cluster's cache
  task automatic test_workload();
    int count = 3000;
    line_t base = random_line();
    real merged_gbps;
    real snoops_per_cycle;
    int first;
    int last;
    start();
    quiet_clusters();
    // six cycles is the clusters' share of the eight-cycle request credit loop
    exact_clusters(6, 0);
    for (int i = 0; i < count; i++) begin
      line_t line = base + line_t'(i * 7);
      if (i % 2 == 1)
        clusters[(i / 2) % CLUSTERS].store(line, random_mask(70));
      host.push(any_op(), line);
    end
    drain();
    first = 300;
    last = sb.beat_times.size() - 300;
    if (last <= first) begin
      fail($sformatf("only %0d data beats reached the host", sb.beat_times.size()));
      return;
    end
    for (int i = 1; i < sb.beat_times.size(); i++)
      if (sb.beat_times[i] != sb.beat_times[i - 1] + 1)
        trace($sformatf("data channel idle for %0d cycles before beat %0d", sb.beat_times[i] - sb.beat_times[i - 1] - 1, i));
    for (int i = 0; i < 40 && i < sb.data_latency.size(); i++)
      trace($sformatf("dirty line %0d reached the host %0d cycles after its last input", i, sb.data_latency[i]));
    merged_gbps = 32.0 * ratio(sb.beat_times, first, last) / period_ns;
    snoops_per_cycle = ratio(sb.accept_times, 300, sb.accept_times.size() - 300);
    $display("FIGURE merged_gbps %.3f", merged_gbps);
    if (sb.beat_times.size() != count)
      fail($sformatf("%0d data beats for %0d dirty snoops", sb.beat_times.size(), count / 2));
    // the target itself is judged on the figure. the run fails only on a collapse of either rate.
    if (merged_gbps < 0.9 * 32.0 / period_ns)
      fail($sformatf("merged data rate %.3f GB/s", merged_gbps));
    if (snoops_per_cycle < 0.9)
      fail($sformatf("%.3f snoops a cycle while merged data flowed", snoops_per_cycle));
    check_registers();
  endtask

  // one snoop a cycle, no dirty data
  task automatic test_miss_stream();
    int count = 2000;
    line_t base = random_line();
    real snoops_per_cycle;
    start();
    quiet_clusters();
    exact_clusters(6, 0);
    for (int i = 0; i < count; i++)
      host.push(any_op(), base + line_t'(i * 3));
    drain();
    snoops_per_cycle = ratio(sb.accept_times, 200, sb.accept_times.size() - 200);
    $display("FIGURE snoops_per_cycle %.3f", snoops_per_cycle);
    if (snoops_per_cycle < 0.9)
      fail($sformatf("%.3f snoops a cycle", snoops_per_cycle));
    check_registers();
  endtask

  // Snoops every cycle, every second one dirty in clusters 0 and 1 in turn, with each reply six cycles after its
  // request and each request credit a fixed number of cycles after it. A cluster takes a request at the edge that
  // ends the request's cycle, so a credit comes one cycle later at the earliest.
  task automatic test_credit_loop();
    int count = 800;
    int edge_count = 250;
    line_t base = random_line();
    real snoops_per_cycle;
    start();
    quiet_clusters();
    for (int after = 1; after <= 6; after++) begin
      int first = sb.accept_times.size();
      exact_clusters(after, 6);
      for (int i = 0; i < count; i++) begin
        line_t line = base + line_t'((after * count + i) * 5);
        if (i % 2 == 1)
          clusters[(i / 2) % 2].store(line, random_mask(70));
        host.push(any_op(), line);
      end
      drain();
      if (sb.accept_times.size() != first + count) begin
        fail($sformatf("%0d of %0d snoops accepted with credits %0d cycles after their requests",
                       sb.accept_times.size() - first, count, after));
        continue;
      end
      snoops_per_cycle = ratio(sb.accept_times, first + edge_count, first + count - edge_count);
      $display("credit_loop credit %0d cycles after its request: %.3f snoops a cycle", after, snoops_per_cycle);
      if (snoops_per_cycle < 1.0)
        fail($sformatf("%.3f snoops a cycle with request credits %0d cycles after their requests", snoops_per_cycle, after));
    end
    check_registers();
  endtask

  // A snoop waits behind the older snoop of its line, whose reply cluster 6 holds. Every cluster holds request
  // credits and no other snoop is due, so the waiting snoop's requests must leave three cycles after the older
  // header enters the host output registers, and not later.
  task automatic release_latency();
    line_t line = random_line();
    Snoop first;
    Snoop second;
    longint entered;
    clusters[6].hold_output = 1;
    host.push(any_op(), line);
    wait_requested(line, first);
    host.push(any_op(), line);
    wait_accepted(line, 2, second);
    cycles(20);
    clusters[6].hold_output = 0;
    wait_answered(first);
    entered = line_entered[line];
    settle();
    if (second != null && second.requested != entered + 4)
      fail($sformatf("requests for %s left in cycle %0d, not in cycle %0d, three cycles after the older response entered the host output registers",
                     second.name(), second.requested, entered + 4));
  endtask

  // uncontended latencies, each snoop alone
  task automatic test_latency();
    int worst_request = 0;
    int worst_data = 0;
    start();
    quiet_clusters();
    for (int k = 0; k < CLUSTERS; k++) begin
      line_t line = random_line();
      clusters[k].store(line, random_mask(60));
      host.push(any_op(), line);
      settle();
    end
    for (int k = 0; k < 4; k++) begin
      host.push(any_op(), random_line());
      settle();
    end
    // last input is a reply without data that comes after the dirty data
    for (int k = 0; k < 4; k++) begin
      line_t line = random_line();
      int late = (k + 3) % CLUSTERS;
      clusters[k].store(line, random_mask(50));
      clusters[late].hold_output = 1;
      host.push(any_op(), line);
      cycles(30 + k);
      clusters[late].hold_output = 0;
      settle();
    end
    // last input is the last data beat
    for (int k = 0; k < 4; k++) begin
      line_t line = random_line();
      clusters[7 - k].store(line, random_mask(50));
      clusters[7 - k].hold_output = 1;
      host.push(any_op(), line);
      cycles(25 + k);
      clusters[7 - k].hold_output = 0;
      settle();
    end
    sb.drain_check();
    foreach (sb.request_latency[i]) begin
      if (sb.request_latency[i] > worst_request)
        worst_request = sb.request_latency[i];
      if (sb.request_latency[i] != 4)
        fail($sformatf("snoop %0d reached the clusters after %0d cycles, not 4", i, sb.request_latency[i]));
    end
    foreach (sb.data_latency[i]) begin
      if (sb.data_latency[i] > worst_data)
        worst_data = sb.data_latency[i];
      if (sb.data_latency[i] != 5)
        fail($sformatf("dirty line %0d reached the host %0d cycles after its last input, not 5", i, sb.data_latency[i]));
    end
    if (sb.request_latency.size() != 20 || sb.data_latency.size() != 16)
      fail($sformatf("%0d request and %0d data latencies measured", sb.request_latency.size(), sb.data_latency.size()));
    $display("FIGURE snoop_to_request_cycles %0d", worst_request);
    $display("FIGURE reply_to_data_cycles %0d", worst_data);
    release_latency();
    check_registers();
  endtask

  // Writebacks fill the first entries of the table while the host takes nothing. The next writeback stops after
  // two beats, and one of another cluster to its line is coalesced into its entry. The host then takes the others
  // while the first writeback still holds its last beats, so its entry must not leave. Repeated at every depth.
  task automatic coalesce_into_every_entry();
    for (int depth = 0; depth < WB_DEPTH - 2; depth++) begin
      line_t line = random_line();
      int first = depth % CLUSTERS;
      int second = (depth + 3) % CLUSTERS;
      host.rsp_ready_percent = 0;
      host.dat_ready_percent = 0;
      for (int k = 0; k < depth; k++)
        void'(clusters[(first + 1 + k % (CLUSTERS - 1)) % CLUSTERS].inject_writeback(random_line(), random_mask(50)));
      cycles(depth + 20);
      clusters[first].hold_at_beat = 2;
      void'(clusters[first].inject_writeback(line, random_mask(50)));
      cycles(8);
      void'(clusters[second].inject_writeback(line, random_mask(50)));
      cycles(12);
      host.rsp_ready_percent = 100;
      host.dat_ready_percent = 100;
      cycles(2 * depth + 30);
      clusters[first].hold_at_beat = -1;
      settle();
    end
  endtask

  // Several clusters write one line back without a pause, so their writebacks coalesce and the buffer write slots
  // are asked for in most cycles. A lone writeback of another cluster must get through while they still run.
  task automatic writeback_contention(int victim);
    line_t shared = random_line();
    Message lone;
    int streaming = 0;
    foreach (clusters[c])
      if (c != victim)
        for (int k = 0; k < 12; k++)
          void'(clusters[c].inject_writeback(shared, random_mask(50)));
    cycles(20);
    clusters[victim].hold_at_beat = 2;
    lone = clusters[victim].inject_writeback(random_line(), random_mask(50));
    cycles(10);
    clusters[victim].hold_at_beat = -1;
    do begin
      cycles(1);
      streaming = 0;
      foreach (clusters[c])
        if (c != victim && clusters[c].out.size() != 0)
          streaming++;
    end while (lone.state != DELIVERED && streaming != 0);
    if (lone.state != DELIVERED)
      fail($sformatf("a writeback of cluster %0d waited until the other clusters' writebacks had all been taken", victim));
    settle();
  endtask

  // With the writeback table full, a cluster's writeback waits for admission after its first beat. The cluster
  // pauses, so that beat is the only one in the bridge's two-entry input buffer, and the next beat must be taken.
  task automatic admission_wait_one_entry(int c);
    Message m;
    int taken_before;
    int stalls_before;
    int waited = 0;
    settle();
    host.rsp_ready_percent = 0;
    host.dat_ready_percent = 0;
    for (int k = 0; k < WB_DEPTH + 8; k++)
      void'(clusters[(c + 1 + k % (CLUSTERS - 1)) % CLUSTERS].inject_writeback(random_line(), random_mask(50)));
    cycles(300);
    clusters[c].hold_at_beat = 1;
    m = clusters[c].inject_writeback(random_line(), random_mask(50));
    while (m.first_taken < 0)
      cycles(1);
    cycles(10);
    taken_before = clusters[c].transfers;
    stalls_before = clusters[c].stalls;
    clusters[c].hold_at_beat = -1;
    while (clusters[c].transfers == taken_before && waited < 40) begin
      cycles(1);
      waited++;
    end
    // ready comes from a flop that counts a transfer that may be in flight, so it may stay low for one cycle
    if (clusters[c].stalls - stalls_before > 1)
      fail($sformatf("cl%0d_up_ready stayed low for %0d cycles with one transfer in the input buffer", c,
                     clusters[c].stalls - stalls_before));
    settle();
  endtask

  // Cluster 1 and one other cluster hold dirty data of one snoop and start their replies in the same cycle, so their
  // first beats ask for one buffer write slot. Only that one beat of the other cluster can take the slot, so the
  // input buffer of the cluster that waits is full at one edge at most, and its ready must not stay low for two
  // cycles in a row. The start is shifted by up to three cycles, so that either cluster waits in some contests.
  task automatic write_slot_contest();
    int held = 0;
    for (int other = 0; other < CLUSTERS; other++) begin
      if (other == 1)
        continue;
      for (int offset = 0; offset < 4; offset++) begin
        line_t line = random_line();
        int stalls_before = clusters[1].stalls;
        clusters[1].store(line, random_mask(60));
        clusters[other].store(line, random_mask(60));
        clusters[1].hold_output = 1;
        clusters[other].hold_output = 1;
        host.push(any_op(), line);
        wait_until_queued(1, 1);
        wait_until_queued(other, 1);
        cycles(offset + 2);
        clusters[1].stall_limit = 1;
        clusters[other].stall_limit = 1;
        clusters[1].hold_output = 0;
        clusters[other].hold_output = 0;
        settle();
        clusters[1].stall_limit = -1;
        clusters[other].stall_limit = -1;
        if (clusters[1].stalls != stalls_before)
          held++;
      end
    end
    trace($sformatf("cluster 1 waited for the write slot in %0d contests", held));
    if (held == 0)
      fail("bench: cluster 1 won the write slot in every contest, so its wait was never checked");
  endtask

  // random readiness at every port
  task automatic test_backpressure();
    start();
    make_pool(10);
    set_clusters(35, 60, 12, 50, 4, 3, 50);
    host.rsp_ready_percent = 45;
    host.dat_ready_percent = 35;
    host.gap_percent = 20;
    host.junk = 1;
    foreach (clusters[c])
      clusters[c].junk = 1;
    random_traffic(2500, 70, 2);

    // the writeback table fills while the host takes nothing
    settle();
    host.rsp_ready_percent = 0;
    host.dat_ready_percent = 0;
    for (int k = 0; k < WB_DEPTH + 32; k++)
      void'(clusters[k % CLUSTERS].inject_writeback(random_line(), random_mask(50)));
    cycles(400);
    settle();

    quiet_clusters();
    coalesce_into_every_entry();
    for (int c = 0; c < CLUSTERS; c++) begin
      admission_wait_one_entry(c);
      writeback_contention(c);
    end
    write_slot_contest();
    drain();
    check_registers();
  endtask

  // directed races on one line
  task automatic race_same_line_pair();
    for (int round = 0; round < 2; round++) begin
      line_t line = random_line();
      line_t others[4];
      if (round == 1)
        clusters[2].store(line, random_mask(60));
      host.push(any_op(), line);
      host.push(any_op(), line);
      for (int k = 0; k < 4; k++) begin
        others[k] = random_line();
        host.push(any_op(), others[k]);
      end
      settle();
      for (int k = 0; k < 4; k++) begin
        Snoop s = newest_snoop(others[k]);
        if (s == null)
          fail("a snoop behind a same-line pair was not accepted");
        else if (s.requested < 0)
          fail("a snoop behind a same-line pair was not requested");
        else if (s.requested - 1 - s.accepted > 5)
          fail($sformatf("a snoop behind a same-line pair reached the clusters after %0d cycles", s.requested - 1 - s.accepted));
      end
    end
  endtask

  // The writer is left out of the snoop, since a cluster that has replied must not write the line back before the
  // response. Its writeback reaches the tracker on either side of the edge at which cluster 7's reply makes it ready.
  task automatic race_writeback_tracker();
    reg_write(REG_CL_ENABLE, 32'hfc);
    for (int offset = -3; offset <= 10; offset++) begin
      line_t line = random_line();
      Snoop s;
      clusters[7].hold_output = 1;
      host.push(any_op(), line);
      wait_requested(line, s);
      wait_until_queued(7, 1);
      cycles(4);
      if (offset < 0) begin
        void'(clusters[offset & 1].inject_writeback(line, random_mask(50)));
        cycles(-offset);
        clusters[7].hold_output = 0;
      end else begin
        clusters[7].hold_output = 0;
        cycles(offset);
        void'(clusters[offset & 1].inject_writeback(line, random_mask(50)));
      end
      settle();
    end
    reg_write(REG_CL_ENABLE, 32'hff);
  endtask

  task automatic race_writeback_entry();
    for (int offset = 0; offset <= 10; offset++) begin
      line_t line = random_line();
      void'(clusters[1].inject_writeback(line, random_mask(50)));
      cycles(offset);
      void'(clusters[2].inject_writeback(line, random_mask(50)));
      settle();
    end
    for (int offset = 0; offset <= 8; offset++) begin
      line_t line = random_line();
      void'(clusters[3].inject_writeback(line, random_mask(50)));
      cycles(offset);
      void'(clusters[3].inject_writeback(line, random_mask(50)));
      settle();
    end
  endtask

  // a cluster evicts the line while a snoop for it collects replies: the writeback comes ahead of its own reply,
  // and a second snoop to the line arrives near the writeback's admission.
  task automatic race_evict_before_reply();
    for (int offset = -3; offset <= 6; offset++) begin
      line_t line = random_line();
      Snoop s;
      clusters[2].store(line, random_mask(60));
      clusters[2].hold_requests = 1;
      host.push(any_op(), line);
      wait_requested(line, s);
      cycles(12);
      if (offset < 0) begin
        host.push(any_op(), line);
        cycles(-offset);
      end
      clusters[2].write_back(line);
      clusters[2].hold_requests = 0;
      if (offset >= 0) begin
        cycles(offset);
        host.push(any_op(), line);
      end
      settle();
    end
  endtask

  task automatic race_consecutive_ends();
    for (int offset = 0; offset <= 2; offset++) begin
      line_t line = random_line();
      Snoop s;
      clusters[3].store(line, random_mask(40));
      clusters[4].store(line, random_mask(40));
      clusters[3].hold_output = 1;
      clusters[4].hold_output = 1;
      host.push(any_op(), line);
      wait_requested(line, s);
      wait_until_queued(3, 1);
      wait_until_queued(4, 1);
      cycles(6);
      clusters[3].hold_output = 0;
      cycles(offset);
      clusters[4].hold_output = 0;
      settle();

      line = random_line();
      void'(clusters[5].inject_writeback(line, random_mask(40)));
      cycles(offset);
      void'(clusters[6].inject_writeback(line, random_mask(40)));
      settle();

      // cluster 6 takes the request only after its writeback, which therefore goes ahead of its reply
      line = random_line();
      clusters[1].store(line, random_mask(40));
      clusters[1].hold_output = 1;
      clusters[6].hold_requests = 1;
      host.push(any_op(), line);
      wait_requested(line, s);
      wait_until_queued(1, 1);
      cycles(6);
      clusters[1].hold_output = 0;
      cycles(offset);
      void'(clusters[6].inject_writeback(line, random_mask(40)));
      clusters[6].hold_requests = 0;
      settle();
    end
  endtask

  // responses are held in the bridge so that a tracker stays ready and unsent.
  task automatic fill_host_output();
    host.rsp_ready_percent = 0;
    host.dat_ready_percent = 0;
    for (int k = 0; k < 4; k++)
      host.push(any_op(), random_line());
    cycles(30);
  endtask

  // Only a cluster that the snoop leaves out can write its line back while the response waits (cluster 0 here).
  task automatic race_ready_tracker_and_entry();
    line_t line = random_line();
    reg_write(REG_CL_ENABLE, 32'hfe);
    fill_host_output();
    host.push(any_op(), line);
    cycles(30);
    void'(clusters[0].inject_writeback(line, random_mask(50)));
    cycles(40);
    host.push(any_op(), line);
    cycles(40);
    settle();
    reg_write(REG_CL_ENABLE, 32'hff);
  endtask

  // Writebacks fill the first entries of the table while the host output registers are full, so that none leaves,
  // and a writeback of the line takes the next entry and holds its last beats. The others then leave, and writebacks
  // of other lines fill the output registers again. The held writeback then completes and waits, ready, so a second
  // writeback of the line gets the lowest entry, behind it. A snoop of the line must answer after both. Repeated
  // at every depth.
  task automatic writeback_behind_ready_entry(int depth);
    line_t line = random_line();
    Message first;
    Message second;
    Snoop s;
    fill_host_output();
    for (int k = 0; k < depth; k++)
      void'(clusters[1 + k % (CLUSTERS - 1)].inject_writeback(random_line(), random_mask(50)));
    cycles(depth + 20);
    clusters[0].hold_at_beat = 2;
    first = clusters[0].inject_writeback(line, random_mask(50));
    cycles(10);
    host.rsp_ready_percent = 100;
    host.dat_ready_percent = 100;
    while (sb.open_writebacks != 1)
      cycles(1);

    host.rsp_ready_percent = 0;
    host.dat_ready_percent = 0;
    for (int c = 1; c < CLUSTERS; c++)
      void'(clusters[c].inject_writeback(random_line(), random_mask(50)));
    cycles(20);
    clusters[0].hold_at_beat = -1;
    cycles(10);
    second = clusters[1].inject_writeback(line, random_mask(50));
    cycles(sb.margin);
    clusters[2 + depth % (CLUSTERS - 2)].store(line, random_mask(50));
    host.push(any_op(), line);
    wait_requested(line, s);
    cycles(10);
    host.rsp_ready_percent = 100;
    host.dat_ready_percent = 100;
    while (!all_idle() || sb.open_writebacks != 0)
      cycles(1);
    if (first.seq == second.seq)
      fail($sformatf("bench: %s was coalesced into %s", second.name(), first.name()));
    else if (s != null && s.seq < second.seq)
      fail($sformatf("%s was answered ahead of %s, which was admitted before it", s.name(), second.name()));
  endtask

  // the writeback entry links to a ready tracker, which then leaves and is given to another snoop while the
  // writeback still waits for its last beat. the writeback must not wait for the new occupant.
  task automatic race_tracker_reuse();
    line_t line = random_line();
    Message m;
    int waited = 0;
    reg_write(REG_CL_ENABLE, 32'hfe);
    fill_host_output();
    host.push(any_op(), line);
    cycles(30);
    clusters[0].hold_at_beat = 3;
    m = clusters[0].inject_writeback(line, random_mask(50));
    cycles(20);
    host.rsp_ready_percent = 100;
    host.dat_ready_percent = 100;
    foreach (clusters[c])
      clusters[c].hold_requests = 1;
    wait_credits();
    for (int k = 0; k < TRACKER_DEPTH; k++)
      host.push(any_op(), random_line());
    cycles(60);
    if (sb.open_tags.size() != TRACKER_DEPTH)
      fail($sformatf("%0d snoops open, expected every tracker in use", sb.open_tags.size()));
    clusters[0].hold_at_beat = -1;
    while (m.state != DELIVERED && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (m.state != DELIVERED)
      fail("a writeback waited on a tracker that was given to another snoop");
    foreach (clusters[c])
      clusters[c].hold_requests = 0;
    settle();
    reg_write(REG_CL_ENABLE, 32'hff);
  endtask

  // A snoop arrives while a writeback of its line is still receiving beats, and its own replies complete first.
  // The writing cluster is left out of the snoop, so that no reply of the snoop queues behind the writeback.
  task automatic race_snoop_behind_open_writeback();
    for (int k = 0; k < 3; k++) begin
      line_t line = random_line();
      reg_write(REG_CL_ENABLE, 32'hff & ~(32'h1 << k));
      clusters[k].hold_at_beat = 1 + k;
      void'(clusters[k].inject_writeback(line, random_mask(50)));
      cycles(40);
      host.push(any_op(), line);
      cycles(60);
      clusters[k].hold_at_beat = -1;
      settle();
      reg_write(REG_CL_ENABLE, 32'hff);
    end
  endtask

  task automatic race_same_bytes();
    line_t line = random_line();
    logic [63:0] mask = random_mask(50);
    clusters[1].store(line, mask);
    clusters[5].store(line, mask | random_mask(20));
    host.push(any_op(), line);
    settle();
    line = random_line();
    void'(clusters[2].inject_writeback(line, mask));
    void'(clusters[6].inject_writeback(line, mask));
    settle();
    line = random_line();
    clusters[4].store(line, mask);
    void'(clusters[3].inject_writeback(line, mask));
    host.push(any_op(), line);
    settle();
  endtask

  // Cluster last has the latest writeback admitted, and then every cluster starts a writeback at one edge. In
  // round-robin order the k-th cluster after last has k - 1 writebacks chosen ahead of it, so it reaches the
  // lookup k + 2 cycles after that edge. A snoop of its line is sampled k + 1 cycles after the edge and reaches
  // the lookup one cycle later. The writeback must therefore keep its own entry and leave ahead of that snoop's
  // response. A cluster taken later than its turn is merged into the snoop instead.
  task automatic admission_order(int last);
    line_t lines[CLUSTERS];
    Message writebacks[CLUSTERS];
    void'(clusters[last].inject_writeback(random_line(), random_mask(50)));
    cycles(20);
    foreach (clusters[c]) begin
      lines[c] = random_line();
      writebacks[c] = clusters[c].inject_writeback(lines[c], random_mask(50));
    end
    cycles(2);
    for (int k = 1; k <= CLUSTERS; k++)
      host.push(any_op(), lines[(last + k) % CLUSTERS]);
    settle();
    for (int k = 1; k <= CLUSTERS; k++) begin
      int c = (last + k) % CLUSTERS;
      Snoop s = newest_snoop(lines[c]);
      if (s == null || writebacks[c].state != DELIVERED)
        fail($sformatf("the writeback of cluster %0d or the snoop of its line did not complete", c));
      else if (s.accepted != writebacks[c].first_taken + k + 1)
        fail($sformatf("bench: the snoop of line %h was sampled %0d cycles after the writebacks started, not %0d", lines[c],
                       s.accepted - writebacks[c].first_taken, k + 1));
      else if (writebacks[c].seq == s.seq)
        fail($sformatf("the writeback of cluster %0d, number %0d in round-robin order after cluster %0d, was merged into %s",
                       c, k, last, s.name()));
    end
  endtask

  // Every kind of transfer, at every beat, carries a second reply from every cluster. The writeback's line has
  // the second reply's tracker index in the bits where a reply names its own tracker.
  task automatic second_reply_carriers();
    for (int kind = 0; kind < 9; kind++) begin
      line_t own_line = random_line();
      line_t other_line = random_line();
      Snoop s;
      foreach (clusters[c]) begin
        clusters[c].hold_output = 1;
        clusters[c].hold_requests = 1;
        if (kind >= 1 && kind <= 4)
          clusters[c].store(own_line, random_mask(50));
      end
      if (kind <= 4)
        host.push(any_op(), own_line);
      host.push(any_op(), other_line);
      wait_requested(other_line, s);
      if (s == null)
        return;
      if (kind >= 5)
        foreach (clusters[c]) begin
          line_t line = random_line();
          line[5:0] = 6'(s.tracker);
          void'(clusters[c].inject_writeback(line, random_mask(50)));
        end
      foreach (clusters[c])
        clusters[c].hold_requests = 0;
      foreach (clusters[c])
        wait_until_queued(c, 2);
      foreach (clusters[c])
        clusters[c].out[0].carry_at = kind == 0 ? 0 : (kind - 1) % 4;
      cycles(5);
      foreach (clusters[c])
        clusters[c].hold_output = 0;
      settle(3000);
    end
  endtask

  // a cluster that sends replies and reply data back to back while the others send no data is taken every cycle
  task automatic reply_stream();
    foreach (clusters[c]) begin
      clusters[c].hold_output = 1;
      for (int k = 0; k < 10; k++) begin
        line_t line = random_line();
        if (k % 3 == 0)
          clusters[c].store(line, random_mask(60));
        host.push(any_op(), line);
      end
      wait_until_queued(c, 10);
      cycles(10);
      clusters[c].must_flow = 1;
      clusters[c].hold_output = 0;
      while (clusters[c].out.size() != 0)
        cycles(1);
      clusters[c].must_flow = 0;
      settle();
    end
  endtask

  // sequences from the protocol models' counterexamples, one task for each case file

  task automatic wait_answered(Snoop s);
    int waited = 0;
    while (s != null && !s.answered) begin
      cycles(1);
      if (++waited > 1000) begin
        fail($sformatf("%s was not answered", s.name()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(line_t line, int count, output Snoop found);
    int waited = 0;
    int seen;
    found = null;
    do begin
      cycles(1);
      seen = 0;
      foreach (sb.log[i])
        if (sb.log[i].line == line) begin
          seen++;
          if (seen == count)
            found = sb.log[i];
        end
      if (++waited > 500) begin
        fail($sformatf("snoop %0d of line %h was not accepted", count, line));
        return;
      end
    end while (found == null);
  endtask

  // tests/cases/model_disable_with_writeback.trace
  task automatic case_disable_with_writeback();
    line_t line = random_line();
    logic [31:0] value;
    Snoop first;
    sb.allow_errors = 1;
    clusters[0].hold_requests = 1;
    clusters[1].hold_requests = 1;
    clusters[1].hold_output = 1;
    clusters[1].store(line, random_mask(50));
    clusters[1].write_back(line);
    host.push(OP_BISNP, line);
    wait_requested(line, first);
    reg_write(REG_CL_ENABLE, 32'hfe);
    reg_write(REG_CL_ENABLE, 32'hfc);
    wait_answered(first);
    clusters[1].hold_output = 0;
    clusters[0].hold_requests = 0;
    clusters[1].hold_requests = 0;
    settle();
    reg_read(REG_CL_STATUS, value);
    reg_read(REG_ERR_STATUS, value);
    reg_write(REG_ERR_STATUS, 32'h3f);
    reg_write(REG_CL_ENABLE, 32'hff);
    sb.allow_errors = 0;
  endtask

  // tests/cases/model_level_links.trace
  task automatic case_level_links();
    reg_write(REG_CL_ENABLE, 32'hfd);
    for (int offset = 0; offset <= 12; offset++) begin
      line_t line = random_line();
      Snoop first;
      host.push(OP_BISNP, line);
      cycles(offset);
      clusters[1].hold_at_beat = 3;
      void'(clusters[1].inject_writeback(line, random_mask(50)));
      wait_accepted(line, 1, first);

      // the writeback may have been merged into the first snoop, which then waits for its last beat
      for (int waited = 0; waited < 40 && !first.answered; waited++)
        cycles(1);
      host.push(OP_BISNP, line);
      host.push(OP_BISNP, line);
      cycles(30);
      clusters[1].hold_at_beat = -1;
      settle(3000);
    end
    reg_write(REG_CL_ENABLE, 32'hff);
  endtask

  // tests/cases/model_mask_clear_at_write.trace
  task automatic case_mask_clear_at_write();
    for (int offset = 0; offset <= 2; offset++) begin
      line_t line = random_line();
      Snoop first;
      clusters[0].store(line, 64'h1);
      clusters[1].store(line, 64'h2);
      clusters[0].hold_output = 1;
      clusters[1].hold_output = 1;
      host.push(OP_BISNP, line);
      wait_requested(line, first);
      wait_until_queued(0, 1);
      wait_until_queued(1, 1);
      host.push(OP_BISNP, line);
      cycles(4);
      clusters[0].hold_output = 0;
      cycles(offset);
      clusters[1].hold_output = 0;
      settle(3000);
    end
  endtask

  // tests/cases/model_merge_into_ready.trace
  task automatic case_merge_into_ready();
    for (int offset = 0; offset <= 10; offset++) begin
      line_t line = random_line();
      void'(clusters[0].inject_writeback(line, 64'h1));
      cycles(offset);
      void'(clusters[1].inject_writeback(line, 64'h2));
      settle(3000);
    end
  endtask

  // tests/cases/model_merge_youngest.trace
  task automatic case_merge_youngest();
    line_t line = random_line();
    Snoop first;
    clusters[0].store(line, random_mask(60));
    clusters[0].hold_requests = 1;
    host.push(OP_BISNP, line);
    wait_accepted(line, 1, first);
    host.push(OP_BISNP, line);
    while (first.requested < 0)
      cycles(1);
    clusters[0].hold_output = 1;
    clusters[0].write_back(line);
    clusters[0].hold_requests = 0;
    wait_until_queued(0, 2);
    clusters[0].out[0].carry_at = 3;
    clusters[0].hold_output = 0;
    settle(3000);
  endtask

  // tests/cases/model_no_fencing.trace
  task automatic case_no_fencing();
    line_t line = random_line();
    logic [31:0] value;
    Snoop first;
    Snoop second;
    sb.allow_errors = 1;
    clusters[0].hold_output = 1;
    clusters[1].hold_output = 1;
    host.push(OP_BISNP, line);
    wait_until_queued(0, 1);
    wait_until_queued(1, 1);
    wait_accepted(line, 1, first);
    reg_write(REG_CL_ENABLE, 32'hfd);
    reg_write(REG_CL_ENABLE, 32'hfc);
    wait_answered(first);
    reg_write(REG_CL_ENABLE, 32'hfe);
    reg_read(REG_CL_STATUS, value);
    host.push(OP_BISNP, line);
    wait_accepted(line, 2, second);
    wait_answered(second);
    if (second != null && second.expected[1])
      fail("a fenced cluster was asked again before its old reply arrived");
    clusters[1].hold_output = 0;
    clusters[0].hold_output = 0;
    settle();
    reg_read(REG_CL_STATUS, value);
    reg_read(REG_ERR_STATUS, value);
    reg_write(REG_ERR_STATUS, 32'h3f);
    reg_write(REG_CL_ENABLE, 32'hff);
    sb.allow_errors = 0;
  endtask

  // tests/cases/model_reuse_when_freeing.trace
  task automatic case_reuse_when_freeing();
    for (int offset = 0; offset <= 14; offset++) begin
      line_t line = random_line();
      host.push(OP_BISNP, line);
      cycles(offset);
      host.push(OP_BISNP, line);
      settle(3000);
    end
  endtask

  // tests/cases/model_second_reply_ahead.trace
  task automatic case_second_reply_ahead();
    line_t line = random_line();
    logic [63:0] mask = random_mask(50);
    Snoop first;
    Message older;
    Message newer;
    clusters[0].hold_requests = 1;
    clusters[0].hold_output = 1;
    host.push(OP_BISNP, line);
    wait_requested(line, first);
    older = clusters[0].inject_writeback(line, mask);
    newer = clusters[0].inject_writeback(line, mask | random_mask(30));
    clusters[0].hold_requests = 0;
    wait_until_queued(0, 3);
    older.carry_at = -2;
    newer.carry_at = 3;
    clusters[0].hold_output = 0;
    settle(3000);
  endtask

  task automatic test_races();
    start();
    quiet_clusters();
    race_same_line_pair();
    race_writeback_tracker();
    race_writeback_entry();
    race_evict_before_reply();
    race_consecutive_ends();
    race_ready_tracker_and_entry();
    for (int depth = 1; depth <= WB_DEPTH - 4; depth++)
      writeback_behind_ready_entry(depth);
    race_tracker_reuse();
    race_snoop_behind_open_writeback();
    race_same_bytes();
    for (int last = 0; last < CLUSTERS; last++)
      admission_order(last);
    second_reply_carriers();
    reply_stream();
    case_disable_with_writeback();
    case_level_links();
    case_mask_clear_at_write();
    case_merge_into_ready();
    case_merge_youngest();
    case_no_fencing();
    case_reuse_when_freeing();
    case_second_reply_ahead();
    drain();
    check_registers();
  endtask

  // core reset in mid-traffic
  task automatic test_reset_core();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    start();
    make_pool(8);
    set_clusters(20, 80, 4, 50, 6, 4, 50);
    host.rsp_ready_percent = 70;
    random_traffic(500, 80);

    // reset with responses held in the bridge and snoops waiting at the host
    host.rsp_ready_percent = 0;
    random_traffic(40, 90);
    for (int k = 0; k < 4; k++)
      host.push(any_op(), pool[k]);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(10);
    foreach (clusters[c])
      void'(clusters[c].inject_writeback(pool[c % pool.size()], random_mask(40)));
    cycles(10);
    rst_n = 1'b1;
    host.rsp_ready_percent = 70;
    random_traffic(600, 80);

    // Reset while a writeback is half sent, with a fenced cluster, an enable cleared and an error counted,
    // so that every register has to return to its reset value.
    settle();
    set_clusters(20, 80, 4, 50, 6, 4, 50);
    clusters[5].hold_requests = 1;
    random_traffic(100, 80);
    reg_write(REG_CL_ENABLE, 32'hdf);
    sb.allow_errors = 1;
    void'(clusters[6].inject_malformed());
    clusters[3].evict_percent = 0;
    wait_not_answering(3, pool[0]);
    clusters[3].hold_at_beat = 2;
    void'(clusters[3].inject_writeback(pool[0], random_mask(50)));
    random_traffic(60, 80);
    hold_still(100);
    reg_read(REG_CL_STATUS, value);
    reg_read(REG_ERR_STATUS, value);
    host.pause = 0;
    random_traffic(20, 80);
    core_reset(20);
    clusters[3].hold_at_beat = -1;
    clusters[5].hold_requests = 0;

    // an APB read in the first pclk cycle after the reset either fails or is performed
    apb_access(0, REG_ID, '0, value, slverr, aborted, 1);
    if (!aborted && !slverr && value != ID_VALUE)
      fail($sformatf("ID read %h right after a core reset", value));
    read_until_served(REG_ID, value, slverr);
    if (slverr || value != ID_VALUE)
      fail($sformatf("ID read %h, error %0d, after a core reset", value, slverr));

    random_traffic(600, 80);
    drain();
    check_registers();
  endtask

  // APB reset alone, and core resets during APB accesses

  // a reply from a cluster whose enable is being cleared may count or be dropped, so its enable is cleared only
  // once it owes no reply.
  task automatic quiesce_cluster(int c);
    int waited = 0;
    host.pause = 1;
    while (!(clusters[c].idle() && sb.outstanding[c] == 0 && sb.unrequested.size() == 0)) begin
      cycles(1);
      if (++waited > 3000) begin
        fail($sformatf("cluster %0d did not go idle", c));
        return;
      end
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    bit slverr;
    bit aborted;
    start();
    make_pool(8);
    set_clusters(10, 90, 2, 50, 5, 3, 50);
    clusters[6].store_percent = 0;
    clusters[6].evict_percent = 0;
    reg_write(REG_CL_ENABLE, 32'h0000_00bf);
    reg_read(REG_CL_ENABLE, value);

    fork
      random_traffic(4000, 60);
      begin
        // presetn alone, then an access in the first pclk cycle
        repeat (20) @(negedge pclk);
        presetn = 1'b0;
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
        apb_access(0, REG_CL_ENABLE, '0, value, slverr, aborted, 1);
        if (slverr || aborted || value != 32'hbf)
          fail($sformatf("first access after an APB reset read %h, error %0d", value, slverr));

        // presetn during a write: it may or may not be performed
        sb.enable_write_open(8'hff);
        fork
          apb_access(1, REG_CL_ENABLE, 32'hff, value, slverr, aborted, 0);
          begin
            repeat (3) @(negedge pclk);
            presetn = 1'b0;
          end
        join
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
        apb_access(0, REG_CL_ENABLE, '0, value, slverr, aborted, 1);
        if (slverr || aborted || (value != 32'hbf && value != 32'hff))
          fail($sformatf("CL_ENABLE read %h, error %0d, after a write cut by an APB reset", value, slverr));
        sb.enable_write_close(value == 32'hff);

        // presetn during a read
        fork
          apb_access(0, REG_SNOOP_COUNT, '0, value, slverr, aborted, 0);
          begin
            repeat (2) @(negedge pclk);
            presetn = 1'b0;
          end
        join
        repeat (5) @(negedge pclk);
        presetn = 1'b1;
        apb_access(0, REG_ID, '0, value, slverr, aborted, 1);
        if (slverr || aborted || value != ID_VALUE)
          fail($sformatf("ID read %h, error %0d, after an APB reset", value, slverr));
        quiesce_cluster(6);
        reg_write(REG_CL_ENABLE, 32'h0000_00bf);
        host.pause = 0;
        repeat (30) @(negedge pclk);

        // core reset during a write: ends with an error and is not performed
        host.pause = 1;
        fork
          apb_access(1, REG_CL_ENABLE, 32'h0f, value, slverr, aborted, 0);
          begin
            @(posedge apb_psel);
            #1;
            core_reset(20);
          end
        join
        if (!slverr)
          fail("a write overlapping a core reset ended without an error");
        wait (rst_n);
        @(negedge pclk);
        sb.enable_write_open(8'hbf);
        apb_access(1, REG_CL_ENABLE, 32'hbf, value, slverr, aborted, 1);
        sb.enable_write_close(!slverr && !aborted);
        read_until_served(REG_CL_ENABLE, value, slverr);
        sb.check_read(REG_CL_ENABLE, value, slverr);
        quiesce_cluster(6);
        reg_write(REG_CL_ENABLE, 32'h0000_00bf);
        host.pause = 0;
        repeat (30) @(negedge pclk);

        // core reset during a read
        host.pause = 1;
        fork
          apb_access(0, REG_SNOOP_COUNT, '0, value, slverr, aborted, 0);
          begin
            @(posedge apb_psel);
            #1;
            core_reset(20);
          end
        join
        if (!slverr)
          fail("a read overlapping a core reset ended without an error");
        wait (rst_n);
        @(negedge pclk);
        apb_access(0, REG_CL_ENABLE, '0, value, slverr, aborted, 1);
        if (!slverr)
          sb.check_read(REG_CL_ENABLE, value, slverr);
        read_until_served(REG_ID, value, slverr);
        if (slverr || value != ID_VALUE)
          fail($sformatf("ID read %h, error %0d, after a core reset", value, slverr));
        reg_write(REG_CL_ENABLE, 32'h0000_00bf);
        host.pause = 0;
      end
    join
    drain();
    check_registers();
  endtask

  // every cluster holds its requests, so CL_OUTSTANDING reads 7 and then 8 everywhere and no ninth request is sent
  task automatic outstanding_full();
    logic [31:0] value;
    foreach (clusters[c])
      clusters[c].hold_requests = 1;
    for (int k = 0; k < CLUSTER_CREDITS + 4; k++) begin
      host.push(any_op(), random_line());
      if (k == CLUSTER_CREDITS - 2 || k == CLUSTER_CREDITS + 3) begin
        cycles(40);
        reg_read(REG_CL_STATUS, value);
        for (int c = 0; c < CLUSTERS; c++)
          reg_read(REG_CL_OUTSTANDING + 12'(4 * c), value);
      end
    end
    if (sb.unrequested.size() != 4)
      fail($sformatf("%0d snoops wait for request credits, expected 4", sb.unrequested.size()));
    foreach (clusters[c])
      clusters[c].hold_requests = 0;
    settle();
  endtask

  // each cluster in turn stops taking requests: requests to every cluster stop at its eighth
  task automatic starve_each_cluster();
    logic [31:0] value;
    for (int c = 0; c < CLUSTERS; c++) begin
      clusters[c].hold_requests = 1;
      for (int k = 0; k < CLUSTER_CREDITS + 6; k++)
        host.push(any_op(), random_line());
      while (host.pending_op.size() != 0)
        cycles(1);
      cycles(60);
      reg_read(REG_CL_OUTSTANDING + 12'(4 * c), value);
      reg_read(REG_CL_STATUS, value);
      if (sb.outstanding[c] != CLUSTER_CREDITS || sb.unrequested.size() != 6)
        fail($sformatf("cluster %0d holds %0d requests with %0d snoops waiting, expected %0d and 6", c, sb.outstanding[c],
                       sb.unrequested.size(), CLUSTER_CREDITS));
      clusters[c].hold_requests = 0;
      settle();
    end
  endtask

  // A snoop waits for an older snoop of its line, whose response waits for a writeback that a disabled cluster
  // holds half sent. Meanwhile the broadcast queue stops on a cluster that keeps its credits and grows to the
  // given depth. The writeback then ends, and the waiting snoop is released behind that many others.
  task automatic release_into_queue(int depth);
    line_t line = random_line();
    int writer = 7 - depth % 3;
    int holder = depth % 4;
    reg_write(REG_CL_ENABLE, 32'hff & ~(32'h1 << writer));
    clusters[writer].hold_at_beat = 2;
    void'(clusters[writer].inject_writeback(line, random_mask(50)));
    cycles(10);
    host.push(any_op(), line);
    cycles(20);
    host.push(any_op(), line);
    clusters[holder].hold_credits = 1;
    for (int k = 0; k < CLUSTER_CREDITS + depth; k++)
      host.push(any_op(), random_line());
    while (host.pending_op.size() != 0)
      cycles(1);
    cycles(30);
    if (sb.unrequested.size() != depth + 1)
      fail($sformatf("%0d snoops wait for requests, expected %0d", sb.unrequested.size(), depth + 1));
    clusters[writer].hold_at_beat = -1;
    cycles(30);
    clusters[holder].hold_credits = 0;
    settle();
    reg_write(REG_CL_ENABLE, 32'hff);
  endtask

  // One cluster has answered every request but returned no credit. The snoops that then take the trackers below
  // the given index leave it out, and the oldest of them is on the line of the snoop that takes the index and waits.
  // The older response releases that snoop into an empty broadcast queue, and its requests must wait for the credit.
  task automatic release_waits_for_credit(int index);
    line_t line = random_line();
    int holder = index % CLUSTERS;
    int replier = (index + 3) % CLUSTERS;
    Snoop waiting;
    clusters[holder].hold_credits = 1;
    for (int k = 0; k < CLUSTER_CREDITS; k++)
      host.push(any_op(), random_line());
    while (!host.idle() || sb.open_tags.size() != 0)
      cycles(1);
    reg_write(REG_CL_ENABLE, 32'hff & ~(32'h1 << holder));

    clusters[replier].hold_output = 1;
    host.push(any_op(), line);
    for (int k = 1; k < index; k++)
      host.push(any_op(), random_line());
    while (!host.idle() || sb.unrequested.size() != 0)
      cycles(1);
    reg_write(REG_CL_ENABLE, 32'hff);
    host.push(any_op(), line);
    wait_accepted(line, 2, waiting);
    clusters[replier].hold_output = 0;
    while (sb.open_tags.size() > 1)
      cycles(1);
    cycles(20);
    if (waiting != null && waiting.requested >= 0)
      fail($sformatf("requests for %s left while cluster %0d held no request credit", waiting.name(), holder));
    clusters[holder].hold_credits = 0;
    settle();
    if (waiting != null && waiting.tracker != index)
      fail($sformatf("bench: the waiting snoop took tracker %0d, not %0d", waiting.tracker, index));
  endtask

  // One cluster keeps its credits until the broadcast queue holds the given number of snoops, and returns them while
  // new snoops still arrive one a cycle. The queue then sends and takes a snoop in the same cycles at that depth.
  task automatic credits_back_in_stream(int depth);
    int holder = depth % CLUSTERS;
    int stream = TRACKER_DEPTH - depth < 16 ? TRACKER_DEPTH - depth : 16;
    longint sent_before;
    line_t lines[$];
    int waited = 0;
    wait_credits();
    clusters[holder].hold_credits = 1;
    for (int k = 0; k < CLUSTER_CREDITS + depth + stream; k++) begin
      lines.push_back(random_line());
      if (k < CLUSTER_CREDITS + depth)
        host.push(any_op(), lines[k]);
    end
    while (host.pending_op.size() != 0 || sb.unrequested.size() != depth) begin
      cycles(1);
      if (++waited > 500) begin
        fail($sformatf("%0d snoops wait for requests, expected %0d", sb.unrequested.size(), depth));
        break;
      end
    end
    cycles(4);

    sent_before = host.sent;
    for (int k = CLUSTER_CREDITS + depth; k < lines.size(); k++)
      host.push(any_op(), lines[k]);
    while (host.sent < sent_before + 3)
      cycles(1);
    clusters[holder].hold_credits = 0;
    settle();
    foreach (lines[k]) begin
      Snoop s = newest_snoop(lines[k]);
      if (s == null || s.requested < 0)
        fail($sformatf("snoop %0d, sent with %0d snoops queued for credits, got no requests", k, depth));
    end
  endtask

  // The first trackers wait for replies that cluster 7 holds, and clusters 3 and 5 take their requests but keep
  // their credits until both have none. The snoop at the head of the broadcast queue leaves cluster 3 out, and
  // every snoop queued behind it expects cluster 3. Once cluster 5 returns its credits the head has a credit at
  // every cluster of its mask and must leave, while the others still wait. The number of held trackers moves
  // the head and the queue over the tracker indices.
  task automatic head_with_credits(int busy);
    line_t line;
    Snoop head;
    int behind = TRACKER_DEPTH - busy - CLUSTER_CREDITS - 1;
    int waited = 0;
    clusters[7].hold_output = 1;
    for (int k = 0; k < busy; k++)
      host.push(any_op(), random_line());
    while (!host.idle() || sb.unrequested.size() != 0 || clusters[3].credit_due.size() != 0
           || clusters[5].credit_due.size() != 0)
      cycles(1);
    cycles(4);

    clusters[3].hold_credits = 1;
    clusters[5].hold_credits = 1;
    for (int k = 0; k < CLUSTER_CREDITS; k++)
      host.push(any_op(), random_line());
    while (!host.idle() || sb.unrequested.size() != 0 || sb.outstanding[3] != 0)
      cycles(1);

    reg_write(REG_CL_ENABLE, 32'hf7);
    line = random_line();
    host.push(any_op(), line);
    wait_accepted(line, 1, head);
    reg_write(REG_CL_ENABLE, 32'hff);
    for (int k = 0; k < behind; k++)
      host.push(any_op(), random_line());
    while (host.pending_op.size() != 0)
      cycles(1);
    cycles(20);

    clusters[5].hold_credits = 0;
    while (head != null && head.requested < 0 && waited < 40) begin
      cycles(1);
      waited++;
    end
    if (head != null && head.requested < 0)
      fail($sformatf("%s, at the head of the broadcast queue with a credit at every cluster of its mask, waited for cluster 3",
                     head.name()));
    else if (sb.unrequested.size() != behind)
      fail($sformatf("%0d snoops wait for cluster 3, expected %0d", sb.unrequested.size(), behind));
    clusters[3].hold_credits = 0;
    clusters[7].hold_output = 0;
    settle();
  endtask

  // cluster enables and fencing
  task automatic test_enables();
    logic [31:0] value;
    start();
    make_pool(6);
    set_clusters(10, 90, 2, 60, 4, 2, 50);
    clusters[7].store_percent = 0;
    clusters[7].evict_percent = 0;

    // cluster 7 disabled from reset
    reg_write(REG_CL_ENABLE, 32'h7f);
    random_traffic(600, 70);
    drain();
    check_registers();
    reg_write(REG_CL_ENABLE, 32'hff);
    set_clusters(10, 90, 2, 60, 4, 2, 50);

    // cluster 3 stops answering: its queue fills and requests to every cluster stop
    make_pool(12);
    set_clusters(10, 90, 2, 60, 4, 2, 50);
    clusters[3].hold_requests = 1;
    clusters[3].evict_percent = 0;
    random_traffic(300, 60);
    hold_still(150);
    reg_read(REG_CL_STATUS, value);
    reg_read(REG_CL_OUTSTANDING + 12'd12, value);
    reg_read(REG_CL_OUTSTANDING, value);
    if (sb.outstanding[3] != CLUSTER_CREDITS)
      fail($sformatf("cluster 3 holds %0d requests, expected a full queue", sb.outstanding[3]));

    // released by clearing its enable
    reg_write(REG_CL_ENABLE, 32'hf7);
    cycles(150);
    reg_read(REG_CL_STATUS, value);
    host.pause = 0;
    random_traffic(300, 60);

    // enabled again while still fenced: new snoops leave it out
    reg_write(REG_CL_ENABLE, 32'hff);
    hold_still(150);
    reg_read(REG_CL_STATUS, value);
    reg_read(REG_CL_OUTSTANDING + 12'd12, value);
    host.pause = 0;
    random_traffic(200, 60);

    // the late replies are dropped and counted, and the fence lifts
    sb.allow_errors = 1;
    clusters[3].gap_percent = 80;
    clusters[3].second_percent = 0;
    clusters[3].hold_requests = 0;
    random_traffic(300, 60);
    settle();
    reg_read(REG_CL_STATUS, value);
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_ERR_COUNT, value);
    set_clusters(10, 90, 2, 60, 4, 2, 50);
    random_traffic(400, 60);
    drain();
    check_registers();

    // request credits at their limit
    quiet_clusters();
    outstanding_full();
    starve_each_cluster();
    for (int depth = 0; depth <= TRACKER_DEPTH - 2; depth++)
      release_into_queue(depth);
    for (int index = 1; index < TRACKER_DEPTH; index++)
      release_waits_for_credit(index);
    for (int busy = 0; busy <= TRACKER_DEPTH - CLUSTER_CREDITS - 1; busy++)
      head_with_credits(busy);
    for (int depth = 1; depth <= TRACKER_DEPTH - CLUSTER_CREDITS; depth++)
      credits_back_in_stream(depth);
    drain();
    check_registers();

    // Enables written during busy traffic. Cluster 5 sends no writebacks, so none of its replies waits at its input
    // long enough to be taken at the port before the write begins and meet the change inside.
    make_pool(8);
    set_clusters(10, 90, 2, 60, 6, 3, 50);
    clusters[5].gap_percent = 30;
    clusters[5].store_percent = 30;
    clusters[5].evict_percent = 0;
    sb.allow_errors = 1;
    fork
      random_traffic(8000, 70);
      repeat (40) begin
        cycles(below(60));
        reg_write(REG_CL_ENABLE, 32'hdf);
        cycles(below(60));
        reg_write(REG_CL_ENABLE, 32'hff);
      end
    join
    drain();
    check_registers();
    reg_write(REG_ERR_STATUS, 32'h3f);

    enable_races();
    drain();
    check_registers();
  endtask

  // replies at the clearing of an enable

  // holds cluster c until its next transfer can be taken at the given cycle, and then leaves the given number of
  // idle cycles before each later transfer
  task automatic paced_output(int c, longint first, int idle[$]);
    int taken = clusters[c].transfers;
    clusters[c].hold_output = 1;
    while (cycle + 2 < first)
      cycles(1);
    clusters[c].hold_output = 0;
    foreach (idle[k]) begin
      while (!(clusters[c].up_valid && clusters[c].transfers == taken + k))
        cycles(1);
      if (idle[k] > 0) begin
        clusters[c].hold_output = 1;
        while (clusters[c].transfers == taken + k)
          cycles(1);
        cycles(idle[k] - 1);
        clusters[c].hold_output = 0;
      end
    end
  endtask

  // Snoops S and Q hold every reply but that of cluster 7 when CL_ENABLE is written to 0x7f. The first beat of
  // cluster 7's dirty reply to S is taken the given number of cycles after the write's setup phase begins, and its
  // beats follow with the given spacing. The reply to Q follows it after the given delay, or rides on beat carry.
  // Meanwhile one snoop a cycle arrives, so that requests leave around the change and a snoop takes S's tracker
  // as soon as it frees. The outcome is 1 if the dirty reply was taken and 0 if it was dropped.
  task automatic enable_race(int offset, int spacing, int delay, int carry, output int outcome);
    line_t line = random_line();
    line_t other = random_line();
    logic [31:0] value;
    Snoop s;
    Snoop q;
    Message data;
    int idle[$];
    longint base;
    int waited = 0;
    outcome = -1;

    clusters[7].hold_output = 1;
    clusters[7].store(line, random_mask(60));
    host.push(any_op(), line);
    host.push(any_op(), other);
    wait_requested(line, s);
    wait_requested(other, q);
    if (s == null || q == null)
      return;
    while ((s.replied & 8'h7f) != 8'h7f || (q.replied & 8'h7f) != 8'h7f || clusters[7].out.size() < 2) begin
      cycles(1);
      if (++waited > 500) begin
        fail("bench: clusters 0 to 6 did not answer both snoops");
        return;
      end
    end
    data = clusters[7].out[0];
    if (data.kind != UP_RSPD || data.tracker != s.tracker || clusters[7].out[1].tracker != q.tracker) begin
      fail("bench: cluster 7 did not queue its replies to both snoops");
      return;
    end
    data.carry_at = carry;
    for (int k = 1; k < 4; k++)
      idle.push_back(spacing);
    if (carry < 0)
      idle.push_back(delay);
    clusters[7].must_flow = 1;

    @(negedge pclk);
    base = cycle;
    fork
      reg_write(REG_CL_ENABLE, 32'h7f, 1);
      paced_output(7, base + offset, idle);
      begin
        while (cycle + 2 < base + offset - 6)
          cycles(1);
        for (int k = 0; k < 16; k++) begin
          host.push(any_op(), random_line());
          cycles(1);
        end
      end
    join
    wait_answered(s);
    wait_answered(q);
    settle();
    clusters[7].must_flow = 0;
    if (data.first_taken != base + offset)
      fail($sformatf("bench: the first beat of %s was taken in cycle %0d, not %0d", data.name(), data.first_taken, base + offset));
    if (data.doubt == DOUBT_TAKEN)
      outcome = 1;
    else if (data.doubt == DOUBT_DROPPED || (data.doubt == CERTAIN && data.state == DROPPED))
      outcome = 0;
    else
      fail($sformatf("%s left no trace of being taken or dropped", data.name()));
    trace($sformatf("enable race at %0d, spacing %0d, delay %0d, carry %0d: %s", offset, spacing, delay, carry,
                    outcome == 1 ? "taken" : "dropped"));

    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_CL_STATUS, value);
    reg_read(REG_CL_OUTSTANDING + 12'd28, value);
    reg_write(REG_ERR_STATUS, 32'h3f);
    reg_write(REG_CL_ENABLE, 32'hff);
  endtask

  // The dirty reply is taken up to some cycle after the write and dropped from the next on, with every way of
  // sending it, since the bridge judges all of a cluster's replies against one enable value in each cycle.
  task automatic enable_races();
    int outcome;
    int change = -1;
    quiet_clusters();
    foreach (clusters[c])
      clusters[c].second_percent = 0;
    sb.allow_errors = 1;

    // the cycle of the change
    for (int offset = 4; offset <= 40; offset++) begin
      enable_race(offset, 0, offset % 5, -2, outcome);
      if (outcome == 0 && change < 0)
        change = offset;
      else if (outcome == 1 && change >= 0)
        fail($sformatf("the reply at offset %0d was taken, after the one at offset %0d was dropped", offset, change));
    end
    if (change < 0) begin
      fail("no reply was dropped after the enable write");
      return;
    end
    if (change == 4) begin
      fail("no reply was taken before the enable changed");
      return;
    end

    // the cycles around it, with spaced beats, late replies to Q and second replies
    for (int offset = change - 2; offset <= change + 2; offset++)
      for (int spacing = 0; spacing <= 1; spacing++) begin
        for (int delay = 0; delay <= 4; delay++) begin
          enable_race(offset, spacing, delay, -2, outcome);
          if (outcome != (offset < change))
            fail($sformatf("the reply at offset %0d, spacing %0d, delay %0d was %s", offset, spacing, delay,
                           outcome == 1 ? "taken" : "dropped"));
        end
        for (int carry = 0; carry <= 3; carry += 3) begin
          clusters[7].second_percent = 100;
          enable_race(offset, spacing, 0, carry, outcome);
          clusters[7].second_percent = 0;
          if (outcome != (offset < change))
            fail($sformatf("the reply at offset %0d, spacing %0d, carrying a second reply on beat %0d, was %s", offset,
                           spacing, carry, outcome == 1 ? "taken" : "dropped"));
        end
      end
    sb.allow_errors = 0;
  endtask

  task automatic test_enable_race();
    start();
    enable_races();
    drain();
    check_registers();
  endtask

  // one error from one cluster at a time, so that ERR_STATUS shows that cluster's detection alone
  task automatic check_error_alone(int c);
    logic [31:0] value;
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_CL_OUTSTANDING + 12'(4 * c), value);
    reg_write(REG_ERR_STATUS, 32'h3f);
    reg_read(REG_ERR_STATUS, value);
  endtask

  // a reply held until the cluster has queued it, then given a wrong beat number or last flag
  task automatic held_reply(int c, bit dirty, output Message m);
    line_t line = random_line();
    if (dirty)
      clusters[c].store(line, random_mask(60));
    clusters[c].hold_output = 1;
    host.push(any_op(), line);
    wait_until_queued(c, 1);
    m = clusters[c].out[0];
  endtask

  // a beat number or a last flag that disagrees with the bridge's count, each field alone, on each kind of message
  task automatic beat_errors(int c);
    Message m;
    for (int kind = 0; kind < 6; kind++) begin
      case (kind)
        0: begin held_reply(c, 0, m); m.wrong_last = 0; end
        1: begin held_reply(c, 0, m); m.wrong_beat = 0; end
        2: begin held_reply(c, 1, m); m.wrong_last = 1; end
        3: begin held_reply(c, 1, m); m.wrong_beat = 2; end
        4: begin m = clusters[c].inject_writeback(random_line(), random_mask(50)); m.wrong_last = 3; end
        default: begin m = clusters[c].inject_writeback(random_line(), random_mask(50)); m.wrong_beat = 0; end
      endcase
      clusters[c].hold_output = 0;
      settle();
      check_error_alone(c);
    end
  endtask

  // a second reply that repeats a reply of the same transfer, of the transfer before, or of the transfer after,
  // one on the last beat of reply data, and one on a writeback naming a free tracker
  task automatic duplicate_second_replies(int c);
    Message first;
    Message other;
    Message copy;
    for (int kind = 0; kind < 5; kind++) begin
      clusters[c].hold_output = 1;
      case (kind)
        0: begin
          held_reply(c, 0, first);
          void'(clusters[c].inject_reply(first.tracker, UP_RSP, '0, first.line));
          first.carry_at = 0;
        end
        1: begin
          host.push(any_op(), random_line());
          host.push(any_op(), random_line());
          wait_until_queued(c, 2);
          first = clusters[c].out[0];
          other = clusters[c].out[1];
          void'(clusters[c].inject_reply(first.tracker, UP_RSP, '0, first.line));
          first.carry_at = -2;
          other.carry_at = 0;
        end
        2: begin
          host.push(any_op(), random_line());
          host.push(any_op(), random_line());
          wait_until_queued(c, 2);
          first = clusters[c].out[0];
          other = clusters[c].out[1];
          clusters[c].out[0] = other;
          clusters[c].out[1] = first;
          copy = clusters[c].inject_reply(first.tracker, UP_RSP, '0, first.line);
          other.carry_at = 0;
          copy.carry_at = -2;
        end
        3: begin
          held_reply(c, 1, first);
          void'(clusters[c].inject_reply(first.tracker, UP_RSP, '0, first.line));
          first.carry_at = 3;
        end
        default: begin
          int free_tracker = below(TRACKER_DEPTH);
          first = clusters[c].inject_writeback(random_line(), random_mask(50));
          void'(clusters[c].inject_reply(free_tracker, UP_RSP, '0, random_line()));
          first.carry_at = 0;
        end
      endcase
      cycles(10);
      clusters[c].hold_output = 0;
      settle();
      check_error_alone(c);
    end
  endtask

  // replies without and with data to a free tracker, and a reply to a live tracker that leaves this cluster out
  task automatic idle_replies(int c);
    Snoop s;
    line_t line;
    int other = (c + 1) % CLUSTERS;
    void'(clusters[c].inject_reply(below(TRACKER_DEPTH), UP_RSP, '0, '0));
    settle();
    check_error_alone(c);
    void'(clusters[c].inject_reply(below(TRACKER_DEPTH), UP_RSPD, random_mask(50), random_line()));
    settle();
    check_error_alone(c);

    reg_write(REG_CL_ENABLE, 32'hff & ~(32'h1 << c));
    clusters[other].hold_output = 1;
    line = random_line();
    host.push(any_op(), line);
    wait_requested(line, s);
    if (s != null)
      void'(clusters[c].inject_reply(s.tracker, UP_RSP, '0, line));
    cycles(20);
    clusters[other].hold_output = 0;
    settle();
    reg_write(REG_CL_ENABLE, 32'hff);
    check_error_alone(c);
  endtask

  // every protocol error and its outcome
  task automatic test_errors();
    logic [31:0] value;
    Snoop s;
    Message m;
    line_t line;
    start();
    make_pool(6);
    quiet_clusters();
    host_credit_edge();
    sb.allow_errors = 1;

    // unknown host opcodes: dropped, credit returned
    host.push(2'd0, random_line());
    cycles(40);
    host.push(2'd3, random_line());
    cycles(40);
    wait_credits();
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_ERR_COUNT, value);
    reg_read(REG_SNOOP_COUNT, value);
    reg_read(REG_RSP_COUNT, value);
    reg_write(REG_ERR_STATUS, 32'h1);
    reg_read(REG_ERR_STATUS, value);

    // a snoop without a credit: dropped, no credit returned
    foreach (clusters[c])
      clusters[c].hold_requests = 1;
    for (int k = 0; k < TRACKER_DEPTH; k++)
      host.push(any_op(), random_line());
    while (host.pending_op.size() != 0)
      cycles(1);
    cycles(10);
    host.send_without_credit = 1;
    host.push(any_op(), random_line());
    cycles(40);
    foreach (clusters[c])
      clusters[c].hold_requests = 0;
    drain();
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_ERR_COUNT, value);
    reg_read(REG_SNOOP_COUNT, value);

    // replies to a free tracker
    void'(clusters[1].inject_reply(17, UP_RSP, '0, '0));
    cycles(40);
    line = random_line();
    void'(clusters[1].inject_reply(30, UP_RSPD, random_mask(50), line));
    cycles(40);

    // replies and a second reply to indices above the last tracker
    if (TRACKER_DEPTH < 64) begin
      void'(clusters[1].inject_reply(63, UP_RSP, '0, '0));
      cycles(40);
      void'(clusters[2].inject_reply(TRACKER_DEPTH, UP_RSPD, random_mask(50), random_line()));
      cycles(40);
      clusters[3].hold_output = 1;
      m = clusters[3].inject_writeback(random_line(), random_mask(50));
      void'(clusters[3].inject_reply(TRACKER_DEPTH + 5, UP_RSP, '0, '0));
      m.carry_at = 0;
      cycles(5);
      clusters[3].hold_output = 0;
      cycles(40);
    end

    // a reply from a cluster that the tracker does not expect
    reg_write(REG_CL_ENABLE, 32'h0f);
    for (int c = 0; c < 4; c++)
      clusters[c].hold_output = 1;
    line = random_line();
    host.push(any_op(), line);
    wait_requested(line, s);
    void'(clusters[6].inject_reply(s.tracker, UP_RSP, '0, line));
    cycles(40);
    for (int c = 0; c < 4; c++)
      clusters[c].hold_output = 0;
    settle();
    reg_write(REG_CL_ENABLE, 32'hff);
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_ERR_COUNT, value);

    // duplicate replies, without and with data
    line = random_line();
    clusters[6].hold_output = 1;
    host.push(any_op(), line);
    wait_requested(line, s);
    cycles(20);
    void'(clusters[5].inject_reply(s.tracker, UP_RSP, '0, line));
    cycles(40);
    void'(clusters[5].inject_reply(s.tracker, UP_RSPD, random_mask(50), line));
    cycles(40);
    clusters[6].hold_output = 0;
    settle();
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_ERR_COUNT, value);
    reg_write(REG_ERR_STATUS, 32'h4);
    reg_read(REG_ERR_STATUS, value);

    // a transfer with opcode 3
    void'(clusters[1].inject_malformed());
    cycles(40);
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_ERR_COUNT, value);

    // beat numbers and last flags that disagree with the message
    line = random_line();
    clusters[2].store(line, random_mask(60));
    clusters[2].hold_output = 1;
    host.push(any_op(), line);
    wait_until_queued(2, 1);
    clusters[2].out[0].wrong_beat = 2;
    clusters[2].hold_output = 0;
    settle();
    m = clusters[0].inject_writeback(random_line(), random_mask(50));
    m.wrong_last = 1;
    settle();
    line = random_line();
    clusters[7].hold_output = 1;
    host.push(any_op(), line);
    wait_until_queued(7, 1);
    clusters[7].out[0].wrong_last = 0;
    clusters[7].hold_output = 0;
    settle();
    reg_read(REG_ERR_STATUS, value);
    reg_read(REG_ERR_COUNT, value);
    reg_write(REG_ERR_STATUS, 32'h3f);
    reg_read(REG_ERR_STATUS, value);

    // each cluster alone
    for (int c = 0; c < CLUSTERS; c++) begin
      beat_errors(c);
      duplicate_second_replies(c);
      idle_replies(c);
    end

    // traffic is served normally afterwards
    set_clusters(10, 90, 2, 50, 5, 3, 50);
    random_traffic(800, 70);
    drain();
    check_registers();
  endtask

  // Every tracker is busy and the host holds no credit. Each cluster answers the oldest snoop, so one tracker frees,
  // and the host sends a snoop without a credit some cycles before that tracker's credit is returned. Sent in the
  // credit's own cycle the snoop spends it and is served, and sent earlier it is dropped as HOST_CREDIT. The first
  // round sends nothing and measures how long the credit takes.
  task automatic host_credit_edge();
    logic [31:0] value;
    longint delay = 0;
    for (int ahead = -1; ahead <= 4; ahead++) begin
      line_t line = random_line();
      int drops = sb.credit_drops;
      longint released;
      longint send_at;
      longint credit_at = -1;
      Snoop s;

      // every tracker busy
      foreach (clusters[c])
        clusters[c].hold_requests = 1;
      for (int k = 0; k < TRACKER_DEPTH; k++)
        host.push(any_op(), random_line());
      while (host.pending_op.size() != 0)
        cycles(1);
      cycles(20);
      if (host.credits != 0 || sb.open_tags.size() != TRACKER_DEPTH)
        fail($sformatf("bench: %0d snoops open and %0d credits held before the release", sb.open_tags.size(), host.credits));

      // one answer from every cluster
      foreach (clusters[c])
        clusters[c].hold_requests = 0;
      released = cycle;
      cycles(1);
      foreach (clusters[c])
        clusters[c].hold_requests = 1;

      send_at = released + delay - ahead;
      for (int waited = 0; waited < 300 && (credit_at < 0 || cycle <= send_at + 1); waited++) begin
        if (host_snp_credit && credit_at < 0)
          credit_at = cycle;
        if (ahead >= 0 && cycle == send_at - 1) begin
          host.send_without_credit = 1;
          host.push(any_op(), line);
        end
        cycles(1);
      end
      if (credit_at < 0) begin
        fail("no snoop credit came back after a tracker was freed");
      end else if (ahead < 0) begin
        delay = credit_at - released;
        trace($sformatf("the freed tracker's credit came %0d cycles after the release", delay));
      end else begin
        s = newest_snoop(line);
        if (host.sent_at != credit_at - ahead)
          fail($sformatf("bench: the snoop was sent %0d cycles before host_snp_credit rose, not %0d", credit_at - host.sent_at, ahead));
        else if (ahead == 0 && (s == null || sb.credit_drops != drops))
          fail("bench: a snoop sent in the cycle in which host_snp_credit is high was not counted as spending that credit");
        else if (ahead > 0 && (s != null || sb.credit_drops != drops + 1))
          fail($sformatf("bench: a snoop sent %0d cycles before host_snp_credit rose was not counted as dropped", ahead));
      end

      foreach (clusters[c])
        clusters[c].hold_requests = 0;
      drain();
      if (host.credits != TRACKER_DEPTH)
        fail($sformatf("the host holds %0d credits at rest, not %0d", host.credits, TRACKER_DEPTH));
      reg_read(REG_ERR_STATUS, value);
      reg_read(REG_ERR_COUNT, value);
      reg_read(REG_SNOOP_COUNT, value);
      reg_write(REG_ERR_STATUS, 32'h2);
    end
  endtask

  task automatic test_host_credit_edge();
    start();
    quiet_clusters();
    host_credit_edge();
    check_registers();
  endtask

  // mixed random traffic on few lines
  task automatic test_random();
    start();
    make_pool(6);
    host.junk = 1;
    foreach (clusters[c])
      clusters[c].junk = 1;
    for (int phase = 0; phase < 4; phase++) begin
      set_clusters(below(40), 50 + below(51), below(9), below(101), 2 + below(9), 1 + below(6), 10 + below(81));
      host.rsp_ready_percent = chance(40) ? 100 : 40 + below(61);
      host.dat_ready_percent = chance(40) ? 100 : 40 + below(61);
      host.gap_percent = below(50);
      random_traffic(900, 30 + below(61), 1);
      drain();
      check_registers();
    end
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] value;
    start();
    check_registers();
    reg_write(REG_CL_ENABLE, 32'hffff_ff5a);
    reg_read(REG_CL_ENABLE, value);
    reg_write(REG_CL_ENABLE + 12'd1, 32'h0000_00a5);
    reg_read(REG_CL_ENABLE + 12'd3, value);
    reg_read(REG_ID + 12'd2, value);
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_CL_STATUS, 32'hffff_ffff);
    reg_write(REG_SNOOP_COUNT, 32'h5);
    reg_write(REG_ERR_COUNT, 32'h5);
    reg_write(REG_CL_OUTSTANDING + 12'd28, 32'h7);
    check_registers();
    reg_read(12'h028, value);
    reg_read(12'h03c, value);
    reg_read(12'h060, value);
    reg_read(12'h800, value);
    reg_read(12'hffc, value);
    reg_write(12'h02c, 32'hffff_ffff);
    reg_write(12'h100, 32'hffff_ffff);

    // snoops with an empty mask are answered without requests
    reg_write(REG_CL_ENABLE, 32'h0);
    for (int k = 0; k < 6; k++)
      host.push(any_op(), random_line());
    drain();
    reg_write(REG_CL_ENABLE, 32'hff);

    // sticky errors clear bit by bit
    sb.allow_errors = 1;
    host.push(2'd3, random_line());
    void'(clusters[5].inject_malformed());
    cycles(40);
    reg_read(REG_ERR_STATUS, value);
    reg_write(REG_ERR_STATUS, 32'h1);
    reg_read(REG_ERR_STATUS, value);
    reg_write(REG_ERR_STATUS, 32'h10);
    reg_read(REG_ERR_STATUS, value);

    make_pool(4);
    set_clusters(10, 90, 2, 50, 6, 4, 50);
    random_traffic(500, 60);
    drain();
    check_registers();
  endtask

  initial begin
    int unsigned mix = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < test_name.len(); i++)
      mix = mix * 31 + int'(test_name[i]);
    seed_random(mix ^ seed);
    sb = new;
    host = new(sb);
    for (int c = 0; c < CLUSTERS; c++) begin
      clusters[c] = new(c, sb);
      cl_req_credit[c] = 1'b0;
      cl_up_valid[c] = 1'b0;
      cl_up_hdr[c] = '0;
      cl_up_data[c] = '0;
    end
    case (test_name)
      "workload": begin cycle_limit = 40000; test_workload(); end
      "miss_stream": begin cycle_limit = 20000; test_miss_stream(); end
      "credit_loop": begin cycle_limit = 40000; test_credit_loop(); end
      "latency": begin cycle_limit = 20000; test_latency(); end
      "backpressure": begin cycle_limit = 40000; test_backpressure(); end
      "races": begin cycle_limit = 40000; test_races(); end
      "reset_core": begin cycle_limit = 40000; test_reset_core(); end
      "reset_apb": begin cycle_limit = 80000; test_reset_apb(); test_registers(); end
      "enables": begin cycle_limit = 150000; test_enables(); end
      "enable_race": begin cycle_limit = 150000; test_enable_race(); end
      "errors": begin cycle_limit = 80000; test_errors(); end
      "host_credit_edge": begin cycle_limit = 20000; test_host_credit_edge(); end
      "random": begin cycle_limit = 60000; test_random(); end
      "registers": begin cycle_limit = 40000; test_registers(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
