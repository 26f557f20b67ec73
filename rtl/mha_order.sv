// Order links and retry state, 512 words in two banks by entry bit 0. Each
// word holds the entry's successor and its retry count. Words are written at
// allocation and rewritten when a Retry steps the count, always through a
// small write buffer per bank. Allocation never waits for this memory. A
// Retry read waits instead while its bank's buffer is backed up.
module mha_order (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  // allocation write
  input  logic       alloc_valid,
  input  logic [8:0] alloc_entry,
  input  logic [8:0] alloc_next,

  // retry count read, answered the next cycle unless told to wait
  input  logic       read_valid,
  input  logic [8:0] read_entry,
  output logic       read_wait,
  output logic [3:0] read_count,

  // count step for the entry read the cycle before
  input  logic       step
);

  localparam int SLOTS = 4;

  logic [1:0][SLOTS-1:0]        buffer_valid;
  logic [1:0][SLOTS-1:0][7:0]   buffer_address;
  logic [1:0][SLOTS-1:0][12:0]  buffer_word;
  logic [1:0][1:0]              buffer_head;
  logic [1:0][2:0]              buffer_count;
  logic [1:0][63:0]             bank_rdata;

  // Word read for the last retry read, from the bank or its buffer
  logic        last_bank;
  logic        last_hit;
  logic [12:0] last_hit_word;
  logic [7:0]  last_address;
  logic [12:0] last_word;

  assign last_word = last_hit ? last_hit_word : bank_rdata[last_bank][12:0];
  assign read_count = last_word[3:0];

  // A buffer never holds two words of one entry, since a write to an entry
  // already waiting replaces that word, so the bypass is a plain match.
  logic        read_hit;
  logic [12:0] read_hit_word;

  always_comb begin
    read_hit = 1'b0;
    read_hit_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (buffer_valid[read_entry[0]][s] & (buffer_address[read_entry[0]][s] == read_entry[8:1])) begin
        read_hit = 1'b1;
        read_hit_word = read_hit_word | buffer_word[read_entry[0]][s];
      end
    end
  end

  // A read keeps its bank's buffer from draining and may bring a count step
  // the next cycle, so Retries that hit one bank back to back would fill it
  // without end. The read therefore waits, and the tracker refuses its
  // grant, while the bank holds two words or more. A read cycle then adds
  // at most two words and the cycle after it at most one more, so a bank
  // never holds more than four, even with an allocation every cycle.
  logic read_go;

  assign read_wait = read_valid & (buffer_count[read_entry[0]] >= 3'd2);
  assign read_go = read_valid & ~read_wait;

  always_ff @(posedge clk) begin
    if (read_go) begin
      last_bank <= read_entry[0];
      last_address <= read_entry[8:1];
      last_hit <= read_hit;
      last_hit_word <= read_hit_word;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic       alloc_here;
    logic       step_here;
    logic [1:0] tail;
    logic [1:0] step_tail;
    logic [7:0] bank_address;
    logic [12:0] write_word;
    logic [SLOTS-1:0] alloc_match;
    logic [SLOTS-1:0] step_match;

    assign read_here = read_go & (read_entry[0] == 1'(b));
    assign write_here = (buffer_count[b] != 3'd0) & ~read_here;
    assign alloc_here = alloc_valid & (alloc_entry[0] == 1'(b));
    assign step_here = step & (last_bank == 1'(b));
    assign bank_address = read_here ? read_entry[8:1] : buffer_address[b][buffer_head[b]];
    assign write_word = buffer_word[b][buffer_head[b]];

    // A waiting word of the same entry is replaced rather than queued again,
    // unless it is the one leaving for the bank in this cycle.
    for (genvar s = 0; s < SLOTS; s++) begin : g_match
      logic leaving;

      assign leaving = write_here & (buffer_head[b] == 2'(s));
      assign alloc_match[s] = buffer_valid[b][s] & ~leaving & (buffer_address[b][s] == alloc_entry[8:1]);
      assign step_match[s] = buffer_valid[b][s] & ~leaving & (buffer_address[b][s] == last_address);
    end

    logic alloc_push;
    logic step_push;

    assign alloc_push = alloc_here & (alloc_match == '0);
    assign step_push = step_here & (step_match == '0);
    assign tail = 2'(buffer_head[b] + 2'(buffer_count[b]));
    assign step_tail = 2'(tail + 2'(alloc_push));

    mha_sram_256x64 u_macro (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (read_here | write_here),
      .we        (write_here),
      .addr      (bank_address),
      .wdata     ({51'd0, write_word}),
      .rdata     (bank_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        buffer_valid[b] <= '0;
        buffer_head[b] <= '0;
        buffer_count[b] <= '0;
      end else begin
        if (write_here) begin
          buffer_valid[b][buffer_head[b]] <= 1'b0;
          buffer_head[b] <= buffer_head[b] + 2'd1;
        end
        if (alloc_push) begin
          buffer_valid[b][tail] <= 1'b1;
        end
        if (step_push) begin
          buffer_valid[b][step_tail] <= 1'b1;
        end
        buffer_count[b] <= buffer_count[b] + 3'(alloc_push) + 3'(step_push) - 3'(write_here);
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_match[s] & alloc_here) begin
          buffer_word[b][s] <= {alloc_next, 4'd0};
        end
        if (step_match[s] & step_here) begin
          buffer_word[b][s] <= {last_word[12:4], last_word[3:0] + 4'd1};
        end
      end
      if (alloc_push) begin
        buffer_address[b][tail] <= alloc_entry[8:1];
        buffer_word[b][tail] <= {alloc_next, 4'd0};
      end
      if (step_push) begin
        buffer_address[b][step_tail] <= last_address;
        buffer_word[b][step_tail] <= {last_word[12:4], last_word[3:0] + 4'd1};
      end
    end

    // The pin reset is watched as well, because the synchronized reset
    // holds a random value until the pin has reached it.
    buffer_within_depth : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      buffer_count[b] <= 3'(SLOTS));
    one_word_per_entry : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      $countones(alloc_match) <= 1 && $countones(step_match) <= 1);
  end

  step_only_after_read : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !step || $past(read_go));

endmodule
