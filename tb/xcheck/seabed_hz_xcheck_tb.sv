// seabed_hz X-check bench for Icarus Verilog (-g2012, four-state).
//
// Sequence:
//   1. Every input except clk and pclk starts at X, for 20 ns. clk and pclk
//      run, or with +stop_clocks stay at 0.
//   2. Inputs go to idle values and both resets are asserted together (with
//      +stop_clocks, then both clocks start).
//   3. Both resets are held for the minimum reset length (Seabed-HZ
//      interface, section "Reset of one clock domain"): the two resets
//      overlap for 4 pclk cycles (40 ns), which also covers the 4 clk cycles
//      that rst_n needs on its own.
//   4. Both resets are released. In every clk cycle from the first cycle
//      after the release, for CHECK_CYCLES cycles, each control output must
//      be 0 or 1. The window covers the reset sweep (256 clk cycles, Seabed-HZ
//      specification, section "Reset") and idle time after it.
//   5. One APB read of STATUS starts right after the release (during the
//      reset sweep) and one after the sweep. apb_prdata and apb_pslverr must
//      be known when apb_pready is high.
//   6. From the release, the L2 side returns 8 read credits and 16 write
//      credits, one pulse each. No quad and no command is sent, so the unit
//      makes no L2 request.
//
// Control outputs checked in every cycle (the one-bit outputs of Seabed-HZ
// interface, sections "Quad port", "Result port", "L2 read channel",
// "L2 write channel" and "APB", plus scan_out):
//   q_ready, r_hz_valid, r_pm_valid, l2_rq_valid, l2_wr_valid, apb_pready,
//   apb_pslverr, scan_out[15:0].
// The port list has no interrupt or status output. The credits
// (l2_rq_credit, l2_wr_credit) and the write acknowledge (l2_wr_ack) are
// inputs; the bench drives them and does not check them. scan_out is not in
// Seabed-HZ interface; it is a top-level output and is checked.
//
// Data outputs may be X while their valid is low. They are checked only in a
// cycle in which their valid is 1:
//   r_hz_id, r_hz_verdict    with r_hz_valid
//   r_pm_id, r_pm_mask       with r_pm_valid
//   l2_rq_addr, l2_rq_tag    with l2_rq_valid
//   l2_wr_addr, l2_wr_data   with l2_wr_valid
//   apb_prdata               with apb_pready
//
// Plusargs:
//   +stop_clocks  holds clk and pclk at 0 while the inputs are X, so that
//            every register enters reset at X. With running clocks, an
//            "if" on an X reset takes its else branch and a "case" on an X
//            state takes its default, which can give a register a known
//            value before reset and hide a missing reset.
//   +data_x  keeps the payload inputs at X while their valid is low
//            (q_* payload while q_valid is 0, l2_rd_tag and l2_rd_data while
//            l2_rd_valid is 0, APB address, write data and direction while
//            apb_psel is 0), instead of driving them to 0.
//
// Output: one line per failing output with the time of its first and last
// unknown cycle, then a last line "XCHECK PASS" or "XCHECK FAIL". A fail ends
// with $fatal, so vvp exits with a non-zero code.

