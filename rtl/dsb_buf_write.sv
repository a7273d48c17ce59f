module dsb_buf_write #(
  parameter int TRACKER_DEPTH = dsb_pkg::TRACKER_DEPTH_DEFAULT,
  parameter int WB_DEPTH = dsb_pkg::WB_DEPTH_DEFAULT
) (
  input  logic                            clk,
  input  logic                            rst_n_sync,
  input  logic                            scan_en,
  input  logic [7:0]                      write_request,
  input  logic [7:0]                      write_buffer,
  input  logic [7:0][1:0]                 write_beat,
  input  logic [7:0][5:0]                 write_index,
  input  logic [7:0][127:0]               write_data,
  input  logic [7:0][15:0]                write_enables,
  input  logic [7:0]                      write_last,
  input  logic [7:0][5:0]                 write_last_index,
  input  logic [7:0][63:0]                write_mask,
  input  logic [7:0]                      write_commit,
  output logic [7:0]                      write_grant,
  input  logic [TRACKER_DEPTH-1:0]        tracker_alloc,
  input  logic [WB_DEPTH-1:0]             entry_alloc,
  output logic [TRACKER_DEPTH-1:0]        tracker_mask_clear,
  output logic [WB_DEPTH-1:0]             entry_mask_clear,
  output logic [1:0][3:0]                 pair_write,
  output logic [1:0][3:0][5:0]            pair_index,
  output logic [1:0][3:0][127:0]          pair_data,
  output logic [1:0][3:0][15:0]           pair_enables,
  output logic [1:0]                      mask_write,
  output logic [1:0][5:0]                 mask_index,
  output logic [1:0][63:0]                mask_data,
  output logic [1:0][63:0]                mask_enables
);

  // one pointer serves every port, so the cluster it names wins every port it asks for. a
  // last beat needs its macro pair and the mask port in the same cycle. the pointer marks
  // the clusters at or after it and moves every cycle
  logic [7:0]             pointer;
  logic [7:0][7:0]        ahead;
  logic [7:0]             ahead_row;
  logic [1:0][3:0][7:0]   pair_request;
  logic [1:0][3:0][7:0]   pair_winner;
  logic [1:0][3:0][5:0]   pair_index_next;
  logic [1:0][3:0][127:0] pair_data_next;
  logic [1:0][3:0][15:0]  pair_enables_next;
  logic [1:0][7:0]        mask_request;
  logic [1:0][5:0]        mask_index_next;
  logic [1:0][63:0]       mask_bits_next;
  logic [1:0]             mask_first_next;

  // clusters served before each cluster, from the pointer alone, so that a pick is one
  // AND-OR level after the requests
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int j = 0; j < 8; j++) begin
        ahead_row[j] = (j != c) && ((pointer[j] && !pointer[c]) || ((pointer[j] == pointer[c]) && (j < c)));
      end
      ahead[c] = ahead_row;
    end
  end

  function automatic logic [7:0] rotate_pick(input logic [7:0] request, input logic [7:0][7:0] served);
    logic [7:0] winner;
    for (int c = 0; c < 8; c++) begin
      winner[c] = request[c] && ((request & served[c]) == 8'd0);
    end
    return winner;
  endfunction

  // the first mask write of a line writes every bit. each cluster's last-beat line is looked
  // up before the pick, which then selects the flag
  logic [63:0]     tracker_clear_lines;
  logic [63:0]     entry_clear_lines;
  logic [1:0][7:0] clear_line;

  always_comb begin
    tracker_clear_lines = '0;
    entry_clear_lines = '0;
    tracker_clear_lines[TRACKER_DEPTH-1:0] = tracker_mask_clear;
    entry_clear_lines[WB_DEPTH-1:0] = entry_mask_clear;
    for (int c = 0; c < 8; c++) begin
      clear_line[0][c] = tracker_clear_lines[write_last_index[c]];
      clear_line[1][c] = entry_clear_lines[write_last_index[c]];
    end
  end

  for (genvar x = 0; x < 2; x++) begin : g_select
    for (genvar b = 0; b < 4; b++) begin : g_pair
      logic [7:0]   request;
      logic [7:0]   winner;
      logic [5:0]   index;
      logic [127:0] data;
      logic [15:0]  enables;

      always_comb begin
        for (int c = 0; c < 8; c++) begin
          request[c] = write_request[c] && (write_buffer[c] == 1'(x)) && (write_beat[c] == 2'(b));
        end
        winner = rotate_pick(request, ahead);
        index = 6'd0;
        data = '0;
        enables = 16'd0;
        for (int c = 0; c < 8; c++) begin
          if (winner[c]) begin
            index = index | write_index[c];
            data = data | write_data[c];
            enables = enables | write_enables[c];
          end
        end
      end

      assign pair_request[x][b] = request;
      assign pair_winner[x][b] = winner;
      assign pair_index_next[x][b] = index;
      assign pair_data_next[x][b] = data;
      assign pair_enables_next[x][b] = enables;
    end

    logic [7:0]  request;
    logic [7:0]  winner;
    logic [5:0]  index;
    logic [63:0] bits;
    logic        first;

    always_comb begin
      for (int c = 0; c < 8; c++) begin
        request[c] = write_request[c] && (write_buffer[c] == 1'(x)) && write_last[c];
      end
      winner = rotate_pick(request, ahead);
      index = 6'd0;
      bits = 64'd0;
      first = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (winner[c]) begin
          index = index | write_last_index[c];
          bits = bits | write_mask[c];
          first = first | clear_line[x][c];
        end
      end
    end

    assign mask_request[x] = request;
    assign mask_index_next[x] = index;
    assign mask_bits_next[x] = bits;
    assign mask_first_next[x] = first;
  end

  // every mask requester also asks for pair 3 of its buffer, and both ports rank the clusters
  // alike, so the winner of pair 3 with a last beat has the mask port too. the grant and the
  // loads therefore need no mask winner
  logic [7:0]      won_pair;
  logic [1:0][3:0] pair_load;
  logic [1:0]      mask_load;

  assign won_pair = pair_winner[0][0] | pair_winner[0][1] | pair_winner[0][2] | pair_winner[0][3] | pair_winner[1][0] | pair_winner[1][1] | pair_winner[1][2] | pair_winner[1][3];
  assign write_grant = won_pair & write_commit;

  for (genvar x = 0; x < 2; x++) begin : g_load
    for (genvar b = 0; b < 4; b++) begin : g_pair
      assign pair_load[x][b] = (pair_winner[x][b] & write_commit) != 8'd0;
    end
    assign mask_load[x] = (pair_winner[x][3] & write_last) != 8'd0;
  end

  // a flag clears as its write is loaded here, not at the macro, so a message ending one
  // cycle later only sets bits
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tracker_mask_clear <= '1;
      entry_mask_clear <= '1;
    end else begin
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        tracker_mask_clear[t] <= tracker_alloc[t] || (tracker_mask_clear[t] && !(mask_load[0] && (mask_index_next[0] == 6'(t))));
      end
      for (int w = 0; w < WB_DEPTH; w++) begin
        entry_mask_clear[w] <= entry_alloc[w] || (entry_mask_clear[w] && !(mask_load[1] && (mask_index_next[1] == 6'(w))));
      end
    end
  end

  // write enables and pointers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pair_write <= '0;
      mask_write <= 2'b00;
      pointer <= 8'hff;
    end else begin
      pair_write <= pair_load;
      mask_write <= mask_load;
      pointer <= (pointer == 8'h80) ? 8'hff : {pointer[6:0], 1'b0};
    end
  end

  // write-data registers, each behind its own clock gate
  for (genvar x = 0; x < 2; x++) begin : g_buffer
    for (genvar b = 0; b < 4; b++) begin : g_data
      logic pair_clk;
      logic pair_enable;

      assign pair_enable = (pair_request[x][b] != 8'd0) || !rst_n_sync;

      dsb_clock_gate u_gate (
        .clk         (clk),
        .enable      (pair_enable),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      logic [5:0]   data_index;
      logic [127:0] data_bits;
      logic [15:0]  data_enables;

      always_ff @(posedge pair_clk) begin
        data_index <= pair_index_next[x][b];
        data_bits <= pair_data_next[x][b];
        data_enables <= pair_enables_next[x][b];
      end

      assign pair_index[x][b] = data_index;
      assign pair_data[x][b] = data_bits;
      assign pair_enables[x][b] = data_enables;
    end

    logic mask_clk;
    logic mask_enable;

    assign mask_enable = (mask_request[x] != 8'd0) || !rst_n_sync;

    dsb_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    logic [5:0]  mask_line;
    logic [63:0] mask_value;
    logic        mask_all;

    always_ff @(posedge mask_clk) begin
      mask_line <= mask_index_next[x];
      mask_value <= mask_bits_next[x];
      mask_all <= mask_first_next[x];
    end

    assign mask_index[x] = mask_line;
    assign mask_data[x] = mask_value | {64{!mask_all}};
    assign mask_enables[x] = mask_value | {64{mask_all}};
  end

endmodule
