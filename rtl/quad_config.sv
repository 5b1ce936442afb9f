// Configuration port of the quadrant: shadow and active settings, status registers and map accesses.
// A request comes in 16 bits a cycle and is decoded once its last word is in. A register access is
// answered in the next cycle, and a map access holds map_req to its lane until the lane acknowledges,
// which it does after a cycle with no pixel read. The answer goes back a byte a cycle, and a commit
// copies the whole shadow set into the active set at once.
module quad_config #(
  parameter int LANES = 2
) (
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,
  input  logic                   scan_mode,
  input  logic                   cfg_in_valid,
  input  logic [15:0]            cfg_in_data,
  output logic                   cfg_out_valid,
  output logic [7:0]             cfg_out_data,
  input  logic                   commit_load,
  output logic [255:0]           set_w0,
  output logic [255:0]           set_slope,
  output logic [16:0]            set_win_lo,
  output logic [16:0]            set_win_hi,
  output logic [1:0]             set_rate_shift,
  output logic [3:0]             set_tau_shift,
  output logic [LANES-1:0]       map_req,
  output logic                   map_write,
  output logic                   map_half,
  output logic [8:0]             map_addr,
  output logic [31:0]            map_wdata,
  input  logic [LANES-1:0]       map_ack,
  input  logic [LANES-1:0][31:0] map_rdata,
  input  logic [LANES-1:0]       qx_sat,
  input  logic [LANES-1:0]       res_sat
);

  localparam logic [15:0] W0_RESET = 16'h4000;
  localparam logic [16:0] WIN_HI_RESET = 17'h1FFFF;
  localparam logic [3:0]  TAU_SHIFT_RESET = 4'd8;

  // Register indexes
  localparam logic [5:0] WIN_LO = 6'd16;
  localparam logic [5:0] WIN_HI = 6'd17;
  localparam logic [5:0] SHIFTS = 6'd18;
  localparam logic [5:0] QSTAT = 6'd32;
  localparam logic [5:0] SAT_COUNT = 6'd33;

  // Request words
  // Word 0 holds the write flag in bit 15 and the address in bits 12 to 0. A write follows with two
  // data words, low half first. A gap in the valid ends a request, so a word lost to a reset cannot
  // shift the next one.
  logic [1:0]  word_position;
  logic        request_end;
  logic        cfg_req;
  logic        cfg_write;
  logic [12:0] cfg_addr;
  logic [31:0] cfg_wdata;

  assign request_end = cfg_in_valid & (((word_position == 2'd0) & ~cfg_in_data[15])
                                     | (word_position == 2'd2));

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      word_position <= 2'd0;
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= request_end;
      if (!cfg_in_valid || request_end) begin
        word_position <= 2'd0;
      end else begin
        word_position <= word_position + 2'd1;
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    if (cfg_in_valid) begin
      if (word_position == 2'd0) begin
        cfg_write <= cfg_in_data[15];
        cfg_addr <= cfg_in_data[12:0];
      end else begin
        cfg_wdata <= {cfg_in_data, cfg_wdata[31:16]};
      end
    end
  end

  // Request decode
  // Address bit 11 selects nothing in either space.
  logic [5:0] index;
  logic       register_access;
  logic       register_write;
  logic       map_start;
  logic       unused_address;

  assign index = cfg_addr[5:0];
  assign register_access = cfg_req & ~cfg_addr[12];
  assign register_write = register_access & cfg_write;
  assign map_start = cfg_req & cfg_addr[12];
  assign unused_address = cfg_addr[11];

  // The clock gates are also open while reset is low. The registers behind them then see clock
  // edges during reset, so that a simulation which starts with reset already low still resets them.
  logic resetting;

  assign resetting = ~pix_rst_n;

  // Shadow weights
  logic [15:0][31:0] shadow_weight;

  for (genvar segment = 0; segment < 16; segment++) begin : g_weight
    logic        weight_clk;
    logic [31:0] weight;

    clock_gate u_gate (
      .clk       (pix_clk),
      .enable    (resetting | (register_write & (index == 6'(segment)))),
      .scan_mode (scan_mode),
      .gclk      (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        weight <= {16'd0, W0_RESET};
      end else begin
        weight <= cfg_wdata;
      end
    end

    assign shadow_weight[segment] = weight;
  end

  // Shadow window and shifts
  logic        win_lo_clk;
  logic        win_hi_clk;
  logic        shifts_clk;
  logic [16:0] shadow_win_lo;
  logic [16:0] shadow_win_hi;
  logic [1:0]  shadow_rate_shift;
  logic [3:0]  shadow_tau_shift;

  clock_gate u_win_lo_gate (
    .clk       (pix_clk),
    .enable    (resetting | (register_write & (index == WIN_LO))),
    .scan_mode (scan_mode),
    .gclk      (win_lo_clk)
  );

  clock_gate u_win_hi_gate (
    .clk       (pix_clk),
    .enable    (resetting | (register_write & (index == WIN_HI))),
    .scan_mode (scan_mode),
    .gclk      (win_hi_clk)
  );

  clock_gate u_shifts_gate (
    .clk       (pix_clk),
    .enable    (resetting | (register_write & (index == SHIFTS))),
    .scan_mode (scan_mode),
    .gclk      (shifts_clk)
  );

  always_ff @(posedge win_lo_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      shadow_win_lo <= 17'd0;
    end else begin
      shadow_win_lo <= cfg_wdata[16:0];
    end
  end

  always_ff @(posedge win_hi_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      shadow_win_hi <= WIN_HI_RESET;
    end else begin
      shadow_win_hi <= cfg_wdata[16:0];
    end
  end

  always_ff @(posedge shifts_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      shadow_rate_shift <= 2'd0;
      shadow_tau_shift <= TAU_SHIFT_RESET;
    end else begin
      shadow_rate_shift <= cfg_wdata[1:0];
      shadow_tau_shift <= cfg_wdata[11:8];
    end
  end

  // Active settings
  logic active_clk;

  clock_gate u_active_gate (
    .clk       (pix_clk),
    .enable    (resetting | commit_load),
    .scan_mode (scan_mode),
    .gclk      (active_clk)
  );

  always_ff @(posedge active_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      set_w0 <= {16{W0_RESET}};
      set_slope <= 256'd0;
      set_win_lo <= 17'd0;
      set_win_hi <= WIN_HI_RESET;
      set_rate_shift <= 2'd0;
      set_tau_shift <= TAU_SHIFT_RESET;
    end else begin
      for (int segment = 0; segment < 16; segment++) begin
        set_w0[16*segment +: 16] <= shadow_weight[segment][15:0];
        set_slope[16*segment +: 16] <= shadow_weight[segment][31:16];
      end
      set_win_lo <= shadow_win_lo;
      set_win_hi <= shadow_win_hi;
      set_rate_shift <= shadow_rate_shift;
      set_tau_shift <= shadow_tau_shift;
    end
  end

  // Status
  logic        qstat_write;
  logic        sat_clear;
  logic [1:0]  sat_events;
  logic [16:0] sat_next;
  logic        qx_sat_flag;
  logic [15:0] sat_count;

  assign qstat_write = register_write & (index == QSTAT);
  assign sat_clear = register_write & (index == SAT_COUNT);

  always_comb begin
    sat_events = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      sat_events = sat_events + {1'b0, res_sat[lane]};
    end
  end

  assign sat_next = {1'b0, sat_count} + {15'd0, sat_events};

  // A clear loses to a new event on a sticky bit and wins over one on a counter.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      qx_sat_flag <= 1'b0;
      sat_count <= 16'd0;
    end else begin
      qx_sat_flag <= (qx_sat_flag & ~(qstat_write & cfg_wdata[0])) | (|qx_sat);
      if (sat_clear) begin
        sat_count <= 16'd0;
      end else begin
        sat_count <= sat_next[16] ? 16'hFFFF : sat_next[15:0];
      end
    end
  end

  // Register read
  logic [31:0] read_data;

  always_comb begin
    if (index[5:4] == 2'd0) begin
      read_data = shadow_weight[index[3:0]];
    end else begin
      case (index)
        WIN_LO:       read_data = {15'd0, shadow_win_lo};
        WIN_HI:       read_data = {15'd0, shadow_win_hi};
        SHIFTS:       read_data = {20'd0, shadow_tau_shift, 6'd0, shadow_rate_shift};
        QSTAT:        read_data = {31'd0, qx_sat_flag};
        SAT_COUNT:    read_data = {16'd0, sat_count};
        default:      read_data = 32'd0;
      endcase
    end
  end

  // Map access
  // The lane reads the request's own fields while it waits for a free map cycle. They hold still,
  // because the bridge sends the next request only after this one is answered.
  logic        map_done;
  logic [31:0] map_read;

  assign map_write = cfg_write;
  assign map_half = cfg_addr[0];
  assign map_addr = cfg_addr[9:1];
  assign map_wdata = cfg_wdata;

  always_comb begin
    map_done = 1'b0;
    map_read = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (map_req[lane] & map_ack[lane]) begin
        map_done = 1'b1;
        map_read = map_rdata[lane];
      end
    end
  end

  // map_req stays high in the acknowledge cycle and drops in the next.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      map_req <= '0;
    end else if (map_start) begin
      for (int lane = 0; lane < LANES; lane++) begin
        map_req[lane] <= cfg_addr[10] == 1'(lane);
      end
    end else if (map_done) begin
      map_req <= '0;
    end
  end

  // Answer
  // A write is answered with one byte and a read with four, low byte first.
  logic [1:0]  answer_left;
  logic [31:0] answer;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_out_valid <= 1'b0;
      answer_left <= 2'd0;
      answer <= 32'd0;
    end else if (register_access | map_done) begin
      cfg_out_valid <= 1'b1;
      answer_left <= cfg_write ? 2'd0 : 2'd3;
      if (cfg_write) begin
        answer <= 32'd0;
      end else if (register_access) begin
        answer <= read_data;
      end else begin
        answer <= map_read;
      end
    end else begin
      cfg_out_valid <= answer_left != 2'd0;
      answer_left <= answer_left - {1'b0, answer_left != 2'd0};
      answer <= {8'd0, answer[31:8]};
    end
  end

  assign cfg_out_data = answer[7:0];

endmodule
