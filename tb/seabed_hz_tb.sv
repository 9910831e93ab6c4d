`timescale 1ns/100fs

module seabed_hz_tb;
  import hz_model_pkg::*;

  localparam bit [11:0] ADDRESS_CTRL = 12'h000;
  localparam bit [11:0] ADDRESS_CLEAR_DEPTH = 12'h004;
  localparam bit [11:0] ADDRESS_COMP_BASE = 12'h008;
  localparam bit [11:0] ADDRESS_EXP_BASE = 12'h00C;
  localparam bit [11:0] ADDRESS_CMD_FIRST = 12'h010;
  localparam bit [11:0] ADDRESS_CMD_COUNT = 12'h014;
  localparam bit [11:0] ADDRESS_CMD = 12'h018;
  localparam bit [11:0] ADDRESS_STATUS = 12'h01C;
  localparam bit [11:0] ADDRESS_ID = 12'h020;
  localparam bit [11:0] ADDRESS_CONFIG = 12'h024;

  localparam int COMMAND_NONE = 0;
  localparam int COMMAND_CLEAR = 1;
  localparam int COMMAND_FLUSH = 2;
  localparam int COMMAND_REBUILD = 3;

  localparam bit [31:0] ID_VALUE = 32'h5EB0_0002;
  localparam int SETTLE_CYCLES = 20;
  localparam int RESULT_TIMEOUT = 20000;
  localparam int MAX_ERRORS = 8;

  // bounds of the specification, section "Throughput and latency"
  localparam int HIT_CYCLES_PER_KQUAD_MAX = 1000;
  localparam int CHANGE_CYCLES_PER_KQUAD_MAX = 2000;
  localparam int VERDICT_LATENCY_MAX = 5;
  localparam int REFIT_CYCLES_TIMES_LANES_MAX = 64;
  localparam int REBUILD_CYCLES_PER_TILE_MAX = 6;
  localparam int PM_HIT_LATENCY_MAX = 9;
  localparam int PM_CHANGE_LATENCY_MAX = 12;
  localparam int PM_CHANGE_OVER_HIT_MAX = 2;
  localparam int STRESS_CYCLES_PER_KQUAD_MAX = 1000;

  // clocks
  logic clk = 0;
  logic pclk = 0;
  int clk_high_ps = 444;
  int clk_low_ps = 445;

  initial begin
    real period;
    int total_ps;
    period = 0.889;
    void'($value$plusargs("period_ns=%f", period));
    total_ps = $rtoi(period * 1000.0 + 0.5);
    clk_high_ps = total_ps / 2;
    clk_low_ps = total_ps - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1;
      #(clk_high_ps / 1000.0);
      clk = 0;
    end
  end

  // pclk starts out of phase with clk
  initial begin
    #1.3;
    forever begin
      #5.0;
      pclk = 1;
      #5.0;
      pclk = 0;
    end
  end

  // ports
  logic rst_n = 0;
  logic apb_presetn = 0;
  logic q_valid = 0;
  logic q_ready;
  logic [7:0] q_id = 0;
  logic [23:0] q_tile = 0;
  logic [3:0] q_pos = 0;
  logic [3:0] q_cov = 0;
  logic [95:0] q_depth = 0;
  logic [31:0] q_base = 0;
  logic [31:0] q_dzdx = 0;
  logic [31:0] q_dzdy = 0;
  logic r_hz_valid;
  logic [7:0] r_hz_id;
  logic [1:0] r_hz_verdict;
  logic r_pm_valid;
  logic [7:0] r_pm_id;
  logic [3:0] r_pm_mask;
  logic l2_rq_valid;
  logic [31:0] l2_rq_addr;
  logic [5:0] l2_rq_tag;
  logic l2_rq_credit = 0;
  logic l2_rd_valid = 0;
  logic [5:0] l2_rd_tag = 0;
  logic [255:0] l2_rd_data = 0;
  logic l2_wr_valid;
  logic [31:0] l2_wr_addr;
  logic [255:0] l2_wr_data;
  logic l2_wr_credit = 0;
  logic l2_wr_ack = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  seabed_hz dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .apb_presetn(apb_presetn),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_id(q_id),
    .q_tile(q_tile),
    .q_pos(q_pos),
    .q_cov(q_cov),
    .q_depth(q_depth),
    .q_base(q_base),
    .q_dzdx(q_dzdx),
    .q_dzdy(q_dzdy),
    .r_hz_valid(r_hz_valid),
    .r_hz_id(r_hz_id),
    .r_hz_verdict(r_hz_verdict),
    .r_pm_valid(r_pm_valid),
    .r_pm_id(r_pm_id),
    .r_pm_mask(r_pm_mask),
    .l2_rq_valid(l2_rq_valid),
    .l2_rq_addr(l2_rq_addr),
    .l2_rq_tag(l2_rq_tag),
    .l2_rq_credit(l2_rq_credit),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_tag(l2_rd_tag),
    .l2_rd_data(l2_rd_data),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_wr_credit(l2_wr_credit),
    .l2_wr_ack(l2_wr_ack),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // reporting
  int errors = 0;
  longint cycle = 0;
  string test_name = "hit";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // a hang or a lost result ends the run at once
  function automatic void fatal(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  hz_model model;
  rng_t rng;
  bit trace = 0;

  // configuration: registers on pclk and their copies on clk
  bit [31:0] pclk_ctrl;
  bit [31:0] pclk_clear_depth;
  bit [31:0] pclk_comp_base;
  bit [31:0] pclk_exp_base;
  bit [31:0] pclk_cmd_first;
  bit [31:0] pclk_cmd_count;
  bit [4:0] copy_ctrl;
  bit [23:0] copy_clear_depth;
  bit [31:0] copy_comp_base;
  bit [31:0] copy_exp_base;

  function automatic void pclk_registers_reset();
    pclk_ctrl = 32'hF;
    pclk_clear_depth = 32'hFF_FFFF;
    pclk_comp_base = 0;
    pclk_exp_base = 0;
    pclk_cmd_first = 0;
    pclk_cmd_count = 0;
  endfunction

  function automatic void copies_reset();
    copy_ctrl = 5'h0F;
    copy_clear_depth = 24'hFF_FFFF;
    copy_comp_base = 0;
    copy_exp_base = 0;
    model.clear_depth = copy_clear_depth;
  endfunction

  function automatic void copies_load();
    copy_ctrl = pclk_ctrl[4:0];
    copy_clear_depth = pclk_clear_depth[23:0];
    copy_comp_base = pclk_comp_base;
    copy_exp_base = pclk_exp_base;
    model.clear_depth = copy_clear_depth;
  endfunction

  function automatic bit copies_differ();
    return copy_ctrl != pclk_ctrl[4:0] || copy_clear_depth != pclk_clear_depth[23:0]
           || copy_comp_base != pclk_comp_base || copy_exp_base != pclk_exp_base;
  endfunction

  // quad stream state
  typedef struct {
    quad_t q;
    int gap;
    bit settle;
    int serial;
  } send_entry_t;

  typedef struct {
    bit marker;
    int kind;
    bit [23:0] first;
    int count;
    quad_t q;
    int func;
    bit write_enable;
    bit hz_disable;
    int hz_window;
    realtime accept_time;
    bit settled;
    longint accept_cycle;
    int serial;
  } accepted_entry_t;

  typedef struct {
    bit [7:0] id;
    bit [3:0] mask;
    int serial;
    bit [23:0] tile;
    longint verdict_cycle;
  } mask_entry_t;

  // CTRL bit 4 changes that quads meet in flight. A window opens when an access that changes
  // it starts (or at apb_presetn) and takes the new value from apb_pready of the access that
  // loads the clk copy. Quads accepted before apb_pready may meet either value.
  int hz_window = -1;
  int hz_windows = 0;
  bit hz_window_value[int];
  realtime hz_window_ready[int];
  int hz_window_free[int];
  int hz_window_free_full[int];
  int hz_window_after[int];

  always @(posedge apb_pready)
    if (hz_window >= 0 && !hz_window_ready.exists(hz_window))
      hz_window_ready[hz_window] = $realtime;

  function automatic int hz_window_open(bit value);
    hz_window = hz_windows++;
    hz_window_value[hz_window] = value;
    hz_window_free[hz_window] = 0;
    hz_window_free_full[hz_window] = 0;
    hz_window_after[hz_window] = 0;
    return hz_window;
  endfunction

  function automatic void hz_window_close();
    if (!hz_window_ready.exists(hz_window))
      fail($sformatf("bench error: window %0d closed before apb_pready", hz_window));
    hz_window = -1;
    copies_load();
  endfunction

  // bit 4 as the quad met it; inside a window the verdict tells which value was taken
  function automatic bit entry_hz_disable(accepted_entry_t entry, int verdict);
    int window;
    window = entry.hz_window;
    if (window < 0 || hz_window_value[window] == entry.hz_disable)
      return entry.hz_disable;
    if (hz_window_ready.exists(window) && entry.accept_time > hz_window_ready[window]) begin
      hz_window_after[window]++;
      return hz_window_value[window];
    end
    hz_window_free[window]++;
    if (verdict == VERDICT_FULL)
      hz_window_free_full[window]++;
    return verdict == VERDICT_FULL;
  endfunction

  send_entry_t send_q[$];
  accepted_entry_t accepted_q[$];
  mask_entry_t mask_q[$];
  send_entry_t current;
  bit presenting = 0;
  bit current_settled = 0;
  bit quad_hold = 0;
  bit command_armed = 0;
  int command_armed_kind;
  bit [23:0] command_armed_first;
  int command_armed_count;
  bit command_boundary_seen = 0;
  int next_serial = 0;
  longint last_result_cycle = 0;
  longint present_start_cycle = 0;
  int quads_accepted = 0;
  int verdicts_seen = 0;
  int masks_seen = 0;
  int exact_verdicts = 0;
  int culls_seen = 0;
  int accepts_seen = 0;

  longint accept_cycle_of[int];
  longint verdict_cycle_of[int];
  longint mask_cycle_of[int];
  int verdict_of[int];
  bit [3:0] mask_of[int];
  bit refit_of[int];
  int verdict_count_of[int];
  int mask_count_of[int];

  // reset tracking on clk
  int reset_request_cycles = 0;
  bit rst_sampled_1 = 0;
  bit rst_sampled_2 = 0;
  bit in_reset = 1;
  longint reset_end_cycle = -1000;
  int core_resets = 0;
  bit sweep_window = 0;

  // L2 crossbar model
  typedef struct {
    bit [5:0] tag;
    bit [31:0] address;
    int tile;
    longint due;
  } read_entry_t;

  typedef struct {
    bit [31:0] address;
    bit [255:0] data;
    int tile;
    longint due;
  } write_entry_t;

  bit [255:0] memory[bit [31:0]];
  read_entry_t reads[$];
  write_entry_t writes[$];
  int reads_by_tile[int];
  int writes_by_tile[int];
  longint read_credit_returns[$];
  longint write_credit_returns[$];
  int read_credit_balance = 0;
  int write_credit_balance = 0;
  int read_credits_initial = 0;
  int write_credits_initial = 0;
  longint credit_start_cycle = 1 << 40;
  longint last_ack_due = 0;

  int l2_read_depth = 8;
  int l2_write_depth = 8;
  int l2_latency_min = 4;
  int l2_latency_max = 40;
  bit l2_in_order = 0;
  int l2_credit_delay_min = 1;
  int l2_credit_delay_max = 6;
  int l2_ack_delay_min = 2;
  int l2_ack_delay_max = 30;

  int l2_reads_total = 0;
  int l2_writes_total = 0;
  bit measure_headers = 0;
  bit [23:0] measure_first_tile;
  int measure_tile_count;
  longint header_first_cycle = -1;
  longint header_last_cycle = -1;
  int header_writes_measured = 0;
  bit l2_quiet_check = 0;
  longint compressed_read_cycle_of[int];

  function automatic bit [255:0] default_beat(bit [31:0] address);
    bit [255:0] beat;
    bit [63:0] mix;
    mix = {32'h9E3779B9, address} ^ 64'hD1B54A32D192ED03;
    for (int w = 0; w < 4; w++) begin
      mix ^= mix >> 29;
      mix *= 64'hBF58476D1CE4E5B9;
      mix ^= mix >> 32;
      beat[64*w +: 64] = mix;
    end
    return beat;
  endfunction

  function automatic bit [255:0] memory_read(bit [31:0] address);
    if (memory.exists(address))
      return memory[address];
    return default_beat(address);
  endfunction

  // beat address to tile and area, by the clk copies of the bases
  function automatic bit decode_address(bit [31:0] address, output int tile, output bit expanded,
                                        output int beat);
    bit [31:0] offset;
    offset = address - copy_comp_base;
    if (offset < 32'h0200_0000) begin
      tile = offset / 2;
      beat = offset % 2;
      expanded = 0;
      return 1;
    end
    offset = address - copy_exp_base;
    if (offset < 32'h0600_0000) begin
      tile = offset / 6;
      beat = offset % 6;
      expanded = 1;
      return 1;
    end
    tile = -1;
    beat = 0;
    expanded = 0;
    return 0;
  endfunction

  function automatic longint random_between(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic void l2_reset();
    foreach (writes[n])
      memory[writes[n].address] = writes[n].data;
    writes.delete();
    reads.delete();
    reads_by_tile.delete();
    writes_by_tile.delete();
    read_credit_returns.delete();
    write_credit_returns.delete();
    read_credit_balance = 0;
    write_credit_balance = 0;
    read_credits_initial = l2_read_depth;
    write_credits_initial = l2_write_depth;
    credit_start_cycle = 1 << 40;
    last_ack_due = 0;
  endfunction

  function automatic int pop_due(ref longint returns[$]);
    int best;
    best = -1;
    foreach (returns[n])
      if (returns[n] <= cycle && (best < 0 || returns[n] < returns[best]))
        best = n;
    if (best >= 0)
      returns.delete(best);
    return best >= 0;
  endfunction

  function automatic void l2_step();
    int tile;
    bit expanded;
    int beat;
    read_entry_t read;
    write_entry_t write;
    int candidates[$];
    int pick;

    // read request
    if (l2_rq_valid === 1'b1) begin
      if (in_reset)
        fail("l2_rq_valid during reset");
      else if (l2_quiet_check)
        fail("L2 read request before the reset sweep ended");
      else begin
        l2_reads_total++;
        if (read_credit_balance <= 0)
          fail($sformatf("read request at %08h without a read credit", l2_rq_addr));
        read_credit_balance--;
        foreach (reads[n])
          if (reads[n].tag == l2_rq_tag)
            fail($sformatf("read tag %0d reused while outstanding (address %08h)", l2_rq_tag, l2_rq_addr));
        if (!decode_address(l2_rq_addr, tile, expanded, beat))
          fail($sformatf("read address %08h is outside every tile area", l2_rq_addr));
        if (tile >= 0 && writes_by_tile.exists(tile) && writes_by_tile[tile] > 0)
          fail($sformatf("read of tile %06h (address %08h) while a write to it is not acknowledged", tile, l2_rq_addr));
        read.tag = l2_rq_tag;
        read.address = l2_rq_addr;
        read.tile = tile;
        read.due = cycle + random_between(l2_latency_min, l2_latency_max);
        reads.push_back(read);
        if (reads_by_tile.exists(tile))
          reads_by_tile[tile]++;
        else
          reads_by_tile[tile] = 1;
        read_credit_returns.push_back(cycle + random_between(l2_credit_delay_min, l2_credit_delay_max));
      end
    end

    // write request
    if (l2_wr_valid === 1'b1) begin
      if (in_reset)
        fail("l2_wr_valid during reset");
      else if (l2_quiet_check)
        fail("L2 write before the reset sweep ended");
      else begin
        l2_writes_total++;
        if (write_credit_balance <= 0)
          fail($sformatf("write to %08h without a write credit", l2_wr_addr));
        write_credit_balance--;
        if (writes.size() >= 16)
          fail("more than 16 writes outstanding");
        if (!decode_address(l2_wr_addr, tile, expanded, beat))
          fail($sformatf("write address %08h is outside every tile area", l2_wr_addr));
        if (tile >= 0 && reads_by_tile.exists(tile) && reads_by_tile[tile] > 0)
          fail($sformatf("write to tile %06h (address %08h) while a read of it is outstanding", tile, l2_wr_addr));
        write.address = l2_wr_addr;
        write.data = l2_wr_data;
        write.tile = tile;
        write.due = cycle + random_between(l2_ack_delay_min, l2_ack_delay_max);
        if (write.due <= last_ack_due)
          write.due = last_ack_due + 1;
        last_ack_due = write.due;
        writes.push_back(write);
        if (writes_by_tile.exists(tile))
          writes_by_tile[tile]++;
        else
          writes_by_tile[tile] = 1;
        write_credit_returns.push_back(cycle + random_between(l2_credit_delay_min, l2_credit_delay_max));
        if (measure_headers && !expanded && beat == 0 && tile >= measure_first_tile
            && tile < measure_first_tile + measure_tile_count) begin
          if (header_first_cycle < 0)
            header_first_cycle = cycle;
          header_last_cycle = cycle;
          header_writes_measured++;
        end
      end
    end

    // credits, one pulse a cycle on each channel
    l2_rq_credit = 0;
    l2_wr_credit = 0;
    if (!in_reset && cycle >= credit_start_cycle) begin
      if (read_credits_initial > 0) begin
        read_credits_initial--;
        l2_rq_credit = 1;
      end else if (pop_due(read_credit_returns)) begin
        l2_rq_credit = 1;
      end
      if (write_credits_initial > 0) begin
        write_credits_initial--;
        l2_wr_credit = 1;
      end else if (pop_due(write_credit_returns)) begin
        l2_wr_credit = 1;
      end
      if (l2_rq_credit)
        read_credit_balance++;
      if (l2_wr_credit)
        write_credit_balance++;
    end

    // read data, in any order among the due reads
    l2_rd_valid = 0;
    l2_rd_tag = rng.next32();
    l2_rd_data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
    if (!in_reset) begin
      foreach (reads[n]) begin
        if (reads[n].due <= cycle)
          candidates.push_back(n);
        if (l2_in_order)
          break;
      end
      if (candidates.size() > 0) begin
        pick = candidates[rng.range(0, candidates.size() - 1)];
        read = reads[pick];
        reads.delete(pick);
        reads_by_tile[read.tile]--;
        l2_rd_valid = 1;
        l2_rd_tag = read.tag;
        l2_rd_data = memory_read(read.address);
        if (decode_address(read.address, tile, expanded, beat) && !expanded)
          compressed_read_cycle_of[tile] = cycle;
      end
    end

    // write acknowledge, in write order; the write becomes visible with it
    l2_wr_ack = 0;
    if (!in_reset && writes.size() > 0 && writes[0].due <= cycle) begin
      write = writes.pop_front();
      memory[write.address] = write.data;
      writes_by_tile[write.tile]--;
      l2_wr_ack = 1;
    end
  endfunction

  // results
  function automatic void process_markers();
    accepted_entry_t entry;
    while (accepted_q.size() > 0 && accepted_q[0].marker) begin
      entry = accepted_q.pop_front();
      case (entry.kind)
        COMMAND_CLEAR: model.clear(entry.first, entry.count);
        COMMAND_FLUSH: model.flush();
        COMMAND_REBUILD: model.rebuild(entry.first, entry.count);
        default: model.command_start();
      endcase
    end
  endfunction

  function automatic void monitor_step();
    accepted_entry_t entry;
    mask_entry_t expected_mask;
    int expected;
    bit [3:0] true_mask;
    bit [3:0] merged_mask;
    int verdict;
    int refits_before;
    bit hz_disable;

    if (in_reset) begin
      if (r_hz_valid === 1'b1)
        fail("r_hz_valid during reset");
      if (r_pm_valid === 1'b1)
        fail("r_pm_valid during reset");
      return;
    end

    process_markers();

    if (r_hz_valid === 1'b1) begin
      verdicts_seen++;
      last_result_cycle = cycle;
      verdict = r_hz_verdict;
      if (accepted_q.size() == 0) begin
        fail($sformatf("verdict for id %02h with no quad accepted", r_hz_id));
      end else begin
        entry = accepted_q.pop_front();
        verdict_cycle_of[entry.serial] = cycle;
        verdict_of[entry.serial] = verdict;
        verdict_count_of[entry.serial]++;
        if (r_hz_id !== entry.q.id)
          fail($sformatf("verdict id %02h, expected %02h (quad %0d)", r_hz_id, entry.q.id, entry.serial));
        if (cycle - entry.accept_cycle != 3)
          fail($sformatf("verdict of quad %0d came %0d cycles after acceptance, not 3", entry.serial,
                         cycle - entry.accept_cycle));
        if (verdict == 3) begin
          fail($sformatf("verdict 3 driven for quad %0d", entry.serial));
          verdict = VERDICT_FULL;
        end
        if (!model.known(entry.q.tile)) begin
          fail($sformatf("bench error: quad %0d draws tile %06h, which is not cleared", entry.serial, entry.q.tile));
        end else begin
          if (trace)
            trace_record("before", entry.q.tile);
          refits_before = model.refits;
          hz_disable = entry_hz_disable(entry, verdict);
          model.process(entry.q, entry.func, entry.write_enable, hz_disable, verdict, entry.settled, expected,
                        true_mask, merged_mask);
          if (model.refits != refits_before)
            refit_of[entry.serial] = 1;
          if (trace) begin
            note($sformatf("quad %0d tile %06h pos %0d cov %b depths %06h %06h %06h %06h func %0d wen %0d hz disable %0d settled %0d: verdict %0d expected %0d mask %b format %s",
                           entry.serial, entry.q.tile, entry.q.pos, entry.q.cov, entry.q.depth[23:0], entry.q.depth[47:24],
                           entry.q.depth[71:48], entry.q.depth[95:72], entry.func, entry.write_enable, hz_disable,
                           entry.settled, verdict, expected, merged_mask, format_name(model.tile_format(entry.q.tile))));
            trace_record("after", entry.q.tile);
            begin
              tile_state state;
              state = model.tiles[int'(entry.q.tile)];
              if (state.format == FORMAT_PLANE)
                note($sformatf("  plane %08h %08h %08h corners %06h %06h %06h %06h residuals %0d to %0d mask %016h",
                               state.base, state.dzdx, state.dzdy, state.plane_at(0), state.plane_at(7),
                               state.plane_at(56), state.plane_at(63), state.rmin, state.rmax, state.mask));
            end
          end
          if (expected >= 0) begin
            exact_verdicts++;
            if (verdict != expected)
              fail($sformatf("quad %0d id %02h tile %06h pos %0d cov %b func %0d hz disable %0d: verdict %s, expected %s",
                             entry.serial, entry.q.id, entry.q.tile, entry.q.pos, entry.q.cov, entry.func, hz_disable,
                             verdict_name(verdict), verdict_name(expected)));
          end
          if (verdict == VERDICT_CULL && true_mask != 0)
            fail($sformatf("quad %0d id %02h tile %06h: culled but samples %b pass", entry.serial, entry.q.id,
                           entry.q.tile, true_mask));
          if (verdict == VERDICT_ACCEPT && true_mask != entry.q.cov)
            fail($sformatf("quad %0d id %02h tile %06h: accepted but only samples %b of %b pass", entry.serial,
                           entry.q.id, entry.q.tile, true_mask, entry.q.cov));
          if (verdict == VERDICT_CULL)
            culls_seen++;
          if (verdict == VERDICT_ACCEPT)
            accepts_seen++;
        end
        expected_mask.id = entry.q.id;
        expected_mask.mask = merged_mask;
        expected_mask.serial = entry.serial;
        expected_mask.tile = entry.q.tile;
        expected_mask.verdict_cycle = cycle;
        mask_q.push_back(expected_mask);
      end
      process_markers();
    end

    if (r_pm_valid === 1'b1) begin
      masks_seen++;
      last_result_cycle = cycle;
      if (mask_q.size() == 0) begin
        fail($sformatf("pass mask for id %02h with no verdict before it", r_pm_id));
      end else begin
        expected_mask = mask_q.pop_front();
        mask_cycle_of[expected_mask.serial] = cycle;
        mask_of[expected_mask.serial] = r_pm_mask;
        mask_count_of[expected_mask.serial]++;
        if (r_pm_id !== expected_mask.id)
          fail($sformatf("pass mask id %02h, expected %02h (quad %0d)", r_pm_id, expected_mask.id,
                         expected_mask.serial));
        else if (r_pm_mask !== expected_mask.mask)
          fail($sformatf("quad %0d id %02h tile %06h: pass mask %b, expected %b", expected_mask.serial,
                         expected_mask.id, expected_mask.tile, r_pm_mask, expected_mask.mask));
      end
    end

    if (mask_q.size() > 0 && cycle - mask_q[0].verdict_cycle > RESULT_TIMEOUT)
      fatal($sformatf("no pass mask for quad %0d after %0d cycles", mask_q[0].serial, RESULT_TIMEOUT));
    if (accepted_q.size() > 0 && !accepted_q[0].marker && cycle - accepted_q[0].accept_cycle > RESULT_TIMEOUT)
      fatal($sformatf("no verdict for quad %0d", accepted_q[0].serial));
  endfunction

  function automatic void trace_record(string when, bit [23:0] tile);
    int index;
    index = tile[9:0];
    note($sformatf("  record %s: valid %0d tile %06h min %04h max %04h sequence %0d exact %0d, counter %0d, pending %0d",
                   when, model.record_valid[index], model.record_tile[index], model.record_min[index],
                   model.record_max[index], model.record_sequence[index], model.record_exact[index],
                   model.sequence_counter, model.pending_valid));
  endfunction

  function automatic bit results_pending();
    return accepted_q.size() > 0 || mask_q.size() > 0;
  endfunction

  function automatic bit settle_ready();
    return !results_pending() && cycle - last_result_cycle > SETTLE_CYCLES && !command_armed;
  endfunction

  function automatic void drive_idle_payload();
    q_id = rng.next32();
    q_tile = rng.next32();
    q_pos = rng.next32();
    q_cov = rng.next32();
    q_depth = {rng.next32(), rng.next64()};
    q_base = rng.next32();
    q_dzdx = rng.next32();
    q_dzdy = rng.next32();
  endfunction

  function automatic void driver_step();
    accepted_entry_t entry;

    // the port closes for a command: its effect goes between the quads before and after
    if (command_armed && !in_reset && q_ready !== 1'b1) begin
      entry.marker = 1;
      entry.kind = command_armed_kind;
      entry.first = command_armed_first;
      entry.count = command_armed_count;
      accepted_q.push_back(entry);
      command_armed = 0;
      command_boundary_seen = 1;
    end

    if (!presenting) begin
      if (send_q.size() > 0 && send_q[0].gap > 0) begin
        send_q[0].gap--;
      end else if (send_q.size() > 0 && !quad_hold && (!send_q[0].settle || settle_ready())) begin
        current = send_q.pop_front();
        current_settled = current.settle;
        presenting = 1;
        present_start_cycle = cycle;
        q_id = current.q.id;
        q_tile = current.q.tile;
        q_pos = current.q.pos;
        q_cov = current.q.cov;
        q_depth = current.q.depth;
        q_base = current.q.base;
        q_dzdx = current.q.dzdx;
        q_dzdy = current.q.dzdy;
      end
    end

    if (!presenting) begin
      q_valid = 0;
      drive_idle_payload();
      return;
    end
    q_valid = 1;

    // a reset sampled in the last edge discards what the next edge would capture
    if (q_ready === 1'b1 && rst_sampled_1 && !in_reset) begin
      entry.marker = 0;
      entry.q = current.q;
      entry.func = copy_ctrl[2:0];
      entry.write_enable = copy_ctrl[3];
      entry.hz_disable = copy_ctrl[4];
      entry.hz_window = hz_window;
      entry.accept_time = $realtime + clk_low_ps / 1000.0;
      entry.settled = current_settled;
      entry.accept_cycle = cycle;
      entry.serial = current.serial;
      accepted_q.push_back(entry);
      accept_cycle_of[current.serial] = cycle;
      quads_accepted++;
      presenting = 0;
    end else if (cycle - present_start_cycle > RESULT_TIMEOUT && !in_reset) begin
      fatal($sformatf("quad %0d not accepted after %0d cycles", current.serial, RESULT_TIMEOUT));
    end
  endfunction

  // all clk-side bench activity happens at the falling edge
  always @(negedge clk) begin
    cycle++;
    rst_sampled_2 = rst_sampled_1;
    rst_sampled_1 = rst_n;

    if (!rst_sampled_2 && !in_reset) begin
      // the unit's registers took the reset at the last edge
      in_reset = 1;
      core_resets++;
      accepted_q.delete();
      mask_q.delete();
      send_q.delete();
      presenting = 0;
      command_armed = 0;
      l2_reset();
      model.reset_core();
      copies_reset();
    end
    if (in_reset && rst_sampled_1 && rst_sampled_2) begin
      in_reset = 0;
    end
    if (rst_sampled_1 && !rst_sampled_2) begin
      reset_end_cycle = cycle;
      credit_start_cycle = cycle + 4;
      sweep_window = 1;
      l2_quiet_check = 1;
    end

    // the sweep keeps the port closed for 256 cycles
    if (sweep_window) begin
      if (cycle < reset_end_cycle + 256) begin
        if (q_ready === 1'b1)
          fail($sformatf("q_ready high %0d cycles after reset, during the sweep", cycle - reset_end_cycle));
      end else begin
        sweep_window = 0;
      end
    end
    if (l2_quiet_check && q_ready === 1'b1 && !sweep_window)
      l2_quiet_check = 0;
    if (cycle > 2 && in_reset && q_ready === 1'b1)
      fail("q_ready high during reset");

    // outputs mean nothing until the reset has reached the registers
    if (cycle > 2) begin
      monitor_step();
      l2_step();
    end
    driver_step();

    if (reset_request_cycles > 0) begin
      rst_n = 0;
      reset_request_cycles--;
    end else begin
      rst_n = 1;
    end
  end

  // APB master
  // the master acts 1.5 ps after a pclk fall. every clk edge is on a whole
  // picosecond, so no access wakes up in the time step of a clk edge: with
  // 1 ps, one in 8.89 us did, and Verilator 5.046 then lost that clk fall for
  // every other process waiting on it
  bit apb_in_flight = 0;
  int apb_accesses = 0;

  // apb_pready is low from the first edge that samples apb_presetn low
  bit apb_reset_sampled = 1;

  always @(posedge pclk)
    apb_reset_sampled = !apb_presetn;

  always @(negedge pclk) begin
    #0.0015;
    if (apb_reset_sampled && apb_pready === 1'b1)
      fail("apb_pready high during apb_presetn");
  end

  // one access; done is 0 when an APB reset abandons it
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            input bit immediate, output bit [31:0] read_data, output bit error,
                            output bit done);
    int waited;
    bit started_in_core_reset;
    done = 0;
    error = 0;
    read_data = 0;
    if (!immediate)
      @(negedge pclk);
    #0.0015;
    if (!apb_presetn)
      return;
    apb_in_flight = 1;
    started_in_core_reset = !rst_n;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : rng.next32();
    @(negedge pclk);
    #0.0015;
    if (!apb_presetn) begin
      apb_psel = 0;
      apb_in_flight = 0;
      return;
    end
    apb_penable = 1;
    waited = 0;
    forever begin
      #0.0015;
      if (!apb_presetn) begin
        apb_psel = 0;
        apb_penable = 0;
        apb_in_flight = 0;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
      waited++;
      if (waited > 2000) begin
        fatal($sformatf("APB access to %03h never completed", address));
        apb_psel = 0;
        apb_penable = 0;
        apb_in_flight = 0;
        return;
      end
    end
    if (started_in_core_reset && !rst_n)
      fail($sformatf("APB access to %03h completed while rst_n is asserted", address));
    read_data = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(negedge pclk);
    #0.0015;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = rng.next32();
    apb_pwdata = rng.next32();
    apb_in_flight = 0;
    apb_accesses++;
    done = 1;
  endtask

  task automatic wait_driver_idle();
    while (presenting)
      @(posedge clk);
  endtask

  function automatic bit register_writable(bit [11:0] address);
    return address inside {ADDRESS_CTRL, ADDRESS_CLEAR_DEPTH, ADDRESS_COMP_BASE, ADDRESS_EXP_BASE,
                           ADDRESS_CMD_FIRST, ADDRESS_CMD_COUNT};
  endfunction

  // access with bookkeeping: quads wait while the clk copies change
  task automatic apb(input bit write, input bit [11:0] address, input bit [31:0] value,
                     output bit [31:0] read_data, input bit expect_error = 0, input bit immediate = 0);
    bit error;
    bit done;
    bit held;
    bit [31:0] saved_ctrl;
    bit [31:0] saved_clear_depth;
    bit [31:0] saved_comp_base;
    bit [31:0] saved_exp_base;
    bit changes;

    saved_ctrl = pclk_ctrl;
    saved_clear_depth = pclk_clear_depth;
    saved_comp_base = pclk_comp_base;
    saved_exp_base = pclk_exp_base;
    if (write && !expect_error) begin
      case (address)
        ADDRESS_CTRL: pclk_ctrl = value & 32'h1F;
        ADDRESS_CLEAR_DEPTH: pclk_clear_depth = value & 32'hFF_FFFF;
        ADDRESS_COMP_BASE: pclk_comp_base = value;
        ADDRESS_EXP_BASE: pclk_exp_base = value;
        default: ;
      endcase
    end
    changes = copies_differ();
    held = 0;
    if (changes && !quad_hold) begin
      quad_hold = 1;
      held = 1;
      wait_driver_idle();
    end
    apb_access(write, address, value, immediate, read_data, error, done);
    if (!done) begin
      pclk_ctrl = saved_ctrl;
      pclk_clear_depth = saved_clear_depth;
      pclk_comp_base = saved_comp_base;
      pclk_exp_base = saved_exp_base;
    end else begin
      if (error != expect_error)
        fail($sformatf("APB %s of %03h: pslverr %0d, expected %0d", write ? "write" : "read", address, error,
                       expect_error));
      if (write && !error) begin
        if (address == ADDRESS_CMD_FIRST)
          pclk_cmd_first = value & 32'hFF_FFFF;
        if (address == ADDRESS_CMD_COUNT)
          pclk_cmd_count = value & 32'h1FF_FFFF;
      end
      if (!in_reset)
        copies_load();
    end
    if (held)
      quad_hold = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value, bit expect_error = 0);
    bit [31:0] unused;
    apb(1, address, value, unused, expect_error);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value, input bit expect_error = 0);
    apb(0, address, 0, value, expect_error);
  endtask

  task automatic apb_check(bit [11:0] address, bit [31:0] field_mask, bit [31:0] expected);
    bit [31:0] value;
    apb_read(address, value);
    if ((value & field_mask) != (expected & field_mask))
      fail($sformatf("register %03h reads %08h, expected %08h in bits %08h", address, value, expected, field_mask));
  endtask

  // helpers on the quad stream
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    while (send_q.size() > 0 || presenting)
      @(posedge clk);
  endtask

  task automatic wait_results();
    wait_sent();
    while (results_pending())
      @(posedge clk);
  endtask

  task automatic wait_settled();
    wait_results();
    while (!settle_ready())
      @(posedge clk);
  endtask

  function automatic int send(quad_t q, int gap = 0, bit settle = 0);
    send_entry_t entry;
    entry.q = q;
    entry.q.id = next_serial[7:0];
    entry.gap = gap;
    entry.settle = settle;
    entry.serial = next_serial;
    next_serial++;
    send_q.push_back(entry);
    return entry.serial;
  endfunction

  task automatic set_ctrl(int func, bit write_enable, bit hz_disable = 0);
    wait_sent();
    apb_write(ADDRESS_CTRL, {27'h0, hz_disable, write_enable, func[2:0]});
  endtask

  // a command; midstream leaves the quad stream running and finds the boundary at the port
  task automatic command(int kind, bit [23:0] first = 0, int count = 0, bit midstream = 0);
    bit [31:0] status;
    accepted_entry_t entry;
    int polls;
    if (kind == COMMAND_CLEAR || kind == COMMAND_REBUILD) begin
      apb_write(ADDRESS_CMD_FIRST, first);
      apb_write(ADDRESS_CMD_COUNT, count);
    end
    if (!midstream) begin
      quad_hold = 1;
      wait_driver_idle();
      entry.marker = 1;
      entry.kind = kind;
      entry.first = first;
      entry.count = count;
      accepted_q.push_back(entry);
    end else begin
      command_armed_kind = kind;
      command_armed_first = first;
      command_armed_count = count;
      command_boundary_seen = 0;
      command_armed = 1;
    end
    apb_write(ADDRESS_CMD, kind);
    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > 400) begin
        fatal("command stays busy");
        break;
      end
    end while (status[0]);
    if (midstream && command_armed) begin
      fail("the quad port did not close for a command");
      command_armed = 0;
    end
    while (writes.size() > 0)
      @(posedge clk);
    if (!midstream)
      quad_hold = 0;
  endtask

  // image of every known tile in L2, after a flush
  function automatic int image_depth(bit [511:0] image, bit [23:0] tile, int i, int clear_depth);
    int format;
    bit [1535:0] expanded;
    int plane;
    format = image[3:2];
    if (format == FORMAT_CLEAR)
      return clear_depth;
    if (format == FORMAT_EXPANDED) begin
      for (int j = 0; j < 6; j++)
        expanded[256*j +: 256] = memory_read(copy_exp_base + 6 * tile + j);
      return expanded[24*i +: 24];
    end
    if (!image[128 + i])
      return clear_depth;
    plane = plane_eval(image[63:32], image[95:64], image[127:96], i % 8, i / 8);
    return plane + $signed(image[192 + 5*i +: 5]);
  endfunction

  task automatic check_image(string where);
    bit [511:0] actual;
    bit [511:0] expected;
    bit [511:0] care;
    bit [511:0] difference;
    tile_state state;
    int checked;
    int failures;
    int depth_actual;
    int depth_expected;
    bit [31:0] address;
    checked = 0;
    failures = 0;
    foreach (model.tiles[t]) begin
      state = model.tiles[t];
      address = copy_comp_base + 2 * t;
      actual = {memory_read(address + 1), memory_read(address)};
      expected = state.image();
      care = state.image_care();
      difference = (actual ^ expected) & care;
      checked++;
      if (actual[3:2] != expected[3:2]) begin
        fail($sformatf("%s: tile %06h format in L2 %s, model %s", where, t, format_name(actual[3:2]),
                       format_name(state.format)));
        failures++;
      end else if (difference != 0) begin
        for (int b = 0; b < 512; b++) begin
          if (difference[b]) begin
            fail($sformatf("%s: tile %06h %s image bit %0d is %0d, model %0d (header %08h, model %08h)", where, t,
                           format_name(state.format), b, actual[b], expected[b], actual[31:0], expected[31:0]));
            break;
          end
        end
        failures++;
      end
      if (failures == 0 || actual[3:2] == expected[3:2]) begin
        for (int i = 0; i < 64; i++) begin
          depth_actual = image_depth(actual, t, i, state.clear_depth);
          depth_expected = state.depth(i);
          if (depth_actual != depth_expected) begin
            fail($sformatf("%s: tile %06h sample %0d depth in L2 %06h, model %06h", where, t, i, depth_actual,
                           depth_expected));
            failures++;
            break;
          end
        end
      end
      if (failures > 3)
        break;
    end
    note($sformatf("%s: L2 image of %0d tiles checked", where, checked));
  endtask

  task automatic flush_and_check(string where);
    wait_sent();
    command(COMMAND_FLUSH);
    wait_results();
    check_image(where);
  endtask

  task automatic clear_tiles(bit [23:0] first, int count);
    wait_sent();
    command(COMMAND_CLEAR, first, count);
  endtask

  // stimulus
  typedef struct {
    bit [31:0] base;
    bit [31:0] dzdx;
    bit [31:0] dzdy;
  } plane_t;

  function automatic plane_t make_plane(int depth00, int slope_x, int slope_y, int fraction = 0);
    plane_t plane;
    longint base;
    base = (longint'(depth00) - 64'sd8388608) * 256 + fraction;
    plane.base = base;
    plane.dzdx = slope_x;
    plane.dzdy = slope_y;
    return plane;
  endfunction

  function automatic plane_t random_plane(int depth_low, int depth_high, int slope_max);
    return make_plane(rng.range(depth_low, depth_high), rng.range(-slope_max, slope_max),
                      rng.range(-slope_max, slope_max), rng.range(0, 255));
  endfunction

  function automatic bit [3:0] random_coverage(int empty_percent = 3);
    int choice;
    choice = rng.range(0, 99);
    if (choice < empty_percent)
      return 0;
    if (choice < 60)
      return 4'hF;
    return rng.range(1, 15);
  endfunction

  function automatic quad_t make_quad(bit [23:0] tile, bit [3:0] pos, bit [3:0] coverage, plane_t plane,
                                      int noise_low = 0, int noise_high = 0);
    quad_t q;
    int depth;
    q.id = 0;
    q.tile = tile;
    q.pos = pos;
    q.cov = coverage;
    q.base = plane.base;
    q.dzdx = plane.dzdx;
    q.dzdy = plane.dzdy;
    for (int k = 0; k < 4; k++) begin
      depth = plane_eval(plane.base, plane.dzdx, plane.dzdy, quad_sample_x(pos, k), quad_sample_y(pos, k));
      depth = clamp_depth(depth + rng.range(noise_low, noise_high));
      if (!coverage[k])
        depth = rng.next32() & 32'hFF_FFFF;
      q.depth[24*k +: 24] = depth;
    end
    return q;
  endfunction

  function automatic quad_t flat_quad(bit [23:0] tile, bit [3:0] pos, bit [3:0] coverage, int depth);
    quad_t q;
    q = make_quad(tile, pos, coverage, make_plane(depth, 0, 0), 0, 0);
    for (int k = 0; k < 4; k++)
      if (coverage[k])
        q.depth[24*k +: 24] = depth;
    return q;
  endfunction

  function automatic int random_gap(int busy_percent);
    if (rng.range(0, 99) < busy_percent)
      return 0;
    return rng.range(1, 6);
  endfunction

  function automatic void set_l2(int latency_min, int latency_max, bit in_order, int credit_min, int credit_max,
                                 int ack_min, int ack_max);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_in_order = in_order;
    l2_credit_delay_min = credit_min;
    l2_credit_delay_max = credit_max;
    l2_ack_delay_min = ack_min;
    l2_ack_delay_max = ack_max;
  endfunction

  // resets
  task automatic core_reset(int cycles);
    @(posedge clk);
    reset_request_cycles = cycles;
    @(posedge clk);
    while (reset_request_cycles > 0 || !rst_n)
      @(posedge clk);
  endtask

  task automatic apb_reset(int cycles);
    @(negedge pclk);
    #0.0015;
    apb_presetn = 0;
    pclk_registers_reset();
    repeat (cycles)
      @(negedge pclk);
    #0.0015;
    apb_presetn = 1;
  endtask

  task automatic configure(bit [31:0] comp_base, bit [31:0] exp_base, bit [23:0] clear_depth);
    bit [31:0] value;
    apb_check(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_write(ADDRESS_COMP_BASE, comp_base);
    apb_write(ADDRESS_EXP_BASE, exp_base);
    apb_write(ADDRESS_CLEAR_DEPTH, clear_depth);
    apb_write(ADDRESS_CTRL, 32'h9);
  endtask

  task automatic start_run(bit [31:0] comp_base, bit [31:0] exp_base, bit [23:0] clear_depth);
    // both resets at start, overlapping for more than 4 pclk cycles
    reset_request_cycles = 60;
    apb_presetn = 0;
    pclk_registers_reset();
    repeat (5)
      @(negedge pclk);
    #0.0015;
    apb_presetn = 1;
    while (reset_request_cycles > 0 || !rst_n)
      @(posedge clk);
    configure(comp_base, exp_base, clear_depth);
  endtask

  function automatic bit [31:0] random_comp_base();
    return {4'h0, rng.range(0, 255), 20'h0} + rng.range(0, 1023) * 2;
  endfunction

  function automatic bit [31:0] random_exp_base();
    return 32'h4000_0000 + (rng.range(0, 4095) << 16) + rng.range(0, 1023) * 6;
  endfunction

  function automatic bit [23:0] random_tile();
    return rng.range(24'h000400, 24'hDFF000);
  endfunction

  function automatic void shuffle(ref int values[8]);
    int other;
    int swap;
    for (int n = 7; n > 0; n--) begin
      other = rng.range(0, n);
      swap = values[n];
      values[n] = values[other];
      values[other] = swap;
    end
  endfunction

  // phases
  int figure_hit = -1;
  int figure_latency = -1;

  task automatic measure_latency(int first_serial, int last_serial, inout int maximum);
    for (int s = first_serial; s <= last_serial; s++)
      if (verdict_cycle_of.exists(s) && accept_cycle_of.exists(s))
        if (verdict_cycle_of[s] - accept_cycle_of[s] > maximum)
          maximum = verdict_cycle_of[s] - accept_cycle_of[s];
  endtask

  // a figure that is missing (negative) or above its bound fails
  function automatic void check_bound(string figure, int value, int bound);
    if (value < 0)
      fail($sformatf("%s was not measured", figure));
    else if (value > bound)
      fail($sformatf("%s is %0d, above the bound of %0d", figure, value, bound));
  endfunction

  // worst cycles from acceptance to the pass mask
  function automatic int mask_latency(int first_serial, int last_serial);
    int worst;
    worst = -1;
    for (int s = first_serial; s <= last_serial; s++)
      if (accept_cycle_of.exists(s) && mask_cycle_of.exists(s) && mask_cycle_of[s] - accept_cycle_of[s] > worst)
        worst = mask_cycle_of[s] - accept_cycle_of[s];
    return worst;
  endfunction

  // a directed case that needs two quads in successive cycles at the port
  function automatic void check_back_to_back(int serial, string where);
    if (!accept_cycle_of.exists(serial) || !accept_cycle_of.exists(serial + 1))
      fail($sformatf("%s: quad %0d or %0d was not accepted", where, serial, serial + 1));
    else if (accept_cycle_of[serial + 1] - accept_cycle_of[serial] != 1)
      fail($sformatf("bench error: %s: quads %0d and %0d were accepted %0d cycles apart", where, serial,
                     serial + 1, accept_cycle_of[serial + 1] - accept_cycle_of[serial]));
  endfunction

  task automatic phase_hit();
    bit [23:0] tile;
    plane_t plane;
    int first;
    int last;
    int latency;
    int order[8];
    int refits_before;
    int mask_latency_hit;
    tile = random_tile();
    note($sformatf("phase hit: tile %06h", tile));
    clear_tiles(tile, 1);
    set_ctrl(FUNC_LEQUAL, 1);
    plane = random_plane(24'h200000, 24'hC00000, 12 * 256);
    void'(send(make_quad(tile, 0, 4'hF, plane), 0, 1));
    wait_settled();

    // same tile at full rate, hits in both caches
    refits_before = model.refits;
    first = next_serial;
    for (int n = 0; n < 1100; n++)
      last = send(make_quad(tile, rng.range(0, 15), random_coverage(2), plane, -12, 12));
    wait_results();
    if (model.refits != refits_before)
      fail("bench error: the hit stream refits");
    if (accept_cycle_of.exists(first + 1000))
      figure_hit = accept_cycle_of[first + 1000] - accept_cycle_of[first];
    latency = 0;
    measure_latency(first, last, latency);
    figure_latency = latency;
    mask_latency_hit = mask_latency(first, last);
    $display("FIGURE hit_cycles_per_kquad %0d", figure_hit);
    $display("FIGURE verdict_latency_cycles %0d", figure_latency);
    $display("FIGURE pm_hit_latency_cycles %0d", mask_latency_hit);
    check_bound("hit_cycles_per_kquad", figure_hit, HIT_CYCLES_PER_KQUAD_MAX);
    check_bound("verdict_latency_cycles", figure_latency, VERDICT_LATENCY_MAX);
    check_bound("pm_hit_latency_cycles", mask_latency_hit, PM_HIT_LATENCY_MAX);

    // every function, full rate and with gaps
    order = '{0, 1, 2, 3, 4, 5, 6, 7};
    shuffle(order);
    foreach (order[f]) begin
      set_ctrl(order[f], rng.chance(75));
      for (int n = 0; n < 110; n++)
        void'(send(make_quad(tile, rng.range(0, 15), random_coverage(4), plane, -14, 14),
                   n < 60 ? 0 : random_gap(50)));
    end
    wait_results();

    // settled quads: exact verdicts, some forcing refits
    foreach (order[f]) begin
      set_ctrl(order[f], 1);
      for (int n = 0; n < 10; n++)
        void'(send(make_quad(tile, rng.range(0, 15), random_coverage(5), plane, -30, 30), 0, 1));
    end
    wait_results();
    flush_and_check("hit");
    stress_same_tile();
  endtask

  // CTRL changes while the port stays busy with uncovered quads of the tile. Such a quad is
  // culled whatever the function, so it does not matter which value it meets. The access
  // starts once every quad before it is accepted, and quads queued after it see the new value.
  task automatic stream_ctrl(bit [23:0] tile, int func, bit write_enable);
    bit [31:0] unused;
    bit error;
    bit done;
    bit finished;
    int last_quad;
    last_quad = next_serial - 1;
    finished = 0;
    fork
      while (!finished) begin
        if (send_q.size() < 3)
          void'(send(flat_quad(tile, rng.range(0, 15), 4'h0, 0)));
        @(posedge clk);
      end
      begin
        while (!accept_cycle_of.exists(last_quad))
          @(posedge clk);
        pclk_ctrl = {28'h0, write_enable, func[2:0]};
        apb_access(1, ADDRESS_CTRL, pclk_ctrl, 0, unused, error, done);
        if (!done || error)
          fail($sformatf("CTRL write during the stress stream: done %0d, pslverr %0d", done, error));
        copies_load();
        finished = 1;
      end
    join
  endtask

  // One segment of the stress stream: passes over the whole tile with full-coverage quads,
  // in random order, with probes in between. With writes on, every pass moves every sample by
  // the same step, so the tile is at most two depths off the first plane at any time and a
  // refit from any three corners fits (residuals within 10 plus rounding). With writes on, a
  // probe fails on every covered sample or writes the depth already there.
  task automatic stress_segment(bit [23:0] tile, plane_t plane, int func, bit write_enable, int passes,
                                ref int surface[64], ref int offset);
    int order[16];
    int step;
    int index;
    int other;
    int swap;
    quad_t q;
    bit moves;
    moves = write_enable && func != FUNC_NEVER && func != FUNC_EQUAL;
    for (int pass = 0; pass < passes; pass++) begin
      case (func)
        FUNC_LESS, FUNC_LEQUAL: step = -5;
        FUNC_GREATER, FUNC_GEQUAL: step = 5;
        FUNC_EQUAL: step = 0;
        default: step = rng.chance(50) ? 5 : -5;
      endcase
      foreach (order[p])
        order[p] = p;
      for (int p = 15; p > 0; p--) begin
        other = rng.range(0, p);
        swap = order[p];
        order[p] = order[other];
        order[other] = swap;
      end
      foreach (order[n]) begin
        // writer
        q = make_quad(tile, order[n], 4'hF, make_plane(plane_eval(plane.base, plane.dzdx, plane.dzdy, 0, 0)
                                                       + offset + step, signed_of(plane.dzdx),
                                                       signed_of(plane.dzdy)));
        for (int k = 0; k < 4; k++) begin
          index = 8 * quad_sample_y(order[n], k) + quad_sample_x(order[n], k);
          if (write_enable)
            q.depth[24*k +: 24] = surface[index] + step;
          else
            q.depth[24*k +: 24] = surface[index] + rng.range(-12, 12);
          if (moves)
            surface[index] += step;
        end
        void'(send(q));

        // probe
        if (rng.chance(35)) begin
          q = make_quad(tile, rng.range(0, 15), random_coverage(10), plane);
          for (int k = 0; k < 4; k++) begin
            index = 8 * quad_sample_y(q.pos, k) + quad_sample_x(q.pos, k);
            if (!write_enable)
              q.depth[24*k +: 24] = surface[index] + rng.range(-12, 12);
            else
              case (func)
                FUNC_LESS, FUNC_LEQUAL: q.depth[24*k +: 24] = surface[index] + rng.range(0, 8);
                FUNC_GREATER, FUNC_GEQUAL: q.depth[24*k +: 24] = surface[index] - rng.range(0, 8);
                FUNC_EQUAL: q.depth[24*k +: 24] = surface[index] + rng.range(-4, 4);
                FUNC_NEVER: q.depth[24*k +: 24] = surface[index] + rng.range(-20, 20);
                default: q.depth[24*k +: 24] = surface[index];
              endcase
          end
          void'(send(q));
        end
      end
      if (moves)
        offset += step;
    end
  endtask

  // Same-tile stress: 16 segments, one for each function with writes on and off, in random
  // order, sent without a gap from the first CTRL change to the last quad.
  // Cycles are counted on the pass-mask stream, from the mask of the first quad of the stream
  // to the mask of the last. A cycle without a mask between the masks of quads s - 1 and s is
  // a refit cycle when the model refits quad s, s - 1 or s - 2, so a refit owns the cycles
  // from the mask of the quad before it to the mask of the second quad after it. Every other
  // cycle without a mask counts against the stream. stress_cycles_per_kquad is
  // (intervals + other cycles) * 1000 / intervals, rounded up, where intervals is the number
  // of quads less one.
  task automatic stress_same_tile();
    bit [23:0] tile;
    plane_t plane;
    int surface[64];
    int offset;
    int segments[16];
    int other;
    int swap;
    int first;
    int last;
    int refits_before;
    int expansions_before;
    int exact_before;
    int gap;
    int refit_cycles;
    int other_cycles;
    int intervals;
    int per_kquad;
    int worst_refit;
    int mismatches;
    tile = random_tile();
    note($sformatf("stress: tile %06h", tile));
    clear_tiles(tile, 1);
    set_ctrl(FUNC_ALWAYS, 1);
    plane = random_plane(24'h400000, 24'hA00000, 6 * 256);
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(tile, p, 4'hF, plane)));
    wait_settled();
    foreach (surface[i])
      surface[i] = plane_eval(plane.base, plane.dzdx, plane.dzdy, i % 8, i / 8);
    offset = 0;

    foreach (segments[n])
      segments[n] = n;
    for (int n = 15; n > 0; n--) begin
      other = rng.range(0, n);
      swap = segments[n];
      segments[n] = segments[other];
      segments[other] = swap;
    end
    refits_before = model.refits;
    expansions_before = model.expansions;
    exact_before = exact_verdicts;
    first = next_serial;
    foreach (segments[n]) begin
      stream_ctrl(tile, segments[n] % 8, segments[n] / 8);
      stress_segment(tile, plane, segments[n] % 8, segments[n] / 8, 7, surface, offset);
    end
    last = next_serial - 1;
    wait_results();

    refit_cycles = 0;
    other_cycles = 0;
    for (int s = first + 1; s <= last; s++) begin
      gap = mask_cycle_of[s] - mask_cycle_of[s - 1] - 1;
      if (refit_of.exists(s) || refit_of.exists(s - 1) || refit_of.exists(s - 2))
        refit_cycles += gap;
      else
        other_cycles += gap;
    end
    worst_refit = 0;
    for (int s = first + 1; s <= last - 2; s++)
      if (refit_of.exists(s) && mask_cycle_of[s + 2] - mask_cycle_of[s - 1] - 3 > worst_refit)
        worst_refit = mask_cycle_of[s + 2] - mask_cycle_of[s - 1] - 3;
    intervals = last - first;
    per_kquad = ((intervals + other_cycles) * 1000 + intervals - 1) / intervals;
    note($sformatf("stress: %0d quads, %0d refits (at most %0d cycles each), %0d exact verdicts, port %0d cycles, mask stream %0d cycles",
                   last - first + 1, model.refits - refits_before, worst_refit, exact_verdicts - exact_before,
                   accept_cycle_of[last] - accept_cycle_of[first], mask_cycle_of[last] - mask_cycle_of[first]));
    $display("FIGURE stress_cycles_per_kquad %0d", per_kquad);
    $display("FIGURE stress_refit_cycles %0d", refit_cycles);
    check_bound("stress_cycles_per_kquad", per_kquad, STRESS_CYCLES_PER_KQUAD_MAX);
    if (last - first + 1 < 2000)
      fail($sformatf("bench error: the stress stream has %0d quads", last - first + 1));
    if (model.refits == refits_before)
      fail("bench error: the stress stream did not refit");
    if (model.expansions != expansions_before)
      fail("bench error: the stress tile expanded");
    mismatches = 0;
    foreach (surface[i])
      if (model.tile_depth(tile, i) != surface[i])
        mismatches++;
    if (mismatches > 0)
      fail($sformatf("bench error: %0d stress samples differ from the intended depths", mismatches));
    flush_and_check("stress");
  endtask

  task automatic phase_change();
    bit [23:0] first_tile;
    plane_t planes[8];
    int previous;
    int pick;
    int first;
    int clean;
    int dirty;
    int choice;
    int history[$];
    int refits_before;
    int mask_latency_clean;
    int mask_latency_dirty;
    int mask_latency_same;
    int mask_latency_spaced;
    int mask_latency_change;
    first_tile = random_tile();
    note($sformatf("phase change: tiles %06h to %06h", first_tile, first_tile + 7));
    clear_tiles(first_tile, 8);
    clear_tiles(first_tile + 256, 2);
    set_ctrl(FUNC_LEQUAL, 1);
    foreach (planes[t]) begin
      planes[t] = random_plane(24'h100000, 24'hE00000, 20 * 256);
      void'(send(make_quad(first_tile + t, 0, 4'hF, planes[t]), 0, 1));
    end
    wait_settled();
    command(COMMAND_FLUSH);

    // clean hits: nothing is written
    set_ctrl(FUNC_LESS, 0);
    refits_before = model.refits;
    previous = 0;
    first = next_serial;
    for (int n = 0; n < 1010; n++) begin
      pick = rng.range(0, 6);
      if (pick >= previous)
        pick++;
      // A, B, A now and then
      if (n >= 2 && rng.chance(20))
        pick = history[history.size() - 2];
      if (pick == previous)
        pick = (previous + 1) % 8;
      void'(send(make_quad(first_tile + pick, rng.range(0, 15), random_coverage(2), planes[pick], -10, 10)));
      history.push_back(pick);
      previous = pick;
    end
    wait_results();
    clean = accept_cycle_of[first + 1000] - accept_cycle_of[first];
    mask_latency_clean = mask_latency(first, next_serial - 1);

    // dirty hits: every quad writes
    set_ctrl(FUNC_ALWAYS, 1);
    previous = 0;
    first = next_serial;
    for (int n = 0; n < 1010; n++) begin
      pick = rng.range(0, 6);
      if (pick >= previous)
        pick++;
      if (n >= 2 && n % 5 == 0)
        pick = history[history.size() - 2];
      if (pick == previous)
        pick = (previous + 1) % 8;
      void'(send(make_quad(first_tile + pick, rng.range(0, 15), 4'hF, planes[pick], -10, 10)));
      history.push_back(pick);
      previous = pick;
    end
    wait_results();
    dirty = accept_cycle_of[first + 1000] - accept_cycle_of[first];
    mask_latency_dirty = mask_latency(first, next_serial - 1);

    // spaced quads: hits in the open tile, then tile changes
    // Each quad comes 2 to 7 cycles after the one before, so no quad waits behind another in
    // the merge queue. A changing quad's slot is read ahead while it waits in the queue, so its
    // pass mask may come one cycle later than a hit's, for the second cycle of a tile change.
    void'(send(make_quad(first_tile, 4'h0, 4'hF, planes[0], -10, 10), 0, 1));
    first = next_serial;
    for (int n = 0; n < 200; n++)
      void'(send(make_quad(first_tile, rng.range(0, 15), 4'hF, planes[0], -10, 10), rng.range(1, 6)));
    wait_results();
    mask_latency_same = mask_latency(first, next_serial - 1);

    first = next_serial;
    for (int n = 0; n < 400; n++) begin
      pick = rng.range(0, 6);
      if (pick >= previous)
        pick++;
      previous = pick;
      void'(send(make_quad(first_tile + pick, rng.range(0, 15), 4'hF, planes[pick], -10, 10), rng.range(1, 6)));
    end
    wait_results();
    mask_latency_spaced = mask_latency(first, next_serial - 1);

    if (model.refits != refits_before)
      fail("bench error: the tile-change streams refit");
    note($sformatf("change: clean %0d, dirty %0d cycles per 1000 quads", clean, dirty));
    mask_latency_change = mask_latency_clean;
    if (mask_latency_dirty > mask_latency_change)
      mask_latency_change = mask_latency_dirty;
    if (mask_latency_spaced > mask_latency_change)
      mask_latency_change = mask_latency_spaced;
    note($sformatf("change: pass mask at most %0d cycles after acceptance on clean hits, %0d on dirty hits, %0d spaced, %0d spaced in one tile",
                   mask_latency_clean, mask_latency_dirty, mask_latency_spaced, mask_latency_same));
    $display("FIGURE change_cycles_per_kquad %0d", clean > dirty ? clean : dirty);
    $display("FIGURE pm_change_latency_cycles %0d", mask_latency_change);
    check_bound("change_cycles_per_kquad", clean > dirty ? clean : dirty, CHANGE_CYCLES_PER_KQUAD_MAX);
    check_bound("pm_change_latency_cycles", mask_latency_change, PM_CHANGE_LATENCY_MAX);
    if (mask_latency_same < 0)
      fail("pass-mask latency within one tile was not measured");
    else
      check_bound("pass-mask latency of spaced tile changes over spaced hits", mask_latency_spaced - mask_latency_same,
                  PM_CHANGE_OVER_HIT_MAX);

    change_runs();

    // tile changes with slot conflicts and gaps, bit-exact
    set_ctrl(FUNC_LEQUAL, 1);
    for (int n = 0; n < 300; n++) begin
      choice = rng.range(0, 9);
      void'(send(make_quad(choice < 8 ? first_tile + choice : first_tile + 256 + choice - 8, rng.range(0, 15),
                           random_coverage(3), planes[choice % 8], -12, 12), random_gap(70)));
    end
    wait_results();
    flush_and_check("change");
  endtask

  // Streams of clean hits in runs of r quads per tile, over 8 tiles whose numbers have bits
  // 4:0 from 0 to 7 (so bit 4 is clear in every look-ahead tile). One cycle a quad within a
  // tile and two cycles a tile change (specification, sections "Merge" and "Throughput and
  // latency") give r + 1 cycles a run. The patterns: runs of 2, 3, 4 and 8; runs of 2 and 1
  // in turn (5 cycles for 3 quads); runs of 2, each followed by an uncovered quad of another
  // tile, which is culled and costs its own tile change (5 cycles for 3 quads).
  task automatic change_runs();
    bit [23:0] base_tile;
    plane_t planes[8];
    int lengths[6];
    int pick;
    int previous;
    int first;
    int span;
    int bound;
    int length;
    int count;
    int picks[$];
    int spans[2];
    bit [31:0] config_value;
    base_tile = random_tile() & 24'hFFFFE0;
    note($sformatf("change: runs of quads on tiles %06h to %06h", base_tile, base_tile + 7));
    clear_tiles(base_tile, 9);
    set_ctrl(FUNC_LEQUAL, 1);
    foreach (planes[t]) begin
      planes[t] = random_plane(24'h100000, 24'hE00000, 20 * 256);
      for (int p = 0; p < 16; p++)
        void'(send(make_quad(base_tile + t, p, 4'hF, planes[t])));
    end
    wait_settled();
    set_ctrl(FUNC_LESS, 0);
    lengths = '{2, 3, 4, 8, 0, -1};
    foreach (lengths[pattern]) begin
      previous = 0;
      first = next_serial;
      count = 0;
      length = 0;
      while (count < 1010) begin
        pick = rng.range(0, 6);
        if (pick >= previous)
          pick++;
        previous = pick;
        if (lengths[pattern] > 0)
          length = lengths[pattern];
        else if (lengths[pattern] == 0)
          length = length == 2 ? 1 : 2;
        else
          length = 2;
        for (int n = 0; n < length; n++) begin
          void'(send(make_quad(base_tile + pick, rng.range(0, 15), 4'hF, planes[pick], -10, -1)));
          count++;
        end
        if (lengths[pattern] < 0) begin
          pick = (pick + 1 + rng.range(0, 6)) % 8;
          if (pick == previous)
            pick = (pick + 1) % 8;
          previous = pick;
          void'(send(make_quad(base_tile + pick, rng.range(0, 15), 4'h0, planes[pick])));
          count++;
        end
      end
      wait_results();
      span = accept_cycle_of[first + 1000] - accept_cycle_of[first];
      if (lengths[pattern] > 0)
        bound = (1000 * (lengths[pattern] + 1) + lengths[pattern] - 1) / lengths[pattern];
      else
        bound = (5000 + 2) / 3;
      note($sformatf("change: pattern %0d (run length %0d), %0d cycles per 1000 quads, bound %0d", pattern,
                     lengths[pattern], span, bound));
      check_bound($sformatf("cycles per 1000 quads, run pattern %0d", pattern), span, bound);
    end

    // the same stream of runs of 8 quads twice, behind a quad of tile base + 8 that fits its
    // slot plane, then behind one that overflows it and refits; the merge queue is full when
    // the refit ends, so the look-ahead reads come from the queue. The refit adds 64/N cycles
    // to the mask stream (specification, "Throughput and latency").
    apb_read(ADDRESS_CONFIG, config_value);
    set_ctrl(FUNC_LESS, 1);
    picks.delete();
    previous = 0;
    for (int n = 0; n < 130; n++) begin
      pick = rng.range(0, 6);
      if (pick >= previous)
        pick++;
      previous = pick;
      picks.push_back(pick);
    end
    for (int refit = 0; refit < 2; refit++) begin
      clear_tiles(base_tile + 8, 1);
      void'(send(flat_quad(base_tile + 8, 4'h0, 4'hF, 24'h500000), 0, 1));
      wait_settled();
      if (refit == 0)
        first = send(flat_quad(base_tile + 8, 4'h1, 4'hF, 24'h4FFFFF));
      else
        first = send(make_quad(base_tile + 8, 4'h1, 4'hF, make_plane(24'h500000, -8 * 256, 0)));
      // fits both planes; it is merged when the refit folds
      void'(send(flat_quad(base_tile + 8, 4'h4, 4'hF, 24'h4FFFFC)));
      foreach (picks[r])
        for (int n = 0; n < 8; n++)
          void'(send(make_quad(base_tile + picks[r], rng.range(0, 15), 4'hF, planes[picks[r]], -10, -1)));
      wait_results();
      spans[refit] = mask_cycle_of[first + 1000] - mask_cycle_of[first];
    end
    note($sformatf("change: runs of 8 behind a refit: mask stream %0d cycles, %0d without the refit", spans[1],
                   spans[0]));
    if (config_value[4:0] == 0)
      fail("CONFIG reports no refit lanes");
    else
      check_bound("cycles a refit adds to a stream of runs of 8", spans[1] - spans[0], 64 / config_value[4:0]);
  endtask

  task automatic refit_stream(bit [23:0] tile, plane_t first_plane, plane_t plane, output int span);
    int first;
    int last;
    // the first quad sets the slot plane; later quads follow the primitive's plane
    first = send(make_quad(tile, 0, 4'hF, plane));
    send_q[send_q.size() - 1].q.base = first_plane.base;
    send_q[send_q.size() - 1].q.dzdx = first_plane.dzdx;
    send_q[send_q.size() - 1].q.dzdy = first_plane.dzdy;
    for (int p = 1; p < 16; p++)
      last = send(make_quad(tile, p, 4'hF, plane));
    wait_results();
    span = mask_cycle_of[last] - mask_cycle_of[first];
  endtask

  // each tile: the first quad carries a plane whose slopes are off, so a later quad overflows;
  // then a second primitive over part of the tile refits from mixed corners
  task automatic refit_scenarios(bit [23:0] first_tile, int count);
    plane_t front;
    plane_t first_plane;
    plane_t second;
    int order[16];
    int refits_before;
    int expansions_before;
    refits_before = model.refits;
    expansions_before = model.expansions;
    clear_tiles(first_tile, count);
    for (int round = 0; round < 2; round++) begin
      set_ctrl(round == 0 ? FUNC_ALWAYS : FUNC_LESS, 1);
      for (int t = 0; t < count; t++) begin
        foreach (order[p])
          order[p] = p;
        for (int p = 15; p > 0; p--) begin
          int other;
          int swap;
          other = rng.range(0, p);
          swap = order[p];
          order[p] = order[other];
          order[other] = swap;
        end
        front = random_plane(24'h200000, 24'hD00000, 40 * 256);
        if (round == 0) begin
          // the first quad at the origin, where both planes agree within 14
          for (int p = 1; p < 16; p++)
            if (order[p] == 0) begin
              order[p] = order[0];
              order[0] = 0;
            end
          first_plane = front;
          first_plane.dzdx = front.dzdx + (rng.chance(50) ? 1 : -1) * rng.range(3 * 256, 7 * 256);
          first_plane.dzdy = front.dzdy + (rng.chance(50) ? 1 : -1) * rng.range(0, 7 * 256);
          for (int n = 0; n < 16; n++) begin
            void'(send(make_quad(first_tile + t, order[n], 4'hF, front, 0, rng.chance(80) ? 0 : 1), rng.chance(85) ? 0 : 1));
            if (n == 0) begin
              send_q[send_q.size() - 1].q.base = first_plane.base;
              send_q[send_q.size() - 1].q.dzdx = first_plane.dzdx;
              send_q[send_q.size() - 1].q.dzdy = first_plane.dzdy;
            end
          end
        end else begin
          // in front of the tile over a few quads
          second = random_plane(24'h100000, 24'h180000, rng.chance(50) ? 0 : 20 * 256);
          for (int n = 0; n < rng.range(1, 6); n++)
            void'(send(make_quad(first_tile + t, order[n], random_coverage(0), second, -2, 2), rng.chance(85) ? 0 : 1));
        end
      end
      wait_results();
      note($sformatf("refit: round %0d, %0d refits, %0d expansions over %0d tiles", round,
                     model.refits - refits_before, model.expansions - expansions_before, count));
    end
    note($sformatf("refit: %0d refits, %0d expansions over %0d tiles", model.refits - refits_before,
                   model.expansions - expansions_before, count));
  endtask

  task automatic phase_refit();
    bit [23:0] tiles[4];
    plane_t plane;
    plane_t flat;
    plane_t planes[4];
    int span_refit;
    int span_plain;
    bit [31:0] config_value;
    int tile_index;
    int noise;
    tiles[0] = random_tile();
    for (int t = 1; t < 4; t++)
      tiles[t] = tiles[0] + t;
    note($sformatf("phase refit: tiles %06h to %06h", tiles[0], tiles[3]));
    clear_tiles(tiles[0], 4);

    // open both tiles with a quad that passes nowhere (depth equal to the clear depth)
    set_ctrl(FUNC_LESS, 1);
    void'(send(flat_quad(tiles[0], 5, 4'hF, model.clear_depth), 0, 1));
    wait_settled();

    // slopes of 4 and 3 per sample: the flat first plane overflows at x = 4
    plane = make_plane(24'h400000 + rng.range(0, 4095), 4 * 256, 3 * 256);
    flat = make_plane(plane_eval(plane.base, plane.dzdx, plane.dzdy, 0, 0), 0, 0);
    refit_stream(tiles[0], flat, plane, span_refit);
    void'(send(flat_quad(tiles[1], 5, 4'hF, model.clear_depth), 0, 1));
    wait_settled();
    refit_stream(tiles[1], plane, plane, span_plain);
    apb_read(ADDRESS_CONFIG, config_value);
    note($sformatf("refit: mask stream %0d cycles with a refit, %0d without", span_refit, span_plain));
    $display("FIGURE refit_cycles %0d", span_refit - span_plain);
    $display("FIGURE refit_lanes %0d", config_value[4:0]);
    if (config_value[4:0] < 4 || config_value[4:0] > 16)
      fail($sformatf("CONFIG reports %0d refit lanes", config_value[4:0]));
    if (span_plain <= 0)
      fail("the mask stream without a refit was not measured");
    else
      check_bound("refit_cycles times refit_lanes", (span_refit - span_plain) * config_value[4:0],
                  REFIT_CYCLES_TIMES_LANES_MAX);
    if (model.tile_format(tiles[0]) != FORMAT_PLANE || model.refits == 0)
      fail("bench error: the refit stream did not refit to a plane");

    // first planes that drift from the primitive: refits to a plane, at full rate across tile changes
    refit_scenarios(tiles[0] + 16, 12);

    // overlapping primitives: refits that fit, and tiles that expand
    foreach (planes[t])
      planes[t] = random_plane(24'h100000, 24'hF00000, 24 * 256);
    for (int block = 0; block < 6; block++) begin
      set_ctrl(block % 3 == 0 ? FUNC_ALWAYS : (block % 3 == 1 ? FUNC_LESS : FUNC_GREATER), 1);
      for (int n = 0; n < 60; n++) begin
        tile_index = rng.range(2, 3);
        if (rng.chance(8))
          planes[tile_index] = random_plane(24'h100000, 24'hF00000, 24 * 256);
        noise = rng.chance(10) ? 200 : 6;
        void'(send(make_quad(tiles[tile_index], rng.range(0, 15), random_coverage(3), planes[tile_index], -noise,
                             noise), random_gap(70), rng.chance(5)));
      end
    end
    wait_results();
    note($sformatf("refit: %0d refits, %0d expansions in the model", model.refits, model.expansions));
    refit_carry_scenarios(tiles[0] + 32);
    refit_version_scenarios(tiles[0] + 64);
    refit_last_quad_scenarios(tiles[0] + 80);
    refit_follower_scenarios(tiles[0] + 96);
    refit_last_batch_scenarios(tiles[0] + 112);
    refit_first_step_scenarios(tiles[0] + 128);
    refit_corner_scenarios(tiles[0] + 144);
    refit_top_scenarios(tiles[0] + 148);
    flush_and_check("refit");
  endtask

  // Refits whose overflowing quad is the last quad of its tile. No quad of the open tile is
  // in the merge stage when the refit result is folded into the slot (specification, section
  // "Merge", Refit: every written sample is re-encoded against the new plane).
  // 8 tiles, then a closing tile. Tile n: a first write at position 0, flat at D with
  // residuals 0, 3, -1 and 2; then one quad at position 1 (n even) or 2 (n odd), flat at
  // D - 20, whose samples at D - 20 overflow and whose samples at D - 6 fit the first plane
  // with residual -6. Corners 7 and 56 take that quad's plane, so the fit slopes by
  // -2.86 per sample in x and y, and every residual but sample 0's changes.
  // The first quad of the next tile follows at full rate (n % 4 of 0 or 1: the merge stage
  // holds a quad of the next tile at the fold) or settled, over 20 cycles after the last
  // result (n % 4 of 2 or 3: the refit of 64/N cycles starts with the overflowing quad's
  // pass mask, so the merge stage is empty at the fold).
  task automatic refit_last_quad_scenarios(bit [23:0] first_tile);
    bit [23:0] t;
    int depth_d;
    bit settle;
    quad_t q;
    int refits_before;
    refits_before = model.refits;
    note($sformatf("refit: overflowing quad last in its tile, tiles %06h to %06h", first_tile, first_tile + 8));
    clear_tiles(first_tile, 9);
    set_ctrl(FUNC_ALWAYS, 1);
    settle = 0;
    for (int n = 0; n < 9; n++) begin
      t = first_tile + n;
      depth_d = 24'h300000 + n * 24'h1000;
      // samples 0, 1, 8 and 9: residuals 0, 3, -1 and 2 on the flat first plane
      q = flat_quad(t, 4'h0, 4'hF, depth_d);
      q.depth[47:24] = depth_d + 3;
      q.depth[71:48] = depth_d - 1;
      q.depth[95:72] = depth_d + 2;
      void'(send(q, 0, settle));
      // the closing tile has only its first write
      if (n == 8)
        break;
      // samples k = 0 and 2 at D - 20 (residual -20: overflow), k = 1 and 3 at D - 6
      q = flat_quad(t, n % 2 == 0 ? 4'h1 : 4'h2, 4'hF, depth_d - 20);
      q.depth[47:24] = depth_d - 6;
      q.depth[95:72] = depth_d - 6;
      void'(send(q));
      settle = n % 4 >= 2;
    end
    wait_results();
    for (int n = 0; n < 8; n++)
      if (model.tile_format(first_tile + n) != FORMAT_PLANE)
        fail($sformatf("bench error: last-quad refit tile %06h is not a plane in the model", first_tile + n));
    if (model.refits - refits_before != 8)
      fail($sformatf("bench error: %0d last-quad refits in the model, 8 expected", model.refits - refits_before));
    note($sformatf("refit: overflowing quad last in its tile, %0d refits", model.refits - refits_before));
  endtask

  // Refits whose re-encode has a carry that starts high in the residual difference.
  // For each bit j from 4 to 23, one tile: the first plane is flat at 2^j + 2, the fitted
  // plane is flat at 2^j - 4. Sample 1 (refit lane 1 at every lane count) holds 2^j + 5, so
  // its residual is 3 on the first plane and 9 on the fitted plane, and the sum crosses 2^j.
  // Sample 9 (lane 1 at 4 and 8 lanes) holds 2^j: residual -2, then 4, which carries out of
  // residual bits 2 and 3.
  // A third quad of the same tile follows the overflowing one, so that the merge has a quad
  // of the open tile when the refit result is folded into the slot.
  task automatic refit_carry_scenarios(bit [23:0] first_tile);
    bit [23:0] t;
    int boundary;
    int above;
    int below;
    quad_t q;
    int refits_before;
    refits_before = model.refits;
    note($sformatf("refit: carry scenarios on tiles %06h to %06h", first_tile, first_tile + 19));
    clear_tiles(first_tile, 20);
    set_ctrl(FUNC_ALWAYS, 1);
    for (int j = 4; j < 24; j++) begin
      t = first_tile + j - 4;
      boundary = 1 << j;
      above = boundary + 2;
      below = boundary - 4;
      // samples 0, 1, 8 and 9: residuals -6, 3, -1 and -2 on the first plane
      q = flat_quad(t, 4'h0, 4'hF, above);
      q.depth[23:0] = below;
      q.depth[47:24] = boundary + 5;
      q.depth[71:48] = boundary + 1;
      q.depth[95:72] = boundary;
      void'(send(q));
      // samples 2, 3, 10 and 11 on the fitted plane; sample 2 is 18 below the first plane
      // and overflows; corners 7 and 56 take this quad's plane, so the fit is flat at 'below'
      q = flat_quad(t, 4'h1, 4'hF, below);
      q.depth[23:0] = below - 12;
      void'(send(q));
      // samples 4, 5, 12 and 13 on the fitted plane, merged in the cycle the refit folds
      void'(send(flat_quad(t, 4'h2, 4'hF, below)));
    end
    wait_results();
    for (int j = 4; j < 24; j++)
      if (model.tile_format(first_tile + j - 4) != FORMAT_PLANE)
        fail($sformatf("bench error: carry scenario tile %06h is not a plane in the model", first_tile + j - 4));
    note($sformatf("refit: carry scenarios, %0d refits", model.refits - refits_before));
  endtask

  // Two refits of one tile in one stream at full rate. The second refit starts in the cycle
  // its quad reaches the merge (no corner quad merges in the two cycles before it), and the
  // quad behind it fits the first fitted plane but is re-encoded against the second.
  // Planes: A flat; first fit A + 8x; second fit A + 8x + 8y (depth units per sample).
  task automatic refit_version_scenarios(bit [23:0] first_tile);
    bit [23:0] t;
    int depth_a;
    plane_t flat_a;
    plane_t first_fit;
    plane_t second_fit;
    plane_t raised;
    int refits_before;
    refits_before = model.refits;
    note($sformatf("refit: two refits in one stream, tiles %06h to %06h", first_tile, first_tile + 5));
    clear_tiles(first_tile, 6);
    set_ctrl(FUNC_ALWAYS, 1);
    for (int n = 0; n < 6; n++) begin
      t = first_tile + n;
      depth_a = 24'h400000 + n * 24'h10000;
      flat_a = make_plane(depth_a, 0, 0);
      first_fit = make_plane(depth_a, 8 * 256, 0);
      second_fit = make_plane(depth_a, 8 * 256, 8 * 256);
      raised = make_plane(depth_a + 2, 8 * 256, 0);
      // first write: the slot plane is flat
      void'(send(make_quad(t, 4'h0, 4'hF, flat_a)));
      // 16 and 24 above the flat plane: the first refit, to first_fit
      void'(send(make_quad(t, 4'h1, 4'hF, first_fit)));
      // quads on first_fit at positions 1 and 2, which hold no corner sample
      for (int k = 0; k <= n; k++)
        void'(send(make_quad(t, k % 2 == 0 ? 4'h2 : 4'h1, 4'hF, first_fit)));
      // rows 2 and 3, 16 and 24 above first_fit: the second refit, to second_fit
      void'(send(make_quad(t, 4'h6, 4'hF, second_fit)));
      // 2 above first_fit: residual 2 in row 0 and -6 in row 1 against second_fit
      void'(send(make_quad(t, 4'h1, 4'hF, raised)));
      void'(send(make_quad(t, 4'h2, 4'hF, second_fit)));
    end
    wait_results();
    for (int n = 0; n < 6; n++)
      if (model.tile_format(first_tile + n) != FORMAT_PLANE)
        fail($sformatf("bench error: two-refit tile %06h is not a plane in the model", first_tile + n));
    note($sformatf("refit: two refits in one stream, %0d refits", model.refits - refits_before));
  endtask

  // A quad overflows a PLANE tile by 1,000 at one sample and starts a refit. The next quad is
  // accepted in the next cycle and covers that sample at 500 from the old depth, so it passes
  // against the depth before the refit quad and fails against the refit quad's depth.
  // Variant n, by bits: 0, the follower comes after one quad of another tile; 1, a sparse tile
  // (samples 0 and 1) that refits to a plane, else a full flat tile that expands; 2, GREATER
  // instead of LESS.
  task automatic refit_follower_scenarios(bit [23:0] first_tile);
    bit [23:0] t;
    bit [23:0] u;
    int depth_d;
    int sign;
    int func;
    int serial;
    int follower;
    int k;
    quad_t q;
    note($sformatf("refit: follower of a refit quad, tiles %06h to %06h", first_tile, first_tile + 15));
    clear_tiles(first_tile, 16);
    for (int n = 0; n < 8; n++) begin
      t = first_tile + n;
      u = first_tile + 8 + n;
      depth_d = 24'h400000 + n * 24'h10000;
      sign = n[2] ? 1 : -1;
      func = n[2] ? FUNC_GREATER : FUNC_LESS;

      // flat at D over the tile, or at samples 0 and 1
      set_ctrl(FUNC_ALWAYS, 1);
      if (n[1])
        void'(send(flat_quad(t, 4'h0, 4'h3, depth_d)));
      else
        for (int p = 0; p < 16; p++)
          void'(send(flat_quad(t, p, 4'hF, depth_d)));
      wait_results();
      set_ctrl(func, 1);

      void'(send(flat_quad(t, 4'h5, 4'h0, depth_d)));
      void'(send(flat_quad(t, 4'h5, 4'h0, depth_d)));
      if (n[1]) begin
        // sample 1; corners 7 and 56 take the quad's plane, which slopes by 1,000 a sample in x
        k = 1;
        q = make_quad(t, 4'h0, 4'h2, make_plane(depth_d, sign * 1000 * 256, 0));
        q.depth[24 +: 24] = depth_d + sign * 1000;
      end else begin
        // sample 20 (x 4, y 2)
        k = 0;
        q = flat_quad(t, 4'h6, 4'h1, depth_d);
        q.depth[23:0] = depth_d + sign * 1000;
      end
      serial = send(q);
      if (n[0])
        void'(send(flat_quad(u, rng.range(0, 15), 4'hF, depth_d + sign * 300)));
      q = flat_quad(t, q.pos, 4'h3, depth_d + sign * 5);
      q.depth[24*k +: 24] = depth_d + sign * 500;
      follower = send(q);
      wait_results();
      check_back_to_back(serial, $sformatf("refit follower %0d", n));
      if (!refit_of.exists(serial))
        fail($sformatf("bench error: refit follower %0d: the model did not refit", n));
      if (mask_of.exists(follower) && mask_of[follower][k])
        fail($sformatf("refit follower %0d, tile %06h: sample passed against the depth before the refit", n, t));

      // settled probes of the refit sample and its neighbour
      q = flat_quad(t, q.pos, 4'h3, depth_d + sign * 2);
      q.depth[24*k +: 24] = depth_d + sign * 1001;
      void'(send(q, 0, 1));
      q.depth[24*k +: 24] = depth_d + sign * 999;
      void'(send(q, 0, 1));
      wait_results();
    end
    flush_and_check("refit follower");
  endtask

  // Refits whose only failing sample is 63, in the last re-encode batch at any lane count.
  // Samples 0, 7, 56 and 63 are written flat at D (63 at D + e). A quad at sample 0 with
  // D - 17 overflows; the fit through D - 17, D and D slopes by 17/7 a sample in x and y, so
  // it is D + 17 at sample 63, which is outside the residual for e of 0 and -1 and just inside
  // (-16) for e of 1. Variants 3 and 4 overflow at sample 63 itself on a flat fit. Each
  // overflowing quad is followed in the next cycle by a quad of the same tile.
  task automatic refit_last_batch_scenarios(bit [23:0] first_tile);
    bit [23:0] t;
    int depth_d;
    int serial;
    int follower;
    quad_t q;
    int extra[7];
    int trigger_depth[7];
    int funcs[7];
    int follow_pos[7];
    int follow_cov[7];
    int follow_depth[7];
    bit fits[7];
    note($sformatf("refit: failing sample in the last batch, tiles %06h to %06h", first_tile, first_tile + 6));
    // e at sample 63; overflowing depth as an offset from D, at sample 0 (negative) or 63
    extra = '{0, 1, 1, 0, 0, -1, 0};
    trigger_depth = '{-17, -17, -17, 40, 16, -17, -100};
    funcs = '{FUNC_LESS, FUNC_LESS, FUNC_LESS, FUNC_GREATER, FUNC_GREATER, FUNC_LESS, FUNC_LESS};
    // follower: position, coverage, depth from D at every covered sample
    follow_pos = '{15, 15, 15, 15, 0, 12, 15};
    follow_cov = '{4'h8, 4'h8, 4'hC, 4'h8, 4'h3, 4'h4, 4'hC};
    follow_depth = '{-1, 0, 1, 20, 1, -3, -2};
    fits = '{0, 0, 1, 0, 0, 0, 0};
    clear_tiles(first_tile, 7);
    for (int n = 0; n < 7; n++) begin
      t = first_tile + n;
      depth_d = 24'h300000 + n * 24'h10000;
      set_ctrl(FUNC_ALWAYS, 1);
      void'(send(flat_quad(t, 4'h0, 4'h1, depth_d)));
      void'(send(flat_quad(t, 4'h3, 4'h2, depth_d)));
      void'(send(flat_quad(t, 4'hC, 4'h4, depth_d)));
      void'(send(flat_quad(t, 4'hF, 4'h8, depth_d + extra[n])));
      wait_results();
      set_ctrl(funcs[n], 1);
      void'(send(flat_quad(t, 4'h5, 4'h0, depth_d)));
      void'(send(flat_quad(t, 4'h5, 4'h0, depth_d)));
      if (trigger_depth[n] < 0)
        serial = send(flat_quad(t, 4'h0, 4'h1, depth_d + trigger_depth[n]));
      else
        serial = send(flat_quad(t, 4'hF, 4'h8, depth_d + trigger_depth[n]));
      q = flat_quad(t, follow_pos[n], follow_cov[n], depth_d + follow_depth[n]);
      if (n == 2)
        q.depth[71:48] = depth_d + 5;
      follower = send(q);
      wait_results();
      check_back_to_back(serial, $sformatf("last-batch refit %0d", n));
      if (!refit_of.exists(serial))
        fail($sformatf("bench error: last-batch refit %0d: the model did not refit", n));
      else if (model.tile_format(t) != (fits[n] ? FORMAT_PLANE : FORMAT_EXPANDED))
        fail($sformatf("bench error: last-batch refit %0d: tile %06h is %s in the model", n, t,
                       format_name(model.tile_format(t))));

      // settled probes at samples 63 and 0
      void'(send(flat_quad(t, 4'hF, 4'h8, depth_d + 2), 0, 1));
      void'(send(flat_quad(t, 4'h0, 4'h1, depth_d - 18), 0, 1));
      wait_results();
    end
    flush_and_check("refit last batch");
  endtask

  // Refits whose first step of the new plane carries out of bits 14:11 of the raw value and
  // through bits 18:15, where the two words differ at every bit. At 4 lanes, lane 1 makes the
  // raw value of sample 5 from that of sample 1 plus 4 * dzdx of the fit as the lanes start
  // (section "Merge pipeline" of the unit interfaces, Refit). Each tile: depths on a plane of
  // about 4 a sample in x, under a first quad that carries a flat plane, so the quad at
  // position 2 overflows at x = 5 and refits to the primitive's plane with sample 5 written.
  // The depth at the origin is the first above a random start that gives this carry.
  task automatic refit_first_step_scenarios(bit [23:0] first_tile);
    bit [23:0] t;
    plane_t plane;
    plane_t flat;
    int depth_00;
    int slope_x;
    int slope_y;
    int corner_7;
    longint fit_dzdx;
    longint point_1;
    longint step;
    bit found;
    int serial[12];
    note($sformatf("refit: first-step carry, tiles %06h to %06h", first_tile, first_tile + 11));
    clear_tiles(first_tile, 12);
    set_ctrl(FUNC_ALWAYS, 1);
    for (int n = 0; n < 12; n++) begin
      t = first_tile + n;
      slope_x = (n % 2 == 0 ? 1 : -1) * rng.range(4 * 256, 4 * 256 + 150);
      slope_y = rng.range(-256, 256);
      depth_00 = rng.range(24'h100000, 24'hE00000);

      // fit as the refit makes it: corner 0 written, corner 7 from the quad's plane
      found = 0;
      for (int tries = 0; tries < 4096 && !found; tries++) begin
        plane = make_plane(depth_00, slope_x, slope_y);
        corner_7 = plane_eval(plane.base, plane.dzdx, plane.dzdy, 7, 0);
        fit_dzdx = (longint'(corner_7 - depth_00) * 9362 + 128) >>> 8;
        point_1 = longint'(depth_00) * 256 + 128 + fit_dzdx;
        step = fit_dzdx * 4;
        found = (((point_1 ^ step) >> 15) & 15) == 15 && ((point_1 >> 11) & 15) + ((step >> 11) & 15) >= 16;
        if (!found)
          depth_00++;
      end
      if (!found)
        fail($sformatf("bench error: first-step carry %0d: no depth found", n));

      flat = make_plane(depth_00, 0, 0);
      void'(send(make_quad(t, 4'h0, 4'hF, plane)));
      send_q[send_q.size() - 1].q.base = flat.base;
      send_q[send_q.size() - 1].q.dzdx = flat.dzdx;
      send_q[send_q.size() - 1].q.dzdy = flat.dzdy;
      void'(send(make_quad(t, 4'h1, 4'hF, plane)));
      serial[n] = send(make_quad(t, 4'h2, 4'hF, plane));
    end
    wait_results();
    for (int n = 0; n < 12; n++) begin
      if (!refit_of.exists(serial[n]))
        fail($sformatf("bench error: first-step carry %0d: the model did not refit at position 2", n));
      else if (model.tile_format(first_tile + n) != FORMAT_PLANE)
        fail($sformatf("bench error: first-step carry %0d: tile %06h is %s in the model", n, first_tile + n,
                       format_name(model.tile_format(first_tile + n))));
    end
    flush_and_check("refit first step");
  endtask

  // Refits whose fit reads corner 56 from W. Tile n takes sample 0 flat at D, and n = 2 also
  // sample 56 at D. Then at full rate come sample 56 at D + 10, a quad that touches no corner
  // (uncovered for n = 0, sample 1 at D + 10 for n = 1 and 2) and a quad that overflows at
  // sample 2 on a plane of 20 a sample in x. The overflow merges two cycles after the write of
  // sample 56, before the slot corners registered for the fit hold it, so the fit takes that
  // depth from W and slopes by 10/7 a sample in y. The slot's old depth (n = 2) or the
  // overflowing quad's plane would give a fit that is flat in y. In n = 3 no quad comes
  // between, so the merge just before the overflow writes the corner, and the lanes start two
  // cycles later with the fit made again from the slot.
  task automatic refit_corner_scenarios(bit [23:0] first_tile);
    bit [23:0] t;
    int depth_d;
    int serial;
    int overflow;
    note($sformatf("refit: corner 56 written just ahead of the overflow, tiles %06h to %06h", first_tile,
                   first_tile + 3));
    clear_tiles(first_tile, 4);
    set_ctrl(FUNC_ALWAYS, 1);
    for (int n = 0; n < 4; n++) begin
      t = first_tile + n;
      depth_d = 24'h500000 + n * 24'h10000;
      void'(send(flat_quad(t, 4'h0, 4'h1, depth_d)));
      if (n == 2)
        void'(send(flat_quad(t, 4'hC, 4'h4, depth_d)));
      serial = send(flat_quad(t, 4'hC, 4'h4, depth_d + 10), 0, 1);
      if (n == 0)
        void'(send(flat_quad(t, 4'h5, 4'h0, depth_d)));
      else if (n < 3)
        void'(send(flat_quad(t, 4'h0, 4'h2, depth_d + 10)));
      overflow = send(make_quad(t, 4'h1, 4'h1, make_plane(depth_d, 20 * 256, 0)));
      wait_results();
      check_back_to_back(serial, $sformatf("corner refit %0d", n));
      if (n < 3)
        check_back_to_back(serial + 1, $sformatf("corner refit %0d", n));
      if (!refit_of.exists(overflow))
        fail($sformatf("bench error: corner refit %0d: the model did not refit", n));
      else if (model.tile_format(t) != FORMAT_PLANE)
        fail($sformatf("bench error: corner refit %0d: tile %06h is %s in the model", n, t,
                       format_name(model.tile_format(t))));
    end
  endtask

  // Refits to a plane that rises above the top depth at samples 50, 51, 58 and 59, where it
  // clamps to 0xFFFFFF. Sample 50 is lane 2 at every lane count, and sample 58 at 4 and 8
  // lanes. Their depths 0xFFFFFF, 0xFFFFF0, 0xFFFFEF (residual -16) and 0xFFFFFE fit. In the
  // first tile sample 0 is written at 0xFFFF00 on a flat plane, and then the quad at
  // position 13 overflows. In the second that quad writes first, on a plane of 37 a sample
  // in x and y that clamps there, and then sample 0 at 0xFFFF14 overflows.
  task automatic refit_top_scenarios(bit [23:0] first_tile);
    plane_t steep;
    quad_t q;
    int overflow[2];
    note($sformatf("refit: fitted plane clamped at the top depth, tiles %06h and %06h", first_tile,
                   first_tile + 1));
    clear_tiles(first_tile, 2);
    set_ctrl(FUNC_ALWAYS, 1);
    steep = make_plane(24'hFFFF00, 37 * 256, 37 * 256);
    q = make_quad(first_tile, 4'hD, 4'hF, steep);
    q.depth = {24'hFFFFFE, 24'hFFFFEF, 24'hFFFFF0, 24'hFFFFFF};
    void'(send(flat_quad(first_tile, 4'h0, 4'h1, 24'hFFFF00)));
    overflow[0] = send(q);
    q.tile = first_tile + 1;
    void'(send(q));
    overflow[1] = send(make_quad(first_tile + 1, 4'h0, 4'h1, make_plane(24'hFFFF14, 37 * 256, 37 * 256)));
    wait_results();
    for (int n = 0; n < 2; n++) begin
      if (!refit_of.exists(overflow[n]))
        fail($sformatf("bench error: top-depth refit %0d: the model did not refit", n));
      else if (model.tile_format(first_tile + n) != FORMAT_PLANE)
        fail($sformatf("bench error: top-depth refit %0d: tile %06h is %s in the model", n, first_tile + n,
                       format_name(model.tile_format(first_tile + n))));
    end
  endtask

  task automatic preload_expanded(bit [23:0] tile, int low, int high);
    int depths[64];
    bit [1535:0] bits;
    foreach (depths[i]) begin
      depths[i] = rng.range(low, high);
      bits[24*i +: 24] = depths[i];
    end
    for (int j = 0; j < 6; j++)
      memory[copy_exp_base + 6 * tile + j] = bits[256*j +: 256];
    model.preload_expanded(tile, depths);
  endtask

  task automatic phase_rebuild();
    bit [23:0] first_tile;
    bit [23:0] wide_first;
    int center;
    int per_tile;
    plane_t plane;
    first_tile = random_tile() & 24'hFFFFC0;
    note($sformatf("phase rebuild: tiles %06h to %06h", first_tile, first_tile + 63));
    for (int t = 0; t < 64; t++) begin
      center = rng.range(0, 24'hFFFFFF);
      if (t % 4 == 0)
        preload_expanded(first_tile + t, 0, 24'hFFFFFF);
      else
        preload_expanded(first_tile + t, clamp_depth(center - 3000), clamp_depth(center + 3000));
    end

    // a beat a cycle from L2
    set_l2(8, 8, 1, 1, 1, 4, 4);
    measure_first_tile = first_tile;
    measure_tile_count = 64;
    header_first_cycle = -1;
    header_writes_measured = 0;
    measure_headers = 1;
    command(COMMAND_REBUILD, first_tile, 64);
    measure_headers = 0;
    if (header_writes_measured != 64)
      fail($sformatf("rebuild of 64 tiles wrote %0d header beats", header_writes_measured));
    per_tile = (header_last_cycle - header_first_cycle + 62) / 63;
    note($sformatf("rebuild: header writes from cycle %0d to %0d", header_first_cycle, header_last_cycle));
    $display("FIGURE rebuild_cycles_per_tile %0d", per_tile);
    if (header_writes_measured == 64)
      check_bound("rebuild_cycles_per_tile", per_tile, REBUILD_CYCLES_PER_TILE_MAX);

    // quads on expanded tiles, settled and at full rate, with random L2
    set_l2(2, 30, 0, 1, 5, 1, 20);
    set_ctrl(FUNC_LEQUAL, 1);
    for (int n = 0; n < 24; n++)
      void'(send(make_quad(first_tile + rng.range(0, 7), rng.range(0, 15), random_coverage(5),
                           random_plane(0, 24'hFFFFFF, 40 * 256), -100, 100), 0, 1));
    set_ctrl(FUNC_GEQUAL, 1);
    for (int n = 0; n < 200; n++)
      void'(send(make_quad(first_tile + rng.range(0, 5) * 2, rng.range(0, 15), random_coverage(3),
                           random_plane(0, 24'hFFFFFF, 40 * 256), -100, 100), random_gap(60)));
    wait_results();

    // a rebuild over more tiles than the records hold, then quads to an evicted record
    wide_first = (random_tile() & 24'hFFFC00) + 24'h000400;
    note($sformatf("phase rebuild: tiles %06h to %06h", wide_first, wide_first + 1099));
    for (int t = 0; t < 1100; t++) begin
      center = rng.range(0, 24'hFFFFFF);
      preload_expanded(wide_first + t, clamp_depth(center - 50000), clamp_depth(center + 50000));
    end
    set_l2(3, 20, 0, 1, 4, 1, 10);
    command(COMMAND_REBUILD, wide_first, 1100);
    set_ctrl(FUNC_LESS, 1);
    for (int n = 0; n < 12; n++) begin
      plane = random_plane(0, 24'hFFFFFF, 10 * 256);
      void'(send(make_quad(wide_first + (n % 2 == 0 ? 5 + n : 1024 + 5 + n), rng.range(0, 15), random_coverage(0),
                           plane, -200, 200), 0, 1));
      void'(send(make_quad(wide_first + (n % 2 == 0 ? 5 + n : 1024 + 5 + n), rng.range(0, 15), random_coverage(0),
                           plane, -200, 200), 0, 1));
    end
    wait_results();
    flush_and_check("rebuild");
    rebuild_long_count();
  endtask

  // A rebuild whose tile count has bit 14 set (16,392 tiles). Its first 64 tiles must be
  // rebuilt at the rate of any rebuild; the whole range takes about 98,000 cycles, so a core
  // reset then ends the command, and the run ends after the reset sweep.
  task automatic rebuild_long_count();
    bit [23:0] first_tile;
    longint start;
    int per_tile;
    first_tile = random_tile() & 24'hFFFFC0;
    note($sformatf("phase rebuild: 16392 tiles from %06h, ended by a core reset after 64", first_tile));
    wait_results();
    set_l2(8, 8, 1, 1, 1, 4, 4);
    quad_hold = 1;
    apb_write(ADDRESS_CMD_FIRST, first_tile);
    apb_write(ADDRESS_CMD_COUNT, 16392);
    measure_first_tile = first_tile;
    measure_tile_count = 64;
    header_first_cycle = -1;
    header_writes_measured = 0;
    measure_headers = 1;
    apb_write(ADDRESS_CMD, COMMAND_REBUILD);
    start = cycle;
    // 64 tiles at 6 cycles, with room for the drain and the first reads
    while (header_writes_measured < 64 && cycle - start < 1000)
      @(posedge clk);
    measure_headers = 0;
    if (header_writes_measured < 64) begin
      fail($sformatf("rebuild of 16392 tiles wrote %0d of the first 64 header beats in %0d cycles",
                     header_writes_measured, cycle - start));
    end else begin
      per_tile = (header_last_cycle - header_first_cycle + 62) / 63;
      note($sformatf("rebuild of 16392 tiles: first 64 header writes from cycle %0d to %0d", header_first_cycle,
                     header_last_cycle));
      check_bound("cycles per tile of the first 64 tiles of 16392", per_tile, REBUILD_CYCLES_PER_TILE_MAX);
    end
    core_reset(4);
    wait_cycles(300);
    apb_check(ADDRESS_STATUS, 32'h3, 32'h2);
    quad_hold = 0;
  endtask

  // mixed traffic over a working set with slot and record conflicts
  task automatic random_traffic(bit [23:0] tiles[$], int quad_count, int settled_percent, bit allow_commands,
                                int hz_disable_percent = 0);
    plane_t planes[$];
    int current_tile;
    int block_left;
    int noise;
    bit [3:0] coverage;
    foreach (tiles[t])
      planes.push_back(random_plane(0, 24'hFFFFFF, rng.chance(20) ? 2000 * 256 : 30 * 256));
    current_tile = 0;
    block_left = 0;
    for (int n = 0; n < quad_count; n++) begin
      if (block_left == 0) begin
        wait_sent();
        if (allow_commands && rng.chance(15)) begin
          if (rng.chance(50)) begin
            command(COMMAND_FLUSH);
          end else begin
            current_tile = rng.range(0, tiles.size() - 1);
            command(COMMAND_CLEAR, tiles[current_tile], 1);
          end
        end
        set_ctrl(rng.range(0, 7), rng.chance(80), hz_disable_percent > 0 && rng.chance(hz_disable_percent));
        if (rng.chance(30))
          set_l2(rng.range(1, 5), rng.range(5, 80), rng.chance(30), 1, rng.range(1, 12), 1, rng.range(1, 40));
        block_left = rng.range(20, 150);
      end
      block_left--;
      if (rng.chance(30))
        current_tile = rng.range(0, tiles.size() - 1);
      if (rng.chance(5))
        planes[current_tile] = random_plane(0, 24'hFFFFFF, rng.chance(20) ? 2000 * 256 : 30 * 256);
      noise = rng.chance(8) ? rng.range(16, 5000) : rng.range(0, 15);
      coverage = random_coverage(4);
      void'(send(make_quad(tiles[current_tile], rng.range(0, 15), coverage, planes[current_tile], -noise, noise),
                 rng.chance(80) ? 0 : rng.range(1, 12), rng.chance(settled_percent)));
    end
    wait_results();
  endtask

  function automatic void working_set(ref bit [23:0] tiles[$], input bit [23:0] first_tile);
    // neighbours, slot conflicts (+256) and record conflicts (+1024)
    tiles.delete();
    for (int t = 0; t < 6; t++)
      tiles.push_back(first_tile + t);
    tiles.push_back(first_tile + 256);
    tiles.push_back(first_tile + 257);
    tiles.push_back(first_tile + 1024);
    tiles.push_back(first_tile + 1024 + 256);
    tiles.push_back(first_tile + 2048 + 3);
  endfunction

  task automatic clear_set(bit [23:0] tiles[$]);
    foreach (tiles[t])
      clear_tiles(tiles[t], 1);
  endtask

  task automatic phase_random();
    bit [23:0] tiles[$];
    bit [23:0] first_tile;
    first_tile = random_tile() & 24'hFFF000;
    working_set(tiles, first_tile);
    note($sformatf("phase random: working set from %06h", first_tile));
    clear_tiles(first_tile, 6);
    clear_tiles(first_tile + 256, 2);
    clear_tiles(first_tile + 1024, 1);
    clear_tiles(first_tile + 1024 + 256, 1);
    clear_tiles(first_tile + 2048 + 3, 1);
    random_traffic(tiles, 1400, 6, 1);
    flush_and_check("random");
  endtask

  task automatic phase_workload();
    bit [23:0] first_tile;
    plane_t planes[16];
    int tile_index;
    longint start;
    int quads;
    first_tile = random_tile() & 24'hFFFFF0;
    note($sformatf("phase workload: tiles %06h to %06h", first_tile, first_tile + 15));
    clear_tiles(first_tile, 16);
    set_l2(4, 24, 0, 1, 4, 2, 12);
    set_ctrl(FUNC_LEQUAL, 1);
    start = cycle;
    quads = 0;
    for (int shape = 0; shape < 140; shape++) begin
      // a primitive covers a few neighbouring tiles, quad by quad
      plane_t plane;
      int tiles_covered;
      plane = random_plane(24'h100000, 24'hF00000, 16 * 256);
      tile_index = rng.range(0, 15);
      tiles_covered = rng.range(1, 3);
      for (int t = 0; t < tiles_covered; t++) begin
        for (int p = 0; p < 16; p++) begin
          if (rng.chance(85)) begin
            void'(send(make_quad(first_tile + (tile_index + t) % 16, p, random_coverage(2), plane,
                                 rng.chance(4) ? -400 : -3, rng.chance(4) ? 400 : 3), rng.chance(92) ? 0 : rng.range(1, 4)));
            quads++;
          end
        end
      end
      if (shape % 20 == 19)
        set_ctrl(shape % 40 == 19 ? FUNC_LESS : FUNC_LEQUAL, 1);
    end
    wait_results();
    note($sformatf("workload: %0d quads in %0d cycles", quads, cycle - start));
    $display("FIGURE cycles %0d", cycle - start);
    flush_and_check("workload");
  endtask

  task automatic bounds_quads(bit [23:0] tiles[$], int depths[$]);
    int order[8];
    int depth;
    bit [3:0] coverage;
    order = '{0, 1, 2, 3, 4, 5, 6, 7};
    foreach (order[f]) begin
      set_ctrl(order[f], rng.chance(70));
      for (int n = 0; n < 7; n++) begin
        depth = depths[rng.range(0, depths.size() - 1)];
        coverage = random_coverage(8);
        if (rng.chance(70))
          void'(send(flat_quad(tiles[rng.range(0, tiles.size() - 1)], rng.range(0, 15), coverage, depth), 0, 1));
        else
          void'(send(make_quad(tiles[rng.range(0, tiles.size() - 1)], rng.range(0, 15), coverage,
                               make_plane(depth, rng.range(-4000, 4000), rng.range(-4000, 4000)), -3, 3), 0, 1));
      end
    end
    wait_results();
  endtask

  task automatic phase_bounds();
    bit [23:0] first_tile;
    bit [23:0] tiles[$];
    int depths[$];
    int exact_before;
    first_tile = random_tile() & 24'hFFFFF0;
    note($sformatf("phase bounds: far plane tiles %06h, zero-depth tiles %06h", first_tile, first_tile + 8));

    // far plane
    apb_write(ADDRESS_CLEAR_DEPTH, 24'hFFFFFF);
    clear_tiles(first_tile, 5);
    tiles = '{first_tile, first_tile + 1, first_tile + 2, first_tile + 3};
    depths = '{24'hFFFFFF, 24'hFFFFFE, 24'hFFFF00, 24'hFFFEFF, 24'hFFFF80, 0, 1, 24'h800000};
    exact_before = exact_verdicts;
    bounds_quads(tiles, depths);

    // a corner clamped at zero with a residual of -10 elsewhere: min must stay 0
    set_ctrl(FUNC_ALWAYS, 1);
    void'(send(make_quad(first_tile + 4, 4'h0, 4'h4, make_plane(0, -40 * 256, 40 * 256), -10, -10), 0, 1));
    set_ctrl(FUNC_GREATER, 1);
    void'(send(flat_quad(first_tile + 4, 4'h7, 4'hF, 5), 0, 1));
    void'(send(flat_quad(first_tile + 4, 4'h7, 4'hF, 0), 0, 1));
    wait_results();
    flush_and_check("bounds far");
    foreach (tiles[t])
      model.forget(tiles[t]);
    model.forget(first_tile + 4);

    // zero depth
    apb_write(ADDRESS_CLEAR_DEPTH, 0);
    clear_tiles(first_tile + 8, 6);
    tiles = '{first_tile + 8, first_tile + 9, first_tile + 10, first_tile + 11};
    depths = '{0, 1, 24'hFF, 24'h100, 24'h80, 24'hFFFFFF, 24'h7FFFFF};
    bounds_quads(tiles, depths);

    // a corner clamped at the far end with a residual of +10 elsewhere: max must stay 0xFFFF
    set_ctrl(FUNC_ALWAYS, 1);
    void'(send(make_quad(first_tile + 12, 4'h0, 4'h1, make_plane(24'hFFFF40, 64 * 256, 64 * 256), 10, 10), 0, 1));
    set_ctrl(FUNC_LESS, 1);
    void'(send(flat_quad(first_tile + 12, 4'h5, 4'hF, 24'h800000), 0, 1));
    void'(send(flat_quad(first_tile + 12, 4'h6, 4'hF, 24'hFFFFFF), 0, 1));
    wait_results();
    // a refit from a steep plane to a flat one narrows the record
    set_ctrl(FUNC_ALWAYS, 1);
    void'(send(make_quad(first_tile + 13, 4'h0, 4'h1, make_plane(24'h400000, 32'h0100_0000, 32'h0100_0000)), 0, 1));
    void'(send(flat_quad(first_tile + 13, 4'h5, 4'hF, 24'h400000), 0, 1));
    set_ctrl(FUNC_LESS, 1);
    void'(send(flat_quad(first_tile + 13, 4'hA, 4'hF, 24'h450000), 0, 1));
    wait_results();
    if (model.tile_format(first_tile + 13) != FORMAT_PLANE)
      fail("bench error: the narrowing refit did not leave a plane in the model");
    note($sformatf("bounds: %0d exact verdicts", exact_verdicts - exact_before));
    flush_and_check("bounds zero");
    foreach (tiles[t])
      model.forget(tiles[t]);
    model.forget(first_tile + 12);
    model.forget(first_tile + 13);
    apb_write(ADDRESS_CLEAR_DEPTH, 24'hFFFFFF);
  endtask

  // stream to the open tile, on its plane, so that only the command closes the port
  task automatic open_tile_stream(bit [23:0] tile, plane_t plane, int count);
    for (int n = 0; n < count; n++)
      void'(send(make_quad(tile, rng.range(0, 15), random_coverage(2), plane, -8, 8),
                 rng.chance(70) ? 0 : rng.range(1, 3)));
  endtask

  task automatic phase_commands();
    bit [23:0] first_tile;
    bit [23:0] tile;
    plane_t plane;
    bit [31:0] value;
    first_tile = random_tile() & 24'hFFFFF0;
    tile = first_tile + 2;
    note($sformatf("phase commands: tiles %06h to %06h", first_tile, first_tile + 5));
    set_l2(2, 25, 0, 1, 5, 1, 15);
    clear_tiles(first_tile, 6);
    set_ctrl(FUNC_LEQUAL, 1);
    plane = random_plane(24'h200000, 24'hD00000, 10 * 256);
    void'(send(make_quad(tile, 0, 4'hF, plane), 0, 1));
    wait_settled();

    // flush in the middle of a stream to the open tile
    open_tile_stream(tile, plane, 200);
    wait_cycles(40);
    command(COMMAND_FLUSH, 0, 0, 1);
    wait_results();
    void'(send(make_quad(tile, 3, 4'hF, plane, -3, 3), 0, 1));
    wait_settled();

    // clear of a range holding the open tile
    open_tile_stream(tile, plane, 200);
    wait_cycles(40);
    command(COMMAND_CLEAR, tile - 1, 3, 1);
    wait_results();
    for (int n = 0; n < 6; n++)
      void'(send(make_quad(tile, rng.range(0, 15), 4'hF, plane, -5, 5), 0, 1));
    wait_results();

    // rebuild of the open tile from expanded data written outside the unit
    preload_expanded(tile, 24'h300000, 24'h340000);
    void'(send(make_quad(tile, 1, 4'hF, plane, -3, 3), 0, 1));
    wait_settled();
    open_tile_stream(tile, plane, 200);
    wait_cycles(40);
    command(COMMAND_REBUILD, tile, 1, 1);
    wait_results();
    for (int n = 0; n < 6; n++)
      void'(send(make_quad(tile, rng.range(0, 15), 4'hF, plane, -5, 5), 0, 1));
    wait_results();

    // a command word of 0 does nothing
    open_tile_stream(tile + 1, plane, 60);
    wait_cycles(20);
    apb_write(ADDRESS_CMD, 0);
    wait_results();

    // a command while another one runs is refused
    apb_write(ADDRESS_CMD_FIRST, first_tile + 16);
    apb_write(ADDRESS_CMD_COUNT, 700);
    // slow acknowledges with fast credits: the unit must hold its writes at 16 outstanding
    set_l2(2, 25, 0, 1, 2, 60, 120);
    wait_sent();
    quad_hold = 1;
    begin
      accepted_entry_t entry;
      entry.marker = 1;
      entry.kind = COMMAND_CLEAR;
      entry.first = first_tile + 16;
      entry.count = 700;
      accepted_q.push_back(entry);
    end
    apb_write(ADDRESS_CMD, COMMAND_CLEAR);
    apb_write(ADDRESS_CMD, COMMAND_FLUSH, 1);
    apb_read(ADDRESS_STATUS, value);
    if (!value[0])
      fail("STATUS does not show the clear of 700 tiles as busy");
    do
      apb_read(ADDRESS_STATUS, value);
    while (value[0]);
    while (writes.size() > 0)
      @(posedge clk);
    quad_hold = 0;

    set_l2(2, 25, 0, 1, 5, 1, 15);

    // registers: read back, unmapped addresses
    apb_check(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_check(ADDRESS_CMD_FIRST, 32'hFF_FFFF, first_tile + 16);
    apb_check(ADDRESS_CMD_COUNT, 32'h1FF_FFFF, 700);
    apb_check(ADDRESS_COMP_BASE, 32'hFFFF_FFFF, pclk_comp_base);
    apb_check(ADDRESS_EXP_BASE, 32'hFFFF_FFFF, pclk_exp_base);
    apb_check(ADDRESS_CLEAR_DEPTH, 32'hFF_FFFF, pclk_clear_depth);
    apb_check(ADDRESS_CTRL, 32'h1F, pclk_ctrl);
    apb_check(ADDRESS_STATUS, 32'h3, 32'h2);
    apb_read(12'h028, value, 1);
    apb_read(12'hFFC, value, 1);
    apb_write(12'h030, 32'hFFFF_FFFF, 1);
    apb_write(12'h800, 32'h0000_0001, 1);
    apb_check(ADDRESS_CTRL, 32'h1F, pclk_ctrl);
    apb_check(ADDRESS_COMP_BASE, 32'hFFFF_FFFF, pclk_comp_base);

    // the cleared range is drawn after the refused command
    set_ctrl(FUNC_LESS, 1);
    for (int n = 0; n < 40; n++)
      void'(send(make_quad(first_tile + 16 + rng.range(0, 3), rng.range(0, 15), random_coverage(3), plane, -8, 8),
                 random_gap(60)));
    wait_results();
    flush_and_check("commands");
  endtask

  // directed cases
  task automatic directed_same_slot();
    bit [23:0] a;
    plane_t plane_a;
    plane_t plane_b;
    a = random_tile() & 24'hFFF0FF | 24'h000010;
    note($sformatf("directed: same slot index, tiles %06h, %06h, %06h", a, a + 256, a + 1024));
    clear_tiles(a, 1);
    clear_tiles(a + 256, 1);
    clear_tiles(a + 1024, 1);
    set_ctrl(FUNC_LESS, 1);
    plane_a = random_plane(24'h100000, 24'h700000, 8 * 256);
    plane_b = random_plane(24'h800000, 24'hE00000, 8 * 256);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 16; p++)
        void'(send(make_quad(a, p, 4'hF, plane_a, -4, 4)));
      for (int p = 0; p < 16; p++)
        void'(send(make_quad(round == 0 ? a + 256 : a + 1024, p, 4'hF, plane_b, -4, 4)));
      for (int p = 0; p < 8; p++)
        void'(send(make_quad(a, p, 4'hF, plane_a, -12, -5)));
      void'(send(make_quad(round == 0 ? a + 256 : a + 1024, 15, 4'hF, plane_b, -12, -5)));
      void'(send(make_quad(a, 9, 4'hF, plane_a, -12, -5)));
      wait_results();
      void'(send(make_quad(a, 10, 4'hF, plane_a, -14, -13), 0, 1));
      void'(send(make_quad(a, 10, 4'hF, plane_a, -15, -15), 0, 1));
      wait_results();
    end
    flush_and_check("same slot index");
  endtask

  task automatic directed_same_sequence();
    bit [23:0] t;
    plane_t plane;
    int serial;
    t = random_tile() & 24'hFFF3FF;
    note($sformatf("directed: tightenings and equal sequence numbers, tiles %06h and %06h", t, t + 1024));
    clear_tiles(t, 2);
    clear_tiles(t + 1024, 1);
    set_ctrl(FUNC_LESS, 1);
    plane = make_plane(24'h400000, 0, 0);

    // a writer to t, then a culled quad to a tile of the same record index carrying the same number
    void'(send(make_quad(t, 0, 4'hF, plane)));
    void'(send(make_quad(t + 1024, 0, 4'h0, plane)));
    wait_results();
    set_ctrl(FUNC_GREATER, 1);
    serial = send(flat_quad(t + 1024, 3, 4'hF, 24'h100000), 0, 1);
    wait_results();
    if (verdict_of[serial] == VERDICT_CULL)
      fail("a tightening of another tile reached a record with the same sequence number");
    set_ctrl(FUNC_LESS, 1);

    // A, B, A with the same numbers, then settled probes
    for (int round = 0; round < 3; round++) begin
      bit [23:0] b;
      b = round == 0 ? t + 1 : t + 1024;
      void'(send(make_quad(t, 5 + round, 4'hF, make_plane(24'h3F0000 - round * 4096, 0, 0))));
      void'(send(make_quad(b, round, 4'h0, plane)));
      void'(send(make_quad(t, 9, 4'h0, plane)));
      void'(send(make_quad(b, round + 4, 4'hF, make_plane(24'h480000, 0, 0), 0, 0)));
      void'(send(make_quad(t, 12, 4'h0, plane)));
      wait_results();
      for (int n = 0; n < 2; n++) begin
        void'(send(flat_quad(t, 14, 4'hF, 24'h3E0000 - round * 8192 - n * 256), 0, 1));
        void'(send(flat_quad(b, 15, 4'hF, 24'h470000 - n * 256), 0, 1));
        void'(send(flat_quad(t, 13, 4'hF, 24'h700000), 0, 1));
        void'(send(flat_quad(b, 13, 4'hF, 24'h700000), 0, 1));
      end
      wait_results();
    end
  endtask

  task automatic directed_flat_primitive();
    bit [23:0] t;
    plane_t plane;
    int first;
    int last;
    t = random_tile();
    note($sformatf("directed: flat primitive on tile %06h", t));
    clear_tiles(t, 1);
    set_ctrl(FUNC_ALWAYS, 0);
    plane = random_plane(24'h300000, 24'hB00000, 50 * 256);
    void'(send(make_quad(t, 0, 4'h1, plane), 0, 1));
    wait_settled();
    set_ctrl(FUNC_LESS, 1);
    for (int p = 0; p < 16; p++)
      last = send(make_quad(t, p, 4'hF, plane));
    first = last - 15;
    wait_results();
    if (accept_cycle_of[last] - accept_cycle_of[first] != 15)
      fail($sformatf("16 quads of one primitive took %0d cycles to accept, not 15",
                     accept_cycle_of[last] - accept_cycle_of[first]));
    if (model.tile_format(t) != FORMAT_PLANE)
      fail("bench error: the flat primitive did not leave a plane in the model");
    flush_and_check("flat primitive");
  endtask

  task automatic directed_expanded_pair();
    bit [23:0] e1;
    bit [23:0] e2;
    bit [23:0] row_tile;
    e1 = random_tile() & 24'hFFFF7F;
    e2 = e1 + 3;
    // row_tile shares bits 23:8 with the pair and sits at slot row 255: its slot and its L2
    // header are checked, so a write-back of the pair's slot to row 255 shows
    row_tile = {e1[23:8], 8'hFF};
    note($sformatf("directed: expanded tiles %06h and %06h, drawn tile %06h", e1, e2, row_tile));
    clear_tiles(e1, 4);
    clear_tiles(row_tile, 1);
    set_ctrl(FUNC_LESS, 1);
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(row_tile, p, 4'hF, make_plane(24'h600000, 256, 512), -4, 4)));
    wait_results();
    set_ctrl(FUNC_ALWAYS, 1);
    for (int p = 0; p < 16; p++) begin
      void'(send(make_quad(e1, p, 4'hF, random_plane(0, 24'hFFFFFF, 100 * 256), -3000, 3000)));
      void'(send(make_quad(e2, p, 4'hF, random_plane(0, 24'hFFFFFF, 100 * 256), -3000, 3000)));
    end
    wait_results();
    if (model.tile_format(e1) != FORMAT_EXPANDED || model.tile_format(e2) != FORMAT_EXPANDED)
      fail("bench error: the pair did not expand in the model");
    set_ctrl(FUNC_LEQUAL, 1);
    for (int n = 0; n < 40; n++)
      void'(send(make_quad(n % 2 ? e2 : e1, rng.range(0, 15), random_coverage(3),
                           random_plane(0, 24'hFFFFFF, 100 * 256), -3000, 3000), random_gap(60)));
    wait_results();
    set_ctrl(FUNC_ALWAYS, 1);
    void'(send(make_quad(e2, 7, 4'hF, random_plane(0, 24'hFFFFFF, 100 * 256), 0, 0)));
    flush_and_check("expanded pair");

    // compute writes to the tile held clean in the expanded buffer, then its rebuild
    preload_expanded(e2, 24'h200000, 24'h900000);
    command(COMMAND_REBUILD, e2, 1);
    set_ctrl(FUNC_LEQUAL, 1);
    for (int n = 0; n < 16; n++)
      void'(send(make_quad(e2, n, 4'hF, random_plane(24'h200000, 24'h900000, 10 * 256), -3000, 3000)));
    wait_results();
  endtask

  task automatic directed_clear_dirty();
    bit [23:0] c;
    plane_t plane;
    c = random_tile();
    note($sformatf("directed: clear of dirty tile %06h", c));
    clear_tiles(c, 2);
    set_ctrl(FUNC_LESS, 1);
    plane = random_plane(24'h200000, 24'h600000, 10 * 256);
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(c, p, 4'hF, plane, -5, 5)));
    for (int p = 0; p < 4; p++)
      void'(send(make_quad(c + 1, p, 4'hF, plane, -5, 5)));
    wait_results();
    clear_tiles(c, 1);
    void'(send(make_quad(c, 5, 4'hF, make_plane(24'hA00000, 0, 0)), 0, 1));
    void'(send(make_quad(c, 6, 4'hF, make_plane(24'hA00000, 0, 0)), 0, 1));
    wait_results();
    flush_and_check("clear of a dirty tile");
  endtask

  task automatic directed_cull_behind();
    bit [23:0] t;
    plane_t plane;
    int serial;
    t = random_tile();
    note($sformatf("directed: cull behind a drawn tile %06h", t));
    clear_tiles(t, 2);
    set_ctrl(FUNC_LESS, 1);
    plane = make_plane(24'h400000, 16 * 256, 8 * 256);
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(t, p, 4'hF, plane, -2, 2)));
    wait_settled();
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(t + 1, p, 4'hF, plane, -2, 2)));
    wait_settled();
    serial = send(flat_quad(t, 6, 4'hF, 24'h500000), 0, 1);
    wait_results();
    if (verdict_of[serial] != VERDICT_CULL)
      fail($sformatf("a LESS quad behind tile %06h was not culled", t));
  endtask

  // a tightening that arrives after a later widening of the same tile must be dropped;
  // the probe reopens the tile at several distances behind the widening
  task automatic directed_pending_widening();
    bit [23:0] first_tile;
    bit [23:0] a;
    first_tile = random_tile() & 24'hFFFFC0;
    note($sformatf("directed: tightening behind a widening, tiles %06h to %06h", first_tile, first_tile + 31));
    clear_tiles(first_tile, 32);
    set_ctrl(FUNC_LESS, 1);
    for (int round = 0; round < 16; round++) begin
      a = first_tile + 2 * round;
      void'(send(flat_quad(a, 4'hF, 4'hF, 24'h800000), 0, 1));
      void'(send(flat_quad(a + 1, 4'hF, 4'hF, 24'h800000), 0, 1));
      wait_settled();
      void'(send(flat_quad(a, 4'h0, 4'hF, 24'h800000)));
      void'(send(flat_quad(a, 4'h5, 4'hF, 24'h7FFFF1)));
      void'(send(flat_quad(a + 1, 4'h3, 4'hF, 24'h600000), round < 8 ? round : 0));
      void'(send(flat_quad(a, 4'h5, 4'hF, 24'h7FFFF8), round < 8 ? 0 : round - 8));
      wait_results();
      void'(send(flat_quad(a, 4'h5, 4'hF, 24'h7FFFF8), 0, 1));
      wait_results();
    end
  endtask

  task automatic phase_directed();
    set_l2(2, 30, 0, 1, 6, 1, 25);
    directed_same_slot();
    directed_same_sequence();
    directed_flat_primitive();
    directed_expanded_pair();
    directed_clear_dirty();
    directed_cull_behind();
    directed_pending_widening();
    directed_writeback_tightening();
    directed_sequence_wrap();
    directed_second_primitive();
    directed_primitive_stream();
    directed_clean_victim();
    directed_first_write_change();
    directed_refill_evaluation();
    directed_refit_exact(24'h400000);
    directed_refit_exact(24'h803001);
    directed_next_slot_refit();
    directed_expanded_handover();
    flush_and_check("directed");
  endtask

  // A cleared tile gets its first write from one primitive, and the next quad, accepted in the
  // next cycle, comes from another primitive. It is compared with the first quad's depths and
  // encoded against the first quad's plane. Variant n: second plane 6 in front at the same
  // samples (fits), 40 in front (refit), steeper at other samples, 200 in front at other samples,
  // 30 behind at the same samples (fails, and would pass against the clear depth), first quad
  // on two samples only, a third primitive behind the second, and ALWAYS with the second
  // primitive 8 behind. Odd variants open the tile first, so its slot is filled before.
  task automatic directed_second_primitive();
    bit [23:0] first_tile;
    bit [23:0] t;
    plane_t first_plane;
    plane_t second_plane;
    bit [3:0] pos;
    bit [3:0] other_pos;
    int serial;
    first_tile = random_tile() & 24'hFFFFF0;
    note($sformatf("directed: second primitive after a first write, tiles %06h to %06h", first_tile,
                   first_tile + 7));
    clear_tiles(first_tile, 8);
    for (int n = 0; n < 8; n++) begin
      t = first_tile + n;
      pos = rng.range(0, 15);
      other_pos = (pos + rng.range(1, 15)) % 16;
      first_plane = random_plane(24'h300000, 24'h600000, 10 * 256);
      if (n % 2 == 1) begin
        set_ctrl(FUNC_ALWAYS, 0);
        void'(send(make_quad(t, pos, 4'hF, first_plane), 0, 1));
        wait_results();
      end
      set_ctrl(n == 7 ? FUNC_ALWAYS : FUNC_LESS, 1);
      second_plane = first_plane;
      case (n)
        0: second_plane.base = first_plane.base - 6 * 256;
        1: second_plane.base = first_plane.base - 40 * 256;
        2: second_plane.dzdx = first_plane.dzdx + 2 * 256;
        3: second_plane.base = first_plane.base - 200 * 256;
        4: second_plane.base = first_plane.base + 30 * 256;
        5: second_plane.base = first_plane.base - 4 * 256;
        6: second_plane.base = first_plane.base - 9 * 256;
        default: second_plane.base = first_plane.base + 8 * 256;
      endcase
      void'(send(make_quad(t, 4'h0, 4'h0, first_plane)));
      void'(send(make_quad(t, 4'h0, 4'h0, first_plane)));
      serial = send(make_quad(t, pos, n == 5 ? 4'h9 : 4'hF, first_plane));
      void'(send(make_quad(t, n == 2 || n == 3 ? other_pos : pos, 4'hF, second_plane)));
      if (n == 6) begin
        second_plane.base = first_plane.base - 20 * 256;
        second_plane.dzdy = first_plane.dzdy - 3 * 256;
        void'(send(make_quad(t, pos, 4'hF, second_plane)));
      end
      wait_results();
      check_back_to_back(serial, $sformatf("second primitive %0d", n));
      if (n == 6)
        check_back_to_back(serial + 1, "third primitive");
      if (n == 4 && mask_of.exists(serial + 1) && mask_of[serial + 1] != 0)
        fail($sformatf("second primitive behind the first on tile %06h passed (mask %b)", t, mask_of[serial + 1]));

      // settled probes over both positions
      set_ctrl(FUNC_LEQUAL, 0);
      void'(send(make_quad(t, pos, 4'hF, first_plane, -7, 7), 0, 1));
      void'(send(make_quad(t, other_pos, 4'hF, second_plane, -7, 7), 0, 1));
      wait_results();
    end
    flush_and_check("second primitive");
  endtask

  // One primitive's quads over a cleared tile at full rate give one pass mask a cycle: on a
  // tile opened by a quad that does not write, and on a tile whose fill is still on its way.
  // The first write sets the slot plane and the quads behind it are evaluated again, so the
  // check starts at the second pass mask.
  task automatic directed_primitive_stream();
    bit [23:0] t;
    plane_t plane;
    int first;
    t = random_tile();
    note($sformatf("directed: one primitive over cleared tiles %06h and %06h", t, t + 1));
    clear_tiles(t, 2);
    plane = random_plane(24'h300000, 24'hB00000, 20 * 256);
    set_ctrl(FUNC_ALWAYS, 0);
    void'(send(make_quad(t, 0, 4'h1, plane), 0, 1));
    wait_settled();
    set_ctrl(FUNC_LESS, 1);
    for (int round = 0; round < 2; round++) begin
      first = next_serial;
      for (int p = 0; p < 16; p++)
        void'(send(make_quad(t + round, p, 4'hF, plane)));
      wait_results();
      for (int s = first + 2; s < first + 16; s++)
        if (mask_cycle_of[s] - mask_cycle_of[s - 1] != 1) begin
          fail($sformatf("one primitive on tile %06h: pass mask of quad %0d came %0d cycles after the one before",
                         t + round, s - first, mask_cycle_of[s] - mask_cycle_of[s - 1]));
          break;
        end
      note($sformatf("directed: one primitive on tile %06h, 16 pass masks in %0d cycles, the second %0d after the first",
                     t + round, mask_cycle_of[first + 15] - mask_cycle_of[first] + 1,
                     mask_cycle_of[first + 1] - mask_cycle_of[first]));
    end
    if (model.tile_format(t) != FORMAT_PLANE || model.tile_format(t + 1) != FORMAT_PLANE)
      fail("bench error: one primitive did not leave planes in the model");
    flush_and_check("one primitive");
  endtask

  // A clean tile, filled from L2, takes one write, and the next quad, accepted in the next
  // cycle, is of another tile with the same slot index. The open slot is the victim and must
  // be evicted with that write. Variant n: the other tile's quad writes, is behind its tile,
  // is uncovered, writes and is followed by the first tile again, and the other tile 512 away.
  task automatic directed_clean_victim();
    bit [23:0] a;
    bit [23:0] b;
    plane_t plane_a;
    plane_t plane_b;
    int serial;
    a = random_tile() & 24'hFFF0FF | 24'h000020;
    note($sformatf("directed: one write to a clean tile before another of its slot index, tiles %06h, %06h, %06h",
                   a, a + 256, a + 512));
    clear_tiles(a, 1);
    clear_tiles(a + 256, 1);
    clear_tiles(a + 512, 1);
    plane_a = random_plane(24'h500000, 24'h900000, 8 * 256);
    plane_b = random_plane(24'h500000, 24'h900000, 8 * 256);
    set_ctrl(FUNC_LESS, 1);
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(a, p, 4'hF, plane_a, -3, 3)));
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(a + 256, p, 4'hF, plane_b, -3, 3)));
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(a + 512, p, 4'hF, plane_b, -3, 3)));
    wait_results();
    for (int n = 0; n < 5; n++) begin
      b = n == 4 ? a + 512 : a + 256;
      // every slot clean; a is filled again after b took its row
      command(COMMAND_FLUSH);
      set_ctrl(FUNC_ALWAYS, 0);
      void'(send(make_quad(b, 4'h3, 4'h1, plane_b), 0, 1));
      void'(send(make_quad(a, 4'h3, 4'h1, plane_a), 0, 1));
      wait_settled();
      set_ctrl(FUNC_LESS, 1);
      plane_a.base = plane_a.base - 5 * 256;
      plane_b.base = plane_b.base - 5 * 256;
      void'(send(make_quad(a, 4'h0, 4'h0, plane_a)));
      void'(send(make_quad(a, 4'h0, 4'h0, plane_a)));
      serial = send(make_quad(a, rng.range(0, 15), n == 1 ? 4'h4 : 4'hF, plane_a));
      case (n)
        1: void'(send(make_quad(b, rng.range(0, 15), 4'hF, plane_b, 40, 50)));
        2: void'(send(make_quad(b, rng.range(0, 15), 4'h0, plane_b)));
        default: void'(send(make_quad(b, rng.range(0, 15), 4'hF, plane_b)));
      endcase
      if (n == 3) begin
        void'(send(make_quad(a, rng.range(0, 15), 4'hF, plane_a, -2, -1)));
        void'(send(make_quad(b, rng.range(0, 15), 4'hF, plane_b, -2, -1)));
      end
      wait_results();
      check_back_to_back(serial, $sformatf("clean victim %0d", n));
      flush_and_check($sformatf("clean victim %0d", n));
    end
  endtask

  // The first write into a CLEAR tile, then at once a quad of another tile. Variant n: tile
  // opened before and the other tile at the next index, the same with the other tile at the
  // same slot index, both again with the fill of the first tile on its way, and the other
  // tile's quad uncovered.
  task automatic directed_first_write_change();
    bit [23:0] d;
    bit [23:0] e;
    plane_t plane_d;
    plane_t plane_e;
    int serial;
    d = random_tile() & 24'hFFF0FF | 24'h000040;
    note($sformatf("directed: first write into a clear tile before a tile change, tiles %06h, %06h, %06h", d,
                   d + 1, d + 256));
    for (int n = 0; n < 5; n++) begin
      e = n % 2 == 1 ? d + 256 : d + 1;
      clear_tiles(d, 2);
      clear_tiles(d + 256, 1);
      plane_d = random_plane(24'h200000, 24'hC00000, 12 * 256);
      plane_e = random_plane(24'h200000, 24'hC00000, 12 * 256);
      if (n < 2 || n == 4) begin
        set_ctrl(FUNC_ALWAYS, 0);
        void'(send(make_quad(e, 4'h6, 4'h1, plane_e), 0, 1));
        void'(send(make_quad(d, 4'h6, 4'h1, plane_d), 0, 1));
        wait_settled();
      end
      set_ctrl(FUNC_LEQUAL, 1);
      void'(send(make_quad(d, 4'h0, 4'h0, plane_d)));
      void'(send(make_quad(d, 4'h0, 4'h0, plane_d)));
      serial = send(make_quad(d, rng.range(0, 15), random_coverage(0), plane_d));
      void'(send(make_quad(e, rng.range(0, 15), n == 4 ? 4'h0 : 4'hF, plane_e)));
      void'(send(make_quad(d, rng.range(0, 15), 4'hF, plane_d)));
      wait_results();
      check_back_to_back(serial, $sformatf("first write before a tile change %0d", n));
      flush_and_check($sformatf("first write before a tile change %0d", n));
    end
  endtask

  // last returned beat of a slot fill (read tags 0 and 1)
  longint slot_fill_cycle = -1;

  always @(posedge clk)
    if (l2_rd_valid === 1'b1 && l2_rd_tag < 6'd2)
      slot_fill_cycle = cycle;

  // Tiles x and z share a slot index. A quad of z waits in the merge stage while the slot holds
  // x, so x is written back and z filled again. The quad is evaluated again over two cycles once
  // the fill ends (section "Merge pipeline" of the unit interfaces), so its pass mask comes the
  // same number of cycles after the last fill beat whether or not it was evaluated against z
  // before. Evaluated before: a quad of x and the quad of z at full rate while z holds the slot,
  // so the quad of z meets its own tile on the way in. Fresh: the quad of z is settled.
  task automatic directed_refill_evaluation();
    bit [23:0] x;
    bit [23:0] z;
    plane_t plane_x;
    plane_t plane_z;
    int serial;
    int latency[2];
    x = random_tile() & 24'hFFF0FF | 24'h000080;
    z = x + 256;
    note($sformatf("directed: evaluation after a refill, tiles %06h and %06h", x, z));
    clear_tiles(x, 1);
    clear_tiles(z, 1);
    plane_x = random_plane(24'h300000, 24'h500000, 6 * 256);
    plane_z = random_plane(24'h600000, 24'h900000, 6 * 256);
    set_ctrl(FUNC_ALWAYS, 1);
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(x, p, 4'hF, plane_x)));
    for (int p = 0; p < 16; p++)
      void'(send(make_quad(z, p, 4'hF, plane_z)));
    wait_results();
    set_ctrl(FUNC_LESS, 1);
    for (int round = 0; round < 3; round++) begin
      for (int fresh = 0; fresh < 2; fresh++) begin
        void'(send(make_quad(z, rng.range(0, 15), 4'hF, plane_z, -2, -1), 0, 1));
        void'(send(make_quad(x, rng.range(0, 15), 4'hF, plane_x, -2, -1), 0, 1));
        serial = send(make_quad(z, rng.range(0, 15), 4'hF, plane_z, -2, -1), 0, fresh);
        wait_results();
        latency[fresh] = mask_cycle_of[serial] - slot_fill_cycle;
      end
      note($sformatf("directed: refill of %06h, pass mask %0d cycles after the last fill beat (evaluated before), %0d (fresh)",
                     z, latency[0], latency[1]));
      if (latency[0] != latency[1])
        fail($sformatf("refill of %06h: pass mask %0d cycles after the last fill beat for a quad evaluated before, %0d for a fresh one",
                       z, latency[0], latency[1]));
    end
    flush_and_check("refill evaluation");
  endtask

  // A tightening that reaches its record while the record waits in the write-back register.
  // Tile t is first written in full at 0x400000, so its slot bounds are 0x4000 to 0x4000.
  // Each round: another tile of the same record index takes the record; a writer W of t
  // misses it, so the new record is 0 to 0xFFFF until W's tightening applies; k uncovered
  // quads of t keep the record open; an uncovered quad of the next tile moves it to the
  // write-back register. k runs from 0 to 12, so one round meets the tightening there.
  // Culled quads leave the tightening waiting, so the settled probe has an exact verdict:
  // cull, since it lies behind the slot bounds.
  task automatic directed_writeback_tightening();
    bit [23:0] t;
    int serial;
    t = random_tile() & 24'hFFF3FC;
    note($sformatf("directed: tightening at the write-back register, tiles %06h, %06h and %06h", t, t + 1,
                   t + 1024));
    clear_tiles(t, 2);
    clear_tiles(t + 1024, 1);
    set_ctrl(FUNC_LESS, 1);
    for (int p = 0; p < 16; p++)
      void'(send(flat_quad(t, p, 4'hF, 24'h400000)));
    wait_results();
    for (int k = 0; k <= 12; k++) begin
      void'(send(flat_quad(t + 1024, 4'h0, 4'h0, 24'h400000), 0, 1));
      // equal depths: W passes nowhere, but it is a full test with write enable set
      void'(send(flat_quad(t, k, 4'hF, 24'h400000), 0, 1));
      for (int n = 0; n < k; n++)
        void'(send(flat_quad(t, 4'h2, 4'h0, 24'h400000)));
      void'(send(flat_quad(t + 1, 4'h2, 4'h0, 24'h400000)));
      wait_results();
      serial = send(flat_quad(t, 4'h5, 4'hF, 24'h500000), 0, 1);
      wait_results();
      if (verdict_of[serial] != VERDICT_CULL)
        fail($sformatf("round %0d: probe of tile %06h behind its slot bounds: verdict %s, not cull", k, t,
                       verdict_name(verdict_of[serial])));
    end
  endtask

  // Sequence numbers 16,384 writers apart. A culled quad that misses makes the record of
  // tile t (0 to 0xFFFF) with the counter's value S. After 16,384 writers to another tile, a
  // quad of t that cannot write is merged and sends a tightening with S + 16,384, which
  // differs from S in bit 14 and must not apply. The probe then stays a full test.
  task automatic directed_sequence_wrap();
    bit [23:0] t;
    int serial;
    int first;
    longint start;
    t = random_tile() & 24'hFFF3FC;
    note($sformatf("directed: 16384 writers between a record and its tightening, tiles %06h, %06h, %06h", t,
                   t + 2, t + 1024));
    clear_tiles(t, 3);
    clear_tiles(t + 1024, 1);
    set_ctrl(FUNC_LESS, 1);
    void'(send(flat_quad(t + 1024, 4'h0, 4'h0, 24'h500000), 0, 1));
    void'(send(flat_quad(t, 4'h0, 4'h0, 24'h500000), 0, 1));
    wait_results();
    // writers: the first 16 write depth 0x500000, the rest are equal and pass nowhere,
    // but each is a full test with write enable set and takes a sequence number
    start = cycle;
    first = next_serial;
    for (int n = 0; n < 16384; n++)
      void'(send(flat_quad(t + 2, n % 16, 4'hF, 24'h500000)));
    wait_results();
    for (int s = first; s < first + 16384; s++)
      if (verdict_of[s] == VERDICT_CULL) begin
        fail($sformatf("bench error: writer %0d was culled", s));
        break;
      end
    note($sformatf("directed: 16384 writers in %0d cycles", cycle - start));
    set_ctrl(FUNC_LESS, 0);
    void'(send(flat_quad(t, 4'h5, 4'hF, 24'h500000), 0, 1));
    serial = send(flat_quad(t, 4'h6, 4'hF, 24'h500000), 0, 1);
    wait_results();
    if (verdict_of[serial] != VERDICT_FULL)
      fail($sformatf("probe of tile %06h after 16384 writers: verdict %s, not full test", t,
                     verdict_name(verdict_of[serial])));
  endtask

  // A refit whose fit lands exactly on the overflowing quad's plane. The first quad writes
  // samples 16, 17, 24 and 25 under a plane 10 above and 3 a sample steeper, 3 below the fit on
  // samples 16 and 17. The second covers corner 7 and overflows. The residuals end at -3 on
  // lanes 0 and 1 of batch 4 and at 0 elsewhere, and depths from 2^23 up reach the top bits of
  // the corner fit. The flush at the end of the phase checks the L2 image of these tiles.
  task automatic directed_refit_exact(int depth00);
    bit [23:0] t;
    plane_t fitted;
    plane_t first;
    quad_t q;
    t = random_tile();
    note($sformatf("directed: exact refit of tile %06h from depth %06h", t, depth00));
    clear_tiles(t, 1);
    set_ctrl(FUNC_ALWAYS, 1);
    fitted = make_plane(depth00, 3 * 256, 2 * 256);
    first = make_plane(depth00 + 10, 6 * 256, 2 * 256);
    q = make_quad(t, 4'h4, 4'hF, first);
    for (int k = 0; k < 4; k++)
      q.depth[24*k +: 24] = plane_eval(fitted.base, fitted.dzdx, fitted.dzdy, quad_sample_x(4'h4, k),
                                       quad_sample_y(4'h4, k)) - (k < 2 ? 3 : 0);
    void'(send(q));
    void'(send(make_quad(t, 4'h3, 4'hF, fitted)));
    wait_results();
    if (model.tile_format(t) != FORMAT_PLANE || model.tiles[int'(t)].rmin != -3)
      fail("bench error: the exact refit did not leave a plane with rmin -3 in the model");
  endtask

  // A drawn tile comes back through the next slot and is refitted there, so the fit takes
  // its corner depths from the next slot's plane corners. The stored plane's corner 56 sum
  // carries across bits 13 to 16. The tile is drawn 10 below that plane, and one sample 10
  // further below overflows, so the refit fits the drawn plane.
  task automatic directed_next_slot_refit();
    bit [23:0] t;
    plane_t stored;
    plane_t drawn;
    quad_t q;
    stored = make_plane(24'h1741C7, 2 * 256, 9 * 256);
    drawn = make_plane(24'h1741BD, 2 * 256, 9 * 256);
    for (int round = 0; round < 3; round++) begin
      t = random_tile() & 24'hFFFFFE;
      note($sformatf("directed: refit after a tile change, tiles %06h and %06h", t, t + 1));
      clear_tiles(t, 2);
      set_ctrl(FUNC_ALWAYS, 1);
      for (int p = 0; p < 16; p++) begin
        q = make_quad(t, p, 4'hF, stored);
        for (int k = 0; k < 4; k++)
          q.depth[24*k +: 24] = plane_eval(drawn.base, drawn.dzdx, drawn.dzdy, quad_sample_x(p, k),
                                           quad_sample_y(p, k));
        void'(send(q));
      end
      void'(send(flat_quad(t + 1, 4'h0, 4'hF, 24'h800000)));
      wait_results();

      // other tile open, then the overflow behind it
      for (int n = 0; n <= 2 * round; n++)
        void'(send(flat_quad(t + 1, n, 4'hF, 24'h800000)));
      q = make_quad(t, 4'h5, 4'hF, stored);
      for (int k = 0; k < 4; k++)
        q.depth[24*k +: 24] = plane_eval(drawn.base, drawn.dzdx, drawn.dzdy, quad_sample_x(4'h5, k),
                                         quad_sample_y(4'h5, k)) - (k == 0 ? 10 : 0);
      void'(send(q));
      wait_results();
      if (model.tile_format(t) != FORMAT_PLANE)
        fail("bench error: the refit after a tile change did not leave a plane in the model");
    end
  endtask

  // Two tiles expanded back to back: the second spill finds the buffer dirty with the first,
  // and the first is drawn again at once. Write acknowledges are held back 80 to 100 cycles
  // so that the first tile's write-out is still pending when its depths are read again.
  task automatic directed_expanded_handover();
    bit [23:0] t;
    plane_t plane;
    t = random_tile() & 24'hFFFFFE;
    note($sformatf("directed: expanded buffer handed from tile %06h to %06h and back", t, t + 1));
    clear_tiles(t, 2);
    set_ctrl(FUNC_ALWAYS, 1);
    wait_results();
    set_l2(2, 30, 0, 1, 6, 80, 100);
    plane = make_plane(24'h400000, 256, 256);
    void'(send(make_quad(t, 4'h0, 4'hF, plane)));
    void'(send(flat_quad(t, 4'hF, 4'hF, 24'h500000)));
    wait_results();
    void'(send(make_quad(t + 1, 4'h0, 4'hF, plane)));
    void'(send(flat_quad(t + 1, 4'hF, 4'hF, 24'h500000)));
    void'(send(make_quad(t, 4'h5, 4'hF, plane, -3, 3)));
    wait_results();
    if (model.tile_format(t) != FORMAT_EXPANDED || model.tile_format(t + 1) != FORMAT_EXPANDED)
      fail("bench error: the handover tiles did not expand in the model");
    set_l2(2, 30, 0, 1, 6, 1, 25);
  endtask

  // resets
  task automatic background_traffic(bit [23:0] first_tile, int count, plane_t plane);
    for (int n = 0; n < count; n++)
      void'(send(make_quad(first_tile + rng.range(0, 3), rng.range(0, 15), random_coverage(3), plane, -10, 10),
                 random_gap(75)));
  endtask

  task automatic restore_config(bit [31:0] comp_base, bit [31:0] exp_base, bit [23:0] clear_depth, bit [4:0] ctrl);
    apb_write(ADDRESS_COMP_BASE, comp_base);
    apb_write(ADDRESS_EXP_BASE, exp_base);
    apb_write(ADDRESS_CLEAR_DEPTH, clear_depth);
    apb_write(ADDRESS_CTRL, ctrl);
  endtask

  task automatic phase_reset(bit [31:0] exp_base);
    bit [23:0] w;
    bit [23:0] f;
    plane_t plane;
    bit [31:0] value;
    bit error;
    bit done;
    int offsets[6];
    int apb_offsets[5];
    int accepted_before;
    w = random_tile() & 24'hFFFFF0;
    f = w + 8;
    note($sformatf("phase reset: traffic tiles %06h, fresh tiles %06h", w, f));
    set_l2(4, 60, 0, 1, 8, 2, 30);
    clear_tiles(w, 4);
    clear_tiles(f, 4);
    set_ctrl(FUNC_LEQUAL, 1);
    plane = random_plane(24'h300000, 24'hC00000, 20 * 256);

    // rst_n alone in mid-traffic; a quad waits at the port from the first cycle after
    note("reset: rst_n alone in mid-traffic");
    accepted_before = quads_accepted;
    background_traffic(w, 400, plane);
    while (quads_accepted < accepted_before + 100)
      @(posedge clk);
    core_reset(4);
    model.tiles[int'(f)] = new(f, 24'hFFFFFF);
    void'(send(make_quad(f, 0, 4'hF, make_plane(24'h600000, 300, 200))));
    wait_results();
    if (verdict_of[next_serial - 1] != VERDICT_ACCEPT)
      fail("the first quad after a core reset did not use the reset CTRL (ALWAYS)");
    apb_check(ADDRESS_STATUS, 32'h2, 32'h2);
    clear_tiles(w, 4);
    background_traffic(w, 150, plane);
    wait_results();

    // apb_presetn alone, in each cycle of an access, with quads running
    note("reset: apb_presetn alone");
    apb_offsets = '{0, 1, 2, 3, 5};
    foreach (apb_offsets[n]) begin
      background_traffic(w, 200, plane);
      wait_cycles(30);
      fork
        apb_access(0, ADDRESS_STATUS, 0, 0, value, error, done);
        begin
          repeat (apb_offsets[n] + 1)
            @(negedge pclk);
          apb_presetn = 0;
          pclk_registers_reset();
          repeat (2)
            @(negedge pclk);
          quad_hold = 1;
          repeat (2)
            @(negedge pclk);
          #0.0015;
          apb_presetn = 1;
        end
      join
      // access in the first cycle after the reset
      wait_driver_idle();
      apb(0, ADDRESS_ID, 0, value, 0, 1);
      if (value != ID_VALUE)
        fail($sformatf("ID reads %08h in the first access after apb_presetn", value));
      apb_check(ADDRESS_CTRL, 32'h1F, 32'hF);
      apb_check(ADDRESS_CLEAR_DEPTH, 32'hFF_FFFF, 32'hFF_FFFF);
      restore_config(0, exp_base, 24'hFFFFFF, 4'h9);
      quad_hold = 0;
      wait_results();
    end

    // a command keeps running through apb_presetn
    note("reset: apb_presetn during a command");
    quad_hold = 1;
    begin
      accepted_entry_t entry;
      apb_write(ADDRESS_CMD_FIRST, f + 16);
      apb_write(ADDRESS_CMD_COUNT, 300);
      entry.marker = 1;
      entry.kind = COMMAND_CLEAR;
      entry.first = f + 16;
      entry.count = 300;
      accepted_q.push_back(entry);
      apb_write(ADDRESS_CMD, COMMAND_CLEAR);
    end
    apb_reset(4);
    restore_config(0, exp_base, 24'hFFFFFF, 4'h9);
    do
      apb_read(ADDRESS_STATUS, value);
    while (value[0]);
    while (writes.size() > 0)
      @(posedge clk);
    quad_hold = 0;

    // rst_n alone in each cycle of an APB access
    note("reset: rst_n during APB accesses");
    offsets = '{0, 3, 7, 12, 18, 26};
    foreach (offsets[n]) begin
      wait_results();
      fork
        begin
          apb_access(0, ADDRESS_ID, 0, 0, value, error, done);
          if (!done || value != ID_VALUE || error)
            fail($sformatf("ID read across a core reset: done %0d, value %08h, pslverr %0d", done, value, error));
        end
        begin
          wait_cycles(offsets[n] + 1);
          core_reset(4);
        end
      join
      copies_load();
    end
    wait_cycles(300);
    apb_check(ADDRESS_CTRL, 32'h1F, 32'h9);

    // both resets together in mid-traffic, overlapping for 4 pclk cycles
    note("reset: both resets");
    clear_tiles(w, 4);
    model.tiles[int'(f + 1)] = new(f + 1, 24'hFFFFFF);
    accepted_before = quads_accepted;
    background_traffic(w, 300, plane);
    while (quads_accepted < accepted_before + 100)
      @(posedge clk);
    fork
      core_reset(90);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #0.0015;
        apb_presetn = 0;
        pclk_registers_reset();
        repeat (4)
          @(negedge pclk);
        #0.0015;
        apb_presetn = 1;
        // access in the first cycle after apb_presetn; it waits for the core reset
        apb_access(0, ADDRESS_ID, 0, 1, value, error, done);
        if (!done || value != ID_VALUE)
          fail($sformatf("ID read after both resets: done %0d, value %08h", done, value));
      end
    join
    model.tiles[int'(f + 1)] = new(f + 1, 24'hFFFFFF);
    void'(send(make_quad(f + 1, 5, 4'hF, make_plane(24'h500000, 100, 100))));
    wait_results();
    copies_load();
    restore_config(0, exp_base, 24'hFFFFFF, 4'h9);
    clear_tiles(w, 4);
    background_traffic(w, 200, plane);
    wait_results();
    flush_and_check("reset");
  endtask

  // hierarchical-Z disable
  bit [23:0] probe_tiles[$];
  int probe_centers[$];

  function automatic void expect_verdict(int serial, int verdict, string where);
    if (!verdict_of.exists(serial))
      fail($sformatf("%s: quad %0d has no verdict", where, serial));
    else if (verdict_of[serial] != verdict)
      fail($sformatf("%s: quad %0d verdict %s, expected %s", where, serial, verdict_name(verdict_of[serial]),
                     verdict_name(verdict)));
  endfunction

  function automatic void add_probe_tile(bit [23:0] tile, int center);
    probe_tiles.push_back(tile);
    probe_centers.push_back(center);
  endfunction

  // a flat quad well behind, just behind, on, just in front of or well in front of a tile
  function automatic quad_t disable_probe();
    int n;
    int offset;
    n = rng.range(0, probe_tiles.size() - 1);
    case (rng.range(0, 4))
      0: offset = -24'h40000;
      1: offset = -24'h180;
      2: offset = 0;
      3: offset = 24'h180;
      default: offset = 24'h40000;
    endcase
    return flat_quad(probe_tiles[n], rng.range(0, 15), random_coverage(10),
                     clamp_depth(probe_centers[n] + offset + rng.range(-64, 64)));
  endfunction

  task automatic send_probes(int count, int settled_percent = 0);
    for (int n = 0; n < count; n++)
      void'(send(disable_probe(), rng.chance(80) ? 0 : rng.range(1, 3), rng.chance(settled_percent)));
  endtask

  // A CTRL write that changes bit 4 alone while probes keep the port busy. Quads accepted
  // during the access may meet either value, those accepted after apb_pready the new one.
  task automatic stream_hz_disable(bit value);
    bit [31:0] unused;
    bit error;
    bit done;
    bit finished;
    int window;
    if (copy_ctrl != pclk_ctrl[4:0] || pclk_ctrl[4] == value)
      fail("bench error: the stream write must change CTRL bit 4 alone");
    finished = 0;
    fork
      while (!finished) begin
        if (send_q.size() < 3)
          void'(send(disable_probe(), rng.chance(85) ? 0 : rng.range(1, 2)));
        @(posedge clk);
      end
      begin
        wait_cycles(rng.range(4, 40));
        @(negedge pclk);
        window = hz_window_open(value);
        pclk_ctrl[4] = value;
        apb_access(1, ADDRESS_CTRL, pclk_ctrl, 1, unused, error, done);
        if (!done || error)
          fail($sformatf("CTRL write in mid-traffic: done %0d, pslverr %0d", done, error));
        hz_window_close();
        wait_cycles(rng.range(10, 30));
        finished = 1;
      end
    join
  endtask

  // the windows must hold quads accepted after apb_pready, in each window or in all together
  function automatic void check_windows(int first_window, int last_window, string where, bit each_window);
    int free;
    int full;
    int after;
    int windows_after;
    free = 0;
    full = 0;
    after = 0;
    windows_after = 0;
    for (int w = first_window; w <= last_window; w++) begin
      if (each_window && hz_window_after[w] == 0)
        fail($sformatf("bench error: %s: no quad was accepted between apb_pready and the end of window %0d",
                       where, w));
      free += hz_window_free[w];
      full += hz_window_free_full[w];
      after += hz_window_after[w];
      if (hz_window_after[w] > 0)
        windows_after++;
    end
    note($sformatf("%s: %0d windows, %0d quads inside the accesses (%0d full test), %0d after apb_pready in %0d windows",
                   where, last_window - first_window + 1, free, full, after, windows_after));
    if (after == 0)
      fail($sformatf("bench error: %s: no quad was accepted between apb_pready and the end of a window", where));
  endfunction

  task automatic phase_hz_disable();
    bit [23:0] first_tile;
    bit [23:0] p;
    bit [23:0] e;
    bit [23:0] c;
    bit [23:0] m;
    bit [23:0] s;
    bit [23:0] u;
    bit [23:0] target;
    bit [23:0] tiles[$];
    int order[8];
    int serial;
    int first_window;
    bit value;

    first_tile = random_tile() & 24'hFFF3F0;
    p = first_tile;
    e = first_tile + 4;
    c = first_tile + 6;
    m = first_tile + 8;
    s = first_tile + 9;
    u = first_tile + 10;
    note($sformatf("phase hz_disable: plane tiles %06h, expanded %06h, clear %06h, record pairs %06h and %06h",
                   p, e, c, m, s));
    set_l2(2, 30, 0, 1, 6, 1, 25);

    // registers
    apb_check(ADDRESS_ID, 32'hFFFF_FFFF, ID_VALUE);
    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, pclk_ctrl);
    set_ctrl(FUNC_LESS, 1, 1);
    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h19);
    set_ctrl(FUNC_GEQUAL, 0, 1);
    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h16);
    set_ctrl(FUNC_GEQUAL, 0, 0);
    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h6);

    // m and m + 1024 share a record and a slot index, as do s and s + 1024
    preload_expanded(e, 24'h400000, 24'h420000);
    preload_expanded(e + 1, 24'h400000, 24'h420000);
    command(COMMAND_REBUILD, e, 2);
    clear_tiles(p, 4);
    clear_tiles(c, 5);
    clear_tiles(m + 1024, 2);
    set_ctrl(FUNC_ALWAYS, 1);
    for (int t = 0; t < 4; t++)
      for (int q = 0; q < 16; q++)
        void'(send(flat_quad(p + t, q, 4'hF, 24'h300000 + t * 24'h200000)));
    for (int q = 0; q < 16; q++) begin
      void'(send(flat_quad(m, q, 4'hF, 24'h600000)));
      void'(send(flat_quad(m + 1024, q, 4'hF, 24'h680000)));
    end
    wait_settled();
    probe_tiles.delete();
    probe_centers.delete();
    for (int t = 0; t < 4; t++)
      add_probe_tile(p + t, 24'h300000 + t * 24'h200000);
    add_probe_tile(e, 24'h410000);
    add_probe_tile(c, 24'hFFFFFF);
    add_probe_tile(m, 24'h600000);
    add_probe_tile(m + 1024, 24'h680000);

    // every function with the bit set and clear, write enable on and off
    order = '{0, 1, 2, 3, 4, 5, 6, 7};
    shuffle(order);
    foreach (order[f]) begin
      for (int w = 0; w < 2; w++) begin
        set_ctrl(order[f], w, 1);
        send_probes(10, 30);
        set_ctrl(order[f], w, 0);
        send_probes(10, 30);
      end
    end
    wait_results();

    // the bit set and cleared with the port busy
    first_window = hz_windows;
    value = 0;
    foreach (order[f]) begin
      set_ctrl(order[f], f % 2, value);
      send_probes(16);
      for (int n = 0; n < 2; n++) begin
        stream_hz_disable(!value);
        value = !value;
        apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, pclk_ctrl);
        send_probes(16);
        wait_cycles(rng.range(0, 20));
      end
      send_probes(4, 100);
    end
    wait_results();
    check_windows(first_window, hz_windows - 1, "hz_disable", 0);

    // expanded tiles: a writer that passes nowhere still widens the record
    set_ctrl(FUNC_LESS, 1, 1);
    void'(send(flat_quad(e, 5, 4'hF, 24'h800000), 0, 1));
    set_ctrl(FUNC_LESS, 0, 1);
    void'(send(flat_quad(e + 1, 5, 4'hF, 24'h800000), 0, 1));
    set_ctrl(FUNC_LESS, 0, 0);
    serial = send(flat_quad(e, 6, 4'hF, 24'h600000), 0, 1);
    void'(send(flat_quad(e + 1, 6, 4'hF, 24'h600000), 0, 1));
    wait_results();
    expect_verdict(serial, VERDICT_FULL, "LESS behind an expanded tile widened with the bit set");
    expect_verdict(serial + 1, VERDICT_CULL, "LESS behind an expanded tile with no writer");
    set_ctrl(FUNC_GREATER, 1, 1);
    void'(send(flat_quad(e + 1, 7, 4'hF, 24'h100000), 0, 1));
    set_ctrl(FUNC_NEVER, 1, 1);
    void'(send(flat_quad(e + 1, 8, 4'h9, 24'hA00000), 0, 1));
    void'(send(flat_quad(e, 8, 4'h0, 24'hA00000), 0, 1));
    set_ctrl(FUNC_GREATER, 0, 0);
    serial = send(flat_quad(e + 1, 9, 4'hF, 24'h200000), 0, 1);
    void'(send(flat_quad(e, 9, 4'hF, 24'h200000), 0, 1));
    set_ctrl(FUNC_LESS, 0, 0);
    void'(send(flat_quad(e + 1, 10, 4'hF, 24'h900000), 0, 1));
    void'(send(flat_quad(e, 10, 4'hF, 24'h900000), 0, 1));
    wait_results();
    expect_verdict(serial, VERDICT_FULL, "GREATER in front of an expanded tile widened with the bit set");
    expect_verdict(serial + 1, VERDICT_CULL, "GREATER in front of an expanded tile");
    expect_verdict(serial + 2, VERDICT_FULL, "LESS behind an expanded tile widened by NEVER");
    expect_verdict(serial + 3, VERDICT_CULL, "LESS behind an expanded tile after an uncovered writer");

    // An uncovered writer with the bit set moves the sequence counter: the tightening of a
    // later quad of s then misses the record that a culled quad made, and the probe stays a
    // full test. With write enable off the counter stays and the tightening applies.
    for (int round = 0; round < 2; round++) begin
      target = round == 0 ? s : s + 1024;
      set_ctrl(FUNC_LESS, 1, 0);
      void'(send(flat_quad(target, 0, 4'h0, 24'h500000), 0, 1));
      set_ctrl(FUNC_LESS, round == 0, 1);
      void'(send(flat_quad(u, 0, 4'h0, 24'h500000), 0, 1));
      set_ctrl(FUNC_LESS, 0, 0);
      void'(send(flat_quad(target, 3, 4'hF, 24'h500000), 0, 1));
      wait_results();
      serial = send(flat_quad(target, 5, 4'hF, 24'h500000), 0, 1);
      wait_results();
      expect_verdict(serial, round == 0 ? VERDICT_FULL : VERDICT_ACCEPT,
                     $sformatf("probe of %06h after an uncovered quad with the bit set, write enable %0d", target,
                               round == 0));
    end

    // An uncovered quad with the bit set that misses makes the record, is merged and sends
    // the slot bounds, so the probe in front is accepted. With the bit clear it is culled
    // and the record stays 0 to 0xFFFF. The probes have drawn on m, so it is cleared and
    // drawn flat again first.
    clear_tiles(m, 1);
    clear_tiles(m + 1024, 1);
    set_ctrl(FUNC_ALWAYS, 1);
    for (int q = 0; q < 16; q++) begin
      void'(send(flat_quad(m, q, 4'hF, 24'h600000)));
      void'(send(flat_quad(m + 1024, q, 4'hF, 24'h680000)));
    end
    wait_settled();
    for (int round = 0; round < 3; round++) begin
      target = round == 1 ? m + 1024 : m;
      set_ctrl(FUNC_LESS, round == 1, round < 2);
      void'(send(flat_quad(target, 2, 4'h0, 24'h100000), 0, 1));
      set_ctrl(FUNC_LESS, 0, 0);
      serial = send(flat_quad(target, 4, 4'hF, round == 1 ? 24'h600000 : 24'h500000), 0, 1);
      wait_results();
      expect_verdict(serial, round < 2 ? VERDICT_ACCEPT : VERDICT_FULL,
                     $sformatf("probe of %06h after an uncovered miss, bit %0d", target, round < 2));
    end

    // mixed traffic with the bit in some blocks
    working_set(tiles, (random_tile() & 24'hFFF000) + 24'h10);
    clear_tiles(tiles[0], 6);
    clear_tiles(tiles[6], 2);
    clear_tiles(tiles[8], 1);
    clear_tiles(tiles[9], 1);
    clear_tiles(tiles[10], 1);
    random_traffic(tiles, 400, 6, 1, 40);
    set_ctrl(FUNC_LEQUAL, 1, 0);
    flush_and_check("hz_disable");

    hz_disable_extremes(first_tile + 12, 0);
    hz_disable_extremes(first_tile + 12, 24'hFFFFFF);
  endtask

  // Records at the ends of the depth range: cleared tiles with CLEAR_DEPTH 0 or 0xFFFFFF,
  // met by every function at depths 0, 0xFFFFFF and between, first with the bit clear and
  // then set. Tile z + 1 is cleared again for each function and hits its record, while z and
  // z + 1024 take the record from each other.
  task automatic hz_disable_extremes(bit [23:0] z, bit [23:0] clear_depth);
    int depths[6];
    bit [3:0] coverage;
    note($sformatf("hz_disable: CLEAR_DEPTH %06h, tiles %06h and %06h", clear_depth, z, z + 1024));
    depths = '{0, 24'hFF, 24'h100, 24'h7FFFFF, 24'hFFFF00, 24'hFFFFFF};
    apb_write(ADDRESS_CLEAR_DEPTH, clear_depth);
    clear_tiles(z, 1);
    clear_tiles(z + 1024, 1);
    for (int f = 0; f < 8; f++) begin
      clear_tiles(z + 1, 1);
      for (int bit_value = 0; bit_value < 2; bit_value++) begin
        set_ctrl(f, rng.chance(50), bit_value);
        for (int n = 0; n < 6; n++) begin
          case (n % 3)
            0: coverage = 0;
            1: coverage = 4'hF;
            default: coverage = rng.range(1, 14);
          endcase
          void'(send(flat_quad(z + 1, rng.range(0, 15), coverage, depths[n])));
          void'(send(flat_quad(n % 2 ? z : z + 1024, rng.range(0, 15), coverage, depths[5 - n])));
        end
        wait_results();
      end
    end
    set_ctrl(FUNC_LEQUAL, 1, 0);
    flush_and_check("hz_disable extremes");
    model.forget(z);
    model.forget(z + 1);
    model.forget(z + 1024);
    apb_write(ADDRESS_CLEAR_DEPTH, 24'hFFFFFF);
  endtask

  // quads at the port during a CTRL write of bit 4, at every phase of the access
  task automatic phase_hz_disable_order();
    bit [23:0] first_tile;
    int functions[6];
    int first_window;
    bit value;
    first_tile = random_tile() & 24'hFFFFF0;
    note($sformatf("phase hz_disable_order: tiles %06h to %06h", first_tile, first_tile + 5));
    set_l2(2, 20, 0, 1, 4, 1, 15);
    preload_expanded(first_tile + 5, 24'h500000, 24'h540000);
    command(COMMAND_REBUILD, first_tile + 5, 1);
    clear_tiles(first_tile, 5);
    set_ctrl(FUNC_ALWAYS, 1);
    for (int t = 0; t < 4; t++)
      for (int q = 0; q < 16; q++)
        void'(send(flat_quad(first_tile + t, q, 4'hF, 24'h200000 + t * 24'h300000)));
    wait_settled();
    probe_tiles.delete();
    probe_centers.delete();
    for (int t = 0; t < 4; t++)
      add_probe_tile(first_tile + t, 24'h200000 + t * 24'h300000);
    add_probe_tile(first_tile + 4, 24'hFFFFFF);
    add_probe_tile(first_tile + 5, 24'h520000);

    functions = '{FUNC_LESS, FUNC_GEQUAL, FUNC_NOTEQUAL, FUNC_EQUAL, FUNC_ALWAYS, FUNC_NEVER};
    first_window = hz_windows;
    value = 0;
    for (int n = 0; n < 16; n++) begin
      set_ctrl(functions[n % 6], n >= 12, value);
      send_probes(8);
      for (int k = 0; k < 2; k++) begin
        stream_hz_disable(!value);
        value = !value;
      end
      send_probes(2, 100);
    end
    wait_results();
    check_windows(first_window, hz_windows - 1, "hz_disable_order", 0);
    set_ctrl(FUNC_LEQUAL, 1, 0);
    flush_and_check("hz_disable_order");
  endtask

  // the bit after each reset; the tiles from f are cleared first and drawn only after a reset
  task automatic phase_hz_disable_reset(bit [31:0] exp_base);
    bit [23:0] w;
    bit [23:0] f;
    plane_t plane;
    bit [31:0] value;
    bit error;
    bit done;
    bit finished;
    int window;
    int serial;
    w = random_tile() & 24'hFFFFF0;
    f = w + 8;
    note($sformatf("phase hz_disable_reset: traffic tiles %06h, fresh tiles %06h", w, f));
    set_l2(4, 40, 0, 1, 8, 2, 30);
    clear_tiles(w, 4);
    clear_tiles(f, 8);
    plane = random_plane(24'h300000, 24'hC00000, 20 * 256);

    // apb_presetn alone with the bit set and quads running. The clk copy follows at the
    // first access after the reset, so quads may meet either value until its apb_pready.
    note("hz_disable_reset: apb_presetn alone");
    set_ctrl(FUNC_ALWAYS, 1, 1);
    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h1F);
    background_traffic(w, 40, plane);
    wait_results();
    finished = 0;
    fork
      while (!finished) begin
        if (send_q.size() < 3)
          background_traffic(w, 1, plane);
        @(posedge clk);
      end
      begin
        wait_cycles(30);
        @(negedge pclk);
        #0.0015;
        window = hz_window_open(0);
        apb_presetn = 0;
        pclk_registers_reset();
        repeat (4)
          @(negedge pclk);
        #0.0015;
        apb_presetn = 1;
        apb_access(0, ADDRESS_CTRL, 0, 1, value, error, done);
        if (!done || error || value != 32'hF)
          fail($sformatf("CTRL after apb_presetn: done %0d, pslverr %0d, value %08h, expected 0000000f", done, error,
                         value));
        hz_window_close();
        wait_cycles(40);
        finished = 1;
      end
    join
    wait_results();
    check_windows(window, window, "apb_presetn", 1);
    restore_config(0, exp_base, 24'hFFFFFF, 5'h1F);
    background_traffic(w, 40, plane);
    wait_results();

    // rst_n alone: CTRL keeps bit 4, quads meet the reset copy (ALWAYS, write enable, bit 4
    // clear) until the first access loads it
    note("hz_disable_reset: rst_n alone");
    core_reset(4);
    model.tiles[int'(f)] = new(f, 24'hFFFFFF);
    model.tiles[int'(f + 1)] = new(f + 1, 24'hFFFFFF);
    serial = send(make_quad(f, 0, 4'hF, plane));
    for (int n = 0; n < 30; n++)
      void'(send(make_quad(f + n % 2, rng.range(0, 15), random_coverage(10), plane, -3, 3), random_gap(70)));
    wait_results();
    expect_verdict(serial, VERDICT_ACCEPT, "first quad after rst_n");
    finished = 0;
    fork
      while (!finished) begin
        if (send_q.size() < 3)
          void'(send(make_quad(f + rng.range(0, 1), rng.range(0, 15), random_coverage(10), plane, -3, 3)));
        @(posedge clk);
      end
      begin
        wait_cycles(10);
        @(negedge pclk);
        window = hz_window_open(1);
        apb_access(0, ADDRESS_CTRL, 0, 1, value, error, done);
        if (!done || error || value != 32'h1F)
          fail($sformatf("CTRL after rst_n: done %0d, pslverr %0d, value %08h, expected 0000001f", done, error,
                         value));
        hz_window_close();
        wait_cycles(40);
        finished = 1;
      end
    join
    wait_results();
    check_windows(window, window, "rst_n", 1);
    serial = send(make_quad(f, 5, 4'hF, plane, -3, 3));
    wait_results();
    expect_verdict(serial, VERDICT_FULL, "quad after the first access after rst_n");

    // rst_n alone with other functions in CTRL: the first access is held apart from quads
    set_ctrl(FUNC_LESS, 0, 1);
    core_reset(4);
    model.tiles[int'(f + 2)] = new(f + 2, 24'hFFFFFF);
    serial = send(make_quad(f + 2, 3, 4'hF, plane));
    for (int n = 0; n < 10; n++)
      void'(send(make_quad(f + 2, rng.range(0, 15), random_coverage(10), plane, -3, 3)));
    wait_results();
    expect_verdict(serial, VERDICT_ACCEPT, "first quad after rst_n, CTRL 00000011");
    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'h11);
    serial = send(make_quad(f + 2, 3, 4'hF, plane));
    for (int n = 0; n < 10; n++)
      void'(send(make_quad(f + 2, rng.range(0, 15), random_coverage(10), plane, -3, 3)));
    wait_results();
    expect_verdict(serial, VERDICT_FULL, "quad after the first access after rst_n, CTRL 00000011");

    // both resets with the bit set
    note("hz_disable_reset: both resets");
    set_ctrl(FUNC_ALWAYS, 1, 1);
    clear_tiles(w, 4);
    background_traffic(w, 60, plane);
    wait_results();
    fork
      core_reset(90);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #0.0015;
        apb_presetn = 0;
        pclk_registers_reset();
        repeat (4)
          @(negedge pclk);
        #0.0015;
        apb_presetn = 1;
      end
    join
    model.tiles[int'(f + 4)] = new(f + 4, 24'hFFFFFF);
    serial = send(make_quad(f + 4, 0, 4'hF, plane));
    for (int n = 0; n < 10; n++)
      void'(send(make_quad(f + 4, rng.range(0, 15), random_coverage(10), plane, -3, 3)));
    wait_results();
    expect_verdict(serial, VERDICT_ACCEPT, "first quad after both resets");
    apb_check(ADDRESS_CTRL, 32'hFFFF_FFFF, 32'hF);
    serial = send(make_quad(f + 4, 1, 4'hF, plane));
    wait_results();
    expect_verdict(serial, VERDICT_ACCEPT, "quad after the first access after both resets");
    restore_config(0, exp_base, 24'hFFFFFF, 5'h1F);
    serial = send(make_quad(f + 4, 2, 4'hF, plane));
    wait_results();
    expect_verdict(serial, VERDICT_FULL, "quad with the bit set again after both resets");
    set_ctrl(FUNC_LEQUAL, 1, 0);
    clear_tiles(w, 4);
    background_traffic(w, 100, plane);
    wait_results();
    flush_and_check("hz_disable_reset");
  endtask

  // refit after a refit
  // Five quads of one tile under GEQUAL with writes and a clear depth of 0. Quads 0 to 2 fit the
  // plane of quad 0; quad 3 overflows and refits from corners 1FF3B7, 1FF400 and 1FF376; quad 4
  // rewrites corner 0 at 1FF3C4 and overflows at samples 8 and 9. The fit after quad 4's writes
  // keeps every written sample, so the tile stays PLANE.
  localparam bit [31:0] SETTLE_BASE = 32'h9FF3C400;
  localparam bit [31:0] SETTLE_DZDX = 32'h00000892;
  localparam bit [31:0] SETTLE_DZDY = 32'hFFFFF4DC;
  localparam int SETTLE_GAP_LAST = 24;

  function automatic quad_t settle_quad(bit [23:0] tile, int n);
    quad_t q;
    q.id = 0;
    q.tile = tile;
    q.cov = 4'hF;
    q.dzdx = 32'h000008B2;
    q.dzdy = 32'hFFFFF6AE;
    case (n)
      0: begin
        q.pos = 12;
        q.depth = {24'h1FF37E, 24'h1FF376, 24'h1FF388, 24'h1FF37F};
        q.base = 32'h9FF3B6FA;
      end
      1: begin
        q.pos = 0;
        q.depth = {24'h1FF3B6, 24'h1FF3AD, 24'h1FF3BF, 24'h1FF3B7};
        q.base = 32'h9FF3B69C;
      end
      2: begin
        q.pos = 3;
        q.cov = 4'h3;
        q.depth = {24'h1FF3F8, 24'h1FF3EE, 24'h1FF400, 24'h1FF3FA};
        q.base = 32'h9FF3C355;
      end
      3: begin
        q.pos = 7;
        q.depth = {24'h1FF3E6, 24'h1FF3DB, 24'h1FF3F1, 24'h1FF3E8};
        q.base = 32'h9FF3C355;
      end
      default: begin
        q.pos = 0;
        q.depth = {24'h1FF3C8, 24'h1FF3BF, 24'h1FF3D0, 24'h1FF3C4};
        q.base = 32'h9FF3C5AF;
      end
    endcase
    return q;
  endfunction

  // first difference between a tile's L2 image after a flush and the model, or an empty string
  function automatic string image_difference(bit [23:0] tile);
    tile_state state;
    bit [511:0] actual;
    bit [511:0] expected;
    bit [511:0] difference;
    bit [31:0] address;
    int depth_actual;
    state = model.tiles[int'(tile)];
    address = copy_comp_base + 2 * tile;
    actual = {memory_read(address + 1), memory_read(address)};
    expected = state.image();
    if (actual[3:2] != expected[3:2])
      return $sformatf("header format in L2 %s, model %s (model plane %08h %08h %08h)", format_name(actual[3:2]),
                       format_name(state.format), state.base, state.dzdx, state.dzdy);
    difference = (actual ^ expected) & state.image_care();
    for (int b = 0; b < 512; b++)
      if (difference[b])
        return $sformatf("%s image bit %0d is %0d, model %0d (plane in L2 %08h %08h %08h, model %08h %08h %08h)",
                         format_name(state.format), b, actual[b], expected[b], actual[63:32], actual[95:64],
                         actual[127:96], state.base, state.dzdx, state.dzdy);
    for (int i = 0; i < 64; i++) begin
      depth_actual = image_depth(actual, tile, i, state.clear_depth);
      if (depth_actual != state.depth(i))
        return $sformatf("sample %0d depth in L2 %06h, model %06h", i, depth_actual, state.depth(i));
    end
    return "";
  endfunction

  int settle_failures[$];

  // One case on a cleared tile: quads 0 to 2 at full rate, then quad 3, then quad 4 gap cycles
  // after quad 3. Variant 0: quad 3 comes settled, about 50 cycles later. Variants 1 and 2: a
  // settled quad of the partner tile takes the slot row (variant 2 flushes first, so the tile
  // leaves clean), and quad 3 follows at once behind an uncovered quad of the tile. The
  // uncovered quad takes the tile change at the port, so quad 4 can still follow quad 3 in
  // the next cycle, and quad 3 merges as soon as the tile is filled again from L2.
  task automatic settle_case(bit [23:0] tile, int gap, int variant, string where);
    int serial;
    int refits_before;
    int accept_gap;
    longint fill_cycle;
    string difference;
    tile_state state;
    refits_before = model.refits;
    for (int n = 0; n < 3; n++)
      void'(send(settle_quad(tile, n)));
    if (variant == 0) begin
      serial = send(settle_quad(tile, 3), 50, 1);
    end else begin
      wait_results();
      if (variant == 2)
        command(COMMAND_FLUSH);
      void'(send(flat_quad(tile + 256, 5, 4'hF, 24'h1FF000 + gap), 30, 1));
      void'(send(flat_quad(tile, 0, 4'h0, 0)));
      serial = send(settle_quad(tile, 3));
    end
    void'(send(settle_quad(tile, 4), gap));
    wait_results();

    state = model.tiles[int'(tile)];
    if (model.refits - refits_before != 2 || state.format != FORMAT_PLANE || state.base != SETTLE_BASE
        || state.dzdx != SETTLE_DZDX || state.dzdy != SETTLE_DZDY)
      fail($sformatf("bench error: %s gap %0d: the model made %0d refits and ends %s %08h %08h %08h", where, gap,
                     model.refits - refits_before, format_name(state.format), state.base, state.dzdx, state.dzdy));
    accept_gap = -1;
    if (accept_cycle_of.exists(serial) && accept_cycle_of.exists(serial + 1))
      accept_gap = accept_cycle_of[serial + 1] - accept_cycle_of[serial] - 1;
    if (accept_gap != gap)
      fail($sformatf("bench error: %s gap %0d: quad 4 was accepted %0d cycles after quad 3", where, gap,
                     accept_gap + 1));
    fill_cycle = compressed_read_cycle_of.exists(tile) ? compressed_read_cycle_of[tile] : -1;
    if (variant > 0 && !(fill_cycle > accept_cycle_of[serial - 2] && fill_cycle < mask_cycle_of[serial]))
      fail($sformatf("bench error: %s gap %0d: the tile was not filled again between the partner's quad and quad 3's pass mask",
                     where, gap));

    command(COMMAND_FLUSH);
    wait_results();
    difference = image_difference(tile);
    if (variant > 0)
      note($sformatf("%s gap %0d tile %06h: quad 3's pass mask %0d cycles after the last fill beat: %s", where, gap,
                     tile, mask_cycle_of[serial] - fill_cycle, difference == "" ? "as the model" : difference));
    else
      note($sformatf("%s gap %0d tile %06h: %s", where, gap, tile, difference == "" ? "as the model" : difference));
    if (difference != "")
      settle_failures.push_back(gap);
  endtask

  // one case for each gap from 0 to SETTLE_GAP_LAST, each on its own tile
  task automatic settle_sweep(bit [23:0] first_tile, int variant, string where);
    string gaps;
    settle_failures.delete();
    for (int gap = 0; gap <= SETTLE_GAP_LAST; gap++)
      settle_case(first_tile + gap, gap, variant, where);
    gaps = "";
    foreach (settle_failures[n])
      gaps = {gaps, $sformatf(" %0d", settle_failures[n])};
    if (settle_failures.size() > 0)
      fail($sformatf("%s: the flushed L2 image differs from the model at gaps%s (of 0 to %0d)", where, gaps,
                     SETTLE_GAP_LAST));
    else
      note($sformatf("%s: the flushed L2 image matches the model at every gap from 0 to %0d", where,
                     SETTLE_GAP_LAST));
  endtask

  task automatic phase_refit_settle();
    bit [23:0] first_tile;
    bit [31:0] config_value;
    first_tile = random_tile() & 24'hFFFF00;
    apb_read(ADDRESS_CONFIG, config_value);
    note($sformatf("phase refit_settle: %0d refit lanes, tiles from %06h, partner tiles from %06h",
                   config_value[4:0], first_tile, first_tile + 256));
    set_l2(2, 30, 0, 1, 6, 1, 25);
    apb_write(ADDRESS_CLEAR_DEPTH, 0);
    set_ctrl(FUNC_GEQUAL, 1);
    clear_tiles(first_tile, 128);
    clear_tiles(first_tile + 256, 128);
    settle_sweep(first_tile, 0, "refit_settle in the open slot");
    settle_sweep(first_tile + 32, 1, "refit_settle after a dirty eviction and a fill");
    settle_sweep(first_tile + 64, 2, "refit_settle after a flush, a clean eviction and a fill");
    flush_and_check("refit_settle");
    apb_write(ADDRESS_CLEAR_DEPTH, 24'hFFFFFF);
  endtask

  // q_ready at a core reset
  // From the edge after E, the first edge that samples rst_n low, up to and including the edge
  // that samples it high again, the unit's registers are in reset, so q_ready must be low there.
  bit reset_ready_check = 0;
  bit reset_sampled_low = 0;
  longint reset_edge_cycle = -1;
  int reset_valid_rounds = 0;
  int reset_ready_runs[2] = '{8, 2};

  always @(posedge clk) begin
    if (reset_ready_check && reset_sampled_low) begin
      if (q_ready === 1'b1 && q_valid === 1'b1)
        fail($sformatf("reset_ready: q_valid and q_ready high at edge E+%0d (cycle %0d), a handshake while the logic is in reset; edge E (cycle %0d) sampled rst_n low",
                       cycle - reset_edge_cycle, cycle, reset_edge_cycle));
      else if (q_ready === 1'b1)
        fail($sformatf("reset_ready: q_ready high at edge E+%0d (cycle %0d); edge E (cycle %0d) sampled rst_n low",
                       cycle - reset_edge_cycle, cycle, reset_edge_cycle));
      if (cycle == reset_edge_cycle + 1 && q_valid === 1'b1)
        reset_valid_rounds++;
    end
    if (!rst_n && !reset_sampled_low)
      reset_edge_cycle = cycle;
    reset_sampled_low = !rst_n;
  end

  // A back-to-back stream over four resident tiles, run quads to a tile, with rst_n low for 4
  // cycles from offset cycles after its first acceptance; then traffic again.
  task automatic reset_ready_round(bit [23:0] w, plane_t plane, int run, int offset);
    int first;
    int last;
    int verdicts;
    int masks;
    set_ctrl(FUNC_LEQUAL, 1);
    clear_tiles(w, 4);
    for (int t = 0; t < 4; t++)
      void'(send(make_quad(w + t, 0, 4'hF, plane)));
    wait_results();

    // stream, reset
    first = next_serial;
    for (int n = 0; n < 96; n++)
      last = send(make_quad(w + (n / run) % 4, rng.range(0, 15), 4'hF, plane, -3, 3));
    while (!accept_cycle_of.exists(first))
      @(posedge clk);
    wait_cycles(offset);
    core_reset(4);
    wait_results();
    wait_cycles(300);
    for (int s = first; s <= last; s++) begin
      if (!accept_cycle_of.exists(s))
        continue;
      verdicts = verdict_count_of.exists(s) ? verdict_count_of[s] : 0;
      masks = mask_count_of.exists(s) ? mask_count_of[s] : 0;
      if (accept_cycle_of[s] > reset_edge_cycle)
        fail($sformatf("bench error: reset_ready: quad %0d counted as accepted at cycle %0d, after edge E (cycle %0d)", s,
                       accept_cycle_of[s], reset_edge_cycle));
      if (verdicts > 1 || masks > 1)
        fail($sformatf("reset_ready: quad %0d accepted at cycle %0d, before the reset at cycle %0d, got %0d verdicts and %0d pass masks",
                       s, accept_cycle_of[s], reset_edge_cycle, verdicts, masks));
    end

    // traffic after the reset
    set_ctrl(FUNC_LEQUAL, 1);
    clear_tiles(w, 4);
    first = next_serial;
    for (int n = 0; n < 24; n++)
      last = send(make_quad(w + (n / run) % 4, rng.range(0, 15), 4'hF, plane, -3, 3));
    wait_results();
    for (int s = first; s <= last; s++) begin
      verdicts = verdict_count_of.exists(s) ? verdict_count_of[s] : 0;
      masks = mask_count_of.exists(s) ? mask_count_of[s] : 0;
      if (!accept_cycle_of.exists(s))
        fail($sformatf("reset_ready: quad %0d after the reset at cycle %0d was not accepted", s, reset_edge_cycle));
      else if (verdicts != 1 || masks != 1)
        fail($sformatf("reset_ready: quad %0d accepted at cycle %0d, after the reset at cycle %0d, got %0d verdicts and %0d pass masks",
                       s, accept_cycle_of[s], reset_edge_cycle, verdicts, masks));
    end
  endtask

  task automatic phase_reset_ready();
    bit [23:0] w;
    plane_t plane;
    int rounds;
    w = random_tile() & 24'hFFFFF0;
    note($sformatf("phase reset_ready: tiles %06h to %06h", w, w + 3));
    set_l2(2, 30, 0, 1, 6, 1, 25);
    plane = random_plane(24'h300000, 24'hC00000, 8 * 256);
    reset_ready_check = 1;
    reset_valid_rounds = 0;
    rounds = 0;
    foreach (reset_ready_runs[pass])
      for (int offset = 0; offset < 32; offset++) begin
        reset_ready_round(w, plane, reset_ready_runs[pass], offset);
        rounds++;
      end
    reset_ready_check = 0;
    note($sformatf("reset_ready: %0d core resets, q_valid high at edge E+1 in %0d", rounds, reset_valid_rounds));
    if (reset_valid_rounds == 0)
      fail("bench error: reset_ready: no reset met a quad waiting at the port");
    flush_and_check("reset_ready");
  endtask

  // run selection
  bit [31:0] run_comp_base;
  bit [31:0] run_exp_base;

  // +test may list several tests, separated by commas, which run after one start in the order
  // of the code below. The first one seeds the stimulus, so a listed test that leads keeps its
  // stimulus.
  string test_names[$];

  function automatic bit test_listed(string name);
    foreach (test_names[n])
      if (test_names[n] == name)
        return 1;
    return 0;
  endfunction

  initial begin
    int seed;
    longint watchdog_cycles;
    string list;
    int start;
    seed = 1;
    list = test_name;
    void'($value$plusargs("test=%s", list));
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    test_name = test_names[0];
    foreach (test_names[n])
      if (!(test_names[n] inside {"hit", "change", "refit", "rebuild", "random", "commands", "reset", "bounds",
                                  "workload", "directed", "hz_disable", "hz_disable_order", "hz_disable_reset",
                                  "refit_settle", "reset_ready"}))
        fatal($sformatf("no test named %s", test_names[n]));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = new(seed * 1000003 + test_name.len() * 7919 + test_name.getc(0));
    model = new();
    pclk_registers_reset();
    copies_reset();
    // crossbar buffer depths, as credits after each reset
    if (test_name == "random") begin
      l2_read_depth = rng.range(1, 16);
      l2_write_depth = rng.range(1, 16);
    end
    if (test_name == "rebuild") begin
      l2_read_depth = 16;
      l2_write_depth = 16;
    end
    l2_reset();
    run_comp_base = random_comp_base();
    run_exp_base = random_exp_base();
    // a core reset alone leaves the clk copy of COMP_BASE at 0 until the next access
    foreach (test_names[n])
      if (test_names[n] == "reset" || test_names[n] == "hz_disable_reset" || test_names[n] == "reset_ready")
        run_comp_base = 0;
    // compressed areas above 2^30 in the directed run, clear of every expanded area
    if (test_name == "directed")
      run_comp_base = run_comp_base | 32'h6000_0000;
    note($sformatf("test %s seed %0d: COMP_BASE %08h EXP_BASE %08h, L2 depths %0d read, %0d write", list, seed,
                   run_comp_base, run_exp_base, l2_read_depth, l2_write_depth));
    start_run(run_comp_base, run_exp_base, test_name == "refit" ? 24'hFFFF00 : 24'hFFFFFF);
    if (test_listed("hit"))
      phase_hit();
    if (test_listed("change"))
      phase_change();
    if (test_listed("refit"))
      phase_refit();
    if (test_listed("rebuild"))
      phase_rebuild();
    if (test_listed("random")) begin
      set_l2(1, 60, 0, 1, 10, 1, 40);
      phase_random();
      phase_random();
    end
    if (test_listed("commands"))
      phase_commands();
    if (test_listed("reset"))
      phase_reset(run_exp_base);
    if (test_listed("bounds"))
      phase_bounds();
    if (test_listed("workload"))
      phase_workload();
    if (test_listed("directed"))
      phase_directed();
    if (test_listed("hz_disable"))
      phase_hz_disable();
    if (test_listed("hz_disable_order"))
      phase_hz_disable_order();
    if (test_listed("hz_disable_reset"))
      phase_hz_disable_reset(run_exp_base);
    if (test_listed("refit_settle"))
      phase_refit_settle();
    if (test_listed("reset_ready"))
      phase_reset_ready();
    wait_results();
    note($sformatf("%0d quads, %0d exact verdicts, %0d culls, %0d accepts, %0d L2 reads, %0d L2 writes, %0d APB accesses",
                   quads_accepted, exact_verdicts, culls_seen, accepts_seen, l2_reads_total, l2_writes_total,
                   apb_accesses));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(400_000);
    $display("BENCH FAIL watchdog: run did not finish in 400 us of simulated time (cycle %0d, %0d quads waiting, presenting %0d, hold %0d, q_ready %0d, %0d results pending, APB in flight %0d)",
             cycle, send_q.size(), presenting, quad_hold, q_ready, accepted_q.size() + mask_q.size(), apb_in_flight);
    $finish;
  end

endmodule
