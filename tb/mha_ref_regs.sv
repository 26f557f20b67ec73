// Reference model of the register file
`timescale 1ns/1ps
package mha_ref_regs_pkg;
  import mha_tb_pkg::*;

  class mha_ref_regs;
    int domains = 32;

    // globals
    bit [5:0]  agent_id;
    bit [3:0]  retry_limit;
    bit [5:0]  status;

    // shadow and live domain fields
    bit [19:0] base_low[MAX_DOMAINS];
    bit [15:0] base_high[MAX_DOMAINS];
    bit [19:0] limit_low[MAX_DOMAINS];
    bit [15:0] limit_high[MAX_DOMAINS];
    bit [5:0]  target[MAX_DOMAINS];
    bit [7:0]  eack_limit[MAX_DOMAINS];
    bit [35:0] active_base[MAX_DOMAINS];
    bit [35:0] active_limit[MAX_DOMAINS];
    bit [5:0]  active_target[MAX_DOMAINS];
    bit        active_enable[MAX_DOMAINS];

    // A write ended by a register-port reset may or may not have landed
    bit [31:0] maybe_value[bit [9:0]];

    function new();
      reset();
    endfunction

    function void reset();
      agent_id = 0;
      retry_limit = 3;
      status = 0;
      for (int d = 0; d < MAX_DOMAINS; d++) begin
        base_low[d] = 0;
        base_high[d] = 0;
        limit_low[d] = 0;
        limit_high[d] = 0;
        target[d] = 0;
        eack_limit[d] = 8;
        active_base[d] = 0;
        active_limit[d] = 0;
        active_target[d] = 0;
        active_enable[d] = 0;
      end
      maybe_value.delete();
    endfunction

    function int decode(bit [35:0] page);
      for (int d = 0; d < domains; d++)
        if (active_enable[d] && page >= active_base[d] && page <= active_limit[d])
          return d;
      return -1;
    endfunction

    function bit overlaps(bit [35:0] base_a, bit [35:0] limit_a, bit [35:0] base_b,
                          bit [35:0] limit_b);
      if (base_a > limit_a || base_b > limit_b)
        return 0;
      return base_a <= limit_b && base_b <= limit_a;
    endfunction

    // Register read value as far as the register file alone decides it
    function bit [31:0] read_value(bit [9:0] address, bit [MAX_DOMAINS-1:0] busy,
                                   bit [7:0] eack_count[MAX_DOMAINS], bit [15:0] tx_credit);
      int d;
      int offset;
      if (address < 10'h100) begin
        case (address)
          REG_ID: return {16'h0, 8'h01, 8'(domains)};
          REG_AGENT_ID: return {26'h0, agent_id};
          REG_RETRY_LIMIT: return {28'h0, retry_limit};
          REG_LINK_TX_CREDIT: return {16'h0, tx_credit};
          REG_STATUS: return {26'h0, status};
          REG_BUSY_LOW: return busy[31:0];
          REG_BUSY_HIGH: return {16'h0, busy[47:32]};
          default: return 0;
        endcase
      end
      d = (int'(address) - 'h100) / 8;
      offset = int'(address) % 8;
      if (d >= domains)
        return 0;
      case (offset)
        DOM_BASE_LOW: return {base_low[d], 12'h0};
        DOM_BASE_HIGH: return {16'h0, base_high[d]};
        DOM_LIMIT_LOW: return {limit_low[d], 12'h0};
        DOM_LIMIT_HIGH: return {16'h0, limit_high[d]};
        DOM_TARGET: return {26'h0, target[d]};
        DOM_EACK_LIMIT: return {24'h0, eack_limit[d]};
        DOM_CONTROL: return {31'h0, active_enable[d]};
        default: return {16'h0, eack_count[d], 7'h0, busy[d]};
      endcase
    endfunction

    function bit exists(bit [9:0] address);
      if (address < 10'h100)
        return address <= REG_BUSY_HIGH;
      return (int'(address) - 'h100) / 8 < domains;
    endfunction

    function bit writable(bit [9:0] address);
      if (!exists(address))
        return 0;
      if (address < 10'h100)
        return !(address inside {REG_ID, REG_BUSY_LOW, REG_BUSY_HIGH});
      return (int'(address) % 8) != DOM_STATUS;
    endfunction

    // Apply a write and return the reg_error that the port must give
    function bit write(bit [9:0] address, bit [31:0] data, bit [MAX_DOMAINS-1:0] busy);
      int d;
      int offset;
      if (!writable(address))
        return 1;
      maybe_value.delete(address);
      if (address < 10'h100) begin
        case (address)
          REG_AGENT_ID: agent_id = data[5:0];
          REG_RETRY_LIMIT: retry_limit = data[3:0];
          REG_STATUS: status &= ~data[5:0];
          default: ;
        endcase
        return 0;
      end
      d = (int'(address) - 'h100) / 8;
      offset = int'(address) % 8;
      case (offset)
        DOM_BASE_LOW: base_low[d] = data[31:12];
        DOM_BASE_HIGH: base_high[d] = data[15:0];
        DOM_LIMIT_LOW: limit_low[d] = data[31:12];
        DOM_LIMIT_HIGH: limit_high[d] = data[15:0];
        DOM_TARGET: target[d] = data[5:0];
        DOM_EACK_LIMIT: eack_limit[d] = data[7:0];
        DOM_CONTROL: return commit(d, data[0], busy);
        default: ;
      endcase
      return 0;
    endfunction

    function bit commit_refused(int d, bit enable, bit [MAX_DOMAINS-1:0] busy);
      bit [35:0] base = {base_high[d], base_low[d]};
      bit [35:0] limit = {limit_high[d], limit_low[d]};
      bit change = base != active_base[d] || limit != active_limit[d] ||
                   target[d] != active_target[d] || enable != active_enable[d];
      if (busy[d] && change)
        return 1;
      if (enable)
        for (int e = 0; e < domains; e++)
          if (e != d && active_enable[e] && busy[e] &&
              overlaps(base, limit, active_base[e], active_limit[e]))
            return 1;
      return 0;
    endfunction

    function bit commit(int d, bit enable, bit [MAX_DOMAINS-1:0] busy);
      if (commit_refused(d, enable, busy)) begin
        status[ST_COMMIT_REFUSED] = 1;
        return 1;
      end
      active_base[d] = {base_high[d], base_low[d]};
      active_limit[d] = {limit_high[d], limit_low[d]};
      active_target[d] = target[d];
      active_enable[d] = enable;
      return 0;
    endfunction

    // The write was cut by a register-port reset: the next read takes either value
    function void write_cut(bit [9:0] address, bit [31:0] data,
                            bit [MAX_DOMAINS-1:0] busy, bit [7:0] eack_count[MAX_DOMAINS]);
      bit [31:0] previous = read_value(address, busy, eack_count, 16'h0);
      void'(write(address, data, busy));
      maybe_value[address] = previous;
    endfunction

    // After a read of a cut write, follow whichever value the design holds
    function bit settle(bit [9:0] address, bit [31:0] seen, bit [31:0] expected);
      bit [31:0] other;
      if (!maybe_value.exists(address))
        return seen == expected;
      other = maybe_value[address];
      maybe_value.delete(address);
      if (seen == expected)
        return 1;
      if (seen != other)
        return 0;
      void'(write(address, seen, '0));
      return 1;
    endfunction
  endclass

endpackage
