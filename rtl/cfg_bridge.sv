// Carries one configuration access at a time from the fabric clock to the
// pixel clock, by a four-phase request and acknowledge with held data. The
// pixel side routes the access to pix_regs, or sends it 16 bits a cycle
// to one quadrant or to all four over each quadrant's own link, and
// acknowledges once every addressed unit has answered. Each side clears
// itself synchronously when it sees the other domain's reset. The pixel
// side synchronizes the fabric reset itself, and the fabric side
// synchronizes the pixel side's ready flag, which the pixel reset clears
// and which stays low until the fabric side has seen it low.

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
  output logic [3:0]       link_valid,
  output logic [3:0][15:0] link_data,
  input  logic [3:0]       answer_valid,
  input  logic [3:0][7:0]  answer_data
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
  logic [3:0]  answering;
  logic [1:0]  answer_bytes;
  logic [3:0]  cfg_ack;
  logic [4:0]  acks;
  logic [4:0]  remaining;
  logic        issue;
  logic        cfg_write;
  logic [12:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0]  answer_byte;

  // A quadrant answers a write with one byte and a read with four. Only
  // one unit is addressed by a read, so one byte counter serves all four.
  assign answering = answer_valid & outstanding[3:0];
  assign cfg_ack = answering & {4{cfg_write || answer_bytes == 2'd3}};
  assign acks = {reg_ack, cfg_ack};
  assign remaining = outstanding & ~acks;
  assign issue = (state == PIX_IDLE) && fab_up_sync && req_sync;

  always_comb begin
    answer_byte = 8'd0;
    for (int q = 0; q < 4; q++) begin
      if (answering[q]) begin
        answer_byte = answer_byte | answer_data[q];
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      answer_bytes <= 2'd0;
    end else if (issue) begin
      answer_bytes <= 2'd0;
    end else if (answering != 4'd0) begin
      answer_bytes <= answer_bytes + 2'd1;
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

  // Access held on the pixel side, and the pix_regs request
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      reg_req <= 1'b0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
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

  // Quadrant links
  // A read is one word and a write three. The first word is loaded from
  // the held request in the issue cycle, like the access registers above,
  // to save a cycle. The data words go out even after a fabric reset
  // clears the access, because the quadrant will answer it and PIX_FLUSH
  // waits for that answer.
  logic        sending;
  logic [3:0]  send_targets;
  logic        send_high;
  logic [15:0] first_word;
  logic [15:0] data_word;

  assign first_word = {request_write, 2'd0, unit_addr};
  assign data_word = send_high ? cfg_wdata[31:16] : cfg_wdata[15:0];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      sending <= 1'b0;
      send_targets <= 4'd0;
      send_high <= 1'b0;
    end else if (issue) begin
      sending <= request_write && targets[3:0] != 4'd0;
      send_targets <= targets[3:0];
      send_high <= 1'b0;
    end else if (sending) begin
      sending <= !send_high;
      send_high <= 1'b1;
    end
  end

  // One set of flops for each quadrant, so that no net is shared by two
  // partitions
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      link_valid <= 4'd0;
      link_data <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (issue && targets[q]) begin
          link_valid[q] <= 1'b1;
          link_data[q] <= first_word;
        end else if (sending && send_targets[q]) begin
          link_valid[q] <= 1'b1;
          link_data[q] <= data_word;
        end else begin
          link_valid[q] <= 1'b0;
          link_data[q] <= 16'd0;
        end
      end
    end
  end

  // Read data is held without reset, so a pixel reset between the
  // acknowledge and its sample on the fabric side cannot change it. A
  // quadrant's bytes shift in low byte first.
  always_ff @(posedge pix_clk) begin
    if (state == PIX_BUSY && !cfg_write) begin
      if (reg_ack && outstanding[4]) begin
        pix_rdata <= reg_rdata;
      end else if (answering != 4'd0) begin
        pix_rdata <= {answer_byte, pix_rdata[31:8]};
      end
    end
  end

endmodule
