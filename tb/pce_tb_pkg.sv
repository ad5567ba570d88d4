// Testbench types and reference functions
package pce_tb_pkg;

  // Block registers
  localparam int unsigned REG_ID             = 32'h0000;
  localparam int unsigned REG_CTRL           = 32'h0004;
  localparam int unsigned REG_TIME_INC_FRAC  = 32'h0008;
  localparam int unsigned REG_TIME_INC_NS    = 32'h000C;
  localparam int unsigned REG_TIME_LOAD_FRAC = 32'h0010;
  localparam int unsigned REG_TIME_LOAD_NS   = 32'h0014;
  localparam int unsigned REG_TIME_CMD       = 32'h0018;
  localparam int unsigned REG_TIME_NOW_FRAC  = 32'h0020;
  localparam int unsigned REG_TIME_NOW_NS    = 32'h0024;
  localparam int unsigned REG_BUS_ERRORS     = 32'h0030;

  // Port registers, offsets from the port window
  localparam int unsigned PORT_BASE          = 32'h1000;
  localparam int unsigned PORT_STRIDE        = 32'h0400;
  localparam int unsigned P_DATA_BASE        = 32'h000;
  localparam int unsigned P_DATA_PAGES       = 32'h004;
  localparam int unsigned P_DATA_READ        = 32'h008;
  localparam int unsigned P_RECORD_BASE      = 32'h00C;
  localparam int unsigned P_RECORD_SLOTS     = 32'h010;
  localparam int unsigned P_RECORD_READ      = 32'h014;
  localparam int unsigned P_MAX_LENGTH       = 32'h100;
  localparam int unsigned P_FILTER_DEFAULT   = 32'h104;
  localparam int unsigned P_DATA_WRITE       = 32'h108;
  localparam int unsigned P_RECORD_WRITE     = 32'h10C;
  localparam int unsigned P_FRAMES_SEEN      = 32'h110;
  localparam int unsigned P_FRAMES_FILTERED  = 32'h114;
  localparam int unsigned P_FRAMES_NO_SLOT   = 32'h118;
  localparam int unsigned P_FRAMES_OVERFLOW  = 32'h11C;
  localparam int unsigned P_FRAMES_TRUNCATED = 32'h120;
  localparam int unsigned P_FRAMES_DONE      = 32'h124;
  localparam int unsigned P_REWRITES_LOST    = 32'h128;
  localparam int unsigned P_PORT_STATUS      = 32'h12C;
  localparam int unsigned P_REWRITES_ANSWERED = 32'h130;
  localparam int unsigned P_RULE_CTRL        = 32'h200;
  localparam int unsigned P_RULE_VALUE_HI    = 32'h204;
  localparam int unsigned P_RULE_VALUE_LO    = 32'h208;
  localparam int unsigned P_RULE_MASK_HI     = 32'h20C;
  localparam int unsigned P_RULE_MASK_LO     = 32'h210;
  localparam int unsigned RULE_STRIDE        = 32'h20;

  localparam int NUM_PORTS = 4;
  localparam int NUM_RULES = 8;
  localparam int unsigned ID_VALUE = 32'h50434531;
  localparam longint unsigned TIME_INC_RESET = 64'h7_8000_0000;
  localparam int MAX_LENGTH_RESET = 1536;

  // Ring opcodes and status bits
  localparam byte unsigned NODE = 8'h1;
  localparam byte unsigned OP_WRITE = 8'h1;
  localparam byte unsigned OP_READ  = 8'h2;
  localparam byte unsigned OP_FETCH = 8'h3;
  localparam int ST_ACCEPTED   = 0;
  localparam int ST_BUSY       = 1;
  localparam int ST_NOT_READY  = 2;
  localparam int ST_DATA_VALID = 3;

  // Frame outcomes
  localparam int OUT_FREE     = -1;
  localparam int OUT_WRITTEN  = 0;
  localparam int OUT_FILTERED = 1;
  localparam int OUT_NO_SLOT  = 2;
  localparam int OUT_OVERFLOW = 3;

  // Burst kinds
  localparam int KIND_DATA    = 0;
  localparam int KIND_POST    = 1;
  localparam int KIND_REWRITE = 2;
  localparam int KIND_STRAY   = 3;

  function automatic int unsigned port_reg(int port, int unsigned offset);
    return PORT_BASE + port * PORT_STRIDE + offset;
  endfunction

  function automatic int unsigned rule_reg(int port, int rule, int unsigned offset);
    return PORT_BASE + port * PORT_STRIDE + rule * RULE_STRIDE + offset;
  endfunction

  // Run the reflected CRC-32 over a byte string, without the final inversion
  function automatic bit [31:0] crc_register(const ref byte unsigned bytes[$], input int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= {24'h0, bytes[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  // Append the FCS, least significant byte first on the bytes
  function automatic void append_fcs(ref byte unsigned bytes[$]);
    bit [31:0] fcs = ~crc_register(bytes, bytes.size());
    for (int i = 0; i < 4; i++)
      bytes.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic bit fcs_bad(const ref byte unsigned bytes[$], input int count);
    return crc_register(bytes, count) != 32'hDEBB_20E3;
  endfunction

  // Rule set of one port as its register values
  class pce_tb_rules;
    bit [31:0] ctrl [NUM_RULES];
    bit [47:0] value [NUM_RULES];
    bit [47:0] mask [NUM_RULES];
    bit        default_accept = 1'b1;

    function pce_tb_rules copy();
      pce_tb_rules c = new();
      c.ctrl = ctrl;
      c.value = value;
      c.mask = mask;
      c.default_accept = default_accept;
      return c;
    endfunction

    // Apply a register write, and return 0 for an address outside the filter
    function bit write(int unsigned offset, bit [31:0] data);
      int rule;
      int unsigned field;
      if (offset == P_FILTER_DEFAULT) begin
        default_accept = data[0];
        return 1'b1;
      end
      if (offset < P_RULE_CTRL || offset >= P_RULE_CTRL + NUM_RULES * RULE_STRIDE)
        return 1'b0;
      rule = (offset - P_RULE_CTRL) / RULE_STRIDE;
      field = (offset - P_RULE_CTRL) % RULE_STRIDE;
      case (field)
        'h00: ctrl[rule] = data & 32'h1F03;
        'h04: value[rule][47:32] = data[15:0];
        'h08: value[rule][31:0] = data;
        'h0C: mask[rule][47:32] = data[15:0];
        'h10: mask[rule][31:0] = data;
        default: return 1'b0;
      endcase
      return 1'b1;
    endfunction

    // Verdict over the received bytes: {accept, hit, rule}
    function bit [5:0] verdict(const ref byte unsigned bytes[$], input int length);
      for (int r = 0; r < NUM_RULES; r++) begin
        int k = ctrl[r][12:8];
        bit [47:0] field;
        if (!ctrl[r][0] || k > 29 || 2 * k + 5 >= length)
          continue;
        for (int i = 0; i < 6; i++)
          field[47 - 8*i -: 8] = bytes[2*k + i];
        if (((field ^ value[r]) & mask[r]) == 48'h0)
          return {ctrl[r][1], 1'b1, 4'(r)};
      end
      return {default_accept, 1'b0, 4'h0};
    endfunction
  endclass

  // One frame on a MAC port, with what the bench saw happen to it
  class pce_tb_frame;
    int port;
    int index;
    byte unsigned bytes [$];
    int gap;
    int stray;
    int error_word = -1;
    bit no_eof;
    bit spread;
    int pace_first;
    int pace_second;
    longint not_before;
    int expect_outcome = OUT_FREE;
    int expect_length;
    int expect_offset;
    int expect_status;
    bit may_overflow;
    bit may_no_slot;
    bit may_truncate;

    // Set when the SOF is presented
    longint sof_cycle = -1;
    longint end_cycle = -1;
    int epoch;
    int words;
    int rx_length;
    int max_length;
    bit fcs_error;
    bit runt;
    bit mac_error;
    bit truncated;
    int rules_low;
    int rules_high;
    int rings;

    // Set by the scoreboard
    bit posted;
    bit done;
    bit skipped;
    bit lost;
    bit [127:0] post_beat;
    bit [127:0] done_beat;
    longint slot_abs;
    longint start_abs;
    int post_burst;
    int outcome = OUT_FREE;

    function int word_count();
      return (bytes.size() + 3) / 4;
    endfunction
  endclass

  // One AXI write burst as the host memory saw it
  class pce_tb_burst;
    int id;
    bit [39:0] addr;
    int beats;
    longint aw_valid_cycle;
    longint aw_cycle;
    longint last_w_cycle = -1;
    longint b_cycle = -1;
    bit [1:0] resp;
    bit error_written;
    int hold;
    int kind = KIND_STRAY;
    int port = -1;
    longint abs_line;
    bit [127:0] data [$];
  endclass

  // Record fields as text
  function automatic string rec_text(bit [127:0] r);
    return $sformatf("stamp=%0h len=%0d off=%0h done=%0b phase=%0b fcs=%0b runt=%0b trunc=%0b mac=%0b host=%0b hit=%0b rule=%0d zero=%0h/%0h",
                     r[63:0], r[79:64], r[103:80], r[112], r[113], r[114], r[115], r[116], r[117],
                     r[118], r[119], r[123:120], r[111:104], r[127:124]);
  endfunction

endpackage
