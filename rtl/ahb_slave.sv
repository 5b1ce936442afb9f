// AHB-Lite slave on the fabric clock. It decodes each address phase into a
// fabric-side register access, an access through cfg_bridge or an ERROR,
// and runs the data phase from flops: zero wait states for ID and BRIDGE,
// a posted write when the bridge is idle, and wait states for a read until
// the pixel side's data returns. A transfer still in its data phase when
// the slave leaves reset is ended with ERROR.

module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Bridge
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [15:2] bridge_addr,
  input  logic        bridge_idle,
  input  logic        bridge_down,
  input  logic        bridge_busy,
  input  logic        bridge_done,
  input  logic        bridge_fail,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4245_0100;

  typedef enum logic [2:0] {
    PHASE_RESET,
    PHASE_OKAY,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_WRITE_WAIT,
    PHASE_READ_QUEUE,
    PHASE_READ_WAIT
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [15:2] addr;
  logic        write_fabric;
  logic        write_bridge;
  logic        error_flag;
  logic        pending;

  // Address phase decode. These inputs pass the decode before their flops,
  // because the response in the first data-phase cycle depends on them.
  logic access;
  logic size_ok;
  logic fabric_mapped;
  logic pixel_mapped;

  assign access = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
  assign fabric_mapped = (ahb_haddr[15:3] == 13'd0);
  assign pixel_mapped = (ahb_haddr[15:8] == 8'h01)
                     || (ahb_haddr[15:8] == 8'h02)
                     || (ahb_haddr[15:10] == 6'b000001)
                     || ahb_haddr[15];

  // Transfer in its data phase. It is cleared by the reset pin itself, not by
  // the synchronized reset, so that it records an address phase that falls in
  // the synchronizer's two cycles after the pin rises, and still starts known
  // where the bus holds HREADY low through the reset. Its reset removal is
  // asynchronous, which is harmless because masters are idle while the bus
  // reset is asserted, so its input is 0 when the pin rises.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      pending <= 1'b0;
    end else if (ahb_hready) begin
      pending <= ahb_hsel && ahb_htrans[1];
    end
  end

  // A write that is posted at this edge makes the bridge busy, so the
  // address phase that meets it must wait.
  logic bridge_free;

  assign bridge_free = bridge_idle && !bridge_start;

  // Next phase
  phase_t phase_decoded;

  always_comb begin
    if (!access) begin
      phase_decoded = PHASE_OKAY;
    end else if (!size_ok || !(fabric_mapped || pixel_mapped)) begin
      phase_decoded = PHASE_ERROR_FIRST;
    end else if (fabric_mapped) begin
      phase_decoded = PHASE_OKAY;
    end else if (bridge_down) begin
      phase_decoded = PHASE_ERROR_FIRST;
    end else if (ahb_hwrite && bridge_free) begin
      phase_decoded = PHASE_OKAY;
    end else if (ahb_hwrite) begin
      phase_decoded = PHASE_WRITE_WAIT;
    end else begin
      phase_decoded = PHASE_READ_QUEUE;
    end
  end

  always_comb begin
    case (phase)
      PHASE_RESET: begin
        phase_next = pending ? PHASE_ERROR_FIRST : phase_decoded;
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_SECOND;
      end
      PHASE_WRITE_WAIT: begin
        if (bridge_down) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (bridge_idle) begin
          phase_next = PHASE_OKAY;
        end else begin
          phase_next = PHASE_WRITE_WAIT;
        end
      end
      PHASE_READ_QUEUE: begin
        if (bridge_down) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (bridge_idle) begin
          phase_next = PHASE_READ_WAIT;
        end else begin
          phase_next = PHASE_READ_QUEUE;
        end
      end
      PHASE_READ_WAIT: begin
        if (bridge_fail) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (bridge_done) begin
          phase_next = PHASE_OKAY;
        end else begin
          phase_next = PHASE_READ_WAIT;
        end
      end
      default: begin
        phase_next = phase_decoded;
      end
    endcase
  end

  // Bridge start: a posted write at the end of its data phase, a read as
  // soon as the bridge is idle
  assign bridge_start = (phase == PHASE_OKAY && write_bridge)
                     || (phase == PHASE_READ_QUEUE && bridge_idle);
  assign bridge_write = write_bridge;
  assign bridge_addr = addr;

  // Data phase
  logic okay_next;

  assign okay_next = (phase_next == PHASE_OKAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_RESET;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      addr <= '0;
      write_fabric <= 1'b0;
      write_bridge <= 1'b0;
    end else begin
      phase <= phase_next;
      ahb_hreadyout <= okay_next || (phase_next == PHASE_ERROR_SECOND);
      ahb_hresp <= (phase_next == PHASE_ERROR_FIRST) || (phase_next == PHASE_ERROR_SECOND);
      if (access) begin
        addr <= ahb_haddr[15:2];
      end
      write_fabric <= okay_next && access && ahb_hwrite && fabric_mapped;
      write_bridge <= okay_next && (phase == PHASE_WRITE_WAIT || (access && ahb_hwrite && !fabric_mapped));
    end
  end

  // Read data
  logic [31:0] bridge_status;

  assign bridge_status = {29'd0, error_flag, bridge_down, bridge_busy || bridge_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (phase == PHASE_READ_WAIT && bridge_done) begin
      ahb_hrdata <= bridge_rdata;
    end else if (okay_next && access && !ahb_hwrite && fabric_mapped) begin
      ahb_hrdata <= ahb_haddr[2] ? bridge_status : ID_VALUE;
    end
  end

  // BRIDGE.error, set by every ERROR response. A set in the same cycle as
  // the clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else if (phase_next == PHASE_ERROR_FIRST) begin
      error_flag <= 1'b1;
    end else if (write_fabric && addr[2] && ahb_hwdata[2]) begin
      error_flag <= 1'b0;
    end
  end

endmodule
