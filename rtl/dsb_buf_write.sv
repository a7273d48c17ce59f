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
  input  logic [7:0][5:0]                 write_line_index,
  input  logic [7:0][127:0]               write_data,
  input  logic [7:0][15:0]                write_enables,
  input  logic [7:0]                      write_last,
  input  logic [7:0][47:0]                write_mask,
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
  logic [1:0][3:0][7:0]   pair_winner;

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

  for (genvar x = 0; x < 2; x++) begin : g_select
    for (genvar b = 0; b < 4; b++) begin : g_pair
      logic [7:0] request;

      always_comb begin
        for (int c = 0; c < 8; c++) begin
          request[c] = write_request[c] && (write_buffer[c] == 1'(x)) && (write_beat[c] == 2'(b));
        end
      end

      assign pair_winner[x][b] = rotate_pick(request, ahead);
    end
  end

  // every last beat is beat 3 and asks for pair 3 of its buffer, so the winner of pair 3 with
  // a last beat has the mask port too. the grant and the loads therefore need no mask winner
  logic [7:0]      won_pair;
  logic [1:0][3:0] pair_load;
  logic [1:0]      mask_load;
  logic [1:0][5:0] mask_line_picked;

  assign won_pair = pair_winner[0][0] | pair_winner[0][1] | pair_winner[0][2] | pair_winner[0][3] | pair_winner[1][0] | pair_winner[1][1] | pair_winner[1][2] | pair_winner[1][3];
  assign write_grant = won_pair & write_commit;

  for (genvar x = 0; x < 2; x++) begin : g_load
    for (genvar b = 0; b < 4; b++) begin : g_pair
      assign pair_load[x][b] = (pair_winner[x][b] & write_commit) != 8'd0;
    end
    assign mask_load[x] = (pair_winner[x][3] & write_last) != 8'd0;

    always_comb begin
      mask_line_picked[x] = 6'd0;
      for (int c = 0; c < 8; c++) begin
        if (pair_winner[x][3][c]) begin
          mask_line_picked[x] = mask_line_picked[x] | write_line_index[c];
        end
      end
    end
  end

  // a flag clears as its mask write is picked, two edges ahead of the macro, so a message
  // ending one cycle later only sets bits
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tracker_mask_clear <= '1;
      entry_mask_clear <= '1;
    end else begin
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        tracker_mask_clear[t] <= tracker_alloc[t] || (tracker_mask_clear[t] && !(mask_load[0] && (mask_line_picked[0] == 6'(t))));
      end
      for (int w = 0; w < WB_DEPTH; w++) begin
        entry_mask_clear[w] <= entry_alloc[w] || (entry_mask_clear[w] && !(mask_load[1] && (mask_line_picked[1] == 6'(w))));
      end
    end
  end

  // the pick and the data select take a cycle each, since the far clusters cannot reach the write
  // registers in the macro channels in the cycle of the arbitration. the winners are registered at
  // the arbiter, each cluster keeps a copy of the beat that it offered, and the write registers
  // load from both at the next edge
  logic [1:0][3:0][7:0] pair_source;
  logic [1:0][3:0]      pair_due;
  logic [1:0]           mask_due;

  always_ff @(posedge clk) begin
    pair_source <= pair_winner;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pair_due <= '0;
      mask_due <= 2'b00;
      pair_write <= '0;
      mask_write <= 2'b00;
      pointer <= 8'hff;
    end else begin
      pair_due <= pair_load;
      mask_due <= mask_load;
      pair_write <= pair_due;
      mask_write <= mask_due;
      pointer <= (pointer == 8'h80) ? 8'hff : {pointer[6:0], 1'b0};
    end
  end

  // offered beats
  logic [63:0]       tracker_clear_lines;
  logic [63:0]       entry_clear_lines;
  logic [7:0]        offered_clear;
  logic [7:0][127:0] source_data;
  logic [7:0][15:0]  source_enables;
  logic [7:0]        source_clear;

  always_comb begin
    tracker_clear_lines = '0;
    entry_clear_lines = '0;
    tracker_clear_lines[TRACKER_DEPTH-1:0] = tracker_mask_clear;
    entry_clear_lines[WB_DEPTH-1:0] = entry_mask_clear;
    for (int c = 0; c < 8; c++) begin
      offered_clear[c] = write_buffer[c] ? entry_clear_lines[write_line_index[c]] : tracker_clear_lines[write_line_index[c]];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_source
    logic source_clk;
    logic source_enable;

    assign source_enable = write_request[c] || !rst_n_sync;

    dsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (source_enable),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    logic [127:0] beat_data;
    logic [15:0]  beat_enables;
    logic         line_clear;

    always_ff @(posedge source_clk) begin
      beat_data <= write_data[c];
      beat_enables <= write_enables[c];
      line_clear <= offered_clear[c];
    end

    assign source_data[c] = beat_data;
    assign source_enables[c] = beat_enables;
    assign source_clear[c] = line_clear;
  end

  // write-data registers, each behind its own clock gate. the line index and the mask bits of
  // beats 0 to 2 are not copied but read from the winner's message registers a cycle after its
  // grant, which leaves them holding the granted write's values: a first reply beat loads its
  // index as it is granted, and no other grant loads either (asserted in dsb_cluster_in)
  for (genvar x = 0; x < 2; x++) begin : g_buffer
    for (genvar b = 0; b < 4; b++) begin : g_data
      logic [5:0]   index;
      logic [127:0] data;
      logic [15:0]  enables;

      always_comb begin
        index = 6'd0;
        data = '0;
        enables = 16'd0;
        for (int c = 0; c < 8; c++) begin
          if (pair_source[x][b][c]) begin
            index = index | write_line_index[c];
            data = data | source_data[c];
            enables = enables | source_enables[c];
          end
        end
      end

      logic pair_clk;
      logic pair_enable;

      assign pair_enable = pair_due[x][b] || !rst_n_sync;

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
        data_index <= index;
        data_bits <= data;
        data_enables <= enables;
      end

      assign pair_index[x][b] = data_index;
      assign pair_data[x][b] = data_bits;
      assign pair_enables[x][b] = data_enables;
    end

    logic [5:0]  line;
    logic [63:0] bits;
    logic        first;

    always_comb begin
      line = 6'd0;
      bits = 64'd0;
      first = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (pair_source[x][3][c]) begin
          line = line | write_line_index[c];
          bits = bits | {source_enables[c], write_mask[c]};
          first = first | source_clear[c];
        end
      end
    end

    logic mask_clk;
    logic mask_enable;

    assign mask_enable = mask_due[x] || !rst_n_sync;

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
      mask_line <= line;
      mask_value <= bits;
      mask_all <= first;
    end

    assign mask_index[x] = mask_line;
    assign mask_data[x] = mask_value | {64{!mask_all}};
    assign mask_enables[x] = mask_value | {64{mask_all}};
  end

endmodule
