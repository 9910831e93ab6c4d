module hz_apb #(
  parameter REFIT_LANES = 8
) (
  input  wire        pclk,
  input  wire        apb_presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  input  wire        clk,
  input  wire        rst,

  output reg  [2:0]  cfg_func,
  output reg         cfg_wen,
  output reg         cfg_hz_disable,
  output reg  [23:0] cfg_clear_depth,
  output reg  [31:0] cfg_comp_base,
  output reg  [31:0] cfg_exp_base,

  output reg         block,
  input  wire        in_empty,
  input  wire        sum_idle,
  input  wire        mq_empty,
  input  wire        merge_idle,

  output reg         sum_close_req,
  output reg         merge_close_req,
  input  wire        sum_close_done,
  input  wire        merge_close_done,
  output reg         flush_req,
  input  wire        flush_done,
  output reg         rb_start,
  output reg         rb_kind,
  output reg  [23:0] rb_first,
  output reg  [24:0] rb_count,
  input  wire        rb_done,
  input  wire        wr_idle,
  input  wire        sweep_done
);

  localparam [3:0] INDEX_CTRL = 4'd0;
  localparam [3:0] INDEX_CLEAR_DEPTH = 4'd1;
  localparam [3:0] INDEX_COMP_BASE = 4'd2;
  localparam [3:0] INDEX_EXP_BASE = 4'd3;
  localparam [3:0] INDEX_CMD_FIRST = 4'd4;
  localparam [3:0] INDEX_CMD_COUNT = 4'd5;
  localparam [3:0] INDEX_CMD = 4'd6;
  localparam [3:0] INDEX_STATUS = 4'd7;
  localparam [3:0] INDEX_ID = 4'd8;
  localparam [3:0] INDEX_CONFIG = 4'd9;

  localparam [31:0] ID_VALUE = 32'h5EB0_0002;

  localparam [1:0] CMD_FLUSH = 2'd2;
  localparam [1:0] CMD_REBUILD = 2'd3;

  localparam [1:0] ACCESS_IDLE = 2'd0;
  localparam [1:0] ACCESS_REQUEST = 2'd1;
  localparam [1:0] ACCESS_RESPOND = 2'd2;

  localparam [2:0] SEQ_IDLE = 3'd0;
  localparam [2:0] SEQ_DRAIN = 3'd1;
  localparam [2:0] SEQ_CLOSE = 3'd2;
  localparam [2:0] SEQ_RUN = 3'd3;
  localparam [2:0] SEQ_FINISH = 3'd4;

  // pclk domain

  reg [1:0]  access_state;
  reg        request;
  wire       acknowledge_pclk;

  reg [2:0]  reg_func;
  reg        reg_wen;
  reg        reg_hz_disable;
  reg [23:0] reg_clear_depth;
  reg [31:0] reg_comp_base;
  reg [31:0] reg_exp_base;
  reg [23:0] reg_cmd_first;
  reg [24:0] reg_cmd_count;

  // held from the start of an access until the next one starts
  reg [3:0]  hold_index;
  reg        hold_mapped;
  reg        hold_write;
  reg        hold_cmd;
  reg [1:0]  hold_code;

  reg [31:0] read_data;

  // clk-domain handshake and results, stable while the acknowledge is high
  reg        acknowledge;
  reg [1:0]  status_hold;
  reg        error_hold;

  wire [3:0] paddr_index = apb_paddr[5:2];
  wire       paddr_mapped = (apb_paddr[1:0] == 2'b00) & (apb_paddr[11:6] == 6'd0) & (paddr_index <= INDEX_CONFIG);
  wire       access_start = (access_state == ACCESS_IDLE) & apb_psel & apb_penable & ~acknowledge_pclk;
  wire       register_write = access_start & apb_pwrite & paddr_mapped;

  // not reset by apb_presetn: it must follow the clk side through a pclk reset
  hz_sync2 #(.WIDTH(1)) acknowledge_sync (
    .clk(pclk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_pclk)
  );

  // access handshake
  always @(posedge pclk) begin
    if (!apb_presetn) begin
      access_state <= ACCESS_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_REQUEST;
            request <= 1'b1;
          end
        end
        ACCESS_REQUEST: begin
          if (acknowledge_pclk) begin
            access_state <= ACCESS_RESPOND;
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ~hold_mapped | error_hold;
            apb_prdata <= read_data;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  always @(posedge pclk) begin
    if (access_start) begin
      hold_index <= paddr_index;
      hold_mapped <= paddr_mapped;
      hold_write <= apb_pwrite;
      hold_cmd <= apb_pwrite & paddr_mapped & (paddr_index == INDEX_CMD);
      hold_code <= apb_pwdata[1:0];
    end
  end

  // register file
  always @(posedge pclk) begin
    if (!apb_presetn) begin
      reg_func <= 3'd7;
      reg_wen <= 1'b1;
      reg_hz_disable <= 1'b0;
      reg_clear_depth <= 24'hFF_FFFF;
      reg_comp_base <= 32'd0;
      reg_exp_base <= 32'd0;
      reg_cmd_first <= 24'd0;
      reg_cmd_count <= 25'd0;
    end else if (register_write) begin
      case (paddr_index)
        INDEX_CTRL: begin
          reg_func <= apb_pwdata[2:0];
          reg_wen <= apb_pwdata[3];
          reg_hz_disable <= apb_pwdata[4];
        end
        INDEX_CLEAR_DEPTH: begin
          reg_clear_depth <= apb_pwdata[23:0];
        end
        INDEX_COMP_BASE: begin
          reg_comp_base <= apb_pwdata;
        end
        INDEX_EXP_BASE: begin
          reg_exp_base <= apb_pwdata;
        end
        INDEX_CMD_FIRST: begin
          reg_cmd_first <= apb_pwdata[23:0];
        end
        INDEX_CMD_COUNT: begin
          reg_cmd_count <= apb_pwdata[24:0];
        end
        default: begin
        end
      endcase
    end
  end

  // read data
  always @(*) begin
    read_data = 32'd0;
    if (!hold_write && hold_mapped) begin
      case (hold_index)
        INDEX_CTRL: read_data = {27'd0, reg_hz_disable, reg_wen, reg_func};
        INDEX_CLEAR_DEPTH: read_data = {8'd0, reg_clear_depth};
        INDEX_COMP_BASE: read_data = reg_comp_base;
        INDEX_EXP_BASE: read_data = reg_exp_base;
        INDEX_CMD_FIRST: read_data = {8'd0, reg_cmd_first};
        INDEX_CMD_COUNT: read_data = {7'd0, reg_cmd_count};
        INDEX_STATUS: read_data = {30'd0, status_hold};
        INDEX_ID: read_data = ID_VALUE;
        INDEX_CONFIG: read_data = {27'd0, REFIT_LANES[4:0]};
        default: read_data = 32'd0;
      endcase
    end
  end

  // clk domain

  wire       request_clk;
  reg [2:0]  seq_state;
  reg [1:0]  seq_code;

  hz_sync2 #(.WIDTH(1)) request_sync (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(request_clk)
  );

  wire busy = (seq_state != SEQ_IDLE);
  wire request_new = request_clk & ~acknowledge;
  wire command_start = request_new & hold_cmd & ~busy & (hold_code != 2'd0);

  always @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (request_new) begin
      acknowledge <= 1'b1;
    end else if (!request_clk) begin
      acknowledge <= 1'b0;
    end
  end

  // no reset: the pclk side may sample these while the clk side is reset
  always @(posedge clk) begin
    if (request_new) begin
      status_hold <= {sweep_done, busy};
      error_hold <= hold_cmd & busy;
    end
  end

  // configuration copies
  always @(posedge clk) begin
    if (rst) begin
      cfg_func <= 3'd7;
      cfg_wen <= 1'b1;
      cfg_hz_disable <= 1'b0;
      cfg_clear_depth <= 24'hFF_FFFF;
      cfg_comp_base <= 32'd0;
      cfg_exp_base <= 32'd0;
    end else if (request_new) begin
      cfg_func <= reg_func;
      cfg_wen <= reg_wen;
      cfg_hz_disable <= reg_hz_disable;
      cfg_clear_depth <= reg_clear_depth;
      cfg_comp_base <= reg_comp_base;
      cfg_exp_base <= reg_exp_base;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      seq_code <= 2'd0;
      rb_first <= 24'd0;
      rb_count <= 25'd0;
    end else if (command_start) begin
      seq_code <= hold_code;
      rb_first <= reg_cmd_first;
      rb_count <= reg_cmd_count;
    end
  end

  // command sequencer
  wire drained = sweep_done & in_empty & sum_idle & mq_empty & merge_idle;
  wire run_done = (seq_code == CMD_FLUSH) ? flush_done : rb_done;

  reg [1:0] seq_wait;
  reg       sum_closed;
  reg       merge_closed;
  reg [2:0] seq_state_next;

  wire sum_closed_now = sum_closed | sum_close_done;
  wire merge_closed_now = merge_closed | merge_close_done;

  // the drain condition must hold for three cycles, so a quad taken as the port
  // closes, or one moving between units, is seen
  always @(*) begin
    seq_state_next = seq_state;
    case (seq_state)
      SEQ_IDLE: begin
        if (command_start) begin
          seq_state_next = SEQ_DRAIN;
        end
      end
      SEQ_DRAIN: begin
        if (drained && seq_wait == 2'd2) begin
          seq_state_next = SEQ_CLOSE;
        end
      end
      SEQ_CLOSE: begin
        if (sum_closed_now && merge_closed_now) begin
          seq_state_next = SEQ_RUN;
        end
      end
      SEQ_RUN: begin
        if (run_done) begin
          seq_state_next = SEQ_FINISH;
        end
      end
      SEQ_FINISH: begin
        if (wr_idle && seq_wait >= 2'd2) begin
          seq_state_next = SEQ_IDLE;
        end
      end
      default: begin
        seq_state_next = SEQ_IDLE;
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      seq_wait <= 2'd0;
      sum_closed <= 1'b0;
      merge_closed <= 1'b0;
      block <= 1'b1;
      sum_close_req <= 1'b0;
      merge_close_req <= 1'b0;
      flush_req <= 1'b0;
      rb_start <= 1'b0;
      rb_kind <= 1'b0;
    end else begin
      seq_state <= seq_state_next;
      block <= (seq_state_next != SEQ_IDLE) | ~sweep_done;

      // wait counter: consecutive drained cycles, or cycles spent finishing
      if (seq_state_next != seq_state) begin
        seq_wait <= 2'd0;
      end else if (seq_state == SEQ_DRAIN && !drained) begin
        seq_wait <= 2'd0;
      end else if (seq_wait != 2'd3) begin
        seq_wait <= seq_wait + 2'd1;
      end

      sum_close_req <= (seq_state == SEQ_DRAIN) & (seq_state_next == SEQ_CLOSE);
      merge_close_req <= (seq_state == SEQ_DRAIN) & (seq_state_next == SEQ_CLOSE);

      if (seq_state == SEQ_CLOSE) begin
        sum_closed <= sum_closed_now;
        merge_closed <= merge_closed_now;
      end else begin
        sum_closed <= 1'b0;
        merge_closed <= 1'b0;
      end

      flush_req <= (seq_state == SEQ_CLOSE) & (seq_state_next == SEQ_RUN) & (seq_code == CMD_FLUSH);
      rb_start <= (seq_state == SEQ_CLOSE) & (seq_state_next == SEQ_RUN) & (seq_code != CMD_FLUSH);
      if ((seq_state == SEQ_CLOSE) && (seq_state_next == SEQ_RUN)) begin
        rb_kind <= (seq_code == CMD_REBUILD);
      end
    end
  end

endmodule
