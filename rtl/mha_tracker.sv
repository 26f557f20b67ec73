// Home tracker. Each of the 512 entries has a 128-bit record in one of four
// banks (entry bits [1:0]), written once at allocation through a three-entry
// write buffer per bank. Every domain keeps its entries as a list in
// acceptance order and always holds one reserved free entry, so a new record
// is written with its successor already in it. The issue read starts a domain
// from one of four registered candidates, one a bank, or from the next entry
// that a stream left when it gave way, and only a lone domain follows the
// next fields straight from the bank outputs to the address pins.
// A start whose record still waits in the bank buffer is read from the slot
// and leaves the SRAM to the buffer.
// The response unit's read takes a bank that the issue leaves free and is
// compared with the domain's replay epoch in the same cycle.
module mha_tracker #(
  parameter int DOMAINS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // allocation
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_domain,
  input  logic [127:0] alloc_record,
  output logic         alloc_ready,
  output logic [8:0]   alloc_entry,
  output logic [8:0]   alloc_next,

  // issue to the packer
  input  logic         issue_enable,
  input  logic [2:0]   issue_open,
  input  logic [2:0]   issue_wait,
  output logic         issue_valid,
  output logic [127:0] issue_record,
  output logic [8:0]   issue_entry,
  output logic [2:0]   issue_epoch,
  output logic         issue_cancel,

  // completion reads
  input  logic         resp0_valid,
  input  logic [8:0]   resp0_entry,
  input  logic         resp1_valid,
  input  logic [8:0]   resp1_entry,
  input  logic         order_wait,
  output logic         resp0_grant,
  output logic         resp1_grant,

  // completion compare, the cycle after the read
  input  logic         r1_valid,
  input  logic         r1_retry,
  input  logic [2:0]   r1_epoch,
  input  logic [8:0]   r1_entry,
  input  logic [3:0]   retry_count,
  input  logic [3:0]   retry_limit,
  output logic [127:0] r1_record,
  output logic         r1_live,
  output logic         r1_match,
  output logic         retry_step,

  // retirement
  input  logic         retire_valid,
  input  logic [8:0]   retire_entry
);

  localparam int NEXT_LOW = 107;
  localparam int RECORD_USED = 120;

  // Domain state
  logic [8:0] reserved [DOMAINS];
  logic [8:0] issue_pointer [DOMAINS];
  logic [2:0] epoch [DOMAINS];
  logic       cancel_pending [DOMAINS];

  logic [8:0] reserved_view [64];
  logic [2:0] epoch_view [64];

  for (genvar d = 0; d < 64; d++) begin : g_view
    if (d < DOMAINS) begin : g_used
      assign reserved_view[d] = reserved[d];
      assign epoch_view[d] = epoch[d];
    end else begin : g_spare
      assign reserved_view[d] = '0;
      assign epoch_view[d] = '0;
    end
  end

  // Entry state
  logic [511:0] free_map;
  logic [511:0] live_map;

  // Bank write buffers
  logic [3:0][2:0]         buffer_valid;
  logic [3:0][2:0][6:0]    buffer_address;
  logic [3:0][2:0][127:0]  buffer_data;
  logic [3:0][1:0]         buffer_head;
  logic [3:0][2:0]         buffer_count;
  logic [3:0][127:0]       bank_rdata;
  logic [3:0]              buffer_full;

  for (genvar b = 0; b < 4; b++) begin : g_full
    assign buffer_full[b] = buffer_count[b] == 3'd3;
  end

  // Replay step from the completion compare
  logic       rewind_now;
  logic [5:0] rewind_domain;
  logic       rewind_cancel;

  // Allocation
  logic [3:0]       bank_free_found;
  logic [3:0][6:0]  bank_free_index;
  logic [3:0]       candidate_free;
  logic [3:0][6:0]  candidate_free_index;
  logic [3:0]       bank_eligible;
  logic             last_taken;
  logic [1:0]       last_bank;
  logic [1:0]       alloc_rotor;
  logic [1:0]       alloc_bank;
  logic [1:0]       successor_bank;
  logic [127:0]     alloc_word;

  for (genvar b = 0; b < 4; b++) begin : g_free
    logic [127:0] bank_free;

    for (genvar i = 0; i < 128; i++) begin : g_bit
      assign bank_free[i] = free_map[4 * i + b];
    end

    mha_find_first #(.WIDTH(128)) u_find (
      .bits  (bank_free),
      .found (bank_free_found[b]),
      .index (bank_free_index[b])
    );
  end

  // Each bank offers its lowest free entry from a register. The search
  // runs on the map of the cycle before, so a bank that gave the last
  // successor sits out one cycle while its offer catches up.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      candidate_free <= '0;
      last_taken <= 1'b0;
    end else begin
      candidate_free <= bank_free_found;
      last_taken <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_free_index <= bank_free_index;
    last_bank <= successor_bank;
  end

  for (genvar b = 0; b < 4; b++) begin : g_eligible
    assign bank_eligible[b] = candidate_free[b] & ~(last_taken & (last_bank == 2'(b)));
  end

  // Successor entry taken from the banks in turn
  always_comb begin
    successor_bank = alloc_rotor;
    for (int step = 3; step >= 0; step--) begin
      if (bank_eligible[2'(alloc_rotor + 2'(step))]) begin
        successor_bank = 2'(alloc_rotor + 2'(step));
      end
    end
  end

  assign alloc_entry = reserved_view[alloc_domain];
  assign alloc_bank = alloc_entry[1:0];
  assign alloc_next = {candidate_free_index[successor_bank], successor_bank};
  // A full bank buffer is not checked here. Neither read may take that bank
  // in a cycle that pushes into it, so its head drains in the same cycle as
  // the push, and the early acknowledge keeps its cycle.
  assign alloc_ready = bank_eligible != 4'd0;

  always_comb begin
    alloc_word = alloc_record;
    alloc_word[NEXT_LOW +: 9] = alloc_next;
  end

  record_top_bits_unused : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !alloc_valid || (alloc_record[127:RECORD_USED] == '0));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc_rotor <= '0;
    end else if (alloc_valid) begin
      alloc_rotor <= successor_bank + 2'd1;
    end
  end

  // Issue stream
  logic         stream_valid;
  logic         stream_kill;
  logic [5:0]   stream_domain;
  logic [8:0]   stream_entry;
  logic [2:0]   stream_epoch;
  logic         stream_cancel;
  logic         stream_bypass;
  logic [127:0] stream_bypass_data;

  logic [127:0] stream_data;
  logic [8:0]   stream_next;
  logic         stream_live;
  logic         stream_continue;

  // A stream that gives way while its domain still has work leaves its next
  // entry here, and the domain may start from it in the following cycle.
  // No candidate of that domain can be ready by then, because the domain was
  // left out of the choice while it was being read.
  logic         resume_valid;
  logic [5:0]   resume_domain;
  logic [8:0]   resume_entry;
  logic [2:0]   resume_epoch;
  logic [1:0]   resume_bank;
  logic         resume_hit;
  logic [1:0]   resume_slot;
  logic         resume_open;
  logic         resume_go;

  assign resume_bank = resume_entry[1:0];
  assign stream_data = stream_bypass ? stream_bypass_data : bank_rdata[stream_entry[1:0]];
  assign stream_next = stream_data[NEXT_LOW +: 9];
  assign stream_live = stream_valid & ~stream_kill;

  // The packer refuses a record whose credit or read-buffer line is used up.
  // The domain then keeps its pointer, and waits until that resource is back.
  logic               refused;
  logic [DOMAINS-1:0] waiting;

  assign refused = issue_wait != 3'd0;

  // Domains with entries to send. The flag is registered from the next
  // pointers, and the domain being read is left out because its pointer
  // catches up only at the end of the read.
  logic [DOMAINS-1:0] work;
  logic [DOMAINS-1:0] has_work;
  logic [3:0]         start_valid;
  logic [3:0][5:0]    start_domain;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_work
    assign has_work[d] = work[d] & ~waiting[d]
                       & ~(stream_valid & (stream_domain == 6'(d)));
  end

  // A full bank buffer must write in a cycle that pushes into it, so
  // neither reader may take its bank then.
  logic [3:0] buffer_must;

  for (genvar b = 0; b < 4; b++) begin : g_must
    assign buffer_must[b] = buffer_full[b] & alloc_valid & (alloc_bank == 2'(b));
  end

  // Completion reads. A Retry also waits while the order memory drains.
  logic       resp0_open;
  logic       resp1_open;
  logic [1:0] resp0_bank;
  logic [1:0] resp1_bank;
  logic [3:0] completion_need;

  assign resp0_bank = resp0_entry[1:0];
  assign resp1_bank = resp1_entry[1:0];
  assign resp0_open = resp0_valid & ~order_wait & ~buffer_must[resp0_bank];
  assign resp1_open = resp1_valid & ~buffer_must[resp1_bank];

  // Bank that the completion read has no way round
  always_comb begin
    completion_need = '0;
    if (resp0_open & ~(resp1_open & (resp1_bank != resp0_bank))) begin
      completion_need[resp0_bank] = 1'b1;
    end else if (~resp0_open & resp1_open) begin
      completion_need[resp1_bank] = 1'b1;
    end
  end

  // A start that reads its bank keeps out of the bank that the completion
  // read needs, and waits if no other candidate can go. The completion read
  // can never make up a lost cycle, while the issue side then builds a
  // backlog of a few records and with it more candidates to choose from.
  logic [3:0] completion_claim;

  // Start candidates, one a bank, chosen a cycle ahead so that their
  // addresses come from registers. All four search from one round-robin
  // position. Their order is registered with them: the bank with more
  // domains waiting (counted up to three) first, then round robin.
  localparam int DW = $clog2(DOMAINS);
  localparam int SPAN = 1 << DW;

  logic [3:0][6:0] start_row;
  logic [3:0][2:0] start_epoch;
  logic [3:0]      start_cancel;
  logic [3:0][3:0] start_before;
  logic [5:0]      start_rotor;
  logic [3:0]      bank_found;
  logic [3:0][5:0] bank_choice;
  logic [3:0][8:0] bank_rank;

  for (genvar b = 0; b < 4; b++) begin : g_candidate
    logic [DOMAINS-1:0] bank_work;
    logic [DOMAINS-1:0] other_work;
    logic [DOMAINS-1:0] choice_work;
    logic [DOMAINS-1:0] upper_work;
    logic               upper_found;
    logic [DW-1:0]      upper_index;
    logic [DW-1:0]      any_index;
    logic [1:0]         load [2 * SPAN - 1];

    // The current candidate is chosen again only when no other domain of
    // the bank has work, since it may be starting now.
    for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
      assign bank_work[d] = has_work[d] & (issue_pointer[d][1:0] == 2'(b));
      assign other_work[d] = bank_work[d] & ~(start_valid[b] & (start_domain[b] == 6'(d)));
      assign choice_work[d] = (other_work != '0) ? other_work[d] : bank_work[d];
      assign upper_work[d] = choice_work[d] & (6'(d) >= start_rotor);
    end

    mha_find_first #(.WIDTH(DOMAINS)) u_find_upper (
      .bits  (upper_work),
      .found (upper_found),
      .index (upper_index)
    );

    mha_find_first #(.WIDTH(DOMAINS)) u_find_any (
      .bits  (choice_work),
      .found (bank_found[b]),
      .index (any_index)
    );

    // Load as a tree of two-bit sums that stop at three
    for (genvar n = 0; n < SPAN; n++) begin : g_leaf
      if (n < DOMAINS) begin : g_used
        assign load[SPAN - 1 + n] = {1'b0, bank_work[n]};
      end else begin : g_spare
        assign load[SPAN - 1 + n] = 2'd0;
      end
    end

    for (genvar n = 0; n < SPAN - 1; n++) begin : g_node
      logic [2:0] sum;

      assign sum = 3'(load[2 * n + 1]) + 3'(load[2 * n + 2]);
      assign load[n] = (sum > 3'd3) ? 2'd3 : sum[1:0];
    end

    // Domains from the position on come first, then those below it. A
    // lower rank goes first.
    assign bank_choice[b] = upper_found ? 6'(upper_index) : 6'(any_index);
    assign bank_rank[b] = {~load[0], ~upper_found, bank_choice[b]};

    // A rewind of the chosen domain in this cycle makes it stale.
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        start_valid[b] <= 1'b0;
      end else begin
        start_valid[b] <= bank_found[b] & ~(rewind_now & (rewind_domain == bank_choice[b]));
      end
    end

    always_ff @(posedge clk) begin
      if (bank_found[b]) begin
        start_domain[b] <= bank_choice[b];
        start_row[b] <= issue_pointer[bank_choice[b][DW-1:0]][8:2];
        start_epoch[b] <= epoch[bank_choice[b][DW-1:0]];
        start_cancel[b] <= cancel_pending[bank_choice[b][DW-1:0]];
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_order
      always_ff @(posedge clk) begin
        start_before[b][j] <= (j == b) || (bank_rank[b] < bank_rank[j]) || ((bank_rank[b] == bank_rank[j]) && (b < j));
      end
    end
  end

  // Start bank. A candidate whose record is still buffered takes no SRAM
  // read, so it may go in any bank. Any other candidate
  // waits while its bank buffer must write or its bank is the one that the
  // completion read needs, and stays out of full buffers while another
  // candidate can go. Within those rules the registered order decides.
  // The choice is made for each bank that the completion may need and each
  // bank that an allocation may push into, and the late terms only select
  // among the results.
  function automatic logic [2:0] first_of(input logic [3:0] members, input logic [3:0][3:0] order);
    first_of = '0;
    for (int b = 0; b < 4; b++) begin
      if (members[b] && ((members & ~order[b]) == 4'd0)) begin
        first_of = {1'b1, 2'(b)};
      end
    end
  endfunction

  logic [4:0][2:0] clear_first;
  logic [4:0][2:0] ready_first;
  logic [2:0]      clear_pick;
  logic [2:0]      ready_pick;
  logic [3:0]      push_bank;
  logic            start_any;
  logic [1:0]      start_bank;
  logic [8:0]      start_address;
  logic [5:0]      start_pick;
  logic            start_go;

  // A candidate chosen in the cycle in which its domain started waits,
  // because its pointer catches up only at the end of that read.
  logic [3:0] start_open;
  logic [3:0] candidate_hit;

  for (genvar b = 0; b < 4; b++) begin : g_open
    assign start_open[b] = start_valid[b] & ~(stream_valid & (start_domain[b] == stream_domain));
  end

  // Case 4 is the one without a needed bank or a push.
  for (genvar c = 0; c < 5; c++) begin : g_case
    logic [3:0] one;

    assign one = (c < 4) ? 4'(1 << c) : 4'd0;
    assign clear_first[c] = first_of(start_open & (candidate_hit | (~buffer_full & ~one)), start_before);
    assign ready_first[c] = first_of(start_open & ~(buffer_full & one & ~candidate_hit), start_before);
  end

  for (genvar b = 0; b < 4; b++) begin : g_push
    assign push_bank[b] = alloc_valid & (alloc_bank == 2'(b));
  end

  always_comb begin
    clear_pick = clear_first[4];
    ready_pick = ready_first[4];
    for (int b = 0; b < 4; b++) begin
      if (completion_need[b]) begin
        clear_pick = clear_first[b];
      end
      if (push_bank[b]) begin
        ready_pick = ready_first[b];
      end
    end
  end

  assign start_any = ready_pick[2] & (clear_pick[2] | ~completion_claim[ready_pick[1:0]]);
  assign start_bank = clear_pick[2] ? clear_pick[1:0] : ready_pick[1:0];
  assign start_address = {start_row[start_bank], start_bank};
  assign start_pick = start_domain[start_bank];
  assign start_go = start_any & issue_enable;

  start_not_being_read : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !(start_go && stream_valid && (start_pick == stream_domain)));

  // The resumed domain goes only when no candidate can, and it waits like a
  // candidate while its bank buffer must write. It stays out of the start
  // choice, so the bank terms of a start are no longer than before.
  assign resume_open = resume_valid & (resume_hit | ~buffer_must[resume_bank]);
  assign resume_go = resume_open & ~start_any & issue_enable;

  resume_not_being_read : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !(resume_go && stream_valid && (resume_domain == stream_domain)));

  // The round-robin position moves past the first candidate in turn order
  logic [5:0] first_choice;
  logic [3:0] first_bank;

  for (genvar b = 0; b < 4; b++) begin : g_first
    logic [3:0] ahead;

    for (genvar j = 0; j < 4; j++) begin : g_ahead
      assign ahead[j] = (j != b) & bank_found[j] & (bank_rank[j][6:0] < bank_rank[b][6:0]);
    end

    assign first_bank[b] = bank_found[b] & (ahead == 4'd0);
  end

  always_comb begin
    first_choice = bank_choice[0];
    for (int b = 3; b >= 0; b--) begin
      if (first_bank[b]) begin
        first_choice = bank_choice[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_rotor <= '0;
    end else if (bank_found != 4'd0) begin
      start_rotor <= (first_choice == 6'(DOMAINS - 1)) ? 6'd0 : first_choice + 6'd1;
    end
  end

  // A stream goes on only while no other domain can start, and stops at a
  // bank whose buffer must write. Every start is therefore decided on early
  // terms, and the late next field steers only a lone domain's stream.
  assign stream_continue = stream_live & ~start_any & ~resume_open
                         & (stream_next != reserved_view[stream_domain])
                         & issue_enable
                         & ~buffer_must[stream_next[1:0]];

  // Issue read
  logic       issue_read;
  logic [8:0] issue_address;
  logic [5:0] read_domain;
  logic [3:0] issue_take;

  assign issue_read = stream_continue | start_go | resume_go;
  assign issue_address = stream_continue ? stream_next : (start_any ? start_address : resume_entry);
  assign read_domain = stream_continue ? stream_domain : (start_any ? start_pick : resume_domain);

  // SRAM reads of the issue, by bank
  for (genvar b = 0; b < 4; b++) begin : g_take
    assign issue_take[b] = (stream_continue & (stream_next[1:0] == 2'(b)))
                         | (start_go & (start_bank == 2'(b)) & ~candidate_hit[b])
                         | (resume_go & (resume_bank == 2'(b)) & ~resume_hit);
  end

  // Buffered records that a read must take instead of the bank, looked up
  // separately for the two address sources to keep the late one short. The
  // four candidates and the resumed entry are looked up ahead of the start
  // choice.
  logic         next_hit;
  logic [127:0] next_hit_data;
  logic [1:0]   next_bank;
  logic [3:0][1:0] candidate_slot;
  logic         start_hit;
  logic [127:0] start_hit_data;

  assign next_bank = stream_next[1:0];

  always_comb begin
    next_hit = 1'b0;
    next_hit_data = buffer_data[next_bank][0];
    candidate_hit = '0;
    candidate_slot = '0;
    resume_hit = 1'b0;
    resume_slot = '0;
    for (int s = 0; s < 3; s++) begin
      if (buffer_valid[next_bank][s] & (buffer_address[next_bank][s] == stream_next[8:2])) begin
        next_hit = 1'b1;
        next_hit_data = buffer_data[next_bank][s];
      end
      if (buffer_valid[resume_bank][s] & (buffer_address[resume_bank][s] == resume_entry[8:2])) begin
        resume_hit = 1'b1;
        resume_slot = 2'(s);
      end
      for (int b = 0; b < 4; b++) begin
        if (buffer_valid[b][s] & (buffer_address[b][s] == start_row[b])) begin
          candidate_hit[b] = 1'b1;
          candidate_slot[b] = 2'(s);
        end
      end
    end
  end

  // The start and the resume share the slot mux
  logic [1:0] hit_bank;
  logic [1:0] hit_slot;

  assign start_hit = start_any ? candidate_hit[start_bank] : resume_hit;
  assign hit_bank = start_any ? start_bank : resume_bank;
  assign hit_slot = start_any ? candidate_slot[start_bank] : resume_slot;
  assign start_hit_data = buffer_data[hit_bank][(hit_slot == 2'd3) ? 2'd0 : hit_slot];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_valid <= 1'b0;
      stream_kill <= 1'b0;
    end else begin
      stream_valid <= issue_read;
      stream_kill <= (rewind_now & (rewind_domain == read_domain)) | (refused & stream_continue);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      stream_domain <= read_domain;
      stream_entry <= issue_address;
      stream_epoch <= stream_continue ? stream_epoch : (start_any ? start_epoch[start_bank] : resume_epoch);
      stream_cancel <= ~stream_continue & start_any & start_cancel[start_bank];
      stream_bypass <= stream_continue ? next_hit : start_hit;
      stream_bypass_data <= stream_continue ? next_hit_data : start_hit_data;
    end
  end

  // The domain has work after this record when its next entry is not the
  // reserved one or is being allocated now. A rewind or a refusal leaves its
  // pointer elsewhere, so neither resumes.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resume_valid <= 1'b0;
    end else begin
      resume_valid <= stream_live & ~stream_continue & ~refused
                    & ((stream_next != reserved_view[stream_domain]) | (alloc_valid & (alloc_domain == stream_domain)))
                    & ~(rewind_now & (rewind_domain == stream_domain));
    end
  end

  always_ff @(posedge clk) begin
    resume_domain <= stream_domain;
    resume_entry <= stream_next;
    resume_epoch <= stream_epoch;
  end

  assign issue_valid = stream_live;
  assign issue_record = stream_data;
  assign issue_entry = stream_entry;
  assign issue_epoch = stream_epoch;
  assign issue_cancel = stream_cancel;

  // Completion grants. The issue read has the bank first, unless its start
  // is served by the buffer. The bank of a start or a resume is known early,
  // so beside either of them the second completion keeps its bank from a
  // waiting allocation write only when that read takes the first
  // completion's bank from the SRAM. Beside a stream it keeps the bank
  // whenever it waits.
  logic resp1_hold;

  assign completion_claim = completion_need & ~candidate_hit;
  assign resp1_hold = resp1_open & (~resp0_open
                    | (start_any ? (issue_enable & (start_bank == resp0_bank) & ~candidate_hit[start_bank])
                                 : (~resume_go | ((resume_bank == resp0_bank) & ~resume_hit))));
  assign resp0_grant = resp0_open & ~issue_take[resp0_bank];
  assign resp1_grant = ~resp0_grant & resp1_open & ~issue_take[resp1_bank];

  second_grant_holds_bank : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !resp1_grant || resp1_hold);

  logic [1:0]   resp_bank;
  logic         resp0_hit;
  logic         resp1_hit;
  logic [127:0] resp0_hit_data;
  logic [127:0] resp1_hit_data;

  assign resp_bank = resp0_grant ? resp0_entry[1:0] : resp1_entry[1:0];

  always_comb begin
    resp0_hit = 1'b0;
    resp1_hit = 1'b0;
    resp0_hit_data = buffer_data[resp0_entry[1:0]][0];
    resp1_hit_data = buffer_data[resp1_entry[1:0]][0];
    for (int s = 0; s < 3; s++) begin
      if (buffer_valid[resp0_entry[1:0]][s] & (buffer_address[resp0_entry[1:0]][s] == resp0_entry[8:2])) begin
        resp0_hit = 1'b1;
        resp0_hit_data = buffer_data[resp0_entry[1:0]][s];
      end
      if (buffer_valid[resp1_entry[1:0]][s] & (buffer_address[resp1_entry[1:0]][s] == resp1_entry[8:2])) begin
        resp1_hit = 1'b1;
        resp1_hit_data = buffer_data[resp1_entry[1:0]][s];
      end
    end
  end

  logic [1:0]   compare_bank;
  logic         compare_bypass;
  logic [127:0] compare_bypass_data;

  always_ff @(posedge clk) begin
    if (resp0_grant | resp1_grant) begin
      compare_bank <= resp_bank;
      compare_bypass <= resp0_grant ? resp0_hit : resp1_hit;
      compare_bypass_data <= resp0_grant ? resp0_hit_data : resp1_hit_data;
    end
  end

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       issue_here;
    logic       candidate0_here;
    logic       candidate1_here;
    logic       resp_here;
    logic       write_here;
    logic [6:0] other_address;
    logic [6:0] bank_address;
    logic [127:0] write_word;

    assign issue_here = issue_take[b];
    assign candidate0_here = resp0_open & (resp0_bank == 2'(b));
    assign candidate1_here = resp1_hold & (resp1_bank == 2'(b));
    assign resp_here = (resp0_grant & candidate0_here) | (resp1_grant & candidate1_here);

    // A completion that may be read keeps the bank's address, so the
    // buffered write waits. The hold comes from early terms, which keeps the
    // late issue decision to one mux level.
    assign write_here = (buffer_count[b] != 3'd0) & ~issue_here & ~candidate0_here & ~candidate1_here;
    // The head never reaches 3, a slot that does not exist; it reads slot 0
    // there, so that no state of the registers reads past the slots.
    logic [1:0] head_slot;

    assign head_slot = (buffer_head[b] == 2'd3) ? 2'd0 : buffer_head[b];
    assign other_address = candidate0_here ? resp0_entry[8:2] : (candidate1_here ? resp1_entry[8:2] : buffer_address[b][head_slot]);
    assign bank_address = issue_here ? issue_address[8:2] : other_address;
    assign write_word = buffer_data[b][head_slot];

    mha_sram_128x64 u_low (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (issue_here | resp_here | write_here),
      .we        (write_here),
      .addr      (bank_address),
      .wdata     (write_word[63:0]),
      .rdata     (bank_rdata[b][63:0])
    );

    mha_sram_128x64 u_high (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (issue_here | resp_here | write_here),
      .we        (write_here),
      .addr      (bank_address),
      .wdata     (write_word[127:64]),
      .rdata     (bank_rdata[b][127:64])
    );

    // Write buffer of this bank
    logic       push_here;
    logic [2:0] tail_sum;
    logic [1:0] tail;

    assign push_here = alloc_valid & (alloc_bank == 2'(b));
    assign tail_sum = 3'(buffer_head[b]) + buffer_count[b];
    assign tail = 2'((tail_sum >= 3'd3) ? tail_sum - 3'd3 : tail_sum);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        buffer_valid[b] <= '0;
        buffer_head[b] <= '0;
        buffer_count[b] <= '0;
      end else begin
        if (write_here) begin
          buffer_valid[b][buffer_head[b]] <= 1'b0;
          buffer_head[b] <= (buffer_head[b] == 2'd2) ? 2'd0 : buffer_head[b] + 2'd1;
        end
        if (push_here) begin
          buffer_valid[b][tail] <= 1'b1;
        end
        buffer_count[b] <= buffer_count[b] + 3'(push_here) - 3'(write_here);
      end
    end

    // Buffer slots, each behind its own clock gate. Record bits from
    // RECORD_USED up are always zero, so the slots leave them out.
    for (genvar s = 0; s < 3; s++) begin : g_slot
      logic                   slot_clock;
      logic [6:0]             address;
      logic [RECORD_USED-1:0] data;

      mha_clock_gate u_gate (
        .clk       (clk),
        .enable    (push_here & (tail == 2'(s))),
        .test_mode (test_mode),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        address <= alloc_entry[8:2];
        data <= alloc_word[RECORD_USED-1:0];
      end

      assign buffer_address[b][s] = address;
      assign buffer_data[b][s] = 128'(data);
    end

    // Assertions watch the pin reset too, because the synchronized reset
    // holds a random value until the pin has reached it.
    buffer_within_depth : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      !push_here || (buffer_count[b] != 3'd3) || write_here);
  end

  // Completion compare
  logic live_now;

  assign r1_record = compare_bypass ? compare_bypass_data : bank_rdata[compare_bank];
  assign live_now = live_map[r1_entry] & ~(retire_valid & (retire_entry == r1_entry));
  assign r1_live = live_now;
  assign r1_match = live_now & (epoch_view[r1_record[97:92]] == r1_epoch);

  assign rewind_now = r1_valid & r1_retry & r1_match;
  assign rewind_domain = r1_record[97:92];
  assign rewind_cancel = retry_count >= retry_limit;
  assign retry_step = rewind_now & ~rewind_cancel;

  // Domain state update. The work flag compares each possible next pointer
  // early and picks among them last, because the rewind and the stream's
  // next entry both arrive late in the cycle.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    logic       rewind_here;
    logic       stream_here;
    logic [8:0] reserved_next;
    logic       rewind_work;
    logic       stream_work;
    logic       still_work;
    logic       pointer_behind;

    assign rewind_here = rewind_now & (rewind_domain == 6'(d));
    logic       refused_here;
    logic [2:0] needs;

    assign stream_here = stream_live & ~refused & (stream_domain == 6'(d));
    assign refused_here = refused & (stream_domain == 6'(d));
    assign waiting[d] = (needs & ~issue_open) != 3'd0;
    assign reserved_next = (alloc_valid & (alloc_domain == 6'(d))) ? alloc_next : reserved[d];
    assign rewind_work = r1_entry != reserved_next;
    assign stream_work = stream_next != reserved_next;
    assign still_work = issue_pointer[d] != reserved_next;
    assign pointer_behind = issue_pointer[d] != reserved[d];

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        reserved[d] <= 9'(d);
        issue_pointer[d] <= 9'(d);
        work[d] <= 1'b0;
        needs <= '0;
        epoch[d] <= '0;
        cancel_pending[d] <= 1'b0;
      end else begin
        reserved[d] <= reserved_next;
        if (rewind_here) begin
          issue_pointer[d] <= r1_entry;
          work[d] <= rewind_work;
        end else if (stream_here) begin
          issue_pointer[d] <= stream_next;
          work[d] <= stream_work;
        end else begin
          work[d] <= still_work;
        end
        if (rewind_here) begin
          epoch[d] <= epoch[d] + 3'd1;
        end
        if (rewind_here) begin
          cancel_pending[d] <= rewind_cancel;
        end else if (refused_here & stream_cancel) begin
          cancel_pending[d] <= 1'b1;
        end else if (start_go & (start_pick == 6'(d))) begin
          cancel_pending[d] <= 1'b0;
        end
        if (rewind_here | stream_here) begin
          needs <= '0;
        end else if (refused_here) begin
          needs <= issue_wait;
        end
      end
    end

    work_matches_pointers : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      work[d] == pointer_behind);
  end

  // Free and live maps
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int e = 0; e < 512; e++) begin
        free_map[e] <= e >= DOMAINS;
      end
      live_map <= '0;
    end else begin
      if (alloc_valid) begin
        free_map[alloc_next] <= 1'b0;
        live_map[alloc_entry] <= 1'b1;
      end
      if (retire_valid) begin
        free_map[retire_entry] <= 1'b1;
        live_map[retire_entry] <= 1'b0;
      end
    end
  end

  no_entry_free_and_live : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    (free_map & live_map) == '0);
  allocation_needs_free_entry : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !alloc_valid || (free_map[alloc_next] && !live_map[alloc_entry]));
  retire_only_live_entry : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !retire_valid || live_map[retire_entry]);
  issue_only_live_entry : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !issue_valid || live_map[issue_entry]);

endmodule
