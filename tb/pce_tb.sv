// Matamata-PCE top-level testbench
`timescale 1ns/1ps

module pce_tb;
  import pce_tb_pkg::*;

  // Clocks and resets
  real    core_period = 7.5;
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint reset_release_cycle = 0;
  bit     in_core_reset = 1'b1;
  int     epoch = 0;
  string  test_name = "";
  int     errors = 0;
  int     watchdog_us = 3000;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Run the ring clock 0.2% slow and out of phase so that its edges sweep the core cycle
  initial begin
    #13.37;
    forever #20.04 ring_clk = ~ring_clk;
  end

  // Each reset ends two edges after its pin rises, through the two-flop synchronizer
  localparam int RESET_SYNC_STAGES = 2;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Device under test
  logic        mac_valid [NUM_PORTS];
  logic        mac_sof   [NUM_PORTS];
  logic        mac_eof   [NUM_PORTS];
  logic [1:0]  mac_bytes [NUM_PORTS];
  logic        mac_error [NUM_PORTS];
  logic [31:0] mac_data  [NUM_PORTS];

  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [39:0]  axi_awaddr;
  logic [3:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [127:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = 2'b00;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_drive_valid = 1'b0;
  logic [7:0]  ring_drive_data = 8'h00;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [19:0] scan_out;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      mac_valid[p] = 1'b0;
      mac_sof[p] = 1'b0;
      mac_eof[p] = 1'b0;
      mac_bytes[p] = 2'd0;
      mac_error[p] = 1'b0;
      mac_data[p] = 32'h0;
    end
  end

  pce_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .mac0_valid     (mac_valid[0]),
    .mac0_sof       (mac_sof[0]),
    .mac0_eof       (mac_eof[0]),
    .mac0_bytes     (mac_bytes[0]),
    .mac0_error     (mac_error[0]),
    .mac0_data      (mac_data[0]),
    .mac1_valid     (mac_valid[1]),
    .mac1_sof       (mac_sof[1]),
    .mac1_eof       (mac_eof[1]),
    .mac1_bytes     (mac_bytes[1]),
    .mac1_error     (mac_error[1]),
    .mac1_data      (mac_data[1]),
    .mac2_valid     (mac_valid[2]),
    .mac2_sof       (mac_sof[2]),
    .mac2_eof       (mac_eof[2]),
    .mac2_bytes     (mac_bytes[2]),
    .mac2_error     (mac_error[2]),
    .mac2_data      (mac_data[2]),
    .mac3_valid     (mac_valid[3]),
    .mac3_sof       (mac_sof[3]),
    .mac3_eof       (mac_eof[3]),
    .mac3_bytes     (mac_bytes[3]),
    .mac3_error     (mac_error[3]),
    .mac3_data      (mac_data[3]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Register shadow and host ring set-up

  bit [31:0]  shadow [int unsigned];
  bit [39:0]  data_base_addr [NUM_PORTS];
  int         data_lines [NUM_PORTS];
  bit [39:0]  record_base_addr [NUM_PORTS];
  int         record_slots [NUM_PORTS];
  bit         port_enabled [NUM_PORTS];
  int         max_length [NUM_PORTS];
  longint     bus_errors_model;

  // Rule set versions of each port, with the cycles that bound when each took effect
  pce_tb_rules rules_hist [NUM_PORTS][$];
  longint      rules_issue [NUM_PORTS][$];
  longint      rules_confirm [NUM_PORTS][$];

  // Time base model
  localparam int TIME_RESET = 0;
  localparam int TIME_UNKNOWN = 1;
  localparam int TIME_ANCHOR = 2;
  int              time_mode = TIME_RESET;
  int              reset_delay = -1;
  longint          anchor_cycle;
  longint unsigned anchor_value;
  longint unsigned time_inc = TIME_INC_RESET;
  longint unsigned time_inc_shadow = TIME_INC_RESET;

  // Return the mask of writable bits, or 0 for a register that is not read/write
  function automatic bit [31:0] rw_mask(int unsigned address);
    int unsigned a = address & 32'hFFFC;
    int unsigned offset;
    case (a)
      REG_CTRL: return 32'hF;
      REG_TIME_INC_FRAC, REG_TIME_INC_NS, REG_TIME_LOAD_FRAC, REG_TIME_LOAD_NS: return 32'hFFFF_FFFF;
      default: ;
    endcase
    if (a < PORT_BASE || a >= PORT_BASE + NUM_PORTS * PORT_STRIDE)
      return 32'h0;
    offset = (a - PORT_BASE) % PORT_STRIDE;
    case (offset)
      P_DATA_BASE, P_RECORD_BASE: return 32'h0FFF_FFFF;
      P_DATA_PAGES: return 32'h0000_0FFF;
      P_DATA_READ: return 32'h00FF_FFF0;
      P_RECORD_SLOTS, P_RECORD_READ: return 32'h0000_FFFF;
      P_MAX_LENGTH: return 32'h0000_3FFC;
      P_FILTER_DEFAULT: return 32'h1;
      default: ;
    endcase
    if (offset >= P_RULE_CTRL && offset < P_RULE_CTRL + NUM_RULES * RULE_STRIDE) begin
      case ((offset - P_RULE_CTRL) % RULE_STRIDE)
        'h00: return 32'h1F03;
        'h04, 'h0C: return 32'hFFFF;
        'h08, 'h10: return 32'hFFFF_FFFF;
        default: ;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit [31:0] reset_value(int unsigned address);
    int unsigned a = address & 32'hFFFC;
    int unsigned offset;
    case (a)
      REG_ID: return ID_VALUE;
      REG_TIME_INC_FRAC: return 32'h8000_0000;
      REG_TIME_INC_NS: return 32'd7;
      default: ;
    endcase
    if (a < PORT_BASE || a >= PORT_BASE + NUM_PORTS * PORT_STRIDE)
      return 32'h0;
    offset = (a - PORT_BASE) % PORT_STRIDE;
    case (offset)
      P_MAX_LENGTH: return MAX_LENGTH_RESET;
      P_FILTER_DEFAULT: return 32'h1;
      P_RECORD_WRITE: return 32'h0001_0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_shadow();
    pce_tb_rules fresh;
    shadow.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      data_base_addr[p] = 40'h0;
      data_lines[p] = 0;
      record_base_addr[p] = 40'h0;
      record_slots[p] = 0;
      port_enabled[p] = 1'b0;
      max_length[p] = MAX_LENGTH_RESET;
      rules_hist[p].delete();
      rules_issue[p].delete();
      rules_confirm[p].delete();
      fresh = new();
      rules_hist[p].push_back(fresh);
      rules_issue[p].push_back(0);
      rules_confirm[p].push_back(0);
    end
    time_inc_shadow = TIME_INC_RESET;
    time_inc = TIME_INC_RESET;
    time_mode = TIME_RESET;
    bus_errors_model = 0;
  endfunction

  // Mark every earlier access as applied once a later one has been accepted
  function automatic void note_accept(longint when);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int v = 0; v < rules_confirm[p].size(); v++)
        if (rules_confirm[p][v] < 0)
          rules_confirm[p][v] = when;
  endfunction

  // Track what an accepted write changes in the block
  function automatic void note_write(int unsigned address, bit [31:0] data, longint issued);
    int unsigned a = address & 32'hFFFC;
    int p;
    int unsigned offset;
    if (rw_mask(a) != 0)
      shadow[a] = data & rw_mask(a);
    case (a)
      REG_CTRL:
        for (int i = 0; i < NUM_PORTS; i++)
          port_enabled[i] = data[i];
      REG_TIME_INC_FRAC: begin
        time_inc_shadow[31:0] = data;
        time_mode = TIME_UNKNOWN;
      end
      REG_TIME_INC_NS: begin
        time_inc_shadow[63:32] = data;
        time_mode = TIME_UNKNOWN;
      end
      REG_TIME_CMD:
        if (data[0])
          time_mode = TIME_UNKNOWN;
      REG_BUS_ERRORS:
        bus_errors_model = 0;
      default: ;
    endcase
    if (time_mode == TIME_UNKNOWN)
      time_inc = time_inc_shadow;
    if (a < PORT_BASE || a >= PORT_BASE + NUM_PORTS * PORT_STRIDE)
      return;
    p = (a - PORT_BASE) / PORT_STRIDE;
    offset = (a - PORT_BASE) % PORT_STRIDE;
    case (offset)
      P_DATA_BASE: begin
        data_base_addr[p] = {data[27:0], 12'h000};
        restart_rings(p, 1'b1, 1'b0);
      end
      P_DATA_PAGES: begin
        data_lines[p] = data[11:0] * 256;
        restart_rings(p, 1'b1, 1'b0);
      end
      P_RECORD_BASE: begin
        record_base_addr[p] = {data[27:0], 12'h000};
        restart_rings(p, 1'b0, 1'b1);
      end
      P_RECORD_SLOTS: begin
        record_slots[p] = data[15:0];
        restart_rings(p, 1'b0, 1'b1);
      end
      P_MAX_LENGTH: max_length[p] = data & 32'h3FFC;
      default: begin
        pce_tb_rules next = rules_hist[p][$].copy();
        if (next.write(offset, data)) begin
          rules_hist[p].push_back(next);
          rules_issue[p].push_back(issued);
          rules_confirm[p].push_back(-1);
        end
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard state, one epoch between core resets

  pce_tb_frame sent [NUM_PORTS][$];
  pce_tb_frame pending [NUM_PORTS][$];
  pce_tb_frame slot_frame [NUM_PORTS][longint];
  pce_tb_burst bursts [int];
  pce_tb_burst unclaimed [NUM_PORTS][$];
  int          line_owner [NUM_PORTS][int];
  bit [127:0]  memory [bit [35:0]];
  longint      data_next_abs [NUM_PORTS];
  int          data_next_line [NUM_PORTS];
  longint      post_next_abs [NUM_PORTS];
  longint      data_release_abs [NUM_PORTS];
  longint      record_release_abs [NUM_PORTS];
  longint      data_consumed_abs [NUM_PORTS];
  longint      record_consumed_abs [NUM_PORTS];
  bit          hold_data [NUM_PORTS];
  bit          hold_record [NUM_PORTS];
  int          done_count [NUM_PORTS];
  int          trunc_count [NUM_PORTS];
  int          done_latency_limit [NUM_PORTS];
  bit          may_overflow [NUM_PORTS];
  bit          may_no_slot [NUM_PORTS];
  bit          may_truncate [NUM_PORTS];
  int          frames_sent_total;
  int          frames_done_total;
  int          frames_filtered_total;

  function automatic void clear_epoch();
    for (int p = 0; p < NUM_PORTS; p++) begin
      foreach (sent[p][i])
        if (!sent[p][i].done)
          sent[p][i].lost = 1'b1;
      sent[p].delete();
      pending[p].delete();
      slot_frame[p].delete();
      unclaimed[p].delete();
      line_owner[p].delete();
      data_next_abs[p] = 0;
      data_next_line[p] = 0;
      post_next_abs[p] = 0;
      data_release_abs[p] = 0;
      record_release_abs[p] = 0;
      data_consumed_abs[p] = 0;
      record_consumed_abs[p] = 0;
      done_count[p] = 0;
      trunc_count[p] = 0;
    end
    bursts.delete();
    memory.delete();
    epoch++;
  endfunction

  // A write of a ring's base or size starts the port again at the ring's first line or slot
  int ring_setups [NUM_PORTS];

  function automatic void restart_rings(int p, bit data, bit record);
    if (data) begin
      ring_setups[p]++;
      data_next_abs[p] = 0;
      data_next_line[p] = 0;
      data_release_abs[p] = 0;
      data_consumed_abs[p] = 0;
      unclaimed[p].delete();
      line_owner[p].delete();
    end
    if (record) begin
      post_next_abs[p] = 0;
      record_release_abs[p] = 0;
      record_consumed_abs[p] = 0;
      slot_frame[p].delete();
    end
  endfunction

  function automatic longint unsigned expected_stamp(longint sof_cycle);
    longint m = sof_cycle - 1;
    if (time_mode == TIME_ANCHOR)
      return anchor_value + longint'(m - anchor_cycle) * time_inc;
    if (m - reset_release_cycle - reset_delay <= 0)
      return 0;
    return longint'(m - reset_release_cycle - reset_delay) * time_inc;
  endfunction

  function automatic bit time_known();
    return time_mode == TIME_ANCHOR || (time_mode == TIME_RESET && reset_delay >= 0);
  endfunction

  // Set the time model from the first record of a frame whose stamp is not yet predictable
  function automatic void calibrate(pce_tb_frame f, longint unsigned stamp);
    if (time_mode == TIME_RESET) begin
      longint delay;
      if (stamp % time_inc != 0) begin
        fail($sformatf("port %0d frame %0d: first stamp %0h is not a multiple of TIME_INC", f.port, f.index, stamp));
        return;
      end
      delay = (f.sof_cycle - 1 - reset_release_cycle) - longint'(stamp / time_inc);
      $display("note: time base counts from %0d cycles after core_rst_n rises", delay);
      if (delay != RESET_SYNC_STAGES)
        fail($sformatf("stamp of port %0d frame %0d puts the time base's zero %0d cycles after core_rst_n rises, not %0d",
                       f.port, f.index, delay, RESET_SYNC_STAGES));
      reset_delay = int'(delay);
    end else begin
      anchor_cycle = f.sof_cycle - 1;
      anchor_value = stamp;
      time_mode = TIME_ANCHOR;
      $display("note: time base anchored at %0h on port %0d frame %0d", stamp, f.port, f.index);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // MAC drivers

  pce_tb_frame send_queue [NUM_PORTS][$];
  pce_tb_frame drive_frame [NUM_PORTS];
  int          drive_word [NUM_PORTS];
  int          drive_gap [NUM_PORTS];
  int          drive_stray [NUM_PORTS];
  int          drive_tick [NUM_PORTS];
  int          drive_wait [NUM_PORTS];
  int          frame_index [NUM_PORTS];
  bit          idle_noise = 1'b0;
  longint      pace_next [NUM_PORTS];
  longint      pace_end [NUM_PORTS];
  longint      last_frame_end = 0;

  function automatic bit drivers_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (drive_frame[p] != null || send_queue[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Record what the block must do with a frame whose SOF is presented now
  function automatic void frame_started(pce_tb_frame f);
    int p = f.port;
    f.sof_cycle = cycle;
    f.epoch = epoch;
    f.words = f.word_count();
    f.rx_length = f.no_eof ? 4 * f.words : f.bytes.size();
    f.max_length = max_length[p];
    f.fcs_error = fcs_bad(f.bytes, f.rx_length);
    f.runt = f.rx_length < 64;
    f.mac_error = f.error_word >= 0;
    f.truncated = f.no_eof || f.rx_length > f.max_length;
    f.may_overflow |= may_overflow[p];
    f.may_no_slot |= may_no_slot[p];
    f.may_truncate |= may_truncate[p];
    f.lost = in_core_reset || !port_enabled[p];
    f.rings = ring_setups[p];
    sent[p].push_back(f);
    if (!f.lost)
      pending[p].push_back(f);
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pce_tb_frame f;
      bit [31:0] word;
      mac_valid[p] <= 1'b0;
      if (idle_noise) begin
        mac_sof[p] <= 1'($urandom);
        mac_eof[p] <= 1'($urandom);
        mac_bytes[p] <= 2'($urandom);
        mac_error[p] <= 1'($urandom);
        mac_data[p] <= $urandom;
      end else begin
        mac_sof[p] <= 1'b0;
        mac_eof[p] <= 1'b0;
        mac_bytes[p] <= 2'd0;
        mac_error[p] <= 1'b0;
        mac_data[p] <= 32'h0;
      end

      if (drive_frame[p] == null && send_queue[p].size() != 0 && send_queue[p][0].not_before <= cycle) begin
        drive_frame[p] = send_queue[p].pop_front();
        drive_word[p] = 0;
        drive_gap[p] = drive_frame[p].gap;
        drive_stray[p] = drive_frame[p].stray;
        drive_tick[p] = 0;
        drive_wait[p] = 0;
      end
      f = drive_frame[p];
      if (f == null)
        continue;

      // Send stray words, which belong to no frame, at the start of the gap
      if (drive_gap[p] > 0) begin
        if (drive_stray[p] > 0) begin
          mac_valid[p] <= 1'b1;
          mac_sof[p] <= 1'b0;
          mac_eof[p] <= 1'($urandom);
          mac_bytes[p] <= 2'($urandom);
          mac_error[p] <= 1'($urandom);
          mac_data[p] <= $urandom;
          drive_stray[p]--;
        end
        drive_gap[p]--;
        continue;
      end

      // Space the words of a paced frame pace_first and pace_second cycles apart in turn
      if (drive_wait[p] > 0) begin
        drive_wait[p]--;
        continue;
      end

      // Pace the words of a spread frame at line rate, one word every 128/75 cycles
      if (!f.spread || longint'(drive_tick[p]) * 75 >= longint'(drive_word[p]) * 128) begin
        for (int b = 0; b < 4; b++)
          word[8*b +: 8] = (4 * drive_word[p] + b < f.bytes.size()) ? f.bytes[4 * drive_word[p] + b] : 8'($urandom);
        if (drive_word[p] == 0)
          frame_started(f);
        mac_valid[p] <= 1'b1;
        mac_sof[p] <= drive_word[p] == 0;
        mac_data[p] <= word;
        mac_error[p] <= drive_word[p] == f.error_word;
        if (drive_word[p] == f.words - 1) begin
          mac_eof[p] <= !f.no_eof;
          mac_bytes[p] <= f.no_eof ? 2'd3 : 2'((f.bytes.size() - 1) % 4);
          f.end_cycle = cycle;
          last_frame_end = cycle;
          drive_frame[p] = null;
        end else begin
          mac_eof[p] <= 1'b0;
          mac_bytes[p] <= 2'd3;
          if (f.pace_first > 0)
            drive_wait[p] = ((drive_word[p] % 2 == 0) ? f.pace_first : f.pace_second) - 1;
        end
        drive_word[p]++;
      end
      drive_tick[p]++;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame construction

  function automatic pce_tb_frame new_frame(int port, int length, bit good_fcs = 1'b1,
                                            bit [47:0] dst = 48'h02_00_00_00_00_01,
                                            bit [47:0] src = 48'h02_00_00_00_00_02,
                                            bit [15:0] ethertype = 16'h0800);
    pce_tb_frame f = new();
    bit [7:0] header [14];
    f.port = port;
    for (int i = 0; i < 6; i++) begin
      header[i] = dst[47 - 8*i -: 8];
      header[6 + i] = src[47 - 8*i -: 8];
    end
    header[12] = ethertype[15:8];
    header[13] = ethertype[7:0];
    for (int i = 0; i < length - (good_fcs ? 4 : 0); i++)
      f.bytes.push_back(i < 14 ? header[i] : 8'($urandom));
    if (good_fcs)
      append_fcs(f.bytes);
    return f;
  endfunction

  // Queue a frame. At line rate its start follows the previous one by (length + 20) byte times of 32/75 cycles.
  function automatic void send(pce_tb_frame f, bit line_rate = 1'b1);
    int p = f.port;
    longint start;
    longint duration;
    f.index = frame_index[p]++;
    if (f.no_eof)
      while (f.bytes.size() % 4 != 0)
        f.bytes.push_back(8'h00);
    if (line_rate) begin
      start = (pace_next[p] + 74) / 75;
      f.gap = (start > pace_end[p]) ? int'(start - pace_end[p]) : 0;
      duration = f.spread ? (longint'(f.word_count() - 1) * 128 + 74) / 75 + 1 : f.word_count();
      pace_end[p] = pace_end[p] + f.gap + duration;
      pace_next[p] = pace_next[p] + longint'(f.bytes.size() + 20) * 32;
    end else begin
      pace_end[p] = pace_end[p] + f.gap + f.word_count();
      pace_next[p] = pace_end[p] * 75;
    end
    frames_sent_total++;
    send_queue[p].push_back(f);
  endfunction

  function automatic void pace_restart(int p);
    pace_next[p] = 0;
    pace_end[p] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Host memory: AXI4 write slave

  typedef struct {
    int port;
    int kind;
    int line;
    int skip;
    bit [1:0] resp;
  } inject_t;

  typedef struct {
    int port;
    int kind;
    int line;
    int cycles;
  } hold_t;

  int         awready_pct = 100;
  int         wready_pct = 100;
  int         b_latency_min = 1;
  int         b_latency_max = 4;
  int         burst_count = 0;
  pce_tb_burst w_queue [$];
  pce_tb_burst b_queue [$];
  longint     b_due [$];
  int         outstanding = 0;
  int         outstanding_peak = 0;
  bit         aw_hold = 1'b0;
  bit [39:0]  aw_hold_addr;
  bit [3:0]   aw_hold_len;
  bit         w_hold = 1'b0;
  bit [127:0] w_hold_data;
  bit         w_hold_last;
  longint     aw_valid_since = -1;
  longint     last_activity = 0;
  longint     w_beats_total = 0;
  longint     last_w_beat = 0;
  int         stall_limit = 0;
  bit         stall_reported = 1'b0;
  inject_t    injections [$];
  hold_t      b_holds [$];
  int         injected = 0;
  bit         injected_writes = 1'b0;
  bit         reset_outputs_checked = 1'b0;
  int         reset_low_edges = 0;
  bit         axi_reset_noise = 1'b0;
  longint     bready_rise = -1;

  // Return whether a burst writes the given data line or record slot of a port
  function automatic bit burst_hits(pce_tb_burst b, int port, int kind, int line);
    if (b.port != port || b.kind != kind)
      return 1'b0;
    if (kind == KIND_DATA)
      return line >= int'((b.addr - data_base_addr[port]) >> 4) && line < int'((b.addr - data_base_addr[port]) >> 4) + b.beats;
    return int'((b.addr - record_base_addr[port]) >> 4) == line;
  endfunction

  // Check a burst's address when its AW is taken, and find its ring
  function automatic void classify(pce_tb_burst b);
    bit [39:0] end_addr = b.addr + b.beats * 16;
    if (b.addr[3:0] != 4'h0)
      fail($sformatf("AWADDR %0h is not 16-byte aligned", b.addr));
    if (int'(b.addr[11:0]) + b.beats * 16 > 4096)
      fail($sformatf("burst at %0h of %0d beats crosses a 4 KB boundary", b.addr, b.beats));
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (data_lines[p] > 0 && b.addr >= data_base_addr[p] && b.addr < data_base_addr[p] + data_lines[p] * 16) begin
        b.kind = KIND_DATA;
        b.port = p;
        if (end_addr > data_base_addr[p] + data_lines[p] * 16)
          fail($sformatf("port %0d data burst at %0h of %0d beats passes the ring end", p, b.addr, b.beats));
      end
      if (record_slots[p] > 0 && b.addr >= record_base_addr[p] && b.addr < record_base_addr[p] + record_slots[p] * 16) begin
        b.kind = KIND_POST;
        b.port = p;
        if (b.beats != 1)
          fail($sformatf("port %0d record write at %0h has %0d beats", p, b.addr, b.beats));
      end
    end
    if (b.kind == KIND_STRAY)
      fail($sformatf("burst at %0h of %0d beats lies in no host ring", b.addr, b.beats));

    // Apply an armed response delay
    foreach (b_holds[i])
      if (burst_hits(b, b_holds[i].port, b_holds[i].kind, b_holds[i].line)) begin
        b.hold = b_holds[i].cycles;
        $display("note: response of port %0d burst at %0h held for %0d cycles", b.port, b.addr, b.hold);
        b_holds.delete(i);
        break;
      end

    // Apply an armed error response
    foreach (injections[i]) begin
      inject_t j = injections[i];
      bit hit = 1'b0;
      if (j.port != b.port)
        continue;
      if (j.kind == KIND_DATA && b.kind == KIND_DATA) begin
        int line = int'((b.addr - data_base_addr[b.port]) >> 4);
        hit = j.line >= line && j.line < line + b.beats;
      end
      if (j.kind == KIND_POST && b.kind == KIND_POST)
        hit = int'((b.addr - record_base_addr[b.port]) >> 4) == j.line;
      if (!hit)
        continue;
      if (j.skip > 0) begin
        injections[i].skip--;
        continue;
      end
      b.resp = j.resp;
      b.error_written = injected_writes;
      injected++;
      $display("note: %s response on port %0d burst at %0h", j.resp == 2'b10 ? "SLVERR" : "DECERR", b.port, b.addr);
      injections.delete(i);
      break;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      // Judge the outputs from the second edge in reset, since a reset that is
      // low from time zero has acted only once a clock edge has come
      reset_low_edges++;
      if (reset_low_edges > 1 && !reset_outputs_checked &&
          (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)) begin
        fail($sformatf("AXI outputs during core reset: awvalid=%b wvalid=%b bready=%b", axi_awvalid, axi_wvalid, axi_bready));
        reset_outputs_checked = 1'b1;
      end
      w_queue.delete();
      b_queue.delete();
      b_due.delete();
      outstanding = 0;
      aw_hold = 1'b0;
      w_hold = 1'b0;
      aw_valid_since = -1;
      axi_bvalid <= axi_reset_noise;
      axi_bresp <= 2'b10;
      axi_awready <= axi_reset_noise;
      axi_wready <= axi_reset_noise;
      bready_rise = -1;
    end else begin
      pce_tb_burst b;
      automatic bit presenting = axi_bvalid;
      reset_outputs_checked = 1'b0;
      reset_low_edges = 0;

      // Check valid and payload held under back-pressure
      if (aw_hold && (axi_awvalid !== 1'b1 || axi_awaddr !== aw_hold_addr || axi_awlen !== aw_hold_len))
        fail($sformatf("AW changed before its handshake: was %0h/%0d, now valid=%b %0h/%0d",
                       aw_hold_addr, aw_hold_len, axi_awvalid, axi_awaddr, axi_awlen));
      if (w_hold && (axi_wvalid !== 1'b1 || axi_wdata !== w_hold_data || axi_wlast !== w_hold_last))
        fail("W changed before its handshake");
      if (cycle > reset_release_cycle + 8 && axi_bready !== 1'b1)
        fail("BREADY low outside core reset");
      if (axi_awvalid || axi_wvalid || axi_bvalid)
        last_activity = cycle;

      // Data waiting in staging must keep moving
      if (axi_wvalid && axi_wready)
        last_w_beat = cycle;
      if (!drivers_idle() && stall_limit > 0 && cycle - last_w_beat > stall_limit && !stall_reported) begin
        fail($sformatf("no W beat for %0d cycles while frames arrive", cycle - last_w_beat));
        stall_reported = 1'b1;
      end

      // Take a W beat for the oldest burst whose AW has been taken
      if (axi_wvalid === 1'b1) begin
        if (w_queue.size() == 0)
          fail("W beat presented before its burst's AW handshake");
        else if (axi_wready) begin
          b = w_queue[0];
          b.data.push_back(axi_wdata);
          w_beats_total++;
          if (axi_wlast !== (b.data.size() == b.beats))
            fail($sformatf("WLAST=%b on beat %0d of a %0d-beat burst at %0h", axi_wlast, b.data.size(), b.beats, b.addr));
          if (b.data.size() == b.beats) begin
            automatic longint due = cycle + $urandom_range(b_latency_max, b_latency_min);
            if (b.hold > 0)
              due = cycle + b.hold;
            void'(w_queue.pop_front());
            b.last_w_cycle = cycle;
            if (b_due.size() != 0 && due <= b_due[$])
              due = b_due[$] + 1;
            b_queue.push_back(b);
            b_due.push_back(due);
            burst_done(b);
          end
        end
      end

      // Take an AW
      if (axi_awvalid === 1'b1) begin
        if (aw_valid_since < 0)
          aw_valid_since = cycle;
        if (axi_awready) begin
          b = new();
          b.id = burst_count++;
          b.addr = axi_awaddr;
          b.beats = int'(axi_awlen) + 1;
          b.aw_valid_cycle = aw_valid_since;
          b.aw_cycle = cycle;
          b.resp = 2'b00;
          b.hold = 0;
          aw_valid_since = -1;
          classify(b);
          bursts[b.id] = b;
          w_queue.push_back(b);
          outstanding++;
          if (outstanding > outstanding_peak)
            outstanding_peak = outstanding;
          if (outstanding > 32)
            fail($sformatf("%0d bursts wait for write responses, more than 32", outstanding));
        end
      end

      // Return write responses in issue order
      if (axi_bready === 1'b1 && bready_rise < 0)
        bready_rise = cycle;
      if (axi_bvalid && axi_bready === 1'b1 && b_queue.size() == 0) begin
        fail("write response taken with no burst waiting for one");
        presenting = 1'b0;
      end else if (axi_bvalid && axi_bready === 1'b1) begin
        b = b_queue.pop_front();
        void'(b_due.pop_front());
        b.b_cycle = cycle;
        outstanding--;
        if (b.resp != 2'b00)
          bus_errors_model++;
        presenting = 1'b0;
      end
      if (!presenting) begin
        if (b_queue.size() != 0 && b_due[0] <= cycle) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= b_queue[0].resp;
        end else begin
          axi_bvalid <= 1'b0;
          axi_bresp <= 2'($urandom);
        end
      end

      aw_hold = axi_awvalid === 1'b1 && !axi_awready;
      aw_hold_addr = axi_awaddr;
      aw_hold_len = axi_awlen;
      w_hold = axi_wvalid === 1'b1 && !axi_wready;
      w_hold_data = axi_wdata;
      w_hold_last = axi_wlast;
      axi_awready <= $urandom_range(99) < awready_pct;
      axi_wready <= $urandom_range(99) < wready_pct;

      // Offer a response and both ready inputs until the synchronized reset ends, and the ready inputs after it
      if (axi_reset_noise && cycle < reset_release_cycle + RESET_SYNC_STAGES) begin
        if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
          fail($sformatf("AXI outputs before the synchronized core reset ends: awvalid=%b wvalid=%b bready=%b",
                         axi_awvalid, axi_wvalid, axi_bready));
        axi_bvalid <= 1'b1;
        axi_bresp <= 2'b10;
        axi_awready <= 1'b1;
        axi_wready <= 1'b1;
      end else if (axi_reset_noise) begin
        if (b_queue.size() == 0)
          axi_bvalid <= 1'b0;
        axi_awready <= 1'b1;
        axi_wready <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard: data bursts, posts and rewrites

  function automatic void burst_done(pce_tb_burst b);
    if (b.kind == KIND_DATA)
      data_burst(b);
    else if (b.kind == KIND_POST) begin
      int slot = int'((b.addr - record_base_addr[b.port]) >> 4);
      if (b.data[0][112])
        rewrite(b, slot);
      else
        post(b, slot);
    end
    if (b.resp == 2'b00 || b.error_written)
      for (int i = 0; i < b.beats; i++)
        memory[b.addr[39:4] + i] = b.data[i];
  endfunction

  function automatic void data_burst(pce_tb_burst b);
    int p = b.port;
    int line = int'((b.addr - data_base_addr[p]) >> 4);
    if (line != data_next_line[p])
      fail($sformatf("port %0d data burst starts at line %0d, the ring order expects line %0d", p, line, data_next_line[p]));
    b.abs_line = data_next_abs[p];
    if (b.abs_line + b.beats - 1 > data_release_abs[p] + data_lines[p] - 2)
      fail($sformatf("port %0d writes data line %0d that the host has not released (DATA_READ at %0d, ring of %0d lines)",
                     p, line + b.beats - 1, data_release_abs[p] % data_lines[p], data_lines[p]));
    data_next_abs[p] += b.beats;
    data_next_line[p] = (line + b.beats) % data_lines[p];
    for (int i = 0; i < b.beats; i++)
      line_owner[p][(line + i) % data_lines[p]] = b.id;
    unclaimed[p].push_back(b);
  endfunction

  // Find the frame of a post by its stamp. Frames sent before it that are still outstanding got no record.
  function automatic pce_tb_frame match_frame(int p, longint unsigned stamp);
    int found = -1;
    if (pending[p].size() == 0) begin
      fail($sformatf("port %0d posts a record (stamp %0h) with no frame outstanding", p, stamp));
      return null;
    end
    if (!time_known())
      calibrate(pending[p][0], stamp);
    foreach (pending[p][i])
      if (expected_stamp(pending[p][i].sof_cycle) == stamp) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("port %0d post with stamp %0h matches no frame; the oldest outstanding frame %0d expects %0h",
                     p, stamp, pending[p][0].index, expected_stamp(pending[p][0].sof_cycle)));
      return null;
    end
    for (int i = 0; i < found; i++)
      pending[p][i].skipped = 1'b1;
    begin
      pce_tb_frame f = pending[p][found];
      for (int i = 0; i <= found; i++)
        void'(pending[p].pop_front());
      return f;
    end
  endfunction

  function automatic void post(pce_tb_burst b, int slot);
    int p = b.port;
    bit [127:0] r = b.data[0];
    longint n = post_next_abs[p];
    int slots = record_slots[p];
    pce_tb_frame f;
    int line;
    b.kind = KIND_POST;
    if (slot != n % slots)
      fail($sformatf("port %0d posts to slot %0d, the ring order expects slot %0d", p, slot, n % slots));
    if (n > record_release_abs[p] + slots - 2)
      fail($sformatf("port %0d posts to slot %0d that the host has not released", p, slot));
    post_next_abs[p]++;
    if (r[79:64] != 0 || r[118:114] != 0 || r[111:104] != 0 || r[127:124] != 0)
      fail($sformatf("port %0d post to slot %0d has fields that must be clear: %s", p, slot, rec_text(r)));
    if (r[113] != ((n / slots) % 2 == 0))
      fail($sformatf("port %0d post to slot %0d on lap %0d has phase %0b", p, slot, n / slots, r[113]));
    f = match_frame(p, r[63:0]);
    if (f == null)
      return;
    f.posted = 1'b1;
    f.post_beat = r;
    f.slot_abs = n;
    f.post_burst = b.id;
    slot_frame[p][n] = f;

    // The frame's first data burst must already have been issued
    line = int'(r[103:80]) / 16;
    if (r[83:80] != 0 || line >= data_lines[p])
      fail($sformatf("port %0d frame %0d: record offset %0h is not a line of the data ring", p, f.index, r[103:80]));
    while (unclaimed[p].size() != 0 && unclaimed[p][0].abs_line % data_lines[p] != line)
      void'(unclaimed[p].pop_front());
    if (unclaimed[p].size() == 0) begin
      fail($sformatf("port %0d frame %0d posted before a data burst at its offset %0h", p, f.index, r[103:80]));
      f.start_abs = -1;
    end else begin
      f.start_abs = unclaimed[p][0].abs_line;
      void'(unclaimed[p].pop_front());
    end
  endfunction

  function automatic void rewrite(pce_tb_burst b, int slot);
    int p = b.port;
    bit [127:0] r = b.data[0];
    bit [127:0] q;
    int slots = record_slots[p];
    longint base = post_next_abs[p] - 1;
    longint n;
    pce_tb_frame f;
    pce_tb_burst pb;
    int length;
    int expect_length;
    int lines;
    bit host_error;
    string who;
    b.kind = KIND_REWRITE;
    if (base < 0) begin
      fail($sformatf("port %0d rewrites slot %0d before any post", p, slot));
      return;
    end
    n = base - ((base - slot) % slots + slots) % slots;
    if (!slot_frame[p].exists(n)) begin
      fail($sformatf("port %0d rewrites slot %0d, which holds no posted record", p, slot));
      return;
    end
    f = slot_frame[p][n];
    who = $sformatf("port %0d frame %0d (slot %0d)", p, f.index, slot);
    if (f.done) begin
      fail($sformatf("%s rewritten twice", who));
      return;
    end
    pb = bursts[f.post_burst];
    if (pb.b_cycle < 0 || pb.b_cycle >= b.aw_valid_cycle)
      fail($sformatf("%s: rewrite issued in cycle %0d before the post's write response (cycle %0d)", who, b.aw_valid_cycle, pb.b_cycle));

    // Fields fixed at the post
    q = f.post_beat;
    if (r[63:0] != q[63:0] || r[103:80] != q[103:80] || r[113] != q[113] || r[123:119] != q[123:119])
      fail($sformatf("%s: rewrite differs from post in stamp, offset, phase or rule: post %s, rewrite %s", who, rec_text(q), rec_text(r)));
    if (r[111:104] != 0 || r[127:124] != 0)
      fail($sformatf("%s: reserved record bits set: %s", who, rec_text(r)));

    // Frame check flags and length
    length = int'(r[79:64]);
    expect_length = f.rx_length < f.max_length ? f.rx_length : f.max_length;
    if (r[114] != f.fcs_error || r[115] != f.runt || r[117] != f.mac_error)
      fail($sformatf("%s: flags fcs=%0b runt=%0b mac=%0b, expected %0b %0b %0b", who, r[114], r[115], r[117],
                     f.fcs_error, f.runt, f.mac_error));
    if (!r[116]) begin
      if (f.truncated)
        fail($sformatf("%s: truncated flag clear for a frame of %0d bytes (MAX_LENGTH %0d, ended by SOF %0b)",
                       who, f.rx_length, f.max_length, f.no_eof));
      if (length != expect_length)
        fail($sformatf("%s: length %0d, expected %0d", who, length, expect_length));
    end else begin
      if (!f.truncated && !f.may_truncate)
        fail($sformatf("%s: truncated flag set for a whole frame of %0d bytes", who, f.rx_length));
      if (length > expect_length || (length != expect_length && !f.may_truncate))
        fail($sformatf("%s: truncated length %0d, expected %0d", who, length, expect_length));
      if (!f.truncated && length >= expect_length)
        fail($sformatf("%s: truncated flag set, yet all %0d bytes stored", who, length));
    end
    if (length == 0) begin
      fail($sformatf("%s: rewrite with length 0", who));
      length = 1;
    end

    // Data lines: written by this frame's own bursts, answered before the rewrite, byte for byte
    host_error = pb.resp != 2'b00;
    lines = (length + 15) / 16;
    if (f.start_abs >= 0) begin
      for (int i = 0; i < lines; i++) begin
        longint abs_line = f.start_abs + i;
        int ring_line = int'(abs_line % data_lines[p]);
        pce_tb_burst ob;
        bit [127:0] beat;
        if (!line_owner[p].exists(ring_line)) begin
          fail($sformatf("%s: data line %0d never written", who, ring_line));
          break;
        end
        ob = bursts[line_owner[p][ring_line]];
        if (abs_line < ob.abs_line || abs_line >= ob.abs_line + ob.beats ||
            ob.abs_line < f.start_abs || ob.abs_line + ob.beats > f.start_abs + lines) begin
          fail($sformatf("%s: line %0d written by a burst of lines %0d to %0d, outside the frame's lines %0d to %0d",
                         who, ring_line, ob.abs_line, ob.abs_line + ob.beats - 1, f.start_abs, f.start_abs + lines - 1));
          break;
        end
        if (ob.b_cycle < 0 || ob.b_cycle >= b.aw_valid_cycle)
          fail($sformatf("%s: rewrite issued in cycle %0d before the response of its data burst at %0h", who,
                         b.aw_valid_cycle, ob.addr));
        host_error |= ob.resp != 2'b00;
        if (ob.resp != 2'b00)
          continue;
        beat = memory[data_base_addr[p][39:4] + ring_line];
        for (int j = 0; j < 16 && 16 * i + j < length; j++)
          if (beat[8*j +: 8] != f.bytes[16 * i + j]) begin
            fail($sformatf("%s: byte %0d in host memory is %0h, sent %0h", who, 16 * i + j, beat[8*j +: 8], f.bytes[16 * i + j]));
            break;
          end
      end
    end
    if (r[118] != host_error)
      fail($sformatf("%s: host_error %0b, but the responses to its post and data say %0b", who, r[118], host_error));
    if (done_latency_limit[p] > 0 && cycle - f.end_cycle > done_latency_limit[p])
      fail($sformatf("%s: record done %0d cycles after the frame's end, limit %0d", who, cycle - f.end_cycle, done_latency_limit[p]));

    f.done = 1'b1;
    f.done_beat = r;
    done_count[p]++;
    frames_done_total++;
    if (r[116])
      trunc_count[p]++;

    // Consume completed records in ring order, as the analyzer does
    while (slot_frame[p].exists(record_consumed_abs[p]) && slot_frame[p][record_consumed_abs[p]].done) begin
      pce_tb_frame c = slot_frame[p][record_consumed_abs[p]];
      if (c.start_abs >= 0)
        data_consumed_abs[p] = c.start_abs + (int'(c.done_beat[79:64]) + 15) / 16;
      slot_frame[p].delete(record_consumed_abs[p]);
      record_consumed_abs[p]++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring: forwarding check and master

  bit [8:0]  ring_in_sample [256];
  bit [8:0]  ring_out_sample [256];
  bit        ring_expect_valid [256];
  bit [7:0]  ring_expect_data [256];
  bit        ring_expect_check [256];
  bit        ring_rst_sample [256];
  int        ring_run = 0;
  bit [7:0]  ring_head;
  bit        ring_lock = 1'b0;
  longint    ring_last_end = -10;
  int        ring_packets = 0;

  // Return whether the ring logic was in reset at sample n. The two-flop reset synchronizer holds it in
  // reset for two edges after ring_rst_n rises.
  function automatic bit ring_in_reset(int n);
    return !ring_rst_sample[n] || !ring_rst_sample[(n + 255) % 256] || !ring_rst_sample[(n + 254) % 256];
  endfunction

  // Drive the ring inputs from a static process on the falling edge. Verilator can miss a nonblocking
  // write made by a task in the time step of the sampling edge, and netlist gates fed by it then keep
  // the old value for a whole ring cycle.
  always @(negedge ring_clk) begin
    ring_in_valid <= ring_drive_valid;
    ring_in_data <= ring_drive_data;
  end

  // Compare ring_out with ring_in two cycles earlier, except the bytes that node 1 replaces
  always @(posedge ring_clk) begin
    automatic int n = int'(ring_cycle % 256);
    automatic int e = int'((ring_cycle + 2) % 256);
    ring_in_sample[n] = {ring_in_valid, ring_in_data};
    ring_out_sample[n] = {ring_out_valid, ring_out_data};
    ring_rst_sample[n] = ring_rst_n;

    if (ring_cycle > 4) begin
      if (ring_in_reset(n) || ring_in_reset((n + 255) % 256)) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high while the ring logic is in reset");
      end else if (ring_out_valid !== ring_expect_valid[n])
        fail($sformatf("ring_out_valid %b, expected %b from ring_in two cycles earlier", ring_out_valid, ring_expect_valid[n]));
      else if (ring_out_valid && ring_expect_check[n] && ring_out_data !== ring_expect_data[n])
        fail($sformatf("ring_out_data %0h, expected %0h forwarded unchanged", ring_out_data, ring_expect_data[n]));
    end

    // Parse packets on ring_in, ignoring bytes during reset
    ring_expect_valid[e] = 1'b0;
    ring_expect_check[e] = 1'b0;
    if (ring_in_reset(n))
      ring_run = 0;
    else if (ring_in_valid) begin
      automatic int position = ring_run % 8;
      bit node_packet;
      if (position == 0)
        ring_head = ring_in_data;
      node_packet = ring_head[7:4] == NODE;
      ring_expect_valid[e] = 1'b1;
      ring_expect_data[e] = ring_in_data;
      ring_expect_check[e] = !(node_packet && (position == 7 ||
                              (position >= 3 && (ring_head[3:0] == OP_READ || ring_head[3:0] == OP_FETCH))));
      ring_run++;
    end else
      ring_run = 0;
  end

  longint packet_issue_cycle;
  longint last_read_cycle;
  longint packet_confirm_cycle;
  int     ring_byte_index = -1;
  bit     ring_cut_expected = 1'b0;

  // ---------------------------------------------------------------------------
  // Host read pointer release

  bit host_run = 1'b0;
  bit host_busy = 1'b0;

  // ---------------------------------------------------------------------------
  // Accounting at the end of an epoch

  int filtered_count [NUM_PORTS];
  int dropped_count [NUM_PORTS];
  int no_slot_counter [NUM_PORTS];
  bit [31:0] port_totals [NUM_PORTS][8];
  int overflow_counter [NUM_PORTS];

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_WRITTEN: return "written";
      OUT_FILTERED: return "filtered";
      OUT_NO_SLOT: return "no_slot";
      OUT_OVERFLOW: return "overflow";
      default: return "free";
    endcase
  endfunction

  function automatic void set_host(int awready, int wready, int b_min, int b_max);
    awready_pct = awready;
    wready_pct = wready;
    b_latency_min = b_min;
    b_latency_max = b_max;
  endfunction

  function automatic void allow_losses(int p, bit overflow, bit no_slot, bit truncate);
    may_overflow[p] = overflow;
    may_no_slot[p] = no_slot;
    may_truncate[p] = truncate;
  endfunction

  // ---------------------------------------------------------------------------
  // Runs

  // Traffic generation
  localparam bit [47:0] MAC_DROP = 48'h01_00_5E_00_00_FB;
  localparam bit [47:0] MAC_KEEP = 48'h02_AA_BB_CC_DD_EE;
  localparam bit [47:0] MAC_HOST = 48'h02_00_00_00_00_10;
  localparam bit [15:0] TYPE_PTP = 16'h88F7;
  localparam bit [15:0] TYPE_IP  = 16'h0800;
  localparam bit [15:0] TYPE_IP6 = 16'h86DD;

  function automatic int random_length(int low, int high);
    return $urandom_range(high, low);
  endfunction

  // Count frames that have started and have neither a done record nor a reason to have none
  function automatic int frames_in_flight();
    int count = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (sent[p][i])
        if (!sent[p][i].lost && !sent[p][i].done && !sent[p][i].skipped)
          count++;
    return count;
  endfunction

  // Queue back-to-back frames of mixed length, about the given number of words on every port
  function automatic void back_to_back_traffic(int words);
    for (int p = 0; p < NUM_PORTS; p++) begin
      int sent_words = 0;
      pace_restart(p);
      while (sent_words < words) begin
        int pick = $urandom_range(99);
        int length = pick < 55 ? random_length(60, 128) : pick < 85 ? random_length(129, 512) : random_length(513, 1518);
        pce_tb_frame f = new_frame(p, length, pick % 7 != 0, MAC_HOST, {40'h02_00_00_00_02, 8'(p)}, TYPE_IP);
        f.gap = 0;
        send(f, 1'b0);
        sent_words += f.word_count();
      end
    end
  endfunction

  // Queue n line-rate frames of the given length on every port, starting together
  function automatic void line_rate_traffic(int frames, int length, bit [3:0] ports = 4'hF);
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p])
        pace_restart(p);
    for (int i = 0; i < frames; i++)
      for (int p = 0; p < NUM_PORTS; p++)
        if (ports[p])
          send(new_frame(p, length, 1'b1, MAC_HOST, {40'h02_00_00_00_01, 8'(p)}, TYPE_IP));
  endfunction

  // Registers that a reset must clear, with values set beforehand
  function automatic void register_list(ref int unsigned list [$]);
    list = '{REG_ID, REG_CTRL, REG_TIME_INC_FRAC, REG_TIME_INC_NS, REG_TIME_LOAD_FRAC, REG_TIME_LOAD_NS, REG_TIME_CMD, REG_BUS_ERRORS};
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int unsigned offset = 0; offset <= P_RECORD_READ; offset += 4)
        list.push_back(port_reg(p, offset));
      for (int unsigned offset = P_MAX_LENGTH; offset <= P_REWRITES_ANSWERED; offset += 4)
        list.push_back(port_reg(p, offset));
      for (int r = 0; r < NUM_RULES; r++)
        for (int unsigned offset = P_RULE_CTRL; offset <= P_RULE_MASK_LO; offset += 4)
          list.push_back(rule_reg(p, r, offset));
    end
  endfunction

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9")
      return c - "0";
    if (c >= "a" && c <= "f")
      return c - "a" + 10;
    if (c >= "A" && c <= "F")
      return c - "A" + 10;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Timed steps, kept in a class so that each is compiled once

  class pce_tb_steps;

    task automatic fatal(string message);
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL %s: %0d errors", test_name, errors + 1);
      $finish;
    endtask

    // Send consecutive bytes from this edge (aligned) or the next, and return what came out for each
    task automatic ring_bytes(input bit [7:0] bytes [$], output bit [8:0] result [$], input bit aligned = 1'b0);
      longint start;
      while (ring_lock)
        @(posedge ring_clk);
      ring_lock = 1'b1;
      if (!aligned)
        @(posedge ring_clk);
      while (ring_cycle <= ring_last_end + 1)
        @(posedge ring_clk);
      start = ring_cycle;
      foreach (bytes[i]) begin
        ring_drive_valid <= 1'b1;
        ring_drive_data <= bytes[i];
        ring_byte_index = i % 8;
        if (i % 8 == 6)
          packet_issue_cycle = cycle;
        if (i % 8 == 7)
          packet_confirm_cycle = cycle;
        @(posedge ring_clk);
      end
      ring_byte_index = -1;
      ring_drive_valid <= 1'b0;
      ring_drive_data <= 8'($urandom);
      ring_last_end = start + bytes.size() - 1;
      while (ring_cycle < start + bytes.size() + 4)
        @(posedge ring_clk);
      result.delete();
      foreach (bytes[i])
        result.push_back(ring_out_sample[(start + 3 + i) % 256]);
      ring_packets++;
      ring_lock = 1'b0;
    endtask

    task automatic ring_access(input bit [3:0] op, input int unsigned address, input bit [31:0] data,
                               output bit [7:0] status, output bit [31:0] read_data, input bit aligned = 1'b0);
      bit [7:0] bytes [$];
      bit [8:0] result [$];
      bit whole = 1'b1;
      bytes = '{{NODE[3:0], op}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0], 8'h00};
      ring_bytes(bytes, result, aligned);
      foreach (result[i])
        whole &= result[i][8];
      status = result[7][7:0];
      read_data = {result[3][7:0], result[4][7:0], result[5][7:0], result[6][7:0]};
      if (!whole) begin
        if (!ring_cut_expected)
          fail("node packet did not come back whole on ring_out");
        status = 8'h00;
      end else if (status[7:4] != 0)
        fail($sformatf("status byte %0h has reserved bits set", status));
      else if (status[ST_ACCEPTED] && (status[ST_BUSY] || status[ST_NOT_READY]))
        fail($sformatf("status byte %0h is both accepted and refused", status));
      else if (op == OP_FETCH && status[ST_ACCEPTED])
        fail("fetch reported as an accepted access");
      if (status[ST_ACCEPTED])
        note_accept(packet_confirm_cycle);
    endtask

    // Write a register, retrying while busy, and return the final status
    task automatic reg_write_status(input int unsigned address, input bit [31:0] data, output bit [7:0] status,
                                    input bit aligned = 1'b0);
      bit [31:0] ignore;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        ring_access(OP_WRITE, address, data, status, ignore, aligned);
        aligned = 1'b0;
        if (status[ST_ACCEPTED]) begin
          note_write(address, data, packet_issue_cycle);
          return;
        end
        if (!status[ST_BUSY])
          return;
      end
      fatal($sformatf("write to %0h still busy after 2000 attempts", address));
    endtask

    task automatic reg_write(input int unsigned address, input bit [31:0] data);
      bit [7:0] status;
      reg_write_status(address, data, status);
      if (!status[ST_ACCEPTED])
        fail($sformatf("write to %0h refused with status %0h", address, status));
    endtask

    // Read a register: start the read, then fetch until the result is valid
    task automatic reg_read_status(input int unsigned address, output bit [31:0] data, output bit [7:0] status);
      bit [31:0] ignore;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        ring_access(OP_READ, address, 32'($urandom), status, ignore);
        if (status[ST_ACCEPTED])
          break;
        if (!status[ST_BUSY])
          return;
        if (attempt == 1999)
          fatal($sformatf("read of %0h still busy after 2000 attempts", address));
      end
      last_read_cycle = packet_issue_cycle;
      for (int attempt = 0; attempt < 50; attempt++) begin
        bit [7:0] fetch_status;
        ring_access(OP_FETCH, address, 32'($urandom), fetch_status, data);
        if (fetch_status[ST_DATA_VALID])
          return;
      end
      fail($sformatf("read of %0h never completed", address));
      status = 8'h00;
    endtask

    task automatic reg_read(input int unsigned address, output bit [31:0] data);
      bit [7:0] status;
      reg_read_status(address, data, status);
      if (!status[ST_ACCEPTED])
        fail($sformatf("read of %0h refused with status %0h", address, status));
    endtask

    task automatic reg_expect(input int unsigned address, input bit [31:0] expected, input string what = "");
      bit [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("register %0h%s reads %0h, expected %0h", address, what, data, expected));
    endtask

    task automatic host_pause();
      host_run = 1'b0;
      while (host_busy)
        @(posedge ring_clk);
    endtask

    task automatic assert_core_reset();
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      in_core_reset = 1'b1;
      clear_epoch();
      reset_shadow();
      for (int p = 0; p < NUM_PORTS; p++) begin
        hold_data[p] = 1'b0;
        hold_record[p] = 1'b0;
      end
    endtask

    task automatic release_core_reset();
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      reset_release_cycle = cycle;
      in_core_reset = 1'b0;
    endtask

    task automatic start_run();
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      in_core_reset = 1'b1;
      clear_epoch();
      reset_shadow();

      // Raise the core reset briefly and lower it again, so that the synchronized reset falls once. A reset
      // that is low from time zero has no falling edge, and flops that get no clock edge in reset (the filter
      // rules behind their clock gates) would keep their random start.
      repeat (4) @(posedge core_clk);
      core_rst_n <= 1'b1;
      repeat (RESET_SYNC_STAGES + 1) @(posedge core_clk);
      assert_core_reset();

      // Release the ring reset 30 core cycles from time zero, so that the runs keep their timing
      repeat (30 - 4 - (RESET_SYNC_STAGES + 1)) @(posedge core_clk);
      @(posedge ring_clk);
      ring_rst_n <= 1'b1;
      repeat (3) @(posedge ring_clk);
      release_core_reset();
      repeat (20) @(posedge core_clk);
    endtask

    // Start the next part of a run from a core reset, with the bench's host stopped and no losses allowed
    task automatic next_part(string name);
      wait_quiet();
      $display("%s: core reset before the next part", name);
      host_run = 1'b0;
      injected = 0;
      injected_writes = 1'b0;
      assert_core_reset();
      for (int p = 0; p < NUM_PORTS; p++) begin
        allow_losses(p, 1'b0, 1'b0, 1'b0);
        pace_restart(p);
      end
      repeat (10) @(posedge core_clk);
      release_core_reset();
      repeat (20) @(posedge core_clk);
    endtask

    // Place port p's rings in host memory and enable the ports
    task automatic setup_port(int p, int pages, int slots);
      reg_write(port_reg(p, P_DATA_BASE), 32'h0800_0000 + p * 32'h0100_0000 + p * 32'h1000);
      reg_write(port_reg(p, P_DATA_PAGES), pages);
      reg_write(port_reg(p, P_DATA_READ), 0);
      reg_write(port_reg(p, P_RECORD_BASE), 32'h0400_0000 + p * 32'h0010_0000);
      reg_write(port_reg(p, P_RECORD_SLOTS), slots);
      reg_write(port_reg(p, P_RECORD_READ), 0);
      data_release_abs[p] = 0;
      record_release_abs[p] = 0;
      data_consumed_abs[p] = 0;
      record_consumed_abs[p] = 0;
    endtask

    task automatic setup_all(int pages, int slots, bit [3:0] enable = 4'hF);
      for (int p = 0; p < NUM_PORTS; p++)
        setup_port(p, pages, slots);
      reg_write(REG_CTRL, enable);
      reg_expect(REG_CTRL, enable);
    endtask

    // Wait until every queued frame is sent and the AXI bus has been idle for a while
    task automatic wait_quiet(int quiet = 300, int limit = 200000);
      longint start = cycle;
      forever begin
        bit host_done = 1'b1;
        @(posedge core_clk);
        for (int p = 0; p < NUM_PORTS; p++)
          if ((!hold_data[p] && data_consumed_abs[p] != data_release_abs[p]) ||
              (!hold_record[p] && record_consumed_abs[p] != record_release_abs[p]))
            host_done = !host_run;
        if (drivers_idle() && cycle - last_activity > quiet && cycle - last_frame_end > quiet && w_queue.size() == 0 &&
            b_queue.size() == 0 && host_done && !host_busy)
          return;
        if (cycle - start > limit)
          fatal($sformatf("no quiet state within %0d cycles: %0d AW without W, %0d B waiting", limit, w_queue.size(), b_queue.size()));
      end
    endtask

    // Wait until a frame has its done record
    task automatic wait_done(pce_tb_frame f, int limit = 20000);
      longint start = cycle;
      while (!f.done) begin
        @(posedge core_clk);
        if (cycle - start > limit)
          fatal($sformatf("port %0d frame %0d has no done record after %0d cycles", f.port, f.index, limit));
      end
    endtask

    task automatic calibrate_run();
      pce_tb_frame f = new_frame(0, 64);
      pace_restart(0);
      send(f);
      wait_done(f);
      wait_quiet(100);
    endtask

    task automatic account(bit read_counters = 1'b1);
      for (int p = 0; p < NUM_PORTS; p++) begin
        int version = 0;
        int seen = 0;
        int filtered = 0;
        int dropped = 0;
        int overflow_only = 0;
        int no_slot_only = 0;
        int expect_count [4] = '{0, 0, 0, 0};
        pce_tb_frame previous = null;
        bit [31:0] counter [6];
        bit [31:0] value;

        foreach (sent[p][i]) begin
          pce_tb_frame f = sent[p][i];
          bit found = 1'b0;
          bit [5:0] chosen;
          string who = $sformatf("port %0d frame %0d", p, f.index);
          if (f.lost)
            continue;
          seen++;
          if (f.posted && !f.done)
            fail($sformatf("%s posted but never rewritten", who));
          if (!f.posted && !f.skipped)
            f.skipped = 1'b1;

          // Bound the rule sets in force at the SOF by when each write was sent and known applied
          f.rules_low = 0;
          f.rules_high = 0;
          for (int v = 0; v < rules_hist[p].size(); v++) begin
            if (rules_confirm[p][v] >= 0 && rules_confirm[p][v] <= f.sof_cycle)
              f.rules_low = v;
            if (rules_issue[p][v] <= f.sof_cycle)
              f.rules_high = v;
          end
          if (f.rules_low > f.rules_high)
            f.rules_low = f.rules_high;

          // Pick the earliest rule set, no earlier than the previous frame's, that explains the outcome
          for (int v = (f.rules_low > version ? f.rules_low : version); v <= f.rules_high; v++) begin
            bit [5:0] verdict = rules_hist[p][v].verdict(f.bytes, f.rx_length);
            bit ok;
            if (f.done)
              ok = verdict[5] && f.done_beat[119] == verdict[4] && f.done_beat[123:120] == verdict[3:0];
            else
              ok = !verdict[5] || f.may_overflow || f.may_no_slot;
            if (ok) begin
              found = 1'b1;
              chosen = verdict;
              version = v;
              break;
            end
          end
          if (!found) begin
            bit [5:0] verdict = rules_hist[p][f.rules_high].verdict(f.bytes, f.rx_length);
            string window = $sformatf("rule sets %0d to %0d of %0d, from %0d", f.rules_low, f.rules_high,
                                      rules_hist[p].size(), version);
            for (int v = f.rules_low; v < rules_hist[p].size() && v <= f.rules_high + 2; v++)
              window = {window, $sformatf("; set %0d issued %0d applied by %0d", v, rules_issue[p][v], rules_confirm[p][v])};
            window = {window, $sformatf("; SOF in cycle %0d", f.sof_cycle)};
            if (f.done)
              fail($sformatf("%s written with rule_hit=%0b rule=%0d; the filter gives accept=%0b hit=%0b rule=%0d (%s)",
                             who, f.done_beat[119], f.done_beat[123:120], verdict[5], verdict[4], verdict[3:0], window));
            else
              fail($sformatf("%s of %0d bytes got no record, but the filter accepts it (rule_hit=%0b rule=%0d, %s)",
                             who, f.rx_length, verdict[4], verdict[3:0], window));
            if (f.done)
              previous = f;
            continue;
          end

          if (f.done)
            f.outcome = OUT_WRITTEN;
          else if (!chosen[5]) begin
            f.outcome = OUT_FILTERED;
            filtered++;
          end else begin
            f.outcome = f.may_overflow ? OUT_OVERFLOW : OUT_NO_SLOT;
            dropped++;
            if (!f.may_no_slot)
              overflow_only++;
            if (!f.may_overflow)
              no_slot_only++;
          end

          // Outcome and record from a case file
          if (f.expect_outcome != OUT_FREE) begin
            expect_count[f.expect_outcome]++;
            if ((f.expect_outcome == OUT_WRITTEN) != f.done || (f.expect_outcome == OUT_FILTERED) != (f.outcome == OUT_FILTERED))
              fail($sformatf("%s: outcome %s, the case expects %s", who, outcome_name(f.outcome), outcome_name(f.expect_outcome)));
            else if (f.done && (int'(f.done_beat[79:64]) != f.expect_length || int'(f.done_beat[103:80]) != f.expect_offset ||
                     f.done_beat[127:112] != 16'(f.expect_status)))
              fail($sformatf("%s: record length %0d offset %0d status %04h, the case expects %0d %0d %04h", who,
                             f.done_beat[79:64], f.done_beat[103:80], f.done_beat[127:112], f.expect_length,
                             f.expect_offset, f.expect_status));
          end

          // Frames follow one another in the data ring, from its first line after a change of its set-up
          if (previous != null && previous.rings != f.rings)
            previous = null;
          if (f.done && f.rings == ring_setups[p]) begin
            int expect_offset = previous == null ? 0 :
                (int'(previous.done_beat[103:80]) + 16 * ((int'(previous.done_beat[79:64]) + 15) / 16)) % (data_lines[p] * 16);
            if (int'(f.done_beat[103:80]) != expect_offset)
              fail($sformatf("%s at offset %0h, expected %0h after the previous frame", who, f.done_beat[103:80], expect_offset));
            previous = f;
          end
        end
        filtered_count[p] = filtered;
        dropped_count[p] = dropped;
        frames_filtered_total += filtered;

        if (!read_counters)
          continue;
        for (int i = 0; i < 6; i++) begin
          reg_read(port_reg(p, P_FRAMES_SEEN + 4 * i), counter[i]);
          port_totals[p][i] = counter[i];
        end
        $display("port %0d: seen %0d filtered %0d no_slot %0d overflow %0d truncated %0d done %0d",
                 p, counter[0], counter[1], counter[2], counter[3], counter[4], counter[5]);
        if (counter[0] != seen)
          fail($sformatf("port %0d FRAMES_SEEN %0d, frames sent %0d", p, counter[0], seen));
        if (counter[1] != filtered)
          fail($sformatf("port %0d FRAMES_FILTERED %0d, frames the filter drops %0d", p, counter[1], filtered));
        if (counter[5] != done_count[p])
          fail($sformatf("port %0d FRAMES_DONE %0d, done records %0d", p, counter[5], done_count[p]));
        if (counter[4] != trunc_count[p])
          fail($sformatf("port %0d FRAMES_TRUNCATED %0d, truncated records %0d", p, counter[4], trunc_count[p]));
        if (counter[2] + counter[3] != dropped || counter[3] < overflow_only || counter[2] < no_slot_only)
          fail($sformatf("port %0d FRAMES_NO_SLOT %0d + FRAMES_OVERFLOW %0d do not account for %0d frames without record",
                         p, counter[2], counter[3], dropped));
        if (expect_count[OUT_NO_SLOT] + expect_count[OUT_OVERFLOW] != 0 &&
            (counter[2] != expect_count[OUT_NO_SLOT] || counter[3] != expect_count[OUT_OVERFLOW]))
          fail($sformatf("port %0d FRAMES_NO_SLOT %0d FRAMES_OVERFLOW %0d, the case expects %0d %0d", p, counter[2],
                         counter[3], expect_count[OUT_NO_SLOT], expect_count[OUT_OVERFLOW]));
        no_slot_counter[p] = counter[2];
        overflow_counter[p] = counter[3];

        // Write pointers
        reg_read(port_reg(p, P_DATA_WRITE), value);
        port_totals[p][6] = value;
        if (value != 32'(data_lines[p] > 0 ? data_next_line[p] * 16 : 0))
          fail($sformatf("port %0d DATA_WRITE %0h, expected %0h", p, value, data_next_line[p] * 16));
        reg_read(port_reg(p, P_RECORD_WRITE), value);
        port_totals[p][7] = value;
        if (record_slots[p] > 0 &&
            value != {15'h0, 1'((post_next_abs[p] / record_slots[p]) % 2 == 0), 16'(post_next_abs[p] % record_slots[p])})
          fail($sformatf("port %0d RECORD_WRITE %0h after %0d posts", p, value, post_next_abs[p]));
      end
      if (read_counters) begin
        bit [31:0] value;
        reg_read(REG_BUS_ERRORS, value);
        if (value != 32'(bus_errors_model))
          fail($sformatf("BUS_ERRORS %0d, non-OKAY responses %0d", value, bus_errors_model));
      end
    endtask

    // Average the frames in flight over some cycles, to smooth out frames that are just being sent or written
    task automatic mean_in_flight(int cycles, output real mean);
      longint sum = 0;
      for (int i = 0; i < cycles; i++) begin
        @(posedge core_clk);
        sum += frames_in_flight();
      end
      mean = real'(sum) / real'(cycles);
    endtask

    // Write one rule, disabled while its value and mask change
    task automatic set_rule(int p, int r, int k, bit [47:0] value, bit [47:0] mask, bit accept, bit enable = 1'b1);
      reg_write(rule_reg(p, r, P_RULE_CTRL), 32'h0);
      reg_write(rule_reg(p, r, P_RULE_VALUE_HI), value[47:32]);
      reg_write(rule_reg(p, r, P_RULE_VALUE_LO), value[31:0]);
      reg_write(rule_reg(p, r, P_RULE_MASK_HI), mask[47:32]);
      reg_write(rule_reg(p, r, P_RULE_MASK_LO), mask[31:0]);
      reg_write(rule_reg(p, r, P_RULE_CTRL), {19'h0, 5'(k), 6'h0, accept, enable});
    endtask

    task automatic wait_cycles(int n);
      repeat (n) @(posedge core_clk);
    endtask

    task automatic wait_drivers(int limit = 400000);
      longint start = cycle;
      while (!drivers_idle()) begin
        @(posedge core_clk);
        if (cycle - start > limit)
          fatal("MAC traffic did not finish");
      end
    endtask

    // Workload: four ports of 64-byte frames at line rate
    task automatic run_workload();
      int frames = 300;
      real backlog_start;
      real backlog_end;
      longint window_start;
      longint beats_start;
      real load;
      int lost;
      int slots [NUM_PORTS] = '{133, 120, 101, 250};
      set_host(85, 90, 2, 30);

      // Record rings of different sizes, each of which wraps during the run
      for (int p = 0; p < NUM_PORTS; p++)
        setup_port(p, 2, slots[p]);
      reg_write(REG_CTRL, 4'hF);
      reg_expect(REG_CTRL, 4'hF);
      host_run = 1'b1;
      calibrate_run();

      $display("workload: %0d frames of 64 bytes at line rate on each port", frames);
      line_rate_traffic(frames, 64);
      wait_cycles(2000);
      window_start = cycle;
      beats_start = w_beats_total;
      mean_in_flight(600, backlog_start);
      wait_cycles(5400);
      mean_in_flight(600, backlog_end);
      load = 100.0 * real'(w_beats_total - beats_start) / real'(cycle - window_start);
      $display("workload: %0.1f more frames in flight at the end of the window", backlog_end - backlog_start);
      if (backlog_end - backlog_start > 2.0 * NUM_PORTS)
        fail($sformatf("%0.1f more frames in flight at the end of the window; the merge falls behind", backlog_end - backlog_start));
      $display("FIGURE merge_load_pct %0.1f", load);
      $display("FIGURE load_from_ns %0.1f", real'(window_start) * core_period);
      $display("FIGURE load_to_ns %0.1f", real'(cycle) * core_period);
      wait_quiet();
      account();
      lost = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (sent[p][i])
          if (!sent[p][i].lost && !sent[p][i].done && sent[p][i].outcome != OUT_FILTERED)
            lost++;
      $display("FIGURE lost_frames %0d", lost);
      if (lost != 0)
        fail($sformatf("%0d frames lost at line rate", lost));
    endtask

    // Overload: back-to-back frames of mixed length on all ports, then normal traffic
    task automatic run_overload();
      longint storm_start;
      longint window_start;
      real backlog_start;
      real backlog_end;
      longint beats_start;
      real load;
      int losses = 0;
      set_host(90, 90, 0, 40);
      setup_all(16, 1024);
      host_run = 1'b1;
      calibrate_run();

      // Storm with prompt responses
      $display("overload: back-to-back frames on every port");
      for (int p = 0; p < NUM_PORTS; p++)
        allow_losses(p, 1'b1, 1'b0, 1'b1);
      last_w_beat = cycle;
      stall_limit = 600;
      back_to_back_traffic(3000);
      storm_start = cycle;
      beats_start = w_beats_total;
      wait_drivers();
      load = 100.0 * real'(w_beats_total - beats_start) / real'(cycle - storm_start);
      $display("overload: W carried a beat in %0.1f%% of cycles, with WREADY high in 90%%", load);

      // Storm with slow responses, where the 32 outstanding bursts limit the merge
      $display("overload: back-to-back frames with write responses 150 to 250 cycles late");
      set_host(0, 90, 150, 250);
      back_to_back_traffic(1000);
      wait_cycles(300);
      set_host(90, 90, 150, 250);
      wait_drivers();
      $display("overload: at most %0d bursts waited for their responses", outstanding_peak);
      if (outstanding_peak != 32)
        fail($sformatf("at most %0d bursts waited for responses, so the limit of 32 was never reached", outstanding_peak));
      stall_limit = 0;
      wait_quiet();

      // Frames of 65 bytes at line rate need 77% of the beats, the most of any legal length. Hold the host
      // ready, so that only the block limits the rate.
      $display("overload: 65-byte frames at line rate after the storm, none may be lost");
      set_host(100, 100, 0, 40);
      for (int p = 0; p < NUM_PORTS; p++)
        allow_losses(p, 1'b0, 1'b0, 1'b0);
      line_rate_traffic(260, 65);
      wait_cycles(1500);
      window_start = cycle;
      beats_start = w_beats_total;
      mean_in_flight(600, backlog_start);
      wait_cycles(6000);
      mean_in_flight(600, backlog_end);
      $display("overload: W carried a beat in %0.1f%% of cycles with 65-byte frames, %0.1f more frames in flight",
               100.0 * real'(w_beats_total - beats_start) / real'(cycle - window_start), backlog_end - backlog_start);
      if (backlog_end - backlog_start > 2.0 * NUM_PORTS)
        fail($sformatf("%0.1f more frames in flight after 7200 cycles of 65-byte frames at line rate; the merge falls behind",
                       backlog_end - backlog_start));
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++)
        losses += overflow_counter[p] + trunc_count[p];
      $display("overload: %0d frames dropped or truncated", losses);
      if (losses == 0)
        fail("overload never overflowed staging, so the run proves nothing");
    endtask

    // Frames of 65 bytes, the worst legal length, at line rate on every port for 6,000 frames (about 218,000
    // cycles), with the host always ready and no loss allowed. They need 77.2% of the merge's cycles, close to
    // what it carries, so a merge that carries a little less falls behind by a fraction of a frame every 1,000
    // cycles. Staging holds about 50 of these frames a port, so such a merge overflows it before the end, while
    // the 7,200-cycle window of the overload part sees only a few more frames in flight.
    task automatic run_line_rate_long();
      int frames = 6000;
      longint window_start;
      longint beats_start;
      real in_flight;
      int losses = 0;
      set_host(100, 100, 0, 40);
      setup_all(16, 1024);
      host_run = 1'b1;
      calibrate_run();

      $display("line_rate_long: %0d frames of 65 bytes at line rate on each port, none may be lost", frames);
      line_rate_traffic(frames, 65);
      wait_cycles(1500);
      window_start = cycle;
      beats_start = w_beats_total;
      for (int step = 1; step <= 6; step++) begin
        wait_cycles(35000);
        mean_in_flight(600, in_flight);
        $display("line_rate_long: %0.1f frames in flight at cycle %0d, W carried a beat in %0.2f%% of cycles", in_flight,
                 cycle, 100.0 * real'(w_beats_total - beats_start) / real'(cycle - window_start));
      end
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++)
        losses += overflow_counter[p] + trunc_count[p];
      $display("line_rate_long: %0d frames dropped or truncated", losses);
      if (losses != 0)
        fail($sformatf("%0d frames of 65 bytes dropped or truncated at line rate; the merge falls behind", losses));
    endtask

    // Frames of 65 bytes at line rate on every port with each word 12.8 ns after the one before, as a 2.5 Gb/s
    // MAC with a 32-bit word passes them on, one word every 128/75 cycles. The host is always ready and answers
    // each burst 2 to 10 cycles after its last beat, and no frame may be lost. The words of the next frame then
    // arrive while the frame before drains, so staging writes fall among the drain's reads. Port p starts
    // phase[p] cycles late, so that the ports run in step or at other phases.
    task automatic run_line_rate_spread(string name, int frames, int phase [NUM_PORTS]);
      longint window_start;
      longint beats_start;
      int peak = 0;
      int losses = 0;
      set_host(100, 100, 2, 10);
      setup_all(256, 16384);
      host_run = 1'b1;
      calibrate_run();

      $display("%s: %0d frames of 65 bytes a port at line rate, one word every 12.8 ns, ports started %0d, %0d, %0d and %0d cycles late",
               name, frames, phase[0], phase[1], phase[2], phase[3]);
      for (int p = 0; p < NUM_PORTS; p++) begin
        pace_restart(p);
        pace_next[p] = longint'(phase[p]) * 75;
      end
      for (int i = 0; i < frames; i++)
        for (int p = 0; p < NUM_PORTS; p++) begin
          pce_tb_frame f = new_frame(p, 65, 1'b1, MAC_HOST, {40'h02_00_00_00_01, 8'(p)}, TYPE_IP);
          f.spread = 1'b1;
          send(f);
        end
      wait_cycles(1500);
      window_start = cycle;
      beats_start = w_beats_total;
      while (!drivers_idle()) begin
        wait_cycles(50);
        if (frames_in_flight() > peak)
          peak = frames_in_flight();
      end
      $display("%s: W carried a beat in %0.2f%% of cycles, at most %0d frames in flight", name,
               100.0 * real'(w_beats_total - beats_start) / real'(cycle - window_start), peak);
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++)
        losses += overflow_counter[p] + trunc_count[p];
      $display("%s: %0d frames dropped or truncated", name, losses);
      if (losses != 0)
        fail($sformatf("%0d frames of 65 bytes dropped or truncated at line rate with words 12.8 ns apart", losses));
    endtask

    // Frames of 65 bytes at line rate on every port with the words of each frame back to back. After a level is
    // reached, AWREADY is held low for 1,500 cycles, and the frames in flight must then fall back to their level
    // before the stall: the merge must carry more beats than the frames need while staging holds a backlog. The
    // frames need 77.2% of the cycles; the run prints the share that W carries while every port holds a backlog.
    task automatic run_stall_recovery();
      int frames = 1600;
      real level_before;
      real level;
      longint stall_end;
      longint drain_start;
      longint beats_start;
      real drain_load;
      bit recovered = 1'b0;
      int losses = 0;
      set_host(100, 100, 2, 10);
      setup_all(256, 16384);
      host_run = 1'b1;
      calibrate_run();

      $display("stall_recovery: %0d frames of 65 bytes a port at line rate, AWREADY low for 1,500 cycles", frames);
      line_rate_traffic(frames, 65);
      wait_cycles(5000);
      mean_in_flight(2000, level_before);
      set_host(0, 100, 2, 10);
      wait_cycles(1500);
      set_host(100, 100, 2, 10);
      stall_end = cycle;

      // The share of cycles in which W carries a beat while every port still holds a backlog. The traffic lasts
      // about 58,000 cycles, and the frames in flight must be back at their level by 45,000 cycles after the
      // stall, while it still runs.
      wait_cycles(1000);
      drain_start = cycle;
      beats_start = w_beats_total;
      wait_cycles(14000);
      drain_load = 100.0 * real'(w_beats_total - beats_start) / real'(cycle - drain_start);
      $display("stall_recovery: W carried a beat in %0.2f%% of cycles from 1,000 to 15,000 cycles after the stall",
               drain_load);
      $display("FIGURE stall_drain_load_pct %0.2f", drain_load);
      for (int step = 0; step < 30 && !recovered; step++) begin
        mean_in_flight(500, level);
        $display("stall_recovery: %0.1f frames in flight %0d cycles after the stall, %0.1f before it", level,
                 cycle - stall_end, level_before);
        if (drivers_idle())
          break;
        recovered = level <= level_before + real'(NUM_PORTS);
        if (!recovered)
          wait_cycles(500);
      end
      if (!recovered)
        fail($sformatf("frames in flight still at %0.1f, %0d cycles after the stall, against %0.1f before it", level,
                       cycle - stall_end, level_before));
      $display("FIGURE stall_recovery_cycles %0d", recovered ? cycle - stall_end : -1);
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++)
        losses += overflow_counter[p] + trunc_count[p];
      $display("stall_recovery: %0d frames dropped or truncated", losses);
      if (losses != 0)
        fail($sformatf("%0d frames of 65 bytes dropped or truncated around the stall", losses));
    endtask

    // Ports 0 and 1 at line rate with 1,518-byte frames, whose bursts of 16 beats take the merge's tokens every
    // other cycle for about 31 cycles each, and ports 2 and 3 at line rate with shorter frames, 65 bytes (five
    // data beats) or 81 bytes (six), each with a post and a rewrite. The host is always ready and no frame may
    // be lost. The short frames' streams must get their tokens ahead of the long bursts: given the tokens in age
    // order, ports 2 and 3 wait for the bursts of ports 0 and 1 and fall behind.
    task automatic run_mixed_line_rate(int short_length);
      string name = $sformatf("mixed_%0d", short_length);
      longint window_start;
      longint beats_start;
      int peak = 0;
      int losses = 0;
      set_host(100, 100, 2, 10);
      setup_all(256, 16384);
      host_run = 1'b1;
      calibrate_run();

      $display("%s: 1,518-byte frames on ports 0 and 1, %0d-byte frames on ports 2 and 3, at line rate", name,
               short_length);
      line_rate_traffic(64, 1518, 4'h3);
      line_rate_traffic(64 * 1538 / (short_length + 20), short_length, 4'hC);
      wait_cycles(1500);
      window_start = cycle;
      beats_start = w_beats_total;
      while (!drivers_idle()) begin
        wait_cycles(50);
        if (frames_in_flight() > peak)
          peak = frames_in_flight();
      end
      $display("%s: W carried a beat in %0.2f%% of cycles, at most %0d frames in flight", name,
               100.0 * real'(w_beats_total - beats_start) / real'(cycle - window_start), peak);
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++)
        losses += overflow_counter[p] + trunc_count[p];
      $display("%s: %0d frames dropped or truncated", name, losses);
      if (losses != 0)
        fail($sformatf("%0d frames dropped or truncated with 1,518-byte and %0d-byte frames at line rate", losses,
                       short_length));
    endtask

    // Runt storm on four ports at line rate, then normal traffic
    task automatic run_runts();
      int losses = 0;
      set_host(90, 90, 1, 20);
      setup_all(8, 1024);
      host_run = 1'b1;
      calibrate_run();

      // Frames under about 20 bytes need more than the merge's beats. A long storm fills the queue of 128 records.
      $display("runts: frames of 1 to 40 bytes at line rate on every port, WREADY high in 80%% of cycles");
      set_host(80, 80, 1, 20);
      last_w_beat = cycle;
      stall_limit = 600;
      for (int p = 0; p < NUM_PORTS; p++) begin
        allow_losses(p, 1'b1, 1'b0, 1'b1);
        pace_restart(p);
        for (int i = 0; i < 560; i++) begin
          int length = i < 460 ? random_length(1, 8) : random_length(1, 40);
          send(new_frame(p, length, length >= 18 && i % 2 == 0));
        end
      end
      wait_quiet();

      stall_limit = 0;
      set_host(90, 90, 1, 20);
      $display("runts: normal traffic after the storm");
      for (int p = 0; p < NUM_PORTS; p++)
        allow_losses(p, 1'b0, 1'b0, 1'b0);
      line_rate_traffic(20, 64);
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++)
        losses += overflow_counter[p] + trunc_count[p];
      $display("runts: %0d frames dropped or truncated", losses);
      if (losses == 0)
        fail("the runt storm never overflowed staging");
    endtask

    // Header filter
    task automatic run_filter();
      bit [15:0] types [4] = '{TYPE_IP, TYPE_IP6, TYPE_PTP, 16'h0806};
      set_host(95, 95, 1, 10);
      setup_all(8, 512);
      host_run = 1'b1;
      idle_noise = 1'b1;
      calibrate_run();

      // Port 0: destination, source, EtherType and a rule past the end of short frames
      $display("filter: rules on destination, source, EtherType and offset 29");
      set_rule(0, 0, 0, MAC_DROP, 48'hFFFF_FFFF_FFFF, 1'b0);
      set_rule(0, 1, 3, MAC_KEEP, 48'hFFFF_FFFF_FFFF, 1'b1);
      set_rule(0, 2, 6, {TYPE_PTP, 32'h0}, {16'hFFFF, 32'h0}, 1'b0);
      set_rule(0, 3, 29, 48'h0, 48'h0, 1'b0);

      // Port 1: accept by source or EtherType, drop multicast, default drop
      set_rule(1, 0, 3, MAC_KEEP, 48'hFFFF_FFFF_FFFF, 1'b1);
      set_rule(1, 1, 0, 48'h01_00_00_00_00_00, 48'h01_00_00_00_00_00, 1'b0);
      set_rule(1, 5, 6, {TYPE_IP, 32'h0}, {16'hFFFF, 32'h0}, 1'b1);
      reg_write(port_reg(1, P_FILTER_DEFAULT), 0);

      // Port 3: an offset above 29 never matches, a partial mask on bytes 4 to 9
      set_rule(3, 0, 30, 48'h0, 48'h0, 1'b1);
      set_rule(3, 2, 2, 48'h0000_0000_0002, 48'h0000_0000_00FF, 1'b1);
      reg_write(port_reg(3, P_FILTER_DEFAULT), 0);
      set_rule(2, 0, 6, {TYPE_IP6, 32'h0}, {16'hFFFF, 32'h0}, 1'b0);

      // Alternate dropped and accepted frames back to back on ports 0 and 1
      for (int p = 0; p < 2; p++)
        pace_restart(p);
      for (int i = 0; i < 48; i++) begin
        pce_tb_frame f;
        case (i % 6)
          0: f = new_frame(0, 64, 1'b1, MAC_DROP, MAC_KEEP, TYPE_IP);
          1: f = new_frame(0, 64, 1'b1, MAC_HOST, MAC_KEEP, TYPE_PTP);
          2: f = new_frame(0, 64, 1'b1, MAC_HOST, 48'h02_00_00_00_00_33, TYPE_PTP);
          3: f = new_frame(0, 60, 1'b1, MAC_HOST, 48'h02_00_00_00_00_34, TYPE_IP);
          4: f = new_frame(0, 64, 1'b1, MAC_HOST, 48'h02_00_00_00_00_35, TYPE_IP);
          default: f = new_frame(0, 63, 1'b1, MAC_HOST, 48'h02_00_00_00_00_36, TYPE_IP);
        endcase
        f.gap = 0;
        send(f, 1'b0);
        case (i % 4)
          0: f = new_frame(1, 64, 1'b1, MAC_DROP, 48'h02_00_00_00_00_41, TYPE_IP6);
          1: f = new_frame(1, 64, 1'b1, MAC_DROP, MAC_KEEP, TYPE_IP6);
          2: f = new_frame(1, 64, 1'b1, 48'h03_00_00_00_00_01, 48'h02_00_00_00_00_42, TYPE_IP);
          default: f = new_frame(1, 64, 1'b1, MAC_HOST, 48'h02_00_00_00_00_43, TYPE_IP);
        endcase
        f.gap = 0;
        send(f, 1'b0);
      end

      // Ports 2 and 3 at line rate while rules change
      pace_restart(2);
      pace_restart(3);
      for (int i = 0; i < 160; i++) begin
        pce_tb_frame f = new_frame(2, random_length(60, 90), 1'b1, MAC_HOST, 48'h02_00_00_00_00_50, types[i % 4]);
        send(f);
        f = new_frame(3, random_length(40, 80), 1'b1, MAC_HOST, 48'h02_00_00_00_00_60, types[i % 4]);
        if (i % 3 == 0)
          f.bytes[9] = 8'h02;
        send(f);
      end
      $display("filter: rule writes during traffic");
      for (int i = 0; i < 6; i++) begin
        wait_cycles(350);
        set_rule(2, 0, 6, {types[(i + 2) % 4], 32'h0}, {16'hFFFF, 32'h0}, i % 2 == 0);
        if (i == 3)
          reg_write(port_reg(3, P_FILTER_DEFAULT), 1);
      end
      wait_quiet();
      account();
      $display("filter: ports drop %0d %0d %0d %0d frames", filtered_count[0], filtered_count[1], filtered_count[2], filtered_count[3]);
      if (filtered_count[0] != 24 || filtered_count[1] != 24)
        fail("back-to-back ports did not drop every other frame");
      run_field_end();
    endtask

    // Rules whose field ends in the frame's last word, with offsets of both parities, and frames that end from
    // three bytes before to two bytes after the field. Odd rules leave byte 2k+5 out of the mask, so only the
    // frame's length decides whether it holds that byte.
    task automatic run_field_end();
      int starts [NUM_RULES] = '{0, 2, 3, 5, 8, 10, 12, 14};
      int offset [NUM_PORTS][NUM_RULES];
      bit [47:0] value [NUM_PORTS][NUM_RULES];
      $display("filter: fields that end in the frame's last word, on every rule of every port");
      for (int p = 0; p < NUM_PORTS; p++) begin
        reg_write(port_reg(p, P_FILTER_DEFAULT), 0);
        for (int r = 0; r < NUM_RULES; r++) begin
          bit [47:0] mask = r % 2 == 0 ? 48'hFFFF_FFFF_FFFF : 48'hFFFF_FFFF_FF00;
          offset[p][r] = 2 * starts[r] + (r + p) % 2;
          value[p][r] = {16'($urandom), 32'($urandom)};
          reg_write(rule_reg(p, r, P_RULE_VALUE_HI), value[p][r][47:32]);
          reg_write(rule_reg(p, r, P_RULE_VALUE_LO), value[p][r][31:0]);
          reg_write(rule_reg(p, r, P_RULE_MASK_HI), mask[47:32]);
          reg_write(rule_reg(p, r, P_RULE_MASK_LO), mask[31:0]);
          reg_write(rule_reg(p, r, P_RULE_CTRL), {19'h0, 5'(offset[p][r]), 6'h0, 1'b1, 1'b1});
        end
      end

      // Read back once, so that every rule write is known to be applied before the frames
      reg_expect(rule_reg(3, NUM_RULES - 1, P_RULE_CTRL), {19'h0, 5'(offset[3][NUM_RULES - 1]), 8'h03});

      for (int p = 0; p < NUM_PORTS; p++)
        pace_restart(p);
      for (int r = 0; r < NUM_RULES; r++)
        for (int extra = -3; extra <= 2; extra++)
          for (int p = 0; p < NUM_PORTS; p++) begin
            int length = 2 * offset[p][r] + 6 + extra;
            pce_tb_frame f = new_frame(p, length, 1'b0);
            for (int i = 0; i < 6 && 2 * offset[p][r] + i < length; i++)
              f.bytes[2 * offset[p][r] + i] = value[p][r][47 - 8*i -: 8];
            f.gap = 30;
            send(f, 1'b0);
          end
      wait_quiet();
      account();
    endtask

    // Long frames, frames longer than staging, and MAX_LENGTH truncation
    task automatic run_long();
      int lengths [4][$] = '{'{1518, 9000, 1518, 64, 9000},
                             '{5000, 4097, 9000, 4096},
                             '{2000, 1536, 1537, 1518, 64},
                             '{64, 100, 101, 1518, 64}};
      set_host(95, 95, 1, 10);
      for (int p = 0; p < NUM_PORTS; p++)
        setup_port(p, p == 2 ? 1 : 4, 64);
      reg_write(REG_CTRL, 4'hF);
      host_run = 1'b1;
      calibrate_run();
      reg_write(port_reg(0, P_MAX_LENGTH), 9600);
      reg_write(port_reg(1, P_MAX_LENGTH), 32'hFFFF);
      reg_write(port_reg(3, P_MAX_LENGTH), 100);
      reg_expect(port_reg(1, P_MAX_LENGTH), 32'h3FFC);

      $display("long: frames of up to 9000 bytes, MAX_LENGTH 9600, 16380, 1536 and 100");
      for (int p = 0; p < NUM_PORTS; p++) begin
        pace_restart(p);
        foreach (lengths[p][i]) begin
          pce_tb_frame f = new_frame(p, lengths[p][i]);
          f.spread = p % 2 == 1;
          send(f);
        end
      end

      // Port 0 also at line rate, where its drain catches up with a frame that is still arriving
      for (int i = 0; i < 2; i++) begin
        pce_tb_frame f = new_frame(0, 3000);
        f.spread = 1'b1;
        send(f);
      end
      wait_quiet();

      // Give port 2's one-page data ring the largest MAX_LENGTH that it allows, so that frames take all 255 lines
      $display("long: MAX_LENGTH 4076 on port 2's one-page data ring");
      reg_write(port_reg(2, P_MAX_LENGTH), 4076);
      pace_restart(2);
      foreach (lengths[2][i])
        send(new_frame(2, i % 2 == 0 ? 9000 : 4076));
      wait_quiet();
      account();
      foreach (sent[2][i])
        if (sent[2][i].done && sent[2][i].max_length == 4076 && sent[2][i].done_beat[79:64] != 4076)
          fail($sformatf("port 2 frame %0d stored %0d bytes in a one-page ring, not 4076", i, sent[2][i].done_beat[79:64]));
    endtask

    // A SOF inside open frames of 1 to 20 words
    task automatic run_sof_abort();
      set_host(95, 95, 1, 10);
      setup_all(4, 256);
      host_run = 1'b1;
      idle_noise = 1'b1;
      calibrate_run();
      set_rule(1, 0, 0, MAC_DROP, 48'hFFFF_FFFF_FFFF, 1'b0);

      $display("sof_abort: frames of 1 to 20 words ended by the next SOF");
      for (int p = 0; p < NUM_PORTS; p++) begin
        pace_restart(p);
        for (int words = 1; words <= 20; words++) begin
          pce_tb_frame f = new_frame(p, 4 * words, 1'b0, (p == 1 && words % 2 == 1) ? MAC_DROP : MAC_HOST);
          f.no_eof = 1'b1;
          f.gap = (words % 3 == 0) ? $urandom_range(30, 1) : 0;
          send(f, 1'b0);
          if (words % 7 == 0) begin
            f = new_frame(p, 64);
            f.gap = $urandom_range(4, 0);
            send(f, 1'b0);
          end
        end
        send(new_frame(p, 64), 1'b0);
      end
      wait_quiet();
      account();
      if (filtered_count[1] != 9)
        fail($sformatf("port 1 dropped %0d open frames with the filtered address, expected 9", filtered_count[1]));
    endtask

    // Frame errors and write response errors
    task automatic run_errors();
      pce_tb_frame marked [$];
      set_host(90, 90, 1, 20);
      setup_all(4, 64);
      host_run = 1'b1;
      idle_noise = 1'b1;
      calibrate_run();

      // Port 1 data bursts, port 2 posts and one rewrite
      injections.push_back('{port: 1, kind: KIND_DATA, line: 2 * 38 + 20, skip: 0, resp: 2'b10});
      injections.push_back('{port: 1, kind: KIND_DATA, line: 5 * 38 + 3, skip: 0, resp: 2'b11});
      injections.push_back('{port: 2, kind: KIND_POST, line: 3, skip: 0, resp: 2'b10});
      injections.push_back('{port: 2, kind: KIND_POST, line: 6, skip: 0, resp: 2'b11});
      injections.push_back('{port: 2, kind: KIND_POST, line: 8, skip: 1, resp: 2'b10});

      $display("errors: FCS, MAC and runt frames, SLVERR and DECERR on data, posts and a rewrite");
      for (int p = 0; p < NUM_PORTS; p++)
        pace_restart(p);
      for (int round = 0; round < 3; round++) begin
        pce_tb_frame f;
        f = new_frame(0, 64);
        send(f);
        f = new_frame(0, 64);
        f.bytes[20] ^= 8'h10;
        f.stray = 3;
        send(f);
        send(new_frame(0, 40));
        send(new_frame(0, 20, 1'b0));
        f = new_frame(0, 64);
        f.error_word = 0;
        send(f);
        f = new_frame(0, 66);
        f.error_word = 16;
        f.stray = 2;
        send(f);
        f = new_frame(0, 300);
        f.error_word = 40;
        send(f);
        send(new_frame(0, 1, 1'b0));
        f = new_frame(0, 1518);
        f.bytes[1000] ^= 8'h01;
        send(f);
      end
      for (int i = 0; i < 8; i++)
        send(new_frame(1, 600));
      for (int i = 0; i < 12; i++)
        send(new_frame(2, 64));
      for (int i = 0; i < 20; i++)
        send(new_frame(3, random_length(64, 200)));
      wait_quiet();
      account();

      if (injected != 5 || injections.size() != 0)
        fail($sformatf("%0d of 5 error responses injected", injected));
      foreach (sent[1][i])
        if (sent[1][i].done && sent[1][i].done_beat[118] != (i == 2 || i == 5))
          fail($sformatf("port 1 frame %0d host_error %0b", i, sent[1][i].done_beat[118]));
      foreach (sent[2][i])
        if (sent[2][i].done && sent[2][i].done_beat[118] != (i == 3 || i == 6))
          fail($sformatf("port 2 frame %0d host_error %0b", i, sent[2][i].done_beat[118]));

      // Check that the rewrite answered with SLVERR left port 2's slot 8 posted, ahead of a done slot
      begin
        bit [35:0] slot8 = record_base_addr[2][39:4] + 8;
        if (sent[2].size() < 10 || !memory.exists(slot8) || memory[slot8] != sent[2][8].post_beat ||
            !memory.exists(slot8 + 1) || !memory[slot8 + 1][112])
          fail("port 2 slot 8, whose rewrite failed, does not hold its posted record ahead of a done slot 9");
      end
      reg_expect(REG_BUS_ERRORS, 5, " (BUS_ERRORS)");
      reg_write(REG_BUS_ERRORS, 32'h1234_5678);
      reg_expect(REG_BUS_ERRORS, 0, " (BUS_ERRORS after clear)");
      run_post_held();
    endtask

    // Hold a post's response back until long after its frame has ended and the response of its one data burst,
    // a SLVERR, has returned. The rewrite's address must follow both responses.
    task automatic run_post_held();
      pce_tb_frame f = new_frame(0, 200);
      pce_tb_burst post_burst;
      pce_tb_burst data_burst;
      int first_line = int'(data_next_abs[0] % data_lines[0]);
      $display("errors: post response held 400 cycles, SLVERR on the frame's data burst");
      b_holds.push_back('{port: 0, kind: KIND_POST, line: int'(post_next_abs[0] % record_slots[0]), cycles: 400});
      injections.push_back('{port: 0, kind: KIND_DATA, line: (first_line + 12) % data_lines[0], skip: 0, resp: 2'b10});
      pace_restart(0);
      send(f);
      wait_done(f);
      wait_quiet();
      post_burst = bursts[f.post_burst];
      data_burst = bursts[line_owner[0][(first_line + 12) % data_lines[0]]];
      if (b_holds.size() != 0 || injections.size() != 0)
        fail("the held post or the failing data burst never came");
      else if (post_burst.b_cycle - f.end_cycle < 300 || data_burst.b_cycle > post_burst.b_cycle)
        fail($sformatf("post response in cycle %0d, too soon after the frame's end in cycle %0d or before its data burst's",
                       post_burst.b_cycle, f.end_cycle));
      if (!f.done_beat[118])
        fail("frame with SLVERR on a data burst behind a held post has host_error clear");
      reg_expect(REG_BUS_ERRORS, 1, " (BUS_ERRORS after the held post)");
    endtask

    // One port's host data ring held full, one port's record ring held full
    task automatic run_ring_full();
      int losses;
      set_host(90, 90, 1, 20);
      setup_port(0, 1, 512);
      setup_port(1, 4, 256);
      setup_port(2, 4, 256);
      setup_port(3, 4, 8);
      reg_write(REG_CTRL, 4'hF);
      host_run = 1'b1;
      calibrate_run();

      $display("ring_full: port 0 data ring and port 3 record ring held by the host");
      hold_data[0] = 1'b1;
      hold_record[3] = 1'b1;
      allow_losses(0, 1'b1, 1'b0, 1'b1);
      allow_losses(3, 1'b0, 1'b1, 1'b0);
      done_latency_limit[1] = 800;
      done_latency_limit[2] = 800;
      line_rate_traffic(180, 64);
      wait_quiet();
      if (data_next_abs[0] > data_release_abs[0] + 255)
        fail("port 0 wrote past its held data ring");

      $display("ring_full: host releases both rings");
      hold_data[0] = 1'b0;
      hold_record[3] = 1'b0;
      wait_quiet();
      for (int p = 0; p < NUM_PORTS; p++) begin
        allow_losses(p, 1'b0, 1'b0, 1'b0);
        done_latency_limit[p] = 0;
      end
      line_rate_traffic(40, 64, 4'h7);
      for (int i = 0; i < 8; i++) begin
        pce_tb_frame f = new_frame(3, 64);
        f.gap = 400;
        send(f, 1'b0);
      end
      wait_quiet();
      account();
      losses = overflow_counter[0] + trunc_count[0];
      $display("ring_full: port 0 lost or cut %0d frames, port 3 had %0d without a slot", losses, no_slot_counter[3]);
      if (losses == 0)
        fail("port 0 staging never overflowed while its data ring was held");
      if (no_slot_counter[3] == 0)
        fail("port 3 never counted FRAMES_NO_SLOT while its record ring was held");
      if (overflow_counter[3] != 0 || no_slot_counter[0] != 0)
        fail("drops counted under the wrong cause");
      run_queue_fill(110, 15, 0);
      run_queue_fill(129, 0, 1);
      run_stuck_frame();
    endtask

    // Leave port 0's data ring room for one burst, so that a long frame is posted and ends with most of its lines
    // still waiting. Its rewrite waits in port 0's holding slot, and the host, which waits for a record of port 1
    // before it releases port 0's ring, must get that record.
    task automatic run_stuck_frame();
      pce_tb_frame stuck;
      pce_tb_frame other;
      longint start;
      $display("ring_full: port 0 frame stopped at its held data ring while the host waits on port 1");
      if (data_next_abs[0] != data_release_abs[0])
        fail("port 0 host data ring not empty before the stopped frame");
      hold_data[0] = 1'b1;
      pace_restart(0);
      send(new_frame(0, 1504));
      send(new_frame(0, 1504));
      send(new_frame(0, 816));
      wait_quiet();
      if (data_next_abs[0] - data_release_abs[0] != 239)
        fail($sformatf("port 0 filled %0d lines, not 239", data_next_abs[0] - data_release_abs[0]));

      stuck = new_frame(0, 1518);
      send(stuck);
      start = cycle;
      while (!stuck.posted || stuck.end_cycle < 0 || cycle - stuck.end_cycle < 50) begin
        @(posedge core_clk);
        if (cycle - start > 5000)
          fatal("port 0 frame was never posted at its held data ring");
      end
      other = new_frame(1, 64);
      pace_restart(1);
      send(other);
      wait_done(other, 2000);
      if (stuck.done)
        fail("port 0 frame completed although its data ring was held");
      if (data_next_abs[0] - data_release_abs[0] < 240 || data_next_abs[0] - data_release_abs[0] > 255)
        fail($sformatf("port 0 wrote %0d lines of its held ring, expected 240 to 255", data_next_abs[0] - data_release_abs[0]));

      $display("ring_full: host takes port 1's record and releases port 0's data ring");
      hold_data[0] = 1'b0;
      wait_quiet();
      account();
    endtask

    // Fill every host data ring exactly, so that the drains wait, then send one-line frames that wait with their
    // records in the queue of 128, and frames of ten lines that fill staging. The last frame of ten lines finds
    // staging full after its first lines and is cut, and the one-line frames beyond 128 find the queue full and are
    // dropped. Port 3's record ring of 8 slots drops frames for want of a slot once the host releases the data
    // rings, which FRAMES_NO_SLOT tells apart from drops at a frame's start.
    task automatic run_queue_fill(int one_line, int ten_line, int dropped);
      pce_tb_frame cut [NUM_PORTS];
      int overflow_before [NUM_PORTS];
      int lines_left = 256 - one_line - 10 * (ten_line - 1);
      $display("ring_full: host data rings full, %0d one-line frames and %0d of ten lines on every port", one_line, ten_line);
      for (int p = 0; p < NUM_PORTS; p++) begin
        int fill_frames = data_lines[p] == 256 ? 3 : 11;
        int fill_length = data_lines[p] == 256 ? 1360 : 1488;
        if (fill_frames * fill_length / 16 != data_lines[p] - 1)
          fail($sformatf("port %0d: fill frames of %0d lines do not match a ring of %0d lines", p,
                         fill_frames * fill_length / 16, data_lines[p]));
        if (data_consumed_abs[p] != data_release_abs[p] || data_next_abs[p] != data_release_abs[p])
          fail($sformatf("port %0d host data ring not empty before the fill", p));
        overflow_before[p] = overflow_counter[p];
        allow_losses(p, 1'b0, record_slots[p] < 16, 1'b0);
        hold_data[p] = 1'b1;
        pace_restart(p);
        for (int i = 0; i < fill_frames; i++)
          send(new_frame(p, fill_length));
      end
      wait_quiet();

      for (int p = 0; p < NUM_PORTS; p++) begin
        pace_restart(p);
        // Pair a one-word frame with a frame whose first word follows in the
        // next cycle, so that records are admitted in consecutive cycles
        for (int i = 0; i < one_line; i++) begin
          pce_tb_frame f = new_frame(p, (i % 2 == 0) ? 4 : 16);
          f.gap = (i % 2 == 0) ? 4 : 0;
          f.may_overflow = i >= one_line - dropped;
          send(f, 1'b0);
        end
        for (int i = 0; i < ten_line; i++) begin
          pce_tb_frame f = new_frame(p, 160);
          f.gap = 4;
          f.may_truncate = i == ten_line - 1;
          send(f, 1'b0);
          cut[p] = f;
        end
      end
      wait_drivers();
      wait_cycles(200);
      for (int p = 0; p < NUM_PORTS; p++)
        if (data_next_abs[p] != data_release_abs[p] + data_lines[p] - 1)
          fail($sformatf("port %0d wrote %0d lines into a host data ring that had room for %0d", p,
                         data_next_abs[p] - data_release_abs[p], data_lines[p] - 1));

      $display("ring_full: host releases the data rings");
      for (int p = 0; p < NUM_PORTS; p++)
        hold_data[p] = 1'b0;
      wait_quiet();
      account();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (overflow_counter[p] - overflow_before[p] != dropped)
          fail($sformatf("port %0d dropped %0d frames at their start, expected %0d with a record queue of 128", p,
                         overflow_counter[p] - overflow_before[p], dropped));
        if (ten_line == 0)
          ;
        else if ((!cut[p].done && !cut[p].may_no_slot) || (cut[p].done && !cut[p].done_beat[116]))
          fail($sformatf("port %0d frame %0d, which found staging full after its first line, is not flagged truncated",
                         p, cut[p].index));
        else if (cut[p].done && int'(cut[p].done_beat[79:64]) != 16 * lines_left)
          fail($sformatf("port %0d frame %0d stored %0d bytes in the %0d staging lines left, not all of them", p,
                         cut[p].index, cut[p].done_beat[79:64], lines_left));
        allow_losses(p, 1'b0, 1'b0, 1'b0);
      end
    endtask

    task automatic set_known_values();
      for (int p = 0; p < NUM_PORTS; p++) begin
        reg_write(port_reg(p, P_MAX_LENGTH), 2000 + 4 * p);
        set_rule(p, 7, 9, {16'h7700 + 16'(p), 32'hA5A5_0000 + p}, {16'h00FF, 32'h0F0F_0F0F}, 1'b1, 1'b0);
      end
      reg_write(REG_TIME_LOAD_FRAC, 32'h1357_9BDF);
      reg_write(REG_TIME_LOAD_NS, 32'h0246_8ACE);
    endtask

    // Core reset alone in mid-traffic
    task automatic run_core_reset();
      bit [7:0] status;
      bit [31:0] data;
      bit [7:0] late_status;
      int unsigned list [$];
      pce_tb_frame first;
      set_host(90, 90, 1, 20);
      setup_all(4, 256);
      host_run = 1'b1;
      calibrate_run();
      set_known_values();

      for (int round = 0; round < 2; round++) begin
        $display("core_reset: reset %0d in mid-traffic", round);
        line_rate_traffic(100, 64, round == 0 ? 4'hF : 4'hE);
        host_pause();

        // In the second round a rule write waits behind back-to-back frames when the reset comes
        if (round == 1) begin
          pace_restart(0);
          for (int i = 0; i < 120; i++) begin
            pce_tb_frame f = new_frame(0, 64);
            f.gap = 0;
            send(f, 1'b0);
          end
          wait_cycles(300);
          reg_write(rule_reg(0, 4, P_RULE_VALUE_LO), 32'hDEAD_BEEF);
          ring_access(OP_READ, REG_ID, 32'h0, status, data);
          if (!status[ST_BUSY])
            fail($sformatf("read behind a waiting rule write answered %0h, expected busy", status));
          wait_cycles(200);
        end else
          wait_cycles(1200);

        // In the first round a read of ID is in progress when the reset comes. Assert the reset one ring cycle
        // after its status byte, so that it has started and cannot complete before the reset ends.
        if (round == 0) begin
          reg_expect(REG_TIME_LOAD_NS, 32'h0246_8ACE);
          fork
            ring_access(OP_READ, REG_ID, 32'h0, status, data);
            begin
              wait (ring_byte_index == 7);
              repeat (2) @(posedge ring_clk);
              assert_core_reset();
            end
          join
          if (!status[ST_ACCEPTED])
            fail($sformatf("read just before the core reset answered %0h, expected accepted", status));
        end else
          assert_core_reset();
        for (int p = 0; p < NUM_PORTS; p++)
          send_queue[p].delete();

        // The ring keeps forwarding and refuses accesses
        ring_access(OP_READ, REG_ID, 32'h0, status, data);
        if (status[ST_ACCEPTED] || (round == 0 && !(status[ST_NOT_READY] && status[ST_BUSY])) ||
            (round == 1 && !status[ST_NOT_READY] && !status[ST_BUSY]))
          fail($sformatf("read during core reset answered %0h, expected not_ready%s", status, round == 0 ? " and busy" : ""));

        // The read in progress has not completed, so nothing may return the earlier read's data as its result
        if (round == 0) begin
          if (status[ST_DATA_VALID])
            fail($sformatf("read during core reset answered %0h with data_valid, before the read in progress completed", status));
          ring_access(OP_FETCH, REG_ID, 32'h0, status, data);
          if (status[ST_DATA_VALID])
            fail($sformatf("fetch during core reset answered %0h with data %0h, before the read in progress completed",
                           status, data));
        end
        wait_cycles(5);

        // End the reset with a SOF on port 0 in the first cycle after the synchronized reset ends, and a
        // ring write arriving with it
        fork
          reg_write_status(REG_TIME_LOAD_FRAC, 32'hCAFE_0000 + round, late_status);
          begin
            wait (ring_byte_index == (round == 0 ? 7 : 4));
            @(posedge core_clk);
            first = new_frame(0, 64);
            first.gap = 0;
            first.not_before = cycle + 1 + RESET_SYNC_STAGES;
            send(first, 1'b0);
            release_core_reset();
          end
        join
        $display("core_reset: write arriving at the reset's end answered %0h", late_status);
        if (!first.lost || first.sof_cycle != reset_release_cycle + RESET_SYNC_STAGES)
          fail("the SOF after the reset was not presented in the first cycle, or not ignored by the disabled port");

        // Registers hold their reset values, apart from writes that completed after the reset
        if (round == 0) begin
          register_list(list);
          foreach (list[i]) begin
            bit [31:0] expected = reset_value(list[i]);
            if (list[i] == REG_TIME_LOAD_FRAC && late_status[ST_ACCEPTED])
              expected = 32'hCAFE_0000;
            reg_expect(list[i], expected, " after core reset");
          end
        end else begin
          reg_expect(REG_TIME_LOAD_FRAC, late_status[ST_ACCEPTED] ? 32'hCAFE_0001 : 32'h0);
          reg_expect(rule_reg(0, 4, P_RULE_VALUE_LO), 32'hDEAD_BEEF, " (write in progress at the reset)");
          reg_expect(port_reg(0, P_FRAMES_SEEN), 0);
          reg_expect(port_reg(0, P_MAX_LENGTH), MAX_LENGTH_RESET);
        end
        reg_read(REG_TIME_NOW_NS, data);
        begin
          longint low = longint'(real'(last_read_cycle - reset_release_cycle - 10) * 7.5);
          longint high = longint'(real'(cycle - reset_release_cycle) * 7.5);
          if (longint'(data) < low || longint'(data) > high)
            fail($sformatf("TIME_NOW_NS %0d after reset, expected %0d to %0d", data, low, high));
        end

        // Traffic after the reset
        setup_all(4, 256);
        host_run = 1'b1;
        if (round == 0)
          set_known_values();
      end
      line_rate_traffic(60, 64);
      wait_quiet();
      account();
      run_stale_record();
    endtask

    // Leave a done record of the first lap in slot 0 across a core reset. The port starts again at slot 0 with
    // phase 1, so the record would look current to the analyzer unless the host clears the ring before enabling.
    task automatic run_stale_record();
      bit [127:0] saved [bit [35:0]];
      bit [35:0] slot0 = record_base_addr[1][39:4];
      pce_tb_frame f;
      $display("core_reset: reset with a done record of the first lap in port 1 slot 0");
      host_pause();
      if (!memory.exists(slot0) || !memory[slot0][112] || !memory[slot0][113])
        fail("port 1 slot 0 holds no done record of the first lap before the reset");

      // Keep host memory through the block's reset, and offer a response and both ready inputs until the
      // synchronized reset ends
      saved = memory;
      axi_reset_noise = 1'b1;
      assert_core_reset();
      memory = saved;
      wait_cycles(6);
      release_core_reset();
      wait_cycles(10);
      axi_reset_noise = 1'b0;
      $display("core_reset: BREADY high from cycle %0d after core_rst_n rose", bready_rise - 1 - reset_release_cycle);
      if (bready_rise - 1 != reset_release_cycle + RESET_SYNC_STAGES)
        fail($sformatf("BREADY high from cycle %0d after core_rst_n rose, not in the first cycle after the synchronized reset (%0d)",
                       bready_rise - 1 - reset_release_cycle, RESET_SYNC_STAGES));
      reg_expect(REG_BUS_ERRORS, 0, " (BUS_ERRORS after responses offered in reset)");

      // Clear the record rings, then enable
      for (int p = 0; p < NUM_PORTS; p++) begin
        setup_port(p, 4, 256);
        for (int slot = 0; slot < 256; slot++)
          memory[record_base_addr[p][39:4] + slot] = '0;
      end
      reg_write(REG_CTRL, 4'hF);
      host_run = 1'b1;
      reg_expect(port_reg(1, P_RECORD_WRITE), 32'h0001_0000, " (RECORD_WRITE after the reset)");
      if (memory[slot0][112] && memory[slot0][113])
        fail("port 1 slot 0 looks done in phase 1 before any frame after the reset, so the analyzer would take an old record");

      // Post the first frame after the reset over slot 0
      f = new_frame(1, 64);
      pace_restart(1);
      send(f);
      wait_done(f);
      if (f.slot_abs != 0 || memory[slot0] != f.done_beat)
        fail($sformatf("first record after the reset in slot %0d, or slot 0 does not hold it", f.slot_abs));
      wait_quiet();
      account();
    endtask

    // Ring reset alone in mid-traffic, during register writes
    task automatic run_ring_reset();
      int delays [10] = '{0, 3, 5, 6, 7, 8, 9, 10, 12, 15};
      int unsigned list [$];
      set_host(90, 90, 1, 20);
      setup_all(8, 512);
      host_run = 1'b1;
      calibrate_run();
      set_known_values();

      $display("ring_reset: ring resets during register writes, with traffic on every port");
      line_rate_traffic(200, 64);
      foreach (delays[i]) begin
        int unsigned address;
        bit [31:0] previous_value;
        bit [31:0] value;
        bit [31:0] after;
        bit [7:0] status;
        bit [31:0] data;
        case (i % 4)
          0: address = REG_TIME_LOAD_NS;
          1: address = rule_reg(i % 4, 7, P_RULE_VALUE_LO);
          2: address = REG_TIME_LOAD_FRAC;
          default: address = rule_reg(i % 4, 7, P_RULE_MASK_HI);
        endcase
        previous_value = shadow[address];
        value = (32'h5A00_0000 + i * 32'h0101_0101) & rw_mask(address);
        wait_cycles(300);
        host_pause();
        ring_cut_expected = 1'b1;
        fork
          ring_access(OP_WRITE, address, value, status, data);
          begin
            wait (ring_byte_index == 0);
            repeat (delays[i]) @(posedge ring_clk);
            #7.3;
            ring_rst_n = 1'b0;
          end
        join
        repeat (4) @(posedge ring_clk);

        // A packet in the first ring cycle after the reset ends, which is two edges after ring_rst_n rises
        @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        repeat (RESET_SYNC_STAGES) @(posedge ring_clk);
        ring_access(OP_READ, REG_ID, 32'h0, status, data, 1'b1);
        ring_cut_expected = 1'b0;
        if (!status[ST_ACCEPTED] && !status[ST_BUSY])
          fail($sformatf("packet in the first ring cycle after reset answered %0h", status));
        reg_read(address, after);
        $display("ring_reset: reset %0d ring cycles into a write of %0h: register holds %0h (was %0h)",
                 delays[i], address, after, previous_value);
        if (after != previous_value && after != value)
          fail($sformatf("register %0h holds %0h after a ring reset during its write of %0h (was %0h)", address, after, value, previous_value));
        shadow[address] = after;
        host_run = 1'b1;
      end
      wait_quiet();
      host_pause();

      // Every core register keeps its value
      $display("ring_reset: checking every register");
      register_list(list);
      foreach (list[i])
        if (rw_mask(list[i]) != 0)
          reg_expect(list[i], shadow.exists(list[i]) ? shadow[list[i]] : reset_value(list[i]));
        else if (list[i] == REG_ID)
          reg_expect(list[i], ID_VALUE);
      account();
    endtask

    // Load the time base under a new increment and stamp frames on ports 0 and 1. The stamp checks follow the
    // time from the first stamp exactly, and that stamp must lie on the count from the loaded value.
    task automatic check_time_steps(longint unsigned increment, longint unsigned load_value);
      longint load_issue;
      longint steps = -1;

      // Set the increment, then load
      $display("registers: time base from %h_%h by %h_%h", load_value[63:32], load_value[31:0],
               increment[63:32], increment[31:0]);
      reg_write(REG_TIME_INC_FRAC, increment[31:0]);
      reg_write(REG_TIME_INC_NS, increment[63:32]);
      reg_write(REG_TIME_LOAD_FRAC, load_value[31:0]);
      reg_write(REG_TIME_LOAD_NS, load_value[63:32]);
      reg_write(REG_TIME_CMD, 32'h1);
      load_issue = packet_issue_cycle;

      // Stamp frames
      line_rate_traffic(6, 64, 4'h3);
      wait_quiet(100);
      if (time_mode != TIME_ANCHOR) begin
        fail($sformatf("no stamp after loading %h", load_value));
        return;
      end

      // Count back from the first stamp to the load
      for (longint j = 0; j <= anchor_cycle - load_issue; j++)
        if (load_value + j * increment == anchor_value) begin
          steps = j;
          break;
        end
      if (steps < 0)
        fail($sformatf("first stamp %h is not the load %h plus a whole number of steps of %h within %0d cycles of its write",
                       anchor_value, load_value, increment, anchor_cycle - load_issue));
      else
        $display("registers: first stamp %h is %0d steps from the load, which took effect %0d cycles after its write",
                 anchor_value, steps, anchor_cycle - steps - load_issue);
    endtask

    // Register map, time base and ring status bits
    task automatic run_registers();
      int unsigned list [$];
      int unsigned unlisted [$] = '{32'h001C, 32'h0028, 32'h0034, 32'h0FFC, 32'h1018, 32'h10FC, 32'h1134, 32'h1300,
                                     32'h13FC, 32'h2000, 32'h8000, 32'hFFFC};
      bit [7:0] status;
      bit [31:0] data;
      bit [31:0] first;
      longint first_cycle;
      bit [7:0] bytes [$];
      bit [8:0] result [$];

      // Reset values
      $display("registers: reset values");
      register_list(list);
      foreach (list[i])
        reg_expect(list[i], reset_value(list[i]), " at reset");
      reg_read(REG_TIME_NOW_FRAC, data);

      // Unique values in every writable register, then read back
      $display("registers: read/write");
      foreach (list[i])
        if (rw_mask(list[i]) != 0)
          reg_write(list[i], 32'h9E37_79B9 * (list[i] + 1));
      foreach (list[i])
        if (rw_mask(list[i]) != 0)
          reg_expect(list[i], (32'h9E37_79B9 * (list[i] + 1)) & rw_mask(list[i]));
      foreach (list[i])
        if (rw_mask(list[i]) != 0 && (list[i] < PORT_BASE + PORT_STRIDE || list[i] >= PORT_BASE + 3 * PORT_STRIDE)) begin
          reg_write(list[i], 32'hFFFF_FFFF);
          reg_expect(list[i], rw_mask(list[i]));
        end

      // Read-only registers ignore writes, unlisted addresses read 0
      $display("registers: read-only and unlisted addresses");
      foreach (list[i])
        if (rw_mask(list[i]) == 0 && list[i] != REG_BUS_ERRORS && list[i] != REG_TIME_CMD) begin
          reg_write(list[i], 32'hFFFF_FFFF);
          reg_expect(list[i], reset_value(list[i]), " after a write to a read-only register");
        end
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 32'hFFFF_FFFF);
        reg_expect(unlisted[i], 0, " (unlisted)");
      end

      // Address bits 1:0 are ignored
      reg_write(REG_CTRL + 2, 32'h5);
      reg_expect(REG_CTRL + 3, 32'h5);
      reg_write(REG_CTRL, 32'h0);
      for (int i = 0; i < list.size(); i++)
        if (rw_mask(list[i]) != 0)
          reg_write(list[i], reset_value(list[i]));

      // Time base rate, load and increment
      $display("registers: time base");
      reg_read(REG_TIME_NOW_NS, first);
      first_cycle = last_read_cycle;
      wait_cycles(2000);
      reg_read(REG_TIME_NOW_NS, data);
      if (real'(data - first) < 7.5 * real'(last_read_cycle - first_cycle - 60) ||
          real'(data - first) > 7.5 * real'(last_read_cycle - first_cycle + 60))
        fail($sformatf("time base advanced %0d ns in about %0d cycles", data - first, last_read_cycle - first_cycle));
      reg_write(REG_TIME_LOAD_NS, 32'h4000_0000);
      reg_write(REG_TIME_LOAD_FRAC, 32'h0);
      reg_write(REG_TIME_CMD, 32'h1);
      first_cycle = packet_issue_cycle;
      reg_expect(REG_TIME_CMD, 0);
      reg_read(REG_TIME_NOW_NS, data);
      if (data < 32'h4000_0000 || real'(data - 32'h4000_0000) > 7.5 * real'(cycle - first_cycle))
        fail($sformatf("TIME_NOW_NS %0h after loading 40000000", data));
      reg_write(REG_TIME_INC_NS, 1);
      reg_write(REG_TIME_INC_FRAC, 0);
      reg_read(REG_TIME_NOW_NS, first);
      first_cycle = last_read_cycle;
      wait_cycles(1000);
      reg_read(REG_TIME_NOW_NS, data);
      if (longint'(data - first) < last_read_cycle - first_cycle - 60 || longint'(data - first) > last_read_cycle - first_cycle + 60)
        fail($sformatf("time base advanced %0d ns in about %0d cycles at 1 ns a cycle", data - first, last_read_cycle - first_cycle));

      // Stamps follow the loaded time base and the new increment
      setup_all(4, 64);
      host_run = 1'b1;
      line_rate_traffic(6, 64, 4'h3);
      wait_quiet();

      // Stamp frames of mixed length with an increment that uses the whole fraction, so that every fraction
      // bit of the stamps takes both values
      reg_write(REG_TIME_INC_FRAC, 32'h9B3D_5F71);
      for (int p = 0; p < 2; p++)
        pace_restart(p);
      for (int i = 0; i < 10; i++)
        for (int p = 0; p < 2; p++)
          send(new_frame(p, random_length(64, 200)));
      wait_quiet();

      // Step every 4-bit group of the adds
      // Nibbles 1, 3, 5 and 9 in the increment, and odd nibbles in the loaded fraction, make groups that generate
      // at bit 0 without propagating, and the all-ones values carry through whole groups. The top group of the
      // nanoseconds add drives only its unused carry out, so no stamp can show a fault there.
      $display("registers: time base adder groups");
      check_time_steps(64'h1111_1111_1111_1111, 64'h0000_0000_1111_1111);
      check_time_steps(64'h3333_3333_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF);
      check_time_steps(64'h5555_5555_1111_1111, 64'h0000_0000_EEEE_EEEF);
      check_time_steps(64'h9999_9999_FFFF_FFFF, 64'hEEEE_EEEE_0000_0001);
      check_time_steps(64'hFFFF_FFFF_1111_1111, 64'hFFFF_FFFF_DB97_5313);

      // Put back the load value, which the busy write check below reads
      reg_write(REG_TIME_LOAD_FRAC, 32'h0);
      reg_write(REG_TIME_LOAD_NS, 32'h4000_0000);

      // Restore the reset increment
      reg_write(REG_TIME_INC_NS, 7);
      reg_write(REG_TIME_INC_FRAC, 32'h8000_0000);
      line_rate_traffic(6, 64, 4'h3);
      wait_quiet();

      // BUS_ERRORS counts a bad response and clears on a write
      $display("registers: BUS_ERRORS");
      injections.push_back('{port: 1, kind: KIND_POST, line: int'(post_next_abs[1] % record_slots[1]), skip: 0, resp: 2'b10});
      line_rate_traffic(2, 64, 4'h2);
      wait_quiet();
      reg_expect(REG_BUS_ERRORS, 1);
      reg_write(REG_BUS_ERRORS, 32'h0000_0001);
      reg_expect(REG_BUS_ERRORS, 0);

      // A disabled port ignores its words until a SOF arrives while it is enabled
      $display("registers: port enable");
      reg_write(REG_CTRL, 32'hB);
      reg_expect(REG_CTRL, 32'hB);
      line_rate_traffic(3, 64, 4'h4);
      begin
        pce_tb_frame f = new_frame(2, 2000);
        f.gap = 10;
        send(f, 1'b0);
        while (f.sof_cycle < 0)
          @(posedge core_clk);
        reg_write(REG_CTRL, 32'hF);
        reg_expect(REG_CTRL, 32'hF);
        if (f.end_cycle >= 0)
          fail("the port was enabled only after the frame had ended");
      end
      line_rate_traffic(3, 64, 4'h4);
      wait_quiet();

      // A rule write waits for a gap between frames, so a second access is busy
      $display("registers: ring status bits");
      host_pause();
      pace_restart(0);
      for (int i = 0; i < 60; i++) begin
        pce_tb_frame f = new_frame(0, 64);
        f.gap = 0;
        send(f, 1'b0);
      end
      wait_cycles(100);

      // Write just past the last rule, which must not wait for the busy filter
      reg_write(port_reg(0, P_RULE_CTRL + NUM_RULES * RULE_STRIDE), 32'hFFFF_FFFF);
      ring_access(OP_READ, REG_ID, 32'h0, status, data);
      if (!status[ST_ACCEPTED])
        fail($sformatf("read after a write past the last rule answered %0h, so that write waited for the filter", status));

      reg_write(rule_reg(0, 5, P_RULE_CTRL), 32'h0502);
      ring_access(OP_READ, REG_ID, 32'h0, status, data);
      if (status[ST_ACCEPTED] || !status[ST_BUSY])
        fail($sformatf("read while a rule write waits answered %0h, expected busy", status));
      ring_access(OP_WRITE, REG_TIME_LOAD_NS, 32'hBAD, status, data);
      if (status[ST_ACCEPTED] || !status[ST_BUSY])
        fail($sformatf("write while a rule write waits answered %0h, expected busy", status));
      wait_drivers();
      reg_expect(rule_reg(0, 5, P_RULE_CTRL), 32'h0502);
      reg_expect(REG_TIME_LOAD_NS, 32'h4000_0000, " after a busy write");

      // One idle MAC cycle between 64-byte frames brings each SOF into the filter in the cycle of the previous
      // frame's verdict, so the filter is never between frames and a rule write waits for the last frame
      host_run = 1'b1;
      wait_quiet();
      host_pause();
      pace_restart(0);
      for (int i = 0; i < 60; i++) begin
        pce_tb_frame f = new_frame(0, 64);
        f.gap = 1;
        send(f, 1'b0);
      end
      wait_cycles(100);
      reg_write(rule_reg(0, 5, P_RULE_VALUE_LO), 32'h1234_5678);
      ring_access(OP_READ, REG_ID, 32'h0, status, data);
      if (status[ST_ACCEPTED] || !status[ST_BUSY])
        fail($sformatf("read while a rule write waits behind frames one idle cycle apart answered %0h, expected busy", status));
      if (drivers_idle())
        fail("the frames one idle cycle apart ended before the read that had to find the rule write waiting");
      wait_drivers();
      reg_expect(rule_reg(0, 5, P_RULE_VALUE_LO), 32'h1234_5678);

      // Fetch starts nothing and returns the held data
      reg_read(REG_ID, data);
      ring_access(OP_FETCH, REG_CTRL, 32'h0, status, data);
      if (!status[ST_DATA_VALID] || data != ID_VALUE)
        fail($sformatf("fetch after a read of ID answered %0h with %0h", status, data));
      ring_access(OP_FETCH, REG_CTRL, 32'h0, status, data);
      if (!status[ST_DATA_VALID] || data != ID_VALUE)
        fail($sformatf("second fetch answered %0h with %0h", status, data));

      // Other nodes, unknown opcodes and short runs have no effect
      bytes = '{8'h21, 8'h00, 8'h04, 8'h00, 8'h00, 8'h00, 8'h0C, 8'h5A};
      ring_bytes(bytes, result);
      foreach (bytes[i])
        if (result[i] != {1'b1, bytes[i]})
          fail("packet for node 2 changed on its way through");
      for (int op = 0; op < 16; op++) begin
        if (op == OP_WRITE || op == OP_READ || op == OP_FETCH)
          continue;
        ring_access(4'(op), REG_CTRL, 32'h0000_000A, status, data);
        if (status != 0)
          fail($sformatf("opcode %0d answered %0h, expected 0", op, status));
      end
      bytes = '{8'h11, 8'h00, 8'h04, 8'h00, 8'h00};
      ring_bytes(bytes, result);
      reg_expect(REG_CTRL, 32'hF, " after other nodes, opcodes and a short run");

      // Sixteen valid bytes are two packets
      bytes = '{8'h11, 8'h00, 8'h14, 8'h00, 8'h00, 8'h60, 8'h0D, 8'h00,
                8'h12, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      ring_bytes(bytes, result);
      if (!result[7][ST_ACCEPTED] || !(result[15][ST_ACCEPTED] || result[15][ST_BUSY]))
        fail($sformatf("two packets back to back answered %0h and %0h", result[7][7:0], result[15][7:0]));
      if (result[7][ST_ACCEPTED])
        note_write(REG_TIME_LOAD_NS, 32'h600D, packet_issue_cycle);
      reg_expect(REG_TIME_LOAD_NS, 32'h600D);
      account();
    endtask

    // Directed cases written by the reference model
    task automatic run_cases();
      string index_path = "tests/cases/index.txt";
      string folder;
      string names [$];
      string line;
      int file;
      if ($value$plusargs("cases=%s", index_path))
        $display("cases: index %s", index_path);
      file = $fopen(index_path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", index_path));
        return;
      end
      while ($fgets(line, file) > 0) begin
        string name = "";
        if (line.len() == 0 || line.getc(0) == "#")
          continue;
        void'($sscanf(line, "%s", name));
        if (name.len() > 7 && name.substr(name.len() - 7, name.len() - 1) == ".frames")
          name = name.substr(0, name.len() - 8);
        if (name != "")
          names.push_back(name);
      end
      $fclose(file);
      if (names.size() == 0)
        fail($sformatf("%s lists no cases", index_path));
      folder = "";
      for (int i = index_path.len() - 1; i >= 0; i--)
        if (index_path.getc(i) == "/") begin
          folder = index_path.substr(0, i);
          break;
        end

      set_host(100, 100, 1, 2);
      setup_all(16, 1024);
      host_run = 1'b1;
      calibrate_run();
      foreach (names[i])
        run_case(folder, names[i]);
    endtask

    // Move a port's read pointers as the case's host does, with the scoreboard's release points
    task automatic host_release(int p, int unsigned data_read, int unsigned record_read);
      longint lines = data_lines[p];
      longint slots = record_slots[p];
      longint data_abs;
      longint record_abs;
      if (lines == 0 || slots == 0) begin
        fail($sformatf("port %0d releases pointers in rings that are not set up", p));
        return;
      end
      data_abs = data_next_abs[p] - ((data_next_abs[p] - longint'(data_read / 16)) % lines + lines) % lines;
      record_abs = post_next_abs[p] - ((post_next_abs[p] - longint'(record_read)) % slots + slots) % slots;
      if (data_abs < data_release_abs[p] || data_abs > data_consumed_abs[p] ||
          record_abs < record_release_abs[p] || record_abs > record_consumed_abs[p])
        fail($sformatf("port %0d: DATA_READ %0h or RECORD_READ %0d releases space that the host has not read", p,
                       data_read, record_read));
      $display("cases: port %0d host writes DATA_READ %0h and RECORD_READ %0d", p, data_read, record_read);
      reg_write(port_reg(p, P_DATA_READ), data_read);
      reg_write(port_reg(p, P_RECORD_READ), record_read);
      data_release_abs[p] = data_abs;
      record_release_abs[p] = record_abs;
    endtask

    // Compare a line '# port N NAME=VALUE ...' of register totals from the model with those read at the end
    task automatic check_totals(string name, string line);
      string names [8] = '{"FRAMES_SEEN", "FRAMES_FILTERED", "FRAMES_NO_SLOT", "FRAMES_OVERFLOW", "FRAMES_TRUNCATED",
                           "FRAMES_DONE", "DATA_WRITE", "RECORD_WRITE"};
      int port;
      string token;
      if ($sscanf(line, "# port %d", port) != 1 || port < 0 || port >= NUM_PORTS)
        return;
      token = "";
      for (int i = 7; i <= line.len(); i++) begin
        byte c = i < line.len() ? line.getc(i) : " ";
        if (c != " " && c != "\n" && c != "\t") begin
          token = {token, string'(c)};
          continue;
        end
        for (int e = 1; e < token.len(); e++)
          if (token.getc(e) == "=")
            foreach (names[k])
              if (names[k] == token.substr(0, e - 1)) begin
                string text = token.substr(e + 1, token.len() - 1);
                bit [31:0] expected = 0;
                bit [31:0] value;
                if (text.len() > 2 && text.substr(0, 1) == "0x")
                  void'($sscanf(text.substr(2, text.len() - 1), "%h", expected));
                else
                  void'($sscanf(text, "%d", expected));
                value = port_totals[port][k];
                if (value != expected)
                  fail($sformatf("%s: port %0d %s reads %0h, the case expects %0h", name, port, names[k], value, expected));
              end
        token = "";
      end
    endtask

    task automatic run_case(string folder, string name);
      string line;
      int file;
      bit [31:0] data;
      string totals [$];
      int count [NUM_PORTS] = '{0, 0, 0, 0};
      pce_tb_frame frames [NUM_PORTS][$];
      int frame_phase [NUM_PORTS][$];
      int release_port [$];
      int unsigned release_data [$];
      int unsigned release_record [$];
      int release_phase [$];
      int phase = 0;
      bit released = 1'b0;
      int expected = 0;

      // Start each case from a core reset. The case sets up its own rings, and the host releases only what it says.
      $display("cases: %s", name);
      host_pause();
      assert_core_reset();
      wait_cycles(6);
      release_core_reset();
      wait_cycles(10);

      // Register writes and frames
      file = $fopen({folder, name, ".frames"}, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s%s.frames", folder, name));
        return;
      end
      while ($fgets(line, file) > 0) begin
        string kind = "";
        if (line.len() == 0 || line.getc(0) == "#")
          continue;
        void'($sscanf(line, "%s", kind));
        if (kind == "C") begin
          int unsigned address;
          int unsigned data;
          if ($sscanf(line, "C %h %h", address, data) != 2)
            fail($sformatf("%s: bad line: %s", name, line));
          else
            reg_write(address, data);
        end else if (kind == "F") begin
          int port;
          int gap;
          int flags;
          int field = 0;
          int digits = 0;
          bit [7:0] value = 0;
          pce_tb_frame f = new();
          if ($sscanf(line, "F %d %d %h", port, gap, flags) != 3 || port < 0 || port >= NUM_PORTS) begin
            fail($sformatf("%s: bad line: %s", name, line));
            continue;
          end

          // Take the bytes from the fifth field
          for (int i = 1; i < line.len(); i++) begin
            byte c = line.getc(i);
            if (c != " " && c != "\t" && (line.getc(i - 1) == " " || line.getc(i - 1) == "\t"))
              field++;
            if (field == 4 && hex_digit(c) >= 0) begin
              value = {value[3:0], 4'(hex_digit(c))};
              digits++;
              if (digits % 2 == 0)
                f.bytes.push_back(value);
            end
          end
          if (digits == 0 || digits % 2 != 0)
            fail($sformatf("%s: frame without whole bytes: %s", name, line));
          f.port = port;
          f.gap = gap;
          f.error_word = flags[0] ? 0 : -1;
          f.no_eof = flags[1];
          if (released)
            phase++;
          released = 1'b0;
          frames[port].push_back(f);
          frame_phase[port].push_back(phase);
        end else if (kind == "H") begin
          int port;
          int unsigned data_read;
          int unsigned record_read;
          if ($sscanf(line, "H %d %h %h", port, data_read, record_read) != 3 || port < 0 || port >= NUM_PORTS) begin
            fail($sformatf("%s: bad line: %s", name, line));
            continue;
          end
          release_port.push_back(port);
          release_data.push_back(data_read);
          release_record.push_back(record_read);
          release_phase.push_back(phase);
          released = 1'b1;
        end else if (kind != "")
          fail($sformatf("%s: unknown line: %s", name, line));
      end
      $fclose(file);

      // Let the last write land before traffic starts
      reg_read(REG_CTRL, data);

      // Expected outcomes
      file = $fopen({folder, name, ".expect"}, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s%s.expect", folder, name));
        return;
      end
      while ($fgets(line, file) > 0) begin
        int port;
        int index;
        string outcome;
        int length;
        int offset;
        int status;
        if (line.len() > 7 && line.substr(0, 6) == "# port ")
          totals.push_back(line);
        if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) != "R")
          continue;
        if ($sscanf(line, "R %d %d %s %d %d %h", port, index, outcome, length, offset, status) != 6 ||
            port < 0 || port >= NUM_PORTS || index < 0 || index >= frames[port].size()) begin
          fail($sformatf("%s: bad line: %s", name, line));
          continue;
        end
        frames[port][index].expect_outcome = outcome == "written" ? OUT_WRITTEN : outcome == "filtered" ? OUT_FILTERED :
                                             outcome == "no_slot" ? OUT_NO_SLOT : outcome == "overflow" ? OUT_OVERFLOW : -2;
        if (frames[port][index].expect_outcome == -2)
          fail($sformatf("%s: unknown outcome %s", name, outcome));
        frames[port][index].expect_length = length;
        frames[port][index].expect_offset = offset;
        frames[port][index].expect_status = status;
        expected++;
      end
      $fclose(file);

      for (int p = 0; p < NUM_PORTS; p++)
        foreach (frames[p][i]) begin
          if (frames[p][i].expect_outcome == OUT_FREE)
            fail($sformatf("%s: port %0d frame %0d has no expected outcome", name, p, i));
          if (frames[p][i].expect_outcome == OUT_NO_SLOT)
            may_no_slot[p] = 1'b1;
          if (frames[p][i].expect_outcome == OUT_OVERFLOW)
            may_overflow[p] = 1'b1;
        end

      // Send the frames up to each release, let them finish, then move the read pointers
      for (int step = 0; step <= phase; step++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          pace_restart(p);
          foreach (frames[p][i])
            if (frame_phase[p][i] == step)
              send(frames[p][i], 1'b0);
        end
        wait_quiet();
        foreach (release_phase[i])
          if (release_phase[i] == step)
            host_release(release_port[i], release_data[i], release_record[i]);
      end
      account();
      foreach (totals[i])
        check_totals(name, totals[i]);
      for (int p = 0; p < NUM_PORTS; p++)
        allow_losses(p, 1'b0, 1'b0, 1'b0);
    endtask

    // Directed runs of the staging release, record and ring set-up rules
`include "pce_tb_drain_runs.svh"
    // Directed runs of frame ends, port disable and MAX_LENGTH writes
