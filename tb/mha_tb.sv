// Top-level testbench of mha
`timescale 1ns/1ps

module mha_tb;
  import mha_tb_pkg::*;
  import mha_ref_pkg::*;
  import mha_traffic_pkg::*;

  localparam int SCAN_CHAINS = 48;

  // clocks and resets
  real          clk_half_ns = 0.588;
  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 0;
  logic         reg_rst_n = 0;

  // The mesh stop and the link controller leave reset with the core, or a set number of
  // cycles after the agent's own reset ends (two edges after rst_n rises)
  int           mesh_release_delay = -1;
  int           link_release_delay = -1;
  int           core_up_cycles = 0;
  logic         mesh_stop_rst_n;
  logic         link_ctrl_rst_n;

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

  always @(posedge clk)
    core_up_cycles <= rst_n ? core_up_cycles + 1 : 0;

  assign mesh_stop_rst_n = (mesh_release_delay < 0) ? rst_n :
                           rst_n && core_up_cycles >= 2 + mesh_release_delay;
  assign link_ctrl_rst_n = (link_release_delay < 0) ? rst_n :
                           rst_n && core_up_cycles >= 2 + link_release_delay;

  mha_mesh_stop u_mesh (
    .clk             (clk),
    .rst_n           (mesh_stop_rst_n),
    .core_rst_n      (rst_n),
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
    .rst_n           (link_ctrl_rst_n),
    .core_rst_n      (rst_n),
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
  mha_traffic gen = new(1);
  real        watchdog_ns = 200000.0;
  bit         finished = 0;
  event       finish_now;

  // background traffic
  bit         feed_on = 0;
  int         feed_depth = 4;
  int         feed_domains[$];
  int         feed_error_percent = 0;
  int         feed_lines = 16;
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
      -> finish_now;

  always @(posedge clk)
    if (rst_n && !pass(scan_out == '0))
      fail($sformatf("scan_out %h with scan_en low", scan_out));

  // watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
    -> finish_now;
  end

  // Run
  initial begin
    model = new;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed));
    gen = new(seed);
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
    -> finish_now;
  end

  task automatic halt();
    -> finish_now;
    forever
      @(posedge clk);
  endtask

  always @(finish_now) begin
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
  end

  // A CONTROL write is decided in the core between the reg_clk edge that first samples
  // reg_req and the one that sees reg_ack, so the model takes that span as the commit.
  always @(posedge reg_clk) begin
    bit control;
    control = reg_req && reg_write && reg_addr >= dom_reg(0, 0) && reg_addr[2:0] == 3'(DOM_CONTROL);
    if (control && !reg_ack && !model.commit_open)
      model.commit_open = 1;
    else if (model.commit_open && (!control || reg_ack)) begin
      model.commit_open = 0;
      model.commit_closed_cycle = cycle;
    end
  end

  // registers: one access at a time, served by the host's own process

  task automatic reg_call(bit write, bit [9:0] address, bit [31:0] data, bit check_moving,
                          output bit [31:0] read_data, output bit error);
    if (write && address == REG_LINK_TX_CREDIT)
      u_link.grant(int'(data[7:0]), int'(data[15:8]));
    u_reg.post_write = write;
    u_reg.post_address = address;
    u_reg.post_data = data;
    u_reg.post = 1;
    wait (!u_reg.post);
    read_data = u_reg.result_data;
    error = u_reg.result_error;
    model.register_result(write, address, data, read_data, error, u_reg.result_cut,
                          {8'(u_link.tx_avail[1]), 8'(u_link.tx_avail[0])}, check_moving);
  endtask

  task automatic try_write(bit [9:0] address, bit [31:0] data, output bit error);
    bit [31:0] read_data;
    reg_call(1, address, data, 0, read_data, error);
  endtask

  task automatic write_reg(bit [9:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    reg_call(1, address, data, 0, read_data, error);
  endtask

  task automatic read_reg(bit [9:0] address, output bit [31:0] data, input bit check_moving = 1);
    bit error;
    reg_call(0, address, 32'h0, check_moving, data, error);
  endtask

  task automatic check_reg(bit [9:0] address);
    bit [31:0] data;
    bit error;
    reg_call(0, address, 32'h0, 1, data, error);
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
      program_domain(d, gen.base_page(d), gen.limit_page(d), gen.target_of(d), 1);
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
      quiet_run = (model.quiet() && u_mesh.idle() && u_link.idle()) ? quiet_run + 1 : 0;
      if (waited > limit) begin
        model.stuck(limit, u_mesh.pending.size(), u_link.answers.size());
        halt();
      end
    end
  endtask

  // Idle domains must read not busy with no early acknowledge outstanding
  task automatic check_domains(int count);
    for (int d = 0; d < count; d++)
      check_reg(dom_reg(d, DOM_STATUS));
    check_reg(REG_BUSY_LOW);
    check_reg(REG_STATUS);
  endtask

  task automatic send(mha_request r);
    u_mesh.push(r);
  endtask

  // background traffic for the reset and random runs
  always @(negedge clk) begin
    if (feed_on && rst_n) begin
      while (u_mesh.pending.size() < feed_depth) begin
        int d;
        d = feed_domains[rng.range(0, feed_domains.size() - 1)];
        if (rng.chance(feed_error_percent))
          u_mesh.push(gen.error_case(rng.range(0, ERROR_KINDS - 1), d));
        else
          u_mesh.push(gen.random_request(d, feed_lines));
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
        halt();
      end
    end
  endtask

  task automatic expect_that(bit condition, string text);
    if (!pass(condition))
      fail(text);
  endtask

  // --------------------------------------------------------------------------
  // workload: reads of 8 bytes to one domain, 64-byte posted writes, 64-byte reads, and
  // posted writes after link back-pressure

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
    real unblocked_tx_bytes;
    real unstalled_tx_bytes;
    real unstalled_rate;
    localparam int WARM = 300;
    localparam int WINDOW = 2000;
    localparam int BLOCKED = 1200;
    localparam int STALLED = 3000;

    start_up();
    for (int d = 0; d < 6; d++)
      program_domain(d, gen.base_page(d), gen.limit_page(d), gen.target_of(d), 1);
    write_reg(REG_LINK_TX_CREDIT, {16'h0, 8'd128, 8'd240});
    u_link.round_trip = 24;
    u_mesh.stall_percent = 0;

    // phase 1: 8-byte reads, one domain, with one Retry in the middle of the window
    retries_before = model.retries_matched;
    window_start = -1;
    for (int c = 0; c < WARM + WINDOW + 1; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(gen.read_request(0, offset % 65536, 2));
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
        send(gen.write_request(1, 1 + offset % 4, (offset / 4 % 64) * 64, 16, 1));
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
        send(gen.read_request(1 + offset % 4, (offset / 4 % 64) * 64, 16));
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
        send(gen.write_request(1, 5, (offset % 512) * 8, 2, 2));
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

    // phase 5: 64-byte posted writes after link_tx_ready held low
    offset = 0;
    u_link.block_tx = 1;
    for (int c = 0; c < BLOCKED + WARM + 1000 + 1; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(gen.write_request(1, 1 + offset % 4, (offset / 4 % 64) * 64, 16, 1));
        offset++;
      end
      if (c == BLOCKED)
        u_link.block_tx = 0;
      if (c == BLOCKED + WARM) begin
        flits_start = u_link.flits_taken;
        window_start = cycle;
      end
    end
    unblocked_tx_bytes = 32.0 * real'(u_link.flits_taken - flits_start) / real'(cycle - window_start);
    u_mesh.pending.delete();
    wait_quiet();

    // phase 6: 8-byte posted writes after link_tx_ready stalls
    offset = 0;
    u_link.ready_stall_percent = 10;
    for (int c = 0; c < STALLED + 1000 + 1000 + 1; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(gen.write_request(1, 1 + offset % 4, (offset / 4 % 64) * 64, 2, 1));
        offset++;
      end
      // The stalls leave a backlog that takes a few hundred cycles to clear, so the
      // window opens 1,000 cycles after they end.
      if (c == STALLED)
        u_link.ready_stall_percent = 0;
      if (c == STALLED + 1000) begin
        flits_start = u_link.flits_taken;
        accepted_start = u_mesh.accepted_requests;
        window_start = cycle;
      end
    end
    unstalled_tx_bytes = 32.0 * real'(u_link.flits_taken - flits_start) / real'(cycle - window_start);
    unstalled_rate = real'(u_mesh.accepted_requests - accepted_start) / real'(cycle - window_start);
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
    $display("64-byte posted writes after link_tx_ready was low: %0.3f link bytes a cycle", unblocked_tx_bytes);
    $display("8-byte posted writes after link_tx_ready stalls: %0.4f taken and %0.3f link bytes a cycle",
             unstalled_rate, unstalled_tx_bytes);
    expect_that(unblocked_tx_bytes >= 32.0,
                $sformatf("64-byte posted writes after link_tx_ready was low move %0.3f link bytes a cycle, below 32",
                          unblocked_tx_bytes));
    expect_that(unstalled_tx_bytes >= 32.0,
                $sformatf("8-byte posted writes after link_tx_ready stalls move %0.3f link bytes a cycle, below 32",
                          unstalled_tx_bytes));
    expect_that(unstalled_rate >= 1.0,
                $sformatf("8-byte posted writes after link_tx_ready stalls accepted at %0.4f a cycle, below 1.0",
                          unstalled_rate));
    mixed_rates();
    check_reg(REG_STATUS);
    check_domains(domains);
  endtask

  // Requests of the mixed-rate phases, by kind
  function automatic mha_request mix_request(int kind, int count);
    int line = (count % 64) * 64;
    case (kind)
      // 64-byte writes and 32-byte writes in one half of the line, in random order
      0: return rng.chance(50) ? gen.write_request(1, 1, line, 16, 1)
                               : gen.write_request(1, 1, line + 32 * (count % 2), 8, 1);
      // 64-byte writes and, one time in three, an 8-byte read
      1: return rng.chance(33) ? gen.read_request(1, (count % 512) * 8, 2)
                               : gen.write_request(1, 1, line, 16, 1);
      // one 64-byte write in sixteen with a gap in word 7
      3: return (count % 16 == 15) ? gen.masked_write(1, 1, line, 16, ~(64'hf << 28), 1)
                                   : gen.write_request(1, 1, line, 16, 1);
      // 4-byte posted writes, each to a domain drawn from all of them
      4: return gen.write_request(1, rng.range(0, domains - 1), (count % 1024) * 4, 1, 1);
      // 16-byte reads inside one chunk, each to a domain drawn from all of them
      5, 10: return gen.read_request(rng.range(0, domains - 1), (count % 256) * 16, 4);
      // 8-byte posted writes, each to one of two, three or four domains drawn at random
      6, 7, 8: return gen.write_request(1, rng.range(1, kind - 4), (count % 512) * 8, 2, 1);
      // 16-byte reads inside one chunk, each to one of three domains
      9: return gen.read_request(rng.range(1, 3), (count % 256) * 16, 4);
      // 16-byte reads inside one chunk, each to one of four domains
      11: return gen.read_request(rng.range(1, 4), (count % 256) * 16, 4);
      // 64-byte writes
      default: return gen.write_request(1, 1, line, 16, 1);
    endcase
  endfunction

  // One phase at the mesh's full rate: link bytes in each cycle that link_tx_ready was
  // high, requests accepted, messages sent, answers taken from the link and mesh responses
  // taken a cycle
  real mix_response_rate;
  real mix_answer_rate;

  task automatic mix_phase(int kind, output real tx_bytes, output real request_rate,
                           output real message_rate, input int window = 2000);
    int count = 0;
    int flits_start = 0;
    int messages_start = 0;
    int accepted_start = 0;
    int responses_start = 0;
    int answers_start = 0;
    int ready_cycles = 0;
    longint window_start = 0;
    localparam int WARM = 300;

    for (int c = 0; c < WARM + window + 1; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(mix_request(kind, count));
        count++;
      end
      if (c == WARM) begin
        flits_start = u_link.flits_taken;
        messages_start = u_link.messages_taken;
        accepted_start = u_mesh.accepted_requests;
        responses_start = u_mesh.response_beats_taken;
        answers_start = u_link.answers_sent;
        window_start = cycle;
      end
      if (c >= WARM && c < WARM + window && link_tx_ready)
        ready_cycles++;
    end
    mix_response_rate = real'(u_mesh.response_beats_taken - responses_start) / real'(cycle - window_start);
    mix_answer_rate = real'(u_link.answers_sent - answers_start) / real'(cycle - window_start);
    tx_bytes = 32.0 * real'(u_link.flits_taken - flits_start) / real'((ready_cycles > 0) ? ready_cycles : 1);
    request_rate = real'(u_mesh.accepted_requests - accepted_start) / real'(cycle - window_start);
    message_rate = real'(u_link.messages_taken - messages_start) / real'(cycle - window_start);
    u_mesh.pending.delete();
    u_link.ready_stall_percent = 0;
    wait_quiet();
  endtask

  // One request and one flit a cycle whatever the sizes, gaps and domains, whenever traffic and
  // credits allow (interface, Throughput)
  task automatic mixed_rates();
    real tx_bytes;
    real request_rate;
    real message_rate;

    for (int d = 0; d < domains; d++)
      write_reg(dom_reg(d, DOM_EACK_LIMIT), 255);
    mix_phase(0, tx_bytes, request_rate, message_rate);
    $display("64-byte and 32-byte posted writes: %0.3f link bytes a cycle", tx_bytes);
    expect_that(tx_bytes >= 32.0,
                $sformatf("64-byte and 32-byte posted writes move %0.3f link bytes a cycle, below 32", tx_bytes));
    mix_phase(1, tx_bytes, request_rate, message_rate, 8000);
    $display("64-byte posted writes and 8-byte reads: %0.3f link bytes a cycle", tx_bytes);
    expect_that(tx_bytes >= 32.0,
                $sformatf("64-byte posted writes and 8-byte reads move %0.3f link bytes a cycle, below 32", tx_bytes));
    u_link.ready_stall_percent = 10;
    mix_phase(2, tx_bytes, request_rate, message_rate);
    $display("64-byte posted writes, link_tx_ready low in one cycle of ten: %0.3f link bytes a ready cycle", tx_bytes);
    expect_that(tx_bytes >= 32.0,
                $sformatf("64-byte posted writes with link_tx_ready stalls move %0.3f link bytes a ready cycle, below 32",
                          tx_bytes));
    mix_phase(3, tx_bytes, request_rate, message_rate);
    $display("64-byte posted writes, one in sixteen gapped: %0.3f link bytes a cycle", tx_bytes);
    expect_that(tx_bytes >= 32.0,
                $sformatf("64-byte posted writes, one in sixteen gapped, move %0.3f link bytes a cycle, below 32",
                          tx_bytes));

    // every domain enabled
    for (int d = 6; d < domains; d++)
      program_domain(d, gen.base_page(d), gen.limit_page(d), gen.target_of(d), 1);
    // the tracker can hide a slow issue side for a few hundred cycles, so the messages on the
    // link count too, one a cycle less the window's edges
    mix_phase(4, tx_bytes, request_rate, message_rate);
    $display("4-byte posted writes over %0d domains: %0.4f accepted and %0.4f sent a cycle", domains,
             request_rate, message_rate);
    expect_that(request_rate >= 1.0 && message_rate >= 0.999,
                $sformatf("4-byte posted writes over %0d domains accepted at %0.4f and sent at %0.4f a cycle, below 1.0",
                          domains, request_rate, message_rate));
    // each read is answered on mesh_rsp, so the responses count as well
    mix_phase(5, tx_bytes, request_rate, message_rate);
    $display("16-byte reads over %0d domains: %0.4f accepted, %0.4f sent and %0.4f answered a cycle", domains,
             request_rate, message_rate, mix_response_rate);
    expect_that(request_rate >= 1.0 && message_rate >= 0.999 && mix_response_rate >= 0.999,
                $sformatf("16-byte reads over %0d domains accepted at %0.4f, sent at %0.4f and answered at %0.4f a cycle, below 1.0",
                          domains, request_rate, message_rate, mix_response_rate));

    // a few domains, in random order
    for (int kind = 6; kind <= 8; kind++) begin
      mix_phase(kind, tx_bytes, request_rate, message_rate, 4000);
      $display("8-byte posted writes over %0d domains: %0.4f accepted and %0.4f sent a cycle", kind - 4, request_rate,
               message_rate);
      expect_that(request_rate >= 1.0 && message_rate >= 0.999,
                  $sformatf("8-byte posted writes over %0d domains accepted at %0.4f and sent at %0.4f a cycle, below 1.0",
                            kind - 4, request_rate, message_rate));
    end

    // answers of different domains come back in any order
    u_link.any_domain_order = 1;
    for (int kind = 9; kind <= 10; kind++) begin
      int over = (kind == 9) ? 3 : domains;
      mix_phase(kind, tx_bytes, request_rate, message_rate, 4000);
      $display("16-byte reads over %0d domains, answers in any domain order: %0.4f accepted, %0.4f sent and %0.4f answered a cycle",
               over, request_rate, message_rate, mix_response_rate);
      expect_that(request_rate >= 1.0 && message_rate >= 0.999 && mix_response_rate >= 0.999,
                  $sformatf("16-byte reads over %0d domains, answers in any domain order, accepted at %0.4f, sent at %0.4f and answered at %0.4f a cycle, below 1.0",
                            over, request_rate, message_rate, mix_response_rate));
    end
    u_link.any_domain_order = 0;

    // each request is answered once on the link, so one request a cycle needs one answer a
    // cycle: answers taken more slowly hold entries and lines, and after some tens of thousands
    // of cycles the request rate falls
    mix_phase(4, tx_bytes, request_rate, message_rate, 10000);
    $display("4-byte posted writes over %0d domains, 10,000 cycles: %0.4f accepted, %0.4f sent and %0.4f answered on the link a cycle",
             domains, request_rate, message_rate, mix_answer_rate);
    expect_that(request_rate >= 1.0 && message_rate >= 0.999 && mix_answer_rate >= 0.999,
                $sformatf("4-byte posted writes over %0d domains accepted at %0.4f, sent at %0.4f and answered on the link at %0.4f a cycle over 10,000 cycles, below 1.0",
                          domains, request_rate, message_rate, mix_answer_rate));
    mix_phase(11, tx_bytes, request_rate, message_rate, 40000);
    $display("16-byte reads over 4 domains, 40,000 cycles: %0.4f accepted, %0.4f sent, %0.4f answered on the link and %0.4f on mesh_rsp a cycle",
             request_rate, message_rate, mix_answer_rate, mix_response_rate);
    expect_that(request_rate >= 1.0 && message_rate >= 0.999 && mix_answer_rate >= 0.999 && mix_response_rate >= 0.999,
                $sformatf("16-byte reads over 4 domains accepted at %0.4f, sent at %0.4f, answered on the link at %0.4f and on mesh_rsp at %0.4f a cycle over 40,000 cycles, below 1.0",
                          request_rate, message_rate, mix_answer_rate, mix_response_rate));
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

    // the oldest of four in flight is retried, one domain at a time and then four at once
    stale_before = model.retries_stale;
    for (int d = 0; d < 4; d++) begin
      u_link.plan_actions(d, "R");
      for (int i = 0; i < 4; i++)
        case (d)
          0: send(gen.read_request(0, 64 * i, 2));
          1: send(gen.write_request(1, 1, 64 * i, 4, 1));
          2: send(gen.write_request(0, 2, 64 * i + 16, 2));
          default: send((i % 2 == 0) ? gen.read_request(3, 64 * i, 16) : gen.write_request(1, 3, 64 * i, 16));
        endcase
      wait_quiet();
    end
    for (int d = 0; d < 4; d++)
      u_link.plan_actions(d, "R");
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 4; d++)
        send(gen.read_request(d, 64 * i + 8, 2));
    wait_quiet();
    expect_that(model.retries_matched >= 4 && model.retries_stale - stale_before >= 12,
                $sformatf("expected 4 matched and 12 stale retries, saw %0d and %0d",
                          model.retries_matched, model.retries_stale - stale_before));
    expect_that(u_link.double_retry_flits >= 1, "no flit carried two retries of one domain");

    // completions, then a Retry in the middle, an OK resend, and another Retry
    u_link.plan_actions(4, "PPRPPPRP");
    for (int i = 0; i < 10; i++)
      send((i % 3 == 0) ? gen.read_request(4, 64 * i, 4) : gen.write_request(i % 3 == 1, 4, 64 * i, 8, 1));
    wait_quiet();

    // one request retried three times, with later ones behind it
    u_link.plan_actions(5, "RRR");
    for (int i = 0; i < 6; i++)
      send(gen.write_request(0, 5, 64 * i, 16, 0));
    wait_quiet();

    // writes to one address with retries: the device must end with the last
    u_link.retry_percent = 30;
    for (int i = 0; i < 12; i++) begin
      r = gen.write_request(1, 6, 192, 4, 1 + i % 3);
      last_data = r.beat_data[0];
      send(r);
    end
    wait_quiet();
    u_link.retry_percent = 0;
    for (int i = 0; i < 16; i++)
      expect_that(u_link.read_byte(gen.domain_address(6, 192 + i)) == last_data[8*i +: 8],
                  $sformatf("device byte %0d of the repeated write is not the last write's", i));

    // many domains retrying at once, mixed with completions in the same flits
    u_link.retry_percent = 8;
    for (int i = 0; i < 600; i++) begin
      send(gen.random_request(rng.range(0, 7), 8));
      if (i % 50 == 0)
        wait_cycles(20);
    end
    wait_quiet();
    u_link.retry_percent = 0;
    check_reg(REG_STATUS);
    expect_that(u_link.double_retry_flits >= 2, "too few flits with two retries");
    check_domains(8);

    // Retries naming even entries from many domains within a few cycles, with Cancels at
    // RETRY_LIMIT 2 and allocations going on, the pattern that once overflowed an
    // order-memory bank's write buffer. The last eight rounds name odd entries.
    write_reg(REG_RETRY_LIMIT, 2);
    for (int round = 0; round < 16; round++) begin
      u_link.retry_odd = round >= 8;
      for (int d = 0; d < 8; d++) begin
        u_link.hold_answers[d] = 1;
        u_link.retry_entries[d] = 4;
      end
      for (int i = 0; i < 4; i++)
        for (int d = 0; d < 8; d++)
          send(gen.write_request(0, d, 64 * (8 * round + i) + 8 * (d % 2), 2, 0));
      wait_cycles(150);
      for (int d = 0; d < 8; d++)
        u_link.release_answers(d);
      for (int i = 0; i < 32; i++)
        send(gen.read_request(i % 8, 64 * (8 * round + 4 + i / 8), 2));
      wait_quiet();
      for (int d = 0; d < 8; d++)
        u_link.retry_entries[d] = 0;
    end
    u_link.retry_odd = 0;
    write_reg(REG_RETRY_LIMIT, 15);
    $display("matched retries within seven cycles, at most: %0d", model.densest_retries(7));
    expect_that(model.densest_retries(7) >= 5, "no five matched retries within seven cycles");
    check_domains(8);
  endtask

  // --------------------------------------------------------------------------
  // retry_limit: Cancel after RETRY_LIMIT, then traffic to that domain and another of its target

  task automatic test_retry_limit();
    int cancels_before;
    bit [31:0] value;

    start_up();
    configure(8, 200, 200);
    u_link.round_trip = 20;
    expect_that(gen.target_of(3) == gen.target_of(7), "domains 3 and 7 should share a target");

    // read, limit 2: three retries, the third gets a cancel
    write_reg(REG_RETRY_LIMIT, 2);
    cancels_before = model.cancels;
    u_link.plan_actions(3, "RRR");
    send(gen.read_request(3, 0, 2));
    for (int i = 1; i < 4; i++)
      send((i % 2 == 1) ? gen.write_request(1, 3, 64 * i, 4, 1) : gen.read_request(3, 64 * i, 4));
    wait_quiet();
    expect_that(model.cancels == cancels_before + 1, "no cancel after RETRY_LIMIT + 1 sends");
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h8);
    check_reg(REG_STATUS);

    // early-acknowledged posted write, limit 0: the first retry gets a cancel
    write_reg(REG_RETRY_LIMIT, 0);
    u_link.plan_actions(7, "R");
    send(gen.write_request(1, 7, 0, 2, 1));
    send(gen.read_request(7, 64, 2));
    wait_quiet();
    expect_that(model.cancels == cancels_before + 2, "no cancel with RETRY_LIMIT 0");

    // posted write without early acknowledge, and a non-posted write, limit 1
    write_reg(REG_RETRY_LIMIT, 1);
    u_link.plan_actions(3, "RR");
    send(gen.write_request(1, 3, 128, 8, 0));
    send(gen.write_request(1, 3, 192, 8, 1));
    wait_quiet();
    u_link.plan_actions(7, "RR");
    send(gen.write_request(0, 7, 128, 8, 0));
    send(gen.read_request(7, 192, 2));
    wait_quiet();
    expect_that(model.cancels == cancels_before + 4, "missing cancels with RETRY_LIMIT 1");

    // default limit: four retries then a cancel
    write_reg(REG_RETRY_LIMIT, 3);
    u_link.plan_actions(3, "RRRR");
    for (int i = 0; i < 5; i++)
      send(gen.read_request(3, 256 + 64 * i, 1));
    wait_quiet();
    expect_that(model.cancels == cancels_before + 5, "missing cancel with RETRY_LIMIT 3");

    // odd entries retried up to their Cancel in dense bursts
    // Each domain holds one request and the link lets its answers go every 30 cycles, so
    // the matched Retries of several domains arrive in consecutive flits and step odd
    // entries back to back. Every retry count must still end in exactly one Cancel.
    cancels_before = model.cancels;
    u_link.retry_odd = 1;
    for (int round = 0; round < 32; round++) begin
      for (int d = 0; d < 8; d++) begin
        u_link.hold_answers[d] = 1;
        u_link.retry_entries[d] = 4;
      end
      for (int d = 0; d < 8; d++)
        send((round % 2 == 0) ? gen.write_request(1, d, 64 * round + 8 * (d % 2), 2, 1)
                              : gen.read_request(d, 64 * round, 2));
      for (int burst = 0; burst < 5; burst++) begin
        wait_cycles(30);
        for (int d = 0; d < 8; d++) begin
          u_link.release_answers(d);
          u_link.hold_answers[d] = 1;
        end
      end
      for (int d = 0; d < 8; d++)
        u_link.release_answers(d);
      wait_quiet();
    end
    u_link.retry_odd = 0;
    for (int d = 0; d < 8; d++)
      u_link.retry_entries[d] = 0;
    $display("cancels in the odd-entry bursts: %0d", model.cancels - cancels_before);
    expect_that(model.cancels - cancels_before >= 32, "too few cancels in the odd-entry bursts");

    // the link left its retry state: both domains of the target complete
    for (int i = 0; i < 40; i++) begin
      send(gen.random_request(3, 8));
      send(gen.random_request(7, 8));
      send(gen.random_request(2, 8));
    end
    wait_quiet();
    check_reg(REG_STATUS);
    read_reg(REG_STATUS, value);
    expect_that(value[ST_CANCELLED] && value[ST_POSTED_ERROR],
                $sformatf("STATUS %02h after cancels", value));
    write_reg(REG_STATUS, 32'h3f);
    check_reg(REG_STATUS);
    check_domains(8);
  endtask

  // --------------------------------------------------------------------------
  // early_ack: limits, the three-cycle latency, and a completion meeting a new write

  // Writes without an early acknowledge go in the middle of a 2,000-cycle stream of
  // early-acknowledged 16-byte writes, then of 8-byte reads that fill mesh_rsp. Each must
  // get its response within its idle latency plus 40 cycles of the link completing it: at
  // most 32 answers queue ahead of its own, and the round robin lets at most one response
  // with data (two beats) go first.
  task automatic late_responses_in_streams();
    mha_request probe;
    mha_request late[$];
    int idle_latency = 0;
    int offset = 0;
    longint stream_end;
    localparam int STREAM = 2000;

    // domain 1 acknowledges early without limit, domain 4 never
    write_reg(dom_reg(1, DOM_EACK_LIMIT), 255);
    write_reg(dom_reg(4, DOM_EACK_LIMIT), 0);
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      probe = (i == 2) ? gen.write_request(0, 2, 8192, 4, 0) : gen.write_request(1, 2 + 2 * i, 8192, 4, i);
      send(probe);
      wait_quiet();
      if (probe.response_cycle - probe.answer_cycle > idle_latency)
        idle_latency = int'(probe.response_cycle - probe.answer_cycle);
    end
    $display("late completion to mesh_rsp with nothing else going on: %0d cycles", idle_latency);

    for (int kind = 0; kind < 2; kind++) begin
      late.delete();
      for (int c = 0; c < STREAM; c++) begin
        @(negedge clk);
        while (u_mesh.pending.size() < 8) begin
          if (kind == 0)
            send(gen.write_request(1, 1, (offset % 256) * 16, 4, 1));
          else
            send(gen.read_request(1, (offset % 512) * 8, 2));
          offset++;
        end
        if (c % 500 == 250) begin
          late.push_back(gen.write_request(1, 2, 8192 + 64 * (c / 500), 4, 0));
          late.push_back(gen.write_request(1, 4, 8192 + 64 * (c / 500), 4, 1));
          late.push_back(gen.write_request(0, 2, 12288 + 64 * (c / 500), 4, 0));
          for (int i = late.size() - 3; i < late.size(); i++)
            send(late[i]);
        end
      end
      stream_end = cycle;
      u_mesh.pending.delete();
      wait_quiet();
      foreach (late[i]) begin
        expect_that(late[i].mesh_done && !late[i].early,
                    $sformatf("%s did not complete on mesh_rsp", late[i].describe()));
        expect_that(late[i].response_cycle < stream_end &&
                    late[i].response_cycle - late[i].answer_cycle <= idle_latency + 40,
                    $sformatf("%s: response %0d cycles after the link completed it, %0d cycles before the %s stream ended",
                              late[i].describe(), late[i].response_cycle - late[i].answer_cycle,
                              stream_end - late[i].response_cycle, kind == 0 ? "write" : "read"));
      end
    end
    write_reg(dom_reg(1, DOM_EACK_LIMIT), 8);
  endtask

  // Lone posted writes meet a tracker bank that the issue read keeps busy. With the link
  // blocked, reads are taken in the domain order 0 3 4 5 1 3 4 5 2 3 4 5, so that the
  // successors of domains 0, 1 and 2 all come from one bank, which their lists then read
  // for about 96 cycles once the link opens. One-beat posted writes to those domains are
  // sent one at a time, each with all eight credits back, and each takes its entry in that
  // bank, so its allocation buffer fills while the bank is read. The start of the writes
  // is swept over the stream.
  task automatic lone_writes_beside_bank_traffic();
    int bounded_before;
    int offset = 0;
    localparam int ROUNDS = 24;
    localparam int WRITES = 6;

    for (int d = 0; d < 6; d++)
      write_reg(dom_reg(d, DOM_EACK_LIMIT), 255);
    wait_quiet();
    bounded_before = model.bounded_acks;
    for (int round = 0; round < ROUNDS; round++) begin
      u_link.block_tx = 1;
      for (int i = 0; i < 384; i++)
        send(gen.read_request((i % 4 == 0) ? (i / 4) % 3 : 2 + i % 4, (offset++ % 512) * 8, 2));
      while (u_mesh.pending.size() != 0 || u_mesh.sending != null || u_mesh.credits != 8)
        @(negedge clk);
      @(negedge clk);
      u_link.block_tx = 0;
      repeat (8 * round) @(negedge clk);
      for (int w = 0; w < WRITES; w++) begin
        while (u_mesh.credits != 8 || u_mesh.mesh_req_valid)
          @(negedge clk);
        send(gen.write_request(1, w % 3, (offset++ % 512) * 8, 2, 1));
        @(negedge clk);
      end
      wait_quiet();
    end
    $display("lone writes beside bank traffic: %0d acknowledges, worst so far %0d cycles",
             model.bounded_acks - bounded_before, model.worst_bounded_latency);
    expect_that(model.bounded_acks - bounded_before == ROUNDS * WRITES,
                $sformatf("%0d of %0d lone writes beside bank traffic had their acknowledge bounded",
                          model.bounded_acks - bounded_before, ROUNDS * WRITES));
    for (int d = 0; d < 6; d++)
      write_reg(dom_reg(d, DOM_EACK_LIMIT), 8);
  endtask

  // A two-beat write meets the packer held by the link. With link_tx_ready low, 64-byte
  // writes fill the packer's slot queue while its head message still has data to read, so
  // the packer's claim stays on one write-buffer pair. A new two-beat write gets a line
  // whose first beat avoids that pair, and its last beat lands in it. The link stays
  // blocked for 40 cycles after the write is sent, with the ingress queue empty and every
  // resource and limit far off. A second two-beat write right behind the first waits the
  // same cycle in the check stage, and its last beat must then not wait for the claim, so
  // both are bounded.
  task automatic write_behind_held_claim();
    mha_request probe;
    mha_request follower;
    localparam int BLOCKED = 40;

    wait_quiet();
    u_link.block_tx = 1;
    for (int i = 0; i < 4; i++)
      send(gen.write_request(1, 1, 64 * i, 16, 0));
    while (u_mesh.pending.size() != 0 || u_mesh.sending != null || u_mesh.credits != 8)
      @(negedge clk);
    wait_cycles(20);
    probe = gen.write_request(1, 2, 0, 16, 1);
    follower = gen.write_request(1, 3, 0, 16, 1);
    send(probe);
    send(follower);
    wait_cycles(BLOCKED);
    u_link.block_tx = 0;
    wait_quiet();
    $display("directed two-beat write behind a held claim: acknowledge after %0d cycles",
             probe.ack_cycle - probe.accept_cycle);
    $display("two-beat write right behind it: acknowledge after %0d cycles (%s)",
             follower.ack_cycle - follower.accept_cycle,
             follower.contention == "" ? "bounded" : {"exempted, ", follower.contention});
    expect_that(probe.early && probe.contention == "",
                $sformatf("the directed two-beat write was %s", probe.early ?
                          {"exempted, ", probe.contention} : "not acknowledged early"));
    expect_that(follower.early && follower.contention == "",
                $sformatf("the two-beat write right behind it was %s", follower.early ?
                          {"exempted, ", follower.contention} : "not acknowledged early"));
  endtask

  task automatic test_early_ack();
    int early_before;
    int late_before;
    int offset;

    start_up();
    configure(6, 200, 200);
    model.ack_latency_check = 1;
    u_link.round_trip = 24;

    // the last beat of a two-beat write in the pair that the packer holds
    write_behind_held_claim();

    // latency with an idle ingress, every memory type
    for (int i = 0; i < 12; i++) begin
      send(gen.write_request(1, 0, 64 * i, 2, i % 4));
      wait_cycles(12);
    end
    send(gen.write_request(1, 0, 0, 16, 1));
    wait_quiet();

    // limit 4 with the link holding the answers: exactly four early
    write_reg(dom_reg(1, DOM_EACK_LIMIT), 4);
    u_link.hold_answers[1] = 1;
    early_before = model.early_acks;
    for (int i = 0; i < 7; i++)
      send(gen.write_request(1, 1, 16 * i, 4, 1));
    wait_cycles(80);
    expect_that(model.early_acks - early_before == 4,
                $sformatf("%0d early acknowledges with EACK_LIMIT 4", model.early_acks - early_before));
    check_reg(dom_reg(1, DOM_STATUS));
    check_reg(REG_BUSY_LOW);

    // a lower limit takes effect at once
    write_reg(dom_reg(1, DOM_EACK_LIMIT), 2);
    send(gen.write_request(1, 1, 512, 1, 3));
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
      send(gen.write_request(1, 3, 8 * i, 2, 2));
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
      send(gen.write_request(1, 4, 64 * i, 16, 1));
    wait_quiet();
    expect_that(model.early_acks == early_before, "early acknowledge with EACK_LIMIT 0");

    // early acknowledges keep their three cycles while late ones pour out
    u_link.hold_answers[2] = 1;
    for (int i = 0; i < 24; i++)
      send(gen.write_request(1, 2, 8 * i, 2, 0));
    wait_cycles(60);
    @(negedge clk);
    u_link.release_answers(2);
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      send(gen.write_request(1, 5, 8 * i, 2, 1));
      wait_cycles(7);
    end
    wait_quiet();

    // a completion and a new posted write of one domain meet, swept over the pipeline
    write_reg(dom_reg(0, DOM_EACK_LIMIT), 1);
    wait_cycles(420);
    offset = 0;
    for (int shift = -3; shift <= 18; shift++) begin
      u_link.hold_answers[0] = 1;
      send(gen.write_request(1, 0, offset, 2, 1));
      offset += 64;
      wait_cycles(60);
      @(negedge clk);
      if (shift < 0) begin
        send(gen.write_request(1, 0, offset, 2, 1));
        repeat (-shift) @(negedge clk);
        u_link.release_answers(0);
      end else begin
        u_link.release_answers(0);
        repeat (shift) @(negedge clk);
        send(gen.write_request(1, 0, offset, 2, 1));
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
    send(gen.write_request(1, 0, 0, 2, 1));
    send(gen.write_request(1, 0, 64, 2, 1));
    wait_cycles(60);
    expect_that(model.early_acks - early_before == 1,
                $sformatf("%0d early acknowledges of two writes with EACK_LIMIT 1",
                          model.early_acks - early_before));
    check_reg(dom_reg(0, DOM_STATUS));
    u_link.release_answers(0);
    wait_quiet();
    expect_that(model.late_acks - late_before == 1, "the second write was not acknowledged late");

    // allocation buffers meeting the issue read, with the ingress queue empty
    lone_writes_beside_bank_traffic();

    // late completions on mesh_rsp while a stream keeps mesh_ack or mesh_rsp busy
    late_responses_in_streams();

    // an early-acknowledged write that fails sets POSTED_ERROR
    u_link.plan_actions(5, "E");
    send(gen.write_request(1, 5, 1024, 4, 1));
    wait_quiet();
    check_reg(dom_reg(5, DOM_STATUS));
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h1);
    expect_that(model.latency_checks >= 30,
                $sformatf("only %0d early acknowledges had their latency checked", model.latency_checks));
    $display("early acknowledges checked at three cycles: %0d", model.latency_checks);
    check_domains(6);
  endtask

  // --------------------------------------------------------------------------
  // credits: exhaustion on every channel

  // With every answer held no write-buffer line comes free, so exactly 256 writes reach
  // the link. The mesh stop runs out of credits with 265 one-beat writes accepted: 256 in
  // lines, one waiting for a line, and eight that hold the eight credits.
  task automatic write_buffer_capacity();
    mha_request writes[$];
    int accepted_before = u_mesh.accepted_requests;
    int accepted;
    int sent = 0;
    int done = 0;

    for (int d = 0; d < 8; d++)
      u_link.hold_answers[d] = 1;
    u_link.credit_hold[1] = 1;
    for (int i = 0; i < 300; i++) begin
      writes.push_back(gen.write_request(1, i % 8, 4096 + (i / 8) * 64, 2, 0));
      send(writes[i]);
    end
    wait_cycles(900);
    accepted = u_mesh.accepted_requests - accepted_before;
    expect_that(accepted == 256 + 1 + 8,
                $sformatf("%0d one-beat posted writes accepted with every line held, expected 265",
                          accepted));

    u_link.credit_hold[1] = 0;
    wait_cycles(600);
    foreach (writes[i])
      if (writes[i].sends > 0)
        sent++;
    $display("write buffer: %0d writes accepted and %0d sent with every answer held", accepted, sent);
    expect_that(sent == 256, $sformatf("%0d writes reached the link with every answer held, expected 256",
                                       sent));
    expect_that(u_mesh.accepted_requests - accepted_before == accepted,
                "a write was accepted with every line held");

    for (int d = 0; d < 8; d++)
      u_link.release_answers(d);
    wait_quiet();
    foreach (writes[i])
      if (writes[i].mesh_done)
        done++;
    expect_that(done == 300, $sformatf("%0d of 300 writes completed after the answers", done));
  endtask

  // Responses with and without data wait behind a stalled mesh_rsp. The link answers six
  // without data, then four with data, and then twenty that alternate, so both queues
  // fill and each class stays within its 16 receive credits. Once mesh_rsp_ready rises,
  // the three beats of the output stage go first, and from then on no two responses of
  // one kind may follow each other while one of the other kind waits. A single queue
  // would send the first group in a row.
  task automatic response_turns();
    mha_request responses[$];
    mha_request sorted[$];
    longint release_cycle;
    int remaining[2] = '{0, 0};
    int previous = -1;
    int staged_beats = 0;
    string order = "";

    for (int d = 0; d < 4; d++)
      u_link.hold_answers[d] = 1;
    u_mesh.block_responses = 1;
    for (int i = 0; i < 6; i++)
      responses.push_back(gen.write_request(i % 2 == 0, 2, 64 * i, 4, 0));
    for (int i = 0; i < 4; i++)
      responses.push_back(gen.read_request(3, 64 * i, 16));
    for (int i = 0; i < 10; i++) begin
      responses.push_back(gen.write_request(i % 2 == 1, 1, 64 * i, 2, 0));
      responses.push_back(gen.read_request(0, 64 * i, 16));
    end
    // one at a time, so that the link takes them in this order
    foreach (responses[i]) begin
      send(responses[i]);
      wait_cycles(12);
    end
    wait_cycles(100);
    u_link.release_answers(2);
    wait_cycles(40);
    u_link.release_answers(3);
    wait_cycles(40);
    u_link.release_answers(0);
    u_link.release_answers(1);
    wait_cycles(200);
    release_cycle = cycle;
    u_mesh.block_responses = 0;
    wait_quiet();

    foreach (responses[i]) begin
      expect_that(responses[i].answered && responses[i].answer_cycle < release_cycle,
                  $sformatf("%s was not answered before mesh_rsp_ready rose", responses[i].describe()));
      remaining[responses[i].opcode == REQ_READ]++;
    end
    sorted = responses;
    sorted.sort() with (item.response_cycle);
    foreach (sorted[i]) begin
      int kind = sorted[i].opcode == REQ_READ;
      order = {order, kind ? "D" : "n"};
      if (staged_beats < 3)
        staged_beats += kind ? 2 : 1;
      else if (!pass(kind != previous || remaining[1 - kind] == 0))
        fail($sformatf("%s went out right after another response of its kind while %0d of the other waited",
                       sorted[i].describe(), remaining[1 - kind]));
      remaining[kind]--;
      previous = kind;
    end
    $display("mesh_rsp order after the stall (D with data, n without): %s", order);
    expect_that(order.len() == 30, "response order not complete");
  endtask

  // A posted write that waits in allocation for a used-up resource is exempted from the
  // bound. With every answer held, 512 - DOMAINS reads take every tracker entry, or 256
  // one-beat posted writes without early acknowledge take every write-buffer line. A lone
  // one-beat posted write with early acknowledge then meets an empty ingress queue and
  // waits until the answers of one domain are let go 60 cycles later.
  task automatic write_waiting_for_resource(bit lines);
    mha_request probe;
    int fill = lines ? 256 : 512 - domains;
    string resource = lines ? "write-buffer lines" : "tracker entries";
    longint latency;

    for (int d = 0; d < 8; d++)
      u_link.hold_answers[d] = 1;
    for (int i = 0; i < fill; i++)
      send(lines ? gen.write_request(1, i % 8, 8192 + (i / 8) * 64, 2, 0) :
                   gen.read_request(i % 8, 8192 + (i / 8) * 8, 2));
    while (u_mesh.pending.size() != 0 || u_mesh.sending != null || u_mesh.credits != 8)
      @(negedge clk);
    wait_cycles(20);
    probe = gen.write_request(1, 0, 16384, 2, 1);
    send(probe);
    wait_cycles(60);
    expect_that(!probe.mesh_done, $sformatf("a write was acknowledged with every one of the %s held",
                                            resource));
    u_link.release_answers(1);
    wait_cycles(100);
    for (int d = 0; d < 8; d++)
      u_link.release_answers(d);
    wait_quiet();
    latency = probe.ack_cycle - probe.accept_cycle;
    $display("lone write with every one of the %s held: acknowledge after %0d cycles (%s)", resource,
             latency, probe.contention == "" ? "bounded" : {"exempted, ", probe.contention});
    expect_that(probe.early && probe.contention == {resource, " used up"} && latency > EARLY_ACK_BOUND,
                $sformatf("write waiting for %s: early %0d, %s, %0d cycles", resource, probe.early,
                          probe.contention == "" ? "bounded" : probe.contention, latency));
  endtask

  // A refused request waits in allocation for a place in the four-entry queue of refused
  // requests while the mesh holds mesh_rsp_ready low, and the write behind it waits too.
  // Sixteen decode-miss reads fill that queue and what lies beyond it on the way to
  // mesh_rsp, with one left over in the allocation stage and every credit back. A lone
  // one-beat posted write with early acknowledge then meets an empty ingress queue and
  // waits until mesh_rsp_ready rises 100 cycles later.
  task automatic write_behind_refused_requests();
    mha_request probe;
    localparam int REFUSED = 16;
    longint latency;

    u_mesh.block_responses = 1;
    for (int i = 0; i < REFUSED; i++)
      send(gen.error_case(12, 0));
    while (u_mesh.pending.size() != 0 || u_mesh.sending != null || u_mesh.credits != 8)
      @(negedge clk);
    wait_cycles(20);
    probe = gen.write_request(1, 0, 16384, 2, 1);
    send(probe);
    wait_cycles(100);
    expect_that(!probe.mesh_done, $sformatf("a write behind %0d refused requests was acknowledged with mesh_rsp held",
                                            REFUSED));
    u_mesh.block_responses = 0;
    wait_quiet();
    latency = probe.ack_cycle - probe.accept_cycle;
    $display("lone write behind %0d refused requests with mesh_rsp held: acknowledge after %0d cycles (%s)",
             REFUSED, latency, probe.contention == "" ? "bounded" : {"exempted, ", probe.contention});
    expect_that(probe.early && probe.contention == "refused-request queue full" && latency > EARLY_ACK_BOUND,
                $sformatf("write behind refused requests: early %0d, %s, %0d cycles", probe.early,
                          probe.contention == "" ? "bounded" : probe.contention, latency));
  endtask

  task automatic test_credits();
    bit [31:0] value;
    int accepted;

    start_up();
    configure(8, 0, 0);
    u_link.round_trip = 24;

    // no transmit credit: nothing may leave
    for (int i = 0; i < 6; i++)
      send(gen.read_request(0, 64 * i, 2));
    for (int i = 0; i < 4; i++)
      send(gen.write_request(1, 1, 64 * i, 8, 0));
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
      send(gen.read_request(i % 8, (i / 8) * 8, 2));
    wait_cycles(900);
    expect_that(u_mesh.pending.size() > 0 && u_mesh.credit_waits > 0,
                "the ingress never ran out of credits with every answer held");
    // the tracker's share, the eight-beat ingress queue and the two stages before allocation
    expect_that(model.max_live <= 512 - domains + 8 + 2,
                $sformatf("%0d requests held at once, DOMAINS %0d", model.max_live, domains));
    expect_that(model.max_reads_in_link <= 128,
                $sformatf("%0d reads on the link with 128 read-buffer lines", model.max_reads_in_link));
    accepted = u_mesh.accepted_requests;
    $display("held at once with every answer held: %0d requests, DOMAINS %0d, check %0d", model.max_live, domains, model.max_live <= 512 - domains + 8 + 2);
    // every entry but the reserved ones, one read waiting for an entry and eight that hold the credits
    expect_that(model.max_live == 512 - domains + 1 + 8,
                $sformatf("%0d reads held with every answer held, expected %0d", model.max_live,
                          512 - domains + 1 + 8));
    for (int d = 0; d < 8; d++)
      u_link.release_answers(d);
    wait_quiet();

    // write buffer: 300 posted 64-byte writes held
    for (int d = 0; d < 8; d++)
      u_link.hold_answers[d] = 1;
    model.max_live = 0;
    for (int i = 0; i < 300; i++)
      send(gen.write_request(1, i % 8, (i / 8) * 64, 16, 0));
    wait_cycles(1200);
    expect_that(u_mesh.pending.size() > 0, "300 held posted writes were all accepted");
    expect_that(model.max_live <= 256 + 8,
                $sformatf("%0d posted writes held with 256 write-buffer lines", model.max_live));
    for (int d = 0; d < 8; d++)
      u_link.release_answers(d);
    wait_quiet();
    write_buffer_capacity();
    write_waiting_for_resource(0);
    write_waiting_for_resource(1);
    write_behind_refused_requests();
    response_turns();

    // receive credits: a burst of header-only completions, two a flit, against one credit a cycle
    for (int d = 0; d < 4; d++)
      u_link.hold_answers[d] = 1;
    for (int i = 0; i < 120; i++)
      send(gen.write_request(i % 2 == 1, i % 4, 8 * (i / 4), 2, 0));
    wait_cycles(300);
    for (int d = 0; d < 4; d++)
      u_link.release_answers(d);
    wait_quiet();
    expect_that(u_link.rx_credit_waits[0] > 0, "the link never waited for a class 0 receive credit");

    // and completions with data while the mesh takes no responses
    u_link.hold_answers[0] = 1;
    for (int i = 0; i < 100; i++)
      send(gen.read_request(0, 64 * i, 16));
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
      send((i % 4 != 0) ? gen.write_request(1, 2, 64 * i, 16, 1) : gen.read_request(3, 64 * i, 2));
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
      send(gen.random_request(i % 8, 16));
    wait_cycles(200);
    u_link.block_tx = 0;
    u_link.ready_stall_percent = 50;
    wait_quiet();
    u_link.ready_stall_percent = 0;

    // long response stall with reads
    u_mesh.block_responses = 1;
    model.max_reads_in_link = 0;
    for (int i = 0; i < 300; i++)
      send(gen.read_request(i % 8, 64 * (i / 8), 16));
    wait_cycles(800);
    // 128 lines, and one two-beat response that may already sit in the output stage
    expect_that(model.max_reads_in_link <= 128 + 2,
                $sformatf("%0d reads on the link with 128 read-buffer lines", model.max_reads_in_link));
    $display("reads on the link with the mesh stalled: at most %0d", model.max_reads_in_link);
    u_mesh.block_responses = 0;
    u_mesh.stall_percent = 0;
    wait_quiet();

    packer_independence();

    // every credit is back
    wait_cycles(40);
    expect_that(u_mesh.credits == 8, $sformatf("mesh stop ends with %0d credits", u_mesh.credits));
    expect_that(u_link.rx_held[0] == 16 && u_link.rx_held[1] == 16,
                $sformatf("link ends with %0d/%0d receive credits", u_link.rx_held[0],
                          u_link.rx_held[1]));
    check_reg(REG_LINK_TX_CREDIT);
    check_reg(REG_STATUS);
    check_domains(8);
  endtask

  // A domain whose next message waits, for a transmit credit of its class or for a read-buffer
  // line, holds back no message of another domain that can go (interface, Throughput: one flit
  // a cycle whenever traffic and credits allow)
  task automatic packer_independence();
    bit [31:0] value;
    int have;
    int taken;

    // domain 4's messages of one class wait for credits; domain 5's of the other class go
    for (int starved = 0; starved < 2; starved++) begin
      u_link.credit_hold[starved] = 1;
      read_reg(REG_LINK_TX_CREDIT, value, 1);
      have = (starved == 1) ? int'(value[15:8]) : int'(value[7:0]);
      for (int i = 0; i < have + 8; i++)
        send((starved == 1) ? gen.write_request(0, 4, 64 * (i % 64), 16, 0) : gen.read_request(4, 64 * (i % 64), 2));
      wait_cycles(600);
      taken = u_link.messages_taken;
      for (int i = 0; i < 20; i++)
        send((starved == 1) ? gen.read_request(5, 64 * i, 2) : gen.write_request(0, 5, 64 * i, 16, 0));
      wait_cycles(300);
      $display("class %0d credits held: %0d of 20 messages of another domain taken", starved,
               u_link.messages_taken - taken);
      expect_that(u_link.messages_taken - taken == 20,
                  $sformatf("with class %0d credits used up by domain 4, %0d of 20 class %0d messages of domain 5 went out",
                            starved, u_link.messages_taken - taken, 1 - starved));
      u_link.credit_hold[starved] = 0;
      wait_quiet();
    end

    // domain 6's reads wait for read-buffer lines while the mesh takes no response; domain 7's
    // writes go
    u_mesh.block_responses = 1;
    for (int i = 0; i < 150; i++)
      send(gen.read_request(6, 64 * (i % 64), 16));
    wait_cycles(1000);
    taken = u_link.messages_taken;
    for (int i = 0; i < 20; i++)
      send(gen.write_request(0, 7, 64 * i, 16, 0));
    wait_cycles(300);
    $display("reads waiting for lines: %0d of 20 writes of another domain taken", u_link.messages_taken - taken);
    expect_that(u_link.messages_taken - taken == 20,
                $sformatf("with domain 6's reads waiting for read-buffer lines, %0d of 20 writes of domain 7 went out",
                          u_link.messages_taken - taken));
    u_mesh.block_responses = 0;
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // errors: range misses, byte enables, length, opcode, device errors

  // Four gapped writes of domain 1 that the link keeps retrying hold all four mask slots.
  // A gapped write of domain 2 then waits for a slot and the requests behind it wait in
  // the ingress. Once the link lets domain 1 go on, everything must complete. Round 1
  // retries the second write again after the first is performed, so its resends meet the
  // waiting write taking the freed slot. In round 2 the link never lets go, and each write
  // ends with a Cancel once RETRY_LIMIT is reached.
  task automatic mask_slots_held_by_retry();
    bit [63:0] gaps[4] = '{~(64'hf << 8), ~(64'hff << 20), ~(64'h5 << 32), ~(64'h3 << 52)};

    for (int round = 0; round < 3; round++) begin
      mha_request held[$];
      mha_request waiting[$];
      bit [511:0] old_lines[$];
      int masked_before = u_link.masked_messages;
      int retries_before = model.retries_matched;
      int offset = 16384 + 1024 * round;
      int done = 0;

      write_reg(REG_RETRY_LIMIT, 15);
      u_link.hold_retry[1] = 1;
      for (int i = 0; i < 4; i++)
        held.push_back(gen.masked_write(i % 2, 1, offset + 64 * i, 16, gaps[i], 1));
      // no early acknowledge, so that the wait for a slot is not taken for a late one
      waiting.push_back(gen.masked_write(1, 2, offset, 16, gaps[round], 0));
      for (int i = 0; i < 12; i++)
        waiting.push_back((i % 2 == 0) ? gen.read_request(i % 4, offset + 512, 2) :
                                         gen.write_request(1, 3, offset + 64 * i, 2, 0));
      foreach (held[i])
        old_lines.push_back(u_link.read_line(held[i].header[47:0]));
      foreach (waiting[i])
        old_lines.push_back(u_link.read_line(waiting[i].header[47:0]));

      foreach (held[i])
        send(held[i]);
      wait_cycles(80);
      foreach (waiting[i])
        send(waiting[i]);
      wait_cycles(150);
      expect_that(model.retries_matched > retries_before, "domain 1 was not retried");
      foreach (waiting[i])
        expect_that(!waiting[i].mesh_done && waiting[i].sends == 0,
                    $sformatf("%s went on while four gapped writes held every mask slot",
                              waiting[i].describe()));
      expect_that(u_mesh.pending.size() > 0, "the ingress kept taking requests with every mask slot held");

      if (round == 1)
        u_link.plan_actions(1, "PR");
      if (round < 2)
        u_link.hold_retry[1] = 0;
      wait_quiet();
      u_link.hold_retry[1] = 0;

      foreach (held[i])
        waiting.push_front(held[held.size() - 1 - i]);
      foreach (waiting[i]) begin
        bit [511:0] line = u_link.read_line(waiting[i].header[47:0]);
        bit written = waiting[i].opcode != REQ_READ && waiting[i].final_status == RSP_OK;
        if (waiting[i].mesh_done)
          done++;
        if (waiting[i].opcode == REQ_READ)
          continue;
        for (int b = 0; b < 64; b++)
          if (!pass(line[8*b +: 8] == ((written && waiting[i].line_be[b]) ?
                                        waiting[i].line_data[8*b +: 8] : old_lines[i][8*b +: 8]))) begin
            fail($sformatf("%s: device byte %0d is %02h after the write (enabled %0d)",
                           waiting[i].describe(), b, line[8*b +: 8], waiting[i].line_be[b]));
            break;
          end
      end
      $display("mask slots held by Retry, round %0d: %0d messages with a mask slot, %0d matched retries, %0d cancels",
               round, u_link.masked_messages - masked_before, model.retries_matched - retries_before,
               model.cancels);
      expect_that(done == waiting.size(), $sformatf("round %0d: %0d of %0d requests completed", round,
                                                    done, waiting.size()));
    end
    write_reg(REG_STATUS, 32'h3f);
  endtask

  // A write alone on its line: the device must hold its enabled bytes and keep every other
  task automatic lone_write(mha_request r);
    bit [47:0] line_address = {r.header[47:6], 6'h0};
    bit [511:0] old_line = u_link.read_line(line_address);
    bit [511:0] new_line;
    send(r);
    wait_quiet();
    new_line = u_link.read_line(line_address);
    for (int i = 0; i < 64; i++)
      if (!pass(new_line[8*i +: 8] == (r.line_be[i] ? r.line_data[8*i +: 8] : old_line[8*i +: 8]))) begin
        fail($sformatf("%s: device byte %0d is %02h after the write (enabled %0d, was %02h)",
                       r.describe(), i, new_line[8*i +: 8], r.line_be[i], old_line[8*i +: 8]));
        break;
      end
  endtask

  task automatic test_errors();
    mha_request r;
    bit [31:0] value;
    int ingress_before;
    int masked_before;
    int retries_before;

    start_up();
    configure(4, 200, 200);
    program_domain(15, gen.base_page(15), gen.limit_page(15), 8, 0);
    u_link.round_trip = 16;
    u_mesh.stall_percent = 10;

    // each case on its own, then between legal traffic
    ingress_before = model.ingress_errors;
    for (int kind = 0; kind < CASES; kind++) begin
      send(gen.error_case(kind, kind % 4));
      wait_cycles(8);
    end
    wait_quiet();
    expect_that(model.ingress_errors - ingress_before == ERROR_KINDS,
                $sformatf("%0d of %0d malformed or unmapped requests refused",
                          model.ingress_errors - ingress_before, ERROR_KINDS));
    check_reg(REG_STATUS);

    // gaps inside the middle words are legal, and only the enabled bytes are written
    masked_before = u_link.masked_messages;
    lone_write(gen.masked_write(1, 0, 2048, 3, 64'h0f0f, 1));
    lone_write(gen.masked_write(0, 1, 2048, 16, ~(64'h1 << 37)));
    lone_write(gen.masked_write(1, 2, 2048, 16, ~64'h1, 0));
    lone_write(gen.masked_write(1, 3, 2048 + 8, 8,
                                word_mask(2, 9, 4'hc, 4'h3) & ~(64'hf << 20) & ~(64'h5 << 32), 2));
    // a Retry makes the agent send the mask slot again
    retries_before = model.retries_matched;
    u_link.plan_actions(1, "R");
    lone_write(gen.masked_write(1, 1, 2048 + 68, 12,
                                word_mask(1, 12, 4'hf, 4'h1) & ~(64'hff << 16), 1));
    expect_that(model.retries_matched == retries_before + 1, "the gapped write was not retried");
    expect_that(u_link.masked_messages - masked_before == 5,
                $sformatf("%0d messages with a mask slot, expected 5",
                          u_link.masked_messages - masked_before));
    check_reg(REG_STATUS);
    mask_slots_held_by_retry();

    for (int i = 0; i < 200; i++) begin
      int d = rng.range(0, 3);
      send(rng.chance(30) ? gen.error_case(rng.range(0, CASES - 1), d) : gen.random_request(d, 8));
    end
    wait_quiet();

    // device errors for every request kind
    u_link.plan_actions(0, "E");
    send(gen.read_request(0, 0, 4));
    u_link.plan_actions(1, "E");
    send(gen.write_request(0, 1, 0, 4));
    u_link.plan_actions(2, "E");
    send(gen.write_request(1, 2, 0, 4, 1));
    u_link.plan_actions(3, "E");
    send(gen.write_request(1, 3, 0, 4, 0));
    wait_quiet();
    u_link.error_percent = 10;
    for (int i = 0; i < 100; i++)
      send(gen.random_request(i % 4, 8));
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
      send(gen.random_request(i % 4, 8));
    wait_quiet();
    check_reg(REG_STATUS);
    check_domains(4);
  endtask

  // --------------------------------------------------------------------------
  // range_change: a range moved while a Retry holds a write to it

  task automatic test_range_change();
    mha_request first;
    mha_request second;
    mha_request third;
    bit [47:0] address = gen.domain_address(5, 64);
    bit [35:0] page = gen.base_page(5);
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
    first = gen.write_request(1, 5, 64, 4, 1);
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
    second = gen.write_request(1, 5, 64, 4, 0);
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
    third = gen.write_request(1, 5, 64, 4, 1);
    send(third);
    wait_quiet();
    expect_that(third.domain == 2, "the write after the move did not go to domain 2");
    for (int i = 0; i < 16; i++)
      expect_that(u_link.read_byte(address + 48'(i)) == third.beat_data[0][8*i +: 8],
                  $sformatf("device byte %0d does not hold the write after the move", i));

    // and it cannot go back while domain 2 holds a write held by Retry
    u_link.hold_retry[2] = 1;
    send(gen.write_request(1, 5, 128, 2, 1));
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
    send(gen.write_request(1, 5, 64, 4, 1));
    wait_quiet();
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h10);

    commit_meets_request();
    check_reg(REG_STATUS);
    for (int low = 0; low < 8; low++)
      commits_beside_busy(low);
    check_domains(8);
  endtask

  typedef struct {
    int        domain;
    bit [35:0] base;
    bit [35:0] limit;
    bit        enable;
    bit        refused;
  } commit_case_t;

  // Commits of other domains while domain low (0 to 7) and domain low + 8 are busy. A
  // commit is refused exactly when its new enabled range overlaps one of theirs, and a busy
  // domain may commit its own unchanged values. Domain low + 8 is moved far above the
  // address map, because there the page bits of domain d are a subset of those of d + 8,
  // which would hide a mix-up of the two.
  task automatic commits_beside_busy(int low);
    int high = low + 8;
    int high_other = 8 + (low + 3) % 8;
    int high_empty = 8 + (low + 6) % 8;
    int low_other = (low + 3) % 8;
    int low_wide = (low + 2) % 8;
    int low_off = (low + 1) % 8;
    bit [35:0] low_base = gen.base_page(low);
    bit [35:0] low_limit = gen.limit_page(low);
    bit [35:0] high_base = 36'h2_0000_0000;
    bit [35:0] high_limit = 36'h2_0000_00ff;
    int touched[] = '{low_other, low_wide, low_off, high, high_other, high_empty};
    commit_case_t cases[] = '{
      '{high_other, low_base + 36'h40, low_base + 36'h40, 1, 1},
      '{high_other, low_limit + 36'h1, low_limit + 36'h100, 1, 0},
      '{high_other, 36'h0, low_base - 36'h1, 1, 0},
      '{high_other, 36'h0, low_base, 1, 1},
      '{low_other, high_base + 36'h80, high_base + 36'h80, 1, 1},
      '{low_other, high_limit + 36'h1, high_limit + 36'h1, 1, 0},
      '{low_other, low_limit + 36'h1, high_base - 36'h1, 1, 0},
      '{low_other, high_limit, high_limit + 36'h10, 1, 1},
      '{low_wide, low_base - 36'h10, high_limit + 36'h10, 1, 1},
      '{low_wide, low_base - 36'h10, high_limit + 36'h10, 0, 0},
      '{high_empty, high_limit + 36'h1000, high_limit + 36'h10, 1, 0},
      '{low_other, low_base + 36'h20, low_base + 36'h20, 1, 1},
      '{high_empty, high_base, high_limit, 1, 1},
      '{high_empty, 36'h3_0000_0000, 36'h3_0000_00ff, 1, 0},
      '{low_off, low_base, low_base, 0, 0},
      '{low, low_base, low_limit, 1, 0},
      '{high, high_base, high_limit, 1, 0},
      '{high, high_base, high_limit + 36'h1, 1, 1},
      '{low, low_base, low_limit, 0, 1}
    };

    program_domain(low, low_base, low_limit, gen.target_of(low), 1);
    program_domain(high, high_base, high_limit, gen.target_of(high), 1);
    u_link.hold_answers[low] = 1;
    u_link.hold_answers[high] = 1;
    send(gen.read_request(low, 64, 2));
    send(build_read({high_base, 12'h0} + 48'd128, 2, 4'hf, 4'hf, 0, 0, gen.new_tag()));
    wait_cycles(60);
    check_reg(REG_BUSY_LOW);

    foreach (cases[i]) begin
      bit error;
      string outcome;
      int d = cases[i].domain;
      write_reg(dom_reg(d, DOM_BASE_LOW), {cases[i].base[19:0], 12'h0});
      write_reg(dom_reg(d, DOM_BASE_HIGH), {16'h0, cases[i].base[35:20]});
      write_reg(dom_reg(d, DOM_LIMIT_LOW), {cases[i].limit[19:0], 12'h0});
      write_reg(dom_reg(d, DOM_LIMIT_HIGH), {16'h0, cases[i].limit[35:20]});
      try_write(dom_reg(d, DOM_CONTROL), {31'h0, cases[i].enable}, error);
      outcome = error ? "refused" : "taken";
      expect_that(error == cases[i].refused,
                  $sformatf("domains %0d and %0d busy: commit %0d of domain %0d (pages %09h to %09h, enable %0d) %s",
                            low, high, i, d, cases[i].base, cases[i].limit, cases[i].enable, outcome));
      check_reg(dom_reg(d, DOM_CONTROL));
    end

    u_link.release_answers(low);
    u_link.release_answers(high);
    wait_quiet();
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h10);
    foreach (touched[i])
      program_domain(touched[i], gen.base_page(touched[i]), gen.limit_page(touched[i]),
                     gen.target_of(touched[i]), touched[i] < 8);
    send(gen.read_request(low, 64, 2));
    send(gen.read_request(low_other, 64, 2));
    wait_quiet();
  endtask

  // A commit moving domain 6 away from its pages meets a read to them, with the read sent
  // 0 to 23 cycles after the command is posted. A read taken by the reg_clk edge that
  // samples reg_req is decoded before the commit can land, so the commit must be refused.
  // Later reads may go either way, but a taken commit leaves them decode misses.
  task automatic commit_meets_request();
    bit [35:0] home_base = gen.base_page(6);
    bit [35:0] home_limit = gen.limit_page(6);
    bit [35:0] away_base = gen.base_page(6) + 36'h100;
    bit [35:0] away_limit = gen.limit_page(6) + 36'h100;
    int refused_before = model.commits_refused;
    int taken_before = model.commits_taken;
    int taken;
    mha_request probe;

    write_reg(dom_reg(6, DOM_BASE_LOW), {away_base[19:0], 12'h0});
    write_reg(dom_reg(6, DOM_LIMIT_LOW), {away_limit[19:0], 12'h0});
    for (int shift = 0; shift < 24; shift++) begin
      taken = model.commits_taken;
      u_link.hold_answers[6] = 1;
      @(negedge reg_clk);
      fork
        background_write(dom_reg(6, DOM_CONTROL), 1);
        begin
          wait (reg_req);
          @(posedge reg_clk);
          model.open_commit(6);
        end
      join_none
      repeat (shift) @(negedge clk);
      probe = gen.read_request(6, 256 + 64 * shift, 2);
      send(probe);
      wait_background();
      u_link.release_answers(6);
      wait_quiet();
      expect_that(probe.mesh_done, "the read that met the commit did not complete");
      if (model.commits_taken != taken) begin
        expect_that(probe.final_status == RSP_DECODE_MISS,
                    $sformatf("commit taken, but the read %0d cycles after it completed with status %0d",
                              shift, probe.final_status));
        write_reg(dom_reg(6, DOM_BASE_LOW), {home_base[19:0], 12'h0});
        write_reg(dom_reg(6, DOM_LIMIT_LOW), {home_limit[19:0], 12'h0});
        write_reg(dom_reg(6, DOM_CONTROL), 1);
        write_reg(dom_reg(6, DOM_BASE_LOW), {away_base[19:0], 12'h0});
        write_reg(dom_reg(6, DOM_LIMIT_LOW), {away_limit[19:0], 12'h0});
      end else
        expect_that(probe.domain == 6 && probe.final_status == RSP_OK,
                    $sformatf("commit refused, but the read %0d cycles after it did not complete in domain 6",
                              shift));
    end
    $display("commit against a read, 24 offsets: %0d refused, %0d taken",
             model.commits_refused - refused_before, model.commits_taken - taken_before);
    expect_that(model.commits_refused - refused_before >= 4 && model.commits_taken - taken_before >= 4,
                "the sweep did not cover both outcomes of the commit");
    write_reg(dom_reg(6, DOM_BASE_LOW), {home_base[19:0], 12'h0});
    write_reg(dom_reg(6, DOM_LIMIT_LOW), {home_limit[19:0], 12'h0});
  endtask

  // --------------------------------------------------------------------------
  // registers: every register, reset values, RW1C, unmapped and read-only

  // All ones into every field of every domain, then a value of its own into each, read back
  // only once all are written, so that a write that reaches another domain shows
  task automatic every_domain_field();
    for (int round = 0; round < 2; round++) begin
      for (int d = 0; d < domains; d++)
        for (int k = 0; k < 6; k++)
          write_reg(dom_reg(d, k), (round == 0) ? 32'hffff_ffff : 32'(rng.next()));
      for (int d = 0; d < domains; d++)
        for (int k = 0; k < 6; k++)
          check_reg(dom_reg(d, k));
    end
  endtask

  // Each domain in turn decodes the last request. Once it completes the domain must read
  // idle, and a commit that disables it must be taken.
  task automatic idle_after_last_request();
    bit error;
    for (int d = 0; d < domains; d++) begin
      program_domain(d, gen.base_page(d), gen.limit_page(d), gen.target_of(d), 1);
      send(gen.read_request(d, 64, 2));
      wait_quiet();
      check_reg(dom_reg(d, DOM_STATUS));
      check_reg(REG_BUSY_LOW);
      try_write(dom_reg(d, DOM_CONTROL), 0, error);
      expect_that(!error, $sformatf("disabling domain %0d was refused after its last request completed", d));
    end
  endtask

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
    every_domain_field();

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

    // ranges take effect on commit, and AGENT_ID and TARGET reach the messages
    write_reg(REG_AGENT_ID, 32'h15);
    write_reg(REG_RETRY_LIMIT, 3);
    for (int d = 0; d < 2; d++)
      program_domain(d, gen.base_page(d), gen.limit_page(d), 40 + d, 1);
    write_reg(dom_reg(0, DOM_EACK_LIMIT), 8);
    write_reg(REG_LINK_TX_CREDIT, 32'h0000_4040);
    send(gen.read_request(0, 64, 2));
    send(gen.write_request(1, 1, 64, 2, 1));
    wait_quiet();
    moved_base = gen.base_page(9);
    moved_limit = gen.limit_page(9);
    write_reg(dom_reg(0, DOM_BASE_HIGH), {16'h0, moved_base[35:20]});
    write_reg(dom_reg(0, DOM_LIMIT_HIGH), {16'h0, moved_limit[35:20]});
    write_reg(dom_reg(0, DOM_TARGET), 33);
    check_reg(dom_reg(0, DOM_BASE_HIGH));
    send(gen.read_request(0, 128, 2));
    send(gen.read_request(9, 128, 2));
    wait_quiet();
    write_reg(dom_reg(0, DOM_CONTROL), 1);
    send(gen.read_request(0, 128, 2));
    send(gen.read_request(9, 128, 2));
    wait_quiet();
    write_reg(dom_reg(0, DOM_CONTROL), 0);
    check_reg(dom_reg(0, DOM_CONTROL));
    send(gen.read_request(9, 128, 2));
    wait_quiet();

    // sticky status, cleared by writing ones
    check_reg(REG_STATUS);
    send(gen.error_case(0, 1));
    wait_quiet();
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h2);
    check_reg(REG_STATUS);
    write_reg(REG_STATUS, 32'h3f);
    check_reg(REG_STATUS);

    // busy bits and the early-acknowledge count
    program_domain(0, gen.base_page(0), gen.limit_page(0), 40, 1);
    program_domain(domains - 1, gen.base_page(domains - 1), gen.limit_page(domains - 1), 41, 1);
    u_link.hold_answers[0] = 1;
    u_link.hold_answers[domains - 1] = 1;
    send(gen.read_request(0, 0, 2));
    send(gen.write_request(1, domains - 1, 0, 2, 1));
    send(gen.write_request(1, domains - 1, 64, 2, 3));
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
    idle_after_last_request();
    check_domains(2);
  endtask

  // --------------------------------------------------------------------------
  // resets: each alone in mid-traffic, and an access in the first cycle after

  task automatic make_accesses_odd();
    bit [31:0] value;
    // the crossing's toggles restart with either reset, so count from there
    if (u_reg.accesses_since_reset % 2 == 0)
      read_reg(REG_AGENT_ID, value, 1);
    expect_that(u_reg.accesses_since_reset % 2 == 1, "could not make the access count odd");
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
    early = gen.read_request(0, 0, 2);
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
    early = gen.read_request(1, 0, 2);
    send(early);
    wait_quiet();

    // register-port reset in mid-traffic: the access in progress ends
    configure(6, 200, 200);
    traffic_on(6);
    wait_cycles(200);
    make_accesses_odd();
    fork
      background_write(dom_reg(12, DOM_BASE_LOW), 32'habcd_e000);
    join_none
    @(posedge reg_clk);
    @(posedge reg_clk);
    #1.3 reg_rst_n = 0;
    repeat (6) @(posedge reg_clk);
    #2.1 reg_rst_n = 1;
    write_reg(dom_reg(13, DOM_TARGET), 32'h2b);
    wait_background();
    check_reg(dom_reg(12, DOM_BASE_LOW));
    check_reg(dom_reg(13, DOM_TARGET));

    // and once more while reg_ack is high
    make_accesses_odd();
    fork
      background_write(dom_reg(14, DOM_LIMIT_LOW), 32'h1234_5000);
    join_none
    while (!reg_ack)
      @(posedge reg_clk);
    #0.8 reg_rst_n = 0;
    repeat (5) @(posedge reg_clk);
    #4.4 reg_rst_n = 1;
    write_reg(dom_reg(15, DOM_EACK_LIMIT), 32'h5);
    wait_background();
    check_reg(dom_reg(14, DOM_LIMIT_LOW));
    check_reg(dom_reg(15, DOM_EACK_LIMIT));
    wait_cycles(300);
    feed_on = 0;
    wait_quiet();
    check_reg(REG_AGENT_ID);
    check_reg(REG_RETRY_LIMIT);
    for (int d = 0; d < 6; d++)
      check_reg(dom_reg(d, DOM_CONTROL));
    check_domains(6);
    u_link.retry_percent = 0;
    u_mesh.stall_percent = 0;

    // the shortest core reset, at five phases of reg_clk, after a finished access
    for (int phase = 0; phase < 5; phase++) begin
      if (phase % 2 == 0) begin
        write_reg(REG_AGENT_ID, 32'h2a);
        write_reg(REG_LINK_TX_CREDIT, 32'h0305);
      end else begin
        write_reg(REG_LINK_TX_CREDIT, 32'h0305);
        write_reg(REG_AGENT_ID, 32'h2a);
      end
      repeat (3) @(posedge reg_clk);
      shortest_core_reset(0.1 + 2.45 * phase);
      write_reg(REG_RETRY_LIMIT, 32'(9 + phase));
      check_reg(REG_LINK_TX_CREDIT);
      check_reg(REG_AGENT_ID);
      check_reg(REG_RETRY_LIMIT);
    end

    // an access waiting through the shortest core reset completes once
    for (int step = 0; step < 4; step++) begin
      fork
        background_write(REG_LINK_TX_CREDIT, 32'h0204);
      join_none
      wait (reg_req);
      #(1.0 + 3.7 * step);
      expect_that(!reg_ack, "the access was answered before the core reset");
      shortest_core_reset(0.0);
      u_link.grant(4, 2);
      wait_background();
      check_reg(REG_LINK_TX_CREDIT);
    end

    // A register-port reset alone repeats no command either. The extra read in every
    // other round makes the reset meet both parities of the access count.
    for (int phase = 0; phase < 6; phase++) begin
      write_reg(REG_AGENT_ID, 32'(phase + 1));
      if (phase % 2 == 1)
        check_reg(REG_AGENT_ID);
      write_reg(REG_LINK_TX_CREDIT, 32'h0101);
      repeat (3) @(posedge reg_clk);
      @(posedge reg_clk);
      #(0.1 + 3.3 * (phase % 3)) reg_rst_n = 0;
      #40.0 reg_rst_n = 1;
      write_reg(REG_RETRY_LIMIT, 32'(2 + phase));
      check_reg(REG_LINK_TX_CREDIT);
      check_reg(REG_AGENT_ID);
      check_reg(REG_RETRY_LIMIT);
    end

    // the mesh stop and the link controller leave reset after the agent
    late_neighbours(2, -1);
    late_neighbours(9, -1);
    late_neighbours(20, -1);
    late_neighbours(-1, 2);
    late_neighbours(-1, 9);
    late_neighbours(-1, 20);
    late_neighbours(2, 20);
    late_neighbours(9, 9);
    late_neighbours(20, 2);
    check_domains(2);
  endtask

  // Four periods of reg_clk, the minimum for either reset, starting a set time after a
  // rising edge of reg_clk
  task automatic shortest_core_reset(real after_edge_ns);
    if (after_edge_ns > 0.0) begin
      @(posedge reg_clk);
      #(after_edge_ns);
    end
    rst_n = 0;
    #40.0 rst_n = 1;
  endtask

  // Offered traffic at one request a cycle must be taken at one a cycle
  task automatic full_rate(int d, bit posted);
    int accepted_start;
    int offset = 0;
    localparam int WINDOW = 200;
    for (int c = 0; c < 60 + WINDOW; c++) begin
      @(negedge clk);
      while (u_mesh.pending.size() < 8) begin
        send(posted ? gen.write_request(1, d, (offset % 512) * 8, 2, 2) :
                      gen.read_request(d, (offset % 512) * 8, 2));
        offset++;
      end
      if (c == 60)
        accepted_start = u_mesh.accepted_requests;
    end
    expect_that(u_mesh.accepted_requests - accepted_start >= WINDOW - 1,
                $sformatf("%0d of %0d %s taken at one a cycle after the late release",
                          u_mesh.accepted_requests - accepted_start, WINDOW,
                          posted ? "posted writes" : "reads"));
    u_mesh.pending.delete();
    wait_quiet();
  endtask

  task automatic late_neighbours(int mesh_delay, int link_delay);
    int last = (mesh_delay > link_delay) ? mesh_delay : link_delay;
    mesh_release_delay = mesh_delay;
    link_release_delay = link_delay;
    @(posedge clk);
    #0.3 rst_n = 0;
    wait_cycles(40);
    #0.2 rst_n = 1;
    wait_cycles(2 + last + 40);
    expect_that(u_mesh.credits == 8 && u_link.rx_held[0] == 16 && u_link.rx_held[1] == 16,
                $sformatf("mesh stop released %0d and link controller %0d cycles late: %0d mesh credits, %0d/%0d receive credits",
                          mesh_delay, link_delay, u_mesh.credits, u_link.rx_held[0],
                          u_link.rx_held[1]));
    program_domain(0, gen.base_page(0), gen.limit_page(0), gen.target_of(0), 1);
    program_domain(1, gen.base_page(1), gen.limit_page(1), gen.target_of(1), 1);
    write_reg(REG_LINK_TX_CREDIT, {16'h0, 8'd128, 8'd240});
    full_rate(0, 0);
    full_rate(1, 1);
    mesh_release_delay = -1;
    link_release_delay = -1;
  endtask

  // --------------------------------------------------------------------------
  // random: mixed traffic, overlapping ranges, retries, errors and stalls. Every third seed
  // retries hard against a low RETRY_LIMIT.

  task automatic test_random();
    int rounds = 0;
    int held = -1;
    bit storm = seed % 3 == 0;
    bit [31:0] value;

    start_up();
    write_reg(REG_AGENT_ID, 32'(rng.range(0, 63)));
    write_reg(REG_RETRY_LIMIT, 32'(storm ? rng.range(0, 2) : rng.range(1, 4)));
    // overlaps: domain 4 reaches into domain 5, and 11 lies half under domain 1
    for (int d = 0; d < 10; d++) begin
      program_domain(d, gen.base_page(d), (d == 4) ? gen.base_page(5) + 1 : gen.limit_page(d),
                     rng.range(0, 63), 1);
      write_reg(dom_reg(d, DOM_EACK_LIMIT), 32'(rng.range(0, 8)));
    end
    program_domain(11, gen.base_page(1) + 36'h80, gen.base_page(1) + 36'h1ff, rng.range(0, 63), 1);
    gen.far_pages = 1;
    // seed 3 keeps the stream with which it found its design miss
    if (!storm)
      gen.gap_percent = 25;
    write_reg(REG_LINK_TX_CREDIT, {16'h0, 8'(rng.range(6, 64)), 8'(rng.range(6, 64))});

    u_link.round_trip = rng.range(12, 40);
    u_link.jitter = rng.range(0, 8);
    u_link.batch = rng.range(1, 3);
    u_link.credit_delay = rng.range(1, 12);
    u_link.retry_percent = storm ? rng.range(15, 25) : rng.range(2, 6);
    u_link.error_percent = 2;
    u_link.poison_percent = 20;
    u_link.ready_stall_percent = rng.range(0, 20);
    u_link.gap_percent = rng.range(0, 15);
    u_link.skip_percent = rng.range(0, 20);
    u_mesh.stall_percent = rng.range(0, 30);
    u_mesh.gap_percent = rng.range(0, 20);
    model.ack_latency_check = 1;
    $display("random mix: RETRY_LIMIT %0d, retries %0d%%, round trip %0d, transmit credits %0d/%0d",
             model.regs.retry_limit, u_link.retry_percent, u_link.round_trip, u_link.tx_avail[0],
             u_link.tx_avail[1]);

    feed_domains.delete();
    for (int d = 0; d < 10; d++)
      feed_domains.push_back(d);
    feed_domains.push_back(13);
    feed_error_percent = 2;
    feed_lines = 8;
    feed_depth = 6;
    feed_on = 1;
    while (u_mesh.accepted_requests < 2000) begin
      wait_cycles(60);
      rounds++;

      // register traffic alongside: a spare domain's fields, and moving status
      write_reg(dom_reg(14, rng.range(0, 5)), 32'(rng.next()));
      check_reg(dom_reg(14, rng.range(0, 6)));
      read_reg(REG_STATUS, value, 0);
      check_reg(REG_ID);

      // one domain at a time has its answers held for a while
      if (rounds % 12 == 3) begin
        held = feed_domains[rng.range(0, 9)];
        u_link.hold_answers[held] = 1;
      end
      if (rounds % 12 == 6 && held >= 0) begin
        u_link.release_answers(held);
        held = -1;
      end
      if (rounds == 8)
        u_link.block_tx = 1;
      if (rounds == 10)
        u_link.block_tx = 0;
      if (rounds == 16)
        u_mesh.block_responses = 1;
      if (rounds == 20)
        u_mesh.block_responses = 0;
      if ($test$plusargs("trace"))
        $display("cycle %0d: %0d accepted, %0d live, mesh credits %0d", cycle,
                 u_mesh.accepted_requests, model.live_total, u_mesh.credits);
    end
    feed_on = 0;
    u_link.block_tx = 0;
    u_mesh.block_responses = 0;
    if (held >= 0)
      u_link.release_answers(held);
    wait_quiet();
    $display("random mix: %0d matched retries, %0d cancels, %0d early acknowledges checked at three cycles",
             model.retries_matched, model.cancels, model.latency_checks);
    check_reg(REG_STATUS);
    check_reg(REG_LINK_TX_CREDIT);
    check_domains(12);
  endtask

endmodule
