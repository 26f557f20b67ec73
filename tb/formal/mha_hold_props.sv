// Formal harness of the write buffer's holding register in the planned change
// (next/rtl.patch): ingress, write buffer and link packer wired as in mha
module mha_hold_props #(
  parameter int DOMAINS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  // mesh request
  input  logic                   mesh_req_valid,
  input  logic [127:0]           mesh_req_hdr,
  input  logic [255:0]           mesh_req_data,
  input  logic [31:0]            mesh_req_be,
  input  logic                   mesh_req_last,
  input  logic                   mesh_rsp_ready,

  // range decoder, byte-mask store, tracker, early acknowledge, responses
  input  logic                   decode_hold,
  input  logic                   decode_hit,
  input  logic [5:0]             decode_domain,
  input  logic                   mask_ready,
  input  logic [1:0]             mask_store_slot,
  input  logic                   alloc_ready,
  input  logic                   eack_early,
  input  logic                   error_ready,
  input  logic                   response_line_free,
  input  logic [7:0]             response_line_number,

  // tracker issue
  input  logic                   issue_valid,
  input  logic [127:0]           issue_record,
  input  logic [8:0]             issue_entry,
  input  logic [2:0]             issue_epoch,
  input  logic                   issue_cancel,

  // byte masks, link transmit, credits, reservations, configuration
  input  logic [63:0]            mask_read_enables,
  input  logic                   link_tx_ready,
  input  logic [1:0]             link_tx_credit,
  input  logic                   tx_credit_add_valid,
  input  logic [1:0][7:0]        tx_credit_add,
  input  logic                   reserve_release_response,
  input  logic                   reserve_release_buffer,
  input  logic [5:0]             agent_id,
  input  logic [DOMAINS-1:0][5:0] domain_target
);

  // Ingress
  logic         mesh_req_ready;
  logic         mesh_req_credit;
  logic         decode_advance;
  logic [47:12] decode_address;
  logic         line_take;
  logic         line_half;
  logic         line_ready;
  logic [7:0]   line_number;
  logic         beat_write;
  logic [7:0]   beat_line;
  logic         beat_half;
  logic         beat_first;
  logic [255:0] beat_data;
  logic         beat_ready;
  logic         ingress_line_free;
  logic [7:0]   ingress_line_number;
  logic         mask_store;
  logic [7:0]   mask_store_line;
  logic [63:0]  mask_store_enables;
  logic         alloc_valid;
  logic [5:0]   alloc_domain;
  logic [127:0] alloc_record;
  logic         eack_request;
  logic [5:0]   eack_domain;
  logic [17:0]  eack_tag;
  logic         error_valid;
  logic [30:0]  error_info;
  logic         status_decode_miss;
  logic         status_request_error;

  mha_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .core_rst_n           (core_rst_n),
    .test_mode            (test_mode),
    .mesh_req_valid       (mesh_req_valid),
    .mesh_req_ready       (mesh_req_ready),
    .mesh_req_hdr         (mesh_req_hdr),
    .mesh_req_data        (mesh_req_data),
    .mesh_req_be          (mesh_req_be),
    .mesh_req_last        (mesh_req_last),
    .mesh_req_credit      (mesh_req_credit),
    .decode_hold          (decode_hold),
    .mesh_rsp_ready       (mesh_rsp_ready),
    .decode_advance       (decode_advance),
    .decode_address       (decode_address),
    .decode_hit           (decode_hit),
    .decode_domain        (decode_domain),
    .line_take            (line_take),
    .line_half            (line_half),
    .line_ready           (line_ready),
    .line_number          (line_number),
    .beat_write           (beat_write),
    .beat_line            (beat_line),
    .beat_half            (beat_half),
    .beat_first           (beat_first),
    .beat_data            (beat_data),
    .beat_ready           (beat_ready),
    .line_free            (ingress_line_free),
    .line_free_number     (ingress_line_number),
    .mask_store           (mask_store),
    .mask_line            (mask_store_line),
    .mask_enables         (mask_store_enables),
    .mask_ready           (mask_ready),
    .mask_slot            (mask_store_slot),
    .alloc_valid          (alloc_valid),
    .alloc_domain         (alloc_domain),
    .alloc_record         (alloc_record),
    .alloc_ready          (alloc_ready),
    .eack_request         (eack_request),
    .eack_domain          (eack_domain),
    .eack_tag             (eack_tag),
    .eack_early           (eack_early),
    .error_valid          (error_valid),
    .error_info           (error_info),
    .error_ready          (error_ready),
    .status_decode_miss   (status_decode_miss),
    .status_request_error (status_request_error)
  );

  // Write buffer
  logic         data_claim;
  logic         data_claim_pair;
  logic         hold_next;
  logic         hold_next_pair;
  logic         data_read;
  logic [7:0]   data_line;
  logic         data_half;
  logic [255:0] data_beat;

  mha_write_buffer u_write_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .alloc_take         (line_take),
    .alloc_half         (line_half),
    .alloc_ready        (line_ready),
    .alloc_line         (line_number),
    .write_valid        (beat_write),
    .write_line         (beat_line),
    .write_half         (beat_half),
    .write_first        (beat_first),
    .write_data         (beat_data),
    .write_ready        (beat_ready),
    .hold_next          (hold_next),
    .hold_next_pair     (hold_next_pair),
    .claim_valid        (data_claim),
    .claim_pair         (data_claim_pair),
    .read_valid         (data_read),
    .read_line          (data_line),
    .read_half          (data_half),
    .read_data          (data_beat),
    .free_ingress       (ingress_line_free),
    .free_ingress_line  (ingress_line_number),
    .free_response      (response_line_free),
    .free_response_line (response_line_number)
  );

  // Link packer
  logic            issue_enable;
  logic            mask_read;
  logic [1:0]      mask_read_slot;
  logic            link_tx_valid;
  logic [255:0]    link_tx_flit;
  logic [1:0][7:0] tx_credit_count;

  mha_link_packer #(.DOMAINS(DOMAINS)) u_link_packer (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .core_rst_n               (core_rst_n),
    .issue_enable             (issue_enable),
    .issue_valid              (issue_valid),
    .issue_record             (issue_record),
    .issue_entry              (issue_entry),
    .issue_epoch              (issue_epoch),
    .issue_cancel             (issue_cancel),
    .data_claim               (data_claim),
    .data_claim_pair          (data_claim_pair),
    .data_read                (data_read),
    .data_line                (data_line),
    .data_half                (data_half),
    .data_beat                (data_beat),
    .hold_next                (hold_next),
    .hold_next_pair           (hold_next_pair),
    .mask_read                (mask_read),
    .mask_slot                (mask_read_slot),
    .mask_enables             (mask_read_enables),
    .link_tx_valid            (link_tx_valid),
    .link_tx_ready            (link_tx_ready),
    .link_tx_flit             (link_tx_flit),
    .link_tx_credit           (link_tx_credit),
    .credit_add_valid         (tx_credit_add_valid),
    .credit_add               (tx_credit_add),
    .credit_count             (tx_credit_count),
    .reserve_release_response (reserve_release_response),
    .reserve_release_buffer   (reserve_release_buffer),
    .agent_id                 (agent_id),
    .domain_target            (domain_target)
  );

  // Reset in the first cycle. Both resets are free inputs after it, so a
  // reset may come back at any time.
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      reset_first : assume (!rst_n && !core_rst_n);
    end
  end

  // Beats of posted writes and the last beat's stage. A missing
  // write-buffer line, tracker entry or byte-mask slot is contention
  // (specification, Early acknowledge), and only then may the last beat of a
  // posted write stay in the allocation stage. The decoder result is a free input, and the write
  // must still pass its checks.
  logic active;
  logic posted_last;
  logic no_contention;

  assign active = rst_n & core_rst_n;
  assign posted_last = u_ingress.s2_valid & u_ingress.s2_last & (u_ingress.s2_opcode == 2'd1) & u_ingress.s2_ok;
  // A first beat whose line had to come from the parity that the packer's
  // pair or the holding register's needs (the other parity's lines all
  // held) is contention too.
  logic right_line;

  assign right_line = ~(u_ingress.s2_first & u_write_buffer.parity_used_up);
  assign no_contention = (~u_ingress.s2_need_line | (line_ready & right_line))
                       & (~u_ingress.s2_need_mask | mask_ready) & alloc_ready;

  always_comb begin
    if (active) begin
      second_beat_never_waits : assert (!(u_ingress.s2_valid & u_ingress.need_beat_write & ~u_ingress.s2_first) || beat_ready);
      first_beat_waits_only_without_line : assert (!(u_ingress.s2_valid & u_ingress.need_beat_write & right_line) || beat_ready);
      last_beat_leaves_at_once : assert (!(posted_last & no_contention) || u_ingress.s2_go);
    end
  end

  // Reachability of the cases above. A first beat meets the claim itself
  // only once the lines of one parity have run out, 128 allocations deep,
  // which no cover here reaches; the bench's credits run holds every line.
  logic was_loaded;
  logic was_loaded_claimed;

  always_ff @(posedge clk) begin
    was_loaded <= active & u_write_buffer.hold_load;
    was_loaded_claimed <= active & u_write_buffer.hold_load & data_claim;
  end

  always_comb begin
    if (active) begin
      claim_meets_beat : cover (beat_write & data_claim & (u_write_buffer.write_pair == data_claim_pair));
      first_beat_held_beside_read : cover (beat_write & u_ingress.s2_first & u_write_buffer.hold_load & data_read);
      held_beat_meets_beat : cover (beat_write & u_write_buffer.hold_valid & (u_write_buffer.write_pair == u_write_buffer.hold_pair));
      held_beats_in_a_row : cover (was_loaded & u_write_buffer.hold_load);
      claim_gives_way : cover (was_loaded_claimed & ~data_claim & u_link_packer.message_valid & u_link_packer.has_data);
      read_beside_held_write : cover (data_read & u_write_buffer.hold_valid);
      last_beat_of_posted_write : cover (posted_last & no_contention & u_ingress.s2_go & u_ingress.s2_index == 2'd1);
    end
  end

endmodule

// Macro of the write-buffer SRAM wrapper, read as a black box. The script
// cuts its read data to a free value in every cycle, since no property reads it.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

// Clock-gate cell of the kit, read as a black box. It clocks only the ingress
// queue entries, which the script cuts to free values.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