`include "pce_tb_ingress_runs.svh"
    // Directed runs of drain progress under MAC cadences
`include "pce_tb_staging_runs.svh"

  endclass

  pce_tb_steps steps = new();

  // Release consumed lines and slots through the read pointers
  initial begin
    forever begin
      automatic int best_port = -1;
      automatic bit best_data = 1'b0;
      automatic longint best_lag = 0;
      @(posedge ring_clk);
      if (!host_run || in_core_reset)
        continue;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!hold_data[p] && data_lines[p] > 0 && data_consumed_abs[p] - data_release_abs[p] > best_lag) begin
          best_lag = data_consumed_abs[p] - data_release_abs[p];
          best_port = p;
          best_data = 1'b1;
        end
        if (!hold_record[p] && record_slots[p] > 0 && record_consumed_abs[p] - record_release_abs[p] > best_lag) begin
          best_lag = record_consumed_abs[p] - record_release_abs[p];
          best_port = p;
          best_data = 1'b0;
        end
      end
      if (best_port < 0)
        continue;
      host_busy = 1'b1;
      if (best_data) begin
        data_release_abs[best_port] = data_consumed_abs[best_port];
        steps.reg_write(port_reg(best_port, P_DATA_READ), 32'((data_release_abs[best_port] % data_lines[best_port]) * 16));
      end else begin
        record_release_abs[best_port] = record_consumed_abs[best_port];
        steps.reg_write(port_reg(best_port, P_RECORD_READ), 32'(record_release_abs[best_port] % record_slots[best_port]));
      end
      host_busy = 1'b0;
    end
  end


  // ---------------------------------------------------------------------------
  // Main

  // Give every bench variable a defined start, since netlist runs begin from random values
  function automatic void init_bench();
    for (int p = 0; p < NUM_PORTS; p++) begin
      allow_losses(p, 1'b0, 1'b0, 1'b0);
      hold_data[p] = 1'b0;
      hold_record[p] = 1'b0;
      done_latency_limit[p] = 0;
      frame_index[p] = 0;
      drive_frame[p] = null;
      drive_word[p] = 0;
      drive_gap[p] = 0;
      drive_stray[p] = 0;
      drive_tick[p] = 0;
      drive_wait[p] = 0;
      pace_restart(p);
      filtered_count[p] = 0;
      dropped_count[p] = 0;
      no_slot_counter[p] = 0;
      overflow_counter[p] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      ring_in_sample[i] = 9'h0;
      ring_out_sample[i] = 9'h0;
      ring_expect_valid[i] = 1'b0;
      ring_expect_data[i] = 8'h0;
      ring_expect_check[i] = 1'b0;
      ring_rst_sample[i] = 1'b0;
    end
    ring_head = 8'h0;
    frames_sent_total = 0;
    frames_done_total = 0;
    frames_filtered_total = 0;
    bus_errors_model = 0;
    packet_issue_cycle = 0;
    packet_confirm_cycle = 0;
    last_read_cycle = 0;
    aw_hold_addr = 40'h0;
    aw_hold_len = 4'h0;
    w_hold_data = 128'h0;
    w_hold_last = 1'b0;
    anchor_cycle = 0;
    anchor_value = 0;
    last_frame_end = 0;
    axi_reset_noise = 1'b0;
    bready_rise = -1;
  endfunction

  initial begin
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("run %s, core clock %0.2f ns", test_name, core_period);
    steps.start_run();
    case (test_name)
      "workload":   steps.run_workload();
      "overload": begin
        steps.run_overload();
        steps.next_part("overload");
        steps.run_line_rate_long();
        steps.next_part("overload");
        steps.run_line_rate_spread("spread_in_step", 1700, '{0, 0, 0, 0});
        steps.next_part("overload");
        steps.run_line_rate_spread("spread_phases", 1700, '{0, 3, 7, 13});
        steps.next_part("overload");
        steps.run_stall_recovery();
      end
      "runts":      steps.run_runts();
      "filter":     steps.run_filter();
      "long": begin
        steps.run_long();
        steps.next_part("long");
        steps.run_max_length_write();
        steps.next_part("long");
        steps.run_drain_cadence();
        steps.next_part("long");
        steps.run_mixed_line_rate(65);
        steps.next_part("long");
        steps.run_mixed_line_rate(81);
      end
      "sof_abort": begin
        steps.run_sof_abort();
        steps.next_part("sof_abort");
        steps.run_sof_cut();
        steps.next_part("sof_abort");
        steps.run_held_write();
      end
      "errors": begin
        steps.run_errors();
        steps.next_part("errors");
        steps.run_lost_rewrite();
      end
      "ring_full": begin
        steps.run_ring_full();
        steps.next_part("ring_full");
        steps.run_staging_release();
      end
      "core_reset": begin
        steps.run_core_reset();
        steps.next_part("core_reset");
        steps.run_ring_shrink();
        steps.next_part("core_reset");
        steps.run_disable_open();
      end
      "ring_reset": steps.run_ring_reset();
      "registers":  steps.run_registers();
      "cases":      steps.run_cases();

      // Parts of the runs above, alone, for quick work
      "staging_release":  steps.run_staging_release();
      "lost_rewrite":     steps.run_lost_rewrite();
      "ring_shrink":      steps.run_ring_shrink();
      "sof_cut":          steps.run_sof_cut();
      "held_write":       steps.run_held_write();
      "disable_open":     steps.run_disable_open();
      "max_length_write": steps.run_max_length_write();
      "drain_cadence":    steps.run_drain_cadence();
      "line_rate_long":   steps.run_line_rate_long();
      "spread_in_step":   steps.run_line_rate_spread("spread_in_step", 1700, '{0, 0, 0, 0});
      "spread_phases":    steps.run_line_rate_spread("spread_phases", 1700, '{0, 3, 7, 13});
      "stall_recovery":   steps.run_stall_recovery();
      "mixed_65":         steps.run_mixed_line_rate(65);
      "mixed_81":         steps.run_mixed_line_rate(81);
      default:      steps.fatal($sformatf("unknown run '%s'", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d frames sent, %0d done records, %0d bursts, %0d ring packets, peak %0d bursts waiting",
             test_name, frames_sent_total, frames_done_total, burst_count, ring_packets, outstanding_peak);
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog, longer for the overload run, whose parts at line rate take about 600,000 cycles
  initial begin
    if ($test$plusargs("test=overload"))
      watchdog_us = 6000;
    #(watchdog_us * 1000.0);
    steps.fatal($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
  end

endmodule
