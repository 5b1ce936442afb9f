// Carries one configuration access at a time from the fabric clock to the
// pixel clock, by a four-phase request and acknowledge with held data. The
// pixel side routes the access to pix_regs, to one quadrant or to all four,
// and acknowledges once every addressed unit has. Each side clears itself
// synchronously when it sees the other domain's reset. The pixel side
// synchronizes the fabric reset itself, and the fabric side synchronizes
// the pixel side's ready flag, which the pixel reset clears and which stays
// low until the fabric side has seen it low.

module cfg_bridge (
  // Fabric side
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         start,
  input  logic         start_write,
  input  logic [15:2]  start_addr,
  input  logic [31:0]  start_wdata,
  output logic         idle,
  output logic         down,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic [31:0]  rdata,

  // Pixel side
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  output logic         reg_req,
  output logic         reg_write,
  output logic [5:0]   reg_index,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [12:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata
);

  // Crossing flops, one driver each
  logic        request;
  logic        hold;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        pix_ready;
  logic        pix_ack;
  logic [31:0] pix_rdata;

  // Fabric side
  logic ack_sync;
  logic ready_sync;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (pix_ack),
    .q     (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_ready_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (pix_ready),
    .q     (ready_sync)
  );

  assign down = !ready_sync || hold;
  assign busy = request || ack_sync;
  assign idle = !down && !busy;
  assign done = request && ack_sync && ready_sync;
  assign fail = request && !ready_sync;
  assign rdata = pix_rdata;

  // Request. After a fabric reset, hold stays high until the pixel side is
  // seen ready again. The pixel side drops pix_ready within three pixel
  // cycles of the fabric reset, long before the first sample that
  // u_ready_sync takes after the release, so a stale ready is never seen.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request <= 1'b0;
      hold <= 1'b1;
    end else begin
      hold <= !ready_sync;
      if (!ready_sync) begin
        request <= 1'b0;
      end else if (done) begin
        request <= 1'b0;
      end else if (start && idle) begin
        request <= 1'b1;
      end
    end
  end

  // Held request data, stable while request is high
  always_ff @(posedge fab_clk) begin
    if (start && idle) begin
      request_write <= start_write;
      request_addr <= start_addr;
      if (start_write) begin
        request_wdata <= start_wdata;
      end
    end
  end

  // Pixel side
  logic req_sync;
  logic hold_sync;
  logic fab_up_sync;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (request),
    .q     (req_sync)
  );

  sync_2ff #(.WIDTH(1)) u_hold_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (hold),
    .q     (hold_sync)
  );

  sync_2ff #(.WIDTH(1)) u_fab_reset_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (fab_rst_n),
    .q     (fab_up_sync)
  );

  // Routing of the held address
  logic        target_regs;
  logic        target_all;
  logic        target_map;
  logic [1:0]  quadrant;
  logic [3:0]  quadrant_select;
  logic [4:0]  targets;
  logic [12:0] unit_addr;

  assign target_regs = (request_addr[15:8] == 8'h01);
  assign target_all = (request_addr[15:8] == 8'h02);
  assign target_map = request_addr[15];
  assign quadrant = target_map ? request_addr[14:13] : request_addr[9:8];
  assign quadrant_select = 4'b0001 << quadrant;

  always_comb begin
    if (target_regs) begin
      targets = 5'b10000;
    end else if (target_all && request_write) begin
      targets = 5'b01111;
    end else if (target_all) begin
      targets = 5'b00001;
    end else begin
      targets = {1'b0, quadrant_select};
    end
  end

  assign unit_addr = target_map ? {2'b10, request_addr[12:2]} : {7'd0, request_addr[7:2]};

  // Access state
  typedef enum logic [2:0] {
    PIX_DOWN,
    PIX_FLUSH,
    PIX_IDLE,
    PIX_BUSY,
    PIX_ACK
  } pix_state_t;

  pix_state_t  state;
  logic [4:0]  outstanding;
  logic [4:0]  acks;
  logic [4:0]  remaining;
  logic        issue;
  logic        read_capture;
  logic [31:0] read_value;

  assign acks = {reg_ack, cfg_ack};
  assign remaining = outstanding & ~acks;
  assign issue = (state == PIX_IDLE) && fab_up_sync && req_sync;
  assign read_capture = (state == PIX_BUSY) && !cfg_write && (acks & outstanding) != 5'd0;

  // Only one unit is addressed by a read
  always_comb begin
    read_value = (reg_ack && outstanding[4]) ? reg_rdata : 32'd0;
    for (int q = 0; q < 4; q++) begin
      if (cfg_ack[q] && outstanding[q]) begin
        read_value = read_value | cfg_rdata[32*q +: 32];
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      state <= PIX_DOWN;
      pix_ready <= 1'b0;
      pix_ack <= 1'b0;
      outstanding <= '0;
    end else begin
      outstanding <= issue ? targets : remaining;
      case (state)
        // An access that a quadrant took before the clear still runs there.
        // pix_ack stays high for it, so that the fabric side, once ready,
        // sees the bridge busy rather than down until it has finished.
        PIX_DOWN: begin
          pix_ack <= (remaining != 5'd0);
          if (fab_up_sync && hold_sync && !req_sync) begin
            state <= (remaining != 5'd0) ? PIX_FLUSH : PIX_IDLE;
            pix_ready <= 1'b1;
          end
        end
        PIX_FLUSH: begin
          if (!fab_up_sync) begin
            state <= PIX_DOWN;
            pix_ready <= 1'b0;
          end else if (remaining == 5'd0) begin
            state <= PIX_IDLE;
            pix_ack <= 1'b0;
          end
        end
        PIX_IDLE: begin
          if (!fab_up_sync) begin
            state <= PIX_DOWN;
            pix_ready <= 1'b0;
          end else if (req_sync) begin
            state <= PIX_BUSY;
          end
        end
        PIX_BUSY: begin
          if (!fab_up_sync) begin
            state <= PIX_DOWN;
            pix_ready <= 1'b0;
          end else if (remaining == 5'd0) begin
            state <= PIX_ACK;
            pix_ack <= 1'b1;
          end
        end
        default: begin
          if (!fab_up_sync) begin
            state <= PIX_DOWN;
            pix_ready <= 1'b0;
          end else if (!req_sync) begin
            state <= PIX_IDLE;
            pix_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Unit requests, one cycle long
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_req <= '0;
      reg_req <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_req <= issue ? targets[3:0] : 4'd0;
      reg_req <= issue && targets[4];
      if (issue) begin
        cfg_write <= request_write;
        cfg_addr <= unit_addr;
        cfg_wdata <= request_wdata;
      end
    end
  end

  assign reg_write = cfg_write;
  assign reg_index = cfg_addr[5:0];
  assign reg_wdata = cfg_wdata;

  // Read data is held without reset, so a pixel reset between the
  // acknowledge and its sample on the fabric side cannot change it.
  always_ff @(posedge pix_clk) begin
    if (read_capture) begin
      pix_rdata <= read_value;
    end
  end

endmodule