`timescale 1ns/1ps

module seabed_hz_xcheck_tb;

  // clk-cycle count of the check window after reset
  localparam integer CHECK_CYCLES = 3000;
  // clk cycle of the window at which the second STATUS read starts
  localparam integer SECOND_READ_CYCLE = 1500;
  // pclk cycles allowed for one APB access to complete
  localparam integer APB_TIMEOUT_PCLK = 100;
  // reset overlap of both domains, in pclk cycles (interface specification)
  localparam integer RESET_PCLK_CYCLES = 4;

  // number of checked entries: 8 control outputs, 5 qualified data groups,
  // 1 APB read data entry and 1 APB time-out entry
  localparam integer N_CHECKS = 15;

  // clocks: clk 0.889 ns, pclk 10 ns, asynchronous to each other
  // rising edges happen only while clocks_on is 1
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg clocks_on = 1'b0;

  always begin
    #0.444 if (clocks_on) clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  // pclk starts with an offset that is not a multiple of the clk period
  initial begin
    #1.237;
    forever begin
      #5.0 if (clocks_on) pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // inputs, all X at time 0
  reg          rst_n;
  reg          apb_presetn;
  reg          q_valid;
  reg  [7:0]   q_id;
  reg  [23:0]  q_tile;
  reg  [3:0]   q_pos;
  reg  [3:0]   q_cov;
  reg  [95:0]  q_depth;
  reg  [31:0]  q_base;
  reg  [31:0]  q_dzdx;
  reg  [31:0]  q_dzdy;
  reg          l2_rq_credit;
  reg          l2_rd_valid;
  reg  [5:0]   l2_rd_tag;
  reg  [255:0] l2_rd_data;
  reg          l2_wr_credit;
  reg          l2_wr_ack;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg          scan_en;
  reg  [15:0]  scan_in;

  // outputs
  wire         q_ready;
  wire         r_hz_valid;
  wire [7:0]   r_hz_id;
  wire [1:0]   r_hz_verdict;
  wire         r_pm_valid;
  wire [7:0]   r_pm_id;
  wire [3:0]   r_pm_mask;
  wire         l2_rq_valid;
  wire [31:0]  l2_rq_addr;
  wire [5:0]   l2_rq_tag;
  wire         l2_wr_valid;
  wire [31:0]  l2_wr_addr;
  wire [255:0] l2_wr_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  seabed_hz #(
    .REFIT_LANES (4)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .apb_presetn  (apb_presetn),
    .q_valid      (q_valid),
    .q_ready      (q_ready),
    .q_id         (q_id),
    .q_tile       (q_tile),
    .q_pos        (q_pos),
    .q_cov        (q_cov),
    .q_depth      (q_depth),
    .q_base       (q_base),
    .q_dzdx       (q_dzdx),
    .q_dzdy       (q_dzdy),
    .r_hz_valid   (r_hz_valid),
    .r_hz_id      (r_hz_id),
    .r_hz_verdict (r_hz_verdict),
    .r_pm_valid   (r_pm_valid),
    .r_pm_id      (r_pm_id),
    .r_pm_mask    (r_pm_mask),
    .l2_rq_valid  (l2_rq_valid),
    .l2_rq_addr   (l2_rq_addr),
    .l2_rq_tag    (l2_rq_tag),
    .l2_rq_credit (l2_rq_credit),
    .l2_rd_valid  (l2_rd_valid),
    .l2_rd_tag    (l2_rd_tag),
    .l2_rd_data   (l2_rd_data),
    .l2_wr_valid  (l2_wr_valid),
    .l2_wr_addr   (l2_wr_addr),
    .l2_wr_data   (l2_wr_data),
    .l2_wr_credit (l2_wr_credit),
    .l2_wr_ack    (l2_wr_ack),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // true when any bit of v is X or Z (the reduction XOR of such a vector is X)
  function automatic unknown1(input v);
    unknown1 = ((^v) === 1'bx);
  endfunction

  function automatic unknown16(input [15:0] v);
    unknown16 = ((^v) === 1'bx);
  endfunction

  function automatic unknown256(input [255:0] v);
    unknown256 = ((^v) === 1'bx);
  endfunction

  function automatic [8*40-1:0] check_name(input integer index);
    case (index)
      0:  check_name = "q_ready";
      1:  check_name = "r_hz_valid";
      2:  check_name = "r_pm_valid";
      3:  check_name = "l2_rq_valid";
      4:  check_name = "l2_wr_valid";
      5:  check_name = "apb_pready";
      6:  check_name = "apb_pslverr";
      7:  check_name = "scan_out";
      8:  check_name = "r_hz_id/r_hz_verdict with r_hz_valid";
      9:  check_name = "r_pm_id/r_pm_mask with r_pm_valid";
      10: check_name = "l2_rq_addr/l2_rq_tag with l2_rq_valid";
      11: check_name = "l2_wr_addr/l2_wr_data with l2_wr_valid";
      12: check_name = "apb_pslverr/prdata with apb_pready";
      13: check_name = "apb_prdata at STATUS read";
      14: check_name = "APB STATUS read completion";
      default: check_name = "unnamed";
    endcase
  endfunction

  // per-entry failure record
  integer  fail_cycles [0:N_CHECKS-1];
  realtime first_fail [0:N_CHECKS-1];
  realtime last_fail [0:N_CHECKS-1];

  task automatic record_fail(input integer index);
    begin
      if (fail_cycles[index] == 0) begin
        first_fail[index] = $realtime;
      end
      last_fail[index] = $realtime;
      fail_cycles[index] = fail_cycles[index] + 1;
    end
  endtask

  // check window state
  reg     checking = 1'b0;
  integer window_cycle = 0;
  integer q_ready_rise_cycle = -1;
  reg     data_x = 1'b0;
  reg     stop_clocks = 1'b0;

  // data outputs seen unknown while their valid was low (reported, not failed)
  reg idle_x_r_hz = 1'b0;
  reg idle_x_r_pm = 1'b0;
  reg idle_x_l2_rq = 1'b0;
  reg idle_x_l2_wr = 1'b0;
  reg idle_x_prdata = 1'b0;

  // Outputs change just after a clk rising edge; they are sampled on the
  // falling edge, in the middle of the cycle, where they have settled.
  always @(negedge clk) begin
    if (checking) begin
      window_cycle = window_cycle + 1;

      if (unknown1(q_ready))     record_fail(0);
      if (unknown1(r_hz_valid))  record_fail(1);
      if (unknown1(r_pm_valid))  record_fail(2);
      if (unknown1(l2_rq_valid)) record_fail(3);
      if (unknown1(l2_wr_valid)) record_fail(4);
      if (unknown1(apb_pready))  record_fail(5);
      if (unknown1(apb_pslverr)) record_fail(6);
      if (unknown16(scan_out))   record_fail(7);

      if (r_hz_valid === 1'b1 && unknown16({6'd0, r_hz_verdict, r_hz_id}))
        record_fail(8);
      if (r_pm_valid === 1'b1 && unknown16({4'd0, r_pm_mask, r_pm_id}))
        record_fail(9);
      if (l2_rq_valid === 1'b1 && unknown256({218'd0, l2_rq_tag, l2_rq_addr}))
        record_fail(10);
      if (l2_wr_valid === 1'b1 && (unknown256(l2_wr_data) || unknown256({224'd0, l2_wr_addr})))
        record_fail(11);
      if (apb_pready === 1'b1 && (unknown1(apb_pslverr) || unknown256({224'd0, apb_prdata})))
        record_fail(12);

      if (r_hz_valid !== 1'b1 && unknown16({6'd0, r_hz_verdict, r_hz_id}))
        idle_x_r_hz = 1'b1;
      if (r_pm_valid !== 1'b1 && unknown16({4'd0, r_pm_mask, r_pm_id}))
        idle_x_r_pm = 1'b1;
      if (l2_rq_valid !== 1'b1 && unknown256({218'd0, l2_rq_tag, l2_rq_addr}))
        idle_x_l2_rq = 1'b1;
      if (l2_wr_valid !== 1'b1 && (unknown256(l2_wr_data) || unknown256({224'd0, l2_wr_addr})))
        idle_x_l2_wr = 1'b1;
      if (apb_pready !== 1'b1 && unknown256({224'd0, apb_prdata}))
        idle_x_prdata = 1'b1;

      if (q_ready === 1'b1 && q_ready_rise_cycle < 0)
        q_ready_rise_cycle = window_cycle;
    end
  end

  // payload values for idle: 0, or X with +data_x
  task automatic idle_q_payload;
    begin
      if (data_x) begin
        q_id = 'x; q_tile = 'x; q_pos = 'x; q_cov = 'x;
        q_depth = 'x; q_base = 'x; q_dzdx = 'x; q_dzdy = 'x;
      end else begin
        q_id = 0; q_tile = 0; q_pos = 0; q_cov = 0;
        q_depth = 0; q_base = 0; q_dzdx = 0; q_dzdy = 0;
      end
    end
  endtask

  task automatic idle_apb;
    begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (data_x) begin
        apb_pwrite = 1'bx;
        apb_paddr = 'x;
        apb_pwdata = 'x;
      end else begin
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
      end
    end
  endtask

  // One APB read with wait states. Inputs change 1 ns after a pclk rising
  // edge; apb_pready is sampled on the rising edge.
  reg [31:0] status_value;
  reg        status_slverr;

  task automatic apb_read(input [11:0] addr);
    integer waited;
    begin
      @(posedge pclk);
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = addr;
      apb_pwdata = 32'd0;
      @(posedge pclk);
      #1.0;
      apb_penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waited < APB_TIMEOUT_PCLK) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1) begin
        record_fail(14);
        $display("XCHECK read of 0x%03h: apb_pready not 1 after %0d pclk cycles at %0.3f ns",
                 addr, APB_TIMEOUT_PCLK, $realtime);
      end else begin
        status_value = apb_prdata;
        status_slverr = apb_pslverr;
        if (unknown256({224'd0, apb_prdata}) || unknown1(apb_pslverr))
          record_fail(13);
        $display("XCHECK read of 0x%03h at %0.3f ns (window clk cycle %0d): apb_prdata 0x%08h, apb_pslverr %b, %0d wait pclk cycles",
                 addr, $realtime, window_cycle, apb_prdata, apb_pslverr, waited);
      end
      #1.0;
      idle_apb();
    end
  endtask

  // L2 credits: the crossbar returns credits after reset; the unit has no
  // request to make while idle, so none is spent.
  task automatic give_credits(input integer read_credits, input integer write_credits);
    integer k;
    begin
      for (k = 0; k < read_credits || k < write_credits; k = k + 1) begin
        @(posedge clk);
        #0.2;
        l2_rq_credit = (k < read_credits);
        l2_wr_credit = (k < write_credits);
        @(posedge clk);
        #0.2;
        l2_rq_credit = 1'b0;
        l2_wr_credit = 1'b0;
      end
    end
  endtask

  integer index;
  integer reset_clk_cycles;
  integer reset_pclk_cycles;
  integer failing;
  real    reset_start_ns;
  real    reset_end_ns;

  // count clk and pclk rising edges at which the reset inputs are both low
  reg counting_reset = 1'b0;
  always @(posedge clk)  if (counting_reset && rst_n === 1'b0 && apb_presetn === 1'b0) reset_clk_cycles = reset_clk_cycles + 1;
  always @(posedge pclk) if (counting_reset && rst_n === 1'b0 && apb_presetn === 1'b0) reset_pclk_cycles = reset_pclk_cycles + 1;

  // second STATUS read, after the reset sweep
  initial begin
    wait (checking);
    wait (window_cycle >= SECOND_READ_CYCLE);
    apb_read(12'h01C);
  end

  initial begin
    for (index = 0; index < N_CHECKS; index = index + 1) begin
      fail_cycles[index] = 0;
      first_fail[index] = 0.0;
      last_fail[index] = 0.0;
    end
    reset_clk_cycles = 0;
    reset_pclk_cycles = 0;
    if ($test$plusargs("data_x")) data_x = 1'b1;
    if ($test$plusargs("stop_clocks")) stop_clocks = 1'b1;
    $display("XCHECK seabed_hz X-check: clk 0.889 ns, pclk 10 ns, window %0d clk cycles, clocks while inputs X %s, payload inputs while idle %s",
             CHECK_CYCLES, stop_clocks ? "stopped" : "running", data_x ? "X" : "0");

    // 1. every input at X (the reg declarations start at X); hold for 20 ns
    clocks_on = ~stop_clocks;
    #20.0;

    // 2. idle values and both resets asserted: 1 ns after a pclk rising edge
    // with running clocks; at once with stopped clocks, which start next
    if (!stop_clocks) begin
      @(posedge pclk);
      #1.0;
    end
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    q_valid = 1'b0;
    idle_q_payload();
    l2_rq_credit = 1'b0;
    l2_rd_valid = 1'b0;
    l2_wr_credit = 1'b0;
    l2_wr_ack = 1'b0;
    if (data_x) begin
      l2_rd_tag = 'x;
      l2_rd_data = 'x;
    end else begin
      l2_rd_tag = 6'd0;
      l2_rd_data = 256'd0;
    end
    idle_apb();
    // mode func
    scan_en = 1'b0;
    scan_in = 16'd0;
    reset_start_ns = $realtime;
    counting_reset = 1'b1;
    clocks_on = 1'b1;

    // 3. hold both resets for RESET_PCLK_CYCLES pclk rising edges
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #1.0;
    apb_presetn = 1'b1;
    // rst_n is released 0.2 ns after the next clk rising edge
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    counting_reset = 1'b0;
    reset_end_ns = $realtime;
    $display("XCHECK reset: both resets low from %0.3f ns to %0.3f ns, %0d clk and %0d pclk rising edges with both low",
             reset_start_ns, reset_end_ns, reset_clk_cycles, reset_pclk_cycles);
    if (reset_pclk_cycles < RESET_PCLK_CYCLES || reset_clk_cycles < 4) begin
      $display("XCHECK reset shorter than the minimum reset length");
      $display("XCHECK FAIL");
      $fatal(1, "reset sequence");
    end

    // 4. the first clk cycle after the release is the first checked cycle
    @(posedge clk);
    checking = 1'b1;

    // 5. first STATUS read, during the reset sweep, then credits
    fork
      apb_read(12'h01C);
      give_credits(8, 16);
    join

    wait (window_cycle >= CHECK_CYCLES);
    checking = 1'b0;

    // report
    failing = 0;
    for (index = 0; index < N_CHECKS; index = index + 1) begin
      if (fail_cycles[index] != 0) begin
        failing = failing + 1;
        $display("XCHECK unknown: %0s at %0.3f ns first, %0.3f ns last, %0d clk cycles",
                 check_name(index), first_fail[index], last_fail[index], fail_cycles[index]);
      end
    end
    $display("XCHECK window: %0d clk cycles checked; q_ready first 1 in window clk cycle %0d",
             window_cycle, q_ready_rise_cycle);
    $display("XCHECK data outputs unknown while their valid was low (allowed):%0s%0s%0s%0s%0s",
             idle_x_r_hz ? " r_hz_id/r_hz_verdict" : "",
             idle_x_r_pm ? " r_pm_id/r_pm_mask" : "",
             idle_x_l2_rq ? " l2_rq_addr/l2_rq_tag" : "",
             idle_x_l2_wr ? " l2_wr_addr/l2_wr_data" : "",
             idle_x_prdata ? " apb_prdata" : "");
    // the window must reach idle time after the reset sweep
    if (q_ready_rise_cycle < 0) begin
      failing = failing + 1;
      $display("XCHECK q_ready never 1 in the window: the reset sweep did not end");
    end
    if (failing == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(1, "X-check failed");
    end
  end

  // the whole run is bounded: the window plus reset is under 3 us
  initial begin
    #10000.0;
    $display("XCHECK time-out at %0.3f ns", $realtime);
    $display("XCHECK FAIL");
    $fatal(1, "time-out");
  end

endmodule
