// Behavioural two-port 512x32 memory with revision 1.1's wrapper timing, for dwell_mem or obuf_mem

`timescale 1ns/1ps

module two_port_memory #(
  parameter string KIND = "dwell"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_address,
  input  logic        capture,
  output logic [31:0] read_data,
  output logic [8:0]  data_address,
  output logic        data_known,
  output int          collisions
);

  logic [31:0] memory [512];
  bit          known [512];

  // Macro output of the last read
  logic [31:0] dout = '0;
  logic [8:0]  dout_address = '0;
  bit          dout_known = 1'b0;

  // Dwell requests, registered at their edge as in front of the 2P macro
  bit          read_pending = 1'b0;
  logic [8:0]  read_pending_address = '0;
  bit          write_pending = 1'b0;
  logic [8:0]  write_pending_address = '0;
  logic [31:0] write_pending_data = '0;

  initial begin
    read_data = '0;
    data_address = '0;
    data_known = 1'b0;
    collisions = 0;
    for (int a = 0; a < 512; a++) begin
      memory[a] = '0;
      known[a] = 1'b0;
    end
  end

  // A pixel reset may cut the pair in progress, and after it the lane writes every word before it
  // reads one, and out_buffer restarts both pointers at 0. So the reference forgets every word.
  // Blocking assignments throughout, so the steps at one edge run in the order written. Inputs
  // change away from the rising edge or through nonblocking assignments, so none is read late.
  if (KIND == "dwell") begin : g_dwell

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int a = 0; a < 512; a++) begin
          known[a] = 1'b0;
        end
        read_pending = 1'b0;
        write_pending = 1'b0;
        dout_known = 1'b0;
        data_known = 1'b0;
      end else begin
        // 1.1 loads the macro output into read_data at every edge
        read_data = dout;
        data_address = dout_address;
        data_known = dout_known;

        // Read before write where both meet, which the lane never asks for
        if (read_pending) begin
          dout = memory[read_pending_address];
          dout_address = read_pending_address;
          dout_known = known[read_pending_address];
          if (write_pending && write_pending_address == read_pending_address) begin
            collisions++;
          end
        end
        if (write_pending) begin
          memory[write_pending_address] = write_pending_data;
          known[write_pending_address] = 1'b1;
        end

        read_pending = read;
        read_pending_address = read_address;
        write_pending = write;
        write_pending_address = write_address;
        write_pending_data = write_data;
      end
    end

  end else begin : g_obuf

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int a = 0; a < 512; a++) begin
          known[a] = 1'b0;
        end
        dout_known = 1'b0;
        data_known = 1'b0;
      end else begin
        if (capture || scan_mode) begin
          read_data = dout;
          data_address = dout_address;
          data_known = dout_known;
        end

        // A read in the edge of a write to its address gets the old word
        if (read) begin
          dout = memory[read_address];
          dout_address = read_address;
          dout_known = known[read_address];
          if (write && write_address == read_address) begin
            collisions++;
          end
        end
        if (write) begin
          memory[write_address] = write_data;
          known[write_address] = 1'b1;
        end
      end
    end

  end

endmodule
