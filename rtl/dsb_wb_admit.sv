module dsb_wb_admit (
  input  logic            clk,
  input  logic            rst_n_sync,
  input  logic [7:0]      admit_request,
  input  logic [7:0][45:0] admit_line,
  input  logic            wb_space,
  output logic [7:0]      admit_grant,
  output logic            admitted_valid,
  output logic [2:0]      admitted_cluster,
  output logic [45:0]     admitted_line,
  input  logic [7:0][3:0] cluster_error,
  output logic [3:0]      error_pulse
);

  logic [7:0]  pointer;
  logic [7:0]  upper;
  logic [7:0]  pick;
  logic [2:0]  winner;
  logic [45:0] winner_line;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] below;
    below = bits << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return bits & ~below;
  endfunction

  // round robin
  // the pointer marks every cluster after the last winner
  always_comb begin
    upper = admit_request & pointer;
    pick = (upper != 8'd0) ? lowest(upper) : lowest(admit_request);
    admit_grant = wb_space ? pick : 8'd0;
  end

  always_comb begin
    winner = 3'd0;
    winner_line = '0;
    for (int c = 0; c < 8; c++) begin
      if (admit_grant[c]) begin
        winner = winner | 3'(c);
        winner_line = winner_line | admit_line[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    admitted_cluster <= winner;
    admitted_line <= winner_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      admitted_valid <= 1'b0;
      pointer <= 8'hff;
    end else begin
      admitted_valid <= admit_grant != 8'd0;
      if (admit_grant != 8'd0) begin
        pointer <= ~((admit_grant << 1) - 8'd1);
      end
    end
  end

  // cluster error flags, already registered in each cluster
  always_comb begin
    error_pulse = 4'd0;
    for (int c = 0; c < 8; c++) begin
      error_pulse = error_pulse | cluster_error[c];
    end
  end

endmodule
