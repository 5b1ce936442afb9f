// AHB-Lite master of the testbench, single word transfers on fab_clk
module ahb_master (
  input  logic        fab_clk,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  // Outputs change and inputs are read at the falling edge, for the rising edge that follows.
  // Assignments at the rising edge itself reached the slave one edge early in Verilator.

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  bit lock = 1'b0;

  // Set when an ERROR ended its data phase without the one-cycle warning ahead of it
  bit short_error = 1'b0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  task automatic acquire();
    while (lock)
      @(negedge fab_clk);
    lock = 1'b1;
  endtask

  task automatic address_phase(input logic write, input logic [15:0] addr, input logic [2:0] size,
                               input logic [1:0] trans);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = trans;
    hwrite = write;
    hsize  = size;
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = IDLE;
  endtask

  // Waits for the rising edge that takes the address phase and returns at the falling edge after
  // it. held counts the edges with hready low before it, and resp is the response that ends the
  // data phase before it.
  task automatic wait_ready(output int held, output logic resp);
    held = 0;
    while (!hready) begin
      held++;
      @(negedge fab_clk);
    end
    resp = hresp;
    @(negedge fab_clk);
  endtask

  // Data phase, from the falling edge after the address was taken
  task automatic data_phase(input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                            output int waits);
    bit warned = 1'b0;
    hwdata = wdata;
    waits  = 0;
    while (!hready) begin
      waits++;
      if (hresp)
        warned = 1'b1;
      @(negedge fab_clk);
    end
    rdata = hrdata;
    error = hresp;
    if (error && !warned)
      short_error = 1'b1;
  endtask

  // One transfer, taking the bus at the next falling edge once it is free
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output int waits,
                        input logic [2:0] size = 3'd2);
    acquire();
    @(negedge fab_clk);
    access_now(write, addr, wdata, rdata, error, waits, size);
    lock = 1'b0;
  endtask

  // The same, called at a falling edge, so that the address meets the very next rising edge. It
  // returns at the falling edge before the rising edge that ends the data phase.
  task automatic access_at_edge(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic error, output int waits,
                                input logic [2:0] size = 3'd2);
    acquire();
    access_now(write, addr, wdata, rdata, error, waits, size);
    lock = 1'b0;
  endtask

  // Called at a falling edge, so that the address meets the very next rising edge. Edges with
  // hready low before the address is taken count as waits too.
  task automatic access_now(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits,
                            input logic [2:0] size = 3'd2);
    int   held;
    logic unused;
    address_phase(write, addr, size, NONSEQ);
    wait_ready(held, unused);
    bus_idle();
    data_phase(wdata, rdata, error, waits);
    waits += held;
  endtask

  // Back-to-back writes, each address phase overlapping the data phase before it
  task automatic write_pipelined(input logic [15:0] addrs [$], input logic [31:0] values [$],
                                 output int errors);
    int   held;
    logic resp;
    errors = 0;
    if (addrs.size() == 0)
      return;
    acquire();
    @(negedge fab_clk);
    address_phase(1'b1, addrs[0], 3'd2, NONSEQ);
    wait_ready(held, resp);
    for (int i = 1; i <= addrs.size(); i++) begin
      hwdata = values[i - 1];
      if (i < addrs.size())
        address_phase(1'b1, addrs[i], 3'd2, NONSEQ);
      else
        bus_idle();
      wait_ready(held, resp);
      if (resp)
        errors++;
    end
    @(negedge fab_clk);
    lock = 1'b0;
  endtask

  // IDLE with the slave selected must end at once with OKAY
  task automatic idle_transfer(output bit okay);
    acquire();
    @(negedge fab_clk);
    address_phase(1'b0, 16'h0100, 3'd2, IDLE);
    @(negedge fab_clk);
    bus_idle();
    okay = hready && !hresp;
    lock = 1'b0;
  endtask

endmodule
