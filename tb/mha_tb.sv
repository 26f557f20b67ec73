// Top-level testbench of mha
`timescale 1ns/1ps

module mha_tb;
  import mha_tb_pkg::*;
  import mha_ref_pkg::*;

  localparam int SCAN_CHAINS = 48;

  // clocks and resets
  real          clk_half_ns = 0.588;
  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 0;
  logic         reg_rst_n = 0;

  // design ports
  logic         mesh_req_valid;
  logic         mesh_req_ready;
  logic [127:0] mesh_req_hdr;
  logic [255:0] mesh_req_data;
  logic [31:0]  mesh_req_be;
  logic         mesh_req_last;
  logic         mesh_req_credit;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_ready;
  logic [63:0]  mesh_rsp_hdr;
  logic [255:0] mesh_rsp_data;
  logic         mesh_rsp_last;
  logic         mesh_ack_valid;
  logic [18:0]  mesh_ack_tag;
  logic         link_tx_valid;
  logic         link_tx_ready;
  logic [255:0] link_tx_flit;
  logic [1:0]   link_tx_credit;
  logic         link_rx_valid;
  logic [255:0] link_rx_flit;
  logic [1:0]   link_rx_credit;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mha dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_hdr    (mesh_req_hdr),
    .mesh_req_data   (mesh_req_data),
    .mesh_req_be     (mesh_req_be),
    .mesh_req_last   (mesh_req_last),
    .mesh_req_credit (mesh_req_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_ready  (mesh_rsp_ready),
    .mesh_rsp_hdr    (mesh_rsp_hdr),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_last   (mesh_rsp_last),
    .mesh_ack_valid  (mesh_ack_valid),
    .mesh_ack_tag    (mesh_ack_tag),
    .link_tx_valid   (link_tx_valid),
    .link_tx_ready   (link_tx_ready),
    .link_tx_flit    (link_tx_flit),
    .link_tx_credit  (link_tx_credit),
    .link_rx_valid   (link_rx_valid),
    .link_rx_flit    (link_rx_flit),
    .link_rx_credit  (link_rx_credit),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  mha_mesh_stop u_mesh (
    .clk             (clk),
    .rst_n           (rst_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_hdr    (mesh_req_hdr),
    .mesh_req_data   (mesh_req_data),
    .mesh_req_be     (mesh_req_be),
    .mesh_req_last   (mesh_req_last),
    .mesh_req_credit (mesh_req_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_ready  (mesh_rsp_ready),
    .mesh_rsp_hdr    (mesh_rsp_hdr),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_last   (mesh_rsp_last),
    .mesh_ack_valid  (mesh_ack_valid),
    .mesh_ack_tag    (mesh_ack_tag)
  );

  mha_link_ctrl u_link (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_tx_valid   (link_tx_valid),
    .link_tx_ready   (link_tx_ready),
    .link_tx_flit    (link_tx_flit),
    .link_tx_credit  (link_tx_credit),
    .link_rx_valid   (link_rx_valid),
    .link_rx_flit    (link_rx_flit),
    .link_rx_credit  (link_rx_credit)
  );

  mha_reg_host u_reg (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  // run state
  string      test_name = "workload";
  int         seed = 1;
  int         domains = 32;
  mha_random  rng = new(64'h1);
  bit [17:0]  last_tag = '0;
  real        watchdog_ns = 400000.0;
  bit         finished = 0;

  // background traffic
  bit         feed_on = 0;
  int         feed_depth = 4;
  int         feed_domains[$];
  int         feed_error_percent = 0;
  int         feed_lines = 16;
  bit         far_pages = 0;
  bit         background_done = 1;

  // clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  always @(negedge clk)
    cycle++;

  always @(negedge rst_n)
    if (model != null)
      model.core_reset();

  always @(posedge clk)
    if (errors > 100 && !finished)
      finish_run();

  always @(posedge clk)
    if (rst_n && !pass(scan_out == '0))
      fail($sformatf("scan_out %h with scan_en low", scan_out));

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Run
  initial begin
    model = new;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed));
    u_mesh.seed(seed);
    u_link.seed(seed);
    $display("run %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "order_retry": test_order_retry();
      "retry_limit": test_retry_limit();
      "early_ack": test_early_ack();
      "credits": test_credits();
      "errors": test_errors();
      "range_change": test_range_change();
      "registers": test_registers();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    model.report();
    $display("link: %0d flits taken, %0d flits sent, %0d retries, %0d cancels",
             u_link.flits_taken, u_link.flits_sent, u_link.retries_sent, u_link.cancels_taken);
    $display("FIGURE cycles %0d", cycle);
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Address map: domain d owns 256 pages from {0x0100 + d, 20'h0}
  function automatic bit [35:0] base_page(int d);
    return {16'h0100 + 16'(d), 20'h00000};
  endfunction

  function automatic bit [35:0] limit_page(int d);
    return {16'h0100 + 16'(d), 20'h000ff};
  endfunction

  function automatic bit [47:0] domain_address(int d, int offset);
    return {base_page(d), 12'h000} + 48'(offset);
  endfunction

  function automatic bit [17:0] new_tag();
    last_tag++;
    if (last_tag == 0)
      last_tag = 1;
    return last_tag;
  endfunction

  function automatic int target_of(int d);
    return 8 + (d % 4);
  endfunction

  // registers

  task automatic try_write(bit [9:0] address, bit [31:0] data, output bit error);
    bit [31:0] read_data;
    bit cut;
    bit [7:0] counts[MAX_DOMAINS];
    if (address == REG_LINK_TX_CREDIT)
      u_link.grant(int'(data[7:0]), int'(data[15:8]));
    u_reg.access(1, address, data, read_data, error, cut);
    if (cut) begin
      for (int d = 0; d < MAX_DOMAINS; d++)
        counts[d] = 8'(model.early_live[d]);
      model.regs.write_cut(address, data, model.busy(), counts);
      return;
    end
    model.register_access(1, address, data, read_data, error, 16'h0, 0);
  endtask

  task automatic write_reg(bit [9:0] address, bit [31:0] data);
    bit error;
    try_write(address, data, error);
  endtask

  task automatic read_reg(bit [9:0] address, output bit [31:0] data, input bit check_moving = 1);
    bit error;
    bit cut;
    bit [15:0] credit = {8'(u_link.tx_avail[1]), 8'(u_link.tx_avail[0])};
    u_reg.access(0, address, 32'h0, data, error, cut);
    if (cut)
      return;
    model.register_access(0, address, 32'h0, data, error, credit, check_moving);
  endtask

  task automatic check_reg(bit [9:0] address);
    bit [31:0] data;
    read_reg(address, data, 1);
  endtask

  task automatic program_domain(int d, bit [35:0] base, bit [35:0] limit, int target, bit enable);
    write_reg(dom_reg(d, DOM_BASE_LOW), {base[19:0], 12'h0});
    write_reg(dom_reg(d, DOM_BASE_HIGH), {16'h0, base[35:20]});
    write_reg(dom_reg(d, DOM_LIMIT_LOW), {limit[19:0], 12'h0});
    write_reg(dom_reg(d, DOM_LIMIT_HIGH), {16'h0, limit[35:20]});
    write_reg(dom_reg(d, DOM_TARGET), 32'(target));
    write_reg(dom_reg(d, DOM_CONTROL), {31'h0, enable});
  endtask

  task automatic configure(int count, int credit0, int credit1);
    for (int d = 0; d < count; d++)
      program_domain(d, base_page(d), limit_page(d), target_of(d), 1);
    write_reg(REG_LINK_TX_CREDIT, {16'h0, 8'(credit1), 8'(credit0)});
  endtask

  task automatic start_up();
    bit [31:0] id;
    bit id_error;
    bit id_cut;
    rst_n = 0;
    reg_rst_n = 0;
    repeat (40) @(posedge clk);
    #0.3 reg_rst_n = 1;
    repeat (5) @(posedge clk);
    #0.2 rst_n = 1;
    repeat (24) @(posedge clk);
    // The domain count comes from ID before the model can check registers
    u_reg.access(0, REG_ID, 32'h0, id, id_error, id_cut);
    domains = int'(id[7:0]);
    if (!pass(id[15:8] == 8'h01 && domains >= 16 && domains <= 48))
      fail($sformatf("ID reads %08h", id));
    if (domains < 16 || domains > 48)
      domains = 32;
    model.set_domains(domains);
    read_reg(REG_ID, id, 0);
    if (!pass(u_mesh.credits == 8))
      fail($sformatf("mesh stop holds %0d credits after reset, expected 8", u_mesh.credits));
    if (!pass(u_link.rx_held[0] == 16 && u_link.rx_held[1] == 16))
      fail($sformatf("link holds %0d/%0d receive credits after reset, expected 16/16",
                     u_link.rx_held[0], u_link.rx_held[1]));
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 30000);
    int quiet_run = 0;
    int waited = 0;
    while (quiet_run < 16) begin
      @(posedge clk);
      waited++;
      if (model.quiet() && u_mesh.idle() && u_link.idle())
        quiet_run++;
      else
        quiet_run = 0;
      if (waited > limit) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d awaiting the mesh, %0d live entries, %0d queued at the mesh stop, %0d answers at the link",
                       limit, model.by_tag.size(), model.by_entry.size(), u_mesh.pending.size(),
                       u_link.answers.size()));
        foreach (model.by_tag[tag]) begin
          $display("  waiting: %s domain %0d sent %0d answered %0d", model.by_tag[tag].describe(),
                   model.by_tag[tag].domain, model.by_tag[tag].sends, model.by_tag[tag].answered);
          break;
        end
        finish_run();
      end
    end
  endtask

  task automatic send(mha_request r);
    u_mesh.push(r);
  endtask

  // request builders

  function automatic mha_request read_request(int d, int offset, int words, int memory_type = 0);
    return build_read(domain_address(d, offset), words, 4'hf, 4'hf, memory_type,
                      rng.range(0, 15), new_tag());
  endfunction

  function automatic mha_request write_request(bit posted, int d, int offset, int words,
                                               int memory_type = 0);
    bit [47:0] address = domain_address(d, offset);
    int w0 = int'(address[5:2]);
    return build_write(posted, address, words, rng.line(), word_mask(w0, w0 + words - 1, 4'hf, 4'hf),
                       memory_type, rng.range(0, 15), 8'(rng.range(0, 255)), new_tag());
  endfunction

  function automatic bit [3:0] some_enables();
    bit [3:0] value = 4'(rng.range(1, 15));
    return rng.chance(50) ? 4'hf : value;
  endfunction

  // A legal request of any kind to one of the given domains
  function automatic mha_request random_request(int d, int lines);
    int line = rng.range(0, lines - 1);
    int page = (far_pages && rng.chance(15)) ? 256 + rng.range(0, 3) : rng.range(0, 3);
    int w0 = rng.range(0, 15);
    int words = rng.range(1, 16 - w0);
    int kind = rng.range(0, 99);
    int memory_type = rng.range(0, 3);
    bit [47:0] address;
    mha_request r;
    if (rng.chance(25)) begin
      w0 = 0;
      words = 16;
    end else if (rng.chance(30)) begin
      w0 = 4 * rng.range(0, 3) + rng.range(0, 2);
      words = rng.range(1, 4 - (w0 % 4));
    end
    address = domain_address(d, page * 4096 + line * 64 + w0 * 4 + rng.range(0, 3));
    if (kind < 45) begin
      r = build_read(address, words, some_enables(), some_enables(), memory_type,
                     rng.range(0, 15), new_tag());
      if (words == 1 && rng.chance(30))
        r.header[67:64] = 4'h0;
    end else begin
      bit [63:0] enables = word_mask(w0, w0 + words - 1, some_enables(), some_enables());
      if (words == 1)
        enables[4*w0 +: 4] = some_enables();
      r = build_write(kind < 80, address, words, rng.line(), enables, memory_type,
                      rng.range(0, 15), 8'(rng.range(0, 255)), new_tag());
      r.header[63:60] = 4'(rng.range(0, 15));
      r.header[67:64] = 4'(rng.range(0, 15));
    end
    return r;
  endfunction

  // Malformed or unmapped requests, and a few legal edge cases
  localparam int CASES = 20;

  function automatic mha_request error_case(int kind, int d);
    bit [47:0] in_range = domain_address(d, 4096 + 128);
    mha_request r;
    case (kind)
      0: begin
        r = build_read(in_range, 2, 4'hf, 4'hf, 0, 0, new_tag());
        r.header[49:48] = 2'd3;
      end
      1: r = build_read(in_range + 48, 8, 4'hf, 4'hf, 0, 0, new_tag());
      2: begin
        r = write_request(1, d, 4096 + 128 + 48, 8);
        r.header[59:56] = 4'd7;
      end
      3: begin
        r = write_request(0, d, 4096 + 128 + 16, 8);
        void'(r.beat_data.pop_back());
        void'(r.beat_be.pop_back());
      end
      4: begin
        bit [511:0] extra = rng.line();
        r = write_request(1, d, 4096 + 128, 4);
        r.beat_data.push_back(extra[255:0]);
        r.beat_be.push_back(32'h0);
      end
      5: begin
        r = read_request(d, 4096 + 128, 4);
        r.beat_data.push_back('0);
        r.beat_be.push_back('0);
      end
      6: begin
        r = write_request(1, d, 4096 + 128 + 8, 2);
        r.beat_be[0][20] = 1'b1;
      end
      7: begin
        r = write_request(0, d, 4096 + 128, 4);
        r.beat_be[0][7:4] = 4'h7;
      end
      8: begin
        r = write_request(1, d, 4096 + 128 + 4, 3);
        r.beat_be[0][7:4] = 4'h0;
      end
      9: begin
        r = write_request(0, d, 4096 + 128 + 36, 3);
        r.beat_be[0][15:12] = 4'h0;
      end
      10: r = build_read(in_range, 1, 4'h0, 4'hf, 0, 0, new_tag());
      11: r = build_read(in_range, 3, 4'hf, 4'h0, 0, 0, new_tag());
      12: r = build_read(48'h0ff0_0000_1000, 2, 4'hf, 4'hf, 0, 0, new_tag());
      13: r = write_request(1, d, 256 * 4096, 2, 1);
      14: begin
        r = build_read({base_page(d), 12'h0} - 48'd64, 2, 4'hf, 4'hf, 0, 0, new_tag());
      end
      15: r = build_read(domain_address(20, 0), 2, 4'hf, 4'hf, 0, 0, new_tag());
      // legal edge cases
      16: begin
        r = write_request(1, d, 4096 + 128 + 4, 6, 1);
        r.beat_be[0][7:4] = 4'b1010;
        r.beat_be[0][27:24] = 4'b0001;
      end
      17: r = build_read(in_range + 20, 1, 4'b0110, 4'h0, 0, 0, new_tag());
      18: begin
        r = write_request(0, d, 4096 + 128 + 60, 1);
        r.beat_be[0][31:28] = 4'b0100;
      end
      default: r = read_request(d, 4096 + 128 + 28, 2);
    endcase
    return r;
  endfunction

  // background traffic for the reset and random runs
  always @(negedge clk) begin
    if (feed_on && rst_n) begin
      while (u_mesh.pending.size() < feed_depth) begin
        int d;
        d = feed_domains[rng.range(0, feed_domains.size() - 1)];
        if (rng.chance(feed_error_percent))
          u_mesh.push(error_case(rng.range(0, 15), d));
        else
          u_mesh.push(random_request(d, feed_lines));
      end
    end
  end

  task automatic background_write(bit [9:0] address, bit [31:0] data);
    background_done = 0;
    write_reg(address, data);
    background_done = 1;
  endtask

  task automatic wait_background();
    int waited = 0;
    while (!background_done) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        fail("register access did not finish");
        finish_run();
      end
    end
  endtask

  task automatic expect_that(bit condition, string text);
    if (!pass(condition))
      fail(text);
  endtask

  // --------------------------------------------------------------------------
  // workload: reads of 8 bytes to one domain, 64-byte posted writes, 64-byte reads

  task automatic test_workload();
    int accepted_start;
    int flits_start;
    longint window_start;
    int retries_before;
    int offset = 0;
    real request_rate;
    real tx_bytes;
    real rx_bytes;
    real posted_rate;
    localparam int WARM = 300;
    localparam int WINDOW = 2000;

    start_up();
    for (int d = 0; d < 6; d++)
      program_domain(d, base_page(d), limit_page(d), target_of(d), 1);
    write_reg(REG_LINK_TX_CREDIT, {16'h0, 8'd128, 8'd240});
    u_link.round_trip = 24;
    u_mesh.stall_percent = 0;

    // phase 1: 8-byte reads, one domain, with one Retry in the middle of the window
    retries_before = model.retries_matched;
    window_start = -1;
    for (int c = 0; c < WARM + WINDOW + 1; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(read_request(0, offset % 65536, 2));
        offset += 8;
      end
      if (c == WARM) begin
        accepted_start = u_mesh.accepted_requests;
        window_start = cycle;
      end
      if (c == WARM + WINDOW / 2)
        u_link.plan_actions(0, "R");
    end
    request_rate = real'(u_mesh.accepted_requests - accepted_start) / real'(cycle - window_start);
    u_mesh.pending.delete();
    wait_quiet();
    expect_that(model.retries_matched == retries_before + 1,
                $sformatf("phase 1 saw %0d matched retries, expected 1",
                          model.retries_matched - retries_before));

    // phase 2: 64-byte posted writes over four domains
    offset = 0;
    for (int c = 0; c < WARM + WINDOW + 1; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(write_request(1, 1 + offset % 4, (offset / 4 % 64) * 64, 16, 1));
        offset++;
      end
      if (c == WARM) begin
        flits_start = u_link.flits_taken;
        window_start = cycle;
      end
    end
    tx_bytes = 32.0 * real'(u_link.flits_taken - flits_start) / real'(cycle - window_start);
    u_mesh.pending.delete();
    wait_quiet();

    // phase 3: 64-byte reads over four domains
    offset = 0;
    for (int c = 0; c < WARM + WINDOW + 1; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(read_request(1 + offset % 4, (offset / 4 % 64) * 64, 16));
        offset++;
      end
      if (c == WARM) begin
        flits_start = u_link.flits_sent;
        window_start = cycle;
      end
    end
    rx_bytes = 32.0 * real'(u_link.flits_sent - flits_start) / real'(cycle - window_start);
    u_mesh.pending.delete();
    wait_quiet();

    // phase 4: 8-byte posted writes at one a cycle to one domain
    offset = 0;
    for (int c = 0; c < WARM + 1000 + 1; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(write_request(1, 5, (offset % 512) * 8, 2, 2));
        offset++;
      end
      if (c == WARM) begin
        accepted_start = u_mesh.accepted_requests;
        window_start = cycle;
      end
    end
    posted_rate = real'(u_mesh.accepted_requests - accepted_start) / real'(cycle - window_start);
    u_mesh.pending.delete();
    wait_quiet();

    $display("FIGURE request_rate %0.4f", request_rate);
    $display("FIGURE link_tx_bytes_per_cycle %0.3f", tx_bytes);
    $display("FIGURE link_rx_bytes_per_cycle %0.3f", rx_bytes);
    $display("8-byte posted writes accepted a cycle: %0.4f", posted_rate);
    expect_that(request_rate >= 1.0, $sformatf("request_rate %0.4f below 1.0", request_rate));
    expect_that(tx_bytes >= 32.0, $sformatf("link_tx_bytes_per_cycle %0.3f below 32", tx_bytes));
    expect_that(rx_bytes >= 32.0, $sformatf("link_rx_bytes_per_cycle %0.3f below 32", rx_bytes));
    expect_that(posted_rate >= 1.0,
                $sformatf("8-byte posted writes accepted at %0.4f a cycle, below 1.0", posted_rate));
    check_reg(REG_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // order_retry: per-domain order and exactly-once performance across Retry

  task automatic test_order_retry();
    int stale_before;
    bit [255:0] last_data;
    mha_request r;

    start_up();
    configure(8, 200, 200);
    write_reg(REG_RETRY_LIMIT, 15);
    u_link.round_trip = 24;
    u_link.batch = 4;
    u_mesh.stall_percent = 20;
    u_link.ready_stall_percent = 10;

    // the oldest of four in flight is retried, in four domains at once
    stale_before = model.retries_stale;
    for (int d = 0; d < 4; d++) begin
      u_link.plan_actions(d, "R");
      for (int i = 0; i < 4; i++)
        case (d)
          0: send(read_request(0, 64 * i, 2));
          1: send(write_request(1, 1, 64 * i, 4, 1));
          2: send(write_request(0, 2, 64 * i + 16, 2));
          default: send((i % 2 == 0) ? read_request(3, 64 * i, 16) : write_request(1, 3, 64 * i, 16));
        endcase
      wait_quiet();
    end
    for (int d = 0; d < 4; d++)
      u_link.plan_actions(d, "R");
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 4; d++)
        send(read_request(d, 64 * i + 8, 2));
    wait_quiet();
    expect_that(model.retries_matched >= 4 && model.retries_stale - stale_before >= 12,
                $sformatf("expected 4 matched and 12 stale retries, saw %0d and %0d",
                          model.retries_matched, model.retries_stale - stale_before));
    expect_that(u_link.double_retry_flits >= 1, "no flit carried two retries of one domain");

    // completions, then a Retry in the middle, an OK resend, and another Retry
    u_link.plan_actions(4, "PPRPPPRP");
    for (int i = 0; i < 10; i++)
      send((i % 3 == 0) ? read_request(4, 64 * i, 4) : write_request(i % 3 == 1, 4, 64 * i, 8, 1));
    wait_quiet();

    // one request retried three times, with later ones behind it
    u_link.plan_actions(5, "RRR");
    for (int i = 0; i < 6; i++)
      send(write_request(0, 5, 64 * i, 16, 0));
    wait_quiet();

    // writes to one address with retries: the device must end with the last
    u_link.retry_percent = 30;
    for (int i = 0; i < 12; i++) begin
      r = write_request(1, 6, 192, 4, 1 + i % 3);
      last_data = r.beat_data[0];
      send(r);
    end
    wait_quiet();
    u_link.retry_percent = 0;
    for (int i = 0; i < 16; i++)
      expect_that(u_link.read_byte(domain_address(6, 192 + i)) == last_data[8*i +: 8],
                  $sformatf("device byte %0d of the repeated write is not the last write's", i));

    // many domains retrying at once, mixed with completions in the same flits
    u_link.retry_percent = 8;
    for (int i = 0; i < 600; i++) begin
      send(random_request(rng.range(0, 7), 8));
      if (i % 50 == 0)
        wait_cycles(20);
    end
    wait_quiet();
    u_link.retry_percent = 0;
    check_reg(REG_STATUS);
    expect_that(u_link.double_retry_flits >= 2, "too few flits with two retries");
  endtask

  // --------------------------------------------------------------------------
  // retry_limit: Cancel after RETRY_LIMIT, then traffic to that domain and to one with the same target

  task automatic test_retry_limit();
    int cancels_before;
    bit [31:0] value;

    start_up();
    configure(8, 200, 200);
    u_link.round_trip = 20;
    expect_that(target_of(3) == target_of(7), "domains 3 and 7 should share a target");

    // read, limit 2: three retries, the third gets a cancel
    write_reg(REG_RETRY_LIMIT, 2);
    cancels_before = model.cancels;
    u_link.plan_actions(3, "RRR");
    send(read_request(3, 0, 2));
    for (int i = 1; i < 4; i++)
      send((i % 2 == 1) ? write_request(1, 3, 64 * i, 4, 1) : read_request(3, 64 * i, 4));
    wait_quiet();
    expect_that(model.cancels == cancels_before + 1, "no cancel after RETRY_LIMIT + 1 sends");
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h8);
    check_reg(REG_STATUS);

    // early-acknowledged posted write, limit 0: the first retry gets a cancel
    write_reg(REG_RETRY_LIMIT, 0);
    u_link.plan_actions(7, "R");
    send(write_request(1, 7, 0, 2, 1));
    send(read_request(7, 64, 2));
    wait_quiet();
    expect_that(model.cancels == cancels_before + 2, "no cancel with RETRY_LIMIT 0");

    // posted write without early acknowledge, and a non-posted write, limit 1
    write_reg(REG_RETRY_LIMIT, 1);
    u_link.plan_actions(3, "RR");
    send(write_request(1, 3, 128, 8, 0));
    send(write_request(1, 3, 192, 8, 1));
    wait_quiet();
    u_link.plan_actions(7, "RR");
    send(write_request(0, 7, 128, 8, 0));
    send(read_request(7, 192, 2));
    wait_quiet();
    expect_that(model.cancels == cancels_before + 4, "missing cancels with RETRY_LIMIT 1");

    // default limit: four retries then a cancel
    write_reg(REG_RETRY_LIMIT, 3);
    u_link.plan_actions(3, "RRRR");
    for (int i = 0; i < 5; i++)
      send(read_request(3, 256 + 64 * i, 1));
    wait_quiet();
    expect_that(model.cancels == cancels_before + 5, "missing cancel with RETRY_LIMIT 3");

    // the link left its retry state: both domains of the target complete
    for (int i = 0; i < 40; i++) begin
      send(random_request(3, 8));
      send(random_request(7, 8));
      send(random_request(2, 8));
    end
    wait_quiet();
    check_reg(REG_STATUS);
    read_reg(REG_STATUS, value);
    expect_that(value[ST_CANCELLED] && value[ST_POSTED_ERROR],
                $sformatf("STATUS %02h after cancels", value));
    write_reg(REG_STATUS, 32'h3f);
    check_reg(REG_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // early_ack: limits, the three-cycle latency, and a completion meeting a new write

  task automatic test_early_ack();
    int early_before;
    int late_before;
    int offset;

    start_up();
    configure(6, 200, 200);
    model.ack_latency_check = 1;
    u_link.round_trip = 24;

    // latency with an idle ingress, every memory type
    for (int i = 0; i < 12; i++) begin
      send(write_request(1, 0, 64 * i, 2, i % 4));
      wait_cycles(12);
    end
    send(write_request(1, 0, 0, 16, 1));
    wait_quiet();

    // limit 4 with the link holding the answers: exactly four early
    write_reg(dom_reg(1, DOM_EACK_LIMIT), 4);
    u_link.hold_answers[1] = 1;
    early_before = model.early_acks;
    for (int i = 0; i < 7; i++)
      send(write_request(1, 1, 16 * i, 4, 1));
    wait_cycles(80);
    expect_that(model.early_acks - early_before == 4,
                $sformatf("%0d early acknowledges with EACK_LIMIT 4", model.early_acks - early_before));
    check_reg(dom_reg(1, DOM_STATUS));
    check_reg(REG_BUSY_LOW);

    // a lower limit takes effect at once
    write_reg(dom_reg(1, DOM_EACK_LIMIT), 2);
    send(write_request(1, 1, 512, 1, 3));
    wait_cycles(40);
    expect_that(model.early_acks - early_before == 4, "early acknowledge above a lowered limit");
    u_link.release_answers(1);
    wait_quiet();
    check_reg(dom_reg(1, DOM_STATUS));
    check_reg(REG_BUSY_LOW);

    // back-to-back one-beat writes at one a cycle see each other
    u_link.hold_answers[3] = 1;
    early_before = model.early_acks;
    for (int i = 0; i < 12; i++)
      send(write_request(1, 3, 8 * i, 2, 2));
    wait_cycles(80);
    expect_that(model.early_acks - early_before == 8,
                $sformatf("%0d early acknowledges of 12 back-to-back writes, EACK_LIMIT 8",
                          model.early_acks - early_before));
    check_reg(dom_reg(3, DOM_STATUS));
    u_link.release_answers(3);
    wait_quiet();

    // limit 0: none early
    write_reg(dom_reg(4, DOM_EACK_LIMIT), 0);
    early_before = model.early_acks;
    for (int i = 0; i < 3; i++)
      send(write_request(1, 4, 64 * i, 16, 1));
    wait_quiet();
    expect_that(model.early_acks == early_before, "early acknowledge with EACK_LIMIT 0");

    // early acknowledges keep their three cycles while late ones pour out
    u_link.hold_answers[2] = 1;
    for (int i = 0; i < 24; i++)
      send(write_request(1, 2, 8 * i, 2, 0));
    wait_cycles(60);
    @(negedge clk);
    u_link.release_answers(2);
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      send(write_request(1, 5, 8 * i, 2, 1));
      wait_cycles(4);
    end
    wait_quiet();

    // a completion and a new posted write of one domain meet, swept over the pipeline
    write_reg(dom_reg(0, DOM_EACK_LIMIT), 1);
    wait_cycles(420);
    offset = 0;
    for (int shift = -3; shift <= 18; shift++) begin
      u_link.hold_answers[0] = 1;
      send(write_request(1, 0, offset, 2, 1));
      offset += 64;
      wait_cycles(60);
      @(negedge clk);
      if (shift < 0) begin
        send(write_request(1, 0, offset, 2, 1));
        repeat (-shift) @(negedge clk);
        u_link.release_answers(0);
      end else begin
        u_link.release_answers(0);
        repeat (shift) @(negedge clk);
        send(write_request(1, 0, offset, 2, 1));
      end
      offset += 64;
      wait_quiet();
      if (shift % 4 == 0)
        check_reg(dom_reg(0, DOM_STATUS));
    end
    check_reg(dom_reg(0, DOM_STATUS));

    // the count did not drift: with limit 1, one of two held writes is early
    wait_cycles(420);
    u_link.hold_answers[0] = 1;
    early_before = model.early_acks;
    late_before = model.late_acks;
    send(write_request(1, 0, 0, 2, 1));
    send(write_request(1, 0, 64, 2, 1));
    wait_cycles(60);
    expect_that(model.early_acks - early_before == 1,
                $sformatf("%0d early acknowledges of two writes with EACK_LIMIT 1",
                          model.early_acks - early_before));
    check_reg(dom_reg(0, DOM_STATUS));
    u_link.release_answers(0);
    wait_quiet();
    expect_that(model.late_acks - late_before == 1, "the second write was not acknowledged late");

    // an early-acknowledged write that fails sets POSTED_ERROR
    u_link.plan_actions(5, "E");
    send(write_request(1, 5, 1024, 4, 1));
    wait_quiet();
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h1);
    check_reg(REG_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // credits: exhaustion on every channel

  task automatic test_credits();
    bit [31:0] value;
    int accepted;

    start_up();
    configure(8, 0, 0);
    u_link.round_trip = 24;

    // no transmit credit: nothing may leave
    for (int i = 0; i < 6; i++)
      send(read_request(0, 64 * i, 2));
    for (int i = 0; i < 4; i++)
      send(write_request(1, 1, 64 * i, 8, 0));
    wait_cycles(300);
    expect_that(u_link.flits_taken == 0, "flits sent without transmit credit");
    check_reg(REG_LINK_TX_CREDIT);

    // one credit a class, returned slowly
    u_link.credit_delay = 40;
    write_reg(REG_LINK_TX_CREDIT, 32'h0101);
    wait_quiet();
    check_reg(REG_LINK_TX_CREDIT);
    u_link.credit_delay = 4;
    write_reg(REG_LINK_TX_CREDIT, 32'h3f3f);
    check_reg(REG_LINK_TX_CREDIT);

    // tracker and read buffer: the link holds every answer
    for (int d = 0; d < 8; d++)
      u_link.hold_answers[d] = 1;
    model.max_live = 0;
    model.max_reads_in_link = 0;
    for (int i = 0; i < 560; i++)
      send(read_request(i % 8, (i / 8) * 8, 2));
    wait_cycles(900);
    expect_that(u_mesh.pending.size() > 0 && u_mesh.credit_waits > 0,
                "the ingress never ran out of credits with every answer held");
    expect_that(model.max_live <= 512 - domains + 8,
                $sformatf("%0d requests held at once", model.max_live));
    expect_that(model.max_reads_in_link <= 128,
                $sformatf("%0d reads on the link with 128 read-buffer lines", model.max_reads_in_link));
    accepted = u_mesh.accepted_requests;
    for (int d = 0; d < 8; d++)
      u_link.release_answers(d);
    wait_quiet();

    // write buffer: 300 posted 64-byte writes held
    for (int d = 0; d < 8; d++)
      u_link.hold_answers[d] = 1;
    model.max_live = 0;
    for (int i = 0; i < 300; i++)
      send(write_request(1, i % 8, (i / 8) * 64, 16, 0));
    wait_cycles(1200);
    expect_that(u_mesh.pending.size() > 0, "300 held posted writes were all accepted");
    expect_that(model.max_live <= 256 + 8,
                $sformatf("%0d posted writes held with 256 write-buffer lines", model.max_live));
    for (int d = 0; d < 8; d++)
      u_link.release_answers(d);
    wait_quiet();

    // receive credits: a burst of header-only completions, two a flit, against one credit a cycle
    for (int d = 0; d < 4; d++)
      u_link.hold_answers[d] = 1;
    for (int i = 0; i < 120; i++)
      send(write_request(i % 2 == 1, i % 4, 8 * (i / 4), 2, 0));
    wait_cycles(300);
    for (int d = 0; d < 4; d++)
      u_link.release_answers(d);
    wait_quiet();
    expect_that(u_link.rx_credit_waits[0] > 0, "the link never waited for a class 0 receive credit");

    // and completions with data while the mesh takes no responses
    u_link.hold_answers[0] = 1;
    for (int i = 0; i < 100; i++)
      send(read_request(0, 64 * i, 16));
    wait_cycles(300);
    u_mesh.block_responses = 1;
    u_link.release_answers(0);
    wait_cycles(400);
    u_mesh.block_responses = 0;
    wait_quiet();
    $display("receive-credit waits: class 0 %0d, class 1 %0d", u_link.rx_credit_waits[0],
             u_link.rx_credit_waits[1]);

    // transmit class 1 runs dry while its credits are held back
    u_link.credit_hold[1] = 1;
    for (int i = 0; i < 120; i++)
      send((i % 4 != 0) ? write_request(1, 2, 64 * i, 16, 1) : read_request(3, 64 * i, 2));
    wait_cycles(900);
    read_reg(REG_LINK_TX_CREDIT, value, 1);
    expect_that(value[15:8] == 0, $sformatf("class 1 transmit credits %0d, expected exhausted",
                                             value[15:8]));
    u_link.credit_hold[1] = 0;
    wait_quiet();

    // link_tx_ready low, then stalls, with mesh_rsp_ready stalls
    u_link.block_tx = 1;
    u_mesh.stall_percent = 40;
    for (int i = 0; i < 200; i++)
      send(random_request(i % 8, 16));
    wait_cycles(200);
    u_link.block_tx = 0;
    u_link.ready_stall_percent = 50;
    wait_quiet();
    u_link.ready_stall_percent = 0;

    // long response stall with reads
    u_mesh.block_responses = 1;
    model.max_reads_in_link = 0;
    for (int i = 0; i < 300; i++)
      send(read_request(i % 8, 64 * (i / 8), 16));
    wait_cycles(800);
    expect_that(model.max_reads_in_link <= 128,
                $sformatf("%0d reads on the link with 128 read-buffer lines", model.max_reads_in_link));
    u_mesh.block_responses = 0;
    u_mesh.stall_percent = 0;
    wait_quiet();

    // every credit is back
    wait_cycles(40);
    expect_that(u_mesh.credits == 8, $sformatf("mesh stop ends with %0d credits", u_mesh.credits));
    expect_that(u_link.rx_held[0] == 16 && u_link.rx_held[1] == 16,
                $sformatf("link ends with %0d/%0d receive credits", u_link.rx_held[0],
                          u_link.rx_held[1]));
    check_reg(REG_LINK_TX_CREDIT);
    check_reg(REG_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // errors: range misses, byte enables, length, opcode, device errors

  task automatic test_errors();
    mha_request r;
    bit [31:0] value;
    int ingress_before;

    start_up();
    configure(4, 200, 200);
    program_domain(20, base_page(20), limit_page(20), 8, 0);
    u_link.round_trip = 16;
    u_mesh.stall_percent = 10;

    // each case on its own, then between legal traffic
    ingress_before = model.ingress_errors;
    for (int kind = 0; kind < CASES; kind++) begin
      send(error_case(kind, kind % 4));
      wait_cycles(8);
    end
    wait_quiet();
    expect_that(model.ingress_errors - ingress_before == 16,
                $sformatf("%0d of 16 malformed or unmapped requests refused",
                          model.ingress_errors - ingress_before));
    check_reg(REG_STATUS);
    for (int i = 0; i < 200; i++) begin
      int d = rng.range(0, 3);
      send(rng.chance(30) ? error_case(rng.range(0, CASES - 1), d) : random_request(d, 8));
    end
    wait_quiet();

    // device errors for every request kind
    u_link.plan_actions(0, "E");
    send(read_request(0, 0, 4));
    u_link.plan_actions(1, "E");
    send(write_request(0, 1, 0, 4));
    u_link.plan_actions(2, "E");
    send(write_request(1, 2, 0, 4, 1));
    u_link.plan_actions(3, "E");
    send(write_request(1, 3, 0, 4, 0));
    wait_quiet();
    u_link.error_percent = 10;
    for (int i = 0; i < 100; i++)
      send(random_request(i % 4, 8));
    wait_quiet();
    u_link.error_percent = 0;

    // an answer that names no live entry
    @(negedge clk);
    u_link.inject_unexpected(300);
    wait_quiet();
    read_reg(REG_STATUS, value);
    expect_that(value[5:0] == 6'b100111, $sformatf("STATUS %02h after the error cases", value));
    write_reg(REG_STATUS, 32'h6);
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h21);
    check_reg(REG_STATUS);

    // the agent still works normally
    for (int i = 0; i < 50; i++)
      send(random_request(i % 4, 8));
    wait_quiet();
    check_reg(REG_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // range_change: a range moved while a Retry holds a write to it

  task automatic test_range_change();
    mha_request first;
    mha_request second;
    mha_request third;
    bit [47:0] address = domain_address(5, 64);
    bit [35:0] page = base_page(5);
    bit error;
    int waited = 0;

    start_up();
    configure(8, 200, 200);
    write_reg(REG_RETRY_LIMIT, 15);
    u_link.round_trip = 100;

    // domain 2's shadow range names the page of the write, not yet committed
    write_reg(dom_reg(2, DOM_BASE_LOW), {page[19:0], 12'h0});
    write_reg(dom_reg(2, DOM_BASE_HIGH), {16'h0, page[35:20]});
    write_reg(dom_reg(2, DOM_LIMIT_LOW), {page[19:0], 12'h0});
    write_reg(dom_reg(2, DOM_LIMIT_HIGH), {16'h0, page[35:20]});

    // the first write is held by Retry in domain 5
    u_link.hold_retry[5] = 1;
    first = write_request(1, 5, 64, 4, 1);
    send(first);
    while (model.retries_matched == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    expect_that(model.retries_matched > 0, "the write was never retried");

    // moving the page to domain 2 is refused, so is moving domain 5 away
    try_write(dom_reg(2, DOM_CONTROL), 1, error);
    expect_that(error, "commit of domain 2 over busy domain 5 was accepted");
    write_reg(dom_reg(5, DOM_BASE_LOW), {page[19:0] + 20'h10, 12'h0});
    try_write(dom_reg(5, DOM_CONTROL), 1, error);
    expect_that(error, "commit moving busy domain 5 was accepted");

    // a newer write to the address stays in domain 5, behind the first
    second = write_request(1, 5, 64, 4, 0);
    send(second);
    wait_cycles(30);
    write_reg(dom_reg(5, DOM_BASE_LOW), {page[19:0], 12'h0});
    try_write(dom_reg(5, DOM_CONTROL), 1, error);
    expect_that(!error, "a commit that changes nothing was refused");
    check_reg(REG_BUSY_LOW);
    expect_that(model.retries_matched < 12, "the test held the write too long");
    u_link.hold_retry[5] = 0;
    wait_quiet();
    expect_that(first.domain == 5 && second.domain == 5, "the writes left domain 5");
    for (int i = 0; i < 16; i++)
      expect_that(u_link.read_byte(address + 48'(i)) == second.beat_data[0][8*i +: 8],
                  $sformatf("device byte %0d does not hold the newer write", i));
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h10);

    // idle now, so the move is taken and the address belongs to domain 2
    try_write(dom_reg(2, DOM_CONTROL), 1, error);
    expect_that(!error, "commit of domain 2 refused with every domain idle");
    third = write_request(1, 5, 64, 4, 1);
    send(third);
    wait_quiet();
    expect_that(third.domain == 2, "the write after the move did not go to domain 2");
    for (int i = 0; i < 16; i++)
      expect_that(u_link.read_byte(address + 48'(i)) == third.beat_data[0][8*i +: 8],
                  $sformatf("device byte %0d does not hold the write after the move", i));

    // and it cannot go back while domain 2 holds a write held by Retry
    u_link.hold_retry[2] = 1;
    send(write_request(1, 5, 128, 2, 1));
    waited = 0;
    while (!model.rewind[2] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    try_write(dom_reg(2, DOM_CONTROL), 0, error);
    expect_that(error, "disabling busy domain 2 was accepted");
    check_reg(dom_reg(2, DOM_STATUS));
    u_link.hold_retry[2] = 0;
    wait_quiet();
    try_write(dom_reg(2, DOM_CONTROL), 0, error);
    expect_that(!error, "disabling idle domain 2 was refused");
    send(write_request(1, 5, 64, 4, 1));
    wait_quiet();
    check_reg(REG_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // registers: every register, reset values, RW1C, unmapped and read-only

  task automatic test_registers();
    bit [31:0] value;
    bit error;
    int sample[4];
    bit [9:0] unmapped[6] = '{10'h007, 10'h008, 10'h04d, 10'h0ff, 10'h3ff, 10'h2a5};
    bit [35:0] moved_base;
    bit [35:0] moved_limit;

    start_up();

    // reset values
    for (int a = 0; a <= 6; a++)
      check_reg(10'(a));
    foreach (unmapped[i])
      check_reg(unmapped[i]);
    for (int d = 0; d < domains; d++)
      for (int k = 0; k < 8; k++)
        check_reg(dom_reg(d, k));
    check_reg(dom_reg(domains, 0));
    check_reg(dom_reg(domains, 7));

    // read-write fields
    write_reg(REG_AGENT_ID, 32'hffff_ffff);
    check_reg(REG_AGENT_ID);
    write_reg(REG_RETRY_LIMIT, 32'hffff_ffff);
    check_reg(REG_RETRY_LIMIT);
    sample = '{0, 1, domains / 2 + 1, domains - 1};
    foreach (sample[i]) begin
      for (int k = 0; k < 6; k++) begin
        write_reg(dom_reg(sample[i], k), 32'hffff_ffff);
        check_reg(dom_reg(sample[i], k));
        write_reg(dom_reg(sample[i], k), 32'(rng.next()));
        check_reg(dom_reg(sample[i], k));
      end
      check_reg(dom_reg(sample[i], DOM_CONTROL));
    end

    // read-only and unmapped writes change nothing
    write_reg(REG_ID, 32'h0000_5555);
    write_reg(REG_BUSY_LOW, 32'hffff_ffff);
    write_reg(REG_BUSY_HIGH, 32'hffff_ffff);
    write_reg(dom_reg(3, DOM_STATUS), 32'hffff_ffff);
    foreach (unmapped[i])
      write_reg(unmapped[i], 32'hffff_ffff);
    write_reg(dom_reg(domains, DOM_TARGET), 32'h3);
    check_reg(REG_ID);
    check_reg(dom_reg(3, DOM_STATUS));
    check_reg(REG_AGENT_ID);

    // link credits add
    write_reg(REG_LINK_TX_CREDIT, 32'h0000_0503);
    check_reg(REG_LINK_TX_CREDIT);
    write_reg(REG_LINK_TX_CREDIT, 32'hffff_0201);
    check_reg(REG_LINK_TX_CREDIT);

    // ranges take effect on commit; AGENT_ID and TARGET reach the messages
    write_reg(REG_AGENT_ID, 32'h15);
    write_reg(REG_RETRY_LIMIT, 3);
    for (int d = 0; d < 2; d++)
      program_domain(d, base_page(d), limit_page(d), 40 + d, 1);
    write_reg(dom_reg(0, DOM_EACK_LIMIT), 8);
    write_reg(REG_LINK_TX_CREDIT, 32'h0000_4040);
    send(read_request(0, 64, 2));
    send(write_request(1, 1, 64, 2, 1));
    wait_quiet();
    moved_base = base_page(9);
    moved_limit = limit_page(9);
    write_reg(dom_reg(0, DOM_BASE_HIGH), {16'h0, moved_base[35:20]});
    write_reg(dom_reg(0, DOM_LIMIT_HIGH), {16'h0, moved_limit[35:20]});
    write_reg(dom_reg(0, DOM_TARGET), 33);
    check_reg(dom_reg(0, DOM_BASE_HIGH));
    send(read_request(0, 128, 2));
    send(read_request(9, 128, 2));
    wait_quiet();
    write_reg(dom_reg(0, DOM_CONTROL), 1);
    send(read_request(0, 128, 2));
    send(read_request(9, 128, 2));
    wait_quiet();
    write_reg(dom_reg(0, DOM_CONTROL), 0);
    check_reg(dom_reg(0, DOM_CONTROL));
    send(read_request(9, 128, 2));
    wait_quiet();

    // sticky status, cleared by writing ones
    check_reg(REG_STATUS);
    send(error_case(0, 1));
    wait_quiet();
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h2);
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h3f);
    check_reg(REG_STATUS);

    // busy bits and the early-acknowledge count
    program_domain(0, base_page(0), limit_page(0), 40, 1);
    program_domain(domains - 1, base_page(domains - 1), limit_page(domains - 1), 41, 1);
    u_link.hold_answers[0] = 1;
    u_link.hold_answers[domains - 1] = 1;
    send(read_request(0, 0, 2));
    send(write_request(1, domains - 1, 0, 2, 1));
    send(write_request(1, domains - 1, 64, 2, 3));
    wait_cycles(80);
    check_reg(REG_BUSY_LOW);
    check_reg(REG_BUSY_HIGH);
    check_reg(dom_reg(0, DOM_STATUS));
    check_reg(dom_reg(domains - 1, DOM_STATUS));
    try_write(dom_reg(0, DOM_CONTROL), 0, error);
    expect_that(error, "disabling a busy domain was accepted");
    check_reg(REG_STATUS);
    u_link.release_answers(0);
    u_link.release_answers(domains - 1);
    wait_quiet();
    check_reg(REG_BUSY_LOW);
    check_reg(dom_reg(domains - 1, DOM_STATUS));
    write_reg(REG_STATUS, 32'h3f);
    check_reg(REG_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // resets: each alone in mid-traffic, and an access in the first cycle after

  task automatic make_accesses_odd();
    bit [31:0] value;
    if (u_reg.accesses % 2 == 0)
      read_reg(REG_AGENT_ID, value, 1);
  endtask

  task automatic traffic_on(int count);
    feed_domains.delete();
    for (int d = 0; d < count; d++)
      feed_domains.push_back(d);
    feed_on = 1;
  endtask

  task automatic core_reset_pulse(int length);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #0.41 rst_n = 1;
  endtask

  task automatic test_resets();
    bit [31:0] value;
    mha_request early;

    start_up();
    configure(6, 200, 200);
    write_reg(REG_RETRY_LIMIT, 5);
    u_link.round_trip = 24;
    u_link.retry_percent = 4;
    u_mesh.stall_percent = 10;
    traffic_on(6);
    wait_cycles(400);

    // core reset in mid-traffic, with a register write waiting through it
    make_accesses_odd();
    feed_on = 0;
    @(posedge clk);
    #0.3 rst_n = 0;
    wait_cycles(8);
    fork
      background_write(REG_AGENT_ID, 32'h2a);
    join_none
    early = read_request(0, 0, 2);
    send(early);
    wait_cycles(60);
    expect_that(!background_done, "a register write finished while the core was in reset");
    #0.37 rst_n = 1;
    wait_background();
    check_reg(REG_AGENT_ID);
    check_reg(REG_RETRY_LIMIT);
    check_reg(dom_reg(0, DOM_CONTROL));
    wait_quiet();
    expect_that(early.mesh_done && early.final_status == RSP_DECODE_MISS,
                "the first request after the core reset did not complete as a decode miss");
    expect_that(u_mesh.credits == 8 && u_link.rx_held[0] == 16 && u_link.rx_held[1] == 16,
                $sformatf("credits not handed out again after the core reset: %0d %0d %0d", u_mesh.credits, u_link.rx_held[0], u_link.rx_held[1]));

    // traffic again, then a core reset with a write in the first reg_clk cycle after it
    configure(6, 200, 200);
    traffic_on(6);
    wait_cycles(300);
    make_accesses_odd();
    feed_on = 0;
    #0.55 rst_n = 0;
    wait_cycles(50);
    #0.6 rst_n = 1;
    write_reg(REG_RETRY_LIMIT, 6);
    check_reg(REG_RETRY_LIMIT);
    check_reg(REG_LINK_TX_CREDIT);
    check_reg(dom_reg(2, DOM_TARGET));
    early = read_request(1, 0, 2);
    send(early);
    wait_quiet();

    // register-port reset in mid-traffic: the access in progress ends
    configure(6, 200, 200);
    traffic_on(6);
    wait_cycles(200);
    make_accesses_odd();
    fork
      background_write(dom_reg(20, DOM_BASE_LOW), 32'habcd_e000);
    join_none
    @(posedge reg_clk);
    @(posedge reg_clk);
    #1.3 reg_rst_n = 0;
    repeat (6) @(posedge reg_clk);
    #2.1 reg_rst_n = 1;
    write_reg(dom_reg(21, DOM_TARGET), 32'h2b);
    wait_background();
    check_reg(dom_reg(20, DOM_BASE_LOW));
    check_reg(dom_reg(21, DOM_TARGET));

    // and once more while reg_ack is high
    make_accesses_odd();
    fork
      background_write(dom_reg(22, DOM_LIMIT_LOW), 32'h1234_5000);
    join_none
    while (!reg_ack)
      @(posedge reg_clk);
    #0.8 reg_rst_n = 0;
    repeat (5) @(posedge reg_clk);
    #4.4 reg_rst_n = 1;
    write_reg(dom_reg(23, DOM_EACK_LIMIT), 32'h5);
    wait_background();
    check_reg(dom_reg(22, DOM_LIMIT_LOW));
    check_reg(dom_reg(23, DOM_EACK_LIMIT));
    wait_cycles(300);
    feed_on = 0;
    wait_quiet();
    check_reg(REG_AGENT_ID);
    check_reg(REG_RETRY_LIMIT);
    for (int d = 0; d < 6; d++)
      check_reg(dom_reg(d, DOM_CONTROL));
  endtask

  // --------------------------------------------------------------------------
  // random: mixed traffic, overlapping ranges, retries, errors and stalls

  task automatic test_random();
    int count;

    start_up();
    write_reg(REG_AGENT_ID, 32'(rng.range(0, 63)));
    write_reg(REG_RETRY_LIMIT, 32'(rng.range(1, 4)));
    // overlaps: domain 4 reaches into domain 5, and 11 lies half under domain 1
    for (int d = 0; d < 10; d++) begin
      program_domain(d, base_page(d), (d == 4) ? base_page(5) + 1 : limit_page(d),
                     rng.range(0, 63), 1);
      write_reg(dom_reg(d, DOM_EACK_LIMIT), 32'(rng.range(0, 8)));
    end
    program_domain(11, base_page(1) + 36'h80, base_page(1) + 36'h1ff, rng.range(0, 63), 1);
    far_pages = 1;
    write_reg(REG_LINK_TX_CREDIT, {16'h0, 8'(rng.range(6, 64)), 8'(rng.range(6, 64))});

    u_link.round_trip = rng.range(12, 40);
    u_link.jitter = rng.range(0, 8);
    u_link.batch = rng.range(1, 3);
    u_link.credit_delay = rng.range(1, 12);
    u_link.retry_percent = rng.range(2, 6);
    u_link.error_percent = 2;
    u_link.poison_percent = 20;
    u_link.ready_stall_percent = rng.range(0, 20);
    u_link.gap_percent = rng.range(0, 15);
    u_link.skip_percent = rng.range(0, 20);
    u_mesh.stall_percent = rng.range(0, 30);
    u_mesh.gap_percent = rng.range(0, 20);
    model.ack_latency_check = 1;

    feed_domains.delete();
    for (int d = 0; d < 10; d++)
      feed_domains.push_back(d);
    feed_domains.push_back(13);
    feed_error_percent = 4;
    feed_lines = 8;
    feed_depth = 6;
    feed_on = 1;
    count = 0;
    while (u_mesh.accepted_requests < 1500) begin
      wait_cycles(100);
      count++;
      if (count == 10)
        u_link.block_tx = 1;
      if (count == 12)
        u_link.block_tx = 0;
      if (count == 20)
        u_mesh.block_responses = 1;
      if (count == 23)
        u_mesh.block_responses = 0;
    end
    feed_on = 0;
    u_link.block_tx = 0;
    u_mesh.block_responses = 0;
    wait_quiet();
    check_reg(REG_STATUS);
    check_reg(REG_LINK_TX_CREDIT);
    check_reg(REG_BUSY_LOW);
    for (int d = 0; d < 12; d++)
      check_reg(dom_reg(d, DOM_STATUS));
  endtask

endmodule
