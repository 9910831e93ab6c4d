// Scan flush test bench of the seabed_hz netlist.
//
// Mode shift: scan_en = 1, clk and pclk at 10 ns, in phase. Every scan_in
// takes its own pseudo-random sequence; every scan_out is checked bit by bit
// against its chain's input sequence delayed by the traced delay and
// inverted when the traced chain is inverting. The chain figures come from
// chains.vh, which the chain tracer writes from the same netlist.
//
// Cycle: rising edges at 10 ns steps, falling edges 5 ns later; outputs are
// sampled and inputs applied at 7.5 ns, while both clocks are low.
//
// Phases (cycles):
//   1  both clocks, 2 x MAX_LENGTH + 16   flush; the delay search reads this phase
//   2  clk only, HOLD_CYCLES              the pclk chain must hold its output
//   3  pclk only, HOLD_CYCLES             the clk chains must hold their outputs
//   4  both clocks, MAX_LENGTH + 16       flushes out any fault of phases 2 and 3
// A chain on the wrong clock, or with a flop on the wrong clock, fails the
// bit check or the hold check.
//
// Functional inputs, resets included, take new random values every cycle;
// with scan_en = 1 they must not reach the chains. The flops start from
// unknown (Icarus) or random (Verilator) values; the check starts once a
// chain has shifted its delay.
//
// Output: one line per chain and a last line SCAN FLUSH PASS or SCAN FLUSH FAIL.
`timescale 1ns/1ps

module scan_flush_tb;
  `include "chains.vh"

  localparam integer HOLD_CYCLES = 32;
  localparam integer PHASE1 = 2 * MAX_LENGTH + 16;
  localparam integer PHASE4 = MAX_LENGTH + 16;
  // shifts of one chain over the whole run
  localparam integer SHIFTS = PHASE1 + HOLD_CYCLES + PHASE4 + 1;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg scan_en = 1'b1;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // functional inputs
  reg rst_n = 1'b1, apb_presetn = 1'b1;
  reg q_valid = 1'b0;
  reg [7:0] q_id = 8'd0;
  reg [23:0] q_tile = 24'd0;
  reg [3:0] q_pos = 4'd0, q_cov = 4'd0;
  reg [95:0] q_depth = 96'd0;
  reg [31:0] q_base = 32'd0, q_dzdx = 32'd0, q_dzdy = 32'd0;
  reg l2_rq_credit = 1'b0, l2_rd_valid = 1'b0;
  reg [5:0] l2_rd_tag = 6'd0;
  reg [255:0] l2_rd_data = 256'd0;
  reg l2_wr_credit = 1'b0, l2_wr_ack = 1'b0;
  reg apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;

  seabed_hz dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .apb_presetn(apb_presetn),
    .q_valid(q_valid), .q_ready(), .q_id(q_id), .q_tile(q_tile), .q_pos(q_pos),
    .q_cov(q_cov), .q_depth(q_depth), .q_base(q_base), .q_dzdx(q_dzdx), .q_dzdy(q_dzdy),
    .r_hz_valid(), .r_hz_id(), .r_hz_verdict(), .r_pm_valid(), .r_pm_id(), .r_pm_mask(),
    .l2_rq_valid(), .l2_rq_addr(), .l2_rq_tag(), .l2_rq_credit(l2_rq_credit),
    .l2_rd_valid(l2_rd_valid), .l2_rd_tag(l2_rd_tag), .l2_rd_data(l2_rd_data),
    .l2_wr_valid(), .l2_wr_addr(), .l2_wr_data(), .l2_wr_credit(l2_wr_credit),
    .l2_wr_ack(l2_wr_ack),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(), .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // xorshift64 pseudo-random source; every chain takes a different bit of
  // each draw, so no two chains carry the same sequence
  reg [63:0] prng = 64'h9E3779B97F4A7C15;
  function [63:0] xorshift;
    input [63:0] value;
    reg [63:0] x;
    begin
      x = value;
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      xorshift = x;
    end
  endfunction

  task draw;
    output [63:0] value;
    begin
      prng = xorshift(prng);
      value = prng;
    end
  endtask

  // per chain: input and output sequences by shift count
  reg in_seq [0:CHAINS*SHIFTS-1];
  reg out_seq [0:CHAINS*SHIFTS-1];
  integer shifts [0:CHAINS-1];         // edges of the chain's clock so far
  reg shifted [0:CHAINS-1];            // the last cycle had an edge for the chain
  integer checked [0:CHAINS-1];        // bits compared with the input sequence:
                                       // samples at shift counts delay to shifts
  integer wrong [0:CHAINS-1];          // bits that differ
  integer first_wrong [0:CHAINS-1];    // shift count of the first wrong bit
  integer held [0:CHAINS-1];           // samples compared while the clock stood
  integer moved [0:CHAINS-1];          // of those, samples that changed

  integer chain, cycle, k, d, p, ok, measured_delay, measured_inverting;
  integer chain_failures;
  reg [63:0] word, word2;
  reg expected, run_clk, run_pclk, chain_runs;

  // the clock of chain c in the bench's plan: chains 0 to CLK_CHAINS-1 on clk
  function runs;
    input integer c;
    input run_c, run_p;
    runs = (c < CLK_CHAINS) ? run_c : run_p;
  endfunction

  task randomise_functional_inputs;
    begin
      draw(word); draw(word2);
      {rst_n, apb_presetn, q_valid, l2_rq_credit, l2_rd_valid, l2_wr_credit, l2_wr_ack,
       apb_psel, apb_penable, apb_pwrite, q_pos, q_cov, l2_rd_tag, apb_paddr, q_id, q_tile} = word;
      {q_base, q_dzdx} = word2;
      draw(word); draw(word2);
      {q_dzdy, apb_pwdata} = word;
      q_depth = {word2, word[31:0]};
      draw(word); draw(word2);
      l2_rd_data[127:0] = {word, word2};
      draw(word); draw(word2);
      l2_rd_data[255:128] = {word, word2};
    end
  endtask

  // sample every scan_out, then apply the next scan_in bits
  task sample_and_drive;
    input run_c, run_p;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        k = shifts[chain];
        if (shifted[chain]) begin
          out_seq[chain*SHIFTS + k] = scan_out[chain];
          if (k >= chain_delay(chain)) begin
            expected = in_seq[chain*SHIFTS + k - chain_delay(chain)] ^ chain_inverting(chain);
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== expected) begin
              if (wrong[chain] == 0)
                first_wrong[chain] = k;
              wrong[chain] = wrong[chain] + 1;
            end
          end
        end else begin
          held[chain] = held[chain] + 1;
          if (scan_out[chain] !== out_seq[chain*SHIFTS + k])
            moved[chain] = moved[chain] + 1;
        end
      end
      draw(word);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        chain_runs = runs(chain, run_c, run_p);
        if (chain_runs) begin
          scan_in[chain] = word[chain + 24];
          in_seq[chain*SHIFTS + shifts[chain]] = word[chain + 24];
          shifts[chain] = shifts[chain] + 1;
        end
        shifted[chain] = chain_runs;
      end
      randomise_functional_inputs;
    end
  endtask

  // one cycle from the sample point: rising edge 2.5 ns later, falling edge
  // 5 ns after that, next sample point 2.5 ns after the falling edge
  task run_cycle;
    input run_c, run_p;
    begin
      sample_and_drive(run_c, run_p);
      #2.5;
      clk = run_c;
      pclk = run_p;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      #2.5;
    end
  endtask

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      shifts[chain] = 0;
      shifted[chain] = 1'b1;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      held[chain] = 0;
      moved[chain] = 0;
    end
    #7.5;
    for (cycle = 0; cycle < PHASE1; cycle = cycle + 1)
      run_cycle(1'b1, 1'b1);
    for (cycle = 0; cycle < HOLD_CYCLES; cycle = cycle + 1)
      run_cycle(1'b1, 1'b0);
    for (cycle = 0; cycle < HOLD_CYCLES; cycle = cycle + 1)
      run_cycle(1'b0, 1'b1);
    for (cycle = 0; cycle < PHASE4; cycle = cycle + 1)
      run_cycle(1'b1, 1'b1);
    // the last sample
    sample_and_drive(1'b0, 1'b0);

    $display("scan flush: %0d chains, phase 1 %0d cycles, hold %0d + %0d cycles, phase 4 %0d cycles, 10 ns cycle",
             CHAINS, PHASE1, HOLD_CYCLES, HOLD_CYCLES, PHASE4);
    chain_failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      // delay search in phase 1, where all chains shift together: the
      // smallest delay and polarity under which the output is the input
      measured_delay = -1;
      measured_inverting = 0;
      for (d = 0; d <= PHASE1 - 16 && measured_delay < 0; d = d + 1)
        for (p = 0; p < 2 && measured_delay < 0; p = p + 1) begin
          ok = 1;
          for (k = d; k < PHASE1 && ok; k = k + 1)
            if (out_seq[chain*SHIFTS + k] !== (in_seq[chain*SHIFTS + k - d] ^ p[0]))
              ok = 0;
          if (ok) begin
            measured_delay = d;
            measured_inverting = p;
          end
        end
      ok = chain_trace_ok(chain) == 1 && wrong[chain] == 0 && moved[chain] == 0
           && checked[chain] == shifts[chain] + 1 - chain_delay(chain)
           && held[chain] == HOLD_CYCLES;
      if (!ok)
        chain_failures = chain_failures + 1;
      // string operands of ?: are padded to the longer one, so each
      // word of different length has its own $write
      $write("chain %2d: %s length %4d flops, delay %4d cycles, polarity ",
             chain, chain_clock(chain) == 1 ? "clk " : chain_clock(chain) == 2 ? "pclk" : "none",
             chain_length(chain), chain_delay(chain));
      if (chain_inverting(chain))
        $write("inverting");
      else
        $write("non-inverting");
      $write(", trace %s", chain_trace_ok(chain) == 1 ? "pass" : "FAIL");
      $write(", shift %0d of %0d bits match", checked[chain] - wrong[chain], checked[chain]);
      if (wrong[chain])
        $write(" (first wrong at shift %0d)", first_wrong[chain]);
      $write(", hold %0d of %0d samples", held[chain] - moved[chain], held[chain]);
      if (measured_delay < 0)
        $write(", measured delay none");
      else if (measured_inverting)
        $write(", measured delay %0d inverting", measured_delay);
      else
        $write(", measured delay %0d non-inverting", measured_delay);
      $display(", %s", ok ? "PASS" : "FAIL");
    end
    if (TRACE_GLOBAL_FAILURES != 0)
      $display("trace: %0d netlist-wide checks failed (see the trace report)", TRACE_GLOBAL_FAILURES);
    if (chain_failures == 0 && TRACE_GLOBAL_FAILURES == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end
endmodule
