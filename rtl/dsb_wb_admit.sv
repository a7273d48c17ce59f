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

  logic [7:0]      pointer;
  logic [7:0][7:0] ahead;
  logic [7:0]      ahead_row;
  logic [7:0]      pick;
  logic [2:0]      winner;
  logic [45:0]     winner_line;

  // round robin
  // the pointer marks every cluster after the last winner. the clusters served before each
  // one come from the pointer alone, so the pick is one AND-OR level after the requests
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int j = 0; j < 8; j++) begin
        ahead_row[j] = (j != c) && ((pointer[j] && !pointer[c]) || ((pointer[j] == pointer[c]) && (j < c)));
      end
      ahead[c] = ahead_row;
      pick[c] = admit_request[c] && ((admit_request & ahead[c]) == 8'd0);
    end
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
