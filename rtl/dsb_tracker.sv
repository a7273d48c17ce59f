module dsb_tracker #(
  parameter int TRACKER_DEPTH = dsb_pkg::TRACKER_DEPTH_DEFAULT
) (
  input  logic                           clk,
  input  logic                           rst_n_sync,
  input  logic                           scan_en,
  input  logic [TRACKER_DEPTH-1:0]       alloc,
  input  logic [1:0]                     alloc_opcode,
  input  logic [11:0]                    alloc_tag,
  input  logic [45:0]                    alloc_line,
  input  logic [7:0]                     alloc_expected,
  input  logic                           alloc_link_pending,
  input  logic [5:0]                     alloc_link_index,
  input  logic                           alloc_pred_head,
  input  logic                           alloc_wb_pending,
  input  logic [5:0]                     alloc_wb_index,
  input  logic                           alloc_merge,
  input  logic [TRACKER_DEPTH-1:0]       tail_clear,
  input  logic [TRACKER_DEPTH-1:0]       merge,
  input  logic [7:0]                     reply_valid,
  input  logic [7:0][5:0]                reply_index,
  input  logic [7:0]                     reply_data,
  input  logic [7:0]                     second_valid,
  input  logic [7:0][5:0]                second_index,
  input  logic [7:0]                     done_valid,
  input  logic [7:0]                     done_buffer,
  input  logic [7:0][5:0]                done_index,
  input  logic [7:0]                     cluster_enable,
  input  logic                           sent_valid,
  input  logic [5:0]                     sent_index,
  input  logic                           free_valid,
  input  logic                           free_wb,
  input  logic [5:0]                     free_index,
  input  logic                           freed_valid,
  input  logic                           freed_wb,
  input  logic [5:0]                     freed_index,
  output logic                           release_valid,
  output logic [5:0]                     release_index,
  output logic [TRACKER_DEPTH-1:0]       valid,
  output logic [TRACKER_DEPTH-1:0]       tail,
  output logic [TRACKER_DEPTH-1:0]       ready,
  output logic [TRACKER_DEPTH-1:0]       link_pending,
  output logic [TRACKER_DEPTH-1:0]       pred_head,
  output logic [TRACKER_DEPTH-1:0]       head_next,
  output logic [TRACKER_DEPTH-1:0]       with_data,
  output logic [TRACKER_DEPTH-1:0][1:0]  opcode,
  output logic [TRACKER_DEPTH-1:0][11:0] tag,
  output logic [TRACKER_DEPTH-1:0][45:0] line,
  output logic [TRACKER_DEPTH-1:0][7:0]  expected,
  output logic [7:0][TRACKER_DEPTH-1:0]  open,
  output logic [7:0][TRACKER_DEPTH-1:0]  taken
);

  logic [TRACKER_DEPTH-1:0][7:0] answered;
  logic [TRACKER_DEPTH-1:0][3:0] pending;
  logic [TRACKER_DEPTH-1:0]      wb_pending;
  logic [TRACKER_DEPTH-1:0]      queued;
  logic [TRACKER_DEPTH-1:0][5:0] link_index;
  logic [TRACKER_DEPTH-1:0][5:0] wb_index;

  // events on each entry
  logic [TRACKER_DEPTH-1:0][7:0] answer;
  logic [TRACKER_DEPTH-1:0]      start_hit;
  logic [TRACKER_DEPTH-1:0]      done_hit;
  logic [TRACKER_DEPTH-1:0]      free_hit;
  logic [TRACKER_DEPTH-1:0]      sent_hit;
  logic [TRACKER_DEPTH-1:0]      link_freed;
  logic [TRACKER_DEPTH-1:0]      wb_freed;
  logic [TRACKER_DEPTH-1:0]      release_now;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      start_hit[t] = 1'b0;
      done_hit[t] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        start_hit[t] = start_hit[t] || (reply_valid[c] && reply_data[c] && (reply_index[c] == 6'(t)));
        done_hit[t] = done_hit[t] || (done_valid[c] && (done_buffer[c] == dsb_pkg::BUFFER_SNOOP) && (done_index[c] == 6'(t)));
      end
      free_hit[t] = free_valid && !free_wb && (free_index == 6'(t));
      sent_hit[t] = sent_valid && (sent_index == 6'(t));
      link_freed[t] = freed_valid && !freed_wb && (link_index[t] == freed_index);
      wb_freed[t] = freed_valid && freed_wb && (wb_index[t] == freed_index);
      release_now[t] = link_pending[t] && link_freed[t];
    end
  end

  for (genvar t = 0; t < TRACKER_DEPTH; t++) begin : g_answer
    for (genvar c = 0; c < 8; c++) begin : g_cluster
      assign answer[t][c] = (reply_valid[c] && (reply_index[c] == 6'(t))) || (second_valid[c] && (second_index[c] == 6'(t)));
    end
  end

  // a waiting tracker starts when the tracker it follows has freed, at most one a cycle
  always_comb begin
    release_index = 6'd0;
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      if (release_now[t]) begin
        release_index = release_index | 6'(t);
      end
    end
  end

  assign release_valid = release_now != '0;

  // next state
  logic [TRACKER_DEPTH-1:0]      link_pending_next;
  logic [TRACKER_DEPTH-1:0]      wb_pending_next;
  logic [TRACKER_DEPTH-1:0]      queued_next;
  logic [TRACKER_DEPTH-1:0][7:0] expected_next;
  logic [TRACKER_DEPTH-1:0][7:0] answered_next;
  logic [TRACKER_DEPTH-1:0][3:0] pending_base;
  logic [TRACKER_DEPTH-1:0][3:0] pending_next;
  logic [TRACKER_DEPTH-1:0]      complete;

  always_comb begin
    for (int t = 0; t < TRACKER_DEPTH; t++) begin
      link_pending_next[t] = link_pending[t] && !link_freed[t];
      wb_pending_next[t] = wb_pending[t] && !wb_freed[t];
      queued_next[t] = (queued[t] && !sent_hit[t]) || release_now[t];
      expected_next[t] = expected[t] & cluster_enable;
      answered_next[t] = answered[t] | answer[t];
      pending_base[t] = pending[t] + 4'(start_hit[t]) - 4'(done_hit[t]);
      pending_next[t] = merge[t] ? (pending_base[t] + 4'd1) : pending_base[t];
      complete[t] = !link_pending_next[t] && !wb_pending_next[t] && !queued_next[t] && ((expected_next[t] & ~answered_next[t]) == 8'd0) && (pending_base[t] == 4'd0) && !merge[t];
      head_next[t] = valid[t] && !link_pending_next[t];
    end
  end

  // a merge keeps pending above zero, so an entry never turns ready in the cycle it takes one
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid <= '0;
      tail <= '0;
      ready <= '0;
      link_pending <= '0;
      pred_head <= '0;
      wb_pending <= '0;
      queued <= '0;
      with_data <= '0;
      expected <= '0;
      answered <= '0;
      pending <= '0;
    end else begin
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        if (alloc[t]) begin
          valid[t] <= 1'b1;
          tail[t] <= 1'b1;
          ready[t] <= 1'b0;
          link_pending[t] <= alloc_link_pending;
          pred_head[t] <= alloc_pred_head;
          wb_pending[t] <= alloc_wb_pending;
          queued[t] <= !alloc_link_pending;
          with_data[t] <= alloc_merge;
          expected[t] <= alloc_expected;
          answered[t] <= 8'd0;
          pending[t] <= 4'(alloc_merge);
        end else begin
          valid[t] <= valid[t] && !free_hit[t];
          tail[t] <= tail[t] && !free_hit[t] && !tail_clear[t];
          ready[t] <= valid[t] && !free_hit[t] && (ready[t] || complete[t]);
          link_pending[t] <= link_pending_next[t];
          pred_head[t] <= pred_head[t] || (link_pending_next[t] && release_valid && (link_index[t] == release_index));
          wb_pending[t] <= wb_pending_next[t];
          queued[t] <= queued_next[t];
          with_data[t] <= with_data[t] || start_hit[t] || merge[t];
          expected[t] <= expected_next[t];
          answered[t] <= answered_next[t];
          pending[t] <= pending_next[t];
        end
      end
    end
  end

  // entry payload, written only at allocation
  for (genvar t = 0; t < TRACKER_DEPTH; t++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic [1:0]  entry_opcode;
    logic [11:0] entry_tag;
    logic [45:0] entry_line;
    logic [5:0]  entry_link_index;
    logic [5:0]  entry_wb_index;

    assign entry_enable = alloc[t] || !rst_n_sync;

    dsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_opcode <= alloc_opcode;
      entry_tag <= alloc_tag;
      entry_line <= alloc_line;
      entry_link_index <= alloc_link_index;
      entry_wb_index <= alloc_wb_index;
    end

    assign opcode[t] = entry_opcode;
    assign tag[t] = entry_tag;
    assign line[t] = entry_line;
    assign link_index[t] = entry_link_index;
    assign wb_index[t] = entry_wb_index;
  end

  // reply check for each cluster, with the enables that the completion sees in this cycle
  for (genvar c = 0; c < 8; c++) begin : g_check
    for (genvar t = 0; t < TRACKER_DEPTH; t++) begin : g_entry
      assign open[c][t] = valid[t] && expected[t][c] && cluster_enable[c] && !answered[t][c];
      assign taken[c][t] = valid[t] && expected[t][c] && cluster_enable[c] && answered[t][c];
    end
  end

endmodule
