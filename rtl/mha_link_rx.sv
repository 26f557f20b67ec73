// Link receiver. Each flit from the port register is unpacked slot by slot:
// a header starts a message, and the data slots that follow it are written
// into the read-buffer line taken for a completion with data, a whole beat
// at a time. A finished message enters the 32-message completion queue, from
// which the response unit takes the oldest or the one behind it. Receive
// credits are granted once the link controller has shown link_tx_ready after
// our reset, and again as messages leave the queue.
module mha_link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,

  // link receive port
  input  logic         link_tx_ready,
  input  logic         link_rx_valid,
  input  logic [255:0] link_rx_flit,
  output logic [1:0]   link_rx_credit,

  // read-buffer lines and writes
  output logic         line_take,
  input  logic         line_ready,
  input  logic [6:0]   line_number,
  output logic [1:0]   beat_write,
  output logic [1:0][6:0]   beat_line,
  output logic [1:0]        beat_index,
  output logic [1:0][255:0] beat_data,

  // completion queue head
  output logic         head0_valid,
  output logic [32:0]  head0,
  output logic         head1_valid,
  output logic [32:0]  head1,
  input  logic         take0,
  input  logic         take1
);

  // Message kinds in the queue
  localparam logic [1:0] KIND_COMPLETION = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd2;
  localparam logic [1:0] KIND_OTHER = 2'd3;

  // Port register
  logic         port_valid;
  logic [255:0] port_flit;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_flit <= link_rx_flit;
  end

  // Message in progress
  logic [2:0]   data_left;
  logic [1:0]   chunk;
  logic [1:0]   last_chunk;
  logic [32:0]  current;
  logic         hold_valid;
  logic [127:0] hold;

  // Unpack the two slots in order
  logic [2:0]       next_left;
  logic [1:0]       next_chunk;
  logic [1:0]       next_last_chunk;
  logic [32:0]      next_current;
  logic             next_hold_valid;
  logic [127:0]     next_hold;
  logic [1:0]       push;
  logic [1:0][32:0] push_message;
  logic             take_line;

  always_comb begin
    next_left = data_left;
    next_chunk = chunk;
    next_last_chunk = last_chunk;
    next_current = current;
    next_hold_valid = hold_valid;
    next_hold = hold;
    push = '0;
    push_message = '0;
    take_line = 1'b0;
    beat_write = '0;
    beat_line = '0;
    beat_index = '0;
    beat_data = '0;
    for (int s = 0; s < 2; s++) begin
      logic [127:0] slot;
      logic [3:0]   opcode;
      logic [3:0]   first_word;
      logic [4:0]   words;
      logic [5:0]   end_word;
      logic [1:0]   kind;
      logic         with_data;
      slot = port_flit[128 * s +: 128];
      opcode = slot[3:0];
      first_word = slot[66:63];
      words = slot[32:28];
      end_word = {2'b0, first_word} + ((words == 5'd0) ? 6'd0 : 6'(words - 5'd1));
      with_data = (opcode == 4'd2) | (opcode == 4'd3) | (opcode == 4'd9);
      case (opcode)
        4'd8:    kind = KIND_COMPLETION;
        4'd9:    kind = KIND_DATA;
        4'd10:   kind = KIND_RETRY;
        default: kind = KIND_OTHER;
      endcase
      if (port_valid) begin
        if (next_left != 3'd0) begin
          // data slot
          if (~next_chunk[0] & (next_chunk != next_last_chunk)) begin
            next_hold_valid = 1'b1;
            next_hold = slot;
          end else begin
            beat_write[s] = next_current[32];
            beat_line[s] = next_current[31:25];
            beat_index[s] = next_chunk[1];
            beat_data[s] = {slot, next_chunk[0] ? next_hold : slot};
            next_hold_valid = 1'b0;
          end
          next_left = next_left - 3'd1;
          next_chunk = next_chunk + 2'd1;
          if (next_left == 3'd0) begin
            push[s] = 1'b1;
            push_message[s] = next_current;
          end
        end else if (opcode != 4'd0) begin
          // header slot
          next_current = '0;
          next_current[1:0] = kind;
          next_current[13:2] = slot[27:16];
          next_current[15:14] = slot[110:109];
          next_current[23:16] = slot[60:53];
          next_current[24] = with_data;
          if (opcode == 4'd9) begin
            take_line = line_ready;
            next_current[31:25] = line_number;
            next_current[32] = line_ready;
          end
          next_hold_valid = 1'b0;
          if (with_data) begin
            next_chunk = first_word[3:2];
            next_last_chunk = (end_word[5:4] != 2'd0) ? 2'd3 : end_word[3:2];
            next_left = 3'(next_last_chunk - next_chunk) + 3'd1;
          end else begin
            push[s] = 1'b1;
            push_message[s] = next_current;
          end
        end
      end
    end
  end

  assign line_take = take_line;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      data_left <= '0;
      hold_valid <= 1'b0;
    end else begin
      data_left <= next_left;
      hold_valid <= next_hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk <= next_chunk;
    last_chunk <= next_last_chunk;
    current <= next_current;
    hold <= next_hold;
  end

  // Completion queue: 32 messages, entries taken out of order are marked
  logic [32:0] queue_store [32];
  logic [31:0] queue_live;
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic [5:0]  queue_count;
  logic [31:0] entry_clock;
  logic [1:0]  push_count;
  logic [32:0] first_push;
  logic [32:0] second_push;

  assign push_count = 2'(push[0]) + 2'(push[1]);
  assign first_push = push[0] ? push_message[0] : push_message[1];
  assign second_push = push_message[1];

  for (genvar i = 0; i < 32; i++) begin : g_queue
    logic load_first;
    logic load_second;

    assign load_first = (push_count != 2'd0) & (queue_tail == 5'(i));
    assign load_second = (push_count == 2'd2) & (5'(queue_tail + 5'd1) == 5'(i));

    // Entries load rarely, so each sits behind its own clock gate.
    mha_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_first | load_second),
      .test_mode (test_mode),
      .gated_clk (entry_clock[i])
    );

    logic [32:0] entry;

    always_ff @(posedge entry_clock[i]) begin
      entry <= load_second ? second_push : first_push;
    end

    assign queue_store[i] = entry;
  end

  // The head and the place behind it are also kept one-hot, so the two
  // messages on offer come out of a flat select.
  logic [4:0]  head_next;
  logic [31:0] head_select;
  logic [31:0] next_select;
  logic        head0_gone;
  logic        head1_gone;
  logic        next_live;
  logic [1:0]  head_step;

  assign head_next = queue_head + 5'd1;
  assign next_select = {head_select[30:0], head_select[31]};
  assign next_live = (queue_live & next_select) != 32'd0;

  always_comb begin
    head0 = '0;
    head1 = '0;
    for (int i = 0; i < 32; i++) begin
      head0 = head0 | (queue_store[i] & {33{head_select[i]}});
      head1 = head1 | (queue_store[i] & {33{next_select[i]}});
    end
  end

  assign head0_valid = queue_count != 6'd0;
  assign head1_valid = (queue_count >= 6'd2) & next_live;

  assign head0_gone = take0;
  assign head1_gone = take1 | ((queue_count >= 6'd2) & ~next_live);
  assign head_step = head0_gone ? (head1_gone ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_select <= 32'd1;
    end else begin
      case (head_step)
        2'd1:    head_select <= next_select;
        2'd2:    head_select <= {next_select[30:0], next_select[31]};
        default: head_select <= head_select;
      endcase
    end
  end

  head_select_follows_head : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    head_select == (32'd1 << queue_head));

  // The head step arrives late, so every result it can pick is formed first.
  logic [2:0][4:0] head_after;
  logic [2:0][5:0] count_after;

  for (genvar k = 0; k < 3; k++) begin : g_after
    assign head_after[k] = queue_head + 5'(k);
    assign count_after[k] = queue_count + 6'(push_count) - 6'(k);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      queue_live <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push_count != 2'd0) begin
        queue_live[queue_tail] <= 1'b1;
      end
      if (push_count == 2'd2) begin
        queue_live[5'(queue_tail + 5'd1)] <= 1'b1;
      end
      if (take0) begin
        queue_live[queue_head] <= 1'b0;
      end
      if (take1) begin
        queue_live[head_next] <= 1'b0;
      end
      queue_tail <= queue_tail + 5'(push_count);
      queue_head <= head_after[head_step];
      queue_count <= count_after[head_step];
    end
  end

  queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    queue_count + 6'(push_count) <= 6'd32);
  take_only_present : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    (!take0 || head0_valid) && (!take1 || head1_valid));

  // The link controller holds link_tx_ready low in its own reset, so the
  // first credits wait for a cycle with it high after our reset has ended.
  // The port flop is reset too, so a level sampled during our reset never
  // counts.
  logic link_ready_port;
  logic link_started;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_ready_port <= 1'b0;
      link_started <= 1'b0;
    end else begin
      link_ready_port <= link_tx_ready;
      link_started <= link_started | link_ready_port;
    end
  end

  // Receive credits, sixteen of each class after reset. A credit goes back
  // when the head passes the message's place, so a message taken from behind
  // the head keeps its place counted until then.
  logic [1:0][1:0] leave;
  logic [1:0][4:0] grant_pending;

  for (genvar c = 0; c < 2; c++) begin : g_leave
    assign leave[c] = 2'((head_step != 2'd0) & (head0[24] == 1'(c))) + 2'((head_step == 2'd2) & (head1[24] == 1'(c)));
  end

  for (genvar c = 0; c < 2; c++) begin : g_credit
    logic            grant;
    logic [2:0][4:0] grant_after;

    assign grant = link_started & (grant_pending[c] != 5'd0);

    for (genvar k = 0; k < 3; k++) begin : g_after
      assign grant_after[k] = grant_pending[c] - 5'(grant) + 5'(k);
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        grant_pending[c] <= 5'd16;
        link_rx_credit[c] <= 1'b0;
      end else begin
        link_rx_credit[c] <= grant;
        grant_pending[c] <= grant_after[leave[c]];
      end
    end

    credits_within_queue : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      grant_pending[c] <= 5'd16);
  end

endmodule
