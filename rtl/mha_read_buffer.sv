// Read return data, 128 lines of two beats in four macros of one beat each.
// Beat b of line l sits in macro {l[1] xor b, l[0]} at word l[6:1], so the
// two beats of a line are in different macros and lines of one beat spread
// over all four. The response sequencer reads a beat a cycle, or a whole line
// when it has fallen behind, and a receiver write that meets its read waits
// in a holding register until its macro is free. Read beats wait in two places
// in front of the mesh_rsp port register.
module mha_read_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_rst_n,
  input  logic              test_mode,
  input  logic              scan_en,

  // line allocation for the receiver
  input  logic              alloc_take,
  output logic              alloc_ready,
  output logic [6:0]        alloc_line,

  // beat writes from the receiver
  input  logic [1:0]        write_valid,
  input  logic [1:0][6:0]   write_line,
  input  logic [1:0]        write_beat,
  input  logic [1:0][255:0] write_data,

  // line dropped by the response unit
  input  logic              drop_valid,
  input  logic [6:0]        drop_line,

  // responses to send
  input  logic              descriptor_push,
  input  logic [51:0]       descriptor,
  output logic              descriptor_room,

  // mesh response port
  output logic              mesh_rsp_valid,
  input  logic              mesh_rsp_ready,
  output logic [63:0]       mesh_rsp_hdr,
  output logic [255:0]      mesh_rsp_data,
  output logic              mesh_rsp_last,

  // delivery
  output logic              delivered_valid,
  output logic [5:0]        delivered_domain,
  output logic              reserve_release
);

  // Free lines. Each parity offers a free line from a register. The search
  // leaves out the line on offer, so the next offer is never the line taken
  // now and both parities can give a line in every cycle. An offer that the
  // search finds no other line for stays until it is taken, so that the last
  // free line of a parity is on offer in every cycle.
  logic [127:0]   free_map;
  logic [1:0]     parity_found;
  logic [1:0][5:0] parity_index;
  logic [1:0]     offer_valid;
  logic [1:0][5:0] offer_index;
  logic [1:0]     offer_taken;
  logic           last_parity;
  logic           take_odd;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [63:0] parity_free;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign parity_free[i] = free_map[2 * i + p] & ~(offer_valid[p] & (offer_index[p] == 6'(i)));
    end

    mha_find_first #(.WIDTH(64)) u_find (
      .bits  (parity_free),
      .found (parity_found[p]),
      .index (parity_index[p])
    );

    assign offer_taken[p] = alloc_take & (take_odd == 1'(p));
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      offer_valid <= '0;
      last_parity <= 1'b0;
    end else begin
      offer_valid <= parity_found | (offer_valid & ~offer_taken);
      last_parity <= take_odd;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (parity_found[p]) begin
        offer_index[p] <= parity_index[p];
      end
    end
  end

  assign alloc_ready = offer_valid != 2'd0;
  assign alloc_line = {offer_index[take_odd], take_odd};

  // Responses with data and responses without data wait in queues of their
  // own and take turns, a whole response at a time.
  logic [51:0] data_head;
  logic        data_valid;
  logic [3:0]  data_count;
  logic [51:0] plain_head;
  logic        plain_valid;
  logic [3:0]  plain_count;
  logic        use_plain;
  logic        prefer_plain;
  logic [51:0] head;
  logic        head_valid;
  logic        head_pop;
  logic        second_beat;

  mha_fifo #(.WIDTH(52), .DEPTH(8)) u_descriptors (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .push       (descriptor_push & descriptor[21]),
    .push_data  (descriptor),
    .pop        (head_pop & ~use_plain),
    .head       (data_head),
    .head_valid (data_valid),
    .pop_second (1'b0),
    .second     (),
    .third      (),
    .count      (data_count)
  );

  mha_fifo #(.WIDTH(52), .DEPTH(8)) u_plain (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .push       (descriptor_push & ~descriptor[21]),
    .push_data  (descriptor),
    .pop        (head_pop & use_plain),
    .head       (plain_head),
    .head_valid (plain_valid),
    .pop_second (1'b0),
    .second     (),
    .third      (),
    .count      (plain_count)
  );

  assign descriptor_room = (data_count <= 4'd5) & (plain_count <= 4'd5);
  assign use_plain = plain_valid & ~second_beat & (prefer_plain | ~data_valid);
  assign head = use_plain ? plain_head : data_head;
  assign head_valid = use_plain | data_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prefer_plain <= 1'b0;
    end else if (head_pop) begin
      prefer_plain <= ~use_plain;
    end
  end

  logic [37:0] head_header;
  logic [6:0]  head_line;
  logic        head_counted;
  logic [5:0]  head_domain;
  logic        head_data;
  logic [3:0]  last_word;

  assign head_header = head[37:0];
  assign head_line = head[44:38];
  assign head_counted = head[45];
  assign head_domain = head[51:46];
  assign head_data = head_header[21];
  assign last_word = head_header[29:26] + head_header[25:22];

  // Beats read and not yet in the port register. A beat read in the last
  // cycle is still on its macro's outputs and is captured at the next edge,
  // so a later read of the same macro never has to wait for it.
  logic [1:0]        waiting_valid;
  logic [1:0]        waiting_fresh;
  logic [1:0][1:0]   waiting_macro;
  logic [1:0][45:0]  waiting_beat;
  logic [1:0][255:0] waiting_data;
  logic [1:0][255:0] waiting_view;
  logic              waiting_pop;

  // Sequencer. It reads one beat a cycle, or both beats of a line at once
  // when nothing waits and neither macro is being written, which makes up
  // for cycles lost to the receiver's writes.
  logic       beat;
  logic       beat_last;
  logic [1:0] macro;
  logic [1:0] other_macro;
  logic [3:0] macro_written;
  logic       send;
  logic       send_pair;

  assign beat = second_beat | head_header[29];
  assign beat_last = ~head_data | (beat == last_word[3]);
  assign macro = {head_line[1] ^ beat, head_line[0]};
  assign other_macro = {~head_line[1], head_line[0]};

  always_comb begin
    macro_written = '0;
    for (int w = 0; w < 2; w++) begin
      if (write_valid[w]) begin
        macro_written[{write_line[w][1] ^ write_beat[w], write_line[w][0]}] = 1'b1;
      end
    end
  end

  // A receiver write that meets the sequencer's read is held back in a
  // register. It writes in the next cycle in which the sequencer leaves its
  // macro alone. It goes ahead of the sequencer when another write arrives
  // for that macro, or when the sequencer wants the held line itself.
  logic         hold_valid;
  logic [1:0]   hold_macro;
  logic [5:0]   hold_address;
  logic [255:0] hold_data;
  logic [3:0]   hold_here;
  logic         can_defer;
  logic         defer_read;
  logic         defer_hold;
  logic [1:0]   defer_macro;
  logic         defer_second;

  for (genvar m = 0; m < 4; m++) begin : g_hold
    assign hold_here[m] = hold_valid & (hold_macro == 2'(m));
  end

  assign can_defer = ~(hold_valid & macro_written[hold_macro]);

  // The receiver's line goes to the parity that the held write is not in,
  // because a new write for the held macro costs a sequencer cycle whenever
  // the sequencer reads that macro too. The parities take turns otherwise.
  assign take_odd = offer_valid[1] & (~offer_valid[0] | (hold_valid ? ~hold_macro[0] : ~last_parity));

  assign send_pair = head_valid & head_data & ~second_beat & ~head_header[29] & last_word[3]
                   & (waiting_valid == 2'd0)
                   & ~macro_written[macro] & ~macro_written[other_macro]
                   & ~hold_here[macro] & ~hold_here[other_macro];

  // Reading around the held write
  logic       hold_yield;
  logic       hold_keep;
  logic [3:0] hold_write;

  assign hold_yield = ~macro_written[hold_macro] & (hold_address != head_line[6:1]);
  assign send = ~send_pair & head_valid & ~waiting_valid[1]
              & (~head_data | ((~hold_here[macro] | hold_yield) & (~macro_written[macro] | can_defer)));
  assign hold_keep = send & head_data & hold_here[macro];
  assign hold_write = hold_keep ? 4'd0 : hold_here;
  assign head_pop = send_pair | (send & beat_last);

  assign defer_read = send & head_data & macro_written[macro];
  assign defer_hold = hold_valid & macro_written[hold_macro];
  assign defer_macro = defer_read ? macro : hold_macro;
  assign defer_second = ~(write_valid[0] & ({write_line[0][1] ^ write_beat[0], write_line[0][0]} == defer_macro));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= defer_read | defer_hold | hold_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (defer_read | defer_hold) begin
      hold_macro <= defer_macro;
      hold_address <= write_line[defer_second][6:1];
      hold_data <= write_data[defer_second];
    end
  end

  only_one_write_deferred : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !(defer_read && defer_hold));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      second_beat <= 1'b0;
    end else if (send) begin
      second_beat <= ~beat_last;
    end
  end

  // Macros
  logic [3:0][255:0] macro_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic       write0_here;
    logic       write1_here;
    logic       deferred_here;
    logic       write_here;
    logic       read_here;
    logic [5:0] address;
    logic [255:0] data;

    assign write0_here = write_valid[0] & ({write_line[0][1] ^ write_beat[0], write_line[0][0]} == 2'(m));
    assign write1_here = write_valid[1] & ({write_line[1][1] ^ write_beat[1], write_line[1][0]} == 2'(m));
    assign deferred_here = (defer_read | defer_hold) & (defer_macro == 2'(m));
    assign write_here = (write0_here | write1_here) & ~deferred_here;
    assign read_here = ((send | send_pair) & head_data & (macro == 2'(m))) | (send_pair & (other_macro == 2'(m)));
    assign address = hold_write[m] ? hold_address : (write_here ? (write0_here ? write_line[0][6:1] : write_line[1][6:1]) : head_line[6:1]);
    assign data = hold_write[m] ? hold_data : (write0_here ? write_data[0] : write_data[1]);

    mha_sram_64x256 u_macro (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (hold_write[m] | write_here | read_here),
      .we        (hold_write[m] | write_here),
      .addr      (address),
      .wdata     (data),
      .rdata     (macro_rdata[m])
    );

    one_write_per_macro : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      !(write0_here && write1_here));
    one_access_per_macro : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
      32'(hold_write[m]) + 32'(write_here) + 32'(read_here) <= 1);
  end

  // Waiting beats, oldest in place 0
  logic [45:0] new_beat;
  logic [45:0] pair_first;
  logic [45:0] pair_second;

  assign new_beat = {head_domain, head_counted & beat_last, beat_last, head_header};
  assign pair_first = {head_domain, 2'b00, head_header};
  assign pair_second = {head_domain, head_counted, 1'b1, head_header};

  for (genvar w = 0; w < 2; w++) begin : g_view
    assign waiting_view[w] = waiting_fresh[w] ? macro_rdata[waiting_macro[w]] : waiting_data[w];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      waiting_valid <= '0;
    end else if (send_pair) begin
      waiting_valid <= 2'b11;
    end else if (waiting_pop) begin
      waiting_valid[0] <= waiting_valid[1] | send;
      waiting_valid[1] <= waiting_valid[1] & send;
    end else if (send) begin
      waiting_valid[waiting_valid[0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_pair) begin
      waiting_beat[0] <= pair_first;
      waiting_macro[0] <= macro;
      waiting_fresh[0] <= 1'b1;
    end else if (waiting_pop & waiting_valid[1]) begin
      waiting_beat[0] <= waiting_beat[1];
      waiting_macro[0] <= waiting_macro[1];
      waiting_fresh[0] <= 1'b0;
    end else if (waiting_pop | ~waiting_valid[0]) begin
      waiting_beat[0] <= new_beat;
      waiting_macro[0] <= macro;
      waiting_fresh[0] <= 1'b1;
    end else begin
      waiting_fresh[0] <= 1'b0;
    end
    if (send_pair) begin
      waiting_beat[1] <= pair_second;
      waiting_macro[1] <= other_macro;
      waiting_fresh[1] <= 1'b1;
    end else if (waiting_valid[1]) begin
      waiting_fresh[1] <= 1'b0;
    end else begin
      waiting_beat[1] <= new_beat;
      waiting_macro[1] <= macro;
      waiting_fresh[1] <= 1'b1;
    end
  end

  // Waiting data, each place behind its own clock gate. A place loads only
  // from the macro outputs in the cycle after the read, and place 0 also when
  // it takes over the beat of place 1.
  logic [1:0] data_take;
  logic [1:0] data_clock;

  assign data_take[0] = ~send_pair & (waiting_pop ? waiting_valid[1] : (waiting_valid[0] & waiting_fresh[0]));
  assign data_take[1] = ~send_pair & waiting_valid[1] & waiting_fresh[1];

  for (genvar w = 0; w < 2; w++) begin : g_data
    mha_clock_gate u_gate (
      .clk       (clk),
      .enable    (data_take[w]),
      .test_mode (test_mode),
      .gated_clk (data_clock[w])
    );
  end

  always_ff @(posedge data_clock[0]) begin
    waiting_data[0] <= waiting_pop ? waiting_view[1] : macro_rdata[waiting_macro[0]];
  end

  always_ff @(posedge data_clock[1]) begin
    waiting_data[1] <= macro_rdata[waiting_macro[1]];
  end

  // Line release after the last beat is read
  logic line_release;

  assign line_release = send_pair | (send & head_data & beat_last);
  assign reserve_release = line_release;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_map <= '1;
    end else begin
      if (alloc_take) begin
        free_map[alloc_line] <= 1'b0;
      end
      if (line_release) begin
        free_map[head_line] <= 1'b1;
      end
      if (drop_valid) begin
        free_map[drop_line] <= 1'b1;
      end
    end
  end

  take_only_free_line : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    !alloc_take || alloc_ready);
  release_only_held_line : assert property (@(posedge clk) disable iff (!rst_n || !core_rst_n)
    (!line_release || !free_map[head_line]) && (!drop_valid || !free_map[drop_line])
    && !(line_release && drop_valid && (head_line == drop_line)));

  // Port register
  logic port_load;
  logic port_counted;
  logic [5:0] port_domain;

  assign port_load = waiting_valid[0] & (~mesh_rsp_valid | mesh_rsp_ready);
  assign waiting_pop = port_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mesh_rsp_valid <= 1'b0;
      mesh_rsp_last <= 1'b0;
      delivered_valid <= 1'b0;
    end else begin
      if (port_load) begin
        mesh_rsp_last <= waiting_beat[0][38];
      end
      if (port_load) begin
        mesh_rsp_valid <= 1'b1;
      end else if (mesh_rsp_ready) begin
        mesh_rsp_valid <= 1'b0;
      end
      delivered_valid <= mesh_rsp_valid & mesh_rsp_ready & port_counted;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      mesh_rsp_hdr <= {26'd0, waiting_beat[0][37:0]};
      mesh_rsp_data <= waiting_view[0];
      port_counted <= waiting_beat[0][39];
      port_domain <= waiting_beat[0][45:40];
    end
  end

  always_ff @(posedge clk) begin
    delivered_domain <= port_domain;
  end

endmodule
