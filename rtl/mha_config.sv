// Configuration registers. A command is decoded in its cmd_valid cycle, where
// ordinary writes take effect and the addressed domain's registers are
// captured, and is answered two cycles later. A CONTROL write instead compares
// the domain's shadow range with the active ranges of all domains, eight a
// cycle, then commits or is refused on the busy bits of one final cycle, in
// which the range decoder is held.
module mha_config #(
  parameter int DOMAINS = 32
) (
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     test_mode,
  input  logic                     cmd_valid,
  input  logic                     cmd_write,
  input  logic [9:0]               cmd_addr,
  input  logic [31:0]              cmd_wdata,
  output logic                     resp_valid,
  output logic [31:0]              resp_rdata,
  output logic                     resp_error,
  output logic [5:0]               agent_id,
  output logic [3:0]               retry_limit,
  output logic                     tx_credit_add_valid,
  output logic [1:0][7:0]          tx_credit_add,
  output logic [DOMAINS-1:0]       domain_enable,
  output logic [DOMAINS-1:0][35:0] domain_base,
  output logic [DOMAINS-1:0][35:0] domain_limit,
  output logic [DOMAINS-1:0][5:0]  domain_target,
  output logic [DOMAINS-1:0][7:0]  domain_eack_limit,
  input  logic [DOMAINS-1:0]       domain_busy,
  input  logic [DOMAINS-1:0]       decode_busy,
  output logic                     decode_hold,
  input  logic [DOMAINS-1:0][7:0]  domain_eack_count,
  input  logic [1:0][7:0]          tx_credit_count,
  input  logic [5:0]               status_set
);

  localparam int GROUPS = (DOMAINS + 7) / 8;
  localparam int SLOTS = 8 * GROUPS;
  localparam logic [7:0] VERSION = 8'd1;

  // Global register addresses
  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_AGENT_ID = 3'd1;
  localparam logic [2:0] ADDRESS_RETRY_LIMIT = 3'd2;
  localparam logic [2:0] ADDRESS_LINK_TX_CREDIT = 3'd3;
  localparam logic [2:0] ADDRESS_STATUS = 3'd4;
  localparam logic [2:0] ADDRESS_BUSY_LOW = 3'd5;
  localparam logic [2:0] ADDRESS_BUSY_HIGH = 3'd6;

  // Domain register offsets
  localparam logic [2:0] OFFSET_BASE_LOW = 3'd0;
  localparam logic [2:0] OFFSET_BASE_HIGH = 3'd1;
  localparam logic [2:0] OFFSET_LIMIT_LOW = 3'd2;
  localparam logic [2:0] OFFSET_LIMIT_HIGH = 3'd3;
  localparam logic [2:0] OFFSET_TARGET = 3'd4;
  localparam logic [2:0] OFFSET_EACK_LIMIT = 3'd5;
  localparam logic [2:0] OFFSET_CONTROL = 3'd6;
  localparam logic [2:0] OFFSET_DOMAIN_STATUS = 3'd7;

  localparam int STATUS_COMMIT_REFUSED = 4;

  // A domain is busy from the cycle after its request is decoded. The range
  // decoder counts the request until allocation, the response unit after it.
  logic [DOMAINS-1:0] busy;

  assign busy = domain_busy | decode_busy;

  typedef enum logic [1:0] {
    IDLE,
    ANSWER,
    SCAN,
    DECIDE
  } phase_t;

  phase_t phase;

  // Command decode
  logic               global_space;
  logic [2:0]         offset;
  logic [DOMAINS-1:0] domain_select;
  logic               known;
  logic               read_only;
  logic               command_error;
  logic               global_write;
  logic               domain_write;
  logic               commit_start;

  assign global_space = cmd_addr[9:8] == 2'b00;
  assign offset = cmd_addr[2:0];

  always_comb begin
    for (int j = 0; j < DOMAINS; j++) begin
      domain_select[j] = cmd_addr[9:3] == 7'(32 + j);
    end
  end

  assign known = global_space ? (cmd_addr[7:3] == 5'd0 && offset != 3'd7) : (|domain_select);
  assign read_only = global_space ? (offset == ADDRESS_ID || offset == ADDRESS_BUSY_LOW || offset == ADDRESS_BUSY_HIGH) : (offset == OFFSET_DOMAIN_STATUS);
  assign command_error = ~known | (cmd_write & read_only);
  assign global_write = cmd_valid & cmd_write & ~command_error & global_space;
  assign domain_write = cmd_valid & cmd_write & ~command_error & ~global_space;
  assign commit_start = domain_write & (offset == OFFSET_CONTROL);

  // Command state for the later cycles
  logic               command_global;
  logic               command_write;
  logic               command_failed;
  logic [2:0]         command_offset;
  logic               command_enable;
  logic [2:0]         command_slot;
  logic [GROUPS-1:0]  command_group;
  logic [DOMAINS-1:0] command_select;
  logic [SLOTS-1:0]   select_wide;
  logic [GROUPS-1:0]  domain_group;

  assign select_wide = SLOTS'(domain_select);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      domain_group[g] = |select_wide[8 * g +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      command_global <= 1'b0;
      command_write  <= 1'b0;
      command_failed <= 1'b0;
      command_offset <= '0;
      command_enable <= 1'b0;
      command_slot   <= '0;
      command_group  <= '0;
      command_select <= '0;
    end else if (cmd_valid) begin
      command_global <= global_space;
      command_write  <= cmd_write;
      command_failed <= command_error;
      command_offset <= offset;
      command_enable <= cmd_wdata[0];
      command_slot   <= cmd_addr[5:3];
      command_group  <= domain_group;
      command_select <= domain_select;
    end
  end

  // Global registers
  logic [5:0] status;
  logic [5:0] status_clear;
  logic       refused;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      agent_id    <= '0;
      retry_limit <= 4'd3;
    end else if (global_write) begin
      if (offset == ADDRESS_AGENT_ID) begin
        agent_id <= cmd_wdata[5:0];
      end
      if (offset == ADDRESS_RETRY_LIMIT) begin
        retry_limit <= cmd_wdata[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tx_credit_add_valid <= 1'b0;
      tx_credit_add       <= '0;
    end else begin
      tx_credit_add_valid <= global_write & (offset == ADDRESS_LINK_TX_CREDIT);
      if (global_write & (offset == ADDRESS_LINK_TX_CREDIT)) begin
        tx_credit_add[0] <= cmd_wdata[7:0];
        tx_credit_add[1] <= cmd_wdata[15:8];
      end
    end
  end

  // A set pulse wins over a clear in the same cycle, so no event is lost.
  assign status_clear = (global_write && offset == ADDRESS_STATUS) ? cmd_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (refused) begin
        status[STATUS_COMMIT_REFUSED] <= 1'b1;
      end
    end
  end

  // Domain registers
  logic [DOMAINS-1:0][35:0] shadow_base;
  logic [DOMAINS-1:0][35:0] shadow_limit;
  logic [DOMAINS-1:0][5:0]  shadow_target;
  logic [DOMAINS-1:0]       range_nonempty;
  logic                     commit;
  logic                     new_nonempty;

  // Each domain's shadow set and its active copy sit behind clock gates of
  // their own. Both enables include the reset, because the registers take it
  // synchronously and need a clock edge while it is asserted.
  for (genvar j = 0; j < DOMAINS; j++) begin : g_domain
    logic        shadow_clock;
    logic [35:0] base;
    logic [35:0] limit;
    logic [5:0]  target;
    logic [7:0]  eack_limit;

    mha_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (~core_rst_n | (domain_write & domain_select[j])),
      .test_mode (test_mode),
      .gated_clk (shadow_clock)
    );

    always_ff @(posedge shadow_clock) begin
      if (!core_rst_n) begin
        base       <= '0;
        limit      <= '0;
        target     <= '0;
        eack_limit <= 8'd8;
      end else begin
        case (offset)
          OFFSET_BASE_LOW:   base[19:0]   <= cmd_wdata[31:12];
          OFFSET_BASE_HIGH:  base[35:20]  <= cmd_wdata[15:0];
          OFFSET_LIMIT_LOW:  limit[19:0]  <= cmd_wdata[31:12];
          OFFSET_LIMIT_HIGH: limit[35:20] <= cmd_wdata[15:0];
          OFFSET_TARGET:     target       <= cmd_wdata[5:0];
          OFFSET_EACK_LIMIT: eack_limit   <= cmd_wdata[7:0];
          default:           ;
        endcase
      end
    end

    assign shadow_base[j] = base;
    assign shadow_limit[j] = limit;
    assign shadow_target[j] = target;
    assign domain_eack_limit[j] = eack_limit;

    // Commit copy
    logic        active_clock;
    logic        active_enable;
    logic [35:0] active_base;
    logic [35:0] active_limit;
    logic [5:0]  active_target;
    logic        active_nonempty;

    mha_clock_gate u_active_gate (
      .clk       (clk),
      .enable    (~core_rst_n | (commit & command_select[j])),
      .test_mode (test_mode),
      .gated_clk (active_clock)
    );

    always_ff @(posedge active_clock) begin
      if (!core_rst_n) begin
        active_enable   <= 1'b0;
        active_base     <= '0;
        active_limit    <= '0;
        active_target   <= '0;
        active_nonempty <= 1'b1;
      end else begin
        active_enable   <= command_enable;
        active_base     <= base;
        active_limit    <= limit;
        active_target   <= target;
        active_nonempty <= new_nonempty;
      end
    end

    assign domain_enable[j] = active_enable;
    assign domain_base[j] = active_base;
    assign domain_limit[j] = active_limit;
    assign domain_target[j] = active_target;
    assign range_nonempty[j] = active_nonempty;
  end

  // Addressed domain, captured with the command
  logic [35:0] select_base;
  logic [35:0] select_limit;
  logic [5:0]  select_target;
  logic [7:0]  select_eack_limit;
  logic        select_enable;
  logic        select_busy;
  logic [7:0]  select_eack_count;

  always_comb begin
    select_base       = '0;
    select_limit      = '0;
    select_target     = '0;
    select_eack_limit = '0;
    select_enable     = 1'b0;
    select_busy       = 1'b0;
    select_eack_count = '0;
    for (int j = 0; j < DOMAINS; j++) begin
      select_base       = select_base | (shadow_base[j] & {36{domain_select[j]}});
      select_limit      = select_limit | (shadow_limit[j] & {36{domain_select[j]}});
      select_target     = select_target | (shadow_target[j] & {6{domain_select[j]}});
      select_eack_limit = select_eack_limit | (domain_eack_limit[j] & {8{domain_select[j]}});
      select_enable     = select_enable | (domain_enable[j] & domain_select[j]);
      select_busy       = select_busy | (busy[j] & domain_select[j]);
      select_eack_count = select_eack_count | (domain_eack_count[j] & {8{domain_select[j]}});
    end
  end

  logic [35:0] read_base;
  logic [35:0] read_limit;
  logic [5:0]  read_target;
  logic [7:0]  read_eack_limit;
  logic        read_enable;
  logic        read_busy;
  logic [7:0]  read_eack_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_base       <= '0;
      read_limit      <= '0;
      read_target     <= '0;
      read_eack_limit <= '0;
      read_enable     <= 1'b0;
      read_busy       <= 1'b0;
      read_eack_count <= '0;
    end else if (cmd_valid) begin
      read_base       <= select_base;
      read_limit      <= select_limit;
      read_target     <= select_target;
      read_eack_limit <= select_eack_limit;
      read_enable     <= select_enable;
      read_busy       <= select_busy;
      read_eack_count <= select_eack_count;
    end
  end

  // Read word
  logic [47:0] busy_wide;
  logic [31:0] read_word;

  assign busy_wide = 48'(busy);

  always_comb begin
    read_word = '0;
    if (command_global) begin
      case (command_offset)
        ADDRESS_ID:             read_word = {16'd0, VERSION, 8'(DOMAINS)};
        ADDRESS_AGENT_ID:       read_word = {26'd0, agent_id};
        ADDRESS_RETRY_LIMIT:    read_word = {28'd0, retry_limit};
        ADDRESS_LINK_TX_CREDIT: read_word = {16'd0, tx_credit_count[1], tx_credit_count[0]};
        ADDRESS_STATUS:         read_word = {26'd0, status};
        ADDRESS_BUSY_LOW:       read_word = busy_wide[31:0];
        ADDRESS_BUSY_HIGH:      read_word = {16'd0, busy_wide[47:32]};
        default:                read_word = '0;
      endcase
    end else begin
      case (command_offset)
        OFFSET_BASE_LOW:      read_word = {read_base[19:0], 12'd0};
        OFFSET_BASE_HIGH:     read_word = {16'd0, read_base[35:20]};
        OFFSET_LIMIT_LOW:     read_word = {read_limit[19:0], 12'd0};
        OFFSET_LIMIT_HIGH:    read_word = {16'd0, read_limit[35:20]};
        OFFSET_TARGET:        read_word = {26'd0, read_target};
        OFFSET_EACK_LIMIT:    read_word = {24'd0, read_eack_limit};
        OFFSET_CONTROL:       read_word = {31'd0, read_enable};
        OFFSET_DOMAIN_STATUS: read_word = {16'd0, read_eack_count, 7'd0, read_busy};
      endcase
    end
  end

  // Commit check, one group of eight domains a cycle. The group is a one-hot
  // register, zero outside the check, so no decode sits on the wide selects.
  logic [GROUPS-1:0]      group_select;
  logic [SLOTS-1:0][35:0] slot_base;
  logic [SLOTS-1:0][35:0] slot_limit;
  logic [SLOTS-1:0][5:0]  slot_target;
  logic [SLOTS-1:0]       slot_enable;
  logic [SLOTS-1:0]       slot_nonempty;
  logic [7:0][35:0]       group_base;
  logic [7:0][35:0]       group_limit;
  logic [7:0][5:0]        group_target;
  logic [7:0]             group_enable;
  logic [7:0]             group_nonempty;
  logic [7:0]             group_overlap;
  logic [DOMAINS-1:0]     overlap;
  logic                   own_change;
  logic                   change;
  logic                   last_group;

  always_comb begin
    slot_base     = '0;
    slot_limit    = '0;
    slot_target   = '0;
    slot_enable   = '0;
    slot_nonempty = '0;
    for (int j = 0; j < DOMAINS; j++) begin
      slot_base[j]     = domain_base[j];
      slot_limit[j]    = domain_limit[j];
      slot_target[j]   = domain_target[j];
      slot_enable[j]   = domain_enable[j];
      slot_nonempty[j] = range_nonempty[j];
    end
  end

  always_comb begin
    group_base     = '0;
    group_limit    = '0;
    group_target   = '0;
    group_enable   = '0;
    group_nonempty = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        group_base[i]     = group_base[i] | (slot_base[8 * g + i] & {36{group_select[g]}});
        group_limit[i]    = group_limit[i] | (slot_limit[8 * g + i] & {36{group_select[g]}});
        group_target[i]   = group_target[i] | (slot_target[8 * g + i] & {6{group_select[g]}});
        group_enable[i]   = group_enable[i] | (slot_enable[8 * g + i] & group_select[g]);
        group_nonempty[i] = group_nonempty[i] | (slot_nonempty[8 * g + i] & group_select[g]);
      end
    end
  end

  // An empty range (base above limit) covers no page, so it overlaps nothing.
  assign new_nonempty = read_base <= read_limit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      group_overlap[i] = group_nonempty[i] & new_nonempty & (read_base <= group_limit[i]) & (group_base[i] <= read_limit);
    end
  end

  assign own_change = {group_base[command_slot], group_limit[command_slot], group_target[command_slot], group_enable[command_slot]} != {read_base, read_limit, read_target, command_enable};
  assign last_group = group_select[GROUPS-1];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      group_select <= '0;
      overlap      <= '0;
      change       <= 1'b0;
    end else begin
      group_select <= {group_select[GROUPS-2:0], commit_start};
      for (int j = 0; j < DOMAINS; j++) begin
        if (group_select[j / 8]) begin
          overlap[j] <= group_overlap[j % 8];
        end
      end
      if (|(group_select & command_group)) begin
        change <= own_change;
      end
    end
  end

  // Decision on the busy bits of this cycle. The range decoder is held in
  // this cycle, because a request decoded against the old ranges now would
  // be counted only from the next cycle, after the commit.
  logic own_busy;
  logic other_conflict;

  assign decode_hold = phase == DECIDE;
  assign own_busy = |(busy & command_select);
  assign other_conflict = |(overlap & domain_enable & busy & ~command_select);
  assign refused = (phase == DECIDE) & ((own_busy & change) | (command_enable & other_conflict));
  assign commit = (phase == DECIDE) & ~refused;

  // Sequence and answer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase      <= IDLE;
      resp_valid <= 1'b0;
      resp_rdata <= '0;
      resp_error <= 1'b0;
    end else begin
      resp_valid <= 1'b0;
      case (phase)
        IDLE: begin
          if (commit_start) begin
            phase <= SCAN;
          end else if (cmd_valid) begin
            phase <= ANSWER;
          end
        end
        ANSWER: begin
          phase      <= IDLE;
          resp_valid <= 1'b1;
          resp_rdata <= (command_write | command_failed) ? 32'd0 : read_word;
          resp_error <= command_failed;
        end
        SCAN: begin
          if (last_group) begin
            phase <= DECIDE;
          end
        end
        DECIDE: begin
          phase      <= IDLE;
          resp_valid <= 1'b1;
          resp_rdata <= 32'd0;
          resp_error <= refused;
        end
      endcase
    end
  end

endmodule
