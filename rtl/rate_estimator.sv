// 3x3 count sum of one lane's pixel: column sums, then their total with the late neighbour pixel
module rate_estimator (
  input  logic                  pix_clk,
  input  logic [2:0][2:0][12:0] window,
  input  logic [12:0]           late,
  output logic [16:0]           rate
);

  logic [2:0][14:0] column_sum;

  always_ff @(posedge pix_clk) begin
    for (int column = 0; column < 3; column++) begin
      column_sum[column] <= {2'd0, window[0][column]} + {2'd0, window[1][column]} + {2'd0, window[2][column]};
    end
  end

  always_ff @(posedge pix_clk) begin
    rate <= {2'd0, column_sum[0]} + {2'd0, column_sum[1]} + {2'd0, column_sum[2]} + {4'd0, late};
  end

endmodule
