// MMIO home agent: mesh requests in on the west edge, die-to-die link
// messages out on the east edge, configuration on the south edge.
module mha #(
  parameter int DOMAINS     = 16,
  parameter int SCAN_CHAINS = 48
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // mesh request
  input  logic                   mesh_req_valid,
  output logic                   mesh_req_ready,
  input  logic [127:0]           mesh_req_hdr,
  input  logic [255:0]           mesh_req_data,
  input  logic [31:0]            mesh_req_be,
  input  logic                   mesh_req_last,
  output logic                   mesh_req_credit,

  // mesh response
  output logic                   mesh_rsp_valid,
  input  logic                   mesh_rsp_ready,
  output logic [63:0]            mesh_rsp_hdr,
  output logic [255:0]           mesh_rsp_data,
  output logic                   mesh_rsp_last,

  // mesh acknowledge
  output logic                   mesh_ack_valid,
  output logic [18:0]            mesh_ack_tag,

  // link transmit
  output logic                   link_tx_valid,
  input  logic                   link_tx_ready,
  output logic [255:0]           link_tx_flit,
  input  logic [1:0]             link_tx_credit,

  // link receive
  input  logic                   link_rx_valid,
  input  logic [255:0]           link_rx_flit,
  output logic [1:0]             link_rx_credit,

  // register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [9:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Core reset
  logic core_rst_n;

  mha_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // Register port and configuration
  logic                     cmd_valid;
  logic                     cmd_write;
  logic [9:0]               cmd_addr;
  logic [31:0]              cmd_wdata;
  logic                     resp_valid;
  logic [31:0]              resp_rdata;
  logic                     resp_error;
  logic [5:0]               agent_id;
  logic [3:0]               retry_limit;
  logic                     tx_credit_add_valid;
  logic [1:0][7:0]          tx_credit_add;
  logic [DOMAINS-1:0]       domain_enable;
  logic [DOMAINS-1:0][35:0] domain_base;
  logic [DOMAINS-1:0][35:0] domain_limit;
  logic [DOMAINS-1:0][5:0]  domain_target;
  logic [DOMAINS-1:0][7:0]  domain_eack_limit;
  logic [DOMAINS-1:0]       domain_busy;
  logic [DOMAINS-1:0]       decode_busy;
  logic                     decode_hold;
  logic [DOMAINS-1:0][7:0]  domain_eack_count;
  logic [1:0][7:0]          tx_credit_count;
  logic [5:0]               status_set;

  mha_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .resp_valid (resp_valid),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error)
  );

  mha_config #(.DOMAINS(DOMAINS)) u_config (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .cmd_valid           (cmd_valid),
    .cmd_write           (cmd_write),
    .cmd_addr            (cmd_addr),
    .cmd_wdata           (cmd_wdata),
    .resp_valid          (resp_valid),
    .resp_rdata          (resp_rdata),
    .resp_error          (resp_error),
    .agent_id            (agent_id),
    .retry_limit         (retry_limit),
    .tx_credit_add_valid (tx_credit_add_valid),
    .tx_credit_add       (tx_credit_add),
    .domain_enable       (domain_enable),
    .domain_base         (domain_base),
    .domain_limit        (domain_limit),
    .domain_target       (domain_target),
    .domain_eack_limit   (domain_eack_limit),
    .domain_busy         (domain_busy),
    .decode_busy         (decode_busy),
    .decode_hold         (decode_hold),
    .domain_eack_count   (domain_eack_count),
    .tx_credit_count     (tx_credit_count),
    .status_set          (status_set)
  );

  // Ingress and range decode
  logic         decode_advance;
  logic [47:12] decode_address;
  logic         decode_hit;
  logic [5:0]   decode_domain;
  logic         line_take;
  logic         line_half;
  logic         line_ready;
  logic [7:0]   line_number;
  logic         line_swap;
  logic         beat_write;
  logic [7:0]   beat_line;
  logic         beat_half;
  logic [255:0] beat_data;
  logic         beat_ready;
  logic         next_second;
  logic         next_second_pair;
  logic         ingress_line_free;
  logic [7:0]   ingress_line_number;
  logic         alloc_valid;
  logic [5:0]   alloc_domain;
  logic [127:0] alloc_record;
  logic         alloc_ready;
  logic         eack_request;
  logic [5:0]   eack_domain;
  logic [17:0]  eack_tag;
  logic         eack_early;
  logic         error_valid;
  logic [30:0]  error_info;
  logic         error_ready;
  logic         status_decode_miss;
  logic         status_request_error;
  logic         mask_store;
  logic [7:0]   mask_store_line;
  logic [63:0]  mask_store_enables;
  logic         mask_ready;
  logic [1:0]   mask_store_slot;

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
    .line_swap            (line_swap),
    .beat_write           (beat_write),
    .beat_line            (beat_line),
    .beat_half            (beat_half),
    .beat_data            (beat_data),
    .beat_ready           (beat_ready),
    .next_second          (next_second),
    .next_second_pair     (next_second_pair),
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

  mha_range_decode #(.DOMAINS(DOMAINS)) u_range_decode (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .advance        (decode_advance),
    .address        (decode_address),
    .domain_enable  (domain_enable),
    .domain_base    (domain_base),
    .domain_limit   (domain_limit),
    .alloc_valid    (alloc_valid),
    .error_valid    (error_valid),
    .hit            (decode_hit),
    .domain         (decode_domain),
    .domain_pending (decode_busy)
  );

  // Write buffer
  logic         data_claim;
  logic         data_claim_pair;
  logic         data_read;
  logic [7:0]   data_line;
  logic         data_half;
  logic [255:0] data_beat;
  logic         response_line_free;
  logic [7:0]   response_line_number;

  mha_write_buffer u_write_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .alloc_take         (line_take),
    .alloc_half         (line_half),
    .alloc_ready        (line_ready),
    .alloc_line         (line_number),
    .alloc_swap         (line_swap),
    .write_valid        (beat_write),
    .write_line         (beat_line),
    .write_half         (beat_half),
    .write_data         (beat_data),
    .write_ready        (beat_ready),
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

  // Byte masks of gapped writes, freed with their write-buffer line
  logic         mask_read;
  logic [1:0]   mask_read_slot;
  logic [63:0]  mask_read_enables;

  mha_byte_mask u_byte_mask (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .store_valid (mask_store),
    .store_line  (mask_store_line),
    .store_mask  (mask_store_enables),
    .store_ready (mask_ready),
    .store_slot  (mask_store_slot),
    .read_valid  (mask_read),
    .read_slot   (mask_read_slot),
    .read_mask   (mask_read_enables),
    .free_valid  (response_line_free),
    .free_line   (response_line_number)
  );

  // Tracker and order links
  logic         order_wait;
  logic [8:0]   alloc_entry;
  logic [8:0]   alloc_next;
  logic         issue_enable;
  logic [2:0]   issue_open;
  logic [2:0]   issue_wait;
  logic         issue_valid;
  logic [127:0] issue_record;
  logic [8:0]   issue_entry;
  logic [2:0]   issue_epoch;
  logic         issue_cancel;
  logic         resp0_valid;
  logic [8:0]   resp0_entry;
  logic         resp1_valid;
  logic [8:0]   resp1_entry;
  logic         resp0_grant;
  logic         resp1_grant;
  logic         r1_valid;
  logic         r1_retry;
  logic [2:0]   r1_epoch;
  logic [8:0]   r1_entry;
  logic [3:0]   retry_count;
  logic [127:0] r1_record;
  logic         r1_live;
  logic         r1_match;
  logic         retry_step;
  logic         retire_valid;
  logic [8:0]   retire_entry;
  logic         order_read;
  logic [8:0]   order_entry;

  mha_tracker #(.DOMAINS(DOMAINS)) u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_domain (alloc_domain),
    .alloc_record (alloc_record),
    .alloc_ready  (alloc_ready),
    .alloc_entry  (alloc_entry),
    .alloc_next   (alloc_next),
    .issue_enable (issue_enable),
    .issue_open   (issue_open),
    .issue_wait   (issue_wait),
    .issue_valid  (issue_valid),
    .issue_record (issue_record),
    .issue_entry  (issue_entry),
    .issue_epoch  (issue_epoch),
    .issue_cancel (issue_cancel),
    .resp0_valid  (resp0_valid),
    .resp0_entry  (resp0_entry),
    .resp1_valid  (resp1_valid),
    .resp1_entry  (resp1_entry),
    .order_wait   (order_wait),
    .resp0_grant  (resp0_grant),
    .resp1_grant  (resp1_grant),
    .r1_valid     (r1_valid),
    .r1_retry     (r1_retry),
    .r1_epoch     (r1_epoch),
    .r1_entry     (r1_entry),
    .retry_count  (retry_count),
    .retry_limit  (retry_limit),
    .r1_record    (r1_record),
    .r1_live      (r1_live),
    .r1_match     (r1_match),
    .retry_step   (retry_step),
    .retire_valid (retire_valid),
    .retire_entry (retire_entry)
  );

  mha_order u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_entry (alloc_entry),
    .alloc_next  (alloc_next),
    .read_valid  (order_read),
    .read_entry  (order_entry),
    .read_wait   (order_wait),
    .read_count  (retry_count),
    .step        (retry_step)
  );

  // Early acknowledge
  logic         eack_release;
  logic [5:0]   eack_release_domain;

  mha_early_ack #(.DOMAINS(DOMAINS)) u_early_ack (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .check_request    (eack_request),
    .check_commit     (alloc_valid),
    .check_domain     (eack_domain),
    .check_tag        (eack_tag),
    .early            (eack_early),
    .release_valid    (eack_release),
    .release_domain   (eack_release_domain),
    .mesh_ack_valid   (mesh_ack_valid),
    .mesh_ack_tag     (mesh_ack_tag),
    .eack_limit       (domain_eack_limit),
    .eack_count       (domain_eack_count)
  );

  // Link transmit
  logic reserve_release_response;
  logic reserve_release_buffer;

  mha_link_packer #(.DOMAINS(DOMAINS)) u_link_packer (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .core_rst_n               (core_rst_n),
    .issue_enable             (issue_enable),
    .issue_open               (issue_open),
    .issue_wait               (issue_wait),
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
    .ingress_second           (next_second),
    .ingress_second_pair      (next_second_pair),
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

  // Link receive
  logic              rx_line_take;
  logic              rx_line_ready;
  logic [6:0]        rx_line_number;
  logic [1:0]        rx_beat_write;
  logic [1:0][6:0]   rx_beat_line;
  logic [1:0]        rx_beat_index;
  logic [1:0][255:0] rx_beat_data;
  logic              head0_valid;
  logic [32:0]       head0;
  logic              head1_valid;
  logic [32:0]       head1;
  logic              take0;
  logic              take1;

  mha_link_rx u_link_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .link_tx_ready  (link_tx_ready),
    .link_rx_valid  (link_rx_valid),
    .link_rx_flit   (link_rx_flit),
    .link_rx_credit (link_rx_credit),
    .line_take      (rx_line_take),
    .line_ready     (rx_line_ready),
    .line_number    (rx_line_number),
    .beat_write     (rx_beat_write),
    .beat_line      (rx_beat_line),
    .beat_index     (rx_beat_index),
    .beat_data      (rx_beat_data),
    .head0_valid    (head0_valid),
    .head0          (head0),
    .head1_valid    (head1_valid),
    .head1          (head1),
    .take0          (take0),
    .take1          (take1)
  );

  // Response and read buffer
  logic        read_line_free;
  logic [6:0]  read_line_number;
  logic        descriptor_room;
  logic        descriptor_push;
  logic [51:0] descriptor;
  logic        delivered_valid;
  logic [5:0]  delivered_domain;
  logic        status_posted_error;
  logic        status_cancelled;
  logic        status_unexpected;

  mha_response #(.DOMAINS(DOMAINS)) u_response (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .error_valid         (error_valid),
    .error_info          (error_info),
    .error_ready         (error_ready),
    .head0_valid         (head0_valid),
    .head0               (head0),
    .head1_valid         (head1_valid),
    .head1               (head1),
    .take0               (take0),
    .take1               (take1),
    .resp0_valid         (resp0_valid),
    .resp0_entry         (resp0_entry),
    .resp1_valid         (resp1_valid),
    .resp1_entry         (resp1_entry),
    .resp0_grant         (resp0_grant),
    .resp1_grant         (resp1_grant),
    .r1_valid            (r1_valid),
    .r1_retry            (r1_retry),
    .r1_epoch            (r1_epoch),
    .r1_entry            (r1_entry),
    .r1_record           (r1_record),
    .r1_live             (r1_live),
    .r1_match            (r1_match),
    .order_read          (order_read),
    .order_entry         (order_entry),
    .retire_valid        (retire_valid),
    .retire_entry        (retire_entry),
    .write_line_free     (response_line_free),
    .write_line_number   (response_line_number),
    .read_line_free      (read_line_free),
    .read_line_number    (read_line_number),
    .reserve_release     (reserve_release_response),
    .descriptor_room     (descriptor_room),
    .descriptor_push     (descriptor_push),
    .descriptor          (descriptor),
    .eack_release        (eack_release),
    .eack_release_domain (eack_release_domain),
    .alloc_valid         (alloc_valid),
    .alloc_domain        (alloc_domain),
    .delivered_valid     (delivered_valid),
    .delivered_domain    (delivered_domain),
    .domain_busy         (domain_busy),
    .status_posted_error (status_posted_error),
    .status_cancelled    (status_cancelled),
    .status_unexpected   (status_unexpected)
  );

  mha_read_buffer u_read_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .alloc_take      (rx_line_take),
    .alloc_ready     (rx_line_ready),
    .alloc_line      (rx_line_number),
    .write_valid     (rx_beat_write),
    .write_line      (rx_beat_line),
    .write_beat      (rx_beat_index),
    .write_data      (rx_beat_data),
    .drop_valid      (read_line_free),
    .drop_line       (read_line_number),
    .descriptor_push (descriptor_push),
    .descriptor      (descriptor),
    .descriptor_room (descriptor_room),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_ready  (mesh_rsp_ready),
    .mesh_rsp_hdr    (mesh_rsp_hdr),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_last   (mesh_rsp_last),
    .delivered_valid (delivered_valid),
    .delivered_domain(delivered_domain),
    .reserve_release (reserve_release_buffer)
  );

  // Status pulses in STATUS bit order; bit 4 belongs to the configuration
  assign status_set = {status_unexpected, 1'b0, status_cancelled, status_request_error, status_decode_miss, status_posted_error};

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
