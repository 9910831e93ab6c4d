module hz_sum (
  input  wire        clk,
  input  wire        rst,

  input  wire        in_valid,
  input  wire [7:0]  in_id,
  input  wire [23:0] in_tile,
  input  wire [3:0]  in_pos,
  input  wire [3:0]  in_cov,
  input  wire [95:0] in_depth,
  input  wire [31:0] in_base,
  input  wire [31:0] in_dzdx,
  input  wire [31:0] in_dzdy,
  input  wire [2:0]  in_func,
  input  wire        in_wen,
  input  wire        in_hz_disable,
  input  wire [23:0] in_zmin,
  input  wire [23:0] in_zmax,

  output wire        h1_change,

  output wire        hz_valid,
  output wire [7:0]  hz_id,
  output reg  [1:0]  hz_verdict,

  output wire        enq_valid,
  output wire [7:0]  enq_id,
  output wire [23:0] enq_tile,
  output wire [3:0]  enq_pos,
  output wire [3:0]  enq_cov,
  output wire [95:0] enq_depth,
  output wire [31:0] enq_base,
  output wire [31:0] enq_dzdx,
  output wire [31:0] enq_dzdy,
  output wire [2:0]  enq_func,
  output wire        enq_wen,
  output wire [1:0]  enq_verdict,
  output wire [14:0] enq_seq,

  input  wire        tight_valid,
  input  wire [23:0] tight_tile,
  input  wire [14:0] tight_seq,
  input  wire [1:0]  tight_fmt,
  input  wire [15:0] tight_min,
  input  wire [15:0] tight_max,

  input  wire        close_req,
  output reg         close_done,

  input  wire        rec_valid,
  output wire        rec_ready,
  input  wire [23:0] rec_tile,
  input  wire [1:0]  rec_fmt,
  input  wire [15:0] rec_min,
  input  wire [15:0] rec_max,

  output wire        sum_idle,
  output reg         sum_sweep_done
);

  localparam FMT_PLANE = 2'd1;

  localparam F_NEVER    = 3'd0;
  localparam F_LESS     = 3'd1;
  localparam F_EQUAL    = 3'd2;
  localparam F_LEQUAL   = 3'd3;
  localparam F_GREATER  = 3'd4;
  localparam F_NOTEQUAL = 3'd5;
  localparam F_GEQUAL   = 3'd6;
  localparam F_ALWAYS   = 3'd7;

  localparam V_CULL   = 2'd0;
  localparam V_ACCEPT = 2'd1;
  localparam V_FULL   = 2'd2;

  // record fields: valid 0, format 2:1, tag 16:3, min 32:17, max 48:33, seq 63:49

  // open record, write-back register, sequence counter
  reg        open_valid;
  reg [23:0] open_tile;
  reg [63:0] open_rec;

  reg        wb_valid;
  reg [23:0] wb_tile;
  reg [63:0] wb_rec;

  reg [14:0] seq_count;

  // late tightening register
  reg        tl_valid;
  reg [23:0] tl_tile;
  reg [14:0] tl_seq;
  reg [1:0]  tl_fmt;
  reg [15:0] tl_min;
  reg [15:0] tl_max;
  reg        rmw_read_done;

  reg        closing;
  reg [7:0]  sweep_row;

  // H2 stage
  reg        h2_valid;
  reg [7:0]  h2_id;
  reg [23:0] h2_tile;
  reg [3:0]  h2_pos;
  reg [3:0]  h2_cov;
  reg [95:0] h2_depth;
  reg [31:0] h2_base;
  reg [31:0] h2_dzdx;
  reg [31:0] h2_dzdy;
  reg [2:0]  h2_func;
  reg [2:0]  h2_test_func;
  reg [3:0]  h2_test_cov;
  reg        h2_hz_disable;
  reg        h2_wen;
  reg [15:0] h2_zmin_hi;
  reg [15:0] h2_zmax_hi;
  reg [16:0] h2_zmin_key;
  reg [16:0] h2_zmax_key;
  reg        h2_change;
  reg        h2_sel_open;
  reg        h2_sel_wb;
  reg [3:0]  h2_sel_bank;

  // summary banks
  wire [63:0] bank_rd [0:3];
  wire [3:0]  bank_h1_read;
  wire [3:0]  bank_wb_write;
  wire [3:0]  bank_rec_write;
  wire [3:0]  bank_busy;
  wire [3:0]  bank_rmw_read;
  wire [3:0]  bank_rmw_write;

  // H1: matches against the records the quad will find in H2. A register
  // that holds the record index with another tag is still the source, since
  // the bank row behind it is stale; the tag check in H2 then misses.
  wire index_h2 = (in_tile[9:0] == h2_tile[9:0]);
  wire index_open = (in_tile[9:0] == open_tile[9:0]);
  wire index_wb = (in_tile[9:0] == wb_tile[9:0]);
  wire tag_h2 = (in_tile[23:10] == h2_tile[23:10]);
  wire tag_open = (in_tile[23:10] == open_tile[23:10]);

  wire h2_loads_wb = h2_valid & h2_change & open_valid;
  wire at_open_index = h2_valid ? index_h2 : (open_valid & index_open);
  wire at_open_tile = h2_valid ? (index_h2 & tag_h2) : (open_valid & index_open & tag_open);
  wire at_wb_index = h2_loads_wb ? index_open : (wb_valid & index_wb);

  assign h1_change = in_valid & ~at_open_tile;

  // compare keys: one 17-bit compare per side decides against Rmax and Rmin.
  // zmin >= Rmax is {zmin[23:8], zmin[7:0] == 0xFF} > {max, 0};
  // zmax <= Rmin is {zmax[23:8], zmax[7:0] != 0} < {min, 1}
  wire zmin_or_equal = (in_func == F_LESS) | (in_func == F_GEQUAL);
  wire zmax_or_equal = (in_func == F_LEQUAL) | (in_func == F_GREATER);
  wire zmin_key_low = zmin_or_equal & (in_zmin[7:0] == 8'hFF);
  wire zmax_key_low = ~zmax_or_equal | (in_zmax[7:0] != 8'h00);
  wire h1_read = in_valid & ~at_open_index & ~at_wb_index;

  always @(posedge clk) begin
    if (rst) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      h2_id <= in_id;
      h2_tile <= in_tile;
      h2_pos <= in_pos;
      h2_cov <= in_cov;
      h2_depth <= in_depth;
      h2_base <= in_base;
      h2_dzdx <= in_dzdx;
      h2_dzdy <= in_dzdy;
      h2_func <= in_func;
      h2_wen <= in_wen;
      h2_zmin_hi <= in_zmin[23:8];
      h2_zmax_hi <= in_zmax[23:8];
      h2_zmin_key <= {in_zmin[23:8], zmin_key_low};
      h2_zmax_key <= {in_zmax[23:8], zmax_key_low};
      h2_hz_disable <= in_hz_disable;

      // with hierarchical Z disabled the test sees a covered quad and
      // NOTEQUAL, which never culls, so the quad may write like any quad that
      // is not culled; the merge still gets its own function and coverage
      if (in_hz_disable) begin
        h2_test_func <= F_NOTEQUAL;
        h2_test_cov <= 4'hF;
      end else begin
        h2_test_func <= in_func;
        h2_test_cov <= in_cov;
      end
      h2_change <= ~at_open_tile;
      h2_sel_open <= at_open_index;
      h2_sel_wb <= ~at_open_index & at_wb_index;
      h2_sel_bank <= bank_h1_read;
    end
  end

  // a register at the tightening's index holds that index's record, so the
  // tightening is settled there: applied on tile and sequence match, else dropped
  wire tl_open_hit = tl_valid & open_valid & (tl_tile[9:0] == open_tile[9:0]);
  wire tl_wb_hit = tl_valid & wb_valid & (tl_tile[9:0] == wb_tile[9:0]) & ~tl_open_hit;
  wire tl_open_apply = tl_open_hit & (tl_tile[23:10] == open_tile[23:10]) & (tl_seq == open_rec[63:49]);
  wire tl_wb_apply = tl_wb_hit & (tl_tile[23:10] == wb_tile[23:10]) & (tl_seq == wb_rec[63:49]);

  wire [63:0] open_tight = {open_rec[63:49], tl_max, tl_min, open_rec[16:3], tl_fmt, 1'b1};
  wire [63:0] wb_tight = {wb_rec[63:49], tl_max, tl_min, wb_rec[16:3], tl_fmt, 1'b1};
  wire [63:0] open_now = tl_open_apply ? open_tight : open_rec;
  wire [63:0] wb_now = tl_wb_apply ? wb_tight : wb_rec;

  // H2: record select; selects are one-hot and registered in H1
  wire [63:0] bank_pick = ({64{h2_sel_bank[0]}} & bank_rd[0])
                        | ({64{h2_sel_bank[1]}} & bank_rd[1])
                        | ({64{h2_sel_bank[2]}} & bank_rd[2])
                        | ({64{h2_sel_bank[3]}} & bank_rd[3]);
  wire [48:0] rec = ({49{h2_sel_open}} & open_rec[48:0])
                  | ({49{h2_sel_wb}} & wb_rec[48:0])
                  | bank_pick[48:0];

  wire        rec_v = rec[0];
  wire [1:0]  rec_f = rec[2:1];
  wire [13:0] rec_tag = rec[16:3];
  wire [15:0] rec_lo = rec[32:17];
  wire [15:0] rec_hi = rec[48:33];

  // tag check
  wire hit = rec_v & (rec_tag == h2_tile[23:10]);

  // bound compares
  wire zmin_above = h2_zmin_key > {rec_hi, 1'b0};
  wire zmax_below = h2_zmax_key < {rec_lo, 1'b1};
  wire zmin_lt_min = h2_zmin_hi < rec_lo;
  wire zmax_gt_max = h2_zmax_hi > rec_hi;

  // HiZ test table; the keys carry the or-equal cases
  reg cull_hit;
  reg accept_hit;

  always @(*) begin
    case (h2_test_func)
      F_NEVER: begin
        cull_hit = 1'b1;
        accept_hit = 1'b0;
      end
      F_LESS: begin
        cull_hit = zmin_above;
        accept_hit = zmax_below;
      end
      F_EQUAL: begin
        cull_hit = zmax_below | zmin_above;
        accept_hit = 1'b0;
      end
      F_LEQUAL: begin
        cull_hit = zmin_above;
        accept_hit = zmax_below;
      end
      F_GREATER: begin
        cull_hit = zmax_below;
        accept_hit = zmin_above;
      end
      F_NOTEQUAL: begin
        cull_hit = 1'b0;
        accept_hit = zmax_below | zmin_above;
      end
      F_GEQUAL: begin
        cull_hit = zmax_below;
        accept_hit = zmin_above;
      end
      default: begin
        cull_hit = 1'b0;
        accept_hit = 1'b1;
      end
    endcase
  end

  // verdict
  wire covered = |h2_test_cov;

  always @(*) begin
    if (h2_hz_disable) begin
      hz_verdict = V_FULL;
    end else if (!covered) begin
      hz_verdict = V_CULL;
    end else if (!hit) begin
      if (h2_test_func == F_NEVER) begin
        hz_verdict = V_CULL;
      end else if (h2_test_func == F_ALWAYS) begin
        hz_verdict = V_ACCEPT;
      end else begin
        hz_verdict = V_FULL;
      end
    end else if (cull_hit) begin
      hz_verdict = V_CULL;
    end else if (accept_hit) begin
      hz_verdict = V_ACCEPT;
    end else begin
      hz_verdict = V_FULL;
    end
  end

  // sequence number and widening
  wire        miss_cull = (h2_test_func == F_NEVER);
  wire        may_write = h2_valid & h2_wen & covered & (hit ? ~cull_hit : ~miss_cull);
  wire [14:0] seq_next = seq_count + 15'd1;
  wire [14:0] quad_seq = may_write ? seq_next : seq_count;

  wire [15:0] wide_lo = zmin_lt_min ? h2_zmin_hi : rec_lo;
  wire [15:0] wide_hi = zmax_gt_max ? h2_zmax_hi : rec_hi;

  wire [46:0] miss_bounds = {quad_seq, 16'hFFFF, 16'h0000};
  wire [46:0] wide_bounds = {seq_next, wide_hi, wide_lo};
  wire [46:0] kept_bounds = h2_sel_open ? open_now[63:17] : (h2_sel_wb ? wb_now[63:17] : bank_pick[63:17]);
  wire [1:0]  kept_format = h2_sel_open ? open_now[2:1] : (h2_sel_wb ? wb_now[2:1] : bank_pick[2:1]);
  wire [46:0] bounds_pick = !hit ? miss_bounds : (may_write ? wide_bounds : kept_bounds);
  wire [1:0]  format_pick = !hit ? FMT_PLANE : (may_write ? rec_f : kept_format);

  // the new open record always carries the quad's tag and valid set
  wire [63:0] h2_rec = {bounds_pick, h2_tile[23:10], format_pick, 1'b1};

  always @(posedge clk) begin
    if (rst) begin
      seq_count <= 15'd0;
    end else if (may_write) begin
      seq_count <= seq_next;
    end
  end

  // result and merge queue entry
  assign hz_valid = h2_valid;
  assign hz_id = h2_id;

  assign enq_valid = h2_valid;
  assign enq_id = h2_id;
  assign enq_tile = h2_tile;
  assign enq_pos = h2_pos;
  assign enq_cov = h2_cov;
  assign enq_depth = h2_depth;
  assign enq_base = h2_base;
  assign enq_dzdx = h2_dzdx;
  assign enq_dzdy = h2_dzdy;
  assign enq_func = h2_func;
  assign enq_wen = h2_wen;
  assign enq_verdict = hz_verdict;
  assign enq_seq = quad_seq;

  // open record
  always @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (h2_valid) begin
      open_valid <= 1'b1;
    end else if (close_req) begin
      open_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (h2_valid) begin
      open_tile <= h2_tile;
      open_rec <= h2_rec;
    end else begin
      open_rec <= open_now;
    end
  end

  // write-back register; it is written the cycle after it loads, in the
  // bubble that the tile change put into H1, and is empty after the write
  wire wb_load = (h2_loads_wb | close_req) & open_valid;
  wire wb_write = |bank_wb_write;

  always @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else if (wb_load) begin
      wb_valid <= 1'b1;
    end else if (wb_write) begin
      wb_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (wb_load) begin
      wb_tile <= open_tile;
      wb_rec <= open_now;
    end else begin
      wb_rec <= wb_now;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(wb_load && wb_valid && !wb_write));
    end
  end

  // close
  always @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
      close_done <= 1'b0;
    end else begin
      close_done <= closing & ~wb_valid;
      if (close_req) begin
        closing <= 1'b1;
      end else if (!wb_valid) begin
        closing <= 1'b0;
      end
    end
  end

  // record writes from the rebuild
  assign rec_ready = sum_sweep_done & ~in_valid & ~h2_valid & ~wb_valid & ~closing;
  wire        rec_write = rec_valid & rec_ready;
  wire [63:0] rec_word = {seq_count, rec_max, rec_min, rec_tile[23:10], rec_fmt, 1'b1};

  // late tightening by read-modify-write of a bank record
  wire [1:0]  tl_bank = tl_tile[1:0];
  wire        tl_in_bank = tl_valid & ~tl_open_hit & ~tl_wb_hit & sum_sweep_done;
  wire        tl_bank_free = ~bank_busy[tl_bank];
  wire [29:0] tl_rd_key = {bank_rd[tl_bank][63:49], bank_rd[tl_bank][16:3], bank_rd[tl_bank][0]};
  wire        tl_rd_match = (tl_rd_key == {tl_seq, tl_tile[23:10], 1'b1});
  wire        rmw_read = tl_in_bank & ~rmw_read_done & tl_bank_free;
  wire        rmw_write = tl_in_bank & rmw_read_done & tl_rd_match & tl_bank_free;
  wire        rmw_drop = tl_in_bank & rmw_read_done & ~tl_rd_match;
  wire        rec_drop = rec_write & tl_valid & (rec_tile == tl_tile);
  wire        tl_done = tl_open_hit | tl_wb_hit | rmw_write | rmw_drop | rec_drop;
  wire [63:0] rmw_word = {tl_seq, tl_max, tl_min, tl_tile[23:10], tl_fmt, 1'b1};

  always @(posedge clk) begin
    if (rst) begin
      tl_valid <= 1'b0;
      rmw_read_done <= 1'b0;
    end else begin
      tl_valid <= tight_valid | (tl_valid & ~tl_done);
      rmw_read_done <= rmw_read & ~tight_valid & ~rec_drop;
    end
  end

  // a newer tightening replaces the waiting one
  always @(posedge clk) begin
    if (tight_valid) begin
      tl_tile <= tight_tile;
      tl_seq <= tight_seq;
      tl_fmt <= tight_fmt;
      tl_min <= tight_min;
      tl_max <= tight_max;
    end
  end

  // reset sweep
  always @(posedge clk) begin
    if (rst) begin
      sweep_row <= 8'd0;
      sum_sweep_done <= 1'b0;
    end else if (!sum_sweep_done) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hFF) begin
        sum_sweep_done <= 1'b1;
      end
    end
  end

  // bank ports; H1 reads never wait, the write-back takes the next turn
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire sweep = ~sum_sweep_done;
      assign bank_h1_read[b] = h1_read & (in_tile[1:0] == b);
      assign bank_wb_write[b] = wb_valid & (wb_tile[1:0] == b) & ~bank_h1_read[b] & sum_sweep_done;
      assign bank_rec_write[b] = rec_write & (rec_tile[1:0] == b);
      assign bank_busy[b] = bank_h1_read[b] | bank_wb_write[b] | bank_rec_write[b];
      assign bank_rmw_read[b] = rmw_read & (tl_bank == b);
      assign bank_rmw_write[b] = rmw_write & (tl_bank == b);

      wire ce = sweep | bank_busy[b] | bank_rmw_read[b] | bank_rmw_write[b];
      wire we = sweep | bank_wb_write[b] | bank_rec_write[b] | bank_rmw_write[b];

      reg [7:0]  addr;
      reg [63:0] wd;

      always @(*) begin
        if (sweep) begin
          addr = sweep_row;
        end else if (bank_h1_read[b]) begin
          addr = in_tile[9:2];
        end else if (bank_wb_write[b]) begin
          addr = wb_tile[9:2];
        end else if (bank_rec_write[b]) begin
          addr = rec_tile[9:2];
        end else begin
          addr = tl_tile[9:2];
        end
      end

      // write data without the H1 read: a read writes nothing, and a waiting
      // write-back keeps the record and tightening writes off its bank
      wire wb_here = wb_valid & (wb_tile[1:0] == b);

      always @(*) begin
        if (sweep) begin
          wd = 64'd0;
        end else if (wb_here) begin
          wd = wb_now;
        end else if (bank_rec_write[b]) begin
          wd = rec_word;
        end else begin
          wd = rmw_word;
        end
      end

      hz_sram_sum bank (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wd   (wd),
        .rd   (bank_rd[b])
      );
    end
  endgenerate

  assign sum_idle = ~in_valid & ~h2_valid & ~wb_valid & ~tl_valid & ~tight_valid & ~closing;

endmodule
