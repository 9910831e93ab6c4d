module hz_in (
  input  wire        clk,
  input  wire        rst,
  input  wire        rst_n,

  input  wire        q_valid,
  output reg         q_ready,
  input  wire [7:0]  q_id,
  input  wire [23:0] q_tile,
  input  wire [3:0]  q_pos,
  input  wire [3:0]  q_cov,
  input  wire [95:0] q_depth,
  input  wire [31:0] q_base,
  input  wire [31:0] q_dzdx,
  input  wire [31:0] q_dzdy,

  input  wire [2:0]  cfg_func,
  input  wire        cfg_wen,
  input  wire        cfg_hz_disable,

  input  wire        block,
  input  wire        h1_change,
  input  wire        mq_pop,

  output reg         in_valid,
  output reg  [7:0]  in_id,
  output reg  [23:0] in_tile,
  output reg  [3:0]  in_pos,
  output reg  [3:0]  in_cov,
  output reg  [95:0] in_depth,
  output reg  [31:0] in_base,
  output reg  [31:0] in_dzdx,
  output reg  [31:0] in_dzdy,
  output reg  [2:0]  in_func,
  output reg         in_wen,
  output reg         in_hz_disable,
  output wire [23:0] in_zmin,
  output wire [23:0] in_zmax,
  output wire        in_empty
);

  wire accept = q_valid & q_ready;

  // input register
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // payload and CTRL snapshot, taken while the port is open
  always @(posedge clk) begin
    if (q_ready) begin
      in_id <= q_id;
      in_tile <= q_tile;
      in_pos <= q_pos;
      in_cov <= q_cov;
      in_depth <= q_depth;
      in_base <= q_base;
      in_dzdx <= q_dzdx;
      in_dzdy <= q_dzdy;
      in_func <= cfg_func;
      in_wen <= cfg_wen;
      in_hz_disable <= cfg_hz_disable;
    end
  end

  // zmin and zmax from six pairwise compares, one compare deep
  wire [23:0] d0 = in_depth[23:0];
  wire [23:0] d1 = in_depth[47:24];
  wire [23:0] d2 = in_depth[71:48];
  wire [23:0] d3 = in_depth[95:72];

  wire le01 = d0 <= d1;
  wire le02 = d0 <= d2;
  wire le03 = d0 <= d3;
  wire le12 = d1 <= d2;
  wire le13 = d1 <= d3;
  wire le23 = d2 <= d3;

  // ties go to the lower sample for zmin and to the higher for zmax
  wire [3:0] is_min;
  wire [3:0] is_max;

  assign is_min[0] = in_cov[0] & (~in_cov[1] | le01) & (~in_cov[2] | le02) & (~in_cov[3] | le03);
  assign is_min[1] = in_cov[1] & (~in_cov[0] | ~le01) & (~in_cov[2] | le12) & (~in_cov[3] | le13);
  assign is_min[2] = in_cov[2] & (~in_cov[0] | ~le02) & (~in_cov[1] | ~le12) & (~in_cov[3] | le23);
  assign is_min[3] = in_cov[3] & (~in_cov[0] | ~le03) & (~in_cov[1] | ~le13) & (~in_cov[2] | ~le23);

  assign is_max[0] = in_cov[0] & (~in_cov[1] | ~le01) & (~in_cov[2] | ~le02) & (~in_cov[3] | ~le03);
  assign is_max[1] = in_cov[1] & (~in_cov[0] | le01) & (~in_cov[2] | ~le12) & (~in_cov[3] | ~le13);
  assign is_max[2] = in_cov[2] & (~in_cov[0] | le02) & (~in_cov[1] | le12) & (~in_cov[3] | ~le23);
  assign is_max[3] = in_cov[3] & (~in_cov[0] | le03) & (~in_cov[1] | le13) & (~in_cov[2] | le23);

  // no covered sample gives zmin 0xFFFFFF and zmax 0
  assign in_zmin = ({24{is_min[0]}} & d0)
                 | ({24{is_min[1]}} & d1)
                 | ({24{is_min[2]}} & d2)
                 | ({24{is_min[3]}} & d3)
                 | {24{in_cov == 4'd0}};
  assign in_zmax = ({24{is_max[0]}} & d0)
                 | ({24{is_max[1]}} & d1)
                 | ({24{is_max[2]}} & d2)
                 | ({24{is_max[3]}} & d3);

  // quads accepted and not yet popped
  reg  [3:0] inflight;
  wire [3:0] inflight_next = inflight + {3'd0, accept} - {3'd0, mq_pop};

  always @(posedge clk) begin
    if (rst) begin
      inflight <= 4'd0;
      q_ready <= 1'b0;
    end else begin
      inflight <= inflight_next;
      // the port closes at the edge that first samples rst_n low, a cycle
      // before the registered reset clears what it would accept
      q_ready <= rst_n & ~block & ~h1_change & (inflight_next <= 4'd7);
    end
  end

  assign in_empty = (inflight == 4'd0);

endmodule
