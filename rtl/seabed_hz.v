module seabed_hz #(
  parameter REFIT_LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         apb_presetn,

  input  wire         q_valid,
  output wire         q_ready,
  input  wire [7:0]   q_id,
  input  wire [23:0]  q_tile,
  input  wire [3:0]   q_pos,
  input  wire [3:0]   q_cov,
  input  wire [95:0]  q_depth,
  input  wire [31:0]  q_base,
  input  wire [31:0]  q_dzdx,
  input  wire [31:0]  q_dzdy,

  output wire         r_hz_valid,
  output wire [7:0]   r_hz_id,
  output wire [1:0]   r_hz_verdict,
  output wire         r_pm_valid,
  output wire [7:0]   r_pm_id,
  output wire [3:0]   r_pm_mask,

  output wire         l2_rq_valid,
  output wire [31:0]  l2_rq_addr,
  output wire [5:0]   l2_rq_tag,
  input  wire         l2_rq_credit,
  input  wire         l2_rd_valid,
  input  wire [5:0]   l2_rd_tag,
  input  wire [255:0] l2_rd_data,

  output wire         l2_wr_valid,
  output wire [31:0]  l2_wr_addr,
  output wire [255:0] l2_wr_data,
  input  wire         l2_wr_credit,
  input  wire         l2_wr_ack,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // core reset, registered once and fanned out
  reg rst;

  always @(posedge clk) begin
    rst <= ~rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // configuration
  wire [2:0]  cfg_func;
  wire        cfg_wen;
  wire        cfg_hz_disable;
  wire [23:0] cfg_clear_depth;
  wire [31:0] cfg_comp_base;
  wire [31:0] cfg_exp_base;

  // hz_in to hz_sum
  wire        in_valid;
  wire [7:0]  in_id;
  wire [23:0] in_tile;
  wire [3:0]  in_pos;
  wire [3:0]  in_cov;
  wire [95:0] in_depth;
  wire [31:0] in_base;
  wire [31:0] in_dzdx;
  wire [31:0] in_dzdy;
  wire [2:0]  in_func;
  wire        in_wen;
  wire        in_hz_disable;
  wire [23:0] in_zmin;
  wire [23:0] in_zmax;
  wire        in_empty;
  wire        h1_change;
  wire        block;

  // hz_sum to hz_out and hz_mq
  wire        hz_valid;
  wire [7:0]  hz_id;
  wire [1:0]  hz_verdict;
  wire        enq_valid;
  wire [7:0]  enq_id;
  wire [23:0] enq_tile;
  wire [3:0]  enq_pos;
  wire [3:0]  enq_cov;
  wire [95:0] enq_depth;
  wire [31:0] enq_base;
  wire [31:0] enq_dzdx;
  wire [31:0] enq_dzdy;
  wire [2:0]  enq_func;
  wire        enq_wen;
  wire [1:0]  enq_verdict;
  wire [14:0] enq_seq;
  wire        sum_idle;
  wire        sum_sweep_done;
  wire        sum_close_req;
  wire        sum_close_done;

  // hz_mq to hz_merge
  wire        head_valid;
  wire [7:0]  head_id;
  wire [23:0] head_tile;
  wire [3:0]  head_pos;
  wire [3:0]  head_cov;
  wire [95:0] head_depth;
  wire [31:0] head_base;
  wire [31:0] head_dzdx;
  wire [31:0] head_dzdy;
  wire [2:0]  head_func;
  wire        head_wen;
  wire [1:0]  head_verdict;
  wire [14:0] head_seq;
  wire        la_valid;
  wire [23:0] la_tile;
  wire        mq_empty;
  wire        pop;

  // hz_merge to hz_sum and hz_out
  wire        pm_valid;
  wire [7:0]  pm_id;
  wire [3:0]  pm_mask;
  wire        tight_valid;
  wire [23:0] tight_tile;
  wire [14:0] tight_seq;
  wire [1:0]  tight_fmt;
  wire [15:0] tight_min;
  wire [15:0] tight_max;
  wire        merge_idle;
  wire        merge_sweep_done;
  wire        merge_close_req;
  wire        merge_close_done;
  wire        flush_req;
  wire        flush_done;

  // L2 requests of hz_merge
  wire         m_rd_valid;
  wire         m_rd_ready;
  wire [31:0]  m_rd_addr;
  wire [23:0]  m_rd_tile;
  wire [5:0]   m_rd_tag;
  wire         m_wr_valid;
  wire         m_wr_ready;
  wire [31:0]  m_wr_addr;
  wire [23:0]  m_wr_tile;
  wire [255:0] m_wr_data;

  // L2 requests of hz_rebuild
  wire         b_rd_valid;
  wire         b_rd_ready;
  wire [31:0]  b_rd_addr;
  wire [23:0]  b_rd_tile;
  wire [5:0]   b_rd_tag;
  wire         b_wr_valid;
  wire         b_wr_ready;
  wire [31:0]  b_wr_addr;
  wire [23:0]  b_wr_tile;
  wire [255:0] b_wr_data;

  // L2 read data
  wire         ret_valid;
  wire [5:0]   ret_tag;
  wire [255:0] ret_data;
  wire         wr_idle;

  // commands
  wire        rb_start;
  wire        rb_kind;
  wire [23:0] rb_first;
  wire [24:0] rb_count;
  wire        rb_done;
  wire        rec_valid;
  wire        rec_ready;
  wire [23:0] rec_tile;
  wire [1:0]  rec_fmt;
  wire [15:0] rec_min;
  wire [15:0] rec_max;
  wire        inv_valid;
  wire        inv_ready;
  wire [23:0] inv_tile;

  wire sweep_done = sum_sweep_done & merge_sweep_done;

  hz_in u_in (
    .clk       (clk),
    .rst       (rst),
    .rst_n     (rst_n),
    .q_valid   (q_valid),
    .q_ready   (q_ready),
    .q_id      (q_id),
    .q_tile    (q_tile),
    .q_pos     (q_pos),
    .q_cov     (q_cov),
    .q_depth   (q_depth),
    .q_base    (q_base),
    .q_dzdx    (q_dzdx),
    .q_dzdy    (q_dzdy),
    .cfg_func  (cfg_func),
    .cfg_wen   (cfg_wen),
    .cfg_hz_disable (cfg_hz_disable),
    .block     (block),
    .h1_change (h1_change),
    .mq_pop    (pop),
    .in_valid  (in_valid),
    .in_id     (in_id),
    .in_tile   (in_tile),
    .in_pos    (in_pos),
    .in_cov    (in_cov),
    .in_depth  (in_depth),
    .in_base   (in_base),
    .in_dzdx   (in_dzdx),
    .in_dzdy   (in_dzdy),
    .in_func   (in_func),
    .in_wen    (in_wen),
    .in_hz_disable (in_hz_disable),
    .in_zmin   (in_zmin),
    .in_zmax   (in_zmax),
    .in_empty  (in_empty)
  );

  hz_sum u_sum (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_id          (in_id),
    .in_tile        (in_tile),
    .in_pos         (in_pos),
    .in_cov         (in_cov),
    .in_depth       (in_depth),
    .in_base        (in_base),
    .in_dzdx        (in_dzdx),
    .in_dzdy        (in_dzdy),
    .in_func        (in_func),
    .in_wen         (in_wen),
    .in_hz_disable  (in_hz_disable),
    .in_zmin        (in_zmin),
    .in_zmax        (in_zmax),
    .h1_change      (h1_change),
    .hz_valid       (hz_valid),
    .hz_id          (hz_id),
    .hz_verdict     (hz_verdict),
    .enq_valid      (enq_valid),
    .enq_id         (enq_id),
    .enq_tile       (enq_tile),
    .enq_pos        (enq_pos),
    .enq_cov        (enq_cov),
    .enq_depth      (enq_depth),
    .enq_base       (enq_base),
    .enq_dzdx       (enq_dzdx),
    .enq_dzdy       (enq_dzdy),
    .enq_func       (enq_func),
    .enq_wen        (enq_wen),
    .enq_verdict    (enq_verdict),
    .enq_seq        (enq_seq),
    .tight_valid    (tight_valid),
    .tight_tile     (tight_tile),
    .tight_seq      (tight_seq),
    .tight_fmt      (tight_fmt),
    .tight_min      (tight_min),
    .tight_max      (tight_max),
    .close_req      (sum_close_req),
    .close_done     (sum_close_done),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_tile       (rec_tile),
    .rec_fmt        (rec_fmt),
    .rec_min        (rec_min),
    .rec_max        (rec_max),
    .sum_idle       (sum_idle),
    .sum_sweep_done (sum_sweep_done)
  );

  hz_mq u_mq (
    .clk          (clk),
    .rst          (rst),
    .enq_valid    (enq_valid),
    .enq_id       (enq_id),
    .enq_tile     (enq_tile),
    .enq_pos      (enq_pos),
    .enq_cov      (enq_cov),
    .enq_depth    (enq_depth),
    .enq_base     (enq_base),
    .enq_dzdx     (enq_dzdx),
    .enq_dzdy     (enq_dzdy),
    .enq_func     (enq_func),
    .enq_wen      (enq_wen),
    .enq_verdict  (enq_verdict),
    .enq_seq      (enq_seq),
    .head_valid   (head_valid),
    .head_id      (head_id),
    .head_tile    (head_tile),
    .head_pos     (head_pos),
    .head_cov     (head_cov),
    .head_depth   (head_depth),
    .head_base    (head_base),
    .head_dzdx    (head_dzdx),
    .head_dzdy    (head_dzdy),
    .head_func    (head_func),
    .head_wen     (head_wen),
    .head_verdict (head_verdict),
    .head_seq     (head_seq),
    .pop          (pop),
    .la_valid     (la_valid),
    .la_tile      (la_tile),
    .mq_empty     (mq_empty)
  );

  hz_merge #(
    .REFIT_LANES (REFIT_LANES)
  ) u_merge (
    .clk              (clk),
    .rst              (rst),
    .cfg_clear_depth  (cfg_clear_depth),
    .cfg_comp_base    (cfg_comp_base),
    .cfg_exp_base     (cfg_exp_base),
    .head_valid       (head_valid),
    .head_id          (head_id),
    .head_tile        (head_tile),
    .head_pos         (head_pos),
    .head_cov         (head_cov),
    .head_depth       (head_depth),
    .head_base        (head_base),
    .head_dzdx        (head_dzdx),
    .head_dzdy        (head_dzdy),
    .head_func        (head_func),
    .head_wen         (head_wen),
    .head_verdict     (head_verdict),
    .head_seq         (head_seq),
    .la_valid         (la_valid),
    .la_tile          (la_tile),
    .pop              (pop),
    .pm_valid         (pm_valid),
    .pm_id            (pm_id),
    .pm_mask          (pm_mask),
    .tight_valid      (tight_valid),
    .tight_tile       (tight_tile),
    .tight_seq        (tight_seq),
    .tight_fmt        (tight_fmt),
    .tight_min        (tight_min),
    .tight_max        (tight_max),
    .rd_valid         (m_rd_valid),
    .rd_ready         (m_rd_ready),
    .rd_addr          (m_rd_addr),
    .rd_tile          (m_rd_tile),
    .rd_tag           (m_rd_tag),
    .wr_valid         (m_wr_valid),
    .wr_ready         (m_wr_ready),
    .wr_addr          (m_wr_addr),
    .wr_tile          (m_wr_tile),
    .wr_data          (m_wr_data),
    .ret_valid        (ret_valid),
    .ret_tag          (ret_tag),
    .ret_data         (ret_data),
    .close_req        (merge_close_req),
    .close_done       (merge_close_done),
    .flush_req        (flush_req),
    .flush_done       (flush_done),
    .inv_valid        (inv_valid),
    .inv_ready        (inv_ready),
    .inv_tile         (inv_tile),
    .merge_idle       (merge_idle),
    .merge_sweep_done (merge_sweep_done)
  );

  hz_rebuild u_rebuild (
    .clk             (clk),
    .rst             (rst),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_comp_base   (cfg_comp_base),
    .cfg_exp_base    (cfg_exp_base),
    .start           (rb_start),
    .kind            (rb_kind),
    .first           (rb_first),
    .count           (rb_count),
    .done            (rb_done),
    .rd_valid        (b_rd_valid),
    .rd_ready        (b_rd_ready),
    .rd_addr         (b_rd_addr),
    .rd_tile         (b_rd_tile),
    .rd_tag          (b_rd_tag),
    .wr_valid        (b_wr_valid),
    .wr_ready        (b_wr_ready),
    .wr_addr         (b_wr_addr),
    .wr_tile         (b_wr_tile),
    .wr_data         (b_wr_data),
    .ret_valid       (ret_valid),
    .ret_tag         (ret_tag),
    .ret_data        (ret_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_tile        (rec_tile),
    .rec_fmt         (rec_fmt),
    .rec_min         (rec_min),
    .rec_max         (rec_max),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_tile        (inv_tile)
  );

  hz_l2 u_l2 (
    .clk          (clk),
    .rst          (rst),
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
    .m_rd_valid   (m_rd_valid),
    .m_rd_ready   (m_rd_ready),
    .m_rd_addr    (m_rd_addr),
    .m_rd_tile    (m_rd_tile),
    .m_rd_tag     (m_rd_tag),
    .m_wr_valid   (m_wr_valid),
    .m_wr_ready   (m_wr_ready),
    .m_wr_addr    (m_wr_addr),
    .m_wr_tile    (m_wr_tile),
    .m_wr_data    (m_wr_data),
    .b_rd_valid   (b_rd_valid),
    .b_rd_ready   (b_rd_ready),
    .b_rd_addr    (b_rd_addr),
    .b_rd_tile    (b_rd_tile),
    .b_rd_tag     (b_rd_tag),
    .b_wr_valid   (b_wr_valid),
    .b_wr_ready   (b_wr_ready),
    .b_wr_addr    (b_wr_addr),
    .b_wr_tile    (b_wr_tile),
    .b_wr_data    (b_wr_data),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .wr_idle      (wr_idle)
  );

  hz_apb #(
    .REFIT_LANES (REFIT_LANES)
  ) u_apb (
    .clk              (clk),
    .rst              (rst),
    .pclk             (pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_func         (cfg_func),
    .cfg_wen          (cfg_wen),
    .cfg_hz_disable   (cfg_hz_disable),
    .cfg_clear_depth  (cfg_clear_depth),
    .cfg_comp_base    (cfg_comp_base),
    .cfg_exp_base     (cfg_exp_base),
    .block            (block),
    .in_empty         (in_empty),
    .sum_idle         (sum_idle),
    .mq_empty         (mq_empty),
    .merge_idle       (merge_idle),
    .sum_close_req    (sum_close_req),
    .merge_close_req  (merge_close_req),
    .sum_close_done   (sum_close_done),
    .merge_close_done (merge_close_done),
    .flush_req        (flush_req),
    .flush_done       (flush_done),
    .rb_start         (rb_start),
    .rb_kind          (rb_kind),
    .rb_first         (rb_first),
    .rb_count         (rb_count),
    .rb_done          (rb_done),
    .wr_idle          (wr_idle),
    .sweep_done       (sweep_done)
  );

  hz_out u_out (
    .clk          (clk),
    .rst          (rst),
    .hz_valid     (hz_valid),
    .hz_id        (hz_id),
    .hz_verdict   (hz_verdict),
    .pm_valid     (pm_valid),
    .pm_id        (pm_id),
    .pm_mask      (pm_mask),
    .r_hz_valid   (r_hz_valid),
    .r_hz_id      (r_hz_id),
    .r_hz_verdict (r_hz_verdict),
    .r_pm_valid   (r_pm_valid),
    .r_pm_id      (r_pm_id),
    .r_pm_mask    (r_pm_mask)
  );

endmodule
